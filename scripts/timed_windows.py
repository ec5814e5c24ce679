#!/usr/bin/env python3
# ==============================================================================
# timed_windows.py : timing violations in the MBIST restart window
# ==============================================================================
"""Splits a timed run's violations into those kept and those in the restart window.

A violation is left aside only when its instance is on the restart list
(scripts/restart_window.py) and it fires within the window's length after a
rise of the restart register, which the run's restart probe prints as
"PROBE restart at T". Every other violation is kept.
"""

import argparse
import re
import sys

PROBE = re.compile(r"^PROBE restart at ([0-9.]+)$")


def read_windows(path):
    instances = set()
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3:
            raise ValueError(f"{path}: unread row: {line.rstrip()}")
        instances.add(fields[0])
    return instances


def restart_times(lines):
    return [float(match.group(1)) for match in map(PROBE.match, lines) if match]


def split(rows, instances, restarts, length):
    """rows: [time, instance, ...] with times in ns. Returns (kept, exempted), each exempted row with its restart."""
    kept = []
    exempted = []
    for row in rows:
        time = float(row[0])
        starts = [start for start in restarts if start <= time <= start + length]
        if row[1] in instances and starts:
            exempted.append(row + [f"{starts[-1]:.3f}"])
        else:
            kept.append(row)
    return kept, exempted


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--violations", required=True, help="violations.tsv of a run")
    parser.add_argument("--windows", required=True, help="restart list")
    parser.add_argument("--log", required=True, help="run log with the restart probe's lines")
    parser.add_argument("--length", type=float, required=True, help="window length after each restart (ns)")
    args = parser.parse_args()

    lines = open(args.violations).read().splitlines()
    if not lines or not lines[0].startswith("time\tinstance"):
        sys.exit(f"timed_windows: {args.violations} has no header")
    rows = [line.split("\t") for line in lines[1:] if line]
    kept, exempted = split(rows, read_windows(args.windows), restart_times(open(args.log).read().splitlines()),
                           args.length)
    for row in exempted:
        print(f"exempted {row[0]} {row[1]} {row[3]}, restart at {row[-1]}")
    for row in kept:
        print(f"kept {row[0]} {row[1]} {row[3]}")
    print(f"TIMED_WINDOWS {'PASS' if not kept else 'FAIL'} {len(kept)} kept, {len(exempted)} exempted")
    sys.exit(1 if kept else 0)


if __name__ == "__main__":
    main()
