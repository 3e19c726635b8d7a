Moment lane
===========

The moment lane (``zel_moment_lane``) applies three Zernike masks to the
7 x 7 window of one candidate and gives the sums Re Z11, Im Z11 and Z20 to
the edge solver (Edge solver). A lane (``zel_lane``) is this unit followed
by the solver, and the top holds ``MOMENT_LANES`` of them. The model is
``moments()`` in the lane module of the model, and the mask constants are
those of its masks module. The RTL reads the same constants from
``zel_masks_pkg``, which the model generates.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - port
     - dir
     - function
   * - ``clk``, ``rst_n``
     - in
     - ``clk_pix`` and the synchronized pixel-domain reset
   * - ``cg_test``
     - in
     - forces the clock gates open in test
   * - ``in_valid``
     - in
     - the window is a candidate's
   * - ``in_window[6:0][6:0][11:0]``
     - in
     - ``in_window[r][c]`` is the pixel at row y - 3 + r, column x - 3 + c
       of the candidate at (x, y)
   * - ``out_valid``
     - out
     - ``in_valid`` delayed by 3 cycles
   * - ``out_z11_re``, ``out_z11_im``, ``out_z20``
     - out
     - moment sums, Q16.4, 20 bits each

Every output comes from a register.

Masks
-----

The window is inscribed in the unit circle of radius 3.5 pixels centred on
the candidate. A pixel at column offset i and row offset j (both -3 to 3)
covers the square [(i - 0.5)/3.5, (i + 0.5)/3.5] x [(j - 0.5)/3.5,
(j + 0.5)/3.5] in normalized coordinates, with x to the right and y
downward. Its coefficient for the moment of order n is (n + 1)/pi times the
integral of the basis over the part of that square inside the unit circle:

.. list-table::
   :header-rows: 1

   * - mask
     - basis
     - factor
   * - Re Z11
     - x
     - 2/pi
   * - Im Z11
     - y
     - 2/pi
   * - Z20
     - 2 (x\ :sup:`2` + y\ :sup:`2`) - 1
     - 3/pi

Im Z11 takes +y rather than the conjugate's -y. With y pointing down, the
angle of Z11 then points from dark to bright in image coordinates.

The inner integral over y is taken in closed form. The outer one uses
x = sin t, which makes the circle's boundary y = cos t smooth, and is split
where the boundary crosses a square's edge, so a 48-point Gauss-Legendre
rule on each piece is exact to rounding error. We integrate only the classes
of the first octant and copy them by reflection and transposition, so the
masks are exactly symmetric. Every scaled value lies at least 0.003 LSB from
a rounding tie, far beyond the integration error, so the quantized values are
certain.

Each coefficient is quantized to Q2.14 (signed 16 bits), rounding to nearest
with ties away from zero. Both Z11 masks are antisymmetric and sum to zero.
The quantized Z20 mask sums to -2 LSB instead of the ideal zero, which would
add 2/16384 of the local grey level to Z20. On a base of 3,000 grey levels
that is 0.37 in Z20, enough to move a weak edge by several hundredths of a
pixel. We therefore take the residue out of the centre coefficient
(-1,242 becomes -1,240). The centre is the largest coefficient, so its
change of 0.16% alters the mask's shape the least, and a flat window then
gives Z20 = 0 exactly.

The coefficients by class, with a the column offset and b the row offset of
the class's member in the first quadrant:

.. list-table:: Re Z11 coefficient at (a, b), in LSB of 2\ :sup:`-14`
   :header-rows: 1
   :stub-columns: 1

   * - a \\ b
     - 0
     - 1
     - 2
     - 3
   * - 1
     - 243
     - 243
     - 243
     - 198
   * - 2
     - 487
     - 487
     - 486
     - 157
   * - 3
     - 720
     - 598
     - 234
     - 0

Re Z11 has the coefficient of class (a, b) at offsets (a, b) and (a, -b),
its negative at (-a, b) and (-a, -b), and zero in the centre column. Im Z11
at (i, j) equals Re Z11 at (j, i).

.. list-table:: Z20 coefficient at (a, b), a <= b, in LSB of 2\ :sup:`-14`
   :header-rows: 1
   :stub-columns: 1

   * - a \\ b
     - 0
     - 1
     - 2
     - 3
   * - 0
     - -1,240
     - -1,034
     - -408
     - 619
   * - 1
     -
     - -825
     - -200
     - 616
   * - 2
     -
     -
     - 424
     - 351
   * - 3
     -
     -
     -
     - 0

Z20 has the coefficient of class (a, b) at every offset (+-a, +-b) and
(+-b, +-a). The corners (+-3, +-3) lie wholly outside the circle and are
zero in all three masks.

Moment sums
-----------

Each moment is the exact integer sum of coefficient times pixel, in units of
2\ :sup:`-14`, rounded once to Q16.4:

    Z = (S + 2\ :sup:`9` - s) >>> 10

where s is 1 for a negative sum S and 0 otherwise. Nothing saturates.

We derive the growth from the masks. The positive Re Z11 coefficients sum to
6,742 LSB, so \|S\| <= 6,742 x 4,095 = 27,608,490 < 2\ :sup:`25`, a 26-bit
signed sum, and \|Re Z11\|, \|Im Z11\| <= 26,961 in Q16.4 units
(1,685.1). The positive and the negative Z20 coefficients each sum to
11,908 LSB in magnitude, so \|S\| <= 48,763,260 < 2\ :sup:`26` (27 bits
signed) and \|Z20\| <= 47,620 (2,976.3). Both fit the 20-bit Q16.4 port with
more than three bits to spare. The largest \|Z11\| over all directions is
27,578 (1,723.6), reached by a half-plane of 4,095 against 0.

Pipeline
--------

The masks' symmetry is used before any multiplier. Re Z11 pre-subtracts the
mirrored columns and pre-adds the mirrored rows of each class (11 classes),
Im Z11 does the same on the transpose, and Z20 adds all members of each of
its 9 classes. This leaves 31 constant multipliers, against 121 non-zero
coefficients. The classes are dealt in turn to the three partial sums of a
moment, in the order of (a, b). That balances the sums, and each of them gets
an odd coefficient, so none has a constant low bit.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - stage
     - work, registered at its end
   * - 1
     - pre-adds: 11 + 11 differences of up to four pixels (14 bits signed)
       and 9 sums of up to eight pixels (15 bits unsigned); the Im class
       (a, b) holds the pixels of the Re class (b, a), and the Z20 class
       (a, a) those of the Re class (a, a), so they take bit 0, the pixels'
       parity, from that register
   * - 2
     - constant products, added into three partial sums per moment
       (27 bits signed, registered at the width of each sum's bounds: 24 to
       26 bits)
   * - 3
     - sum of the three groups and the rounding to Q16.4

Each stage's data registers sit behind a clock gate opened by the valid bit
entering the stage. The data registers have no reset; the three valid bits
take ``rst_n``.

Verification
------------

The model tests check the mask symmetry, the quantization of every
coefficient against the integrals, the integrals against fine sampling of
three pixels (one clipped by the circle), the Z20 centre correction, and
that the generated package equals a fresh generation. The widths above are
checked on half-plane windows in 64 directions and on the two Z20 extremes.
The RTL is compared with the model through the whole lane (Edge solver,
Verification).
