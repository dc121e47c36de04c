#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# picture.py    layout pictures with the units in colour
# ----------------------------------------------------------------------------

import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

# ----------------------------------------------------------------------------
# Units and colours
# ----------------------------------------------------------------------------

# Units in the order of the data flow, by instance name
UNITS = [
    ("Parser",              "#8c5a2e", r"^u_core\.u_search\.u_parser\."),
    ("Candidate buffers",   "#9ccbe8", r"^u_core\.u_search\.u_candidate\."),
    ("Match lanes",         "#2b6cc4", r"^u_core\.u_search\.g_lane\[\d+\]\."),
    ("Reduction",           "#e7298a", r"^u_core\.u_search\.u_reduce\."),
    ("Reference window",    "#f28e1c", r"^u_core\.u_coding\.u_reference\."),
    ("Coder and MQ coder",  "#d7191c", r"^u_core\.u_coding\.u_(coder|mq|gate)\."),
    ("Context logic",       "#1a9641", r"^u_core\.u_coding\.u_context\."),
    ("Emitter",             "#a6d96a", r"^u_core\.u_coding\.u_emit\."),
    ("Queues and ports",    "#c2a5cf", r"^u_core\.u_(in_queue|out_queue|port_rx|port_tx)\."),
    ("SPI",                 "#ffe11a", r"^u_core\.u_spi\."),
    ("Registers, resets",   "#00a9b5", r"^u_core\.u_(regs|resets)\."),
    ("Spare cells",         "#000000", r"^spare_"),
    ("TAP, BIST, collars",  "#7b3294", r"^u_core\.u_(tap|mbist)\."),
]

# A BIST collar inside an SRAM wrapper counts as BIST, not as the unit of
# its SRAM
COLLAR = re.compile(r"\.u_collar(_[ab])?\.")
COLLAR_UNIT = len(UNITS) - 1

OTHER_LABEL = "Clock tree, buffers, fill"
OTHER_COLOUR = "#dcdcdc"
PAD_LABEL = "Pads and bond pads"
PAD_COLOUR = "#a8a8a8"
SRAM_LABEL = "SRAM"
WIRE_LABEL = "Signal wires"
WIRE_COLOUR = "#b4b4b4"
MARK_LABEL = "Spares taken by the ECO"
MARK_COLOUR = "#ff00ff"
MARK_MICRONS = 30.0
INK = "#000000"
PAPER = "#ffffff"

# Gates that synthesis and timing repair left without a hierarchical name.
# They take the unit of the cells around them.
UNNAMED_GATE = re.compile(r"^(_\d+_|remap\d+)$")

# Short SRAM labels by instance name
SRAM_NAMES = [
    (r"g_lane\[(\d+)\]", "bank {0}"),
    (r"u_ctx(\d+)", "ctx {0}"),
    (r"u_in_queue", "input queue"),
    (r"u_out_queue", "output queue"),
]

# Pins that join cells regardless of unit: scan chains are stitched by
# location, and clock, enable and reset nets fan out over the whole die
SKIPPED_PINS = {"SCD", "SCE", "CLK", "GATE", "RESET_B"}
MAX_FANOUT = 64
ROUNDS = 20

# ----------------------------------------------------------------------------
# Picture geometry, in pixels of the small picture
# ----------------------------------------------------------------------------

DIE_PIXELS = 690
LEGEND_PIXELS = 210
FONT = "DejaVu-Sans"
FONT_SIZE = 14
LEGEND_ROW = 24
SWATCH = 14
LABEL_SIZE = 11


def arguments():
    parser = argparse.ArgumentParser(description="Draw the layout with its units in colour.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", help="picture of the cells")
    parser.add_argument("--routed", help="picture of the cells and signal wires")
    parser.add_argument("--routed-scale", type=float, default=2.0)
    parser.add_argument("--colours", type=int, default=16)
    parser.add_argument("--work", default=None, help="folder for the raw renders")
    parser.add_argument("--marks", default=None, help="spares report of a metal ECO, whose cells are ringed")
    return parser.parse_args()


def fail(message):
    sys.exit(f"picture: FAIL {message}")


