Violation classes and their causes (run sram-branch)
=====================================================

This record takes the layout of run sram-branch (commit bef0d3c, the SRAM
clock branch) class by class: what the flow's repair stages found and
changed, what sign-off measured, and whether the cause was removed or the
repair is the right answer to it. It was read from the stage logs and
reports in build/tsu (2_floorplan to 6_final) and from the sign-off run
build/signoff/sram-branch, and was traced further in our own timer sessions
on build/tsu/final/tsu.v with sign-off's parasitics and the committed SDC, at
SS and FF. These reproduce sign-off's worst slacks (+27.5 ps setup at SS,
+8.4 ps hold at FF). A timer session on a copy of the saved global-route
database (5_1_grt) gave the flow's own view of the same paths. The flow was
not run again.

Every check of the sign-off run passed except ``record``, whose figures are
still full2's. The three SPEF files of the run (SS, TT, FF) are identical,
since one set of RC rules serves every corner.

============== =================================== ============================== ===================================
class          repairs in the flow                 sign-off (sram-branch)         cause, and is the repair the fix
============== =================================== ============================== ===================================
setup          15,375 cells resized (12,453 Vt     +27.5 ps at SS                 long arithmetic paths, sizing and
               swaps), 203 buffers in, 291 out,                                   Vt are the right fix
               352 cones rebuilt (clock tree
               stage)
hold           1,115 buffers (589 at the clock     +8.4 ps at FF, +20.8 ps at SS  port budgets, skew between gated
               tree, 526 after global route),                                     branches and the 10 ps margin, and
               181 cells resized                                                  316 buffers without a known cause
slew           9 violations, 27 buffers on 26      worst 173.9 of 320 ps (SS)     nets not named in the log, fixed
               nets (placement)
capacitance    none found                          worst 5.86 of 23.04 fF (SS)    none
fanout         no limit                            not judged (no limit)          not checked
router DRC     2,850 markers in the first pass,    0 violations, 0 shorts         the router's own convergence
               0 after the sixth
DRC deck       none                                0 judged markers, 20,172 stock stock rules, 36 of 143 windows
                                                   markers in 15 rules
placement      legalization 0.2 um mean, 8.8 um    legal, taps within 12.42 um    none needed
               at most
============== =================================== ============================== ===================================

Setup
-----

Before the clock tree the placement estimate, with ideal clocks, stood at
-34.5 ps after global placement and -13.8 ps after ``repair_design`` and
legalization, both times worst on the FP32 multiplier of the x depth
gradient (``view_stage.dzdx_multiply``). With the built tree the clock tree
stage found 90 failing endpoints, worst -33.7 ps at
``view_stage.area_reciprocal.estimate_q[17]``, and closed them to +17.5 ps,
mostly by resizing. Most of the 15,375 resized cells were Vt swaps
(12,453), with 1,909 cells sized up and 1,013 down. After global routing the
estimate read +16.9 ps, the second repair found nothing to mend and its
trial was taken back. Sign-off reads +27.5 ps at SS.

The worst ten setup paths at SS in the func mode are below (sign-off's
slacks, with the delay items from our own session on the same parasitics).
The shift mode's worst setup path is the configuration crossing at +804 ps,
far from these. All figures are in ps. The data column gives the data path
with clock to output and its number of cells, and the clocks column the
launch register's late and the capture register's early clock arrival. CRPR
is what the common part of the tree gives back.

============================ ============================================ ===== ============ ============= ==== ============
start register               end register                                 slack data / cells clocks        CRPR largest cell
============================ ============================================ ===== ============ ============= ==== ============
shared_stage.product1[23]    shared_stage.nx_subtract.total_q[27]         27.5  921 / 29     334.3 / 297.0 29.3 OR2x2 47.7
view_stage.reciprocal_q[2]   view_stage.dzdx_multiply.top_q[23]           31.0  896 / 28     336.1 / 289.7 31.6 AO332x1 64.8
shared_stage.shared_dy2[2]   view_stage.determinant_multiply.product1[25] 32.3  868 / 24     335.7 / 284.7 13.3 FAx1 87.3
view_stage.area_q[16]        view_stage.area_reciprocal.estimate_q[19]    33.0  876 / 28     351.2 / 294.8 13.3 AO222x2 58.7
view_stage.ny_product1_q[24] view_stage.ny_subtract.total_q[25]           33.1  874 / 27     350.1 / 293.2 13.3 OR3x2 54.8
shared_stage.shared_dy1[2]   view_stage.determinant_multiply.product2[36] 33.3  867 / 23     336.9 / 284.6 13.3 FAx1 101.4
view_stage.ny_product1_q[24] view_stage.ny_subtract.total_q[26]           33.4  874 / 29     350.1 / 293.4 13.3 AO332x1 47.7
shared_stage.shared_dy2[2]   view_stage.determinant_multiply.product1[38] 33.7  883 / 25     335.7 / 285.0 13.3 FAx1 87.3
shared_stage.shared_dy2[2]   view_stage.determinant_multiply.product1[31] 33.9  868 / 25     335.7 / 285.3 13.3 FAx1 87.3
vertex_select.set_v1[85]     shared_stage.z_subtract1.total_q[23]         34.2  892 / 27     323.3 / 278.6 13.3 AO33x2 58.0
============================ ============================================ ===== ============ ============= ==== ============

