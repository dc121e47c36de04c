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
        self.in_edge = port_line_edge(self, self.start, 'in')
        self.out_edge = port_line_edge(self, self.end, 'out')

    # The pin whose arrival the path ends at, named on the line above the
    # data arrival time
    def arrival_pin(self):
        found = re.search(r'^[-\d.\s]*[\^v] (\S+) \([^)]*\)\n\s+' + FLOAT + r'\s+data arrival time$',
                          self.text, re.M)
        if not found:
            raise ViewError(f'{self.source}: no arrival pin in the path from {self.start}')
        return found.group(1)

    def field(self, pattern):
        found = re.search(pattern, self.text, re.M)
        if not found:
            raise ViewError(f'{self.source}: no match for {pattern} in the path from {self.start}')
        return found.group(1)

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
        return read_path_text(path, stream.read())


def read_path_text(source, text):
    blocks = re.split(r'^(?=Startpoint: )', text, flags=re.M)
    return [Path(source, block) for block in blocks if block.startswith('Startpoint: ')]


# ----------------------------------------------------------------------------
# Port comparison
# ----------------------------------------------------------------------------

REPRODUCED = 0.0015
TOLERANCE_SHARE = 0.03
TOLERANCE_FLOOR = 0.050

# Ports that must carry arcs, or be the clock of some, in every model
REQUIRED_PORTS = re.compile(r'comp_data\[\d+\]|code_data\[\d+\]|comp_valid|comp_ready|code_valid|code_ready|'
                            r'code_clk|irq|rst_n|spi_\w+|jtag_\w+')


def edge_lines(text):
    edges = []
    for name, edge in re.findall(r'^\s+-?\d+\.\d+\s+-?\d+\.\d+\s+clock (\S+) \((rise|fall) edge\)$', text, re.M):
        # An inverted clock (name') reached by its rise is the clock's fall
        if name.endswith("'"):
            name, edge = name[:-1], 'fall' if edge == 'rise' else 'rise'
        edges.append((name, edge))
    return edges


# The key of the model arc that a path of sign-off or of the own run times
def path_key(path):
    edges = edge_lines(path.text)
    check = re.search(r'library (setup|hold|recovery|removal) time', path.text)
    if check and path.in_edge and len(edges) == 2:
        clock, edge = edges[1]
        return (path.start, clock, f'{check.group(1)}_{"rising" if edge == "rise" else "falling"}',
                f'{path.in_edge}_constraint', None), path.constraint()
    if path.out_edge and len(edges) >= 1:
        clock, edge = edges[0]
        return (path.end, clock, 'rising_edge' if edge == 'rise' else 'falling_edge', f'cell_{path.out_edge}',
                path.delay_type == 'min'), path.delay()
    return None, None


def port_paths(paths):
    found = []
    for path in paths:
        path.in_edge = port_line_edge(path, path.start, 'in')
        path.out_edge = port_line_edge(path, path.end, 'out')
        if path.in_edge or path.out_edge:
            found.append(path)
    return found


def port_line_edge(path, port, kind):
    found = re.search(r'([\^v]) ' + re.escape(port) + r' \(' + kind + r'\)$', path.text, re.M)
    return ('rise' if found.group(1) == '^' else 'fall') if found else None


def model_arcs(model):
    arcs = {}
    duplicates = []
    for pin, group in model.pins.items():
        for timing in group.find('timing'):
            attributes = timing.attributes
            related = attributes.get('related_pin')
            timing_type = attributes.get('timing_type')
            early = 'sdf_cond' in attributes
            for table in timing.groups:
                if table.kind in ('cell_rise', 'cell_fall'):
                    key = (pin, related, timing_type, table.kind, early)
                elif table.kind in ('rise_constraint', 'fall_constraint'):
                    key = (pin, related, timing_type, table.kind, None)
                else:
                    continue
                if key in arcs:
                    duplicates.append(key)
                arcs[key] = timing
    return arcs, duplicates


def late_side(key):
    return key[4] is None or not key[4]


