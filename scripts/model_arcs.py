#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse_liberty(text):
    tokens = [token for token in TOKEN.findall(text) if not token.startswith('/*') and token != '\\\n']
    position = 0

    def arguments():
        nonlocal position
        values = []
        position += 1
        while tokens[position] != ')':
            if tokens[position] != ',':
                values.append(unquote(tokens[position]))
            position += 1
        position += 1
        return values

    def statements(group):
        nonlocal position
        while position < len(tokens) and tokens[position] != '}':
            name = tokens[position]
            position += 1
            if tokens[position] == ':':
                value = []
                position += 1
                while tokens[position] != ';':
                    value.append(unquote(tokens[position]))
                    position += 1
                position += 1
                group.attributes[name] = ' '.join(value)
            elif tokens[position] == '(':
                values = arguments()
                if position < len(tokens) and tokens[position] == '{':
                    child = Group(name, values)
                    position += 1
                    statements(child)
                    position += 1
                    group.groups.append(child)
                else:
                    if position < len(tokens) and tokens[position] == ';':
                        position += 1
                    group.attributes.setdefault(name, values)
            else:
                raise ValueError(f'unexpected {tokens[position]!r} after {name}')

    top = Group('file', [])
    try:
        statements(top)
    except (IndexError, ValueError) as error:
        raise SystemExit(f'FAIL the model cannot be parsed: {error}')
    libraries = top.children('library')
    if len(libraries) != 1:
        raise SystemExit('FAIL the model holds no single library group')
    return libraries[0]


def numbers(values):
    return [[float(item) for item in row.split(',')] for row in values]


class Model:
    def __init__(self, path):
        try:
            with open(path) as handle:
                self.library = parse_liberty(handle.read())
        except OSError as error:
            raise SystemExit(f'FAIL {path} cannot be read: {error.strerror}')
        self.templates = {}
        for template in self.library.children('lu_table_template'):
            self.templates[template.arguments[0]] = template
        cells = [cell for cell in self.library.children('cell') if cell.arguments == ['rha']]
        if len(cells) != 1:
            raise SystemExit('FAIL the model has no cell rha')
        self.pins = {}
        for pin in cells[0].children('pin'):
            self.pins[pin.arguments[0]] = pin
        for bus in cells[0].children('bus'):
            for pin in bus.children('pin'):
                self.pins[pin.arguments[0]] = pin

    def lookup(self, table, point, where):
        """The table's value at {variable: value}, which must be a table point."""
        if table.arguments[0] == 'scalar':
            return numbers(table.attributes['values'])[0][0]
        template = self.templates.get(table.arguments[0])
        if template is None:
            raise SystemExit(f'FAIL {where}: no template {table.arguments[0]}')
        rows = numbers(table.attributes['values'])
        position = []
        for axis in (1, 2):
            variable = template.attributes.get(f'variable_{axis}')
            if variable is None:
                continue
            index = table.attributes.get(f'index_{axis}', template.attributes.get(f'index_{axis}'))
            index = numbers(index)[0]
            if variable not in point:
                raise SystemExit(f'FAIL {where}: no point chosen on {variable}')
            wanted = point[variable]
            if wanted == 'first':
                position.append(0)
                continue
            found = [number for number, value in enumerate(index) if abs(value - wanted) < 1e-6]
            if not found:
                raise SystemExit(f'FAIL {where}: {wanted} is no point of {variable} ({index})')
            position.append(found[0])
        if len(position) == 1:
            return rows[0][position[0]] if len(rows) == 1 else rows[position[0]][0]
        return rows[position[0]][position[1]]

    def arcs(self, port, clock):
        pin = self.pins.get(port)
        if pin is None:
            return []
        return [timing for timing in pin.children('timing') if timing.attributes.get('related_pin') == clock]


def read_figures(path):
    header = None
    groups = {}
    figures = []
    try:
        handle = open(path)
    except OSError as error:
        raise SystemExit(f'FAIL {path} cannot be read: {error.strerror}')
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == 'flat' and len(words) == 7:
                header = {'mode': words[1], 'corner': words[2], 'slew': float(words[4]), 'load': float(words[6])}
            elif words[0] == 'group' and len(words) == 5:
                groups[words[1]] = {'kind': words[2], 'clock': words[3], 'ports': int(words[4])}
            elif words[0] in ('setup', 'hold', 'late', 'early') and len(words) == 8:
                figures.append({'check': words[0], 'group': words[1], 'port': words[2], 'clock': words[3],
                                'value': float(words[4]), 'type': words[5], 'sram': words[6] == '1',
                                'through': words[7]})
            elif words[0] == 'none' and len(words) == 5:
                figures.append({'check': words[1], 'group': words[2], 'port': words[3], 'clock': words[4],
                                'value': None, 'type': None, 'sram': False, 'through': ''})
            elif words[0] == 'capacitance' and len(words) == 5:
                figures.append({'check': 'capacitance', 'group': words[2], 'port': words[2], 'clock': '-',
                                'value': float(words[4]), 'type': None, 'sram': False, 'through': ''})
            else:
                raise SystemExit(f'FAIL {path} line {number} cannot be read: {line.strip()}')
    if header is None or not groups:
        raise SystemExit(f'FAIL {path} holds no flat figures')
    return header, groups, figures


