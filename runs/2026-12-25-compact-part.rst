Compact part of release 2.2 (runs compact1 to compact4)
=======================================================

The compact part is release 2.1's RTL at an output queue depth of 2 in an
outline of its own (plan, section Compact part). Four layouts were built
with ``make finish PART=compact``, each in a folder of its own, and two of
them went through the whole sign-off command. Run compact4 is the signed-off
layout, in ``build/tsu_compact`` with its sign-off run in
``build/compact/signoff/full``.

======== ================== ======= ========= ======== ======= ========= ====== ===========================
run      settings           threads placed SS setup SS hold FF cells um2 util.  sign-off
======== ================== ======= ========= ======== ======= ========= ====== ===========================
compact1 1be45a4 (targets   8       -14.2     +12.1    +9.9    6,363.9   56.01% FAIL: record (no rows yet)
         195 / 170 ps)
compact2 e2d6198 (targets   4       -14.2     +13.3    +10.0   6,352.7   55.92% parasitics and slack only
         158 / 150 ps)
compact3 compact2 and the   4       -14.2     \-       \-      6,352.7   55.92% not run (recovery compared)
         recovery retry
compact4 eaaedc5 (compact3, 4       -14.2     +14.1    +9.7    6,354.6   55.94% PASS, 28 checks, --record
         repair aims 15 ps)
======== ================== ======= ========= ======== ======= ========= ====== ===========================

Placed slack is the flow's own at SS with ideal clocks and estimated wires
(``make path-classes``), setup and hold are sign-off's, cells are the
routed standard cells of ``scripts/utilization.py`` (taps, tree and repair
buffers in, fill and decap out) and utilization adds the SRAMs over the
13,368.3 um2 core.

Outline and first pass
----------------------

The first synthesis at depth 2 gave 34,139 cells and 5,231.8 um2 of
standard cells against release 2.1's 35,437 and 5,633.3 um2 (table in the
plan, section Compact part). With release 2.1's growth of 1.217 from
synthesis to routing, ``scripts/outline.py --cells 6369 --max-die 14000``
gave the core of 105.57 x 126.63 um and a die of 13,874.5 um2, and the pin
file was derived before the first floorplan. That floorplan placed all 692
signal pins as derived. Run compact1 placed at -14.2 ps, inside the plan's
40 ps, routed 6,363.9 um2 (56.01%) with no overflow and no router violation,
and passed every sign-off check except the run record, which had no rows
for ``tsu-compact`` yet. The routed area came within 5 um2 of the estimate,
so the outline stood, and it is frozen at commit e2d6198.

All of the project's checks that follow the sign-off command in ``make
signoff`` ran on compact1's layout and sign-off run, and passed but for
the layer digest and its bad inputs, which had no compact digest to compare
with (25 passed, 2 failed, 5,409 s).

SRAM clock branch
-----------------

On compact1 the read clocks arrived at 195.3 to 203.2 ps at SS and 118.2
to 125.4 ps at FF, and the read address hold at FF left 9.2 ps beyond what
the SRAM view leaves out. ``scripts/sram_windows.py`` derived the compact
part's windows from that run (plan, section Compact part): read 146 to 339
ps at SS and 37 to 126 ps at FF, write under 308 and 114 ps. The read gate
target became 158 ps, the lower edge plus 12 ps. The main part's write
target of 170 ps sat above the fastest write gate here, so two write gates
had taken ``ICGx3_ASAP7_75t_SL`` at 172.4 ps instead of an ``ICGx5`` at
164 ps in the flow's estimate; at 150 ps every write gate takes the fastest
cell. From compact2 on all eight gates are ``ICGx5_ASAP7_75t_SL``.

=============================== ================= ================= =================
figure (make sram-clocks)       compact1          compact2          compact4
=============================== ================= ================= =================
read clocks at SS               195.3 to 203.2 ps 157.8 to 164.2 ps 158.4 to 164.6 ps
write clocks at SS              160.1 to 164.9 ps 157.8 to 164.2 ps 158.4 to 164.5 ps
read clocks at FF               118.2 to 125.4 ps 103.1 to 109.6 ps 103.7 to 110.0 ps
write clocks at FF              103.6 to 108.7 ps 103.0 to 109.5 ps 103.7 to 109.9 ps
read data hold at SS            54.7 ps           24.7 ps           25.7 ps
read data hold at FF            125.6 ps          113.9 ps          115.1 ps
read inputs hold at FF          47.2 ps           61.3 ps           59.7 ps
write inputs hold at FF         49.8 ps           49.2 ps           49.4 ps
hold buffers in SRAM cones      0                 0                 0
=============================== ================= ================= =================

The write data kept 11.8 ps of hold beyond the 38 ps that the view leaves
out at FF in compact1 and 11.4 ps in compact4, so no change on the
launching side was needed.

