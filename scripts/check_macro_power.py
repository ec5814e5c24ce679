#!/usr/bin/env python3
# ==============================================================================
# check_macro_power.py : sign-off SRAM power against the count
# ==============================================================================

import argparse
import json
import sys
import tomllib

TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class Miss(Exception):
    pass


def read_count(path):
    rows = {}
    header = None
    workload_ns = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("# workload_ns "):
                workload_ns = float(line.split()[2])
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                missing = {"instance", "cell", "total_mw"} - set(header)
                if missing:
                    raise Miss(f"{path}: no column {', '.join(sorted(missing))}")
                continue
            if len(fields) != len(header):
                raise Miss(f"{path}: cannot read '{line.strip()}'")
            row = dict(zip(header, fields))
            try:
                rows[row["instance"]] = (row["cell"], float(row["total_mw"]))
            except ValueError:
                raise Miss(f"{path}: cannot read '{line.strip()}'")
    if not rows:
        raise Miss(f"{path}: no instances")
    if workload_ns is None:
        raise Miss(f"{path}: no workload_ns line")
    return rows, workload_ns


def read_table(path, cells):
    """Internal and leakage power, and total power, of every instance of a counted cell, in mW."""
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != TABLE_HEADER:
            raise Miss(f"{path}: header {header}, expected {TABLE_HEADER}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(TABLE_HEADER):
                raise Miss(f"{path}:{number}: cannot read '{line.strip()}'")
            if fields[1] not in cells:
                continue
            try:
                rows[fields[0]] = (fields[1], (float(fields[5]) - float(fields[3])) * 1e3, float(fields[5]) * 1e3)
            except ValueError:
                raise Miss(f"{path}:{number}: cannot read '{line.strip()}'")
    return rows


def main():
    parser = argparse.ArgumentParser(description="sign-off SRAM power against the counted power")
    parser.add_argument("--count", required=True, help="count TSV of scripts/macro_count.py")
    parser.add_argument("--table", required=True, help="instances.tsv of a sign-off run made with macro_mw")
    parser.add_argument("--report", required=True, help="report.json of the same run")
    parser.add_argument("--macro-mw", required=True, help="TOML with the [power] macro_mw that the run was made with")
    parser.add_argument("--tolerance-pct", type=float, default=1.0)
    arguments = parser.parse_args()

    misses = []
    try:
        count, count_ns = read_count(arguments.count)
        cells = {cell for cell, _ in count.values()}
        table = read_table(arguments.table, cells)
        with open(arguments.report) as handle:
            figures = json.load(handle).get("figures", {})
        for figure in ("workload_ns", "macro_power_mw"):
            if figure not in figures:
                raise Miss(f"{arguments.report}: no {figure} figure")
        with open(arguments.macro_mw, "rb") as handle:
            macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})
        unknown = set(macro_mw) - cells
        if unknown:
            raise Miss(f"{arguments.macro_mw}: macro_mw for {', '.join(sorted(unknown))}, which is not counted")
    except (Miss, OSError, json.JSONDecodeError, tomllib.TOMLDecodeError, ValueError) as error:
        print(f"error: {error}")
        print("MACRO_POWER FAIL: input missing or unreadable")
        sys.exit(1)
    run_ns = figures["workload_ns"]

    # The run's table leaves macro_mw out, and its macro figure adds it to every instance. That figure tells
    # whether the run was made with the macro_mw given here, or without any.
    table_mw = sum(total for _, _, total in table.values())
    added = sum(float(macro_mw.get(cell, 0.0)) for cell, _, _ in table.values())
    print(f"macro figure: {figures['macro_power_mw']:.4f} mW in the run, table {table_mw:.4f} mW, "
          f"macro_mw {added:+.4f} mW")
    if abs(figures["macro_power_mw"] - table_mw - added) > 1e-3:
        if abs(figures["macro_power_mw"] - table_mw) <= 1e-3:
            misses.append("the run was made without macro_mw")
        else:
            misses.append(f"the run's macro figure is {figures['macro_power_mw']:.4f} mW, which neither its "
                          "table nor its table plus this macro_mw gives")
        macro_mw = {}

    # Both must describe the same run of the workload, since power is energy over its time
    print(f"workload: {count_ns:.1f} ns counted, {run_ns:.1f} ns in the run")
    if abs(count_ns - run_ns) > 1e-4 * run_ns:
        misses.append(f"workload times differ ({count_ns:.1f} and {run_ns:.1f} ns)")

    for instance in sorted(set(count) - set(table)):
        misses.append(f"{instance} is counted but not in the run")
    for instance in sorted(set(table) - set(count)):
        misses.append(f"{instance} is in the run but not counted")
    for instance in sorted(set(count) & set(table)):
        if count[instance][0] != table[instance][0]:
            misses.append(f"{instance} is {count[instance][0]} counted, {table[instance][0]} in the run")

    # ---- Instances ----
    # Sign-off power here is the table's internal and leakage power plus macro_mw. Output net switching is left
    # out on both sides, as the count holds only the macro's own energy.
    print(f"\n{'instance':<30} {'counted mW':>10} {'sign-off mW':>11} {'difference':>10}")
    signoff = {instance: row[1] + float(macro_mw.get(row[0], 0.0)) for instance, row in table.items()}
    for instance in sorted(set(count) & set(table)):
        counted = count[instance][1]
        print(f"{instance:<30} {counted:>10.4f} {signoff[instance]:>11.4f} {signoff[instance] - counted:>+10.4f}")

    # ---- Macro types ----
    print(f"\n{'cell':<34} {'counted mW':>10} {'sign-off mW':>11} {'difference':>10}  verdict")
    for cell in sorted(cells):
        names = [instance for instance in count if count[instance][0] == cell and instance in table]
        counted = sum(count[instance][1] for instance in names)
        booked = sum(signoff[instance] for instance in names)
        percent = 100.0 * (booked - counted) / counted if counted else float("inf")
        verdict = "pass" if abs(percent) <= arguments.tolerance_pct else "FAIL"
        print(f"{cell:<34} {counted:>10.4f} {booked:>11.4f} {percent:>+9.2f}%  {verdict}")
        if verdict != "pass":
            misses.append(f"{cell} off by {percent:+.2f}%")

    if misses:
        print("\nMACRO_POWER FAIL: " + "; ".join(misses))
        sys.exit(1)
    print(f"\nMACRO_POWER PASS: every macro type within {arguments.tolerance_pct:g}% of the count")


if __name__ == "__main__":
    main()
