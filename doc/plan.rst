Bamako-TSU plan
===============

Bamako-TSU is the stereo triangle setup unit of one graphics cluster. It takes
screen-space vertices and primitives from the viewport transform, forms the
setup terms of each triangle once for the left eye and once for the right, and
sends one 384-bit view record per cycle to the rasterizer. Eight copies sit on
the GPU, so die area is the main cost. The block is closed on ASAP7 at 1.25 GHz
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
likewise for y, all as signed 12-bit values.

A box whose minimum lies above its maximum on either axis
(``box_xmin > box_xmax`` or ``box_ymin > box_ymax``, signed) is empty: it
covers no pixel, and from release 1.3 on its view is culled like a view of
zero area. Release 1.2 sent it as it was. The cull has no enable bit, since
an empty box cannot change the image. A box whose minimum equals its
maximum is one pixel wide and is sent. Examples, with the viewport and
scissor at their defaults unless given:

=============================================== ================================= ========
triangle and clip rectangle                     box (x, y)                        view
=============================================== ================================= ========
x from 10.5 to 20.0, y from 5.0 to 9.0          10..20, 5..9                      sent
x from 10.2 to 10.9 (one pixel column)          10..10                            sent
x from 100 to 120, viewport x max 99            100..99                           culled
x from -30 to -10, viewport x min 0             0..-10                            culled
y from 40 to 50, scissor y 0..39, scissor on    40..39                            culled
the same with the scissor off                   40..50                            sent
x from 2047 to 2047.9, viewport at defaults     2047..2047                        sent
=============================================== ================================= ========

In stereo an empty box is common: a triangle at the edge of one eye's
viewport or scissor often lies wholly outside the other eye's. Each view is
judged on its own, so a primitive may send its left record, its right
record, both or neither. Primitive IDs skip over culled views as they do
for the other culls.

Pipeline
--------

The block is one clock domain for the data path (``clk``) and a small ring
domain (``ring_clk``) for the configuration registers. Edge 0 is the edge on
which a primitive is accepted. Release 2.0 runs ``clk`` at 0.8 ns, and every
arithmetic step of release 1.3 got a stage of its own where the 0.8 ns cycle
could not hold it (run measure-0.8). The table gives the left view and the
shared stage.

======== ============================================== ===========================================
edge     view pipe, left view                           shared stage
======== ============================================== ===========================================
0        primitive registered at the pins
1        read v0 from copy A and v1 from copy B
2        v0 and v1 registered, read v2 from copy A
3        vertex set registered, forwarded records in
         place, triangle fields written to the queue
4        x of the view and its deltas (V1)              y deltas, z deltas aligned (S1)
5        determinant partial products (V2)              z deltas added
6        determinant sign and magnitude, x deltas to    z deltas rounded, y deltas to FP32
         FP32 (V3)
7        facing and culls, area normalized, ny          dz1 * fy2 partial products
         partial products (V4)
8        area rounded to FP32, ny products summed (V5)  dz2 * fy1 partial products, first sum
9        seed and partial products of E, ny products    second sum, first product rounded
         rounded (V6)
10       E summed and complemented, ny difference       second product rounded
         aligned (V7)
11       Newton partial products, ny difference added   nx aligned
         (V8)
12       Newton sum, ny rounded (V9)                    nx added
13       reciprocal packed (V10)                        nx rounded
14       gradient partial products (V11)
15       gradient sums, vertex extents from the box
         pointer's queue entry, clip rectangle (V12)
16       gradients rounded, box clipped, empty test,
         record in the pipe's output register P (V13)
17       left record in the output register at the
         port (bypass)
======== ============================================== ===========================================

The right view follows one edge behind through the same stages, and its
record reaches the port on edge 18. The latency is 17 edges against the
bound of 22, which leaves 5 cycles in reserve, and the testbench measures
it (release 1.3 had 13).

Each shared result is loaded on the edge before the left view first reads
it and holds for two edges, so the right view reads the same value and the
next triangle, two edges later at the earliest, cannot overwrite it first.
That ties the shared chain to the view pipe: the y deltas load on edge 4
for V2, the z deltas on edge 6 for V4 and nx on edge 13 for V11. The y
deltas are still held on edge 6, where they are converted, and the z deltas
and the converted y deltas are held for both passes through the one
multiplier (edges 7 and 8). nx takes ten stages (three for the z deltas,
three for each product plus one for the second pass, three for the
difference), and that places the gradient products at V11. The view pipe
needs only nine stages to the reciprocal, so the reciprocal's pack gets a
stage of its own (V10).

The triangle fields wait in a queue from edge 3 to the right view's load
into P on edge 17. At one triangle every second cycle that is seven entries.
The box stage V12 reads the queue one cycle before P, and in that cycle the
previous triangle's right view still reads its own entry for P, so the box
stage has its own read pointer, one entry ahead of P's. It reads only the
three y values in whole pixels (36 bits).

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

The freeze stays one register after its decision, because a second register
would let one more record in, and at depth 2 the threshold below would then
freeze one edge in four (design review G2). Its wires are long, from the
emitter on the east edge to gates all over the block, so the flop is copied
beside each group of gates: one copy each for the vertex port, the primitive
port, the vertex buffer, the select and the shared stage, and two for the
view pipe (stages 1 to 6 and 7 to 13). Every copy is loaded from the
emitter's one next state, so all of them close their gates on the same edge,
and the emitter keeps its own copy for the push. The push itself reads only
registered flags, since the empty-box test is in ``rec_culled``, so its path
from P through the freeze decision into both ready flops at the west edge
keeps 125.2 ps after placement in run pass5 (41.4 ps with the compare on
the push in run measure-0.8). An assertion in the view
pipe checks that its two copies agree on every edge.

The queue of D records (``OUT_QUEUE_DEPTH``) and the output register act as one
queue of D + 1 places. A record leaving the pipe is always written at the
queue's tail, and when the queue is empty and the output register loads on
the same edge, it goes straight through (the bypass). The output register and
the read pointer run on clock gates whose enable is ``rast_ready`` or an
empty output register, so ``rast_ready`` passes through one gate only. The
register is split over nine gates with that one enable: one for
``rast_valid`` and the read pointer, and one for each 48 bits of
``rast_data``, each placed beside its flops (section Rasterizer link).

The freeze threshold follows from the freeze delay. Let S be the records held
(queue and output register) and P the push on the next edge, which is already
certain when the freeze is decided. The decision can stop only the push one
edge later, so both pushes must fit: the freeze rises when S + P > D. Pops are
not counted, which keeps ``rast_ready`` off this path. Then S never exceeds
D + 1. With the rasterizer always ready the bypass keeps S at 1, so S + P = 2,
which is within D for every depth from 2 to 5, and one record leaves on every
edge. A depth of 1 would freeze every second cycle. The testbench runs at
depths 2 and 5 as well as at 5 in sign-off.

Rasterizer link
~~~~~~~~~~~~~~~

``rast_ready`` must load or hold the output register on the edge that
samples it, and the register stands at the pins, so neither path can take
a stage (design review G1). At 0.8 ns the 500 ps budgets and 30 ps of
uncertainty leave 270 ps to each of them, counted from the mean clock
arrival at the registers. In release 1.3 one ICGx1 clocked about 390 flops
along the whole east edge, and the wire from ``rast_ready`` at the edge's
north end and the insertion under that gate took 409 and 332 ps.

The register is now split over nine gates with one enable (section Freeze).
The floorplan puts each data gate and its 48 flops in a box of a 4 um strip
at the east edge, as tall as the pins those flops drive, and the clock tree
script makes each gate an SLVT ICGx5 at the middle of its flops that drives
them with no buffer beneath it. ``rast_ready`` and ``rast_valid`` sit at the
middle of the east edge, so the enable wire reaches every gate within half
the edge. ``scripts/rast_link.py`` times both paths of a saved layout stage
term by term, and fails on a slack under its bar, a buffer under a data gate
or a gate more than 15 um from one of its flops. Leakage recovery leaves the
link's cells alone (section Leakage recovery), and ``make signoff`` holds
both paths to 20 ps on the final layout with sign-off's extracted
parasitics, because the rasterizer's 500 ps is an estimate of a block that
sits farther away. The worst of each path at SS (ps), after the clock tree
of run pass5 with the router's estimated wires, and on the final layout of
run h1 with sign-off's SS parasitics:

===================== ============ ============
enable path           clock tree   final layout
===================== ============ ============
input delay           500.0        500.0
port and pin buffer   24.8         21.3
OR3 and its buffer    59.3         57.1
wire to the gate      14.6         7.0
uncertainty           30.0         30.0
gate setup            40.7         36.1
clock at the gate     -274.7       -260.9
mean clock arrival    374.1        360.6
slack                 +31.3        +48.8
===================== ============ ============

===================== ============ ============
output path           clock tree   final layout
===================== ============ ============
clock at the flop     366.1        350.5
clock to output       128.7        119.8
logic and wire        20.2         18.7
output buffer         38.4         30.4
uncertainty           30.0         30.0
output delay          500.0        500.0
mean clock arrival    -319.4       -307.1
path pessimism        -15.5        -14.7
slack                 +51.4        +72.4
===================== ============ ============

The slack of each path is the period less the sum of its column, the
negative rows being credits. Before the link was kept out of recovery, the
final layout of run pass5 read +3.6 and +10.1 ps by the router's estimate
and +10.6 and +18.9 ps with sign-off's parasitics, with the OR3 and many
output flops gone to slower Vt.

Clocks and resets
-----------------

=========== ========= ============ =============================================
clock       func      shift        drives
=========== ========= ============ =============================================
clk         0.8 ns    10 ns        everything except the ring node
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

SRAM clock branch
~~~~~~~~~~~~~~~~~

Each SRAM's read clock and write clock has a clock gate of its own, eight
port gates in all (``vertex_buffer.copy_a_low.read_gate`` to
``copy_b_high.write_gate``). They belong to the freeze group, so every port
skips the frozen edges together with the registers around it, and each one
also skips the edges on which its port has nothing to do. The enables come
from the schedule's registers, as for the other stage gates:

