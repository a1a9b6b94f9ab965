Release runs of release 1.4
===========================

``signoff run --release`` holds a configuration to the release bars, under
which nothing may be open, and compares the figures with
``runs/signoff.csv``. Each configuration ran on 2026-12-23 in the working
build, whose layouts equal those of ``runs/signoff-make-2.rst`` byte for
byte, on commit ``d86d580`` (layout inputs as in ``6583ef1``). The tops ran
with the working tree's ``runs/signoff.csv`` already renewed by
``signoff-make-2`` (committed with this record), so that the record check
compares with the new figures.

==========================  ======================================  ========
Configuration               Result                                  Time
==========================  ======================================  ========
``ixc_slice`` (revision A)  SIGNOFF PASS, 29 passed                 29 min
``ixc_slice_b``             SIGNOFF PASS, 30 passed                 28 min
``homam_ixc`` (revision A)  SIGNOFF FAIL, 29 passed, placement      50 min
                            failed
``homam_ixc_b``             SIGNOFF FAIL, 29 passed, frozen and     50 min
                            placement failed
==========================  ======================================  ========

The output folders are ``build/signoff/release5_CONFIGURATION``. The slices
ran side by side with ``-j 3`` (peaks 4.7 and 5.9 GB) beside the clean
checkout's ``make signoff``; the tops side by side with ``-j 6`` (peaks 11.3
and 11.6 GB).

Both tops pass every check under the release bars but their ``tool:``
rows, which under ``--release`` count as failures:

.. code-block:: text

   ERROR placement    3 of 4 items passed, 35 s
   SIGNOFF FAIL homam_ixc (not signed off): 29 passed; failed: placement; not applicable: frozen, antenna, rebuilt, faults

   ERROR frozen       0 of 1 items passed, 10 s
   ERROR placement    3 of 4 items passed, 33 s
   SIGNOFF FAIL homam_ixc_b (not signed off): 29 passed; failed: frozen, placement; not applicable: antenna, rebuilt, faults

The record check passed on every configuration (16, 18, 17 and 17 items):
setup +15.0 ps and hold +14.6 ps on revision A's top, setup +16.0 ps and
hold +14.6 ps on revision B's. Both tops' mutant checks caught 30 of 30
drawn and 20 of 20 control mutants; the slices' caught 29 of 30 (revision
A) and 28 of 30 (revision B) drawn mutants, one proved equivalent on each,
and 20 of 20 control mutants, as in release 1.3.
