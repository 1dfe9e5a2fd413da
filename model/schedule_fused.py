import argparse
import sys

from model import arith, schedule, schedule_overlap
from model.schedule import (
    BUTTERFLY_SPAN,
    LANE_LATENCY,
    MODE_FWD,
    MODE_INV,
    REGION_ERROR,
    REGION_ESPECTRUM,
    REGION_SCRATCH,
    REGION_WINDOW,
    SRAM_LATENCY,
    Context,
    Operation,
    ScheduleError,
    accumulate,
    in_window,
    job_name,
    lane_mul,
    lane_scale,
    lane_square,
    scaled_tail,
)

# a column job reads the gradient words from cycle 0, and every later stage takes its
# operands from the butterfly history
INVERSE_STAGE2 = SRAM_LATENCY
INVERSE_STAGE3 = INVERSE_STAGE2 + 8

# the gradient products leave the twiddle lanes and the step lane free
GRADIENT_LANES = (3, 4)

# the placement may choose, per job, the history depth at which a column takes its
# stage-1 and park operands, and the two cycles in which a gradient group writes its
# words; the first entry is the default
COLUMN_VARIANTS = [(7, 1), (7, 3), (5, 1), (3, 1), (3, 3), (0, 1)]
GRADIENT_STAGE1 = 8
GRADIENT_VARIANTS = [(17, 19), (15, 17), (16, 18), (18, 20), (15, 19), (16, 20)]

# a row pair drains four coefficient words, one every two cycles
PAIR_STRIDE = 8
PARKED = REGION_ERROR


def parked_sram(c, h):
    return (c & 1) ^ h


def word_address(filt, k0, c):
    # the gradient and parked words of odd filters are transposed, so that the next
    # filter's gradient group c and column c overwrite only the words that this filter's
    # column c and row job c have read
    return 4 * c + k0 if filt % 2 else 4 * k0 + c


def tail_read(op, offset, period, entry, tag, ctx, key):
    # both banks of one entry, from the half that the previous period wrote
    for bank in range(2):
        op.claim(offset, ("tail", bank))
        op.read(offset, ("tail", (period - 1) % 2, bank, entry), tag, ctx, key + (bank,))


def tail_write(op, offset, period, bank, entry, ctx, function):
    op.claim(offset, ("tail", bank))
    op.write(offset, ("tail", period % 2, bank, entry), ("T", period), ctx, function)