============ ================================================ ==========================
gate         enable (or the reset)                             edges on the workload
============ ================================================ ==========================
copy A read  not frozen and a primitive in read stage 1 or 2   0.94 a cycle
copy B read  not frozen and a primitive in read stage 1        0.47 a cycle
write        not frozen and a vertex in write stage 3          0.57 a cycle
============ ================================================ ==========================

The rates are release 2.0's workload (``make power-budget``, run h1). A read
that meets a write on its address still gets its clock edge, with its read
enable low, so that the gate enables do not wait for the address compare.
The SRAM model changes its read data only on an enabled edge, so the data
held for the select are the same as with the shared gate of release 2.0.

Where the gates tap the register tree sets the SRAM clock latency L, and
both sides of the SRAMs bound it. The SRAM's view is typical only: 218 ps
from clock to read data and 50 ps of setup and hold at every corner.
Sign-off derates its delays by 10% and its checks not at all, and the cells
and wires by 5%. To see what the view leaves out, we scale it as the kit's
own flops scale. In the ASAP7 Liberty of ``DFFHQNx1`` and ``SDFHx1``, clock
to output grows by 1.46 to 1.50 from TT to SS and shrinks to 0.71 to 0.72
at FF, and the hold constraint grows by 1.47 to 1.75 at SS and stays at 0.90
to 0.99 of TT at FF. Scaled so, the SRAM's read access at SS may be 327 ps
against the 240 ps that sign-off times (87 ps left out), its fastest access
at FF 155 ps against 196 ps (41 ps left out), and its hold time at SS 88 ps
against 50 ps (38 ps left out). The flow's hold repair applies that 38 ps
to the SRAM inputs at both corners (``SRAM_HOLD_MARGIN``), and the check
holds them to it at both.

With a gate per port the read clock and the write clock can be judged
apart. The read clock is bounded from below by the hold of the read data
into the select registers and from above by the hold of the read address
and enable. The write clock has only the hold of the write data, address
and enable above it, since the write data leave their registers about 140
ps after the SRAM edge and have the rest of the cycle. The slacks below are
sign-off's for release 2.0 (run h1, the release layout, through ``make
sram-clocks``), where both clocks arrive at 199 to 201 ps at SS and 107 to
109 ps at FF, the read registers at 353 to 373 ps and 191 to 205 ps and the
registers that drive the SRAM inputs at 344 to 355 ps and 189 to 192 ps. A
change of L moves each slack by about 1.05 (late) or 0.95 (early) times as
much.

===== =============================== ====== ===== ============= ======== ==================
clock path                            corner check slack (ps)    left out bound on L (ps)
===== =============================== ====== ===== ============= ======== ==================
read  read data into select registers SS     setup 532.3         87       L at SS <= 624
read  read data into select registers SS     hold  16.2          0        L at SS >= 183
read  read data into select registers FF     hold  92.0          41       L at FF >= 54
read  read address and enable         SS     hold  177.2         38       L at SS <= 332
read  read address and enable         FF     hold  63.4          38       L at FF <= 132
write write data, address and enable  SS     hold  174.8         38       L at SS <= 331
write write data, address and enable  FF     hold  59.5          38       L at FF <= 129
===== =============================== ====== ===== ============= ======== ==================

So the read clock's window is 183 to 332 ps at SS and 54 to 132 ps at FF,
and the write clock must stay under 331 ps at SS and 129 ps at FF. The
branch delay grows by about 1.85 from FF to SS (200 against 108 ps in
release 2.0), so the FF bounds are the binding upper ones, and a read clock
that meets both corners lies between 183 and about 244 ps at SS. At 0.8 ns
the read registers clock 20 to 40 ps later than at 1.0 ns, which is why the
read hold bound at SS is 183 ps here and was 161 ps in release 1.x. The read
data pass one AND-OR level of the select into a register, and no read stage
was added, so the forwarding window of the select is as above.

The branch is built inside the clock tree script. Before the tree is built,
the script finds each SRAM clock pin's own gate, fails unless every pin has
one gate that drives it alone, and takes the gates' clock pins off the
register tree. Once the tree stands, each gate is placed beside its pin in
the channel, and the gates take their clock from one buffer
(``sram_clock_branch_buf``, an SLVT ``BUFx12``, ``SRAM_BRANCH_BUFFER``)
beside the driver of the tap: the ungated tree net nearest to the gates
whose driver switches within ``SRAM_CLOCK_TAP`` ps at SS. The tap then
carries one more input pin and nothing else. The buffer is no gate, so
every SRAM clock pin still has exactly one gate level below the tap. Each
gate then takes, in two passes, a cell of ``SRAM_CLOCK_GATES`` (``ICGx3``
to ``ICGx5`` in each flavour) by its own pin's latency at SS in the flow's
estimate: a read gate the fastest cell at or above
``SRAM_READ_CLOCK_TARGET``, and a write gate the cell nearest to
``SRAM_WRITE_CLOCK_TARGET``.
The clock tree script moves each tree's root buffer into the row beside its
port first.

Hung on the tree's first branch itself (96 ps at SS, 67 um from the gates;
runs port1 to s2), the gates and their wire slowed every register below
that branch by 26 to 42 ps at SS and about 20 ps at FF against the other
half of the balanced tree, and the tree step's hold repair put 1,381
buffers on that skew in run s2. Through the buffer it put 844 (run iso),
but the branch became slower: even SLVT ``ICGx5`` gates gave 215 to 223 ps
at SS and 121 to 129 ps at FF in sign-off, and hold repair, which pads to
its 10 ps margin on top of the SRAM's 38 ps, put 132 buffers on SRAM write
data. With the root (42 ps) as the tap (``SRAM_CLOCK_TAP`` 50) and a target
of 205 ps, LVT ``ICGx4`` gates put the clocks at 192.5 to 200.0 ps at SS and
114.3 to 121.5 ps at FF (run full), inside both windows, with 720 hold
buffers at the tree step. 31 hold buffers still stood on the write data of
the two upper SRAMs, whose clocks were 6 to 7 ps later than the lower ones'.
Their write data leave ``vertex_port.stage3_data``, whose gated branch
switches at 150 ps at FF on the early side against 175 ps on the late side,
so sign-off's derating takes about 25 ps from every write input's hold.

Two changes close it. Each gate now takes its own cell by its own pin's
latency, and the read and write clocks have targets of their own, as their
windows allow: the read clock's lower edge is the read data's hold, and the
write clock has no lower bound but the write setup, with over 400 ps to
spare. With a cell per gate and one target of 198 or 195 ps (runs pg198 and
pg195), hold repair still put 5 and 3 buffers on the upper SRAMs' top write
data bits. With the read gates at the cell nearest to 198 ps, the write
target at 170 ps (below what the cells reach, so each write gate takes the
fastest cell that the branch allows) and the branch buffer in SLVT
(``SRAM_BRANCH_BUFFER``, ``BUFx12``), no hold buffer stands in an SRAM input
cone (run v12, the layout of run pgate; a ``BUFx16f`` branch buffer gave the
same, run v16). Once the pins were frozen (section Floorplan), the nearest
cell put one read clock at 190.1 ps in the estimate, across the 17 ps step
between RVT ``ICGx5`` and LVT ``ICGx3``, about 182 ps in sign-off and under
the window. A read gate therefore takes the fastest cell at or above its
target of 195 ps, which gave run v12's cells again (run frozen). Sign-off
put run frozen's read clocks at 189.3 to 199.2 ps at SS and 118.5 to 121.5
ps at FF, the write clocks at 161.8 to 166.2 ps at SS and 105.1 to 111.6 ps
at FF, the write inputs' hold at 44.6 ps at FF and the read data's hold at
43.1 ps at SS (runs/2026-12-24-sram-gates-2.1.rst). Each macro's write
clock leads its read clock by 24 to 37 ps at SS and 8 to 16 ps at FF. The view has no
timing between its two ports, and the RTL drops a read of the address
written on the same edge, so only different addresses meet on one edge.

In release 2.0 the SRAMs took both clocks from one gate in the freeze group
(``vertex_buffer.gate_memory``, an ``ICGx4`` on the root net at the pins'
centre) and one ``BUFx16f`` beside each SRAM, which gave 200 ps at SS and
108 ps at FF. A port gate added in series below that branch would put the
pins near 269 ps at SS and 140 ps at FF, past the write bound at FF, and
hold repair would then load the SRAM inputs again. The first pass of release
1.1 (run full2) hung the gate on a leaf of the tree and put one buffer on
each row of two SRAMs, which gave 533 ps at SS and 271 ps at FF, and hold
repair then put 2,235 buffers into the write paths to make up the
difference.

``make sram-clocks`` reports both clocks of every SRAM from the last full
sign-off run's parasitics at SS and at FF, and fails where a clock leaves its
window, where a path through the SRAMs keeps less slack than the view leaves
out at that corner, or where a hold buffer stands in an SRAM input cone.

Floorplan
---------

The outline is a rectangle about 1.2 times as tall as wide. Utilization is
measured on the routed design as standard cells (taps, clock tree and repair
buffers included, fill and decap excluded) plus the SRAMs over the core area,
and must come to 56%. The core area is therefore (routed cell area + SRAM
area) / 0.56.

Release 1.0 fixed its outline at RTL freeze from the first full pass, before
the SRAM clock branch and the hold repair change took 2,776 hold buffers out,
and it routed at 54.3%. Release 1.1 takes the outline from release 1.0's
routed layout instead: 5,731.4 um2 of standard cells and 1,123.6 um2 of SRAM
(``scripts/utilization.py`` on the final DEF of run recovered) need
12,241 um2 of core at 56%, or 101.00 x 121.20 um at an aspect of 1.2. On the
site (0.054 um) and row (0.27 um) grid that is 1,870 sites by 449 rows,
100.98 x 121.23 um. With the 1.08 um margin on every side the die is
103.14 x 123.39 um, 12,726 um2. The outline has no slack in either
direction, since one more row would make the die 12,754 um2 and one more
site column 12,733 um2, both over the 12,730 um2 goal.

