Top hold padding taken out where no end needs it
================================================

Design review finding AF-4 (run ``homam_ixc_estimate-1``): the top's hold
repair padded the lane request paths well past its 20 ps margin, and those
paths were the top's worst setup paths. This record gives the cause, the
change to the routing stage (commit ``6583ef1``), the trials that led to it,
and the result.

Cause
-----

Read on the final database of run ``signoff-make-1`` (commit ``f124d4b``)
with its route stage's own parasitics, in scratch sessions of the place and
route tool (not kept):

* The lane port ``lane_req_data[304]`` reached its input buffer through six
  ``BUFx2`` hold buffers, and the input buffer fed ``skid_data[16]``, a full
  adder and an AO32 gate. The six buffers served the register with the
  least hold slack; every other register of that port carried them too.
* ``skid_data[48]`` of lane 6 sat behind five more hold buffers after the
  adder's sum output, which serve each of the adder's inputs. Its hold slack
  was +257.3 ps at SS and +129.8 ps at FF against the 20 ps asked for, and
  its setup path, the top's worst, carried all eleven buffers (345 ps at SS).
* The repair on the global routes inserted 10,314 hold buffers and stopped
  at its buffer cap with -34.5 ps left; the repair on the extracted wires
  added 8,101 more, on nets that the first padding had not reached. Both
  corners were loaded; the FF delays in that session equal those of an FF
  session alone on these paths (56.2 ps against 57.8 ps on ``skid_data[16]``).

The change
----------

``flow/homam_ixc/hold_trim.tcl``, called by ``flow/homam_ixc/route.tcl``
after the hold repair on the extracted wires:

1. ``trim_hold_buffers 20 3`` takes out, in rounds, each hold buffer whose
   removal keeps the worst hold slack through it at 20 ps or more at each
   corner, with 3 ps kept for the joined wire. In a round no two buffers
   stand on one path (the fan-in and fan-out cones of each buffer taken are
   marked), and the timer updates between rounds. A buffer stays if its
   loads lead to a scan input, a scan enable or a slice's scan pins (the
   shift mode is not loaded in this stage), if a load is more than 20 um from
   the driver before it, or if that driver would then have more than 24
   loads.
2. ``unpad_setup_paths 100 20`` takes the hold buffers (within the same
   reach) off the worst setup path of every end under 100 ps, holds those
   paths' nets from the repair (``set_dont_touch``), and repairs hold, so
   that the short paths get their padding where they leave the setup path.
3. ``trim_hold_buffers 20 3`` again.

Setup on the extracted wires now keeps 40 ps in hand before the hold repair
(``-setup_margin 40``, as on the global routes).

Trials
------

Each trial rebuilt the top from the same clock tree database (routing, the
repair on the routed database, the clock trim, GDS) in a separate build
folder. Figures are the flow's own, at the end of the routing stage, SS and
FF loaded together; "trim stage hold" is the clock trim stage's, SS alone.

===== ============================================ ====== ======== ======= ================================================
Trial Change                                       Cells  Setup    Hold    Outcome
===== ============================================ ====== ======== ======= ================================================
before release 1.3 (``signoff-make-1``)            63,528 +30.6 ps +19.1   lane 6 ``skid_data[48]`` worst
1     trim with the slow delay against the         61,078 +28.0    +19.4   4,120 buffers out; a hold buffer after an AO32
      worst slack over both corners                                        gate kept by the one-corner test set the worst
2     + a test at each corner                      56,811 +26.2    +16.0   ``AO32x1`` left driving a far register: 420.9 ps
                                                                           edge, the worst path (``axi1_rdata[289]``)
3     + reach of 20 um and fanout of 24            56,969 +22.9    +17.8   a full adder sized to the regular threshold set
                                                                           the worst path (lane 4 ``skid_data[48]``)
4     + setup repair (40 ps) and hold repair after 59,789 -285.0   +12.5   the second hold repair padded the lane paths'
      the trim                                                             shared nets again; rejected
5     setup repair with 40 ps before the hold      56,979 -4.6     +19.4   the setup path step took a repeating hold
      repair instead                                                       buffer off an ``AO22x1`` (397 ps edge)
6     + the reach test in the setup path step      56,970 +45.4    +18.8   committed
===== ============================================ ====== ======== ======= ================================================

