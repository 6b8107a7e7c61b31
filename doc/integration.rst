Bamako-TSU integration notes
============================

One Bamako-TSU sits in each graphics cluster, between the viewport transform
(west) and the rasterizer (east), with its ring node on the cluster's register
ring (north). It is one flat hard block, ``tsu``, with four SRAMs inside. This
note gives what chip integration needs beyond the Bamako-TSU interface, which
defines the ports, records, registers and resets.

Release 2.0, the 1.25 GHz grade, is at RTL freeze and has no hand-off yet.
Its clock, reset and latency figures below are already its own (``clk`` at
1.25 GHz, the 80-cycle reload wait, 17 cycles of latency). The outline, the
pin map, the supply and the timing models that follow are still release
1.3's, and release 2.0's hand-off replaces them.

These notes describe release 1.3, which is release 1.2's layout with one
change of function made in metal and vias alone (section Changes from
release 1.2). At release 1.3's commits, ``rtl/`` held release 1.2's RTL, the
base of the layout, and ``eco/`` carried the change as patches. Figures
marked (release) come from the release run of release 1.2, ``make signoff``
from a clean checkout of commit a109929, whose last step is ``make handoff``
on its layout, unless they are marked (release 1.3), from the release run of
release 1.3 (runs/2026-12-23-release-1.3.rst). Release 1.2 keeps release
1.1's outline and adds spare cells, and the sections Changes from release
1.1 and Changes from release 1.0 list what integration must redo. The
figures change with every new layout, and the hand-off views always carry
the current ones. Figures marked (estimate) rest on the SRAMs' abstract,
typical-only views.

Outline and pins
----------------

The die is 103.14 x 123.39 um, with a core of 100.98 x 121.23 um placed
1.08 um inside it on every side. The block routes its signals on M7 and below
and its supply grid up to M9. The abstract blocks M1 to M9 over the whole die,
so the top routes no wire across the block and reaches each pin at the die
edge.

Every signal pin is a minimum shape on the die edge: 0.024 x 0.084 um on M5,
0.07 x 0.032 um on M6 and 0.084 x 0.024 um on M4. The map below was printed by
``scripts/pin_map.py`` from the routed DEF, and the script found every pin of
the hand-off LEF on the same layer and at the same place (release). Positions
run along the edge from the die's lower left corner, as x on the north and
south edges and as y on the west and east edges.

===== ===== =========================== ==== ======= =======
edge  layer ports                       pins from um to um
===== ===== =========================== ==== ======= =======
north M5    ring_in_data[31:0]          32   46.908  71.484
north M5    ring_out_data[31:0]         32   48.828  71.292
north M5    ring_rst_n                  1    54.108  54.108
north M5    ring_in_node[5:0]           6    56.316  59.868
north M5    ring_out_node[5:0]          6    56.412  61.308
north M5    ring_node_id[5:0]           6    56.604  59.484
north M5    ring_clk                    1    57.852  57.852
north M5    ring_in_valid               1    58.428  58.428
north M5    ring_out_valid              1    59.676  59.676
north M5    ring_in_ack                 1    59.772  59.772
north M5    ring_in_write               1    60.156  60.156
north M5    ring_out_ack                1    60.348  60.348
north M5    ring_out_write              1    61.500  61.500
north M5    ring_in_addr[7:0]           8    61.788  66.108
north M5    ring_out_addr[7:0]          8    62.364  66.204
west  M6    vtx_valid                   1    27.856  27.856
west  M6    vtx_ready                   1    28.240  28.240
west  M6    vtx_slot[6:0]               7    28.624  30.928
west  M6    vtx_data[127:0]             128  31.312  80.080
west  M6    prim_valid                  1    80.464  80.464
west  M6    prim_ready                  1    80.848  80.848
west  M6    prim_data[39:0]             40   81.232  96.208
south M5    rst_n                       1    39.612  39.612
south M5    scan_in[8:0]                9    39.708  63.228
south M5    clk                         1    41.916  41.916
south M5    scan_en                     1    44.508  44.508
south M5    scan_out[8:0]               9    62.556  63.516
east  M4    rast_data[382:0], even bits 192  1.260   121.212
east  M4    rast_ready                  1    121.836 121.836
east  M6    rast_data[383:1], odd bits  192  1.552   121.552
east  M6    rast_valid                  1    122.128 122.128
===== ===== =========================== ==== ======= =======

