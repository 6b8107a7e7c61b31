Release run 2.0 (make signoff from a clean clone of b4ba70a)
============================================================

``make signoff`` ran in a fresh clone of commit b4ba70a with an empty build
folder and four layout threads. All 22 steps passed (``22 passed, 0
failed``) in 3,174 s, 53 minutes: the layout to GDS, equivalence with the
RTL, the sign-off command, and the project's own checks, the hand-off views
and the layer digest last. ``signoff run signoff/tsu.toml --release`` on the
same build, with its own output folder, gave ``SIGNOFF PASS tsu: 29 passed``
with nothing open.

Sign-off
--------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 88 s
    PASS  coverage     3 of 3 items passed, 126 s
    PASS  equiv        6 of 6 items passed, 136 s
    PASS  slack        36 of 36 items passed, 169 s
    PASS  lvs          7 of 7 items passed, 204 s
    PASS  routing      6 of 6 items passed, 348 s
    PASS  drc          3 of 3 items passed, 447 s
    PASS  power        4 of 4 items passed, 552 s
    PASS  ir           2 of 2 items passed, 616 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The not-applicable checks have nothing to judge here: the kit has no
antenna rules, the configuration freezes nothing and lists no rebuilt view
or fault, and the block holds no hardened block. ``signoff/pending`` is
empty. The excerpt is in 2026-12-24-release-2.0-signoff.txt.

=========================================== ==================================
figure                                      run release-2.0
=========================================== ==================================
setup at SS, func / shift                   +14.1 / +554.8 ps
setup at TT / FF, func                      +115.6 / +148.7 ps
hold at FF / TT / SS, both modes            +8.7 / +14.9 / +16.2 ps
rasterizer link at SS, final layout         +48.8 ps (enable), +72.4 ps (ports)
static drop VDD / VSS (estimate)            1.67% / 1.65% (11.7 mV of 0.7 V)
die, core                                   14,793 um2, 108.972 x 130.95 um
utilization (SRAMs included)                56.01%
cells placed / synthesized                  40,297 / 35,595, 9,450 registers
Vt RVT / LVT / SLVT after recovery          80.2% / 18.5% / 1.3%
TT leakage, standard cells                  15.0 uW (60.0 before recovery),
                                            spares 0.65 uW, link 0.534 uW
TT leakage, SRAMs (estimate)                516 uW
power on the workload, TT (estimate)        70.05 mW, 59.7 pJ a view record
clock insertion at SS, skew                 331 ps mean arrival, 33 ps skew
SRAM clock latency SS / FF                  200.0 / 108.2 ps
coverage lines / branches                   99.2% / 99.1%
mutants all / control                       100% / 100%
spares                                      720, every kind within 31.3 um
scan chains                                 8 of 1,126 flops on ``clk``, 1 of
                                            469 on ``ring_clk``, all shifted
layer digest                                44 of 44 layers equal
=========================================== ==================================

Burn-down by class
------------------

Nothing failed at sign-off. The table follows each class from the placed
design to sign-off, with failing endpoints (setup by path class at SS,
``make path-classes`` on the saved stages of this run, with the router's
estimated wires before sign-off).

================================ ======== ========== ====== ========
class                            placed   clock tree routed sign-off
================================ ======== ========== ====== ========
setup, FP32 operators            10       0          0      0
setup, determinant               7        0          0      0
setup, gradients                 5        0          0      0
setup, reciprocal                2        0          0      0
setup, x and y deltas            1        0          0      0
setup, worst                     -39.4 ps +14.2 ps   +19.6  +14.1 ps
hold at FF, worst                -        -          -      +8.7 ps
slew and capacitance             -        -          0      0
DRC markers beyond a stock block -        -          0      0
drop, worst rail                 -        -          -      1.67%
rasterizer link under 20 ps      -        0          0      0
================================ ======== ========== ====== ========

The slew and capacitance counts after routing are the recovery stage's
(``before 0 0, after 0 0``). The link row counts paths under 20 ps with the
tree's estimate after the clock tree and with sign-off's parasitics on the
final layout. Run pass5, the freeze pass, had 9 link paths under 20 ps on
its final layout (runs/2026-12-24-rast-link-recovery.rst).

Worst paths
-----------

``make worst-paths`` times the final netlist with sign-off's parasitics, one
corner a session. Its worst setup slack equals sign-off's, its worst hold
at FF reads 0.36 ps lower (another reference register for the port
budgets), within its 1 ps limit. Terms in ps; cells and wires are the data
path's delays, the clocks are the propagated latencies, setup and hold are
the library's checks.

