#!/usr/bin/env python3
# ==============================================================================
# area_classes.py : cell area of a layout by class and stage
# ==============================================================================
import argparse
import collections
import os
import re
import sys

# New cells by name, first match wins. Buffers of the repair steps share their names between electrical and setup
# repair, so the stage of origin tells them apart.
NEW_CELL_CLASSES = [
    ("spare cells",         r"^spare_\d+_"),
    ("lockups",             r"^scan_lockup_"),
    ("scan repeaters",      r"^scan_repeater_"),
    ("scan outputs",        r"^scan_out_(gate|buffer)_"),
    ("scan_en tree",        r"^scan_en_(tree_|inverter$)"),
    ("clock tree",          r"^(clkbuf_|clkload|clkinv|delaybuf|cts_)"),
    ("hold cells",          r"^(hold|eco_hold)\d"),
    ("limit ECO",           r"^eco_limit\d"),
    ("repair buffers",      r"^(rebuffer|fanout|split|load_slew|max_cap|max_length|wire)\d"),
    ("rebuilt logic",       r"^(remap|clone|gate_clone)\d"),
    ("port buffers",        r"^(input|output)\d+$"),
    ("antenna diodes",      r"^ANTENNA"),
]
MASTER_CLASSES = [
    ("tie cells",           r"^sg13g2_tie(hi|lo)$"),
    ("hold cells",          r"^sg13g2_dlygate"),
    ("antenna diodes",      r"^sg13g2_antennanp$"),
]
SCAN_TWINS = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}
FILL = re.compile(r"^sg13g2_(fill|decap)_")


# ==============================================================================
# Library, netlist and layouts
# ==============================================================================

def read_lef(paths):
    """Size and class of each macro, and the size of each site."""
    masters = {}
    sites = {}
    for path in paths:
        site = None
        macro = None
        pin = None
        properties = False
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS" or properties:
                    properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                elif words[0] == "SITE" and macro is None:
                    site = words[1]
                elif site and words[0] == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                elif site and words[:2] == ["END", site]:
                    site = None
                elif words[0] == "MACRO":
                    macro = words[1]
                    masters[macro] = {"area": 0.0, "class": ""}
                elif macro and pin is None and words[0] == "SIZE":
                    masters[macro]["area"] = float(words[1]) * float(words[3])
                elif macro and pin is None and words[0] == "CLASS":
                    masters[macro]["class"] = " ".join(words[1:])
                elif macro and words[0] in ("PIN", "OBS"):
                    pin = words[1] if len(words) > 1 else "OBS"
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
                        pin = None
                elif words == ["END"] and pin == "OBS":
                    pin = None
    return masters, sites


def def_name(name):
    """Instance name as the DEF writes it."""
    return re.sub(r"([\[\]])", r"\\\1", name)


def read_netlist(path):
    cells = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                name = match.group(2)
                if name.startswith("\\"):
                    name = name[1:]
                cells[def_name(name)] = match.group(1)
    return cells


def read_components(path, sites=None):
    """Instances with their masters, and the core box from the rows."""
    sites = sites or {}
    units = read_units(path)
    cells = {}
    core = None
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "ROW":
                site = sites.get(words[2], (0.0, 0.0))
                x, y = float(words[3]), float(words[4])
                count_x, count_y = int(words[7]), int(words[9])
                step_x, step_y = float(words[11]), float(words[12])
                box = (x, y, x + (count_x - 1) * step_x + site[0] * units,
                       y + (count_y - 1) * step_y + site[1] * units)
                core = box if core is None else (min(core[0], box[0]), min(core[1], box[1]),
                                                 max(core[2], box[2]), max(core[3], box[3]))
            elif words[0] == "COMPONENTS":
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and words[0] == "-":
                cells[words[1]] = words[2]
    return cells, core


def read_units(path):
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["UNITS", "DISTANCE"]:
                return float(words[3])
    return 1000.0


# ==============================================================================
# Classes
# ==============================================================================

def new_cell_class(name, master):
    for label, pattern in NEW_CELL_CLASSES:
        if re.match(pattern, name):
            return label
    for label, pattern in MASTER_CLASSES:
        if re.match(pattern, master):
            return label
    return "other"


