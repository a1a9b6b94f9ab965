Slice revision B, sign-off on the rebuilt ECO
=============================================

``make eco-slice-b`` ran on the rebuilt revision A slice (``runs/repeat-2.rst``)
in 6 minutes at four threads. ``signoff run signoff/ixc_slice_b.toml -j 4
--record`` on commit ``0862c1a`` took 29 minutes and ended:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 67 s
         note: clock_tree: frozen.except allows 6 changes
   PASS  mutants      2 of 2 items passed, 1209 s
         note: survivor 13 (all): .../rtl/common/ixc_icg.sv:10: u_contexts.g_context[0].u_gate.scan_en stuck at 1 at pin SE of u_fill.u_line_gate.u_cell
         note: survivor 18 (all): .../rtl/slice/ixc_fill.sv:62: u_fill.land stuck at 1 as the condition of 'if (land) begin', in the logic of u_fill.entry
   SIGNOFF PASS ixc_slice_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==========================  ==================  ==================
Figure                      ``slice-eco-b-3``   ``slice-eco-b-4``
==========================  ==================  ==================
Setup slack at SS           +7.7 ps             +7.7 ps
Hold slack at FF            +9.5 ps             +9.5 ps
Cells moved or removed      217                 217
Registers removed           6                   6
Power                       47.5 mW             47.5 mW
==========================  ==================  ==================

The recorded figures in ``runs/signoff.csv`` came out unchanged, so the ECO
repeats exactly from committed files. The two survivors are not in the
control logic. Both change only the fill register's contents in cycles in
which nothing reads them; the design review's section "Mutants that no port
can see" gives the reasoning, read from the RTL. A scratch copy of the RTL
with both mutants made by hand, outside the repository, later passed all
twelve bench runs of revision B's top in the four-state simulator.
