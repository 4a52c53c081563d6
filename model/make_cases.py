#!/usr/bin/env python3
"""Writes the scenario files of tests/cases from the stimulus and the bit-exact model."""

import argparse
import os

import numpy as np

import jeddah_model as jm
import stimulus

READ = 1
WRITE = 2

RUN = 1
FREEZE = 2
DD_ENABLE = 4

# channels: (delay in bits, gain, phase in rad, rotation in cycles per bit)
CHANNEL_WORKLOAD = (
    [(0.0, 0.45, 1.1, 3e-5), (0.5, 0.35, 2.8, 5e-5), (1.75, 0.20, -0.2, 1e-5)],
    [(0.0, 0.20, 2.0, 3e-5), (1.0, 0.45, 0.3, 7e-5), (2.25, 0.25, 1.2, 1e-5)],
)
CHANNEL_HARD = (
    [(0.0, 0.42, 0.3, 3e-5), (0.75, 0.38, 2.6, 5e-5), (2.0, 0.22, -1.0, -1e-5)],
    [(0.0, 0.22, 1.2, 3e-5), (0.5, 0.30, -2.0, 5e-5), (1.5, 0.40, 0.4, 1e-5)],
)
CHANNEL_MILD = (
    [(0.0, 0.50, 1.1, 3e-5), (0.75, 0.25, 1.8, 5e-5), (1.5, 0.12, 2.8, 1e-5)],
    [(0.0, 0.25, 2.0, 3e-5), (1.25, 0.35, 0.3, 7e-5), (2.5, 0.15, 1.2, 1e-5)],
)
NOISE_RMS = 0.06


class Scenario:
    def __init__(self, name, bits, channel, seed):
        self.name = name
        self.bit_count = bits
        rng = np.random.default_rng(seed)
        self.bits = rng.integers(0, 2, bits)
        self.beats = stimulus.make_beats(self.bits, channel[0], channel[1], NOISE_RMS, seed)
        self.model = jm.JeddahModel()
        self.events = []
        self.decisions = []
        self.lock_bit = None
        self.schedule = {}

    def at(self, bit, action):
        self.schedule.setdefault(bit, []).append(action)

    def write(self, address, data):
        error = self.model.write(address, data)
        self.events.append((self.current, WRITE, error, address, data & 0xFFFF_FFFF))
        return error

    def read(self, address):
        data, error = self.model.read(address)
        self.events.append((self.current, READ, error, address, data))
        return data

    def run(self):
        for bit in range(self.bit_count + 1):
            self.current = bit
            for action in self.schedule.get(bit, []):
                action(self)
            if bit == self.bit_count:
                break
            decision = self.model.run_slot(self.beats[2 * bit], self.beats[2 * bit + 1])
            self.decisions.append(decision)
            if self.lock_bit is None and decision & 2:
                self.lock_bit = bit

    def bit_error_rate(self, first):
        """Best alignment over delay and the sign of even and odd bits, from decision `first` on."""
        decided = np.array([d & 1 for d in self.decisions])
        sent = np.array(self.bits)
        best = None
        for delay in range(jm.SURVIVOR_DEPTH, jm.SURVIVOR_DEPTH + 24):
            index = np.arange(max(first, delay), len(decided))
            for flip_even in (0, 1):
                for flip_odd in (0, 1):
                    flips = np.where(index % 2 == 0, flip_even, flip_odd)
                    errors = int(np.sum(decided[index] != (sent[index - delay] ^ flips)))
                    if best is None or errors < best[0]:
                        best = (errors, len(index))
        return best

    def save(self, root):
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "counts.hex"), "w") as out:
            out.write(f"{2 * self.bit_count:08x}\n{len(self.events):08x}\n{len(self.decisions):08x}\n")
        with open(os.path.join(folder, "stim.hex"), "w") as out:
            out.writelines(f"{beat:012x}\n" for beat in self.beats)
        with open(os.path.join(folder, "events.hex"), "w") as out:
            for bit, op, error, address, data in self.events:
                word = (bit << 48) | (op << 46) | (int(error) << 40) | (address << 32) | data
                out.write(f"{word:020x}\n")
        with open(os.path.join(folder, "expect.hex"), "w") as out:
            out.writelines(f"{d:02x}\n" for d in self.decisions)


def start(scenario, ctrl=RUN | DD_ENABLE, settings=()):
    for address, data in settings:
        scenario.write(address, data)
    scenario.write(jm.CTRL, ctrl)


def read_status(scenario):
    for address in (jm.STATUS, jm.BIT_COUNT, jm.ERROR_POWER, jm.POWER_ESTIMATE, jm.STEP_VALUE,
                    jm.LOCK_LOSS_COUNT):
        scenario.read(address)


def read_tap(scenario, index):
    scenario.write(jm.TAP_INDEX, index)
    return scenario.read(jm.TAP_DATA)


def write_tap(scenario, index, value):
    scenario.write(jm.TAP_INDEX, index)
    return scenario.write(jm.TAP_DATA, value)


def read_all_taps(scenario):
    for index in range(64):
        read_tap(scenario, index)


def workload():
    scenario = Scenario("workload", 3000, CHANNEL_WORKLOAD, 11)
    scenario.at(0, lambda s: start(s))
    scenario.at(3000, read_status)
    scenario.at(3000, read_all_taps)
    return scenario


