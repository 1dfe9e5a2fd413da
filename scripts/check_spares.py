#!/usr/bin/env python3
# usage: scripts/check_spares.py FINAL.def [--revision rtl/fde_revision.sv] [--settings flow/settings.tcl]
import argparse
import math
import os
import re
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
LEF_FILES = ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             "fakeram7_128x64.lef", "fakeram7_64x256.lef", "fakeregfile_64x64.lef")

MASTERS = {
    "flop": "SDFHx1", "ring_flop": "SDFHx1", "nand2": "NAND2x1", "nor2": "NOR2x1", "aoi21": "AOI21x1",
    "aoi22": "AOI22x1", "oai21": "OAI21x1", "oai22": "OAI22x1", "xor2": "XOR2x1", "inv": "INVx1", "buf": "BUFx2",
    "tiehi": "TIEHIx1", "tielo": "TIELOx1",
}
GATES = ("nand2", "nor2", "aoi21", "aoi22", "oai21", "oai22", "xor2", "inv", "buf")
FLOP_CLOCKS = {"flop": "clk", "ring_flop": "ring_clk"}
SPARE_NAME = re.compile(r"^spare_([gc]\d+)_(" + "|".join(sorted(MASTERS, key=len, reverse=True)) + r")_(\d+)$")

# least count of each kind in a group when the flow's settings give none
LATTICE_GROUP = {"flop": 1, "nand2": 2, "nor2": 2, "aoi21": 1, "aoi22": 1, "oai21": 1, "oai22": 1, "xor2": 1,
                 "inv": 2, "buf": 2, "tiehi": 1, "tielo": 1}
CONTROL_GROUP = {"flop": 2, "nand2": 3, "nor2": 3, "aoi21": 1, "aoi22": 1, "oai21": 1, "oai22": 1, "xor2": 2,
                 "inv": 3, "buf": 3, "tiehi": 1, "tielo": 1}
RING_GROUP_FLOPS = 2

LISTED = 30
SITE_REACH = 25.0
REGISTER_REACH = 15.0
TIE_FANOUT = 16
SHARE_PCT = (1.0, 2.0)
UNITS = (("sequencer", "u_sequencer."), ("ring", "u_ring."), ("crossings", "u_config_cdc."),
         ("input", "u_input_buffer."), ("output", "u_output."))

SECTIONS = ("DIEAREA", "ROW", "REGIONS", "BLOCKAGES", "COMPONENTS", "PINS", "NETS", "END DESIGN")
REVISION_LINE = re.compile(r"^\s*localparam logic \[3:0\] REVISION = 4'd([0-9]+);")
REVISION_CELL = re.compile(r"^u_ring[./]u_revision[./]g_bit\[(\d+)\][./](u_tie_low|u_tie_high|u_buffer)$")
TRIO = (("u_tie_low", "TIELOx1_ASAP7_75t_L"), ("u_tie_high", "TIEHIx1_ASAP7_75t_L"),
        ("u_buffer", "BUFx2_ASAP7_75t_L"))
REVISION_BITS = 4
CAPTURE_DEPTH = 4

SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
PASSING = re.compile(r"^(BUF|HB|INV|CKINV)")

failures = []


class Unreadable(Exception):
    pass


def verdict(ok, text):
    if not ok:
        failures.append(text)
    print(("PASS " if ok else "FAIL ") + text)


def read_settings(path):
    with open(path) as handle:
        text = handle.read()
    return {name: value.strip("{}").split() for name, value in
            re.findall(r"^\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", text, re.M)}


# the flow's settings may plan more of a kind than the script, never fewer
def read_plans(settings, path):
    names = ("spare_lattice_group", "spare_control_group", "spare_ring_flops")
    if not any(name in settings for name in names):
        return {"lattice": LATTICE_GROUP, "control": CONTROL_GROUP, "ring_flops": RING_GROUP_FLOPS,
                "source": "planned counts of the script, none in the flow settings"}, []
    if not all(name in settings for name in names):
        raise Unreadable(f"{path} sets some of {', '.join(names)}, not all")
    plans = {"source": f"planned counts of {os.path.relpath(path, ROOT)}"}
    short = []
    for label, name, least in (("lattice", "spare_lattice_group", LATTICE_GROUP),
                               ("control", "spare_control_group", CONTROL_GROUP)):
        words = settings[name]
        if len(words) % 2 or any(kind not in MASTERS for kind in words[::2]):
            raise Unreadable(f"{path}: {name} does not parse as kinds and counts")
        plans[label] = {kind: int(count) for kind, count in zip(words[::2], words[1::2])}
        short += [f"{name} plans {plans[label].get(kind, 0)} {kind}, fewer than {count}"
                  for kind, count in least.items() if plans[label].get(kind, 0) < count]
    plans["ring_flops"] = int(settings["spare_ring_flops"][0])
    if plans["ring_flops"] < RING_GROUP_FLOPS:
        short.append(f"spare_ring_flops plans {plans['ring_flops']}, fewer than {RING_GROUP_FLOPS}")
    return plans, short


