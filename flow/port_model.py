#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# port_model.py    timing model of the die from port path reports
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from compare_views import FLOAT, Path, ViewError, parse_liberty, port_line_edge, read_path_text  # noqa: E402


# ----------------------------------------------------------------------------
# Port path reports
# ----------------------------------------------------------------------------

# The model's figures are moved by 1 ps to the safe side, since the reports
# give 0.1 ps and the views' parasitics match sign-off's to the last digit
GUARD = 0.001

CHECK_KINDS = {'setup': 'max', 'recovery': 'max', 'hold': 'min', 'removal': 'min'}


class Arcs:
    """Figures of every port arc at every point of one port timing run."""

    def __init__(self, path):
        if not os.path.isfile(path):
            raise ViewError(f'no port report {path}')
        with open(path) as stream:
            text = stream.read()
        header = re.search(r'^# corner (\S+) points (\S+) board (\S+) ([\d.]+) ([\d.]+)$', text, re.M)
        pads = re.search(r'^# pads (\S+)$', text, re.M)
        if not header or not pads:
            raise ViewError(f'{path}: no header')
        self.source = path
        self.corner = header.group(1)
        self.board_cell = header.group(3)
        self.board_transition = float(header.group(4))
        self.board_load = float(header.group(5))
        self.pad_library = pads.group(1)
        self.loads = {}
        # (reset port, endpoint pin, edge at the port) -> path under the bound
        self.bounds = {}
        self.reset_ports = set()
        # (pin, related, timing type, table, early) -> {(index_1, index_2): (figure, transition)}
        self.tables = defaultdict(dict)
        # (pin, related, timing type, table, early) -> path text at the board point
        self.paths = {}
        for block in re.split(r'^@ ', text, flags=re.M)[1:]:
            line, _, body = block.partition('\n')
            fields = line.split()
            try:
                getattr(self, 'read_' + fields[0])(fields[1:], body)
            except (AttributeError, IndexError, ValueError) as error:
                raise ViewError(f'{path}: cannot read "@ {line}": {error}') from None

    def read_load(self, fields, body):
        self.loads[fields[0]] = float(fields[1])

    def read_check(self, fields, body):
        port, clock, edge, data_edge, delay, related, constrained = fields
        if 'No paths found' in body:
            return
        if not re.search(r'clock \S+ \((?:rise|fall) edge\)', body):
            raise ValueError('no clock edge in the check')
        path = Path(self.source, body.strip())
        path.read_times()
        found = re.search(r'library (setup|hold|recovery|removal) time', body)
        if not found or CHECK_KINDS[found.group(1)] != delay:
            raise ValueError(f'no {delay} check in the path')
        timing_type = f'{found.group(1)}_{"rising" if edge == "rise" else "falling"}'
        key = (port, clock, timing_type, f'{data_edge}_constraint', None)
        self.store(key, (float(related), float(constrained)), path.constraint(), None, body)

    def read_bound(self, fields, body):
        port, edge = fields
        self.reset_ports.add(port)
        for path in read_path_text(self.source, body):
            if path.start != port or port_line_edge(path, port, 'in') != edge:
                raise ValueError(f'a path from {path.start} among the bounded paths')
            self.bounds[(port, path.arrival_pin(), edge)] = path

    def read_delay(self, fields, body):
        port, clock, edge, out_edge, delay, related, load = fields
        if 'No paths found' in body:
            return
        path = Path(self.source, body.strip())
        arrival = float(path.field(r'^\s+' + FLOAT + r'\s+data arrival time$'))
        launch = re.search(r'^\s+' + FLOAT + r'\s+' + FLOAT + r'\s+clock (\S+) \((rise|fall) edge\)$', body, re.M)
        if not launch:
            raise ValueError('no launch clock')
        self.store_delay(port, clock, edge, out_edge, delay, related, load,
                         arrival - float(launch.group(2)), self.out_slew(port, body), body)

    def read_pad(self, fields, body):
        port, clock, edge, out_edge, delay, related, load, arrival, slew = fields
        self.store_delay(port, clock, edge, out_edge, delay, related, load, float(arrival), float(slew),
                         body if 'No paths found' not in body else None)

    def read_forward(self, fields, body):
        port, clock, edge, out_edge, delay, related, load, arrival, slew = fields
        self.store((port, clock, 'combinational', f'cell_{out_edge}', delay == 'min'),
                   (float(related), float(load)), float(arrival), float(slew), None)

    @staticmethod
    def out_slew(port, body):
        found = re.search(r'^\s+' + FLOAT + r'\s+' + FLOAT + r'\s+' + FLOAT + r' [\^v] ' + re.escape(port) +
                          r' \(out\)$', body, re.M)
        if not found:
            raise ValueError(f'no output line of {port}')
        return float(found.group(1))

    def store_delay(self, port, clock, edge, out_edge, delay, related, load, figure, slew, body):
        timing_type = 'rising_edge' if edge == 'rise' else 'falling_edge'
        key = (port, clock, timing_type, f'cell_{out_edge}', delay == 'min')
        self.store(key, (float(related), float(load)), figure, slew, body)

    def store(self, key, point, figure, transition, body):
        self.tables[key][point] = (figure, transition)
        if body and point == self.board_point(key):
            self.paths[key] = body

    def board_point(self, key):
        second = self.board_load if key[3].startswith('cell_') else self.board_transition
        return (self.board_transition, second)

    def board_figure(self, key):
        table = self.tables.get(key)
        if not table:
            return None
        if self.board_point(key) not in table:
            raise ViewError(f'{self.source}: no board point of {describe(key)}')
        return table[self.board_point(key)][0]


