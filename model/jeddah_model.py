"""Bit-exact reference model of Jeddah-EQ at the slot level."""

from collections import namedtuple

import numpy as np

# REGISTER ADDRESSES
CTRL = 0x00
COMMAND = 0x04
STATUS = 0x08
BIT_COUNT = 0x0C
TAP_INDEX = 0x10
TAP_DATA = 0x14
CENTER_INDEX = 0x18
CENTER_VALUE = 0x1C
CMA_MODULUS = 0x20
DD_THRESHOLD = 0x24
LOSS_THRESHOLD = 0x28
STEP_LIMITS = 0x2C
STEP_RULE = 0x30
POWER_RULE = 0x34
ERROR_POWER = 0x40
POWER_ESTIMATE = 0x44
STEP_VALUE = 0x48
LOCK_LOSS_COUNT = 0x4C
ID = 0x50

# writable bits and reset values of the RW registers
RW_MASK = {
    CTRL: 0x0000_0007,
    TAP_INDEX: 0x0000_003F,
    TAP_DATA: 0xFFFF_FFFF,
    CENTER_INDEX: 0x0000_003F,
    CENTER_VALUE: 0xFFFF_FFFF,
    CMA_MODULUS: 0x000F_FFFF,
    DD_THRESHOLD: 0x0FFF_FFFF,
    LOSS_THRESHOLD: 0x0FFF_FFFF,
    STEP_LIMITS: 0x3FFF_FFFF,
    STEP_RULE: 0x0000_0F0F,
    POWER_RULE: 0x0FFF_FFFF,
}
RESET_VALUE = {
    CTRL: 0,
    TAP_INDEX: 0,
    TAP_DATA: 0,
    CENTER_INDEX: 5,
    CENTER_VALUE: 0x0000_4000,
    CMA_MODULUS: 1000,
    DD_THRESHOLD: (5 << 24) | 0x00_8000,
    LOSS_THRESHOLD: (8 << 24) | 0x18_0000,
    STEP_LIMITS: (500 << 20) | (1000 << 10) | 64,
    STEP_RULE: (11 << 8) | 6,
    POWER_RULE: (4 << 24) | 0x10_0000,
}
READ_ONLY = {STATUS, BIT_COUNT, ERROR_POWER, POWER_ESTIMATE, STEP_VALUE, LOCK_LOSS_COUNT, ID}

# DATA PATH CONSTANTS
TAPS = 64
LOOK_AHEAD = 1  # J
SURVIVOR_DEPTH = 12  # D
TENTATIVE_DEPTH = 4
PULSE0 = (0, 9, 7)  # matched filter of PAM pulse 0 on y(m-1), y(m), y(m+1)
PULSE1 = (0, 7, 0)  # matched filter of PAM pulse 1, sqrt(2) folded in
MOVE_PENALTY = 1104  # metric offset of a branch with alpha != 0
METRIC_BITS = 24
RELIABILITY_SHIFT = 11
REF_NOW = 778  # reference, rho0 of bit k, per component
REF_PREVIOUS = 655  # reference, rho0 of bit k - 1
REF_PULSE1 = 606  # reference, rho1 of bit k
ERROR_POWER_MAX = 0xFF_FFFF
LOCK_LOSS_MAX = 0xFFFF_FFFF


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return low if value < low else high if value > high else value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def divide_step(mu, divisor):
    """g = floor(mu * 2^22 / divisor), saturated to 16 bits (serial divider)."""
    if (mu << 6) >= divisor:
        return 0xFFFF
    return (mu << 22) // divisor


