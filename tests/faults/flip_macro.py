#!/usr/bin/env python3
# ==============================================================================
# flip_macro.py : change one macro's orientation in a DEF
# ==============================================================================
import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Give one placed component another orientation in a DEF, in place. "
                                                 "Used only to plant faults in a copy of the build.")
    parser.add_argument("def_file")
    parser.add_argument("instance")
    parser.add_argument("orientation", choices=["N", "S", "E", "W", "FN", "FS", "FE", "FW"])
    args = parser.parse_args()

    text = open(args.def_file).read()
    pattern = re.compile(r"^(\s*- %s \S+ .*?\+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )(\S+)" % re.escape(args.instance),
                         re.M)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        print("flip_macro: %s placed %d times" % (args.instance, len(found)), file=sys.stderr)
        return 2
    match = found[0]
    text = text[:match.start(2)] + args.orientation + text[match.end(2):]
    # A new file, so that a build copied by links keeps its original
    with open(args.def_file + ".fault", "w") as out:
        out.write(text)
    os.replace(args.def_file + ".fault", args.def_file)
    print("fault: %s turned from %s to %s" % (args.instance, match.group(2), args.orientation))
    return 0


if __name__ == "__main__":
    sys.exit(main())
