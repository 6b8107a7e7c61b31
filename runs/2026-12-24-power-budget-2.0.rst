SRAM power budget of release 2.0 (run h1)
=========================================

Release 2.0 takes 70.05 mW (estimate) on the workload at TT, and its four
``fakeregfile_128x64`` SRAMs take 42.56 mW of it. This record splits that
figure by macro and pin, gives the workload's SRAM access rates and lists
the register groups that take most power, so that the recovery of the next
release can be budgeted from it. All figures come from run h1, read with
``scripts/power_budget.py`` at commit d6d3d6d (``make power-budget``). No
layout, simulation or power analysis was made for this record.

Run h1's layout is release 2.0's. Its final DEF has the digest that run
release-2.0 judged (35789abdb196...), and its ``power/instances.tsv``,
``activity/activity.tcl`` and ``power/macro0.lib`` are byte for byte those
of run release-2.0's full sign-off. The commands were::

    make power-budget POWER_RUN_DIR=/var/cache/bamako-tsu/wt-h1/signoff/full \
      POWER_LAYOUT_DIR=/var/cache/bamako-tsu/wt-h1/tsu/final POWER_LABEL=h1
    make power-budget-faults POWER_RUN_DIR=/var/cache/bamako-tsu/wt-h1/signoff/full \
      POWER_LAYOUT_DIR=/var/cache/bamako-tsu/wt-h1/tsu/final

The first takes about 11 s and writes ``build/reports/power_budget.rst``.
The second takes about a minute.

SRAM power by macro and pin
---------------------------

The SRAM view gives each input pin an energy per transition (1.345 pJ for
``rclk`` and ``wclk``, 0.013 pJ for the others), flat over its transition
index of 9 to 227 ps. A pin's internal power is that energy times its toggle
rate in the run's activity. The script reads each table at both ends of its
index and fails where they differ, because the run folder holds no pin
transitions. It also fails where a macro's pins do not sum to its internal
power in the table within 0.1%. In run h1 they agree to better than 1 nW.

