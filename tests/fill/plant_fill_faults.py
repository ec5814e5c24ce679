#!/usr/bin/env python3
# ==============================================================================
# plant_fill_faults.py : small GDS with and without forbidden layers
# ==============================================================================
import argparse

import klayout.db as db

TOPMETAL2 = (134, 0)
METAL3_NOFILL = (30, 23)


def small_layout(top_name):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(top_name)
    block = layout.create_cell("fill_block")
    block.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 10000, 2000))
    block.shapes(layout.layer(8, 22)).insert(db.Box(0, 4000, 5000, 6000))
    block.shapes(layout.layer(126, 22)).insert(db.Box(0, 8000, 5000, 18000))
    top.insert(db.CellInstArray(block.cell_index(), db.Trans(db.Point(20000, 20000))))
    top.shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 3400, 3400))
    return layout, top, block


def main():
    parser = argparse.ArgumentParser(description="Small GDS with and without forbidden layers.")
    parser.add_argument("--top", default="myrtle_vfi")
    parser.add_argument("--clean", required=True)
    parser.add_argument("--bad", required=True)
    args = parser.parse_args()

    layout, top, block = small_layout(args.top)
    layout.write(args.clean)

    # The TopMetal2 shape sits one level down, so that the check is seen to read the hierarchy.
    block.shapes(layout.layer(*TOPMETAL2)).insert(db.Box(0, 20000, 10000, 30000))
    top.shapes(layout.layer(*METAL3_NOFILL)).insert(db.Box(0, 0, 50000, 50000))
    layout.write(args.bad)


if __name__ == "__main__":
    main()
