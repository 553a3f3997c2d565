import ast
import json
import os
import re
import sys
from collections import Counter, defaultdict


def fail(message):
    sys.exit(f"power_breakdown: FAIL {message}")


if len(sys.argv) != 3:
    fail("usage: power_breakdown.py SIGNOFF_RUN ROUTED_DEF")
run, def_file = sys.argv[1:]
report_file = os.path.join(run, "report.json")
table_file = os.path.join(run, "power", "instances.tsv")
picture_file = os.path.join(os.path.dirname(os.path.abspath(__file__)), "picture.py")
kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
lef_files = [
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
    os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_256x16_c2_bm_bist.lef"),
]
for path in [report_file, table_file, def_file, picture_file] + lef_files:
    if not os.path.isfile(path):
        fail(f"missing input {path}")

# A derivative level's top wraps the block in u_cire, whose prefix the unit patterns omit.
def local(name):
    return re.sub(r"^u_cire[./]", "", name)


# SIGN-OFF FIGURES
with open(report_file) as report:
    try:
        figures = json.load(report)["figures"]
    except (ValueError, KeyError) as error:
        fail(f"{report_file} has no figures ({error})")
signoff_groups = ["clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
                  "pad_power_mw", "power_mw"]
missing = [key for key in signoff_groups if key not in figures]
if missing:
    fail(f"{report_file} lacks " + " ".join(missing))

# INSTANCE POWER
header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
power = {}
with open(table_file) as table:
    first = table.readline().rstrip("\n")
    if first != header:
        fail(f"{table_file} line 1 is not the expected header")
    for number, line in enumerate(table, 2):
        fields = line.rstrip("\n").split("\t")
        try:
            if len(fields) != 6 or not fields[0] or not fields[1]:
                raise ValueError("not six fields")
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            fail(f"{table_file} line {number} does not parse: {line.strip()[:120]}")
        if abs(total - internal - switching - leakage) > 1e-6 * abs(total) + 1e-15:
            fail(f"{table_file} line {number}: total is not the sum of its parts")
        if local(fields[0]) in power:
            fail(f"{table_file} line {number}: {fields[0]} appears twice")
        power[local(fields[0])] = (fields[1], total * 1e3)
table_mw = sum(mw for _, mw in power.values())
if abs(table_mw - figures["power_mw"]) > 0.005 * figures["power_mw"]:
    fail(f"instances sum to {table_mw:.2f} mW against power_mw {figures['power_mw']:.2f}")

# PIN DIRECTIONS
directions = defaultdict(dict)
for lef_file in lef_files:
    with open(lef_file) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION":
                directions[master][pin] = words[1]

# DEF
# The NETS section is read line by line, and only the pin list ahead of the first '+' of
# each net is kept.
pin_pair = re.compile(r"\( (\S+) (\S+) \)")
masters = {}
net_pins = {}
declared = {}
ended = False
section = None
net = None
in_head = False
with open(def_file) as def_text:
    for line in def_text:
        stripped = line.lstrip()
        if section is None:
            words = stripped.split()
            if words and words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
                declared[section] = int(words[1])
            ended = ended or words[:2] == ["END", "DESIGN"]
            continue
        if stripped.startswith("END "):
            section = None
            continue
        if section == "COMPONENTS":
            if stripped.startswith("- "):
                words = stripped.split()
                masters[local(words[1].replace("\\", ""))] = words[2]
        elif stripped.startswith("- "):
            net = stripped.split()[1].replace("\\", "")
            net_pins[net] = []
            head = stripped[2 + len(stripped.split()[1]):]
            in_head = True
        elif in_head:
            head = stripped
        else:
            continue
        if section == "NETS" and in_head:
            cut = re.search(r"(^|\s)[+;]", head)
            if cut:
                head = head[:cut.start()]
                in_head = False
            net_pins[net].extend((local(inst.replace("\\", "")), pin) for inst, pin in pin_pair.findall(head))
if not ended or declared.get("COMPONENTS") != len(masters) or declared.get("NETS") != len(net_pins):
    fail(f"{def_file} is incomplete: {len(masters)} components and {len(net_pins)} nets read "
         f"against {declared.get('COMPONENTS')} and {declared.get('NETS')} declared")
