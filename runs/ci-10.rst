CI on release 1.7
=================

``bash .ci/run`` ran with an empty ``HOME`` and the locale unset (``env -i``
with ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE``) in a fresh
clone of commit ``e492857`` (release 1.7's code, commit ``ab1e333``, with
the run records that followed it), in a folder of its own. It started at
20:45 UTC on 2026-12-24 beside the release runs of the slices and ended
after about 1,270 s of steps: 16 of 16 steps passed, exit status 0.

.. code-block:: text

   === slice-function: pass (269 s)
   === top-function: pass (592 s)
   === bench-four-state: pass (30 s)
   === revision-b-bench: pass (23 s)
   === top-early: pass (57 s)
   16 passed, 0 failed

The clone has no lock beside it, so sign-off's lock check is not
applicable in CI; the runs of ``runs/signoff-make-5.rst`` compared it. The
function steps ran the new testbench cases of ``runs/mutants-5.rst``.

A second run, in a fresh clone of commit ``2f349fd`` (after the placement
run's pointer step of commit ``c9b1105``), started at 22:01 UTC the same
way and also passed 16 of 16 steps, exit status 0, with
``top-function: pass (588 s)`` and ``revision-b-bench: pass (25 s)``.
