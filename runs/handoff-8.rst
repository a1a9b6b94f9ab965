Hand-off of release 1.6
=======================

``make handoff`` built both revisions' hand-off views from the layouts of
``signoff-make-4`` (commit ``c9e4ff5``) and ended with exit status 0 at
about 09:30 UTC on 2026-12-24. ``make handoff-readback`` then read each
level's views back into OpenSTA. Revision A's read-backs, as printed:

.. code-block:: text

   PASS readback: ixc_slice func at SS: setup 34.1 ps at u_step.s3_slot[0]$_DFF_P_/D, hold 21.5 ps
   PASS readback: ixc_slice func at FF: setup 97.0 ps at fill_ready, hold 8.7 ps
   PASS readback: ixc_slice shift at SS: setup 1907.9 ps at fill_ready, hold 28.6 ps
   PASS readback: ixc_slice shift at FF: setup 1936.0 ps at fill_ready, hold 10.5 ps
   PASS readback: homam_ixc func at SS: setup 2.7 ps at u_rsp_xbar.g_slice[1].u_hold.in_ready$_SDFF_PP0_/D, hold 27.0 ps
   PASS readback: homam_ixc func at FF: setup 276.2 ps at u_slice_5/scan_in[0], hold 5.9 ps
   PASS readback: homam_ixc shift at SS: setup 4151.1 ps, hold 59.2 ps

They agree with sign-off's figures in ``signoff-make-4`` (slice +34.1 ps
setup and +8.7 ps hold, top +2.7 ps and +5.9 ps). The top's shift mode at
FF and every read-back of revision B had not finished when this record was
written, and are not reported here.
