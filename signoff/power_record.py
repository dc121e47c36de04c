#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_record.py    power by group, clock part, unit and net
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import statistics
import sys
import tomllib
from collections import Counter, defaultdict


class RecordError(Exception):
    pass


def fail(message):
    raise RecordError(message)


def open_text(path):
    if not os.path.isfile(path):
        fail("no file %s" % path)
    return open(path, encoding="utf-8", errors="strict")


# ----------------------------------------------------------------------------
# Sign-off's report and instance table
# ----------------------------------------------------------------------------

def read_report(path):
    with open_text(path) as stream:
        try:
            report = json.load(stream)
        except json.JSONDecodeError as error:
            fail("%s cannot be read (%s)" % (path, error))
    check = report.get("checks", {}).get("power")
    if check is None or check.get("status") != "pass":
        fail("%s holds no passed power check" % path)
    figures = report.get("figures", {})
    needed = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
              "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw"]
    for name in needed:
        if not isinstance(figures.get(name), (int, float)):
            fail("%s gives no figure %s" % (path, name))

    texts = [item.get("text", "") for item in check.get("items", [])] + check.get("notes", [])
    window = None
    periods = {}
    run = None
    for text in texts:
        match = re.match(r"activity is counted from (\d+(?:\.\d+)?) to (\d+(?:\.\d+)?) ns", text)
        if match:
            window = (float(match.group(1)), float(match.group(2)))
        match = re.search(r"runs (\S+) at ([0-9.]+) ns", text)
        if match:
            periods[match.group(1)] = float(match.group(2))
        match = re.search(r"mW on the run (\S+), mode (\S+), corner (\S+)", text)
        if match:
            run = match.groups()
    if window is None:
        fail("%s gives no activity window" % path)
    if "core_clk" not in periods:
        fail("%s gives no core_clk period" % path)
    if run is None:
        fail("%s names no run, mode and corner" % path)
    return figures, window, periods, run


def read_instances(path):
    instances = {}
    with open_text(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail("%s has an unknown header" % path)
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail("%s line %d has %d fields" % (path, number, len(fields)))
            try:
                internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:])
            except ValueError:
                fail("%s line %d: %s is not a number" % (path, number, " ".join(fields[2:])))
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                fail("%s line %d: the parts do not add up to the total" % (path, number))
            instances[fields[0]] = (fields[1], internal, switching, leakage)
    if not instances:
        fail("%s is empty" % path)
    return instances


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open_text(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if not line.startswith("set "):
                continue
            match = pattern.match(line)
            if not match:
                fail("%s line %d cannot be read" % (path, number))
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                activity[name] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail("%s line %d: activity is not a number" % (path, number))
    if not activity:
        fail("%s holds no activity" % path)
    return activity


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.capacitance = {}
        self.sequential = False
        self.clock_gate = False
        self.library = ""


def read_liberty(path, cells, library):
    group_pattern = re.compile(r"^\s*(\w+)\s*\((.*?)\)\s*\{")
    stack = []
    cell = None
    pin_names = []
    with open_text(path) as stream:
        for line in stream:
            match = group_pattern.match(line)
            if match:
                kind, name = match.group(1), match.group(2).strip().strip('"')
                stack.append((kind, name))
                if kind == "cell" and len(stack) == 2:
                    cell = cells.setdefault(name, Cell(name))
                    cell.library = library
                elif kind in ("pin", "bus") and cell is not None:
                    pin_names.append(name)
                elif kind in ("ff", "latch") and cell is not None and len(stack) == 3:
                    cell.sequential = True
                if line.count("}") > line.count("{") - 1:
                    stack.pop()
                continue
            if cell is not None and pin_names and stack and stack[-1][0] in ("pin", "bus"):
                pin = pin_names[-1]
                match = re.match(r"^\s*direction\s*:\s*\"?(\w+)\"?\s*;", line)
                if match:
                    cell.direction[pin] = match.group(1)
                match = re.match(r"^\s*capacitance\s*:\s*([0-9.eE+-]+)\s*;", line)
                if match:
                    cell.capacitance[pin] = float(match.group(1))
            if cell is not None and "clock_gating_integrated_cell" in line:
                cell.clock_gate = True
            for _ in range(line.count("}")):
                if not stack:
                    fail("%s has an unmatched brace" % path)
                kind, name = stack.pop()
                if kind == "cell" and len(stack) == 1:
                    cell = None
                    pin_names = []
                elif kind in ("pin", "bus") and pin_names:
                    pin_names.pop()
    if stack:
        fail("%s ends inside a group" % path)


def pin_direction(cells, cell_name, pin):
    cell = cells.get(cell_name)
    if cell is None:
        fail("no Liberty cell %s" % cell_name)
    base = pin.split("[")[0]
    for name in (pin, base):
        if name in cell.direction:
            return cell.direction[name]
    fail("Liberty cell %s has no pin %s" % (cell_name, pin))


def pin_capacitance(cells, cell_name, pin):
    cell = cells.get(cell_name)
    if cell is None:
        return 0.0
    base = pin.split("[")[0]
    return cell.capacitance.get(pin, cell.capacitance.get(base, 0.0))


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self):
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)


def clean_name(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(path, cells):
    with open_text(path) as stream:
        text = stream.read()
    netlist = Netlist()
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)\s*(?=,|$)", re.S)
    for match in statement.finditer(text):
        cell_name, name, body = match.groups()
        if cell_name in ("module", "input", "output", "wire", "inout"):
            continue
        name = clean_name(name)
        pins = {}
        for pin, value in connection.findall(body.strip()):
            if value.startswith("{"):
                parts = [clean_name(part) for part in value[1:-1].split(",")]
                for index, part in enumerate(reversed(parts)):
                    pins["%s[%d]" % (pin, index)] = part
            elif value:
                pins[pin] = clean_name(value)
        netlist.instances[name] = (cell_name, pins)
        # Bond pads and fill have no timing view and carry no power
        if cell_name not in cells:
            continue
        for pin, net in pins.items():
            if net.startswith(("1'b", "0'b")) or net == "":
                continue
            if pin_direction(cells, cell_name, pin) == "output":
                netlist.driver[net] = (name, pin)
            else:
                netlist.loads[net].append((name, pin))
    if len(netlist.instances) < 1000:
        fail("%s holds only %d instances" % (path, len(netlist.instances)))
    return netlist


