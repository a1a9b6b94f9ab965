Top clock trim: the flat skew within 75 ps
============================================

The project's flat timing check measures clk over every register and memory
clock pin of the top and of its eight slices, on sign-off's extraction of the
top and of the slice, and holds the spread to 75 ps. On the layout of
``homam_ixc_signoff_4`` (the routed top of commit ``180274d``, rebuilt
unchanged in ``runs/repeat-2.rst``) it read 75.8 ps at SS and 82.8 ps at FF
(``checks-1``), after three clock structures (``runs/homam_ixc_clock-1.rst``
and ``runs/homam_ixc_clock-2.rst``). This record finds the sinks that set the
extremes, chooses a change that moves no cell and no wire, and measures it.

Where the extremes were
-----------------------

Every sink's clock arrival (midway between the early and the late one, as
the check counts it) was written from the flat timing session of
``checks-1`` and grouped by instance. The earliest sinks at both corners are
slice 2's registers (638.4 ps at SS, 383.4 ps at FF). The latest differ:

================================ ============ ============ ===================
Group                            SS (ps)      FF (ps)      Clock path
================================ ============ ============ ===================
Slice 2 registers (earliest)     638.4-679.8  383.4-416.8  slice 2's pin, tree
Slice 5 registers                641.0-682.3  415.3-448.7  slice 5's pin, tree
AXI 1 arbiter skid registers     670.5-714.2  424.0-447.0  ``clk_tap_strip_w_gates``
``u_cfg``, ``u_ahb_if``,
AHB reset synchronizers          665.5-705.0  410.4-466.2  ``clk_tap_ahb``
================================ ============ ============ ===================

At FF, 113 sinks under ``clk_tap_ahb`` came 17.5 ps after every other sink
(466.2 ps against slice 5's 448.7). Their clock passes slice 5's node, a
chain of eight ``BUFx4`` delay buffers (about 24 ps each at SS, 14 ps at FF),
the tap and two tree levels. At SS, the AXI 1 arbiter's skid and output
registers of slices 1 to 3, under ``clk_tap_strip_w_gates``, came last: the
tap's first tree buffer (``clkbuf_0_clk_tap_strip_w_gates_clk``, a
``BUFx8`` driving eight leaves) gave a 58 ps edge, and its leaves took 42 ps.

The change
----------

The tree lines its clusters up in whole delay buffers, so a step finer than
one buffer has to come from the buffers' own delay. ASAP7's LVT, RVT and
SLVT cells of one function and size share their outline and pins, so a
buffer's threshold can change on the routed database without moving a cell
or a wire. A new stage between the repair stage and the final one
(``flow/homam_ixc/trim.tcl``, ``make trim-top``) gives named clock buffers
the SLVT threshold; each entry names a pattern and the count it must match,
so a tree built differently stops the stage.

The choice was measured in the flat timing session itself, with the same
cells swapped in the timer (``replace_cell``) on the sign-off extraction of
``homam_ixc_signoff_4``, one cell at a time:

=========================================== ========= ========= ===========
Cells given SLVT (cumulative)               Flat SS   Flat FF   Top at SS
=========================================== ========= ========= ===========
none                                        75.8      82.8      49.8
strip gates' first tree buffer              66.7      82.8      40.7
\+ the AHB tap's 8 delay buffers            66.7      72.6      40.7
\+ the AHB tap                              66.7      71.2      44.2
\+ the tap's 6 second-level buffers         66.7      69.9      49.1
\+ the tap's 10 leaf buffers                66.7      68.5      52.7
=========================================== ========= ========= ===========

"Top at SS" is the skew of the top's own registers and slice pins that
``make check-clock-top`` holds to 50 ps. SLVT gains about three times as much
at SS as at FF (with the delay chain and the tap swapped, the tap's output
came 41.2 ps earlier at SS on the routing stage's extraction, and the
cluster's latest sink 11.6 ps earlier at FF on sign-off's), so
swapping the whole AHB branch made its registers the top's earliest at SS by
more than that check allows; a first stage run with all 26 cells read 52.7 ps
in ``make check-clock-top``, the same figure as the timer's estimate. The
stage keeps ten cells: the strip gates' first tree buffer, the AHB tap's
eight delay buffers and the tap.

Results
-------

Run ``trim_2``: ``make gds-top`` on commit ``81a6a9e`` from the routed
database of ``homam_ixc_signoff_4``, then ``signoff run signoff/homam_ixc.toml
--only slack,electrical,clocks --out build/signoff/trim_2``, then ``make
flat-timing`` on its netlist and parasitics (revision A's slice from
``slice-signoff-5``; revision B's slice from ``slice-eco-b-4``).

=================================================== ============== ==============
Figure                                              Before         ``trim_2``
=================================================== ============== ==============
Flat skew of clk at SS, revision A                  75.8 ps        66.7 ps
Flat skew of clk at FF, revision A                  82.8 ps        71.2 ps
Flat skew of clk at SS / FF, revision B's slice     73.4 / 82.1    64.3 / 70.5
Flat setup WNS at SS (func), revision A             +30.1 ps       +30.1 ps
Flat hold WNS at FF (func and shift), revision A    +9.2 ps        +9.1 ps
Sign-off setup WNS at SS                            +11.8 ps       +11.0 ps
Sign-off hold WNS at FF (both modes)                +17.8 ps       +15.2 ps
Sign-off port registers off the mean (clk)          19.3 ps        20.5 ps
Top registers and slice pins, skew at SS (check)    49.8 ps        44.2 ps
Top insertion delay at SS (check)                   685.0 ps       684.0 ps
Cells given SLVT by the stage                       0              10
=================================================== ============== ==============

"Before" is ``checks-1``, ``checks-b-1`` and ``homam_ixc_signoff_4``. The
sign-off hold endpoint is now ``u_axi_arb_1.skid_address[27]`` into
``u_axi_rd_1.u_beat.out_data[281]/SI``, a scan link out of the strip
gates' cluster, which the trim clocks earlier; it was +17.8 ps before on
another endpoint. Sign-off's slack, electrical and clocks items passed on
``trim_2`` (48, 19 and 10 items).

The stage changed 10 masters and nothing else; the final stage found 0
wiring faults. The whole runs of both tops on this layout are those of
``make signoff`` in ``runs/signoff-make-1.rst``.
