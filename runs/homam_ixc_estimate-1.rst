Top setup estimate at placement
===============================

The placed top read +121.9 ps of setup slack at SS, where sign-off run
``signoff-make-1`` found +11.0 ps on the routed top. This record splits the
difference on the 40 worst sign-off endpoints of the functional mode at SS,
and adds a report-only stage, ``make estimate-top``, that times the placed
database with the parts that placement leaves out and that can be derived
before the tree.

What was compared
-----------------

All figures are setup slack at SS in func mode, in ps.

* Placed: ``build/homam_ixc/place/homam_ixc.odb``, timed as the placement
  stage times it (its libraries, constraints, wire values and ideal
  clocks). This reproduces the stage's own ``timing.rpt`` exactly.
* Final: ``build/homam_ixc/final/homam_ixc.def`` and its database, with the
  parasitics that sign-off extracted, the SS libraries alone, the
  constraints read behind the built tree and propagated clocks.
* Sign-off: the reports of run ``signoff-make-1``, whose final DEF has the
  same SHA-256 as the current one. The sign-off reports under
  ``build/signoff/homam_ixc`` are of the layout before the clock trim (its
  DEF differs) and were not used.

The final figures agree with sign-off within -5.3 to +2.1 ps on the 40
endpoints (mean +1.2 ps). Most of the 2 ps on port paths comes from the
port budgets' reference register: the project's session picked a register
in slice 4's gate cluster at 728.7 ps late, and sign-off picked
``u_axi_rd_0.fill_data[280]`` at 730.7 ps.

The placement stage reads its constraints twice, once before the port
buffers and once after ``repair_design``. The second read measures the
slice pins' latency that the first one set and cancels it, so the stage's
repair and its report time each slice pin with the slice view's own clock
paths alone (252.0 ps late, 202.3 ps early) in place of the planned 240 ps:

.. code-block:: text

   setup: slice clock pins 240.0 ps early (...), of which the slice's view gives 252.0 late and 202.3 early
   setup: slice clock pins 240.0 ps early (...), of which the slice's view gives 240.0 late and 240.0 early

With one read the placed top reads +84.2 ps, not +121.9 ps. The worst
placed endpoint, ``u_slice_5/scan_in[0]``, gains the 37.7 ps between 240 and
202.3 ps. The placement script was not changed, so the tables below use the
stage's own figures.

Where the difference lies
-------------------------

Each endpoint's change from placed to final slack is split into five
parts, which add up to it exactly:

* Clock: the capture clock's latency, less the launch clock's, plus the
  reconvergence credit. On a port path the launch is the port budgets'
  reference register, which the timer gives no credit against the capture
  register.
* Hold buffers: delay of the cells named ``hold*`` on the path.
* Other cells: change in every other cell delay, cells resized or added
  by the later repairs included.
* Wires: extracted wire delay less the placement's estimate.
* Setup and uncertainty: library setup time, which placement takes at an
  ideal clock slew of zero, and the external delay where the worst path
  starts elsewhere.

A start marked ``*`` differs from the start of the worst placed path to the
same endpoint. ``lane[N]`` stands for ``u_lane_if.g_lane[N].u_req`` and
``rsp_xbar lane[N]`` for ``u_rsp_xbar.g_lane[N]``.

