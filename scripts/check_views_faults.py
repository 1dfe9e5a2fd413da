#!/usr/bin/env python3
# usage: scripts/check_views_faults.py VIEWS_DIR OUT_DIR
import os
import re
import sys


def spoil(text, pattern, replacement, what):
    spoiled, count = re.subn(pattern, replacement, text, count=1, flags=re.S)
    if not count:
        sys.exit(f"no {what} to spoil")
    return spoiled


def main():
    views, out = sys.argv[1:3]
    os.makedirs(out, exist_ok=True)

    # LEF: win_data[3] moved from M4 to M3, and the first spine band closed on M7
    lef = open(os.path.join(views, "fde_engine.lef")).read()
    lef = spoil(lef, r"(PIN win_data\[3\]\n.*?LAYER )M4", r"\1M3", "pin win_data[3] on M4")
    lef = spoil(lef, r"(\n    LAYER M7 ;\n)", r"\1     RECT  3.200 0.000 6.400 132.840 ;\n", "M7 obstruction")
    open(os.path.join(out, "fde_engine.lef"), "w").write(lef)

    # SS model: sym_valid without its direction
    slow = open(os.path.join(views, "fde_engine_ss.lib")).read()
    spoiled = spoil(slow, r'(pin\("sym_valid"\) \{\n)\s*direction : output;\n', r"\1", "direction of sym_valid")
    open(os.path.join(out, "fde_engine_ss.lib"), "w").write(spoiled)

    # FF model: the SS model under the FF name, as a session with both corners loaded can write it
    fast = spoil(slow, r"library \(fde_engine_ss\)", "library (fde_engine_ff)", "library name")
    open(os.path.join(out, "fde_engine_ff.lib"), "w").write(fast)


if __name__ == "__main__":
    main()
