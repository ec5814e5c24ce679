#!/usr/bin/env python3
# ==============================================================================
# rerouted.py : nets whose wiring differs between two DEFs
# ==============================================================================
import argparse
import json
import re
import sys

SECTION = re.compile(r"^(NETS|FILLS) (\d+) ;$")


def read(path):
    """Wiring of each regular net, and the fill lines."""
    nets = {}
    fills = []
    current = None
    name = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = SECTION.match(line)
            if match:
                current = match.group(1)
                continue
            if current and line == "END " + current:
                current = None
                continue
            if current == "NETS":
                if line.startswith("    - "):
                    name = line.split()[1]
                    nets[name] = [line]
                elif name:
                    nets[name].append(line)
            elif current == "FILLS":
                fills.append(line)
    if not nets:
        sys.exit("rerouted.py: no NETS section in %s" % path)
    return nets, sorted(fills)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--changed", required=True, help="nets that the fix changes, one a line")
    parser.add_argument("--report", help="sign-off report.json whose nets_rerouted must equal the count")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start, start_fills = read(args.start)
    final, final_fills = read(args.final)
    rerouted = sorted(name for name in final if start.get(name) != final[name])
    removed = sorted(name for name in start if name not in final)
    fill_changed = start_fills != final_fills
    with open(args.changed) as handle:
        changed = sorted(line.strip() for line in handle if line.strip())

    with open(args.out, "w") as handle:
        for name in rerouted:
            handle.write("%s\n" % name)
        if fill_changed:
            handle.write("fill\n")

    failed = False
    extra = sorted(set(rerouted) - set(changed))
    missing = sorted(set(changed) - set(rerouted))
    for name in extra:
        print("FAIL rerouted      %s changed but is not a net of the fix" % name)
    for name in missing:
        print("FAIL rerouted      %s is a net of the fix but kept its wiring" % name)
    for name in removed:
        print("FAIL removed       %s" % name)
    failed = bool(extra or missing or removed)
    count = len(rerouted) + (1 if fill_changed else 0)
    if args.report:
        with open(args.report) as handle:
            report = json.load(handle)
        figure = report.get("checks", {}).get("frozen", {}).get("figures", {}).get("nets_rerouted", {}).get("value")
        if figure is None:
            print("FAIL report        %s gives no nets_rerouted" % args.report)
            failed = True
        elif figure != count:
            print("FAIL report        nets_rerouted %s, listed here %d" % (figure, count))
            failed = True
    print("REROUTED %s: %d nets of the fix, %d rerouted, fill %s" %
          ("FAIL" if failed else "PASS", len(changed), len(rerouted), "changed" if fill_changed else "unchanged"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