# kit: cell sizes, pin directions, sites and the cut layers of each via

def read_lef(folder, vias):
    masters = {}
    sites = {}
    for name in LEF_FILES:
        path = os.path.join(folder, name)
        if not os.path.exists(path):
            raise Unreadable(f"no LEF {path}")
        macro = pin = site = via = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": None, "pins": {}, "class": ""}
                    masters[words[1]] = macro
                elif words[0] == "SITE" and len(words) == 2 and macro is None:
                    site = words[1]
                elif words[0] == "VIA" and macro is None:
                    via = words[1]
                    vias[via] = set()
                elif via and words[0] == "LAYER" and re.match(r"^V\d", words[1]):
                    vias[via].add(words[1])
                elif words[0] == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if macro is not None:
                        macro["size"] = size
                    elif site:
                        sites[site] = size
                elif macro is not None and words[0] == "CLASS":
                    macro["class"] = " ".join(word for word in words[1:] if word != ";")
                elif macro is not None and words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = "INPUT"
                elif macro is not None and pin and words[0] == "DIRECTION":
                    macro["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) == 2:
                    if words[1] == pin:
                        pin = None
                    elif macro is not None and masters.get(words[1]) is macro:
                        macro = None
                    elif words[1] == site:
                        site = None
                    elif words[1] == via:
                        via = None
    return masters, sites


# layout

class Layout:
    def __init__(self):
        self.dbu = None
        self.die = None
        self.rows = []
        self.regions = []
        self.halos = []
        self.bands = []
        self.cells = {}
        self.ports = {}
        self.nets = {}
        self.pin_net = {}
        self.routing = {}
        self.vias = {}
        self.sections = set()


def statements(lines, end):
    text = []
    for number, line in lines:
        if line.startswith(end):
            return
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield number, " ".join(text)
            text = []
    raise Unreadable(f"no {end}")


def read_routing(layout, net, words):
    layer = None
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            layer = words[index + 1]
            points = 0
            index += 2
            while index < len(words) and words[index] not in ("NEW", "+", ";"):
                word = words[index]
                if word == "(":
                    points += 1
                    index = words.index(")", index) + 1
                    continue
                if word == "RECT" or word == "VIRTUAL":
                    layout.routing[net].add(layer)
                    index = words.index(")", index) + 1
                    continue
                if word in ("TAPER", "MASK", "STYLE", "TAPERRULE"):
                    index += 1 if word == "TAPER" else 2
                    continue
                layout.routing[net].add("via " + word)
                index += 1
            if points >= 2:
                layout.routing[net].add(layer)
        else:
            index += 1


def read_def(path):
    layout = Layout()
    if not os.path.exists(path):
        raise Unreadable(f"no file {path}")
    with open(path) as handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "UNITS":
                layout.dbu = int(words[3])
            elif key == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                layout.die = numbers
                layout.sections.add("DIEAREA")
            elif key == "ROW":
                found = re.match(r"ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", line)
                if not found:
                    raise Unreadable(f"{path}:{number} row does not parse: {line.strip()}")
                name, site, x, y, orient, columns, lines_by, step_x, step_y = found.groups()
                if lines_by != "1":
                    raise Unreadable(f"{path}:{number} row {name} is not one site high")
                layout.rows.append((name, site, int(x), int(y), int(columns), int(step_x)))
                layout.sections.add("ROW")
            elif key == "VIAS":
                for _, text in statements(lines, "END VIAS"):
                    words = text.split()
                    layout.vias[words[1]] = {word for word in words if re.match(r"^V\d+$", word)}
            elif key == "REGIONS":
                layout.sections.add("REGIONS")
                for _, text in statements(lines, "END REGIONS"):
                    for box in re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
                        layout.regions.append((text.split()[1], *[int(value) for value in box]))
            elif key == "BLOCKAGES":
                layout.sections.add("BLOCKAGES")
                for _, text in statements(lines, "END BLOCKAGES"):
                    boxes = [[int(value) for value in box]
                             for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]
                    if re.match(r"- LAYER M7\b", text):
                        layout.bands.extend((box[0], box[2]) for box in boxes)
                    elif re.match(r"- PLACEMENT\b", text):
                        layout.halos.extend(boxes)
            elif key == "COMPONENTS":
                layout.sections.add("COMPONENTS")
                for number, text in statements(lines, "END COMPONENTS"):
                    words = text.split()
                    found = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
                    if words[0] != "-" or len(words) < 3:
                        raise Unreadable(f"{path}:{number} component does not parse: {text}")
                    if found:
                        status, x, y, orient = found.groups()
                        layout.cells[words[1]] = (words[2], status, int(x), int(y), orient)
                    else:
                        layout.cells[words[1]] = (words[2], "UNPLACED", 0, 0, "N")
            elif key == "PINS":
                layout.sections.add("PINS")
                for number, text in statements(lines, "END PINS"):
                    found = re.match(r"- (\S+) \+ NET (\S+)", text)
                    direction = re.search(r"\+ DIRECTION (\w+)", text)
                    if not found:
                        raise Unreadable(f"{path}:{number} pin does not parse: {text}")
                    layout.ports[found.group(1)] = direction.group(1) if direction else "INPUT"
            elif key == "NETS":
                layout.sections.add("NETS")
                read_nets(layout, lines, path)
            elif key == "END" and words[1:2] == ["DESIGN"]:
                layout.sections.add("END DESIGN")
    return layout


def read_nets(layout, lines, path):
    net = None
    header = None
    for number, line in lines:
        if line.startswith("END NETS"):
            if net is not None:
                raise Unreadable(f"{path}:{number} net {net} has no end")
            return
        text = line.strip()
        if net is None:
            if not text.startswith("- "):
                raise Unreadable(f"{path}:{number} net does not parse: {text}")
            net = text.split()[1]
            header = []
            layout.routing[net] = set()
            text = text[2 + len(net) + 1:]
        rest = ""
        if header is not None:
            plus = text.find("+")
            head = text if plus < 0 else text[:plus]
            if plus < 0 and head.rstrip().endswith(";"):
                head = head.rstrip()[:-1]
                rest = ";"
            header.append(head)
            if plus >= 0:
                rest = text[plus:]
            if rest:
                connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(header))
                layout.nets[net] = connections
                for inst, pin in connections:
                    if inst == "PIN":
                        layout.pin_net[("PIN", pin)] = net
                    else:
                        layout.pin_net[(inst, pin)] = net
                header = None
        else:
            rest = text
        if rest and ("ROUTED" in rest or "NEW" in rest or "FIXED" in rest or "COVER" in rest):
            read_routing(layout, net, rest.replace("(", " ( ").replace(")", " ) ").split())
        if text.endswith(";"):
            net = None
    raise Unreadable(f"{path}: no END NETS")