def main():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    default_lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")] + [
        os.path.join(kit, "sg13g2_sram", "lef", name + ".lef")
        for name in ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist")]
    parser = argparse.ArgumentParser(description="Cell area of a layout by class and stage of origin.")
    parser.add_argument("--def", dest="def_file", required=True, help="layout to sort")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=DEF",
                        help="earlier layouts in flow order; the first that holds a cell is its stage of origin")
    parser.add_argument("--name", default="layout", help="stage name of the layout itself")
    parser.add_argument("--lef", action="append")
    parser.add_argument("--examples", type=int, default=8)
    args = parser.parse_args()

    lefs = args.lef or default_lefs
    masters, sites = read_lef(lefs)
    synthesis = read_netlist(args.netlist)
    layout, core = read_components(args.def_file, sites)
    units = read_units(args.def_file)
    if not synthesis or not layout or core is None or not sites:
        print("FAIL area_classes: no cells in the netlist or layout, or no rows or sites")
        return 1
    unknown = sorted({m for m in list(synthesis.values()) + list(layout.values()) if m not in masters})
    if unknown:
        print("FAIL area_classes: no LEF size for %s" % ", ".join(unknown[:5]))
        return 1

    stages = []
    for item in args.stage:
        name, _, path = item.partition("=")
        stages.append((name, read_components(path)[0]))
    stages.append((args.name, layout))

    def area(master):
        return masters[master]["area"]

    def origin(name, master=None):
        """First stage that holds the cell, or that holds it with this master."""
        for stage, cells in stages:
            if name in cells and (master is None or cells[name] == master):
                return stage
        return args.name

    rows = collections.defaultdict(lambda: [0, 0.0])
    examples = collections.defaultdict(list)

    def add(label, stage, count, delta, name):
        rows[(label, stage)][0] += count
        rows[(label, stage)][1] += delta
        if len(examples[label]) < args.examples:
            examples[label].append(name)

    # ---- Synthesis cells ---------------------------------------------------------
    synthesis_area = 0.0
    for name, master in synthesis.items():
        if masters[master]["class"].startswith("BLOCK"):
            continue
        synthesis_area += area(master)
        add("synthesis", "synthesis", 1, area(master), name)
        if name not in layout:
            add("removed synthesis cells", origin_of_removal(name, stages, args.name), -1, -area(master), name)
            continue
        final = layout[name]
        if final == master:
            continue
        twin = SCAN_TWINS.get(master)
        if twin:
            add("scan swap", origin(name, twin) if final == twin else origin(name), 0, area(twin) - area(master), name)
            master = twin
        if final != master:
            add("resizing", origin(name, final), 0, area(final) - area(master), "%s %s" % (name, final))

    # ---- New cells ---------------------------------------------------------------
    fill_count = 0
    fill_area = 0.0
    decap_count = 0
    decap_area = 0.0
    macro_area = 0.0
    for name, master in layout.items():
        kind = masters[master]["class"]
        if kind.startswith("BLOCK"):
            macro_area += area(master)
            continue
        if master.startswith("sg13g2_decap_"):
            decap_count += 1
            decap_area += area(master)
            continue
        if FILL.match(master) or kind == "CORE SPACER":
            fill_count += 1
            fill_area += area(master)
            continue
        if name in synthesis:
            continue
        add(new_cell_class(name, master), origin(name), 1, area(master), "%s %s" % (name, master))

    # ---- Table -------------------------------------------------------------------
    layout_area = sum(area(m) for n, m in layout.items()
                      if not masters[m]["class"].startswith("BLOCK") and not FILL.match(m)
                      and masters[m]["class"] != "CORE SPACER")
    growth = layout_area - synthesis_area
    order = [label for label, _ in NEW_CELL_CLASSES + MASTER_CLASSES]
    labels = ["synthesis", "scan swap", "resizing", "removed synthesis cells"] + \
        [label for label in dict.fromkeys(order)] + ["other"]
    stage_order = ["synthesis"] + [stage for stage, _ in stages]

    print("%-24s %-14s %8s %14s %9s" % ("class", "stage", "cells", "area_um2", "growth_%"))
    print("-" * 73)
    for label in labels:
        for stage in stage_order:
            if (label, stage) not in rows:
                continue
            count, delta = rows[(label, stage)]
            share = "" if label == "synthesis" else "%9.1f" % (100.0 * delta / synthesis_area)
            print("%-24s %-14s %8d %14.1f %9s" % (label, stage, count, delta, share))
    print("-" * 73)

    total = sum(delta for (label, stage), (count, delta) in rows.items())
    cells = sum(count for (label, stage), (count, delta) in rows.items())
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units / units
    core_cells = sum(area(m) for m in layout.values() if masters[m]["class"] == "CORE")
    print("%-24s %-14s %8d %14.1f %9.1f" % ("layout", args.name, cells, total, 100.0 * growth / synthesis_area))
    print("decap                    %-14s %8d %14.1f" % ("excluded", decap_count, decap_area))
    print("fill                     %-14s %8d %14.1f" % ("excluded", fill_count, fill_area))
    print("macros                   %-14s %8s %14.1f" % ("", "", macro_area))
    print("utilisation_pct          %.1f (cells of class CORE and macros over the core)"
          % (100.0 * (core_cells + macro_area) / core_area))

    if examples.get("other"):
        print("other, examples: %s" % "; ".join(examples["other"]))

    # The classes must add up to the layout, so that no cell is dropped.
    if abs(total - layout_area) > 0.5 or cells != sum(
            1 for m in layout.values() if not masters[m]["class"].startswith("BLOCK")
            and not FILL.match(m) and masters[m]["class"] != "CORE SPACER"):
        print("FAIL area_classes: classes hold %d cells, %.1f um2; the layout %.1f um2" % (cells, total, layout_area))
        return 1
    return 0


def origin_of_removal(name, stages, last):
    """First stage that no longer holds the cell."""
    for stage, cells in stages:
        if name not in cells:
            return stage
    return last


if __name__ == "__main__":
    sys.exit(main())
