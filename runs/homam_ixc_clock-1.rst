Top clock structure, clock-gate placement and scan-enable tree
==============================================================

The top of run ``homam_ixc_route_2`` had one register tree, built by the
tree builder from a root in the hub, and a separate branch to the slices.
The register tree's root was delayed by five buffers until the slices led it
by 240 ps, so every branch was long and 5% OCV charged each of them. The
sign-off run ``homam_ixc_signoff_1`` read the registers at 672.4 ps mean with
166.5 ps of skew, the slice pins 285 to 302 ps ahead, and setup -104.2 ps at
the hub's clock-gate enables that the east column's slices drive.

These runs replace that tree with the structure that the specification's
section on the top clock structure describes, on the slice of run
``slice-signoff-2`` and from the same placement each time after run 2::

   make place-top cts-top route-top final-top        # runs 1 and 2
   make cts-top route-top final-top                   # runs 3 to 12
   signoff run signoff/homam_ixc.toml --only slack,electrical,clocks --out build/signoff/clock_N
   make check-clock-top
   make flat-timing TOP_SIGNOFF=build/signoff/clock_N SLICE_SIGNOFF=...

The flat timing read the slice's netlist of its final stage and a SPEF
extracted from its final DEF with the same extraction rules, since the slice's
own sign-off parasitics were not at hand. Runs 1, 2, 3, 5, 6, 7, 9, 11 and
12 were stopped at or after the tree stage, once its log showed the fault
named below, or for lack of time. Run 10 is the last that reached the
final database, on the flow of commit ``afde5e1``.

What each run decided
---------------------

============ ===================================================================
Run          Finding, and the change that followed
============ ===================================================================
1            A trial of the tree stage on the earlier placement had shown
             slice 5's probe gate in the hub, 600 um from its registers, so
             clock gates are kept in the placement box of their registers.
             In run 1 the trunk and taps balanced the tree on the global
             routes, but scan_en's tiles found one load, since the
             timing-driven placement had already buffered the net. Its
             buffers are now taken off first.
2, 3         A chain of delay buffers for each cluster left the clusters 55 to
             60 ps apart at FF though they met at SS, and the builder's four
             levels under the AXI ports' large gates were late at FF. The hub's
             and strip's clusters now share one chain, and every gate drives
             its registers through one level of buffers.
4            Completed. The tree stage's hold repair added 10,261 buffers,
             and the routing stage 5,124 more. Hold is now repaired once, in
             the routing stage. Sign-off: setup +18.3 ps, but 153 pins over the
             fanout limit on the gates' buffers (up to 64 loads), and the clock
             check read 74.2 ps of skew and the slices 288 to 316 ps ahead.
5, 6         The flow's timer, with SS and FF loaded together, gives a pin's
             early arrival at FF and its late arrival at SS, so the midway
             arrival that the balance used read a fifth under the SS figure.
             The tree stage now times at SS alone. Gate buffers now drive 24
             registers at most.
7            Clusters lined up by their median left a few gates' registers 45
             ps past the aim. They are now lined up by their latest leaf.
8            Completed. The lead came out right (217 to 254 ps), but the
             registers spread 80.8 ps, sign-off found setup -106.1 ps and 25
             pins over the slew limit (351 ps at buffers driven by an ICGx1),
             and the leaf balance had put delay buffers between each gate and
             its registers, clocking the gate up to 200 ps early.
9            Stopped at the tree stage with the fault of run 8 still in it.
10           Completed. Gates are ICGx5, the lead is aimed 16 ps above the
             plan, and a gate's registers are delayed before the gate.
             Sign-off setup came to -26.6 ps on 5 endpoints, but the slices of
             the east column led by 228 ps and those of the west by up to 267
             ps (slice 2, over the tolerance), and the registers hung on the
             east nodes came late, so the check read 76.1 ps of skew.
11           Everything that hangs on the west branch and the hub is aimed 28
             ps later at the tree stage, for the east branch's drift on the
             extracted wires, and the lead 8 ps above the plan. The balance
             took the west slices' later aim as the latest slice, so its aims
             climbed each round (registers at 786.7 ps). Stopped.
12           The latest slice is taken without the west's allowance. On the
             global routes the west slices led by 245 to 254 ps and the east
             by 273 to 279 ps, as aimed. Stopped in the second detailed route,
             whose violations stayed between 9 and 43 for 23 minutes, so this
             change is unchecked on the extracted wires.
============ ===================================================================

Cause and fix
-------------

RV-1. The tree is now a placed trunk with a node beside each slice pin, each
slice on a leaf buffer from its node, and each cluster of top registers on a
tap with its own tree, so that the slices lead by construction and not by
delaying a root. The balance works in whole delay buffers at SS, on the global
routes. Two traps cost most of the runs: a session with both corners loaded
times the midway arrival half at FF, and a tree lined up with chains of small
buffers at SS parts at FF, because those buffers speed up more than the
trunk's wires. On the extracted wires the east column's trunk came out about
25 ps slower than on the global routes (run 8: slices 5, 6 and 7 led by 217
to 220 ps, the others by 238 to 254 ps, and the registers hung on the east
nodes came 30 to 50 ps late), which is most of the skew that the check reads.

RV-2. The request crossbar's gate for slice 5 now stands beside slice 5 with
its 51 registers (``place: 74 clock gates kept with their registers``), and its
enable is off the list of failing endpoints. The response crossbar's held
entries still have their gates in the hub, and their enables
(``in_valid & in_ready & ~out_ready`` in ``ixc_skid_pass``) still wait for the
far slices' ``resp_valid`` and, through the lane arbiters, for every slice's
response. The same holds for the lane request skids, whose ``out_ready`` comes
from every slice's ``probe_ready``. See the report on the RTL below.

