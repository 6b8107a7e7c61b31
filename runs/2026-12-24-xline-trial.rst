X line stored once (runs xline1 and xline2)
===========================================

In release 2.0 the view pipe carries each view's 60 bits of x through twelve
stage registers (``x1_q`` to ``x12_q``), although only the box stage and P
read them. On the workload these 720 flops took 1.557 mW, and their share of
the clock tree 0.535 mW (run h1). In this trial the line is a store of twelve
entries. A view's x is written once, into the entry that a one-hot pointer
names on the advance that moves the view into stage 1. The pointer turns on
every advance, so the box stage reads the entry one turn ahead of the
pointer (the view written 11 advances earlier) and P reads the entry under
the pointer (12 advances earlier). Each entry has its own clock gate in the
freeze group, opened by its write or the reset. Only one entry of 60 bits
loads per advance.

The rule for taking the store: the routed design stays at or below 57%
utilization with everything the store adds, and its saving on the workload
power from sign-off's power check, net of the selects, is positive.

What was built
--------------

============ ======= ================================================================
run          commit  what
============ ======= ================================================================
h1           b4ba70a release 2.0's layout and full sign-off (baseline, read only)
xline1       6bbae06 ``make finish``, ``make utilization``, full sign-off
xline2       5f1020f the same on the packed entry array, and ``make power-groups``
============ ======= ================================================================

Both trial runs used::

    make finish THREADS=4 SYNTH_THREADS=4 PIN_CPUS=11-14
    make utilization
    taskset -c 11-14 signoff run signoff/tsu.toml -j 4 --out build/signoff/full2
    make power-groups POWER_RUN_DIR=build/signoff/full2 POWER_LAYOUT_DIR=build/tsu/final \
      POWER_LABEL=xline2 POWER_DETAIL=view_stage
    python3 scripts/store_parts.py --run build/signoff/full2 --layout build/tsu/final

Synthesis ran with 4 threads to stay within the four cores of the trial. Run
h1's netlist came from synthesis with the default 8, and whether the thread
count alone changes the netlist was not checked.

Before the layout, the locked top-level testbench passed all 12 runs
(``signoff run signoff/tsu.toml --only bench``, 16 of 16 items), and
``tests/run_depths.sh`` passed 24 of 24 runs at depths 2 and 5. The clock
gating testbench has a new kind of rule for the entry gates (below) and
passed both seeds with 81 of 81 gates as their rules say. All three were
repeated on commit 5f1020f with the same result.

Run xline1 failed sign-off on three checks. The rtl check could not read
the design, because the entries were an unpacked array with twelve write
clocks, which the check's reader took for a memory with no cell::

    error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

Commit 5f1020f makes the entries a packed array, which changes only the
entry registers' names in the netlist. In xline1 the electrical check also
failed (``port_buffers: 1 ports meet logic with no buffer or pad between:
rast_ready``). The port buffer of ``rast_ready`` was already gone from the
DEF after global placement, whose timing-driven repair had removed it
without a message. The flow was left as released. In run xline2 the buffer
stayed and the check passed, so this is a weakness of the flow that any
netlist change can expose. The third failure, the record check, is the
same as in xline2.

