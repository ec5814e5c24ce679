#!/usr/bin/env python3
# ==============================================================================
# spare_report.py : spare cell groups of a layout against their targets
# ==============================================================================
import argparse
import collections
import os
import re
import sys

# One group: type, master and count
MIX = [
    ("inv",   "sg13g2_inv_2",     2),
    ("nand2", "sg13g2_nand2_2",   2),
    ("nor2",  "sg13g2_nor2_2",    2),
    ("aoi21", "sg13g2_a21oi_1",   1),
    ("oai21", "sg13g2_o21ai_1",   1),
    ("mux2",  "sg13g2_mux2_1",    1),
    ("xor2",  "sg13g2_xor2_1",    1),
    ("buf2",  "sg13g2_buf_2",     1),
    ("buf8",  "sg13g2_buf_8",     1),
    ("flop",  "sg13g2_sdfrbpq_1", 2),
    ("gate",  "sg13g2_slgcp_1",   1),
    ("tie",   "sg13g2_tielo",     5),
]
TIE_MASTER = "sg13g2_tielo"
TIE_OUTPUT = "L_LO"

SPARE_NAME = re.compile(r"^spare_(\d+)_([A-Za-z0-9]+)_(\d+)$")
TIE_NET    = re.compile(r"^spare_(\d+)_low_(\d+)$")
FILL       = re.compile(r"^sg13g2_fill_")
DECAP      = re.compile(r"^sg13g2_decap_")
ANTENNA    = re.compile(r"^sg13g2_antenna")


class ParseError(Exception):
    pass


# ==============================================================================
# Library
# ==============================================================================

def default_lef():
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2", "lef", "sg13g2_stdcell.lef")
    if os.environ.get("FLOW_HOME") and os.path.isfile(platform):
        return platform
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    return os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")


