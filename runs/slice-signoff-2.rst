Slice, the first passing sign-off run
=====================================

``make final-slice`` from the frozen RTL (commit ``d55663e``) on four threads,
then ``signoff run signoff/ixc_slice.toml -j 6 --record``, which took 23
minutes and ended ``SIGNOFF PASS``. The run followed the fixes of
``runs/slice-signoff-1.rst``: the scan enable's tree repaired with its case
analysis lifted, extracted wires in the flow's own timing, and the new repair
stage, which routed again the 21 nets within 2 um of the last router marker
(V5 spacing over node macro 2) and left none.

Figures of this run (``build/signoff/ixc_slice/report.json``):

============================  ==================
Figure                        Value
============================  ==================
Setup slack, func, SS         +27.8 ps
Hold slack, worst (FF)        +8.9 ps
Clock latency, SS mean        239.9 ps
Clock skew (sign-off)         28.1 ps
Clock-pin slew                31.7 ps
IR drop, worst rail           0.54%
Power (typical, workload)     47.4 mW, 1.5 mW leakage
Placed cells                  35,719
SLVT share                    23.0% (``scripts/check_slvt.py``)
Utilization, routed           56.0%
Router violations, DRC        0, 0 (22,806 stock markers not judged)
Mutants                       29 of 30, 17 of 20 in control
Lines, branches covered       99.5%, 99.7%
============================  ==================

The project's own clock check (``make check-clock-slice``) failed on the
same layout, on skew over all clock pins memories included:

.. code-block:: text

   clock: ixc_slice clk at SS, 4699 sinks, insertion delay 239.9 ps mean (226.4 to 280.8), skew 54.4 ps
   clock:   latest   u_nodes.g_macro[0].u_node.u_macro/clk
   FAIL clock: skew 54.4 ps (limit 50), insertion delay 239.9 ps (planned 240 within 25): skew over its limit

Node macro 0 sits at the west edge, where every leaf nearby is behind a
clock gate. Its clock buffer is fed from the net above the nearest ungated
leaf, 94 um away, and arrives 41 ps after the mean. This stays open.

The sign-off log, without its notes:

.. code-block:: text

   signoff 1.6d: ixc_slice (block, asap7); logs in /var/cache/homam/build/signoff/ixc_slice
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 35 s
   PASS  grid         7 of 7 items passed, 50 s
   PASS  size         2 of 2 items passed, 54 s
   PASS  structure    7 of 7 items passed, 62 s
   PASS  design       14 of 14 items passed, 76 s
   PASS  equiv        6 of 6 items passed, 143 s
   PASS  crossings    2 of 2 items passed, 196 s
   PASS  lvs          7 of 7 items passed, 222 s
   PASS  parasitics   3 of 3 items passed, 264 s
   PASS  electrical   19 of 19 items passed, 265 s
   PASS  slack        36 of 36 items passed, 266 s
   PASS  corners      11 of 11 items passed, 266 s
   PASS  coverage     3 of 3 items passed, 733 s
   PASS  rtl          6 of 6 items passed, 875 s
   PASS  exceptions   3 of 3 items passed, 921 s
   PASS  constrained  19 of 19 items passed, 922 s
   PASS  clocks       10 of 10 items passed, 922 s
   PASS  sdc          20 of 20 items passed, 923 s
   PASS  routing      6 of 6 items passed, 989 s
   PASS  power        3 of 3 items passed, 1069 s
   PASS  bench        15 of 15 items passed, 1074 s
   PASS  gatesim      24 of 24 items passed, 1123 s
   PASS  ir           2 of 2 items passed, 1201 s
   PASS  macros       23 of 23 items passed, 1219 s
   PASS  drc          3 of 3 items passed, 1257 s
   PASS  mutants      2 of 2 items passed, 1392 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_hit_latency_cycles=10 bench_msteps_per_s=7200 synth_cells=25261 die_area_um2=23608 core_area_um2=22376 cell_area_um2=4733.4 wire_length_um=3.4543e+05 power_mw=47.405 period_ns=1.111 setup_slack_ns=0.027828 hold_slack_ns=0.008933 timed_endpoints=21270 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS ixc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
