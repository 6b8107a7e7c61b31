Bamako-TSU integration notes
============================

One Bamako-TSU sits in each graphics cluster, between the viewport transform
(west) and the rasterizer (east), with its ring node on the cluster's register
ring (north). It is one flat hard block, ``tsu``, with four SRAMs inside. These
notes give what chip integration needs beyond the Bamako-TSU interface, which
defines the ports, records, registers and resets.

Release 2.2 holds two parts of the 1.25 GHz grade, built from one commit.
The main part is release 2.1's layout, unchanged, and the sections below
describe it. The compact part is the same RTL with an output queue of 2
records instead of 5, in an outline of 13,875 um2 instead of 14,793 um2,
for products whose rasterizer keeps up. Section Compact part gives what
differs, so that an integrator can choose. Release 2.2's hand-off is the
views of run release-2.2, ``make signoff`` and ``make signoff
PART=compact`` from one clean clone, whose main part gave release 2.1's
figures again.

The main part is release 2.1, the power recovery of release 2.0 at the same
1.25 GHz grade. Its function, ports, pins, clocks, port budgets, outline and
supply grid are release 2.0's. Inside, each SRAM port has a clock gate of its
own and the x delay line has become a store, so the block takes about 17%
less power on the workload and 60% less at idle (estimates). Every view is
new and must be taken again (section Changes from release 2.0). Release
2.1's hand-off is the views of run release-2.1, ``make signoff`` from a clean
clone of design commit 6ac52e3, whose later steps build and check the
hand-off views. Figures marked (run release-2.1) come from that run. A figure
marked (run release-2.0) or with another run's name was not measured again
for release 2.1. Figures marked (estimate) rest on the SRAMs' abstract,
typical-only views, and figures of release 1.3 are marked as such.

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
the hand-off LEF on the same layer and at the same place (run release-2.1).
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

The map is release 2.0's, place for place. The floorplan places the ring,
clock, reset and scan pins from release 2.0's list rather than where the
netlist draws them, and ``make frozen-pins`` found all 692 signal pins of the
final layout as in release 2.0 (run release-2.1).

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
(run release-2.1, as in release 2.0). The chip grid must join all 20 straps.

The specification allows a static drop of 3% of 0.70 V per rail. Release 2.1's
sign-off analysis takes each SRAM at 3.75 mW, the specification's 3 mW scaled
with the access rate at 1.25 GHz. With the supply applied at the M9 straps,
the block's own drop is 9.9 mV (1.41%) on VDD and 8.9 mV (1.26%) on VSS,
both at a clock buffer beside SRAM copy A low (run release-2.1, estimate). The
chip grid's drop adds to it, so the chip grid may lose at most 1.59% per rail,
about 11.1 mV, from the bumps to the block's M9 straps. A chip grid built to
release 2.0's 1.33% therefore still fits. The block was planned for at most 2%
(Bamako-TSU plan, section Supply straps). The workload draws about 84 mA per
rail, 56% of it in the SRAMs (run release-2.1, estimate).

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

