Hand-off of release 1.5 and its read-back
=========================================

Both revisions were handed over from the layouts of run ``signoff-make-3``
(commit ``9897fde``), with the hand-off's run and commit names changed in
``flow/handoff.mk``, on 2026-12-23 in the working build, whose DEFs equal
the clean checkout's byte for byte::

   make handoff -j 6
   make handoff-readback -j 4

All four manifests were written and name ``signoff-make-3`` and
``9897fde31c7a`` for the layouts. The slices' layouts are those of
``signoff-make-1`` and ``signoff-make-2``; the top's layout is new with
``9897fde``. Each level's SPEF equals the SPEF of the clean checkout's
sign-off of the same configuration, byte for byte but for its date line
(checked with ``cmp`` on all four).

Read-back
---------

The hand-off ran twice. The first pass wrote each SDC in the router's timer,
as before; the second, after commit ``19b851d`` was followed by the change
below, wrote them in OpenROAD. 16 sessions in OpenSTA each time, each with
only the hand-off folder and the kit's views, all passed (34 of the top's
59,143 nets and 31 of the slice's without parasitics). Worst slack over
every endpoint against ``signoff-make-3`` (its ``report.json`` figures per
mode and corner):

=====================================  ==============  ==============  ==============
Figure                                 First pass      Second pass     Sign-off
=====================================  ==============  ==============  ==============
Slice A, setup at SS (func)            +28.9 ps        +28.8 ps        +28.8 ps
Slice A, hold at SS / FF (func)        +7.9 / +9.6     +7.9 / +9.6     +7.9 / +9.6
Slice A, setup at SS (shift)           +8,929.6 ps     +1,911.4 ps     +1,911.4 ps
Slice B, setup at SS (func)            +7.7 ps         +7.7 ps         +7.7 ps
Slice B, hold at SS / FF (func)        +8.7 / +9.5     +10.3 / +9.5    +10.3 / +9.5
Slice B, setup at SS (shift)           +8,896.7 ps     +5,194.8 ps     +5,192.5 ps
Top A, setup at SS (func)              +14.7 ps        +19.4 ps        +19.4 ps
Top A, hold at SS / FF (func)          +26.0 / +14.9   +26.0 / +14.9   +26.0 / +14.9
Top B, setup at SS (func)              +15.7 ps        +20.4 ps        +20.4 ps
Top B, hold at FF (func)               +14.9 ps        +14.9 ps        +14.9 ps
=====================================  ==============  ==============  ==============

In the first pass the SPEF was already sign-off's, so the differences were in
the SDC. Each port budget counts from the register nearest the mean clock
arrival, chosen when the constraints are read, and the router's timer chose
other registers than OpenSTA:

* At the top, ``scan_in[5]`` counted from ``u_axi_rd_0.fill_data[300]``
  where sign-off's constraints (its ``timing/func/SS/effective.sdc``) name
  ``u_axi_rd_0.fill_valid[3]``. Many registers lie within a picosecond of the
  mean, and the two timers' arrivals differ by about that much; the budget
  was 4.7 ps tighter than sign-off's.
* In the slices' shift mode the router's timer named registers behind clock
  gates (``u_misses.g_entry[9].lo_q[16]`` for revision A). With the test
  enable held at 1, OpenSTA passes no edge through those gates, so a timer
  like it reading that SDC leaves the output budgets without a clock: the
  slice's shift setup read +8.9 ns where sign-off reads +1.9 ns at
  ``fill_ready``. This was optimistic, and had been in every hand-off so
  far.

``flow/common/sdc.tcl`` now runs in OpenROAD, the release whose timer
sign-off uses, and reads the mode's constraints directly (the router's
procedure that captures the timer's messages does not carry over); the make
rule refuses a log with a ``STA-036x ... not found`` line, since the
constraints must name only what exists. That refusal was seen on a bad
input: a copy of the slice's functional constraints with a false path to
``u_no_such_cell/D`` printed ``[WARNING STA-0363] pin 'u_no_such_cell/D' not
found.`` and the rule's test ended ``FAIL handoff: a name in
constraints/ixc_slice/func.sdc matches nothing`` with status 1. In the second
pass every figure agrees with sign-off's within 0.1 ps except slice B's
shift setup (2.3 ps more), and the top's SDC names ``fill_valid[3]`` as
sign-off does. The second pass's manifests named the hand-off scripts' commit as
``19b851d49c17+changes`` (the working tree before this change was
committed); ``make handoff`` after the commit rewrote only the manifests,
which now name ``3e22718dd27b``, and ran no layout tool.

This is design review finding AF-7, found and closed by this run.
