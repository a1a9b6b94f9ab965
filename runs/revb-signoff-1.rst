Revision B signed off at both levels on the slice's setup pass
==============================================================

Run ``revb-signoff-1`` is the pair ``make signoff-slice-b`` and then
``make signoff-top-b`` on the working build of commit ``08c466b``, started at
17:04 and 17:38 UTC on 2026-12-24. Revision B's slice is the layout of
``runs/revb-setup-1.rst`` (DEF ``e0fcf8d212d93be9...``), and revision B's top
is revision A's routed top of ``signoff-make-4`` with that slice inside. Both
runs wrote their reports into the default folders, where the top's levels
check reads the slice's run.

The verdicts, as printed:

.. code-block:: text

   SIGNOFF PASS ixc_slice_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN homam_ixc_b (not signed off): 29 passed; open: frozen, placement; not applicable: antenna, rebuilt, faults

Revision B's top is open on its two ``tool:`` rows alone. The placement
check stops with ``__n (which is 2203) >= this->size() (which is 1827)``, as
on revision A's top, and the frozen check refuses a final layout equal to
its start. The levels check read ``build/signoff/ixc_slice_b/report.json
says PASS`` and the record check passed, so the two failures of
``homam_ixc_b_close1`` (a slice run that had not yet passed, and two empty
pending rows) are gone.

====================================== ============== ==============
Figure                                 Slice B        Top B
====================================== ============== ==============
Setup WNS at SS                        +7.5 ps        +2.5 ps
Hold WNS at FF, both modes             +6.6 ps        +5.9 ps
Port registers off the mean (clk)      13.0 ps        23.3 ps
Static IR drop, worst rail             0.54%          1.20%
Power                                  47.6 mW        395.6 mW
Cell area                              4,991.1 um2    7,834.6 um2
Cells moved or removed by the ECO      275            (top unchanged)
Mutants caught, all and control        28/30, 19/20   27/30, 19/20
====================================== ============== ==============

The top's power now counts the slices' runs again (395.6 mW, as recorded).

Before the top's run, ``make signoff-top-b`` ran the top's repair stage
again, because its input sums had changed in the fresh checkout's build; its
figures equalled the recorded ones (setup 34.4 ps, hold 52.9 ps in the
flow's timer) and the top's final DEF stayed ``37f689a02db535a3...``, so no
later stage ran. The placement check was also tried alone on revision A's
top (run ``try_placement_8``) and stopped the same way.

Not run here: the project's checks (``make checks-b``), the hand-off and a
release run. The mutant survivors are those of ``signoff-make-4``; the
tests written for them come after this run (``runs/mutants-5.rst``).
