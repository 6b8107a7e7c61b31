Bamako-TSU integration notes
============================

One Bamako-TSU sits in each graphics cluster, between the viewport transform
(west) and the rasterizer (east), with its ring node on the cluster's register
ring (north). It is one flat hard block, ``tsu``, with four SRAMs inside. These
notes give what chip integration needs beyond the Bamako-TSU interface, which
defines the ports, records, registers and resets.

They describe release 2.0, the 1.25 GHz grade. Its function at the ports is
release 1.3's, but the outline, the pins, the supply straps, the clock, the
latency and every view are new (section Changes from release 1.3). Release
2.0's hand-off is the views of run release-2.0, ``make signoff`` from a clean
clone of design commit b4ba70a, whose later steps build and check the hand-off
views. Figures marked (run release-2.0) come from that run. Figures marked
(estimate) rest on the SRAMs' abstract, typical-only views, and figures of
release 1.3 are marked as such.

Outline and pins
----------------

The die is 111.132 x 133.11 um (14,793 um2), with a core of 108.972 x 130.95 um
(2,018 sites by 485 rows) placed 1.08 um inside it on every side. The outline
was fixed at RTL freeze (Bamako-TSU plan, section Floorplan). Signals route on
M2 to M7 and the supply grid goes up to M9. The abstract blocks M1 to M9 over
the whole die, so the top routes no wire across the block and reaches each pin
at the die edge.

Every signal pin is a minimum shape on the die edge: 0.024 x 0.084 um on M5,
0.07 x 0.032 um on M6 and 0.084 x 0.024 um on M4. The map below was printed by
``scripts/pin_map.py`` from the routed DEF, and the script found every pin of
the hand-off LEF on the same layer and at the same place (run release-2.0).
Positions run along the edge from the die's lower left corner, as x on the
north and south edges and as y on the west and east edges.

===== ===== =========================== ==== ======= =======
edge  layer ports                       pins from um to um
===== ===== =========================== ==== ======= =======
north M5    ring_in_data[31:0]          32   48.540  71.484
north M5    ring_rst_n                  1    49.500  49.500
north M5    ring_out_data[31:0]         32   50.364  74.844
north M5    ring_out_node[5:0]          6    51.324  56.028
north M5    ring_in_node[5:0]           6    51.708  54.588
north M5    ring_node_id[5:0]           6    52.092  54.492
north M5    ring_in_addr[7:0]           8    54.396  57.372
north M5    ring_in_valid               1    54.684  54.684
north M5    ring_out_valid              1    55.836  55.836
north M5    ring_out_addr[7:0]          8    56.124  59.004
north M5    ring_in_write               1    57.564  57.564
north M5    ring_clk                    1    58.908  58.908
north M5    ring_out_write              1    59.388  59.388
north M5    ring_in_ack                 1    59.964  59.964
north M5    ring_out_ack                1    60.732  60.732
west  M6    vtx_valid                   1    32.144  32.144
west  M6    vtx_ready                   1    32.528  32.528
west  M6    vtx_slot[6:0]               7    32.912  35.216
west  M6    vtx_data[127:0]             128  35.600  84.368
west  M6    prim_valid                  1    84.752  84.752
west  M6    prim_ready                  1    85.136  85.136
west  M6    prim_data[39:0]             40   85.520  100.496
south M5    rst_n                       1    43.644  43.644
south M5    scan_in[8:0]                9    43.740  66.012
south M5    clk                         1    49.500  49.500
south M5    scan_en                     1    53.244  53.244
south M5    scan_out[8:0]               9    66.780  67.548
east  M4    rast_data[382:0], even bits 192  1.260   131.532
east  M4    rast_ready                  1    66.396  66.396
east  M6    rast_data[383:1], odd bits  192  1.616   131.856
east  M6    rast_valid                  1    66.704  66.704
===== ===== =========================== ==== ======= =======

On the east edge the data pins alternate between M4 and M6 in bit order,
about 0.34 um apart on average, and ``rast_ready`` and ``rast_valid`` sit
between bits 191 and 192 in the middle of the edge. From there the ready
wire reaches every clock gate of the output register within half the edge
(Bamako-TSU plan, section Rasterizer link).

