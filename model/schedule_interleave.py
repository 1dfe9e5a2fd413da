import sys

from model import schedule, schedule_overlap
from model.schedule import ScheduleError, build, job_name
from model.schedule_overlap import OverlapScheduler, access_profile

# the stages of a job that the sequencer starts apart, in data order
PIECES = {
    "error_sub": ("s2", "s3"),
    "constraint": ("s2", "s3", "s1"),
    "step": ("s2", "s3", "drain"),
    "energy": ("s2", "s3", "drain"),
}

# register blocks that a job may take, first choice first
BLOCKS = {
    "error_sub": (0, 16),
    "constraint": (0, 16),
    "step": (0, 16),
    "energy": (0, 16),
    "gradient": (16, 0),
}

# longest wait between two stages of one job, in cycles
STAGE_GAP = 48


def job_order():
    # the energy transform measures the set in force during the period and writes the other
    # copy of the tail store, so it goes first, ahead of the error
    jobs = schedule.adaptation_jobs()
    energy = [job for job in jobs if job[0] in ("energy_pass", "energy")]
    return energy + [job for job in jobs if job not in energy]


def pieces(job, block):
    names = PIECES.get(job[0], (None,))
    return [("piece", job, name, block) for name in names]


def piece_name(job):
    if job[0] != "piece":
        return job_name(job)
    block = "" if job[3] is None else " b%d" % job[3]
    section = "" if job[2] is None else " " + job[2]
    return job_name(job[1]) + section + block


def base_job(job):
    return job[1] if job[0] == "piece" else job


class InterleavedScheduler(OverlapScheduler):
    # each job is split into its stages, each stage starts on its own and the register block
    # of a job is chosen when it is placed, so the stages of several jobs and of the filtering
    # path share the butterfly cycle by cycle
    def __init__(self, lanes, period, periods=2, strategy=None, log=None, gap=STAGE_GAP):
        super().__init__(lanes, period, periods, strategy=strategy, log=log, structure="interleaved")
        self.gap = gap

    def bounds(self, job):
        # chunk 7 runs only in the slot of window 8p + 7, and slots that run no chunk may come
        # before it, so it holds the rounding alone and every other stage starts by chunk 6
        first, high = self.order_bounds(job, self.profiles[job])
        if base_job(job)[0] == "round":
            return max(first, 7 * self.period), min(high, 8 * self.period)
        return first, min(high, 7 * self.period)

    def problem(self, job, copies, start, bounds):
        # the rules of one start, as in the job placement of the overlapped program
        period = self.period
        chunk, offset = divmod(start, period)
        first, high = bounds
        kind = base_job(job)[0]
        if start < first or start >= high:
            return "data order: outside %d to %d" % (first, high)
        if start in self.starts:
            return "job start: another job starts in cycle %d" % start
        if start < self.chunk_low(chunk):
            return "slot without a window: starts before offset %d" % self.empty_start
        if offset + copies[0][1].last + 1 > period + self.wait:
            return "slot length: ends after %d" % (period + self.wait)
        if kind == "round":
            index = base_job(job)[1]
            for w in range(4 * index, 4 * index + 4):
                if start + 3 * (w % 4) + 5 >= 8 * period + self.reads[w]:
                    return "coefficient order: word %d is written back after the next bin stage reads it" % w
        for base, copy in copies:
            problem = self.timeline.conflict(base + start, copy)
            if problem:
                return problem
        return None

    def add(self, job, copies, start):
        for base, copy in copies:
            self.timeline.add(base + start, copy)
        self.starts.add(start)
        self.program.adaptation[job] = start

    def remove(self, job, copies, start):
        for _ in copies:
            self.timeline.remove_last()
        self.starts.discard(start)
        del self.program.adaptation[job]

    def chain(self, variant, low, commit=False):
        # the first stage at the earliest start from low, each later stage at the earliest
        # start after the one before
        parts = self.parts[variant]
        limits = [self.bounds(job) for job, _ in parts]
        first, high = limits[0]
        for start in range(max(low, first), high):
            problem = self.problem(parts[0][0], parts[0][1], start, limits[0])
            if problem:
                self._refused("  %s at %d: %s" % (piece_name(parts[0][0]), start, problem))
                continue
            self.add(parts[0][0], parts[0][1], start)
            placed = [(parts[0][0], parts[0][1], start)]
            previous = start
            for (job, copies), bounds in zip(parts[1:], limits[1:]):
                found = None
                limit = previous + self.gap
                for later in range(previous + 1, limit):
                    problem = self.problem(job, copies, later, bounds)
                    if problem is None:
                        found = later
                        break
                    self._refused("  %s at %d: %s" % (piece_name(job), later, problem))
                if found is None:
                    break
                self.add(job, copies, found)
                placed.append((job, copies, found))
                previous = found
            complete = len(placed) == len(parts)
            if not (complete and commit):
                for job, copies, at in reversed(placed):
                    self.remove(job, copies, at)
            if complete:
                return start
        return None

    def find(self, job, low):
        best = None
        for block in BLOCKS.get(job[0], (None,)):
            variant = (job, block)
            start = self.chain(variant, low)
            if start is not None and (best is None or start < best[0]):
                best = (start, variant)
                if start == low:
                    break
        return best

    def place_adaptation(self):
        program = self.program
        period = self.period
        self.reads = self.bin_reads()
        self.starts = set()
        jobs = job_order()
        self.parts = {}
        whole = {}
        for job in jobs:
            for block in BLOCKS.get(job[0], (None,)):
                parts = []
                for part in pieces(job, block):
                    copies = [(8 * p * period, build(part, self.context(8 * p, placing=True))) for p in range(self.periods)]
                    program.lengths[part] = copies[0][1].last + 1
                    self.profiles[part] = access_profile(copies[0][1])
                    parts.append((part, copies))
                self.parts[(job, block)] = parts
            op = build(job, self.context(0, placing=True))
            whole[job] = access_profile(op)
            program.lengths[job] = op.last + 1
        predecessors = schedule_overlap.dependencies(jobs, whole)
        remaining = schedule_overlap.critical_paths(jobs, predecessors, program.lengths)
        for job in jobs:
            del program.lengths[job]
        earliest = {}
        placed = set()
        waiting = list(jobs)
        while waiting:
            ready = [job for job in waiting if all(other in placed for other in predecessors[job])]
            for job in ready:
                if job not in earliest:
                    found = self.find(job, 0)
                    earliest[job] = None if found is None else found[0]
            job = self.pick(ready, earliest, jobs, remaining)
            found = self.find(job, earliest[job] or 0)
            if found is None:
                raise ScheduleError("no place for %s (refused by %s)" % (job_name(job), self.refused_by(job_name(job))))
            start, variant = found
            if start != earliest[job]:
                # a lower bound until something else is placed
                earliest[job] = start
                continue
            self.chain(variant, start, commit=True)
            placed.add(job)
            waiting.remove(job)
            for other in waiting:
                earliest.pop(other, None)

    def _refused(self, line):
        name, problem = line.strip().split(" at ", 1)
        problem = problem.split(": ", 1)[1]
        # refusals count against the job, whichever stage met them
        words = name.split()
        while words[-1] in ("s1", "s2", "s3", "drain") or (words[-1][0] == "b" and words[-1][1:].isdigit()):
            words.pop()
        name = " ".join(words)
        table = self.refusals.setdefault(name, {})
        unit = schedule_overlap.refusal_unit(problem)
        table[unit] = table.get(unit, 0) + 1
        if self.trace:
            self.trace(line)