Release 2.0 fixes its outline from run pass2, the first full pass of the
re-pipelined RTL: 6,837.5 um2 of routed standard cells and 1,123.6 um2 of
SRAM need 14,226 um2 of core at 56%. The outline is 2,018 sites by 485
rows, 108.972 x 130.95 um (aspect 1.202), and the die 111.132 x 133.11 um,
14,793 um2, 793 um2 over the grade's budget of 14,000 um2 (section Size).
``scripts/outline.py`` derives it from a routed DEF and fails when the die
passes a budget. The frozen RTL routed at 56.01% in it (run pass5).

Release 2.1 keeps release 2.0's outline, macro places, supply grid and
signal pins. The vertex, primitive and rasterizer pins are placed by rule
from the outline, but the pin placer puts the ring pins (north) and the
clock, reset and scan pins (south) where the netlist draws them, and 2.1's
netlist moved 108 of them (runs full and pgate: ``clk`` by 0.48 um,
``ring_clk`` by 9 um). Those pins now take release 2.0's places from
``flow/frozen_pins.txt``, which ``scripts/frozen_pins.py`` wrote from the
floorplan of commit b4ba70a, and the floorplan stage fails unless every
signal pin stands as there. ``make frozen-pins`` checks the final layout
against the file, and ``make check-floorplan`` the placed one.

Data flows west to east. The four SRAMs stand in two columns at the west edge,
vertically centred. Copy A is flush with the west core edge with its pins
facing east, and copy B stands east of it with its pins facing west, so that
matching bits of both copies face each other across a channel of 15.12 um
that holds the vertex and primitive input registers, the write drivers and the
read-data registers. The vertex and primitive pins sit on the west edge over
copy A and reach that channel in a straight line. The shared stage and the
view pipe fill the middle, and the emitter, the output queue and the
rasterizer registers a strip along the east edge, where the 384 data pins
are spread over the full height in bit order, even bits on M4 and odd bits
on M6, with ``rast_ready`` and ``rast_valid`` in the middle between bits 191
and 192 (section Rasterizer link). The ring node sits at the
north edge under the ring pins, and ``clk``, ``rst_n`` and the scan ports
enter at the south edge centre. Rows are cut 0.54 um around each SRAM, and
the taps stand every 25 um along the rows.

The floorplan script derives every position from the core size, so the
smaller outline was planned again rather than scaled. The table gives what
release 1.1 keeps from release 1.0 and what changed.

===================== ============================ ============================ ==========================================
item                  release 1.0                  release 1.1                  reason
===================== ============================ ============================ ==========================================
core                  102.492 x 123.12 um          100.98 x 121.23 um           56% of release 1.0's routed area
die                   104.652 x 125.28 um, 13,111  103.14 x 123.39 um, 12,726   1.08 um margin kept
rows, taps            456 rows, 651 taps           449 rows, 649 taps           same 25 um tap distance
SRAM columns          x 1.08 and 24.56 um          unchanged                    both cores are wide enough for the same
                                                                                channel, so the columns stay where they are
SRAM stack bottom     y 28.08 um                   unchanged                    centre snapped to 8 rows, 0.54 um below
                                                                                the core's centre line in both
rows beside the SRAMs cut 2 um from each SRAM      cut 0.54 um from each SRAM   the tap inserter cut the rows again with a
                                                                                2 um halo of its own, which left the
                                                                                channel rows 11.07 um long and their rails
                                                                                fed from one end; they are now 14.04 um
vertex, primitive     M6, 0.384 um apart, centred  unchanged                    the stack did not move
pins                  on the SRAM stack
rasterizer pins       0.319 um apart, M4 and M6    0.314 um apart               spread over the shorter east edge
ring pins             within 20 um of the north    within 20 um of the new      follows the centre, 0.76 um west
                      edge centre                  centre
clock, reset, scan    within 12 um of the south    within 12 um of the new      follows the centre
pins                  edge centre                  centre
M5, M6 straps         pairs every 5.4 um           unchanged                    below
M7 straps             pairs every 21.6 um          unchanged                    below
M8, M9 straps         pairs every 21.6 um, five    pairs every 10.8 um, nine    below
                      on M9                        VDD and ten VSS on M9
SRAM grid halo        0.54 um on every side        0.54 um east and west,       the core straps ended exactly on the first
                                                   0.27 um north and south      rail above and below copy A and left it
                                                                                11 um without a via
===================== ============================ ============================ ==========================================

Signals route on M2 to M7. The supply grid has M1 and M2 rails, M5 vertical
and M6 horizontal straps (the M5 straps cross the SRAMs to reach their M4
supply stripes), M7 vertical straps, and M8 and M9 straps, which carry no
signals and form the block's supply pins on M9.

Supply straps
~~~~~~~~~~~~~

The static drop limit is 3% of 0.70 V per rail, 21 mV, with each SRAM taken
as 3 mW (an estimate). The chip grid's drop from the bumps to the block's M9
straps adds to the block's own, so we design the block for at most 2%
(14 mV) and leave at least 1% to the chip grid. The rail current on the
workload is 74.9 mA. The drop analysis takes each SRAM at its Liberty power
plus the 3 mW, 8.5 mW or 12.2 mA, so the four SRAMs draw 65% of the current
on 9% of the core.

Each layer was sized as follows, with resistances from the sign-off
extraction rules (0.401 ohm per square on M7 to M9) and the rail's own
figure, about 17.5 ohm per um for M1 and M2 together, read from the
sign-off voltages of run recovered.

- M1 and M2 rails follow the rows. A cell drawing a current I at a distance
  d beyond the last via stack loses I x 17.5 ohm/um x d. The SRAM clock
  buffers draw about 45 uA each, the most of any cell, so they stand on the
  M5 pair nearest to their SRAM's clock pins. In release 1.0 two of them
  stood 4 um beyond the last stack at the end of a channel rail and lost
  3.2 mV there, which made them the worst nodes of the block.
- M5 and M6 pairs every 5.4 um keep every point of a rail within 2.7 um of a
  via stack. A rail with the average load of about 1.4 uA per um then drops
  j r p^2 / 8 = 0.1 mV between stacks, so the pitch is set by the signal
  tracks the straps take (6% of M5), not by the drop.
- M7 is a signal layer and keeps its pairs every 21.6 um. Each SRAM column
  has one M7 VDD strap over it (0.544 um wide, 0.74 ohm/um), fed from the
  M8 crossings, and an SRAM draws 0.36 mA per um of its height. If all of
  it ran along that strap between crossings L apart, it would lose
  j r L^2 / 8, which is 15.6 mV at the former M8 pitch of 21.6 um. The M6
  straps share part of it with the neighbouring M7 straps, and release 1.0
  read a floor of 12 to 14 mV over the SRAM columns.
- M8 and M9 carry no signals, so their pitch costs no routing. At 10.8 um
  the run along M7 halves and the bound above falls to a quarter, 3.9 mV.
  The tenth VDD strap on M9 would leave the core, so M9 holds nine VDD and
  ten VSS straps.

The sign-off drop analysis of run outline4 gives 9.4 mV (1.34%) on VDD and
9.2 mV (1.32%) on VSS (estimate), both at copy B high, against 18.5 mV
(2.65%) in release 1.0. With the rows at the keep-out but the SRAM clock
buffers still at their pins' centre and M8 and M9 every 21.6 um (run
outline2), VDD read 15.9 mV (2.27%) at an SRAM clock buffer on the west end
of a channel rail, 2.4 um beyond its last stack.

Size
----

Release 2.0
~~~~~~~~~~~

The re-pipelined netlist of the RTL freeze (commit 8270aa0, depth 5, run
pass5) against release 1.3's (commit 36d076f, as in the tables further
below), both from ``scripts/unit_size.py`` on the synthesized netlist. Areas
are the slow-corner Liberty areas.

========================== ====== ===== ======= ====== ===== =======
unit                       1.3                  2.0
-------------------------- -------------------- --------------------
\                          cells  flops um2     cells  flops um2
========================== ====== ===== ======= ====== ===== =======
vertex port                   954   533   175.3    950   533   174.9
primitive port                129    69    23.6    129    69    23.6
vertex buffer                  32     0     3.8     33     0     3.9
vertex select               1,503   665   272.8  1,503   665   272.8
shared stage                7,282 1,479 1,033.4  7,574 2,206 1,209.9
view pipe                  15,823 1,670 2,118.1 19,392 2,972 2,722.6
emitter                     4,323 2,314   874.6  4,336 2,314   877.3
freeze copies                  \-    \-      \-     11     7     2.5
ring node                   1,215   469   211.3  1,206   469   211.2
configuration crossing        436   208    81.1    442   209    81.7
reset synchronizers, top       19     6     2.7     19     6     2.7
standard cells             31,716 7,413 4,796.6 35,595 9,450 5,583.2
========================== ====== ===== ======= ====== ===== =======

The new stages add 2,037 flops, all in the view pipe (1,302) and the shared
stage (727). In the view pipe they are the x delay line, four stages longer
(282), the reciprocal (286), the ny products and difference (284), the
gradient products (218), the determinant (88), the area conversion (32), the
box stage ahead of P (96) and the valids (16). In the shared stage they are
the queue's two more entries (417), the z deltas (132), the nx products
(109) and difference (66). The operators carry most of them because a
product cut into two stages is cheapest in time where its partial products
are registered as carry-save words. Splitting a 24 x 24 product into two
half products instead would save 39 flops per FP32 multiply, but the first
stage keeps 93% of the old one's depth, and the cut gains nothing at 0.8 ns.
The freeze adds seven copies and the reload wait one counter bit.

Routed, the design carries 6,868.9 um2 of standard cells (run pass5),
against release 1.3's 5,815, and at 56% with the 1,124 um2 of SRAM that
needs the outline of section Floorplan, a die of 14,793 um2. That is 793 um2
(5.7%) over the grade's budget of 14,000 um2. The budget admits about
6,439 um2 of routed cells, 624 um2 more than release 1.3, while the new
design needs 1,054 um2 more. Almost all of the growth is
the new flops: 2,037 scan flops of 0.3645 um2 each are 742 um2 before their
clock tree and hold buffers. The view pipe accounts for two thirds of it and
the shared stage's queue and operators for the rest. Synthesis at its high
effort gave 96 um2 less at synthesis and the same area after the clock tree
and repair (7,883 against 7,877 um2 with the SRAMs, in release 1.3's
outline), so it was not kept. The queue depth of the output queue, the one
size the architecture lets move, is fixed at 5 for this grade. The miss
stands in the sign-off's pending list with these figures.

