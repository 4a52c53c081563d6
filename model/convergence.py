#!/usr/bin/env python3
"""Acquisition and bit error rate of the model over a set of multipath channels at the default parameters."""

import sys

import numpy as np

import jeddah_model as jm
import make_cases
import stimulus

BITS = 3000
TAIL = 1000


def shifted(channel, phase):
    return tuple([(delay, gain, angle + phase, rotation) for delay, gain, angle, rotation in branch]
                 for branch in channel)


def run(channel, seed):
    rng = np.random.default_rng(seed)
    bits = rng.integers(0, 2, BITS)
    beats = stimulus.make_beats(bits, channel[0], channel[1], make_cases.NOISE_RMS, seed)
    scenario = make_cases.Scenario.__new__(make_cases.Scenario)
    scenario.bits = bits
    scenario.decisions = []
    model = jm.JeddahModel()
    model.write(jm.CTRL, make_cases.RUN | make_cases.DD_ENABLE)
    first_lock = None
    for n in range(BITS):
        decision = model.run_slot(beats[2 * n], beats[2 * n + 1])
        scenario.decisions.append(decision)
        if first_lock is None and decision & 2:
            first_lock = n
    errors, count = scenario.bit_error_rate(BITS - TAIL)
    locked = sum((d >> 1) & 1 for d in scenario.decisions[-TAIL:])
    return first_lock, model.lock_loss_count, locked, errors


def main():
    channels = (("workload", make_cases.CHANNEL_WORKLOAD), ("hard", make_cases.CHANNEL_HARD),
                ("mild", make_cases.CHANNEL_MILD))
    print(f"{'channel':10s} {'phase':>5s} {'seed':>4s} {'lock':>6s} {'losses':>6s} {'locked':>6s} {'errors':>6s}")
    good = 0
    total = 0
    for name, channel in channels:
        for phase in (0.0, 0.8, 1.6, 2.4):
            for seed in (1, 2, 3):
                lock, losses, locked, errors = run(shifted(channel, phase), seed)
                total += 1
                if locked == TAIL and errors <= TAIL // 100:
                    good += 1
                print(f"{name:10s} {phase:5.1f} {seed:4d} {str(lock):>6s} {losses:6d} {locked:6d} {errors:6d}")
    print(f"locked through the last {TAIL} bits with at most 1% errors: {good} of {total}")
    return 0 if good * 10 >= total * 8 else 1


if __name__ == "__main__":
    sys.exit(main())
