Homam-IXC design review
=======================

Before any design work the plan was reviewed by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it, recomputed its budgets and reported each fault that they
could show with its failing case. The plan was then fixed as the table says.

The last column names the testbench run (``+test=NAME``) or the flow run that
covers the case. Where that run is not written yet it says *planned*, with the
case that the run must show.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-01
     - The miss queue is read in S2 and written in S3. A walk finds line X
       pending in S2, the fill for X lands, and the walk joins the entry in
       S3. Nothing wakes it, and the walk is lost. Two walks one cycle apart
       under one uncached node also allocate two entries for one line.
     - High
     - S3's allocation or merge is forwarded into the miss check of the step
       in S2, and S3 reads the entry's state again.
     - Step-pipeline model, pipeline_a and pipeline_b (fault 13 removes
       the S3 re-read and is caught); +test=merge, two lanes under one
       uncached node 0 to 7 cycles apart, with the response watchdog
   * - DR-02
     - A victim slot is overwritten while a probe past P2 or a ready context
       still names it, so that walk's next step reads the wrong node. The old
       tag also stays valid for the whole DRAM latency.
     - High
     - The victim is chosen when the miss is allocated, and its tag is
       invalidated then. A slot is written only when no probe past P2, no
       ready context and no other live entry names it.
     - Step-pipeline model (slot ownership invariant); +test=sets,
       replacements with hits between them. The bench did not provoke a
       victim named by P3 or a ready context (a listed weakness)
   * - DR-03
     - The tag macros have no write mask. Writing one way's tag in the step
       overwrites the other three ways of the range-key row and of the shared
       tag-state words.
     - High
     - Every tag write is a read-modify-write of the whole set, done ahead of
       probes, with probes to that set held until it is written. Both
       accesses count in the throughput budget.
     - +test=sets, four ways of one set filled back to back with probes
       between the inserts
   * - DR-04
     - With insert[*L*] and bypass[*L*] both clear, misses merge but the line
       is never written, so the merged walks read a slot that holds another
       node. An AXI error fill at an inserted level fails the same way, or
       leaves a bad line in the cache.
     - High
     - Walks merge only into an entry whose line will be inserted. An error
       response inserts and keeps nothing, and every waiting walk answers with
       status *error*.
     - +test=regions, both masks clear at one level with two probes on
       one node; +test=merge, three waiters on a failed line for each
       error kind
   * - DR-05
     - In a hash region a later node of a chain does not hold every key of its
       bucket. With the chain head and the second node both cached, a probe
       for a key in the head resumes at the deeper node and answers *absent*.
     - High
     - A hash probe does not resume past the chain head. SR-03 gives the rule
       as the specification now states it.
     - +test=regions, two-node hash chain with probes to keys in both
       nodes
   * - DR-06
     - Revision A deadlocks. With all 16 entries pending, older contexts whose
       child line matches no entry end *ready again* and are picked for ever.
       The fill's younger first waiter never runs, the fill register is never
       released, and the AXI port stops for four slices. A full response
       queue does the same.
     - High
     - S2 gets a fourth outcome, *wait for a resource*. Such a context is not
       ready, and is woken when an entry or a response slot frees. If all
       four ways of a set are reserved, the miss is not inserted.
     - Step-pipeline model at three contexts and one entry; +test=full,
       fills withheld until 16 reads are outstanding, with the watchdog
   * - DR-07
     - Revision B as first planned picks the first waiter after the fill
       lands, so the register is read a cycle later and a slice takes a fill
       only every other cycle. Back-to-back beats to one slice still drop
       ``rready``.
     - High
     - Revision B's pick reads the fill port (``fill_valid`` and ``fill_id``,
       registered beside the slice), so the first waiter is picked in the
       cycle in which ``fill_valid`` reaches the slice and reads the fill
       register in the next. Revision A already keeps each entry's
       first waiter in flops, so revision B adds only the priority.
     - Step-pipeline model, pipeline_b with consecutive fills to one
       slice; +test=full shows rready falling in revision A. The
       revision B run (+revision_b) waits for the ECO
   * - DR-08
     - A core reset alone. A read issued before the reset returns after it
       with the ARID of a new miss and is taken as that miss's fill, or finds
       no waiter and holds the fill register for ever. The reset also drops
       ``arvalid`` before ``arready``.
     - High
     - ARID carries an epoch bit that toggles at each core reset, and read
       data of the old epoch is accepted and dropped. An AR that is offered
       when the reset arrives stays valid until it is accepted, and the
       specification settles power-up.
     - Message model, protocol_resets (two core resets, AR and R
       registers); +test=core_reset, read data delayed past the reset,
       AR held over it, two resets during one read
   * - DR-09
     - A tag flush leaves the filled lines kept in the miss queue, and a fill
       requested before the flush is inserted after it. Walks after the flush
       then read old nodes.
     - Medium
     - The flush frees the kept lines, marks pending entries as not to be
       inserted, and reports done only after that.
     - Message model, protocol_flush; +test=flush, nodes changed in
       memory between the old and new walks
   * - DR-10
     - Pick-loop timing. Chained from the SS library with 5% OCV and the
       macro's 10% derate, the compare half as first sketched takes about
       1,510 ps in RVT and 1,190 ps in LVT, against about 1,080 ps usable.
     - High
     - The eight pointers are matched against the miss queue in parallel with
       the key compare. The loop is built in LVT with SLVT on its worst stages
       within the 25% share, and the context and node macros are placed
       against the compare unit. Useful skew on the macro clocks is the next
       remedy.
     - Slice placement at SS with 5% OCV: compare half +99.6 ps, pick
       half +143.9 ps (runs/slice-contexts-24.rst)
   * - DR-11
     - Top wiring. The horizontal runs to the east column and AXI 1's fill bus
       to a west slot needed about 1,256 wires through 40 um of windows, 86
       to 115% of the M4 and M6 tracks there.
     - Medium
     - AXI 1 serves the east column and the slot just below the hub. Its port
       registers sit in a strip about 36 um tall under the notch, and the box
       grows to about 450 x 700 um.
     - Global route of the top with the slice abstract
       (runs/homam_ixc_place_1.rst): no overflow in the strip, hub or
       channels
   * - DR-12
     - Steps and range hits were counted at the top, where no slice port shows
       them, so the throughput could not be measured.
     - Medium
     - The counters are in each slice and are read through ``cfg_rdata``.
     - +test=workload reads the steps counters over AHB and compares
       them with the bench's own count
   * - DR-13
     - The response carried a 2-bit resume level, while the masks allow eight
       levels.
     - Medium
     - The response holds walk tag (11 bits), status (2), resume level (3)
       and result (32).
     - +test=regions, six-level tree
   * - DR-14
     - Not a fault of the plan. Random keys through one register per lane
       reach only about 5 probes per cycle, so no run could show 7,200
       million steps per second.
     - None
     - The sustained workload is defined with conflict-free steering and leaf
       hits after a warm-up.
     - +test=workload, FIGURE msteps_per_s
   * - DR-15
     - Not a fault of the plan. The set index came from key[31:26], so every
       key of a region below 2\ :sup:`26` fell into one set.
     - None
     - The policy holds a 3-bit set-index offset in place of the depth, which
       the leaf flag makes unnecessary.
     - +test=regions and +test=random, regions at several offsets
   * - ID
     - Failing case
     - Severity
     - Resolution in the specification
     - Test or run
   * - SR-01
     - Revision B takes a fill every cycle, and each inserted fill needs the
       node port for its slot and the tag port for a read-modify-write. With
       one insert in flight per slice, fills to one slice in consecutive
       cycles would hold the fill register again, and a slot write would meet
       an ordinary pick on the node port.
     - High
     - Tag writes wait in their miss entry (the *tag write* state) and are
       done one at a time ahead of probes, so the fill register is free at
       once. The slot write takes the node port in the first waiter's S2,
       ahead of ordinary picks.
     - Step-pipeline model, pipeline_b with fills in consecutive cycles
       at inserted levels. The revision B bench run waits for the ECO
   * - SR-02
     - The range of a first or last child. The parent's separators bound such
       a child on one side only. Taking 0 or 2\ :sup:`32` - 1 for the open
       side gives a tag that covers keys of another subtree, and a later probe
       resumes in the wrong node.
     - High
     - The walk's own compare value bounds the open side, so every range lies
       inside the node's true range.
     - +test=regions, range edges at separators and walks through first
       and last children
   * - SR-03
     - A hash probe past the chain head. With the head evicted and the chain's
       second node cached, the shallowest covering node is the second node,
       and a probe for a key in the head answers *absent*.
     - High
     - Tags carry a chain-head flag. In a hash region only chain heads and
       directory nodes are resume points, and the deepest of them is taken.
     - +test=regions, a two-node chain with only the second node cached
   * - SR-04
     - Merged waiters of an entry that is not inserted. A flush clears an
       entry's insert flag after walks have merged into it. If the slot were
       then left unwritten, the merged walks would read a slot that holds
       another node.
     - High
     - The first waiter still writes the slot after a flush, and the tag is
       written invalid. Only an entry with a reserved slot can be merged into.
       The forward of S3's allocation into S2 still lacks that condition
       (R2-01).
     - Message model, protocol_flush; +test=flush, a read in flight
       across a flush
   * - SR-05
     - Two core resets during one read. The epoch bit toggles twice and comes
       back to its old value, so the data of a read issued before the first
       reset matches a new miss of the same entry.
     - High
     - The count of outstanding reads survives a core reset, and no new AR is
       issued until the reads issued before the last core reset have drained.
       An AR held in the AR register across the resets is not yet counted
       (R2-04).
     - Message model, protocol_resets; +test=core_reset, two resets
       during one outstanding read
   * - SR-06
     - The tag read needs the region's offset and kind for the set index, and
       both are in the policy macro, read in the same cycle. Reading the
       policy first adds a cycle, and a hit takes 11 cycles.
     - High
     - Each region's offset and kind, and whether its policy has been
       written, are kept in flops, so the policy and tag reads run in
       parallel and a hit stays at 10 cycles.
     - +test=workload, FIGURE hit_latency_cycles
   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R2-01
     - S3's allocation is forwarded into S2's miss check even when the new
       entry gets no slot. Four lanes send one key in consecutive cycles. The
       first step allocates an entry while a later probe reads the set in P2,
       so the entry gets no slot. The step one cycle behind merges into it,
       and after the fill it reads the slot left from the entry's previous
       use and walks an unrelated node.
     - High
     - The victim way is chosen in the allocating step's S2 and
       registered, so S3 knows whether its allocation has a slot, and
       only an allocation with a slot is forwarded into S2's match.
     - Step-pipeline model, pipeline_a_entries; +test=merge, eight lanes
       on one leaf
   * - R2-02
     - A victim chosen in S3 can take the slot of a kept entry that the step
       in S2 matches in the same cycle. That walk becomes ready on the slot,
       waits behind older contexts, and then reads the line that the next
       fill wrote there.
     - High
     - S2 does not match a kept entry that S3 reuses, or whose slot S3
       takes as its victim, in the same cycle. S3's allocation depends
       only on registers, so the suppression stays off the compare
       half's critical path.
     - Step-pipeline model, fault 9 removes the rule and is caught
   * - R2-03
     - A walk accepted before a flush can still insert a node afterwards,
       with a range taken from a parent read before the flush. After software
       rebuilds an index and flushes, a probe accepted after the flush resumes
       at that stale range and answers *absent*.
     - High
     - A flush marks every context in use as one that inserts nothing,
       by a flop per context cleared at its next allocation. The
       interface states that such walks insert nothing after the flush.
     - +test=flush, flushes in traffic. A walk in the P3 buffer at the
       flush is not provoked on purpose
   * - R2-04
     - The drain does not count an AR held in the AR register across a core
       reset. Two core resets with ``arready`` low bring the epoch back, the
       held AR is accepted uncounted, and its data becomes the fill of a new
       read of the same entry. A miss taken between the top's reset and the
       slice's retimed reset does the same after one reset.
     - Medium
     - The count of outstanding reads includes a request held in the AR
       register, the epoch is fixed when a request enters that register,
       and no request is taken while the core domain is in reset.
     - Message model, protocol_resets with the AR register held;
       +test=core_reset, AR held over the reset
   * - R2-05
     - Counter reads take the policy port from the probe path. The sustained
       workload reads the counters at the ends of its window, each read holds
       one lane back a cycle, and the ring steering then loses steps. The
       throughput target leaves about 1 step in 10,000.
     - Medium
     - Only policy accesses take the policy port. Counters and status
       are read from flops. The counters run from reset, and the
       throughput window is the difference of two reads of the step
       counters with the testbench's own accept times. The counter
       enable, clear and cycle counter of the first fix were not built;
       the interface page was corrected to the RTL after the
       register-map run found the difference (RV-15).
     - +test=workload, FIGURE msteps_per_s; make bench-register-map
   * - R2-06
     - One slice port register with a registered ``probe_ready`` either
       accepts every other cycle, 3,600 million steps per second on the
       sustained workload, or, with ready raised a cycle ahead, loses a probe
       when a configuration access or a tag write takes the macro ports.
     - Medium
     - The slice port is a two-entry buffer whose first entry is the
       port register, with a registered ``probe_ready``.
     - +test=workload, sustained window, and the hit latency
   * - R2-07
     - The reset synchronizers end the reset inside two edges after the pin.
       An AHB transfer in the first cycle after ``hresetn`` rises is missed
       and answered OKAY, and the lanes do not accept in the first cycle after
       ``rst_n`` rises, as the interface states.
     - Medium
     - The interface defines the end of each reset as the synchronizer's
       second edge, and gives the first cycle in which the AHB port and
       the lanes take a transfer.
     - +test=core_reset and +test=ahb_reset, an access in the first
       cycle after each reset
   * - R2-08
     - An AHB transfer that crosses a core reset can return cleared data with
       OKAY. A core reset of the shortest allowed length can be missed on the
       ``hclk`` side, and a transfer made during it then completes after the
       reset with OKAY.
     - Medium
     - The ``clk`` end of the handshake is reset only by a power-up
       reset. It answers a request that arrives during a core reset, or
       whose access a core reset cuts, with an error flag, and the AHB
       side gives an ERROR response.
     - +test=core_reset, AHB ERROR during the reset
   * - R2-09
     - A policy write that changes a region's root or kind leaves the region's
       old tags valid, so a probe accepted after the write resumes in the old
       index.
     - Medium
     - The interface states that software must flush after changing a
       region's root or kind, or index nodes in memory.
     - Not tested: the rule is on software
   * - R2-10
     - A tag read-modify-write that spans the flush's zeroing of its set
       writes the other ways back as valid, so nodes from before the flush
       stay visible.
     - Low
     - A read-modify-write uses the tag port in two consecutive cycles
       with nothing between them, the sweep waits for one that has done
       its read, and read-modify-writes that start after the flush only
       invalidate.
     - Not provoked on purpose; +test=flush and +test=random flush with
       inserts in flight
   * - R2-11
     - Both resets together in mid-traffic clear the AR register and the count
       of outstanding reads. ``arvalid`` falls before ``arready``, and an old
       read's data becomes the fill of a new read with the same ID. The
       condition "both resets asserted" also crosses from ``hclk`` to ``clk``
       without a synchronizer.
     - Low
     - The interface allows both resets together only while no AXI read
       is outstanding (a power-up reset). ``hresetn`` reaches ``clk``
       through a synchronizer for the power-up condition.
     - Not tested: the rule is on the system's reset controller
   * - R2-12
     - The slice port rule names ``probe_ready`` as unregistered, although
       the table calls it registered, and names the input ``resp_ready`` as an
       output. In revision A ``fill_ready`` must fall in the cycle in which
       ``fill_valid`` is seen, so it passes through the slice without a
       register, and revision B's pick reads ``fill_valid`` and ``fill_id``
       before any register. These paths have no budget, and the ECO inherits
       them.
     - Low
     - The specification now lists ``fill_ready`` as the only output not
       driven from a register, and ``resp_ready`` and ``miss_ready`` as
       the inputs that are not captured. Their budgets are in the
       integration notes and the slice's constraints.
     - Top placement with the slice's timing view
       (runs/homam_ixc_place_2.rst)
   * - R2-13
     - S2's checks for a free miss entry and a free response slot do not count
       what S3 takes in the same cycle. With one free entry, two steps both
       count it, and the second finds none in S3, where no action is defined.
     - Low
     - S2's counts of free entries and response slots subtract what S3
       takes in the same cycle.
     - Step-pipeline model, fault 6 (response queue overflow) is caught
   * - R2-14
     - In a hash region the upper 16 bits of the compare value are zero, so
       offsets 0 to 2 put the whole region in one set, and offset 3 in four.
     - Low
     - The interface states that a hash region should use an offset of 4
       to 7.
     - Not tested: the rule is on software

