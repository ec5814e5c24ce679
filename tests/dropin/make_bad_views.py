#!/usr/bin/env python3
# ==============================================================================
# make_bad_views.py : release views with one planted fault each
# ==============================================================================

import argparse
import os
import re
import shutil
import sys

TOP = 'myrtle_vfi'
VIEW_FILES = [f'{TOP}.lef'] + [f'{TOP}_{corner}.lib' for corner in ('slow', 'typ', 'fast')]

MOVED_PIN = 'out_valid'
MOVE_UM = 0.48
LATE_CLOCK = 'clk'
LATE_CLOCK_NS = 0.2
LATE_OUTPUT = 'out_valid'
LATE_OUTPUT_NS = 0.15


def copy_views(release, folder):
    os.makedirs(folder, exist_ok=True)
    for name in VIEW_FILES:
        shutil.copyfile(os.path.join(release, name), os.path.join(folder, name))


# ---- Pin moved along the east edge --------------------------------------------
def move_pin(path):
    with open(path) as handle:
        lines = handle.readlines()
    inside = False
    moved = 0
    for index, line in enumerate(lines):
        words = line.split()
        if words[:2] == ['PIN', MOVED_PIN]:
            inside = True
        elif words[:2] == ['END', MOVED_PIN]:
            inside = False
        elif inside and words and words[0] == 'RECT':
            xl, yl, xh, yh = (float(value) for value in words[1:5])
            lines[index] = f"        RECT  {xl:g} {yl + MOVE_UM:.2f} {xh:g} {yh + MOVE_UM:.2f} ;\n"
            moved += 1
    if moved != 1:
        sys.exit(f"{path}: pin {MOVED_PIN} has {moved} shapes, expected one")
    with open(path, 'w') as handle:
        handle.writelines(lines)


# ---- Delay tables made late ---------------------------------------------------
# Every number of the cell_rise and cell_fall tables of the pin's timing groups of the given types moves by the
# same amount, so the check sees that amount at any transition and load.
def delay_tables(path, pin, types, amount, expected):
    with open(path) as handle:
        lines = handle.readlines()
    inside = chosen = in_table = False
    tables = 0
    for index, line in enumerate(lines):
        text = line.strip()
        if text.startswith('pin('):
            inside = text == f'pin("{pin}") {{'
            chosen = False
        elif inside and text.startswith('timing_type'):
            chosen = text.split(':')[1].strip(' ;') in types
        elif inside and chosen and text.startswith(('cell_rise(', 'cell_fall(')):
            in_table = True
            tables += 1
        elif in_table and text.startswith(('values(', '"')):
            shifted = re.sub(r'-?\d+\.?\d*(?:e-?\d+)?',
                             lambda match: f"{float(match.group()) + amount:.5f}", text)
            lines[index] = f" {shifted}\n"
            in_table = not text.endswith(');')
    if tables != expected:
        sys.exit(f"{path}: pin {pin} has {tables} delay tables of {' or '.join(types)}, expected {expected}")
    with open(path, 'w') as handle:
        handle.writelines(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--release', required=True)
    parser.add_argument('--out', required=True)
    options = parser.parse_args()

    copy_views(options.release, os.path.join(options.out, 'copy'))

    folder = os.path.join(options.out, 'pin_moved')
    copy_views(options.release, folder)
    move_pin(os.path.join(folder, f'{TOP}.lef'))

    folder = os.path.join(options.out, 'clock_late')
    copy_views(options.release, folder)
    delay_tables(os.path.join(folder, f'{TOP}_slow.lib'), LATE_CLOCK,
                 ('min_clock_tree_path', 'max_clock_tree_path'), LATE_CLOCK_NS, 4)

    folder = os.path.join(options.out, 'output_late')
    copy_views(options.release, folder)
    delay_tables(os.path.join(folder, f'{TOP}_slow.lib'), LATE_OUTPUT, ('rising_edge',), LATE_OUTPUT_NS, 4)


if __name__ == '__main__':
    main()