Supply
------

The block has one supply, VDD and VSS, and its supply pins are the M9 straps
of its own grid. The grid is built as follows.

========= =========== ====================== ========= ========== =========
layer     direction   role                   width um  gap um     pitch um
========= =========== ====================== ========= ========== =========
M1, M2    horizontal  rails along the rows   0.018     -          0.54
M5        vertical    straps                 0.12      0.072      5.4
M5        vertical    straps over each SRAM  0.12      0.072      2.16
M6        horizontal  straps                 0.288     0.096      5.4
M7        vertical    straps                 0.544     0.128      21.6
M8        horizontal  straps                 1.6       1.0        10.8
M9        vertical    straps, supply pins    1.6       1.0        10.8
========= =========== ====================== ========= ========== =========

The gap is the space between the VDD and the VSS strap of one pair, and the
pitch is that of the pairs. The M5 straps over the SRAMs reach the SRAMs' M4
supply stripes. On M9 there are nine VDD and ten VSS straps, running from
y = 1.071 um to 122.319 um, with the first VSS strap centred at x = 3.08 um
and the first VDD strap at x = 5.68 um (release). A tenth VDD strap would
leave the core, so the last VSS strap, at x = 100.28 um, has no partner. The
chip grid must join every one of the 19 straps.

The specification allows a static drop of 3% per rail, with each SRAM taken as
3 mW. The block's own drop, with the supply applied at its M9 straps, is
1.34% of 0.70 V on VDD and 1.32% on VSS (release, estimate), both at SRAM
copy B high. The chip grid's drop adds to it, so the chip grid may lose at
most 1.66% per rail, about 11.6 mV, from the bumps to the block's M9 straps.
The block was planned for at most 2% (Bamako-TSU plan, section Supply
straps). Its figure rests on the SRAM power estimate and will move with it.

Clocks and resets
-----------------

========== =================== ============== ===========================
port       in functional mode  in scan shift  notes
========== =================== ============== ===========================
clk        1.25 GHz            100 MHz        core clock of the cluster
ring_clk   200 MHz             100 MHz        clock of the register ring
========== =================== ============== ===========================

The two clocks may have any phase relation. Each reset is sampled on the
rising edges of its own clock and taken through a synchronizer, and no flop in
the block has an asynchronous reset. A reset therefore acts only while its
clock runs, and its minimum length (Bamako-TSU interface, section Resets)
counts cycles of a running clock. After power-up:

1. Hold ``rst_n`` and ``ring_rst_n`` low and ``scan_en`` at 0 from the start.
2. Start both clocks and let them settle.
3. Keep each reset low for at least its minimum length after that.
4. Release the resets in any order. Since they overlapped, the core reloads
   the default register set once both have ended.
5. The block takes its first primitive once that reload is done, which
   ``prim_ready`` shows. The core waits 80 ``clk`` cycles (64 ns) after its
   reset before it takes the reload, so that a ring reset starting up to
   40 ns after the core reset still delivers the defaults. Configuration
   writes follow the software rule below.

Either reset may later be applied alone, at any time and in any order with the
other, as the interface specification describes.

Ring node ID strap
------------------

``ring_node_id[5:0]`` sets the node number that the ring node answers to. Tie
each bit to a constant at the top, and give every node on one ring a number of
its own. The strap must never change while the block runs. The hand-off SDCs
time it with the other ring inputs, which tie cells next to the pins meet with
a wide margin.

Software rule for configuration
-------------------------------

A commit is not ordered with the primitive stream except by the rule below.

1. Finish sending the old draw's primitives, until the last one has been
   accepted.
2. Write the shadow registers, then COMMIT.
3. Read STATUS until commit done is 1 and busy is 0.
4. Release the next draw.

Writes made while busy is 1 are refused and counted in STATUS. The driver must
read STATUS after writing a set and repeat any write that the refused count
shows to be lost. A core reset is followed by an automatic reload of the
committed set, which sets busy for its duration.

Distributor credits
-------------------

The cluster's primitive distributor sizes its credits on the latency bound: at
most 22 ``clk`` cycles from a primitive's accept to its left-view record at
the port with the rasterizer ready, and the right-view record one cycle later.
Release 2.0 takes 17 cycles (release 1.3 took 13), which the testbench
measures, so the credits sized on 22 stay valid.

