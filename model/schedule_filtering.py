import argparse
import sys

from model import schedule, schedule_fused, schedule_interleave, schedule_overlap
from model.schedule import (
    BUTTERFLY_SPAN,
    HISTORY_LAST,
    LANE_LATENCY,
    MODE_FWD,
    MODE_INV,
    REGION_SCRATCH,
    SRAM_LATENCY,
    STREAM_PRODUCTS,
    STREAM_START,
    TWIDDLE_LANES,
    BlockPlan,
    Context,
    Operation,
    REGION_ZFOLD,
    ScheduleError,
    bin_product,
    fold_sum,
    in_window,
    job_name,
    radix2,
    scaled_tail,
)
from model.schedule_fused import PARKED, parked_sram, tail_read, word_address

# filtering paths: the forward transform on wide blocks, or the inverse with gaps for columns
LAYOUTS = {
    "wide": ("first_pass", "forward_bin_wide", "inverse_sub"),
    "gapped": ("first_pass", "forward_bin", "inverse_gapped"),
    "early": ("first_pass_early", "forward_bin", "inverse_sub"),
    "wide_early": ("first_pass_early", "forward_bin_wide", "inverse_sub"),
}

# layouts whose first pass runs while the window arrives, and the earliest offset tried for it
EARLY = ("early", "wide_early")
SLOT_AHEAD = 40

# sub-transforms whose blocks are wide, and the length of a wide block (None: the shortest)
WIDE_K0 = (0, 1, 2, 3)
WIDE_LENGTH = None

# the butterfly history that a paced column needs: its stages issue in pairs six cycles
# apart, so a later stage reads an output up to 14 cycles after it left
DEEP_HISTORY = 16


class WideBlockPlan(BlockPlan):
    # bin products on lanes 3 and up only, so lanes 0 to 2 and the butterfly are free in
    # every cycle of a block that issues no stage 2 or stage 3

    def __init__(self, lanes, length=None):
        if length is None:
            super().__init__(lanes)
            return
        self.lanes = lanes
        if length > HISTORY_LAST + 1 or not self._allocate(length):
            raise ScheduleError("the wide block of %d cycles does not fit the history at %d lanes" % (length, lanes))
        self._place_writes()

    def free_lanes(self, cycle):
        return list(range(TWIDDLE_LANES, self.lanes))

    def idle(self):
        # butterfly cycles of a block, counted from its first issue, that the block leaves free
        return list(range(schedule.BLOCK_ISSUES, self.length))


