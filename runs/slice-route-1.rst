Slice, first clock trees and routes
===================================

The clock tree and routing scripts were tried past placement, on the RTL of
the time, with SS loaded alone and the hold repair aiming 10 ps over zero.
Each run is ``make route-slice`` from the synthesized netlist; the whole flow
took between 2 and 2.5 minutes on 8 threads. The RTL changed under these runs
(27,570 cells in run 3 against 30,694 before), so only the fixes below are
comparisons.

=====================  =============  =============  =============
Figure                 Run 1          Run 2          Run 3
=====================  =============  =============  =============
Cells, synthesis       30,694         30,694         27,570
Setup WNS, placement   -4.7 ps        +24.8 ps       -27.6 ps
Clock latency          204 to 213 ps  212 to 220 ps  239 to 256 ps
Clock skew             9.3 ps         7.7 ps         16.8 ps
Setup WNS, routed      -31.3 ps       -3.5 ps        -32.5 ps
Setup TNS, routed      -31.3 ps       -3.5 ps        -446.8 ps
Hold WNS, routed (SS)  +3.7 ps        -20.3 ps       -8.7 ps
Router violations      15             2              0
SLVT share, routed     22.7%          19.7%          21.5%
Utilization, routed    54.61%         54.22%         54.37%
=====================  =============  =============  =============

Router violations
-----------------

Run 1 ended with 15 violations, all on M4 at the lowest pins of the three
tag-state macros, which stood directly on the range-key macro and on each other:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:_05771_ inst:u_tags.u_range.u_macro
           bbox = (234.4180, 48.9600) - (234.5020, 49.0080) on Layer M4

The floorplan now leaves two rows between the stacked macros. Run 2 ended with
two violations on the ``clk`` pin, whose shape (0.048 x 0.4 um on M5) broke the
layer's width table and minimum area; it now has the size of the other pins
(0.024 x 0.084 um). Run 3 routed without a violation.

Timing
------

Every routed run fails setup only on the port paths of the ready signals
(``fill_valid`` to ``fill_ready``, ``resp_ready`` into the response credits)
and, in run 3, on the step logic behind the context register files, whose
deepest path has 27 cells from ``u_rows`` to ``u_step.s3_slot``, all but three
in SLVT. The hold miss at SS is the same ``fill_valid`` to ``fill_ready``
feedthrough, which both minimum port delays of 0 ps make impossible to pad
without breaking setup.

Not checked
-----------

Hold at the fast corner, extracted timing at any corner but SS, antennas, the
power grid's drop and the GDS were not run. The figures rest on the memories'
typical-only views with a 10% derate, so they are estimates.
