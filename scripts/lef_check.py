#!/usr/bin/env python3
import argparse
import re
import sys

TOLERANCE_UM = 0.001
TOKEN = re.compile(r'[()]|[^\s()]+')


class Unreadable(Exception):
    pass


def fail_to_run(message):
    print(f'FAIL {message}')
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail_to_run(f'{path} cannot be read: {error.strerror}')


# TECHNOLOGY
def read_technology(path):
    """Routing layers in stack order with their widths, and the fixed vias' metal shapes."""
    layers, widths, vias = [], {}, {}
    layer = via = None
    text = re.sub(r'"[^"]*"', '""', read_text(path))
    for line in text.splitlines():
        words = line.split('#')[0].split()
        if not words:
            continue
        if words[0] == 'LAYER' and len(words) == 2 and via is None:
            layer = words[1]
        elif words[0] == 'TYPE' and layer is not None and words[1] == 'ROUTING' and layer not in layers:
            layers.append(layer)
        elif words[0] == 'WIDTH' and layer in layers and layer not in widths and len(words) >= 2:
            widths[layer] = float(words[1])
        elif words[0] == 'VIA' and len(words) >= 2:
            via, layer = words[1], None
            vias[via] = []
        elif via is not None and words[0] == 'LAYER':
            layer = words[1]
        elif via is not None and words[0] == 'RECT' and layer is not None:
            vias[via].append((layer, tuple(float(value) for value in words[1:5])))
        elif via is not None and words[0] == 'END' and words[1:2] == [via]:
            via = layer = None
        elif words[0] == 'END' and len(words) == 2 and words[1] == layer:
            layer = None
    if not layers:
        fail_to_run(f'{path} defines no routing layer')
    return layers, widths, vias


# LEF
def read_lef(path, macro):
    """SIZE, ORIGIN, pins {name: {direction, use, shapes}} and obstructions [(layer, rect)]."""
    current = None
    size, origin, ended = None, (0.0, 0.0), False
    pins, obstructions = {}, []
    pin_name = layer = None
    in_obstruction = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split('#')[0].replace(';', ' ').split()
        if not words:
            continue
        keyword = words[0]
        if keyword == 'MACRO':
            if words[1] == macro and (pins or size):
                fail_to_run(f'{path} defines macro {macro} twice')
            current = words[1]
            continue
        if current != macro:
            continue
        try:
            if keyword == 'SIZE' and pin_name is None:
                size = (float(words[1]), float(words[3]))
            elif keyword == 'ORIGIN' and pin_name is None:
                origin = (float(words[1]), float(words[2]))
            elif keyword == 'PIN':
                pin_name, layer = words[1], None
                pins[pin_name] = {'direction': None, 'use': 'SIGNAL', 'shapes': []}
            elif keyword == 'OBS':
                in_obstruction, layer = True, None
            elif keyword == 'DIRECTION' and pin_name is not None:
                pins[pin_name]['direction'] = words[1]
            elif keyword == 'USE' and pin_name is not None:
                pins[pin_name]['use'] = words[1]
            elif keyword == 'LAYER':
                layer = words[1]
            elif keyword == 'RECT':
                values = words[3:] if words[1] == 'MASK' else words[1:]
                rect = tuple(float(value) for value in values[:4])
                if len(values) != 4 or layer is None:
                    raise ValueError
                if pin_name is not None:
                    pins[pin_name]['shapes'].append((layer, rect))
                elif in_obstruction:
                    obstructions.append((layer, rect))
            elif keyword in ('POLYGON', 'VIA') and (pin_name is not None or in_obstruction):
                fail_to_run(f'{path} line {number}: {keyword} shapes are not compared')
            elif keyword == 'END' and pin_name is not None and words[1:] == [pin_name]:
                pin_name = None
            elif keyword == 'END' and in_obstruction and len(words) == 1:
                in_obstruction = False
            elif keyword == 'END' and words[1:] == [macro]:
                ended, current = True, None
        except (IndexError, ValueError):
            fail_to_run(f'{path} line {number} cannot be read: {line.strip()}')
    if not ended:
        fail_to_run(f'{path} holds no complete macro {macro}')
    if size is None:
        fail_to_run(f'{path}: macro {macro} has no SIZE')
    return size, origin, pins, obstructions


