#!/usr/bin/env python3
# ==============================================================================
# power_report.py : stage power by class and unit, macros counted
# ==============================================================================

import argparse
import collections
import csv
import json
import re
import sys
from pathlib import Path

CLASSES = ["Sequential", "Combinational", "Clock", "Macro"]
SIGNOFF_FIGURES = {"Sequential": "sequential_power_mw", "Combinational": "combinational_power_mw",
                   "Clock": "clock_power_mw", "Macro": "macro_power_mw", "Total": "power_mw"}
MIN_ANNOTATED = 0.95
CLOCK_TREE = re.compile(r"^clk(buf|inv)")


class ReportError(Exception):
    pass


def read_coverage(path):
    """Nets of the stage found in the workload's dump, and nets of the stage."""
    counts = {}
    for line in Path(path).read_text().splitlines():
        name, _, number = line.rpartition(" ")
        if number.isdigit():
            counts[name] = int(number)
    if "nets matched" not in counts or "nets with pins in the stage" not in counts:
        raise ReportError(f"{path}: no counts of matched nets")
    return counts["nets matched"], counts["nets with pins in the stage"]


def read_groups(path):
    groups = json.loads(Path(path).read_text())
    missing = [name for name in CLASSES + ["Total"] if name not in groups]
    if missing:
        raise ReportError(f"{path}: groups {', '.join(missing)} missing")
    return {name: groups[name]["total"] * 1e3 for name in CLASSES + ["Total"]}


def read_counted(path, macros):
    """Counted macro power in mW by instance, from a table with the columns instance and counted_mw."""
    with open(path) as table:
        rows = csv.DictReader((line for line in table if not line.startswith("#")), delimiter="\t")
        if not rows.fieldnames or not {"instance", "counted_mw"} <= set(rows.fieldnames):
            raise ReportError(f"{path}: the columns instance and counted_mw are required")
        counted = {}
        for row in rows:
            name = row["instance"]
            if name in counted:
                raise ReportError(f"{path}: {name} given twice")
            try:
                counted[name] = float(row["counted_mw"])
            except ValueError:
                raise ReportError(f"{path}: {name} has no number ({row['counted_mw']})") from None
    unknown = sorted(set(counted) - set(macros))
    missing = sorted(set(macros) - set(counted))
    if unknown or missing:
        raise ReportError(f"{path}: not macros of the layout: {unknown or 'none'}; macros without a figure: "
                          f"{missing or 'none'}")
    return counted


def unit_of(name):
    if "." in name:
        return name.split(".", 1)[0]
    if CLOCK_TREE.match(name):
        return "clock tree"
    return None


def attribute_units(names, pins_path):
    """Unit of each instance: its name's prefix, or else that of the nearest named cell in its fan-out."""
    loads = collections.defaultdict(set)
    with open(pins_path) as table:
        for line in table:
            pins = [field.split(" ") for field in line.rstrip("\n").replace("\\", "").split("\t")[1:]]
            drivers = [pin[0] for pin in pins if pin[2] == "OUTPUT"]
            sinks = [pin[0] for pin in pins if pin[2] != "OUTPUT"]
            for driver in drivers:
                loads[driver].update(sinks)
    units = {}
    for name in names:
        unit = unit_of(name)
        if unit is None:
            seen = {name}
            level = [name]
            while level and unit is None:
                found = collections.Counter()
                next_level = []
                for instance in level:
                    for load in loads.get(instance, ()):
                        if load in seen:
                            continue
                        seen.add(load)
                        load_unit = unit_of(load)
                        if load_unit and load_unit != "clock tree":
                            found[load_unit] += 1
                        else:
                            next_level.append(load)
                if found:
                    unit = found.most_common(1)[0][0]
                level = next_level
        units[name] = unit or "ports"
    return units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="the stage's estimate folder")
    parser.add_argument("--stage", required=True)
    parser.add_argument("--counted", help="counted macro power, columns instance and counted_mw")
    parser.add_argument("--signoff", help="a sign-off run folder to compare with (report.json)")
    args = parser.parse_args()
    folder = Path(args.folder)

    try:
        annotated, nets = read_coverage(folder / "dump.txt")
        groups = read_groups(folder / "groups.json")
        macros = dict(line.split() for line in (folder / "macros.txt").read_text().splitlines())
        instances = {item["name"].replace("\\", ""): item["total"] * 1e3
                     for item in json.loads((folder / "instances.json").read_text())}
        if not macros:
            raise ReportError("no macro in the layout")
        counted = read_counted(args.counted, macros) if args.counted else None
        signoff = None
        if args.signoff:
            report = json.loads((Path(args.signoff) / "report.json").read_text())
            signoff = {name: report["figures"][key] for name, key in SIGNOFF_FIGURES.items()}
    except (ReportError, OSError, KeyError, ValueError) as error:
        print(f"FAIL power estimate: {error}")
        return 1

    share = annotated / nets if nets else 0.0
    lines = [f"Power estimate of stage {args.stage}, typical corner, workload activity",
             f"nets with workload activity {annotated} of {nets} ({100 * share:.1f}%)", ""]

    # ---- Classes ----------------------------------------------------------------
    header = f"{'class':<16}{'estimate mW':>13}"
    if signoff:
        header += f"{'sign-off mW':>13}{'difference':>12}"
    lines.append(header)
    for name in CLASSES + ["Total"]:
        row = f"{name.lower() + (' (booked)' if name == 'Total' else ''):<16}{groups[name]:>13.3f}"
        if signoff:
            row += f"{signoff[name]:>13.3f}{100 * (groups[name] / signoff[name] - 1):>11.1f}%"
        lines.append(row)
    if counted:
        macro_counted = sum(counted.values())
        lines.append(f"{'macro (counted)':<16}{macro_counted:>13.3f}")
        lines.append(f"{'total (counted)':<16}{groups['Total'] - groups['Macro'] + macro_counted:>13.3f}")
    lines.append("")

    # ---- Macros -----------------------------------------------------------------
    lines.append(f"{'macro':<36}{'booked mW':>11}" + (f"{'counted mW':>12}" if counted else ""))
    for name in sorted(macros):
        row = f"{name:<36}{instances.get(name, 0.0):>11.3f}"
        if counted:
            row += f"{counted[name]:>12.3f}"
        lines.append(row)
    lines.append("")

    # ---- Units ------------------------------------------------------------------
    units = attribute_units(instances, folder / "pins.tsv")
    totals = collections.defaultdict(lambda: [0, 0.0])
    for name, power in instances.items():
        totals[units[name]][0] += 1
        totals[units[name]][1] += counted.get(name, power) if counted else power
    lines.append(f"{'unit':<20}{'cells':>8}{'mW':>10}")
    for unit, (cells, power) in sorted(totals.items(), key=lambda item: -item[1][1]):
        lines.append(f"{unit:<20}{cells:>8}{power:>10.3f}")

    (folder / "report.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if share < MIN_ANNOTATED:
        print(f"FAIL power estimate: workload activity on {100 * share:.1f}% of the nets, "
              f"{100 * MIN_ANNOTATED:.0f}% needed")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
