Revision B's top, signed off again with the port test for mutant 92
===================================================================

``signoff run signoff/homam_ixc_b.toml --record -j 4`` on commit
``269ddf3``, after ``make revb-tb-sources``, on the layouts of run
``signoff-make-1`` (revision A's trimmed top around revision B's slice, no
layout input changed). It ran from 05:49 to 07:21 UTC on 2026-12-23, beside
revision A's top release run and, for its last half hour, revision B's.

.. code-block:: text

   OPEN  frozen       0 of 1 items passed
   OPEN  placement    3 of 4 items passed
   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed, 3086 s
   SIGNOFF OPEN homam_ixc_b (not signed off): 28 passed; open: frozen, placement; not applicable: antenna, rebuilt, faults, record

The verdict and every figure are those of ``signoff-make-1``: setup
+2.3 ps at SS (``u_slice_5/resp_data[48]`` into the response crossbar), hold
+15.2 ps, power 395.6 mW, 39,819 timed endpoints, hit latency 10 cycles and
7,200 million steps/s. ``runs/signoff.csv`` was written again and did not
change. The two open checks are the ``tool:`` rows of ``signoff/pending``.

What changed is the mutant check. Revision B's testbench patch now holds
the port test of ``runs/mutants-4.rst``, so mutant 92 is caught:

================================  =================  =================
Mutants                           ``signoff-make-1``  this run
================================  =================  =================
All drawn                         30 of 30           30 of 30
Control                           19 of 20 (92)      20 of 20
================================  =================  =================

Line coverage is 836 of 836 and branch coverage 416 of 418; the two
branches not covered are the else branches of ``ixc_miss_queue.sv`` line
322 and ``ixc_ahb_if.sv`` line 90 in the patched copy. The run took 92
minutes with ``-j 4`` at a peak of 11.7 GB.
