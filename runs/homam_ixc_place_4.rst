Top, global route and the placement that meets
===============================================

With the chains stitched and the skids placed with their arbiters, the
placement met with 99.9 ps to spare, and the global route of the same
placement was read for timing and overflow::

   make place-top congestion-top image-top
   signoff run signoff/homam_ixc.toml -j 8 --early build/homam_ixc/place/homam_ixc.def --out build/signoff/homam_ixc.early.place

All figures rest on the slice's abstract and timing view, and on the
typical-only memory views inside it, and are estimates. Clocks are ideal, with
the slice pins taken 230.3 ps early as the second record describes.

Routes with timing weights
--------------------------

The first record routed without weights, because weighted routes of one
placement had differed from run to run. At the top's pinned eight threads two
weighted routes of one placement gave the same reports, line for line, and a
route without weights lost 22 ps of worst slack and 208 ps of total:

=======================  ==============  ==============
Global route             Worst slack     Total
=======================  ==============  ==============
Without weights          -85.9 ps        -370.1 ps
Worst tenth weighted     -63.6 ps        -162.1 ps
Same, again              -63.6 ps        -162.1 ps
=======================  ==============  ==============

The congestion step now weights the worst tenth of the nets. The final
placement was routed twice more this way and its reports (regions, timing,
overflow) compared equal.

Failing paths and overflow
--------------------------

On the weighted routes three groups of paths failed. Their placement slack
was 100 to 160 ps more than on the routes, because the long runs to the far
slices were buffered for the placement's average wire and came out on M2 and
M4 in the channels:

.. code-block:: text

   u_slice_5/fill_data[234]              -63.6 ps   AXI 1 fill bus, strip to slot 1 of the east column
   u_cfg.cmd_rdata[1]                    -59.7 ps   read merge of the eight slices' cfg_rdata
   u_req_xbar.g_slice[6].held_data[1]    -51.4 ps   request select in the hub to slice 6's register

The routes overflowed at the mouth of the channel between the columns, where
it meets the hub and the strip (7 tracks in 4 gcells at y = 320 um), and by
one track in gcells that straddle the edges of slices 4 and 7 along that
channel. Cells placed at the mouth used the vertical tracks that every route
into the channel passes.

Fix
---

The soft placement blockage over the channel now reaches 10.8 um past its
mouth into the hub and the strip. Setup repair at placement keeps a 100 ps
margin, the loss measured on the long wires between placement and the routes.

==============================  ============  ============  ============
Figure                          Before        After         Slice views
                                                            of 15:07
==============================  ============  ============  ============
Cells placed, without taps      47,250        47,273        47,521
Cell area                       6,817.8 um2   6,709.8 um2   6,755.6 um2
SLVT share                      2.8%          6.3%          5.4%
Setup WNS, placement            +99.9 ps      +144.0 ps     +128.8 ps
Setup TNS, placement            0             0             0
Setup WNS, global routes        -63.6 ps      +26.0 ps      -48.7 ps
Setup TNS, global routes        -162.1 ps     0             -48.7 ps
Hold WNS, ideal clocks          -1.7 ps       -1.1 ps       -1.3 ps
Overflow, hub and strip         0             0             0
Overflow, channels              7             1             0
Overflow, slice edges           38            3             13
==============================  ============  ============  ============

The slice's views changed while these runs went on (the last column), and make
placed the top again on them with the same flow. Its slice insertion delay is
230.3 ps, the mean of a 145.2 to 315.5 ps range in the slice's new report. On
those routes one endpoint fails, the request select to slice 6
(``u_req_xbar.g_slice[6].held_data[46]``, -48.7 ps): 440 ps of arbitration in
the hub, then 560 ps of wire through small buffers to the east column. The
fill bus and the read merge meet. The remaining overflow is 13 gcells of one
track each on the two slice edges along the channel between the columns, none
in the hub, the strip or the channels. The horizontal routes across the west
column's edge use 1,288 of 2,258 tracks in the strip and 644 of 675 in the
channel between slots 2 and 3.

The early sign-off on the placed DEF passed lock, placement, constrained,
exceptions and sdc, with SIGNOFF PARTIAL.

Clock tree, first try
---------------------

``flow/homam_ixc/cts.tcl`` builds the trees on the placed top and measures each
slice pin against the mean arrival at the top's registers (``make cts-top``).
The tree builder balances against the clock tree paths in the slice's view,
not against the report, and reached the slice pins 176.5 to 197.6 ps early
against the planned 230.3 ps. After the tree, on placement wires, setup was
-52.8 ps (TNS -142.7 ps) and hold +11.9 ps. The tree has not been routed, and
the difference from the plan is open.

Not run or not checked
----------------------

- No repair after global routing, detailed route, DRC, extraction, hold at FF
  or IR drop.
- The slice's typical and fast views were not rebuilt with its slow view, so
  sign-off's other corners would read older arcs.
- The crossing and allowed-port entries of the sign-off configuration were
  validated as settings only; the crossings and structure checks need a final
  netlist.
- The scan chains were not simulated.
- The remaining slice-edge overflow is left to the detailed router.