RV-7. scan_en's tree is built by tiles: 37 buffers over 40 um tiles, 11 over
160 um blocks and one at the pin, then repaired with the case analysis
lifted. Sign-off's slew items passed in run 4, whose scan-enable tree is the
same as in runs 8 and 10; the slews over the limit in run 8 were all on clock
gate buffers.

RV-9. The placement now times each gate 60 ps early, as the tree was meant
to clock it, and its signal wires take the values of the extracted long nets
(19.4 ohm and 0.170 fF per um, against the platform's 32.3 ohm). Placement
still read the response gates' enables well above sign-off, because the tree
of runs 4 to 8 clocked the gates far earlier than planned.

RV-11. The cell counts below are from the final DEF, by instance name. Most
hold buffers pad inputs: every port input has a minimum input delay of 0 at
the registers' mean arrival, so each port register later than the mean at FF
needs padding.

Figures
-------

======================================= ================= ================= =================
Figure                                  route_2 and       run 8             run 10
                                        signoff_1
======================================= ================= ================= =================
Setup WNS at SS, sign-off               -104.2 ps         -106.1 ps         -26.6 ps
Setup endpoints missed, sign-off        33                80                5
Hold WNS at FF in func, sign-off        passed            +2.7 ps           -19.8 ps
Slew over the limit, sign-off           62 pins, 857 ps   25 pins, 351 ps   3 pins, 267 ps
Fanout over the limit, sign-off         passed            passed            passed
Port registers off the mean, sign-off   92.9 ps           not finished      25.1 ps
Registers, mean insertion (check)       672.4 ps          620.7 ps          632.5 ps
Registers and slices, skew (check)      166.5 ps          80.8 ps           76.1 ps
Slice pins ahead of the registers       285 to 302 ps     217 to 254 ps     228 to 267 ps
Flat skew of clk at SS / FF             219.6 / 174.4 ps  105.2 / 107.6 ps  111.4 / 110.2 ps
Flat setup WNS at SS                    -96.3 ps          -93.2 ps          -11.2 ps
Setup WNS, placed / routed (flow)       +181.5 / -51.3 ps +128.5 / -57.9 ps +128.5 / +24.1 ps
Cells without taps, fill and slices     59,080            58,168            53,093
======================================= ================= ================= =================

Cells of the top's own logic in run 10 (the route_2 counts in parentheses):

=========================================== ================
Kind                                        Cells
=========================================== ================
Logic and registers                         21,956 (21,941)
Timing repair buffers and restructured      15,579 (14,136)
Hold buffers                                8,816 (16,155)
Slew and load repair buffers                2,577 (3,228)
Port buffers                                2,000 (2,000)
Long-wire repair buffers                    1,178 (526)
Clock trunk, taps, gate buffers, delays     793 (363)
Clock tree buffers of the builder           119 (630)
Scan-enable tree                            42 (2)
Slew splits after routing                   33 (99)
Taps and end cells                          7,655 (7,655)
=========================================== ================

Of run 10's 8,816 hold buffers, 5,501 pad paths from input ports, 2,286 paths
from logic and 1,029 paths straight from registers (route_2: 9,751, 4,403
and 1,899). The scan-enable tree counts only its own buffers; the repair's
buffers under its tiles are among the slew and load repair buffers.

Placed, routed and signed-off slack
-----------------------------------

The worst endpoint family is the same at every step of run 10: the response
crossbar's gate enables, fed from slice 5's response outputs.

================================================ =========
Step (run 10)                                    Setup WNS
================================================ =========
Placement, ideal clocks, gates 60 ps early       +128.5 ps
Tree stage, global routes, SS                    -17.8 ps
Routed, extracted (flow, both corners)           +24.1 ps
Sign-off, SS                                     -26.6 ps
================================================ =========

Placement stays about 150 ps above sign-off. The gate in the sign-off path
(``u_rsp_xbar.g_slice[7].u_hold.u_held_icg``) is clocked at 517 ps against
the registers' 632 ps mean, 115 ps ahead where placement assumed 60, and the
flow's routed figure times the launch from the slice at the midway arrival
of both corners, which reads early. Placement within 20 ps of sign-off was
not reached.

Unchecked and still failing
---------------------------

Sign-off's clocks item ran to the end on run 10 only (30 minutes, most of it
in its audit sessions), and passed every item: port registers within 25.1 ps
of the mean at every corner (at most 55.6), clock slew 23.3 ps. It failed
only because the pending list still carries its row. On runs 4 and 8 it was
stopped unfinished for the next layout.

Still failing on run 10: sign-off setup -26.6 ps on 5 endpoints, all at the
response crossbar's gate enables fed from slice 5; hold -19.8 ps at FF on 114
endpoints, mostly AXI 1 read data into its beat registers; slew on 3 data
pins (267 ps); the project's clock check (skew 76.1 ps, slice 2 at 267 ps);
and flat timing (skew 111.4 ps, setup -11.2 ps, hold -32.0 ps at FF). Shift
mode hold still misses by up to 532 ps on the scan links from hclk registers
into clk registers, since the hclk tree (110 ps) is no longer delayed to the
clk registers' mean. scan_en is still held by case analysis in shift mode,
and not timed as an input there. Flat timing ran in func mode only.
