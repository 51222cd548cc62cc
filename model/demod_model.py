"""Bit-exact reference model of the Pahrump-DEMOD data path and pulse modes."""

from __future__ import annotations

import math
import random
from dataclasses import dataclass


FIR_TAPS = [-287, -292, 1344, 5524, 11147, 15332,
            15332, 11147, 5524, 1344, -292, -287]
FIR_WORDS = len(FIR_TAPS) // 4

CORDIC_TABLE = [2097152, 1238021, 654136, 332050, 166669, 83416, 41718, 20860,
                10430, 5215, 2608, 1304, 652, 326, 163, 81]

MAX_BINS = 2048
DITHER_RESET = 1
DITHER_RESET_BALANCED = 0x2545F491
DITHER_STEPS = 20
DITHER_MASK = (1 << 31) - 1
PULSE_COUNT_BITS = 21
SAMPLE_MIN = -(1 << 13)
SAMPLE_MAX = (1 << 13) - 1

PRIMING = "priming"
SEEDING = "seeding"
TRACKING = "tracking"
MODE_CODES = {PRIMING: 0, SEEDING: 1, TRACKING: 2}


@dataclass
class Config:
    gate_delay: int = 3
    bins: int = 2048
    k_log2: int = 0
    bin_gain: int = 0
    offset_gain: int = 4
    restart: bool = False

    @property
    def bin_words(self) -> int:
        return 1 << self.k_log2

    def check(self) -> None:
        if self.gate_delay < 3:
            raise ValueError("gate delay must be at least 3 words")
        if not 1 <= self.bins <= MAX_BINS:
            raise ValueError("bin count must be 1 to 2048")
        if not 0 <= self.k_log2 <= 3:
            raise ValueError("k_log2 must be 0 to 3")
        if not 0 <= self.bin_gain <= 3:
            raise ValueError("bin gain must be 0 to 3")
        if not 4 <= self.offset_gain <= 10:
            raise ValueError("offset gain must be 4 to 10")


# Integer primitives

def rnd(x: int, shift: int) -> int:
    if shift == 0:
        return x
    return (x + (1 << (shift - 1))) >> shift


def sat(x: int, bits: int) -> int:
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, x))


def sat14(x: int) -> int:
    return sat(x, 14)


def sat16(x: int) -> int:
    return sat(x, 16)


def wrap(x: int, bits: int) -> int:
    x &= (1 << bits) - 1
    if x >> (bits - 1):
        x -= 1 << bits
    return x


def redundant_sign_bits(x: int, bits: int) -> int:
    magnitude = x if x >= 0 else ~x
    count = bits - 1 - magnitude.bit_length()
    if count < 0:
        raise OverflowError(f"{x} does not fit in {bits} bits")
    return count


# Mixer and filter

def mix(word) -> list[tuple[int, int]]:
    x0, x1, x2, x3 = word
    return [(x0, 0), (0, -x1), (-x2, 0), (0, x3)]


def fir(window) -> tuple[int, int]:
    """Filter output z for the newest word of the window, given oldest first."""
    if len(window) != FIR_WORDS:
        raise ValueError(f"the filter window is {FIR_WORDS} words")
    mixed = [y for word in window for y in mix(word)]
    newest = len(mixed) - 1
    acc_i = 0
    acc_q = 0
    for k, tap in enumerate(FIR_TAPS):
        sample = mixed[newest - k]
        if k & 1:
            acc_i += tap * sample[0]
        else:
            acc_q += tap * sample[1]
    return sat16(rnd(acc_i, 14)), sat16(rnd(acc_q, 14))


def filter_words(words, last_word: int) -> list[tuple[int, int]]:
    """z for pulse words 0..last_word; words before the trigger count as zero."""
    zero = (0, 0, 0, 0)
    padded = [zero] * (FIR_WORDS - 1) + [tuple(words[w]) for w in range(last_word + 1)]
    return [fir(padded[w:w + FIR_WORDS]) for w in range(last_word + 1)]


# Bin averager

def bin_value(samples, k_log2: int, bin_gain: int) -> tuple[int, int]:
    if len(samples) != 1 << k_log2:
        raise ValueError("a bin sums exactly K samples")
    sum_i = sum(z[0] for z in samples)
    sum_q = sum(z[1] for z in samples)
    return (sat16(rnd(sum_i << bin_gain, k_log2)),
            sat16(rnd(sum_q << bin_gain, k_log2)))


