Revision B testbench runs
=========================

Revision B lets the first waiter of a fill take the pick in the cycle in which
``fill_valid`` reaches the slice, so the fill register takes a fill every cycle
and RREADY never falls. This record gives the testbench runs on the revision B
RTL patch as of commit ``2cbbc2d`` (``eco/revision_b.patch``), checked against
the specification's section "Revision B". The patch of commit ``ac6849e``,
which differs only in an unused output, gave the same figures in every run. The testbench changes are the patch
``eco/revision_b_tb.patch`` against ``tb/``, and ``eco/revision_b_bench.mk``
applies both patches to copies in the build folder and runs them in the
simulator, two at a time::

   make revb-tb-runs       # the 12 runs of revision A and 7 of revision B, all with +revision_b
   make revb-tb-refuse-a   # three revision B runs on the frozen RTL, which must fail
   make revb-tb-trace      # the workload's trace on revision B against tests/golden/workload_trace.txt
   make test-revb-tb-trace # the comparison must refuse a trace with one changed cycle

Runs
----

Under ``+revision_b`` the AXI model fails a run at every ``clk`` edge at which
RREADY is not high, from the first cycle in which RREADY rises after power-up,
through core resets and with or without a beat waiting. Every run below saw
RREADY low in 0 cycles on both ports. The table gives the four-state
simulator's runs.

====================  ======  ========  ======  =======  ==========================================
Run                   Result  Probes    Reads   Cycles   Figures
====================  ======  ========  ======  =======  ==========================================
workload              pass    12,257    197     5,151    7,200 Msteps/s, hit latency 10 cycles
regions               pass    483       784     8,294
merge                 pass    596       69      5,377
full                  fail    547       631     3,610    15 reads outstanding, 16 expected
flush                 pass    9,754     3,162   6,353
sets                  pass    592       388     5,287
core_reset            pass    825       847     8,884    16 reads from before a reset dropped
ahb_reset             pass    3,817     1,416   3,095
backpressure          pass    1,600     314     4,222
random, seed 1        pass    2,400     4,283   5,179
random, seed 2        pass    2,400     4,038   4,891
placement             pass    6,320     13,424  37,914
revb_pick             pass    202       69      10,195   R beat to answer 7 cycles, error beat 9
revb_fills            pass    35        26      2,324    six fills one a cycle at inserted levels
revb_events           pass    208       192     12,096   9 flushes and 7 core resets during fills
revb_misses           pass    1,747     1,632   4,297    longest run of beats 27 (one slice), 165
revb_reuse            pass    552       714     20,524   24 rounds, the line read again in 18
revb_events, seed 2   pass    208       192     12,096
revb_misses, seed 2   pass    1,747     1,693   4,384    longest run of beats 29 (one slice), 208
====================  ======  ========  ======  =======  ==========================================

The fill pick is checked by a bound that the specification makes exact, and
by the order of answers. The R register at the pin and the register beside
the slice put ``fill_valid`` at the slice two cycles after the R handshake.
The pick is in that cycle, S2 reads the fill register in the next, and S3,
the slice response register, the crossbar register and the lane register
follow as in the hit latency table. A walk that ends on the fill line
therefore answers 7 cycles after its R handshake, with any number of older
ready contexts. Revision A gives 9 in an idle slice, plus a cycle for every
older ready context. An error fill is not picked, and its waiters are ready
two cycles after it lands, so its walk answers after 9 cycles in both.

``revb_pick`` parks 14 walks on leaf *p* and one on leaf *q*, holds both
reads, and lets the beats go *g* cycles apart. When *q*'s beat lands from
*g* = 3 on, 13 of *p*'s waiters are ready and older, and an ordinary pick
would have been taken in that cycle. The run checks *q*'s 7 cycles, and every
answer cycle of *p*'s walks against the pick rule: *p*'s first waiter at 7,
the others from 9 on, one a cycle, except in *q*'s fill cycle and slot write.

===  =====================  ======================  ======================
*g*  Revision A, cycles     Revision B, cycles      Walks on *p* answered
                                                    after *q* (B)
===  =====================  ======================  ======================
1    23                     7                       13
2    22                     7                       13
3    21                     7                       12
4    20                     7                       11
5    19                     7                       10
6    18                     7                       9
7    17                     7                       8
8    16                     7                       7
===  =====================  ======================  ======================

Each round then reads both slots back at level 1 without DRAM, and the step
counter equals the nodes read, so no context is picked twice. A walk accepted
from 8 cycles before to 2 cycles after its leaf's beat joins the entry or finds
the kept line every time, with one read of the line.

``revb_fills`` lets six leaves of six sets land one a cycle, with one to three
waiters each. Each first waiter answers 7 cycles after its own beat, and each
leaf is found at level 1 without a read afterwards. It also lands two good
beats around an error beat, and four beats of one line whose level is not
inserted. ``revb_events`` starts a flush from 0 to 40 cycles before four beats
that arrive one a cycle, and asserts a core reset 0 to 6 cycles after the
first of them. After each, the leaves are read again from DRAM, and after a
reset their values are changed, so that a beat from before the reset would
give a wrong answer. ``revb_misses`` lets every context of one slice wait with
the miss queue full, then sends the withheld beats back to back, and ends with
1,600 probes over all slices with 1 to 3 cycles of DRAM latency, a level that
is not inserted and 2% of beats in error.

