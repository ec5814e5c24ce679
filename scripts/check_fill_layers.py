#!/usr/bin/env python3
# ==============================================================================
# check_fill_layers.py : layers the block's GDS must not hold
# ==============================================================================
import argparse
import os
import re
import sys

import klayout.db as db


class CheckError(Exception):
    pass


# ---- Forbidden layers ---------------------------------------------------------
# TopMetal2 belongs to the chip and the seal ring is drawn around the chip, so any datatype of either is
# refused. No-fill markers are the kit's nofill datatypes and NoMetFiller, which would also stop the chip's
# own fill over the block.
def forbidden_layers(layers_def):
    if not os.path.isfile(layers_def):
        raise CheckError(f"missing kit file {layers_def}")
    names = {}
    with open(layers_def) as handle:
        for line in handle:
            match = re.match(r"^\s*(\w+)\s*=\s*get_polygons\(\s*(\d+)\s*,\s*(\d+)\s*\)", line)
            if match:
                names[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    for name in ("topmetal2_drw", "edgeseal_drw", "edgeseal_bound", "nometfiller_drw", "metal1_nofill"):
        if name not in names:
            raise CheckError(f"{layers_def} defines no {name}")

    whole = {names["topmetal2_drw"][0]: "TopMetal2", names["edgeseal_drw"][0]: "EdgeSeal"}
    markers = {number: name for name, number in names.items() if name.endswith("_nofill")}
    markers[names["nometfiller_drw"]] = "nometfiller_drw"
    return whole, markers, names


def layer_name(names, layer, datatype):
    for name, number in names.items():
        if number == (layer, datatype):
            return name
    return "undefined"


def check(gds, top_name, layers_def):
    if not os.path.isfile(gds):
        raise CheckError(f"missing input {gds}")
    whole, markers, names = forbidden_layers(layers_def)

    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        raise CheckError(f"{gds} holds no cell {top_name}")

    # ---- Shapes under the top cell ------------------------------------------------
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in whole:
            group = whole[info.layer]
        elif (info.layer, info.datatype) in markers:
            group = "no-fill marker"
        else:
            continue
        count = 0
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            count += 1
            shapes.next()
        if count:
            found.append((group, info.layer, info.datatype, layer_name(names, info.layer, info.datatype), count))

    # ---- Seal ring cells -------------------------------------------------------
    seal_cells = sorted({layout.cell(index).name for index in top.called_cells()
                         if re.search(r"seal", layout.cell(index).name, re.I)})

    groups = ["TopMetal2", "EdgeSeal", "no-fill marker"]
    for group, layer, datatype, name, count in sorted(found, key=lambda item: (groups.index(item[0]), item[1:3])):
        number = f"{layer}/{datatype}"
        print(f"FAIL  {group:<15} {number:<8} {name:<18} {count} shape{'s' if count > 1 else ''}")
    for group in groups:
        if not any(item[0] == group for item in found):
            print(f"PASS  {group:<15} none")
    for name in seal_cells:
        print(f"FAIL  seal ring cell  {name}")
    if not seal_cells:
        print("PASS  seal ring cell  none")

    checked = {f"{layer}/*" for layer in whole}
    checked |= {f"{layer}/{datatype}" for layer, datatype in markers if layer not in whole}
    checked = sorted(checked, key=lambda text: [int(part) if part.isdigit() else -1 for part in text.split("/")])
    print(f"checked: {', '.join(checked)}")
    failures = len(found) + len(seal_cells)
    print(f"CHECK_FILL_LAYERS {'fail' if failures else 'pass'}: {failures} finding{'s' if failures != 1 else ''} "
          f"in {top_name} of {gds}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Layers the block's GDS must not hold.")
    parser.add_argument("gds")
    parser.add_argument("--top", default="myrtle_vfi")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT"))
    args = parser.parse_args()
    try:
        if not args.pdk_root:
            raise CheckError("PDK_ROOT is not set")
        layers_def = os.path.join(args.pdk_root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc",
                                  "rule_decks", "layers_def.drc")
        return check(args.gds, args.top, layers_def)
    except CheckError as error:
        print(f"check_fill_layers: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
