Edge solver
===========

The edge solver (``zel_edge_solver``) turns the three moment sums of a
candidate into the edge's angle, step height and sub-pixel offset. It
follows the step-edge model of Ghosal and Mehrotra (Orthogonal moment
operators for subpixel edge detection, Pattern Recognition 26(2), 1993). An
ideal edge of height k at signed distance l from the centre, along the
direction phi, gives Z11 = \|Z11\| e\ :sup:`i phi` and Z20 proportional to
l \|Z11\|. Our masks carry the factor (n + 1)/pi (Moment lane, Masks),
which the paper's moments do not, so in our units:

- l = 2 Z20 / (3 \|Z11\|) = Z20 / m, with m = 1.5 \|Z11\|
- k = (3 pi / 4) \|Z11\| (1 - l\ :sup:`2`)\ :sup:`-3/2` = (pi / 2) m
  (1 - l\ :sup:`2`)\ :sup:`-3/2`
- the edge lies at 3.5 l (cos phi, sin phi) pixels from the centre

The solver runs in integer steps, each rounded to nearest with ties away from
zero at the widths below. The model (``solve()`` in the lane module of the
model) is written in the same steps and matches the RTL bit for bit. The
constants come from ``zel_solver_pkg``, which the model generates.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - port
     - dir
     - function
   * - ``clk``, ``rst_n``, ``cg_test``
     - in
     - as in the moment lane
   * - ``in_valid``, ``in_z11_re``, ``in_z11_im``, ``in_z20``
     - in
     - the moment lane's outputs, Q16.4
   * - ``out_valid``
     - out
     - ``in_valid`` delayed by 21 cycles
   * - ``angle[11:0]``
     - out
     - U12.0, full circle, 0 points right (+x), 1,024 down (+y)
   * - ``step[9:0]``
     - out
     - U10.0, step height in units of 4 grey levels, saturated at 1,023
   * - ``dx[13:0]``, ``dy[13:0]``
     - out
     - Q4.10, sub-pixel offset of the edge from the candidate, within
       +-3.5 pixels

The lane (``zel_lane``) has the same outputs, exactly 24 cycles after its
input window (3 in the moment lane, 21 in the solver). Every output comes
from a register.

Arithmetic
----------

Below, rs(v, s) is the arithmetic shift right that rounds half away from
zero, (v + 2\ :sup:`s-1` - sign(v)) >>> s, where sign(v) is 1 for negative v
and 0 otherwise, and rs(v, 0) = v.

**Fold.** The vector is folded into the first quadrant:
x\ :sub:`0` = \|Re Z11\| x 2\ :sup:`3` and y\ :sub:`0` = \|Im Z11\| x
2\ :sup:`3`, in units of 2\ :sup:`-7`. The three guard bits hold the
rounding errors of the micro-rotations. The signs of Re Z11, Im Z11 and Z20
travel with the candidate.

**Vectoring.** Fourteen iterations, i = 0 to 13. With d\ :sub:`i` = 1 when
y\ :sub:`i` >= 0:

- d\ :sub:`i` = 1: x += rs(y, i), y -= rs(x, i)
- d\ :sub:`i` = 0: x -= rs(y, i), y += rs(x, i)

Both right-hand sides use the values before the iteration. Because the
folded y\ :sub:`0` is never negative, d\ :sub:`0` is always 1. x and y are
20 bits signed. From the largest \|Z11\| (Moment lane, Moment sums) and the
CORDIC gain K = 1.646760, x stays below 363,314 < 2\ :sup:`19`, and x is
never negative. The decisions d\ :sub:`0` to d\ :sub:`13` are kept.

**Angle.** The folded angle is the sum of d-signed arctangents,
z = sum of (d\ :sub:`i` ? +A\ :sub:`i` : -A\ :sub:`i`), with
A\ :sub:`i` = round(atan(2\ :sup:`-i`) 2\ :sup:`18` / 2 pi) on a full circle
of 2\ :sup:`18`:

.. list-table::
   :header-rows: 1

   * - i
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
   * - A\ :sub:`i`
     - 32768
     - 19344
     - 10221
     - 5188
     - 2604
     - 1303
     - 652
     - 326
     - 163
     - 81
     - 41
     - 20
     - 10
     - 5

It is unfolded modulo 2\ :sup:`18`: z becomes 2\ :sup:`17` - z when
Re Z11 < 0, and then -z when Im Z11 < 0. The output is
``angle`` = ((z + 32) >> 6) mod 4,096, so rounding is half up on the
non-negative full-circle value. The RTL forms the same value as one sum, with
the arctangents' signs flipped when exactly one component is negative and
2\ :sup:`17` added when Re Z11 < 0.

**Magnitude.** m = (x\ :sub:`14` x 59,695 + 2\ :sup:`15`) >> 16, in units of
2\ :sup:`-7`. The constant is round(1.5 / K x 2\ :sup:`16`), so it removes
the CORDIC gain and applies the factor 1.5 of l = Z20 / m in one multiply.
m < 2\ :sup:`19`.

**Distance.** With N = \|Z20\| x 2\ :sup:`3` (units of 2\ :sup:`-7`, below
2\ :sup:`19`) and D = m:

- D = 0: \|l\| = 0
- otherwise N >= D: \|l\| = 8,192 (clamped to one)
- otherwise, restoring division for q = floor(N x 2\ :sup:`14` / D), one
  quotient bit per iteration from the most significant, and
  \|l\| = (q + 1) >> 1, which is N x 2\ :sup:`13` / D rounded half up.

l takes the sign of Z20 and is Q2.13 (15 bits, -8,192 to 8,192).

**Sub-pixel offset.** The offset needs 3.5 cos phi and 3.5 sin phi. We
rotate the vector (34,822, 0), that is round(3.5 / K x 2\ :sup:`14`), by the
recorded decisions, with the same rounded shifts:

- d\ :sub:`i` = 1: x -= rs(y, i), y += rs(x, i)
- d\ :sub:`i` = 0: x += rs(y, i), y -= rs(x, i)

This gives c and s, Q3.14 in 17 bits (below 3.51 in magnitude), which are
negated with Re Z11 and Im Z11 respectively. Then
dx = clamp(rs(l c, 17), -3,584, 3,584) and dy likewise, in Q4.10. We chose
this over dividing Re Z11 and Im Z11 by \|Z11\| because it reuses the
vectoring's decisions: it needs no multiplier and no second divider, runs
beside the division, and its error is bounded by the final CORDIC residual
of atan(2\ :sup:`-13`), 0.007 degrees.

**Step height.** The factor (pi / 8)(1 - l\ :sup:`2`)\ :sup:`-3/2`, which
gives k / 4 per unit of m, comes from a table of 64 entries T at
\|l\| = j / 64 (U7.12, ``STEP_TABLE``) with linear interpolation:

- u = min(\|l\|, 8,064), so the table holds its value at \|l\| = 63/64
- j = u >> 7, f = u mod 128
- g = T[j] + ((T[j+1] - T[j]) f + 64) >> 7
- m' = (m + 4) >> 3, m in units of 2\ :sup:`-4` (16 bits)
- ``step`` = min((m' g + 2\ :sup:`15`) >> 16, 1,023)

T[0] is 1,608 and T[63] is 294,615. The interpolated factor is within 0.13%
of the exact one for \|l\| <= 5/7 (edges up to 2.5 pixels away), within
1.1% up to \|l\| = 0.9, and within 24% in the last segment below 63/64.

Special cases
-------------

- Zero vector (Re Z11 = Im Z11 = 0). Then x\ :sub:`14` = 0 and m = 0, the
  angle is forced to 0, and l, dx, dy and the step are 0. For any other
  vector x\ :sub:`14` >= 8 and m >= 7, so m = 0 exactly when the vector is
  zero.
- \|l\| >= 1 (N >= D). l is clamped to +-1, the offset is 3.5 pixels along
  the angle, and the step height uses the table's value at 63/64, so it is
  a lower bound of the model's k there. Such candidates are not step edges
  inside the circle; they are kept and passed on as computed.
- \|l\| between 63/64 and 1 uses the same table value.
- dx and dy are clamped to +-3.5 pixels, which only the rounding errors of
  c and s can exceed.

Pipeline
--------

Every stage is one ``clk_pix`` cycle. Each stage's data registers sit behind
a clock gate opened by the valid bit entering it; the data registers have no
reset and the valid bits take ``rst_n``. Cycles are counted from the solver's
input.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - cycle
     - work, registered at its end
   * - 1
     - fold: magnitudes of Re Z11 and Im Z11 (15 bits) and Z20 (16 bits),
       three signs
   * - 2
     - vectoring iterations 0 to 2; while the guard bits are still zero
       these are short, and no register holds a constant bit
   * - 3 to 8
     - vectoring, two iterations per cycle (the last cycle one)
   * - 9
     - magnitude multiply, angle sum and unfold
   * - 10 to 16
     - division, two quotient bits per cycle, with the clamp and zero tests
       in cycle 10; beside it the rotation: the decisions wait in cycle 10,
       iterations 0 to 4 in cycle 11 (from a constant vector they reduce to
       a small multiplexer), then two per cycle
   * - 17
     - l rounded, clamped and signed, table index, c and s unfolded, m'
   * - 18
     - offset products l c and l s, slope read and multiplied by f
   * - 19
     - offsets rounded and clamped, table read and step factor
       interpolated
   * - 20
     - step product m' g
   * - 21
     - step rounded and saturated; outputs

Accuracy
--------

The solver's own arithmetic, measured against floating point from the same
integer moments (20,000 random vectors and distances per row), is:

.. list-table::
   :header-rows: 1

   * - \|Z11\| (Q16.4 units)
     - angle (codes)
     - l (LSB of 2\ :sup:`-13`)
     - offset (LSB of 2\ :sup:`-10`)
     - m (relative)
   * - 200 to 1,000
     - 0.99
     - 4.7
     - 2.9
     - 7.5e-4
   * - 1,000 to 27,000
     - 0.62
     - 1.2
     - 1.1
     - 1.9e-4

An edge of 100 grey levels 2.5 pixels away has \|Z11\| of about 230, so
these errors are small beside the masks' own. Below \|Z11\| = 200 the three
guard bits limit the angle to about 3 codes.

On ideal step edges rendered by exact pixel-area coverage (base 200, step
100 to 3,000, angle over the full circle, distance up to 2.5 pixels, 20,000
edges), the lane gives:

.. list-table::
   :header-rows: 1

   * - \|distance\| (pixels)
     - position error, max (pixels)
     - angle error, max (degrees)
     - step height error
   * - 0 to 1.0
     - 0.072
     - 0.42
     - -5.8% to +0.1%
   * - 1.0 to 1.75
     - 0.137
     - 0.95
     - -10.1% to 0%
   * - 1.75 to 2.5
     - 0.284
     - 1.28
     - -27.7% to 0%

These errors come from the 7 x 7 pixel masks, not from the arithmetic. The
masks integrate the basis over whole pixels while the edge cuts pixels at
other positions, and the error grows as the edge moves toward the circle.
The position is within 0.1 pixel only up to about 1.25 pixels from the
centre, and the angle within 1 degree up to about 2 pixels. Because the
gradient stage places candidates at the edge's largest gradient, most real
candidates lie within a pixel of the edge, where the error is below
0.075 pixel.

Verification
------------

The model tests cover the rounding helper's ties on both signs, the rounded
shift against the helper over a range, the widths on extreme windows, the
zero vector, \|l\| of one and above, the angle convention, and the accuracy
table above (with bounds slightly above the figures shown). The RTL unit test
streams 3,173 windows (flat, all 0 and all 4,095, single-pixel spikes on
three backgrounds at all 49 positions, half-planes in 16 directions, the Z20
extremes, checkerboards and stripes, 1,500 random step edges, 1,200 random
and 300 nearly flat windows) through ``zel_lane`` back to back, with about
5% idle cycles between them, and compares every output bit and the exact
output cycle with the model. A second run with one expected value changed
must report exactly one mismatch.
