#!/usr/bin/env python3
# ==============================================================================
# fill_timing.py : slack with and without grounded metal fill
# ==============================================================================
import argparse
import os
import re
import sys

VARIANTS   = ("plain", "filled")
CORNERS    = ("slow", "fast")
CHECKS     = ("setup", "hold")
ME_LIMIT   = 1.85
TREE_LIMIT = 2.3
LEAD_RANGE = (0.3, 0.5)


class Run:
    def __init__(self):
        self.failures = []
        self.verdicts = []

    def fail(self, message):
        self.failures.append(message)

    def judge(self, name, passed, figure):
        self.verdicts.append((passed, name, figure))


# ---- Parasitics ---------------------------------------------------------------
def read_spef(path):
    """Total capacitance of each net in pF, with the file's unit applied."""
    names = {}
    totals = {}
    scale = None
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                words = line.split()
                name = words[1]
                totals[names.get(name, name).replace("\\", "")] = float(words[2]) * scale
            elif line.startswith("*C_UNIT"):
                words = line.split()
                if words[2] != "PF":
                    raise ValueError(f"{path}: capacitance unit {words[2]}")
                scale = float(words[1])
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*PORTS"):
                words = line.split(None, 1)
                if len(words) == 2 and re.fullmatch(r"\*\d+", words[0]):
                    names[words[0]] = words[1].strip()
            elif line.startswith("*PORTS"):
                in_map = False
    if scale is None or not totals:
        raise ValueError(f"{path}: no *C_UNIT line or no nets")
    return totals


# ---- Session records ----------------------------------------------------------
def read_record(path, run):
    record = {"endpoint": {check: {} for check in CHECKS}, "worst": {}, "path_net": {check: [] for check in CHECKS},
              "clock_net": [], "clock": {}, "sram_lead": {}}
    done = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind == "endpoint" and len(fields) == 4 and fields[1] in CHECKS:
                    record["endpoint"][fields[1]][fields[2]] = float(fields[3])
                elif kind == "worst" and len(fields) == 5 and fields[1] in CHECKS:
                    record["worst"][fields[1]] = (float(fields[2]), fields[3], fields[4])
                elif kind == "path_net" and len(fields) == 3 and fields[1] in CHECKS:
                    record["path_net"][fields[1]].append(fields[2].replace("\\", ""))
                elif kind == "clock_net" and len(fields) == 2:
                    record["clock_net"].append(fields[1].replace("\\", ""))
                elif kind == "clock" and len(fields) == 3:
                    record["clock"][fields[1]] = float(fields[2])
                elif kind == "sram_lead" and len(fields) == 3:
                    record["sram_lead"][fields[1]] = None if fields[2] == "-" else float(fields[2])
                elif kind == "done" and len(fields) == 1:
                    done = True
                else:
                    raise ValueError
            except ValueError:
                run.fail(f"{path}:{number}: unparsed line: {line.strip()[:100]}")
    if not done:
        run.fail(f"{path}: session stopped before its end")
    for check in CHECKS:
        if check not in record["worst"] or not record["endpoint"][check]:
            run.fail(f"{path}: no {check} paths")
    return record


def total(caps, nets, label, run):
    missing = [net for net in nets if net not in caps]
    if missing:
        run.fail(f"{label}: {len(missing)} nets not in the extraction, first {missing[0]}")
    return sum(caps.get(net, 0.0) for net in nets)


def signed(value, digits=3):
    return "-" if value is None else f"{value:+.{digits}f}"


def plain(value, digits=3):
    return "-" if value is None else f"{value:.{digits}f}"


def change(before, after):
    return None if before is None or after is None else after - before