Inside the block ``clk`` reaches the registers at the ports 316.9 to 344.7 ps
after its pin at SS (331.3 ps on average) and 171.2 to 190.6 ps at FF, and
``ring_clk`` 163.6 to 185.1 ps at SS and 84.7 to 99.7 ps at FF (run
release-2.1, ``make port-clocks`` with sign-off's parasitics).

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
reference for ``clk`` arrives 339.15 ps late and 286.58 ps early, so the
vertex link's input budget of 450 ps becomes ``-max 789.15`` and
``-min 286.58``, and the output budget on ``vtx_ready`` becomes
``-max 110.85`` and ``-min -286.58`` (run release-2.1). Each hand-off SDC
names its reference registers and their arrivals in its comments.

The figures of the hand-off SDCs are these (ps, run release-2.1). Every one
of them moved from release 2.0's, because the clock tree was built again, so
the SDCs of release 2.0 must not be reused.

================================================== ======== ======== ======== ========
ports                                              SS -max  SS -min  FF -max  FF -min
================================================== ======== ======== ======== ========
reference arrival, ``clk``                         339.15   286.58   180.37   152.88
reference arrival, ``ring_clk``                    181.05   150.37   96.08    80.92
vertex and primitive inputs, core scan inputs      789.15   286.58   630.37   152.88
``vtx_ready``, ``prim_ready``, core scan outputs   110.85   -286.58  269.63   -152.88
``rast_ready``                                     839.15   286.58   680.37   152.88
``rast_valid``, ``rast_data``                      160.85   -286.58  319.63   -152.88
ring inputs, ``scan_in[8]``                        2181.05  150.37   2096.08  80.92
ring outputs, ``scan_out[8]``                      1818.95  -150.37  1903.92  -80.92
core scan inputs, shift mode                       2339.15  286.58   2180.37  152.88
core scan outputs, shift mode                      1660.85  -286.58  1819.63  -152.88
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
the hand-off parasitics, ``rast_ready`` keeps 34.0 ps of setup slack at SS and
the outputs keep 97.1 ps (run release-2.1). ``scripts/rast_link.py`` on the
final layout with sign-off's SS parasitics reads +40.5 ps from ``rast_ready``
to the worst gate enable and +58.9 ps from the worst output flop to its port
(run release-2.1), and ``make signoff`` fails if either path falls under
20 ps. Both paths have less slack than in release 2.0 (+48.8 and +72.4 ps).
Leakage recovery leaves the link's 1,157 cells at the flavour that timing
repair gave them (Bamako-TSU plan, section Leakage recovery). Even so, the
rasterizer must hold its side of the 500 ps as a hard bound, because the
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
``rst_n`` takes 111.3 ps of it and ``ring_rst_n`` 41.8 ps at SS, setup
included, which leaves 689 ps and 758 ps to the top (run release-2.1, hand-off
check on the hand-off parasitics). The timing models do not carry this bound
(section Hand-off views), so the top must hold its own part of the reset nets
to it. The configuration crossing has bounds of 800 ps too, and they lie
inside the block and are met there.

After power-up:

1. Hold ``rst_n`` and ``ring_rst_n`` low and ``scan_en`` at 0 from the start.
2. Start both clocks and let them settle.
3. Keep each reset low for at least its minimum length after that.
4. Release the resets in any order. Since they overlapped, the core reloads
   the default register set once both have ended.
5. The block takes its first primitive once that reload is done, which
   ``prim_ready`` shows. The core waits 80 ``clk`` cycles (64 ns) after its
   reset before it takes the reload, so that a ring reset starting up to
   40 ns after ``rst_n`` rises still delivers the defaults. Configuration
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
Release 2.1 takes 17 cycles, as the testbench measures on its workload (run
release-2.1), so credits sized on 22 stay valid and 5 cycles remain in reserve.

Scan
----

============ ========== ================ ================= ============ =========
chain k      clock      input            output            flops        inverting
============ ========== ================ ================= ============ =========
0, 2, 4, 6   clk        ``scan_in[k]``   ``scan_out[k]``   1,127 each   yes
1, 3, 5, 7   clk        ``scan_in[k]``   ``scan_out[k]``   1,128 each   no
8            ring_clk   ``scan_in[8]``   ``scan_out[8]``   469          yes
============ ========== ================ ================= ============ =========

The chain lengths, order and polarity are those of the hand-off netlist (run
release-2.1, ``make scan-shift``). The lengths count the 32 spare flops, two
to six on each ``clk`` chain and none on the ring chain. An inverting chain
gives at its output the complement of the bit shifted in as many cycles
before as it has flops, so ``scan_out[0]`` returns the complement of
``scan_in[0]`` 1,127 cycles later. In release 2.0 every ``clk`` chain held
1,126 flops and none inverted, so test patterns of release 2.0 do not apply.
While ``scan_en`` is 1 every scan flop shifts and every clock gate is open.
Shift with both clocks at 100 MHz or slower, for at least 1,128 cycles to
flush every chain. ``make scan-shift`` shifted 1,192 bits through each chain
of the final netlist in the simulator and found every bit as expected (run
release-2.1).

``scan_en`` is held constant in the timing of both modes, so its own changes
are not timed. To enter or leave shift, stop both clocks and change
``scan_en`` at least 1 ns after the last rising edge at the clock pins and at
least 1 ns before the next one. At SS, with the 5% late derate and a
``BUFx2`` at the pin, ``scan_en`` reaches the last of its 9,577 loads (9,489
scan flops and 88 clock gates) 829 ps after its pin. That load is the test
enable of a ring register's clock gate (``ring.g_shadow[8].shadow_gate``),
at the end of a chain of eleven buffers and inverters, and every scan flop
is reached within 504 ps. This is the
static timer's figure on run release-2.1's final netlist with sign-off's SS
parasitics, in a query outside ``make signoff``, and it has not been
simulated. Release 2.0's figure was 673 ps, so the 1 ns rule now keeps
171 ps in hand. Scan leaves every register in an arbitrary state, so apply
both resets as after power-up before functional use.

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

For ``clk`` the models give a minimum period of 790.7 ps at SS and 468.9 ps
at FF, and the SS model a clock tree path of 327.9 ps (rise) and 349.8 ps
(fall) at zero input slew, without derates (run release-2.1). The SRAMs'
eight clock gates hang on their own branch of the tree, one buffer below its
root (section Estimates). No data path from or to a port passes an SRAM, so
no port arc rests on the SRAMs' views.

The hand-off SDCs carry the figures that sign-off's timer (OpenROAD's) gives
the committed constraints. The router's timer applies a reference pin on an
output differently, so the plain figures also settle that difference between
timers. The hand-off check reads every file in a session of that timer with
no sign-off helper loaded, and compares the worst setup and hold slack
through every port, and of every port group, with those of the committed
constraints. The largest difference was 0.01 ps (run release-2.1), within the
check's limit of 1 ps. That timer passes no clock edge through a clock gate
whose test enable is held at 1, so in scan shift it would leave every
register behind a gate untimed. The check holds the test enables of the 88
gates at 0 in both sessions, so that all registers are timed, as sign-off
times them. Integration needs the same setting to time the shift SDCs in
such a timer.

