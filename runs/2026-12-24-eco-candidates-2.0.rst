Run eco-candidates-2.0: candidate nets of a metal-only fix on release 2.0's layout
===================================================================================

The nets for release 2.0's ECO drill were chosen with a timer script that
was never part of the project. ``make eco-candidates`` now does that
listing. It times the final netlist at SS with a sign-off run's parasitics,
walks one path into each of the worst setup endpoints, and for every net
with more than one load it lists the loads that keep the margin and could
move behind a spare buffer, with the nearest free spare buffer and its
distance from the loads' centre. The candidates are ranked by the slack of
the path and then by the number of loads that can move, and a draft change
file is written for the first. This is the first run of the target. It used
the layout of run h1 (commit 5420500), which the drill record shows is the
release layout, and the parasitics of h1's full sign-off run. The scripts
are those of commit bed4dbd.

The commands were, from the worktree::

    V="ECO_CAND_LAYOUT=/var/cache/bamako-tsu/wt-h1/tsu ECO_CAND_SIGNOFF=/var/cache/bamako-tsu/wt-h1/signoff/full PIN_CPUS=5-6"
    make eco-candidates $V ECO_CAND_OUT=build/tsu/reports ECO_CAND_RUN=h1
    make eco-candidates $V ECO_CAND_OUT=build/n400/reports ECO_CAND_RUN=h1 ECO_CAND_COUNT=400
    make eco-candidates-faults $V

Candidates at the defaults
--------------------------

With 20 endpoints and a 150 ps margin the timer gave a worst setup slack of
+14.1 ps, which matches sign-off, and the SPEF annotated every driver that
has a load. The 676 drivers it leaves bare are unconnected outputs (the
unused carry of an adder, for example). The 20 paths hold 195 nets with more
than one load. In 53 of them at least one load keeps 150 ps, and 142 have
none. Every one of the 32 spare buffers is free on this layout, and no net
has its nearest free buffer beyond the 34 um bar. The first rows::

    eco_candidates: annotation 0 of 43087 driver pins with loads unannotated, 676 unannotated and 0 partially annotated in all
    eco_candidates: 20 paths written to build/tsu/reports/eco_candidates.paths
    ==== ======= ======= ==== ===== ================ =============== ======== =============== =============
    rank net     driver  Vt   loads load on the path path slack (ps) can move           spare distance (um)
    ==== ======= ======= ==== ===== ================ =============== ======== =============== =============
    1    _22450_ INVx4   LVT  26    rebuffer990/A              +14.1        5 spare_c21_buf_1          21.6
    2    _22489_ AND3x2  LVT  6     remap2676/B                +14.1        3 spare_c21_buf_1          18.6
    3    _22488_ AND4x1  LVT  4     _50086_/C                  +14.1        3 spare_c21_buf_1          22.6
    4    _22487_ AND5x1  LVT  4     _50085_/D                  +14.1        3 spare_c31_buf_0          23.6
    5    net990  INVx4   LVT  15    _50053_/B2                 +14.1        3 spare_c21_buf_1          24.9
    ...
    eco_candidates PASS: 53 candidates of 195 nets on 20 paths, first _22450_

The draft change for ``_22450_`` moves 5 of its 26 loads (168.5 to
457.4 ps) behind ``spare_c21_buf_1``. The other 21 loads keep 61 to 139 ps
and stay on the inverter, so the gain on the path is likely small. The
draft was not run through ``make metal-eco``.

Where net1637 comes out
-----------------------

``net1637`` is not among the candidates at the defaults. Its path into
``output_stage.g_output[0].data[11]`` has +22.1 ps and is the 347th worst
setup endpoint at SS, while the 20 worst lie between +14.06 and +15.95 ps.
With 400 endpoints, the count used when the drill's net was chosen, it is
candidate 361 of 386 (1,404 nets). All eight loads that the drill moved are
listed as movable, and their slacks equal those that ``make
metal-eco-slack`` gave on the release layout.