CONSTRAINT_TABLES = ('rise_constraint', 'fall_constraint')
DELAY_TABLES = ('cell_rise', 'cell_fall')


def model_figure(model, figure, slew):
    """The model's figure for one flat figure, or a reason why there is none."""
    port, clock, check = figure['port'], figure['clock'], figure['check']
    where = f'{port} against {clock}'
    if check == 'capacitance':
        pin = model.pins.get(port)
        if pin is None or 'capacitance' not in pin.attributes:
            return None, 'the model has no capacitance'
        return float(pin.attributes['capacitance']), None
    arcs = model.arcs(port, clock)
    if check in ('setup', 'hold'):
        wanted = figure['type'] or f'{check}_rising'
        chosen = [arc for arc in arcs if arc.attributes.get('timing_type') == wanted]
        if len(chosen) != 1:
            return None, f'the model has {len(chosen)} {wanted} arcs'
        point = {'related_pin_transition': slew, 'constrained_pin_transition': slew}
        values = [model.lookup(table, point, f'{where} {wanted}')
                  for table in chosen[0].groups if table.kind in CONSTRAINT_TABLES]
        if not values:
            return None, f'the {wanted} arc has no constraint table'
        return max(values), None
    chosen = [arc for arc in arcs if arc.attributes.get('timing_type') == 'rising_edge']
    early = [arc for arc in chosen if 'sdf_cond' in arc.attributes]
    late = [arc for arc in chosen if 'sdf_cond' not in arc.attributes]
    if len(early) != 1 or len(late) != 1:
        return None, f'the model has {len(late)} late and {len(early)} early rising_edge arcs'
    point = {'related_pin_transition': slew, 'input_net_transition': slew, 'total_output_net_capacitance': 'first'}
    table_values = {}
    for name, arc in (('late', late[0]), ('early', early[0])):
        table_values[name] = [model.lookup(table, point, f'{where} {name} rising_edge')
                              for table in arc.groups if table.kind in DELAY_TABLES]
        if not table_values[name]:
            return None, f'the {name} rising_edge arc has no delay table'
    if min(table_values['early']) > max(table_values['late']):
        return None, 'the early arc is slower than the late one'
    if check == 'late':
        return max(table_values['late']), None
    return min(table_values['early']), None


def uncompared_arcs(model, figures):
    """Arcs of a compared port and clock that no flat figure stands for."""
    compared = {(figure['port'], figure['clock'], figure['type']) for figure in figures if figure['type']}
    compared |= {(figure['port'], figure['clock'], f'{figure["check"]}_rising')
                 for figure in figures if figure['value'] is None and figure['check'] in ('setup', 'hold')}
    compared |= {(figure['port'], figure['clock'], 'rising_edge')
                 for figure in figures if figure['value'] is None and figure['check'] in ('late', 'early')}
    clocks = {(figure['port'], figure['clock']) for figure in figures if figure['check'] != 'capacitance'}
    left = []
    for port, clock in sorted(clocks):
        for arc in model.arcs(port, clock):
            kind = arc.attributes.get('timing_type')
            if (port, clock, kind) not in compared:
                left.append(f'{port} {kind} against {clock}')
    return left


def read_allowances(path):
    """{(check, group): (ps, reason)} for gaps on the safe side that are explained."""
    allowances = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise SystemExit(f'FAIL {path} cannot be read: {error.strerror}')
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith('#'):
            continue
        words = line.split(None, 3)
        try:
            allowances[(words[0], words[1])] = (float(words[2]), words[3])
        except (IndexError, ValueError):
            raise SystemExit(f'FAIL {path} line {number} cannot be read: {line.strip()}')
    return allowances


