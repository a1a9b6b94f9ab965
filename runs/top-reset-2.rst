Top, AHB port in reset, first lane accept and register map
===========================================================

The testbench's power-up and register-map runs found three disagreements
between the top and the interface page. One was a fault of the RTL, and two
were faults of the page. These were the runs::

   make bench-power-up bench-power-up-verilator bench-register-map
   make bench-four-state check-golden-trace synth-top
   signoff run signoff/homam_ixc.toml --only bench --out build/signoff/rtl2_2
   signoff run signoff/homam_ixc.toml --only lock,design --out build/signoff/rtl2_3
   signoff run signoff/ixc_slice.toml --only bench --out build/signoff/rtl2_slice_1

The parent commit (``863b2c1``) was run from a copy of its own for the
comparison, with the four-state power-up runs and synthesis only.

AHB port in reset
-----------------

From a random start, ``ahb_hresp`` was 1 after the first ``hclk`` edge in
reset (starts 1 and 3 with every hold):

.. code-block:: text

   BENCH ERROR at 4.314 ns (cycle 4): power-up: ahb_hreadyout 1 ahb_hresp 1 1 hclk cycles after the first edge, in reset

The state machine in ``rtl/top/ixc_ahb_if.sv`` skips its reset at an edge that
samples an address phase, and at the next edge while ``address_taken`` is set.
This lets a transfer started in the cycle in which ``hresetn`` rises keep its
data phase, although the synchronized reset ends only at the second edge.
``address_taken`` had no reset, so from power-up the first edge in reset ran
the state machine from its start state.

A first fix dropped ``address_taken`` and kept only the skip for an address
phase. The power-up runs then passed on the AHB port, but the AHB reset run
failed in the four-state simulator, because that run starts its transfer in
the cycle in which the pin rises, and the second edge reset its data phase:

.. code-block:: text

   bench-four-state: +test=ahb_reset: fail, BENCH ERROR at 454.314 ns (cycle 409): AHB reset: first read after the reset returned 00000000

Sign-off's bench passed the same RTL in Verilator, for the reason given under
the remaining faults below.

``address_taken`` is now a DFFASRHQNx1 behind a new wrapper
(``rtl/top/ixc_clear_register.sv``), cleared by the ``hresetn`` pin through the
cell's preset and held released in test mode, as the synchronizers are. It
falls as soon as the pin falls, so the first edge in reset returns the port to
idle from any state. Its clear is released asynchronously to ``hclk``, so the
edge nearest the release may miss the cell's recovery or removal time. The
master drives IDLE while its reset is low, and its HTRANS can leave IDLE only
after an edge at which it has seen the reset released. At the edge nearest
the release the register's input therefore equals its cleared value, and
either outcome there leaves it cleared. The pin's path to the clear keeps the
one-period bound that the constraints give ``hresetn``. Two other fixes were
rejected. Gating
``ahb_hreadyout`` and ``ahb_hresp`` with ``ahb_rst_n`` would force HREADYOUT
high in the data phase of a transfer started with the pin, and the state
machine would still take one step from its start state. Clearing the register
with ``ahb_rst_n`` would hold it cleared through the second edge and lose the
same data phase.

The sign-off configuration gives the pin's path to this register a crossing
entry of its own (scheme ``other``), ahead of the reset entry, whose reason now
names it. The interface page and the specification's section on resets give
the rules that the port relies on.

First lane accept after a core reset
------------------------------------

The page gave ``lane_req_ready`` high from the second edge at which ``rst_n``
is sampled high. The RTL raises it at the third, because the skid buffer's
ready register is cleared by the synchronized reset and so adds a stage to the
synchronizer's two. The frozen workload trace holds the RTL's timing, so the
page was corrected and the RTL left alone. The power-up runs still fail on
this until the testbench follows the page:

.. code-block:: text

   BENCH ERROR at 25.553 ns (cycle 23): power-up: lane_req_ready 00 in the first cycle after the core reset ended
   BENCH ERROR at 62.772 ns (cycle 56): power-up: requests waiting at the end of the core reset taken late, expected at 23: lane 0 at 24 ...

Register map
------------

The page gave a counter enable and a clear in the control register, a cycle
counter, and 32 bytes per slice. The RTL has none of the three, and places each
slice's four counters 16 bytes apart. The page now gives the RTL's map:
control bit 0 alone, and the four counters of slice *s* at ``0x200 + 16 * s``.
The customer's text does not ask for the enable, the clear or the cycle
counter. The workload run takes its throughput from the step counters and the
testbench's own accept times, and the counters live in the slice, which is
signed off, so adding them would change the slice as well as the frozen trace.

The specification's table of the slice configuration space (bits 1 and 2 of
index 0x40, index 0x45) and the design review's fix for row R2-05 still
describe the enable, the clear and the cycle counter. Neither is part of this
change.

Results
-------

=================================  ======================  ======================
Run                                Parent ``863b2c1``      This change
=================================  ======================  ======================
Power-up, four-state, 9 runs       9 fail: lane accept     9 fail: lane accept
                                   at the third edge in    at the third edge
                                   all, HRESP 1 in reset   only
                                   in 6 (starts 1, 3)
Power-up, Verilator, 9 runs        not run                 9 fail: lane ready
                                                           in reset (below)
Register map                       fail                    fail, old page
Four-state bench, 12 runs          not run                 12 pass
Sign-off bench (Verilator)         not run                 16 of 16 items pass
Sign-off lock and design           not run                 pass
Slice's sign-off bench             not run                 15 of 15 items pass
Workload trace                     not run                 5,237 clk and 1,454
                                                           hclk cycles match
Synthesis: cells, area             22,956, 3,395.0 um2     23,144, 3,409.4 um2
Synthesis: worst slack             61.5 ps                 39.0 ps
=================================  ======================  ======================

Synthesis maps the new register to one DFFASRHQNx1 (16 of them in the top,
against 15) and one inverter. The other 186 cells come from a different
mapping of unchanged logic (274 AO22x1 fewer, more OR and AND gates
elsewhere). The warnings are those of the parent: OUT-012 for the kit's
DFFASRHQNx1 on the avoided list, with the count now 16, SDC-002, and FLOW-064
on unknown values at ``axi*_rready`` from power-up. No warning names the AHB
port.

Remaining faults
----------------

In Verilator the power-up runs see ``lane_req_ready`` high two cycles before
the four-state simulator does:

.. code-block:: text

   BENCH ERROR at 24.442 ns (cycle 22): power-up: lane_req_ready ff lane_rsp_valid 00 22 cycles after the first edge, in reset

A small bench of one ``ixc_reset_sync`` and one ``ixc_reset_retime``, not kept
in the project, showed the cause. The four-state simulator releases the
synchronizer at the second edge at which the pin is high, and the register
behind it at the third. Verilator releases all of them at the first, because
it evaluates the kit's cell models (user-defined primitives) so that a new
value passes through every DFFASRHQNx1 of a chain, and into the flops behind
it, within one edge. Every reset of the top therefore ends two edges early in
Verilator, which sign-off's bench uses. The AHB reset run passed there with the
first fix for the same reason. This is a fault of the cell models in that
simulator, not of the RTL or the testbench, and it is not fixed here.

Not run
-------

Sign-off's crossings check was not run, because the top has no layout, so the
new crossing entry is not yet checked. Its gate-level check could not run in
this build folder, which holds no routed slice:

.. code-block:: text

   error synth/build: corner SS: there is no file build/ixc_slice/final/ixc_slice_SS.lib

Equivalence, mutants and coverage were not run.
