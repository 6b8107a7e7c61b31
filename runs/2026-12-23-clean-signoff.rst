make signoff from a clean checkout
==================================

``make signoff`` ran in a fresh clone of commit 83bfd30 with an empty build
folder: synthesis, layout to GDS, equivalence of the final netlist, the whole
sign-off run, and the project's own checks. It finished in about 20 minutes::

    === layout: passed
    === equivalence: passed
    SIGNOFF PASS tsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    === signoff: passed
    === port-clocks: passed
    === scan-shift: passed
    === reset-x-check: passed
    === reset-x-check-netlist: passed
    === utilization: passed
    === vt-mix: passed
    === leakage: passed
    10 passed, 0 failed

The final netlist was byte for byte that of run full2, so the flow repeats
exactly at its fixed thread counts, and the record check found every main
figure within 2% of runs/signoff.csv. The figures equal full2's: setup
+19.8 ps at SS, hold +9.9 ps at FF, 56.2% utilization, 2.27% IR drop
(estimate), 37,545 placed cells, 0 DRC markers beyond a stock block. The
whole report without its notes is in 2026-12-23-clean-signoff.txt.

The hand-off step was added to ``make signoff`` after this run. It was run
on its own on the same layout (``make handoff``, 59 s): all nine views, the
LEF's 692 pins equal to the netlist's ports, the FF model faster than the SS
one (clk to rast_valid 271 ps against 545 ps), and its five bad hand-off
copies all rejected.

Mutants and coverage
--------------------

The benches caught 30 of 30 mutants over all modules and 19 of 20 in control
logic (bars 85% and 70%), and covered 98.9% of lines and 99.0% of branches.
The one survivor sticks ``valid[1]`` at 1 in the enable of the clock gate of
the view pipe's second data stage, so that stage also loads while the stage
before it is empty. The stage's own valid bit still follows the pipe, so the
loaded data never reach a record, and we found no port-level test that could
see it. It costs power only. The sign-off tool's proof did not settle it
within its time, so it stays counted as a survivor.
