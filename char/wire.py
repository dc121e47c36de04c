#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# wire.py    synchronizer stage wires from the sign-off SPEF
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

import numpy

from mtbf import SYNCHRONIZERS, read_table, synchronizer_rows

KIT     = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")
LIBERTY = os.path.join(KIT, "libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")

CAP_UNITS = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9}
RES_UNITS = {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}

# The net's total in the D_NET line and the sum of its CAP lines are
# written separately by the extractor, so a mismatch means a damaged net
TOTAL_TOLERANCE = 0.005


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty pin capacitance
# ----------------------------------------------------------------------------

def pin_capacitances(liberty, cells):
    unit = None
    found = {}
    cell = pin = None
    with open(liberty) as stream:
        for line in stream:
            match = re.match(r"\s*capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", line)
            if match:
                unit = float(match.group(1)) * CAP_UNITS[match.group(2).upper()]
                continue
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                pin = None
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*capacitance\s*:\s*([-\d.eE+]+)\s*;", line)
            if match and cell in cells and pin and (cell, pin) not in found:
                found[(cell, pin)] = float(match.group(1))
    if unit is None:
        raise Failure(f"{liberty}: no capacitive_load_unit")
    return {key: value * unit for key, value in found.items()}


# ----------------------------------------------------------------------------
# SPEF
# ----------------------------------------------------------------------------

def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_spef(path, drivers):
    """The nets whose driver is one of the (instance, pin) pairs given."""
    if not os.path.isfile(path):
        raise Failure(f"no SPEF file {path}")
    units = {}
    names = {}
    wanted = {}
    nets = {}
    net = None
    section = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            keyword = fields[0]

            # Header and name map
            if keyword in ("*C_UNIT", "*R_UNIT"):
                table = CAP_UNITS if keyword == "*C_UNIT" else RES_UNITS
                if len(fields) != 3 or fields[2].upper() not in table:
                    raise Failure(f"{path}:{number}: unparsed unit line '{line.strip()}'")
                units[keyword] = float(fields[1]) * table[fields[2].upper()]
                continue
            if keyword == "*NAME_MAP":
                section = "map"
                continue
            if section == "map" and re.fullmatch(r"\*\d+", keyword) and len(fields) == 2:
                name = unescape(fields[1])
                names[keyword] = name
                if name in drivers:
                    wanted[keyword] = name
                continue

            # Nets
            if keyword == "*D_NET":
                net = {"index": fields[1], "total": float(fields[2]), "conn": [],
                       "caps": [], "res": [], "line": number}
                section = "net"
                continue
            if net is None:
                continue
            if keyword in ("*CONN", "*CAP", "*RES"):
                section = keyword
                continue
            if keyword == "*END":
                if net.get("driver"):
                    nets[net["driver"]] = net
                net = None
                section = None
                continue
            if section == "*CONN":
                if keyword == "*I" and len(fields) >= 3:
                    instance, _, pin = fields[1].rpartition(":")
                    net["conn"].append((instance, pin, fields[2], fields[4] if len(fields) > 4 else ""))
                    if fields[2] == "O" and instance in wanted and pin == drivers[wanted[instance]]:
                        net["driver"] = wanted[instance]
                elif keyword == "*P" and len(fields) >= 3:
                    net["conn"].append((fields[1], "", fields[2], "port"))
                else:
                    raise Failure(f"{path}:{number}: unparsed connection '{line.strip()}'")
                continue
            if not net.get("driver"):
                continue
            try:
                if section == "*CAP" and len(fields) == 3:
                    net["caps"].append((fields[1], None, float(fields[2])))
                elif section == "*CAP" and len(fields) == 4:
                    net["caps"].append((fields[1], fields[2], float(fields[3])))
                elif section == "*RES" and len(fields) == 4:
                    net["res"].append((fields[1], fields[2], float(fields[3])))
                else:
                    raise ValueError
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line '{line.strip()}'")

    if set(units) != {"*C_UNIT", "*R_UNIT"}:
        raise Failure(f"{path}: no *C_UNIT or *R_UNIT line")
    return units, names, nets


# ----------------------------------------------------------------------------
# RC network of one net
# ----------------------------------------------------------------------------

