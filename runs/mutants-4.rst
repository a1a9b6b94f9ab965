Port test for mutant 92 of revision B's top
===========================================

Sign-off's mutant check of revision B's top left control mutant 92 alive in
``h_mut_b`` (``runs/mutants-3.rst``) and in ``fn_homam_ixc_b``
(``runs/tops-function-1.rst``)::

   note: survivor 92 (control): .../rtl/slice/ixc_miss_queue.sv:323: 'fill_step && fill_step_entry == 4'(e)' inverted as the condition of 'state[e] <= has_slot[e] ? ENTRY_TAGWRITE : ENTRY_FREE;', in the logic of u_slice_4.u_misses.state

In the mutant the filled state ends only in a cycle without the entry's fill
step, so an entry stays filled for a second cycle and moves to tag write, or
is freed, one cycle late. The specification's table of the fill port and the
miss queue's states give one filled cycle in revision B. Only the filled-once
checker bound into the miss queue saw the mutant, and sign-off's bench cannot
bind it.

Port effect
-----------

An entry without a slot is freed in *t* + 1, when its first waiter's step
reads the fill register, so it is free from *t* + 2. An error fill frees its
entry at once, so that entry is free from *t* + 1. A walk that waits for an
entry is woken by the entry's state and then retries its read. Whatever the
number of cycles from a free entry to the retried AR, it is the same after
both kinds of fill, so the retried read must reach the AXI port exactly one
cycle later after a good fill than after an error fill, counted from the R
beat. The retried read must also carry the freed entry's ARID, because that
entry is the only free one.

The mutant was made by hand in a copy of revision B's RTL outside the
repository, first in all 16 entries of ``u_slice_4`` (an instance-name test
on ``%m``). The waiting walk's read then came 13 cycles after the beat of a
good fill against 12 on the real RTL, and 11 after an error fill on both. The
effect exists at the ports.

Port test
---------

Revision B's testbench patch adds a case to ``+test=full``, run only with
``+revision_b``, after the wake order case. It uses slice 4 and two one-level
trees whose roots are not inserted, so every walk takes an entry without a
slot and nothing merges:

#. Sixteen walks take all 16 entries with reads of one line, which the AXI
   model holds. The first read is answered with SLVERR.
#. A walk of the second tree is sent and must not read its line within 60
   cycles. One held beat is then released, lowest ID first, and the cycles
   from that R beat to the waiting walk's AR are taken.
#. The first release is the error fill of entry 0. Good fills of entries 1 to
   15 follow, then a good fill of entry 0, which then holds a waiting walk's
   read.

Every good fill must give the error fill's count plus one, and every retried
read must reuse the freed entry's ARID. The run prints::

   [1844.816 ns] full: freed entry, error fill of entry 0, the waiting walk read its line 11 cycles after the R beat
   [3160.240 ns] full: freed entry, good fills of entries 1 to 15 and 0, the waiting walks read their lines 12 12 12 12 12 12 12 12 12 12 12 12 12 12 12 12 cycles after the R beats

The comparison relies on the walk woken after the error fill not meeting the
error waiter's own pick. The specification makes the error waiter ready from
*t* + 2 and does not fix how soon a free entry wakes a waiting walk. In the
RTL the woken walk becomes ready one cycle after the error waiter, so they do
not meet.

The case adds 1,433 cycles to the run (4,956 to 6,389 clk cycles in the
four-state simulator). No run was added to ``design.json``, and no make file
changed.

First form
----------

