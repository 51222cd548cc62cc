#!/usr/bin/env python3
"""Accuracy and tracking figures of the data path, from the reference model."""

import cmath
import math
import multiprocessing
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import demod_model as dm  # noqa: E402

LSB = math.pi / 32768
FULL_SCALE_Z = 16382


def wrapped(radians):
    return (radians + math.pi) % (2 * math.pi) - math.pi


def table(title, stimulus, header, rows):
    print(title)
    print(f"  stimulus: {stimulus}")
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    for row in [header] + rows:
        print("  " + "  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)))
    print()


def statistics(errors):
    worst = max(abs(error) for error in errors)
    mean = sum(errors) / len(errors)
    rms = math.sqrt(sum(error * error for error in errors) / len(errors))
    return f"{worst:.2f}", f"{mean:+.2f}", f"{rms:.2f}"


def quantized(value):
    return dm.sat16(round(value.real)), dm.sat16(round(value.imag))


# Arctangent path

def cordic_figures():
    generator = random.Random(1)
    errors = []
    for _ in range(100000):
        theta = generator.uniform(-math.pi, math.pi)
        radius = generator.uniform(1 << 14, 1 << 15)
        r = (dm.sat16(round(radius * math.cos(theta))), dm.sat16(round(radius * math.sin(theta))))
        errors.append(wrapped(dm.cordic_angle(r) * LSB - math.atan2(r[1], r[0])) / LSB)
    table("(a1) CORDIC angle against atan2 of its own input r",
          "100,000 r with uniform angle and the larger-magnitude range of a normalized r",
          ["inputs", "max LSB", "mean LSB", "rms LSB"], [["normalized r", *statistics(errors)]])

    rows = []
    for level in (0, -10, -20, -30, -40):
        amplitude = FULL_SCALE_Z * 10 ** (level / 20)
        arithmetic = []
        overall = []
        for _ in range(20000):
            previous = cmath.rect(amplitude, generator.uniform(-math.pi, math.pi))
            current = cmath.rect(amplitude, generator.uniform(-math.pi, math.pi))
            offset = cmath.rect(generator.uniform(1 << 13, 1 << 14), generator.uniform(-math.pi, math.pi))
            v = quantized(current)
            p = dm.stored_phasor(quantized(previous))
            e = quantized(offset)
            d, _ = dm.normalize(dm.diff_product(v, p))
            r, zero = dm.rotate(d, e)
            angle = dm.angle_of(r, zero) * LSB
            exact = complex(*v) * complex(*p).conjugate() * complex(*e).conjugate()
            ideal = current * previous.conjugate() * complex(*e).conjugate()
            arithmetic.append(wrapped(angle - cmath.phase(exact)) / LSB)
            overall.append(wrapped(angle - cmath.phase(ideal)) / LSB)
        rows.append([f"{level} dB", f"{amplitude:.0f}", *statistics(arithmetic), *statistics(overall)])
    table("(a2) angle of one bin against the exact angle, by bin level",
          "20,000 random (v, previous v, e) per level, |v| = 16,382 at 0 dB, |e| 2^13 to 2^14; "
          "'arithmetic' compares with the angle of the integer v, p and e, 'with p' with the "
          "unquantized phasors, so it includes the 16-bit v and 14-bit p",
          ["level", "|v|", "arith max", "arith mean", "arith rms", "with p max", "with p mean", "with p rms"], rows)


def cordic_bias_figure():
    generator = random.Random(4)
    rows = []
    means = []
    errors_of_means = []
    points = 12
    samples = 6000
    for point in range(points):
        center = -0.01 + 0.02 * point / (points - 1)
        spread = 3e-4 * (1e-3 / 3e-4) ** ((point % 4) / 3)
        errors = []
        for _ in range(samples):
            theta = generator.gauss(center, spread)
            radius = generator.uniform(1 << 14, 1 << 15)
            r = (dm.sat16(round(radius * math.cos(theta))), dm.sat16(round(radius * math.sin(theta))))
            errors.append(wrapped(dm.cordic_angle(r) * LSB - math.atan2(r[1], r[0])) / LSB)
        mean = sum(errors) / samples
        deviation = math.sqrt(sum((error - mean) ** 2 for error in errors) / (samples - 1))
        means.append(mean)
        errors_of_means.append(deviation / math.sqrt(samples))
        rows.append([f"{center:+.4f}", f"{spread:.1e}", f"{mean:+.4f}", f"{deviation / math.sqrt(samples):.4f}"])
    rows.append(["all", "", f"{sum(means) / points:+.4f}",
                 f"{math.sqrt(sum(x * x for x in errors_of_means)) / points:.4f}"])
    table("(a3) CORDIC mean error near angle 0, as a tracked bin sees it",
          f"{points} operating points of {samples:,} r each, angle normal about the center with "
          "the given spread, |r| uniform in [2^14, 2^15); error against atan2 of the integer r; "
          f"per-point means range from {min(means):+.4f} to {max(means):+.4f} LSB",
          ["center rad", "spread rad", "mean LSB", "std error LSB"], rows)


# Offset tracking

def track(g, differentials, amplitude=12000.0, noise=0.0, bins=1, seed=2):
    """Run bins through the pulse modes with bin values given directly."""
    cfg = dm.Config(gate_delay=3, bins=bins, offset_gain=g)
    demod = dm.Demod()
    generator = random.Random(seed)
    phases = [generator.uniform(-math.pi, math.pi) for _ in range(bins)]
    angles = []
    offsets = []
    for differential in differentials:
        values = []
        for b in range(bins):
            phases[b] += differential
            value = cmath.rect(amplitude, phases[b])
            if noise:
                value += complex(generator.gauss(0, noise), generator.gauss(0, noise))
            values.append(quantized(value))
        demod.pulse_from_values(cfg, values)
        angles.append([trace.angle * LSB for trace in demod.trace])
        offsets.append([math.atan2(e[1], e[0]) for e in demod.e[:bins]])
    return angles, offsets


def settle_time(offsets, target, limit):
    for k, offset in enumerate(offsets):
        if abs(wrapped(offset[0] - target)) <= limit:
            return k
    return None


def tracking_figures():
    constant_rows = []
    ramp_rows = []
    noise_rows = []
    alternating_rows = []
    for g in range(4, 11):
        length = 6 * 2 ** g + 2000

        differentials = [0.0, 0.0] + [0.1] * length
        angles, offsets = track(g, differentials)
        settle_large = settle_time(offsets, 0.1, 3 * LSB)
        differentials = [0.0, 0.0] + [0.001] * length
        angles, offsets = track(g, differentials)
        settle_small = settle_time(offsets, 0.001, 3 * LSB)
        residual = sum(angle[0] for angle in angles[-1000:]) / 1000 / LSB
        error = (offsets[-1][0] - 0.001) / LSB
        constant_rows.append([g, settle_large, settle_small, f"{residual:+.3f}", f"{error:+.2f}"])

        lags = []
        for rate in (1e-5, 3e-4):
            differentials = [0.0, 0.0] + [rate * k for k in range(length)]
            angles, offsets = track(g, differentials)
            lags.append(sum(angle[0] for angle in angles[-500:]) / 500)
            lags.append(rate * 2 ** g)
        ramp_rows.append([g] + [f"{lag:.5f}" for lag in lags])

        bins = 8
        sigma = 12000 / 10 / math.sqrt(2)
        differentials = [0.0, 0.0] + [0.001] * length
        angles, offsets = track(g, differentials, noise=sigma, bins=bins)
        late = range(len(angles) - 1000, len(angles))
        output = [angles[k][b] for k in late for b in range(bins)]
        offset_error = [wrapped(offsets[k][b] - 0.001) for k in late for b in range(bins)]
        mean_output = sum(output) / len(output)
        noise_rows.append([g, f"{math.sqrt(sum(x * x for x in offset_error) / len(offset_error)):.4f}",
                           f"{math.sqrt(sum(x * x for x in output) / len(output)):.4f}",
                           f"{mean_output / LSB:+.2f}"])

        differentials = [0.0, 0.0] + [math.radians(40) * (k % 2) for k in range(16 * 2 ** g + 2000)]
        angles, offsets = track(g, differentials)
        tail = 10 * 2 ** g
        mean = math.degrees(sum(offset[0] for offset in offsets[-tail:]) / tail)
        drift = sum(angle[0] for angle in angles[-tail:]) / tail / LSB
        alternating_rows.append([g, f"{mean:.3f}", f"{drift:+.1f}"])

    table("(b1) constant offset: settling and steady residual",
          "one bin, |v| = 12,000, no noise; offset 0 through seeding, then a constant "
          "differential of 0.1 rad or 0.001 rad per pulse, 6 * 2^g + 2000 pulses; settling "
          "is the first pulse (counted from priming) at which the angle of e is within 3 LSB "
          "of the offset; residual is the "
          "mean output angle of the last 1000 pulses at 0.001 rad, e error the last angle of e "
          "less the offset",
          ["g", "settle 0.1 rad", "settle 0.001 rad", "residual LSB/pulse", "e error LSB"],
          constant_rows)
    table("(b2) ramping offset: lag",
          "one bin, |v| = 12,000, no noise; the differential grows by 1e-5 or 3e-4 rad each "
          "pulse from seeding on; lag is the mean output angle over the last 500 of "
          "6 * 2^g + 2000 pulses",
          ["g", "lag at 1e-5", "1e-5 * 2^g", "lag at 3e-4", "3e-4 * 2^g"], ramp_rows)
    table("(b3) offset noise",
          "8 bins, |v| = 12,000 with complex white noise 20 dB below the bin, constant "
          "offset 0.001 rad per pulse; rms over the last 1000 pulses of all bins",
          ["g", "e angle error rms rad", "output angle rms rad", "output mean LSB"], noise_rows)
    table("(c) alternating differential of 0 and 40 degrees",
          "one bin, |v| = 12,000, no noise, 16 * 2^g + 2000 pulses; mean angle of e over the "
          "last 10 * 2^g pulses, and the mean output angle over them, which is the "
          "phase drift; the dither makes e wander, so the drift at high g is a noisy mean",
          ["g", "mean angle of e deg", "drift LSB/pulse"], alternating_rows)


# Phase walk from the quantized estimate

WALK_BINS = 32
WALK_AMPLITUDE = 4000


def phase_walk(job):
    """rms phase difference to a float average at each checkpoint, and its prediction.

    The reference averages the same integer products in floating point, seeds
    on the same pulse and rotates by its estimate before updating it.
    """
    g, sigma, checkpoints, seed = job
    cfg = dm.Config(gate_delay=3, bins=WALK_BINS, offset_gain=g)
    demod = dm.Demod()
    generator = random.Random(seed)
    phases = [generator.uniform(-math.pi, math.pi) for _ in range(WALK_BINS)]
    differentials = [generator.uniform(-0.5, 0.5) for _ in range(WALK_BINS)]
    estimates = [0j] * WALK_BINS
    references = [0.0] * WALK_BINS
    inverse_power = 0.0
    results = []
    for pulse in range(checkpoints[-1] + 2):
        values = []
        for b in range(WALK_BINS):
            differentials[b] += 1e-6
            phases[b] += differentials[b]
            value = cmath.rect(WALK_AMPLITUDE, phases[b])
            value += complex(generator.gauss(0, sigma), generator.gauss(0, sigma))
            values.append(quantized(value))
        beats = demod.pulse_from_values(cfg, values)
        if demod.mode == dm.PRIMING:
            continue
        for b, trace in enumerate(demod.trace):
            product = complex(*trace.product)
            if demod.mode == dm.SEEDING:
                estimates[b] = product
                continue
            references[b] += cmath.phase(product * estimates[b].conjugate())
            estimates[b] += (product - estimates[b]) / 2 ** g
            inverse_power += 1 / abs(complex(*trace.e_old)) ** 2
        tracked = pulse - 1
        if tracked in checkpoints:
            differences = [dm.wrap(dm.tdata_phase(beat) - round(reference / LSB), 32) * LSB
                           for beat, reference in zip(beats, references)]
            rms = math.sqrt(sum(x * x for x in differences) / WALK_BINS)
            # A dithered step leaves 1/6 LSB^2 on average in each component
            # of e, which e holds for about 2^g pulses.
            predicted = 2 ** g * math.sqrt(inverse_power / WALK_BINS / 6)
            results.append((tracked, rms, predicted))
    return results


def walk_figures(label=""):
    jobs = []
    for sigma, checkpoints in ((40, (1000, 10000, 20000)), (4, (1000, 10000))):
        for g in (4, 7, 10):
            jobs.append((g, sigma, checkpoints, 100 + g))
    with multiprocessing.Pool(3) as pool:
        outcomes = pool.map(phase_walk, jobs)
    rows = []
    for (g, sigma, _, _), results in zip(jobs, outcomes):
        for tracked, rms, predicted in results:
            rows.append([sigma, g, f"{tracked:,}", f"{rms:.4f}", f"{predicted:.4f}"])
    table(f"(e) phase walk from the quantized offset estimate{label}",
          f"{WALK_BINS} bins, |v| = {WALK_AMPLITUDE:,} with complex noise of the given sigma per "
          "component, differential drifting by 1e-6 rad per pulse; rms over the bins of the "
          "difference between the unwrapped phase and a floating-point exponential average "
          "of the same products after T tracked pulses; predicted is 2^g * sqrt(sum of "
          "1 / (6 |e|^2) over the pulses)",
          ["sigma", "g", "T", "rms rad", "predicted rad"], rows)


# Saturation

def saturation_figures():
    generator = random.Random(3)
    rows = []
    for gain in range(4):
        amplitude = FULL_SCALE_Z * 2 ** gain
        errors = []
        for _ in range(20000):
            previous = generator.uniform(-math.pi, math.pi)
            current = generator.uniform(-math.pi, math.pi)
            v = quantized(cmath.rect(amplitude, current))
            p = dm.stored_phasor(quantized(cmath.rect(amplitude, previous)))
            d, _ = dm.normalize(dm.diff_product(v, p))
            r, zero = dm.rotate(d, (16384, 0))
            angle = dm.angle_of(r, zero) * LSB
            errors.append(math.degrees(wrapped(angle - (current - previous))))
        worst = max(abs(error) for error in errors)
        rms = math.sqrt(sum(error * error for error in errors) / len(errors))
        overdrive = 20 * math.log10(amplitude / 32767)
        rows.append([gain, f"{amplitude:.0f}", f"{max(overdrive, 0.0):.1f}",
                     f"{worst:.2f}", f"{rms:.2f}"])
    table("(d) saturation of a full-scale bin by the bin gain",
          "full-scale beat (|z| = 16,382) at any K, bin gain G scales it by 2^G before the "
          "16-bit saturation; 20,000 random pairs of previous and current angle, offset at 0",
          ["G", "|v| unsaturated", "overdrive dB", "max error deg", "rms error deg"], rows)


if __name__ == "__main__":
    cordic_figures()
    cordic_bias_figure()
    tracking_figures()
    saturation_figures()
    walk_figures()
