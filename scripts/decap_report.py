#!/usr/bin/env python3
# ==============================================================================
# decap_report.py : decap of the routed layout by region and droop
# ==============================================================================
import argparse
import collections
import math
import sys

# ---- Droop budget -------------------------------------------------------------
# Specification, section "Decoupling capacitance". Within the first nanosecond after the clock edge, the clock
# tree draws half its cycle charge (one edge), and the vote array, whose paths fill the cycle, its cycle charge at
# the average rate.
SUPPLY_V      = 1.2
CLOCK_HZ      = 118.8e6
DROOP_V       = 0.036
STEP_NS       = 1.0
CLOCK_SHARE   = 0.5
VOTE_SHARE    = STEP_NS * 1e-9 * CLOCK_HZ
CAP_CORNER    = "typ_1p20V_25C"

CLASSES       = ("keepout", "capped", "clock", "vote", "base")
DECAP_PREFIX  = "sg13g2_decap_"
LARGEST_DECAP = "sg13g2_decap_8"
BIN_COLUMNS   = ("x0_um", "y0_um", "x1_um", "y1_um", "class", "share", "free_um2", "decap_um2")
POWER_COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
GROUP_COLUMNS = ("group", "instances", "total_w")

# OpenDB writes a LOCKED instance as FIXED, since DEF has no LOCKED keyword
LOCKED_STATUS = "FIXED"
STATUSES      = ("PLACED", "FIXED", "COVER", "UNPLACED")


class InputError(Exception):
    pass


# ---- DEF ----------------------------------------------------------------------
def read_decap(path):
    """Database units of a DEF and its decap components by name: (master, status, x, y, orientation)."""
    units = None
    declared = None
    count = 0
    decap = {}
    statement = []
    in_section = False
    ended = False
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not in_section:
                try:
                    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        units = int(words[3])
                    elif words[:1] == ["COMPONENTS"]:
                        declared = int(words[1])
                        in_section = True
                except (IndexError, ValueError):
                    raise InputError(f"{path}:{number}: cannot read {line.strip()!r}")
                if in_section and not units:
                    raise InputError(f"{path}:{number}: COMPONENTS before UNITS")
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                ended = any(line.startswith("END DESIGN") for line in handle)
                break
            statement += words
            if not statement or statement[-1] != ";":
                continue
            if len(statement) < 4 or statement[0] != "-":
                raise InputError(f"{path}:{number}: cannot read component {' '.join(statement)!r}")
            count += 1
            name, master = statement[1], statement[2]
            if master.startswith(DECAP_PREFIX):
                decap[name] = placement(statement, f"{path}:{number}")
            statement = []
    if not ended:
        raise InputError(f"{path}: no complete COMPONENTS section or no END DESIGN")
    if count != declared:
        raise InputError(f"{path}: COMPONENTS declares {declared}, {count} read")
    return units, decap


def placement(statement, where):
    master = statement[2]
    for index in range(3, len(statement) - 1):
        if statement[index] == "+" and statement[index + 1] in STATUSES:
            status = statement[index + 1]
            if status == "UNPLACED":
                return master, status, None, None, None
            try:
                opening, x, y, closing, orientation = statement[index + 2:index + 7]
                if opening != "(" or closing != ")":
                    raise ValueError
                return master, status, int(x), int(y), orientation
            except ValueError:
                break
    raise InputError(f"{where}: cannot read the placement of {statement[1]}")


# ---- Tables -------------------------------------------------------------------
def table_rows(path, required):
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    with handle:
        lines = [(number, line.split("\t")) for number, line in enumerate(handle, 1)
                 if line.strip() and not line.startswith("#")]
    if not lines:
        raise InputError(f"{path}: empty")
    header = [field.strip() for field in lines[0][1]]
    missing = [column for column in required if column not in header]
    if missing:
        raise InputError(f"{path}: no column {' '.join(missing)}")
    for number, fields in lines[1:]:
        if len(fields) != len(header):
            raise InputError(f"{path}:{number}: {len(fields)} fields, header has {len(header)}")
        yield number, dict(zip(header, (field.strip() for field in fields)))


