#!/usr/bin/env python3
# usage: scripts/eco_patch.py --start ROUTED.v --target SYNTH.v --liberty LIB ... --prefix NAME --out PATCH --report REPORT
import argparse
import gzip
import hashlib
import re
import sys
from collections import Counter, defaultdict

WIDTH = 4096
MASK = (1 << WIDTH) - 1
# the check of a small cone's conditions and the final simulation run on eight times as many patterns
CHECK_WIDTH = 8 * WIDTH
# a third of the patterns uniform, the others with ones at 1/8 and at 7/8, so that wide decodes toggle
SEGMENTS = ((0, 2048, "uniform"), (2048, 3072, "sparse"), (3072, 4096, "dense"))
HELD = {"scan_en": 0}
INVERTER = "INVx1_ASAP7_75t_L"
# gates of the small cones at data inputs: cell, input pins, output pin
GATES = {
    "and": ("AND2x2_ASAP7_75t_L", ("A", "B"), "Y"),
    "or": ("OR2x2_ASAP7_75t_L", ("A", "B"), "Y"),
    "nand": ("NAND2x1_ASAP7_75t_L", ("A", "B"), "Y"),
    "and_or": ("AO21x1_ASAP7_75t_L", ("A1", "A2", "B"), "Y"),
    "and_or_and": ("AO22x1_ASAP7_75t_L", ("A1", "A2", "B1", "B2"), "Y"),
    "and3": ("AND3x1_ASAP7_75t_L", ("A", "B", "C"), "Y"),
}
SCAN_FLOP = re.compile(r"^DFFHQNx(\d)_(ASAP7_75t_\w+)$")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]*_$")
# a synchronizer's first stage is followed by its second in the chain, so nothing is stitched behind it
SYNCHRONIZER = re.compile(r"\.stage1_q")


class Failure(Exception):
    pass


# liberty: input pins, output functions and the kind of each cell
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        depth = 0
        pin_depth = None
        with opener(path, "rt") as lines:
            for line in lines:
                text = line.strip()
                found = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text)
                if found and depth == 1:
                    cell = cells.setdefault(found.group(1), {"inputs": set(), "outputs": {}, "kind": "comb", "buses": {}})
                found = re.match(r"(pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)", text)
                if found and cell is not None and depth == 2:
                    pin = found.group(2)
                    pin_depth = depth
                if cell is not None and pin is not None:
                    found = re.match(r"direction\s*:\s*(\w+)", text)
                    if found:
                        if found.group(1) == "input":
                            cell["inputs"].add(pin)
                        elif found.group(1) == "output":
                            cell["outputs"].setdefault(pin, None)
                    found = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                    if found and pin in cell["outputs"]:
                        cell["outputs"][pin] = found.group(1)
                if cell is not None and depth == 2:
                    if re.match(r"ff\s*\(", text):
                        cell["kind"] = "flop"
                    elif re.match(r"latch\s*\(", text):
                        cell["kind"] = "latch"
                    elif text.startswith("clock_gating_integrated_cell"):
                        cell["kind"] = "gate"
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if depth <= 1:
                    cell = None
    for name, cell in cells.items():
        if cell["kind"] == "comb" and cell["outputs"] and any(function is None for function in cell["outputs"].values()):
            cell["kind"] = "macro"
        if cell["kind"] == "comb":
            cell["compiled"] = {pin: compile_function(function, sorted(cell["inputs"])) for pin, function in cell["outputs"].items()}
    return cells


def compile_function(function, inputs):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: f"v[{match.group(1)!r}]", expression)
    expression = re.sub(r"\b1\b", "M", re.sub(r"\b0\b", "0", expression))
    return compile(f"({expression}) & M", function, "eval")


# structural Verilog, one flat module
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*(?::\s*\d+\s*)?\])?|\d+'[bB][01xXzZ]+|[{},]")


