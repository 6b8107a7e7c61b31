Bamako-TSU plan
===============

Bamako-TSU is the stereo triangle setup unit of one graphics cluster. It takes
screen-space vertices and primitives from the viewport transform, forms the
setup terms of each triangle once for the left eye and once for the right, and
sends one 384-bit view record per cycle to the rasterizer. Eight copies sit on
the GPU, so die area is the main cost. The block is closed on ASAP7 at 1.0 GHz
at the slow corner (SS, 0.63 V, 100 C) and then brought to the product's Vt mix.

The ports, registers and ordering rules are in the Bamako-TSU interface
document. This plan gives the arithmetic, the pipeline, the clocks, the
floorplan and the sizes behind them.

Arithmetic
----------

The reference model (``model/``) implements this section and is the final word
on every bit.

Fixed point
~~~~~~~~~~~

Coordinates are signed 12.8 values in 20 bits. For the right view each vertex
x is ``sat20(x + x_offset)``, where the sum is formed in 21 bits and
``sat20`` clamps it to the range -2^19 to 2^19-1. The left view uses x as it
is. With x and y of one view:

* ``dx1 = x1 - x0``, ``dx2 = x2 - x0``, ``dy1 = y1 - y0``, ``dy2 = y2 - y0``,
  each exact in 21 bits.
* ``D = dx1*dy2 - dx2*dy1``, exact in 42 bits, in units of 2^-16 square
  pixels.
* A view is front-facing when D is not 0 and ``(D > 0) == front_ccw``, where
  ``front_ccw`` is CONTROL bit 4. The record's front bit is that result.
* A view is culled when ``D == 0``, or when it is back-facing and CONTROL bit 2
  is set, or when it is front-facing and CONTROL bit 3 is set. A culled view
  sends no record.

Floating point
~~~~~~~~~~~~~~

All floating-point values are IEEE 754 binary32. Every operator treats an input
with a zero exponent field as a zero of the same sign. Every result is first
rounded to 24 significant bits, to nearest with ties to even, with an unbounded
exponent. A rounded magnitude below 2^-126 then becomes a zero of the result's
sign, and one above the largest finite value becomes an infinity. A NaN result
is always the quiet NaN 0x7FC00000.

* ``fadd(a, b)``: a NaN input gives NaN. The sum of infinities of opposite
  signs gives NaN, and an infinity plus anything else gives that infinity. An
  exact zero sum is +0, except that -0 + -0 is -0. ``fsub(a, b)`` is
  ``fadd(a, -b)``, with only the sign bit of b inverted (also for NaN, which
  still gives NaN).
* ``fmul(a, b)``: a NaN input gives NaN, zero times infinity gives NaN,
  infinity times a nonzero value gives an infinity, and zero times a finite
  value gives a zero. The sign is the exclusive OR of the input signs.
* ``i2f(v, s)`` gives the value ``v * 2^-s`` of a signed integer v, rounded as
  above. Zero gives +0.
* ``ftz(a)`` gives a with a denormal replaced by a zero of its sign and leaves
  every other value, NaNs included, as it is.

Reciprocal
~~~~~~~~~~

``recip(a)`` gives NaN for a NaN, a zero of a's sign for an infinity, and an
infinity of a's sign for a zero (denormals count as zero). Otherwise let
``a = (-1)^s * (1 + f/2^23) * 2^(e-127)`` with a 23-bit fraction f and a
biased exponent e, and ``M = 2^23 + f``.

1. ``i = f >> 16``, the top seven fraction bits.
2. The seed ``S = round(2^25 / (257 + 2*i))``, rounded to the nearest integer
   (no ties occur). S lies between 65,664 and 130,561, a value
   ``S * 2^-17`` near ``1/M`` at the middle of the interval. The seed table
   holds these 128 values of 17 bits.
3. ``E = M * S`` (41 bits).
4. ``T = 2^27 - (E >> 14)`` (28 bits, positive).
5. ``Y = S * T`` (45 bits), the value ``Y * 2^-43``.
6. Let p be the position of the highest 1 of Y (41, 42 or 43 in practice).
   The significand is ``Y[p:p-23]``, truncated, and the biased exponent is
   ``p + 211 - e``. A biased exponent of 0 or less gives a zero of sign s.
   The sign is s.

This is one Newton step, ``y1 = y0 * (2 - m * y0)``, in fixed point with
truncation. Its error is a few units in the last place and is part of the
definition.

Setup terms
~~~~~~~~~~~

Shared by both views, once per triangle, with vertex fields ``x``, ``y``,
``z`` and ``w`` of vertices 0, 1 and 2:

* ``fy1 = i2f(dy1, 8)``, ``fy2 = i2f(dy2, 8)``
* ``dz1 = fsub(z1, z0)``, ``dz2 = fsub(z2, z0)``
* ``nx = fsub(fmul(dz1, fy2), fmul(dz2, fy1))``
* ``ymin = floor(min(y0, y1, y2))``, ``ymax = floor(max(y0, y1, y2))`` in
  whole pixels (the 12.8 value shifted right by 8 with sign), 12 bits
* the record's ``z0 = ftz(z0)`` and ``w0, w1, w2 = ftz(w0), ftz(w1),
  ftz(w2)``

For each view:

* ``fx1 = i2f(dx1, 8)``, ``fx2 = i2f(dx2, 8)``
* ``ny = fsub(fmul(dz2, fx1), fmul(dz1, fx2))``
* ``r = recip(i2f(D, 16))``
* ``dzdx = fmul(nx, r)``, ``dzdy = fmul(ny, r)``
* ``xmin = floor(min(x0, x1, x2))``, ``xmax = floor(max(x0, x1, x2))`` in
  whole pixels

The depth plane is ``z = z0 + dzdx*(x - x0) + dzdy*(y - y0)``, so nx and ny
are the numerators of its two gradients by Cramer's rule.

Bounding box
~~~~~~~~~~~~

The clip rectangle of a view starts as its viewport (VIEWPORT_MIN and
VIEWPORT_MAX). When the view's scissor enable is set, it is intersected with
the scissor: the larger of the two minimums and the smaller of the two
maximums, per axis. The box is then
``box_xmin = max(xmin, clip_xmin)``, ``box_xmax = min(xmax, clip_xmax)`` and
likewise for y, all as signed 12-bit values. A box whose minimum lies above
its maximum is sent as it is.
