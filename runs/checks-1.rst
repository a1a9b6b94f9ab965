Project checks on revision A
============================

``make -k checks`` on commit ``4f46161``, on revision A's slice of run
``slice-signoff-5`` and revision A's top of run ``homam_ixc_signoff_4``, took
4 minutes at two threads. Every check passes but the flat skew of ``clk``:

.. code-block:: text

   PASS slvt: SLVT on 4157 of 36035 cells, 11.5%, limit 25%
   PASS slvt: SLVT on 8710 of 63528 cells, 13.7%, limit 25%
   PASS utilization: 51.97% (11627.9 of 22376.2 um2), target 52% within 0.5
   PASS clock: skew 41.3 ps (limit 50), insertion delay 240.2 ps (planned 240 within 25)
   PASS clock: skew 49.8 ps (limit 50), insertion delay 685.0 ps
   FAIL flat_timing: setup worst slack 30.1 ps, total negative slack 0.0 ps in func at SS, flat skew of clk 75.8 ps (limit 75)
   FAIL flat_timing: hold worst slack 9.2 ps, total negative slack 0.0 ps in func at FF, flat skew of clk 82.8 ps (limit 75)
   PASS scan_shift: 4 chains shift 4688 scan flops through 0 lockup latches, each pattern back with its polarity
   PASS scan_shift: 8 chains shift 44620 scan flops through 2 lockup latches, each pattern back with its polarity
   PASS four_state: no control output unknown in 360 edges after reset
   PASS taps: every cell placed on a row, with a tap within 30 um of each well

The flat figures are those of the pending row ``checks:flat_timing`` (75.8 ps
at SS, 82.8 ps at FF, against 75). Flat setup and hold slack pass in both
modes. Revision B's top, on the same top layout with revision B's slice,
reads 73.4 ps at SS and 82.1 ps at FF (``runs/checks-b-1.rst``).

Until this run, ``make checks`` stopped at its first failing check, so a
flat skew failure hid the scan, four-state and tap checks. ``make signoff``
now runs it with ``-k``, as ``make checks-b`` already did.
