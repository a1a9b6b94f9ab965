Mutant checks after the exact tests of the last survivors
=========================================================

Runs ``mut2.slice`` and ``mut2.top``, on the testbench of commit
``ffa7904`` and the frozen RTL::

   signoff run signoff/ixc_slice.toml --only mutants --out build/signoff/mut2.slice -j 3
   signoff run signoff/homam_ixc.toml --only mutants --out build/signoff/mut2.top -j 3

=========  ============  ==================  ============  ===========
Level      All drawn     Control logic       Survivors     Time
=========  ============  ==================  ============  ===========
Slice      29 of 30      20 of 20            12            8 min
Top        30 of 30      19 of 20            104 (control) 15 min
=========  ============  ==================  ============  ===========

The bench also passed ``--only design,bench`` at the slice (run
``mut2.bench``, 12 runs, 17.3 s in Verilator). Before these tests the
survivors were 12, 104, 106 and 107 at the slice and 8, 95, 104 and 105 at
the top.

Slice survivor 12 (``rtl/slice/ixc_fill.sv``, line 62, ``fill_valid`` stuck
at 1 in the load enable) cannot be seen at the ports; the design review's
section "Mutants that no port can see" gives the reason. Top survivor 104
(``rtl/slice/ixc_ctx_state.sv``, line 115, in ``u_slice_7``) moves the turn
of the contexts that retry for a miss entry from 8 to 10. That changes only
the order of retries, which the specification leaves free; a bound on walk
latency under a long overload did not tell the mutant from the design (2,035
cycles against 1,944), and was taken out again.

``+test=full`` still fails in the four-state simulator (15 reads outstanding
where it expects 16) and passes in Verilator; it stays in as a listed miss.