def number_of(row, column, where):
    try:
        value = float(row[column])
    except ValueError:
        raise InputError(f"{where}: {column} is {row[column]!r}")
    if not math.isfinite(value):
        raise InputError(f"{where}: {column} is {row[column]!r}")
    return value


def read_cells(path):
    column = f"{CAP_CORNER}_fF"
    cells = {}
    for number, row in table_rows(path, ("cell", "width_um", "height_um", "area_um2", column)):
        where = f"{path}:{number}"
        cells[row["cell"]] = {
            "width": number_of(row, "width_um", where),
            "height": number_of(row, "height_um", where),
            "area": number_of(row, "area_um2", where),
            "cap_fF": number_of(row, column, where),
        }
        if min(cells[row["cell"]].values()) <= 0:
            raise InputError(f"{where}: a size or capacitance is not positive")
    if LARGEST_DECAP not in cells:
        raise InputError(f"{path}: no row for {LARGEST_DECAP}")
    return cells


def read_bins(path):
    bins = []
    for number, row in table_rows(path, BIN_COLUMNS):
        where = f"{path}:{number}"
        entry = {column: number_of(row, column, where) for column in BIN_COLUMNS if column != "class"}
        entry["class"] = row["class"]
        if entry["class"] not in CLASSES:
            raise InputError(f"{where}: unknown class {entry['class']!r}")
        if not 0.0 <= entry["share"] <= 1.0:
            raise InputError(f"{where}: share {row['share']} is not a fraction")
        if entry["x1_um"] <= entry["x0_um"] or entry["y1_um"] <= entry["y0_um"] or entry["free_um2"] < 0:
            raise InputError(f"{where}: empty bin or negative free area")
        bins.append(entry)
    if not bins:
        raise InputError(f"{path}: no bins")
    return bins


def read_power(path):
    """Power by group from the sign-off power table by instance, or from a group table written by --groups-out."""
    groups = collections.defaultdict(lambda: [0, 0.0])
    with open(path) as handle:
        first = next((line for line in handle if line.strip() and not line.startswith("#")), "")
    if first.split("\t")[0].strip() == "group":
        for number, row in table_rows(path, GROUP_COLUMNS):
            count = number_of(row, "instances", f"{path}:{number}")
            groups[row["group"]] = [int(count), number_of(row, "total_w", f"{path}:{number}")]
    else:
        for number, row in table_rows(path, POWER_COLUMNS):
            power = number_of(row, "total_w", f"{path}:{number}")
            instance, cell = row["instance"], row["cell"]
            if "clkbuf" in instance or instance.startswith("clkload"):
                group = "clock"
            elif instance.startswith("u_vote_array"):
                group = "vote"
            elif cell.startswith("RM_"):
                group = "sram"
            else:
                group = "other"
            groups[group][0] += 1
            groups[group][1] += power
    for group, label in (("clock", "clock tree"), ("vote", "vote array"), ("sram", "SRAM macro"), ("other", "other")):
        if groups[group][0] == 0:
            raise InputError(f"{path}: no {label} instances")
    return groups


def write_groups(path, source, groups):
    with open(path, "w") as handle:
        handle.write(f"# Generated by scripts/decap_report.py --groups-out (make decap-power) from {source}; do not edit.\n")
        handle.write("group\tinstances\ttotal_w\n")
        for group in ("clock", "vote", "sram", "other"):
            handle.write(f"{group}\t{groups[group][0]}\t{groups[group][1]:.6e}\n")


