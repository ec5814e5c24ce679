#!/usr/bin/env python3
# ==============================================================================
# density_table.py : layer density of a layout against the kit's rules
# ==============================================================================
import argparse
import glob
import json
import math
import os
import re
import sys
import time

import klayout.db as db

# Layer, name in the kit's layer definitions, a second datatype counted as drawn, and the rules with their
# keys in the kit's rule values: global minimum, global maximum, window minimum, window maximum, window size.
LAYERS = [
    ("Activ",     "activ",     "mask",   ("AFil.g", "AFil_g"), ("AFil.g1", "AFil_g1"),
                                         ("AFil.g2", "AFil_g2"), ("AFil.g3", "AFil_g3"), "AFil_g_w"),
    ("GatPoly",   "gatpoly",   None,     ("GFil.g", "GFil_g"), None, None, None, "MFil_h_w"),
    ("Metal1",    "metal1",    None,     ("M1.j", "M1_j"), ("M1.k", "M1_k"),
                                         ("M1Fil.h", "MFil_h"), ("M1Fil.k", "MFil_k"), "MFil_h_w"),
    ("Metal2",    "metal2",    None,     ("M2.j", "Mn_j"), ("M2.k", "Mn_k"),
                                         ("M2Fil.h", "MFil_h"), ("M2Fil.k", "MFil_k"), "MFil_h_w"),
    ("Metal3",    "metal3",    None,     ("M3.j", "Mn_j"), ("M3.k", "Mn_k"),
                                         ("M3Fil.h", "MFil_h"), ("M3Fil.k", "MFil_k"), "MFil_h_w"),
    ("Metal4",    "metal4",    None,     ("M4.j", "Mn_j"), ("M4.k", "Mn_k"),
                                         ("M4Fil.h", "MFil_h"), ("M4Fil.k", "MFil_k"), "MFil_h_w"),
    ("Metal5",    "metal5",    None,     ("M5.j", "Mn_j"), ("M5.k", "Mn_k"),
                                         ("M5Fil.h", "MFil_h"), ("M5Fil.k", "MFil_k"), "MFil_h_w"),
    ("TopMetal1", "topmetal1", None,     ("TM1.c", "TM1_c"), ("TM1.d", "TM1_d"), None, None, "MFil_h_w"),
    ("TopMetal2", "topmetal2", None,     ("TM2.c", "TM2_c"), ("TM2.d", "TM2_d"), None, None, "MFil_h_w"),
]

BOUNDARY_NAMES = ["prboundary_drw", "edgeseal_bound"]
TILE_UM = 100.0
CLASSES = ["sram", "rows", "rest"]


class CheckError(Exception):
    pass


# ==============================================================================
# Kit data
# ==============================================================================

