Revision B on the testbench
===========================

Every run of revision A's testbench was run on the patched copy with
``+revision_b``, in Verilator (``make revb-verilate``) and in the four-state
simulator (``make revb-bench``), and revision A's runs were repeated in the
four-state simulator for comparison. The testbench itself is unchanged. The
figures below are from the patch of commit ``2cbbc2d``; the earlier forms of
the patch gave the same results.

=========================  =============  ==============  ========================
Run                        B, Verilator   B, four-state   Cycles of RREADY low on
                                                          a waiting beat, A / B
=========================  =============  ==============  ========================
``workload``               pass           pass            98 + 95 / 0
``regions``                pass           pass            214 + 181 / 0
``merge``                  pass           pass            0 / 0
``full``                   pass           fail            242 + 654 / 0
``flush``                  pass           pass            1,538 + 661 / 0
``sets``                   pass           pass            0 + 1,031 / 0
``core_reset``             pass           pass            353 + 313 / 0
``ahb_reset``              pass           pass            614 + 540 / 0
``backpressure``           pass           pass            78 + 57 / 0
``random`` seed 1          pass           pass            1,460 + 2,376 / 0
``random`` seed 2          pass           pass            1,672 + 1,754 / 0
``placement``              pass           pass            8,895 + 8,909 / 0
=========================  =============  ==============  ========================

The RREADY figures are the four-state simulator's, for AXI 0 and AXI 1; the
Verilator runs also show 0 for revision B. The workload gives
``FIGURE msteps_per_s 7200`` and ``FIGURE hit_latency_cycles 10`` in both
revisions. Random seeds 3 to 10 also pass in Verilator with ``+revision_b``.
In ``full``, the slice's burst of 16 fills after they were withheld ends in
3,610 cycles against revision A's 4,488.

``full`` fails in the four-state simulator as it does for revision A
(``full: 15 reads outstanding from one slice with fills withheld, expected
16``), which the README lists. It adds two errors of revision A's own
expectation, ``back-to-back beats to one slice never saw RREADY fall in
revision A``. The testbench sets the AXI models' ``revision_b`` flag from the
plusarg in one initial block, and the AXI model clears it in its own, so in
this simulator the flag stays clear. Revision B's check that RREADY never falls
is therefore active only in Verilator, which sign-off runs. That is a fault of
the testbench and is left to its author.

To see the runs refuse a bad patch, the fill pick was made to leave its
context waiting for the line (``make revb-bench REVB=build/revb-bad
REVB_PATCH=tests/cases/revb_fill_pick_keeps_wait.patch``). All 12 runs failed
in the four-state simulator, ``merge``
with ``read of line 0000000, which holds no node`` and a response for a tag
with no outstanding request.

The project's four-state check passes on the patched top with both reset
orders (``make four-state`` with ``CHECK_TOP_RTL`` taken from
build/revb/homam_ixc.f and ``CHECKS=build/revb/checks``): ``PASS four_state:
no control output unknown in 360 edges after reset``. The revision B ECO on the routed slice, its
equivalence proof and sign-off were not run.