# connectivity

class Netlist:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for net, connections in layout.nets.items():
            for inst, pin in connections:
                if inst == "PIN":
                    direction = layout.ports.get(pin)
                    if direction is None:
                        raise Unreadable(f"net {net} names port {pin}, which is not in PINS")
                    (self.drivers if direction == "INPUT" else self.loads)[net].append((inst, pin))
                    continue
                if inst not in layout.cells:
                    raise Unreadable(f"net {net} names instance {inst}, which is not in COMPONENTS")
                direction = masters[layout.cells[inst][0]]["pins"].get(pin)
                if direction is None:
                    raise Unreadable(f"net {net} names pin {pin} of {inst}, which its master has not")
                (self.drivers if direction == "OUTPUT" else self.loads)[net].append((inst, pin))

    def master(self, inst):
        return self.layout.cells[inst][0]

    def net(self, inst, pin):
        return self.layout.pin_net.get((inst, pin))

    def driver(self, net):
        found = self.drivers.get(net, [])
        return found[0] if len(found) == 1 else None

    # the clock port behind a pin, through buffers and inverters, and through clock gates when allowed
    def clock_port(self, inst, pin, gates):
        net = self.net(inst, pin)
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.driver(net)
            if driver is None:
                return None, f"net {net} has {len(self.drivers.get(net, []))} drivers"
            cell, out = driver
            if cell == "PIN":
                return out, ""
            master = self.master(cell)
            if PASSING.match(master):
                net = self.net(cell, "A")
            elif master.startswith("ICG") and gates:
                net = self.net(cell, "CLK")
            else:
                return None, f"net {net} is driven by {master} {cell}"
        return None, f"{pin} of {inst} is on no net"

    def pins(self, inst):
        return self.masters[self.master(inst)]["pins"].items()

    def output_loads(self, inst):
        loads = []
        for pin, direction in self.pins(inst):
            if direction == "OUTPUT":
                net = self.net(inst, pin)
                if net is not None:
                    loads.extend(self.loads.get(net, []))
        return loads


def centre(layout, masters, inst):
    master, status, x, y, orient = layout.cells[inst]
    width, height = (round(value * layout.dbu) for value in masters[master]["size"])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x + width / 2) / layout.dbu, (y + height / 2) / layout.dbu


def box(layout, masters, inst):
    master, status, x, y, orient = layout.cells[inst]
    width, height = (round(value * layout.dbu) for value in masters[master]["size"])
    return x, y, x + width, y + height