Review of the first layouts
---------------------------

The first whole sign-off run of the top (``homam_ixc_signoff_1``) was reviewed
against the requirements and the records in runs/. Each finding below gives
the failing case as the run showed it, and the run or test that covers the
fix.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - RV-1
     - The top's registers arrive 632 to 798 ps after the clock pin (skew
       166.5 ps), the slice pins lead them by 285 to 302 ps against 240,
       port registers lie up to 92.9 ps off the mean, and the flat skew is
       219.6 ps. A delayed root makes every branch long, and OCV charges
       each branch.
     - High
     - A placed trunk from the clock pin to a node beside each slice pin,
       each slice and each cluster of top registers on its own tap,
       balanced by delay chains; the expected insertion and skew are
       derived in the specification's clocking section.
     - runs/homam_ixc_clock-1.rst, runs/homam_ixc_clock-2.rst,
       runs/homam_ixc_signoff_2.rst: sign-off's clocks item and ``make
       check-clock-top`` pass (skew 49.8 ps, slice pins 244 to 258 ps
       ahead), but the flat skew read 75.8 ps at SS and 82.8 ps at FF
       against 75. runs/homam_ixc_clock-3.rst: a trim stage on the routed
       top gives ten clock buffers of the two late clusters the SLVT
       threshold (no cell or wire moves); flat skew 66.7 ps at SS and 71.2
       ps at FF, the top's own skew 44.2 ps; the whole runs and checks of
       ``make signoff`` on that layout are in runs/signoff-make-1.rst
   * - RV-2
     - Setup -104.2 ps at SS: the east column's ``probe_ready`` and
       ``resp_valid`` travel about 600 um to clock-gate enables in the hub.
     - High
     - Each clock gate is placed in the box of its registers. The skid
       registers' gates load on every transfer in, so their enables no
       longer wait on ``out_ready`` (ports unchanged, workload trace
       matches).
     - runs/homam_ixc_clock-1.rst, runs/homam_ixc_signoff_2.rst (setup
       +11.8 ps); ``make check-golden-trace``; sign-off's bench
   * - RV-3
     - Hold -92.1 ps in shift at FF on chain links from ``hclk`` registers
       into ``clk`` registers.
     - High
     - A lockup latch (DLLx1, ``scan_lockup_*``) is inserted by the
       stitching wherever a chain changes clock; the ``hclk`` tree stays
       as short as its own domain needs.
     - runs/top-reset-scan-1.rst; sign-off's slack in shift mode;
       ``make scan-shift-top``
   * - RV-4
     - The reset synchronizers sampled the pin as data, so after power-up
       with the pin low the top and the slices ran two or three cycles from
       an arbitrary state: ``axi*_arvalid`` and ``lane_rsp_valid`` high
       in reset, and gate-level simulation stopped at 1 ns from all ones.
     - High
     - Synchronizers and the slices' retiming registers of DFFASRHQNx1
       cells that assert at once and release on the second edge, held
       released by ``test_mode`` and off the chains; the AHB port's
       address flag is cleared by the pin through the same kind of cell.
     - runs/top-reset-scan-1.rst, runs/top-reset-2.rst; ``make
       bench-power-up`` (random start states); sign-off's gatesim
   * - RV-5
     - Sign-off's equiv and rtl checks failed on the slices' ``scan_in[0]``,
       which the stitching rewired.
     - Medium
     - Each chain enters its slice straight from ``scan_in[i]`` as the RTL
       connects it, and the top's flops follow the slice's last chain, so
       stitching rewires ``scan_out`` alone.
     - runs/top-reset-scan-1.rst; sign-off's equiv and rtl
   * - RV-6
     - Static drop 5.58% (VDD) and 5.30% (VSS) at the top against 2%: the
       slices' current reached their M6 pins through the top's M7 straps
       alone.
     - High
     - An M8 and M9 mesh at the densest pitch the rules allow, M7 pairs
       at 21.6 um with one pair on the middle of each slice column, and
       each bump fed over its pad; the pitch and width are derived in the
       specification's power section.
     - runs/homam_ixc_pdn-1.rst; sign-off's ir in
       runs/homam_ixc_signoff_2.rst (1.51%)
   * - RV-7
     - Slew over 250 ps on 62 pins, worst 857 ps on the scan enable.
     - Medium
     - The scan enable's buffers are rebuilt by tiles of the die by
       script and repaired with the case analysis lifted.
     - runs/homam_ixc_clock-1.rst; sign-off's electrical
   * - RV-8
     - ``+test=full`` failed in the four-state simulator and passed in
       Verilator.
     - Low
     - Not a race: the two simulators draw different random stimulus from
       one seed, and the run assumed 32 contexts. It now inserts no level
       below the root while fills are withheld, so no walk merges and all
       16 entries fill for any seed.
     - runs/bench-3.rst; ``+test=full`` on 10 seeds in both simulators
   * - RV-9
     - Placement predicted +181.5 ps where sign-off found -104.2 ps.
     - Medium
     - Placement and repair use the resistance and capacitance measured on
       the extracted long nets, and clock gates are timed early before the
       tree. A report-only stage (``make estimate-top``) times the placed
       top with the specification's planned clock and an estimate of hold
       padding. On the 40 worst sign-off endpoints the difference is mostly
       hold buffers (207 ps on average at SS, up to 395 ps on lane input
       paths) and the clock (86 ps). The planned clock predicts its part
       within about 30 ps; the hold padding on port paths is not predicted.
       The estimate's worst slack is +17.8 ps against sign-off's +11.0 ps,
       but on another endpoint, and only 1 of the 40 endpoints is within
       20 ps. After three attempts this stays open, limited by the hold
       padding of the input ports: their minimum input delay is 0 at the
       registers' mean clock arrival (about 640 ps at SS), and the timer
       shares no clock path between the reference register and the capture
       register, so each side takes the full 5% OCV. After the hold trim of
       AF-4 (placement unchanged, run signoff-make-2) the estimate's worst
       slack is +17.8 ps against sign-off's +15.0 ps, sign-off's worst
       endpoint is estimated 7.5 ps high, and 153 of sign-off's 200 worst
       endpoints are within 20 ps (14 before), but only 5 of the worst 40:
       lane paths that keep shared port padding miss by 130 to 200 ps.
       With the routing stage reading its constraints on the extracted
       wires (AF-6; placement unchanged, run signoff-make-3) the estimate's
       worst slack is +17.8 ps against sign-off's +19.4 ps, sign-off's
       worst endpoint is estimated 3.1 ps high, 163 of the 200 worst are
       within 20 ps and 9 of the worst 40: 37 of those 40 are response
       crossbar paths of lanes 1 and 3, estimated 7 to 38 ps high, and one
       lane request path keeps a 108 ps miss. Stays open.
     - runs/homam_ixc_clock-2.rst; runs/homam_ixc_estimate-1.rst;
       runs/homam_ixc_hold-trim-1.rst;
       runs/homam_ixc_route-constraints-1.rst (open)
   * - RV-10
     - Coverage was not collected in CI although the RTL is frozen.
     - Low
     - CI's function steps run ``coverage`` at both levels.
     - .ci/run; runs/bench-3.rst
   * - RV-11
     - 22,778 cells of the top's own logic at synthesis became 59,080
       placed, without a breakdown.
     - Low
     - The route record gives the breakdown by kind. Most hold buffers pad
       input ports whose minimum delay is zero at the registers' mean.
     - runs/homam_ixc_clock-1.rst
   * - RV-12
     - The slice's skew over every clock pin was 54.4 ps against 50, at
       node macro 0, fed from a net 94 um away.
     - Medium
     - A memory more than 30 um from every ungated leaf is driven by a
       BUFx12 beside that leaf.
     - runs/slice-signoff-3.rst; ``make check-clock-slice``
   * - RV-13
     - Sign-off's placement check stops with a vector range error on the
       L-shaped die.
     - Low
     - Kept as a tool row with its cause: a band of 385 row heights with
       no row at all, which the check indexes by height in a table sized
       by row count. ``make check-taps`` (every cell placed on a row, a tap
       within 30 um of each well, short rows included) and the flow's
       legality check stand in.
     - ``make check-taps``; ``make test-checks``
   * - RV-14
     - The top's scan shift check compared with a record that left out the
       slices' stages.
     - Low
     - The record counts every stage, slices and lockup latches included,
       and the check refuses a record with the wrong count.
     - ``make scan-shift-top``; ``make test-checks``
   * - RV-15
     - The register-map and power-up runs, written from the interface
       page, found that the page differed from the RTL: the lanes become
       ready one edge later, and the control register and counters had an
       enable, a clear and a cycle counter that were never built.
     - Medium
     - The interface page was corrected to the RTL, whose timing the
       frozen trace holds; nothing the requirements ask for was dropped.
     - ``make bench-register-map``, ``make bench-power-up``;
       runs/top-reset-2.rst, runs/bench-4.rst

