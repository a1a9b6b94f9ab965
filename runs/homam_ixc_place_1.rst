Top, first placements
=====================

The top was taken from synthesis through floorplan, power grid, scan swap,
global placement, repair, detailed placement and a global route for the
congestion reading, timed at SS with 5% OCV and ideal clocks::

   make synth-top place-top congestion-top image-top

The eight slices entered as a provisional abstract (``make abstract-top``).
Its outline, pins and M6 supply straps are read from the slice's power-grid
layout of the day (243.648 x 99.360 um in the last run), and its timing arcs
are the slice's port budgets. Every figure below rests on that abstract and is
an estimate. The RTL of both levels changed under these runs, so the
comparisons below hold only for the change named in each. The top's scan
chains are not stitched, and no clock tree was built.

Floorplan
---------

The die is the L of the specification's floorplan, drawn as a polygon with the
notch left out of both die and core. The router accepts it with one rule: it
takes the notch as an obstruction, so a pin that touches a notch edge can never
be reached cleanly. In a 40 um test die, pins on the notch edges left 96 short
and spacing violations that no wire mended, and the same pins set 0.1 um inside
the edges routed clean. The AXI pins therefore stand 0.1 um inside the notch
edges.

=============================  ==============================================
Item                           Value
=============================  ==============================================
Die                            500.688 x 700.110 um box, 263,493 um2 in the L
Notch                          from (246.240, 358.020) to the northeast corner
Rows                           260,602 um2
Channels between slices        10.8 um, also between the columns
Hub                            243.6 x 168.8 um, west column slot 4, down to
                               the top of slice 4
Strip                          36.2 um tall, under the notch's south edge
Lanes, 800 pins                west edge across the hub, 3 M4 tracks apart
Clock, reset and scan pins     west edge above the lanes
AXI 0, 565 pins                notch's west edge, 4 M4 tracks apart
AXI 1, 565 pins                notch's south edge, first 100 um from the
                               corner, 3 M5 tracks apart
AHB, 88 pins                   south edge, in the channel between the columns
Slices 0, 1, 4 and 5, 6, 7     R0, pin edge north
Slices 2, 3                    MX, pin edge south
=============================  ==============================================

Registers are kept in boxes found by query. The lane and AHB port registers
stand in bands along their pins (1,633 and 81 registers). Each AXI port's
registers, the fill bus register among them, stand along their pins: port 0's
in a 48 um band on the hub's east side and port 1's in the strip (1,640 each).
Every register that drives or captures one slice's data pins alone stands in a
5.4 um band beside that slice's pin edge, in boxes over the runs of pins that
it serves (about 230 a slice). The power grid has M1 and M2 rails, M5 and M6 straps where
the top has cells, M7 straps at 21.6 um over everything, landing on the
slices' M6 pins, and an M8 and M9 mesh at the 40 um bump pitch: 156 VDD and
171 VSS bumps, listed in ``build/homam_ixc/pdn/bumps.txt`` for the drop
analysis.

Congestion
----------

The first placements overflowed in the strip and along the column channel.
Two causes were found. Spread over the whole notch edge, the AXI 1 pins drew
their registers, the fill bus register and the R path's multiplexers toward
slot 3, so the 520-bit beat crossed the strip several times. With the pins
within 100 um of the notch's corner, the beat crosses once. Then, at the
slice's real width, the placer filled the column channel with repair buffers,
and the nets that pass over the slices on M7 were drawn into its few vertical
tracks. A soft placement blockage over the channel, above the AHB registers,
moved them out.

===============================  ============  ============  ============  ========
Run                              Strip         Column        Over slices   Total
                                 (H / V)       channel       (H / V)
                                               (H / V)
===============================  ============  ============  ============  ========
AXI 1 pins over the whole edge   3,857 / 205   166 / 1,250   19,615 /      27,394
(planned 210 um slice)                                       1,733
AXI 1 pins near the corner       0 / 0         5 / 108       1,302 / 48    1,463
Slice at 250 um wide             0 / 0         260 / 364     5,052 / 81    5,758
Soft blockage in the channel     0 / 0         8 / 2         7 / 0         17
Last run                         0 / 0         1 / 0         4 / 0         5
===============================  ============  ============  ============  ========

Figures are tracks over capacity in the crowded gcells. The overflow "over
slices" lies in gcells that straddle a slice's edge. The congestion step also
counts the horizontal routes, one per net and layer, that leave the hub's east
side through the strip, and that cross the west column's edge in the lower
channels (DR-11 of the design review). In the last run:

.. code-block:: text

   strip      y 320.8-356.9:  1094 routes on  2258 tracks (M2 399/939, M4 410/754, M6 285/565)
   channel_12 y 100.4-111.2:   253 routes on   674 tracks (M2 84/281, M4 99/225, M6 70/168)
   channel_23 y 210.6-221.4:   420 routes on   675 tracks (M2 164/281, M4 151/225, M6 105/169)

The strip uses 48% of its tracks, below the review's estimate of about 1,200
wires on 2,300 tracks, and channel 23 uses 62%.

Routed with each net weighted by its slack, the same placement came out
different from run to run (worst slack on the routes -352.7, -438.5 and
-438.3 ps in three runs). The congestion step therefore routes without timing
weights, and two such runs agreed exactly.

Timing
------

Placement is timed with the slice's budgets as the arcs of its view. Two sets
were used, since the slice's constraints changed during the day: the even
split of the period (555 ps outside every data port), and the budgets now in
the slice's constraints (250 ps outside, 780 ps for ready signals), which
assume a top register beside the slice at every data pin. In the first, the
view's arcs were the period less the outside. In the second, the view gives
the slice the period less the outside and its 30 ps of uncertainty, with the
output arcs given before the top's 5% late derate.

============================  ==============  ==============
Figure                        555 ps outside  250 ps outside
============================  ==============  ==============
Cells placed, without taps    49,043          48,410
Registers                     7,499           7,547
Cell area                     6,444.0 um2     6,538.9 um2
SLVT share                    19.3%           27.7%
Setup WNS before repair       -478.5 ps       -833.1 ps
Setup WNS, placement          -78.5 ps        -298.7 ps
Setup TNS, placement          -3,930 ps       -391,493 ps
Setup WNS, global routes      -181.3 ps (1)   -346.0 ps
Setup TNS, global routes      -6,324 ps (1)   -347,928 ps
Hold WNS (SS, ideal clocks)   +27.6 ps        +28.4 ps
Overflow, global route        8               5
============================  ==============  ==============

(1) Routed with timing weights, before the change above.

The failing endpoints of the 250 ps run at placement, by kind:

=========  ========  ==========================================================
Endpoints  Worst     Path
=========  ========  ==========================================================
3,231      -299 ps   ``fill_data``, from one register of each AXI port to 4 slices
33         -282 ps   the 8-slice read multiplexer of ``cfg_rdata`` to ``cmd_rdata``
328        -257 ps   ``cfg_wdata``, ``cfg_addr``, ``cfg_write``, one register to 8 slices
26         -169 ps   miss and response holding registers beside the slices
5          -127 ps   request arbiters to the probe registers beside the slices
3          -98 ps    AXI 0's R path, a lane register and a response arbiter
=========  ========  ==========================================================

The first three cannot meet a 250 ps outside budget at any placement: one
register drives four or eight slices hundreds of microns apart, or one
multiplexer gathers all eight. The derivation of those budgets assumes a top
register beside every slice's data pins, which the RTL has for the probes,
responses, misses and fill valid and entry, but not for the fill data, the
configuration bus and its read data.
Moving each slice-side register onto its own pin after global placement was
tried and made the probe and holding paths worse (-226 ps), so the boxes over
the runs of pins took its place, and the probe data pins now meet.

The functional constraints time the scan ports like the lanes. With the scan
pins of the slice timed in its view, ``scan_out[5]`` ended at -424.7 ps,
because each top scan port is still wired straight to a slice until the
chains are stitched. The provisional view gives the slice's scan pins no arcs,
since the slice's scan enable holds its scan inputs off in this mode.

Sign-off's early run on the placed DEF of the 555 ps run passed lock,
placement (the taps of all 49,043 cells, in the L), exceptions, constrained
and sdc, with SIGNOFF PARTIAL. The slice had no Liberty of its own there, so
paths through it were not judged.

Not run or not checked
----------------------

- No clock tree, detailed route, DRC, hold at FF or IR drop. The static drop
  of the grid against the top's 2% share is unmeasured, and M8 and M9 need a
  layer resistance before the drop analysis can run.
- The top's eight scan chains are not stitched.
- The stages' utilization figure counts the core's bounding box, notch
  included (347,646 um2, against 260,602 um2 of rows).
- Placement and repair added about 25,000 repeaters, more than the 23,713
  cells of the synthesized top's own logic.
- The SLVT share of the 250 ps run (27.7%) is over the specification's 25%,
  as repair chased the paths that cannot meet.

Next
----

- Settle the budgets of the shared slice inputs (``fill_data`` and the
  configuration bus) and of ``cfg_rdata`` with the slice, or give the top a
  register per slice for them.
- Build the clock tree to the slice's planned insertion delay, route, and read
  the drop at the bumps.
- Stitch the top's chains, and replace the provisional abstract by the slice's
  own views.