def stored_phasor(v) -> tuple[int, int]:
    return sat14(rnd(v[0], 2)), sat14(rnd(v[1], 2))


# Differential and offset

def diff_product(v, p) -> tuple[int, int]:
    product_i = v[0] * p[0] + v[1] * p[1]
    product_q = v[1] * p[0] - v[0] * p[1]
    return product_i, product_q


def product_shift(product) -> int:
    """n, the smaller count of redundant sign bits of a 31-bit product."""
    return min(redundant_sign_bits(product[0], 31),
               redundant_sign_bits(product[1], 31))


def normalize(product) -> tuple[tuple[int, int], int]:
    """d and the shift n of a 31-bit differential product."""
    n = product_shift(product)
    d = (sat16(rnd(product[0] << n, 15)), sat16(rnd(product[1] << n, 15)))
    return d, n


def offset_input(product, s: int) -> tuple[int, int]:
    return sat16(rnd(product[0], s)), sat16(rnd(product[1], s))


def exponent_floor(n: int) -> int:
    """s_min, the lowest exponent at which this pulse's product fits in a."""
    return min(15, max(0, 15 - n))


def offset_align(product, n: int, e, s: int):
    """a, e_a, s_a and s_min: the estimate lifted to this pulse's exponent."""
    s_min = exponent_floor(n)
    if s < s_min:
        shift = s_min - s
        e_aligned = (rnd(e[0], shift), rnd(e[1], shift))
        s_aligned = s_min
    else:
        e_aligned = (e[0], e[1])
        s_aligned = s
    return offset_input(product, s_aligned), e_aligned, s_aligned, s_min


def renormalize(e, s: int, s_min: int) -> tuple[tuple[int, int], int]:
    largest = max(abs(e[0]), abs(e[1]))
    if largest < 1 << 13 and s > s_min:
        return (e[0] * 2, e[1] * 2), s - 1
    return (e[0], e[1]), s


def dither_advance(x: int, steps: int = DITHER_STEPS) -> int:
    """The dither register after the given number of steps of x^31 + x^28 + 1."""
    for _ in range(steps):
        x = ((x << 1) & DITHER_MASK) | (((x >> 30) ^ (x >> 27)) & 1)
    return x


def dither_values(x: int, g: int) -> tuple[int, int]:
    """u_I = x[g-1:0] and u_Q = x[g+9:10]."""
    field = (1 << g) - 1
    return x & field, (x >> 10) & field


def offset_step(a: int, e: int, g: int, u: int) -> int:
    return e + ((a - e + u) >> g)


def offset_update(e, s: int, product, g: int, u) -> tuple[tuple[int, int], int]:
    a, e_aligned, s_aligned, s_min = offset_align(product, product_shift(product), e, s)
    updated = (offset_step(a[0], e_aligned[0], g, u[0]),
               offset_step(a[1], e_aligned[1], g, u[1]))
    return renormalize(updated, s_aligned, s_min)


def offset_seed(product, n: int) -> tuple[tuple[int, int], int]:
    s_min = exponent_floor(n)
    return offset_input(product, s_min), s_min


# Rotation and angle

def rotate(d, e) -> tuple[tuple[int, int], bool]:
    """r = normalized d * conj(e), and the zero flag."""
    rotated_i = d[0] * e[0] + d[1] * e[1]
    rotated_q = d[1] * e[0] - d[0] * e[1]
    if rotated_i == 0 and rotated_q == 0:
        return (0, 0), True
    n_r = min(redundant_sign_bits(rotated_i, 33),
              redundant_sign_bits(rotated_q, 33))
    r = (sat16(rnd(rotated_i << n_r, 17)), sat16(rnd(rotated_q << n_r, 17)))
    return r, False


def cordic_angle(r) -> int:
    """Signed 16-bit angle of r, LSB pi/32768."""
    r_i, r_q = r
    z = 0
    if r_i < 0:
        r_i = -r_i
        r_q = -r_q
        z = wrap(1 << 23, 24)
    x = wrap(r_i * 32, 23)
    y = wrap(r_q * 32, 23)
    for i, step in enumerate(CORDIC_TABLE):
        if y >= 0:
            x, y = wrap(x + (y >> i), 23), wrap(y - (x >> i), 23)
            z = wrap(z + step, 24)
        else:
            x, y = wrap(x - (y >> i), 23), wrap(y + (x >> i), 23)
            z = wrap(z - step, 24)
    return wrap(rnd(z, 8), 16)


