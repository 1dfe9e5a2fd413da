#!/usr/bin/env python3
# usage: scripts/power_breakdown.py SIGNOFF_FOLDER FINAL.def [--config signoff/fde_engine.common.toml]
import argparse
import json
import os
import re
import sys
import tomllib
from collections import defaultdict

from unit_picture import LOOSE, MACROS, PHYSICAL, TREES, UNITS, classify, fail, read_def, read_lef

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE = 0.001
OUTPUTS = {"Y", "GCLK"}
CLOCK_INPUTS = {"A", "CLK"}
MACRO_CLOCKS = ["clk", "wclk", "rclk"]
MACRO_ENABLES = ["ce_in", "we_in", "wen_in", "ren_in"]
THRESHOLDS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}


def read_lines(path):
    if not os.path.isfile(path):
        fail("no file %s" % path)
    with open(path) as handle:
        return handle.read().splitlines()


def read_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except FileNotFoundError:
        fail("no file %s" % path)
    except json.JSONDecodeError as error:
        fail("%s does not parse: %s" % (path, error))
    figures = report.get("figures", {})
    missing = [name for name in FIGURES + ["workload_ns"] if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail("%s has no figure %s" % (path, ", ".join(missing)))
    status = report.get("checks", {}).get("power", {}).get("status")
    if status != "pass":
        fail("%s: the power check is %s, not pass" % (path, status))
    return figures


def read_instances(path):
    lines = read_lines(path)
    if not lines or lines[0].split("\t") != COLUMNS:
        fail("%s does not start with the columns %s" % (path, " ".join(COLUMNS)))
    instances = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            values = [float(value) * 1e3 for value in fields[2:]]
        except ValueError:
            fail("%s:%d does not parse: %s" % (path, number, line[:100]))
        if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
            fail("%s:%d: the parts of %s do not add up to its total" % (path, number, fields[0]))
        if fields[0] in instances:
            fail("%s:%d: %s is listed twice" % (path, number, fields[0]))
        instances[fields[0]] = (fields[1], values)
    return instances


def read_clocks(path):
    lines = read_lines(path)
    groups = {}
    clocks = {}
    if not lines or lines[-1] != "SCRIPT FINISHED":
        fail("%s does not end with SCRIPT FINISHED" % path)
    for number, line in enumerate(lines[:-1], 1):
        words = line.split()
        if len(words) == 3 and words[0] == "GROUP" and words[1] in ("sequential", "clock"):
            if words[2] in groups:
                fail("%s:%d: %s is in two groups" % (path, number, words[2]))
            groups[words[2]] = words[1]
        elif len(words) == 4 and words[0] == "CLOCK" and re.fullmatch(r"\d+", words[3]):
            clocks[words[1]] = (float(words[2]), int(words[3]))
        else:
            fail("%s:%d does not parse: %s" % (path, number, line[:100]))
    if not clocks:
        fail("%s names no clock" % path)
    return groups, clocks


def read_activity(path):
    lines = read_lines(path)
    setting = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
    activity = {}
    for number, line in enumerate(lines, 1):
        found = setting.fullmatch(line)
        if found:
            try:
                activity[re.sub(r"\\(.)", r"\1", found.group(1))] = (float(found.group(2)), float(found.group(3)))
            except ValueError:
                fail("%s:%d does not parse: %s" % (path, number, line[:100]))
            continue

        # the file ends with the loop that applies the settings
        if line.startswith("foreach {objects setter}") and lines[-1] == "}":
            break
        fail("%s:%d does not parse: %s" % (path, number, line[:100]))
    else:
        fail("%s ends without the loop that applies the activity" % path)
    if not activity:
        fail("%s sets no activity" % path)
    return activity


def read_macro_mw(path):
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except FileNotFoundError:
        fail("no file %s" % path)
    except tomllib.TOMLDecodeError as error:
        fail("%s does not parse: %s" % (path, error))
    macro_mw = config.get("power", {}).get("macro_mw")
    if not macro_mw:
        fail("%s has no [power] macro_mw" % path)
    return macro_mw


def clock_pin_energy(cell):
    # mean rise and fall energy of each clock pin, in pJ a transition
    path = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM", cell + ".lib")
    energies = {}
    pin = None
    is_clock = False
    values = []
    for line in read_lines(path) + ["pin(end)"]:
        found = re.match(r"\s*(?:pin|bus)\s*\(\s*(\S+?)\s*\)", line)
        if found:
            if pin and is_clock:
                if not values:
                    fail("%s: clock pin %s has no internal power" % (path, pin))
                energies[pin] = sum(values) / len(values)
            pin, is_clock, values = found.group(1), False, []
        elif re.match(r"\s*clock\s*:\s*true", line):
            is_clock = True
        elif pin and re.match(r"\s*values\s*\(", line):
            values.extend(float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", line))
    if not energies:
        fail("%s has no clock pin" % path)
    return energies


def close(value, reference):
    return abs(value - reference) <= TOLERANCE * abs(reference) + 1e-9


def table(title, header, rows, aligns=None):
    aligns = aligns or "l" + "r" * (len(header) - 1)
    cells = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[k]) for row in cells) for k in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(title)
    print()
    print(rule)
    for index, row in enumerate(cells):
        print("  ".join(value.ljust(width) if align == "l" else value.rjust(width)
                        for value, width, align in zip(row, widths, aligns)).rstrip())
        if index == 0:
            print(rule)
    print(rule)
    print()


