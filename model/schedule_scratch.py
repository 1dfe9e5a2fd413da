import argparse
import bisect
import sys

from model import schedule, schedule_fused, schedule_interleave, schedule_overlap
from model.schedule import (
    BUTTERFLY_SPAN,
    MODE_FWD,
    MODE_INV,
    REGION_SCRATCH,
    SLOT_DELAY,
    SRAM_LATENCY,
    Context,
    Operation,
    ScheduleError,
    accumulate,
    in_window,
    job_name,
    lane_scale,
    scaled_tail,
)
from model.schedule_fused import INVERSE_STAGE2, INVERSE_STAGE3, PAIR_STRIDE, PARKED, parked_sram, tail_read, word_address

# samples wait in a FIFO of this depth whenever a scratch write holds the input buffer's write
# port, so the slot starts 7 + FIFO_DEPTH cycles after the last sample
FIFO_DEPTH = 16

# the longest a slot may start after its window's last sample has landed (late window or
# window behind a slot without a window); the next capture into a bank can begin this much
# earlier than at the shortest spacing
SLOT_WAIT = 160

# drain of a row job: both products of a word on the last lane in two cycles, on the lane
# before it, or on both in one cycle (the later or the earlier of the two)
DRAINS = ("single", "other", "paired", "paired_early")


def capture_lead(depth, wait):
    # first sample of a window before its slot start, at the earliest the acceptance rule allows
    return SLOT_DELAY + 63 + depth + wait


def scratch_word(bank, filt, k0f, c):
    return 32 * bank + word_address(filt, k0f, c)


def op_column(period, filt, length, k0, mu=0, tail_tag=None, variant=None, bank=None):
    # the fused column job; with a bank, the parked words of h = 1 go to the input buffer
    # through its write port, one word a cycle, and those of h = 0 to the spectrum memory
    op = Operation("column p%d f%d c%d" % (period, filt, k0), "column")
    op.claim(0, ("start", "column"))
    ctx = {}
    c = k0
    depth, park_depth = (variant or schedule_fused.COLUMN_VARIANTS[0])[:2]
    forward1 = INVERSE_STAGE3 + BUTTERFLY_SPAN + depth
    forward2 = forward1 + 8
    park = forward2 + BUTTERFLY_SPAN + park_depth

    # inverse stage 2 from the gradient words
    for m in range(4):
        t = INVERSE_STAGE2 + m
        op.claim(t, "swap")
        keys = []
        for h in range(2):
            sram = (k0 & 1) ^ h
            tag = ("GA", period, filt, k0, m, h)
            op.sp_read(t - SRAM_LATENCY, sram, REGION_SCRATCH + word_address(filt, k0, m), tag, ctx, ("w", m, h))
            op.read(t, ("cap", sram), tag, ctx, ("cap", m, h))
        for q in range(4):
            key = ("s2in", m, q)
            keys.append(key)
            op.compute(t, ctx, lambda cx, key=key, m=m, q=q: cx.__setitem__(key, cx[("cap", m, q & 1)][q >> 1]))
        exponents = None if k0 == 0 else [4 * b * k0 for b in range(1, 4)]
        op.butterfly(t, ctx, keys, exponents, MODE_INV, 1, ("s2out", m))

    # inverse stage 3 from the history
    for k1 in range(4):
        t = INVERSE_STAGE3 + k1
        keys = []
        for m in range(4):
            op.history(INVERSE_STAGE2 + m, t)
            key = ("s3in", k1, m)
            keys.append(key)
            op.compute(t, ctx, lambda cx, key=key, k1=k1, m=m: cx.__setitem__(key, cx[("s2out", m)][k1]))
        exponents = None if k0 == 0 and k1 == 0 else [cc * (k0 + 4 * k1) for cc in range(1, 4)]
        op.butterfly(t, ctx, keys, exponents, MODE_INV, 0, ("s3out", k1))

    # forward stage 1 with the lag mask and the tail
    for b in range(4):
        t = forward1 + b
        tail_read(op, t - 1, period, k0 + 4 * b, tail_tag, ctx, ("tail", b))
        for half in range(2):
            op.compute(t - 1, ctx, lambda cx, b=b, half=half: cx.__setitem__(
                ("tail_scaled", b, half), scaled_tail(cx[("tail", b, half)], filt, mu)))
        op.history(INVERSE_STAGE3 + b, t)
        keys = []
        for a in range(4):
            lag = k0 + 4 * b + 16 * a
            key = ("s1in", b, a)
            keys.append(key)
            if a >= 2:
                op.compute(t, ctx, lambda cx, key=key, b=b, a=a: cx.__setitem__(key, cx[("tail_scaled", b, a - 2)]))
            else:
                op.compute(t, ctx, lambda cx, key=key, b=b, a=a, lag=lag: cx.__setitem__(
                    key, cx[("s3out", b)][a] if in_window(lag, length, period) else (0, 0)))
        op.butterfly(t, ctx, keys, None, MODE_FWD, 1, ("s1out", b))

    # forward stage 2 and the parked words
    for k0f in range(4):
        t = forward2 + k0f
        keys = []
        for b in range(4):
            op.history(forward1 + b, t)
            key = ("f2in", k0f, b)
            keys.append(key)
            op.compute(t, ctx, lambda cx, key=key, k0f=k0f, b=b: cx.__setitem__(key, cx[("s1out", b)][k0f]))
        exponents = None if k0f == 0 else [4 * b * k0f for b in range(1, 4)]
        op.butterfly(t, ctx, keys, exponents, MODE_FWD, 1, ("f2out", k0f))
        w = park + k0f
        op.history(t, w)
        for h in range(2):
            tag = ("CB", period, filt, k0f, c, h)
            value = lambda cx, k0f=k0f, h=h: (cx[("f2out", k0f)][2 * h], cx[("f2out", k0f)][2 * h + 1])
            if h == 1 and bank is not None:
                op.claim(w, "ib_wr")
                op.write(w, ("ib", scratch_word(bank, filt, k0f, c)), tag, ctx, value)
            else:
                op.sp_write(w, parked_sram(c, h), PARKED + word_address(filt, k0f, c), tag, ctx, value)
    return op


