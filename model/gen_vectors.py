import argparse
import functools
import math
from pathlib import Path

import numpy as np

from model.arith import rnd
from model import fde_model
from model.fde_model import MAX_LENGTH, RESTART_BIT, Engine, active_length, pack_symbol_word, pack_window_word
from model.schedule import SLOT_DELAY
from model.schedule_overlap import BUILT, built_program, figures

OUTPUT = Path("tests/cases/bench")

# interface rules; the window period is the built program's
LANES = BUILT["lanes"]
PERIOD = BUILT["period"]
READY = 200
CLOCK_NS = 1.0
RING_NS = 10.0

# the testbench's clocking and reset sequences
RING_PHASE_NS = 3.37
CORE_RESET_RELEASE = 40

# Both reset synchronizers act at the third rising edge after the pin falls and
# release at the third after it rises, and a pulse lasts three periods at least.
SYNC_EDGES = 3
SETUP_NS = 0.5
RING_FALL_NS = 6.3
RING_RISE_NS = 7.1

# margins of the schedules
DROPPED_AFTER_RELEASE = 10
TRANSFER_NS = 40.0
PUSH_SETTLE = 300
PAUSE = PERIOD + 2 * PUSH_SETTLE
NEAR = 100
RESET_GUARD = 10

SHIFT, UPDATE, CAPTURE, IDLE, RESET = 1, 2, 3, 4, 5
AFTER_WINDOWS = 1 << 31
MASK64 = (1 << 64) - 1


class ScheduleError(Exception):
    pass


@functools.cache
def program():
    return built_program()


def program_figures():
    return figures(*program())


def job_offset(job):
    # start of an adaptation job in its slot
    return program()[1].adaptation[job] % PERIOD


def finish_cycles():
    # When windows stop, chunks 1 to 6 of a period run in slots without a window, each
    # P cycles after the chunk before, so the new L has been pushed this long after the
    # period's last window. That window's own slot may have waited for a slot without a
    # window to end.
    numbers = program_figures()
    wait = numbers["length"] - numbers["empty_start"]
    return SLOT_DELAY + wait + 6 * PERIOD + numbers["length"] + PUSH_SETTLE


def check_push_margin():
    # Captures take the new L as pushed P + PUSH_SETTLE after window 8p + 6. Its slot may
    # wait for a slot without a window, and the push crosses in six ring cycles at most.
    numbers = program_figures()
    wait = numbers["length"] - numbers["empty_start"]
    latest = SLOT_DELAY + wait + numbers["length"] + math.ceil(6 * RING_NS / CLOCK_NS)
    if PERIOD + PUSH_SETTLE < latest:
        raise ScheduleError("an L push may land %d cycles after window 8p + 6, later than the %d allowed"
                            % (latest, PERIOD + PUSH_SETTLE))


def cycle_at(time_ns):
    return math.floor(time_ns / CLOCK_NS + 0.5)


def posedge_time(cycle):
    return (cycle - 0.5) * CLOCK_NS


def ring_edge_time(edge):
    return RING_PHASE_NS + RING_NS * edge


def ring_cycle_after(time_ns):
    # the ring cycle whose falling edge, where the testbench drives, comes next
    return math.floor((time_ns - RING_PHASE_NS - RING_NS / 2) / RING_NS) + 1


def config_word(config, rng):
    # bits 63:50 other than restart are ignored by an update and carry noise
    mu, r2, threshold = config[:3]
    spare = int(rng.integers(0, 1 << 14))
    word = mu | (r2 << 16) | (threshold << 34) | (spare << 50)
    if len(config) > 3:
        word = (word & ~(1 << RESTART_BIT)) | (config[3] << RESTART_BIT)
    return word


def config_fields(word, restart_field=True):
    restart = (word >> RESTART_BIT) & 1 if restart_field else 0
    return (word & 0xFFFF, (word >> 16) & 0x3FFFF, (word >> 34) & 0xFFFF, restart)


def signed8(value):
    return ((value & 0xFF) ^ 0x80) - 0x80


def unpack_samples(words):
    x = [(signed8(word), signed8(word >> 8)) for word in words]
    y = [(signed8(word >> 16), signed8(word >> 24)) for word in words]
    return x, y


# test signals

def raised_cosine(rolloff, span):
    time = np.arange(-span, span + 1) / 2.0
    edge = np.isclose(np.abs(2.0 * rolloff * time), 1.0)
    denominator = np.where(edge, 1.0, 1.0 - (2.0 * rolloff * time) ** 2)
    shape = np.where(edge, np.pi / 4.0, np.cos(np.pi * rolloff * time) / denominator)
    return np.sinc(time) * shape


def qpsk_signal(rng, samples, amplitude, rotation=0.3, skew=0.4, noise=0.03):
    count = samples // 2 + 16
    symbols = (rng.choice([-1.0, 1.0], (2, count)) + 1j * rng.choice([-1.0, 1.0], (2, count))) / np.sqrt(2.0)
    upsampled = np.zeros((2, 2 * count), dtype=complex)
    upsampled[:, ::2] = symbols
    pulse = raised_cosine(0.25, 12)
    shaped = np.stack([np.convolve(row, pulse, mode="same") for row in upsampled])

    # mild polarization rotation with a phase skew, an echo on each path
    cosine, sine = np.cos(rotation), np.sin(rotation)
    mixed = np.stack([
        cosine * shaped[0] - sine * np.exp(1j * skew) * shaped[1],
        sine * np.exp(-1j * skew) * shaped[0] + cosine * shaped[1],
    ])
    echo = np.array([0.06j, 1.0, -0.09 + 0.03j])
    mixed = np.stack([np.convolve(row, echo, mode="same") for row in mixed])
    mixed += noise * (rng.standard_normal(mixed.shape) + 1j * rng.standard_normal(mixed.shape))

    mixed = mixed[:, 16:16 + samples]
    peak = np.max(np.abs(np.concatenate([mixed.real, mixed.imag])))
    scaled = mixed * amplitude / peak
    quantized = np.clip(np.round(np.stack([scaled.real, scaled.imag], axis=-1)), -128, 127)
    return quantized[0].astype(np.int64), quantized[1].astype(np.int64)