Figures in mW unless stated (estimate, run h1). The run adds a fixed 3.75 mW to each
macro in its figures (``macro_power_mw`` less the table's SRAMs), and the
table does not hold it.

=========== ====== ====== ========= ========= ======== ========= ======= ====== ======
macro       rclk   wclk   ren_in uW wen_in uW internal switching leakage added  total
=========== ====== ====== ========= ========= ======== ========= ======= ====== ======
copy_a_low  3.362  3.362  0.02      10.19     6.735    0.024     0.129   3.750  10.638
copy_a_high 3.362  3.362  0.02      10.19     6.735    0.029     0.129   3.750  10.643
copy_b_low  3.362  3.362  15.24     10.19     6.750    0.007     0.129   3.750  10.636
copy_b_high 3.362  3.362  15.24     10.19     6.750    0.010     0.129   3.750  10.639
all four    13.448 13.448 30.52     40.76     26.971   0.070     0.516   15.000 42.556
=========== ====== ====== ========= ========= ======== ========= ======= ====== ======

Copy A's ``ren_in`` takes 0.02 uW, since it stays high for nearly the whole
run and toggles four times. The eight clock pins take 26.90 mW, 63% of the SRAM figure, and the
fixed estimate takes 15.00 mW. Everything else is under 0.7 mW.

The power analysis counts the internal power of the view's single pins
(``rclk``, ``wclk``, ``ren_in``, ``wen_in``) and leaves out the tables that
the view puts in its bus groups. Each macro's internal power in the table
equals its clock and enable pins to within 1 nW. A probe with sta 3.1.0 on
the view alone, with its bus inputs toggling and then still, gave the same
6.741 mW both times. Counted, the buses would add the following (mW,
estimate, run h1). ``wmask_in`` is tied high and never toggles.

=========== ======== ======== ======== ======== ===== =============
macro       raddr_in waddr_in wdata_in wmask_in sum   % of internal
=========== ======== ======== ======== ======== ===== =============
copy_a_low  0.031    0.018    0.270    0.000    0.319 4.7
copy_a_high 0.031    0.018    0.221    0.000    0.270 4.0
copy_b_low  0.054    0.018    0.270    0.000    0.342 5.1
copy_b_high 0.054    0.018    0.221    0.000    0.293 4.3
all four    0.170    0.072    0.982    0.000    1.224 -
=========== ======== ======== ======== ======== ===== =============

Access rates
------------

The activity comes from a simulation without cell delays, in which an
enable changes only on the rising clock edge. The share of the time that an
enable is high (its duty in the activity file) is then the share of cycles
whose edge sees it asserted, which is the access rate. The number of
accesses is the duty times the 2,738.4 ns window over the 0.8 ns period.
The counts come from the workload script (``tests/cases/workload.hex``,
equal to the locked copy): 1,606 primitives in 164 strips with 1,934
vertices. The run's log gives 3,212 records in 3,423 cycles, two records a
primitive. Copy A reads twice a triangle and copy B once, and every vertex
is written into both copies. Both halves of a copy share their enables.

================= ====== =============== ================== ======== ================ =====
access            duty   toggles a cycle a cycle (activity) accesses a cycle (counts) count
================= ====== =============== ================== ======== ================ =====
copy A reads      0.9381 0.0012          0.9381             3,211    0.9384           3,212
copy B reads      0.4689 0.9378          0.4689             1,605    0.4692           1,606
writes, each copy 0.5650 0.6269          0.5650             1,934    0.5650           1,934
================= ====== =============== ================== ======== ================ =====

The script requires the two rates to agree within 1%. Each copy's reads in
the activity are one fewer than the count. The cause was not looked into.
A read that meets a write of the same address is dropped before the
macro, and the window's ends could also take one.

The eight SRAM clock pins see 8.000 rising edges a cycle, one per pin on
every edge, since the shared memory gate is closed only while the block is
frozen. If each port's clock passed only the edges of its own accesses, the
pins would see 5.074 edges a cycle at the rates above, and at the same
energy per edge their internal power would drop from 26.90 to 17.06 mW
(estimate), 9.84 mW less.

Register groups
---------------

A group is one RTL register, named as the flop without its bit index and
generated suffix (``view_stage.x3_q[12]$_DFF_P_`` is ``view_stage.x3_q``).
Each generate copy is a group of its own. Its power is the internal,
switching and leakage power of its flops plus a share of each clock gate it
hangs on, by the gate's count of register and SRAM clock pins. The clock
tree buffers between gate and flops are not included. Loads a cycle is the
rate of rising edges at the gate's ``GCLK`` pin per ``clk`` cycle. Figures
are from run h1, in mW.

============================== ==== ===== ===== ===== ============= ========================================
register                       bits flops gate  total loads a cycle clock gate
============================== ==== ===== ===== ===== ============= ========================================
view_stage.rec_data            384  0.842 0.002 0.844 0.950         view_stage.data_gates[13].stage_gate.icg
vertex_port.stage1_data        128  0.304 0.002 0.306 1.000         vertex_port.gate_control.icg
output_stage.g_entry[3].record 384  0.238 0.001 0.239 0.188         output_stage.g_entry[3].entry_gate.icg
output_stage.g_entry[0].record 384  0.235 0.001 0.236 0.188         output_stage.g_entry[0].entry_gate.icg
output_stage.g_entry[2].record 384  0.235 0.001 0.236 0.188         output_stage.g_entry[2].entry_gate.icg
x delay line (x1_q to x12_q)   720  1.557 0.008 1.565 0.950         12 stage gates
============================== ==== ===== ===== ===== ============= ========================================

The 9,482 register bits (32 spare flops among them) take 12.509 mW in 383
groups, and the 69 clock gates take 0.252 mW. The x delay line takes more
than any single register, and its stage gates pass 95% of the edges.

Bad inputs
----------

``make power-budget-faults`` gave 15 of 15 as expected. The plain copy
passed, and each of 14 bad copies failed with its own message: an SRAM
clock pin without activity, the table without its last 1,000 lines or with
its last line cut short, a macro missing from the table, a view without
``rclk``'s internal power, with a table that moves with the transition or
with ten times ``wen_in``'s energy, a view cut in half, ``report.json``
without ``macro_power_mw``, a garbled activity line, copy B's read duty
at 0.3, a gate output without activity, no workload log, and another test's
script as the workload. A copy of the script without the pin sum check made
the faults script fail on the heavier ``wen_in``.

Not checked
-----------

- The view's energy tables are flat, so the pins' own transitions were not
  read. A view with sloped tables would stop the script.
- The bus pins' power was shown to be left out by the run's own figures and
  by one sta probe. It was not probed in the router's own power command,
  which needs a technology to link the design.
- The register groups leave out the clock tree below their gates and the
  logic around them.
- The one missing read per copy in the activity was not traced.
- No CI run was made. ``make signoff`` does not run the two targets.
