Testbench: full contexts in both simulators, power-up, register map, coverage in CI
===================================================================================

These runs were made on the frozen RTL with the testbench of this branch. The
four-state simulator ran each run on its own, and sign-off ran the bench in
Verilator.

Full contexts in the four-state simulator
-----------------------------------------

``+test=full`` failed in the four-state simulator and passed in Verilator. The
two runs do not drive the same stimulus, because the simulators draw different
random numbers from one seed. With seed 1 the first round of the fixed run
starts at 483.3 ns in one and at 466.6 ns in the other. The disagreement is
therefore no race. Over ten seeds the four-state simulator failed on six:

.. code-block:: text

   BENCH ERROR at 790.477 ns (cycle 711): full: 15 reads outstanding from one slice with fills withheld, expected 16
   BENCH ERROR at 788.255 ns (cycle 709): full: 13 reads outstanding from one slice with fills withheld, expected 16

A probe of slice 5's state, compiled beside the testbench for this diagnosis
only, showed at 788 ns all 24 contexts waiting for a line and none for a
resource, entries 1 to 15 pending and entry 0 free. Four of the pending entries
had a slot, and 9 walks had merged into them. The design behaved as the
specification says: a merged walk needs no entry, so 24 contexts need not fill
16 entries. The run was written for 32 contexts, where the margin hid this.

The fix is in the testbench. While fills are withheld the region's policy
inserts no level below the root (insert mask 00 in the first round, 01 in the
second), so no miss entry gets a slot, no walk merges, and every walk takes an
entry of its own. Both rounds then reach 16 whatever the keys, and the second
also reuses kept entries under a full queue.

==============================  ===========  ========  ================================
Run                             Simulator    Seeds     Result
==============================  ===========  ========  ================================
Before (commit ``0647c0c``)     four-state   1 to 10   4 pass, 6 fail (13 to 15 reads)
After                           four-state   1 to 10   10 pass, 16 and 16 reads
After                           Verilator    1         pass (sign-off run ``tb_1``)
==============================  ===========  ========  ================================

``make bench-four-state`` now runs all twelve runs of the bench list in the
four-state simulator, and all twelve pass (116 s). Sign-off's bench check at
the top (``tb_1``) passed all twelve in Verilator in 164 s, and at the slice
(``tb_ci_slice``) in 246 s.

Power-up
--------

``+test=power_up`` drops both reset pins before the first edge, starts the
design from a random state and checks every valid output and the lanes' ready
in every cycle of the reset, and the AHB port's HREADYOUT and HRESP. It was run
with each of the three holds (``both``, ``core``, ``ahb``) from random starts 1
to 3, in the four-state simulator with the design in two states
(``make bench-power-up``) and in Verilator with random initial values
(``make bench-power-up-verilator``). All 18 runs fail on the current RTL.

========  ================================================  ================================================
Start     Four-state simulator                              Verilator
========  ================================================  ================================================
1         ``lane_req_ready`` ff after the second edge,      ``lane_req_ready`` a8 and ``lane_rsp_valid`` 9a
          ``ahb_hresp`` 1 after the first ``hclk`` edge     after the first edge, ``axi0_arvalid`` 1 after
                                                            the first and second
2         only the late first accept (below)                ``lane_req_ready`` 12 and ``lane_rsp_valid`` 92,
                                                            ``ahb_hresp`` 1 after the first two ``hclk``
                                                            edges
3         ``lane_req_ready`` 30 and ``lane_rsp_valid`` 3f,  ``lane_req_ready`` ff after the second edge
          both ``arvalid`` 1 after edges 1 to 3
========  ================================================  ================================================

The holds give the same faults for a start. In the four-state simulator the
slices' assertions ``fill_for_pending_entry`` and ``fill_into_free_register``
also fail at the first edge, because a slice sees the top's fill register
valid before its reset arrives. Verilator, with assertions on, did not report
them from its three starts. The cause is the reset synchronizer
(``rtl/top/ixc_reset_sync.sv``), which takes the pin as data, so that the reset
reaches the top's registers at the third edge, and the slices and the AR
registers at the fourth. The design review found the same fault in the reset
synchronizers, and their fix is not in this branch.

