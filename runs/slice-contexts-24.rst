Slice, 24 contexts
==================

The first complete slice RTL synthesized to 27,569 cells with 32 contexts,
against a plan of about 22,000. The context count is the parameter that the
specification allows to move the size, from 24 to 48, so this run sets it to
24, the count nearest the plan, and takes the slice through the whole flow
with ``make views-slice`` on 8 threads (2 minutes 37 seconds). The port budgets
are the ones set from the top's wiring (see the slice port budgets page).

=============================  ============  ============  ============
Figure                         Synthesis     Placement     Routing
=============================  ============  ============  ============
Cells                          25,294        29,551        32,920
Registers                      4,688         4,688         4,688
Core                           235.44 x 95.04 um
Utilization                    51.96% at the floorplan     55.02%
SLVT share                     8.5%          20.2%         27.7%
Setup WNS (SS)                 -136 ps (estimate)  +29.0 ps  +6.9 ps
Setup TNS (SS)                               0.0 ps        0.0 ps
Hold WNS (SS)                                -39.1 ps      -56.1 ps
Pick loop, compare half                      +99.6 ps      +54.8 ps
Pick loop, pick half                         +143.9 ps     +167.5 ps
Router violations                                          0
=============================  ============  ============  ============

After the clock tree the setup slack was +7.4 ps. Placement is timed with
ideal clocks, and the clock tree and routing with the tree propagated.

What is open
------------

The routed slice's SLVT share of 27.7% is over the limit of 25%: timing repair
after the clock tree and routing swaps cells to SLVT and nothing takes them
back where slack allows. Hold is repaired only at SS, so the -56.1 ps at SS is
not a sign-off figure; the fast corner has not been loaded in this flow yet.
The memories have typical-only views with a 10% derate, so every slack here is
an estimate. No GDS, antenna, IR or sign-off run was made on this layout.
