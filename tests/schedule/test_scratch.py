import pytest

from model import schedule, schedule_fused, schedule_scratch

PERIOD = 297
DEPTH = schedule_scratch.FIFO_DEPTH
WAIT = schedule_scratch.SLOT_WAIT
LEAD = schedule_scratch.capture_lead(DEPTH, WAIT)
ROW_TAGS = {"A_old": ("A", -1, 3), "A_new": ("A", 0, 0)}


def three_slots():
    # captures at the earliest arrival, the first passes of windows 0 to 2, and the gradient
    # and parked words that a column and a row job of filter 0 expect from elsewhere
    timeline = schedule.Timeline()
    timeline.initial = schedule_scratch.initial_state()
    starts = [s * PERIOD for s in range(3)]
    for s, at in enumerate(schedule_scratch.capture_starts(starts, PERIOD, LEAD)):
        timeline.add(at, schedule.op_capture(s))
    for s, start in enumerate(starts):
        timeline.add(start, schedule.build("first_pass", schedule.Context(6, s, 0, structure="streamed")))
    for m in range(4):
        for h in range(2):
            address = schedule.REGION_SCRATCH + schedule_fused.word_address(0, 0, m)
            timeline.initial[("sp", h, address)] = (("GA", 0, 0, 0, m, h), None)
    for k0f in range(4):
        for c in range(1, 4):
            for h in range(2):
                address = schedule_fused.PARKED + schedule_fused.word_address(0, k0f, c)
                timeline.initial[("sp", schedule_fused.parked_sram(c, h), address)] = (("CB", 0, 0, k0f, c, h), None)
    return timeline


def column(bank):
    return schedule_scratch.op_column(0, 0, 32, 0, 0, ("T", -1), (7, 1), bank)


def row(drain="single"):
    return schedule_scratch.op_row_step(6, 0, 0, 0, 0, ROW_TAGS, (0, None, None, None), drain)


def test_column_parks_half_its_words_in_the_input_buffer():
    op = column(0)
    writes = sorted(payload[0] for _, _, kind, payload in op.events if kind == "write" and payload[0][0] in ("ib", "sp"))
    assert [location for location in writes if location[0] == "ib"] == [("ib", 4 * k0f) for k0f in range(4)]
    assert len([location for location in writes if location[0] == "sp"]) == 4
    claims = [offset for offset, _, kind, resource in op.events if kind == "claim" and resource == "ib_wr"]
    assert len(claims) == len(set(claims)) == 4


def test_row_reads_the_scratch_word_within_its_own_slot():
    timeline = three_slots()
    timeline.add(100, column(0))
    assert timeline.conflict(200, row()) is None


def test_row_in_the_next_chunk_meets_the_capture_of_the_window_after_next():
    # window 2 may start P - LEAD after slot 1, before any job of chunk 1 starts at E
    timeline = three_slots()
    timeline.add(100, column(0))
    problem = timeline.conflict(PERIOD + 142, row())
    assert problem is not None and "finds ('win', 2)" in problem


def test_scratch_write_into_the_bank_of_the_next_window_is_refused():
    # in slot 0, bank 1 is already receiving window 1, whose first pass then reads the column's word
    timeline = three_slots()
    problem = timeline.conflict(100, column(1))
    assert problem is not None and "before first_pass w1 reads it" in problem
    assert timeline.conflict(100, column(0)) is None


def test_bank_follows_the_latest_first_pass():
    starts = [0, 297, 700, 997]
    assert [schedule_scratch.bank_at(starts, cycle) for cycle in (0, 296, 297, 699, 700, 1000)] == [0, 0, 1, 1, 0, 1]


def test_capture_starts_one_period_after_the_previous_slot_less_the_lead():
    starts = [0, 297, 700]
    assert schedule_scratch.capture_starts(starts, 297, 100) == [-100, 197, 494]


def test_sample_fifo_holds_the_scratch_writes_of_one_period():
    cycles = list(range(0, 16 * 18, 18))
    assert schedule_scratch.fifo_problem(cycles, PERIOD, 16) is None
    problem = schedule_scratch.fifo_problem(cycles + [280], PERIOD, 16)
    assert problem is not None and problem.startswith("sample FIFO: 17 scratch writes")


@pytest.mark.parametrize("drain, lanes", [("single", {5}), ("other", {4}), ("paired", {4, 5}), ("paired_early", {4, 5})])
def test_row_drain_lanes(drain, lanes):
    op = row(drain)
    used = {}
    for offset, _, kind, resource in op.events:
        if kind == "claim" and isinstance(resource, tuple) and resource[0] == "lane" and resource[1] >= 3:
            used.setdefault(offset, set()).add(resource[1])
    assert set().union(*used.values()) == lanes
    assert sum(len(found) for found in used.values()) == 16


@pytest.fixture(scope="module")
def drained():
    scheduler = schedule_scratch.ScratchScheduler(6, PERIOD, strategy=schedule_fused.STRATEGIES[1], depth=0, wait=301,
                                                  scratch=())
    return scheduler, scheduler.schedule()


def test_program_without_scratch_places_at_297_and_matches_the_model(drained):
    scheduler, program = drained
    schedule_scratch.check_arrangement(scheduler, program, [s * PERIOD for s in range(17)])
    assert schedule_scratch.compare(scheduler, program, schedule.test_windows(16), (3000, 30000, 200)) == []


def test_capture_lead_shorter_than_the_slot_wait_is_refused(drained):
    scheduler, program = drained
    scheduler.capture_wait = 100
    try:
        with pytest.raises(schedule.ScheduleError, match="a slot waits 155 cycles, the capture lead assumes 100"):
            schedule_scratch.check_program(scheduler, program)
    finally:
        scheduler.capture_wait = 301
