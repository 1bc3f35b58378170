Run 006: the outline at RTL freeze
==================================

The RTL is frozen at commit f1b6c89 (EB_DEPTH 48). The outline that the
floorplan stage derives from its netlist is recorded here, so that the limits
can take the die area as a goal.

=========================  ==========================
Figure                     Value
=========================  ==========================
die                        340.200 x 85.050 um
die area                   28,934.01 um2
core (rows and macros)     291.708 x 84.240 um
core area                  24,573.5 um2
starting utilization       53.99% (13,267.6 um2 of cells and macros)
row area (sign-off core)   273.888 x 84.240 um = 23,072.3 um2
utilization after routing  64.4% of the row area (sign-off, run 005)
=========================  ==========================

The core's height is the queue's 84 um rounded up to whole rows (84.240 um);
the die adds 0.81 um above it. The die keeps the 4:1 ratio exactly, and the
west and east margins take what the 54% start leaves. Sign-off's core is the
box of the rows, which stops at the queue, so its utilization counts the
queue against a smaller area than the floorplan's.
