import argparse
import sys

from model import schedule
from model.schedule import SLOT_DELAY, Context, ScheduleError, build, job_name

LATENCY_LIMIT = 512

# locations that hold data from one job to another; register-file entries and capture
# registers live only inside a job and are left to the tag checks
PERSISTENT = ("sp", "coefA", "coefH", "coefE", "tail", "tail_valid", "length", "sym", "ib")


def symbol_latency(lanes, inverse_offset):
    # last sample to last symbol on the port, for a slot that starts on time
    op = build("inverse_sub", Context(lanes, 1, 0))
    symbols = {}
    for offset, _, kind, payload in op.events:
        if kind == "write" and payload[0][0] == "sym":
            tag = payload[1]
            symbols[(tag[1], tag[2], tag[3])] = (inverse_offset + offset, None)
    return schedule.emission(symbols, 1)[-1] + SLOT_DELAY


def access_profile(op):
    # first and last access of each persistent location, as (cycle, phase)
    profile = {}
    for offset, phase, kind, payload in op.events:
        if kind not in ("read", "write") or payload[0][0] not in PERSISTENT:
            continue
        # the tail store is read by all constraint jobs of a period before any energy job
        # writes it, whichever entries they touch
        location = ("tail",) if payload[0][0] == "tail" else payload[0]
        first, last, writes = profile.get(location, ((offset, phase), (offset, phase), False))
        profile[location] = (min(first, (offset, phase)), max(last, (offset, phase)), writes or kind == "write")
    return profile


def refusal_unit(problem):
    if " is busy in cycle " in problem:
        return problem.split(" is busy in cycle ")[0]
    if problem.startswith("reads ") or problem.startswith("writes "):
        return "data order"
    return problem.split(":")[0]


