Release run 2.2 (make signoff of both parts from one clean clone of 2bf26c9)
============================================================================

One clone of commit 2bf26c9 beside the workspace, with an empty build
folder, ran ``make signoff`` and ``make signoff PART=compact`` side by side,
the main part pinned to seven cores and the compact part to seven others,
each with four layout threads. The main part passed all 30 of its steps in 162 minutes. The compact part passed 29 of 30 in 157 minutes: its hand-off step failed on a report line that its reader did not know, and passed when run again on the same build after the reader was fixed (section Steps). The main part's final DEF
equals release 2.1's byte for byte and the compact part's equals run
compact4's. ``signoff run signoff/tsu.toml --release`` and ``signoff run
signoff/tsu-compact.toml --release`` on the same builds, each with its own
output folder, passed with 29 checks each. ``signoff/pending`` is empty, and
the locked ``tb/pending`` keeps its one row.

Sign-off
--------

The clone stands beside the workspace, so the lock check compared it with
the locked files and passed for both parts.

::

    main part (signoff/tsu.toml)
    PASS  slack        36 of 36 items passed, 374 s
    PASS  power        4 of 4 items passed, 1185 s
    PASS  drc          3 of 3 items passed, 1636 s
    PASS  mutants      2 of 2 items passed, 1765 s
    PASS  rtl          7 of 7 items passed, 2108 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    compact part (signoff/tsu-compact.toml)
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tsu-compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    --release on the same builds
    SIGNOFF PASS tsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tsu-compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

============================================ ================================== ==================================
figure (run release-2.2)                     compact part                       main part
============================================ ================================== ==================================
setup at SS, func / shift                    +14.1 / +599.3 ps                  +14.4 / +579.7 ps
setup at TT / FF, func                       +113.1 / +145.3 ps                 +106.0 / +144.4 ps
hold at FF / TT / SS, both modes             +9.7 / +16.7 / +25.7 ps            +7.5 / +11.3 / +18.9 ps
rasterizer link at SS, final layout          +51.0 ps (enable), +67.7 ps        +40.5 ps (enable), +58.9 ps
                                             (ports)                            (ports)
static drop, worst rail (estimate)           1.51% (10.6 mV)                    1.41% (9.9 mV)
die, core                                    13,874.5 um2, 105.57 x 126.63 um   14,793 um2, 108.972 x 130.95 um
utilization (SRAMs included)                 55.94%                             55.93%
routed standard cells (utilization script)   6,354.6 um2                        6,858.2 um2
cells placed / synthesized                   38,387 / 34,135                    40,003 / 35,433
signal pins as in the part's pin file        692 of 692, and 692 of 692 differ  692 of 692, and 692 of 692 differ
                                             from the other part's              from the other part's
Vt RVT / LVT / SLVT after recovery           76.4 / 21.3 / 2.4%                 76.9 / 20.1 / 3.0%
Vt before recovery                           62.3 / 26.7 / 11.1%                63.4 / 26.4 / 10.2%
TT leakage, standard cells                   18.0 uW (43.0 before), spares      21.0 uW (45.0 before), spares
                                             0.65 uW, link 0.75 uW              0.65 uW, link 0.59 uW
power on the workload, TT (estimate)         58.47 mW, 49.9 pJ a view record    58.49 mW, 49.9 pJ a view record
power at idle, TT (estimate)                 17.72 mW                           17.66 mW
SRAM clock latency at SS, read / write       158.4-164.6 / 158.4-164.5 ps       189.3-199.2 / 161.8-166.2 ps
SRAM clock latency at FF, read / write       103.7-110.0 / 103.7-109.9 ps       118.5-121.5 / 105.1-111.6 ps
SRAM input hold at FF, read / write          59.7 / 49.4 ps                     49.3 / 44.6 ps
hold buffers in SRAM input cones             0 (736 in all)                     0 (830 in all)
clock insertion at the port registers, SS    309.2 to 340.4 ps, 31.1 ps skew    316.9 to 344.7 ps, 27.8 ps skew
spares                                       720, every kind within 29.8 um     720, every kind within 31.3 um
scan chains                                  8 of 983 flops on ``clk``, 1 of    8 of 1,127 or 1,128 on ``clk``, 1
                                             469 on ``ring_clk``, all shifted   of 469 on ``ring_clk``, all shifted
coverage lines / branches                    99.2% / 99.1%                      99.2% / 99.1%
mutants all / control                        30 of 30 / 20 of 20                30 of 30 / 20 of 20
layer digest                                 44 of 44 equal to release 2.2's    44 of 44 equal to release 2.1's
                                             compact digest (run compact4)
============================================ ================================== ==================================

Steps
-----

