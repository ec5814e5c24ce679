#!/usr/bin/env python3
# ==============================================================================
# check_timing_model.py : Liberty model against port timing
# ==============================================================================

import argparse
import re
import sys


class ParseError(Exception):
    pass


# ---- Liberty reader -----------------------------------------------------------
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokens(text, path):
    position = 0
    line = 1
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ParseError(f"{path}:{line}: unreadable text {text[position:match.start()][:40]!r}")
        word = match.group()
        position = match.end()
        if not (word.isspace() or word.startswith('/*') or word == '\\\n'):
            yield word.strip('"') if word.startswith('"') else word, line
        line += word.count('\n')
    if position != len(text):
        raise ParseError(f"{path}:{line}: unreadable text at the end")


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse(path):
    with open(path) as handle:
        stream = list(tokens(handle.read(), path))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            raise ParseError(f"{path}: file ends inside a group")
        word, line = stream[position]
        if expected is not None and word != expected:
            raise ParseError(f"{path}:{line}: expected {expected!r}, found {word!r}")
        position += 1
        return word, line

    def arguments():
        values = []
        take('(')
        while stream[position][0] != ')':
            word, _ = take()
            if word != ',':
                values.append(word)
        take(')')
        return values

    def body(group):
        take('{')
        while stream[position][0] != '}':
            name, line = take()
            following = stream[position][0]
            if following == ':':
                take(':')
                value, _ = take()
                take(';')
                group.attributes[name] = value
            elif following == '(':
                values = arguments()
                if stream[position][0] == '{':
                    child = Group(name, values)
                    body(child)
                    group.groups.append(child)
                else:
                    take(';')
                    group.complex[name] = values
            else:
                raise ParseError(f"{path}:{line}: cannot read statement {name!r}")
        take('}')

    name, line = take()
    if name != 'library':
        raise ParseError(f"{path}:{line}: expected a library group, found {name!r}")
    library = Group(name, arguments())
    body(library)
    if position != len(stream):
        raise ParseError(f"{path}: text after the library group")
    return library


def numbers(values, path, what):
    try:
        return [[float(item) for item in row.split(',')] for row in values]
    except ValueError:
        raise ParseError(f"{path}: {what} holds a value that is no number")


def locate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    for index in range(len(axis) - 1):
        if value <= axis[index + 1] or index == len(axis) - 2:
            low, high = axis[index], axis[index + 1]
            return index, index + 1, (value - low) / (high - low)


def lookup(table, templates, point, path):
    template = templates.get(table.names[0]) if table.names else None
    if template is None:
        raise ParseError(f"{path}: table template {table.names} is not defined")
    variables = [template.attributes[key] for key in ('variable_1', 'variable_2') if key in template.attributes]
    axes = []
    for number, variable in enumerate(variables, 1):
        source = table.complex.get(f'index_{number}', template.complex.get(f'index_{number}'))
        if source is None:
            raise ParseError(f"{path}: table has no index_{number}")
        axes.append(numbers(source, path, f'index_{number}')[0])
    values = numbers(table.complex['values'], path, 'values')
    coordinates = [point[variable] for variable in variables]
    if len(axes) == 1:
        low, high, fraction = locate(axes[0], coordinates[0])
        row = values[0]
        return row[low] + fraction * (row[high] - row[low])
    row_low, row_high, row_fraction = locate(axes[0], coordinates[0])
    column_low, column_high, column_fraction = locate(axes[1], coordinates[1])

    def along(row):
        return values[row][column_low] + column_fraction * (values[row][column_high] - values[row][column_low])
    return along(row_low) + row_fraction * (along(row_high) - along(row_low))


# ---- Model arcs ---------------------------------------------------------------
# Delay groups with an sdf_cond hold the early times, those without the late ones.
CONSTRAINTS = {'setup_rising', 'setup_falling', 'hold_rising', 'hold_falling'}
DELAYS = {'rising_edge': 'rising', 'falling_edge': 'falling'}
CLOCK_CHECKS = {'min_pulse_width', 'minimum_period', 'min_clock_tree_path', 'max_clock_tree_path'}