Scan
----

============ ========== ============ =============
chains       clock      inputs       outputs
============ ========== ============ =============
0 to 7       clk        scan_in[7:0] scan_out[7:0]
8            ring_clk   scan_in[8]   scan_out[8]
============ ========== ============ =============

The chain lengths are given in the Bamako-TSU plan (section Scan, clock gating
and Vt), and the chain order is that of the hand-off netlist. While
``scan_en`` is 1 every scan flop shifts and every clock gate is open. Shift
with both clocks at 100 MHz or slower, for as many cycles as the longest chain
holds.

``scan_en`` is held constant in the timing of both modes, so its own changes
are not timed. To enter or leave shift, stop both clocks and change
``scan_en`` at least 1 ns after the last rising edge at the clock pins and at
least 1 ns before the next one. At SS, with the 5% late derate, ``scan_en``
reaches the last of its 7,460 loads (scan flops and clock gates) 683 ps after
its pin (run full2; not measured again on the release layout). This margin comes from timing analysis and has not been
simulated. Scan leaves every register in an arbitrary state, so apply both
resets as after power-up before functional use.

Hand-off views
--------------

``make handoff`` builds the views below into ``build/tsu/handoff/`` and checks
them. Each timing view is written in a session that loads one corner's
libraries only.

====================== ========================================= ==========================================
view                   contents                                  left out
====================== ========================================= ==========================================
tsu.gds                routed layout with fill and decap cells   SRAM layout (each SRAM is an empty
                                                                 abstract cell to be merged), metal fill
tsu.lef                outline, 692 signal pins on M4 to M6,     antenna data, so the top must check the
                       VDD and VSS on M9, M1 to M9 blocked over  antennas of nets into the block itself
                       the die
tsu.v                  final netlist with the scan chains        supply connections
                       stitched, taps, fill and decap included
tsu_ss.lib, tsu_ff.lib timing models at SS (0.63 V, 100 C) and   see the table below
                       FF, from the functional constraints
tsu_ss.spef,           parasitics, each corner extracted in its  a corner-specific RC: the platform's rules
tsu_ff.spef            own run with the platform's RC rules      hold one model, which both corners use
tsu_func_ss.sdc,       functional and shift constraints, one     the helper's tracking of the clock tree,
tsu_func_ff.sdc,       file per mode and corner, with the port   so the figures fit this layout and
tsu_shift_ss.sdc,      budgets as plain numbers                  corner only
tsu_shift_ff.sdc
vt_leakage.rst         Vt mix and TT leakage                     leakage at other corners; the SRAMs'
                                                                 figure is their view's (estimate)
====================== ========================================= ==========================================

The timing models hold the following of the functional constraints.

===================== ============================================ ==============================================
constraint            held in both models                          left out
===================== ============================================ ==============================================
derates               the constraints' derates (5% on cells and    clock-to-output arcs and clock tree delays,
                      nets, 10% on the SRAMs), in the input setup  which the top's own cell derates then cover
                      and hold checks, the minimum pulse width
                      and the minimum period
clock uncertainty     in the minimum period                        port checks, which take the top's own
case analysis         ``scan_en`` at 0, so it has no arcs          a shift-mode model
reset exceptions      no hold checks on ``rst_n`` and              the 800 ps bound with clock latency
                      ``ring_rst_n``                               ignored: each reset gets an ordinary setup
                                                                   check against its own clock instead, so the
                                                                   top must bound the reset nets itself
crossing bounds       none, since the crossing lies inside the     the configuration crossing's bounds, which
                      block and is met there                       the block's sign-off covers
port drivers          none                                         the SDC's BUFx2 driving cells, so that the
                                                                   top times each pin with its own driver
===================== ============================================ ==============================================

The largest clock insertion delay of the SS model is 434.9 ps, without
derates (release). The SRAMs' clock pins see about 200 ps at SS, on their own
branch of the tree. No data path from or to a port passes an SRAM, so no port
arc rests on the SRAMs' views.

