#!/usr/bin/env python3
# ==============================================================================
# swap_scan_inputs.py : exchange two flops' scan inputs in a DEF
# ==============================================================================
import argparse
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="Exchange the scan data inputs (SCD) of two flip-flops of one chain "
                                                 "in a DEF, in place. Used only to plant faults in a copy of the build.")
    parser.add_argument("def_file")
    parser.add_argument("chains", help="chain file of the layout")
    parser.add_argument("chain", type=int)
    parser.add_argument("first", type=int, help="position in the chain")
    parser.add_argument("second", type=int, help="position in the chain")
    args = parser.parse_args()

    names = {}
    with open(args.chains) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if int(fields[0]) == args.chain and fields[2] == "flop":
                names[int(fields[1])] = fields[5]
    for position in (args.first, args.second):
        if position not in names:
            print("swap_scan_inputs: no flip-flop at position %d of chain %d" % (position, args.chain), file=sys.stderr)
            return 2

    text = open(args.def_file).read()
    first = "( %s SCD )" % names[args.first]
    second = "( %s SCD )" % names[args.second]
    if text.count(first) != 1 or text.count(second) != 1:
        print("swap_scan_inputs: the scan inputs are not each on one net", file=sys.stderr)
        return 2
    text = text.replace(first, "\0").replace(second, first).replace("\0", second)
    # A new file, so that a build copied by links keeps its original
    with open(args.def_file + ".fault", "w") as out:
        out.write(text)
    os.replace(args.def_file + ".fault", args.def_file)
    print("fault: scan inputs of %s and %s exchanged" % (names[args.first], names[args.second]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
