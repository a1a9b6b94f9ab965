Top clock on the integrated design: hold, shift crossings and skew
==================================================================

These runs take the top's clock structure of the record "Top clock structure,
clock-gate placement and scan-enable tree" to the integrated design: the
RTL whose skid registers load on every transfer in, the reset synchronizers
that assert at once, the lockup latches on the scan chains, the M7 to M9
power grid, and the final slice of run ``slice-signoff-3``. The top was
synthesized and placed again, and each run then built the tree, routed and
wrote the final database::

   make synth-top place-top                       # run 13 only
   make cts-top route-top final-top
   signoff run signoff/homam_ixc.toml --only slack,electrical,clocks --out build/signoff/clock2_N
   make check-clock-top
   make flat-timing TOP_SIGNOFF=build/signoff/clock2_N SLICE_SIGNOFF=...

The flat timing read the slice's final netlist and the parasitics that the
slice's own sign-off extracted. Run 13 is the first run of the tree of
commit ``b5f0e78`` (the west branch and the hub aimed 28 ps later) to reach
a final database. Run 13 was signed off once more with ``--only slack``
after the shift constraints changed (``build/signoff/clock2_13s``).

Hold at FF in functional mode
-----------------------------

In run 10 of the earlier record, sign-off read -19.8 ps at FF on 114 AXI 1
read-data inputs, where the routing stage had read -5.2 ps on the same
endpoint after repairing with 5 ps in hand. Both repairs of the routing
stage now keep 20 ps in hand. The repair on the global routes stopped at its
buffer limit (``hold repair stopped after inserting 10314 buffers``), and the
repair on the extracted wires met its margin with 8,101 more. Run 13 signs
off hold in func at +17.9 ps at FF and +32.4 ps at TT. The price is 18,707
hold buffers in place of 8,816.

Hold in shift mode
------------------

The scan links between hclk and clk now pass lockup latches, and none of
them fails. What still failed in run 13 were the AHB port's functional
crossings, whose hold exceptions stood in the functional constraints only:

.. code-block:: text

   fail hold/shift/SS: -0.53927 ns (at least 0), u_ahb_if.request$_DFFE_PP_/QN
        to u_ahb_if.u_request_sync.meta$_DFF_P_/D; 44 of 19384 endpoints miss

The listed endpoints were D pins (the request synchronizer, and the core's
command address and data registers behind the held request), and since
none of the 44 is left once the D pins alone have exceptions, all were. In shift mode
scan enable selects every flop's scan input, so these paths capture nothing.
The shift constraints now give them the same hold exceptions as the
functional mode, on the D pins only, so that the scan paths between the
clocks stay timed. With that, sign-off's slack passed every item on run 13,
and flat hold in shift mode at FF is +9.0 ps.

Skew, and where the extracted wires differ
------------------------------------------

The routing stage extracts from the routed database, while sign-off and the
clock check extract from the written DEF. The two disagree on the long
clock nets. On run 10, the stage to ``u_slice_7``'s node took 68.4 ps in
the first and 78.9 ps in the second, and ``u_slice_5``'s pin came at 385.2
and 403.3 ps. The net has about the same total resistance and capacitance
in both (1,862 and 1,871 ohm, 29.9 and 31.7 fF) but 43 resistors against
15. The cause was not found. The via resistances are the same in both
sessions. Sign-off's extraction is the one that counts, and on it the east
branch of run 13 came 16 to 25 ps later than on the global routes and the
west within 5 ps, close to the 28 ps by which commit ``b5f0e78`` aims the
rest later. The clock check passed on run 13 (skew 49.8 ps, slices 244 to
258 ps ahead), with the insertion delay 45 ps above the plan.

The extremes are not the east's clusters but the spread inside the hub's
and strip's gate clusters (``clk_tap_hub_se_gates`` 664.4 to 699.5 ps,
``clk_tap_strip_w_gates`` 687.2 to 714.2 ps). They were as wide on the
global routes, since a gate's registers are lined up in whole delay buffers
of 24 ps. Flat skew is set by slice 2's registers (the earliest, at 638.4
ps) against the strip's latest. Run 14 aimed the lead at the plan in place
of 8 ps above it, so that every slice pin came 8 ps later against the
registers. That brought the clock check's skew to 47.5 ps and flat skew at
SS to 65.2 ps, but sign-off then read hold -1.9 ps at FF on 10 AXI 0
read-data inputs, where the routing stage had read +18.5 ps, and flat hold
at FF came to -10.6 ps on the same kind of input. The aim is back at 8 ps
above the plan (commit ``b7534e0``), since run 13 passes every slack item of
sign-off. Run 15 repaired run 14's tree with 30 ps of hold in hand. Its
repair on the extracted wires added 10,682 buffers and rerouted 21,217 nets,
and its second detailed route was stopped after 7 minutes with its
violations between 42 and 83, so run 15 has no sign-off figures.