def model_arcs(path, slew, load):
    library = parse(path)
    templates = {group.names[0]: group for group in library.groups if group.kind == 'lu_table_template'}
    cells = library.children('cell')
    if len(cells) != 1:
        raise ParseError(f"{path}: expected one cell, found {len(cells)}")
    pins = []
    for group in cells[0].groups:
        if group.kind == 'pin':
            pins.append(group)
        elif group.kind == 'bus':
            pins.extend(group.children('pin'))
    ports = {}
    arcs = {}
    point = {'related_pin_transition': slew, 'constrained_pin_transition': slew,
             'input_net_transition': slew, 'total_output_net_capacitance': load}
    for pin in pins:
        name = pin.names[0]
        direction = pin.attributes.get('direction')
        if direction not in ('input', 'output'):
            raise ParseError(f"{path}: pin {name} has direction {direction}")
        ports[name] = direction
        for timing in pin.children('timing'):
            kind = timing.attributes.get('timing_type')
            clock = timing.attributes.get('related_pin')
            if kind in CLOCK_CHECKS:
                ports[name] = 'clock'
                continue
            if kind in CONSTRAINTS:
                tables = {'rise': 'rise_constraint', 'fall': 'fall_constraint'}
                role = kind
            elif kind in DELAYS:
                tables = {'rise': 'cell_rise', 'fall': 'cell_fall'}
                role = ('early_' if 'sdf_cond' in timing.attributes else 'late_') + DELAYS[kind]
            else:
                raise ParseError(f"{path}: pin {name} has an arc of type {kind}, which this check cannot compare")
            if not any(timing.children(table_kind) for table_kind in tables.values()):
                raise ParseError(f"{path}: pin {name} {kind} to {clock} has no table")
            for data, table_kind in tables.items():
                found = timing.children(table_kind)
                if not found:
                    continue
                if len(found) > 1:
                    raise ParseError(f"{path}: pin {name} {kind} to {clock} has {len(found)} {table_kind} tables")
                key = (name, clock, role, data)
                if key in arcs:
                    raise ParseError(f"{path}: pin {name} has two {role} arcs to {clock}")
                arcs[key] = lookup(found[0], templates, point, path)
    return ports, arcs


# ---- Reference arcs -----------------------------------------------------------
def reference_arcs(path):
    ports = {}
    arcs = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'port' and len(fields) == 3:
                ports[fields[1]] = fields[2]
            elif fields[0] == 'arc' and len(fields) == 6:
                key = tuple(fields[1:5])
                if key in arcs:
                    raise ParseError(f"{path}:{number}: arc listed twice")
                try:
                    arcs[key] = float(fields[5])
                except ValueError:
                    raise ParseError(f"{path}:{number}: value is no number")
            else:
                raise ParseError(f"{path}:{number}: cannot read line {line.strip()[:60]!r}")
    if not ports:
        raise ParseError(f"{path}: no ports listed")
    return ports, arcs


# ---- Comparison ---------------------------------------------------------------
def compare(corner, model_path, reference_path, options):
    faults = []
    model_ports, model = model_arcs(model_path, options.slew, options.load)
    reference_ports, reference = reference_arcs(reference_path)
    for name in sorted(set(model_ports) | set(reference_ports)):
        if name not in model_ports:
            faults.append(f"{corner}: port {name} is missing from the model")
        elif name not in reference_ports:
            faults.append(f"{corner}: port {name} of the model is not in the netlist")
        elif model_ports[name] != reference_ports[name]:
            faults.append(f"{corner}: port {name} is {model_ports[name]} in the model and "
                          f"{reference_ports[name]} in the netlist")
    for key in sorted(set(model) | set(reference)):
        if key not in model:
            faults.append(f"{corner}: {' '.join(key)} is timed in the netlist but has no arc in the model")
        elif key not in reference:
            faults.append(f"{corner}: {' '.join(key)} has an arc in the model but no timed path in the netlist")
    rows = []
    for key in sorted(set(model) & set(reference)):
        expected = reference[key]
        difference = model[key] - expected
        allowed = max(options.tolerance * abs(expected), options.floor)
        rows.append((abs(difference) / allowed, key, model[key], expected, difference))
        if abs(difference) > allowed:
            faults.append(f"{corner}: {' '.join(key)} model {model[key]:.4f} ns, netlist {expected:.4f} ns")
    rows.sort(key=lambda row: -row[0])
    print(f"{corner}: {len(model_ports)} ports, {len(rows)} arcs compared at {options.slew} ns and "
          f"{options.load} pF")
    print(f"  {'port':<20} {'clock':<5} {'arc':<14} {'data':<4} {'model ns':>9} {'netlist ns':>10} "
          f"{'diff ps':>8} {'of limit':>8}")
    for ratio, key, value, expected, difference in rows[:options.worst]:
        port, clock, role, data = key
        print(f"  {port:<20} {clock:<5} {role:<14} {data:<4} {value:9.4f} {expected:10.4f} "
              f"{difference * 1000:8.1f} {ratio:8.2f}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--corner', nargs=3, action='append', required=True,
                        metavar=('NAME', 'MODEL', 'REFERENCE'))
    parser.add_argument('--slew', type=float, required=True)
    parser.add_argument('--load', type=float, required=True)
    parser.add_argument('--tolerance', type=float, default=0.02)
    parser.add_argument('--floor', type=float, default=0.002)
    parser.add_argument('--worst', type=int, default=5)
    options = parser.parse_args()
    faults = []
    for corner, model_path, reference_path in options.corner:
        try:
            faults += compare(corner, model_path, reference_path, options)
        except (OSError, ParseError, KeyError) as error:
            faults.append(f"{corner}: {error}")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"timing model check: {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