Setup at SS, functional mode:

== ========================================== ============== ====== ====== ============ ===== ======= ====== ===== =====
#  endpoint                                   class          launch clk-Q  cells (n)    wires capture unc.   CRPR  setup
== ========================================== ============== ====== ====== ============ ===== ======= ====== ===== =====
1  shared_stage.product2[27]                  FP32 operators 354.1  83.8   607.7 (15)   13.7  301.3   30.0   35.0  32.9
2  shared_stage.z_subtract2.leading_r[2]      FP32 operators 359.1  82.5   620.0 (17)   1.8   300.0   30.0   31.8  23.9
3  shared_stage.z_subtract1.leading_r[2]      FP32 operators 359.5  99.3   603.6 (15)   2.3   300.0   30.0   31.8  22.6
4  shared_stage.z_subtract2.minor_q[4]        FP32 operators 368.6  92.4   592.9 (19)   3.6   304.6   30.0   14.6  16.7
5  view_stage.ny_multiply2.top_q[25]          FP32 operators 360.7  111.2  581.0 (15)   3.0   301.7   30.0   22.1  22.9
6  shared_stage.z_subtract1.minor_q[4]        FP32 operators 362.9  73.7   618.3 (20)   2.8   305.0   30.0   14.6  16.9
7  view_stage.dzdx_multiply.bottom_sticky_p   gradients      360.5  92.6   597.9 (17)   3.2   301.0   30.0   14.6  16.3
8  view_stage.determinant_multiply.middle2_q  determinant    360.8  51.5   651.9 (17)   4.8   308.4   30.0   22.1  16.3
9  shared_stage.fy2[18]                       FP32 operators 361.5  82.6   623.0 (18)   3.0   303.7   30.0   31.8  19.9
10 shared_stage.z_subtract1.minor_q[0]        FP32 operators 368.6  68.2   615.1 (21)   4.8   304.5   30.0   14.6  17.0
== ========================================== ============== ====== ====== ============ ===== ======= ====== ===== =====

Slacks 14.1, 14.5, 14.6, 15.1, 15.1, 15.1, 15.2, 15.3, 15.3 and 15.4 ps.
The slack is the period (800) plus the capture clock and CRPR, less the
launch clock, clock-to-output, cells, wires, uncertainty and setup. Every
one is a 15 to 21 cell arithmetic stage of 581 to 652 ps, with little wire.
The launch clocks arrive 50 to 65 ps after the capture clocks, since these
stages start at registers late in the tree, so useful skew is the one lever
left beyond the arithmetic cuts.

Hold at FF, functional mode (the shift mode gives the same ten):

== ======================================= ========== ====== ====== ========== ===== ======= ==== ==== =====
#  endpoint                                class      launch clk-Q  cells (n)  wires capture unc. CRPR hold
== ======================================= ========== ====== ====== ========== ===== ======= ==== ==== =====
1  view_stage.vertex_ymax_q[7]/SI          port scan  165.9  1.4    40.0 (2)   9.0   191.6   8.0  0.0  8.3
2  vertex_port.stage1_slot[0]/D            port vtx   165.9  8.6    36.8 (2)   1.0   191.3   8.0  0.0  4.3
3  ring.ring_out_addr[2]/D                 port ring  75.6   1.4    29.8 (2)   0.2   87.7    8.0  0.0  1.4
4  ring.g_shadow[4].value[22]/D            port ring  75.6   0.8    40.1 (3)   0.6   92.2    8.0  0.0  7.1
5  ring.g_shadow[4].value[17]/D            port ring  75.6   0.8    40.2 (3)   0.5   92.1    8.0  0.0  7.0
6  ring.ring_out_data[31]/D                port ring  75.6   0.8    31.6 (2)   0.1   88.0    8.0  0.0  1.9
7  ring.ring_out_addr[3]/D                 port ring  75.6   1.4    30.3 (2)   0.3   88.0    8.0  0.0  1.4
8  ring.g_shadow[1].value[19]/SI           scan chain 74.4   38.1   0.0 (0)    0.1   91.2    8.0  -3.7 6.9
9  ring.committed[18]/SI                   scan chain 72.9   38.6   0.0 (0)    0.1   90.9    8.0  -3.7 6.1
10 ring.g_shadow[4].value[18]/D            port ring  75.6   0.9    40.1 (3)   0.5   91.8    8.0  0.0  6.8
== ======================================= ========== ====== ====== ========== ===== ======= ==== ==== =====