unknown_masters = sorted({master for master in masters.values() if master not in directions})
if unknown_masters:
    fail("no LEF for " + " ".join(unknown_masters))

# DEF AGAINST POWER ROWS
physical = re.compile(r"sg13g2_(fill|decap|antenna)")
no_row = [name for name, master in masters.items() if name not in power and not physical.match(master)]
if no_row:
    fail(f"{len(no_row)} instances of the DEF have no power row, such as {no_row[0]}")
not_placed = [name for name in power if name not in masters]
if not_placed:
    fail(f"{len(not_placed)} power rows name no instance of the DEF, such as {not_placed[0]}")
wrong_master = [name for name, master in masters.items() if name in power and power[name][0] != master]
if wrong_master:
    fail(f"{len(wrong_master)} instances differ in cell between the DEF and the power rows")

# CONNECTIVITY
# A net with a port and no cell output is driven by that port.
driver = {}
pins_of = defaultdict(dict)
for net, pins in net_pins.items():
    for inst, pin in pins:
        if inst == "PIN":
            continue
        pins_of[inst][pin] = net
        if directions[masters[inst]].get(pin) == "OUTPUT":
            driver[net] = (inst, pin)
    if net not in driver:
        ports = [pin for inst, pin in pins if inst == "PIN"]
        if ports:
            driver[net] = ("PIN", ports[0])

# CELL KINDS
flop = re.compile(r"sg13g2_(s?dfrbp|sdfbbp|dl[lh])")
clock_gate = re.compile(r"sg13g2_s?lgcp")
buffer = re.compile(r"sg13g2_(buf|inv)_")
sram = re.compile(r"RM_IHPSG13_")
tie_or_fill = re.compile(r"sg13g2_(tie|fill|decap|antenna)")
clock_name = re.compile(r"clk_trunk_|clk_spine_|clkbuf_")


def clock_pin(master):
    if flop.match(master):
        return "GATE_N" if "GATE_N" in directions[master] else "GATE" if "GATE" in directions[master] else "CLK"
    if clock_gate.match(master):
        return "CLK"
    if sram.match(master):
        return "A_CLK"
    return None


# CLOCK ORIGINS
# Each clock pin is traced back through buffers and inverters to a port or a clock gate's
# output; the cells passed on the way are the clock tree.
origin_of_net = {}
tree_cells = set()


def origin(net):
    path = []
    while net not in origin_of_net:
        path.append(net)
        source = driver.get(net)
        if source is None:
            found = ("undriven", net)
            break
        inst, pin = source
        if inst == "PIN":
            found = ("port", pin)
            break
        master = masters[inst]
        if buffer.match(master):
            tree_cells.add(inst)
            net = pins_of[inst].get("A")
            if net is None:
                found = ("undriven", inst)
                break
            continue
        found = ("gate", inst) if clock_gate.match(master) else ("other", inst)
        break
    else:
        found = origin_of_net[net]
    for step in path:
        origin_of_net[step] = found
    return found


sinks = {}
for inst, master in masters.items():
    pin = clock_pin(master)
    if pin is None:
        continue
    net = pins_of[inst].get(pin)
    sinks[inst] = origin(net) if net else ("undriven", inst)


# Spare flops wait with their clock pin tied low for a metal-only change.
spare = re.compile(r"spare_")
tied_spares = {inst for inst, (kind, source) in sinks.items()
               if spare.match(inst) and kind == "other" and tie_or_fill.match(masters[source])}
untraced = [inst for inst, (kind, source) in sinks.items()
            if kind != "gate" and (kind, source) not in (("port", "clk_core"), ("port", "hclk"))
            and inst not in tied_spares]
if untraced:
    fail(f"{len(untraced)} clock pins trace to no clock port or gate, such as {untraced[0]} "
         f"({' '.join(sinks[untraced[0]])})")


