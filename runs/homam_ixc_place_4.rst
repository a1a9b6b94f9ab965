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

The slice of 15:22
------------------

The slice was rebuilt once more, 237.6 um wide in place of 245.8, with a
slice insertion delay of 220.5 ps, and the top's synthesized netlist of the
day had 7,131 registers against 7,547. From here on the top reads a copy of
the slice's views (``make slice-views-top``), so that every stage of a run sees
the same slice. Placed with the flow above, the top met at placement
(+165.8 ps) and on the routes (+37.6 ps), but the channel above slot 2 ran out
of horizontal tracks (681 routes on 675 at the west column's edge) and
overflowed there and at both ends of that row in the channel between the
columns (140 tracks).

Counting the routes that cross the west column's edge in that channel, by the
register or slice pin that drives them, gave the configuration registers
(110), AXI 1's fill bus (77), the responses, misses and read data of slices 0,
1 and 6 (about 180), and the read data of the other slices. The response skids
of slices 0, 1, 5 and 6 stood in the channels above slot 2, where the placer
had put them between their slice and the hub, and the read merge's register
stood at the same row of the channel between the columns.

The response skids now stand in a band along the hub's south edge, east of the
lane registers and their response arbiters (424 registers in 80 x 10 um). A
box for the configuration bus and read merge registers beside it was tried
twice and made the channels worse both times (262 and 376 tracks of overflow),
so they are left to the placer. Those routes come down the channel between the
columns on M3 and M5 and turn into the row above slot 2, where the M7 tracks
over the slices would serve them without a turn. Obstructions on M3 and M5
along that channel, to move them onto M7, were tried once: the gcells along
the slices' edges lost their capacity and the overflow rose to over 18,000
tracks, so they were taken out again.

==============================  ============  ============  ============
Figure                          Skids free    Skids and     Skids in the
                                              config box    hub's band
==============================  ============  ============  ============
Cells placed, without taps      46,428        47,003        46,097
Cell area                       6,492.7 um2   6,670.1 um2   6,414.9 um2
SLVT share                      8.2%          9.4%          13.4%
Setup WNS, placement            +165.8 ps     +187.3 ps     +181.5 ps
Setup TNS, placement            0             0             0
Setup WNS, global routes        +37.6 ps      -18.6 ps      +5.4 ps
Setup TNS, global routes        0             -22.3 ps      0
Overflow, hub and strip         0             0             0
Overflow, channels              142           376           74
Overflow, slice edges           153           879           74
Routes in the channel above     681 / 675     682 / 675     647 / 675
slot 2, on tracks
==============================  ============  ============  ============

The last column is the top's state at the end of these runs. It was placed and
routed twice with the same figures and reports. All of its overflow lies in
the channel between the columns: 29 gcells of one to three tracks where the
row above slot 2 crosses it, 8 at its mouth under the hub, and 97 gcells of
one track each that straddle the edge of slice 4 or 7 and have no horizontal
capacity of their own. The early
sign-off on its placed DEF passed lock, placement, constrained, exceptions and
sdc, with SIGNOFF PARTIAL.

Clock tree, first try
---------------------

``flow/homam_ixc/cts.tcl`` builds the trees on the placed top and measures each
slice pin against the mean arrival at the top's registers (``make cts-top``).
The tree builder balances against the clock tree paths in the slice's view,
not against the report. On the last placement it reached the slice pins 93.6
to 173.9 ps early against the planned 220.5 ps, the lower slices (0, 1, 5, 6)
least, and after the tree, on placement wires, setup was -128.4 ps (TNS
-749.3 ps) and hold +13.4 ps. The tree has not been routed, and reaching the
planned figure is open.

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