# input buffer reads of a row job's h = 1 words, ahead of their butterflies in cycles 11 and 12
SCRATCH_READS = (5, 6, 7, 8)


def op_row_step(lanes, period, filt, k0f, mu, tags, banks=(None,) * 4, drain="single"):
    # the fused row job; words of h = 1 whose column parked them in the input buffer are read
    # from there into one register per column
    op = Operation("row_step p%d f%d j%d" % (period, filt, k0f), "row_step")
    op.claim(0, ("start", "row_step"))
    ctx = {}
    last = PAIR_STRIDE + SRAM_LATENCY + 2
    scratch = [c for c in range(4) if banks[c] is not None]
    for index, c in enumerate(scratch):
        a = SCRATCH_READS[index]
        tag = ("CB", period, filt, k0f, c, 1)
        op.claim(a, "ib_rd")
        op.read(a, ("ib", scratch_word(banks[c], filt, k0f, c)), tag, ctx, ("ibw", c))
        for u in range(a + 1, last + 1):
            op.claim(u, ("ibreg", c))
        op.write(a + 1, ("ibreg", c), tag, ctx, lambda cx, c=c: cx[("ibw", c)])

    for h in range(2):
        r = PAIR_STRIDE * h
        for c in range(4):
            if h == 1 and banks[c] is not None:
                continue
            sram = parked_sram(c, h)
            tag = ("CB", period, filt, k0f, c, h)
            read = r + c // 2
            op.sp_read(read, sram, PARKED + word_address(filt, k0f, c), tag, ctx, ("w", c, h))
            if c < 2:
                op.read(read + SRAM_LATENCY, ("cap", sram), tag, ctx, ("cw", c, h))
                op.claim(read + SRAM_LATENCY, ("hold", sram))
                op.write(read + SRAM_LATENCY, ("hold", sram), tag, ctx, lambda cx, c=c, h=h: cx[("cw", c, h)])
        for half in range(2):
            k1 = 2 * h + half
            t = r + SRAM_LATENCY + 1 + half
            op.claim(t, "swap")
            keys = []
            for c in range(4):
                sram = parked_sram(c, h)
                key = ("s3in", k1, c)
                keys.append(key)
                if h == 1 and banks[c] is not None:
                    source = ("ibreg", c)
                else:
                    source = ("hold" if c < 2 else "cap", sram)
                op.read(t, source, ("CB", period, filt, k0f, c, h), ctx, ("word", k1, c))
                op.compute(t, ctx, lambda cx, key=key, k1=k1, c=c, half=half: cx.__setitem__(key, cx[("word", k1, c)][half]))
            exponents = None if k0f == 0 and k1 == 0 else [cc * (k0f + 4 * k1) for cc in range(1, 4)]
            op.butterfly(t, ctx, keys, exponents, MODE_FWD, 1, ("s3out", k1))

            # bins k and k + 32 of words k = k0f + 4 k1 and k + 16
            for e in range(2):
                k = k0f + 4 * k1 + 16 * e
                a = r + SRAM_LATENCY + 1 + BUTTERFLY_SPAN + 2 + 4 * half + 2 * e
                if drain == "paired":
                    products = ((e, a - 1, lanes - 2), (e + 2, a - 1, lanes - 1))
                elif drain == "paired_early":
                    products = ((e, a - 2, lanes - 2), (e + 2, a - 2, lanes - 1))
                else:
                    lane = lanes - 2 if drain == "other" else lanes - 1
                    products = ((e, a - 2, lane), (e + 2, a - 1, lane))
                for q, u, lane in products:
                    op.history(t, u)
                    op.claim(u, ("lane", lane))
                    op.compute(u, ctx, lambda cx, k=k, k1=k1, q=q: cx.__setitem__(
                        ("step", k, q), lane_scale(cx[("s3out", k1)][q], mu, 16, 16)))
                op.claim(a, "coef")
                op.read(a, ("coefA", k), tags["A_old"], ctx, ("Aw", k))
                op.write(a + 1, ("ccap",), None, ctx, None)
                op.write(a + 2, ("cdist",), None, ctx, None)
                op.claim(a + 1, "step_hold")
                op.claim(a + 2, "coef_din")
                op.claim(a + 3, "coef")
                op.rmw(k, a, a + 3)
                op.write(a + 3, ("coefA", k), tags["A_new"], ctx, lambda cx, k=k, e=e: accumulate(cx, k, e, filt))
    return op


