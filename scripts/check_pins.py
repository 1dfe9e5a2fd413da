import sys

from pin_order import read_pins


def read_table(path):
    table = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 6:
                sys.exit(f"FAIL {path}:{number} does not parse: {line.rstrip()}")
            name, layer, *numbers = fields
            table[name] = (layer, *[round(float(value) * 1000) for value in numbers])
    if not table:
        sys.exit(f"FAIL no pins in {path}")
    return table


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_pins.py FINAL.def RELEASED_TABLE")
    path, table_path = sys.argv[1:]
    table = read_table(table_path)
    die, pins = read_pins(path)
    if die is None:
        sys.exit(f"FAIL no DIEAREA in {path}")
    placed = {}
    for name, kind, x, y, shapes in pins:
        if kind in ("POWER", "GROUND"):
            continue
        if len(shapes) != 1:
            print(f"FAIL pin {name} has {len(shapes)} shapes, one expected")
            continue
        layer, x1, y1, x2, y2 = shapes[0]
        placed[name] = (layer, x + (x1 + x2) // 2, y + (y1 + y2) // 2, x2 - x1, y2 - y1)
    failures = 0
    for name in sorted(set(table) | set(placed)):
        if name not in placed:
            print(f"FAIL released pin {name} is not in {path}")
        elif name not in table:
            print(f"FAIL pin {name} is not in the released table")
        elif placed[name] != table[name]:
            layer, x, y, width, height = placed[name]
            print(f"FAIL pin {name} on {layer} at ({x / 1000:.3f}, {y / 1000:.3f}) um, "
                  f"released on {table[name][0]} at ({table[name][1] / 1000:.3f}, {table[name][2] / 1000:.3f}) um")
        else:
            continue
        failures += 1
    if failures:
        sys.exit(f"FAIL {failures} of {len(table)} pins differ from the released table")
    print(f"PASS all {len(table)} pins as released: layer, centre and size")


if __name__ == "__main__":
    main()
