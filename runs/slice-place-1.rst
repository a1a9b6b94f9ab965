Slice, first placements
=======================

The slice was taken from synthesis through floorplan, power grid, scan swap,
scan stitching, global placement, repair and detailed placement
(``make place-slice``), timed at SS with 5% OCV, 30 ps of setup uncertainty
and 10% on the memories, with ideal clocks.

The first run used the even split of the period at the data ports. The second
used the budgets derived from the top's structure (250 ps outside at data
ports) and a newer RTL, which had ten more registers; both changed between the
runs, so the gain is not the budgets' alone.

=============================  ============  ============
Figure                         Run 1         Run 2
=============================  ============  ============
Data port budget, outside      555 ps        250 ps
Registers                      5,100         5,110
Cells placed                   35,310        36,055
Cell area                      4,794.4 um2   4,846.0 um2
Core                           248.4 x 95.04 247.968 x 95.04
Utilization, placed            53.40%        53.71%
SLVT share                     14.1%         18.8%
Setup WNS                      -43.2 ps      -4.7 ps
Setup TNS                      -862.6 ps     -4.7 ps
Hold WNS (SS, ideal clocks)    -6.9 ps       -6.5 ps
Pick loop, compare half        +25.9 ps      +90.5 ps
Pick loop, pick half           +47.0 ps      +106.9 ps
=============================  ============  ============

The utilization at the floorplan was 51.94% and 51.93%, against the target of
52%. Four chains of 1,275 and 1,277 flops were stitched by location, and the
floorplan check passed on both runs.

The compare half runs from the node macros (240 ps with the 10% derate) through
the key compare to the ready and age flops; the pick half from those flops
through the age matrix to the address pins of the node macros and context
register files. In run 2 the only failing endpoint is the feedthrough:

.. code-block:: text

   fill_ready (output)                   301.00  305.72   -4.72 (VIOLATED)
   u_step.s3_slot[0]$_DFF_P_/D           1052.20 1046.94    5.26 (MET)

Compare channel
---------------

The layout picture of run 2 shows the channel between node macros 0 and 1
nearly empty: the placer draws the compare logic into the pick channel beside
the context register files, over node macro 1. A trial with the compare
channel's share of the free width cut from 0.24 to 0.12, and the pick channel's
raised from 0.30 to 0.38, gave -3.6 ps and halves of +77.4 and +98.3 ps, no
better, so the plan's shares stay.

Open
----

- ``fill_ready`` depends on ``fill_valid`` in the same cycle. The path only
  closes if both pins stay side by side and the outside keeps less than the
  780 ps now given to ready signals. The RTL owner should register it, or the
  top's RTL owner should give its real budget.
- Hold was not repaired against the fast corner; only SS is loaded so far.
