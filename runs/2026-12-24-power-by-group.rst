Workload power by group, release 2.0 against release 1.3
========================================================

Release 2.0 takes 70.05 mW (estimate) on the workload at TT and release 1.3
took 52.61 mW (estimate). Both figures come from sign-off's power check, which
runs the testbench's workload test on the final netlist with TT parasitics.
We split them with ``scripts/power_groups.py`` (``make power-groups``), which
reads the run's ``report.json``, ``power/instances.tsv``,
``activity/activity.tcl``, the workload's log and the Liberty list of its
power script, and the final DEF and netlist that the run judged. No new
layout, simulation or power analysis was made for this record.

========= ================================================ ================================================ =======
run       sign-off folder                                  layout (DEF digest as in report.json)            clk
========= ================================================ ================================================ =======
pass5     /var/cache/bamako-tsu/wt-pass5/signoff/full      wt-pass5/tsu/final, 7c9f94b1...                  0.8 ns
r13-power /var/cache/bamako-tsu/rel-1.3/signoff/r13-power  rel-1.3/empty-box/final, 6256aa97...             1.0 ns
========= ================================================ ================================================ =======

Run pass5 is the RTL freeze of release 2.0 (commit 8270aa0). Run r13-power
is a power-only sign-off run (verdict PARTIAL) of release 1.3's layout,
release 1.2's base with the metal-only change, rebuilt in a worktree of
commit e4e3d04.
It gives 52.61 mW, as the release-1.3 record does. Both runs checked 3,212
view records, in 3,423 cycles (pass5) and 3,385 cycles (r13-power).
The commands were::

    make power-groups POWER_RUN_DIR=/var/cache/bamako-tsu/wt-pass5/signoff/full \
      POWER_LAYOUT_DIR=/var/cache/bamako-tsu/wt-pass5/tsu/final POWER_LABEL=pass5 \
      POWER_DETAIL="view_stage output_stage"
    make power-groups BUILD_DIR=build/r13 POWER_RUN_DIR=/var/cache/bamako-tsu/rel-1.3/signoff/r13-power \
      POWER_LAYOUT_DIR=/var/cache/bamako-tsu/rel-1.3/empty-box/final POWER_LABEL=r13-power \
      POWER_DETAIL="view_stage output_stage"

Each takes about 9 s and writes its tables to ``BUILD_DIR/reports/power_groups.rst``.

Release 1.3's figure and the release run
----------------------------------------

Release 1.3 takes 52.61 mW (estimate): run release-1.3 gave 52.61 mW on
the ECO layout and 52.57 mW on its base, and run r13-power gave 52.61 mW
again. The 52.4 mW that the freeze record and earlier documents gave for
1.3 is run outline4's 52.43 mW (release 1.1's netlist in the 56% outline),
which ``runs/signoff.csv`` kept through releases 1.2 and 1.3 because their
figures lay within the record check's 2%. Release 2.0's release run
(run release-2.0) gave the same split as pass5 to within 0.01 mW per group
(clock network 4.69, registers 12.51, logic 10.30, SRAMs 42.56, total
70.05 mW), since it differs only in the Vt of the rasterizer link's cells.

How instances are grouped
-------------------------

The script takes each master's kind from the Liberty files that the run's
power analysis read. A cell with a ``memory`` group is an SRAM, one with
``clock_gating_integrated_cell`` a clock gate, and one with an ``ff``,
``latch`` or ``statetable`` group a register (the 32 spare flops are shown
apart). Every other cell that drives a clock net is clock tree. The script
traces the clock nets from ``clk`` and ``ring_clk`` through buffers,
inverters and gates in the DEF. In both layouts the traced nets are exactly
the nets that the DEF marks ``USE CLOCK`` (618 in pass5, 474 in r13-power).
The remaining logic goes by name: ``spare_*`` cells, ``TIE*`` masters, and
the buffers that the layout flow inserted (``rebuffer``, ``hold``,
``input``, ``output``, ``remap``, ``load_slew``, ``split`` and the scan
buffers). Everything else must be a synthesis cell (``_N_``) or carry a
hierarchical name, or the script stops. A register's own power includes the
internal power of its clock pin, and the tree's switching power includes
the charging of the register clock pins it drives.

