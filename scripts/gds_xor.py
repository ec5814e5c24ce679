#!/usr/bin/env python3
# ==============================================================================
# gds_xor.py : layer by layer XOR of two GDS files
# ==============================================================================
import argparse
import collections
import concurrent.futures
import multiprocessing
import os
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db


class CheckError(Exception):
    pass


# ---- Layers allowed to differ -------------------------------------------------
# A metal-only fix redraws the wires, vias and fill of these layers. Every datatype of their layer numbers counts,
# whether or not the kit names it.
CHANGEABLE = ("Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4")


def kit_layers(layer_properties):
    if not os.path.isfile(layer_properties):
        raise CheckError(f"missing kit file {layer_properties}")
    try:
        root = ElementTree.parse(layer_properties).getroot()
    except ElementTree.ParseError as error:
        raise CheckError(f"{layer_properties} is unreadable: {error}")

    names = {}
    bases = collections.defaultdict(set)
    for entry in root.iter("properties"):
        name = entry.findtext("name") or ""
        source = (entry.findtext("source") or "").split("@")[0]
        numbers = source.split("/")
        if len(numbers) != 2 or not all(part.strip().isdigit() for part in numbers) or not name:
            continue
        layer, datatype = int(numbers[0]), int(numbers[1])
        names[(layer, datatype)] = name
        bases[layer].add(name.split(".")[0])

    # A layer number that the kit files under two names cannot be judged by its name.
    mixed = sorted(layer for layer, found in bases.items() if len(found) > 1)
    if mixed:
        raise CheckError(f"{layer_properties} names layer numbers {mixed} more than once")
    base_of = {layer: found.pop() for layer, found in bases.items()}

    allowed = {layer for layer, base in base_of.items() if base in CHANGEABLE}
    missing = sorted(set(CHANGEABLE) - {base_of[layer] for layer in allowed})
    if missing:
        raise CheckError(f"{layer_properties} defines no {', '.join(missing)}")
    return names, base_of, allowed


def layer_name(names, base_of, layer, datatype):
    if (layer, datatype) in names:
        return names[(layer, datatype)]
    if layer in base_of:
        return f"{base_of[layer]}.unmapped"
    return "unknown"


