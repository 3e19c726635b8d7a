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

T[0] is 1,608 and T[63] is 294,615. The linear interpolation of this convex
factor errs upward, least near the centre and most in the last segment (see
Accuracy).

The widths and rounding points of every step, in the order of the text:

.. list-table:: Solver widths
   :header-rows: 1
   :widths: 26 20 54

   * - value
     - format
     - rounding or saturation
   * - \|Re Z11\|, \|Im Z11\|
     - U15.4
     - exact
   * - \|Z20\|
     - U16.4
     - exact
   * - vectoring x and y
     - Q13.7 (20 bits)
     - each shifted term rs(v, i)
   * - A\ :sub:`i` and the angle sum z
     - 18 bits, modulo 2\ :sup:`18`
     - A\ :sub:`i` to nearest when generated, the sum exact
   * - ``angle``
     - U12.0
     - (z + 32) >> 6, half up, modulo 4,096
   * - x\ :sub:`14` x 59,695
     - U35.0
     - (p + 2\ :sup:`15`) >> 16, half up
   * - m
     - U12.7 (19 bits)
     - from the product
   * - N
     - U12.7 (19 bits)
     - exact
   * - q
     - U14.0
     - floor
   * - \|l\|
     - U1.13 (0 to 8,192)
     - (q + 1) >> 1, half up; 8,192 when N >= D, 0 when D = 0
   * - l
     - Q2.13
     - the sign of Z20
   * - c, s
     - Q3.14
     - each shifted term rs(v, i), from 34,822
   * - l c, l s
     - Q4.27 (31 bits)
     - exact
   * - ``dx``, ``dy``
     - Q4.10
     - rs(v, 17), then clamped to +-3,584
   * - u
     - U1.13
     - min(\|l\|, 8,064)
   * - j, f
     - U6.0, U7.0
     - u >> 7, u mod 128
   * - T[j]
     - U7.12 (19 bits)
     - to nearest when generated
   * - (T[j+1] - T[j]) f
     - U25.0
     - (p + 64) >> 7, half up
   * - g
     - U7.12
     - exact sum
   * - m'
     - U12.4 (16 bits)
     - (m + 4) >> 3, half up
   * - m' g
     - U34.0
     - (p + 2\ :sup:`15`) >> 16, half up
   * - ``step``
     - U10.0
     - saturated at 1,023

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
       these are short, and no register holds a constant bit; bit 0 of x
       equals bit 0 of y here, and from here on \|y\| < 2\ :sup:`21-n` after
       n iterations, so each cycle keeps y at the bits of that bound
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

The accuracy of the solver and the lane is a measured property of the
algorithm. The tables below are written by the accuracy script of the model
(``python3 -m zel.accuracy`` in ``model/``, module ``zel.accuracy``), and a
model test runs it again and fails when any figure changes. The run is
deterministic and takes about ten seconds.

The first table measures the solver's own arithmetic. Each row holds 20,000
vectors from a fixed seed, with \|Z11\| uniform in the row's range, any
direction and l uniform in (-1, 1). The reference is floating point from the
same integer moments. The second measures the whole lane on ideal step
edges, rendered by exact pixel-area coverage on a base of 200 grey levels.
The sweep takes every angle from 0 to 355 degrees in steps of 5, every
distance from -3 to +3 pixels in steps of 0.025 (a negative distance puts
the centre on the bright side), and steps of 100, 1,000 and 3,000 grey
levels, 52,056 edges in all. The step height error is taken from the two
larger steps, because a step of 100 is 25 codes and its rounding alone is 4%.
The last column gives the table segments that the lane used. The third
table compares the interpolated step factor g with the exact
(pi / 8)(1 - l\ :sup:`2`)\ :sup:`-3/2` at all 128 points of each segment.
From \|l\| = 63/64 to 1 the factor is held at T[63], so it falls short of
the exact one without bound as \|l\| approaches 1.

.. include:: accuracy.rst

Below \|Z11\| = 200 the three guard bits run out and the arithmetic errors
grow several times over. An edge of 100 grey levels 2.5 pixels away already
has \|Z11\| of about 240, so these errors stay small beside the masks' own.

The lane's errors on ideal edges come from the 7 x 7 pixel masks, not from
the arithmetic. The masks integrate the basis over whole pixels while the
edge cuts pixels at other positions, and the error grows as the edge moves
toward the circle. The position is within 0.1 pixel only up to 1.25 pixels
from the centre, and the angle within 1 degree up to 2 pixels. The masks
also shorten the measured distance. No ideal edge within 3 pixels takes the
lane past segment 46 of the step table, where the factor itself is still
within 0.3%, so the step height error on such edges comes from the masks as
well. Because the gradient stage places candidates at the edge's largest
gradient, most real candidates lie within a pixel of the edge, where the
position error is below 0.075 pixel.

Verification
------------

The model tests cover the rounding helper's ties on both signs, the rounded
shift against the helper over a range, the widths on extreme windows, the
zero vector, \|l\| of one and above, the angle convention, bounds on 4,000
random step edges in three bands of distance, and the accuracy tables above,
which they regenerate and compare. The RTL unit test
streams 3,173 windows (flat, all 0 and all 4,095, single-pixel spikes on
three backgrounds at all 49 positions, half-planes in 16 directions, the Z20
extremes, checkerboards and stripes, 1,500 random step edges, 1,200 random
and 300 nearly flat windows) through ``zel_lane`` back to back, with about
5% idle cycles between them, and compares every output bit and the exact
output cycle with the model. A second run with one expected value changed
must report exactly one mismatch.
