#!/usr/bin/env python3
"""Centre and extent of the placed cells of each datapath unit, from a DEF."""
import re
import sys
from statistics import median

UNITS = {
    "register file": r"^u_regfile\.",
    "butterfly": r"^u_butterfly\.",
    "operands": r"^u_operands\.",
    "fold": r"^u_fold\.",
    "coefficient store": r"^u_coef_store\.",
    "sequencer": r"^u_sequencer\.",
}


def placements(path):
    scale = None
    cells = []
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = pattern.match(line)
                if found and ("PLACED" in line or "FIXED" in line):
                    name = found.group(1).replace("\\", "")
                    cells.append((name, int(found.group(2)), int(found.group(3))))
    if scale is None or not cells:
        sys.exit("FAIL no units or no placed components in %s" % path)
    return [(name, x / scale, y / scale) for name, x, y in cells]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: unit_positions.py FINAL.def")
    cells = placements(sys.argv[1])
    units = dict(UNITS)
    for lane in range(6):
        units["lane %d" % lane] = r"^g_lane\[%d\]\.u_lane\." % lane
    centres = {}
    for unit, expression in units.items():
        pattern = re.compile(expression)
        members = [(x, y) for name, x, y in cells if pattern.search(name)]
        if not members:
            sys.exit("FAIL no placed cell of %s" % unit)
        xs = sorted(x for x, _ in members)
        ys = sorted(y for _, y in members)
        centre = (median(xs), median(ys))
        centres[unit] = centre
        # the middle 90% of the cells, so that a few spread buffers do not set the extent
        low, high = int(0.05 * len(xs)), int(0.95 * len(xs)) - 1
        print("%-18s %6d cells  centre %7.1f %7.1f um  extent %5.1f x %5.1f um"
              % (unit, len(members), centre[0], centre[1], xs[high] - xs[low], ys[high] - ys[low]))
    rf = centres["register file"]
    for unit, centre in centres.items():
        if unit != "register file":
            print("register file to %-18s %6.1f um" % (unit, ((centre[0] - rf[0]) ** 2 + (centre[1] - rf[1]) ** 2) ** 0.5))


if __name__ == "__main__":
    main()
