#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pinout.py    pad tables of the integration notes
# ----------------------------------------------------------------------------

import argparse
import csv
import fnmatch
import json
import math
import os
import re
import sys
import tkinter
import tomllib

EDGES = ["north", "east", "south", "west"]
CORNER_OF_EDGE = {"north": "west", "south": "west", "east": "south", "west": "south"}
SUPPLY_VOLTS = 1.2

CELL_ROLE = {
    "sg13g2_IOPadIn":      "in",
    "sg13g2_IOPadOut16mA": "out",
    "sg13g2_IOPadVdd":     "VDD",
    "sg13g2_IOPadVss":     "VSS",
    "sg13g2_IOPadIOVdd":   "IOVDD",
    "sg13g2_IOPadIOVss":   "IOVSS",
}


def fail(text):
    print("pinout: " + text, file=sys.stderr)
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    with open(path) as stream:
        return stream.read()


# ----------------------------------------------------------------------------
# Pads of the final layout
# ----------------------------------------------------------------------------

def pad_sizes(lef_path):
    sizes = {}
    macro = None
    for line in read_text(lef_path).splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def port_of(instance):
    match = re.fullmatch(r"g_(\w+)\[(\d+)\]\.u_pad", instance)
    if match:
        return f"{match.group(1)}[{match.group(2)}]"
    match = re.fullmatch(r"u_pad_(\w+)", instance)
    if match:
        return match.group(1)
    fail(f"pad instance {instance} follows no naming rule")


def read_pads(def_path, sizes):
    text = read_text(def_path)
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not (die and units and components):
        fail(f"{def_path} has no DIEAREA, UNITS or COMPONENTS")
    scale = float(units.group(1))
    width = (int(die.group(3)) - int(die.group(1))) / scale
    height = (int(die.group(4)) - int(die.group(2))) / scale

    placed = r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;"
    pads = {}
    bonds = set()
    for name, master, x, y, orient in re.findall(placed, components.group(1), re.M):
        name = name.replace("\\", "")
        if master == "bondpad_70x70" and name.startswith("IO_BOND_"):
            bonds.add(name[len("IO_BOND_"):])
            continue
        if master not in CELL_ROLE:
            continue
        if master not in sizes:
            fail(f"{master} has no SIZE in the pad LEF")
        along, depth = sizes[master]
        if orient in ("N", "S", "FN", "FS"):
            box_width, box_height = along, depth
        else:
            box_width, box_height = depth, along
        x0 = int(x) / scale
        y0 = int(y) / scale
        pads[name] = {
            "instance": name,
            "cell":     master,
            "role":     CELL_ROLE[master],
            "box":      (x0, y0, x0 + box_width, y0 + box_height),
        }

    for pad in pads.values():
        x0, y0, x1, y1 = pad["box"]
        centre = ((x0 + x1) / 2, (y0 + y1) / 2)
        gaps = {"north": height - centre[1], "south": centre[1], "east": width - centre[0], "west": centre[0]}
        pad["edge"] = min(gaps, key=gaps.get)
        pad["along"] = centre[0] if pad["edge"] in ("north", "south") else centre[1]
        pad["name"] = pad["instance"] if pad["role"] not in ("in", "out") else port_of(pad["instance"])
        if pad["instance"] not in bonds:
            fail(f"{pad['instance']} has no bond pad IO_BOND_{pad['instance']}")

    for edge in EDGES:
        row = sorted((pad for pad in pads.values() if pad["edge"] == edge), key=lambda pad: pad["along"])
        for slot, pad in enumerate(row, 1):
            pad["slot"] = slot
            pad["of"] = len(row)
    return pads, (width, height)


# Pad lists of the floorplan settings, with bus ranges written out
def settings_order(settings_path):
    text = read_text(settings_path)
    order = {}
    for edge in EDGES:
        match = re.search(r"^set pads_%s \{(.*?)\}" % edge, text, re.S | re.M)
        if not match:
            fail(f"{settings_path} has no pads_{edge}")
        names = []
        for word in match.group(1).split():
            bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", word)
            if bus:
                first, last = int(bus.group(2)), int(bus.group(3))
                step = 1 if last >= first else -1
                names += [f"{bus.group(1)}[{bit}]" for bit in range(first, last + step, step)]
            else:
                names.append(word)
        order[edge] = names
    return order


