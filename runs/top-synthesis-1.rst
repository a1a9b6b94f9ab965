Top, first synthesis
====================

The top was synthesized with the slice kept as an instance of the hardened
block (``make synth-top``), at SS in the three flavours, registers kept under
their names.

=============================  ==========
Figure                         Value
=============================  ==========
Cells, the 8 slices included   22,923
Registers                      7,499
Area of the top's own cells    3,514.8 um2
LVT, RVT, SLVT share           1.1%, 98.1%, 0.7%
Worst slack, synthesis's own   +42.1 ps
=============================  ==========

The top's own logic is 43% over the planned 16,000 cells and within the
ceiling of 32,000. Without the slice's Liberty, paths into and out of the slices
are not timed yet, so the slack covers only the top's own registers and ports.

The early sign-off run on this netlist passed; see the record "Early sign-off of both levels".
