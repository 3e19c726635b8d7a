"""Accuracy of the lane on ideal step edges and of the step-height table, against exact values."""

import math
import random
import sys

from . import lane
from .formats import round_shift

# IDEAL EDGES
BASE = 200
STEPS = (100, 1000, 3000)        # grey levels above the base
# A step of 100 is 25 codes of the step height, so one code is 4% of it; the step height error is
# taken from the larger steps, where the rounding of the code stays below 0.4%.
STEP_ERROR_STEPS = (1000, 3000)
ANGLE_STEP = 5                   # degrees, 0 to 355
DISTANCE_STEP = 0.025            # pixels, both signs
DISTANCE_LIMIT = 3.0
DISTANCE_BIN = 0.25

# SOLVER ARITHMETIC
ARITHMETIC_RANGES = ((20, 200), (200, 1000), (1000, 27000))   # |Z11| in Q16.4 units
ARITHMETIC_SAMPLES = 20000
ARITHMETIC_SEED = 5

# STEP-HEIGHT TABLE
SEGMENT_PIXELS = 3.5 / 64        # edge distance covered by one table segment
SEGMENT_GROUPS = ((0, 31), (32, 45), (46, 51), (52, 55), (56, 57), (58, 59), (60, 60), (61, 61), (62, 62))


def exact_factor(distance):
    """(pi / 8) (1 - l^2)^(-3/2) in units of 2**-12, the value that STEP_TABLE samples."""
    return lane._step_gain(distance) * (1 << lane.STEP_TABLE_FRACTION)


def step_factor(distance):
    """The interpolated factor g of the solver for a Q2.13 distance."""
    limited = min(abs(distance), lane.STEP_DISTANCE_LIMIT)
    segment = limited >> lane.STEP_INTERPOLATION_BITS
    fraction = limited & ((1 << lane.STEP_INTERPOLATION_BITS) - 1)
    return lane.STEP_TABLE[segment] + round_shift(lane.STEP_SLOPE[segment] * fraction,
                                                  lane.STEP_INTERPOLATION_BITS)


def segment_of(distance):
    return min(abs(distance), lane.STEP_DISTANCE_LIMIT) >> lane.STEP_INTERPOLATION_BITS


def table_errors():
    """Relative error of g against the exact factor, as (lowest, highest) for each segment 0 to 62."""
    points = 1 << lane.STEP_INTERPOLATION_BITS
    result = []
    for segment in range(lane.STEP_DISTANCE_LIMIT >> lane.STEP_INTERPOLATION_BITS):
        errors = []
        for fraction in range(points):
            distance = segment * points + fraction
            exact = exact_factor(distance / lane.DISTANCE_ONE)
            errors.append(step_factor(distance) / exact - 1.0)
        result.append((min(errors), max(errors)))
    return result


def arithmetic_errors(low, high, count=ARITHMETIC_SAMPLES, seed=ARITHMETIC_SEED):
    """Largest errors of the solver against floating point from the same integer moments.

    The vectors have |Z11| uniform in [low, high), any direction, and l uniform in (-1, 1). Returns
    the angle error in codes, l in LSB of 2**-13, the offset in LSB of 2**-10 and m relative.
    """
    generator = random.Random(seed)
    worst = [0.0, 0.0, 0.0, 0.0]
    for _ in range(count):
        radius = generator.uniform(low, high)
        direction = generator.uniform(0, 2 * math.pi)
        distance = generator.uniform(-1, 1)
        re = round(radius * math.cos(direction))
        im = round(radius * math.sin(direction))
        magnitude = 1.5 * math.hypot(re, im)
        z20 = round(distance * magnitude)
        result = lane.solve(lane.Moments(re, im, z20))

        angle = math.atan2(im, re)
        code = angle * 4096 / (2 * math.pi) % 4096
        exact = max(-1.0, min(1.0, z20 / magnitude))
        offset_x = 3.5 * exact * math.cos(angle) * 1024
        offset_y = 3.5 * exact * math.sin(angle) * 1024
        errors = (abs((result.angle - code + 2048) % 4096 - 2048),
                  abs(result.distance - exact * lane.DISTANCE_ONE),
                  max(abs(result.dx - offset_x), abs(result.dy - offset_y)),
                  abs(result.magnitude / (1 << 7) / (magnitude / (1 << 4)) - 1))
        worst = [max(a, b) for a, b in zip(worst, errors)]
    return worst


def distances():
    count = round(DISTANCE_LIMIT / DISTANCE_STEP)
    return [index * DISTANCE_STEP for index in range(-count, count + 1)]


def measure(angle_degrees, distance, step):
    """Position error (pixels), angle error (degrees), relative step error and table segment of one edge."""
    angle = math.radians(angle_degrees)
    result = lane.solve(lane.moments(lane.edge_window(angle, distance, BASE, step)))
    position = math.hypot(result.dx / 1024 - distance * math.cos(angle),
                          result.dy / 1024 - distance * math.sin(angle))
    turn = result.angle * 2 * math.pi / 4096 - angle
    angle_error = abs((turn + math.pi) % (2 * math.pi) - math.pi) * 180 / math.pi
    step_error = (4 * result.step - step) / step
    return position, angle_error, step_error, segment_of(result.distance)


