#!/usr/bin/env python3
"""Phase walk of the offset estimate against g, SNR and the dither source."""

import argparse
import functools
import math
import multiprocessing
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import demod_model as dm  # noqa: E402

LSB = math.pi / 32768
AMPLITUDE = 4000
DRIFT = 1e-6
BINS = 32
CHECKPOINTS = (1000, 10000)
SNRS = (20, 30, 40, 50, None)


# Tracking path over many bins at once

def rnd(x, shift):
    return (x + ((1 << shift) >> 1)) >> shift


def sat(x, bits):
    return np.clip(x, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def wrap(x, bits):
    x = x & ((1 << bits) - 1)
    return x - ((x >> (bits - 1)) << bits)


def sign_bits(x, bits):
    magnitude = np.where(x >= 0, x, ~x)
    count = bits - 1 - np.frexp(magnitude.astype(np.float64))[1]
    if (count < 0).any():
        raise OverflowError(f"a value does not fit in {bits} bits")
    return count


def cordic_angle(r_i, r_q):
    folded = r_i < 0
    z = np.where(folded, -(1 << 23), 0)
    x = wrap(np.where(folded, -r_i, r_i) * 32, 23)
    y = wrap(np.where(folded, -r_q, r_q) * 32, 23)
    for i, step in enumerate(dm.CORDIC_TABLE):
        up = y >= 0
        x, y = (wrap(np.where(up, x + (y >> i), x - (y >> i)), 23),
                wrap(np.where(up, y - (x >> i), y + (x >> i)), 23))
        z = wrap(z + np.where(up, step, -step), 24)
    return wrap(rnd(z, 8), 16)


class Bins:
    """Memory words of many bins, each taken through the pulse modes of demod_model."""

    def __init__(self, count):
        self.p_i = np.zeros(count, np.int64)
        self.p_q = np.zeros(count, np.int64)
        self.e_i = np.zeros(count, np.int64)
        self.e_q = np.zeros(count, np.int64)
        self.s = np.zeros(count, np.int64)
        self.phase = np.zeros(count, np.int64)

    def pulse(self, mode, v_i, v_q, g, u_i, u_q):
        """One pulse of bin values v; returns the products P."""
        product_i = v_i * self.p_i + v_q * self.p_q
        product_q = v_q * self.p_i - v_i * self.p_q
        if mode == dm.PRIMING:
            product_i[:] = 0
            product_q[:] = 0
        n = np.minimum(sign_bits(product_i, 31), sign_bits(product_q, 31))
        s_min = np.clip(15 - n, 0, 15)

        if mode == dm.PRIMING:
            self.e_i[:] = 0
            self.e_q[:] = 0
            self.s[:] = 0
            self.phase[:] = 0
        elif mode == dm.SEEDING:
            self.e_i = sat(rnd(product_i, s_min), 16)
            self.e_q = sat(rnd(product_q, s_min), 16)
            self.s = s_min
        else:
            # rotation by the stored estimate
            d_i = sat(rnd(product_i << n, 15), 16)
            d_q = sat(rnd(product_q << n, 15), 16)
            rotated_i = d_i * self.e_i + d_q * self.e_q
            rotated_q = d_q * self.e_i - d_i * self.e_q
            n_r = np.minimum(sign_bits(rotated_i, 33), sign_bits(rotated_q, 33))
            r_i = sat(rnd(rotated_i << n_r, 17), 16)
            r_q = sat(rnd(rotated_q << n_r, 17), 16)
            zero = (rotated_i == 0) & (rotated_q == 0)
            angle = np.where(zero, 0, cordic_angle(r_i, r_q))
            self.phase = (self.phase + angle) & 0xFFFFFFFF

            # alignment and dithered step
            shift = np.maximum(s_min - self.s, 0)
            aligned_i = rnd(self.e_i, shift)
            aligned_q = rnd(self.e_q, shift)
            s_aligned = np.maximum(self.s, s_min)
            a_i = sat(rnd(product_i, s_aligned), 16)
            a_q = sat(rnd(product_q, s_aligned), 16)
            e_i = aligned_i + ((a_i - aligned_i + u_i) >> g)
            e_q = aligned_q + ((a_q - aligned_q + u_q) >> g)

            # downward renormalization
            fall = (np.maximum(np.abs(e_i), np.abs(e_q)) < 1 << 13) & (s_aligned > s_min)
            self.e_i = np.where(fall, e_i * 2, e_i)
            self.e_q = np.where(fall, e_q * 2, e_q)
            self.s = np.where(fall, s_aligned - 1, s_aligned)

        self.p_i = sat(rnd(v_i, 2), 14)
        self.p_q = sat(rnd(v_q, 2), 14)
        return product_i, product_q


# Dither register

FAR = 31 << 10
NEAR = 28 << 10


def lfsr_bits(length, reset=dm.DITHER_RESET):
    """The register's new bits from the given reset value on, oldest first."""
    head = FAR + 32
    total = max(length, head)
    bits = np.zeros(total + 31, np.uint8)
    for position in range(31):
        bits[30 - position] = (reset >> position) & 1

    # A step feeds back x[30] ^ x[27], so 28 new bits at a time depend only on
    # older ones. Past the head, the polynomial raised to the power 1024
    # (x^31744 + x^28672 + 1) gives 28,672 at a time.
    for start in range(31, head + 31, 28):
        index = np.arange(start, min(start + 28, head + 31))
        bits[index] = bits[index - 31] ^ bits[index - 28]
    for start in range(head + 31, total + 31, NEAR):
        index = np.arange(start, min(start + NEAR, total + 31))
        bits[index] = bits[index - FAR] ^ bits[index - NEAR]
    return bits[31:31 + length]


@functools.lru_cache(maxsize=2)
def lfsr_draws(bins, pulses, g, reset=dm.DITHER_RESET, steps=dm.DITHER_STEPS):
    """u_I and u_Q of every pulse and bin, counted from the priming pulse after reset."""
    bits = lfsr_bits(steps * bins * pulses, reset).reshape(pulses, bins, steps)
    u_i = np.zeros((pulses, bins), np.int16)
    u_q = np.zeros((pulses, bins), np.int16)
    for position in range(g):
        u_i |= bits[:, :, steps - 1 - position].astype(np.int16) << position
        u_q |= bits[:, :, steps - 11 - position].astype(np.int16) << position
    return u_i, u_q


DITHERS = {
    "lfsr": "the dither register, reset to 1 (the RTL)",
    "independent": "independent uniform u_I and u_Q for every bin and pulse",
    "q-independent": "u_I from the register, u_Q independent",
    "i-independent": "u_I independent, u_Q from the register",
    "bins-shuffled": "the register's draws of a pulse dealt to the bins in a fixed random order",
    "pulses-shuffled": "the register's pulses taken in a random order",
    "high-independent": "the top half of the bits of u_I and u_Q independent",
    "low-independent": "the bottom half of the bits of u_I and u_Q independent",
    "steps-31": "the register advanced 31 steps per bin instead of 20",
    "reset": "the register reset to DITHER_RESET_BALANCED instead of 1",
    "random-phase": "the register started from a random state for every seed",
}


def dither_draws(kind, bins, pulses, g, generator):
    if kind == "steps-31":
        return lfsr_draws(bins, pulses, g, steps=31)
    if kind == "reset":
        return lfsr_draws(bins, pulses, g, reset=dm.DITHER_RESET_BALANCED)
    if kind == "random-phase":
        return lfsr_draws(bins, pulses, g, reset=int(generator.integers(1, 1 << 31)))
    u_i, u_q = lfsr_draws(bins, pulses, g)
    if kind == "lfsr":
        return u_i, u_q
    if kind == "independent":
        return generator.integers(0, 1 << g, (2, pulses, bins), np.int16)
    if kind == "q-independent":
        return u_i, generator.integers(0, 1 << g, (pulses, bins), np.int16)
    if kind == "i-independent":
        return generator.integers(0, 1 << g, (pulses, bins), np.int16), u_q
    if kind == "bins-shuffled":
        order = generator.permutation(bins)
        return u_i[:, order], u_q[:, order]
    if kind == "pulses-shuffled":
        order = generator.permutation(pulses)
        return u_i[order], u_q[order]
    if kind in ("high-independent", "low-independent"):
        low = (1 << (g // 2)) - 1
        keep = low if kind == "high-independent" else ((1 << g) - 1) ^ low
        fresh = generator.integers(0, 1 << g, (2, pulses, bins), np.int16)
        return (u_i & keep) | (fresh[0] & ~keep), (u_q & keep) | (fresh[1] & ~keep)
    raise ValueError(f"unknown dither {kind}")


# Walk against a floating-point average

def walk(job):
    """rms phase error over the bins of each seed, at each checkpoint.

    Every seed is one run from a core reset, so the register's draws are
    the same for every seed and only the stimulus differs. The reference
    averages the same integer products in floating point, seeds on the same
    pulse and rotates by its estimate before updating it.
    """
    g, snr, bins, seeds, kind, checkpoints = job
    pulses = checkpoints[-1] + 2
    draws = [dither_draws(kind, bins, pulses, g, np.random.default_rng([seed, g, bins, 2]))
             for seed in seeds]
    u_i = np.concatenate([draw[0] for draw in draws], axis=1)
    u_q = np.concatenate([draw[1] for draw in draws], axis=1)

    generators = [np.random.default_rng([seed, g, bins]) for seed in seeds]
    phases = np.concatenate([generator.uniform(-math.pi, math.pi, bins) for generator in generators])
    differentials = np.concatenate([generator.uniform(-0.5, 0.5, bins) for generator in generators])
    noise = np.random.default_rng([seeds[0], len(seeds), g, bins, 1])
    sigma = 0.0 if snr is None else AMPLITUDE / math.sqrt(2 * 10 ** (snr / 10))

    count = bins * len(seeds)
    state = Bins(count)
    estimates = np.zeros(count, np.complex128)
    references = np.zeros(count)
    results = []
    for pulse in range(pulses):
        differentials += DRIFT
        phases += differentials
        value = AMPLITUDE * np.exp(1j * phases)
        if sigma:
            value = value + sigma * (noise.standard_normal(count) + 1j * noise.standard_normal(count))
        v_i = sat(np.round(value.real).astype(np.int64), 16)
        v_q = sat(np.round(value.imag).astype(np.int64), 16)
        mode = (dm.PRIMING, dm.SEEDING)[pulse] if pulse < 2 else dm.TRACKING
        product_i, product_q = state.pulse(mode, v_i, v_q, g, u_i[pulse], u_q[pulse])
        product = product_i + 1j * product_q
        if mode == dm.SEEDING:
            estimates = product
        elif mode == dm.TRACKING:
            references += np.angle(product * np.conj(estimates))
            estimates = estimates + (product - estimates) / 2 ** g
            if pulse - 1 in checkpoints:
                error = wrap(state.phase - np.round(references / LSB).astype(np.int64), 32) * LSB
                results.append(np.sqrt(np.mean(error.reshape(len(seeds), bins) ** 2, axis=1)))
    return results


def run(jobs, processes):
    # Largest jobs first and one at a time, to keep the processes evenly loaded
    order = sorted(range(len(jobs)), key=lambda index: -jobs[index][2])
    with multiprocessing.Pool(processes) as pool:
        outcomes = pool.map(walk, [jobs[index] for index in order], chunksize=1)
    results = [None] * len(jobs)
    for index, outcome in zip(order, outcomes):
        results[index] = outcome
    return results


# Reports

def table(title, stimulus, header, rows):
    print(title)
    print(f"  stimulus: {stimulus}")
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    for row in [header] + rows:
        print("  " + "  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)))
    print()


def cell(values):
    return f"{np.mean(values):.3f} ± {np.std(values, ddof=1):.3f}"


def stimulus(bins, seeds, snr_text):
    return (f"{bins} bins per pulse and {len(seeds)} seeds (runs from reset), |v| = {AMPLITUDE:,}, "
            f"{snr_text}, differential of each bin constant, uniform in ±0.5 rad/pulse, plus "
            f"{DRIFT:g} rad/pulse added every pulse; rms over the bins of one seed of the unwrapped "
            "phase less a floating-point exponential average of the same products, T tracked "
            "pulses after the priming pulse; mean ± standard deviation over the seeds")


def dither_study(seeds, processes):
    gains = (10, 7, 4)
    jobs = [(g, 40, BINS, seeds, kind, CHECKPOINTS) for g in gains for kind in DITHERS]
    outcomes = dict(zip([(job[0], job[4]) for job in jobs], run(jobs, processes)))
    rows = [[kind] + [cell(outcomes[g, kind][k]) for g in gains for k in range(len(CHECKPOINTS))]
            for kind in DITHERS]
    table("(w1) phase walk by dither source, rms rad", stimulus(BINS, seeds, "SNR 40 dB"),
          ["dither"] + [f"g={g} T={t:,}" for g in gains for t in CHECKPOINTS], rows)
    for kind, text in DITHERS.items():
        print(f"  {kind}: {text}")
    print()

    counts = (16, 31, 32, 33, 64, 256, 2048)
    kinds = ("lfsr", "independent", "reset")
    jobs = [(10, 40, bins, seeds, kind, CHECKPOINTS) for bins in counts for kind in kinds]
    outcomes = dict(zip([(job[2], job[4]) for job in jobs], run(jobs, processes)))
    rows = [[bins] + [cell(outcomes[bins, kind][k]) for kind in kinds for k in range(len(CHECKPOINTS))]
            for bins in counts]
    table("(w2) phase walk by bins per pulse at g = 10, rms rad", stimulus("N", seeds, "SNR 40 dB"),
          ["N"] + [f"{kind} T={t:,}" for kind in kinds for t in CHECKPOINTS], rows)


def walk_table(seeds, processes, kind):
    jobs = [(g, snr, BINS, seeds, kind, CHECKPOINTS) for g in range(4, 11) for snr in SNRS]
    outcomes = dict(zip([(job[0], job[1]) for job in jobs], run(jobs, processes)))
    rows = []
    for g in range(4, 11):
        row = [g]
        for snr in SNRS:
            early, late = (np.mean(values) for values in outcomes[g, snr])
            row.append(f"{early:.3f} / {late:.2f}")
        rows.append(row)
    spread = max(np.std(values, ddof=1) / np.mean(values)
                 for result in outcomes.values() for values in result)
    table(f"(w3) phase walk against g and SNR, rms rad at T = 1,000 / 10,000, {DITHERS[kind]}",
          stimulus(BINS, seeds, "SNR = |v|^2 / (2 sigma^2) for complex noise of sigma per component")
          + f"; largest seed-to-seed standard deviation {spread:.0%} of the mean",
          ["g"] + ["no noise" if snr is None else f"{snr} dB" for snr in SNRS], rows)


def period_study(reset):
    """Per-bin imbalance of u in every window of 10,000 pulses over the register's period."""
    pulses = CHECKPOINTS[-1]
    window = dm.DITHER_STEPS * BINS * pulses
    period = (1 << 31) - 1
    spread = math.sqrt(((1 << 20) - 1) / 12) * math.sqrt(pulses)
    weights = 1 << np.arange(10)

    history = lfsr_bits(FAR + 32, reset)
    pending = [history]
    available = len(history)
    ratios = []
    for _ in range(period // window):
        while available < window:
            fresh = history[len(history) - FAR:len(history) - FAR + NEAR] ^ history[len(history) - NEAR:]
            history = np.concatenate([history[-FAR:], fresh])
            pending.append(fresh)
            available += len(fresh)
        bits = np.concatenate(pending)
        pending = [bits[window:]]
        available -= window
        draws = bits[:window].reshape(pulses, BINS, dm.DITHER_STEPS).astype(np.int64)
        sums = [(draws[:, :, start - np.arange(10)] @ weights - 511.5).sum(axis=0) for start in (19, 9)]
        ratios.append([np.sqrt(np.mean(total ** 2)) / spread for total in sums])
        if len(ratios) == 1:
            first = draws
    ratios = np.array(ratios)

    octaves = (8, 10, 12, 14, 16, 18, 20)
    steps = first.reshape(-1)
    rows = [[f"2^{octave} to 2^{octave + 1}", f"{steps[(1 << octave) - 1:(2 << octave) - 1].mean():.4f}"]
            for octave in octaves]
    table(f"(w4) ones among the register's new bits after reset to {reset:#x}", "steps counted from reset",
          ["steps", "share of ones"], rows)

    early = first[:1000].mean(axis=(0, 1))
    rows = [[f"x[{19 - index}]", f"{early[index]:.3f}"] for index in range(dm.DITHER_STEPS)]
    table("(w5) ones by position of the 20-bit draw over the first 1,000 pulses",
          f"{BINS} bins per pulse from reset", ["bit", "share of ones"], rows)

    means = first[:1000, :, 9 - np.arange(10)] @ weights
    offsets = means.mean(axis=0) - 511.5
    print(f"  u_Q = x[19:10] over the first 1,000 pulses: mean per bin {np.sqrt(np.mean(offsets ** 2)):.1f} LSB "
          f"rms from 511.5 over the bins, at worst {offsets[np.argmax(np.abs(offsets))]:+.0f} LSB in bin "
          f"{np.argmax(np.abs(offsets))}; random bits give {math.sqrt(((1 << 20) - 1) / 12 / 1000):.1f} LSB rms")
    print()

    later = ratios[1:]
    rows = [["first after reset", f"{ratios[0, 0]:.2f}", f"{ratios[0, 1]:.2f}"]]
    for percent in (50, 99, 100):
        rows.append([f"later, {percent}th percentile",
                     *(f"{value:.2f}" for value in np.percentile(later, percent, axis=0))])
    table(f"(w6) imbalance of u over the register's period, reset value {reset:#x}, g = 10",
          f"{len(ratios)} consecutive windows of {pulses:,} pulses of {BINS} bins; rms over the bins "
          "of the sum of u - 511.5 in a window, divided by what independent uniform u give",
          ["window", "u_I", "u_Q"], rows)


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("study", choices=("dither", "table", "period", "all"))
    parser.add_argument("--seeds", type=int, default=10)
    parser.add_argument("--processes", type=int, default=4)
    parser.add_argument("--dither", choices=tuple(DITHERS), default="lfsr",
                        help="dither source of the table")
    arguments = parser.parse_args()
    seed_list = list(range(1, arguments.seeds + 1))
    started = time.time()
    if arguments.study in ("dither", "all"):
        dither_study(seed_list, arguments.processes)
    if arguments.study in ("table", "all"):
        walk_table(seed_list, arguments.processes, arguments.dither)
    if arguments.study in ("period", "all"):
        period_study(dm.DITHER_RESET)
    print(f"run time {time.time() - started:.0f} s")
