#!/usr/bin/env python3
# ==============================================================================
# check_dropin.py : abstract and timing models against an earlier release
# ==============================================================================

import argparse
import os
import re
import sys
from decimal import Decimal, InvalidOperation

from check_timing_model import ParseError, numbers, lookup, parse

TOP = 'myrtle_vfi'
CORNERS = ('slow', 'typ', 'fast')
LIMIT_CORNER = 'slow'

# Supply taps of the chip's TopMetal2 straps
TAP_COUNT = 5
TAP_OFFSET = Decimal('10')
TAP_LAYER = 'TopMetal1'


# ==============================================================================
# Abstract
# ==============================================================================

# Antenna figures describe the block's own wiring, which a new layout changes, so they are read and not compared.
PIN_IGNORED = ('ANTENNA',)


def statements(path):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split('#', 1)[0].strip()
            if text:
                yield f"{path}:{number}", text.rstrip(';').split()


def to_grid(text, units, where):
    try:
        value = Decimal(text) * units
    except InvalidOperation:
        raise ParseError(f"{where}: {text!r} is no number")
    if value != value.to_integral_value():
        raise ParseError(f"{where}: {text} lies off the {units} per um database grid")
    return int(value)


def read_abstract(path):
    abstract = {'units': None, 'macro': None, 'class': None, 'foreign': None, 'origin': ('0', '0'),
                'size': None, 'pins': {}, 'obstructions': {}}
    state = 'outside'
    pin = port = layer = None

    def rect(words, where):
        if len(words) != 5 or layer is None or abstract['units'] is None:
            raise ParseError(f"{where}: cannot read {' '.join(words)!r}")
        xl, yl, xh, yh = (to_grid(value, abstract['units'], where) for value in words[1:5])
        return layer, (min(xl, xh), min(yl, yh), max(xl, xh), max(yl, yh))

    for where, words in statements(path):
        keyword = words[0]
        if state == 'outside':
            if keyword in ('VERSION', 'BUSBITCHARS', 'DIVIDERCHAR'):
                pass
            elif keyword == 'UNITS':
                state = 'units'
            elif keyword == 'MACRO' and abstract['macro'] is None and len(words) == 2:
                abstract['macro'] = words[1]
                state = 'macro'
            elif words == ['END', 'LIBRARY']:
                state = 'done'
            else:
                raise ParseError(f"{where}: cannot read {' '.join(words)!r}")
        elif state == 'units':
            if words[:2] == ['DATABASE', 'MICRONS'] and len(words) == 3:
                abstract['units'] = int(words[2])
            elif words == ['END', 'UNITS']:
                state = 'outside'
            else:
                raise ParseError(f"{where}: cannot read {' '.join(words)!r}")
        elif state == 'macro':
            if keyword == 'CLASS':
                abstract['class'] = ' '.join(words[1:])
            elif keyword == 'FOREIGN':
                abstract['foreign'] = ' '.join(words[1:])
            elif keyword == 'ORIGIN' and len(words) == 3:
                abstract['origin'] = tuple(words[1:3])
            elif keyword == 'SIZE' and len(words) == 4 and words[2] == 'BY':
                abstract['size'] = (words[1], words[3])
            elif keyword == 'PIN' and len(words) == 2:
                if words[1] in abstract['pins']:
                    raise ParseError(f"{where}: pin {words[1]} given twice")
                pin = {'direction': None, 'use': 'SIGNAL', 'shape': None, 'ports': []}
                abstract['pins'][words[1]] = pin
                state = 'pin'
            elif keyword == 'OBS':
                state = 'obstruction'
                layer = None
            elif words == ['END', abstract['macro']]:
                state = 'outside'
            else:
                raise ParseError(f"{where}: cannot read {' '.join(words)!r}")
        elif state == 'pin':
            if keyword in ('DIRECTION', 'USE', 'SHAPE') and len(words) == 2:
                pin[keyword.lower()] = words[1]
            elif keyword.startswith(PIN_IGNORED):
                pass
            elif keyword == 'PORT':
                port = []
                pin['ports'].append(port)
                layer = None
                state = 'port'
            elif keyword == 'END' and len(words) == 2 and words[1] in abstract['pins']:
                state = 'macro'
            else:
                raise ParseError(f"{where}: cannot read {' '.join(words)!r}")
        elif state in ('port', 'obstruction'):
            if keyword == 'LAYER' and len(words) == 2:
                layer = words[1]
            elif keyword == 'RECT':
                shape = rect(words, where)
                if state == 'port':
                    port.append(shape)
                else:
                    abstract['obstructions'].setdefault(shape[0], []).append(shape[1])
            elif words == ['END']:
                state = 'pin' if state == 'port' else 'macro'
            else:
                raise ParseError(f"{where}: cannot read {' '.join(words)!r}")
        else:
            raise ParseError(f"{where}: text after END LIBRARY")
    if state not in ('outside', 'done') or abstract['macro'] is None:
        raise ParseError(f"{path}: no complete macro")
    if abstract['size'] is None or abstract['units'] is None:
        raise ParseError(f"{path}: no SIZE or no database units")
    for name, pin in abstract['pins'].items():
        if not pin['ports'] or not all(pin['ports']):
            raise ParseError(f"{path}: pin {name} has an empty or missing PORT")
    return abstract