def main():
    parser = argparse.ArgumentParser(description="Set the block's timing model against flat timing of the same layout.")
    parser.add_argument('figures', help='flat figures written by model_arcs.tcl')
    parser.add_argument('model', help='Liberty timing model of the same mode and corner')
    parser.add_argument('--tolerance-ps', type=float, default=5.0)
    parser.add_argument('--tolerance-cap', type=float, default=0.05, help='share of the flat capacitance')
    parser.add_argument('--allow', help='pessimistic gaps that are known, one a line: CHECK GROUP PS REASON')
    arguments = parser.parse_args()
    allowances = read_allowances(arguments.allow) if arguments.allow else {}

    header, groups, figures = read_figures(arguments.figures)
    model = Model(arguments.model)
    library_name = model.library.arguments[0] if model.library.arguments else ''
    expected_name = f'rha_{header["mode"]}_{header["corner"]}'
    failures = []
    if library_name != expected_name:
        failures.append(f'library {library_name} is not {expected_name}')

    rows = {}
    for figure in figures:
        key = (figure['check'], figure['group'])
        row = rows.setdefault(key, {'figures': 0, 'model': None, 'flat': None, 'worst_port': '', 'gap': 0.0,
                                    'gap_port': '', 'misses': [], 'allowed': [], 'sram': False,
                                    'clock': figure['clock']})
        row['figures'] += 1
        row['sram'] |= figure['sram']
        if figure['value'] is None:
            value, reason = model_figure(model, dict(figure, type=None), header['slew'])
            if value is not None:
                row['misses'].append(f'{figure["port"]}: no flat path for the model arc')
            continue
        value, reason = model_figure(model, figure, header['slew'])
        if value is None:
            row['misses'].append(f'{figure["port"]}: {reason}')
            continue
        gap = value - figure['value']
        if figure['check'] == 'capacitance':
            allowed = arguments.tolerance_cap * abs(figure['value'])
        else:
            allowed = arguments.tolerance_ps
        pessimistic = gap < 0 if figure['check'] == 'early' else gap > 0
        known = allowances.get((figure['check'], figure['group']))
        if abs(gap) > allowed and known and pessimistic and abs(gap) <= known[0]:
            row['allowed'].append(f'{figure["port"]}: model {value:.2f}, flat {figure["value"]:.2f}, '
                                  f'within the {known[0]:g} ps allowed because {known[1]}')
        elif abs(gap) > allowed:
            row['misses'].append(f'{figure["port"]}: model {value:.2f}, flat {figure["value"]:.2f}')
        if abs(gap) >= abs(row['gap']):
            row['gap'], row['gap_port'] = gap, figure['port']
        lower_is_worse = figure['check'] == 'early'
        if row['model'] is None or (value < row['model'] if lower_is_worse else value > row['model']):
            row['model'], row['worst_port'] = value, figure['port']
        if row['flat'] is None or (figure['value'] < row['flat'] if lower_is_worse else figure['value'] > row['flat']):
            row['flat'] = figure['value']

    for name, group in groups.items():
        for check in (('setup', 'hold') if group['kind'] == 'input' else ('late', 'early')):
            row = rows.get((check, name))
            if row is None or row['figures'] != group['ports']:
                found = 0 if row is None else row['figures']
                failures.append(f'{check} {name}: {found} flat figures for {group["ports"]} ports')
    for arc in uncompared_arcs(model, figures):
        failures.append(f'model arc {arc} is not compared')

    titles = {'setup': 'setup', 'hold': 'hold', 'late': 'clock to output, late',
              'early': 'clock to output, early', 'capacitance': 'capacitance'}
    table = [('Arc', 'Port', 'Clock', 'Model', 'Flat', 'Gap', 'Worst port', 'Result', 'Note')]
    estimates = 0
    allowed_notes = []
    for (check, name), row in rows.items():
        digits = 3 if check == 'capacitance' else 2

        def shown(value):
            return '-' if value is None else f'{value:.{digits}f}'
        estimates += row['sram']
        table.append((titles[check], name, row['clock'], shown(row['model']), shown(row['flat']),
                      f'{row["gap"]:+.{digits}f}', row['worst_port'] if row['figures'] > 1 else '-',
                      'FAIL' if row['misses'] else 'allowed' if row['allowed'] else 'pass',
                      'estimate, SRAM on a path' if row['sram'] else '-'))
        for miss in row['misses']:
            failures.append(f'{titles[check]} {name}: {miss}')
        for note in row['allowed']:
            allowed_notes.append(f'{titles[check]} {name}: {note}')
    widths = [max(len(line[column]) for line in table) for column in range(len(table[0]))]
    rule = '  '.join('=' * width for width in widths)

    print(f'Model {arguments.model} against flat timing, {header["mode"]} mode at {header["corner"]}.')
    print(f'Inputs switch in {header["slew"]:g} ps and outputs drive no load outside the block. Times are in ps '
          f'and capacitances in fF, within {arguments.tolerance_ps:g} ps or {100 * arguments.tolerance_cap:g}%.')
    print()
    print(rule)
    for number, line in enumerate(table):
        print('  '.join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
        if number == 0:
            print(rule)
    print(rule)
    print()
    print('Model and Flat are the worst port of each row, Gap the largest difference at one port.')
    print('Setup and hold carry the SDC\'s derates and no clock uncertainty. Clock to output is taken without')
    print('derates, because the chip derates the model\'s delay arcs as it does those of any other cell.')
    if not estimates:
        print('No figure of this table has an SRAM on its path.')
    for note in allowed_notes:
        print(f'ALLOWED {note}')
    if failures:
        for failure in failures:
            print(f'FAIL {failure}')
        return 1
    print(f'PASS every arc of {expected_name} is within tolerance of flat timing'
          + (', or on the safe side by an allowed gap' if allowed_notes else ''))
    return 0


if __name__ == '__main__':
    sys.exit(main())
