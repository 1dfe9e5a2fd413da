#!/usr/bin/env python3
import os
import re
import struct
import sys
import zlib
from collections import defaultdict

import numpy as np
import klayout.db as kdb

# units in legend order, each cell taking the first whose pattern matches its name
UNITS = [
    ("lane 0", "#0067a5", r"^g_lane\[0\]\."),
    ("lane 1", "#a1caf1", r"^g_lane\[1\]\."),
    ("lane 2", "#008856", r"^g_lane\[2\]\."),
    ("lane 3", "#8db600", r"^g_lane\[3\]\."),
    ("lane 4", "#875692", r"^g_lane\[4\]\."),
    ("lane 5", "#e68fac", r"^g_lane\[5\]\."),
    ("register file", "#be0032", r"^u_regfile\."),
    ("operand select", "#f3c300", r"^u_operands\."),
    ("butterfly, twiddles", "#f38400", r"^(u_butterfly|g_twiddle\[\d+\])\."),
    ("fold", "#882d17", r"^u_fold\."),
    ("sequencer", "#009e9e", r"^u_sequencer\."),
    ("coefficient store", "#c2b280", r"^u_coef_store\."),
    ("input, spectrum stores", "#7f7f00", r"^(u_input_buffer|u_spectrum_store)\.|^sample_"),
    ("adaptation", "#b3446c", r"^u_(error|tap_energy|tail_store)\."),
    ("output", "#1f2f6e", r"^u_output\."),
    ("ring, resets", "#262626", r"^u_(ring|config_cdc|ring_reset|core_reset|datapath_gate)\."),
]
TREES = len(UNITS)
MACROS = TREES + 1
LOOSE = TREES + 2
SPARES = TREES + 3
REVISION = TREES + 4
CLASSES = UNITS + [
    ("clock, scan_en trees", "#848482", r"^(clkbuf_|scan_en_buffer_)"),
    ("SRAM macros", "#d5d9e0", None),
    ("not assigned", "#c8c8c8", None),
    ("spare cells", "#ff00ff", r"^spare_"),
    ("revision cells", "#00ff00", r"^u_ring\.u_revision\."),
]
SPARE_GROUP = re.compile(r"^spare_([a-z]\d+)_")

PHYSICAL = re.compile(r"^(FILLER_|TAP_|PHY_)")
ROUTING = "#8a93a6"
BACKGROUND = "#ffffff"
WIDTH = 800

LEF_FILES = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             "fakeram7_128x64.lef", "fakeram7_64x256.lef", "fakeregfile_64x64.lef"]
MACRO_NAMES = {"u_input_buffer.": "input", "u_spectrum_store.u_spec_sram_a.": "spectrum a",
               "u_spectrum_store.u_spec_sram_b.": "spectrum b", "u_coef_store.": "coefficients"}


def fail(message):
    sys.exit("FAIL " + message)


def rgb(colour):
    return np.array([int(colour[i:i + 2], 16) for i in (1, 3, 5)], dtype=float)


def read_lef(folder):
    sizes = {}
    blocks = set()
    for name in LEF_FILES:
        macro = None
        with open(os.path.join(folder, name)) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["CLASS", "BLOCK"]:
                    blocks.add(macro)
    return sizes, blocks


