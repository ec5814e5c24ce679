#!/usr/bin/env python3
# ==============================================================================
# sdf_sim.py : simulation copy of the STA's delay file
# ==============================================================================
"""Writes the copy of an SDF file that the timed netlist simulation reads.

The STA's file is kept as written. The copy differs from it in three ways, each
counted in the report:

* SRAM read through the BIST clock. The Liberty times A_DOUT only from A_CLK
  (B_DOUT from B_CLK), but A_BIST_CLK shares A_CLK's net, and the model's own
  BIST-clock path would otherwise keep its 1.0 ns default, so every IOPATH from
  a functional clock is repeated for the BIST clock of the same port.
* SRAM check conditions. The STA puts each check's condition on both the data
  and the clock event, while the model qualifies the clock event alone, and
  the byte-mask checks of the Liberty hold under read or write access where
  the model checks them under write access only. The data-side condition is
  dropped and the clock-side condition set to the model's own.
* Asynchronous inputs. The checks on the exemption list (synchroniser first
  stages, both stages of each reset synchroniser) are left out, so they keep
  the model's zero limits, which never fire.

The fault options plant one timing fault each for the bad cases of the timed
runs.
"""

import argparse
import re
import sys
from collections import Counter

SRAM_PREFIX = "RM_IHPSG13_"
CHECK_RE = re.compile(r"^(\s*)\((SETUP|HOLD|SETUPHOLD|RECOVERY|REMOVAL|RECREM)\s+(.*)\)\s*$")
PORT_RE = re.compile(r"\s*(\(COND\s+(\S+)\s+)?(?:\((posedge|negedge)\s+([^\s()]+)\)|([^\s()]+))\)?")
IOPATH_RE = re.compile(r"^(\s*)\(IOPATH\s+(\S+)\s+(\S+)\s+(.*)\)\s*$")
TRIPLE_RE = re.compile(r"\(([-0-9.]*):([-0-9.]*):([-0-9.]*)\)")
MODEL_CHECK_RE = re.compile(r"\$setuphold\s*\(\s*posedge\s+(\w+)\s*&&&\s*(\w+)\s*,\s*(?:posedge|negedge)\s+(\w+)")


# ==============================================================================
# Inputs
# ==============================================================================

def model_conditions(paths):
    """(cell, clock pin, data pin) -> the model's condition on the clock event."""
    conditions = {}
    for path in paths:
        text = open(path).read()
        for module in re.finditer(r"module\s+(\w+)(.*?)endmodule", text, re.S):
            body = module.group(2)
            if "`ifdef FUNCTIONAL" in body:
                body = body.split("`else", 1)[1]
            for clock, condition, data in MODEL_CHECK_RE.findall(body):
                conditions[(module.group(1), clock, data)] = condition
    if not conditions:
        sys.exit("sdf_sim: no conditional checks found in the SRAM models")
    return conditions


def read_exemptions(path):
    rows = set()
    if not path:
        return rows
    for line in open(path):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 3:
            sys.exit(f"sdf_sim: {path}: unreadable row: {line.rstrip()}")
        rows.add((fields[0], fields[1]))
    return rows


def sdf_name(instance):
    """Netlist instance name as the STA writes it with the divider '.'."""
    return re.sub(r"([.\[\]$])", r"\\\1", instance)


def bit_base(pin):
    return re.sub(r"\[\d+\]$", "", pin)


# ==============================================================================
# Faults
# ==============================================================================

def shift_triple(text, amount):
    def shifted(match):
        values = []
        for value in match.groups():
            values.append("" if value == "" else f"{float(value) + amount:.4f}")
        return "(" + ":".join(values) + ")"
    return TRIPLE_RE.sub(shifted, text)


def parse_fault(text, kind):
    parts = text.rsplit(":", 1)
    if len(parts) != 2:
        sys.exit(f"sdf_sim: {kind} takes TARGET:NS, not {text}")
    return parts[0], float(parts[1])


