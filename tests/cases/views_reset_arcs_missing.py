#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# views_reset_arcs_missing.py    slow model without reset arcs
# ----------------------------------------------------------------------------
# fails with: the model lacks rst_n recovery_rising rise_constraint from core_clk
#
# Reads a slow model on stdin and removes every timing group of rst_n and
# jtag_trst_n, which leaves the pins as the release 1.1 models had them.

import re
import sys

RESETS = ('rst_n', 'jtag_trst_n')

lines = sys.stdin.read().split('\n')
kept = []
pin = None
depth = None
for line in lines:
    found = re.match(r'\s*pin \((\S+)\) \{', line)
    if found:
        pin = found.group(1)
    if depth is None and pin in RESETS and re.match(r'\s*timing \(\) \{', line):
        depth = 0
    if depth is not None:
        depth += line.count('{') - line.count('}')
        if depth == 0:
            depth = None
        continue
    kept.append(line)
sys.stdout.write('\n'.join(kept))
