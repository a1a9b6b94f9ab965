Slice, sign-off on the release commit
=====================================

The slice is tested through the top, so the top's RTL and testbench changes
after run ``slice-signoff-3`` (reset synchronizers that assert at once, the
AHB port's cleared address flag, the skid registers' gates, and the
testbench's models of the RTL's kit cells) made that run's report stale for
the top's levels check. ``signoff run signoff/ixc_slice.toml -j 8 --record``
on commit ``1e54d23``, with the slice's layout unchanged, took 25 minutes and
ended ``SIGNOFF PASS``:

.. code-block:: text

   SIGNOFF PASS ixc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The layout's figures are those of ``slice-signoff-3`` (setup +28.8 ps at SS,
hold +7.9 ps at FF, IR drop 0.54%, SLVT 11.5%), and the bench still measures
7,200 million steps per second and a 10-cycle hit. Sign-off's levels check of
the top then passed on its own run (``--only levels``), and the top's
function checks (bench 16 of 16, coverage, gate-level simulation 24 of 24,
mutants 29 of 30 with 19 of 20 in control) passed on the same commit.
