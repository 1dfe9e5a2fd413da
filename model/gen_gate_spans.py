import argparse
from pathlib import Path

from model.gen_vectors import OUTPUT as BENCH, PERIOD, program_figures
from model.schedule import SLOT_DELAY

OUTPUT = Path("tests/cases/gate")

# the runs of the restart ECO's testbench keep their data in a folder of their own
SOURCES = (BENCH, Path("tests/cases/restart"))
FORMAT = 0x47415445

# the gate stays open this many edges past the slot length
GATE_TAIL = 8

# The sequencer's count reaches 0 two cycles after a window's last sample, five cycles before the
# slot's offset 0, because a job fires that far ahead of its offset. Cycles are the testbench's:
# rising edge n begins cycle n, and the sample of cycle n is taken at edge n + 1.
COUNT_LEAD = 5

# Both reset synchronizers clear the logic at the third edge after the pin falls and release it at
# the third after it rises, so the flops are held in reset up to the second.
RESET_FIRST = 3
RESET_LAST = 2

NO_CHUNK = 8


def read_hex(path):
    words = {}
    address = 0
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        if line.startswith("@"):
            address = int(line[1:], 16)
            continue
        words[address] = int(line, 16)
        address += 1
    return words


def read_bench(path):
    words = read_hex(path)
    if words.get(0) != 0x46444531:
        raise SystemExit("%s is not a testbench data file" % path)
    if words[1] != PERIOD:
        raise SystemExit("%s has a window period of %d, the program %d" % (path, words[1], PERIOD))
    return words


def window_ends(words):
    # last samples of the accepted windows, in the cycles that the testbench plays them
    segment_base, segment_count, stream_base = words[4], words[5], words[6]
    ends = []
    start = 0
    for index in range(segment_count):
        head = words[segment_base + 2 * index]
        body = words[segment_base + 2 * index + 1]
        if head >> 63:
            offset = head & 0xFFFFFFFF
            start += PERIOD + (offset - (1 << 32) if offset >> 31 else offset)
        else:
            start = head & 0xFFFFFFFF
        first, count = body >> 32, body & 0xFFFFFFFF
        for word in range(count):
            if (words[stream_base + first + word] >> 34) & 1:
                ends.append(start + word)
    return ends


def core_resets(words):
    reset_base, reset_count = words[10], words[11]
    return [(words[reset_base + index] >> 32, words[reset_base + index] & 0xFFFFFFFF) for index in range(reset_count)]


def slots(ends, stop, figures):
    # slots between two core resets as (first edge, last edge, window), where the base of a slot
    # is the edge that takes its count to 0 or, for a slot without a window, would have done so
    length = figures["length"]
    empty_start = figures["empty_start"]
    empty_after = figures["empty_after"]
    result = []
    base = None
    next_chunk = NO_CHUNK
    phase = 0
    pending = list(ends)
    while True:
        arrival = pending[0] + SLOT_DELAY - COUNT_LEAD if pending else None

        # slot without a window
        if base is not None and 1 <= next_chunk <= 6:
            start = base + empty_after
            if arrival is None or arrival > start:
                if start > stop:
                    break
                base = start - empty_start
                result.append((start, base + length + GATE_TAIL, False))
                next_chunk += 1
                continue

        # window slot
        if arrival is None:
            break
        if base is None:
            start = arrival
        elif arrival <= base + PERIOD:
            start = base + PERIOD
        else:
            start = max(arrival, base + length)
        if start > stop:
            break
        base = start
        result.append((start, start + length + GATE_TAIL, True))
        if phase == 0:
            next_chunk = 1
        elif 1 <= next_chunk <= 6:
            next_chunk += 1
        elif next_chunk == 7 and phase == 7:
            next_chunk = NO_CHUNK
        phase = (phase + 1) % 8
        pending.pop(0)
    return result


