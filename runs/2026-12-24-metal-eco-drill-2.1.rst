Run metal-eco-drill-2.1: a spare buffer on the worst setup path of release 2.1
==============================================================================

Release 2.1 has a new netlist and a new layout, so the metal-only ECO stage
was drilled again on it, with a change taken from the layout's own paths by
``make eco-candidates``. The base is run frozen (commit d22250a, the layout
of release 2.1: its final DEF equals run release-2.1's byte for byte), in
``build/tsu`` with its sign-off run in ``build/signoff/full``. The drill
changes no function and is not released. Its change file is
``tests/cases/metal_eco_drill_2.1.chg``. The verdict is SIGNOFF PASS with
``signoff/tsu_eco.toml``, but the change cost the path it aimed at 5.8 ps
(section Slack).

The commands were::

    make eco-candidates
    make metal-eco ECO_CHANGE=tests/cases/metal_eco_drill_2.1.chg THREADS=4 PIN_CPUS=0-3
    make metal-eco-check ECO_SIGNOFF_VARS="-j 4 --record" THREADS=4 PIN_CPUS=0-3
    make metal-eco-faults PIN_CPUS=0-3 THREADS=4
    make metal-eco-slack PIN_CPUS=0-3 THREADS=4 ECO_SLACK_PINS='_44898_/A _44931_/A _42986_/B1 spare_c00_buf_1/A view_stage.right_x\[20\]$$_DFF_P_/D'
    make spare-report-eco ECO_CHANGE=tests/cases/metal_eco_drill_2.1.chg
    make spare-faults-eco ECO_CHANGE=tests/cases/metal_eco_drill_2.1.chg

Choice of path
--------------

``make eco-candidates`` timed the 20 worst setup endpoints at SS with
sign-off's parasitics and listed 36 candidates of 96 nets. Its draft change
is the first one: the worst path, +14.3 ps into ``view_stage.right_x[20]``,
leaves ``vertex_select.set_v1[0]`` (an LVT ``SDFHx1``) on net ``_05641_``,
which has four loads. The critical load is ``_44898_/A``, one is the scan
input of ``vertex_select.set_v0[30]``, which the candidate list does not
move, and ``_42986_/B1`` has only 131.6 ps. The one load with 150 ps or more,
``_44931_/A`` (+528.2 ps), moves behind ``spare_c00_buf_1``, an LVT BUFx4
9.2 um from the centre of the net's loads. The change file is the draft with
its header reworded.

What was rewired
----------------

The change has 5 pin edits and one new net (``eco_05641_far``). The router
rerouted three nets in 8.4 s with 42,340 other nets held, and the stage took
81 s.

=============== ====== ======= ==== ===== ===== ===== == == ==
net             layout wire um vias M2    M3    M4    V1 V2 V3
=============== ====== ======= ==== ===== ===== ===== == == ==
_05641_         base   2.358   10   0.738 0.504 1.116 4  4  2
_05641_         ECO    10.467  14   2.178 6.309 1.980 4  5  5
eco_05641_far   ECO    9.417   6    0.111 5.526 3.780 2  2  2
spare_c00_low1  base   3.864   19   2.718 0.030 1.116 15 2  2
spare_c00_low1  ECO    3.864   18   2.718 0.030 1.116 14 2  2
=============== ====== ======= ==== ===== ===== ===== == == ==

The masks touched are M2, V1, V2, M3, V3 and M4. The GDS XOR against the
base changed M2 (3 shapes, 0.039 um2), V1 (3), V2 (3), M3 (6, 0.213 um2), V3
(9) and M4 (4, 0.169 um2), and no base layer, M1 or M5 to M9.

Checks
------

============================================ ===================================================
check                                        result
============================================ ===================================================
other nets and supply wiring (the stage's    42,404 nets held, 3 changed, 0 differences; the
DEF comparison)                              self-test caught its five planted faults
router and layout design rules, antennas     0, 0, 0
instances against the base                   PASS, no instance, port or outline difference
(``scripts/eco_instances.py``)
GDS XOR against the base                     PASS, no difference on base layers
digest of the base layers (``--below-m1``    17 of 17 equal to release 2.1's digest, 27 metal
against release 2.1's digest)                layers not compared
equivalence of the ECO netlist with the RTL  EQUIVALENT, scan_en held at 0
spare report of the ECO layout               PASS, largest distance 31.3 um; its bad inputs 22
                                             of 22 held (``make spare-faults-eco``)
bad inputs of the checks                     20 passed, 0 failed (15 min 46 s)
(``make metal-eco-faults``)
sign-off, ``signoff/tsu_eco.toml``           SIGNOFF PASS, 29 checks (record written)
============================================ ===================================================

Slack
-----

From ``make metal-eco-slack``: the timer under the committed functional
constraints, with sign-off's parasitics of each layout (run frozen's
sign-off before, the drill's sign-off after), in ps. The spare's input is
tied off in the base, so it has no slack there.

==================================== ========= ======== ========= ========
pin                                  SS before SS after FF before FF after
==================================== ========= ======== ========= ========
``_44898_/A`` (setup, stays)         +14.4     +8.5     +336.5    +333.3
``_44931_/A`` (setup, moved)         +528.2    +485.7   +637.3    +616.6
``_42986_/B1`` (setup, stays)        +131.6    +125.2   +427.6    +424.6
``spare_c00_buf_1/A`` (setup)        none      +485.7   none      +616.6
``right_x[20]`` endpoint, setup      +14.4     +8.5     +336.5    +333.3
``right_x[20]`` endpoint, hold       +72.3     +72.1    +39.6     +39.6
block, worst setup / worst hold      +14.4 /   +8.5 /   +144.4 /  +144.4 /
                                     +18.9     +19.2    +7.5      +7.5
==================================== ========= ======== ========= ========

The change made its own target worse. ``_44931_/A`` sat beside the driver,
and the spare stands 9.2 um away, so the net to the critical load grew from
2.4 to 10.5 um of wire and took the buffer's input pin in place of the
light load. The path lost 5.8 ps at SS and is still the block's worst, at
+8.5 ps. ``make eco-candidates`` ranks nets by their place on the worst
paths and counts the loads that may move, but it estimates no gain, so a
net whose only movable load is close to the driver and far from every free
buffer can come first. The drill still exercised every step and check of
the stage on the 2.1 layout; a real setup fix would take a candidate with
more movable loads (rank 7, ``_08745_`` with 30 loads, five of them
movable) and be judged by its slack before it is routed.

Sign-off
--------

``make metal-eco-check`` with ``--record`` (``build/signoff/metal-eco``, 42
min with ``-j 4`` beside the release run) passed 29 checks and wrote the
15 ``tsu-eco`` figures into runs/signoff.csv, replacing release 2.0's
drill rows::

    PASS  frozen       10 of 10 items passed, 321 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tsu-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Frozen held 10 of 10 (ports, logic, clock tree, placement, base layers,
pins, pin order, outline, M8, M9) and the goals 8 of 8 (no cell added,
removed, resized or moved, the frozen die and the power goal). Against run
frozen's sign-off, setup at SS went from +14.354 to +8.537 ps, hold at FF
stayed at +7.48 ps, the wire length went from 272,663 to 272,680 um, and
power (an estimate) stayed at 58.49 mW.

What was not checked
--------------------

No second sign-off run compared the drill with its recorded rows. Opens on
the changed nets rest on the router's violation report and sign-off's
routing check. Figures that include the SRAMs are estimates.
