Idle power of release 2.0
=========================

Release 2.0 takes 44.79 mW (estimate) at TT when both clocks run and no
traffic passes, against 70.05 mW on the sign-off workload. Of the idle
figure, 26.90 mW is the clock pins of the four SRAMs and 15.00 mW is the
fixed SRAM figure that sign-off adds, so the standard cells take 2.38 mW and
the SRAMs' own leakage 0.52 mW. The SRAM clocks of release 2.0 stop only
when the pipeline is frozen, which an idle block never is, so the clock pins
take at idle what they take on the workload (26.97 mW).

The layout is run h1's (/var/cache/bamako-tsu/wt-h1/tsu, the release
layout), and the parasitics, the SRAM view and the workload activity come
from its full sign-off run (/var/cache/bamako-tsu/wt-h1/signoff/full). The
scripts are those of commit eb01779. The commands were::

    make idle-power IDLE_LAYOUT_DIR=/var/cache/bamako-tsu/wt-h1/tsu \
      IDLE_RUN_DIR=/var/cache/bamako-tsu/wt-h1/signoff/full \
      IDLE_LABEL="release 2.0 (run h1)" PIN_CPUS=7-10
    make idle-power-faults IDLE_LAYOUT_DIR=/var/cache/bamako-tsu/wt-h1/tsu \
      IDLE_RUN_DIR=/var/cache/bamako-tsu/wt-h1/signoff/full PIN_CPUS=7-10

Window
------

The testbench (``tb/idle_tb.sv``) runs the final netlist with the kit's cell
models and no timing, clk at 0.8 ns and ring_clk at 5.0 ns. Both resets are
held for four cycles of their own clock. Then prim_ready rose at 71.2 ns, and
STATUS reads over the ring showed busy clear at 106.3 ns. The window opens
at 400 ns, which leaves 294 ns over the end of the reload, and runs for
4,000 clk cycles (3.2 us) with rast_ready high and every other input idle.
In the window no output was unknown, rast_valid stayed 0 and both ready
outputs stayed 1::

    idle: window from 400.0 ns, 4000 clk cycles
    idle: 0 edges with an unknown output, 0 with rast_valid 1, 0 with a ready output 0
    idle: PASS, 4000 idle clk cycles from 400000 ps

The simulator's activity dump covers the window alone. It names every one of
the layout's 42,725 nets and no other, with no unknown time in the window,
and each net's toggle count goes to every pin on it. The timer annotated
171,265 of its 171,874 pins (its flops' internal pins left out) and all 247
input ports. The other 609 pins are on no net, so a dump of nets cannot
reach them, and the timer takes its own default activity there. On the
workload activity, which names pins, it annotated all 171,874. Only 128 nets
toggle in the window, nearly all of them clock nets.

Result
------

The analysis is the same for both columns: the TT Liberty of the three Vts,
the SRAM view that sign-off read, the final netlist, the run's TT parasitics
and the functional constraints at 800 ps, with the workload split's groups.

================================== ============= =================
group                              idle mW       workload mW
================================== ============= =================
clock tree, clk                    1.094         4.407
clock tree, ring_clk               0.031         0.032
clock gates                        0.197         0.252
registers                          0.991         12.458
spare flops                        0.050         0.050
logic from synthesis               0.015         8.106
buffers of the layout flow         0.002         2.192
spare gates, tie, fill and tap     0.001         0.001
SRAMs, table (estimate)            27.412        27.557
SRAMs, added by the run (estimate) 15.000        15.000
total (estimate)                   44.794        70.055
================================== ============= =================

Of the SRAMs' table power at idle, the clock pins (rclk and wclk, 1.345 pJ a
transition in the view) take 26.897 mW, 60.0% of the idle total, and leakage
the remaining 0.516 mW.

The workload column is the self-check: the same script on the run's own
activity (``activity/activity.tcl``) gives 70.055 mW, 0.0001 mW above the
run's power_mw, within the script's tolerance of 0.01 mW::

    idle_power: total 70.055 mW (estimate), workload, release 2.0 (run h1)
    idle_power: against the run's power_mw 70.055 mW: +0.0001 mW (tolerance 0.01 mW)

Bad inputs
----------

``make idle-power-faults`` passed 10 of 10 cases: a missing activity, an
activity dump and a workload activity cut short, a workload activity with an
unparsed line, a missing SPEF, a report without power_mw, a dump shorter than
its window, a simulation log without its PASS line, a dump of half the nets
(50.0% of the pins, under the 95% required), each with exit 1, and the good
idle activity with exit 0. Its first run listed the unparsed line as a miss,
because the script failed on it with the value's parse message, not the one
the case looked for, and the case now takes any line-numbered parse failure.
``make idle-power`` on a layout folder with no netlist stopped at once::

    idle_sim.sh: FAIL, missing build/no-layout/final/tsu.v

Not checked
-----------

- Release 2.1 has no layout or full sign-off run yet, so its idle power was
  not analysed. The same target gives it from its layout and run folders.
- The flops start from a random state (seed 1) and the other registers at 0,
  because from unknowns the output data register and the chain ends stay
  unknown in the window. A 200-cycle window at seeds 1 and 2 gave the same
  toggle count on every net, and the power was analysed at seed 1 only.
- The simulation has no delays, so glitches are not counted, which matters
  little with 128 nets toggling.
- The case of a timer log that lacks one of its sections is checked by the
  script but has no bad input among the cases.
- The 15 mW that sign-off adds for the SRAMs does not depend on activity, so
  it stays the same at idle. The clock pins' share rests on the abstract view
  and is an estimate.
