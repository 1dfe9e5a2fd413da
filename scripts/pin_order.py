import re
import sys

EDGES = ("west", "north", "east", "south")


def read_pins(path):
    die = None
    pins = []
    name = None
    shapes = []
    in_pins = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2], numbers[3])
            elif line.startswith("PINS"):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                start = re.match(r"\s*- (\S+) \+ NET", line)
                shape = re.search(r"LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if start:
                    name = start.group(1)
                    shapes = []
                    use = re.search(r"USE (\w+)", line)
                    kind = use.group(1) if use else "SIGNAL"
                if shape:
                    shapes.append((shape.group(1), *[int(value) for value in shape.groups()[1:]]))
                if place:
                    x, y = int(place.group(1)), int(place.group(2))
                    pins.append((name, kind, x, y, shapes))
    return die, pins


def edge_of(x, y, die):
    distances = (x, die[1] - y, die[0] - x, y)
    return EDGES[distances.index(min(distances))]


def bus_bit(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def signal_runs(die, pins):
    runs = []
    for edge in EDGES:
        along = [(x if edge in ("north", "south") else y, name, shapes[0][0])
                 for name, kind, x, y, shapes in pins
                 if kind == "SIGNAL" and edge_of(x, y, die) == edge]
        for position, name, layer in sorted(along):
            bus, bit = bus_bit(name)
            if runs and runs[-1]["edge"] == edge and runs[-1]["bus"] == bus and bit is not None:
                last = runs[-1]
                step = bit - last["last"]
                if abs(step) == 1 and last["step"] in (0, step):
                    last.update(last=bit, step=step, end=position, count=last["count"] + 1)
                    continue
            runs.append(dict(edge=edge, bus=bus, first=bit, last=bit, step=0, layer=layer,
                             start=position, end=position, count=1))
    return runs


def run_name(run):
    if run["first"] is None:
        return run["bus"]
    if run["count"] == 1:
        return "%s[%d]" % (run["bus"], run["first"])
    return "%s[%d:%d]" % (run["bus"], run["first"], run["last"])


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    die, pins = read_pins(sys.argv[1])

    # signal pins, each edge in order of position
    rows = []
    for run in signal_runs(die, pins):
        rows.append((run["edge"], run_name(run), run["count"], run["layer"],
                     "%.3f" % (run["start"] / 1000), "%.3f" % (run["end"] / 1000)))
    print(table(("edge", "pins", "count", "layer", "first at (um)", "last at (um)"), rows))
    print()

    # supply straps, offsets of each shape from the pin origin
    rows = []
    for name, kind, x, y, shapes in pins:
        if kind not in ("POWER", "GROUND"):
            continue
        centres = sorted((x + (shape[1] + shape[3]) // 2) / 1000 for shape in shapes)
        layer = shapes[0][0]
        width = (shapes[0][3] - shapes[0][1]) / 1000
        low = (y + shapes[0][2]) / 1000
        high = (y + shapes[0][4]) / 1000
        pitch = (centres[-1] - centres[0]) / (len(centres) - 1) if len(centres) > 1 else 0.0
        rows.append((name, layer, len(centres), "%.3f" % width, "%.3f" % centres[0], "%.3f" % centres[-1],
                     "%.3f" % pitch, "%.3f to %.3f" % (low, high)))
    print(table(("net", "layer", "straps", "width (um)", "first x (um)", "last x (um)", "pitch (um)", "y (um)"), rows))


if __name__ == "__main__":
    main()
