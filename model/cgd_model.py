import math
import random
from dataclasses import dataclass
from fractions import Fraction

import numpy as np

# SIZES
ANTENNAS = 64
LAYERS = 8
SLICES = 4
ROWS = ANTENNAS // SLICES
PRB_SLOTS = 8
SUBCARRIERS_PER_PRB = 12

# FORMATS
CHANNEL_BITS = 12
SAMPLE_BITS = 16
STATE_BITS = 16
FORWARD_BITS = 20
UPLINK_BITS = 24
NORM_PORT_BITS = 24
REDUCED_BITS = 26
APRODUCT_BITS = 27
SIGMA2_A_BITS = 16
SIGMA2_D_BITS = 24
DIAGONAL_BITS = 27
SCALE_BITS = 18
SINR_MAX = 4095
DIV_LIMIT = 1 << 48

# SHIFTS
FORWARD_SHIFT = 12
APRODUCT_SHIFT = 12
MATCHED_SHIFT = 14
SIGMA2_A_SHIFT = 16
JACOBI_NUMERATOR = 1 << 22

# SCALING OF THE STIMULUS
CHANNEL_SCALE = 1 << 9
SAMPLE_SCALE = 1 << 11
SIGMA2_SCALE = 1 << 18
STATE_SCALE = 1 << 12


# PRIMITIVES

def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def sat_complex(value, bits):
    return (sat(value[0], bits), sat(value[1], bits))


def dot(u, v):
    return sum(a[0] * b[0] + a[1] * b[1] for a, b in zip(u, v))


# SLICE ARITHMETIC

def forward_product(rows, p):
    t = []
    for row in rows:
        sum_i = 0
        sum_q = 0
        for (h_i, h_q), (p_i, p_q) in zip(row, p):
            sum_i += h_i * p_i - h_q * p_q
            sum_q += h_i * p_q + h_q * p_i
        t.append((rnd(sum_i, FORWARD_SHIFT), rnd(sum_q, FORWARD_SHIFT)))
    return t


def hermitian_sums(rows, v):
    sums = []
    for layer in range(LAYERS):
        acc_i = 0
        acc_q = 0
        for row, (v_i, v_q) in zip(rows, v):
            h_i, h_q = row[layer]
            acc_i += h_i * v_i + h_q * v_q
            acc_q += h_i * v_q - h_q * v_i
        sums.append((acc_i, acc_q))
    return sums


def aproduct_partial(rows, p):
    sums = hermitian_sums(rows, forward_product(rows, p))
    return [(rnd(i, APRODUCT_SHIFT), rnd(q, APRODUCT_SHIFT)) for i, q in sums]


def matched_filter_partial(rows, y):
    sums = hermitian_sums(rows, y)
    return [(rnd(i, MATCHED_SHIFT), rnd(q, MATCHED_SHIFT)) for i, q in sums]


def norm_sums(rows):
    return [sum((row[layer][0] ** 2 + row[layer][1] ** 2) >> 2 for row in rows)
            for layer in range(LAYERS)]


def norm_partial(rows, norm_bits=24):
    """Column norms of one slice.

    norm_bits = 24 is the frozen accumulator, which wraps modulo 2^24.
    norm_bits = 26 is the changed one, whose output saturates at 2^24 - 1.
    """
    if norm_bits < NORM_PORT_BITS:
        raise ValueError("norm accumulator narrower than its port")
    return [min(total % (1 << norm_bits), (1 << NORM_PORT_BITS) - 1)
            for total in norm_sums(rows)]


def slice_rows(channel, index):
    return channel[ROWS * index:ROWS * (index + 1)]


# DIVISION UNIT

def div(numerator, denominator):
    """Quotient as (m, e) with 2^15 <= m < 2^16, or None for ZERO."""
    if not (0 <= numerator < DIV_LIMIT and 0 <= denominator < DIV_LIMIT):
        raise ValueError("DIV operand out of range")
    if numerator == 0 or denominator == 0:
        return None
    kn = numerator.bit_length()
    kd = denominator.bit_length()
    na = numerator << (16 - kn) if kn <= 16 else numerator >> (kn - 16)
    nd = denominator << (16 - kd) if kd <= 16 else denominator >> (kd - 16)
    if na >= nd:
        return (na << 15) // nd, kn - kd - 15
    return (na << 16) // nd, kn - kd - 16


def scale(value, quotient):
    if quotient is None:
        return 0
    mantissa, exponent = quotient
    if exponent >= 0:
        return sat(value * mantissa << exponent, SCALE_BITS)
    return sat(rnd(value * mantissa, -exponent), SCALE_BITS)