# column variants: the fused history depths, each with the parked words of h = 1 in the
# spectrum memory (None) or in input buffer bank 0 or 1; the bank must be the one of the
# latest first pass when the column starts
def column_variants(scratch, first=True):
    banks = ((0, 1, None) if first else (None, 0, 1)) if scratch else (None,)
    return [variant + (bank,) for bank in banks for variant in schedule_fused.COLUMN_VARIANTS]


EVERY_COLUMN = tuple((filt, c) for filt in range(4) for c in range(4))


def variants(job, scratch=EVERY_COLUMN, paired=True, first=True):
    kind = job[0]
    if kind == "column":
        return column_variants(job[1:] in scratch, first)
    if kind == "row_step":
        return list(DRAINS) if paired else ["single"]
    return schedule_fused.variants(job)


def build(job, ctx, variant=None, banks=None):
    kind = job[0] if isinstance(job, tuple) else job
    mu = ctx.config[0]
    if kind == "column":
        variant = variant or schedule_fused.COLUMN_VARIANTS[0] + (None,)
        bank = variant[2] if banks is None else banks.get((ctx.period, job[1], job[2]))
        return op_column(ctx.period, job[1], ctx.length, job[2], mu, ctx.tail_tag, variant[:2], bank)
    if kind == "row_step":
        filt = job[1]
        old = ("A", ctx.period, filt - 1) if filt > 0 else ctx.accumulator_tag
        tags = {"A_old": old, "A_new": ("A", ctx.period, filt)}
        columns = tuple((banks or {}).get((ctx.period, filt, c)) for c in range(4))
        return op_row_step(ctx.lanes, ctx.period, filt, job[2], mu, tags, columns, variant or "single")
    return schedule_fused.build(job, ctx, variant)