The hand-off parasitics come from the router's extraction, not from
sign-off's. In the sign-off timer with the committed functional constraints,
the worst setup slack at SS is 9.5 ps on the hand-off parasitics, where
sign-off's own report gives 14.4 ps. The worst hold slack at FF is 7.1 ps,
where sign-off gives 7.5 ps (run release-2.1). The hand-off parasitics thus
read less slack than sign-off at both checks in release 2.1. In release 2.0
they read 0.8 ps more at FF hold, which a top then had to keep as margin.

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
(run release-2.1).

====== ============================== ============================= ================================
corner setup, model less layout       hold, model less layout       worst port hold, top / layout
====== ============================== ============================= ================================
SS     -10.9 to +0.2 ps               -0.6 to +0.5 ps               22.3 ps / 21.8 ps
FF     -4.7 to +0.1 ps                -0.2 to +0.5 ps               7.6 ps / 7.1 ps
====== ============================== ============================= ================================

The model lumps each port's wire into its pin, so the top's driver is timed
into a lumped load and comes out a little slower than into the real wire.
That gives the ring inputs up to 10.9 ps less setup at SS than the layout and
``vtx_valid`` up to 0.5 ps more hold at FF. The tightest ports at FF hold
are ``vtx_valid``, with 7.1 ps in the layout and 7.6 ps in the model, and
``scan_in[0]``, with 9.5 ps in both, after the 8 ps of hold uncertainty
(run release-2.1). In release 2.0 the tightest port kept 9.5 ps.

Time every input of the block with the driver that the top really has there.
An undriven input switches in no time, and the hold of a port whose pin
reaches its first cell over a long wire then reads much worse than it is. The
summary line of the hand-off session is printed with the constraints' drivers
and reads 9.3 ps of setup and 21.7 ps of hold at SS, and 145.5 ps and 8.4 ps
at FF (run release-2.1).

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

The centres are in die coordinates (run release-2.1, as in release 2.0). The
first column stands in the input channel between the SRAM copies. A spare is
named
``spare_c<column><row>_<kind>_<n>`` (for example ``spare_c31_buf_0``), its low
ties ``spare_c<column><row>_tie_low<row>`` and their nets
``spare_c<column><row>_low<row>``. No cell of the block is more than 31.3 um
(Manhattan distance) from a spare of every kind, against the plan's 34 um, the
largest being from the vertex port to an inverter (run release-2.1). A change of
the size of the plan's sizing case spreads over four clusters, which stand
25 to 33 um apart, so it suits a path with about 100 ps of slack at SS or a
new pipeline stage (Bamako-TSU plan, section Placement). ``make spare-report``
checks each spare's connections and place against the insertion stage and
prints the reach by unit and kind and a map.

