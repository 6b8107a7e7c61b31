Run h1: the rasterizer link out of leakage recovery
===================================================

In run pass5 the link to the rasterizer kept +31.3 ps (``rast_ready`` to the
output register's clock gate enables) and +51.4 ps (output flops to the
``rast_*`` ports) at SS after the clock tree, but only +3.6 and +10.1 ps on
the final layout by the router's estimate. Leakage recovery had moved the
enable's OR3 and its buffers from SLVT to RVT and LVT, and many output flops,
inverters and port buffers from LVT to RVT. With the sign-off run's extracted
parasitics the same pass5 layout reads +10.6 and +18.9 ps, under the 20 ps
that the link must keep for the rasterizer's own wire and flops.

Fix
---

The recovery stage (``flow/recover.tcl``) now finds the link's cells and
leaves them at the flavour that timing repair gave them:

- the combinational cells that lie both behind ``rast_ready`` and ahead of
  the enable of a clock gate of an output flop (``input42``, a BUFx3, the
  OR3 ``_38425_`` and ``rebuffer2112``, a BUFx6f, all SLVT),
- every flop that drives a ``rast_*`` port, with the inverter and the port
  buffer behind it (385 flops, 385 inverters, 385 buffers).

The nine clock gates were already out of recovery, like every clock gate.
The stage prints ``rasterizer link of 9 clock gates, 3 enable cells and 1155
output cells kept`` and writes each cell into its report, so that
``scripts/vt_report.py`` and ``scripts/leakage.py --link`` give their flavour
and TT leakage. Of the 1,158 cells, 786 were recovery candidates (SLVT or
LVT). No cell was resized: with their repaired flavour the paths keep more
than twice the 20 ps, so no upsizing was needed.

``scripts/rast_link.py`` now reads extracted parasitics (``--spef``) and
fails a path under a least slack (``--min-slack``). ``make signoff`` times
the final layout with sign-off's SS parasitics and 20 ps. On run pass5's
layout that command failed, as it should: eight of the nine enable paths and
``rast_data[141]`` lay under 20 ps.

Result
------

Run h1 is commit 65bb066: run pass5's stages up to ``5_2_eco`` (unchanged
inputs), then recovery and the final stage again, with four threads. The
link figures are from ``scripts/rast_link.py`` with the sign-off run's SS
parasitics (``build/signoff/full/parasitics/SS.spef``) on both layouts.

============================================ ============= ============
figure (SS unless stated)                    run pass5     run h1
============================================ ============= ============
``rast_ready`` to the worst gate enable      +10.6 ps      +48.8 ps
worst output flop to its port                +18.9 ps      +72.4 ps
``rast_valid``                               +35.5 ps      +91.5 ps
setup, func (sign-off)                       +11.9 ps      +14.1 ps
hold at FF (sign-off)                        +8.7 ps       +8.7 ps
Vt mix RVT / LVT / SLVT                      82.2/16.6/1.2 80.2/18.5/1.3
TT leakage, standard cells                   15.16 uW      15.55 uW
TT leakage of the link's 1,158 cells         0.142 uW      0.534 uW
power on the workload, TT (estimate)         70.05 mW      70.06 mW
sign-off                                     27 of 29,     SIGNOFF PASS,
                                             die, record   also --release
============================================ ============= ============

The TT leakage rows add the sequential, combinational and clock groups of
the power report of ``scripts/leakage.py``. Keeping the link fast costs
0.39 uW of TT leakage (2.6% of the standard cells') and moves about 780
cells from RVT to LVT (2 points of the mix). The enable path in run h1, term
by term for ``g_output[7]``'s gate: the reference flops' clock 360.6, input
budget 500.0, port 2.6, pin buffer 18.7, OR3 and buffer 57.1, wire 7.0,
gate clock -260.9, uncertainty 30.0, gate setup 36.1, slack 48.8 ps. The
output path of ``rast_data[94]``: gate clock 307.0, flop clock 350.5,
clock-to-output 119.8, logic 17.3, wire 1.4, port buffer 30.4, reference
clock -307.1, uncertainty 30.0, CRPR 14.7, output budget 500.0, slack 72.4 ps.

The sign-off run of run h1 (``signoff run signoff/tsu.toml``) ended with
``SIGNOFF PASS tsu: 29 passed``, and so did ``--release``. Not run on this
layout: the project's own checks of ``make signoff`` after the sign-off
command, which the release run makes.
