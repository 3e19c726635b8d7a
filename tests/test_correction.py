import re
from pathlib import Path
import random

import pytest

from model.zel.correction import (
    FIRST_SLOT,
    INITIAL_COLUMNS,
    LAST_SLOT,
    LOAD_PHASE,
    NODE_COLUMNS,
    NODES,
    WINDOW_COLUMNS,
    WINDOW_ROWS,
    X_LIMIT,
    Y_LIMIT,
    GridError,
    cell_and_weight,
    column_load_slot,
    columns_needed,
    correct,
    grid_word,
    interpolate,
    lerp,
    node_address,
    node_offsets,
    rows_needed,
    window_row_base,
    window_slot,
)

PIXEL = 1 << 10          # one pixel in Q.10
PACKAGE = (Path(__file__).resolve().parents[1] / "rtl" / "zel_pkg.sv").read_text()
TIMING_LAG = int(re.search(r"LAT_LANE\s*=\s*(\d+)", PACKAGE).group(1)) + 1   # early-tag slot to node selection
LOAD_FIRST = 4           # cycles from a load trigger to its first node in the window
LOAD_LAST = 3 + 2 * 3    # cycles from the initial trigger to its last node (six reads)


def flat(x_offset=0, y_offset=0):
    return [(x_offset, y_offset)] * NODES


def only_cell(cx, cy, nodes):
    """A grid with the four nodes of one cell written and every other node left None."""
    grid = [None] * NODES
    for (column, row), node in zip(((cx, cy), (cx + 1, cy), (cx, cy + 1), (cx + 1, cy + 1)), nodes):
        grid[node_address(column, row)] = node
    return grid


def pixels(value):
    return round(value * PIXEL)


def nearest(value):
    """A positive value rounded to nearest, ties up."""
    return int(value + 0.5)


# CELL CLAMP AND SATURATION AT THE FOUR EDGES

def test_left_edge_does_not_wrap_to_marker():
    # x = 3.20 with a -3.23 pixel offset would give -1/32, the marker code 0x1FFFF
    grid = only_cell(0, 1, [(pixels(-3.23), 0)] * 4)
    x_out, y_out = correct(3, 100, pixels(0.2), 0, grid)
    assert x_out == 0
    assert y_out == 100 << 5
    assert x_out >> 16 == 0


def test_left_edge_negative_position_uses_cell_zero():
    # xs = -0.5 must not read cell -1, which would be node 32 of the row above
    grid = only_cell(0, 3, [(pixels(-20), 0), (pixels(10), 0), (pixels(-20), 0), (pixels(10), 0)])
    x_out, _ = correct(3, 200, -pixels(3.5), 0, grid)
    assert x_out == 0
    cx, u = cell_and_weight((3 << 10) - pixels(3.5), 31)
    assert cx == 0
    assert u < 0


def test_right_edge_saturates():
    grid = only_cell(31, 10, [(pixels(31.9), 0)] * 4)
    x_out, _ = correct(2044, 700, pixels(3.5), 0, grid)
    assert x_out == X_LIMIT
    assert x_out >> 16 == 0


def test_right_edge_extrapolates_from_last_cell():
    # xs = 2047.5 lies in cell 31 with u = 63.5 / 64, and nodes column 32 stays in use
    grid = only_cell(31, 5, [(0, 0), (pixels(-8), 0), (0, 0), (pixels(-8), 0)])
    x_out, _ = correct(2044, 320, pixels(3.5), 0, grid)
    offset = -8 * 63.5 / 64
    assert x_out == nearest((2047.5 + offset) * 32)


def test_top_edge_saturates():
    grid = only_cell(4, 0, [(0, pixels(-5))] * 4)
    _, y_out = correct(300, 3, 0, -pixels(3.5), grid)
    assert y_out == 0


def test_top_edge_negative_position_uses_row_zero():
    grid = only_cell(4, 0, [(0, pixels(4))] * 4)
    _, y_out = correct(300, 3, 0, -pixels(3.5), grid)
    assert y_out == nearest((-0.5 + 4) * 32)


def test_bottom_edge_saturates():
    grid = only_cell(20, 23, [(0, pixels(30))] * 4)
    _, y_out = correct(1300, 1532, 0, pixels(3.5), grid)
    assert y_out == Y_LIMIT