class OverlapScheduler(schedule.Scheduler):
    # every slot runs the same program P cycles after the previous slot, and the jobs of a
    # slot may run on under the next slot's filtering path
    def __init__(self, lanes, period, periods=2, strategy=None, log=None, structure="phased"):
        super().__init__(lanes, period, periods, log=self._refused, structure=structure)
        self.trace = log
        self.strategy = strategy if strategy is not None else STRATEGIES[0]
        self.refusals = {}
        self.profiles = {}

    def _refused(self, line):
        name, problem = line.strip().split(" at ", 1)
        problem = problem.split(": ", 1)[1]
        table = self.refusals.setdefault(name, {})
        unit = refusal_unit(problem)
        table[unit] = table.get(unit, 0) + 1
        if self.trace:
            self.trace(line)

    def refused_by(self, name):
        ranked = sorted(self.refusals.get(name, {}).items(), key=lambda item: -item[1])
        return ", ".join("%s %d" % item for item in ranked[:4])

    def schedule(self):
        self.place_filtering()
        self.place_adaptation()
        program = self.program
        self.timeline = self.rebuild(program)
        self.timeline.run()
        check_chunk_order(self, program)
        check_last_chunk(program)
        return program

    # filtering path

    def place_filtering(self):
        program = self.program
        low = 0
        for name in program.operations:
            copies = [(s * self.period, build(name, self.context(s, placing=True))) for s in range(self.slots)]
            program.lengths[name] = copies[0][1].last + 1
            start = self.place(name, copies, low, self.period)
            if start is None:
                raise ScheduleError("no place for %s (refused by %s)" % (name, self.refused_by(name)))
            program.filtering[name] = start
            low = start

        # a late window waits at most this long, for the previous slot to end or for a
        # slot without a window to reach P
        self.base = symbol_latency(self.lanes, program.filtering["inverse_sub"])
        self.wait = LATENCY_LIMIT - self.base
        if self.wait < 0:
            raise ScheduleError("latency %d cycles at the shortest spacing" % self.base)
        self.empty_start = max(0, self.period - self.wait)

    # adaptation

    def bin_reads(self):
        # the cycle in the slot at which the bin products read each active word
        reader = "bin" if "bin" in self.program.operations else "forward_bin"
        order = {}
        for offset, _, kind, payload in build(reader, self.context(0)).events:
            if kind == "read" and payload[0][0] == "coefH":
                order[payload[0][1]] = self.program.filtering[reader] + offset
        return order

    def chunk_low(self, chunk):
        # first start allowed in a chunk
        if 1 <= chunk <= 6:
            return chunk * self.period + self.empty_start
        return chunk * self.period

    def place_adaptation(self):
        # list scheduling: of the jobs whose predecessors are placed, the one that can
        # start first goes next
        program = self.program
        period = self.period
        self.reads = self.bin_reads()
        self.starts = set()
        jobs = self.strategy["order"]()
        built = {}
        for job in jobs:
            built[job] = [(8 * p * period, build(job, self.context(8 * p, placing=True))) for p in range(self.periods)]
            program.lengths[job] = built[job][0][1].last + 1
            self.profiles[job] = access_profile(built[job][0][1])
        predecessors = dependencies(jobs, self.profiles)
        remaining = critical_paths(jobs, predecessors, program.lengths)
        earliest = {}
        waiting = list(jobs)
        while waiting:
            ready = [job for job in waiting if all(other in program.adaptation for other in predecessors[job])]
            for job in ready:
                if job not in earliest:
                    earliest[job] = self.find_start(job, built[job], 0)
            job = self.pick(ready, earliest, jobs, remaining)
            start = self.find_start(job, built[job], earliest[job] or 0)
            if start is None:
                raise ScheduleError("no place for %s (refused by %s)" % (job_name(job), self.refused_by(job_name(job))))
            if start != earliest[job]:
                earliest[job] = start
                continue
            for base, op in built[job]:
                self.timeline.add(base + start, op)
            program.adaptation[job] = start
            self.starts.add(start)
            waiting.remove(job)
            for other in waiting:
                earliest.pop(other, None)

    def pick(self, ready, earliest, jobs, remaining):
        kind = self.strategy["pick"]
        if kind == "list":
            return ready[0]
        placeable = [job for job in ready if earliest[job] is not None]
        if not placeable:
            return ready[0]
        first = min(earliest[job] for job in placeable)
        if kind == "critical":
            near = [job for job in placeable if earliest[job] <= first + self.strategy["slack"]]
            return max(near, key=lambda job: (remaining[job], -jobs.index(job)))
        return min(placeable, key=lambda job: (earliest[job], jobs.index(job)))

    def find_start(self, job, copies, low):
        period = self.period
        op = copies[0][1]
        name = job_name(job)
        first, high = self.order_bounds(job, self.profiles[job])
        if job[0] == "round":
            first, high = max(first, 7 * period), min(high, 8 * period)
        high = min(high, 8 * period)
        for start in range(max(low, first), high):
            chunk, offset = divmod(start, period)
            problem = None
            if start in self.starts:
                problem = "job start: another job starts in cycle %d" % start
            elif start < self.chunk_low(chunk):
                problem = "slot without a window: starts before offset %d" % self.empty_start
            elif offset + op.last + 1 > period + self.wait:
                problem = "slot length: ends after %d" % (period + self.wait)
            elif job[0] == "round":
                for w in range(4 * job[1], 4 * job[1] + 4):
                    if start + 3 * (w % 4) + 5 >= 8 * period + self.reads[w]:
                        problem = "coefficient order: word %d is written back after the next bin stage reads it" % w
            if problem is None:
                for base, copy in copies:
                    problem = self.timeline.conflict(base + start, copy)
                    if problem:
                        break
            if problem is None:
                return start
            self._refused("  %s at %d: %s" % (name, start, problem))
        return None

    def order_bounds(self, job, profile):
        # a job takes every location after the jobs placed before it have finished with it,
        # and in the same or a later chunk, so that a slot without a window can stretch the
        # distance between chunks; the next period's copy comes after all of this period
        period = self.period
        low, high = 0, 16 * period
        for other, start in self.program.adaptation.items():
            theirs = self.profiles[other]
            for location, (first, last, writes) in profile.items():
                if location not in theirs or not (writes or theirs[location][2]):
                    continue
                their_first, their_last, _ = theirs[location]
                after = start + their_last[0] - first[0] + (1 if their_last[1] >= first[1] else 0)
                low = max(low, after, self.chunk_low(start // period))
                before = 8 * period + start + their_first[0] - last[0] - (0 if last[1] < their_first[1] else 1)
                high = min(high, before + 1)
        return low, high


def check_chunk_order(scheduler, program):
    # two jobs that share a location meet in the order of their chunks
    period = program.period
    jobs = list(program.adaptation.items())
    for index, (job, start) in enumerate(jobs):
        profile = scheduler.profiles[job]
        for other, other_start in jobs[index + 1:]:
            theirs = scheduler.profiles[other]
            if start // period == other_start // period:
                continue
            early, late = ((job, start, profile), (other, other_start, theirs))
            if other_start < start:
                early, late = late, early
            for location, (first, last, writes) in early[2].items():
                if location in late[2] and (writes or late[2][location][2]):
                    if (early[1] + last[0], last[1]) >= (late[1] + late[2][location][0][0], late[2][location][0][1]):
                        raise ScheduleError("chunk order: %s and %s meet on %s out of chunk order"
                                            % (job_name(early[0]), job_name(late[0]), schedule.location_name(location)))


def check_last_chunk(program):
    # chunk 7 runs only in the slot of window 8p + 7, so a job of the update placed there
    # would wait for that window, and be lost if it never came
    for job, start in program.adaptation.items():
        if start // program.period == 7 and job[0] != "round":
            raise ScheduleError("chunk 7: %s starts at offset %d" % (job_name(job), start % program.period))


def dependencies(jobs, profiles):
    # a job follows every earlier job of the list that it shares a location with, and one
    # of them writes it
    result = {}
    for index, job in enumerate(jobs):
        mine = profiles[job]
        result[job] = [other for other in jobs[:index]
                       if any(location in profiles[other] and (writes or profiles[other][location][2])
                              for location, (_, _, writes) in mine.items())]
    return result


def critical_paths(jobs, predecessors, lengths):
    # longest chain of job lengths from each job to the end of the period
    successors = {job: [] for job in jobs}
    for job in jobs:
        for other in predecessors[job]:
            successors[other].append(job)
    remaining = {}
    for job in reversed(jobs):
        remaining[job] = lengths[job] + max([remaining[other] for other in successors[job]] or [0])
    return remaining


def list_order():
    return schedule.adaptation_jobs()


PERIODS = {3: 440, 4: 362, 5: 362, 6: 362}

STRATEGIES = [
    {"name": "earliest ready job first", "order": list_order, "pick": "earliest"},
    {"name": "list order", "order": list_order, "pick": "list"},
    {"name": "longest chain within 8 cycles of the earliest", "order": list_order, "pick": "critical", "slack": 8},
    {"name": "longest chain within 32 cycles of the earliest", "order": list_order, "pick": "critical", "slack": 32},
]


def figures(scheduler, program):
    timeline = scheduler.timeline
    period = program.period
    length = program.slot_length()
    base = schedule.latency(program, timeline)
    empty = min(start % period for job, start in program.adaptation.items() if 1 <= start // period <= 6)
    # a slot without a window starts its count at E, no earlier than P + E after the previous
    # slot, so its jobs keep the distance of the regular program; a window that arrives while it
    # runs starts its own slot when the count reaches P - 1
    return {"length": length, "empty_start": empty, "empty_after": max(length, period + empty), "shortest": base,
            "late": base + length - period, "behind_empty": base + period - empty}


def report(lanes, period, strategy, check=False, out=sys.stdout, structure="phased"):
    scheduler = OverlapScheduler(lanes, period, strategy=strategy, structure=structure)
    program = scheduler.schedule()
    numbers = figures(scheduler, program)
    print("lanes %d" % lanes, file=out)
    print("structure %s" % structure, file=out)
    print("placement: %s" % strategy["name"], file=out)
    print("window period %d cycles" % period, file=out)
    print("slot length %d cycles" % numbers["length"], file=out)
    print("a slot without a window starts its count at %d" % numbers["empty_start"], file=out)
    print("latency %d cycles at the shortest spacing and for an isolated window" % numbers["shortest"], file=out)
    print("latency %d cycles at most for a window that waits for the previous slot to end" % numbers["late"], file=out)
    print("latency %d cycles at most for a window that waits for a slot without a window" % numbers["behind_empty"], file=out)
    worst = max(numbers["shortest"], numbers["late"], numbers["behind_empty"])
    if worst > LATENCY_LIMIT:
        raise ScheduleError("latency %d cycles exceeds %d" % (worst, LATENCY_LIMIT))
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
    return program


def search(lanes, low, high, step, out=sys.stdout, structure="phased"):
    for period in range(low, high, step):
        for strategy in STRATEGIES:
            scheduler = OverlapScheduler(lanes, period, strategy=strategy, structure=structure)
            try:
                scheduler.schedule()
            except ScheduleError as error:
                print("lanes %d period %d, %s: %s" % (lanes, period, strategy["name"], error), file=out)
                continue
            print("lanes %d period %d, %s: scheduled" % (lanes, period, strategy["name"]), file=out)
            return period, strategy
    return None, None


# the program that the RTL runs
BUILT = {"lanes": 6, "period": 312, "structure": "streamed"}


def built_program():
    scheduler = OverlapScheduler(BUILT["lanes"], BUILT["period"], structure=BUILT["structure"])
    program = scheduler.schedule()
    return scheduler, program


def emit_package(scheduler, program, path):
    # the sequencer's program: slot timing, filtering offsets and the jobs in start order
    period = program.period
    numbers = figures(scheduler, program)
    ordered = sorted(program.adaptation.items(), key=lambda item: item[1])
    for job, start in ordered:
        # the slot that follows starts in offset P - 1, and no job fires in that cycle
        if start % period >= period - 1:
            raise ScheduleError("%s starts in the last cycle of its slot" % job_name(job))
    lines = ["// generated by model/schedule_overlap.py --emit; do not edit",
             "package fde_program_pkg;",
             "",
             "  import fde_pkg::*;",
             "",
             "  parameter int PROGRAM_LANES = %d;" % program.lanes,
             "  parameter int JOBS = %d;" % len(ordered),
             "  parameter int PERIOD = %d;" % period,
             "  parameter int SLOT_LENGTH = %d;" % numbers["length"],
             "  parameter int EMPTY_START = %d;" % numbers["empty_start"],
             "  parameter int EMPTY_AFTER = %d;" % numbers["empty_after"]]
    for name in program.operations:
        lines.append("  parameter int OFFSET_%s = %d;" % (name.upper(), program.filtering[name]))
    plan = schedule.BlockPlan(program.lanes)
    lines += ["",
              "  // streamed forward transform: blocks, fold pairs, spectrum writes",
              "  parameter int STREAM_START = %d;" % schedule.STREAM_START,
              "  parameter int STREAM_PRODUCTS = %d;" % schedule.STREAM_PRODUCTS,
              "  parameter int BLOCK = %d;" % plan.length,
              "  parameter int PAIR_FIRST_LAST = %d;" % plan.pairs[0][1],
              "  parameter int KEEP_X = %d;" % plan.keep[0],
              "  parameter int KEEP_Y = %d;" % plan.keep[1],
              "  parameter int WRITE_X = %d;" % plan.writes[0],
              "  parameter int WRITE_Y = %d;" % plan.writes[1],
              "",
              "  // bin product of a lane in cycle j of a block: valid and product index",
              "  function automatic logic [3:0] bin_slot(input int cycle, input int lane);",
              "    unique case (8 * cycle + lane)"]
    for (cycle, lane), (pair, product) in sorted(plan.slots.items()):
        lines.append("      %d: return 4'b1%s;" % (8 * cycle + lane, format(product, "03b")))
    lines += ["      default: return 4'b0000;",
              "    endcase",
              "  endfunction"]
    lines += ["",
              "  typedef struct packed {",
              "    logic [2:0] chunk;",
              "    logic [8:0] offset;",
              "    logic [2:0] kind;",
              "    logic [1:0] filter;",
              "    logic [2:0] index;",
              "  } job_t;",
              ""]
    for code, name in sorted((v, k) for k, v in schedule.JOB_CODES.items()):
        lines.append("  parameter logic [2:0] JOB_%s = 3'd%d;" % (name.upper(), code))
    lines += ["",
              "  function automatic job_t job(input int number);",
              "    job_t entry;",
              "    entry = '0;",
              "    unique case (number)"]
    for number, (job, start) in enumerate(ordered):
        chunk, offset = divmod(start, period)
        kind = job[0]
        filt = job[1] if kind in ("gradient", "constraint", "step") else 0
        lines.append("      %d: entry = '{3'd%d, 9'd%d, JOB_%s, 2'd%d, 3'd%d};" % (number, chunk, offset, kind.upper(), filt, job[-1]))
    lines += ["      default: entry = '0;",
              "    endcase",
              "    return entry;",
              "  endfunction",
              "",
              "  // first job of each chunk",
              "  function automatic int chunk_first(input int chunk);",
              "    unique case (chunk)"]
    for c in range(8):
        first = next((n for n, (_, start) in enumerate(ordered) if start // period >= c), len(ordered))
        lines.append("      %d: return %d;" % (c, first))
    lines += ["      default: return %d;" % len(ordered),
              "    endcase",
              "  endfunction",
              "",
              "endpackage"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="overlapped schedule of the equalizer engine")
    parser.add_argument("--lanes", type=int, default=4, choices=(3, 4, 5, 6))
    parser.add_argument("--period", type=int)
    parser.add_argument("--strategy", type=int, help="index of the placement strategy, else the first that places")
    parser.add_argument("--check", action="store_true", help="also move the data and compare with the reference model")
    parser.add_argument("--search", nargs=3, type=int, metavar=("LOW", "HIGH", "STEP"))
    parser.add_argument("--structure", choices=sorted(schedule.STRUCTURES), default="phased")
    parser.add_argument("--emit", metavar="PATH", help="write the sequencer's program package of the built program")
    parser.add_argument("--alone", action="store_true",
                        help="interleaved structure: length of the adaptation chain with no window beside it")
    args = parser.parse_args(argv)
    if args.structure == "interleaved":
        from model import schedule_interleave
        return schedule_interleave.main(args)
    if args.emit:
        emit_package(*built_program(), args.emit)
        return 0
    if args.search:
        period, _ = search(args.lanes, *args.search, structure=args.structure)
        return 0 if period else 1
    period = args.period or PERIODS[args.lanes]
    strategies = STRATEGIES if args.strategy is None else [STRATEGIES[args.strategy]]
    for strategy in strategies:
        try:
            report(args.lanes, period, strategy, check=args.check, structure=args.structure)
            return 0
        except ScheduleError as error:
            print("SCHEDULE FAIL %s: %s" % (strategy["name"], error))
    return 1


if __name__ == "__main__":
    sys.exit(main())
