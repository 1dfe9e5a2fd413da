#!/usr/bin/env python3
"""Vectors for the register file: reads see the entries before the edge, and the highest write port wins."""

import random

from fixed import pack, write_vectors

ENTRIES = 32
READS = 8
WRITES = 4


def main():
    rng = random.Random(9)
    entries = [None] * ENTRIES
    words = []
    last_written = [0]

    def cycle(writes, reads):
        data = [entries[a] for a in reads]
        mask = [int(d is not None) for d in data]
        fields = [(1, 4)]
        fields += [(int(writes[p] is not None), 1) for p in reversed(range(WRITES))]
        fields += [(writes[p][0] if writes[p] else 0, 8) for p in reversed(range(WRITES))]
        fields += [(writes[p][1] if writes[p] else 0, 24) for p in reversed(range(WRITES))]
        fields += [(a, 8) for a in reversed(reads)]
        fields += [(m, 1) for m in reversed(mask)]
        fields += [(d or 0, 24) for d in reversed(data)]
        words.append(pack(fields))
        for p in range(WRITES):
            if writes[p] is not None:
                entries[writes[p][0]] = writes[p][1]
                last_written.append(writes[p][0])

    def word():
        return rng.choice([0, 0xFFFFFF, 0x800800, 0x7FF7FF, rng.getrandbits(24), rng.getrandbits(24)])

    # first writes, reading entries that are not yet written
    order = list(range(ENTRIES))
    rng.shuffle(order)
    for start in range(0, ENTRIES, WRITES):
        cycle([(order[start + p], word()) for p in range(WRITES)],
              [rng.randrange(ENTRIES) for _ in range(READS)])

    for _ in range(4000):
        writes = [(rng.randrange(ENTRIES), word()) if rng.random() < 0.6 else None for _ in range(WRITES)]
        if rng.random() < 0.1:
            clash = rng.randrange(ENTRIES)
            for p in rng.sample(range(WRITES), rng.randint(2, WRITES)):
                writes[p] = (clash, word())
        reads = []
        for _ in range(READS):
            if rng.random() < 0.4:
                reads.append(rng.choice(last_written[-8:]))
            else:
                reads.append(rng.randrange(ENTRIES))
        cycle(writes, reads)

    # read every entry on every port
    for start in range(ENTRIES):
        cycle([None] * WRITES, [(start + p) % ENTRIES for p in range(READS)])

    write_vectors("regfile.hex", "gen_regfile.py", words, 400)
    print(f"regfile: {len(words)} cycles")


if __name__ == "__main__":
    main()