Run xline2 gave 28 passed checks and failed only the record check, which
holds the figures to release 2.0's run record::

    fail power_mw: 68.453, recorded as 70.055 (within 1.4)
    fail wire_length_um: 2.7792e+05, recorded as 2.6409e+05 (within 5.28e+03)
    SIGNOFF FAIL tsu (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Both differences are what the change was meant to make or follows from it.
The wire length rose by 5.2%.

Results
-------

================================================ =================== ===================
figure                                           h1 (release 2.0)    xline2
================================================ =================== ===================
standard cells, ``make utilization``             6,868.9 um2         6,890.7 um2
utilization (SRAMs included, estimate)           56.01%              56.16%
cell area, sign-off                              6,800.9 um2         6,822.6 um2
placed cells after recovery                      40,297              40,211
hold buffers in the final netlist                976                 798
setup at SS after placement                      -39.4 ps            -31.9 ps
setup at SS after the clock tree                 +14.2 ps            +16.5 ps
setup at SS, sign-off                            +14.1 ps            +13.9 ps
hold at FF, sign-off                             +8.7 ps             +8.1 ps
Vt RVT / LVT / SLVT after recovery               80.2 / 18.5 / 1.3%  75.6 / 21.6 / 2.8%
workload power, TT (estimate)                    70.05 mW            68.45 mW
clock network (tree and gates)                   4.690 mW            4.319 mW
registers                                        12.509 mW           11.218 mW
logic                                            10.299 mW           10.364 mW
leakage                                          0.534 mW            0.541 mW
view pipe unit                                   16.232 mW           14.727 mW
x line registers (720 bits)                      1.557 mW            0.321 mW
``rec_data`` (384 bits)                          0.842 mW            0.883 mW
energy per view record (estimate)                59.7 pJ             58.4 pJ
================================================ =================== ===================

Run xline1 gave 56.27% (6,906.1 um2), 68.33 mW, +12.5 ps setup at SS and
+10.6 ps hold at FF, so the two trial layouts differ by about 0.1 point and
0.13 mW. The 57% limit leaves 7,010.2 um2 of standard cells in this core,
so xline2 stays 119.5 um2 below it.

The x line by part
------------------

``scripts/store_parts.py`` sorts the cells of the line in each layout from
its DEF and the run's instance power. Logic whose every register input is a
line register is the read side. It is split by whether it feeds only line
registers (in h1 the inverters between the stages, since each flop gives
only QN) or other registers (the box limits and P). Logic that feeds only
line registers and entry gates is the write side. The clock tree and stage
gates are shared out evenly over the register clock pins below each cell.

======================================= ============ ========== ============ ==========
part                                    h1 um2       h1 mW      xline2 um2   xline2 mW
======================================= ============ ========== ============ ==========
line registers (720)                    262.56       1.557      262.59       0.321
pointer registers (12)                  -            -          4.43         0.028
entry clock gates (12)                  -            -          3.15         0.009
read side to line registers             27.29 (624)  0.094      0.26 (6)     0.001
hold buffers between line registers     8.82 (121)   0.036      -            -
read side to the box limits and P       16.33 (198)  0.056      94.07 (749)  0.218
hold buffers on the read side           -            -          0.10 (1)     0.000
write side                              0.79 (11)    0.002      4.61 (56)    0.019
hold buffers on the write side          0.86 (11)    0.002      0.07 (1)     0.000
clock tree and stage gates, share       -            0.535      -            0.136
total                                   316.65       2.281      369.28       0.732
======================================= ============ ========== ============ ==========

The selects are the growth of the read side towards the box limits and P,
77.7 um2 and 0.162 mW, with the compare logic of the box limits in both
columns. Besides the selects, the store adds 12.6 um2: the pointer (4.43),
the gates (3.15), the write side (4.61, the entry value's fan-out to twelve
entries and the gate enables), the pointer's turn (0.26) and two hold
buffers (0.17). It removes 37.8 um2: the 624 inverters and 121 hold buffers
between the stages and the old write side (1.65). The net is +52.6 um2 for
the line, while the whole layout grew by 21.8 um2, so the rest
of the design came out 30.8 um2 smaller in this run. That difference is
layout noise and not a property of the store. ``rec_data`` also rose by
0.041 mW, because its x bits now see the select's output change on every
advance even while its gate is closed.

The line's parts fell from 2.281 to 0.732 mW (-1.549 mW), and the
selects' 0.162 mW is already inside that figure. The whole workload power
from sign-off fell by 1.602 mW (2.3%), mostly in registers (-1.291 mW) and
the clock network (-0.371 mW), with the logic up by 0.065 mW.

Verdict
-------

The store meets both parts of the rule in run xline2. Utilization is 56.16%
with everything the store adds, below 57%, and the workload power from
sign-off's power check is 1.60 mW lower with the selects included. By the
rule the store is taken. Setup at SS (+13.9 ps) and hold at FF (+8.1 ps)
still pass.

Clock gating rules
------------------

Each entry gate has a turn rule in the clock gating testbench. It must pass
exactly on the advances on which a view enters stage 1 and the pointer names
its entry, never on a frozen edge. The bench has no view of the pointer, so
it takes the phase from the first entry that passes after a reset and
counts every advance from there. Two bad designs, each on a copy of the
RTL, failed the bench on both seeds: a pointer that turns only on writes
(``gate view_stage.x_store[7].entry_gate passed an edge it should have
held``), and an entry gate without the freeze term (``passed an edge on
which the freeze holds``, with the RTL assertion firing too). A box read one
entry late failed the locked top-level testbench in the workload run
(``record mismatch``).

Not checked or left open
------------------------

- The first write after each reset is judged only as some entry passing,
  since the turn rule takes its phase from it.
- Five of the project's mutant patches no longer apply, because they edit
  lines that name ``x11_q`` or ``x12_q`` (``mutant_empty_box_early``,
  ``mutant_empty_box_late``, ``eco_mutant_left_only``,
  ``eco_mutant_right_only`` and ``eco_mutant_view_swap``). ``make
  own-mutants``, ``make eco-derive-check`` and ``make ci`` were not run. The
  mutants of the sign-off command caught 30 of 30 and 20 of 20, as in h1.
- The run record, README figures and the layer digest still hold release
  2.0's figures, so the sign-off's record check fails until they are
  updated.
- ``make signoff`` (the project's own checks beyond the sign-off command,
  among them the rasterizer link's 20 ps, scan shift, X checks and the
  hand-off views) was not run on either trial layout.
- The selects' area and power are a difference between two layouts, so
  they include placement and repair noise of a few um2.
- Every power figure holds the SRAMs' abstract views and is an estimate, and
  the activity comes from a run without cell delays, so the selects'
  glitches are left out.
