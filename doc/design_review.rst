Bamako-TSU design review
========================

The plan was reviewed against the requirements alone, by working concrete
cases through it. A second set of cases came from a later reading of the plan
(S1 and S2). Each of those findings was fixed in the plan before the RTL was
written. The spare cells and the metal-only ECO stage of release 1.2 were
reviewed the same way (S3 to S9), and S10 and S11 came from the hand-off
check and from building the ECO stage. The empty-box cull of release 1.3,
made as a metal-only ECO on release 1.2, was read against the requirements,
the plan, the view pipe and emitter RTL and the ECO stage (E1 to E5). The
plan's section on release 2.0, the 1.25 GHz grade, was read against the
requirements, the plan and release 1.3's records (G1 to G3). What landed at
release 2.0's RTL freeze (plan, run records, sign-off excerpt, README, layout
picture) was read once more, without running a flow (H1 to H4), and what
landed for its release together with one ``make signoff`` from a clean clone
(H5). A first plan for release 2.1, an area recovery of release 2.0 to the
grade's 14,000 um2 budget, was read against the requirements, that plan and
the specification (A1 to A5), and it was not started. The plan of the power
recovery that replaced it was read against the requirements, the plan, the
specification, the vertex buffer and select RTL, the power split of release
2.0 and the SRAM's Liberty view (P1 to P3). Release 2.1 was read as
released, with one ``make signoff`` from a clean clone (K1 to K3), and the
plan of the compact part of release 2.2 against the requirements, the plan,
the specification, the emitter's RTL, the design description, the sign-off
configurations, the Makefile and the floorplan script (C1 to C5). The last column names the
testbench run (``+test=NAME`` of the top-level testbench) or the
flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Primitive (3, 9, 42) and a vertex on slot 42 accepted on the same
       edge: the vertex was written before the v2 read, so the primitive saw
       a younger record. On slot 3 the write met the v0 read on one address
       and edge.
     - serious
     - Accept order decides and a vertex on the primitive's edge is younger.
       Every vertex is written on the third edge after its accept, and the
       select forwards the two vertices accepted just before the primitive
       from the write pipeline. The SRAM model fails a same-address read and
       write on one edge.
     - ``hazards``: a vertex on each of the three slots at offsets -2 to +2,
       repeated with back-pressure on each read edge
   * - R2
     - A registered ``vtx_ready`` that compares slots stalls a vertex
       whenever a read is pending, capping strips of 8 at 8/9 of a record per
       cycle.
     - serious
     - Neither ready output compares slots. ``vtx_ready`` depends only on
       the freeze and the reset.
     - ``workload``: ``FIGURE view_records_per_cycle`` at least 1.0
   * - R3
     - The freeze closes the stage clocks between a primitive's two reads
       while the SRAM clock keeps running, so v0 captures the record of
       slot 12. A vertex accepted during the freeze loses its write.
     - serious
     - One freeze group holds the vertex port and its write pipeline, the
       primitive port, all SRAM clocks, the select, the shared stage and the
       view pipe. Both ready flops load 0 from the freeze's next state.
     - ``backpressure``: ``rast_ready`` dropped at every offset from a
       primitive's accept for 1 to 20 cycles, with vertices for its slots
   * - R4
     - The core copies on a synchronized request that is still high while a
       ring reset has already cleared the shadow set, loading defaults or a
       mix.
     - serious
     - A ring reset drops the request on its first edge and clears the sets
       two ring cycles later. The core copies only while its synchronized
       request is high and abandons a commit whose request falls.
     - ``resets``: a ring reset at every core-cycle offset of a commit,
       active set checked to be exactly old or new
   * - R5
     - A core reset reloads from a partly written shadow set, or a ring write
       tears a register on the copy edge.
     - serious
     - A committed set, written only by a commit, answers the reload by the
       same handshake. Shadow writes are refused while it runs.
     - ``resets``: partly written set, core reset, records checked against
       the last committed set; ``ring``: writes at every offset of a reload
   * - R6
     - An output queue counted in stereo pairs holds 8 records (3,072 flops,
       about 1,300 um2) where three or four are enough.
     - serious
     - ``OUT_QUEUE_DEPTH`` counts view records (2 to 5). The emitter
       bypasses the queue into the output register, so every depth sustains
       one record per cycle.
     - ``workload`` at the chosen depth; ``backpressure`` and ``workload`` at
       depths 2 and 5 outside sign-off; synthesis area in runs/
   * - R7
     - A ring reset alone clears ``ring_out_valid`` in mid-cycle, and the
       next node captures a metastable valid.
     - moderate
     - Each domain takes its reset through a synchronizer and resets its
       logic synchronously, so port outputs change only on clock edges.
     - ``resets``: resets at random sub-cycle offsets, with an assertion
       that every output changes only at its clock's rising edge
   * - R8
     - A commit reaches the core while primitives of the old draw are still
       queued upstream, and they are set up with the new cull mode.
     - moderate
     - Primitives accepted after the copy use the new set. STATUS has commit
       done, and the integration notes give the software rule.
     - ``ring``: a cull-mode commit between two draws
   * - R9
     - 7,500 um2 of cells at 56% and an aspect of 1.2 needs about
       113 x 136 um, so a first outline of 110 x 135 um held only the low end
       of the estimate.
     - moderate
     - The outline is derived from the routed cell area. Release 1.0 fixed
       it at RTL freeze from the first full pass and routed at 54.3% once the
       SRAM clock branch had removed most hold buffers. Release 1.1 derives
       it from release 1.0's routed layout (plan, section Floorplan).
     - floorplan check in CI; routed utilization script (run outline4:
       55.99%)
   * - S1
     - A COMMIT written while a reload is pending is accepted, copies a new
       shadow set into the committed set, and is reported done when the
       reload's handshake ends, although the core holds the old set.
     - serious
     - COMMIT writes are refused and counted while busy, like shadow writes,
       and busy covers both commits and reloads.
     - ``ring``: a COMMIT at every offset of a reload
   * - S2
     - A vertex accepted two edges before a primitive is written on the v0
       read edge and has left the last write stage before the read data are
       captured, so the triangle gets the next vertex's record.
     - serious
     - A fourth write stage keeps each record, slot and valid for one cycle
       after the SRAM write, and the select forwards from it too.
     - ``hazards``: vertices on consecutive edges at every offset
   * - S3
     - Release 1.2's spare flops sit on the ungated clock. Their 32 clock
       pins and the tree buffers that serve only them switch every cycle:
       about 87 uW at TT and 1 GHz by a timer estimate (run cand2), against 0.14 uW of
       spare leakage, and the plan's budget left it out.
     - serious
     - The budget states the cost measured by sign-off. The flops stay on
       the tree, since a metal change cannot give a flop a clock buffer. A
       clock gate with its enable tied low was not tried.
     - sign-off power check, per-instance power of the release run
       (runs/2026-12-23-release-1.2.rst)
   * - S4
     - The sizing case needs the gates of four clusters 22.9 x 30.2 um apart.
       From the view pipe's cull flops the fourth-nearest cluster is 37.4 um
       away, and the compare tree crosses clusters at least three times,
       roughly +100 ps at SS with RVT gates, while the committed 34 um bounds
       only the nearest spare.
     - moderate
     - The plan states the spread and its delay, and the spare gates are LVT
       (NAND2x1 at 6.5 fF: 46.4 against 57.9 ps at SS) for 0.5 uW more
       leakage. No sizing-case change has been routed yet.
     - spare report (reach by unit and kind), plan section Spare cells
   * - S5
     - As written (12 NOR2 and 12 XNOR2 for each compare), two compares need
       24 XNOR2 and 24 NOR2 of one polarity, and four clusters hold 12 and
       24.
     - minor
     - The second compare takes the other polarity; the plan gives the split
       and which types are used up.
     - plan section Spare cells, cluster counts in the spare report
   * - S6
     - An extra flop on the ungated clock needs a hold select and an
       inverter for its QN besides its reset gate, and four flops span two
       clusters.
     - minor
     - The class table counts three gates for each flop.
     - plan section Spare cells
   * - S7
     - The budget gave 592 gates (the clusters hold 560 gates and buffers),
       a farthest point of 31.1 um (31.35 um with the cluster rows as
       placed), and a one-point rise of RVT (0.49 point).
     - minor
     - Figures corrected from the layout.
     - spare report on the release layout
   * - S8
     - Each hop into or out of a spare flop runs between the ungated tree
       and a gated branch: 21 hold buffers (1.65 um2) on such hops in run
       cand2, and hops
       out of spare flops up to 36.6 um, while the spare report gave only
       the hops into them.
     - minor
     - The plan counts the hold buffers as a cost of the pool. The report
       still gives only the longest hop into a spare flop.
     - spare report; hold buffers in the run record
   * - S9
     - The spare flops were not dont_touch between insertion and the clock
       tree, so the placement stage's repair could have resized one.
     - minor
     - They are held in every stage but the stitching and the tree build.
     - spare report, comparison with the insertion stage
   * - S10
     - Stitched straight to its chain's first flop, ``scan_in[8]`` drove
       about 100 um of wire, which the timing model lumps into the pin: a
       top read 7.6 ps more hold at SS than the layout (hand-off check, run
       cand2).
     - moderate
     - Each scan input has a buffer at its pin.
     - hand-off check, model timed as a top (release run)
   * - S11
     - A metal-only change of 32 nets, routed on the finished database,
       moved one neighbouring net (release 1.1 layout).
     - serious
     - The ECO stage holds every other net's wires as special wiring during
       the route, and compares every net with the base.
     - the stage's DEF comparison and its self-test, sign-off's frozen check
       on the drill (runs/2026-12-23-metal-eco-drill.rst)
   * - E1
     - Once empty boxes are culled, the ring and reset cases that tell the
       old configuration set from the new one by the records sent lose that
       power wherever their random viewports miss the test triangle: 121 of
       the 146 such cases of release 1.2 send no record under either set,
       and a comparison of the vectors alone would still pass.
     - serious
     - None of release 1.2's cases is replaced. Each configuration case is
       repeated after the last section with a triangle inside both sets'
       clip rectangles. The generator fails if a repeat does not tell the
       sets apart, the vector comparison fails a case that lost its power
       unless its repeat has it, and the bench fails a fork whose two
       alternatives expect the same records.
     - ``make eco-vectors`` at release 1.3's commit (vector comparison, 146
       cases, and its bad input that no longer tells the sets apart); the
       copy's bench. Since release 2.0 the cases are in the tree's locked
       vectors, and the bench's fork check still applies
   * - E2
     - The box is formed in logic in stage 8 and registered only in the
       output register P. A compare on P's box registers can act only on the
       emitter's push, which reaches the freeze, the queue's clock gate
       enables, the pointers and the ready outputs at the west edge.
     - serious
     - Both placements were measured on release 1.2's layout with its
       sign-off parasitics: the stage-8 box nets have 22.1 ps of setup
       slack at SS, too little for a 12-bit compare, and the path through
       ``rec_culled`` into the push 362.5 ps. The compare sits on P's box
       registers and gates the push (plan, section Empty-box cull). The 17
       endpoints that the push reaches are listed there.
     - the change's slack at SS and hold at FF on the ECO layout, beside
       the block's worst (runs/2026-12-23-release-1.3.rst)
   * - E3
     - Editing ``rtl/``, the testbenches and the vectors in place would make
       ``make`` build a new design instead of release 1.2's base, break the
       locked testbench, and leave the stage's equivalence comparing the
       ECO netlist with the old synthesis.
     - serious
     - ``rtl/``, the benches and the vectors stay as released. The RTL,
       model, bench and vector changes are patches in ``eco/``, applied to
       a copy whose resynthesis is the equivalence reference, and the ECO
       has its own sign-off configuration (``signoff/tsu_empty_box.toml``).
     - at release 1.3's commit, CI applied the patches and ran the copy's
       model self-tests, bench, coverage and mutants, and ``make signoff``
       built the base from the tree and the ECO on it. Release 2.0 is an
       all-layer revision with the change in ``rtl/``, and ``eco/`` is gone
   * - E4
     - The spare report fails any spare off its ties, and its 34 um reach
       bar is a figure for the unused pool. The change uses 99 spares, and
       no long new net may get a diode, since no cell can be added.
     - moderate
     - The spare report reads the change file, reports its spares as used
       and still fails any other spare off its ties, and gives the free
       pool's reach per kind. The derivation places for timing first and
       then gives back what it can to the reach bar. Where the free reach
       passes the bar, the plan says by how much and which class no longer
       fits (section Empty-box cull). Antenna violations would be fixed by
       layer changes on the new nets; the route left none.
     - the spare report and its bad inputs on the ECO layout; the stage's
       antenna count
   * - E5
     - No GDS of release 1.2 was kept. Two rebuilds that agree show that the
       flow repeats, not that it matches the release, and a digest of the
       layers below M1 alone would not show that an unchanged metal mask of
       1.2 can be paired with the new ones.
     - serious
     - The reference is a rebuild of release 1.2 from the tree, whose
       sign-off figures equal the release record, and two rebuilds in
       separate build folders are equal on every layer. A digest of every
       layer of it is committed (``runs/digests``). The masks changed are
       listed from the XOR against it on every layer, and each release from
       1.3 on commits a digest of every layer of its GDS.
     - ``make gds-digest`` on the rebuilt base (every layer) and the
       ECO checks' digest below M1, with ``make gds-digest-faults``; the
       stage's wiring comparison
   * - G1
     - At 0.8 ns with the 500 ps budgets kept, ``rast_ready`` to the output
       register's gate enable and the output register to ``rast_data`` each
       lose 200 ps, from +61 and +138 ps on release 1.3's layout to -139 and
       -62 ps. Skew cannot help, since both hang on the same gate: most of
       their sum is the insertion under one ICGx1 that clocks about 390 flops
       along the east edge, and the wire from ``rast_ready`` at the edge's
       north end.
     - serious
     - The output register is split over nine leaf gates with one enable,
       each beside its flops, and ``rast_ready`` and ``rast_valid`` move to
       the middle of the east edge. The plan gives both paths term by term
       at 0.8 ns (section Rasterizer link). The budgets stay at 500 ps.
     - setup slack of ``rast_ready`` to every gate enable and of the output
       register to every ``rast_*`` output at SS, at placement and in
       sign-off, each term listed (run records of release 2.0); the CI
       floorplan check of the two pins
   * - G2
     - A registered freeze that gains a second register, or a registered
       push, makes two pushes certain when the freeze is decided. At depth 2
       the threshold then reads 1 + 2 > 2, a full stream freezes on edges 1,
       5, 9 and so on, and the workload measures 0.75 records per cycle.
     - serious
     - The freeze stays one register after its decision. Its flop is copied
       beside each group of gates, every copy loaded from the same next
       state (plan, section Freeze).
     - ``workload`` at depths 2 and 5 (``tests/run_depths.sh``), 1.0 record
       per cycle at both; the clock gating testbench, every freeze-group gate
       closing on the same edge; the mutant of a freeze copy loaded from
       another state
   * - G3
     - After a core reset the core waited 63 ``clk`` cycles before the
       reload copy, 63 ns at 1.0 ns. At 0.8 ns that is 50.4 ns, and a ring
       reset starting 35 ns after the core reset ends lets the core copy the
       old committed set before the ring node clears it.
     - minor
     - Every count of core cycles that guards an asynchronous relation is
       derived again in time. The hold-off is 80 cycles (64 ns), which
       covers a ring reset starting up to 40 ns after the core reset plus
       the 22.4 ns it takes to drop the request at the core. The reset
       lengths, given in cycles of the clock they clear, need no change.
     - ``reload_window_tb`` at 0.8 ns, with ring resets starting -10 to
       40 ns after the core reset ends (35 and 40 ns among them), each at
       the worst ring phase and at a random one, all delivering the
       defaults. On the 63-cycle copy the 39 and 40 ns cases fail on every
       seed, while 35 ns still delivers the defaults: the simulated RTL drops
       the request faster than the 22.4 ns bound, so that copy lets the old
       set through only from about 37 ns, where the bound alone predicts 28
   * - H1
     - Leakage recovery gives the rasterizer link's margin away. After the
       clock tree the link keeps +31.3 ps (``rast_ready`` to the gate
       enables) and +51.4 ps (output register to ``rast_data``) at SS, but
       on the final layout, with the enable's OR3 and the output flops on
       slower cells, only +3.6 and +10.1 ps by the router's estimate. The
       rasterizer's 500 ps is itself an estimate of a block farther away.
     - serious
     - Recovery leaves the link's cells at the flavour that timing repair
       gave them: the cone from ``rast_ready`` to the nine gate enables,
       the output flops, their inverters and port buffers (1,158 cells).
       The leakage report gives their TT leakage.
     - ``scripts/rast_link.py`` with sign-off's SS parasitics and a least
       slack of 20 ps in ``make signoff``, every term listed; it failed on
       run pass5's layout and passes on run h1's (runs of 2026-12-24)
   * - H2
     - Release 2.0 has a new netlist, spare mix and outline, but the
       metal-only ECO stage last ran on release 1.2's layout and no digest
       of 2.0's layers exists. A change after release would have no base to
       compare with and no evidence that the stage works on this layout.
     - minor
     - The release commits a digest of every layer of its GDS, and the
       stage is drilled once on the 2.0 layout with a change taken from its
       own paths, through the stage's checks and bad inputs, to sign-off.
     - ``make gds-digest`` and ``make gds-digest-faults`` in ``make
       signoff``; the drill's record with the change, masks, XOR and the
       sign-off verdict of the drilled layout
   * - H3
     - The workload at TT takes 70.0 mW against release 1.3's 52.6 mW with
       no breakdown, so a later power recovery has no place to start.
     - minor
     - The power of both releases on the same workload, from the sign-off
       command's power analysis, split into clock network, registers,
       combinational logic and SRAMs (estimates), with energy per view
       record and the share of register bits that the clock gates hold.
     - ``make power-groups`` and its bad inputs in ``make signoff``; the
       record of the power by group for runs of both releases
   * - H4
     - The frozen outline gives a die of 14,793 um2 at 56% against the
       grade's planning budget of 14,000 um2, from 2,037 new scan flops.
       Three attempts (synthesis effort, cheaper operator cuts, queue
       depth) did not bring it within.
     - minor
     - The outline frozen at RTL freeze is the grade's die-area goal, as
       for the 1.0 GHz part. The miss of the budget, its cause and the
       attempts stay among the README's weaknesses.
     - the sign-off goal ``die_area_um2`` at most 14,795 um2 in the release
       run
   * - H5
     - The Makefile gave a variable and a build folder the equivalence
       checker's own name, so a change of checker would touch the
       Makefile.
     - minor
     - The Makefile speaks of equivalence (``EQUIVALENCE_RUN``,
       ``build/equivalence-eco``), and the tool's name stays in tools/.
     - ``tools/check_names.sh`` in CI, which fails where a tracked file
       outside tools/ names one of the team's four tools (it fails on
       release 2.0's Makefile), and its bad inputs in
       ``tools/check_names_faults.sh``
   * - A1
     - With ``rast_ready`` low and the right view of T1 to T6 culled, the
       five queue entries hold L2 to L6 of five triangles. A store of the
       shared fields sized for three triangles is overrun at the fourth,
       and L2 leaves with T5's primitive ID, y, z and 1/w. Five triangle
       slots and five view slots are today's 1,920 flops.
     - serious
     - Rejected: at a queue depth of 5 the shared fields save nothing.
     - not built
   * - A2
     - Without P's bypass every record waits one edge in the queue. At
       depth 2 with the rasterizer always ready the freeze rises every
       fourth edge (1 + 1 + 1 > 2), 3 records in 4 edges. Counting pops
       would put ``rast_ready`` on the freeze path.
     - serious
     - Rejected: P stays. Loading the output register from the last stage
       when the queue is empty would need a path to the east edge that
       does not close at 0.8 ns.
     - not built
   * - A3
     - A vertex written on edge a+2 on the slot that v2 reads collides with
       that read on edge p+2 and is in no forwarding stage. Without stage 4,
       a vertex accepted on edge p-2 exists only in stage 4 when v0 is read.
       The only saving is the four reserved bits, 16 flops.
     - serious
     - Rejected: the write stays on edge a+3 and is held one more edge.
     - not built
   * - A4
     - The x delay line loses no bit (P needs all 60), and moving x with its
       offset into the triangle queue costs 840 flops against 780. The
       candidates give 264 flops (97 um2) without P, or 648 flops (238 um2)
       with A2 solved, against the 437 um2 that the budget needs.
     - serious
     - Rejected: the area recovery was not started, and the 14,000 um2
       miss stays among release 2.0's weaknesses (H4). The queue depth
       stays at 5, the requirements' sizing parameter.
     - not built
   * - A5
     - Removing upsizing down to the flow's 10 ps setup margin is the trade
       that leakage recovery made on run pass5, whose final layout read
       +10.6 and +18.9 ps on the rasterizer link.
     - minor
     - Every step that resizes or swaps cells leaves the link's 1,158 cells
       alone (as for H1), and the link check runs after the last such step.
     - ``scripts/rast_link.py`` on the final layout with sign-off's SS
       parasitics and a least slack of 20 ps (step rast-link-final of
       ``make signoff``), in the release run of 2.1
   * - P1
     - In release 2.0 the SRAM clock passes the root buffer (42 ps), the
       shared ``ICGx4`` (128 ps) and a ``BUFx16f`` per SRAM, and reaches the
       pins at 196 ps at SS and 105 ps at FF. A port gate in series adds
       about 73 ps at SS and 35 ps at FF, so input hold at FF falls from
       53.5 ps to about 18 ps, under the 38 ps margin, and hold repair loads
       up to 320 SRAM inputs. The clock step also stops, since it expects one
       gated net.
     - serious
     - The eight port gates replace the shared gate and the buffers, so each
       pin keeps one gate level below the tap. The enables come from the
       schedule's registers. The read and write clock windows are derived
       apart at SS and FF, and the SRAM clock check reports both clocks and
       input hold at both corners, and fails on a hold buffer in an SRAM
       input cone.
     - ``make sram-clocks`` and its bad inputs (``make
       sram-clocks-faults``) on run port1 and in the release run
   * - P2
     - The gating testbench runs in sign-off. Each port gate would end its
       window with "clock gate ... has no rule", and with the shared gate
       gone its control rule finds no enable. The memory-idle fault patches
       that gate's enable line and no longer applies.
     - minor
     - A rule for every port gate (copy A's reads at primitive delays 1 and
       2, copy B's at delay 1, writes at vertex delay 3). The memory-idle
       fault now opens the write gates on every advance, the unruled fault
       puts a gate in series with copy B's port gates, and a third gives
       copy B's reads copy A's schedule.
     - ``tsu_gate_tb`` in sign-off, and the gate rule faults of ``make
       own-mutants`` in CI
   * - P3
     - The x delay line holds 12 stages of 60 bits (720 bits, 1.56 mW). A
       store of twelve entries with two selects, a pointer and twelve gates
       comes to about 110 um2 of routed cells, most of what the outline
       leaves below 57%.
     - minor
     - Twelve entries (``view_stage.x_store``), taken under the rule that
       the routed design stays at most 57% with the store's cells and hold
       buffers counted and that its measured saving net of the selects is
       positive: 56.16% and 1.60 mW on release 2.0's layout (run xline2),
       56.14% and 1.25 mW with the port gates (runs port1 and s2, full).
     - The plan's power section, ``scripts/store_parts.py`` and
       ``make utilization`` on runs xline2 and full, and the clock gating
       testbench's entry gate rules in sign-off
   * - K1
     - ``make worst-paths`` fails on every build of release 2.1: its
       one-corner timer session takes another port budget reference
       register than sign-off (``shared_stage.queue[3].stored[162]`` against
       ``vertex_select.set_v0[108]`` for ``clk`` at SS), so ``vtx_valid``'s
       hold at SS reads 19.940 ps against 18.916 ps, over the script's 1 ps
       limit, and ``make signoff`` exits with an error.
     - serious
     - The path report takes each clock's reference register for its mode
       and corner from the constraints that the sign-off run read
       (``timing/MODE/CORNER/effective.sdc``) and fails where that file or
       line is missing or unread. The 1 ps limit stays. On release 2.1 every
       worst slack then agrees within 0.001 ps.
     - ``make worst-paths`` and its 14 bad inputs (``make
       worst-paths-faults``) in the release runs of both parts
   * - K2
     - Release 2.1's standard cells leak 21.0 uW at TT after recovery
       against release 2.0's 15.0 uW, with 20.1% LVT and 3.0% SLVT left
       against 18.5% and 1.3%, and nothing says which cells stay fast.
     - minor
     - Traced (run record leakage-trace-2.1): setup at SS holds 15.6 of the
       17.5 uW that the LVT and SLVT cells leak, mostly in the arithmetic.
       Release 2.0's repair after routing started from -0.4 ps and resized
       6,612 cells to reach +21.5 ps, while 2.1's started from +4.0 ps and
       stopped at +11.3 ps, so 2.1 entered recovery with 546 endpoints under
       60 ps against 49. The compact part's repair after the tree and after
       routing aims 15 ps above the margin, and recovery retries both
       flavour steps once (``RECOVER_RETRY``). The main part's layout stays
       release 2.1's, and the fix is listed for its next layout built anew.
     - the trace's tables (``scripts/leakage_trace.py``), and runs compact3
       and compact4 (19.1 against 18.2 uW at TT with the same recovery) and
       the compact part's release run beside release 2.1's 21.0 uW
   * - K3
     - The drill's change on release 2.1, the first candidate of ``make
       eco-candidates``, cost its own path 5.8 ps at SS, since the listing
       ranks nets without timing the change.
     - minor
     - The listing makes each candidate's edits in the timer at SS and FF,
       with the changed nets' wires estimated from the placed distances and
       a per-um resistance and capacitance fitted to the layout's own
       parasitics, and proposes only a change predicted to gain with no new
       setup or hold failure. It fails, with a draft of comments only, where
       none gains. On release 2.1 the drill's change comes out at -6.7 ps
       (measured -5.8 ps).
     - ``make eco-candidates`` and its bad inputs in the release runs, and
       the compact part's drill, whose record gives the estimate beside the
       measured slack
   * - C1
     - The read window (183 to 332 ps at SS, 54 to 132 ps at FF), the write
       bounds and the gate targets come from release 2.0's register clock
       arrivals, and the compact tree has about 1,150 fewer sinks. An
       earlier stage-3 branch at FF would take the write data's 6.6 ps of
       spare hold.
     - serious
     - The windows and targets were derived again from the compact part's
       first full pass (run compact1) with the specification's table
       (``scripts/sram_windows.py``) and are settings of each part: read
       146 to 339 ps at SS and 37 to 126 ps at FF, write under 308 and
       114 ps, gate targets 158 and 150 ps. The write data kept 11.8 ps of
       spare hold at FF with no hold buffer, so the launching side needed
       no change.
     - ``make sram-clocks PART=compact`` with the compact windows on runs
       compact1 and compact2 and in the compact part's release run
   * - C2
     - A die goal of 14,000 um2 in the project's own configuration can be
       edited with the outline, and the only locked die bar is the main
       part's 14,795 um2.
     - serious
     - The compact part's die goal stands in the locked
       ``tsu-compact.limits.toml``, which every configuration of the compact
       part includes beside the level's limits.
     - the lock and goals checks of ``signoff run
       signoff/tsu-compact.toml`` in the workspace
   * - C3
     - The metal-only ECO configuration names the main part's description
       and base, and the digest check release 2.1's digest, so a correct
       change on the compact part would fail equivalence and every layer.
     - serious
     - ``signoff/tsu_compact_eco.toml`` with the compact description, its
       base in ``build/tsu_compact`` and both limits files; the Makefile's
       ECO configuration and layer digest are settings of each part, and the
       release commits a digest of every layer of the compact GDS.
     - the compact part's drill to SIGNOFF PASS with the stage's bad
       inputs, and ``make gds-digest-faults PART=compact``
   * - C4
     - The floorplan places the ring, clock, reset and scan pins only from
       release 2.0's pin file, whose ring pins stand at y = 133.07 um, above
       a die of about 129 um, so the first compact floorplan stops, and CI
       names the main part's pin file and folder.
     - minor
     - ``scripts/frozen_pins.py derive`` moves release 2.0's pins to another
       outline by the floorplan's rules (it gives the main part's file back
       line for line), and wrote the compact pin file before the first
       compact floorplan, which placed all 692 pins as derived. The pin
       file, the floorplan check's settings and the CI steps are settings of
       each part, and ``make frozen-pins`` fails a part's layout against the
       other part's file.
     - ``make frozen-pins`` in both parts' release runs, and CI's
       floorplan and frozen-pin steps for both parts
   * - C5
     - Sign-off takes the depth from the description, synthesis and the X
       check from make's ``OUT_QUEUE_DEPTH`` (default 5) and the depth runs
       from a rewritten literal, so a compact build that names its folder
       but not its depth synthesizes depth 5 and the X check passes on the
       wrong design.
     - minor
     - The depth is the define ``TSU_OUT_QUEUE_DEPTH`` of each part's
       description, the RTL's default has no fallback, and every script
       reads it from there (``scripts/design_depth.py``). The synthesis step
       and the netlist X check fail on a netlist of another depth.
     - ``tests/cases/design_depth_faults.py`` in CI (a depth-5 netlist in
       the compact build refused, 11 of 11 as expected), and a compact build
       started without naming the depth giving a depth-2 netlist