Release 1.3
~~~~~~~~~~~

The size is planned from the synthesized netlist at the largest allowed
output queue (``OUT_QUEUE_DEPTH`` = 5). The design is neither padded nor cut
to approach a planned count. The tables give the netlist of commit 36d076f at
depth 5, which is byte for byte the netlist of runs full2 and full3. Flops,
clock gates and SRAMs keep their instance names in the flat netlist. Every
other cell is counted with the unit whose flops, clock gates or SRAMs it
feeds. A cell that feeds several units goes with the unit that drives it, or
else with the one that takes most of its loads.
``scripts/unit_size.py`` prints both tables and checks that the totals equal
those of the synthesis report (31,720 cells, 7,413 registers and 5,897.4 um2,
SRAMs included). Areas are the slow-corner Liberty areas.

========================================== ====== ===== ========== ======== =======================================
unit                                        cells flops area (um2) in flops content
========================================== ====== ===== ========== ======== =======================================
vertex port (``vertex_port``)                 954   533      175.3      89% four 128-bit vertex stages
primitive port (``primitive_port``)           129    69       23.6      85% pin register, read stage
vertex buffer (``vertex_buffer``)              32     0        3.8       0% SRAM clock gate and enables
vertex select (``vertex_select``)           1,503   665      272.8      71% slot compares, five 124-bit vertices
shared stage (``shared_stage``)             7,282 1,479    1,033.4      42% three FP32 adders, a multiplier, queue
view pipe (``view_stage``)                 15,823 1,670    2,118.1      23% determinant, reciprocal, FP32 operators
emitter (``output_stage``)                  4,323 2,314      874.6      77% output queue, rasterizer register
ring node (``ring``)                        1,215   469      211.3      65% shadow and committed sets
configuration crossing (``configuration``)    436   208       81.1      75% active set, handshake
core reset synchronizer (``core_reset``)        6     3        1.1      80% synchronizer
ring reset synchronizer (``ring_reset``)        4     3        0.9      95% synchronizer
top level                                       9     0        0.7       0% scan-out buffers
standard cells                             31,716 7,413    4,796.6      45%
SRAMs (4 macros)                                4          1,100.8          abstract view (estimate)
netlist                                    31,720 7,413    5,897.4
========================================== ====== ===== ========== ======== =======================================

The view pipe holds half of the cells, since it contains the determinant, the
reciprocal and five FP32 operators. The emitter and the shared stage are
mostly queue flops. Because a cell is counted where its output goes, the read
select of the shared stage's queue (about 1,300 cells whose inputs all come
from the shared stage) appears in the view pipe. The SRAM row is the area of
the abstract view that synthesis reads, and the four SRAMs take 1,124 um2 in
the layout. The units with several parts divide as follows.

============ ===== ===== ========== ======== ============================================
unit         cells flops area (um2) in flops part
============ ===== ===== ========== ======== ============================================
shared stage 2,487   148      274.4      16% z deltas, two FP32 adders
shared stage   573   106       78.0      40% y deltas and their FP32 conversion
shared stage 1,833   104      230.2      13% nx products, one FP32 multiplier
shared stage 1,073    74      124.7      17% nx difference, one FP32 adder
shared stage 1,282 1,041      320.6      95% queue of five 207-bit triangle entries
shared stage    34     6        5.4      33% valids and clock gates
view pipe    1,495   582      244.9      69% x of both views, deltas, 60-bit x delay line
view pipe    2,028   124      278.8      13% determinant, two 21 x 21 products
view pipe      888    96      108.1      26% x deltas and determinant to FP32
view pipe    2,399   125      307.2      12% reciprocal, seed table and two products
view pipe    4,350   250      540.9      13% ny, two FP32 multipliers and an adder
view pipe    2,490    80      329.0       7% depth gradients, two FP32 multipliers
view pipe    2,086   386      294.9      38% register P, gradient rounding, clipped box
view pipe       87    27       14.2      56% valids, facing, culls, clock gates
emitter      2,314 1,920      578.4      97% output queue, five 384-bit entries
emitter      1,966   389      291.0      39% rasterizer register and read select
emitter         43     5        5.2      28% write pointer and freeze
============ ===== ===== ========== ======== ============================================

In run full2 the 31,716 standard cells of synthesis became 37,545 placed
cells (taps aside), 18% more. The scan flops replace the plain flops one for
one, so scan adds only buffers. The steps were counted by instance name in the
run's final DEF, and its 2,101 tap and edge cells are left out.

============================================================= =======
step in run full2                                               cells
============================================================= =======
synthesized standard cells                                     31,716
port buffers (236 inputs, 436 outputs)                           +672
buffers of ``scan_en`` (322) and of the scan outputs (9)          +331
tie cells, one per load                                          +274
buffers of the design and timing repair                        +1,000
logic restructured by the timing repair (904 cells for 1,168)    -264
clock tree (382 buffers, 2 at the SRAMs)                         +384
hold buffers                                                   +3,432
placed cells, taps aside                                       37,545
============================================================= =======

The placed figure of run full2 includes its 3,432 hold buffers. About two
thirds of them (2,235) lay on paths into the SRAM inputs, whose clock arrived
late on the gated branch. With the SRAM clock branch (section Clocks and resets), run sram-branch
(commit bef0d3c, same netlist) places 35,368 cells with taps aside, with
1,115 hold buffers and none of them on the SRAM inputs. That is the planned
placed size. The specification's limit of 100,000 cells applies to the
synthesized count, which the design meets with 31,716.