# ----------------------------------------------------------------------------
# LEF: size, class and output pins of every master
# ----------------------------------------------------------------------------

def read_lef(files):
    masters = {}
    for file in files:
        name = pin = None
        with open(file) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": (0.0, 0.0), "outputs": set(), "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin] = words[1]
                    if words[1] == "OUTPUT":
                        masters[name]["outputs"].add(pin)
                elif words[0] == "USE" and pin is not None and words[1].rstrip(";") in ("POWER", "GROUND"):
                    masters[name]["pins"].pop(pin, None)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


# ----------------------------------------------------------------------------
# DEF: placed components, net connections and routed signal wires
# ----------------------------------------------------------------------------

def unescape(name):
    return name.replace("\\", "")


def read_def(file, want_wires):
    components = {}
    nets = []
    wires = []
    units = 1000
    die = None
    section = None
    statement = []
    with open(file) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    die = (int(words[2]), int(words[3]), int(words[6]), int(words[7]))
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            if section == "COMPONENTS":
                read_component(statement, components)
            else:
                read_net(statement, nets, wires if want_wires else None)
            statement = []
    if die is None or not components:
        fail(f"{file} has no die area or no components")
    return units, die, components, nets, wires


def read_component(words, components):
    name = unescape(words[1])
    master = words[2]
    if "(" not in words:
        return
    at = words.index("(")
    components[name] = (master, int(words[at + 1]), int(words[at + 2]), words[at + 4])


def read_net(words, nets, wires):
    pins = []
    index = 2
    while index < len(words) and words[index] == "(":
        pins.append((unescape(words[index + 1]), words[index + 2]))
        index = words.index(")", index) + 1
    nets.append(pins)
    if wires is None:
        return

    # Straight segments only: vias and patches are too small to draw
    layer = None
    points = []
    for word_index in range(index, len(words)):
        word = words[word_index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            layer = words[word_index + 1]
            points = []
        elif word == "(" and layer is not None:
            x = words[word_index + 1]
            y = words[word_index + 2]
            if points:
                x = points[-1][0] if x == "*" else int(x)
                y = points[-1][1] if y == "*" else int(y)
                wires.append((points[-1][0], points[-1][1], x, y))
            else:
                x = int(x)
                y = int(y)
            points.append((x, y))
        elif word == "RECT" or word == "VIRTUAL":
            layer = None


# ----------------------------------------------------------------------------
# Units of the cells
# ----------------------------------------------------------------------------

PATTERNS = [re.compile(pattern) for _, _, pattern in UNITS]


def unit_of(name):
    if COLLAR.search(name):
        return COLLAR_UNIT
    for index, pattern in enumerate(PATTERNS):
        if pattern.search(name):
            return index
    return None


def classify(components, masters):
    """Kind of every component: unit index, 'gate', 'other', 'pad', 'sram' or 'fill'."""
    kinds = {}
    for name, (master, _, _, _) in components.items():
        if master not in masters:
            fail(f"no LEF view of {master}")
        cell_class = masters[master]["class"]
        if cell_class.startswith("BLOCK"):
            kind = "sram"
        elif cell_class.startswith("PAD") or cell_class.startswith("COVER"):
            kind = "pad"
        elif "fill" in master.lower():
            kind = "fill"
        elif UNNAMED_GATE.match(name):
            kind = "gate"
        else:
            kind = unit_of(name)
            if kind is None:
                kind = "other"
        kinds[name] = kind
    return kinds


def spread_units(components, masters, nets, kinds):
    """Unit of every unnamed gate, from the cells on its nets.

    A gate first takes the most frequent unit among the cells it drives,
    round by round outwards from the named cells, so that it joins the
    nearest registers downstream. Gates that drive no labelled cell take the
    unit of their drivers. SRAMs vote with the unit of their wrapper, and
    repair buffers pass units on but keep their own colour.
    """
    labels = {name: kind for name, kind in kinds.items() if isinstance(kind, int)}
    for name, kind in kinds.items():
        if kind == "sram" and unit_of(name) is not None:
            labels[name] = unit_of(name)

    loads = collections.defaultdict(list)
    drivers = collections.defaultdict(list)
    for pins in nets:
        driver = [cell for cell, pin in pins
                  if cell in components and pin in masters[components[cell][0]]["outputs"]]
        sinks = [cell for cell, pin in pins
                 if cell in components and pin not in SKIPPED_PINS
                 and pin not in masters[components[cell][0]]["outputs"]]
        if len(driver) != 1 or not sinks or len(sinks) > MAX_FANOUT:
            continue
        loads[driver[0]].extend(sinks)
        for sink in sinks:
            drivers[sink].append(driver[0])

    free = sorted(name for name, kind in kinds.items() if kind in ("gate", "other") and name not in labels)
    open_cells = set(free)
    for neighbours in (loads, drivers):
        while True:
            found = {}
            for name in open_cells:
                votes = collections.Counter(labels[cell] for cell in neighbours.get(name, ()) if cell in labels)
                if votes:
                    found[name] = votes.most_common(1)[0][0]
            if not found:
                break
            labels.update(found)
            open_cells.difference_update(found)

    # Logic that feeds another unit's registers without a register of its
    # own would all go to that unit. Rounds of voting over drivers and loads
    # together move such a boundary to where fewer nets cross it. A gate
    # changes only on a clear majority, so the rounds settle.
    for _ in range(ROUNDS):
        changed = 0
        for name in free:
            votes = collections.Counter(labels[cell] for cell in loads.get(name, ()) if cell in labels)
            votes.update(labels[cell] for cell in drivers.get(name, ()) if cell in labels)
            if not votes:
                continue
            best, count = votes.most_common(1)[0]
            if best != labels.get(name) and count > votes.get(labels.get(name), 0):
                labels[name] = best
                changed += 1
        if changed == 0:
            break
    return labels


def count_units(kinds, labels):
    named = collections.Counter(kind for kind in kinds.values() if isinstance(kind, int))
    joined = collections.Counter(labels[name] for name, kind in kinds.items()
                                 if kind == "gate" and name in labels)
    return named, joined


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

def placed_box(masters, master, x, y, orient, units):
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + int(round(width * units)), y + int(round(height * units)))


