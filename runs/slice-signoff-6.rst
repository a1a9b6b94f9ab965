Both slices, sign-off on the merged testbench
=============================================

The slices are tested through the top, so the testbench's new port test of
the resource turn (``runs/mutants-3.rst``) made the slices' reports of runs
``slice-signoff-5`` and ``slice-eco-b-4`` stale for the tops' levels check.
Both were run again on commit ``d52f9a0``, side by side at three threads
each, beside the top's release run, with the layouts unchanged:

.. code-block:: text

   signoff run signoff/ixc_slice.toml -j 3 --record --out build/signoff/ixc_slice
   signoff run signoff/ixc_slice_b.toml -j 3 --record --out build/signoff/ixc_slice_b

======================  ==================================  ==================================
Check                   ``ixc_slice`` (run slice-signoff-6)  ``ixc_slice_b`` (run slice-eco-b-5)
======================  ==================================  ==================================
Verdict                 SIGNOFF PASS, 28 passed             SIGNOFF PASS, 29 passed
Bench                   15 of 15                            15 of 15
Mutant survivors        12 (all)                            13 and 18 (all)
Time                    30 min                              30 min
======================  ==================================  ==================================

The recorded figures in ``runs/signoff.csv`` came out unchanged. The
survivors are the fill register's, argued in the design review's section
"Mutants that no port can see".
