CI on release 1.6
=================

``bash .ci/run`` ran with an empty ``HOME`` and the locale unset (``env -i``
with ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE``) in fresh
clones of the code of release 1.6.

The first run, on commit ``23b72a7``, failed ``checks-refusal``: with the
locale unset ``cmp`` printed ``char 3`` where the refusal test of the
unchanged-layout check expected ``byte 3``. Commit ``acbde60`` makes the
check print ``cmp``'s message in the C locale and the test expect it. That
run was stopped; a sign-off process that it had started went on writing
into the next run's folder, whose ``slice-early`` step then refused the
folder. The third run, on ``acbde60`` in a folder of its own
(``/tmp/ci-run2``), ended at 09:13 UTC on 2026-12-24 beside the sign-off
runs: 16 of 16 steps passed, exit status 0.

.. code-block:: text

   === top-early: pass (53 s)
   16 passed, 0 failed

The commits after ``acbde60`` change only the README, the run records and
``signoff/pending``, and the utilization check's target, which CI does not
run.
