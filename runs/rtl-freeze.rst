RTL freeze
==========

Release 2.1
-----------

Release 2.1's RTL freeze is declared at commit 5adf350 (RTL of commit
5f1020f: a clock gate per SRAM port and the x line stored in twelve
entries), the commit of run full, a full pass of the frozen RTL through the
flow and the sign-off command in release 2.0's outline. The first full
pass with the port gates was run port1 (RTL of commit 01d4891); the x
store followed under the rule of the plan's power section. The RTL, the
pipeline and the outline below are fixed from here on.

============================ ==========================================
item                         value
============================ ==========================================
synthesized cells            35,433 (sign-off's count of run full)
standard cell area (routed)  6,818.9 um2 (run full)
SRAM area                    1,124 um2 (four fakeregfile_128x64)
core outline                 108.972 x 130.95 um, 14,270 um2 (as 2.0)
die outline                  111.132 x 133.11 um, 14,793 um2 (as 2.0)
utilization (routed)         56.14% (estimate, SRAMs by their abstract)
latency                      17 cycles to the left record (bound 22)
placed setup at SS           -15.9 ps (plan: within 40 ps)
sign-off                     SIGNOFF PASS, 28 checks (run full)
============================ ==========================================

From here on an RTL change needs a reason from a report, a review finding or
a failing test, and its commit names it.

Release 2.0
-----------

Release 2.0's RTL freeze is declared at commit 8270aa0 (RTL of commit
c28c984), the commit of run pass5, the first full pass of the frozen RTL
through ``make signoff`` from a clean worktree. The RTL, the pipeline and
the outline below are fixed from here on.

============================ ==========================================
item                         value
============================ ==========================================
synthesized cells            35,595 standard cells, 9,450 flops,
                             5,583.2 um2 (release 1.3: 31,716, 7,413,
                             4,796.6 um2)
standard cell area (routed)  6,868.9 um2 (pass5)
SRAM area                    1,124 um2 (four fakeregfile_128x64)
core outline                 108.972 x 130.95 um, 14,270 um2
die outline                  111.132 x 133.11 um, 14,793 um2, 793 um2 over
                             the grade's budget of 14,000 um2 (pending)
utilization (routed)         56.01% (estimate, SRAMs by their abstract)
latency                      17 cycles to the left record (bound 22)
placed setup at SS           -39.4 ps (plan: within 40 ps)
sign-off                     27 checks passed; goals and record failed
============================ ==========================================

From here on an RTL change needs a reason from a report, a review finding or
a failing test, and its commit names it.

Release 1.0
-----------

RTL freeze was declared at commit ed7caef, after the recorded sign-off run full3
passed on the routed layout of the RTL as it stands there (queue depth 5).

============================ ==========================================
item                         value
============================ ==========================================
standard cell area (routed)  5,909 um2 (full2)
SRAM area                    1,124 um2 (four fakeregfile_128x64)
core outline                 102.492 x 123.12 um, 12,619 um2
die outline                  104.652 x 125.28 um, 13,111 um2
utilization (routed)         56.2% (estimate, SRAMs by their abstract)
============================ ==========================================

From here on an RTL change needs a reason from a report, a review finding or
a failing test, and its commit names it.
