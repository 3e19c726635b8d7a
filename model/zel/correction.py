"""Grid correction: bilinear interpolation of the calibration offsets and the node window schedule."""

from .formats import clamp, round_shift, to_signed, to_unsigned

# GRID
NODE_COLUMNS = 33
NODE_ROWS = 25
NODES = NODE_COLUMNS * NODE_ROWS
NODE_PITCH_BITS = 6      # nodes every 64 pixels
LAST_CELL_COLUMN = 31
LAST_CELL_ROW = 23

# FORMATS
OFFSET_FRACTION = 10     # dx, dy in Q4.10 and node offsets in Q6.10
OFFSET_BITS = 14
NODE_BITS = 16
WEIGHT_FRACTION = 16     # u, v in Q2.16 cell units
INTERP_FRACTION = 12     # a, b and the interpolated offset in Q8.12
POSITION_FRACTION = 5    # corrected position in U12.5
X_LIMIT = (2048 << POSITION_FRACTION) - 1
Y_LIMIT = (1536 << POSITION_FRACTION) - 1

# NODE WINDOW
WINDOW_COLUMNS = 5
WINDOW_ROWS = 3
FIRST_SLOT = 1
LAST_SLOT = 1022
INITIAL_COLUMNS = 2      # loaded at the row's first slot of the early tag
LOAD_PHASE = 12          # column c >= 2 loads when the early tag shows k = 32 (c - 2) + 12


class GridError(ValueError):
    """A node that the correction needs was never written."""


def grid_word(x_offset, y_offset):
    """The 32-bit GRID word {y offset, x offset} of one node."""
    return (to_unsigned(y_offset, NODE_BITS) << NODE_BITS) | to_unsigned(x_offset, NODE_BITS)


def node_offsets(word):
    """The (x offset, y offset) pair held in a 32-bit GRID word."""
    return to_signed(word, NODE_BITS), to_signed(word >> NODE_BITS, NODE_BITS)


def node_address(column, row):
    return NODE_COLUMNS * row + column


def cell_and_weight(position, last_cell):
    """Cell index and Q2.16 weight of a Q.10 position along one axis.

    The cell is clamped, so a position past the outer nodes extrapolates from
    the border cell with a weight slightly below 0 or above 1.
    """
    shift = WEIGHT_FRACTION
    cell = clamp(position >> shift, 0, last_cell)
    weight = position - (cell << shift)
    return cell, weight


def lerp(low, high, weight, shift):
    """low + weight * (high - low), with the product rounded by `shift` bits."""
    return low + round_shift(weight * (high - low), shift)


def interpolate(n00, n10, n01, n11, u, v):
    """Bilinear offset in Q.12 from four Q6.10 node offsets and Q2.16 weights."""
    extend = INTERP_FRACTION - OFFSET_FRACTION
    a = lerp(n00 << extend, n10 << extend, u, WEIGHT_FRACTION)
    b = lerp(n01 << extend, n11 << extend, u, WEIGHT_FRACTION)
    return lerp(a, b, v, WEIGHT_FRACTION)


def check_range(name, value, low, high):
    if not low <= value <= high:
        raise ValueError(f"{name} = {value} outside {low}..{high}")


def correct(x, y, dx, dy, grid):
    """Corrected position (X, Y) as U12.5 integers.

    x and y are the candidate's pixel, dx and dy its Q4.10 sub-pixel offset,
    grid the 825 (x offset, y offset) pairs in Q6.10, node (i, j) at 33 j + i.
    """
    check_range("x", x, 0, 2047)
    check_range("y", y, 0, 1535)
    check_range("dx", dx, -(1 << (OFFSET_BITS - 1)), (1 << (OFFSET_BITS - 1)) - 1)
    check_range("dy", dy, -(1 << (OFFSET_BITS - 1)), (1 << (OFFSET_BITS - 1)) - 1)
    if len(grid) != NODES:
        raise ValueError(f"grid holds {len(grid)} nodes, not {NODES}")

    # Uncorrected position, Q13.10
    xs = (x << OFFSET_FRACTION) + dx
    ys = (y << OFFSET_FRACTION) + dy

    # Cell and weights
    cx, u = cell_and_weight(xs, LAST_CELL_COLUMN)
    cy, v = cell_and_weight(ys, LAST_CELL_ROW)

    # Four nodes
    corners = []
    for column, row in ((cx, cy), (cx + 1, cy), (cx, cy + 1), (cx + 1, cy + 1)):
        node = grid[node_address(column, row)]
        if node is None:
            raise GridError(f"grid node ({column}, {row}) was never written")
        corners.append(node)

    # Offsets and corrected position
    shift = INTERP_FRACTION - POSITION_FRACTION
    extend = INTERP_FRACTION - OFFSET_FRACTION
    x_offset = interpolate(*(node[0] for node in corners), u, v)
    y_offset = interpolate(*(node[1] for node in corners), u, v)
    x_out = round_shift((xs << extend) + x_offset, shift)
    y_out = round_shift((ys << extend) + y_offset, shift)
    return clamp(x_out, 0, X_LIMIT), clamp(y_out, 0, Y_LIMIT)


# NODE WINDOW SCHEDULE

def window_row_base(y):
    """First of the three node rows that the window holds for centre row y."""
    return clamp((y - 8) >> NODE_PITCH_BITS, 0, LAST_CELL_ROW - 1)


def column_load_slot(column):
    """Early-tag slot at which node column `column` is loaded into the window."""
    if column < INITIAL_COLUMNS:
        return FIRST_SLOT
    return 32 * (column - INITIAL_COLUMNS) + LOAD_PHASE


def window_slot(column):
    """Window register column that holds node column `column`."""
    return column % WINDOW_COLUMNS


def columns_needed(k):
    """Node columns that slot k may use, over the whole Q4.10 range of dx."""
    xs_low = ((2 * k) << OFFSET_FRACTION) - (1 << (OFFSET_BITS - 1))
    xs_high = ((2 * k + 1) << OFFSET_FRACTION) + (1 << (OFFSET_BITS - 1)) - 1
    first = cell_and_weight(xs_low, LAST_CELL_COLUMN)[0]
    last = cell_and_weight(xs_high, LAST_CELL_COLUMN)[0] + 1
    return range(first, last + 1)


def rows_needed(y):
    """Node rows that centre row y may use, over the whole Q4.10 range of dy."""
    ys_low = (y << OFFSET_FRACTION) - (1 << (OFFSET_BITS - 1))
    ys_high = (y << OFFSET_FRACTION) + (1 << (OFFSET_BITS - 1)) - 1
    first = cell_and_weight(ys_low, LAST_CELL_ROW)[0]
    last = cell_and_weight(ys_high, LAST_CELL_ROW)[0] + 1
    return range(first, last + 1)
