#!/usr/bin/env python3
# ==============================================================================
# power_table.py : workload power by group from a sign-off run
# ==============================================================================

import argparse
import json
import os
import re
import sys
import tomllib
from collections import defaultdict, deque

LAYOUT_BUFFERS = re.compile(r"^(rebuffer|fanout|load_slew|max_cap|hold|eco_hold|input|output|remap)\d+$")


def fail(message):
    print(f"power_table: {message}", file=sys.stderr)
    sys.exit(1)


# ---- Inputs ---------------------------------------------------------------------

def read_cells(path):
    """Pin directions, and which cells hold state or gate a clock, from a cell Liberty."""
    cells = {}
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = cells.setdefault(match.group(1), {"pins": {}, "kind": "logic"})
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
            if match and pin:
                cell["pins"][pin] = match.group(1)
            elif re.match(r"\s*(ff|ff_bank)\s*\(", line):
                cell["kind"] = "flop"
            elif re.match(r"\s*(latch|latch_bank)\s*\(", line) and cell["kind"] == "logic":
                cell["kind"] = "latch"
            elif "clock_gating_integrated_cell" in line:
                cell["kind"] = "clock_gate"
    if not cells:
        fail(f"{path}: no cells")
    return cells


def read_table(path):
    table = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
            table[fields[0]] = (fields[1], float(fields[5]) * 1e3, float(fields[3]) * 1e3)
    return table


def read_count(path):
    rows = {}
    header = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                continue
            row = dict(zip(header, fields))
            rows[row["instance"]] = (row["cell"], float(row["total_mw"]))
    if not rows:
        fail(f"{path}: no instances")
    return rows


def clean(name):
    return name.replace("\\", "").strip()


def read_netlist(path):
    """Instances of a flat netlist: name -> (cell, {pin: net})."""
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(";", text.index("module")) + 1:]
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("wire", "input", "output", "inout", "endmodule", "assign")):
            if statement.startswith("assign"):
                left, right = statement[6:].split("=", 1)
                if clean(left) in ("clk", "pclk", "tck") or clean(right) in ("clk", "pclk", "tck"):
                    fail(f"{path}: a clock port is assigned ({statement}); the trace follows cells only")
            continue
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"{path}: cannot read '{statement[:80]}'")
        pins = {pin: clean(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", match.group(3),
                                                            re.S)}
        instances[clean(match.group(2))] = (match.group(1), pins)
    return instances


# ---- Clock tree -----------------------------------------------------------------

def trace_clocks(instances, cells, roots, mux_input):
    """Buffers and inverters of each clock's tree with their level, counted from the port."""
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        directions = cells.get(cell, {}).get("pins", {})
        for pin, net in pins.items():
            if directions.get(pin) == "input":
                loads[net].append((name, pin))

    levels = {}
    gates = {}
    muxes = {}
    for root in roots:
        queue = deque([(root, 0)])
        while queue:
            net, level = queue.popleft()
            for name, pin in loads[net]:
                if name in levels or name in gates or name in muxes:
                    continue
                cell, pins = instances[name]
                info = cells[cell]
                if info["kind"] == "clock_gate":
                    gates[name] = (root, level)
                    next_level = level
                elif re.match(r"sg13g2_(buf|inv)_\d+$", cell):
                    next_level = level + 1
                    levels[name] = (root, next_level)
                elif re.match(r"sg13g2_mux2_\d+$", cell) and pin == mux_input:
                    muxes[name] = (root, level)
                    next_level = level
                else:
                    continue
                for pin_name, output in pins.items():
                    if info["pins"].get(pin_name) == "output":
                        queue.append((output, next_level))
    return levels, gates, muxes


# ---- Groups ---------------------------------------------------------------------

def unit_of(name):
    unit = name.split(".")[0] if "." in name else name
    return re.sub(r"_\d+$", "_*", unit)


