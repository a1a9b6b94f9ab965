Revision B's top, partial sign-off runs after the fixes
=======================================================

On commit ``7eca1e1`` (working tree clean), on a new machine whose build
folder started empty: ``make final-slice``, ``make eco-slice-b``,
``make build/homam_ixc/final/homam_ixc.gds`` and ``make top-b`` rebuilt
both revisions of both levels to GDS. Then:

- ``signoff run signoff/ixc_slice_b.toml -j 4 --record`` on the rebuilt
  revision B slice: SIGNOFF PASS (29 passed), with the same figures as run
  ``slice-eco-b-3`` (setup +7.7 ps, hold +9.5 ps, 217 cells moved or
  removed), so ``runs/signoff.csv`` did not change.
- ``signoff run signoff/homam_ixc_b.toml --only function -j 8``: SIGNOFF
  PARTIAL, design, bench (16 items), coverage, gate simulation (24 items) and
  mutants pass. The first whole run failed all four function checks in
  ``+test=core_reset``; the testbench now arms its RREADY rule again after a
  power-up reset. Surviving control mutants 92 (miss queue, line 323) and
  102 (context state, line 116) are listed by the check and have no test
  yet.
- ``signoff run signoff/homam_ixc_b.toml --only levels``: levels passes,
  now that the slice's [[macro]] entry names the revision B slice's report.
- ``signoff run signoff/homam_ixc_b.toml --only frozen``: fails with
  "frozen.start is the final layout itself" (the ``tool:`` row
  ``homam_ixc_b:frozen:run``).

Not run: the whole run of revision B's top (about 90 minutes, which did not
fit in the session), the whole run of revision A's top on the rebuilt
layout, and ``make checks-b``.