def inside_box(layout, point, box):
    x, y = point[0] * layout.dbu, point[1] * layout.dbu
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def nearest(point, candidates):
    best = (math.inf, None)
    for name, x, y in candidates:
        distance = math.hypot(point[0] - x, point[1] - y)
        if distance < best[0]:
            best = (distance, name)
    return best


# every site of a row against every point at once: the squared distance (x - px)^2 + dy^2 is x^2 plus a
# line in x, so the nearest point along the row follows the lower envelope of those lines
def site_distances(layout, sites, points):
    worst = (-1.0, None, None)
    beyond = 0
    total = 0
    ordered = sorted(points, key=lambda point: point[0])
    for name, site, row_x, row_y, columns, step in layout.rows:
        width, height = sites[site]
        y = row_y / layout.dbu + height / 2
        first = row_x / layout.dbu + width / 2
        pitch = step / layout.dbu
        total += columns
        if not ordered:
            beyond += columns
            continue
        hull = []
        for px, py in ordered:
            slope, intercept = -2 * px, px * px + (y - py) ** 2
            if hull and hull[-1][0] == slope:
                if hull[-1][1] <= intercept:
                    continue
                hull.pop()
            while len(hull) >= 2:
                (s1, i1), (s2, i2) = hull[-2], hull[-1]
                if (intercept - i1) * (s1 - s2) <= (i2 - i1) * (s1 - slope):
                    hull.pop()
                else:
                    break
            hull.append((slope, intercept))
        position = 0
        for column in range(columns):
            x = first + column * pitch
            while position + 1 < len(hull) and \
                    hull[position + 1][0] * x + hull[position + 1][1] <= hull[position][0] * x + hull[position][1]:
                position += 1
            slope, intercept = hull[position]
            distance = math.sqrt(max(0.0, x * x + slope * x + intercept))
            if distance > SITE_REACH:
                beyond += 1
            if distance > worst[0]:
                worst = (distance, (x, y), name)
    return worst, beyond, total


def parse_revision(path):
    if not os.path.exists(path):
        raise Unreadable(f"no file {path}")
    with open(path) as handle:
        values = [int(found.group(1)) for found in map(REVISION_LINE.match, handle) if found]
    if len(values) != 1:
        raise Unreadable(f"{path} has {len(values)} lines that set REVISION, one expected")
    if values[0] >= 1 << REVISION_BITS:
        raise Unreadable(f"{path} sets REVISION to {values[0]}, beyond {REVISION_BITS} bits")
    return values[0]


# checks

def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def report(ok, summary, faults):
    for fault in faults[:LISTED]:
        verdict(False, fault)
    if len(faults) > LISTED:
        verdict(False, f"{summary.split(':')[0]}: {len(faults) - LISTED} more faults like these")
    verdict(ok and not faults, summary)


def check_counts(spares, groups, plans, cells):
    totals = defaultdict(int)
    for group, kind in spares.values():
        totals[kind] += 1
    lattice = sorted(group for group in groups if group.startswith("g"))
    control = sorted(group for group in groups if group.startswith("c"))
    ring = sorted(group for group in groups if groups[group].get("ring_flop"))
    planned = defaultdict(int)
    short = []
    for group in lattice + control:
        plan = dict(plans["lattice" if group in lattice else "control"])
        if group in ring:
            plan["ring_flop"] = plans["ring_flops"]
        for kind, least in plan.items():
            planned[kind] += least
            if groups[group].get(kind, 0) < least:
                short.append(f"group {group}: {groups[group].get(kind, 0)} {kind}, {least} planned")
    figures = ", ".join(f"{kind} {totals[kind]}/{planned[kind]}" for kind in MASTERS)
    report(bool(lattice and control), f"spare kinds, found/least planned: {figures} ({plans['source']})", short)
    verdict(bool(lattice and control and ring),
            f"spare groups: {len(lattice)} lattice, {len(control)} control, {len(ring)} of them with ring_clk flops")
    share = 100.0 * len(spares) / max(1, cells)
    verdict(SHARE_PCT[0] <= share <= SHARE_PCT[1], f"spare cells: {len(spares)} of {cells} standard cells, "
            f"{share:.2f}% ({SHARE_PCT[0]:.0f} to {SHARE_PCT[1]:.0f}%)")


def check_masters(layout, netlist, spares):
    faults = []
    for inst, (group, kind) in sorted(spares.items()):
        expected = MASTERS[kind] + "_ASAP7_75t_L"
        if netlist.master(inst) != expected:
            faults.append(f"{inst} is {netlist.master(inst)}, not {expected}")
    for inst in sorted(inst for inst in layout.cells if inst.startswith("spare_") and inst not in spares):
        faults.append(f"cell {inst} is named as a spare but has no group or kind of the plan")
    report(bool(spares), f"spare masters: {len(spares) - len(faults)} of {len(spares)} spares of their kind's "
           f"master", faults)


