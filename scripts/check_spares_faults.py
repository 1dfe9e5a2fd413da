#!/usr/bin/env python3
# usage: scripts/check_spares_faults.py FINAL.def OUT_DIR
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_spares import LEF_DIR, SPARE_NAME, Netlist, centre, read_def, read_lef  # noqa: E402


def pin_pattern(inst, pin=r"\S+"):
    return re.compile(r"\( " + re.escape(inst) + r" " + pin + r" \) ?")


# the DEF without the removed cells and their pins, and with each (inst, pin, net) of moves on that net
def spoil(lines, removed=(), moves=()):
    patterns = [pin_pattern(inst) for inst in removed]
    patterns += [pin_pattern(inst, re.escape(pin)) for inst, pin, net in moves]
    targets = {net: f"( {inst} {pin} ) " for inst, pin, net in moves}
    names = set(removed)
    output = []
    section = None
    dropped = 0
    for line in lines:
        if re.match(r"^(COMPONENTS|NETS) ", line):
            section = line.split()[0]
        elif line.startswith("END "):
            section = None
        elif section == "COMPONENTS" and line.split()[1:2] and line.split()[1] in names:
            dropped += 1
            continue
        elif section == "NETS" and not re.match(r"^\s*(\+|NEW)", line):
            for pattern in patterns:
                line = pattern.sub("", line)
            header = re.match(r"^(\s*- (\S+) )(.*)$", line)
            if header and header.group(2) in targets:
                line = header.group(1) + targets[header.group(2)] + header.group(3) + "\n"
        output.append(line)
    if dropped != len(names):
        sys.exit(f"removed {dropped} of {len(names)} cells")
    count = next(index for index, line in enumerate(output) if line.startswith("COMPONENTS "))
    total = int(output[count].split()[1])
    output[count] = f"COMPONENTS {total - dropped} ;\n"
    return output


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_spares_faults.py FINAL.def OUT_DIR")
    path, out = sys.argv[1:]
    os.makedirs(out, exist_ok=True)
    vias = {}
    masters, _ = read_lef(LEF_DIR, vias)
    layout = read_def(path)
    netlist = Netlist(layout, masters)
    with open(path) as handle:
        lines = handle.readlines()

    spares = {inst: SPARE_NAME.match(inst).groups() for inst in layout.cells if SPARE_NAME.match(inst)}
    flops = sorted(inst for inst, (group, kind, index) in spares.items() if kind == "flop")
    gates = sorted(inst for inst, (group, kind, index) in spares.items() if kind == "nand2")
    if not flops or not gates:
        sys.exit(f"{path} has {len(flops)} clk spare flops and {len(gates)} spare nand2")

    # the sequencer's control groups: those whose centre is nearer to a sequencer register than to any
    # register of the other control units
    units = ("u_sequencer.", "u_ring.", "u_config_cdc.", "u_input_buffer.", "u_output.")
    registers = [(inst, *centre(layout, masters, inst)) for inst, (master, *_) in layout.cells.items()
                 if master.startswith("SDFH") and inst.startswith(units)]
    members = {}
    for inst, (group, kind, index) in spares.items():
        if group.startswith("c"):
            members.setdefault(group, []).append(centre(layout, masters, inst))
    sequencer_groups = []
    for group, points in sorted(members.items()):
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        closest = min(registers, key=lambda register: math.hypot(register[1] - x, register[2] - y))
        if closest[0].startswith("u_sequencer."):
            sequencer_groups.append(group)
    removed = [inst for inst in flops if spares[inst][0] in sequencer_groups]
    if not removed:
        sys.exit("no control group of the sequencer holds a clk spare flop")
    with open(os.path.join(out, "sequencer_flops.def"), "w") as handle:
        handle.writelines(spoil(lines, removed=removed))
    print(f"sequencer_flops.def: {len(removed)} clk spare flops of groups {', '.join(sequencer_groups)} removed")

    # one spare flop with its scan enable on the net of its own tied data input
    flop = flops[0]
    tie_net = netlist.net(flop, "D")
    with open(os.path.join(out, "tied_scan_enable.def"), "w") as handle:
        handle.writelines(spoil(lines, moves=[(flop, "SE", tie_net)]))
    print(f"tied_scan_enable.def: SE of {flop} moved to {tie_net}")

    # the open high tie of revision bit 2, which a change of that bit to 1 would need
    revision = [inst for inst in layout.cells if inst.replace("\\", "") == "u_ring.u_revision.g_bit[2].u_tie_high"]
    if len(revision) != 1:
        sys.exit(f"{path} has {len(revision)} cells u_ring.u_revision.g_bit[2].u_tie_high")
    with open(os.path.join(out, "revision_cell.def"), "w") as handle:
        handle.writelines(spoil(lines, removed=revision))
    print(f"revision_cell.def: {revision[0]} removed")

    # the same spare gate moved into the first spine band east of it, on a site of its row
    start = next(index for index, line in enumerate(lines) if line.startswith("COMPONENTS "))
    inst_line = next(index for index in range(start, len(lines)) if lines[index].split()[1:2] == [gates[0]])
    master, status, x, y, orient = layout.cells[gates[0]]
    row = next(row for row in layout.rows if row[3] == y and row[2] <= x < row[2] + row[4] * row[5])
    band = min(band for band in layout.bands if band[0] > x)
    moved = row[2] + -(-(band[0] - row[2]) // row[5]) * row[5]
    spoiled = list(lines)
    spoiled[inst_line] = lines[inst_line].replace(f"( {x} {y} )", f"( {moved} {y} )")
    with open(os.path.join(out, "spine_band.def"), "w") as handle:
        handle.writelines(spoiled)
    print(f"spine_band.def: {gates[0]} moved from x = {x / layout.dbu:.3f} to {moved / layout.dbu:.3f} um")

    # a spare gate input on the output net of the nearest inverter of the design
    gate = gates[0]
    point = centre(layout, masters, gate)
    inverters = [inst for inst, (master, *_) in layout.cells.items()
                 if master.startswith("INVx") and not inst.startswith("spare_") and netlist.net(inst, "Y")]
    inverter = min(inverters, key=lambda inst: math.dist(point, centre(layout, masters, inst)))
    logic_net = netlist.net(inverter, "Y")
    with open(os.path.join(out, "logic_input.def"), "w") as handle:
        handle.writelines(spoil(lines, moves=[(gate, "A", logic_net)]))
    print(f"logic_input.def: input A of {gate} moved to {logic_net}, the output of {inverter}")


if __name__ == "__main__":
    main()
