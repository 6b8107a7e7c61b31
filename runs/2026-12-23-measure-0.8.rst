Release 1.3's function at 0.8 ns (run measure-0.8)
====================================================

Before any stage was cut, we synthesized and placed release 1.3's function
(release 1.2's RTL with the empty-box cull on the emitter's push, commit
5ee4569) with the functional SDC at 800 ps (commit 845c81a), at the free Vt
mix, in release 1.3's outline (100.98 x 121.23 um core), with scan stitched,
the clock gates as instantiated, 5% OCV and 30 ps of setup uncertainty. The
flow ran through the clock tree and its timing repair. ``make path-classes``
(commit 8210fad, classes extended in the commit of this record) sorted every
setup endpoint under 150 ps at SS.

============================ ============ ============ ==============
stage (flow's own estimate)  setup SS     hold FF      cells
============================ ============ ============ ==============
synthesis                    -212.1       \-           31,882
global placement, stitched   -113.0       -2.4
placement, repaired          -67.5        -2.3
clock tree, repaired         -61.9        +2.3
============================ ============ ============ ==============

Synthesis gave 5,946 um2 of cells. The placed figures below are ideal
clocks. The clock tree figures have the tree, its insertion delays and the
flow's setup repair, which gained only 6 ps: the failing stages are already
sized up and mostly SLVT.

Failing endpoints by class, placed (3_place):

============================= ======= ========== =============
path class                    failing worst (ps) under 150 ps
============================= ======= ========== =============
FP32 operators                269     -67.5      581
reciprocal                    47      -54.1      52
box and record                43      -46.6      106
determinant                   37      -37.4      63
gradients                     47      -37.0      60
port rast_*                   0       +6.8       385
x and y deltas                0       +9.2       125
push to ready                 0       +41.4      2
port scan_*                   0       +45.8      11
port vtx_* / prim_*           0       +94.2      3
freeze and clock gate enables 0       +134.2     1
SRAM write                    0       +141.1     2
SRAM read                     0       above 150  0
============================= ======= ========== =============

By stage group the view pipe has 293 failing endpoints (worst -67.5 ps) and
the shared stage 150 (worst -47.8 ps). No other unit fails.

After the clock tree (4_cts), the rasterizer input joins them: ``rast_ready``
to the enable of the output register's one gate misses by 58.5 ps, since the
gate's clock now arrives early against the mean of about 390 flops under it.

============================= ======= ==========
path class                    failing worst (ps)
============================= ======= ==========
reciprocal                    47      -59.6
port rast_* (rast_ready)      1       -58.5
FP32 operators                253     -52.7
box and record                44      -51.7
determinant                   43      -44.6
gradients                     49      -41.8
x and y deltas                1       -10.0
port scan_*                   0       +2.5
freeze and clock gate enables 0       +9.5
port rast_* outputs           0       +11.2
push to ready                 0       +53.0
SRAM write                    0       +74.3
============================= ======= ==========

Diagnosis
---------

Every arithmetic stage of release 1.2 was sized for 1.0 ns and carries
about 780 to 810 ps of logic and wire at SS where 740 ps are left after the
uncertainty and the setup time, so each misses by 40 to 70 ps.
The worst endpoints by stage:

- area to FP32 (negate, normalize and round the 42-bit determinant), -67.5 ps
- reciprocal seed lookup and first product, -54.1 ps; Newton product, -40.2 ps
- first stage of every FP32 multiply (ny, shared, gradients), -47.8 ps
- first stage of every FP32 add (z deltas, nx, ny), -45.2 ps; second stage -32.1 ps
- the two 21 x 21 determinant products, -37.4 ps (-44.6 after the tree)
- the box: the queue head select, the vertex extents and the clip in one
  stage, -46.6 ps
- the shared y deltas from the vertex set register, -10.0 ps after the tree,
  a wire from the west channel to the middle

The control paths across the block hold: the freeze to its gates keeps 9.5
ps after the tree and the push to the ready flops 53.0 ps, which is 1.2's
362 ps less the 200 ps of the shorter cycle and the compare on the push. The
SRAM read path keeps more than 150 ps. The rasterizer link misses as the
design review predicted (section Review of the 1.25 GHz grade, G1).

Fix
---

A new stage is cut in each failing operator, and the specification's
pipeline table gives the new edges (plan, section Pipeline). The empty-box
compare moves from the push to the stage ahead of P, from registered box
bounds. The output register gets leaf gates, and ``rast_ready`` and
``rast_valid`` move to the middle of the east edge.

Not run: routing, extraction and sign-off on this layout, since it was a
measurement of the cut and not a candidate.
