#!/usr/bin/env python3
# ==============================================================================
# check_lef.py : pin edges and layers of the abstract
# ==============================================================================

import argparse
import fnmatch
import re
import sys

EDGE_TOLERANCE = 0.001


class ParseError(Exception):
    pass


# ---- LEF reader ---------------------------------------------------------------
# Only the statements of an abstract are read. Any other statement inside the macro stops the check.
PIN_STATEMENTS = ('DIRECTION', 'USE', 'SHAPE', 'ANTENNA')


def statements(path):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split('#', 1)[0].strip()
            if text:
                yield number, text.rstrip(';').split()


def read_macro(path):
    macro = {'size': None, 'pins': {}, 'obstructions': {}}
    state = 'outside'
    pin = None
    layer = None
    for number, words in statements(path):
        keyword = words[0]
        where = f"{path}:{number}"
        if state == 'outside':
            if keyword == 'MACRO':
                state = 'macro'
            elif keyword in ('VERSION', 'BUSBITCHARS', 'DIVIDERCHAR', 'UNITS', 'DATABASE', 'END'):
                pass
            else:
                raise ParseError(f"{where}: cannot read {' '.join(words)!r}")
        elif state == 'macro':
            if keyword == 'SIZE':
                macro['size'] = (float(words[1]), float(words[3]))
            elif keyword in ('FOREIGN', 'CLASS', 'ORIGIN', 'SYMMETRY', 'SITE'):
                pass
            elif keyword == 'PIN':
                pin = {'direction': None, 'use': 'SIGNAL', 'shapes': []}
                macro['pins'][words[1]] = pin
                state = 'pin'
            elif keyword == 'OBS':
                state = 'obstruction'
            elif keyword == 'END':
                state = 'done'
            else:
                raise ParseError(f"{where}: cannot read {' '.join(words)!r}")
        elif state == 'pin':
            if keyword == 'DIRECTION':
                pin['direction'] = words[1]
            elif keyword == 'USE':
                pin['use'] = words[1]
            elif keyword == 'PORT':
                state = 'port'
            elif keyword == 'END':
                state = 'macro'
            elif keyword.startswith(PIN_STATEMENTS):
                pass
            else:
                raise ParseError(f"{where}: cannot read {' '.join(words)!r}")
        elif state in ('port', 'obstruction'):
            if keyword == 'LAYER':
                layer = words[1]
                if state == 'obstruction':
                    macro['obstructions'].setdefault(layer, [])
            elif keyword == 'RECT':
                if layer is None:
                    raise ParseError(f"{where}: rectangle without a layer")
                try:
                    box = tuple(float(value) for value in words[1:5])
                except ValueError:
                    raise ParseError(f"{where}: cannot read {' '.join(words)!r}")
                if state == 'port':
                    pin['shapes'].append((layer, box))
                else:
                    macro['obstructions'][layer].append(box)
            elif keyword == 'END':
                state = 'pin' if state == 'port' else 'macro'
                layer = None
            else:
                raise ParseError(f"{where}: cannot read {' '.join(words)!r}")
        elif state == 'done':
            if keyword != 'END':
                raise ParseError(f"{where}: cannot read {' '.join(words)!r}")
    if state != 'done' or macro['size'] is None:
        raise ParseError(f"{path}: no complete macro with a SIZE")
    return macro


def edges_of(box, width, height):
    left, bottom, right, top = box
    found = set()
    if abs(left) < EDGE_TOLERANCE:
        found.add('west')
    if abs(right - width) < EDGE_TOLERANCE:
        found.add('east')
    if abs(bottom) < EDGE_TOLERANCE:
        found.add('south')
    if abs(top - height) < EDGE_TOLERANCE:
        found.add('north')
    return found


# ---- Rules --------------------------------------------------------------------
def check(macro, options):
    faults = []
    width, height = macro['size']
    counts = {}
    for name, pin in sorted(macro['pins'].items()):
        if not pin['shapes']:
            faults.append(f"pin {name} has no shape")
            continue
        layers = {layer for layer, _ in pin['shapes']}
        if pin['use'] in ('POWER', 'GROUND'):
            wrong = layers - set(options.supply_layers)
            if wrong:
                faults.append(f"supply pin {name} on layer {', '.join(sorted(wrong))}")
            counts.setdefault(('supply', name), 0)
            counts[('supply', name)] += len(pin['shapes'])
            continue
        wanted = [edge for edge, patterns in options.edge if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        if len(wanted) != 1:
            faults.append(f"pin {name} matches {len(wanted)} edge rules")
            continue
        for layer, box in pin['shapes']:
            if layer not in options.signal_layers:
                faults.append(f"pin {name} on layer {layer}")
            if wanted[0] not in edges_of(box, width, height):
                faults.append(f"pin {name} is not on the {wanted[0]} edge")
        counts.setdefault((wanted[0], ' '.join(sorted(layers))), 0)
        counts[(wanted[0], ' '.join(sorted(layers)))] += 1
    for kind in ('POWER', 'GROUND'):
        if not any(pin['use'] == kind for pin in macro['pins'].values()):
            faults.append(f"no {kind.lower()} pin")
    for layer in options.obstruction_layers:
        boxes = macro['obstructions'].get(layer, [])
        if not boxes:
            faults.append(f"no obstruction on {layer}")
    for layer in options.free_layers:
        if macro['obstructions'].get(layer):
            faults.append(f"obstruction on {layer}, which the chip keeps")
        for name, pin in macro['pins'].items():
            if any(shape_layer == layer for shape_layer, _ in pin['shapes']):
                faults.append(f"pin {name} on {layer}, which the chip keeps")
    return faults, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('lef')
    parser.add_argument('--edge', nargs='+', action='append', required=True, metavar=('EDGE', 'PATTERN'))
    parser.add_argument('--signal-layers', nargs='+', required=True)
    parser.add_argument('--supply-layers', nargs='+', required=True)
    parser.add_argument('--obstruction-layers', nargs='+', required=True)
    parser.add_argument('--free-layers', nargs='+', default=[])
    options = parser.parse_args()
    options.edge = [(rule[0], rule[1:]) for rule in options.edge]
    for edge, patterns in options.edge:
        if edge not in ('north', 'south', 'east', 'west') or not patterns:
            parser.error(f"bad edge rule {edge} {patterns}")
    try:
        macro = read_macro(options.lef)
    except (OSError, ParseError, ValueError, IndexError) as error:
        print(f"FAIL {error}")
        print("abstract check: FAIL")
        return 1
    faults, counts = check(macro, options)
    width, height = macro['size']
    print(f"{options.lef}: {width} x {height} um, {len(macro['pins'])} pins")
    for (group, detail), count in sorted(counts.items()):
        if group == 'supply':
            print(f"  supply {detail:<12} {count} shapes")
        else:
            print(f"  {group:<6} {detail:<20} {count} pins")
    print(f"  obstructions on {' '.join(sorted(macro['obstructions']))}")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"abstract check: {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
