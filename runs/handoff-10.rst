Hand-off and release runs of release 1.8
========================================

The hand-off views of both revisions were built in the clean checkout of
``runs/signoff-make-6.rst`` from its layouts. ``make -k handoff`` wrote
every level's SPEF, SDC and the top's timing models and abstract on
2026-12-25 between 01:17 and 01:36 UTC. Its manifests refuse a run without
a record, so they were written once the record had been committed (commit
``17fb404``) and again with the manifest script of commit ``2a32b2a``,
which takes each revision's own verdict. Each manifest names run
``signoff-make-6`` and the layout commit ``26c0139``, with the verdict of
that level's run, as printed:

.. code-block:: text

   manifest: layout of sign-off run signoff-make-6, SIGNOFF PASS     (rev_a ixc_slice)
   manifest: layout of sign-off run signoff-make-6, SIGNOFF OPEN     (rev_a homam_ixc)
   manifest: layout of sign-off run signoff-make-6, SIGNOFF PASS     (rev_b ixc_slice)
   manifest: layout of sign-off run signoff-make-6, SIGNOFF OPEN     (rev_b homam_ixc)

The first manifests of the tops said SIGNOFF FAIL. The script took the first
verdict line of a level in the record, which was then the failed first
attempt of the tops, and for revision B it matched revision A's lines,
since ``ixc_slice`` begins ``ixc_slice_b``. Commit ``2a32b2a`` looks for the
revision's configuration name and fails on a record that gives it more
than one verdict. Run on a record with two verdicts for ``homam_ixc`` it
printed ``FAIL manifest: runs/two-verdicts.rst gives homam_ixc more than
one verdict (FAIL, OPEN)`` and exited 1.

Every SPEF and SDC equals release 1.7's (``runs/handoff-9.rst``) except the
time stamp in its header, and the copied layouts and views are the same
bytes, as the layouts are.

``make handoff-readback`` then read each level's views back into OpenSTA,
with no other file of the project. All 16 read-backs pass and give exactly
the figures of ``runs/handoff-9.rst``, as printed for the functional mode:

.. code-block:: text

   rev_a ixc_slice func at SS:  setup 34.1 ps at u_step.s3_slot[0]$_DFF_P_/D, hold 21.5 ps
   rev_a ixc_slice func at FF:  setup 97.0 ps at fill_ready, hold 8.7 ps
   rev_a homam_ixc func at SS:  setup 2.7 ps at u_rsp_xbar.g_slice[1].u_hold.in_ready$_SDFF_PP0_/D, hold 27.0 ps
   rev_a homam_ixc func at FF:  setup 276.2 ps, hold 5.9 ps
   rev_b ixc_slice func at SS:  setup 7.5 ps at u_contexts.g_context[5].slot_q[6]$_DFFE_PP_/D, hold 22.3 ps
   rev_b ixc_slice func at FF:  setup 168.8 ps, hold 6.6 ps
   rev_b homam_ixc func at SS:  setup 2.5 ps at u_rsp_xbar.g_slice[5].u_hold.in_ready$_SDFF_PP0_/D, hold 27.0 ps
   rev_b homam_ixc func at FF:  setup 276.8 ps, hold 5.9 ps

The functional setup at SS and hold at FF agree with sign-off's figures of
``signoff-make-6`` at every level.

Release runs
------------

Both slices were judged under ``--release`` in the same checkout (runs
``rel18_ixc_slice`` at commit ``26c0139`` and ``rel18_ixc_slice_b`` at
commit ``17fb404``, which changes records and the hand-off's run names
only), as printed:

.. code-block:: text

   SIGNOFF PASS ixc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ixc_slice_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

The tops were not judged under ``--release``: nothing may be open there,
and both keep their ``tool:`` rows.
