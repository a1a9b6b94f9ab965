Testbench: power-up and register map on the corrected interface page
=====================================================================

The power-up and register-map runs were brought to the interface page as it
now describes the RTL, and the early end of the top's resets in Verilator was
traced to the kit's cell model. These were the runs::

   make bench-power-up bench-power-up-verilator bench-register-map
   make bench-four-state
   signoff run signoff/homam_ixc.toml --only bench --out build/signoff/tb2_1

The register-map run was also made with seeds 2 and 3 in the four-state
simulator, and with seeds 1 to 3 in Verilator from the binary that
``make bench-power-up-verilator`` builds, with ``+verilator+rand+reset+2``.

Power-up
--------

The run now expects ``lane_req_ready`` low in every cycle until the third
rising edge of ``clk`` at which ``rst_n`` is sampled high, and high on every
lane after it. Each request that waits through the reset must be taken at the
fourth such edge. The other checks are unchanged: every valid and ready output
is checked in the middle of every cycle from the first edge of each clock,
the AHB port must answer IDLE with OKAY from the first ``hclk`` edge in reset
until the first transfer, and that transfer reads the identification register
with its address phase sampled at the edge that ends the AHB reset.

The pins are driven as a tester drives them. Both fall 0.05 ns after time
zero, before the first edge, and each rises at a falling edge of its clock,
half a period away from the edges that sample it.

Register map
------------

The run was rewritten for the corrected map. It checks that the control
register reads 0 after reset and after a write of FFFFFFFE, and reads 1 just
after a flush is started. It compares the four counters of every slice at
``0x200 + 16 * s`` with the testbench's counts, after 160 probes and again
after 80 more. Writes of FFFFFFFF to all 32 counters and of 00000006 to the
control register (the old enable and clear bits) change no counter. An AHB
reset alone keeps them, and a core reset alone clears all 32 to 0.

Resets in Verilator
-------------------

A probe, compiled into a copy of the testbench for this diagnosis only, printed
the core reset chain in the middle of each cycle of ``+test=power_up
+reset=both +seed=1``. The pin rose at a falling edge, so edge 22 is the first
at which it was sampled high:

.. code-block:: text

   four-state   edge 22 meta_qn 0 core_rst_n 0 lane_rst_n 0 slice0 0 in_ready 00000000 ready 00
                edge 23 meta_qn 0 core_rst_n 1 lane_rst_n 0 slice0 0 in_ready 00000000 ready 00
                edge 24 meta_qn 0 core_rst_n 1 lane_rst_n 1 slice0 1 in_ready 11111111 ready ff
   Verilator    edge 22 meta_qn 0 core_rst_n 1 lane_rst_n 1 slice0 1 in_ready 11111111 ready ff

In Verilator the synchronizer's second stage, the retiming registers and the
skid buffers' ``in_ready`` register (an ordinary ``always_ff``) all change at
the first edge. A small bench of one ``ixc_reset_sync``, one
``ixc_reset_retime`` and one ``always_ff`` register cleared by the synchronizer
raised the pin 0.5, 5.0 and 9.5 ns after a rising edge of a 10 ns clock. Each
simulator gave the same result for all three phases:

===========  ===============  ==================  ===============
Simulator    Synchronizer     Retiming register   ``always_ff``
                              register
===========  ===============  ==================  ===============
four-state   second edge      third edge          third edge
Verilator    first edge       second edge         first edge
===========  ===============  ==================  ===============

The table gives the edge, counted from the first at which the pin is sampled
high, after which each output is high.

The release is therefore no race between the testbench and the edge. The cause
is the way Verilator builds the kit's model of ``DFFASRHQNx1``. The model is a
user-defined primitive, and Verilator turns its table into blocking
assignments in the code that runs at the clock edge, for example (names
shortened):

.. code-block:: text

   if (clk & raw_rst_n)  u_meta.int_fwire_IQN = 0U;
   ...
   if (clk & ~u_meta.int_fwire_IQN & raw_rst_n)  u_sync.int_fwire_IQN = 1U;

Every flop clocked at that edge and ordered after the cell reads its new
output. In the small bench the retiming register happened to be ordered ahead
of the synchronizer's second stage, so it was one edge early and not two. This
is a fault of the cell model in that simulator, and no change of
the testbench can correct it. All three synchronizers of the top are this
module, so every reset of the top ends early in Verilator. Only the core reset
was probed in the full design. Sign-off's bench runs in Verilator, and its 16
items still pass, because its runs allow the first accept six cycles and the
AHB port takes a transfer at any edge after the pin rises.

Pending rows
------------

Both power-up targets used one key, ``checks:bench_power_up``. The four-state
target now passes all nine runs and the Verilator target fails all nine, so
with one key one of them always failed. The Verilator target now uses its own
key, ``checks:bench_power_up_verilator``, and its row names the fault above.
The four-state target has no row. The register map passes in both simulators,
so ``checks:bench_register_map`` was removed.

Results
-------

The figures before this change are those of run top-reset-2. Of them, only
``+reset=both`` from start 1 was repeated here, with the old testbench in both
simulators, and it gave the same errors.

==============================  ==============================  ==============================
Run                             Before (``bdbac97``)            After
==============================  ==============================  ==============================
Power-up, four-state, 9 runs    9 fail: lane accept expected    9 pass
                                at the third edge
Power-up, Verilator, 9 runs     9 fail: ``lane_req_ready`` ff   9 fail: the same, and the
                                at cycle 22, in reset           requests taken at 22, not 24
Register map, four-state        fail, old page                  pass (seeds 1 to 3)
Register map, Verilator         not run                         pass (seeds 1 to 3)
Four-state bench, 12 runs       12 pass                         12 pass (71 s)
Sign-off bench (Verilator)      16 of 16 items pass             16 of 16 items pass (190 s)
==============================  ==============================  ==============================

In Verilator each power-up run reports four errors. With ``+reset=both`` and
``+reset=ahb`` from start 1 they are:

.. code-block:: text

   BENCH ERROR at 24.442 ns (cycle 22): power-up: lane_req_ready ff lane_rsp_valid 00 22 cycles after the first edge, in reset
   BENCH ERROR: power-up: lane_req_ready ff 23 cycles after the first edge, before the third edge at which rst_n was high
   BENCH ERROR: power-up: lane_req_ready 0b after the third edge at which rst_n was high
   BENCH ERROR: power-up: requests waiting at the end of the core reset not taken at 24: lane 0 at 22 ...

The ready value in the third line differs with the start (0b, 4f, 3b), and
with ``+reset=core`` the errors are the same at cycles 70 to 72. No AHB check and no
slice assertion failed in either simulator.

Each new check was seen to fail on a bad input. A copy of the RTL whose
counter decode swaps the slice bits failed the register-map run
(``slice 1: probe counter 20, expected 27``). A copy whose skid buffers set
``in_ready`` in reset, with the lanes gated by ``core_rst_n``, opened the lanes
one edge early, and the four-state power-up run failed on it:

.. code-block:: text

   BENCH ERROR at 25.553 ns (cycle 23): power-up: lane_req_ready ff 23 cycles after the first edge, before the third edge at which rst_n was high
   BENCH ERROR at 62.772 ns (cycle 56): power-up: requests waiting at the end of the core reset not taken at 24: lane 0 at 23 ...

The Verilator runs above show the same checks failing on the early release.

Not run
-------

Sign-off's gate-level, coverage and mutant checks were not run, and the
power-up and register-map runs are not in its bench list. The AHB-side
synchronizers were not probed in the full design in Verilator. No netlist was
simulated.
