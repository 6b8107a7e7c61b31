Release run 1.3 (make signoff from a clean checkout of 1041bae)
===============================================================

``make signoff`` ran in a fresh clone of commit 1041bae with an empty build
folder, four layout threads and eight placement jobs for the change-file
derivation. It built release 1.2's base from the tree and ran its sign-off
and own checks, then applied the patches to a copy, derived the change file
again and compared it with the committed one, made the change on the base
and signed it off. All 36 steps passed (``36 passed, 0 failed``), the ECO's hand-off views and their LEF comparison with release 1.2's last, in 91 minutes. The sign-off excerpts are in
2026-12-23-release-1.3-signoff.txt.

The base is release 1.2
-----------------------

No GDS of release 1.2 was kept, so the base is rebuilt from the tree, which
holds release 1.2's design, constraints and flow unchanged (only sign-off
configuration lines moved and ``flow/handoff.tcl`` can read another
database, neither of which the layout stages read). The evidence that the
rebuild is the release:

- Its sign-off figures equal the release-1.2 record: setup at SS +14.3 ps
  (func) and +797.1 ps (shift), hold at FF +10.6 ps, at SS +22.9 ps, power
  52.6 mW, drop 1.34% / 1.32%, 35,599 cells, 56.68%, Vt 67.8 / 27.4 / 4.8%,
  TT leakage 25.0 uW (55.0 before recovery).
- Two rebuilds from commit 66b0e40 in separate build folders
  (``build/tsu`` and a second clone's) are equal on all 44 layers of the
  GDS, by the layer digest and by an XOR of every layer (0 differences, 0
  text differences). Their GDS files differ in bytes from byte 20 on (the
  time stamps of the file).
- The digest of every layer of that rebuild is committed
  (runs/digests/release-1.2.gds.sha256), and this run's base matched it on
  every layer (``make gds-digest``: PASS, 44 equal, 0 different, 0 missing, 0 extra). Its bad inputs, a moved
  Active shape, a moved M3 shape and others, were rejected (``gds_digest_faults PASS: 15 of 15 expectations hold in 315 s``).

The change
----------

========================================== ==================================
item                                       result
========================================== ==================================
change file derived again                  PASS, the committed file is what the generator derives
refusals (a latch, a cone eight times       2 of 2 refused
too large)
spares used                                99 in c03, c12, c13, c22, c23, c32, c33
nets routed                                175 nets in 4.6 s, 0 route, layout or antenna violations
masks changed (XOR on every layer)         M2 to M7, V1 to V6; every base layer,
                                           M1, V7, M8, V8 and M9 unchanged
base layers of the ECO against the digest  PASS, 17 equal below M1, 27 metal and via layers not compared
instances against the base                 no instance, port or outline difference
equivalence with the copy's RTL            EQUIVALENT (stage step and sign-off)
release 1.2's final netlist against 1.3's  NOT-EQUIVALENT (register by register)
sign-off of the ECO                        SIGNOFF PASS tsu-empty-box, 30 checks (record included)
stage and its checks, time                 stage 37 s; the ECO's sign-off about 8 minutes
========================================== ==================================

Wiring of the change by layer (um; vias by cut layer), from the stage's
report::

    layer      M2    M3    M4    M5    M6    M7    V1   V2   V3   V4   V5   V6
    base nets  337   150   432   111   398   34    716  417  240  132  79   22
    ECO        469   397   1126  798   1064  323   815  856  487  392  197  78
    change     +132  +247  +694  +687  +666  +289  +99  +439 +247 +260 +118 +56

  The 175 changed nets are the 99 new ones, the 48 box bits and
  ``rec_culled``'s QN, and the tie nets of the used spares: 2,715 um of wire
  and 1,219 vias more than before. The stage's own timing, from the router's
  extraction, read -11.8 ps at SS against 9.7 ps for the base; sign-off's
  extraction gives the figures below.

Timing, ECO against base, each with its own sign-off parasitics
(``make empty-box-slack``)::

    pin_slack base SS _35194_/B setup 362.52 hold 151.97
    pin_slack_all base SS setup 14.27 hold 22.87
    pin_slack base FF _35194_/B setup 675.33 hold 66.75
    pin_slack_all base FF setup 278.27 hold 10.58
    pin_slack eco SS _35194_/B setup 6.79 hold 196.59
    pin_slack_all eco SS setup 6.79 hold 22.87
    pin_slack eco FF _35194_/B setup 505.14 hold 89.30
    pin_slack_all eco FF setup 278.23 hold 10.58

================================ ============= ============
figure                           release 1.2   release 1.3
================================ ============= ============
setup at SS, func                +14.3 ps      +6.8 ps
setup at SS, shift               +797.1 ps     +797.2 ps
hold at FF, func and shift       +10.6 ps      +10.6 ps
setup at SS through the push     +362.5 ps     +6.8 ps
hold at FF through the push      +66.8 ps      +89.3 ps
power on the workload (estimate) 52.57 mW      52.61 mW
IR drop VDD / VSS (estimate)     1.34 / 1.32%  1.34 / 1.32%
Vt RVT / LVT / SLVT              67.8/27.4/4.8 67.8/27.4/4.8
TT leakage, standard cells       25.0 uW       25.0 uW
spares used / free               0 / 672       99 / 573
================================ ============= ============

Records the testbench scripts send: the vector comparison found 13,107
records of release 1.2's scripts, of which 1,703 had an empty box and are
dropped (culls 585 of 638, ring 642 of 661, resets 476 of 964, none in
workload, backpressure or hazards), and 1,963 records of added cases. Every
one of the 146 configuration cases still tells the two sets apart, 25 where
they stand and 121 through their repeat. The workload sends the same 3,212
records.

Own checks on the ECO layout
----------------------------

Each passed in this run: the register-by-register comparison (release 1.2's
final netlist NOT-EQUIVALENT to 1.3's), the vector checks and the nine
mutants of the new logic (all caught), the port-register and SRAM clocks
from the ECO's parasitics, scan shift through all nine chains (no spare
flop is used, and all 32 stay chain members), the reset X check of the ECO
netlist, utilization (56.68%), the spare report reading the change (99 used,
573 free, no problem) and its 22 bad-input expectations on the ECO layout,
the Vt mix (67.8 / 27.4 / 4.8%) and TT leakage (25.0 uW, spares 0.64 uW).
The ECO's hand-off views passed their check and its bad inputs, and their
LEF is byte-identical to release 1.2's.

Not run or not judged: antenna (sign-off has no rule for ASAP7, and the
stage's own count of antenna violations on the changed nets is 0); the
``tampered`` case of the derivation's bad inputs, which derives the change
file again, runs outside ``make signoff``. It was run once on the working
tree of 1041bae (``make eco-derive-faults DERIVE_TAMPERED=1``): 3 of 3
caught, the moved connection with ``eco_derive: FAIL, ... differs from what
the generator derives``.