def test_bottom_edge_cell_clamped_to_row_23():
    grid = only_cell(20, 23, [(0, 0), (0, 0), (0, pixels(-2)), (0, pixels(-2))])
    _, y_out = correct(1300, 1532, 0, pixels(3.5), grid)
    v = (1535.5 - 1472) / 64
    assert y_out == nearest((1535.5 - 2 * v) * 32)


@pytest.mark.parametrize("x, dx", [(3, -8192), (2044, 8191), (1000, 0)])
@pytest.mark.parametrize("offset", [-32768, 32767])
def test_x_never_sets_marker_bit(x, dx, offset):
    x_out, y_out = correct(x, 700, dx, 0, flat(offset, offset))
    assert 0 <= x_out <= X_LIMIT
    assert 0 <= y_out <= Y_LIMIT
    assert x_out >> 16 == 0


def test_weights_at_full_offset_range():
    _, u = cell_and_weight((2047 << 10) + 8191, 31)
    assert u == (2047 << 10) + 8191 - (31 << 16)
    assert u < (2 << 16) - 1
    _, u = cell_and_weight(-8192, 31)
    assert u == -8192


# INTERPOLATION AT NODES AND CELL CENTRES

@pytest.mark.parametrize("column, row", [(0, 0), (5, 7), (31, 23), (32, 24), (16, 24), (32, 3)])
def test_node_point_takes_node_value(column, row):
    rng = random.Random(column * 100 + row)
    grid = [(rng.randrange(-4096, 4096), rng.randrange(-4096, 4096)) for _ in range(NODES)]
    x = min(64 * column, 2047)
    y = min(64 * row, 1535)
    dx = 64 * column * PIXEL - (x << 10)
    dy = 64 * row * PIXEL - (y << 10)
    assert abs(dx) <= 8191 and abs(dy) <= 8191
    x_offset, y_offset = grid[node_address(column, row)]
    x_out, y_out = correct(x, y, dx, dy, grid)
    assert x_out == min(X_LIMIT, max(0, ((64 * column * PIXEL + x_offset) + 16) >> 5))
    assert y_out == min(Y_LIMIT, max(0, ((64 * row * PIXEL + y_offset) + 16) >> 5))


def test_cell_centre_is_mean_of_four_nodes():
    nodes = [(1024, -2048), (3072, 0), (-1024, 2048), (5120, 4096)]
    grid = only_cell(10, 6, nodes)
    x_out, y_out = correct(64 * 10 + 32, 64 * 6 + 32, 0, 0, grid)
    mean_x = sum(n[0] for n in nodes) / 4 / PIXEL
    mean_y = sum(n[1] for n in nodes) / 4 / PIXEL
    assert x_out == nearest((672 + mean_x) * 32)
    assert y_out == nearest((416 + mean_y) * 32)


def test_interpolation_is_linear_along_an_edge():
    grid = only_cell(3, 2, [(0, 0), (pixels(8), 0), (0, 0), (pixels(8), 0)])
    for step in range(0, 64, 4):
        x_out, _ = correct(192 + step, 150, 0, 0, grid)
        assert x_out == (192 + step) * 32 + step * 4


def test_missing_node_raises():
    grid = only_cell(3, 2, [(0, 0)] * 4)
    with pytest.raises(GridError):
        correct(192 + 64, 150, 0, 0, grid)


def test_out_of_range_inputs_raise():
    with pytest.raises(ValueError):
        correct(2048, 10, 0, 0, flat())
    with pytest.raises(ValueError):
        correct(10, 1536, 0, 0, flat())
    with pytest.raises(ValueError):
        correct(10, 10, 8192, 0, flat())


# ROUNDING TIES

def test_first_lerp_tie_goes_away_from_zero():
    # u = 1/8 cell and a one-code difference give exactly half a Q.12 code
    assert lerp(0, 1 << 2, 1 << 13, 16) == 1
    assert lerp(0, 1 << 2, (1 << 13) - 1, 16) == 0
    assert lerp(0, 1, 1 << 15, 16) == 1
    assert lerp(0, -1, 1 << 15, 16) == -1
    assert lerp(4, 3, 1 << 15, 16) == 3


