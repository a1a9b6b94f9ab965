CI on a fresh clone, after the mutant tests
===========================================

``bash .ci/run`` with an empty HOME, in a fresh clone with an empty build
folder, at the lowest priority beside revision B's top release run.

The first run, on commit ``369de2d``, failed one step of 16:

.. code-block:: text

   bench-power-up-verilator: both held, start 2: fail, BENCH ERROR at 0.000 ns (cycle 0): homam_ixc_tb.dut.u_slice_0.u_contexts.u_wake_order: no context woken with candidates 62d095 and none woken still unpicked
   FAIL bench-power-up-verilator: 3 of 9 runs fail
   15 passed, 1 failed

The wake order checker bound into the slice judged the slice in the first
cycle of a power-up from random state, before the slice's reset had been
asserted. The checkers now judge nothing until they have seen the slice's
reset, and revision B's filled-state checker was changed the same way. The
four-state runs still report the wakes checked in every slice (for example
``38/17 93/61 126/92 ...`` wakes and wakes across the turn in one run). On
scratch copies of the RTL outside the repository, with the mutants made by
hand as in ``runs/mutants-3.rst``, both changed checkers still fail in the
four-state simulator:

.. code-block:: text

   +test=backpressure, turn 10 after context 7 in every slice:
   BENCH ERROR at 601.051 ns (cycle 541): homam_ixc_tb.dut.u_slice_4.u_contexts.u_wake_order: context 10 woken for a resource, expected 8, the first candidate from turn 8 (candidates 01ff00)
   BENCH FAIL: 20 errors, stopping

   +test=merge +revision_b, the filled state's end condition inverted in every miss queue:
   BENCH ERROR at 293.304 ns (cycle 264): homam_ixc_tb.dut.u_slice_3.u_misses.u_filled_once: miss entry 0 filled for a second cycle, revision B leaves the state after one

The second run, on commit ``0a895fc``, passed every step in about 15
minutes:

.. code-block:: text

   === slice-function: pass (233 s)
   === top-function: pass (332 s)
   === bench-four-state: pass (21 s)
   === bench-power-up: pass (7 s)
   === bench-power-up-verilator: pass (74 s)
   === bench-register-map: pass (3 s)
   === revision-b-bench: pass (16 s)
   === golden-trace: pass (2 s)
   === golden-trace-refusal: pass (2 s)
   === checks-refusal: pass (15 s)
   === slice-place: pass (31 s)
   === slice-equivalence: pass (12 s)
   === slice-early: pass (55 s)
   === slice-floorplan-check: pass (9 s)
   === top-early: pass (51 s)
   16 passed, 0 failed
