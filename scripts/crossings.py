#!/usr/bin/env python3
# ==============================================================================
# crossings.py : core clock offsets that bracket each crossing
# ==============================================================================
"""Places each crossing of an MBIST file on its synchroniser's capturing edge.

plan   reads a timed run's crossing probe and the STA's delay file, and gives
       for each synchroniser the core clock start that puts its first rising
       input 20 ps before its check window (captured at that edge) and the one
       that puts it 20 ps after (captured one edge later). The core clock moves
       the capturing edge of a synchroniser on clk, and the data of one on tck.
judge  reads the two runs of each synchroniser and passes when the input
       landed where it was placed (within 5 ps) and the synchroniser's output
       rose exactly one capturing cycle later in the late run.

Times are in ns. The window is the first stage's setup and hold (recovery and
removal for a reset synchroniser) from the delay file.
"""

import argparse
import re
import sys

GUARD = 0.020
LANDING = 0.005


# ==============================================================================
# Probe and limits
# ==============================================================================

def read_probe(path, after):
    """scope -> watched pin's changes, the first stage's edges printed after them, and the output's changes."""
    events = {}
    lines = [line for line in open(path) if line.startswith("PROBE crossing ")]
    if not lines:
        sys.exit(f"crossings: no crossing probe in {path}")
    for line in lines:
        fields = line.split()
        scope, kind = fields[2], fields[3]
        state = events.setdefault(scope, {"data": [], "edges": [], "output": []})
        if kind in ("D", "RESET_B"):
            if float(fields[6]) > after and fields[4] in "01":
                state["data"].append((float(fields[6]), fields[4]))
        elif kind == "edge":
            state["edges"].append(float(fields[5]))
        elif kind == "q" and fields[4] in "01":
            state["output"].append((float(fields[6]), fields[4]))
    return events


def crossing(state, last):
    """The chosen input change, the first edge after it and the output's following change to the same value."""
    changes = state["data"] if last else [change for change in state["data"] if change[1] == "1"]
    if not changes:
        return None
    time, value = changes[-1] if last else changes[0]
    edges = [edge for edge in state["edges"] if edge > time]
    outputs = [change for change, level in state["output"] if change > time and level == value]
    if not edges or not outputs:
        return None
    return time, value, edges[0], outputs[0]


def read_limits(path, instances):
    """instance -> {check: limit} of the first stage, from the SDF's larger value of both data edges."""
    wanted = {re.sub(r"([.\[\]$])", r"\\\1", name): name for name in instances}
    limits = {}
    current = None
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith("(INSTANCE"):
            name = stripped[len("(INSTANCE"):].rstrip(")").strip()
            current = wanted.get(name)
        elif current and stripped.startswith(("(SETUP", "(HOLD", "(RECOVERY", "(REMOVAL")):
            match = re.match(r"\((\w+) \((?:posedge|negedge) (\w+)\) \(posedge CLK\) \(([-0-9.]*):[-0-9.]*:([-0-9.]*)\)",
                             stripped)
            if match:
                kind, pin, low, high = match.groups()
                value = max(float(low or high), float(high or low))
                key = (current, kind.lower(), pin)
                limits[key] = max(value, limits.get(key, value))
    return limits


def read_table(path):
    rows = {}
    for line in open(path):
        if line.startswith("#") or line.startswith("scope\t"):
            continue
        scope, kind, start, end = line.rstrip("\n").split("\t")[:4]
        rows[scope] = (kind, start, end)
    return rows


# ==============================================================================
# Plan
# ==============================================================================

