Release run 1.2 (make signoff from a clean checkout of a109929)
===============================================================

``make signoff`` ran in a fresh clone of commit a109929 with an empty build
folder and four threads: synthesis, the floorplan, the spare-cell stage, the
layout to GDS through the ECO and the leakage recovery stages, equivalence
of the final netlist, the whole sign-off run, the project's own checks and
the hand-off views. All 14 steps passed, and the whole run took 25.5
minutes. Commit a109929 holds the design, constraints and flow of commit
8ee6a82 (run cand3) unchanged; only notes, records and the spare power
report were added since. The sign-off report without its notes is in
2026-12-23-release-1.2-signoff.txt::

    PASS  slack        36 of 36 items passed, 105 s
    PASS  drc          3 of 3 items passed, 225 s
    PASS  power        4 of 4 items passed, 275 s
    PASS  ir           2 of 2 items passed, 308 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures (setup +14.266 ps, hold +10.583 ps, 52.568 mW, 5,755.6 um2 of
cells in sign-off's count) equal those of run cand3 in an earlier session,
whose build is no longer on this machine, so the two layouts could not be
compared file by file. The metal-only ECO drill was repeated on this run's
layout (runs/2026-12-23-metal-eco-drill.rst).

Release 1.2 against release 1.1
-------------------------------

Release 1.1 is run release-1.1 (commit 021c200,
runs/2026-12-23-release-1.1.rst). Utilization, power and drop rest on the
SRAMs' abstract views and are estimates.

=============================================== ========================== ==========================
figure                                          release 1.1                release 1.2
=============================================== ========================== ==========================
routed utilization, SRAMs included (estimate)   55.99%                     56.68% (band 55 to 57%)
placed cells, taps aside                        34,846                     35,599
spare cells, gates and buffers / flops / ties   none                       560 / 32 / 80 (672)
spare area                                      none                       71.38 um2, 0.58% of the core
largest distance to a spare of each kind        none                       28.5 um (plan: 34 um)
hold buffers (all / on SRAM inputs)             696 / 0                    572 / 0
global-route overflow                           0                          0
worst setup, SS, func / shift                   +14.5 / +794.1 ps          +14.3 / +797.1 ps
worst hold, FF, func / shift                    +9.9 / +9.9 ps             +10.6 / +10.6 ps
worst hold, SS, func                            +22.9 ps                   +22.9 ps
power on the workload, TT (estimate)            52.4 mW                    52.6 mW
static IR drop, VDD / VSS (estimate)            1.34% / 1.32%              1.34% (9.39 mV) / 1.32%
                                                                           (9.23 mV)
Vt mix before recovery, RVT / LVT / SLVT        56.2 / 23.2 / 20.7%        55.8 / 26.2 / 18.0%
Vt mix after recovery, RVT / LVT / SLVT         65.6 / 27.0 / 7.3%         67.8 / 27.4 / 4.8%
functional cells alone, after recovery          as above                   68.9 / 26.2 / 4.9%
TT leakage of the standard cells, before/after  59.0 / 30.0 uW             55.0 / 25.0 uW
functional cells alone, before / after          as above                   54.3 / 24.3 uW
spare cells alone, before / after               none                       0.66 / 0.66 uW
TT leakage of the SRAMs (estimate)              516 uW                     516 uW
SRAM clock latency, SS / FF                     197 / 105 ps               195 / 104 ps
clock skew at the port registers, ``clk``, SS   23.7 ps                    20.4 ps
DRC markers beyond a stock block                0                          0
=============================================== ========================== ==========================

The figures before recovery are of ``build/tsu/5_2_eco``: the Vt mix from
``scripts/vt_mix.py`` on its DEF, the leakage from ``scripts/leakage.py``
on its netlist (functional cells 19,789 RVT, 8,718 LVT and 6,420 SLVT;
spares 80 RVT and 592 LVT, which recovery does not touch). The hold buffer
counts are those of ``make sram-clocks``; the spare report, which sorts
cells by the name of the stage that made them, counts 568 with hold-buffer
names.

Global routing reported ``4 gcell edges exceed the adjusted capacity by 4
tracks; all have free tracks`` after the first route. The incremental route
after the repair found three such edges and rerouted their nets, and the
stage, which stops on any overflow left, went on to detailed routing with
0 violations.

The project's own checks
------------------------

======================== ========================================================
step                     result
======================== ========================================================
layout                   passed (synthesis to GDS, 4 minutes)
equivalence              passed, final netlist EQUIVALENT to the RTL with
                         scan_en at 0; the checker dropped the 43,165 fill,
                         decap and tap cells and kept the 672 spares
signoff                  passed (SIGNOFF PASS, 29 checks)
port-clocks              passed, skew 20.4 ps at SS and 14.8 ps at FF on
                         ``clk``, 19.6 / 11.6 ps on ``ring_clk``
sram-clocks              passed, SRAM clock 195 ps at SS and 104 ps at FF, read
                         setup +720.6 ps at SS, SRAM input hold +53.4 ps at FF
scan-shift               passed, 9 chains (871 or 872 flops on ``clk``, 469 on
                         ``ring_clk``), 936 bits each, 0 wrong
reset-x-check            passed, RTL and final netlist
utilization              passed, 56.68% against 56% +- 1 point
spare-report             passed, 672 spares, 0 problems, largest distance
                         28.5 um, longest scan hop into a spare flop 7.5 um
spare-faults             passed, 9 of 9 bad inputs caught
vt-mix                   passed, SLVT 4.8%, RVT 67.8%
leakage                  passed, 25.0 uW of standard cells at TT, spares
                         0.66 uW
handoff                  passed, twelve views, the bad copies rejected, each
                         model timed as a top within 5 ps of the layout
======================== ========================================================

``make ci`` ran from a fresh clone of commit a109929 with an empty home
folder and passed (8 steps, 2 min 12 s), and again from a fresh clone of
commit ebcfb79, which names the release (8 steps, 2 min 13 s).

Release bars
------------

``signoff run signoff/tsu.toml --release`` on the same build gave SIGNOFF
PASS too (29 passed, 6 min 51 s). It counts no extra bench, so the clock
gating testbench is left out, and its mutant check notes the survivor that
only that bench catches, as in release 1.1::

    PASS  mutants      2 of 2 items passed, 265 s
            note: survivor 94 (control): rtl/view_pipe.sv:82: view_stage.valid[1] stuck at 1 in '~freeze_q & valid[stage - 1]', in the logic of view_stage.data_gates[2].stage_gate.en
    SIGNOFF PASS tsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Findings on the way
-------------------

- Run sp1 inserted the spares into release 1.1's netlist and outline. Its
  spare flops stood on the scan chains in cluster order, so chains ran up to
  110 um out to a spare flop and back. Each spare flop now follows the
  functional flop nearest to it (run cand2): the longest hop into a spare
  flop is 7.5 um.
- Run cand2's hand-off check failed: the FF model read ``scan_in[2]`` with
  7.58 ps more hold at a top than the layout gives, because the pin's wire
  ran to a hold buffer deep in the core. A buffer at each scan input's pin
  (run cand3) brought every port to within +1.12 ps.
- The review of the pool made the spare gates, buffers and flops LVT, so
  that a fix on a near-critical path is not slowed by an RVT spare, and kept
  the tie cells RVT.

Not checked
-----------

- The SRAM-based figures (drop, power, SRAM leakage and the slack of paths
  through the SRAMs) rest on the SRAMs' abstract views.
- ``make spare-power`` on this run's sign-off power report gives the 672
  spares 40.8 uW on the workload at TT (the 32 flops 40.2 uW) and the seven
  clock buffers that serve only spare flops 54.0 uW: 94.2 uW in all, about
  0.2% of the block. No clock gate per cluster was tried.
- The "before" Vt figures read the recovery stage's input layout, not a
  separately routed layout without recovery.
