#!/usr/bin/env python3
# ==============================================================================
# plant_xor_faults.py : GDS copies with one shape moved or removed
# ==============================================================================
import argparse
import sys

import klayout.db as db

# Layer numbers of the kit's layer map, for the two layers that the faults are planted on
METAL1_DRAWING = (8, 0)
ACTIV_FILL     = (1, 22)


# The shapes are copied, since a region made from an iterator reads the layout again when it is used.
def local_region(top, index, window):
    region = db.Region()
    region.insert(top.begin_shapes_rec_touching(index, window))
    return region


# The shapes nearest the die's centre are tried in turn, and the first whose change leaves a difference on its
# own layer is taken. A shape covered by a neighbour would leave none and plant nothing.
def plant(layout, top, number, reach, change, undo):
    index = layout.find_layer(db.LayerInfo(*number))
    if index is None:
        sys.exit(f"plant_xor_faults: {top.name} holds no layer {number[0]}/{number[1]}")
    centre = top.bbox().center()
    candidates = sorted(top.shapes(index).each(), key=lambda shape: (shape.bbox().center().distance(centre),
                                                                      shape.bbox().left, shape.bbox().bottom))
    margin = int(round(1.0 / layout.dbu))
    for shape in candidates[:200]:
        window = shape.bbox().enlarged(margin + reach, margin + reach)
        before = local_region(top, index, window)
        kept = change(shape)
        after = local_region(top, index, window)
        if not (before ^ after).is_empty():
            return kept
        undo(kept)
    sys.exit(f"plant_xor_faults: no shape on {number[0]}/{number[1]} near the centre leaves a difference")


def save(layout, path):
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(path, options)


def main():
    parser = argparse.ArgumentParser(description="GDS copies with one shape moved or removed.")
    parser.add_argument("--changed", required=True, help="GDS the copies are made from")
    parser.add_argument("--top", required=True)
    parser.add_argument("--moved", required=True, help="copy with one Metal1 shape moved")
    parser.add_argument("--removed", required=True, help="copy with one Activ fill shape removed")
    parser.add_argument("--shift", type=float, default=0.5, help="move in um along x")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.changed)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"plant_xor_faults: {arguments.changed} holds no cell {arguments.top}")
    shift = int(round(arguments.shift / layout.dbu))

    # ---- Metal1 shape moved ---------------------------------------------------
    def move(shape):
        shape.transform(db.Trans(shift, 0))
        return shape

    def move_back(shape):
        shape.transform(db.Trans(-shift, 0))

    moved = plant(layout, top, METAL1_DRAWING, abs(shift), move, move_back)
    save(layout, arguments.moved)
    print(f"plant_xor_faults: Metal1 8/0 shape moved {arguments.shift} um to {moved.dbbox()}, {arguments.moved}")
    move_back(moved)

    # ---- Activ fill shape removed ---------------------------------------------
    def remove(shape):
        polygon = shape.polygon
        layer = shape.layer
        shape.delete()
        return polygon, layer

    def restore(kept):
        top.shapes(kept[1]).insert(kept[0])

    polygon, layer = plant(layout, top, ACTIV_FILL, 0, remove, restore)
    save(layout, arguments.removed)
    print(f"plant_xor_faults: Activ 1/22 shape at {polygon.bbox().to_dtype(layout.dbu)} removed, "
          f"{arguments.removed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