Supply
------

The block has one supply, VDD and VSS, and its supply pins are the M9 straps
of its own grid. The grid is built as follows.

========= =========== ====================== ========= ========== =========
layer     direction   role                   width um  gap um     pitch um
========= =========== ====================== ========= ========== =========
M1, M2    horizontal  rails along the rows   0.018     \-         0.54
M5        vertical    straps                 0.12      0.072      5.4
M5        vertical    straps over each SRAM  0.12      0.072      2.16
M6        horizontal  straps                 0.288     0.096      5.4
M7        vertical    straps                 0.544     0.128      21.6
M8        horizontal  straps                 1.6       1.0        10.8
M9        vertical    straps, supply pins    1.6       1.0        10.8
========= =========== ====================== ========= ========== =========

The gap is the space between the VDD and the VSS strap of one pair, and the
pitch is that of the pairs. The M5 straps over the SRAMs reach the SRAMs' M4
supply stripes. On M9 there are ten VDD and ten VSS straps, running from
y = 1.071 um to 132.039 um, with the first VSS strap centred at x = 3.08 um,
the first VDD strap at x = 5.68 um and the last VDD strap at x = 102.88 um
(run release-2.0). The chip grid must join all 20 straps.

The specification allows a static drop of 3% of 0.70 V per rail. Release 2.0's
sign-off analysis takes each SRAM at 3.75 mW, the specification's 3 mW scaled
with the access rate at 1.25 GHz. With the supply applied at the M9 straps,
the block's own drop is 11.7 mV (1.67%) on VDD and 11.6 mV (1.65%) on VSS,
both at SRAM copy B low (run release-2.0, estimate). The chip grid's drop adds
to it, so the chip grid may lose at most 1.33% per rail, about 9.3 mV, from
the bumps to the block's M9 straps. The block was planned for at most 2% (Bamako-TSU plan,
section Supply straps). The workload draws about 100 mA per rail, 61% of it in
the SRAMs (run release-2.0, estimate).

Clocks
------

========== =================== ============== ===========================
port       in functional mode  in scan shift  notes
========== =================== ============== ===========================
clk        1.25 GHz (800 ps)   100 MHz        core clock of the cluster
ring_clk   200 MHz             100 MHz        clock of the register ring
========== =================== ============== ===========================

The two clocks may have any phase relation. The constraints give both of them
30 ps of setup and 8 ps of hold uncertainty.

Port budgets
~~~~~~~~~~~~

Each interface has a budget in absolute time outside the block, counted from
the mean clock arrival at the block's registers.

===================== ====================================== ======== ============================== =========
interface             ports                                  clock    ``-max``, inputs and outputs   ``-min``
===================== ====================================== ======== ============================== =========
vertex and primitive  ``vtx_*``, ``prim_*``                  clk      450 ps                         0
rasterizer            ``rast_*``                             clk      500 ps                         0
register ring         ``ring_*``, ``ring_node_id``           ring_clk 2,000 ps                       0
core scan chains      ``scan_in[7:0]``, ``scan_out[7:0]``    clk      450 ps in functional mode,     0
                                                                      2,000 ps in shift
ring scan chain       ``scan_in[8]``, ``scan_out[8]``        ring_clk 2,000 ps                       0
===================== ====================================== ======== ============================== =========

The committed constraints reach the mean arrival through a helper of the
sign-off command, which picks for each clock the register whose clock arrival
stands for the mean. Each port delay then counts from that register's clock
pin, its late arrival for a ``-max`` delay and its early arrival for a
``-min`` delay. The hand-off SDCs give the same budgets as plain numbers from
the edge at the clock port, measured on the routed tree with the hand-off
parasitics and the derates. An input's figure is its budget plus that
arrival, and an output's figure its budget less it. For example, at SS the
reference for ``clk`` arrives 357.33 ps late and 304.60 ps early, so the
vertex link's input budget of 450 ps becomes ``-max 807.33`` and
``-min 304.60``, and the output budget on ``vtx_ready`` becomes
``-max 92.67`` and ``-min -304.60`` (run release-2.0).