The first form of the case freed entry 14 by an error fill and entry 15 by a
good fill. It failed on the hand-made mutant in all 16 entries, in both
simulators, but sign-off's mutant run ``h_mut_b3`` still listed 92 as a
survivor. Its ``test=full,revision_b`` run, repeated by hand with
``+signoff_mutant=92`` through the bench script that the check built,
printed 12 cycles for entry 15. In sign-off's mutated netlist the select bit
of mutant 92 inverts a condition that compares a four-bit register, loaded
when a fill lands (the fill register's entry index), with zero. The mutant
therefore sits in the copy of the entry loop for entry 0 alone, which the
first form never gave a good fill. The case now frees every entry by a good
fill, entry 0 included, and in the second ``h_mut_b3`` run only entry 0 came
late. That run emptied the first run's folder, whose report and mutant list
were kept beforehand.

Bad inputs
----------

The mutant was then limited to entry 0 of ``u_slice_4`` as sign-off places
it. The changed line of the copy reads::

   if (mutant_here && e == 0 ? !(fill_step && fill_step_entry == 4'(e)) : (fill_step && fill_step_entry == 4'(e))) begin

where ``mutant_here`` is set at time zero when ``%m`` contains
``u_slice_4``. The file lists are revision B's bench list with the copy's
``rtl/`` and ``tb/`` and without the bound checkers, as sign-off runs the
bench. The four-state runs use the simulator command of
``tools/bench_sim.mk`` with the plusargs ``+test=full +revision_b
+period_ns=1.111``. The Verilator build and run were::

   verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      --top-module homam_ixc_tb -f /tmp/m92/mut.f --Mdir /tmp/m92/vl_mut0 -j 2 \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -o homam_ixc_tb
   /tmp/m92/vl_mut0/homam_ixc_tb +test=full +revision_b +period_ns=1.111

=============================  ==============  ====================================================
Check                          Simulator       Result
=============================  ==============  ====================================================
Old bench, mutant in entry 0   four-state      ``BENCH PASS``
Port test, mutant in entry 0   four-state      ``full: freed entry, walks waiting for an entry
                                               read their lines at the wrong cycle after the R
                                               beat of a good fill (entry 0 after 13), expected
                                               12, one cycle later than after an error fill``
Port test, mutant in entry 0   Verilator       the same message
Port test, mutant in every     four-state      the same message, with entries 1 to 15 and 0
entry of ``u_slice_4``                         after 13
Port test, sign-off's mutant   Verilator       the same message as for entry 0 (``h_mut_b3``,
92                             (sign-off)      ``mutants/runs/92.log``)
Port test, real RTL            four-state      ``BENCH PASS``, 11 and 12 cycles
Port test, real RTL            Verilator       ``BENCH PASS`` (``h_bench_b3``), 11 and 12 cycles
=============================  ==============  ====================================================

Results
-------

Commands, one sign-off run at a time, with ``-j 3``::

   make revb-tb-runs BENCH_THREADS=1
   signoff run signoff/homam_ixc_b.toml --only design,bench -j 3 --out build/signoff/h_bench_b3
   signoff run signoff/homam_ixc_b.toml --only mutants -j 3 --out build/signoff/h_mut_b3
   make revb-tb-trace test-revb-tb-trace

``BENCH_THREADS=1`` keeps the two parallel runs of ``revb-tb-runs`` within
four threads.

=============================  ================  ==========  ===========  ===========  ======
Level and state                Run               All drawn   Control      Survivors    Time
=============================  ================  ==========  ===========  ===========  ======
Top B, before                  h_mut_b           30 of 30    19 of 20     92           772 s
Top B, first form              h_mut_b3 (first)  30 of 30    19 of 20     92           733 s
Top B, with the port test      h_mut_b3          30 of 30    20 of 20     none         724 s
=============================  ================  ==========  ===========  ===========  ======

In ``h_mut_b3`` mutant 92 is caught by ``test=full,revision_b``::

   BENCH ERROR at 3161.351 ns (cycle 2845): full: freed entry, walks waiting for an entry read their lines at the wrong cycle after the R beat of a good fill (entry 0 after 13), expected 12, one cycle later than after an error fill

``h_bench_b3`` passed design (14 of 14 items, 23 s) and bench (16 of 16
items, 127 s, 10.5 s of simulation) with ``bench_hit_latency_cycles`` 10 and
``bench_msteps_per_s`` 7200. With the first form the same run took 113 s
(8.8 s of simulation), and ``h_bench_b`` took 92 s before.

The sign-off runs used the patch before a last change to one comment of the
case, after which ``make revb-tb-runs``, ``make revb-tb-trace`` and ``make
test-revb-tb-trace`` were run again with the same results.

``make revb-tb-runs`` passed 19 of 19 runs with both checkers bound, and the
filled-once checker counted ``38 47 50 42 65 323 39 66`` filled entries in
the eight slices of ``test=full``. ``make revb-tb-trace`` matched the window
of 1,520 cycles with a shift of -111 cycles, and ``make test-revb-tb-trace``
refused the changed window.

Not run
-------

The testbench change is in ``eco/revision_b_tb.patch`` alone, so revision A's
bench did not change, and revision A's checks (its design and bench sign-off,
``make bench-four-state``, ``make check-golden-trace`` and ``make
test-check-golden-trace``) were not run. The whole sign-off of either top,
coverage, gate-level simulation, ``make revb-tb-refuse-a`` and CI were not
run. The final form of the case ran in Verilator on the real RTL only inside
sign-off's bench. The hand-made Verilator build of the real RTL ran the first
form, and passed.