def clock_class(inst):
    if inst in tied_spares:
        return "spare, clock tied low"
    kind, source = sinks[inst]
    if kind == "port" and source == "clk_core":
        return "clk_core, free-running"
    if kind == "port" and source == "hclk":
        return "hclk, free-running"
    if kind == "gate":
        gate_kind, gate_source = sinks[source]
        if (gate_kind, gate_source) != ("port", "clk_core"):
            return f"behind a gate fed by {gate_kind} {gate_source}"
        return "clk_core, behind a gate"
    return f"{kind} {source}"


# Clock cells by name, and clock cells that also drive data pins
for inst, master in masters.items():
    if clock_name.match(inst) and buffer.match(master):
        tree_cells.add(inst)
clock_nets = {net for inst in tree_cells for net in pins_of[inst].values()}
mixed = 0
for inst in tree_cells:
    for pin, net in pins_of[inst].items():
        if directions[masters[inst]].get(pin) != "OUTPUT":
            continue
        for sink, sink_pin in net_pins[net]:
            if sink != "PIN" and sink not in tree_cells and sink_pin != clock_pin(masters[sink]):
                mixed += 1
                break


def kind_of(inst):
    master = masters[inst]
    if spare.match(inst):
        return "spare cells and their ties"
    if sram.match(master):
        return "SRAMs"
    if inst in tree_cells:
        return "clock buffers and inverters"
    if clock_gate.match(master):
        return "clock gates"
    if flop.match(master):
        return "flip-flops"
    if tie_or_fill.match(master):
        return "tie and fill"
    return "logic"


# UNITS
# The groups are those of the layout picture, read from its script, with the divider
# ahead of the post unit that holds it. Cells that synthesis left without a path take the
# unit that most of their named neighbours have, wave by wave, as in the picture.
with open(picture_file) as picture:
    tree = ast.parse(picture.read())
picture_units = None
for node in tree.body:
    if isinstance(node, ast.Assign) and any(isinstance(target, ast.Name) and target.id == "units"
                                            for target in node.targets):
        picture_units = ast.literal_eval(node.value)
if not picture_units:
    fail(f"no unit list in {picture_file}")
units = [("divider (u_post.u_divider)", r"u_post\.u_divider")]
units += [(name, pattern) for name, _, pattern in picture_units]
compiled = [re.compile(rf"(?:{pattern})[./]") for _, pattern in units]
SRAM_MACROS = "SRAM macros"
CLOCK_TREE = "clock tree cells"
OTHER = "other, unassigned"
SPARE = "spare cells"

unit = {}
by_name = set()
for inst, master in masters.items():
    if physical.match(master):
        continue
    if spare.match(inst):
        unit[inst] = SPARE
    elif sram.match(master):
        unit[inst] = SRAM_MACROS
    elif inst in tree_cells:
        unit[inst] = CLOCK_TREE
    else:
        for (name, _), pattern in zip(units, compiled):
            if pattern.match(inst):
                unit[inst] = name
                by_name.add(inst)
                break

cell_nets = defaultdict(list)
for net, pins in net_pins.items():
    if len(pins) > 40 or net in clock_nets:
        continue
    for inst, _ in pins:
        if inst != "PIN" and not physical.match(masters[inst]):
            cell_nets[inst].append(net)
voters = {name for name, _ in units}
frontier = list(by_name)
while frontier:
    candidates = {neighbour for inst in frontier for net in cell_nets[inst] for neighbour, _ in net_pins[net]
                  if neighbour in cell_nets and neighbour not in unit}
    found = {}
    for inst in candidates:
        votes = Counter(unit[neighbour] for net in cell_nets[inst] for neighbour, _ in net_pins[net]
                        if unit.get(neighbour) in voters)
        if votes:
            found[inst] = votes.most_common(1)[0][0]
    unit.update(found)
    frontier = list(found)
for inst, master in masters.items():
    if not physical.match(master) and inst not in unit:
        unit[inst] = OTHER

# REPORT
total_mw = table_mw


def mw(names):
    return sum(power[name][1] for name in names)


def print_table(title, columns, rows):
    widths = [max(len(str(row[index])) for row in [columns] + rows) for index in range(len(columns))]
    print()
    print(title)
    for row in [columns] + rows:
        cells = [str(value).ljust(widths[0]) if index == 0 else str(value).rjust(widths[index])
                 for index, value in enumerate(row)]
        print("  " + "  ".join(cells))


