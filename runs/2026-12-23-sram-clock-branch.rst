SRAM clock branch (run sram-branch)
===================================

Run sram-branch is the flow of commit bef0d3c (same netlist as full2) to GDS,
followed by ``signoff run signoff/tsu.toml`` (529 s) and ``make
sram-clocks`` on its parasitics. The "before" column is the full2 layout as
rebuilt by ``make signoff`` from a clean checkout of 83bfd30, with that run's
sign-off parasitics.

Cause
-----

In full2 the SRAM clock gate hung on a leaf of the register tree, and an
``ICGx1`` drove one buffer per row of two SRAMs across the channel. The SRAM
clock pins saw 533 ps at SS and 271 ps at FF, about 200 ps and 100 ps after
the registers that write them. The write data, addresses and enables then
had to be held that much longer, and hold repair added 2,235 buffers in the
logic cones that end at the SRAM inputs. In the clean rebuild of full2, for
example, one write data bit passes thirteen of them at FF (sign-off's
parasitics)::

    vertex_port.stage3_data[69] -> vertex_buffer.copy_a_high.macro/wdata_in[5]
    register clock 147.7 ps, SRAM clock 271.6 ps (gate after four leaf buffers)
    8 x BUFx4, INVx2, 4 x BUFx4, BUFx2: 235 ps of data path, hold slack +103.4 ps

Fix
---

The plan's section SRAM clock branch derives the window of SRAM clock latency
that the read and the write side allow, 161 to 224 ps at SS (86 to 120 ps at
FF), with the hold time, read access and derates that the typical-only view
leaves out. The clock tree script now takes the SRAM pins and their gate off
the tree before it is built, resizes the gate to ``ICGx4``, places it at the
centre of the eight pins in the channel, taps the root buffer's net and
drives one ``BUFx16f`` beside each SRAM::

    SRAM clock: gate vertex_buffer.gate_memory.icg (ICGx4_ASAP7_75t_R) on clknet_0_clk,
    whose driver switches at 42.2 ps and stands 103.7 um from the pins, and 4 buffers

The extra hold margin on the SRAM inputs drops from a flat 50 ps to the 38 ps
that the view leaves out at SS.

Results
-------

================================================ ======================= ============================
figure                                           before (full2, 83bfd30) after (sram-branch, bef0d3c)
================================================ ======================= ============================
SRAM clock latency, SS                           533 ps                  196 ps
SRAM clock latency, FF                           272 ps                  105 ps
write registers' clock latency, SS / FF          322-352 / 170-187 ps    328-356 / 176-191 ps
hold buffers in the SRAM input cones             2,235 (201.9 um2)       0
hold buffers in all                              3,432 (301.6 um2)       1,115 (93.3 um2)
placed cells, taps aside                         37,545                  35,368
standard-cell area (sign-off)                    5,909.2 um2             5,706.7 um2
routed utilization, SRAMs included               56.2% (estimate)        54.6% (estimate)
power on the workload, SS (estimate)             53.09 mW                52.59 mW
worst SRAM read path, setup at SS                +392.8 ps               +644.3 ps
worst read path into the select, hold at SS      +347.5 ps               +33.2 ps
worst read path into the select, hold at FF      +261.3 ps               +102.6 ps
worst write-side hold at the SRAM inputs, FF     +45.2 ps                +53.5 ps
worst write-side hold at the SRAM inputs, SS     +143.8 ps               +162.7 ps
worst setup slack, SS                            +19.8 ps                +27.5 ps
worst hold slack, FF                             +9.9 ps                 +8.4 ps
static IR drop (estimate)                        2.27%                   2.65%
================================================ ======================= ============================

The worst read path at SS now starts 337 ps earlier and keeps 644 ps, more
than the 87 ps that the view may leave out there. The worst write-side hold
at FF needs no buffer at all and keeps 53.5 ps beyond the SRAM's hold time.
The read side's hold at SS became the lower edge of the window, at 33 ps of
slack, with nothing left out there since a real SRAM is slower at SS than
its view.

Every sign-off check but ``record`` passed (28 passed). ``record`` failed
because the cell area and the wire length moved by more than 2% from the
figures of runs/signoff.csv, which were still full2's.

The 202 um2 of cells saved leave 54.6% utilization in the frozen outline,
1.4 points below the specification's 56%. At 56% and an aspect of 1.2 the
same cells would fit a core of 101.25 x 121.5 um (a die of 103.41 x 123.66
um, 12,788 um2, 2.5% less than the frozen 13,111 um2). The outline stays as
frozen, so the utilization target stays open.

Not checked or not explained
----------------------------

- The static IR drop rose from 2.27% to 2.65% (estimate), still within 3%.
  Its cause was not analysed. The SRAMs' 3 mW each are unchanged, and the
  branch's gate and buffers sit next to them.
- The window rests on the kit's flops as a stand-in for how a real SRAM
  scales with corner. No SRAM characterisation at SS or FF exists on this
  machine.
- The bounds are first-order: each assumes that the other delays on the
  path stay as they are when the branch moves.