def colour_value(colour):
    return int(colour.lstrip("#"), 16)


def read_marks(file, components):
    """Spares that a metal ECO took, from the third column of its report."""
    names = []
    with open(file) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 5 and words[2].startswith("spare_"):
                names.append(words[2])
    if not names:
        fail(f"no spare in {file}")
    missing = [name for name in names if name not in components]
    if missing:
        fail(f"{file} names spares that the DEF lacks: {', '.join(missing)}")
    return names


def build_layout(units, components, masters, kinds, labels, wires, marks=()):
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("jb2_chip")
    layers = {}

    def layer(key):
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0)
        return layers[key]

    srams = []
    for name, (master, x, y, orient) in components.items():
        kind = kinds[name]
        box = placed_box(masters, master, x, y, orient, units)
        if kind == "sram":
            srams.append((name, box))
            key = "sram"
        elif kind == "pad":
            key = "pad"
        elif isinstance(kind, int):
            key = kind
        elif kind == "gate" and name in labels:
            key = labels[name]
        else:
            key = "other"
        top.shapes(layer(key)).insert(box)

    for x0, y0, x1, y1 in wires:
        top.shapes(layer("wire")).insert(db.Box(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))

    # A ring around each spare that an ECO took, since the cells themselves
    # are a pixel wide
    margin = int(round(MARK_MICRONS * units))
    for name in marks:
        master, x, y, orient = components[name]
        box = placed_box(masters, master, x, y, orient, units).enlarged(margin, margin)
        inner = box.enlarged(-margin // 4, -margin // 4)
        ring = db.Region(box) - db.Region(inner)
        top.shapes(layer("mark")).insert(ring)
    return layout, top, layers, srams


def open_view(layout, top):
    """A view of its own for the layout, which the view then owns."""
    view = lay.LayoutView()
    view.set_config("background-color", PAPER)
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.show_layout(layout, False)
    view.active_cellview().cell = top
    view.max_hier()
    return view


def render(view, layout, layers, keys, die, pixels, file):
    view.clear_layers()

    # Later layers in the list are drawn over earlier ones
    for key in keys:
        if key not in layers:
            continue
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layers[key]).layer}/0@1"
        if key == "sram":
            node.fill_color = colour_value(INK)
            node.frame_color = colour_value(INK)
            node.dither_pattern = 9
            node.width = 2
        elif key == "pad":
            node.fill_color = colour_value(PAD_COLOUR)
            node.frame_color = colour_value(INK)
            node.dither_pattern = 0
        elif key == "mark":
            node.fill_color = colour_value(MARK_COLOUR)
            node.frame_color = colour_value(MARK_COLOUR)
            node.dither_pattern = 0
        elif key == "wire":
            node.fill_color = colour_value(WIRE_COLOUR)
            node.frame_color = colour_value(WIRE_COLOUR)
            node.dither_pattern = 0
        else:
            colour = OTHER_COLOUR if key == "other" else UNITS[key][1]
            node.fill_color = colour_value(colour)
            node.frame_color = colour_value(colour)
            node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)

    box = db.DBox(die[0] * layout.dbu, die[1] * layout.dbu, die[2] * layout.dbu, die[3] * layout.dbu)
    view.zoom_box(box)
    view.save_image_with_options(file, pixels, pixels, 1, 1, 0, box, False)


