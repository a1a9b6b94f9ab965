Release runs of release 1.2
===========================

``signoff run --release`` holds a configuration to the release bars, under
which nothing may be open, and compares the figures with
``runs/signoff.csv``. Each configuration ran with its own output folder in
the working build, whose layouts equal those of ``runs/signoff-make-1.rst``
byte for byte (the same DEFs; the top carries the clock trim). The layout
inputs did not change between the commits named.

==========================  ===========  ======================================  ========
Configuration               Commit       Result                                  Time
==========================  ===========  ======================================  ========
``ixc_slice`` (revision A)  ``c0b75fd``  SIGNOFF PASS, 29 passed                 30 min
``ixc_slice_b``             ``c0b75fd``  SIGNOFF PASS, 30 passed                 30 min
``homam_ixc`` (revision A)  ``9e77d11``  SIGNOFF FAIL, 29 passed, placement       55 min
                                         failed
``homam_ixc_b``             ``c6f7b56``  SIGNOFF FAIL, 29 passed, frozen and      55 min
                                         placement failed
==========================  ===========  ======================================  ========

Both tops pass every check under the release bars but their ``tool:``
rows. Under ``--release`` an open row is not allowed, so each row counts as
a failure and the verdict is SIGNOFF FAIL:

.. code-block:: text

   ERROR placement    3 of 4 items passed, 49 s
         error legal: check_placement gave no verdict; ... [open: tool: the sign-off's check_placement stops with "vector::_M_range_check: ...
   SIGNOFF FAIL homam_ixc (not signed off): 29 passed; failed: placement; not applicable: frozen, antenna, rebuilt, faults

   ERROR frozen       0 of 1 items passed, 9 s
         error run: frozen.start is the final layout itself [open: tool: ...
   ERROR placement    3 of 4 items passed, 48 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL homam_ixc_b (not signed off): 29 passed; failed: frozen, placement; not applicable: antenna, rebuilt, faults

Revision A's top release run reported setup +11.0 ps and hold +15.2 ps, the
trimmed layout's figures; its record check (17 items) passed against the
figures recorded before the trim, which lie within the 2% bars. Revision
B's top keeps control mutant survivor 92, as in ``runs/mutants-3.rst``; the
mutant check passes its bar with it.

Both slices pass, with the same survivors as in ``runs/release-2.rst``, each
argued in the design review's section "Mutants that no port can see":

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1283 s
         note: survivor 12 (all): rtl/slice/ixc_fill.sv:62: u_fill.fill_valid stuck at 1 in 'fill_valid & (~held | release_fill)', in the logic of u_fill.load
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ixc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  mutants      2 of 2 items passed, 1248 s
         note: survivor 13 (all): .../rtl/common/ixc_icg.sv:10: u_contexts.g_context[0].u_gate.scan_en stuck at 1 at pin SE of u_fill.u_line_g...
         note: survivor 18 (all): .../rtl/slice/ixc_fill.sv:62: u_fill.land stuck at 1 as the condition of 'if (land) begin', in the logic of ...
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ixc_slice_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

The two slice runs ran side by side at four threads each, from 03:00 to
03:30 UTC; the two top runs ran one after the other at six threads, beside
``make signoff``.