def compare_ports(arguments):
    rows = []
    failures = []
    checks = []
    bound_rows = []
    for corner in arguments.corners:
        model = Model(os.path.join(arguments.models, f'{arguments.design}_{corner}.lib'))
        own = Arcs(os.path.join(arguments.own, f'ports_{corner}.rpt'))
        board_delay = {'input_net_transition': own.board_transition,
                       'total_output_net_capacitance': own.board_load}
        board_check = {'related_pin_transition': own.board_transition,
                       'constrained_pin_transition': own.board_transition}

        # Reference figures: the own run at the board point, and sign-off's
        # report where it holds the same path
        reference = {}
        for key in own.tables:
            reference[key] = [own.board_figure(key), 'own STA run']
        signoff = []
        for name in ('setup.rpt', 'hold.rpt'):
            signoff += read_paths(os.path.join(arguments.signoff, 'timing', 'func', corner, name))
        reproduced = elsewhere = resets = 0
        largest = 0.0
        for path in port_paths(signoff):
            if not re.search(r'clock \S+ \((?:rise|fall) edge\)', path.text) and path.start in own.reset_ports:
                # A reset under its bound: arrival and required time at the
                # same pin and edge must agree
                bound_key = (path.start, path.arrival_pin(), path.in_edge)
                own_path = own.bounds.get(bound_key)
                if own_path is None:
                    failures.append(f'{corner}: sign-off reports a path from {path.start} to {bound_key[1]} '
                                    f'that the own STA run does not time')
                    continue
                pairs = [[bound_time(item, name) for item in (path, own_path)] for name in ('arrival', 'required')]
                resets += 1
                reproduced += 1
                for figures in pairs:
                    largest = max(largest, abs(figures[0] - figures[1]))
                if any(abs(figures[0] - figures[1]) > REPRODUCED for figures in pairs):
                    failures.append(f'{corner}: the own STA run gives {pairs[0][1]:.4f} ns arrival and '
                                    f'{pairs[1][1]:.4f} ns required for the bounded path from {path.start} to '
                                    f'{bound_key[1]}, where sign-off reports {pairs[0][0]:.4f} and '
                                    f'{pairs[1][0]:.4f} ns')
                continue
            if not re.search(r'clock \S+ \((?:rise|fall) edge\)', path.text):
                own_key = own_unclocked(own, path)
                if own_key is None:
                    failures.append(f'{corner}: sign-off reports a path from {path.start} to {path.end} '
                                    f'that the own STA run does not time')
                    continue
                own_path = Path(own.source, own.paths[own_key].strip())
                figures = [float(item.field(r'^\s+' + FLOAT + r'\s+data arrival time$')) for item in (path, own_path)]
                note = 'own STA run with the clock latency that the max_delay leaves out'
            else:
                path.read_times()
                key, figure = path_key(path)
                if key is None:
                    continue
                if key not in own.paths:
                    failures.append(f'{corner}: the own STA run has no path for {describe(key)}, '
                                    f'which sign-off reports')
                    continue
                own_path = Path(own.source, own.paths[key].strip())
                own_path.read_times()
                if own_path.end != path.end or own_path.start != path.start:
                    # Sign-off's worst path of that endpoint is not the
                    # port's worst path, which the own run gives and which
                    # must be at least as severe
                    own_figure = path_key(own_path)[1]
                    if (own_figure - figure if late_side(key) else figure - own_figure) < -REPRODUCED:
                        failures.append(f'{corner}: the own STA run gives {own_figure:.4f} ns for '
                                        f'{describe(key)}, less severe than sign-off\'s path to {path.end} '
                                        f'({figure:.4f} ns)')
                    elsewhere += 1
                    continue
                figures = [figure, path_key(own_path)[1]]
                reference[key] = [figure, 'sign-off report']
                note = None
            reproduced += 1
            largest = max(largest, abs(figures[0] - figures[1]))
            if abs(figures[0] - figures[1]) > REPRODUCED:
                failures.append(f'{corner}: the own STA run gives {figures[1]:.4f} ns for the path from '
                                f'{path.start} to {path.end}, where sign-off reports {figures[0]:.4f} ns')
            elif note:
                reference[own_key][1] = note
        if reproduced == 0:
            failures.append(f'{corner}: sign-off reports no port path that the own STA run could reproduce')

        # Sign-off lists the slack of every endpoint with its start, so each
        # pin under a reset's bound is held to it, and not only the paths
        # of its report
        slacks = endpoint_slacks(os.path.join(arguments.signoff, 'timing', 'func', corner, 'sta.tsv'))
        own_slacks = {}
        for (port, pin, _), path in own.bounds.items():
            slack = bound_time(path, 'required') - bound_time(path, 'arrival')
            own_slacks[(port, pin)] = min(slack, own_slacks.get((port, pin), slack))
        held = 0
        for (port, pin), slack in sorted(own_slacks.items()):
            theirs = slacks.get(pin)
            if theirs is None:
                failures.append(f'{corner}: sign-off lists no slack at {pin}, which {port} reaches under its bound')
            elif theirs[1] == port:
                held += 1
                largest = max(largest, abs(slack - theirs[0]))
                if abs(slack - theirs[0]) > REPRODUCED:
                    failures.append(f'{corner}: the own STA run gives {slack:.4f} ns of slack from {port} to {pin} '
                                    f'under the bound, where sign-off lists {theirs[0]:.4f} ns')
            elif theirs[0] > slack + REPRODUCED:
                failures.append(f'{corner}: sign-off lists {theirs[0]:.4f} ns at {pin} from {theirs[1]}, more than '
                                f'the {slack:.4f} ns that the own STA run gives from {port}')
        for pin, (slack, start) in sorted(slacks.items()):
            if start in own.reset_ports and (start, pin) not in own_slacks:
                failures.append(f'{corner}: sign-off lists {slack:.4f} ns at {pin} from {start}, which the own STA '
                                f'run does not bound')
        for port in sorted(own.reset_ports):
            listed = [(slack, pin) for pin, (slack, start) in slacks.items() if start == port]
            if not listed:
                failures.append(f'{corner}: sign-off lists no slack from {port}')
                continue
            slack, pin = min(listed)
            path = min((own.bounds[key] for key in own.bounds if key[:2] == (port, pin)),
                       key=lambda item: bound_time(item, 'required') - bound_time(item, 'arrival'))
            bound_rows.append([port, pin, corner, f'{bound_time(path, "arrival"):.4f}',
                               f'{bound_time(path, "required"):.4f}', f'{own_slacks[(port, pin)]:.4f}',
                               f'{slack:.4f}'])
        checks.append([corner, str(reproduced), f'{1000 * largest:.1f}', str(elsewhere), str(resets), str(held)])

        # The recovery arcs of the resets are timed without the bound, so
        # their data path must be the bounded one of the same pin and edge,
        # whose slack sign-off lists
        for key in sorted(reference, key=str):
            port, _, timing_type, table, _ = key
            if port not in own.reset_ports:
                continue
            check = Path(own.source, own.paths[key].strip())
            check.read_times()
            bound_key = (port, check.arrival_pin(), table.split('_')[0])
            if not timing_type.startswith('recovery'):
                reference[key][1] = 'own STA run without the bound'
                continue
            if bound_key not in own.bounds:
                failures.append(f'{corner}: the own STA run has no bounded path from {port} to {bound_key[1]}')
                continue
            data = check.arrival - check.launch_edge - (check.input_time or 0.0)
            bounded = bound_time(own.bounds[bound_key], 'arrival')
            if abs(data - bounded) > REPRODUCED:
                failures.append(f'{corner}: {describe(key)} has a data path of {data:.4f} ns to {bound_key[1]}, '
                                f'where its bounded path takes {bounded:.4f} ns')

            # Where another start has less slack at the pin, sign-off lists
            # that one, and the reset's own path there stands on the run alone
            theirs = slacks.get(bound_key[1])
            if theirs is None:
                failures.append(f'{corner}: sign-off lists no slack at {bound_key[1]}, the pin of {describe(key)}')
            elif theirs[1] == port:
                reference[key][1] = "own STA run without the bound, data path as sign-off's"
            else:
                reference[key][1] = 'own STA run without the bound'

        arcs, duplicates = model_arcs(model)
        for key in duplicates:
            failures.append(f'{corner}: the model holds two tables of {describe(key)}')
        for key in sorted(set(reference) - set(arcs), key=str):
            failures.append(f'{corner}: the model lacks {describe(key)}')
        for key in sorted(set(arcs) - set(reference), key=str):
            failures.append(f'{corner}: the model holds {describe(key)}, which the port timing run does not find')
        for port in sorted(model.pins):
            if not REQUIRED_PORTS.fullmatch(port):
                continue
            if not any(key[0] == port or key[1] == port for key in arcs):
                failures.append(f'{corner}: the model has no arc of {port}')

        for key in sorted(set(arcs) & set(reference), key=str):
            timing = arcs[key]
            point = board_delay if key[3].startswith('cell_') else board_check
            figure = model.value(timing, key[3], point)
            expected, source = reference[key]
            tolerance = max(TOLERANCE_SHARE * abs(expected), TOLERANCE_FLOOR)
            difference = figure - expected
            verdict = 'pass'
            if late_side(key) and difference < 0:
                verdict = 'below sign-off'
            elif not late_side(key) and difference > 0:
                verdict = 'above sign-off'
            elif abs(difference) > tolerance:
                verdict = f'more than {tolerance:.3f} ns from sign-off'
            if verdict != 'pass':
                failures.append(f'{corner}: {describe(key)}: model {figure:.4f} ns {verdict} {expected:.4f} ns')
            rows.append([key[0], arc_name(key), key[1], corner, f'{figure:.4f}', f'{expected:.4f}',
                         f'{difference:+.4f}', f'{tolerance:.3f}', verdict, source])
    return rows, checks, bound_rows, failures


