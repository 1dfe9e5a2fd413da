#!/usr/bin/env python3
# usage: scripts/power_sources.py FINAL.def CONFIG.toml [--settings flow/settings.tcl]
import argparse
import os
import re
import sys
from decimal import Decimal

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BEGIN = "# begin feed points"
END = "# end feed points"
NETS = ("VDD", "VSS")
# VDD rows at a quarter of the M8 pitch and VSS rows at three quarters, as in the flow's drop estimate
FIRST_ROW = {"VDD": Decimal("0.25"), "VSS": Decimal("0.75")}
PER_LINE = 4


def read_def(path):
    units = None
    die = None
    straps = {net: set() for net in NETS}
    net = None
    layer = None
    in_special = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                start = re.match(r"\s*- (\S+)", line)
                if start:
                    net = start.group(1)
                    layer = None
                if net not in straps:
                    continue

                # a wire segment: layer, width, optional shape, two points; a via carries one point only
                segment = re.search(r"(?:ROUTED|NEW) (\w+) (\d+)(?: \+ SHAPE \w+)?(?: \+ MASK \d+)? "
                                    r"\( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\S+) (\S+)(?: -?\d+)? \)", line)
                if segment:
                    layer = segment.group(1)
                    if layer != "M7":
                        continue
                    width = int(segment.group(2))
                    x1, y1 = int(segment.group(3)), int(segment.group(4))
                    x2 = x1 if segment.group(5) == "*" else int(segment.group(5))
                    y2 = y1 if segment.group(6) == "*" else int(segment.group(6))
                    if x1 != x2:
                        continue
                    straps[net].add((x1, width, min(y1, y2), max(y1, y2)))
    if units is None or die is None:
        raise ValueError(f"{path}: no units or die area")
    if not in_special:
        raise ValueError(f"{path}: no special nets")
    return units, die, straps


def read_pitch(path):
    with open(path) as handle:
        found = re.search(r"^set chip_m8_pitch (\S+)", handle.read(), re.M)
    if not found:
        raise ValueError(f"{path}: no chip_m8_pitch")
    return Decimal(found.group(1))


def feed_points(units, die, straps, pitch):
    points = {}
    for net in NETS:
        if not straps[net]:
            raise ValueError(f"the DEF has no M7 strap of {net}")
        first = FIRST_ROW[net] * pitch * units
        step = pitch * units
        if first != first.to_integral_value() or step != step.to_integral_value():
            raise ValueError(f"an M8 pitch of {pitch} um puts the {net} rows off the database grid")
        points[net] = []
        y = die[1] + int(first)
        while y < die[3]:
            crossed = sorted({x for x, width, bottom, top in straps[net] if bottom <= y <= top})
            points[net] += [(x, y) for x in crossed]
            y += int(step)
        if not points[net]:
            raise ValueError(f"no M8 row of {net} crosses an M7 strap")
    return points


def block_text(points, units, pitch):
    lines = [BEGIN,
             "# written by scripts/power_sources.py (make power-sources) from the final DEF: the chip feeds the block",
             f"# where its M8 straps, {pitch} um apart per net, cross the M7 straps of their net, VDD rows at a",
             "# quarter of that pitch and VSS rows at three quarters, on the straps' length"]
    for net in NETS:
        entries = [f'["M7", {x / units:.3f}, {y / units:.3f}]' for x, y in points[net]]
        lines.append(f"sources.{net} = [")
        for start in range(0, len(entries), PER_LINE):
            lines.append("  " + ", ".join(entries[start:start + PER_LINE]) + ",")
        lines.append("]")
    lines.append(END)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("definition")
    parser.add_argument("config")
    parser.add_argument("--settings", default=os.path.join(REPOSITORY, "flow", "settings.tcl"))
    options = parser.parse_args()

    try:
        pitch = read_pitch(options.settings)
        units, die, straps = read_def(options.definition)
        points = feed_points(units, die, straps, pitch)
        with open(options.config) as handle:
            text = handle.read()
        begin = [match.start() for match in re.finditer("^" + re.escape(BEGIN) + "$", text, re.M)]
        end = [match.end() for match in re.finditer("^" + re.escape(END) + "\n", text, re.M)]
        if len(begin) != 1 or len(end) != 1 or end[0] < begin[0]:
            raise ValueError(f"{options.config}: no single pair of the lines '{BEGIN}' and '{END}'")
        text = text[:begin[0]] + block_text(points, units, pitch) + text[end[0]:]
    except (OSError, ValueError) as error:
        sys.exit(f"power_sources: {error}")

    with open(options.config, "w") as handle:
        handle.write(text)
    for net in NETS:
        columns = len({x for x, _ in points[net]})
        rows = len({y for _, y in points[net]})
        print(f"power_sources: {net} {len(points[net])} feed points, {columns} M7 straps by {rows} M8 rows at {pitch} um")


if __name__ == "__main__":
    main()
