import os
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

def_file = os.environ["CIRE_DEF"]
report_file = os.environ["CIRE_CONGESTION"]
picture = os.environ["CIRE_PICTURE"]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
lef_files = [
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
    os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_256x16_c2_bm_bist.lef"),
]
bin_size = 20.0  # um, cell density
mark_size = 16.0  # um, smallest drawn gcell
tile_size = 100.0  # um, summary

# MASTERS
masters = {}
for lef_file in lef_files:
    with open(lef_file) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = masters.setdefault(words[1], {})
            elif words[0] == "CLASS" and "class" not in master:
                master["class"] = words[1]
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))

# CONGESTION REPORT
# Every entry is four lines in a fixed order. A line that does not fit stops the script,
# because a skipped line would leave an overflow out of the picture without notice.
entry_lines = [
    re.compile(r"violation type: (Horizontal|Vertical) congestion"),
    re.compile(r"\tsrcs:(?: \S+:\S+)* ?"),
    re.compile(r"\tcomment: capacity:\d+ usage:\d+ congestion:\d+"),
    re.compile(r"\tbbox = \((-?\d+\.?\d*), (-?\d+\.?\d*)\) - \((-?\d+\.?\d*), (-?\d+\.?\d*)\) on Layer \S+"),
]
overflows = []
step = -1
with open(report_file) as report:
    for number, line in enumerate(report, 1):
        line = line.rstrip("\n")
        step = (number - 1) % len(entry_lines)
        match = entry_lines[step].fullmatch(line)
        if not match:
            sys.exit(f"congestion_picture: {report_file} line {number} does not parse: {line!r}")
        if step == 0:
            direction = match.group(1)
        elif step == 3:
            left, bottom, right, top = (float(value) for value in match.groups())
            if right <= left or top <= bottom:
                sys.exit(f"congestion_picture: {report_file} line {number} has an empty box: {line!r}")
            overflows.append((direction, left, bottom, right, top))
if step not in (-1, len(entry_lines) - 1):
    sys.exit(f"congestion_picture: {report_file} ends inside an entry")

# DEF
# Only the header and the COMPONENTS section are needed, so reading stops at its end.
statement = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
instances = {}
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
            elif words[0] == "COMPONENTS":
                section = words[0]
            continue
        if line.startswith("END COMPONENTS"):
            break
        pending += line
        if not line.rstrip().endswith(";"):
            continue
        match = statement.match(pending.replace("\n", " "))
        if not match:
            sys.exit(f"congestion_picture: component not placed in {def_file}: {pending.strip()}")
        pending = ""
        name, master, x, y, orient = match.groups()
        if master not in masters:
            sys.exit(f"congestion_picture: no LEF size for {master}")
        instances[name.replace("\\", "")] = (master, int(x), int(y), orient)
if not instances:
    sys.exit(f"congestion_picture: {def_file} has no placed components")

die_box = db.Box(*die)
for _, left, bottom, right, top in overflows:
    gcell = db.DBox(left, bottom, right, top)
    if not die_box.to_dtype(1.0 / dbu).contains(gcell.center()):
        sys.exit(f"congestion_picture: gcell {gcell} of the report lies outside the die of {def_file}")

# DRAWING
layout = db.Layout()
layout.dbu = 1.0 / dbu
top_cell = layout.create_cell(os.environ.get("CIRE_TOP", "cire"))
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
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
    return top_cell.shapes(index)


def um(value):
    return round(value * dbu)


def cell_box(name):
    master, x, y, orient = instances[name]
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + um(width), y + um(height))