def stream_windows(x, y, count):
    # consecutive overlap-save windows, half of each one new
    return [(x[32 * k:32 * k + 64], y[32 * k:32 * k + 64]) for k in range(count)]


def full_scale_windows(rng, count):
    windows = []
    for _ in range(count):
        values = np.where(rng.integers(0, 2, (2, 64, 2)) == 1, 127, -128).astype(np.int64)
        windows.append((values[0], values[1]))
    return windows


def kept_power(windows):
    # mean squared modulus of the reset filter's symbols, 2 x[2m]
    power = []
    for x, y in windows:
        for samples in (x, y):
            kept = 2 * samples[16:48:2]
            power.append(np.mean(kept[:, 0] ** 2 + kept[:, 1] ** 2))
    return int(np.mean(power))


# timeline

class Segment:
    def __init__(self, start, words, relative):
        self.start = start
        self.words = words
        self.relative = relative


class RingOp:
    def __init__(self, kind, count=1, at=0, data=0):
        self.kind = kind
        self.count = count
        self.at = at
        self.data = data
        self.expected_length = 0
        self.other_length = 0
        self.fall_ns = RING_FALL_NS
        self.rise_ns = RING_RISE_NS
        self.commands = [(IDLE, 0)] * 3

    def reset_word(self):
        # the pin's fall and rise in ps after a ring edge, then the three commands around the fall
        word = (round(self.fall_ns * 1000) << 48) | (round(self.rise_ns * 1000) << 32)
        for index, (kind, bit) in enumerate(self.commands):
            code = {IDLE: 0, SHIFT: 1, UPDATE: 2, CAPTURE: 3}[kind]
            word |= (code | (bit << 2)) << (3 * index)
        return word


