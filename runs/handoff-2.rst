Hand-off of both revisions
==========================

``make handoff-rev_b`` and ``make handoff-rev_a`` on commit ``44d0dd2``, with
the run names and commits in ``flow/handoff.mk`` set to this session's
sign-off runs (committed with this record), on the layouts rebuilt from an empty
build folder. Each revision took about 3 minutes at four threads. All four
manifests were written, 12 files each:

.. code-block:: text

   manifest: layout of sign-off run slice-signoff-5, SIGNOFF PASS
   manifest: every view listed in build/ixc_slice/final/READY matches its sum
   manifest: layout of sign-off run homam_ixc_signoff_4, SIGNOFF OPEN
   manifest: the top was built on the slice views handed over
   manifest: layout of sign-off run slice-eco-b-4, SIGNOFF PASS
   manifest: every view listed in build/ixc_slice_b/final/READY matches its sum
   manifest: layout of sign-off run homam_ixc_b-3, SIGNOFF OPEN
   manifest: the top was built on the slice views handed over

=====================  ======================  ======================
Level                  Revision A              Revision B
=====================  ======================  ======================
Slice                  ``slice-signoff-5``,    ``slice-eco-b-4``,
                       SIGNOFF PASS            SIGNOFF PASS
Top                    ``homam_ixc_signoff_4``, ``homam_ixc_b-3``,
                       SIGNOFF OPEN            SIGNOFF OPEN
=====================  ======================  ======================

The SPEF files of the three corners of a level are identical, because the
kit has one set of RC rules for the slow and the fast corner (sign-off notes
the same). Revision B's slice LEF is byte for byte revision A's, as the ECO
keeps the outline and pins. The read-back of the hand-off files into a
separate timer (``runs/handoff-1.rst``) was not repeated on these views.