=================================  ===================  ======  ======  ============  ===========  =====  ==============  =====  ========
Endpoint                           Start at sign-off    Placed  Clock   Hold buffers  Other cells  Wires  Setup and unc.  Final  Sign-off
=================================  ===================  ======  ======  ============  ===========  =====  ==============  =====  ========
lane[6] skid_data[48]/D            lane_req_data[304]*  363.6   -101.8  -344.8        60.8         -2.7   38.1            13.0   11.0    
lane[5] skid_data[49]/D            lane_req_data[265]*  369.6   -102.8  -362.7        72.2         -0.7   38.4            13.9   11.9    
u_slice_5/scan_in[0]               scan_in[5]           121.9   -123.7  -0.0          3.2          7.3    6.0             14.7   12.6    
lane[0] skid_data[49]/D            lane_req_data[9]*    372.5   -102.1  -302.2        11.4         -0.6   36.6            15.6   13.6    
lane[6] out_data[50]/D             lane_req_data[298]   296.3   -101.2  -202.7        18.9         -2.4   7.6             16.6   14.5    
lane[7] out_data[50]/D             lane_req_data[354]*  329.7   -78.6   -298.6        57.0         -1.4   9.3             17.4   15.4    
lane[7] out_data[49]/D             lane_req_data[337]   331.8   -78.5   -239.4        -5.0         -0.6   9.2             17.4   15.4    
lane[4] skid_data[49]/D            lane_req_data[209]*  352.2   -99.5   -316.5        45.2         -2.1   38.3            17.7   15.6    
lane[6] skid_data[49]/D            lane_req_data[289]   355.9   -101.7  -286.6        15.1         -1.4   37.0            18.3   16.3    
lane[5] out_data[48]/D             lane_req_data[248]   322.6   -98.9   -232.6        10.7         -1.7   18.7            18.8   16.7    
lane[5] skid_data[48]/D            lane_req_data[248]   365.7   -102.7  -292.0        12.2         -1.3   37.6            19.4   17.4    
u_axi_rd_1.u_beat.out_data[367]/D  axi1_rdata[367]*     427.5   -82.5   -394.9        419.4        33.1   -379.5          23.1   21.2    
lane[6] out_data[49]/D             lane_req_data[289]   313.5   -101.1  -209.9        18.1         -1.9   5.1             23.8   22.0    
lane[5] skid_data[50]/D            lane_req_data[258]*  374.2   -102.8  -347.8        63.6         -0.5   37.6            24.2   22.2    
u_axi_arb_1.outstanding[1]/D       axi1_rvalid          308.4   -87.0   -220.8        11.7         -4.2   17.5            25.7   24.4    
lane[4] skid_data[48]/D            lane_req_data[192]*  351.8   -99.5   -270.9        10.4         -1.5   36.6            27.0   24.9    
lane[7] out_data[48]/D             lane_req_data[344]*  333.6   -78.3   -265.2        18.8         -0.5   18.8            27.2   25.2    
lane[7] out_valid/D                u_slice_5            241.7   -52.8   -178.6        25.7         -26.2  10.9            20.8   26.1    
rsp_xbar lane[3].out_data[44]/D    u_slice_5            169.4   -66.9   -60.7         0.6          -29.8  13.3            25.9   26.2    
lane[1] skid_data[48]/D            lane_req_data[48]*   347.3   -80.9   -254.1        4.1          -1.8   17.0            31.5   29.5    
lane[7] skid_data[50]/D            lane_req_data[354]*  371.1   -102.6  -321.3        50.4         -1.4   37.5            33.7   31.7    
lane[4] skid_data[50]/D            lane_req_data[194]*  351.2   -99.5   -252.4        -1.8         -0.9   38.5            35.0   33.0    
lane[0] out_data[49]/D             lane_req_data[9]*    330.6   -80.9   -241.4        11.5         -0.6   17.1            36.4   34.4    
u_axi_arb_1.outstanding[4]/D       axi1_rvalid          272.4   -87.0   -160.7        21.7         -4.9   -4.1            37.5   35.4    
rsp_xbar lane[4].out_data[17]/D    u_slice_5            175.6   -66.7   -61.9         7.2          -32.5  13.6            35.4   35.6    
rsp_xbar lane[7].out_data[44]/D    u_slice_5            167.2   -47.2   -59.4         -2.8         -32.9  11.9            36.8   37.1    
lane[4] out_data[49]/D             lane_req_data[209]*  307.1   -101.4  -224.5        52.8         -2.3   7.4             39.3   37.2    
rsp_xbar lane[7].out_data[10]/D    u_slice_5            168.0   -47.2   -59.0         -3.1         -31.5  11.0            38.3   38.6    
lane[7] skid_data[49]/D            lane_req_data[337]   373.7   -102.5  -260.3        -6.5         -0.5   37.2            41.1   39.1    
u_axi_arb_1.outstanding[3]/D       axi1_rvalid          267.9   -86.8   -161.7        23.8         -5.0   -0.4            37.9   40.5    
lane[0] out_data[48]/D             lane_req_data[0]*    291.7   -80.0   -193.5        21.2         -1.0   4.5             42.9   40.8    
u_axi_arb_0.outstanding[1]/D       axi0_arready*        329.3   -93.2   -231.6        24.1         -2.2   16.5            42.9   41.7    
rsp_xbar lane[0].out_data[32]/D    u_slice_5*           169.7   -65.3   -58.2         38.7         -52.4  9.2             41.7   41.9    
lane[6] skid_data[50]/D            lane_req_data[298]   339.9   -101.7  -219.7        20.6         -2.1   7.0             44.0   42.0    
rsp_xbar lane[5].out_data[20]/D    u_slice_5            170.4   -49.6   -59.1         -12.6        -27.4  20.1            41.8   42.0    
lane[4] out_data[48]/D             lane_req_data[192]*  308.3   -101.4  -183.2        14.7         -1.4   9.4             46.4   44.4    
rsp_xbar lane[5].out_data[32]/D    u_slice_5            166.4   -48.9   -61.4         -2.4         -30.0  20.5            44.2   44.4    
lane[1] out_data[48]/D             lane_req_data[48]*   307.7   -101.9  -171.6        10.0         -1.8   4.4             46.9   44.8    
rsp_xbar lane[6].out_data[19]/D    u_slice_5            166.4   -48.8   -59.5         -0.2         -23.9  11.6            45.6   45.8    
u_axi_arb_0.outstanding[4]/D       axi0_rvalid          284.0   -93.1   -165.0        19.3         -1.5   6.0             49.7   47.8    
mean                                                    294.2   -86.2   -207.2        29.0         -7.4   8.3             30.7   29.5    
=================================  ===================  ======  ======  ============  ===========  =====  ==============  =====  ========

