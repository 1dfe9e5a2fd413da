#!/usr/bin/env python3
# usage: scripts/check_tiling_faults.py ABSTRACT.lef OUT_DIR
import glob
import os
import re
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def main():
    abstract, out = sys.argv[1:3]
    os.makedirs(out, exist_ok=True)
    text = open(abstract).read()
    width = re.search(r"^\s*SIZE ([\d.]+) BY", text, re.M).group(1)

    # win_valid moved from the west edge to the east edge at the same height
    pattern = r"(PIN win_valid\n.*?RECT  )0 ([\d.]+) ([\d.]+) ([\d.]+) ;"
    found = re.search(pattern, text, re.S)
    if not found:
        sys.exit("no west-edge shape of win_valid to move")
    depth = float(found.group(3))
    moved = f"{found.group(1)}{float(width) - depth:.3f} {found.group(2)} {width} {found.group(4)} ;"
    open(os.path.join(out, "pin_edge.lef"), "w").write(text[:found.start()] + moved + text[found.end():])

    # the third VDD strap from the west moved 0.1 um east, off the strap pitch
    vdd = re.search(r"PIN VDD\n.*?END VDD\n", text, re.S)
    straps = re.findall(r"RECT  ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", vdd.group(0)) if vdd else []
    if len(straps) < 3:
        sys.exit("fewer than three VDD straps to shift")
    strap = sorted(straps, key=lambda rect: float(rect[0]))[2]
    old = "RECT  %s %s %s %s ;" % strap
    new = "RECT  %.3f %s %.3f %s ;" % (float(strap[0]) + 0.1, strap[1], float(strap[2]) + 0.1, strap[3])
    spoiled = text[:vdd.start()] + vdd.group(0).replace(old, new) + text[vdd.end():]
    open(os.path.join(out, "strap_shift.lef"), "w").write(spoiled)

    # the ring outputs loaded with 10 fF like the other outputs, short of a hop
    constraints = os.path.join(out, "constraints")
    os.makedirs(constraints, exist_ok=True)
    for path in glob.glob(os.path.join(REPOSITORY, "constraints", "*.sdc")):
        text = open(path).read()
        if os.path.basename(path) == "fde_engine.sdc":
            text, count = re.subn(r"^set_load \S+ (\[get_ports \{ring_out_data ring_out_cmd\[\*\]\}\])$",
                                  r"set_load 10 \1", text, flags=re.M)
            if count != 1:
                sys.exit("no load of the ring outputs to change")
        open(os.path.join(constraints, os.path.basename(path)), "w").write(text)


if __name__ == "__main__":
    main()
