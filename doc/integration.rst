Homam-IXC integration notes
===========================

Homam-IXC is handed over as the hardened block ``homam_ixc``, an L-shaped
block of 488.6 x 700.1 um whose northeast quarter is left free for the HBM
controller. It contains eight placed copies of the hardened slice
``ixc_slice`` (237.6 x 99.36 um) and the crossbar, AXI and AHB logic around
them. You place ``homam_ixc`` in the chip as one block. The slice's views are
handed over as well, so that you can time the top flat with the slices'
netlists or reuse the slice under a top of your own. Ports, formats and
ordering rules are given in Homam-IXC interface, and the budgets behind these
notes in Homam-IXC specification.

Hand-off views
--------------

``make handoff`` writes both revisions, and ``make handoff-rev_a`` or
``make handoff-rev_b`` writes one. Each level gets a folder of its own,
build/handoff/REVISION/LEVEL/ (for example build/handoff/rev_a/ixc_slice/).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - View
     - Slice
     - Top
   * - Layout (GDS)
     - ``ixc_slice.gds``
     - ``homam_ixc.gds``, slices included
   * - Routed database (DEF)
     - ``ixc_slice.def``
     - ``homam_ixc.def``
   * - Final netlist
     - ``ixc_slice.v``
     - ``homam_ixc.v``, slices as instances
   * - Abstract (LEF)
     - ``ixc_slice.lef``
     - ``homam_ixc.lef``
   * - Timing model (Liberty)
     - ``ixc_slice_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``homam_ixc_SS.lib``, ``_TT.lib``, ``_FF.lib``
   * - Parasitics (SPEF)
     - ``ixc_slice_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - ``homam_ixc_SS.spef``, ``_TT.spef``, ``_FF.spef``
   * - Constraints (SDC)
     - ``ixc_slice_func_SS.sdc`` and ``ixc_slice_shift_SS.sdc``, the same
       for TT and FF
     - ``homam_ixc_func_SS.sdc`` and ``homam_ixc_shift_SS.sdc``, the same
       for TT and FF
   * - Manifest
     - ``manifest.txt``
     - ``manifest.txt``

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Corner
     - Conditions
     - Use
   * - SS
     - 0.63 V, 100 C
     - Setup and hold
   * - TT
     - 0.70 V, 25 C
     - Power and IR drop
   * - FF
     - 0.77 V, 0 C
     - Hold

Times are in ps and capacitances in fF. The slice's GDS, LEF, Liberty,
netlist and DEF, and the top's GDS, netlist and DEF, are copied unchanged from
the layout that the sign-off run judged. The hand-off writes the rest from
that layout's DEF. The kit's extraction rules hold one RC corner, so the
three SPEF files of a level carry the same parasitics.

The top's timing model is written in the functional mode, one corner a
session, with the slices as the views that the top was built on. Its SDC is
read without the port drivers, because a model would otherwise count the
clock port's driver into every arc. The top's abstract blocks every layer
that the top uses over the L alone, so the notch stays free. Its size is the
bounding box, and the kit's technology LEF defines no overlap layer, so you
must tell your placer that the HBM controller may stand in the notch.

Each SDC is one mode's constraints as the timer read them on the routed
layout at one corner, with every name and number resolved, so it needs no
script of the project. A port budget counts from the mean clock arrival at
the registers, and the SDC expresses this with ``-reference_pin`` on the
clock pin of the register nearest that mean. That register differs from
corner to corner, so read the SDC of the corner that you time, and only with
the netlist and SPEF of the same level and revision.

The manifest gives the sign-off run and its verdict in its header, then one
line for each file with its sha256, its size, and the run and commit that made
it. The hand-off stops with a message, and writes no manifest, when a view is
missing, when a copy differs from the sums that the slice published with its
views, when the run has no record or verdict, when the commit is unknown, or
when the top was built on other slice views than the ones handed over.

Each revision's sources and sign-off runs are make variables, which you can
set on the command line to hand over another run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Variable
     - Revision A
     - Revision B
   * - ``HANDOFF_SLICE_rev_*``
     - build/ixc_slice/final
     - build/ixc_slice_b/final
   * - ``HANDOFF_TOP_rev_*``
     - build/homam_ixc
     - build/homam_ixc_b
   * - ``HANDOFF_SLICE_RUN_rev_*``, ``HANDOFF_SLICE_COMMIT_rev_*``
     - ``signoff-make-2``, ``6583ef1``
     - ``signoff-make-2``, ``6583ef1``
   * - ``HANDOFF_TOP_RUN_rev_*``, ``HANDOFF_TOP_COMMIT_rev_*``
     - ``signoff-make-2``, ``6583ef1``
     - ``signoff-make-2``, ``6583ef1``

