Release runs
============

``signoff run --release`` holds a configuration to the release bars, under
which nothing may be open. It was run on revision A's slice only; the other
three configurations were not run with ``--release`` in this session, for
lack of time (a whole run of the top takes about 90 minutes here).

==========================  ===========  ===============================================
Configuration               Commit       Result
==========================  ===========  ===============================================
``ixc_slice`` (revision A)  ``dbb1bff``  SIGNOFF FAIL: 28 passed, mutants failed
``homam_ixc`` (revision A)  not run      the whole run ``homam_ixc_signoff_2`` stands
``ixc_slice_b``             not run      revision B's slice fails its whole run
                                         (``slice-eco-b-2``)
``homam_ixc_b``             not run      revision B's top was not built
==========================  ===========  ===============================================

The slice's release run (51 minutes, ``-j 4``) passed every check but the
mutant check, which could not start:

.. code-block:: text

   ERROR mutants      error run: with no mutant on, run test=core_reset of homam_ixc_tb does not pass
                      on the RTL as Yosys reads it: ... answered 53 cycles before the tag clear after the
                      core reset can have ended
   SIGNOFF FAIL ixc_slice (not signed off): 28 passed; failed: mutants

The mutant check builds the top's testbench in Verilator with the testbench's
cell models. The kit's model of the reset flop that the top's synchronizers
became (DFFASRHQNx1) is evaluated there with blocking assignments inside the
clock edge, so every top reset ended early and the core-reset run's timing
check failed. Commit ``1e54d23`` gives the testbench models of the RTL's two
kit cells written from their Liberty functions. The slice's and the top's
function checks (bench, mutants, gate-level simulation, coverage) were run
again after it; their results are in ``runs/homam_ixc_signoff_2.rst``.