def acquisition():
    scenario = Scenario("acquisition", 3000, CHANNEL_HARD, 2)
    settings = ((jm.DD_THRESHOLD, (5 << 24) | 0x00_8000), (jm.LOSS_THRESHOLD, (8 << 24) | 0x10_0000),
                (jm.STEP_LIMITS, (500 << 20) | (1000 << 10) | 64), (jm.STEP_RULE, (11 << 8) | 5))
    scenario.at(0, lambda s: start(s, settings=settings))
    scenario.at(3000, read_status)
    scenario.at(3000, lambda s: s.write(jm.STATUS, 1 << 9))
    scenario.at(3000, lambda s: s.read(jm.STATUS))
    scenario.at(3000, read_all_taps)
    return scenario


def freeze():
    scenario = Scenario("freeze", 1500, CHANNEL_MILD, 1)
    scenario.at(0, lambda s: start(s))

    def frozen(s):
        s.write(jm.CTRL, RUN | FREEZE | DD_ENABLE)
        for index in (0, 5, 31, 32, 63):
            read_tap(s, index)
        write_tap(s, 0, 0x0010_FFF0)
        write_tap(s, 31, 0xFFE0_0020)
        write_tap(s, 63, 0x0008_0008)
        for index in (0, 31, 63):
            read_tap(s, index)
        read_status(s)

    def still_frozen(s):
        for index in (0, 5, 31, 63):
            read_tap(s, index)
        s.write(jm.CTRL, RUN | DD_ENABLE)

    scenario.at(1000, frozen)
    scenario.at(1150, still_frozen)
    scenario.at(1500, read_status)
    scenario.at(1500, lambda s: [read_tap(s, index) for index in (0, 31, 63)])
    return scenario


def restart():
    scenario = Scenario("restart", 1500, CHANNEL_MILD, 3)
    settings = ((jm.CENTER_INDEX, 4), (jm.CENTER_VALUE, 0x0400_3C00), (jm.CMA_MODULUS, 990),
                (jm.STEP_LIMITS, (400 << 20) | (900 << 10) | 48), (jm.STEP_RULE, (10 << 8) | 6),
                (jm.POWER_RULE, (5 << 24) | 0x0C_0000))
    scenario.at(0, lambda s: start(s, settings=settings))
    for address, _ in settings:
        scenario.at(0, lambda s, a=address: s.read(a))
    scenario.at(0, read_all_taps)

    def restart_now(s):
        read_status(s)
        s.write(jm.COMMAND, 1)
        for index in (3, 4, 5):
            read_tap(s, index)
        read_status(s)

    def halt_and_resume(s):
        s.write(jm.CTRL, DD_ENABLE)
        read_status(s)
        read_tap(s, 4)
        write_tap(s, 40, 0x0000_0100)
        read_tap(s, 40)
        s.write(jm.CTRL, RUN | DD_ENABLE)

    scenario.at(700, restart_now)
    scenario.at(1100, halt_and_resume)
    scenario.at(1500, read_status)
    return scenario


def refused():
    scenario = Scenario("refused", 1500, CHANNEL_MILD, 4)
    scenario.at(0, lambda s: start(s))

    def refuse(s):
        before = read_tap(s, 10)
        assert s.write(jm.TAP_DATA, before ^ 0x0100_0100)
        s.read(jm.TAP_DATA)
        s.read(jm.STATUS)
        s.write(jm.STATUS, 1 << 8)
        s.read(jm.STATUS)
        assert write_tap(s, 63, 0x1234_5678)
        read_tap(s, 63)

    # Clearing DD_ENABLE while locked returns to acquisition without a loss. The larger modulus then
    # raises the output level until the reliability saturates.
    def acquisition_only(s):
        s.write(jm.CTRL, RUN)
        s.write(jm.CMA_MODULUS, 12000)
        s.read(jm.STATUS)

    def nominal_level(s):
        read_status(s)
        s.write(jm.CMA_MODULUS, 1000)

    scenario.at(500, refuse)
    scenario.at(600, acquisition_only)
    scenario.at(750, nominal_level)
    scenario.at(800, lambda s: s.write(jm.CTRL, RUN | DD_ENABLE))
    scenario.at(1500, read_status)
    return scenario


def short():
    scenario = Scenario("short", 300, CHANNEL_MILD, 5)
    scenario.at(0, lambda s: start(s))
    scenario.at(300, read_status)
    return scenario


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    args = parser.parse_args()
    for make in (workload, acquisition, freeze, restart, refused, short):
        scenario = make()
        scenario.run()
        scenario.save(args.out)
        tail = min(1000, scenario.bit_count // 3)
        errors, count = scenario.bit_error_rate(scenario.bit_count - tail)
        locked = sum((d >> 1) & 1 for d in scenario.decisions[-tail:])
        print(f"{scenario.name:12s} bits {scenario.bit_count:5d} events {len(scenario.events):3d} "
              f"first lock {scenario.lock_bit} lock losses {scenario.model.lock_loss_count} "
              f"last {tail} bits: locked {locked}, bit errors {errors}")


if __name__ == "__main__":
    main()
