Leakage trace of release 2.1 (runs k2-default, k2-retry, k2-exchange and r20)
================================================================================

Release 2.1's standard cells leak 21.0 uW at TT after leakage recovery
against release 2.0's 15.0 uW, with 20.1% LVT and 3.0% SLVT left against
18.5% and 1.3%. We traced which cells recovery left fast and what holds
them, rebuilt release 2.0's layout to compare, and tried a second attempt of
the recovery stage on a copy of release 2.1's ``5_2_eco`` database.

The runs:

- k2-default: the recovery stage on a copy of release 2.1's ``5_2_eco.odb``
  with ``RECOVER_RETRY`` at 0, once with the stage as released and once with
  the stage of this record's commit, four threads on four cores.
- k2-retry: the same copy with ``RECOVER_RETRY`` at 1, the stage of this
  record's commit.
- k2-exchange: the same copy with a trial form of the retry that also moved
  stage-made RVT cells back to LVT on the missing paths (not committed).
- r20: release 2.0's flow, ``make recover`` in an export of commit b4ba70a,
  in a folder of its own, four threads (synthesis too, where the release ran
  eight).

Every timing and leakage figure per cell comes from ``scripts/leakage_trace.py``
on the stage's own extraction (``5_3_recover.spef``) in the sign-off timer's
reading of the committed SDCs, and TT leakage per instance with no activity,
as ``scripts/leakage.py`` takes it. The SRAM leakage rests on the abstract
view and is left out of every figure here.

Where the leakage stays
-----------------------

Release 2.1's final layout holds 9,251 LVT and SLVT cells, which leak 17.54
of the standard cells' 21.42 uW at TT (the instance sum; the power report's
rows give 21.0 uW). Release 2.0, as run r20 rebuilt it, holds 7,960 that leak
11.51 of 15.55 uW. The groups are those of ``scripts/power_groups.py``, and
the logic of synthesis goes to the unit of the registers its outputs reach.

==================================== ======= ======== ======== ======= ======== ========
group                                2.1 LVT 2.1 SLVT 2.1 TT   2.0 LVT 2.0 SLVT 2.0 TT
                                                      uW                        uW
==================================== ======= ======== ======== ======= ======== ========
registers                            594     154      6.268    583     50       3.969
synthesized logic, view pipe         4,034   658      6.079    3,640   261      3.798
synthesized logic, shared stage      1,593   258      2.494    1,481   138      1.720
timing repair buffers                403     106      1.020    323     42       0.592
spares                               640     0        0.645    640     0        0.645
rasterizer link                      771     13       0.490    781     5        0.434
clock tree and clock gates           0       9        0.350    0       9        0.350
SRAM port gates and branch buffer    2       5        0.190    -       -        -
other logic                          11      0        0.006    7       0        0.004
hold buffers                         0       0        0        0       0        0
all                                  8,048   1,203    17.542   7,455   505      11.511
==================================== ======= ======== ======== ======= ======== ========