def op_energy(lanes, period, filt, k0, tags, sweep):
    # energy sub-transform k0: stage 2 from the energy pass words, stage 3 in a register
    # block, lags 32 to 63 into this period's half of the tail store and the energies of
    # lags 0 to 31 into the active words
    op = Operation("energy p%d f%d j%d" % (period, filt, k0), "drain")
    op.claim(0, ("start", "drain"))
    block = 16 * (k0 & 1)
    ctx = {}
    tag = ("energy", period, filt, k0)
    for m in range(4):
        t = m
        op.claim(t, "swap")
        keys = []
        for h in range(2):
            sram = (k0 & 1) ^ h
            source_tag = ("NA", period, k0, m, h)
            op.sp_read(t - SRAM_LATENCY, sram, REGION_ESPECTRUM + 4 * k0 + m, source_tag, ctx, ("w", m, h))
            op.read(t, ("cap", sram), source_tag, ctx, ("cap", m, h))
        for q in range(4):
            key = ("s2in", m, q)
            keys.append(key)
            op.compute(t, ctx, lambda cx, key=key, m=m, q=q: cx.__setitem__(key, cx[("cap", m, q >> 1)][q & 1]))
        exponents = None if k0 == 0 else [4 * b * k0 for b in range(1, 4)]
        op.butterfly(t, ctx, keys, exponents, MODE_INV, 2, ("s2out", m))
        for k1 in range(4):
            op.rf_write(t + BUTTERFLY_SPAN, k1, block + 4 * m + k1, (tag, "s2", k1, m), ctx,
                        lambda cx, m=m, k1=k1: cx[("s2out", m)][k1])
    for m in range(4):
        t = 9 + m
        keys = []
        for c in range(4):
            op.rf_read(t, c, block + 4 * c + m, (tag, "s2", m, c), ctx, ("s3in", m, c))
            keys.append(("s3in", m, c))
        exponents = None if k0 == 0 and m == 0 else [cc * (k0 + 4 * m) for cc in range(1, 4)]
        op.butterfly(t, ctx, keys, exponents, MODE_INV, 2, ("s3out", m))
        for q in range(4):
            op.rf_write(t + BUTTERFLY_SPAN, q, block + 4 * q + m, (tag, "s3", m, q), ctx,
                        lambda cx, m=m, q=q: cx[("s3out", m)][q])

    # lags 32 + e and 48 + e into both banks at once, through read ports 4 and 5
    for m in range(4):
        t = 18 + m
        for half in range(2):
            i = m + 4 * half
            op.rf_read(t, 4 + half, block + 8 + 4 * half + m, (tag, "s3", m, 2 + half), ctx, ("t", i))
            tail_write(op, t, period, half, k0 + 4 * m, ctx, lambda cx, i=i: (filt, cx[("t", i)]))

    # energies through read port 7 and the last lane
    for i in range(8):
        m, e = divmod(i, 2)
        r = 17 + 2 * i
        lag = k0 + 4 * m + 16 * e
        op.rf_read(r - 1, 7, block + 4 * e + m, (tag, "s3", m, e), ctx, ("h", lag))
        op.claim(r - 1, ("lane", lanes - 1))
        op.compute(r - 1, ctx, lambda cx, lag=lag: cx.__setitem__(("En", lag), lane_square(cx[("h", lag)], 0, 6, True)[0]))
        op.claim(r, "coef")
        op.read(r, ("coefH", lag), tags["H"], ctx, ("Hw", lag))
        op.read(r, ("coefE", lag), tags["E_old"], ctx, ("Ew", lag))
        op.write(r + 1, ("ccap",), None, ctx, None)
        op.write(r + 2, ("cdist",), None, ctx, None)
        op.claim(r + 2, "coef_din")
        op.claim(r + 3, "coef")
        op.write(r + 3, ("coefH", lag), tags["H"], ctx, lambda cx, lag=lag: cx[("Hw", lag)])
        op.rmw(schedule.ACTIVE_BASE + lag, r, r + 3)
        op.write(r + 3, ("coefE", lag), tags["E_new"], ctx, lambda cx, lag=lag: schedule.energy_update(cx, lag, filt, sweep))
    op.lag_energy = sweep
    return op


def op_column(period, filt, length, k0, mu=0, tail_tag=None, variant=None):
    # inverse sub-transform k0 of the constraint, its lag mask, and the forward stages 1
    # and 2 of column c = k0, all through the butterfly history; no register-file entry
    op = Operation("column p%d f%d c%d" % (period, filt, k0), "column")
    op.claim(0, ("start", "column"))
    ctx = {}
    c = k0
    depth, park_depth = variant or COLUMN_VARIANTS[0]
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

    # inverse stage 3, row k1 from output k1 of the four stage-2 issues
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

    # forward stage 1, b = k1: lags k0 + 4 k1 + 16 a, masked below 32 and the tail above
    for b in range(4):
        t = forward1 + b
        tail_read(op, t - 1, period, k0 + 4 * b, tail_tag, ctx, ("tail", b))
        for bank in range(2):
            op.compute(t - 1, ctx, lambda cx, b=b, bank=bank: cx.__setitem__(
                ("tail_scaled", b, bank), scaled_tail(cx[("tail", b, bank)], filt, mu)))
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

    # forward stage 2 of column c for each k0 of the forward transform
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

        # a whole word per memory: rows 2h and 2h + 1 of (k0f, c)
        w = park + k0f
        op.history(t, w)
        for h in range(2):
            op.sp_write(w, parked_sram(c, h), PARKED + word_address(filt, k0f, c), ("CB", period, filt, k0f, c, h), ctx,
                        lambda cx, k0f=k0f, h=h: (cx[("f2out", k0f)][2 * h], cx[("f2out", k0f)][2 * h + 1]))
    return op


