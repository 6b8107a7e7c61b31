Bamako-TSU integration notes
============================

One Bamako-TSU sits in each graphics cluster, between the viewport transform
(west) and the rasterizer (east), with its ring node on the cluster's
register ring (north). This note gives what chip integration needs beyond the
interface specification.

Clocks and resets
-----------------

``clk`` must be the cluster's core clock at up to 1.0 GHz and ``ring_clk``
the register ring's 200 MHz clock. They may have any phase relation. Both
resets may be asserted and released at any time, in any order. Hold each one
for at least its minimum length (Bamako-TSU interface, section Resets). The
block synchronizes them itself, so no reset needs to be released in step
with a clock.

Software rule for configuration
-------------------------------

A commit is not ordered with the primitive stream except by the rule below.

1. Finish sending the old draw's primitives, until the last one has been
   accepted.
2. Write the shadow registers, then COMMIT.
3. Read STATUS until commit done is 1 and busy is 0.
4. Release the next draw.

Writes made while busy is 1 are refused and counted in STATUS. The driver must
read STATUS after writing a set and repeat any write that the refused count
shows to be lost. A core reset is followed by an automatic reload of the
committed set, which sets busy for its duration.

Distributor credits
-------------------

The cluster's primitive distributor sizes its credits on the latency bound:
at most 22 ``clk`` cycles from a primitive's accept to its left-view record at
the port with the rasterizer ready, and the right-view record one cycle later.

Hand-off views
--------------

``make handoff`` builds the views below into ``build/tsu/handoff/``. Figures
that rest on the SRAMs' abstract views are estimates, since the SRAMs are
represented by their LEF and a typical-only Liberty derated by 10%.

=================== ==========================================================
view                contents
=================== ==========================================================
tsu.gds             layout, SRAMs as abstract cells
tsu.lef             abstract with pins on M4 to M6 and supply pins on M9
tsu.v               final netlist with scan
tsu_ss.lib          timing model at SS, 0.63 V, 100 C
tsu_ff.lib          timing model at FF
tsu.spef            parasitics of the routed layout
tsu_func.sdc        functional constraints
tsu_shift.sdc       scan shift constraints
vt_leakage.rst      Vt mix and TT leakage of the routed layout
=================== ==========================================================

Each timing model is written in a session with its own corner loaded, from
the functional constraints without the input driving cells. The models carry
none of the block's derates, so the top applies its own. The crossing bounds
(maximum delays to inner pins) are not part of the models, which are tighter
there than the block. ``scan_en`` has no arcs, since the functional mode
holds it at 0, and there is no shift-mode model. The SDC files set their port
budgets through the sign-off command's helper for mean clock arrival, so they
are read with that helper on the path.