# ----------------------------------------------------------------------------
# Constraints of a mode, read through stand-ins for the timer's commands
# ----------------------------------------------------------------------------

OPTION_WORDS = {
    "-name", "-period", "-waveform", "-source", "-divide_by", "-multiply_by", "-clock",
    "-from", "-to", "-through", "-lib_cell", "-pin", "-filter", "-setup", "-hold",
}


def pattern_matches(pattern, names):
    expression = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
    return [name for name in names if re.fullmatch(expression, name)]


class Constraints:
    def __init__(self, sdc_path, ports):
        self.ports = ports
        self.commands = []
        self.tcl = tkinter.Tcl()
        self.tcl.createcommand("get_ports", self.get_ports)
        for name in ["get_clocks", "get_cells", "get_pins", "get_nets", "all_registers",
                     "all_clocks", "all_inputs", "all_outputs"]:
            self.tcl.createcommand(name, lambda *words, name=name: f"{name}:{' '.join(words)}")
        for name in ["create_clock", "create_generated_clock", "set_input_delay", "set_output_delay",
                     "set_case_analysis", "set_max_delay", "set_false_path", "set_clock_uncertainty",
                     "set_timing_derate", "set_driving_cell", "set_load"]:
            self.tcl.createcommand(name, lambda *words, name=name: self.record(name, words))

        # Bus bits such as comp_data[$k] are names, as in the timer's Tcl
        self.tcl.eval("""
            rename unknown tcl_unknown
            proc unknown {args} {
                if {[llength $args] == 1 && [string is integer -strict [lindex $args 0]]} {
                    return "\\[[lindex $args 0]\\]"
                }
                uplevel 1 [list tcl_unknown {*}$args]
            }
        """)
        try:
            self.tcl.eval(f"source {{{os.path.abspath(sdc_path)}}}")
        except tkinter.TclError as error:
            fail(f"{sdc_path}: {error}")

    def get_ports(self, *words):
        found = []
        for pattern in self.tcl.splitlist(words[-1]) if words else []:
            matches = pattern_matches(pattern, self.ports)
            if not matches:
                fail(f"get_ports {pattern} matches no port")
            found += matches
        return "ports:" + " ".join(found)

    def record(self, name, words):
        options = {}
        values = []
        index = 0
        while index < len(words):
            word = words[index]
            if word in OPTION_WORDS:
                options[word] = words[index + 1]
                index += 2
            elif word.startswith("-") and not re.fullmatch(r"-?[\d.]+", word):
                options[word] = True
                index += 1
            else:
                values.append(word)
                index += 1
        self.commands.append((name, options, values))
        return ""

    # Ports named by an object string of get_ports
    @staticmethod
    def ports_in(text):
        if isinstance(text, str) and text.startswith("ports:"):
            return text[len("ports:"):].split()
        return []

    @staticmethod
    def clock_name(text):
        if not text:
            return None
        return text[len("get_clocks:"):] if text.startswith("get_clocks:") else text

    def port_timing(self):
        timing = {port: {"delays": [], "clock_period": None, "generated": None,
                         "case": None, "max_delay": None} for port in self.ports}
        for name, options, values in self.commands:
            if name == "create_clock":
                for port in self.ports_in(values[-1] if values else ""):
                    timing[port]["clock_period"] = (options["-name"], float(options["-period"]), options.get("-waveform"))
            elif name == "create_generated_clock":
                source = self.ports_in(options.get("-source", ""))
                for port in self.ports_in(values[-1] if values else ""):
                    timing[port]["generated"] = (options["-name"], source[0] if source else None)
            elif name in ("set_input_delay", "set_output_delay"):
                kind = "in" if name == "set_input_delay" else "out"
                for port in self.ports_in(values[-1]):
                    timing[port]["delays"].append({
                        "kind":  kind,
                        "clock": self.clock_name(options.get("-clock")),
                        "bound": "max" if "-max" in options else "min" if "-min" in options else "both",
                        "value": float(values[0]),
                        "fall":  "-clock_fall" in options,
                    })
            elif name == "set_case_analysis":
                for port in self.ports_in(values[-1]):
                    timing[port]["case"] = values[0]
            elif name == "set_max_delay":
                for key in ("-from", "-to"):
                    for port in self.ports_in(options.get(key, "")):
                        timing[port]["max_delay"] = float(values[0])
        return timing

    def clocks(self):
        found = {}
        for name, options, values in self.commands:
            if name == "create_clock":
                found[options["-name"]] = (float(options["-period"]), options.get("-waveform"))
        return found