Every start also shows a second fault, which the reset fix alone will not
clear. The interface page (Clocks, resets and modes) gives ``lane_req_ready``
high from the second rising edge of ``clk`` after ``rst_n`` rises. The RTL
raises it from the third, because the skid buffer's ``in_ready``
(``rtl/top/ixc_skid.sv``) is reset by the synchronizer's output, which itself
rises at the second edge:

.. code-block:: text

   BENCH ERROR at 25.553 ns (cycle 23): power-up: lane_req_ready 00 in the first cycle after the core reset ended
   BENCH ERROR at 62.772 ns (cycle 56): power-up: requests waiting at the end of the core reset taken late, expected at 23: lane 0 at 24 ...

The existing core-reset run allows six cycles for the first accept and passes.
Either the RTL or the interface page must change. Both targets are listed in
``signoff/pending`` as ``checks:bench_power_up`` and pass as a listed miss.

To see what else the reset fix must cover, the four-state runs were repeated
in a scratch copy, not committed, with a synchronizer that asserts on the
pin's falling edge and releases through two flops. The lanes and AXI ports
were then quiet in reset, and three faults remained:

- The slices' assertions still fail at the first edge. The retiming register
  beside each slice (``rtl/top/ixc_reset_retime.sv``) has no reset, so the
  slice leaves its start state only at the second edge.
- ``ahb_hresp`` stays 1 after the first ``hclk`` edge in reset. The AHB
  side's reset branch (``rtl/top/ixc_ahb_if.sv``, line 63) is skipped while
  ``address_taken`` is set, and that flop starts at an arbitrary value.
- The waiting requests are taken one cycle late, as above.

Register map
------------

``+test=register_map`` was written from the interface page's register map. It
fails on the RTL (``make bench-register-map``). The control register reads
00000000 after reset, where bit 1, the counter enable, must read 1. The RTL
has no counter enable, clear or cycle counter, and ``rtl/top/ixc_cfg.sv``
places each slice's four counters 16 bytes apart, where the interface gives
``0x200 + 32 * s`` with the cycle count at ``0x210 + 32 * s``. Reads of slices 4
to 7 therefore return 0, and slice 0's cycle count returns slice 1's probe
count (24). The bench's other counter checks read the RTL's map, so they pass.
The run is listed as ``checks:bench_register_map``.

Coverage in CI
--------------

CI's function steps now include sign-off's coverage check. Measured alone on
this branch, while the machine ran about 20 other jobs:

=========  ========  =========  =================  =========
Level      Lines     Branches   Check time         Wall time
=========  ========  =========  =================  =========
Slice      99.5%     99.67%     199 s              202 s
Top        100%      99.76%     249 s              251 s
=========  ========  =========  =================  =========

At the slice, only the synchronizer's reset branch (``rtl/common/ixc_sync.sv``,
lines 13 to 15) is not reached, and at the top one arm of
``rtl/top/ixc_ahb_if.sv`` line 81.

The slice's function step was then run as CI runs it, with and without
coverage, one after the other under the same load. Sign-off runs the coverage
check beside the bench and the mutants, so it adds less than its own time:

========================================  =========  ========  =========  =========
Slice function step (``--only``)          Coverage   Bench     Mutants    Wall time
========================================  =========  ========  =========  =========
``lock,design,bench,mutants``             not run    148 s     393 s      395 s
``lock,design,bench,mutants,coverage``    241 s      246 s     527 s      530 s
========================================  =========  ========  =========  =========

Coverage thus added 135 s at the slice. The top's step was run with coverage
only (``tb_ci_top``), in 925 s: bench 302 s, coverage 309 s, mutants 923 s.
Taking the slice's share of the top's coverage time gives 140 to 170 s more
there. The mutant figures did not move from run ``mutants-2``: 29 of 30 and 20
of 20 at the slice, 30 of 30 and 19 of 20 at the top. With the four-state,
power-up and register-map steps (about 3 minutes together), CI grows from the 23 minutes of run ``ci-2`` to about 31 minutes, over its
20-minute aim. These times were taken on a machine with a load of about 20,
and ``ci-2`` on one with eight cores busy, so they compare only roughly.

Not run
-------

The whole ``.ci/run`` was not run, nor the top's function step without
coverage. The power-up and register-map runs are not in sign-off's bench list, which is
full at twelve runs, so sign-off's bench, coverage, mutant and gate-level
checks do not run them. The netlists were not simulated, and the scratch
synchronizer was tried in the four-state simulator only, from starts 1 and 3
with the ``both`` and ``core`` holds.