def check_sites(layout, masters, sites, spares):
    farthest = []
    ok = True
    for kind in GATES + ("flop",):
        points = [centre(layout, masters, inst) for inst, (group, found) in spares.items() if found == kind]
        (worst, site, row), beyond, total = site_distances(layout, sites, points)
        label = "clk spare flop" if kind == "flop" else f"spare {kind}"
        if not points:
            verdict(False, f"sites: no {label} in the layout, so all {total} sites are beyond {SITE_REACH:.0f} um")
        elif beyond:
            verdict(False, f"sites: {beyond} of {total} beyond {SITE_REACH:.0f} um from a {label}, the farthest "
                    f"at ({site[0]:.3f}, {site[1]:.3f}) um in {row}, {worst:.2f} um")
        ok = ok and points and not beyond
        farthest.append(f"{kind} {worst:.1f}")
    if ok:
        verdict(True, f"sites: all {total} within {SITE_REACH:.0f} um of a spare of each gate kind and of a clk "
                f"spare flop, the farthest in um: {', '.join(farthest)}")


def check_registers(layout, masters, spares, registers):
    points = defaultdict(list)
    for inst, (group, kind) in spares.items():
        points[kind].append((inst, *centre(layout, masters, inst)))
    pools = [(kind, f"a spare {kind}", points[kind], None) for kind in GATES]
    pools += [("flop", "a clk spare flop", points["flop"], "clk"),
              ("ring_flop", "a ring_clk spare flop", points["ring_flop"], "ring_clk")]
    units = [(f"{unit} registers", sorted(inst for inst in registers if inst.startswith(prefix)), True)
             for unit, prefix in UNITS]
    ring = sorted(inst for inst, clock in registers.items() if clock == "ring_clk")
    units.append(("ring_clk registers", ring, False))
    for unit, members, gates in units:
        if not members:
            verdict(False, f"{unit}: none found")
            continue
        # no spare may stand in the register file's region, so its members are held to the site rule alone
        held = [inst for inst in members
                if any(inside_box(layout, centre(layout, masters, inst), box) for name, *box in layout.regions)]
        members = [inst for inst in members if inst not in held]
        if held:
            print(f"NOTE {unit}: {len(held)} inside the register file's region, held to the site rule")
        if not members:
            verdict(False, f"{unit}: none outside the register file's region")
            continue
        farthest = []
        far = set()
        for kind, label, pool, clock in pools:
            if kind in GATES and not gates:
                continue
            checked = [inst for inst in members if clock is None or registers[inst] == clock]
            if not checked:
                continue
            beyond = 0
            worst = (-1.0, None, None)
            for inst in checked:
                distance, spare = nearest(centre(layout, masters, inst), pool)
                if distance > REGISTER_REACH:
                    beyond += 1
                    far.add(inst)
                if distance > worst[0]:
                    worst = (distance, inst, spare)
            if beyond:
                figure = f"{worst[0]:.2f} um from {worst[2]}" if worst[2] else "with none in the layout"
                scope = f" on {clock}" if clock and gates else ""
                verdict(False, f"{unit}{scope}: {beyond} of {len(checked)} farther than {REGISTER_REACH:.0f} um "
                        f"from {label}, the farthest {worst[1]} {figure}")
            farthest.append(f"{kind} {worst[0]:.1f}")
        if far:
            names = sorted(far)
            more = f" and {len(names) - LISTED} more" if len(names) > LISTED else ""
            verdict(False, f"{unit} out of reach: {', '.join(names[:LISTED])}{more}")
        else:
            verdict(True, f"{unit}: all {len(members)} within {REGISTER_REACH:.0f} um, the farthest in um: "
                    f"{', '.join(farthest)}")


def tie_of(netlist, net):
    driver = netlist.driver(net) if net else None
    if driver is None or driver[0] == "PIN":
        return None
    return driver[0] if netlist.master(driver[0]).startswith(("TIEHI", "TIELO")) else None


def describe_driver(netlist, net):
    if net is None:
        return "on no net"
    driver = netlist.driver(net)
    if driver is None:
        return f"on net {net} with {len(netlist.drivers.get(net, []))} drivers"
    if driver[0] == "PIN":
        return f"on net {net} driven by port {driver[1]}"
    return f"on net {net} driven by {netlist.master(driver[0])} {driver[0]}"


