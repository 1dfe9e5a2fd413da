import argparse
import sys

from model import arith
from model import fde_model as reference

# pipeline latencies in cycles
TWIDDLE_LATENCY = 1
LANE_LATENCY = 3
BUTTERFLY_LATENCY = 2
BUTTERFLY_SPAN = LANE_LATENCY + BUTTERFLY_LATENCY
SRAM_LATENCY = 2
HISTORY_DEPTH = 8
SLOT_DELAY = 7
# a window that arrives while a slot without a window runs waits for that slot's
# period, so adaptation jobs start no earlier than this many cycles before it
EMPTY_WAIT = {3: 200, 4: 240, 5: 240, 6: 240}

# spectrum memory regions, in words of each of the two memories
REGION_WINDOW = (0, 32)
REGION_ZFOLD = 64
REGION_ERROR = 80
REGION_ESPECTRUM = 96
REGION_SCRATCH = 112

# coefficient memory
ACTIVE_BASE = 32

MODE_FWD = arith.BFLY_R4_FWD
MODE_INV = arith.BFLY_R4_INV


class ScheduleError(Exception):
    pass


# lane and butterfly arithmetic

def lane_mul(a, b, shift, width, conjugate=False):
    b_q = -b[1] if conjugate else b[1]
    real = a[0] * b[0] - a[1] * b_q
    imag = a[0] * b_q + a[1] * b[0]
    return (arith.sat(arith.rnd(real, shift), width), arith.sat(arith.rnd(imag, shift), width))


def lane_square(a, offset, shift, unsigned):
    power = a[0] * a[0] + a[1] * a[1] - offset
    value = arith.rnd(power, shift)
    value = arith.satu(value, 16) if unsigned else arith.sat(value, 16)
    return (value, 0)


def lane_scale(a, factor, shift, width):
    return (arith.sat(arith.rnd(a[0] * factor, shift), width), arith.sat(arith.rnd(a[1] * factor, shift), width))


def twiddled(value, exponent, inverse):
    w = arith.TWIDDLES[exponent % 64]
    return lane_mul(value, (int(w[0]), int(w[1])), arith.TWIDDLE_SHIFT, 12, conjugate=inverse)


def butterfly4(b, mode, shift):
    b0, b1, b2, b3 = b
    add = lambda x, y: (x[0] + y[0], x[1] + y[1])
    sub = lambda x, y: (x[0] - y[0], x[1] - y[1])
    even_sum = add(b0, b2)
    even_diff = sub(b0, b2)
    odd_sum = add(b1, b3)
    odd = sub(b1, b3)
    odd_j = (-odd[1], odd[0])
    if mode == MODE_INV:
        odd_j = (-odd_j[0], -odd_j[1])
    outputs = [add(even_sum, odd_sum), sub(even_diff, odd_j), sub(even_sum, odd_sum), add(even_diff, odd_j)]
    return [(arith.sat(arith.rnd(c[0], shift), 12), arith.sat(arith.rnd(c[1], shift), 12)) for c in outputs]


def csat(value, width):
    return (arith.sat(value[0], width), arith.sat(value[1], width))


# events of one macro operation, relative to its start

class Operation:
    def __init__(self, name, engine):
        self.name = name
        self.engine = engine
        self.events = []
        self.rmws = []
        self.tail_accesses = []
        self.last = 0
        # the piece of the operation that later events belong to, for programs that place
        # the stages of one job apart
        self.section = None
        self.sections = []
        self.rmw_sections = []
        self.tail_sections = []

    def _note(self, offset):
        self.last = max(self.last, offset)

    def claim(self, offset, resource):
        self.events.append((offset, -1, "claim", resource))
        self.sections.append(self.section)
        self._note(offset)

    def read(self, offset, location, tag, ctx, key):
        self.events.append((offset, 0, "read", (location, tag, ctx, key)))
        self.sections.append(self.section)
        self._note(offset)

    def compute(self, offset, ctx, function):
        self.events.append((offset, 1, "compute", (ctx, function)))
        self.sections.append(self.section)

    def write(self, offset, location, tag, ctx, function):
        self.events.append((offset, 2, "write", (location, tag, ctx, function)))
        self.sections.append(self.section)
        self._note(offset)

    def rmw(self, word, read_offset, write_offset):
        self.rmws.append((word, read_offset, write_offset))
        self.rmw_sections.append(self.section)

    # shared accessors

    def sp_read(self, offset, sram, address, tag, ctx, key):
        self.claim(offset, ("sp", sram))
        self.read(offset, ("sp", sram, address), tag, ctx, key)
        self.write(offset + 1, ("cap", sram), tag, ctx, lambda c, k=key: c[k])

    def sp_write(self, offset, sram, address, tag, ctx, function):
        self.claim(offset, ("sp", sram))
        self.write(offset, ("sp", sram, address), tag, ctx, function)

    def coef_read(self, offset, group, word, tag, ctx, key):
        # the capture register at the pins, then the distribution register a cycle later
        self.claim(offset, "coef")
        self.read(offset, (group, word), tag, ctx, key)
        captured = ("cap", self.name, word, offset)
        self.write(offset + 1, ("ccap",), captured, ctx, lambda c, k=key: c[k])
        self.write(offset + 2, ("cdist",), captured, ctx, lambda c, k=key: c[k])
        return captured

    def rf_read(self, offset, port, entry, tag, ctx, key):
        self.claim(offset, ("rf_rd", port))
        self.read(offset, ("rf", entry), tag, ctx, key)

    def rf_write(self, offset, port, entry, tag, ctx, function):
        self.claim(offset, ("rf_wr", port))
        self.write(offset, ("rf", entry), tag, ctx, function)

    def tail_read(self, offset, period, entry, tag, ctx, key, copy=None):
        # both banks of one entry; with two copies of the store the reads of period p come
        # before the writes of period p + 1 into the same copy
        for bank in range(2):
            self.claim(offset, ("tail", bank))
        self.tail_accesses.append((offset, "read", period if copy is None else period + 1))
        self.tail_sections.append(self.section)
        for bank in range(2):
            self.read(offset, tail_location(copy, bank, entry), tag, ctx, key + (bank,))

    def tail_write(self, offset, period, bank, entry, ctx, function, copy=None):
        self.claim(offset, ("tail", bank))
        self.tail_accesses.append((offset, "write", period))
        self.tail_sections.append(self.section)
        self.write(offset, tail_location(copy, bank, entry), ("T", period), ctx, function)

    def butterfly(self, t, ctx, operands, exponents, mode, shift, out_key):
        # operands: four ctx keys holding the values read at cycle t
        # exponents: None for the bypass path, else W64 exponents of inputs 1..3
        self.claim(t, "bfly")
        inverse = mode == MODE_INV
        if exponents is not None:
            for lane in range(3):
                self.claim(t, ("lane", lane))
                self.claim(t - TWIDDLE_LATENCY, ("tw", lane))

        def run(c):
            values = [c[key] for key in operands]
            if exponents is not None:
                for q in range(1, 4):
                    values[q] = twiddled(values[q], exponents[q - 1], inverse)
            c[out_key] = butterfly4(values, mode, shift)
        self.compute(t, ctx, run)

    def history(self, issue, write_offset):
        depth = write_offset - (issue + BUTTERFLY_SPAN)
        if depth < 0 or depth >= HISTORY_DEPTH:
            raise ScheduleError("%s: butterfly output used %d cycles after it left" % (self.name, depth))


def tail_location(copy, bank, entry):
    return ("tail", bank, entry) if copy is None else ("tail", copy, bank, entry)


# engines

def op_first_pass(lanes, window, bank, region):
    # forward stage 1 of x and y from the input buffer into the spectrum memories
    op = Operation("first_pass w%d" % window, "first")
    op.claim(0, ("start", "first"))
    for group in range(8):
        c, h = divmod(group, 2)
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


