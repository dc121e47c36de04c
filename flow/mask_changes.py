#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mask_changes.py    layers whose shapes differ between two GDS streams
# ----------------------------------------------------------------------------

import argparse
import collections
import re
import sys

import klayout.db as db

# A metal-only change may touch these layers, every datatype of them
METAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
                "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"}


def fail(message):
    print(f"FAIL mask changes: {message}")
    sys.exit(1)


def arguments():
    parser = argparse.ArgumentParser(description="List the layers that differ between two GDS files.")
    parser.add_argument("--base", required=True, help="GDS of the base release")
    parser.add_argument("--new", required=True, help="GDS of the changed release")
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--add", help="bad input: add a box, 'LAYER/DATATYPE X0 Y0 X1 Y1' in um, to the new top cell")
    parser.add_argument("--table", help="write the table of changed layers to this file")
    parser.add_argument("--same", action="store_true", help="every layer must be unchanged, metal too")
    return parser.parse_args()


def layer_names(file):
    names = {}
    try:
        text = open(file).read()
    except OSError as error:
        fail(f"cannot read {file} ({error})")
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>(\d+/\d+)[^<]*</source>", text):
        layer, datatype = (int(value) for value in source.split("/"))
        names[(layer, datatype)] = name
    if not names:
        fail(f"no layer names in {file}")
    return names


def read(file):
    layout = db.Layout()
    try:
        layout.read(file)
    except RuntimeError as error:
        fail(f"cannot read {file} ({error})")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{file} has {len(tops)} top cells")
    return layout, tops[0]


def shapes_key(layout, cell, index):
    return sorted(str(shape) for shape in cell.shapes(index).each())


def main():
    args = arguments()
    names = layer_names(args.layers)
    base, base_top = read(args.base)
    new, new_top = read(args.new)
    if base_top.name != new_top.name:
        fail(f"top cells {base_top.name} and {new_top.name} differ")

    if args.add:
        words = args.add.split()
        layer, datatype = (int(value) for value in words[0].split("/"))
        box = db.DBox(*(float(value) for value in words[1:5]))
        new_top.shapes(new.layer(layer, datatype)).insert(box)

    changed = collections.defaultdict(list)

    def layer_of(layout, index):
        info = layout.get_info(index)
        return (info.layer, info.datatype)

    # Child cells by name: the same shapes on every layer
    new_cells = {cell.name: cell for cell in new.each_cell()}
    for cell in base.each_cell():
        if cell.cell_index() == base_top.cell_index():
            continue
        other = new_cells.get(cell.name)
        if other is None:
            changed[("cell", cell.name)].append("removed")
            continue
        for index in base.layer_indexes():
            key = layer_of(base, index)
            other_index = new.find_layer(*key)
            theirs = shapes_key(new, other, other_index) if other_index is not None else []
            if shapes_key(base, cell, index) != theirs:
                changed[key].append(f"cell {cell.name}")
    base_names = {cell.name for cell in base.each_cell()}
    for name in new_cells:
        if name not in base_names:
            changed[("cell", name)].append("added")

    # Top cell: the same instances, then the XOR of its own shapes by layer
    def instances(layout, top):
        return collections.Counter(
            (layout.cell(instance.cell_index).name, str(instance.cell_inst), 1)
            for instance in top.each_inst())
    base_instances = instances(base, base_top)
    new_instances = instances(new, new_top)
    # Instances that differ change every layer that their cell draws on,
    # such as the tiles of metal fill
    def drawn_layers(layout, name):
        cell = layout.cell(name)
        return {layer_of(layout, index) for index in layout.layer_indexes()
                if not cell.bbox(index).empty()}

    if base_instances != new_instances:
        difference = (base_instances - new_instances) + (new_instances - base_instances)
        counts = collections.Counter()
        for (name, _, _), count in difference.items():
            counts[name] += count
        for name, count in counts.items():
            layout = new if new.cell(name) is not None else base
            for key in drawn_layers(layout, name):
                changed[key].append(f"{count} instances of {name} added or removed")

    keys = {layer_of(base, index) for index in base.layer_indexes()} | \
           {layer_of(new, index) for index in new.layer_indexes()}
    shapes = {}
    for key in sorted(keys):
        base_index = base.find_layer(*key)
        new_index = new.find_layer(*key)
        base_region = db.Region(base_top.shapes(base_index)) if base_index is not None else db.Region()
        new_region = db.Region(new_top.shapes(new_index)) if new_index is not None else db.Region()
        difference = base_region ^ new_region
        if not difference.is_empty():
            changed[key].append(f"top cell, {difference.count()} polygons of XOR")
        shapes[key] = (base_region.count(), new_region.count())

    rows = []
    base_changes = []
    for key, reasons in sorted(changed.items(), key=lambda item: str(item[0])):
        if key[0] == "cell":
            base_changes.append(f"cell {key[1]} {'; '.join(reasons)}")
            continue
        name = names.get(key, f"{key[0]}/{key[1]}")
        mask = name.split(".")[0]
        kind = "metal" if mask in METAL_LAYERS else "base"
        rows.append((name, f"{key[0]}/{key[1]}", kind, "; ".join(reasons)))
        if kind == "base":
            base_changes.append(f"layer {name} ({key[0]}/{key[1]}): {'; '.join(reasons)}")

    lines = [f"{'layer':<22} {'GDS':<8} {'kind':<6} change"]
    lines += [f"{name:<22} {source:<8} {kind:<6} {reason}" for name, source, kind, reason in rows]
    masks = sorted({row[0].split(".")[0] for row in rows})
    lines.append(f"masks changed: {', '.join(masks) if masks else 'none'}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.table:
        with open(args.table, "w") as stream:
            stream.write(text)
    if args.same:
        if rows or base_changes:
            for name, source, _, reason in rows[:10]:
                print(f"FAIL same masks: layer {name} ({source}): {reason[:160]}")
            for change in [change for change in base_changes if change.startswith("cell")][:10]:
                print(f"FAIL same masks: {change}")
            print(f"FAIL same masks: {len(masks)} masks differ")
            sys.exit(1)
        print(f"PASS same masks: no layer differs in {len(keys)} layers")
        return
    if base_changes:
        for change in base_changes[:10]:
            print(f"FAIL mask changes: {change}")
        print(f"FAIL mask changes: {len(base_changes)} changes outside the metal and via layers")
        sys.exit(1)
    print(f"PASS mask changes: {len(masks)} masks changed, all of them metal or via")


if __name__ == "__main__":
    main()
