#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sram_power.py    SRAM clock energy that sign-off's power leaves out
# ----------------------------------------------------------------------------

import argparse
import csv
import glob
import os
import re
import sys
import tomllib


class PowerError(Exception):
    pass


def fail(message):
    raise PowerError(message)


def read_text(path):
    if not os.path.isfile(path):
        fail("no file %s" % path)
    with open(path, encoding="utf-8") as stream:
        return stream.read()


# ----------------------------------------------------------------------------
# Inputs of sign-off's power check
# ----------------------------------------------------------------------------

def read_activity(path):
    activity = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.startswith('set "::so::activity('):
            continue
        match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$', line)
        if not match:
            fail("%s line %d cannot be read: %s" % (path, number, line))
        try:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            fail("%s line %d holds no numbers: %s" % (path, number, line))
    if not activity:
        fail("%s holds no activity" % path)
    return activity


# Clock pins of each SRAM view, each with its states and their energy per
# rising edge in pJ
def read_views(folder):
    views = {}
    for path in sorted(glob.glob(os.path.join(folder, "macro*.lib"))):
        text = read_text(path)
        cell = re.search(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text)
        if not cell:
            fail("%s names no cell" % path)
        pins = {}
        for match in re.finditer(r"\bpin\s*\(\s*([AB]_CLK)\s*\)", text):
            body = text[match.end():]
            body = body[:re.search(r"\n\s*(pin|bus)\s*\(", body).start()]
            states = re.findall(r'when\s*:\s*"([^"]+)"\s*;\s*rise_power\s*\(\s*"scalar"\s*\)\s*\{\s*values\s*\(\s*([0-9.eE+-]+)\s*\)', body)
            if not states:
                fail("%s: %s of %s has no clock energy by state" % (path, match.group(1), cell.group(1)))
            pins[match.group(1)] = [(when.replace(" ", ""), float(energy)) for when, energy in states]
        if not pins:
            fail("%s: %s has no clock pin" % (path, cell.group(1)))
        views[cell.group(1)] = pins
    if not views:
        fail("%s holds no SRAM view" % folder)
    return views


def read_instances(path):
    with open(path, encoding="utf-8") as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows or "cell" not in rows[0]:
        fail("%s holds no instance table" % path)
    return [(row["instance"], row["cell"]) for row in rows if row["cell"].startswith("RM_")]


# ----------------------------------------------------------------------------
# Energy of a clock pin
# ----------------------------------------------------------------------------

def literals(when):
    for literal in when.replace("(", "").replace(")", "").split("&"):
        yield literal.lstrip("!"), literal.startswith("!")


# The timer weights each state by the product of its pins' static
# probabilities. The wrappers gate each port's clock with the enable that
# drives its MEN, and a port never reads and writes at once, so at a rising
# edge MEN is high and WEN and REN hold their share of MEN's duty.
def port_energy(states, port, rises, duty, bist=0.0):
    independent = 0.0
    for when, energy in states:
        share = 1.0
        for name, inverted in literals(when):
            share *= 1.0 - duty[name] if inverted else duty[name]
        independent += energy * share
    men, wen, ren = duty[port + "_MEN"], duty[port + "_WEN"], duty[port + "_REN"]
    correlated = 0.0
    if rises > 0.0:
        # In a BIST run the collar clocks the port with MEN low and the
        # macro takes the BIST pins, whose own clock tables the timer weights
        # in full, so the functional port has no gap
        if men <= 0.0 and bist > 0.0:
            return rises * independent * 1e-9, rises * independent * 1e-9
        if men <= 0.0:
            fail("%s_CLK rises with %s_MEN never high" % (port, port))
        energy = dict(states)
        write = min(1.0, wen / men)
        read = min(1.0, ren / men)
        for state, share in ((f"{port}_MEN&{port}_WEN&!{port}_REN", write),
                             (f"{port}_MEN&!{port}_WEN&{port}_REN", read)):
            if share > 0.0 and state not in energy:
                fail("no energy for the state %s" % state)
            correlated += share * energy.get(state, 0.0)
    return rises * independent * 1e-9, rises * correlated * 1e-9


def analyse(run):
    activity = read_activity(os.path.join(run, "activity", "activity.tcl"))
    views = read_views(os.path.join(run, "power"))
    rows = []
    for instance, cell in read_instances(os.path.join(run, "power", "instances.tsv")):
        if cell not in views:
            fail("no view of %s for %s" % (cell, instance))
        timer = actual = 0.0
        for clock, states in sorted(views[cell].items()):
            port = clock[0]
            names = [clock] + [port + suffix for suffix in ("_MEN", "_WEN", "_REN")]
            missing = [name for name in names if instance + "." + name not in activity]
            if missing:
                fail("no activity for %s.%s" % (instance, missing[0]))
            rises = activity[instance + "." + clock][0] / 2.0
            duty = {name: activity[instance + "." + name][1] for name in names[1:]}
            bist = activity.get(instance + "." + port + "_BIST_EN", (0.0, 0.0))[1]
            part_timer, part_actual = port_energy(states, port, rises, duty, bist)
            timer += part_timer
            actual += part_actual
        rows.append((instance, cell, timer, actual))
    return rows


# ----------------------------------------------------------------------------
# Report and check against the configuration
# ----------------------------------------------------------------------------

def configured(path):
    with open(path, "rb") as stream:
        try:
            settings = tomllib.load(stream)
        except tomllib.TOMLDecodeError as error:
            fail("%s cannot be read (%s)" % (path, error))
    return settings.get("power", {}).get("macro_mw", {})


def main():
    parser = argparse.ArgumentParser(description="SRAM clock energy that sign-off's power leaves out")
    parser.add_argument("--signoff", required=True, help="folder of a sign-off run, build/signoff/jb2_chip")
    parser.add_argument("--config", help="configuration whose power.macro_mw must cover the gap")
    args = parser.parse_args()
    try:
        rows = analyse(args.signoff)
        print("%-50s %-33s %8s %8s %8s" % ("instance", "cell", "timer", "actual", "gap mW"))
        worst = {}
        for instance, cell, timer, actual in rows:
            gap = actual - timer
            worst[cell] = max(worst.get(cell, 0.0), gap)
            print("%-50s %-33s %8.3f %8.3f %8.3f" % (instance, cell, timer, actual, gap))
        total = sum(actual - timer for _, _, timer, actual in rows)
        print("total gap %.2f mW over %d SRAMs" % (total, len(rows)))
        if args.config:
            added = configured(args.config)
            failed = 0
            for cell, gap in sorted(worst.items()):
                value = added.get(cell)
                if not isinstance(value, (int, float)) or value < gap:
                    print("FAIL %s: power.macro_mw %s does not cover the gap of %.3f mW" % (cell, value, gap))
                    failed += 1
                else:
                    print("PASS %s: power.macro_mw %.3f covers the gap of %.3f mW" % (cell, value, gap))
            if failed:
                return 1
    except PowerError as error:
        print("FAIL sram power: %s" % error)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
