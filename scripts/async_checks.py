#!/usr/bin/env python3
# ==============================================================================
# async_checks.py : timing checks on asynchronous inputs, from the netlist
# ==============================================================================
"""Lists the timing checks that the timed simulation leaves out.

A synchroniser is a pair of registers named stage1_q and stage2_q in one scope,
the second taking the first's output on its D pin and both on one clock net.
Its first stage's D pin is asynchronous to its clock, so the data checks of
that pin are listed. A reset synchroniser has a constant high D on its first
stage: there the reset pin is asynchronous on both stages, so their recovery
and removal checks are listed, and its data checks stay.

Each group is held against the constraints: the clock pair of a data
synchroniser must have a false hold path and a bound, and the port behind a
reset synchroniser must have a false hold path and a bound, in functional mode.
"""

import argparse
import re
import sys
from collections import defaultdict

INSTANCE_RE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN_RE = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
STAGE_RE = re.compile(r"^(.*)\.stage([12])_q\$\w+$")
THROUGH = {"A": ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate4sd"), "A0": ("sg13g2_mux2_",)}


# ==============================================================================
# Netlist
# ==============================================================================

def read_netlist(path):
    text = open(path).read()
    cells = {}
    drivers = {}
    for match in INSTANCE_RE.finditer(text):
        cell, name, body = match.groups()
        name = name.lstrip("\\")
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in PIN_RE.findall(body)}
        cells[name] = (cell, pins)
        for pin in ("Q", "X", "Y", "L_HI", "L_LO", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = name
    ports = set(re.findall(r"^\s*input\s+(?:\[[^]]*\]\s*)?(\w+)", text, re.M))
    if not cells:
        sys.exit(f"async_checks: no cells read from {path}")
    return cells, drivers, ports


def clock_root(net, cells, drivers):
    """First net behind a clock net that no buffer or inverter drives, with the number of inversions on the way."""
    inversions = 0
    for _ in range(64):
        name = drivers.get(net)
        if name is None:
            return net, inversions % 2
        cell, pins = cells[name]
        if not cell.startswith(("sg13g2_buf_", "sg13g2_inv_")) or "A" not in pins:
            return net, inversions % 2
        inversions += cell.startswith("sg13g2_inv_")
        net = pins["A"]
    sys.exit(f"async_checks: no root found behind clock net {net}")


def source(net, cells, drivers, ports, functional=True):
    """Port or register behind a net, through buffers, inverters and the clock muxes' functional input."""
    for _ in range(64):
        if net in ports:
            return ("port", net)
        name = drivers.get(net)
        if name is None:
            return ("none", net)
        cell, pins = cells[name]
        if cell.startswith("sg13g2_tiehi"):
            return ("constant", "1")
        if cell.startswith("sg13g2_tielo"):
            return ("constant", "0")
        if cell.startswith("sg13g2_sdfrbpq") or cell.startswith("sg13g2_dllrq"):
            return ("register", name)
        for pin, prefixes in THROUGH.items():
            if cell.startswith(prefixes) and pin in pins:
                net = pins[pin]
                break
        else:
            if cell.startswith("sg13g2_slgcp"):
                net = pins["CLK"]
                continue
            return ("cell", name)
    return ("loop", net)


# ==============================================================================
# Constraints
# ==============================================================================

def read_constraints(paths):
    hold_clocks = set()
    bound_clocks = set()
    hold_ports = set()
    bound_ports = set()
    for path in paths:
        for line in open(path):
            line = line.split("#", 1)[0].strip()
            clocks = re.findall(r"-(from|to) \[get_clocks \{?([\w ]+?)\}?\]", line)
            port = re.search(r"-from \[get_ports (\w+)\]", line)
            if line.startswith("set_false_path -hold") and len(clocks) == 2:
                for start in clocks[0][1].split():
                    for end in clocks[1][1].split():
                        hold_clocks.add((start, end))
            if line.startswith("set_max_delay") and len(clocks) == 2:
                for start in clocks[0][1].split():
                    for end in clocks[1][1].split():
                        bound_clocks.add((start, end))
            if port and line.startswith("set_false_path -hold"):
                hold_ports.add(port.group(1))
            if port and line.startswith("set_max_delay"):
                bound_ports.add(port.group(1))
    return hold_clocks, bound_clocks, hold_ports, bound_ports


# ==============================================================================
# Synchronisers
# ==============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--constraints", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="instance, check, reason (TSV)")
    parser.add_argument("--table", required=True, help="one row a synchroniser, with its constraints")
    args = parser.parse_args()

    cells, drivers, ports = read_netlist(args.netlist)
    hold_clocks, bound_clocks, hold_ports, bound_ports = read_constraints(args.constraints)

    stages = defaultdict(dict)
    for name in cells:
        match = STAGE_RE.match(name)
        if match and cells[name][0].startswith("sg13g2_sdfrbpq"):
            stages[match.group(1)][match.group(2)] = name

    rows = []
    table = []
    errors = []
    for scope in sorted(stages):
        pair = stages[scope]
        if set(pair) != {"1", "2"}:
            errors.append(f"{scope}: stage registers {sorted(pair)}, not a pair")
            continue
        first, second = pair["1"], pair["2"]
        first_pins, second_pins = cells[first][1], cells[second][1]
        # The tree may clock the two stages from different leaves of one branch.
        same_clock = clock_root(second_pins["CLK"], cells, drivers) == clock_root(first_pins["CLK"], cells, drivers)
        if second_pins["D"] != first_pins["Q"] or not same_clock:
            errors.append(f"{scope}: second stage does not take the first stage on its clock")
            continue
        capture = source(first_pins["CLK"], cells, drivers, ports)
        data = source(first_pins["D"], cells, drivers, ports)
        if capture[0] != "port":
            errors.append(f"{scope}: clock traced to {capture}")
            continue
        capture_clock = capture[1]

        if data == ("constant", "1"):
            reset = source(first_pins["RESET_B"], cells, drivers, ports)
            if reset[0] != "port":
                errors.append(f"{scope}: reset traced to {reset}")
                continue
            covered = reset[1] in hold_ports and reset[1] in bound_ports
            for name in (first, second):
                rows.append((name, "recrem RESET_B", f"reset synchroniser on {reset[1]}, released to {capture_clock}"))
            table.append((scope, "reset", reset[1], capture_clock, "recrem RESET_B, both stages",
                          "false hold path and bound from the port" if covered else "NOT CONSTRAINED"))
            if not covered:
                errors.append(f"{scope}: no false hold path and bound from port {reset[1]}")
            continue

        if data[0] != "register":
            errors.append(f"{scope}: first stage D traced to {data}")
            continue
        launch = source(cells[data[1]][1]["CLK"], cells, drivers, ports)
        if launch[0] != "port":
            errors.append(f"{scope}: launching clock traced to {launch}")
            continue
        launch_clock = launch[1]
        covered = (launch_clock, capture_clock) in hold_clocks and (launch_clock, capture_clock) in bound_clocks
        rows.append((first, "setuphold D", f"synchroniser first stage, {launch_clock} to {capture_clock}"))
        table.append((scope, "data", launch_clock, capture_clock, "setuphold D, first stage",
                      "false hold path and bound between the clocks" if covered else "NOT CONSTRAINED"))
        if not covered:
            errors.append(f"{scope}: no false hold path and bound from {launch_clock} to {capture_clock}")

    with open(args.out, "w") as out:
        out.write(f"# Generated by scripts/async_checks.py from {args.netlist}\n")
        for row in rows:
            out.write("\t".join(row) + "\n")
    with open(args.table, "w") as out:
        out.write(f"# Generated by scripts/async_checks.py from {args.netlist}\n")
        out.write("scope\tkind\tfrom\tto\tchecks left out\tconstraints\n")
        for row in table:
            out.write("\t".join(row) + "\n")
    for error in errors:
        print(f"FAIL {error}")
    if errors or not rows:
        print(f"ASYNC_CHECKS FAIL {len(errors)} errors, {len(table)} synchronisers")
        sys.exit(1)
    kinds = defaultdict(int)
    for row in table:
        kinds[row[1]] += 1
    print(f"ASYNC_CHECKS PASS {kinds['data']} data and {kinds['reset']} reset synchronisers, {len(rows)} checks left out")


if __name__ == "__main__":
    main()
