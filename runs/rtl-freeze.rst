RTL freeze
==========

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
