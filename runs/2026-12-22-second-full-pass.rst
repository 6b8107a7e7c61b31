Second full pass (full2, depth 5) and the recorded run
======================================================

With the fixes of the first pass and the queue at 5 records, the flow ran
from synthesis to GDS in about 90 s at 4 threads (synthesis at 8), and a
complete sign-off run followed (commit 833226e).

Every check passed except record, which needs one run with ``--record``::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    ERROR record       runs/signoff.csv has no row for tsu
    SIGNOFF FAIL tsu (not signed off): 28 passed; failed: record

================================= ===============
figure                            full2
================================= ===============
synthesized cells                 31,716
placed cells (taps aside)         37,545
registers                         7,413
core (um)                         102.492 x 123.12
die (um)                          104.652 x 125.28
utilization (routed)              56.2%
setup slack, SS                   +19.8 ps
hold slack, FF                    +9.9 ps
clock skew                        34 ps
power on the workload             53.1 mW (estimate)
IR drop (SRAMs at 3 mW)           2.27% (estimate)
DRC markers beyond stock blocks   0
router violations                 0
Vt mix                            RVT 64.2%, LVT 22.4%, SLVT 13.4%
TT leakage, standard cells        42.0 uW
TT leakage, SRAMs                 516 uW (estimate)
================================= ===============

The Vt mix already meets the specification's limits (SLVT at most 25%, RVT at
least 35%) after timing closure, so no cell has been swapped to a slower
flavour yet. The leakage figures come from ``scripts/leakage.py`` on the final
netlist at TT, and the SRAM leakage is that of its abstract Liberty view.

Recorded run (full3)
--------------------

The same layout was run once more with ``--record`` (commit 84f2450), which
wrote runs/signoff.csv and gave::

    SIGNOFF PASS tsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The whole report without its notes is in 2026-12-22-full3-signoff.txt. Clock
insertion delay and skew at the port registers, from ``make port-clocks`` on
this run's extracted parasitics (clock gates' enables left out):

======= ========= ================ ============= ==========
corner  clock     port registers   mean (ps)     skew (ps)
======= ========= ================ ============= ==========
SS      clk       579              328.0         30.3
SS      ring_clk  267              160.8         21.2
FF      clk       579              175.0         16.9
FF      ring_clk  267              84.0          12.0
======= ========= ================ ============= ==========

The SRAM clock pins hang on the gated branch behind a buffer per SRAM row and
see about 565 ps at SS against 292 ps at the select registers. This late SRAM
clock costs hold buffers on the SRAM inputs (about 3,500 hold buffers in all)
and is the first place to look for area.
