#!/usr/bin/env python3
"""Vectors for the tap-energy unit: summed profiles, threshold, active length, adaptation count and restart."""

import random

from fixed import pack, write_vectors


def active_length(sums, threshold):
    needs = [max(18 - lag, lag - 13) for lag, total in enumerate(sums) if total >= threshold]
    if not needs:
        return 8
    return min(max(2 * max(needs), 8), 32)


def length_in_force(adaptations, computed):
    return 32 if adaptations % 64 < 8 else computed


def main():
    rng = random.Random(3)
    words = []
    length = 32
    adaptations = 0
    restarts = 0

    # the unit samples restart two cycles after the last lag
    held_restart = []

    def cycle(valid, first, last, lag, energy, threshold, done, reset=0, restart=0):
        if held_restart:
            restart = held_restart.pop(0)
        words.append(pack([(1, 4), (restart, 4), (adaptations % 4, 4), (reset, 4), (valid, 4), (first, 4), (last, 4),
                           (lag, 8)]
                          + [(e, 16) for e in reversed(energy)]
                          + [(threshold, 16), (done, 4), (length, 8)]))

    def sweep(profiles, threshold, gaps=0.0, restart=0, restart_before=0):
        nonlocal length, adaptations, restarts
        sums = [sum(p[lag] for p in profiles) for lag in range(32)]
        for lag in range(32):
            while rng.random() < gaps:
                cycle(0, 0, 0, 0, [0] * 4, threshold, 0, restart=restart_before)
            last = lag == 31
            if last:
                adaptations += 1
                length = length_in_force(adaptations, active_length(sums, threshold))
                if restart:
                    adaptations = 0
                    length = 32
                    restarts += 1
            cycle(1, int(lag == 0), int(last), lag, [p[lag] for p in profiles], threshold, int(last),
                  restart=restart_before)
        held_restart[:] = [restart_before, restart]

    def flat(value):
        return [[value] * 32 for _ in range(4)]

    # one loud lag near the main tap, so that the computed length is short and differs from 32
    def short_sweep():
        profiles = flat(0)
        lag = rng.randint(10, 22)
        profiles[rng.randrange(4)][lag] = rng.randint(1000, 65535)
        sweep(profiles, rng.randint(1, 1000))

    # the open adaptations, and one on each side of them, take short sweeps, so that the
    # sweep under test shows its computed length
    def observed_sweep(profiles, threshold, gaps=0.0):
        while not 9 <= (adaptations + 1) % 64 <= 62:
            short_sweep()
        sweep(profiles, threshold, gaps)

    def reset(restart=0):
        nonlocal length, adaptations
        for _ in range(2):
            cycle(0, 0, 0, 0, [0] * 4, 0, 0, restart=restart)
        length = 32
        adaptations = 0
        for _ in range(2):
            cycle(0, 0, 0, 0, [0] * 4, 0, 0, restart=restart)
        for _ in range(2):
            cycle(0, 0, 0, 0, [0] * 4, 0, 0, reset=1, restart=restart)

    # after reset only a unit tap at lag 16 holds energy: computed 8, in force 32
    unit = flat(0)
    unit[0][16] = 16384
    sweep(unit, 1000)
    for _ in range(7):
        short_sweep()

    # nothing at or above the threshold, then everything
    observed_sweep(flat(0), 1)
    observed_sweep(flat(0), 0)
    observed_sweep(flat(65535), 65535)

    # one loud lag at each position, just at and just under the threshold
    for lag in range(32):
        for delta in (0, -1):
            profiles = flat(0)
            threshold = rng.randint(4, 65535)
            share = threshold + delta
            parts = [share // 4] * 3 + [share - 3 * (share // 4)]
            for f in range(4):
                profiles[f][lag] = parts[f]
            observed_sweep(profiles, threshold, gaps=0.1)

    # a reset between sweeps, after the count has wrapped once
    reset()
    for _ in range(9):
        short_sweep()

    # sums above 16 bits against a full-scale threshold
    for _ in range(20):
        profiles = [[rng.randint(0, 65535) for _ in range(32)] for _ in range(4)]
        observed_sweep(profiles, rng.choice([65535, 65534, rng.randint(0, 65535)]))

    # main tap and a decaying tail, as an equalizer has
    for _ in range(100):
        peak = rng.randint(1000, 65535)
        decay = rng.uniform(0.2, 0.9)
        profiles = [[int(peak * decay ** abs(lag - 16) * rng.uniform(0.5, 1.0)) for lag in range(32)]
                    for _ in range(4)]
        observed_sweep(profiles, rng.randint(0, 4 * peak // 10), gaps=0.2 * rng.random())

    # back-to-back sweeps of random profiles
    for _ in range(30):
        profiles = [[rng.randint(0, 65535 >> rng.randint(0, 15)) for _ in range(32)] for _ in range(4)]
        observed_sweep(profiles, rng.randint(0, 65535))

    for _ in range(4):
        cycle(0, 0, 0, 0, [0] * 4, 0, 0)

    # restarts: high only in the sampled cycle, from a short length, with a computed length of 32, twice
    # in a row, at the wrap of the count and from every count modulo 4; high in every cycle but the
    # sampled one does nothing
    while not 10 <= (adaptations + 1) % 64 <= 60:
        short_sweep()
    short_sweep()
    sweep(flat(0), 1, restart=1)
    for _ in range(9):
        short_sweep()
    sweep(flat(65535), 0, restart=1, gaps=0.2)
    sweep(flat(0), 1, restart=1, restart_before=1)
    for _ in range(7):
        short_sweep()
    sweep(flat(0), 1, restart_before=1)
    short_sweep()
    for _ in range(9):
        short_sweep()
    while (adaptations + 1) % 64 != 0:
        short_sweep()
    sweep(flat(0), 1, restart=1)
    for offset in range(4):
        for _ in range(8 + offset):
            short_sweep()
        sweep(flat(0), 1, restart=1)
    for _ in range(9):
        short_sweep()

    # a reset while restart is high
    reset(restart=1)
    sweep(unit, 1000, restart_before=1)
    for _ in range(4):
        cycle(0, 0, 0, 0, [0] * 4, 0, 0)

    write_vectors("tap_energy.hex", "gen_tap_energy.py", words, 128)
    print(f"tap_energy: {len(words)} cycles, {adaptations} sweeps since the last reset, {restarts} restarts")


if __name__ == "__main__":
    main()