Slacks 8.3, 8.8, 9.9, 10.0, 10.1, 10.2, 10.2, 10.2, 10.3 and 10.5 ps.
Eight of the ten are input ports, timed from the port budget's reference
register (its clock at 165.9 ps for ``clk`` and 75.6 ps for ``ring_clk``)
into registers whose clocks arrive 12 to 26 ps later. The flow repairs hold
to a 10 ps margin, and these endpoints sit at that margin. The other two
are scan hops on the ring's chain. Under 20 ps are 201 setup endpoints at
SS (114 in the FP32 operators) and 1,888 hold endpoints at FF (692 scan
hops, 321 at input ports).

Rasterizer link
---------------

``scripts/rast_link.py`` on the final layout with sign-off's SS parasitics
and a 20 ps bar (``make signoff`` step rast-link-final), worst of each:

======================= ========== ======================== ==========
enable path (g_output   ps         output path              ps
[7]'s gate)                        (``rast_data[94]``)
======================= ========== ======================== ==========
reference clock         360.6      gate clock               307.0
input budget            500.0      flop clock               350.5
port                    2.6        clock to output          119.8
pin buffer              18.7       logic                    17.3
OR3 and buffer          57.1       wire                     1.4
wire                    7.0        port buffer              30.4
gate clock              -260.9     reference clock          -307.1
uncertainty             30.0       uncertainty              30.0
gate setup              36.1       CRPR                     -14.7
                                   output budget            500.0
slack                   +48.8      slack                    +72.4
======================= ========== ======================== ==========

Leakage recovery kept the link's 1,158 cells at their repaired flavour
(RVT 372, LVT 781, SLVT 5). They leak 0.534 uW at TT, where run pass5's
recovered copies leaked 0.142 uW.

Vt mix and leakage
------------------

================================ ========== ========== ========== ==========
figure                           2.0 before 2.0 after  1.3 before 1.3 after
================================ ========== ========== ========== ==========
RVT                              62.4%      80.2%      55.8%      67.8%
LVT                              23.0%      18.5%      26.2%      27.4%
SLVT                             14.5%      1.3%       18.0%      4.8%
TT leakage, standard cells       60.0 uW    15.0 uW    55.0 uW    25.0 uW
of which spares                  -          0.65 uW    -          0.64 uW
TT leakage, SRAMs (estimate)     516 uW     516 uW     516 uW     516 uW
SS leakage, standard cells       486.3 uW   168.3 uW   -          -
================================ ========== ========== ========== ==========

Release 2.0's before column is ``5_2_eco`` of this run, its after column
the final layout (hand-off ``vt_leakage.rst``). Release 1.3's figures are
those of its base, release 1.2, from runs release-1.2 and release-1.3,
since the metal-only change swapped no cell. The standard cells' figure is the
total less the SRAM row at three digits; the sum of the sequential,
combinational and clock rows gives 15.55 uW.

Power by group
--------------

``make power-groups`` splits sign-off's power figure of this run; release
1.3's split is run r13-power (runs/2026-12-24-power-by-group.rst). In mW on
the workload at TT, SRAMs as estimates.

=================================== ============= ===============
group                               release 2.0   release 1.3
=================================== ============= ===============
clock network (tree and gates)      4.69          2.94
registers                           12.51         7.27
combinational logic                 10.30         8.25
SRAMs (estimate)                    42.56         34.15
total (estimate)                    70.05         52.61
energy a view record (estimate)     59.7 pJ       55.4 pJ
register bits held by clock gates   45.7%         50.4%
=================================== ============= ===============

Handoff
-------

``make handoff`` wrote all 12 views and its check passed: LEF of 111.132 x
133.11 um with 692 signal pins on M4 to M6 at the DEF's places, the
hand-off SDCs equal to the committed ones to 0.01 ps in every port group,
and each model timed as a top. With the hand-off parasitics the worst setup
at SS is 9.5 ps and the worst hold at FF 9.4 ps (sign-off: 14.1 and 8.7 ps).

Continuous integration
----------------------

``.ci/run`` in a fresh clone of commit 82c71d9 (this run's records and
documents on b4ba70a), with an empty HOME, passed all 9 steps of ``make
ci`` in 319 s.

Not run
-------

The metal-only ECO drill is not part of ``make signoff``; it ran on this
run's layout afterwards (runs/2026-12-24-metal-eco-drill-2.0.rst). TT hold
and FF setup paths were not tabulated, only their worst slack.
