Hand-off of release 1.4 and its read-back
=========================================

Both revisions were handed over again from the layouts of run
``signoff-make-2`` (commit ``6583ef1``), with the hand-off's run and commit
names changed in ``flow/handoff.mk``::

   make handoff -j 4
   make handoff-readback

The slices' layouts are those of ``signoff-make-1``, so their views are the
same; the top's layout changed with the hold trim. All four manifests were
written and name ``signoff-make-2`` and ``6583ef1a5c53``. A first attempt,
before this record existed, stopped as it should: ``FAIL manifest: sign-off
run signoff-make-2 has no record runs/signoff-make-2.rst``.

Read-back
---------

16 sessions in OpenSTA, each with only the hand-off folder and the kit's
views, all passed (26 of the top's nets and 30 of the slice's without
parasitics). Worst slack over every endpoint against ``signoff-make-2``:

================================  ==========================  ===========================
Figure                            ``handoff-5``               Sign-off
================================  ==========================  ===========================
Slice A, setup at SS (func)       +25.0 ps                    +28.8 ps
Slice A, hold at FF (func)        +10.9 ps                    +7.9 ps
Slice B, setup at SS (func)       +6.9 ps                     +7.7 ps
Slice B, hold at FF (func)        +10.1 ps                    +9.5 ps
Top A, setup at SS (func)         +30.4 ps (lane 2            +15.0 ps (``scan_in[5]``
                                  ``skid_data[48]``)          into slice 5)
Top A, hold at FF (func)          +10.9 ps (``u_cfg``)        +14.6 ps (scan link)
Top A, hold at SS (func)          +6.8 ps (``u_cfg``)         +25.8 ps (``u_cfg``)
================================  ==========================  ===========================

The slices agree within 4 ps as in ``handoff-4``. The top does not: the
read-back reads setup 15.4 ps more optimistic than sign-off and hold at SS
19.0 ps more pessimistic. A session with the hand-off's netlist and SDC but
sign-off's own SPEF at SS (``build/signoff/homam_ixc/parasitics/SS.spef`` of
the clean checkout) reads +16.2 ps on the ``scan_in[5]`` path and +25.8 ps
on the ``u_cfg.cfg_addr[4]`` hold, so the difference is the hand-off's SPEF,
which the flow's own extraction writes, and not the SDC (whose reference
register, ``u_lane_if.g_lane[0].u_rsp.skid_data[44]``, differs from
sign-off's ``u_rsp_xbar.g_slice[4].u_hold.held_data[43]`` by about 1 ps
here). On the hold path the hand-off SPEF gives the AHB cluster's launch
clock 19.9 ps less delay (582.3 against 602.2 ps). Before the hold trim
these paths carried enough padding that the top's worst figures agreed
anyway (``handoff-4``: +10.7 against +11.0 ps setup).

This is design review finding AF-5, open. The integration notes give the
figures. Handing over sign-off's SPEF, or an extraction that matches it on
the clock trunk, was not done in this session.
