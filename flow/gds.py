#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds.py    final GDS with cell layouts, seal ring and fill
# ----------------------------------------------------------------------------

import argparse
import sys

import klayout.db as db

# Front-end fill layers of the kit (layer, datatype)
ACTIV_FILL   = (1, 22)
GATPOLY_FILL = (5, 22)

# Fill tile in um: an Activ square with an L of GatPoly beside and above
# it, 1.1 um from it and from the Activ of the next tiles
TILE_PITCH    = 6.2
ACTIV_SIZE    = 3.0
GATPOLY_START = 4.1
GATPOLY_WIDTH = 1.0

# Keep-out of fill around every placed cell, the largest spacing of the
# fill rules (GatPoly filler to NWell and to Activ)
FILL_KEEPOUT = 1.1

# Keep-out of every fill from the seal ring (rule Seal.b)
SEAL_KEEPOUT = 4.9

# Metal fill on the lower metals, whose routing in the logic channels and
# whose empty margins leave them under the kit's densities. Metal4 is
# filled too, because the SRAMs count as empty in the density windows over
# the bank strips. Each layer has its drawn, pin and fill datatypes.
METAL_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50}
METAL_DATATYPES = (0, 2, 22)
TRANS_LAYER = (26, 0)

# Standard cells take metal fill over them. Cells taller than this, the
# macros, pad cells and bond pads, keep their own metal. The fill that the
# DEF carries stands in a cell of its own over the core, which is no cell.
MACRO_HEIGHT = 20.0
DEF_FILL_CELL = "_DEF_FILL"

# Metal tiles in um, largest first: side and pitch, 0.8 um apart, which
# clears the wide-metal spacing of 0.22 um (M1.e and kin). Each size fills
# what the larger ones left. Tiles keep 0.42 um from other metal (rule
# MFil.c) and stay under the largest fill width of 5 um (rule MFil.a2).
METAL_TILES = ((3.5, 4.3), (2.0, 2.8), (1.0, 1.8))
METAL_KEEPOUT = 0.42
TRANS_KEEPOUT = 1.0


def arguments():
    parser = argparse.ArgumentParser(description="Stream the final layout to GDS.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--seal", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--base-fill", help="GDS of a base release whose front-end fill this one keeps")
    return parser.parse_args()


def read_design(args):
    config = db.LEFDEFReaderConfiguration()
    config.map_file = args.map
    config.lef_files = args.lef
    config.macro_layout_files = args.gds
    config.read_lef_with_def = False
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)
    return layout


def check_cells(layout, top):
    """Every placed master must have its drawn layout, not only an abstract."""
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_ghost_cell() or cell.bbox().empty():
            empty.append(cell.name)
    if empty:
        sys.exit(f"gds: cells without layout: {', '.join(sorted(empty)[:10])}")


def add_seal_ring(layout, top, seal_file):
    seal = db.Layout()
    seal.read(seal_file)
    seal_top = seal.top_cell()
    cell = layout.create_cell(seal_top.name)
    cell.copy_tree(seal_top)
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans()))
    return cell


def fill_cell(layout):
    um = 1.0 / layout.dbu
    cell = layout.create_cell("jb2_fill_tile")
    activ = layout.layer(*ACTIV_FILL)
    gatpoly = layout.layer(*GATPOLY_FILL)
    size = int(ACTIV_SIZE * um)
    start = int(GATPOLY_START * um)
    end = int((GATPOLY_START + GATPOLY_WIDTH) * um)
    cell.shapes(activ).insert(db.Box(0, 0, size, size))
    cell.shapes(gatpoly).insert(db.Box(start, 0, end, end))
    cell.shapes(gatpoly).insert(db.Box(0, start, start, end))
    return cell


def seal_inside(layout, seal):
    """The area inside the seal ring, less the ring's keep-out."""
    um = 1.0 / layout.dbu
    edge = layout.find_layer(39, 0)
    ring = db.Region(seal.begin_shapes_rec(edge)).merged()
    return ring.holes().sized(-int(SEAL_KEEPOUT * um))


def placed_boxes(top, seal):
    """Outlines of the placed cells, taken before any fill is added."""
    return [instance.bbox() for instance in top.each_inst()
            if instance.cell.cell_index() != seal.cell_index() and not instance.cell.name.endswith(DEF_FILL_CELL)]