def angle_of(r, zero: bool) -> int:
    return 0 if zero else cordic_angle(r)


def unwrap(phase: int, angle: int) -> int:
    return (phase + angle) & 0xFFFFFFFF


# Word formats

def pack_word(p, e, s: int) -> int:
    return ((p[0] & 0x3FFF)
            | (p[1] & 0x3FFF) << 14
            | (e[0] & 0xFFFF) << 28
            | (e[1] & 0xFFFF) << 44
            | (s & 0xF) << 60)


def unpack_word(word: int) -> tuple[tuple[int, int], tuple[int, int], int]:
    p = (wrap(word, 14), wrap(word >> 14, 14))
    e = (wrap(word >> 28, 16), wrap(word >> 44, 16))
    return p, e, (word >> 60) & 0xF


def pack_tdata(phase: int, bin_index: int, pulse: int) -> int:
    return ((phase & 0xFFFFFFFF)
            | (bin_index & 0x7FF) << 32
            | (pulse & 0x1FFFFF) << 43)


def unpack_tdata(tdata: int) -> tuple[int, int, int]:
    return tdata & 0xFFFFFFFF, (tdata >> 32) & 0x7FF, (tdata >> 43) & 0x1FFFFF


def tdata_phase(tdata: int) -> int:
    return tdata & 0xFFFFFFFF


def tdata_bin(tdata: int) -> int:
    return (tdata >> 32) & 0x7FF


def tdata_pulse(tdata: int) -> int:
    return (tdata >> 43) & 0x1FFFFF


def pack_adc(word) -> int:
    """56-bit adc_data value, sample n in [14n+13:14n]."""
    value = 0
    for n, sample in enumerate(word):
        value |= (sample & 0x3FFF) << (14 * n)
    return value


def unpack_adc(value: int) -> tuple[int, int, int, int]:
    return tuple(wrap(value >> (14 * n), 14) for n in range(4))


def angle_to_radians(angle: int) -> float:
    return angle * math.pi / 32768


def phase_to_radians(phase: int) -> float:
    return wrap(phase, 32) * math.pi / 32768


# Pulse model

@dataclass
class BinTrace:
    v: tuple[int, int]
    p_old: tuple[int, int]
    product: tuple[int, int]
    n: int
    d: tuple[int, int]
    e_old: tuple[int, int]
    s_old: int
    r: tuple[int, int]
    zero: bool
    angle: int
    word: int
    phase: int
    dither: int
    a: tuple[int, int] = (0, 0)
    s_align: int = 0


