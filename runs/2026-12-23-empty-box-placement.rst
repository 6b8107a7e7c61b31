Empty-box cull: where the compare sits and where its spares go
==============================================================

These runs decided how the empty-box cull of release 1.3 is made in metal
on release 1.2's layout. Every layout here is release 1.2 rebuilt from the
tree (``build/tsu``, whose sign-off figures equal the release record), and
every slack is sign-off's (``signoff run signoff/tsu_empty_box.toml --only
slack``) at SS in the functional mode unless marked.

Placement of the compare
------------------------

Slack on the base layout with its sign-off parasitics
(``scripts/pin_slack.tcl``), at SS::

    pin_slack base SS view_stage.rec_data[349]$_DFF_P_/D setup 22.11 hold 131.72
    pin_slack base SS view_stage.rec_data[361]$_DFF_P_/D setup 40.95 hold 140.13
    pin_slack base SS view_stage.rec_culled$_DFF_P_/QN setup 362.52 hold 62.78
    pin_slack base SS view_stage.rec_culled$_DFF_P_/D setup 732.74 hold 119.60

The stage-8 box nets (the D pins of P's box flops) keep 22.1 to 41.0 ps, too
little for two 12-bit compares in spares. The path from ``rec_culled``
through the push keeps 362.5 ps, so the compare sits on P's box registers
and gates the push. The push reaches 17 endpoints, the plan lists them
(section Empty-box cull), and the primitive ready flop at the west edge
binds.

Placement of the spares
-----------------------

The cone is 99 gates in eight levels (35 INVx1, 16 NAND2x1, 14 NOR2x1, 14
AOI21x1, 20 OAI21x1). Five layouts were routed with the metal-only stage
(each 175 to 183 nets, no routing or antenna violation) and timed:

======================= ============ ============ ======================= =====================================
placement               estimate     setup at SS  worst path              free reach over 34 um
======================= ============ ============ ======================= =====================================
reach bar held, first   465 ps       -29.2 ps     P box QN to prim_ready  none
reach bar held, second  not kept     -8.7 ps      P box QN to prim_ready  none
reach bar held, best    428 ps       -2.1 ps      P box QN to prim_ready  none
timing alone            383 ps       +14.3 ps     block's own (base)      INV 55.4, AOI21 37.9, OAI21 80.4 um
                                     (+15.7 on
                                     the change)
timing first, then      390 ps       +6.8 ps      P box QN to prim_ready  AOI21 36.5, OAI21 80.7 um
reach (chosen)
======================= ============ ============ ======================= =====================================

The estimate is the derivation's own, from the kit's slow tables and the
cell centres, and serves only to rank placements. With the bar held, the
cone had to take OAI21 and AOI21 from clusters 30 to 60 um away. In the
first layout the critical path ran c33, c31, c11, c12, and a NAND2 and a
NOR2 each drove about 10 fF of wire (70 ps each). P's box flops, SDFHx1
with only QN, already drive the queue and the output register, and their
delay rose to 150 ps with the new wire.

The derivation now places for timing alone first, then anneals again with
the reach penalty while a placement later than the cone's target (390 ps
by its estimate) costs far more than any reach lost. The chosen layout
keeps every kind but AOI21 and OAI21 within the bar, and meets timing with
the margin of the release record. Three attempts that held the bar missed,
so the bar is left for those two kinds, and the plan says which classes no
longer fit where.

What was not tried: a cone built by hand from the plan's sizing case
(XNOR2 equal terms, alternating AOI21 and OAI21 levels), which synthesis
does not produce on its own, and a spare buffer on the P box flops' QN.