Placing the top
---------------

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - Ports
     - Edge
     - Connect to
   * - ``lane_req_*``, ``lane_rsp_*``
     - West
     - The query engines, lane *i* to engine port *i*
   * - ``axi0_*``
     - Notch, west side
     - The HBM controller's read port for slices 0 to 3
   * - ``axi1_*``
     - Notch, south side
     - The HBM controller's read port for slices 4 to 7
   * - ``ahb_*``, ``hclk``, ``hresetn``
     - South
     - The AHB-Lite interconnect, its clock and reset
   * - ``clk``, ``rst_n``
     - West
     - Core clock and reset
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - West
     - The chip's test controller

The top routes signals on M2 to M7 and leaves M8 and M9 to its power mesh.
Its port budgets are the specification's targets (Homam-IXC specification,
Clocking), counted from the mean clock arrival at its registers.

Placing the slice
-----------------

This section applies to the top of this project and to any top that reuses
the slice. The slice is placed in R0 or MX. Every signal pin is on its north
edge, on M3 or M5, and ``clk`` is at x = 118.8 um, the middle of that edge.
The slice routes on M1 to M6, and the parent may route over it on M7 and
above. The slices of this top stand in two columns with 10.8 um channels.

Each slice port has a budget, the time that the parent may take outside the
pin, counted from the mean clock arrival at the registers. The figures and
their derivation are in Slice port budgets. On every net between the two
levels, the slice's budget and the parent's part must add up to at least one
period less the setup uncertainty (1,081 ps), so that the net also meets
timing when both levels are timed flat. The slice's SDC holds its budgets,
and the parent's SDC does not repeat them. The top is timed with the slice's
Liberty, whose arcs already contain the slice's clock tree.

Clocking
--------

The slice's clock tree is built to a fixed insertion delay, so that a rebuilt
slice fits the same top.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Slice clock figure at SS (run ``slice-signoff-3``)
     - Value
   * - Insertion delay, mean over the registers and memories
     - 240.2 ps
   * - Earliest and latest clock pin
     - 228.9 ps, 270.2 ps
   * - Skew over every clock pin
     - 41.3 ps

The parent must deliver ``clk`` to each slice's ``clk`` pin 240 ps earlier
than to its own registers, so that the registers of both levels share one
mean arrival and the budgets hold without correction. In this top a clock
branch runs from the ``clk`` pin to a node in the middle of the hub, then
north to slices 2 and 3, south to slices 4, 1 and 0, and east along the strip
to slices 7, 6 and 5. Each slice pin is driven by a leaf buffer of its own in
the channel, hub or strip beside it, and delay buffers before that leaf line
each slice up with the lead. The top's register tree is fed from the same
node in the hub, so the trunk from the pin is common to both. The project's
clock check holds each slice's lead to 240 ps within 25 ps.

Resets
------

Both top resets are active low and asynchronous at their pins. Each domain's
reset synchronizer asserts at once and releases on the second rising edge of
its clock. A retiming register beside each slice passes the core reset on
to the slice's ``rst_n`` in the same way, one edge later.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Reset
     - Generated by
     - Released
   * - Core domain
     - ``u_core_reset``, from ``rst_n``
     - Second ``clk`` edge after the pin rises
   * - AHB domain
     - ``u_ahb_reset``, from ``hresetn``
     - Second ``hclk`` edge after the pin rises
   * - AHB reset seen by the core
     - ``u_ahb_reset_core``, from ``hresetn``
     - Second ``clk`` edge after the pin rises
   * - Slice *i* ``rst_n``
     - ``u_slice_reset_<i>``, from the core domain's reset
     - One ``clk`` edge after the core domain's reset