The figures of the hand-off SDCs are these (ps, run release-2.0).

================================================== ======== ======== ======== ========
ports                                              SS -max  SS -min  FF -max  FF -min
================================================== ======== ======== ======== ========
reference arrival, ``clk``                         357.33   304.60   193.00   165.27
reference arrival, ``ring_clk``                    173.21   142.55   90.66    75.87
vertex and primitive inputs, core scan inputs      807.33   304.60   643.00   165.27
``vtx_ready``, ``prim_ready``, core scan outputs   92.67    -304.60  257.00   -165.27
``rast_ready``                                     857.33   304.60   693.00   165.27
``rast_valid``, ``rast_data``                      142.67   -304.60  307.00   -165.27
ring inputs, ``scan_in[8]``                        2173.21  142.55   2090.66  75.87
ring outputs, ``scan_out[8]``                      1826.79  -142.55  1909.34  -75.87
core scan inputs, shift mode                       2357.33  304.60   2193.00  165.27
core scan outputs, shift mode                      1642.67  -304.60  1807.00  -165.27
================================================== ======== ======== ======== ========

In shift mode the functional ports keep their functional figures, so that
their hold checks stay. Each file holds only at its corner and with
propagated clocks, which it sets.

Rasterizer link
~~~~~~~~~~~~~~~

``rast_ready`` must load or hold the output register on the edge that samples
it, and the register stands at the pins, so neither path can take a pipeline
stage. At 0.8 ns the 500 ps budgets and the uncertainty leave 270 ps inside
the block for each of them, from the pin to the enables of the register's
nine leaf clock gates and from the clock to the pins. In the sign-off timer on
the hand-off parasitics, ``rast_ready`` keeps 52.0 ps of setup slack at SS and
the outputs keep 104.0 ps (run release-2.0). ``scripts/rast_link.py`` on the
final layout with sign-off's SS parasitics reads +48.8 ps from ``rast_ready``
to the worst gate enable and +72.4 ps from the worst output flop to its port
(run release-2.0), and ``make signoff`` fails if either path falls under
20 ps. Leakage recovery leaves the link's 1,158 cells at the flavour that
timing repair gave them (Bamako-TSU plan, section Leakage recovery). Even so,
the rasterizer must hold its side of the 500 ps as a hard bound, because the
block has little slack to give.

Resets and reload
-----------------

Each reset is sampled on the rising edges of its own clock and taken through a
synchronizer, and no flop in the block has an asynchronous reset. A reset
therefore acts only while its clock runs, and its minimum length (Bamako-TSU
interface, section Resets) counts cycles of a running clock.

The constraints bound each reset net from its pin to the first stage of its
synchronizer at 800 ps, one core cycle, with clock latency ignored, so that an
asserting edge reaches the logic at most one cycle late. Inside the block
``rst_n`` takes 113.0 ps of it and ``ring_rst_n`` 38.0 ps at SS, setup
included, which leaves 687 ps and 762 ps to the top (run release-2.0, hand-off
parasitics). The timing models do not carry this bound (section Hand-off
views), so the top must hold its own part of the reset nets to it. The configuration crossing has bounds
of 800 ps too, and they lie inside the block and are met there.

After power-up:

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

The cluster's primitive distributor sizes its credits on the latency bound of
at most 22 ``clk`` cycles from a primitive's accept to its left-view record at
the port with the rasterizer ready, and the right-view record one cycle later.
Release 2.0 takes 17 cycles, as the testbench measures on its workload (run
release-2.0), so credits sized on 22 stay valid and 5 cycles remain in reserve.

Scan
----

============ ========== ============ ============= ============================ =========
chains       clock      inputs       outputs       flops                        inverting
============ ========== ============ ============= ============================ =========
0 to 7       clk        scan_in[7:0] scan_out[7:0] 1,126 each, 4 spare flops no
8            ring_clk   scan_in[8]   scan_out[8]   469                          yes
============ ========== ============ ============= ============================ =========

