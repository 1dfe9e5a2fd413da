#!/usr/bin/env python3
# usage: scripts/check_views.py FINAL.def LISTING SLOW.lib FAST.lib
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from open_spine_bands import read_def  # noqa: E402
from pin_order import edge_of, read_pins  # noqa: E402

# clocks, and the mode pins that the functional constraints hold constant
UNTIMED = {"clk", "ring_clk", "scan_en", "test_mode"}
CLOCK_OF = (("win_", "clk"), ("sym_", "clk"), ("ring_in_", "ring_clk"), ("ring_out_", "ring_clk"))
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    stream = TOKEN.findall(text)
    position = 0

    def statements():
        nonlocal position
        node = {"attrs": {}, "groups": []}
        while position < len(stream) and stream[position] != "}":
            name = stream[position]
            position += 1
            if stream[position] == ":":
                position += 1
                value = []
                while stream[position] not in (";", "}"):
                    value.append(stream[position].strip('"'))
                    position += 1
                if stream[position] == ";":
                    position += 1
                node["attrs"][name] = " ".join(value)
            elif stream[position] == "(":
                position += 1
                args = []
                while stream[position] != ")":
                    if stream[position] != ",":
                        args.append(stream[position].strip('"'))
                    position += 1
                position += 1
                if position < len(stream) and stream[position] == "{":
                    position += 1
                    child = statements()
                    position += 1
                    child.update(kind=name, args=args)
                    node["groups"].append(child)
                else:
                    if position < len(stream) and stream[position] == ";":
                        position += 1
                    node["attrs"][name] = args
            else:
                raise ValueError(f"unexpected {stream[position]!r} after {name!r}")
        return node

    return statements()["groups"][0]


def lib_pins(cell):
    pins = {}
    for group in cell["groups"]:
        if group["kind"] == "pin":
            pins[group["args"][0]] = group
        elif group["kind"] == "bus":
            pins.update(lib_pins(group))
    return pins


def arcs(pin, timing_type, late=True):
    for group in pin["groups"]:
        if group["kind"] == "timing" and group["attrs"].get("timing_type") == timing_type:
            # early times stand in the groups with an sdf_cond
            if timing_type != "rising_edge" or late == ("sdf_cond" not in group["attrs"]):
                yield group


def first_entry(arc, kinds, pick=max):
    # the table's first entry: no clock slew, no input slew, the least load
    values = [float(table["attrs"]["values"][0].split(",")[0]) for table in arc["groups"] if table["kind"] in kinds]
    return pick(values) if values else None


def figure(pins, prefix, timing_type, kinds, late=True, pick=max):
    found = [first_entry(arc, kinds, pick) for name, pin in pins.items() if name.startswith(prefix)
             for arc in arcs(pin, timing_type, late)]
    found = [value for value in found if value is not None]
    return pick(found) if found else None


def check_library(path, directions, timer_ports):
    library = parse_liberty(open(path).read())
    name = library["args"][0]
    cells = [group for group in library["groups"] if group["kind"] == "cell"]
    if [cell["args"][0] for cell in cells] != ["fde_engine"]:
        fail(f"{path} holds the cells {[cell['args'][0] for cell in cells]}, not fde_engine alone")
        return name, {}
    pins = lib_pins(cells[0])

    for port, direction in sorted(directions.items()):
        pin = pins.get(port)
        if pin is None:
            fail(f"{port} is missing from {name}")
            continue
        given = pin["attrs"].get("direction")
        if given is None:
            fail(f"{port} has no direction in {name}")
        elif given != direction:
            fail(f"{port} is an {given} in {name} and an {direction} in the DEF")
        if timer_ports.get((name, port)) != direction:
            fail(f"{port} is read by the timer as {timer_ports.get((name, port), 'missing')} from {name}")
        if port in ("clk", "ring_clk"):
            if pin["attrs"].get("clock") != "true":
                fail(f"{port} is no clock in {name}")
            continue
        if port in UNTIMED:
            continue
        wanted = "setup_rising" if direction == "input" else "rising_edge"
        clocks = {arc["attrs"].get("related_pin") for arc in arcs(pin, wanted)}
        expected = next((clock for prefix, clock in CLOCK_OF if port.startswith(prefix)), None)
        if not clocks:
            fail(f"{port} has no {wanted} arc in {name}")
        elif expected and clocks != {expected}:
            fail(f"{port} has its {wanted} arc on {', '.join(sorted(clocks))} in {name}, not on {expected}")
    for port in sorted(set(pins) - set(directions)):
        fail(f"{name} has a port {port} that the DEF lacks")

    clock = pins.get("clk", {"groups": []})
    outputs = ("cell_rise", "cell_fall")
    checks = ("rise_constraint", "fall_constraint")
    figures = {
        "voltage": float(library["attrs"].get("nom_voltage", "nan")),
        "sym_data": figure(pins, "sym_data", "rising_edge", outputs),
        "sym_data_early": figure(pins, "sym_data", "rising_edge", outputs, late=False, pick=min),
        "sym_valid": figure(pins, "sym_valid", "rising_edge", outputs),
        "win_setup": figure(pins, "win_", "setup_rising", checks),
        "win_hold": figure(pins, "win_", "hold_rising", checks),
        "ring_out": figure(pins, "ring_out_", "rising_edge", outputs),
        "ring_in_setup": figure(pins, "ring_in_", "setup_rising", checks),
        "period": figure({"clk": clock}, "clk", "minimum_period", checks),
        "insertion": figure({"clk": clock}, "clk", "max_clock_tree_path", outputs),
    }
    return name, figures