The synchronizers and retiming registers are the kit's flops with
asynchronous clear and preset. They are not on the scan chains, and
``test_mode`` holds the synchronizers released. Inside the slice every flop
takes ``rst_n`` synchronously, because the kit's scan flops have no reset
pin, so ``clk`` must run while the reset is asserted, for at least 4 cycles
(Homam-IXC interface, Clocks, resets and modes). Only the release of the
slice's ``rst_n`` is timed, as a near input with a 250 ps budget. A top of
your own must drive it from a register beside the slice in the same way.
While the core reset is asserted, the lanes' handshakes are held low. An AR
that is being offered stays valid until it is accepted, a miss raised before
the reset can still be issued at the first two ``clk`` edges after ``rst_n``
falls, and no other AR is issued until every read issued before the reset has
returned, so the memory
path must stay out of reset and answer every read while only the core is
reset.

Scan
----

The top has 8 chains, from ``scan_in[i]`` to ``scan_out[i]``, and each slice
has 4. You shift with ``scan_en`` and ``test_mode`` high and both clocks at
100 MHz from one source. Chain *i* enters slice *i* straight from
``scan_in[i]``, passes the slice's chains in order (the top connects each
``scan_out[k]`` of the slice to its ``scan_in[k+1]``), and then passes the
top's own flops to a flop near ``scan_out[i]``. Where a chain passes between
``clk`` and ``hclk``, it goes through a lockup latch (``DLLx1``, named
``scan_lockup_<chain>_<n>``) that is clocked by the launching flop's clock.
In the functional mode the latches' paths into the other clock are bounded
like the other crossings, to one core period.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Stages of one chain, revision A, placed top
     - Chains 0 to 4, 6, 7
     - Chain 5
   * - Slice flops (4 chains of 1,172)
     - 4,688
     - 4,688
   * - Top flops
     - 879
     - 963
   * - Lockup latches
     - 0
     - 2
   * - Stages in all
     - 5,567
     - 5,651

Chain 5 carries the AHB domain's 84 flops. A lockup latch counts as no stage,
because it passes the bit on within the cycle. The slice leaves ``test_mode``
unread, since its clock gates take ``scan_en`` as their test enable.

Power
-----

The slice's supply pins are 35 horizontal M6 stripes for each rail, 0.288 um
wide and 235.44 um long at a 2.7 um pitch. The parent joins them from M7.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Layer
     - Grid that the parent provides
   * - M7
     - A VSS and VDD pair every 10.8 um over the whole slice. Each strap is
       0.544 um wide and 0.75 um from the pair's centre line. One pair is
       centred on the slice's middle (x = 118.8 um), where the 0.96 um gap
       between its straps keeps the M7 tracks above ``clk`` free. Every
       strap is joined to the slice pins of its rail where it crosses them,
       and the centred pair with a V6 array of 28 cuts at each pin.
   * - M8, M9
     - A mesh of 1.5 um straps every 5.0 um for each rail
   * - Bumps
     - 40 um pitch for each rail, 12 um pads on the M9 straps of their rail,
       VSS offset from VDD by 22.5 um in both directions, 150 for VDD and
       156 for VSS over the L

The analysis draws each slice's current from the middle of its M6 pins,
which is why a pair stands on that line. Each slice draws 47.3 mW at TT on
the sustained workload (run ``slice-signoff-3``), 67.6 mA on each rail at
0.7 V, and the eight slices 541 mA. The static drop is limited to 3% per rail,
18.9 mV at 0.63 V. The slice is allotted 1% and measured 0.54%, and the top is
allotted 2%, because the drops of the two levels add.

Memories
--------

The kit has one typical Liberty view for each memory (``fakeram_256x128``,
``fakeram7_64x256``, ``fakeram7_64x28``, ``fakeram_32x46`` and
``fakeregfile_32x46``, 11 in each slice, 88 in the top). That view is read at
every corner. To stand for the missing slow and fast views, the memories
carry a derate of 10% (1.10 late, 0.90 early) in place of the 5% on cells and
nets. The SDC of every mode at both levels sets it, so keep it whenever you
time the slice or the top flat. The slice's Liberty does not depend on it,
because every port arc starts or ends at a register beside the pin (or, for
``fill_ready``, at ``fill_valid`` through one gate) and none passes a memory.
Slack, power and IR figures that include the memories rest on
these typical views and are estimates.

Revisions A and B
-----------------