The ten fall into three groups, all of them the arithmetic of the plan
running through most of a cycle (23 to 29 cells, 866 to 921 ps with clock to
output) against 1,000 ps less the 30 ps uncertainty and the setup time:

- The FP32 adders (rows 1, 5, 7 and 10): the nx and ny differences and the
  first z delta, in the alignment and normalize logic.
- The 42-bit determinant (rows 3, 6, 8 and 9), where the LVT full adders of
  the two 21 x 21 products take up to 101 ps each.
- The reciprocal (rows 2 and 4): the seed table and first product, and the
  product of the reciprocal with nx.

The clock costs these paths 8 to 44 ps. The launch and capture registers sit
under different clock gates, so the common part of the tree ends near the
root and only 13.3 ps of the early/late derate spread on about 330 ps of
latency comes back (rows 1 and 2 share more of the tree and get 29 to 32 ps).
The sizing and Vt swaps are the right fix here, and nothing is left failing.
If the block ever needs more setup slack, we would first try to hang each
stage pair of these units under one branch of the tree, so that CRPR returns
more of the spread, and then faster full adders in the determinant.

Hold
----

Hold repair ran twice with a 10 ps margin (``HOLD_SLACK_MARGIN``). At the
clock tree stage it found 441 endpoints to repair, worst -55.8 ps at
``shared_stage.shared_multiply.inf_q/SI``, and added 589 buffers. After
global routing it found 56 endpoints, worst -7.5 ps at
``configuration.cfg[191]/SI``, and added 526 buffers and resized 180 cells.
The final netlist holds 1,115 hold buffers (703 ``BUFx2`` and 412 ``BUFx4``,
93.3 um2), and none is on an SRAM input (``make sram-clocks``, sram-branch).

For each buffer we timed the worst hold path through it at SS and at FF and
took its start, its end, the clock gates above both registers, and the
buffers' share of the path delay. Slack minus that share estimates the path
without its buffers (the load change is ignored). The table gives the stage
that added the buffers, the capture clock's lead over the launch clock at FF
(late against early arrival), and median slacks in ps at the worse corner.

============================= ======= ============ ========== ========= ================
class                         buffers tree / route skew at FF slack now slack unbuffered
============================= ======= ============ ========== ========= ================
link input ports to registers 591     449 / 142    \-          23.1      -33.3
registers to D, other gate    404     45 / 359     20 to 43   41.0      16.7
ring input ports to registers 51      48 / 3       \-          16.0      3.3
registers to SI, same gate    40      33 / 7       27         22.9      8.6
scan_in ports to first SI     16      7 / 9        \-          20.5      -43.3
registers to SI, other gate   13      7 / 6        19         24.9      8.7
============================= ======= ============ ========== ========= ================

By that estimate 620 buffers are needed to pass sign-off at all, 175 only to
keep the flow's 10 ps margin, and 320 sit on paths that would keep 10 ps or
more at both corners without them (316 of these came from the route stage).
The causes, class by class:

- Link input ports (``vtx_data`` 419, ``prim_data`` 149, ``vtx_slot`` 18,
  ``prim_valid`` 4, ``vtx_valid`` 1). The specification's input budget has a
  minimum of 0 ps, counted from the early clock arrival of the reference
  register that the SDC takes from the sign-off command (286.7 ps at SS).
  The port registers (``vertex_port.stage1_*`` and ``primitive_port.first_*``,
  behind their ``gate_control`` gates) capture on their late arrival, about
  337 ps at SS, so each bit needs some 66 ps from the pin to the register
  against 31 ps from the port buffer and wire. SS binds, not FF, because the derate spread
  grows with the latency. Three or four buffers per bit are the right repair
  under that budget. Fewer would need a minimum input delay from the sending
  block's registers, which is a question for chip integration, not a change
  we can make here.
- Registers to D across gated branches. These are transfers with at most one
  mux level: the forwarding from ``vertex_port.stage4_data`` into
  ``vertex_select.middle_v0`` and ``middle_v1`` (gate ``gate_stage4`` to
  ``gate_second``, 196 buffers), ``vertex_select.set_v*`` into the shared
  stage's queue entries (91), and the x delay line of the view pipe
  (``x2_q`` to ``x3_q`` and ``x4_q`` to ``x5_q``, 60). The capture branch
  switches 20 to 43 ps after the launch branch at FF. Of the 359 buffers that
  the route stage put here, 173 also lie on the SRAM read paths into
  ``middle_v0`` (63) and ``middle_v1`` (110), whose worst SS hold without
  them would still be 32.5 ps (estimate, typical-only SRAM view).
