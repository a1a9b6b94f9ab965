Top, a power grid for the slices' current
=========================================

The top's first sign-off run (``homam_ixc_signoff_1``) measured a static
drop of 5.58% on VDD and 5.30% on VSS against the top's 2%:

.. code-block:: text

   FAIL  ir           fail drop/VDD: 5.583 % (at most 2), 39.1 mV at u_slice_5
                      fail drop/VSS: 5.2961 % (at most 2), 37.1 mV at u_slice_4

Cause
-----

The grid of the first layouts had one 1.6 um M8 and one 1.6 um M9 strap
every 40 um per rail, fed at one point a bump, and M7 pairs every 21.6 um.
The drop analysis draws each slice's current (47.4 mW, 67.7 mA per rail)
from the middle of each of its M6 pins, and the sign-off's current file
shows most of it rising through the M7 straps nearest that line. One M8
strap beside a bump carried 13.4 mA, and a bump 3.6 mA on average.
A sheet estimate of that mesh (10 ohm/sq per rail, point contacts) gives
21 mV before any crowding.

The analysis was repeated on the grid stage alone, with OpenROAD's
``analyze_power_grid`` on the DEF, the sign-off's layer resistances, 47.4 mW
on each slice and the bump points as sources. It gave 39.0 mV on VDD at
``u_slice_5``, as the sign-off did, so each candidate grid below was judged
that way before a layout was run.

Fix
---

The grid is now sized as the specification's section on grid sizing
derives it (``flow/homam_ixc/pdn.tcl``):

- M8 and M9 carry no signals, so each rail has 1.5 um straps every 5.0 um
  on both, 30% of each layer (1.34 ohm/sq per rail in place of 10).
- Each bump has a 12 um pad on its rail's M9 straps, and the sign-off is fed
  at the nine crossings under it. VSS's bumps are 22.5 um from VDD's in both
  directions, and the bump columns are placed 11.25 um on either side of the
  west slices' middle. ``make bumps-top`` wrote 1,350 VDD and 1,404 VSS
  points (150 and 156 bumps).
- M7 keeps the 21.6 um pairs of the first layouts over the whole height, and
  a pair with a 0.96 um gap is added on the middle of each slice column,
  over the slices' ``clk`` pins.

Four M7 layouts were taken from the placement into routing. The first
three failed there, and the first of them was stopped by hand:

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - M7 over the slices
     - Drop (VDD)
     - Routing
   * - Pairs every 10.8 um on the middle, 0.16 um gap
     - 1.08%
     - Global routes over at the slices' clk pins; detailed routing stuck at
       481 markers (472 M7 shorts) from its fifth pass, and stopped after
       the seventh
   * - As above, 0.96 um gap
     - 1.17%
     - Global routing stopped: 8 gcell edges short beside slot 3, where a
       pair sat on each edge of the column channel
   * - Pairs every 10.8 um in each slice, 21.6 um elsewhere
     - 1.17%
     - Global routing stopped: 20 gcell edges short at slice 2's edges,
       under the hub's and the channel's straps
   * - 21.6 um over the whole height, and a pair with a 0.96 um gap on each
       column's middle
     - 1.19%
     - Routed (below)

The drop figures are the grid-stage analysis above, without the top's own
cells.

Result
------

The last grid was run through the flow on the same synthesized netlist and
slice views as ``homam_ixc_route_2``, four threads::

   make pdn-top bumps-top
   make place-top cts-top route-top final-top

Global routing ended with no congestion marker, and detailed routing with
no marker (``drc.rpt`` empty, ``check_wiring`` 0 faults). The route stage
first stopped in the clock trims after the repair, where a second trim
buffer was to go in front of one already held (``RSZ-3017`` on
``u_slice_4_clk_trim``). ``flow/homam_ixc/route.tcl`` now holds the trims
only once each chain is built, and the route stage was run again from the
clock tree.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``homam_ixc_route_2``
     - This run
   * - Global route overflow
     - 0
     - 0
   * - Router violations
     - 0
     - 0
   * - Setup WNS, routed (flow)
     - -51.3 ps
     - -28.2 ps
   * - Setup TNS, routed (flow)
     - -266.7 ps
     - -116.5 ps
   * - Hold WNS, routed (flow)
     - +3.6 ps
     - -3.2 ps
   * - Cells
     - 59,080
     - 58,787
   * - Static drop, VDD (sign-off)
     - 5.58%, 39.1 mV at ``u_slice_5``
     - 1.26%, 8.82 mV at the hub's east edge
   * - Static drop, VSS (sign-off)
     - 5.30%, 37.1 mV at ``u_slice_4``
     - 1.22%, 8.56 mV at the hub's east edge