def op_forward_bin_wide(lanes, window, region, coef_set, keep, wide=None):
    # the streamed forward transform and bin stage, on wide blocks for the sub-transforms
    # in wide and on the five-cycle blocks of the streamed program for the others
    op = Operation("forward_bin_wide w%d" % window, "forward_bin")
    op.claim(0, ("start", "forward_bin"))
    wide = WIDE_K0 if wide is None else wide
    plans = [WideBlockPlan(lanes, WIDE_LENGTH) if k0 in wide else BlockPlan(lanes) for k0 in range(4)]
    ctx = {"window": window}

    def stage2(t, k0, pol, m):
        # column m of job (k0, pol) from the stage-1 words into its register block
        block = 16 * pol
        odd = k0 & 1
        tag = ("fsub", window, pol, k0)
        op.claim(t, "swap")
        keys = []
        for h in range(2):
            sram = (k0 & 1) ^ h
            source_tag = ("A", window, pol, k0, m, h)
            op.sp_read(t - SRAM_LATENCY, sram, region + 16 * pol + 4 * k0 + m, source_tag, ctx, ("w", pol, k0, m, h))
            op.read(t, ("cap", sram), source_tag, ctx, ("cap", pol, k0, m, h))
        for q in range(4):
            key = ("s2in", pol, k0, m, q)
            keys.append(key)
            op.compute(t, ctx, lambda cx, key=key, pol=pol, k0=k0, m=m, q=q: cx.__setitem__(key, cx[("cap", pol, k0, m, q >> 1)][q & 1]))
        exponents = None if k0 == 0 else [4 * b * k0 for b in range(1, 4)]
        op.butterfly(t, ctx, keys, exponents, MODE_FWD, 1, ("s2out", pol, k0, m))
        for k1 in range(4):
            entry = block + (4 * k1 + m if odd else 4 * m + k1)
            op.rf_write(t + BUTTERFLY_SPAN, k1, entry, (tag, "s2", k1, m), ctx,
                        lambda cx, pol=pol, k0=k0, m=m, k1=k1: cx[("s2out", pol, k0, m)][k1])

    def stage3(t, k0, pol, k1):
        # row k1 of job (k0, pol): x[k0 + 4 k1 + 16 q] for q = 0 to 3 into the history
        block = 16 * pol
        odd = k0 & 1
        tag = ("fsub", window, pol, k0)
        keys = []
        for c in range(4):
            entry = block + (4 * k1 + c if odd else 4 * c + k1)
            key = ("s3in", pol, k0, k1, c)
            keys.append(key)
            op.rf_read(t, c, entry, (tag, "s2", k1, c), ctx, key)
        exponents = None if k0 == 0 and k1 == 0 else [cc * (k0 + 4 * k1) for cc in range(1, 4)]
        op.butterfly(t, ctx, keys, exponents, MODE_FWD, 1, ("s3out", pol, k0, k1))

    # stage 2 of k0 = 0, then one block per row m: stage 2 column m of the next k0 for
    # x and y, then stage-3 row m of this k0 for x and y
    for pol in range(2):
        for m in range(4):
            stage2(SRAM_LATENCY + 4 * pol + m, 0, pol, m)
    rows = {}
    for k0 in range(4):
        for m in range(4):
            a = STREAM_START + sum(plans[j].length for j in range(k0)) * 4 + plans[k0].length * m
            if k0 < 3:
                stage2(a, k0 + 1, 0, m)
                stage2(a + 1, k0 + 1, 1, m)
            stage3(a + 2, k0, 0, m)
            stage3(a + 3, k0, 1, m)
            rows[(k0, m)] = a

    # bin products of each row: fold pairs k and k + 16 with k = k0 + 4 m
    loads = {}
    for (k0, m), a in sorted(rows.items(), key=lambda item: item[1]):
        issue = {0: a + 2, 1: a + 3}
        u0 = a + STREAM_PRODUCTS - STREAM_START
        plan = plans[k0]
        for hq, (first, last) in enumerate(plan.pairs):
            k = k0 + 4 * m + 16 * hq
            captured = op.coef_read(u0 + first - 3, "coefH", k, None if coef_set is None else ("H", coef_set), ctx, ("H", k))
            for cycle in range(first, last + 1):
                u = u0 + cycle
                op.read(u, ("cdist",), captured, ctx, ("Hd", k))
                for pol in range(2):
                    op.history(issue[pol], u)
                    op.compute(u, ctx, lambda cx, k=k, pol=pol, k0=k0, m=m, hq=hq: cx.__setitem__(
                        ("Xc", k, pol), (cx[("s3out", pol, k0, m)][hq], cx[("s3out", pol, k0, m)][hq + 2])))
                for lane in range(lanes):
                    slot = plan.slots.get((cycle, lane))
                    if slot is None:
                        continue
                    op.claim(u, ("lane", lane))
                    op.compute(u, ctx, lambda cx, k=k, p=slot[1]: cx.__setitem__(("q", k, p), bin_product(cx, k, p)))
                op.claim(u, "bin_ctl")
            op.claim(u0 + last + LANE_LATENCY, "fold")
            op.compute(u0 + last + LANE_LATENCY, ctx, lambda cx, k=k: cx.__setitem__(("Z", k), fold_sum(cx, k)))
            # radix-2 registers: pairs n and n + 4 kept, (Z[n], Z[n + 16]) and (Z[n + 4], Z[n + 20])
            # into the low and high words of the group's bank
            load = u0 + last + LANE_LATENCY + 1
            loads[(k0, m, hq)] = load
            group = (window, k0, m // 2)
            op.claim(load, "fold_load")
            if hq == 0:
                op.write(load, ("fold", "kept"), group + (m % 2,), ctx, None)
            else:
                op.read(load, ("fold", "kept"), group + (m % 2,), ctx, ("kept", k0, m))
                op.write(load, ("fold", "low" if m % 2 == 0 else "high", (m // 2) % 2), group, ctx, None)

        # the spectra of an adapting window are kept for its gradients, in place of its
        # stage-1 words
        if keep:
            for pol, w in ((0, a + plan.keep[0]), (1, a + plan.keep[1])):
                op.history(issue[pol], w)
                for half in range(2):
                    k = k0 + 4 * m + 16 * half
                    op.sp_write(w, half ^ pol, region + 16 * pol + 4 * k0 + m, ("X", window, pol, k), ctx,
                                lambda cx, pol=pol, k0=k0, m=m, half=half: (cx[("s3out", pol, k0, m)][half],
                                                                             cx[("s3out", pol, k0, m)][half + 2]))

    # registered radix-2 of (Z[n], Z[n + 16]) for n and n + 4, written after the group's last load
    for k0 in range(4):
        for h in range(2):
            a = rows[(k0, 2 * h)]
            plan = plans[k0]
            last_load = loads[(k0, 2 * h + 1, 1)]
            n = 8 * h + k0
            words = [n, n + 16, n + 4, n + 20]
            for pol in range(2):
                w = a + plan.writes[pol]
                for word in ("low", "high"):
                    op.read(w, ("fold", word, h), (window, k0, h), ctx, ("r2", word, k0, h))
                for half in range(2):
                    op.sp_write(w, half ^ h, REGION_ZFOLD + 8 * pol + 4 * half + k0, ("Z", window, pol, half, k0, h), ctx,
                                lambda cx, pol=pol, half=half, words=words: (radix2(cx, words[0], words[1], pol, half),
                                                                              radix2(cx, words[2], words[3], pol, half)))
    return op


def deep_history(op, issue, use):
    depth = use - (issue + BUTTERFLY_SPAN)
    if depth < 0 or depth >= DEEP_HISTORY:
        raise ScheduleError("%s: butterfly output used %d cycles after it left" % (op.name, depth))


# issue cycles of a paced column, two per free pair of a six-cycle block; each stage reads
# the one before from the deep history
PACED_ISSUES = {
    "inverse2": (2, 3, 8, 9),
    "inverse3": (14, 15, 20, 21),
    "forward1": (26, 27, 32, 33),
    "forward2": (38, 39, 44, 45),
}
# park cycles of the four forward stage-2 outputs, which leave in cycles 43, 44, 49 and 50;
# the first choice lands in cycles of a block whose spectrum ports are free outside the
# adapting window
PACED_PARKS = [(43, 48, 49, 54), (43, 46, 49, 52), (43, 47, 49, 53)]


def op_column_paced(period, filt, length, k0, mu=0, tail_tag=None, parks=PACED_PARKS[0], issues=PACED_ISSUES):
    # the fused column job with its 16 butterfly issues in pairs, so that it fits the free
    # cycles of the wide blocks; same arithmetic as the compact column
    op = Operation("column p%d f%d c%d" % (period, filt, k0), "column")
    op.claim(0, ("start", "column"))
    ctx = {}
    c = k0
    inverse2 = issues["inverse2"]
    inverse3 = issues["inverse3"]
    forward1 = issues["forward1"]
    forward2 = issues["forward2"]

    # inverse stage 2 from the gradient words
    for m in range(4):
        t = inverse2[m]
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

    # inverse stage 3
    for k1 in range(4):
        t = inverse3[k1]
        keys = []
        for m in range(4):
            deep_history(op, inverse2[m], t)
            key = ("s3in", k1, m)
            keys.append(key)
            op.compute(t, ctx, lambda cx, key=key, k1=k1, m=m: cx.__setitem__(key, cx[("s2out", m)][k1]))
        exponents = None if k0 == 0 and k1 == 0 else [cc * (k0 + 4 * k1) for cc in range(1, 4)]
        op.butterfly(t, ctx, keys, exponents, MODE_INV, 0, ("s3out", k1))

    # forward stage 1 with the lag mask and the tail
    for b in range(4):
        t = forward1[b]
        tail_read(op, t - 1, period, k0 + 4 * b, tail_tag, ctx, ("tail", b))
        for bank in range(2):
            op.compute(t - 1, ctx, lambda cx, b=b, bank=bank: cx.__setitem__(
                ("tail_scaled", b, bank), scaled_tail(cx[("tail", b, bank)], filt, mu)))
        deep_history(op, inverse3[b], t)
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

    # forward stage 2 of column c and its parked words
    for k0f in range(4):
        t = forward2[k0f]
        keys = []
        for b in range(4):
            deep_history(op, forward1[b], t)
            key = ("f2in", k0f, b)
            keys.append(key)
            op.compute(t, ctx, lambda cx, key=key, k0f=k0f, b=b: cx.__setitem__(key, cx[("s1out", b)][k0f]))
        exponents = None if k0f == 0 else [4 * b * k0f for b in range(1, 4)]
        op.butterfly(t, ctx, keys, exponents, MODE_FWD, 1, ("f2out", k0f))
        w = parks[k0f]
        deep_history(op, t, w)
        for h in range(2):
            op.sp_write(w, parked_sram(c, h), PARKED + word_address(filt, k0f, c), ("CB", period, filt, k0f, c, h), ctx,
                        lambda cx, k0f=k0f, h=h: (cx[("f2out", k0f)][2 * h], cx[("f2out", k0f)][2 * h + 1]))
    return op


COLUMN_VARIANTS = schedule_fused.COLUMN_VARIANTS + [("paced", parks) for parks in PACED_PARKS]
# forward depths and park depths of a compact column in the gaps of the inverse
GAP_VARIANTS = [(4, 5), (5, 5), (4, 1), (4, 3)]


def variants(job, layout="wide"):
    kind = job[0] if isinstance(job, tuple) else job
    if kind == "column":
        return COLUMN_VARIANTS + (GAP_VARIANTS if layout == "gapped" else [])
    return schedule_fused.variants(job)


def build(job, ctx, variant=None):
    kind = job[0] if isinstance(job, tuple) else job
    if kind == "forward_bin_wide":
        w = ctx.window
        return op_forward_bin_wide(ctx.lanes, w, schedule.REGION_WINDOW[1] if w % 8 == 0 else schedule.REGION_WINDOW[0],
                                   ctx.coef_set, w % 8 == 0)
    if kind == "first_pass_early":
        w = ctx.window
        return op_first_pass_early(ctx.lanes, w, w % 2, schedule.REGION_WINDOW[1] if w % 8 == 0 else schedule.REGION_WINDOW[0])
    if kind == "inverse_gapped":
        return op_inverse_gapped(ctx.window)
    if kind == "column" and variant is not None and variant[0] == "paced":
        return op_column_paced(ctx.period, job[1], ctx.length, job[2], ctx.config[0], ctx.tail_tag, variant[1])
    return schedule_fused.build(job, ctx, variant)


def initial_state():
    return schedule_fused.initial_state()


def op_first_pass_early(lanes, window, bank, region):
    # the first pass with the groups of h = 0 ahead of those of h = 1, so that it can start
    # 17 cycles before the slot, as the samples arrive; the first group waits for sample 52
    op = Operation("first_pass_early w%d" % window, "first")
    op.claim(0, ("start", "first"))
    for group in range(8):
        h, c = divmod(group, 4)
        ctx = {}
        for r in range(4):
            t = 4 * group + r
            pol = r & 1
            b = 2 * h + (r >> 1)
            n = 4 * b + c
            if pol == 0:
                for index, word in enumerate((n, 16 + n)):
                    a = t - 3 + index
                    op.claim(a, "ib_rd")
                    op.read(a, ("ib", 32 * bank + word), ("win", window), ctx, ("ibw", b, index))
            keys = []
            for q in range(4):
                key = ("opnd", pol, b, q)
                keys.append(key)
                op.compute(t, ctx, lambda cx, key=key, b=b, q=q, pol=pol: cx.__setitem__(key, cx[("ibw", b, q >> 1)][pol][q & 1]))
            op.butterfly(t, ctx, keys, None, MODE_FWD, 0, ("out", pol, b))

        # words (k0, c, h) hold stage-1 outputs of b = 2h and 2h + 1
        for pol in range(2):
            for pair in range(2):
                w = 4 * group + 8 + 2 * pol + pair
                for k0 in (2 * pair, 2 * pair + 1):
                    sram = (k0 & 1) ^ h
                    address = region + 16 * pol + 4 * k0 + c
                    op.history(4 * group + pol, w)
                    op.history(4 * group + 2 + pol, w)
                    tag = ("A", window, pol, k0, c, h)
                    op.sp_write(w, sram, address, tag, ctx,
                                lambda cx, pol=pol, k0=k0, h=h: (cx[("out", pol, 2 * h)][k0], cx[("out", pol, 2 * h + 1)][k0]))
    return op


def op_capture_arrival(window, samples=None):
    # each input buffer word written when its later sample arrives, sample i in cycle i
    # of the window (word j holds samples j and j + 16, word 16 + j samples 32 + j and 48 + j)
    op = Operation("capture w%d" % window, "capture")
    bank = window % 2
    for j in range(32):
        value = None
        if samples is not None:
            value = []
            for pol in range(2):
                value.append([tuple(int(v) for v in samples[pol][(j % 16) + 16 * half + 32 * (j // 16)]) for half in range(2)])
        op.write(j + 16 if j < 16 else j + 32, ("ib", 32 * bank + j), ("win", window), {}, lambda cx, value=value: value)
    return op


def add_capture(timeline, program, window, slot_start, samples=None):
    if program.structure in EARLY:
        timeline.add(slot_start - schedule.SLOT_DELAY - 63, op_capture_arrival(window, samples), check=False)
    else:
        timeline.add(schedule.capture_cycle(slot_start), schedule.op_capture(window, samples), check=False)


# stage-2 and stage-3 issues of the four inverse sub-transforms; a compact column fits the
# gaps with its bursts at -2, 6, 18 and 26 (depth 4) and again 32 cycles later
GAPPED_INVERSE = [(4, 16), (12, 24), (36, 48), (44, 56)]


def op_inverse_gapped(window):
    # the inverse sub-transforms of the streamed program at the issue cycles above, in
    # register block 0 as before: each stage 2 writes exactly the entries that the stage 3
    # before it has read, as when the jobs are eight cycles apart
    op = Operation("inverse_gapped w%d" % window, "sub")
    for j, (second, third) in enumerate(GAPPED_INVERSE):
        pol, k0 = divmod(j, 2)
        odd = j & 1
        tag = ("isub", window, pol, k0)
        source = schedule.REGION_ZFOLD + 8 * pol
        op.claim(second, ("start", "transform"))
        ctx = {}
        for c in range(4):
            t = second + c
            op.claim(t, "swap")
            for h in range(2):
                sram = (k0 & 1) ^ h
                op.sp_read(t - SRAM_LATENCY, sram, source + 4 * k0 + c, ("Z", window, pol, k0, c, h), ctx, ("w", c, h))
            keys = []
            for q in range(4):
                key = ("s2in", c, q)
                keys.append(key)
                sram = (k0 & 1) ^ (q >> 1)
                op.read(t, ("cap", sram), ("Z", window, pol, k0, c, q >> 1), ctx, ("cap", c, q >> 1))
                op.compute(t, ctx, lambda cx, key=key, c=c, q=q: cx.__setitem__(key, cx[("cap", c, q >> 1)][q & 1]))
            exponents = None if k0 == 0 else [8 * b * k0 for b in range(1, 4)]
            op.butterfly(t, ctx, keys, exponents, MODE_INV, 1, ("s2out", c))
            for k1 in range(4):
                entry = 4 * k1 + c if odd else 4 * c + k1
                op.rf_write(t + BUTTERFLY_SPAN, k1, entry, (tag, "s2", k1, c), ctx, lambda cx, c=c, k1=k1: cx[("s2out", c)][k1])
        sink = schedule.sink_symbols(window, pol)
        for k1 in range(4):
            t = third + k1
            keys = []
            for c in range(4):
                entry = 4 * k1 + c if odd else 4 * c + k1
                key = ("s3in", k1, c)
                keys.append(key)
                op.rf_read(t, c, entry, (tag, "s2", k1, c), ctx, key)
            exponents = None if k0 == 0 and k1 == 0 else [2 * cc * (k0 + 2 * k1) for cc in range(1, 4)]
            op.butterfly(t, ctx, keys, exponents, MODE_INV, 1, ("s3out", k1))
            sink(op, t, ctx, k0, k1)
    return op


def symbol_latency(lanes, name, offset):
    # last sample to last symbol on the port, for a slot that starts on time
    op = build(name, Context(lanes, 1, 0))
    symbols = {}
    for at, _, kind, payload in op.events:
        if kind == "write" and payload[0][0] == "sym":
            tag = payload[1]
            symbols[(tag[1], tag[2], tag[3])] = (offset + at, None)
    return schedule.emission(symbols, 1)[-1] + schedule.SLOT_DELAY


class FilteringProgram(schedule.Program):

    def slot_length(self):
        # counted from the first operation, so that a late window's first pass, which runs
        # ahead of its slot, starts only once the previous slot has ended
        lead = max(0, -min(self.filtering.values() or [0]))
        return super().slot_length() + lead


class FilteringScheduler(schedule_fused.FusedScheduler):
    # the fused adaptation beside a filtering path that leaves butterfly cycles to the
    # column jobs

    def __init__(self, lanes, period, periods=2, strategy=None, log=None, layout="wide"):
        super().__init__(lanes, period, periods, strategy=strategy, log=log, structure="streamed")
        self.program = FilteringProgram(lanes, period, "streamed")
        self.program.operations = LAYOUTS[layout]
        self.program.structure = layout
        if layout in EARLY:
            self.timeline = schedule.Timeline()
            self.timeline.initial = initial_state()
            for slot in range(self.slots):
                add_capture(self.timeline, self.program, slot, slot * period)

    def place_filtering(self):
        program = self.program
        low = -SLOT_AHEAD if program.structure in EARLY else 0
        for name in program.operations:
            copies = [(s * self.period, build(name, self.context(s, placing=True))) for s in range(self.slots)]
            program.lengths[name] = copies[0][1].last + 1
            start = self.place(name, copies, low, self.period)
            if start is None:
                raise ScheduleError("no place for %s (refused by %s)" % (name, self.refused_by(name)))
            program.filtering[name] = start
            low = start
        inverse = program.operations[2]
        self.base = symbol_latency(self.lanes, inverse, program.filtering[inverse])
        self.wait = schedule_overlap.LATENCY_LIMIT - self.base
        if self.wait < 0:
            raise ScheduleError("latency %d cycles at the shortest spacing" % self.base)
        self.empty_start = max(0, self.period - self.wait)

    def bin_reads(self):
        order = {}
        reader = self.program.operations[1]
        for offset, _, kind, payload in build(reader, self.context(0)).events:
            if kind == "read" and payload[0][0] == "coefH":
                order[payload[0][1]] = self.program.filtering[reader] + offset
        return order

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
                                     for p in range(self.periods)]) for variant in variants(job, self.program.structure)]
            program.lengths[job] = max(copies[0][1].last for _, copies in built[job]) + 1
            self.profiles[job] = schedule_fused.access_profile(built[job][0][1][0][1])
        predecessors = schedule_overlap.dependencies(jobs, self.profiles)
        remaining = schedule_overlap.critical_paths(jobs, predecessors, program.lengths)
        earliest = {}
        waiting = list(jobs)
        while waiting:
            ready = [job for job in waiting if all(other in program.adaptation for other in predecessors[job])]
            for job in ready:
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
            program.adaptation[job] = start
            program.variants[job] = variant
            program.lengths[job] = copies[0][1].last + 1
            self.profiles[job] = schedule_fused.access_profile(copies[0][1])
            self.starts.add(start)
            waiting.remove(job)
            for other in waiting:
                earliest.pop(other, None)

    def rebuild(self, program, periods=None):
        timeline = schedule.Timeline()
        timeline.initial = initial_state()
        periods = self.periods if periods is None else periods
        for s in range(8 * periods + 1):
            add_capture(timeline, program, s, s * self.period)
            for name in program.operations:
                timeline.add(s * self.period + program.filtering[name], build(name, self.context(s)), check=False)
        for p in range(periods):
            for job, start in program.adaptation.items():
                timeline.add(8 * p * self.period + start, build(job, self.context(8 * p), program.variants.get(job)), check=False)
        return timeline


# data run against the reference model

def simulate(program, windows, config, starts=None, chunks=None):
    # as the fused data run, with the slot starts of late windows and the slots without a
    # window that run chunk c of period p, by (p, c)
    lanes = program.lanes
    period = program.period
    count = len(windows)
    if starts is None:
        starts = [s * period for s in range(count)]
    timeline = schedule.Timeline()
    timeline.initial = schedule_fused.with_tail_halves(schedule.initial_data())
    lengths = {0: schedule.reference.MAX_LENGTH}
    for s in range(count):
        add_capture(timeline, program, s, starts[s], [windows[s][0], windows[s][1]])
        ctx = Context(lanes, s, s // 8, config, lengths, "streamed")
        for name in program.operations:
            timeline.add(starts[s] + program.filtering[name], build(name, ctx), check=False)
    for p in range((count + 7) // 8):
        ctx = Context(lanes, 8 * p, p, config, lengths, "streamed")
        ctx.sweep = {"threshold": config[2], "lengths": lengths, "period": p}
        for job, start in sorted(program.adaptation.items(), key=lambda item: item[1]):
            chunk, offset = divmod(start, period)
            slot = 8 * p + chunk
            if slot >= count:
                raise ScheduleError("period %d needs window %d" % (p, slot))
            origin, low = (chunks or {}).get((p, chunk), (starts[slot], 0))
            if offset >= low:
                timeline.add(origin + offset, build(job, ctx, program.variants.get(job)), check=False)
    symbols = {}
    state = timeline.run(data=True, record=symbols)
    return state, symbols, lengths


def compare(program, windows, config, starts=None, chunks=None):
    engine = schedule.reference.Engine()
    engine.core_reset(config)
    expected = [engine.window(x, y) for x, y in windows]
    state, symbols, lengths = simulate(program, windows, config, starts, chunks)
    problems = []
    for w, ref_symbols in enumerate(expected):
        got = []
        for m in range(16):
            x = symbols[(w, 0, m)][1]
            y = symbols[(w, 1, m)][1]
            got.append((x[0], x[1], y[0], y[1]))
        bad = [m for m in range(16) if got[m] != ref_symbols[m]]
        if bad:
            problems.append("window %d: symbols %s differ (first %r, model %r)" % (w, bad, got[bad[0]], ref_symbols[bad[0]]))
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
    periods = len(windows) // 8
    if lengths.get(periods) != engine.L:
        problems.append("active length %r, model %r" % (lengths.get(periods), engine.L))
    return problems, symbols


def check_late(program, windows, config):
    # the data run again with late windows and with slots without a window
    problems = []
    for name, starts, chunks in schedule_interleave.arrangements(program, len(windows)):
        try:
            found, _ = compare(program, windows, config, starts, chunks)
        except ScheduleError as error:
            found = [str(error)]
        problems += ["%s: %s" % (name, problem) for problem in found]
    return problems


def arrange(scheduler, program, starts, chunks=None):
    # the program at the given slot starts, tags only
    timeline = schedule.Timeline()
    timeline.initial = initial_state()
    for s, start in enumerate(starts):
        add_capture(timeline, program, s, start)
        for name in program.operations:
            timeline.add(start + program.filtering[name], build(name, scheduler.context(s)), check=False)
    period = program.period
    for p in range(len(starts) // 8 or 1):
        for job, at in program.adaptation.items():
            chunk, offset = divmod(at, period)
            slot = 8 * p + chunk
            if slot < len(starts):
                origin, low = (chunks or {}).get((p, chunk), (starts[slot], 0))
                if offset >= low:
                    timeline.add(origin + offset, build(job, scheduler.context(8 * p), program.variants.get(job)), check=False)
    return timeline


def check_late_order(scheduler, program, count=17):
    problems = []
    for name, starts, chunks in schedule_interleave.arrangements(program, count):
        try:
            arrange(scheduler, program, starts, chunks).run()
        except ScheduleError as error:
            problems.append("%s: %s" % (name, error))
    return problems


def schedule_program(lanes, period, strategy, layout="wide"):
    scheduler = FilteringScheduler(lanes, period, strategy=strategy, layout=layout)
    program = scheduler.schedule()
    schedule_interleave.check_latency(scheduler, program)
    problems = check_late_order(scheduler, program)
    if problems:
        raise ScheduleError(problems[0])
    return scheduler, program


def paced_in_forward(program):
    # paced columns that start inside the wide forward transform of their slot
    reader = program.operations[1]
    low = program.filtering[reader]
    high = low + program.lengths[reader]
    return sorted(job for job, start in program.adaptation.items()
                  if program.variants.get(job) and program.variants[job][0] == "paced" and low <= start % program.period < high)


def columns_in_path(program):
    # column jobs that start inside the forward transform or the inverse of their slot
    period = program.period
    inside = []
    for name in program.operations[1:]:
        low = program.filtering[name]
        high = low + program.lengths[name]
        inside += [job for job, start in program.adaptation.items() if job[0] == "column" and low <= start % period < high]
    return sorted(inside)


def describe(program):
    if program.structure == "gapped":
        return "inverse with gaps for columns"
    if program.structure == "early":
        return "first pass with the arrival"
    length = WideBlockPlan(program.lanes, WIDE_LENGTH).length
    early = ", first pass with the arrival" if program.structure in EARLY else ""
    return "wide blocks of %d cycles for k0 in %s%s" % (length, ", ".join(str(k0) for k0 in WIDE_K0), early)


def report(lanes, period, strategy, check=False, out=sys.stdout, layout="wide"):
    scheduler, program = schedule_program(lanes, period, strategy, layout)
    numbers = schedule_overlap.figures(scheduler, program)
    paced = [job for job, variant in program.variants.items() if variant and variant[0] == "paced"]
    print("lanes %d" % lanes, file=out)
    print("structure %s, fused constraint" % describe(program), file=out)
    print("placement: %s" % strategy["name"], file=out)
    print("window period %d cycles" % period, file=out)
    print("slot length %d cycles" % numbers["length"], file=out)
    print("a slot without a window starts its count at %d" % numbers["empty_start"], file=out)
    print("latency %d cycles at the shortest spacing and for an isolated window" % numbers["shortest"], file=out)
    print("latency %d cycles at most for a window that waits for the previous slot to end" % numbers["late"], file=out)
    print("latency %d cycles at most for a window that waits for a slot without a window" % numbers["behind_empty"], file=out)
    print("filtering program (offset in the slot):", file=out)
    for name in program.operations:
        print("  %4d  %s (%d cycles)" % (program.filtering[name], name, program.lengths[name]), file=out)
    print("paced columns: %d of 16, %d of them inside the forward transform" % (len(paced), len(paced_in_forward(program))), file=out)
    print("columns inside the filtering path: %d of 16" % len(columns_in_path(program)), file=out)
    print("adaptation program (chunk, offset, job, variant):", file=out)
    for job, start in sorted(program.adaptation.items(), key=lambda item: item[1]):
        variant = program.variants.get(job)
        print("  %d %4d  %s%s" % (start // period, start % period, job_name(job), "" if variant is None else " %s" % (variant,)),
              file=out)
    print("busy cycles per window and utilization:", file=out)
    for name, count, share in schedule.utilization(program, scheduler.timeline):
        print("  %-16s %6.1f  %5.1f%%" % (name, count, 100.0 * share), file=out)
    if check:
        windows = schedule.test_windows(16)
        config = (3000, 30000, 200)
        problems, _ = compare(program, windows, config)
        if problems:
            for problem in problems[:10]:
                print("MISMATCH %s" % problem, file=out)
            raise ScheduleError("%d mismatches against the reference model" % len(problems))
        print("data: 16 windows, two adapting periods, bit-exact against the reference model", file=out)
        problems = check_late(program, windows, config)
        if problems:
            for problem in problems[:10]:
                print("MISMATCH %s" % problem, file=out)
            raise ScheduleError("%d mismatches at late spacings or behind slots without a window" % len(problems))
        print("data: the same windows with late slots and slots without a window from count %d, bit-exact"
              % numbers["empty_start"], file=out)
    return scheduler, program


def search(lanes, low, high, out=sys.stdout, layout="wide"):
    # downward, every placement order at every period; the smallest that places is kept
    found = None
    for period in range(high, low - 1, -1):
        for index, strategy in enumerate(schedule_fused.STRATEGIES):
            try:
                schedule_program(lanes, period, strategy, layout)
            except ScheduleError as error:
                print("lanes %d period %d, %s: %s" % (lanes, period, strategy["name"], error), file=out, flush=True)
                continue
            print("lanes %d period %d, %s: scheduled" % (lanes, period, strategy["name"]), file=out, flush=True)
            found = (period, index)
            break
    return found


# smallest period found at six lanes and the placement order that gave it
PERIODS = {6: (302, 1)}


def main(argv=None):
    parser = argparse.ArgumentParser(description="fused adaptation beside a forward transform of wide blocks")
    parser.add_argument("--lanes", type=int, default=6, choices=(5, 6))
    parser.add_argument("--period", type=int)
    parser.add_argument("--strategy", type=int, help="index of the placement order, else the first that places")
    parser.add_argument("--check", action="store_true", help="also move the data and compare with the reference model")
    parser.add_argument("--search", nargs=2, type=int, metavar=("LOW", "HIGH"))
    parser.add_argument("--layout", choices=sorted(LAYOUTS), default="wide")
    parser.add_argument("--block", type=int, help="length of a wide block, else the shortest that fits")
    parser.add_argument("--wide", default="0123", help="sub-transforms (k0) on wide blocks, the others on five-cycle blocks")
    args = parser.parse_args(argv)
    global WIDE_K0, WIDE_LENGTH
    WIDE_K0 = tuple(int(k0) for k0 in args.wide)
    WIDE_LENGTH = args.block
    custom = args.layout != "wide" or args.block is not None or args.wide != "0123"
    try:
        if args.search:
            found = search(args.lanes, *args.search, layout=args.layout)
            if found is None:
                print("lanes %d: no period of the range places" % args.lanes)
                return 1
            print("lanes %d: smallest period %d (%s)" % (args.lanes, found[0], schedule_fused.STRATEGIES[found[1]]["name"]))
            return 0
        if args.period is None and (custom or args.lanes not in PERIODS):
            print("SCHEDULE FAIL no period found for this filtering path at %d lanes" % args.lanes)
            return 1
        period, index = (args.period, args.strategy) if args.period is not None else PERIODS[args.lanes]
    except ScheduleError as error:
        print("SCHEDULE FAIL %s" % error)
        return 1
    strategies = schedule_fused.STRATEGIES if index is None else [schedule_fused.STRATEGIES[index]]
    for strategy in strategies:
        try:
            report(args.lanes, period, strategy, check=args.check, layout=args.layout)
            return 0
        except ScheduleError as error:
            print("SCHEDULE FAIL %s: %s" % (strategy["name"], error))
    return 1


if __name__ == "__main__":
    sys.exit(main())