def op_row_step(lanes, period, filt, k0f, mu, tags):
    # forward stage 3 of sub-transform k0f from the parked words, rows in pairs, each row
    # drained by the last lane into two read-modify-writes of accumulator words
    op = Operation("row_step p%d f%d j%d" % (period, filt, k0f), "row_step")
    op.claim(0, ("start", "row_step"))
    ctx = {}
    for h in range(2):
        # columns 0 and 1 go on to the hold registers, 2 and 3 stay in the capture registers
        r = PAIR_STRIDE * h
        for c in range(4):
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
                op.read(t, ("hold" if c < 2 else "cap", sram), ("CB", period, filt, k0f, c, h), ctx, ("word", k1, c))
                op.compute(t, ctx, lambda cx, key=key, k1=k1, c=c, half=half: cx.__setitem__(key, cx[("word", k1, c)][half]))
            exponents = None if k0f == 0 and k1 == 0 else [cc * (k0f + 4 * k1) for cc in range(1, 4)]
            op.butterfly(t, ctx, keys, exponents, MODE_FWD, 1, ("s3out", k1))

            # bins k and k + 32 of words k = k0f + 4 k1 and k + 16 on the last lane, one
            # word every two cycles as the coefficient port allows
            for e in range(2):
                k = k0f + 4 * k1 + 16 * e
                a = r + SRAM_LATENCY + 1 + BUTTERFLY_SPAN + 2 + 4 * half + 2 * e
                for q, u in ((e, a - 2), (e + 2, a - 1)):
                    op.history(t, u)
                    op.claim(u, ("lane", lanes - 1))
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


def op_gradient(period, filt, region, group, product_lanes=GRADIENT_LANES, variant=None):
    # gradient E_i conj(X_j) of b = h and h + 2 on two lanes outside the twiddle lanes into
    # register entries 16 to 23, then stage 1 of the inverse transform into the gradient
    # words; the two error words sit in different memories, so one cycle reads both
    op = Operation("gradient p%d f%d g%d" % (period, filt, group), "gradient")
    op.claim(0, ("start", "gradient"))
    out_pol, in_pol = divmod(filt, 2)
    kept = REGION_WINDOW[1]
    c, h = divmod(group, 2)
    ctx = {}
    for second in range(2):
        b = h + 2 * second
        n = 4 * b + c
        e_sram = second ^ out_pol
        e_tag = ("E", period, out_pol, n % 8 + 8 * second)
        op.sp_read(0, e_sram, REGION_ESPECTRUM + 8 * out_pol + n % 8, e_tag, ctx, ("E", b))
        op.read(SRAM_LATENCY, ("cap", e_sram), e_tag, ctx, ("Ec", b))
        op.claim(SRAM_LATENCY, ("hold", e_sram))
        op.write(SRAM_LATENCY, ("hold", e_sram), e_tag, ctx, lambda cx, b=b: cx[("Ec", b)])

        r = 1 + 2 * second
        address = kept + 16 * in_pol + 4 * (n % 4) + n // 4
        for half in range(2):
            sram = half ^ in_pol
            op.sp_read(r, sram, address, ("X", 8 * period, in_pol, n + 16 * half), ctx, ("X", b, half))
        for step in range(2):
            u = r + SRAM_LATENCY + step
            op.read(u, ("hold", e_sram), e_tag, ctx, ("Eh", b, step))
            for position, lane in enumerate(product_lanes):
                sram = position ^ in_pol
                op.read(u, ("cap", sram), ("X", 8 * period, in_pol, n + 16 * position), ctx, ("Xc", b, step, position))
                a = position + 2 * step
                op.claim(u, ("lane", lane))
                if position == 0:
                    op.claim(u, "swap")
                op.compute(u, ctx, lambda cx, b=b, step=step, position=position, a=a: cx.__setitem__(
                    ("G", b, a), lane_mul(cx[("Eh", b, step)][position], cx[("Xc", b, step, position)][step], 10, 12, conjugate=True)))
                entry = 16 + 4 * second + a
                op.rf_write(u + LANE_LATENCY, position, entry, ("G", period, filt, n, a), ctx, lambda cx, b=b, a=a: cx[("G", b, a)])
        t = r + SRAM_LATENCY + 1 + LANE_LATENCY + 1
        keys = []
        for a in range(4):
            op.rf_read(t, a, 16 + 4 * second + a, ("G", period, filt, n, a), ctx, ("Gin", b, a))
            keys.append(("Gin", b, a))
        op.butterfly(t, ctx, keys, None, MODE_INV, 1, ("out", b))

    # words (k0, c, h) hold the stage-1 outputs of b = h and h + 2
    for pair, w in enumerate(variant or GRADIENT_VARIANTS[0]):
        op.history(GRADIENT_STAGE1, w)
        op.history(GRADIENT_STAGE1 + 2, w)
        for k0 in (2 * pair, 2 * pair + 1):
            op.sp_write(w, (k0 & 1) ^ h, region + word_address(filt, k0, c), ("GA", period, filt, k0, c, h), ctx,
                        lambda cx, k0=k0: (cx[("out", h)][k0], cx[("out", h + 2)][k0]))
    return op