def check_ties(netlist, spares):
    faults = []
    inputs = outputs = high = 0
    ties = set()
    for inst, (group, kind) in sorted(spares.items()):
        if kind in ("tiehi", "tielo"):
            continue
        pins = ["D"] if kind in FLOP_CLOCKS else [pin for pin, direction in netlist.pins(inst) if direction == "INPUT"]
        for pin in pins:
            inputs += 1
            net = netlist.net(inst, pin)
            tie = tie_of(netlist, net)
            if tie is None:
                faults.append(f"{inst}: input {pin} {describe_driver(netlist, net)}, not a tie")
            elif not tie.startswith(f"spare_{group}_"):
                faults.append(f"{inst}: input {pin} is tied by {tie}, not by a tie of group {group}")
            else:
                ties.add(tie)
                high += netlist.master(tie).startswith("TIEHI")
        if kind not in FLOP_CLOCKS:
            outputs += 1
            loads = netlist.output_loads(inst)
            if loads:
                faults.append(f"{inst}: output drives {len(loads)} pins, such as {loads[0][1]} of {loads[0][0]}")
    fanouts = {tie: len(netlist.output_loads(tie)) for tie in ties}
    for tie in sorted(tie for tie, count in fanouts.items() if count > TIE_FANOUT):
        faults.append(f"{tie} drives {fanouts[tie]} pins, more than {TIE_FANOUT}")
    report(inputs > 0, f"spare ties: {inputs} gate and flop data inputs on a tie of their group ({high} of them on "
           f"tie-highs), {outputs} gate outputs open, {len(fanouts)} ties with at most {max(fanouts.values(), default=0)} pins each "
           f"({TIE_FANOUT}), {plural(len(faults), 'fault')}", faults)


def trace_scan_enable(netlist, inst):
    net = netlist.net(inst, "SE")
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        driver = netlist.driver(net)
        if driver is None:
            break
        cell, pin = driver
        if cell == "PIN":
            return pin == "scan_en"
        if not re.match(r"^(BUF|HB)", netlist.master(cell)):
            break
        net = netlist.net(cell, "A")
    return False


def trace_chains(netlist, chains):
    member = defaultdict(list)
    broken = {}
    last = {}
    for index in range(chains):
        net = netlist.layout.pin_net.get(("PIN", f"scan_in[{index}]"))
        end = f"scan_out[{index}]"
        flops = []
        seen = set()
        if net is None:
            broken[index] = "has no net on its scan input"
        while index not in broken:
            found = []
            ends = False
            queue = [net]
            while queue:
                current = queue.pop()
                for inst, pin in netlist.loads.get(current, []):
                    if inst == "PIN":
                        ends = ends or pin == end
                    elif pin == "SI":
                        found.append(inst)
                    elif PASSING.match(netlist.master(inst)):
                        output = netlist.net(inst, "Y")
                        if output is not None:
                            queue.append(output)
            if ends and not found:
                break
            if len(found) != 1 or found[0] in seen:
                broken[index] = (f"breaks after {len(flops)} flops at {flops[-1] if flops else 'its scan input'} "
                                 f"({len(found)} scan inputs follow)")
                break
            seen.add(found[0])
            flops.append(found[0])
            net = netlist.net(found[0], "QN")
            if net is None:
                broken[index] = f"breaks at {found[0]}, whose QN is on no net"
        for inst in flops:
            member[inst].append(index)
        if flops and index not in broken:
            last[index] = flops[-1]
    return broken, member, last


def check_flops(netlist, spares, chains, ring_chain):
    broken, member, last = trace_chains(netlist, chains)
    faults = [f"scan chain {index} {problem}" for index, problem in sorted(broken.items())]
    faults += [f"scan chain {index} ends on {inst}" for index, inst in sorted(last.items()) if inst in spares]
    flops = sorted(inst for inst, (group, kind) in spares.items() if kind in FLOP_CLOCKS)
    for inst in flops:
        clock = FLOP_CLOCKS[spares[inst][1]]
        port, reason = netlist.clock_port(inst, "CLK", gates=False)
        if port != clock:
            faults.append(f"{inst}: CLK reaches port {port}, not {clock}" if port
                          else f"{inst}: CLK reaches no port past buffers and inverters, {reason}")
        if not trace_scan_enable(netlist, inst):
            faults.append(f"{inst}: SE {describe_driver(netlist, netlist.net(inst, 'SE'))}, "
                          f"not on the scan_en tree")
        indexes = member.get(inst, [])
        if len(indexes) != 1:
            faults.append(f"{inst}: in {len(indexes)} scan chains")
        elif (indexes[0] == ring_chain) != (clock == "ring_clk"):
            faults.append(f"{inst}: in chain {indexes[0]}, which is not a {clock} chain")
    counts = [sum(1 for inst in flops if FLOP_CLOCKS[spares[inst][1]] == clock) for clock in ("clk", "ring_clk")]
    report(bool(flops), f"spare flops: {counts[0]} clk and {counts[1]} ring_clk, each on its clock tree without a "
           f"gate, on the scan_en tree and in one chain of its clock, none at a chain's end ({chains - len(broken)} "
           f"of {chains} chains traced), {plural(len(faults), 'fault')}", faults)