The committed constraints count the port budgets from the mean clock arrival
at the registers, through a helper of the sign-off command. The helper picks,
for each clock, the register whose clock arrival stands for the mean, and each
port delay then counts from that register's clock pin. The sign-off timer
takes the pin's late arrival for a ``-max`` delay and its early arrival for a
``-min`` delay, for inputs and outputs alike. The hand-off SDCs give the same
budgets as plain numbers from the edge at the clock port, measured on the
routed tree with the hand-off parasitics and the derates: an input's figure is
its budget plus that arrival, and an output's figure its budget less it. For
example, at SS (release) the reference for ``clk`` arrives 336.99 ps late and
285.72 ps early, so the vertex link's input budget of 450 ps becomes
``-max 786.99`` and ``-min 285.72``, and the output budget of 450 ps on
``vtx_ready`` becomes ``-max 113.01`` and ``-min -285.72``.

The figures differ by corner, so each corner has its own file. Each file holds
only at its corner and with propagated clocks, which it sets. The figures are
those that sign-off's timer (OpenROAD's) gives the committed constraints. The
router's timer applies a reference pin on an output differently, so the plain
figures also settle that difference between timers.

The hand-off check reads every file in a session of that timer with no
sign-off helper loaded, and compares the worst setup and hold slack through
every port, and of every port group, with those of the committed constraints.
The largest difference was 0.01 ps (release), within the check's limit of 1 ps.
That timer passes no clock edge through a clock gate whose test enable is held
at 1, so in scan shift it would leave every register behind a gate untimed.
The check holds the 52 gates' test-enable pins at 0 in both sessions, so that
all registers are timed, as sign-off times them. Integration needs the same
setting to time the shift SDCs in such a timer.

The hand-off parasitics come from the router's extraction, not from
sign-off's. In the sign-off timer with the committed functional constraints
(release), the worst setup slack at SS was 9.7 ps on the hand-off parasitics,
where sign-off's own report gives 14.3 ps. The worst hold slack at FF was
10.9 ps, where sign-off gives 10.6 ps. In run full2 single port groups
differed by up to 15 ps at setup (the ring inputs at SS) and 4 ps at hold.

Hold at the ports
~~~~~~~~~~~~~~~~~

The timing models give each input's setup and hold as a table over the slew
at the clock pin and the slew at the input. They are written without the
SDC's port drivers, so the top times every pin with its own driver and the
slew that driver gives, and no driver is counted twice. The hand-off check
times each model in this way, as a top would: the block as its model under
the hand-off SDC of its corner, with the ``BUFx2`` drivers. It compares every
port's slack with the layout's own and fails where the model gives a port
more than 5 ps over the layout. In release 1.2 the model at a top read, per
port, the following against the layout (release).

====== ================================ ================================ ====================================
corner setup, model less layout         hold, model less layout          worst port hold, top / layout
====== ================================ ================================ ====================================
SS     -10.3 to +0.4 ps                 -9.0 to +1.0 ps                  36.3 ps / 35.4 ps
FF     -4.9 to +0.2 ps                  -3.9 to +1.1 ps                  11.0 ps / 10.9 ps
====== ================================ ================================ ====================================

Because the model lumps each port's wire into its pin, the top's driver is
timed into a lumped load and comes out a little slower than into the real
wire, which gives ``vtx_valid`` up to 1.1 ps more hold and the ring inputs
up to 10.3 ps less setup at SS than the layout. Before the scan inputs had
buffers at their pins, the FF model gave ``scan_in[2]`` 7.6 ps more hold than
the layout, over the 5 ps limit, and the check failed (run cand2).

Time every input of the block with the driver that the top really has
there. An undriven input switches in no time, and the hold of a port whose
pin reaches its first cell over a long wire then reads much worse than it
is. In release 1.0 the summary line of the hand-off session was printed from
the model's SDC without drivers and read -6.4 ps of hold at FF (-8.8 ps at
SS), all of it on ``scan_in[2]``, whose pin reaches its first hold buffer
over 11 fF of wire. With the constraints' ``BUFx2`` the same path kept
+12.3 ps, as sign-off read it (runs/2026-12-23-handoff-summary.rst). The
models were not affected. ``make handoff`` now prints the summary with the
drivers read back: 275.7 ps of setup and 11.0 ps of hold at FF, and 9.7 ps
and 23.2 ps at SS (release).

Spare cells
-----------

