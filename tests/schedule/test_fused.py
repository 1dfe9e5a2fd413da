import pytest

from model import schedule, schedule_fused, schedule_overlap

PERIOD = 297


@pytest.fixture(scope="module")
def fused():
    scheduler = schedule_fused.FusedScheduler(6, PERIOD, strategy=schedule_fused.STRATEGIES[1])
    program = scheduler.schedule()
    return scheduler, program


def test_fused_program_runs_without_conflict(fused):
    scheduler, program = fused
    scheduler.rebuild(program).run()


def test_fused_symbols_and_coefficients_match_the_model(fused):
    _, program = fused
    problems, _ = schedule_fused.compare(program, schedule.test_windows(16), (3000, 30000, 200))
    assert problems == []


def test_fused_latency_stays_within_the_limit(fused):
    scheduler, program = fused
    numbers = schedule_overlap.figures(scheduler, program)
    assert max(numbers["shortest"], numbers["late"], numbers["behind_empty"]) <= schedule_overlap.LATENCY_LIMIT


def test_chunk_7_holds_only_the_rounding(fused):
    # a slot without a window runs chunks 1 to 6 only, so every update must lie in them
    _, program = fused
    late = [job for job, start in program.adaptation.items() if start // program.period == 7 and job[0] != "round"]
    assert late == []


def test_column_and_row_jobs_hold_no_register_entry():
    ctx = schedule.Context(6, 0, 0, structure="streamed")
    for job in (("column", 1, 2), ("row_step", 1, 2), ("error_stream", 3)):
        op = schedule_fused.build(job, ctx)
        locations = [payload[0] for _, _, kind, payload in op.events if kind in ("read", "write")]
        ports = [resource for _, _, kind, resource in op.events
                 if kind == "claim" and isinstance(resource, tuple) and resource[0] in ("rf_rd", "rf_wr")]
        assert not [location for location in locations if location[0] == "rf"], job
        assert ports == [], job


def test_column_beyond_the_history_is_caught():
    # forward stage 1 already takes its row from the deepest history entry
    with pytest.raises(schedule.ScheduleError, match="used 8 cycles after it left"):
        schedule_fused.op_column(0, 0, 32, 1, variant=(8, 1))


def filter_timeline(row_offset):
    # the four columns of filter 0 streamed 16 cycles apart and one row job after them
    ctx = schedule.Context(6, 0, 0, structure="streamed")
    timeline = schedule.Timeline()
    for c in range(4):
        timeline.add(16 * c, schedule_fused.build(("column", 0, c), ctx), check=False)
    timeline.add(row_offset, schedule_fused.build(("row_step", 0, 0), ctx), check=False)
    return timeline


def intruder(sram):
    op = schedule.Operation("intruder", "intruder")
    op.sp_read(0, sram, 0, None, {}, "word")
    return op


def test_capture_overwritten_under_a_row_pair_is_caught():
    # the parked words of columns 2 and 3 stay in the capture registers for both rows of a
    # pair, so a read of that memory one cycle after theirs must be refused
    start = 100
    timeline = filter_timeline(start)
    sram = schedule_fused.parked_sram(2, 0)
    problem = timeline.conflict(start + 2, intruder(sram))
    assert problem is not None and "before row_step p0 f0 j0 reads it" in problem
    assert timeline.conflict(start + 5, intruder(sram)) is None


def next_filter_timeline(row_job):
    # the four columns of filter 0 and one row job of it; the gradient words of filter 1 in place
    ctx = schedule.Context(6, 0, 0, structure="streamed")
    timeline = schedule.Timeline()
    timeline.initial = schedule_fused.initial_state()
    for c in range(4):
        timeline.add(16 * c, schedule_fused.build(("column", 0, c), ctx), check=False)
    timeline.add(130, schedule_fused.build(("row_step", 0, row_job), ctx), check=False)
    for m in range(4):
        for h in range(2):
            address = schedule.REGION_SCRATCH + schedule_fused.word_address(1, 0, m)
            timeline.initial[("sp", h, address)] = (("GA", 0, 1, 0, m, h), None)
    return timeline, schedule_fused.build(("column", 1, 0), ctx)


def test_parked_words_overwritten_by_the_next_filter_are_caught():
    # the next filter's first column parks into words that row job 0 of this filter has not
    # read yet; placed once that row job has read them, it is accepted
    timeline, column = next_filter_timeline(0)
    problem = timeline.conflict(80, column)
    assert problem is not None and "before row_step p0 f0 j0 reads it" in problem
    later = next(start for start in range(80, 300) if timeline.conflict(start, column) is None)
    first_park = min(offset for offset, _, kind, payload in column.events if kind == "write" and payload[0][0] == "sp")
    last_read = max(offset for offset, _, kind, payload in timeline.placed[-1][1].events
                    if kind == "read" and payload[0][0] == "sp")
    assert later + first_park > 130 + last_read


def test_next_filter_column_waits_only_for_its_own_row_job():
    # with the words of odd filters transposed, column 0 of filter 1 overwrites only what row
    # job 0 of filter 0 reads, so an unread row job 3 does not hold it back
    timeline, column = next_filter_timeline(3)
    assert timeline.conflict(80, column) is None
