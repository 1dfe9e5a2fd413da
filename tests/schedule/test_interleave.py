import numpy as np
import pytest

from model import fde_model, schedule, schedule_interleave, schedule_overlap


@pytest.fixture(scope="module")
def interleaved():
    period, index = schedule_interleave.PERIODS[6]
    return schedule_interleave.schedule_program(6, period, schedule_overlap.STRATEGIES[index])


def test_interleaved_program_runs_without_conflict(interleaved):
    scheduler, program = interleaved
    scheduler.rebuild(program).run()


def test_interleaved_symbols_and_coefficients_match_the_model(interleaved):
    _, program = interleaved
    problems, _ = schedule.compare(program, schedule.test_windows(16), (3000, 30000, 200))
    assert problems == []


def test_interleaved_program_matches_the_model_with_late_slots(interleaved):
    _, program = interleaved
    assert schedule_interleave.check_late(program, schedule.test_windows(16), (3000, 30000, 200)) == []


def test_interleaved_latency_stays_within_the_limit(interleaved):
    scheduler, program = interleaved
    numbers = schedule_overlap.figures(scheduler, program)
    assert max(numbers["shortest"], numbers["late"], numbers["behind_empty"]) <= schedule_overlap.LATENCY_LIMIT


def test_interleaved_period_is_below_the_streamed_one(interleaved):
    _, program = interleaved
    assert program.period < schedule_overlap.BUILT["period"]


def test_every_job_is_placed_in_all_its_stages(interleaved):
    _, program = interleaved
    stages = {}
    for job in program.adaptation:
        stages.setdefault(job[1], set()).add(job[2])
    assert set(stages) == set(schedule.adaptation_jobs())
    for job, names in stages.items():
        assert names == set(schedule_interleave.PIECES.get(job[0], (None,))), job


def test_stages_hold_every_event_of_their_job():
    context = schedule.Context(6, 0, 0, (3000, 30000, 200), 32, "interleaved")
    for job in (("error_sub", 1), ("constraint", 2, 3), ("step", 1, 2), ("energy", 0)):
        whole = schedule.build(job, context, 16)
        parts = [schedule.build(part, context) for part in schedule_interleave.pieces(job, 16)]
        rebuilt = sorted((offset + part.base, phase, kind, repr(payload[0]) if kind != "claim" else repr(payload))
                         for part in parts for offset, phase, kind, payload in part.events)
        original = sorted((offset, phase, kind, repr(payload[0]) if kind != "claim" else repr(payload))
                          for offset, phase, kind, payload in whole.events)
        assert rebuilt == original, job


def carry(period):
    # stage 2 of a constraint job near the end of chunk 1 and its stage 3 early in chunk 2, in
    # register block 0, with stage 2 of an error transform in the same block just before the chunk
    # ends; its column writes land one cycle behind the rows that stage 3 reads
    scheduler = schedule_interleave.InterleavedScheduler(6, period)
    program = schedule.Program(6, period, "interleaved")
    program.operations = ()
    program.adaptation = {
        ("piece", ("constraint", 0, 0), "s2", 0): 2 * period - 20,
        ("piece", ("constraint", 0, 0), "s3", 0): 2 * period + 3,
        ("piece", ("error_sub", 1), "s2", 0): 2 * period - 1,
    }
    for job in program.adaptation:
        program.lengths[job] = schedule.build(job, scheduler.context(0)).last + 1
    return scheduler, program


def test_a_carry_across_a_chunk_holds_at_the_shortest_spacing():
    scheduler, program = carry(300)
    schedule_interleave.arrange(scheduler, program, [300 * s for s in range(8)], seed=True).run()


def test_a_carry_overwritten_when_the_next_slot_is_late_is_caught():
    # once the next slot starts late, the error transform of the earlier chunk writes the block
    # before the constraint's stage 3 reads it
    scheduler, program = carry(300)
    problems = schedule_interleave.check_late_order(scheduler, program, count=8, seed=True)
    assert problems and all("expecting (('csub'" in problem for problem in problems)


