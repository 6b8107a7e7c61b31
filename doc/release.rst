Bamako-TSU releases
===================

Release 2.2
-----------

Release 2.2 holds two parts of the 1.25 GHz grade, built from one commit.
The main part is release 2.1's design and layout at an output queue depth
of 5, and the compact part is the same RTL at a depth of 2 in an outline of
13,875 um2, within the grade's budget of 14,000 um2. Their design,
constraints and flow are those of commit 2bf26c9. From one clean clone of
that commit with an empty build folder, ``make signoff`` and ``make signoff
PART=compact`` each built its part and gave SIGNOFF PASS (run release-2.2,
runs/2026-12-25-release-2.2.rst). The main part passed all 30 steps; the compact part passed 29, and its hand-off step, which stopped at a recovery report line that the Vt report's reader did not know, passed when run again on the same build after the reader's fix (commit fca8578). ``signoff run --release`` of
each part's configuration on the same layouts passed too. The main part's
final DEF equals release 2.1's byte for byte, and its GDS equals release
2.1's digest on all 44 layers.

What changed
~~~~~~~~~~~~

- The output queue depth is the define ``TSU_OUT_QUEUE_DEPTH`` of each
  part's design description (``design.json``, ``design_compact.json``),
  the one source that synthesis, the checks and sign-off read. A netlist of
  another depth is refused.
- ``PART=compact`` builds the compact part with its own settings
  (``flow/part_compact.mk``), folder, sign-off and ECO configurations, pin
  file derived by rule from release 2.0's, SRAM clock windows and gate
  targets derived from its first full pass, and layer digest.
- The compact part's repair aims 15 ps above the setup margin and its
  leakage recovery runs a second pass, the fix of release 2.1's traced
  leakage rise.
- ``make worst-paths`` times the ports from sign-off's reference registers
  and passes; ``make eco-candidates`` estimates each candidate's gain with
  the timer and proposes only a predicted gain; ``make backpressure``
  measures both parts under rasterizer back-pressure.
- The main part's views are unchanged from release 2.1; the compact part's
  are all new.

Evidence
~~~~~~~~

======================================= ================================ ================================
figure (run release-2.2)                compact part                     main part
======================================= ================================ ================================
sign-off                                SIGNOFF PASS, 29 checks, also    SIGNOFF PASS, 29 checks, also
                                        with ``--release``               with ``--release``
setup at SS, func / shift               +14.1 / +599.3 ps                +14.4 / +579.7 ps
hold at FF / SS, both modes             +9.7 / +25.7 ps                  +7.5 / +18.9 ps
rasterizer link at SS, final layout     +51.0 ps (enable), +67.7 ps      +40.5 ps (enable), +58.9 ps
                                        (ports)                          (ports)
static drop, worst rail (estimate)      1.51%                            1.41%
die, utilization                        13,875 um2, 55.94%               14,793 um2, 55.93%
signal pins as in the part's pin file   692 of 692                       692 of 692
SLVT / RVT after recovery               2.4% / 76.4% (11.1% / 62.3%      3.0% / 76.9% (10.2% / 63.4%
                                        before recovery)                 before recovery)
TT leakage of the standard cells        18.0 uW (43.0 uW before)         21.0 uW (45.0 uW before)
power on the workload (estimate)        58.5 mW, 49.9 pJ a view record   58.5 mW, 49.9 pJ a view record
power at idle (estimate)                17.7 mW                          17.7 mW
SRAM clocks at SS (read / write)        158.4-164.6 / 158.4-164.5 ps     189.3-199.2 / 161.8-166.2 ps
hold buffers on SRAM inputs             0                                0
spares                                  720 free, every kind within      720 free, every kind within
                                        29.8 um                          31.3 um
layer digest                            44 layers, release 2.2's         44 of 44 equal to release 2.1's
metal-only ECO drill (not released)     SIGNOFF PASS with its own ECO     release 2.1's drill
                                        configuration, masks M2 to M5
                                        and V1 to V4
======================================= ================================ ================================

Known limitations
~~~~~~~~~~~~~~~~~

- The main part's die is 793 um2 over the grade's planning budget, as in
  releases 2.0 and 2.1, and its leakage stays release 2.1's 21.0 uW; the
  leakage fix enters only the compact part.
- On the workload both parts send a record on every ready cycle under
  every back-pressure pattern measured, so the table does not separate the
  depths. No stream with culls or input gaps was measured, and the table
  rests on the RTL.
