#!/usr/bin/env python3
# ==============================================================================
# decap_cells.py : supply capacitance of the kit's decap cells
# ==============================================================================
import argparse
import math
import os
import re
import shutil
import subprocess
import sys

CELLS = ["sg13g2_decap_4", "sg13g2_decap_8"]

# Corners of the cell library: name, section of cornerMOSlv.lib, supply (V), temperature (C)
CORNERS = [
    ("typ_1p20V_25C",   "mos_tt", 1.20,  25),
    ("slow_1p08V_125C", "mos_ss", 1.08, 125),
    ("fast_1p32V_m40C", "mos_ff", 1.32, -40),
]
FREQUENCY_HZ = 1e6

# The kit's .spiceinit finds its models through PDK_ROOT and PDK, and loads the OSDI compact models. PDK is set
# here because another kit's name in the environment would make it load nothing.
KIT = "ihp-sg13g2"

RESULT = re.compile(r"^CAPACITANCE (\S+) (\S+)$")


class DeckError(Exception):
    pass


# ---- Kit files ----------------------------------------------------------------
def kit_paths(pdk_root):
    paths = {
        "spiceinit": os.path.join(pdk_root, KIT, "libs.tech", "ngspice", ".spiceinit"),
        "models":    os.path.join(pdk_root, KIT, "libs.tech", "ngspice", "models", "cornerMOSlv.lib"),
        "netlist":   os.path.join(pdk_root, KIT, "libs.ref", "sg13g2_stdcell", "spice", "sg13g2_stdcell.spice"),
        "lef":       os.path.join(pdk_root, KIT, "libs.ref", "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    }
    for path in paths.values():
        if not os.path.isfile(path):
            raise DeckError(f"kit file not found: {path}")
    return paths


def cell_sizes(lef_path, names):
    sizes = {}
    macro = None
    with open(lef_path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro in names and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    missing = [name for name in names if name not in sizes]
    if missing:
        raise DeckError(f"{lef_path}: no SIZE for {' '.join(missing)}")
    return sizes


# ---- Deck ---------------------------------------------------------------------
def write_deck(path, corner, section, supply, temperature):
    lines = [
        f"* supply capacitance of the decap cells, {corner}",
        f".lib cornerMOSlv.lib {section}",
        ".include sg13g2_stdcell.spice",
        f".temp {temperature}",
    ]
    for cell in CELLS:
        lines.append(f"X{cell} supply_{cell} 0 {cell}")
        lines.append(f"V{cell} supply_{cell} 0 dc {supply} ac 1")
    lines += [".control", f"ac lin 1 {FREQUENCY_HZ:g} {FREQUENCY_HZ:g}"]

    # Unit AC drive, so the reactive part of the supply current gives C = -Im(I) / (2 pi f)
    for cell in CELLS:
        lines.append(f"let cap_{cell} = -imag(i(V{cell}))/(2*pi*{FREQUENCY_HZ:g})")
        lines.append(f'echo "CAPACITANCE {cell} $&cap_{cell}"')
    lines += [".endc", ".end"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run_deck(build, deck, pdk_root):
    environment = dict(os.environ, PDK_ROOT=pdk_root, PDK=KIT)
    log_path = os.path.splitext(deck)[0] + ".log"
    try:
        result = subprocess.run(["ngspice", "-b", os.path.basename(deck)], cwd=build, env=environment,
                                capture_output=True, text=True, timeout=300)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise DeckError(f"{deck}: ngspice did not run: {error}")
    output = result.stdout + result.stderr
    with open(log_path, "w") as handle:
        handle.write(output)

    errors = [line.strip() for line in output.splitlines() if re.search(r"error", line, re.IGNORECASE)]
    if result.returncode != 0 or errors:
        detail = errors[0] if errors else f"exit status {result.returncode}"
        raise DeckError(f"{deck}: ngspice failed: {detail} (log {log_path})")

    values = {}
    for line in output.splitlines():
        match = RESULT.match(line.strip())
        if not match:
            continue
        cell, text = match.groups()
        try:
            value = float(text)
        except ValueError:
            raise DeckError(f"{deck}: cannot read the result {line.strip()!r} (log {log_path})")
        if cell in values or cell not in CELLS:
            raise DeckError(f"{deck}: unexpected result {line.strip()!r} (log {log_path})")
        if not math.isfinite(value) or value <= 0:
            raise DeckError(f"{deck}: capacitance of {cell} is {value} F (log {log_path})")
        values[cell] = value
    missing = [cell for cell in CELLS if cell not in values]
    if missing:
        raise DeckError(f"{deck}: no result for {' '.join(missing)} (log {log_path})")
    return values


def simulator_version():
    try:
        result = subprocess.run(["ngspice", "--version"], capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise DeckError(f"ngspice did not run: {error}")
    match = re.search(r"(ngspice-\S+)", result.stdout)
    if result.returncode != 0 or not match:
        raise DeckError("cannot read the ngspice version")
    return match.group(1)


# ---- Table --------------------------------------------------------------------
def write_table(path, sizes, results, version):
    header = ["cell", "width_um", "height_um", "area_um2"]
    for corner, *_ in CORNERS:
        header += [f"{corner}_fF", f"{corner}_fF_per_um2"]
    rows = []
    for cell in CELLS:
        width, height = sizes[cell]
        area = width * height
        row = [cell, f"{width:.2f}", f"{height:.2f}", f"{area:.4f}"]
        for corner, *_ in CORNERS:
            femtofarad = results[corner][cell] * 1e15
            row += [f"{femtofarad:.2f}", f"{femtofarad / area:.3f}"]
        rows.append(row)
    with open(path + ".new", "w") as handle:
        handle.write(f"# Generated by scripts/decap_cells.py (make decap-cells) with {version} from the kit's\n")
        handle.write("# cell netlist, cornerMOSlv.lib and cell LEF; do not edit. Capacitance between VDD and\n")
        handle.write(f"# VSS, small-signal at {FREQUENCY_HZ / 1e6:g} MHz, at these corners:\n")
        for corner, section, supply, temperature in CORNERS:
            handle.write(f"#   {corner:<16}  {section}  {supply:.2f} V  {temperature:>4} C\n")
        handle.write("\t".join(header) + "\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    os.replace(path + ".new", path)
    return header, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, help="folder for the decks and logs")
    parser.add_argument("--out", required=True, help="table to write")
    options = parser.parse_args()
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")

    try:
        paths = kit_paths(pdk_root)
        sizes = cell_sizes(paths["lef"], CELLS)
        version = simulator_version()
        os.makedirs(options.build, exist_ok=True)
        shutil.copyfile(paths["spiceinit"], os.path.join(options.build, ".spiceinit"))

        results = {}
        for corner, section, supply, temperature in CORNERS:
            deck = os.path.join(options.build, f"decap_{corner}.cir")
            write_deck(deck, corner, section, supply, temperature)
            results[corner] = run_deck(options.build, deck, pdk_root)
    except (DeckError, OSError) as error:
        print(f"decap_cells: FAIL {error}")
        return 1

    header, rows = write_table(options.out, sizes, results, version)
    widths = [max(len(header[index]), *(len(row[index]) for row in rows)) for index in range(len(header))]
    for row in [header] + rows:
        print("  ".join(field.ljust(width) for field, width in zip(row, widths)).rstrip())
    print(f"decap_cells: wrote {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