def check_stage_order(program):
    # the stages of one job run in data order, in one register block
    stages = {}
    for job, start in program.adaptation.items():
        if job[0] == "piece":
            stages.setdefault(job[1], []).append((PIECES.get(job[1][0], (None,)).index(job[2]), start, job))
    for job, entries in stages.items():
        entries.sort()
        starts = [start for _, start, _ in entries]
        if starts != sorted(starts) or len(set(starts)) != len(starts):
            raise ScheduleError("stages of %s start out of order: %s" % (job_name(job), starts))
        blocks = {entry[2][3] for entry in entries}
        if len(blocks) > 1:
            raise ScheduleError("stages of %s use register blocks %s" % (job_name(job), sorted(blocks)))


def check_last_chunk(program):
    for job, start in program.adaptation.items():
        if start // program.period == 7 and base_job(job)[0] != "round":
            raise ScheduleError("chunk 7: %s of an earlier job starts at offset %d" % (piece_name(job), start % program.period))


def check_latency(scheduler, program):
    numbers = schedule_overlap.figures(scheduler, program)
    worst = max(numbers["shortest"], numbers["late"], numbers["behind_empty"])
    if worst > schedule_overlap.LATENCY_LIMIT:
        raise ScheduleError("latency %d cycles exceeds %d (E = %d)" % (worst, schedule_overlap.LATENCY_LIMIT,
                                                                        numbers["empty_start"]))
    return numbers


def schedule_program(lanes, period, strategy, gap=STAGE_GAP):
    scheduler = InterleavedScheduler(lanes, period, strategy=strategy, gap=gap)
    scheduler.place_filtering()
    scheduler.place_adaptation()
    program = scheduler.program
    scheduler.timeline = scheduler.rebuild(program)
    scheduler.timeline.run()
    schedule_overlap.check_chunk_order(scheduler, program)
    check_stage_order(program)
    check_last_chunk(program)
    check_latency(scheduler, program)
    problems = check_late_order(scheduler, program)
    if problems:
        raise ScheduleError(problems[0])
    return scheduler, program


