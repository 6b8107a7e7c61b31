Bamako-TSU interface
====================

This is what the block shows at its ports and in its ring registers. It is
written so that a testbench can be built from it alone, together with the
arithmetic in the plan (section Arithmetic). All numbers are bits unless a
unit is given. Signed fields are two's complement.

This document describes release 2.0, the 1.25 GHz grade. Its function at
the ports is release 1.3's, including the empty-box cull (section Rasterizer
link). Only the core clock, the latency and the reload wait after a core
reset changed.

Clocks and resets
-----------------

========== ===== ============================================================
port       dir   description
========== ===== ============================================================
clk        in    core clock, 1.0 to 1.25 GHz in functional mode, 100 MHz in shift
rst_n      in    core reset, active low, asynchronous to every clock
ring_clk   in    register ring clock, 200 MHz, asynchronous to ``clk``
ring_rst_n in    ring reset, active low, asynchronous to every clock
========== ===== ============================================================

Each reset is first taken through a two-flop synchronizer in its own domain,
and the logic behind it is reset synchronously. Port outputs therefore change
only on their own clock edges, also when a reset starts or ends.

Vertex link (west edge, ``clk``)
--------------------------------

========== ===== ============================================================
port       dir   description
========== ===== ============================================================
vtx_valid  in    a vertex record is offered
vtx_ready  out   the block takes it on this edge; a registered output
vtx_slot   in    [6:0] vertex buffer slot, 0 to 127
vtx_data   in    [127:0] vertex record, fields below
========== ===== ============================================================

A transfer happens on every rising edge of ``clk`` where ``vtx_valid`` and
``vtx_ready`` are both 1. The sender must hold slot and data while
``vtx_valid`` is 1 and ``vtx_ready`` is 0. ``vtx_valid`` may fall before its
transfer. ``vtx_ready`` does not depend on the slot or on the primitive link,
so the vertex link can transfer on every edge while the block is not frozen by
back-pressure.

======= ========== =============================================================
bits    field      format
======= ========== =============================================================
19:0    x          left-view x, signed 12.8 fixed point (pixels)
39:20   x_offset   right view's x minus left view's x, signed 12.8
59:40   y          y of both views, signed 12.8
91:60   z          z/w, IEEE 754 binary32
123:92  w          1/w, IEEE 754 binary32
127:124 (reserved) ignored
======= ========== =============================================================

Primitive link (west edge, ``clk``)
-----------------------------------

========== ===== ============================================================
port       dir   description
========== ===== ============================================================
prim_valid in    a primitive is offered
prim_ready out   the block takes it on this edge; a registered output
prim_data  in    [39:0] primitive word, fields below
========== ===== ============================================================

======= ======== ===============================================================
bits    field    meaning
======= ======== ===============================================================
6:0     slot0    vertex 0
13:7    slot1    vertex 1
20:14   slot2    vertex 2
36:21   prim_id  primitive ID, copied to both view records
39:37   flags    copied to both view records
======= ======== ===============================================================

``prim_ready`` is 0 on the edge after every primitive transfer, and stays 0
while the pipeline is frozen before that primitive's first read, so two
primitives are always at least two pipeline advances apart and at most one
primitive is taken every two cycles. It is also 0 while the pipeline is frozen,
while a configuration commit or reload is waiting for the pipeline to drain,
and from a core reset until the reload that follows it is done. Otherwise
``prim_ready`` is 1, whether ``prim_valid`` is 1 or not. ``prim_valid`` and
``prim_data`` may change on any edge; the block takes the word of the
transfer edge.

Order of vertex and primitive transfers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The order of acceptance decides which vertex record a primitive uses. A
primitive uses, for each of its three slots, the record of the last vertex
transfer on that slot on an earlier edge. A vertex transferred on the same
edge as the primitive is younger and is not seen by it. There is no other
timing rule: a vertex may be sent one edge before a primitive that uses it.
A slot that has not been written since the last core reset holds an
undefined record, and a primitive that uses it gives undefined results (the
block still emits the records that its culls leave, in order).

Rasterizer link (east edge, ``clk``)
------------------------------------

========== ===== ============================================================
port       dir   description
========== ===== ============================================================
rast_valid out   a view record is offered; a registered output
rast_ready in    the rasterizer takes it on this edge
rast_data  out   [383:0] view record; registered, held while not taken
========== ===== ============================================================

