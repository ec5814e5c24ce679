#!/usr/bin/env python3
# ==============================================================================
# timed_probe.py : probes of data arrival for the timed netlist runs
# ==============================================================================
"""Writes a SystemVerilog module that watches register pins in a timed run.

arrival   every register clocked from the given port: for each watched data
          pin, the latest change after a clock edge at that register and the
          earliest one, over the whole run (PROBE arrival lines at the end)
crossing  every synchroniser of the exemption list: each change of the first
          stage's D pin with the clock edges around it, and each change of the
          second stage's output (PROBE crossing lines as they happen)
"""

import argparse
import re
import sys

sys.path.insert(0, __import__("os").path.dirname(__file__))
from async_checks import read_netlist, source  # noqa: E402


def reference(instance, pin):
    return f"tester_tb.dut.\\{instance} .{pin}"


def arrival_probe(entries, period, out, restart=None):
    """entries: (name, clock reference, [(pin, data reference, condition or "")]).

    The latest change counts from one period before each edge, so that a gated register, whose own last edge may
    lie many cycles back, is measured from the edge that launched its data. A conditional check counts only at
    edges where its condition holds. restart: (restart register output, instances, window in ns); changes at those
    instances within the window after the restart rises are not counted, as the timed runs leave them aside.
    """
    out.write("  // ---- Arrival ----\n")
    listed = set()
    if restart:
        output, listed, window = restart
        out.write(f"  realtime restart_at = -1.0e9;\n"
                  f"  always @(posedge {output}) restart_at = $realtime;\n")
    for index, (name, clock, pins) in enumerate(entries):
        out.write(f"  realtime edge_{index} = -1.0;\n")
        guard = f" && $realtime - restart_at > {window:.4f}" if name in listed else ""
        for number, (pin, data, _) in enumerate(pins):
            key = f"{index}_{number}"
            out.write(f"  realtime change_{key} = -1.0, late_{key} = -1.0, early_{key} = 1.0e9;\n"
                      f"  bit seen_{key};\n"
                      f"  always @({data}) if (1'b1{guard}) begin\n"
                      f"    if (edge_{index} >= 0.0 && !seen_{key} && $realtime - edge_{index} < early_{key})\n"
                      f"      early_{key} = $realtime - edge_{index};\n"
                      f"    seen_{key} = 1'b1;\n"
                      f"    change_{key} = $realtime;\n"
                      f"  end\n")
        out.write(f"  always @(posedge {clock}) begin\n")
        for number, (pin, data, condition) in enumerate(pins):
            key = f"{index}_{number}"
            guard = f" && ({condition})" if condition else ""
            out.write(f"    if (change_{key} > $realtime - {period:.4f} && "
                      f"change_{key} - ($realtime - {period:.4f}) > late_{key}{guard})\n"
                      f"      late_{key} = change_{key} - ($realtime - {period:.4f});\n"
                      f"    seen_{key} = 1'b0;\n")
        out.write(f"    edge_{index} = $realtime;\n  end\n")
    out.write("  final begin\n")
    for index, (name, _, pins) in enumerate(entries):
        for number, (pin, _, _) in enumerate(pins):
            key = f"{index}_{number}"
            out.write(f"    if (late_{key} >= 0.0 || early_{key} < 1.0e9) $display(\"PROBE arrival %s %s late %.4f "
                      f"early %.4f\", \"{name}\", \"{pin}\", late_{key}, early_{key});\n")
    out.write("  end\n")


def sram_pins(name, cell):
    """BIST-port inputs of an SRAM with the conditions of their checks in the model."""
    width = 64 if "_512x64_" in cell else 32
    pins = []
    for port in ("A", "B") if "_2P_" in cell else ("A",):
        bist = f"{port}_BIST"
        enable = reference(name, f"{bist}_MEN")
        write = f"{reference(name, f'{bist}_WEN')} && {enable}"
        access = f"({reference(name, f'{bist}_WEN')} || {reference(name, f'{bist}_REN')}) && {enable}"
        pins.append((f"{bist}_MEN", reference(name, f"{bist}_MEN"), ""))
        for pin in ("REN", "WEN"):
            pins.append((f"{bist}_{pin}", reference(name, f"{bist}_{pin}"), enable))
        for bit in range(9):
            pins.append((f"{bist}_ADDR[{bit}]", reference(name, f"{bist}_ADDR[{bit}]"), access))
        for bus in ("DIN", "BM"):
            for bit in range(width):
                pins.append((f"{bist}_{bus}[{bit}]", reference(name, f"{bist}_{bus}[{bit}]"), write))
    return [(f"{port}_BIST_CLK", pins)] if len(pins) else []