Leakage recovery
----------------

Release 2.1's trace (run record leakage-trace-2.1) found the cells left fast
held by setup at SS, because the repair after routing stopped close to the
0 ps margin. Compact3 took the recovery retry alone, and compact4 also
aimed the repair after the tree and after routing 15 ps above the margin
(``SETUP_SLACK_MARGIN`` in the compact part's settings). Both runs are the
same up to the tree's repair. TT leakage is ``scripts/leakage.py`` on the
final netlist (instance sums from its report, standard cells only).

============================ ================== ================== ================== ==================
figure                       compact1           compact3           compact4           release 2.1
============================ ================== ================== ================== ==================
setup before recovery (flow) +21.4 ps           +10.3 ps           +28.0 ps           \-
Vt before recovery           \-                 65.9 / 26.2 / 7.9  62.3 / 26.7 / 11.1 63.4 / 26.4 / 10.2
Vt after recovery            74.6 / 23.4 / 2.0  77.3 / 20.2 / 2.5  76.4 / 21.3 / 2.4  76.9 / 20.1 / 3.0
setup, hold after (flow)     +10.0, +11.0       +10.0, +11.1       +10.0, +11.0       +10.0, +11.0
TT leakage, standard cells   18.5 uW            19.1 uW            18.2 uW            21.4 uW
============================ ================== ================== ================== ==================

Vt is RVT / LVT / SLVT in percent of cells.

With the same recovery, the 15 ps repair margin left 0.9 uW less leakage
than the 0 ps margin, at the same routed area. Compact1 differs from the
others in its SRAM gates (RVT and SLVT, against eight SLVT gates, 0.17 uW
more in compact3 and compact4) and in its thread count, so it does not
isolate the retry. The retry on release 2.1's own database gained 0.17 uW.

Sign-off
--------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 291 s
    PASS  bench        16 of 16 items passed, 736 s
    PASS  routing      6 of 6 items passed, 1049 s
    PASS  coverage     3 of 3 items passed, 1092 s
    PASS  power        4 of 4 items passed, 1125 s
    PASS  gatesim      24 of 24 items passed, 1136 s
    PASS  drc          3 of 3 items passed, 1165 s
    PASS  mutants      2 of 2 items passed, 1238 s
    PASS  ir           2 of 2 items passed, 1243 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tsu-compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

================================== ==================================
figure (sign-off, run compact4)    value
================================== ==================================
setup at SS, func / shift          +14.1 / +599.3 ps
setup at TT / FF, func             +113.1 / +145.3 ps
hold at FF / TT / SS               +9.7 / +16.7 / +25.7 ps
static drop, worst rail            1.51% (10.6 mV) (estimate)
die, core                          13,874.5 um2, 105.57 x 126.63 um
cells placed / synthesized         38,387 / 34,135
power on the workload, TT          58.47 mW (estimate)
coverage lines / branches          99.2% / 99.1%
mutants all / control              100% / 100%
clock latency, skew at SS          303.8 ps, 30.5 ps
================================== ==================================

The burn-down by class: 9 setup endpoints failed after placement (gradients
2 at -14.2 ps, FP32 operators 1, determinant 5, box and record 1), none
after the tree (+22.0 ps) or routing (+24.1 ps, the flow's estimate), and
none at sign-off. Slew, capacitance, fanout, router and DRC violations were
0 at every stage that reports them, and no rasterizer link path fell under
20 ps.

Rasterizer link
---------------

``scripts/rast_link.py`` on the final layout with sign-off's SS parasitics,
worst of each path:

======================= ========== ======================== ==========
enable path (g_output   ps         output path              ps
[2]'s gate)                        (``rast_data[341]``)
======================= ========== ======================== ==========
reference clock         325.8      flop clock               336.9
input budget            500.0      clock to output          105.8
port                    2.6        logic                    12.9
pin buffer              16.9       wire                     1.3
logic                   57.5       port buffer              35.9
wire                    4.9        reference clock          -278.5
gate clock              -225.7     uncertainty              30.0
uncertainty             30.0       CRPR                     -12.1
gate setup              37.0       output budget            500.0
slack                   +51.0      slack                    +67.7
======================= ========== ======================== ==========

The enable path's slack is the period plus the gate's clock less the
reference clock, the input budget, port, pin buffer, logic, wire,
uncertainty and gate setup; the output path's is the period less the
output budget and the flop's clock, clock to output, logic, wire and port
buffer, plus the reference clock and CRPR, less the uncertainty.

Not checked
-----------

Compact2 and compact3 did not go through the whole sign-off, and compact3
not past its recovery stage's own timing. The recovery retry alone was not
compared on the compact part with everything else equal. The back-pressure
table rests on the RTL and one workload (plan, section Compact part).