For every primitive the block sends the left record and then the right record,
in the order in which the primitives were accepted. A culled view sends
nothing, and its place in the order is simply skipped. A view is culled when
its triangle has zero area, when CONTROL culls its facing, or when its
clipped bounding box is empty, that is ``box_xmin > box_xmax`` or
``box_ymin > box_ymax`` as signed 12-bit values. A box whose minimum equals
its maximum is one pixel wide and is sent. The empty-box cull has no enable
bit. It is new in release 1.3: release 1.2 sent an empty box as it was, so
a rasterizer that took 1.2 sees fewer records from 1.3, and the primitive
IDs of the records it sees skip as they do for the other culls. A primitive
whose two views are both culled sends nothing. With ``rast_ready``
held at 1 from the accept on, also behind records that an earlier stall
left queued, the left record of a primitive accepted on edge 0 is offered
(``rast_valid`` 1) from edge 22 at the latest and the right record one edge
later. Release 2.0 offers it from edge 17 (release 1.3 from edge 13), and
only the bound of 22 is a promise. A stream of primitives, one every two cycles, then gives one record on
every edge.

View record
~~~~~~~~~~~

======== ========== ===========================================================
bits     field      meaning
======== ========== ===========================================================
15:0     prim_id    from the primitive word
16       view       0 left, 1 right
19:17    flags      from the primitive word
20       front      1 when the triangle is front-facing in this view
23:21    (zero)     always 0
43:24    x0         vertex 0 x in this view, signed 12.8
63:44    y0         vertex 0 y, signed 12.8
83:64    x1         vertex 1 x in this view
103:84   y1         vertex 1 y
123:104  x2         vertex 2 x in this view
143:124  y2         vertex 2 y
175:144  z0         z/w of vertex 0, binary32, denormal flushed
207:176  dzdx       depth gradient along x, binary32
239:208  dzdy       depth gradient along y, binary32
271:240  w0         1/w of vertex 0, binary32, denormal flushed
303:272  w1         1/w of vertex 1
335:304  w2         1/w of vertex 2
347:336  box_xmin   clipped bounding box, whole pixels, signed 12 bits
359:348  box_ymin
371:360  box_xmax
383:372  box_ymax
======== ========== ===========================================================

The plan's section Arithmetic defines every field.

Register ring (north edge, ``ring_clk``)
----------------------------------------

The ring carries one packet per ``ring_clk`` cycle and has no back-pressure.

=============== ===== =========================================================
port            dir   description
=============== ===== =========================================================
ring_in_valid   in    a packet is present
ring_in_write   in    1 write, 0 read
ring_in_ack     in    set by the node that served the packet
ring_in_node    in    [5:0] target node
ring_in_addr    in    [7:0] register address
ring_in_data    in    [31:0] write data, or read data once served
ring_out_*      out   the same six fields, one ``ring_clk`` cycle later
ring_node_id    in    [5:0] this node's number, a strap that never changes
=============== ===== =========================================================

Every packet leaves on ``ring_out_*`` on the edge after it arrives, unchanged
unless this node serves it. Every field is forwarded, also on a cycle with
``ring_in_valid`` 0. A packet is served when ``ring_in_valid`` is 1 and
``ring_in_node`` equals ``ring_node_id``. A served read replaces the data with
the register's value and sets ack. A served write updates the register and
sets ack, and leaves the data as it was. A refused write leaves ack as it
arrived. Reads of addresses not listed below are served with read data 0, and
writes to them are served with their data unchanged and have no effect. During
a ring reset ``ring_out_valid`` and every other ``ring_out_*`` bit are 0.

Registers
~~~~~~~~~

======= ================ ===== ================================================
addr    name             kind  contents
======= ================ ===== ================================================
0x00    VIEWPORT_MIN_L   rw    [11:0] x, [27:16] y, signed whole pixels
0x01    VIEWPORT_MAX_L   rw    same format
0x02    SCISSOR_MIN_L    rw    same format
0x03    SCISSOR_MAX_L    rw    same format
0x04    VIEWPORT_MIN_R   rw    same format, right view
0x05    VIEWPORT_MAX_R   rw
0x06    SCISSOR_MIN_R    rw
0x07    SCISSOR_MAX_R    rw
0x08    CONTROL          rw    [0] scissor enable left, [1] scissor enable
                               right, [2] cull back faces, [3] cull front
                               faces, [4] front face is counter-clockwise
0x10    COMMIT           w     any write starts a commit; reads give 0
0x11    STATUS           r     [0] busy, [1] commit done, [31:16] refused
                               writes (saturates at 0xFFFF)
0x20    committed 0x00   r     committed copy of register 0x00
...     ...              r     ...
0x28    committed 0x08   r     committed copy of register 0x08
======= ================ ===== ================================================

