from pathlib import Path

import pytest

from model import schedule, schedule_overlap

PACKAGE = Path(__file__).resolve().parents[2] / "rtl" / "fde_program_pkg.sv"


@pytest.fixture(scope="module")
def planned():
    scheduler = schedule_overlap.OverlapScheduler(4, schedule_overlap.PERIODS[4])
    program = scheduler.schedule()
    return scheduler, program


def test_program_runs_without_conflict(planned):
    scheduler, program = planned
    scheduler.rebuild(program).run()


def test_symbols_and_coefficients_match_the_model(planned):
    _, program = planned
    problems, _ = schedule.compare(program, schedule.test_windows(16), (3000, 30000, 200))
    assert problems == []


def test_latency_stays_within_the_limit(planned):
    scheduler, program = planned
    numbers = schedule_overlap.figures(scheduler, program)
    assert max(numbers["shortest"], numbers["late"], numbers["behind_empty"]) <= schedule_overlap.LATENCY_LIMIT


def test_jobs_of_a_slot_without_a_window_start_late_enough(planned):
    scheduler, program = planned
    for job, start in program.adaptation.items():
        chunk, offset = divmod(start, program.period)
        if 1 <= chunk <= 6:
            assert offset >= scheduler.empty_start, job


def test_a_later_chunk_ahead_of_an_earlier_one_is_caught(planned):
    # the next filter's constraint writes the error region in chunk 2 after the step of
    # filter 0 in chunk 3 has read it, which holds only while the two chunks stay P apart
    scheduler, _ = planned
    period = 368
    program = schedule.Program(4, period)
    program.adaptation[("step", 0, 0)] = 3 * period
    program.adaptation[("constraint", 1, 0)] = 3 * period - 5
    for job in program.adaptation:
        scheduler.profiles[job] = schedule_overlap.access_profile(schedule.build(job, scheduler.context(0)))
    with pytest.raises(schedule.ScheduleError, match="chunk order"):
        schedule_overlap.check_chunk_order(scheduler, program)



@pytest.fixture(scope="module")
def streamed():
    scheduler = schedule_overlap.OverlapScheduler(6, 312, structure="streamed")
    program = scheduler.schedule()
    return scheduler, program


def test_streamed_program_runs_without_conflict(streamed):
    scheduler, program = streamed
    scheduler.rebuild(program).run()


def test_streamed_symbols_and_coefficients_match_the_model(streamed):
    _, program = streamed
    problems, _ = schedule.compare(program, schedule.test_windows(16), (3000, 30000, 200))
    assert problems == []


def test_streamed_latency_stays_within_the_limit(streamed):
    scheduler, program = streamed
    numbers = schedule_overlap.figures(scheduler, program)
    assert max(numbers["shortest"], numbers["late"], numbers["behind_empty"]) <= schedule_overlap.LATENCY_LIMIT


def test_streamed_program_uses_every_read_port(streamed):
    scheduler, _ = streamed
    ports = {resource[1] for (_, resource) in scheduler.timeline.claims
             if isinstance(resource, tuple) and resource[0] == "rf_rd"}
    assert ports == set(range(8))


def test_streamed_bin_stage_beyond_the_history_is_caught():
    # four lanes leave one lane for the bin products in the butterfly's cycles, so no block within
    # the history holds the 16 products of a row in whole cycles per fold pair
    with pytest.raises(schedule.ScheduleError, match="does not fit the history at 4 lanes"):
        schedule.build("forward_bin", schedule.Context(4, 8, 1, structure="streamed"))


def test_streamed_block_at_five_lanes_takes_six_cycles():
    assert schedule.BlockPlan(5).length == 6
    assert schedule.BlockPlan(6).length == 5


def test_program_package_matches_the_built_program(tmp_path):
    path = tmp_path / "fde_program_pkg.sv"
    schedule_overlap.emit_package(*schedule_overlap.built_program(), str(path))
    assert path.read_text() == PACKAGE.read_text()


def test_an_update_job_in_chunk_seven_is_refused(planned):
    # chunk 7 runs only in the slot of window 8p + 7, so only the rounding may wait there
    _, placed = planned
    program = schedule.Program(placed.lanes, placed.period)
    program.adaptation = dict(placed.adaptation)
    schedule_overlap.check_last_chunk(program)
    program.adaptation[("energy", 3)] = 7 * placed.period + 200
    with pytest.raises(schedule.ScheduleError, match="chunk 7: energy 3"):
        schedule_overlap.check_last_chunk(program)
