First full passes of the 1.25 GHz grade and RTL freeze (runs pass1 to pass5)
============================================================================

The re-pipelined RTL (plan, section Pipeline) went through the whole flow,
scan, clock trees, routing, leakage recovery and GDS, and the sign-off
command in both modes at SS, TT and FF, five times. Each pass from pass2 on
ran from a clean worktree of its commit with an empty build folder
(``make signoff`` from pass3 on), so no uncommitted file reached it.

========= ======== ======= ======= ======= ========= ======== ======== ==================================
run       commit   placed  tree    setup   hold FF   cells    util.    sign-off
                   SS      SS      SS                um2
========= ======== ======= ======= ======= ========= ======== ======== ==================================
pass1     (tree)   \-      \-      +12.5   +8.5      6,674.6  54.58%   FAIL: coverage, mutants,
                                                                       placement, goals, record
pass2     7d26081  -16.0   +17.2   +10.2   +10.2     6,769.4  55.79%   FAIL: goals, record
pass3     d6f928d  -57.4   +15.6   +7.7    +10.2     6,717.0  55.42%   FAIL: placement, goals, record
pass4     87d21e8  -37.0   +16.9   +11.7   +8.8      6,754.7  55.69%   FAIL: goals, record
pass5     8270aa0  -39.4   +14.2   +11.9   +8.7      6,800.9  56.01%   FAIL: goals, record
========= ======== ======= ======= ======= ========= ======== ======== ==================================

Placed and tree figures are the flow's own (ideal clocks after placement,
estimated wires), setup and hold are sign-off's on its extracted parasitics,
cells are sign-off's cell area and utilization is ``scripts/utilization.py``
on the final DEF. pass1's placement logs were overwritten by later runs in
the same build folder and are not given. Every pass routed with no overflow (pass5: one gcell edge
one track over the adjusted capacity, with free tracks), 0 router and 0 DRC
violations, and met setup and hold in both modes at every corner.

What each pass decided
----------------------

pass1 ran on the working tree before the RTL was committed, in an outline
sized from the placed area (109.62 x 131.49 um). It routed 6,742.9 um2 of
cells at 54.58%. Two more layouts of the same netlist fixed the outline:
108.216 x 129.87 um routed at 57.27%, outside the band, because the denser
placement needed 182 um2 more of repair, and 108.972 x 130.95 um routed at
55.71%. Its coverage and mutant checks did not build, since the clock gating
testbench still named release 1.3's gates, and one flop of the output strip
failed the placement check.

pass2 is the first pass of the committed re-pipelined RTL in that outline:
placed at -16.0 ps, within the plan's 40 ps, and clean in sign-off but for
the die-area goal and the run record. Its routed area fixed the outline.

pass3 took the determinant's partial products in thirds (commit c363277),
which moved the placed worst to -57.4 ps, in the empty-box flag of P:

::

  endpoint -57.35 view_stage.rec_culled/D from view_stage.vertex_ymin_q[2]
    OA22 OA331 OA222 OA222 OA332 OA222 AO21   clip compare and select
    INV INV AO32 AO32 OA331 OA222 AO221 OA332 AO32 AO221   empty compare

Two 12-bit compares stood in series, the clip and then the empty test. The
test now compares the four pairs of registered bounds in parallel, which is
exact: the larger minimum passes the smaller maximum when some minimum
passes some maximum (commit c28c984). pass3 also failed the placement check
on one flop of the output strip: the strip's boxes reached a whole pin pitch
beyond their pins, so neighbours overlapped by a row, and a flop legalized
into the overlap stood outside its own box. The boxes now meet on one row
edge (commit 8270aa0).

pass4 (the new empty test) placed at -37.0 ps, worst in the shared
multiplier's first stage behind its operand select, and passed placement by
chance. pass5 has both fixes and is the freeze pass: placed at -39.4 ps, in the
reciprocal's Newton sum (placement moves the worst figure and its place by
about 20 ps from netlist to netlist), 56.01% routed. Its placed endpoints by
class (``make path-classes``, 3_place of pass5):

============== ======= ========== ==============
path class     failing worst (ps) under 150 ps
============== ======= ========== ==============
reciprocal     2       -39.4      232
FP32 operators 10      -26.1      810
determinant    6       -15.2      119
gradients      5       -8.7       193
other          1       -1.7       86
x and y deltas 1       -0.7       64
port rast_*    0       +30.9      394
box and record 0       +52.7      159
push to ready  0       +125.2     1
============== ======= ========== ==============

Every other class keeps more than 47 ps. By unit, the view pipe has 21
failing endpoints and the shared stage 4. After the clock tree and its
repair no endpoint fails (+14.2 ps).

pass5 in detail
---------------

``make signoff`` from a clean worktree of 8270aa0: the layout, equivalence
of the final netlist with the RTL, the sign-off command and the project's
own checks. Sign-off passed 27 checks and failed two:

::

  FAIL  goals        2 of 3 items passed
          fail die_area_um2: 14793 (at most 14000)
  FAIL  record       7 of 17 items passed
          fail bench_latency_cycles: 17, recorded as 13 (within 0.26)
          fail die_area_um2: 14793, recorded as 12726 (within 255)
  SIGNOFF FAIL tsu (not signed off): 27 passed; failed: goals, record

The record check compares with release 1.3's figures. ``runs/signoff.csv``
now holds pass5's, so the next run compares with the freeze. The die-area
miss stands in ``signoff/pending`` (plan, section Size). The excerpt of the
report is runs/2026-12-24-pass5-signoff.txt.

============================== ================================
figure (pass5)                 value
============================== ================================
setup SS / TT / FF, func       +11.9 / +94.4 / +136.6 ps
setup SS, shift                +554.8 ps
hold FF / SS, both modes       +8.7 / +16.2 ps
coverage, lines / branches     99.2% / 99.1%
mutants, all / control         30 of 30 / 20 of 20
static IR drop (estimate)      1.67% (11.7 mV), SRAMs at 3.75 mW
power on the workload, TT      70.0 mW (estimate), 52.6 in 1.3
clock skew, port skew          33.4 ps, 17.1 ps
Vt mix after recovery          RVT 82.2%, LVT 16.6%, SLVT 1.2%
============================== ================================

The own checks of ``make signoff`` that ran passed: port-register clocks,
SRAM clocks, scan shift through all nine chains, the X checks on the RTL and
the final netlist, utilization, the spare report and its faults, the Vt mix
and the leakage report, and the hand-off views with their check and its bad
inputs. ``make signoff`` ended with 13 steps passed and 1 failed (the
sign-off command), in 44 minutes. The rasterizer link check
(``scripts/rast_link.py``) joined ``make signoff`` after pass5 and was run
on pass5's stages by hand: PASS after the tree (+31.3 ps enable, +51.4 ps
output) and on the final layout (+3.6 and +10.1 ps with the router's wires).

Not run or not closed: no signoff at 1.25 GHz with the committed limits
passed (the die-area goal), the SRAM figures rest on the abstract views,
and one RC set serves every corner.