def scale_complex(value, quotient):
    return (scale(value[0], quotient), scale(value[1], quotient))


# DIAGONAL, JACOBI AND SINR

def jacobi_factor(diagonal):
    return div(JACOBI_NUMERATOR, diagonal)


def jacobi(r, factors):
    return [sat_complex(scale_complex(value, factor), STATE_BITS)
            for value, factor in zip(r, factors)]


def sinr(norm, sigma2_d):
    # S_D = 0 gives the maximum even for N = 0, so that one compare on the
    # subcarrier's S_D decides it.
    if sigma2_d == 0:
        return SINR_MAX
    quotient = div(4 * norm, sigma2_d)
    if quotient is None:
        return 0
    mantissa, exponent = quotient
    value = mantissa << exponent if exponent >= 0 else mantissa >> -exponent
    return min(value, SINR_MAX)


# TOP ARITHMETIC

def reduce_sums(partials):
    return [(sum(part[layer][0] for part in partials),
             sum(part[layer][1] for part in partials))
            for layer in range(LAYERS)]


def reduce_norms(partials):
    return [sum(part[layer] for part in partials) for layer in range(LAYERS)]


def aproduct(channel, p, sigma2_a):
    partials = [aproduct_partial(slice_rows(channel, s), p) for s in range(SLICES)]
    reduced = reduce_sums(partials)
    return [(w_i + rnd(sigma2_a * p_i, SIGMA2_A_SHIFT),
             w_q + rnd(sigma2_a * p_q, SIGMA2_A_SHIFT))
            for (w_i, w_q), (p_i, p_q) in zip(reduced, p)]


@dataclass
class Detection:
    x: list
    sinr: list
    diagonal: list
    norms: list


def detect(channel, y, sigma2_a, sigma2_d, norm_bits=24):
    """One subcarrier: matched filter, steepest descent, CG1 and CG2."""
    matched = reduce_sums([matched_filter_partial(slice_rows(channel, s), slice_rows(y, s))
                           for s in range(SLICES)])
    norms = reduce_norms([norm_partial(slice_rows(channel, s), norm_bits)
                          for s in range(SLICES)])
    diagonal = [n + sigma2_d for n in norms]
    factors = [jacobi_factor(d) for d in diagonal]
    layer_sinr = [sinr(n, sigma2_d) for n in norms]

    # matched filter
    r = [sat_complex(b, STATE_BITS) for b in matched]
    x = [(0, 0)] * LAYERS
    z = jacobi(r, factors)
    p = z
    rho = dot(r, z)

    # steepest descent, CG1, CG2
    for step in range(3):
        w = aproduct(channel, p, sigma2_a)
        gamma = dot(p, w)
        alpha = div(rho, gamma) if gamma > 0 else None
        x = [sat_complex((xv[0] + scale(pv[0], alpha), xv[1] + scale(pv[1], alpha)),
                         STATE_BITS)
             for xv, pv in zip(x, p)]
        if step == 2:
            break
        r = [sat_complex((rv[0] - scale(wv[0], alpha), rv[1] - scale(wv[1], alpha)),
                         STATE_BITS)
             for rv, wv in zip(r, w)]
        z = jacobi(r, factors)
        rho_next = dot(r, z)
        beta = div(rho_next, rho)
        p = [sat_complex((zv[0] + scale(pv[0], beta), zv[1] + scale(pv[1], beta)),
                         STATE_BITS)
             for zv, pv in zip(z, p)]
        rho = rho_next

    return Detection(x=x, sinr=layer_sinr, diagonal=diagonal, norms=norms)


# SIGMA2 SETTINGS

def sigma2_integer(sigma2_real):
    return math.floor(sigma2_real * SIGMA2_SCALE + 0.5)


def sigma2_settings(sigma2_int):
    return rnd(sigma2_int, 8), rnd(sigma2_int, 2)


def diagonal_mismatch(channel, sigma2_a, sigma2_d, norm_bits=26):
    """D_l - 2^22 * A_eff[l][l] per layer, exact, in units of D."""
    norms = reduce_norms([norm_partial(slice_rows(channel, s), norm_bits)
                          for s in range(SLICES)])
    mismatch = []
    for layer in range(LAYERS):
        power = sum(h[layer][0] ** 2 + h[layer][1] ** 2 for h in channel)
        a_diagonal = Fraction(power, 1 << 24) + Fraction(sigma2_a, 1 << SIGMA2_A_SHIFT)
        mismatch.append(norms[layer] + sigma2_d - a_diagonal * JACOBI_NUMERATOR)
    return mismatch