The requirements estimate about 50,000 placed cells without a breakdown by
unit, so we can only say where this design is small. The vertex buffer keeps
its 32,768 bits in four SRAMs, which count as four cells, and both views go
through one set of arithmetic one edge apart, with no datapath wider than the
42-bit determinant, so the shared stage and the view pipe together come to
23,105 cells. Flops, on the other hand, are 45% of the standard-cell area,
and the two queues alone hold 2,955 of them (the emitter's five 384-bit
entries and the shared stage's five 207-bit entries).

Compact part
------------

Release 2.1 is signed off at 1.25 GHz in release 2.0's outline of 14,793
um2, 793 um2 over the grade's planning budget of 14,000 um2, and an area
recovery at an output queue depth of 5 cannot reach the budget (design
review, A1 to A5). The requirements accept depths 2 to 5. Release 2.2
therefore builds a second part of the same grade, the compact part: the
same RTL at ``OUT_QUEUE_DEPTH`` = 2 in an outline of its own, for the
products whose rasterizer keeps up. The main part stays release 2.1's design
at depth 5, and its layout does not change. Both parts build from one
commit.

Parts and the depth
~~~~~~~~~~~~~~~~~~~

Each part has a design description that is the one source of its queue
depth: ``design.json`` (main, depth 5) and ``design_compact.json``
(compact, depth 2) set the define ``TSU_OUT_QUEUE_DEPTH``, which is the
default of the top's ``OUT_QUEUE_DEPTH`` and has no fallback in the RTL.
Synthesis, the equivalence reference, the reset X check, the clock gating
and reload window testbenches, the depth runs and the sign-off's bench,
coverage, mutants, gate simulation and equivalence all take the depth from
the description, and the locked testbench runs unchanged at both depths.
``scripts/design_depth.py`` reads the depth, compares the two descriptions
(they may differ in the define alone) and counts the output queue entries
of a netlist. The synthesis step and the netlist X check fail on a netlist
whose depth is not the description's.

``PART=compact`` selects the compact part for every target of the
Makefile, with its settings in ``flow/part_compact.mk`` and its build in
``build/tsu_compact/``; ``flow/part_main.mk`` holds the main part's, and
the main part is the default. A part's file names its description, build
folder, sign-off configuration, outline, pin file, spare grid and SRAM gate
targets, and the Makefile keeps each part's SRAM clock windows, ECO
configuration and layer digest.

======================== ==================================== ====================================
item                     main part                            compact part
======================== ==================================== ====================================
description, depth       ``design.json``, 5                   ``design_compact.json``, 2
output queue             5 records, 1,920 flops               2 records, 768 flops
sign-off                 ``signoff/tsu.toml``, ``tsu``        ``signoff/tsu-compact.toml``,
                                                              ``tsu-compact``
limits                   ``tsu.limits.toml``                  ``tsu.limits.toml`` and
                                                              ``tsu-compact.limits.toml``
die goal                 at most 14,795 um2                   at most 14,000 um2
metal-only ECO           ``signoff/tsu_eco.toml``             ``signoff/tsu_compact_eco.toml``
pin file                 ``flow/frozen_pins.txt``             ``flow/frozen_pins_compact.txt``
build                    ``build/tsu/``                       ``build/tsu_compact/``
======================== ==================================== ====================================

Size
~~~~

The first synthesis at depth 2 against release 2.1's, both from
``scripts/unit_size.py`` (slow-corner Liberty areas):

========================== ====== ===== ======= ====== ===== =======
unit                       main (depth 5)       compact (depth 2)
-------------------------- -------------------- --------------------
\                          cells  flops um2     cells  flops um2
========================== ====== ===== ======= ====== ===== =======
vertex port                   950   533   174.9    950   533   174.9
primitive port                129    69    23.6    129    69    23.6
vertex buffer                  42     0     5.9     42     0     5.9
vertex select               1,506   665   273.0  1,505   665   273.0
shared stage                7,651 2,206 1,216.0  7,676 2,206 1,218.0
view pipe                  19,147 2,984 2,765.1 19,422 2,984 2,783.3
emitter                     4,328 2,314   877.2  2,734 1,158   455.4
freeze copies                  11     7     2.5     12     7     2.6
ring node                   1,205   469   210.7  1,201   469   210.7
configuration crossing        445   209    81.7    445   209    81.7
reset synchronizers, top       19     6     2.7     19     6     2.7
standard cells             35,433 9,462 5,633.3 34,135 8,306 5,231.8
========================== ====== ===== ======= ====== ===== =======

Only the emitter shrinks: 1,156 flops (three 384-bit entries, the wider
pointers and three entry gates) and three fifths of the read select, 421.8
um2 in all. The view pipe and the shared stage differ by a few tenths of a
percent, which is synthesis placing the same logic differently. Release 2.1
grew from 5,633.3 um2 at synthesis to 6,858.2 um2 routed (x 1.217), so the
compact part was expected to route about 6,369 um2. At 56% with an aspect
of 1.2 and the 1.08 um margin, ``scripts/outline.py --cells 6369`` gives a
core of 1,955 sites by 469 rows, 105.57 x 126.63 um, and a die of 107.73 x
128.79 um, 13,874.5 um2, within the budget. The first full pass (run
compact1) routed 6,363.9 um2, 56.01% of that core.

Outline and pins
~~~~~~~~~~~~~~~~

The floorplan script places everything from the core size, so the main
part's plan holds on the smaller outline: the SRAM columns at the west
edge, centred, with the 15.12 um channel, the output strip and its eight
gate boxes along the east edge, the ring node under the north pins, 16 spare
clusters on a 4 x 4 grid, and the same supply straps. The east edge is 4.3
um shorter, so the 386 rasterizer pins stand 0.328 um apart instead of
0.339 um and each gate box is about 0.5 um shorter.

The pin file ``flow/frozen_pins_compact.txt`` was derived from release
2.0's before the first compact floorplan by ``scripts/frozen_pins.py
derive``. The ring pins (north) and the clock, reset and scan pins (south)
keep their offsets from their edge's centre, moved to the nearest track of
their layer. The vertex and primitive pins (west) and the rasterizer pins
(east) are placed by the floorplan's own rule on the new edges, and the
script follows the pin placer's rounding to tracks. Derived for the main
part's outline, the rule gives ``flow/frozen_pins.txt`` back line for line.
The first compact floorplan placed all 692 pins exactly as derived, and the
floorplan stage fails unless every pin does. ``make frozen-pins`` checks a
part's final layout against its own file and fails it against the other
part's file.

SRAM clock windows of the compact part
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The windows of section SRAM clock branch come from release 2.0's register
clock arrivals, and the compact tree has 1,156 fewer sinks in a smaller
core, so they were derived again from the compact part's first full pass
(run compact1, ``make sram-clocks`` on sign-off's parasitics) with the
same table. ``scripts/sram_windows.py`` applies it: each slack, less what
the SRAM's typical-only view leaves out, bounds the latency at 1.05 times
the change when it grows and 0.95 when it shrinks, lower bounds from the
latest pin and upper bounds from the earliest.

===== =============================== ====== ===== ========== ======== ========== ==================
clock path                            corner check slack (ps) left out L now (ps) bound on L (ps)
===== =============================== ====== ===== ========== ======== ========== ==================
read  read data into select registers SS     hold        54.7        0      203.2 L at SS >= 146
read  read data into select registers FF     hold       125.6       41      125.4 L at FF >= 37
read  read data into select registers SS     setup      498.7       87      195.3 L at SS <= 587
read  read address and enable         SS     hold       189.3       38      195.3 L at SS <= 339
read  read address and enable         FF     hold        47.2       38      118.2 L at FF <= 126
write write data, address and enable  SS     hold       194.1       38      160.1 L at SS <= 308
write write data, address and enable  FF     hold        49.8       38      103.6 L at FF <= 114
===== =============================== ====== ===== ========== ======== ========== ==================

So the compact read window is 146 to 339 ps at SS and 37 to 126 ps at FF,
and the write clock must stay under 308 ps at SS and 114 ps at FF. In the
first pass the read clocks stood at 195 to 203 ps at SS and 118 to 125 ps
at FF, less than a picosecond under the FF bound that the read address hold
sets. The read gate target is the SS lower edge plus the 12 ps that the
flow's estimate needs, as in the main part, 158 ps, which moves the read
clocks about 40 ps earlier and away from that bound. The write data kept
11.8 ps of hold beyond what the view leaves out at FF, against 6.6 ps in the
main part, with no hold buffer on an SRAM input, so no change on the
launching side was needed. The main part's write target of 170 ps lay above
the fastest write gate here (163 to 171 ps in the flow's estimate), and two
write gates took a slower cell, so the compact part's write target is 150
ps, below every cell.

Back-pressure
~~~~~~~~~~~~~

The compact part trades buffering for area. Its pipe freezes after fewer
edges of a rasterizer stall than the main part's, and since the freeze is
registered and pops are not counted, after a full stall the pipe moves
again two edges after the first pop. The queue and the output register
cover those two edges, so no output edge is lost while records wait.

``make backpressure`` measures this on the RTL, outside sign-off, with the
ready rate testbench (``tb/ready_rate_tb.sv``), which drives the workload
as fast as the block takes it, checks every record against the workload's
expected records and the valid/ready hold rule, and counts records over the
cycles from the first record to the last. The two testbench rows apply the
top-level testbench's back-pressure rules to the workload: its steady modes
(ready at random with 50%, 80% and 20%, then on every second, third and
fifth edge, changing every 120 primitives) and its drops (ready low for 1
to 20 edges, from 0 to 16 edges after every fifth primitive's accept).

======= ===== ======================================= ================= ========== =======================
part    depth ready pattern                           records per cycle ready duty records per ready cycle
======= ===== ======================================= ================= ========== =======================
main    5     always ready                            1.0000            1.0000     1.0000
main    5     top-level testbench, steady modes       0.3492            0.3492     1.0000
main    5     top-level testbench, drops after accept 0.6042            0.6042     1.0000
main    5     random, p = 0.9                         0.9040            0.9040     1.0000
main    5     random, p = 0.75                        0.7592            0.7592     1.0000
main    5     random, p = 0.5                         0.5056            0.5056     1.0000
main    5     low 8 edges in every 32                 0.7498            0.7498     1.0000
compact 2     always ready                            1.0000            1.0000     1.0000
compact 2     top-level testbench, steady modes       0.3481            0.3481     1.0000
compact 2     top-level testbench, drops after accept 0.6042            0.6042     1.0000
compact 2     random, p = 0.9                         0.9040            0.9040     1.0000
compact 2     random, p = 0.75                        0.7592            0.7592     1.0000
compact 2     random, p = 0.5                         0.5056            0.5056     1.0000
compact 2     low 8 edges in every 32                 0.7498            0.7498     1.0000
======= ===== ======================================= ================= ========== =======================

On this workload both parts send a record on every cycle that the
rasterizer is ready, so all of the loss comes from the ready pattern and
none from the depth. The workload has no culled view and its input never
runs dry, so once a stall has filled the queue a record always waits. A
stream with culls or input gaps could separate the depths, and none was
run. Seeds 2 and 3 gave 1.0000 records per ready cycle on every row too.
A copy of the RTL whose emitter freezes one record late fails the bench
under back-pressure and passes it with the rasterizer always ready
(``tests/cases/ready_rate_freeze_late.patch``, ``make
backpressure-faults``).

Leakage recovery of the compact part
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 leaks 21.0 uW at TT after recovery against release 2.0's
15.0 uW. The trace of that rise (run record leakage-trace-2.1) found that
setup at SS holds almost all of the cells left at LVT and SLVT, in the
arithmetic of the view pipe and the shared stage and their registers.
Release 2.0's repair after routing started from a failing design and
upsized and swapped 6,612 cells to reach +21.5 ps, where 2.1's started from
+4.0 ps and stopped at +11.3 ps, so 2.1 entered recovery with 546 endpoints
under 60 ps against 49. Recovery takes back the faster flavours but keeps
the sizes, so it had less headroom to trade in 2.1.

The compact part therefore aims the repair after the clock tree and after
routing 15 ps above the setup margin (``SETUP_SLACK_MARGIN``), and recovery
runs both flavour steps a second time for the swaps that the first pass took
back (``RECOVER_RETRY``). Both are settings of the compact part alone, so
the main part's layout stays release 2.1's. With the same recovery, the
15 ps margin left 18.2 uW against 19.1 uW at the 0 ps margin, at the same
routed area and the same slack after recovery (runs compact3 and compact4).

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

Clock gates sit on every pipeline stage group, and each data gate opens
only on an advance that brings its stage an item. Both views of a triangle
pass the view pipe, so its data gates open twice for each triangle, and the
shared stage's gates once, except for its multiplier, which is used twice.
Assertions in the view pipe and the shared stage state these rules for
every gated register outside reset and scan shift. The sign-off mutant runs
leave assertions out, so a separate clock gating testbench (``tsu_gate_tb``)
checks every clock gate of the design on every edge against the vertices,
triangles, views and records that reach its stage, on traffic with gaps and
rasterizer stalls, and fails a gate that has no rule. It also checks that no
freeze-group gate passes an edge on which a freeze copy holds, so that all
copies close their gates on the same edge. That bench reaches into the design's clock gate cells,
which the top-level testbench never does, and it counts as an extra bench
of the mutant check.

Timing is closed with a free Vt mix. Leakage recovery then swaps cells with
slack to slower Vt on the routed layout until SLVT is at most 25% of the cells
and RVT at least 35%, with setup and hold met at both corners.

Leakage recovery
----------------

Once timing is closed, a stage on the routed layout moves every cell whose
slack allows to the next slower Vt of the same cell, SLVT to LVT and then
LVT to RVT. The kit's three flavours of a cell have the same size, pins and
routing obstructions and differ only in their implant layers, so the wires
stay as they are and only the GDS changes. Clock gates, the cells of the
clock tree, taps and fill keep their flavour. So do the rasterizer link's
cells: the cone from ``rast_ready`` to the output register's gate enables,
and the output flops with their inverters and port buffers (1,158 cells in
release 2.0). Keeping them at the flavour that timing repair gave them costs
0.39 uW of TT leakage and moves about 780 cells from RVT to LVT (run h1
against run pass5). The swaps are made in batches,
from the cells with the most slack down. After each batch both modes are
timed with scan_en as their SDCs set it, setup at SS and hold at FF, on the
stage's own extraction of the routed wires, and swaps are taken back on
every path that ends under the margin. An endpoint that starts under the
margin may not lose slack.

The margin covers the difference between the flow's timing and sign-off's.
We compared them endpoint by endpoint on the routed layout of run full2,
whose netlist the clean-checkout sign-off run also timed: 15,618 setup
endpoints at SS and 15,613 hold endpoints at FF in the func mode. A timer
session of our own with sign-off's parasitics gave sign-off's slacks to
within 0.1 ps at SS and 0.4 ps at FF, so the endpoints and constraints
match. The table gives the flow's slack minus sign-off's, in ps (positive
where the flow reads more slack).

============================== ============ =========== ============ ================== ========== =========== ==========
estimate in the flow           setup mean   setup 99%   setup worst  setup worst < 100  hold mean  hold 99%    hold worst
============================== ============ =========== ============ ================== ========== =========== ==========
global routes                  -7.3         +3.1        +15.0        -2.4               +0.4       +6.6        +11.4
extraction of the routed wires -4.7         +4.7        +8.8         -3.2               +0.2       +3.2        +9.9
============================== ============ =========== ============ ================== ========== =========== ==========

The column "setup worst < 100" takes only the endpoints with less than
100 ps of setup slack at sign-off.

The extraction is the closer estimate, so the stage extracts. Recovery
brings endpoints that have slack today down to the margin, so the error at
every endpoint counts, not only at those that are critical now. We
therefore take the worst error over all endpoints rather than a percentile.
The 99th percentile (5 ps at setup) would leave about one endpoint in a
hundred failing at sign-off once it sits at the margin. The setup margin is
10 ps, above the worst 8.8 ps. At hold the worst error was 9.9 ps on full2
and 10.8 ps on the layout of the recovery run below, both at the same
multiplier register with about 90 ps of hold slack, so the hold margin is
11 ps. Near the margin the flow reads setup 3 to 24 ps worse than sign-off,
so in practice the setup margin is larger than its figure.

The flow reads the most setup slack in excess at the registers behind the
vertex input bus (``vertex_port.stage1_*``, 6.5 to 8.1 ps at about 310 ps of
slack) and on some scan hops, which agrees with the requirements' caution
about the input buses. The repair stages free scan_en, but on the full2
layout that showed some func endpoints up to 13.7 ps better at setup and
20.2 ps better at hold than with scan_en held at 0, which would have used up
the margin. The stage therefore times both modes as written.

Run recovered (commit 73a5344) gave these figures. The Vt mix and TT leakage
come from ``scripts/vt_mix.py`` and ``scripts/leakage.py`` on the stage's
input (``5_2_eco``) and on the final layout. The slacks before are the
stage's own, on its extraction, and those after are sign-off's.

============================ =============== ===============
figure                       before          after
============================ =============== ===============
RVT cells                    20,381 (58.4%)  24,740 (70.9%)
LVT cells                    9,026 (25.9%)   8,359 (23.9%)
SLVT cells                   5,502 (15.8%)   1,810 (5.2%)
TT leakage, standard cells   51.0 uW         25.0 uW
TT leakage, SRAMs            516 uW          516 uW
setup slack, SS, func        +23.0 ps (flow) +16.2 ps
hold slack, FF               +11.0 ps (flow) +10.4 ps
============================ =============== ===============

The SRAM leakage rests on the SRAM's abstract Liberty view and is an
estimate.

The stage swapped 2,906 cells from SLVT to LVT, 786 from SLVT to RVT and
3,573 from LVT to RVT. The endpoints that stopped further swaps are the
arithmetic of the view pipe and the shared stage (the multipliers, the
reciprocal and the subtractors), which took back 1,907 and 687 swaps. After
recovery 720 endpoints are under 50 ps at SS, 713 of them in these two
units. On the hand-off check's own extraction, with the committed SDC, the
rasterizer output bus keeps 138 ps of setup slack at SS and the link inputs
296 ps, so neither limited the recovery. The
tightest port group is ``rast_ready``, at 61 ps.

In the release 1.1 outline (run outline4) the stage went from 20.7% to 7.3%
SLVT and from 59.0 to 30.0 uW of TT leakage in the standard cells, with
3,720 swaps from SLVT to LVT, 933 from SLVT to RVT and 2,373 from LVT to RVT.
The view pipe and the shared stage limited it again, and no port register
was among the endpoints under 50 ps. The comparison with release 1.0 is in
the run record of the outline at 56%.

Power
-----

Release 2.0 takes 70.05 mW on the workload at TT (run h1, the release
layout, estimate), 59.7 pJ per view record. Release 2.1 holds the same
function, ports, clocks, margins and outline to at most 62.0 mW (52.8 pJ
per view record), a goal of the sign-off configuration. Every figure here
comes from sign-off's power analysis of the routed layout on the workload's
activity, split by ``make power-groups`` and ``make power-budget``, and
rests on the SRAM's abstract view, so every figure with the SRAMs in it is
an estimate.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The four SRAMs take 42.56 mW of release 2.0's 70.05 mW. Sign-off adds a
fixed 3.75 mW to each (15.00 mW) that does not depend on activity, and the
rest comes from the macro's Liberty view, which puts 1.345 pJ on each
transition of ``rclk`` and ``wclk`` and little on anything else:

=========== ===== ===== ================ ========= ======= ===========
macro       rclk  wclk  ren_in + wen_in  switching leakage view total
=========== ===== ===== ================ ========= ======= ===========
each of 4   3.362 3.362 0.018            0.018     0.129   6.89
all four    13.45 13.45 0.07             0.07      0.52    27.56
=========== ===== ===== ================ ========= ======= ===========

All figures are mW (run h1, ``make power-budget``). In release 2.0 both
clock pins of every macro hang below one gate that only the freeze closes,
so the eight pins see every unfrozen edge, 8 edges a cycle and 26.90 mW,
whether or not a port is used, and the same at idle. The workload sends
1,606 triangles and 1,934 vertices in 3,423 cycles. Copy A reads 0.938
times a cycle (twice a triangle), copy B 0.469 times and each copy is
written 0.565 times, which the activity and the workload's own counts give
alike within 0.1%. Per-port clocks would see 5.07 edges a cycle.

Sign-off's power analysis counts the view's single pins only. The energy
tables of its buses (addresses, write data, mask) are left out, about 1.2 mW
for the four macros at 2.0's rates (``make power-budget``), which no
figure of either release holds.

The registers take 12.46 mW. The five groups that take most, with the x
delay line as one group for comparison (run h1):

============================== ==== ===== =============
register                       bits mW    loads a cycle
============================== ==== ===== =============
``view_stage.rec_data``        384  0.84  0.95
``vertex_port.stage1_data``    128  0.31  1.00
``output_stage.g_entry[3]``    384  0.24  0.19
``output_stage.g_entry[0]``    384  0.24  0.19
``output_stage.g_entry[2]``    384  0.24  0.19
x delay line (12 stages)       720  1.57  0.95
============================== ==== ===== =============

The view pipe's stage gates pass 95% of the edges on the workload, since
the pipe is full, so gating alone gains little there.

Changes and their savings
~~~~~~~~~~~~~~~~~~~~~~~~~

=========================== ======================= ===================================
change                      expected                measured (sign-off on the layout)
=========================== ======================= ===================================
a gate per SRAM port        9.8 mW (5.07 edges a    9.86 mW (70.05 to 60.20 mW, run
                            cycle instead of 8)     port1), of which 9.51 mW in the
                                                    SRAMs' view; 5.17 edges a cycle
x delay line in a store     about 1.9 mW (1.56 mW   1.60 mW net of the selects on
                            of registers and most   release 2.0 (70.05 to 68.45 mW,
                            of 0.54 mW of tree),    run xline2); with the port gates
                            for about 110 um2       1.25 mW (60.20 to 58.95 mW, runs
                                                    port1 and s2)
=========================== ======================= ===================================

The port gates (section SRAM clock branch) pass 5.17 edges a cycle, 0.10
more than the accesses, because a read that meets a write on its address
keeps its clock edge and every gate is open in reset. The clock tree and
gates lost 0.19 mW with the shared gate's four ``BUFx16f``, and the rest of
the design moved by 0.1 mW or less a group.

The x delay line carried each view's 60 bits of x through twelve stage
registers (``x1_q`` to ``x12_q``), although only the box stage and P read
them. It is now a store of twelve entries (``view_stage.x_store``). A
view's x is written once, into the entry that a one-hot pointer names on the
advance that moves the view into stage 1. The pointer turns on every
advance, so the box stage reads the entry one turn ahead of the pointer (the
view written 11 advances earlier) and P reads the entry under it (12
advances earlier). Each entry has its own clock gate in the freeze group,
opened by its write or the reset, so one entry of 60 bits loads per advance
instead of twelve stages. The store was taken under a rule set before it was
built: the routed design must stay at or below 57% with the selects,
pointer, gates and hold buffers counted, and its measured saving net of the
selects' power must be positive. On release 2.0's layout (run xline2
against h1) the selects took 77.7 um2 and 0.16 mW, the pointer, gates and
write side another 12.6 um2, and 624 inverters and 121 hold buffers between
the old stages went away, so the line grew by a net 52.6 um2 and the
utilization by 0.15 point, to 56.16%. The x line's registers fell from 1.56
to 0.32 mW and the workload power by 1.60 mW. The clock gating testbench
checks each entry gate against the pointer's turn, and its phase is taken
from the first write after a reset, since the bench cannot see the pointer.


Idle power
~~~~~~~~~~

``make idle-power`` simulates the final netlist with both clocks running,
both resets released at their minimum lengths, the reload over (checked by
reading ``STATUS`` over the ring), ``rast_ready`` high and no traffic, and
analyses 4,000 idle cycles as sign-off does, with the layout's TT
parasitics. The same analysis on the workload's activity gives sign-off's
total within 0.01 mW, or the script fails.

================================== ================ ================ ==================
group                              2.0 (run h1)     2.1 (run port1)  2.1 (run
                                                                     release-2.1)
================================== ================ ================ ==================
clock tree and gates               1.32 mW          1.02 mW          0.98 mW
registers and spare flops          1.04 mW          1.06 mW          1.07 mW
logic and buffers                  0.02 mW          0.02 mW          0.09 mW
SRAMs, view                        27.41 mW         0.52 mW          0.52 mW
SRAMs, fixed estimate              15.00 mW         15.00 mW         15.00 mW
total (estimate)                   44.79 mW         17.61 mW         17.66 mW
================================== ================ ================ ==================

At idle no port is scheduled, so the port gates stay closed and the SRAMs
leak only. The fixed 15 mW of the drop analysis's estimate stands for
activity the view does not model and is kept at idle as on the workload.

Spare cells
-----------

Once the block's base layers are on masks, a fix that needs a new cell would
need a new base-layer set for a block that sits eight times on each die. The
layout therefore carries a pool of unused cells, the spares, that a later
change can wire in with metal and via changes alone. The integration notes
give the procedure and the stage that makes such a change.

ECO classes
~~~~~~~~~~~

The pool is sized for four kinds of change.

================================ ============================================= ===========================================
class                            example                                       gates
================================ ============================================= ===========================================
combinational change in one unit two 12-bit signed compares, their OR gated    26 inverters, 48 NAND2 or NOR2,
(the sizing case)                into one view's cull, in the view pipe or     24 XOR2 or XNOR2, 22 AOI21 or OAI21
                                 the emitter                                   (120)
constant or polarity change      a term tied to 0 or 1, an inverted select     one tie cell or one inverter
a few extra flops in one unit    up to four state bits                         four scan flops, and for each a hold
                                                                               select (AOI22 or OAI22), an inverter and
                                                                               a reset gate
late setup or hold fix           a loaded net or a short path                  one buffer, or an inverter pair
================================ ============================================= ===========================================

The sizing case is counted from its gate structure. A 12-bit signed compare
(a < b) inverts one operand's bits and forms a generate term for each bit
(12 inverters and 12 NOR2) and an equal term (12 XNOR2). A prefix tree of
11 nodes then joins the bits, each node with one AOI21 or OAI21 for the
generate term and one NAND2 or NOR2 for the equal term, with the two
polarities alternating by level. One compare thus takes at most 58 gates
(a minimal one needs 55, since bit 0's equal term and three of the tree's
are unused). Where the tree's polarity does not come out right, an inverter
follows, so we allow one more for each compare. The OR of both compares and
its gate into the cull take two NAND2 or NOR2. The case is 120 gates in
all, the top of the 100 to 120 that such a change is expected to take.

The pool holds each type once per polarity, so the second compare is built
in the opposite polarity to the first: XOR2 equal terms, NAND2 generate
terms and OAI21 on the first tree level. Four clusters then serve the case
with 27 of their 28 inverters, all 24 NAND2, all 24 NOR2, all 12 XOR2 and
12 XNOR2, and 11 of the 12 AOI21 and of the 12 OAI21. The AOI22 and OAI22
stand in where a type runs out.

An extra flop needs more than its cell. The spare flops run on the ungated
clock, while a unit's registers sit behind its clock gates, so a flop that
should hold its value takes a select of its own output (an AOI22 or OAI22),
and the kit's scan flop gives only QN, so an inverter follows it. A reset
takes one more gate. Four extra flops thus take two clusters' flops and
their AOI22 and OAI22.

Cluster
~~~~~~~

The spares stand in clusters, and a cluster holds a quarter of the sizing
case, so that four clusters serve it. Release 2.0 revises the mix by what
release 1.3's change used: synthesis built its compares from 35 inverters,
16 NAND2, 14 NOR2, 14 AOI21 and 20 OAI21 and took no XOR2 or XNOR2, and it
emptied four clusters of AOI21 and OAI21 near the emitter, which held three
of each. Four clusters of the new mix hold that change whole.

=========== ===== ===== ===========================================================
cell        count Vt    serves
=========== ===== ===== ===========================================================
INVx1       9     LVT   the case's 26 inverters and the 8 that go with its
                        AOI22 and OAI22 (4 x 9 = 36), polarity changes, the
                        inverter pair of a hold fix
NAND2x1     6     LVT   the case's 48 NAND2 or NOR2 (4 x 12 = 48)
NOR2x1      6     LVT
XOR2x2      2     LVT   16 of the case's 24 XOR2 or XNOR2 (4 x 4 = 16); the other
XNOR2x2     2     LVT   8 equal terms come from the AOI22 and OAI22
AOI21x1     4     LVT   the case's 22 AOI21 or OAI21, and the compares that
OAI21x1     5     LVT   synthesis builds from them (4 x 9 = 36)
AOI22x1     1     LVT   a 2:1 select or an and-or term in one cell
OAI22x1     1     LVT
BUFx4       2     LVT   setup fixes
SDFHx1      2     LVT   extra flops, two for each cluster
TIELOx1     4     RVT   one for each of the cluster's rows, ties that row's inputs
TIEHIx1     1     RVT   a constant 1 for a constant change
=========== ===== ===== ===========================================================

The gates take the smallest drive that synthesis may use, since the x0.5
and smaller sizes are excluded from synthesis as too weak. The kit's x2 XOR
and XNOR are narrower than its x1 (0.594 against 0.648 um), so the pool has
the x2. The flop is the scan flop of every register in the design.

The gates, buffers and flops are LVT. A change lands in a unit whose paths
are already close to the clock (after recovery in release 1.0, 713 of the
720 endpoints under 50 ps at SS lay in the view pipe and the shared stage),
and its gates are spread over the clusters
below, so their wires are long. At SS a NAND2x1 driving 6.5 fF, about 30 um
of wire, switches in 46.4 ps in LVT against 57.9 ps in RVT, and the LVT
BUFx4 at 11.5 fF in 39.2 against 49.8 ps (input slews of 20 and 5 ps). LVT leaks about ten times as much
as RVT in the kit's TT views (an INVx1 about 490 against 50 pW), which for
the whole pool is 0.66 uW instead of 0.14 uW, 3% of the standard cells'
leakage after recovery. The ties have no speed to gain and stay RVT. A hold
fix wants slow cells, and an LVT inverter pair adds about 20 ps at FF,
enough for the misses that the flow's hold margin leaves.

Every input of a spare gate is tied to the low tie cell of its row, so none
floats and the cell draws no switching current. A spare's output is left
open. A change that uses a spare takes its inputs off the tie net and
connects them, which is a metal change only. The high tie drives nothing
until a constant change needs a 1. A low tie drives 16 to 20 inputs, and
neither the kit nor the constraints limit a tie cell's load.

Spare flops
~~~~~~~~~~~

A spare flop has D tied low and its clock on the ungated core clock
(``clk``), so the tree builder balances it with the other registers. A metal
change could not give a flop a clock buffer later, so a flop wired in then
is on the tree already. The price is clock power: the 32 clock pins and the
tree buffers that serve only them switch every cycle while ``clk`` runs,
which sign-off's power analysis puts at about 0.1 mW on the workload at TT
(see Budget). A clock gate with its enable tied low in each cluster would
save most of it, and was not tried in this release. The kit's scan flop has
no reset pin, and a spare flop that needs a reset takes a spare gate in
front of D, as the design's own flops take their reset term in logic.

The spare flops are stitched into the scan chains, with SE on the
``scan_en`` tree. Each one follows the functional flop nearest to it in its
chain. Taken as a group of their own, as the stitching takes the flops of
each clock gate, they were chained cluster to cluster across the core, with
hops of up to 110 um. The chains then test them in production, and a flop
that a change uses is already on a chain, so the change need not touch the
scan wiring. Each hop into or out of a spare flop runs between the ungated
tree and a gated branch, and the hold repair puts buffers on some of them.
The 32 spare flops make each of the eight ``clk`` chains four flops longer
(871 or 872 flops). The scan-shift check flushes every chain as before, and
the spare flops are ordinary chain members to it. Sign-off's equivalence
compares the functional mode with ``scan_en`` held at 0, where a spare flop
feeds nothing that is compared. No spare flop is on ``ring_clk``, since
every class above lies in the units of the core clock.

Each scan input has its own buffer at its pin. Before, the stitching wired
a port straight to its chain's first flop, up to 100 um away, and the
hand-off timing model lumped that wire into the pin, so a top read up to
7.6 ps more hold on ``scan_in[8]`` than the layout has.

Placement
~~~~~~~~~

The clusters stand on a grid of four columns and four rows, derived by the
insertion stage from the core and the SRAM positions. One column stands in
the input channel between the copies (x 17.0 um), where the vertex port and
the vertex select sit, and three share the logic east of copy B evenly
(x 44.9, 67.8 and 90.6 um). The rows share the core height, on the row grid
(y 16.2, 46.4, 76.7 and 106.9 um). The units do not keep to regions of
their own. In run outline4, 96% of the view pipe's flops lay within x 16 to
96 um and y 12 to 105 um, the shared stage's within x 16 to 86 and y 3 to
110, and the emitter's within x 36 to 100 and y 19 to 115, so a weighted
grid would serve one of them at the cost of the others. The view pipe's
region holds 12 of the 16 clusters, the emitter's 9, the shared stage's 12
and the vertex select's (x 10 to 39, y 19 to 102) 2, so the sizing case fits
within the region of each unit that it could land in several times over.

A cluster is four rows high and 4.16 um wide, its cells ordered by width
into the row with the least width so far. The farthest point of the core
from a cluster centre is 31.4 um away (Manhattan distance), at the
north-west corner, and the cells of one type lie within 2.6 um of their
cluster's centre. We therefore commit to at most 34 um from any cell of any
unit to the nearest spare of every type. The spare report measures the
figure on the layout for each unit and type.

That figure holds for one spare. The sizing case needs the gates of four
clusters, and the clusters stand 22.9 um apart in x and 30.2 um in y, so its
gates are spread over about 23 x 30 um at best. From the view pipe's cull
flops the four nearest clusters lie 7.5 to 37.4 um away, and for the view
pipe as a whole the fourth-nearest is up to 63 um away. The case's compare
tree crosses between clusters at least three times, so with wires of about
30 um it adds roughly 100 ps at SS to the path it joins. A change of that
size therefore suits a path with that much slack, or a new pipeline stage,
and one on a critical path must first be timed with its wires.

The pool is inserted by its own stage after the floorplan and before global
placement, so that the placer sees the clusters and places the logic around
them. Every spare is placed fixed and set dont_touch, so no later stage
moves, resizes, buffers, swaps or removes it. The spare flops are let go
only while the scan chains are stitched and while the clock tree is built,
because the stitching rewires them and the tree builder stops on a
dont_touch sink. The leakage recovery leaves dont_touch cells alone, so the
spares keep their Vt.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A change that uses the spares may alter only the metal and via layers, so
that the base-layer masks stay as they are. The base layers are those of
the kit's layer map below M1: the front-end and implant layers well (1/0),
fin (2/0), gate (7/0), dummy gate (8/0), gate cut (10/0), active (11/0),
N and P select (12/0, 13/0), SDT (88/0) and the Vt layers SLVT (97/0), LVT
(98/0) and SRAMVT (110/0), the local interconnect LIG (16/0) and LISD
(17/0), and the contact V0 (18/0), with their pin, label, net and blockage
datatypes, the SRAM marker (99/0) and the cell and die outlines (100/0,
235/0). M1 to M9 and V1 to V9 may change. The kit's cells draw V0, and the
router starts at V1, so a routed change never needs V0.

The change is made by its own stage on the released database, which
rewires pins only and routes only the changed nets. Its checks hold every
instance to the base, XOR the GDS against the base with zero differences
allowed on every base layer, prove the new netlist equal to the RTL, and
run sign-off with a configuration that freezes the layout against the base
(integration notes, section Metal-only ECO).

How the checks see the spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No check leaves a cell out because it is a spare, and none leaves out a
functional cell to make room for one. The figures are those of run
release-1.2.

- Equivalence of the final netlist with the RTL (and of an ECO netlist):
  the checker drops only the fill, decap and tap cells, 43,165 of them,
  which is exactly their count in the netlist. It keeps the 672 spares. It
  counts 7,497 registers in the final netlist, which matches the 7,413
  functional flops, the 52 clock gates and the 32 spare flops, and leaves
  registers free rather than pairing them. With ``scan_en`` held at 0 a
  spare flop's output, which reaches only the next flop's scan input, and
  a spare gate's open output reach no compared point, so the proof holds
  with the pool in place.
- Scan shift: the spare flops are ordinary members of the ``clk`` chains and
  are flushed with them (936 bits into each chain).
- X checks: the RTL check has no spares. The netlist check simulates the
  final netlist with every spare in it and judges the control outputs after
  reset; no spare reaches one.
- Vt mix, leakage and utilization count every cell, the spares included,
  and the limits apply to that count. The Vt mix and leakage also give the
  spares and the functional cells apart.
- Hand-off views carry the spares in the GDS, the LEF's obstructions, the
  netlist and the SPEFs. The timing models have no arc of a spare, since no
  spare reaches a port.
- The spare report finds a spare by its name on the pool's list and by the
  connections of an unused cell, so a functional cell can't pass as one.

Budget
~~~~~~

In release 2.0 the 16 clusters hold 720 cells (608 gates and buffers, 32
flops and 80 ties) of 73.3 um2, 0.51% of the grade's core, and every unit
has a spare of every kind within 31.3 um (the spare report on the final
layout of run pass5, bar 34 um; 29.3 um on earlier flow runs of the
re-pipelined RTL). Release 1.2's pool, whose figures
follow, held 672 cells (560 gates and buffers, 32 flops and 80 ties) of
71.4 um2, 0.58% of its core. From release 1.1's 55.99% that gives
56.57% before the clock tree and hold buffers react, against the band of
55 to 57%. The outline does not change, so the die stays at 12,726 um2
against the goal of 12,730 um2. Measured on the layout (run cand3), the
routed utilization is 56.68%, 0.11 point above the sum, since the tree and
the hold repair grew with the new placement. A pool of five cases would add
another 17.8 um2 (0.15 point) and leave 0.17 point of the band for the
repair of a new placement, so the pool holds the sizing case four times.

The spares are 672 of about 35,600 cells, 592 LVT and 80 RVT. In run cand3
they lowered the RVT share after recovery from 68.9% of the functional
cells to 67.8% of all cells, against the limit of 35%, and took 0.66 uW of
TT leakage against 24.3 uW for the functional cells (``scripts/vt_mix.py``
and ``scripts/leakage.py``). Their clock power is in the run record of
release 1.2.

Empty-box cull (release 1.3)
----------------------------

Release 1.3 culls a view whose clipped box is empty (section Bounding box).
This section is release 1.3's record: release 2.0 has the cull in ``rtl/``,
compared in P's stage (section Pipeline), and the ``eco/`` folder and its
targets below exist only at release 1.3's commit. Its base layers are release 1.2's, taken as already on masks, so the change
is made in metal and vias alone on release 1.2's layout, with spare cells.
``rtl/``, the benches and the vectors stay as in release 1.2, so that
``make`` still builds that base. The change is carried as patches in
``eco/`` (RTL, model and generator, bench, vectors), which ``make`` applies
to a copy in ``build/eco``. The copy's resynthesis is the reference of the
change's equivalence and of its sign-off configuration,
``signoff/tsu_empty_box.toml``.

Where the compare sits
~~~~~~~~~~~~~~~~~~~~~~

The box exists as registers only in the output register P. Stage 8 forms
it in logic from the vertex x registers, the shared y and the clip
rectangle. Two places were weighed, each measured on release 1.2's layout
with its sign-off parasitics at SS:

- Compare the stage-8 box nets and OR the result into the D input of
  ``rec_culled``. These nets reach P's box flops with 22.1 to 41 ps of
  setup slack, since the min and max chains are close to the clock. A
  12-bit signed compare on each axis takes about eight gate levels, over
  300 ps in spares, so this place fails.
- Compare P's box registers and gate the emitter's push with the result.
  The push is ``rec_valid & ~rec_culled & ~freeze_q``, and the path from
  ``rec_culled`` through it has 362.5 ps of setup slack. This place was
  chosen. It keeps ``rec_culled`` as it is, so a view culled for its box
  leaves P with ``rec_culled`` 0 and is dropped at the push instead.

The push reaches 17 endpoints, all in the emitter and the two link ports.
Their slack through the push on release 1.2's layout at SS:

====================================================== ==========
endpoint                                               slack (ps)
====================================================== ==========
``primitive_port.prim_ready`` D (west edge)            362.5
``vertex_port.vtx_ready`` D (west edge)                433.2
queue clock gate enables, entries 0 to 4               439.6 to 490.1
``output_stage.freeze_q`` D                            510.8
``output_stage.read_wrap``, ``read_index[2:0]`` D      516.8 to 558.5
``output_stage.write_index[2:0]``, ``write_wrap`` D    604.9 to 610.0
``output_stage.rast_valid`` D                          638.0
====================================================== ==========

The ready flops bind. The push feeds the freeze decision, and the freeze
decision feeds both ready outputs, so the compare's delay crosses the block
from P (x 57 to 80 um, y 94 to 112 um) to the west edge in the same cycle.
No register is added: the compare needs no state, and every register of
release 1.2 maps one to one onto the new RTL's.

Cells and placement
~~~~~~~~~~~~~~~~~~~

The change file is derived by ``scripts/eco_derive.py`` from the patch's
new module (``box_empty``), the attach points in ``eco/empty_box.cone`` (now
``tests/cases/empty_box.cone``) and
release 1.2's final layout, and is not edited by hand. P's flops give only
QN, so the cone takes the inverted box bits and the inverted
``rec_culled``, and its output ``keep = ~rec_culled & ~empty`` replaces
``rec_culled``'s QN at the push gate's pin B. That net keeps its other load,
the scan input of the next flop on its chain.

Offered every type of the pool, synthesis took 13 AOI22 and 11 OAI22, of
which the pool has one each per cluster. Without them it gives 99 gates in
eight levels: 35 INVx1, 16 NAND2x1, 14 NOR2x1, 14 AOI21x1 and 20 OAI21x1,
and no XOR2 or XNOR2. That is fewer gates than the sizing case (section ECO
classes) but a different mix: four clusters hold only 12 OAI21, so the
cone spreads over seven clusters (c03, c12, c13, c22, c23, c32, c33).

The placement is made for timing first and then gives back what it can to
the reach bar. Three placements were routed and timed (run record
runs/2026-12-23-empty-box-placement.rst): one held within the bar missed
by 2.1 ps at the ready flop, one for timing alone met with 15.7 ps but left
the free inverters 55.4 um from the configuration unit, and the chosen one
meets with the figure in the release record while every kind but AOI21 and
OAI21 stays within the bar.

The pool after the change
~~~~~~~~~~~~~~~~~~~~~~~~~

The change uses 99 spares and leaves 573, among them every XOR2, XNOR2,
AOI22, OAI22, buffer, flop and tie. The spare report on the ECO layout
gives the free spares' reach by unit and kind. Two kinds pass the 34 um bar:

====== =========== ====================================================
kind   free reach  where it passes the bar
====== =========== ====================================================
AOI21  36.5 um     the emitter (2.5 um over)
OAI21  80.7 um     every unit, by 2.7 to 46.7 um, most in the emitter,
                   since every OAI21 of rows 2 and 3 but c02's is
                   used
====== =========== ====================================================

The sizing case takes AOI21 or OAI21 for its tree, so it still fits within
the bar wherever the free AOI21 stay within it, which is every unit but the
emitter. In the emitter both kinds pass the bar, so a second change of the
sizing case's size there no longer fits within it, and would take its tree
from farther clusters at about 100 ps more, or from AOI22 and OAI22 (16
each, all free). A constant or polarity change, a few extra flops and a
setup or hold fix still fit everywhere.

The change adds 99 nets and about 2,800 um of wire, mostly on M4 to M7.
