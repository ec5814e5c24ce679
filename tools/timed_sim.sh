#!/bin/bash
# ==============================================================================
# timed_sim.sh : one tester pattern file with SDF delays and timing checks
# ==============================================================================

# Negative timing-check limits act, every violation is written to the report and turns the register's output
# unknown, and wires into the block's own output ports take their SDF delays. The simulator's annotation summary
# and violation report are turned into tool-neutral tables:
#   annotation.tsv  key, value
#   violations.tsv  time, instance, cell, check, reference event, data event, limit, short by (ns)
#   exempted.tsv    the same with the restart time, for violations in the MBIST restart window
# The last line of run.log is the verdict, "TIMED NAME PASS" only with the pattern passed, no violation and every
# SDF entry applied.
usage="usage: timed_sim.sh FILES.f SDF min|max PATTERNS.vec OUT [TOP ...] [-- +PLUSARG ...]"
if [ $# -lt 5 ]; then
    echo "$usage" >&2
    exit 2
fi
files=$(realpath "$1")
sdf=$(realpath "$2")
corner_value=$3
patterns=$(realpath "$4")
out=$5
shift 5
tops=(--top tester_tb)
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    tops+=(--top "$1")
    shift
done
[ "${1:-}" = "--" ] && shift
name=$(basename "$patterns" .vec)
mkdir -p "$out"
out=$(realpath "$out")

start=$(date +%s)
( cd "$out" && timeout "${TIMED_TIMEOUT:-3600}" poppy sim --threads 1 -f "$files" "${tops[@]}" \
    -sdf "$corner_value:tester_tb.dut=$sdf" -sdf_port_wires -neg_tchk -tchk_xgen -tchk_report "$out/tchk.txt" \
    +patterns="$patterns" "$@" > "$out/sim.log" 2>&1 )
status=$?
seconds=$(( $(date +%s) - start ))

# ---- Neutral tables -------------------------------------------------------------
python3 - "$out" "$name" "$status" "$seconds" "$(dirname "$(realpath "$0")")/../scripts" <<'PARSE'
import os
import re
import sys

out, name, status, seconds = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]
sys.path.insert(0, sys.argv[5])
log = open(f"{out}/sim.log").read().splitlines()
problems = []

# ---- Annotation summary ---------------------------------------------------------
summary = [line for line in log if line.startswith("[sdf] ")]
keys = {}
patterns = {
    "cells": r"cells (\d+)/(\d+) matched \((\d+) not found, (\d+) CELLTYPE mismatch\)",
    "iopath": r"IOPATH (\d+) \((\d+) applied\)",
    "interconnect": r"INTERCONNECT/PORT (\d+) \((\d+) applied, (\d+) unresolved\)",
    "timingcheck": r"TIMINGCHECK (\d+) \((\d+) applied\)",
    "empty": r"empty selected delval components (\d+)",
    "clamped": r"negative delays clamped (\d+)",
    "skipped": r"skipped constructs (\d+)",
    "parse": r"parse errors (\d+)",
    "infeasible": r"(\d+) infeasible",
    "coverage": r"coverage: (\d+) of (\d+) annotatable instances fully annotated \((\d+) partial, (\d+) not, (\d+) path rows at default\)",
}
if len(summary) != 1:
    problems.append(f"{len(summary)} annotation summaries in the log")
else:
    line = summary[0]
    for key, pattern in patterns.items():
        match = re.search(pattern, line)
        if not match:
            if key != "coverage":
                problems.append(f"annotation summary without {key}")
            continue
        values = [int(value) for value in match.groups()]
        if key == "cells":
            keys.update(cells_matched=values[0], sdf_cells=values[1], cells_not_found=values[2],
                        celltype_mismatch=values[3])
        elif key == "iopath":
            keys.update(iopath_total=values[0], iopath_applied=values[1])
        elif key == "interconnect":
            keys.update(interconnect_total=values[0], interconnect_applied=values[1],
                        interconnect_unresolved=values[2])
        elif key == "timingcheck":
            keys.update(timingcheck_total=values[0], timingcheck_applied=values[1])
        elif key == "coverage":
            keys.update(instances_full=values[0], instances_annotatable=values[1], instances_partial=values[2],
                        instances_none=values[3], path_rows_default=values[4])
        else:
            keys[{"empty": "empty_components", "clamped": "negative_clamped", "skipped": "skipped_constructs",
                  "parse": "parse_errors", "infeasible": "infeasible_offsets"}[key]] = values[0]
