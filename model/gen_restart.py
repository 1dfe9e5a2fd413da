import argparse
from pathlib import Path

import numpy as np

from model import fde_model
from model import gen_vectors
from model.fde_model import MAX_LENGTH, RESTART_BIT
from model.gen_vectors import (
    IDLE,
    PERIOD,
    READY,
    UPDATE,
    ScheduleError,
    Timeline,
    config_word,
    kept_power,
    qpsk_signal,
    run_variant,
    stream_windows,
)
from model.schedule import SLOT_DELAY

# data of the runs of release 1.2, played from their own folder so that the data
# of release 1.1 stay as they were generated
OUTPUT = Path("tests/cases/restart")

RADIUS_MAX = (1 << 18) - 1
LONG_PAUSE = 3000


def slot_start(window_start):
    # the slot of a window at the shortest spacing starts 7 cycles after its last sample
    return window_start + 63 + SLOT_DELAY


def place(run, windows, starts):
    for start in starts:
        run.window(start, *next(windows))
    return starts


def spaced(first, count):
    return [first + k * PERIOD for k in range(count)]


# model variants, each one rule of the restart given wrongly

class NoRequest(fde_model.Engine):
    # the in-force restart follows the staging copy alone
    def transfer(self, *fields):
        super().transfer(*fields)
        self.restart_request = 0


class RequestKept(fde_model.Engine):
    # a core reset leaves the restart request set
    def core_reset(self, config=None):
        request = self.restart_request
        super().core_reset(config)
        self.restart_request |= request


class CountKept(fde_model.Engine):
    # a restart leaves the adaptation count running
    def window(self, x, y):
        count = self.adaptations
        symbols = super().window(x, y)
        if self.restarted[-1]:
            self.adaptations = count + 1
        return symbols


class FilterFromPeriod(fde_model.Engine):
    # the measured filter comes from a count of periods since the core reset
    def window(self, x, y):
        original = fde_model.adapt
        period = self.count // fde_model.PERIOD

        def adapt(accum, active, profiles, length, config, count, trace, tail=None):
            return original(accum, active, profiles, length, config, period, trace, tail)

        fde_model.adapt = adapt
        try:
            return super().window(x, y)
        finally:
            fde_model.adapt = original


class RestartIgnored(fde_model.Engine):
    def transfer(self, mu, r2, threshold, restart=0):
        super().transfer(mu, r2, threshold, 0)


class RestartTimeline(Timeline):
    generator = "model/gen_restart.py"

    def __init__(self, name, seed):
        super().__init__(name, seed, restart_field=True)


def run_engine(run, engine):
    original = gen_vectors.Engine
    gen_vectors.Engine = engine
    try:
        return run.run_model(variant=True)[0]
    finally:
        gen_vectors.Engine = original


def shown_against(run, *engines):
    return all(run_engine(run, engine) != run.blocks for engine in engines)


# runs

