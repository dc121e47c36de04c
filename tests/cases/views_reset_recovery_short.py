#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# views_reset_recovery_short.py    slow model with a short rst_n recovery
# ----------------------------------------------------------------------------
# fails with: rst_n recovery_rising rise_constraint from core_clk: model -5.0000 ns below sign-off
#
# Reads a slow model on stdin and shifts the recovery table of rst_n against
# core_clk so that it gives -5 ns at the board point, which would let a reset
# release reach the pad after the clock edge that it must precede.

import os
import re
import sys
import tempfile

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'flow'))
from compare_views import Model  # noqa: E402

PIN = 'rst_n'
RELATED = 'core_clk'
TIMING_TYPE = 'recovery_rising'
TABLE = 'rise_constraint'
FIGURE = -5.0
BOARD = {'related_pin_transition': 0.0, 'constrained_pin_transition': 0.0}

text = sys.stdin.read()
with tempfile.NamedTemporaryFile('w', suffix='.lib') as stream:
    stream.write(text)
    stream.flush()
    model = Model(stream.name)
    timing = model.arc(PIN, RELATED, TIMING_TYPE, None)
    shift = FIGURE - model.value(timing, TABLE, BOARD)

# Shift every value of that one table
lines = text.split('\n')
pin = related = timing_type = table = None
for number, line in enumerate(lines):
    found = re.match(r'\s*pin \((\S+)\) \{', line)
    if found:
        pin = found.group(1)
    found = re.match(r'\s*related_pin : "(\S+)";', line)
    if found:
        related = found.group(1)
    found = re.match(r'\s*timing_type : (\w+);', line)
    if found:
        timing_type = found.group(1)
    found = re.match(r'\s*(\w+) \(port_\w+\) \{', line)
    if found:
        table = found.group(1)
    if (pin, related, timing_type, table) == (PIN, RELATED, TIMING_TYPE, TABLE) and line.startswith('"'):
        values = [float(value) + shift for value in line.strip('", \\);').split(', ')]
        ending = line[line.rindex('"'):]
        lines[number] = '"' + ', '.join(f'{value:.4f}' for value in values) + ending
sys.stdout.write('\n'.join(lines))
