#!/usr/bin/env python3
# ==============================================================================
# sdf_drop_instance.py : copy of an SDF without one instance's cells
# ==============================================================================
import argparse
import re
import sys

TOKEN = re.compile(r'\\.|"[^"]*"|[()]')


def main():
    parser = argparse.ArgumentParser(description="Copy an SDF, leaving out every CELL of one instance.")
    parser.add_argument("source", help="SDF to copy")
    parser.add_argument("target", help="copy to write")
    parser.add_argument("instance", help="instance name as in the netlist, without escapes")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        text = handle.read()

    # ---- Cell spans --------------------------------------------------------------
    spans = []
    depth = 0
    start = None
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token == "(":
            depth += 1
            if depth == 2 and re.match(r"\(\s*CELL\b", text[match.start():match.start() + 12]):
                start = match.start()
        elif token == ")":
            if depth == 2 and start is not None:
                spans.append((start, match.end()))
                start = None
            depth -= 1

    # ---- Cells of the instance ---------------------------------------------------
    dropped = []
    for first, last in spans:
        found = re.search(r"\(\s*INSTANCE\s+((?:\\.|[^\s()])+)\s*\)", text[first:last])
        if found and re.sub(r"\\(.)", r"\1", found.group(1)) == arguments.instance:
            dropped.append((first, last))
    if not dropped:
        print(f"sdf_drop_instance: {arguments.source} has no CELL for {arguments.instance}")
        return 1

    pieces = []
    position = 0
    for first, last in dropped:
        line_start = text.rfind("\n", 0, first) + 1
        pieces.append(text[position:line_start if not text[line_start:first].strip() else first])
        position = last + 1 if text[last:last + 1] == "\n" else last
    pieces.append(text[position:])
    with open(arguments.target, "w") as handle:
        handle.write("".join(pieces))
    print(f"sdf_drop_instance: left out {len(dropped)} CELL of {arguments.instance}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