def main():
    parser = argparse.ArgumentParser(description="workload power by group from a sign-off power table")
    parser.add_argument("--table", required=True, help="instances.tsv of a sign-off power run")
    parser.add_argument("--report", required=True, help="report.json of the same run")
    parser.add_argument("--count", required=True, help="count TSV of scripts/macro_count.py")
    parser.add_argument("--netlist", required=True, help="routed netlist of the run's layout")
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty")
    parser.add_argument("--macro-mw", help="TOML with the [power] macro_mw, if the run was made with it")
    parser.add_argument("--run", required=True, help="name of the run, for the title")
    parser.add_argument("--roots", default="clk,pclk,tck")
    parser.add_argument("--mux-input", default="A0", help="clock mux input that the functional mode selects")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    cells = read_cells(arguments.liberty)
    table = read_table(arguments.table)
    count = read_count(arguments.count)
    with open(arguments.report) as handle:
        figures = json.load(handle).get("figures", {})
    if "power_mw" not in figures:
        fail(f"{arguments.report}: no power_mw figure")
    instances = read_netlist(arguments.netlist)

    for name, (cell, _) in instances.items():
        if cell not in cells and cell not in {row[0] for row in count.values()}:
            fail(f"{arguments.netlist}: cell {cell} of {name} is in neither Liberty nor the count")
    for name, (cell, _) in count.items():
        cells.setdefault(cell, {"pins": {}, "kind": "macro"})["kind"] = "macro"
    missing = [name for name in instances if name not in table]
    if missing:
        fail(f"{len(missing)} netlist instances have no power in the run, {missing[0]} first")
    extra = [name for name in table if name not in instances]
    if extra:
        fail(f"{len(extra)} instances of the run are not in the netlist, {extra[0]} first")

    # The run's table leaves macro_mw out, which its figures hold. Whatever they add must be the given macro_mw.
    macro_mw = {}
    if arguments.macro_mw:
        with open(arguments.macro_mw, "rb") as handle:
            macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    macro_rows = [row for name, row in table.items() if name in count]
    added = figures.get("macro_power_mw", 0.0) - sum(row[1] for row in macro_rows)
    if abs(added) < 1e-3:
        macro_mw = {}
    elif abs(added - sum(float(macro_mw.get(row[0], 0.0)) for row in macro_rows)) > 1e-3:
        fail(f"the run adds {added:.4f} mW to its macros, which the macro_mw given does not account for")
    for name in count:
        if name in table:
            cell, power, switching = table[name]
            table[name] = (cell, power + float(macro_mw.get(cell, 0.0)), switching)

    table_mw = sum(row[1] for row in table.values())
    if abs(table_mw - figures["power_mw"]) > 1e-4 * figures["power_mw"]:
        fail(f"the table adds up to {table_mw:.4f} mW, the run reports {figures['power_mw']:.4f} mW")

    roots = arguments.roots.split(",")
    levels, gates, muxes = trace_clocks(instances, cells, roots, arguments.mux_input)

    # ---- Sort every instance into one group ----
    groups = defaultdict(lambda: [0, 0.0, 0.0])
    group_order = []

    def add(group, booked, counted=None):
        if group not in groups:
            group_order.append(group)
        entry = groups[group]
        entry[0] += 1
        entry[1] += booked
        entry[2] += booked if counted is None else counted

    unnamed = []
    for name in sorted(instances):
        cell = instances[name][0]
        kind = cells[cell]["kind"]
        booked = table[name][1]
        if kind == "macro":
            if name not in count:
                fail(f"macro {name} is not counted")
            # The count holds the macro's own energy, so its output nets' switching is taken from the run
            label = "PF banks" if cell.startswith("RM_IHPSG13_1P") else "WB banks"
            add(f"macros|{label} ({cell})", booked, count[name][1] + table[name][2])
        elif name.startswith("spare_"):
            add("other|spare cells", booked)
        elif name in levels:
            root, level = levels[name]
            if not name.startswith("clkbuf_"):
                unnamed.append(f"{name} ({cell.replace('sg13g2_', '')}, {root} level {level})")
            add(f"clock|{root} level {level}", booked)
        elif name in gates or kind == "clock_gate":
            add("clock|clock gates", booked)
        elif name in muxes:
            add("clock|clock muxes", booked)
        elif kind in ("flop", "latch"):
            unit = unit_of(name) if "." in name else "scan lockup latches" if name.startswith("scan_lockup") \
                else "top level"
            add(f"flops|{unit}", booked)
        elif re.match(r"sg13g2_(fill|decap)", cell):
            add("other|decap and fill", booked)
        elif re.match(r"sg13g2_(tiehi|tielo|antenna)", cell):
            add("other|tie and antenna cells", booked)
        elif LAYOUT_BUFFERS.match(name) or name.startswith(("scan_en_tree", "scan_out_")):
            add("other|buffers of the layout flow", booked)
        else:
            add("other|synthesized logic", booked)

    total_booked = sum(entry[1] for entry in groups.values())
    total_counted = sum(entry[2] for entry in groups.values())
    correction = total_counted - total_booked

    # ---- Clock tree by level, with its cells ----
    mix = defaultdict(lambda: defaultdict(int))
    for name, (root, level) in levels.items():
        mix[(root, level)][instances[name][0].replace("sg13g2_", "")] += 1

    write_rst(arguments, groups, group_order, figures, table_mw, total_counted, correction, mix, unnamed)

    print(f"sign-off {figures['power_mw']:.3f} mW, SRAM correction {correction:+.3f} mW, "
          f"counted {total_counted:.3f} mW; table in {arguments.output}")


