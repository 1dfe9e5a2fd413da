#!/usr/bin/env python3
"""Vectors for the tail store: both banks written from read ports 4 and 5, scaled reads for the constraint jobs,
and writes of a restarting adaptation, which leave the store empty."""

import random

from fixed import pack, sat, signed, write_vectors

SHIFT_MIN = 4
SHIFT_MAX = 8


def tail_shift(mu):
    lead = mu.bit_length() - 1
    return min(max(19 - lead, SHIFT_MIN), SHIFT_MAX)


def scaled(value, shift):
    low = signed(value, 12)
    high = signed(value >> 12, 12)
    return sat(high << shift, 12), sat(low << shift, 12)


def main():
    rng = random.Random(9)
    words = []
    entries = [[None] * 16 for _ in range(2)]
    valid = False
    stored_filter = 0
    shift = None
    output = [None, None]

    def value():
        edge = rng.choice([2048, 256, 16, 2])
        return pack([(rng.randint(-edge, edge - 1), 12), (rng.randint(-edge, edge - 1), 12)])

    def data():
        return (value(), value())

    def cycle(reset, write, read, address, filt, value, mu, restart=0):
        nonlocal valid, stored_filter, shift
        expected = list(output)
        if read:
            for bank in range(2):
                expected[bank] = (0, 0)
                if valid and stored_filter == filt:
                    expected[bank] = scaled(entries[bank][address], shift)
        if write:
            for bank in range(2):
                entries[bank][address] = value[bank]
        if reset:
            valid = False
            stored_filter = 0
        elif write:
            valid = not restart
            stored_filter = filt
        shift = tail_shift(mu)
        output[:] = expected
        known = 1 if None not in output else 0
        fields = [(1, 4), (known, 4), (0, 2), (restart, 1), (reset, 1), (write, 1), (read, 1), (address, 4), (filt, 2), (value[1], 24),
                  (value[0], 24), (mu, 16)]
        for bank in (1, 0):
            high, low = output[bank] if output[bank] is not None else (0, 0)
            fields += [(high, 12), (low, 12)]
        words.append(pack(fields))

    def fill(filt, mu, restart=0):
        for address in rng.sample(range(16), 16):
            cycle(0, 1, 0, address, filt, data(), mu, restart)

    def reads(count, mu, filters=range(4), restart=0):
        for _ in range(count):
            cycle(0, 0, 1, rng.randrange(16), rng.choice(list(filters)), (0, 0), mu, restart)

    cycle(1, 0, 0, 0, 0, (0, 0), 0)
    cycle(1, 0, 0, 0, 0, (0, 0), 65535)
    reads(8, 65535)
    for mu in (65535, 32768, 32767, 16384, 8192, 4096, 4095, 300, 1, 0):
        filt = rng.randrange(4)
        fill(filt, mu)
        reads(12, mu, [filt])
        reads(6, mu)
    # a restarting adaptation's writes read as zero until a write without restart, and restart
    # on reads or idle cycles changes nothing
    for mu in (65535, 4096, 0):
        filt = rng.randrange(4)
        fill(filt, mu)
        reads(6, mu, [filt], restart=1)
        cycle(0, 0, 0, 0, filt, data(), mu, 1)
        reads(6, mu, [filt])
        cycle(0, 1, 0, rng.randrange(16), filt, data(), mu, 1)
        reads(12, mu, [filt])
        fill(rng.randrange(4), mu, restart=1)
        reads(12, mu)
        cycle(0, 1, 0, rng.randrange(16), filt, data(), mu)
        reads(12, mu, [filt])
    fill(0, 65535)
    cycle(0, 1, 0, 3, 0, data(), 65535, 1)
    cycle(1, 0, 0, 0, 0, (0, 0), 65535)
    reads(8, 65535, [0])
    for _ in range(400):
        mu = rng.choice([65535, 40000, 20000, 9000, 5000, 3000, 0, rng.randrange(65536)])
        kind = rng.random()
        if kind < 0.02:
            cycle(1, 0, 0, 0, 0, (0, 0), mu)
        elif kind < 0.35:
            cycle(0, 1, 0, rng.randrange(16), rng.randrange(4), data(), mu, int(rng.random() < 0.2))
        elif kind < 0.9:
            cycle(0, 0, 1, rng.randrange(16), rng.choice([stored_filter, rng.randrange(4)]), (0, 0), mu,
                  int(rng.random() < 0.2))
        else:
            cycle(0, 0, 0, rng.randrange(16), rng.randrange(4), data(), mu, int(rng.random() < 0.5))
    reads(6, 65535)

    write_vectors("tail_store.hex", "gen_tail_store.py", words, 132)
    print(f"tail_store: {len(words)} cycles")


if __name__ == "__main__":
    main()
