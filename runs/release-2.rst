Release runs on the rebuilt layouts
===================================

``signoff run --release`` holds a configuration to the release bars, under
which nothing may be open, and also compares the figures with
``runs/signoff.csv``. Each configuration ran with its own output folder on
the layouts rebuilt from an empty build folder (``runs/repeat-2.rst``).

==========================  ===========  ======================================  ========
Configuration               Commit       Result                                  Time
==========================  ===========  ======================================  ========
``ixc_slice`` (revision A)  ``6844a47``  SIGNOFF PASS, 29 passed                 31 min
``ixc_slice_b``             ``6844a47``  SIGNOFF PASS, 30 passed                 30 min
``homam_ixc`` (revision A)  ``44d0dd2``  SIGNOFF FAIL, 29 passed, placement       46 min
                                         failed
``homam_ixc_b``             ``ff5f177``  SIGNOFF FAIL, 29 passed, frozen and      50 min
                                         placement failed
==========================  ===========  ======================================  ========

Both slices pass. The mutant check under the release bars sets aside, by
rule and without proof, 95 drawn mutants of revision A and 94 of revision B
that change only a memory's idle pins, unused reads, the order of words or
scan mode, and draws others in their place. The remaining survivors are the
fill register's, argued in the design review's section "Mutants that no port
can see":

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1768 s
         note: survivor 12 (all): rtl/slice/ixc_fill.sv:62: u_fill.fill_valid stuck at 1 in 'fill_valid & (~held | release_fill)', in the logic of u_fill.load
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ixc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  goals        4 of 4 items passed, 0 s
         note: cells_added = 642, with no bound
         note: cells_resized = 3034, with no bound
         note: nets_rerouted = 6320, with no bound
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ixc_slice_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

Revision A's top passes every check under the release bars but placement,
whose legality item is the ``tool:`` row ``homam_ixc:placement:legal``. Under
``--release`` an open row is not allowed, so the row counts as a failure and
the verdict is SIGNOFF FAIL. The record check compares the run's figures
with ``runs/signoff.csv`` and passes:

.. code-block:: text

   ERROR placement    3 of 4 items passed, 43 s
         error legal: check_placement gave no verdict; ... [open: tool: the sign-off's check_placement stops with "vector::_M_range_check: ...
   PASS  mutants      2 of 2 items passed, 1603 s
         note: survivor 104 (control): rtl/slice/ixc_ctx_state.sv:115: ...
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL homam_ixc (not signed off): 29 passed; failed: placement; not applicable: frozen, antenna, rebuilt, faults

This run predates the testbench's port test of the resource turn, so it
still lists survivor 104.

Revision B's top, run on the merged testbench, fails in the same way on its
two ``tool:`` rows, ``homam_ixc_b:placement:legal`` and
``homam_ixc_b:frozen:run``, and passes every other check, the record check
included. Its mutant check keeps survivor 92 (``runs/mutants-3.rst``):

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 10 s
         error run: frozen.start is the final layout itself [open: tool: ...
   ERROR placement    3 of 4 items passed, 54 s
         error legal: check_placement gave no verdict; ...
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL homam_ixc_b (not signed off): 29 passed; failed: frozen, placement; not applicable: antenna, rebuilt, faults

No release run passes at either top while sign-off's placement check cannot
judge the L-shaped die.
