#!/usr/bin/env python3
"""Vectors for the twiddle ROM: W64^m as Q14, rounded half away from zero."""

import math
import random

from fixed import pack, write_vectors


def half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def twiddle(m):
    angle = 2 * math.pi * m / 64
    return half_away(16384 * math.cos(angle)), half_away(-16384 * math.sin(angle))


def main():
    rng = random.Random(5)
    words = []
    held = None

    def cycle(enable, m):
        nonlocal held
        if enable:
            held = twiddle(m)
        words.append(pack([(1, 4), (enable, 4), (m, 8), (held[1], 16), (held[0], 16)]))

    for m in range(64):
        cycle(1, m)
    for _ in range(2000):
        cycle(1 if held is None or rng.random() < 0.7 else 0, rng.randint(0, 63))

    write_vectors("twiddle_rom.hex", "gen_twiddle_rom.py", words, 48)
    print(f"twiddle_rom: {len(words)} cycles")


if __name__ == "__main__":
    main()
