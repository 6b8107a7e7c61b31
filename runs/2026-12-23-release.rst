Release run (make signoff from a clean checkout of 82a0b25)
===========================================================

``make signoff`` ran in a fresh clone of commit 82a0b25 with an empty build
folder: synthesis, the layout to GDS through the ECO and the leakage
recovery stage, equivalence of the final netlist, the whole sign-off run,
the project's own checks and the hand-off views. The final netlist is byte
for byte that of run recovered (commit 73a5344), so the flow repeated
exactly at its fixed thread counts. The whole run took 25 minutes (85 minutes of CPU).
The report without its notes is in 2026-12-23-release-signoff.txt::

    PASS  slack        36 of 36 items passed, 117 s
    PASS  mutants      2 of 2 items passed, 229 s
            note: control: 95.0% by the design's own bench alone, which is what binds at a release
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

==================================== =========================================
figure                               value
==================================== =========================================
setup, SS, func / shift              +16.2 ps / +802.7 ps
hold, FF, both modes                 +10.4 ps
hold, SS, func                       +23.7 ps
clock skew at the port registers     42.0 ps (clocks check passed)
placed cells, taps aside             34,909
standard-cell area (sign-off)        5,670.1 um2
routed utilization, SRAMs included   54.3% (estimate)
die                                  104.652 x 125.28 um, 13,111 um2 (goal met)
power on the workload, SS            52.1 mW (estimate)
static IR drop                       2.65% (estimate)
DRC markers beyond a stock block     0
coverage, lines / branches           98.9% / 99.0%
mutants caught, all / control        100% / 100% (100% / 95% by the top-level
                                     testbench alone)
view records per cycle, latency      1.0, 13 cycles
==================================== =========================================

The project's own checks:

======================== ========================================================
step                     result
======================== ========================================================
layout                   passed
equivalence              passed
signoff                  passed (SIGNOFF PASS)
port-clocks              passed
sram-clocks              passed, SRAM clock 201 ps at SS and 107 ps at FF, read
                         setup +708.1 ps at SS, write hold +51.3 ps at FF
scan-shift               passed, 9 chains
reset-x-check            passed, RTL and final netlist
utilization              FAILED, 54.32% against 56% +- 1 point
vt-mix                   passed, SLVT 5.2%, RVT 70.9%
leakage                  passed, 25.0 uW of standard cells at TT
handoff                  passed, twelve views, ten bad copies rejected
======================== ========================================================

The utilization check fails because the outline was frozen before the SRAM
clock branch and the hold repair change took 2,776 hold buffers out. It
stays listed in ``signoff/pending``, so the block is not fully signed off.

``make sram-clocks`` was seen to fail on a stricter bar: with
``SRAM_HOLD_MARGIN=200`` on the same parasitics it stopped with
``write hold slack 157.0 ps at SS is below the 200.0 ps that the SRAM view
leaves out``. No layout whose SRAM paths miss the real bars was at hand.

Release bars
------------

``signoff run signoff/tsu.toml --release`` on the same build gave SIGNOFF PASS
too (29 passed). It counts no extra bench, so the clock gating testbench is
left out, and its mutant check notes the survivor that only that bench
catches::

    PASS  mutants      2 of 2 items passed, 248 s
            note: survivor 94 (control): rtl/view_pipe.sv:82: view_stage.valid[1] stuck at 1 in '~freeze_q & valid[stage - 1]', in the logic of view_stage.data_gates[2].stage_gate.en
    SIGNOFF PASS tsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off does not read the project's own pending keys, so the open
utilization row does not show in either verdict.
