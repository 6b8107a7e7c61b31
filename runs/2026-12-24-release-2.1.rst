Release run 2.1 (make signoff from a clean clone of 6ac52e3)
============================================================

``make signoff`` ran in a fresh clone of commit 6ac52e3 with an empty build
folder, four layout threads and the whole run pinned to 11 cores, beside
the metal-only ECO drill's sign-off and the ``--release`` run on the other
four. 28 of its 30 steps passed (``28 passed, 2 failed``) in 8,129 s, 135
minutes: the layout to GDS, equivalence with the RTL, release 2.0's pins,
the sign-off command, and the project's own checks, the hand-off views and
the layer digest last. ``make worst-paths`` (section Worst paths) and
``make idle-power-faults`` (section Power) failed. The final DEF equals run
frozen's in the workspace byte for byte, and ``signoff run
signoff/tsu.toml --release -j 4`` on run frozen's build, with its own output
folder, gave ``SIGNOFF PASS tsu: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults``, its lock and record checks included.

Sign-off
--------

::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  bench        16 of 16 items passed, 480 s
    PASS  coverage     3 of 3 items passed, 664 s
    PASS  equiv        6 of 6 items passed, 354 s
    PASS  slack        36 of 36 items passed, 384 s
    PASS  lvs          7 of 7 items passed, 420 s
    PASS  routing      6 of 6 items passed, 661 s
    PASS  drc          3 of 3 items passed, 995 s
    PASS  power        4 of 4 items passed, 1043 s
    PASS  ir           2 of 2 items passed, 1152 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tsu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check has nothing to compare in a clone outside the workspace; it
passed in the workspace's runs of this layout. The other not-applicable
checks have nothing to judge here: the kit has no antenna rules, the
configuration freezes nothing and lists no rebuilt view or fault, and the
block holds no hardened block. ``signoff/pending`` is empty. The record
check compared the run's 15 figures with the rows that run frozen wrote, and
all held. The excerpt is in 2026-12-24-release-2.1-signoff.txt.

=========================================== ==================================
figure                                      run release-2.1
=========================================== ==================================
setup at SS, func / shift                   +14.4 / +579.7 ps
setup at TT / FF, func                      +106.0 / +144.4 ps
hold at FF / TT / SS, both modes            +7.5 / +11.3 / +18.9 ps
rasterizer link at SS, final layout         +40.5 ps (enable), +58.9 ps (ports)
static drop VDD / VSS (estimate)            1.41% / 1.26% (9.9 mV of 0.7 V)
die, core                                   14,793 um2, 108.972 x 130.95 um
signal pins as in release 2.0               692 of 692 (``make frozen-pins``)
utilization (SRAMs included)                55.93%
cells placed / synthesized                  40,003 / 35,433
Vt RVT / LVT / SLVT after recovery          76.9% / 20.1% / 3.0%
TT leakage, standard cells                  21.0 uW (45.0 before recovery),
                                            spares 0.65 uW, link 0.591 uW
TT leakage, SRAMs (estimate)                516 uW
power on the workload, TT (estimate)        58.49 mW, 49.9 pJ a view record
power at idle, TT (estimate)                17.66 mW
clock insertion at SS, skew                 331.3 ps mean at the port
                                            registers, 27.8 ps skew
SRAM clock latency at SS, read / write      189.3-199.2 / 161.8-166.2 ps
SRAM clock latency at FF, read / write      118.5-121.5 / 105.1-111.6 ps
hold buffers on SRAM inputs                 0 (830 in all)
coverage lines / branches                   99.2% / 99.1%
mutants all / control                       30 of 30 / 20 of 20
spares                                      720, every kind within 31.3 um
scan chains                                 8 of 1,127 or 1,128 flops on
                                            ``clk``, 1 of 469 on ``ring_clk``,
                                            all shifted
layer digest                                44 of 44 layers equal
=========================================== ==================================

Burn-down by class
------------------

