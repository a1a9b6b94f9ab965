Release runs of release 1.5
===========================

``signoff run --release`` holds a configuration to the release bars, under
which nothing may be open, and compares the figures with
``runs/signoff.csv``. Each configuration ran on 2026-12-23 in the working
build, whose layouts equal those of ``runs/signoff-make-3.rst`` byte for
byte, with the working tree's ``runs/signoff.csv`` already renewed by the
working build's own sign-offs of those layouts (equal to the file that
``signoff-make-3`` wrote), on commits ``9897fde`` to ``3e22718`` (layout
inputs as in ``9897fde``; the commits between change records and the
hand-off's scripts only).

==========================  ======================================  ========
Configuration               Result                                  Time
==========================  ======================================  ========
``ixc_slice`` (revision A)  SIGNOFF PASS, 29 passed                 54 min
``ixc_slice_b``             SIGNOFF PASS, 30 passed                 56 min
``homam_ixc`` (revision A)  SIGNOFF FAIL, 29 passed, placement      65 min
                            failed
``homam_ixc_b``             SIGNOFF FAIL, 29 passed, frozen and     82 min
                            placement failed
==========================  ======================================  ========

The output folders are ``build/signoff/release6_CONFIGURATION``. The tops
started side by side with ``-j 5`` at 18:24 while ``signoff-make-3`` was
running its own top sign-offs. At about 19:10 the kernel's out-of-memory
killer stopped revision A's release run (a 14.9 GB ``python3`` process of
that run, with three top sign-offs running at once); it was started again
at 19:11 with ``-j 6`` and is the run given above. The slices ran side by
side with ``-j 2`` from 19:11.

Both tops pass every check under the release bars but their ``tool:``
rows, which under ``--release`` count as failures:

.. code-block:: text

   ERROR placement    3 of 4 items passed, 81 s
   SIGNOFF FAIL homam_ixc (not signed off): 29 passed; failed: placement; not applicable: frozen, antenna, rebuilt, faults

   ERROR frozen       0 of 1 items passed, 14 s
   ERROR placement    3 of 4 items passed, 85 s
   SIGNOFF FAIL homam_ixc_b (not signed off): 29 passed; failed: frozen, placement; not applicable: antenna, rebuilt, faults

The record check (17 of 17 items) and the mutants (30 of 30 at each top)
passed. The placement check stopped as before, with ``__n (which is 2206)
>= this->size() (which is 1827)`` on both tops.
