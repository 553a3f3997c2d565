import argparse
import re
import sys
from decimal import Decimal, InvalidOperation

MACRO = "cire"
SUPPLY_USES = ("POWER", "GROUND")


class AbstractError(Exception):
    pass


# LEF READER

def lef_tokens(path):
    try:
        with open(path) as lef:
            for line_number, line in enumerate(lef, 1):
                for token in line.split("#", 1)[0].split():
                    yield token, line_number
    except OSError as error:
        raise AbstractError(f"cannot read {path}: {error.strerror}")


class TokenStream:
    def __init__(self, path):
        self.path = path
        self.tokens = lef_tokens(path)
        self.line = 0

    def next(self):
        try:
            token, self.line = next(self.tokens)
        except StopIteration:
            raise AbstractError(f"{self.path}: unexpected end of file")
        return token

    def statement(self):
        words = []
        while True:
            token = self.next()
            if token == ";":
                return words
            words.append(token)

    def fail(self, message):
        raise AbstractError(f"{self.path}:{self.line}: {message}")


def nanometres(text, stream):
    try:
        value = Decimal(text) * 1000
    except InvalidOperation:
        stream.fail(f"expected a number, found '{text}'")
    if value != value.to_integral_value():
        stream.fail(f"{text} is off the 0.001 um grid")
    return int(value)


def skip_block(stream):
    while True:
        if stream.next() == "END":
            return
        stream.statement()


def read_port(stream, pin):
    layer = None
    while True:
        token = stream.next()
        if token == "END":
            return
        words = stream.statement()
        if token == "LAYER":
            if not words:
                stream.fail(f"pin {pin['name']}: LAYER without a name")
            layer = words[0]
        elif token == "RECT":
            if words and words[0] == "MASK":
                words = words[2:]
            if len(words) != 4:
                stream.fail(f"pin {pin['name']}: RECT needs four coordinates")
            if layer is None:
                stream.fail(f"pin {pin['name']}: RECT before LAYER")
            x1, y1, x2, y2 = (nanometres(word, stream) for word in words)
            pin["shapes"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif token == "CLASS":
            continue
        else:
            stream.fail(f"pin {pin['name']}: {token} in a port is not supported")


def read_pin(stream, name):
    pin = {"name": name, "direction": None, "use": "SIGNAL", "shapes": []}
    while True:
        token = stream.next()
        if token == "END":
            closing = stream.next()
            if closing != name:
                stream.fail(f"pin {name} closed as {closing}")
            return pin
        if token == "PORT":
            read_port(stream, pin)
            continue
        words = stream.statement()
        if token == "DIRECTION":
            pin["direction"] = words[0] if words else None
        elif token == "USE":
            pin["use"] = words[0] if words else None


def read_abstract(path):
    stream = TokenStream(path)
    while True:
        try:
            token = next(stream.tokens)[0]
        except StopIteration:
            raise AbstractError(f"{path}: no MACRO {MACRO}")
        if token == "MACRO":
            name = stream.next()
            if name == MACRO:
                break

    macro = {"size": None, "pins": {}}
    while True:
        token = stream.next()
        if token == "END":
            closing = stream.next()
            if closing != MACRO:
                stream.fail(f"MACRO {MACRO} closed as {closing}")
            break
        if token == "PIN":
            name = stream.next()
            if name in macro["pins"]:
                stream.fail(f"pin {name} appears twice")
            macro["pins"][name] = read_pin(stream, name)
        elif token in ("OBS", "DENSITY"):
            skip_block(stream)
        else:
            words = stream.statement()
            if token == "SIZE":
                if len(words) != 3 or words[1] != "BY":
                    stream.fail("SIZE must read SIZE width BY height")
                macro["size"] = (nanometres(words[0], stream), nanometres(words[2], stream))
            elif token == "ORIGIN":
                if len(words) != 2 or any(nanometres(word, stream) != 0 for word in words):
                    stream.fail("only ORIGIN 0 0 is supported")

    if macro["size"] is None:
        raise AbstractError(f"{path}: MACRO {MACRO} has no SIZE")
    if not macro["pins"]:
        raise AbstractError(f"{path}: MACRO {MACRO} has no pins")
    for pin in macro["pins"].values():
        if pin["direction"] is None:
            raise AbstractError(f"{path}: pin {pin['name']} has no DIRECTION")
        if not pin["shapes"]:
            raise AbstractError(f"{path}: pin {pin['name']} has no shapes")
    return macro


# TABLE ROWS

def side(rect, size):
    x1, y1, x2, y2 = rect
    width, height = size
    edges = []
    if y2 == height:
        edges.append("north")
    if y1 == 0:
        edges.append("south")
    if x2 == width:
        edges.append("east")
    if x1 == 0:
        edges.append("west")
    return "+".join(edges) if edges else "inside"


def microns(value):
    return f"{value / 1000:.3f}"


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def table_rows(macro):
    rows = []
    for name in sorted(macro["pins"], key=natural_key):
        pin = macro["pins"][name]
        for layer, *rect in sorted(pin["shapes"]):
            rows.append([name, pin["direction"], pin["use"], layer] + [microns(value) for value in rect] + [side(rect, macro["size"])])
    return rows


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--release", default="2.1")
    arguments = parser.parse_args()
    try:
        macro = read_abstract(arguments.lef)
    except AbstractError as error:
        sys.exit(f"lef_pin_table: {error}")
    print(f"# Generated by scripts/lef_pin_table.py from the abstract of release {arguments.release} (make handoff-lef on its layout). Do not edit by hand.")
    print("# pin, direction, use, layer, x1, y1, x2, y2 (um), side")
    print("\t".join(["outline"] + [microns(value) for value in macro["size"]]))
    for row in table_rows(macro):
        print("\t".join(row))