def initial_state():
    return schedule_fused.initial_state()


def capture_starts(starts, period, lead):
    # first landing of each window: P after the previous slot's start, less the lead, since the
    # previous window may have ended that long before its slot and the next may follow at once
    return [(starts[w - 1] + period if w else starts[0]) - lead for w in range(len(starts))]


def bank_at(starts, cycle):
    # bank of the latest window whose slot has started
    return (bisect.bisect_right(starts, cycle) - 1) % 2


def write_cycles(timeline):
    return sorted(cycle for (cycle, resource) in timeline.claims if resource == "ib_wr")


def fifo_problem(cycles, period, depth):
    # every sample lands within depth cycles when no P consecutive cycles hold more than depth
    # scratch writes (64 samples and the writes then fit in fewer than P cycles)
    for index, cycle in enumerate(cycles):
        end = bisect.bisect_left(cycles, cycle + period)
        if end - index > depth:
            return "sample FIFO: %d scratch writes in cycles %d to %d" % (end - index, cycle, cycle + period - 1)
    return None


class ScratchScheduler(schedule_fused.FusedScheduler):
    # the fused placement with the parked words of h = 1 in the free input buffer bank and
    # drains on one or two lanes

    def __init__(self, lanes, period, periods=2, strategy=None, log=None, depth=FIFO_DEPTH, wait=SLOT_WAIT,
                 scratch=EVERY_COLUMN, paired=True, first=True, capture_wait=None):
        super().__init__(lanes, period, periods, strategy=strategy, log=log, structure="streamed")
        self.depth = depth
        self.limit = wait
        self.scratch = scratch
        self.paired = paired
        self.first = first
        # the capture lead may assume a shorter wait than the placement allows only to see
        # what the lever would give; check_program refuses such a program
        self.capture_wait = wait if capture_wait is None else capture_wait
        self.lead = capture_lead(depth, self.capture_wait)
        self.timeline = schedule.Timeline()
        self.timeline.initial = initial_state()
        starts = [s * period for s in range(self.slots)]
        for s, at in enumerate(capture_starts(starts, period, self.lead)):
            self.timeline.add(at, schedule.op_capture(s))
        self.writes = []

    def place_filtering(self):
        super().place_filtering()
        self.base += self.depth
        self.wait = min(schedule_overlap.LATENCY_LIMIT - self.base, self.limit)
        if self.wait < 0:
            raise ScheduleError("latency %d cycles at the shortest spacing" % self.base)
        self.empty_start = max(0, self.period - self.wait)

    def column_banks(self, period):
        return {(period, job[1], job[2]): self.program.variants[job][2]
                for job in self.program.adaptation if job[0] == "column"}

    def row_options(self, job):
        # built once the four columns of the filter are placed, with their banks
        options = []
        for variant in variants(job, self.scratch, self.paired, self.first):
            copies = []
            for p in range(self.periods):
                ctx = self.context(8 * p, placing=True)
                copies.append((8 * p * self.period, build(job, ctx, variant, self.column_banks(ctx.period))))
            options.append((variant, copies))
        return options

    def place_adaptation(self):
        program = self.program
        program.variants = {}
        period = self.period
        self.reads = self.bin_reads()
        self.starts = set()
        jobs = self.strategy["order"]()
        built = {}
        for job in jobs:
            built[job] = [(variant, [(8 * p * period, build(job, self.context(8 * p, placing=True), variant))
                                     for p in range(self.periods)]) for variant in variants(job, self.scratch, self.paired, self.first)]
            program.lengths[job] = max(copies[0][1].last for _, copies in built[job]) + 1
            self.profiles[job] = schedule_fused.access_profile(built[job][0][1][0][1])
        predecessors = schedule_overlap.dependencies(jobs, self.profiles)
        remaining = schedule_overlap.critical_paths(jobs, predecessors, program.lengths)
        earliest = {}
        waiting = list(jobs)
        rebuilt = set()
        while waiting:
            ready = [job for job in waiting if all(other in program.adaptation for other in predecessors[job])]
            for job in ready:
                if job[0] == "row_step" and job not in rebuilt:
                    built[job] = self.row_options(job)
                    self.profiles[job] = schedule_fused.access_profile(built[job][0][1][0][1])
                    rebuilt.add(job)
                if job not in earliest:
                    earliest[job] = self.find_variant(job, built[job], 0)[0]
            job = self.pick(ready, earliest, jobs, remaining)
            start, variant, copies = self.find_variant(job, built[job], earliest[job] or 0)
            if start is None:
                raise ScheduleError("no place for %s (refused by %s)" % (job_name(job), self.refused_by(job_name(job))))
            if start != earliest[job]:
                earliest[job] = start
                continue
            for base, op in copies:
                self.timeline.add(base + start, op)
            self.writes = write_cycles(self.timeline)
            program.adaptation[job] = start
            program.variants[job] = variant
            program.lengths[job] = copies[0][1].last + 1
            self.profiles[job] = schedule_fused.access_profile(copies[0][1])
            self.starts.add(start)
            waiting.remove(job)
            for other in waiting:
                earliest.pop(other, None)

    def find_variant(self, job, options, low):
        period = self.period
        name = job_name(job)
        first, high = self.order_bounds(job, self.profiles[job])
        if job[0] == "round":
            first, high = max(first, 7 * period), min(high, 8 * period)
        high = min(high, 7 * period if job[0] != "round" else 8 * period)
        for start in range(max(low, first), high):
            chunk, offset = divmod(start, period)
            problem = None
            if start in self.starts:
                problem = "job start: another job starts in cycle %d" % start
            elif start < self.chunk_low(chunk):
                problem = "slot without a window: starts before offset %d" % self.empty_start
            elif job[0] == "round":
                for position, w in enumerate(schedule_fused.round_words(job[1])):
                    if start + 3 * position + 5 >= 8 * period + self.reads[w]:
                        problem = "coefficient order: word %d is written back after the next bin stage reads it" % w
            if problem is None:
                for variant, copies in options:
                    if job[0] == "column" and variant[2] is not None and variant[2] != chunk % 2:
                        continue
                    if offset + copies[0][1].last + 1 > period + self.wait:
                        problem = "slot length: ends after %d" % (period + self.wait)
                        continue
                    for base, copy in copies:
                        problem = self.timeline.conflict(base + start, copy)
                        if problem:
                            break
                    if problem is None and job[0] == "column" and variant[2] is not None:
                        cycles = sorted(self.writes + [base + start + offset for base, copy in copies
                                                       for offset, _, kind, resource in copy.events
                                                       if kind == "claim" and resource == "ib_wr"])
                        problem = fifo_problem(cycles, period, self.depth)
                    if problem is None:
                        return start, variant, copies
            self._refused("  %s at %d: %s" % (name, start, problem))
        return None, None, None

    def rebuild(self, program, periods=None):
        periods = self.periods if periods is None else periods
        starts = [s * self.period for s in range(8 * periods + 1)]
        return arrange(self, program, starts)