===================== ============================ ===========================
figure                drill, release layout        this run (400 endpoints)
===================== ============================ ===========================
path slack            +22.1 ps                     +22.1 ps
driver                BUFx2, RVT, 9 loads          BUFx2, RVT, 9 loads
``_39214_/C2``        +183.4 ps                    +183.4 ps
``_39171_/A1``        +204.7 ps                    +204.7 ps
``_39952_/C2``        +217.5 ps                    +217.5 ps
loads moved           8                            8 (the same pins)
spare                 ``spare_c22_buf_0``          ``spare_c22_buf_1``, 5.8 um
                                                   from the loads' centre
===================== ============================ ===========================

The listing takes ``spare_c22_buf_1`` rather than ``spare_c22_buf_0``
because it lies 0.4 um closer to the loads' centre. Both sit in cluster c22,
and both are free on this layout.

Bad inputs
----------

``make eco-candidates-faults`` held 11 of 11 expectations in 86 s. Each bad
input failed with its own message and the good input passed:

================================ ==================================================================
input                            message
================================ ==================================================================
missing SPEF, timer              ``no SPEF file .../no_such/SS.spef``
missing SPEF, listing            ``no SPEF .../no_such/SS.spef``
netlist of another design        ``... does not annotate 8 drivers of the netlist's nets (first
                                 carry/Y), so it was not extracted from this netlist``
DEF with no spares               ``no spare cells in the DEF``
spare outside the pool           ``spare_c99_buf_1: not a cell of the spare pool, so it cannot be
                                 classified``
margin of 100,000 ps             ``no candidate among 195 nets on 20 paths (margin 100000 ps, bar
                                 34 um)``
reach bar of 0.5 um              ``no candidate among 195 nets ...``, every net with a movable load
                                 marked ``spare beyond the bar``
garbled load line                ``garbled.paths:6: unparsed line: ...``
path file with no path           ``no path``
================================ ==================================================================

A margin that no load reaches fails with "no candidate" (exit 1) and writes
no draft change file, since an empty table is never a pass.

The check was seen to fail twice. Its first run missed the other design's
netlist. The timer stopped with ``unsupported object type Port``, because
the annotation report lists input ports among the bare drivers. Its second
run stopped with ``annotation report lists 12 drivers, its counts give 8``,
because the report's partial section also lists each missing load under its
driver. Both were fixed in the timer script (commit bed4dbd), and the
expectation held after that. We also ran the faults against a copy of the
listing that skips spares outside the pool, before the 0.5 um case was
added. It held 9 of 10 and ended with MISS on ``spare outside the pool``,
because the copy stopped with a bare ``'spare_c99_buf_1'`` instead of the
message.

The first faults run also showed a scan input (``SI`` of an SDFH flop, 652
ps) among the movable loads. Its slack is that of the functional mode, so
scan inputs now stay on their net. The default listing lost 5 candidates
for that (58 before, 53 after).

Time
----

=================================== ===========
target                              time
=================================== ===========
``make eco-candidates``, 20 paths   69 s
``make eco-candidates``, 400 paths  71 s
``make eco-candidates-faults``      86 s
=================================== ===========

The timer takes most of that time. A run that stopped right after reading
the SPEF took 16 s.

What was not checked
--------------------

- No draft change was run through the ECO stage or timed after the change,
  so the gain of each candidate is unknown. The listing does not estimate
  it.
- Only one path per endpoint is walked. Both ECO drills found that another
  path into the endpoint then set its slack.
- Each net gets its nearest free buffer independently, so several
  candidates name the same spare (``spare_c21_buf_0`` in 44 rows,
  ``spare_c21_buf_1`` in 42). Two changes from one listing can claim one
  spare.
- The distance is Manhattan between cell centres, from the spare to the
  centre of all the net's loads. The bar is not applied to the farthest
  moved load or to the driver, and routing is not looked at.
- Hold is not looked at. Moving loads behind a buffer delays them, but the
  loads that stay become faster (the drill's path load lost 28 ps of hold
  at SS).
- Loads that are untimed in the functional mode, clock pins and output
  ports never move.
- The faults cover one netlist of another design with the top name ``tsu``.
  A netlist with another top name stops at the link, and no case runs it.
