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
  each exact in 21 bits and within +-(2^20 - 1), since both operands are
  20-bit values.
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
   (no ties occur). S lies between 65,664 and 130,562, a value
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
truncation. Its relative error stays below 2^-16 (up to about 255 units in the
last place, so ``recip(1.0)`` is 0x3F7FFF01), and it is part of the
definition. Only p = 41 and p = 42 occur.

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

Pipeline
--------

The block is one clock domain for the data path (``clk``) and a small ring
domain (``ring_clk``) for the configuration registers. Edge 0 is the edge on
which a primitive is accepted.

======== =====================================================================
edge     work
======== =====================================================================
0        primitive registered at the pins
1        read v0 from copy A and v1 from copy B
2        v0 and v1 registered, read v2 from copy A
3        vertex set registered, forwarded records in place
4        x of the view and its deltas; shared y and z deltas start
5        determinant products, x deltas to FP32
6        determinant, first half of the ny products
7        determinant to FP32, facing and culls
8 to 10  reciprocal (seed and E, Newton product, normalize) and ny
11       first half of the depth gradients
12       gradients, clipped box and record in the pipe's output register
13       left record in the output register at the port (bypass)
======== =====================================================================

The right view follows one edge behind through the same stages, and its
record reaches the port on edge 14. The shared stage has two cycles for each
triangle, so one FP32 multiplier forms both products of the x-gradient
numerator. The latency is 13 edges against the bound of 22, which leaves 9
cycles in reserve, and the testbench measures it.

Vertex buffer and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The vertex buffer holds two copies of all 128 records, so that a triangle's
three vertices can be read in two cycles: v0 from copy A and v1 from copy B on
edge 1, and v2 from copy A on edge 2. Each copy is two 128 x 64 two-port SRAMs
(low and high half of the record).

A vertex accepted on edge a passes write stages 1 to 3 and is written into
both copies on edge a+3. It stays in a fourth stage for one more cycle. For a
primitive accepted on edge p, the vertices accepted on edges p-1 and p-2 are
not yet readable from the SRAM when v0 and v1 are read (edge p+1), and the one
from p-1 is not readable when v2 is read (edge p+2). The select takes them
from the write pipeline instead: for v0 and v1 from stages 3 and 4 as they
stand after edge p+1, for v2 from stage 4 after edge p+2, youngest first. The
slot compares are made a cycle ahead and registered, so the SRAM read path
gains only one AND-OR level. Every vertex accepted on edge p or later is
written after both reads, so it is never seen.

Freeze
~~~~~~

The pipeline does not stall stage by stage. When the output queue cannot take
the records still in flight, the emitter raises a registered freeze, and on the
next edge the clock gates of the whole freeze group close: the vertex port and
its write pipeline, the primitive port, the read and write clocks of all four
SRAMs, the select, the shared stage and the view pipe. A primitive frozen
between its two reads keeps its read data, and the write spacing above holds
because every stage and both SRAM ports skip the same edges. Both ready flops
load 0 from the freeze's next state, so no transfer is accepted on a frozen
edge. Only the queue's write and read sides keep running.

The queue of D records (``OUT_QUEUE_DEPTH``) and the output register act as one
queue of D + 1 places. A record leaving the pipe is always written at the
queue's tail, and when the queue is empty and the output register loads on
the same edge, it goes straight through (the bypass). The output register and
the read pointer run on a clock gate whose enable is ``rast_ready`` or an
empty output register, so ``rast_ready`` passes through one gate only.

The freeze threshold follows from the freeze delay. Let S be the records held
(queue and output register) and P the push on the next edge, which is already
certain when the freeze is decided. The decision can stop only the push one
edge later, so both pushes must fit: the freeze rises when S + P > D. Pops are
not counted, which keeps ``rast_ready`` off this path. Then S never exceeds
D + 1. With the rasterizer always ready the bypass keeps S at 1, so S + P = 2,
which is within D for every depth from 2 to 5, and one record leaves on every
edge. A depth of 1 would freeze every second cycle. The testbench runs at
depths 2 and 5 as well as at 5 in sign-off.

Clocks and resets
-----------------

=========== ========= ============ =============================================
clock       func      shift        drives
=========== ========= ============ =============================================
clk         1.0 ns    10 ns        everything except the ring node
ring_clk    5.0 ns    10 ns        ring node, committed set, handshake
=========== ========= ============ =============================================

The two clocks are asynchronous. Three signals cross, each through a two-flop
synchronizer: the configuration request into the core, and the acknowledge
and the reload request into the ring domain. The committed set crosses as held
data: the core copies it on one edge while its synchronized request is high,
and the ring node does not change it while the handshake runs.

Each reset is taken through a two-flop synchronizer in its own domain and one
more register, whose output resets the logic synchronously. The ready flops
see the synchronizer's last stage, so they drop on the same edge as the reset
reaches the logic. No flop has an asynchronous reset, which also suits the
kit's scan flops.

Floorplan
---------

The outline is a rectangle about 1.2 times as tall as wide. Utilization is
measured on the routed design as standard cells (taps, clock tree and repair
buffers included, fill and decap excluded) plus the SRAMs over the core area,
and must come to 56%. The core area is therefore (routed cell area + 1,124 um2
of SRAM) / 0.56.

Data flows west to east. The four SRAMs stand in two columns at the west edge,
vertically centred. Copy A is flush with the west core edge with its pins
facing east, and copy B stands east of it with its pins facing west, so that
matching bits of both copies face each other across a channel of about 15 um
that holds the vertex and primitive input registers, the write drivers and the
read-data registers. The vertex and primitive pins sit on the west edge and
reach that channel in a straight line. The shared stage and the view pipe fill
the middle, and the emitter, the output queue and the rasterizer registers a
strip along the east edge, where the 386 rasterizer pins are spread over the
full height. The ring node sits at the north edge under the ring pins, and
``clk``, ``rst_n`` and the scan ports enter at the south edge centre.

Signals route on M1 to M7. The supply grid has M1 rails, M5 vertical and M6
horizontal straps (the M5 straps cross the SRAMs to reach their M4 supply
stripes), and M8 and M9 straps, which carry the power and form the block's
supply pins on M9. The static drop limit is 3% per rail, with each SRAM taken
as 3 mW (an estimate).

Scan, clock gating and Vt
-------------------------

Full scan uses eight chains in the ``clk`` domain and one in the ``ring_clk``
domain, stitched by location after the first global placement. No chain
crosses a clock domain or ends on a synchronizer's first stage. ``scan_en``
drives every scan flop and the test enable of every clock gate, and has its
own buffer tree. The five synchronizer first stages (two reset synchronizers
and three handshake synchronizers) stay plain flops, so no chain passes
through them. In run full2 chains 0 to 7 hold 867 or 868 flops and chain 8
holds 469, 7,408 scan flops in all.

Timing is closed with a free Vt mix. Leakage recovery then swaps cells with
slack to slower Vt on the routed layout until SLVT is at most 25% of the cells
and RVT at least 35%, with setup and hold met at both corners.
