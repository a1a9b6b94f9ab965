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
``38/17 93/61 126/92 ...`` wakes and wakes across the turn in one run). The
checkers' runs on hand-made mutants (``runs/mutants-3.rst``) were not made
again after this change.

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
