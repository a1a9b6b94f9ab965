Top, whole sign-off run on the rebuilt layout
=============================================

``signoff run signoff/homam_ixc.toml -j 8 --record`` on commit ``180274d``,
on the top rebuilt from an empty build folder (``runs/repeat-2.rst``, final
DEF identical to that of ``homam_ixc_signoff_2``), around the slice of run
``slice-signoff-5``. The run took 46 minutes.

.. code-block:: text

   OPEN  placement    3 of 4 items passed
   PASS  slack        48 of 48 items passed
   PASS  clocks       16 of 16 items passed
   PASS  mutants      2 of 2 items passed, 1717 s
         note: survivor 104 (control): rtl/slice/ixc_ctx_state.sv:115: bit 1 of a constant inverted in 'resource_turn <= (c == CONTEXTS - 1) ? '0 : CW'(c + 1);', in the logic of u_slice_7.u_contexts.resource_turn (Yosys's $mux, pin B, bit 1 of 5)
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF OPEN homam_ixc (not signed off): 28 passed; open: placement; not applicable: frozen, antenna, rebuilt, faults, record

The verdict is that of ``homam_ixc_signoff_3``: every check passes but the
placement check's legality item, which stops on the L-shaped die (the
``tool:`` row ``homam_ixc:placement:legal``). The recorded figures came out
unchanged.

=====================  ======================  ======================
Figure                 ``homam_ixc_signoff_3``  ``homam_ixc_signoff_4``
=====================  ======================  ======================
Setup at SS            +11.8 ps                +11.8 ps
Hold at FF             +17.8 ps                +17.8 ps
IR drop, VDD and VSS   not noted               1.48% and 1.51%
Port register skew     not noted               19.3 ps at SS (55.6)
Power                  394.4 mW                394.4 mW
Wire length            1.543 m                 1.543 m
=====================  ======================  ======================

The worst setup path at SS enters at ``lane_req_data[304]`` into the lane
interface's skid register, and the worst hold path at FF is the scan link
``u_axi_arb_1.skid_address[27]`` into ``u_axi_rd_1.u_beat.out_data[281]/SI``,
the same as on revision B's top. Survivor 104 had no test on this
commit.
