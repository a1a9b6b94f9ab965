Walk and cache mends, the core reset at clk edges, and both levels laid out again
==================================================================================

Four defects were mended in the RTL (commits ``39edfd8`` and ``f1e4c0b``),
and both levels of both revisions were laid out again from the mended RTL
(commit ``c9e4ff5`` for the flow). This record gives the defects, the
testbench runs that show them, what the new netlists did to the flow, and
the figures of the working build. The sign-off of the result is in
``runs/signoff-make-4.rst``.

Defects and mends
-----------------

============================================ ======================================================
Defect                                       Mend
============================================ ======================================================
A walk that was in its slice when a flush    A flag per context, set by the flush and cleared by
began went on inserting nodes after it; a    the context's next allocation, clears the child's
probe of a rewritten index then resumed on   insert flag in S2. An allocation in the flush's
a node read before the flush (*absent*       first cycle takes no insert or matchable flag.
where the new index holds the key)           Revision B's fill pick reads its context's flag.
Two inserts into one set in close cycles     The tag store hands S2 the pseudo-LRU bits with S3's
took the set's most recent way while two     insert applied when the sets match, and an excluded
ways were empty                              way falls back in pseudo-LRU order, not to the lowest
                                             free way
A walk that took its child from a kept or    An inserting walk allocates in S2; S3 compares the
tag-write entry never wrote it under its     kept entry's tag with the walk's from registers and,
own tag                                      where they match, cancels the allocation and wakes
                                             the walk on the kept slot. Otherwise the walk reads
                                             the line for its own tag.
The core reset, asserted at once, reached    The AR paths and the AHB port's core side take a
the next state of registers that a core      two-flop synchronized copy (``u_core_reset_edge``);
reset keeps (AR register and skid, epoch,    the crossing entry of both tops says so
AHB core side)
============================================ ======================================================

A first version of the kept-line mend compared the tags in S2. It put a
32-bit compare behind the key compare's child range and read the slice's
compare half at -105.3 ps at the repair stage (+56.7 ps before); the S3
compare leaves it at +49.4 ps and later +87.0 ps. A first version of the
core reset mend also gave the R paths the copy: the R register then drained
two cycles after the slices stopped taking fills, and revision B's RREADY
fell (``revb_events``, both seeds). The R paths keep the at-once reset.

Testbench
---------

The flush, sets and placement runs end with the defects' cases (also
``+test=flush_walks``, ``set_inserts`` and ``kept_line``), written from the
defect reports by an engineer who did not change the RTL. First errors on
the RTL before the mends, revision A, as printed:

.. code-block:: text

   +test=flush_walks: BENCH ERROR at 634.937 ns (cycle 571): lane 1 tag 1787 key 5a34759a region 5 slice 1
     accepted at cycle 561: seen absent 00000000 resume 1, expected one of [found 00000333, resume levels 00000011]
   +test=set_inserts: BENCH ERROR at 1126.314 ns (cycle 1014): set_inserts: round 0: key 4d099987 of region 7
     moved the hit counter of slice 2 by 0, expected 1
   +test=kept_line: BENCH ERROR at 918.314 ns (cycle 827): kept_line: root: key ad099b9b of region 10 moved the
     hit counter of slice 4 by 0, expected 1

================================================= =================== ===================
Runs                                              Before the mends    After the mends
================================================= =================== ===================
Revision A, the three cases, seeds 1 to 6         fail every seed     pass every seed
Revision A, ``make bench-four-state`` (12 runs)   flush, sets and     12 of 12 pass
                                                  placement fail
Revision B, the three cases alone                 fail                pass
Revision B, ``make revb-tb-runs``                 the three cases     19 of 19 pass
                                                  fail
Revision B, ``make revb-bench``                   the three cases     11 of 12 pass
                                                  and ``full`` fail
================================================= =================== ===================

The before column comes from the three cases run alone (the revision B rows
and the seeds) and, for revision A's 12 runs, from the flush, sets and
placement runs with the cases at their end on the RTL of commit ``592bbb5``
(first errors at cycles 7207, 6465 and 49619, the same three messages).

``+test=full`` fails under ``make revb-bench`` before and after the mends, as
``runs/revb-bench-1.rst`` records (a flag race of the testbench that the
revision B testbench patch mends); it passes under ``make revb-tb-runs``.
The kept port trace of the sustained workload did not move:
``make check-golden-trace`` passes on the mended RTL (5,237 clk cycles and
1,454 hclk cycles match), so the trace was not written again. The workload
still gives 7,200 million steps per second and a hit latency of 10 cycles.
Power-up from random start states passes (``make bench-power-up``, 9 runs).

The testbench's placement reference still lets a walk taken in before a
flush leave nodes in the cache, because a probe still in the crossbar may
insert; the new cases check exact resume levels instead. No case drives a
core reset pin that falls again right after a reset ends; the interface's
statement on the epoch there rests on reading the synchronizers.

What the new netlists did to the flow
-------------------------------------

========================================= ============================= ==========================
Seen                                      Cause                         Change (``c9e4ff5``)
========================================= ============================= ==========================
Slice die 241.5 x 99.36 um, over the      38 registers and their logic  Starting utilization
23,700 um2 limit                          at 52% utilization            52.9%: 237.6 x 99.36 um
Top setup -62.8 ps, ``scan_in[5]`` to     Chain 0 began 111 um from     Each chain begins at the
slice 5                                   ``scan_in[0]``; repair put    end nearer its pin
                                          two inverters on the wire
Top setup -121.4 ps on a lane's steering  A full adder with no larger   Slow-pin repair buffers
bit, 437 ps slew                          size drove a long wire        such a driver
Revision B's patch 3,086 cells, 50,592    Cone search found no net of   The context state's
router violations                         revision A for the context    outcome and wake terms
                                          state's outcome terms         are kept nets: 405 cells
Revision B's chain 1 stopped after 805    Hand edits tied a hold        Scan-path buffers stay
stages                                    buffer on a removed           untied
                                          register's scan path
Top clock trim stopped: 12 delay buffers  The tree differs; the router  Trim by delay buffers in
where it expected 8; flat skew 106.2 ps   lays the hub-to-strip wires   front of early taps and
at SS                                     differently each layout       slice leaves
========================================= ============================= ==========================

Working build figures (the flow's own timer unless named):

===================================== ============ ============ ============
Figure                                Slice A      Slice B      Top
===================================== ============ ============ ============
Setup WNS at SS, last stage           +1.3 ps      -29.1 ps     +33.0 ps
Hold WNS at FF, last stage            +4.2 ps      +22.9 ps     +29.0 ps
Synthesized cells                     27,059       27,111       
Registers                             4,726        4,720        
Revision B's ECO: moved + removed                  19 + 261
Flat skew at SS / FF (own extraction)                           70.6 / 71.3 ps
===================================== ============ ============ ============

Revision B's slice misses setup by 29.1 ps on paths from ``fill_valid``
through the fill pick's blocking of the ordinary picks and from the context
register files into the contexts' slot fields. Revision A has 62.2 ps on
the same slot path; the patch's cells and their wires take the rest. Three
attempts were made: the ECO as it stood (-39.2 ps), 40 ps of setup margin in
its repair on global routes (-23.5 ps, but 9,498 of revision A's cells moved,
where the frozen goal allows 300 moved or removed), and threshold swaps on
the extracted wires with no cell moved (-29.1 ps, kept). Sizing on the
routed database found no step that paid. The miss is listed in
``signoff/pending``.