Figures
-------

Run 14 kept run 13's placement and changed only the lead's aim.

======================================= ========== ========== ==========
Figure                                  run 10     run 13     run 14
======================================= ========== ========== ==========
Setup WNS at SS, sign-off               -26.6 ps   +11.9 ps   +35.7 ps
Hold WNS at FF in func, sign-off        -19.8 ps   +17.9 ps   -1.9 ps
Hold endpoints missed at FF, sign-off   114        0          10
Hold WNS in shift, sign-off             -531.8 ps  +17.9 ps   -1.9 ps
Slew over the limit, sign-off           3 pins     5 pins     8 pins
Worst slew, sign-off                    267 ps     282 ps     274 ps
Port registers off the mean, sign-off   25.1 ps    20.2 ps    see below
Registers, mean insertion (check)       632.5 ps   685.0 ps   679.1 ps
Registers and slices, skew (check)      76.1 ps    49.8 ps    47.5 ps
Slice pins ahead of the registers       228-267    244-258    230-251
Flat skew of clk at SS / FF (ps)        111 / 110  75.8/82.8  65.2/81.6
Flat setup WNS at SS                    -11.2 ps   +30.2 ps   +31.7 ps
Flat hold WNS at FF (func)              -32.0 ps   +9.0 ps    -10.6 ps
Setup WNS, placed / routed (flow)       +128.5 /   +121.9 /   +121.9 /
                                        +24.1 ps   +30.6 ps   +19.6 ps
Hold WNS, routed (flow)                 -5.2 ps    +19.1 ps   +18.5 ps
Hold buffers                            8,816      18,707     13,426
Cells without taps, fill and slices     53,093     63,528     58,380
======================================= ========== ========== ==========

Sign-off's hold figures for run 13 are those of ``clock2_13s``, on the
shift constraints of this record. Its shift figure in ``clock2_13`` was
-539.3 ps. Every sign-off figure of run 14 is on those constraints.

The placed design read +121.9 ps of setup against +11.9 ps at sign-off in
run 13, so placement is still about 110 ps above sign-off. Placement within
20 ps of sign-off was not reached.

Cells of the top's own logic in run 13, by instance name (run 10 in
parentheses):

=========================================== ================
Kind                                        Cells
=========================================== ================
Logic and registers                         21,903 (21,956)
Hold buffers                                18,707 (8,816)
Timing repair buffers and restructured      15,779 (15,579)
Slew and load repair buffers                2,744 (2,577)
Port buffers                                2,001 (2,000)
Long-wire repair buffers                    1,349 (1,178)
Clock trunk, taps, gate buffers, delays     826 (793)
Clock tree buffers of the builder           109 (119)
Slew splits after routing                   67 (33)
Scan-enable tree                            43 (42)
=========================================== ================

Unchecked and still failing
---------------------------

Run 13's flow (commit ``b7534e0``, which has the tree of commit
``b5f0e78``, hold repaired with 20 ps in hand and the shift constraints of
this record) is the best of these runs. Sign-off's slack passed every item
on it. Its clocks item passed every item too (port registers within 20.2 ps
of the mean at every corner, against 55.6, and clock slew 25.3 ps), so the
pending rows of slack and clocks are removed. The clocks item of run 14 was
stopped unfinished, once run 13 had been chosen.

Still failing on run 13: slew on 5 pins at SS (``load_slew23503/A`` at
282 ps, two AXI 1 fill-data inputs at 272 and 264 ps), and flat skew
(75.8 ps at SS, 82.8 ps at FF, against 75). The clock check passed by
0.2 ps. Flat hold and setup passed in both modes. The cause of the
difference between the two extractions is not known. Aiming the slices'
lead at the plan (run 14) waits for a hold repair that reads the input
ports as sign-off does. The routing stage's hold figure on input ports differed
from sign-off's by 1.2 ps in run 13 and by 20.4 ps in run 14.