def op_subtransforms(name, jobs, block=0, first=0):
    # stream of 16-point sub-transforms, stage 2 from the spectrum memories into the
    # register file and stage 3 out to a spectrum region or the output unit
    op = Operation(name, "sub")
    for j, job in enumerate(jobs):
        op.section = "s2"
        op.claim(8 * j, ("start", "transform"))
        odd = (first + j) & 1
        k0 = job["k0"]
        size = job["size"]
        inverse = job["mode"] == MODE_INV
        ctx = {}

        op.section = "s2"
        for m in range(4):
            t = 8 * j + m
            c = m
            op.claim(t, "swap")
            for h in range(2):
                sram = (k0 & 1) ^ h
                op.sp_read(t - SRAM_LATENCY, sram, job["source"] + 4 * k0 + c, job["source_tag"](k0, c, h), ctx, ("w", c, h))
            keys = []
            for q in range(4):
                key = ("s2in", c, q)
                keys.append(key)
                sram = (k0 & 1) ^ (q >> 1)
                op.read(t, ("cap", sram), job["source_tag"](k0, c, q >> 1), ctx, ("cap", c, q >> 1))
                op.compute(t, ctx, lambda cx, key=key, c=c, q=q: cx.__setitem__(key, cx[("cap", c, q >> 1)][q & 1]))
            step = 4 if size == 64 else 8
            exponents = None if k0 == 0 else [step * b * k0 for b in range(1, 4)]
            op.butterfly(t, ctx, keys, exponents, job["mode"], job["scales"][0], ("s2out", c))
            for k1 in range(4):
                entry = block + (4 * k1 + c if odd else 4 * c + k1)
                op.rf_write(t + BUTTERFLY_SPAN, k1, entry, (job["tag"], "s2", k1, c), ctx,
                            lambda cx, c=c, k1=k1: cx[("s2out", c)][k1])

        op.section = "s3"
        for m in range(4):
            t = 8 * j + 12 + m
            k1 = m
            keys = []
            for c in range(4):
                entry = block + (4 * k1 + c if odd else 4 * c + k1)
                key = ("s3in", k1, c)
                keys.append(key)
                op.rf_read(t, c, entry, (job["tag"], "s2", k1, c), ctx, key)
            if size == 64:
                exponents = None if k0 == 0 and k1 == 0 else [cc * (k0 + 4 * k1) for cc in range(1, 4)]
            else:
                exponents = None if k0 == 0 and k1 == 0 else [2 * cc * (k0 + 2 * k1) for cc in range(1, 4)]
            op.butterfly(t, ctx, keys, exponents, job["mode"], job["scales"][1], ("s3out", k1))
            job["sink"](op, t, ctx, k0, k1)
    return op


def sink_spectrum(base, window, pol):
    # pair words (X[k], X[k + 32]) in place of the stage-1 words
    def sink(op, t, ctx, k0, k1):
        w = t + BUTTERFLY_SPAN + 1
        op.history(t, w)
        for half in range(2):
            k = k0 + 4 * k1 + 16 * half
            sram = half ^ pol
            op.sp_write(w, sram, base + 16 * pol + 4 * k0 + k1, ("X", window, pol, k), ctx,
                        lambda cx, k1=k1, half=half: (cx[("s3out", k1)][half], cx[("s3out", k1)][half + 2]))
    return sink


def sink_symbols(window, pol):
    def sink(op, t, ctx, k0, k1):
        for port, k2 in enumerate((2, 3)):
            m = k0 + 2 * k1 + 8 * k2 - 16
            op.claim(t + BUTTERFLY_SPAN, ("sym_wr", port))
            op.write(t + BUTTERFLY_SPAN, ("sym", pol, m), ("sym", window, pol, m), ctx,
                     lambda cx, k1=k1, k2=k2: csat(cx[("s3out", k1)][k2], 10))
    return sink


def sink_error_spectrum(period, pol):
    def sink(op, t, ctx, k0, k1):
        w = t + BUTTERFLY_SPAN + 1
        op.history(t, w)
        for half in range(2):
            m = k0 + 2 * k1 + 8 * half
            sram = half ^ pol
            op.sp_write(w, sram, REGION_ESPECTRUM + 8 * pol + k0 + 2 * k1, ("E", period, pol, m), ctx,
                        lambda cx, k1=k1, half=half: (cx[("s3out", k1)][half], cx[("s3out", k1)][half + 2]))
    return sink


def op_forward_subtransforms(window, region):
    jobs = []
    for j in range(8):
        k0, pol = divmod(j, 2)
        jobs.append({
            "k0": k0, "size": 64, "mode": MODE_FWD, "scales": (1, 1),
            "source": region + 16 * pol,
            "source_tag": lambda k0, c, h, pol=pol: ("A", window, pol, k0, c, h),
            "tag": ("fsub", window, pol, k0),
            "sink": sink_spectrum(region, window, pol),
        })
    return op_subtransforms("forward_sub w%d" % window, jobs)


def op_inverse_subtransforms(window):
    jobs = []
    for j in range(4):
        pol, k0 = divmod(j, 2)
        jobs.append({
            "k0": k0, "size": 32, "mode": MODE_INV, "scales": (1, 1),
            "source": REGION_ZFOLD + 8 * pol,
            "source_tag": lambda k0, c, h, pol=pol: ("Z", window, pol, k0, c, h),
            "tag": ("isub", window, pol, k0),
            "sink": sink_symbols(window, pol),
        })
    return op_subtransforms("inverse_sub w%d" % window, jobs)


def op_error_subtransforms(period, number, block=0):
    jobs = []
    for j in (number,):
        pol, k0 = divmod(j, 2)
        jobs.append({
            "k0": k0, "size": 32, "mode": MODE_FWD, "scales": (1, 1),
            "source": REGION_ERROR + 8 * pol,
            "source_tag": lambda k0, c, h, pol=pol: ("EA", period, pol, k0, c, h),
            "tag": ("esub", period, pol, k0),
            "sink": sink_error_spectrum(period, pol),
        })
    return op_subtransforms("error_sub p%d j%d" % (period, number), jobs, block=block, first=number)


