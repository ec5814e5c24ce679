#!/usr/bin/env python3
# ==============================================================================
# tie_pin.py : netlist copy with one macro pin tied
# ==============================================================================
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one bit of one instance pin tied to a constant.")
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("fault", help="INSTANCE:PIN:BIT:VALUE")
    args = parser.parse_args()
    instance, pin, bit, value = args.fault.split(":")
    bit = int(bit)

    text = open(args.netlist).read()
    escaped = re.escape("\\" + instance + " ") + "|" + re.escape(instance) + r"(?=\s*\()"
    match = re.search(r"^\s*\S+\s+(%s)\s*\(" % escaped, text, re.M)
    if not match:
        print("tie_pin: %s not found" % instance, file=sys.stderr)
        return 2
    end = text.index(");", match.end())
    connection = re.compile(r"\.%s\s*\(\s*\{([^}]*)\}\s*\)" % re.escape(pin))
    found = connection.search(text, match.end(), end)
    if not found:
        print("tie_pin: %s has no bus pin %s" % (instance, pin), file=sys.stderr)
        return 2

    # Most significant bit first
    nets = [net.strip() for net in found.group(1).split(",")]
    position = len(nets) - 1 - bit
    if not 0 <= position < len(nets):
        print("tie_pin: %s[%d] is outside the bus" % (pin, bit), file=sys.stderr)
        return 2
    original = nets[position]
    nets[position] = "1'b%s" % value
    replacement = ".%s({%s})" % (pin, ",\n    ".join(nets))
    text = text[:found.start()] + replacement + text[found.end():]
    with open(args.out, "w") as out:
        out.write(text)
    print("fault: %s %s[%d] tied to %s in place of %s" % (instance, pin, bit, value, original))
    return 0


if __name__ == "__main__":
    sys.exit(main())
