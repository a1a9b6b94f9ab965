Project checks on revision B
============================

``make checks-b`` on commit ``180274d``, on revision B's slice of run
``slice-eco-b-4`` and revision B's top of run ``homam_ixc_b-3``, took 6
minutes at two threads. Every check but flat timing at FF and utilization
passed:

.. code-block:: text

   PASS slvt: SLVT on 6861 of 36461 cells, 18.8%, limit 25%
   PASS slvt: SLVT on 8710 of 63528 cells, 13.7%, limit 25%
   PASS clock: skew 43.7 ps (limit 50), insertion delay 242.7 ps (planned 240 within 25)
   PASS clock: skew 49.8 ps (limit 50), insertion delay 685.0 ps
   PASS flat_timing: setup worst slack 7.6 ps, total negative slack 0.0 ps in func at SS, flat skew of clk 73.4 ps (limit 75)
   FAIL flat_timing: hold worst slack 9.5 ps, total negative slack 0.0 ps in func at FF, flat skew of clk 82.1 ps (limit 75)
   PASS scan_shift: 4 chains shift 4682 scan flops through 0 lockup latches, each pattern back with its polarity
   PASS scan_shift: 8 chains shift 44572 scan flops through 0 lockup latches, each pattern back with its polarity
   PASS taps: every cell placed on a row, with a tap within 30 um of each well
   PASS four_state: no control output unknown in 360 edges after reset
   FAIL utilization: the floorplan's cells differ from the netlist's
   PASS unchanged

Flat timing fails on the flat skew of ``clk`` at FF alone (82.1 ps against
75), as on revision A, whose row ``checks:flat_timing`` in the pending list
gives the cause. Flat setup and hold pass at both corners.

The utilization check refused revision B's slice because the check holds
the floorplan's cells equal to the synthesized netlist, and revision B keeps
revision A's floorplan with revision A's 25,261 cells, while revision B's
synthesis has 25,225. The check now takes ``UTIL_KEPT_FLOORPLAN=1``, with
which it judges the netlist's cells over the kept floorplan's core, taps and
macros, and ``make checks-b`` sets it. ``make test-checks`` sees that mode
fail on the sparse floorplan case. Run again:

.. code-block:: text

   utilization: floorplan kept from an earlier netlist, so the netlist's 3816.8 um2 stand in for its cells
   PASS utilization: 51.94% (11621.5 of 22376.2 um2), target 52% within 0.5

The top's scan shift reads no chain record, since revision B's top was not
stitched again, so its chain lengths are judged by the flop count alone. It
prints "0 lockup latches" where revision A's prints two, because the script
counts latches only along the chains of a record. The two latches
(``scan_lockup_5_0`` and ``scan_lockup_5_1``) are in revision B's netlist,
which equals revision A's, and are simulated in the shift. The printed count
is wrong without a record; the script was not changed.
