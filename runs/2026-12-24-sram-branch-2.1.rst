Runs s2, iso and full: the x store with the port gates, and where the SRAM clock branch taps the tree
=====================================================================================================

These runs take release 2.1's frozen RTL (RTL of commit 5f1020f, the x line
store and a gate per SRAM port) through the whole flow in release 2.0's
outline at 4 layout threads, then through the full sign-off command. They
differ only in how the clock tree script hangs the eight SRAM port gates on
the register tree (plan, section SRAM clock branch). Run full is the layout
of this commit. None of them is released.

================ ============================= ============================ ============================
figure           s2 (gates on the first        iso (one tree buffer at the  full (one tree buffer at the
                 branch, RVT ICGx4)            first branch, SLVT ICGx5)    root, LVT ICGx4)
================ ============================= ============================ ============================
commit           08e1b53                       0467cc0                      this commit
hold buffers at  1,381                         844                          720
the tree step
sign-off         placement, slack, power only  28 passed, record failed     SIGNOFF PASS, 28 passed
                                               (no row for its name)        (``--record``)
setup, SS        +10.9 ps                      +13.4 ps                     +10.9 ps
hold, FF / SS    +10.3 ps / -                  +10.8 / +24.7 ps             +10.5 / +20.4 ps
cell area        6,873.1 um2                   6,820.5 um2                  6,818.9 um2
utilization      -                             56.15%                       56.14%
(make
utilization)
workload power   58.95 mW                      58.72 mW                     58.78 mW
at TT (estimate)
SRAM clocks, SS  -                             214.8 to 222.5 ps            192.5 to 200.0 ps
SRAM clocks, FF  -                             120.6 to 128.6 ps            114.3 to 121.5 ps
write input hold -                             42.7 ps                      40.0 ps
at FF
hold buffers in  -                             132                          31
SRAM input cones
================ ============================= ============================ ============================

Why the branch moved
--------------------

On run s2 the gates hung on the tree's first branch below the root
(``clknet_1_0__f_clk``, 96 ps at SS, 67 um from the gates). A timer session
on its tree-step database, with the gates connected and then disconnected,
gave every clock buffer below that branch 26 to 42 ps later at SS with the
gates (about 20 ps at FF) and the other half of the tree unchanged: the
gates and their wire loaded a balanced branch after the tree was built, and
the tree step's hold repair put 1,381 buffers on the skew, most of them on
``vertex_select.set_v*`` and ``stage1``. Commit 0467cc0 hangs the gates on
one tree buffer beside the tap's driver, so the tap carries one more input
pin; run iso then had 844 hold buffers at the tree step.

The buffer made the branch slower, and even SLVT ``ICGx5`` gates gave 228
ps at SS in the flow's estimate. Sign-off put the clocks at 215 to 223 ps
at SS and 121 to 129 ps at FF, inside the read window (183 to 332 ps and 54
to 132 ps) but near the write clock's FF bound of 129 ps, and ``make
sram-clocks`` failed: hold repair had put 132 buffers on write data inputs
of the SRAMs, although sign-off's input hold at FF was still 42.7 ps. The
flow repairs to its 10 ps hold margin on top of the SRAM's 38 ps, so it
pads every SRAM input under 48 ps in its estimate.

Run full takes the root (42 ps at SS) as the tap (``SRAM_CLOCK_TAP`` 50)
and aims at 205 ps (``SRAM_CLOCK_TARGET``); the script chose LVT ``ICGx4``
at 204.5 ps. Sign-off put the clocks at 192.5 to 200.0 ps at SS and 114.3 to
121.5 ps at FF, with read data hold at SS of 40.8 ps and write input hold at
FF of 40.0 ps. 31 hold buffers still stand in the cones of the two upper
SRAMs' write data (``copy_a_high`` and ``copy_b_high``, ``wdata_in`` 28 to
63, from ``vertex_port.stage3_data``). The upper SRAMs' clocks are 6 to 7
ps later than the lower ones', since the branch comes from the south edge.
``make sram-clocks`` fails on them (figures above from its SS and FF
runs). That requirement is open; the next step would give each port gate
its own cell by its pin's latency, or aim lower, since read data hold at SS
has 40 ps to give.

Sign-off of run full
--------------------

``signoff run signoff/tsu.toml -j 14 --record`` gave SIGNOFF PASS with 28
checks, and wrote its figures to runs/signoff.csv (excerpt in
runs/2026-12-24-full-2.1-signoff.txt). Setup at SS +10.9 ps (func), +580.0
ps (shift); TT +108.6 ps; FF +145.0 ps. Hold at FF +10.5 ps, at SS +20.4
ps. Drop 1.40%. Router and DRC violations 0.