def bin_cycles(lanes):
    return -(-8 // lanes)


def bin_write_offsets(lanes):
    # the two write cycles of a group, relative to its first word, avoiding read cycles
    per_word = bin_cycles(lanes)
    offset = 4 * per_word + SRAM_LATENCY + LANE_LATENCY + 1
    found = []
    while len(found) < 2:
        if offset % per_word != 0:
            found.append(offset)
        offset += 1
    return found


def op_bin(lanes, window, region, coef_set):
    # bin products and fold, then the first (radix-2) stage of the 32-point inverse
    op = Operation("bin w%d" % window, "bin")
    op.claim(0, ("start", "bin"))
    per_word = bin_cycles(lanes)
    writes = bin_write_offsets(lanes)
    for group in range(8):
        h, c = divmod(group, 4)
        n_first = 8 * h + c
        words = [n_first, n_first + 16, n_first + 4, n_first + 20]
        ctx = {}
        for index, k in enumerate(words):
            r = per_word * (4 * group + index)
            high = 1 if k >= 16 else 0
            captured = op.coef_read(r - 1, "coefH", k, None if coef_set is None else ("H", coef_set), ctx, ("H", k))
            for pol in range(2):
                op.sp_read(r, high ^ pol, region + 16 * pol + 4 * (k % 4) + (k // 4) % 4,
                           ("X", window, pol, k), ctx, ("X", k, pol))
            for cw in range(per_word):
                u = r + SRAM_LATENCY + cw
                op.read(u, ("cdist",), captured, ctx, ("Hd", k))
                for pol in range(2):
                    op.read(u, ("cap", high ^ pol), ("X", window, pol, k), ctx, ("Xc", k, pol))
                for lane in range(lanes):
                    p = cw * lanes + lane
                    if p >= 8:
                        continue
                    op.claim(u, ("lane", lane))
                    op.compute(u, ctx, lambda cx, k=k, p=p: cx.__setitem__(("q", k, p), bin_product(cx, k, p)))
                op.claim(u, "swap")
            last = r + SRAM_LATENCY + per_word - 1 + LANE_LATENCY
            op.claim(last, "fold")
            op.compute(last, ctx, lambda cx, k=k: cx.__setitem__(("Z", k), fold_sum(cx, k)))

        # registered radix-2 of (Z[n], Z[n + 16]) for n and n + 4
        base = per_word * 4 * group
        for pol in range(2):
            for k0 in range(2):
                w = base + writes[pol]
                sram = k0 ^ h
                op.sp_write(w, sram, REGION_ZFOLD + 8 * pol + 4 * k0 + c, ("Z", window, pol, k0, c, h), ctx,
                            lambda cx, pol=pol, k0=k0, words=words: (radix2(cx, words[0], words[1], pol, k0),
                                                                      radix2(cx, words[2], words[3], pol, k0)))
    return op


def bin_product(ctx, k, p):
    output, term = divmod(p, 4)
    filt = 2 * output + (term & 1)
    half = term >> 1
    pol = term & 1
    x = ctx[("Xc", k, pol)][half]
    hval = ctx[("Hd", k)][filt][half]
    return lane_mul(x, hval, 10, 16)


def fold_sum(ctx, k):
    result = []
    for output in range(2):
        total_i = sum(ctx[("q", k, 4 * output + t)][0] for t in range(4))
        total_q = sum(ctx[("q", k, 4 * output + t)][1] for t in range(4))
        result.append((arith.sat(arith.rnd(total_i, 1), 12), arith.sat(arith.rnd(total_q, 1), 12)))
    return result


def radix2(ctx, k_low, k_high, pol, k0):
    a = ctx[("Z", k_low)][pol]
    b = ctx[("Z", k_high)][pol]
    if k0 == 0:
        return csat((a[0] + b[0], a[1] + b[1]), 12)
    return csat((a[0] - b[0], a[1] - b[1]), 12)


# streamed forward transform with the bin stage

TWIDDLE_LANES = 3
HISTORY_LAST = HISTORY_DEPTH - 1

# cycles of a block of the streamed operation: stage 2 of x and y for the next k0, then
# stage-3 rows of x and y for this one; the twiddle lanes are busy in these four
BLOCK_ISSUES = 4
STREAM_START = SRAM_LATENCY + 8 + 2
STREAM_PRODUCTS = STREAM_START + 3 + BUTTERFLY_SPAN


class BlockPlan:
    # the fixed pattern of one block at a lane count: which lane forms which bin product in
    # which cycle, and where the spectrum SRAM writes fall
    def __init__(self, lanes):
        self.lanes = lanes
        for length in range(BLOCK_ISSUES + 1, HISTORY_LAST + 1):
            if self._allocate(length):
                break
        else:
            raise ScheduleError("the streamed bin stage does not fit the history at %d lanes" % lanes)
        self._place_writes()

    def free_lanes(self, cycle):
        # lanes free in product cycle j of a block (j = 0 is the cycle after the y row leaves)
        position = (STREAM_PRODUCTS - STREAM_START + cycle) % self.length
        first = 0 if position >= BLOCK_ISSUES else TWIDDLE_LANES
        return list(range(first, self.lanes))

    def _allocate(self, length):
        # each fold pair takes whole cycles, so a cycle feeds one pair
        self.length = length
        self.slots = {}
        self.pairs = []
        cycle = 0
        for pair in range(2):
            first = cycle
            product = 0
            while product < 8:
                if cycle >= length:
                    return False
                for lane in self.free_lanes(cycle):
                    if product < 8:
                        self.slots[(cycle, lane)] = (pair, product)
                        product += 1
                cycle += 1
            self.pairs.append((first, cycle - 1))
        return True

    def _place_writes(self):
        # stage-1 reads two cycles ahead of each stage-2 issue; the spectra of an adapting
        # window as soon after their row leaves as the reads allow; the radix-2 words of a
        # group, one group every two blocks, after its last load
        length = self.length
        taken = {length - 2, length - 1}
        self.keep = []
        for leaves in (2 + BUTTERFLY_SPAN, 3 + BUTTERFLY_SPAN):
            offset = leaves + 1
            while offset % length in taken and offset - leaves <= HISTORY_LAST:
                offset += 1
            if offset - leaves > HISTORY_LAST:
                raise ScheduleError("no cycle for the spectra of an adapting window at %d lanes" % self.lanes)
            taken.add(offset % length)
            self.keep.append(offset)
        last_load = length + STREAM_PRODUCTS - STREAM_START + self.pairs[1][1] + LANE_LATENCY + 1
        self.writes = []
        offset = last_load + 1
        while len(self.writes) < 2:
            if offset % length not in taken and all(offset % (2 * length) != w % (2 * length) for w in self.writes):
                self.writes.append(offset)
            offset += 1
            if offset > last_load + 4 * length:
                raise ScheduleError("no cycle for the radix-2 words at %d lanes" % self.lanes)

    def depth(self, cycle):
        # history depth of the y row in product cycle j; the x row is one deeper
        return cycle


def streamed_block(lanes):
    return BlockPlan(lanes).length


def op_forward_bin(lanes, window, region, coef_set, keep):
    # the 16-point sub-transforms of x and y for one k0 run side by side: stage 2 of the
    # next k0 writes the entries that stage 3 of this k0 has just read, and each stage-3
    # row of x and y goes from the butterfly history straight into the bin products of
    # its two fold pairs, on the lanes that the twiddles leave free in each cycle, so the
    # spectra never pass through the spectrum SRAMs
    op = Operation("forward_bin w%d" % window, "forward_bin")
    op.claim(0, ("start", "forward_bin"))
    plan = BlockPlan(lanes)
    row = plan.length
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
            a = STREAM_START + row * (4 * k0 + m)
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


def op_error(period, r2, pol):
    # constant-modulus error of the kept symbols, written as the first stage of the
    # error transform: (0, e) pairs give e and -e
    op = Operation("error p%d y%d" % (period, pol), "error")
    op.claim(0, ("start", "error"))
    for it in range(16):
        j = it
        pair, second = divmod(j, 2)
        h, c = divmod(pair, 4)
        n = 8 * h + c + 4 * second
        if second == 0:
            ctx = {}
        op.claim(it, "sym_rd")
        op.read(it, ("sym", pol, n), ("sym", 8 * period, pol, n), ctx, ("y", n))
        op.claim(it, ("lane", 0))
        op.compute(it, ctx, lambda cx, n=n: cx.__setitem__(("d", n), lane_square(cx[("y", n)], r2, 4, False)))
        op.claim(it + LANE_LATENCY, ("lane", 1))
        op.compute(it + LANE_LATENCY, ctx,
                   lambda cx, n=n: cx.__setitem__(("e", n), lane_scale(cx[("y", n)], cx[("d", n)][0], 8, 12)))
        if second == 1:
            w = it - 1 + 2 * LANE_LATENCY + 2
            first = n - 4
            for k0 in range(2):
                op.sp_write(w, k0 ^ h, REGION_ERROR + 8 * pol + 4 * k0 + c, ("EA", period, pol, k0, c, h), ctx,
                            lambda cx, k0=k0, a=first, b=n: (negate(cx[("e", a)], k0), negate(cx[("e", b)], k0)))
    return op


def negate(value, apply):
    if not apply:
        return value
    return csat((-value[0], -value[1]), 12)


def op_gradient_pass(period, filt, region, group, base_entry=16):
    # gradient E_i conj(X_j) through two lanes into a ring of register entries, then
    # stage 1 of the constraint inverse transform into the scratch region
    op = Operation("gradient p%d f%d g%d" % (period, filt, group), "gradient")
    op.claim(0, ("start", "gradient"))
    out_pol, in_pol = divmod(filt, 2)
    kept = REGION_WINDOW[1]
    for second in range(2):
        it = 2 * group + second
        c, h = divmod(group, 2)
        b = 2 * h + second
        n = 4 * b + c
        r = 3 * second
        if second == 0:
            ctx = {}
        address = kept + 16 * in_pol + 4 * (n % 4) + n // 4
        for half in range(2):
            sram = half ^ in_pol
            op.sp_read(r, sram, address, ("X", 8 * period, in_pol, n + 16 * half), ctx, ("X", b, half))
            op.read(r + SRAM_LATENCY, ("cap", sram), ("X", 8 * period, in_pol, n + 16 * half), ctx, ("Xc", b, half))
            op.claim(r + SRAM_LATENCY, ("hold", sram))
            op.write(r + SRAM_LATENCY, ("hold", sram), ("X", 8 * period, in_pol, n + 16 * half), ctx,
                     lambda cx, b=b, half=half: cx[("Xc", b, half)])
        e_sram = (1 if n >= 8 else 0) ^ out_pol
        e_tag = ("E", period, out_pol, n % 8 + (8 if n >= 8 else 0))
        op.sp_read(r + 1, e_sram, REGION_ESPECTRUM + 8 * out_pol + n % 8, e_tag, ctx, ("E", b))
        for step in range(2):
            u = r + SRAM_LATENCY + 1 + step
            op.read(u, ("cap", e_sram), e_tag, ctx, ("Ec", b, step))
            for lane in range(2):
                sram = lane ^ in_pol
                op.read(u, ("hold", sram), ("X", 8 * period, in_pol, n + 16 * lane), ctx, ("Xh", b, step, lane))
                a = lane + 2 * step
                op.claim(u, ("lane", lane))
                if lane == 0:
                    op.claim(u, "swap")
                op.compute(u, ctx, lambda cx, b=b, step=step, lane=lane, a=a: cx.__setitem__(
                    ("G", b, a), lane_mul(cx[("Ec", b, step)][lane], cx[("Xh", b, step, lane)][step], 10, 12, conjugate=True)))
                entry = base_entry + 4 * second + a
                op.rf_write(u + LANE_LATENCY, lane, entry, ("G", period, filt, n, a), ctx, lambda cx, b=b, a=a: cx[("G", b, a)])
        t = r + 8
        keys = []
        for a in range(4):
            op.rf_read(t, a, base_entry + 4 * second + a, ("G", period, filt, n, a), ctx, ("Gin", b, a))
            keys.append(("Gin", b, a))
        op.butterfly(t, ctx, keys, None, MODE_INV, 1, ("out", b))
        if second == 1:
            base = r - 3
            for pair, w in enumerate((base + 17, base + 20)):
                op.history(base + 8, w)
                op.history(base + 11, w)
                for k0 in (2 * pair, 2 * pair + 1):
                    op.sp_write(w, (k0 & 1) ^ h, region + 4 * k0 + c, ("GA", period, filt, k0, c, h), ctx,
                                lambda cx, k0=k0, h=h: (cx[("out", 2 * h)][k0], cx[("out", 2 * h + 1)][k0]))
    return op


def lag_window(length):
    return 16 - length // 2, 16 + length // 2 - 1


def in_window(lag, length, period):
    if isinstance(length, dict):
        length = length[period]
    first, last = lag_window(length)
    return first <= lag <= last


def scaled_tail(stored, filt, mu):
    # a stored entry is (filter, value), or None before the first energy job
    if stored is None or stored[0] != filt:
        return (0, 0)
    shift = reference.tail_shift(mu)
    return csat((stored[1][0] << shift, stored[1][1] << shift), 12)


def op_constraint(period, filt, length, source, dest, k0, mu=0, tail_tag=None, block=None, tail_copy=None,
                  length_tag=None):
    # inverse sub-transform with the lag mask and the first forward stage; length is
    # a number or a table of lengths by period, filled in by the energy jobs, and
    # lags 32 to 63 come from the tail store
    op = Operation("constraint p%d f%d j%d" % (period, filt, k0), "constraint")
    op.section = "s2"
    op.claim(0, ("start", "constraint"))
    for k0 in (k0,):
        J = 0
        block = 16 * (k0 & 1) if block is None else block
        ctx = {}
        tag = ("csub", period, filt, k0)
        for m in range(4):
            t = J + m
            op.claim(t, "swap")
            keys = []
            for h in range(2):
                sram = (k0 & 1) ^ h
                src_tag = ("GA", period, filt, k0, m, h)
                op.sp_read(t - SRAM_LATENCY, sram, source + 4 * k0 + m, src_tag, ctx, ("w", m, h))
                op.read(t, ("cap", sram), src_tag, ctx, ("cap", m, h))
            for q in range(4):
                key = ("s2in", m, q)
                keys.append(key)
                op.compute(t, ctx, lambda cx, key=key, m=m, q=q: cx.__setitem__(key, cx[("cap", m, q >> 1)][q & 1]))
            exponents = None if k0 == 0 else [4 * b * k0 for b in range(1, 4)]
            op.butterfly(t, ctx, keys, exponents, MODE_INV, 1, ("s2out", m))
            for k1 in range(4):
                op.rf_write(t + BUTTERFLY_SPAN, k1, block + 4 * m + k1, (tag, "s2", k1, m), ctx,
                            lambda cx, m=m, k1=k1: cx[("s2out", m)][k1])
        op.section = "s3"
        for m in range(4):
            t = J + 9 + m
            keys = []
            for c in range(4):
                op.rf_read(t, c, block + 4 * c + m, (tag, "s2", m, c), ctx, ("s3in", m, c))
                keys.append(("s3in", m, c))
            exponents = None if k0 == 0 and m == 0 else [cc * (k0 + 4 * m) for cc in range(1, 4)]
            op.butterfly(t, ctx, keys, exponents, MODE_INV, 0, ("s3out", m))
            for q in range(4):
                op.rf_write(t + BUTTERFLY_SPAN, q, block + 4 * q + m, (tag, "s3", m, q), ctx,
                            lambda cx, m=m, q=q: cx[("s3out", m)][q])
        op.section = "s1"
        if tail_copy is not None:
            # with two copies of the tail store each copy has its own written-since-reset flag,
            # and the mask takes L from the register that the rounding loads
            flag_tag = None if tail_tag is None else ("V", tail_tag[1])
            op.read(J + 16, ("tail_valid", tail_copy), flag_tag, ctx, ("valid",))
            op.read(J + 17, ("length",), length_tag, ctx, ("length",))
        for m in range(4):
            op.tail_read(J + 16 + m, period, k0 + 4 * m, tail_tag, ctx, ("tail", m), tail_copy)
            for bank in range(2):
                op.compute(J + 16 + m, ctx, lambda cx, m=m, bank=bank: cx.__setitem__(
                    ("tail_scaled", m, bank),
                    scaled_tail(cx[("tail", m, bank)] if cx.get(("valid",), True) else None, filt, mu)))
        for m in range(4):
            t = J + 17 + m
            keys = []
            for a in range(4):
                lag = k0 + 4 * m + 16 * a
                key = ("s1in", m, a)
                keys.append(key)
                op.rf_read(t, a, block + 4 * a + m, (tag, "s3", m, a), ctx, ("s1raw", m, a))
                if a >= 2:
                    op.compute(t, ctx, lambda cx, key=key, m=m, a=a: cx.__setitem__(key, cx[("tail_scaled", m, a - 2)]))
                else:
                    op.compute(t, ctx, lambda cx, key=key, m=m, a=a, lag=lag: cx.__setitem__(
                        key, cx[("s1raw", m, a)] if in_window(lag, cx.get(("length",), length), period) else (0, 0)))
            op.butterfly(t, ctx, keys, None, MODE_FWD, 1, ("s1out", m))
        for h, offsets in ((0, (23, 28)), (1, (29, 30))):
            for pair, offset in enumerate(offsets):
                w = J + offset
                op.history(J + 17 + 2 * h, w)
                op.history(J + 18 + 2 * h, w)
                for k0n in (2 * pair, 2 * pair + 1):
                    op.sp_write(w, (k0n & 1) ^ h, dest + 4 * k0n + k0, ("CA", period, filt, k0n, k0, h), ctx,
                                lambda cx, k0n=k0n, h=h: (cx[("s1out", 2 * h)][k0n], cx[("s1out", 2 * h + 1)][k0n]))
    return op


def op_drain(lanes, kind, period, filt, source, source_tag, mu, tags, k0, sweep=None, wide=False, block=None,
             tail_copy=None):
    # forward (step) or energy sub-transforms, each drained by the lanes into
    # read-modify-writes of the coefficient memory
    energy = kind == "energy"
    op = Operation("%s p%d f%d j%d" % (kind, period, filt, k0), "drain")
    op.section = "s2"
    op.claim(0, ("start", "drain"))
    mode = MODE_INV if energy else MODE_FWD
    scales = (2, 2) if energy else (1, 1)
    lag_energy = sweep if sweep is not None else {}
    lane = lanes - 1
    for k0 in (k0,):
        J = 0
        block = 16 * (k0 & 1) if block is None else block
        ctx = {}
        tag = (kind, period, filt, k0)
        for m in range(4):
            t = J + m
            op.claim(t, "swap")
            keys = []
            for h in range(2):
                sram = (k0 & 1) ^ h
                src_tag = source_tag(k0, m, h)
                op.sp_read(t - SRAM_LATENCY, sram, source + 4 * k0 + m, src_tag, ctx, ("w", m, h))
                op.read(t, ("cap", sram), src_tag, ctx, ("cap", m, h))
            for q in range(4):
                key = ("s2in", m, q)
                keys.append(key)
                op.compute(t, ctx, lambda cx, key=key, m=m, q=q: cx.__setitem__(key, cx[("cap", m, q >> 1)][q & 1]))
            exponents = None if k0 == 0 else [4 * b * k0 for b in range(1, 4)]
            op.butterfly(t, ctx, keys, exponents, mode, scales[0], ("s2out", m))
            for k1 in range(4):
                op.rf_write(t + BUTTERFLY_SPAN, k1, block + 4 * m + k1, (tag, "s2", k1, m), ctx,
                            lambda cx, m=m, k1=k1: cx[("s2out", m)][k1])
        op.section = "s3"
        for m in range(4):
            t = J + 9 + m
            keys = []
            for c in range(4):
                op.rf_read(t, c, block + 4 * c + m, (tag, "s2", m, c), ctx, ("s3in", m, c))
                keys.append(("s3in", m, c))
            exponents = None if k0 == 0 and m == 0 else [cc * (k0 + 4 * m) for cc in range(1, 4)]
            op.butterfly(t, ctx, keys, exponents, mode, scales[1], ("s3out", m))
            for q in range(4):
                op.rf_write(t + BUTTERFLY_SPAN, q, block + 4 * q + m, (tag, "s3", m, q), ctx,
                            lambda cx, m=m, q=q: cx[("s3out", m)][q])
        op.section = "drain"
        if energy and wide:
            # lags 32 + e and 48 + e into both banks of the tail store at once, through read ports 4 and 5
            for m in range(4):
                t = J + 18 + m
                for half in range(2):
                    i = m + 4 * half
                    op.rf_read(t, 4 + half, block + 8 + 4 * half + m, (tag, "s3", m, 2 + half), ctx, ("t", i))
                    op.tail_write(t, period, half, k0 + 4 * m, ctx, lambda cx, i=i: (filt, cx[("t", i)]), tail_copy)
                if m == 0 and tail_copy is not None:
                    op.write(t, ("tail_valid", tail_copy), ("V", period), ctx, lambda cx: True)
        elif energy:
            for i in range(8):
                m, half = i % 4, i // 4
                t = J + 18 + i
                op.rf_read(t, 5, block + 8 + 4 * half + m, (tag, "s3", m, 2 + half), ctx, ("t", i))
                op.tail_write(t, period, half, k0 + 4 * m, ctx, lambda cx, i=i: (filt, cx[("t", i)]), tail_copy)
        for i in range(8):
            m, e = divmod(i, 2)
            r = J + 17 + 2 * i
            if energy:
                lag = k0 + 4 * m + 16 * e
                op.rf_read(r - 1, 7 if wide else 4, block + 4 * e + m, (tag, "s3", m, e), ctx, ("h", lag))
                op.claim(r - 1, ("lane", lane))
                op.compute(r - 1, ctx, lambda cx, lag=lag: cx.__setitem__(("En", lag), lane_square(cx[("h", lag)], 0, 6, True)[0]))
                op.claim(r, "coef")
                op.read(r, ("coefH", lag), tags["H"], ctx, ("Hw", lag))
                op.read(r, ("coefE", lag), tags["E_old"], ctx, ("Ew", lag))
                op.write(r + 1, ("ccap",), None, ctx, None)
                op.write(r + 2, ("cdist",), None, ctx, None)
                op.claim(r + 2, "coef_din")
                op.claim(r + 3, "coef")
                op.write(r + 3, ("coefH", lag), tags["H"], ctx, lambda cx, lag=lag: cx[("Hw", lag)])
                op.rmw(ACTIVE_BASE + lag, r, r + 3)
                op.write(r + 3, ("coefE", lag), tags["E_new"], ctx,
                         lambda cx, lag=lag: energy_update(cx, lag, filt, lag_energy))
            else:
                k = k0 + 4 * m + 16 * e
                # bins k and k + 32 of one word: one after the other on one lane, or side by
                # side on the last two lanes through read ports 6 and 7
                if wide:
                    pairs = ((r - 1, e, 6, lanes - 2), (r - 1, e + 2, 7, lanes - 1))
                else:
                    pairs = ((r - 2, e, 4, lane), (r - 1, e + 2, 4, lane))
                for u, q, port, used in pairs:
                    op.rf_read(u, port, block + 4 * q + m, (tag, "s3", m, q), ctx, ("g", k, q))
                    op.claim(u, ("lane", used))
                    op.compute(u, ctx, lambda cx, k=k, q=q: cx.__setitem__(("step", k, q), lane_scale(cx[("g", k, q)], mu, 16, 16)))
                op.claim(r, "coef")
                op.read(r, ("coefA", k), tags["A_old"], ctx, ("Aw", k))
                op.write(r + 1, ("ccap",), None, ctx, None)
                op.write(r + 2, ("cdist",), None, ctx, None)
                if not wide:
                    op.claim(r + 1, "step_hold")
                op.claim(r + 2, "coef_din")
                op.claim(r + 3, "coef")
                op.rmw(k, r, r + 3)
                op.write(r + 3, ("coefA", k), tags["A_new"], ctx, lambda cx, k=k, e=e: accumulate(cx, k, e, filt))
    if energy:
        op.lag_energy = lag_energy
    return op


def accumulate(ctx, k, e, filt):
    word = [list(pair) for pair in ctx[("Aw", k)]]
    for half in range(2):
        step = ctx[("step", k, e + 2 * half)]
        old = word[filt][half]
        word[filt][half] = (arith.sat(old[0] - step[0], 16), arith.sat(old[1] - step[1], 16))
    return word


def energy_update(ctx, lag, filt, sweep):
    word = list(ctx[("Ew", lag)])
    word[filt] = ctx[("En", lag)]
    sweep[lag] = sum(word)
    if len([key for key in sweep if isinstance(key, int)]) == 32 and "done" not in sweep:
        sweep["done"] = True
        sweep["length"] = reference.active_length([sweep[l] for l in range(32)], sweep["threshold"])
        if "lengths" in sweep:
            following = sweep["period"] + 1
            sweep["lengths"][following] = reference.length_in_force(following, sweep["length"])
    return word


def op_energy_pass(period, filt, coef_set, region, group):
    # stage 1 of the energy transform straight from the active words
    op = Operation("energy_pass p%d g%d" % (period, group), "epass")
    op.claim(0, ("start", "epass"))
    for second in range(2):
        it = 2 * group + second
        c, h = divmod(group, 2)
        b = 2 * h + second
        n = 4 * b + c
        r = 2 * second
        if second == 0:
            ctx = {}
        tag = None if coef_set is None else ("H", coef_set)
        low = op.coef_read(r, "coefH", n, tag, ctx, ("Hn", b))
        high = op.coef_read(r + 1, "coefH", n + 16, tag, ctx, ("Hm", b))
        op.read(r + 3, ("cdist",), low, ctx, ("Hd", b))
        op.claim(r + 3, "chold")
        op.write(r + 3, ("chold",), low, ctx, lambda cx, b=b: cx[("Hd", b)])
        t = r + 4
        op.read(t, ("chold",), low, ctx, ("low", b))
        op.read(t, ("cdist",), high, ctx, ("high", b))
        keys = []
        for a in range(4):
            key = ("in", b, a)
            keys.append(key)
            source = "low" if a % 2 == 0 else "high"
            op.compute(t, ctx, lambda cx, key=key, b=b, a=a, source=source: cx.__setitem__(
                key, cx[(source, b)][filt][a >> 1]))
        op.butterfly(t, ctx, keys, None, MODE_INV, 2, ("out", b))
        if second == 1:
            base = r - 2
            for pair, w in enumerate((base + 11, base + 12)):
                op.history(base + 4, w)
                op.history(base + 6, w)
                for k0 in (2 * pair, 2 * pair + 1):
                    op.sp_write(w, (k0 & 1) ^ h, region + 4 * k0 + c, ("NA", period, k0, c, h), ctx,
                                lambda cx, k0=k0, h=h: (cx[("out", 2 * h)][k0], cx[("out", 2 * h + 1)][k0]))
    return op


def op_round(period, tags, group, length=None):
    # active set from the accumulators, keeping the energy bits of each active word
    op = Operation("round p%d g%d" % (period, group), "round")
    op.claim(0, ("start", "round"))
    if length is not None:
        # L of the next period takes effect here, after the last constraint job of this one
        op.write(0, ("length",), ("L", period + 1), {}, length)
    for w in range(4 * group, 4 * group + 4):
        a = 3 * (w - 4 * group)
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
        op.rmw(ACTIVE_BASE + w, a + 1, a + 5)
        op.write(a + 5, ("coefH", w), tags["H_new"], ctx,
                 lambda cx, w=w: [[csat((arith.rnd(v[0], 4), arith.rnd(v[1], 4)), 12) for v in pair] for pair in cx[("A", w)]])
        op.write(a + 5, ("coefE", w), lambda cx, w=w: cx[("tag", ("coefE", w))], ctx, lambda cx, w=w: cx[("E", w)])
    return op


# timeline of placed operations

WILDCARD = "*"


class Timeline:
    def __init__(self):
        self.placed = []
        self.claims = {}
        self.initial = {}
        self.reads = {}
        self.writes = {}

    def _accesses(self, start, op):
        for offset, phase, kind, payload in op.events:
            if kind == "read":
                yield "read", start + offset, payload[0], payload[1]
            elif kind == "write":
                tag = payload[1]
                yield "write", start + offset, payload[0], WILDCARD if callable(tag) else tag

    def conflict(self, start, op):
        # structural and data hazards of op placed at start, against the placed ones
        for offset, _, kind, resource in op.events:
            if kind == "claim" and (start + offset, resource) in self.claims:
                return "%s is busy in cycle %d (%s)" % (resource_name(resource), start + offset, self.claims[(start + offset, resource)])
        own = {}
        seen = set()
        for kind, cycle, location, tag in self._accesses(start, op):
            if kind == "write":
                own.setdefault(location, []).append((cycle, tag))
            else:
                pass
        for offset, _, kind, resource in op.events:
            if kind == "claim":
                key = (start + offset, resource)
                if key in seen:
                    return "%s used twice in cycle %d" % (resource_name(resource), key[0])
                seen.add(key)
        for kind, cycle, location, tag in self._accesses(start, op):
            if kind == "read":
                if tag is None:
                    continue
                found = self._latest(location, cycle, own)
                if found not in (tag, WILDCARD):
                    return "reads %s in cycle %d expecting %r, finds %r" % (location_name(location), cycle, tag, found)
            else:
                writes = self.writes.get(location, [])
                for other in writes:
                    if other[0] == cycle:
                        return "writes %s in cycle %d as %s does" % (location_name(location), cycle, other[2])
                later = [w[0] for w in writes if w[0] > cycle]
                limit = min(later) if later else None
                before = [w[0] for w in writes if w[0] < cycle]
                for read_cycle, expected, name in self.reads.get(location, []):
                    if read_cycle <= cycle or (limit is not None and read_cycle > limit):
                        continue
                    if expected is None or tag == WILDCARD or expected == tag:
                        continue
                    return "writes %s in cycle %d before %s reads it in cycle %d" % (location_name(location), cycle, name, read_cycle)
        return None

    def _latest(self, location, cycle, own):
        best = None
        for w in self.writes.get(location, []):
            if w[0] < cycle and (best is None or w[0] > best[0]):
                best = w
        for w in own.get(location, []):
            if w[0] < cycle and (best is None or w[0] > best[0]):
                best = (w[0], w[1], "")
        if best is None:
            return self.initial.get(location, (None, None))[0]
        return best[1]

    def add(self, start, op, check=True):
        if check:
            problem = self.conflict(start, op)
            if problem:
                raise ScheduleError("%s %s" % (op.name, problem))
        for offset, _, kind, resource in op.events:
            if kind == "claim":
                self.claims[(start + offset, resource)] = op.name
        for kind, cycle, location, tag in self._accesses(start, op):
            table = self.reads if kind == "read" else self.writes
            table.setdefault(location, []).append((cycle, tag, op.name))
        self.placed.append((start, op))

    def remove_last(self):
        start, op = self.placed.pop()
        for offset, _, kind, resource in op.events:
            if kind == "claim":
                key = (start + offset, resource)
                if self.claims.get(key) == op.name:
                    del self.claims[key]
        for kind, cycle, location, tag in self._accesses(start, op):
            table = self.reads if kind == "read" else self.writes
            table[location].remove((cycle, tag, op.name))

    def check_rmw(self):
        intervals = {}
        for start, op in self.placed:
            for word, read, write in op.rmws:
                intervals.setdefault(word, []).append((start + read, start + write, op.name))
        for word, spans in intervals.items():
            spans.sort()
            for (r0, w0, n0), (r1, w1, n1) in zip(spans, spans[1:]):
                if r1 <= w0:
                    raise ScheduleError("interleaved read-modify-write of coefficient word %d: %s reads in cycle %d before %s writes back in cycle %d"
                                        % (word, n1, r1, n0, w0))

    def check_tail_order(self):
        # the constraint jobs of a period read the tail of the period before, so they
        # all come before the energy jobs of their own period replace it
        reads = {}
        writes = {}
        for start, op in self.placed:
            for offset, kind, period in op.tail_accesses:
                table = reads if kind == "read" else writes
                table.setdefault(period, []).append((start + offset, op.name))
        for period, entries in reads.items():
            last_read = max(entries)
            if period in writes and min(writes[period]) <= last_read:
                first_write = min(writes[period])
                raise ScheduleError("tail store of period %d: %s writes in cycle %d before %s reads in cycle %d"
                                    % (period, first_write[1], first_write[0], last_read[1], last_read[0]))

    def run(self, data=False, record=None):
        # every cycle in order: claims once, reads before writes, tags as expected
        self.check_rmw()
        self.check_tail_order()
        claims = {}
        events = []
        for index, (start, op) in enumerate(self.placed):
            for seq, (offset, phase, kind, payload) in enumerate(op.events):
                if kind == "claim":
                    key = (start + offset, payload)
                    if key in claims and claims[key] != (index, op.name):
                        raise ScheduleError("%s and %s both use %s in cycle %d" % (claims[key][1], op.name, resource_name(payload), key[0]))
                    claims[key] = (index, op.name)
                    continue
                if kind == "compute" and not data:
                    continue
                events.append((start + offset, phase, index, seq, kind, payload, op))
        events.sort(key=lambda e: e[:4])
        state = dict(self.initial)
        written = {}
        future = {}
        for cycle, _, _, _, kind, payload, _ in events:
            if kind == "write":
                location, tag, ctx, _ = payload
                if not callable(tag):
                    future.setdefault((location, tag), cycle)
        for cycle, phase, _, _, kind, payload, op in events:
            if kind == "read":
                location, tag, ctx, key = payload
                current_tag, value = state.get(location, (None, None))
                if tag is not None and current_tag != tag:
                    landing = future.get((location, tag))
                    if landing is not None and landing >= cycle:
                        reason = "before its write landed in cycle %d" % landing
                    else:
                        reason = "but it holds %r" % (current_tag,)
                    raise ScheduleError("%s reads %s in cycle %d expecting %r %s" % (op.name, location_name(location), cycle, tag, reason))
                ctx[key] = value
                ctx[("tag", location)] = current_tag
            elif kind == "compute":
                ctx, function = payload
                function(ctx)
            else:
                location, tag, ctx, function = payload
                previous = written.get(location)
                if previous is not None and previous[0] == cycle:
                    raise ScheduleError("%s and %s both write %s in cycle %d" % (previous[1], op.name, location_name(location), cycle))
                written[location] = (cycle, op.name)
                if callable(tag):
                    tag = tag(ctx)
                value = function(ctx) if (data and function is not None) else None
                state[location] = (tag, value)
                if record is not None and location[0] == "sym":
                    record[(tag[1], tag[2], tag[3])] = (cycle, value)
        return state


def resource_name(resource):
    if isinstance(resource, tuple):
        return "%s %s" % (resource[0], resource[1])
    return resource


def location_name(location):
    return " ".join(str(part) for part in location)


# the program: macro operations of a window slot and the jobs of the eight adaptation chunks

FILTERING = ("first_pass", "forward_sub", "bin", "inverse_sub")
# the spectra go through the spectrum SRAMs between the forward transform and the bin stage
# (phased), or from the butterfly history straight into the bin products (streamed)
STRUCTURES = {"phased": FILTERING, "streamed": ("first_pass", "forward_bin", "inverse_sub"),
              "interleaved": ("first_pass", "forward_bin", "inverse_sub")}
# structures whose step and energy jobs take both bins of a word in one cycle on the last two lanes
WIDE = ("streamed", "interleaved")


def adaptation_jobs():
    # one filter's gradient runs under the previous filter's step, and the energy
    # transform takes the error spectrum region once the last gradient has read it
    gradient = lambda f: [("gradient", f, g) for g in range(8)]
    constraint = lambda f: [("constraint", f, k0) for k0 in range(4)]
    step = lambda f: [("step", f, k0) for k0 in range(4)]
    jobs = [("error", 0), ("error", 1)]
    jobs += [("error_sub", j) for j in range(4)]
    jobs += gradient(0) + constraint(0)
    for filt in range(1, 4):
        jobs += gradient(filt) + step(filt - 1) + constraint(filt)
    jobs += [("energy_pass", g) for g in range(8)]
    jobs += step(3)
    jobs += [("energy", k0) for k0 in range(4)]
    jobs += [("round", g) for g in range(8)]
    return jobs


def job_name(job):
    return " ".join(str(part) for part in job)


class Context:
    # what one slot's operations need: window, period, configuration in force
    def __init__(self, lanes, window, period=None, config=(0, 0, 0), length=32, structure="phased"):
        self.lanes = lanes
        self.structure = structure
        self.window = window
        self.period = period
        self.config = config
        self.length = length
        self.coef_set = period
        self.energy_tag = ("En", period - 1) if period is not None else None
        self.tail_tag = ("T", period - 1) if period is not None else None
        self.length_tag = ("L", period) if period is not None else None
        self.accumulator_tag = ("A", period - 1, 3) if period is not None else None
        self.sweep = {}


def build(job, ctx, block=None):
    if isinstance(job, str):
        job = (job,)
    kind = job[0]
    if kind == "piece":
        return piece(build(job[1], ctx, job[3]), job[2])
    p = ctx.period
    w = ctx.window
    region = REGION_WINDOW[1] if w % 8 == 0 else REGION_WINDOW[0]
    if kind == "first_pass":
        return op_first_pass(ctx.lanes, w, w % 2, region)
    if kind == "forward_sub":
        return op_forward_subtransforms(w, region)
    if kind == "bin":
        return op_bin(ctx.lanes, w, region, ctx.coef_set)
    if kind == "forward_bin":
        return op_forward_bin(ctx.lanes, w, region, ctx.coef_set, w % 8 == 0)
    if kind == "inverse_sub":
        return op_inverse_subtransforms(w)
    mu, r2, _ = ctx.config
    if kind == "error":
        return op_error(p, r2, job[1])
    if kind == "error_sub":
        return op_error_subtransforms(p, job[1], 0 if block is None else block)
    # the interleaved structure keeps two copies of the tail store, so the energy transform may
    # run anywhere in its period, and it runs it through the stage-1 region of the windows that
    # do not adapt, which the adapting window leaves free
    early = ctx.structure == "interleaved"
    energy_region = REGION_WINDOW[0] if early else REGION_ESPECTRUM
    if kind == "energy_pass":
        return op_energy_pass(p, p % 4, ctx.coef_set, energy_region, job[1])
    coef_tag = None if ctx.coef_set is None else ("H", ctx.coef_set)
    if kind == "energy":
        return op_drain(ctx.lanes, "energy", p, p % 4, energy_region, lambda k0, c, h: ("NA", p, k0, c, h), 0,
                        {"H": coef_tag, "E_old": ctx.energy_tag, "E_new": ("En", p)}, job[1], ctx.sweep,
                        ctx.structure in WIDE, block, p % 2 if early else None)
    if kind == "round":
        new_tag = ("H", "next") if ctx.coef_set is None else ("H", ctx.coef_set + 1)
        length = None
        if early and job[1] == 0:
            lengths = ctx.length
            length = lambda cx: lengths[p + 1] if isinstance(lengths, dict) else lengths
        return op_round(p, {"A": ("A", p, 3), "H_old": coef_tag, "H_new": new_tag}, job[1], length)
    filt = job[1]
    if kind == "gradient":
        return op_gradient_pass(p, filt, REGION_SCRATCH, job[2], 16 if block is None else block)
    if kind == "constraint":
        return op_constraint(p, filt, ctx.length, REGION_SCRATCH, REGION_ERROR, job[2], mu, ctx.tail_tag, block,
                             (p - 1) % 2 if early else None, ctx.length_tag)
    if kind == "step":
        old = ("A", p, filt - 1) if filt > 0 else ctx.accumulator_tag
        return op_drain(ctx.lanes, "step", p, filt, REGION_ERROR, lambda k0, c, h: ("CA", p, filt, k0, c, h), mu,
                        {"A_old": old, "A_new": ("A", p, filt)}, job[2], wide=ctx.structure in WIDE, block=block)
    raise ValueError(job)


def piece(op, section):
    # the events of one section of an operation as an operation of its own, counted from
    # its first butterfly issue (or its first event when it has none)
    if section is None:
        return op
    chosen = [i for i, name in enumerate(op.sections) if name == section]
    if not chosen:
        raise ScheduleError("%s has no section %s" % (op.name, section))
    issues = [op.events[i][0] for i in chosen if op.events[i][2] == "claim" and op.events[i][3] == "bfly"]
    base = min(issues) if issues else min(op.events[i][0] for i in chosen)
    part = Operation("%s %s" % (op.name, section), op.engine)
    part.section = section
    part.base = base
    part.last = 0
    for i in chosen:
        offset, phase, kind, payload = op.events[i]
        part.events.append((offset - base, phase, kind, payload))
        part.sections.append(section)
        if kind != "compute":
            part.last = max(part.last, offset - base)
    for (word, read, write), name in zip(op.rmws, op.rmw_sections):
        if name == section:
            part.rmws.append((word, read - base, write - base))
            part.rmw_sections.append(section)
    for (offset, kind, period), name in zip(op.tail_accesses, op.tail_sections):
        if name == section:
            part.tail_accesses.append((offset - base, kind, period))
            part.tail_sections.append(section)
    if hasattr(op, "lag_energy"):
        part.lag_energy = op.lag_energy
    return part


class Program:
    def __init__(self, lanes, period, structure="phased"):
        self.lanes = lanes
        self.period = period
        self.structure = structure
        self.operations = STRUCTURES[structure]
        self.filtering = {}
        self.adaptation = {}
        self.lengths = {}

    def chunks(self):
        table = {c: [] for c in range(8)}
        for job, start in self.adaptation.items():
            table[start // self.period].append((start % self.period, job))
        for c in table:
            table[c].sort()
        return table

    def slot_length(self):
        longest = 0
        for name, offset in self.filtering.items():
            longest = max(longest, offset + self.lengths[name])
        for job, start in self.adaptation.items():
            longest = max(longest, start % self.period + self.lengths[job])
        return longest


def initial_state():
    state = {}
    for w in range(32):
        state[("coefA", w)] = (("A", -1, 3), None)
        state[("coefH", w)] = (("H", 0), None)
        state[("coefE", w)] = (("En", -1), None)
    for bank in range(2):
        for entry in range(16):
            state[("tail", bank, entry)] = (("T", -1), None)
            for copy in range(2):
                state[("tail", copy, bank, entry)] = (("T", -1), None)
    for copy in range(2):
        state[("tail_valid", copy)] = (("V", -1), False)
    state[("length",)] = (("L", 0), reference.MAX_LENGTH)
    return state


def op_capture(window, samples=None):
    # the capture writes of a window, placed as if they all landed with its first sample
    op = Operation("capture w%d" % window, "capture")
    bank = window % 2
    for j in range(32):
        value = None
        if samples is not None:
            value = []
            for pol in range(2):
                value.append([tuple(int(v) for v in samples[pol][(j % 16) + 16 * half + 32 * (j // 16)]) for half in range(2)])
        op.write(0, ("ib", 32 * bank + j), ("win", window), {}, lambda cx, value=value: value)
    return op


def capture_cycle(slot_start):
    return slot_start - SLOT_DELAY - 61


class Scheduler:
    def __init__(self, lanes, period, periods=2, log=None, structure="phased"):
        self.lanes = lanes
        self.period = period
        self.periods = periods
        self.structure = structure
        self.slots = 8 * periods + 1
        self.program = Program(lanes, period, structure)
        self.timeline = Timeline()
        self.timeline.initial = initial_state()
        self.log = log
        for s in range(self.slots):
            self.timeline.add(capture_cycle(s * period), op_capture(s))

    def context(self, slot, placing=False):
        ctx = Context(self.lanes, slot, slot // 8, structure=self.structure)
        if placing and ctx.period > 0:
            # the previous period's later jobs are not placed yet
            ctx.energy_tag = None
            ctx.accumulator_tag = None
            ctx.tail_tag = None
            ctx.length_tag = None
        if placing and slot >= 8:
            ctx.coef_set = None
        return ctx

    def place(self, name, copies, low, high, extra=None):
        start = low
        while start < high:
            problem = None
            for base, op in copies:
                problem = self.timeline.conflict(base + start, op)
                if problem:
                    break
            if problem is None and extra is not None:
                problem = extra(start)
            if problem is None:
                added = 0
                try:
                    for base, op in copies:
                        self.timeline.add(base + start, op)
                        added += 1
                    return start
                except ScheduleError as error:
                    problem = str(error)
                    for _ in range(added):
                        self.timeline.remove_last()
            if self.log:
                self.log("  %s at %d: %s" % (name, start, problem))
            start += 1
        return None

    def schedule(self):
        program = self.program
        low = 0
        for name in program.operations:
            copies = [(s * self.period, build(name, self.context(s, placing=True))) for s in range(self.slots)]
            program.lengths[name] = copies[0][1].last + 1
            start = self.place(name, copies, low, low + 4 * self.period)
            if start is None:
                raise ScheduleError("no place for %s" % name)
            program.filtering[name] = start
            low = start

        # the cycle in the slot at which the bin products read each active word
        reader = "bin" if "bin" in program.operations else "forward_bin"
        order = {}
        for offset, _, kind, payload in build(reader, self.context(0)).events:
            if kind == "read" and payload[0][0] == "coefH":
                order[payload[0][1]] = program.filtering[reader] + offset

        previous = 0
        for job in adaptation_jobs():
            name = job_name(job)
            copies = [(8 * p * self.period, build(job, self.context(8 * p, placing=True))) for p in range(self.periods)]
            program.lengths[job] = copies[0][1].last + 1
            extra = None
            if job[0] == "round":
                low, high = 7 * self.period, 8 * self.period

                def extra(start, words=range(4 * job[1], 4 * job[1] + 4)):
                    # written back before the next window's bin stage reads it
                    for w in words:
                        if start + 3 * (w % 4) + 5 >= 8 * self.period + order[w]:
                            return "word %d is written back after the next bin stage reads it" % w
                    return None
            else:
                low, high = previous, 7 * self.period

                def extra(start, period=self.period, wait=EMPTY_WAIT[self.lanes]):
                    # a slot without a window runs only the late part of its chunk
                    if start % period < period - wait:
                        return "before the part of the slot that a slot without a window runs"
                    return None
            start = self.place(name, copies, max(low, previous), high, extra)
            if start is None:
                raise ScheduleError("no place for %s within its chunks" % name)
            program.adaptation[job] = start
            # the sequencer starts one job per cycle
            previous = start + 1
        self.timeline = self.rebuild(program)
        self.timeline.run()
        return program

    def rebuild(self, program, periods=None):
        timeline = Timeline()
        timeline.initial = initial_state()
        periods = self.periods if periods is None else periods
        for s in range(8 * periods + 1):
            timeline.add(capture_cycle(s * self.period), op_capture(s), check=False)
            for name in program.operations:
                timeline.add(s * self.period + program.filtering[name], build(name, self.context(s)), check=False)
        for p in range(periods):
            for job, start in program.adaptation.items():
                timeline.add(8 * p * self.period + start, build(job, self.context(8 * p)), check=False)
        return timeline


# data run against the reference model

def initial_data():
    accum = reference.reset_accumulators()
    active = reference.active_from_accumulators(accum)
    state = {}
    for w in range(32):
        state[("coefA", w)] = (("A", -1, 3), [[tuple(int(v) for v in accum[f][w + 32 * half]) for half in range(2)] for f in range(4)])
        state[("coefH", w)] = (("H", 0), [[tuple(int(v) for v in active[f][w + 32 * half]) for half in range(2)] for f in range(4)])
        state[("coefE", w)] = (("En", -1), [0, 0, 0, 0])
    for bank in range(2):
        for entry in range(16):
            state[("tail", bank, entry)] = (("T", -1), None)
            for copy in range(2):
                state[("tail", copy, bank, entry)] = (("T", -1), None)
    for copy in range(2):
        state[("tail_valid", copy)] = (("V", -1), False)
    state[("length",)] = (("L", 0), reference.MAX_LENGTH)
    return state


def simulate(program, windows, config, starts=None, tail=None, chunks=None, initial=None):
    # windows: list of (x, y) sample arrays; all periods adapt with one configuration;
    # tail: (filter, lags 32 to 63) in the store before the first period; chunks: the start
    # of the slot that runs chunk c of period p, and the first offset its count reaches, by
    # (p, c), where the chunk does not run in the slot of window 8p + c; initial: state
    # left by a core reset
    lanes = program.lanes
    period = program.period
    count = len(windows)
    if starts is None:
        starts = [s * period for s in range(count)]
    timeline = Timeline()
    timeline.initial = initial_data()
    if tail is not None:
        for lag in range(32):
            value = tuple(int(v) for v in tail[1][lag])
            timeline.initial[("tail", lag // 16, lag % 16)] = (("T", -1), (tail[0], value))
            timeline.initial[("tail", 1, lag // 16, lag % 16)] = (("T", -1), (tail[0], value))
        for copy in range(2):
            timeline.initial[("tail_valid", copy)] = (("V", -1), True)
    if initial is not None:
        timeline.initial.update(initial)
    lengths = {0: reference.MAX_LENGTH}
    sweeps = {}
    periods = (count + 7) // 8
    for s in range(count):
        samples = [windows[s][0], windows[s][1]]
        timeline.add(capture_cycle(starts[s]), op_capture(s, samples), check=False)
        ctx = Context(lanes, s, s // 8, config, lengths, program.structure)
        for name in program.operations:
            timeline.add(starts[s] + program.filtering[name], build(name, ctx), check=False)
    for p in range(periods):
        ctx = Context(lanes, 8 * p, p, config, lengths, program.structure)
        ctx.sweep = {"threshold": config[2], "lengths": lengths, "period": p}
        sweeps[p] = ctx.sweep
        for job, start in sorted(program.adaptation.items(), key=lambda item: item[1]):
            chunk, offset = divmod(start, period)
            slot = 8 * p + chunk
            if slot >= count:
                raise ScheduleError("period %d needs window %d" % (p, slot))
            origin, low = (chunks or {}).get((p, chunk), (starts[slot], 0))
            # the count of a slot without a window starts at low, and an entry below it never fires
            if offset >= low:
                timeline.add(origin + offset, build(job, ctx), check=False)
    symbols = {}
    state = timeline.run(data=True, record=symbols)
    return state, symbols, lengths


def emission(symbols, window):
    # beat m leaves once x and y of m are in and beat m - 1 has left; the port
    # register shows it one cycle later
    beat = None
    cycles = []
    for m in range(16):
        ready = max(symbols[(window, pol, m)][0] for pol in range(2)) + 1
        beat = ready if beat is None else max(ready, beat + 1)
        cycles.append(beat + 1)
    return cycles


def compare(program, windows, config, starts=None, tail=None, chunks=None, initial=None):
    engine = reference.Engine()
    engine.core_reset(config)
    engine.tail = tail
    expected = [engine.window(x, y) for x, y in windows]
    state, symbols, lengths = simulate(program, windows, config, starts, tail, chunks, initial)
    problems = []
    for w, ref_symbols in enumerate(expected):
        got = []
        for m in range(16):
            x = symbols[(w, 0, m)][1]
            y = symbols[(w, 1, m)][1]
            got.append((x[0], x[1], y[0], y[1]))
        if got != ref_symbols:
            bad = [m for m in range(16) if got[m] != ref_symbols[m]]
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


# figures

PERIODS = {3: 440, 4: 376, 5: 376, 6: 376}


def runs(program):
    # consecutive jobs of one kind and filter in one chunk at a constant spacing
    result = []
    for chunk, entries in program.chunks().items():
        for offset, job in entries:
            head = job[:-1]
            last = result[-1] if result else None
            if last and last["chunk"] == chunk and last["head"] == head and job[-1] == last["jobs"][-1] + 1 and \
                    (last["stride"] is None or offset - last["offsets"][-1] == last["stride"]):
                last["stride"] = offset - last["offsets"][-1]
                last["jobs"].append(job[-1])
                last["offsets"].append(offset)
            else:
                result.append({"chunk": chunk, "head": head, "jobs": [job[-1]], "offsets": [offset], "stride": None})
    return result


def utilization(program, timeline):
    period = program.period
    busy = {}
    for (cycle, resource), _ in timeline.claims.items():
        if 8 * period <= cycle < 16 * period:
            name = resource[0] if isinstance(resource, tuple) and resource[0] in ("rf_rd", "rf_wr", "tw") else resource
            busy[name] = busy.get(name, 0) + 1
    capacity = {"rf_rd": 8, "rf_wr": 4, "tw": 3}
    table = []
    for name, count in busy.items():
        slots = 8 * period * capacity.get(name, 1)
        table.append((resource_name(name) if not isinstance(name, str) else name, count / 8.0, count / float(slots)))
    table.sort(key=lambda row: -row[2])
    return table


def latency(program, timeline):
    # a window of the second period, at the shortest spacing
    period = program.period
    symbols = {}
    timeline.run(record=symbols)
    slot = 9
    beats = emission(symbols, slot)
    return beats[-1] - (slot * period - SLOT_DELAY)


def report(lanes, period, check=False, out=sys.stdout, structure="phased"):
    scheduler = Scheduler(lanes, period, structure=structure)
    program = scheduler.schedule()
    timeline = scheduler.timeline
    length = program.slot_length()
    delay = latency(program, timeline)
    print("lanes %d" % lanes, file=out)
    print("window period %d cycles" % period, file=out)
    print("slot length %d cycles" % length, file=out)
    print("latency %d cycles at the shortest spacing and for an isolated window" % delay, file=out)
    print("latency %d cycles at most for a window that waits for the previous slot to end" % (delay + length - period), file=out)
    print("latency %d cycles at most for a window that waits for a slot without a window" % (delay + EMPTY_WAIT[lanes]), file=out)
    print("filtering program (offset in the slot):", file=out)
    for name in program.operations:
        print("  %4d  %s" % (program.filtering[name], name), file=out)
    print("adaptation program (chunk, offset, jobs, spacing):", file=out)
    for run in runs(program):
        head = " ".join(str(part) for part in run["head"])
        jobs = run["jobs"]
        span = "%d" % jobs[0] if len(jobs) == 1 else "%d-%d" % (jobs[0], jobs[-1])
        stride = "" if run["stride"] is None else "every %d" % run["stride"]
        print("  %d %4d  %s %s %s" % (run["chunk"], run["offsets"][0], head, span, stride), file=out)
    print("busy cycles per window and utilization:", file=out)
    for name, count, share in utilization(program, timeline):
        print("  %-10s %6.1f  %5.1f%%" % (name, count, 100.0 * share), file=out)
    if check:
        windows = test_windows(16)
        problems, _ = compare(program, windows, (3000, 30000, 200))
        if problems:
            for problem in problems[:10]:
                print("MISMATCH %s" % problem, file=out)
            raise ScheduleError("%d mismatches against the reference model" % len(problems))
        print("data: 16 windows, two adapting periods, bit-exact against the reference model", file=out)
    return program


def test_windows(count, seed=1):
    import numpy as np
    rng = np.random.default_rng(seed)
    return [(rng.integers(-100, 100, size=(64, 2)), rng.integers(-100, 100, size=(64, 2))) for _ in range(count)]


def search(lanes, low, high, step, out=sys.stdout, structure="phased"):
    for period in range(low, high, step):
        try:
            Scheduler(lanes, period, structure=structure).schedule()
        except ScheduleError as error:
            print("lanes %d period %d: %s" % (lanes, period, error), file=out)
            continue
        print("lanes %d period %d: scheduled" % (lanes, period), file=out)
        return period
    return None


JOB_CODES = {"error": 0, "error_sub": 1, "gradient": 2, "constraint": 3, "step": 4,
             "energy_pass": 5, "energy": 6, "round": 7}


def main(argv=None):
    parser = argparse.ArgumentParser(description="cycle-level schedule of the equalizer engine")
    parser.add_argument("--lanes", type=int, default=4, choices=(3, 4, 5, 6))
    parser.add_argument("--period", type=int)
    parser.add_argument("--check", action="store_true", help="also move the data and compare with the reference model")
    parser.add_argument("--search", nargs=3, type=int, metavar=("LOW", "HIGH", "STEP"))
    parser.add_argument("--structure", choices=sorted(STRUCTURES), default="phased")
    args = parser.parse_args(argv)
    if args.search:
        found = search(args.lanes, *args.search, structure=args.structure)
        return 0 if found else 1
    period = args.period or PERIODS[args.lanes]
    try:
        report(args.lanes, period, check=args.check, structure=args.structure)
    except ScheduleError as error:
        print("SCHEDULE FAIL %s" % error)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