Review of revision B
--------------------

Before the ECO was applied, the requirements, the specification's revision B
section and the RTL patch alone were given to a reviewer who had no part in
them. The reviewer worked the cases below through the patch cycle by cycle.
Fills in consecutive cycles, a fill with merged waiters, a flush during a
fill, a core reset with reads outstanding, all contexts waiting, and a fill
beside an older ready context showed no fault of the patch itself.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - RB-1
     - A ready walk R names kept slot s. A later miss takes s as its
       victim, its fill lands before R is picked, and the fill pick writes s
       ahead of R's read, so R walks on the wrong node. The section named no
       rule that prevents it, since revision A relied on the age order.
     - High (as read from the section)
     - No change to the RTL: the miss queue never chooses a way whose slot
       a ready context, the P3 buffer or a live entry names. The revision B
       section now states that rule and why revision B depends on it.
     - DR-02's tests of the victim rule; revb_reuse (a new miss taking a
       kept line's slot); a revision B case with a reader behind many older
       ready contexts at the shortest fill latency was not written
   * - RB-2
     - Two R beats for one slice in one cycle, one from each AXI port,
       would leave one beat waiting with ``rready`` low.
     - Medium
     - The section states that each slice is served by one AXI port, so the
       case cannot occur.
     - Every revision B run checks ``rready`` at every cycle
   * - RB-3
     - The pick paths that revision B lengthens lost 53.5 ps at synthesis,
       and no routed slack was shown for them.
     - Medium
     - The ECO's record gives the routed slack of the pick loop in both
       revisions and repairs the changed region.
     - runs/slice-eco-b-2.rst; sign-off of ``ixc_slice_b``
   * - RB-4
     - A stale beat after a core reset takes the fill pick for a free entry
       and hangs a context, where revision A ignores it.
     - Low
     - The section states the top's rule that drops every beat of a read
       issued before a core reset (epoch and drain count, which a core reset
       alone does not clear).
     - revb_events, core reset during fills at 7 offsets
   * - RB-5
     - ``fill_ready`` rises in the second cycle after the reset, not the
       first as the section said.
     - Low
     - The section states the cycle exactly.
     - revb_events (``rready`` checked from its first rise)
   * - RB-6
     - The six flops that revision B removes sit on scan chains.
     - Low
     - The ECO closes each gap, and the chain records count the shorter
       chains.
     - ``make scan-shift-slice`` on revision B's netlist
   * - RB-7
     - The case "all 24 contexts with reads outstanding" cannot be applied:
       the slice has 16 miss entries.
     - Low
     - The case states 16 reads outstanding and 8 contexts waiting for an
       entry.
     - revb_misses

