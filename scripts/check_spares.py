import math
import os
import re
import sys
from collections import Counter, defaultdict

PIN_LAYER = "Metal1"
CUT_LAYER = "Via1"
LANDING_LAYER = "Metal2"
SPARE_NAME = re.compile(r"(spare_.+)_\d+$")
TIE_NAME = re.compile(r"(spare_.+)_tie\d+$")
BUCKET_MICRONS = 10
ORIENTATIONS = ("N", "S", "FN", "FS", "E", "W", "FE", "FW")
SECTIONS = ("PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS",
            "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS")
COUNTED_SECTIONS = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "FILLS", "SPECIALNETS", "NETS")
SHAPE_SECTIONS = ("PINS", "BLOCKAGES", "FILLS", "SPECIALNETS", "NETS")
KIND_LABELS = {"net": "routed wires", "via": "vias", "special": "special nets", "pin": "block pins",
               "cell": "cells", "blockage": "blockages", "fill": "fills"}


class CheckError(Exception):
    pass


# GEOMETRY

def normalized(x1, y1, x2, y2):
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def oriented(rect, orientation):
    x1, y1, x2, y2 = rect
    if orientation == "N":
        return rect
    if orientation == "S":
        return (-x2, -y2, -x1, -y1)
    if orientation == "FN":
        return (-x2, y1, -x1, y2)
    if orientation == "FS":
        return (x1, -y2, x2, -y1)
    raise CheckError(f"orientation {orientation} is not supported")


def shifted(rect, dx, dy):
    return (rect[0] + dx, rect[1] + dy, rect[2] + dx, rect[3] + dy)


def touching(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def wire_rect(start, end, half_width, extension):
    (x1, y1, start_extension), (x2, y2, end_extension) = start, end
    if start_extension is None:
        start_extension = extension
    if end_extension is None:
        end_extension = extension
    if (x1, y1) > (x2, y2):
        x1, y1, start_extension, x2, y2, end_extension = x2, y2, end_extension, x1, y1, start_extension
    if y1 == y2:
        return (x1 - start_extension, y1 - half_width, x2 + end_extension, y1 + half_width)
    if x1 == x2:
        return (x1 - half_width, y1 - start_extension, x1 + half_width, y2 + end_extension)
    raise CheckError(f"diagonal wire from ({x1} {y1}) to ({x2} {y2})")


def via_rule_shapes(parameters):
    cut_x, cut_y = parameters["CUTSIZE"]
    bottom, cut, top = parameters["LAYERS"]
    spacing_x, spacing_y = parameters["CUTSPACING"]
    bottom_x, bottom_y, top_x, top_y = parameters["ENCLOSURE"]
    rows, columns = parameters.get("ROWCOL", (1, 1))
    origin_x, origin_y = parameters.get("ORIGIN", (0, 0))
    bottom_dx, bottom_dy, top_dx, top_dy = parameters.get("OFFSET", (0, 0, 0, 0))
    half_x = (columns * cut_x + (columns - 1) * spacing_x) / 2
    half_y = (rows * cut_y + (rows - 1) * spacing_y) / 2
    shapes = [(cut, (origin_x - half_x, origin_y - half_y, origin_x + half_x, origin_y + half_y))]
    for layer, enclosure_x, enclosure_y, dx, dy in ((bottom, bottom_x, bottom_y, bottom_dx, bottom_dy),
                                                   (top, top_x, top_y, top_dx, top_dy)):
        centre_x, centre_y = origin_x + dx, origin_y + dy
        shapes.append((layer, (centre_x - half_x - enclosure_x, centre_y - half_y - enclosure_y,
                               centre_x + half_x + enclosure_x, centre_y + half_y + enclosure_y)))
    return shapes


# LEF READER

class Lef:
    def __init__(self, path):
        self.path = path
        self.tokens = []
        try:
            with open(path) as lef:
                for line in lef:
                    self.tokens.extend(line.split("#", 1)[0].split())
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error.strerror}")
        self.index = 0

    def done(self):
        return self.index >= len(self.tokens)

    def next(self):
        if self.done():
            raise CheckError(f"{self.path}: unexpected end of file")
        self.index += 1
        return self.tokens[self.index - 1]

    def peek(self):
        if self.done():
            raise CheckError(f"{self.path}: unexpected end of file")
        return self.tokens[self.index]

    def statement(self):
        words = []
        while True:
            token = self.next()
            if token == ";":
                return words
            words.append(token)

    def closes(self, token, name):
        if token.upper() == "END" and self.peek() == name:
            self.index += 1
            return True
        return False

    def skip_block(self, name):
        while not self.closes(self.next(), name):
            pass

    def shapes(self, owner):
        shapes = []
        layer = None
        while True:
            token = self.next()
            if token.upper() == "END":
                return shapes
            words = self.statement()
            keyword = token.upper()
            if keyword == "LAYER":
                layer = words[0]
            elif keyword == "RECT":
                if words[0] == "MASK":
                    words = words[2:]
                if len(words) != 4:
                    raise CheckError(f"{self.path}: {owner}: RECT form not supported")
                shapes.append((layer, normalized(*(float(word) for word in words))))
            elif keyword in ("POLYGON", "VIA", "PATH"):
                shapes.append((layer, keyword))


