import os
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

def_file = os.environ["CIRE_DEF"]
picture = os.environ["CIRE_PICTURE"]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
lef_files = [
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
    os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_256x16_c2_bm_bist.lef"),
]

# MASTERS
masters = {}
for lef_file in lef_files:
    with open(lef_file) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = masters.setdefault(words[1], {"pins": {}})
            elif words[0] == "CLASS" and "class" not in master:
                master["class"] = words[1]
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION":
                master["pins"][pin] = words[1]

# METAL-ONLY CHANGE
# With CIRE_CHANGE (the change's record of spares), the spares that it uses and the nets
# on their pins are drawn over the rest.
change_cells = set()
if os.environ.get("CIRE_CHANGE"):
    with open(os.environ["CIRE_CHANGE"]) as record:
        next(record)
        change_cells = {line.split("\t")[1] for line in record if line.strip()}
    if not change_cells:
        sys.exit("picture: the change's record lists no spare")

# DEF
# Only the clock nets and the changed nets keep their routing, so the large NETS section
# is read line by line.
statement = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
pin_pair = re.compile(r"\( (\S+) (\S+) \)")
instances = {}
nets = {}
clock_nets = set()
routes = defaultdict(list)
ports = {}
section = None
pending = ""
with open(def_file) as def_text:
    for line in def_text:
        if section is None:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                dbu = int(words[3])
            elif words[0] == "DIEAREA":
                die = [int(word) for word in words if word.lstrip("-").isdigit()]
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            continue
        if line.startswith("END "):
            section = None
            continue
        if section == "COMPONENTS":
            pending += line
            if not line.rstrip().endswith(";"):
                continue
            match = statement.match(pending.replace("\n", " "))
            pending = ""
            if match:
                name, master, x, y, orient = match.groups()
                instances[name.replace("\\", "")] = (master, int(x), int(y), orient)
        elif section == "PINS":
            if line.lstrip().startswith("- "):
                port = line.split()[1]
            match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                ports[port] = (int(match.group(1)), int(match.group(2)))
        elif section == "NETS":
            stripped = line.lstrip()
            if stripped.startswith("- "):
                net = stripped.split()[1].replace("\\", "")
                header = True
                clock = "+ USE CLOCK" in line
                pins = []
                nets[net] = pins
            if header:
                head = stripped.split(" + ")[0] if " + " in stripped else stripped
                if stripped.startswith("+"):
                    head = ""
                pins.extend((inst.replace("\\", ""), pin) for inst, pin in pin_pair.findall(head))
                if " + " in stripped or stripped.startswith("+"):
                    header = False
                    clock = clock or "+ USE CLOCK" in line
            if clock:
                clock_nets.add(net)
            if clock or any(inst in change_cells for inst, _ in pins):
                if "ROUTED" in stripped or stripped.startswith("NEW"):
                    routes[net].append(stripped)

print(f"picture: {len(instances)} instances, {len(nets)} nets, {len(clock_nets)} clock nets")

# CLOCK TREE ABOVE THE LEAVES
# From the clk_core port through buffers, inverters and clock gates, as the compliance
# report traces it. A net that reaches a register clock pin or a macro is a leaf net and
# is not drawn.
sinks = defaultdict(list)
drivers = {}
for net, pins in nets.items():
    for inst, pin in pins:
        if inst == "PIN":
            continue
        master = masters[instances[inst][0]]
        if master["pins"].get(pin) == "OUTPUT":
            drivers[net] = inst
        else:
            sinks[net].append((inst, pin))
outputs = defaultdict(list)
for net, inst in drivers.items():
    outputs[inst].append(net)
root = next(net for net, pins in nets.items() if ("PIN", "clk_core") in pins)
tree_nets = []
queue = [root]
seen = set()
while queue:
    net = queue.pop()
    if net in seen:
        continue
    seen.add(net)
    leaf = False
    for inst, pin in sinks[net]:
        master = masters[instances[inst][0]]
        if master["class"] == "BLOCK" or (pin in ("CLK", "GATE") and "GCLK" not in master["pins"]):
            leaf = True
        else:
            queue.extend(outputs[inst])
    if not leaf:
        tree_nets.append(net)