- The SRAM figures are estimates from abstract, typical-only views, and one
  RC set serves every corner. Sign-off's power leaves out the SRAMs' bus
  pin power, about 1.2 mW.
- The compact part's read clocks stand 12.4 ps above its window's lower
  edge of 146 ps, with 25.7 ps of read data hold at SS.
- ``make worst-paths`` takes sign-off's reference registers and no longer
  checks the choice; the other timer scripts that read the constraints
  choose their own, unchecked against sign-off.
- The ECO candidates' wire estimate can be off by -8.9 to +2.2 ps on a
  path, and its restore check has never been seen to fail.
- The clock gating testbench's view of the x store pointer, the
  determinant's unreachable wrap flag and the hand-off parasitics being the
  router's extraction are as in release 2.1.

Release 2.1
-----------

Release 2.1 is the power recovery of the 1.25 GHz part: release 2.0's
function, ports, clocks, modes, margins, outline, pins and supply grid, with
less power on the workload and at idle. It is an all-layer revision. Its
design, constraints and flow are those of commit 6ac52e3 (RTL frozen at
commit 5adf350, runs/rtl-freeze.rst). From a clean clone of that commit
with an empty build folder, ``make signoff`` built the level and gave
SIGNOFF PASS, and 28 of its 30 steps passed (run release-2.1,
runs/2026-12-24-release-2.1.rst). ``make worst-paths`` and ``make
idle-power-faults`` failed, each on its own consistency rule (Known
limitations). ``signoff run signoff/tsu.toml --release`` on the same
layout passed with 29 checks.

What changed
~~~~~~~~~~~~

- Each SRAM's read clock and write clock has its own clock gate, enabled
  by the port's scheduled access while the block is not frozen, or the
  reset. The eight gates replace the shared gate and its four buffers, and
  the SRAMs take 5.17 clock edges a cycle on the workload instead of 8.
- The gates hang on the clock root through one SLVT ``BUFx12``. Each read
  gate takes the fastest cell whose latency reaches 195 ps at SS in the
  flow's estimate, and each write gate the fastest cell, so that no hold
  buffer stands on an SRAM input.
- The x delay line of the view pipe (12 stages of 60 bits) is a store of
  twelve entries written once per view, with a one-hot pointer and a clock
  gate for each entry.
- Release 2.0's signal pins are frozen in ``flow/frozen_pins.txt``, and
  ``make frozen-pins`` checks every layout against them.
- The sign-off configuration has a goal of at most 62.0 mW on the
  workload. ``make power-budget``, ``make idle-power`` and ``make
  eco-candidates`` are new targets.