# Worst slack and start of each endpoint from sign-off's table of the mode
# and corner, on its rows: slack, side, check, top-level flag, slack, pin,
# start
def endpoint_slacks(path):
    if not os.path.isfile(path):
        raise ViewError(f'no endpoint table {path}')
    slacks = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip('\n').split('\t')
            if fields[0] != 'slack' or fields[1] != 'max':
                continue
            if len(fields) != 7:
                raise ViewError(f'{path}: slack row of {len(fields)} fields')
            slacks[fields[5]] = (float(fields[4]), fields[6])
    if not slacks:
        raise ViewError(f'{path}: no slack rows')
    return slacks


def bound_time(path, name):
    return float(path.field(r'^\s+' + FLOAT + r'\s+data ' + name + r' time$'))


def own_unclocked(own, path):
    for key, body in own.paths.items():
        if key[0] in (path.start, path.end) and key[3].startswith('cell_') and not key[4] \
                and re.search(r'^Endpoint: ' + re.escape(path.end), body, re.M) \
                and path.out_edge and key[3] == f'cell_{path.out_edge}':
            return key
    return None


def arc_name(key):
    _, _, timing_type, table, early = key
    side = '' if early is None else (' early' if early else ' late')
    return f'{timing_type} {table}{side}'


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


def port_group(port):
    return re.sub(r'\[\d+\]$', '[*]', port)