def test_a_stage_that_reads_a_reused_block_is_refused():
    scheduler, program = carry(300)
    timeline = schedule_interleave.arrange(scheduler, program, [300 * s for s in range(8)], seed=True)
    late = schedule.build(("piece", ("constraint", 0, 0), "s3", 0), scheduler.context(0))
    with pytest.raises(schedule.ScheduleError, match="reads rf"):
        timeline.add(2 * 300 + 20, late)


def test_stages_out_of_order_are_caught(interleaved):
    _, program = interleaved
    saved = dict(program.adaptation)
    stage = {job[2]: job for job in program.adaptation if job[1] == ("constraint", 1, 2)}
    program.adaptation[stage["s1"]], program.adaptation[stage["s2"]] = saved[stage["s2"]], saved[stage["s1"]]
    try:
        with pytest.raises(schedule.ScheduleError, match="out of order"):
            schedule_interleave.check_stage_order(program)
    finally:
        program.adaptation.clear()
        program.adaptation.update(saved)


def test_four_lanes_do_not_place_the_interleaved_structure():
    with pytest.raises(schedule.ScheduleError, match="does not fit the history at 4 lanes"):
        schedule_interleave.schedule_program(4, 300, schedule_overlap.STRATEGIES[0])


def test_an_energy_job_that_writes_a_tail_copy_before_its_last_read_is_caught():
    # the constraint jobs of period 0 read copy 1, which the energy jobs of period 1 write next
    scheduler = schedule_interleave.InterleavedScheduler(6, 300)
    reader = schedule.build(("piece", ("constraint", 0, 0), "s1", 0), scheduler.context(0))
    writer = schedule.build(("piece", ("energy", 0), "drain", 0), scheduler.context(8))
    assert {event[3][0] for event in writer.events if event[2] == "write" and event[3][0][0] == "tail"} \
        <= {("tail", 1, bank, entry) for bank in range(2) for entry in range(16)}
    timeline = schedule.Timeline()
    timeline.add(2000, reader, check=False)
    timeline.add(1000, writer, check=False)
    with pytest.raises(schedule.ScheduleError, match="tail store of period 1"):
        timeline.check_tail_order()
    timeline = schedule.Timeline()
    timeline.add(1000, reader, check=False)
    timeline.add(2000, writer, check=False)
    timeline.check_tail_order()


def test_every_chunk_one_to_six_runs_once_in_a_slot_without_a_window():
    covered = set()
    for pattern in schedule_interleave.EMPTY_PATTERNS.values():
        covered |= {chunk for chunk, kind in enumerate(pattern, 1) if kind == "E"}
    assert covered == set(range(1, 7))


def test_an_entry_below_the_count_of_a_slot_without_a_window_is_lost(interleaved):
    # a slot without a window that starts its count one past E never fires the entries at E
    _, program = interleaved
    low = schedule_interleave.empty_start(program) + 1
    problems = schedule_interleave.check_late(program, schedule.test_windows(16), (3000, 30000, 200), low)
    assert any("without a window" in problem for problem in problems)


def test_a_chunk_seven_entry_of_an_earlier_job_is_refused(interleaved):
    _, program = interleaved
    saved = dict(program.adaptation)
    drain = next(job for job in program.adaptation if job[1] == ("step", 3, 1) and job[2] == "drain")
    program.adaptation[drain] = 7 * program.period + 6
    try:
        with pytest.raises(schedule.ScheduleError, match="chunk 7: step 3 1 drain"):
            schedule_interleave.check_last_chunk(program)
    finally:
        program.adaptation.clear()
        program.adaptation.update(saved)


def carry_into_last_chunk(period):
    # a step job whose stages 2 and 3 run at the end of chunk 6 and whose drain is an entry of
    # chunk 7
    scheduler = schedule_interleave.InterleavedScheduler(6, period)
    program = schedule.Program(6, period, "interleaved")
    program.filtering = {"first_pass": 0, "forward_bin": 40, "inverse_sub": 147}
    program.adaptation = {
        ("piece", ("step", 0, 1), "s2", 16): 7 * period - 21,
        ("piece", ("step", 0, 1), "s3", 16): 7 * period - 12,
        ("piece", ("step", 0, 1), "drain", 16): 7 * period + 6,
    }
    for job in list(program.filtering) + list(program.adaptation):
        program.lengths[job] = schedule.build(job, scheduler.context(0)).last + 1
    return scheduler, program