def budget(entry):
    delays = entry["delays"]
    if entry["clock_period"]:
        name, period, waveform = entry["clock_period"]
        text = f"period {period:g} ns"
        if waveform:
            rise, fall = (float(edge) for edge in waveform.split())
            text += f", high {fall - rise:g} ns"
        return name, text
    if entry["generated"]:
        name, source = entry["generated"]
        return name, f"{source} forwarded"
    if delays:
        clocks = {delay["clock"] for delay in delays}
        if len(clocks) != 1:
            fail(f"a port is timed against several clocks: {sorted(clocks)}")
        kind = delays[0]["kind"]
        largest = max(delay["value"] for delay in delays if delay["bound"] in ("max", "both"))
        smallest = min(delay["value"] for delay in delays if delay["bound"] in ("min", "both"))
        text = f"{kind} {largest:.1f} ns"
        if smallest != 0.0:
            text = f"{kind} {smallest:.1f} to {largest:.1f} ns"
        if any(delay["fall"] for delay in delays):
            text += ", fall"
        return clocks.pop(), text
    if entry["case"] is not None:
        return "none", f"held at {entry['case']}"
    if entry["max_delay"] is not None:
        return "none", f"async, max {entry['max_delay']:.1f} ns"
    return None, None


# ----------------------------------------------------------------------------
# Pinout table
# ----------------------------------------------------------------------------

def scan_roles(settings_path):
    text = read_text(settings_path)
    chains = re.search(r"^set scan_chains\s+\{([^}]*)\}", text, re.M)
    scan_in = re.search(r"^set scan_in_port\s+(\S+)", text, re.M)
    scan_out = re.search(r"^set scan_out_port\s+(\S+)", text, re.M)
    enable = re.search(r"^set scan_enable_port\s+(\S+)", text, re.M)
    test = re.search(r"^set scan_test_port\s+(\S+)", text, re.M)
    if not (chains and scan_in and scan_out and enable and test):
        fail(f"{settings_path} lacks the scan settings")
    words = chains.group(1).split()
    count = sum(int(words[index]) for index in range(1, len(words), 2))
    roles = {enable.group(1): "enable", test.group(1): "test mode"}
    for chain in range(count):
        roles[f"{scan_in.group(1)}[{chain}]"] = f"in {chain}"
        roles[f"{scan_out.group(1)}[{chain}]"] = f"out {chain}"
    return roles


def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "   " + " ".join("=" * width for width in widths)
    def line(cells):
        return ("   " + " ".join(str(cell).ljust(width) for cell, width in zip(cells, widths))).rstrip()
    out = [f".. table:: {title}", "", rule, line(header), rule]
    out += [line(row) for row in rows]
    out += [rule]
    return out


