import math
import pathlib
import random
import sys

import numpy as np
import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from zel import lane, masks  # noqa: E402
from zel.formats import round_shift  # noqa: E402


# MASKS

def test_mask_symmetry():
    re = np.array(masks.Z11_RE)
    im = np.array(masks.Z11_IM)
    z20 = np.array(masks.Z20)
    assert (re == -re[:, ::-1]).all()
    assert (re == re[::-1, :]).all()
    assert (im == re.T).all()
    for transformed in (z20[::-1, :], z20[:, ::-1], z20.T):
        assert (z20 == transformed).all()
    assert re.sum() == 0 and im.sum() == 0 and z20.sum() == 0


def test_mask_quantization():
    exact = masks.exact_masks()
    for quantized, real in zip((masks.Z11_RE, masks.Z11_IM, masks.Z20), exact):
        for row in range(7):
            for column in range(7):
                scaled = real[row][column] * 16384
                rounded = math.copysign(math.floor(abs(scaled) + 0.5), scaled)
                if quantized is masks.Z20 and row == column == 3:
                    assert quantized[row][column] == rounded - masks.z20_residue()
                else:
                    assert quantized[row][column] == rounded
                assert -32768 <= quantized[row][column] <= 32767
    # far enough from every tie that the integration error cannot move a code
    assert masks.quantization_margin() > 1e-3
    assert masks.z20_residue() == -2
    assert masks.Z20[3][3] == -1240


def test_mask_integrals_against_sampling():
    """Midpoint sampling of three pixels, one clipped by the circle, agrees to 1e-6."""
    samples = 2000
    offsets = (np.arange(samples) + 0.5) / samples - 0.5
    for column, row in ((1, 0), (3, 2), (2, 2)):
        x, y = np.meshgrid((column + offsets) / 3.5, (row + offsets) / 3.5)
        inside = x * x + y * y <= 1.0
        area = 1.0 / (3.5 * 3.5 * samples * samples)
        re = 2.0 / math.pi * float((x * inside).sum()) * area
        z20 = 3.0 / math.pi * float(((2 * x * x + 2 * y * y - 1) * inside).sum()) * area
        exact = masks.exact_masks()
        assert abs(exact[0][row + 3][column + 3] - re) < 1e-6
        assert abs(exact[2][row + 3][column + 3] - z20) < 1e-6


def test_masks_package_is_fresh():
    for name, text in lane.PACKAGES.items():
        assert (ROOT / "rtl" / name).read_text() == text(), f"{name} differs from a fresh generation"


# ROUNDING

@pytest.mark.parametrize("value, shift, result", [
    (3, 1, 2), (-3, 1, -2), (1, 1, 1), (-1, 1, -1), (5, 2, 1), (-5, 2, -1),
    (6, 2, 2), (-6, 2, -2), (7, 2, 2), (-7, 2, -2), (0, 4, 0), (8, 4, 1), (-8, 4, -1), (7, 4, 0), (-7, 4, 0),
])
def test_rounding_cases(value, shift, result):
    assert round_shift(value, shift) == result
    assert lane.shift_round(value, shift) == result


def test_shift_rounding_matches_the_helper():
    for shift in range(0, 8):
        for value in range(-700, 700):
            assert lane.shift_round(value, shift) == round_shift(value, shift)


# WIDTHS

def _extreme_windows():
    windows = []
    for k in range(64):
        angle = 2 * math.pi * k / 64
        windows.append([[4095 if (c - 3) * math.cos(angle) + (r - 3) * math.sin(angle) > 0 else 0
                         for c in range(7)] for r in range(7)])
    for sign in (1, -1):
        windows.append([[4095 if sign * masks.Z20[r][c] > 0 else 0 for c in range(7)] for r in range(7)])
    return windows


def test_widths_hold_for_extreme_windows():
    for window in _extreme_windows():
        moment = lane.moments(window)
        assert abs(moment.z11_re) < 1 << 15 and abs(moment.z11_im) < 1 << 15
        assert abs(moment.z20) < 1 << 16
        x, _, _ = lane.vectoring(abs(moment.z11_re) << lane.GUARD, abs(moment.z11_im) << lane.GUARD)
        assert 0 <= x < 1 << 19
        result = lane.solve(moment)
        assert 0 <= result.magnitude < 1 << 19


