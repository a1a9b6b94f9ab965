CI on a fresh clone, after the clock trim
=========================================

``HOME= nice bash .ci/run`` in a fresh clone of commit ``c6f7b56`` (the clock
trim, ``SIGNOFF_FLAGS`` and the hand-off read-back), with an empty build
folder, from 01:20 to 01:47 UTC on 2026-12-23, beside the ``make signoff``
run of ``runs/signoff-make-1.rst`` and revision A's top release run. Every
step passed:

.. code-block:: text

   === install: pass (0 s)
   === slice-function: pass (581 s)
   === top-function: pass (755 s)
   === bench-four-state: pass (23 s)
   === bench-power-up: pass (8 s)
   === bench-power-up-verilator: pass (71 s)
   === bench-register-map: pass (3 s)
   === revision-b-bench: pass (15 s)
   === golden-trace: pass (2 s)
   === golden-trace-refusal: pass (2 s)
   === checks-refusal: pass (14 s)
   === slice-place: pass (27 s)
   === slice-equivalence: pass (11 s)
   === slice-early: pass (56 s)
   === slice-floorplan-check: pass (13 s)
   === top-early: pass (72 s)
   16 passed, 0 failed

The run took 27.5 minutes, longer than ``ci-3``'s 15, because it shared the
machine with two sign-off runs of the top. CI does not build the top past
synthesis, so the trim stage is not in it; ``runs/signoff-make-1.rst`` ran it.
The commits after ``c6f7b56`` change only records, documents and the
hand-off's run names.