- Ring input ports. The same zero minimum budget on ``ring_clk``. Without
  the buffers these would keep about 3 ps, so they are there for the 10 ps
  margin.
- Scan SI paths. A QN drives the next SI directly, so the path is clock to
  output alone. Inside one gate the snake crosses leaf buffers that differ by
  about 27 ps, of which CRPR gives back all but 4 to 8 ps. Eleven of the 13
  crossings between gates are in the ring chain, which the stitcher orders by
  location only, and the other two are at group boundaries of the ``clk``
  chains. Both kinds keep a median of 8.6 ps without buffers, so 47 of these
  53 buffers serve only the 10 ps margin.
- ``scan_in`` ports. Each of the eight ``clk`` chains starts at a port with
  the same zero minimum budget as the links, and its first register captures
  late behind a gate, as the port registers do. One to four buffers per chain
  are the right repair.

The route stage's 526 buffers remain partly unexplained. The repair counted
56 endpoints to repair, yet its buffers lie on the paths of 403 endpoints
(238 of them gated transfers), and 316 of the buffers sit on paths that keep
10 ps or more unbuffered at both corners. Sign-off's extraction and the flow's own
global-route estimate agree on these paths (the flow reads a median of
1.1 ps more slack at FF, -10.4 to +10.1 ps), so the estimate does not explain
them. The layout tool's hold repair also pads ends that already meet the
margin narrowly, unless it is told not to, and that may account for part of
them. We did not test this. The 316 buffers are about 26 um2 (estimate).

The worst ten hold paths at FF follow. Sign-off lists the same ten paths
with the same slacks in the shift mode, so the table holds for both modes.
All figures are in ps. The clocks column gives the launch register's early
and the capture register's late arrival, and the launch register's drive and
Vt follow its clock to output.

==================================== ============================================ ===== =============== ============= ==== =========
start register                       end pin                                      slack clock to output clocks        CRPR hold time
==================================== ============================================ ===== =============== ============= ==== =========
view_stage.area_q[21]                view_stage.ny_product2_q[15]/SI              8.4   25.7 (x4, SL)   162.3 / 188.1 22.0 6.7
shared_stage.nx_subtract.total_q[17] shared_stage.nx_subtract.total_q[18]/SI      9.0   29.1 (x1, SL)   160.1 / 188.2 22.8 7.3
view_stage.reciprocal_q[1]           view_stage.ny7_q[3]/SI                       9.1   25.9 (x4, SL)   152.3 / 180.3 26.5 7.5
view_stage.ny_product2_q[24]         view_stage.ny_product1_q[16]/SI              9.2   30.0 (x1, SL)   160.9 / 189.2 22.0 6.6
view_stage.area_reciprocal.seed_q[0] view_stage.area_reciprocal.estimate_q[16]/SI 9.3   31.8 (x1, SL)   157.8 / 187.0 23.0 8.7
shared_stage.nx_subtract.total_q[15] shared_stage.nx_subtract.nan_q/SI            9.3   28.4 (x1, SL)   159.9 / 188.2 22.8 6.0
shared_stage.shared_dz1[18]          shared_stage.shared_dz1[0]/SI                9.7   25.4 (x4, SL)   154.0 / 178.9 25.0 8.0
vertex_select.set_v0[40]             vertex_select.set_v2[40]/SI                  9.7   32.1 (x1, SL)   150.1 / 176.5 17.9 6.5
view_stage.ny_product1_q[27]         view_stage.x4_q[14]/SI                       9.7   27.9 (x1, SL)   161.6 / 186.9 22.0 7.0
view_stage.ny_product1_q[29]         view_stage.ny_product1_q[30]/SI              9.8   28.5 (x1, SL)   161.6 / 186.8 22.0 7.7
==================================== ============================================ ===== =============== ============= ==== =========

All ten are scan links inside one clock gate's branch (``data_gates[4]``,
``[5]`` and ``[7]`` of the view pipe, the shared stage's ``difference_gate``
and ``stage2_gate``, and ``vertex_select.gate_middle``), with no buffer and
no logic. Every launch register is SLVT, three of them at drive 4. They
belong to the same buses as the setup-critical registers above (``area_q``,
``ny_product1_q``, ``reciprocal_q``, ``nx_subtract.total_q``), which the
setup repair made fast, so their scan links have the shortest clock to
output on the block. After
CRPR the skew is only 4 to 8 ps, and the 8 ps uncertainty and 6 to 9 ps of
hold time make up the rest. The flow's worst hold after global routing was
10.0 ps, on scan links like these, and sign-off reads the worst 1.6 ps lower,
which is what the 10 ps margin is for. Next we would try stitching the chains
again after the clock tree, so that scan neighbours share a leaf buffer and
CRPR returns the whole skew, and ordering the ring chain by gate like the
``clk`` chains (11 buffers). For the route stage's surplus we would make one
trial of the route stage in a scratch build with the padding of met ends
switched off, and compare the buffer count and sign-off hold at both corners.