def op_error_stream(period, number):
    # 16-point sub-transform of the error transform with stage 3 from the butterfly history
    pol, k0 = divmod(number, 2)
    op = Operation("error_stream p%d j%d" % (period, number), "error_stream")
    op.claim(0, ("start", "error_stream"))
    ctx = {}
    for m in range(4):
        t = INVERSE_STAGE2 + m
        op.claim(t, "swap")
        keys = []
        for h in range(2):
            sram = (k0 & 1) ^ h
            tag = ("EA", period, pol, k0, m, h)
            op.sp_read(t - SRAM_LATENCY, sram, REGION_ERROR + 8 * pol + 4 * k0 + m, tag, ctx, ("w", m, h))
            op.read(t, ("cap", sram), tag, ctx, ("cap", m, h))
        for q in range(4):
            key = ("s2in", m, q)
            keys.append(key)
            op.compute(t, ctx, lambda cx, key=key, m=m, q=q: cx.__setitem__(key, cx[("cap", m, q >> 1)][q & 1]))
        exponents = None if k0 == 0 else [8 * b * k0 for b in range(1, 4)]
        op.butterfly(t, ctx, keys, exponents, MODE_FWD, 1, ("s2out", m))
    sink = schedule.sink_error_spectrum(period, pol)
    for k1 in range(4):
        t = INVERSE_STAGE3 + k1
        keys = []
        for m in range(4):
            op.history(INVERSE_STAGE2 + m, t)
            key = ("s3in", k1, m)
            keys.append(key)
            op.compute(t, ctx, lambda cx, key=key, k1=k1, m=m: cx.__setitem__(key, cx[("s2out", m)][k1]))
        exponents = None if k0 == 0 and k1 == 0 else [2 * cc * (k0 + 2 * k1) for cc in range(1, 4)]
        op.butterfly(t, ctx, keys, exponents, MODE_FWD, 1, ("s3out", k1))
        sink(op, t, ctx, k0, k1)
    return op


def round_words(group):
    # words of one k0 of the forward transform, so a rounding job follows one row job
    k0, half = divmod(group, 2)
    return [k0 + 4 * m for m in range(4 * half, 4 * half + 4)]


def op_round(period, tags, group):
    # active set from the accumulators, keeping the energy bits of each active word
    op = Operation("round p%d g%d" % (period, group), "round")
    op.claim(0, ("start", "round"))
    for position, w in enumerate(round_words(group)):
        a = 3 * position
        ctx = {}
        op.claim(a, "coef")
        op.read(a, ("coefA", w), tags["A"], ctx, ("A", w))
        op.write(a + 1, ("ccap",), None, ctx, None)
        op.write(a + 2, ("cdist",), None, ctx, None)
        op.claim(a + 1, "coef")
        op.read(a + 1, ("coefH", w), tags["H_old"], ctx, ("H", w))
        op.read(a + 1, ("coefE", w), None, ctx, ("E", w))
        op.write(a + 2, ("ccap",), None, ctx, None)
        op.write(a + 3, ("cdist",), None, ctx, None)
        op.claim(a + 2, "round_hold")
        op.claim(a + 3, "round_word")
        op.claim(a + 4, "coef_din")
        op.claim(a + 5, "coef")
        op.rmw(schedule.ACTIVE_BASE + w, a + 1, a + 5)
        op.write(a + 5, ("coefH", w), tags["H_new"], ctx,
                 lambda cx, w=w: [[schedule.csat((arith.rnd(v[0], 4), arith.rnd(v[1], 4)), 12) for v in pair] for pair in cx[("A", w)]])
        op.write(a + 5, ("coefE", w), lambda cx, w=w: cx[("tag", ("coefE", w))], ctx, lambda cx, w=w: cx[("E", w)])
    return op


def fused_jobs():
    # the next filter's gradient runs under the previous filter's rows, whose parked words
    # the next filter's columns then overwrite
    gradient = lambda f: [("gradient", f, g) for g in range(8)]
    column = lambda f: [("column", f, c) for c in range(4)]
    rows = lambda f: [("row_step", f, k0) for k0 in range(4)]
    jobs = [("error", 0), ("error", 1)]
    jobs += [("error_stream", j) for j in range(4)]
    jobs += gradient(0) + column(0)
    for filt in range(1, 4):
        jobs += gradient(filt) + rows(filt - 1) + column(filt)
    jobs += [("energy_pass", g) for g in range(8)]
    jobs += [("energy", k0) for k0 in range(4)]
    for k0 in range(4):
        jobs += [("row_step", 3, k0), ("round", 2 * k0), ("round", 2 * k0 + 1)]
    return jobs