# ----------------------------------------------------------------------------
# Parasitics and routes
# ----------------------------------------------------------------------------

def read_wire_capacitance(path, wanted):
    names = {}
    capacitance = {}
    unit = None
    with open_text(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1.0, "FF": 1e-3}[scale.upper()]
            elif line.startswith("*") and line[1:2].isdigit() and " " in line and not capacitance:
                key, name = line.split(None, 1)
                names[key] = clean_name(name.replace("\\", ""))
            elif line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    fail("%s: %s cannot be read" % (path, line.strip()))
                name = names.get(fields[1], clean_name(fields[1].replace("\\", "")))
                if name in wanted:
                    capacitance[name] = float(fields[2])
    if unit is None:
        fail("%s gives no capacitance unit" % path)
    return {name: value * unit for name, value in capacitance.items()}


def read_routes(path, wanted):
    lengths = {}
    current = None
    in_nets = False
    units = None
    with open_text(path) as stream:
        for line in stream:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            text = line.strip()
            if text.startswith("- "):
                name = clean_name(text.split()[1].replace("\\", ""))
                current = name if name in wanted else None
                if current is not None:
                    lengths[current] = defaultdict(float)
                    layer = None
                continue
            if current is None:
                continue
            tokens = text.replace("(", " ( ").replace(")", " ) ").split()
            if "ROUTED" in tokens or "NEW" in tokens:
                keyword = "ROUTED" if "ROUTED" in tokens else "NEW"
                layer = tokens[tokens.index(keyword) + 1]
                points = []
                index = tokens.index(keyword) + 2
                while index < len(tokens):
                    if tokens[index] == "RECT":
                        break
                    if tokens[index] == "(":
                        x, y = tokens[index + 1], tokens[index + 2]
                        last = points[-1] if points else (None, None)
                        point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                        points.append(point)
                        index = tokens.index(")", index) + 1
                    else:
                        index += 1
                for first, second in zip(points, points[1:]):
                    lengths[current][layer] += abs(first[0] - second[0]) + abs(first[1] - second[1])
    if units is None:
        fail("%s gives no units" % path)
    return {name: {layer: value / units for layer, value in layers.items()} for name, layers in lengths.items()}


# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

CLOCK_PORTS = ["core_clk", "comp_clk", "spi_sclk", "jtag_tck"]


class Tree:
    def __init__(self, port):
        self.port = port
        self.cells = []
        self.parent = {}
        self.children = defaultdict(list)
        self.sinks = defaultdict(list)
        self.root_net = None


def output_net(netlist, name):
    pins = netlist.instances[name][1]
    for pin in ("X", "Y", "GCLK"):
        if pin in pins:
            return pins[pin]
    fail("clock cell %s has no output" % name)


def signal_loads(netlist, net):
    return [(name, pin) for name, pin in netlist.loads.get(net, [])
            if not netlist.instances[name][0].startswith("sg13g2_antenna")]


def trace_tree(netlist, cells, port):
    pads = [name for name, (cell, pins) in netlist.instances.items() if pins.get("pad") == port and "p2c" in pins]
    if len(pads) != 1:
        fail("%d pads on the port %s" % (len(pads), port))
    tree = Tree(port)
    tree.root_net = netlist.instances[pads[0]][1].get("p2c")
    if tree.root_net is None:
        fail("pad %s has no p2c net" % pads[0])
    queue = [(tree.root_net, None)]
    while queue:
        net, parent = queue.pop(0)
        for name, pin in signal_loads(netlist, net):
            cell = netlist.instances[name][0]
            through = cell.startswith(("sg13g2_buf_", "sg13g2_inv_")) or (cells[cell].clock_gate and pin == "CLK")
            if through:
                tree.cells.append(name)
                tree.parent[name] = parent
                tree.children[parent].append(name)
                queue.append((output_net(netlist, name), name))
            else:
                tree.sinks[parent].append((name, pin))
    if not tree.cells and not tree.sinks:
        fail("the clock %s reaches nothing" % port)
    return tree


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

UNITS = [
    (r"u_core\.u_coding\.u_coder\.", "jb2_coder"),
    (r"u_core\.u_coding\.u_mq\.", "jb2_mq"),
    (r"u_core\.u_coding\.u_context\.", "jb2_context"),
    (r"u_core\.u_coding\.u_reference\.", "jb2_reference"),
    (r"u_core\.u_coding\.u_emit\.", "jb2_emit"),
    (r"u_core\.u_search\.u_parser\.", "jb2_parser"),
    (r"u_core\.u_search\.u_candidate\.", "jb2_candidate"),
    (r"u_core\.u_search\.g_lane\[\d+\]\.", "jb2_match_lane (6)"),
    (r"u_core\.u_search\.u_reduce\.", "jb2_reduce"),
    (r"u_core\.u_search\.[^.]+$", "jb2_search"),
    (r"u_core\.u_coding\.[^.]+$", "jb2_coding"),
    (r"u_core\.u_(in|out)_queue\.", "jb2_queue (2)"),
    (r"u_core\.u_port_rx\.", "jb2_port_rx"),
    (r"u_core\.u_port_tx\.", "jb2_port_tx"),
    (r"u_core\.u_regs\.", "jb2_regs"),
    (r"u_core\.u_spi\.", "jb2_spi"),
    (r"u_core\.u_tap\.", "jb2_tap"),
    (r"u_core\.u_mbist\.", "jb2_mbist"),
    (r"u_core\.u_resets\.", "jb2_resets"),
    (r"spare_", "spare cells"),
]


def unit_of(name):
    for pattern, unit in UNITS:
        if re.match(pattern, name):
            return unit
    fail("register %s is in no unit" % name)