# ==============================================================================
# Copy
# ==============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("sdf")
    parser.add_argument("out")
    parser.add_argument("--models", nargs="+", required=True, help="SRAM model files")
    parser.add_argument("--exemptions", help="instance, check, reason (TSV)")
    parser.add_argument("--report", required=True)
    parser.add_argument("--no-bist-read", action="store_true", help="leave the BIST-clock read at the model default")
    parser.add_argument("--iopath-delay", action="append", default=[],
                        help="INSTANCE/FROM/TO:NS adds NS to that IOPATH (TO may end in [*])")
    parser.add_argument("--wire-delay", action="append", default=[],
                        help="INSTANCE.PIN:NS adds NS to the INTERCONNECT into that pin")
    args = parser.parse_args()

    conditions = model_conditions(args.models)
    exemptions = read_exemptions(args.exemptions)
    exempt_by_instance = {}
    for instance, check in exemptions:
        exempt_by_instance.setdefault(sdf_name(instance), set()).add(check)

    iopath_faults = [parse_fault(text, "--iopath-delay") for text in args.iopath_delay]
    wire_faults = [parse_fault(text, "--wire-delay") for text in args.wire_delay]
    wire_targets = {}
    for text, (target, amount) in zip(args.wire_delay, wire_faults):
        name, pin = target.rsplit(".", 1)
        wire_targets[sdf_name(name) + "." + pin] = (text, amount)

    counts = Counter()
    seen_exempt = set()
    planted = Counter()
    cell = None
    instance = None
    out = open(args.out, "w")
    with open(args.sdf) as source:
        for line in source:
            stripped = line.strip()
            if stripped.startswith("(CELLTYPE"):
                cell = stripped.split('"')[1]
            elif stripped.startswith("(INSTANCE"):
                instance = stripped[len("(INSTANCE"):].rstrip(")").strip()

            # ---- Faults on delays ------------------------------------------------
            if stripped.startswith("(INTERCONNECT") and wire_targets:
                fields = stripped.split()
                if len(fields) > 2 and fields[2] in wire_targets:
                    text, amount = wire_targets[fields[2]]
                    line = "    " + " ".join(fields[:3]) + " " + shift_triple(" ".join(fields[3:]), amount) + "\n"
                    planted[text] += 1

            match = IOPATH_RE.match(line)
            if match and instance is not None:
                indent, source_pin, target_pin, values = match.groups()
                for text, (target, amount) in zip(args.iopath_delay, iopath_faults):
                    name, start, end = target.split("/")
                    if sdf_name(name) == instance and start == source_pin and \
                            (end == target_pin or (end.endswith("[*]") and bit_base(target_pin) == end[:-3])):
                        values = shift_triple(values, amount)
                        planted[text] += 1
                line = f"{indent}(IOPATH {source_pin} {target_pin} {values})\n"
                out.write(line)

                # ---- BIST-clock read -------------------------------------------------
                if cell and cell.startswith(SRAM_PREFIX) and not args.no_bist_read and \
                        re.fullmatch(r"[AB]_CLK", source_pin):
                    out.write(f"{indent}(IOPATH {source_pin[0]}_BIST_CLK {target_pin} {values})\n")
                    counts["BIST-clock read paths added"] += 1
                continue

            match = CHECK_RE.match(line)
            if match and instance is not None:
                indent, kind, rest = match.groups()

                # ---- Exemptions --------------------------------------------------
                exempt = exempt_by_instance.get(instance)
                if exempt:
                    data = PORT_RE.match(rest)
                    pin = (data.group(4) or data.group(5)) if data else ""
                    group = {"SETUP": "setuphold", "HOLD": "setuphold", "SETUPHOLD": "setuphold",
                             "RECOVERY": "recrem", "REMOVAL": "recrem", "RECREM": "recrem"}[kind]
                    if f"{group} {pin}" in exempt:
                        counts[f"exempt {group} checks left out"] += 1
                        seen_exempt.add((instance, f"{group} {pin}"))
                        continue

                # ---- SRAM conditions ---------------------------------------------
                if cell and cell.startswith(SRAM_PREFIX):
                    data = PORT_RE.match(rest)
                    clock = PORT_RE.match(rest, data.end()) if data else None
                    if not data or not clock:
                        sys.exit(f"sdf_sim: unreadable SRAM check: {stripped}")
                    data_port = data.group(4) or data.group(5)
                    data_pin = bit_base(data_port)
                    clock_pin = clock.group(4) or clock.group(5)
                    tail = rest[clock.end():]
                    wanted = conditions.get((cell, clock_pin, data_pin))
                    if data.group(2):
                        counts["SRAM data-side conditions dropped"] += 1
                    if clock.group(2) and clock.group(2) != wanted:
                        counts[f"SRAM condition {clock.group(2)} set to {wanted} on {data_pin}"] += 1
                    if wanted is None and clock.group(2):
                        sys.exit(f"sdf_sim: {cell} has no conditional check of {data_pin} at {clock_pin}")
                    clock_port = f"({clock.group(3)} {clock_pin})" if clock.group(3) else clock_pin
                    data_text = f"({data.group(3)} {data_port})" if data.group(3) else data_port
                    clock_text = f"(COND {wanted} {clock_port})" if clock.group(2) else clock_port
                    line = f"{indent}({kind} {data_text} {clock_text}{tail})\n"
            out.write(line)
    out.close()

    missing = sorted({(sdf_name(instance), check) for instance, check in exemptions} - seen_exempt)
    unplanted = [text for text in args.iopath_delay + args.wire_delay if not planted[text]]
    with open(args.report, "w") as report:
        report.write(f"# Generated by scripts/sdf_sim.py from {args.sdf}\n")
        for key, value in sorted(counts.items()):
            report.write(f"{key}\t{value}\n")
        for key, value in sorted(planted.items()):
            report.write(f"fault {key}\t{value} entries\n")
        for instance, check in missing:
            report.write(f"MISSING exemption {instance} {check}\n")
        for text in unplanted:
            report.write(f"MISSING fault {text}\n")
    if missing or unplanted:
        sys.exit(f"sdf_sim: {len(missing)} exemptions and {len(unplanted)} faults matched nothing, see {args.report}")


if __name__ == "__main__":
    main()
