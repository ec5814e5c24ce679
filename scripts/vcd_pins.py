#!/usr/bin/env python3
# ==============================================================================
# vcd_pins.py : net activity dump renamed onto cell pins
# ==============================================================================

import argparse
import shutil
import sys


def read_pins(path):
    """Net name without escapes -> list of (instance, pin) to declare, from the router session's pin table."""
    nets = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            nets[fields[0].replace("\\", "")] = [tuple(field.split(" ")) for field in fields[1:]]

    # ---- Clock nets ---------------------------------------------------------------
    # Only output pins and the pins of clock nets are declared. A data input left out takes its driver's activity
    # in the timing tool, but a clock input does not, and leaving the data inputs out cuts the read by about 40%.
    # Clock nets are those with a clock pin, then back through the buffers, inverters and muxes that drive them.
    inputs = {}
    for net, pins in nets.items():
        for instance, _, direction, _ in pins:
            if direction != "OUTPUT":
                inputs.setdefault(instance, []).append(net)
    clocked = {instance for pins in nets.values() for instance, _, _, use in pins if use == "CLOCK"}
    clock_nets = {net for net, pins in nets.items() if any(use == "CLOCK" for _, _, _, use in pins)}
    frontier = list(clock_nets)
    while frontier:
        net = frontier.pop()
        for instance, _, direction, _ in nets[net]:
            if direction == "OUTPUT" and instance not in clocked:
                for source in inputs.get(instance, []):
                    if source not in clock_nets:
                        clock_nets.add(source)
                        frontier.append(source)

    return {net: [(instance, pin) for instance, pin, direction, _ in pins if direction == "OUTPUT" or net in clock_nets]
            for net, pins in nets.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pins", help="net and pin table of the stage")
    parser.add_argument("scope", help="scope of the block in the dump, such as activity_top/bench/dut")
    parser.add_argument("dump", help="value-change dump to read (a named pipe serves)")
    parser.add_argument("out", help="value-change dump to write (a named pipe serves)")
    parser.add_argument("--summary", required=True, help="file for the counts of matched nets and pins")
    args = parser.parse_args()

    pins = read_pins(args.pins)
    target = args.scope.split("/")
    path = []
    codes = {}
    with open(args.dump, "rb") as source, open(args.out, "wb") as sink:

        # ---- Header ------------------------------------------------------------
        for raw in source:
            words = raw.decode().split()
            if words[:1] == ["$scope"]:
                path.append(words[2])
            elif words[:1] == ["$var"] and path == target and words[2] == "1":
                codes[words[4].lstrip("\\")] = words[3]
            elif words[:1] == ["$upscope"]:
                if path == target:
                    instances = {}
                    for net, code in codes.items():
                        for instance, pin in pins.get(net, []):
                            instances.setdefault(instance, []).append(f"$var wire 1 {code} {pin} $end\n")
                    for instance, lines in instances.items():
                        sink.write(f"$scope module {instance} $end\n{''.join(lines)}$upscope $end\n".encode())
                path.pop()
            sink.write(raw)
            if words[:1] == ["$enddefinitions"]:
                break

        # ---- Value changes -----------------------------------------------------
        shutil.copyfileobj(source, sink, 1 << 22)

    matched = [net for net in codes if net in pins]
    wanted = [net for net in pins if pins[net]]
    with open(args.summary, "w") as summary:
        summary.write(f"nets in the dump {len(codes)}\n")
        summary.write(f"nets with pins in the stage {len(wanted)}\n")
        summary.write(f"nets matched {len(matched)}\n")
        summary.write(f"pins declared {sum(len(pins[net]) for net in matched)}\n")
    if not codes:
        print(f"vcd_pins: no nets under scope {args.scope}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
