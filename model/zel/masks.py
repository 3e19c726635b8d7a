"""Zernike masks of the 7 x 7 window, integrated over each pixel and quantized to Q2.14."""

import math

import numpy as np

SIZE = 7
HALF = 3
RADIUS = 3.5
COEFFICIENT_FRACTION = 14

# Gauss-Legendre nodes for every smooth piece of the outer integral
_NODES, _WEIGHTS = np.polynomial.legendre.leggauss(48)


def _inner(kind, x, low, high):
    """Integral over y from low to high of the basis polynomial at x."""
    if kind == "x":
        return x * (high - low)
    if kind == "y":
        return (high * high - low * low) / 2.0
    return (2.0 * x * x - 1.0) * (high - low) + 2.0 * (high ** 3 - low ** 3) / 3.0


def _cell_integral(kind, x0, x1, y0, y1):
    """Integral of the basis polynomial over [x0, x1] x [y0, y1] clipped to the unit disc.

    The outer variable is x = sin(t), so the disc boundary y = cos(t) is smooth; the
    pieces are split where the boundary crosses y0 or y1.
    """
    x0 = max(x0, -1.0)
    x1 = min(x1, 1.0)
    if x0 >= x1:
        return 0.0
    t0 = math.asin(x0)
    t1 = math.asin(x1)
    cuts = {t0, t1}
    for y in (y0, y1):
        if abs(y) < 1.0:
            for t in (math.acos(abs(y)), -math.acos(abs(y))):
                if t0 < t < t1:
                    cuts.add(t)
    cuts = sorted(cuts)
    total = 0.0
    for a, b in zip(cuts[:-1], cuts[1:]):
        t = 0.5 * (b - a) * _NODES + 0.5 * (b + a)
        x = np.sin(t)
        s = np.cos(t)
        low = np.maximum(y0, -s)
        high = np.minimum(y1, s)
        inner = np.where(high > low, _inner(kind, x, low, high), 0.0)
        total += 0.5 * (b - a) * float(np.sum(_WEIGHTS * inner * s))
    return total


def _pixel(kind, column, row):
    """Mask value of the pixel at column and row offsets from the centre."""
    x0 = (column - 0.5) / RADIUS
    x1 = (column + 0.5) / RADIUS
    y0 = (row - 0.5) / RADIUS
    y1 = (row + 0.5) / RADIUS
    scale = 2.0 / math.pi if kind in ("x", "y") else 3.0 / math.pi
    return scale * _cell_integral(kind, x0, x1, y0, y1)


def exact_masks():
    """Real-valued masks (Re Z11, Im Z11, Z20) indexed [row][column].

    Only one octant is integrated; the rest is mirrored, so the symmetry is exact.
    """
    z11_re = np.zeros((SIZE, SIZE))
    z11_im = np.zeros((SIZE, SIZE))
    z20 = np.zeros((SIZE, SIZE))
    for a in range(HALF + 1):
        for b in range(a, HALF + 1):
            value = _pixel("r", a, b)
            for i in (a, -a):
                for j in (b, -b):
                    z20[j + HALF][i + HALF] = value
                    z20[i + HALF][j + HALF] = value
    for a in range(1, HALF + 1):
        for b in range(HALF + 1):
            value = _pixel("x", a, b)
            for i in (a, -a):
                for j in (b, -b):
                    sign = 1.0 if i > 0 else -1.0
                    z11_re[j + HALF][i + HALF] = sign * value
                    z11_im[i + HALF][j + HALF] = sign * value
    return z11_re, z11_im, z20


def _quantize(value):
    scaled = value * (1 << COEFFICIENT_FRACTION)
    magnitude = math.floor(abs(scaled) + 0.5)
    return int(magnitude if scaled >= 0 else -magnitude)


def quantization_margin():
    """Smallest distance, in coefficient LSBs, between a scaled mask value and a rounding tie."""
    margin = 0.5
    for mask in exact_masks():
        for value in mask.flat:
            scaled = abs(value) * (1 << COEFFICIENT_FRACTION)
            margin = min(margin, abs(scaled - math.floor(scaled) - 0.5))
    return margin


def quantized_masks():
    """Integer masks in Q2.14, indexed [row][column].

    The quantized Z20 mask sums to a few LSBs instead of zero; the centre
    coefficient absorbs that sum, so flat areas give Z20 = 0 exactly.
    """
    exact = exact_masks()
    z11_re, z11_im, z20 = ([[_quantize(v) for v in row] for row in mask] for mask in exact)
    residue = sum(sum(row) for row in z20)
    z20[HALF][HALF] -= residue
    return z11_re, z11_im, z20


def z20_residue():
    """Sum of the Z20 mask quantized without the centre correction."""
    return sum(_quantize(v) for v in exact_masks()[2].flat)


Z11_RE, Z11_IM, Z20 = quantized_masks()


def distinct_z11():
    """Coefficients of Re Z11 by (column offset a > 0, |row offset| b), zeros left out."""
    return {(a, b): Z11_RE[b + HALF][a + HALF] for a in range(1, HALF + 1) for b in range(HALF + 1)
            if Z11_RE[b + HALF][a + HALF] != 0}


def distinct_z20():
    """Coefficients of Z20 by offsets (a, b) with 0 <= a <= b, zeros left out."""
    return {(a, b): Z20[b + HALF][a + HALF] for a in range(HALF + 1) for b in range(a, HALF + 1)
            if Z20[b + HALF][a + HALF] != 0}
