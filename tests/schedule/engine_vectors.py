import argparse
import os

import numpy as np

from model import fde_model


def coef_words(engine, complete):
    # the new active set is written with window 8p + 7, so a run that stops earlier still holds the old one
    active = engine.pending_active if complete and engine.pending_active is not None else engine.active
    words = []
    for k in range(32):
        word = 0
        for f in range(4):
            for half in range(2):
                value = engine.accum[f][k + 32 * half]
                field = (int(value[0]) & 0xFFFF) | ((int(value[1]) & 0xFFFF) << 16)
                word |= field << (32 * (2 * f + half))
        words.append(word)
    for k in range(32):
        word = 0
        for f in range(4):
            for half in range(2):
                value = active[f][k + 32 * half]
                field = (int(value[0]) & 0xFFF) | ((int(value[1]) & 0xFFF) << 12)
                word |= field << (24 * (2 * f + half))
            word |= (int(engine.profiles[f][k]) & 0xFFFF) << (192 + 16 * f)
        words.append(word)
    return words


def main():
    parser = argparse.ArgumentParser(description="vectors for the directed engine simulation")
    parser.add_argument("--out", required=True)
    parser.add_argument("--windows", type=int, default=16)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--mu", type=int, default=3000)
    parser.add_argument("--r2", type=int, default=30000)
    parser.add_argument("--threshold", type=int, default=200)
    parser.add_argument("--amplitude", type=int, default=100)
    parser.add_argument("--gaps", default="", help="extra cycles between window starts, comma separated, repeated")
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    engine = fde_model.Engine()
    engine.core_reset((args.mu, args.r2, args.threshold))
    os.makedirs(args.out, exist_ok=True)
    samples = []
    symbols = []
    for _ in range(args.windows):
        x = rng.integers(-args.amplitude, args.amplitude, size=(64, 2))
        y = rng.integers(-args.amplitude, args.amplitude, size=(64, 2))
        samples += [fde_model.pack_window_word(x[n], y[n]) for n in range(64)]
        symbols += [fde_model.pack_symbol_word(s) for s in engine.window(x, y)]

    def write(name, values, digits):
        with open(os.path.join(args.out, name), "w") as handle:
            for value in values:
                handle.write("%0*x\n" % (digits, value))

    write("samples.hex", samples, 8)
    write("symbols.hex", symbols, 10)
    write("coef.hex", coef_words(engine, args.windows % 8 == 0), 64)
    ring = fde_model.pack_ring_word(args.mu, args.r2, args.threshold)
    write("setup.hex", [ring, args.windows, engine.L], 16)
    gaps = [int(g) for g in args.gaps.split(",") if g] or [0]
    write("gaps.hex", [gaps[w % len(gaps)] for w in range(args.windows)], 8)


if __name__ == "__main__":
    main()