The spares are in every hand-off view: the GDS, the LEF's obstructions, the
netlist, the timing models (a spare adds no arc, since no spare output
reaches a port) and the SPEFs. They take 73.25 um2 and 0.65 uW of TT leakage
(run release-2.1). A top-level netlist check will see 608 gates and buffers and 16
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
and V1 to V4 masks only, and it is not released. The drill was repeated on
release 2.1's layout, with a spare buffer that takes a load with ample setup
slack off the first net of the worst setup path
(runs/2026-12-24-metal-eco-drill-2.1.rst). It passed every check of the
stage and sign-off with ``signoff/tsu_eco.toml``, touched the M2 to M4 and
V1 to V3 masks only, and cost its own path 5.8 ps at SS, since the spare
stood 9.2 um from the moved load. That change is not released either. The tree holds the layer digests of release 1.2's, 2.0's
and 2.1's GDS under ``runs/digests``, and ``GDS_DIGEST`` names release 2.1's
(``runs/digests/release-2.1.gds.sha256``) by default. The release GDS equals
that digest on all 44 layers (run release-2.1). A change on release 2.0's
layout must name release 2.0's digest instead.

Power
-----

On the testbench's workload at TT (0.70 V, ``clk`` at 1.25 GHz, ``ring_clk``
at 200 MHz, one record per cycle) the block takes 58.49 mW, or 49.9 pJ a
view record (run release-2.1, estimate). The table gives the split that
sign-off's power analysis reports, by ``make power-groups``. Release 1.3's
split is from run r13-power, a rebuild of release 1.3 judged by the sign-off
power check alone.

================================= ================= ================= =================
group                             release 2.1       release 2.0       release 1.3
                                  (run release-2.1) (run release-2.0) (run r13-power)
================================= ================= ================= =================
clock network (tree and gates)    4.05 mW           4.69 mW           2.94 mW
registers                         11.20 mW          12.51 mW          7.27 mW
combinational logic               10.20 mW          10.30 mW          8.25 mW
SRAMs, view (estimate)            18.04 mW          27.56 mW          22.15 mW
SRAMs, fixed (estimate)           15.00 mW          15.00 mW          12.00 mW
total (estimate)                  58.49 mW          70.05 mW          52.61 mW
energy a view record (estimate)   49.9 pJ           59.7 pJ           55.4 pJ
register bits held by clock gates 52.5%             45.7%             50.4%
================================= ================= ================= =================

The view row is what the SRAMs' Liberty view gives on the workload's
activity, and the fixed row is what sign-off adds to each SRAM, 3.75 mW
(3 mW in run r13-power), whatever the activity. Most of the saving is in the
view row. The eight SRAM clock pins see 5.17 rising edges a cycle on the
workload, where release 2.0's shared gate passed 8 (run release-2.1, ``make
power-budget``). The x store loads one entry of 60 bits per advance instead
of twelve stages, and its registers take 0.32 mW (run release-2.1). The last
row is the mean share of the time that a register bit on ``clk`` is held by
its clock gate.

The activity comes from a simulation without cell delays, so glitch power is
left out. TT leakage is 21.0 uW in the standard cells and 516 uW in the
SRAMs (estimate), with a Vt mix of 76.9% RVT, 20.1% LVT and 3.0% SLVT after
leakage recovery (run release-2.1). Release 2.0 leaked 15.0 uW with 80.2%
RVT, 18.5% LVT and 1.3% SLVT, so leakage recovery left more fast cells in
release 2.1.

Idle power
~~~~~~~~~~

``make idle-power`` simulates the final netlist with both clocks running,
both resets released, the reload over, ``rast_ready`` high and no traffic,
and analyses 4,000 idle cycles as sign-off does, with the layout's TT
parasitics.

================================= ================= =================
group                             release 2.1       release 2.0
                                  (run release-2.1) (run h1)
