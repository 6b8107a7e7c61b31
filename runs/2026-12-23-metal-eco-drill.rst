Run metal-eco-drill: a metal-only timing fix through a spare buffer
====================================================================

The drill qualifies the metal-only ECO stage on the release 1.2 layout.
It changes no function and is not released. The change file is
``tests/cases/metal_eco_drill.chg``. It ran twice: first on run cand3
(commit 8ee6a82) in an earlier session, and again on the layout of run
release-1.2, the release run from a clean checkout of commit a109929,
whose design, constraints and flow are those of cand3. Both runs gave the
same change, the same wiring of each net by layer, the same XOR result, the
same slacks and SIGNOFF PASS; the figures below are from the second run
except where it says otherwise. The commands were::

    make metal-eco ECO_CHANGE=tests/cases/metal_eco_drill.chg
    make metal-eco-check
    make metal-eco-faults
    make metal-eco-slack ECO_SLACK_PINS='_47369_/B1 _47625_/A _47371_/C _47663_/B view_stage.ny_subtract.total_q\[26\]$$_DFF_P_/D'

Choice of path
--------------

We timed the layout at SS with sign-off's parasitics and listed, on the 200
worst setup endpoints, every net with three or more loads whose driver
stands within 8 um of a spare buffer, with the slack of each load. The
worst endpoint of the block with such a net, ``view_stage.ny_subtract.total_q[26]``
at +15.3 ps in that session, is reached through ``_47369_/B1`` on net
``_22018_``. An AO22x2 (SLVT) drives that net with ten loads, and nine of
them had 53 to 183 ps of slack. Those nine moved behind
``spare_c21_buf_0``, an LVT BUFx4 about 4 um away, so that the AO22 drives
the critical load and the buffer alone.

What was rewired
----------------

The change has 21 pin edits and one new net (``eco_22018_far``): the
spare's input comes off its tie net ``spare_c21_low0`` onto ``_22018_``, its
output drives the new net, and the nine loads move to the new net. The
router rerouted those three nets in 3.2 s with 37,782 other nets held, and
the stage took 28.5 s (4.0 s and 36 s in the first run).

============== ====== ======= ==== ===== ===== ===== == == ==
net            layout wire um vias M2    M3    M4    V1 V2 V3
============== ====== ======= ==== ===== ===== ===== == == ==
_22018_        base   7.308   22   3.132 4.176 0.000 11 11 0
_22018_        ECO    3.708   7    0.072 3.636 0.000 3  4  0
eco_22018_far  ECO    9.165   24   3.855 5.130 0.180 10 12 2
spare_c21_low0 base   3.999   24   2.790 0.093 1.116 17 5  2
spare_c21_low0 ECO    3.999   23   2.790 0.093 1.116 16 5  2
============== ====== ======= ==== ===== ===== ===== == == ==

In the GDS the via cuts changed by 1 on V1, 5 on V2 and 2 on V3, exactly
the change of the three nets, and V4 to V8 kept their counts.

Checks
------

============================================ ===================================================
check                                        result
============================================ ===================================================
other nets and supply wiring (the stage's    37,820 nets held, 3 changed, 0 differences; the
DEF comparison)                              self-test caught its five planted faults
router and layout design rules, antennas     0, 0, 0
instances against the base                   78,768 in both; 0 moved, re-mastered, re-oriented,
(``scripts/eco_instances.py``)               added or removed; ports, die and rows equal; the
                                             3 rewired nets listed
GDS XOR against the base                     0 on every base layer (well, fin, gate, gate cut,
(``scripts/gds_xor.py``)                     active, N and P select, LIG, LISD, V0, SDT, SLVT,
                                             LVT, boundary, die area); M2 11 shapes
                                             (0.030 um2), V1 5, V2 13, M3 7 (0.094 um2), V3 2,
                                             M4 1 (0.005 um2); M1 and M5 to M9 unchanged