Mutants that no port can see
----------------------------

The sign-off mutant check leaves one mutant of revision A's slice and two of
revision B's that the testbench cannot catch, because no port of the slice or of the top shows its effect. They
are listed here with the reason, read from the RTL, so that they are not taken
for missing tests.

``rtl/slice/ixc_fill.sv``, line 62: ``fill_valid`` stuck at 1 in the fill
register's load enable ``fill_valid & (~held | release_fill)``, so the
register loads ``fill_data`` in every cycle in which it is not held, with or
without a fill.

The register is read in one cycle only, the S2 cycle of the first waiter's
fill step, in which ``release_fill`` is high. There ``ixc_step`` takes it as
the node (``node = s2_fill ? fill_line : node_rdata``) and as the node store's
write data (``node_write`` is ``s2_write``, which only a fill step with a slot
sets), and the miss queue takes its bit 0 as the entry's kind. A context gets
the fill register as its source only by ``wake_fill``, which follows its
entry's landing (``land & ~land_err``), so every read is preceded by a landing.
In the landing cycle ``fill_valid`` is high and both versions load the landed
line. At the end of that cycle ``held`` is set, and it stays set until the end
of the release cycle (``held_next = (land & ~land_err) | (held & ~release_fill)``).
From the cycle after the landing to the cycle before the release, ``held`` is
1 and ``release_fill`` is 0, so both versions keep the register. In the release
cycle the read sees the line loaded at the landing, and a load at the end of
that cycle comes too late to change it.