class Detector:
    """Matched filters, 4-state trellis and register-exchange survivors."""

    def __init__(self):
        self.metrics = [0, 0, 0, 0]
        self.paths = [0, 0, 0, 0]  # bit d = decision at depth d, 1 for a = +1
        self.history = [(0, 0), (0, 0)]  # y(n-2), y(n-1)
        self.margins = [0] * SURVIVOR_DEPTH  # reliability of the bits at depths D - 1 down to 0
        self.even = False  # the first step handles bit -J, an odd bit

    @staticmethod
    def state_signs(state):
        # state bit 1: I negative, bit 0: Q negative
        return (-1 if state & 2 else 1), (-1 if state & 1 else 1)

    def step(self, y):
        y_old, y_mid = self.history
        window = (y_old, y_mid, y)
        r0i = sum(c * v[0] for c, v in zip(PULSE0, window))
        r0q = sum(c * v[1] for c, v in zip(PULSE0, window))
        r1i = sum(c * v[0] for c, v in zip(PULSE1, window))
        r1q = sum(c * v[1] for c, v in zip(PULSE1, window))
        even = self.even
        mask = (1 << METRIC_BITS) - 1
        path_mask = (1 << (SURVIVOR_DEPTH + 1)) - 1
        new_metrics = [0, 0, 0, 0]
        new_paths = [0, 0, 0, 0]
        for state in range(4):
            sign_i, sign_q = self.state_signs(state)
            if even:
                move = state ^ 2
                extra = sign_q * r1q - MOVE_PENALTY
                bit = 1 if sign_i > 0 else 0
            else:
                move = state ^ 1
                extra = sign_i * r1i - MOVE_PENALTY
                bit = 1 if sign_q > 0 else 0
            stay_metric = self.metrics[state]
            move_metric = (self.metrics[move] + extra) & mask
            if signed(move_metric - stay_metric, METRIC_BITS) > 0:
                chosen, predecessor = move_metric, move
            else:
                chosen, predecessor = stay_metric, state
            new_metrics[state] = (chosen + sign_i * r0i + sign_q * r0q) & mask
            new_paths[state] = ((self.paths[predecessor] << 1) | bit) & path_mask
        self.metrics = new_metrics
        self.paths = new_paths
        self.history = [y_mid, y]
        self.even = not self.even

        best = self.best_state()
        path = self.paths[best]
        final_bit = (path >> SURVIVOR_DEPTH) & 1

        # reliability: metric gap between the best states of either newest bit, delayed to depth D
        if even:
            one, zero = self.larger(0, 1), self.larger(2, 3)
        else:
            one, zero = self.larger(0, 2), self.larger(1, 3)
        gap = abs(signed(self.metrics[one] - self.metrics[zero], METRIC_BITS))
        reliability = self.margins[0]
        self.margins = self.margins[1:] + [min(63, gap >> RELIABILITY_SHIFT)]
        return final_bit, reliability, path, even

    def larger(self, a, b):
        return b if signed(self.metrics[b] - self.metrics[a], METRIC_BITS) > 0 else a

    def best_state(self):
        return self.larger(self.larger(0, 1), self.larger(2, 3))


def reference(path, even):
    """DD reference of the tentative bit at depth 4, from depths 4, 5 and 6 of the best path."""
    now = 1 if (path >> TENTATIVE_DEPTH) & 1 else -1
    previous = 1 if (path >> (TENTATIVE_DEPTH + 1)) & 1 else -1
    older = 1 if (path >> (TENTATIVE_DEPTH + 2)) & 1 else -1
    moved = now != older
    if even:
        i_now, q_now, i_prev, q_prev = now, previous, older, previous
        p1_i, p1_q = 0, (previous if moved else 0)
    else:
        i_now, q_now, i_prev, q_prev = previous, now, previous, older
        p1_i, p1_q = (previous if moved else 0), 0
    ref_i = REF_NOW * i_now + REF_PREVIOUS * i_prev + REF_PULSE1 * p1_i
    ref_q = REF_NOW * q_now + REF_PREVIOUS * q_prev + REF_PULSE1 * p1_q
    return ref_i, ref_q


SlotTrace = namedtuple("SlotTrace", "slot y raw error dd_mode error_power step power gain total decision lock "
                                     "dd_enable initialize_count")