equivalence of the ECO netlist with the RTL  EQUIVALENT, scan_en held at 0
sign-off, ``signoff/tsu_eco.toml``           SIGNOFF PASS, 30 checks, with frozen 10 of 10
                                             (ports, logic, clock tree, placement, base layers,
                                             pins, pin order, outline, M8, M9) and goals 7 of 7
                                             (no cell added, removed, resized or moved)
============================================ ===================================================

``make metal-eco-check`` took 6 min 46 s (7 min 19 s in the first run),
most of it the sign-off run. The row of the ECO configuration in
runs/signoff.csv was first recorded from the trial below, and both runs on
the release layout passed the record check against it.
``make metal-eco-faults`` then ran the checks' bad inputs on the release
layout: all 20 cases, clean copies and bad ones, gave the expected exit (4 min 50 s).

Slack
-----

Slacks from ``make metal-eco-slack``: the timer under the committed
functional constraints, with sign-off's extracted parasitics of each layout
(the release run's sign-off before, the ECO's sign-off run after), in ps.
The first run's figures were the same. The target fails on a pin that a
layout lacks: a first call whose endpoint name had lost its ``$`` to make
stopped at the base at SS with ``no pin``.

==================================== ========= ======== ========= ========
pin                                  SS before SS after FF before FF after
==================================== ========= ======== ========= ========
``_47369_/B1`` (setup)               +15.3     +28.1    +438.1    +446.1
``_47369_/B1`` (hold)                +228.1    +218.1   +119.5    +113.9
``_47625_/A`` (setup, moved)         +53.4     +25.8    +483.3    +469.9
``_47371_/C`` (setup, moved)         +57.5     +32.7    +467.8    +452.9
``_47663_/B`` (setup, moved)         +112.6    +84.7    +515.3    +501.8
``total_q[26]`` endpoint, setup      +15.3     +16.3    +438.1    +439.5
``total_q[26]`` endpoint, hold       +172.4    +172.4   +78.9     +78.9
block, worst setup / worst hold      +14.3 /   +14.3 /  +278.3 /  +278.3 /
                                     +22.9     +22.9    +10.6     +10.6
==================================== ========= ======== ========= ========

The AO22's load fell from 6.0 to 1.6 fF, and the path through the net
gained 12.8 ps. The endpoint gained only 1.0 ps, because another path into
it, which does not pass the net, now sets its slack. The moved loads lost
20 to 29 ps at SS and keep at least 25.8 ps. A fix of that endpoint would have to
treat its other paths as well. The drill shows the stage's mechanism and
checks; it does not raise the block's worst slack.

Second drill: an inverter pair
------------------------------

To carry spare gates other than a buffer, and a chain of two spares with a
net between them, a second drill ran on the same release layout from
``tests/cases/metal_eco_drill_inverters.chg``, with its own build and
sign-off folders::

    make metal-eco ECO_CHANGE=tests/cases/metal_eco_drill_inverters.chg ECO_DIR=build/metal-eco-inv
    make metal-eco-check ECO_DIR=build/metal-eco-inv ECO_SIGNOFF_OUT=build/signoff/metal-eco-inv
    make metal-eco-slack ECO_DIR=build/metal-eco-inv ECO_SIGNOFF_OUT=build/signoff/metal-eco-inv ECO_SLACK_PINS='...'

The same worst path into ``total_q[26]`` passes ``_47649_/A`` on net
``_22157_``, which an AO222x2 (SLVT) drives with six loads. The four loads
with 79 to 156 ps of setup slack at SS moved behind ``spare_c21_inv_4`` and
``spare_c21_inv_5`` in series (LVT INVx1, about 2 um from the driver), so
that the AO222 drives the two near loads and one inverter, and the pair
keeps the polarity. The change has 14 pin edits and two new nets; the
router rerouted five nets (the two new ones, ``_22157_`` and the two tie
nets that lost an inverter input) in 3.4 s and the stage took 32 s.