def kit_files(pdk_root):
    decks = os.path.join(pdk_root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks")
    layers_def = os.path.join(decks, "layers_def.drc")
    defaults = os.path.join(decks, "sg13g2_tech_default.json")
    overrides = os.path.join(pdk_root, "ihp-sg13g2", "libs.tech", "klayout", "python", "sg13g2_pycell_lib",
                             "sg13g2_tech_mod.json")
    for path in (layers_def, defaults):
        if not os.path.isfile(path):
            raise CheckError(f"missing kit file {path}")
    return layers_def, defaults, overrides


def read_layer_numbers(path):
    numbers = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(\w+)\s*=\s*get_polygons\(\s*(\d+)\s*,\s*(\d+)\s*\)", line)
            if match:
                numbers[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    if not numbers:
        raise CheckError(f"no layer definitions parsed from {path}")
    return numbers


# The deck takes its defaults and lets the process file override them, so the same order is kept here.
def read_limits(defaults, overrides):
    with open(defaults) as handle:
        limits = dict(json.load(handle)["drc_rules"])
    sources = [defaults]
    if os.path.isfile(overrides):
        with open(overrides) as handle:
            limits.update(json.load(handle).get("drc_rules", {}))
        sources.append(overrides)
    return limits, sources


def limit(limits, key):
    if key not in limits:
        raise CheckError(f"rule value {key} is not in the kit's rule values")
    return float(limits[key])


# ==============================================================================
# LEF and DEF
# ==============================================================================

def read_lef(path, sites, macros):
    kind, name, fields = None, None, {}
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if kind is None and words[0] == "PROPERTYDEFINITIONS":
                kind, name = "PROPERTYDEFINITIONS", "PROPERTYDEFINITIONS"
            elif kind == "PROPERTYDEFINITIONS":
                kind = None if words[:2] == ["END", name] else kind
            elif kind is None and words[0] in ("SITE", "MACRO") and len(words) > 1:
                kind, name, fields = words[0], words[1], {}
            elif kind and words[0] == "END" and words[1:2] == [name]:
                if "SIZE" not in fields or (kind == "MACRO" and "CLASS" not in fields):
                    raise CheckError(f"{path}: {kind.lower()} {name} has no SIZE or CLASS")
                if kind == "SITE":
                    sites[name] = fields["SIZE"]
                else:
                    macros[name] = (fields["CLASS"],) + fields["SIZE"]
                kind = None
            elif kind and words[0] in ("PIN", "OBS"):
                fields.setdefault("body", True)
            elif kind and "body" not in fields and words[0] == "SIZE" and len(words) >= 4:
                fields["SIZE"] = (float(words[1]), float(words[3]))
            elif kind and "body" not in fields and words[0] == "CLASS" and len(words) >= 2:
                fields.setdefault("CLASS", words[1])


def lef_search_dirs():
    dirs = []
    if os.environ.get("FLOW_HOME"):
        dirs.append(os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef"))
    if os.environ.get("PDK_ROOT"):
        dirs += sorted(glob.glob(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "*", "lef")))
    return dirs


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M)
    if not units or not die:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))
    if len(points) != 2:
        raise CheckError(f"{path}: DIEAREA is not a rectangle ({die.group(1).strip()})")
    (x1, y1), (x2, y2) = [(int(x) / scale, int(y) / scale) for x, y in points]
    die_box = db.DBox(x1, y1, x2, y2)

    rows = []
    for line in re.findall(r"^\s*ROW\s.*$", text, re.M):
        match = re.match(r"\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                         r"(?:\s+STEP\s+(\d+)\s+(\d+))?\s*;", line)
        if not match:
            raise CheckError(f"{path}: unparsed row: {line.strip()}")
        name, site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        rows.append((site, int(x) / scale, int(y) / scale, int(count_x), int(count_y),
                     int(step_x or 0) / scale, int(step_y or 0) / scale))
    if not rows:
        raise CheckError(f"{path}: no ROW statements")

    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path}: no COMPONENTS section")
    components = []
    for entry in section.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        head = re.match(r"-\s+(\S+)\s+(\S+)", entry)
        if not head:
            raise CheckError(f"{path}: unparsed component: {entry[:80]}")
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
        if place:
            components.append((head.group(1), head.group(2), int(place.group(1)) / scale,
                               int(place.group(2)) / scale, place.group(3)))
        else:
            components.append((head.group(1), head.group(2), None, None, None))
    if len(components) != int(section.group(1)):
        raise CheckError(f"{path}: {len(components)} components parsed against {section.group(1)} declared")
    return die_box, rows, components


def placed_box(x, y, width, height, orient):
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


