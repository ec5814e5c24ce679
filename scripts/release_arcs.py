#!/usr/bin/env python3
# ==============================================================================
# release_arcs.py : an earlier release's out_* clock-to-output arcs, for the port match
# ==============================================================================

import argparse
import sys

from check_dropin import model_arcs
from check_timing_model import ParseError


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--release', required=True, help="the earlier release's slow timing model")
    parser.add_argument('--slew', type=float, required=True)
    parser.add_argument('--load', type=float, required=True)
    options = parser.parse_args()
    try:
        _, arcs = model_arcs(options.release, options.slew, options.load)
    except (OSError, ParseError) as error:
        print(f"release_arcs: {error}", file=sys.stderr)
        return 1
    rows = 0
    for (port, clock, role, data), value in sorted(arcs.items()):
        if port.startswith('out_') and clock == 'clk' and role == 'late_rising':
            print(f"{port}\t{data}\t{value:.5f}")
            rows += 1
    if not rows:
        print(f"release_arcs: {options.release} has no out_* clock-to-output arcs", file=sys.stderr)
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
