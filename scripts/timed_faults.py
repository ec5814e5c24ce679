#!/usr/bin/env python3
# ==============================================================================
# timed_faults.py : timing faults sized from a passing timed run
# ==============================================================================
"""Sizes the planted timing faults of the timed runs' bad cases.

period  the core clock period 0.1 ns below what the worst toggling register
        input needs: its latest change after a clock edge in the run plus its
        setup limit from the delay file
read    the read delay to add to an SRAM so that its worst read register
        misses setup by 0.2 ns: that register's slack in the run (the period
        less its latest change and its setup limit) plus 0.2 ns
race    the clock delay that puts a scan register's earliest scan input change
        (after a clock edge in the run) in the middle of its check window, so
        that its predecessor's new bit races into it. With negative limits the
        window lies wholly before the edge; at the fast corner it is under
        30 ps wide.

Inputs whose checks the exemption list leaves out are not candidates.
"""

import argparse
import re
import sys


def sdf_name(instance):
    return re.sub(r"([.\[\]$])", r"\\\1", instance)


def read_probe(path):
    rows = []
    for line in open(path):
        if line.startswith("PROBE arrival "):
            fields = line.split()
            rows.append((fields[2], fields[3], float(fields[5]), float(fields[7])))
    if not rows:
        sys.exit(f"timed_faults: no arrival probe in {path}")
    return rows


def read_limits(path, kind, instances):
    """(instance, pin) -> limits of that kind for both data edges."""
    wanted = {sdf_name(name): name for name in instances}
    limits = {}
    current = None
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith("(INSTANCE"):
            current = wanted.get(stripped[len("(INSTANCE"):].rstrip(")").strip())
        elif current and stripped.startswith(f"({kind} "):
            match = re.match(rf"\({kind} \((?:posedge|negedge) ([^\s()]+)\) (?:\(COND \S+ )?\(posedge \w+\)\)? "
                             rf"\(([-0-9.]*):[-0-9.]*:([-0-9.]*)\)", stripped)
            if match:
                pin, low, high = match.groups()
                limits.setdefault((current, pin), []).append(float(high if kind == "SETUP" else low))
    return limits


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("mode", choices=("period", "read", "race"))
    parser.add_argument("--probe", required=True)
    parser.add_argument("--sdf", required=True, help="the delay file the run read")
    parser.add_argument("--instance", help="race: the scan register")
    parser.add_argument("--pin", default="SCD", help="race: its scan data pin")
    parser.add_argument("--exemptions", help="period and read: the exemption list")
    parser.add_argument("--prefix", help="read: the SRAM's read registers")
    parser.add_argument("--period", type=float, default=1000.0 / 118.8, help="read: the core clock period")
    parser.add_argument("--margin", type=float, default=0.1)
    args = parser.parse_args()

    rows = read_probe(args.probe)
    if args.mode in ("period", "read"):
        exempt = set()
        for line in open(args.exemptions) if args.exemptions else []:
            fields = line.rstrip("\n").split("\t")
            if not line.startswith("#") and len(fields) > 1 and fields[1].startswith("setuphold "):
                exempt.add((fields[0], fields[1].split()[1]))
        if args.mode == "read":
            rows = [row for row in rows if row[0].startswith(args.prefix)]
            if not rows:
                sys.exit(f"timed_faults: no register {args.prefix}* in the probe")
        limits = read_limits(args.sdf, "SETUP", {row[0] for row in rows})
        needs = []
        for instance, pin, late, _ in rows:
            if (instance, pin) in exempt:
                continue
            if (instance, pin) not in limits:
                sys.exit(f"timed_faults: no setup limit of {instance} {pin}")
            needs.append((late + max(limits[(instance, pin)]), instance, pin, late))
        need, instance, pin, late = max(needs)
        if args.mode == "period":
            print(f"{instance}\t{pin}\t{late:.4f}\t{need - late:.4f}\t{need:.4f}\t{need - args.margin:.4f}")
        else:
            slack = args.period - need
            print(f"{instance}\t{pin}\t{late:.4f}\t{need - late:.4f}\t{slack:.4f}\t{slack + args.margin:.4f}")
        return

    matches = [row for row in rows if row[0] == args.instance and row[1] == args.pin]
    if len(matches) != 1:
        sys.exit(f"timed_faults: {args.instance} {args.pin} not in the probe")
    setups = read_limits(args.sdf, "SETUP", {args.instance}).get((args.instance, args.pin))
    holds = read_limits(args.sdf, "HOLD", {args.instance}).get((args.instance, args.pin))
    if not setups or not holds:
        sys.exit(f"timed_faults: no setup and hold limits of {args.instance} {args.pin}")
    # The window that both data edges share, from the least setup to the least hold after the edge
    start, end = -min(setups), min(holds)
    if start >= end:
        sys.exit(f"timed_faults: the check window of {args.instance} {args.pin} is empty")
    early = matches[0][3]
    print(f"{args.instance}\t{args.pin}\t{early:.4f}\t{start:.4f}\t{end:.4f}\t{early - (start + end) / 2:.4f}")

if __name__ == "__main__":
    main()
