#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# review_runs.py    figures for the floorplan review's findings
# ----------------------------------------------------------------------------

import argparse
import collections
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import picture

# ----------------------------------------------------------------------------
# Floorplan rules
# ----------------------------------------------------------------------------

# SRAMs of each strip, north to south, by instance name
STRIPS = [
    ("Strip 1", [r"g_lane\[0\]\.", r"g_lane\[1\]\."]),
    ("Strip 2", [r"g_lane\[2\]\.", r"g_lane\[3\]\."]),
    ("Strip 3", [r"g_lane\[4\]\.", r"g_lane\[5\]\."]),
    ("Strip 4", [r"u_ctx0\.", r"u_ctx1\."]),
    ("Strip 5", [r"u_ctx2\."]),
]
CHANNELS = ["Channel A", "Channel B", "Channel C"]

# The queue whose west edge starts the east part of a channel. Channel C
# has none and takes the east edge of strip 4.
CHANNEL_QUEUES = {"Channel A": r"u_in_queue\.", "Channel B": r"u_out_queue\."}

SIDE_KEEPOUT = 10.0
EDGE_KEEPOUT = 8.0
TRACK_PITCH = 0.48
CROSSING_LAYERS = ("Metal2", "Metal4")

LOOP_GROUPS = [
    ("state_ctx0_to_coder",         2, "u_ctx0 output registers to the MQ coder"),
    ("state_ctx1_to_coder",         2, "u_ctx1 output registers to the MQ coder"),
    ("state_ctx2_to_coder",         2, "u_ctx2 output registers to the MQ coder"),
    ("state_to_ctx0_port_b",        2, "new state to port B of u_ctx0"),
    ("state_to_ctx1_port_b",        2, "new state to port B of u_ctx1"),
    ("state_to_ctx2_port_b",        2, "new state to port B of u_ctx2"),
    ("next_context_to_ctx0_port_a", 3, "next context to port A address of u_ctx0"),
    ("next_context_to_ctx1_port_a", 3, "next context to port A address of u_ctx1"),
    ("next_context_to_ctx2_port_a", 3, "next context to port A address of u_ctx2"),
]
CODE_PORTS = [f"code_data[{bit}]" for bit in range(16)] + ["code_valid", "code_ready"]

# Main places of each unit in the strip table of the specification
# (section 9.1), by the unit names of the layout pictures
TABLE_PLACES = {
    "Parser":             ["Channel B west"],
    "Candidate buffers":  ["Channel A west"],
    "Match lanes":        ["Channel A west", "Strip 2 middle", "Strip 3 middle", "Channel B west"],
    "Reduction":          ["Channel B west"],
    "Reference window":   ["Strip 2 middle", "Strip 3 middle"],
    "Coder and MQ coder": ["Channel B west", "Strip 4 east", "Channel C east", "Strip 5 east"],
    "Context logic":      ["Channel C west"],
    "Emitter":            ["Strip 4 east"],
    "Queues and ports":   ["Strip 1 east", "Channel A east", "Channel B east"],
    "SPI":                ["Channel C east"],
    "Registers, resets":  ["Channel C east"],
    "TAP, BIST, collars": ["Channel A east", "Channel C east"],
}

# Units spread over every region by design, which the strip table leaves out
SPREAD_UNITS = {"Spare cells"}

# A strip whose SRAMs stand further apart than this has a middle crossing
SPLIT_GAP = 100.0

# Units with fewer cells in a region are left out of its list
UNIT_MINIMUM = 10


def fail(message):
    sys.exit(f"review runs: FAIL {message}")


