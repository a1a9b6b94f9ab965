Top routing stage: constraints read again on the extracted wires
=================================================================

The top's routing stage read its worst setup slack at +45.4 ps where
sign-off read +15.0 ps on the same layout (run ``signoff-make-2``), so the
stage's setup repair (40 ps margin) left alone the path that sign-off found
worst. This record gives the cause, the change (commit ``9897fde``), the
trial that judged it, and the result (design review AF-6).

Cause
-----

Measured on the final database of the working build, equal to that of
``signoff-make-2``, at SS, on the endpoint ``u_slice_5/scan_in[0]`` (a scan
input port into slice 5), in scratch sessions (not kept):

============================================================  ============
Session                                                       Setup slack
============================================================  ============
Router's timer, router's extraction, constraints then SPEF    +45.3 ps
Router's timer, sign-off's SPEF, constraints then SPEF        +31.8 ps
OpenSTA, sign-off's SPEF, constraints then SPEF               +31.7 ps
OpenSTA, sign-off's SPEF, SPEF then constraints               +18.7 ps
Sign-off (``signoff-make-2``)                                 +15.0 ps
============================================================  ============

Two causes, of 13.5 and 13.0 ps:

* The router's own extractor gives the top 6.7% more capacitance than
  OpenROAD's, which sign-off uses (``runs/handoff-6.rst``). On this path
  that made the flow's reading 13.5 ps more optimistic; which nets carry it
  was not traced. It is not changed here: the flow keeps its own extractor.
* The port budgets count from the register nearest the mean clock arrival
  (``at_mean_arrival`` in the constraints), which is chosen when the
  constraints are read. The routing, repair and trim stages read them on
  the estimates, before the extracted SPEF, and the budget of ``scan_in[5]``
  took ``u_axi_arb_1.g_slice[1].u_hold.in_ready`` at 711.3 ps; read after
  the SPEF, as sign-off reads them, it takes ``u_axi_arb_1.arvalid`` at
  724.3 ps, and the input arrives 13.0 ps later. The two timers agree
  within 0.1 ps once they read the same files in the same order.

The remaining 3.7 ps between the fourth session and sign-off is not
explained here.

The change
----------

``flow/homam_ixc/route.tcl`` reads the constraints again, and propagates the
clocks again, each time it reads an extraction back (after detailed routing,
and after the repair's second detailed route), so the setup and hold repairs
and the hold trim judge the port paths with sign-off's reference registers.
``flow/homam_ixc/fix.tcl`` does the same before its final report, and
``flow/homam_ixc/trim.tcl`` reads the SPEF before the constraints; the trim
changes no cell because of it (its database came out byte for byte equal).
Placement and the clock tree did not change.

Trial and result
----------------

The trial rebuilt the top from the clock tree database in a separate build
folder and ran ``signoff run --only slack,electrical,clocks`` on both
revisions (runs ``exp_slack_a`` and ``exp_slack_b``, 15 minutes each, side
by side). The change was then taken in, and the working build rebuilt to the
same DEF (sha256 ``fa7142f9b8b2933d...``; revision B's top DEF equals it).

==============================================  ==================  ==================
Figure                                          Before              After
                                                (``signoff-make-2``) (trial)
==============================================  ==================  ==================
Routing stage, setup WNS at SS (flow)           +45.4 ps            +18.7 ps
Routing stage, hold WNS (flow, SS and FF)       +18.8 ps            +19.2 ps
Repair stage, setup WNS at SS (flow)            +45.3 ps            +18.0 ps
Sign-off setup, revision A                      +15.0 ps            +19.4 ps
Sign-off setup, revision B                      +16.0 ps            +20.4 ps
Sign-off hold at FF (both)                      +14.6 ps            +14.9 ps
Sign-off hold at SS (both)                      +25.8 ps            +26.0 ps
Flow setup minus sign-off (revision A)          30.4 ps             -0.7 ps
Cells of the top's own logic                    56,970              56,627
Hold buffers (``hold*``)                        12,149              11,806
Cell area                                       7,775.6 um2         7,747.3 um2
==============================================  ==================  ==================

Sign-off's clocks (16 of 16) and electrical (19 of 19) items passed in the
trial on both revisions. The worst setup endpoint is still
``u_slice_5/scan_in[0]``; the lane request paths that came next before
(``skid_data[48]`` of lane 2 at +53.7 ps in the router's timer) are now
above +70 ps in OpenSTA. The other counts of repair cells (``rebuffer*``
14,273, ``load_slew*`` 2,744, ``max_length*`` 1,349, clock cells 1,679) did
not change.

Full sign-off of the working build (2026-12-23, ``--record``, runs
``homam_ixc`` and ``homam_ixc_b`` in ``build/signoff``) gave the same setup
and hold figures as the trial, SIGNOFF OPEN on the ``tool:`` rows alone
(28 passed each), power 392.7 mW (A) and 394.0 mW (B), cell area
7,747.5 um2. ``make signoff`` from a clean checkout of this commit is
``runs/signoff-make-3.rst``.

Placement estimate
------------------

The placement did not change, so the estimate of ``make estimate-top``
stands. ``make estimate-compare-top`` against the working build's sign-off,
as printed:

.. code-block:: text

   sign-off worst setup slack: 19.4 ps at u_slice_5/scan_in[0]
   estimate worst setup slack: 17.8 ps at u_slice_5/fill_id[1]
   worst slack error: -1.6 ps
   of sign-off's worst 40: 9 within 20 ps, mean error +24.7 ps
   of sign-off's worst 200: 163 within 20 ps
   all common endpoints: median error -19.8 ps, 1460 within 20 ps

Against ``signoff-make-2`` these were 5 of the worst 40 (mean error +53.2
ps) and 153 of the worst 200. Sign-off's worst endpoint is estimated at
+22.5 ps, 3.1 ps high (7.5 ps before). Of the worst 40, 37 are response
crossbar paths of lanes 1 and 3, estimated 7 to 38 ps high, and one lane
request path (lane 4 ``out_data[48]``) keeps a 107.6 ps miss from port
padding. Design review RV-9 stays open.
