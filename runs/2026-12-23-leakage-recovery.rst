Leakage recovery (run recovered)
================================

Run recovered is ``make finish`` at commit 73a5344: the flow of run
sram-branch with the hold repairs padding only ends that miss their margin,
the new ECO stage (``5_2_eco``) and the leakage recovery stage
(``5_3_recover``), followed by ``signoff run signoff/tsu.toml`` (about 9
minutes), the project's own checks and ``make handoff``. The netlist is that
of full2 and sram-branch.

ECO
---

The ECO stage's extraction read the routed design of the route stage at
+23.0 ps setup (SS) and +6.3 ps hold (FF), below its 11 ps hold margin, so
it ran one repair round::

    5_2_eco before: worst setup slack 23.0 ps (slow), worst hold slack 6.3 ps (fast), 0 slew, capacitance or fanout violations
    [INFO RSZ-0032] Inserted 58 hold buffers.
    5_2_eco after: worst setup slack 23.0 ps (slow), worst hold slack 11.0 ps (fast), 0 slew, capacitance or fanout violations

The route stage's repair had left 10.0 ps on the global-route estimate, and
the extraction with ``scan_en`` held at 0, as the SDC sets it, reads the
scan links a few ps lower. Once started, the detailed router reroutes far
more than the touched nets (in a trial whose repairs changed no cell, 72,000
lines of the DEF's wiring still changed), so the stage starts a round only when something is left
to repair.

Recovery
--------

The stage swapped cells to slower Vt in batches from the most slack down and
took swaps back on every path that ended under 10 ps of setup or 11 ps of
hold slack on its own extraction, in both modes::

    5_3_recover SL to L: 3692 cells kept, 408 taken back
    5_3_recover L to R: 4359 cells kept, 2196 taken back
    5_3_recover after: cells 34909: RVT 24740 (70.9%), LVT 8359 (23.9%), SLVT 1810 (5.2%)
    5_3_recover after: standard-cell leakage at SS 237.566 uW (before 430.089)
    5_3_recover after: slow setup 10.0 hold 26.5, shift_slow setup 798.8 hold 26.5, fast setup 268.9 hold 11.0, shift_fast setup 905.6 hold 11.0
    5_3_recover swaps: SLVT to LVT 2906, SLVT to RVT 786, LVT to RVT 3573, in 164 s

============================================ ================= ================
figure                                       before (5_2_eco)  after (recovered)
============================================ ================= ================
RVT cells                                    20,381 (58.4%)    24,740 (70.9%)
LVT cells                                    9,026 (25.9%)     8,359 (23.9%)
SLVT cells                                   5,502 (15.8%)     1,810 (5.2%)
TT leakage, standard cells                   51.0 uW           25.0 uW
TT leakage, SRAMs (estimate)                 516 uW            516 uW
SS leakage, standard cells (flow)            430.1 uW          237.6 uW
worst setup, SS, func                        +23.0 ps (flow)   +16.2 ps
worst setup, SS, shift                       +798.8 ps (flow)  +802.7 ps
worst hold, FF, both modes                   +11.0 ps (flow)   +10.4 ps
worst hold, SS, func                         +21.7 ps (flow)   +23.7 ps
worst setup, FF, func                        +284.9 ps (flow)  +268.4 ps
power on the workload, SS (estimate)         52.59 mW (a)      52.13 mW
============================================ ================= ================

"After" slacks and power are sign-off's. (a) is sign-off's figure for run
sram-branch, whose layout differs from this run's stage input by the hold
buffers that the padding change removed. The Vt mix and TT leakage come
from ``scripts/vt_mix.py`` and ``scripts/leakage.py``. The before figures of
TT leakage (51.0 uW) lie above full2's 42.0 uW because the sram-branch and
padding changes took out 2,776 hold buffers, most of them RVT, and the
repair closed the same paths with more SLVT.

Setup slack of the func endpoints at SS on the stage's extraction, by 20 ps
bin (from the stage's log)::

    slack from   before  after
         0          0    399
        20        146    270
        40        175    120
        60         86     98
        80        160     30
       100        110     51
       120         75     27
       140         63     30
       160         72    119
       180        178    130
       200        204    155
       220        177    130
       240        110     96
       260        182    160
       280         71     56
    >= 300      13809  13747

What limited it
---------------

The arithmetic of the view pipe and the shared stage stopped the recovery:
1,907 of the swaps taken back were on view pipe paths and 687 on shared
stage paths, and 713 of the 720 endpoints under 50 ps after recovery are in
these two units (multipliers, the reciprocal and the subtractors). The port
buses did not limit it. On the hand-off check's extraction with the committed
SDC, the link inputs keep 296 ps of setup slack at SS, the rasterizer
outputs 138 ps and ``rast_ready`` 61 ps.

Sign-off and own checks
-----------------------

Every sign-off check passed but ``record``, whose figures were still full2's
(28 passed). runs/signoff.csv now holds this run's figures, written by
``scripts/record_figures.py``. The own checks on the recovered layout:

======================================== ====================================================
check                                    result
======================================== ====================================================
``make equivalence-final``               PASS (43,039 physical cells dropped)
``make scan-shift``                      PASS, all 9 chains shift 932 bits
``make xcheck``, RTL and final netlist   PASS, no control output unknown after reset
``make sram-clocks``                     PASS, SRAM clock 201 ps at SS and 107 ps at FF,
                                         0 hold buffers in the SRAM input cones, 656 in all
``make port-clocks``                     PASS, ``clk`` port registers within 29.5 ps at SS
``scripts/vt_mix.py``                    PASS, SLVT 5.2%, RVT 70.9%
``scripts/leakage.py``                   25.0 uW of standard cells at TT
``make utilization``                     FAIL, 54.32% against 56% in the frozen outline
``make handoff``                         PASS (9 min), all twelve views and ten bad copies
                                         rejected
======================================== ====================================================

Not checked
-----------

- The search is greedy: a cell whose swap was taken back is not tried again
  at that step, so a few more swaps may fit.
- The stage judges the shift mode on its own scenes. Its worst shift figures
  match sign-off's, but we did not check that it times every shift endpoint.
- The flow's and the hand-off check's extraction read the worst setup at SS
  6 to 7 ps below sign-off's (9.4 ps in the hand-off check, +16.2 ps at
  sign-off), the safe side for the recovery.
- The static IR drop (2.65%, estimate) was not analysed further.
