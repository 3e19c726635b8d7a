"""Moment lane and edge solver, integer arithmetic step by step as in the RTL."""

import math
from typing import NamedTuple

from .formats import round_shift, saturate_unsigned, clamp, to_signed
from . import masks

# Cycles from a window at the lane input to its outputs in the RTL
LATENCY = 24

# MOMENT SUMS
MOMENT_FRACTION = 4
MOMENT_BITS = 20

# CORDIC
GUARD = 3                 # extra fraction bits of the CORDIC vector, units 2**-7
CORDIC_BITS = 20          # signed width of the vectoring x and y
ITERATIONS = 14
ANGLE_ACCUMULATOR = 18    # full circle = 2**18
ANGLE_BITS = 12
ATAN = [int(math.floor(math.atan(2.0 ** -i) * (1 << ANGLE_ACCUMULATOR) / (2 * math.pi) + 0.5))
        for i in range(ITERATIONS)]
GAIN = math.prod(math.sqrt(1.0 + 4.0 ** -i) for i in range(ITERATIONS))

# Magnitude m = 1.5 |Z11| / K, so that l = Z20 / m for our (n+1)/pi mask scaling
MAGNITUDE_FRACTION = 16
MAGNITUDE_CONSTANT = int(math.floor(1.5 / GAIN * (1 << MAGNITUDE_FRACTION) + 0.5))
MAGNITUDE_BITS = 19

# DIVISION
QUOTIENT_BITS = 14        # floor(N * 2**14 / D), then rounded to l in Q2.13
DISTANCE_FRACTION = 13
DISTANCE_ONE = 1 << DISTANCE_FRACTION

# ROTATION
ROTATION_FRACTION = 14
ROTATION_BITS = 17
ROTATION_START = int(math.floor(3.5 / GAIN * (1 << ROTATION_FRACTION) + 0.5))
OFFSET_FRACTION = 10
OFFSET_LIMIT = 3584       # 3.5 pixels in Q4.10

# STEP HEIGHT
STEP_SEGMENT_BITS = 6     # 64 segments of |l|
STEP_INTERPOLATION_BITS = DISTANCE_FRACTION - STEP_SEGMENT_BITS
STEP_TABLE_FRACTION = 12
STEP_DISTANCE_LIMIT = DISTANCE_ONE - (1 << STEP_INTERPOLATION_BITS)   # 63/64
STEP_BITS = 10


def _step_gain(distance):
    """k / 4 per unit of m: (pi / 8) (1 - l^2)^(-3/2)."""
    return math.pi / 8.0 * (1.0 - distance * distance) ** -1.5


STEP_TABLE = [int(math.floor(_step_gain(i / 64.0) * (1 << STEP_TABLE_FRACTION) + 0.5))
              for i in range(1 << STEP_SEGMENT_BITS)]
STEP_SLOPE = [STEP_TABLE[i + 1] - STEP_TABLE[i] for i in range(len(STEP_TABLE) - 1)] + [0]


class Moments(NamedTuple):
    z11_re: int
    z11_im: int
    z20: int


class Solution(NamedTuple):
    angle: int      # U12.0 full circle
    step: int       # U10.0, units of 4 grey levels
    dx: int         # Q4.10
    dy: int         # Q4.10
    magnitude: int  # m, units 2**-7
    distance: int   # l, Q2.13
    directions: int  # CORDIC decisions, bit i set when iteration i turned clockwise


def moments(window):
    """Zernike sums of a 7 x 7 window [row][column] of 12-bit pixels, Q16.4."""
    sums = [0, 0, 0]
    for row in range(masks.SIZE):
        for column in range(masks.SIZE):
            pixel = window[row][column]
            sums[0] += masks.Z11_RE[row][column] * pixel
            sums[1] += masks.Z11_IM[row][column] * pixel
            sums[2] += masks.Z20[row][column] * pixel
    shift = masks.COEFFICIENT_FRACTION - MOMENT_FRACTION
    return Moments(*(round_shift(s, shift) for s in sums))