From release 1.2 the block carries 672 spare cells in 16 clusters, so that a
later fix can be made in metal and vias alone while the block's base layers
stay on their masks. The Bamako-TSU plan (section Spare cells) derives the
pool. Each cluster holds 7 INVx1, 6 NAND2x1, 6 NOR2x1, 3 XOR2x2, 3 XNOR2x2,
3 AOI21x1, 3 OAI21x1, one AOI22x1, one OAI22x1, two BUFx4 and two SDFHx1
scan flops, all LVT, and four TIELOx1 and one TIEHIx1 in RVT, in four rows 4.16 um
wide. Every gate input is tied to its row's low tie cell and every output is
open. The flops have D tied low, their clock on the ungated ``clk`` tree and
their scan pins on the chains, each after the functional flop nearest to it.

======= =============================== ======= ===============================
cluster centre x, y (um)                cluster centre x, y (um)
======= =============================== ======= ===============================
c00     17.04, 16.20                    c20     67.80, 16.20
c01     17.04, 46.44                    c21     67.80, 46.44
c02     17.04, 76.68                    c22     67.80, 76.68
c03     17.04, 106.92                   c23     67.80, 106.92
c10     44.90, 16.20                    c30     90.64, 16.20
c11     44.90, 46.44                    c31     90.64, 46.44
c12     44.90, 76.68                    c32     90.64, 76.68
c13     44.90, 106.92                   c33     90.64, 106.92
======= =============================== ======= ===============================

The centres are in die coordinates. A spare is named
``spare_c<column><row>_<kind>_<n>`` (for example ``spare_c31_buf_0``), its
low ties ``spare_c<column><row>_tie_low<row>`` and their nets
``spare_c<column><row>_low<row>``. No cell of the block is more than 28.5 um
(Manhattan distance) from a spare of every kind, against the plan's 34 um.
``make spare-report`` checks each spare's connections and place against
the insertion stage and prints the reach by unit and kind and a map.

The spares are in every hand-off view: the GDS, the LEF's obstructions, the
netlist, the timing models (a spare adds no arc, since no spare output
reaches a port) and the SPEFs. They take 71.4 um2 and 0.66 uW of TT leakage (release).
A top-level netlist check will see 640 gates and 80 tie cells with open
outputs, and 32 registers whose D is tied low.

Metal-only ECO
~~~~~~~~~~~~~~

A change of the block after its base layers are fixed goes as follows.

1. Write the change as a file of pin edits in the block's names:
   ``net NAME`` for a new net, ``disconnect INSTANCE PIN`` and
   ``connect INSTANCE PIN NET``. A spare is used by disconnecting its inputs
   from the tie net and connecting them, and its output to a new net. The
   stage refuses anything that would add, remove, move or resize a cell,
   fill and tie cells included, an input left open and a net with two
   drivers.
2. ``make metal-eco ECO_BASE=build/tsu ECO_CHANGE=FILE`` starts from the
   base release's final database, routes only the changed nets and writes
   the ECO's DEF, netlist and GDS to ``build/metal-eco/final/``. It fails if
   any other net's wiring or the supply wiring differs from the base, or if
   the route leaves a design-rule violation. Its report gives the wiring and
   via change of each changed net by layer.
3. ``make metal-eco-check`` then holds every instance to the base, XORs the
   GDS against the base (the front-end, implant, local interconnect and V0
   layers must not change at all), proves the ECO netlist equal to the RTL,
   and runs sign-off with ``signoff/tsu_eco.toml``, whose frozen table
   compares the layout with the base and whose goals allow no added,
   removed, moved or resized cell. ``make metal-eco-slack
   ECO_SLACK_PINS='PINS'`` then gives the setup and hold slack through the
   chosen pins on the base and the ECO at SS and FF.

A change of function also needs its RTL change as a patch and its
resynthesized netlist named as the configuration's ``synth``. The stage
was qualified on a timing fix that changes no function: the router
rerouted three nets in 4.0 s, the whole stage took 36 s and its checks
with sign-off about 7 minutes (runs/2026-12-23-metal-eco-drill.rst). Only the metal and via
layers of the GDS change, so only those masks are made again.

Changes from release 1.2
------------------------

