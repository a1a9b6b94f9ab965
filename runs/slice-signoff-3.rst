Slice, sign-off with the memories' far clock feed
=================================================

The slice's next iteration takes in the clock change of
``runs/slice-clock-1.rst``: a memory whose nearest ungated leaf buffer lies
more than 30 um away gets a BUFx12 beside that leaf, in place of its own
BUFx4 beside the macro, so that the long wire hangs on a driver of its own.
Node macros 0 and 1 and the policy macro get one (89.3, 56.4 and 32.7 um from
their leaves). ``make final-slice`` rebuilt the slice from its placement on
four threads, at commit ``e1d276d`` of the flow, and
``signoff run signoff/ixc_slice.toml -j 8 --record`` ended ``SIGNOFF PASS``
after 42 minutes, with six other jobs on the machine.

A first attempt put a second buffer stage in front of the memory's own
buffer (BUFx12 at the leaf driving a BUFx4 at the macro). It raised the
latest pin to 305.1 ps and the skew to 74.3 ps, so it was replaced before
sign-off by the single strong driver, which reproduces the trial.

================================  ===================  ===================
Figure                            ``slice-signoff-2``  ``slice-signoff-3``
================================  ===================  ===================
Setup slack, func, SS             +27.8 ps             +28.8 ps
Hold slack, worst (FF)            +8.9 ps              +7.9 ps
Clock latency, SS mean            239.9 ps             240.2 ps
Skew over every clock pin         54.4 ps (fails 50)   41.3 ps
Clock skew (sign-off)             28.1 ps              25.2 ps
IR drop, worst rail               0.54%                0.54%
Power (typical, workload)         47.4 mW              47.3 mW
Placed cells                      35,719               36,035
SLVT share                        23.0%                11.5%
Router violations, DRC            0, 0                 0, 0
Mutants                           29 of 30             29 of 30
================================  ===================  ===================

The skew over every clock pin, memories included, comes from
``make check-clock-slice`` on the final DEF:

.. code-block:: text

   clock: ixc_slice clk at SS, 4699 sinks, insertion delay 240.2 ps mean (228.9 to 270.2), skew 41.3 ps
   clock:   latest   u_nodes.g_macro[3].u_node.u_macro/clk
   PASS clock: skew 41.3 ps (limit 50), insertion delay 240.2 ps (planned 240 within 25)

The SLVT share fell because the repair stages needed fewer fast cells once
the node macros' clock arrived with the registers. The sign-off log's
verdict line:

.. code-block:: text

   figures: bench_hit_latency_cycles=10 bench_msteps_per_s=7200 synth_cells=25261 die_area_um2=23608 core_area_um2=22376 cell_area_um2=4780.9 wire_length_um=3.4923e+05 power_mw=47.331 period_ns=1.111 setup_slack_ns=0.028837 hold_slack_ns=0.007947 timed_endpoints=21270 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS ixc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutant survivor is the one of earlier runs (the fill register's load
enable), argued in the design review's section on mutants that no port can
see. This slice is revision A's final slice: the top and revision B's ECO
start from it.
