#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_views.py    hand-off views against sign-off's figures
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys


class ViewError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[A-Za-z_][\w.\[\]]*|-?[\d.]+(?:[eE][-+]?\d+)?|[{}();:,]|\S',
                   re.S)


def liberty_tokens(text):
    for token in TOKEN.findall(text):
        if token.startswith('/*') or token == '\\\n':
            continue
        yield token


def parse_liberty(path):
    with open(path) as stream:
        tokens = list(liberty_tokens(stream.read()))
    try:
        return read_groups(path, tokens)
    except ValueError:
        raise ViewError(f'{path}: cut short') from None


def read_groups(path, tokens):
    root = Group('file', [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == '}':
            stack.pop()
            if not stack:
                raise ViewError(f'{path}: unbalanced braces')
            index += 1
            continue
        if index + 1 >= len(tokens):
            raise ViewError(f'{path}: cut short after {token}')
        following = tokens[index + 1]
        if following == ':':
            end = tokens.index(';', index)
            stack[-1].attributes[token] = ' '.join(tokens[index + 2:end]).strip('"')
            index = end + 1
        elif following == '(':
            end = tokens.index(')', index)
            arguments = [item.strip('"') for item in tokens[index + 2:end] if item != ',']
            if end + 1 < len(tokens) and tokens[end + 1] == '{':
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1].attributes.setdefault(token, []).append(arguments)
                index = end + 2 if end + 1 < len(tokens) and tokens[end + 1] == ';' else end + 1
        else:
            raise ViewError(f'{path}: unexpected {token} {following}')
    if len(stack) != 1:
        raise ViewError(f'{path}: unbalanced braces')
    libraries = root.find('library')
    if len(libraries) != 1:
        raise ViewError(f'{path}: no library group')
    return libraries[0]


def numbers(text):
    return [float(item) for item in re.split(r'[,\s]+', text.strip()) if item]


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    for low in range(len(axis) - 1):
        if value <= axis[low + 1] or low == len(axis) - 2:
            weight = (value - axis[low]) / (axis[low + 1] - axis[low])
            return low, low + 1, weight
    raise ViewError(f'no interval for {value}')


class Model:
    def __init__(self, path):
        self.path = path
        library = parse_liberty(path)
        self.templates = {}
        for template in library.find('lu_table_template'):
            axes = []
            for number in (1, 2):
                variable = template.attributes.get(f'variable_{number}')
                if variable is None:
                    continue
                index = template.attributes.get(f'index_{number}')
                if not index:
                    raise ViewError(f'{path}: template {template.names[0]} has no index_{number}')
                axes.append((variable, numbers(index[0][0])))
            self.templates[template.names[0]] = axes
        self.pins = {}
        cells = library.find('cell')
        if len(cells) != 1:
            raise ViewError(f'{path}: {len(cells)} cells, not one')
        pending = list(cells[0].groups)
        while pending:
            group = pending.pop()
            if group.kind == 'pin':
                self.pins[group.names[0]] = group
            elif group.kind == 'bus':
                pending.extend(group.groups)

    # The router's models keep the early times of an arc in its group with
    # an sdf_cond, and the late ones in the group without
    def arc(self, pin, related, timing_type, early):
        if pin not in self.pins:
            raise ViewError(f'{self.path}: no pin {pin}')
        found = []
        for timing in self.pins[pin].find('timing'):
            attributes = timing.attributes
            if attributes.get('related_pin') != related or attributes.get('timing_type') != timing_type:
                continue
            if early is not None and ('sdf_cond' in attributes) != early:
                continue
            found.append(timing)
        if len(found) != 1:
            raise ViewError(f'{self.path}: {len(found)} {timing_type} arcs from {related} at {pin}')
        return found[0]

    def value(self, timing, table_kind, point):
        tables = timing.find(table_kind)
        if len(tables) != 1:
            raise ViewError(f'{self.path}: {len(tables)} {table_kind} tables')
        table = tables[0]
        values = table.attributes.get('values')
        if not values:
            raise ViewError(f'{self.path}: {table_kind} has no values')
        rows = [numbers(row) for row in values[0]]
        template = table.names[0]
        if template == 'scalar':
            return rows[0][0]
        if template not in self.templates:
            raise ViewError(f'{self.path}: no template {template}')
        axes = list(self.templates[template])
        for number, key in ((0, 'index_1'), (1, 'index_2')):
            if key in table.attributes and number < len(axes):
                axes[number] = (axes[number][0], numbers(table.attributes[key][0][0]))
        for variable, _ in axes:
            if variable not in point:
                raise ViewError(f'{self.path}: no value for {variable}')
        first_low, first_high, first_weight = interpolate(axes[0][1], point[axes[0][0]])
        if len(axes) == 1:
            row = rows[0]
            return row[first_low] + first_weight * (row[first_high] - row[first_low])
        second_low, second_high, second_weight = interpolate(axes[1][1], point[axes[1][0]])

        def along(row):
            return row[second_low] + second_weight * (row[second_high] - row[second_low])

        low = along(rows[first_low])
        high = along(rows[first_high])
        return low + first_weight * (high - low)


# ----------------------------------------------------------------------------
# Path reports
# ----------------------------------------------------------------------------

FLOAT = r'(-?\d+\.\d+)'


class Path:
    def __init__(self, source, text):
        self.source = source
        self.text = text
        lines = text.splitlines()
        self.start = re.match(r'Startpoint: (\S+)', lines[0]).group(1)
        self.end = self.field(r'^Endpoint: (\S+)')
        self.delay_type = self.field(r'^Path Type: (max|min)')

    # Only the paths that are compared are read further, since paths of
    # max_delay constraints have no clock edges
    def read_times(self):
        text = self.text
        self.arrival = float(self.field(r'^\s+' + FLOAT + r'\s+data arrival time$'))
        self.required = float(self.field(r'^\s+' + FLOAT + r'\s+data required time$'))
        self.slack = float(self.field(r'^\s+' + FLOAT + r'\s+slack \((?:MET|VIOLATED)\)$'))
        edges = re.findall(r'^\s+' + FLOAT + r'\s+' + FLOAT + r'\s+clock (\S+) \((?:rise|fall) edge\)$',
                           text, re.M)
        if len(edges) != 2:
            raise ViewError(f'{self.source}: {len(edges)} clock edges in the path to {self.end}')
        self.launch_edge = float(edges[0][1])
        self.capture_edge = float(edges[1][1])
        self.launch_clock = edges[0][2]
        self.capture_clock = edges[1][2]
        self.uncertainty = float(self.field(r'^\s+' + FLOAT + r'\s+' + FLOAT + r'\s+clock uncertainty$'))
        external = re.search(r'^\s+' + FLOAT + r'\s+' + FLOAT + r'\s+[\^v] input external delay$', text, re.M)
        self.input_time = float(external.group(2)) if external else None
        self.in_edge = self.port_edge(r'\(in\)')
        self.out_edge = self.port_edge(r'\(out\)')

    def field(self, pattern):
        found = re.search(pattern, self.text, re.M)
        if not found:
            raise ViewError(f'{self.source}: no match for {pattern} in the path from {self.start}')
        return found.group(1)

    def port_edge(self, kind):
        found = re.search(r'([\^v]) (\S+) ' + kind + '$', self.text, re.M)
        return ('rise' if found.group(1) == '^' else 'fall') if found else None

    # Check at the input pin against the port clock's pin: the data path
    # from the pin less the capture clock, as a model's setup or hold table
    # states it, without uncertainty
    def constraint(self):
        if self.input_time is None or self.in_edge is None:
            raise ViewError(f'{self.source}: the path to {self.end} starts at no input port')
        data = self.arrival - self.input_time
        capture = self.required - self.capture_edge - self.uncertainty
        return data - capture if self.delay_type == 'max' else capture - data

    def delay(self):
        if self.out_edge is None:
            raise ViewError(f'{self.source}: the path from {self.start} ends at no output port')
        return self.arrival - self.launch_edge


def read_paths(path):
    if not os.path.isfile(path):
        raise ViewError(f'no report {path}')
    with open(path) as stream:
        text = stream.read()
    blocks = re.split(r'^(?=Startpoint: )', text, flags=re.M)
    return [Path(path, block) for block in blocks if block.startswith('Startpoint: ')]


# ----------------------------------------------------------------------------
# Board drive and load from the written constraints
# ----------------------------------------------------------------------------

def read_board(sdc_path):
    if not os.path.isfile(sdc_path):
        raise ViewError(f'no constraints {sdc_path}')
    loads = {}
    transitions = {}
    with open(sdc_path) as stream:
        for line in stream:
            found = re.match(r'set_load -pin_load ([\d.]+) \[get_ports \{(\S+)\}\]', line)
            if found:
                loads[found.group(2)] = float(found.group(1))
            found = re.match(r'set_driving_cell .*-input_transition_rise ([\d.]+) '
                             r'-input_transition_fall ([\d.]+) \[get_ports \{(\S+)\}\]', line)
            if found:
                transitions[found.group(3)] = {'rise': float(found.group(1)), 'fall': float(found.group(2))}
    if not loads or not transitions:
        raise ViewError(f'{sdc_path}: no board loads or driving cells')
    return loads, transitions


# ----------------------------------------------------------------------------
# Port comparison
# ----------------------------------------------------------------------------

# Port, check, delay type, the port pattern and whether the port starts the
# path, and the endpoint that the path must reach
PORT_ROWS = [
    ('comp_data',  'setup',     'max', r'comp_data\[\d+\]',  True,  r'u_core\.u_port_rx\.'),
    ('comp_data',  'hold',      'min', r'comp_data\[\d+\]',  True,  r'u_core\.u_port_rx\.'),
    ('code_ready', 'setup',     'max', r'code_ready',        True,  r'u_core\.u_port_tx\.'),
    ('code_ready', 'hold',      'min', r'code_ready',        True,  r'u_core\.u_port_tx\.'),
    ('code_data',  'delay max', 'max', r'code_data\[\d+\]',  False, None),
    ('code_data',  'delay min', 'min', r'code_data\[\d+\]',  False, None),
    ('comp_ready', 'delay max', 'max', r'comp_ready',        False, None),
    ('comp_ready', 'delay min', 'min', r'comp_ready',        False, None),
]


def find_path(paths, delay_type, pattern, at_start, register):
    for path in paths:
        if path.delay_type != delay_type:
            continue
        port = path.start if at_start else path.end
        if not re.fullmatch(pattern, port):
            continue
        if register and not re.match(register, path.end):
            continue
        path.read_times()
        return path
    return None


# The models count the board's driving cell into every input arc, so they
# are read at the input transition of that cell and at the board load,
# which the constraints give
def model_value(model, path, check, clock, loads, transitions):
    if check in ('setup', 'hold'):
        timing = model.arc(path.start, clock, f'{check}_rising', None)
        point = {
            'related_pin_transition': transitions[clock]['rise'],
            'constrained_pin_transition': transitions[path.start][path.in_edge],
        }
        return path.start, model.value(timing, f'{path.in_edge}_constraint', point)
    timing = model.arc(path.end, clock, 'rising_edge', check == 'delay min')
    point = {
        'input_net_transition': transitions[clock]['rise'],
        'total_output_net_capacitance': loads[path.end],
    }
    return path.end, model.value(timing, f'cell_{path.out_edge}', point)


def compare_ports(arguments):
    loads, transitions = read_board(arguments.sdc)
    rows = []
    for corner in arguments.corners:
        model = Model(os.path.join(arguments.models, f'{arguments.design}_{corner}.lib'))
        signoff = (read_paths(os.path.join(arguments.signoff, 'timing', 'func', corner, 'setup.rpt'))
                   + read_paths(os.path.join(arguments.signoff, 'timing', 'func', corner, 'hold.rpt')))
        own = read_paths(os.path.join(arguments.own, f'ports_{corner}.rpt'))
        for port, check, delay_type, pattern, at_start, register in PORT_ROWS:
            path = find_path(signoff, delay_type, pattern, at_start, register)
            source = 'sign-off report'
            if path is None:
                path = find_path(own, delay_type, pattern, at_start, register)
                source = 'own STA run'
            if path is None:
                raise ViewError(f'no {delay_type} path of {port} at {corner}')
            port_clock = path.capture_clock if check in ('setup', 'hold') else path.launch_clock
            if port_clock != arguments.clock:
                raise ViewError(f'{path.source}: the path of {port} at {corner} is timed on {port_clock}')
            pin, model_figure = model_value(model, path, check, arguments.clock, loads, transitions)
            signoff_figure = path.constraint() if check in ('setup', 'hold') else path.delay()
            edge = path.in_edge if at_start else path.out_edge
            rows.append([pin, f'{check}, {edge}', corner, f'{model_figure:.3f}', f'{signoff_figure:.3f}',
                         f'{model_figure - signoff_figure:+.3f}', source])
    return rows


# ----------------------------------------------------------------------------
# Parasitics comparison
# ----------------------------------------------------------------------------

UNITS = {'PF': 1.0, 'FF': 1e-3, 'OHM': 1.0, 'KOHM': 1e3}


def read_spef(path):
    if not os.path.isfile(path):
        raise ViewError(f'no SPEF {path}')
    names = {}
    nets = {}
    scale = {}
    section = None
    net = None
    with open(path) as stream:
        for line in stream:
            if line.startswith(('*C_UNIT', '*R_UNIT')):
                _, value, unit = line.split()
                scale[line[1]] = float(value) * UNITS[unit]
            elif line.startswith('*NAME_MAP'):
                section = 'names'
            elif line.startswith('*D_NET'):
                _, name, total = line.split()
                net = [float(total), 0.0]
                nets[names.get(name, name)] = net
                section = None
            elif line.startswith('*RES'):
                section = 'resistors'
            elif section == 'names' and re.match(r'\*\d+ ', line):
                key, name = line.split()
                names[key] = name
            elif line.startswith('*'):
                section = None
            elif section == 'resistors' and line.strip():
                fields = line.split()
                if len(fields) != 4:
                    raise ViewError(f'{path}: resistor line {line.strip()}')
                net[1] += float(fields[3])
    if 'C' not in scale or 'R' not in scale or not nets:
        raise ViewError(f'{path}: no units or no nets')
    return {name: (total * scale['C'], resistance * scale['R']) for name, (total, resistance) in nets.items()}


def largest_share(ours, theirs, index):
    worst = 0.0
    for name, values in theirs.items():
        if values[index] > 0:
            worst = max(worst, abs(ours[name][index] / values[index] - 1))
    return worst


def compare_parasitics(arguments):
    rows = []
    for corner in arguments.spef_corners:
        ours = read_spef(os.path.join(arguments.models, f'{arguments.design}_{corner}.spef'))
        theirs = read_spef(os.path.join(arguments.signoff, 'parasitics', f'{corner}.spef'))
        if set(ours) != set(theirs):
            raise ViewError(f'{corner}: the files name {len(set(ours) ^ set(theirs))} different nets')
        totals = [sum(values[index] for values in table.values()) for table in (ours, theirs) for index in (0, 1)]
        rows.append([corner, str(len(ours)), f'{totals[0]:.3f}', f'{totals[2]:.3f}',
                     f'{totals[1] / 1e3:.2f}', f'{totals[3] / 1e3:.2f}',
                     f'{100 * largest_share(ours, theirs, 0):.4f}', f'{100 * largest_share(ours, theirs, 1):.4f}'])
    return rows


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def rst_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = ' '.join('=' * width for width in widths)
    lines = [rule, ' '.join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += [' '.join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return '\n'.join(lines)


def main():
    parser = argparse.ArgumentParser(description='Compare the hand-off views with sign-off.')
    parser.add_argument('--models', required=True, help='folder of the SPEF and Liberty views')
    parser.add_argument('--signoff', required=True, help="sign-off's output folder of the design")
    parser.add_argument('--own', required=True, help='folder of the own port path reports')
    parser.add_argument('--sdc', required=True, help='functional constraints of the views')
    parser.add_argument('--design', default='jb2_chip')
    parser.add_argument('--clock', default='comp_clk', help='clock pin of the port arcs')
    parser.add_argument('--corners', nargs='+', default=['slow_1p08V_125C', 'fast_1p32V_m40C'])
    parser.add_argument('--spef-corners', nargs='*',
                        default=['slow_1p08V_125C', 'typ_1p20V_25C', 'fast_1p32V_m40C'])
    arguments = parser.parse_args()

    try:
        spef_rows = compare_parasitics(arguments)
        port_rows = compare_ports(arguments)
    except (ViewError, KeyError, ValueError, IndexError, AttributeError) as error:
        print(f'compare views: {error}', file=sys.stderr)
        return 1

    print('Parasitics against sign-off')
    print('===========================')
    print()
    print(rst_table(['Corner', 'Nets', 'C (pF)', 'Sign-off C', 'R (kohm)', 'Sign-off R',
                     'Worst net C (%)', 'Worst net R (%)'], spef_rows))
    print()
    print('Port timing against sign-off')
    print('============================')
    print()
    print(rst_table(['Port', 'Arc', 'Corner', 'Model (ns)', 'Sign-off (ns)', 'Difference', 'Sign-off figure'],
                    port_rows))
    return 0


if __name__ == '__main__':
    sys.exit(main())