# UNITS
# Synthesis flattens the design, so only registers, clock gates and macros keep the path
# that names their unit. Every other cell takes the unit that most of its named neighbours
# have, wave by wave outwards from the registers. Clock nets and nets of more than 40 pins
# (resets, scan enable) are not followed. The lanes are split as the floorplan assigns them
# to the two rasterizer slices.
units = [
    ("rasterizer lanes 0-3", "#d62728", r"g_lane\[[0-3]\]"),
    ("rasterizer lanes 4-7", "#ff9896", r"g_lane\[[4-7]\]"),
    ("angle tables", "#aec7e8", r"u_angle_tables"),
    ("event input", "#8c564b", r"u_evt_in"),
    ("accumulation control", "#ff7f0e", r"u_accum"),
    ("bank rotator", "#e6c700", r"u_rotator"),
    ("convolution lanes", "#1f77b4", r"g_conv_lane\[\d+\]"),
    ("post unit", "#17becf", r"u_post"),
    ("RL sequencer", "#9467bd", r"u_rl_seq"),
    ("image output", "#e377c2", r"u_img_out"),
    ("AHB, bridge, registers", "#2ca02c", r"u_ahb|u_cdc_bridge|u_regs|u_core_rst_sync"),
    ("SRAM wrappers", "#404040", r"u_frame_[ab]_bank\d|u_work_bank\d|u_kernel_ram"),
]
filler = re.compile(r"sg13g2_(fill|decap|antenna)")
placed_cells = [name for name, (master, *_) in instances.items()
                if masters[master]["class"] != "BLOCK" and not filler.match(master)]
unit = {}
unknown = set()
for name in placed_cells:
    path = re.split(r"[./]", re.sub(r"^u_cire[./]", "", name), maxsplit=1)
    if len(path) == 2:
        found = [index for index, (_, _, pattern) in enumerate(units) if re.fullmatch(pattern, path[0])]
        if found:
            unit[name] = found[0]
        else:
            unknown.add(path[0])
if unknown:
    sys.exit("picture: no unit for " + " ".join(sorted(unknown)))
named = len(unit)

cell_nets = defaultdict(list)
for net, pins in nets.items():
    if len(pins) > 40 or net in clock_nets:
        continue
    for inst, _ in pins:
        if inst != "PIN":
            cell_nets[inst].append(net)
frontier = list(unit)
while frontier:
    candidates = {neighbour for inst in frontier for net in cell_nets[inst] for neighbour, _ in nets[net]
                  if neighbour in cell_nets and neighbour not in unit}
    found = {}
    for inst in candidates:
        votes = Counter(unit[neighbour] for net in cell_nets[inst] for neighbour, _ in nets[net]
                        if neighbour in unit)
        found[inst] = votes.most_common(1)[0][0]
    unit.update(found)
    frontier = list(found)
print(f"picture: {named} named cells, {len(unit) - named} more by connection, "
      f"{len(placed_cells) - len(unit)} without a unit")

# DRAWING
layout = db.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell(os.environ.get("CIRE_TOP", "cire"))
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("default-font-size", "2")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)


def draw_layer(fill, frame=None, line_width=0):
    index = layout.layer()
    node = lay.LayerPropertiesNode()
    node.source_layer_index = index
    node.source_cellview = 0
    node.fill_color = int((fill or "#000000")[1:], 16)
    node.frame_color = int((frame or fill)[1:], 16)
    node.dither_pattern = 0 if fill else 1
    node.width = line_width
    view.insert_layer(view.end_layers(), node)
    return top.shapes(index)


def cell_box(name):
    master, x, y, orient = instances[name]
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + round(width * dbu), y + round(height * dbu))


def um(value):
    return round(value * dbu)


# CELLS
other_shapes = draw_layer("#b4b4b4")
unit_shapes = [draw_layer(colour) for _, colour, _ in units]
for name in placed_cells:
    shapes = unit_shapes[unit[name]] if name in unit else other_shapes
    shapes.insert(cell_box(name))

# MACROS
macro_shapes = draw_layer("#f2f2f2", "#202020", 2)
text_shapes = draw_layer(None, "#000000")


def label(text, x, y, halign=db.HAlign.HAlignCenter):
    text = db.Text(text, db.Trans(x, y))
    text.halign = halign
    text.valign = db.VAlign.VAlignCenter
    text_shapes.insert(text)


