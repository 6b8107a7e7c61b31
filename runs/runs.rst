Bamako-TSU runs
===============

Each row is one run of the flow or of the sign-off command. Slacks are in ps
at the slow corner (setup) and the fast corner (hold), from sign-off's own
extraction where the stage reached sign-off. Areas are standard cells only.
Figures that include the SRAMs (utilization, power, IR drop) rest on their
abstract, typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cell area um2
     - record
   * - trial synthesis, depths 2 to 5
     - 08cd6e9
     - synthesis
     - +1 to +11 (estimate)
     -
     -
     -
     -
     - 4,332 to 4,774
     - `trial-synthesis <2026-12-22-trial-synthesis.rst>`_
   * - full1, depth 4
     - 08cd6e9 RTL, earlier flow
     - sign-off
     - +22.5
     - 0
     - +9.0
     - 0
     - 45 (V1.S.3)
     - 5,628
     - `first-full-pass <2026-12-22-first-full-pass.rst>`_
   * - full2, depth 5
     - 833226e
     - sign-off
     - +19.8
     - 0
     - +9.9
     - 0
     - 0
     - 5,909
     - `second-full-pass <2026-12-22-second-full-pass.rst>`_
   * - full3, depth 5, recorded
     - 84f2450
     - sign-off
     - +19.8
     - 0
     - +9.9
     - 0
     - 0
     - 5,909
     - `SIGNOFF PASS <2026-12-22-full3-signoff.txt>`_
   * - make signoff, clean checkout
     - 83bfd30
     - sign-off and own checks
     - +19.8
     - 0
     - +9.9
     - 0
     - 0
     - 5,909
     - `clean-signoff <2026-12-23-clean-signoff.rst>`_
   * - sram-branch, SRAM clock branch
     - bef0d3c
     - sign-off
     - +27.5
     - 0
     - +8.4
     - 0
     - 0
     - 5,707
     - `sram-clock-branch <2026-12-23-sram-clock-branch.rst>`_, `violation-classes <2026-12-23-violation-classes.rst>`_
   * - recovered, ECO and leakage recovery
     - 73a5344
     - sign-off, hand-off
     - +16.2
     - 0
     - +10.4
     - 0
     - 0
     - 5,670
     - `leakage-recovery <2026-12-23-leakage-recovery.rst>`_
   * - release, make signoff from a clean checkout
     - 82a0b25
     - sign-off, own checks, hand-off
     - +16.2
     - 0
     - +10.4
     - 0
     - 0
     - 5,670
     - `release <2026-12-23-release.rst>`_
   * - h-hold, hand-off summary traced, release 1.0 layout
     - a225a17
     - hand-off
     - +16.2
     - 0
     - +10.4
     - 0
     - 0
     - 5,670
     - `handoff-summary <2026-12-23-handoff-summary.rst>`_
   * - outline1, core at 56%
     - cd05dbe, core size given to make
     - sign-off
     - +14.5
     - 0
     - +10.2
     - 0
     - 0
     - 5,686
     - `outline-56 <2026-12-23-outline-56.rst>`_
   * - outline2, rows at the keep-out, tree roots at the ports
     - c856c1c in part
     - sign-off
     - +14.6
     - 0
     - +10.7
     - 0
     - 0
     - 5,665
     - `outline-56 <2026-12-23-outline-56.rst>`_, `ir-drop-cause <2026-12-23-ir-drop-cause.rst>`_
   * - outline3, SRAM clock buffers on the straps
     - c856c1c in part
     - ECO stage (failed)
     - +9.8 (flow)
     -
     - +11.1 (flow)
     - 0
     -
     -
     - `outline-56 <2026-12-23-outline-56.rst>`_
   * - outline4, M8 and M9 every 10.8 um, recorded
     - dd6eefc
     - sign-off
     - +14.5
     - 0
     - +9.9
     - 0
     - 0
     - 5,671
     - `outline-56 <2026-12-23-outline-56.rst>`_
   * - release-1.1, make signoff from a clean checkout
     - 021c200
     - sign-off, own checks, hand-off
     - +14.5
     - 0
     - +9.9
     - 0
     - 0
     - 5,671
     - `release-1.1 <2026-12-23-release-1.1.rst>`_
   * - sp1, spares inserted (release 1.1 netlist and outline)
     - 16549cc
     - finish
     - +19.6 (flow's extraction)
     - 
     - +11.1 (flow)
     - 0
     - 0
     - 5,815 (utilization script)
     - `release-1.2 <2026-12-23-release-1.2.rst>`_
   * - cand1, sign-off of run sp1's layout
     - 16549cc
     - sign-off
     - +13.0
     - 0
     - +10.7
     - 0
     - 0
     - 5,755
     - `release-1.2 <2026-12-23-release-1.2.rst>`_
   * - cand2, spare flops stitched beside their nearest flop
     - 28ab430
     - sign-off, hand-off check failed
     - +14.9
     - 0
     - +8.5
     - 0
     - 0
     - 5,755
     - `release-1.2 <2026-12-23-release-1.2.rst>`_
   * - metal-eco drill trial on cand2
     - 992feee
     - metal-only ECO, its checks and sign-off
     - +14.9
     - 0
     - +8.5
     - 0
     - 0
     - 5,755
     - `metal-eco-drill <2026-12-23-metal-eco-drill.rst>`_
   * - cand3, scan input buffers, LVT spares
     - 8ee6a82
     - sign-off, hand-off
     - +14.3
     - 0
     - +10.6
     - 0
     - 0
     - 5,756
     - `release-1.2 <2026-12-23-release-1.2.rst>`_
   * - metal-eco drill on cand3
     - 7bf8a14
     - metal-only ECO, its checks and sign-off
     - +14.3
     - 0
     - +10.6
     - 0
     - 0
     - 5,756
     - `metal-eco-drill <2026-12-23-metal-eco-drill.rst>`_
   * - release-1.2, make signoff from a clean checkout
     - a109929
     - sign-off, own checks, hand-off
     - +14.3
     - 0
     - +10.6
     - 0
     - 0
     - 5,756
     - `release-1.2 <2026-12-23-release-1.2.rst>`_
   * - metal-eco drill on release-1.2
     - a109929
     - metal-only ECO, its checks, bad inputs and sign-off
     - +14.3
     - 0
     - +10.6
     - 0
     - 0
     - 5,756
     - `metal-eco-drill <2026-12-23-metal-eco-drill.rst>`_
   * - metal-eco drill with an inverter pair on release-1.2
     - a109929 (layout), 45c143a (change file)
     - metal-only ECO, its checks and sign-off
     - +14.3
     - 0
     - +10.6
     - 0
     - 0
     - 5,756
     - `metal-eco-drill <2026-12-23-metal-eco-drill.rst>`_
   * - base rebuild of release 1.2 from the tree
     - 66b0e40
     - sign-off and every own check (14 steps); second rebuild in another
       folder to GDS, equal on every layer
     - +14.3
     - 0
     - +10.6
     - 0
     - 0
     - 5,756
     - `release-1.3 <2026-12-23-release-1.3.rst>`_
   * - empty-box placement, reach bar held (three runs)
     - 66b0e40 (layout), derivation before a2fb06a
     - metal-only ECO, slack only
     - -29.2, -8.7, -2.1
     - -29.2, -8.7, -2.1
     - +10.6
     - 0
     - 0
     - 5,756
     - `empty-box-placement <2026-12-23-empty-box-placement.rst>`_
   * - empty-box placement for timing alone
     - 66b0e40 (layout), derivation before a2fb06a
     - metal-only ECO, slack only
     - +14.3
     - 0
     - +10.6
     - 0
     - 0
     - 5,756
     - `empty-box-placement <2026-12-23-empty-box-placement.rst>`_
   * - empty-box ECO, timing first, then reach (chosen)
     - 1041bae
     - metal-only ECO, its checks and sign-off
     - +6.8
     - 0
     - +10.6
     - 0
     - 0
     - 5,756
     - `empty-box-placement <2026-12-23-empty-box-placement.rst>`_
   * - release-1.3
     - 1041bae
     - make signoff from a clean checkout: base, ECO, sign-off of both and
       every own check
     - +6.8
     - 0
     - +10.6
     - 0
     - 0
     - 5,756
     - `release-1.3 <2026-12-23-release-1.3.rst>`_
   * - measure-0.8, release 1.3's function at 0.8 ns
     - 845c81a
     - clock tree (placement figures)
     - -67.5 placed, -61.9 tree
     - -10,844 placed
     - +2.3
     - \-
     - \-
     - 5,946 synthesized with SRAMs
     - `measure-0.8 <2026-12-23-measure-0.8.rst>`_
   * - pass1, re-pipelined RTL before its commit
     - working tree
     - sign-off
     - +12.5
     - 0
     - +8.5
     - 0
     - 0
     - 6,674.6 (54.58%)
     - `first-full-pass-2.0 <2026-12-24-first-full-pass-2.0.rst>`_
   * - pass2, outline 108.972 x 130.95 um
     - 7d26081
     - sign-off
     - +10.2
     - 0
     - +10.2
     - 0
     - 0
     - 6,769.4 (55.79%)
     - `first-full-pass-2.0 <2026-12-24-first-full-pass-2.0.rst>`_
   * - pass3, determinant in thirds
     - d6f928d
     - make signoff
     - +7.7
     - 0
     - +10.2
     - 0
     - 0
     - 6,717.0 (55.42%)
     - `first-full-pass-2.0 <2026-12-24-first-full-pass-2.0.rst>`_
   * - pass4, empty test in four pairs
     - 87d21e8
     - make signoff
     - +11.7
     - 0
     - +8.8
     - 0
     - 0
     - 6,754.7 (55.69%)
     - `first-full-pass-2.0 <2026-12-24-first-full-pass-2.0.rst>`_
   * - pass5, RTL freeze of release 2.0
     - 8270aa0
     - make signoff
     - +11.9
     - 0
     - +8.7
     - 0
     - 0
     - 6,800.9 (56.01%)
     - `first-full-pass-2.0 <2026-12-24-first-full-pass-2.0.rst>`_
   * - metal-eco drill on pass5
     - 8270aa0 (layout), 41db2c3 (change file)
     - metal-only ECO, its checks, bad inputs and sign-off
     - +14.1
     - 0
     - +8.7
     - 0
     - 0
     - 6,800.9 (56.01%)
     - `metal-eco-drill-2.0 <2026-12-24-metal-eco-drill-2.0.rst>`_
   * - r13-power, release 1.3 rebuilt (e4e3d04), power check only
     - e4e3d04
     - make finish, make empty-box, sign-off power check
     - -
     - -
     - -
     - -
     - -
     - -
     - `power-by-group <2026-12-24-power-by-group.rst>`_
   * - h1, rasterizer link out of leakage recovery
     - 5420500
     - recovery and final stage on pass5's routed layout, sign-off
     - +14.1
     - 0
     - +8.7
     - 0
     - 0
     - 6,800.9 (56.01%)
     - `rast-link-recovery <2026-12-24-rast-link-recovery.rst>`_
   * - release-2.0
     - b4ba70a
     - make signoff from a clean clone, 22 of 22 steps
     - +14.1
     - 0
     - +8.7
     - 0
     - 0
     - 6,800.9 (56.01%)
     - `release-2.0 <2026-12-24-release-2.0.rst>`_
   * - metal-eco drill on release-2.0
     - b4ba70a (layout), 41db2c3 (change file)
     - metal-only ECO, its checks, bad inputs and sign-off
     - +14.1
     - 0
     - +8.7
     - 0
     - 0
     - 6,800.9 (56.01%)
     - `metal-eco-drill-2.0 <2026-12-24-metal-eco-drill-2.0.rst>`_
   * - xline1, x line stored once (trial)
     - 6bbae06
     - sign-off (rtl, electrical and record failed)
     - +12.5
     - 0
     - +10.6
     - 0
     - 0
     - 6,838.1 (56.27%)
     - `xline-trial <2026-12-24-xline-trial.rst>`_
   * - xline2, x line stored once, packed entries (trial)
     - 5f1020f
     - sign-off (record failed)
     - +13.9
     - 0
     - +8.1
     - 0
     - 0
     - 6,822.6 (56.16%)
     - `xline-trial <2026-12-24-xline-trial.rst>`_
   * - s2, x store and port gates on the first branch (trial)
     - 08e1b53
     - sign-off, placement, slack and power only
     - +10.9
     - 0
     - +10.3
     - 0
     -
     - 6,873.1
     - `sram-branch-2.1 <2026-12-24-sram-branch-2.1.rst>`_
   * - iso, branch through a tree buffer at the first branch (trial)
     - 0467cc0
     - sign-off (record failed: no row)
     - +13.4
     - 0
     - +10.8
     - 0
     - 0
     - 6,820.5 (56.15%)
     - `sram-branch-2.1 <2026-12-24-sram-branch-2.1.rst>`_
   * - full, branch through a tree buffer at the root
     - see record
     - SIGNOFF PASS (sram-clocks failed)
     - +10.9
     - 0
     - +10.5
     - 0
     - 0
     - 6,818.9 (56.14%)
     - `sram-branch-2.1 <2026-12-24-sram-branch-2.1.rst>`_
   * - pg198, a cell per SRAM port gate at 198 ps (trial)
     - a214d4f with the target on the command line
     - make finish; SRAM cone buffers counted (5)
     - -
     - -
     - -
     - -
     - -
     - -
     - `sram-gates-2.1 <2026-12-24-sram-gates-2.1.rst>`_
   * - pg195, a cell per SRAM port gate at 195 ps (trial)
     - a214d4f with the target on the command line
     - make finish; SRAM cone buffers counted (3)
     - -
     - -
     - -
     - -
     - -
     - -
     - `sram-gates-2.1 <2026-12-24-sram-gates-2.1.rst>`_
   * - v16, read and write targets, BUFx16f branch buffer (trial)
     - a214d4f with the buffer on the command line
     - make finish; SRAM cone buffers counted (0)
     - -
     - -
     - -
     - -
     - -
     - -
     - `sram-gates-2.1 <2026-12-24-sram-gates-2.1.rst>`_
   * - v12, the layout of pgate in another folder
     - a214d4f
     - sign-off (record failed: no row), make sram-clocks passed
     - +14.2
     - 0
     - +9.6
     - 0
     - 0
     - 6,809.4 (56.07%)
     - `sram-gates-2.1 <2026-12-24-sram-gates-2.1.rst>`_
   * - pgate, read and write targets, SLVT branch buffer
     - a214d4f
     - SIGNOFF PASS (``--record``)
     - +14.2
     - 0
     - +9.6
     - 0
     - 0
     - 6,809.4 (56.07%)
     - `sram-gates-2.1 <2026-12-24-sram-gates-2.1.rst>`_
   * - frozen, release 2.0's pins, read gates at or above 195 ps
     - d22250a
     - SIGNOFF PASS (``--record``), make sram-clocks passed
     - +14.4
     - 0
     - +7.5
     - 0
     - 0
     - 6,790.1 (55.93%)
     - `sram-gates-2.1 <2026-12-24-sram-gates-2.1.rst>`_
   * - metal-eco drill on release 2.1's layout (run frozen)
     - 6ac52e3
     - SIGNOFF PASS with ``signoff/tsu_eco.toml`` (``--record``)
     - +8.5
     - 0
     - +7.5
     - 0
     - 0
     - 6,790.1 (55.93%)
     - `metal-eco-drill-2.1 <2026-12-24-metal-eco-drill-2.1.rst>`_
   * - release-2.1
     - 6ac52e3
     - make signoff from a clean clone, 28 of 30 steps (worst-paths and
       idle-power-faults failed)
     - +14.4
     - 0
     - +7.5
     - 0
     - 0
     - 6,790.1 (55.93%)
     - `release-2.1 <2026-12-24-release-2.1.rst>`_
   * - k2-default, k2-retry, r20: recovery stage on copies of release
       2.1's and a rebuild of release 2.0's database
     - d6d4423
     - leakage recovery (flow's own timing)
     - +10.0
     - \-
     - +11.0
     - \-
     - \-
     - unchanged
     - `leakage-trace-2.1 <2026-12-25-leakage-trace-2.1.rst>`_
   * - compact1, first full pass of the compact part
     - 1be45a4
     - sign-off: all but record (no rows yet)
     - +12.1
     - 0
     - +9.9
     - 0
     - 0
     - 6,301.5 (56.01%)
     - `compact-part <2026-12-25-compact-part.rst>`_
   * - compact2, SRAM gate targets 158 and 150 ps
     - e2d6198
     - sign-off parasitics and slack only
     - +13.3
     - 0
     - +10.0
     - 0
     - 0
     - (55.92%)
     - `compact-part <2026-12-25-compact-part.rst>`_
   * - compact3, compact2 with the recovery retry
     - e2d6198 and ``RECOVER_RETRY``
     - leakage recovery (flow's own timing)
     - +10.0 (flow)
     - \-
     - +11.1 (flow)
     - 0
     - 0
     - (55.92%)
     - `compact-part <2026-12-25-compact-part.rst>`_
   * - compact4, repair 15 ps above the margin, recovery retry
     - eaaedc5
     - SIGNOFF PASS (``--record``)
     - +14.1
     - 0
     - +9.7
     - 0
     - 0
     - 6,292.1 (55.94%)
     - `compact-part <2026-12-25-compact-part.rst>`_
   * - metal-eco drill on the compact part (run compact4)
     - 2bf26c9
     - SIGNOFF PASS with ``signoff/tsu_compact_eco.toml`` (``--record``)
     - +14.1
     - 0
     - +9.7
     - 0
     - 0
     - 6,292.1 (55.94%)
     - `metal-eco-drill-compact <2026-12-25-metal-eco-drill-compact.rst>`_
   * - release-2.2, main part
     - 2bf26c9
     - make signoff from a clean clone, 30 of 30 steps; SIGNOFF PASS, also
       with ``--release``
     - +14.4
     - 0
     - +7.5
     - 0
     - 0
     - 6,790.1 (55.93%)
     - `release-2.2 <2026-12-25-release-2.2.rst>`_
   * - release-2.2, compact part
     - 2bf26c9
     - make signoff PART=compact from the same clone, 29 of 30 steps
       (hand-off failed, passed again at fca8578); SIGNOFF PASS, also with
       ``--release``
     - +14.1
     - 0
     - +9.7
     - 0
     - 0
     - 6,292.1 (55.94%)
     - `release-2.2 <2026-12-25-release-2.2.rst>`_
   * - rebuild-2.2, main part
     - 4ff1e8a
     - make signoff from one clean clone, 30 of 30 steps; SIGNOFF PASS;
       layer digest 44 of 44 equal to release 2.2's
     - +14.4
     - 0
     - +7.5
     - 0
     - 0
     - 6,790.1 (55.93%)
     - `rebuild-2.2 <2026-12-25-rebuild-2.2.rst>`_
   * - rebuild-2.2, compact part
     - 4ff1e8a
     - make signoff PART=compact from the same clone, 30 of 30 steps;
       SIGNOFF PASS; layer digest 44 of 44 equal to release 2.2's
     - +14.1
     - 0
     - +9.7
     - 0
     - 0
     - 6,292.1 (55.94%)
     - `rebuild-2.2 <2026-12-25-rebuild-2.2.rst>`_
   * - stamp-shift, compact part
     - 4ff1e8a
     - copy of rebuild-2.2's compact stages, one shift budget changed:
       recovery and the final stage ran again, final DEF unchanged
     -
     -
     -
     -
     -
     -
     - `rebuild-2.2 <2026-12-25-rebuild-2.2.rst>`_
