Tests for the mutants that survived signoff-make-4
==================================================

Sign-off's mutant check left nine distinct survivors over the four levels in
``signoff-make-4`` and in ``revb-signoff-1`` (``runs/signoff-make-4.rst``).
Each was made by hand in a scratch copy of the RTL outside the repository,
in the named instance only, and the bench's runs were repeated in the
simulator without the checkers that ``tb/bench.mk`` binds, as sign-off runs
them. Four now have a test that fails on the hand-made mutant and passes
on the RTL of both revisions (commit ``2c9343d``). Four were judged
unreachable at the ports and one is left unanswered; no test was written
for those five. Sign-off's mutant check on the new testbench
(``signoff-make-5``) caught three of the four; the key-compare mutant
survived, because the hand-made copy stuck bit 14 for every pointer of the
loop and sign-off's mutant sticks it for one pointer only (see
``runs/signoff-make-5.rst``).

Tests added
-----------

==================================================== ============ ==========================================================
Survivor                                             Run          Test
==================================================== ============ ==========================================================
``ixc_step`` child insert, ``~flush_start`` stuck    flush        Eight walks of slice 0 share one root read whose beat is
at 0 (slices A and B, control)                                    released as the flush write's address phase is driven, so
                                                                  the flush's first cycle falls among their leaf steps' S2
                                                                  in both revisions; every key is then probed with inserts
                                                                  off and must resume at level 0 with the hit counter
                                                                  unchanged
``ixc_key_compare`` ``ready_entries`` bit 14 stuck   placement    Each leaf kept in miss entries 1 to 15 becomes the root of
at 0 (slice 2, both tops)                                         region 9 in turn and its key is probed in every placed
                                                                  slice: the walk must take the leaf from the entry, answer
                                                                  found at resume level 0, and issue no read
``ixc_ctx_state`` ``wake_error`` entry compare       merge        In every slice one walk waits on a root whose read fails
stuck at 1 (slice 6, top B, control)                              while the other 23 contexts wait on a second root; no
                                                                  walk but the first may answer error, and the second root
                                                                  is read once a slice
``ixc_pick`` ``older[272]`` (``older[11][8]``)       full         24 walks on one lane fill slice 5's contexts in order;
stuck at 0 (slice 5, top B)                                       context 8 alone waits on a failing root whose beat comes
                                                                  three cycles after the shared one, so it is woken behind
                                                                  contexts 9 and up
==================================================== ============ ==========================================================

The first error line of each run on its mutant, as printed:

.. code-block:: text

   flush, A:     BENCH ERROR at 10493.951 ns (cycle 9445): lane 5 tag 911 key ad210bff region 8 slice 0 accepted at cycle 9432: resume level 1, expected exactly 0
   flush, B:     BENCH ERROR at 9925.119 ns (cycle 8933): lane 7 ... region 8 slice 0 ...: resume level 1, expected exactly 0
   placement, A: BENCH ERROR at 50889.911 ns (cycle 45805): lane 2 tag 680 key 7093bf4e region 9 slice 2 ...: seen absent 00000000 resume 0, expected one of [found 7bc0b2c7, resume levels 00000001]
   merge, B:     BENCH ERROR at 2582.520 ns (cycle 2324): lane 6 tag 1103 key b775a3a7 region 21 slice 6 ...: seen error 00000000 resume 0, expected one of [absent 00000000, resume levels 00000001]
   full, B:      BENCH ERROR at 6262.152 ns (cycle 5636): lane 0: response for tag 581, which has no outstanding request

The placement mutant fails revision B's bench too (38890.000 ns), and the
merge and full mutants fail when made in revision A as well.

Not answered
------------

* ``ixc_fill`` ``fill_valid`` stuck at 1 in the line's load term (slice A).
  The line is read only by a fill step's S2 and its slot write, both while
  ``held`` is 1, when the load term is ``release_fill`` with or without the
  mutant; every fill loads the line in both, because ``~held |
  release_fill`` holds at each fill (the assertion
  ``fill_into_free_register``). Judged equivalent.
* ``ixc_fill`` ``land`` stuck at 1 in the ``entry`` and ``slot`` registers
  (slice B). They are read only under ``s2_fill`` or ``s2_write``, which are
  registered from ``fill_valid & ~fill_err``, and the miss queue asserts
  that every fill names a pending entry (``fill_for_pending_entry``), so
  ``land`` was 1 in the cycle before each read. Judged equivalent.