====================== ======================== ========================
step                   main part                compact part
====================== ======================== ========================
layout                 passed in 734 s          passed in 821 s
equivalence            passed in 29 s           passed in 32 s
frozen-pins            passed in 2 s            passed in 1 s
signoff                passed in 2,120 s        passed in 2,460 s
port-clocks            passed in 499 s          passed in 413 s
rast-link-tree         passed in 17 s           passed in 8 s
rast-link-final        passed in 18 s           passed in 10 s
sram-clocks            passed in 295 s          passed in 260 s
sram-clocks-faults     passed in 1,256 s        passed in 1,367 s
scan-shift             passed in 7 s            passed in 7 s
reset-x-check          passed in 1 s            passed in 1 s
reset-x-check-netlist  passed in 3 s            passed in 2 s
utilization            passed in 6 s            passed in 8 s
spare-report           passed in 44 s           passed in 78 s
spare-faults           passed in 109 s          passed in 160 s
vt-mix                 passed in 0 s            passed in 1 s
leakage                passed in 131 s          passed in 137 s
worst-paths            passed in 274 s          passed in 614 s
worst-paths-faults     passed in 5 s            passed in 13 s
power-groups           passed in 21 s           passed in 39 s
power-groups-faults    passed in 77 s           passed in 98 s
power-budget           passed in 11 s           passed in 16 s
power-budget-faults    passed in 68 s           passed in 80 s
idle-power             passed in 438 s          passed in 436 s
idle-power-faults      passed in 308 s          passed in 250 s
eco-candidates         passed in 408 s          passed in 319 s
eco-candidates-faults  passed in 572 s          passed in 438 s
handoff                passed in 1,464 s        FAILED after 555 s
gds-digest             passed in 92 s           passed in 88 s
gds-digest-faults      passed in 710 s          passed in 713 s
====================== ======================== ========================

The main part passed 30 of 30 steps in 9,720 s (162 minutes), and the
compact part 29 of 30 in 9,426 s (157 minutes). The compact part's hand-off
wrote every view and SDC, and then the Vt and leakage report stopped at the
first line of the recovery report that it could not read::

    vt_report FAIL: build/tsu_compact/reports/5_3_recover.rpt:1226: unread line 'retry cell _36888_\tL max max'

The recovery retry of the compact part writes each retried cell's outcome
to that report, and the report's reader did not know the line, so it
refused the report as it must. The compact run on the workspace's first
pass had no retry, which is why the step passed there. Commit fca8578
teaches the reader the line and its values (target flavour, outcome, first
refusal) and makes it fail on a retry line it cannot read; a copy of the
report with one outcome garbled (``maybe``) was refused with ``unread retry
line``, and the release reports of both parts are read. ``make handoff
PART=compact`` then ran again in the same clone at fca8578 on the same
build: it wrote all 12 views, the Vt and leakage report and the pin map,
its check passed and its 11 bad inputs were caught, in 1,534 s. The main part's last step was still running when
the clone moved to fca8578, which changes no file that step reads.

Worst paths of the compact part
-------------------------------

