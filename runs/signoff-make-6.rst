Sign-off of release 1.8 from a clean checkout
=============================================

Commit ``26c0139`` (the slice floorplan from the frozen outline and the
restored 52% utilization target, ``runs/slice-outline-1.rst``) was cloned
beside the project's other checkouts at 22:57 UTC on 2026-12-24, so that
sign-off's lock check had the lock to compare, with ``build`` linked to an
empty folder. Every layout of both revisions was built from it in one
``make`` call, in about 20 minutes, and the targets of ``make signoff``
were then run with ``SIGNOFF_FLAGS=--record``: both slices side by side,
then both tops side by side. ``make -k checks`` and ``make checks-b``
followed, on commit ``26c0139``.

Layouts
-------

Every DEF and GDS equals that of release 1.7's clean build
(``signoff-make-5``) byte for byte: revision A's slice, revision B's slice,
and the top of each revision. The floorplan's new script gives the same
layout, so this run judges release 1.7's layouts with release 1.8's
testbench and checks.

A failed first attempt
----------------------

The tops' first runs, started at 23:39 and 23:51 UTC, filled the disk that
the project's builds share. Both stopped in several checks with ``No space
left on device``:

.. code-block:: text

   ERROR drc          2 of 3 items passed, 1355 s
   ERROR routing      4 of 5 items passed, 1355 s
   ERROR ir           1 of 2 items passed, 1364 s
   ERROR mutants      0 of 1 items passed, 1439 s
           error run: signoff itself failed (OSError(28, 'No space left on device'))

Revision A's top ended SIGNOFF FAIL with 24 checks passed. Revision B's
failed its drc and mutant checks the same way, and sign-off then stopped
with a traceback. Old sign-off folders, earlier clean builds' run folders and mutant builds
of the working folders were removed (about 50 GB), and both tops ran again
from 00:18 to 01:15 UTC. The first attempt's verdicts count for nothing.

Sign-off
--------

The verdicts, as printed:

.. code-block:: text

   SIGNOFF PASS ixc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ixc_slice_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN homam_ixc (not signed off): 28 passed; open: placement; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN homam_ixc_b (not signed off): 28 passed; open: frozen, placement; not applicable: antenna, rebuilt, faults, record

======================================= ============ ============ ============ ============
Figure                                  Slice A      Slice B      Top A        Top B
======================================= ============ ============ ============ ============
Setup WNS at SS                         +34.1 ps     +7.5 ps      +2.7 ps      +2.5 ps
Hold WNS at FF, both modes              +8.7 ps      +6.6 ps      +5.9 ps      +5.9 ps
Port registers off the mean (clk)       13.9 ps      13.0 ps      23.3 ps      23.3 ps
Static IR drop, worst rail              0.54%        0.54%        1.19%        1.20%
Power                                   47.6 mW      47.6 mW      394.8 mW     395.6 mW
Cell area                               4,949.9 um2  4,991.1 um2  7,834.6 um2  7,834.6 um2
Mutants caught, all                     29 of 30     28 of 30     29 of 30     29 of 30
Control mutants caught                  20 of 20     20 of 20     20 of 20     20 of 20
======================================= ============ ============ ============ ============

Both slices are signed off, and both tops are open on their ``tool:`` rows
alone: the placement check stops with ``__n (which is 2203) >=
this->size() (which is 1827)`` on both, and the frozen check of revision
B's top refuses a final layout equal to its start. Every figure equals
``signoff-make-5``'s except the tops' mutants. The placement run's pointer
step (commit ``c9b1105``) catches the key-compare survivor of that run at
both tops, which now catch 29 of 30. ``--record`` renewed two rows of
``runs/signoff.csv``, revision B's top setup slack and power, which still
held the figures of a run before revision B's slice setup pass (-1.6 ps,
395.592 mW). The mutants that survived, as printed:

.. code-block:: text

   ixc_slice    survivor 12: ixc_fill.sv:62: u_fill.fill_valid stuck at 1 in 'fill_valid & (~held | release_fill)', in the logic of u_fill.load
   ixc_slice_b  survivor 13: ixc_icg.sv:10: scan_en stuck at 1 at pin SE of u_fill.u_line_gate.u_cell
   ixc_slice_b  survivor 18: ixc_fill.sv:62: u_fill.land stuck at 1 as the condition of 'if (land) begin', in the logic of u_fill.entry
   homam_ixc    survivor 16: ixc_ahb_if.sv:155: power_rst_n stuck at 1 in 'if (!power_rst_n) begin', in the logic of u_ahb_if.cmd_valid
   homam_ixc_b  survivor 16: as survivor 16 of homam_ixc

They are argued in the design review's sections "Mutants that no port can
see" and "A mutant that the interface leaves open", and have no test.

The project's checks
--------------------

``make -k checks`` and ``make checks-b`` each ended with exit status 0.
Every check passed but the utilization checks, which missed the 52% target
and passed only because ``signoff/pending`` lists the miss with its figure.
As printed (revision B's SLVT, clock, taps and four-state lines of the top
equal revision A's):

.. code-block:: text

   PASS slvt: SLVT on 8679 of 37735 cells, 23.0%, limit 25%
   PASS slvt: SLVT on 8395 of 55976 cells, 15.0%, limit 25%
   OPEN utilization: 52.83% (11821.3 of 22376.2 um2), target 52% within 0.5, missed, listed in signoff/pending as ixc_slice_utilization
   PASS clock: skew 42.5 ps (limit 50), insertion delay 668.9 ps
   PASS flat_timing: setup worst slack 9.0 ps, total negative slack 0.0 ps in func at SS, flat skew of clk 66.1 ps (limit 75)
   PASS flat_timing: hold worst slack 5.8 ps, total negative slack 0.0 ps in func at FF, flat skew of clk 71.2 ps (limit 75)
   PASS scan_shift: 4 chains shift 4726 scan flops through 0 lockup latches, each pattern back with its polarity
   PASS scan_shift: 8 chains shift 44926 scan flops through 2 lockup latches, each pattern back with its polarity
   PASS four_state: no control output unknown in 360 edges after reset
   PASS taps: every cell placed on a row, with a tap within 30 um of each well

   PASS slvt: SLVT on 8783 of 38176 cells, 23.0%, limit 25%
   PASS clock: skew 49.1 ps (limit 50), insertion delay 240.9 ps (planned 240 within 25)
   PASS flat_timing: setup worst slack 4.4 ps, total negative slack 0.0 ps in func at SS, flat skew of clk 66.2 ps (limit 75)
   PASS flat_timing: hold worst slack 5.8 ps, total negative slack 0.0 ps in func at FF, flat skew of clk 70.9 ps (limit 75)
   PASS scan_shift: 4 chains shift 4720 scan flops through 0 lockup latches, each pattern back with its polarity
   PASS scan_shift: 8 chains shift 44878 scan flops through 0 lockup latches, each pattern back with its polarity
   OPEN utilization: 52.81% (11815.8 of 22376.2 um2), target 52% within 0.5, missed, listed in signoff/pending as ixc_slice_b_utilization
   PASS unchanged

The two ran side by side, and revision A's slice clock check printed
revision B's figures (skew 49.1 ps, insertion 240.9 ps). The clock check
wrote its SPEF into one folder for every run, so the later extraction of
revision B's slice overwrote revision A's before it was read. Commit
``206087c`` puts the SPEF under each run's checks folder. Run alone on
``26c0139``, and side by side with revision B's on ``206087c``, revision
A's slice gives its own figures:

.. code-block:: text

   PASS clock: skew 49.0 ps (limit 50), insertion delay 239.4 ps (planned 240 within 25)

Not run
-------

The release runs and the hand-off are described in their own records. CI
ran on ``26c0139`` (``runs/ci-12.rst``).
