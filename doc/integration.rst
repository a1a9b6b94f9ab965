Homam-IXC integration notes
===========================

Homam-IXC is delivered as one hardened block, ``homam_ixc``, that contains its
eight slices. You place it as an L-shaped macro of about 450 x 700 um, with the
HBM controller in its notch, the northeast quarter. The query fabric attaches
on the west edge, the HBM controller on the two notch edges and the
configuration bus on the south edge. The ports, formats, register map and
ordering rules are given in the interface page, and the budgets behind these
notes in the specification.

Instantiating the block
-----------------------

Instantiate ``homam_ixc`` without parameter overrides. The views are built for
24 contexts per slice, the RTL's default.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Ports
     - Edge
     - Connect to
   * - ``lane_req_*``, ``lane_rsp_*``
     - West
     - The query engines, lane *i* to engine port *i*
   * - ``axi0_*``
     - Notch, west side
     - HBM controller read port for slices 0 to 3
   * - ``axi1_*``
     - Notch, south side
     - HBM controller read port for slices 4 to 7
   * - ``ahb_*``
     - South
     - The AHB-Lite interconnect, as a slave with a 4 KB window
   * - ``clk``, ``rst_n``
     - Per the LEF
     - Core clock and core reset
   * - ``hclk``, ``hresetn``
     - Per the LEF
     - AHB clock and AHB reset
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - Per the LEF
     - The chip's test controller. Tie ``scan_en`` and ``test_mode`` low in
       functional use.

The block uses M1 to M7 for signals and M7 to M9 for its power grid. Its M8 and
M9 mesh expects bumps above it at a 40 um pitch for each rail. The static drop
of 3% per rail is counted from those bumps, 2% at the top and 1% in the
slices.

Clocks and resets
-----------------

``clk`` runs at 900 MHz and ``hclk`` at 250 MHz, and the two are asynchronous.
Both resets are active low and asynchronous at the pins, and are synchronized
inside. Every clock must run while its reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Step
     - Power-up
   * - 1
     - Bring up the supplies and start both clocks.
   * - 2
     - Assert ``rst_n`` and ``hresetn`` together, for at least 4 cycles of
       each clock (16 ns, set by ``hclk``).
   * - 3
     - Release both resets, in any order.
   * - 4
     - Write the policy of every region that you use, POLICY_LO and then
       POLICY_HI. A probe to a region without a policy answers with status
       *error*.
   * - 5
     - Send probes. The lanes accept requests shortly after ``rst_n`` ends
       (the interface page gives the cycle), and hold them while each slice
       clears its tags, for 64 cycles.

Only both resets together clear the AXI ports' state, which holds the AR being
offered and the count of outstanding reads. After a core reset alone the block
waits for every read issued before it, and issues no new read until all have
returned. The HBM controller must therefore answer every read that the block
issued, also across a core reset. If your reset scheme resets the HBM
controller, assert both of the block's resets with it. Conversely, assert both
resets together only at power-up or together with a reset of the HBM
controller, because both together drop the AR being offered and forget the
reads still outstanding. A reset of one domain alone is described in the
interface page.

AXI attachment
--------------

Each AXI port is a read-only AXI4 master with 32-bit addresses, 512-bit data and
7-bit IDs. Every read is one 64-byte beat of an aligned line. The block has no
ARLEN, ARSIZE or ARBURST ports, so drive them at the controller's side as one
beat, 64 bytes and INCR. The block has no write channels, so tie off the
write channels of these two masters at the controller.

Each port can have up to 64 reads outstanding (16 per slice), with distinct
IDs, and the data of different IDs may return in any order. A beat with SLVERR,
DECERR or RLAST low is taken as an error. In revision A ``rready`` can fall
while a slice's fill register is full. In revision B it never falls for that
reason.

AHB attachment
--------------

The AHB-Lite port is a slave on ``hclk`` with a 12-bit address. Every access is
taken as a 32-bit access to the word that holds the address, so ``hsize`` is
not decoded. The port inserts wait states while the access crosses to ``clk``
and back. An access made while the core domain is in reset gets an ERROR
response and has no effect.

Port budgets
------------

The budgets count from the mean clock arrival at the block's registers. Your
clock tree must therefore deliver ``clk`` to the block's pin earlier than to
your own registers by the block's insertion delay, which its Liberty model
gives. The budget is the time that your side may take: from your launching
register to the block's pin for an input, and from the block's pin to your
capturing register, with setup, for an output.

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - Ports
     - Input and output delay
     - Driver assumed
     - Load assumed
   * - ``lane_*``
     - 450 ps
     - ``BUFx4_ASAP7_75t_R``
     - 4 fF
   * - ``axi0_*`` and ``axi1_*``
     - 400 ps
     - ``BUFx4_ASAP7_75t_R``
     - 4 fF
   * - ``ahb_*`` (on ``hclk``)
     - 2.0 ns
     - ``BUFx4_ASAP7_75t_R``
     - 8 fF

Every input is registered near its pin, and every output comes from a
register.

Scan
----

The block has 8 scan chains, from ``scan_in[i]`` to ``scan_out[i]``. Chain *i*
passes through the top's own flops and the 4 chains of slice *i*. You shift
with ``scan_en`` and ``test_mode`` high and both clocks at 100 MHz. The clock
gates are transparent while ``scan_en`` is high. The views are timed in the
functional and shift modes only. The chain lengths and the order of the flops
are given in build/handoff/rev_a/homam_ixc_scan_chains.rpt and its revision B
counterpart (placeholder paths, as below).

Hand-off views
--------------

The Makefile builds the views below for both revisions. Revision A is the
frozen design, and revision B is its ECO, which changes only the slice's pick
logic. Both share the same floorplan, pins and port budgets, so you can swap one
for the other without changing your floorplan. The paths are placeholders until
the Makefile's targets are settled.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - View
     - Revision A
     - Revision B
   * - GDS, top and slice
     - build/handoff/rev_a/\*.gds
     - build/handoff/rev_b/\*.gds
   * - LEF abstract, top and slice
     - build/handoff/rev_a/\*.lef
     - build/handoff/rev_b/\*.lef
   * - Liberty, SS 0.63 V 100 C
     - build/handoff/rev_a/\*_ss_0p63v_100c.lib
     - build/handoff/rev_b/\*_ss_0p63v_100c.lib
   * - Liberty, FF 0.77 V 0 C
     - build/handoff/rev_a/\*_ff_0p77v_0c.lib
     - build/handoff/rev_b/\*_ff_0p77v_0c.lib
   * - Routed netlist (Verilog)
     - build/handoff/rev_a/\*.v
     - build/handoff/rev_b/\*.v
   * - Parasitics (SPEF)
     - build/handoff/rev_a/\*.spef
     - build/handoff/rev_b/\*.spef
   * - Constraints by mode (SDC)
     - build/handoff/rev_a/\*_func.sdc, \*_shift.sdc
     - build/handoff/rev_b/\*_func.sdc, \*_shift.sdc
   * - Routed databases
     - build/handoff/rev_a/\*.def
     - build/handoff/rev_b/\*.def

The slice's abstract, timing model and port budgets are handed over with the
top's for teams that place the slice themselves. Its budgets are the
specification's, under Clocking.