Both revisions are handed over. Revision B is an ECO of the slice's pick on
revision A's routed slice, which keeps the macros, the clock tree and all
but 300 cells in place. The ports, pins, outline, floorplan, power grid and
port budgets are the same, so you can swap one revision for the other
without changing your floorplan. The ECO keeps the pins and outline, so the
slice's abstract is expected to match revision A's, and the manifests' sums
show whether it does.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Revision A
     - Revision B
   * - Pick
     - The oldest ready context
     - The first waiter of a fill, in the cycle in which ``fill_valid``
       reaches the slice, ahead of older ready contexts
   * - Slice ``fill_ready``
     - Decoded from ``fill_valid`` in the same cycle, low while the fill
       register holds a line
     - From a register, low during reset and high from the first cycle after
       it
   * - ``axi*_rready``
     - Can fall while a slice's fill register is full
     - High in every cycle after the power-up reset
   * - Order after a fill
     - As recorded in the kept port trace of the sustained workload
     - The walk whose read returned takes the next step, so cycles and order
       of responses can differ from revision A
   * - Slice flops
     - 4,688
     - The patch removes six flops, so the ECO decides the chain lengths

Both revisions keep every rule of Homam-IXC interface. In revision A the
hold of the ``fill_valid`` to ``fill_ready`` path is padded on the top's own
wires, and in revision B that path no longer exists.

Status
------

The hand-off was run for both revisions on the layouts of run
``signoff-make-3``, which ``make signoff`` rebuilt from a clean checkout
(run ``handoff-7``), and all four manifests were written. The top's layout
carries the routing stage's hold trim (runs/homam_ixc_hold-trim-1.rst), and
its routing stage reads the constraints on the extracted wires
(runs/homam_ixc_route-constraints-1.rst). The slices are
signed off (SIGNOFF PASS). The tops are not: both end SIGNOFF OPEN, because
sign-off's placement check stops on the L-shaped die, and on revision B's
top its frozen check refuses a layout equal to its start. Every other check
of both tops passes, and the project's flat timing across both levels passes
on both revisions, its clock skew included (64.6 ps at SS and 71.4 ps at FF
on revision A, against 75). The top's layout carries the clock trim of run
record "Top clock trim: the flat skew within 75 ps": ten clock buffers with
the SLVT threshold, no cell or wire moved. The SPEF of the three corners is
one file, since the kit has one set of RC rules.

``make handoff-readback`` reads each level's views back into OpenSTA, the
timer that sign-off uses, with no other file of the project (run
``handoff-7``). Every read-back passes and agrees with sign-off within
0.1 ps, but for revision B's slice in shift mode (2.3 ps more): the slice
reads setup +28.8 ps at SS and hold +7.9 ps (revision A; +7.7 ps and
+9.5 ps at FF on revision B), the top setup +19.4 ps at SS (+20.4 ps on
revision B) and hold +26.0 ps at SS and +14.9 ps at FF. The SDCs are written
by OpenROAD, whose timer sign-off uses, so that each port budget names the
reference register that sign-off names; written by the router's timer they
named other registers, which read the top's setup 4.7 ps tighter and, in
the slices' shift mode, named registers behind clock gates that OpenSTA
leaves unclocked, leaving the slices' output budgets unclocked there (design
review AF-7, closed). Hand-offs before release 1.5 had that fault. The SPEF is extracted by
OpenROAD, the release that sign-off uses, with the kit's via resistance, and
equals sign-off's own SPEF but for its date line. An earlier hand-off
extracted with the router's own extractor and no via resistance read the
top's setup 15.4 ps optimistic (design review AF-5, closed); if you extract
the layout yourself, give the cut layers the platform's via values first.
The output budgets' reference register
affects the result in two ways that you should know:

* Use the SDC of the corner that you time. An SDC written with SS and FF
  loaded together named a compromise register, and the slice's output hold
  at FF then read a few picoseconds under sign-off.
* Timers differ in the clock path that they take for the reference register
  under OCV. OpenSTA times a hold check against its early path, as sign-off
  does. The router's own timer takes the late path, and on the files of run
  ``handoff-4`` reads the slice's output hold at FF as -3.4 ps on
  ``resp_data[18]``
  (revision A) and -1.3 ps (revision B), about 16 ps under OpenSTA. If your
  timer does the same, treat the slice's output hold budgets as that much
  tighter. The top times the slice from its Liberty models and does not read
  the slice's SDC, and the flat timing check across both levels passes.

The top's timing model has not been compared with flat timing.