- Every view is new: GDS, LEF (with 2.0's outline and pins), netlist,
  timing models, parasitics and SDCs.

Evidence
~~~~~~~~

======================================= ================================ ================================
figure                                  release 2.1 (run release-2.1)    release 2.0 (run release-2.0)
======================================= ================================ ================================
sign-off                                SIGNOFF PASS, 28 checks (29      SIGNOFF PASS, 29 checks, also
                                        with ``--release``)              with ``--release``
setup at SS, func / shift               +14.4 / +579.7 ps                +14.1 / +554.8 ps
hold at FF / SS, both modes             +7.5 / +18.9 ps                  +8.7 / +16.2 ps
rasterizer link at SS, final layout     +40.5 ps (enable), +58.9 ps      +48.8 ps (enable), +72.4 ps
                                        (ports)                          (ports)
static drop, worst rail (estimate)      1.41%                            1.67%
die, utilization                        14,793 um2, 55.93%               14,793 um2, 56.01%
signal pins as in release 2.0           692 of 692                       -
SLVT / RVT after recovery               3.0% / 76.9% (10.2% / 63.4%      1.3% / 80.2%
                                        before recovery)
TT leakage of the standard cells        21.0 uW (45.0 uW before),        15.0 uW (spares 0.65 uW, link
                                        spares 0.65 uW, link 0.59 uW     0.53 uW)
power on the workload (estimate)        58.5 mW, 49.9 pJ a view record   70.1 mW, 59.7 pJ a view record
power at idle (estimate)                17.7 mW                          44.8 mW (run h1)
SRAM clocks at SS (read / write)        189.3-199.2 / 161.8-166.2 ps     200.0 ps, both
hold buffers on SRAM inputs             0                                -
spares                                  720 free, every kind within      720 free, every kind within
                                        31.3 um                          31.3 um
layer digest                            44 layers, runs/digests          44 layers, runs/digests
metal-only ECO drill (not released)     SIGNOFF PASS on this layout,     SIGNOFF PASS on this layout, masks
                                        masks M2 to M4 and V1 to V3      M2 to M4 and V1 to V4
======================================= ================================ ================================

Known limitations
~~~~~~~~~~~~~~~~~

- The die is 793 um2 over the grade's planning budget of 14,000 um2, as in
  release 2.0. The sign-off goal is the frozen outline.
- The SRAM figures are estimates from abstract, typical-only views, and
  one RC set serves every corner. Sign-off's power leaves out the internal
  power of the SRAMs' address, data and mask pins, about 1.2 mW for the
  four macros.
- The lowest read clock at SS stands 6.3 ps above the read window's lower
  edge of 183 ps, which the plan derived from release 2.0's read
  registers. The read data themselves keep 43.1 ps of hold there.
- Each write clock leads its macro's read clock by 24 to 37 ps at SS. The
  SRAM view has no timing between its ports, and the design never reads
  and writes one address on one edge.
- Hold at FF is +7.5 ps on ``vtx_valid``, the block's tightest input port,
  1.2 ps less than in release 2.0.
- The clock gating testbench takes the x store's pointer phase from the
  first write after a reset, since it cannot see the pointer.
- The determinant keeps an unreachable 41-bit wrap flag that no test can
  cover.
- The hand-off parasitics are the router's extraction, not sign-off's.
- ``make worst-paths`` failed in the release run: its one-corner timer
  read the port hold at SS 1.02 ps above sign-off's (19.94 against 18.92 ps
  on ``vtx_valid``), over its 1 ps limit, because it takes another
  reference register for the port budgets. Its tables were written, and
  every other figure agreed within 0.27 ps.
- ``make idle-power-faults`` missed its "activity of half the nets" case
  in the release run, since the thinned activity dropped ``clk`` and the
  script stopped at the missing clock instead of its coverage rule. The
  case keeps the clock ports since the release commit.
- The metal-only ECO drill's change, the first draft of ``make
  eco-candidates``, cost its own path 5.8 ps at SS, because that target
  estimates no gain.

Release 2.0
-----------

Release 2.0 is the 1.25 GHz grade of release 1.3's function, an all-layer
revision. Its design, constraints and flow are those of commit b4ba70a
(RTL frozen at commit 8270aa0, runs/rtl-freeze.rst). From a clean clone of
that commit with an empty build folder, ``make signoff`` built the level,
gave SIGNOFF PASS and passed every one of the project's own checks (run
release-2.0, runs/2026-12-24-release-2.0.rst). ``signoff run
signoff/tsu.toml --release`` on the same layout passed too.

What changed
~~~~~~~~~~~~

- ``clk`` at 0.8 ns in the functional mode, and every crossing and reset
  bound at 0.8 ns in both modes. The port budgets stay in absolute time.
- The empty-box cull is in ``rtl/`` and compared in P's stage on registered
  bounds, and ``eco/`` is gone.
- Every arithmetic step got a stage where the 0.8 ns cycle could not hold
  it. The left record reaches the port on edge 17 (was 13), within the
  bound of 22.
- The output register is split over nine leaf clock gates, and
  ``rast_ready`` and ``rast_valid`` sit at the middle of the east edge.
- The freeze flop is copied beside each group of gates.
- The reload wait after a core reset is 80 cycles (64 ns).
- The outline is 108.972 x 130.95 um (die 14,793 um2), and the spare mix
  holds more INV, AOI21 and OAI21 (720 spares).
- Leakage recovery leaves the rasterizer link's cells alone.
- Every view is new: GDS, LEF, netlist, timing models, parasitics and SDCs.

Evidence
~~~~~~~~

======================================= ===================================
figure                                  release 2.0 (run release-2.0)
======================================= ===================================
sign-off                                SIGNOFF PASS, 29 checks, also with
                                        ``--release``
setup at SS, func / shift               +14.1 / +554.8 ps
hold at FF / SS, both modes             +8.7 / +16.2 ps
rasterizer link at SS, final layout     +48.8 ps (enable), +72.4 ps (ports)
static drop, worst rail (estimate)      1.67%
die, utilization                        14,793 um2, 56.01%
SLVT / RVT after recovery               1.3% / 80.2%
TT leakage of the standard cells        15.0 uW (spares 0.65 uW, link
                                        0.53 uW)