def network(net, units, names, first, second, pins):
    index = net["index"]
    net_name = names.get(index, index)

    def node_name(node):
        owner, _, tail = node.rpartition(":")
        return f"{names.get(owner, owner)}:{tail}"

    sinks = []
    for instance, pin, direction, cell in net["conn"]:
        if direction == "O":
            continue
        if cell == "port":
            raise Failure(f"{net_name}: a port on a synchronizer net")
        if (cell, pin) not in pins:
            raise Failure(f"{net_name}: no Liberty capacitance for {cell} pin {pin}")
        sinks.append((f"{instance}:{pin}", cell, pin, pins[(cell, pin)]))

    driver = next(f"{instance}:{pin}" for instance, pin, direction, _ in net["conn"] if direction == "O")
    d_node = next((node for node, *_ in sinks if node_name(node) == f"{second}:D"), None)
    if d_node is None:
        raise Failure(f"{net_name}: the net of {first}/Q does not reach {second}/D")

    # Coupling capacitance is grounded at this net's node, as the timer
    # takes it without crosstalk analysis
    members = {driver} | {node for node, *_ in sinks}
    ground = {}
    coupling = 0.0
    for node, other, value in net["caps"]:
        farad = value * units["*C_UNIT"]
        if other is None:
            ground[node] = ground.get(node, 0.0) + farad
            continue
        own = next((side for side in (node, other) if side in members or side.startswith(index + ":")), None)
        if own is None:
            raise Failure(f"{net_name}: coupling between {node} and {other} touches neither side")
        ground[own] = ground.get(own, 0.0) + farad
        coupling += farad
    wire = sum(ground.values())
    total = net["total"] * units["*C_UNIT"]
    if abs(wire - total) > TOTAL_TOLERANCE * total:
        raise Failure(f"{net_name}: CAP lines sum to {wire * 1e15:.3f} fF against "
                      f"{total * 1e15:.3f} fF in the D_NET line")

    resistors = [(a, b, value * units["*R_UNIT"]) for a, b, value in net["res"]]
    nodes = sorted({driver} | set(ground) | {n for a, b, _ in resistors for n in (a, b)}
                   | {node for node, *_ in sinks})
    load = dict(ground)
    for node, _, _, farad in sinks:
        load[node] = load.get(node, 0.0) + farad

    # Elmore delay to the second stage's D: with the driver as reference,
    # the delay at each node is (G^-1 C) there
    order = [node for node in nodes if node != driver]
    position = {node: number for number, node in enumerate(order)}
    conductance = numpy.zeros((len(order), len(order)))
    for a, b, ohms in resistors:
        if ohms <= 0:
            raise Failure(f"{net_name}: resistor {a} {b} of {ohms} ohm")
        for here, there in ((a, b), (b, a)):
            if here in position:
                conductance[position[here], position[here]] += 1.0 / ohms
                if there in position:
                    conductance[position[here], position[there]] -= 1.0 / ohms
    reached = {driver}
    frontier = [driver]
    while frontier:
        node = frontier.pop()
        for a, b, _ in resistors:
            for here, there in ((a, b), (b, a)):
                if here == node and there not in reached:
                    reached.add(there)
                    frontier.append(there)
    if set(nodes) - reached:
        raise Failure(f"{net_name}: nodes {' '.join(sorted(set(nodes) - reached)[:3])} "
                      f"have no resistive path to the driver")
    charge = numpy.array([load.get(node, 0.0) for node in order])
    elmore = numpy.linalg.solve(conductance, charge)[position[d_node]] if order else 0.0

    return {"net": net_name, "driver": driver, "nodes": nodes, "ground": ground,
            "resistors": resistors, "sinks": sinks, "wire": wire, "coupling": coupling,
            "pin": sum(s[3] for s in sinks), "resistance": sum(r for _, _, r in resistors),
            "elmore": elmore, "d_node": d_node}