def microns(value, units):
    return f"{Decimal(value) / units:f}"


def box_text(shape, units):
    layer, box = shape
    return f"{layer} ({' '.join(microns(value, units) for value in box)})"


def port_key(port):
    return tuple(sorted(port))


def tap_points(abstract):
    width, height = (Decimal(value) for value in abstract['size'])
    points = []
    for index in range(TAP_COUNT):
        centre = (2 * index + 1) * width / 10
        points.append((index, 'VDD', centre - TAP_OFFSET, height / 2))
        points.append((index, 'VSS', centre + TAP_OFFSET, height / 2))
    return points


def strap_at(abstract, rail, x, y):
    units = abstract['units']
    pin = abstract['pins'].get(rail)
    if pin is None:
        return None
    found = [shape for port in pin['ports'] for shape in port if shape[0] == TAP_LAYER
             and shape[1][0] <= x * units <= shape[1][2] and shape[1][1] <= y * units <= shape[1][3]]
    return found[0] if len(found) == 1 else None


def compare_abstracts(reference, views, faults):
    units = reference['units']
    print("Abstract")
    print(f"  {'item':<16} {'release':<28} {'views':<28} result")
    items = [('database units', reference['units'], views['units']),
             ('macro', reference['macro'], views['macro']),
             ('class', reference['class'], views['class']),
             ('foreign', reference['foreign'], views['foreign']),
             ('origin', ' '.join(reference['origin']), ' '.join(views['origin'])),
             ('size', ' x '.join(reference['size']), ' x '.join(views['size'])),
             ('pins', len(reference['pins']), len(views['pins']))]
    for item, before, after in items:
        same = str(before) == str(after)
        print(f"  {item:<16} {str(before):<28} {str(after):<28} {'equal' if same else 'FAIL'}")
        if not same:
            faults.append(f"abstract {item} is {after}, release {before}")
    if reference['units'] != views['units']:
        return

    # Pin set
    for name in sorted(set(reference['pins']) - set(views['pins'])):
        faults.append(f"pin {name} is missing from the views")
    for name in sorted(set(views['pins']) - set(reference['pins'])):
        faults.append(f"pin {name} is not in the release")

    # Pins one by one
    changed = {'signal': 0, 'supply': 0}
    for name in sorted(set(reference['pins']) & set(views['pins'])):
        before = reference['pins'][name]
        after = views['pins'][name]
        kind = 'supply' if before['use'] in ('POWER', 'GROUND') else 'signal'
        faults_before = len(faults)
        for attribute in ('direction', 'use', 'shape'):
            if before[attribute] != after[attribute]:
                faults.append(f"pin {name} {attribute} is {after[attribute]}, release {before[attribute]}")
        old_ports = sorted(port_key(port) for port in before['ports'])
        new_ports = sorted(port_key(port) for port in after['ports'])
        if old_ports != new_ports:
            old_shapes = [shape for port in old_ports for shape in port]
            new_shapes = [shape for port in new_ports for shape in port]
            gone = [shape for shape in old_shapes if shape not in new_shapes]
            added = [shape for shape in new_shapes if shape not in old_shapes]
            if len(gone) == 1 and len(added) == 1 and gone[0][0] == added[0][0]:
                dx = Decimal(added[0][1][0] - gone[0][1][0]) / units
                dy = Decimal(added[0][1][1] - gone[0][1][1]) / units
                faults.append(f"pin {name} moved by ({dx:f}, {dy:f}) um: {box_text(added[0], units)}, "
                              f"release {box_text(gone[0], units)}")
            elif not gone and not added:
                faults.append(f"pin {name} groups its shapes into {len(new_ports)} ports, release {len(old_ports)}")
            else:
                faults.append(f"pin {name} has {len(gone)} shapes of the release missing and {len(added)} new, "
                              f"first {box_text((gone or added)[0], units)}")
        if len(faults) > faults_before:
            changed[kind] += 1
    signal = sum(1 for pin in reference['pins'].values() if pin['use'] not in ('POWER', 'GROUND'))
    supply = {name: sum(len(port) for port in pin['ports'])
              for name, pin in reference['pins'].items() if pin['use'] in ('POWER', 'GROUND')}
    print(f"  {'signal pins':<16} {signal:<28} {str(changed['signal']) + ' changed':<28} "
          f"{'equal' if not changed['signal'] else 'FAIL'}")
    shapes = ', '.join(f"{name} {count}" for name, count in sorted(supply.items()))
    print(f"  {'supply shapes':<16} {shapes:<28} {str(changed['supply']) + ' pins changed':<28} "
          f"{'equal' if not changed['supply'] else 'FAIL'}")
    layers = sorted(set(reference['obstructions']) | set(views['obstructions']))
    same = all(sorted(reference['obstructions'].get(layer, [])) == sorted(views['obstructions'].get(layer, []))
               for layer in layers)
    print(f"  {'obstructions':<16} {str(len(layers)) + ' layers':<28} {'':<28} "
          f"{'equal' if same else 'differ, not judged'}")

    # Supply taps
    print()
    print(f"  {'tap':<4} {'rail':<5} {'x um':>9} {'y um':>8}  {'release strap':<40} result")
    for index, rail, x, y in tap_points(reference):
        before = strap_at(reference, rail, x, y)
        after = strap_at(views, rail, x, y)
        if before is None:
            faults.append(f"tap {index} {rail}: the release has no single {TAP_LAYER} strap at ({x}, {y})")
            result = 'FAIL'
        elif after != before:
            shown = box_text(after, units) if after else 'none'
            faults.append(f"tap {index} {rail}: strap {shown}, release {box_text(before, units)}")
            result = 'FAIL'
        else:
            result = 'equal'
        shown = box_text(before, units) if before else 'none'
        print(f"  {index:<4} {rail:<5} {x:>9.3f} {y:>8.3f}  {shown:<40} {result}")