The chain lengths and order are those of the hand-off netlist (run release-2.0).
The ring chain inverts, so ``scan_out[8]`` gives the complement of the bit
shifted in 469 cycles before. While ``scan_en`` is 1 every scan flop shifts
and every clock gate is open. Shift with both clocks at 100 MHz or slower,
for at least 1,126 cycles to flush every chain.

``scan_en`` is held constant in the timing of both modes, so its own changes
are not timed. To enter or leave shift, stop both clocks and change
``scan_en`` at least 1 ns after the last rising edge at the clock pins and at
least 1 ns before the next one. At SS, with the 5% late derate and a
``BUFx2`` at the pin, ``scan_en`` reaches the last of its 9,546 loads (9,477
scan flops and 69 clock gates) 673 ps after its pin. This is the static
timer's figure on run release-2.0's final netlist with sign-off's SS
parasitics, and it has not been simulated. Scan leaves every register in an
arbitrary state, so apply both resets as after power-up before functional
use.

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
                       FF (0.77 V, 0 C), from the functional
                       constraints
tsu_ss.spef,           parasitics, each corner extracted in its  a corner-specific RC, since the platform's
tsu_ff.spef            own run with the platform's RC rules      rules hold one model for both corners
tsu_func_ss.sdc,       functional and shift constraints, one     the helper's tracking of the clock tree,
tsu_func_ff.sdc,       file per mode and corner, with the port   so the figures fit this layout and
tsu_shift_ss.sdc,      budgets as plain numbers                  corner only
tsu_shift_ff.sdc
vt_leakage.rst         Vt mix and TT leakage                     leakage at other corners, and the SRAMs'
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
                      ``ring_rst_n``                               ignored, since each reset gets an ordinary
                                                                   setup check against its own clock instead
crossing bounds       none, since the crossing lies inside the     the configuration crossing's bounds, which
                      block and is met there                       the block's sign-off covers
port drivers          none                                         the SDC's ``BUFx2`` driving cells, so that
                                                                   the top times each pin with its own driver
===================== ============================================ ==============================================

For ``clk`` the models give a minimum period of 790.5 ps at SS and 454.6 ps
at FF, and the SS model a clock tree path of 345.7 ps (rise) and 367.0 ps
(fall) at zero input slew, without derates (run release-2.0). The SRAMs' clock pins
hang on their own branch of the tree (section Estimates). No data path from or to a port passes an SRAM, so no port arc rests
on the SRAMs' views.

The hand-off SDCs carry the figures that sign-off's timer (OpenROAD's) gives
the committed constraints. The router's timer applies a reference pin on an
output differently, so the plain figures also settle that difference between
timers. The hand-off check reads every file in a session of that timer with
no sign-off helper loaded, and compares the worst setup and hold slack
through every port, and of every port group, with those of the committed
constraints. The largest difference was 0.01 ps (run release-2.0), within the
check's limit of 1 ps. That timer passes no clock edge through a clock gate
whose test enable is held at 1, so in scan shift it would leave every
register behind a gate untimed. The check holds the test enables of the 69
gates at 0 in both sessions, so that all registers are timed, as sign-off
times them. Integration needs the same setting to time the shift SDCs in
such a timer.

The hand-off parasitics come from the router's extraction, not from
sign-off's. In the sign-off timer with the committed functional constraints,
the worst setup slack at SS is 9.5 ps on the hand-off parasitics, where
sign-off's own report gives 14.1 ps. The worst hold slack at FF is 9.5 ps,
where sign-off gives 8.7 ps (run release-2.0). Note that at FF hold the
hand-off parasitics read 0.8 ps more than sign-off, so a top that times the
block on them should keep that much margin at hold.

Hold at the ports
~~~~~~~~~~~~~~~~~

The timing models give each input's setup and hold as a table over the slew
at the clock pin and the slew at the input. They are written without the
SDC's port drivers, so the top times every pin with its own driver and the
slew that driver gives, and no driver is counted twice. The hand-off check
times each model as a top would, with the block as its model under the
hand-off SDC of its corner and the ``BUFx2`` drivers. It compares every port's slack
with the layout's own and fails where the model gives a port more than 5 ps
over the layout. Per port, the models read as follows against the layout
(run release-2.0).