def arc_kind(name):
    words = name.split()
    if words[0].endswith('_edge'):
        return 'delay ' + words[-1]
    if words[0] == 'combinational':
        return 'clock ' + words[-1]
    return words[0].rsplit('_', 1)[0]


# Worst difference of each port group and arc kind at each corner
def summary(rows):
    worst = {}
    for row in rows:
        if not row[4]:
            continue
        key = (port_group(row[0]), arc_kind(row[1]), row[3])
        difference = float(row[6])
        share = difference / max(abs(float(row[5])), 1e-9)
        count, largest, largest_share = worst.get(key, (0, 0.0, 0.0))
        if count == 0 or abs(difference) > abs(largest):
            largest, largest_share = difference, share
        worst[key] = (count + 1, largest, largest_share)
    return [[group, kind, corner, str(count), f'{difference:+.4f}', f'{100 * share:+.2f}']
            for (group, kind, corner), (count, difference, share) in sorted(worst.items())]


def main():
    parser = argparse.ArgumentParser(description='Compare the hand-off views with sign-off.')
    parser.add_argument('--models', required=True, help='folder of the SPEF and Liberty views')
    parser.add_argument('--signoff', required=True, help="sign-off's output folder of the design")
    parser.add_argument('--own', required=True, help='folder of the own port timing reports at the board point')
    parser.add_argument('--design', default='jb2_chip')
    parser.add_argument('--corners', nargs='+',
                        default=['slow_1p08V_125C', 'typ_1p20V_25C', 'fast_1p32V_m40C'])
    parser.add_argument('--spef-corners', nargs='*',
                        default=['slow_1p08V_125C', 'typ_1p20V_25C', 'fast_1p32V_m40C'])
    arguments = parser.parse_args()

    try:
        spef_rows = compare_parasitics(arguments)
        port_rows, path_rows, bound_rows, failures = compare_ports(arguments)
    except (ViewError, port_model.ViewError, KeyError, ValueError, IndexError, AttributeError) as error:
        print(f'compare views: {error}', file=sys.stderr)
        return 1

    print('Parasitics against sign-off')
    print('===========================')
    print()
    print(rst_table(['Corner', 'Nets', 'C (pF)', 'Sign-off C', 'R (kohm)', 'Sign-off R',
                     'Worst net C (%)', 'Worst net R (%)'], spef_rows))
    print()
    print('Sign-off port paths in the own STA run')
    print('======================================')
    print()
    print(rst_table(['Corner', 'Reproduced', 'Largest difference (ps)', "Port's worst path elsewhere",
                     'Reset paths under max_delay', 'Reset pins, slack as listed'], path_rows))
    print()
    print('Reset ports under their bound')
    print('=============================')
    print()
    print(rst_table(['Port', 'Pin of least slack', 'Corner', 'Arrival (ns)', 'Required (ns)', 'Slack (ns)',
                     'Sign-off slack (ns)'], bound_rows))
    print()
    print('Worst port arc against sign-off')
    print('===============================')
    print()
    print(rst_table(['Ports', 'Arc', 'Corner', 'Arcs', 'Difference (ns)', 'Difference (%)'], summary(port_rows)))
    print()
    print('Port arcs against sign-off')
    print('==========================')
    print()
    print(rst_table(['Port', 'Arc', 'Clock', 'Corner', 'Model (ns)', 'Sign-off (ns)', 'Difference', 'Allowed',
                     'Verdict', 'Sign-off figure'], port_rows))
    for failure in failures:
        print(f'compare views: {failure}', file=sys.stderr)
    if failures:
        print(f'compare views: {len(failures)} arcs or checks fail', file=sys.stderr)
        return 1
    return 0


if __name__ == '__main__':
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import port_model
    from port_model import Arcs, describe
    sys.exit(main())