def check_places(layout, masters, spares):
    row_of = defaultdict(list)
    for name, site, x, y, columns, step in layout.rows:
        row_of[y].append((x, x + columns * step, step))
    faults = []
    for inst in sorted(spares):
        lx, ly, ux, uy = box(layout, masters, inst)
        status = layout.cells[inst][1]
        if status != "FIXED":
            faults.append(f"{inst} is {status}, not FIXED")
        if not any(x <= lx and ux <= end and (lx - x) % step == 0 for x, end, step in row_of.get(ly, [])):
            faults.append(f"{inst} at ({lx / layout.dbu:.3f}, {ly / layout.dbu:.3f}) um is off the row sites")
        for name, rx1, ry1, rx2, ry2 in layout.regions:
            if lx < rx2 and rx1 < ux and ly < ry2 and ry1 < uy:
                faults.append(f"{inst} is inside region {name}")
        for hx1, hy1, hx2, hy2 in layout.halos:
            if lx < hx2 and hx1 < ux and ly < hy2 and hy1 < uy:
                faults.append(f"{inst} is inside the macro halo from ({hx1 / layout.dbu:.3f}, "
                              f"{hy1 / layout.dbu:.3f}) um")
        for bx1, bx2 in layout.bands:
            if lx < bx2 and bx1 < ux:
                faults.append(f"{inst} is in the M7 spine band at x = {bx1 / layout.dbu:.3f} um")
    report(bool(spares), f"spare places: {len(spares)} spares FIXED on row sites, out of {len(layout.regions)} "
           f"region, {len(layout.halos)} macro halos and {len(layout.bands)} spine bands, "
           f"{plural(len(faults), 'fault')}", faults)


def capture_registers(netlist, net):
    found = set()
    frontier = [net]
    seen = set()
    for _ in range(CAPTURE_DEPTH):
        following = []
        for current in frontier:
            if current is None or current in seen:
                continue
            seen.add(current)
            for inst, pin in netlist.loads.get(current, []):
                if inst == "PIN":
                    continue
                master = netlist.master(inst)
                if SEQUENTIAL.match(master):
                    if pin == "D":
                        found.add(inst)
                    continue
                following.extend(netlist.net(inst, output) for output, direction in netlist.pins(inst)
                                 if direction == "OUTPUT")
        frontier = following
    return sorted(found)


def check_trio(layout, masters, netlist, revision, bit, trio):
    low, high, buffer = trio
    boxes = [box(layout, masters, inst) for inst in trio]
    problems = []
    if len({lower_y for _, lower_y, _, _ in boxes}) != 1:
        problems.append("the trio is not in one row")
    elif not (boxes[0][2] == boxes[1][0] and boxes[1][2] == boxes[2][0]):
        problems.append("the trio is not abutted as low, high, buffer from west to east: x = "
                        + ", ".join(f"{lx / layout.dbu:.3f} to {ux / layout.dbu:.3f}" for lx, _, ux, _ in boxes))

    # the tie that the constant selects drives the buffer alone, over V1 and M2; the other is open
    chosen, pin, other, other_pin = (high, "H", low, "L") if revision >> bit & 1 else (low, "L", high, "H")
    net = netlist.net(buffer, "A")
    if net is None or netlist.driver(net) != (chosen, pin):
        problems.append(f"the buffer input {describe_driver(netlist, net)}, not on {chosen} for revision {revision}")
    elif netlist.loads.get(net, []) != [(buffer, "A")]:
        problems.append(f"tie net {net} has {len(netlist.loads.get(net, []))} loads, the buffer alone expected")
    else:
        shapes = layout.routing.get(net, set())
        layers = {shape for shape in shapes if not shape.startswith("via ")}
        for shape in shapes - layers:
            layers |= layout.vias.get(shape[4:], {f"via {shape[4:]} of unknown layers"})
        if not shapes:
            problems.append(f"tie net {net} is not routed")
        elif layers - {"M2", "V1"}:
            problems.append(f"tie net {net} is routed on {', '.join(sorted(layers))}, not on M2 and V1 alone")
    other_net = netlist.net(other, other_pin)
    if other_net is not None and netlist.loads.get(other_net):
        problems.append(f"the unused tie {other} drives net {other_net}")

    registers = capture_registers(netlist, netlist.net(buffer, "Y"))
    if not registers:
        problems.append("the buffer reaches no register's data input")
        return problems, ""
    farthest = max(min(math.dist(centre(layout, masters, inst), centre(layout, masters, register))
                       for register in registers) for inst in trio)
    where = f"{farthest:.2f} um from {', '.join(registers)}"
    if farthest > REGISTER_REACH:
        problems.append(f"the trio is {where}, beyond {REGISTER_REACH:.0f} um")
    x, y = centre(layout, masters, buffer)
    return problems, f"{chosen} drives {buffer} at ({x:.3f}, {y:.3f}) um, {where}"