power on the workload (estimate)        70.1 mW, 59.7 pJ a view record
spares                                  720 free, every kind within 31.3 um
layer digest                            44 layers, runs/digests
metal-only ECO drill (not released)     SIGNOFF PASS on this layout, masks
                                        M2 to M4 and V1 to V4
======================================= ===================================

Known limitations
~~~~~~~~~~~~~~~~~

- The die is 793 um2 over the grade's planning budget of 14,000 um2. The
  sign-off goal is the outline frozen at RTL freeze.
- Power on the workload is a third above release 1.3's (70.1 against
  52.6 mW, estimates). The view pipe's new registers and their clock take
  most of the rise beyond the SRAMs' share.
- Placement alone reaches within 1 ps of the plan's 40 ps limit, which
  the timing repair after the clock tree closes.
- The determinant keeps an unreachable 41-bit wrap flag that no test can
  cover.
- The SRAM figures are estimates from abstract, typical-only views, and
  one RC set serves every corner.
- The hand-off parasitics are the router's extraction and read 1.3 ps more
  hold at FF than sign-off's.

Release 1.3
-----------

Release 1.3 culls a view whose clipped bounding box is empty, and makes
that change in metal and vias alone on release 1.2's layout, with 99 of its
spare cells. Its design, patches, change file and flow are those of commit
1041bae. From a clean checkout of that commit, ``make
signoff`` built release 1.2's base from the tree, derived and checked the
change file, made the change and signed it off; both sign-off runs gave
SIGNOFF PASS and every one of the project's own checks passed (run
release-1.3, runs/2026-12-23-release-1.3.rst).

What changed
~~~~~~~~~~~~

- Function: a view with ``box_xmin > box_xmax`` or ``box_ymin > box_ymax``
  (signed 12 bits) is culled like a view of zero area, with no enable bit.
  The rasterizer sees fewer records; every record it sees is one that
  release 1.2 sent too.
- Design files: at commit 1041bae, ``rtl/``, the benches and the vectors
  are release 1.2's. ``eco/`` holds the patches (RTL: the emitter gates its
  push with a compare of the output register's box bits; model and
  generator; bench; vectors) and the derived change file, and
  ``signoff/tsu_empty_box.toml`` signs the change off with the release's
  limits and a frozen table.
- Layout: 99 spares (35 INV, 16 NAND2, 14 NOR2, 14 AOI21, 20 OAI21) in
  seven clusters, 99 new nets, masks M2 to M7 and V1 to V6. No cell is
  added, moved, resized or removed, and the LEF is unchanged.
- Checks: the vector comparison with release 1.2, nine mutants of the new
  logic, a layer digest of the base GDS, the spare report reading the
  change, and the register-by-register comparison of the two releases'
  netlists.

Evidence
~~~~~~~~

================================================ ============================= =============================
figure                                           release 1.2 (run release-1.2) release 1.3 (run release-1.3)
================================================ ============================= =============================
sign-off                                         SIGNOFF PASS, 29 checks       SIGNOFF PASS, 29 checks for
                                                                               the base, 30 for the ECO
                                                                               (its frozen check included)