def test_a_carry_into_chunk_seven_is_lost_behind_windows_that_run_no_chunk():
    scheduler, program = carry_into_last_chunk(301)
    starts = [301 * s for s in range(8)]
    schedule_interleave.arrange(scheduler, program, starts, seed=True).run()
    starts, chunks = schedule_interleave.empty_starts(program, 8, "EEEEEE", 8)
    with pytest.raises(schedule.ScheduleError, match="step p0 f0 j1 drain reads rf"):
        schedule_interleave.arrange(scheduler, program, starts, seed=True, chunks=chunks).run()


def test_the_length_of_the_next_period_loaded_before_the_last_constraint_is_caught(interleaved):
    # L of period 1 written when the energy jobs of period 0 end, as a single register would
    scheduler, program = interleaved
    timeline = schedule_interleave.arrange(scheduler, program, [program.period * s for s in range(16)])
    timeline.run()
    energy_end = max(start + program.lengths[job] for job, start in program.adaptation.items()
                     if job[0] == "piece" and job[1][0] == "energy")
    early = schedule.Operation("length p0", "round")
    early.write(0, ("length",), ("L", 1), {}, None)
    timeline.add(energy_end, early, check=False)
    with pytest.raises(schedule.ScheduleError, match=r"reads length in cycle \d+ expecting \('L', 0\)"):
        timeline.run()


def test_a_length_that_changes_after_the_first_period_matches_the_model(interleaved, monkeypatch):
    # the window opens fully only for period 0 here, so L drops from 32 to 8 in period 1
    _, program = interleaved
    monkeypatch.setattr(fde_model, "length_in_force", lambda period, computed: 32 if period == 0 else computed)
    config = (3000, 30000, 200)
    problems, _ = schedule.compare(program, schedule.test_windows(16), config)
    assert problems == []
    engine = fde_model.Engine()
    engine.core_reset(config)
    for x, y in schedule.test_windows(16):
        engine.window(x, y)
    assert engine.lengths[0] == 8

    # the mask of period 0 given L = 8 instead of 32
    problems, _ = schedule.compare(program, schedule.test_windows(16), config,
                                   initial={("length",): (("L", 0), 8)})
    assert any("accumulator" in problem for problem in problems)


def stale_tail(flags):
    # a core reset during the energy drains of period 5: copy 1 holds 16 new lags of Hxy and
    # 16 older lags of Hyy from period 3, copy 0 holds Hxx from period 4
    values = np.random.default_rng(5).integers(-900, 900, size=(2, 32, 2))
    state = {}
    for copy in range(2):
        for lag in range(32):
            filt = 0 if copy == 0 else (1 if lag < 16 else 3)
            state[("tail", copy, lag // 16, lag % 16)] = (("T", -1), (filt, tuple(int(v) for v in values[copy, lag])))
        state[("tail_valid", copy)] = (("V", -1), flags[copy])
    return state


def test_a_tail_copy_left_by_a_core_reset_is_not_used(interleaved):
    _, program = interleaved
    config = (3000, 30000, 200)
    problems, _ = schedule.compare(program, schedule.test_windows(16), config, initial=stale_tail((False, False)))
    assert problems == []

    # one flag for both copies: set by the energy jobs of period 0 before the constraint jobs
    # of period 0 read copy 1
    problems, _ = schedule.compare(program, schedule.test_windows(8), config, initial=stale_tail((False, True)))
    filters = {problem.split()[1] for problem in problems if problem.startswith("accumulator")}
    assert filters == {"f1", "f3"}


def test_a_program_whose_latency_bound_exceeds_the_limit_is_refused(interleaved):
    scheduler, program = interleaved
    saved = dict(program.adaptation)
    entry = min((start, job) for job, start in program.adaptation.items() if start // program.period == 3)[1]
    program.adaptation[entry] = 3 * program.period
    try:
        with pytest.raises(schedule.ScheduleError, match="latency .* exceeds 512"):
            schedule_interleave.check_latency(scheduler, program)
    finally:
        program.adaptation.clear()
        program.adaptation.update(saved)
