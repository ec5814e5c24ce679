#!/usr/bin/env python3
# ==============================================================================
# netlist_fault.py : tie one instance pin in a netlist
# ==============================================================================
import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Tie one pin, or one bit of a bus pin, of an instance to a constant, "
                                                 "in place. Used only to plant faults in a copy of the build.")
    parser.add_argument("netlist")
    parser.add_argument("instance", help="instance name as in the netlist, without the escape")
    parser.add_argument("pin", help="PIN or PIN[BIT]")
    parser.add_argument("value", choices=["0", "1"])
    args = parser.parse_args()

    text = open(args.netlist).read()
    escaped = re.escape("\\" + args.instance + " ") + "|" + re.escape(args.instance) + r"(?=\s*\()"
    match = re.search(r"^\s*\S+\s+(%s)\s*\(" % escaped, text, re.M)
    if not match:
        print("netlist_fault: %s not found" % args.instance, file=sys.stderr)
        return 2
    end = text.index(");", match.end())

    pin, bit = args.pin, None
    if "[" in pin:
        pin, bit = pin[:-1].split("[")
        bit = int(bit)
    connection = re.compile(r"\.%s\s*\(([^()]*)\)" % re.escape(pin))
    found = connection.search(text, match.end(), end)
    if not found:
        print("netlist_fault: %s has no pin %s" % (args.instance, pin), file=sys.stderr)
        return 2

    # A bus is written most significant bit first
    value = "1'b%s" % args.value
    if bit is None:
        original = found.group(1).strip()
        replacement = ".%s(%s)" % (pin, value)
    else:
        nets = [net.strip() for net in found.group(1).strip().strip("{}").split(",")]
        position = len(nets) - 1 - bit
        if not 0 <= position < len(nets):
            print("netlist_fault: %s[%d] is outside the bus" % (pin, bit), file=sys.stderr)
            return 2
        original = nets[position]
        nets[position] = value
        replacement = ".%s({%s})" % (pin, ", ".join(nets))
    text = text[:found.start()] + replacement + text[found.end():]
    # A new file, so that a build copied by links keeps its original
    with open(args.netlist + ".fault", "w") as out:
        out.write(text)
    os.replace(args.netlist + ".fault", args.netlist)
    print("fault: %s %s tied to %s in place of %s" % (args.instance, args.pin, args.value, original))
    return 0


if __name__ == "__main__":
    sys.exit(main())