def net_name(token):
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return re.sub(r"\s+", "", token)


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.ports = {}
        self.widths = {}
        self.insts = {}
        self.assigns = []
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            found = re.match(r"(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+)$", statement, re.S)
            if found:
                kind, bus, high, low, names = found.groups()
                for name in re.split(r"\s*,\s*", names.strip()):
                    name = net_name(name)
                    bits = [name] if bus is None else [f"{name}[{index}]" for index in range(int(low), int(high) + 1)]
                    if bus is not None:
                        self.widths[name] = (int(high), int(low))
                    if kind != "wire":
                        for bit in bits:
                            self.ports[bit] = kind
                continue
            found = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if found:
                self.assigns.append((self.expand(found.group(1))[0], self.expand(found.group(2))[0]))
                continue
            found = re.match(r"(\\\S+|[\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", statement, re.S)
            if not found:
                raise Failure(f"{path}: cannot read '{statement[:80]}'")
            master, name, connections = found.groups()
            pins = {}
            for pin, expression in re.findall(r"\.\s*(\w+)\s*\(([^()]*)\)", connections):
                nets = self.expand(expression)
                if nets:
                    pins[pin] = nets
            self.insts[net_name(name)] = (master, pins)

    def expand(self, expression):
        nets = []
        for token in TOKEN.findall(expression):
            if token in "{},":
                continue
            if re.match(r"\d+'", token):
                nets.extend(f"const{bit}" for bit in token.split("'")[1][1:])
                continue
            found = re.match(r"([A-Za-z_][\w$]*)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]$", token)
            if found:
                base, high, low = found.group(1), int(found.group(2)), int(found.group(3))
                step = -1 if high >= low else 1
                nets.extend(f"{base}[{index}]" for index in range(high, low + step, step))
                continue
            name = net_name(token)
            if name in self.widths:
                high, low = self.widths[name]
                nets.extend(f"{name}[{index}]" for index in range(high, low - 1, -1))
            else:
                nets.append(name)
        return nets

    # drivers and loads by net, with bus pins numbered from their LSB
    def connect(self, library):
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.insts.items():
            cell = library.get(master)
            if cell is None:
                if pins:
                    raise Failure(f"no Liberty cell {master} for {name}")
                continue
            for pin, nets in pins.items():
                for position, net in enumerate(nets):
                    key = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - position}]"
                    if pin in cell["outputs"]:
                        if net in self.driver:
                            raise Failure(f"net {net} has two drivers")
                        self.driver[net] = (name, key)
                    else:
                        self.loads[net].append((name, key))
        for port, kind in self.ports.items():
            if kind == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))
        for target, source in self.assigns:
            self.driver[target] = ("assign", source)
            self.loads[source].append(("assign", target))

    def kind(self, name):
        return self.library[self.insts[name][0]]["kind"]

    def pin_net(self, name, key):
        pins = self.insts[name][1]
        found = re.match(r"(\w+)\[(\d+)\]$", key)
        if key in pins:
            return pins[key][0]
        if found and found.group(1) in pins:
            nets = pins[found.group(1)]
            return nets[len(nets) - 1 - int(found.group(2))]
        return None


def register_base(name):
    return REGISTER_SUFFIX.sub("", name)