Release 1.3 culls a view whose clipped bounding box is empty
(``box_xmin > box_xmax`` or ``box_ymin > box_ymax``, signed 12 bits), as
the Bamako-TSU interface states in its section on the rasterizer link. The
rasterizer sees fewer records and no new kind of record: every record that
1.3 sends, 1.2 sent too, with the same fields, in the same order, and a
record that 1.2 sent with an empty box is no longer sent. Primitive IDs
skip over the dropped views as they do for the other culls. In the
testbench's scripts, 1,703 of release 1.2's 13,107 records were such
records (vector comparison, run release-1.3); on the sustained workload,
whose triangles lie inside their viewports, none was, and the workload
still gives one record per cycle. Latency and throughput are unchanged
wherever no view is culled.

The change uses 99 spares in seven clusters and touches only metal and
vias: the XOR against release 1.2's layout (a rebuild from the tree, whose
digest of every layer is in ``runs/digests``) differs on M2 to M7 and V1 to
V6 alone, twelve masks. Every base layer, M1, V7, M8, V8 and M9 are
unchanged, so the masks of those layers are release 1.2's. The outline, pins, LEF, power grid and
every placed cell are unchanged. The netlist, both timing models, the SPEFs
and the GDS must be taken again.

Spares used by the change, by cluster (the rest of the spare map above is
unchanged):

======= ==== ===== ==== ===== =====
cluster INV  NAND2 NOR2 AOI21 OAI21
======= ==== ===== ==== ===== =====
c03     2    1     0    1     2
c12     3    1     1    3     3
c13     6    3     3    2     3
c22     7    1     4    2     3
c23     6    3     2    2     3
c32     5    2     2    3     3
c33     6    5     2    1     3
======= ==== ===== ==== ===== =====

The 573 free spares keep every kind within 34 um of every cell but AOI21
(36.5 um) and OAI21 (80.7 um); the plan's section Empty-box cull says which
later changes still fit where. The change file, kept as
``tests/cases/empty_box.chg``, lists every used spare's pins.

To rebuild release 1.3, ``make signoff`` in a checkout of commit e4e3d04
builds release 1.2's layout, applies the patches to a copy, checks that the
committed change file is what the derivation gives from that layout, makes
the change into ``build/empty-box/final/`` and signs it off, then writes
its hand-off views into ``build/empty-box/handoff/``. The make targets of
those steps exist at that commit only.

Changes from release 1.1
------------------------

Release 1.2 keeps release 1.1's outline, pins, rows, taps and supply grid,
and adds the spare cells, so the placement and routing of the logic around
them changed. Every view must be taken again. The pin map and the
``scan_in`` and ``scan_out`` ports are unchanged, while each ``clk`` chain is
four flops longer (871 or 872 flops).

Changes from release 1.0
------------------------

============================== ============================== ==============================
item                           release 1.0                    release 1.1
============================== ============================== ==============================
die                            104.652 x 125.28 um            103.14 x 123.39 um
core                           102.492 x 123.12 um            100.98 x 121.23 um
vertex and primitive pins      west, y 27.856 to 96.208 um    unchanged
rasterizer pins                east, 0.319 um apart           east, 0.314 um apart, all
                                                              moved
ring pins                      north, ``ring_clk`` at         north, ``ring_clk`` at
                               x = 58.332 um                  x = 57.852 um, all moved
clock, reset and scan pins     south, ``clk`` at x = 44.508   south, ``clk`` at x = 41.916
                               um                             um, all moved
M9 supply straps               five VDD, five VSS, 21.6 um    nine VDD, ten VSS, 10.8 um
                               pitch                          pitch
block's static drop (estimate) 2.65%, 0.35% left to the chip  1.34%, 1.66% left to the chip
                               grid                           grid
hand-off summary line          without port drivers           with port drivers
============================== ============================== ==============================

Every view must be taken again: the GDS, the LEF, the netlist, both timing
models, the SPEFs and the SDCs. The port budgets in the SDCs moved by about
1 ps with the new clock tree.

Estimates
---------

These figures rest on the SRAMs' abstract views (a LEF and a typical-only
Liberty, derated by 10% in the constraints).

========================================= =====================
figure                                    value (release)
========================================= =====================
static IR drop, SRAMs at 3 mW each        1.34% (VDD), 1.32% (VSS)
power on the workload                     52.6 mW
TT leakage of the SRAMs                   516 uW
utilization, SRAMs included               56.7%
clock latency at the SRAM pins            195 ps at SS
slack of paths into and out of the SRAMs  part of the block's
                                          setup and hold slack
========================================= =====================