The run adds a fixed SRAM estimate (power.macro_mw) to its figures but not
to ``instances.tsv``. The script takes it as ``macro_power_mw`` less the
table's SRAMs, which gives 3.750 mW per SRAM in pass5 and 3.000 mW in
r13-power, the values in each release's limits.

Results by group
----------------

Figures are mW on the workload at TT, with the energy per clk cycle (power
times period) beside them, so that the two clock rates can be compared.

================================ ========= ========= ======= ============= ============
group                            r13-power pass5     change  pJ/cycle 1.3  pJ/cycle 2.0
================================ ========= ========= ======= ============= ============
clock tree, clk                  2.848     4.407     +1.559  2.85          3.53
clock tree, ring_clk             0.028     0.032     +0.004  0.03          0.03
clock gates                      0.067     0.252     +0.185  0.07          0.20
registers                        7.226     12.456    +5.230  7.23          9.96
spare flops                      0.040     0.050     +0.010  0.04          0.04
logic from synthesis             6.706     8.102     +1.396  6.71          6.48
buffers of the layout flow       1.520     2.190     +0.670  1.52          1.75
spare gates                      0.023     0.001     -0.022  0.02          0.00
SRAMs, Liberty (estimate)        22.151    27.557    +5.406  22.15         22.05
SRAMs, added (estimate)          12.000    15.000    +3.000  12.00         12.00
total (estimate)                 52.610    70.046    +17.436 52.61         56.04
total without the SRAMs          18.459    27.490    +9.031  18.46         21.99
================================ ========= ========= ======= ============= ============

Tie, fill, decap and tap cells take less than 1 uW in both runs. Leakage is
0.534 mW (pass5) and 0.545 mW (r13-power), of which 0.516 mW is the SRAMs'.
Pass5 holds 9,450 registers against 7,413 (27% more), 500 clk tree cells
against 386 and 69 gates against 52.

The run's own figures group the same instances under other names, and they
match ours to the microwatt in both runs. Its clock figure is both trees
with the gates (4.690 mW in pass5, 2.943 mW in r13-power). Its sequential
figure holds the registers and the spare flops (12.506 and 7.267 mW), and its
combinational figure the logic, the layout flow's buffers, the spare gates
and the tie cells (10.293 and 8.249 mW). Its macro figure is the SRAMs with
the added estimate (42.557 and 34.151 mW). The run's ``power/clocks.log``
lists the SRAMs among the registers, but its figures count them as macro.

Results by unit
---------------

A unit is the first level of the hierarchical instance names. Registers,
gates and SRAMs go by their own names. Each clk tree cell's power is shared
out over the units of the register and SRAM clock pins below it. Synthesis
flattened the logic's names, so a logic cell or layout buffer goes to the
unit of the registers, gates, SRAMs or output ports that its outputs reach
first (most pins wins at the same depth). This is an attribution by
connectivity, not by the RTL's hierarchy.

============== ==== ===== ============ ============ ============ ====== ====== ====== ======
unit           bits bits  registers mW registers mW clock tree   logic  logic  total  total
               1.3  2.0   1.3          2.0          mW 2.0       mW 1.3 mW 2.0 mW 1.3 mW 2.0
============== ==== ===== ============ ============ ============ ====== ====== ====== ======
view_stage     1670 2972  3.202        6.906        2.282        5.417  7.013  9.870  16.232
shared_stage   1479 2206  0.863        1.655        0.580        1.595  1.710  2.783  3.974
output_stage   2314 2314  1.602        1.939        0.541        0.276  0.471  2.430  3.109
vertex_port    533  533   0.709        0.881        0.315        0.202  0.255  1.157  1.460
vertex_select  665  665   0.676        0.850        0.248        0.145  0.227  1.021  1.332
primitive_port 69   69    0.115        0.149        0.074        0.063  0.080  0.242  0.307
ring           469  469   0.037        0.037        0.031        0.029  0.029  0.094  0.097
configuration  208  209   0.017        0.023        0.042        0.000  0.001  0.051  0.067
vertex_buffer  0    0     0.000        0.000        0.159        0.185  0.227  34.473 42.954
============== ==== ===== ============ ============ ============ ====== ====== ====== ======