def share(value):
    return f"{100 * value / total_mw:.1f}"


print(f"power_breakdown: {len(power)} power rows, {len(masters)} placed instances, {len(net_pins)} nets")
print(f"power_breakdown: instances sum to {table_mw:.2f} mW, sign-off power_mw {figures['power_mw']:.2f}")

# Power by unit
members = defaultdict(list)
for inst, name in unit.items():
    members[name].append(inst)
named_rows = [name for name, _ in units] + [SRAM_MACROS, CLOCK_TREE, SPARE, OTHER]
rows = []
for name in named_rows:
    cells = members[name]
    flops = [inst for inst in cells if flop.match(masters[inst])]
    rows.append([name, len(cells), sum(inst in by_name for inst in cells), len(flops), f"{mw(flops):.2f}",
                 f"{mw(cells):.2f}", share(mw(cells))])
all_flops = [inst for inst in unit if flop.match(masters[inst])]
rows.append(["total", len(unit), len(by_name), len(all_flops), f"{mw(all_flops):.2f}", f"{mw(unit):.2f}",
             share(mw(unit))])
print_table("Power by unit (mW; clock gates stay in their unit, physical cells are left out)",
            ["unit", "cells", "named", "flops", "flops mW", "mW", "%"], rows)

# Power by kind
kind_members = defaultdict(list)
for inst in power:
    kind_members[kind_of(inst)].append(inst)
kinds = ["clock buffers and inverters", "clock gates", "flip-flops", "logic", "SRAMs", "tie and fill",
         "spare cells and their ties"]
rows = [[kind, len(kind_members[kind]), f"{mw(kind_members[kind]):.2f}", share(mw(kind_members[kind]))]
        for kind in kinds]
rows.append(["total", len(power), f"{total_mw:.2f}", "100.0"])
print_table("Power by kind (mW, from the instance rows)", ["kind", "cells", "mW", "%"], rows)
rows = [[key.replace("_power_mw", "").replace("power_mw", "total"), f"{figures[key]:.2f}",
         f"{100 * figures[key] / figures['power_mw']:.1f}"] for key in signoff_groups]
print_table("Power by sign-off's own groups (mW)", ["group", "mW", "%"], rows)
print("  Sign-off forms these groups, its clock group included, by its own rules, so they and")
print("  the kinds above are two different partitions of the same cells.")
clock_mw = mw(kind_members["clock buffers and inverters"]) + mw(kind_members["clock gates"])
print(f"  Here clock buffers, inverters and gates come to {clock_mw:.2f} mW against its clock group's "
      f"{figures['clock_power_mw']:.2f} mW.")
print(f"  {len(tree_cells)} buffers and inverters are on clock paths, {mixed} of them also drive data pins.")

# Flops by clock
# A table word is a register whose own name holds 'table' (row, column and Gaussian tables).
# The angle tables' unit name holds it too, so a match on the whole path also takes in that
# unit's pipeline and write registers.
table_flop = re.compile(r"table[^.]*$")
flops = [inst for inst, master in masters.items() if flop.match(master)]
classes = defaultdict(list)
for inst in flops:
    classes[clock_class(inst)].append(inst)
rows = []
for name in sorted(classes, key=lambda name: -len(classes[name])):
    members_of_class = classes[name]
    tables = [inst for inst in members_of_class if table_flop.search(inst)]
    rows.append([name, len(members_of_class), f"{mw(members_of_class):.2f}", len(tables), f"{mw(tables):.2f}"])
tables = [inst for inst in flops if table_flop.search(inst)]
rows.append(["total", len(flops), f"{mw(flops):.2f}", len(tables), f"{mw(tables):.2f}"])
print_table("Flip-flops by clock (mW)", ["clock", "flops", "mW", "table words", "table mW"], rows)
whole_path = [inst for inst in flops if "table" in inst]
others = [inst for inst in whole_path if not table_flop.search(inst)]
print(f"  {len(whole_path)} flops hold 'table' anywhere in their name ({mw(whole_path):.2f} mW), "
      f"{len(others)} of them other registers of the angle tables ({mw(others):.2f} mW)")