def test_second_lerp_tie_goes_away_from_zero():
    # a = 1 and b = 0 in Q.12 at v = 1/2 give -1/2 code, which rounds to -1
    assert interpolate(0, 1, 0, 0, 1 << 13, 1 << 15) == 0
    assert interpolate(0, -1, 0, 0, 1 << 13, 1 << 15) == 0
    assert interpolate(0, 1, 0, 0, 1 << 13, 0) == 1
    assert interpolate(0, -1, 0, 0, 1 << 13, 0) == -1


def test_final_rounding_tie():
    # 1/64 pixel is half a U12.5 code
    assert correct(100, 100, 16, 0, flat())[0] == 3201
    assert correct(100, 100, 15, 0, flat())[0] == 3200
    assert correct(100, 100, -16, 0, flat())[0] == 3200
    assert correct(100, 100, -17, 0, flat())[0] == 3199


def test_grid_word_round_trip():
    for node in [(0, 0), (-1, 1), (-32768, 32767), (1234, -4321)]:
        word = grid_word(*node)
        assert 0 <= word < 1 << 32
        assert node_offsets(word) == node
    assert grid_word(1, -1) == 0xFFFF0001


def test_random_against_float_reference():
    rng = random.Random(5)
    grid = [(rng.randrange(-8192, 8192), rng.randrange(-8192, 8192)) for _ in range(NODES)]
    for _ in range(2000):
        x = rng.randrange(3, 2045)
        y = rng.randrange(3, 1533)
        dx = rng.randrange(-3584, 3585)
        dy = rng.randrange(-3584, 3585)
        xs = x + dx / PIXEL
        ys = y + dy / PIXEL
        cx = min(31, max(0, int(xs // 64)))
        cy = min(23, max(0, int(ys // 64)))
        u = (xs - 64 * cx) / 64
        v = (ys - 64 * cy) / 64
        reference = []
        for axis, position in ((0, xs), (1, ys)):
            n = [grid[node_address(cx + i, cy + j)][axis] / PIXEL for j in (0, 1) for i in (0, 1)]
            offset = (1 - v) * ((1 - u) * n[0] + u * n[1]) + v * ((1 - u) * n[2] + u * n[3])
            reference.append((position + offset) * 32)
        x_out, y_out = correct(x, y, dx, dy, grid)
        assert abs(x_out - min(X_LIMIT, max(0, reference[0]))) <= 0.51 + 0.02
        assert abs(y_out - min(Y_LIMIT, max(0, reference[1]))) <= 0.51 + 0.02


# NODE WINDOW SCHEDULE

def window_misses(columns, phase, initial=INITIAL_COLUMNS):
    """Slots whose node columns are not in the window when they are selected."""
    def load_slot(column):
        if column < initial:
            return FIRST_SLOT
        return 32 * (column - initial) + phase

    misses = []
    for k in range(FIRST_SLOT, LAST_SLOT + 1):
        read_time = k + TIMING_LAG
        for column in columns_needed(k):
            ready = load_slot(column) + (LOAD_LAST if column < initial else LOAD_FIRST + 2)
            overwritten = load_slot(column + columns) + LOAD_FIRST if column + columns <= 32 else None
            if ready > read_time or (overwritten is not None and overwritten <= read_time):
                misses.append((k, column))
    return misses


def test_window_rows_cover_every_centre_row():
    for y in range(3, 1533):
        base = window_row_base(y)
        assert set(rows_needed(y)) <= set(range(base, base + WINDOW_ROWS))
        assert base + WINDOW_ROWS - 1 <= 24


def test_window_columns_cover_every_slot():
    assert column_load_slot(0) == FIRST_SLOT
    assert column_load_slot(32) <= LAST_SLOT
    assert window_misses(WINDOW_COLUMNS, LOAD_PHASE) == []
    for k in range(FIRST_SLOT, LAST_SLOT + 1):
        assert len(columns_needed(k)) <= 3
        slots = [window_slot(column) for column in columns_needed(k)]
        assert len(set(slots)) == len(slots)


def test_window_check_finds_short_window():
    assert window_misses(3, LOAD_PHASE) != []
    assert window_misses(WINDOW_COLUMNS, LOAD_PHASE + 40) != []
    assert window_misses(WINDOW_COLUMNS, LOAD_PHASE - 60) != []


def test_last_column_loads_early_in_the_row():
    # The last refill read of a row lands 50 early-tag slots before the row's last slot.
    last = column_load_slot(NODE_COLUMNS - 1) + LOAD_FIRST + 2
    assert LAST_SLOT - last >= 40