The 6.0 uW of difference lies in the arithmetic and its registers. The 698
more SLVT cells leak 6.1 uW, and 104 of them are registers (31 nW each at
SLVT, against 2.7 nW at LVT). The rules of the stage hold the same cells in
both releases (the link, the output register's SLVT gates, the spares), and
release 2.1's own additions, the SRAM port gates and their SLVT branch
buffer, leak 0.19 uW.

By the class of the worst setup path through each cell (``scripts/path_classes.py``,
the worst endpoint path that runs through the cell, at SS in the func mode),
SLVT cells only:

============================= ========== ========== ========== ==========
path class                    2.1 SLVT   2.1 TT uW  2.0 SLVT   2.0 TT uW
============================= ========== ========== ========== ==========
FP32 operators                453        4.395      213        1.717
determinant                   149        1.200      90         1.075
x and y deltas                106        1.390      11         0.385
reciprocal                    67         0.834      9          0.253
box and record                69         0.660      36         0.288
gradients                     53         0.508      14         0.139
rasterizer ports (link)       21         0.431      14         0.395
on no endpoint's worst path   268        1.541      107        0.572
others                        17         0.416      11         0.411
============================= ========== ========== ========== ==========

Every one of the cells left fast has at least the 10 ps margin of setup
slack at SS, since recovery stops there. In the trace's timer 1,083 of
2.1's 1,203 SLVT cells lie within 10 ps of the margin (10 to 20 ps),
against 450 of 2.0's 505.

What holds them
---------------

Every cell that the stage's rules let through was taken back at least once
or never rose over a step's floor, so run k2-retry's second attempt, which
starts from exactly release 2.1's state, tells what holds it now. Release
2.1's cells by what holds them, in TT uW (counts in brackets):

==================================== ================ ================ ================
held by                              LVT              SLVT             all
==================================== ================ ================ ================
setup at SS, taken back again        2.208 (2,472)    3.598 (335)      5.806 (2,807)
setup at SS, never over the floor    2.791 (3,988)    7.042 (826)      9.833 (4,814)
rules of the stage                   1.035 (1,413)    0.641 (27)       1.676 (1,440)
swap order and stopping rule         0.120 (169)      0.064 (13)       0.184 (182)
hold at FF                           0.016 (6)        0.029 (2)        0.045 (8)
no slower footprint                  0                0                0
==================================== ================ ================ ================

"Never over the floor" cells kept under the step's floor in the stage's own
timer at every step down to the last, whose floor is the 10 ps margin
itself; the sign-off timer reads 10 to 20 ps for most of them. The rules
are the link (784 cells), the spares (640, dont_touch), the clock gates
(15: the nine SLVT output register gates and six of the eight SRAM port
gates) and one clock-net driver, the SLVT SRAM branch buffer. Every cell has
a slower twin of the same footprint. Setup at SS holds 733 of the 748
registers (415 taken back again, 318 never over the floor), 4,574 of the
view pipe's 4,692 logic cells, 1,803 of the shared stage's 1,851 and 500 of
the 509 timing repair buffers. Hold at FF holds 7 registers. The full tables, also by path class, are the
output of ``scripts/leakage_trace.py tables`` (below).

Cause
-----

The recovery stage is the same in both releases. ``git diff b4ba70a 6ac52e3
-- flow/recover.tcl flow/setup.tcl constraints/`` is empty, and of the
settings only the SRAM clock branch's changed in ``flow/config.mk``, none of
which the stage reads (``ROUTED_SETUP_MARGIN`` 10 ps, ``ROUTED_HOLD_MARGIN``
11 ps, the Vt tags and libraries are as they were). ``tools/tools.mk``
changed only the name of the equivalence command. Run r20 rebuilt release 2.0 through recovery
and gave its figures again: 40,297 cells, 62.4 / 23.0 / 14.5% before and
80.2 / 18.5 / 1.3% after, 486.3 to 168.3 uW at SS in the stage's log.

What differs is the layout the stage is given. Release 2.0's came with far
more setup slack on its arithmetic, and so with SLVT cells that recovery
could take back. The stage's log gives its endpoints at SS before recovery::

    slack (ps)     0    20    40    60    80   100
    2.1 (k2)      12   183   351   386   501   545
    2.0 (r20)      1     4    44   189   551   630

546 of release 2.1's endpoints had less than 60 ps, against 49 of release
2.0's. In its first SLVT step the stage found 3,837 SLVT cells with 74 ps or
more in release 2.0 and 815 in release 2.1.

The slack comes from the route stage's repair. After the first global route
release 2.0 read -0.4 ps at SS, and the repair resized 6,612 cells (1,555 up,
5,017 to a faster Vt) to +21.5 ps. Release 2.1 read +4.0 ps there, and the
repair resized 1,636 (152 up, 313 down, 1,171 to a faster Vt) to +11.3 ps::

    r20  [INFO RSZ-0051] Resized 6612 instances: 1555 up, 0 up match, 40 down, 5017 VT
    r20  5_1_grt: worst setup slack 21.5 ps (slow), worst hold slack 10.0 ps (fast)
    2.1  [INFO RSZ-0051] Resized 1636 instances: 152 up, 0 up match, 313 down, 1171 VT
    2.1  5_1_grt: worst setup slack 11.3 ps (slow), worst hold slack 10.1 ps (fast)

SLVT cells by stage:

=========== ========= =========
stage       2.1       2.0 (r20)
=========== ========= =========
synthesis   4,112     4,196
placed      2,535     2,451
clock tree  3,954     3,278
routed      4,081     5,863
ECO         4,083     5,863
recovered   1,203     505
=========== ========= =========

Recovery takes the faster Vt of release 2.0's route repair back, but not its
1,555 larger cells, which stay faster at RVT and LVT. We read this as the
cause: release 2.0's arithmetic kept the headroom of a repair that a 0.4 ps
miss set off, and release 2.1's, whose first route met timing, never got it.
The upsizing was not separated from the Vt swaps by a run of its own.

Fix for the compact part
------------------------

Recovery cannot give that headroom back, since it only swaps a cell for its
twin of the same footprint. Within the stage, what it leaves to a second try
is small. ``RECOVER_RETRY`` (``flow/config.mk``, 0 by default) runs both
flavour steps once more after the first attempt, with the taken-back swaps
cleared, and writes each retried cell's outcome into the report
(``retry cell NAME<tab>TARGET OUTCOME FIRST``). On release 2.1's copy it
moved 13 more cells off SLVT and 158 off LVT, and saved 0.17 uW at TT::

    5_3_recover retry SL to L: 13 cells kept, 337 taken back
    5_3_recover retry L to R: 171 cells kept, 2479 taken back
    5_3_recover after: cells 40003: RVT 30923 (77.3%), LVT 7890 (19.7%), SLVT 1190 (3.0%)
    5_3_recover after: slow setup 10.0 hold 26.8, shift_slow setup 579.6 hold 26.8, fast setup 138.4 hold 11.0, shift_fast setup 696.2 hold 11.0

For the compact part at an output queue depth of 2 in the smaller outline we
propose to build with ``RECOVER_RETRY=1``. Its gain here is 0.8% of the
standard cells' leakage, at the same worst slacks, in 753 s against 377 to
567 s for the default on the same shared cores. The compact part's denser
placement will likely enter recovery with even less headroom, and the lever
that release 2.0 shows is the route stage's repair: with a setup margin
there (``SETUP_SLACK_MARGIN``, 0 ps, which the clock tree and route stages
share) the repair sizes up the arithmetic, and recovery then takes the
faster Vt back. That margin is a setting of the route stage, which this
change does not touch, and it was not measured.

Retrying the SLVT step right after it, before the RVT step could spend the
room, kept 12 of 399 (run k2-step, stopped after its SLVT retry, not
committed), so the order of the steps does not hold them either. Run
k2-exchange tried more. On the SLVT retry, a setup path that missed first
took an LVT cell back from RVT, one the stage itself had moved. It moved 112
cells back to LVT for 18 SLVT swaps (13 without the exchange), which raised
the leakage at SS from 209.429 to 209.634 uW, so the stage took the
exchange back whole. Its first form ended in ``paths still miss after 60
rounds``, since an upgrade's input load slowed paths that no swap explained.
It is not committed.

Measured on the copy of release 2.1's ``5_2_eco`` database. Vt mix from
``scripts/vt_mix.py``, TT leakage from ``scripts/leakage_trace.py leakage``
(the instance sum; ``scripts/leakage.py`` prints 21.0 uW for all three) and
slacks from the stage's report on its own extraction:

=============================== ============== ============== ============== ==============
figure                          release 2.1    k2-default     k2-retry       k2-exchange
=============================== ============== ============== ============== ==============
RVT cells                       30,752 (76.9%) 30,752 (76.9%) 30,923 (77.3%) 30,923 (77.3%)
LVT cells                       8,048 (20.1%)  8,048 (20.1%)  7,890 (19.7%)  7,877 (19.7%)
SLVT cells                      1,203 (3.0%)   1,203 (3.0%)   1,190 (3.0%)   1,203 (3.0%)
TT leakage, standard cells (uW) 21.419         21.419         21.253         21.311
SS leakage, stage (uW)          209.429        209.429        207.812        208.210
worst setup, SS, func (ps)      10.01          10.01          10.01          10.01
worst setup, SS, shift (ps)     579.61         579.61         579.61         579.61
worst hold, FF, func (ps)       11.00          11.00          11.00          11.00
worst hold, FF, shift (ps)      11.00          11.00          11.00          11.00
stage time (s)                  389            377            753            671
=============================== ============== ============== ============== ==============

The stage times are those of its swap loop as its log prints them, on four
shared cores with other runs of this record beside them.

Setting off
-----------

Run k2-default ran the stage with ``RECOVER_RETRY`` at 0 twice on the copy,
first with the stage as released and then with the stage of this record's
commit. Both wrote release 2.1's ``5_3_recover.def`` byte for byte (sha256
``b18c0ad341973b42997663f06e738b1f2feda4392591b2090fafa137a9e582fa``) and
its netlist byte for byte. The report differed only in the build folder's
name in its first four lines, and every ``5_3_recover`` line of the log but
the run time was the same. The stages after recovery were not run.

