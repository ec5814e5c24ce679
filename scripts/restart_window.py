#!/usr/bin/env python3
# ==============================================================================
# restart_window.py : registers and clock gates that the MBIST restart clears
# ==============================================================================
"""Lists the instances whose timing checks the timed runs leave aside while the
MBIST restart asserts the core reset, and writes the probe that times it.

The restart register drives the core reset, which clears most core registers
asynchronously over a few nanoseconds, so their outputs and the logic behind
them change at any phase of clk. A register whose reset pin the restart
reaches is held in reset, so a check that fires on it then has no effect. A
clock gate whose registers are all such registers, or have no reset and so
hold no state across a reset, may pass a short pulse then, which changes
nothing either, where the gate is on clk and the restart reaches its enable.
Every other register and clock gate, the MBIST engine's, the TAP's, the APB
counters' and the SRAMs' among them, keeps its checks.
"""

import argparse
import fnmatch
import sys

sys.path.insert(0, __import__("os").path.dirname(__file__))
from async_checks import read_netlist, source  # noqa: E402

OUTPUTS = ("Q", "X", "Y", "GCLK", "L_HI", "L_LO")
SEQUENTIAL = ("sg13g2_sdfrbpq", "sg13g2_dllrq", "sg13g2_slgcp", "RM_")
REGISTERS = ("sg13g2_sdfrbpq", "sg13g2_dllrq")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--restart", required=True, help="name pattern of the restart register")
    parser.add_argument("--clock", default="clk", help="clock port of the core")
    parser.add_argument("--out", required=True, help="instance, kind, reason (TSV)")
    parser.add_argument("--probe", required=True, help="SystemVerilog module restart_probe")
    args = parser.parse_args()

    cells, drivers, ports = read_netlist(args.netlist)
    found = [name for name in cells if fnmatch.fnmatchcase(name, args.restart)]
    if len(found) != 1 or not cells[found[0]][0].startswith(REGISTERS):
        sys.exit(f"restart_window: {len(found)} registers match {args.restart}, expected one")
    restart = found[0]

    loads = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                loads.setdefault(net, []).append((name, pin))

    # Nets that the restart reaches through logic, up to the next register or clock gate
    reached = set()
    pending = [cells[restart][1]["Q"]]
    while pending:
        net = pending.pop()
        if net in reached:
            continue
        reached.add(net)
        for name, _ in loads.get(net, []):
            cell, pins = cells[name]
            if cell.startswith(SEQUENTIAL):
                continue
            pending.extend(net for pin, net in pins.items() if pin in OUTPUTS)

    cleared = {name for name, (cell, pins) in cells.items()
               if cell.startswith(REGISTERS) and pins.get("RESET_B") in reached}
    if not cleared:
        sys.exit("restart_window: the restart reaches no reset pin")

    # Nets that change when those registers clear
    affected = set()
    pending = list(reached) + [cells[name][1]["Q"] for name in cleared if "Q" in cells[name][1]]
    while pending:
        net = pending.pop()
        if net in affected:
            continue
        affected.add(net)
        for name, _ in loads.get(net, []):
            cell, pins = cells[name]
            if not cell.startswith(SEQUENTIAL):
                pending.extend(net for pin, net in pins.items() if pin in OUTPUTS)

    def unreset(name):
        cell, pins = cells[name]
        driver = drivers.get(pins.get("RESET_B"))
        return driver is not None and cells[driver][0].startswith("sg13g2_tiehi")

    rows = [(name, "register", "held in reset by the MBIST restart") for name in sorted(cleared)]
    for name, (cell, pins) in sorted(cells.items()):
        if not cell.startswith("sg13g2_slgcp") or "GCLK" not in pins or pins.get("GATE") not in affected:
            continue
        if source(pins["CLK"], cells, drivers, ports) != ("port", args.clock):
            continue
        sinks = []
        pending = [pins["GCLK"]]
        while pending:
            for load, pin in loads.get(pending.pop(), []):
                load_cell, load_pins = cells[load]
                if load_cell.startswith(("sg13g2_buf_", "sg13g2_inv_")):
                    pending.extend(net for pin, net in load_pins.items() if pin in OUTPUTS)
                else:
                    sinks.append((load, pin))
        if sinks and all(pin == "CLK" and cells[load][0].startswith(REGISTERS) and (load in cleared or unreset(load))
                         for load, pin in sinks):
            rows.append((name, "clock gate",
                         f"clocks {len(sinks)} registers, each held in reset by the restart or without reset"))

    with open(args.out, "w") as out:
        out.write(f"# Generated by scripts/restart_window.py from {args.netlist}\n")
        for row in rows:
            out.write("\t".join(row) + "\n")
    with open(args.probe, "w") as out:
        out.write(f"// Generated by scripts/restart_window.py from {args.netlist}\n"
                  f"module restart_probe;\n"
                  f"  always @(posedge tester_tb.dut.\\{restart} .Q)\n"
                  f"    $display(\"PROBE restart at %.4f\", $realtime);\n"
                  f"endmodule\n")
    gates = sum(1 for row in rows if row[1] == "clock gate")
    print(f"RESTART_WINDOW {restart}: {len(cleared)} registers and {gates} clock gates")


if __name__ == "__main__":
    main()