def check_abstract(def_path, listing):
    die, def_pins = read_pins(def_path)
    _, bands = read_def(def_path)

    directions = {}
    in_pins = False
    with open(def_path) as lines:
        for line in lines:
            if line.startswith("PINS"):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                found = re.match(r"\s*- (\S+) .*\+ DIRECTION (\w+)", line)
                if found:
                    directions[found.group(1)] = found.group(2).lower()

    size = None
    lef_pins = {}
    obstructions = {}
    timer_ports = {}
    for fields in (line.split() for line in open(listing)):
        if fields[0] == "size":
            size = (int(fields[1]), int(fields[2]))
        elif fields[0] == "pin":
            entry = lef_pins.setdefault(fields[1], {"direction": fields[2].lower(), "use": fields[3], "shapes": set()})
            entry["shapes"].add((fields[4], *map(int, fields[5:9])))
        elif fields[0] == "obs":
            obstructions.setdefault(fields[1], []).append(tuple(map(int, fields[2:6])))
        elif fields[0] == "port":
            timer_ports[(fields[1], fields[2])] = fields[3]

    if size != die:
        fail(f"the LEF's size {size} differs from the DEF's die {die}")

    signal = {}
    for name, kind, x, y, shapes in def_pins:
        placed = {(layer, x + x1, y + y1, x + x2, y + y2) for layer, x1, y1, x2, y2 in shapes}
        lef = lef_pins.get(name)
        if lef is None:
            fail(f"pin {name} is missing from the LEF")
            continue
        if lef["use"] != kind:
            fail(f"pin {name} is {lef['use']} in the LEF and {kind} in the DEF")
        def_layers = sorted({shape[0] for shape in placed})
        lef_layers = sorted({shape[0] for shape in lef["shapes"]})
        if lef_layers != def_layers:
            fail(f"pin {name} is on {' '.join(lef_layers)} in the LEF and on {' '.join(def_layers)} in the DEF")
        elif lef["shapes"] != placed:
            fail(f"pin {name} has other shapes in the LEF than in the DEF")
        if kind == "SIGNAL":
            signal[name] = directions[name]
            lef_edges = {edge_of((x1 + x2) // 2, (y1 + y2) // 2, die) for _, x1, y1, x2, y2 in lef["shapes"]}
            if lef_edges != {edge_of(x, y, die)}:
                fail(f"pin {name} is on the {' '.join(sorted(lef_edges))} edge in the LEF and on the {edge_of(x, y, die)} edge in the DEF")
        elif def_layers != ["M7"]:
            fail(f"supply pin {name} is on {' '.join(def_layers)}, not on M7")
        if lef["direction"] != directions[name]:
            fail(f"pin {name} is an {lef['direction']} in the LEF and an {directions[name]} in the DEF")
    for name in sorted(set(lef_pins) - {pin[0] for pin in def_pins}):
        fail(f"pin {name} of the LEF is not in the DEF")
    supplies = sorted(name for name, kind, *_ in def_pins if kind != "SIGNAL")
    straps = sum(len(lef_pins[name]["shapes"]) for name in supplies if name in lef_pins)
    print(f"pins: {len(signal)} signal pins and {', '.join(supplies)} with {straps} M7 straps read back")

    # every routing layer is blocked, except the spine bands on M7
    for layer in ("M1", "M2", "M3", "M4", "M5", "M6", "M7"):
        if layer not in obstructions:
            fail(f"no obstruction on {layer}")
    closed = 0
    for band in bands:
        for box in obstructions.get("M7", []):
            if box[0] < band[2] and band[0] < box[2] and box[1] < band[3] and band[1] < box[3]:
                fail(f"M7 obstruction over the spine band at x = {band[0] / 1000:.3f} um")
                closed += 1
                break
    print(f"obstructions on {' '.join(sorted(obstructions))}; {len(bands) - closed} of {len(bands)} spine bands open on M7")
    return signal, timer_ports


def main():
    def_path, listing, slow_path, fast_path = sys.argv[1:5]
    directions, timer_ports = check_abstract(def_path, listing)
    slow_name, slow = check_library(slow_path, directions, timer_ports)
    fast_name, fast = check_library(fast_path, directions, timer_ports)

    rows = (("nominal voltage (V)", "voltage"), ("sym_data clock to output, late (ps)", "sym_data"),
            ("sym_data clock to output, early (ps)", "sym_data_early"),
            ("sym_valid clock to output, late (ps)", "sym_valid"), ("win_* setup (ps)", "win_setup"),
            ("win_* hold (ps)", "win_hold"), ("ring_out_* clock to output, late (ps)", "ring_out"),
            ("ring_in_* setup (ps)", "ring_in_setup"), ("clk minimum period (ps)", "period"),
            ("clk insertion delay, late (ps)", "insertion"))
    print(f"{'figure':40} {slow_name:>16} {fast_name:>16}")
    for label, key in rows:
        values = [figures.get(key) for figures in (slow, fast)]
        print(f"{label:40} " + " ".join(f"{value:16.2f}" if value is not None else f"{'none':>16}" for value in values))

    # the fast model must not carry the slow corner's delays
    for key, label in (("sym_data", "clock-to-output on sym_data"), ("period", "minimum period of clk")):
        if slow.get(key) is None or fast.get(key) is None:
            fail(f"no {label} to compare")
        elif not fast[key] < slow[key]:
            fail(f"{label} at FF ({fast[key]:.2f} ps) is not smaller than at SS ({slow[key]:.2f} ps)")

    if failures:
        print(f"check_views: {len(failures)} failures")
        sys.exit(1)
    print("check_views: the LEF and both timing models agree with the final block")


if __name__ == "__main__":
    main()