# ---- Inputs -------------------------------------------------------------------
def read_gds(path, top_name):
    if not os.path.isfile(path):
        raise CheckError(f"missing input {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"{path} is unreadable: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise CheckError(f"{path} holds no cell {top_name}")

    numbers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer < 0 or info.datatype < 0:
            raise CheckError(f"{path} holds a layer without a number ({info})")
        numbers[(info.layer, info.datatype)] = index
    return layout, top, numbers


def shapes_of(top, index, texts):
    shapes = top.begin_shapes_rec(index)
    if texts:
        shapes.shape_flags = db.Shapes.STexts
    return shapes


# ---- Hierarchical XOR ---------------------------------------------------------
# Both hierarchies go into deep regions, so that a cell is compared once and not at each of its placements. Labels
# become 2 dbu squares that carry their text as a property, and only squares with equal text cancel. Each worker
# process keeps one store for polygons and one for labels over all its layers, because the first comparison in a
# store maps the two hierarchies onto each other and takes half a minute on the full layout.
layouts = {}
stores = {}


def compare_layer(number):
    reference, reference_top, changed, changed_top = layouts["inputs"]
    if not stores:
        stores["polygons"] = db.DeepShapeStore()
        stores["polygons"].threads = 1
        stores["texts"] = db.DeepShapeStore()
        stores["texts"].threads = 1
        stores["texts"].text_enlargement = 1
        stores["texts"].text_property_name = "label"
    info = db.LayerInfo(*number)
    reference_index, changed_index = reference.layer(info), changed.layer(info)

    before = db.Region(shapes_of(reference_top, reference_index, False), stores["polygons"])
    after = db.Region(shapes_of(changed_top, changed_index, False), stores["polygons"])
    difference = before ^ after
    difference.flatten()
    difference.merge()

    before = db.Region(shapes_of(reference_top, reference_index, True), stores["texts"])
    after = db.Region(shapes_of(changed_top, changed_index, True), stores["texts"])
    label_changes = 0
    for missing in (before.not_(after, db.Region.SamePropertiesConstraint),
                    after.not_(before, db.Region.SamePropertiesConstraint)):
        missing.flatten()
        label_changes += missing.count()

    peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    return difference.area() * reference.dbu ** 2, difference.count(), label_changes, peak


# ---- Comparison ---------------------------------------------------------------
def compare(arguments):
    start = time.monotonic()
    names, base_of, allowed = kit_layers(arguments.layer_properties)
    reference, reference_top, reference_layers = read_gds(arguments.reference, arguments.top)
    changed, changed_top, changed_layers = read_gds(arguments.changed, arguments.top)
    read_time = time.monotonic() - start

    numbers = sorted(set(reference_layers) | set(changed_layers))
    if not numbers:
        raise CheckError("neither file holds a layer")
    if reference_top.bbox().empty():
        raise CheckError(f"{arguments.top} of {arguments.reference} holds no shapes")
    if reference.dbu != changed.dbu:
        raise CheckError(f"database units differ, {reference.dbu} um and {changed.dbu} um")

    # The workers are forked after both files are read, and share them with this process.
    layouts["inputs"] = (reference, reference_top, changed, changed_top)
    context = multiprocessing.get_context("fork")
    with concurrent.futures.ProcessPoolExecutor(max_workers=arguments.threads, mp_context=context) as pool:
        results = list(pool.map(compare_layer, numbers))
    xor_time = time.monotonic() - start - read_time

    rows = []
    for (layer, datatype), (area, shapes, label_changes, _) in zip(numbers, results):
        rows.append({
            "name": layer_name(names, base_of, layer, datatype),
            "number": f"{layer}/{datatype}",
            "area": area,
            "shapes": shapes,
            "labels": label_changes,
            "allowed": layer in allowed,
        })
    for row in rows:
        differs = row["shapes"] > 0 or row["labels"] > 0
        row["result"] = "differs" if differs and row["allowed"] else "FAIL" if differs else "same"
    total_time = time.monotonic() - start
    memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    worker_memory = max(result[3] for result in results)

    os.makedirs(os.path.dirname(os.path.abspath(arguments.tsv)), exist_ok=True)
    with open(arguments.tsv, "w") as table:
        table.write("# generated by scripts/gds_xor.py\n")
        table.write("layer\tnumber\tarea_um2\tshapes\tlabels\tallowed\tresult\n")
        for row in rows:
            table.write(f"{row['name']}\t{row['number']}\t{row['area']:.4f}\t{row['shapes']}\t{row['labels']}\t"
                        f"{'yes' if row['allowed'] else 'no'}\t{row['result']}\n")

    # ---- Verdict --------------------------------------------------------------
    failing = [row for row in rows if row["result"] == "FAIL"]
    changed_allowed = [row for row in rows if row["result"] == "differs"]
    if failing:
        listed = ", ".join(f"{row['name']} {row['number']}" for row in failing)
        verdict = f"GDS_XOR fail: {len(failing)} of {len(rows)} layers differ outside the changeable layers: {listed}"
    elif changed_allowed:
        listed = ", ".join(f"{row['name']} {row['number']}" for row in changed_allowed)
        verdict = f"GDS_XOR pass: {len(rows)} layers compared, differences only on {listed}"
    else:
        verdict = f"GDS_XOR pass: {len(rows)} layers compared, no difference"

    lines = [
        "GDS XOR (generated by scripts/gds_xor.py)",
        "",
        f"reference     {arguments.reference}",
        f"changed       {arguments.changed}",
        f"top cell      {arguments.top}",
        f"database unit {reference.dbu} um, {changed.dbu} um",
        f"extent        {reference_top.dbbox()}, {changed_top.dbbox()}",
        f"changeable    {', '.join(CHANGEABLE)}, layer numbers {', '.join(str(n) for n in sorted(allowed))}",
        f"workers       {arguments.threads} processes of one thread",
        f"run time      {read_time:.0f} s read, {xor_time:.0f} s XOR, {total_time:.0f} s in all",
        f"peak memory   {memory:.0f} MB main process, {worker_memory:.0f} MB largest worker",
        "",
        f"{'layer':<22} {'number':<8} {'area um2':>12} {'shapes':>8} {'labels':>7}  allowed  result",
    ]
    for row in rows:
        lines.append(f"{row['name']:<22} {row['number']:<8} {row['area']:>12.4f} {row['shapes']:>8} "
                     f"{row['labels']:>7}  {'yes' if row['allowed'] else 'no':<7}  {row['result']}")
    lines += ["", verdict]
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    for row in failing:
        print(f"FAIL  {row['name']:<22} {row['number']:<8} {row['area']:.4f} um2  {row['shapes']} shapes  "
              f"{row['labels']} labels")
    print(f"gds_xor: {total_time:.0f} s, peak memory {memory:.0f} MB main process, "
          f"{worker_memory:.0f} MB largest worker")
    print(verdict)
    return 1 if failing else 0


def main():
    parser = argparse.ArgumentParser(description="Layer by layer XOR of two GDS files.")
    parser.add_argument("reference")
    parser.add_argument("changed")
    parser.add_argument("top")
    parser.add_argument("--tsv", required=True)
    parser.add_argument("--report")
    parser.add_argument("--threads", type=int, default=4, help="worker processes of one thread each")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT"))
    arguments = parser.parse_args()
    try:
        if not arguments.pdk_root:
            raise CheckError("PDK_ROOT is not set")
        arguments.layer_properties = os.path.join(arguments.pdk_root, "ihp-sg13g2", "libs.tech", "klayout", "tech",
                                                  "sg13g2.lyp")
        return compare(arguments)
    except (CheckError, RuntimeError, OSError) as error:
        print(f"gds_xor: {error}", file=sys.stderr)
        print(f"GDS_XOR fail: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