The worst setup paths are still the east column's slice outputs into the
clock-gate enables of ``u_rsp_xbar`` in the hub (``g_slice[6]``, -28.2 ps),
the family already listed as pending. The grid moved no routing layer that
those paths use, and their slack moved with the placement and the clock
tree, which both differ from run to run.

Sign-off
--------

``signoff run signoff/homam_ixc.toml -j 4 --only power,ir --out
build/signoff/pdn_1`` gave every slice 0 mW. Sign-off takes a hardened
block's power from that block's own sign-off report, and the report in this
build folder belonged to a later slice layout than the one placed here, so
only the top's own 13.7 mW was counted. The same two checks were therefore
run again with a configuration that includes ``signoff/homam_ixc.toml`` and
adds ``macro_mw.ixc_slice = 47.41``, the slice's own figure from
``slice-signoff-2`` (``--out build/signoff/pdn_2``). That configuration is
not committed. Both runs, from the same final DEF:

.. code-block:: text

   pdn_1  PASS  power   power_mw=13.682
          ir    drop/VDD: 1.2594 % (at most 2), 8.82 mV at hold33801 (238.653, 484.65)
                drop/VSS: 1.2219 % (at most 2), 8.55 mV at hold33797 (238.491, 484.92)
                fail pending/*: nothing fails under the pending row homam_ixc:ir: remove the row
   pdn_2  PASS  power   393 mW with the eight slices
          ir    drop/VDD: 1.2603 % (at most 2), 8.82 mV at hold33801 (238.653, 484.65)
                drop/VSS: 1.2224 % (at most 2), 8.56 mV at hold33797 (238.491, 484.92)
                fail pending/*: nothing fails under the pending row homam_ixc:ir: remove the row

Both rails now pass the top's 2%. The only failing item is the pending
row for this check, which is to be removed. With the slices counted, the
slices' own nodes read 5.8 to 8.3 mV on VDD (``u_slice_5`` the worst,
8.33 mV, as the grid-stage analysis gave) and 4.1 to 8.2 mV on VSS
(``u_slice_3``). The worst place on both rails is not a slice but the top's
own cells at the hub's east edge, under the notch. The worst VDD drop in each 40 x 50 um tile
that holds a cell or a slice's supply node (mV, ``pdn_2``) follows. A slice
shows as the one node at its middle, and tiles without either are dots:

.. code-block:: text

   y (um)      0   40   80  120  160  200  240  280  320  360  400  440  480
      650      .    .    .    .    .    .    .    .    .    .    .    .    .
      600      .    .    .  6.3    .    .    .    .    .    .    .    .    .
      550    0.3  1.1  3.3  3.2  0.9  0.1    .    .    .    .    .    .    .
      500      .    .    .  6.0    .    .    .    .    .    .    .    .    .
      450    0.8  1.7  3.3  3.1  4.1  8.8    .    .    .    .    .    .    .
      400    1.7  1.3  2.7  2.8  2.3  1.1    .    .    .    .    .    .    .
      350    2.6  2.8  1.8  1.6  2.1  2.2  2.5  2.4  4.8  2.7  0.8  0.3  0.1
      300    2.3  3.1  3.6  3.2  4.1  3.7  6.3  8.7  6.2  4.0  1.3  0.3  0.1
      250      .    .    .  5.8    .    .  5.0    .    .  7.7    .    .    .
      200    0.3  1.7  4.3  4.3  1.8  4.6  4.1  1.3  3.2  4.9  2.4  0.7  0.1
      150      .    .    .  6.0    .    .  0.8    .    .  7.9    .    .    .
      100    0.1  1.1  4.8  4.8  1.2  3.4  2.8  1.4  2.5  4.2  2.1  0.2  0.0
       50      .    .    .  6.5    .    .  2.8    .    .  8.3    .    .    .
        0      .    .    .    .    .    .  2.1    .    .    .    .    .    .

What is left
------------

- The hub's east edge and the strip above slice 7 are the worst places,
  8.8 and 8.7 mV from the top's cells alone. The last M5 strap in the hub
  stands 8 um and the last M7 strap 15 um short of the hub's east edge, where
  the AXI 0 port's input and hold buffers are packed, so their current runs
  along the M1 and M2 rails. The specification's estimate for the hub
  assumed its average density. Straps along the hub's and the strip's edges
  are the next change, with a new layout from the grid up.
- The committed configuration counts each slice at 0 mW until the slice's
  sign-off report matches the slice placed in the top. Stating
  ``macro_mw.ixc_slice`` in the top's configuration would remove that
  dependence.
- DRC of the new M8 and M9 mesh (1.5 um straps 1.0 um apart) was not run.
  The straps keep the deck's width and wide-spacing rules, but only the
  whole sign-off run checks them.
- The flow's hold figure moved from +3.6 to -3.2 ps, and setup from -51.3
  to -28.2 ps. Sign-off timing was not run on this layout.