# CELL DENSITY
# Each cell counts in the bin of its centre. Cells are a few um wide against 20 um bins,
# so the error at bin edges is small.
filler = re.compile(r"sg13g2_(fill|decap|antenna)")
cell_area = defaultdict(float)
for name, (master, *_) in instances.items():
    if masters[master]["class"] == "BLOCK" or filler.match(master):
        continue
    centre = cell_box(name).center()
    width, height = masters[master]["size"]
    cell_area[(int(centre.x // um(bin_size)), int(centre.y // um(bin_size)))] += width * height
density_levels = [
    (0.00, "#f1f4f8", "under 25 %"),
    (0.25, "#e0e7ef", "25 to 50 %"),
    (0.50, "#c9d5e3", "50 to 75 %"),
    (0.75, "#adbfd3", "75 % and over"),
]
density_shapes = [draw_layer(colour) for _, colour, _ in density_levels]
for (column, row), area in cell_area.items():
    density = area / (bin_size * bin_size)
    level = max(index for index, (floor, _, _) in enumerate(density_levels) if density >= floor)
    density_shapes[level].insert(db.Box(column * um(bin_size), row * um(bin_size),
                                        (column + 1) * um(bin_size), (row + 1) * um(bin_size)) & die_box)

# MACROS
macro_shapes = draw_layer("#c8c8c8", "#404040", 1)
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
        short = re.sub(r"[./]u_mem$", "", short)
        label(short, box.center().x, box.center().y)
draw_layer(None, "#000000", 1).insert(die_box)

# OVERFLOW
# A gcell is a few pixels wide at this scale, so each is drawn as a square of at least
# mark_size around its centre. Horizontal marks are drawn over vertical ones, because
# they are usually fewer.
overflow_shapes = {
    "Vertical": draw_layer("#b00000", "#600000", 1),
    "Horizontal": draw_layer("#ff8080", "#c00000", 1),
}
tiles = Counter()
for direction, left, bottom, right, top in overflows:
    gcell = db.Box(um(left), um(bottom), um(right), um(top))
    grow_x = max(0, (um(mark_size) - gcell.width()) // 2)
    grow_y = max(0, (um(mark_size) - gcell.height()) // 2)
    overflow_shapes[direction].insert(gcell.enlarged(grow_x, grow_y))
    centre = gcell.center()
    tiles[(int(centre.x // um(tile_size)), int(centre.y // um(tile_size)))] += 1
horizontal = sum(1 for direction, *_ in overflows if direction == "Horizontal")
vertical = len(overflows) - horizontal

# LEGEND
row = um(110)
left = die_box.right + um(110)
y = die_box.top - row // 2
label(f"{top_cell.name}  {os.path.basename(report_file)}", left - um(10), y, db.HAlign.HAlignLeft)
y -= row * 3 // 2
entries = [
    (f"horizontal overflow ({horizontal})", overflow_shapes["Horizontal"]),
    (f"vertical overflow ({vertical})", overflow_shapes["Vertical"]),
    ("SRAM: A, B frame,", macro_shapes),
]
for name, shapes in entries:
    shapes.insert(db.Box(left, y - um(35), left + um(70), y + um(35)))
    label(name, left + um(110), y, db.HAlign.HAlignLeft)
    y -= row
label("W work, K kernel", left + um(110), y + row // 3, db.HAlign.HAlignLeft)
y -= row
label(f"cell area per {bin_size:g} um bin", left - um(10), y, db.HAlign.HAlignLeft)
y -= row
for (_, _, name), shapes in zip(density_levels, density_shapes):
    shapes.insert(db.Box(left, y - um(35), left + um(70), y + um(35)))
    label(name, left + um(110), y, db.HAlign.HAlignLeft)
    y -= row

view.max_hier()
area = db.Box(die_box.left - um(30), die_box.bottom - um(30), left + um(1150), die_box.top + um(30))
width = 1200
height = round(width * area.height() / area.width())
view.save_image_with_options(picture, width, height, 0, 3, 0, area.to_dtype(layout.dbu), False)

# SUMMARY
worst = ", ".join(f"({column * tile_size:g}, {row * tile_size:g}) {count}"
                  for (column, row), count in tiles.most_common(5))
print(f"congestion_picture: {len(overflows)} entries, {horizontal} horizontal, {vertical} vertical, "
      f"worst {tile_size:g} um tiles at lower left (um): {worst or 'none'}; wrote {picture} ({width} x {height})")
