Trial synthesis and the queue depth
===================================

The whole RTL was synthesized at each allowed output queue depth, at the slow
corner with all three Vt flavours, register names kept and only flops with a
scan twin (commit 08cd6e9, depth given on the command line). The SRAM area is
the abstract view's 1,124 um2 and is included in the area column.

===== ====== ========= ============== =====================
depth cells  registers area (um2)     slack at SS (estimate)
===== ====== ========= ============== =====================
2     29,916 6,257     5,456          +1 ps
3     30,351 6,643     5,595          +8 ps
4     30,509 7,027     5,685          +2 ps
5     31,720 7,413     5,897          +11 ps
===== ====== ========= ============== =====================

The slack column is the synthesis tool's estimate of the placed layout. Its
plain report with ideal clocks gives -83 ps on the determinant multiplier,
which the layout's repair closed (see the full passes).

The requirements plan about 50,000 placed cells. The first full pass placed
35,978 cells (taps aside) at depth 4, so every allowed depth stays well below
the plan, and depth 5 comes nearest. OUT_QUEUE_DEPTH was set to 5. The design
was neither padded nor cut to approach the planned count. The equivalence
check passed on all four netlists (10 to 12 s each).