# DEF
def transform(point, orient):
    x, y = point
    return {'N': (x, y), 'W': (-y, x), 'S': (-x, -y), 'E': (y, -x),
            'FN': (-x, y), 'FW': (-y, -x), 'FS': (x, -y), 'FE': (y, x)}[orient]


def placed_rect(rect, origin, orient):
    corners = [transform(corner, orient) for corner in ((rect[0], rect[1]), (rect[2], rect[3]))]
    xs = [corner[0] + origin[0] for corner in corners]
    ys = [corner[1] + origin[1] for corner in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def sections(text):
    """The statements of each DEF section, split at semicolons."""
    found = {}
    for match in re.finditer(r'^(PINS|NETS|SPECIALNETS|VIAS) (\d+) ;(.*?)^END \1', text, re.S | re.M):
        statements = [statement.strip() for statement in match.group(3).split(';') if statement.strip()]
        found[match.group(1)] = (int(match.group(2)), statements)
    return found


def read_def_pins(statements, units, path):
    pins = {}
    for statement in statements:
        tokens = TOKEN.findall(statement)
        if tokens[0] != '-':
            fail_to_run(f'{path}: pin statement cannot be read: {statement[:80]}')
        name = tokens[1]
        pin = {'direction': None, 'use': 'SIGNAL', 'shapes': []}
        pending = []
        position = 2
        try:
            while position < len(tokens):
                token = tokens[position]
                if token == 'DIRECTION':
                    pin['direction'] = tokens[position + 1]
                    position += 2
                elif token == 'USE':
                    pin['use'] = tokens[position + 1]
                    position += 2
                elif token == 'LAYER':
                    layer = tokens[position + 1]
                    position += 2
                    while tokens[position] in ('MASK', 'SPACING', 'DESIGNRULEWIDTH'):
                        position += 2
                    numbers = [int(tokens[position + offset]) for offset in (1, 2, 5, 6)]
                    pending.append((layer, tuple(value / units for value in numbers)))
                    position += 8
                elif token in ('POLYGON', 'VIA'):
                    fail_to_run(f'{path}: pin {name} has {token} shapes, which are not compared')
                elif token in ('FIXED', 'PLACED', 'COVER'):
                    origin = (int(tokens[position + 2]) / units, int(tokens[position + 3]) / units)
                    orient = tokens[position + 5]
                    for layer, rect in pending:
                        pin['shapes'].append((layer, placed_rect(rect, origin, orient)))
                    pending = []
                    position += 6
                else:
                    position += 1
        except (IndexError, ValueError, KeyError):
            fail_to_run(f'{path}: pin {name} cannot be read')
        if pending:
            fail_to_run(f'{path}: pin {name} has shapes without a placement')
        pins[name] = pin
    return pins


def generated_via(words, units):
    """Metal shapes of a DEF via made by a via rule."""
    values = dict()
    position = 0
    while position < len(words):
        if words[position] == '+':
            key = words[position + 1]
            end = position + 2
            while end < len(words) and words[end] != '+':
                end += 1
            values[key] = words[position + 2:end]
            position = end
        else:
            position += 1
    cut_x, cut_y = (int(value) for value in values['CUTSIZE'])
    space_x, space_y = (int(value) for value in values['CUTSPACING'])
    rows, columns = (int(value) for value in values.get('ROWCOL', ['1', '1']))
    bottom_x, bottom_y, top_x, top_y = (int(value) for value in values['ENCLOSURE'])
    bottom, _, top = values['LAYERS']
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    shapes = []
    for layer, enclose_x, enclose_y in ((bottom, bottom_x, bottom_y), (top, top_x, top_y)):
        half_x, half_y = width / 2 + enclose_x, height / 2 + enclose_y
        shapes.append((layer, (-half_x / units, -half_y / units, half_x / units, half_y / units)))
    return shapes


def read_def_vias(statements, units, path):
    vias = {}
    for statement in statements:
        tokens = TOKEN.findall(statement)
        name = tokens[1]
        try:
            if 'VIARULE' in tokens:
                vias[name] = generated_via(tokens[2:], units)
                continue
            shapes = []
            for position, token in enumerate(tokens):
                if token == 'RECT':
                    numbers = [int(tokens[position + offset]) / units for offset in (3, 4, 7, 8)]
                    shapes.append((tokens[position + 1], tuple(numbers)))
                elif token == 'POLYGON':
                    fail_to_run(f'{path}: via {name} has polygons, which are not read')
            vias[name] = shapes
        except (IndexError, ValueError, KeyError):
            fail_to_run(f'{path}: via {name} cannot be read')
    return vias


class Extents:
    """Bounding box of the wiring on each layer."""

    def __init__(self):
        self.boxes = {}
        self.shapes = {}

    def add(self, layer, rect):
        box = self.boxes.get(layer)
        self.boxes[layer] = rect if box is None else (
            min(box[0], rect[0]), min(box[1], rect[1]), max(box[2], rect[2]), max(box[3], rect[3]))
        self.shapes[layer] = self.shapes.get(layer, 0) + 1


def add_wiring(statement, special, units, widths, vias, extents):
    """Add the wires and vias of one net to the extents.

    Each wire is widened by half its width at its sides, and a regular wire at its ends too, as DEF
    extends regular wires and leaves special wires flush."""
    tokens = TOKEN.findall(statement)
    position = 0
    layer = width = None
    previous = None
    while position < len(tokens):
        token = tokens[position]
        if token in ('ROUTED', 'FIXED', 'COVER', 'SHIELD', 'NEW', 'NOSHIELD'):
            position += 1
            if token == 'SHIELD':
                position += 1
            layer = tokens[position]
            position += 1
            if special:
                width = int(tokens[position]) / units
                position += 1
            elif layer in widths:
                width = widths[layer]
            else:
                raise Unreadable(f'no width for layer {layer}')
            previous = None
        elif token == '(' and layer is not None:
            x, y = tokens[position + 1], tokens[position + 2]
            x = previous[0] if x == '*' else int(x) / units
            y = previous[1] if y == '*' else int(y) / units
            end = position + 3
            while tokens[end] != ')':
                end += 1
            if previous is not None and width:
                side = width / 2
                tip = 0.0 if special else side
                grow_x, grow_y = (side, tip) if previous[0] == x else (tip, side)
                extents.add(layer, (min(previous[0], x) - grow_x, min(previous[1], y) - grow_y,
                                    max(previous[0], x) + grow_x, max(previous[1], y) + grow_y))
            previous = (x, y)
            position = end + 1
        elif token == 'RECT' and previous is not None:
            numbers = [int(tokens[position + offset]) / units for offset in (2, 3, 4, 5)]
            extents.add(layer, (previous[0] + numbers[0], previous[1] + numbers[1],
                                previous[0] + numbers[2], previous[1] + numbers[3]))
            position += 7
        elif token == 'VIRTUAL':
            previous = None
            position += 1
        elif token in vias and previous is not None:
            for via_layer, rect in vias[token]:
                extents.add(via_layer, (previous[0] + rect[0], previous[1] + rect[1],
                                        previous[0] + rect[2], previous[1] + rect[3]))
            position += 1
        elif token in ('POLYGON', 'VIA') and special:
            raise Unreadable(f'{token} in special wiring is not read')
        elif token == 'RECT' and special:
            raise Unreadable('RECT in special wiring is not read')
        elif token == '+' and tokens[position + 1:position + 2] in (['SHAPE'], ['MASK'], ['STYLE'], ['WIDTH']):
            position += 3
        elif token == 'MASK':
            position += 2
        elif token.startswith('VIA') or token.startswith('via'):
            raise Unreadable(f'via {token} is defined nowhere')
        else:
            if token == '+' and layer is not None and tokens[position + 1:position + 2] not in (
                    ['ROUTED'], ['FIXED'], ['COVER'], ['SHIELD'], ['NOSHIELD']):
                layer = None
            position += 1


def read_def(path, technology):
    text = read_text(path)
    units_match = re.search(r'^UNITS DISTANCE MICRONS (\d+) ;', text, re.M)
    die_match = re.search(r'^DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);', text, re.M)
    if not units_match or not die_match:
        fail_to_run(f'{path} has no UNITS or DIEAREA')
    units = int(units_match.group(1))
    corners = [(int(x) / units, int(y) / units) for x, y in re.findall(r'\( (-?\d+) (-?\d+) \)', die_match.group(1))]
    if len(corners) != 2:
        fail_to_run(f'{path}: the die is a polygon, which is not compared')
    die = (min(c[0] for c in corners), min(c[1] for c in corners), max(c[0] for c in corners), max(c[1] for c in corners))
    found = sections(text)
    for name in ('PINS', 'NETS', 'SPECIALNETS'):
        if name not in found:
            fail_to_run(f'{path} has no {name} section')
    for name, (count, statements) in found.items():
        if count != len(statements):
            fail_to_run(f'{path}: {name} announces {count} entries and holds {len(statements)}')
    layers, widths, tech_vias = technology
    vias = dict(tech_vias)
    if 'VIAS' in found:
        vias.update(read_def_vias(found['VIAS'][1], units, path))
    pins = read_def_pins(found['PINS'][1], units, path)
    extents = {'signal': Extents(), 'supply': Extents()}
    for section, special in (('NETS', False), ('SPECIALNETS', True)):
        for statement in found[section][1]:
            kind = 'supply' if special else 'signal'
            try:
                add_wiring(statement, special, units, widths, vias, extents[kind])
            except (Unreadable, IndexError, ValueError) as error:
                fail_to_run(f'{path}: {section} entry {statement.split()[1]} cannot be read ({error})')
    return die, pins, extents


# COMPARISON
def close(first, second):
    return all(abs(a - b) <= TOLERANCE_UM + 1e-9 for a, b in zip(first, second))


def shown(rect):
    return '(' + ' '.join(f'{value:.3f}' for value in rect) + ')'


def uncovered(box, rects):
    """Parts of box that no rect covers."""
    left = [box]
    for cover in rects:
        remaining = []
        for piece in left:
            if cover[2] <= piece[0] or cover[0] >= piece[2] or cover[3] <= piece[1] or cover[1] >= piece[3]:
                remaining.append(piece)
                continue
            x1, y1, x2, y2 = piece
            if cover[0] > x1:
                remaining.append((x1, y1, cover[0], y2))
            if cover[2] < x2:
                remaining.append((cover[2], y1, x2, y2))
            middle_x1, middle_x2 = max(x1, cover[0]), min(x2, cover[2])
            if cover[1] > y1:
                remaining.append((middle_x1, y1, middle_x2, cover[1]))
            if cover[3] < y2:
                remaining.append((middle_x1, cover[3], middle_x2, y2))
        left = [piece for piece in remaining if piece[2] - piece[0] > 1e-9 and piece[3] - piece[1] > 1e-9]
    return left


def unmatched_shapes(first, second):
    """Shapes of first with no partner in second within 1 nm, each partner used once."""
    left = list(second)
    missing = []
    for layer, rect in first:
        partner = next((shape for shape in left if shape[0] == layer and close(shape[1], rect)), None)
        if partner is None:
            missing.append((layer, rect))
        else:
            left.remove(partner)
    return missing


def compare_abstracts(path, reference, macro):
    """Failures where the abstract differs from the reference abstract."""
    size, origin, pins, obstructions = read_lef(path, macro)
    old_size, old_origin, old_pins, old_obstructions = read_lef(reference, macro)
    failures = []
    if not close(size, old_size):
        failures.append(f'same: SIZE {size[0]:g} BY {size[1]:g}, reference {old_size[0]:g} BY {old_size[1]:g}')
    if not close(origin, old_origin):
        failures.append(f'same: ORIGIN {origin[0]:g} {origin[1]:g}, reference {old_origin[0]:g} {old_origin[1]:g}')
    for name in sorted(set(old_pins) - set(pins)):
        failures.append(f'same: pin {name} is in the reference only')
    for name in sorted(set(pins) - set(old_pins)):
        failures.append(f'same: pin {name} is new')
    for name in sorted(set(pins) & set(old_pins)):
        pin, old_pin = pins[name], old_pins[name]
        for key in ('direction', 'use'):
            if pin[key] != old_pin[key]:
                failures.append(f'same: pin {name} {key} {pin[key]}, reference {old_pin[key]}')
        for layer, rect in unmatched_shapes(pin['shapes'], old_pin['shapes']):
            failures.append(f'same: pin {name} {layer} {shown(rect)} is not in the reference')
        for layer, rect in unmatched_shapes(old_pin['shapes'], pin['shapes']):
            failures.append(f'same: pin {name} {layer} {shown(rect)} of the reference is gone')
    for layer, rect in unmatched_shapes(obstructions, old_obstructions):
        failures.append(f'same: OBS {layer} {shown(rect)} is not in the reference')
    for layer, rect in unmatched_shapes(old_obstructions, obstructions):
        failures.append(f'same: OBS {layer} {shown(rect)} of the reference is gone')
    shapes = sum(len(pin['shapes']) for pin in pins.values())
    verdict = 'FAIL' if failures else 'pass'
    print(f'{verdict} same: {len(pins)} pins ({shapes} rectangles) and {len(obstructions)} obstructions '
          f'set against {reference}')
    return failures


def main():
    parser = argparse.ArgumentParser(description="Compare the block's abstract LEF with its final DEF, "
                                                 "or with the abstract of an earlier release.")
    parser.add_argument('lef', help='abstract of the block')
    parser.add_argument('def_file', metavar='def', nargs='?', help='final DEF of the block')
    parser.add_argument('--tech-lef', help='technology LEF for layers, widths and vias')
    parser.add_argument('--same-as', metavar='LEF', help='abstract that this one must equal, within 1 nm')
    parser.add_argument('--macro', default='rha')
    arguments = parser.parse_args()
    if not arguments.def_file and not arguments.same_as:
        fail_to_run('name a DEF or an abstract to compare with (--same-as)')
    if arguments.def_file and not arguments.tech_lef:
        fail_to_run('a DEF is compared with the help of the technology LEF (--tech-lef)')

    if not arguments.def_file:
        failures = compare_abstracts(arguments.lef, arguments.same_as, arguments.macro)
        for failure in failures:
            print(f'FAIL {failure}')
        if failures:
            return 1
        print(f'PASS {arguments.lef} equals {arguments.same_as}')
        return 0

    technology = read_technology(arguments.tech_lef)
    size, origin, lef_pins, obstructions = read_lef(arguments.lef, arguments.macro)
    die, def_pins, extents = read_def(arguments.def_file, technology)
    failures = []
    if arguments.same_as:
        failures += compare_abstracts(arguments.lef, arguments.same_as, arguments.macro)

    # SIZE
    die_size = (die[2] - die[0], die[3] - die[1])
    if close(size, die_size):
        print(f'pass size: SIZE {size[0]:g} BY {size[1]:g} equals the die')
    else:
        failures.append(f'size: SIZE {size[0]:g} BY {size[1]:g}, die {die_size[0]:g} BY {die_size[1]:g}')

    # PINS
    # DEF shapes are taken relative to the die's lower left corner, LEF shapes to the macro's origin.
    shift = (origin[0] - die[0], origin[1] - die[1])
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    for name in missing:
        failures.append(f'pin {name}: in the DEF and not in the LEF')
    for name in extra:
        failures.append(f'pin {name}: in the LEF and not in the DEF')
    matched = 0
    for name in sorted(set(def_pins) & set(lef_pins)):
        def_pin, lef_pin = def_pins[name], lef_pins[name]
        for key in ('direction', 'use'):
            if def_pin[key] != lef_pin[key]:
                failures.append(f'pin {name}: {key} {lef_pin[key]} in the LEF, {def_pin[key]} in the DEF')
        lef_shapes = [(layer, tuple(value + shift[index % 2] for index, value in enumerate(rect)))
                      for layer, rect in lef_pin['shapes']]
        unmatched = list(lef_shapes)
        for layer, rect in def_pin['shapes']:
            partner = next((shape for shape in unmatched if shape[0] == layer and close(shape[1], rect)), None)
            if partner is None:
                failures.append(f'pin {name}: DEF {layer} {shown(rect)} has no LEF rectangle within 1 nm')
            else:
                unmatched.remove(partner)
        for layer, rect in unmatched:
            failures.append(f'pin {name}: LEF {layer} {shown(rect)} has no DEF rectangle within 1 nm')
        if not def_pin['shapes']:
            failures.append(f'pin {name}: no shape in the DEF')
        matched += 1
    shapes = sum(len(pin['shapes']) for pin in def_pins.values())
    print(f'{"FAIL" if any(f.startswith("pin ") for f in failures) else "pass"} pins: {matched} of '
          f'{len(def_pins)} DEF pins ({shapes} rectangles) compared, {len(extra)} extra in the LEF')

    # OBSTRUCTIONS
    # On every routing layer with wiring, the LEF's obstructions and pin shapes must cover the bounding
    # box of the DEF's wires and via metal there.
    pin_shapes = {}
    for pin in lef_pins.values():
        for layer, rect in pin['shapes']:
            pin_shapes.setdefault(layer, []).append(rect)
    covers = {}
    for layer, rect in obstructions:
        covers.setdefault(layer, []).append(tuple(value + shift[index % 2] for index, value in enumerate(rect)))
    routing = technology[0]
    for kind, layer_extents in extents.items():
        for layer in [layer for layer in routing if layer in layer_extents.boxes]:
            box = layer_extents.boxes[layer]
            rects = covers.get(layer, []) + [tuple(value + shift[index % 2] for index, value in enumerate(rect))
                                             for rect in pin_shapes.get(layer, [])]
            left = uncovered(box, rects)
            count = layer_extents.shapes[layer]
            if not covers.get(layer):
                failures.append(f'obstruction {layer}: {kind} wiring {shown(box)} and no OBS on the layer')
            elif left:
                failures.append(f'obstruction {layer}: {kind} wiring {shown(box)} is not covered, '
                                f'such as {shown(left[0])}')
            else:
                print(f'pass obstruction {layer}: {kind} wiring of {count} shapes {shown(box)} is covered')
    used = {layer for layer_extents in extents.values() for layer in layer_extents.boxes}
    unused = sorted(set(covers) - used)
    if unused:
        print(f'note obstruction: OBS on {", ".join(unused)}, which carry no wiring in the DEF')
    outside = sorted({layer for layer, rect in obstructions if rect[0] < -1e-9 or rect[1] < -1e-9
                      or rect[2] > size[0] + 1e-9 or rect[3] > size[1] + 1e-9})
    if outside:
        reach = [rect for layer, rect in obstructions if layer in outside]
        extent = (min(r[0] for r in reach), min(r[1] for r in reach), max(r[2] for r in reach), max(r[3] for r in reach))
        print(f'note obstruction: OBS on {", ".join(outside)} reaches outside the macro, to {shown(extent)}')

    if failures:
        for failure in failures:
            print(f'FAIL {failure}')
        return 1
    print(f'PASS {arguments.lef} matches {arguments.def_file}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