====== ============================== ============================= ================================
corner setup, model less layout       hold, model less layout       worst port hold, top / layout
====== ============================== ============================= ================================
SS     -10.3 to +0.1 ps               -0.6 to +0.4 ps               30.6 ps / 30.6 ps
FF     -4.6 to +0.1 ps                -0.2 to +0.5 ps               10.0 ps / 9.5 ps
====== ============================== ============================= ================================

The model lumps each port's wire into its pin, so the top's driver is timed
into a lumped load and comes out a little slower than into the real wire.
That gives the ring inputs up to 10.3 ps less setup at SS than the layout and
``vtx_slot[0]`` up to 0.5 ps more hold at FF. The tightest ports at FF hold
are ``vtx_slot[0]``, with 9.5 ps in the layout and 10.0 ps in the model, and
``ring_in_data[31]``, with 10.0 ps in both, after the 8 ps of hold
uncertainty (run release-2.0).

Time every input of the block with the driver that the top really has there.
An undriven input switches in no time, and the hold of a port whose pin
reaches its first cell over a long wire then reads much worse than it is. The
summary line of the hand-off session is printed with the constraints' drivers
and reads 9.5 ps of setup and 16.3 ps of hold at SS, and 148.6 ps and 9.4 ps
at FF (run release-2.0).

Spare cells
-----------

The block carries 720 spare cells in 16 clusters, so that a later fix can be
made in metal and vias alone while the block's base layers stay on their
masks. The Bamako-TSU plan (section Spare cells) derives the pool. Each
cluster holds 45 cells in four rows: 9 INVx1, 6 NAND2x1, 6 NOR2x1, 2 XOR2x2,
2 XNOR2x2, 4 AOI21x1, 5 OAI21x1, one AOI22x1, one OAI22x1, two BUFx4 and two
SDFHx1 scan flops, all LVT, and four TIELOx1 and one TIEHIx1 in RVT. Four
clusters together hold every cell of release 1.3's empty-box change (35 INV,
16 NAND2, 14 NOR2, 14 AOI21 and 20 OAI21). Every gate input is tied to its
row's low tie cell and every output is open. The flops have D tied low, their
clock on the ungated ``clk`` tree and their scan pins on the chains, each
after the functional flop nearest to it.

======= =============================== ======= ===============================
cluster centre x, y (um)                cluster centre x, y (um)
======= =============================== ======= ===============================
c00     17.04, 17.28                    c20     71.79, 17.28
c01     17.04, 49.95                    c21     71.79, 49.95
c02     17.04, 82.89                    c22     71.79, 82.89
c03     17.04, 115.56                   c23     71.79, 115.56
c10     46.25, 17.28                    c30     97.34, 17.28
c11     46.25, 49.95                    c31     97.34, 49.95
c12     46.25, 82.89                    c32     97.34, 82.89
c13     46.25, 115.56                   c33     97.34, 115.56
======= =============================== ======= ===============================

The centres are in die coordinates (run release-2.0). The first column stands in the
input channel between the SRAM copies. A spare is named
``spare_c<column><row>_<kind>_<n>`` (for example ``spare_c31_buf_0``), its low
ties ``spare_c<column><row>_tie_low<row>`` and their nets
``spare_c<column><row>_low<row>``. No cell of the block is more than 31.3 um
(Manhattan distance) from a spare of every kind, against the plan's 34 um, the
largest being from the vertex port to an inverter (run release-2.0). A change of
the size of the plan's sizing case spreads over four clusters, which stand
25 to 33 um apart, so it suits a path with about 100 ps of slack at SS or a
new pipeline stage (Bamako-TSU plan, section Placement). ``make spare-report``
checks each spare's connections and place against the insertion stage and
prints the reach by unit and kind and a map.

The spares are in every hand-off view: the GDS, the LEF's obstructions, the
netlist, the timing models (a spare adds no arc, since no spare output
reaches a port) and the SPEFs. They take 73.25 um2 and 0.65 uW of TT leakage
(run release-2.0). A top-level netlist check will see 608 gates and buffers and 16
high ties with open outputs, 64 low ties that drive only spare inputs, and 32
registers whose D is tied low.