Nothing failed at sign-off. The table follows each class from the placed
design to sign-off, with failing endpoints (setup by path class at SS,
``make path-classes`` on the saved stages of run frozen, whose layout this
run rebuilt, with the router's estimated wires before sign-off).

================================ ======== ========== ====== ========
class                            placed   clock tree routed sign-off
================================ ======== ========== ====== ========
setup, x and y deltas            1        0          0      0
setup, gradients                 2        0          0      0
setup, determinant               2        0          0      0
setup, FP32 operators            1        0          0      0
setup, worst                     -30.7 ps +16.9 ps   +6.3   +14.4 ps
hold at FF, worst                -        -          -      +7.5 ps
slew and capacitance             -        -          0      0
hold buffers on SRAM inputs      -        0          0      0
DRC markers beyond a stock block -        -          0      0
drop, worst rail                 -        -          -      1.41%
rasterizer link under 20 ps      -        0          0      0
================================ ======== ========== ====== ========

The placed design was 30.7 ps short at worst, inside the plan's 40 ps. The
slew and capacitance counts after routing are the recovery stage's
(``before 0 0, after 0 0``). The link row counts paths under 20 ps with the
tree's estimate after the clock tree (+23.2 ps at worst) and with
sign-off's parasitics on the final layout.

Worst paths
-----------

``make worst-paths`` times the final netlist with sign-off's parasitics,
one corner a session, and failed::

    hold_slack_func_SS_ns           18.916     19.940          +1.0243
    hold_slack_shift_SS_ns          18.916     19.940          +1.0243
    worst_paths FAIL: hold_slack_func_SS_ns, hold_slack_shift_SS_ns differ from the sign-off run by more than 1.0 ps

Both are the hold of ``vtx_valid`` at SS, timed from the port budget's
reference register, which the one-corner session takes differently from
sign-off (``shared_stage.queue[3].stored[162]`` for ``clk`` at SS). Its
worst setup equals sign-off's, its worst hold at FF reads 0.21 ps higher and
its worst setup at FF 0.27 ps higher. The check and its limit stay as they
are, and the miss is listed in the README's weaknesses. Its tables were
written; terms in ps.

Setup at SS, functional mode:

== ======================================== ============== ====== ===== =========== ===== ======= ===== ==== =====
#  endpoint                                 class          launch clk-Q cells (n)   wires capture unc.  CRPR setup
== ======================================== ============== ====== ===== =========== ===== ======= ===== ==== =====
1  view_stage.right_x[20]                   x and y deltas 336.2  81.0  593.8 (23)  3.6   277.6   30.0  12.6 31.2
2  shared_stage.z_subtract2.minor_q[0]      FP32 operators 335.0  89.3  612.1 (22)  2.4   285.5   30.0  12.6 14.8
3  shared_stage.z_subtract1.leading_r[2]    FP32 operators 336.0  82.7  625.0 (21)  2.4   287.7   30.0  19.3 16.4
4  view_stage.right_x[25]                   x and y deltas 336.2  81.0  593.6 (23)  3.7   277.6   30.0  12.6 31.1
5  view_stage.ny_multiply1.top_q[25]        FP32 operators 333.0  106.7 594.9 (16)  1.5   288.4   30.0  12.6 20.1
6  shared_stage.shared_dz2[24]              FP32 operators 335.2  121.9 566.1 (16)  8.8   287.4   30.0  19.3 29.9
7  view_stage.right_x[21]                   x and y deltas 336.2  81.0  593.4 (23)  3.6   277.6   30.0  12.6 31.3
8  view_stage.right_x[24]                   x and y deltas 336.2  81.0  593.4 (23)  3.6   277.4   30.0  12.6 31.0
9  view_stage.right_x[38]                   x and y deltas 336.2  81.0  594.2 (23)  2.8   277.9   30.0  12.6 31.4
10 view_stage.right_x[26]                   x and y deltas 336.2  81.0  593.0 (23)  3.6   277.3   30.0  12.6 31.1
== ======================================== ============== ====== ===== =========== ===== ======= ===== ==== =====

Slacks 14.4, 14.5, 14.6, 14.6, 14.6, 14.6, 14.6, 14.7, 14.9 and 14.9 ps.
The slack is the period (800) plus the capture clock and CRPR, less the
launch clock, clock-to-output, cells, wires, uncertainty and setup. Six of
the ten are the right view's x delta, all from ``vertex_select.set_v1[0]``
through 23 cells, into registers whose clocks arrive 58 ps before the
launch clock; the other four are FP32 operators of 16 to 22 cells.

Hold at FF, functional mode (the shift mode gives the same ten):

== ================================== =========== ====== ===== ========= ===== ======= ==== ==== ====
#  endpoint                           class       launch clk-Q cells (n) wires capture unc. CRPR hold
== ================================== =========== ====== ===== ========= ===== ======= ==== ==== ====
1  vertex_port.stage1_valid/D         port vtx    154.0  6.6   34.1 (2)  2.1   175.9   8.0  0.0  5.3
2  ring.g_shadow[4].value[8]/D        port ring   80.6   1.0   37.5 (2)  3.5   98.8    8.0  0.0  6.9
3  ring.g_shadow[1].value[1]/D        port ring   80.6   2.2   35.9 (2)  1.4   96.6    8.0  0.0  6.4
4  ring.g_shadow[2].value[9]/D        port ring   80.6   1.9   38.1 (2)  3.0   99.4    8.0  0.0  7.0
5  ring.g_shadow[1].value[2]/D        port ring   80.6   2.2   37.0 (2)  1.5   97.3    8.0  0.0  6.4
6  ring.g_shadow[5].value[1]/D        port ring   80.6   2.2   35.9 (2)  1.5   96.2    8.0  0.0  6.4
7  ring.g_shadow[2].value[0]/D        port ring   80.6   1.7   37.7 (2)  2.2   98.2    8.0  0.0  6.2
8  ring.ring_out_data[31]/D           port ring   80.6   1.0   27.3 (2)  0.1   86.7    8.0  0.0  4.5
9  ring.g_shadow[4].value[9]/D        port ring   80.6   1.9   38.1 (2)  3.0   98.7    8.0  0.0  7.0
10 ring.g_shadow[5].value[2]/D        port ring   80.6   2.2   37.0 (2)  1.7   96.9    8.0  0.0  6.4
== ================================== =========== ====== ===== ========= ===== ======= ==== ==== ====

Slacks 7.7, 9.0, 9.1, 9.3, 9.6, 9.6, 9.8, 10.0, 10.0 and 10.2 ps (this
timer's; sign-off gives 7.5 ps for the first). All ten are input ports,
timed from the port budget's reference register (its clock at 154.0 ps
for ``clk`` and 80.6 ps for ``ring_clk``) into registers whose clocks
arrive 6 to 22 ps later. The launch column is the reference register's
clock, and the ports' input delay is zero in this table because their
budgets are 0 ps for hold. The flow repairs hold to a 10 ps margin in its
estimate, and these endpoints sit at or below it.

Rasterizer link
---------------

``scripts/rast_link.py`` on the final layout with sign-off's SS parasitics
and a 20 ps bar (step rast-link-final), worst of each:

======================= ========== ======================== ==========
enable path (g_output   ps         output path              ps
[6]'s gate)                        (``rast_data[93]``)
======================= ========== ======================== ==========
reference clock         330.8      gate clock               291.9
input budget            500.0      flop clock               339.6
port                    2.9        clock to output          110.7
pin buffer              17.9       logic                    17.8
logic                   64.4       wire                     1.2
wire                    5.7        port buffer              38.4
gate clock              -234.4     reference clock          -283.9
uncertainty             30.0       uncertainty              30.0
gate setup              42.2       CRPR                     -12.6
                                   output budget            500.0
slack                   +40.5      slack                    +58.9
======================= ========== ======================== ==========

Leakage recovery kept the link's 1,157 cells at their repaired flavour.
They leak 0.591 uW at TT.

Vt mix and leakage
------------------

================================ ========== ========== ========== ==========
figure                           2.1 before 2.1 after  2.0 before 2.0 after
================================ ========== ========== ========== ==========
RVT                              63.4%      76.9%      62.4%      80.2%
LVT                              26.4%      20.1%      23.0%      18.5%
SLVT                             10.2%      3.0%       14.5%      1.3%
TT leakage, standard cells       45.0 uW    21.0 uW    60.0 uW    15.0 uW
of which spares                  0.65 uW    0.65 uW    -          0.65 uW
TT leakage, SRAMs (estimate)     516 uW     516 uW     516 uW     516 uW
SS leakage, standard cells       384.1 uW   209.4 uW   486.3 uW   168.3 uW
================================ ========== ========== ========== ==========

Release 2.1's before column is ``5_2_eco`` of this run (``scripts/vt_mix.py``
and ``scripts/leakage.py`` on its DEF and netlist, run by hand), its after
column the final layout (steps vt-mix and leakage). The SS figures are the
recovery stage's. Release 2.0's figures are from run release-2.0. Recovery
left more LVT in 2.1, and the TT leakage after it is 6 uW above 2.0's; the
cause was not traced.

Power
-----

``make power-groups`` splits sign-off's power figure of this run, in mW on
the workload at TT, SRAMs as estimates. ``make idle-power`` gives the idle
split with the same analysis and the layout's TT parasitics; release 2.0's
idle figure is run h1's (plan, section Idle power).

=================================== ============= ============= ============ ============
group                               2.1 workload  2.0 workload  2.1 idle     2.0 idle
=================================== ============= ============= ============ ============
clock network (tree and gates)      4.05          4.69          0.98         1.32
registers (spare flops included)    11.20         12.51         1.07         1.04
combinational logic                 10.20         10.30         0.09         0.02
SRAMs, view (estimate)              18.04         27.56         0.52         27.41
SRAMs, fixed (estimate)             15.00         15.00         15.00        15.00
total (estimate)                    58.49         70.05         17.66        44.79
energy a view record (estimate)     49.9 pJ       59.7 pJ       -            -
register bits held by clock gates   52.5%         45.7%         -            -
SRAM clock edges a cycle            5.17          8             -            -
=================================== ============= ============= ============ ============

``make idle-power`` passed, but ``make idle-power-faults`` held 9 of its 10
cases::

    MISS activity of half the nets: exit 1, idle_power: FAIL, build/idle-power-faults/thin.saif: clk toggled never times in a window of 4000 cycles

The thinned activity drops every other net, and with this netlist ``clk``
was one of them, so the script rejected the input at its clock check
instead of the coverage rule that the case is for. The bad input was still
refused, but the case did not test what it names. After the release run
the case keeps the clock ports' lines; on run frozen's layout it then held
10 of 10 (``idle_power_faults: 10 passed, 0 failed``).

The SRAMs' clock pins pass 5.171 rising edges a cycle against 5.074
accesses (``make power-budget``), since a read that meets a write keeps its
edge. The x line's store takes 0.356 mW with its pointer.

Hand-off
--------

``make handoff`` wrote all 12 views and its check passed, and its bad
inputs were caught (``handoff_faults``). With the hand-off parasitics the
worst setup at SS is 9.3 ps and the worst hold at FF 8.4 ps (sign-off: 14.4
and 7.5 ps), with the ports driven as in the constraints.

Other steps
-----------

Equivalence of the final netlist with the RTL, ``make frozen-pins`` (692
pins), port-register clocks at SS and FF, the link at the tree step (+23.2
ps) and on the final layout, ``make sram-clocks`` and its bad inputs, scan
shift through all nine chains, both X checks, utilization, the spare report
and its bad inputs, ``make worst-paths-faults``, the power-group and
power-budget targets and their bad inputs, ``make idle-power``, ``make eco-candidates`` and its bad inputs, the hand-off,
and the layer digest (44 of 44 layers equal to runs/digests/release-2.1)
and its bad inputs passed.

Outside the run, ``tests/run_depths.sh`` ran the locked testbench's 12 runs
at output queue depths 2 and 5 on this RTL and passed 24 of 24 (138 s).

Continuous integration
----------------------

``.ci/run`` in a fresh clone of commit 0982247 (this run's records and
documents, the idle-power case fix and the CI frozen-pin step on 6ac52e3),
with an empty HOME, passed all 12 steps of ``make ci`` in about 12 minutes,
the project's own mutants 19 of 19 and their 9 gate rule faults among them.

Not run
-------

The metal-only ECO drill is not part of ``make signoff``; it ran on run
frozen's layout (runs/2026-12-24-metal-eco-drill-2.1.rst). TT hold and FF
setup paths were not tabulated, only their worst slack.
