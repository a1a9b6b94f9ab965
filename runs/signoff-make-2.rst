make signoff from a clean checkout, with the top's hold trim
=============================================================

Commit ``6583ef1`` (the routing stage's hold trim of
``runs/homam_ixc_hold-trim-1.rst``) was cloned into a folder of its own,
with ``build`` linked to an empty folder, and built and judged with one
command::

   make signoff SIGNOFF_FLAGS=--record

It ran from 09:35:33 to 11:45:06 UTC on 2026-12-23 (2 h 9.5 min wall clock)
and ended with exit status 0. As in ``signoff-make-1``, the target rebuilt
both levels of both revisions from the sources (synthesis, floorplan, grid,
placement, clock tree, routing with the hold trim, repair, the top's clock
trim, views and GDS, and revision B's ECO on revision A's routed slice), ran
sign-off on each of the four configurations with ``--record``, and then
``make -k checks`` and ``make checks-b``. For part of the time three other
runs shared the machine (the trial of ``runs/homam_ixc_place-once-1.rst``
and the slices' release runs of ``runs/release-5.rst``).

Layouts
-------

The rebuilt DEFs equal those of the working build byte for byte: revision
A's slice ``b3c694f07a7fc65a...`` and revision B's slice
``2f9fb61e6dea6fdd...``, both as in ``signoff-make-1``, and the top
``3116d9b651089c23...``, the layout of the hold trim's sixth trial. Revision
B's top is revision A's, with revision B's slice inside.

Sign-off
--------

The verdicts, as printed:

.. code-block:: text

   SIGNOFF PASS ixc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ixc_slice_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN homam_ixc (not signed off): 28 passed; open: placement; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN homam_ixc_b (not signed off): 28 passed; open: frozen, placement; not applicable: antenna, rebuilt, faults, record

The runs renewed ``runs/signoff.csv`` (committed with this record): the
slices' rows did not change, and the tops' rows took the new figures. The
tops' open items are the two ``tool:`` rows of ``signoff/pending``: the
placement check stops again with ``vector::_M_range_check: __n (which is
2206) >= this->size() (which is 1827)``, and the frozen check of revision
B's top refuses a start equal to the final layout. Mutants at both tops: 30
of 30 caught.

======================================= ============ ============ ============ ============
Figure                                  Slice A      Slice B      Top A        Top B
======================================= ============ ============ ============ ============
Setup WNS at SS                         +28.8 ps     +7.7 ps      +15.0 ps     +16.0 ps
                                                                  (+11.0)      (+2.3)
Hold WNS at FF, both modes              +7.9 ps      +9.5 ps      +14.6 ps     +14.6 ps
                                                                  (+15.2)      (+15.2)
Port registers off the mean (clk)       11.7 ps      12.1 ps      20.1 ps      20.1 ps
Static IR drop, worst rail              0.54%        0.54%        1.35%        1.37%
                                                                  (1.51%)      (1.53%)
Power                                   47.3 mW      47.5 mW      392.8 mW     394.1 mW
                                                                  (394.4)      (395.6)
Cell area                               4,780.9 um2  4,824.8 um2  7,775.8 um2  7,775.8 um2
                                                                  (8,294.2)
======================================= ============ ============ ============ ============

Figures in brackets are those of ``signoff-make-1`` where they changed.
Both tops' setup endpoint is now ``u_slice_5/scan_in[0]`` from the port
``scan_in[5]``; the hold endpoint is the same scan link as before,
``u_axi_arb_1.skid_address[27]`` into ``u_axi_rd_1.u_beat.out_data[281]/SI``.
Revision B's top gains most, because its worst path in ``signoff-make-1``,
``u_slice_5/resp_data[48]`` into the response crossbar, lost its shared hold
padding.

The project's checks
--------------------

Every project check passed on both revisions. The lines that changed from
``signoff-make-1``, as printed:

.. code-block:: text

   revision A (make -k checks)
   PASS slvt: SLVT on 8720 of 56970 cells, 15.3%, limit 25%
   PASS clock: skew 44.3 ps (limit 50), insertion delay 682.9 ps
   PASS flat_timing: setup worst slack 31.7 ps, total negative slack 0.0 ps in func at SS, flat skew of clk 66.7 ps (limit 75)
   PASS flat_timing: setup worst slack 4051.5 ps, total negative slack 0.0 ps in shift at SS, flat skew of clk 66.7 ps (limit 75)
   PASS flat_timing: hold worst slack 6.3 ps, total negative slack 0.0 ps in func at FF, flat skew of clk 71.2 ps (limit 75)
   PASS flat_timing: hold worst slack 6.3 ps, total negative slack 0.0 ps in shift at FF, flat skew of clk 71.2 ps (limit 75)

   revision B (make checks-b)
   PASS slvt: SLVT on 8720 of 56970 cells, 15.3%, limit 25%
   PASS clock: skew 44.3 ps (limit 50), insertion delay 682.9 ps
   PASS flat_timing: setup worst slack 4051.5 ps, total negative slack 0.0 ps in shift at SS, flat skew of clk 64.3 ps (limit 75)
   PASS flat_timing: hold worst slack 7.4 ps, total negative slack 0.0 ps in func at FF, flat skew of clk 70.4 ps (limit 75)
   PASS flat_timing: hold worst slack 7.4 ps, total negative slack 0.0 ps in shift at FF, flat skew of clk 70.4 ps (limit 75)

The other lines (the slices' SLVT, utilization, clock and scan lines, the
top's scan shift with its two lockup latches, four-state reset, taps,
revision B's func setup at SS of 7.6 ps on the slice, and ``unchanged``)
read as in ``signoff-make-1``. The flat hold at FF, which takes the slices'
own extracted wires, is 2.8 ps (A) and 2.1 ps (B) lower than before. On
revision A its worst path is now the AXI 1 read data port
``axi1_rdata[306]`` into ``u_axi_rd_1.u_beat.skid_data[306]`` (6.3 ps),
whose padding the trim cut to the 20 ps margin of the routing stage's
timer; on revision B it is a scan link inside slice 5
(``u_misses.g_entry[8].lo_q[12]``, 7.4 ps). Sign-off's own hold at FF on
the top reads +14.6 ps.