not_applied = [re.search(r": (\d+) entries were not applied", line) for line in log]
keys["not_applied"] = sum(int(match.group(1)) for match in not_applied if match)
with open(f"{out}/annotation.tsv", "w") as table:
    for key, value in keys.items():
        table.write(f"{key}\t{value}\n")
if keys.get("not_applied") or keys.get("parse_errors") or keys.get("skipped_constructs") \
        or keys.get("cells_not_found") or keys.get("celltype_mismatch") or keys.get("interconnect_unresolved"):
    problems.append("SDF not fully applied: " + ", ".join(
        f"{key} {keys[key]}" for key in ("not_applied", "parse_errors", "skipped_constructs", "cells_not_found",
                                          "celltype_mismatch", "interconnect_unresolved") if keys.get(key)))

# ---- Violations -----------------------------------------------------------------
rows = []
try:
    report = open(f"{out}/tchk.txt").read().splitlines()
except OSError:
    report = None
    problems.append("no violation report")
if report is not None:
    if not report or report[0].split("\t") != ["t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by"]:
        problems.append("violation report without its header")
    for line in report[1:]:
        fields = line.split("\t")
        if len(fields) != 8:
            problems.append(f"unread violation row: {line}")
            continue
        time, instance, cell, check, reference, event, limit, short = fields
        instance = instance.removeprefix("tester_tb.dut.")
        rows.append([f"{int(time) / 1000:.3f}", instance, cell, check.lstrip("$"), f"{int(reference) / 1000:.3f}",
                     f"{int(event) / 1000:.3f}", f"{int(limit) / 1000:.3f}", f"{int(short) / 1000:.3f}"])
counted = [re.search(r"\[tchk\] timing checks .*?: (\d+) violation", line) for line in log]
counted = [int(match.group(1)) for match in counted if match]
if len(counted) != 1:
    problems.append("no violation count in the log")
elif counted[0] != len(rows):
    problems.append(f"{counted[0]} violations counted, {len(rows)} in the report")

# ---- Restart window -------------------------------------------------------------
# With TIMED_WINDOWS set, violations at the listed instances within TIMED_WINDOW_NS after a restart probe line are
# moved to exempted.tsv (scripts/timed_windows.py).
exempted = []
if os.environ.get("TIMED_WINDOWS"):
    from timed_windows import read_windows, restart_times, split
    try:
        instances = read_windows(os.environ["TIMED_WINDOWS"])
        length = float(os.environ["TIMED_WINDOW_NS"])
    except (OSError, KeyError, ValueError) as error:
        instances = None
        problems.append(f"restart window not read: {error}")
    if instances is not None:
        rows, exempted = split(rows, instances, restart_times(log), length)
with open(f"{out}/exempted.tsv", "w") as table:
    table.write("time\tinstance\tcell\tcheck\treference\tevent\tlimit\tshort_by\trestart\n")
    for row in exempted:
        table.write("\t".join(row) + "\n")
with open(f"{out}/violations.tsv", "w") as table:
    table.write("time\tinstance\tcell\tcheck\treference\tevent\tlimit\tshort_by\n")
    for row in rows:
        table.write("\t".join(row) + "\n")

# ---- Verdict --------------------------------------------------------------------
tester = [line for line in log if line.startswith(("TESTER", "mismatch", "tester:", "PROBE"))]
verdict = [line for line in tester if line.startswith(f"TESTER {name} ")]
if not verdict:
    problems.append(f"no verdict, exit {status}")
elif " PASS " not in verdict[0]:
    problems.append("pattern failed")
elif status != 0:
    problems.append(f"exit {status}")
if rows:
    problems.append(f"{len(rows)} timing violations, first {rows[0][3]} at {rows[0][1]} {rows[0][0]} ns")
with open(f"{out}/run.log", "w") as result:
    for line in tester:
        result.write(line + "\n")
    result.write(f"run time {seconds} s\n")
    note = f" ({len(exempted)} in the restart window)" if exempted and not problems else ""
    result.write(f"TIMED {name} " + ("PASS" + note if not problems else "FAIL " + "; ".join(problems)) + "\n")
PARSE
tail -n 1 "$out/run.log"
grep -q "^TIMED $name PASS" "$out/run.log"
