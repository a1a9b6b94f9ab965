Top placement with the slice pins' planned latency kept (trial, not taken in)
==============================================================================

Design review finding AF-3: the top's placement stage reads its constraints
twice, and the second reading measures the slice pins' planned latency that
the first one set and cancels it. This record gives one trial of a fix, run
in a separate working tree and build folder on 2026-12-23 on top of commit
``6583ef1``. No file of the trial was committed; the finding stays open.

Why the second reading stays
----------------------------

A first trial put back only the case analysis after ``repair_design`` in
place of the second reading. The placed top then read -76.1 ps on
``u_ahb_if.u_request_sync.meta/SI``: the constraints name the lockup latches
of the scan chains (``scan_lockup_*``, bounded with no hold check), and the
latches only exist after the chains are stitched, between the two readings.
That trial was stopped at the routing stage.

The fix tried
-------------

``read_top_constraints`` (``flow/homam_ixc/setup.tcl``) removes the slice
pins' latency (``unset_clock_latency``) before it measures the slice view's
own clock paths, so that a second reading sets the same planned latency as
the first. The stage log then reads the slice view's paths (252.0 ps late,
202.3 ps early) at both readings.

Result
------

Everything from the floorplan on was rebuilt (the set-up file is an input of
every stage). Figures are the flow's own unless sign-off is named.

======================================== ================ =================
Figure                                   Commit 6583ef1   Trial
======================================== ================ =================
Placed setup WNS (placement stage)       +121.9 ps        +110.3 ps
Slice pins ahead of the registers, CTS   244.0 to 274.4   242.2 to 282.6 ps
Setup WNS, end of the repair stage, SS   +45.3 ps         +49.3 ps
Clock trim stage                         10 cells         stopped: pattern
                                                          ``clk_tap_ahb_delay*``
                                                          matches 6, 8 expected
======================================== ================ =================

The clock trim (``flow/homam_ixc/trim.tcl``) was derived on another tree
and checks that its patterns match, so it refused the new one as it should.
With the trim list emptied in the trial's copy alone, the trial went on to
GDS, and sign-off checks slack, electrical and clocks ran on it (run
``exp2_slack_1``, ``-j 4``):

* slack: pass, setup WNS at SS +43.0 ps (``scan_in[5]`` to slice 5's
  ``scan_in[0]``, +15.0 ps on commit ``6583ef1``), hold WNS at FF +15.0 ps;
* clocks: pass, port registers 20.2 ps off the mean at FF;
* electrical: fail, two pins over the slew limit at SS, ``_32935_/Y``
  (``AO22x1``) 323 ps and the ``D`` pin of ``u_axi_rd_1.u_beat.out_data[294]``
  338 ps. The gate stands 5.7 um from the register, but the router took the
  net about 33 um east and 19 um north through the AXI 1 register box and
  back;
* the project's flat timing with that run's parasitics: func at SS fails
  on the flat skew of clk, 81.6 ps against 75 (earliest a register of
  slice 5 at 604.0 ps, latest ``u_axi_rd_0.u_beat.skid_data[273]`` at
  685.6 ps); func at FF passes (66.3 ps, hold +6.9 ps).

What taking it in needs
-----------------------

A clock trim derived on this tree for its extremes at SS (slice 5's
registers early, the AXI 0 beat registers late), a repair of the detoured
slew net, then sign-off of both tops and ``make signoff`` from a clean
checkout. None of this was done in this session.