def read_lef(paths):
    """Size, class and signal pins of each cell."""
    cells = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise ParseError("cannot read %s (%s)" % (path, error.strerror))
        macro = None
        pin = None
        with handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": None, "class": "", "pins": {}}
                    cells[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:])
                elif words[0] == "SIZE" and pin is None:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = {"direction": "INPUT", "use": "SIGNAL"}
                    macro["pins"][words[1]] = pin
                elif words[0] == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    pin["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] in macro["pins"]:
                        pin = None
                    elif words[1] in cells and cells[words[1]] is macro:
                        macro = None
    if not cells:
        raise ParseError("no cells in %s" % ", ".join(paths))
    for name, macro in cells.items():
        if macro["size"] is None:
            raise ParseError("no size for %s in the LEF" % name)
        signals = [(pin, data["direction"]) for pin, data in macro["pins"].items()
                   if data["use"] in ("SIGNAL", "CLOCK")]
        macro["inputs"] = sorted(pin for pin, direction in signals if direction == "INPUT")
        macro["outputs"] = sorted(pin for pin, direction in signals if direction in ("OUTPUT", "INOUT"))
    return cells


# ==============================================================================
# Layout
# ==============================================================================

class Layout:
    """Components and net connections of a DEF. Routing is skipped."""

    def __init__(self, path):
        self.units = None
        self.components = {}
        self.nets = {}
        self.pin_net = {}
        declared = {}
        section = None
        statement = []
        routing = False
        try:
            handle = open(path)
        except OSError as error:
            raise ParseError("cannot read %s (%s)" % (path, error.strerror))
        with handle:
            for number, line in enumerate(handle, 1):
                if routing:
                    if line.rstrip().endswith(";"):
                        self.add(section, statement, path, number)
                        statement = []
                        routing = False
                    continue
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        self.units = float(words[3])
                    elif words[0] in ("COMPONENTS", "NETS"):
                        section = words[0]
                        declared[section] = int(words[1])
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section and not statement:
                    section = None
                    continue
                for word in words:
                    if word == ";":
                        self.add(section, statement, path, number)
                        statement = []
                    elif word == "+" and section == "NETS":
                        routing = True
                        break
                    else:
                        statement.append(word)
                if routing and words[-1] == ";":
                    self.add(section, statement, path, number)
                    statement = []
                    routing = False
        if section is not None or statement:
            raise ParseError("%s ends inside the %s section" % (path, section or "last"))
        if self.units is None:
            raise ParseError("%s has no UNITS DISTANCE line" % path)
        for section, table in (("COMPONENTS", self.components), ("NETS", self.nets)):
            if section not in declared:
                raise ParseError("%s has no %s section" % (path, section))
            if declared[section] != len(table):
                raise ParseError("%s declares %d %s and holds %d" % (path, declared[section], section, len(table)))

    def add(self, section, tokens, path, number):
        if len(tokens) < 2 or tokens[0] != "-":
            raise ParseError("%s line %d: statement not understood in %s" % (path, number, section))
        name = tokens[1]
        if section == "COMPONENTS":
            if len(tokens) < 3 or name in self.components:
                raise ParseError("%s line %d: component %s not understood or repeated" % (path, number, name))
            status = None
            place = None
            for k, token in enumerate(tokens):
                if token in ("PLACED", "FIXED", "COVER") and tokens[k - 1] == "+":
                    try:
                        if tokens[k + 1] != "(" or tokens[k + 4] != ")":
                            raise ValueError
                        x = float(tokens[k + 2]) / self.units
                        y = float(tokens[k + 3]) / self.units
                        place = (x, y, tokens[k + 5])
                    except (IndexError, ValueError, TypeError):
                        raise ParseError("%s line %d: placement of %s not understood" % (path, number, name))
                    status = token
                elif token == "UNPLACED" and tokens[k - 1] == "+":
                    status = token
            self.components[name] = {"master": tokens[2], "status": status or "UNPLACED", "place": place}
        else:
            members = []
            k = 2
            while k < len(tokens):
                if tokens[k] != "(" or k + 3 >= len(tokens) or tokens[k + 3] != ")":
                    raise ParseError("%s line %d: connections of net %s not understood" % (path, number, name))
                members.append((tokens[k + 1], tokens[k + 2]))
                k += 4
            if name in self.nets:
                raise ParseError("%s line %d: net %s repeated" % (path, number, name))
            self.nets[name] = members
            for member in members:
                self.pin_net[member] = name


def box(component, cells):
    """Lower-left and upper-right corners of a placed cell, in um."""
    x, y, orient = component["place"]
    width, height = cells[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def classify(name, master, cells):
    if name.startswith("spare_"):
        return "spare"
    if FILL.match(master):
        return "fill"
    if DECAP.match(master):
        return "decap"
    if ANTENNA.match(master) or cells.get(master, {}).get("class") == "CORE ANTENNACELL":
        return "antenna"
    if master not in cells or cells[master]["class"].startswith(("BLOCK", "PAD", "RING", "COVER")):
        return "macro"
    return "logic"


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


# ==============================================================================
# Groups
# ==============================================================================

def spare_groups(layout, cells, mix):
    """Spare cells by group, and the names that break the convention."""
    masters = {kind: master for kind, master, _ in mix}
    groups = collections.defaultdict(list)
    misnamed = []
    for name, component in layout.components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            misnamed.append("%s: name not spare_<group>_<type>_<index>" % name)
            continue
        group, kind = int(match.group(1)), match.group(2)
        if kind not in masters:
            misnamed.append("%s: type %s is not in the mix" % (name, kind))
        elif component["master"] != masters[kind]:
            misnamed.append("%s: %s, expected %s" % (name, component["master"], masters[kind]))
        groups[group].append(name)
    return groups, misnamed


def group_centres(layout, cells, groups):
    """Centre of the bounding box of each group's placed cells."""
    centres = {}
    for g, names in groups.items():
        boxes = [box(layout.components[name], cells) for name in names
                 if layout.components[name]["place"] and layout.components[name]["master"] in cells]
        if boxes:
            centres[g] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                          (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)
    return centres


def nearest_groups(layout, cells, centres, logic):
    """Logic cells served by each group, its farthest one, and the farthest of all."""
    served = collections.Counter()
    farthest = collections.defaultdict(float)
    worst = (-1.0, "none", -1)
    order = sorted(centres)
    if not order:
        return served, farthest, worst
    for name in logic:
        component = layout.components[name]
        if component["place"] is None:
            continue
        x0, y0, x1, y1 = box(component, cells)
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        distance, g = min((abs(x - centres[g][0]) + abs(y - centres[g][1]), g) for g in order)
        served[g] += 1
        farthest[g] = max(farthest[g], distance)
        if distance > worst[0]:
            worst = (distance, name, g)
    return served, farthest, worst


# ==============================================================================
# Report
# ==============================================================================

def main():
    parser = argparse.ArgumentParser(description="Spare cell groups of a layout against their targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", help="standard-cell LEF, read in place")
    parser.add_argument("--groups", type=int, required=True, help="expected number of groups")
    parser.add_argument("--reach", type=float, required=True,
                        help="largest Manhattan distance in um from a logic cell to the nearest group centre")
    parser.add_argument("--tie-fanout", type=int, default=8)
    parser.add_argument("--mix", action="append", metavar="TYPE:MASTER:COUNT",
                        help="one group's mix, replacing the built-in table")
    parser.add_argument("--used", help="mapping of a fix: spares taken into use, with each pin's net")
    parser.add_argument("--out", help="copy of the report")
    args = parser.parse_args()

    lines = []
    results = []

    def say(text=""):
        lines.append(text)
        print(text)

    def report(name, passed, detail):
        results.append((name, passed))
        say("%s %-14s %s" % ("PASS" if passed else "FAIL", name, detail))

    def finish():
        failed = [name for name, passed in results if not passed]
        if failed or not results:
            say("SPARE_REPORT FAIL %d of %d checks: %s" % (len(failed), len(results), " ".join(failed)))
        else:
            say("SPARE_REPORT PASS %d checks" % len(results))
        if args.out:
            with open(args.out, "w") as handle:
                handle.write("\n".join(lines) + "\n")
        return 1 if failed or not results else 0

    # ---- Inputs ------------------------------------------------------------------
    mix = MIX
    if args.mix:
        try:
            mix = [(kind, master, int(count)) for kind, master, count in (item.split(":") for item in args.mix)]
        except ValueError:
            report("parse", False, "--mix takes TYPE:MASTER:COUNT")
            return finish()
    lefs = args.lef or [default_lef()]
    try:
        cells = read_lef(lefs)
        layout = Layout(args.def_file)
    except (ParseError, ValueError, IndexError) as error:
        report("parse", False, str(error))
        return finish()
    unknown = sorted({c["master"] for c in layout.components.values()
                      if c["master"].startswith("sg13g2_") and c["master"] not in cells})
    if unknown:
        report("parse", False, "no LEF size for %s" % ", ".join(unknown[:5]))
        return finish()
    # Spare pins that a fix connects: (spare, pin) -> net
    mapped = {}
    if args.used:
        try:
            with open(args.used) as handle:
                for line in handle:
                    if line.startswith("#") or line.startswith("counter\t"):
                        continue
                    fields = line.rstrip("\n").split("\t")
                    if len(fields) < 4:
                        raise ValueError("%s: short line %r" % (args.used, line))
                    if SPARE_NAME.match(fields[1]):
                        mapped[(fields[1], fields[2])] = fields[3]
        except (OSError, ValueError) as error:
            report("parse", False, "mapping: %s" % error)
            return finish()
        if not mapped:
            report("parse", False, "mapping %s names no spare pin" % args.used)
            return finish()
    used = sorted({name for name, _ in mapped}, key=natural)

    say("layout  %s" % args.def_file)
    say("library %s" % ", ".join(lefs))
    say()

    # ---- Cell classes ------------------------------------------------------------
    classes = collections.defaultdict(list)
    for name, component in layout.components.items():
        classes[classify(name, component["master"], cells)].append(name)
    unplaced = sorted(name for name, component in layout.components.items() if component["place"] is None)
    report("placement", not unplaced, "%d of %d components without a place" % (len(unplaced), len(layout.components)))
    for name in unplaced[:10]:
        say("     %s" % name)

    # ---- Groups ------------------------------------------------------------------
    groups, misnamed = spare_groups(layout, cells, mix)
    missing = [g for g in range(args.groups) if g not in groups]
    extra = sorted(g for g in groups if g >= args.groups)
    detail = "%d groups, expected %d" % (len(groups), args.groups)
    if missing:
        detail += ", missing %s" % " ".join(str(g) for g in missing[:10])
    if extra:
        detail += ", beyond the count %s" % " ".join(str(g) for g in extra[:10])
    report("groups", bool(groups) and len(groups) == args.groups and not missing and not extra, detail)

    # ---- Mix ---------------------------------------------------------------------
    kinds = [kind for kind, _, _ in mix]
    counts = {g: collections.Counter(SPARE_NAME.match(name).group(2) for name in names)
              for g, names in groups.items()}
    totals = collections.Counter()
    for counter in counts.values():
        totals.update(counter)
    wrong = []
    for g in sorted(counts):
        differences = ["%s %d of %d" % (kind, counts[g][kind], count) for kind, _, count in mix
                       if counts[g][kind] != count]
        if differences:
            wrong.append("group %d: %s" % (g, ", ".join(differences)))
    report("mix", bool(groups) and not wrong and not misnamed,
           "%d groups off the mix, %d cells misnamed or of the wrong master" % (len(wrong), len(misnamed)))
    for line in (wrong + misnamed)[:10]:
        say("     %s" % line)
    say()
    say("     %-6s %-18s %9s %9s %9s" % ("type", "master", "per group", "expected", "found"))
    for kind, master, count in mix:
        say("     %-6s %-18s %9d %9d %9d" % (kind, master, count, count * args.groups, totals[kind]))
    say("     %-6s %-18s %9d %9d %9d" % ("all", "", sum(c for _, _, c in mix),
                                         sum(c for _, _, c in mix) * args.groups, sum(totals.values())))
    say()

    # ---- Fixed placement ---------------------------------------------------------
    spares = sorted(classes["spare"], key=natural)
    loose = [name for name in spares if layout.components[name]["status"] != "FIXED"]
    report("fixed", bool(spares) and not loose,
           "%d of %d spare cells not FIXED" % (len(loose), len(spares)) if spares else "no spare cells")
    for name in loose[:10]:
        say("     %s %s" % (name, layout.components[name]["status"]))

    # ---- Ties --------------------------------------------------------------------
    group_of = {}
    for g, names in groups.items():
        for name in names:
            group_of[name] = g
    def is_output(member):
        master = layout.components.get(member[0], {}).get("master")
        return member[1] in cells.get(master, {}).get("outputs", ())

    untied = []
    inputs = 0
    for name in spares:
        master = layout.components[name]["master"]
        if name not in group_of or master == TIE_MASTER or master not in cells:
            continue
        g = group_of[name]
        for pin in cells[master]["inputs"]:
            if (name, pin) in mapped:
                continue
            inputs += 1
            net = layout.pin_net.get((name, pin))
            match = TIE_NET.match(net) if net else None
            drivers = [member for member in layout.nets.get(net, ()) if is_output(member)]
            if net is None:
                untied.append("%s/%s unconnected" % (name, pin))
            elif not match or int(match.group(1)) != g:
                untied.append("%s/%s on %s, not a tie net of group %d" % (name, pin, net, g))
            elif len(drivers) != 1 or drivers[0][1] != TIE_OUTPUT or group_of.get(drivers[0][0]) != g \
                    or layout.components[drivers[0][0]]["master"] != TIE_MASTER:
                untied.append("%s/%s on %s, driven by %s" % (name, pin, net,
                              " ".join("%s/%s" % member for member in drivers) or "nothing"))

    # Tie nets and tie outputs that reach anything but their own group
    fanout = []
    for name in spares:
        if layout.components[name]["master"] != TIE_MASTER or name not in group_of:
            continue
        net = layout.pin_net.get((name, TIE_OUTPUT))
        loads = [member for member in layout.nets.get(net, ()) if member != (name, TIE_OUTPUT)]
        fanout.append((len(loads), name))
        for load in loads:
            if group_of.get(load[0]) != group_of[name]:
                untied.append("%s drives %s/%s outside its group" % (name, load[0], load[1]))
    for net, members in layout.nets.items():
        if TIE_NET.match(net) and not any(layout.components.get(c, {}).get("master") == TIE_MASTER for c, _ in members):
            untied.append("tie net %s has no tie cell" % net)
    report("ties", inputs > 0 and not untied, "%d spare inputs, %d tie faults" % (inputs, len(untied)))
    for line in untied[:10]:
        say("     %s" % line)

    over = sorted(item for item in fanout if item[0] > args.tie_fanout)
    largest = max(fanout) if fanout else (0, "none")
    report("tie_fanout", bool(fanout) and not over, "%d ties, largest %d loads (%s), %d over %d"
           % (len(fanout), largest[0], largest[1], len(over), args.tie_fanout))
    for count, name in over[:10]:
        say("     %s %d loads" % (name, count))

    # ---- Outputs -----------------------------------------------------------------
    driving = []
    for name in spares:
        master = layout.components[name]["master"]
        if master == TIE_MASTER or master not in cells:
            continue
        for pin in cells[master]["outputs"]:
            net = layout.pin_net.get((name, pin))
            if (name, pin) in mapped:
                continue
            others = [member for member in layout.nets.get(net, ()) if member != (name, pin)]
            if others:
                driving.append("%s/%s drives %s (%d loads)" % (name, pin, net, len(others)))
    report("outputs", bool(spares) and not driving,
           "%d spare outputs connected" % len(driving) if spares else "no spare cells")
    for line in driving[:10]:
        say("     %s" % line)

    # ---- Spares in use -----------------------------------------------------------
    if args.used:
        wrong = []
        for (name, pin), net in sorted(mapped.items()):
            found = layout.pin_net.get((name, pin))
            if name not in layout.components:
                wrong.append("%s is not in the layout" % name)
            elif found != net:
                wrong.append("%s/%s on %s, mapped to %s" % (name, pin, found, net))
            elif is_output((name, pin)) and len(layout.nets.get(net, ())) < 2:
                wrong.append("%s/%s drives nothing on %s" % (name, pin, net))
        report("used", not wrong, "%d spares in use, %d pins as mapped, %d faults"
               % (len(used), len(mapped) - len(wrong), len(wrong)))
        for line in wrong[:10]:
            say("     %s" % line)

    # ---- Area --------------------------------------------------------------------
    def area(names):
        total = 0.0
        for name in names:
            width, height = cells.get(layout.components[name]["master"], {"size": (0.0, 0.0)})["size"]
            total += width * height
        return total

    spare_area = area(spares)
    logic_area = area(classes["logic"])
    say("INFO area           spares %.1f um2, %.2f%% of the logic cell area %.1f um2"
        % (spare_area, 100.0 * spare_area / logic_area if logic_area else 0.0, logic_area))
    say("INFO cells          %s" % ", ".join("%s %d" % (kind, len(classes[kind]))
                                           for kind in ("logic", "spare", "fill", "decap", "antenna", "macro")))

    # ---- Reach -------------------------------------------------------------------
    centres = group_centres(layout, cells, groups)
    served, farthest, worst = nearest_groups(layout, cells, centres, classes["logic"])
    if centres:
        report("reach", worst[0] <= args.reach, "largest %.1f um, from %s to group %d, limit %.1f um"
               % (worst[0], worst[1], worst[2], args.reach))
    else:
        report("reach", False, "no placed spare group")

    # ---- Groups table ------------------------------------------------------------
    say()
    say("     %5s %8s %8s %s %7s %9s" % ("group", "x_um", "y_um", " ".join("%5s" % kind for kind in kinds),
                                         "served", "far_um"))
    for g in sorted(groups):
        x, y = centres.get(g, (float("nan"), float("nan")))
        say("     %5d %8.1f %8.1f %s %7d %9.1f" % (g, x, y, " ".join("%5d" % counts[g][kind] for kind in kinds),
                                                   served[g], farthest[g]))
    say()
    return finish()


if __name__ == "__main__":
    sys.exit(main())