============== ====== ======= ==== ===== ===== ===== == == ==
net            layout wire um vias M2    M3    M4    V1 V2 V3
============== ====== ======= ==== ===== ===== ===== == == ==
_22157_        base   5.832   15   1.080 4.752 0.000 7  8  0
_22157_        ECO    7.002   11   2.214 4.788 0.000 4  7  0
eco_22157_mid  ECO    0.432   4    0.270 0.162 0.000 2  2  0
eco_22157_far  ECO    5.976   15   0.378 4.410 1.188 5  6  4
spare_c21_low2 base   3.906   23   3.834 0.072 0.000 21 2  0
spare_c21_low2 ECO    3.744   22   3.672 0.072 0.000 20 2  0
spare_c21_low3 base   3.906   23   3.834 0.072 0.000 21 2  0
spare_c21_low3 ECO    3.906   22   3.834 0.072 0.000 20 2  0
============== ====== ======= ==== ===== ===== ===== == == ==

Every check passed: 37,819 other nets held with 0 differences, 0 route
and layout violations, 78,768 instances unchanged, the GDS XOR 0 on every
base layer (M2 12 shapes, V1 10, V2 13, M3 7, V3 4, M4 1; M1 and M5 to M9
unchanged), the ECO netlist EQUIVALENT to the RTL, and SIGNOFF PASS with
``signoff/tsu_eco.toml`` (30 checks, frozen 10 of 10, goals 7 of 7, record
17 of 17). ``make metal-eco-check`` took 6 min 58 s.

==================================== ========= ======== ========= ========
pin                                  SS before SS after FF before FF after
==================================== ========= ======== ========= ========
``_47649_/A`` (setup)                +15.3     +22.1    +438.9    +443.3
``_47649_/A`` (hold)                 +234.0    +230.3   +123.3    +121.0
``_47701_/A1`` (setup, near load)    +18.6     +25.0    +438.1    +442.2
``_47508_/A1`` (setup, moved)        +79.1     +44.0    +479.2    +462.3
``_47588_/A1`` (setup, moved)        +80.1     +48.4    +476.8    +460.0
``_47774_/A2`` (setup, moved)        +112.4    +80.5    +508.1    +491.3
``_47784_/A2`` (setup, moved)        +156.4    +124.7   +529.1    +512.4
``total_q[26]`` endpoint, setup      +15.3     +16.8    +438.1    +438.4
``total_q[26]`` endpoint, hold       +172.4    +172.4   +78.9     +78.9
block, worst setup / worst hold      +14.3 /   +14.3 /  +278.3 /  +278.3 /
                                     +22.9     +22.9    +10.6     +10.6
==================================== ========= ======== ========= ========

The path through the net gained 6.7 ps at SS, half the buffer drill's
gain, since the pair's first inverter loads the AO222 and the near load
``_47701_`` stays on it. The moved loads lost 32 to 35 ps, about two
inverter delays, and keep at least 44.0 ps. As in the first drill, the
endpoint gained only 1.5 ps, because other paths into it set its slack.

Trial on run cand2
------------------

A first drill ran on run cand2 (commit 28ab430), a layout that was not
released. There the net ``_19896_`` of ``view_stage.area_reciprocal`` gave
ten of its 13 loads to ``spare_c31_buf_0`` (then an RVT cluster with LVT
buffers): the path through the net went from +17.1 to +50.1 ps at SS, its
endpoint from +17.1 to +17.4 ps, and every check above passed. Sign-off
then failed only its record check, since runs/signoff.csv had no row for
the ECO configuration, and a run with ``--record`` added it.

What was not checked
--------------------

The drills used a spare buffer and a pair of spare inverters. No spare
logic gate with more than one input, flop or tie cell has yet been wired in
by the stage, and the stage has not yet carried a change
of function, which needs a resynthesized netlist as the configuration's
``synth``. Opens on the changed nets rest on the router's violation report
and sign-off's routing check.