def arguments():
    parser = argparse.ArgumentParser(description="Write the floorplan review's figures.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--congestion", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--timing", nargs="+", required=True, help="timing files, slow corner first")
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


# ----------------------------------------------------------------------------
# Regions of section 9.1
# ----------------------------------------------------------------------------

def macro_boxes(components, masters, units):
    boxes = {}
    for name, (master, x, y, orient) in components.items():
        if masters[master]["class"].startswith("BLOCK"):
            box = picture.placed_box(masters, master, x, y, orient, units)
            boxes[name] = (box.left / units, box.bottom / units, box.right / units, box.top / units)
    return boxes


def find_macros(boxes, pattern):
    found = [box for name, box in boxes.items() if re.search(pattern, name)]
    if not found:
        fail(f"no SRAM matches {pattern} in the DEF")
    return found


def build_regions(boxes, die_top):
    """Rows north to south, each with its y span and the x where its east part begins."""
    strips = []
    for name, patterns in STRIPS:
        members = [box for pattern in patterns for box in find_macros(boxes, pattern)]
        bottom = min(box[1] for box in members) - EDGE_KEEPOUT
        top = max(box[3] for box in members) + EDGE_KEEPOUT
        east = max(box[2] for box in members) + SIDE_KEEPOUT
        strips.append((name, bottom, top, east, members))
        ordered = sorted(members)
        for left, right in zip(ordered, ordered[1:]):
            if right[0] - left[2] > SPLIT_GAP:
                MIDDLES[name] = (left[2] + SIDE_KEEPOUT, right[0] - SIDE_KEEPOUT)

    # Strip bands that overlap through their keep-outs are split halfway
    rows = []
    upper = die_top
    channels = list(CHANNELS)
    for index, (name, bottom, top, east, members) in enumerate(strips):
        if index > 0:
            previous_bottom = strips[index - 1][1]
            if previous_bottom > top:
                if not channels:
                    fail(f"more channels than {', '.join(CHANNELS)} between the strips")
                channel = channels.pop(0)
                if channel in CHANNEL_QUEUES:
                    queue = find_macros(boxes, CHANNEL_QUEUES[channel])[0]
                    channel_east = queue[0] - SIDE_KEEPOUT
                else:
                    channel_east = strips[index][3]
                rows.append((channel, top, previous_bottom, channel_east))
                upper = top
            else:
                upper = (previous_bottom + top) / 2
                rows[-1] = rows[-1][:1] + (upper,) + rows[-1][2:]
        rows.append((name, bottom if index < len(strips) - 1 else -math.inf, upper, east))
    names = [row[0] for row in rows]
    for channel in CHANNELS:
        if channel not in names:
            fail(f"{channel} has no height between its strips")
    return rows, strips


# Middle crossings of split strips by row name, filled by build_regions
MIDDLES = {}


def region_of(rows, x, y):
    for name, bottom, top, east in rows:
        if bottom <= y < top:
            if name in MIDDLES and MIDDLES[name][0] <= x < MIDDLES[name][1]:
                return f"{name} middle"
            return f"{name} {'east' if x >= east else 'west'}"
    return None


def region_order(rows):
    return [f"{row[0]} {part}" for row in rows
            for part in (("west", "middle", "east") if row[0] in MIDDLES else ("west", "east"))]


# ----------------------------------------------------------------------------
# Timing files of the review script
# ----------------------------------------------------------------------------

def read_timing(file):
    if not os.path.isfile(file):
        fail(f"no timing file {file}")
    result = {"loops": {}, "sinks": [], "ports": {}, "corner": None}
    ended = False
    with open(file) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "corner" and len(words) == 2:
                result["corner"] = words[1]
            elif key in ("def", "spef") and len(words) == 2:
                result[key] = words[1]
            elif key == "loop" and len(words) == 3 and words[2] == "missing":
                fail(f"{file}: path group {words[1]} is missing from the layout")
            elif key == "loop" and len(words) == 5:
                result["loops"][words[1]] = (float(words[2]), words[3], words[4])
            elif key == "sinks" and words[1:] == ["missing"]:
                fail(f"{file}: comp_clk reaches no sink")
            elif key == "sink" and len(words) == 5:
                result["sinks"].append((words[1], float(words[2]), float(words[3]), float(words[4])))
            elif key == "port" and len(words) == 4:
                result["ports"][words[1]] = (float(words[2]), float(words[3]))
            elif key == "end" and len(words) == 1:
                ended = True
            else:
                fail(f"{file}, line {number}: cannot read '{line.strip()}'")
    if not ended or result["corner"] is None:
        fail(f"{file} is cut short")
    if not result["sinks"]:
        fail(f"{file} lists no comp_clk sink")
    missing = [port for port in CODE_PORTS if port not in result["ports"]]
    if missing:
        fail(f"{file} has no slack of {', '.join(missing)}")
    return result


# ----------------------------------------------------------------------------
# Global route congestion report
# ----------------------------------------------------------------------------

VIOLATION = re.compile(r"^violation type: (Horizontal|Vertical) congestion$")
SOURCES = re.compile(r"^\tsrcs:( net:\S+)*$")
COMMENT = re.compile(r"^\tcomment: capacity:(\d+) usage:(\d+) congestion:(\d+)$")
BOUNDS = re.compile(r"^\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer -$")


def read_congestion(file):
    if not os.path.isfile(file) or os.path.getsize(file) == 0:
        fail(f"no congestion report {file}")
    gcells = []
    current = None
    with open(file) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if VIOLATION.match(line):
                current = {"direction": VIOLATION.match(line).group(1)}
            elif current is not None and SOURCES.match(line):
                continue
            elif current is not None and COMMENT.match(line):
                capacity, usage, over = (int(value) for value in COMMENT.match(line).groups())
                current.update(capacity=capacity, usage=usage, over=over)
            elif current is not None and "over" in current and BOUNDS.match(line):
                current["box"] = tuple(float(value) for value in BOUNDS.match(line).groups())
                gcells.append(current)
                current = None
            else:
                fail(f"{file}, line {number}: cannot read '{line[:80]}'")
    if current is not None:
        fail(f"{file} ends inside an entry")
    if not gcells:
        fail(f"{file} lists no gcell")
    return gcells


def layer_adjustments(file):
    with open(file) as stream:
        text = stream.read()
    match = re.search(r"^set layer_adjustments \{([^}]*)\}", text, re.MULTILINE)
    if not match:
        fail(f"no layer_adjustments in {file}")
    words = match.group(1).split()
    adjustments = dict(zip(words[0::2], (float(value) for value in words[1::2])))
    missing = [layer for layer in CROSSING_LAYERS if layer not in adjustments]
    if missing:
        fail(f"no adjustment of {', '.join(missing)} in {file}")
    return adjustments


def crossing_figures(name, left, right, bottom, top, gcells, adjustments):
    width = right - left
    per_layer = math.floor(width / TRACK_PITCH + 1e-6)
    free = per_layer * len(CROSSING_LAYERS)
    adjusted = sum(math.floor(per_layer * (1.0 - adjustments[layer]) + 1e-6) for layer in CROSSING_LAYERS)
    inside = [cell for cell in gcells
              if cell["box"][0] < right and cell["box"][2] > left
              and cell["box"][1] < top and cell["box"][3] > bottom]
    rows = sorted({cell["box"][1] for cell in inside})
    over = sum(cell["over"] for cell in inside)
    worst = max(inside, key=lambda cell: (cell["over"], cell["usage"]), default=None)
    per_row = over / len(rows) if rows else 0.0
    return {
        "name": name, "left": left, "right": right, "free": free, "adjusted": adjusted,
        "gcells": len(inside), "rows": len(rows), "over": over,
        "wires": adjusted + per_row, "worst": worst,
    }


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def table(lines, title, headings, rows):
    widths = [max(len(str(value)) for value in column) for column in zip(headings, *rows)]
    rule = "   " + " ".join("=" * width for width in widths)
    lines += [f".. table:: {title}", "", rule,
              "   " + " ".join(str(value).ljust(width) for value, width in zip(headings, widths)).rstrip(),
              rule]
    for row in rows:
        lines.append("   " + " ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    lines += [rule, ""]


def heading(lines, text, mark):
    lines += [text, mark * len(text), ""]


def main():
    args = arguments()
    masters = picture.read_lef(args.lef)
    units, die, components, nets, _ = picture.read_def(args.def_file, False)
    boxes = macro_boxes(components, masters, units)
    rows, strips = build_regions(boxes, die[3] / units)
    order = region_order(rows)

    timings = [read_timing(file) for file in args.timing]
    slow = timings[0]
    if not slow["corner"].startswith("slow"):
        fail(f"the first timing file is of {slow['corner']}, not the slow corner")
    missing = [name for name, _, _ in LOOP_GROUPS if name not in slow["loops"]]
    if missing:
        fail(f"no context loop path in group {', '.join(missing)}")

    gcells = read_congestion(args.congestion)
    adjustments = layer_adjustments(args.settings)

    lines = []
    title = f"Floorplan review runs, {args.run}"
    lines += ["=" * len(title), title, "=" * len(title), ""]
    lines += [f"The figures below were read from the layout {args.def_file}, the global route's "
              f"congestion report {args.congestion} and the timing of the final layout with the "
              f"functional constraints and sign-off's parasitics "
              f"({', '.join(timing['spef'] for timing in timings)}).", ""]

    lines += ["The regions of the strip table are taken from the placed SRAMs. A strip spans its SRAMs "
              f"with their {EDGE_KEEPOUT:g} um keep-outs, strip bands that overlap are split halfway, and a "
              "channel lies between two strips. The east part of a strip begins at its eastmost SRAM's "
              f"keep-out, that of channels A and B at the {SIDE_KEEPOUT:g} um keep-out west of their queue, "
              "and that of channel C where strip 4's east part begins. Strip 1 reaches to the die's top "
              "edge and strip 5 to its bottom edge.", ""]
    region_rows = []
    for name, bottom, top, east in rows:
        low = "die edge" if bottom == -math.inf else f"{bottom:.1f}"
        high = "die edge" if top == die[3] / units else f"{top:.1f}"
        region_rows.append((name, low, high, f"{east:.1f}"))
    table(lines, "Regions", ["Row", "Bottom y (um)", "Top y (um)", "East part from x (um)"], region_rows)

    # F1 context loop
    heading(lines, "1 Context loop at the slow corner", "=")
    lines += [f"The worst setup path of each group of the context loop at {slow['corner']} is listed below. "
              "Cycle 2 starts at the output registers beside the port A pins, cycle 3 ends at the "
              "port A address pins.", ""]
    loop_rows = []
    for name, cycle, description in LOOP_GROUPS:
        slack, start, end = slow["loops"][name]
        loop_rows.append((name, cycle, f"{slack:.3f}", start, end))
    table(lines, "Context loop paths", ["Group", "Cycle", "Slack (ns)", "Startpoint", "Endpoint"], loop_rows)
    worst = min(LOOP_GROUPS, key=lambda group: slow["loops"][group[0]][0])
    lines += [f"The worst of them is {worst[0]} ({worst[2]}) with {slow['loops'][worst[0]][0]:.3f} ns.", ""]

    # F2 crossings of strips 2 and 3
    heading(lines, "2 Crossings of strips 2 and 3 in the global route", "=")
    bottom, top = strips[2][1], strips[1][2]
    bank_two = find_macros(boxes, STRIPS[1][1][0])[0]
    bank_three = find_macros(boxes, STRIPS[1][1][1])[0]
    west_pads = []
    east_pads = []
    for name, (master, x, y, orient) in components.items():
        if not masters[master]["class"].startswith("PAD"):
            continue
        box = picture.placed_box(masters, master, x, y, orient, units)
        if box.bottom / units < top and box.top / units > bottom:
            if box.right / units < bank_two[0]:
                west_pads.append(box.right / units)
            elif box.left / units > bank_three[2]:
                east_pads.append(box.left / units)
    if not west_pads or not east_pads:
        fail("no west or east I/O cell beside strips 2 and 3")
    crossings = [
        crossing_figures("west margin", max(west_pads), bank_two[0], bottom, top, gcells, adjustments),
        crossing_figures("middle, banks 2 to 5", bank_two[2], bank_three[0], bottom, top, gcells, adjustments),
        crossing_figures("east edge", bank_three[2], min(east_pads), bottom, top, gcells, adjustments),
    ]
    lines += [f"Strips 2 and 3 stand back to back and span y {bottom:.1f} to {top:.1f} um with their "
              "keep-outs. The gcells of the "
              "congestion report that overlap each crossing within that span are counted below. "
              f"Free tracks are those of {' and '.join(CROSSING_LAYERS)} at the {TRACK_PITCH} um pitch, "
              "adjusted tracks are left after the global route's layer adjustments, and the wires a "
              "row are the adjusted tracks plus the tracks over them, spread evenly over the rows.", ""]
    crossing_rows = []
    for figures in crossings:
        worst = figures["worst"]
        worst_text = f"{worst['usage']} on {worst['capacity']}" if worst else "none"
        verdict = "within" if figures["wires"] <= figures["free"] else "over"
        crossing_rows.append((figures["name"], f"{figures['left']:.1f} to {figures['right']:.1f}",
                              figures["free"], figures["adjusted"], figures["gcells"], figures["rows"],
                              figures["over"], f"{figures['wires']:.0f}", worst_text, verdict))
    table(lines, "Crossings of strips 2 and 3",
          ["Crossing", "Span (um)", "Free", "Adjusted", "Gcells", "Rows", "Tracks over",
           "Wires a row", "Worst gcell", "Free tracks"], crossing_rows)
    lines += ["The report lists only gcells over their capacity, so a crossing whose gcells are all "
              "within it shows no row.", ""]

    # F3 comp_clk sinks and code port
    heading(lines, "3 comp_clk tree and code port", "=")
    lines += ["Every comp_clk sink of the layout is counted below by the region that holds its cell, "
              "with its insertion delay from the comp_clk pad at each corner.", ""]
    sink_regions = {}
    for name, x, y, _ in slow["sinks"]:
        region = region_of(rows, x, y)
        if region is None:
            fail(f"comp_clk sink {name} at ({x}, {y}) lies in no region")
        sink_regions[name] = region
    sink_rows = []
    headings = ["Region", "Sinks"]
    for timing in timings:
        headings.append(f"Insertion {timing['corner']} (ns)")
    for region in order:
        names = [name for name, found in sink_regions.items() if found == region]
        if not names:
            continue
        row = [region, len(names)]
        for timing in timings:
            latency = {name: value for name, _, _, value in timing["sinks"]}
            values = [latency[name] for name in names if name in latency]
            if len(values) != len(names):
                fail(f"{timing['corner']} lacks comp_clk sinks of {region}")
            row.append(f"{min(values):.3f} to {max(values):.3f}")
        sink_rows.append(tuple(row))
    table(lines, "comp_clk sinks by region", headings, sink_rows)

    lines += ["The worst setup and hold slack of the code port at each corner is given below.", ""]
    port_rows = []
    for timing in timings:
        outputs = [timing["ports"][port] for port in CODE_PORTS if port != "code_ready"]
        ready = timing["ports"]["code_ready"]
        port_rows.append((timing["corner"], f"{min(value[0] for value in outputs):.3f}",
                          f"{min(value[1] for value in outputs):.3f}", f"{ready[0]:.3f}", f"{ready[1]:.3f}"))
    table(lines, "Code port slack",
          ["Corner", "code_data, code_valid setup (ns)", "hold (ns)", "code_ready setup (ns)", "hold (ns)"],
          port_rows)

    # F4 units by region
    heading(lines, "4 Units by region", "=")
    kinds = picture.classify(components, masters)
    labels = picture.spread_units(components, masters, nets, kinds)
    counts = collections.defaultdict(collections.Counter)
    for name, kind in kinds.items():
        unit = kind if isinstance(kind, int) else labels.get(name) if kind == "gate" else None
        if unit is None:
            continue
        master, x, y, orient = components[name]
        width, height = masters[master]["size"]
        region = region_of(rows, x / units + width / 2, y / units + height / 2)
        if region is None:
            fail(f"cell {name} lies in no region")
        counts[region][unit] += 1
    lines += ["The cells of each unit are counted by region, with the unit rule of the layout "
              "pictures (named cells and the unnamed gates joined to them). Units with fewer than "
              f"{UNIT_MINIMUM} cells in a region are left out of its list.", ""]
    unit_rows = []
    for region in order:
        found = [f"{picture.UNITS[unit][0]} {count:,}"
                 for unit, count in counts[region].most_common() if count >= UNIT_MINIMUM]
        unit_rows.append((region, "; ".join(found) if found else "none"))
    table(lines, "Units by region", ["Region", "Units (cells)"], unit_rows)

    lines += ["The region that holds the most cells of each unit is compared below with the main "
              "places that the strip table gives it, together with the share of the unit's cells "
              "that stand in those places.", ""]
    main_rows = []
    differ = []
    for unit, (label, _, _) in enumerate(picture.UNITS):
        if label in SPREAD_UNITS:
            continue
        if label not in TABLE_PLACES:
            fail(f"the strip table gives no place for {label}")
        total = sum(counts[region][unit] for region in order)
        if total == 0:
            fail(f"no cell of {label} stands in any region")
        places = TABLE_PLACES[label]
        main = max(order, key=lambda region: counts[region][unit])
        placed = sum(counts[region][unit] for region in places)
        verdict = "as the table" if main in places else "differs"
        if main not in places:
            differ.append(label)
        main_rows.append((label, f"{total:,}", main, f"{100.0 * counts[main][unit] / total:.0f}%",
                          ", ".join(places), f"{100.0 * placed / total:.0f}%", verdict))
    table(lines, "Main region of each unit",
          ["Unit", "Cells", "Main region", "Share", "Strip table", "Share there", "Main region is"], main_rows)
    if differ:
        lines += [f"The main region differs from the strip table for: {'; '.join(differ)}.", ""]
    else:
        lines += ["The main region of every unit is one that the strip table gives it.", ""]

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines))
    print(f"review runs: {args.out}")


if __name__ == "__main__":
    main()
