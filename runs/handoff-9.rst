Hand-off of release 1.7
=======================

The hand-off views of both revisions were built in the clean checkout of
``runs/signoff-make-5.rst`` from its layouts, with the GDS writer of commit
``18469c6``. ``make handoff`` wrote every level's SPEF, SDC and the top's
timing models and abstract on 2026-12-24 between about 17:55 and 18:50 UTC.
Its manifests, which name the sign-off run and refuse one without a record,
were written at 21:01 UTC, once ``runs/signoff-make-5.rst`` had landed
(commit ``e492857`` pulled into the checkout, which changes records and the
hand-off's run names only). Each manifest names run ``signoff-make-5`` and
the layout commit ``18469c6``, with the verdict of that level's run
(SIGNOFF PASS for the slices, SIGNOFF OPEN for the tops), and checks every
view against the slice's ``READY`` sums.

``make handoff-readback`` then read each level's views back into OpenSTA,
with no other file of the project. All 16 read-backs pass, as printed:

.. code-block:: text

   rev_a ixc_slice func at SS:  setup 34.1 ps at u_step.s3_slot[0]$_DFF_P_/D, hold 21.5 ps
   rev_a ixc_slice func at FF:  setup 97.0 ps at fill_ready, hold 8.7 ps
   rev_a ixc_slice shift at SS: setup 1907.9 ps, hold 28.6 ps
   rev_a ixc_slice shift at FF: setup 1936.0 ps, hold 10.5 ps
   rev_a homam_ixc func at SS:  setup 2.7 ps at u_rsp_xbar.g_slice[1].u_hold.in_ready$_SDFF_PP0_/D, hold 27.0 ps
   rev_a homam_ixc func at FF:  setup 276.2 ps, hold 5.9 ps
   rev_a homam_ixc shift at SS: setup 4151.1 ps, hold 59.2 ps
   rev_a homam_ixc shift at FF: setup 4497.3 ps, hold 21.0 ps
   rev_b ixc_slice func at SS:  setup 7.5 ps at u_contexts.g_context[5].slot_q[6]$_DFFE_PP_/D, hold 22.3 ps
   rev_b ixc_slice func at FF:  setup 168.8 ps, hold 6.6 ps
   rev_b ixc_slice shift at SS: setup 5177.2 ps, hold 22.3 ps
   rev_b ixc_slice shift at FF: setup 5509.1 ps, hold 6.6 ps
   rev_b homam_ixc func at SS:  setup 2.5 ps at u_rsp_xbar.g_slice[5].u_hold.in_ready$_SDFF_PP0_/D, hold 27.0 ps
   rev_b homam_ixc func at FF:  setup 276.8 ps, hold 5.9 ps
   rev_b homam_ixc shift at SS: setup 4151.1 ps, hold 59.2 ps
   rev_b homam_ixc shift at FF: setup 4497.3 ps, hold 21.0 ps

The functional setup at SS and hold at FF agree with sign-off's figures of
``signoff-make-5`` at every level (slice A +34.1 and +8.7 ps, slice B +7.5
and +6.6 ps, top A +2.7 and +5.9 ps, top B +2.5 and +5.9 ps). Each read-back
leaves 30 (slice) or 34 (top) nets without parasitics out of about 39,000
and 58,000, about as many as in ``runs/handoff-7.rst`` (31 and 34). Which
nets they are was not listed here.

Release runs
------------

Both slices were judged under ``--release`` in the same checkout at
commit ``ab1e333`` (runs ``rel17_ixc_slice`` and ``rel17_ixc_slice_b``), as
printed:

.. code-block:: text

   SIGNOFF PASS ixc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ixc_slice_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

The tops were not judged under ``--release``: nothing may be open there,
and both keep their ``tool:`` rows.