def mw(value):
    return "%.3f" % value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("def_path")
    parser.add_argument("--config", default=os.path.join(REPOSITORY, "signoff/fde_engine.common.toml"))
    arguments = parser.parse_args()
    folder = arguments.folder

    figures = read_report(os.path.join(folder, "report.json"))
    instances = read_instances(os.path.join(folder, "power/instances.tsv"))
    groups, clocks = read_clocks(os.path.join(folder, "power/clocks.log"))
    activity = read_activity(os.path.join(folder, "activity/activity.tcl"))
    macro_mw = read_macro_mw(arguments.config)
    if not os.path.isfile(arguments.def_path):
        fail("no file %s" % arguments.def_path)
    _, blocks = read_lef(os.path.join(FLOW_HOME, "platforms/asap7/lef"))
    _, _, cells, _, nets, _ = read_def(arguments.def_path)
    if not cells or not nets:
        fail("no placed components or no nets in %s" % arguments.def_path)
    label = classify(cells, nets, blocks)

    # the layout and the power table must hold the same instances
    placed = {name: master for name, master, *_ in cells}
    for name, (cell, _) in instances.items():
        if placed.get(name) != cell:
            fail("%s (%s) of instances.tsv is %s in %s" % (name, cell, placed.get(name, "missing"), arguments.def_path))
    if len(placed) != len(instances):
        fail("%s places %d instances, instances.tsv lists %d" % (arguments.def_path, len(placed), len(instances)))
    for name in groups:
        if name not in instances:
            fail("clocks.log names %s, which instances.tsv does not list" % name)

    macros = sorted(name for name, (cell, _) in instances.items() if cell in blocks)
    for name in macros:
        if instances[name][0] not in macro_mw:
            fail("%s has no macro_mw for %s" % (arguments.config, instances[name][0]))
    added = sum(macro_mw[instances[name][0]] for name in macros)

    def kind(name):
        cell = instances[name][0]
        if cell in blocks:
            return "macro"
        if groups.get(name) == "clock":
            return "gate" if cell.startswith("ICG") else "buffer"
        if groups.get(name) == "sequential":
            return "register"
        return "physical" if PHYSICAL.match(name) else "logic"

    kinds = {name: kind(name) for name in instances}

    # sums against the report
    totals = defaultdict(lambda: [0.0] * 4)
    counts = defaultdict(int)
    for name, (_, values) in instances.items():
        for k in range(4):
            totals[kinds[name]][k] += values[k]
        counts[kinds[name]] += 1
    everything = [sum(part[k] for part in totals.values()) for k in range(4)]
    checks = [
        ("power_mw", everything[3] + added),
        ("internal_power_mw", everything[0]),
        ("switching_power_mw", everything[1]),
        ("leakage_power_mw", everything[2]),
        ("clock_power_mw", totals["buffer"][3] + totals["gate"][3]),
        ("sequential_power_mw", totals["register"][3]),
        ("combinational_power_mw", totals["logic"][3] + totals["physical"][3]),
        ("macro_power_mw", totals["macro"][3] + added),
    ]
    for figure, value in checks:
        if not close(value, figures[figure]):
            fail("the instances add up to %.4f mW, the report's %s is %.4f mW" % (value, figure, figures[figure]))

    print("power of %s on the workload (%.1f ns), layout %s" % (folder, figures["workload_ns"], arguments.def_path))
    print("report power_mw %.3f = Liberty %.3f + macro_mw %.3f (%d macros), within %.1f %%" % (
        figures["power_mw"], everything[3], added, len(macros), TOLERANCE * 100))
    print()

    # by kind
    rows = []
    names = [("buffer", "clock buffers"), ("gate", "clock gates"), ("register", "registers"),
             ("logic", "combinational"), ("physical", "fill, tap, decap"), ("macro", "SRAM macros, Liberty")]
    for key, title in names:
        internal, switching, leakage, total = totals[key]
        rows.append([title, counts[key], mw(internal), mw(switching), mw(leakage), mw(total),
                     "%.1f" % (100 * total / figures["power_mw"])])
    rows.append(["SRAM macros, macro_mw", "", "", "", "", mw(added), "%.1f" % (100 * added / figures["power_mw"])])
    rows.append(["total", len(instances), mw(everything[0]), mw(everything[1]), mw(everything[2]),
                 mw(everything[3] + added), "100.0"])
    table("by kind (mW)", ["kind", "cells", "internal", "switching", "leakage", "total", "%"], rows)

    # clock network as a tree over the DEF nets
    clock_cells = {name for name, key in kinds.items() if key in ("buffer", "gate")}
    sinks_all = {name for name, group in groups.items() if group == "sequential"}
    pins_of = defaultdict(list)
    for index, pins in enumerate(nets):
        for inst, pin in pins:
            pins_of[inst].append((index, pin))
    children = defaultdict(list)
    loads = defaultdict(list)
    parent = {}
    for name in clock_cells:
        outputs = [index for index, pin in pins_of[name] if pin in OUTPUTS]
        if len(outputs) != 1:
            fail("clock cell %s has %d output nets in the DEF" % (name, len(outputs)))
        for inst, pin in nets[outputs[0]]:
            if inst == name:
                continue
            if inst in clock_cells and pin in CLOCK_INPUTS:
                children[name].append(inst)
                parent[inst] = name
            elif inst in sinks_all:
                loads[name].append(inst)

    below = {}

    def sinks(name, path=()):
        if name in path:
            fail("the clock network loops through %s" % name)
        if name not in below:
            found = set(loads[name])
            for child in children[name]:
                found |= sinks(child, path + (name,))
            below[name] = found
        return below[name]

    port_rates = {}
    for clock in clocks:
        if clock not in activity:
            fail("activity.tcl has no setting for the clock %s" % clock)
        port_rates[clock] = activity[clock][0]

    def pin_activity(pin):
        if pin not in activity:
            fail("activity.tcl has no setting for %s" % pin)
        return activity[pin]

    def source(name):
        top = name
        while top in parent:
            top = parent[top]
        pin = "A" if kinds[top] == "buffer" else "CLK"
        rate = pin_activity(top + "." + pin)[0]
        for clock, port_rate in port_rates.items():
            if close(rate, port_rate):
                return clock, port_rate
        fail("%s.%s toggles %.4g times a second, which matches no clock port" % (top, pin, rate))

    # gates above each register and macro
    driver = {sink: name for name in clock_cells for sink in loads[name]}
    paths = {}
    for name in sinks_all:
        above = set()
        cell = driver.get(name)
        while cell:
            if kinds[cell] == "gate":
                above.add("named" if not cell.startswith("clockgate") else "inferred")
            cell = parent.get(cell)
        if name not in driver:
            paths[name] = ("none", "no clock cell")
        elif not above:
            paths[name] = (source(driver[name])[0], "free-running")
        else:
            paths[name] = (source(driver[name])[0], " and ".join(sorted(above, reverse=True)) + " gate")

    # units
    def unit_of(name):
        index = label.get(name, LOOSE)
        if index == MACROS:
            return next((k for k, (_, _, pattern) in enumerate(UNITS) if re.match(pattern, name)), LOOSE)
        return index

    titles = [unit for unit, _, _ in UNITS] + ["scan_en tree", "SRAM macros", "not assigned"]
    no_sink = len(titles)
    titles.append("clock, no sinks")
    parts = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    free = defaultdict(int)
    for name, (_, values) in instances.items():
        key = kinds[name]
        if key == "physical":
            continue
        if key in ("buffer", "gate"):
            share = defaultdict(int)
            for sink in sinks(name):
                share[unit_of(sink)] += 1
            if not share:
                parts[no_sink][3] += values[3]
            for unit, count in share.items():
                parts[unit][3] += values[3] * count / len(below[name])
            continue
        unit = unit_of(name)
        if key == "register":
            parts[unit][0] += 1
            free[unit] += paths[name][1] == "free-running"
            parts[unit][1] += values[3]
        elif key == "logic":
            parts[unit][2] += values[3]
        else:
            parts[unit][4] += values[3]
    rows = []
    for unit in range(len(titles)):
        if unit not in parts:
            continue
        registers, register_mw, logic_mw, clock_mw, macro_mw_liberty = parts[unit]
        total = register_mw + logic_mw + clock_mw + macro_mw_liberty
        rows.append([titles[unit], registers, free[unit], mw(register_mw), mw(logic_mw), mw(clock_mw),
                     mw(macro_mw_liberty) if macro_mw_liberty else "", mw(total),
                     "%.1f" % (100 * total / figures["power_mw"])])
    rows.append(["SRAM macro_mw", "", "", "", "", "", mw(added), mw(added), "%.1f" % (100 * added / figures["power_mw"])])
    rows.append(["total", sum(part[0] for part in parts.values()), sum(free.values()), mw(totals["register"][3]),
                 mw(totals["logic"][3]), mw(totals["buffer"][3] + totals["gate"][3]),
                 mw(totals["macro"][3] + added), mw(everything[3] + added), "100.0"])
    table("by unit (mW; clock cells shared out by the registers and macros below them)",
          ["unit", "registers", "free-running", "register", "logic", "clock", "macro", "total", "%"], rows)

    # by threshold voltage
    vt = defaultdict(lambda: [0, 0.0, 0.0])
    logic_cells = 0
    for name, (cell, values) in instances.items():
        if kinds[name] == "macro":
            group = "SRAM macros"
        elif kinds[name] == "physical":
            group = "fill, tap, decap"
        else:
            found = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
            if not found:
                fail("no threshold voltage in the cell name %s of %s" % (cell, name))
            group = THRESHOLDS[found.group(1)]
            logic_cells += 1
        vt[group][0] += 1
        vt[group][1] += values[3]
        vt[group][2] += values[2]
    rows = []
    for group in ["LVT", "SLVT", "RVT", "SRAM macros", "fill, tap, decap"]:
        count, total, leakage = vt[group]
        share = "%.1f" % (100 * count / logic_cells) if group in THRESHOLDS.values() else ""
        rows.append([group, count, share, mw(total), mw(leakage), "%.1f" % (100 * leakage / everything[2])])
    table("by threshold voltage (mW; cells % of the standard cells without fill, tap and decap)",
          ["Vt", "cells", "cells %", "total", "leakage", "leakage %"], rows)

    # clock gates
    gates = sorted(name for name, key in kinds.items() if key == "gate")
    gates_below = defaultdict(int)
    for name in gates:
        above = name
        while above in parent:
            above = parent[above]
            gates_below[above] += 1
    gate_rows = {}
    for name in gates:
        clock, rate = source(name)
        toggles, duty = pin_activity(name + ".GCLK")
        enable = pin_activity(name + ".ENA")[1]
        registers = sum(1 for sink in sinks(name) if kinds[sink] == "register")
        macro_sinks = sum(1 for sink in sinks(name) if kinds[sink] == "macro")
        gate_rows[name] = (clock, toggles / rate, duty, enable, registers, macro_sinks, gates_below[name],
                           instances[name][1][3] * 1e3)
    named = [name for name in gates if not name.startswith("clockgate")]
    inferred = [name for name in gates if name.startswith("clockgate")]
    header = ["gate", "clock", "open", "GCLK duty", "ENA duty", "registers", "macros", "gates below", "uW"]

    def gate_row(name):
        clock, opened, duty, enable, registers, macro_sinks, gates_below, micro = gate_rows[name]
        return [name, clock, "%.4f" % opened, "%.4f" % duty, "%.4f" % enable, registers, macro_sinks,
                gates_below, "%.1f" % micro]

    if named:
        table("named clock gates (open = GCLK rising edges / clock rising edges)", header,
              [gate_row(name) for name in named])
    else:
        print("named clock gates: none")
        print()
    if inferred:
        registers = sum(gate_rows[name][4] for name in inferred)
        weighted = sum(gate_rows[name][1] * gate_rows[name][4] for name in inferred) / max(registers, 1)
        plain = sum(gate_rows[name][1] for name in inferred) / len(inferred)
        power = sum(gate_rows[name][7] for name in inferred) / 1e3
        table("inferred clock gates (clockgate*)", ["gates", "registers", "open, by registers", "open, mean",
                                                    "gate cells mW"],
              [[len(inferred), registers, "%.4f" % weighted, "%.4f" % plain, mw(power)]])
        largest = sorted(inferred, key=lambda name: -gate_rows[name][7])[:10]
        table("inferred clock gates, ten largest by power", header, [gate_row(name) for name in largest])

    gating = defaultdict(lambda: [0, 0])
    for name in sinks_all:
        gating[paths[name]][0 if kinds[name] == "register" else 1] += 1
    table("registers and macros by the gates above them", ["clock", "path", "registers", "macros"],
          [[*path, registers, macro_count] for path, (registers, macro_count) in sorted(gating.items())], "llrr")

    # SRAM macros
    rows = []
    for name in macros:
        cell, values = instances[name]
        energies = clock_pin_energy(cell)
        clock_text = []
        model = 0.0
        for pin in MACRO_CLOCKS:
            if pin not in energies:
                continue
            toggles = pin_activity(name + "." + pin)[0]
            driver = [inst for index, own in pins_of[name] if own == pin
                      for inst, other in nets[index] if inst in clock_cells and other in OUTPUTS]
            if not driver:
                fail("no clock cell drives %s.%s in the DEF" % (name, pin))
            _, rate = source(driver[0])
            clock_text.append("%s %.3f" % (pin, toggles / rate))
            model += toggles * energies[pin] * 1e-9
        enables = ["%s %.3f" % (pin.replace("_in", ""), activity[name + "." + pin][1])
                   for pin in MACRO_ENABLES if name + "." + pin in activity]
        if not enables:
            fail("activity.tcl has no enable of %s" % name)
        rows.append([name, cell, ", ".join(clock_text), ", ".join(enables), mw(values[0]), mw(values[1]),
                     mw(values[2]), mw(values[3]), mw(model), mw(macro_mw[cell])])
    table("SRAM macros (mW; clocks as a fraction of the clock's edges, enables as duty; clock pin model = "
          "clock transitions x the Liberty clock pin energy)",
          ["macro", "cell", "clock edges", "enable duty", "internal", "switching", "leakage", "Liberty",
           "clock pin model", "macro_mw"], rows, "llll" + "r" * 6)


if __name__ == "__main__":
    main()