def check_revision(layout, masters, netlist, revision):
    cells = {}
    for inst in layout.cells:
        found = REVISION_CELL.match(inst.replace("\\", ""))
        if found:
            cells[(int(found.group(1)), found.group(2))] = inst
    faults = [f"revision cell {inst} beyond bit {REVISION_BITS - 1}"
              for (bit, role), inst in sorted(cells.items()) if bit >= REVISION_BITS]
    good = 0
    for bit in range(REVISION_BITS):
        trio = []
        problems = []
        for role, master in TRIO:
            inst = cells.get((bit, role))
            if inst is None:
                problems.append(f"u_ring.u_revision.g_bit[{bit}].{role} is missing")
            elif netlist.master(inst) != master:
                problems.append(f"{inst} is {netlist.master(inst)}, not {master}")
            elif layout.cells[inst][1] != "FIXED":
                problems.append(f"{inst} is {layout.cells[inst][1]}, not FIXED")
            else:
                trio.append(inst)
        if not problems:
            problems, figure = check_trio(layout, masters, netlist, revision, bit, trio)
            if not problems:
                good += 1
                print(f"  revision bit {bit}: {figure}")
        faults.extend(f"revision bit {bit}: {problem}" for problem in problems)
    report(good == REVISION_BITS, f"revision cells: {good} of {REVISION_BITS} trios FIXED and abutted in one row, "
           f"tied for revision {revision}, routed on M2 and V1 and within {REGISTER_REACH:.0f} um of their register",
           faults)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("--revision", default=os.path.join(ROOT, "rtl", "fde_revision.sv"))
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "settings.tcl"))
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        for name in ("scan_chains", "ring_chain"):
            if len(settings.get(name, [])) != 1:
                raise Unreadable(f"{args.settings} sets no {name}")
        plans, short = read_plans(settings, args.settings)
        revision = parse_revision(args.revision)
        print(f"revision {revision} from {args.revision}")
        vias = {}
        masters, sites = read_lef(LEF_DIR, vias)
        layout = read_def(args.layout)
        layout.vias = {**vias, **layout.vias}
        missing = [name for name in SECTIONS if name not in layout.sections]
        if missing or layout.dbu is None:
            raise Unreadable(f"{args.layout} has no {', '.join(missing or ['UNITS'])}")
        if not layout.bands or not layout.halos:
            raise Unreadable(f"{args.layout} has {len(layout.bands)} M7 spine bands and {len(layout.halos)} "
                             f"macro halos")
        unknown = sorted({cell[0] for cell in layout.cells.values() if cell[0] not in masters})
        if unknown:
            raise Unreadable(f"{args.layout} uses {len(unknown)} masters that no LEF holds, such as {unknown[0]}")
        unknown = sorted({row[1] for row in layout.rows if row[1] not in sites})
        if unknown:
            raise Unreadable(f"{args.layout} has rows of site {unknown[0]}, which no LEF holds")
        netlist = Netlist(layout, masters)
    except (Unreadable, OSError, ValueError, IndexError) as error:
        print(f"FAIL {error}")
        sys.exit(1)

    spares = {}
    groups = defaultdict(lambda: defaultdict(int))
    for inst in layout.cells:
        found = SPARE_NAME.match(inst)
        if found:
            spares[inst] = (found.group(1), found.group(2))
            groups[found.group(1)][found.group(2)] += 1
    standard = sum(1 for master, *_ in layout.cells.values()
                   if masters[master]["class"] not in ("CORE SPACER", "CORE WELLTAP", "BLOCK"))

    registers = {}
    unclocked = []
    for inst, (master, *_) in layout.cells.items():
        if SEQUENTIAL.match(master) and inst not in spares:
            registers[inst], reason = netlist.clock_port(inst, "CLK", gates=True)
            if registers[inst] is None:
                unclocked.append(f"register {inst} reaches no clock port: {reason}")
    report(bool(registers), f"registers: {len(registers) - len(unclocked)} of {len(registers)} traced to their "
           f"clock port", unclocked)

    for line in short:
        verdict(False, line)
    check_counts(spares, groups, plans, standard)
    check_masters(layout, netlist, spares)
    check_sites(layout, masters, sites, spares)
    check_registers(layout, masters, spares, registers)
    check_ties(netlist, spares)
    check_flops(netlist, spares, int(settings["scan_chains"][0]), int(settings["ring_chain"][0]))
    check_places(layout, masters, spares)
    check_revision(layout, masters, netlist, revision)

    if failures:
        print(f"check_spares: {len(failures)} failures in {args.layout}")
        sys.exit(1)
    print(f"check_spares: every check passed on {args.layout}")


if __name__ == "__main__":
    main()
