#!/usr/bin/env python3
"""Writes the bench data of the ten runs with bit 56 of every update left at zero.

The runs draw random spare bits 50 to 63 into each configuration word, and ring_drop shifts one
more bit in before two of its updates, so bit 55 of a word can reach bit 56 as well. Both bits are
cleared here. The frozen RTL ignores them, so its results do not change.
Run from the repository root: python3 tests/eco_restart/data_without_restart.py OUT [RUN ...]
"""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

import model.gen_vectors as vectors  # noqa: E402

RESTART_BITS = (1 << 56) | (1 << 55)


def main():
    out = Path(sys.argv[1])
    names = sys.argv[2:] or list(vectors.RUNS)
    out.mkdir(parents=True, exist_ok=True)
    model_word = vectors.config_word
    counts = {}

    def config_word(config, rng):
        word = model_word(config, rng)
        seen = counts.setdefault(name, [0, 0])
        seen[0] += 1
        seen[1] += int(word & RESTART_BITS != 0)
        return word & ~RESTART_BITS

    vectors.config_word = config_word
    for name in names:
        run = vectors.RUNS[name]()
        try:
            run.build()
        except vectors.ScheduleError as error:
            raise SystemExit("%s: %s" % (name, error))
        if run.require and not run.require():
            raise SystemExit("%s: the run does not reach what it is for: %s" % (name, run.summary()))
        run.write(out)
        words, cleared = counts.get(name, [0, 0])
        print("%s: %d configuration words, %d with bit 55 or 56 cleared" % (name, words, cleared))


if __name__ == "__main__":
    main()
