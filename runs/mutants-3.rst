Mutant checks after the resource wake and filled state tests
===========================================================

The sign-off mutant check left three control mutants alive at the top after
run ``mutants-2`` and the revision B runs of ``homam_ixc_b-2``:

- 104 (revision A) and 102 (revision B): ``rtl/slice/ixc_ctx_state.sv``, the
  line that sets ``resource_turn`` after a wake, bit 1 of the constant
  inverted in ``u_slice_7``, so that the turn moves from context 7 to 10 and
  skips waiters in contexts 8 and 9.
- 92 (revision B): ``ixc_miss_queue.sv`` line 323, the condition that ends the
  filled state inverted in ``u_slice_4``, so that an entry stays filled for a
  second cycle.

The specification gives both rules: waiters for a resource are woken one at a
time in round-robin order, and in revision B an entry is filled for exactly
one cycle. Neither rule had a check in the testbench.

Checkers
--------

``tb/ixc_tb_checkers.sv`` holds a checker bound into every slice's context
state. It keeps its own copy of the turn, and in every cycle it checks that at
most one context is woken, that the woken context waits for a resource, that
it is the first candidate from the turn on, that nothing is woken while the
last woken context is still unpicked, and that a candidate is woken when none
is pending. Revision B's testbench patch adds a checker bound into every miss
queue that fails when an entry is in the filled state in two consecutive
cycles. Each run prints how many wakes and fills were checked per slice.

The first form of the wake checker was listed in ``design.json``. Sign-off's
design check refused it::

   FAIL  design       13 of 14 items passed, 5 s
           fail bench/inside: 1 places where the bench reaches inside the design: tb/ixc_tb_checkers.sv:88 bind ixc_ctx_state

The mutant check also simulates a flattened netlist (``mutants/mutated.v``
holds one module, ``homam_ixc``), in which no context state or miss queue
module exists to bind to. The checkers were therefore moved out of
``design.json`` into the simulator's file list (``BENCH_CHECKERS`` in
``tb/bench.mk``), which the four-state runs, the golden trace targets and the
revision B runs use. The sign-off's own runs print ``resource wakes: not
checked, no checker bound``. Run ``h_mut_a_bound``, with the bound checker
alone, still listed 104 as a survivor.

Port test
---------

To let the sign-off see the turn, ``+test=full`` now starts with a case in
slice 7 that is judged at the AXI port. Contexts are taken lowest index first,
and the case relies on that. Fifteen walks of a region whose root is not
inserted hold 15 entries from contexts 0 to 5 and 9 to 17. Three walks of a
second region share the sixteenth, a matchable entry, from contexts 6 to 8.
When their line returns, the kept entry goes to a new walk in context 6, and
four walks of four more regions are sent into contexts 7, 8, 18 and 19, where
they wait for an entry. The held fills then return back to back (latency 20
cycles) so that entries free faster than walks are woken. The retried reads
must reach the AXI port in the order of the contexts, from turn 0. The case
also fails if a waiting walk read its line early or the shared line was read
more than once.

Bad inputs
----------

Each check was run on a copy of the RTL outside the repository, with the
mutant made by hand. Mutants 104 and 102 were limited to ``u_slice_7`` by an
instance-name test in the copy, as the sign-off places them, except in the
Verilator build of the wake checker. Mutant 92 was made in every miss queue.

=========================  ==============  ====================================================
Check                      Simulator       First failure
=========================  ==============  ====================================================
Wake order, A, mutant 104  four-state      backpressure: ``u_slice_7.u_contexts.u_wake_order:
                                           context 10 woken for a resource, expected 8, the
                                           first candidate from turn 8 (candidates 003f07)``
Wake order, A, mutant 104  Verilator       backpressure: ``u_slice_7.u_contexts.u_wake_order:
                                           context 13 woken for a resource, expected 8, the
                                           first candidate from turn 8 (candidates 432100)``
Port test, A, mutant 104   four-state      full: ``walks waiting for an entry in contexts 7, 8,
                                           18 and 19 retried in the order 0 2 3 1, expected 0 1
                                           2 3``
Port test, B, mutant 102   four-state      full with ``+revision_b``: the same message
Filled once, B, mutant 92  four-state      merge with ``+revision_b``:
                                           ``u_slice_3.u_misses.u_filled_once: miss entry 0
                                           filled for a second cycle, revision B leaves the
                                           state after one``
Filled once, B, mutant 92  Verilator       merge with ``+revision_b``: the same message, with
                                           the loop's block added to the instance name, which
                                           the messages no longer take from ``%m``
=========================  ==============  ====================================================

The wake checker also failed on mutant 104 in ``placement`` and in both
``random`` runs, and passed ``flush`` and ``core_reset``. On the real RTL every
check passes.