================================= ================= =================
clock tree and gates              0.98 mW           1.32 mW
registers and spare flops         1.07 mW           1.04 mW
logic and buffers                 0.09 mW           0.02 mW
SRAMs, view (estimate)            0.52 mW           27.41 mW
SRAMs, fixed (estimate)           15.00 mW          15.00 mW
total (estimate)                  17.66 mW          44.79 mW
================================= ================= =================

Release 2.0's figures are from run h1, which has release 2.0's layout. At
idle no SRAM port is scheduled, so the port gates stay closed and the SRAMs
only leak in their view. The fixed 15 mW stands in for activity that the
view does not model and is kept at idle as on the workload, so it makes up
85% of the idle figure.

Estimates
---------

The SRAMs have abstract views only, a LEF and a typical-only Liberty that the
constraints derate by 10%. Every figure that includes them is an estimate,
and the sections above mark the drop, the power and the SRAMs' leakage so.
The slack of the paths into and out of the SRAMs is part of the block's setup
and hold slack. The table gives the other estimates.

========================================= ==========================================
figure                                    value (run release-2.1)
========================================= ==========================================
utilization, SRAMs included               55.93%
read clock latency at the SRAM pins       189.3 to 199.2 ps at SS,
                                          118.5 to 121.5 ps at FF
write clock latency at the SRAM pins      161.8 to 166.2 ps at SS,
                                          105.1 to 111.6 ps at FF
read data from the SRAMs                  495.2 ps setup and 43.1 ps hold at SS
SRAM read address and enable              187.8 ps hold at SS, 49.3 ps at FF
SRAM write data, address and enable       195.4 ps hold at SS, 44.6 ps at FF
hold buffers on the SRAM inputs           none
========================================= ==========================================

The clock figures and slacks are those of ``make sram-clocks`` on sign-off's
parasitics. Each SRAM's read clock and write clock has a clock gate of its
own, opened by the port's scheduled access while the block is not frozen, or
by the reset. The eight gates take their clock from one SLVT ``BUFx12`` on
the clock root. The write clocks are the earlier ones, which keeps the write
data's hold without buffers. The read clocks stay inside the window that the
read data's hold and the read address's hold leave (183 to 332 ps at SS and
54 to 132 ps at FF, Bamako-TSU plan, section SRAM clock branch). In release
2.0 both clocks of every SRAM took 200.0 ps at SS and 108.2 ps at FF from one
shared gate, and the read data kept 532.3 ps of setup and 16.2 ps of hold at
SS and the write inputs 59.5 ps of hold at FF.

Compact part
------------

The compact part has the main part's function, ports, pin layers and
sides, clocks, port budgets in absolute time, latency of 17 cycles, supply
grid pitches and Vt mix limits. Its output queue holds 2 view records
instead of 5, so its pipe freezes after fewer edges of a rasterizer stall,
and its views are its own: take the GDS, LEF, Liberty, netlist, SPEF and
SDCs from ``build/tsu_compact/handoff/`` (``make handoff PART=compact``),
never the main part's.

=================================== ================================ ================================
item                                compact part (run release-2.2)   main part (run release-2.2)
=================================== ================================ ================================
die                                 107.73 x 128.79 um, 13,875 um2   111.132 x 133.11 um, 14,793 um2
core                                105.57 x 126.63 um, 1,955 sites  108.972 x 130.95 um, 2,018 sites
                                    by 469 rows                      by 485 rows
output queue                        2 records                        5 records
setup at SS, hold at FF             +14.1 ps, +9.7 ps                +14.4 ps, +7.5 ps
rasterizer link at SS               +51.0 ps (enable), +67.7 ps      +40.5 ps (enable), +58.9 ps
                                    (outputs)                        (outputs)
``clk`` at the port registers, SS   309.2 to 340.4 ps                316.9 to 344.7 ps
``clk`` at the port registers, FF   165.6 to 188.5 ps                171.2 to 190.6 ps
workload power at TT (estimate)     58.47 mW, 49.9 pJ a view record  58.49 mW, 49.9 pJ a view record
idle power at TT (estimate)         17.72 mW                         17.66 mW
TT leakage, standard cells          18.0 uW                          21.0 uW
static drop, worst rail (estimate)  1.51% (10.6 mV)                  1.41% (9.9 mV)
=================================== ================================ ================================