class JeddahModel:
    def __init__(self, lanes=4, check_pairing=True):
        self.lanes = lanes
        self.check_pairing = check_pairing
        self.reset()

    # RESET AND REGISTERS
    def reset(self):
        """Core reset. The next beat is the even half of bit 0, so a source that held an odd half drops it."""
        self.regs = dict(RESET_VALUE)
        self.taps_i = np.zeros(TAPS, dtype=np.int64)
        self.taps_q = np.zeros(TAPS, dtype=np.int64)
        self.samples_i = []  # per bit: 4 streams
        self.samples_q = []
        self.slot = 0
        self.bit_count = 0
        self.initialized = False
        self.first_update_slot = 0
        self.errors = {}
        self.applied = set()
        self.y_history = [(0, 0)] * (TENTATIVE_DEPTH + LOOK_AHEAD + 1)
        self.detector = Detector()
        self.dd_mode = 0
        self.lock = 0
        self.error_power = 0
        self.power = 0
        self.step = 0
        self.gain = 0
        self.lock_loss_count = 0
        self.tap_refused = 0
        self.lock_lost = 0
        self.trace = []
        self.initialize_count = 0

    def field(self, address, low, width):
        return (self.regs[address] >> low) & ((1 << width) - 1)

    def step_limits(self):
        return (self.field(STEP_LIMITS, 0, 10) << 4, self.field(STEP_LIMITS, 10, 10) << 4,
                self.field(STEP_LIMITS, 20, 10) << 4)

    def initialize(self):
        self.initialize_count += 1
        center = self.regs[CENTER_INDEX] & 0x3F
        self.taps_i[:] = 0
        self.taps_q[:] = 0
        self.taps_i[center] = signed(self.regs[CENTER_VALUE], 16)
        self.taps_q[center] = signed(self.regs[CENTER_VALUE] >> 16, 16)
        self.first_update_slot = self.slot + 2
        self.errors = {}
        self.dd_mode = 0
        self.lock = 0
        self.error_power = ERROR_POWER_MAX
        self.step = self.step_limits()[2]
        self.gain = divide_step(self.step, self.field(POWER_RULE, 0, 24) + self.power)
        if self.regs[CTRL] & 1:
            self.initialized = True

    def write(self, address, data):
        """Ring write. Returns True when the response has error set."""
        data &= 0xFFFF_FFFF
        if address == COMMAND:
            if data & 1:
                self.initialize()
            if data & 2:
                self.bit_count = 0
                self.lock_loss_count = 0
            return False
        if address == STATUS:
            if data & (1 << 8):
                self.tap_refused = 0
            if data & (1 << 9):
                self.lock_lost = 0
            return False
        if address in READ_ONLY or address not in RW_MASK:
            return True
        if address == TAP_DATA:
            run, freeze = self.regs[CTRL] & 1, (self.regs[CTRL] >> 1) & 1
            if run and not freeze:
                self.tap_refused = 1
                return True
            index = self.regs[TAP_INDEX] & 0x3F
            self.taps_i[index] = signed(data, 16)
            self.taps_q[index] = signed(data >> 16, 16)
            return False
        self.regs[address] = data & RW_MASK[address]
        if address == CTRL and (data & 1) and not self.initialized:
            self.initialize()
        return False

    def read(self, address):
        """Ring read while idle. Returns (data, error)."""
        if address == TAP_DATA:
            index = self.regs[TAP_INDEX] & 0x3F
            return ((int(self.taps_q[index]) & 0xFFFF) << 16) | (int(self.taps_i[index]) & 0xFFFF), False
        if address in RW_MASK:
            return self.regs[address], False
        if address == COMMAND:
            return 0, False
        if address == STATUS:
            ready = 1
            active = 0
            value = ready | (active << 1) | (self.dd_mode << 2) | (self.lock << 3)
            return value | (self.tap_refused << 8) | (self.lock_lost << 9), False
        if address == BIT_COUNT:
            return self.bit_count & 0xFFFF_FFFF, False
        if address == ERROR_POWER:
            return self.error_power, False
        if address == POWER_ESTIMATE:
            return self.power, False
        if address == STEP_VALUE:
            return self.step, False
        if address == LOCK_LOSS_COUNT:
            return self.lock_loss_count, False
        if address == ID:
            slot_cycles = -(-TAPS // self.lanes) + 4
            return (0x4A45 << 16) | (slot_cycles << 8) | self.lanes, False
        return 0, True

    # SLOT
    def window(self, bit):
        """Samples of taps t = 16 s + k for bit `bit`: stream s of bit - k, zero before bit 0."""
        xi = np.zeros(TAPS, dtype=np.int64)
        xq = np.zeros(TAPS, dtype=np.int64)
        for k in range(16):
            b = bit - k
            if 0 <= b < len(self.samples_i):
                for s in range(4):
                    xi[16 * s + k] = self.samples_i[b][s]
                    xq[16 * s + k] = self.samples_q[b][s]
        return xi, xq

    def run_slot(self, beat_even, beat_odd):
        """One slot for bit n, made of beats 2n (even half) and 2n + 1 (odd half) counted from the last reset.

        Returns the 8-bit decision beat.
        """
        ctrl = self.regs[CTRL]
        assert ctrl & 1 and self.initialized, "slot without RUN"
        freeze = (ctrl >> 1) & 1
        dd_enable = (ctrl >> 2) & 1
        n = self.slot

        # samples of bit n, stream s = 2 b + p
        streams_i, streams_q = [], []
        for branch in range(2):
            for beat in (beat_even, beat_odd):
                word = (beat >> (24 * branch)) & 0xFF_FFFF
                streams_i.append(signed(word, 12))
                streams_q.append(signed(word >> 12, 12))
        # order above is (b0 p0, b0 p1, b1 p0, b1 p1) = streams 0..3
        self.samples_i.append(streams_i)
        self.samples_q.append(streams_q)

        # filter
        xi, xq = self.window(n)
        wi, wq = self.taps_i, self.taps_q
        total_i = int(np.sum(xi * wi - xq * wq))
        total_q = int(np.sum(xi * wq + xq * wi))
        y = (sat((total_i + (1 << 12)) >> 13, 16), sat((total_q + (1 << 12)) >> 13, 16))

        # update with the error of slot n - 2 and the window of bit n - 6 - J
        if n >= self.first_update_slot and (n - 2) in self.errors:
            e8_i, e8_q, error_bit = self.errors.pop(n - 2)
            if not freeze:
                window_bit = n - 6 - LOOK_AHEAD
                if self.check_pairing:
                    assert error_bit == window_bit, "error and window of different bits"
                    assert error_bit not in self.applied, "error applied twice"
                    self.applied.add(error_bit)
                ui, uq = self.window(window_bit)
                d_i = e8_i * ui + e8_q * uq
                d_q = e8_q * ui - e8_i * uq
                self.taps_i = np.clip(wi + ((d_i + (1 << 9)) >> 10), -32768, 32767)
                self.taps_q = np.clip(wq + ((d_q + (1 << 9)) >> 10), -32768, 32767)
        self.errors = {k: v for k, v in self.errors.items() if k >= n - 1}

        # detector, lock as left by the error of slot n - 1
        final_bit, reliability, path, even = self.detector.step(y)
        decision = (reliability << 2) | (self.lock << 1) | final_bit

        # error of bit n - 4 - J
        self.y_history = self.y_history[1:] + [y]
        error_bit = n - TENTATIVE_DEPTH - LOOK_AHEAD
        yk_i, yk_q = self.y_history[0]
        ref_i, ref_q = reference(path, even)
        dd_i = sat(yk_i - ref_i, 12)
        dd_q = sat(yk_q - ref_q, 12)
        modulus = ((yk_i * yk_i + yk_q * yk_q) >> 12) - self.field(CMA_MODULUS, 0, 20)
        cma_i = sat(round_shift(yk_i * modulus, 12), 12)
        cma_q = sat(round_shift(yk_q * modulus, 12), 12)
        raw_i, raw_q = (dd_i, dd_q) if self.dd_mode else (cma_i, cma_q)
        e8_i = sat((-(self.gain * raw_i) + (1 << 18)) >> 19, 8)
        e8_q = sat((-(self.gain * raw_q) + (1 << 18)) >> 19, 8)
        self.errors[n] = (e8_i, e8_q, error_bit)

        # error power, mode and lock
        raw_square = raw_i * raw_i + raw_q * raw_q
        if self.dd_mode:
            shift = self.field(LOSS_THRESHOLD, 24, 4)
        else:
            shift = self.field(DD_THRESHOLD, 24, 4)
        self.error_power += (raw_square - self.error_power) >> shift
        if not self.dd_mode:
            if dd_enable and self.error_power < self.field(DD_THRESHOLD, 0, 24):
                self.dd_mode = 1
                self.lock = 1
                self.error_power = 0
        elif not dd_enable:
            self.dd_mode = 0
            self.lock = 0
            self.error_power = ERROR_POWER_MAX
        elif self.error_power > self.field(LOSS_THRESHOLD, 0, 24):
            self.dd_mode = 0
            self.lock = 0
            self.error_power = ERROR_POWER_MAX
            self.lock_lost = 1
            self.lock_loss_count = min(LOCK_LOSS_MAX, self.lock_loss_count + 1)
            self.detector.even = not self.detector.even

        # variable step, power estimate, next gain
        step_min, step_max, _ = self.step_limits()
        forget = self.field(STEP_RULE, 0, 4)
        growth = self.field(STEP_RULE, 8, 4)
        step = self.step - (self.step >> forget) + (raw_square >> growth)
        self.step = min(max(step, step_min), step_max)
        bit_power = sum(v * v for v in streams_i) + sum(v * v for v in streams_q)
        self.power += (bit_power - self.power) >> self.field(POWER_RULE, 24, 4)
        self.gain = divide_step(self.step, self.field(POWER_RULE, 0, 24) + self.power)

        self.trace.append(SlotTrace(n, y, (raw_i, raw_q), (e8_i, e8_q), self.dd_mode, self.error_power, self.step,
                                    self.power, self.gain, (total_i, total_q), decision, self.lock, dd_enable,
                                    self.initialize_count))
        self.slot += 1
        self.bit_count += 1
        return decision