def plan(args):
    table = read_table(args.synchronisers)
    events = read_probe(args.probe, args.settle)
    scopes = [scope for scope, (kind, start, end) in table.items()
              if (kind == "data" and {start, end} == {"clk", "tck"}) or (kind == "reset" and end == "clk")]
    limits = read_limits(args.sdf, [name for name in open(args.exemptions).read().split()
                                    if ".stage1_q$" in name])
    anchor_scope = [scope for scope in scopes if table[scope][0] == "data" and table[scope][2] == "clk"]
    anchor = crossing(events.get(anchor_scope[0], {"data": []}), False) if len(anchor_scope) == 1 else None
    rows = []
    problems = []
    period = args.period
    for scope in sorted(scopes):
        kind, start, end = table[scope]
        moves_edge = end == "clk"
        found = crossing(events.get(scope, {"data": []}), not moves_edge)
        if not found:
            problems.append(f"{scope}: no input change with a following edge and output in the probe")
            continue
        before_kind, after_kind, pin = ("setup", "hold", "D") if kind == "data" else ("recovery", "removal", "RESET_B")
        first = f"{scope}.stage1_q"
        before = [abs(value) for (name, check, port), value in limits.items()
                  if name.startswith(first) and check == before_kind and port == pin]
        after = [abs(value) for (name, check, port), value in limits.items()
                 if name.startswith(first) and check == after_kind and port == pin]
        if not before or not after:
            problems.append(f"{scope}: no {before_kind} and {after_kind} limits of {pin} in {args.sdf}")
            continue
        before, after = max(before), max(after)
        data, value, edge, _ = found
        for name, target in (("early", edge - before - GUARD), ("late", edge + after + GUARD)):
            if moves_edge:
                # The capturing edge moves with the clock's start
                clock_period = period
                offset = args.offset + data - target
            else:
                # The input follows the core clock's cycles since the run was captured, so the period is trimmed
                # by the shift spread over them, and the start keeps that capturing edge in place.
                if anchor is None:
                    problems.append(f"{scope}: no core-side anchor for the period")
                    break
                cycles = int((data - anchor[2]) // period)
                clock_period = period + (target - data) / cycles
                index = int((anchor[2] - args.settle - args.offset) // period)
                offset = args.offset - index * (clock_period - period)
            offset -= clock_period * ((offset - 0.5) // clock_period)
            rows.append((scope, name, f"{offset:.4f}", f"{clock_period:.6f}", f"{data:.4f}", value, f"{edge:.4f}",
                         f"{before:.4f}", f"{after:.4f}", end, pin))
    with open(args.out, "w") as out:
        out.write(f"# Generated by scripts/crossings.py plan from {args.probe}\n")
        out.write("scope\trun\tclock_start\tclock_period\tinput\tvalue\tedge\tbefore\tafter\tcapture\tpin\n")
        for row in rows:
            out.write("\t".join(row) + "\n")
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"crossings: {len(rows) // 2} crossings planned" if not problems else "CROSSINGS FAIL in planning")
    sys.exit(1 if problems else 0)


# ==============================================================================
# Judge
# ==============================================================================

def judge(args):
    rows = [line.rstrip("\n").split("\t") for line in open(args.plan)
            if not line.startswith("#") and not line.startswith("scope\t")]
    problems = []
    lines = []
    results = {}
    for scope, name, offset, clock_period, _, _, _, before, after, capture, pin in rows:
        log = f"{args.runs}/{scope}_{name}/run.log"
        try:
            text = open(log).read()
        except OSError:
            problems.append(f"{scope} {name}: {log} not found")
            continue
        verdict = re.search(r"^TIMED \S+ (PASS.*|FAIL.*)$", text, re.M)
        if not verdict or not verdict.group(1).startswith("PASS"):
            problems.append(f"{scope} {name}: run {verdict.group(1) if verdict else 'without verdict'}")
        found = crossing(read_probe(log, args.settle).get(scope, {"data": []}), capture != "clk")
        if not found:
            problems.append(f"{scope} {name}: input, edge or output change missing in the probe")
            continue
        before, after = float(before), float(after)
        data, value, edge, output = found
        # The placed edge is the one nearest where the plan put it, and the output counts cycles from it
        period = float(clock_period) if capture == "clk" else args.tck_period
        place = data + before + GUARD if name == "early" else data - after - GUARD
        placed = min((edge, edge - period), key=lambda candidate: abs(candidate - place))
        landing = placed - place
        cycles = round((output - placed) / period)
        results[(scope, name)] = cycles
        lines.append(f"{scope}\t{name}\t{offset}\t{clock_period}\t{data:.4f}\t{value}\t{placed:.4f}\t"
                     f"{landing * 1000:+.1f}\t{output:.4f}\t{cycles}\t{verdict.group(1).split()[0] if verdict else 'none'}")
        if abs(landing) > LANDING:
            problems.append(f"{scope} {name}: input landed {landing * 1000:+.1f} ps from its place")
    for scope in sorted({row[0] for row in rows}):
        if (scope, "early") in results and (scope, "late") in results:
            if results[(scope, "late")] - results[(scope, "early")] != 1:
                problems.append(f"{scope}: output {results[(scope, 'early')]} and {results[(scope, 'late')]} "
                                f"cycles after the placed edge, not one apart")
    with open(args.out, "w") as out:
        out.write(f"# Generated by scripts/crossings.py judge from {args.runs}\n")
        out.write("scope\trun\tclock_start\tclock_period\tinput\tvalue\tplaced_edge\tlanding_ps\toutput\t"
                  "cycles\tverdict\n")
        for line in lines:
            out.write(line + "\n")
    for problem in problems:
        print(f"FAIL {problem}")
    count = len({row[0] for row in rows})
    print(f"CROSSINGS PASS {count} crossings bracketed" if not problems and count
          else f"CROSSINGS FAIL {len(problems)} problems")
    sys.exit(1 if problems or not count else 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("mode", choices=("plan", "judge"))
    parser.add_argument("--probe", help="plan: timed run log with the crossing probe")
    parser.add_argument("--sdf", help="plan: the STA's delay file, with the first stages' limits")
    parser.add_argument("--exemptions", help="plan: exemption list")
    parser.add_argument("--synchronisers", help="plan: synchroniser table")
    parser.add_argument("--plan", help="judge: the plan")
    parser.add_argument("--runs", help="judge: folder of the runs, SCOPE_early and SCOPE_late")
    parser.add_argument("--offset", type=float, default=3.1, help="core clock start of the probed run, after the settle")
    parser.add_argument("--settle", type=float, default=50.0, help="time before the first vector")
    parser.add_argument("--period", type=float, default=1000.0 / 118.8, help="core clock period")
    parser.add_argument("--tck-period", type=float, default=50.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    plan(args) if args.mode == "plan" else judge(args)


if __name__ == "__main__":
    main()
