CI on the restored utilization target
=====================================

``bash .ci/run`` ran with an empty ``HOME`` and the locale unset (``env -i``
with ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE``) in a fresh
clone of commit ``26c0139``, in a folder of its own, from 22:58 UTC on
2026-12-24, beside the clean build of ``runs/signoff-make-6.rst``. All 16
steps passed, exit status 0, in about 1,310 s of steps:

.. code-block:: text

   === slice-function: pass (325 s)
   === top-function: pass (583 s)
   === bench-four-state: pass (26 s)
   === revision-b-bench: pass (21 s)
   === checks-refusal: pass (17 s)
   === slice-floorplan-check: pass (13 s)
   === top-early: pass (72 s)
   16 passed, 0 failed

The floorplan step judges the slice against the 52% target and passes only
because ``signoff/pending`` lists the miss with its measured figure:

.. code-block:: text

   OPEN utilization: 52.83% of the core 235.440 x 95.040 um, target 52.0% within 0.5, missed, listed in signoff/pending as ixc_slice_utilization
   check: no rule failed, 1 missed and listed in signoff/pending

Its refusal test failed the check on a list that gives the row another
figure, as it should. The clone has no lock beside it, so sign-off's lock
check is not applicable in CI.

A second run, in a fresh clone of commit ``3fc8269`` (release 1.8's
records, the clock check's SPEF folder and the hand-off manifest's
verdicts), started at 01:58 UTC on 2026-12-25 the same way and also passed
16 of 16 steps, exit status 0, in about 1,200 s of steps, with
``top-function: pass (546 s)`` and ``checks-refusal: pass (17 s)``.
