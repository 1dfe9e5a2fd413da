import pytest

from model import schedule, schedule_filtering, schedule_fused, schedule_overlap

PERIOD, ORDER = schedule_filtering.PERIODS[6]
CONFIG = (3000, 30000, 200)


@pytest.fixture(scope="module")
def wide():
    # the order checks with late slots and slots without a window run within the data run below
    scheduler = schedule_filtering.FilteringScheduler(6, PERIOD, strategy=schedule_fused.STRATEGIES[ORDER])
    return scheduler, scheduler.schedule()


def claims(op):
    table = {}
    for offset, _, kind, resource in op.events:
        if kind == "claim":
            table.setdefault(offset, set()).add(resource)
    return table


def test_wide_blocks_leave_the_butterfly_and_twiddle_lanes_free():
    plan = schedule_filtering.WideBlockPlan(6)
    assert plan.length == 6
    assert {lane for _, lane in plan.slots} == {3, 4, 5}
    table = claims(schedule_filtering.op_forward_bin_wide(6, 1, 0, 0, False))
    first = schedule.STREAM_START
    for block in range(12):
        for cycle in plan.idle():
            busy = table.get(first + plan.length * block + cycle, set())
            assert "bfly" not in busy
            assert not busy & {("lane", lane) for lane in range(3)}


def test_paced_column_holds_no_register_entry():
    op = schedule_filtering.op_column_paced(0, 1, 32, 2)
    kinds = {payload[0][0] for _, _, kind, payload in op.events if kind in ("read", "write")}
    assert "rf" not in kinds
    issues = sorted(offset for offset, _, kind, resource in op.events if kind == "claim" and resource == "bfly")
    assert issues == sorted(sum(schedule_filtering.PACED_ISSUES.values(), ()))


@pytest.mark.parametrize("depth, used", [(schedule.HISTORY_DEPTH, 8), (14, 14)])
def test_paced_column_needs_the_deep_history(monkeypatch, depth, used):
    # the stages issue in pairs six cycles apart, so a later stage reads outputs 14 cycles old
    monkeypatch.setattr(schedule_filtering, "DEEP_HISTORY", depth)
    with pytest.raises(schedule.ScheduleError, match="used %d cycles after it left" % used):
        schedule_filtering.op_column_paced(0, 1, 32, 2)


def test_wide_program_runs_without_conflict(wide):
    scheduler, program = wide
    scheduler.rebuild(program).run()
    assert schedule_filtering.paced_in_forward(program)


def test_wide_program_matches_the_model(wide):
    _, program = wide
    problems, _ = schedule_filtering.compare(program, schedule.test_windows(16), CONFIG)
    assert problems == []


def test_wide_program_matches_the_model_with_late_slots_and_slots_without_a_window(wide):
    _, program = wide
    assert schedule_filtering.check_late(program, schedule.test_windows(16), CONFIG) == []


def test_wide_program_keeps_latency_and_chunk_7(wide):
    scheduler, program = wide
    numbers = schedule_overlap.figures(scheduler, program)
    assert max(numbers["shortest"], numbers["late"], numbers["behind_empty"]) <= schedule_overlap.LATENCY_LIMIT
    assert [job for job, start in program.adaptation.items() if start // PERIOD == 7 and job[0] != "round"] == []


def moved(program, job, start):
    copy = schedule.Program(program.lanes, program.period)
    copy.operations = program.operations
    copy.filtering = dict(program.filtering)
    copy.adaptation = dict(program.adaptation)
    copy.lengths = dict(program.lengths)
    copy.variants = dict(program.variants)
    copy.adaptation[job] = start
    return copy


def test_paced_column_off_its_block_phase_is_refused(wide):
    # one cycle later its pairs meet the stage-2 issues of the wide blocks
    scheduler, program = wide
    job = schedule_filtering.paced_in_forward(program)[0]
    bad = moved(program, job, program.adaptation[job] + 1)
    with pytest.raises(schedule.ScheduleError, match="forward_bin_wide w.* and column .* both use"):
        scheduler.rebuild(bad).run()


def test_paced_column_in_the_slot_of_the_adapting_window_is_refused(wide):
    # the adapting window writes its spectra in the cycles where a paced column reads its
    # gradient words
    scheduler, program = wide
    job = schedule_filtering.paced_in_forward(program)[0]
    bad = moved(program, job, program.adaptation[job] % PERIOD)
    with pytest.raises(schedule.ScheduleError, match="forward_bin_wide w0 and column .* both use sp"):
        scheduler.rebuild(bad).run()


def test_first_pass_ahead_of_its_samples_is_refused():
    # the first group of the early first pass needs sample 52, which lands 18 cycles before
    # the slot; one cycle earlier than its place the pass reads the word before it is written
    program = schedule.Program(6, PERIOD, "streamed")
    program.structure = "early"
    timeline = schedule.Timeline()
    schedule_filtering.add_capture(timeline, program, 1, 1000)
    first_pass = schedule_filtering.op_first_pass_early(6, 1, 1, 0)
    assert timeline.conflict(1000 - 17, first_pass) is None
    problem = timeline.conflict(1000 - 18, first_pass)
    assert problem is not None and "reads ib 52" in problem