# PACKING

def to_field(value, bits):
    return value & ((1 << bits) - 1)


def from_field(word, bits):
    value = word & ((1 << bits) - 1)
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_complex(values, bits):
    word = 0
    for index, (i, q) in enumerate(values):
        word |= (to_field(i, bits) | to_field(q, bits) << bits) << (2 * bits * index)
    return word


def unpack_complex(word, bits, count):
    values = []
    for index in range(count):
        field = word >> (2 * bits * index)
        values.append((from_field(field, bits), from_field(field >> bits, bits)))
    return values


def pack_row(row):
    return pack_complex(row, CHANNEL_BITS)


def unpack_row(word):
    return unpack_complex(word, CHANNEL_BITS, LAYERS)


def pack_vector(values):
    return pack_complex(values, STATE_BITS)


def unpack_vector(word):
    return unpack_complex(word, STATE_BITS, LAYERS)


def pack_uplink_sums(sums):
    for i, q in sums:
        if sat(i, UPLINK_BITS) != i or sat(q, UPLINK_BITS) != q:
            raise ValueError("partial sum beyond the uplink width")
    return pack_complex(sums, UPLINK_BITS)


def pack_norms(norms):
    word = 0
    for index, norm in enumerate(norms):
        if not 0 <= norm < 1 << NORM_PORT_BITS:
            raise ValueError("norm beyond the port width")
        word |= norm << (NORM_PORT_BITS * index)
    return word


def output_data(x, layer_sinr, layer):
    return (to_field(x[0], 16) | to_field(x[1], 16) << 16
            | layer_sinr << 32 | layer << 48)


def output_beats(detection, first):
    """The 8 output beats of one subcarrier as 72-bit words (tuser, tlast, tdata)."""
    beats = []
    for layer in range(LAYERS):
        data = output_data(detection.x[layer], detection.sinr[layer], layer)
        tuser = 1 if first and layer == 0 else 0
        tlast = 1 if layer == LAYERS - 1 else 0
        beats.append(tuser << 65 | tlast << 64 | data)
    return beats


# SLICE COMMANDS

DL_DIR = 0
DL_YSMP = 1
DL_CHAN = 2
DL_MFST = 3

UL_APROD = 0
UL_MF = 1
UL_NORM = 2


class Slice:
    """One slice driven by downlink commands, giving its uplink beats."""

    def __init__(self, norm_bits=24):
        self.norm_bits = norm_bits
        self.store = [[None] * ROWS for _ in range(PRB_SLOTS)]
        self.y = [(0, 0)] * ROWS

    def rows(self, slot):
        rows = self.store[slot]
        if any(row is None for row in rows):
            raise ValueError(f"pass on PRB slot {slot} before all its rows were written")
        return rows

    def command(self, kind, addr, data):
        if kind == DL_CHAN:
            self.store[(addr >> 4) & 7][addr & 15] = unpack_row(data)
            return []
        if kind == DL_YSMP:
            group = addr & 1
            self.y[8 * group:8 * group + 8] = unpack_complex(data, SAMPLE_BITS, 8)
            return []
        rows = self.rows(addr & 7)
        if kind == DL_DIR:
            sums = aproduct_partial(rows, unpack_vector(data))
            return [(UL_APROD, pack_uplink_sums(sums))]
        sums = matched_filter_partial(rows, self.y)
        norms = norm_partial(rows, self.norm_bits)
        return [(UL_MF, pack_uplink_sums(sums)), (UL_NORM, pack_norms(norms))]


# STIMULUS

def quantize(value, bits, factor):
    return sat(math.floor(value * factor + 0.5), bits)


def random_channel(rng, gains=None):
    """Unit-power i.i.d. Gaussian channel, 64 x 8, in real units."""
    gains = gains or [1.0] * LAYERS
    deviation = math.sqrt(0.5)
    return [[complex(rng.gauss(0.0, deviation), rng.gauss(0.0, deviation)) * gains[layer]
             for layer in range(LAYERS)]
            for _ in range(ANTENNAS)]


def quantize_channel(channel):
    return [[(quantize(h.real, CHANNEL_BITS, CHANNEL_SCALE),
              quantize(h.imag, CHANNEL_BITS, CHANNEL_SCALE)) for h in row]
            for row in channel]