class Timeline:
    generator = "model/gen_vectors.py"

    def __init__(self, name, seed, figures=False, restart_field=False):
        # The runs of release 1.1 carry noise in bit 56 of their words. The testbench
        # clears the bits that their updates would take as restart, so their held
        # restart stays zero.
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.figures = figures
        self.restart_field = restart_field
        self.segments = []
        self.ring_ops = [RingOp(RESET, count=3)]
        self.core_resets = [(0, CORE_RESET_RELEASE)]
        self.require = None

    # window port

    def window(self, start, x, y, gaps=(), length=64, relative=False):
        pauses = {index: (cycles, start_high) for index, cycles, start_high in gaps}
        words = []
        for n in range(length):
            words.append((1, 1 if n == 0 else 0, pack_window_word(x[n], y[n])))
            if n in pauses and n < length - 1:
                cycles, start_high = pauses[n]
                words += [(0, 1 if start_high else 0, self.noise()) for _ in range(cycles)]
        self.segments.append(Segment(start, words, relative))
        return self.segment_end(start, relative, len(words))

    def stray_samples(self, start, count):
        words = [(1, 0, self.noise()) for _ in range(count)]
        self.segments.append(Segment(start, words, False))
        return start + count - 1

    def restarts(self, start, starts, x, y):
        # a win_start in each of the first cycles, the last one opening a whole window
        words = [(1, 1, self.noise()) for _ in range(starts - 1)]
        words += [(1, 1 if n == 0 else 0, pack_window_word(x[n], y[n])) for n in range(64)]
        self.segments.append(Segment(start, words, False))
        return start + len(words) - 1

    def segment_end(self, start, relative, count):
        if not relative:
            return start + count - 1
        begin = self.segment_start(len(self.segments) - 2) + PERIOD + start
        return begin + count - 1

    def segment_start(self, index):
        segment = self.segments[index]
        if segment.relative:
            return self.segment_start(index - 1) + PERIOD + segment.start
        return segment.start

    def noise(self):
        return int(self.rng.integers(0, 1 << 32))

    # ring

    def configure(self, at, config, shown=True):
        self.shift(config_word(config, self.rng), at=at)
        self.update(shown=shown)

    def readback(self, at=0, refill=None):
        self.ring_ops.append(RingOp(CAPTURE, at=at))
        data = config_word(refill, self.rng) if refill else int(self.rng.integers(0, 1 << 63))
        self.shift(data)
        if refill:
            self.update()

    def shift(self, bits, count=64, at=0):
        self.ring_ops.append(RingOp(SHIFT, count=count, at=at, data=bits))

    def update(self, at=0, shown=True):
        # shown=False for an update whose effect no port can show, which the run states
        op = RingOp(UPDATE, at=at)
        op.shown = shown
        self.ring_ops.append(op)

    def idle(self, count, at=0):
        self.ring_ops.append(RingOp(IDLE, count=count, at=at))

    def ring_reset(self, count, at=0, fall_ns=RING_FALL_NS, rise_ns=RING_RISE_NS, commands=None):
        # The pin falls fall_ns after the edge that takes the first command, and the
        # next two commands are still taken as in operation.
        op = RingOp(RESET, count=count, at=at)
        op.fall_ns = fall_ns
        op.rise_ns = rise_ns
        if commands:
            op.commands = list(commands)
        self.ring_ops.append(op)

    # core reset

    def core_reset(self, at, cycles):
        if cycles < SYNC_EDGES:
            raise ScheduleError("core reset at cycle %d is shorter than three cycles" % at)
        self.core_resets.append((at, at + cycles))
        return at + cycles

    # ring thread of the testbench, at 1.0 ns

    def schedule_ring(self):
        last_edge = -1
        self.register = 0
        self.held = (0, 0, 0, 0)
        self.updates = []
        self.captures = []
        self.ring_resets = []
        self.withdrawn = []
        self.first_functional_edges = []
        self.held_changes = []
        for op in self.ring_ops:
            # a command with a start time follows an idle edge
            if op.at & AFTER_WINDOWS:
                edge = ring_cycle_after(posedge_time(self.windows_end + (op.at & ~AFTER_WINDOWS)))
            elif op.at:
                edge = ring_cycle_after(posedge_time(op.at))
            else:
                edge = last_edge + 1
            if op.at and edge < last_edge + 2:
                raise ScheduleError("ring command at cycle %d overruns the one before" % (op.at & ~AFTER_WINDOWS))
            op.edge = edge
            last_edge = edge

            # a command driven after edge e is taken at edge e + 1
            if op.kind in (SHIFT, IDLE):
                if op.kind == SHIFT:
                    for bit in range(op.count - 1, -1, -1):
                        self.ring_command(SHIFT, (op.data >> bit) & 1, edge + op.count - bit)
                last_edge = edge + op.count - 1
            elif op.kind == UPDATE:
                self.ring_command(UPDATE, 0, edge + 1)
                self.updates[-1]["shown"] = op.shown
            elif op.kind == CAPTURE:
                op.sampled_edge = edge + 1
                self.captures.append((op, cycle_at(ring_edge_time(edge + 1)), cycle_at(ring_edge_time(edge + 2))))
                self.ring_command(CAPTURE, 0, edge + 1)
            elif op.kind == RESET:
                self.schedule_ring_reset(op, edge)
                last_edge = edge + op.count + 2
        self.ring_end = cycle_at(ring_edge_time(last_edge + 1))

    def ring_command(self, kind, bit, sampled_edge):
        if kind == SHIFT:
            self.register = ((self.register << 1) | bit) & MASK64
        elif kind == CAPTURE:
            mu, r2, threshold, restart = self.held
            self.register = mu | (r2 << 16) | (threshold << 34) | (restart << RESTART_BIT)
        elif kind == UPDATE:
            held = config_fields(self.register, self.restart_field)
            repeat = held == self.held
            self.held = held
            low, high = ring_edge_time(sampled_edge), ring_edge_time(sampled_edge + 1)
            self.updates.append({"low": cycle_at(low), "high": cycle_at(high + TRANSFER_NS), "config": held,
                                 "sampled_edge": sampled_edge, "repeat": repeat})
            self.held_changes.append((cycle_at(low), held, len(self.updates) - 1))

    def schedule_ring_reset(self, op, edge):
        # The pin falls after edge e + 1, which takes the first command. Edges e + 2
        # and e + 3 take the next two as in operation, and the ring side is cleared
        # at e + 4, the third edge after the fall. The pin rises after edge
        # e + count + 1, and e + count + 4 is the first functional edge.
        for phase in (op.fall_ns, op.rise_ns):
            if not SETUP_NS <= phase <= RING_NS - SETUP_NS:
                raise ScheduleError("ring reset pin moves %.2f ns after an edge" % phase)
        if RING_NS * op.count + op.rise_ns - op.fall_ns < SYNC_EDGES * RING_NS:
            raise ScheduleError("ring reset at edge %d is shorter than three periods" % edge)
        for index, (kind, bit) in enumerate(op.commands):
            self.ring_command(kind, bit, edge + 1 + index)
        acting_edge = edge + 1 + SYNC_EDGES

        # an update taken at the last edge before the reset acts raises no request
        if self.updates and self.updates[-1]["sampled_edge"] == acting_edge - 1:
            self.withdrawn.append(self.updates.pop())
            self.held_changes[-1] = (self.held_changes[-1][0], self.held_changes[-1][1], None)
        self.register = 0
        self.held = (0, 0, 0, 0)
        acting = cycle_at(ring_edge_time(acting_edge))
        first = edge + op.count + 1 + SYNC_EDGES
        self.ring_resets.append((acting, cycle_at(ring_edge_time(first))))
        self.first_functional_edges.append(first)
        self.held_changes.append((acting, (0, 0, 0, 0), None))

    def held_at(self, cycle, skip_update=None):
        value = (0, 0, 0, 0)
        for when, held, update in self.held_changes:
            if when <= cycle and (update is None or update != skip_update):
                value = held
        return value

    # window acceptance

    def place_segments(self):
        cycles = {}
        previous = None
        for index, segment in enumerate(self.segments):
            segment.cycle = self.segment_start(index)
            if previous is not None and segment.cycle <= previous:
                raise ScheduleError("segments out of order at cycle %d" % segment.cycle)
            previous = segment.cycle
            for offset, word in enumerate(segment.words):
                if segment.cycle + offset in cycles:
                    raise ScheduleError("two segments drive cycle %d" % (segment.cycle + offset))
                cycles[segment.cycle + offset] = (segment, offset)
        self.windows_end = max(cycles)
        return cycles

    def accept(self):
        cycles = self.place_segments()
        resets = sorted(self.core_resets)
        self.accepted = []
        self.dropped = 0
        collecting = None
        end_previous = None
        release = ready = None
        epoch = 0
        for cycle in sorted(cycles):
            while epoch < len(resets) and resets[epoch][0] <= cycle:
                if collecting is not None:
                    self.dropped += 1
                collecting = None
                end_previous = None
                release = resets[epoch][1]
                ready = release + READY
                epoch += 1
            segment, offset = cycles[cycle]
            valid, start, data = segment.words[offset]

            if valid and start:
                if collecting is not None:
                    self.dropped += 1
                collecting = None
                if cycle < ready:
                    if cycle > release + DROPPED_AFTER_RELEASE:
                        raise ScheduleError("window start at cycle %d before the readiness target" % cycle)
                    self.dropped += 1
                elif end_previous is not None and cycle < end_previous + PERIOD - 63:
                    self.dropped += 1
                else:
                    collecting = {"start": cycle, "first": (segment, offset), "samples": [data], "epoch": epoch}
            elif valid and collecting is not None:
                collecting["samples"].append(data)
                if len(collecting["samples"]) == 64:
                    if epoch < len(resets) and cycle >= resets[epoch][0] - RESET_GUARD:
                        raise ScheduleError("window ends at cycle %d next to a core reset" % cycle)
                    collecting["end"] = cycle
                    collecting["last"] = (segment, offset)
                    self.accepted.append(collecting)
                    end_previous = cycle
                    collecting = None

        count = {}
        for window in self.accepted:
            window["number"] = count.get(window["epoch"], 0)
            count[window["epoch"]] = window["number"] + 1
            window["adapting"] = window["number"] % 8 == 0
            window["x"], window["y"] = unpack_samples(window["samples"])

    def during_reload(self, low, high):
        return any(a <= high and low <= r + READY for a, r in self.core_resets)

    def check_updates(self):
        for update in self.updates:
            if self.during_reload(update["low"], update["high"]):
                continue
            for window in self.accepted:
                if window["adapting"] and window["start"] - NEAR <= update["high"] and update["low"] <= window["end"] + NEAR:
                    raise ScheduleError("update at cycle %d is near the start of adapting window %d" % (update["low"], window["number"]))
        for _, release in self.core_resets:
            for when, _, _ in self.held_changes[1:]:
                if release - 50 <= when <= release + READY + PUSH_SETTLE:
                    raise ScheduleError("held fields change at cycle %d during the reload after %d" % (when, release))

    # model, in time order

    def run_model(self, skip_update=None, reload_none=None, deliver=None, variant=False, reload_plain=None):
        main = skip_update is None and reload_none is None and reload_plain is None and deliver is None and not variant
        events = [(window["end"], 1, "window", window) for window in self.accepted]
        for index, update in enumerate(self.updates + ([deliver] if deliver else [])):
            if index != skip_update and not self.during_reload(update["low"], update["high"]):
                events.append((update["low"], 0, "config", update))
        for index, reset in enumerate(sorted(self.core_resets)):
            events.append((reset[0], 2, "reset", (index, reset)))
        events.sort(key=lambda event: (event[0], event[1]))

        ends = {(window["epoch"], window["number"]): window["end"] for window in self.accepted}
        saturation = {"output": 0, "fold": 0, "accumulator": 0, "coefficient": 0}
        engine = Engine()
        blocks = []
        history = []
        for _, _, kind, item in events:
            if kind == "reset":
                index, (assert_cycle, release) = item
                config = None if index == reload_none else self.held_at(release + READY, skip_update)
                if index == reload_plain:
                    config = config[:3] + (0,)
                engine.core_reset(config)
                history.append(("reset", assert_cycle, release))
            elif kind == "config":
                engine.set_config(*item["config"])
            else:
                before = engine.L
                symbols = engine.window(item["x"], item["y"])
                blocks.append([pack_symbol_word(symbol) for symbol in symbols])
                self.count_saturation(engine, saturation)
                if item["adapting"]:
                    # the new L is formed in the slot of window 8p + 6, or in a slot without a
                    # window when the windows stop before it
                    sixth = ends.get((item["epoch"], item["number"] + 6))
                    if sixth is not None:
                        settled = sixth + PERIOD + PUSH_SETTLE
                    else:
                        last = max(end for (epoch, number), end in ends.items()
                                   if epoch == item["epoch"] and item["number"] <= number < item["number"] + 6)
                        settled = last + finish_cycles()
                    # slots start at least P apart, so chunk 6 forms the new L no earlier than this
                    formed = item["end"] + SLOT_DELAY + 6 * PERIOD
                    history.append(("adapt", item["end"], before, engine.L, formed, settled))
                if main:
                    item["in_force"] = None if engine.config is None else engine.config + (engine.restart,)
                    item["restarted"] = engine.restarted[-1]
                    if engine.adapted[-1]:
                        item["computed_length"] = engine.last_adaptation["computed_length"]
                    item["length"] = engine.L
                    item["length_used"] = engine.last_adaptation["length_used"] if engine.adapted[-1] else None
                    if engine.adapted[-1]:
                        item["energy_sum"] = engine.last_adaptation["energy_sum"]
        if main:
            self.saturation = saturation
        return blocks, history

    @staticmethod
    def count_saturation(engine, saturation):
        # values that a saturation point clipped, from the model's own trace
        trace = engine.last_window
        kept = trace["outputs"][:, 16:32]
        saturation["output"] += int(np.sum((kept > 511) | (kept < -512)))
        products = trace["products"]
        sums = products[0::2] + products[1::2]
        folded = rnd(sums[:, :32] + sums[:, 32:], 1)
        saturation["fold"] += int(np.sum((folded > 2047) | (folded < -2048)))
        saturation["accumulator"] = max(saturation["accumulator"], int(np.sum(np.abs(engine.accum) >= 32767)))
        saturation["coefficient"] = max(saturation["coefficient"], int(np.sum((engine.active == 2047) | (engine.active == -2048))))

    def ring_length(self, cycle, history):
        # values that the ring-side copy of L may hold in a cycle
        for acting, released in self.ring_resets:
            if acting <= cycle <= released + PUSH_SETTLE:
                return {0, -1}
        resets = [(item[1], item[2]) for item in history if item[0] == "reset"]
        last = max((reset for reset in resets if reset[0] < cycle), default=None)
        if last is not None and cycle <= last[1] + READY + PUSH_SETTLE:
            if last[0] == 0:
                return {0, 32}
            before = self.ring_length(last[0] - 1, history)
            return before if cycle <= last[1] else before | {32}

        possible = set()
        length = 32
        for kind, start, *rest in history:
            if start >= cycle:
                break
            if kind == "reset":
                length = 32
                continue
            before, after, formed, settled = rest
            if cycle < formed:
                length = before
                continue
            length = after
            end = settled
            for a, _ in resets:
                if start < a < end:
                    end = a
            if cycle <= end:
                possible |= {before, after}
        return possible | {length}

    def build(self):
        check_push_margin()
        self.accept()
        self.schedule_ring()
        self.check_updates()
        self.blocks, history = self.run_model()
        for op, low, high in self.captures:
            # the ring-side copy of L is still clear at the first functional edge
            if op.sampled_edge in self.first_functional_edges:
                op.expected_length = 0
                op.capture_cycle = low
                continue
            # while a push may be landing the testbench accepts the value before or after it
            possible = self.ring_length(low - 1, history) | self.ring_length(high + 1, history)
            if len(possible) > 2 or -1 in possible:
                raise ScheduleError("capture at cycle %d may read L as any of %s" % (low, sorted(possible)))
            op.expected_length, op.other_length = min(possible), max(possible)
            op.capture_cycle = low

        # every update that reaches an adaptation, and every reload, must show in the symbols
        for index, update in enumerate(self.updates):
            if update["repeat"] or not update.get("shown", True) or self.during_reload(update["low"], update["high"]):
                continue
            if index + 1 < len(self.updates) and self.updates[index + 1]["repeat"]:
                continue
            following = [w for w in self.accepted if w["adapting"] and w["start"] > update["high"]]
            if not following or following[0]["in_force"] != update["config"]:
                continue
            if self.run_model(skip_update=index)[0] == self.blocks:
                raise ScheduleError("update at cycle %d leaves the symbols unchanged" % update["low"])
        for index, (_, release) in enumerate(sorted(self.core_resets)):
            if index == 0:
                continue
            # A first adaptation that restarts leaves what no adaptation would, so a reload
            # with restart is shown against one without it.
            if self.held_at(release + READY)[3]:
                if self.run_model(reload_plain=index)[0] == self.blocks:
                    raise ScheduleError("the restart of the reload after core reset %d leaves the symbols unchanged" % index)
            elif self.run_model(reload_none=index)[0] == self.blocks:
                raise ScheduleError("the reload after core reset %d leaves the symbols unchanged" % index)
        for update in self.withdrawn:
            if not update["repeat"] and self.run_model(deliver=update)[0] == self.blocks:
                raise ScheduleError("the withdrawn update at cycle %d would leave the symbols unchanged" % update["low"])

    # data file

    def write(self, folder):
        # stream words carry win_data in 31:0, win_valid in 32 and win_start in 33,
        # and mark the first (35) and last (34) sample of every accepted window
        segments = []
        stream = []
        offsets = {}
        for segment in self.segments:
            offsets[id(segment)] = len(stream)
            start = (1 << 63) | (segment.start & 0xFFFFFFFF) if segment.relative else segment.start
            segments += [start, (len(stream) << 32) | len(segment.words)]
            stream += [(valid << 32) | (start_high << 33) | data for valid, start_high, data in segment.words]
        for window in self.accepted:
            segment, offset = window["first"]
            stream[offsets[id(segment)] + offset] |= 1 << 35
            segment, offset = window["last"]
            stream[offsets[id(segment)] + offset] |= 1 << 34

        ring = []
        for op in self.ring_ops:
            data = op.data & MASK64
            if op.kind == CAPTURE:
                # bits 5:0 give L, and with bit 14 set bits 13:8 give another value allowed
                data = op.expected_length
                if op.other_length != op.expected_length:
                    data |= (op.other_length << 8) | (1 << 14)
            if op.kind == RESET:
                data = op.reset_word()
            ring += [(op.kind << 56) | (op.count << 32) | op.at, data]
        resets = [(a << 32) | r for a, r in self.core_resets]
        symbols = [word for block in self.blocks for word in block]

        limit = max(self.windows_end, self.ring_end, max(r for _, r in self.core_resets)) + 8000
        sections = [("segments", segments), ("stream", stream), ("ring", ring), ("resets", resets), ("symbols", symbols)]
        bases = []
        base = 16
        for _, section in sections:
            bases.append(base)
            base += len(section)
        header = [
            0x46444531, PERIOD, 1 if self.figures else 0, limit,
            bases[0], len(segments) // 2, bases[1], len(stream), bases[2], len(ring) // 2,
            bases[3], len(resets), bases[4], len(self.blocks), 1 if self.restart_field else 0, 0,
        ]
        lines = ["// generated by %s from the engine model; do not edit" % self.generator]
        for (name, section), at in [(("header", header), 0)] + list(zip(sections, bases)):
            lines.append("// %s" % name)
            lines.append("@%x" % at)
            lines += ["%x" % word for word in section]
        path = folder / ("%s.hex" % self.name)
        path.write_text("\n".join(lines) + "\n")
        return path

    def summary(self):
        adapting = [w for w in self.accepted if w["adapting"]]
        return ("%d windows accepted, %d dropped, %d updates, %d withdrawn, %d core resets, %d ring resets; "
                "L used %s, L after %s; readbacks L %s; saturated %s; last cycle %d" % (
                    len(self.accepted), self.dropped, len(self.updates), len(self.withdrawn), len(self.core_resets) - 1,
                    len(self.ring_resets) - 1, [w["length_used"] for w in adapting], [w["length"] for w in adapting],
                    [op.expected_length for op, _, _ in self.captures], self.saturation,
                    max(self.windows_end, self.ring_end)))