# Enable registers as synthesis names them ($_DFFE_PN0P_ and the like)
def has_enable(name):
    return re.search(r"\$_S?DFFS?R?C?E_", name) is not None


# Feedback gate of an enable register, the pin that holds the register and
# whether the enable is that pin high
def enable_source(synth, cells, name):
    cell, pins = synth.instances[name]
    output = pins.get("Q")
    net = pins.get("D")
    for _ in range(3):
        if net not in synth.driver:
            return None
        gate, _pin = synth.driver[net]
        gate_cell, gate_pins = synth.instances[gate]
        inputs = {pin: value for pin, value in gate_pins.items() if pin_direction(cells, gate_cell, pin) == "input"}
        feedback = [pin for pin, value in inputs.items() if value == output]
        if feedback:
            pin = feedback[0]
            if gate_cell.startswith("sg13g2_mux2"):
                return gate, "S", pin == "A0"
            partners = {"A1": "A2", "A2": "A1", "B1": "B2", "B2": "B1"}
            if gate_cell.startswith(("sg13g2_a22oi", "sg13g2_a21o", "sg13g2_a221oi")) and pin in partners \
                    and partners[pin] in inputs:
                return gate, partners[pin], False
            return None
        if not gate_cell.startswith(("sg13g2_inv_", "sg13g2_buf_")):
            return None
        net = inputs.get("A")
    return None


def buffered_root(synth, net):
    for _ in range(32):
        if net not in synth.driver:
            break
        gate, _pin = synth.driver[net]
        gate_cell, gate_pins = synth.instances[gate]
        if not gate_cell.startswith(("sg13g2_inv_", "sg13g2_buf_")):
            break
        net = gate_pins["A"]
    return net


# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------

