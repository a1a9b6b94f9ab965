Top, second whole sign-off run
==============================

``signoff run signoff/homam_ixc.toml -j 8 --record`` on the layout of commit
``d3277ab``: run 13's flow of ``runs/homam_ixc_clock-2.rst`` (the placed clock
trunk, clock gates placed with their registers, scan enable's tiled tree, hold
repaired with 20 ps in hand), the new power grid of
``runs/homam_ixc_pdn-1.rst``, the stitching through the slices with lockup
latches and the reset synchronizers that assert at once
(``runs/top-reset-scan-1.rst``, ``runs/top-reset-2.rst``), the skid
registers' gates that no longer wait on ``out_ready``, and the new repair
stage, which sized up the drivers of five pins over 225 ps on the open
timer's reading and routed their 34 nets again. The slice is that of run
``slice-signoff-3``. The run took 106 minutes, 64 of them in DRC, beside
other jobs.

.. code-block:: text

   OPEN  placement    3 of 4 items passed   error legal: check_placement gave no verdict [open: tool: ...]
   PASS  equiv        6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        48 of 48 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed, 6346 s
   FAIL  levels       0 of 1 items passed
         fail ixc_slice: build/signoff/ixc_slice/report.json says PASS, but changed since:
         rtl/top/ixc_reset_sync.sv, rtl/top/ixc_reset_retime.sv, rtl/top/ixc_skid.sv, ...
   SIGNOFF FAIL homam_ixc (not signed off): 27 passed; failed: levels; open: placement

Every check of the top's own layout passed. The levels check failed because
the slice's sign-off report predates the top RTL changes that the slice's
testbench compiles (the slice is tested through the top), so the slice's
whole sign-off was run again on the release commit (``slice-signoff-4``).
The placement check stays a ``tool:`` row, so the top's verdict can be
``SIGNOFF OPEN`` at best, not ``SIGNOFF PASS``.

=====================================  ======================  ======================
Figure                                 ``homam_ixc_signoff_1``  ``homam_ixc_signoff_2``
=====================================  ======================  ======================
Setup slack, func, SS                  -104.2 ps (33)          +11.8 ps
Hold slack, worst (FF)                 -92.1 ps (45, shift)    +17.8 ps
Slew over 250 ps                       62 pins, worst 857 ps   none
Port registers off the mean (SS)       92.9 ps                 20.2 ps
Static IR drop, worst rail             5.58%                   1.51%
Equivalence, RTL check                 fail (8 scan inputs)    pass
Gate-level simulation                  fail at 1 ns            pass (24 runs)
Placed cells                           59,080                  63,528
Router violations, DRC                 0, 0                    0, 0
Mutants caught (control)               30 of 30 (19 of 20)     90% (95%)
=====================================  ======================  ======================

The project's checks on this run's netlist and parasitics (``make -k
checks``): SLVT 13.7% at the top and 11.5% at the slice, utilization 51.97%,
the slice's clock (skew 41.3 ps) and the top's clock (skew 49.8 ps, slice pins
244 to 258 ps ahead) pass, both levels' scan shift (8 chains, 44,620 flops
through 2 lockup latches at the top) and four-state runs pass, and the tap
check passes at both levels. Flat timing passes setup (+30.1 ps at SS) and hold
(+9.2 ps at FF) and fails on flat clock skew alone: 75.8 ps at SS and 82.8 ps
at FF against 75 ps.

After the run
-------------

The slice was signed off again on commit ``1e54d23`` (``slice-signoff-4``,
``SIGNOFF PASS``), after which ``signoff run signoff/homam_ixc.toml --only
levels`` passed. The top's function checks were run again on that commit,
whose testbench takes models of the RTL's two kit cells
(``--only bench,mutants,gatesim,coverage``): bench 16 of 16, coverage 100% of
lines and 99.8% of branches, gate-level simulation 24 of 24, and mutants 29 of
30 (19 of 20 in control). The new survivor, ``power_rst_n`` stuck at 1 in the
AHB command flag's reset (``rtl/top/ixc_ahb_if.sv`` line 155), has no test
yet; the other is the retry turn of slice 7 of earlier runs. A whole run of
the top was not repeated, so its last whole verdict stays ``SIGNOFF FAIL`` on
levels, with every other check passing and placement open on the tool row.
