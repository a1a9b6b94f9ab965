Revision B's top, whole sign-off run
====================================

``signoff run signoff/homam_ixc_b.toml -j 8 --record`` on commit ``6844a47``,
on the layouts rebuilt from an empty build folder (``runs/repeat-2.rst``),
after revision B's slice passed its own run (``slice-eco-b-4``). The run
took 49 minutes, 42 of them before DRC ended.

.. code-block:: text

   OPEN  frozen       0 of 1 items passed, 12 s
   OPEN  placement    3 of 4 items passed, 50 s
   PASS  bench        16 of 16 items passed, 268 s
   PASS  slack        48 of 48 items passed, 269 s
   PASS  ir           2 of 2 items passed, 839 s
   PASS  gatesim      24 of 24 items passed, 916 s
   PASS  clocks       16 of 16 items passed, 1009 s
   PASS  mutants      2 of 2 items passed, 1660 s
   PASS  drc          3 of 3 items passed, 2552 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF OPEN homam_ixc_b (not signed off): 28 passed; open: frozen, placement; not applicable: antenna, rebuilt, faults, record

Both open checks are the ``tool:`` rows ``homam_ixc_b:frozen:run`` and
``homam_ixc_b:placement:legal``. Every other check passes, including the
function checks in which the first whole run failed.

==============================  ======================  ==========================
Figure                          First whole run         ``homam_ixc_b-3``
==============================  ======================  ==========================
Verdict                         SIGNOFF FAIL, 23 passed SIGNOFF OPEN, 28 passed
Setup at SS                     +2.3 ps                 +2.3 ps
Hold at FF                      +17.8 ps                +17.8 ps
IR drop, VDD and VSS            not recorded            1.50% and 1.53%
Power                           15.9 mW (slices left    395.6 mW (each slice at
                                out)                    47.46 mW)
==============================  ======================  ==========================

The worst setup path runs from ``u_slice_5/resp_data[48]`` to the response
crossbar's register ``u_rsp_xbar.g_lane[3].out_data[44]``. Revision A's top
reads +11.8 ps on the same top layout, so the 9.5 ps come from revision B's
slice views, the only input that differs. The worst hold path at FF is a scan link,
``u_axi_arb_1.skid_address[27]`` into ``u_axi_rd_1.u_beat.out_data[281]/SI``.
Port registers lie within 20.2 ps of their mean at every corner (55.6 ps
allowed).

The mutant check leaves control survivors 92 (the miss queue's filled state,
``ixc_miss_queue.sv`` line 323, in ``u_slice_4``) and 102 (the resource turn,
``ixc_ctx_state.sv`` line 116, in ``u_slice_7``) without a test; the check
passes on its own threshold, and both are listed in the design review.
``make checks-b`` ran on this run's folder (``runs/checks-b-1.rst``).
