Own checks and their failing inputs
===================================

The sign-off command does not measure these targets, so the project's own
scripts do. Each was run on the layout of full2 and on one bad input, and
failed on the bad one.

===================== ============================ ===================================== ===========================
check                 command                      result on full2                       bad input and its result
===================== ============================ ===================================== ===========================
routed utilization    ``make utilization``         56.22%, PASS                          the placed DEF (53.16%):
                                                                                         FAIL, exit 1
Vt mix                ``scripts/vt_mix.py``        RVT 64.2%, SLVT 13.4%, PASS           self-test layout with 30%
                                                                                         SLVT: FAIL
TT leakage            ``scripts/leakage.py``       cells 42.0 uW, SRAMs 516 uW           a missing netlist: FAIL,
                                                   (estimate)                            exit 1
port-register clocks  ``make port-clocks``         see second-full-pass.rst, PASS        a missing SPEF: exit 1
scan shift            ``make scan-shift``          9 chains, 7,408 flops, PASS           one SI moved: FAIL (chain
                                                                                         3, 443 of 932 bits wrong)
post-reset X check    ``make xcheck``              RTL and final netlist, PASS           ready and busy flops
                                                                                         without reset: FAIL (three
                                                                                         patches)
floorplan targets     ``scripts/check_floorplan``  PASS                                  five bad layouts in its
                                                                                         self-test: all FAIL
throughput, latency   testbench workload run       1.0 record/cycle, 13 cycles           queue depth 1 (outside the
                                                                                         range): 0.667, FAIL
===================== ============================ ===================================== ===========================

The bad inputs of the scan shift and X checks are in tests/cases and are
described there. Latency and throughput are also sign-off goals, read from the
testbench's FIGURE lines.
