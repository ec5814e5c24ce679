#!/usr/bin/env python3
# ==============================================================================
# fill_rules.py : one-layer fill rules for the eco1 redraw
# ==============================================================================
import json
import os
import sys

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]

source, out_dir = sys.argv[1], sys.argv[2]
with open(source) as handle:
    rules = json.load(handle)
for name in LAYERS:
    if name not in rules["layers"]:
        sys.exit("fill_rules.py: %s has no rules for %s" % (source, name))
    with open(os.path.join(out_dir, "fill_rules_%s.json" % name), "w") as handle:
        json.dump({"layers": {name: rules["layers"][name]}}, handle, indent=4)
        handle.write("\n")