def pixel(die, pixels, x, y):
    px = (x - die[0]) * pixels / (die[2] - die[0])
    py = (die[3] - y) * pixels / (die[3] - die[1])
    return px, py


def sram_label(name):
    for pattern, text in SRAM_NAMES:
        match = re.search(pattern, name)
        if match:
            return text.format(*match.groups())
    return name.split(".")[-2]


def annotate(raw, srams, die, scale, entries, colours, file):
    """Legend beside the die and a label in every SRAM, with ImageMagick."""
    die_pixels = int(DIE_PIXELS * scale)
    font_size = FONT_SIZE * scale
    row = LEGEND_ROW * scale
    swatch = SWATCH * scale
    left = die_pixels + 14 * scale
    command = ["convert", raw, "-background", PAPER, "-gravity", "NorthWest",
               "-extent", f"{die_pixels + int(LEGEND_PIXELS * scale)}x{die_pixels}",
               "+gravity", "+antialias", "-font", FONT, "-strokewidth", "1"]

    # SRAM labels
    command += ["-pointsize", f"{LABEL_SIZE * scale:g}", "-fill", INK, "-stroke", "none"]
    for name, box in srams:
        x, y = pixel(die, die_pixels, box.center().x, box.center().y)
        text = sram_label(name)
        width = 0.62 * LABEL_SIZE * scale * len(text)
        command += ["-fill", PAPER, "-stroke", INK, "-draw",
                    f"rectangle {x - width / 2 - 4:.0f},{y - 8 * scale:.0f} {x + width / 2 + 4:.0f},{y + 8 * scale:.0f}",
                    "-fill", INK, "-stroke", "none", "-draw",
                    f"text {x - width / 2:.0f},{y + 4 * scale:.0f} '{text}'"]

    # Legend
    command += ["-pointsize", f"{font_size:g}"]
    top = 16 * scale
    for number, (text, style) in enumerate(entries):
        y = top + number * row
        box = f"rectangle {left:.0f},{y:.0f} {left + swatch:.0f},{y + swatch:.0f}"
        if style == "sram":
            command += ["-fill", PAPER, "-stroke", INK, "-draw", box,
                        "-draw", f"line {left:.0f},{y + swatch:.0f} {left + swatch:.0f},{y:.0f}"]
        elif style == "wire":
            command += ["-fill", PAPER, "-stroke", INK, "-draw", box, "-stroke", WIRE_COLOUR]
            for step in range(1, 4):
                offset = y + step * swatch / 4
                command += ["-draw", f"line {left + 2:.0f},{offset:.0f} {left + swatch - 2:.0f},{offset:.0f}"]
        else:
            command += ["-fill", style, "-stroke", INK, "-draw", box]
        command += ["-fill", INK, "-stroke", "none", "-draw",
                    f"text {left + swatch + 8 * scale:.0f},{y + swatch - 1:.0f} '{text}'"]

    # No time stamps in the file, so that the same layout gives the same bytes
    command += ["+dither", "-colors", str(colours), "-strip", "-define", "png:exclude-chunks=date,time",
                f"PNG8:{file}"]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"convert: {result.stderr.strip()}")