# ---- Bin lookup ---------------------------------------------------------------
# Bins and cells are compared in database units, so that a cell that abuts a bin edge is not taken for one
# that crosses it.
class BinIndex:
    def __init__(self, bins, units):
        self.boxes = [tuple(round(entry[column] * units) for column in BIN_COLUMNS[:4]) for entry in bins]
        self.step = min(min(x1 - x0, y1 - y0) for x0, y0, x1, y1 in self.boxes)
        self.grid = collections.defaultdict(list)
        for index, box in enumerate(self.boxes):
            for key in self.keys(box):
                self.grid[key].append(index)

    def keys(self, box):
        x0, y0, x1, y1 = box
        for column in range(x0 // self.step, (x1 - 1) // self.step + 1):
            for row in range(y0 // self.step, (y1 - 1) // self.step + 1):
                yield column, row

    def find(self, x2, y2):
        """Bin that holds a point given in half database units."""
        for index in self.grid.get((x2 // (2 * self.step), y2 // (2 * self.step)), ()):
            x0, y0, x1, y1 = self.boxes[index]
            if 2 * x0 <= x2 < 2 * x1 and 2 * y0 <= y2 < 2 * y1:
                return index
        return None

    def overlaps(self, box):
        """Bins that a box overlaps, with the overlap area in square database units."""
        found = {}
        for key in self.keys(box):
            for index in self.grid.get(key, ()):
                if index in found:
                    continue
                x0, y0, x1, y1 = self.boxes[index]
                width = min(x1, box[2]) - max(x0, box[0])
                height = min(y1, box[3]) - max(y0, box[1])
                if width > 0 and height > 0:
                    found[index] = width * height
        return found


# ---- Report -------------------------------------------------------------------
def ruled(title):
    return f"\n---- {title} " + "-" * max(4, 74 - len(title))


def aligned(rows):
    widths = [max(len(str(row[index])) for row in rows) for index in range(len(rows[0]))]
    lines = []
    for row in rows:
        fields = [str(field).ljust(width) if index == 0 else str(field).rjust(width)
                  for index, (field, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(fields))
    return lines


def moved_between(before, before_units, after, after_units):
    if before[0] != after[0] or before[4] != after[4] or (before[2] is None) != (after[2] is None):
        return True
    return before[2] is not None and (before[2] * after_units != after[2] * before_units
                                      or before[3] * after_units != after[3] * before_units)


def droop_mv(charge_pc, cap_pf):
    return math.inf if cap_pf <= 0 else 1000.0 * charge_pc / cap_pf


def show_mv(value):
    return "no decap" if math.isinf(value) else f"{value:.1f} mV"


def report(options):
    cells = read_cells(options.cells)
    bins = read_bins(options.bins)
    groups = read_power(options.power)
    if options.groups_out:
        write_groups(options.groups_out, options.power, groups)
        return 0
    units, final = read_decap(options.final_def)
    placed_units, placed = read_decap(options.placed)

    unknown = sorted({entry[0] for entry in list(final.values()) + list(placed.values())} - set(cells))
    if unknown:
        raise InputError(f"{options.cells}: no capacitance for {' '.join(unknown)}")
    masters = sorted({entry[0] for entry in final.values()} | {LARGEST_DECAP}, reverse=True)

    # Charge drawn from the supply
    cycle_pc = {group: 1e12 * power / (SUPPLY_V * CLOCK_HZ) for group, (_, power) in groups.items()}
    total_pc = sum(cycle_pc.values())
    total_cells = sum(count for count, _ in groups.values())
    logic_pc = total_pc - cycle_pc["sram"]
    step_pc = {"clock": CLOCK_SHARE * cycle_pc["clock"], "vote": VOTE_SHARE * cycle_pc["vote"]}
    required_pf = {group: charge / DROOP_V for group, charge in step_pc.items()}

    # Bins and classes
    index = BinIndex(bins, units)
    for number, box in enumerate(index.boxes):
        if set(index.overlaps(box)) != {number}:
            raise InputError(f"{options.bins}: bin at {bins[number]['x0_um']} {bins[number]['y0_um']} um "
                             f"overlaps another")
    stats = {name: {"bins": 0, "free": 0.0, "shares": set(), "count": collections.Counter(), "area": 0.0,
                    "cap_pf": 0.0} for name in CLASSES + ("block",)}
    for entry in bins:
        for name in (entry["class"], "block"):
            stats[name]["bins"] += 1
            stats[name]["free"] += entry["free_um2"]
            stats[name]["shares"].add(entry["share"])

    # Decap by bin and class. A cell belongs to the bin that holds its centre, as the decap stage counts it, and
    # may reach half its width into the next bin.
    bin_area = [0.0] * len(bins)
    outside = []
    keepout = []
    reaching = []
    for name, (master, status, x, y, _) in sorted(final.items()):
        cell = cells[master]
        if x is None:
            outside.append(name)
            continue
        box = (x, y, x + round(cell["width"] * units), y + round(cell["height"] * units))
        number = index.find(box[0] + box[2], box[1] + box[3])
        if number is None:
            outside.append(name)
            continue
        bin_area[number] += cell["area"]
        kind = bins[number]["class"]
        if kind == "keepout":
            keepout.append(name)
        elif any(bins[other]["class"] == "keepout" for other in index.overlaps(box)):
            reaching.append(name)
        for group in (kind, "block"):
            stats[group]["count"][master] += 1
            stats[group]["area"] += cell["area"]
            stats[group]["cap_pf"] += cell["cap_fF"] / 1000.0

    droop = {
        "clock": droop_mv(step_pc["clock"], stats["clock"]["cap_pf"]),
        "vote": droop_mv(step_pc["vote"], stats["vote"]["cap_pf"]),
        "block": droop_mv(logic_pc, stats["block"]["cap_pf"]),
    }

    # Bins over their share
    tolerance = cells[LARGEST_DECAP]["area"]
    excess = [(bin_area[number] - entry["share"] * entry["free_um2"], number) for number, entry in enumerate(bins)]
    over = sorted((item for item in excess if item[0] > tolerance), reverse=True)
    worst = max(excess)[0]

    # Decap of the placing stage against the final layout
    missing = sorted(set(placed) - set(final))
    added = sorted(set(final) - set(placed))
    moved = sorted(name for name in set(placed) & set(final) if moved_between(placed[name], placed_units,
                                                                          final[name], units))
    unlocked = sorted(name for name, entry in final.items() if entry[1] != LOCKED_STATUS)

    # ---- Output
    print("Decap report")
    print(f"  final DEF     {options.final_def} ({len(final)} decap)")
    print(f"  placed DEF    {options.placed} ({len(placed)} decap)")
    print(f"  bins          {options.bins} ({len(bins)} bins)")
    print(f"  power         {options.power} ({total_cells} instances)")
    print(f"  cells         {options.cells} ({CAP_CORNER})")
    print(f"  droop budget  {SUPPLY_V:g} V, {CLOCK_HZ / 1e6:g} MHz, {DROOP_V * 1000:g} mV")

    print(ruled("Switched charge"))
    rows = [("group", "instances", "power_mW", "cycle_pC", "step_pC", "required_pF")]
    rows.append(("block", total_cells, f"{1e3 * sum(power for _, power in groups.values()):.3f}",
                 f"{total_pc:.2f}", "-", "-"))
    rows.append(("SRAM macros", groups["sram"][0], f"{1e3 * groups['sram'][1]:.3f}", f"{cycle_pc['sram']:.2f}",
                 "-", "-"))
    rows.append(("logic without SRAM", total_cells - groups["sram"][0],
                 f"{1e3 * (sum(power for _, power in groups.values()) - groups['sram'][1]):.3f}",
                 f"{logic_pc:.2f}", "-", "-"))
    for group, label in (("clock", "clock tree"), ("vote", "vote array")):
        rows.append((label, groups[group][0], f"{1e3 * groups[group][1]:.3f}", f"{cycle_pc[group]:.2f}",
                     f"{step_pc[group]:.2f}", f"{required_pf[group]:.1f}"))
    print("\n".join(aligned(rows)))

    print(ruled("Decap by class"))
    rows = [("class", "bins", "share", "free_um2") + tuple(master.replace("sg13g2_", "") for master in masters)
            + ("decap_um2", "of_free", "placed_pF", "required_pF", "droop_mV")]
    for name in CLASSES + ("block",):
        group = stats[name]
        shares = group["shares"]
        share = "-" if not shares else (f"{next(iter(shares)):.3f}" if len(shares) == 1 else "mixed")
        of_free = f"{100.0 * group['area'] / group['free']:.2f}%" if group["free"] > 0 else "-"
        required = f"{required_pf[name]:.1f}" if name in required_pf else "-"
        shown = "-" if name not in droop else ("inf" if math.isinf(droop[name]) else f"{droop[name]:.1f}")
        rows.append((name, group["bins"], share, f"{group['free']:.1f}")
                    + tuple(group["count"][master] for master in masters)
                    + (f"{group['area']:.1f}", of_free, f"{group['cap_pf']:.1f}", required, shown))
    print("\n".join(aligned(rows)))
    bins_area = sum(entry["decap_um2"] for entry in bins)
    placed_area = sum(cells[entry[0]]["area"] for entry in placed.values())
    print(f"decap area in the bins file {bins_area:.1f} um2, in the placed DEF {placed_area:.1f} um2")

    if over:
        print(ruled("Bins over their share"))
        rows = [("x0_um", "y0_um", "class", "share", "free_um2", "decap_um2", "over_um2")]
        for amount, number in over[:10]:
            entry = bins[number]
            rows.append((f"{entry['x0_um']:.2f}", f"{entry['y0_um']:.2f}", entry["class"], f"{entry['share']:.3f}",
                         f"{entry['free_um2']:.1f}", f"{bin_area[number]:.1f}", f"{amount:.1f}"))
        print("\n".join(aligned(rows)))
        if len(over) > 10:
            print(f"... and {len(over) - 10} more")
    for label, names in (("in keepout bins", keepout), ("reaching into keepout bins", reaching),
                         ("outside the bins", outside), ("missing", missing), ("added", added), ("moved", moved),
                         ("not locked", unlocked)):
        if names:
            print(f"decap {label}: {len(names)}, {' '.join(names[:5])}{' ...' if len(names) > 5 else ''}")

    print(ruled("Verdict"))
    keepout_bins = stats["keepout"]["bins"]
    checks = [
        ("keepout bins", not keepout, f"{len(keepout)} decap in {keepout_bins} bins", "none"),
        ("bin share", not over, f"{len(over)} bins over, worst {worst:+.1f} um2",
         f"within {tolerance:.2f} um2 of share"),
        ("binned", not outside, f"{len(outside)} decap outside the bins", "none"),
        ("decap kept", not (missing or added or moved),
         f"{len(missing)} missing, {len(added)} added, {len(moved)} moved", "none, against the placing stage"),
        ("decap locked", not unlocked, f"{len(final) - len(unlocked)} of {len(final)} {LOCKED_STATUS}", "all"),
        ("clock droop", droop["clock"] <= DROOP_V * 1000, show_mv(droop["clock"]),
         f"under {DROOP_V * 1000:g} mV"),
        ("vote droop", droop["vote"] <= DROOP_V * 1000, show_mv(droop["vote"]), f"under {DROOP_V * 1000:g} mV"),
    ]
    for name, passed, measured, target in checks:
        print(f"{'PASS' if passed else 'FAIL'}  {name:<14}{measured:<38}{target}")
    failed = sum(1 for check in checks if not check[1])
    if failed:
        print(f"DECAP_REPORT FAIL {failed} of {len(checks)} checks")
        return 1
    print(f"DECAP_REPORT PASS {len(checks)} checks")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="final_def", required=True, help="final DEF")
    parser.add_argument("--placed", required=True, help="DEF of the stage that placed the decap")
    parser.add_argument("--bins", required=True, help="bins table of the decap stage")
    parser.add_argument("--power", required=True, help="sign-off power table by instance, or a group table")
    parser.add_argument("--groups-out", help="write the power by group to this table, and stop")
    parser.add_argument("--cells", required=True, help="decap cell table")
    options = parser.parse_args()
    try:
        return report(options)
    except InputError as error:
        print(f"DECAP_REPORT FAIL input: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
