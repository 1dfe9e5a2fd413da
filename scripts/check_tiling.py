#!/usr/bin/env python3
# usage: scripts/check_tiling.py VIEWS_DIR [--lef LEF] [--columns N] [--rows N] [--pitch X Y]
import argparse
import glob
import gzip
import math
import os
import re
import sys
import tomllib
from decimal import Decimal

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_views import arcs, lib_pins, parse_liberty  # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
EDGES = ("west", "north", "east", "south")
EDGE_RULES = (("win_", "west"), ("sym_", "east"), ("ring_", "north"), ("clk", "north"), ("rst_n", "north"),
              ("scan_", "north"), ("test_mode", "north"))
RING_PAIRS = (("ring_out_data", "ring_in_data"), ("ring_out_cmd[0]", "ring_in_cmd[0]"),
              ("ring_out_cmd[1]", "ring_in_cmd[1]"))
SPINE_SHARE = Decimal(1) / 3
# a ring hop runs across on M6 and along a column on M7, the layers next to the M5 pins and the spine
HORIZONTAL_LAYER = "M6"
VERTICAL_LAYER = "M7"

failures = []


class Unreadable(Exception):
    pass


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def read_text(path, what):
    if not os.path.isfile(path):
        raise Unreadable(f"{what} {path} is missing")
    with open(path) as handle:
        return handle.read()


def microns(text, dbu):
    value = Decimal(text) * dbu
    if value != value.to_integral_value():
        raise Unreadable(f"{text} um is not a whole number of database units")
    return int(value)


def um(value, dbu):
    return f"{value / dbu:.3f}"


# kit

