#!/usr/bin/env python3
# ==============================================================================
# macro_count.py : SRAM energy counted from workload enable states
# ==============================================================================

import argparse
import re
import sys
from collections import defaultdict

STATE_PINS = ["MEN", "WEN", "REN", "BIST_MEN", "BIST_WEN", "BIST_REN"]
ACCESS_STATES = ["000", "001", "010", "011", "100", "101", "110", "111"]
PORTS = ["A", "B"]


def fail(message):
    print(f"macro_count: {message}", file=sys.stderr)
    sys.exit(1)


# ---- Liberty reader ------------------------------------------------------------

TOKEN = re.compile(r'\n|[ \t\r]+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokens(text):
    """Tokens, with a newline token where a statement may end without its semicolon."""
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token == "\n":
            yield token
        elif not (token[0] in " \t\r" or token.startswith("/*") or token.startswith("//") or token == "\\\n"):
            yield token


def significant(stream):
    for token in stream:
        if token != "\n":
            return token
    fail("Liberty: file ends inside a group")


def parse_group(stream, name, args):
    """Read the body of a group up to its closing brace."""
    group = {"name": name, "args": args, "attrs": {}, "groups": []}
    while True:
        key = significant(stream)
        if key == "}":
            return group
        if key == ";":
            continue
        mark = significant(stream)
        if mark == ":":
            value = []
            for token in stream:
                if token == ";" or (token == "\n" and value):
                    break
                if token != "\n":
                    value.append(token)
            group["attrs"][key] = " ".join(value).strip('"')
            continue
        if mark != "(":
            fail(f"Liberty: unexpected '{mark}' after '{key}'")
        inner = []
        for token in stream:
            if token == ")":
                break
            if token not in (",", "\n"):
                inner.append(token.strip('"'))
        after = significant(stream)
        if after == "{":
            group["groups"].append(parse_group(stream, key, inner))
        else:
            group["attrs"].setdefault(key, inner)
            if after == "}":
                return group
            if after != ";":
                fail(f"Liberty: ';' expected after {key}(...), found '{after}'")


def read_liberty(path):
    with open(path) as handle:
        stream = tokens(handle.read())
    for token in stream:
        if token == "library":
            significant(stream)
            name = significant(stream).strip('"')
            significant(stream)
            if significant(stream) != "{":
                fail(f"{path}: library group expected")
            return parse_group(stream, "library", [name])
    fail(f"{path}: no library group")


def scalar(group, path):
    if "values" not in group["attrs"]:
        fail(f"{path}: power table without values")
    if group["args"] and group["args"][0] != "scalar":
        fail(f"{path}: power table '{group['args'][0]}' is not scalar; only scalar energies are read")
    values = group["attrs"]["values"]
    numbers = [float(value) for value in ",".join(values).split(",") if value.strip()]
    if len(numbers) != 1:
        fail(f"{path}: power table with {len(numbers)} values")
    return numbers[0]


def cell_power(path):
    """Per cell: leakage in W, and per pin its direction and (when, rise_pj, fall_pj) groups."""
    library = read_liberty(path)
    attrs = library["attrs"]
    load_unit = attrs.get("capacitive_load_unit", [])
    if [unit.lower() for unit in load_unit] != ["1", "pf"] or attrs.get("voltage_unit") != "1V":
        fail(f"{path}: energy unit is not pF x V^2 (capacitive_load_unit {load_unit}, voltage_unit "
             f"{attrs.get('voltage_unit')})")
    leakage_units = {"1nW": 1e-9, "1uW": 1e-6, "1mW": 1e-3, "1pW": 1e-12}
    leakage_unit = leakage_units.get(attrs.get("leakage_power_unit"))
    if leakage_unit is None:
        fail(f"{path}: leakage_power_unit {attrs.get('leakage_power_unit')} not known")

    cells = {}
    for cell in library["groups"]:
        if cell["name"] != "cell":
            continue
        if "cell_leakage_power" not in cell["attrs"]:
            fail(f"{path}: cell {cell['args'][0]} has no cell_leakage_power")
        pins = {}

        def visit(group, direction):
            direction = group["attrs"].get("direction", direction)
            if group["name"] in ("pin", "bus"):
                for name in group["args"]:
                    base = name.split("[")[0]
                    entry = pins.setdefault(base, {"direction": direction, "power": []})
                    entry["direction"] = direction or entry["direction"]
                    for power in group["groups"]:
                        if power["name"] != "internal_power":
                            continue
                        tables = {table["name"]: table for table in power["groups"]}
                        rise = scalar(tables["rise_power"], path) if "rise_power" in tables else 0.0
                        fall = scalar(tables["fall_power"], path) if "fall_power" in tables else 0.0
                        entry["power"].append((power["attrs"].get("when", ""), rise, fall))
            for inner in group["groups"]:
                if inner["name"] in ("pin", "bus"):
                    visit(inner, direction)

        for group in cell["groups"]:
            visit(group, None)
        cells[cell["args"][0]] = {
            "leakage_w": float(cell["attrs"]["cell_leakage_power"]) * leakage_unit,
            "pins": pins,
        }
    return cells


# ---- When expressions ----------------------------------------------------------

def evaluate(expression, values):
    """A Liberty boolean: names, !, ', &, *, space, |, +, ^ and parentheses."""
    text = re.sub(r"([A-Za-z_][A-Za-z0-9_\[\]]*)'", r"!\1", expression)
    parts = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[!&|*+^()]|\S", text)
    position = 0

    def peek():
        return parts[position] if position < len(parts) else None

    def take():
        nonlocal position
        position += 1
        return parts[position - 1]

    def primary():
        token = take()
        if token == "!":
            return not primary()
        if token == "(":
            value = either()
            if take() != ")":
                fail(f"when '{expression}': ')' expected")
            return value
        if token in ("0", "1"):
            return token == "1"
        if token not in values:
            fail(f"when '{expression}': pin {token} is not one of the counted enables")
        return values[token]

    def both():
        value = primary()
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                take()
            value = primary() and value
        return value

    def either():
        value = both()
        while peek() in ("|", "+", "^"):
            operator = take()
            right = both()
            value = (value != right) if operator == "^" else (value or right)
        return value

    result = either()
    if position != len(parts):
        fail(f"when '{expression}': cannot read past '{parts[position]}'")
    return result


def energy_pj(groups, port, state, edge, pin):
    """Energy of one edge of a pin in one enable state: the one group whose condition holds."""
    values = {f"{port}_{name}": bit == "1" for name, bit in zip(STATE_PINS, state)}
    matched = [group for group in groups if not group[0] or evaluate(group[0], values)]
    if len(matched) > 1:
        fail(f"{port}_{pin}: {len(matched)} internal_power conditions hold in state {state}")
    if not matched:
        return 0.0
    return matched[0][1] if edge == "rise" else matched[0][2]


# ---- Simulation log -------------------------------------------------------------

def read_log(path, prefix):
    ports = {}
    counts = defaultdict(int)
    verdict = None
    figure = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if line.startswith("BENCH "):
                verdict = line.strip()
            elif fields[0] == "FIGURE" and len(fields) == 3 and fields[1] == "field_cycles":
                figure = int(fields[2])
            elif fields[0] == "MACRO_PORT":
                if len(fields) != 10:
                    fail(f"{path}: cannot read '{line.strip()}'")
                instance = monitor_instance(fields[1], prefix, path)
                ports[(instance, fields[2])] = {"width": int(fields[3]), "first": float(fields[5]),
                                                "last": float(fields[7]), "end": float(fields[9])}
            elif fields[0] == "MACRO_COUNT":
                if len(fields) != 7 or fields[4] not in ("rise", "fall") or not re.fullmatch(r"[01]{6}", fields[5]):
                    fail(f"{path}: cannot read '{line.strip()}'")
                instance = monitor_instance(fields[1], prefix, path)
                counts[(instance, fields[2], fields[3], fields[4], fields[5])] += int(fields[6])
    if verdict != "BENCH PASS":
        fail(f"{path}: the workload run did not pass ({verdict or 'no verdict'})")
    if not ports:
        fail(f"{path}: no MACRO_PORT lines; was the monitor compiled in?")
    return ports, counts, figure


def monitor_instance(path_name, prefix, log):
    if not path_name.startswith(prefix) or ".u_power_monitor_" not in path_name:
        fail(f"{log}: monitor {path_name} is not under {prefix}")
    return path_name[len(prefix):].rsplit(".u_power_monitor_", 1)[0]


# ---- Count ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="SRAM energy counted from the workload's enable states")
    parser.add_argument("log", help="simulation log of the workload with the macro monitor")
    parser.add_argument("--liberty", action="append", required=True, help="macro Liberty at the power corner")
    parser.add_argument("--instance-prefix", default="myrtle_vfi_tb.dut.")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        cells.update(cell_power(path))

    ports, counts, figure = read_log(arguments.log, arguments.instance_prefix)

    ends = {round(port["end"], 3) for port in ports.values()}
    if len(ends) != 1:
        fail(f"monitors end at different times: {sorted(ends)}")
    workload_ns = ends.pop()

    # cell of each instance, from the ports that the monitor saw
    instances = defaultdict(dict)
    for (instance, port), info in ports.items():
        instances[instance][port] = info
    cell_by_shape = {}
    for name, cell in cells.items():
        shape = tuple(sorted(port for port in PORTS if f"{port}_CLK" in cell["pins"]))
        cell_by_shape[shape] = name
    rows = []
    for instance in sorted(instances, key=natural):
        shape = tuple(sorted(instances[instance]))
        cell_name = cell_by_shape.get(shape)
        if cell_name is None:
            fail(f"{instance}: no Liberty cell has ports {shape}")
        rows.append((instance, cell_name))

    # energy by instance
    table = []
    for instance, cell_name in rows:
        cell = cells[cell_name]
        clock_pj = 0.0
        pins_pj = 0.0
        access = {}
        for port in PORTS:
            if port not in instances[instance]:
                continue
            liberty_inputs = {pin[2:] for pin, entry in cell["pins"].items()
                              if pin.startswith(f"{port}_") and entry["direction"] == "input"}
            for pin, entry in cell["pins"].items():
                if not pin.startswith(f"{port}_") or entry["direction"] == "input":
                    continue
                if any(rise or fall for _, rise, fall in entry["power"]):
                    fail(f"{cell_name}: output {pin} has internal energy, which the monitor does not count")
            counted_pins = {"CLK", "BIST_CLK", "MEN", "WEN", "REN", "DLY", "BIST_EN", "BIST_MEN", "BIST_WEN",
                            "BIST_REN", "ADDR", "DIN", "BM", "BIST_ADDR", "BIST_DIN", "BIST_BM"}
            if liberty_inputs != counted_pins:
                fail(f"{cell_name} port {port}: Liberty inputs {sorted(liberty_inputs ^ counted_pins)} "
                     "differ from the monitored pins")
            for state in ACCESS_STATES:
                access[(port, state)] = sum(count for key, count in counts.items()
                                            if key[:3] == (instance, port, "CLK") and key[4][:3] == state)
            for (name, count_port, pin, edge, state), count in counts.items():
                if name != instance or count_port != port:
                    continue
                energy = energy_pj(cell["pins"][f"{port}_{pin}"]["power"], port, state, edge, pin) * count
                if pin in ("CLK", "BIST_CLK"):
                    clock_pj += energy
                else:
                    pins_pj += energy
        dynamic_mw = (clock_pj + pins_pj) / workload_ns
        leakage_mw = cell["leakage_w"] * 1e3
        table.append((instance, cell_name, access, clock_pj, pins_pj, dynamic_mw, leakage_mw))

    # ---- Table ----
    columns = ["instance", "cell"] + [f"{port}_{state}" for port in PORTS for state in ACCESS_STATES] + \
              ["clock_nj", "pins_nj", "dynamic_mw", "leakage_mw", "total_mw"]
    with open(arguments.output, "w") as out:
        out.write(f"# Generated by scripts/macro_count.py from {arguments.log}; do not edit.\n")
        out.write(f"# Liberty: {' '.join(arguments.liberty)}\n")
        out.write(f"# workload_ns {workload_ns:.3f}\n")
        if figure is not None:
            out.write(f"# field_cycles {figure}\n")
        out.write("# A_mwr, B_mwr: rising clock edges of the port with MEN, WEN, REN = m, w, r\n")
        out.write("\t".join(columns) + "\n")
        for instance, cell_name, access, clock_pj, pins_pj, dynamic_mw, leakage_mw in table:
            states = [str(access[(port, state)]) if (port, state) in access else "-"
                      for port in PORTS for state in ACCESS_STATES]
            out.write("\t".join([instance, cell_name] + states +
                                [f"{clock_pj / 1e3:.3f}", f"{pins_pj / 1e3:.3f}", f"{dynamic_mw:.6f}",
                                 f"{leakage_mw:.6f}", f"{dynamic_mw + leakage_mw:.6f}"]) + "\n")

    # ---- Sums by cell ----
    print(f"workload {workload_ns:.1f} ns" + (f", field_cycles {figure}" if figure is not None else ""))
    print(f"{'cell':<34} {'count':>5} {'writes':>9} {'reads':>9} {'clock mW':>9} {'pins mW':>8} "
          f"{'leak mW':>8} {'total mW':>9}")
    for cell_name in sorted(cells):
        group = [row for row in table if row[1] == cell_name]
        if not group:
            continue
        writes = sum(row[2].get((port, state), 0) for row in group for port in PORTS for state in ("110", "111"))
        reads = sum(row[2].get((port, state), 0) for row in group for port in PORTS for state in ("101", "111"))
        clock_mw = sum(row[3] for row in group) / workload_ns
        pins_mw = sum(row[4] for row in group) / workload_ns
        leakage_mw = sum(row[6] for row in group)
        print(f"{cell_name:<34} {len(group):>5} {writes:>9} {reads:>9} {clock_mw:>9.3f} {pins_mw:>8.3f} "
              f"{leakage_mw:>8.3f} {clock_mw + pins_mw + leakage_mw:>9.3f}")
    print(f"{'all macros':<34} {len(table):>5} {'':>9} {'':>9} {'':>9} {'':>8} {'':>8} "
          f"{sum(row[5] + row[6] for row in table):>9.3f}")


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


if __name__ == "__main__":
    main()