# ==============================================================================
# Report
# ==============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--tsv", required=True)
    parser.add_argument("--endpoints", required=True)
    args = parser.parse_args()

    run = Run()
    modes = args.modes.split()
    lines = [f"Slack with and without metal fill, {args.layout}",
             "Fill is grounded wiring in the filled extraction; both extractions use the kit's rules, with",
             "capacitance scaled by 1.12 at the slow corner and 0.88 at the fast corner."]

    def heading(title):
        lines.append("")
        lines.append(f"---- {title} " + "-" * max(4, 72 - len(title)))

    if not os.path.isfile(args.layout):
        run.fail(f"{args.layout}: not found")
        return finish(run, lines, heading, args.report)

    # ---- Fill shapes ----------------------------------------------------------
    heading("Fill shapes")
    shapes_path = os.path.join(args.dir, "fill_shapes.tsv")
    if os.path.isfile(shapes_path):
        lines.append(f"{'layer':<10} {'shapes':>9} {'area_um2':>12}")
        with open(shapes_path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                if number == 1 and fields[0] == "layer":
                    continue
                if len(fields) != 3 or not fields[1].isdigit():
                    run.fail(f"{shapes_path}:{number}: unparsed line")
                    continue
                lines.append(f"{fields[0]:<10} {int(fields[1]):>9} {float(fields[2]):>12.1f}")
    else:
        run.fail(f"{shapes_path}: not found (fill conversion failed, see logs/extract_filled.log)")
        lines.append("none")

    # ---- Extractions ----------------------------------------------------------
    caps = {}
    for variant in VARIANTS:
        for corner in CORNERS:
            path = os.path.join(args.dir, f"{variant}_{corner}.spef")
            if not os.path.isfile(path):
                run.fail(f"{path}: not found (extraction failed, see logs/extract_{variant}.log)")
                continue
            try:
                caps[variant, corner] = read_spef(path)
            except (ValueError, IndexError) as error:
                run.fail(f"{path}: {error}")

    # The fill counts only if the filled extraction carries more capacitance than the plain one.
    heading("Net capacitance")
    lines.append(f"{'corner':<8} {'nets':>7} {'without_pF':>11} {'with_pF':>11} {'added_pF':>10} {'added':>8}")
    for corner in CORNERS:
        if ("plain", corner) not in caps or ("filled", corner) not in caps:
            lines.append(f"{corner:<8} {'-':>7}")
            continue
        before = caps["plain", corner]
        after = caps["filled", corner]
        if set(before) != set(after):
            run.fail(f"{corner}: the extractions hold different nets")
        without = sum(before.values())
        with_fill = sum(after.values())
        lines.append(f"{corner:<8} {len(after):>7} {without:>11.3f} {with_fill:>11.3f} {with_fill - without:>+10.3f} "
                     f"{100.0 * (with_fill - without) / without:>+7.2f}%")
        run.judge(f"fill counted by the extractor, {corner}", with_fill > without,
                  f"{with_fill - without:+.3f} pF")

    # ---- Sessions -------------------------------------------------------------
    records = {}
    for variant in VARIANTS:
        for mode in modes:
            for corner in CORNERS:
                path = os.path.join(args.dir, "sessions", f"{variant}_{mode}_{corner}.tsv")
                if not os.path.isfile(path):
                    run.fail(f"{path}: not found (timing session failed or skipped)")
                    continue
                records[variant, mode, corner] = read_record(path, run)

    # Sessions whose constraints match nothing, as the log check reports them
    log_check = os.path.join(args.dir, "log_check.txt")
    if records and not os.path.isfile(log_check):
        run.fail(f"{log_check}: not found")
    elif records and os.path.getsize(log_check):
        run.fail(f"session logs name constraints that match nothing, see {log_check}")

    # ---- Worst slack ----------------------------------------------------------
    heading("Worst slack (ns)")
    lines.append("Setup includes recovery and gating checks, hold includes removal.")
    lines.append(f"{'':<20} {'setup':-^26}   {'hold':-^26}")
    lines.append(f"{'mode':<13} {'corner':<6} " + "   ".join([f"{'without':>8} {'with':>8} {'change':>8}"] * 2))
    rows = []
    for mode in modes:
        for corner in CORNERS:
            figures = {}
            for check in CHECKS:
                for variant in VARIANTS:
                    record = records.get((variant, mode, corner))
                    worst = record["worst"].get(check) if record else None
                    figures[check, variant] = worst[0] if worst else None
                    label = "with fill" if variant == "filled" else "without fill"
                    if worst is None:
                        run.judge(f"{check} {mode} {corner} {label}", False, "no result")
                    else:
                        run.judge(f"{check} {mode} {corner} {label}", worst[0] >= 0.0, f"{worst[0]:+.3f} ns")
            lines.append(f"{mode:<13} {corner:<6} "
                         + "   ".join(" ".join([signed(figures[check, "plain"]).rjust(8),
                                                 signed(figures[check, "filled"]).rjust(8),
                                                 signed(change(figures[check, "plain"], figures[check, "filled"])).rjust(8)])
                                        for check in CHECKS))
            rows.append((mode, corner, figures))

    # ---- Endpoints ------------------------------------------------------------
    endpoint_rows = []
    for mode in modes:
        for corner in CORNERS:
            before = records.get(("plain", mode, corner))
            after = records.get(("filled", mode, corner))
            if not before or not after:
                continue
            for check in CHECKS:
                pins = set(before["endpoint"][check]) | set(after["endpoint"][check])
                for pin in pins:
                    without = before["endpoint"][check].get(pin)
                    with_fill = after["endpoint"][check].get(pin)
                    worse = min(value for value in (without, with_fill) if value is not None)
                    endpoint_rows.append((check, worse, mode, corner, pin, without, with_fill))
    endpoint_rows.sort(key=lambda row: (row[0], row[1], row[2], row[3], row[4]))
    with open(args.endpoints, "w") as handle:
        handle.write("check\tmode\tcorner\tendpoint\twithout_ns\twith_ns\tworse_ns\tchange_ns\n")
        for check, worse, mode, corner, pin, without, with_fill in endpoint_rows:
            handle.write(f"{check}\t{mode}\t{corner}\t{pin}\t{plain(without, 4)}\t{plain(with_fill, 4)}\t"
                         f"{worse:.4f}\t{signed(change(without, with_fill), 4)}\n")
    # Each endpoint once, in the mode and corner where it is worst
    for check in CHECKS:
        heading(f"Ten worst {check} endpoints, worse of the two (ns)")
        lines.append(f"{'mode':<13} {'corner':<6} {'without':>8} {'with':>8} {'worse':>8}  endpoint")
        listed = set()
        for row in endpoint_rows:
            _, worse, mode, corner, pin, without, with_fill = row
            if row[0] != check or pin in listed:
                continue
            listed.add(pin)
            lines.append(f"{mode:<13} {corner:<6} {signed(without):>8} {signed(with_fill):>8} {worse:>+8.3f}  {pin}")
            if len(listed) == 10:
                break

    # ---- Worst path nets ------------------------------------------------------
    # The nets of each worst path with fill, summed in both extractions
    heading("Nets of the worst paths with fill (fF)")
    lines.append(f"{'mode':<13} {'corner':<6} {'check':<6} {'nets':>5} {'without':>9} {'with':>9} {'added':>8}  endpoint")
    path_caps = {}
    for mode in modes:
        for corner in CORNERS:
            after = records.get(("filled", mode, corner))
            if not after or ("plain", corner) not in caps or ("filled", corner) not in caps:
                continue
            for check in CHECKS:
                nets = after["path_net"][check]
                label = f"worst {check} path, {mode} {corner}"
                without = 1e3 * total(caps["plain", corner], nets, label, run)
                with_fill = 1e3 * total(caps["filled", corner], nets, label, run)
                path_caps[mode, corner, check] = (len(nets), without, with_fill)
                endpoint = after["worst"][check][2] if check in after["worst"] else "-"
                lines.append(f"{mode:<13} {corner:<6} {check:<6} {len(nets):>5} {without:>9.2f} {with_fill:>9.2f} "
                             f"{with_fill - without:>+8.2f}  {endpoint}")

    # ---- Clock nets -----------------------------------------------------------
    heading("Clock nets (pF)")
    lines.append(f"{'mode':<13} {'corner':<6} {'nets':>5} {'without':>9} {'with':>9} {'added':>8} {'added':>8}")
    clock_caps = {}
    for mode in modes:
        for corner in CORNERS:
            after = records.get(("filled", mode, corner))
            if not after or ("plain", corner) not in caps or ("filled", corner) not in caps:
                continue
            nets = after["clock_net"]
            if not nets:
                run.fail(f"{mode} {corner}: no clock nets")
                continue
            label = f"clock nets, {mode} {corner}"
            without = total(caps["plain", corner], nets, label, run)
            with_fill = total(caps["filled", corner], nets, label, run)
            clock_caps[mode, corner] = (len(nets), without, with_fill)
            lines.append(f"{mode:<13} {corner:<6} {len(nets):>5} {without:>9.3f} {with_fill:>9.3f} "
                         f"{with_fill - without:>+8.3f} {100.0 * (with_fill - without) / without:>+7.2f}%")

    # ---- Clock branches -------------------------------------------------------
    heading("Clock insertion delay, func (ns)")
    lines.append(f"{'corner':<6} {'figure':<22} {'without':>8} {'with':>8} {'change':>8}")
    branch = {}
    for corner in CORNERS:
        for variant in VARIANTS:
            record = records.get((variant, "func", corner))
            if not record:
                continue
            leads = record["sram_lead"]
            missing = [pin for pin, value in leads.items() if value is None]
            if missing or not leads:
                run.fail(f"{variant} func {corner}: no SRAM clock arrival ({len(missing)} pins)")
            values = [value for value in leads.values() if value is not None]
            figures = dict(record["clock"])
            if values:
                figures["sram_lead_min"] = min(values)
                figures["sram_lead_max"] = max(values)
            for name in ("tree_mean", "me_max"):
                if name not in figures:
                    run.fail(f"{variant} func {corner}: no {name} figure")
            branch[variant, corner] = figures
        for name, label in (("tree_mean", "clk tree mean"), ("me_max", "ME port registers max"),
                            ("sram_lead_min", "SRAM clock lead, least"), ("sram_lead_max", "SRAM clock lead, most")):
            without = branch.get(("plain", corner), {}).get(name)
            with_fill = branch.get(("filled", corner), {}).get(name)
            lines.append(f"{corner:<6} {label:<22} {plain(without):>8} {plain(with_fill):>8} "
                         f"{signed(change(without, with_fill)):>8}")

    # The clock tree targets at the slow corner, on this check's extraction, without and with the fill. The
    # clock report judges them on the router's extraction, which reads the SRAM leads lower.
    heading("Clock targets, slow corner")
    for variant, words in (("plain", "without fill"), ("filled", "with fill")):
        figures = branch.get((variant, "slow"), {})
        targets = [
            ("ME port registers max", figures.get("me_max"), f"under {ME_LIMIT} ns",
             lambda value: value < ME_LIMIT),
            ("clk tree mean", figures.get("tree_mean"), f"under {TREE_LIMIT} ns", lambda value: value < TREE_LIMIT),
            ("SRAM clock lead, least", figures.get("sram_lead_min"), f"{LEAD_RANGE[0]} to {LEAD_RANGE[1]} ns",
             lambda value: LEAD_RANGE[0] <= value <= LEAD_RANGE[1]),
            ("SRAM clock lead, most", figures.get("sram_lead_max"), f"{LEAD_RANGE[0]} to {LEAD_RANGE[1]} ns",
             lambda value: LEAD_RANGE[0] <= value <= LEAD_RANGE[1]),
        ]
        for label, value, target, test in targets:
            status = "-" if value is None else ("met" if test(value) else "missed")
            lines.append(f"{label:<24} {words:<13} {plain(value):>8}  {target:<16} {status}")
            run.judge(f"{label}, {words}", value is not None and test(value), f"{plain(value)} ns")

    # ---- Table ----------------------------------------------------------------
    with open(args.tsv, "w") as handle:
        handle.write("mode\tcorner\tcheck\twithout_ns\twith_ns\tchange_ns\tpath_nets\tpath_without_fF\tpath_with_fF\t"
                     "clock_nets\tclock_without_pF\tclock_with_pF\n")
        for mode, corner, figures in rows:
            for check in CHECKS:
                nets, path_without, path_with = path_caps.get((mode, corner, check), (0, None, None))
                count, clock_without, clock_with = clock_caps.get((mode, corner), (0, None, None))
                handle.write("\t".join([mode, corner, check, plain(figures[check, "plain"], 4),
                                        plain(figures[check, "filled"], 4),
                                        signed(change(figures[check, "plain"], figures[check, "filled"]), 4),
                                        str(nets), plain(path_without, 2), plain(path_with, 2), str(count),
                                        plain(clock_without, 4), plain(clock_with, 4)]) + "\n")

    return finish(run, lines, heading, args.report)


def finish(run, lines, heading, report):
    heading("Verdict")
    for message in run.failures:
        lines.append(f"FAIL  {message}")
    for passed, name, figure in run.verdicts:
        lines.append(f"{'PASS' if passed else 'FAIL'}  {name:<44} {figure}")
    failed = len(run.failures) + sum(1 for passed, _, _ in run.verdicts if not passed)
    count = len(run.failures) + len(run.verdicts)
    lines.append(f"FILL_TIMING FAIL {failed} of {count}" if failed else f"FILL_TIMING PASS {count} checks")

    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
