#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_spares.py    spare cells kept in place, and which are used
# ----------------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import picture
import review_runs

ORIENTS = {"R0": "N", "R180": "S", "MX": "FS", "MY": "FN"}

# Pins that the base connects for every flip-flop (clock, scan chain and
# enable) and clock gate (scan enable), whether an ECO uses the cell or not
FLOP_PINS = {"CLK", "SCD", "SCE"}
GATE_PINS = {"SCE"}
TIE_PINS = {"L_LO", "L_HI"}


def fail(message):
    print(f"FAIL spares: {message}")
    sys.exit(1)


def arguments():
    parser = argparse.ArgumentParser(description="Check the spare cells of a layout against their list.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--list", required=True, help="spare_cells.txt of the spares stage")
    parser.add_argument("--settings", required=True, help="flow/settings.tcl, for the tie fan-out and distance")
    parser.add_argument("--table", help="write the tables of kinds and groups to this file")
    return parser.parse_args()


def read_list(file):
    if not os.path.isfile(file):
        fail(f"no spare list {file}")
    cells = {}
    with open(file) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if len(words) != 8 or words[4] not in ORIENTS:
                fail(f"{file}, line {number}: cannot read '{line.strip()}'")
            name, master, x, y, orient, unit, target_x, target_y = words
            cells[name] = (master, int(x), int(y), ORIENTS[orient], unit, int(target_x), int(target_y))
    if not cells:
        fail(f"{file} lists no spare cell")
    return cells


def setting(file, name):
    with open(file) as stream:
        match = re.search(rf"^set {name}\s+([0-9.]+)\s*$", stream.read(), re.MULTILINE)
    if not match:
        fail(f"no {name} in {file}")
    return float(match.group(1))


def placement_status(file):
    """FIRM and FIXED cells are written as FIXED, legalized ones as PLACED."""
    status = {}
    inside = False
    with open(file) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and len(words) > 1 and words[0] == "-" and words[1].startswith("spare_"):
                for state in ("FIXED", "PLACED", "COVER", "UNPLACED"):
                    if state in words:
                        status[words[1]] = state
    return status


def group_of(name):
    return "_".join(name.split("_")[:3])


def main():
    args = arguments()
    listed = read_list(args.list)
    masters = picture.read_lef(args.lef)
    units, die, components, nets, _ = picture.read_def(args.def_file, False)

    # Kept: the same master, place and orientation as the spares stage gave
    problems = []
    status = placement_status(args.def_file)
    for name, (master, x, y, orient, *_rest) in sorted(listed.items()):
        if name not in components:
            problems.append(f"{name} is missing")
            continue
        found = components[name]
        if found[0] != master:
            problems.append(f"{name} is {found[0]}, listed as {master}")
        if (found[1], found[2]) != (x, y) or found[3] != orient:
            problems.append(f"{name} stands at ({found[1]}, {found[2]}) {found[3]}, listed at ({x}, {y}) {orient}")
        if status.get(name) != "FIXED":
            problems.append(f"{name} is {status.get(name, 'not placed')}, not FIRM")
    extra = [name for name in components if name.startswith("spare_") and name not in listed]
    problems += [f"{name} is not in the list" for name in sorted(extra)]

    # Used: a gate whose output drives a net, or any cell with a logic input
    # off its group's tie cells
    net_of = {}
    tie_nets = set()
    for index, pins in enumerate(nets):
        for pin in pins:
            net_of[pin] = index
            if pin[0] in listed and pin[1] in TIE_PINS:
                tie_nets.add(index)
    fanout = setting(args.settings, "spare_tie_fanout")
    for index in tie_nets:
        loads = len(nets[index]) - 1
        if loads > fanout:
            problems.append(f"a spare tie drives {loads} pins, more than {fanout:.0f}")
    used = set()
    for name, (master, *_rest) in listed.items():
        if master not in masters:
            fail(f"no LEF macro {master} for {name}")
        if master.startswith("sg13g2_tie"):
            continue
        if master.startswith("sg13g2_antenna"):
            if any((name, pin) in net_of for pin in masters[master]["pins"]):
                used.add(name)
            continue
        pins = masters[master]["pins"]
        flop = "Q" in pins and "CLK" in pins
        base = FLOP_PINS if flop else GATE_PINS
        for pin, direction in pins.items():
            connected = (name, pin) in net_of
            if direction == "OUTPUT" and connected and not flop:
                used.add(name)
            elif direction == "INPUT" and pin not in base:
                if not connected or net_of[(name, pin)] not in tie_nets:
                    used.add(name)
            elif direction == "INPUT" and (not connected or net_of[(name, pin)] in tie_nets):
                problems.append(f"{name}/{pin} is {'open' if not connected else 'tied'}, "
                                f"not on its clock, chain or scan enable")

    # Each group stands near the register at the centre of its part
    distance_limit = setting(args.settings, "spare_max_distance") * units
    for name, (master, x, y, orient, unit, target_x, target_y) in listed.items():
        distance = abs(x - target_x) + abs(y - target_y)
        if distance > distance_limit:
            problems.append(f"{name} stands {distance / units:.1f} um from its unit's register, "
                            f"more than {distance_limit / units:.1f}")

    # Tables by kind and by group, with the group's region of the strip table
    boxes = review_runs.macro_boxes(components, masters, units)
    rows, _ = review_runs.build_regions(boxes, die[3] / units)
    kinds = collections.Counter()
    kinds_used = collections.Counter()
    area = 0.0
    groups = collections.OrderedDict()
    for name, (master, x, y, orient, unit, *_rest) in sorted(listed.items(), key=lambda item: item[0]):
        width, height = masters[master]["size"]
        area += width * height
        kinds[master] += 1
        if name in used:
            kinds_used[master] += 1
        group = groups.setdefault(group_of(name), {"unit": unit, "cells": 0, "used": 0, "x": x, "y": y})
        group["cells"] += 1
        group["used"] += name in used
        group["x"] = min(group["x"], x)
        group["y"] = min(group["y"], y)

    lines = ["kind                       cells   used   free"]
    for master in sorted(kinds):
        lines.append(f"{master:<26} {kinds[master]:>5} {kinds_used[master]:>6} {kinds[master] - kinds_used[master]:>6}")
    total = sum(kinds.values())
    lines.append(f"{'total':<26} {total:>5} {len(used):>6} {total - len(used):>6}")
    lines.append("")
    lines.append("group                  unit      region               x (um)     y (um)  cells  used")
    regions = collections.Counter()
    for group, figures in groups.items():
        region = review_runs.region_of(rows, figures["x"] / units, figures["y"] / units) or "outside"
        regions[region] += 1
        lines.append(f"{group:<22} {figures['unit']:<9} {region:<18} {figures['x'] / units:>9.2f} "
                     f"{figures['y'] / units:>10.2f} {figures['cells']:>6} {figures['used']:>5}")
    lines.append("")
    lines.append(f"groups {len(groups)}, cells {total}, area {area:.2f} um2, used {len(used)}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.table:
        with open(args.table, "w") as stream:
            stream.write(text)

    if "outside" in regions:
        problems.append(f"{regions['outside']} groups lie in no region of the strip table")
    if problems:
        for problem in problems[:10]:
            print(f"FAIL spares: {problem}")
        print(f"FAIL spares: {len(problems)} problems in {args.def_file}")
        sys.exit(1)
    print(f"PASS spares: {total} spare cells of {len(groups)} groups kept in place in {args.def_file}, "
          f"{len(used)} used")


if __name__ == "__main__":
    main()
