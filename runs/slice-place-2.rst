Slice, placement with the revised floorplan
===========================================

This run takes the RTL of 27,526 cells (5,107 registers) through the whole flow
with ``make``, after the fixes of the earlier runs: two rows between the
stacked tag-state macros, a ``clk`` pin of the other pins' size, the supply
pins of the scan-out buffers connected, and the sum of every stage's inputs
deciding what runs again. Synthesis to detailed routing took 2 minutes on
8 threads, and a second ``make`` with unchanged inputs ran only the floorplan
check, which is run every time.

=============================  ==============  ==============
Figure                         Placement       Routing
=============================  ==============  ==============
Cells                          31,965          34,830
Scan flops                     5,107           5,107
Cell area                      4,502.4 um2     4,796.7 um2
Core                           241.92 x 95.04  241.92 x 95.04
Utilization                    53.54%          54.82%
SLVT share                     20.4%           22.7%
Setup WNS (SS)                 +26.1 ps        -14.8 ps
Setup TNS (SS)                 0.0 ps          -14.8 ps
Hold WNS (SS)                  -6.5 ps         -30.8 ps
Pick loop, compare half        +91.0 ps        +34.8 ps
Pick loop, pick half           +111.9 ps       +53.5 ps
Router violations                              0
=============================  ==============  ==============

The floorplan's utilization was 51.97% against the target of 52%, and the
clock tree had a latency of 249 to 267 ps with 17.5 ps of skew. Placement is
timed with ideal clocks; the clock tree and routing columns with the tree
propagated and the port budgets counted from its mean arrival. The floorplan
check passed on both the floorplan and the placed slice, and the netlist after
global placement, scan included, was proved equal to the RTL.

The routed slice fails setup only on the ``fill_valid`` to ``fill_ready``
feedthrough, and hold at SS only on the same path, for the reason in the
earlier records.

The RTL changed again during this work. The next synthesis gave 27,901 cells
and 5,111 registers. A build of that RTL in a fresh copy of the work tree,
with an empty build folder, gave the same placement as the work tree itself:

=============================  ==============  ==============
Figure                         Placement       Routing
=============================  ==============  ==============
Cells                          32,231          35,023
Core                           242.784 x 95.04 242.784 x 95.04
Utilization                    53.49%          54.73%
SLVT share                     20.1%           23.2%
Setup WNS (SS)                 +26.0 ps        -7.2 ps
Setup TNS (SS)                 0.0 ps          -7.2 ps
Hold WNS (SS)                  -6.8 ps         -23.3 ps
Pick loop, compare half        +126.5 ps       +66.0 ps
Pick loop, pick half           +151.2 ps       +120.7 ps
Router violations                              0
=============================  ==============  ==============

The last build before this record, of an RTL of 27,569 cells and 5,107
registers, placed with +20.8 ps WNS, 0 TNS, -6.4 ps hold and halves of +73.0
and +139.5 ps (53.38%, SLVT 18.2%), and routed without a violation at -9.5 ps
WNS and TNS and -25.7 ps hold (54.49%, SLVT 21.3%), the misses again on the
feedthrough. Its abstract and its SS, TT and FF timing views were written from
the routed database, one session a corner, with the port drivers left out.

Not checked: the fast corner, extracted timing at other corners, antennas,
power and drop, and the GDS.
