Sign-off of release 1.7 from a clean checkout
=============================================

Commit ``08c466b`` was cloned into a folder of its own at 17:08 UTC on
2026-12-24, with ``build`` linked to an empty folder, and every layout of
both revisions was built from it::

   make build/ixc_slice/final/READY build/ixc_slice_b/final/READY \
        build/homam_ixc/final/homam_ixc.gds build/homam_ixc_b/final/homam_ixc.gds

The build took about 40 minutes. Commits ``18469c6`` (the GDS writer
without time stamps) and then ``2c9343d`` to ``ab1e333`` (testbench and
``signoff/pending`` only) were pulled into the clone. Make rebuilt the four
GDS files, and the top's copy of the slice's views was taken again (``make
slice-views-top``), because the top's copy keeps the slice's GDS of the time
it was taken and a newer slice is taken only on request. No layout stage ran
again. The clone was then moved beside the project's other checkouts, so
that sign-off's lock check had the lock to compare, and the targets of
``make signoff`` were run at commit ``ab1e333`` with ``SIGNOFF_FLAGS=--record``,
two at a time: both slices first, then each top once its slice had passed.
``make -k checks`` and ``make checks-b`` followed.

Layouts
-------

The DEFs equal the working build's and those of ``signoff-make-4`` byte for
byte: revision A's slice ``b8626bcff84db8df...``, revision B's slice
``e0fcf8d212d93be9...`` (the layout of ``runs/revb-setup-1.rst``) and the top
``37f689a02db535a3...``. The GDS files now carry no time stamps, so a
rebuild of one layout gives the same bytes.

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
Mutants caught, all                     29 of 30     28 of 30     28 of 30     28 of 30
Control mutants caught                  20 of 20     20 of 20     20 of 20     20 of 20
======================================= ============ ============ ============ ============

Both slices are signed off. Both tops are open on their ``tool:`` rows
alone: the placement check stops with ``__n (which is 2203) >=
this->size() (which is 1827)`` on both, and the frozen check of revision
B's top refuses a final layout equal to its start. ``--record`` left
``runs/signoff.csv`` unchanged, because every recorded figure came out as
recorded.

The testbench of commit ``2c9343d`` (``runs/mutants-5.rst``) catches the
flush mutant of both slices and the pick and error-wake mutants of revision
B's top, so every level now catches all its control mutants. These survived,
as printed:

.. code-block:: text

   ixc_slice    survivor 12: ixc_fill.sv:62: u_fill.fill_valid stuck at 1 in 'fill_valid & (~held | release_fill)', in the logic of u_fill.load
   ixc_slice_b  survivor 13: ixc_icg.sv:10: scan_en stuck at 1 at pin SE of u_fill.u_line_gate.u_cell
   ixc_slice_b  survivor 18: ixc_fill.sv:62: u_fill.land stuck at 1 as the condition of 'if (land) begin', in the logic of u_fill.entry
   homam_ixc    survivor 8: ixc_key_compare.sv:117: bit 14 of 'line_match[j] & ready_match' stuck at 0, in the logic of u_slice_2.u_step.u_compare.ready_entries (Yosys's $and, pin Y, bit 14 of 16)
   homam_ixc    survivor 16: ixc_ahb_if.sv:155: power_rst_n stuck at 1 in 'if (!power_rst_n) begin', in the logic of u_ahb_if.cmd_valid
   homam_ixc_b  survivors 9 and 16: as survivors 8 and 16 of homam_ixc

The three fill-register survivors and the AHB survivor are argued in the
design review's sections "Mutants that no port can see" and "A mutant that
the interface leaves open". The key-compare survivor is a miss of the new
placement case. The case was written against a copy of the RTL in which
bit 14 was stuck for every pointer of the loop, and it failed there. The
drawn mutant sits in one pointer's term only. In the mutated netlist that
term (``_003871_[14]``) feeds the last multiplexer of the loop's chain, so
it is most likely pointer 7's (read from the netlist, not simulated). The
case passes on the mutant (``mutants/runs/8.log``: ``BENCH PASS``), so it
does not reach entry 14 through that pointer.

After this run, commit ``c9b1105`` added a step to the placement run that
reaches each kept entry through every pointer position
(``runs/mutants-5.rst``). Sign-off's bench and mutant checks alone
(``--only bench,mutants``) on the working tree of that commit then gave, as
printed:

.. code-block:: text

   p7_homam_ixc:   PASS bench 16 of 16; PASS mutants; note: survivor 16 (all): rtl/top/ixc_ahb_if.sv:155: power_rst_n stuck at 1 ...
   p7_homam_ixc_b: PASS bench 16 of 16; PASS mutants; note: survivor 16 (all): .../rtl/top/ixc_ahb_if.sv:155: power_rst_n stuck at 1 ...

Both tops now catch 29 of 30 mutants and every control mutant, with 15.2 s
(revision A) and 14.2 s (revision B) of simulation over all runs. The
other checks were not run again on that commit, and the slices' mutant
checks were not run on it.

The project's checks
--------------------

Every check of ``make -k checks`` passed (exit status 0), as printed:

.. code-block:: text

   PASS slvt: SLVT on 8679 of 37735 cells, 23.0%, limit 25%
   PASS slvt: SLVT on 8395 of 55976 cells, 15.0%, limit 25%
   PASS utilization: 52.83% (11821.3 of 22376.2 um2), target 52.9% within 0.5
   PASS clock: skew 49.0 ps (limit 50), insertion delay 239.4 ps (planned 240 within 25)
   PASS clock: skew 42.5 ps (limit 50), insertion delay 668.9 ps
   PASS flat_timing: setup worst slack 9.0 ps, total negative slack 0.0 ps in func at SS, flat skew of clk 66.1 ps (limit 75)
   PASS flat_timing: hold worst slack 5.8 ps, total negative slack 0.0 ps in func at FF, flat skew of clk 71.2 ps (limit 75)
   PASS scan_shift: 4 chains shift 4726 scan flops through 0 lockup latches, each pattern back with its polarity
   PASS scan_shift: 8 chains shift 44926 scan flops through 2 lockup latches, each pattern back with its polarity
   PASS four_state: no control output unknown in 360 edges after reset
   PASS taps: every cell placed on a row, with a tap within 30 um of each well

The utilization check, run for the first time with the 52.9% target, now
passes. ``make checks-b`` passed every check too (exit status 0), on
revision B's layouts:

.. code-block:: text

   PASS slvt: SLVT on 8783 of 38176 cells, 23.0%, limit 25%
   PASS clock: skew 49.1 ps (limit 50), insertion delay 240.9 ps (planned 240 within 25)
   PASS flat_timing: setup worst slack 4.4 ps, total negative slack 0.0 ps in func at SS, flat skew of clk 66.2 ps (limit 75)
   PASS flat_timing: hold worst slack 5.8 ps, total negative slack 0.0 ps in func at FF, flat skew of clk 70.9 ps (limit 75)
   PASS scan_shift: 4 chains shift 4720 scan flops through 0 lockup latches, each pattern back with its polarity
   PASS scan_shift: 8 chains shift 44878 scan flops through 0 lockup latches, each pattern back with its polarity
   PASS utilization: 52.81% (11815.8 of 22376.2 um2), target 52.9% within 0.5
   PASS unchanged

(The top's SLVT, clock, taps and four-state lines equal revision A's.)
The check prints no lockup latch for revision B's top, where revision A's
prints two, because without a chain record of its own it counts latches
only along recorded chains (``runs/checks-b-1.rst``); both latches are in
revision B's netlist, which equals revision A's.

Not run here
------------

The CI script, and release runs (``--release``) of the tops, which cannot
pass while their ``tool:`` rows are open. The release runs of the slices
and the hand-off are in ``runs/handoff-9.rst``.