def test_step_product_widths():
    """The slope and step products fit the 25 and 34 bits that the RTL gives them."""
    assert max(lane.STEP_SLOPE) * 127 < 1 << 25
    largest_magnitude = 330936 + 64                # bound of m with the rounding of x
    scaled = (largest_magnitude + 4) >> 3
    assert scaled < 1 << 16
    assert scaled * (lane.STEP_TABLE[-1]) < 1 << 34
    assert all(lane.STEP_TABLE[i] + lane.STEP_SLOPE[i] <= lane.STEP_TABLE[-1] for i in range(63))


# SPECIAL CASES

def test_zero_vector():
    for z20 in (0, 250, -250):
        result = lane.solve(lane.Moments(0, 0, z20))
        assert (result.angle, result.step, result.dx, result.dy) == (0, 0, 0, 0)
    assert lane.lane([[1234] * 7 for _ in range(7)]) == (0, 0, 0, 0)


def test_distance_clamped_at_one():
    far = lane.solve(lane.Moments(200, 0, 5000))
    assert far.distance == 8192 and far.dx == lane.OFFSET_LIMIT and abs(far.dy) <= 1
    near = lane.solve(lane.Moments(-200, 0, -5000))
    assert near.distance == -8192 and near.dx == lane.OFFSET_LIMIT and near.angle == 2048
    # |l| of exactly one, and the step height table held at 63/64
    assert lane.divide(1000, 1000) == 8192
    assert lane.divide(999, 1000) == 8184
    assert lane.step_height(far.magnitude, far.distance) == lane.step_height(far.magnitude, 8064)
    assert lane.solve(lane.Moments(2000, 0, 50000)).step == 1023


def test_angle_convention():
    """The angle points from dark to bright, x right and y down."""
    right = lane.edge_window(0.0, 0.0, 200, 1000)
    below = lane.edge_window(math.pi / 2, 0.0, 200, 1000)
    left = lane.edge_window(math.pi, 0.0, 200, 1000)
    assert lane.lane(right)[0] == 0
    assert lane.lane(below)[0] == 1024
    assert lane.lane(left)[0] == 2048


# ACCURACY ON IDEAL STEP EDGES

BANDS = [
    # |distance| range, position error, angle error (degrees), step error range
    ((0.0, 1.0), 0.08, 0.45, (-0.065, 0.005)),
    ((1.0, 1.75), 0.15, 1.0, (-0.11, 0.005)),
    ((1.75, 2.5), 0.30, 1.4, (-0.30, 0.005)),
]


def _accuracy(count=4000, seed=11):
    generator = random.Random(seed)
    worst = {band[0]: [0.0, 0.0, 0.0, 0.0] for band in BANDS}
    for _ in range(count):
        angle = generator.uniform(0, 2 * math.pi)
        distance = generator.uniform(-2.5, 2.5)
        step = generator.uniform(100, 3000)
        result = lane.solve(lane.moments(lane.edge_window(angle, distance, 200, step)))
        position = math.hypot(result.dx / 1024 - distance * math.cos(angle),
                              result.dy / 1024 - distance * math.sin(angle))
        turn = result.angle * 2 * math.pi / 4096 - angle
        angle_error = abs((turn + math.pi) % (2 * math.pi) - math.pi) * 180 / math.pi
        step_error = (4 * result.step - step) / step
        for band in BANDS:
            low, high = band[0]
            if low <= abs(distance) <= high:
                figures = worst[band[0]]
                figures[0] = max(figures[0], position)
                figures[1] = max(figures[1], angle_error)
                figures[2] = min(figures[2], step_error)
                figures[3] = max(figures[3], step_error)
    return worst


def test_accuracy_on_step_edges():
    worst = _accuracy()
    for band, position, angle, (step_low, step_high) in BANDS:
        figures = worst[band]
        assert figures[0] <= position, (band, figures)
        assert figures[1] <= angle, (band, figures)
        assert step_low <= figures[2] and figures[3] <= step_high, (band, figures)