Metal-only ECO
~~~~~~~~~~~~~~

A change of the block after its base layers are fixed goes as follows.

1. Write the change as a file of pin edits in the block's names:
   ``net NAME`` for a new net, ``disconnect INSTANCE PIN`` and
   ``connect INSTANCE PIN NET``. A spare is used by disconnecting its inputs
   from the tie net and connecting them, and its output to a new net. The
   stage refuses anything that would add, remove, move or resize a cell
   (fill and tie cells included), an input left open and a net with two
   drivers.
2. ``make metal-eco ECO_BASE=build/tsu ECO_CHANGE=FILE`` starts from the
   base release's final database, routes only the changed nets and writes
   the ECO's DEF, netlist and GDS to ``build/metal-eco/final/``. It fails if
   any other net's wiring or the supply wiring differs from the base, or if
   the route leaves a design-rule violation. Its report gives the wiring and
   via change of each changed net by layer.
3. ``make metal-eco-check`` then holds every instance to the base, XORs the
   GDS against the base (the front-end, implant, local interconnect and V0
   layers must not change at all), compares the base layers with the
   committed layer digest of the base (``GDS_DIGEST``), proves the ECO
   netlist equal to the RTL, and runs sign-off with ``signoff/tsu_eco.toml``.
   Its frozen table compares the layout with the base, and its goals allow
   no added, removed, moved or resized cell. ``make metal-eco-slack
   ECO_SLACK_PINS='PINS'`` then gives the setup and hold slack through the
   chosen pins on the base and the ECO at SS and FF.

A change of function also needs its RTL change as a patch and its
resynthesized netlist named as the configuration's ``synth``. Only the metal
and via layers of the GDS change, so only those masks are made again.

The stage was qualified on release 1.2's layout, where a timing fix rerouted
three nets in 4.0 s, the stage took 36 s and its checks with sign-off about
7 minutes, and it made release 1.3's change. It was drilled again on release
2.0's layout, with a spare buffer on a near-critical setup path
(runs/2026-12-24-metal-eco-drill-2.0.rst). That change touched the M2 to M4
and V1 to V4 masks only, and it is not released. The tree holds the layer
digests of release 1.2's and release 2.0's GDS under ``runs/digests``, and
``GDS_DIGEST`` names release 2.0's by default. The release GDS equals that
digest on all 44 layers (run release-2.0).

Power
-----

On the testbench's workload at TT (0.70 V, ``clk`` at 1.25 GHz, ``ring_clk``
at 200 MHz, one record per cycle) the block takes 70.05 mW, or 59.7 pJ a
view record (run release-2.0, estimate). The table gives the split that
sign-off's power analysis reports. Release 1.3's split is from run r13-power,
a rebuild of release 1.3 judged by the sign-off power check alone.

=============================== ===================== =====================
group                           release 2.0           release 1.3
                                (run release-2.0)     (run r13-power)
=============================== ===================== =====================
clock network (tree and gates)  4.69 mW               2.94 mW
registers                       12.51 mW              7.27 mW
combinational logic             10.30 mW              8.25 mW
SRAMs (estimate)                42.56 mW              34.15 mW
total (estimate)                70.05 mW              52.61 mW
energy a view record (estimate) 59.7 pJ               55.4 pJ
=============================== ===================== =====================

On the workload a register bit on ``clk`` is held by its clock gate 45.7% of
the time on average (run release-2.0), against 50.4% in release 1.3 (run
r13-power).

Each SRAM is taken at its Liberty power plus 3.75 mW (3 mW in run
r13-power). The activity comes from a simulation without cell delays, so
glitch power is left out. TT leakage is 15.0 uW in the standard cells and
516 uW in the SRAMs (estimate), with a Vt mix of 80.2% RVT, 18.5% LVT and
1.3% SLVT after leakage recovery (run release-2.0).

Estimates
---------