def read_technology(path):
    lef = Lef(path)
    technology = {"units": None, "grid": None, "layers": {}, "vias": {}}
    while not lef.done():
        token = lef.next()
        keyword = token.upper()
        if keyword == "END":
            break
        if keyword in ("UNITS", "PROPERTYDEFINITIONS"):
            while lef.peek().upper() != "END":
                words = lef.statement()
                if words[:2] == ["DATABASE", "MICRONS"]:
                    technology["units"] = int(words[2])
            lef.next()
            lef.next()
        elif keyword == "LAYER":
            name = lef.next()
            layer = {"type": None, "width": None, "spacing": [], "table": None}
            while True:
                head = lef.next()
                if lef.closes(head, name):
                    break
                words = lef.statement()
                if head == "TYPE":
                    layer["type"] = words[0]
                elif head == "WIDTH":
                    layer["width"] = float(words[0])
                elif head == "SPACING" and len(words) == 1:
                    layer["spacing"].append(float(words[0]))
                elif head == "SPACINGTABLE" and words[0] == "PARALLELRUNLENGTH":
                    layer["table"] = spacing_table(words[1:], path, name)
            technology["layers"][name] = layer
        elif keyword == "VIA":
            name = lef.next()
            if lef.peek().upper() == "DEFAULT":
                lef.next()
            technology["vias"][name] = read_lef_via(lef, name)
        elif keyword in ("VIARULE", "SITE", "NONDEFAULTRULE", "MACRO"):
            lef.skip_block(lef.next())
        elif keyword == "MANUFACTURINGGRID":
            technology["grid"] = float(lef.statement()[0])
        else:
            lef.statement()
    if technology["units"] is None:
        raise CheckError(f"{path}: no UNITS DATABASE MICRONS")
    for name in (PIN_LAYER, CUT_LAYER, LANDING_LAYER):
        if name not in technology["layers"]:
            raise CheckError(f"{path}: no LAYER {name}")
    landing = technology["layers"][LANDING_LAYER]
    if landing["width"] is None or (landing["table"] is None and not landing["spacing"]):
        raise CheckError(f"{path}: {LANDING_LAYER} has no WIDTH or no SPACING")
    return technology


def read_lef_via(lef, name):
    parameters = {}
    shapes = []
    layer = None
    while True:
        token = lef.next()
        if lef.closes(token, name):
            break
        words = lef.statement()
        keyword = token.upper()
        if keyword == "LAYER":
            layer = words[0]
        elif keyword == "RECT":
            if words[0] == "MASK":
                words = words[2:]
            shapes.append((layer, normalized(*(float(word) for word in words))))
        elif keyword == "POLYGON":
            shapes.append((layer, "POLYGON"))
        elif keyword in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"):
            parameters[keyword] = [float(word) for word in words]
        elif keyword == "LAYERS":
            parameters[keyword] = words
        elif keyword == "VIARULE":
            parameters[keyword] = words
    if "VIARULE" in parameters:
        if "ROWCOL" in parameters:
            parameters["ROWCOL"] = [int(value) for value in parameters["ROWCOL"]]
        shapes = via_rule_shapes(parameters)
    return shapes


def spacing_table(words, path, layer):
    lengths = []
    index = 0
    while index < len(words) and words[index] != "WIDTH":
        lengths.append(float(words[index]))
        index += 1
    rows = []
    while index < len(words):
        values = words[index + 1:index + 2 + len(lengths)]
        if words[index] != "WIDTH" or len(values) != len(lengths) + 1:
            raise CheckError(f"{path}: {layer}: cannot read SPACINGTABLE")
        rows.append((float(values[0]), [float(value) for value in values[1:]]))
        index += 2 + len(lengths)
    if not lengths or not rows:
        raise CheckError(f"{path}: {layer}: empty SPACINGTABLE")
    return lengths, rows


def read_cells(path):
    lef = Lef(path)
    cells = {}
    while not lef.done():
        keyword = lef.next().upper()
        if keyword == "END":
            break
        if keyword == "MACRO":
            name = lef.next()
            cells[name] = read_macro(lef, name)
        elif keyword == "PROPERTYDEFINITIONS":
            lef.skip_block(keyword)
        elif keyword in ("SITE", "LAYER", "VIA", "VIARULE"):
            lef.skip_block(lef.next())
        else:
            lef.statement()
    if not cells:
        raise CheckError(f"{path}: no MACRO")
    return cells


def read_macro(lef, name):
    macro = {"size": None, "origin": (0.0, 0.0), "pins": {}, "obstructions": []}
    while True:
        token = lef.next()
        if lef.closes(token, name):
            break
        if token == "PIN":
            pin_name = lef.next()
            pin = {"use": "SIGNAL", "shapes": []}
            while True:
                head = lef.next()
                if lef.closes(head, pin_name):
                    break
                if head == "PORT":
                    pin["shapes"].extend(lef.shapes(f"{name} {pin_name}"))
                    continue
                words = lef.statement()
                if head == "USE":
                    pin["use"] = words[0]
            macro["pins"][pin_name] = pin
        elif token == "OBS":
            macro["obstructions"] = lef.shapes(f"{name} OBS")
        else:
            words = lef.statement()
            if token == "SIZE":
                macro["size"] = (float(words[0]), float(words[2]))
            elif token == "ORIGIN":
                macro["origin"] = (float(words[0]), float(words[1]))
    if macro["size"] is None:
        raise CheckError(f"{lef.path}: MACRO {name} has no SIZE")
    return macro


# DESIGN READER