def multiply(base, wires, file):
    result = subprocess.run(["convert", base, wires, "-compose", "Multiply", "-composite", file],
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"convert: {result.stderr.strip()}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    args = arguments()
    masters = read_lef(args.lef)
    units, die, components, nets, wires = read_def(args.def_file, args.routed is not None)
    kinds = classify(components, masters)
    labels = spread_units(components, masters, nets, kinds)

    # Cell counts by unit: by name, and the unnamed gates joined to it
    named, joined = count_units(kinds, labels)
    gates = sum(1 for kind in kinds.values() if kind == "gate")
    loose = sum(1 for name, kind in kinds.items() if kind == "gate" and name not in labels)
    other = collections.Counter(kind for kind in kinds.values() if not isinstance(kind, int))
    print(f"{'Group':<28}{'named':>8}{'gates':>8}{'total':>8}")
    for index, (label, _, _) in enumerate(UNITS):
        print(f"{label:<28}{named[index]:>8}{joined[index]:>8}{named[index] + joined[index]:>8}")
    print(f"{OTHER_LABEL:<28}{other['other'] + other['fill'] + loose:>24}")
    print(f"{'  of which fill':<28}{other['fill']:>24}")
    print(f"{'  of which loose gates':<28}{loose:>24}")
    print(f"{PAD_LABEL:<28}{other['pad']:>24}")
    print(f"{SRAM_LABEL:<28}{other['sram']:>24}")
    print(f"unnamed gates {gates}, joined to a unit {gates - loose}")
    empty = [label for index, (label, _, _) in enumerate(UNITS) if named[index] == 0]
    if other["pad"] == 0:
        empty.append(PAD_LABEL)
    if other["sram"] == 0:
        empty.append(SRAM_LABEL)
    if empty:
        fail(f"no cell in {', '.join(empty)}")
    if args.cells is None and args.routed is None:
        return

    marks = read_marks(args.marks, components) if args.marks else []
    layout, top, layers, srams = build_layout(units, components, masters, kinds, labels, wires, marks)
    cells = ["other"] + list(range(len(UNITS))) + ["pad", "sram", "mark"]
    entries = [(label, colour) for label, colour, _ in UNITS]
    entries += [(OTHER_LABEL, OTHER_COLOUR), (PAD_LABEL, PAD_COLOUR), (SRAM_LABEL, "sram")]
    if marks:
        entries.append((MARK_LABEL, MARK_COLOUR))
        print(f"picture: {len(marks)} spares ringed")
    view = open_view(layout, top)
    work = args.work or tempfile.mkdtemp(prefix="picture")
    os.makedirs(work, exist_ok=True)

    if args.cells:
        raw = os.path.join(work, "cells_raw.png")
        render(view, layout, layers, cells, die, DIE_PIXELS, raw)
        annotate(raw, srams, die, 1.0, entries, args.colours + (8 if marks else 0), args.cells)
        print(f"picture: {args.cells}")

    if args.routed:
        scale = args.routed_scale
        pixels = int(DIE_PIXELS * scale)
        raw = os.path.join(work, "routed_cells.png")
        render(view, layout, layers, cells, die, pixels, raw)
        metal = os.path.join(work, "routed_wires.png")
        render(view, layout, layers, ["wire"], die, pixels, metal)
        both = os.path.join(work, "routed_raw.png")
        multiply(raw, metal, both)
        annotate(both, srams, die, scale, entries + [(WIRE_LABEL, "wire")], 64, args.routed)
        print(f"picture: {args.routed}, {len(wires)} wire segments")


if __name__ == "__main__":
    main()
