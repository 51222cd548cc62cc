#!/usr/bin/env python3
"""Checks of the reference model; --self-test-fault runs each against a broken model."""

import cmath
import contextlib
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import demod_model as dm  # noqa: E402

LSB = math.pi / 32768
CHECKS = []


def check(*faults):
    def register(function):
        CHECKS.append((function, faults))
        return function
    return register


@contextlib.contextmanager
def patched(target, name, value):
    original = getattr(target, name)
    setattr(target, name, value)
    try:
        yield
    finally:
        setattr(target, name, original)


def patched_all(target, values):
    stack = contextlib.ExitStack()
    for name, value in values.items():
        stack.enter_context(patched(target, name, value))
    return stack


def angle_error(angle, ideal):
    error = angle * LSB - ideal
    error = (error + math.pi) % (2 * math.pi) - math.pi
    return error / LSB


def run_bin(differentials, g=4, amplitude=8191.0, noise=0.0, seed=1, start=0.3):
    """One bin, one pulse per differential; returns angles, phases and e angles."""
    cfg = dm.Config(gate_delay=3, bins=1, offset_gain=g)
    demod = dm.Demod()
    generator = random.Random(seed)
    phase = start
    angles, phases, offsets = [], [], []
    for differential in differentials:
        phase += differential
        words = dm.beat_words(cfg, [dm.phasor(amplitude, phase)], noise=noise,
                              seed=generator.getrandbits(32))
        beat = demod.pulse(cfg, words)[0]
        angles.append(demod.trace[0].angle)
        phases.append(dm.phase_to_radians(dm.tdata_phase(beat)))
        e = demod.e[0]
        offsets.append(math.atan2(e[1], e[0]))
    return angles, phases, offsets


# Filter

def fault_taps_unbalanced():
    taps = list(dm.FIR_TAPS)
    taps[1] += 40
    return patched(dm, "FIR_TAPS", taps)


@check(fault_taps_unbalanced)
def filter_nulls():
    """DC offset and an fs/2 tone leave z at zero, and the beat image cancels."""
    dc = [(5000, 5000, 5000, 5000)] * dm.FIR_WORDS
    half_rate = [(8191, -8191, 8191, -8191)] * dm.FIR_WORDS
    results = [dm.fir(window) for window in (dc, half_rate)]
    ok = all(z == (0, 0) for z in results)
    worst = 0.0
    for step in range(12):
        target = dm.phasor(6000, step * math.pi / 6 + 0.2)
        word = dm.beat_word(target)
        exact = 2 * complex(word[0], word[3])
        z = dm.fir([word] * dm.FIR_WORDS)
        worst = max(worst, abs(z[0] - exact.real), abs(z[1] - exact.imag))
    ok = ok and worst <= 0.5
    return ok, f"z = {results}, beat off 2c by at most {worst} LSB"