gates = defaultdict(list)
for inst in flops:
    kind, source = sinks[inst]
    if kind == "gate":
        gates[re.sub(r"\[\d+\]", "[*]", source).removesuffix(".u_cell")].append(inst)
rows = [[group, len({sinks[inst][1] for inst in gates[group]}), len(gates[group]), f"{mw(gates[group]):.2f}"]
        for group in sorted(gates)]
print_table("Flip-flops behind clock gates, by gate group (mW)", ["gate group", "gates", "flops", "flops mW"], rows)

macros = Counter(clock_class(inst) for inst, master in masters.items() if sram.match(master))
print("  SRAM clock pins: " + ", ".join(f"{count} {name}" for name, count in sorted(macros.items())))


# Clock buffers whose whole fan-out is clock pins of the given flops
def own_clock_buffers(selected):
    selected = set(selected)
    found = set()
    changed = True
    while changed:
        changed = False
        for inst in tree_cells - found:
            loads = [(load, load_pin) for pin, net in pins_of[inst].items()
                     if directions[masters[inst]].get(pin) == "OUTPUT"
                     for load, load_pin in net_pins[net] if load != inst]
            if loads and all(load in found or (load in selected and load_pin == clock_pin(masters[load]))
                             for load, load_pin in loads):
                found.add(inst)
                changed = True
    return found


rows = []
for name, pattern in [("divider (u_post.u_divider)", r"u_post\.u_divider\."),
                      ("post unit without the divider", r"u_post\.(?!u_divider\.)")]:
    selected = [inst for inst in flops if re.match(pattern, inst)]
    for clock in sorted({clock_class(inst) for inst in selected}):
        in_class = [inst for inst in selected if clock_class(inst) == clock]
        buffers = own_clock_buffers(in_class)
        rows.append([name, clock, len(in_class), f"{mw(in_class):.2f}", len(buffers), f"{mw(buffers):.2f}"])
print_table("Divider and post-unit flip-flops and the clock buffers that drive only them (mW)",
            ["unit", "clock", "flops", "mW", "buffers", "buffers mW"], rows)

# Table words and their own fan-in
# A cell belongs to the tables' fan-in when every pin that it drives is a table word's D
# input or another such cell. The walk stops at flops, macros, ports and the clock tree.
exclusive = set()
table_set = set(tables)
queue = list(tables)
while queue:
    inst = queue.pop()
    for pin, net in pins_of[inst].items():
        if directions[masters[inst]].get(pin) == "OUTPUT" or pin == clock_pin(masters[inst]):
            continue
        source = driver.get(net)
        if source is None or source[0] == "PIN":
            continue
        cell = source[0]
        if cell in exclusive or cell in table_set or flop.match(masters[cell]) or sram.match(masters[cell]):
            continue
        if cell in tree_cells or clock_gate.match(masters[cell]):
            continue
        loads = [(load, load_pin) for out_pin, out_net in pins_of[cell].items()
                 if directions[masters[cell]].get(out_pin) == "OUTPUT"
                 for load, load_pin in net_pins[out_net] if load != cell]
        if loads and all(load in exclusive or (load in table_set and load_pin == "D") for load, load_pin in loads):
            exclusive.add(cell)
            queue.append(cell)

table_clock = own_clock_buffers(tables)
by_master = Counter(masters[inst] for inst in exclusive)
print_table("Table words and the cells that serve only them (mW)", ["group", "cells", "mW", "%"],
            [["table word flip-flops", len(tables), f"{mw(tables):.2f}", share(mw(tables))],
             ["cells that feed only their D pins", len(exclusive), f"{mw(exclusive):.2f}", share(mw(exclusive))],
             ["clock buffers that drive only them", len(table_clock), f"{mw(table_clock):.2f}",
              share(mw(table_clock))]])
print("  fan-in cells: " + ", ".join(f"{count} {master}" for master, count in by_master.most_common(8)))
free = classes["clk_core, free-running"]
free_tables = [inst for inst in free if table_flop.search(inst)]
if free:
    print(f"  table words are {100 * len(free_tables) / len(free):.1f}% of the flops on the free-running clk_core "
          f"and {100 * len(tables) / len(flops):.1f}% of all flops")