Pins
~~~~

The compact part's pins follow release 2.0's by rule
(``flow/frozen_pins_compact.txt``, Bamako-TSU plan, section Compact part).
Ring pins (north) and clock, reset and scan pins (south) keep their
offsets from their edge's centre, so they stand 1.68 um west of the
main part's places. The vertex and primitive pins keep their 0.384 um
step, centred on the SRAM stack, and the rasterizer pins spread over the
shorter east edge, 0.328 um apart on average, with ``rast_ready`` and
``rast_valid`` in its middle. The map below was printed by
``scripts/pin_map.py`` from the compact part's routed DEF, and every pin of
its hand-off LEF stands on the same layer and at the same place.

===== ===== =========================== ==== ======= =======
edge  layer ports                       pins from um to um
===== ===== =========================== ==== ======= =======
north M5    ring_in_data[31:0]          32   46.860  69.804
north M5    ring_rst_n                  1    47.820  47.820
north M5    ring_out_data[31:0]         32   48.684  73.164
north M5    ring_out_node[5:0]          6    49.644  54.348
north M5    ring_in_node[5:0]           6    50.028  52.908
north M5    ring_node_id[5:0]           6    50.412  52.812
north M5    ring_in_addr[7:0]           8    52.716  55.692
north M5    ring_in_valid               1    53.004  53.004
north M5    ring_out_valid              1    54.156  54.156
north M5    ring_out_addr[7:0]          8    54.444  57.324
north M5    ring_in_write               1    55.884  55.884
north M5    ring_clk                    1    57.228  57.228
north M5    ring_out_write              1    57.708  57.708
north M5    ring_in_ack                 1    58.284  58.284
north M5    ring_out_ack                1    59.052  59.052
west  M6    vtx_valid                   1    30.032  30.032
west  M6    vtx_ready                   1    30.416  30.416
west  M6    vtx_slot[6:0]               7    30.800  33.104
west  M6    vtx_data[127:0]             128  33.488  82.256
west  M6    prim_valid                  1    82.640  82.640
west  M6    prim_ready                  1    83.024  83.024
west  M6    prim_data[39:0]             40   83.408  98.384
south M5    rst_n                       1    41.964  41.964
south M5    scan_in[8:0]                9    42.060  64.332
south M5    clk                         1    47.820  47.820
south M5    scan_en                     1    51.564  51.564
south M5    scan_out[8:0]               9    65.100  65.868
east  M4    rast_data[382:0], even bits 192  1.260   127.212
east  M4    rast_ready                  1    64.236  64.236
east  M6    rast_data[383:1], odd bits  192  1.552   127.568
east  M6    rast_valid                  1    64.528  64.528
===== ===== =========================== ==== ======= =======

The supply grid has the main part's layers, widths and pitches. On M9
there are ten VDD and ten VSS straps from y = 1.071 um to 127.719 um, the
first VSS strap at x = 3.08 um and the first VDD strap at x = 5.68 um, as
in the main part, so a chip grid built on the main part's 10.8 um pitch
meets both.

Timing of the compact part
~~~~~~~~~~~~~~~~~~~~~~~~~~

The hand-off SDCs of the compact part carry its own reference arrivals,
which differ from the main part's because its clock tree is its own. Take
them, never the main part's (ps, run release-2.2, compact part).

================================================== ======== ======== ======== ========
ports                                              SS -max  SS -min  FF -max  FF -min
================================================== ======== ======== ======== ========
reference arrival, ``clk``                         327.18   280.38   173.64   149.19
reference arrival, ``ring_clk``                    182.25   149.98   98.16    81.91
vertex and primitive inputs, core scan inputs      777.18   280.38   623.64   149.19
``vtx_ready``, ``prim_ready``, core scan outputs   122.82   -280.38  276.36   -149.19
``rast_ready``                                     827.18   280.38   673.64   149.19
``rast_valid``, ``rast_data``                      172.82   -280.38  326.36   -149.19
ring inputs, ``scan_in[8]``                        2182.25  149.98   2098.16  81.91
ring outputs, ``scan_out[8]``                      1817.75  -149.98  1901.84  -81.91
core scan inputs, shift mode                       2327.18  280.38   2173.64  149.19
core scan outputs, shift mode                      1672.82  -280.38  1826.36  -149.19
================================================== ======== ======== ======== ========