Trial 6's clock trim stage read hold at SS +14.0 ps (+38.4 ps before), on
``u_ahb_if.cmd_addr[5]`` into ``u_cfg.cfg_addr[4]``: the trim gives the AHB
cluster's delay chain the SLVT threshold after routing, which makes that
launch earlier than the routing stage's hold repair saw. Sign-off reads that
path at +25.8 ps (below).

The rebuilt DEF in the working build is the same byte for byte as trial 6's
(SHA-256 ``3116d9b651089c23...``).

Result
------

Sign-off checks slack, electrical and clocks on trial 6's layout (run
``exp_slack_1``, ``signoff run signoff/homam_ixc.toml --only
slack,electrical,clocks -j 8``): every item passed.

======================================= ====================== ======================
Figure                                  Release 1.3            Trial 6
======================================= ====================== ======================
Setup WNS at SS, func                   +11.0 ps (lane 6       +15.0 ps (``scan_in[5]``
                                        ``skid_data[48]``)     to slice 5's scan_in)
Hold WNS at FF, both modes              +15.2 ps               +14.6 ps
Hold WNS at SS                          +46.6 ps               +25.8 ps
Port registers off the mean, clk, FF    20.5 ps                20.1 ps
Cells, fill, decap and taps left out    63,528                 56,970
Hold buffers (``hold*``)                18,707                 12,149
======================================= ====================== ======================

Every other cell class (logic, registers, clock tree, port, long-wire,
slew and setup buffers, taps) has the same count before and after.

The whole sign-off of this layout, rebuilt from a clean checkout, is run
``signoff-make-2`` (``runs/signoff-make-2.rst``): the same figures, power
392.8 mW (394.4 before), worst IR drop 1.35% (1.51%), and revision B's top
+16.0 ps of setup (+2.3 ps before).

Placement estimate against sign-off
-----------------------------------

The placement did not change, so the estimate of ``make estimate-top``
(``runs/homam_ixc_estimate-1.rst``) stands. ``make estimate-compare-top``
(``scripts/estimate_compare.py``) sets it beside ``signoff-make-2``'s setup
slacks at SS; its summary lines, as printed, against ``release4_homam_ixc``
(the layout before the trim) and ``signoff-make-2``:

.. code-block:: text

   release4_homam_ixc
   sign-off worst setup slack: 11.0 ps at u_lane_if.g_lane[6].u_req.skid_data[48]$_DFF_P_/D
   estimate worst setup slack: 17.8 ps at u_slice_5/fill_id[1]
   of sign-off's worst 40: 1 within 20 ps, mean error +159.4 ps
   of sign-off's worst 200: 14 within 20 ps
   all common endpoints: median error -11.8 ps, 1256 within 20 ps

   signoff-make-2
   sign-off worst setup slack: 15.0 ps at u_slice_5/scan_in[0]
   estimate worst setup slack: 17.8 ps at u_slice_5/fill_id[1]
   of sign-off's worst 40: 5 within 20 ps, mean error +53.2 ps
   of sign-off's worst 200: 153 within 20 ps
   all common endpoints: median error -18.5 ps, 1438 within 20 ps

Sign-off's worst endpoint, ``u_slice_5/scan_in[0]``, is estimated at +22.5
ps (+7.5 ps off). The misses among the worst 40 are lane request paths
(estimated 130 to 200 ps over sign-off) that still carry port padding that
another register of the same port needs, and response crossbar paths from
slice 5 (estimated 13 to 38 ps over).

Not done
--------

* The trim runs in the routing stage only; the hold repair on the global
  routes still pads ahead of the shared nets, and its buffer cap still stops
  it short.
* Buffers on scan paths were kept (708 in the second trim); their padding
  was not judged, because the shift mode is not loaded in the stage.
* The trim judges each buffer with the route stage's timer. Sign-off's
  figures above are the only comparison with sign-off's timer.
* The setup path step covers the ends under 100 ps on the routing stage's
  timer when it runs; lane paths that fell under it later (lane 2
  ``skid_data[48]``, +37.1 ps at sign-off) kept the padding shared by their
  port and their adder.
* The hand-off read-back of the top no longer agrees with sign-off within
  4 ps (``runs/handoff-5.rst``): paths that lost their padding show the
  difference between the flow's extraction and sign-off's.