# ==============================================================================
# Timing models
# ==============================================================================

DELAYS = {'rising_edge': 'rising', 'falling_edge': 'falling'}
CONSTRAINTS = {'setup_rising', 'setup_falling', 'hold_rising', 'hold_falling'}
TREES = {'min_clock_tree_path', 'max_clock_tree_path'}
CLOCK_CHECKS = {'min_pulse_width', 'minimum_period'}


def value_of(table, templates, point, path):
    if table.names == ['scalar']:
        return numbers(table.complex['values'], path, 'values')[0][0]
    return lookup(table, templates, point, path)


def model_arcs(path, slew, load):
    library = parse(path)
    templates = {group.names[0]: group for group in library.groups if group.kind == 'lu_table_template'}
    cells = library.children('cell')
    if len(cells) != 1 or cells[0].names != [TOP]:
        raise ParseError(f"{path}: expected the one cell {TOP}")
    pins = []
    for group in cells[0].groups:
        if group.kind == 'pin':
            pins.append(group)
        elif group.kind == 'bus':
            pins.extend(group.children('pin'))
    point = {'related_pin_transition': slew, 'constrained_pin_transition': slew,
             'input_net_transition': slew, 'total_output_net_capacitance': load}
    ports = {}
    arcs = {}
    for pin in pins:
        name = pin.names[0]
        direction = pin.attributes.get('direction')
        if direction not in ('input', 'output') or name in ports:
            raise ParseError(f"{path}: pin {name} has direction {direction} or is given twice")
        ports[name] = 'clock' if pin.attributes.get('clock') == 'true' else direction
        for timing in pin.children('timing'):
            kind = timing.attributes.get('timing_type')
            clock = timing.attributes.get('related_pin', name)
            if kind in TREES:
                tables = {'rise': 'cell_rise', 'fall': 'cell_fall'}
                role = kind.split('_')[0] + '_tree'
                if timing.attributes.get('timing_sense') == 'negative_unate':
                    role += '_inverted'
            elif kind in CLOCK_CHECKS:
                tables = {'rise': 'rise_constraint', 'fall': 'fall_constraint'}
                role = kind
            elif kind in CONSTRAINTS:
                tables = {'rise': 'rise_constraint', 'fall': 'fall_constraint'}
                role = kind
            elif kind in DELAYS:
                tables = {'rise': 'cell_rise', 'fall': 'cell_fall'}
                role = ('early_' if 'sdf_cond' in timing.attributes else 'late_') + DELAYS[kind]
            else:
                raise ParseError(f"{path}: pin {name} has an arc of type {kind}, which this check cannot read")
            for data, table_kind in tables.items():
                found = timing.children(table_kind)
                if len(found) > 1:
                    raise ParseError(f"{path}: pin {name} {kind} to {clock} has {len(found)} {table_kind} tables")
                if not found:
                    continue
                key = (name, clock, role, data)
                if key in arcs:
                    raise ParseError(f"{path}: pin {name} has two {role} {data} arcs to {clock}")
                arcs[key] = value_of(found[0], templates, point, path)
    if not arcs:
        raise ParseError(f"{path}: no timing arcs")
    return ports, arcs