def pinout_rows(pads, func, shift, roles):
    rows = []
    for edge in EDGES:
        for pad in sorted((pad for pad in pads.values() if pad["edge"] == edge), key=lambda pad: pad["slot"]):
            direction = pad["role"] if pad["role"] in ("in", "out") else "supply"
            row = [edge, f"{pad['slot']} of {pad['of']}", pad["name"], pad["cell"], direction]
            if direction == "supply":
                rows.append(row + ["", "", "", ""])
                continue
            clock, func_budget = budget(func[pad["name"]])
            shift_clock, shift_budget = budget(shift[pad["name"]])
            if func_budget is None and shift_budget is None:
                fail(f"{pad['name']} has no constraint in either mode")
            shift_text = shift_budget or ""
            if shift_clock and shift_clock not in ("none", clock):
                shift_text = f"{shift_clock}, {shift_budget}"
            rows.append(row + [clock or "none", func_budget or "", shift_text, roles.get(pad["name"], "")])
    return rows


# ----------------------------------------------------------------------------
# Supply pad currents of the IR run
# ----------------------------------------------------------------------------

# Every current that reaches the core crosses the inner edge of the pad row,
# since the IR run gives the pads no load. A crossing is counted to the
# nearest pad of its net on that edge. A segment from one pad row to the
# next carries current round a corner of the ring and is counted apart.
def edge_currents(csv_path, inner):
    west, east, south, north = inner

    def side(x, y):
        if x < west:
            return "west"
        if x > east:
            return "east"
        if y < south:
            return "south"
        if y > north:
            return "north"
        return "core"

    crossings = []
    corners = 0.0
    if not os.path.isfile(csv_path):
        fail(f"{csv_path} does not exist")
    with open(csv_path) as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if not header or len(header) != 7 or header[-1] != "Current":
            fail(f"{csv_path} is not a segment current file")
        for row in reader:
            try:
                x0, y0, x1, y1, amps = float(row[1]), float(row[2]), float(row[4]), float(row[5]), float(row[6])
            except (ValueError, IndexError):
                fail(f"{csv_path}: unreadable line {row}")
            first, second = side(x0, y0), side(x1, y1)
            if first == second:
                continue
            if "core" not in (first, second):
                corners += amps
                continue
            edge = first if first != "core" else second
            along = (x0 + x1) / 2 if edge in ("north", "south") else (y0 + y1) / 2
            crossings.append((edge, along, amps))
    if not crossings:
        fail(f"{csv_path}: no current crosses the pad rows")
    return crossings, corners


def supply_rows(pads, build, config_path, report_path):
    core_pads = [pad for pad in pads.values() if pad["role"] in ("VDD", "VSS")]
    inner = (
        max(pad["box"][2] for pad in pads.values() if pad["edge"] == "west"),
        min(pad["box"][0] for pad in pads.values() if pad["edge"] == "east"),
        max(pad["box"][3] for pad in pads.values() if pad["edge"] == "south"),
        min(pad["box"][1] for pad in pads.values() if pad["edge"] == "north"),
    )

    with open(config_path, "rb") as stream:
        sources = tomllib.load(stream).get("power", {}).get("sources", {})
    report = json.loads(read_text(report_path))
    figures = report.get("figures", {})
    if "power_mw" not in figures or "pad_power_mw" not in figures:
        fail(f"{report_path} has no power_mw or pad_power_mw")
    drawn_ma = (figures["power_mw"] - figures["pad_power_mw"]) / SUPPLY_VOLTS

    def nearest(net, x, y):
        def gap(pad):
            x0, y0, x1, y1 = pad["box"]
            return math.hypot(max(x0 - x, 0, x - x1), max(y0 - y, 0, y - y1))
        return min((pad for pad in core_pads if pad["role"] == net), key=gap)

    rows = []
    for net in ("VDD", "VSS"):
        points = sources.get(net)
        if not points:
            fail(f"{config_path} has no [power] sources.{net}")
        feeds = {}
        for layer, x, y in points:
            pad = nearest(net, x, y)
            feeds[pad["instance"]] = feeds.get(pad["instance"], 0) + 1

        crossings, corners = edge_currents(os.path.join(build, "signoff", "jb2_chip", "ir", f"{net}.current.csv"), inner)
        current = {pad["instance"]: 0.0 for pad in core_pads if pad["role"] == net}
        for edge, along, amps in crossings:
            candidates = [pad for pad in core_pads if pad["role"] == net and pad["edge"] == edge]
            if not candidates:
                fail(f"current crosses the {edge} pad row, which has no {net} pad")
            pad = min(candidates, key=lambda pad: abs(pad["along"] - along))
            current[pad["instance"]] += amps * 1e3

        total = sum(current.values())
        if abs(total - drawn_ma) > 0.01 * drawn_ma:
            fail(f"{net} pads carry {total:.2f} mA, but the cells draw {drawn_ma:.2f} mA")

        ordered = sorted((pad for pad in core_pads if pad["role"] == net),
                         key=lambda pad: (EDGES.index(pad["edge"]), pad["slot"]))
        for pad in ordered:
            amps = current[pad["instance"]]
            rows.append([pad["instance"], pad["edge"], f"{pad['slot']} of {pad['of']}",
                         str(feeds.get(pad["instance"], 0)), f"{amps:.1f}", f"{1.25 * amps:.1f}"])
        rows.append([f"{net} total", "", "", str(len(points)), f"{total:.1f}", f"{1.25 * total:.1f}"])
        rows.append([f"{net} round the corners", "", "", "", f"{corners * 1e3:.1f}", ""])
    return rows


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------

