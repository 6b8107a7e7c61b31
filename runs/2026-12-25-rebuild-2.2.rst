Run rebuild-2.2 (both parts rebuilt with the stage stamps of commit 4ff1e8a)
============================================================================

Commit 4ff1e8a changes what each layout stage's stamp hashes, so that a
stage runs again whenever the content of a file it reads changes, and
corrects the ECO stage's comment. Before it, the stamp of every stage
hashed the flow settings, ``flow/setup.tcl``, the functional constraints,
the stage's script and its listed further inputs, and named the shift
constraints only by file name (``SDC_SHIFT_FILE`` in the settings), although
leakage recovery reads them and judges its Vt swaps by their scenes. The
files that both constraint files source, the kit views and extraction rules
and the track and GDS files were read but not hashed either (read from the
Makefile of commit 405786b, not run). Now:

- every stage's stamp hashes the files that every stage reads: the flow
  settings, ``flow/setup.tcl``, the functional constraints, each file that
  a constraint file sources (found in the constraint files themselves), and
  the kit's LEF views, its SS and FF Liberty files of each Vt, the SRAM view
  and the RC settings that ``flow/setup.tcl`` loads;
- the floorplan adds the kit's track script, the ECO stage the extraction
  rules, leakage recovery the shift constraints and the extraction rules,
  and the final stage the cells' GDS and the layer map; a stage's stamp
  enters the next one's, so a changed shift constraint file runs recovery
  and the final stage again;
- synthesis hashes the files that the functional constraints source and
  the Liberty files it reads;
- a file that cannot be read stops the stage ("an input of the stage cannot
  be read"), where the hash was taken of what could be read before, and a
  stage stops if the kit's Liberty files of a Vt are missing;
- the ECO stage times the functional mode only, with its constraints as
  written; its comment had said that both modes' constraints were read. The
  shift mode's slack after the ECO stage is sign-off's (leakage recovery
  times both modes but only refuses swaps). This is listed as a weakness in
  the README. The metal-only ECO stage's comment says the same.

The stamps change no layout, so both parts were rebuilt to show that the
layouts stay release 2.2's.

Runs
----

One clean clone of commit 4ff1e8a beside the workspace, with an empty build
folder, ran ``make signoff`` pinned to cores 0 to 6 and ``make signoff
PART=compact`` pinned to cores 7 to 13, side by side, each with four layout
threads.

=========================== ================================ ================================
                            main part                        compact part
=========================== ================================ ================================
steps                       30 of 30 passed, 4,825 s         30 of 30 passed, 4,643 s
sign-off                    SIGNOFF PASS tsu, 29 checks      SIGNOFF PASS tsu-compact, 29
                                                             checks
layer digest                44 of 44 equal to release 2.1's  44 of 44 equal to release 2.2's
                            digest, which release 2.2's      compact digest
                            main part keeps
setup at SS / hold at FF    +14.354 / +7.477 ps              +14.143 / +9.716 ps
power on the workload, TT   58.486 mW (estimate)             58.473 mW (estimate)
die / cell area             14,793 / 6,790.1 um2             13,875 / 6,292.1 um2
=========================== ================================ ================================

The figures are the sign-off command's ``figures`` lines
(runs/2026-12-25-rebuild-2.2-signoff.txt) and equal run release-2.2's. The
digests are ``runs/digests/release-2.1.gds.sha256`` and
``runs/digests/release-2.2-compact.gds.sha256``.
``signoff run --release`` was not run on these builds.

======================== ================ ================
step                     main part (s)    compact part (s)
======================== ================ ================
layout                   278              326
equivalence              16               15
frozen-pins              1                1
signoff                  905              876
port-clocks              202              195
rast-link-tree           4                4
rast-link-final          4                4
sram-clocks              108              99
sram-clocks-faults       476              446
scan-shift               3                3
reset-x-check            0                1
reset-x-check-netlist    1                1
utilization              4                3
spare-report             21               19
spare-faults             42               45
vt-mix                   0                0
leakage                  75               75
worst-paths              160              147
worst-paths-faults       3                4
power-groups             10               9
power-groups-faults      50               58
power-budget             7                7
power-budget-faults      49               46
idle-power               250              259
idle-power-faults        136              126
eco-candidates           199              184
eco-candidates-faults    317              292
handoff                  964              909
gds-digest               57               50
gds-digest-faults        483              439
======================== ================ ================

A changed shift constraint file reruns recovery (run stamp-shift)
-----------------------------------------------------------------

The compact part's stage folder of this run was copied into a second clone
of 4ff1e8a, at the same relative path (``build/tsu_compact``), so that the
settings in the stamps were the same. On one core:

1. ``make finish PART=compact`` with nothing changed printed "inputs
   unchanged" for synthesis and for every stage from ``2_floorplan`` to
   ``6_final``.
2. In ``constraints/tsu_shift.sdc`` the core scan inputs' maximum input
   delay went from 2000 to 2100 ps (one line), and ``make finish
   PART=compact`` printed "inputs unchanged" for synthesis and for
   ``2_floorplan`` to ``5_2_eco``, then ``5_3_recover: running
   flow/recover.tcl``, done in 372 s, and ``6_final: running
   flow/finish.tcl``, done in 26 s.

Recovery's log read the new file ("read constraints/tsu_shift.sdc"). The
changed budget binds nothing: the shift mode's worst setup slack at SS
before and after recovery was 596.1 ps in both runs, recovery swapped the
same cells (RVT 76.4%, LVT 21.3%, SLVT 2.4% after) and the final DEF was
byte-equal to this run's. The copy and the second clone were removed
afterwards.

Continuous integration
----------------------

``.ci/run`` from a fresh clone of commit 956f2fa (commit 4ff1e8a and the
document changes after it) with an empty HOME, pinned to three cores, while
the two parts' later steps ran: 21 of 21 steps passed, the steps taking
1,095 s, about 18 minutes with the package install.