def interleaved_jobs():
    # each row job of the previous filter between two gradient groups of the next
    jobs = []
    for job in fused_jobs():
        if job[0] == "row_step" and job[1] < 3:
            continue
        jobs.append(job)
        if job[0] == "gradient" and job[1] > 0 and job[2] % 2 == 1:
            jobs.append(("row_step", job[1] - 1, job[2] // 2))
    return jobs


def last_rows_first_jobs():
    # the last filter's row jobs ahead of the energy transform, which the rounding follows
    jobs = [job for job in fused_jobs() if job[0] != "round" and not (job[0] == "row_step" and job[1] == 3)]
    position = jobs.index(("energy_pass", 0))
    jobs[position:position] = [("row_step", 3, k0) for k0 in range(4)]
    return jobs + [("round", g) for g in range(8)]


def variants(job):
    kind = job[0] if isinstance(job, tuple) else job
    if kind == "column":
        return COLUMN_VARIANTS
    if kind == "gradient":
        return GRADIENT_VARIANTS
    return [None]


def build(job, ctx, variant=None):
    kind = job[0] if isinstance(job, tuple) else job
    mu = ctx.config[0]
    if kind == "column":
        return op_column(ctx.period, job[1], ctx.length, job[2], mu, ctx.tail_tag, variant)
    if kind == "energy":
        coef_tag = None if ctx.coef_set is None else ("H", ctx.coef_set)
        return op_energy(ctx.lanes, ctx.period, ctx.period % 4, job[1],
                         {"H": coef_tag, "E_old": ctx.energy_tag, "E_new": ("En", ctx.period)}, ctx.sweep)
    if kind == "error_stream":
        return op_error_stream(ctx.period, job[1])
    if kind == "round":
        coef_tag = None if ctx.coef_set is None else ("H", ctx.coef_set)
        new_tag = ("H", "next") if ctx.coef_set is None else ("H", ctx.coef_set + 1)
        return op_round(ctx.period, {"A": ("A", ctx.period, 3), "H_old": coef_tag, "H_new": new_tag}, job[1])
    if kind == "gradient":
        return op_gradient(ctx.period, job[1], REGION_SCRATCH, job[2], variant=variant)
    if kind == "row_step":
        filt = job[1]
        old = ("A", ctx.period, filt - 1) if filt > 0 else ctx.accumulator_tag
        return op_row_step(ctx.lanes, ctx.period, filt, job[2], mu, {"A_old": old, "A_new": ("A", ctx.period, filt)})
    return schedule.build(job, ctx)


def access_profile(op):
    # first and last access of each location that holds data from job to job; the two
    # halves of the tail store are kept apart, so the energy jobs need not wait for the
    # columns of their own period
    profile = {}
    for offset, phase, kind, payload in op.events:
        if kind not in ("read", "write") or payload[0][0] not in schedule_overlap.PERSISTENT:
            continue
        location = payload[0][:2] if payload[0][0] == "tail" else payload[0]
        first, last, writes = profile.get(location, ((offset, phase), (offset, phase), False))
        profile[location] = (min(first, (offset, phase)), max(last, (offset, phase)), writes or kind == "write")
    return profile


class FusedScheduler(schedule_overlap.OverlapScheduler):
    # the overlap placement with the constraint and step jobs replaced by column and row jobs

    def __init__(self, lanes, period, periods=2, strategy=None, log=None, structure="streamed"):
        super().__init__(lanes, period, periods, strategy=strategy, log=log, structure=structure)
        self.timeline.initial = initial_state()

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
                                     for p in range(self.periods)]) for variant in variants(job)]
            program.lengths[job] = max(copies[0][1].last for _, copies in built[job]) + 1
            self.profiles[job] = access_profile(built[job][0][1][0][1])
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
            self.profiles[job] = access_profile(copies[0][1])
            self.starts.add(start)
            waiting.remove(job)
            for other in waiting:
                earliest.pop(other, None)

    def find_variant(self, job, options, low):
        # the earliest start at which one of the variants fits, and that variant
        period = self.period
        name = job_name(job)
        first, high = self.order_bounds(job, self.profiles[job])
        # chunk 7 runs only when window 8p + 7 arrives, so it holds the rounding alone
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
                for position, w in enumerate(round_words(job[1])):
                    if start + 3 * position + 5 >= 8 * period + self.reads[w]:
                        problem = "coefficient order: word %d is written back after the next bin stage reads it" % w
            if problem is None:
                for variant, copies in options:
                    if offset + copies[0][1].last + 1 > period + self.wait:
                        problem = "slot length: ends after %d" % (period + self.wait)
                        continue
                    for base, copy in copies:
                        problem = self.timeline.conflict(base + start, copy)
                        if problem:
                            break
                    if problem is None:
                        return start, variant, copies
            self._refused("  %s at %d: %s" % (name, start, problem))
        return None, None, None

    def rebuild(self, program, periods=None):
        timeline = schedule.Timeline()
        timeline.initial = initial_state()
        periods = self.periods if periods is None else periods
        for s in range(8 * periods + 1):
            timeline.add(schedule.capture_cycle(s * self.period), schedule.op_capture(s), check=False)
            for name in program.operations:
                timeline.add(s * self.period + program.filtering[name], build(name, self.context(s)), check=False)
        for p in range(periods):
            for job, start in program.adaptation.items():
                timeline.add(8 * p * self.period + start, build(job, self.context(8 * p), program.variants.get(job)), check=False)
        return timeline


