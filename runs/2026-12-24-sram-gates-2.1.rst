Runs pg198, pg195, v16, v12, pgate and frozen: a cell per SRAM port gate, read and write clock targets, and release 2.0's pins
==========================================================================================================================

Run full (runs/2026-12-24-sram-branch-2.1.rst) left 31 hold buffers on the
write data of the two upper SRAMs, so ``make sram-clocks`` failed. These
runs take release 2.1's frozen RTL (RTL of commit 5f1020f) through the
whole flow in release 2.0's outline at 4 layout threads. They differ only in
how the clock tree script picks the cells of the eight SRAM port gates and
of the branch buffer (plan, section SRAM clock branch). Run pgate is the
layout of commit a214d4f, built in ``build/tsu``; run v12 is the same
configuration built in another folder, and its final DEF is equal to
pgate's byte for byte. None of these runs is released; the release run of
2.1 rebuilds pgate's layout from a clean clone.

Cause
-----

Timed at FF with run full's sign-off parasitics, the write data of
``copy_a_high`` leave ``vertex_port.stage3_data`` through one ``INVx2``.
That gated branch (``vertex_port.gate_stage3``, an ``ICGx1`` below four tree
levels, then two more) switches at 150.4 ps at FF on the early side and
175.5 ps on the late side, and the SRAM's write clock arrives at 121.2 ps
late. With the clock-to-output (39 ps), the inverter (23 ps), the SRAM's
50 ps hold and 8 ps of uncertainty, ``wdata_in[15]`` keeps 40.0 ps, which
is the flow's 48 ps (``SRAM_HOLD_MARGIN`` 38 and ``HOLD_SLACK_MARGIN`` 10,
without the uncertainty) in its own estimate. Bits 28 to 63 of the upper
SRAMs fell short of it and got buffers, the top bits (60 to 63) two each.
Only the root is common to both clocks, so the derates' 25 ps between early
and late stay in the hold check. The lower SRAMs' clocks were 6 to 7 ps
earlier, and their write data kept 45.6 ps without buffers.

Runs
----

Each run's hold buffers in the SRAM input cones were counted on its tree
step's database and again on its final database with the walk of
``scripts/sram_clocks.tcl``, in a one-off timer session that is not part
of the project.

========= =============================== ============= ============= ============= =========
run       gate cells                      read clocks,  write clocks, hold buffers  cone
                                          SS estimate   SS estimate   at the tree   buffers
                                          (ps)          (ps)          step
========= =============================== ============= ============= ============= =========
full      one cell, mean at 205 ps:       200.4-207.7   201.3-208.6   720           31
          LVT ``ICGx4``
pg198     a cell per gate at 198 ps:      197.8-199.4   198.7-201.0   728           5
          LVT ``ICGx5`` below, SLVT
          ``ICGx3`` above
pg195     a cell per gate at 195 ps:      192.2-193.3   193.0-194.4   714           3
          SLVT ``ICGx3`` below, SLVT
          ``ICGx4`` above
v16       read 198, write 170, SLVT       190.0-206.1   168.4-169.7   705           0
          ``BUFx16f`` branch buffer
v12,      read 198, write 170, SLVT       195.2-206.0   168.4-173.3   695           0
pgate     ``BUFx12`` branch buffer
========= =============================== ============= ============= ============= =========

The buffers that stayed were on the top write data bits of both upper
SRAMs: in pg198 one on ``wdata_in[60]`` of each and three behind
``stage3_data[125]`` to ``[127]``, in pg195 one on ``wdata_in[63]`` of each
and one behind ``stage3_data[126]``. The
write clock has no lower bound but the write setup, which has over 400 ps
to spare at SS, so the write gates were given a target of their own below
what the cells reach (170 ps), and the branch buffer went to SLVT so that
the fastest gates come closer to it. The read gates keep 198 ps, since the
read clock's lower edge at SS is the read data's hold. With the ``BUFx16f``
of run v16 one read gate (``copy_a_high``) fell to 190.0 ps in the
estimate, the nearest cell to 198 ps across the 17 ps step between RVT
``ICGx5`` and LVT ``ICGx3``; with the ``BUFx12`` of v12 the lowest read
clock is 195.2 ps. Run v12 was taken.

Run v12's read gates are LVT ``ICGx3`` on the upper SRAMs and RVT ``ICGx5``
on the lower ones, and its write gates SLVT ``ICGx5`` above and SLVT
``ICGx4`` below.

SRAM clocks on run pgate
------------------------

``make sram-clocks`` on run v12's sign-off parasitics (the same DEF),
passed at both corners:

====================================== =================== ===================
figure                                 SS                  FF
====================================== =================== ===================
read clocks                            186.7 to 197.6 ps   116.6 to 120.8 ps
                                       (window 183 to 332) (window 54 to 132)
write clocks                           160.4 to 164.7 ps   104.3 to 110.7 ps
                                       (bound 331)         (bound 129)
read data into the select registers    hold +33.2 ps       hold +117.5 ps
                                       (0 left out)        (41 left out)