# The views give the chip no port register insertion of its own. The output port registers' insertion reaches it
# inside the clock-to-output arcs of out_*, so those arcs are held to the insertion limit as well.
def arc_class(key):
    port, clock, role, _ = key
    if role.endswith(('_tree', '_tree_inverted')):
        return 'insertion'
    if port.startswith('out_') and clock == 'clk' and role.startswith(('early_', 'late_')):
        return 'output register'
    if role in CLOCK_CHECKS:
        return 'clock check'
    return 'port'


def family(port):
    return re.sub(r'\[\d+\]$', '', port)


def compare_models(corner, reference_path, views_path, options, faults):
    reference_ports, reference = model_arcs(reference_path, options.slew, options.load)
    views_ports, views = model_arcs(views_path, options.slew, options.load)
    judged = corner == LIMIT_CORNER
    limit = options.limit

    # Ports and arc sets
    for name in sorted(set(reference_ports) | set(views_ports)):
        before = reference_ports.get(name, 'missing')
        after = views_ports.get(name, 'missing')
        if before != after:
            faults.append(f"{corner}: port {name} is {after} in the views, {before} in the release")
    for key in sorted(set(reference) - set(views)):
        faults.append(f"{corner}: {' '.join(key)} is missing from the views")
    for key in sorted(set(views) - set(reference)):
        faults.append(f"{corner}: {' '.join(key)} is not in the release")
    common = sorted(set(reference) & set(views))

    print(f"Timing model, {corner} corner, at {options.slew} ns input transition and {options.load} pF load")
    limit_text = f"{limit * 1000:.0f}" if judged else '-'

    # Clock ports
    print(f"  {'port':<6} {'arc':<26} {'release ns':>10} {'views ns':>9} {'change ps':>9} {'limit ps':>8}  result")
    for key in common:
        if arc_class(key) not in ('insertion', 'clock check'):
            continue
        port, _, role, data = key
        change = views[key] - reference[key]
        over = arc_class(key) == 'insertion' and judged and abs(change) > limit
        result = 'FAIL' if over else ('pass' if arc_class(key) == 'insertion' and judged else 'shown')
        shown_limit = limit_text if arc_class(key) == 'insertion' else '-'
        print(f"  {port:<6} {role + ' ' + data:<26} {reference[key]:10.4f} {views[key]:9.4f} "
              f"{change * 1000:9.1f} {shown_limit:>8}  {result}")
        if over:
            faults.append(f"{corner}: {port} {role} {data} insertion moved by {change * 1000:.1f} ps "
                          f"({reference[key]:.4f} to {views[key]:.4f} ns)")

    # Port arcs by group
    groups = {}
    for key in common:
        kind = arc_class(key)
        if kind in ('insertion', 'clock check'):
            continue
        port, clock, role, data = key
        change = views[key] - reference[key]
        groups.setdefault((family(port), clock, role), []).append((abs(change), change, port, data, kind))
        if kind == 'output register' and judged and abs(change) > limit:
            faults.append(f"{corner}: {port} {role} {data} from {clock} moved by {change * 1000:.1f} ps "
                          f"({reference[key]:.4f} to {views[key]:.4f} ns)")
    print()
    print(f"  {'ports':<14} {'clock':<5} {'arc':<14} {'arcs':>4} {'worst ps':>8} {'at':<20} {'limit ps':>8}  result")
    for (name, clock, role), rows in sorted(groups.items()):
        _, change, port, data, kind = max(rows)
        held = kind == 'output register' and judged
        over = held and any(size > limit for size, *_ in rows)
        result = 'FAIL' if over else ('pass' if held else 'shown')
        print(f"  {name:<14} {clock:<5} {role:<14} {len(rows):4} {change * 1000:8.1f} {port + ' ' + data:<20} "
              f"{limit_text if held else '-':>8}  {result}")
    changes = [views[key] - reference[key] for key in common]
    print(f"  {len(common)} arcs compared, largest change {max(changes, key=abs) * 1000:.1f} ps")


# ==============================================================================
# Verdict
# ==============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--release', required=True, help='folder of the earlier release views')
    parser.add_argument('--views', required=True, help='folder of the views under test')
    parser.add_argument('--slew', type=float, required=True)
    parser.add_argument('--load', type=float, required=True)
    parser.add_argument('--limit', type=float, default=0.1, help='insertion limit, ns')
    options = parser.parse_args()
    print(f"Drop-in check of {options.views} against {options.release}")
    print()

    faults = []
    try:
        compare_abstracts(read_abstract(os.path.join(options.release, f'{TOP}.lef')),
                          read_abstract(os.path.join(options.views, f'{TOP}.lef')), faults)
    except (OSError, ParseError) as error:
        faults.append(f"abstract: {error}")
    for corner in CORNERS:
        print()
        try:
            compare_models(corner, os.path.join(options.release, f'{TOP}_{corner}.lib'),
                           os.path.join(options.views, f'{TOP}_{corner}.lib'), options, faults)
        except (OSError, ParseError, KeyError, IndexError, ValueError) as error:
            faults.append(f"{corner}: {error}")

    print()
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"DROPIN {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