def add_fill(layout, top, boxes, inside):
    """Fill tiles in the free area inside the seal ring, clear of every cell."""
    um = 1.0 / layout.dbu
    keepout = db.Region()
    for box in boxes:
        keepout.insert(box)
    keepout = keepout.sized(int(FILL_KEEPOUT * um))
    free = inside - keepout

    # Each free polygon gets its own origin, so that narrow strips such as
    # the macro halos take as many tiles as fit
    tile = fill_cell(layout)
    pitch = int(TILE_PITCH * um)
    top.fill_region(free, tile.cell_index(), tile.bbox(), db.Vector(pitch, 0), db.Vector(0, pitch), None)
    return sum(instance.cell_inst.size() for instance in top.each_inst()
               if instance.cell.cell_index() == tile.cell_index())


def copy_fill(layout, top, file):
    """The front-end fill tiles of a base release, in its places.

    A metal-only change keeps every base layer, fill among them, while the
    tiles that add_fill places also keep clear of the via cells of the
    routes, which the change moves.
    """
    base = db.Layout()
    base.read(file)
    base_top = base.top_cell()
    tile = fill_cell(layout)
    count = 0
    for instance in base_top.each_inst():
        if instance.cell.name != tile.name:
            continue
        array = instance.cell_inst.dup()
        array.cell_index = tile.cell_index()
        top.insert(array)
        count += array.size()
    if count == 0:
        sys.exit(f"gds: {file} holds no {tile.name} to keep")
    return count


def metal_tile(layout, name, layer, side):
    um = 1.0 / layout.dbu
    cell = layout.create_cell(f"jb2_fill_{name}_{side:g}")
    size = int(side * um)
    cell.shapes(layout.layer(layer, 22)).insert(db.Box(0, 0, size, size))
    return cell


def add_metal_fill(layout, top, boxes, inside):
    """Metal tiles wherever a layer leaves room, outside the macros and pads."""
    um = 1.0 / layout.dbu
    trans = layout.find_layer(*TRANS_LAYER)
    banned = db.Region()
    for box in boxes:
        if box.height() > int(MACRO_HEIGHT * um):
            banned.insert(box)
    if trans is not None:
        banned += db.Region(top.begin_shapes_rec(trans)).sized(int(TRANS_KEEPOUT * um))
    tiles = {}
    for name, layer in METAL_LAYERS.items():
        metal = db.Region()
        for datatype in METAL_DATATYPES:
            index = layout.find_layer(layer, datatype)
            if index is not None:
                metal += db.Region(top.begin_shapes_rec(index))
        room = inside - (banned + metal).sized(int(METAL_KEEPOUT * um))
        for side, pitch in METAL_TILES:
            tile = metal_tile(layout, name, layer, side)
            tiles[tile.cell_index()] = name
            # The footprint holds half the space to the next tile on every
            # side, and the room grows by as much, so that a tile may stand
            # where its body fits and the smaller tiles keep the space too
            step = int(pitch * um)
            half = (step - tile.bbox().width()) // 2
            left = db.Region()
            top.fill_region(room.sized(half), tile.cell_index(), tile.bbox().enlarged(half, half),
                            db.Vector(step, 0), db.Vector(0, step), None, left, db.Vector(0, 0), None)
            room = left.sized(-half)
    counts = dict.fromkeys(METAL_LAYERS, 0)
    for instance in top.each_inst():
        name = tiles.get(instance.cell.cell_index())
        if name is not None:
            counts[name] += instance.cell_inst.size()
    return counts


def main():
    args = arguments()
    layout = read_design(args)
    top = layout.top_cell()
    check_cells(layout, top)
    seal = add_seal_ring(layout, top, args.seal)
    inside = seal_inside(layout, seal)
    boxes = placed_boxes(top, seal)
    if args.base_fill:
        tiles = copy_fill(layout, top, args.base_fill)
    else:
        tiles = add_fill(layout, top, boxes, inside)
    metal = add_metal_fill(layout, top, boxes, inside)
    layout.write(args.out)
    print(f"gds: {top.name} written to {args.out}, seal ring {seal.name}, {tiles} front-end fill tiles")
    for name, count in metal.items():
        print(f"gds: {count} {name} fill tiles")


if __name__ == "__main__":
    main()