def spans(words, figures):
    ends = window_ends(words)
    resets = sorted(core_resets(words))
    edges = []
    all_slots = []
    for index, (assert_cycle, release) in enumerate(resets):
        edges.append((assert_cycle + RESET_FIRST, release + RESET_LAST))
        after = resets[index + 1][0] if index + 1 < len(resets) else None
        stretch = [end for end in ends if end > release and (after is None or end < after)]
        stop = after + RESET_LAST if after is not None else float("inf")
        for first, last, window in slots(stretch, stop, figures):
            all_slots.append(window)
            edges.append((first, min(last, stop)))
    if len([end for end in ends if end > resets[0][1]]) != len(ends):
        raise SystemExit("a window ends before the first reset is released")

    merged = []
    for first, last in sorted(edges):
        if merged and first <= merged[-1][1] + 1:
            merged[-1] = (merged[-1][0], max(merged[-1][1], last))
        else:
            merged.append((first, last))
    counts = (all_slots.count(True), all_slots.count(False), len(resets))
    return resets[0][0] + RESET_FIRST, merged, counts


def write_spans(path, source, header, merged):
    lines = ["// generated by model/gen_gate_spans.py from %s; do not edit" % source, "// header", "@0"]
    lines += ["%x" % word for word in header]
    lines += ["// edges of datapath_clk, first << 32 | last", "@10"]
    lines += ["%x" % (a << 32 | b) for a, b in merged]
    path.write_text("\n".join(lines) + "\n")


def source_of(name):
    for folder in SOURCES:
        if (folder / ("%s.hex" % name)).exists():
            return folder / ("%s.hex" % name)
    raise SystemExit("no testbench data for run %s in %s" % (name, ", ".join(str(folder) for folder in SOURCES)))


def write(name, folder, figures):
    source = source_of(name)
    first, merged, (window_slots, empty_slots, reset_count) = spans(read_bench(source), figures)
    header = [FORMAT, PERIOD, first, len(merged), window_slots, empty_slots, reset_count]
    path = folder / ("%s.hex" % name)
    write_spans(path, source, header, merged)
    edges = sum(b - a + 1 for a, b in merged)
    return path, "%d spans, %d edges, %d window slots, %d without a window, %d core resets" % (
        len(merged), edges, window_slots, empty_slots, reset_count)


def write_shifted(name, folder, shift):
    # every expected edge moved by a number of cycles, for the fault runs of the checker
    source = OUTPUT / ("%s.hex" % name)
    words = read_hex(source)
    if words.get(0) != FORMAT:
        raise SystemExit("%s holds no gate spans" % source)
    header = [words[index] for index in range(7)]
    merged = [(words[16 + index] >> 32, words[16 + index] & 0xFFFFFFFF) for index in range(header[3])]
    path = folder / ("%s.hex" % name)
    write_spans(path, "%s, every edge moved by %d cycles" % (source, shift), header,
                [(a + shift, b + shift) for a, b in merged])
    return path, "moved by %d cycles" % shift


def main():
    parser = argparse.ArgumentParser(
        description="write the expected edges of the datapath clock gate for each testbench data file; "
                    "run from the repository root as python3 -m model.gen_gate_spans")
    parser.add_argument("--out", type=Path, default=OUTPUT)
    parser.add_argument("--shift", type=int, help="move the edges of the written span files by this many cycles")
    parser.add_argument("runs", nargs="*")
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)
    runs = arguments.runs or sorted(path.stem for folder in SOURCES for path in folder.glob("*.hex"))
    if arguments.shift is not None:
        if arguments.out.resolve() == OUTPUT.resolve():
            raise SystemExit("moved spans go into another folder than %s" % OUTPUT)
        for name in runs:
            path, summary = write_shifted(name, arguments.out, arguments.shift)
            print("%s: %s" % (path, summary))
        return
    figures = program_figures()
    for name in runs:
        path, summary = write(name, arguments.out, figures)
        print("%s: %s" % (path, summary))


if __name__ == "__main__":
    main()
