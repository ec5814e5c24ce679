#!/usr/bin/env python3
# ==============================================================================
# scan_probes.py : chain tables and probes for the scan shift testbench
# ==============================================================================
import argparse
import collections
import re
import sys


def verilog_name(name):
    """Instance name as the netlist writes it."""
    plain = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


def main():
    parser = argparse.ArgumentParser(description="Chain tables and probes for the scan shift bench.")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--dut", default="dut")
    parser.add_argument("--swap", help="CHAIN:FIRST:SECOND, two positions exchanged to show that the bench fails")
    args = parser.parse_args()

    chains = collections.defaultdict(list)
    with open(args.chains) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            chain, position, kind, domain, edge, instance = line.rstrip("\n").split("\t")[:6]
            if kind == "repeater":
                continue
            chains[int(chain)].append((int(position), kind, edge, instance))

    if args.swap:
        chain, first, second = (int(field) for field in args.swap.split(":"))
        members = sorted(chains[chain])
        a = members[first]
        b = members[second]
        members[first] = a[:3] + b[3:]
        members[second] = b[:3] + a[3:]
        chains[chain] = members

    elements = []
    for chain in sorted(chains):
        stage = 0
        previous = None
        for _, kind, edge, instance in sorted(chains[chain]):
            if kind == "lockup":
                half = True
            elif edge == "fall" and previous == "rise":
                half = True
            else:
                stage += 1
                half = False
            if kind == "flop":
                previous = edge
            elements.append((chain, stage, half, kind, instance))

    count = len(elements)
    stages = [max(stage for chain_of, stage, _, _, _ in elements if chain_of == chain) for chain in sorted(chains)]
    with open(args.out, "w") as out:
        out.write("// Generated from %s\n\n" % args.chains)
        out.write("localparam int CHAINS   = %d;\n" % len(chains))
        out.write("localparam int ELEMENTS = %d;\n" % count)
        out.write("localparam int MAX_STAGES = %d;\n\n" % max(stages))
        out.write("localparam int STAGES [CHAINS] = '{%s};\n" % ", ".join(str(s) for s in stages))
        out.write("localparam int CHAIN_OF [ELEMENTS] = '{%s};\n" % ", ".join(str(e[0]) for e in elements))
        out.write("localparam int STAGE_OF [ELEMENTS] = '{%s};\n" % ", ".join(str(e[1]) for e in elements))
        out.write("localparam bit HALF [ELEMENTS] = '{%s};\n" % ", ".join("1'b%d" % e[2] for e in elements))
        out.write("localparam bit LOCKUP [ELEMENTS] = '{%s};\n\n" % ", ".join(
            "1'b%d" % (e[3] == "lockup") for e in elements))
        out.write("wire [ELEMENTS-1:0] probe;\n\n")
        for index, element in enumerate(elements):
            out.write("assign probe[%d] = %s.%s.Q;\n" % (index, args.dut, verilog_name(element[4])))
    print("scan_probes: %d chains, %d elements, %d to %d stages" % (len(chains), count, min(stages), max(stages)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