The SRAMs have abstract views only, a LEF and a typical-only Liberty that the
constraints derate by 10%. Every figure that includes them is an estimate,
and the sections above mark the drop, the power and the SRAMs' leakage so.
The slack of the paths into and out of the SRAMs is part of the block's setup
and hold slack. The table gives the other estimates.

========================================= ==========================================
figure                                    value (run release-2.0)
========================================= ==========================================
utilization, SRAMs included               56.01%
clock latency at the SRAM pins            200.0 ps at SS, 108.2 ps at FF
read paths from the SRAMs                 532.3 ps setup and 16.2 ps hold at SS
write paths into the SRAMs                59.5 ps hold at FF
========================================= ==========================================

Changes from release 1.3
------------------------

The function at the ports is release 1.3's, the empty-box cull included, which
release 2.0 has in its RTL rather than as a metal change. The port names and
edges, the pin shapes and layers, the supply grid's layers, widths and
pitches, the port budgets in absolute time and ``ring_clk`` are unchanged.
Every pin moved, since the die grew on every side, and along the edges only
``rast_data[0]`` kept its place. Every view is new, so the GDS, the LEF, the
netlist, both timing models, both SPEFs, the four SDCs and the Vt and leakage
report must all be taken again. Release 1.3's figures below are from its
release run.

=============================== =================================== ===========================================
item                            release 1.3                         release 2.0 (run release-2.0)
=============================== =================================== ===========================================
die                             103.14 x 123.39 um, 12,726 um2      111.132 x 133.11 um, 14,793 um2
core                            100.98 x 121.23 um                  108.972 x 130.95 um
vertex and primitive pins       west, y 27.856 to 96.208 um         same order and pitch, all 4.288 um
                                                                    farther north (32.144 to 100.496 um)
rasterizer pins                 east, 0.314 um apart,               east, about 0.34 um apart,
                                ``rast_ready`` and ``rast_valid``   ``rast_ready`` and ``rast_valid`` at the
                                at the north end (y 121.836,        middle (y 66.396, 66.704), all moved
                                122.128)                            along the edge but ``rast_data[0]``
                                                                    (y 1.260 um)
ring pins                       north, x 46.908 to 71.484 um,       north, x 48.540 to 74.844 um, new order,
                                ``ring_clk`` at 57.852 um           ``ring_clk`` at 58.908 um, all moved
clock, reset and scan pins      south, ``clk`` at x = 41.916 um     south, ``clk`` at x = 49.500 um, all moved
M9 supply straps                nine VDD, ten VSS, y 1.071 to       ten VDD, ten VSS, same x of the first
                                122.319 um                          pair and pitch, y 1.071 to 132.039 um
``clk``                         1.0 GHz                             1.25 GHz
reset and crossing bounds       1.0 ns                              0.8 ns
hand-off SDC figures            from release 1.2's clock tree       every figure moved, the ``clk`` reference
                                                                    about 20 ps later at SS
latency to the left record      13 cycles                           17 cycles (bound 22 in both)
reload wait after a core reset  63 cycles (63 ns)                   80 cycles (64 ns)
``clk`` scan chains             871 or 872 flops                    1,126 flops
clock gates                     52                                  69
spare mix per cluster           7 INV, 3 XOR2, 3 XNOR2, 3 AOI21,    9 INV, 2 XOR2, 2 XNOR2, 4 AOI21, 5 OAI21,
                                3 OAI21, 42 cells (672 in all)      45 cells (720 in all)
spares used                     99, by the empty-box cull           none
block's static drop (estimate)  1.34% / 1.32%, SRAMs at 3 mW,       1.67% / 1.65%, SRAMs at 3.75 mW, 1.33%
                                1.66% left to the chip grid         left to the chip grid
power on the workload           52.6 mW (estimate)                  70.05 mW (estimate)
TT leakage, standard cells      25.0 uW                             15.0 uW
=============================== =================================== ===========================================

An integrator coming from release 1.2 or earlier also takes the empty-box cull, which
sends fewer records (Bamako-TSU interface, section Rasterizer link). The
integration of releases 1.0 to 1.2 is described in these notes at their own
commits.