def edge_sweep():
    """Every edge of the sweep as (|distance|, position, angle, step error, segment, step)."""
    edges = []
    for step in STEPS:
        for angle in range(0, 360, ANGLE_STEP):
            for distance in distances():
                edges.append((abs(distance),) + measure(angle, distance, step) + (step,))
    return edges


def bin_of(distance):
    return min(int(distance / DISTANCE_BIN + 1e-9), round(DISTANCE_LIMIT / DISTANCE_BIN) - 1)


def distance_table(edges):
    """Per distance bin: position max and mean, angle max, step error range, table segments used."""
    bins = {}
    for edge in edges:
        bins.setdefault(bin_of(edge[0]), []).append(edge)
    rows = []
    for index in sorted(bins):
        values = bins[index]
        steps = [v[3] for v in values if v[5] in STEP_ERROR_STEPS]
        rows.append((index * DISTANCE_BIN, (index + 1) * DISTANCE_BIN,
                     max(v[1] for v in values), sum(v[1] for v in values) / len(values),
                     max(v[2] for v in values), min(steps), max(steps),
                     min(v[4] for v in values), max(v[4] for v in values)))
    return rows


def segment_table(errors):
    """Per group of table segments: the range of the table's own error."""
    rows = []
    for first, last in SEGMENT_GROUPS:
        own = [errors[segment] for segment in range(first, last + 1)]
        rows.append((first, last, min(e[0] for e in own), max(e[1] for e in own)))
    return rows


def within(rows, limit):
    """Largest distance up to which every bin's position error stays within `limit` pixels."""
    reach = 0.0
    for low, high, worst, *_ in rows:
        if worst > limit:
            break
        reach = high
    return reach


# REPORT

def _percent(value):
    text = f"{100 * value:+.2f}%"
    return "0.00%" if text in ("+0.00%", "-0.00%") else text


def report(edges=None):
    """The generated text of the accuracy tables (reStructuredText)."""
    if edges is None:
        edges = edge_sweep()
    rows = distance_table(edges)
    groups = segment_table(table_errors())
    lines = [
        ".. Generated by model/zel/accuracy.py (python3 -m zel.accuracy in model/); do not edit.",
        "",
        ".. list-table:: Solver arithmetic against floating point from the same moments, largest errors",
        "   :header-rows: 1",
        "",
        "   * - \\|Z11\\| (Q16.4 units)",
        "     - angle (codes)",
        "     - l (LSB of 2\\ :sup:`-13`)",
        "     - offset (LSB of 2\\ :sup:`-10`)",
        "     - m (relative)",
    ]
    for low, high in ARITHMETIC_RANGES:
        angle, distance, offset, magnitude = arithmetic_errors(low, high)
        lines += [
            f"   * - {low:,} to {high:,}",
            f"     - {angle:.2f}",
            f"     - {distance:.1f}",
            f"     - {offset:.1f}",
            f"     - {magnitude:.1e}",
        ]
    lines += [
        "",
        ".. list-table:: Lane on ideal step edges, by distance from the window's centre",
        "   :header-rows: 1",
        "",
        "   * - \\|distance\\| (pixels)",
        "     - position error, max (pixels)",
        "     - position error, mean (pixels)",
        "     - angle error, max (degrees)",
        "     - step height error (steps of 1,000 and 3,000)",
        "     - table segments used",
    ]
    for low, high, worst, mean, angle, step_low, step_high, first, last in rows:
        lines += [
            f"   * - {low:.2f} to {high:.2f}",
            f"     - {worst:.3f}",
            f"     - {mean:.3f}",
            f"     - {angle:.2f}",
            f"     - {_percent(step_low)} to {_percent(step_high)}",
            f"     - {first} to {last}",
        ]
    lines += [
        "",
        ".. list-table:: Interpolated step factor against the exact one, by table segment",
        "   :header-rows: 1",
        "",
        "   * - segments",
        "     - \\|l\\|",
        "     - edge distance 3.5 \\|l\\| (pixels)",
        "     - error of g",
    ]
    for first, last, low, high in groups:
        span = f"{first}" if first == last else f"{first} to {last}"
        lines += [
            f"   * - {span}",
            f"     - {first / 64:.3f} to {(last + 1) / 64:.3f}",
            f"     - {first * SEGMENT_PIXELS:.2f} to {(last + 1) * SEGMENT_PIXELS:.2f}",
            f"     - {_percent(low)} to {_percent(high)}",
        ]
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    import pathlib
    target = pathlib.Path(__file__).resolve().parents[2] / "doc" / "spec" / "accuracy.rst"
    if sys.argv[1:] == ["--print"]:
        print(report(), end="")
    else:
        target.write_text(report())