def describe(key):
    pin, related, timing_type, table, early = key
    side = '' if early is None else (', early' if early else ', late')
    return f'{pin} {timing_type} {table} from {related}{side}'


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def bus_name(pin):
    found = re.fullmatch(r'(\w+)\[(\d+)\]', pin)
    return (found.group(1), int(found.group(2))) if found else (None, None)


def axis(values):
    return '"' + ', '.join(f'{value:g}' for value in values) + '"'


def table_rows(rows):
    return ', \\\n'.join('"' + ', '.join(f'{value:.4f}' for value in row) + '"' for row in rows)


class Writer:
    def __init__(self, arcs, ports, pad_attributes, design):
        self.arcs = arcs
        self.design = design
        self.ports = ports
        self.pads = pad_attributes
        self.lines = []
        first = sorted({point[0] for table in arcs.tables.values() for point in table})
        loads = sorted({point[1] for key, table in arcs.tables.items() if key[3].startswith('cell_')
                        for point in table})
        self.transitions = first
        self.load_axis = loads

    def emit(self, depth, text):
        self.lines.append('  ' * depth + text)

    def grid(self, key, second_axis, item):
        table = self.arcs.tables[key]
        rows = []
        for first in self.transitions:
            row = []
            for second in second_axis:
                if (first, second) not in table:
                    raise ViewError(f'{self.arcs.source}: {describe(key)} has no point {first} {second}')
                value = table[(first, second)][item]
                if item == 0:
                    value += -GUARD if key[4] else GUARD
                row.append(value)
            rows.append(row)
        return rows

    def write(self, name, voltage, temperature, io_voltage, comment):
        emit = self.emit
        emit(0, f'library ({name}) {{')
        for line in comment:
            emit(1, f'/* {line} */')
        emit(1, 'delay_model : table_lookup;')
        emit(1, 'time_unit : "1ns";')
        emit(1, 'voltage_unit : "1V";')
        emit(1, 'current_unit : "1uA";')
        emit(1, 'pulling_resistance_unit : "1kohm";')
        emit(1, 'leakage_power_unit : "1pW";')
        emit(1, 'capacitive_load_unit (1, pf);')
        for kind in ('input_threshold_pct', 'output_threshold_pct'):
            for edge in ('rise', 'fall'):
                emit(1, f'{kind}_{edge} : 50;')
        for edge in ('rise', 'fall'):
            emit(1, f'slew_lower_threshold_pct_{edge} : 20;')
            emit(1, f'slew_upper_threshold_pct_{edge} : 80;')
        emit(1, 'slew_derate_from_library : 1.0;')
        emit(1, 'nom_process : 1.0;')
        emit(1, f'nom_voltage : {voltage};')
        emit(1, f'nom_temperature : {temperature};')
        emit(1, f'voltage_map (VDD, {voltage});')
        emit(1, 'voltage_map (VSS, 0.0);')
        emit(1, f'voltage_map (IOVDD, {io_voltage});')
        emit(1, 'voltage_map (IOVSS, 0.0);')
        emit(0, '')
        emit(1, 'lu_table_template (port_delay) {')
        emit(2, 'variable_1 : input_net_transition;')
        emit(2, 'variable_2 : total_output_net_capacitance;')
        emit(2, f'index_1 ({axis(self.transitions)});')
        emit(2, f'index_2 ({axis(self.load_axis)});')
        emit(1, '}')
        emit(1, 'lu_table_template (port_check) {')
        emit(2, 'variable_1 : related_pin_transition;')
        emit(2, 'variable_2 : constrained_pin_transition;')
        emit(2, f'index_1 ({axis(self.transitions)});')
        emit(2, f'index_2 ({axis(self.transitions)});')
        emit(1, '}')
        buses = defaultdict(list)
        for pin in self.ports:
            bus, bit = bus_name(pin)
            if bus:
                buses[bus].append(bit)
        for bus, bits in sorted(buses.items()):
            emit(1, f'type ({bus}) {{')
            emit(2, 'base_type : array;')
            emit(2, 'data_type : bit;')
            emit(2, f'bit_width : {len(bits)};')
            emit(2, f'bit_from : {max(bits)};')
            emit(2, f'bit_to : {min(bits)};')
            emit(2, 'downto : true;')
            emit(1, '}')
        emit(0, '')
        emit(1, f'cell ({self.design}) {{')
        emit(2, 'interface_timing : true;')
        done = set()
        for pin in self.ports:
            bus, _ = bus_name(pin)
            if bus is None:
                self.write_pin(2, pin)
            elif bus not in done:
                done.add(bus)
                members = [port for port in self.ports if bus_name(port)[0] == bus]
                emit(2, f'bus ({bus}) {{')
                emit(3, f'bus_type : {bus};')
                emit(3, f'direction : {self.ports[members[0]]};')
                for member in sorted(members, key=lambda port: bus_name(port)[1], reverse=True):
                    self.write_pin(3, member)
                emit(2, '}')
        emit(1, '}')
        emit(0, '}')
        return '\n'.join(self.lines) + '\n'

    def write_pin(self, depth, pin):
        emit = self.emit
        direction = self.ports[pin]
        emit(depth, f'pin ({pin}) {{')
        emit(depth + 1, f'direction : {direction};')
        load = self.arcs.loads.get(pin)
        if load is None:
            raise ViewError(f'{self.arcs.source}: no load of {pin}')
        if direction == 'input':
            emit(depth + 1, f'capacitance : {load:.4f};')
            emit(depth + 1, f'max_transition : {max(self.transitions):g};')
            if any(key[1] == pin for key in self.arcs.tables):
                emit(depth + 1, 'clock : true;')
        else:
            emit(depth + 1, f'capacitance : {max(load - self.arcs.board_load, 0.0):.4f};')
            emit(depth + 1, f'max_capacitance : {self.pads["max_capacitance"]};')
        groups = defaultdict(dict)
        for key in self.arcs.tables:
            if key[0] == pin:
                groups[(key[1], key[2], key[4])][key[3]] = key
        for (related, timing_type, early), tables in sorted(groups.items(), key=lambda item: str(item[0])):
            emit(depth + 1, 'timing () {')
            emit(depth + 2, f'related_pin : "{related}";')
            emit(depth + 2, f'timing_type : {timing_type};')
            if timing_type == 'combinational':
                emit(depth + 2, 'timing_sense : positive_unate;')
            if early:
                emit(depth + 2, 'sdf_cond : "1\'b1";')
            for table in ('cell_rise', 'cell_fall', 'rise_constraint', 'fall_constraint'):
                if table not in tables:
                    continue
                key = tables[table]
                if table.startswith('cell_'):
                    self.write_table(depth + 2, table, 'port_delay', self.grid(key, self.load_axis, 0))
                    edge = table[5:]
                    self.write_table(depth + 2, f'{edge}_transition', 'port_delay', self.grid(key, self.load_axis, 1))
                else:
                    self.write_table(depth + 2, table, 'port_check', self.grid(key, self.transitions, 0))
            emit(depth + 1, '}')
        emit(depth, '}')

    def write_table(self, depth, kind, template, rows):
        self.emit(depth, f'{kind} ({template}) {{')
        self.emit(depth + 1, f'values ( \\\n{table_rows(rows)} );')
        self.emit(depth, '}')