class Demod:
    def __init__(self, dither_reset: int = DITHER_RESET) -> None:
        # DITHER_RESET is release 1.0, DITHER_RESET_BALANCED release 1.1
        if not 0 < dither_reset <= DITHER_MASK:
            raise ValueError("the dither reset value is a nonzero 31-bit state")
        self.dither_reset = dither_reset

        # SRAM content is undefined at power-up; priming never reads it.
        self.p = [(0, 0)] * MAX_BINS
        self.e = [(0, 0)] * MAX_BINS
        self.s = [0] * MAX_BINS
        self.phase = [0] * MAX_BINS
        self.reset_core()

    def reset_core(self) -> None:
        self.pulse_count = 0
        self.dither_state = self.dither_reset
        self.next_mode = PRIMING
        self.mode = None
        self.config = Config()
        self.trace: list[BinTrace] = []

    def memory_word(self, bin_index: int) -> int:
        return pack_word(self.p[bin_index], self.e[bin_index], self.s[bin_index])

    def mode_for(self, cfg: Config) -> str:
        working = self.config
        changed = (cfg.gate_delay != working.gate_delay
                   or cfg.bins != working.bins
                   or cfg.k_log2 != working.k_log2)
        if cfg.restart or changed:
            return PRIMING
        return self.next_mode

    def pulse(self, cfg: Config, words) -> list[int]:
        cfg.check()
        k_words = cfg.bin_words
        last_word = cfg.gate_delay + cfg.bins * k_words - 1
        if len(words) <= last_word:
            raise ValueError(f"a pulse needs {last_word + 1} words, got {len(words)}")
        for w in range(last_word + 1):
            word = words[w]
            if len(word) != 4 or not all(SAMPLE_MIN <= x <= SAMPLE_MAX for x in word):
                raise ValueError(f"word {w} is not four 14-bit samples")

        z = filter_words(words, last_word)
        values = []
        for b in range(cfg.bins):
            first = cfg.gate_delay + b * k_words
            values.append(bin_value(z[first:first + k_words], cfg.k_log2, cfg.bin_gain))
        return self.pulse_from_values(cfg, values)

    def pulse_from_values(self, cfg: Config, values) -> list[int]:
        """The pulse with bin values v given directly, bypassing filter and averager."""
        cfg.check()
        if len(values) != cfg.bins:
            raise ValueError("one bin value per bin")
        mode = self.mode_for(cfg)
        self.mode = mode
        self.config = Config(cfg.gate_delay, cfg.bins, cfg.k_log2,
                             cfg.bin_gain, cfg.offset_gain, False)
        if mode == PRIMING:
            self.pulse_count = 0
        else:
            self.pulse_count = (self.pulse_count + 1) % (1 << PULSE_COUNT_BITS)

        self.trace = []
        beats = [self._bin(b, v, mode, cfg.offset_gain) for b, v in enumerate(values)]
        self.next_mode = SEEDING if mode == PRIMING else TRACKING
        return beats

    def _bin(self, b: int, v, mode: str, g: int) -> int:
        if mode == PRIMING:
            p_old, e_old, s_old = (0, 0), (0, 0), 0
        else:
            p_old, e_old, s_old = self.p[b], self.e[b], self.s[b]

        # The dither register steps for every closing bin, whatever the mode.
        self.dither_state = dither_advance(self.dither_state)
        dither = self.dither_state

        product = diff_product(v, p_old)
        d, n = normalize(product)
        r, zero = rotate(d, e_old)

        if mode == TRACKING:
            a, _, s_align, _ = offset_align(product, n, e_old, s_old)
        else:
            s_align = exponent_floor(n)
            a = offset_input(product, s_align)

        if mode == PRIMING:
            e_new, s_new = (0, 0), 0
            angle = 0
            phase = 0
        elif mode == SEEDING:
            e_new, s_new = offset_seed(product, n)
            angle = 0
            phase = self.phase[b]
        else:
            e_new, s_new = offset_update(e_old, s_old, product, g,
                                         dither_values(dither, g))
            angle = angle_of(r, zero)
            phase = unwrap(self.phase[b], angle)

        self.p[b] = stored_phasor(v)
        self.e[b] = e_new
        self.s[b] = s_new
        self.phase[b] = phase
        tdata = pack_tdata(phase, b, self.pulse_count)
        self.trace.append(BinTrace(v, p_old, product, n, d, e_old, s_old,
                                   r, zero, angle, self.memory_word(b), phase, dither,
                                   a, s_align))
        return tdata


# Stimulus

def beat_word(target: complex) -> tuple[int, int, int, int]:
    """One ADC word of a beat at fs/4 whose baseband phasor is target (ADC LSB)."""
    values = (target.real, -target.imag, -target.real, target.imag)
    return tuple(max(SAMPLE_MIN, min(SAMPLE_MAX, math.floor(x + 0.5))) for x in values)


def beat_words(cfg: Config, targets, noise: float = 0.0, seed: int | None = None,
               dc: float = 0.0, extra: int = 0) -> list[tuple[int, int, int, int]]:
    """ADC words for one pulse, targets[b] being the beat phasor of bin b in ADC LSB.

    The filter gives z close to 2 * targets[b]. Each bin's phasor starts one
    word early to center the filter delay on the bin, yet at K = 1 neighboring
    bins still blend, so a test that needs an exact phase keeps neighbors
    alike. noise is the rms per sample, dc an ADC offset.
    """
    if len(targets) != cfg.bins:
        raise ValueError("one target per bin")
    generator = random.Random(seed)
    k_words = cfg.bin_words
    total = cfg.gate_delay + cfg.bins * k_words + extra
    words = []
    for w in range(total):
        b = (w + 1 - cfg.gate_delay) // k_words
        b = max(0, min(cfg.bins - 1, b))
        target = complex(targets[b])
        values = [target.real, -target.imag, -target.real, target.imag]
        samples = []
        for x in values:
            x += dc
            if noise:
                x += generator.gauss(0.0, noise)
            samples.append(max(SAMPLE_MIN, min(SAMPLE_MAX, math.floor(x + 0.5))))
        words.append(tuple(samples))
    return words


def phasor(amplitude: float, radians: float) -> complex:
    return amplitude * complex(math.cos(radians), math.sin(radians))