def read_kit(platform_tcl):
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    text = read_text(platform_tcl, "flow platform file")
    found = re.search(r"^set platform (\S+)", text, re.M)
    if not found:
        raise Unreadable(f"{platform_tcl} does not set the platform")
    platform = found.group(1).replace("$::env(FLOW_HOME)", flow_home)
    lefs = [name.replace("$platform", platform) for name in re.findall(r"^read_lef (\S+)", text, re.M)]
    lefs = [name for name in lefs if "$" not in name]
    tech = [name for name in lefs if "tech" in os.path.basename(name)]
    if len(tech) != 1:
        raise Unreadable(f"{platform_tcl} names {len(tech)} tech LEFs")

    kit = {"platform": platform}
    text = read_text(tech[0], "tech LEF")
    units = re.search(r"DATABASE MICRONS (\d+)", text)
    grid = re.search(r"MANUFACTURINGGRID ([\d.]+)", text)
    if not units or not grid:
        raise Unreadable(f"{tech[0]}: no database units or manufacturing grid")
    kit["dbu"] = int(units.group(1))
    kit["grid"] = microns(grid.group(1), kit["dbu"])
    kit["layers"] = {}
    for name, body in re.findall(r"^LAYER (M\d)\s*\n(.*?)^END \1", text, re.M | re.S):
        pitch = re.search(r"^\s*PITCH ([\d.]+)", body, re.M)
        width = re.search(r"^\s*WIDTH ([\d.]+)", body, re.M)
        direction = re.search(r"^\s*DIRECTION (\w+)", body, re.M)
        if pitch and width and direction:
            kit["layers"][name] = {"pitch": microns(pitch.group(1), kit["dbu"]),
                                   "width": microns(width.group(1), kit["dbu"]),
                                   "direction": direction.group(1)}

    sites = set()
    for path in lefs:
        if path == tech[0]:
            continue
        for name, body in re.findall(r"^SITE (\S+)\s*\n(.*?)^END \1", read_text(path, "cell LEF"), re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if "CLASS CORE" in body and size:
                sites.add((name, microns(size.group(1), kit["dbu"]), microns(size.group(2), kit["dbu"])))
    if len(sites) != 1:
        raise Unreadable(f"the kit's cell LEFs define {len(sites)} core sites, not one")
    kit["site"] = sites.pop()

    tracks = read_text(os.path.join(platform, "openRoad", "make_tracks.tcl"), "kit track file")
    found = re.search(r"^make_tracks M7 -x_offset ([\d.]+) -x_pitch ([\d.]+)", tracks, re.M)
    if not found:
        raise Unreadable("the kit's track file has no M7 tracks")
    kit["m7_offset"] = microns(found.group(1), kit["dbu"])
    kit["m7_pitch"] = microns(found.group(2), kit["dbu"])

    rc = read_text(os.path.join(platform, "setRC.tcl"), "kit wire RC file")
    kit["rc"] = {layer: (float(resistance), float(capacitance)) for layer, resistance, capacitance in
                 re.findall(r"set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)", rc)}
    for layer in ("M4", "M5", "M7", HORIZONTAL_LAYER, VERTICAL_LAYER):
        if layer not in kit["layers"]:
            raise Unreadable(f"the tech LEF has no pitch and width for {layer}")
    for layer in (HORIZONTAL_LAYER, VERTICAL_LAYER):
        if layer not in kit["rc"]:
            raise Unreadable(f"the kit's wire RC file has no {layer}")
    return kit


# abstract

def read_abstract(path, dbu):
    text = read_text(path, "abstract")
    units = re.search(r"DATABASE MICRONS (\d+)", text)
    if not units or int(units.group(1)) != dbu:
        raise Unreadable(f"{path}: database units differ from the kit's {dbu}")
    macros = re.findall(r"^MACRO (\S+)", text, re.M)
    if len(macros) != 1:
        raise Unreadable(f"{path} holds {len(macros)} macros, not one")
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not size:
        raise Unreadable(f"{path}: no SIZE")

    abstract = {"name": macros[0], "size": (microns(size.group(1), dbu), microns(size.group(2), dbu)),
                "pins": {}, "obstructions": {}}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        pin = {"direction": "", "use": "SIGNAL", "shapes": []}
        layer = None
        for line in body.split("\n"):
            fields = line.replace(";", " ").split()
            if not fields or fields[0] in ("PORT", "END"):
                continue
            if fields[0] == "DIRECTION":
                pin["direction"] = fields[1]
            elif fields[0] == "USE":
                pin["use"] = fields[1]
            elif fields[0] == "LAYER":
                layer = fields[1]
            elif fields[0] == "RECT" and layer and len(fields) == 5:
                pin["shapes"].append((layer, *(microns(value, dbu) for value in fields[1:])))
            else:
                raise Unreadable(f"{path}: pin {name}: cannot read '{line.strip()}'")
        if not pin["shapes"]:
            raise Unreadable(f"{path}: pin {name} has no shape")
        abstract["pins"][name] = pin
    if not abstract["pins"]:
        raise Unreadable(f"{path}: no pins")

    found = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if not found:
        raise Unreadable(f"{path}: no obstructions")
    layer = None
    for line in found.group(1).split("\n"):
        fields = line.replace(";", " ").split()
        if not fields:
            continue
        if fields[0] == "LAYER":
            layer = fields[1]
        elif fields[0] == "RECT" and layer and len(fields) == 5:
            abstract["obstructions"].setdefault(layer, []).append(tuple(microns(value, dbu) for value in fields[1:]))
        else:
            raise Unreadable(f"{path}: obstruction: cannot read '{line.strip()}'")
    return abstract


def edge_of(box, size):
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    distances = (x, size[1] - y, size[0] - x, y)
    return EDGES[distances.index(min(distances))]


def signal_pins(abstract):
    pins = {}
    for name, pin in abstract["pins"].items():
        if pin["use"] != "SIGNAL":
            continue
        box = pin["shapes"][0][1:]
        edge = edge_of(box, abstract["size"])
        along = (box[0] + box[2]) // 2 if edge in ("north", "south") else (box[1] + box[3]) // 2
        pins[name] = {"edge": edge, "along": along, "layer": pin["shapes"][0][0], "box": box}
    return pins


# array

def place_copies(columns, rows, pitch):
    return [(column, row, column * pitch[0], row * pitch[1]) for row in range(rows) for column in range(columns)]


def check_overlap_and_grid(copies, size, pitch, kit, abstract):
    dbu = kit["dbu"]
    overlap = 0
    for index, first in enumerate(copies):
        for second in copies[index + 1:]:
            dx = min(first[2], second[2]) + size[0] - max(first[2], second[2])
            dy = min(first[3], second[3]) + size[1] - max(first[3], second[3])
            if dx > 0 and dy > 0:
                overlap += dx * dy
                fail(f"copies {first[:2]} and {second[:2]} overlap by {um(dx, dbu)} x {um(dy, dbu)} um")
    gaps = (pitch[0] - size[0], pitch[1] - size[1])
    print(f"overlap: {overlap / dbu ** 2:.3f} um^2 between copies; gap {um(gaps[0], dbu)} um between columns, "
          f"{um(gaps[1], dbu)} um between rows")

    grid = kit["grid"]
    site, width, height = kit["site"]
    coordinates = [value for pin in abstract["pins"].values() for shape in pin["shapes"] for value in shape[1:]]
    coordinates += [value for boxes in abstract["obstructions"].values() for box in boxes for value in box]
    off_grid = [value for value in coordinates + list(size) if value % grid]
    if off_grid:
        fail(f"{len(off_grid)} coordinates of the abstract off the {um(grid, dbu)} um manufacturing grid, "
             f"the first at {um(off_grid[0], dbu)} um")
    print(f"grid: outline {um(size[0], dbu)} x {um(size[1], dbu)} um is {size[0] / width:g} x {size[1] / height:g} "
          f"sites of {site} ({um(width, dbu)} x {um(height, dbu)} um), manufacturing grid {um(grid, dbu)} um")
    for column, row, x, y in copies:
        problems = []
        if x % grid or y % grid:
            problems.append("the manufacturing grid")
        if x % width:
            problems.append(f"the site grid in x ({x / width:g} sites)")
        if y % height:
            problems.append(f"the site grid in y ({y / height:g} rows)")
        if problems:
            fail(f"copy ({column},{row}) at x = {um(x, dbu)}, y = {um(y, dbu)} um is off {' and '.join(problems)}")


def check_supply(copies, abstract, sources, kit, pitch_x, m8_pitch):
    dbu = kit["dbu"]
    size = abstract["size"]
    for net in ("VDD", "VSS"):
        pin = abstract["pins"].get(net)
        straps = sorted(shape for shape in (pin["shapes"] if pin else []) if shape[0] == "M7")
        if not straps:
            fail(f"no M7 straps of {net} in the abstract")
            continue
        centres = sorted((shape[1] + shape[3]) // 2 for shape in straps)
        steps = [second - first for first, second in zip(centres, centres[1:])]
        pitch = max(set(steps), key=steps.count) if steps else 0
        for first, second in zip(centres, centres[1:]):
            if second - first != pitch:
                fail(f"M7 strap of {net} at x = {um(second, dbu)} um is off the {um(pitch, dbu)} um pitch "
                     f"({um(second - first, dbu)} um from the strap before)")
        seam = pitch_x + centres[0] - centres[-1]
        print(f"straps: {net} {len(centres)} on M7, pitch {um(pitch, dbu)} um, offset {um(centres[0], dbu)} um, "
              f"{um(seam, dbu)} um from the last strap of a copy to the first of its east neighbour")

        points = sources.get(net)
        if not points:
            fail(f"no feed points of {net} in the sign-off configuration")
            continue
        assumed = {(microns(str(x), dbu), microns(str(y), dbu)) for layer, x, y in points if layer == "M7"}
        rows = sorted({y for x, y in assumed})
        if len(rows) < 2:
            fail(f"the feed points of {net} give no M8 pitch")
            continue
        row_pitch = rows[1] - rows[0]
        if any(second - first != row_pitch for first, second in zip(rows, rows[1:])):
            fail(f"the feed points of {net} are not at one M8 pitch")
            continue
        if row_pitch != m8_pitch:
            fail(f"the feed points of {net} repeat every {um(row_pitch, dbu)} um, the flow settings give an M8 pitch "
                 f"of {um(m8_pitch, dbu)} um")
        print(f"feed points: {net} {len(assumed)} assumed, M8 rows at y = {um(rows[0], dbu)} + "
              f"{um(row_pitch, dbu)}k um from the block origin")

        worst = None
        for column, row, x, y in copies:
            found = set()
            for shape in straps:
                centre = (shape[1] + shape[3]) // 2
                first = math.ceil((y + shape[2] - rows[0]) / row_pitch)
                last = math.floor((y + shape[4] - rows[0]) / row_pitch)
                found.update((centre, rows[0] + k * row_pitch - y) for k in range(first, last + 1))
            kept = len(found & assumed)
            offset = (rows[0] - y) % row_pitch
            if found != assumed:
                if offset != rows[0] % row_pitch:
                    cause = f"M8 rows cross at y = {um(offset, dbu)} + {um(row_pitch, dbu)}k um in place of " \
                            f"{um(rows[0] % row_pitch, dbu)} + {um(row_pitch, dbu)}k um"
                else:
                    cause = f"{len(found - assumed)} crossings on straps that the analysis did not feed"
                fail(f"{net} feed points of copy ({column},{row}): {kept} of {len(assumed)} where the drop analysis "
                     f"put them, {cause}")
            if worst is None or kept < worst[0]:
                worst = (kept, column, row)
        print(f"feed points: {net} fewest in place {worst[0]} of {len(assumed)}, copy ({worst[1]},{worst[2]})")


def check_spine(copies, abstract, kit, band_pitch):
    dbu = kit["dbu"]
    size = abstract["size"]
    shapes = list(abstract["obstructions"].get("M7", []))
    shapes += [shape[1:] for pin in abstract["pins"].values() for shape in pin["shapes"] if shape[0] == "M7"]
    if not abstract["obstructions"].get("M7"):
        fail("no M7 obstruction in the abstract")
        return
    if band_pitch % kit["m7_pitch"]:
        fail(f"the spine band pitch {um(band_pitch, dbu)} um is not a whole number of M7 tracks")
        return

    # every copy's M7 metal as x spans: a band must be open over the whole height of the array
    blocked = sorted((x + box[0], x + box[2]) for _, _, x, _ in copies for box in shapes)
    west = min(copy[2] for copy in copies)
    east = max(copy[2] for copy in copies) + size[0]
    pitch = kit["m7_pitch"]
    half = kit["layers"]["M7"]["width"] // 2
    first = math.ceil((west + half - kit["m7_offset"]) / pitch)
    last = math.floor((east - half - kit["m7_offset"]) / pitch)
    tracks = [kit["m7_offset"] + index * pitch for index in range(first, last + 1)]

    free = []
    cursor = 0
    for track in tracks:
        while cursor < len(blocked) and blocked[cursor][1] <= track - half:
            cursor += 1
        taken = False
        for low, high in blocked[cursor:]:
            if low >= track + half:
                break
            if high > track - half:
                taken = True
                break
        free.append(not taken)

    for column in sorted({copy[0] for copy in copies}):
        x = next(copy[2] for copy in copies if copy[0] == column)
        inside = [open_ for track, open_ in zip(tracks, free) if x + half <= track <= x + size[0] - half]
        print(f"spine: column {column}, {sum(inside)} of {len(inside)} M7 tracks free over every row "
              f"({100 * sum(inside) / max(len(inside), 1):.1f}%)")

    window = band_pitch // pitch
    if len(tracks) < window:
        fail("the array is narrower than one spine band period")
        return
    count = sum(free[:window])
    smallest = (count, 0)
    for start in range(1, len(tracks) - window + 1):
        count += free[start + window - 1] - free[start - 1]
        smallest = min(smallest, (count, start))
    count, start = smallest
    where = f"x = {um(tracks[start] - half, dbu)} to {um(tracks[start + window - 1] + half, dbu)} um"
    print(f"spine: {sum(free)} of {len(tracks)} M7 tracks free across the array; smallest share in "
          f"{window} tracks ({um(band_pitch, dbu)} um) is {count} ({100 * count / window:.1f}%) at {where}")
    if Decimal(count) / window < SPINE_SHARE:
        fail(f"M7 spine share {count} of {window} tracks ({100 * count / window:.1f}%) at {where}, below a third")


def read_notes_pitch(path, dbu):
    text = read_text(path, "integration notes")
    section = re.search(r"^Tiling in the array\n-+\n(.*?)(?:^\S[^\n]*\n-+\n|\Z)", text, re.M | re.S)
    if not section:
        raise Unreadable(f"{path}: no section Tiling in the array")
    pitch = []
    for direction in ("column", "row"):
        found = re.findall(rf"^{direction}\s+(\d+\.\d+)\s", section.group(1), re.M)
        if len(found) != 1:
            raise Unreadable(f"{path}: {len(found)} {direction} pitches in the table under Tiling in the array")
        pitch.append(microns(found[0], dbu))
    return tuple(pitch)


def read_notes_pins(path):
    text = read_text(path, "integration notes")
    section = re.search(r"^Pins\n-+\n(.*?)^\S[^\n]*\n-+\n", text, re.M | re.S)
    if not section:
        raise Unreadable(f"{path}: no section Pins")
    lines = [line for line in section.group(1).split("\n") if line.strip()]
    rules = [index for index, line in enumerate(lines) if re.fullmatch(r"[= ]+", line)]
    if len(rules) < 3 or not lines[rules[0] + 1].split()[:2] == ["edge", "pins"]:
        raise Unreadable(f"{path}: no pin table under Pins")
    stated = []
    for line in lines[rules[1] + 1:rules[2]]:
        fields = line.split()
        if len(fields) != 6:
            raise Unreadable(f"{path}: cannot read the pin row '{line.strip()}'")
        edge, run, count, layer, first, last = fields
        found = re.fullmatch(r"(\w+)(?:\[(\d+)(?::(\d+))?\])?", run)
        if not found:
            raise Unreadable(f"{path}: cannot read the pins '{run}'")
        bus, low, high = found.groups()
        if low is None:
            names = [bus]
        else:
            high = low if high is None else high
            step = 1 if int(high) >= int(low) else -1
            names = [f"{bus}[{bit}]" for bit in range(int(low), int(high) + step, step)]
        if len(names) != int(count):
            raise Unreadable(f"{path}: '{run}' has {len(names)} pins, the table says {count}")
        stated.append({"edge": edge, "names": names, "layer": layer, "first": first, "last": last})
    return stated


def check_pins(copies, abstract, notes, kit):
    dbu = kit["dbu"]
    pins = signal_pins(abstract)
    stated = read_notes_pins(notes)

    for name, pin in sorted(pins.items()):
        wanted = next((edge for prefix, edge in EDGE_RULES if name.startswith(prefix)), None)
        if wanted is None:
            fail(f"pin {name} has no edge in the integration rules")
        elif pin["edge"] != wanted:
            fail(f"pin {name} is on the {pin['edge']} edge, not the {wanted}")

    named = {name for entry in stated for name in entry["names"]}
    for name in sorted(named - set(pins)):
        fail(f"pin {name} of the integration notes is missing from the abstract")
    for name in sorted(set(pins) - named):
        fail(f"pin {name} of the abstract is not in the integration notes")
    for edge in EDGES:
        listed = [name for entry in stated if entry["edge"] == edge for name in entry["names"]]
        placed = [name for name in sorted(pins, key=lambda name: pins[name]["along"]) if pins[name]["edge"] == edge]
        if listed != placed:
            index = next((i for i, (a, b) in enumerate(zip(listed, placed)) if a != b), min(len(listed), len(placed)))
            fail(f"pin order on the {edge} edge differs from the integration notes at place {index + 1}: "
                 f"{placed[index] if index < len(placed) else 'nothing'} in the abstract, "
                 f"{listed[index] if index < len(listed) else 'nothing'} in the notes")
        elif listed:
            print(f"pins: {edge} edge, {len(placed)} pins in the order of the integration notes")
    for entry in stated:
        for name, position in ((entry["names"][0], entry["first"]), (entry["names"][-1], entry["last"])):
            pin = pins.get(name)
            if pin and (pin["along"] != microns(position, dbu) or pin["layer"] != entry["layer"]):
                fail(f"pin {name} at {um(pin['along'], dbu)} um on {pin['layer']}, the integration notes give "
                     f"{position} um on {entry['layer']}")

    # a pin facing a neighbour closer than one track of its layer cannot be reached by the chip
    size = abstract["size"]
    blocked = {}
    for column, row, x, y in copies:
        for name, pin in pins.items():
            box = pin["box"]
            track = kit["layers"][pin["layer"]]["pitch"] if pin["layer"] in kit["layers"] else 0
            for other in copies:
                if other[:2] == (column, row):
                    continue
                ox, oy = other[2], other[3]
                if pin["edge"] in ("west", "east"):
                    gap = x - (ox + size[0]) if pin["edge"] == "west" else ox - (x + size[0])
                    across = oy < y + box[3] and y + box[1] < oy + size[1]
                else:
                    gap = oy - (y + size[1]) if pin["edge"] == "north" else y - (oy + size[1])
                    across = ox < x + box[2] and x + box[0] < ox + size[0]
                if across and 0 <= gap < track:
                    blocked.setdefault(pin["edge"], set()).add((column, row, name))
    for edge in EDGES:
        if edge in blocked:
            copies_hit = len({entry[:2] for entry in blocked[edge]})
            fail(f"{len(blocked[edge])} {edge} pins of {copies_hit} copies face a neighbour closer than one track "
                 f"and cannot be reached")
    reachable = sum(len(pins) for _ in copies) - sum(len(entries) for entries in blocked.values())
    print(f"pins: {reachable} of {len(pins) * len(copies)} signal pins of the array face a channel or the array edge")
    return pins


# ring timing

def lookup(table, templates, values):
    template = templates.get(table["args"][0]) if table["args"] else None
    rows = [[float(value) for value in row.split(",")] for row in table["attrs"]["values"]]
    if table["args"][0] == "scalar":
        return rows[0][0]
    if template is None:
        raise Unreadable(f"no table template {table['args'][0]}")
    variables = []
    for position in (1, 2):
        variable = template["attrs"].get(f"variable_{position}")
        if variable is None:
            break
        index = table["attrs"].get(f"index_{position}") or template["attrs"].get(f"index_{position}")
        variables.append((variable, [float(value) for value in index[0].split(",")]))
    points = []
    for variable, index in variables:
        value = values.get(variable)
        if value is None:
            raise Unreadable(f"no value for the table variable {variable}")
        # beyond the last index the end segment is extended, as the timer does
        upper = min(max(1, next((i for i, entry in enumerate(index) if entry >= value), len(index) - 1)),
                    len(index) - 1)
        fraction = (value - index[upper - 1]) / (index[upper] - index[upper - 1])
        points.append((upper, fraction))
    if len(points) == 1:
        row = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        upper, fraction = points[0]
        return row[upper - 1] + fraction * (row[upper] - row[upper - 1])
    (upper_1, fraction_1), (upper_2, fraction_2) = points
    low, high = (rows[index][upper_2 - 1] + fraction_2 * (rows[index][upper_2] - rows[index][upper_2 - 1])
                 for index in (upper_1 - 1, upper_1))
    return low + fraction_1 * (high - low)


def one_arc(pin, timing_type, late=True):
    found = list(arcs(pin, timing_type, late))
    if len(found) != 1:
        raise Unreadable(f"{len(found)} {timing_type} arcs where one is expected")
    return {group["kind"]: group for group in found[0]["groups"]}


def read_model(path):
    library = parse_liberty(read_text(path, "timing model"))
    if library["attrs"].get("time_unit") != "1ps" or library["attrs"].get("capacitive_load_unit") != ["1", "fF"]:
        raise Unreadable(f"{path}: units other than ps and fF")
    templates = {group["args"][0]: group for group in library["groups"] if group["kind"] == "lu_table_template"}
    cells = [group for group in library["groups"] if group["kind"] == "cell"]
    if len(cells) != 1:
        raise Unreadable(f"{path}: {len(cells)} cells")
    return library["args"][0], templates, lib_pins(cells[0])


def read_ring_constraints(constraints):
    func = read_text(os.path.join(constraints, "fde_engine.func.sdc"), "functional constraints")
    common = read_text(os.path.join(constraints, "fde_engine.sdc"), "port constraints")
    period = re.search(r"create_clock -name ring_clk -period (\S+)", func)
    setup = re.search(r"set_clock_uncertainty -setup (\S+) \[get_clocks ring_clk\]", func)
    hold = re.search(r"set_clock_uncertainty -hold (\S+) \[get_clocks ring_clk\]", func)
    inputs = re.search(r"set_input_delay \S+ -max (\S+) \[get_ports \{ring_in_data", common)
    outputs = re.search(r"set_output_delay \S+ -max (\S+) \[get_ports \{ring_out_data", common)
    late = re.search(r"^set_timing_derate -late -cell_delay (\S+)$", common, re.M)
    early = re.search(r"^set_timing_derate -early -cell_delay (\S+)$", common, re.M)
    late_net = re.search(r"^set_timing_derate -late -net_delay (\S+)$", common, re.M)
    early_net = re.search(r"^set_timing_derate -early -net_delay (\S+)$", common, re.M)
    load = re.search(r"^set_load (\S+) \[get_ports \{ring_out_data ring_out_cmd\[\*\]\}\]$", common, re.M)
    found = (period, setup, hold, inputs, outputs, late, early, late_net, early_net, load)
    if not all(found):
        raise Unreadable("the constraints lack the ring clock, its uncertainty, the ring port budgets, the derates "
                         "or the load of the ring outputs")
    names = ("period", "setup_uncertainty", "hold_uncertainty", "input_budget", "output_budget", "late", "early",
             "late_net", "early_net", "load")
    return {name: float(match.group(1)) for name, match in zip(names, found)}


def far_end(views, platform, corner):
    # the cell behind each ring input of the next engine, and its input capacitance in the kit's library
    netlist = read_text(os.path.join(views, "fde_engine.v"), "netlist view")
    ends = {}
    for _, sink in RING_PAIRS:
        found = re.findall(rf"^\s*(\S+) \S+ \(\.A\({re.escape(sink)}\)", netlist, re.M)
        if len(found) != 1:
            raise Unreadable(f"the netlist view has {len(found)} buffers on {sink}, not one")
        ends[sink] = found[0]
    capacitance = {}
    for cell in set(ends.values()):
        flavour = {"L": "LVT", "SL": "SLVT", "R": "RVT"}.get(cell.rsplit("_", 1)[-1])
        paths = sorted(glob.glob(os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_INVBUF_{flavour}_{corner}_nldm_*.lib.gz")))
        if flavour is None or len(paths) != 1:
            raise Unreadable(f"no single buffer library of the kit for {cell} at {corner}")
        with gzip.open(paths[0], "rt") as handle:
            text = handle.read()
        start = text.find(f"cell ({cell})")
        end = text.find("cell (", start + 1)
        found = re.search(r"pin \(A\)\s*\{[^}]*?\n\s*capacitance : ([\d.]+);",
                          text[start:end if end > 0 else len(text)]) if start >= 0 else None
        if not found:
            raise Unreadable(f"{paths[0]}: no input capacitance of {cell}")
        capacitance[cell] = float(found.group(1))
    return {sink: (cell, capacitance[cell]) for sink, cell in ends.items()}


def daisy_chain(copies):
    # along each row, then up to the row above and back along it
    chain = []
    for row in sorted({copy[1] for copy in copies}):
        along = sorted((copy for copy in copies if copy[1] == row), key=lambda copy: copy[0])
        chain += along if row % 2 == 0 else along[::-1]
    return list(zip(chain, chain[1:]))


def check_ring(copies, abstract, pins, models, ring, kit, views):
    dbu = kit["dbu"]
    size = abstract["size"]
    hops = daisy_chain(copies)
    if not hops:
        fail("the array has no ring hop")
        return
    r_h, c_h = kit["rc"][HORIZONTAL_LAYER]
    r_v, c_v = kit["rc"][VERTICAL_LAYER]
    print(f"ring: {len(hops)} hops, wire RC per um from the kit's layer RC (setRC.tcl) that the flow reads: "
          f"{HORIZONTAL_LAYER} {r_h * 1000:.2f} ohm {c_h:.4f} fF across, {VERTICAL_LAYER} {r_v * 1000:.2f} ohm "
          f"{c_v:.4f} fF along the columns")

    print(f"ring: the constraints load ring_out_* with {ring['load']:g} fF")
    for corner, path in models:
        name, templates, lib = read_model(path)
        ends = far_end(views, kit["platform"], corner)
        for source, sink in RING_PAIRS:
            if source not in lib or sink not in lib or "ring_clk" not in lib:
                raise Unreadable(f"{name}: no {source}, {sink} or ring_clk")
            if source not in pins or sink not in pins:
                raise Unreadable(f"abstract: no pin {source} or {sink}")
        clock = lib["ring_clk"]
        tree = {kind: one_arc(clock, kind) for kind in ("min_clock_tree_path", "max_clock_tree_path")}
        slews = [float(value) for value in
                 templates[tree["max_clock_tree_path"]["cell_rise"]["args"][0]]["attrs"]["index_1"][0].split(",")]

        worst = {}
        limits = {}
        lengths = []
        longest = None
        highest = {}
        for first, second in hops:
            for source, sink in RING_PAIRS:
                out_box = pins[source]["box"]
                in_box = pins[sink]["box"]
                out_x = first[2] + (out_box[0] + out_box[2]) / 2
                out_y = first[3] + (out_box[1] + out_box[3]) / 2
                in_x = second[2] + (in_box[0] + in_box[2]) / 2
                in_y = second[3] + (in_box[1] + in_box[3]) / 2
                across = abs(in_x - out_x) / dbu
                along = abs(in_y - out_y) / dbu
                lengths.append(across + along)
                resistance = r_h * across + r_v * along
                wire = c_h * across + c_v * along
                pin_cap = float(lib[sink]["attrs"]["capacitance"])
                load = wire + pin_cap
                elmore = resistance * (wire / 2 + pin_cap)

                # the hop as the constraints must cover it: the wire and the buffer input at the far pin
                cell, end_cap = ends[sink]
                hop_load = wire + end_cap
                hop_elmore = resistance * (wire / 2 + end_cap)
                hop = f"{source} of ({first[0]},{first[1]}) to {sink} of ({second[0]},{second[1]})"
                if longest is None or hop_load > longest[0]:
                    longest = (hop_load, wire, end_cap, cell, across + along, hop)
                for pin, key in ((source, "max_capacitance"), (source, "max_transition"), (sink, "max_transition")):
                    if key not in lib[pin]["attrs"]:
                        raise Unreadable(f"{name}: {pin} has no {key}")
                late_out = one_arc(lib[source], "rising_edge", late=True)
                early_out = one_arc(lib[source], "rising_edge", late=False)
                setup = one_arc(lib[sink], "setup_rising")
                hold = one_arc(lib[sink], "hold_rising")
                for slew in slews:
                    insertion_max = lookup(tree["max_clock_tree_path"]["cell_rise"], templates, {"input_net_transition": slew})
                    insertion_min = lookup(tree["min_clock_tree_path"]["cell_rise"], templates, {"input_net_transition": slew})
                    for edge in ("rise", "fall"):
                        variables = {"input_net_transition": slew, "total_output_net_capacitance": load}
                        late = lookup(late_out[f"cell_{edge}"], templates, variables) * ring["late"]
                        early = lookup(early_out[f"cell_{edge}"], templates, variables) * ring["early"]
                        transition = lookup(late_out[f"{edge}_transition"], templates, {"total_output_net_capacitance": load})
                        arrival_slew = math.hypot(transition, math.log(9) * elmore)

                        # transitions against the limits at the constraints' load, which covers the hop
                        driven = lookup(late_out[f"{edge}_transition"], templates,
                                        {"total_output_net_capacitance": ring["load"]})
                        arriving = math.hypot(driven, math.log(9) * hop_elmore)
                        for key, value, pin in (("load", ring["load"], source), ("driven", driven, source),
                                                ("arriving", arriving, sink)):
                            limit = float(lib[pin]["attrs"]["max_capacitance" if key == "load" else "max_transition"])
                            if key not in highest or value > highest[key][0]:
                                highest[key] = (value, limit, hop)
                            if value > limit and value > limits.get((key, hop), (0,))[0]:
                                limits[(key, hop)] = (value, limit, pin)
                        constraint = {"related_pin_transition": slew, "constrained_pin_transition": arrival_slew}
                        setup_time = lookup(setup[f"{edge}_constraint"], templates, constraint)
                        hold_time = lookup(hold[f"{edge}_constraint"], templates, constraint)
                        late_wire = elmore * ring["late_net"]
                        early_wire = elmore * ring["early_net"]
                        figures = {
                            "setup": ring["period"] - ring["setup_uncertainty"] - (late + late_wire + setup_time),
                            "hold": early + early_wire - hold_time - ring["hold_uncertainty"],
                            "output": ring["output_budget"] - (insertion_max + late_wire + setup_time),
                            "input": ring["input_budget"] - (late + late_wire - insertion_min),
                            "output_min": insertion_min + early_wire - hold_time,
                            "input_min": early + early_wire - insertion_max,
                        }
                        where = f"{source} of ({first[0]},{first[1]}) to {sink} of ({second[0]},{second[1]}), " \
                                f"{across + along:.1f} um, clock slew {slew:g} ps, {edge}"
                        for key, value in figures.items():
                            if key not in worst or value < worst[key][0]:
                                worst[key] = (value, where, late, early, late_wire, setup_time, hold_time)

        print(f"ring {corner}: wires {min(lengths):.1f} to {max(lengths):.1f} um")
        hop_load, wire, end_cap, cell, length, hop = longest
        print(f"ring {corner}: longest hop {length:.3f} um, {wire:.2f} fF of wire and {end_cap:.3f} fF of a {cell} "
              f"input, {hop_load:.2f} fF ({hop})")
        if hop_load > ring["load"]:
            fail(f"ring {corner}: the constraints load ring_out_* with {ring['load']:g} fF, below the {hop_load:.2f} fF "
                 f"of the longest hop ({hop})")
        for key, label in (("driven", "ring_out_*"), ("arriving", "the far ring_in_*")):
            value, limit, where = highest[key]
            print(f"ring {corner}: at {ring['load']:g} fF the transition at {label} is up to {value:.1f} ps against "
                  f"{limit:.1f} ps ({where})")
        labels = (("load", "load on ring_out_*", "fF", "max_capacitance"),
                  ("driven", "transition at ring_out_*", "ps", "max_transition"),
                  ("arriving", "transition at the far ring_in_*", "ps", "max_transition"))
        for key, label, unit, limit_name in labels:
            over = [(value, limit, hop) for (kind, hop), (value, limit, _) in limits.items() if kind == key]
            if over:
                value, limit, hop = max(over)
                fail(f"ring {corner}: {label} above its {limit_name} on {len(over)} of {len(hops) * len(RING_PAIRS)} "
                     f"pin pairs, worst {value:.1f} against {limit:.1f} {unit} ({hop})")
        labels = (("setup", "setup margin at 100 MHz"), ("hold", "hold margin"),
                  ("output", "ring_out side, left of the 4 ns output budget"),
                  ("input", "ring_in side, left of the 4 ns input budget"),
                  ("output_min", "ring_out side, above the 0 ns minimum output delay"),
                  ("input_min", "ring_in side, above the 0 ns minimum input delay"))
        for key, label in labels:
            value, where, late, early, wire, setup_time, hold_time = worst[key]
            detail = f"clock to output {late:.1f} ps late, {early:.1f} ps early, wire {wire:.2f} ps, " \
                     f"setup {setup_time:.1f} ps, hold {hold_time:.1f} ps"
            print(f"ring {corner}: {label} {value:.1f} ps ({where}; {detail})")
            if value < 0:
                fail(f"ring {corner}: {label} {value:.1f} ps at {where}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views")
    parser.add_argument("--lef")
    parser.add_argument("--columns", type=int, default=2)
    parser.add_argument("--rows", type=int, default=2)
    parser.add_argument("--pitch", nargs=2, metavar=("X", "Y"))
    parser.add_argument("--notes", default=os.path.join(REPOSITORY, "doc", "integration.rst"))
    parser.add_argument("--signoff", default=os.path.join(REPOSITORY, "signoff", "fde_engine.common.toml"))
    parser.add_argument("--settings", default=os.path.join(REPOSITORY, "flow", "settings.tcl"))
    parser.add_argument("--platform", default=os.path.join(REPOSITORY, "flow", "platform.tcl"))
    parser.add_argument("--constraints", default=os.path.join(REPOSITORY, "constraints"))
    options = parser.parse_args()

    try:
        kit = read_kit(options.platform)
        dbu = kit["dbu"]
        abstract = read_abstract(options.lef or os.path.join(options.views, "fde_engine.lef"), dbu)
        size = abstract["size"]
        if options.pitch:
            pitch = tuple(microns(value, dbu) for value in options.pitch)
        else:
            pitch = read_notes_pitch(options.notes, dbu)
        if options.columns < 2 or options.rows < 2:
            raise Unreadable("the array must be at least 2 x 2")
        copies = place_copies(options.columns, options.rows, pitch)
        abutted = " (abutted)" if pitch == size else ""
        source = "given" if options.pitch else "of the integration notes"
        print(f"array: {options.columns} x {options.rows} copies of {abstract['name']} at the pitch {source}, "
              f"{um(pitch[0], dbu)} x {um(pitch[1], dbu)} um{abutted}, "
              f"{um((options.columns - 1) * pitch[0] + size[0], dbu)} x {um((options.rows - 1) * pitch[1] + size[1], dbu)} um")

        check_overlap_and_grid(copies, size, pitch, kit, abstract)

        settings = read_text(options.settings, "flow settings")
        band = re.search(r"^set spine_band_pitch (\S+)", settings, re.M)
        m8 = re.search(r"^set chip_m8_pitch (\S+)", settings, re.M)
        if not band or not m8:
            raise Unreadable(f"{options.settings}: no spine_band_pitch or chip_m8_pitch")

        with open(options.signoff, "rb") as handle:
            sources = tomllib.load(handle).get("power", {}).get("sources", {})
        check_supply(copies, abstract, sources, kit, pitch[0], microns(m8.group(1), dbu))

        check_spine(copies, abstract, kit, microns(band.group(1), dbu))

        pins = check_pins(copies, abstract, options.notes, kit)

        ring = read_ring_constraints(options.constraints)
        models = [(corner, os.path.join(options.views, f"fde_engine_{corner.lower()}.lib")) for corner in ("SS", "FF")]
        check_ring(copies, abstract, pins, models, ring, kit, options.views)
    except Exception as error:
        fail(f"cannot check the tiling: {type(error).__name__}: {error}")

    print(f"TILING {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