def section(text, name):
    start = text.find("\n%s " % name)
    end = text.find("\nEND %s" % name, start)
    if start < 0 or end < 0:
        fail("no %s section" % name)
    return text[text.index("\n", start + 1):end]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]

    cells = []
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
    for statement in section(text, "COMPONENTS").split(";"):
        found = placed.match(statement)
        if found:
            name, master, x, y, orient = found.groups()
            cells.append((name.replace("\\", ""), master, int(x), int(y), orient))

    regions = []
    if "\nREGIONS " in text:
        regions = re.findall(r"^\s*-\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             section(text, "REGIONS"), re.M)

    # pins of each net, and wire segments as layer, x1, y1, x2, y2 with * for a repeated coordinate
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    segment = re.compile(r"(M\d+)\s+\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    nets = []
    wires = []
    for statement in section(text, "NETS").split(";\n"):
        head, _, routes = statement.partition("+")
        nets.append([(inst.replace("\\", ""), pin) for inst, pin in connection.findall(head) if inst != "PIN"])
        wires.extend(segment.findall(routes))
    return scale, die, cells, regions, nets, wires


def classify(cells, nets, blocks):
    patterns = [(index, re.compile(CLASSES[index][2])) for index in [SPARES, REVISION, TREES] + list(range(len(UNITS)))]
    label = {}
    for name, master, *_ in cells:
        if PHYSICAL.match(name):
            continue
        label[name] = MACROS if master in blocks else next((index for index, pattern in patterns if pattern.match(name)), None)
    voters = {name for name, unit in label.items() if unit is not None and unit < len(UNITS)}

    # Synthesis flattens the design, so that only registers keep the name of their unit. Every other cell
    # joins the unit of the named cells nearest to it in the netlist, wave by wave, by the majority of its
    # nets, each net giving one vote shared among its other cells. Scan and clock pins cross units and give
    # none, and trees and macros do not vote.
    skipped_pins = {"SI", "SE", "CLK", "GCLK"}
    members = []
    neighbours = defaultdict(list)
    for pins in nets:
        names = [inst for inst, pin in pins if pin not in skipped_pins and inst in label]
        if len(names) >= 2:
            for name in names:
                neighbours[name].append(len(members))
            members.append(names)

    def open_neighbours(names):
        return {other for name in names for net in neighbours[name] for other in members[net] if label[other] is None}

    frontier = open_neighbours(voters)
    while frontier:
        chosen = {}
        for name in frontier:
            votes = defaultdict(float)
            for net in neighbours[name]:
                for other in members[net]:
                    if other in voters:
                        votes[label[other]] += 1.0 / (len(members[net]) - 1)
            if votes:
                chosen[name] = min(votes, key=lambda unit: (-votes[unit], unit))
        label.update(chosen)
        voters.update(chosen)
        frontier = open_neighbours(chosen)
    return {name: LOOSE if unit is None else unit for name, unit in label.items()}


def cover(boxes, shape, oversample):
    # share of each pixel covered, from a summed-area table on a finer grid
    rows, columns = shape[0] * oversample, shape[1] * oversample
    table = np.zeros((rows + 1, columns + 1))
    if len(boxes):
        x1, y1, x2, y2 = (np.clip(np.rint(boxes[:, k] * oversample).astype(int), 0, limit)
                          for k, limit in ((0, columns), (1, rows), (2, columns), (3, rows)))
        for ys, xs, sign in ((y1, x1, 1), (y1, x2, -1), (y2, x1, -1), (y2, x2, 1)):
            np.add.at(table, (ys, xs), sign)
    fine = table.cumsum(0).cumsum(1)[:rows, :columns] > 0
    return fine.reshape(shape[0], oversample, shape[1], oversample).mean(axis=(1, 3))


def wire_density(wires, to_pixel, shape):
    # wires crossing each pixel; a horizontal run adds along its row, a vertical one down its column
    density = np.zeros(shape)
    if not wires:
        return density
    ends = np.array([(x1, y1, x1 if x2 == "*" else x2, y1 if y2 == "*" else y2) for _, x1, y1, x2, y2 in wires],
                    dtype=float)
    left, top = to_pixel(np.minimum(ends[:, 0], ends[:, 2]), np.maximum(ends[:, 1], ends[:, 3]))
    right, bottom = to_pixel(np.maximum(ends[:, 0], ends[:, 2]), np.minimum(ends[:, 1], ends[:, 3]))
    left, right = (np.clip(value.astype(int), 0, shape[1] - 1) for value in (left, right))
    top, bottom = (np.clip(value.astype(int), 0, shape[0] - 1) for value in (top, bottom))
    flat = ends[:, 1] == ends[:, 3]
    along = np.zeros((shape[0], shape[1] + 1))
    np.add.at(along, (top[flat], left[flat]), 1)
    np.add.at(along, (top[flat], right[flat] + 1), -1)
    down = np.zeros((shape[0] + 1, shape[1]))
    np.add.at(down, (top[~flat], left[~flat]), 1)
    np.add.at(down, (bottom[~flat] + 1, left[~flat]), -1)
    return density + along.cumsum(1)[:, :shape[1]] + down.cumsum(0)[:shape[0], :]


def draw_text(image, text, x, baseline, height, colour):
    # KLayout's stroke font at 10 units a pixel, rasterized by coverage so that the letters are smoothed
    glyphs = kdb.TextGenerator.default_generator().text(text, 0.01, height / 7.0)
    columns = glyphs.bbox().right // 10 + 2
    above, below = height + 2, 3
    raster = glyphs.rasterize(kdb.Point(0, -10 * below), kdb.Vector(10, 10), columns, above + below)
    coverage = np.clip(np.array(raster, dtype=float)[::-1] / 100.0, 0, 1)
    target = image[baseline - above:baseline + below, x:x + columns]
    coverage = coverage[:target.shape[0], :target.shape[1], None]
    target[:] = target * (1 - coverage) + rgb(colour) * coverage


def frame(image, left, top, right, bottom, colour):
    image[top:bottom, [left, right - 1]] = colour
    image[[top, bottom - 1], left:right] = colour


def write_png(path, image):
    pixels = np.clip(np.rint(image), 0, 255).astype(np.uint8)
    rows = b"".join(b"\x00" + row.tobytes() for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    header = struct.pack(">IIBBBBB", pixels.shape[1], pixels.shape[0], 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                     + chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: unit_picture.py FINAL.def OUT.png")
    def_path, png_path = sys.argv[1:]
    sizes, blocks = read_lef(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    scale, die, cells, regions, nets, wires = read_def(def_path)
    if not cells or not nets:
        fail("no placed components or no nets in %s" % def_path)
    label = classify(cells, nets, blocks)

    counts = [0] * len(CLASSES)
    for unit in label.values():
        counts[unit] += 1
    for (name, *_), count in zip(CLASSES, counts):
        print("%-24s %6d cells" % (name, count))
    for index in range(len(UNITS)):
        if counts[index] == 0:
            fail("no cell of %s" % CLASSES[index][0])
    if counts[MACROS] != 4:
        fail("%d SRAM macros, not 4" % counts[MACROS])

    pixel = (die[2] - die[0]) / scale / WIDTH
    shape = (int(round((die[3] - die[1]) / scale / pixel)), WIDTH)

    def to_pixel(x, y):
        return (x - die[0]) / scale / pixel, shape[0] - (y - die[1]) / scale / pixel

    boxes = [[] for _ in CLASSES]
    macros = []
    outlines = defaultdict(list)
    for name, master, x, y, orient in cells:
        if name not in label:
            continue
        if master not in sizes:
            fail("no size of %s in the LEF files" % master)
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = to_pixel(x, y)
        boxes[label[name]].append((left, bottom - height / pixel, left + width / pixel, bottom))
        if label[name] == MACROS:
            macros.append(name)
        elif label[name] == SPARES:
            outlines[SPARE_GROUP.match(name).group(1)].append(boxes[SPARES][-1])
        elif label[name] == REVISION:
            outlines["revision"].append(boxes[REVISION][-1])
    boxes = [np.array(group, dtype=float).reshape(-1, 4) for group in boxes]

    # faint routing under the cells, its shade rising with the log of the wires per pixel so that a lone
    # long wire outside the units shows
    image = np.tile(rgb(BACKGROUND), shape + (1,))
    density = wire_density(wires, to_pixel, shape)
    shade = 0.5 * np.clip(np.log1p(density) / np.log1p(max(np.percentile(density, 98), 1)), 0, 1)[..., None]
    image = image * (1 - shade) + rgb(ROUTING) * shade

    # Each pixel takes the colour of the class that covers most of it, at a strength set by the cover. The
    # strength stops short of full, so that the routing still tints the units.
    drawn = list(range(len(UNITS))) + [TREES, LOOSE]
    shares = np.stack([cover(boxes[index], shape, 4) for index in drawn])
    colours = np.array([rgb(CLASSES[index][1]) for index in drawn])
    alpha = np.clip(shares.sum(axis=0) * 1.2, 0, 0.88)[..., None]
    image = image * (1 - alpha) + colours[shares.argmax(axis=0)] * alpha

    # SRAM macros in a light tint that lets the routing over them show
    for name, (left, top, right, bottom) in zip(macros, boxes[MACROS].astype(int)):
        image[top:bottom, left:right] = image[top:bottom, left:right] * 0.45 + rgb(CLASSES[MACROS][1]) * 0.55
        frame(image, left, top, right, bottom, 0)
        title = next((text for prefix, text in MACRO_NAMES.items() if name.startswith(prefix)), "")
        draw_text(image, title, left + 3, top + 11, 7, "#000000")

    # the register file's region outlined in its colour
    for x1, y1, x2, y2 in regions:
        left, bottom = to_pixel(int(x1), int(y1))
        right, top = to_pixel(int(x2), int(y2))
        colour = next(colour for name, colour, _ in UNITS if name == "register file")
        frame(image, int(left), int(top), int(right) + 1, int(bottom) + 1, rgb(colour))

    # spare and revision cells in full colour over the units, each group in a frame that shows at this scale
    for index in (SPARES, REVISION):
        for left, top, right, bottom in boxes[index]:
            image[int(top):int(np.ceil(bottom)), int(left):int(np.ceil(right))] = rgb(CLASSES[index][1])
    for group, members in outlines.items():
        members = np.array(members)
        left, top = (np.floor(members[:, :2].min(axis=0)) - 2).astype(int)
        right, bottom = (np.ceil(members[:, 2:].max(axis=0)) + 3).astype(int)
        frame(image, max(left, 0), max(top, 0), min(right, shape[1]), min(bottom, shape[0]), 0)

    frame(image, 0, 0, shape[1], shape[0], 0)

    # legend below the die
    columns, line = 4, 16
    rows = -(-len(CLASSES) // columns)
    legend = np.tile(rgb(BACKGROUND), (rows * line + 14, WIDTH, 1))
    for index, (name, colour, _) in enumerate(CLASSES):
        x = 8 + (index // rows) * (WIDTH // columns)
        y = 8 + (index % rows) * line
        legend[y:y + 11, x:x + 11] = 0
        legend[y + 1:y + 10, x + 1:x + 10] = rgb(colour)
        draw_text(legend, name, x + 16, y + 10, 9, "#000000")
    write_png(png_path, np.concatenate([image, legend]))
    print("wrote %s, %d x %d pixels" % (png_path, WIDTH, shape[0] + legend.shape[0]))


if __name__ == "__main__":
    main()