Slew, capacitance and fanout
----------------------------

The timing-driven global placement added 91.3 um2 (1.7%) of repair. The
placement stage's ``repair_design`` then found 9 slew violations and no
capacitance violations, and inserted 27 buffers on 26 nets. The log does not
name the nets, so the cause of these nine was not traced. It also added 274
cells at the tie cells, which the plan's size table counts as tie cells, one
per load. Sign-off found no pin over its limit in any mode or corner. The
worst slew is 173.9 ps against 320 ps at SS, on the scan link
from ``output_stage.g_entry[3].record[174]`` (a QN that drives 10.5 fF), and
the worst load is 5.86 fF against 23.04 fF on ``_37927_/Y``. Fixed, and
the repair was the right one.

No limit of fanout exists in the Liberty or the SDC, so no stage repaired
fanout and sign-off judged none. The SDC sets no ``set_max_transition`` on
the outputs, so the output pins are held to the Liberty limit only. The
placement estimate put the slowest output edge (``rast_data[9]``) at 193 ps.

Router DRC
----------

Global routing left one gcell edge one track over its adjusted capacity (at
87.2, 94.1 um, 14 nets), with free tracks beyond the adjustment, and no
overflow. The detailed router's markers fell over its passes as follows, and
the route ended clean after the sixth of the 64 passes allowed
(``DRT_ITERATIONS``). The DRC report of the last pass is empty.

====== ========= ============================================
pass   markers   main kinds
====== ========= ============================================
0      2,850     M2 spacing 2,406, shorts 190, cut spacing 76
1      843       M2 spacing 580, shorts 110
2      268       M2 spacing 169, cut spacing 31
3      79        M2 spacing 34, M4 spacing 19, cut spacing 15
4      35        M2 and M4 spacing 11 each, cut spacing 12
repair 1, then 0 M4 spacing 1
====== ========= ============================================

These are the router's working markers and need no fix. At three places the
router did not keep the spacing of a non-default rule and wrote 7 um of wire
as a taper. Sign-off's routing check holds such nets to the LEF's spacing
only, so those three places were not checked against their rule. The DRC
deck found no judged marker. It ran on 36 of the die's 143 windows, and its
20,172 markers fall in 15 rules that stock blocks break too (4,184 of them
V4.M5.AUX.2), which it does not judge.

Placement
---------

Legalization after ``repair_design`` moved cells 0.2 um on average and 8.8 um
at most (6,246 um in all), with the wire length estimate up 2%, and the
improvement pass after it took 4.3% back. Between the global and the
detailed placement 1,790 cells moved more than 2 um, most of them ``INVx1``
(912). The moves beyond 8.8 um, up to 26.7 um (``view_stage.valid[1]``),
came from the improvement pass. At the clock tree stage legalization moved
12.2 um in all, 3.7 um at most, where the SRAM clock gate and its four
buffers were set down at the pins' centre. The hold buffers needed no legalization at either
stage. Sign-off found the placement legal, every cell placed, and every cell
within 12.42 um of a tap (limit 30 um). The placed design stands at 53 to 54%
of the core against a placement density of 0.62, so legalization has room
and no fix is needed.

What followed
-------------

The router's hold repair pads, by default, ends that already meet the margin
narrowly. With that padding switched off in the clock tree, route and ECO
stages (commit 38e3cb6 and 2317073), the same netlist came out of the route
stage with 576 + 31 hold buffers where sram-branch had 589 + 526, and the ECO
stage added 58 more against its extracted 6.3 ps. Run recovered then holds
656 hold buffers in all (56.4 um2) and keeps +10.4 ps of hold at FF at
sign-off, against +8.4 ps in sram-branch. So the surplus was the padding.

Not checked
-----------
- The FF hold figures use the same RC as SS. No extraction with minimum RC
  exists for this run.
- Our own shift-mode sessions time no register behind a clock gate, because
  the timer passes no clock through a gate whose test enable is held at 1 (as
  the integration notes say). The shift-mode figures here are sign-off's.
- The buffers' share of each path is an estimate that ignores the lighter
  load without them, and the paths through SRAM outputs rest on the SRAM's
  typical-only view.
- Fanout has no limit and was not checked. The three tapered non-default
  rule segments and the 107 windows that the DRC deck skipped were not
  checked.
- The nine slew violations at placement were not traced to their nets.
