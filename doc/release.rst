Bamako-TSU release 1.0
======================

Release 1.0 is the stereo triangle setup unit as one routed block, ``tsu``,
on ASAP7 at 1.0 GHz at SS, with timing closed, the Vt mix recovered and the
views for chip integration built and checked. It is tag ``v1.0``, on commit
8bfd683. Its design, constraints and flow are those of commit 82a0b25, from
a clean checkout of which ``make signoff`` gave the results below (run
release, runs/2026-12-23-release.rst).

Contents
--------

- RTL of the whole unit at an output queue of 5 view records, its reference
  model, the top-level testbench and the clock gating testbench.
- Constraints for the functional and scan shift modes.
- The layout flow from synthesis to GDS: floorplan and supply grid, placement
  with scan, clock trees with the SRAM clock branch, routing, the ECO stage
  and the leakage recovery stage.
- The sign-off configuration, the locked limits and the project's own checks.
- The hand-off views, built by ``make handoff``: GDS, LEF abstract, final
  netlist, Liberty timing models at SS and FF, a SPEF and an SDC for each
  corner and mode, and the Vt and leakage report.
- Documents: the plan, the interface, the integration notes, the review
  findings and the run records.

Exit criteria
-------------

======================================================== =========================================================
exit criterion of the requirements                       evidence (run release, commit 82a0b25)
======================================================== =========================================================
sign-off passes at SS and FF with the recovered Vt mix,  SIGNOFF PASS, 29 checks passed (also with ``--release``), setup +16.2 ps at SS,
and the Vt report meets both limits                      hold +10.4 ps at FF; Vt report: SLVT 5.2% (at most
                                                         25%), RVT 70.9% (at least 35%)
one view record per cycle with the rasterizer always     ``FIGURE view_records_per_cycle`` 1.0 and
ready, and the latency bound in simulation               ``FIGURE latency_cycles`` 13 (bound 22) in the
                                                         workload run of the testbench
bit-exact agreement with the model on the RTL and the    the testbench checks every record against the model's
final netlist                                            vectors; sign-off's bench and gatesim checks pass on the
                                                         RTL, the synthesized and the final netlist, and the
                                                         final netlist is proved equal to the RTL
hand-over of GDS, abstract, netlist, timing models at SS ``make handoff``: all twelve views present, the hand-off
and FF, and the Vt and leakage report, with SRAM-based   SDCs within 0.01 ps of the committed ones at every port,
figures marked as estimates                              ten bad copies rejected; SRAM-based figures are marked
                                                         (estimate) in the report and the integration notes
======================================================== =========================================================

Leakage recovery took SLVT from 15.8% to 5.2% of the cells and the TT leakage
of the standard cells from 51.0 to 25.0 uW. The SRAMs' 516 uW is an estimate
from their abstract view.

Known limitations
-----------------

- Routed utilization is 54.3% in the outline frozen at RTL freeze, against
  the specification's 56%, so the project's utilization check fails and
  stays in ``signoff/pending``. A core of 100.98 x 121.23 um would restore
  56%.
- The SRAMs have a typical-only view. Their power, leakage, IR drop and the
  slack of paths through them are estimates, and the SRAM clock window rests
  on the kit's flops as a stand-in for how a real SRAM scales with corner.
- The clock gating testbench reaches into the design's clock gate cells and
  counts only as an extra bench of the mutant check, which a release does not
  count. Without it the benches catch 19 of the 20 control mutants.
- The hand-off timing models carry no clock-tree derates and no crossing
  bounds, the hand-off SDCs hold only at their corner and only for this
  layout, and the hand-off parasitics come from the router's extraction,
  which reads the worst setup at SS 6.8 ps below sign-off's. The integration
  notes list what each view leaves out.
- One RC set serves every corner, so FF hold is timed without minimum RC.
- The static IR drop rose from 2.27% (full2) to 2.65% (estimate) with the SRAM
  clock branch. It stays within 3%, and its cause was not analysed.
