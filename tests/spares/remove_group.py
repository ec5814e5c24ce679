#!/usr/bin/env python3
# ==============================================================================
# remove_group.py : copy of a layout without one spare group
# ==============================================================================
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import spare_report


def busiest_group(def_file, lefs):
    """The group nearest to the most logic cells, the lowest index on a tie."""
    cells = spare_report.read_lef(lefs)
    layout = spare_report.Layout(def_file)
    groups, _ = spare_report.spare_groups(layout, cells, spare_report.MIX)
    logic = [name for name, component in layout.components.items()
             if spare_report.classify(name, component["master"], cells) == "logic"]
    centres = spare_report.group_centres(layout, cells, groups)
    served, _, _ = spare_report.nearest_groups(layout, cells, centres, logic)
    if not served:
        raise spare_report.ParseError("%s has no placed spare group near any logic cell" % def_file)
    count, group = max((count, -g) for g, count in served.items())
    return -group, count


def main():
    parser = argparse.ArgumentParser(description="Copy of a layout without one spare group.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--group", type=int, help="group to remove; the busiest group by default")
    parser.add_argument("--lef", action="append")
    args = parser.parse_args()

    try:
        if args.group is None:
            group, served = busiest_group(args.def_file, args.lef or [spare_report.default_lef()])
        else:
            group, served = args.group, None
    except spare_report.ParseError as error:
        print("remove_group: %s" % error)
        return 1

    # ---- Copy ---------------------------------------------------------------------
    # Statements are kept or dropped whole. The group's pins are also cut from any net outside the group.
    own = re.compile(r"^spare_%d_" % group)
    member = re.compile(r"\( (spare_%d_\S+) \S+ \) ?" % group)
    removed = {"COMPONENTS": 0, "NETS": 0}
    section = None
    statement = []
    body = []
    with open(args.def_file) as handle:
        for line in handle:
            words = line.split()
            if section is None:
                body.append(line)
                if words and words[0] in removed:
                    section = words[0]
                    header = len(body) - 1
                continue
            if not statement and words[:2] == ["END", section]:
                declared = int(body[header].split()[1])
                body[header] = "%s %d ;\n" % (section, declared - removed[section])
                body.append(line)
                section = None
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            name = statement[0].split()[1]
            if own.match(name):
                removed[section] += 1
            else:
                if section == "NETS":
                    statement = [member.sub("", text) for text in statement]
                body.extend(statement)
            statement = []
    if not removed["COMPONENTS"]:
        print("remove_group: %s has no cells of spare group %d" % (args.def_file, group))
        return 1
    with open(args.out, "w") as handle:
        handle.writelines(body)
    print("remove_group: group %d removed (%d cells, %d nets)%s, written to %s"
          % (group, removed["COMPONENTS"], removed["NETS"],
             "" if served is None else ", nearest group of %d logic cells" % served, args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