Outside that window the mutant loads whatever the fill bus carries, and the
next landing overwrites it before the next read. A second landing cannot fall
inside the window, because the top sends a fill only while ``fill_ready`` is
high (``~fill_valid & free_next``, with ``free_next`` low while the register is
held). A fill that arrived there anyway would load nothing in either version,
because ``~held | release_fill`` is low. An error fill sets no ``held`` and
wakes its waiters with the error source, which does not read the register. The
entry, slot flag and slot beside the line are loaded on ``land`` and do not
depend on the load enable. The mutant therefore changes only the register's
contents in cycles in which nothing reads them, and the clock gate's activity.
The sign-off check does not prove it equivalent, so it is counted as a
survivor. A scratch copy of the RTL with this change passes
``+test=placement`` in the simulator, as expected.

Revision B's slice (run ``slice-eco-b-4``) leaves two mutants of its fill
register outside the control logic:

- ``rtl/common/ixc_icg.sv``, line 10: the scan enable of the line's clock
  gate (``u_fill.u_line_gate``) stuck at 1, so the line register loads
  ``fill_data`` in every cycle.
- ``rtl/slice/ixc_fill.sv``, line 62: ``land`` stuck at 1, so the entry, slot
  flag and slot beside the line load ``land_entry``, ``land_has_slot`` and
  ``land_slot`` in every cycle.

