make signoff from a clean checkout, with the routing stage's constraints read on extracted wires
================================================================================================

Commit ``9897fde`` (the routing, repair and trim stages read the top's
constraints again on the extracted wires, ``runs/homam_ixc_route-constraints-1.rst``)
was checked out in a folder of its own, with ``build`` linked to an empty
folder, and built and judged with one command::

   make signoff SIGNOFF_FLAGS=--record

It ran from 16:35:00 to 19:10:07 UTC on 2026-12-23 (2 h 35 min wall clock)
and ended with exit status 0. The target rebuilt both levels of both
revisions from the sources (synthesis, floorplan, grid, placement, clock
tree, routing with the hold trim, repair, the top's clock trim, views and
GDS, and revision B's ECO on revision A's routed slice), ran sign-off on each
of the four configurations with ``--record``, and then ``make -k checks`` and
``make checks-b``. For most of the time the working build's two top
sign-offs and then two release runs shared the machine (load about 16 on 15
cores), which is why it took 25 minutes longer than ``signoff-make-2``; one
of those release runs was stopped by the kernel's out-of-memory killer
(``runs/release-6.rst``), not this run.

Layouts
-------

The rebuilt DEFs equal those of the working build byte for byte: revision
A's slice ``b3c694f07a7fc65a...`` and revision B's slice
``2f9fb61e6dea6fdd...``, as in ``signoff-make-1`` and ``signoff-make-2``, and
the top ``fa7142f9b8b2933d...`` (new with this commit). Revision B's top is
revision A's, with revision B's slice inside.

Sign-off
--------

The verdicts, as printed:

.. code-block:: text

   SIGNOFF PASS ixc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ixc_slice_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN homam_ixc (not signed off): 28 passed; open: placement; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN homam_ixc_b (not signed off): 28 passed; open: frozen, placement; not applicable: antenna, rebuilt, faults, record

The runs renewed ``runs/signoff.csv`` (committed with this record), which
equals the file that the working build's sign-offs of the same layouts wrote:
the slices' rows did not change, and the tops' rows took the new figures.
The tops' open items are the two ``tool:`` rows of ``signoff/pending``: the
placement check stops again with ``__n (which is 2206) >= this->size()
(which is 1827)`` on both tops, and the frozen check of revision B's top
refuses a start equal to the final layout. Mutants at both tops: 30 of 30
caught (20 of 20 control mutants).

======================================= ============ ============ ============ ============
Figure                                  Slice A      Slice B      Top A        Top B
======================================= ============ ============ ============ ============
Setup WNS at SS                         +28.8 ps     +7.7 ps      +19.4 ps     +20.4 ps
                                                                  (+15.0)      (+16.0)
Hold WNS at FF, both modes              +7.9 ps      +9.5 ps      +14.9 ps     +14.9 ps
                                                                  (+14.6)      (+14.6)
Port registers off the mean (clk)       11.7 ps      12.1 ps      20.0 ps      20.0 ps
                                                                  (20.1)       (20.1)
Static IR drop, worst rail              0.54%        0.54%        1.38%        1.40%
                                                                  (1.35%)      (1.37%)
Power                                   47.3 mW      47.5 mW      392.7 mW     394.0 mW
                                                                  (392.8)      (394.1)
Cell area                               4,780.9 um2  4,824.8 um2  7,747.5 um2  7,747.5 um2
                                                                  (7,775.8)    (7,775.8)
======================================= ============ ============ ============ ============

Figures in brackets are those of ``signoff-make-2`` where they changed. Both
tops' setup endpoint is still ``u_slice_5/scan_in[0]`` from the port
``scan_in[5]``, which the routing stage now reads at +18.7 ps.

The project's checks
--------------------

Every project check passed on both revisions. The lines that changed from
``signoff-make-2``, as printed:

.. code-block:: text

   revision A (make -k checks)
   PASS slvt: SLVT on 8727 of 56627 cells, 15.4%, limit 25%
   PASS clock: skew 42.0 ps (limit 50), insertion delay 683.3 ps
   PASS flat_timing: setup worst slack 31.7 ps, total negative slack 0.0 ps in func at SS, flat skew of clk 64.6 ps (limit 75)
   PASS flat_timing: setup worst slack 4051.5 ps, total negative slack 0.0 ps in shift at SS, flat skew of clk 64.6 ps (limit 75)
   PASS flat_timing: hold worst slack 7.4 ps, total negative slack 0.0 ps in func at FF, flat skew of clk 71.4 ps (limit 75)
   PASS flat_timing: hold worst slack 7.4 ps, total negative slack 0.0 ps in shift at FF, flat skew of clk 71.4 ps (limit 75)

   revision B (make checks-b)
   PASS slvt: SLVT on 8727 of 56627 cells, 15.4%, limit 25%
   PASS clock: skew 42.0 ps (limit 50), insertion delay 683.3 ps
   PASS flat_timing: setup worst slack 7.6 ps, total negative slack 0.0 ps in func at SS, flat skew of clk 62.2 ps (limit 75)
   PASS flat_timing: setup worst slack 4051.5 ps, total negative slack 0.0 ps in shift at SS, flat skew of clk 62.2 ps (limit 75)
   PASS flat_timing: hold worst slack 8.7 ps, total negative slack 0.0 ps in func at FF, flat skew of clk 70.6 ps (limit 75)
   PASS flat_timing: hold worst slack 8.7 ps, total negative slack 0.0 ps in shift at FF, flat skew of clk 70.6 ps (limit 75)

The other lines (the slices' SLVT, utilization, clock and scan lines, the
top's scan shift with its two lockup latches, four-state reset, taps and
``unchanged``) read as in ``signoff-make-2``. The top's clock check now
gives the vias the kit's resistance (commit ``19b851d``), and its skew and
insertion delay moved with the layout as well. The flat setup at SS is the
slices' own worst path with the top around them (31.7 ps on revision A, 7.6
ps on revision B), as before.

Not run
-------

``make handoff`` and the release runs are not part of ``make signoff``; they
are recorded in ``runs/handoff-7.rst`` and ``runs/release-6.rst``.