def analyse(report, figures, window, periods, run, supply, cells, instances, activity, netlist, synth, spef):
    window_ns = window[1] - window[0]

    def rate(pin):
        if pin not in activity:
            fail("no activity for %s" % pin)
        return activity[pin][0]

    def duty(pin):
        if pin not in activity:
            fail("no activity for %s" % pin)
        return activity[pin][1]

    def power(name):
        return instances[name][1] + instances[name][2] + instances[name][3]

    trees = {port: trace_tree(netlist, cells, port) for port in CLOCK_PORTS}
    clock_cells = {name for tree in trees.values() for name in tree.cells}

    # Wire capacitance of every driven net, so that a driver's switching can
    # be shared among its nets
    driven = set(netlist.driver) | {tree.root_net for tree in trees.values()}
    wire = read_wire_capacitance(spef, driven)

    def load_capacitance(net):
        return sum(pin_capacitance(cells, netlist.instances[name][0], pin) for name, pin in netlist.loads.get(net, []))

    # ------------------------------------------------------------------------
    # Groups
    # ------------------------------------------------------------------------

    groups = ["SRAMs", "registers", "clock network", "pads", "other logic"]
    sums = {group: [0.0, 0.0, 0.0, 0] for group in groups}
    group_of = {}
    for name, (cell, internal, switching, leakage) in instances.items():
        library = cells[cell].library if cell in cells else ""
        if library == "macro":
            group = "SRAMs"
        elif library == "pad" or cell.startswith("bondpad"):
            group = "pads"
        elif name in clock_cells:
            group = "clock network"
        elif cell in cells and cells[cell].sequential:
            group = "registers"
        else:
            group = "other logic"
        group_of[name] = group
        entry = sums[group]
        entry[0] += internal
        entry[1] += switching
        entry[2] += leakage
        entry[3] += 1
    signoff_figure = {"SRAMs": "macro_power_mw", "registers": "sequential_power_mw",
                      "clock network": "clock_power_mw", "pads": "pad_power_mw",
                      "other logic": "combinational_power_mw"}
    total = sum(sum(entry[:3]) for entry in sums.values())
    for group in groups:
        ours = sum(sums[group][:3])
        theirs = figures[signoff_figure[group]]
        if abs(ours - theirs) > 0.01:
            fail("%s add up to %.3f mW against %.3f mW in sign-off's report" % (group, ours, theirs))
    if abs(total - figures["power_mw"]) > 0.01:
        fail("instances add up to %.3f mW against %.3f mW" % (total, figures["power_mw"]))

    report.text("=" * 60, "Power record: %s, run %s, mode %s, corner %s" % (arguments.label or os.path.basename(
                    os.path.normpath(arguments.signoff)), *run),
                "=" * 60)
    report.text("Written by signoff/power_record.py from sign-off's power files of %s: the instance table,"
                " the annotated activity, the final netlist, DEF and SPEF, and the synthesized netlist %s."
                % (arguments.signoff, arguments.synth),
                "The window runs from %.0f to %.0f ns (%.2f us), core_clk at %.3f ns (%.1f cycles)."
                % (window[0], window[1], window_ns / 1000.0, periods["core_clk"], window_ns / periods["core_clk"]))

    report.text("1 Groups", "========")
    rows = []
    for group in groups:
        internal, switching, leakage, count = sums[group]
        rows.append([group, count, mw(internal), mw(switching), "%.3f" % leakage,
                     mw(internal + switching + leakage), share(internal + switching + leakage, total)])
    rows.append(["total", sum(sums[group][3] for group in groups), mw(sum(sums[g][0] for g in groups)),
                 mw(sum(sums[g][1] for g in groups)), "%.3f" % sum(sums[g][2] for g in groups), mw(total), "100%"])
    report.text("Power by group in mW. Each group agrees with sign-off's figure within 0.01 mW.")
    if macro_added:
        report.text("The SRAMs' internal power holds the clock energy that the configuration adds to each copy "
                    "(power.macro_mw: %s)." % ", ".join("%s %.2f mW" % (cell, value) for cell, value in sorted(macro_added.items())))
    report.table("Power by group", ["Group", "Instances", "Internal", "Switching", "Leakage", "Total", "Share"], rows)

    # The spare cells lie across the groups: their flip-flops among the
    # registers, the rest in other logic
    spare_rows = []
    spare_sums = [0.0, 0.0, 0.0, 0]
    for group in groups:
        members = [instances[name] for name in instances if name.startswith("spare_") and group_of[name] == group]
        if not members:
            continue
        entry = [sum(member[index] for member in members) for index in (1, 2, 3)] + [len(members)]
        spare_rows.append([group, entry[3], mw(entry[0]), mw(entry[1]), "%.6f" % entry[2],
                           mw(sum(entry[:3])), share(sum(entry[:3]), total)])
        spare_sums = [spare_sums[index] + entry[index] for index in range(4)]
    spare_rows.append(["spare cells", spare_sums[3], mw(spare_sums[0]), mw(spare_sums[1]), "%.6f" % spare_sums[2],
                       mw(sum(spare_sums[:3])), share(sum(spare_sums[:3]), total)])
    report.text("The spare cells (instances named spare_) by the group that holds them, in mW.")
    report.table("Power of the spare cells", ["Group", "Instances", "Internal", "Switching", "Leakage", "Total",
                                                "Share"], spare_rows)

    # ------------------------------------------------------------------------
    # Registers
    # ------------------------------------------------------------------------

    registers = [name for name, (cell, pins) in netlist.instances.items()
                 if cell in cells and cells[cell].sequential and not cells[cell].clock_gate]
    port_of = {}
    gate_of = {}
    leaf_of = {}
    for port, tree in trees.items():
        for parent, sinks in tree.sinks.items():
            for name, pin in sinks:
                if pin != "CLK":
                    continue
                port_of[name] = port
                leaf_of[name] = parent
                gate = parent
                while gate is not None and not cells[netlist.instances[gate][0]].clock_gate:
                    gate = tree.parent[gate]
                gate_of[name] = gate

    # Internal energy of a clock edge at the register, from the registers
    # whose data pins are quiet in the window
    quiet = defaultdict(list)
    for name in registers:
        clock_rate = rate(name + ".CLK")
        if clock_rate > 0 and all(activity.get("%s.%s" % (name, pin), (0.0, 0.0))[0] == 0.0
                                  for pin in ("Q", "D", "SCD")):
            quiet[netlist.instances[name][0]].append(instances[name][1] / clock_rate)
    clock_energy = {cell: statistics.median(values) for cell, values in quiet.items()}
    for name in registers:
        if netlist.instances[name][0] not in clock_energy:
            fail("no quiet register of %s to take its clock-pin energy from" % netlist.instances[name][0])

    class Register:
        pass

    table = {}
    for name in registers:
        if name not in port_of:
            fail("register %s is on no clock tree" % name)
        if name not in synth.instances and not name.startswith("spare_"):
            fail("register %s is not in the synthesized netlist" % name)
        entry = Register()
        entry.name = name
        entry.cell = netlist.instances[name][0]
        entry.port = port_of[name]
        entry.unit = unit_of(name)
        entry.clock_rate = rate(name + ".CLK")
        entry.full_rate = 2.0e9 / periods[entry.port]
        entry.cycles = window_ns / periods[entry.port]
        entry.changes = rate(name + ".Q") * window_ns * 1e-9
        entry.low = entry.clock_rate > 0 and entry.changes < 0.05 * entry.cycles
        entry.power = power(name)
        entry.clock_internal = min(instances[name][1], clock_energy[entry.cell] * entry.clock_rate)
        entry.enable = has_enable(name)
        entry.gate = gate_of[name]
        entry.gate_open = entry.gate is not None and rate(entry.gate + ".GCLK") >= 0.95 * entry.full_rate
        table[name] = entry

    # Share of each leaf's power that its register clock pins cause
    leaf_share = {}
    pin_switching = 0.0
    for port, tree in trees.items():
        for leaf, sinks in tree.sinks.items():
            if leaf is None:
                continue
            net = output_net(netlist, leaf)
            pins_all = load_capacitance(net)
            total_capacitance = wire.get(net, 0.0) + pins_all
            sink_count = len(tree.sinks[leaf]) + len(tree.children[leaf])
            for name, pin in sinks:
                if name in table and pin == "CLK":
                    capacitance = pin_capacitance(cells, table[name].cell, "CLK")
                    switching = instances[leaf][2] * capacitance / total_capacitance if total_capacitance else 0.0
                    pin_switching += switching
                    leaf_share[name] = (instances[leaf][1] + instances[leaf][2]) / sink_count

    clocked = [entry for entry in table.values() if entry.clock_rate > 0]
    low = [entry for entry in clocked if entry.low]

    # ------------------------------------------------------------------------
    # Clock network by part
    # ------------------------------------------------------------------------

    core = trees["core_clk"]
    trunk = []
    net = core.root_net
    while len(signal_loads(netlist, net)) == 1:
        name, pin = signal_loads(netlist, net)[0]
        if name not in core.parent or cells[netlist.instances[name][0]].clock_gate:
            break
        trunk.append(name)
        net = output_net(netlist, name)
    trunk_set = set(trunk)

    def kind(name):
        if cells[netlist.instances[name][0]].clock_gate:
            return "gate"
        if name in trunk_set:
            return "trunk"
        parent = core.parent[name]
        below_gate = parent is not None and cells[netlist.instances[parent][0]].clock_gate
        if len(core.children[name]) == 1 and not core.sinks[name] and not below_gate:
            return "repeater"
        return "buffer"

    level = {}
    for name in core.cells:
        parent = core.parent[name]
        above = level.get(parent, 0)
        level[name] = above + (1 if kind(name) == "buffer" else 0)

    def part_row(label, names, extra=""):
        internal = sum(instances[name][1] for name in names)
        switching = sum(instances[name][2] for name in names)
        masters = Counter(netlist.instances[name][0].replace("sg13g2_", "") for name in names)
        text = ", ".join("%d %s" % (count, master) for master, count in sorted(masters.items()))
        return [label, len(names), text or "-", mw(internal), mw(switching), mw(internal + switching)], \
            internal + switching

    rows = []
    parts_total = 0.0
    row, value = part_row("core_clk trunk", trunk)
    rows.append(row)
    parts_total += value
    for number in sorted({level[name] for name in core.cells if kind(name) == "buffer"}):
        names = [name for name in core.cells if kind(name) == "buffer" and level[name] == number]
        leaves = sum(1 for name in names if core.sinks[name])
        row, value = part_row("core_clk level %d%s" % (number, ", %d leaves" % leaves if leaves else ""), names)
        rows.append(row)
        parts_total += value
    repeaters = [name for name in core.cells if kind(name) == "repeater"]
    row, value = part_row("core_clk repeaters", repeaters)
    rows.append(row)
    parts_total += value
    gates = [name for tree in trees.values() for name in tree.cells if cells[netlist.instances[name][0]].clock_gate]
    row, value = part_row("clock gates", gates)
    rows.append(row)
    parts_total += value
    for port in CLOCK_PORTS[1:]:
        names = [name for name in trees[port].cells if not cells[netlist.instances[name][0]].clock_gate]
        row, value = part_row("%s tree" % port, names)
        rows.append(row)
        parts_total += value
    if abs(parts_total - figures["clock_power_mw"]) > 0.01:
        fail("clock parts add up to %.3f mW against %.3f mW" % (parts_total, figures["clock_power_mw"]))
    buffer_internal = sum(instances[name][1] for name in clock_cells
                          if not cells[netlist.instances[name][0]].clock_gate)
    register_clock_internal = sum(entry.clock_internal for entry in table.values())
    rows.append(["clock network", len(clock_cells), "", mw(sums["clock network"][0]), mw(sums["clock network"][1]),
                 mw(sum(sums["clock network"][:2]))])
    rows.append(["register clock pins", sum(1 for entry in clocked), "in registers", mw(register_clock_internal),
                 "(%s)" % mw(pin_switching), mw(register_clock_internal)])

    report.text("2 Clock network", "===============")
    report.text("Power of the clock network by part in mW. A level counts the branching buffers from the"
                " core_clk tap. A repeater is a tree buffer whose only load is another buffer and which is not the"
                " first buffer below a clock gate. The trunk"
                " runs from the pad to the first net with more than one load. Switching is that of the"
                " nets that the part drives.",
                "The last row is the internal power that clock edges cause in the %d registers that are clocked"
                " in the window, from %s per edge (the median of the registers whose data pins are quiet)."
                " It is counted among the registers. Its switching figure, in parentheses, is the part of the"
                " leaf nets' switching that the registers' clock pins load, and is already in the rows above."
                % (len(clocked), ", ".join("%.1f fJ for %s" % (energy * 1e12, cell.replace("sg13g2_", ""))
                                           for cell, energy in sorted(clock_energy.items()))),
                "The buffers of the clock network draw %.2f mW of internal power." % buffer_internal)
    report.table("Clock network by part", ["Part", "Cells", "Masters", "Internal", "Switching", "Total"], rows,
                 ["l", "r", "l", "r", "r", "r"])

    # Trunk nets and their layers
    routes = read_routes(def_file, {core.root_net} | {output_net(netlist, name) for name in trunk})
    rows = []
    for net in [core.root_net] + [output_net(netlist, name) for name in trunk]:
        layers = routes.get(net, {})
        text = ", ".join("%s %.0f" % (layer, length) for layer, length in sorted(layers.items(), key=lambda x: -x[1])
                         if length >= 1.0)
        rows.append([net, "%.1f" % (1000.0 * (wire.get(net, 0.0) + load_capacitance(net))), text or "-"])
    report.text("The trunk nets, their capacitance in fF and their routed length in um by layer:")
    report.table("core_clk trunk nets", ["Net", "fF", "Layers (um)"], rows, ["l", "r", "l"])

    # ------------------------------------------------------------------------
    # Registers by unit
    # ------------------------------------------------------------------------

    report.text("3 Registers by unit", "===================")
    report.text("A register is counted as clocked when its clock pin toggles in the window, and as quiet when"
                " its output changes in fewer than 5% of its clock's cycles of the window. An enable register"
                " is one that synthesis inferred with an enable ($_DFFE in its name), which the netlist"
                " builds as a feedback multiplexer in front of D. Gated means a clock gate stands above the"
                " register in the tree, and open that the gate passed at least 95% of the window's edges."
                " The last five columns count quiet registers. Power is in mW.")
    rows = []
    unit_names = [unit for _, unit in UNITS]
    for unit in unit_names + ["total"]:
        members = [entry for entry in table.values() if unit == "total" or entry.unit == unit]
        if not members:
            continue
        members_clocked = [entry for entry in members if entry.clock_rate > 0]
        members_low = [entry for entry in members_clocked if entry.low]
        rows.append([unit, len(members), len(members_clocked), mw(sum(entry.power for entry in members)),
                     len(members_low), share(len(members_low), len(members_clocked)),
                     mw(sum(entry.power for entry in members_low)),
                     sum(1 for entry in members_low if entry.enable),
                     sum(1 for entry in members_low if entry.gate is None),
                     sum(1 for entry in members_low if entry.gate is not None and entry.gate_open),
                     sum(1 for entry in members_low if entry.gate is not None and not entry.gate_open)])
    report.table("Registers by unit",
                 ["Unit", "Registers", "Clocked", "Power", "Quiet", "Share", "Quiet mW", "Enable", "No gate",
                  "Open gate", "Gated"], rows)

    low_enable = [entry for entry in low if entry.enable]
    low_enable_open = [entry for entry in low_enable if entry.gate is None or entry.gate_open]
    report.text("Of the %d registers, %d are clocked in the window and %d of those are quiet (%s mW, %s mW of it"
                " internal power of clock edges). %d quiet registers have an enable (%s mW). %d of them"
                " (%s mW) have no clock gate or one that is open in the window, and %d have no gate at all."
                % (len(table), len(clocked), len(low), mw(sum(entry.power for entry in low)),
                   mw(sum(entry.clock_internal for entry in low)), len(low_enable),
                   mw(sum(entry.power for entry in low_enable)), len(low_enable_open),
                   mw(sum(entry.power for entry in low_enable_open)),
                   sum(1 for entry in low_enable if entry.gate is None)))

    # ------------------------------------------------------------------------
    # Nets
    # ------------------------------------------------------------------------

    # A driver's switching is shared among its output nets by capacitance
    # times toggle rate
    net_switching = {}
    by_driver = defaultdict(list)
    for net, (name, pin) in netlist.driver.items():
        by_driver[name].append((net, pin))
    for name, outputs in by_driver.items():
        if name not in instances:
            continue
        weights = []
        for net, pin in outputs:
            toggle = activity.get("%s.%s" % (name, pin), (0.0, 0.0))[0]
            weights.append((wire.get(net, 0.0) + load_capacitance(net)) * toggle)
        whole = sum(weights)
        for (net, pin), weight in zip(outputs, weights):
            net_switching[net] = (instances[name][2] * weight / whole if whole else 0.0, name, pin)
    top = sorted(net_switching.items(), key=lambda item: -item[1][0])[:20]
    routes_top = read_routes(def_file, {net for net, _ in top})
    rows = []
    for net, (value, name, pin) in top:
        length = sum(routes_top.get(net, {}).values())
        toggle = activity["%s.%s" % (name, pin)][0]
        rows.append([net, netlist.instances[name][0].replace("sg13g2_", ""), "%.1f" % (1000.0 * value),
                     "%.2f" % (toggle * periods["core_clk"] * 1e-9), "%.0f" % length,
                     len(signal_loads(netlist, net)), "%.1f" % (1000.0 * (wire.get(net, 0.0) + load_capacitance(net)))])
    report.text("4 Nets", "======")
    report.text("The 20 nets of most switching power, in uW. Toggles are per core_clk cycle, length is the routed"
                " length in um and capacitance in fF with the pins. Where a driver has more than one output, its"
                " switching is shared among its nets by capacitance times toggle rate.")
    report.table("Nets of most switching power", ["Net", "Driver", "uW", "Toggles", "Length", "Fanout", "fF"], rows,
                 ["l", "l", "r", "r", "r", "r", "r"])

    # ------------------------------------------------------------------------
    # Clock gating by bank width
    # ------------------------------------------------------------------------

    # Banks are enable registers on one clock net that share the enable's
    # source; where the feedback gate cannot be read, the RTL vector stands in
    banks = defaultdict(list)
    enable_duty = {}
    known = 0
    for entry in table.values():
        if not entry.enable or entry.clock_rate == 0:
            continue
        source = enable_source(synth, cells, entry.name)
        clock_key = entry.gate if entry.gate is not None and not entry.gate_open else entry.port
        if source is not None:
            gate, pin, active_high = source
            key = (clock_key, "net", buffered_root(synth, synth.instances[gate][1][pin]))
            pin_name = "%s.%s" % (gate, pin)
            if pin_name in activity:
                enable_duty[entry.name] = duty(pin_name) if active_high else 1.0 - duty(pin_name)
                known += 1
        else:
            key = (clock_key, "vector", re.sub(r"\[\d+\]$", "", entry.name.split("$_")[0]))
        banks[key].append(entry)

    # Registers whose enable cannot be read take the mean duty of the quiet or
    # busy registers whose enable can
    def mean_duty(quiet_class):
        values = [enable_duty[entry.name] for entry in table.values()
                  if entry.name in enable_duty and entry.low == quiet_class]
        return statistics.mean(values) if values else 1.0
    fallback = {True: mean_duty(True), False: mean_duty(False)}

    gate_cell = [name for name in gates if netlist.instances[name][0] == "sg13g2_slgcp_1"]
    shut = [instances[name][1] for name in gate_cell
            if rate(name + ".CLK") > 0 and rate(name + ".GCLK") == 0]
    gate_internal = statistics.median(shut) if shut else None
    if gate_internal is None:
        fail("no shut clock gate to take a gate's own power from")
    median_leaf_share = statistics.median(leaf_share.values())

    def bank_figures(members):
        duties = [enable_duty.get(entry.name, fallback[entry.low]) for entry in members]
        bank_duty = max(duties)
        now = sum(entry.clock_internal + leaf_share.get(entry.name, 0.0) for entry in members)
        scale = max(0.0, 1.0 - bank_duty * members[0].full_rate / max(entry.clock_rate for entry in members))
        saved = now * scale
        cost = gate_internal + median_leaf_share
        leaf = sum(leaf_share.get(entry.name, 0.0) for entry in members)
        return now, saved, cost, leaf

    report.text("5 Expected savings", "==================")
    report.text("5.1 Clock gating of enable registers", "-" * 36)
    report.text("Enable registers that are clocked in the window form %d banks: registers on one clock net whose"
                " enable comes from one source net (through buffers), or, where the feedback gate could not be"
                " read, one RTL vector. The enable's duty was read for %d registers from the activity at the"
                " feedback gate. The others take the mean duty of those, %.1f%% for quiet and %.1f%% for busy"
                " registers. A bank's clock is taken to run when its members' enables are high, which is at"
                " least the largest of their duties."
                % (len(banks), known, 100.0 * fallback[True], 100.0 * fallback[False]),
                "A gated register saves its clock-pin internal power and its share of the leaf buffer that"
                " clocks it (the leaf's power over its loads), in the cycles in which its bank is not enabled."
                " That share assumes that the tree is clustered by gate, so that the gated registers hang on"
                " the gate's own subtree. Each bank pays one gate, %.2f uW for a gate that stays shut (the"
                " median of the shut gates in the window), and one leaf share of %.2f uW on the ungated tree."
                " The feedback multiplexers that synthesis drops when it gates are not counted."
                % (1000.0 * gate_internal, 1000.0 * median_leaf_share))
    rows = []
    bank_list = list(banks.values())
    widths = (1, 2, 4, 8, 16, 32)
    gated_at = {}
    after_gating = {}
    for width in widths:
        chosen = [members for members in bank_list if len(members) >= width]
        count = sum(len(members) for members in chosen)
        now = saved = cost = leaf = 0.0
        gated_at[width] = {}
        for members in chosen:
            bank_now, bank_saved, bank_cost, bank_leaf = bank_figures(members)
            leaf += bank_leaf
            now += bank_now
            saved += bank_saved
            cost += bank_cost
            for entry in members:
                gated_at[width][entry.name] = bank_now and bank_saved / bank_now
        quiet_count = sum(1 for members in chosen for entry in members if entry.low)
        after_gating[width] = figures["power_mw"] - saved + cost
        rows.append(["%d" % width, len(chosen), count, quiet_count, mw(now), mw(leaf), mw(saved), mw(cost),
                     mw(saved - cost), mw(after_gating[width])])
    report.text("The table gives, for each minimum bank width, the banks and registers that would be gated, the"
                " quiet registers among them, their clock power now and the leaf buffers' part of it, the expected saving, the gates' own power,"
                " the net saving and the peak window's power after it, all in mW.")
    report.table("Clock gating by minimum bank width",
                 ["Width", "Banks", "Registers", "Quiet", "Clock", "Leaves", "Saved", "Gates", "Net", "Peak after"],
                 rows)

    # ------------------------------------------------------------------------
    # Clock tree built for power
    # ------------------------------------------------------------------------

    report.text("5.2 Clock tree built for power", "-" * 30)
    energy = defaultdict(list)
    for name in clock_cells:
        cell = netlist.instances[name][0]
        toggle = rate(output_net_pin(netlist, name))
        if toggle > 0 and cell.startswith("sg13g2_buf_"):
            energy[cell].append(instances[name][1] / toggle)
    for name, (cell, pins) in netlist.instances.items():
        if cell in ("sg13g2_buf_2", "sg13g2_buf_4") and "X" in pins and name not in clock_cells:
            toggle = rate(name + ".X")
            if toggle > 1e6:
                energy[cell].append(instances[name][1] / toggle)
    edge = {cell: statistics.median(values) for cell, values in energy.items() if values}
    for cell in ("sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16"):
        if cell not in edge:
            fail("no toggling %s to take its internal energy from" % cell)

    def pin_power(cell, toggle):
        return pin_capacitance(cells, cell, "A") * 1e-12 * supply * supply * 0.5 * toggle * 1e3

    # Leaves of at most 60 fF as buf_4
    leaves = [name for tree in trees.values() for name in tree.cells
              if tree.sinks[name] and not cells[netlist.instances[name][0]].clock_gate]
    resized = []
    leaf_loads = []
    for name in leaves:
        cell = netlist.instances[name][0]
        net = output_net(netlist, name)
        load = wire.get(net, 0.0) + load_capacitance(net)
        leaf_loads.append(load)
        if cell in ("sg13g2_buf_8", "sg13g2_buf_16") and load <= 0.060:
            toggle = rate(name + ".X")
            saving = (edge[cell] - edge["sg13g2_buf_4"]) * toggle + pin_power(cell, toggle) \
                - pin_power("sg13g2_buf_4", toggle)
            registers_here = [sink for sink, pin in trees[port_of_leaf(trees, name)].sinks[name] if sink in table]
            resized.append((name, saving, registers_here))

    def resize_saving(gated):
        total_saving = 0.0
        for name, saving, registers_here in resized:
            if registers_here:
                kept = sum(1.0 - gated.get(register, 0.0) for register in registers_here) / len(registers_here)
            else:
                kept = 1.0
            total_saving += saving * kept
        return total_saving

    # Repeater chains between branching cells, and the repeaters that a
    # longer spacing would leave
    chains = []
    for name in core.cells:
        if kind(name) == "repeater" and (core.parent[name] is None or kind(core.parent[name]) != "repeater"):
            chain = [name]
            while kind(core.children[chain[-1]][0]) == "repeater":
                chain.append(core.children[chain[-1]][0])
            chains.append(chain)
    chain_nets = {netlist.instances[chain[0]][1]["A"] for chain in chains} \
        | {output_net(netlist, name) for chain in chains for name in chain}
    chain_routes = read_routes(def_file, chain_nets)

    def chain_length(chain):
        nets = [netlist.instances[chain[0]][1]["A"]] + [output_net(netlist, name) for name in chain]
        return sum(sum(chain_routes.get(net, {}).values()) for net in nets)

    def repeater_power(name):
        toggle = rate(name + ".X")
        return instances[name][1] + pin_power(netlist.instances[name][0], toggle)

    spacing_rows = []
    spacing_saving = {}
    for spacing in (400, 600, 800, 1000):
        removed = 0
        saved = 0.0
        for chain in chains:
            needed = max(0, int(-(-chain_length(chain) // spacing)) - 1)
            spare = max(0, len(chain) - needed)
            removed += spare
            saved += spare * statistics.mean(repeater_power(name) for name in chain)
        spacing_saving[spacing] = saved
        spacing_rows.append(["%d" % spacing, removed, mw(saved)])

    trunk_power = sum(power(name) for name in trunk)
    report.text("Internal energy per output edge, as the run gives it (median over the toggling buffers): %s."
                " Buffers of 2 and 4 drive data nets only, so their figure comes from those."
                % ", ".join("%s %.1f fJ" % (cell.replace("sg13g2_", ""), value * 1e12)
                            for cell, value in sorted(edge.items(), key=lambda item: item[1])),
                "The leaf buffers drive %.1f fF at the median and %.1f fF at most (wire and pins)."
                " %d of the %d leaf buffers are buf_8 or buf_16 with a load of at most 60 fF."
                " As buf_4 they would save %s mW of internal power and input-pin switching, with the clock"
                " running as in this window, and less where their registers are gated."
                % (1000.0 * statistics.median(leaf_loads), 1000.0 * max(leaf_loads), len(resized), len(leaves),
                   mw(resize_saving({}))),
                "The core_clk trunk (%s) draws %s mW in all. The %d core_clk repeaters (%s mW with their input"
                " pins) stand in %d chains between branching cells. The table gives the repeaters that each"
                " spacing would leave out of those chains, by the routed length of each chain's nets, and"
                " their power." % (", ".join(trunk), mw(trunk_power), len(repeaters),
                                   mw(sum(repeater_power(name) for name in repeaters)), len(chains)))
    report.table("Repeaters left out by spacing", ["Spacing (um)", "Repeaters", "mW"], spacing_rows)

    # ------------------------------------------------------------------------
    # Levers together
    # ------------------------------------------------------------------------

    report.text("5.3 Levers together", "-" * 19)
    report.text("Peak window power in mW after clock gating at each minimum bank width, then after the leaves"
                " are resized (on the registers left ungated), then after the repeaters that the routed length"
                " does not need at 400 um spacing are left out.")
    rows = []
    for width in widths:
        resized_after = after_gating[width] - resize_saving(gated_at[width])
        rows.append(["%d" % width, mw(figures["power_mw"]), mw(after_gating[width]), mw(resized_after),
                     mw(resized_after - spacing_saving[400])])
    report.table("Levers together", ["Width", "Now", "Gating", "Leaves", "Repeaters"], rows)
    print("power record: %d registers, %d clocked, %d quiet, %d banks" % (len(table), len(clocked), len(low),
                                                                          len(banks)))


def port_of_leaf(trees, name):
    for port, tree in trees.items():
        if name in tree.parent:
            return port
    fail("clock cell %s is on no tree" % name)


def output_net_pin(netlist, name):
    pins = netlist.instances[name][1]
    for pin in ("X", "Y", "GCLK"):
        if pin in pins:
            return "%s.%s" % (name, pin)
    fail("clock cell %s has no output" % name)


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

class Report:
    def __init__(self, path):
        self.path = path
        self.lines = []

    def text(self, *lines):
        self.lines.extend(lines)
        self.lines.append("")

    def table(self, title, header, rows, align=None):
        columns = list(zip(*([header] + rows)))
        widths = [max(len(str(value)) for value in column) for column in columns]
        align = align or ["l"] + ["r"] * (len(header) - 1)
        rule = "   " + " ".join("=" * width for width in widths)

        def row_text(row):
            cells = []
            for value, width, side in zip(row, widths, align):
                cells.append(str(value).ljust(width) if side == "l" else str(value).rjust(width))
            return ("   " + " ".join(cells)).rstrip()

        self.lines.append(".. table:: " + title)
        self.lines.append("")
        self.lines.append(rule)
        self.lines.append(row_text(header))
        self.lines.append(rule)
        for row in rows:
            self.lines.append(row_text(row))
        self.lines.append(rule)
        self.lines.append("")

    def write(self):
        os.makedirs(os.path.dirname(self.path) or ".", exist_ok=True)
        with open(self.path, "w") as stream:
            stream.write("\n".join(self.lines).rstrip() + "\n")
        print("power record: %s" % self.path)


def mw(value):
    return "%.2f" % value


def share(part, whole):
    return "%.1f%%" % (100.0 * part / whole) if whole else "-"


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="power record of a sign-off run")
parser.add_argument("--signoff", default="build/signoff/jb2_chip")
parser.add_argument("--instances")
parser.add_argument("--synth", default="build/synth/jb2_chip.v")
parser.add_argument("--out", default="build/reports/power_record.rst")
parser.add_argument("--label")
parser.add_argument("--config", default="signoff/jb2_chip.toml")
arguments = parser.parse_args()

power_dir = os.path.join(arguments.signoff, "power")
def_file = os.path.join(arguments.signoff, "layout", "final.def")


macro_added = {}


def main():
    figures, window, periods, run = read_report(os.path.join(arguments.signoff, "report.json"))
    corner = run[2]

    # Libraries of the power run, found beside it when the run was made in
    # another folder
    power_script = os.path.join(power_dir, "power.tcl")
    with open_text(power_script) as stream:
        match = re.search(r"set ::so::libs \[list (.*)\]", stream.read())
    if not match:
        fail("%s names no libraries" % power_script)
    cells = {}
    for library in re.findall(r'"([^"]+)"', match.group(1)):
        if not os.path.isfile(library):
            library = os.path.join(power_dir, os.path.basename(library))
        kind = "macro" if os.path.basename(library).startswith("macro") else \
            "pad" if "_io" in os.path.basename(library) else "cells"
        read_liberty(library, cells, kind)
    match = re.search(r"_(\d+)p(\d+)V", corner)
    if not match:
        fail("corner %s gives no supply" % corner)
    supply = float(match.group(1) + "." + match.group(2))

    instances = read_instances(arguments.instances or os.path.join(power_dir, "instances.tsv"))

    # Sign-off adds power.macro_mw of the configuration to each copy of a
    # macro after the instance table is written
    with open_text(arguments.config) as stream:
        try:
            added = tomllib.loads(stream.read()).get("power", {}).get("macro_mw", {})
        except tomllib.TOMLDecodeError as error:
            fail("%s cannot be read (%s)" % (arguments.config, error))
    for name, (cell, internal, switching, leakage) in list(instances.items()):
        if cell in added:
            instances[name] = (cell, internal + float(added[cell]), switching, leakage)
    global macro_added
    macro_added = added
    activity = read_activity(os.path.join(arguments.signoff, "activity", "activity.tcl"))
    netlist = read_netlist(os.path.join(arguments.signoff, "layout", "final.v"), cells)
    synth = read_netlist(arguments.synth, cells)
    missing = [name for name in netlist.instances if name not in instances
               and netlist.instances[name][0] in cells]
    if missing:
        fail("%d instances of the netlist are not in the instance table, such as %s" % (len(missing), missing[0]))

    report = Report(arguments.out)
    analyse(report, figures, window, periods, run, supply, cells, instances, activity, netlist, synth,
            os.path.join(arguments.signoff, "parasitics", corner + ".spef"))
    report.write()


try:
    main()
except (RecordError, OSError, UnicodeDecodeError) as error:
    print("FAIL power record: %s" % error)
    sys.exit(1)