# placement of the program at given slot starts, with the bank of each column taken from the
# latest first pass before its start

def placed_jobs(program, starts, chunks=None):
    period = program.period
    for p in range(len(starts) // 8 or 1):
        for job, at in sorted(program.adaptation.items(), key=lambda item: item[1]):
            chunk, offset = divmod(at, period)
            slot = 8 * p + chunk
            if slot >= len(starts):
                raise ScheduleError("period %d needs window %d" % (p, slot))
            origin, low = (chunks or {}).get((p, chunk), (starts[slot], 0))
            if offset >= low:
                yield p, job, origin + offset


def column_banks(program, starts, chunks=None):
    banks = {}
    for p, job, cycle in placed_jobs(program, starts, chunks):
        if job[0] == "column":
            variant = program.variants.get(job)
            banks[(p, job[1], job[2])] = None if variant is None or variant[2] is None else bank_at(starts, cycle)
    return banks


def arrange(scheduler, program, starts, chunks=None, windows=None, config=None, lengths=None):
    # the program at the given slot starts; with windows, the data run
    period = program.period
    timeline = schedule.Timeline()
    data = windows is not None
    timeline.initial = schedule_fused.with_tail_halves(schedule.initial_data()) if data else initial_state()
    for s, at in enumerate(capture_starts(starts, period, scheduler.lead)):
        samples = [windows[s][0], windows[s][1]] if data else None
        timeline.add(at, schedule.op_capture(s, samples), check=False)
    for s, start in enumerate(starts):
        ctx = Context(program.lanes, s, s // 8, config, lengths, "streamed") if data else scheduler.context(s)
        for name in program.operations:
            timeline.add(start + program.filtering[name], build(name, ctx), check=False)
    banks = column_banks(program, starts, chunks)
    contexts = {}
    for p, job, cycle in placed_jobs(program, starts, chunks):
        if p not in contexts:
            if data:
                ctx = Context(program.lanes, 8 * p, p, config, lengths, "streamed")
                ctx.sweep = {"threshold": config[2], "lengths": lengths, "period": p}
            else:
                ctx = scheduler.context(8 * p)
            contexts[p] = ctx
        timeline.add(cycle, build(job, contexts[p], program.variants.get(job), banks), check=False)
    return timeline


def check_arrangement(scheduler, program, starts, chunks=None):
    timeline = arrange(scheduler, program, starts, chunks)
    timeline.run()
    problem = fifo_problem(write_cycles(timeline), program.period, scheduler.depth)
    if problem:
        raise ScheduleError(problem)
    return timeline


def check_late_order(scheduler, program, count=17):
    problems = []
    for name, starts, chunks in schedule_interleave.arrangements(program, count):
        try:
            check_arrangement(scheduler, program, starts, chunks)
        except ScheduleError as error:
            problems.append("%s: %s" % (name, error))
    return problems


def figures(scheduler, program):
    numbers = dict(schedule_overlap.figures(scheduler, program))
    for key in ("shortest", "late", "behind_empty"):
        numbers[key] += scheduler.depth
    # the longest a slot waits after its window, which the capture lead assumes
    numbers["slot_wait"] = max(numbers["late"], numbers["behind_empty"]) - numbers["shortest"]
    return numbers


def check_program(scheduler, program):
    schedule_overlap.check_chunk_order(scheduler, program)
    schedule_overlap.check_last_chunk(program)
    numbers = figures(scheduler, program)
    worst = max(numbers["shortest"], numbers["late"], numbers["behind_empty"])
    if worst > schedule_overlap.LATENCY_LIMIT:
        raise ScheduleError("latency %d cycles exceeds %d" % (worst, schedule_overlap.LATENCY_LIMIT))
    if numbers["slot_wait"] > scheduler.capture_wait:
        raise ScheduleError("a slot waits %d cycles, the capture lead assumes %d" % (numbers["slot_wait"], scheduler.capture_wait))
    check_arrangement(scheduler, program, [s * program.period for s in range(17)])
    problems = check_late_order(scheduler, program)
    if problems:
        raise ScheduleError(problems[0])
    return numbers


def schedule_program(lanes, period, strategy, **options):
    # the columns choose a memory before their rows are placed, so when a row job finds no
    # place, the earliest column of its filter that parked in the input buffer is placed
    # again with the spectrum memories, and the program is placed anew
    scratch = {(f, c) for f in options.pop("scratch", (0, 1, 2, 3)) for c in range(4)}
    while True:
        scheduler = ScratchScheduler(lanes, period, strategy=strategy, scratch=tuple(sorted(scratch)), **options)
        try:
            program = scheduler.schedule()
        except ScheduleError as error:
            words = str(error).split()
            if words[:4] != ["no", "place", "for", "row_step"]:
                raise
            filt = int(words[4])
            placed = sorted((start, job[2]) for job, start in scheduler.program.adaptation.items()
                            if job[0] == "column" and job[1] == filt and scheduler.program.variants[job][2] is not None)
            if not placed:
                raise
            scratch.discard((filt, placed[0][1]))
            continue
        try:
            check_program(scheduler, program)
        except ScheduleError as error:
            raise ScheduleError("%s (placed with %d of %d columns in the input buffer)" % ((error,) + usage(program)[:2]))
        return scheduler, program


def compare(scheduler, program, windows, config, starts=None, chunks=None):
    engine = schedule.reference.Engine()
    engine.core_reset(config)
    expected = [engine.window(x, y) for x, y in windows]
    if starts is None:
        starts = [s * program.period for s in range(len(windows))]
    lengths = {0: schedule.reference.MAX_LENGTH}
    symbols = {}
    timeline = arrange(scheduler, program, starts, chunks, windows, config, lengths)
    state = timeline.run(data=True, record=symbols)
    problems = []
    for w, ref_symbols in enumerate(expected):
        got = []
        for m in range(16):
            x = symbols[(w, 0, m)][1]
            y = symbols[(w, 1, m)][1]
            got.append((x[0], x[1], y[0], y[1]))
        bad = [m for m in range(16) if got[m] != ref_symbols[m]]
        if bad:
            problems.append("window %d: symbols %s differ" % (w, bad))
    active = engine.pending_active if engine.pending_active is not None else engine.active
    for w in range(32):
        for f in range(4):
            for half in range(2):
                k = w + 32 * half
                if tuple(state[("coefA", w)][1][f][half]) != tuple(int(v) for v in engine.accum[f][k]):
                    problems.append("accumulator f%d bin %d differs" % (f, k))
                if tuple(state[("coefH", w)][1][f][half]) != tuple(int(v) for v in active[f][k]):
                    problems.append("active f%d bin %d differs" % (f, k))
            if state[("coefE", w)][1][f] != int(engine.profiles[f][w]):
                problems.append("energy f%d lag %d differs" % (f, w))
    if lengths.get(len(windows) // 8) != engine.L:
        problems.append("active length %r, model %r" % (lengths.get(len(windows) // 8), engine.L))
    return problems


def check_data(scheduler, program, windows, config):
    problems = ["shortest spacing: %s" % problem for problem in compare(scheduler, program, windows, config)]
    for name, starts, chunks in schedule_interleave.arrangements(program, len(windows)):
        try:
            found = compare(scheduler, program, windows, config, starts, chunks)
        except ScheduleError as error:
            found = [str(error)]
        problems += ["%s: %s" % (name, problem) for problem in found]
    return problems


def usage(program):
    columns = [job for job in program.adaptation if job[0] == "column"]
    scratch = [job for job in columns if program.variants[job][2] is not None]
    paired = [job for job in program.adaptation if job[0] == "row_step" and program.variants[job] != "single"]
    return len(scratch), len(columns), len(paired)


def report(lanes, period, strategy, check=False, out=sys.stdout, **options):
    scheduler, program = schedule_program(lanes, period, strategy, **options)
    numbers = figures(scheduler, program)
    scratch, columns, paired = usage(program)
    print("lanes %d" % lanes, file=out)
    print("structure streamed, fused constraint, parked words in the free input buffer bank", file=out)
    print("placement: %s" % strategy["name"], file=out)
    print("window period %d cycles" % period, file=out)
    print("sample FIFO %d deep, capture lead %d cycles for a slot wait of %d"
          % (scheduler.depth, scheduler.lead, scheduler.capture_wait), file=out)
    print("slot length %d cycles" % numbers["length"], file=out)
    print("a slot without a window starts its count at %d" % numbers["empty_start"], file=out)
    print("latency %d cycles at the shortest spacing and for an isolated window" % numbers["shortest"], file=out)
    print("latency %d cycles at most for a window that waits for the previous slot to end" % numbers["late"], file=out)
    print("latency %d cycles at most for a window that waits for a slot without a window" % numbers["behind_empty"], file=out)
    print("columns parking in the input buffer: %d of %d, row jobs draining off the last lane alone: %d of 16"
          % (scratch, columns, paired), file=out)
    print("adaptation program (chunk, offset, job, variant):", file=out)
    for job, start in sorted(program.adaptation.items(), key=lambda item: item[1]):
        variant = program.variants.get(job)
        print("  %d %4d  %s%s" % (start // period, start % period, job_name(job), "" if variant is None else " %s" % (variant,)),
              file=out)
    print("busy cycles per window and utilization:", file=out)
    for name, count, share in schedule.utilization(program, scheduler.timeline):
        print("  %-16s %6.1f  %5.1f%%" % (name, count, 100.0 * share), file=out)
    if check:
        problems = check_data(scheduler, program, schedule.test_windows(16), (3000, 30000, 200))
        if problems:
            for problem in problems[:10]:
                print("MISMATCH %s" % problem, file=out)
            raise ScheduleError("%d mismatches against the reference model" % len(problems))
        print("data: 16 windows at the shortest spacing, with late slots and with slots without a window"
              " from count %d, bit-exact against the reference model" % numbers["empty_start"], file=out)
    return scheduler, program


def search(lanes, low, high, out=sys.stdout, strategies=None, **options):
    # downward, every placement order at every period
    found = None
    indices = range(len(schedule_fused.STRATEGIES)) if strategies is None else strategies
    for period in range(high, low - 1, -1):
        for index in indices:
            strategy = schedule_fused.STRATEGIES[index]
            try:
                schedule_program(lanes, period, strategy, **options)
            except ScheduleError as error:
                print("lanes %d period %d, %s: %s" % (lanes, period, strategy["name"], error), file=out, flush=True)
                continue
            print("lanes %d period %d, %s: scheduled" % (lanes, period, strategy["name"]), file=out, flush=True)
            found = (period, index)
            break
    return found


def main(argv=None):
    parser = argparse.ArgumentParser(description="fused adaptation with parked words in the free input buffer bank")
    parser.add_argument("--lanes", type=int, default=6, choices=(5, 6))
    parser.add_argument("--period", type=int)
    parser.add_argument("--strategy", type=int, help="index of the placement order, else every order in turn")
    parser.add_argument("--check", action="store_true", help="also move the data and compare with the reference model")
    parser.add_argument("--search", nargs=2, type=int, metavar=("LOW", "HIGH"))
    parser.add_argument("--fifo", type=int, default=FIFO_DEPTH, help="depth of the sample FIFO")
    parser.add_argument("--wait", type=int, default=SLOT_WAIT, help="longest slot wait that the placement allows")
    parser.add_argument("--capture-wait", type=int,
                        help="slot wait that the capture lead assumes, else --wait; a shorter one is refused after placement")
    parser.add_argument("--scratch", default="0123", help="filters whose columns may park in the input buffer ('' for none)")
    parser.add_argument("--memory-first", action="store_true", help="try the spectrum memory before the input buffer")
    parser.add_argument("--single-drain", action="store_true", help="drain every row job on the last lane alone")
    args = parser.parse_args(argv)
    options = {"depth": args.fifo, "wait": args.wait, "capture_wait": args.capture_wait, "scratch": tuple(int(f) for f in args.scratch),
               "paired": not args.single_drain, "first": not args.memory_first}
    strategies = None if args.strategy is None else [args.strategy]
    if args.search:
        found = search(args.lanes, *args.search, strategies=strategies, **options)
        if found is None:
            print("lanes %d: no period of the range places" % args.lanes)
            return 1
        print("lanes %d: smallest period %d (%s)" % (args.lanes, found[0], schedule_fused.STRATEGIES[found[1]]["name"]))
        return 0
    if args.period is None:
        print("SCHEDULE FAIL give --period or --search")
        return 1
    for index in strategies or range(len(schedule_fused.STRATEGIES)):
        strategy = schedule_fused.STRATEGIES[index]
        try:
            report(args.lanes, args.period, strategy, check=args.check, **options)
            return 0
        except ScheduleError as error:
            print("SCHEDULE FAIL %s: %s" % (strategy["name"], error))
    return 1


if __name__ == "__main__":
    sys.exit(main())
