"""Mask layers that differ between two GDS files of one block.

Usage: mask_layers.py BEFORE.gds AFTER.gds TOP

Both files come from the GDS merge of a routed DEF, so the cells' own layouts are the
kit's and the block's wiring lies in the top cell and its via cells. The cells placed in
the top cell, vias aside, are compared by name and placement, and the wiring layer by
layer by the area of its XOR. Layers are named from the flow's layer map. Prints one row
for each layer and exits non-zero if a file cannot be read or a cell placement differs.
"""
import os
import sys

import pya


def read(path, top_name):
    layout = pya.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"mask layers: no cell {top_name} in {path}")
    return layout, top


def layer_names():
    names = {}
    path = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "sg13g2.map")
    for line in open(path):
        words = line.split()
        if len(words) == 4 and not words[0].startswith("#"):
            purpose = {"0": "", "2": " pin", "22": " fill", "4": " obstruction", "25": " label"}.get(words[3], "")
            name = words[0] if words[0] != "NAME" else words[1].split("/")[0]
            names.setdefault((int(words[2]), int(words[3])), name + purpose)
    return names


def wiring(layout, top, index):
    shapes = top.begin_shapes_rec(index)
    shapes.unselect_all_cells()
    shapes.select_cells(top.name)
    shapes.select_cells("VIA*")
    return pya.Region(shapes)


def placements(layout, top):
    found = {}
    for inst in top.each_inst():
        name = layout.cell(inst.cell_index).name
        if name.startswith("VIA"):
            continue
        key = (name, str(inst.trans), inst.size())
        found[key] = found.get(key, 0) + 1
    return found


def main():
    before_path, after_path, top_name = sys.argv[1:4]
    before, before_top = read(before_path, top_name)
    after, after_top = read(after_path, top_name)
    if abs(before.dbu - after.dbu) > 1e-12:
        sys.exit("mask layers: the two files have different database units")

    before_cells = placements(before, before_top)
    after_cells = placements(after, after_top)
    moved = len(set(before_cells.items()) ^ set(after_cells.items()))
    print(f"placements: {sum(before_cells.values())} before, {sum(after_cells.values())} after, "
          f"{moved} that only one file has")

    layers = {}
    for layout, name in ((before, "before"), (after, "after")):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), {})[name] = index

    names = layer_names()
    print(f"{'layer':<22}  {'XOR area um2':>12}")
    changed = []
    for key in sorted(layers):
        region = {}
        for layout, top, name in ((before, before_top, "before"), (after, after_top, "after")):
            index = layers[key].get(name)
            region[name] = wiring(layout, top, index) if index is not None else pya.Region()
        if region["before"].is_empty() and region["after"].is_empty():
            continue
        difference = region["before"] ^ region["after"]
        area = difference.area() * before.dbu * before.dbu
        label = f"{names.get(key, 'layer')} {key[0]}/{key[1]}"
        print(f"{label:<22}  {area:>12.3f}")
        if not difference.is_empty():
            changed.append(label)
    print("layers that differ: " + (", ".join(changed) if changed else "none"))
    if moved:
        sys.exit("mask layers: the cell placements differ")


if __name__ == "__main__":
    main()