def write_subckt(path, name, first, rc):
    label = {rc["driver"]: "q"}
    for number, node in enumerate(n for n in rc["nodes"] if n != rc["driver"]):
        label[node] = f"n{number}"
    lines = [f"* {first}/Q to the second stage, net {rc['net']}",
             f".subckt {name} q"]
    for number, (a, b, ohms) in enumerate(rc["resistors"]):
        lines.append(f"r{number} {label[a]} {label[b]} {ohms:.6g}")
    for number, (node, farad) in enumerate(sorted(rc["ground"].items())):
        if farad > 0:
            lines.append(f"cw{number} {label[node]} 0 {farad:.6e}")
    for number, (node, cell, pin, farad) in enumerate(rc["sinks"]):
        lines.append(f"cp{number} {label[node]} 0 {farad:.6e}")
    lines += [".ends", ""]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True, help="slow corner SPEF of the sign-off run")
    parser.add_argument("--settle", required=True, help="table of settle.tcl")
    parser.add_argument("--liberty", default=LIBERTY)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        stages = read_table(args.settle, ["first_stage", "master", "slack"])
        firsts = [row["first_stage"] for row in stages]
        drivers = {first: "Q" for first in firsts}
        units, names, nets = read_spef(args.spef, drivers)
        missing = [first for first in firsts if first not in nets]
        if missing:
            raise Failure(f"{args.spef}: no net driven by {missing[0]}/Q"
                          + (f" and {len(missing) - 1} more" if len(missing) > 1 else ""))

        masters = {row["master"] for row in stages}
        cells = masters | {cell for net in nets.values() for *_, cell in net["conn"]}
        pins = pin_capacitances(args.liberty, cells)

        os.makedirs(os.path.join(args.out, "decks"), exist_ok=True)
        wires = {}
        for row in stages:
            first = row["first_stage"]
            second = first.replace(".stage1", ".stage2")
            rc = network(nets[first], units, names, first, second, pins)
            short = re.sub(r"^u_core\.|\$\w+$", "", first)
            name = "wire_" + re.sub(r"\W", "_", short)
            path = os.path.abspath(os.path.join(args.out, "decks", name + ".sp"))
            write_subckt(path, name, first, rc)
            wires[first] = dict(rc, short=short, name=name, path=path, row=row)
    except Failure as failure:
        print(f"wire: {failure}", file=sys.stderr)
        return 1

    # Characterization jobs: in each synchronizer the bit with the least
    # slack, which sets its settling time, and the bit whose first stage
    # drives the most capacitance, if that is another bit
    jobs = []
    for instance, kind, _, _ in SYNCHRONIZERS:
        rows = synchronizer_rows(instance, stages)
        if not rows:
            print(f"wire: no stage pair of {instance} in {args.settle}", file=sys.stderr)
            return 1
        worst = min(rows, key=lambda row: float(row["slack"]))["first_stage"]
        heaviest = max(rows, key=lambda row: wires[row["first_stage"]]["wire"]
                       + wires[row["first_stage"]]["pin"])["first_stage"]
        edges = "rise,fall" if kind == "data" else "reset"
        for first in dict.fromkeys([worst, heaviest]):
            wire = wires[first]
            jobs.append(f"{wire['short']:<44} {wire['row']['master']:<16} {edges:<9} {wire['path']}")

    with open(os.path.join(args.out, "jobs.txt"), "w") as stream:
        stream.write(f"{'load':<44} {'cell':<16} {'edges':<9} deck\n")
        stream.write("\n".join(jobs) + "\n")

    table = os.path.join(args.out, "wires.txt")
    with open(table, "w") as stream:
        stream.write(f"# {args.spef}: C_UNIT {units['*C_UNIT']:.4g} F, R_UNIT {units['*R_UNIT']:.4g} ohm, "
                     f"coupling grounded, sink pins at Liberty capacitance\n")
        stream.write(f"{'first_stage':<52} {'load':<44} {'nodes':>5} {'res_ohm':>8} {'wire_ff':>8} "
                     f"{'couple_ff':>9} {'pin_ff':>7} {'load_ff':>8} {'elmore_ps':>9} {'sinks':>5}\n")
        for first in firsts:
            wire = wires[first]
            stream.write(f"{first:<52} {wire['short']:<44} {len(wire['nodes']):>5} "
                         f"{wire['resistance']:>8.1f} {wire['wire'] * 1e15:>8.3f} "
                         f"{wire['coupling'] * 1e15:>9.3f} {wire['pin'] * 1e15:>7.3f} "
                         f"{(wire['wire'] + wire['pin']) * 1e15:>8.3f} {wire['elmore'] * 1e12:>9.3f} "
                         f"{len(wire['sinks']):>5}\n")
    print(open(table).read(), end="")
    print(f"wire: {len(jobs)} characterization loads written to {os.path.join(args.out, 'jobs.txt')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