The hold buffers (-207 ps on average) and the clock (-86 ps) make up the
difference. The 30 port paths among the 40 carry 160 to 395 ps of hold
buffers at SS. On ``lane[6] skid_data[48]`` eleven ``BUFx2`` of about 29 ps
stand on the path, six between the port and its input buffer and five
before the register. The clock part of a port path is the reference
register's late arrival (728.7 ps) against the capture register's early one
(626 to 650 ps). Paths from slice 5 into the response crossbar lose 47 to 67
ps of clock, 58 to 62 ps of hold buffers and 24 to 52 ps of wire, and the
later repairs about cancel their other cell changes. Placement prices the register's setup time at an ideal
clock slew of zero, which reads the skid registers 37 ps slower than with
the tree's 15 to 19 ps.

The estimate
------------

``flow/homam_ixc/estimate.tcl`` reads the placed database and writes only
under ``build/homam_ixc/estimate/``. No layout stage reads its output. It
takes the planned clock of the specification's section "Top clock
structure": registers at a mean insertion delay of 640 ps with 40 ps of
skew, slice pins 240 to 255 ps ahead of them, and clock gates one buffer
(60 ps) ahead. The 5% derate applies below the root and hub trunk stages
(92 ps, two stages of the section's derivation). The ports count from the
registers' mean with the full derate, as sign-off times them. Hold buffers
are charged where an endpoint's hold slack at SS or FF falls short of the 20
ps that the routing stage keeps, with the clock scaled to FF by the
speed-up of the placed ``BUFx4_ASAP7_75t_L`` delay buffers (0.480), and the
FF shortfall scaled back to SS by that of the placed ``BUFx2_ASAP7_75t_R``
buffers (0.476).

.. code-block:: text

   estimate: placed, ideal clocks without latency, setup WNS 121.9 ps
   estimate: planned clock, setup WNS 22.5 ps on 10550 endpoints under 600 ps
   estimate: endpoints under 20 ps of hold, 11086 at SS and 14027 at FF
   estimate: setup WNS with hold padding 17.8 ps at u_slice_5/fill_id[1]

=================================  ======  ========  ========  =====
Endpoint                           Placed  Estimate  Sign-off  Error
=================================  ======  ========  ========  =====
lane[6] skid_data[48]/D            363.6   246.2     11.0      235.2
lane[5] skid_data[49]/D            369.6   244.8     11.9      232.9
u_slice_5/scan_in[0]               121.9   22.5      12.6      9.9  
lane[0] skid_data[49]/D            372.5   243.8     13.6      230.2
lane[6] out_data[50]/D             296.3   178.7     14.5      164.2
lane[7] out_data[50]/D             329.7   212.5     15.4      197.1
lane[7] out_data[49]/D             331.8   212.8     15.4      197.4
lane[4] skid_data[49]/D            352.2   235.6     15.6      220.0
lane[6] skid_data[49]/D            355.9   243.5     16.3      227.2
lane[5] out_data[48]/D             322.6   214.0     16.7      197.3
lane[5] skid_data[48]/D            365.7   243.0     17.4      225.6
u_axi_rd_1.u_beat.out_data[367]/D  427.5   276.9     21.2      255.7
lane[6] out_data[49]/D             313.5   197.1     22.0      175.1
lane[5] skid_data[50]/D            374.2   250.0     22.2      227.8
u_axi_arb_1.outstanding[1]/D       308.4   226.6     24.4      202.2
lane[4] skid_data[48]/D            351.8   236.3     24.9      211.4
lane[7] out_data[48]/D             333.6   218.9     25.2      193.7
lane[7] out_valid/D                241.7   123.0     26.1      96.9 
rsp_xbar lane[3].out_data[44]/D    169.4   94.6      26.2      68.4 
lane[1] skid_data[48]/D            347.3   241.8     29.5      212.3
lane[7] skid_data[50]/D            371.1   244.3     31.7      212.6
lane[4] skid_data[50]/D            351.2   236.3     33.0      203.3
lane[0] out_data[49]/D             330.6   213.0     34.4      178.6
u_axi_arb_1.outstanding[4]/D       272.4   173.2     35.4      137.8
rsp_xbar lane[4].out_data[17]/D    175.6   100.8     35.6      65.2 
rsp_xbar lane[7].out_data[44]/D    167.2   92.4      37.1      55.3 
lane[4] out_data[49]/D             307.1   189.7     37.2      152.5
rsp_xbar lane[7].out_data[10]/D    168.0   93.3      38.6      54.7 
lane[7] skid_data[49]/D            373.7   243.9     39.1      204.8
u_axi_arb_1.outstanding[3]/D       267.9   174.8     40.5      134.3
lane[0] out_data[48]/D             291.7   198.8     40.8      158.0
u_axi_arb_0.outstanding[1]/D       329.3   244.2     41.7      202.5
rsp_xbar lane[0].out_data[32]/D    169.7   94.9      41.9      53.0 
lane[6] skid_data[50]/D            339.9   255.2     42.0      213.2
rsp_xbar lane[5].out_data[20]/D    170.4   95.6      42.0      53.6 
lane[4] out_data[48]/D             308.3   190.6     44.4      146.2
rsp_xbar lane[5].out_data[32]/D    166.4   91.6      44.4      47.2 
lane[1] out_data[48]/D             307.7   188.2     44.8      143.4
rsp_xbar lane[6].out_data[19]/D    166.4   91.6      45.8      45.8 
u_axi_arb_0.outstanding[4]/D       284.0   182.7     47.8      134.9
mean                               294.2   188.9     29.5      159.4
=================================  ======  ========  ========  =====


========================================= ========== ========== ==========
Figure                                    Placed     Estimate   Sign-off
========================================= ========== ========== ==========
Setup WNS at SS                           +121.9 ps  +17.8 ps   +11.0 ps
Worst endpoint                            slice 5    slice 5    lane 6
                                          scan_in    fill_id[1] skid_data
Mean over the 40 endpoints                294.2 ps   188.9 ps   29.5 ps
Mean error over the 40 endpoints          +264.7 ps  +159.4 ps
Of the 40, within 20 ps of sign-off       0          1
Of sign-off's worst 200, within 20 ps                14
========================================= ========== ========== ==========

The worst slack comes within 7 ps of sign-off, but on another endpoint:
sign-off reads ``u_slice_5/fill_id[1]`` at +195.7 ps, where the estimate
charges it 108 ps of hold buffers that it does not get. On the same
endpoints the estimate is not within 20 ps. The planned clock alone
predicts the clock part within about 30 ps (lane ports -79 ps against -78
to -103, slice 5's responses -75 against -47 to -67, ``scan_in[0]`` -99
against -124). The hold buffers are not predicted. The estimate charges the
port paths 2 to 56 ps where they got 160 to 395 ps, and slice 5's responses
nothing where they got 58 to 62 ps. Two reasons for the port paths are seen
in the final layout. The buffers after a port pad the shortest path of any
register that the port feeds, and every other path of that port carries
them too. And the repair left the port paths over-padded: on
``lane[6] skid_data[48]`` the final hold slack is +113.6 ps at SS and +55.0
ps at FF against the 20 ps asked for.

Commands
--------

::

   make estimate-top -o build/homam_ixc/place/homam_ixc.odb

The decomposition and the comparison were timed in scratch sessions of the
place and route tool under ``build/estimate_scratch/`` (not kept): one on the
placed database as the placement stage times it, one on the final database
with sign-off's parasitics, each writing the parts of the 40 endpoints'
worst paths from the expanded path report. ``-o`` keeps make from looking
at the placement's own rule, so that no layout stage can run. The placed
database's checksum was the same before and after.

Not done
--------

* Placement within 20 ps of sign-off on the same endpoints was not reached.
  The hold buffers, 207 ps on average on these endpoints, are the part that
  is not predicted.
* The setup time at a real clock slew (up to +38 ps) was not put into the
  estimate, since the leaf slew of the planned tree is not derived in the
  specification. The wire (-7 ps mean, up to -52 ps on slice 5's
  responses) and the later cell repairs (+29 ps mean) were not predicted.
* The double constraint read of the placement stage was not changed, and
  no layout was rebuilt.
* Only setup at SS in func mode was compared. Hold, the shift mode and the
  other corners were not.
* Only the 40 worst sign-off endpoints were decomposed. The estimate was
  also compared with sign-off on the 10,540 endpoints that both list (median
  error -9.4 ps, 1,368 within 20 ps).
