#!/usr/bin/env python3
# ==============================================================================
# tester_margins.py : tester timeset margins on the layout's delays
# ==============================================================================
import argparse
import hashlib
import json
import os
import re
import sys

CORNERS = ("slow", "fast")
VARIANTS = ("plain", "filled")
DELAY_STATES = ("plain", "derated")
# The timed simulation takes the SDF's max values at the slow corner and its min values at the fast corner.
SDF_PICK = {"slow": 2, "fast": 0}


class PlanError(Exception):
    pass


# ==============================================================================
# Pattern files
# ==============================================================================

class PatternFile:
    """Timeset, columns and levels of one tester pattern file."""

    def __init__(self, path):
        self.path = path
        self.name = os.path.splitext(os.path.basename(path))[0]
        self.period = None
        self.rise = None
        self.fall = None
        self.drive = None
        self.strobe = None
        self.columns = []
        self.held = {}
        self.free_clocks = []
        self.read()

    def fail(self, number, text):
        raise PlanError("%s line %d: %s" % (self.path, number, text))

    def read(self):
        with open(self.path) as handle:
            lines = handle.read().splitlines()
        in_vectors = False
        ended = False
        rows = []
        for number, line in enumerate(lines, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            if in_vectors:
                if line == "END":
                    ended = True
                    break
                count = 1
                match = re.match(r"R(\d+)\s+(.*)$", line)
                if match:
                    count = int(match.group(1))
                    line = match.group(2)
                states = line.replace(" ", "")
                if len(states) != len(self.columns) or not set(states) <= set("01LHX") or count < 1:
                    self.fail(number, "unreadable vector")
                rows.append((count, states))
                continue
            words = line.split()
            keyword = words[0]
            if keyword == "TIMESET":
                match = re.fullmatch(r"TIMESET\s+period\s+([\d.]+)\s+ns", line)
                if not match:
                    self.fail(number, "unreadable TIMESET")
                self.period = float(match.group(1))
            elif keyword == "SIGNAL":
                self.read_signal(number, line)
            elif keyword == "CLOCK":
                self.free_clocks.append(words[1])
            elif keyword == "HOLD":
                self.read_hold(number, words)
            elif keyword == "VECTORS":
                in_vectors = True
            elif keyword not in ("FORMAT", "PATTERN", "IGNORE", "CYCLES"):
                self.fail(number, "unknown keyword %s" % keyword)
        if not ended:
            raise PlanError("%s: no END line" % self.path)
        if None in (self.period, self.rise, self.fall, self.drive, self.strobe):
            raise PlanError("%s: timeset incomplete" % self.path)
        self.scan_levels(rows)

    def read_signal(self, number, line):
        match = re.fullmatch(r"SIGNAL\s+(\S+)\s+in\s+pulse\s+rise\s+([\d.]+)\s+ns\s+fall\s+([\d.]+)\s+ns", line)
        if match:
            if match.group(1) != "tck":
                self.fail(number, "only tck can pulse")
            self.rise = float(match.group(2))
            self.fall = float(match.group(3))
            self.columns.append({"name": "tck", "direction": "clock"})
            return
        match = re.fullmatch(r"SIGNAL\s+(\S+)\s+(in\s+drive|out\s+strobe)\s+([\d.]+)\s+ns", line)
        if not match:
            self.fail(number, "unreadable SIGNAL")
        time = float(match.group(3))
        if match.group(2).startswith("in"):
            if self.drive is not None and self.drive != time:
                self.fail(number, "inputs driven at different times")
            self.drive = time
            self.columns.append({"name": match.group(1), "direction": "input"})
        else:
            if self.strobe is not None and self.strobe != time:
                self.fail(number, "outputs strobed at different times")
            self.strobe = time
            self.columns.append({"name": match.group(1), "direction": "output"})

    def read_hold(self, number, words):
        if len(words) != 4 or words[2] != "in" or not words[3].isdigit():
            self.fail(number, "unreadable HOLD")
        value = int(words[3])
        match = re.fullmatch(r"(\w+)\[(\d+):0\]", words[1])
        if match:
            for bit in range(int(match.group(2)) + 1):
                self.held["%s[%d]" % (match.group(1), bit)] = (value >> bit) & 1
        else:
            self.held[words[1]] = value & 1

    def scan_levels(self, rows):
        """Changes of each input, and the levels that tck's edges see.

        The rising edge comes before the cycle's drive time, so it sees the level of the cycle before, and the
        falling edge sees the new one. Inputs start low, as in the bench."""
        tck = next(index for index, column in enumerate(self.columns) if column["direction"] == "clock")
        for column in self.columns:
            column.update(changes=0, seen=set(), compares=0, last="0")
        for count, states in rows:
            pulse = states[tck] == "1"
            for index, column in enumerate(self.columns):
                level = states[index]
                if column["direction"] == "output":
                    if level in "LH":
                        column["compares"] += count
                    continue
                if column["direction"] != "input":
                    continue
                if pulse:
                    column["seen"].update((column["last"], level))
                if level != column["last"]:
                    column["changes"] += 1
                column["last"] = level

    # ---- Profile ------------------------------------------------------------------
    def driven(self):
        """Inputs whose level differs between tck edges."""
        return [column["name"] for column in self.columns if column["direction"] == "input" and len(column["seen"]) > 1]

    def cases(self):
        values = dict(self.held)
        for column in self.columns:
            if column["direction"] == "input" and len(column["seen"]) <= 1:
                values[column["name"]] = int(next(iter(column["seen"])) if column["seen"] else column["last"])
        for name in self.free_clocks:
            values.pop(name, None)
        return values

    def strobed(self):
        return [column["name"] for column in self.columns if column["direction"] == "output" and column["compares"]]

    def timeset(self):
        return {"period": self.period, "rise": self.rise, "fall": self.fall, "drive": self.drive,
                "strobe": self.strobe}

    def modes(self):
        """Constraint modes that time the ports as this file uses them."""
        cases = self.cases()
        if "test_mode" not in cases:
            raise PlanError("%s: test_mode changes between tck edges" % self.path)
        if cases["test_mode"] == 1:
            if "scan_en" not in cases:
                return ["scan_shift", "scan_capture"]
            return ["scan_shift" if cases["scan_en"] else "scan_capture"]
        return ["mbist" if "clk" in self.free_clocks else "jtag"]

    def key(self):
        timeset = self.timeset()
        return json.dumps([[timeset[name] for name in sorted(timeset)], sorted(self.driven()),
                           sorted(self.cases().items()), self.strobed(), self.free_clocks])


# ==============================================================================
# Inputs of the sessions
# ==============================================================================

def tester_sdc(path, pattern):
    timeset = pattern.timeset()
    lines = ["# Tester timeset of %s, written by scripts/tester_margins.py" % pattern.name,
             "create_clock -name tck -period %.3f -waveform {%.3f %.3f} [get_ports tck]"
             % (timeset["period"], timeset["rise"], timeset["fall"]),
             "set_propagated_clock [get_clocks tck]"]
    for name, value in sorted(pattern.cases().items()):
        lines.append("set_case_analysis %d [get_ports {%s}]" % (value, name))
    for name in pattern.driven():
        lines.append("set_input_delay %.3f -clock tck [get_ports {%s}]" % (timeset["drive"] - timeset["rise"], name))
    # An output delay of rise + period - strobe puts the required time of every launch on the strobe, and the hold
    # requirement of the next launch on the same strobe.
    for name in pattern.strobed():
        lines.append("set_output_delay %.3f -clock tck [get_ports {%s}]"
                     % (timeset["rise"] + timeset["period"] - timeset["strobe"], name))
    with open(path, "w", newline="\n") as handle:
        handle.write("\n".join(lines) + "\n")


def unset_sdc(path, pattern):
    """The tester SDC undone, so that the next profile starts from the layout alone."""
    lines = ["# Removes the tester timeset of %s, written by scripts/tester_margins.py" % pattern.name]
    for name in pattern.driven():
        lines.append("unset_input_delay -clock tck [get_ports {%s}]" % name)
    for name in pattern.strobed():
        lines.append("unset_output_delay -clock tck [get_ports {%s}]" % name)
    for name in sorted(pattern.cases()):
        lines.append("unset_case_analysis [get_ports {%s}]" % name)
    lines.append("delete_clock [get_clocks tck]")
    with open(path, "w", newline="\n") as handle:
        handle.write("\n".join(lines) + "\n")


def rewrite_sdf(source, target, corner):
    """The simulation's one value of each triple, with '/' as the divider.

    OpenSTA's reader turns an escaped divider into an escaped '/', so it finds none of the names that its writer
    escapes under DIVIDER '.' (u_clk_mux_core\\.u_mux). Under '/' the same escape stands for a plain dot."""
    pick = SDF_PICK[corner]
    triple = re.compile(r"\((-?[0-9.eE+-]*):(-?[0-9.eE+-]*):(-?[0-9.eE+-]*)\)")

    def choose(match):
        value = match.group(pick + 1) or match.group(3 - pick)
        return "(%s:%s:%s)" % (value, value, value)

    def path_name(token):
        out = []
        index = 0
        while index < len(token):
            if token[index] == "\\":
                out.append(token[index:index + 2])
                index += 2
                continue
            out.append("/" if token[index] == divider else token[index])
            index += 1
        return "".join(out)

    divider = None
    values = 0
    with open(source) as handle, open(target, "w", newline="\n") as out:
        for line in handle:
            stripped = line.lstrip()
            if stripped.startswith("(DIVIDER"):
                divider = stripped.split()[1].rstrip(")")
                line = line.replace("(DIVIDER %s)" % divider, "(DIVIDER /)")
            elif stripped.startswith("(INTERCONNECT") and divider:
                words = line.split(" ")
                at = words.index("(INTERCONNECT")
                words[at + 1] = path_name(words[at + 1])
                words[at + 2] = path_name(words[at + 2])
                line = " ".join(words)
            line, count = triple.subn(choose, line)
            values += count
            out.write(line)
    if divider is None or values == 0:
        raise PlanError("%s: no DIVIDER line or no delay values" % source)
    return values


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def prepare(args):
    os.makedirs(args.out, exist_ok=True)
    if not os.path.isfile(args.netlist):
        raise PlanError("netlist %s not found" % args.netlist)
    patterns = [PatternFile(path) for path in args.patterns]
    if not patterns:
        raise PlanError("no pattern files")

    # ---- Profiles -----------------------------------------------------------------
    # Files that drive and strobe the same ports on the same timeset share one tester SDC.
    profiles = {}
    by_key = {}
    files = []
    os.makedirs(os.path.join(args.out, "profiles"), exist_ok=True)
    for pattern in patterns:
        key = pattern.key()
        if key not in by_key:
            name = pattern.name
            by_key[key] = name
            sdc = os.path.join(args.out, "profiles", name + ".sdc")
            unset = os.path.join(args.out, "profiles", name + "_unset.sdc")
            ports = os.path.join(args.out, "profiles", name + ".ports")
            tester_sdc(sdc, pattern)
            unset_sdc(unset, pattern)
            with open(ports, "w", newline="\n") as handle:
                for port in pattern.driven():
                    handle.write("input %s\n" % port)
                for port in pattern.strobed():
                    handle.write("output %s\n" % port)
            profiles[name] = {"sdc": sdc, "unset": unset, "ports": ports, "inputs": pattern.driven(),
                              "outputs": pattern.strobed(), "modes": pattern.modes()}
        columns = [{"name": column["name"], "changes": column["changes"], "seen": sorted(column["seen"]),
                    "driven": len(column["seen"]) > 1}
                   for column in pattern.columns if column["direction"] == "input" and column["changes"]]
        files.append({"name": pattern.name, "path": pattern.path, "profile": by_key[key], "columns": columns,
                      "outputs": pattern.strobed(), "modes": pattern.modes(), "timeset": pattern.timeset()})

    listing = os.path.join(args.out, "profiles", "profiles.tsv")
    with open(listing, "w", newline="\n") as handle:
        for name, profile in profiles.items():
            handle.write("\t".join((name, profile["sdc"], profile["unset"], profile["ports"])) + "\n")

    # ---- Delays -------------------------------------------------------------------
    # The parasitics stage records the layout that it extracted, and an extraction of another layout is refused.
    stamp = os.path.join(args.parasitics, "layout.sha256")
    if os.path.isfile(stamp):
        with open(stamp) as handle:
            digest, layout = handle.read().split()[:2]
        if not os.path.isfile(layout) or file_digest(layout) != digest:
            raise PlanError("%s holds no extraction of %s" % (args.parasitics, layout))

    # One session a corner and fill state times every profile in turn.
    states = []
    sessions = []
    for corner in args.corners:
        for variant in args.variants:
            source = os.path.join(args.parasitics, "%s_%s.%s" % (variant, corner, args.format))
            state = {"corner": corner, "variant": variant, "source": source, "present": os.path.isfile(source)}
            states.append(state)
            if not state["present"]:
                continue
            delays = os.path.abspath(source)
            if args.format == "sdf":
                os.makedirs(os.path.join(args.out, "sdf"), exist_ok=True)
                delays = os.path.abspath(os.path.join(args.out, "sdf", "%s_%s.sdf" % (variant, corner)))
                rewrite_sdf(source, delays, corner)
            record = os.path.join(args.out, "sessions", "%s_%s" % (variant, corner))
            sessions.append(["tester", corner, delays, "-", listing, record])
    modes = sorted({mode for profile in profiles.values() for mode in profile["modes"]})
    for mode in modes:
        record = os.path.join(args.out, "sessions", "constraints_" + mode)
        sessions.append(["constraint", "slow", "-", os.path.join(args.constraints, mode + ".sdc"), "-", record])

    with open(os.path.join(args.out, "sessions.txt"), "w", newline="\n") as handle:
        for session in sessions:
            handle.write(" ".join(session) + "\n")
    plan = {"format": args.format, "parasitics": args.parasitics, "netlist": args.netlist, "files": files,
            "profiles": profiles, "states": states, "modes": modes}
    with open(os.path.join(args.out, "plan.json"), "w", newline="\n") as handle:
        json.dump(plan, handle, indent=1)
    print("tester_margins: %d files in %d profiles, %d of %d delay sets found, %d sessions"
          % (len(files), len(profiles), sum(state["present"] for state in states), len(states), len(sessions)))
    return 0


# ==============================================================================
# Records
# ==============================================================================

class Record:
    """One tester session: summary lines and the worst path of each query."""

    def __init__(self, folder, profile, report):
        self.folder = folder
        self.inputs = {}
        self.outputs = {}
        self.mean = None
        self.reference = None
        self.paths = {}
        if not os.path.isfile(os.path.join(folder, "done")):
            report.fail("%s: the session did not finish" % folder)
            return
        with open(os.path.join(folder, "summary.tsv")) as handle:
            for line in handle:
                words = line.rstrip("\n").split("\t")
                if words[0] == "input":
                    self.inputs[words[2]] = {"index": int(words[1]), "endpoints": int(words[3]),
                                             "clocked": None if words[4] == "timed" else int(words[4]),
                                             "other": words[5]}
                elif words[0] == "output":
                    self.outputs[words[2]] = {"index": int(words[1]), "value": words[3]}
                elif words[0] == "clock":
                    self.mean = float(words[2])
                    self.reference = words[3]
                else:
                    report.fail("%s: unparsed summary line '%s'" % (folder, line.strip()))
        if sorted(self.inputs) != sorted(profile["inputs"]) or sorted(self.outputs) != sorted(profile["outputs"]):
            report.fail("%s: the summary does not list the profile's ports" % folder)
        if self.mean is None:
            report.fail("%s: no mean clock arrival" % folder)
        for kind, table in (("input", self.inputs), ("output", self.outputs)):
            for name, entry in table.items():
                for state in DELAY_STATES:
                    for check in ("setup", "hold"):
                        path = os.path.join(folder, "%s_%s_%d_%s.json" % (state, kind, entry["index"], check))
                        self.paths[(kind, name, state, check)] = read_worst(path, report)


def check_log(folder, report):
    """A session that printed an error fails, whether or not it went on."""
    path = os.path.join(folder, "session.log")
    if not os.path.isfile(path):
        report.fail("%s not found" % path)
        return
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("Error") or "[ERROR" in line:
                report.fail("%s: %s" % (path, line.strip()))


def check_annotation(folder, report):
    """Every delay and timing check of the netlist must come from the SDF."""
    counts = {}
    path = os.path.join(folder, "annotation.tsv")
    if os.path.isfile(path):
        with open(path) as handle:
            for line in handle:
                words = line.split()
                counts[words[0]] = (int(words[1]), int(words[3]))
    for command in ("report_annotated_delay", "report_annotated_check"):
        if command not in counts:
            report.fail("%s: no totals of %s" % (path, command))
        elif counts[command][1] or not counts[command][0]:
            report.fail("%s: %s leaves %d of %d not annotated" % (path, command, counts[command][1],
                                                                  counts[command][0]))


def read_worst(path, report):
    """Least slack of a report_checks JSON file, in ns; None when it holds no path."""
    try:
        with open(path) as handle:
            checks = json.load(handle)["checks"]
    except (OSError, ValueError, KeyError) as error:
        report.fail("%s: %s" % (path, error))
        return None
    worst = None
    for check in checks:
        entry = {"slack": check["slack"] * 1e9, "arrival": check["data_arrival_time"] * 1e9,
                 "start": check["startpoint"], "end": check["endpoint"], "group": check["path_group"],
                 "launch": check.get("source_clock_edge", "-"), "capture": check.get("target_clock_edge", "-")}
        if worst is None or entry["slack"] < worst["slack"]:
            worst = entry
    return worst


def read_constraints(path, report):
    """{(direction, port, clock): {"edge", "min", "max"}} from an SDC that write_sdc wrote."""
    delays = {}
    pattern = re.compile(r"set_(input|output)_delay\s+(-?[\d.]+)\s+-clock\s+\[get_clocks \{(\S+)\}\]\s+(.*?)"
                         r"\[get_ports \{(\S+)\}\]")
    if not os.path.isfile(path):
        report.fail("%s not found" % path)
        return delays
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if not match:
                continue
            direction, value, clock, options, port = match.groups()
            entry = delays.setdefault((direction, port, clock), {"edge": "rise", "min": None, "max": None})
            if "-clock_fall" in options:
                entry["edge"] = "fall"
            if "-reference_pin" in options:
                report.fail("%s: %s has a reference pin; the session must write ideal clocks" % (path, port))
            for side in ("min", "max"):
                if "-" + side in options:
                    entry[side] = float(value)
            if "-min" not in options and "-max" not in options:
                entry["min"] = entry["max"] = float(value)
    if not delays:
        report.fail("%s: no port delays" % path)
    return delays


# ==============================================================================
# Margins
# ==============================================================================

class Report:
    def __init__(self):
        self.failures = []

    def fail(self, message):
        self.failures.append(message)


def edge_time(timeset, edge):
    return timeset["rise"] if edge == "rise" else timeset["fall"]


def state_label(state):
    return "%s %s" % (state["corner"], state["variant"])


def judge_inputs(plan, records, constraints):
    rows = []
    for pattern in plan["files"]:
        timeset = pattern["timeset"]
        for state in plan["states"]:
            record = records.get((pattern["profile"], state["variant"], state["corner"]))
            if record is None:
                continue
            for column in pattern["columns"]:
                name = column["name"]
                row = {"file": pattern["name"], "corner": state["corner"], "fill": state["variant"], "port": name,
                       "direction": "input", "changes": column["changes"], "status": "pass", "note": ""}
                rows.append(row)
                if not column["driven"]:
                    row["status"] = "n/a"
                    row["note"] = "level %s at every tck edge, changes only while tck is stopped" % column["seen"][0]
                    continue
                entry = record.inputs.get(name)
                if entry is None:
                    row["status"] = "fail"
                    row["note"] = "not in the session"
                    continue
                for state_name in DELAY_STATES:
                    for check in ("setup", "hold"):
                        path = record.paths.get(("input", name, state_name, check))
                        row["%s_%s" % (check, state_name)] = path
                if row["setup_plain"] is None and row["hold_plain"] is None:
                    if entry["clocked"] is None or entry["clocked"]:
                        row["status"] = "fail"
                        row["note"] = "%s tck registers in its fanout, no path in the reports" % (
                            "some" if entry["clocked"] is None else entry["clocked"])
                    else:
                        row["status"] = "n/a"
                        row["note"] = "reaches no tck register (%d endpoints, such as %s)" % (
                            entry["endpoints"], entry["other"])
                    continue
                for key in ("setup_plain", "hold_plain", "setup_derated", "hold_derated"):
                    path = row.get(key)
                    if path is None:
                        row["status"] = "fail"
                        row["note"] = "no %s path" % key.replace("_", " ")
                    elif path["slack"] < 0:
                        row["status"] = "fail"
                windows = []
                for mode in pattern["modes"]:
                    delay = constraints.get(mode, {}).get(("input", name, "tck"))
                    if delay is None or None in (delay["min"], delay["max"]):
                        row["status"] = "fail"
                        windows.append({"mode": mode, "edge": "-", "from": None, "to": None, "inside": False})
                        continue
                    start = edge_time(timeset, delay["edge"]) + record.mean
                    window = {"mode": mode, "edge": delay["edge"], "from": start + delay["min"],
                              "to": start + delay["max"]}
                    window["inside"] = window["from"] <= timeset["drive"] <= window["to"]
                    if not window["inside"]:
                        row["status"] = "fail"
                    windows.append(window)
                row["windows"] = windows
                row["mean"] = record.mean
    return rows


def judge_outputs(plan, records, constraints):
    rows = []
    for pattern in plan["files"]:
        timeset = pattern["timeset"]
        for state in plan["states"]:
            record = records.get((pattern["profile"], state["variant"], state["corner"]))
            if record is None:
                continue
            for name in pattern["outputs"]:
                row = {"file": pattern["name"], "corner": state["corner"], "fill": state["variant"], "port": name,
                       "direction": "output", "status": "pass", "note": ""}
                rows.append(row)
                entry = record.outputs.get(name)
                if entry is None:
                    row["status"] = "fail"
                    row["note"] = "not in the session"
                    continue
                for state_name in DELAY_STATES:
                    for check in ("setup", "hold"):
                        row["%s_%s" % (check, state_name)] = record.paths.get(("output", name, state_name, check))
                if row["setup_plain"] is None and row["hold_plain"] is None:
                    if entry["value"] in ("0", "1"):
                        row["status"] = "n/a"
                        row["note"] = "constant %s in this mode" % entry["value"]
                    else:
                        row["status"] = "fail"
                        row["note"] = "no timed path and not constant"
                    continue
                for key in ("setup_plain", "hold_plain", "setup_derated", "hold_derated"):
                    path = row.get(key)
                    if path is None:
                        row["status"] = "fail"
                        row["note"] = "no %s path" % key.replace("_", " ")
                    elif path["slack"] < 0:
                        row["status"] = "fail"
                launch = edge_time(timeset, (row["setup_plain"] or row["hold_plain"])["launch"])
                windows = []
                for mode in pattern["modes"]:
                    delay = constraints.get(mode, {}).get(("output", name, "tck"))
                    if delay is None or None in (delay["min"], delay["max"]):
                        row["status"] = "fail"
                        windows.append({"mode": mode, "edge": "-", "from": None, "to": None, "inside": False})
                        continue
                    # The capture is the first edge of the constraint's sense after the launch.
                    capture = edge_time(timeset, delay["edge"])
                    if capture <= launch:
                        capture += timeset["period"]
                    start = capture + record.mean
                    window = {"mode": mode, "edge": delay["edge"], "from": start - delay["max"],
                              "to": start - delay["min"]}
                    window["inside"] = window["from"] <= timeset["strobe"] <= window["to"]
                    if not window["inside"]:
                        row["status"] = "fail"
                    windows.append(window)
                row["windows"] = windows
                row["mean"] = record.mean
    return rows


# ==============================================================================
# Tables
# ==============================================================================

def figure(value, digits=3):
    return "-" if value is None else "%+.*f" % (digits, value)


def slack_of(row, key):
    path = row.get(key)
    return None if path is None else path["slack"]


def window_text(windows):
    parts = []
    for window in windows:
        if window["from"] is None:
            parts.append("%s none" % window["mode"])
        else:
            parts.append("%s %s %.2f..%.2f %s" % (window["mode"], window["edge"], window["from"], window["to"],
                                                  "in" if window["inside"] else "OUT"))
    return "; ".join(parts)


def write_tsv(path, header, lines):
    with open(path, "w", newline="\n") as handle:
        handle.write("\t".join(header) + "\n")
        for line in lines:
            handle.write("\t".join(str(item) for item in line) + "\n")


def input_lines(rows):
    for row in rows:
        setup = row.get("setup_plain") or {}
        hold = row.get("hold_plain") or {}
        yield [row["file"], row["corner"], row["fill"], row["port"], row["changes"],
               figure(slack_of(row, "setup_plain")), setup.get("end", "-"), setup.get("capture", "-"),
               figure(slack_of(row, "hold_plain")), hold.get("end", "-"), hold.get("capture", "-"),
               figure(slack_of(row, "setup_derated")), figure(slack_of(row, "hold_derated")),
               figure(row.get("mean")), window_text(row.get("windows", [])), row["status"], row["note"] or "-"]


def output_lines(rows, plan):
    strobe = {pattern["name"]: pattern["timeset"] for pattern in plan["files"]}
    for row in rows:
        setup = row.get("setup_plain") or {}
        hold = row.get("hold_plain") or {}
        period = strobe[row["file"]]["period"]
        latest = setup.get("arrival")
        earliest = None if hold.get("arrival") is None else hold["arrival"] + period
        yield [row["file"], row["corner"], row["fill"], row["port"], setup.get("launch", "-"), setup.get("start", "-"),
               "-" if latest is None else "%.3f" % latest, figure(slack_of(row, "setup_plain")),
               "-" if earliest is None else "%.3f" % earliest, figure(slack_of(row, "hold_plain")),
               figure(slack_of(row, "setup_derated")), figure(slack_of(row, "hold_derated")),
               figure(row.get("mean")), window_text(row.get("windows", [])), row["status"], row["note"] or "-"]


INPUT_HEADER = ["file", "corner", "fill", "input", "changes", "setup_ns", "setup_pin", "setup_edge", "hold_ns",
                "hold_pin", "hold_edge", "setup_derated_ns", "hold_derated_ns", "tck_mean_ns", "constraint_window_ns",
                "status", "note"]
OUTPUT_HEADER = ["file", "corner", "fill", "output", "launch_edge", "launched_by", "latest_ns", "setup_ns",
                 "earliest_next_ns", "hold_ns", "setup_derated_ns", "hold_derated_ns", "tck_mean_ns",
                 "constraint_window_ns", "status", "note"]


def least(rows, key):
    best = None
    for row in rows:
        value = slack_of(row, key)
        if value is not None and (best is None or value < best[0]):
            best = (value, row)
    return best


def least_text(rows, key):
    best = least(rows, key)
    return "-" if best is None else "%+.2f %s" % (best[0], best[1]["port"])


def file_groups(plan):
    """Files of one profile, whose tables are the same, in their order."""
    groups = {}
    for pattern in plan["files"]:
        groups.setdefault(pattern["profile"], []).append(pattern["name"])
    return groups


def group_label(names):
    if len(names) <= 2:
        return ", ".join(names)
    return "%s to %s" % (names[0], names[-1])


def write_rst(path, plan, inputs, outputs):
    header = ["Files", "Corner", "Fill", "Input setup", "Input hold", "Output setup", "Output hold", "Windows"]
    lines = []
    for profile, names in file_groups(plan).items():
        for state in plan["states"]:
            if not state["present"]:
                continue
            keep = lambda row: row["file"] == names[0] and row["corner"] == state["corner"] \
                and row["fill"] == state["variant"]
            ins = [row for row in inputs if keep(row)]
            outs = [row for row in outputs if keep(row)]
            windows = [window for row in ins + outs for window in row.get("windows", [])]
            edges = "tck " + "/".join(sorted({window["edge"] for window in windows if window["from"] is not None}))
            inside = "-" if not windows else "%s, %s" % (
                "inside" if all(window["inside"] for window in windows) else "outside", edges)
            lines.append([group_label(names), state["corner"], state["variant"],
                          least_text(ins, "setup_plain"), least_text(ins, "hold_plain"),
                          least_text(outs, "setup_plain"), least_text(outs, "hold_plain"), inside])
    widths = [max(len(header[index]), *(len(line[index]) for line in lines)) if lines else len(header[index])
              for index in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)
    text = [".. Generated by scripts/tester_margins.py (make tester-margins) from the tester pattern files and the",
            ".. %s delays in %s; do not edit." % (plan["format"].upper(), plan["parasitics"]), "",
            "Each pattern file is timed on its own timeset with the delays of the timed simulation. An input's margin "
            "is the least slack from its drive time at the port to the register pins that it reaches, and an "
            "output's margin is the time between its last change after the launching tck edge and the strobe, or "
            "between the strobe and its first change after the next launch. The files pass when every margin is at "
            "least zero, as simulated and with the constraints' on-chip variation derate, and when the drive and "
            "the strobe lie inside the port windows of the constraints, moved to the port by the mean tck arrival.",
            "", ".. table:: Least tester margins of each pattern file (ns)", "", rule,
            "   " + "  ".join(item.ljust(width) for item, width in zip(header, widths)).rstrip(), rule]
    for line in lines:
        text.append("   " + "  ".join(item.ljust(width) for item, width in zip(line, widths)).rstrip())
    text.append(rule)
    with open(path, "w", newline="\n") as handle:
        handle.write("\n".join(text) + "\n")


# ==============================================================================
# Report
# ==============================================================================

def report(args):
    run = Report()
    with open(os.path.join(args.out, "plan.json")) as handle:
        plan = json.load(handle)

    # ---- Sessions -----------------------------------------------------------------
    for state in plan["states"]:
        if not state["present"]:
            run.fail("%s: %s not found" % (state_label(state), state["source"]))
    if not any(state["present"] for state in plan["states"]):
        run.fail("no delay set found in %s" % plan["parasitics"])
    records = {}
    for state in plan["states"]:
        if not state["present"]:
            continue
        session = os.path.join(args.out, "sessions", "%s_%s" % (state["variant"], state["corner"]))
        check_log(session, run)
        if plan["format"] == "sdf":
            check_annotation(session, run)
        for name, profile in plan["profiles"].items():
            records[(name, state["variant"], state["corner"])] = Record(os.path.join(session, name), profile, run)
    constraints = {}
    for mode in plan["modes"]:
        folder = os.path.join(args.out, "sessions", "constraints_" + mode)
        check_log(folder, run)
        if not os.path.isfile(os.path.join(folder, "done")):
            run.fail("%s: the session did not finish" % folder)
        constraints[mode] = read_constraints(os.path.join(folder, "constraints.sdc"), run)

    # ---- Margins ------------------------------------------------------------------
    inputs = judge_inputs(plan, records, constraints)
    outputs = judge_outputs(plan, records, constraints)
    write_tsv(os.path.join(args.out, "inputs.tsv"), INPUT_HEADER, input_lines(inputs))
    write_tsv(os.path.join(args.out, "outputs.tsv"), OUTPUT_HEADER, output_lines(outputs, plan))
    write_rst(os.path.join(args.out, "margins.rst"), plan, inputs, outputs)

    for row in inputs + outputs:
        if row["status"] != "fail":
            continue
        parts = []
        for key in ("setup_plain", "hold_plain", "setup_derated", "hold_derated"):
            value = slack_of(row, key)
            if value is not None and value < 0:
                path = row[key]
                parts.append("%s %s at %s" % (key.replace("_", " "), figure(value),
                                              path["end"] if row["direction"] == "input" else path["start"]))
        for window in row.get("windows", []):
            if not window["inside"]:
                parts.append("%s window %s" % (window["mode"], "missing" if window["from"] is None else
                                               "%.2f..%.2f" % (window["from"], window["to"])))
        if row["note"]:
            parts.append(row["note"])
        run.fail("%s %s %s %s: %s" % (row["file"], row["corner"], row["fill"], row["port"], ", ".join(parts)))

    # ---- Verdict ------------------------------------------------------------------
    timed_inputs = [row for row in inputs if row["status"] != "n/a"]
    timed_outputs = [row for row in outputs if row["status"] != "n/a"]
    summary = []
    for label, rows, keys in (("input", timed_inputs, ("setup_plain", "hold_plain", "setup_derated", "hold_derated")),
                              ("output", timed_outputs, ("setup_plain", "hold_plain", "setup_derated",
                                                         "hold_derated"))):
        for key in keys:
            best = least(rows, key)
            if best is not None:
                path = best[1][key]
                summary.append("least %s %s%s: %+.3f ns, %s %s %s, %s" % (
                    label, key.split("_")[0], " with derate" if key.endswith("derated") else "",
                    best[0], best[1]["file"], best[1]["corner"], best[1]["fill"],
                    path["end"] if label == "input" else "%s launched at tck %s" % (best[1]["port"], path["launch"])))
    with open(os.path.join(args.out, "report.txt"), "w", newline="\n") as handle:
        for line in summary:
            handle.write(line + "\n")
        for line in run.failures:
            handle.write("FAIL  " + line + "\n")
    for line in summary:
        print(line)
    for line in run.failures[:40]:
        print("FAIL  " + line)
    if len(run.failures) > 40:
        print("... %d more in %s" % (len(run.failures) - 40, os.path.join(args.out, "report.txt")))
    checked = ", ".join(state_label(state) for state in plan["states"] if state["present"]) or "none"
    verdict = "MARGINS %s %d files, delays %s, %d inputs and %d outputs timed" % (
        "FAIL" if run.failures else "PASS", len(plan["files"]), checked, len(timed_inputs), len(timed_outputs))
    if run.failures:
        verdict += ", %d failures" % len(run.failures)
    print(verdict)
    with open(os.path.join(args.out, "report.txt"), "a", newline="\n") as handle:
        handle.write(verdict + "\n")
    return 1 if run.failures else 0


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser(description="Tester timeset margins of the pattern files on the layout's delays.")
    commands = parser.add_subparsers(dest="command", required=True)
    plan = commands.add_parser("prepare", help="tester SDC of each pattern profile and the session list")
    plan.add_argument("--patterns", nargs="+", required=True)
    plan.add_argument("--parasitics", required=True, help="folder of {plain,filled}_{slow,fast}.spef or .sdf")
    plan.add_argument("--format", choices=("spef", "sdf"), default="spef")
    plan.add_argument("--variants", nargs="+", choices=VARIANTS, default=list(VARIANTS))
    plan.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    plan.add_argument("--constraints", default="constraints")
    plan.add_argument("--netlist", required=True)
    plan.add_argument("--out", required=True)
    tables = commands.add_parser("report", help="margins, windows and verdict from the sessions")
    tables.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "prepare":
        return prepare(args)
    return report(args)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (PlanError, OSError, ValueError) as error:
        print("tester_margins: %s" % error, file=sys.stderr)
        print("MARGINS FAIL %s" % error)
        sys.exit(1)
