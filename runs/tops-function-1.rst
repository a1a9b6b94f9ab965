Both tops, function checks and levels on the merged testbench
=============================================================

After the testbench's port test of the resource turn was merged
(``runs/mutants-3.rst``) and both slices were signed off again on it
(``runs/slice-signoff-6.rst``), the function checks and the levels check of
both tops were run on commit ``ff5f177``, side by side at three threads,
beside revision B's top release run:

.. code-block:: text

   signoff run signoff/homam_ixc.toml --only function,levels -j 3 --out build/signoff/fn_homam_ixc
   signoff run signoff/homam_ixc_b.toml --only function,levels -j 3 --out build/signoff/fn_homam_ixc_b

==================  =====================  =====================
Check               Revision A's top       Revision B's top
==================  =====================  =====================
Design              14 of 14               14 of 14
Bench               16 of 16               16 of 16
Coverage            3 of 3                 3 of 3
Gate-level runs     24 of 24               24 of 24
Mutants             pass, no survivor      pass, survivor 92
Levels              1 of 1                 1 of 1
Verdict             SIGNOFF PARTIAL        SIGNOFF PARTIAL
Time                15 min                 17 min
==================  =====================  =====================

Survivor 104 of revision A and 102 of revision B are caught. Survivor 92 of
revision B stays, as the design review's section "Mutants that only a bound
checker sees" explains:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1012 s
         note: survivor 92 (control): .../rtl/slice/ixc_miss_queue.sv:323: 'fill_step && fill_step_entry == 4'(e)' inverted as the condition of 'state[e] <= has_slot[e] ? ENTRY_TAGWRITE : ENTRY_FREE;', in the logic of u_slice_4.u_misses.state

The layout checks were not run again, since neither top's layout, constraints
or RTL changed after the whole runs ``homam_ixc_signoff_4`` and
``homam_ixc_b-3``.
