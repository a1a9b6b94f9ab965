CI on a fresh clone, with revision B's port test
================================================

``HOME= bash .ci/run`` ran twice in a fresh clone with an empty build folder.
The first run, on commit ``a08eefd`` (the hand-off's SDC per corner and the
placement estimate stage), took 13.7 minutes beside other simulator runs.
The second, ``HOME= nice bash .ci/run`` on commit
``269ddf3`` (revision B's port test for mutant 92), ran from 07:03 to 07:23
UTC on 2026-12-23 beside two sign-off runs of the tops. Every step passed
both times:

.. code-block:: text

   === install: pass (0 s)
   === slice-function: pass (316 s)
   === top-function: pass (548 s)
   === bench-four-state: pass (22 s)
   === bench-power-up: pass (6 s)
   === bench-power-up-verilator: pass (77 s)
   === bench-register-map: pass (3 s)
   === revision-b-bench: pass (19 s)
   === golden-trace: pass (2 s)
   === golden-trace-refusal: pass (2 s)
   === checks-refusal: pass (16 s)
   === slice-place: pass (30 s)
   === slice-equivalence: pass (13 s)
   === slice-early: pass (63 s)
   === slice-floorplan-check: pass (10 s)
   === top-early: pass (58 s)
   16 passed, 0 failed

The step times above are those of the second run. A third run, on the
README commit ``0553f06`` of release 1.3, from 07:55 to 08:09 UTC alone on
the machine, passed all 16 steps too (14 minutes). The commits after
``269ddf3`` change only records, documents and the reasons in
``signoff/pending``.