def pattern(key, width=WIDTH):
    streams = [int.from_bytes(hashlib.shake_256(f"{key}/{index}".encode()).digest(width // 8), "little") for index in range(3)]
    value = 0
    scale = width // WIDTH
    for low, high, kind in SEGMENTS:
        segment = ((1 << ((high - low) * scale)) - 1) << (low * scale)
        if kind == "uniform":
            bits = streams[0]
        elif kind == "sparse":
            bits = streams[0] & streams[1] & streams[2]
        else:
            bits = streams[0] | streams[1] | streams[2]
        value |= bits & segment
    return value


class Simulation:
    def __init__(self, netlist, seed, width=WIDTH):
        self.netlist = netlist
        self.seed = seed
        self.width = width
        self.mask = (1 << width) - 1
        self.values = {}
        self.cache = {}

    def leaf(self, key):
        if key not in self.cache:
            self.cache[key] = pattern(f"{self.seed}:{key}", self.width)
        return self.cache[key]

    def state(self, register):
        return self.leaf(f"register:{register_base(register)}")

    def value(self, net):
        stack = [net]
        values = self.values
        netlist = self.netlist
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current == "const0":
                values[current] = 0
                stack.pop()
                continue
            if current == "const1":
                values[current] = self.mask
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                values[current] = self.leaf(f"undriven:{current}")
                stack.pop()
                continue
            inst, pin = driver
            if inst == "port":
                values[current] = HELD.get(pin, 1) * self.mask if pin in HELD else self.leaf(f"port:{pin}")
                stack.pop()
                continue
            if inst == "assign":
                if pin in values:
                    values[current] = values[pin]
                    stack.pop()
                else:
                    stack.append(pin)
                continue
            kind = netlist.kind(inst)
            if kind == "flop":
                values[current] = ~self.state(inst) & self.mask
                stack.pop()
                continue
            if kind in ("macro", "gate", "latch"):
                values[current] = self.leaf(f"{kind}:{inst}/{pin}")
                stack.pop()
                continue
            cell = netlist.library[netlist.insts[inst][0]]
            inputs = {}
            missing = []
            for name in cell["inputs"]:
                source = netlist.pin_net(inst, name)
                if source is None:
                    inputs[name] = self.leaf(f"open:{inst}/{name}")
                elif source in values:
                    inputs[name] = values[source]
                else:
                    missing.append(source)
            if missing:
                stack.extend(missing)
                continue
            inputs["M"] = self.mask
            values[current] = eval(cell["compiled"][pin], {}, {"v": inputs, "M": self.mask})
            stack.pop()
        return values[net]

    # clock enable of a register: the enables of the gates between it and its clock port
    def enable(self, inst, pin="CLK"):
        netlist = self.netlist
        net = netlist.pin_net(inst, pin)
        enable = self.mask
        while True:
            driver = netlist.driver.get(net)
            if driver is None:
                raise Failure(f"clock of {inst} is undriven at {net}")
            source, output = driver
            if source == "port":
                return enable, output
            if source == "assign":
                net = output
                continue
            master = netlist.insts[source][0]
            cell = netlist.library[master]
            if cell["kind"] == "gate":
                enable &= self.value(netlist.pin_net(source, "ENA")) | self.value(netlist.pin_net(source, "SE"))
                net = netlist.pin_net(source, "CLK")
            elif cell["kind"] == "comb" and len(cell["inputs"]) == 1:
                if "!" in cell["outputs"][output]:
                    raise Failure(f"clock of {inst} passes an inverter {source}")
                net = netlist.pin_net(source, next(iter(cell["inputs"])))
            else:
                raise Failure(f"clock of {inst} passes {master} {source}")

    # the clock gate next to a register, through clock buffers
    def gate(self, inst):
        netlist = self.netlist
        net = netlist.pin_net(inst, "CLK")
        while True:
            driver = netlist.driver.get(net)
            if driver is None or driver[0] in ("port", "assign"):
                return None
            source, output = driver
            cell = netlist.library[netlist.insts[source][0]]
            if cell["kind"] == "gate":
                return source
            net = netlist.pin_net(source, next(iter(cell["inputs"])))

    def gate_enable_net(self, inst):
        gate = self.gate(inst)
        if gate is None:
            raise Failure(f"register {inst} of the target has no clock gate")
        return self.netlist.pin_net(gate, "ENA")

    def next_state(self, inst):
        enable, clock = self.enable(inst)
        data = self.value(self.netlist.pin_net(inst, "D"))
        return (enable & data) | (~enable & self.state(inst) & self.mask), enable, clock


def flops(netlist):
    return {register_base(name): name for name in netlist.insts if netlist.library.get(netlist.insts[name][0], {}).get("kind") == "flop"}


def sinks(netlist):
    found = []
    for name, (master, pins) in netlist.insts.items():
        cell = netlist.library.get(master)
        if cell is None or cell["kind"] != "macro":
            continue
        for pin, nets in pins.items():
            if pin in cell["inputs"]:
                for position in range(len(nets)):
                    found.append((name, pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - position}]"))
    for port, kind in netlist.ports.items():
        if kind == "output" and not port.startswith("scan_out"):
            found.append(("port", port))
    return found


def sink_net(netlist, sink):
    inst, pin = sink
    if inst == "port":
        return pin
    return netlist.pin_net(inst, pin)


class Patch:
    def __init__(self, start, target, prefix, seed):
        self.start = start
        self.target = target
        self.prefix = prefix
        self.old = Simulation(start, seed)
        self.new = Simulation(target, seed)
        self.check_old = Simulation(start, f"{seed}-check", CHECK_WIDTH)
        self.check_new = Simulation(target, f"{seed}-check", CHECK_WIDTH)
        self.rejected = 0
        self.cells = []
        self.reconnects = []
        self.registers = []
        self.built = {}
        self.count = 0
        self.table = None
        self.conditions = []
        self.partners = {}
        self.small_cones = 0
        self.held_registers = []

    def name(self, kind):
        self.count += 1
        return f"{self.prefix}_{kind}_{self.count}"

    # every driven net of the start design by its value, tie nets first for constants
    def index(self):
        table = {}
        start = self.start
        order = sorted(start.driver, key=lambda net: (not self.is_tie(net), self.is_buffered(net), net))
        for net in order:
            if net.startswith("scan_") or self.is_clock(net):
                continue
            value = self.old.value(net)
            # a constant is taken only from a tie cell, never from a net that the patterns happen to hold still
            if value in (0, MASK) and not self.is_tie(net):
                continue
            table.setdefault(value, net)
        self.table = table

    def is_tie(self, net):
        inst, _ = self.start.driver[net]
        return inst not in ("port", "assign") and self.start.insts[inst][0].startswith("TIE")

    def is_buffered(self, net):
        inst, pin = self.start.driver[net]
        if inst in ("port", "assign"):
            return False
        cell = self.start.library[self.start.insts[inst][0]]
        return cell["kind"] == "comb" and len(cell["inputs"]) == 1 and "!" not in (cell["outputs"][pin] or "!")

    def is_clock(self, net):
        inst, _ = self.start.driver[net]
        return inst not in ("port", "assign") and self.start.kind(inst) == "gate"

    # nets of the target that only the new registers decide (such as the restart in force), with their
    # complements: the conditions under which a changed register may take a new value
    def candidates(self):
        target = self.target
        decided = {}
        for name in target.insts:
            if register_base(name) in self.new_registers:
                net = target.pin_net(name, "QN")
                if net:
                    decided[net] = True
        queue = list(decided)
        while queue:
            net = queue.pop()
            for inst, pin in target.loads.get(net, []):
                if inst in ("port", "assign") or target.kind(inst) != "comb":
                    continue
                cell = target.library[target.insts[inst][0]]
                if not all(target.pin_net(inst, other) in decided for other in cell["inputs"]):
                    continue
                for output in cell["outputs"]:
                    following = target.pin_net(inst, output)
                    if following is not None and following not in decided:
                        decided[following] = True
                        queue.append(following)
        found = {}
        for net in sorted(decided):
            value = self.new.value(net)
            found.setdefault(value, (False, net))
            found.setdefault(~value & MASK, (True, net))
        self.conditions = [(value, inverted, net) for value, (inverted, net) in found.items() if value not in (0, MASK)]
        print(f"eco_patch: {len(decided)} nets of the target depend on the new registers alone")

        # nets of the start design that the target combines with those, two levels back: the decodes that a
        # forced value needs, which the start cone of one register may not reach
        partners = {}
        level = set()
        for net in decided:
            for inst, pin in target.loads.get(net, []):
                if inst in ("port", "assign") or target.kind(inst) != "comb":
                    continue
                for other in target.library[target.insts[inst][0]]["inputs"]:
                    source = target.pin_net(inst, other)
                    if source is not None and source not in decided:
                        level.add(source)
        for _ in range(2):
            following = set()
            for net in sorted(level):
                value = self.new.value(net)
                if value in self.table and value not in (0, MASK):
                    partners.setdefault(value, self.table[value])
                    partners.setdefault(~value & MASK, ("not", self.table[value]))
                driver = target.driver.get(net)
                if driver and driver[0] not in ("port", "assign") and target.kind(driver[0]) == "comb":
                    for other in target.library[target.insts[driver[0]][0]]["inputs"]:
                        source = target.pin_net(driver[0], other)
                        if source is not None:
                            following.add(source)
            level = following
        self.partners = partners
        print(f"eco_patch: {len(partners) // 2} nets of the start design offered as conditions")

    # gates that build would make for a net, counted up to a limit
    def cost(self, net, limit=40):
        seen = set()
        stack = [net]
        count = 0
        while stack and count < limit:
            current = stack.pop()
            if current in seen or current in self.built:
                continue
            seen.add(current)
            if self.new.value(current) in self.table:
                continue
            driver = self.target.driver.get(current)
            if driver is None or driver[0] in ("port", "assign"):
                continue
            inst = driver[0]
            if self.target.kind(inst) != "comb":
                continue
            count += 1
            for pin in self.target.library[self.target.insts[inst][0]]["inputs"]:
                stack.append(self.target.pin_net(inst, pin))
        return count

    def inverter(self, net):
        key = ("inverter", net)
        if key not in self.built:
            output = self.name("net")
            self.cells.append((self.name("cell"), INVERTER, {"A": net, "Y": output}))
            self.built[key] = output
        return self.built[key]

    def condition_net(self, condition):
        value, inverted, net = condition
        if value in self.table:
            return self.table[value]
        return self.inverter(self.build(net)) if inverted else self.build(net)

    def gate(self, kind, inputs):
        key = (kind,) + tuple(inputs)
        if key not in self.built:
            master, pins, output_pin = GATES[kind]
            output = self.name("net")
            connections = dict(zip(pins, inputs))
            connections[output_pin] = output
            self.cells.append((self.name("cell"), master, connections))
            self.built[key] = output
        return self.built[key]

    # nets of the start design in the cone of a net, a few levels deep, with their complements
    def cone(self, net, depth=8, limit=3000):
        start = self.start
        found = {}
        level = [net]
        seen = {net}
        for _ in range(depth):
            following = []
            for current in level:
                driver = start.driver.get(current)
                if driver is None or driver[0] in ("port", "assign"):
                    continue
                inst = driver[0]
                if start.kind(inst) != "comb":
                    continue
                for pin in start.library[start.insts[inst][0]]["inputs"]:
                    source = start.pin_net(inst, pin)
                    if source is not None and source not in seen:
                        seen.add(source)
                        following.append(source)
            level = following
            if len(seen) > limit:
                break
        # a net that the patterns hold still is no condition: it may be rare, not constant
        found = {MASK: "one"}
        found.update(self.partners)
        for current in sorted(seen):
            value = self.old.value(current)
            if current.startswith("scan_") or value in (0, MASK):
                continue
            found.setdefault(value, current)
            found.setdefault(~value & MASK, ("not", current))
        return found

    def existing(self, choice):
        if choice == "one":
            return None
        if isinstance(choice, tuple):
            kind, net = choice
            if kind == "build":
                return self.build(net)
            if kind == "build_not":
                return self.inverter(self.build(net))
            return self.inverter(net)
        return choice

    # nets of the target's cone of a net, a few levels deep, that the start design has too, with complements
    def target_cone(self, net, depth=6):
        target = self.target
        found = {}
        level = [net]
        seen = {net}
        for _ in range(depth):
            following = []
            for current in level:
                driver = target.driver.get(current)
                if driver is None or driver[0] in ("port", "assign") or target.kind(driver[0]) != "comb":
                    continue
                for pin in target.library[target.insts[driver[0]][0]]["inputs"]:
                    source = target.pin_net(driver[0], pin)
                    if source is not None and source not in seen:
                        seen.add(source)
                        following.append(source)
            level = following
        for current in sorted(seen):
            value = self.new.value(current)
            if value in (0, MASK):
                continue
            if value in self.table:
                found.setdefault(value, self.table[value])
                found.setdefault(~value & MASK, ("not", self.table[value]))
            elif self.cost(current, limit=6) <= 4:
                # a decode that the start design lacks (such as k0 from a new source) is built from a few gates
                found.setdefault(value, ("build", current))
                found.setdefault(~value & MASK, ("build_not", current))
        return found

    # conditions of the start design that cover every bit of must and none of must_not: one net, two nets
    # ORed, or two or three nets ANDed; "one" stands for a condition that is always true
    @staticmethod
    def coverings(cone, must, must_not, limit=16):
        allowed = [(value, choice) for value, choice in cone.items() if not (value & must_not)]
        for value, choice in allowed:
            if not (must & ~value):
                yield ("single", [choice], value)
        partial = sorted(allowed, key=lambda item: -(item[0] & must).bit_count())[:limit]
        for index, (first, choice) in enumerate(partial):
            for second, other in partial[index + 1:]:
                if not (must & ~(first | second)):
                    yield ("or", [choice, other], first | second)
        covers = [(value, choice) for value, choice in cone.items() if not (must & ~value)]
        covers = sorted(covers, key=lambda item: (item[0] & must_not).bit_count())[:limit * 4]
        for index, (first, choice) in enumerate(covers):
            for second, other in covers[index + 1:]:
                if not (first & second & must_not):
                    yield ("and", [choice, other], first & second)
        covers = covers[:limit * 2]
        for index, (first, choice) in enumerate(covers):
            for middle, (second, other) in enumerate(covers[index + 1:], index + 1):
                both = first & second
                for third, last in covers[middle + 1:]:
                    if not (both & third & must_not):
                        yield ("and3", [choice, other, last], both & third)

    # the value of a condition on the second set of patterns
    def checked(self, form):
        if form is None:
            return 0
        kind, choices, _ = form
        values = []
        for choice in choices:
            if choice == "one":
                values.append(self.check_old.mask)
            elif isinstance(choice, tuple) and choice[0] == "build":
                values.append(self.check_new.value(choice[1]))
            elif isinstance(choice, tuple) and choice[0] == "build_not":
                values.append(~self.check_new.value(choice[1]) & self.check_old.mask)
            elif isinstance(choice, tuple):
                values.append(~self.check_old.value(choice[1]) & self.check_old.mask)
            else:
                values.append(self.check_old.value(choice))
        if kind == "or":
            return values[0] | values[1]
        result = self.check_old.mask
        for value in values:
            result &= value
        return result

    def condition_term(self, form):
        kind, choices, _ = form
        terms = [self.existing(choice) for choice in choices]
        if terms == [None]:
            return None
        if kind == "single":
            return terms[0]
        return self.gate(kind, terms)


    # the new value of a register's data input or of a clock gate's enable. Where the change is confined to
    # a condition that the new registers alone decide, one gate on the old net keeps or forces it, with
    # conditions taken from the start design's own cone of that net: (old & ~(g & clear)) | (g & force).
    # Otherwise, or where that costs more, the target's cone is built. Only cycles in care count.
    # A condition is taken only if the small cone also gives the target's value on a second, independent set
    # of patterns: on the first alone, a decode of several control bits can match a rare condition by chance.
    def patch_value(self, old_net, target_net, care, check_care):
        wanted = self.new.value(target_net)
        if wanted in self.table:
            return self.build(target_net)
        old = self.old.value(old_net)
        check_wanted = self.check_new.value(target_net)
        check_old = self.check_old.value(old_net)
        copy_cost = self.cost(target_net, limit=1000)
        best = None
        cone = None
        for condition in self.conditions:
            value = condition[0]
            if (wanted ^ old) & care & ~value:
                continue
            if cone is None:
                cone = self.cone(old_net)
                cone.update((value, choice) for value, choice in self.target_cone(target_net).items() if value not in cone)
            region = care & value
            clears = old & ~wanted & region
            sets = ~old & wanted & region
            restart = self.check_new.value(condition[2])
            if condition[1]:
                restart = ~restart & self.check_new.mask
            # the forced ones are found first, since the bits that they hold at one may be cleared as well
            found = None
            tries = 0
            forces = self.coverings(cone, sets, ~wanted & region) if sets else [None]
            for force in forces:
                forced_value = force[2] if force else 0
                clears_found = self.coverings(cone, clears, old & wanted & region & ~forced_value) if clears else [None]
                for clear in clears_found:
                    tries += 1
                    if tries > 400:
                        break
                    result = (check_old & ~(restart & (self.checked(clear) if clear else 0))) | (restart & self.checked(force) if force else 0)
                    if not ((result ^ check_wanted) & check_care):
                        found = (force, clear)
                        break
                    self.rejected += 1
                if found or tries > 400:
                    break
            if found is None:
                continue
            force, clear = found
            cost = self.template_cost(condition, clear, force)
            if best is None or cost < best[0]:
                best = (cost, condition, clear, force)
        # a copy of the target's cone also leaves the old cone dead, so the small cone wins a tie
        if best is None or best[0] > copy_cost:
            return self.build(target_net)
        _, condition, clear, force = best
        restart = self.condition_net(condition)
        keep = None
        if clear:
            term = self.condition_term(clear)
            keep = self.inverter(restart) if term is None else self.gate("nand", [restart, term])
        forced = None
        if force:
            term = self.condition_term(force)
            forced = restart if term is None else self.gate("and", [restart, term])
        self.small_cones += 1
        if keep and forced:
            return self.gate("and_or", [old_net, keep, forced])
        if keep:
            return self.gate("and", [old_net, keep])
        return self.gate("or", [old_net, forced])

    # new gates that a small cone would add, those it shares with earlier ones left out
    def template_cost(self, condition, clear, force):
        value, inverted, net = condition
        if value in self.table:
            restart = self.table[value]
            cost = 0
        elif net in self.built:
            restart = self.built[net] if not inverted else ("inverter", self.built[net])
            cost = 0 if not inverted or restart in self.built else 1
        else:
            restart = None
            cost = self.cost(net) + (1 if inverted else 0)
        for form, kind in ((clear, "nand"), (force, "and")):
            if form is None:
                continue
            shape, choices, _ = form
            if choices == ["one"]:
                continue
            nets = [choice[1] if isinstance(choice, tuple) else choice for choice in choices]
            for choice in choices:
                if isinstance(choice, tuple) and choice[0] in ("build", "build_not"):
                    cost += self.cost(choice[1]) + (choice[0] == "build_not")
                elif isinstance(choice, tuple) and ("inverter", choice[1]) not in self.built:
                    cost += 1
            term = nets[0] if shape == "single" else (shape,) + tuple(nets)
            if shape != "single" and term not in self.built:
                cost += 1
            if restart is None or (kind, restart, term) not in self.built:
                cost += 1
        return cost + 1

    # a net of the start design with the value of a target net, or new gates that make it
    def build(self, net):
        if net in self.built:
            return self.built[net]
        value = self.new.value(net)
        if value in self.table:
            self.built[net] = self.table[value]
            return self.built[net]
        driver = self.target.driver.get(net)
        if driver is None:
            raise Failure(f"target net {net} has no driver and no equal in the start design")
        inst, pin = driver
        if inst == "assign":
            self.built[net] = self.build(pin)
            return self.built[net]
        if inst == "port":
            raise Failure(f"port {pin} of the target is missing from the start design")
        kind = self.target.kind(inst)
        if kind == "flop":
            base = register_base(inst)
            if base not in self.new_registers:
                raise Failure(f"register {inst} output differs from the start design")
            self.built[net] = self.new_registers[base]
            return self.built[net]
        if kind != "comb":
            raise Failure(f"target net {net} comes from {kind} {inst}, which the start design lacks")
        complement = ~value & MASK
        master, pins = self.target.insts[inst]
        cell = self.target.library[master]
        direct = all(self.new.value(self.target.pin_net(inst, name)) in self.table for name in cell["inputs"])
        if complement in self.table and not direct:
            output = self.name("net")
            self.cells.append((self.name("cell"), INVERTER, {"A": self.table[complement], "Y": output}))
            self.built[net] = output
            return output
        output = self.name("net")
        self.built[net] = output
        connections = {name: self.build(self.target.pin_net(inst, name)) for name in sorted(cell["inputs"])}
        connections[pin] = output
        for other in cell["outputs"]:
            other_net = self.target.pin_net(inst, other)
            if other != pin and other_net is not None and other_net not in self.built:
                connections[other] = self.built[other_net] = self.name("net")
        self.cells.append((self.name("cell"), master, connections))
        return output


def scan_twin(master):
    found = SCAN_FLOP.match(master)
    if not found:
        raise Failure(f"no scan twin for {master}")
    return f"SDFHx{found.group(1)}_{found.group(2)}"


def unit_of(name):
    return name.rsplit(".", 1)[0] if "." in name else ""


def common_prefix(first, second):
    length = 0
    for left, right in zip(first, second):
        if left != right:
            break
        length += 1
    return length


def make_patch(start, target, prefix, seed):
    patch = Patch(start, target, prefix, seed)
    old_flops = flops(start)
    new_flops = flops(target)
    # registers that the target no longer has go, with the logic that only they read
    patch.removed_registers = sorted(old_flops[base] for base in set(old_flops) - set(new_flops))

    # new registers are made first, so that cones can read them
    patch.new_registers = {}
    for base in sorted(set(new_flops) - set(old_flops)):
        patch.new_registers[base] = patch.name("net")
    patch.index()
    patch.candidates()

    # a clock gate whose registers all take the same new enable gets that enable at its own pin
    changed = []
    clock_changed = {}
    states = {}
    old_gates = {}
    for base, name in sorted(new_flops.items()):
        if base not in old_flops:
            continue
        old_state, old_enable, old_clock = patch.old.next_state(old_flops[base])
        new_state, new_enable, new_clock = patch.new.next_state(name)
        if old_clock != new_clock:
            raise Failure(f"register {name} moves from clock {old_clock} to {new_clock}")
        states[base] = (old_state, new_state, old_enable, new_enable)
        if old_enable != new_enable:
            gate = old_gates.setdefault(base, patch.old.gate(old_flops[base]))
            if gate is None:
                raise Failure(f"register {name} takes an enable that the start design gives it by no clock gate")
            clock_changed.setdefault(gate, []).append(base)
    patched_gates = []
    if clock_changed:
        for base, old in old_flops.items():
            old_gates.setdefault(base, patch.old.gate(old))
    for gate, bases in sorted(clock_changed.items()):
        registers = [base for base in old_flops if old_gates[base] == gate]
        enables = {states[base][3] if base in states else None for base in registers}
        if len(enables) != 1 or None in enables or set(registers) != set(bases):
            raise Failure(f"clock gate {gate} serves registers whose new enables differ, such as {new_flops.get(bases[0], bases[0])}")
        source = patch.new.gate_enable_net(new_flops[bases[0]])
        root_enable = patch.old.enable(gate, "CLK")[0]
        check_enable = patch.check_old.enable(gate, "CLK")[0]
        patch.reconnects.append((gate, "ENA", patch.patch_value(start.pin_net(gate, "ENA"), source, root_enable, check_enable)))
        patched_gates.append(gate)
        for base in bases:
            old_state, new_state, old_enable, new_enable = states[base]
            data = patch.old.value(start.pin_net(old_flops[base], "D"))
            states[base] = ((new_enable & data) | (~new_enable & patch.old.state(old_flops[base]) & MASK), new_state, new_enable, new_enable)

    for base, (old_state, new_state, old_enable, new_enable) in sorted(states.items()):
        if old_state == new_state:
            continue
        name = new_flops[base]
        changed.append(old_flops[base])
        check_enable = patch.check_new.enable(name)[0]
        patch.reconnects.append((old_flops[base], "D", patch.patch_value(start.pin_net(old_flops[base], "D"), target.pin_net(name, "D"), new_enable, check_enable)))
    patch.patched_gates = patched_gates

    # new registers: data cone, the clock of a start register with the same port and enable, scan next to their unit
    clocks = {base: patch.old.enable(name) for base, name in old_flops.items() if base in new_flops}
    for base in sorted(patch.new_registers):
        name = new_flops[base]
        new_enable, new_clock = patch.new.enable(name)
        partners = [other for other, clock in clocks.items() if clock == (new_enable, new_clock)]
        held = False
        if not partners:
            # no start register has this enable: the register takes the ungated clock and holds its value
            # through its data input
            partners = [other for other, clock in clocks.items() if clock == (MASK, new_clock)]
            held = True
        if not partners:
            raise Failure(f"new register {name} has a clock enable that no register of the start design has, and {new_clock} clocks no register ungated")
        clock_like = old_flops[max(partners, key=lambda other: (unit_of(other) == unit_of(base), common_prefix(other, base), other))]
        same_domain = [other for other, clock in clocks.items() if clock[1] == new_clock and not SYNCHRONIZER.search(other)]
        scan_after = old_flops[max(same_domain, key=lambda other: (unit_of(other) == unit_of(base), common_prefix(other, base), other))]
        data = patch.build(target.pin_net(name, "D"))
        if held:
            enable = patch.build(patch.new.gate_enable_net(name))
            state = patch.inverter(patch.new_registers[base])
            data = patch.gate("and_or_and", [enable, data, patch.inverter(enable), state])
            patch.held_registers.append(name)
        patch.registers.append((name, scan_twin(target.insts[name][0]), data, patch.new_registers[base], clock_like, scan_after))

    # macro inputs and outputs ports
    patched_sinks = []
    for sink in sinks(target):
        old_net = sink_net(start, sink)
        if old_net is None:
            raise Failure(f"{sink[0]}/{sink[1]} is missing from the start design")
        if patch.old.value(old_net) != patch.new.value(sink_net(target, sink)):
            patched_sinks.append(sink)
            patch.reconnects.append((sink[0], sink[1], patch.build(sink_net(target, sink))))
    return patch, changed, patched_sinks


# the scan input or output that follows a flop, past buffers and inverters, and the net that reaches it
def scan_successor(netlist, inst, loads):
    nets = [netlist.pin_net(inst, "QN")]
    while nets:
        net = nets.pop(0)
        for load in loads.get(net, []):
            name, pin = load
            if name == "assign" and pin.startswith("scan_out") or pin == "SI" and name not in ("port", "assign"):
                return load, net
        for name, pin in loads.get(net, []):
            if name in ("port", "assign"):
                continue
            cell = netlist.library[netlist.insts[name][0]]
            if cell["kind"] == "comb" and len(cell["inputs"]) == 1:
                nets.extend(netlist.pin_net(name, output) for output in cell["outputs"])
    raise Failure(f"no scan input follows {inst}")


# cells of the start design that drive nothing once the patch is in, and the nets that go with them
def dead_cells(patch):
    start = patch.start
    loads = {net: set(pins) for net, pins in start.loads.items()}
    for inst, pin, net in patch.reconnects:
        old = sink_net(start, (inst, pin))
        loads[old].discard((inst, pin))
    for _, _, connections in patch.cells:
        for pin, net in connections.items():
            loads.setdefault(net, set()).add(("new", pin))
    for register in patch.registers:
        loads.setdefault(register[2], set()).add(("new", "D"))
    for inst in patch.removed_registers:
        for pin in start.library[start.insts[inst][0]]["inputs"]:
            source = start.pin_net(inst, pin)
            if source is not None:
                loads[source].discard((inst, pin))
        # the chain closes over the register: what follows it takes its scan input, in the order in which the
        # stage removes them, so that a run of removed registers closes too
        successor, net = scan_successor(start, inst, loads)
        loads[net].discard(successor)
        loads.setdefault(start.pin_net(inst, "SI"), set()).add(successor)
    dead = []
    queue = [net for net, pins in loads.items() if not pins and net in start.driver]
    seen = set(patch.removed_registers)
    while queue:
        net = queue.pop()
        inst, _ = start.driver[net]
        if inst in ("port", "assign") or inst in seen or start.kind(inst) != "comb":
            continue
        outputs = [start.pin_net(inst, pin) for pin in start.library[start.insts[inst][0]]["outputs"]]
        if any(loads.get(output) for output in outputs if output):
            continue
        seen.add(inst)
        dead.append(inst)
        for pin in start.library[start.insts[inst][0]]["inputs"]:
            source = start.pin_net(inst, pin)
            if source is not None:
                loads[source].discard((inst, pin))
                if not loads[source]:
                    queue.append(source)
    return dead


# the patched start design simulated again with other patterns must give the target at every register and sink
def confirm(patch, dead, seed):
    start = patch.start
    netlist = Netlist.__new__(Netlist)
    netlist.library = start.library
    netlist.ports = start.ports
    netlist.widths = start.widths
    netlist.assigns = start.assigns
    netlist.insts = {name: (master, {pin: list(nets) for pin, nets in pins.items()}) for name, (master, pins) in start.insts.items()}
    for inst in dead + patch.removed_registers:
        del netlist.insts[inst]
    for inst, pin, net in patch.reconnects:
        if inst == "port":
            netlist.assigns = [(target, source) for target, source in netlist.assigns if target != pin] + [(pin, net)]
            continue
        pins = netlist.insts[inst][1]
        found = re.match(r"(\w+)\[(\d+)\]$", pin)
        if pin in pins:
            pins[pin] = [net]
        else:
            nets = pins[found.group(1)]
            nets[len(nets) - 1 - int(found.group(2))] = net
    for name, master, connections in patch.cells:
        netlist.insts[name] = (master, {pin: [net] for pin, net in connections.items()})
    for name, master, data, output, clock_like, _ in patch.registers:
        clock = start.pin_net(clock_like, "CLK")
        netlist.insts[name] = (master, {"D": [data], "QN": [output], "CLK": [clock], "SE": ["scan_en"], "SI": ["const0"]})
    netlist.connect(start.library)
    old = Simulation(netlist, seed, CHECK_WIDTH)
    new = Simulation(patch.target, seed, CHECK_WIDTH)
    failures = []
    patched_flops = flops(netlist)
    for base, name in flops(patch.target).items():
        old_name = patched_flops[base]
        if old.next_state(old_name)[0] != new.next_state(name)[0]:
            failures.append(name)
    for sink in sinks(patch.target):
        if old.value(sink_net(netlist, sink)) != new.value(sink_net(patch.target, sink)):
            failures.append(f"{sink[0]}/{sink[1]}")
    return failures


def tcl_word(text):
    if any(character in text for character in "{}\n"):
        raise Failure(f"name {text!r} cannot be written")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--target", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    try:
        library = read_liberty(options.liberty)
        start = Netlist(options.start)
        start.connect(library)
        target = Netlist(options.target)
        target.connect(library)
        patch, changed, patched_sinks = make_patch(start, target, options.prefix, "match")
        dead = dead_cells(patch)
        failures = confirm(patch, dead, "confirm")
    except Failure as error:
        sys.exit(f"eco_patch: {error}")

    with open(options.out, "w") as out:
        for name, master, connections in patch.cells:
            out.write(f"cell {tcl_word(name)} {master} {{{' '.join(f'{pin} {tcl_word(net)}' for pin, net in sorted(connections.items()))}}}\n")
        for name, master, data, output, clock_like, scan_after in patch.registers:
            out.write(f"register {tcl_word(name)} {master} {tcl_word(data)} {tcl_word(output)} {tcl_word(clock_like)} {tcl_word(scan_after)}\n")
        for inst, pin, net in patch.reconnects:
            out.write(f"connect {tcl_word(inst)} {tcl_word(pin)} {tcl_word(net)}\n")
        for inst in patch.removed_registers:
            out.write(f"remove_register {tcl_word(inst)}\n")
        for inst in sorted(dead):
            out.write(f"remove {tcl_word(inst)}\n")

    masters = Counter(master for _, master, _ in patch.cells)
    units = Counter(unit_of(register_base(name)) for name in changed)
    with open(options.report, "w") as report:
        report.write(f"registers with a new next state: {len(changed)}\n")
        for unit, count in sorted(units.items()):
            report.write(f"  {unit or '(top)'} {count}\n")
        report.write(f"new registers: {len(patch.registers)}\n")
        for name, master, _, _, clock_like, scan_after in patch.registers:
            report.write(f"  {name} {master} clock of {clock_like}, scan after {scan_after}\n")
        report.write(f"new registers on the ungated clock, holding through their data input: {len(patch.held_registers)}\n")
        for name in patch.held_registers:
            report.write(f"  {name}\n")
        report.write(f"registers removed: {len(patch.removed_registers)}\n")
        for name in patch.removed_registers:
            report.write(f"  {name}\n")
        report.write(f"clock gates with a new enable: {len(patch.patched_gates)}\n")
        for name in patch.patched_gates:
            report.write(f"  {name}\n")
        report.write(f"data inputs patched by one gate on the old data: {patch.small_cones}\n")
        report.write(f"conditions refused on the second set of patterns: {patch.rejected}\n")
        report.write(f"macro pins and ports with a new value: {len(patched_sinks)}\n")
        for inst, pin in patched_sinks:
            report.write(f"  {inst}/{pin}\n")
        report.write(f"new gates: {len(patch.cells)}\n")
        for master, count in sorted(masters.items()):
            report.write(f"  {master} {count}\n")
        report.write(f"cells removed: {len(dead) + len(patch.removed_registers)}\n")
        report.write(f"cells added in all: {len(patch.cells) + len(patch.registers)}\n")
        report.write(f"confirmation on other patterns: {'equal' if not failures else f'{len(failures)} differ'}\n")
        for failure in failures[:20]:
            report.write(f"  differs: {failure}\n")
    with open(options.report) as report:
        print(report.read(), end="")
    if failures:
        sys.exit(f"eco_patch: the patched netlist differs from the target at {len(failures)} points")


if __name__ == "__main__":
    main()
