Top, clock tree to the slices and first routes
===============================================

The top was taken from the placement through the clock tree, global and
detailed routing, fill and extraction, and streamed to GDS::

   make slice-views-top
   make route-top final-top gds-top image-route-top

Both corners are loaded in every stage, SS for setup and FF for hold, each
with its own cell libraries and the slice's own view of that corner. The
slice's views are those published with the slice's final layout (its sums in
``build/homam_ixc/slice/READY``). The stock flow of the last placement record
was the starting point. Every stage ran on 8 threads, one run at a time; from
the placement to the routed top took 7 to 13 minutes.

Clock at the slice pins
-----------------------

With the slices as sinks of the register tree, the tree builder balanced each
slice pin against the clock tree paths of the slice's view. Those paths cover
only the slice's port registers (58 to 188 ps at SS), so the pins came 94 to
174 ps ahead of the registers against the planned 240 ps, and setup was
-128 ps after the tree. A slice pin must lead by the slice's whole insertion
delay, which no view states.

The slices now get a branch of their own. The register tree is built by the
tree builder with the slices taken off the net (skew bound 30 ps), and the
branch is placed by ``flow/homam_ixc/cts.tcl`` from the slot geometry. It runs
from the ``clk`` pin to a node in the middle of the hub, then north to slices
2 and 3, south over the west column on M7 to slices 4, 1 and 0, and east along
the strip and down the east column to slices 7, 6 and 5, with a leaf buffer in
the channel beside each pin. The register tree's root hangs on the same hub
node, so that the trunk from the pin is common to both. On the global routes
the script then delays each early slice by buffers before its leaf, and delays
whichever root is early until the slices lead by 240 ps.

The branch's speed decided the register tree's latency, since the registers
must follow the slowest slice by 240 ps. Slice 5 is 730 um from the pin:

===========================================  ==================  ============
Branch to the slices, on global routes       Slowest slice pin   Register
                                                                 skew
===========================================  ==================  ============
Built by the tree builder on its own net     366 ps              64 ps
Placed, BUFx12, clock layers M4 to M7        380 ps              n/a
BUFx16f, twice the width on M6 and M7,       363 ps              n/a
trunk down the channel between the columns
Same, trunk over the east column on M7,      292 ps              229 ps
clock layers M6 to M7 for every clock net
Clock layers M4 to M7, twice the width and   373 ps              56 ps
spacing on M4 to M7
Rule on the tree's upper nets (spacing x4    289 ps              114 ps
on M2 to M5, width x2 on M6 and M7)
===========================================  ==================  ============

With every clock net on M6 and M7, the leaf nets of the registers in the
10.8 um channels detoured and came out up to 230 ps late. The last row keeps
the clock layers at M4 to M7 and gives the builder's upper nets and the branch
a rule that makes M2 to M5 costly, which keeps the branch fast. The remaining
skew sat in the leaves of the channels in the east column, 60 to 90 ps after
the median on the routes against the builder's estimate of 29 ps. A leaf
driver (buffer or clock gate) whose registers arrive more than 12 ps before
the mean now gets delay buffers before it, on the global routes (about 20 to
530 leaves, by placement). A try that also removed buffers above late leaves
did not close the skew (98 ps), and its detailed route stalled at about 600
shorts on M7 after 34 minutes, so it was stopped and dropped.

The extracted wires still moved the slices 4 to 27 ps later against the
registers than the global routes had, the east column most. The route stage
therefore reads the extraction back and repairs hold and the lead as an ECO:
it adds the number of delay buffers before the register root that leaves the
worst slice nearest the plan, and buffers before the leaf of a slice that
then leads by more than 12 ps over the plan, removes the fill, reroutes only
the nets of new and moved cells, and extracts again.

Routing
-------

Global routing is now run without ``-allow_congestion``, so that overflow
stops the stage before detailed routing. The first check read the congestion
report file, which the router fills with markers stored by the clock tree
stage's own global routes; it reported one track of overflow that the route
of the day did not have. No route of the final runs overflowed.

``repair_design`` on the global routes buffered 43,713 nets that pass over
the slices (47,568 buffers), and worst slack went from -145 to -2,246 ps:

.. code-block:: text

   [INFO RSZ-9972] Found 20056 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 47568 buffers in 43713 nets.

The route stage runs only ``repair_timing`` (setup, then hold with 10 ps of
margin at both corners); the limits are repaired at placement. There,
``scan_en`` and ``test_mode`` were never buffered, because case analysis holds
them and neither the port buffering nor the repair touches such nets:
``test_mode`` reached the slices with 1.3 to 1.5 ns of slew. Each now gets a
buffer at its pin, and the repair runs with the case analysis taken off, a
wire limit of 150 um and a fifth of each slew limit in hand.

On the extracted wires a few nets still broke the 250 ps slew limit, most of
them scan enable nets into the request crossbar's clock gates, which the
repair at placement had passed on its estimate (858 ps at the gate of slice
5). The route stage's ECO below now splits every wire whose slew is over 80%
of the limit with buffers spaced along it, one for each 200 ps of slew, or puts
a buffer behind a driver whose own output is slow (89 wires in the last run).

The first routes reported "extracted" figures equal to those of the global
routes. The timer keeps its estimates after ``extract_parasitics`` until the
SPEF is read, so the route stage now writes the SPEF and reads it back at
each corner.

Clock of the scan shift mode
----------------------------

