First full pass of release 2.1 with a clock gate per SRAM port (run port1)
=========================================================================

Release 2.1 gives each SRAM's read and write clock a gate of its own in
place of release 2.0's shared memory gate and its four buffers (plan,
section SRAM clock branch). Run port1 took that RTL (commit 01d4891) and the
new clock tree script (commit 65affea) through the whole flow in release
2.0's outline at 8 layout threads, then through the full sign-off command.

Placement and the SRAM branch
-----------------------------

Placed timing at SS was -15.8 ps (TNS -92 ps), inside the plan's 40 ps,
against -39.4 ps for release 2.0's freeze pass. After the tree the flow read
+15.5 ps at SS and +10.1 ps of hold at FF.

The gates go where the tree's first branch can reach them. The tree builder
made a root at 41.7 ps (112 um from the gates), one first branch at 86.9 ps
(61 um) and leaves at 135 to 207 ps. With the tap limit at 150 ps the
script took the nearest leaf, which put the pins at 262 to 266 ps at SS,
past the read window once scaled to FF. At 100 ps it takes the first branch,
and the gate cell then sets the latency (flow's estimate, SS):

================= ===================
port gate cell    SRAM clock pins
================= ===================
ICGx2, RVT        238 to 247 ps
ICGx4, RVT        206 to 215 ps
ICGx5, RVT        203 to 212 ps
ICGx4, LVT        184 to 192 ps
ICGx4, SLVT       171 to 179 ps
================= ===================

The read window is 183 to 244 ps at SS once its FF bound is scaled, so the
RVT ``ICGx4`` was kept. A first attempt to compare the cells by make's
command line redid no stage, because the stage checksums left out flow
variables given there. The Makefile now adds them by name (commit 32cd092).

Sign-off
--------

``signoff run signoff/tsu.toml -j 8`` passed 28 checks and failed only the
run record, whose rows were still release 2.0's::

    PASS  goals        4 of 4 items passed, 0 s
    FAIL  record       16 of 17 items passed, 0 s
            fail power_mw: 60.198, recorded as 70.055 (within 1.4)

=============================== ================== =================
figure                          release 2.0 (h1)   port1
=============================== ================== =================
setup, SS                       +14.1 ps           +13.0 ps
hold, FF / SS                   +8.7 / +16.2 ps    +9.9 / +20.0 ps
cell area, utilization          6,868.9 um2, 56.01% 6,820.4 um2, 55.67%
workload power at TT (estimate) 70.05 mW           60.20 mW
SRAMs, view and fixed           27.56 + 15.00 mW   18.05 + 15.00 mW
SRAM clock edges a cycle        8.000              5.171
idle power at TT (estimate)     44.79 mW           17.61 mW
rasterizer link, enable/output  +48.8 / +72.4 ps   +45.7 / +52.7 ps
Vt after recovery (R/L/SL)      80.2/18.5/1.3%     76.6/21.1/2.4%
TT leakage, standard cells      15.0 uW            21.0 uW
=============================== ================== =================

Cell area and utilization are ``make utilization`` on the final DEF. The SS
hold figure is the read data into the select registers, which now bounds
the read clock from below (plan, section SRAM clock branch).

SRAM clocks (``make sram-clocks``, sign-off parasitics)::

    SS SRAM read clock latency: 4 pins, min 203.0 ps, mean 206.5 ps, max 209.8 ps
    SS SRAM write clock latency: 4 pins, min 203.0 ps, mean 206.5 ps, max 210.2 ps
    SS SRAM read data: 372 endpoints, worst setup slack 539.5 ps, worst hold slack 20.0 ps
    SS SRAM read inputs: 32 timed pins, worst hold slack 189.4 ps
    SS SRAM write inputs: 288 timed pins, worst hold slack 178.7 ps
    SS hold buffers: 0 in the SRAM input cones (0.0 um2), 936 in all (75.7 um2)
    FF SRAM read clock latency: 4 pins, min 109.0 ps, mean 112.6 ps, max 116.0 ps
    FF SRAM write clock latency: 4 pins, min 109.0 ps, mean 112.6 ps, max 116.4 ps
    FF SRAM read data: 372 endpoints, worst setup slack 532.2 ps, worst hold slack 100.0 ps
    FF SRAM read inputs: 32 timed pins, worst hold slack 57.9 ps
    FF SRAM write inputs: 288 timed pins, worst hold slack 53.9 ps

Both clocks of every SRAM lie inside their windows at both corners, and no
hold buffer stands on an SRAM input. ``make sram-clocks-faults`` held 6 of 6
cases on this layout.

What the run found in the project's scripts
-------------------------------------------

``make power-budget`` stopped on this layout: it traced each SRAM by
instance, so the read gate's share was overwritten by the write gate's and
0.04 mW of gate power went unassigned. It now traces the two clock pins
apart, and its bad-input case for a cut-short line expects the table's own
last line number instead of release 2.0's. ``make power-budget``, ``make
idle-power`` with its 10 bad inputs and ``make eco-candidates`` with its 11
then ran on port1.

TT leakage rose from 15.0 to 21.0 uW, with 2.4% SLVT and 21.1% LVT left
after recovery against 1.3% and 18.5%. Both are well inside the Vt limits.
It was not traced further.