def shift_round(value, shift):
    """Arithmetic shift right with round half away from zero, (v + half - sign) >>> s."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1)) - (1 if value < 0 else 0)) >> shift


def vectoring(x, y):
    """CORDIC vectoring of a first-quadrant vector; returns x, the folded angle and the decisions."""
    z = 0
    directions = 0
    for i in range(ITERATIONS):
        if y >= 0:
            x, y = x + shift_round(y, i), y - shift_round(x, i)
            z += ATAN[i]
            directions |= 1 << i
        else:
            x, y = x - shift_round(y, i), y + shift_round(x, i)
            z -= ATAN[i]
    return x, z, directions


def rotation(directions):
    """Rotates (3.5 / K, 0) by the vectoring decisions, giving 3.5 (cos, sin) of the folded angle."""
    x = ROTATION_START
    y = 0
    for i in range(ITERATIONS):
        if directions >> i & 1:
            x, y = x - shift_round(y, i), y + shift_round(x, i)
        else:
            x, y = x + shift_round(y, i), y - shift_round(x, i)
    return x, y


def divide(numerator, denominator):
    """Edge distance magnitude |l| in units 2**-13 from |Z20| and m, clamped to 1."""
    if denominator == 0:
        return 0
    if numerator >= denominator:
        return DISTANCE_ONE
    remainder = numerator
    quotient = 0
    for _ in range(QUOTIENT_BITS):
        remainder <<= 1
        quotient <<= 1
        if remainder >= denominator:
            remainder -= denominator
            quotient |= 1
    return (quotient + 1) >> 1


def step_height(magnitude, distance):
    """round(k / 4) saturated to 10 bits, with (1 - l^2)^(-3/2) from the interpolated table."""
    limited = min(abs(distance), STEP_DISTANCE_LIMIT)
    segment = limited >> STEP_INTERPOLATION_BITS
    fraction = limited & ((1 << STEP_INTERPOLATION_BITS) - 1)
    gain = STEP_TABLE[segment] + round_shift(STEP_SLOPE[segment] * fraction, STEP_INTERPOLATION_BITS)
    scaled = round_shift(magnitude, GUARD)
    return saturate_unsigned(round_shift(scaled * gain, MOMENT_FRACTION + STEP_TABLE_FRACTION), STEP_BITS)


def solve(moment):
    """Edge solver from the three moment sums."""
    re, im, z20 = moment
    x, z, directions = vectoring(abs(re) << GUARD, abs(im) << GUARD)

    # angle, unfolded from the first quadrant
    full = 1 << ANGLE_ACCUMULATOR
    if re < 0:
        z = (full >> 1) - z
    if im < 0:
        z = -z
    z %= full
    angle = ((z + (1 << (ANGLE_ACCUMULATOR - ANGLE_BITS - 1))) >> (ANGLE_ACCUMULATOR - ANGLE_BITS)) % (1 << ANGLE_BITS)
    if x == 0:
        angle = 0

    # magnitude and edge distance
    magnitude = round_shift(x * MAGNITUDE_CONSTANT, MAGNITUDE_FRACTION)
    distance = divide(abs(z20) << GUARD, magnitude)
    if z20 < 0:
        distance = -distance

    # sub-pixel offset
    cosine, sine = rotation(directions)
    if re < 0:
        cosine = -cosine
    if im < 0:
        sine = -sine
    shift = DISTANCE_FRACTION + ROTATION_FRACTION - OFFSET_FRACTION
    dx = clamp(round_shift(distance * cosine, shift), -OFFSET_LIMIT, OFFSET_LIMIT)
    dy = clamp(round_shift(distance * sine, shift), -OFFSET_LIMIT, OFFSET_LIMIT)

    step = step_height(magnitude, distance)
    return Solution(angle, step, dx, dy, magnitude, distance, directions)


def lane(window):
    """Lane outputs (angle, step, dx, dy) for one 7 x 7 window."""
    result = solve(moments(window))
    return result.angle, result.step, result.dx, result.dy


# SYNTHETIC STEP EDGES

def _clip_area(polygon, normal, distance):
    """Area of the part of a convex polygon where p . normal >= distance."""
    kept = []
    count = len(polygon)
    for index in range(count):
        p = polygon[index]
        q = polygon[(index + 1) % count]
        dp = p[0] * normal[0] + p[1] * normal[1] - distance
        dq = q[0] * normal[0] + q[1] * normal[1] - distance
        if dp >= 0:
            kept.append(p)
        if (dp >= 0) != (dq >= 0):
            t = dp / (dp - dq)
            kept.append((p[0] + t * (q[0] - p[0]), p[1] + t * (q[1] - p[1])))
    area = 0.0
    for index in range(len(kept)):
        p = kept[index]
        q = kept[(index + 1) % len(kept)]
        area += p[0] * q[1] - q[0] * p[1]
    return abs(area) / 2.0


def edge_window(angle, distance, base, step):
    """Ideal step edge by exact pixel-area coverage.

    The edge line lies `distance` pixels from the centre along the unit normal
    (cos angle, sin angle), x right and y down; the side the normal points to is
    brighter by `step` grey levels. Pixels are rounded and clipped to 12 bits.
    """
    normal = (math.cos(angle), math.sin(angle))
    window = []
    for row in range(masks.SIZE):
        line = []
        for column in range(masks.SIZE):
            cx = column - masks.HALF
            cy = row - masks.HALF
            square = [(cx - 0.5, cy - 0.5), (cx + 0.5, cy - 0.5), (cx + 0.5, cy + 0.5), (cx - 0.5, cy + 0.5)]
            cover = _clip_area(square, normal, distance)
            line.append(int(clamp(math.floor(base + step * cover + 0.5), 0, 4095)))
        window.append(line)
    return window


def to_fields(angle, step, dx, dy):
    """Unsigned bit patterns of the lane outputs, as they appear on the ports."""
    return angle, step, dx & 0x3FFF, dy & 0x3FFF


def from_offset(pattern):
    return to_signed(pattern, 14)


# RTL CONSTANT PACKAGES

def _sv_array(name, values, width):
    body = ", ".join(str(v) for v in values)
    return f"  localparam logic signed [{width - 1}:0] {name} [{len(values)}] = '{{{body}}};\n"


def _sv_table(name, rows, width):
    lines = [f"  localparam logic signed [{width - 1}:0] {name} [{len(rows)}][{len(rows[0])}] = '{{\n"]
    for index, row in enumerate(rows):
        end = "," if index < len(rows) - 1 else ""
        lines.append("    '{" + ", ".join(str(v) for v in row) + "}" + end + "\n")
    lines.append("  };\n")
    return "".join(lines)


PRODUCT_GROUPS = 3


def product_groups(classes):
    """Classes dealt in turn to the partial sums of the moment lane, as a [a][b] table (-1 for none).

    Dealing in turn balances the groups, and every group gets an odd
    coefficient, so no partial sum has a constant low bit.
    """
    table = [[-1] * (masks.HALF + 1) for _ in range(masks.HALF + 1)]
    for index, (a, b) in enumerate(sorted(classes)):
        table[a][b] = index % PRODUCT_GROUPS
    for group in range(PRODUCT_GROUPS):
        assert any(classes[key] % 2 for key in classes if table[key[0]][key[1]] == group)
    return table


def _used_mask(table, upper=False):
    bits = ["0"] * 16
    for a in range(4):
        for b in range(4):
            if table[a][b] != 0 and (not upper or a <= b):
                bits[15 - (4 * a + b)] = "1"
    return "".join(bits)


def masks_package():
    """Text of zel_masks_pkg.sv: mask coefficients by symmetry class."""
    half = masks.HALF
    z11 = [[masks.Z11_RE[b + half][a + half] for b in range(half + 1)] for a in range(half + 1)]
    z20 = [[masks.Z20[b + half][a + half] for b in range(half + 1)] for a in range(half + 1)]
    z11_group = product_groups(masks.distinct_z11())
    z20_group = product_groups(masks.distinct_z20())
    return ("// Generated by model/zel/lane.py (python3 -m zel.lane in model/); do not edit.\n"
            "// Zernike mask coefficients in Q2.14, indexed [column offset][row offset] of the first quadrant.\n"
            "package zel_masks_pkg;\n\n"
            f"  localparam int COEFFICIENT_FRACTION = {masks.COEFFICIENT_FRACTION};\n\n"
            "  // Re Z11 at (a, b) and (a, -b), negated at (-a, b); Im Z11 is the transpose\n"
            + _sv_table("Z11", z11, 16)
            + "\n  // Z20 at every reflection and transposition of (a, b)\n"
            + _sv_table("Z20", z20, 16)
            + "\n  // Classes with a non-zero coefficient, bit 4 a + b\n"
            + f"  localparam logic [15:0] Z11_USED = 16'b{_used_mask(z11)};\n"
            + f"  localparam logic [15:0] Z20_USED = 16'b{_used_mask(z20, upper=True)};\n"
            + "\n  // Partial sum that takes each class's product, -1 for none\n"
            + _sv_table("Z11_GROUP", z11_group, 3)
            + _sv_table("Z20_GROUP", z20_group, 3)
            + "\nendpackage\n")


def solver_package():
    """Text of zel_solver_pkg.sv: CORDIC angles, gain constants and the step-height table."""
    return ("// Generated by model/zel/lane.py (python3 -m zel.lane in model/); do not edit.\n"
            "// Constants of the edge solver.\n"
            "package zel_solver_pkg;\n\n"
            f"  localparam int ITERATIONS = {ITERATIONS};\n"
            f"  localparam int GUARD = {GUARD};\n"
            f"  localparam int ANGLE_ACCUMULATOR = {ANGLE_ACCUMULATOR};\n"
            f"  localparam int MAGNITUDE_FRACTION = {MAGNITUDE_FRACTION};\n"
            f"  localparam int MAGNITUDE_CONSTANT = {MAGNITUDE_CONSTANT};\n"
            f"  localparam int QUOTIENT_BITS = {QUOTIENT_BITS};\n"
            f"  localparam int ROTATION_START = {ROTATION_START};\n"
            f"  localparam int OFFSET_LIMIT = {OFFSET_LIMIT};\n"
            f"  localparam int STEP_DISTANCE_LIMIT = {STEP_DISTANCE_LIMIT};\n\n"
            "  // atan(2**-i), full circle = 2**18\n"
            + _sv_array("ATAN", ATAN, ANGLE_ACCUMULATOR + 1)
            + "\n  // (pi / 8) (1 - l^2)^(-3/2) at l = i / 64, U7.12, and the slope to the next entry\n"
            + _sv_array("STEP_TABLE", STEP_TABLE, 20)
            + _sv_array("STEP_SLOPE", STEP_SLOPE, 20)
            + "\nendpackage\n")


PACKAGES = {"zel_masks_pkg.sv": masks_package, "zel_solver_pkg.sv": solver_package}


if __name__ == "__main__":
    import pathlib
    rtl = pathlib.Path(__file__).resolve().parents[2] / "rtl"
    for name, text in PACKAGES.items():
        (rtl / name).write_text(text())