setup at SS, func / shift                        +14.3 / +797.1 ps             +6.8 / +797.2 ps
setup at SS of the change's path                 (+362.5 ps through the push)  +6.8 ps
hold at FF, both modes                           +10.6 ps                      +10.6 ps (change's path +89.3)
static drop, VDD / VSS (estimate)                1.34% / 1.32%                 1.34% / 1.32%
SLVT / RVT after recovery                        4.8% / 67.8%                  4.8% / 67.8%
TT leakage of the standard cells                 25.0 uW (spares 0.66 uW)      25.0 uW (spares 0.64 uW)
power on the workload (estimate)                 52.6 mW                       52.6 mW
records of the testbench scripts                 13,107                        11,404 of them, and 1,963 of
                                                                               added cases
spares used / free                               0 / 672                       99 / 573
largest distance to a free spare of a kind       28.5 um                       80.7 um (OAI21), 36.5 um
                                                                               (AOI21), 28.5 um (others)
================================================ ============================= =============================

The workload's triangles lie inside their viewports, so it sends the same
3,212 records and its power is unchanged within 0.1%.

Known limitations
~~~~~~~~~~~~~~~~~

- The change's path meets setup at SS by 6.8 ps, now the block's worst.
- The free OAI21 and AOI21 pass the plan's reach bar, so a second change of
  the sizing case's size no longer fits within it in the emitter.
- 121 of release 1.2's configuration cases no longer tell the two sets
  apart; their repeats do.
- Release 1.2's GDS was not kept. A rebuild from the tree stands in for it,
  with its sign-off figures equal to the release record and two rebuilds
  equal on every layer.
- The limitations of release 1.2 below still hold.

Release 1.2
-----------

Release 1.2 is release 1.1's design with a pool of spare cells in its base
layers and a scripted metal-only ECO stage, so that a fix after tape-out
needs new metal and via masks only. It is commit 99f5a81. Its design,
constraints and layout flow are those of commit a109929, from a clean
checkout of which ``make signoff`` gave SIGNOFF PASS and passed every one
of the project's own checks (run release-1.2,
runs/2026-12-23-release-1.2.rst). The RTL, the constraints, both
testbenches and their vectors are unchanged, synthesis gives the same
netlist, and the outline, pins and supply grid are those of release 1.1.
A clone holds no tags, so each release is named by its commit wherever a
command needs it: ``git checkout 99f5a81`` and ``make`` rebuild release
1.2, ``git checkout 69fc0a1`` release 1.1 and ``git checkout 8bfd683``
release 1.0.

What changed
~~~~~~~~~~~~

- Spare cells: 16 clusters of 42 cells on a 4 x 4 grid, inserted fixed and
  dont_touch by a stage of their own after the floorplan (plan, section
  Spare cells): 560 LVT gates and buffers, 32 LVT scan flops on the
  ungated clock and the scan chains, 80 RVT tie cells, 71.4 um2 in all.
  No later stage moves, resizes, swaps or removes them.
- Scan: each spare flop follows the functional flop nearest to it in its
  chain, so the ``clk`` chains hold 871 or 872 flops, and each scan input
  has a buffer at its pin.
- Metal-only ECO: ``make metal-eco`` rewires pins from a change file on the
  final database and routes only the changed nets, and
  ``make metal-eco-check`` holds the instances and the base layers to the
  base, proves equivalence and runs sign-off with ``signoff/tsu_eco.toml``.
- Reports: ``make spare-report`` and ``make spare-power``; the Vt, leakage
  and hand-off reports give the spares apart; the layout picture marks
  them.

Evidence
~~~~~~~~

=========================================== ============================= ============================
figure                                      release 1.1 (run release-1.1) release 1.2 (run release-1.2)
=========================================== ============================= ============================
sign-off                                    SIGNOFF PASS, 29 checks       SIGNOFF PASS, 29 checks
die area (goal)                             12,726 um2 (12,730)           12,726 um2 (12,730)
routed utilization (estimate)               55.99%                        56.68%
setup at SS, func / shift                   +14.5 / +794.1 ps             +14.3 / +797.1 ps
hold at FF, both modes                      +9.9 ps                       +10.6 ps
static drop, VDD / VSS (estimate)           1.34% / 1.32%                 1.34% / 1.32%
SLVT / RVT after recovery                   7.3% / 65.6%                  4.8% / 67.8%
TT leakage of the standard cells            30.0 uW                       25.0 uW (spares 0.66 uW)
power on the workload (estimate)            52.4 mW                       52.6 mW
placed cells, taps aside                    34,846                        35,599 (672 spares)
spare cells, largest distance to each kind  none                          672, 28.5 um (plan: 34 um)
=========================================== ============================= ============================

The drill of the ECO stage (runs/2026-12-23-metal-eco-drill.rst) moved
nine loads of a net on the worst setup path behind a spare buffer: three
nets rerouted, no instance or base-layer change, the ECO netlist equal to
the RTL, and SIGNOFF PASS with the ECO configuration. A second drill on
the same layout, made after the release commit, put two spare inverters in
series on another net of that path and passed the same checks. Neither is
released.

Known limitations
~~~~~~~~~~~~~~~~~

- The spare flops sit on the ungated clock: with the seven clock buffers
  that serve only them they take 94 uW of the workload's power at TT.
- A change as large as the sizing case spreads over four clusters and adds
  roughly 100 ps at SS. The ECO stage has carried a spare buffer and a
  pair of spare inverters, not yet a spare gate with more inputs, a flop,
  a tie cell or a change of function.