# ----------------------------------------------------------------------------
# Netlist ports
# ----------------------------------------------------------------------------

def netlist_ports(path, design):
    with open(path) as stream:
        text = stream.read()
    found = re.search(r'^module\s+' + re.escape(design) + r'\s*\((.*?)\);(.*?)^endmodule', text, re.M | re.S)
    if not found:
        raise ViewError(f'{path}: no module {design}')
    ports = {}
    for direction, width, names in re.findall(r'^\s*(input|output)\s+(?:wire\s+)?(\[\d+:\d+\]\s*)?([^;]+);',
                                              found.group(2), re.M):
        for name in [item.strip() for item in names.split(',') if item.strip()]:
            if width:
                high, low = (int(value) for value in re.findall(r'\d+', width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f'{name}[{bit}]'] = direction
            else:
                ports[name] = direction
    if not ports:
        raise ViewError(f'{path}: no ports of {design}')
    return ports


def main():
    parser = argparse.ArgumentParser(description='Write the timing model of one corner from its port reports.')
    parser.add_argument('--report', required=True, help='port timing report of the corner at every table point')
    parser.add_argument('--netlist', required=True, help='netlist view, for the port list')
    parser.add_argument('--design', default='jb2_chip')
    parser.add_argument('--output', required=True)
    arguments = parser.parse_args()

    try:
        arcs = Arcs(arguments.report)
        corner = re.fullmatch(r'\w+_(\d)p(\d+)V_(m?\d+)C', arcs.corner)
        if not corner:
            raise ViewError(f'corner name {arcs.corner} gives no voltage and temperature')
        voltage = float(f'{corner.group(1)}.{corner.group(2)}')
        temperature = int(corner.group(3).replace('m', '-'))
        pads = parse_liberty(arcs.pad_library)
        io_voltage = [value for name, value in pads.attributes.get('voltage_map', []) if name.lower() == 'iovdd']
        output_pad = [cell for cell in pads.find('cell') if cell.names[0] == 'sg13g2_IOPadOut16mA']
        if len(io_voltage) != 1 or len(output_pad) != 1:
            raise ViewError(f'{arcs.pad_library}: no IOVDD voltage or output pad')
        pad_pin = [pin for pin in output_pad[0].find('pin') if pin.names[0] == 'pad']
        ports = netlist_ports(arguments.netlist, arguments.design)
        missing = sorted(port for port in ports if port not in arcs.loads)
        if missing:
            raise ViewError(f'{arguments.report}: no load of {", ".join(missing)}')
        comment = [
            f'Port timing of {arguments.design} at {arcs.corner}, written by flow/port_model.py from',
            'the path reports of flow/port_timing.tcl with the derates of the functional constraints.',
            f'Every input arc holds the board cell {arcs.board_cell}: the index of transition is at its',
            'input, so read this model with set_input_transition and without a driving cell.',
            'Early times stand in the groups with an sdf_cond.',
            'The resets are timed as recovery and removal checks from their pads, without the max_delay',
            'and hold cut of the constraints, which the SDC view keeps.',
        ]
        text = Writer(arcs, ports, pad_pin[0].attributes, arguments.design).write(
            f'{arguments.design}_{arcs.corner}', voltage, temperature, io_voltage[0], comment)
    except (ViewError, KeyError, ValueError, IndexError) as error:
        print(f'port model: {error}', file=sys.stderr)
        return 1
    with open(arguments.output, 'w') as stream:
        stream.write(text)
    print(f'{os.path.basename(arguments.output):40} {len(text):12d} bytes')
    return 0


if __name__ == '__main__':
    sys.exit(main())