def region_classes(layout, die_box, rows, components, lef_paths):
    sites, macros = {}, {}
    for path in lef_paths:
        read_lef(path, sites, macros)
    for master in sorted({component[1] for component in components} - set(macros)):
        found = [os.path.join(folder, master + ".lef") for folder in lef_search_dirs()
                 if os.path.isfile(os.path.join(folder, master + ".lef"))]
        if not found:
            raise CheckError(f"no LEF found for master {master}")
        read_lef(found[0], sites, macros)
        if master not in macros:
            raise CheckError(f"{found[0]} does not define {master}")

    dbu = layout.dbu
    die = db.Region(die_box.to_itype(dbu))
    sram = db.Region()
    sram_count = 0
    for name, master, x, y, orient in components:
        kind, width, height = macros[master]
        if kind == "BLOCK" and orient is None:
            raise CheckError(f"SRAM {name} is not placed")
        if kind == "BLOCK":
            sram.insert(placed_box(x, y, width, height, orient).to_itype(dbu))
            sram_count += 1
    sram = (sram & die).merged()

    row_region = db.Region()
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            raise CheckError(f"site {site} of the rows is not in the LEF files")
        width, height = sites[site]
        box = db.DBox(x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height)
        row_region.insert(box.to_itype(dbu))
    row_region = (row_region & die) - sram

    if row_region.is_empty():
        raise CheckError("the rows cover no area outside the SRAMs")
    return die, sram, row_region, sram_count


# ==============================================================================
# Chip area and windows
# ==============================================================================

# The chip is prBoundary where drawn, else the seal ring's boundary, else the extent of the top cell, as in the
# kit's density deck.
def chip_boundary(layout, top, numbers):
    for name in BOUNDARY_NAMES:
        layer = layout.find_layer(*numbers[name])
        if layer is None:
            continue
        region = db.Region(top.begin_shapes_rec(layer)).merged()
        if not region.is_empty():
            if not region.is_box():
                raise CheckError(f"{name} {numbers[name]} is not one rectangle")
            return region.bbox(), name
    return top.bbox(), "extent"