In revision B the first waiter of a fill is picked in the landing cycle and
reads the register in the next cycle only. Every reader of the four fields is
gated by that read: the step takes the line as the node only with ``s2_fill``,
the node store takes the slot address from the register only with
``s2_write``, and the miss queue and the completion take the entry and slot
flag only with ``fill_step``. In the landing cycle both versions load the
landed fill, since ``fill_valid`` and ``land`` are high, and the read in the
next cycle sees it. A load at the end of the read cycle comes too late to
change that read, and the next read follows the next landing, which loads the
register again. An error fill lands and loads the register in both versions,
but its entry skips the filled state and its waiters answer with the error
source, so no step reads the register after it. The mutants therefore change the register only in cycles in which
nothing reads it. This was read from the RTL. A scratch copy of revision B's
RTL with both mutants made by hand passes every one of the twelve bench runs
of revision B's top (``+revision_b``) in the four-state simulator, as
expected.

A mutant that the interface leaves open
---------------------------------------

Both tops leave ``rtl/top/ixc_ahb_if.sv``, line 155: ``power_rst_n`` stuck
at 1 in the power-up clear of ``cmd_valid``. The core-edge reset still
clears ``cmd_valid`` (``cmd_valid <= start & rst_n``), so the mutant differs
only at the first ``clk`` edge of a power-up reset, and only when a command
starts at that edge. The configuration block is then already in core reset,
so ``cfg_valid`` and ``cmd_done`` stay low, and the only effect is that the
staging register loads the POLICY_LO of the write that the reset cut. The
interface leaves the staging register undefined after power-up, so no test
checks it. A test would need the interface to say what a cut POLICY_LO
write leaves in the staging register. This was read from the RTL, and no
simulation of the case was made.

