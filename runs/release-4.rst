Release runs of release 1.3
===========================

``signoff run --release`` holds a configuration to the release bars, under
which nothing may be open, and compares the figures with
``runs/signoff.csv``. Each configuration ran on 2026-12-23 with its own
output folder in the working build, whose layouts equal those of
``runs/signoff-make-1.rst`` byte for byte. The layout inputs did not change
between the commits named; ``269ddf3`` added revision B's port test for
mutant 92, which only ``homam_ixc_b`` runs.

==========================  ===========  ======================================  ========
Configuration               Commit       Result                                  Time
==========================  ===========  ======================================  ========
``ixc_slice`` (revision A)  ``301570e``  SIGNOFF PASS, 29 passed                 24 min
``ixc_slice_b``             ``301570e``  SIGNOFF PASS, 30 passed                 25 min
``homam_ixc`` (revision A)  ``301570e``  SIGNOFF FAIL, 29 passed, placement       63 min
                                         failed
``homam_ixc_b``             ``134d5f8``  SIGNOFF FAIL, 29 passed, frozen and      59 min
                                         placement failed
==========================  ===========  ======================================  ========

The output folders are ``build/signoff/release4_CONFIGURATION``. The slices
ran side by side with ``-j 4`` (peaks 4.9 and 5.5 GB), the tops with
``-j 6`` (peaks 12.8 and 12.5 GB), each top beside revision B's top's own
sign-off run (``runs/homam_ixc_b-4.rst``).

Both tops pass every check under the release bars but their ``tool:``
rows, which under ``--release`` count as failures:

.. code-block:: text

   ERROR placement    3 of 4 items passed, 115 s
   SIGNOFF FAIL homam_ixc (not signed off): 29 passed; failed: placement; not applicable: frozen, antenna, rebuilt, faults

   ERROR frozen       0 of 1 items passed, 15 s
   ERROR placement    3 of 4 items passed, 48 s
   SIGNOFF FAIL homam_ixc_b (not signed off): 29 passed; failed: frozen, placement; not applicable: antenna, rebuilt, faults

The record check passed on both tops (17 of 17 items) against
``runs/signoff.csv``: setup +11.0 ps and hold +15.2 ps on revision A's top,
setup +2.3 ps and hold +15.2 ps on revision B's. Both tops' mutant checks
caught 30 of 30 drawn and 20 of 20 control mutants.
The slices' mutant checks caught 29 of 30 drawn mutants on revision A (one
proved equivalent) and 28 of 30 on revision B, with 20 of 20 control
mutants each, as in release 1.2.