The totals also hold each unit's gates, and vertex_buffer's hold the four
SRAMs, so its totals are estimates. Output ports take 0.310 mW (1.3) and
0.279 mW (2.0) of logic, and the spare cells with their tree share 0.166
and 0.195 mW. The freeze flops at the top, the two reset synchronizers and
unloaded logic take less than 0.03 mW each.

Clock gate hold share
---------------------

For every register on clk (not ``ring_clk``, spare flops apart) the held
fraction is 1 minus the toggle rate of its clock pin over that of ``clk``
(2.5e9/s in pass5, 2.0e9/s in r13-power). The mean over register bits is
0.457 in pass5 (8,978 bits) and 0.504 in r13-power (6,941 bits). The 32
spare flops are never held.

============== ============ ============
unit           held, 1.3    held, 2.0
============== ============ ============
view_stage     0.058        0.059
shared_stage   0.764        0.747
output_stage   0.672        0.674
vertex_port    0.310        0.313
vertex_select  0.514        0.517
primitive_port 0.194        0.196
configuration  0.938        0.931
============== ============ ============

The share falls because the new bits sit in the view pipe, whose thirteen
stage gates (12 ``data_gates`` and ``stage1_gate``, 2,898 bits in pass5) open
whenever a view moves in. On the workload one view enters every cycle, so
they hold only 5% of the time. In pass5 the registers held less than 10% of
the time are 3,679 bits and take 8.52 mW (2.32 uW a bit). The 1,646 bits held
more than 90% take 0.42 mW (0.26 uW a bit). In release 1.3 the first class
was 2,254 bits with 4.32 mW. The eight output data gates of pass5
(``g_output[*].data_gate``, ``ICGx5`` SLVT, 384 bits) are never held on this
workload and take 0.148 mW themselves (their rows in pass5's
``instances.tsv``). The full gate list is in the script's output.

Energy per view record
----------------------

The workload energy is the run's ``workload_energy_nj``, its power over the
whole workload, divided by the 3,212 records that the run's log counts
(``workload: 3212 records checked``). It covers the fill, drain and reset
cycles too. Power times period is the energy of a cycle at one record per
cycle, which the bench sustains (``bench_view_records_per_cycle`` 1.0).

=================================================== ========= =========
energy per record                                   r13-power pass5
=================================================== ========= =========
workload energy / records (estimate)                55.44 pJ  59.72 pJ
power x period, one record a cycle (estimate)       52.61 pJ  56.04 pJ
workload energy / records, without the SRAMs        19.45 pJ  23.44 pJ
power x period, without the SRAMs                   18.46 pJ  21.99 pJ
=================================================== ========= =========

Where the rise from 52.6 to 70.0 mW comes from
----------------------------------------------

Of the 17.44 mW, the SRAMs take 8.41 mW (estimate). Their energy per cycle
is unchanged (34.15 pJ against 34.05 pJ), so this part is the clock rate
alone, for the Liberty view and for the added 3 mW to 3.75 mW.

The other 9.03 mW is a rise from 18.46 to 27.49 mW. At release 1.3's energy
per cycle the faster clock alone would give 23.07 mW (+4.61 mW). The rest
(+4.42 mW) is 3.53 pJ more energy in every cycle. The registers add 2.74
pJ of it, the clk tree 0.68 pJ, the gates 0.13 pJ and the layout flow's
buffers 0.23 pJ. The logic from synthesis takes 0.22 pJ less a cycle than in
release 1.3. So the new pipeline registers and the clock network that drives
them take the whole rise in energy per cycle, while the logic does not grow.