Bits not named read as 0 and are ignored on writes. A write to a read-only
register (STATUS or a committed copy) is served and acknowledged and has no
effect. Registers 0x00 to 0x08
form the shadow set. After a ring reset both the shadow and committed sets
hold the defaults: VIEWPORT_MIN and SCISSOR_MIN 0x0800_0800 (x = y = -2048),
VIEWPORT_MAX and SCISSOR_MAX 0x07FF_07FF (x = y = 2047), CONTROL 0x10.

Commit and reload
~~~~~~~~~~~~~~~~~

A write to COMMIT copies the shadow set into the committed set on the same
``ring_clk`` edge, sets busy, clears commit done, and starts a four-phase
request and acknowledge handshake with the core. The core stops taking
primitives, lets every accepted primitive leave the setup pipeline, copies the
committed set into the active set on one ``clk`` edge, and acknowledges. When
the handshake has returned to idle, busy clears and commit done sets.
Primitives accepted before the copy use the old set, and those accepted after
it the new one, and no primitive is accepted on the copy edge. Software must
write COMMIT only between draws, once the last primitive of the old draw has
been accepted, and release the next draw after it reads commit done.

After a core reset the core asks for a reload. The ring node answers it with
the committed set by the same handshake (busy is set; commit done is left as
it was) and the core takes no primitive until the copy is done.

While busy is 1, writes to the shadow registers and to COMMIT are refused:
they are not acknowledged, have no effect, and add one to the refused count.
Reads are always served. Busy stays 1 until the core's acknowledge has been
seen low again, so a new handshake never starts on a stale acknowledge.

Requests that meet
~~~~~~~~~~~~~~~~~~

============================================== ================================
case                                           outcome
============================================== ================================
vertex and primitive on one slot, same edge    primitive sees the older record
vertex one or two edges before the primitive   primitive sees the new vertex
two vertices on one slot, consecutive edges    the later one wins
shadow write or COMMIT while busy              refused and counted, no ack
read while busy                                served
commit while a reload runs                     refused (busy)
reload request while a commit runs             served after it, by a second
                                               handshake
ring reset during a handshake                  request drops at once; the core
                                               keeps the old or the new set
                                               whole, never a mix; a reload
                                               that had not copied runs again
                                               after the ring reset
core reset during a handshake                  the core copies on the next
                                               request it sees; the ring node
                                               completes the handshake
============================================== ================================

Resets
~~~~~~

============== ==================== ===========================================
reset          minimum length       effect
============== ==================== ===========================================
rst_n alone    4 ``clk`` cycles     clears the vertex and primitive pipeline,
                                    the setup pipeline and the output queue,
                                    drops every record in flight, holds both
                                    ready outputs and ``rast_valid`` at 0,
                                    then reloads the committed set; vertex
                                    slots must be written again
ring_rst_n     4 ``ring_clk``       drops the handshake request on its first
alone          cycles (20 ns)       edge, clears STATUS, clears the shadow and
                                    committed sets two ring cycles later,
                                    forwards nothing; the core keeps running
                                    with its active set
both           each at its own      the core reloads the defaults once both
               minimum, any overlap have ended
============== ==================== ===========================================

After a core reset the core waits 80 ``clk`` cycles (64 ns at 0.8 ns) before
it takes the reload, counted from the first edge on which the logic is out
of reset, so a ring reset that overlaps the core reset, or starts up to
40 ns after ``rst_n`` rises, always delivers the defaults and never the old
committed set. A ring reset drops the request at the core within at most
22.4 ns of its start (four ring cycles and three core cycles), so the wait
must cover 40 + 22.4 = 62.4 ns, or 79 cycles at 0.8 ns. A ring reset that
starts later than 40 ns after ``rst_n`` rises may let the old committed
set through.

A reset pin is sampled on rising edges of its own clock. If it is first seen
low on edge k and first seen high again on edge m, the logic behind it is in
reset on edges k+3 to m+2. The ready outputs are 0 from edge k+2, and
``rast_valid`` and ``ring_out_*`` from edge k+3, and ``vtx_ready`` can be 1
again from edge m+2. A level change that lands close to an edge may be seen
one edge later.

The ready outputs are 0 on every edge on which the logic behind them is in
reset, so no transfer is accepted then, and they can be 1 from the first edge
after reset ends (``prim_ready`` only once the reload is done). An access in
the first cycle after a reset ends is served normally.

Scan
----

========== ===== ============================================================
port       dir   description
========== ===== ============================================================
scan_en    in    1 shifts the scan chains and opens every clock gate
scan_in    in    [8:0] chain inputs; chains 0 to 7 on ``clk``, 8 on ``ring_clk``
scan_out   out   [8:0] chain outputs
========== ===== ============================================================

``scan_en`` must be 0 in functional operation.