QAM16_LEVELS = (-3, -1, 1, 3)


def random_symbols(rng):
    norm = math.sqrt(10.0)
    return [complex(rng.choice(QAM16_LEVELS), rng.choice(QAM16_LEVELS)) / norm
            for _ in range(LAYERS)]


def noise_variance(snr_db):
    """Noise power per receive antenna for the SNR of the 8 unit-power layers."""
    return LAYERS * 10.0 ** (-snr_db / 10.0)


def received(rng, channel, symbols, sigma2):
    deviation = math.sqrt(sigma2 / 2.0)
    samples = []
    for row in channel:
        value = sum(h * s for h, s in zip(row, symbols))
        value += complex(rng.gauss(0.0, deviation), rng.gauss(0.0, deviation))
        samples.append((quantize(value.real, SAMPLE_BITS, SAMPLE_SCALE),
                        quantize(value.imag, SAMPLE_BITS, SAMPLE_SCALE)))
    return samples


# FLOATING-POINT REFERENCE

def float_system(channel, y, sigma2_a):
    """A_eff and b of the integer system, in floating point."""
    h = np.array([[complex(i, q) for i, q in row] for row in channel])
    v = np.array([complex(i, q) for i, q in y])
    a = h.conj().T @ h / 2.0 ** 24 + sigma2_a / 2.0 ** SIGMA2_A_SHIFT * np.eye(LAYERS)
    b = h.conj().T @ v / 2.0 ** MATCHED_SHIFT
    return a, b


def float_cg(channel, y, sigma2_a, steps=3):
    a, b = float_system(channel, y, sigma2_a)
    inverse_diagonal = 1.0 / np.real(np.diag(a))
    x = np.zeros(LAYERS, dtype=complex)
    r = b.copy()
    z = inverse_diagonal * r
    p = z.copy()
    rho = np.real(np.vdot(r, z))
    for step in range(steps):
        w = a @ p
        alpha = rho / np.real(np.vdot(p, w))
        x = x + alpha * p
        if step == steps - 1:
            break
        r = r - alpha * w
        z = inverse_diagonal * r
        rho_next = np.real(np.vdot(r, z))
        p = z + rho_next / rho * p
        rho = rho_next
    return x


def float_mmse(channel, y, sigma2_a):
    a, b = float_system(channel, y, sigma2_a)
    return np.linalg.solve(a, b)


def nmse_db(estimate, reference):
    error = np.sum(np.abs(np.asarray(estimate) - np.asarray(reference)) ** 2)
    return 10.0 * math.log10(error / np.sum(np.abs(np.asarray(reference)) ** 2))


@dataclass
class Quality:
    count: int
    snr_db: float
    nmse_cg_db: float
    nmse_mmse_db: float
    float_cg_mmse_db: float
    worst_cg_db: float


def quality(count=100, snr_db=15.0, seed=7):
    """NMSE of the fixed-point x3 over random channels, one subcarrier each."""
    rng = random.Random(seed)
    sigma2 = noise_variance(snr_db)
    sigma2_a, sigma2_d = sigma2_settings(sigma2_integer(sigma2))
    fixed, cg, mmse = [], [], []
    worst = -math.inf
    for _ in range(count):
        real_channel = random_channel(rng)
        channel = quantize_channel(real_channel)
        y = received(rng, real_channel, random_symbols(rng), sigma2)
        x = np.array([complex(i, q) for i, q in detect(channel, y, sigma2_a, sigma2_d).x])
        x_cg = float_cg(channel, y, sigma2_a)
        fixed.append(x)
        cg.append(x_cg)
        mmse.append(float_mmse(channel, y, sigma2_a))
        worst = max(worst, nmse_db(x, x_cg))
    return Quality(count=count, snr_db=snr_db,
                   nmse_cg_db=nmse_db(fixed, cg),
                   nmse_mmse_db=nmse_db(fixed, mmse),
                   float_cg_mmse_db=nmse_db(cg, mmse),
                   worst_cg_db=worst)


if __name__ == "__main__":
    for snr in (10.0, 15.0, 20.0):
        result = quality(snr_db=snr)
        print(f"SNR {snr:4.1f} dB, {result.count} subcarriers: "
              f"x3 against float CG {result.nmse_cg_db:6.1f} dB "
              f"(worst {result.worst_cg_db:6.1f} dB), "
              f"against exact MMSE {result.nmse_mmse_db:6.1f} dB, "
              f"float CG against exact MMSE {result.float_cg_mmse_db:6.1f} dB")