Bad inputs of the trace
-----------------------

``scripts/leakage_trace.py`` fails with ``leakage_trace FAIL`` and exit 1 on
a missing file, a cut-short or unread timing file, a cell that the timer
lacks, a report without its margins, a missing or unparsed leakage row and
an unread or missing retry outcome. Its ``faults`` command feeds the tables
bad copies of release 2.1's inputs and k2-retry's report, one fault each::

    refused timing cut short: exit 1, leakage_trace FAIL: build/trace-faults/cut/SS_func.cells: cut short (no end line)
    refused unread retry line: exit 1, leakage_trace FAIL: build/trace-faults/retry.rpt:1230: unread retry line 'retry cell _40322_\tL maybe max'
    refused retry outcome missing: exit 1, leakage_trace FAIL: the retry report has no outcome of _38092_ towards R
    leakage_trace faults: 9 of 9 bad inputs refused

The tables of this record came from::

    scripts/leakage_trace.py timing --def REL/5_3_recover.def --netlist REL/5_3_recover.v --spef REL/5_3_recover.spef --out build/trace-2.1/timing
    scripts/leakage_trace.py leakage --netlist REL/5_3_recover.v --out build/trace-2.1/leakage.tsv --log build/trace-2.1/leakage.log
    scripts/leakage_trace.py tables --before REL/5_2_eco.def --after REL/5_3_recover.def --report REL/reports/5_3_recover.rpt \
      --timing build/trace-2.1/timing --leakage build/trace-2.1/leakage.tsv --retry-report build/rel21-retry/reports/5_3_recover.rpt

