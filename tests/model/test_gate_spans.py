import os
from pathlib import Path

from model import gen_gate_spans
from model.gen_gate_spans import slots

ROOT = Path(__file__).resolve().parents[2]
FIGURES = {"length": 320, "empty_start": 132, "empty_after": 444}
NEVER = float("inf")


# window slots

def test_isolated_window():
    assert slots([1000], NEVER, FIGURES)[0] == (1002, 1330, True)


def test_window_on_time_follows_at_the_period():
    assert [s[0] for s in slots([1000, 1312], NEVER, FIGURES)][:2] == [1002, 1314]


def test_window_early_waits_for_the_period():
    assert [s[0] for s in slots([1000, 1200], NEVER, FIGURES)][:2] == [1002, 1314]


def test_window_a_little_late_waits_for_the_slot_end():
    for end in (1313, 1319):
        assert [s[0] for s in slots([1000, end], NEVER, FIGURES)][:2] == [1002, 1322]


def test_window_late_starts_at_once():
    assert [s[0] for s in slots([1000, 1330], NEVER, FIGURES)][:2] == [1002, 1332]


# slots without a window

def test_adaptation_finishes_in_six_slots_without_a_window():
    result = slots([1000], NEVER, FIGURES)
    assert result[0] == (1002, 1330, True)
    bases = [1002 + 312 * chunk for chunk in range(1, 7)]
    assert result[1:] == [(base + 132, base + 328, False) for base in bases]


def test_no_slot_without_a_window_after_a_window_that_does_not_adapt():
    result = slots([1000, 1312], NEVER, FIGURES)
    assert [s[2] for s in result].count(False) == 5


def test_window_before_the_slot_without_a_window_takes_its_place():
    result = slots([1000, 1444], NEVER, FIGURES)
    assert result[1] == (1446, 1774, True)


def test_window_during_a_slot_without_a_window_waits_for_its_period():
    result = slots([1000, 1445], NEVER, FIGURES)
    assert result[1] == (1446, 1642, False)
    assert result[2] == (1626, 1954, True)


def test_core_reset_stops_the_slots():
    result = slots([1000], 1500, FIGURES)
    assert result == [(1002, 1330, True), (1446, 1642, False)]


# data files

def test_span_files_follow_the_bench_data(tmp_path):
    cwd = os.getcwd()
    os.chdir(ROOT)
    try:
        figures = gen_gate_spans.program_figures()
        for bench in sorted((ROOT / "tests/cases/bench").glob("*.hex")) + sorted((ROOT / "tests/cases/restart").glob("*.hex")):
            gen_gate_spans.write(bench.stem, tmp_path, figures)
            assert (tmp_path / bench.name).read_bytes() == (ROOT / "tests/cases/gate" / bench.name).read_bytes()
    finally:
        os.chdir(cwd)