def restart_run():
    # Adapting windows of periods 0 to 4 carry two impulses seven samples apart, which
    # grow a tap at lag 23, and mu = 0 from period 5 holds it. With T = 7 that gives
    # L = 20 from adaptation 8 on. The adaptation of period 13 restarts with L = 20 in
    # force and recomputed, and the update that clears restart is staged in period 13.
    # The impulses come back for adaptations 0 to 7 after it, so that L and the symbols
    # depend on which filter each adaptation measured. Restart is then held over periods
    # 24 and 25, with long pauses in period 24, and after the windows stop it is set and
    # cleared before they start again.
    rng = np.random.default_rng(41)
    stream = stream_windows(*qpsk_signal(rng, 32 * 256 + 64, 100, rotation=0.5, skew=0.7), 256)
    radius = kept_power(stream)
    threshold = 7
    impulses = np.zeros((64, 2), dtype=np.int64)
    impulses[25, 0] = 127
    impulses[32, 0] = 127

    def windows():
        for number, window in enumerate(stream):
            period, phase = divmod(number, 8)
            impulse = phase == 0 and (period < 5 or 14 <= period < 22)
            yield (impulses, impulses.copy()) if impulse else window

    source = windows()
    run = RestartTimeline("restart", 41)
    run.configure(300, (65535, RADIUS_MAX, threshold, 0))

    # periods 0 to 23 at the shortest spacing
    start = place(run, source, spaced(1200, 192))
    run.configure(start[33], (0, RADIUS_MAX, threshold, 0))
    run.readback(start[98])
    run.configure(start[100] + 100, (0, RADIUS_MAX, threshold, 1))

    # the restarting adaptation of period 13 runs, and its push of L = 32 lands about 300
    # cycles into the slot of window 110
    run.readback(start[105] + 100)
    run.configure(start[107] + 200, (65535, RADIUS_MAX, threshold, 0))
    run.readback(slot_start(start[110]) + 300)
    run.readback(start[113] + 200)
    run.readback(start[178])

    # period 24 restarts with pauses after windows 192, 195, 198 and 199, and period 25 again
    run.configure(start[186], (65535, radius, threshold, 1))
    pauses = {192: LONG_PAUSE, 195: 700, 198: LONG_PAUSE, 199: LONG_PAUSE}
    for number in range(192, 224):
        start.append(start[-1] + PERIOD + pauses.get(number - 1, 0))
    place(run, source, start[192:])
    run.configure(start[202], (65535, radius, threshold, 0))
    run.readback(start[210])

    # set and cleared while no window arrives
    end = start[223] + 63
    run.configure(end + 1000, (65535, radius, threshold, 1))
    run.readback()
    run.configure(end + 3000, (65535, radius, threshold, 0))
    run.readback()
    place(run, source, spaced(end + 5000, 32))

    def steady_length():
        adapting = [w for w in run.accepted if w["adapting"]]
        restarted = [w["number"] // 8 for w in adapting if w["restarted"]]
        return (restarted == [13, 24, 25, 28]
                and [w["length_used"] for w in adapting[8:14]] == [20] * 6
                and adapting[13]["computed_length"] == 20 and adapting[13]["length"] == MAX_LENGTH)

    def readbacks():
        lengths = [(op.expected_length, op.other_length) for op, _, _ in run.captures]
        return lengths == [(20, 20), (20, 20), (20, 32), (32, 32), (20, 20)] + [(32, 32)] * 3

    def sensitive():
        early_or_late = all(run_variant(run, window) != run.blocks for window in (1, 7, 9))
        return early_or_late and shown_against(run, NoRequest, CountKept, FilterFromPeriod, RestartIgnored)

    run.require = lambda: steady_length() and readbacks() and sensitive()
    return run


def restart_requests_run():
    # Core resets meet restarting adaptations before the steps, between the steps and the
    # energy writes, between those and the rounding, and after the rounding. A restart set
    # and cleared before an adapting window is cleared by a core reset. Ring resets follow
    # updates that set or clear restart, and a write whose first shift, the restart bit,
    # is taken at the first functional ring edge after a ring reset.
    rng = np.random.default_rng(42)
    stream = stream_windows(*qpsk_signal(rng, 32 * 190 + 64, 100, rotation=0.4, skew=0.6), 190)
    radius = kept_power(stream)
    plain = (65535, radius, 0, 0)
    restart = (65535, radius, 0, 1)
    source = iter(stream)
    run = RestartTimeline("restart_requests", 42)
    run.configure(300, plain)

    # restart from period 2; a capture while it runs, then a core reset in chunk 1
    start = place(run, source, spaced(1200, 18))
    run.configure(start[9], restart)
    run.readback(slot_start(start[16]) + 130)
    release = run.core_reset(slot_start(start[16]) + PERIOD + 250, 30)

    # with restart held, a window in the first cycles after the reset, and periods 0 and 1
    # restart; the clearing update waits in staging while period 1 restarts, and a core
    # reset falls after its Hyx steps, before the first energy write
    run.restarts(release + 1, 4, *next(source))
    start = place(run, source, spaced(release + READY, 14))
    run.configure(start[8] + 150, plain)
    release = run.core_reset(slot_start(start[8]) + 5 * PERIOD + 262, 40)

    # Period 0 adapts and period 1 restarts, and a core reset falls between its last energy
    # write and its rounding. A restart that a core reset cuts off before its set is used
    # shows at no port while L is 32, so only the engine's state after the reset is checked.
    start = place(run, source, spaced(release + READY, 16))
    run.configure(start[2], restart, shown=False)
    run.readback(slot_start(start[8]) + 300)
    run.configure(start[11] + 200, plain)
    release = run.core_reset(slot_start(start[8]) + 7 * PERIOD + 60, 30)

    # the same, with the core reset after the rounding
    start = place(run, source, spaced(release + READY, 16))
    run.configure(start[2], restart, shown=False)
    run.configure(start[10], plain)
    release = run.core_reset(slot_start(start[8]) + 7 * PERIOD + 250, 30)

    # restart set and cleared in period 1, then a core reset before window 16
    start = place(run, source, spaced(release + READY, 16))
    run.configure(start[9], restart)
    run.configure(start[11] + 200, plain)
    release = run.core_reset(slot_start(start[8]) + 7 * PERIOD + 250, 30)

    start = place(run, source, spaced(release + READY, 88))

    # a ring reset, and a write of restart whose first shift is taken at the first functional edge
    word = config_word(restart, run.rng) & ~(1 << (RESTART_BIT - 1)) & ((1 << (RESTART_BIT + 1)) - 1)
    run.ring_reset(3, at=start[10])
    run.shift(word, count=RESTART_BIT + 1)
    run.update()
    run.readback(start[13])

    # the update that clears restart is withdrawn by a ring reset, and the core goes on restarting
    run.shift(config_word(plain, run.rng), at=start[18])
    run.ring_reset(3, commands=[(IDLE, 0), (IDLE, 0), (UPDATE, 0)])
    run.readback(start[22])
    run.configure(start[26], plain)

    # an update that sets restart withdrawn by a ring reset, which the core never sees
    run.shift(config_word(restart, run.rng), at=start[34])
    run.ring_reset(3, commands=[(IDLE, 0), (IDLE, 0), (UPDATE, 0)])
    run.readback(start[38])

    # one that the transfer has taken when the ring reset acts, so periods 6 and 7 restart
    run.shift(config_word(restart, run.rng), at=start[42])
    run.ring_reset(3, commands=[(UPDATE, 0), (IDLE, 0), (IDLE, 0)])
    run.readback(start[46])
    run.configure(start[58], plain)

    def restarts():
        epochs = {}
        for window in run.accepted:
            if window["adapting"]:
                epochs.setdefault(window["epoch"], []).append(window["restarted"])
        return [epochs[epoch] for epoch in sorted(epochs)] == [
            [False, False, True],
            [True, True],
            [False, True],
            [False, True],
            [False, False],
            [False, False, True, True, False, False, True, True, False, False, False],
        ]

    def readbacks():
        return [op.expected_length for op, _, _ in run.captures] == [MAX_LENGTH] * 6

    def sensitive():
        return shown_against(run, RequestKept, RestartIgnored)

    run.require = lambda: restarts() and readbacks() and sensitive()
    return run


RUNS = {
    "restart": restart_run,
    "restart_requests": restart_requests_run,
}


def main():
    parser = argparse.ArgumentParser(
        description="write the testbench data files of the restart runs; run from the repository root as "
                    "python3 -m model.gen_restart")
    parser.add_argument("--out", type=Path, default=OUTPUT)
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)
    for name in arguments.runs:
        run = RUNS[name]()
        try:
            run.build()
        except ScheduleError as error:
            raise SystemExit("%s: %s" % (name, error))
        if run.require and not run.require():
            raise SystemExit("%s: the run does not reach what it is for: %s" % (name, run.summary()))
        path = run.write(arguments.out)
        print("%s: %s" % (path, run.summary()))


if __name__ == "__main__":
    main()
