#!/usr/bin/env python3
# usage: scripts/open_spine_bands.py ABSTRACT.lef FINAL.def OUT.lef
import re
import sys


def read_def(path):
    die = None
    bands = []
    in_blockages = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("BLOCKAGES"):
                in_blockages = True
            elif line.startswith("END BLOCKAGES"):
                break
            elif in_blockages:
                found = re.match(r"\s*- LAYER M7 RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if found:
                    bands.append([int(value) for value in found.groups()])
    return die, bands


def subtract(die, holes):
    # the die cut into x slabs at every hole edge; each slab keeps the y spans that no hole covers
    xs = sorted({die[0], die[2]} | {x for hole in holes for x in (hole[0], hole[2]) if die[0] < x < die[2]})
    rects = []
    for left, right in zip(xs, xs[1:]):
        covered = sorted((hole[1], hole[3]) for hole in holes if hole[0] <= left and hole[2] >= right)
        y = die[1]
        for low, high in covered:
            if low > y:
                rects.append((left, y, right, low))
            y = max(y, high)
        if y < die[3]:
            rects.append((left, y, right, die[3]))
    return rects


def main():
    abstract, def_path, out = sys.argv[1:4]
    die, bands = read_def(def_path)
    if not bands:
        sys.exit(f"{def_path}: no M7 blockages, so no spine bands to open")

    lines = open(abstract).read().split("\n")
    try:
        start = lines.index("  OBS")
        layer = next(index for index in range(start, len(lines)) if lines[index].strip() == "LAYER M7 ;")
    except (ValueError, StopIteration):
        sys.exit(f"{abstract}: no M7 obstruction")
    end = layer + 1
    while lines[end].strip().startswith("RECT"):
        end += 1

    rects = ["     RECT  %.3f %.3f %.3f %.3f ;" % tuple(value / 1000 for value in rect) for rect in subtract(die, bands)]
    lines[layer + 1:end] = rects
    open(out, "w").write("\n".join(lines))
    print(f"M7 obstruction: {len(rects)} rectangles around {len(bands)} spine bands")


if __name__ == "__main__":
    main()