def write_rst(arguments, groups, group_order, figures, table_mw, total_counted, correction, mix, unnamed):
    sections = [("macros", "SRAM macros"), ("flops", "registers"), ("clock", "clock network"),
                ("other", "other cells")]

    # clock levels go to their own table, so the group table holds one row a clock
    rows = defaultdict(lambda: [0, 0.0, 0.0])
    order = []
    for group in group_order:
        label = re.sub(r" level \d+$", " tree", group)
        if label not in rows:
            order.append(label)
        for index in range(3):
            rows[label][index] += groups[group][index]

    def shown(path):
        relative = os.path.relpath(path)
        return relative if not relative.startswith("..") else f"{os.path.basename(path)} of run {arguments.run}"

    lines = [f".. Generated by scripts/power_table.py from the sign-off power table {shown(arguments.table)},",
             f"   the SRAM count {shown(arguments.count)} and the netlist {shown(arguments.netlist)}; do not edit.",
             f"   Run {arguments.run}: workload {figures.get('workload_ns', 0):.1f} ns, sign-off "
             f"{figures['power_mw']:.3f} mW, SRAM correction {correction:+.3f} mW.", ""]

    width = max(len(label.split("|")[1]) for label in order) + 4
    rule = f"   {'=' * width}  =========  ==========  ==========="
    lines += [f".. table:: Workload power of run {arguments.run} by group, as booked by sign-off and with the "
              "SRAM power counted (mW)", "", rule,
              f"   {'group':<{width}}  {'instances':>9}  {'booked mW':>10}  {'counted mW':>11}", rule]
    for key, title in sections:
        members = sorted(label for label in order if label.startswith(key + "|"))
        number = sum(rows[label][0] for label in members)
        booked = sum(rows[label][1] for label in members)
        counted = sum(rows[label][2] for label in members)
        lines.append(f"   {title:<{width}}  {number:>9}  {booked:>10.3f}  {counted:>11.3f}")
        for label in members:
            number, booked, counted = rows[label]
            lines.append(f"   {'  ' + label.split('|')[1]:<{width}}  {number:>9}  {booked:>10.3f}  {counted:>11.3f}")
    number = sum(entry[0] for entry in rows.values())
    lines += [f"   {'total':<{width}}  {number:>9}  {table_mw:>10.3f}  {total_counted:>11.3f}", rule, ""]

    named = ", ".join(unnamed) if len(unnamed) <= 4 else f"{len(unnamed)} cells"
    lines += [f".. The tree cells are traced from each clock port across the clock gates and through the clock "
              f"muxes' {arguments.mux_input} input.",
              "   A cell's level counts the buffers and inverters from the port to its output, itself included.",
              f"   Traced cells not named clkbuf_*: {named or 'none'}.", ""]
    rule = "   =====  =====  =========  ==========  " + "=" * 64
    lines += [f".. table:: Clock tree of run {arguments.run} by level", "", rule,
              f"   {'clock':<5}  {'level':>5}  {'instances':>9}  {'booked mW':>10}  cells", rule]
    for root, level in sorted(mix):
        number, booked, _ = groups[f"clock|{root} level {level}"]
        cells_text = ", ".join(f"{count} {cell}" for cell, count in sorted(mix[(root, level)].items(),
                                                                           key=lambda item: (-item[1], item[0])))
        lines.append(f"   {root:<5}  {level:>5}  {number:>9}  {booked:>10.3f}  {cells_text}")
    lines += [rule, ""]

    os.makedirs(os.path.dirname(arguments.output) or ".", exist_ok=True)
    with open(arguments.output, "w") as out:
        out.write("\n".join(lines))


if __name__ == "__main__":
    main()