def late_starts(program, count, pattern):
    # slot starts where a window arrives late: after slot s the next slot starts P later
    # (False) or once slot s has ended (True), as the sequencer does
    length = program.slot_length()
    starts = [0]
    for s in range(1, count):
        late = pattern(s - 1)
        starts.append(starts[-1] + (max(length, program.period) if late else program.period))
    return starts


LATE_PATTERNS = {
    "every slot late": lambda s: True,
    "every other slot late": lambda s: s % 2 == 0,
    "slots 3, 4, 9 and 12 late": lambda s: s in (3, 4, 9, 12),
}


# chunks 1 to 6 of every period, each in a slot without a window (E) or in the slot of the next
# window (W); the windows left over after chunk 6 run no chunk
EMPTY_PATTERNS = {
    "chunks 1 to 6 without a window": "EEEEEE",
    "chunk 1 without a window": "EWWWWW",
    "chunk 6 without a window": "WWWWWE",
    "chunks 1, 3 and 5 without a window": "EWEWEW",
    "chunks 2, 4 and 6 without a window": "WEWEWE",
}


def empty_starts(program, count, pattern, low):
    # a slot without a window reaches count low once the previous slot has ended and no
    # earlier than P + low after its start, and a window that arrives during it starts its
    # slot P after that slot's count 0
    period = program.period
    length = program.slot_length()
    starts = []
    chunks = {}
    origin = 0
    for p in range(count // 8):
        starts.append(origin)
        for chunk, kind in enumerate(pattern, 1):
            if kind == "E":
                origin = max(origin + length, origin + period + low) - low
                chunks[(p, chunk)] = (origin, low)
            else:
                origin += period
                starts.append(origin)
                chunks[(p, chunk)] = (origin, 0)
        while len(starts) < 8 * p + 8:
            origin += period
            starts.append(origin)
        chunks[(p, 7)] = (origin, 0)
        origin += period
    return starts, chunks


def arrangements(program, count, low=None):
    # every late pattern, and every pattern of slots without a window at count low (E)
    if low is None:
        low = empty_start(program)
    result = [(name, late_starts(program, count, pattern), None) for name, pattern in LATE_PATTERNS.items()]
    for name, pattern in EMPTY_PATTERNS.items():
        starts, chunks = empty_starts(program, count, pattern, low)
        result.append((name, starts, chunks))
    return result


def empty_start(program):
    # E: the least offset of any stage entry of chunks 1 to 6, carried stages included
    return min(start % program.period for start in program.adaptation.values() if 1 <= start // program.period <= 6)


def arrange(scheduler, program, starts, seed=False, chunks=None):
    # the program's operations at the given slot starts, tags only; seed gives every read of a
    # memory word that nothing in the timeline writes the tag it expects, for programs that
    # hold only a few stages
    timeline = schedule.Timeline()
    timeline.initial = schedule.initial_state()
    for s, start in enumerate(starts):
        timeline.add(schedule.capture_cycle(start), schedule.op_capture(s), check=False)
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
                    timeline.add(origin + offset, build(job, scheduler.context(8 * p)), check=False)
    if seed:
        written = {location for location in timeline.writes}
        for _, op in timeline.placed:
            for _, _, kind, payload in op.events:
                location = payload[0] if kind == "read" else None
                if location and location[0] in schedule_overlap.PERSISTENT and location not in written and payload[1] is not None:
                    timeline.initial.setdefault(location, (payload[1], None))
    return timeline


def check_late_order(scheduler, program, count=17, seed=False, low=None):
    # the order checks of the timeline (units, tags, read-modify-writes, tail) with late slots
    # and slots without a window
    problems = []
    for name, starts, chunks in arrangements(program, count, low):
        try:
            arrange(scheduler, program, starts, seed, chunks).run()
        except ScheduleError as error:
            problems.append("%s: %s" % (name, error))
    return problems


def check_late(program, windows, config, low=None):
    # a register block that carries data from one chunk to the next must survive the
    # longer distance of a late window or a slot without a window, so the data run is
    # repeated with both
    problems = []
    for name, starts, chunks in arrangements(program, len(windows), low):
        try:
            found, _ = schedule.compare(program, windows, config, starts, chunks=chunks)
        except ScheduleError as error:
            found = [str(error)]
        problems += ["%s: %s" % (name, problem) for problem in found]
    return problems


def adaptation_alone(lanes, period=2000, strategy=None):
    # the adaptation chain with no filtering path beside it but the adapting window's own, as a
    # measure of its length: the cycles from its first stage to the end of its last
    scheduler = InterleavedScheduler(lanes, period, periods=1, strategy=strategy or schedule_overlap.STRATEGIES[0])
    scheduler.place_filtering()
    timeline = schedule.Timeline()
    timeline.initial = schedule.initial_state()
    for start, op in scheduler.timeline.placed:
        if op.engine == "capture" or start < period:
            timeline.add(start, op, check=False)
    scheduler.timeline = timeline
    scheduler.empty_start = 0
    scheduler.place_adaptation()
    program = scheduler.program
    ends = [start + program.lengths[job] for job, start in program.adaptation.items() if base_job(job)[0] != "round"]
    error = min(start for job, start in program.adaptation.items() if base_job(job)[0] == "error")
    return error, max(ends)


def listing(program):
    rows = []
    for job, start in sorted(program.adaptation.items(), key=lambda item: item[1]):
        chunk, offset = divmod(start, program.period)
        rows.append((chunk, offset, piece_name(job)))
    return rows


def report(lanes, period, strategy, check=False, out=sys.stdout, listing_out=None):
    scheduler, program = schedule_program(lanes, period, strategy)
    numbers = schedule_overlap.figures(scheduler, program)
    print("lanes %d" % lanes, file=out)
    print("structure interleaved", file=out)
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
    print("adaptation program: %d stages (chunk, offset, stage):" % len(program.adaptation), file=out)
    for chunk, offset, name in listing(program):
        print("  %d %4d  %s" % (chunk, offset, name), file=listing_out or out)
    print("busy cycles per window and utilization:", file=out)
    for name, count, share in schedule.utilization(program, scheduler.timeline):
        print("  %-16s %6.1f  %5.1f%%" % (name, count, 100.0 * share), file=out)
    if check:
        problems, _ = schedule.compare(program, schedule.test_windows(16), (3000, 30000, 200))
        if problems:
            for problem in problems[:10]:
                print("MISMATCH %s" % problem, file=out)
            raise ScheduleError("%d mismatches against the reference model" % len(problems))
        print("data: 16 windows, two adapting periods, bit-exact against the reference model", file=out)
        problems = check_late(program, schedule.test_windows(16), (3000, 30000, 200))
        if problems:
            for problem in problems[:10]:
                print("MISMATCH %s" % problem, file=out)
            raise ScheduleError("%d mismatches at late spacings or behind slots without a window" % len(problems))
        print("data: the same windows with late slots (%s), bit-exact" % ", ".join(LATE_PATTERNS), file=out)
        print("data: the same windows with slots without a window from count %d (%s), bit-exact"
              % (empty_start(program), ", ".join(EMPTY_PATTERNS)), file=out)
    return scheduler, program


# smallest period found by the downward search, by lane count, and the placement order that gave it
PERIODS = {5: (327, 1), 6: (310, 1)}


def search(lanes, low, high, step, out=sys.stdout):
    # downward from high: the placement is not monotonic in P, so every period of the range is
    # tried with every placement order and the smallest that places is kept
    found = None
    for period in range(high, low - 1, -step):
        for index, strategy in enumerate(schedule_overlap.STRATEGIES):
            try:
                scheduler, program = schedule_program(lanes, period, strategy)
            except ScheduleError as error:
                print("lanes %d period %d, %s: %s" % (lanes, period, strategy["name"], error), file=out)
                continue
            numbers = schedule_overlap.figures(scheduler, program)
            worst = max(numbers["shortest"], numbers["late"], numbers["behind_empty"])
            state = "scheduled" if worst <= schedule_overlap.LATENCY_LIMIT else "latency %d" % worst
            print("lanes %d period %d, %s: %s" % (lanes, period, strategy["name"], state), file=out)
            if worst <= schedule_overlap.LATENCY_LIMIT:
                found = (period, index)
                break
    return found


def main(args):
    if args.alone:
        first, last = adaptation_alone(args.lanes)
        print("lanes %d: alone, the adaptation runs from the error job in cycle %d to cycle %d, %d cycles"
              " before the rounding" % (args.lanes, first, last, last - first))
        return 0
    if args.emit:
        print("SCHEDULE FAIL the interleaved program has no sequencer package")
        return 1
    if args.search:
        found = search(args.lanes, *args.search)
        if found is None:
            print("lanes %d: no period of the range places" % args.lanes)
            return 1
        print("lanes %d: smallest period %d (%s)" % (args.lanes, found[0], schedule_overlap.STRATEGIES[found[1]]["name"]))
        return 0
    if args.period is None and args.lanes not in PERIODS:
        print("SCHEDULE FAIL no period found for the interleaved structure at %d lanes" % args.lanes)
        return 1
    period, index = (args.period, args.strategy) if args.period is not None else PERIODS[args.lanes]
    strategies = schedule_overlap.STRATEGIES if index is None else [schedule_overlap.STRATEGIES[index]]
    for strategy in strategies:
        try:
            report(args.lanes, period, strategy, check=args.check)
            return 0
        except ScheduleError as error:
            print("SCHEDULE FAIL %s: %s" % (strategy["name"], error))
    return 1