class Design:
    def __init__(self, path, technology, cells):
        self.path = path
        self.technology = technology
        self.cells = cells
        self.units = None
        self.tracks = []
        self.vias = {}
        self.rules = {}
        self.spares = {}
        self.ties = defaultdict(int)
        self.metal2_instances = []
        self.unread_macros = Counter()
        self.pin_nets = {}
        self.net_metal1 = defaultdict(list)
        self.windows = []
        self.grid = defaultdict(list)
        self.hits = defaultdict(list)
        self.shape_counts = Counter()
        self.sections_done = set()
        self.statement_counts = Counter()
        self.declared = {}
        self.metal2_macros = {name for name, macro in cells.items()
                              if any(layer == LANDING_LAYER for layer, rect in macro["obstructions"])
                              or any(layer == LANDING_LAYER for pin in macro["pins"].values() for layer, rect in pin["shapes"])}

    # STREAMING

    def read(self):
        handlers = {"VIAS": self.read_via, "NONDEFAULTRULES": self.read_rule, "COMPONENTS": self.read_component,
                    "PINS": self.read_block_pin, "BLOCKAGES": self.read_blockage, "FILLS": self.read_fill,
                    "SPECIALNETS": self.read_special_net, "NETS": self.read_net}
        section = None
        pending = []
        finished = False
        try:
            design_file = open(self.path)
        except OSError as error:
            raise CheckError(f"cannot read {self.path}: {error.strerror}")
        with design_file:
            for line in design_file:
                tokens = line.split()
                if not tokens or tokens[0].startswith("#"):
                    continue
                if section is None and not pending:
                    if tokens[0] in SECTIONS:
                        section = tokens[0]
                        self.begin(section, tokens)
                        continue
                    if tokens[:2] == ["END", "DESIGN"]:
                        finished = True
                        break
                if section is not None and not pending and tokens[0] == "END":
                    if tokens[1:2] != [section]:
                        raise CheckError(f"{self.path}: {section} closed by '{line.strip()}'")
                    self.end(section)
                    section = None
                    continue
                if ";" not in tokens:
                    pending.extend(tokens)
                    continue
                if tokens[-1] == ";" and tokens.count(";") == 1:
                    if pending:
                        pending.extend(tokens)
                        statements = [pending]
                        pending = []
                    else:
                        statements = [tokens]
                else:
                    pending.extend(tokens)
                    statements = []
                    while ";" in pending:
                        cut = pending.index(";") + 1
                        statements.append(pending[:cut])
                        pending = pending[cut:]
                for statement in statements:
                    if section is None:
                        self.read_header(statement)
                        continue
                    if statement[0] != "-":
                        raise CheckError(f"{self.path}: {section}: statement starts with '{statement[0]}'")
                    self.statement_counts[section] += 1
                    handler = handlers.get(section)
                    if handler:
                        handler(statement)
        if not finished or section is not None or pending:
            raise CheckError(f"{self.path}: file ends before END DESIGN")
        for required in ("COMPONENTS", "NETS"):
            if required not in self.sections_done:
                raise CheckError(f"{self.path}: no {required} section")

    def begin(self, section, tokens):
        if section in self.sections_done:
            raise CheckError(f"{self.path}: {section} appears twice")
        if section in COUNTED_SECTIONS:
            if len(tokens) < 2 or not tokens[1].isdigit():
                raise CheckError(f"{self.path}: {section} has no count")
            self.declared[section] = int(tokens[1])
        if section in SHAPE_SECTIONS and "COMPONENTS" not in self.sections_done:
            raise CheckError(f"{self.path}: {section} comes before COMPONENTS")
        if section in ("COMPONENTS",) + SHAPE_SECTIONS and self.units is None:
            raise CheckError(f"{self.path}: no UNITS DISTANCE MICRONS before {section}")

    def end(self, section):
        if section in self.declared and self.statement_counts[section] != self.declared[section]:
            raise CheckError(f"{self.path}: {section} declares {self.declared[section]} entries and holds {self.statement_counts[section]}")
        self.sections_done.add(section)
        if section == "COMPONENTS":
            self.build_windows()
            self.add_cell_shapes()

    def read_header(self, tokens):
        if tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            self.units = int(tokens[3])
            self.setup_technology()
        elif tokens[0] == "TRACKS" and tokens[1] == "X" and "LAYER" in tokens:
            layers = tokens[tokens.index("LAYER") + 1:-1]
            if LANDING_LAYER in layers:
                start, count, step = int(tokens[2]), int(tokens[4]), int(tokens[6])
                if tokens[3] != "DO" or tokens[5] != "STEP" or count < 1:
                    raise CheckError(f"{self.path}: cannot read '{' '.join(tokens)}'")
                self.tracks.append((start, count, step))

    # TECHNOLOGY IN DESIGN UNITS

    def scaled(self, value):
        return round(value * self.units)

    def setup_technology(self):
        technology = self.technology
        if self.units > technology["units"]:
            raise CheckError(f"{self.path}: {self.units} units per micron, more than the technology's {technology['units']}")
        landing = technology["layers"][LANDING_LAYER]
        self.wire_width = self.scaled(landing["width"])
        if landing["table"]:
            lengths, rows = landing["table"]
            self.spacing_lengths = [self.scaled(value) for value in lengths]
            self.spacing_rows = [(self.scaled(width), [self.scaled(value) for value in values]) for width, values in rows]
        else:
            self.spacing_lengths = [0]
            self.spacing_rows = [(0, [self.scaled(max(landing["spacing"]))])]
        self.margin = max(max(values) for width, values in self.spacing_rows)
        self.step = self.scaled(technology["grid"]) if technology["grid"] else 1
        self.bucket = BUCKET_MICRONS * self.units
        self.routing_layers = {name for name, layer in technology["layers"].items() if layer["type"] == "ROUTING"}
        for name, shapes in technology["vias"].items():
            self.vias[name] = self.via_entry(name, [(layer, rect if isinstance(rect, str) else tuple(self.scaled(value) for value in rect))
                                                    for layer, rect in shapes])
        self.landing_vias = self.select_landing_vias()

    def via_entry(self, name, shapes):
        entry = {"layers": [], "metal1": [], "metal2": []}
        for layer, rect in shapes:
            if isinstance(rect, str):
                if layer in (PIN_LAYER, LANDING_LAYER):
                    raise CheckError(f"via {name}: {rect} on {layer} is not supported")
                continue
            if layer in self.routing_layers and layer not in entry["layers"]:
                entry["layers"].append(layer)
            if layer == PIN_LAYER:
                entry["metal1"].append(rect)
            elif layer == LANDING_LAYER:
                entry["metal2"].append(rect)
        return entry

    def select_landing_vias(self):
        candidates = []
        for name, shapes in sorted(self.technology["vias"].items()):
            layers = Counter(layer for layer, rect in shapes)
            if layers != Counter({PIN_LAYER: 1, CUT_LAYER: 1, LANDING_LAYER: 1}):
                continue
            entry = self.vias[name]
            candidates.append((name, entry["metal1"][0], entry["metal2"][0]))

        # Drop a via whose Metal1 and Metal2 shapes both contain another's
        def inside(inner, outer):
            return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]
        kept = [candidate for candidate in candidates
                if not any(other[0] != candidate[0] and inside(other[1], candidate[1]) and inside(other[2], candidate[2])
                           and (other[1], other[2]) != (candidate[1], candidate[2]) for other in candidates)]
        if not kept:
            raise CheckError(f"no single-cut {CUT_LAYER} via in the technology LEF")
        return kept

    def spacing(self, width, length):
        values = self.spacing_rows[0][1]
        for row_width, row_values in self.spacing_rows:
            if width >= row_width:
                values = row_values
        column = 0
        for index, row_length in enumerate(self.spacing_lengths):
            if length >= row_length:
                column = index
        return values[column]

    # VIAS AND NONDEFAULTRULES

    def read_via(self, tokens):
        name = tokens[1]
        parameters = {}
        shapes = []
        index = 2
        while tokens[index] != ";":
            if tokens[index] != "+":
                raise CheckError(f"{self.path}: via {name}: unexpected '{tokens[index]}'")
            keyword = tokens[index + 1]
            index += 2
            if keyword == "RECT":
                layer = tokens[index]
                index += 1
                if tokens[index] == "+" and tokens[index + 1] == "MASK":
                    index += 3
                shapes.append((layer, normalized(int(tokens[index + 1]), int(tokens[index + 2]),
                                                 int(tokens[index + 5]), int(tokens[index + 6]))))
                index += 8
            elif keyword == "POLYGON":
                layer = tokens[index]
                shapes.append((layer, "POLYGON"))
                while tokens[index] not in ("+", ";"):
                    index += 1
            else:
                words = []
                while tokens[index] not in ("+", ";"):
                    words.append(tokens[index])
                    index += 1
                parameters[keyword] = words
        if "VIARULE" in parameters:
            numbers = {}
            for keyword in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"):
                if keyword in parameters:
                    numbers[keyword] = [int(word) for word in parameters[keyword]]
            numbers["LAYERS"] = parameters["LAYERS"]
            try:
                shapes = via_rule_shapes(numbers)
            except (KeyError, ValueError):
                raise CheckError(f"{self.path}: via {name}: incomplete VIARULE parameters")
        self.vias[name] = self.via_entry(name, shapes)

    def read_rule(self, tokens):
        name = tokens[1]
        rule = {}
        index = 2
        while tokens[index] != ";":
            if tokens[index:index + 2] == ["+", "LAYER"]:
                layer = tokens[index + 2]
                settings = {}
                index += 3
                while tokens[index] not in ("+", ";"):
                    settings[tokens[index]] = int(tokens[index + 1])
                    index += 2
                rule[layer] = settings
            else:
                index += 1
        self.rules[name] = rule

    def wire_style(self, layer, rule):
        width = self.wire_width
        extension = None
        spacing = 0
        if rule is not None and layer in rule:
            width = rule[layer].get("WIDTH", width)
            extension = rule[layer].get("WIREEXT")
            spacing = rule[layer].get("SPACING", 0)
        return width, (width / 2 if extension is None else extension), spacing

    # COMPONENTS

    def placement(self, tokens, name):
        for keyword in ("PLACED", "FIXED", "COVER"):
            if keyword in tokens:
                index = tokens.index(keyword)
                if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                    raise CheckError(f"{self.path}: {name}: cannot read its placement")
                return int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
        return None

    def cell_rects(self, macro_name, location, shapes):
        macro = self.cells[macro_name]
        x, y, orientation = location
        width, height = (self.scaled(value) for value in macro["size"])
        origin_x, origin_y = (self.scaled(value) for value in macro["origin"])
        dx = x + (width if orientation in ("S", "FN") else 0)
        dy = y + (height if orientation in ("S", "FS") else 0)
        return [shifted(oriented(shifted(tuple(self.scaled(value) for value in rect), origin_x, origin_y), orientation), dx, dy)
                for rect in shapes]

    def read_component(self, tokens):
        name, macro_name = tokens[1], tokens[2]
        if name.startswith("spare_"):
            if macro_name not in self.cells:
                raise CheckError(f"{self.path}: {name} is a {macro_name}, which the cell library does not hold")
            tie = TIE_NAME.match(name)
            if tie:
                self.ties[tie.group(1)] += 1
                return
            spare = SPARE_NAME.match(name)
            if not spare:
                raise CheckError(f"{self.path}: {name} is neither a spare (spare_CLUSTER_N) nor a tie cell (spare_CLUSTER_tieN)")
            location = self.placement(tokens, name)
            if location is None:
                raise CheckError(f"{self.path}: spare {name} is not placed")
            if location[2] not in ("N", "S", "FN", "FS"):
                raise CheckError(f"{self.path}: spare {name} is placed {location[2]}, and only N, S, FN and FS are supported")
            self.spares[name] = {"cluster": spare.group(1), "cell": macro_name, "location": location, "pins": {}}
            return
        macro = self.cells.get(macro_name)
        if macro is None:
            self.unread_macros[macro_name] += 1
        elif macro_name in self.metal2_macros:
            self.metal2_instances.append((name, macro_name, self.placement(tokens, name)))

    def add_cell_shapes(self):
        for name, macro_name, location in self.metal2_instances:
            if location is None:
                continue
            macro = self.cells[macro_name]
            shapes = list(macro["obstructions"])
            for pin in macro["pins"].values():
                shapes.extend(pin["shapes"])
            for layer, rect in shapes:
                if layer != LANDING_LAYER:
                    continue
                if isinstance(rect, str):
                    raise CheckError(f"{macro_name}: {rect} on {LANDING_LAYER} is not supported")
                for placed in self.cell_rects(macro_name, location, [rect]):
                    self.add_shape(placed, name, "cell")

    # SPARE PIN WINDOWS

    def build_windows(self):
        if not self.spares:
            raise CheckError(f"{self.path}: no spare cells (instances named spare_CLUSTER_N)")
        if not self.tracks:
            raise CheckError(f"{self.path}: no TRACKS X for {LANDING_LAYER}")
        for spare_name, spare in sorted(self.spares.items()):
            macro = self.cells[spare["cell"]]
            for pin_name, pin in sorted(macro["pins"].items()):
                if pin["use"] in ("POWER", "GROUND"):
                    continue
                if not pin["shapes"] or any(layer != PIN_LAYER or isinstance(rect, str) for layer, rect in pin["shapes"]):
                    raise CheckError(f"{spare['cell']} pin {pin_name}: only {PIN_LAYER} rectangles are supported")
                rects = self.cell_rects(spare["cell"], spare["location"], [rect for layer, rect in pin["shapes"]])
                candidates = self.landing_positions(rects)
                record = {"spare": spare_name, "pin": pin_name, "rects": rects, "candidates": candidates, "window": None}
                spare["pins"][pin_name] = record
                if not candidates:
                    continue
                pads = [(track_x + pad[0], low * self.step + pad[1], track_x + pad[2], high * self.step + pad[3])
                        for track_x, via_name, enclosure, pad, ranges in candidates for low, high in ranges]
                window = (min(pad[0] for pad in pads) - self.margin, min(pad[1] for pad in pads) - self.margin,
                          max(pad[2] for pad in pads) + self.margin, max(pad[3] for pad in pads) + self.margin)
                record["window"] = len(self.windows)
                self.windows.append(window)
                for bucket in self.buckets(window):
                    self.grid[bucket].append(record["window"])

    def buckets(self, rect):
        size = self.bucket
        return [(column, row) for column in range(int(rect[0] // size), int(rect[2] // size) + 1)
                for row in range(int(rect[1] // size), int(rect[3] // size) + 1)]

    def landing_positions(self, rects):
        left = min(rect[0] for rect in rects)
        right = max(rect[2] for rect in rects)
        candidates = []
        for start, count, step in self.tracks:
            first = max(0, math.ceil((left - start) / step))
            last = min(count - 1, math.floor((right - start) / step))
            for track in range(first, last + 1):
                track_x = start + track * step
                for via_name, enclosure, pad in self.landing_vias:
                    ranges = self.enclosed_positions(rects, track_x, enclosure)
                    if ranges:
                        candidates.append((track_x, via_name, enclosure, pad, ranges))
        return candidates

    def enclosed_positions(self, rects, track_x, enclosure):
        left, right = track_x + enclosure[0], track_x + enclosure[2]
        crossing = [rect for rect in rects if rect[0] < right and rect[2] > left]
        edges = sorted({rect[1] for rect in crossing} | {rect[3] for rect in crossing})
        covered = []
        for low, high in zip(edges, edges[1:]):
            reach = left
            for span_left, span_right in sorted((rect[0], rect[2]) for rect in crossing if rect[1] <= low and rect[3] >= high):
                if span_left > reach:
                    break
                reach = max(reach, span_right)
            if reach < right:
                continue
            if covered and covered[-1][1] == low:
                covered[-1][1] = high
            else:
                covered.append([low, high])
        ranges = []
        for low, high in covered:
            first = math.ceil((low - enclosure[1]) / self.step)
            last = math.floor((high - enclosure[3]) / self.step)
            if first <= last:
                ranges.append((first, last))
        return ranges

    # METAL2 SHAPES

    def add_shape(self, rect, owner, kind, width=None, spacing=0):
        self.shape_counts[kind] += 1
        size = self.bucket
        if spacing > self.margin:
            grown = spacing - self.margin
            rect = (rect[0] - grown, rect[1] - grown, rect[2] + grown, rect[3] + grown)
        columns = range(int(rect[0] // size), int(rect[2] // size) + 1)
        rows = range(int(rect[1] // size), int(rect[3] // size) + 1)
        seen = set()
        for column in columns:
            for row in rows:
                for window_id in self.grid.get((column, row), ()):
                    if window_id in seen:
                        continue
                    seen.add(window_id)
                    window = self.windows[window_id]
                    if rect[0] <= window[2] and window[0] <= rect[2] and rect[1] <= window[3] and window[1] <= rect[3]:
                        self.hits[window_id].append(rect + (owner, kind, width, spacing))

    def place_via(self, name, point, orientation, owner, kind, keep_metal1=False, columns=1, rows=1, step=(0, 0)):
        entry = self.vias.get(name)
        if entry is None:
            raise CheckError(f"{self.path}: {owner}: via {name} is defined neither in VIAS nor in the technology LEF")
        for column in range(columns):
            for row in range(rows):
                x = point[0] + column * step[0]
                y = point[1] + row * step[1]
                for rect in entry["metal2"]:
                    self.add_shape(shifted(oriented(rect, orientation), x, y), owner, kind)
                if keep_metal1:
                    for rect in entry["metal1"]:
                        self.net_metal1[owner].append(shifted(oriented(rect, orientation), x, y))
        return entry["layers"]

    @staticmethod
    def read_point(tokens, index, previous):
        if tokens[index + 3] == ")":
            extension = None
            after = index + 4
        elif tokens[index + 4] == ")":
            extension = int(tokens[index + 3])
            after = index + 5
        else:
            raise CheckError(f"cannot read point at '{' '.join(tokens[index:index + 5])}'")
        x, y = tokens[index + 1], tokens[index + 2]
        if previous is None and "*" in (x, y):
            raise CheckError("'*' in the first point of a path")
        x = previous[0] if x == "*" else int(x)
        y = previous[1] if y == "*" else int(y)
        return (x, y, extension), after

    # NETS

    def read_connections(self, tokens, name):
        index = 2
        spare_connected = False
        while tokens[index] == "(":
            close = tokens.index(")", index)
            instance, pin = tokens[index + 1], tokens[index + 2]
            if instance.startswith("spare_"):
                self.pin_nets[(instance, pin)] = name
                spare_connected = True
            index = close + 1
        return index, spare_connected

    def read_net(self, tokens):
        name = tokens[1]
        index, spare_connected = self.read_connections(tokens, name)
        rule = None
        if "NONDEFAULTRULE" in tokens:
            rule_name = tokens[tokens.index("NONDEFAULTRULE") + 1]
            if rule_name not in self.rules:
                raise CheckError(f"{self.path}: net {name}: NONDEFAULTRULE {rule_name} is not in the DEF")
            rule = self.rules[rule_name]
        while tokens[index] != ";":
            if tokens[index] != "+":
                raise CheckError(f"{self.path}: net {name}: unexpected '{tokens[index]}'")
            keyword = tokens[index + 1]
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index = self.regular_wiring(tokens, index + 2, name, rule, spare_connected)
            elif keyword in ("SUBNET", "VPIN"):
                raise CheckError(f"{self.path}: net {name}: {keyword} is not supported")
            else:
                index += 2
                while tokens[index] not in ("+", ";"):
                    index += 1

    def regular_wiring(self, tokens, index, net, rule, keep_metal1):
        layer = tokens[index]
        index += 1
        width, extension, spacing = self.wire_style(layer, rule)
        previous = None
        while True:
            token = tokens[index]
            if token == "(":
                point, index = self.read_point(tokens, index, previous)
                if previous is not None:
                    self.wire(layer, previous, point, width, extension, spacing, net, "net", keep_metal1)
                previous = point
            elif token == "NEW":
                layer = tokens[index + 1]
                index += 2
                width, extension, spacing = self.wire_style(layer, rule)
                previous = None
            elif token == "RECT":
                if previous is None or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    raise CheckError(f"{self.path}: net {net}: cannot read RECT")
                rect = normalized(*(int(value) for value in tokens[index + 2:index + 6]))
                rect = shifted(rect, previous[0], previous[1])
                if layer == LANDING_LAYER:
                    self.add_shape(rect, net, "net", spacing=spacing)
                elif keep_metal1 and layer == PIN_LAYER:
                    self.net_metal1[net].append(rect)
                index += 7
            elif token == "VIRTUAL":
                previous, index = self.read_point(tokens, index + 1, previous)
            elif token == "MASK":
                index += 2
            elif token == "TAPER":
                width, extension, spacing = self.wire_style(layer, None)
                index += 1
            elif token == "TAPERRULE":
                width, extension, spacing = self.wire_style(layer, self.rules.get(tokens[index + 1]))
                index += 2
            elif token in ("+", ";"):
                return index
            elif token == "STYLE":
                raise CheckError(f"{self.path}: net {net}: STYLE wiring is not supported")
            else:
                if previous is None:
                    raise CheckError(f"{self.path}: net {net}: via {token} without a point")
                orientation = "N"
                if tokens[index + 1] in ORIENTATIONS:
                    orientation = tokens[index + 1]
                    index += 1
                layers = self.place_via(token, previous, orientation, net, "via", keep_metal1)
                if layer in layers and len(layers) == 2:
                    layer = layers[1] if layers[0] == layer else layers[0]
                    width, extension, spacing = self.wire_style(layer, rule)
                index += 1

    def wire(self, layer, start, end, width, extension, spacing, owner, kind, keep_metal1=False):
        if layer == LANDING_LAYER:
            self.add_shape(wire_rect(start, end, width / 2, extension), owner, kind, width=width, spacing=spacing)
        elif keep_metal1 and layer == PIN_LAYER:
            self.net_metal1[owner].append(wire_rect(start, end, width / 2, extension))

    # SPECIALNETS

    def read_special_net(self, tokens):
        name = tokens[1]
        index, spare_connected = self.read_connections(tokens, name)
        while tokens[index] != ";":
            if tokens[index] != "+":
                raise CheckError(f"{self.path}: special net {name}: unexpected '{tokens[index]}'")
            keyword = tokens[index + 1]
            if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                index = self.special_wiring(tokens, index + (3 if keyword == "SHIELD" else 2), name)
            elif keyword == "RECT":
                layer = tokens[index + 2]
                index += 3
                if tokens[index] == "+" and tokens[index + 1] == "MASK":
                    index += 3
                first, index = self.read_point(tokens, index, None)
                second, index = self.read_point(tokens, index, first)
                if layer == LANDING_LAYER:
                    self.add_shape(normalized(first[0], first[1], second[0], second[1]), name, "special")
            elif keyword == "POLYGON":
                if tokens[index + 2] == LANDING_LAYER:
                    raise CheckError(f"{self.path}: special net {name}: POLYGON on {LANDING_LAYER} is not supported")
                index += 2
                while tokens[index] not in ("+", ";"):
                    index += 1
            elif keyword == "VIA":
                via_name = tokens[index + 2]
                index += 3
                orientation = "N"
                if tokens[index] in ORIENTATIONS:
                    orientation = tokens[index]
                    index += 1
                while tokens[index] == "(":
                    point, index = self.read_point(tokens, index, None)
                    self.place_via(via_name, point, orientation, name, "special")
            else:
                index += 2
                while tokens[index] not in ("+", ";"):
                    index += 1

    # Special wires end flush at their points unless an extension is given
    def special_wiring(self, tokens, index, net):
        layer, width = tokens[index], int(tokens[index + 1])
        index += 2
        previous = None
        while True:
            token = tokens[index]
            if token == "(":
                point, index = self.read_point(tokens, index, previous)
                if previous is not None:
                    self.wire(layer, previous, point, width, 0, 0, net, "special")
                previous = point
            elif token == "NEW":
                layer, width = tokens[index + 1], int(tokens[index + 2])
                index += 3
                previous = None
            elif token == "+":
                keyword = tokens[index + 1]
                if keyword in ("SHAPE", "MASK"):
                    index += 3
                elif keyword == "STYLE":
                    raise CheckError(f"{self.path}: special net {net}: STYLE wiring is not supported")
                else:
                    return index
            elif token == ";":
                return index
            elif token == "MASK":
                index += 2
            else:
                if previous is None:
                    raise CheckError(f"{self.path}: special net {net}: via {token} without a point")
                index += 1
                orientation = "N"
                if tokens[index] in ORIENTATIONS:
                    orientation = tokens[index]
                    index += 1
                columns, rows, step = 1, 1, (0, 0)
                if tokens[index] == "DO":
                    columns, rows = int(tokens[index + 1]), int(tokens[index + 3])
                    step = (int(tokens[index + 5]), int(tokens[index + 6]))
                    index += 7
                self.place_via(token, previous, orientation, net, "special", columns=columns, rows=rows, step=step)

    # PINS, BLOCKAGES AND FILLS

    def read_block_pin(self, tokens):
        net = tokens[tokens.index("NET") + 1] if "NET" in tokens else tokens[1]
        ports = [{"rects": [], "vias": [], "location": None}]
        index = 2
        while tokens[index] != ";":
            if tokens[index] != "+":
                index += 1
                continue
            keyword = tokens[index + 1]
            index += 2
            if keyword == "PORT":
                ports.append({"rects": [], "vias": [], "location": None})
            elif keyword == "LAYER":
                layer = tokens[index]
                index += 1
                while tokens[index] != "(":
                    index += 2
                first, index = self.read_point(tokens, index, None)
                second, index = self.read_point(tokens, index, first)
                if layer == LANDING_LAYER:
                    ports[-1]["rects"].append(normalized(first[0], first[1], second[0], second[1]))
            elif keyword == "POLYGON" and tokens[index] == LANDING_LAYER:
                raise CheckError(f"{self.path}: pin {tokens[1]}: POLYGON on {LANDING_LAYER} is not supported")
            elif keyword == "VIA":
                via_name = tokens[index]
                while tokens[index] != "(":
                    index += 1
                point, index = self.read_point(tokens, index, None)
                ports[-1]["vias"].append((via_name, point))
            elif keyword in ("PLACED", "FIXED", "COVER"):
                point, index = self.read_point(tokens, index, None)
                ports[-1]["location"] = (point[0], point[1], tokens[index])
        for port in ports:
            if not port["rects"] and not port["vias"]:
                continue
            if port["location"] is None:
                raise CheckError(f"{self.path}: pin {tokens[1]} has shapes and no placement")
            x, y, orientation = port["location"]
            for rect in port["rects"]:
                self.add_shape(shifted(oriented(rect, orientation), x, y), net, "pin")
            for via_name, point in port["vias"]:
                offset = shifted(oriented((point[0], point[1], point[0], point[1]), orientation), x, y)
                self.place_via(via_name, offset[:2], orientation, net, "pin")

    def read_blockage(self, tokens):
        if tokens[1] != "LAYER":
            return
        layer = tokens[2]
        width = None
        spacing = 0
        index = 3
        while tokens[index] != ";":
            token = tokens[index]
            if token == "+":
                keyword = tokens[index + 1]
                if keyword == "SPACING":
                    spacing = int(tokens[index + 2])
                    index += 3
                elif keyword == "DESIGNRULEWIDTH":
                    width = int(tokens[index + 2])
                    index += 3
                elif keyword in ("COMPONENT", "MASK"):
                    index += 3
                else:
                    index += 2
            elif token == "RECT":
                first, index = self.read_point(tokens, index + 1, None)
                second, index = self.read_point(tokens, index, first)
                if layer == LANDING_LAYER:
                    self.add_shape(normalized(first[0], first[1], second[0], second[1]), "blockage", "blockage", width, spacing)
            elif token == "POLYGON":
                if layer == LANDING_LAYER:
                    raise CheckError(f"{self.path}: POLYGON blockage on {LANDING_LAYER} is not supported")
                index += 1
                while tokens[index] == "(":
                    point, index = self.read_point(tokens, index, None)
            else:
                raise CheckError(f"{self.path}: blockage: unexpected '{token}'")

    def read_fill(self, tokens):
        if tokens[1] == "VIA":
            via_name = tokens[2]
            index = 3
            while tokens[index] != ";":
                if tokens[index] == "(":
                    point, index = self.read_point(tokens, index, None)
                    self.place_via(via_name, point, "N", "fill", "fill")
                else:
                    index += 1
            return
        if tokens[1] != "LAYER" or tokens[2] != LANDING_LAYER:
            return
        index = 3
        while tokens[index] != ";":
            if tokens[index] == "RECT":
                first, index = self.read_point(tokens, index + 1, None)
                second, index = self.read_point(tokens, index, first)
                self.add_shape(normalized(first[0], first[1], second[0], second[1]), "fill", "fill")
            elif tokens[index] == "POLYGON":
                raise CheckError(f"{self.path}: POLYGON fill on {LANDING_LAYER} is not supported")
            else:
                index += 1


# REACHABILITY

def free_position(low, high, blocked):
    cursor = low
    for start, stop in sorted(blocked):
        if start > cursor:
            return True
        cursor = max(cursor, stop + 1)
        if cursor > high:
            return False
    return cursor <= high


def reachable(design, record, own_net):
    blockers = set()
    hits = design.hits.get(record["window"], ()) if record["window"] is not None else ()
    for track_x, via_name, enclosure, pad, ranges in record["candidates"]:
        pad_left, pad_right = track_x + pad[0], track_x + pad[2]
        pad_width = min(pad[2] - pad[0], pad[3] - pad[1])

        # Take the pad's long side as the run length, a bound that can only raise the spacing
        pad_length = max(pad[2] - pad[0], pad[3] - pad[1])
        blocked = []
        for x1, y1, x2, y2, owner, kind, width, spacing in hits:

            # The change cuts the spare's own tie net, so its wiring does not count
            if owner == own_net and kind in ("net", "via"):
                continue
            shape_width = width if width is not None else min(x2 - x1, y2 - y1)
            minimum = max(design.spacing(max(shape_width, pad_width), pad_length), spacing)
            gap_x = max(0, x1 - pad_right, pad_left - x2)
            if gap_x >= minimum:
                continue
            reach = minimum if gap_x == 0 else math.sqrt(minimum * minimum - gap_x * gap_x)
            first = math.floor((y1 - reach - pad[3]) / design.step) + 1
            last = math.ceil((y2 + reach - pad[1]) / design.step) - 1
            if first <= last:
                blocked.append((first, last, kind, owner, (x1, y1, x2, y2)))
        for low, high in ranges:
            relevant = [entry for entry in blocked if entry[1] >= low and entry[0] <= high]
            if free_position(low, high, [entry[:2] for entry in relevant]):
                return True, set()
            blockers.update(entry[2:] for entry in relevant)
    return False, blockers


def microns(value, units):
    return f"{value / units:.3f}"


def blocker_text(blockers, units):
    groups = defaultdict(set)
    for kind, owner, rect in blockers:
        if kind in ("net", "via"):
            groups["nets"].add(owner)
        elif kind in ("special", "pin"):
            groups[KIND_LABELS[kind]].add(owner)
        elif kind == "cell":
            groups["cells"].add(owner)
        else:
            groups[KIND_LABELS[kind]].add("(" + " ".join(microns(value, units) for value in rect) + ")")
    return "; ".join(f"{label} {', '.join(sorted(owners))}" for label, owners in sorted(groups.items()))


# REPORT

def main():
    if len(sys.argv) != 2:
        print("check_spares: usage: check_spares.py DEF")
        return 1
    if "PDK_ROOT" not in os.environ:
        raise CheckError("PDK_ROOT is not set")
    library = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lef")
    technology = read_technology(os.path.join(library, "sg13g2_tech.lef"))
    cells = read_cells(os.path.join(library, "sg13g2_stdcell.lef"))
    design = Design(sys.argv[1], technology, cells)
    design.read()

    covered = []
    unmet = []
    met = 0
    unrouted = 0
    clusters = defaultdict(lambda: {"types": Counter(), "usable": 0, "covered": 0})
    for spare_name, spare in sorted(design.spares.items()):
        spare_covered = []
        for pin_name, record in sorted(spare["pins"].items()):
            own_net = design.pin_nets.get((spare_name, pin_name))

            # A tied pin that its routed net never touches means the placement was misread
            if own_net is not None and not design.net_metal1[own_net]:
                unrouted += 1
            elif own_net is not None:
                if any(touching(pin_rect, net_rect) for pin_rect in record["rects"] for net_rect in design.net_metal1[own_net]):
                    met += 1
                else:
                    unmet.append(f"{spare_name} {pin_name} ({own_net})")
            if not record["candidates"]:
                spare_covered.append((pin_name, f"no {CUT_LAYER} fits the pin on a {LANDING_LAYER} track"))
                continue
            success, blockers = reachable(design, record, own_net)
            if not success:
                spare_covered.append((pin_name, blocker_text(blockers, design.units)))
        cluster = clusters[spare["cluster"]]
        cluster["types"][spare["cell"]] += 1
        if spare_covered:
            cluster["covered"] += 1
            covered.append((spare_name, spare["cell"], spare_covered))
        else:
            cluster["usable"] += 1
    if unmet:
        raise CheckError(f"{len(unmet)} tied spare pins do not meet their net's {PIN_LAYER}, so the pin shapes were misplaced: {', '.join(unmet[:5])}")

    types = sorted({cell for cluster in clusters.values() for cell in cluster["types"]})
    labels = [cell.replace("sg13g2_", "") for cell in types]
    width = max(len(name) for name in clusters) + 2
    header = ["cluster".ljust(width)] + [label.rjust(max(len(label), 5)) for label in labels] + ["ties".rjust(5), "usable".rjust(7), "covered".rjust(8)]
    units = design.units
    landing_spacing = design.spacing(design.wire_width, 0)
    print(f"Spare cells of {design.path}: {len(design.spares)} spares and {sum(design.ties.values())} tie cells in {len(clusters)} clusters")
    print(f"A signal pin is reachable when a {CUT_LAYER} inside its {PIN_LAYER} has a {LANDING_LAYER} pad on a track "
          f"at least {microns(landing_spacing, units)} um from every other net's {LANDING_LAYER} (spacing table of the technology LEF). "
          f"The pin's own net is ignored.")
    print(f"{LANDING_LAYER} landing vias tried: {', '.join(name for name, enclosure, pad in design.landing_vias)}")
    print(" ".join(header))
    totals = Counter()
    for name in sorted(clusters):
        cluster = clusters[name]
        values = [cluster["types"][cell] for cell in types]
        row = [name.ljust(width)] + [str(value).rjust(max(len(label), 5)) for value, label in zip(values, labels)]
        row += [str(design.ties.get(name, 0)).rjust(5), str(cluster["usable"]).rjust(7), str(cluster["covered"]).rjust(8)]
        print(" ".join(row))
        totals.update({cell: cluster["types"][cell] for cell in types})
        totals["usable"] += cluster["usable"]
        totals["covered"] += cluster["covered"]
    row = ["total".ljust(width)] + [str(totals[cell]).rjust(max(len(label), 5)) for cell, label in zip(types, labels)]
    row += [str(sum(design.ties.values())).rjust(5), str(totals["usable"]).rjust(7), str(totals["covered"]).rjust(8)]
    print(" ".join(row))

    counts = ", ".join(f"{label} {design.shape_counts[kind]}" for kind, label in KIND_LABELS.items())
    print(f"{LANDING_LAYER} shapes read: {counts}")
    if design.unread_macros:
        print("Not read, being outside the cell library: " + ", ".join(f"{count} {name}" for name, count in sorted(design.unread_macros.items())))
    print(f"Tied pins whose net's {PIN_LAYER} meets the placed pin shape: {met}, on unrouted nets: {unrouted}")
    print(f"Covered spares: {len(covered)}")
    for spare_name, cell, pins in covered:
        for pin_name, reason in pins:
            print(f"  {spare_name} ({cell}) pin {pin_name}: {reason}")
    if covered:
        print("FAIL")
        return 1
    print("PASS")
    return 0


try:
    status = main()
except CheckError as error:
    print(f"check_spares: {error}")
    print("FAIL")
    status = 1
except (ValueError, IndexError) as error:
    print(f"check_spares: cannot parse the input ({type(error).__name__}: {error})")
    print("FAIL")
    status = 1
sys.exit(status)