def crossing_probe(scopes, out):
    out.write("  // ---- Crossings ----\n")
    for index, (scope, first, second, pin) in enumerate(scopes):
        data = reference(first, pin)
        clock = reference(first, "CLK")
        output = reference(second, "Q")
        out.write(f"  realtime last_edge_{index} = -1.0;\n"
                  f"  bit pending_{index};\n"
                  f"  always @({data}) begin\n"
                  f"    $display(\"PROBE crossing {scope} {pin} %b at %.4f after edge %.4f\", {data}, $realtime, "
                  f"last_edge_{index});\n"
                  f"    pending_{index} = 1'b1;\n"
                  f"  end\n"
                  f"  always @(posedge {clock}) begin\n"
                  f"    if (pending_{index}) $display(\"PROBE crossing {scope} edge at %.4f\", $realtime);\n"
                  f"    pending_{index} = 1'b0;\n"
                  f"    last_edge_{index} = $realtime;\n"
                  f"  end\n"
                  f"  always @({output}) $display(\"PROBE crossing {scope} q %b at %.4f\", {output}, $realtime);\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--arrival", metavar="PORT", help="watch every register clocked from this port")
    parser.add_argument("--pins", default="D SCD", help="data pins watched for arrival")
    parser.add_argument("--period", type=float, default=8.417, help="clock period of the watched registers (ns)")
    parser.add_argument("--only", nargs="*", default=[], help="watch these registers alone")
    parser.add_argument("--srams", nargs="*", default=[], help="also watch these SRAMs' BIST-port inputs")
    parser.add_argument("--crossings", metavar="EXEMPTIONS", help="synchronisers of this exemption list")
    parser.add_argument("--restart", nargs=3, metavar=("REGISTER", "LIST", "WINDOW"),
                        help="restart register, its list (scripts/restart_window.py) and window (ns)")
    args = parser.parse_args()

    cells, drivers, ports = read_netlist(args.netlist)
    with open(args.out, "w") as out:
        out.write(f"// Generated by scripts/timed_probe.py from {args.netlist}\n")
        out.write("`timescale 1ns / 1ps\n\nmodule timed_probe;\n\n")
        if args.arrival:
            names = []
            for name, (cell, pins) in sorted(cells.items()):
                if not cell.startswith("sg13g2_sdfrbpq"):
                    continue
                if args.only and name not in args.only:
                    continue
                if source(pins["CLK"], cells, drivers, ports) == ("port", args.arrival):
                    names.append(name)
            if not names:
                sys.exit(f"timed_probe: no register clocked from {args.arrival}")
            entries = [(name, reference(name, "CLK"), [(pin, reference(name, pin), "") for pin in args.pins.split()])
                       for name in names]
            for name in args.srams:
                if name not in cells:
                    sys.exit(f"timed_probe: no SRAM {name}")
                for clock, pins in sram_pins(name, cells[name][0]):
                    entries.append((name, reference(name, clock), pins))
            restart = None
            if args.restart:
                register, path, window = args.restart
                found = [name for name in cells if __import__("fnmatch").fnmatchcase(name, register)]
                if len(found) != 1:
                    sys.exit(f"timed_probe: {len(found)} registers match {register}, expected one")
                listed = {line.split("\t")[0] for line in open(path) if line.strip() and not line.startswith("#")}
                restart = (reference(found[0], "Q"), listed, float(window))
            arrival_probe(entries, args.period, out, restart)
            print(f"timed_probe: {len(names)} registers on {args.arrival}, {len(args.srams)} SRAMs")
        if args.crossings:
            scopes = []
            for line in open(args.crossings):
                fields = line.rstrip("\n").split("\t")
                if line.startswith("#") or len(fields) < 3 or ".stage1_q$" not in fields[0]:
                    continue
                first = fields[0]
                second = re.sub(r"\.stage1_q\$", ".stage2_q$", first)
                if second not in cells:
                    sys.exit(f"timed_probe: no second stage {second}")
                pin = "D" if fields[1] == "setuphold D" else "RESET_B"
                scopes.append((first.split(".stage1_q")[0], first, second, pin))
            crossing_probe(scopes, out)
            print(f"timed_probe: {len(scopes)} synchronisers")
        out.write("\nendmodule\n")


if __name__ == "__main__":
    main()