Project's checks on run full, as run one by one (not through ``make
signoff``):

- ``make sram-clocks``: FAIL, 31 hold buffers in the SRAM input cones
  (above). Every clock is inside its window at both corners.
- ``scripts/rast_link.py`` at the final layout with sign-off's SS
  parasitics: enable +40.0 ps (``g_output[1]``'s gate), output +44.7 ps
  (``rast_valid``), both above 20 ps.
- ``make utilization``: 56.14%, PASS. ``scripts/vt_mix.py``: RVT 75.2%,
  LVT 21.9%, SLVT 2.9% of 40,271 cells after recovery (66.5 / 24.2 / 9.3%
  before, from the ECO stage's DEF), PASS.
- ``scripts/leakage.py``: TT leakage of the standard cells 22.0 uW (spares
  0.65, link 0.505), SRAMs 516 uW (estimate). The recovery stage read 346.5
  uW before and 214.0 uW after at SS.
- ``make worst-paths``: PASS, agreeing with sign-off within 1 ps. The worst
  setup paths at SS are the reciprocal's refinement (+10.9 ps), FP32
  operators of the shared stage (+14.1 to +15.5) and one x delta (+15.3).
- ``make power-groups``: clock network 4.292 mW, registers 11.147, logic
  10.299, SRAMs 33.038 (18.038 from the view and 15.000 fixed), total
  58.775 mW (estimate); 50.11 pJ per view record (59.7 in release 2.0);
  52.5% of the register bits on clk held by the clock gates (45.7%).
- ``make power-budget``: 5.171 SRAM clock edges a cycle against 5.074
  accesses; the x line store (732 bits with its pointer) takes 0.362 mW.
  It failed first on this layout, since it looked for the delay line's
  registers by name (fixed in this series, with bad inputs 21 of 21).
- ``make idle-power``: 17.835 mW at idle (estimate): clock tree 0.952,
  gates 0.208, registers and spare flops 1.071, logic 0.029, SRAM view
  0.516, fixed SRAM estimate 15.000. Release 2.0: 44.79 mW.

On run iso's layout the equivalence of the final netlist, the scan shift
simulation, both X checks, ``make worst-paths-faults`` and ``make
power-groups-faults`` passed, and ``make power-budget-faults`` gave 21 of
21. On run full's layout, after the above: ``make handoff`` built the views
(SS: setup +9.2 ps, hold +20.0 ps; FF: setup +145.1 ps, hold +11.1 ps in the
views' own timer) and ``check_handoff`` passed; its bad inputs were caught
(handoff_faults PASS, 11 bad inputs caught). ``make eco-candidates`` passed (36 candidates of
110 nets on 20 paths, the first on net ``_20829_``). ``make
sram-clocks-faults`` failed on its plain copy, because the layout itself
fails ``make sram-clocks``, and its five bad inputs failed as expected. Not
run on run full's layout: the layer digest, the metal-only ECO drill, the
scan shift and X checks, and the remaining fault targets.
The layout picture of run full is runs/tsu_layout_2.1_full.png.

Weaknesses found on the way
---------------------------

- Sign-off's power analysis leaves out the internal power of the SRAM
  view's buses (addresses, write data, mask), about 1.2 mW for the four
  macros at release 2.0's rates (``make power-budget``); no figure of
  either release holds it.
- The standard cells' TT leakage is 22.0 uW on run full against 15.0 uW in
  release 2.0, with more LVT left after recovery (21.9% against 18.5%). It
  was not traced further.
- The SRAM clocks sit 6 to 7 ps later on the upper SRAMs than on the lower
  ones, and one cell serves all eight gates; the read window's lower edge
  at SS has about 40 ps of read data hold left, the write inputs' hold at
  FF 40.0 ps against the 38 ps that the view leaves out.
- The clock gating testbench takes the x store pointer's phase from the
  first write after a reset, since it cannot see the pointer.
- In one trial layout of the x store (run xline1) the ``rast_ready`` port
  buffer was lost in timing-driven global placement; runs s2, iso and full
  keep it (sign-off's electrical check passed).
- ``make eco-candidates`` walks one path per endpoint, so a net on several
  near-critical paths of one endpoint is ranked by the worst only.
- The power budget's choice between the x delay line and the store is seen
  to fail only when given register groups directly, since a run's files
  are checked against each other before it.