def replace_block(text, name, lines):
    begin = f".. generated {name} begin"
    end = f".. generated {name} end"
    pattern = re.compile(r"^%s\n.*?^%s$" % (re.escape(begin), re.escape(end)), re.S | re.M)
    if not pattern.search(text):
        fail(f"the document has no '{begin}' and '{end}' lines")
    body = "\n".join([begin, ""] + lines + ["", end])
    return pattern.sub(lambda match: body, text)


def main():
    parser = argparse.ArgumentParser(description="Write the pinout and supply pad tables of doc/integration.rst.")
    parser.add_argument("--build", default="build", help="build folder of the run (default build)")
    parser.add_argument("--run", required=True, help="run name for the table titles, such as signoff-6")
    parser.add_argument("--def", dest="def_path", help="final DEF, if not the build's own")
    parser.add_argument("--doc", default="doc/integration.rst")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2")
    sizes = pad_sizes(os.path.join(platform, "lef", "sg13g2_io.lef"))
    def_path = arguments.def_path or os.path.join(arguments.build, "flow", "jb2_chip.final.def")
    pads, _ = read_pads(def_path, sizes)
    if len(pads) != 72:
        fail(f"the final layout has {len(pads)} pads, not 72")

    order = settings_order("flow/settings.tcl")
    for edge in EDGES:
        placed = [pad["name"] for pad in sorted(pads.values(), key=lambda pad: pad["slot"]) if pad["edge"] == edge]
        if placed != order[edge]:
            fail(f"the {edge} pads of the layout differ from pads_{edge} of the settings")

    ports = [pad["name"] for pad in pads.values() if pad["role"] in ("in", "out")]
    func = Constraints("constraints/func.sdc", ports).port_timing()
    shift = Constraints("constraints/shift.sdc", ports).port_timing()
    roles = scan_roles("flow/settings.tcl")

    header = ["Edge", "Slot", "Pad", "Cell", "Dir.", "Clock", "Functional", "Shift", "Scan"]
    pinout = table(f"Pads of the final layout, run {arguments.run}", header, pinout_rows(pads, func, shift, roles))

    supply_header = ["Pad", "Edge", "Slot", "Feeds", "Peak (mA)", "x 1.25 (mA)"]
    supply = table(f"Core supply pad currents over the peak window, run {arguments.run}", supply_header,
                   supply_rows(pads, arguments.build, "signoff/jb2_chip.toml",
                               os.path.join(arguments.build, "signoff", "jb2_chip", "report.json")))

    text = read_text(arguments.doc)
    text = replace_block(text, "pinout", pinout)
    text = replace_block(text, "supply", supply)
    with open(arguments.doc, "w") as stream:
        stream.write(text)
    print(f"pinout: {len(pads)} pads and {len(supply) - 6} supply rows written to {arguments.doc}")


if __name__ == "__main__":
    main()