* ``scan_en`` stuck at 1 at the fill line's clock gate (slice B). In
  revision B the line is read only in the cycle after a fill, and an open
  gate loads the same beat at that edge. Judged equivalent.
* ``ixc_ahb_if`` ``power_rst_n`` stuck at 1 for ``cmd_valid`` (both tops).
  ``cmd_valid`` is still cleared by the core-edge reset, so the mutant
  differs only at the first edge of a power-up reset, and only when a
  command starts at that edge. The core side is then already in reset, so
  the only effect is that the staging register loads the cut write's
  POLICY_LO, and the interface leaves the staging register undefined after
  power-up. No test was written: one would test beyond the interface.

For the three slice cases, all twelve runs on the mutated RTL (every slice
mutated) gave port traces (``+trace_print``) equal byte for byte to the
unmutated RTL's in both revisions; the same comparison did show the flush
mutant. This supports, and does not prove, the equivalence.

Runs after the change
---------------------

``make bench-four-state`` (12 runs, revision A), ``make revb-bench`` (12
runs on revision B's RTL with the unpatched testbench), ``make
revb-tb-runs`` (19 runs with revision B's testbench patch) and ``make
check-golden-trace`` (5,237 clk and 1,454 hclk cycles match) passed on
commit ``7dd67d0``. The twelve runs of revision A took 11.3 s of simulation
together in Verilator, against about 10 s before; the new cases add 0.71 us
to the flush run, 0.27 us to full, 0.67 us to merge and 2.35 us to
placement, and the other runs end at the same times as before.


Weaknesses found on the way
---------------------------

* The AXI slave model cleared its revision B option in its own initial
  block, after the testbench had set it, in the four-state simulator, so
  revision B's full run failed there with the unpatched testbench (which
  revision B's slice sign-off uses); it passed in Verilator only through the
  order of its initial blocks. The model now reads the plusarg itself
  (commit ``7dd67d0``), and ``make revb-bench`` passes all 12 runs.
* The regions run with ``+trace_print`` failed on the unchanged testbench
  and RTL (``lane 2 ... key b80111a4 region 8 slice 4: resume level 0,
  expected exactly 1``): the run depends on the order of processes. Not
  mended.
* The flush case depends on a measured 6 to 7 cycles from the AHB write to
  the flush's first cycle; a change of that path's timing would leave the
  case unreached without a failure.
* The scoreboard's flush window lets walks in flight at a flush still
  insert, which the interface forbids; only exact-resume checks catch that
  kind of fault.
* The new pick case covers context 8 against contexts 9 and up in slice 5
  only, and the placement case never uses miss entry 0.
* The placement case reaches each kept entry through one pointer position
  only, so the drawn key-compare mutant, on another pointer, survives.

A case for the key-compare mutant on one pointer
------------------------------------------------

Commit ``c9b1105`` adds a step to the placement run. The leaves kept in the
miss entries are sorted, and a window of eight of them is slid over the
pointers of a new inner node, one node for each window position, so that
each kept leaf sits under every pointer position 0 to 7 in turn. Region 9
is rooted at each node with inserts off, and the key of each leaf under a
pointer is probed in every placed slice. Every probe must answer found at
resume level 0, and the only read allowed is the new root's, from the entry
that the reference model predicts. The step adds about 5.6 us of simulated
time to each pass of the run, which now ends at 71.1 us in revision A and
58.3 us in revision B in the four-state simulator (watchdog 80 us).

The bit was stuck by hand for one pointer ``j`` at a time, in
``u_slice_2``'s compare only, in both revisions, and the placement run
failed on each, on the same probe:

.. code-block:: text

   j = 7, A: BENCH ERROR at 60296.748 ns (cycle 54272): lane 2 tag 885 key 7534cd0e region 9 slice 2 ...: seen absent 00000000 resume 0, expected one of [found 14bf07a0, resume levels 00000001]
   j = 7, B: BENCH ERROR at 47812.441 ns (cycle 43035): lane 2 tag 885 key 7534cd0e region 9 slice 2 ...

Pointers 1 to 6 failed in the new step too, and pointer 0, which a fetch
step selects, already in the earlier case. ``make bench-four-state``
(12 runs), ``make revb-tb-runs`` (19 runs) and ``make check-golden-trace``
passed with the new step; ``make revb-bench`` was not run again. The
window's failure message counts positions in the sorted list of kept
leaves, not leaf numbers, and pointers outside the window hold random data
that is never selected. Sign-off's mutant check of both tops on this
testbench is given in ``runs/signoff-make-5.rst``.

