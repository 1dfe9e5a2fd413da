import pytest

from model import schedule, schedule_interleave, schedule_overlap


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