- The limitations of release 1.1 below still hold, except its TT leakage
  note: release 1.2 leaks 25.0 uW in the standard cells.

Release 1.1
-----------

Release 1.1 is release 1.0's design laid out again in the outline that the
specification's 56% utilization gives. It is tag ``v1.1``, on commit 69fc0a1. Its design,
constraints and flow are those of commit 021c200, from a clean checkout of
which ``make signoff`` gave SIGNOFF PASS and passed every one of the
project's own checks (run release-1.1, runs/2026-12-23-release-1.1.rst). The RTL, the constraints and both
testbenches are unchanged, and synthesis gives the same netlist. Only the
floorplan, the supply grid, the placement of a few clock cells and the ECO
stage changed.

What changed
~~~~~~~~~~~~

- Outline: core 100.98 x 121.23 um and die 103.14 x 123.39 um (12,726 um2),
  from release 1.0's 5,731.4 um2 of routed cells and 1,123.6 um2 of SRAM at
  56% and an aspect of 1.2 (plan, section Floorplan). Release 1.0 had
  102.492 x 123.12 um of core and 13,111 um2 of die.
- Rows are cut at the planned 0.54 um around the SRAMs. In release 1.0 the
  tap inserter cut them again 2 um away with its own halo.
- Supply grid: M8 and M9 pairs every 10.8 um instead of 21.6 um, so the
  block has nine VDD and ten VSS straps on M9 instead of five of each, and
  the SRAM grid's halo is half the row keep-out at top and bottom.
- Clock tree: each tree's root buffer stands beside its port, and each SRAM
  clock buffer on the M5 strap nearest to its SRAM's clock pins.
- ECO stage: up to three rounds, with a slack within 0.05 ps of the margin
  taken as met, as the repair takes it.
- Hand-off: the session's summary line is printed with the port drivers, and
  the hand-off check also times each model as a top would.

Evidence
~~~~~~~~

=========================================== ============================= ============================
figure                                      release 1.0 (run release)     release 1.1 (run release-1.1)
=========================================== ============================= ============================
sign-off                                    SIGNOFF PASS, 29 checks       SIGNOFF PASS, 29 checks
                                                                          (also with ``--release``)
die area (goal)                             13,111 um2 (13,111)           12,726 um2 (12,730)
routed utilization (estimate)               54.3%, own check failed       56.0%, own check passed
setup at SS, func / shift                   +16.2 / +802.7 ps             +14.5 / +794.1 ps
hold at FF, both modes                      +10.4 ps                      +9.9 ps
static drop, VDD / VSS (estimate)           2.65% / 2.56%                 1.34% / 1.32%
SLVT / RVT after recovery                   5.2% / 70.9%                  7.3% / 65.6%
TT leakage of the standard cells            25.0 uW                       30.0 uW
power on the workload (estimate)            52.1 mW                       52.4 mW
placed cells, taps aside                    34,909                        34,846
=========================================== ============================= ============================

The layout of the release run is byte for byte that of run outline4. The
run record of the outline at 56% (runs/2026-12-23-outline-56.rst) gives the
whole comparison, the drop analysis (runs/2026-12-23-ir-drop-cause.rst)
the cause of release 1.0's drop, and runs/2026-12-23-handoff-summary.rst the
trace of its hand-off summary line.

Known limitations
~~~~~~~~~~~~~~~~~

- The SRAMs have a typical-only view. Their power, leakage, drop and the
  slack of paths through them are estimates, and the SRAM clock window rests
  on the kit's flops as a stand-in for how a real SRAM scales with corner.
- The clock gating testbench reaches into the design's clock gate cells and
  counts only as an extra bench of the mutant check, which a release does
  not count. Without it the benches catch 19 of the 20 control mutants.
- One RC set serves every corner, so FF hold is timed without minimum RC.
- The hand-off timing models carry no clock-tree derates and no crossing
  bounds, and the hand-off SDCs hold only at their corner and for this
  layout. The integration notes list what each view leaves out.
- The outline has no room left: one more row or site column would pass the
  die-area goal.
- TT leakage of the standard cells is 5 uW above release 1.0's, since the
  denser placement closed with more SLVT cells before recovery.

Release 1.0
-----------

