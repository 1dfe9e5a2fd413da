#!/usr/bin/env python3
"""Vectors for the tap-energy unit: summed profiles, threshold and active length."""

import random

from fixed import pack, write_vectors


def active_length(sums, threshold):
    needs = [max(18 - lag, lag - 13) for lag, total in enumerate(sums) if total >= threshold]
    if not needs:
        return 8
    return min(max(2 * max(needs), 8), 32)


def main():
    rng = random.Random(3)
    words = []
    length = 32

    def cycle(valid, first, last, lag, energy, threshold, done):
        words.append(pack([(1, 4), (valid, 4), (first, 4), (last, 4), (lag, 8)]
                          + [(e, 16) for e in reversed(energy)]
                          + [(threshold, 16), (done, 4), (length, 8)]))

    def sweep(profiles, threshold, gaps=0.0):
        nonlocal length
        sums = [sum(p[lag] for p in profiles) for lag in range(32)]
        for lag in range(32):
            while rng.random() < gaps:
                cycle(0, 0, 0, 0, [0] * 4, threshold, 0)
            last = lag == 31
            if last:
                length = active_length(sums, threshold)
            cycle(1, int(lag == 0), int(last), lag, [p[lag] for p in profiles], threshold, int(last))

    def flat(value):
        return [[value] * 32 for _ in range(4)]

    # nothing at or above the threshold, then everything
    sweep(flat(0), 1)
    sweep(flat(0), 0)
    sweep(flat(65535), 65535)

    # one loud lag at each position, just at and just under the threshold
    for lag in range(32):
        for delta in (0, -1):
            profiles = flat(0)
            threshold = rng.randint(4, 65535)
            share = threshold + delta
            parts = [share // 4] * 3 + [share - 3 * (share // 4)]
            for f in range(4):
                profiles[f][lag] = parts[f]
            sweep(profiles, threshold, gaps=0.1)

    # sums above 16 bits against a full-scale threshold
    for _ in range(20):
        profiles = [[rng.randint(0, 65535) for _ in range(32)] for _ in range(4)]
        sweep(profiles, rng.choice([65535, 65534, rng.randint(0, 65535)]))

    # main tap and a decaying tail, as an equalizer has
    for _ in range(100):
        peak = rng.randint(1000, 65535)
        decay = rng.uniform(0.2, 0.9)
        profiles = [[int(peak * decay ** abs(lag - 16) * rng.uniform(0.5, 1.0)) for lag in range(32)]
                    for _ in range(4)]
        sweep(profiles, rng.randint(0, 4 * peak // 10), gaps=0.2 * rng.random())

    # back-to-back sweeps of random profiles
    for _ in range(30):
        profiles = [[rng.randint(0, 65535 >> rng.randint(0, 15)) for _ in range(32)] for _ in range(4)]
        sweep(profiles, rng.randint(0, 65535))

    for _ in range(4):
        cycle(0, 0, 0, 0, [0] * 4, 0, 0)

    write_vectors("tap_energy.hex", "gen_tap_energy.py", words, 116)
    print(f"tap_energy: {len(words)} cycles")


if __name__ == "__main__":
    main()