# runs

def workload():
    rng = np.random.default_rng(11)
    windows = stream_windows(*qpsk_signal(rng, 32 * 28 + 64, 100), 28)
    run = Timeline("workload", 1, figures=True)
    run.configure(300, (49152, kept_power(windows), 600))

    # Sustained at the window period, then a window a little late, then one that
    # nothing follows. The late window follows an adapting window and arrives one
    # cycle after a slot without a window has started for the pending chunk, so its
    # own slot waits behind that one, which is the longest latency.
    run.window(1200, *windows[0])
    for k in range(1, 25):
        run.window(0, *windows[k], relative=True)
    run.window(program_figures()["empty_after"] - PERIOD + 1, *windows[25], relative=True)
    run.window(2000, *windows[26], relative=True)
    run.readback(AFTER_WINDOWS | (PAUSE + 100))
    return run


def core_reset_run():
    rng = np.random.default_rng(12)
    windows = iter(stream_windows(*qpsk_signal(rng, 32 * 60 + 64, 100, rotation=0.5), 60))
    radius = 10000
    run = Timeline("core_reset", 2)
    run.configure(300, (65535, radius, 1000))

    def traffic(start, count):
        end = run.window(start, *next(windows)) if start else run.window(0, *next(windows), relative=True)
        for _ in range(count - 1):
            end = run.window(0, *next(windows), relative=True)
        return end

    # period 0, and L read back in a pause
    end = traffic(1200, 8)
    run.readback(end + PAUSE)

    # first reset after one update, in the middle of a window, with a capture while it is asserted
    end = traffic(end + PAUSE + 1000, 5)
    assert_cycle = end - 40
    release = run.core_reset(assert_cycle, 50)
    run.readback(assert_cycle + 5)
    run.restarts(release + 1, 4, *next(windows))
    run.readback(release + 700)
    start = release + 1500
    traffic(start, 1)
    run.configure(start + 2 * PERIOD, (40000, radius // 2, 0))
    end = traffic(0, 10)

    # second reset after a second update, and windows again from the readiness target
    assert_cycle = end - 20
    release = run.core_reset(assert_cycle, 30)
    run.restarts(release + 1, 2, *next(windows))
    start = release + READY
    traffic(start, 1)
    run.configure(start + 100, (20000, 2 * radius, 1500))
    run.configure(start + 800, (65535, 3 * radius // 2, 2500))
    run.readback(start + 1500)
    end = traffic(0, 17)

    # third reset, after two more updates, with an update while it is asserted
    assert_cycle = end - 50
    release = run.core_reset(assert_cycle, 900)
    run.configure(assert_cycle + 20, (60000, radius // 3, 0))
    run.restarts(release + 1, 1, *next(windows))
    run.readback(release + 700)
    end = traffic(release + 1500, 9)

    # fourth reset, the shortest allowed, while the last adapting window forms its errors
    windows = iter(stream_windows(*qpsk_signal(rng, 32 * 10 + 64, 100, rotation=0.5), 10))
    release = run.core_reset(end + SLOT_DELAY + job_offset(("error", 0)) + 8, 3)
    run.restarts(release + 1, 1, *next(windows))
    traffic(release + READY, 9)
    return run


def ring_reset_run():
    rng = np.random.default_rng(13)
    windows = iter(stream_windows(*qpsk_signal(rng, 32 * 60 + 64, 100, rotation=0.2, skew=1.0), 60))
    radius = 10000
    run = Timeline("ring_reset", 3)
    run.configure(300, (65535, radius, 1000))
    run.window(1200, *next(windows))
    for _ in range(57):
        run.window(0, *next(windows), relative=True)
    period = [1200 + 8 * PERIOD * p for p in range(8)]

    # ring reset in the middle of a shift sequence, after one update
    run.shift(int(run.rng.integers(0, 1 << 63)), at=2000)
    run.shift(int(run.rng.integers(0, 1 << 63)), count=30)
    run.ring_reset(4, commands=[(SHIFT, int(bit)) for bit in run.rng.integers(0, 2, 3)])
    # The first command after the release shifts in a one, which the next shifts
    # push out. A zero would look the same as a shift that was lost.
    run.shift(int(run.rng.integers(0, 1 << 63)) | (1 << 63))
    run.shift(int(run.rng.integers(0, 1 << 63)))
    run.readback(refill=(30000, radius // 2, 1000))

    # ring reset after a second update
    run.configure(period[2] + 2 * PERIOD, (65535, 2 * radius, 1000))
    run.idle(20)
    run.ring_reset(3)
    run.idle(40)
    run.readback()

    # ring reset while the transfer of an update is in flight, after the core acknowledged it
    # and a capture at its first functional edge, before the core has pushed L again
    run.configure(period[3] + 2 * PERIOD, (50000, radius // 3, 1000))
    run.ring_reset(3)
    run.readback()
    run.idle(20)
    run.readback()

    # two updates back to back; the core must end with the second
    second = config_word((65535, 3 * radius // 2, 1000), run.rng)
    run.shift(second >> 1, at=period[4] + 3 * PERIOD)
    run.update()
    run.shift(second & 1, count=1)
    run.update()
    run.idle(30)
    run.readback()

    # an update at the last edge before a ring reset acts: nothing is sent, and
    # the core keeps the fields of the update before
    run.shift(config_word((20000, 4 * radius, 1000), run.rng), at=period[5] + 2 * PERIOD)
    run.ring_reset(3, commands=[(IDLE, 0), (IDLE, 0), (UPDATE, 0)])
    run.idle(40)
    run.readback()
    return run


def ring_drop_run():
    # Each ring reset falls at its own phase between edges while updates and
    # captures pass. The two commands after the fall are taken, the reset acts at
    # the third edge, and a capture at the first functional edge reads zeros.
    # Every update but the repeated one is shown by the adaptation that follows.
    rng = np.random.default_rng(20)
    windows = iter(stream_windows(*qpsk_signal(rng, 32 * 57 + 64, 100, rotation=0.3), 57))
    radius = 10000
    run = Timeline("ring_drop", 8)
    run.configure(300, (65535, radius, 0))
    run.window(1200, *next(windows))
    for _ in range(56):
        run.window(0, *next(windows), relative=True)

    drops = [
        (0.6, 9.4, [(SHIFT, 1), (UPDATE, 0), (CAPTURE, 0)]),
        (2.5, 5.1, [(UPDATE, 0), (CAPTURE, 0), (CAPTURE, 0)]),
        (4.9, 0.6, [(SHIFT, 0), (SHIFT, 1), (UPDATE, 0)]),
        (5.1, 7.5, [(UPDATE, 0), (UPDATE, 0), (CAPTURE, 0)]),
        (7.5, 2.5, [(CAPTURE, 0), (UPDATE, 0), (CAPTURE, 0)]),
        (9.4, 4.9, [(SHIFT, 0), (UPDATE, 0), (CAPTURE, 0)]),
    ]
    for index, (fall, rise, commands) in enumerate(drops):
        at = 1200 + 8 * PERIOD * index + 2 * PERIOD
        config = (40000 - 5000 * index, radius + 1500 * (index + 1), 0)
        run.shift(config_word(config, run.rng), at=at)
        count = 3 if rise >= fall else 4
        run.ring_reset(count, fall_ns=fall, rise_ns=rise, commands=commands)
        run.readback()
    return run


def spacing_run():
    # Long pauses right after an adapting window, before window 8p + 7 and before
    # 8p + 8. The set of period p must be used from window 8p + 8 on, whatever
    # the spacing, and the accumulator update must complete without windows.
    rng = np.random.default_rng(21)
    windows = iter(stream_windows(*qpsk_signal(rng, 32 * 30 + 64, 100, rotation=0.5, skew=0.7), 30))
    run = Timeline("spacing", 9)
    run.configure(300, (65535, 12000, 0))
    pauses = {0: 3000, 3: 700, 6: 3000, 7: 3000}
    end = run.window(1200, *next(windows))
    for number in range(1, 26):
        pause = pauses.get((number - 1) % 8, 0)
        end = run.window(end + PERIOD - 63 + pause, *next(windows))

    def sensitive():
        # the symbols tell the set in force from one applied a window early or late
        blocks = run.blocks
        return all(run_variant(run, window) != blocks for window in (1, 7, 9))
    run.require = sensitive
    return run


def updates_run():
    # Two updates reach a core held in reset, and two meet within one transfer
    # far from an adapting window. The core must end with the second each time.
    rng = np.random.default_rng(22)
    windows = iter(stream_windows(*qpsk_signal(rng, 32 * 30 + 64, 100, rotation=0.4, skew=0.5), 30))
    radius = 10000
    run = Timeline("updates", 10)
    run.configure(300, (65535, radius, 0))
    end = run.window(1200, *next(windows))
    for _ in range(8):
        end = run.window(0, *next(windows), relative=True)

    # update A, then update B, while the core is in reset
    assert_cycle = end + 600
    release = run.core_reset(assert_cycle, 2000)
    run.configure(assert_cycle + 20, (30000, radius // 2, 0))
    run.configure(assert_cycle + 800, (65535, 2 * radius, 0))
    run.readback(release + 700)
    end = run.window(release + 1500, *next(windows))
    for _ in range(8):
        end = run.window(0, *next(windows), relative=True)

    # update A and, two ring cycles later, update B in the middle of a period
    second = config_word((45000, 3 * radius // 2, 0), run.rng)
    run.shift(second >> 1, at=end - 4 * PERIOD)
    run.update()
    run.shift(second & 1, count=1)
    run.update()
    run.idle(30)
    run.readback()
    for _ in range(9):
        end = run.window(0, *next(windows), relative=True)

    def second_wins():
        # both first updates would leave other symbols, so the run tells them apart
        first_in_reset = run.run_model(skip_update=2)[0]
        first_in_transfer = run.run_model(skip_update=4)[0]
        return first_in_reset != run.blocks and first_in_transfer != run.blocks
    run.require = second_wins
    return run


def step_size_run():
    # The step size steps down through the ranges whose tail shifts are 6, 7 and 8, each
    # time to just below a power of two. The windows stop after the adapting window of
    # period 7, whose adaptation must still complete and push the first computed L.
    rng = np.random.default_rng(23)
    windows = stream_windows(*qpsk_signal(rng, 32 * 57 + 64, 100, rotation=0.5, skew=0.8), 57)
    radius = kept_power(windows)
    threshold = 40
    run = Timeline("step_size", 11)
    run.configure(300, (65535, radius, threshold))
    run.window(1200, *windows[0])
    for window in windows[1:]:
        run.window(0, *window, relative=True)
    steps = (16383, 8191, 4095)
    for index, mu in enumerate(steps):
        run.configure(1200 + (16 * index + 4) * PERIOD, (mu, radius, threshold))
    run.readback(AFTER_WINDOWS | (finish_cycles() + 100))

    def shifts_shown():
        # a tail shift one step off in any range leaves other symbols
        for mu in steps:
            shift = fde_model.tail_shift(mu)
            for wrong in (shift - 1, shift + 1):
                if fde_model.TAIL_SHIFT_MIN <= wrong <= fde_model.TAIL_SHIFT_MAX:
                    if run_shifted(run, mu, wrong) == run.blocks:
                        return False
        return True

    def length_completed():
        last, before = run.accepted[-1], run.accepted[-2]
        return last["adapting"] and last["length"] != before["length"] and run.captures[-1][0].expected_length == last["length"]

    run.require = lambda: shifts_shown() and length_completed()
    return run


def run_shifted(run, chosen, shift):
    # the model with another tail shift for one step size
    original = fde_model.tail_shift
    fde_model.tail_shift = lambda mu: shift if mu == chosen else original(mu)
    try:
        return run.run_model(variant=True)[0]
    finally:
        fde_model.tail_shift = original


def run_variant(run, window):
    # the model with each new set first used by window 8p + window instead of 8p + 8
    original = Engine.window
    held = {}

    def early(engine, x, y):
        if engine.count % 8 == window and engine.pending_active is not None:
            engine.active = engine.pending_active
            engine.pending_active = None
        return original(engine, x, y)

    def late(engine, x, y):
        if engine.count % 8 == 0 and engine.pending_active is not None:
            held[id(engine)] = engine.pending_active
            engine.pending_active = None
        if engine.count % 8 == window - 8 and id(engine) in held:
            engine.active = held.pop(id(engine))
        return original(engine, x, y)

    Engine.window = early if window < 8 else late
    try:
        return run.run_model(variant=True)[0]
    finally:
        Engine.window = original


def window_errors_run():
    rng = np.random.default_rng(14)
    windows = iter(stream_windows(*qpsk_signal(rng, 32 * 40 + 64, 110, rotation=0.4), 40))
    run = Timeline("window_errors", 4)
    run.configure(300, (65535, 12100, 1000))

    end = run.window(1200, *next(windows))
    gaps = [(int(n), int(rng.integers(1, 6)), False) for n in sorted(rng.choice(63, 12, replace=False))]
    end = run.window(end + PERIOD - 63, *next(windows), gaps=gaps)
    run.stray_samples(end + 20, 30)

    # a whole window one cycle early, then one on time
    early = run.window(end + PERIOD - 64, *next(windows))
    end = run.window(early + 1, *next(windows))

    # one cycle early again, and a start on time inside the dropped window
    run.window(end + PERIOD - 64, *next(windows), length=1)
    end = run.window(end + PERIOD - 63, *next(windows))

    # restarts after 40 and after 63 samples; starts with win_valid low are ignored
    partial = run.window(end + PERIOD - 58, *next(windows), length=40)
    end = run.window(partial + 1, *next(windows))
    partial = run.window(end + PERIOD, *next(windows), length=63, gaps=[(30, 4, False)])
    end = run.window(partial + 1, *next(windows), gaps=[(10, 3, True), (50, 1, True)])

    # far too early, then a window with a long pause in it
    run.window(end + 30, *next(windows))
    end = run.window(end + PERIOD - 63, *next(windows), gaps=[(20, 400, False)])

    for _ in range(4):
        end = run.window(end + PERIOD - 63, *next(windows))
    run.window(end + PERIOD - 100, *next(windows))
    for _ in range(5):
        run.window(0, *next(windows), relative=True)
    return run


def saturation_run():
    # Adapting windows alternate a real constant on both inputs, which grows the
    # X filters until the output clips and the fold saturates, with a constant on
    # Y alone, which drives Hyy to the accumulator limit and the 12-bit limit.
    rng = np.random.default_rng(15)
    windows = full_scale_windows(rng, 81)
    high = np.zeros((64, 2), dtype=np.int64)
    high[:, 0] = 127
    low = np.zeros((64, 2), dtype=np.int64)
    low[:, 0] = -128
    zero = np.zeros((64, 2), dtype=np.int64)
    for k in range(0, len(windows), 8):
        windows[k] = (zero, high.copy()) if (k // 8) % 2 else (high, low)
    pattern = np.array([[127 if (n // 4) % 2 == 0 else -128, -128 if n % 3 == 0 else 127] for n in range(64)], dtype=np.int64)
    windows[5] = (pattern, pattern[::-1].copy())

    run = Timeline("saturation", 5)
    run.configure(300, (65535, (1 << 18) - 1, 0))
    run.window(1200, *windows[0])
    for k in range(1, len(windows)):
        run.window(0, *windows[k], relative=True)
    run.require = lambda: all(run.saturation[name] for name in ("output", "fold", "accumulator", "coefficient"))
    return run


def active_length_run(thresholds=None):
    # Adapting windows carry two impulses six samples apart up to period 6, whose
    # errors grow taps at lags 10 and 22, and one full-scale window from period 7.
    # The threshold would shorten the window from the first adaptation on, but the
    # first eight adaptations keep L = 32, and adaptation 64 opens it again.
    rng = np.random.default_rng(16)
    stream = iter(stream_windows(*qpsk_signal(rng, 32 * 460 + 64, 100, rotation=0.6, skew=0.9, noise=0.05), 460))
    impulses = np.zeros((64, 2), dtype=np.int64)
    impulses[32, 0] = 127
    impulses[38, 0] = 127
    fixed = full_scale_windows(np.random.default_rng(19), 1)[0]
    run = Timeline("active_length", 6)
    start = 1200

    def cycle_of(number):
        return start + number * PERIOD

    def length_readback(adaptation):
        # The L of the adaptation before is formed in the slot of window 8n - 2, and at a
        # short period it may still be on its way at the start of window 8n.
        pushed = cycle_of(8 * adaptation - 2) + 63 + PERIOD + PUSH_SETTLE
        run.readback(max(cycle_of(8 * adaptation), pushed) + 20)

    run.configure(300, (65535, (1 << 18) - 1, 2))
    length_readback(1)

    for number in range(521):
        if number % 8:
            window = next(stream)
        elif number < 56:
            window = (impulses, impulses.copy())
        else:
            window = fixed
        run.window(start if number == 0 else 0, *window, relative=number > 0)

    # The threshold and step size change while period 2 adapts. The threshold of
    # period 10 is exactly the largest tail sum, that of period 11 one above the
    # largest tail sum there, and from period 12 on it leaves L short of 32.
    # Readbacks early in adapting windows give the length for adaptations 1, 8,
    # 11, 12, 63 and 64.
    at_sum, above_sum = thresholds or (3, 3)
    run.configure(cycle_of(17) + 165 - 660, (60000, (1 << 18) - 1, 3))
    length_readback(8)
    run.configure(cycle_of(74), (60000, (1 << 18) - 1, at_sum))
    run.configure(cycle_of(82), (60000, (1 << 18) - 1, above_sum))
    length_readback(11)
    run.configure(cycle_of(91), (60000, (1 << 18) - 1, 100))
    length_readback(12)
    length_readback(63)
    length_readback(64)

    # The sums of a period come from the sets before its own threshold acts, so a
    # first pass of the model with any threshold finds them.
    if thresholds is None:
        run.accept()
        run.schedule_ring()
        run.run_model()
        at_sum = max(tail_sums(run.accepted[80]["energy_sum"]))
        above_sum = max(tail_sums(run.accepted[88]["energy_sum"])) + 1
        return active_length_run((at_sum, above_sum))

    def boundaries():
        at, above = run.accepted[80]["energy_sum"], run.accepted[88]["energy_sum"]
        return (active_length(at, at_sum) != active_length(at, at_sum + 1)
                and active_length(above, above_sum) != active_length(above, above_sum - 1))

    def held_and_opened():
        adapting = [w for w in run.accepted if w["adapting"]]
        used = [w["length_used"] for w in adapting]
        computed = [active_length(w["energy_sum"], w["in_force"][2]) for w in adapting]
        return (used[:8] == [32] * 8 and all(length < 32 for length in computed[:8])
                and used[8] < 32 and used[63] < 32 and used[64] == 32
                and all(run_opening(run, rule) != run.blocks for rule in ("never", "once")))

    run.require = lambda: boundaries() and held_and_opened()
    return run


def run_opening(run, rule):
    # the model with the window never opened after a reset, or opened only once
    original = fde_model.length_in_force

    def never(period, computed):
        return computed

    def once(period, computed):
        return MAX_LENGTH if period < 8 else computed

    fde_model.length_in_force = never if rule == "never" else once
    try:
        return run.run_model(variant=True)[0]
    finally:
        fde_model.length_in_force = original


def tail_sums(energy_sum):
    # lags whose need exceeds the shortest window of 8
    return [int(value) for lag, value in enumerate(energy_sum) if max(18 - lag, lag - 13) > 4]


RUNS = {
    "workload": workload,
    "core_reset": core_reset_run,
    "ring_reset": ring_reset_run,
    "ring_drop": ring_drop_run,
    "spacing": spacing_run,
    "updates": updates_run,
    "window_errors": window_errors_run,
    "saturation": saturation_run,
    "active_length": active_length_run,
    "step_size": step_size_run,
}


def main():
    parser = argparse.ArgumentParser(
        description="write the testbench data files; run from the repository root as python3 -m model.gen_vectors")
    parser.add_argument("--out", type=Path, default=OUTPUT)
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)
    for name in arguments.runs:
        run = RUNS[name]()
        try:
            run.build()
        except ScheduleError as error:
            raise SystemExit("%s: %s" % (name, error))
        if run.require and not run.require():
            raise SystemExit("%s: the run does not reach what it is for: %s" % (name, run.summary()))
        path = run.write(arguments.out)
        print("%s: %s" % (path, run.summary()))


if __name__ == "__main__":
    main()
