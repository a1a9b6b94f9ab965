CI on release 1.4
=================

``bash .ci/run`` ran with an empty ``HOME`` in a fresh clone of commit
``f1be37c`` (release 1.4) at ``/tmp/ci-run``, from 14:50 to 15:02 UTC on
2026-12-23, alone on the machine: 16 of 16 steps passed in 12 minutes, exit
status 0. The last lines, as printed:

.. code-block:: text

   === top-early: pass (45 s)
   16 passed, 0 failed

The commits after ``f1be37c`` change only the README and this record.