``make worst-paths PART=compact`` times the final netlist with sign-off's
parasitics, one corner a session, from sign-off's reference registers, and
every worst slack agreed with sign-off within 1 ps (the main part's too).
Terms in ps.

Setup at SS, functional mode: the ten worst are arithmetic stages of 15 to
19 cells, five FP32 operators (the ny product and difference, a z
subtraction), four determinant products and one reciprocal refinement, at
+14.1 to +16.0 ps. Their launch clocks arrive 41 to 57 ps after the capture
clocks, as in the main part.

== ====================================================== ============== ====== ===== =========== ===== ======= ===== ==== =====
#  endpoint                                               class          launch clk-Q cells (n)   wires capture unc.  CRPR setup
== ====================================================== ============== ====== ===== =========== ===== ======= ===== ==== =====
1  view_stage.ny_product2_q[29]                           FP32 operators 329.2  60.6  627.0 (18)  7.4   288.1   30.0  12.1 32.0
2  view_stage.determinant_multiply.upper1_q[26]           determinant    340.8  63.9  600.4 (15)  8.5   283.9   30.0  12.1 38.2
3  view_stage.determinant_multiply.upper1_q[24]           determinant    340.8  63.9  605.3 (15)  8.4   283.9   30.0  12.1 33.2
4  view_stage.determinant_multiply.upper1_q[18]           determinant    340.8  63.9  604.4 (19)  7.9   283.3   30.0  12.1 33.3
5  view_stage.ny_product2_q[2]                            FP32 operators 329.2  60.6  624.6 (18)  9.6   288.5   30.0  12.1 31.1
6  shared_stage.z_subtract1.minor_q[4]                    FP32 operators 325.7  89.0  626.6 (19)  3.0   285.4   30.0  21.0 16.5
7  view_stage.ny_product2_q[25]                           FP32 operators 329.2  60.6  626.9 (18)  7.6   288.1   30.0  12.1 30.3
8  view_stage.ny_subtract.minor_q[0]                      FP32 operators 339.8  76.5  612.4 (19)  2.8   283.6   30.0  12.1 18.5
9  view_stage.area_reciprocal.refined_r[24]               reciprocal     333.5  77.2  599.8 (16)  3.2   279.6   30.0  12.1 32.3
10 view_stage.determinant_multiply.upper1_q[27]           determinant    340.8  63.9  603.3 (15)  8.5   283.9   30.0  12.1 33.5
== ====================================================== ============== ====== ===== =========== ===== ======= ===== ==== =====

Slacks 14.1, 14.2, 14.3, 15.1, 15.5, 15.6, 15.7, 15.8, 15.8 and 16.0 ps.
The slack is the period (800) plus the capture clock and CRPR, less the
launch clock, clock-to-output, cells, wires, uncertainty and setup.

Hold at FF, functional mode (the shift mode gives the same ten): two input
ports of ``prim_data``, one of ``vtx_valid``, five scan hops and two
arithmetic registers, at +9.7 to +11.2 ps.

== ================================================ ============== ====== ===== ========= ===== ======= ==== ===== ====
#  endpoint                                         class          launch clk-Q cells (n) wires capture unc. CRPR  hold
== ================================================ ============== ====== ===== ========= ===== ======= ==== ===== ====
1  primitive_port.first_data[22]/D                  port prim      148.8  2.6   41.3 (3)  0.3   170.9   8.0  0.0   4.4
2  view_stage.dx1_2_q[10]/SI                        scan chain     150.7  30.4  0.0 (0)   0.1   175.4   8.0  -19.5 7.0
3  vertex_port.stage1_valid/D                       port vtx       148.8  6.6   47.6 (3)  1.5   182.0   8.0  0.0   4.3
4  view_stage.rec_data[20]/D                        box and record 144.9  37.1  7.4 (1)   0.3   172.8   8.0  -6.2  4.7
5  view_stage.reciprocal_q[19]/SI                   scan chain     152.9  25.5  0.0 (0)   0.1   178.3   8.0  -25.1 6.6
6  shared_stage.shared_dz2[8]/SI                    scan chain     147.8  31.2  0.0 (0)   0.5   173.6   8.0  -20.2 7.2
7  view_stage.reciprocal_q[9]/SI                    scan chain     153.1  25.7  0.0 (0)   0.1   178.3   8.0  -25.1 6.6
8  view_stage.area_reciprocal.exponent_e[3]/D       reciprocal     152.1  39.2  6.4 (1)   0.1   178.9   8.0  -6.2  6.2
9  primitive_port.first_data[1]/D                   port prim      148.8  2.4   44.6 (3)  0.1   172.2   8.0  0.0   4.6
10 output_stage.g_output[0].data[3]/SI              scan chain     144.4  41.2  0.0 (0)   5.1   174.6   8.0  -9.6  6.6
== ================================================ ============== ====== ===== ========= ===== ======= ==== ===== ====

Slacks 9.7, 10.2, 10.3, 10.5, 10.8, 11.0, 11.1, 11.1, 11.1 and 11.2 ps. The
port paths are timed from the port budget's reference register (its clock
at 148.8 ps at FF for ``clk``), with the ports' hold budget of 0 ps.

Burn-down by class
------------------

Nothing failed at sign-off in either part. The compact part's classes from
placement to sign-off are in runs/2026-12-25-compact-part.rst (9 setup
endpoints after placement, worst -14.2 ps, none after the tree), and the
main part's are release 2.1's (runs/2026-12-24-release-2.1.rst).

Hand-off
--------

Both parts' ``make handoff`` wrote the GDS, LEF, netlist, SS and FF timing
models, SS and FF parasitics, the four SDCs and the Vt and leakage report,
and the hand-off check passed with its bad inputs caught (the compact
part's in the rerun at fca8578). With the hand-off parasitics the compact
part's worst setup at SS is 9.3 ps and its worst hold at FF 10.9 ps (sign-off:
14.1 and 9.7 ps), with the ports driven as in the constraints; the main
part's are release 2.1's. The compact part's reference arrivals and port
figures are in the integration notes, section Compact part.

CI
--

``.ci/run`` from a fresh clone of commit fbd9de3 with an empty HOME and no
standard input passed 21 of 21 steps in 1,761 s on three cores. The run of
2bf26c9 before it had failed the compact part's flow, equivalence and
frozen-pin steps, since ``make ci`` ran the script with the main part's
outline and folders exported; fbd9de3 clears them for each part.

Not checked
-----------

The compact part's release run did not pass every step in one go (section
Steps); its hand-off passed on the same build after the fix, and no second
whole run of the compact part was made at fca8578. Placed cells are counted
in total, not by unit, since the unit count reads synthesized netlists only.
The two parts ran side by side on seven cores each, so their step times are
longer than alone. The back-pressure table is not part of ``make signoff``;
it ran on the RTL in the workspace (plan, section Compact part).
