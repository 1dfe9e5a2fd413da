import re
import sys

from pin_order import read_pins

HEADER = """\
# pins of the released block, one a line: name, layer, centre x and y in um, width and height in um
# written by scripts/released_pins.py from the final DEF of
# {source}
# the floorplan places every signal pin here, so that a new netlist keeps the released pins and pin order
"""


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: released_pins.py FINAL.def SOURCE_TEXT OUT")
    path, source, out = sys.argv[1:]
    die, pins = read_pins(path)
    if die is None:
        sys.exit(f"FAIL no DIEAREA in {path}")
    units = 1000.0
    rows = []
    for name, kind, x, y, shapes in pins:
        if kind in ("POWER", "GROUND"):
            continue
        if len(shapes) != 1:
            sys.exit(f"FAIL pin {name} has {len(shapes)} shapes, one expected")
        layer, x1, y1, x2, y2 = shapes[0]
        rows.append(f"{name} {layer} {(x + (x1 + x2) / 2) / units:.3f} {(y + (y1 + y2) / 2) / units:.3f} "
                    f"{(x2 - x1) / units:.3f} {(y2 - y1) / units:.3f}")
    if not rows:
        sys.exit(f"FAIL no signal pins in {path}")
    with open(out, "w") as table:
        table.write(HEADER.format(source=source))
        table.write("\n".join(sorted(rows, key=lambda row: row.split()[0])) + "\n")
    print(f"released_pins: {len(rows)} pins from {path}")


if __name__ == "__main__":
    main()