By unit, the view pipe takes 3.12 pJ of the 3.53 pJ (9.87 to 12.99 pJ a
cycle) and the shared stage 0.40 pJ. The view pipe gained 1,302 register bits
(1,670 to 2,972). Its x delay line grew from 8 to 12 stages of 60 bits (480
to 720 bits), and the registers inside its arithmetic grew most in
``area_reciprocal`` (93 to 379 bits), the multipliers (``ny_multiply*`` 80
to 298, ``dzdx_multiply`` and ``dzdy_multiply`` 40 to 149 each,
``determinant_multiply`` 82 to 169) and ``ny_subtract`` (42 to 108).

Where a power recovery would start
----------------------------------

Without the SRAMs, release 2.0's largest share is the view pipe with 16.23
mW of 27.49 mW. Its 2,972 register bits are clocked in 94% of the cycles,
and at one view a cycle no gate can hold them, so a recovery has to clock
fewer bits rather than gate better. Its register rows in pass5 are:

==================== ==== ===== ==========
register             bits mW    held (clk)
==================== ==== ===== ==========
x*_q                 720  1.557 0.050
area_reciprocal      379  0.923 0.050
rec_data             384  0.842 0.050
ny_multiply*         298  0.710 0.050
determinant_multiply 169  0.438 0.050
dzdy_multiply        149  0.358 0.050
dzdx_multiply        149  0.353 0.050
ny_subtract          108  0.251 0.050
==================== ==== ===== ==========

The x delay line (``x1_q`` to ``x12_q``) is the first place to look. It only
carries each view's 60 bits of x to stage 11 (the box limits) and to P, so
a buffer written once per view and read twelve cycles later would clock
each bit about once in twelve cycles. Its 1.557 mW of registers and about
0.55 mW of clk tree (its share of the unit's 2.282 mW by clock pins) is the
largest single row. The registers inside the arithmetic come next. They
were added for the 0.8 ns period, so each one removed costs setup slack.
Small items are the eight output data gates (0.148 mW, never held on the
workload) and the 32 spare flops with their tree share (0.195 mW). These
are candidates from the analysis only, none of them was tried.

Bad inputs
----------

``make power-groups-faults`` (``tests/cases/power_groups_faults.py``) runs
the script on a copy of pass5's run and layout and on eight bad copies, one
fault each. The plain copy passed, and every bad copy ended with exit 2 and
a message (55 s in all), for example::

    pass instances.tsv cut to its first half: exit 2, power_groups: instances of the power table and the DEF differ (not in the table: ['FILLER_80_935', 'FILLER_80_945', 'FILLER_80_949'], not in the DEF: [])
    pass instances.tsv with its last line cut short: exit 2, power_groups: build/power-groups-faults/cut_line/run/power/instances.tsv line 89917: 5 fields
    pass report.json without clock_power_mw: exit 2, power_groups: build/power-groups-faults/missing_figure/run/report.json: no figure clock_power_mw
    pass logic instance _37941_ renamed odd_cell_1: exit 2, power_groups: instance odd_cell_1 (INVx1_ASAP7_75t_R) fits no group
    power_groups faults: 9 of 9 as expected

The other cases are a garbled activity line, a missing workload log, a
missing DEF and a DEF that the run did not judge.

Not covered
-----------

- The SRAM power rests on abstract views plus a fixed 3.75 mW (2.0) or 3 mW
  (1.3) per SRAM, so 42.56 of the 70.05 mW and every total are estimates.
- The activity comes from a run without cell delays, so glitch power is
  left out, most of all in the arithmetic logic.
- The logic by unit is an attribution by connectivity. It was not checked
  against a hierarchical netlist.
- Only the workload test at TT was read. Backpressure, where the output
  data gates would hold, was not analysed.
- The script reads the GROUP lines of the run's ``power/clocks.log`` for the
  comparison with the run's own figures, and fails without them.
- Run r13-power is a partial sign-off run of the rebuilt release 1.3. Only
  its power figures were used, and its layout was not checked here beyond
  the DEF digest.
