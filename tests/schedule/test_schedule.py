import numpy as np
import pytest

from model import fde_model, schedule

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

    def other_step(program, windows, config, *rest):
        return original(program, windows, (2000,) + tuple(config[1:]), *rest)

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


def known_tail(filt, seed=3):
    values = np.random.default_rng(seed).integers(-12, 12, size=(32, 2))
    values[0] = (9, -9)
    values[17] = (-2048, 2047)
    return (filt, values)


def test_tail_reaches_the_constraint_of_its_filter(planned):
    _, program = planned
    windows = schedule.test_windows(16)
    config = (3000, 30000, 200)
    problems, _ = schedule.compare(program, windows, config, tail=known_tail(1))
    assert problems == []

    # the tail must change the first update, or the comparison above proves nothing
    with_tail = fde_model.Engine()
    with_tail.core_reset(config)
    with_tail.tail = known_tail(1)
    without = fde_model.Engine()
    without.core_reset(config)
    with_tail.window(*windows[0])
    without.window(*windows[0])
    changed = [f for f in range(4) if not np.array_equal(with_tail.accum[f], without.accum[f])]
    assert changed == [1]


def test_a_wrong_tail_scale_is_caught(planned):
    _, program = planned
    original = schedule.scaled_tail

    def doubled(stored, filt, mu):
        return original(stored, filt, 2 * mu)

    schedule.scaled_tail = doubled
    try:
        problems, _ = schedule.compare(program, schedule.test_windows(16), (3000, 30000, 200), tail=known_tail(1))
    finally:
        schedule.scaled_tail = original
    assert any("accumulator f1" in problem for problem in problems)


def test_tail_written_before_its_reads_is_caught(planned):
    scheduler, program = planned
    context = scheduler.context(8)
    timeline = schedule.Timeline()
    timeline.add(0, schedule.build(("energy", 0), context), check=False)
    timeline.add(100, schedule.build(("constraint", 0, 0), context), check=False)
    with pytest.raises(schedule.ScheduleError, match="tail store of period 1: energy p1 f1 j0 writes"):
        timeline.check_tail_order()


def test_placement_refuses_a_busy_port(planned):
    scheduler, program = planned
    timeline = scheduler.rebuild(program)
    problem = timeline.conflict(program.filtering["forward_sub"] + 1, schedule.build("forward_sub", scheduler.context(0)))
    assert problem is not None