read address and enable, hold          +204.5 ps           +58.6 ps (38)
write data, address and enable, hold   +196.4 ps           +47.7 ps (38)
hold buffers in the SRAM input cones   0                   0
hold buffers in all                    849 (65.7 um2)      849
====================================== =================== ===================

Against run full, the write inputs' hold at FF rose from 40.0 to 47.7 ps
without a buffer, and the read data's hold at SS fell from 40.8 to 33.2 ps.
The lowest read clock at SS (``copy_b_high``, 186.7 ps) stands 3.7 ps above
the window's lower edge of 183 ps, which the plan derived from release
2.0's read registers. Each macro's write clock leads its read clock by 23
to 36 ps at SS and 7 to 15 ps at FF. The view has no timing between its two
ports, and the RTL drops a read of the address written on the same edge.

Sign-off of run pgate
---------------------

``signoff run signoff/tsu.toml -j 12 --record --out build/signoff/full``
(commit a214d4f's layout) gave SIGNOFF PASS with 28 checks and wrote its
figures to runs/signoff.csv; run v12's sign-off passed the same 28 checks
and failed only its record check, which has no row for its name. Setup at
SS +14.2 ps (func, ``vertex_select.set_v1[0]`` to ``view_stage.right_x[21]``),
+578.5 ps (shift); TT +111.9 ps; FF +145.3 ps. Hold at FF +9.6 ps
(``scan_in[4]``), at SS +21.7 ps. Drop 1.39% (VDD) and 1.26% (VSS), with
the SRAMs at 3.75 mW (estimate). Workload power at TT 58.74 mW (estimate;
goal at most 62.0). Cell area 6,809.4 um2, wire 268,054 um. Router, routing
and DRC violations 0.

Pins moved, and frozen again
----------------------------

Before run pgate was released, ``scripts/pin_map.py`` on its final DEF was
compared with the pin table of the integration notes, which is release
2.0's. The vertex, primitive and rasterizer pins, which the floorplan
places by rule, were equal. The ring pins (north) and ``clk``, ``rst_n``
and the scan pins (south), which the pin placer places where the netlist
draws them, were not: 108 of 692 signal pins had moved with 2.1's netlist,
``clk`` by 0.48 um and ``ring_clk`` by 9 um, so runs full and pgate broke
the outline's promise that the pins stay as in 2.0. Their sign-off could
not see it, since it has no frozen table against 2.0.

``scripts/frozen_pins.py write`` took every signal pin from the floorplan of
commit b4ba70a, made in a clean worktree (``flow/frozen_pins.txt``, 692
pins), and the floorplan now places the ring, clock, reset and scan pins
from it and fails unless every signal pin stands as there. The new
floorplan's PINS section equals b4ba70a's floorplan's except that its pins
are FIXED rather than PLACED, and its rows, SRAM places and supply wiring
are equal too. ``make frozen-pins`` failed on run pgate's final DEF (108
pins) and passes on run frozen's, and its self-test catches a pin moved by
1 nm, one on another layer, one missing and one extra.

With the pins back, the nearest-cell rule put ``copy_a_low``'s read gate at
LVT ``ICGx3``, 190.1 ps in the estimate, which run v12's offset (7.7 to 8.5
ps) puts at about 182 ps in sign-off, under the read window's 183 ps. A read
gate now takes the fastest cell at or above 195 ps, and run frozen got v12's
cells again (read 195.4 to 206.2 ps and write 168.8 to 173.6 ps in the
estimate).

Run frozen
----------

Run frozen is the layout of commit d22250a (``build/tsu``).

=================================== ======================= =======================
figure                              pgate                   frozen
=================================== ======================= =======================
signal pins as in release 2.0       584 of 692              692 of 692
hold buffers at the tree step       695                     636
hold buffers in SRAM input cones    0                       0
read clocks, SS / FF                186.7-197.6 /           189.3-199.2 /
                                    116.6-120.8 ps          118.5-121.5 ps
write clocks, SS / FF               160.4-164.7 /           161.8-166.2 /
                                    104.3-110.7 ps          105.1-111.6 ps
read data hold, SS                  +33.2 ps                +43.1 ps
write inputs' hold, FF              +47.7 ps                +44.6 ps
sign-off                            SIGNOFF PASS, 28        SIGNOFF PASS, 28
                                    checks                  checks (``--record``)
setup at SS (func)                  +14.2 ps                +14.4 ps
hold at FF                          +9.6 ps                 +7.5 ps
workload power at TT (estimate)     58.74 mW                58.49 mW
cell area (sign-off)                6,809.4 um2             6,790.1 um2
utilization (make utilization)      56.07%                  55.93%
=================================== ======================= =======================

``make sram-clocks`` passed at both corners on run frozen with sign-off's
parasitics. The layer digest of release 2.1 (runs/digests) is run
frozen's GDS. The project's other checks of this layout ran in the release
run of 2.1 (runs/2026-12-24-release-2.1.rst), which rebuilt it from a clean
clone.
