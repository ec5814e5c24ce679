#!/usr/bin/env python3
# ==============================================================================
# refill_decap.py : routed DEF with its decap refilled as plain fill
# ==============================================================================
import argparse
import os
import sys

DECAP_PREFIX = "sg13g2_decap_"
FILL_MASTERS = ["sg13g2_fill_8", "sg13g2_fill_4", "sg13g2_fill_2", "sg13g2_fill_1"]
FILL_PREFIX  = "FILLER_REFILL_"


def fill_widths(lef_path):
    widths = {}
    macro = None
    with open(lef_path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) > 1:
                macro = words[1]
            elif words[:1] == ["SIZE"] and len(words) >= 4 and macro:
                widths[macro] = float(words[1])
    return widths


def placement(statement):
    for index in range(3, len(statement) - 6):
        if statement[index] == "+" and statement[index + 1] in ("PLACED", "FIXED", "COVER"):
            if statement[index + 2] == "(" and statement[index + 5] == ")":
                return int(statement[index + 3]), int(statement[index + 4]), statement[index + 6]
    raise ValueError(f"cannot read the placement of {statement[1]}")


# ---- Refill -------------------------------------------------------------------
# Each decap cell gives way to the widest fill cells first, from its left edge, as the fill step does in a gap.
def refill(statement, widths, units, serial):
    master = statement[2]
    x, y, orientation = placement(statement)
    remaining = round(widths[master] * units)
    lines = []
    for fill in FILL_MASTERS:
        width = round(widths[fill] * units)
        while remaining >= width:
            lines.append(f"    - {FILL_PREFIX}{serial + len(lines)} {fill} + SOURCE DIST + PLACED ( {x} {y} ) "
                         f"{orientation} ;\n")
            x += width
            remaining -= width
    if remaining:
        raise ValueError(f"{statement[1]}: {master} is no whole number of fill sites")
    return lines


def rewrite(source, target, widths, count):
    """Copy a DEF, refilling its decap. Returns the decap cells refilled, found and the fill cells written."""
    units = None
    for line in source:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        if words[:1] == ["COMPONENTS"]:
            break
        target.write(line)
    else:
        raise ValueError("no COMPONENTS section")
    if units is None:
        raise ValueError("no UNITS before COMPONENTS")

    # Components, one statement at a time
    statements = []
    statement, text = [], ""
    for line in source:
        if line.split()[:2] == ["END", "COMPONENTS"]:
            break
        statement += line.split()
        text += line
        if statement and statement[-1] == ";":
            statements.append((statement, text))
            statement, text = [], ""
    else:
        raise ValueError("no END COMPONENTS")

    lines = []
    found = refilled = fills = 0
    for statement, text in statements:
        if statement[2].startswith(DECAP_PREFIX):
            found += 1
            if count is None or refilled < count:
                if statement[2] not in widths:
                    raise ValueError(f"no size for {statement[2]}")
                new = refill(statement, widths, units, fills)
                lines += new
                fills += len(new)
                refilled += 1
                continue
        lines.append(text)
    if refilled == 0 or (count is not None and refilled < count):
        raise ValueError(f"{found} decap cells, {count or 'one or more'} wanted")

    target.write(f"COMPONENTS {len(lines)} ;\n")
    target.writelines(lines)
    target.write("END COMPONENTS\n")
    for line in source:
        target.write(line)
    return refilled, found, fills


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="routed DEF")
    parser.add_argument("target", help="DEF to write, which may be the source")
    parser.add_argument("--count", type=int, help="refill only the first COUNT decap cells")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2",
                                                      "libs.ref", "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"))
    options = parser.parse_args()

    partial = options.target + ".new"
    try:
        widths = fill_widths(options.lef)
        missing = [fill for fill in FILL_MASTERS if fill not in widths]
        if missing:
            raise ValueError(f"no size for {' '.join(missing)} in {options.lef}")
        with open(options.source) as source, open(partial, "w") as target:
            refilled, found, fills = rewrite(source, target, widths, options.count)
        os.replace(partial, options.target)
    except (OSError, ValueError, IndexError) as error:
        if os.path.exists(partial):
            os.remove(partial)
        print(f"refill_decap: {options.source}: {error}")
        return 1
    print(f"refill_decap: {refilled} of {found} decap cells replaced by {fills} fill cells in {options.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
