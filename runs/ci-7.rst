CI on release 1.5
=================

``bash .ci/run`` ran with an empty ``HOME`` in a fresh clone of commit
``564fc11`` (release 1.5) at ``/tmp/ci-run``, from 20:19 to 20:33 UTC on
2026-12-23, alone on the machine: 16 of 16 steps passed in 14 minutes, exit
status 0. The last lines, as printed:

.. code-block:: text

   === top-early: pass (59 s)
   16 passed, 0 failed

The commits after ``564fc11`` change only the README and this record.