STRATEGIES = [dict(strategy, order=fused_jobs) for strategy in schedule_overlap.STRATEGIES]
STRATEGIES += [dict(strategy, order=interleaved_jobs, name=strategy["name"] + ", rows between gradient groups")
               for strategy in schedule_overlap.STRATEGIES]
STRATEGIES += [dict(strategy, order=last_rows_first_jobs, name=strategy["name"] + ", last rows ahead of the energy")
               for strategy in schedule_overlap.STRATEGIES[:2]]


def with_tail_halves(state):
    # the tail store holds one half per period parity; period 0 reads the half of period -1
    for bank in range(2):
        for entry in range(16):
            state.pop(("tail", bank, entry), None)
            state[("tail", 1, bank, entry)] = (("T", -1), None)
    return state


def initial_state():
    return with_tail_halves(schedule.initial_state())


# data run against the reference model

def simulate(program, windows, config, starts=None, tail=None):
    lanes = program.lanes
    period = program.period
    count = len(windows)
    if starts is None:
        starts = [s * period for s in range(count)]
    timeline = schedule.Timeline()
    timeline.initial = with_tail_halves(schedule.initial_data())
    if tail is not None:
        for lag in range(32):
            value = tuple(int(v) for v in tail[1][lag])
            timeline.initial[("tail", 1, lag // 16, lag % 16)] = (("T", -1), (tail[0], value))
    lengths = {0: schedule.reference.MAX_LENGTH}
    for s in range(count):
        timeline.add(schedule.capture_cycle(starts[s]), schedule.op_capture(s, [windows[s][0], windows[s][1]]), check=False)
        ctx = Context(lanes, s, s // 8, config, lengths, program.structure)
        for name in program.operations:
            timeline.add(starts[s] + program.filtering[name], build(name, ctx), check=False)
    for p in range((count + 7) // 8):
        ctx = Context(lanes, 8 * p, p, config, lengths, program.structure)
        ctx.sweep = {"threshold": config[2], "lengths": lengths, "period": p}
        for job, start in sorted(program.adaptation.items(), key=lambda item: item[1]):
            slot = 8 * p + start // period
            if slot >= count:
                raise ScheduleError("period %d needs window %d" % (p, slot))
            timeline.add(starts[slot] + start % period, build(job, ctx, program.variants.get(job)), check=False)
    symbols = {}
    state = timeline.run(data=True, record=symbols)
    return state, symbols, lengths


def compare(program, windows, config, starts=None, tail=None):
    engine = schedule.reference.Engine()
    engine.core_reset(config)
    engine.tail = tail
    expected = [engine.window(x, y) for x, y in windows]
    state, symbols, lengths = simulate(program, windows, config, starts, tail)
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


def chain(program):
    # first and last cycle of each filter's adaptation work within the period
    spans = {}
    for job, start in program.adaptation.items():
        end = start + program.lengths[job]
        first, last = spans.get(job[0], (start, end))
        spans[job[0]] = (min(first, start), max(last, end))
    return spans


def report(lanes, period, strategy, check=False, out=sys.stdout):
    scheduler = FusedScheduler(lanes, period, strategy=strategy, structure="streamed")
    program = scheduler.schedule()
    numbers = schedule_overlap.figures(scheduler, program)
    print("lanes %d" % lanes, file=out)
    print("structure streamed, fused constraint", file=out)
    print("placement: %s" % strategy["name"], file=out)
    print("window period %d cycles" % period, file=out)
    print("slot length %d cycles" % numbers["length"], file=out)
    print("a slot without a window starts its count at %d" % numbers["empty_start"], file=out)
    print("latency %d cycles at the shortest spacing and for an isolated window" % numbers["shortest"], file=out)
    print("latency %d cycles at most for a window that waits for the previous slot to end" % numbers["late"], file=out)
    print("latency %d cycles at most for a window that waits for a slot without a window" % numbers["behind_empty"], file=out)
    worst = max(numbers["shortest"], numbers["late"], numbers["behind_empty"])
    if worst > schedule_overlap.LATENCY_LIMIT:
        raise ScheduleError("latency %d cycles exceeds %d" % (worst, schedule_overlap.LATENCY_LIMIT))
    print("filtering program (offset in the slot):", file=out)
    for name in program.operations:
        print("  %4d  %s" % (program.filtering[name], name), file=out)
    print("adaptation program (chunk, offset, jobs, spacing):", file=out)
    for run in schedule.runs(program):
        head = " ".join(str(part) for part in run["head"])
        jobs = run["jobs"]
        span = "%d" % jobs[0] if len(jobs) == 1 else "%d-%d" % (jobs[0], jobs[-1])
        stride = "" if run["stride"] is None else "every %d" % run["stride"]
        print("  %d %4d  %s %s %s" % (run["chunk"], run["offsets"][0], head, span, stride), file=out)
    print("first and last cycle of each kind of job in the period:", file=out)
    for kind, (first, last) in sorted(chain(program).items(), key=lambda item: item[1]):
        print("  %-12s %5d %5d" % (kind, first, last), file=out)
    print("busy cycles per window and utilization:", file=out)
    for name, count, share in schedule.utilization(program, scheduler.timeline):
        print("  %-16s %6.1f  %5.1f%%" % (name, count, 100.0 * share), file=out)
    if check:
        problems, _ = compare(program, schedule.test_windows(16), (3000, 30000, 200))
        if problems:
            for problem in problems[:10]:
                print("MISMATCH %s" % problem, file=out)
            raise ScheduleError("%d mismatches against the reference model" % len(problems))
        print("data: 16 windows, two adapting periods, bit-exact against the reference model", file=out)
    return scheduler, program


def search(lanes, low, high, step, out=sys.stdout):
    for period in range(low, high, step):
        for strategy in STRATEGIES:
            scheduler = FusedScheduler(lanes, period, strategy=strategy, structure="streamed")
            try:
                scheduler.schedule()
            except ScheduleError as error:
                print("lanes %d period %d, %s: %s" % (lanes, period, strategy["name"], error), file=out, flush=True)
                continue
            print("lanes %d period %d, %s: scheduled" % (lanes, period, strategy["name"]), file=out, flush=True)
            return period, strategy
    return None, None


# smallest periods found
PERIODS = {5: 315, 6: 297}


def main(argv=None):
    parser = argparse.ArgumentParser(description="streamed schedule with the fused constraint transform")
    parser.add_argument("--lanes", type=int, default=6, choices=(5, 6))
    parser.add_argument("--period", type=int, help="window period, else the smallest found for the lane count")
    parser.add_argument("--strategy", type=int, help="index of the placement strategy, else the first that places")
    parser.add_argument("--check", action="store_true", help="also move the data and compare with the reference model")
    parser.add_argument("--search", nargs=3, type=int, metavar=("LOW", "HIGH", "STEP"))
    args = parser.parse_args(argv)
    if args.search:
        period, _ = search(args.lanes, *args.search)
        return 0 if period else 1
    period = args.period or PERIODS[args.lanes]
    strategies = STRATEGIES if args.strategy is None else [STRATEGIES[args.strategy]]
    for strategy in strategies:
        try:
            report(args.lanes, period, strategy, check=args.check)
            return 0
        except ScheduleError as error:
            print("SCHEDULE FAIL %s: %s" % (strategy["name"], error))
    return 1


if __name__ == "__main__":
    sys.exit(main())
