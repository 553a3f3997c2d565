import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

from lef_pin_table import SUPPLY_USES, AbstractError, read_abstract, side


def fail(message):
    print(f"check_abstract_pins: {message}")
    print("FAIL")
    sys.exit(1)


def nanometres(text):
    value = Decimal(text) * 1000
    if value != value.to_integral_value():
        raise InvalidOperation
    return int(value)


def microns(value):
    return f"{value / 1000:.3f}"


def shape_text(shape):
    layer, x1, y1, x2, y2, edge = shape
    return f"{layer} ({' '.join(microns(value) for value in (x1, y1, x2, y2))}) {edge}"


# REFERENCE TABLE

def read_table(path):
    size = None
    pins = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        try:
            if fields[0] == "outline" and len(fields) == 3:
                if size is not None:
                    raise ValueError
                size = (nanometres(fields[1]), nanometres(fields[2]))
                continue
            if len(fields) != 9 or not fields[0]:
                raise ValueError
            name, direction, use, layer = fields[:4]
            rect = tuple(nanometres(field) for field in fields[4:8])
        except (ValueError, InvalidOperation):
            fail(f"{path}:{number}: cannot parse '{line}'")
        pin = pins.setdefault(name, {"direction": direction, "use": use, "shapes": []})
        if (pin["direction"], pin["use"]) != (direction, use):
            fail(f"{path}:{number}: pin {name} changes direction or use within the table")
        pin["shapes"].append((layer,) + rect + (fields[8],))
    if size is None:
        fail(f"{path}: no outline line")
    if not pins:
        fail(f"{path}: no pins")
    return size, pins


# COMPARISON

def compare_shapes(name, expected, found, differences):
    missing = sorted((Counter(expected) - Counter(found)).elements())
    added = sorted((Counter(found) - Counter(expected)).elements())
    if len(missing) == len(added):
        for before, after in zip(missing, added):
            moved = []
            if before[0] != after[0]:
                moved.append("layer")
            if before[1:5] != after[1:5]:
                moved.append("rect")
            if before[5] != after[5]:
                moved.append("side")
            differences.append(f"{name}: {', '.join(moved)} moved from {shape_text(before)} to {shape_text(after)}")
        return
    for shape in missing:
        differences.append(f"{name}: shape removed, was {shape_text(shape)}")
    for shape in added:
        differences.append(f"{name}: shape added, {shape_text(shape)}")


def main():
    if len(sys.argv) != 3:
        fail("usage: check_abstract_pins.py TABLE LEF")
    table_path, lef_path = sys.argv[1], sys.argv[2]
    size, expected_pins = read_table(table_path)
    try:
        macro = read_abstract(lef_path)
    except AbstractError as error:
        fail(str(error))

    differences = []
    if macro["size"] != size:
        differences.append(f"outline: size moved from {microns(size[0])} x {microns(size[1])} to {microns(macro['size'][0])} x {microns(macro['size'][1])}")

    found_pins = macro["pins"]
    for name in sorted(set(expected_pins) - set(found_pins)):
        differences.append(f"{name}: missing from the abstract")
    for name in sorted(set(found_pins) - set(expected_pins)):
        differences.append(f"{name}: not in the table")

    signal_count = 0
    supply_count = 0
    for name in sorted(set(expected_pins) & set(found_pins)):
        expected = expected_pins[name]
        found = found_pins[name]
        for field in ("direction", "use"):
            if expected[field] != found[field]:
                differences.append(f"{name}: {field} moved from {expected[field]} to {found[field]}")
        found_shapes = [(layer, x1, y1, x2, y2, side((x1, y1, x2, y2), macro["size"])) for layer, x1, y1, x2, y2 in found["shapes"]]

        # Supply pins by layer only, because the grid may be laid out again
        if expected["use"] in SUPPLY_USES:
            supply_count += 1
            expected_layers = sorted({shape[0] for shape in expected["shapes"]})
            found_layers = sorted({shape[0] for shape in found_shapes})
            if expected_layers != found_layers:
                differences.append(f"{name}: layers moved from {' '.join(expected_layers)} to {' '.join(found_layers)}")
            continue

        signal_count += 1
        compare_shapes(name, expected["shapes"], found_shapes, differences)

    print(f"Abstract {lef_path} against {table_path}")
    print(f"Outline: {microns(size[0])} x {microns(size[1])} um in the table, {microns(macro['size'][0])} x {microns(macro['size'][1])} um in the abstract")
    print(f"Pins compared: {signal_count + supply_count} of {len(expected_pins)} in the table, {len(found_pins)} in the abstract")
    print(f"  {signal_count} signal and clock pins by layer, rect and side")
    print(f"  {supply_count} supply pins by name and layer only (their grid may differ)")
    print(f"Differences: {len(differences)}")
    for difference in differences:
        print(f"  {difference}")

    complete = signal_count + supply_count == len(expected_pins) == len(found_pins)
    if differences or not complete:
        print("FAIL")
        sys.exit(1)
    print("PASS")


main()
