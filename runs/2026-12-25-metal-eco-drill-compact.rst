Run metal-eco-drill-compact: a spare buffer on a setup path of the compact part
===============================================================================

The compact part of release 2.2 has its own netlist, layout and spare pool,
so the metal-only ECO stage was drilled on it with its own configuration
(``signoff/tsu_compact_eco.toml``: the compact design description, its base
in ``build/tsu_compact`` and both limits files). The base is run compact4
(the settings of commit eaaedc5; its final DEF equals run release-2.2's
compact part byte for byte), with its sign-off run in
``build/compact/signoff/full``. The change is the draft of ``make
eco-candidates`` with its gain estimate, in
``tests/cases/metal_eco_drill_compact.chg``. The drill changes no function
and is not released. The verdict is SIGNOFF PASS with the compact ECO
configuration, and the change gained 2.2 ps at the load on its path, where the
listing estimated 1.8 ps, and 1.1 ps at the path's endpoint.

The commands were::

    make eco-candidates PART=compact
    make metal-eco PART=compact ECO_CHANGE=tests/cases/metal_eco_drill_compact.chg THREADS=4
    make metal-eco-check PART=compact ECO_SIGNOFF_VARS="-j 3 --record" THREADS=3
    make metal-eco-slack PART=compact THREADS=2 ECO_SLACK_PINS='_56296_/B shared_stage.z_subtract1.leading_r[3]$$_DFF_P_/D spare_c12_buf_1/A _56291_/B1 _56319_/A1 _56330_/A1 _56340_/A1'
    make metal-eco-faults PART=compact THREADS=3
    make spare-report-eco PART=compact ECO_CHANGE=tests/cases/metal_eco_drill_compact.chg
    make spare-faults-eco PART=compact ECO_CHANGE=tests/cases/metal_eco_drill_compact.chg

Choice of change
----------------

``make eco-candidates`` timed the 20 worst setup endpoints at SS with
sign-off's parasitics and listed 50 candidates on 177 nets. It made each
candidate's edits in the timer with estimated wires and predicted 15 of them
to gain. It proposed candidate 16: net ``_30133_``, driven by an
``INVx3`` on setup path 11 (+16.1 ps into
``shared_stage.z_subtract1.leading_r[3]``), has 17 loads, and the four with
150 ps or more of setup slack move behind ``spare_c12_buf_1``, an LVT
``BUFx4`` 12.6 um from the centre of the net's loads. The first candidates
of the ranking were predicted to lose (up to 37.8 ps) or to make a new
setup failure, and were not proposed.

Estimate and measurement
------------------------

Setup slack at SS and hold slack at FF in ps, the base and the ECO each with
its own sign-off parasitics (``make metal-eco-slack``), beside the listing's
estimate:

====================================================== =============== =============== ================
pin                                                    base            ECO             estimate
====================================================== =============== =============== ================
``_56296_/B`` (the load on the path), setup SS         +16.06          +18.27          +15.2 to +17.1
``leading_r[3]/D`` (the path's endpoint), setup SS     +16.06          +17.12          \-
moved loads, worst hold at FF                          +46.95          +66.06          +69.0
moved loads, worst setup at SS                         +234.53         +192.47         \-
design, worst setup at SS / hold at FF                 +14.14 / +9.72  +14.14 / +9.72  no new failure
====================================================== =============== =============== ================

The listing times the load on the path, and there the change gained 2.2
ps against the estimated 1.8 ps; the estimate's slack after the change
(+17.1 ps) came within 1.2 ps of the measured one, and its slack before the
change read 0.9 ps lower than sign-off's parasitics, since it times the
changed net with its own wire model on both sides. At the path's endpoint
the gain was 1.06 ps, because the endpoint's worst path now runs through
another load of the net. The design's worst setup and hold did not move,
since the path is not the worst, and the moved loads kept 66.1 ps of hold
at FF.

What was rewired
----------------

The change has 13 edits and one new net (``eco_30133_far``). The router
rerouted three nets with 40,749 other nets held.

=============== ====== ======= ==== ===== ====== ===== ====== == == == ==
net             layout wire um vias M2    M3     M4    M5     V1 V2 V3 V4
=============== ====== ======= ==== ===== ====== ===== ====== == == == ==
_30133_         base   11.304  38   2.952 5.292  3.060 0.000  18 16 4  0
_30133_         ECO    17.010  30   2.880 13.626 0.504 0.000  15 13 2  0
eco_30133_far   ECO    17.583  16   0.141 1.530  3.816 12.096 5  5  4  2
spare_c12_low1  base   3.852   19   2.718 0.018  1.116 0.000  15 2  2  0
spare_c12_low1  ECO    3.852   18   2.718 0.018  1.116 0.000  14 2  2  0
=============== ====== ======= ==== ===== ====== ===== ====== == == == ==

The masks touched are M2, V1, V2, M3, V3, M4, V4 and M5. The GDS XOR
against the base changed M2 (2 shapes), V1 (3), V2 (2), M3 (4, 0.182 um2),
V3 (4), M4 (3, 0.032 um2), V4 (2) and M5 (1, 0.291 um2), and no base layer,
M1 or M6 to M9.

Checks
------

============================================ ===================================================
check                                        result
============================================ ===================================================
other nets and supply wiring (the stage's    40,749 nets held, 3 changed, 0 differences; the
DEF comparison)                              self-test caught its planted faults
router and layout design rules, antennas     0, 0, 0
instances against the base                   PASS, no instance, port or outline difference
GDS XOR against the base                     PASS, no difference on base layers
digest of the base layers (``--below-m1``    17 of 17 equal to release 2.2's compact digest, 27
against the compact digest)                  metal layers not compared
equivalence of the ECO netlist with the RTL  EQUIVALENT at depth 2, scan_en held at 0
spare report of the ECO layout               @@SPARE_ECO@@
bad inputs of the checks                     @@ECO_FAULTS@@
(``make metal-eco-faults``)
sign-off, ``signoff/tsu_compact_eco.toml``   SIGNOFF PASS tsu-compact-eco, 29 checks (record
                                             written)
============================================ ===================================================

Not checked
-----------

The listing's estimate was checked against this one change and release
2.1's drill only. The sign-off ran with three cores beside the release run,
so its times are not comparable with other runs.