# Windows step from the lower left. Where the last step does not reach the top or right edge, a row or column of
# windows ending on that edge is added, with a pair at the top right corner.
def window_boxes(chip, size, step):
    width, height = chip.width(), chip.height()
    count_x = max(1, 1 + (width - size) // step)
    count_y = max(1, 1 + (height - size) // step)
    origins = [(i * step, j * step) for i in range(count_x) for j in range(count_y)]

    need_top = height > size + (count_y - 1) * step
    need_right = width > size + (count_x - 1) * step
    top_y = max(height - size, 0)
    right_x = max(width - size, 0)
    if need_top:
        origins += [(i * step, top_y) for i in range(max(2, count_x))]
    if need_right:
        origins += [(right_x, j * step) for j in range(max(2, count_y))]
    if (need_top and width > size) or (need_right and height > size):
        origins += [(right_x, top_y), (right_x, top_y + step)]

    # The second corner window reaches past the top edge and is dropped, as in the kit's deck. Only a chip
    # smaller than a window keeps a clipped one.
    windows = []
    for x, y in origins:
        box = db.Box(chip.left + x, chip.bottom + y, chip.left + x + size, chip.bottom + y + size) & chip
        whole = box.width() == min(size, width) and box.height() == min(size, height)
        if whole and box not in windows:
            windows.append(box)
    return windows


def cut_cells(chip, windows):
    xs = sorted({chip.left, chip.right} | {w.left for w in windows} | {w.right for w in windows})
    ys = sorted({chip.bottom, chip.top} | {w.bottom for w in windows} | {w.top for w in windows})
    return [db.Box(x1, y1, x2, y2) for x1, x2 in zip(xs, xs[1:]) for y1, y2 in zip(ys, ys[1:])]


# ==============================================================================
# Tiled areas
# ==============================================================================

class Totals(db.TileOutputReceiver):
    def __init__(self):
        self.sums = {}
        self.tiles = set()

    def put(self, ix, iy, tile, obj, dbu, clip):
        tag, value = obj[0], obj[1]
        self.sums[tag] = self.sums.get(tag, 0.0) + float(value)
        if tag == "all":
            self.tiles.add((ix, iy))


def layer_script(index, has_slit, cell_count):
    d = f"d{index}"
    f = f"f{index}"
    m = f"m{index}"
    out = f"out{index}"
    lines = [
        f"var {d} = L{index}_extra.is_empty ? L{index}_drw.merged : (L{index}_drw + L{index}_extra).merged",
        f"var {f} = L{index}_filler.merged",
        f"var {m} = {f}.is_empty ? {d} : ({d} + {f}).merged",
    ]
    if has_slit:
        lines.append(f"{m} = L{index}_slit.is_empty ? {m} : {m} - L{index}_slit")
    lines += [
        f"_output({out}, ['all', {m}.area(_tile.bbox)])",
        f"_output({out}, ['drawn', {d}.area(_tile.bbox)])",
        f"_output({out}, ['filler', {f}.area(_tile.bbox)])",
        f"_output({out}, ['die', die_cut.empty ? 0 : {m}.area(die_cut)])",
        f"_output({out}, ['sram', sram_cover == 0 ? 0 : (sram_cover == tile_area ? {m}.area(_tile.bbox) : "
        f"({m} & sram).area(_tile.bbox))])",
        f"_output({out}, ['rows', rows_cover == 0 ? 0 : (rows_cover == tile_area ? {m}.area(_tile.bbox) : "
        f"({m} & rows).area(_tile.bbox))])",
    ]
    # An empty box would make area() count the whole tile, so empty cuts are passed over.
    for cell in range(cell_count):
        lines.append(f"_output({out}, [{cell}, cut{cell}.empty ? 0 : {m}.area(cut{cell})])")
    return lines


# Areas are exact flat unions within each tile. The kit's deck works in deep mode, where the overlaps between the
# arrayed bit cells of the two-port SRAM are not merged, so its Activ and Metal1 areas read about 0.02 points higher.
def tiled_areas(layout, top, numbers, chip, die, sram, rows, cells, threads):
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = layout.dbu
    tile = int(round(TILE_UM / layout.dbu))
    frame = top.bbox() + chip
    origin_x = chip.left - math.ceil(max(0, chip.left - frame.left) / tile) * tile
    origin_y = chip.bottom - math.ceil(max(0, chip.bottom - frame.bottom) / tile) * tile
    count_x = math.ceil((frame.right - origin_x) / tile)
    count_y = math.ceil((frame.top - origin_y) / tile)
    processor.tile_size(TILE_UM, TILE_UM)
    processor.tile_origin(origin_x * layout.dbu, origin_y * layout.dbu)
    processor.tiles(count_x, count_y)

    # Region classes and window cuts
    die_box = die.bbox()
    processor.input("sram", sram)
    processor.input("rows", rows)
    # A tile wholly inside or outside a region class takes no boolean.
    script = ["var die_cut = _tile.bbox & die_box",
              "var tile_area = _tile.bbox.area",
              "var sram_cover = sram.is_empty ? 0 : (sram & Region.new(_tile.bbox)).area",
              "var rows_cover = rows.is_empty ? 0 : (rows & Region.new(_tile.bbox)).area"]
    processor.var("die_box", die_box)
    for cell, box in enumerate(cells):
        processor.var(f"cell{cell}", box)
        script.append(f"var cut{cell} = _tile.bbox & cell{cell}")

    # Layers are made before any iterator is taken, so that none is added under a live iterator.
    sources = []
    for name, prefix, extra, *_rules in LAYERS:
        kinds = {}
        for kind in ["drw", "filler", "slit"] + ([extra] if extra else []):
            key = f"{prefix}_{kind}"
            if key in numbers:
                kinds[kind] = layout.layer(*numbers[key])
            elif kind != "slit":
                raise CheckError(f"{name}: no {key} in the kit's layer definitions")
        sources.append(kinds)
    empty = layout.layer()

    # Inputs and script by layer
    receivers = []
    for index, ((name, prefix, extra, *_rules), kinds) in enumerate(zip(LAYERS, sources)):
        processor.input(f"L{index}_drw", top.begin_shapes_rec(kinds["drw"]))
        processor.input(f"L{index}_extra", top.begin_shapes_rec(kinds[extra] if extra else empty))
        processor.input(f"L{index}_filler", top.begin_shapes_rec(kinds["filler"]))
        if "slit" in kinds:
            processor.input(f"L{index}_slit", top.begin_shapes_rec(kinds["slit"]))
        receiver = Totals()
        receivers.append(receiver)
        processor.output(f"out{index}", receiver)
        script += layer_script(index, "slit" in kinds, len(cells))

    # Run and completeness
    processor.queue(";\n".join(script))
    processor.execute("density")

    for (name, *_rest), receiver in zip(LAYERS, receivers):
        if len(receiver.tiles) != count_x * count_y:
            raise CheckError(f"{name}: {len(receiver.tiles)} of {count_x * count_y} tiles reported")
    return receivers, count_x * count_y


# ==============================================================================
# Table
# ==============================================================================

def percent(value):
    return "n/a" if value is None else f"{100.0 * value:.2f}"


def judge(value, low, high):
    if value is None:
        raise CheckError("a density figure is missing")
    if low is not None and value < low:
        return "FAIL"
    if high is not None and value > high:
        return "FAIL"
    return "PASS"


def build_rows(layout, receivers, limits, chip, windows_by_size, cells, die, sram, rows):
    dbu2 = layout.dbu ** 2
    chip_area = chip.area()
    die_area = die.area()
    class_area = {"sram": sram.area(), "rows": rows.area(), "rest": die_area - sram.area() - rows.area()}
    figures, checks = [], []

    for (name, prefix, extra, global_min, global_max, window_min, window_max, size_key), receiver in \
            zip(LAYERS, receivers):
        sums = receiver.sums
        for tag in ["all", "drawn", "filler", "die", "sram", "rows"]:
            if tag not in sums:
                raise CheckError(f"{name}: no {tag} figure")
        material = {"sram": sums["sram"], "rows": sums["rows"], "rest": sums["die"] - sums["sram"] - sums["rows"]}
        density = sums["all"] / chip_area

        size = int(round(limit(limits, size_key) / layout.dbu))
        window_list = windows_by_size[size]
        values = []
        for window in window_list:
            area = sum(sums[k] for k, cell in enumerate(cells) if window.contains(cell.center()))
            values.append((area / window.area(), window))
        low = min(values, key=lambda item: item[0])
        high = max(values, key=lambda item: item[0])

        row = {
            "layer": name,
            "global": density,
            "window_min": low[0], "window_min_at": low[1],
            "window_max": high[0], "window_max_at": high[1],
            "windows": values,
            "drawn": sums["drawn"] * dbu2,
            "filler": sums["filler"] * dbu2,
            "note": "no shapes" if sums["all"] == 0 else "",
        }
        for kind in CLASSES:
            row[kind] = material[kind] / class_area[kind] if class_area[kind] > 0 else None
        figures.append(row)

        for rule, figure, bound in [(global_min, "global", "min"), (global_max, "global", "max"),
                                    (window_min, "window_min", "min"), (window_max, "window_max", "max")]:
            if rule is None:
                continue
            value = limit(limits, rule[1])
            low_limit, high_limit = (value, None) if bound == "min" else (None, value)
            checks.append({"rule": rule[0], "layer": name, "figure": figure, "value": row[figure],
                           "bound": bound, "limit": value,
                           "status": judge(row[figure], low_limit, high_limit)})
    return figures, checks, class_area


def at(box, dbu):
    return f"({box.left * dbu:.2f}, {box.bottom * dbu:.2f})"


def write_windows(path, header, figures, dbu):
    with open(path, "w") as handle:
        for line in header:
            handle.write(f"# {line}\n")
        handle.write("layer\tx1_um\ty1_um\tx2_um\ty2_um\tdensity_pct\n")
        for row in figures:
            for value, box in row["windows"]:
                handle.write(f"{row['layer']}\t{box.left * dbu:.2f}\t{box.bottom * dbu:.2f}\t{box.right * dbu:.2f}\t"
                             f"{box.top * dbu:.2f}\t{100.0 * value:.3f}\n")


def write_tsv(path, header, figures, checks, dbu):
    with open(path, "w") as handle:
        for line in header:
            handle.write(f"# {line}\n")
        handle.write("\t".join(["layer", "global_pct", "window_min_pct", "window_min_at_um", "window_max_pct",
                                "window_max_at_um", "sram_pct", "rows_pct", "rest_pct", "drawn_um2",
                                "filler_um2", "note"]) + "\n")
        for row in figures:
            handle.write("\t".join([row["layer"], percent(row["global"]), percent(row["window_min"]),
                                    at(row["window_min_at"], dbu), percent(row["window_max"]),
                                    at(row["window_max_at"], dbu), percent(row["sram"]), percent(row["rows"]),
                                    percent(row["rest"]), f"{row['drawn']:.1f}", f"{row['filler']:.1f}",
                                    row["note"]]) + "\n")
        handle.write("\n")
        handle.write("\t".join(["rule", "layer", "figure", "value_pct", "bound", "limit_pct", "status"]) + "\n")
        for check in checks:
            handle.write("\t".join([check["rule"], check["layer"], check["figure"], percent(check["value"]),
                                    check["bound"], percent(check["limit"]), check["status"]]) + "\n")


def rst_table(columns, rows):
    widths = [max(len(str(cell)) for cell in [title] + [row[i] for row in rows]) for i, title in enumerate(columns)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(title.ljust(width) for title, width in zip(columns, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def write_rst(path, header, figures, checks, dbu, chip_text, class_text):
    lines = [f".. {line}" for line in header] + [""]
    lines.append(f"Densities are given over the chip area ({chip_text}) for each layer, drawn and filler shapes "
                 f"together, with the lowest and highest window and the density over each region of the die "
                 f"({class_text}).")
    lines.append("")
    lines += rst_table(
        ["Layer", "Global %", "Window min %", "at (um)", "Window max %", "at (um)", "SRAM %", "Rows %",
         "Rest %", "Drawn um2", "Filler um2", "Note"],
        [[row["layer"], percent(row["global"]), percent(row["window_min"]), at(row["window_min_at"], dbu),
          percent(row["window_max"]), at(row["window_max_at"], dbu), percent(row["sram"]), percent(row["rows"]),
          percent(row["rest"]), f"{row['drawn']:.0f}", f"{row['filler']:.0f}", row["note"]]
         for row in figures])
    lines += ["", "Each rule of the kit is checked against its figure as follows.", ""]
    lines += rst_table(
        ["Rule", "Layer", "Figure", "Value %", "Limit %", "Status"],
        [[check["rule"], check["layer"], check["figure"].replace("_", " "), percent(check["value"]),
          f"{check['bound']} {percent(check['limit'])}", check["status"]] for check in checks])
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ==============================================================================
# Main
# ==============================================================================

def run(args):
    start = time.time()
    for path in [args.gds, args.def_file] + args.lef:
        if not os.path.isfile(path):
            raise CheckError(f"missing input {path}")
    pdk_root = args.pdk_root or os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise CheckError("PDK_ROOT is not set")
    layers_def, defaults, overrides = kit_files(pdk_root)
    numbers = read_layer_numbers(layers_def)
    limits, limit_sources = read_limits(defaults, overrides)

    lef_paths = list(args.lef)
    if not lef_paths:
        stdcell = [os.path.join(folder, "sg13g2_stdcell.lef") for folder in lef_search_dirs()]
        lef_paths = [path for path in stdcell if os.path.isfile(path)][:1]
        if not lef_paths:
            raise CheckError("no standard cell LEF found; give --lef")

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        raise CheckError(f"{args.gds} holds no cell {args.top}")
    read_time = time.time() - start

    die_box, def_rows, components = read_def(args.def_file)
    die, sram, rows, sram_count = region_classes(layout, die_box, def_rows, components, lef_paths)
    chip, chip_source = chip_boundary(layout, top, numbers)
    if chip.empty() or chip.area() <= 0:
        raise CheckError("the chip area is empty")
    if die.bbox() != chip:
        print(f"note: die {die.bbox()} differs from the chip area {chip} ({chip_source})")

    windows_by_size = {}
    for entry in LAYERS:
        size = int(round(limit(limits, entry[7]) / layout.dbu))
        windows_by_size.setdefault(size, window_boxes(chip, size, size // 2))
    all_windows = [window for windows in windows_by_size.values() for window in windows]
    cells = cut_cells(chip, all_windows)

    receivers, tile_count = tiled_areas(layout, top, numbers, chip, die, sram, rows, cells, args.threads)
    figures, checks, class_area = build_rows(layout, receivers, limits, chip, windows_by_size, cells, die, sram,
                                             rows)
    if len(figures) != len(LAYERS):
        raise CheckError("a layer row is missing from the table")

    dbu = layout.dbu
    dbu2 = dbu * dbu
    chip_text = (f"{chip_source}, {chip.width() * dbu:.2f} x {chip.height() * dbu:.2f} um, "
                 f"{chip.area() * dbu2:.0f} um2")
    class_text = (f"{sram_count} SRAM outlines {class_area['sram'] * dbu2:.0f} um2, rows outside them "
                  f"{class_area['rows'] * dbu2:.0f} um2, rest {class_area['rest'] * dbu2:.0f} um2")
    header = [f"Generated by scripts/density_table.py from {args.gds} and {args.def_file}; do not edit.",
              f"Rule values: {', '.join(limit_sources)}"]
    write_tsv(args.tsv, header, figures, checks, dbu)
    write_rst(args.rst, header, figures, checks, dbu, chip_text, class_text)
    if args.windows:
        write_windows(args.windows, header, figures, dbu)

    print(f"chip: {chip_text}")
    print(f"regions: {class_text}")
    print(f"windows: {', '.join(f'{len(w)} of {s * dbu:.0f} um' for s, w in windows_by_size.items())}, "
          f"{tile_count} tiles of {TILE_UM:.0f} um on {args.threads} threads")
    print(f"{'layer':<10} {'global':>7} {'win min':>8} {'win max':>8} {'SRAM':>7} {'rows':>7} {'rest':>7} "
          f"{'drawn um2':>12} {'filler um2':>11}")
    for row in figures:
        print(f"{row['layer']:<10} {percent(row['global']):>7} {percent(row['window_min']):>8} "
              f"{percent(row['window_max']):>8} {percent(row['sram']):>7} {percent(row['rows']):>7} "
              f"{percent(row['rest']):>7} {row['drawn']:>12.1f} {row['filler']:>11.1f} {row['note']}".rstrip())
    for check in checks:
        print(f"{check['status']} {check['rule']:<8} {check['layer']:<10} {check['figure']:<10} "
              f"{percent(check['value']):>7} {check['bound']} {percent(check['limit'])}")
    failures = sum(check["status"] == "FAIL" for check in checks)
    print(f"DENSITY_TABLE {len(checks) - failures} pass, {failures} fail; read {read_time:.0f} s, "
          f"total {time.time() - start:.0f} s")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Layer density of a layout against the kit's rules.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF: die, SRAMs and rows")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the row site (repeatable)")
    parser.add_argument("--top", default="myrtle_vfi")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--pdk-root", default=None)
    parser.add_argument("--tsv", required=True)
    parser.add_argument("--rst", required=True)
    parser.add_argument("--windows", default=None, help="TSV of every window's density")
    args = parser.parse_args()
    try:
        return run(args)
    except CheckError as error:
        print(f"density_table: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
