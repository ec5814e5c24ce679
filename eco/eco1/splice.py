#!/usr/bin/env python3
# ==============================================================================
# splice.py : eco1 routes and fill into the release DEF
# ==============================================================================
import argparse
import re
import sys

SECTION = re.compile(r"^(VIAS|COMPONENTS|PINS|SPECIALNETS|NETS|FILLS) (\d+) ;$")


def sections(path):
    """Lines of a DEF, with the start and end line of each counted section."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    spans = {}
    start = None
    for index, line in enumerate(lines):
        match = SECTION.match(line)
        if match:
            start = (match.group(1), index)
        elif start and line == "END " + start[0]:
            spans[start[0]] = (start[1], index)
            start = None
    return lines, spans


def entries(lines, span):
    """Named entries of a section in order, each as its list of lines."""
    items = []
    for line in lines[span[0] + 1:span[1]]:
        if line.startswith("    - "):
            items.append([line])
        elif items:
            items[-1].append(line)
        elif line.strip():
            raise SystemExit("splice.py: line outside an entry: %s" % line)
    return [(item[0].split()[1], item) for item in items]


def pins(item):
    """Connections of a net entry, in order."""
    text = " ".join(item)
    text = text.split(" + ", 1)[0]
    return re.findall(r"\( (\S+) (\S+) \)", text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("scratch")
    parser.add_argument("out")
    parser.add_argument("--nets", required=True, help="file of the nets that the fix changes, one a line")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    base, base_spans = sections(args.base)
    scratch, scratch_spans = sections(args.scratch)
    for name in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "FILLS"):
        if name not in base_spans or name not in scratch_spans:
            raise SystemExit("splice.py: %s section missing" % name)

    # Cells and pins must be exactly those of the release
    for name in ("COMPONENTS", "PINS"):
        first = base[base_spans[name][0]:base_spans[name][1]]
        second = scratch[scratch_spans[name][0]:scratch_spans[name][1]]
        if first != second:
            raise SystemExit("splice.py: %s differ between the release and the routed edit" % name)

    with open(args.nets) as handle:
        changed = [line.strip() for line in handle if line.strip()]

    # Only the changed nets carry wiring in the routed edit, and every other net keeps its pins
    base_nets = entries(base, base_spans["NETS"])
    base_pins = {name: pins(item) for name, item in base_nets}
    routed = {}
    for name, item in entries(scratch, scratch_spans["NETS"]):
        if name in changed:
            routed[name] = item
        elif any("ROUTED" in line for line in item):
            raise SystemExit("splice.py: unchanged net %s carries wiring in the routed edit" % name)
        elif base_pins.get(name) != pins(item):
            raise SystemExit("splice.py: unchanged net %s has other pins in the routed edit" % name)
    missing = sorted(set(changed) - set(routed))
    if missing:
        raise SystemExit("splice.py: changed nets missing from the routed edit: %s" % missing[:5])

    known = {name for name, _ in base_nets}
    nets = []
    replaced = 0
    for name, item in base_nets:
        if name in routed:
            nets.extend(routed[name])
            replaced += 1
        else:
            nets.extend(item)
    added = [name for name in changed if name not in known]
    for name in added:
        nets.extend(routed[name])

    # Vias that the router defined for the new wires join the release's
    base_vias = entries(base, base_spans["VIAS"])
    via_names = {name for name, _ in base_vias}
    vias = [line for _, item in base_vias for line in item]
    new_vias = [(name, item) for name, item in entries(scratch, scratch_spans["VIAS"]) if name not in via_names]
    for _, item in new_vias:
        vias.extend(item)

    fills = scratch[scratch_spans["FILLS"][0] + 1:scratch_spans["FILLS"][1]]
    fill_count = int(SECTION.match(scratch[scratch_spans["FILLS"][0]]).group(2))

    out = []
    position = 0
    replacements = [("VIAS", vias, len(base_vias) + len(new_vias)),
                     ("NETS", nets, len(base_nets) + len(added)),
                     ("FILLS", fills, fill_count)]
    for name, lines, header in sorted(replacements, key=lambda item: base_spans[item[0]][0]):
        start, end = base_spans[name]
        out.extend(base[position:start])
        out.append("%s %d ;" % (name, header))
        out.extend(lines)
        position = end
    out.extend(base[position:])
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))

    base_fills = int(SECTION.match(base[base_spans["FILLS"][0]]).group(2))
    with open(args.summary, "w") as handle:
        handle.write("nets_replaced        %d\n" % replaced)
        handle.write("nets_added           %d\n" % len(added))
        handle.write("vias_added           %d\n" % len(new_vias))
        handle.write("fill_entries_before  %d\n" % base_fills)
        handle.write("fill_entries_after   %d\n" % fill_count)


if __name__ == "__main__":
    main()
