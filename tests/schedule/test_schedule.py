from pathlib import Path

import pytest

from model import fde_model, schedule

PACKAGE = Path(__file__).resolve().parents[2] / "rtl" / "fde_program_pkg.sv"


@pytest.fixture(scope="module")
def planned():
    scheduler = schedule.Scheduler(4, schedule.PERIODS[4])
    program = scheduler.schedule()
    return scheduler, program


def test_program_runs_without_conflict(planned):
    scheduler, program = planned
    scheduler.rebuild(program).run()


def test_symbols_and_coefficients_match_the_model(planned):
    _, program = planned
    problems, _ = schedule.compare(program, schedule.test_windows(16), (3000, 30000, 200))
    assert problems == []


def test_length_after_the_open_adaptations_matches_the_model(planned):
    # adaptations 0 to 7 run at 32, so only the ninth period constrains at a computed length
    _, program = planned
    windows = schedule.test_windows(72)
    config = (3000, 30000, 200)
    problems, _ = schedule.compare(program, windows, config)
    assert problems == []

    engine = fde_model.Engine()
    engine.core_reset(config)
    used = []
    for w, window in enumerate(windows):
        engine.window(*window)
        if w % 8 == 0:
            used.append(engine.last_adaptation["length_used"])
    assert used == [32] * 8 + [8]


def test_a_different_step_size_is_caught(planned):
    _, program = planned
    windows = schedule.test_windows(16)
    original = schedule.simulate

    def other_step(program, windows, config, starts=None):
        return original(program, windows, (2000,) + tuple(config[1:]), starts)

    schedule.simulate = other_step
    try:
        problems, _ = schedule.compare(program, windows, (3000, 30000, 200))
    finally:
        schedule.simulate = original
    assert any("accumulator" in problem for problem in problems)


def test_first_pass_ahead_of_its_samples_is_caught(planned):
    scheduler, program = planned
    timeline = schedule.Timeline()
    timeline.add(10, schedule.op_capture(0), check=False)
    timeline.add(0, schedule.build("first_pass", scheduler.context(0)), check=False)
    with pytest.raises(schedule.ScheduleError, match="before its write landed"):
        timeline.run()


def test_missing_error_transform_is_caught(planned):
    scheduler, program = planned
    saved = dict(program.adaptation)
    for j in range(4):
        del program.adaptation[("error_sub", j)]
    try:
        with pytest.raises(schedule.ScheduleError, match="expecting .'E'"):
            scheduler.rebuild(program).run()
    finally:
        program.adaptation.clear()
        program.adaptation.update(saved)


def test_second_first_pass_collides_on_the_butterfly(planned):
    scheduler, program = planned
    timeline = scheduler.rebuild(program)
    timeline.add(1 * program.period + 2, schedule.build("first_pass", scheduler.context(1)), check=False)
    with pytest.raises(schedule.ScheduleError, match="both use"):
        timeline.run()


def test_interleaved_read_modify_write_is_caught(planned):
    scheduler, program = planned
    timeline = scheduler.rebuild(program)
    start = program.adaptation[("step", 0, 0)]
    timeline.add(start + 3, schedule.build(("step", 0, 0), scheduler.context(0)), check=False)
    with pytest.raises(schedule.ScheduleError, match="interleaved read-modify-write"):
        timeline.run()


def test_placement_refuses_a_busy_port(planned):
    scheduler, program = planned
    timeline = scheduler.rebuild(program)
    problem = timeline.conflict(program.filtering["forward_sub"] + 1, schedule.build("forward_sub", scheduler.context(0)))
    assert problem is not None


def test_program_package_matches_the_schedule(tmp_path):
    programs = {lanes: schedule.Scheduler(lanes, period).schedule() for lanes, period in schedule.PERIODS.items()}
    path = tmp_path / "fde_program_pkg.sv"
    schedule.emit_package(programs, str(path))
    assert path.read_text() == PACKAGE.read_text()