With the hand-off parasitics the compact part's worst setup at SS is 9.3 ps
and its worst hold at FF 10.9 ps, with the ports driven as in the
constraints (sign-off: 14.1 and 9.7 ps).

Back-pressure
~~~~~~~~~~~~~

Records per cycle on the workload, measured on the RTL outside sign-off
(``make backpressure``, seed 1, Bamako-TSU plan, section Compact part).
Records per cycle counts from the first record to the last. Ready duty is
the share of those cycles with ``rast_ready`` high.

================================================= =========== =========== ==========
rasterizer ready pattern                          compact     main        ready duty
================================================= =========== =========== ==========
always ready                                      1.0000      1.0000      1.0000
top-level testbench, steady modes                 0.3481      0.3492      0.3481 / 0.3492
top-level testbench, drops after an accept        0.6042      0.6042      0.6042
random, p = 0.9                                   0.9040      0.9040      0.9040
random, p = 0.75                                  0.7592      0.7592      0.7592
random, p = 0.5                                   0.5056      0.5056      0.5056
low for 8 edges in every 32                       0.7498      0.7498      0.7498
================================================= =========== =========== ==========

Both parts sent a record on every cycle that ``rast_ready`` was high, so on
this workload the choice costs nothing in throughput. The workload has no
culled view and its input never runs dry. A stream with gaps at the input
while the rasterizer stalls was not measured, and there a deeper queue can
hide a stall that the compact part passes back to the vertex and primitive
links sooner.

Changes from release 2.0
------------------------

Release 2.1 keeps release 2.0's function, ports, pin places, clocks, resets,
port budgets in absolute time, latency bound, outline and supply grid. The
changes are inside the block, but every view is new, so the GDS, the LEF, the
netlist, both timing models, both SPEFs, the four SDCs and the Vt and leakage
report must all be taken again, and the hand-off SDCs' figures moved with the
clock tree. The scan patterns must be generated again, since the chains
changed. Layer digests and ECO bases of release 2.0 do not apply to release
2.1's layout.

=============================== =================================== ===========================================
item                            release 2.0 (run release-2.0)       release 2.1 (run release-2.1)
=============================== =================================== ===========================================
die, core                       111.132 x 133.11 um,                unchanged
                                108.972 x 130.95 um
signal pins                     692 on M4 to M6                     unchanged, every pin at release 2.0's
                                                                    place (``make frozen-pins``)
M9 supply straps                ten VDD, ten VSS                    unchanged
SRAM clocking                   one gate for all eight clock pins   a gate per read and per write clock
                                (``vertex_buffer.gate_memory``) and (eight), below one SLVT ``BUFx12`` on the
                                four ``BUFx16f``, 200.0 ps at SS    clock root, read 189.3 to 199.2 ps and
                                (estimate)                          write 161.8 to 166.2 ps at SS (estimate)
x delay line                    twelve stages of 60 bits            a store of twelve entries with a one-hot
                                                                    pointer and a clock gate per entry
clock gates                     69                                  88
``clk`` scan chains             1,126 flops each, none inverting    1,127 flops (chains 0, 2, 4 and 6,
                                                                    inverting) or 1,128 flops
hand-off SDC figures            ``clk`` reference at SS 357.33 ps   every figure moved, the ``clk`` reference
                                late and 304.60 ps early            at SS 339.15 ps late and 286.58 ps early
power on the workload           70.05 mW (estimate)                 58.49 mW (estimate)
idle power                      44.79 mW (run h1, estimate)         17.66 mW (estimate)
TT leakage, standard cells      15.0 uW                             21.0 uW
Vt mix after leakage recovery   80.2% RVT, 18.5% LVT, 1.3% SLVT     76.9% RVT, 20.1% LVT, 3.0% SLVT
block's static drop (estimate)  1.67% / 1.65%, 1.33% left to the    1.41% / 1.26%, 1.59% left to the
                                chip grid                           chip grid
=============================== =================================== ===========================================

Changes from release 1.3
------------------------

This section is kept from the notes of release 2.0 and compares release 2.0
with release 1.3.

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
