make signoff as one command from a clean checkout
==================================================

Commit ``f124d4b`` (the clock trim of ``runs/homam_ixc_clock-3.rst`` and the
``SIGNOFF_FLAGS`` option) was cloned into a folder of its own, with ``build``
linked to an empty folder, and built and judged with one command::

   make signoff SIGNOFF_FLAGS=--record

It ran from 00:36:40 to 02:50:33 UTC on 2026-12-23 (2 h 14 min wall clock,
14.1 GB of peak memory in one process) and ended with exit status 0. The
target rebuilt both levels of both revisions from the sources (synthesis,
floorplan, grid, placement, clock tree, routing, repair, the top's clock
trim, views and GDS, and revision B's ECO on revision A's routed slice),
ran sign-off on each of the four configurations with ``--record``, and then
``make -k checks`` and ``make checks-b``. A first attempt on commit
``787b75f`` (before the trim) was stopped after its two slice runs (both
SIGNOFF PASS) so that the command would run on the trimmed top.

Layouts
-------

The rebuilt DEFs equal those of the working build byte for byte: revision
A's slice ``b3c694f07a7fc65a...`` (as in ``runs/repeat-2.rst``), revision
B's slice ``2f9fb61e6dea6fdd...``, and the trimmed top ``cb347f760f00baf8...``
(the layout of run ``trim_2``). Revision B's top is revision A's, with
revision B's slice inside.

Sign-off
--------

The verdicts, as printed:

.. code-block:: text

   SIGNOFF PASS ixc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ixc_slice_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN homam_ixc (not signed off): 28 passed; open: placement; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN homam_ixc_b (not signed off): 28 passed; open: frozen, placement; not applicable: antenna, rebuilt, faults, record

``record`` is not applicable because the runs renewed ``runs/signoff.csv``
(committed with this record): the slices' rows did not change, and the
tops' setup, hold and power rows took the trimmed layout's figures. The tops'
open items are the two ``tool:`` rows of ``signoff/pending``: the placement
check stops again with ``vector::_M_range_check: __n (which is 2206) >=
this->size() (which is 1827)`` on the L-shaped die, and the frozen check on
revision B's top refuses a start equal to the final layout.

======================================= ============ ============ ============ ============
Figure                                  Slice A      Slice B      Top A        Top B
======================================= ============ ============ ============ ============
Setup WNS at SS                         +28.8 ps     +7.7 ps      +11.0 ps     +2.3 ps
Hold WNS at FF, both modes              +7.9 ps      +9.5 ps      +15.2 ps     +15.2 ps
Port registers off the mean (clk)       11.7 ps      12.1 ps      20.5 ps      20.5 ps
Static IR drop, worst rail              0.54%        0.54%        1.51%        1.53%
Power                                   47.3 mW      47.5 mW      394.4 mW     395.6 mW
======================================= ============ ============ ============ ============

Top B's setup endpoint is ``u_slice_5/resp_data[48]`` into
``u_rsp_xbar.g_lane[3].out_data[44]``, timed on revision B's slice model;
both tops' hold endpoint is the scan link ``u_axi_arb_1.skid_address[27]``
into ``u_axi_rd_1.u_beat.out_data[281]/SI``. Revision B's slice kept its ECO
goals: 217 of revision A's cells moved or removed (at most 300) and six
registers removed.

The project's checks
--------------------

Every project check passed on both revisions, as printed:

.. code-block:: text

   revision A (make -k checks)
   PASS slvt: SLVT on 4157 of 36035 cells, 11.5%, limit 25%
   PASS slvt: SLVT on 8720 of 63528 cells, 13.7%, limit 25%
   PASS utilization: 51.97% (11627.9 of 22376.2 um2), target 52% within 0.5
   PASS clock: skew 41.3 ps (limit 50), insertion delay 240.2 ps (planned 240 within 25)
   PASS clock: skew 44.2 ps (limit 50), insertion delay 684.0 ps
   PASS flat_timing: setup worst slack 30.1 ps, total negative slack 0.0 ps in func at SS, flat skew of clk 66.7 ps (limit 75)
   PASS flat_timing: setup worst slack 4051.2 ps, total negative slack 0.0 ps in shift at SS, flat skew of clk 66.7 ps (limit 75)
   PASS flat_timing: hold worst slack 9.1 ps, total negative slack 0.0 ps in func at FF, flat skew of clk 71.2 ps (limit 75)
   PASS flat_timing: hold worst slack 9.1 ps, total negative slack 0.0 ps in shift at FF, flat skew of clk 71.2 ps (limit 75)
   PASS scan_shift: 4 chains shift 4688 scan flops through 0 lockup latches, each pattern back with its polarity
   PASS scan_shift: 8 chains shift 44620 scan flops through 2 lockup latches, each pattern back with its polarity
   PASS four_state: no control output unknown in 360 edges after reset        (rst_n first, and hresetn first)
   PASS taps: every cell placed on a row, with a tap within 30 um of each well (slice and top)

   revision B (make checks-b)
   PASS slvt: SLVT on 6861 of 36461 cells, 18.8%, limit 25%
   PASS slvt: SLVT on 8720 of 63528 cells, 13.7%, limit 25%
   PASS clock: skew 43.7 ps (limit 50), insertion delay 242.7 ps (planned 240 within 25)
   PASS clock: skew 44.2 ps (limit 50), insertion delay 684.0 ps
   PASS flat_timing: setup worst slack 7.6 ps, total negative slack 0.0 ps in func at SS, flat skew of clk 64.3 ps (limit 75)
   PASS flat_timing: setup worst slack 4051.2 ps, total negative slack 0.0 ps in shift at SS, flat skew of clk 64.3 ps (limit 75)
   PASS flat_timing: hold worst slack 9.5 ps, total negative slack 0.0 ps in func at FF, flat skew of clk 70.5 ps (limit 75)
   PASS flat_timing: hold worst slack 9.5 ps, total negative slack 0.0 ps in shift at FF, flat skew of clk 70.5 ps (limit 75)
   PASS scan_shift: 4 chains shift 4682 scan flops through 0 lockup latches, each pattern back with its polarity
   PASS scan_shift: 8 chains shift 44572 scan flops through 0 lockup latches, each pattern back with its polarity
   PASS taps: every cell placed on a row, with a tap within 30 um of each well (slice and top)
   PASS four_state: no control output unknown in 360 edges after reset        (rst_n first, and hresetn first)
   PASS utilization: 51.94% (11621.5 of 22376.2 um2), target 52% within 0.5
   PASS unchanged

Revision B's top scan check has no chain record of its own (the top's chains
were not stitched again), so it judges the lengths by the flop count, and it
counts no lockup latch; revision A's record counts the two. The flat clock
skew, open in ``checks-1`` and ``checks-b-1`` (75.8 and 82.8 ps; 73.4 and
82.1 ps), passes on the trimmed top, so the pending row
``checks:flat_timing`` is removed.

The checks' lines above are copied from the command's log; the four-state
and tap lines appear twice in the log (two runs each) and are shown once with
the runs named beside them.