Sign-off's timing of the previous layout (``--only timing``) failed hold in
the shift mode by up to 625 ps, 47 endpoints, on paths from ``hclk``'s
domain into ``clk``'s: the scan chain passes between the domains, the tester
drives both clocks at 100 MHz, and the ``hclk`` tree reached its registers
in 77 ps against 550 ps for ``clk``. The clock tree stage now delays the
``hclk`` root until its registers' mean is that of ``clk`` (19 buffers, to
within 11 ps). The same run failed setup by 78.7 ps at the request
crossbar's clock gate for slice 5, from ``u_slice_5/probe_ready`` over about
600 um, which the flow's own extraction read as met; setup repair on the
global routes now keeps 40 ps in hand.

Results
-------

The last column is the top as handed on (``build/homam_ixc/final``). The two
runs before it (``homam_ixc_route_1a`` and ``1b`` in ``runs/runs.csv``) are
the first routes and the first with the ECO.

==============================  ============  ============  ============
Figure                          Stock tree    Own branch,   Own branch,
                                (placement    first routes  early leaves,
                                wires)                      ECO, hclk
==============================  ============  ============  ============
Slice pins ahead, planned 240   94 to 174 ps  224 to 248    229 to 245
Register skew                   n/a           87 ps (1)     46.3 ps
Register mean arrival           n/a           535 ps (1)    554 ps
Setup WNS (SS)                  -128.4 ps     +26.4 ps (1)  +51.6 ps
Setup TNS                       -749 ps       0             0
Hold WNS (FF)                   +13.4 ps (2)  -3.7 ps (1)   +5.4 ps
Router violations               not routed    0             0
Slew over the limit             not read      8 pins        1 pin
Cells placed, without taps      49,818        56,051        57,483
SLVT share                      7.3%          10.7%         11.4%
==============================  ============  ============  ============

(1) On global-route estimates labelled as extracted, before the SPEF was read
back; these runs used the slice's views of 18:09, the last column those of
19:54. (2) SS only.

Setup, hold and the clock figures of the last column are the flow's own, on
its extraction at SS and FF. On the global routes before repair setup was
-113.5 ps (TNS -1,984 ps), mostly the paths from the far slices' ready and
read data pins into the hub, and +1.6 ps after it. The worst setup paths of
the final layout are the lane request registers (``u_lane_if.g_lane[0]``,
+51.6 ps) and the worst hold paths the AXI 1 beat skid at FF (+5.4 ps). Hold
repair added about 9,700 buffers at the clock tree stage and 4,600 at
routing, most of them on scan paths between leaves and on the AXI data paths
at FF. The one slew left is a scan enable split buffer (656 ps at its input).

Sign-off
--------

``signoff run signoff/homam_ixc.toml -j 4 --only timing`` on the final DEF
(``build/signoff/top.timing``), against the run before the ``hclk`` delay and
the setup margin, and after the shift constraints' reset exceptions below:

===============================  ======================  ======================  ======================
Item                             Run 1b                  Final layout            Final, reset exceptions
===============================  ======================  ======================  ======================
Setup, func, SS                  -78.7 ps, 12 endpoints  -122.9 ps, 20           -122.9 ps, 20
Hold, shift, SS / FF             -625 / -396 ps, 47      -47 / -56 ps, 3 and 4   met / -11.6 ps, 1
Slew over the limit, func, SS    85 pins, worst 1.13 ns  30 pins, worst 0.74 ns  30 pins, worst 0.74 ns
Parasitics, corners              pass                    pass                    pass
===============================  ======================  ======================  ======================

.. code-block:: text

   fail setup/func/SS: -0.12294 ns (at least 0), u_slice_5/resp_valid to
        u_rsp_xbar.g_slice[0].u_hold.u_held_icg.u_cell/ENA; 20 of 19408 endpoints miss
   fail hold/shift/FF: -0.011557 ns (at least 0), u_ahb_if.request$_DFFE_PP_/QN to
        u_ahb_if.u_request_sync.meta$_DFF_P_/D; 1 of 19405 endpoints miss

Every setup miss ends at the enable of a clock gate in the hub, from the valid
or ready pins of the slices in the east column, about 600 um away. The flow's
own timer reports these gates met with 50 ps or more, so it either does not
hold the gates' enables to the same check or reads the long wires faster than
sign-off; that is open. The shift-mode hold misses of the final layout ran
from the reset pins into their synchronizers. Functional mode already takes
these pins as asynchronous (a bound without hold check), and the shift
constraints now do the same, with a bound of one shift period. The one hold
miss left is the AHB request into its synchronizer at FF, which the flow's
hold repair does not see, since it times the functional mode alone.

``--only layout`` (``build/signoff/top.layout``) passed grid and macros and
has no antenna rules on this kit, and passed routing (opens, shorts, the
router's rules) and power. Its placement item gave no verdict: OpenROAD's
``check_placement`` stops with ``vector::_M_range_check: __n (which is 2209)
>= this->size() (which is 1827)``, on the placed DEF as well (2198), so it
comes from the floorplan's rows in the L and not from routing.

Not run or not checked
----------------------

- Slew: 30 pins at SS in sign-off's reading, the worst a buffer on a scan
  enable net (0.74 ns).
- IR drop failed in ``--only layout``: 5.6% on VDD and 5.3% on VSS against
  the top's 2%, with the grid fed over its 12 M9 pin shapes, since
  ``signoff/homam_ixc.toml`` gives no ``[power]`` sources yet. The bump points
  of ``build/homam_ixc/pdn/bumps.txt`` were not given to it and not tried.
- The project's clock check, DRC and LVS of the GDS were not run.
  The GDS holds the slice's own layout; the slice's memories stay LEF views
  there, as in the slice's GDS.
- Flat timing across the levels, and the top against a slice rebuilt after
  the views of 19:54.