Mutants that only a bound checker sees
--------------------------------------

Revision B's top left control mutant 92 (``ixc_miss_queue.sv``, the
condition that ends the filled state inverted in entry 0 of ``u_slice_4``),
so that an entry stays filled for a second cycle, against the
specification's rule of exactly one cycle in revision B. The checker bound
into every miss queue (``tb/ixc_tb_checkers.sv``, added by revision B's
testbench patch) fails on it, but sign-off's bench cannot bind it. The extra
cycle frees an entry without a slot one cycle late, and a walk waiting for an
entry then reads its line one cycle late at the AXI port. With
``+revision_b``, ``+test=full`` now checks this at the ports in slice 4:
after a good fill of each of the 16 entries, the waiting walk's read must
come exactly one cycle later after the R beat than after an error fill,
which frees its entry at once. The comparison assumes that the walk woken
after the error fill does not meet the error waiter's own pick, a timing
that the specification does not fix. Mutant 92 is caught in sign-off's
mutant check, and revision B's top has no survivor (``runs/mutants-4.rst``).

Findings after release 1.1
--------------------------

These were found by the project's own measurements in the runs named, not by
a review of another author.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - AF-1
     - Flat across the hierarchy, the clock skew was 75.8 ps at SS and
       82.8 ps at FF against 75: the AHB cluster, behind eight delay
       buffers, came last at FF, and the strip gates' cluster, behind a
       slow first tree buffer, came last at SS.
     - Medium
     - A trim stage on the routed top gives ten of those buffers the SLVT
       threshold, which moves no cell and no wire. The AHB tap's own tree
       keeps LVT, since SLVT gains three times as much at SS and would make
       that cluster the top's earliest by more than 50 ps.
     - runs/homam_ixc_clock-3.rst; runs/signoff-make-1.rst (flat skew 66.7
       / 71.2 ps on revision A, 64.3 / 70.5 ps on revision B; every project
       check passes)
   * - AF-2
     - Read back into a timer of its own, the slice's hand-off views miss at
       output ports where sign-off passes: hold -3.1 ps at FF on
       ``resp_data[18]`` (revision A), -4.8 ps (revision B), setup -2.1 ps
       at SS on ``miss_line[11]`` (revision B). With sign-off's own
       parasitics the read-back still reads -5.1 ps on ``resp_data[26]``,
       where sign-off reads +12.5 ps.
     - Low
     - Two causes. The SDC was written with SS and FF loaded together, so
       its budgets named the register nearest the mean at both corners,
       where sign-off takes the one nearest the mean at each corner: the
       hand-off now writes one SDC per mode and corner, each in a session of
       that corner alone. The read-back ran in the router's timer, which
       times a hold check against the reference register's late clock
       path, where OpenSTA (sign-off's timer) takes the early one: the
       read-back now runs in OpenSTA and agrees with sign-off within 4 ps.
       In the router's timer the slice's output hold at FF still reads
       -3.4 ps (revision A) and -1.3 ps (revision B), which the integration
       notes give to users whose timer works that way.
     - runs/handoff-4.rst (``make handoff-readback``)
   * - AF-3
     - The top's placement stage reads its constraints twice, once before
       the port buffers and once after the first repair. The second read
       measures the slice pins' planned latency, which the first read set,
       and cancels it, so placement's repair and its report time each slice
       pin with the slice view's own clock paths (252.0 ps late, 202.3 ps
       early) in place of the planned 240 ps. Its worst placed figure is
       37.7 ps more optimistic than with one read.
     - Low
     - Tried, not taken in: removing the slice pins' latency before each
       measurement keeps it at both readings (the second reading stays, for
       the lockup latches that stitching adds). Placement then read +110.3
       ps, and a trial layout +43.0 ps of setup at sign-off, but the new
       tree no longer fits the clock trim (flat skew 81.6 ps at SS without
       it) and one net detoured past the slew limit. A trim derived on the
       new tree is still to be made. The routed top times the slices behind
       the built tree and signs off regardless.
     - runs/homam_ixc_estimate-1.rst; runs/homam_ixc_place-once-1.rst (open)
   * - AF-4
     - The hold repair pads the lane input paths well beyond its 20 ps
       margin. The buffers after a port pad the shortest path of any
       register that the port feeds, and every other path from that port
       carries them: ``lane[6] skid_data[48]`` ends with 344.8 ps of hold
       buffers at SS and a hold slack of +113.6 ps at SS and +55.0 ps at
       FF. These paths are the top's worst setup paths (+11.0 ps).
     - Low
     - The routing stage takes out each hold buffer whose removal keeps the
       20 ps margin at both corners (in rounds, no two on one path, within
       reach of the driver, off scan paths), then takes the padding off the
       worst paths of the ends under 100 ps of setup slack and lets the
       repair pad the short paths where they leave them
       (flow/homam_ixc/hold_trim.tcl, commit 6583ef1). The placement did
       not change. Hold buffers 18,707 to 12,149; setup WNS at sign-off
       +11.0 to +15.0 ps, now on the scan input of slice 5; hold at FF
       +14.6 ps. Some lane paths still carry port padding that another
       register of the port needs (lane 2 ``skid_data[48]``, +37.1 ps).
     - runs/homam_ixc_hold-trim-1.rst; runs/signoff-make-2.rst
   * - AF-5
     - After the hold trim the top's hand-off read-back no longer agrees
       with sign-off: setup at SS +30.4 ps against +15.0 ps, hold at SS
       +6.8 ps against +25.8 ps. With sign-off's SPEF in place of the
       hand-off's the same session reads +16.2 and +25.8 ps, so the
       hand-off's SPEF, from the flow's own extraction, is the cause (19.9
       ps less delay on the AHB cluster's clock path). The paths that lost
       their padding show it.
     - Medium
     - Two causes in the hand-off's SPEF: every via extracted at 0 ohm,
       since the technology LEF gives the cuts no resistance, and the
       router's own extractor gives the top 6.7% more capacitance than
       OpenROAD's, which sign-off uses. The hand-off now extracts in
       OpenROAD with the platform's via values
       (``flow/common/extraction.tcl``, commit 19b851d); its SPEF equals
       sign-off's byte for byte but for the date, and the read-back gives
       the top +15.0 ps setup and +25.8 / +14.6 ps hold (SS / FF), as
       sign-off does. The clock check extracts with the via values too.
       Closed.
     - runs/handoff-6.rst
   * - AF-6
     - The top's routing stage read its worst setup slack at +45.4 ps where
       sign-off read +15.0 ps on the same layout (``u_slice_5/scan_in[0]``),
       so its setup repair did not see the path that sign-off found worst.
     - Low
     - Two causes of about 13 ps each. The port budgets count from the
       register nearest the mean clock arrival, chosen when the constraints
       are read, and the stage read them before the extracted SPEF: the
       ``scan_in[5]`` budget took a register 13.0 ps earlier than
       sign-off's. The routing stage now reads the constraints again after
       each extraction (commit 9897fde); it then reads +18.7 ps, and
       sign-off +19.4 ps (trial) on the rebuilt layout. The router's own
       extractor, which gives the top 6.7% more capacitance than sign-off's,
       accounted for the other 13.5 ps on the old layout; on the rebuilt one
       the stage and sign-off agree within 1 ps at the worst endpoint, and
       that extractor is kept.
     - runs/homam_ixc_route-constraints-1.rst
   * - AF-7
     - On the layout of signoff-make-3 the top's hand-off read-back read
       setup +14.7 ps at SS (revision A) and +15.7 ps (B) where sign-off
       reads +19.4 and +20.4 ps, with the same SPEF; the slices' shift-mode
       read-back read setup +8.9 ns where sign-off reads +1.9 ns.
     - Medium
     - The hand-off's SDCs were written in the router's timer, which chose
       other reference registers for the port budgets than OpenSTA: at the
       top one a picosecond off the mean, in the slices' shift mode
       registers behind clock gates, which OpenSTA leaves unclocked with the
       test enable held at 1, so the output budgets had no clock there. The
       SDCs are now written in OpenROAD (``flow/common/sdc.tcl``), and a
       constraint name that matches nothing stops the rule. Every read-back
       figure then agrees with sign-off within 0.1 ps but slice B's shift
       setup (2.3 ps). Closed.
     - runs/handoff-7.rst
   * - AF-8
     - Revision B's ECO on the mended revision A copied the whole S2 cone
       into every context's next state (3,086 new cells, 50,592 router
       violations): no net of revision A's netlist matched the context
       state's outcome terms.
     - High
     - The context state's outcome classes and each context's outcome and
       wake terms are kept nets in synthesis; the patch has 405 cells and
       routes clean. Closed.
     - runs/walk-mends-1.rst
   * - AF-9
     - On the mended RTL, revision B's slice misses setup at SS by 29.1 ps
       on paths from ``fill_valid`` through the fill pick's blocking and
       from the context register files into the contexts' slot fields,
       where revision A has 62 ps.
     - High
     - Three attempts (the ECO as it stood, setup margin in its repair,
       threshold swaps on the extracted wires); the margin moved 9,498 of
       revision A's cells, over the frozen goal of 300. The paths showed
       two weak drivers of revision A under the ECO's new loads and one net
       that the ECO routed again with a detour (148 um for 79). A setup
       pass on the routed database sizes drivers into free sites, gives end
       registers their SLVT twins and buffers slow wires, moving no cell of
       revision A; the slice's slack check passes and the row is removed
       (run ixc_slice_b_close3). Closed.
     - runs/walk-mends-1.rst, runs/revb-setup-1.rst
   * - AF-10
     - The top's clock trim, a list of named buffers, stopped on the tree of
       the mended design, and the detailed router lays the hub-to-strip
       clock wires differently from one layout to the next (the strip's
       registers 45 ps late on one layout, 50 ps early on the next).
     - Medium
     - The trim measures each tap's registers and each slice leaf on the
       extracted wires and puts delay buffers in front of the early ones;
       flat skew 70.6 ps at SS and 71.3 ps at FF on the working build.
     - runs/walk-mends-1.rst