with ``REL`` release 2.1's build folder, and the same without
``--retry-report`` on run r20's layout. The four timer sessions take about
two and a half minutes on one core each.

Not checked
-----------

- No layout of these runs went past recovery, so the retry's layout has no
  final stage, no sign-off run and no sign-off slacks. Its setup and hold
  are the stage's own, on its extraction, within the margins that the plan
  derives for that reading (section Leakage recovery).
- The trace's timer reads the committed SDCs as sign-off does, which puts
  the port budgets on another reference register than the stage's timer.
  Setup at SS agrees (10.02 against 10.01 ps), hold at FF does not (8.32
  against 11.00 ps, at the input ports). The cells' hold figures were
  therefore not used to say what holds them.
- The path class of a cell is that of the worst endpoint path that runs
  through it, not of its own worst path. 268 SLVT cells of release 2.1 lie
  on no endpoint's worst path.
- For LVT cells the retry's RVT step follows its SLVT step, so their
  outcome is read a few swaps after release 2.1's state. The SLVT outcomes
  start from it exactly.
- Run r20 synthesized with four threads where release 2.0 used eight. Its
  cell count, Vt mix before and after and SS leakage equal run release-2.0's,
  but its GDS was not made or compared with the digest.
- That release 2.0's upsized cells, not its other changes, hold its
  headroom was not tested by a run of its own, and a setup margin for the
  route stage's repair was neither tried nor measured.
- The compact part was not built, so the retry's effect there is unknown.
- ``leakage_trace.py faults`` was not itself shown to report a bad input
  that the tables let through.
