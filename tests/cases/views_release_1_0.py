#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# views_release_1_0.py    slow model with release 1.0 port figures
# ----------------------------------------------------------------------------
# fails with: code_data[14] rising_edge cell_rise from comp_clk, late: model 6.7180 ns below sign-off
#
# Reads a slow model on stdin and shifts eight of its tables so that, at the
# board point (0 ns transition, 5 pF load), they give the figures of the
# release 1.0 models of these arcs, as the hand-off views record lists them.

import os
import re
import sys
import tempfile

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'flow'))
from compare_views import Model  # noqa: E402

# Pin, related pin, timing type, table, early, release 1.0 figure (ns)
RELEASE_1_0 = [
    ('comp_data[1]',  'comp_clk', 'setup_rising', 'fall_constraint', False,  2.829),
    ('comp_data[13]', 'comp_clk', 'hold_rising',  'rise_constraint', False, -1.071),
    ('code_ready',    'comp_clk', 'setup_rising', 'fall_constraint', False,  0.357),
    ('code_ready',    'comp_clk', 'hold_rising',  'rise_constraint', False,  0.712),
    ('code_data[14]', 'comp_clk', 'rising_edge',  'cell_rise',       False,  6.718),
    ('code_data[5]',  'comp_clk', 'rising_edge',  'cell_fall',       True,   5.582),
    ('comp_ready',    'comp_clk', 'rising_edge',  'cell_rise',       False,  6.276),
    ('comp_ready',    'comp_clk', 'rising_edge',  'cell_fall',       True,   5.770),
]
BOARD = {
    'input_net_transition': 0.0,
    'total_output_net_capacitance': 5.0,
    'related_pin_transition': 0.0,
    'constrained_pin_transition': 0.0,
}

text = sys.stdin.read()
with tempfile.NamedTemporaryFile('w', suffix='.lib') as stream:
    stream.write(text)
    stream.flush()
    model = Model(stream.name)
    shifts = {}
    for pin, related, timing_type, table, early, figure in RELEASE_1_0:
        timing = model.arc(pin, related, timing_type, early if table.startswith('cell_') else None)
        shifts[(pin, timing_type, table, early)] = figure - model.value(timing, table, BOARD)

# Shift every value of each listed table
lines = text.split('\n')
pin = timing_type = table = None
early = False
for number, line in enumerate(lines):
    found = re.match(r'\s*pin \((\S+)\) \{', line)
    if found:
        pin = found.group(1)
    if re.match(r'\s*timing \(\) \{', line):
        timing_type, early = None, False
        start = number
        while not re.match(r'\s*timing_type : ', lines[start]):
            early = early or 'sdf_cond' in lines[start]
            start += 1
        timing_type = lines[start].split(':')[1].strip(' ;')
        early = any('sdf_cond' in item for item in lines[start:start + 3])
    found = re.match(r'\s*(\w+) \(port_\w+\) \{', line)
    table = found.group(1) if found else table
    key = (pin, timing_type, table, early if table and table.startswith('cell_') else False)
    if key in shifts and line.startswith('"'):
        values = [float(value) + shifts[key] for value in line.strip('", \\);').split(', ')]
        ending = line[line.rindex('"'):]
        lines[number] = '"' + ', '.join(f'{value:.4f}' for value in values) + ending
sys.stdout.write('\n'.join(lines))