def fault_half_gain():
    return patched(dm, "FIR_TAPS", [tap // 2 for tap in dm.FIR_TAPS])


@check(fault_half_gain)
def full_scale_gain():
    """A full-scale beat gives |z| close to 16,382."""
    magnitudes = []
    for step in range(16):
        word = dm.beat_word(dm.phasor(8191, step * math.pi / 8 + 0.1))
        z = dm.fir([word] * dm.FIR_WORDS)
        magnitudes.append(math.hypot(*z))
    low, high = min(magnitudes), max(magnitudes)
    return 16370 <= low and high <= 16395, f"|z| from {low:.1f} to {high:.1f}"


# Rounding and saturation

def fault_truncating_rnd():
    return patched(dm, "rnd", lambda x, shift: x >> shift)


@check(fault_truncating_rnd)
def rounding_and_saturation():
    """rnd rounds half up, sat clips on the rounded value."""
    cases = [
        (dm.rnd(3, 1), 2), (dm.rnd(-3, 1), -1), (dm.rnd(-1, 1), 0), (dm.rnd(1, 1), 1),
        (dm.rnd(-2, 2), 0), (dm.rnd(-3, 2), -1), (dm.rnd(2, 2), 1), (dm.rnd(-7, 0), -7),
        (dm.sat16(32768), 32767), (dm.sat16(-32769), -32768), (dm.sat14(8192), 8191),
        (dm.sat14(-8193), -8192), (dm.sat16(dm.rnd(65535, 1)), 32767),
        (dm.stored_phasor((-32768, 32765)), (-8192, 8191)),
    ]
    bad = [case for case in cases if case[0] != case[1]]
    return not bad, f"{len(cases)} cases, wrong: {bad}"


# Stored phasor

def fault_wrapping_p():
    def stored(v):
        return dm.wrap(dm.rnd(v[0], 2), 14), dm.wrap(dm.rnd(v[1], 2), 14)
    return patched(dm, "stored_phasor", stored)


@check(fault_wrapping_p)
def p_saturation():
    """p saturates at v = 32765..32767 and the next unsaturated pulse reads angle 0."""
    edge = [dm.stored_phasor((v, v)) for v in (32765, 32766, 32767)]
    ok = edge == [(8191, 8191)] * 3
    cfg = dm.Config(gate_delay=3, bins=2, k_log2=3, bin_gain=3)
    demod = dm.Demod()
    words = dm.beat_words(cfg, [dm.phasor(8191, math.pi / 4)] * 2)
    for _ in range(6):
        demod.pulse(cfg, words)
    saturated = demod.trace[0].v
    ok = ok and saturated == (32767, 32767)
    cfg.bin_gain = 0
    demod.pulse(cfg, words)
    angle = demod.trace[0].angle
    ok = ok and demod.mode == dm.TRACKING and abs(angle) <= 4
    return ok, f"p at edges {edge[0]}, v {saturated}, next angle {angle} LSB"


# Bin gain

def fault_sum_not_scaled():
    def bin_value(samples, k_log2, bin_gain):
        return (dm.sat16(sum(z[0] for z in samples) << bin_gain),
                dm.sat16(sum(z[1] for z in samples) << bin_gain))
    return patched(dm, "bin_value", bin_value)


@check(fault_sum_not_scaled)
def bin_gain_saturation():
    """K = 8 full scale: no saturation at G = 0, saturation at G = 3."""
    results = {}
    for gain in (0, 3):
        cfg = dm.Config(gate_delay=3, bins=2, k_log2=3, bin_gain=gain)
        demod = dm.Demod()
        demod.pulse(cfg, dm.beat_words(cfg, [dm.phasor(8191, math.radians(30))] * 2))
        results[gain] = demod.trace[1].v
    plain = results[0]
    ok = max(abs(plain[0]), abs(plain[1])) < 32767 and abs(math.hypot(*plain) - 16382) < 12
    ok = ok and results[3] == (32767, 32767)
    return ok, f"v at G=0 {plain}, at G=3 {results[3]}"


# Opposite corners

def fault_wrapping_normalize():
    def normalize(product):
        n = min(dm.redundant_sign_bits(product[0], 31), dm.redundant_sign_bits(product[1], 31))
        d = (dm.wrap(dm.rnd(product[0] << n, 15), 16), dm.wrap(dm.rnd(product[1] << n, 15), 16))
        return d, n
    return patched(dm, "normalize", normalize)


@check(fault_wrapping_normalize)
def opposite_corners():
    """d and r near full scale never wrap, and a half-turn reads pi."""
    d_corner, _ = dm.normalize(dm.diff_product((32767, 32767), (-8192, -8192)))
    d_top, _ = dm.normalize((2 ** 29 - 1, 0))
    ok = d_corner[0] < -32000 and d_top == (32767, 0)
    r_half, _ = dm.rotate((32767, 32767), (-32768, -32768))
    r_same, _ = dm.rotate((-32768, -32768), (-32768, -32768))
    ok = ok and abs(dm.wrap(dm.cordic_angle(r_half) - 32768, 16)) <= 1
    ok = ok and dm.cordic_angle(r_same) == 0

    generator = random.Random(7)
    worst = 0.0
    for _ in range(3000):
        d = tuple(generator.choice((-1, 1)) * generator.randint(30000, 32768) for _ in range(2))
        e = tuple(generator.choice((-1, 1)) * generator.randint(30000, 32768) for _ in range(2))
        d = tuple(dm.sat16(x) for x in d)
        e = tuple(dm.sat16(x) for x in e)
        r, zero = dm.rotate(d, e)
        ideal = math.atan2(d[1] * e[0] - d[0] * e[1], d[0] * e[0] + d[1] * e[1])
        worst = max(worst, abs(angle_error(dm.angle_of(r, zero), ideal)))
    ok = ok and worst <= 2.0

    cfg = dm.Config(gate_delay=3, bins=1, k_log2=3, bin_gain=3)
    demod = dm.Demod()
    for turn in (0.25, 0.25, 0.25, 0.25, 1.25):
        demod.pulse(cfg, dm.beat_words(cfg, [dm.phasor(8191, turn * math.pi)]))
    half_turn = demod.trace[0].angle
    ok = ok and abs(dm.wrap(half_turn - 32768, 16)) <= 8
    return ok, (f"d {d_corner} and {d_top}, worst corner error {worst:.2f} LSB, "
                f"saturated half turn {half_turn} LSB")


# Zero bin

def fault_no_zero_flag():
    return patched(dm, "angle_of", lambda r, zero: dm.cordic_angle(r))


@check(fault_no_zero_flag)
def zero_bin():
    """A bin with no signal reads angle 0 and keeps phase 0."""
    cfg = dm.Config(gate_delay=3, bins=2)
    demod = dm.Demod()
    silent = [(0, 0, 0, 0)] * 8
    angles = []
    for _ in range(4):
        beats = demod.pulse(cfg, silent)
        angles.extend(trace.angle for trace in demod.trace)
    phases = [dm.tdata_phase(beat) for beat in beats]
    r, zero = dm.rotate((0, 0), (12000, -5000))
    ok = zero and not any(angles) and not any(phases)
    return ok, f"angles {angles}, phases {phases}, zero flag {zero}"


# Weak bin

def fault_no_normalize():
    def normalize(product):
        return (dm.sat16(dm.rnd(product[0], 15)), dm.sat16(dm.rnd(product[1], 15))), 0
    return patched(dm, "normalize", normalize)


@check(fault_no_normalize)
def weak_bin_angle():
    """A bin 20 dB down keeps its angle within a few LSB."""
    step = 0.5
    details = []
    ok = True
    for amplitude in (8191.0, 819.1):
        differentials = [0.0] * 40 + [step]
        cfg = dm.Config(gate_delay=3, bins=1)
        demod = dm.Demod()
        phase = 0.7
        for differential in differentials:
            phase += differential
            demod.pulse(cfg, dm.beat_words(cfg, [dm.phasor(amplitude, phase)]))
        trace = demod.trace[0]
        v = complex(*trace.v)
        p = complex(*trace.p_old)
        e = complex(*trace.e_old)
        exact = v * p.conjugate() * e.conjugate()
        path_error = angle_error(trace.angle, math.atan2(exact.imag, exact.real))
        step_error = angle_error(trace.angle, step)
        # The 14-bit p of a bin 20 dB down is about 410, so its rounding alone
        # moves the angle by up to 18 LSB; the arithmetic gets 2 LSB.
        ok = ok and abs(path_error) <= 2 and abs(step_error) <= 20
        details.append(f"A={amplitude:.0f}: path {path_error:+.2f}, step {step_error:+.2f} LSB")
    return ok, ", ".join(details)


# Offset estimate

def fault_offset_not_conjugated():
    original = dm.rotate
    return patched(dm, "rotate", lambda d, e: original(d, (e[0], -e[1])))


@check(fault_offset_not_conjugated)
def alternating_differential_g4():
    """0/40 degree differentials at g = 4: e averages to 20 degrees, no lasting drift."""
    return alternating(4, drift_limit=2.0)


def fault_rounded_step():
    def offset_step(a, e, g, u):
        diff = a - e
        step = dm.rnd(diff, g)
        if step == 0 and diff != 0:
            step = (diff > 0) - (diff < 0)
        return e + step
    return patched(dm, "offset_step", offset_step)


@check(fault_rounded_step)
def alternating_differential_g10():
    """0/40 degree differentials at g = 10: e averages to 20 degrees, no lasting drift."""
    # The dither leaves e wandering by a few LSB at g = 10, so the tail mean of
    # the output angle scatters by several LSB/pulse. A rounded step drifts by hundreds.
    return alternating(10, drift_limit=16.0)


def alternating(g, drift_limit):
    count = 16 * 2 ** g + 2000
    tail = 10 * 2 ** g
    differentials = [0.0, 0.0] + [math.radians(40) * (k % 2) for k in range(count)]
    angles, phases, offsets = run_bin(differentials, g=g)
    mean_offset = math.degrees(sum(offsets[-tail:]) / tail)
    drift = sum(angles[-tail:]) / tail
    ok = abs(mean_offset - 20.0) <= 0.1 and abs(drift) <= drift_limit
    return ok, (f"mean angle of e {mean_offset:.3f} deg, drift {drift:+.2f} LSB/pulse "
                f"over the last {tail} pulses")


def fault_dither_stuck():
    return patched(dm, "dither_values", lambda x, g: (0, 0))


@check(fault_dither_stuck)
def constant_offset_tracked():
    """A 0.006 rad offset at g = 10 is reached and the phase stops drifting."""
    offset = 0.006
    differentials = [0.0] * 50 + [offset] * 16000
    angles, phases, offsets = run_bin(differentials, g=10)
    # The dithered e wanders by about one LSB (1e-4 rad at this level) around
    # the offset, so the tail mean of the output angle scatters by about 1 LSB/pulse.
    drift = sum(angles[-8000:]) / 8000
    ok = abs(drift) <= 2.0 and abs(offsets[-1] - offset) <= 5e-4
    return ok, (f"drift {drift:+.3f} LSB/pulse over the last 8000 pulses "
                f"(a stalled e would give {offset / LSB:.1f}), e at {offsets[-1]:.6f} rad")


def fault_dither_short():
    return patched(dm, "dither_values",
                   lambda x, g: (x & ((1 << (g - 1)) - 1), (x >> 10) & ((1 << (g - 1)) - 1)))


@check(fault_dither_short)
def step_unbiased():
    """Over the whole dither range the step averages to exactly diff / 2^g."""
    generator = random.Random(13)
    wrong = []
    for g in range(4, 11):
        diffs = [0, 1, -1, 2 ** g - 1, -(2 ** g) + 1, 2 ** (g - 1), -(2 ** (g - 1))]
        diffs += [generator.randint(-65535, 65535) for _ in range(8)]
        e = -1234
        for diff in diffs:
            total_i = 0
            total_q = 0
            for x in range(2 ** (g + 10)):
                u = dm.dither_values(x, g)
                total_i += dm.offset_step(e + diff, e, g, u[0]) - e
                total_q += dm.offset_step(e + diff, e, g, u[1]) - e
            # x takes each value of u_I and of u_Q exactly 2^10 times
            if total_i != diff * 2 ** 10 or total_q != diff * 2 ** 10:
                wrong.append((g, diff, total_i, total_q))
    return not wrong, f"7 gains, 15 differences each, wrong: {wrong[:4]}"


def fault_dither_not_reset():
    original = dm.Demod.reset_core

    def reset_core(self):
        state = getattr(self, "dither_state", dm.DITHER_RESET)
        original(self)
        self.dither_state = state
    return patched(dm.Demod, "reset_core", reset_core)


@check(fault_dither_not_reset)
def dither_register():
    """The dither steps 20 times per closing bin in every mode and restarts at 1."""
    single = 1
    for _ in range(20):
        single = ((single << 1) & 0x7FFFFFFF) | (((single >> 30) ^ (single >> 27)) & 1)
    ok = dm.dither_advance(1) == single == 1 << 20
    ok = ok and dm.dither_values(0x7FFFFFFF, 4) == (15, 15)
    ok = ok and dm.dither_values(0b1100000000_0000001010, 10) == (10, 768)

    cfg = dm.Config(gate_delay=3, bins=3)
    demod = dm.Demod()
    expected = dm.DITHER_RESET
    states = []
    for mode in (dm.PRIMING, dm.SEEDING, dm.TRACKING, dm.TRACKING):
        demod.pulse(cfg, dm.beat_words(cfg, [dm.phasor(3000, 0.4)] * 3))
        for trace in demod.trace:
            expected = dm.dither_advance(expected)
            ok = ok and trace.dither == expected
        states.append(demod.dither_state)
        ok = ok and demod.mode == mode and demod.dither_state == expected
    demod.reset_core()
    ok = ok and demod.dither_state == 1
    demod.pulse(cfg, dm.beat_words(cfg, [dm.phasor(3000, 0.4)] * 3))
    first = demod.trace[0].dither
    ok = ok and first == 1 << 20
    return ok, f"state after each pulse {[hex(state) for state in states]}, first after reset {first:#x}"


def fault_slow_offset():
    original = dm.offset_update
    return patched(dm, "offset_update",
                   lambda e, s, product, g, u: original(e, s, product, g + 1, u))


@check(fault_slow_offset)
def drift_tracked():
    """A ramping offset is followed with a lag close to rate * 2^g at g = 4 and g = 10."""
    details = []
    ok = True
    for g, rate, count in ((4, 1e-4, 600), (10, 1e-5, 9000), (10, 1e-4, 8000)):
        differentials = [0.0, 0.0] + [rate * k for k in range(count)]
        angles, phases, offsets = run_bin(differentials, g=g)
        lag = sum(angles[-500:]) / 500 * LSB
        linear = rate * 2 ** g
        ok = ok and abs(lag - linear) <= 0.1 * linear
        details.append(f"g={g} rate {rate:g} rad/pulse^2: lag {lag:.5f} rad (rate*2^g {linear:.5f})")
    return ok, ", ".join(details)


def fault_seed_fixed():
    return patched(dm, "offset_seed", lambda product, n: ((8192, 0), 0))


@check(fault_seed_fixed)
def seeding_pulse():
    """The seeding pulse reads angle 0 and seeds e from its own differential."""
    angles, phases, offsets = run_bin([0.0, 0.3, 0.3, 0.3], g=4)
    ok = angles[1] == 0 and phases[1] == 0.0 and abs(angles[2]) <= 3
    ok = ok and abs(offsets[1] - 0.3) <= 1e-3
    return ok, f"angles {angles}, e after seeding {offsets[1]:.5f} rad"


def fault_reset_keeps_mode():
    original = dm.Demod.reset_core

    def reset_core(self):
        mode = getattr(self, "next_mode", dm.PRIMING)
        original(self)
        self.next_mode = mode
    return patched(dm.Demod, "reset_core", reset_core)


@check(fault_reset_keeps_mode)
def priming_pulse():
    """After a core reset the first pulse puts out phase 0 and clears e, s and phase."""
    cfg = dm.Config()
    demod = dm.Demod()
    generator = random.Random(3)
    for k in range(4):
        targets = [dm.phasor(4000, generator.uniform(-3, 3)) for _ in range(cfg.bins)]
        demod.pulse(cfg, dm.beat_words(cfg, targets))
    before = sum(1 for phase in demod.phase if phase)
    demod.reset_core()
    beats = demod.pulse(cfg, dm.beat_words(cfg, [dm.phasor(4000, 1.0)] * cfg.bins))
    ok = demod.mode == dm.PRIMING and demod.next_mode == dm.SEEDING
    ok = ok and all(dm.tdata_phase(beat) == 0 and dm.tdata_pulse(beat) == 0 for beat in beats)
    ok = ok and not any(demod.phase) and not any(demod.s)
    ok = ok and all(e == (0, 0) for e in demod.e) and before > 0
    after = sum(1 for beat in beats if dm.tdata_phase(beat))
    return ok, f"bins with nonzero phase before reset {before}, after {after}"


def fault_restart_ignored():
    def mode_for(self, cfg):
        working = self.config
        if (cfg.gate_delay, cfg.bins, cfg.k_log2) != (working.gate_delay, working.bins, working.k_log2):
            return dm.PRIMING
        return self.next_mode
    return patched(dm.Demod, "mode_for", mode_for)


@check(fault_restart_ignored)
def pulse_count_and_modes():
    """The pulse count restarts on priming, counts otherwise and wraps at 2^21."""
    base = dm.Config(gate_delay=3, bins=2)
    sequence = [
        (base, "priming", 0), (base, "seeding", 1), (base, "tracking", 2),
        (dm.Config(gate_delay=3, bins=2, bin_gain=2, offset_gain=9), "tracking", 3),
        (dm.Config(gate_delay=3, bins=2, restart=True), "priming", 0),
        (base, "seeding", 1), (dm.Config(gate_delay=3, bins=3), "priming", 0),
        (dm.Config(gate_delay=3, bins=3, k_log2=1), "priming", 0),
        (dm.Config(gate_delay=5, bins=3, k_log2=1), "priming", 0),
        (dm.Config(gate_delay=5, bins=3, k_log2=1), "seeding", 1),
    ]
    demod = dm.Demod()
    seen = []
    for cfg, mode, count in sequence:
        words = dm.beat_words(cfg, [dm.phasor(3000, 0.2)] * cfg.bins)
        beats = demod.pulse(cfg, words)
        seen.append((demod.mode, demod.pulse_count))
        ok = demod.mode == mode and all(dm.tdata_pulse(beat) == count for beat in beats)
        if not ok:
            return False, f"got {seen}"
    demod.pulse_count = (1 << 21) - 1
    cfg = dm.Config(gate_delay=5, bins=3, k_log2=1)
    beats = demod.pulse(cfg, dm.beat_words(cfg, [dm.phasor(3000, 0.2)] * 3))
    ok = demod.mode == dm.TRACKING and dm.tdata_pulse(beats[0]) == 0
    ok = ok and [dm.tdata_bin(beat) for beat in beats] == [0, 1, 2]
    return ok, f"{len(sequence)} pulses as expected, count wraps to {dm.tdata_pulse(beats[0])}"


# Alignment

def fault_no_alignment():
    def offset_align(product, n, e, s):
        return dm.offset_input(product, s), (e[0], e[1]), s, dm.exponent_floor(n)
    return patched(dm, "offset_align", offset_align)


def fault_previous_offset_rule():
    def offset_align(product, n, e, s):
        return dm.offset_input(product, s), (e[0], e[1]), s, 0

    def renormalize(e, s, s_min):
        largest = max(abs(e[0]), abs(e[1]))
        if largest >= 1 << 14 and s < 15:
            return (dm.rnd(e[0], 1), dm.rnd(e[1], 1)), s + 1
        if largest < 1 << 12 and s > 0:
            return (e[0] * 2, e[1] * 2), s - 1
        return (e[0], e[1]), s

    def offset_seed(product, n):
        s = min(15, max(0, 16 - n))
        return renormalize(dm.offset_input(product, s), s, 0)

    return patched_all(dm, {"offset_align": offset_align, "renormalize": renormalize,
                            "offset_seed": offset_seed})


def against_float_average(g, amplitudes, gains, rate=2e-5, seed=5):
    """One bin through the model and through a floating-point exponential average.

    The reference takes the same integer v and p, seeds on the same pulse and
    rotates by its estimate before updating it, so the two phases differ only
    by the fixed-point arithmetic. Returns the clipped a count, the largest
    phase difference in rad and the number of tracked pulses.
    """
    cfg = dm.Config(gate_delay=3, bins=1, offset_gain=g)
    demod = dm.Demod()
    generator = random.Random(seed)
    phase = generator.uniform(-math.pi, math.pi)
    differential = 0.2
    estimate = 0j
    reference = 0.0
    clipped = 0
    worst = 0.0
    tracked = 0
    for amplitude, gain in zip(amplitudes, gains):
        differential += rate
        phase += differential
        cfg.bin_gain = gain
        beat = demod.pulse(cfg, dm.beat_words(cfg, [dm.phasor(amplitude, phase)]))[0]
        trace = demod.trace[0]
        product = complex(*trace.product)
        if demod.mode == dm.SEEDING:
            estimate = product
        elif demod.mode == dm.TRACKING:
            reference += cmath.phase(product * estimate.conjugate())
            estimate += (product - estimate) / 2 ** g
            exact = (dm.rnd(trace.product[0], trace.s_align), dm.rnd(trace.product[1], trace.s_align))
            clipped += exact != trace.a
            tracked += 1
        difference = dm.wrap(dm.tdata_phase(beat) - round(reference / LSB), 32) * LSB
        worst = max(worst, abs(difference))
    return clipped, worst, tracked


def walk_bound(g, tracked):
    # Each dithered step leaves at most 1/2 LSB rms in a component of e, and e
    # carries it for about 2^g pulses, so the phase walks by 2^g * sqrt(T / 4)
    # LSB of e after T pulses. With |e| >= 2^13 that is the bound below at
    # five sigma. Angle rounding adds well under 0.01 rad over these runs.
    return 5 * 2 ** g * math.sqrt(tracked / 4) / 2 ** 13


@check(fault_previous_offset_rule, fault_no_alignment)
def gain_step_aligned():
    """G steps from 0 to 3 mid-run: no a clips and the phase follows a float average."""
    details = []
    ok = True
    for g in (4, 7):
        half = 16 * 2 ** g
        gains = [0] * half + [3] * half
        clipped, worst, tracked = against_float_average(g, [500.0] * (2 * half), gains)
        bound = walk_bound(g, tracked)
        ok = ok and clipped == 0 and worst <= bound
        details.append(f"g={g}: {clipped} clipped a, phase off by up to {worst:.4f} rad "
                       f"(bound {bound:.3f}) over {tracked} pulses")
    return ok, ", ".join(details)


@check(fault_no_alignment)
def fade_aligned():
    """A 20 dB fade and recovery within 2^g pulses: no a clips, the phase follows."""
    details = []
    ok = True
    for g in (5, 7):
        ramp = 2 ** (g - 3)
        hold = 2 ** g - 2 * ramp
        levels = ([0.0] * (8 * 2 ** g) + [-20.0 * (k + 1) / ramp for k in range(ramp)]
                  + [-20.0] * hold + [-20.0 * (ramp - 1 - k) / ramp for k in range(ramp)]
                  + [0.0] * (8 * 2 ** g))
        amplitudes = [1100.0 * 10 ** (level / 20) for level in levels]
        clipped, worst, tracked = against_float_average(g, amplitudes, [0] * len(levels))
        bound = walk_bound(g, tracked)
        ok = ok and clipped == 0 and worst <= bound
        details.append(f"g={g}: {clipped} clipped a, phase off by up to {worst:.4f} rad "
                       f"(bound {bound:.3f}) over {tracked} pulses")
    return ok, ", ".join(details)


# Offset arithmetic

def fault_renormalize_at_boundary():
    def renormalize(e, s, s_min):
        largest = max(abs(e[0]), abs(e[1]))
        if largest <= 1 << 13 and s > s_min:
            return (e[0] * 2, e[1] * 2), s - 1
        return (e[0], e[1]), s
    return patched(dm, "renormalize", renormalize)


def fault_alignment_truncates():
    def offset_align(product, n, e, s):
        s_min = dm.exponent_floor(n)
        if s < s_min:
            shift = s_min - s
            return dm.offset_input(product, s_min), (e[0] >> shift, e[1] >> shift), s_min, s_min
        return dm.offset_input(product, s), (e[0], e[1]), s, s_min
    return patched(dm, "offset_align", offset_align)


@check(fault_renormalize_at_boundary, fault_alignment_truncates)
def offset_arithmetic():
    """Dithered floor step, alignment, downward renormalization and the seed."""
    cases = [
        (dm.offset_step(5, 0, 10, 0), 0), (dm.offset_step(5, 0, 10, 1019), 1),
        (dm.offset_step(-5, 0, 10, 4), -1), (dm.offset_step(-5, 0, 10, 5), 0),
        (dm.offset_step(7, 7, 10, 1023), 7), (dm.offset_step(1000, 0, 4, 0), 62),
        (dm.offset_step(1000, 0, 4, 15), 63), (dm.offset_step(-1000, 0, 4, 7), -63),
        (dm.offset_step(-1000, 0, 4, 8), -62), (dm.offset_step(32767, -32768, 4, 15), -28672),
        (dm.exponent_floor(0), 15), (dm.exponent_floor(1), 14), (dm.exponent_floor(10), 5),
        (dm.exponent_floor(15), 0), (dm.exponent_floor(30), 0),
        (dm.offset_align(((1 << 29) - 1, -3 << 26), 1, (-3, 16383), 9),
         ((32767, -12288), (0, 512), 14, 14)),
        (dm.offset_align((-(1 << 29), 5 << 20), 1, (-6, 6), 12),
         ((-32768, 320), (-1, 2), 14, 14)),
        (dm.offset_align((1 << 20, 0), 9, (20000, -300), 9), ((2048, 0), (20000, -300), 9, 6)),
        (dm.offset_align((1000, -1000), 20, (-7, 7), 0), ((1000, -1000), (-7, 7), 0, 0)),
        (dm.renormalize((8191, -8191), 6, 5), ((16382, -16382), 5)),
        (dm.renormalize((8192, 3), 6, 5), ((8192, 3), 6)),
        (dm.renormalize((-8191, 0), 5, 5), ((-8191, 0), 5)),
        (dm.renormalize((100, 0), 9, 0), ((200, 0), 8)),
        (dm.renormalize((32767, -32768), 15, 0), ((32767, -32768), 15)),
        (dm.offset_seed((0, 0), 30), ((0, 0), 0)),
        (dm.offset_seed((1 << 24, 0), 5), ((16384, 0), 10)),
        (dm.offset_seed(((1 << 30) - 1, -(1 << 30)), 0), ((32767, -32768), 15)),
        (dm.normalize((0, 0)), ((0, 0), 30)),
    ]
    bad = [case for case in cases if case[0] != case[1]]
    return not bad, f"{len(cases)} cases, wrong: {bad}"


# Word formats

def fault_s_misplaced():
    original = dm.pack_word

    def pack_word(p, e, s):
        return (original(p, e, 0) | (s & 0xF) << 59) & ((1 << 64) - 1)
    return patched(dm, "pack_word", pack_word)


@check(fault_s_misplaced)
def word_formats():
    """Memory word, tdata, ADC word and phase wrap bit positions."""
    word = dm.pack_word((-8192, 8191), (-32768, 32767), 15)
    ok = word == (0x2000 | 0x1FFF << 14 | 0x8000 << 28 | 0x7FFF << 44 | 0xF << 60)
    ok = ok and dm.pack_word((0, 0), (0, 0), 9) >> 60 == 9
    ok = ok and dm.unpack_word(word) == ((-8192, 8191), (-32768, 32767), 15)
    tdata = dm.pack_tdata(0x89ABCDEF, 2047, (1 << 21) - 2)
    ok = ok and tdata == 0x89ABCDEF | 0x7FF << 32 | 0x1FFFFE << 43
    ok = ok and dm.unpack_tdata(tdata) == (0x89ABCDEF, 2047, (1 << 21) - 2)
    adc = dm.pack_adc((-8192, 8191, -1, 1))
    ok = ok and adc == 0x2000 | 0x1FFF << 14 | 0x3FFF << 28 | 1 << 42
    ok = ok and dm.unpack_adc(adc) == (-8192, 8191, -1, 1)
    ok = ok and dm.unwrap(0xFFFFFFFF, 1) == 0 and dm.unwrap(0, -1) == 0xFFFFFFFF
    ok = ok and dm.unwrap(0x7FFFFFFF, 1) == 0x80000000
    demod = dm.Demod()
    cfg = dm.Config(gate_delay=3, bins=1)
    demod.pulse(cfg, dm.beat_words(cfg, [dm.phasor(5000, 2.0)]))
    demod.pulse(cfg, dm.beat_words(cfg, [dm.phasor(3000, 2.3)]))
    ok = ok and demod.memory_word(0) == demod.trace[0].word
    ok = ok and dm.unpack_word(demod.memory_word(0)) == (demod.p[0], demod.e[0], demod.s[0])
    return ok, f"memory word {word:#018x}, tdata {tdata:#018x}"


# Arctangent

def fault_short_cordic():
    return patched(dm, "CORDIC_TABLE", dm.CORDIC_TABLE[:12])


@check(fault_short_cordic)
def cordic_accuracy():
    """Normalized r: angle within 1.5 LSB of atan2, axes and diagonals exact."""
    generator = random.Random(11)
    worst = 0.0
    total = 0.0
    count = 20000
    for _ in range(count):
        theta = generator.uniform(-math.pi, math.pi)
        radius = generator.uniform(16384, 32767)
        r = (dm.sat16(round(radius * math.cos(theta))), dm.sat16(round(radius * math.sin(theta))))
        error = angle_error(dm.cordic_angle(r), math.atan2(r[1], r[0]))
        worst = max(worst, abs(error))
        total += error * error
    rms = math.sqrt(total / count)
    exact = {(32767, 0): 0, (0, 32767): 16384, (0, -32768): -16384, (-32768, 0): -32768,
             (32767, 32767): 8192, (-32768, -32768): -24576}
    wrong = {r: dm.cordic_angle(r) for r, angle in exact.items() if dm.cordic_angle(r) != angle}
    ok = worst <= 1.5 and rms <= 0.5 and not wrong
    return ok, f"max {worst:.3f} LSB, rms {rms:.3f} LSB, wrong exact points {wrong}"


# Walk study

def fault_study_rounds_down():
    import walk_study
    return patched(walk_study, "rnd",
                   lambda x, shift: (x + ((1 << shift) >> 1) - (shift > 0)) >> shift)


def fault_study_dither_slice():
    import walk_study
    original = walk_study.lfsr_draws.__wrapped__

    def lfsr_draws(bins, pulses, g, reset=dm.DITHER_RESET, steps=dm.DITHER_STEPS):
        u_i, u_q = original(bins, pulses, g, reset, steps)
        return u_q, u_i
    return patched(walk_study, "lfsr_draws", lfsr_draws)


@check(fault_study_rounds_down, fault_study_dither_slice)
def study_path_exact():
    """walk_study's many-bin tracking path and dither match the model bit for bit."""
    import numpy as np
    import walk_study as ws

    bins = 12
    pulses = 300
    exponents = set()
    zeros = 0
    wrong = []
    for g, reset, sigma, fading, seed in ((4, dm.DITHER_RESET, 40.0, False, 1),
                                           (10, dm.DITHER_RESET, 4.0, False, 2),
                                           (7, dm.DITHER_RESET_BALANCED, 300.0, True, 3),
                                           (5, dm.DITHER_RESET, 0.0, True, 4)):
        generator = np.random.default_rng(seed)
        cfg = dm.Config(gate_delay=3, bins=bins, offset_gain=g)
        demod = dm.Demod(dither_reset=reset)
        state = ws.Bins(bins)
        u_i, u_q = ws.lfsr_draws(bins, pulses, g, reset)
        phases = generator.uniform(-math.pi, math.pi, bins)
        differentials = generator.uniform(-0.5, 0.5, bins)
        for pulse in range(pulses):
            phases += differentials
            # a slow fade of up to 80 dB moves the exponents and zeroes some products
            level = 10 ** (-2 * (1 + math.sin(pulse / 15))) if fading else 1.0
            amplitudes = 4000 * level * generator.uniform(0.2, 1.0, bins)
            noise = generator.standard_normal(bins) + 1j * generator.standard_normal(bins)
            value = amplitudes * np.exp(1j * phases) + sigma * noise
            v_i = ws.sat(np.round(value.real).astype(np.int64), 16)
            v_q = ws.sat(np.round(value.imag).astype(np.int64), 16)
            beats = demod.pulse_from_values(cfg, list(zip(v_i.tolist(), v_q.tolist())))
            state.pulse(demod.mode, v_i, v_q, g, u_i[pulse], u_q[pulse])

            expected = ([dm.tdata_phase(beat) for beat in beats],
                        [e for e, _ in demod.e[:bins]], [e for _, e in demod.e[:bins]],
                        demod.s[:bins],
                        [dm.dither_values(trace.dither, g) for trace in demod.trace])
            got = (state.phase.tolist(), state.e_i.tolist(), state.e_q.tolist(), state.s.tolist(),
                   list(zip(u_i[pulse].tolist(), u_q[pulse].tolist())))
            if expected != got:
                wrong.append((g, pulse))
                break
            exponents.update(demod.s[:bins])
            zeros += sum(trace.zero for trace in demod.trace)
    return not wrong, (f"4 runs of {pulses} pulses of {bins} bins, exponents {sorted(exponents)}, "
                       f"{zeros} zero r, first mismatch (g, pulse): {wrong[:1]}")


def main():
    passed = 0
    failed = 0
    for function, _ in CHECKS:
        try:
            ok, detail = function()
        except Exception as error:  # a check that cannot run fails
            ok, detail = False, f"raised {error!r}"
        print(f"{'PASS' if ok else 'FAIL'} {function.__name__}: {detail}")
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def self_test_fault():
    caught = 0
    missed = 0
    for function, faults in CHECKS:
        for fault in faults:
            with fault():
                try:
                    ok, detail = function()
                except Exception as error:
                    ok, detail = False, f"raised {error!r}"
            if ok:
                print(f"MISSED {function.__name__} passes under {fault.__name__}: {detail}")
                missed += 1
            else:
                print(f"CAUGHT {function.__name__} fails as expected under {fault.__name__}: {detail}")
                caught += 1
    print(f"{caught} passed, {missed} failed")
    return 1 if missed else 0


if __name__ == "__main__":
    if "--self-test-fault" in sys.argv[1:]:
        sys.exit(self_test_fault())
    sys.exit(main())