Results
-------

Commands, one sign-off run at a time, with ``-j 3``::

   signoff run signoff/homam_ixc.toml --only mutants -j 3 --out build/signoff/h_mut_a_before
   signoff run signoff/homam_ixc.toml --only mutants -j 3 --out build/signoff/h_mut_a_bound
   signoff run signoff/homam_ixc.toml --only design,bench -j 3 --out build/signoff/h_bench_a
   signoff run signoff/homam_ixc.toml --only mutants -j 3 --out build/signoff/h_mut_a
   make revb-tb-sources designs/homam_ixc_b.json
   signoff run signoff/homam_ixc_b.toml --only mutants -j 3 --out build/signoff/h_mut_b
   signoff run signoff/homam_ixc_b.toml --only design,bench -j 3 --out build/signoff/h_bench_b
   signoff run signoff/ixc_slice.toml --only mutants -j 3 --out build/signoff/h_mut_slice
   make bench-four-state check-golden-trace test-check-golden-trace
   make revb-tb-runs revb-tb-trace test-revb-tb-trace

=============================  ================  ==========  ===========  ===========  ======
Level and state                Run               All drawn   Control      Survivors    Time
=============================  ================  ==========  ===========  ===========  ======
Top A, before                  h_mut_a_before    30 of 30    19 of 20     104          788 s
Top A, bound checker only      h_mut_a_bound     30 of 30    19 of 20     104          816 s
Top A, with the port test      h_mut_a           30 of 30    20 of 20     none         667 s
Top B, before                  homam_ixc_b-2     not kept    18 of 20     92, 102      not kept
Top B, with the port test      h_mut_b           30 of 30    19 of 20     92           772 s
Slice, before                  mut2.slice        29 of 30    20 of 20     12           8 min
Slice, after                   h_mut_slice       29 of 30    20 of 20     12           332 s
=============================  ================  ==========  ===========  ===========  ======

The figures before come from run ``h_mut_a_before`` on commit ``0862c1a``,
from run ``homam_ixc_b-2`` for revision B, whose record keeps only the two
surviving control mutants, and from ``mutants-2`` for the slice. In
``h_mut_a`` mutant 104 is caught by ``test=full``::

   [1591.508 ns] full: wake order, retried reads in the order 0 2 3 1
   BENCH ERROR at 1591.508 ns (cycle 1432): full: walks waiting for an entry in contexts 7, 8, 18 and 19 retried in the order 0 2 3 1, expected 0 1 2 3

and in ``h_mut_b`` mutant 102 by ``test=full,revision_b`` with the same
message at 1589.286 ns. The slice keeps survivor 12, which the design review
explains, and its check set aside mutant 95 by rule.

``h_bench_a`` passed design (14 of 14) and bench (16 of 16 items, 88 s, 9.8 s
of simulation), with ``bench_hit_latency_cycles`` 10 and
``bench_msteps_per_s`` 7200. ``h_bench_b``, run after the record's other
sign-off runs, passed the same checks on revision B (16 of 16 items, 92 s)
with the same figures. In Verilator and in the four-state simulator the
port test retries in the order 0 1 2 3 on both revisions.

The project's own runs all pass: ``make bench-four-state`` (12 runs, with the
wake checker bound), ``make check-golden-trace`` (5,237 clk and 1,454 hclk
cycles match), ``make test-check-golden-trace``, ``make revb-tb-runs`` (19
passed, 0 failed, with both checkers bound), ``make revb-tb-trace`` (the
window of 1,520 cycles matches with a shift of -111 cycles) and ``make
test-revb-tb-trace``. The last one failed before this work: its changed line,
the middle handshake of the golden trace, falls at clk cycle 502 in the
warm-up, which the comparison reports without judging. It now changes a
payload at cycle 2477, inside the window.

Survivor 92
-----------

Mutant 92 is still a survivor at the sign-off level, because only the bound
checker sees it. Read from the RTL, and not proved, its extra filled cycle has
two effects. A walk whose S2 falls in that cycle and needs the entry's line
merges into the entry instead of becoming ready on its slot. Such a walk can
only be the fill pick of another entry, because the fill step writes the slot
in the cycle before, when S1 takes nothing else, and S3 makes the walk ready
at once when it reads the entry's state again. An entry without a slot is
never matchable, and it is freed one cycle later, which can delay a later
allocation by a cycle but breaks no rule of the interface. No port test for
it was tried.

Not run
-------

The whole sign-off of either top, coverage, gate-level simulation, ``make revb-tb-refuse-a`` and the
power-up runs were not run. The revision B mutant check ran on revision B's
testbench as patched at commit ``6bc6e67``. The later commit changed only the
checkers' messages, which the sign-off does not compile.