``revb_reuse`` covers the specification's case of slot reuse behind a kept
line. A walk steps through the root to a kept leaf whose range does not cover
its key, a new miss in the same set is sent around it, and twelve held beats of
other sets follow one a cycle, with the new miss's own beat (1 cycle of
latency) tenth among them, so that the walk is not picked until the new line
has been written. Offsets of -4 to 3 cycles between the two walks and three
start times of the burst give 24 rounds. A probe inside the slice, added in a
separate run only, showed that S2 met a kept entry whose slot S3 took in the
same cycle in 3 of them. With the RTL changed so that S2 matches such an
entry, the run failed in 2 rounds with the walk answering *absent* from the
new line.

Four more faults were put into a copy of the RTL with the patch of
``ac6849e`` by hand, one at a time. Each made at least one of the revision B runs fail:

===============================================  ==========================================
Fault                                            Runs that failed
===============================================  ==========================================
The fill pick leaves its context waiting         all five
An ordinary pick in a slot write cycle           revb_pick, revb_fills, revb_misses, revb_reuse
An error fill is picked                          revb_pick, revb_fills
A fill without a slot writes a slot              revb_events, revb_misses
S2 matches a kept entry whose slot S3 takes      revb_reuse
===============================================  ==========================================

On the frozen RTL, ``make revb-tb-refuse-a`` sees all three runs that need the
priority pick fail: ``revb_pick`` on the latencies above, ``revb_fills`` on
beats 4 cycles apart, and ``revb_misses`` on RREADY low and runs of 3 beats.

Failures
--------

``full`` fails on its own expectation of 16 reads outstanding from one slice
while fills are withheld::

   BENCH ERROR at 802.698 ns (cycle 722): full: 15 reads outstanding from one slice with fills withheld, expected 16

This is the listed miss of revision A, not a fault of the patch. A look at
the slice's state in a run on the frozen RTL with ``+seed=3`` (14 reads)
showed all 24 contexts waiting on 14 live entries, five of them on one entry.
The walks go to random leaves of a three-level tree, so many of them wait on
the same inner node, and 24 walks can need fewer than 16 lines. Under revision
B the run's random draws differ from revision A's because its timing does, and
the draw gives 15. The run passes in Verilator.

The first patch (commit ``8b94821``) gave the same results in the runs that
existed then, all but ``revb_reuse``. The first version of ``revb_pick``
expected an error fill to be picked like any other, as the pick was first
written in the specification, and failed on 9 cycles. The
specification's full revision B section now states that an error fill is not
picked, and the run follows it.

Workload trace
--------------

The workload on revision B passes with the same figures as revision A, and its
trace differs from the frozen one from clk cycle 319. The comparison blanks
payloads whose valid bit is low, then compares cycle for cycle::

   warm-up: first difference at clk cycle 319: axi0_arvalid (A 0, B 1), ... axi1_arvalid (A 0, B 1), ...
   warm-up: the first R handshake is at clk cycle 311, 8 cycles before the first difference
   warm-up: 402 of 1709 cycles before the window differ
   answers in and after the window, B minus A in cycles: -111 12000
   answers that resumed at another level: 0 ()
   reads: A 65 lines in 194 reads, B 65 lines in 194 reads; 64 lines of A got other latencies or counts in B
   window: 1520 cycles from clk cycle 1731 of A match B from 1620 (a shift of -111 cycles)

The first difference is the next read of the walks that the first fills (the
root lines) woke. Revision B picks them two cycles earlier, so their ARs leave
at 319 instead of 321. All later differences lie in the warm-up, which fills
the cache from DRAM. The DRAM model draws a random number in each cycle in
which it can send a beat. In revision A a beat waited with RREADY low in 182
cycles, which shifted that random stream, so 64 of the 65 lines got other
latencies in revision B. The measured window has no fill. Its 1,520 cycles,
with every lane valid in every cycle and 20 cycles of answers after, match
cycle for cycle, 111 cycles earlier in revision B, and each of its 12,000
answers comes exactly 111 cycles earlier.

The AHB read data differ in eight values: the step counters of slices 0, 2
and 7, read at the window's start, differ by one (80 against 81, and 81
against 80), and the same counters read at the window's end differ by the same
one. The window itself adds 1,500 steps in both, as the run checks. No walk
resumed at another level, so the extra step is taken to be a retry or a
delayed answer in the warm-up, whose count depends on timing. That was not
traced inside the slice.

Testbench changes
-----------------

``+revision_b`` never reached the AXI model before this patch. The top set the
model's flag at time 0, and the model's own initial block set it to 0 at the
same time, so in this simulator the RREADY check under ``+revision_b`` was
off, and ``full`` applied its revision A expectation to revision B. The model
now reads the plusarg itself. That is a one-line change that revision A's
testbench also needs, and it is carried in the patch until ``tb/`` takes it.

The patch adds per-line holds and a script of beats to the AXI model, the cycle
of each line's R handshake, and a log of answers with their cycles and resume
levels. It draws no extra random numbers in the runs of revision A, and the
patched testbench reproduces the golden trace on the frozen RTL (5,237 clk
cycles and 1,454 hclk cycles match).

Verilator and what was not run
------------------------------

All 19 runs were also built in Verilator with the patched testbench, on the
RTL with the patch of ``ac6849e`` and again with that of ``2cbbc2d``, and
passed there each time, ``full`` included, each with RREADY low in 0 cycles.
On ``2cbbc2d`` the seven revision B runs took 14.6 s of CPU time together,
``revb_reuse`` the most (4.1 s), and the twelve runs of revision A took
22.1 s, on a machine shared with other jobs. None ran on a netlist,
from a random start state, or under the sign-off command, which has no
revision B configuration on this branch. Coverage and mutants of the patched
RTL were not measured; the five faults above were put in by hand.