Release 1.0 stays as it was released. ``git checkout 8bfd683`` and ``make``
rebuild its layout from an empty build folder, and the final netlist, DEF
and database came out byte for byte those of run recovered. ``signoff run``
at that commit now stops at its lock check, because the locked limits have
moved since (the die-area goal is now 12,730 um2, which release 1.0's
outline of 13,111 um2 does not meet). Release 1.1 resolves its utilization
miss and traces its drop rise and its hand-off summary line.


Release 1.0 is the stereo triangle setup unit as one routed block, ``tsu``,
on ASAP7 at 1.0 GHz at SS, with timing closed, the Vt mix recovered and the
views for chip integration built and checked. It is tag ``v1.0``, on commit
8bfd683. Its design, constraints and flow are those of commit 82a0b25, from
a clean checkout of which ``make signoff`` gave the results below (run
release, runs/2026-12-23-release.rst).

Contents
~~~~~~~~

- RTL of the whole unit at an output queue of 5 view records, its reference
  model, the top-level testbench and the clock gating testbench.
- Constraints for the functional and scan shift modes.
- The layout flow from synthesis to GDS: floorplan and supply grid, placement
  with scan, clock trees with the SRAM clock branch, routing, the ECO stage
  and the leakage recovery stage.
- The sign-off configuration, the locked limits and the project's own checks.
- The hand-off views, built by ``make handoff``: GDS, LEF abstract, final
  netlist, Liberty timing models at SS and FF, a SPEF and an SDC for each
  corner and mode, and the Vt and leakage report.
- Documents: the plan, the interface, the integration notes, the review
  findings and the run records.

Exit criteria
~~~~~~~~~~~~~

======================================================== =========================================================
exit criterion of the requirements                       evidence (run release, commit 82a0b25)
======================================================== =========================================================
sign-off passes at SS and FF with the recovered Vt mix,  SIGNOFF PASS, 29 checks passed (also with ``--release``), setup +16.2 ps at SS,
and the Vt report meets both limits                      hold +10.4 ps at FF; Vt report: SLVT 5.2% (at most
                                                         25%), RVT 70.9% (at least 35%)
one view record per cycle with the rasterizer always     ``FIGURE view_records_per_cycle`` 1.0 and
ready, and the latency bound in simulation               ``FIGURE latency_cycles`` 13 (bound 22) in the
                                                         workload run of the testbench
bit-exact agreement with the model on the RTL and the    the testbench checks every record against the model's
final netlist                                            vectors; sign-off's bench and gatesim checks pass on the
                                                         RTL, the synthesized and the final netlist, and the
                                                         final netlist is proved equal to the RTL
hand-over of GDS, abstract, netlist, timing models at SS ``make handoff``: all twelve views present, the hand-off
and FF, and the Vt and leakage report, with SRAM-based   SDCs within 0.01 ps of the committed ones at every port,
figures marked as estimates                              ten bad copies rejected; SRAM-based figures are marked
                                                         (estimate) in the report and the integration notes
======================================================== =========================================================

Leakage recovery took SLVT from 15.8% to 5.2% of the cells and the TT leakage
of the standard cells from 51.0 to 25.0 uW. The SRAMs' 516 uW is an estimate
from their abstract view.

Known limitations
~~~~~~~~~~~~~~~~~

- Routed utilization is 54.3% in the outline frozen at RTL freeze, against
  the specification's 56%, so the project's utilization check fails and
  stays in ``signoff/pending``. A core of 100.98 x 121.23 um would restore
  56%.
- The SRAMs have a typical-only view. Their power, leakage, IR drop and the
  slack of paths through them are estimates, and the SRAM clock window rests
  on the kit's flops as a stand-in for how a real SRAM scales with corner.
- The clock gating testbench reaches into the design's clock gate cells and
  counts only as an extra bench of the mutant check, which a release does not
  count. Without it the benches catch 19 of the 20 control mutants.
- The hand-off timing models carry no clock-tree derates and no crossing
  bounds, the hand-off SDCs hold only at their corner and only for this
  layout, and the hand-off parasitics come from the router's extraction,
  which reads the worst setup at SS 6.8 ps below sign-off's. The integration
  notes list what each view leaves out.
- One RC set serves every corner, so FF hold is timed without minimum RC.
- The static IR drop rose from 2.27% (full2) to 2.65% (estimate) with the SRAM
  clock branch. It stays within 3%, and its cause was not analysed.