for name, (master, *_) in instances.items():
    if masters[master]["class"] == "BLOCK":
        box = cell_box(name)
        macro_shapes.insert(box)
        short = re.sub(r"^u_cire[./]", "", name)
        short = re.sub(r"u_frame_(a|b)_bank(\d).*", lambda match: match.group(1).upper() + match.group(2), short)
        short = re.sub(r"u_work_bank(\d).*", r"W\1", short)
        short = re.sub(r"u_kernel_ram.*", "K", short)
        label(short, box.center().x, box.center().y)
die_box = db.Box(*die)
draw_layer(None, "#000000", 1).insert(die_box)

# CLOCK
# The trunk and spine buffers are known by the names that the clock tree script gives them.
tree_shapes = draw_layer("#707070")
trunk_shapes = draw_layer("#000000")
point = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")
trunk_nets = 0
trunk_wires = 0
for net in tree_nets:
    driver = drivers.get(net)
    trunk = driver is None or driver.startswith(("clk_trunk_", "clk_spine_"))
    shapes = trunk_shapes if trunk else tree_shapes
    trunk_nets += trunk
    for piece in routes[net]:
        points = []
        x = y = 0
        for word_x, word_y in point.findall(re.sub(r"RECT \([^)]*\)", "", piece)):
            x = x if word_x == "*" else int(word_x)
            y = y if word_y == "*" else int(word_y)
            points.append(db.Point(x, y))
        if len(points) > 1:
            shapes.insert(db.Path(points, um(12 if trunk else 1)))
            trunk_wires += trunk
    if trunk and driver:
        centre = cell_box(driver).center()
        trunk_shapes.insert(db.Box(centre, centre).enlarged(um(18)))
if trunk_wires == 0:
    sys.exit("picture: the clock trunk has no routing")
print(f"picture: {len(tree_nets)} clock nets above the leaves, {trunk_nets} of them trunk and spines")
port_x, port_y = ports["clk_core"]
label("clk_core", port_x, die_box.bottom - um(70), db.HAlign.HAlignLeft)

# CHANGE
change_shapes = draw_layer("#ff00ff")
if change_cells:
    changed_nets = [net for net, pins in nets.items() if any(inst in change_cells for inst, _ in pins)]
    wires = 0
    for net in changed_nets:
        for piece in routes[net]:
            points = []
            x = y = 0
            for word_x, word_y in point.findall(re.sub(r"RECT \([^)]*\)", "", piece)):
                x = x if word_x == "*" else int(word_x)
                y = y if word_y == "*" else int(word_y)
                points.append(db.Point(x, y))
            if len(points) > 1:
                change_shapes.insert(db.Path(points, um(6)))
                wires += 1
    for name in change_cells:
        change_shapes.insert(cell_box(name).enlarged(um(10)))
    if wires == 0:
        sys.exit("picture: the changed nets have no routing")
    print(f"picture: {len(change_cells)} spares of the change and {len(changed_nets)} nets on their pins")

# LEGEND
row = um(118)
left = die_box.right + um(120)
y = die_box.top - row // 2
# A unit with no cells, such as lanes 4 to 7 at four lanes, has no entry.
entries = [(name, shapes) for index, ((name, _, _), shapes) in enumerate(zip(units, unit_shapes))
           if index in unit.values()]
entries += [("clock buffers, other", other_shapes), ("SRAM: A, B frame,", macro_shapes)]
for name, shapes in entries:
    shapes.insert(db.Box(left, y - um(35), left + um(70), y + um(35)))
    label(name, left + um(110), y, db.HAlign.HAlignLeft)
    y -= row
label("W work, K kernel", left + um(110), y + row // 3, db.HAlign.HAlignLeft)
y -= row * 2 // 3
lines = [("clock trunk, spines", trunk_shapes, 12), ("upper clock tree", tree_shapes, 2)]
if change_cells:
    lines.append(("release 2.1 spares, nets", change_shapes, 6))
for name, shapes, width in lines:
    shapes.insert(db.Path([db.Point(left - um(10), y), db.Point(left + um(80), y)], um(width)))
    label(name, left + um(110), y, db.HAlign.HAlignLeft)
    y -= row

view.max_hier()
area = db.Box(die_box.left - um(30), die_box.bottom - um(130), left + um(1250), die_box.top + um(30))
width = 1000
height = round(width * area.height() / area.width())
view.save_image_with_options(picture, width, height, 0, 3, 0, area.to_dtype(layout.dbu), False)
print(f"picture: wrote {picture} ({width} x {height})")
