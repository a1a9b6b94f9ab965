Homam-IXC specification
=======================

Homam-IXC is built as eight identical slices (``ixc_slice``, instances
``u_slice_0`` to ``u_slice_7``) under a top (``homam_ixc``) that holds the
lanes, the request and response crossbars, the two AXI read ports, the AHB-Lite
port and the configuration block. Each slice is a hardened partition. The
ports, formats, register map and ordering rules are in the interface page; this
page describes how the design meets them. The walk semantics follow "METAL:
Caching Multi-level Indexes in Domain-Specific Architectures" (the IX-cache and
its reuse patterns), and the thread-per-walk model follows "Aurochs: An
Architecture for Dataflow Threads" (section III-A, thread records).

Slice
-----

Slice ports
~~~~~~~~~~~

All signal pins are on the slice's north edge, with ``clk`` at the middle of
that edge. Every input except ``resp_ready`` and ``miss_ready`` is captured in a
register of the slice, and every output except ``fill_ready`` is driven from a
register. ``fill_ready`` is decoded from the registered ``fill_valid`` and the
state of S2, and ``resp_ready`` and ``miss_ready`` control the slice's output
registers directly. Their budgets are in the integration notes.

================= ===== ===== =================================================
Port              Dir   Width Description
================= ===== ===== =================================================
``probe_valid``   in    1     Probe from the request crossbar
``probe_ready``   out   1     Registered; the port is a two-entry buffer
``probe_data``    in    51    [47:0] request as on the lane, [50:48] lane
``resp_valid``    out   1     Response to the response crossbar
``resp_ready``    in    1
``resp_data``     out   51    [47:0] response as on the lane, [50:48] lane
``miss_valid``    out   1     Read request to the AXI arbiter
``miss_ready``    in    1
``miss_line``     out   26    Line address
``miss_id``       out   4     Miss entry
``fill_valid``    in    1     Registered beside the slice by the top
``fill_ready``    out   1     Low in reset, and in revision A while held
``fill_id``       in    4     Miss entry of the fill
``fill_err``      in    1     AXI error or missing RLAST
``fill_data``     in    512   Line, valid in the cycle of ``fill_valid``
``cfg_valid``     in    1     Configuration access, one cycle
``cfg_write``     in    1
``cfg_addr``      in    8     Word index
``cfg_wdata``     in    46
``cfg_rvalid``    out   1     Exactly two cycles after a read access
``cfg_rdata``     out   32
``clk``           in    1
``rst_n``         in    1     Synchronous to ``clk``, active low
``scan_en``       in    1
``test_mode``     in    1
``scan_in``       in    4
``scan_out``      out   4
================= ===== ===== =================================================

Slice configuration space (``cfg_addr`` is a word index):

=========== ====== ==========================================================
Index       Access Description
=========== ====== ==========================================================
0x00 + *r*  W      Policy of region *r* (``cfg_wdata[45:0]``)
0x00 + *r*  R      Policy bits [31:0] of region *r*
0x20 + *r*  R      Policy bits [45:32] of region *r*, zero-extended
0x40        W      Bit 0: start a tag flush
0x40        R      Bit 0: flush or tag clear running
0x41        R      Probes accepted
0x42        R      Probes that found a covering node
0x43        R      Miss entries allocated
0x44        R      Walk steps started
=========== ====== ==========================================================

The counters run from reset and wrap at 2\ :sup:`32`. A throughput window is
measured as the difference of two reads of the step counter.

A configuration access takes one cycle. Only a policy access takes the policy
macro's port from the probe path, for that cycle. Reads of the control word and
the counters come from flops.

Memories
~~~~~~~~

Every macro is instantiated through a wrapper (``ixc_sram_*``). The macros are
single-ported, except the context register files, which have one read and one
write port. A read returns data in the cycle after the address is presented.

============== ============================ ====================================
Memory         Macro                        Contents
============== ============================ ====================================
Node store     4 x ``fakeram_256x128``      256 slots of 512 bits. Macros 0 and
                                            1 hold bits [255:0], 2 and 3 bits
                                            [511:256], each macro 128 bits
Range keys     1 x ``fakeram7_64x256``      Per set, way *w*: lo at
                                            [64 *w* + 31 : 64 *w*], hi at
                                            [64 *w* + 63 : 64 *w* + 32]
Tag state      3 x ``fakeram7_64x28``       Per set, 84 bits, way *w* at
                                            [21 *w* + 20 : 21 *w*]; macro *m*
                                            holds bits [28 *m* + 27 : 28 *m*]
Region policy  1 x ``fakeram_32x46``        One row per region
Contexts       2 x ``fakeregfile_32x46``    92 bits per context
============== ============================ ====================================

Tag state word of a way (21 bits): [0] valid, [5:1] region, [8:6] level,
[9] kind, [10] chain head, [20:11] written as zero.

Context row (92 bits): [31:0] key, or the result of a walk that waits to answer;
[42:32] walk tag; [45:43] lane; [50:46] region; [53:51] level of the node that
the next step reads; [56:54] resume level; [57] region kind; [58] chain head
(for the node that the next step fetches); [65:59] effective insert bits of
levels *L* + 1 to 7, where *L* is the level field; [91:66] the line that a
waiting walk must fetch again, or, for a walk that waits to answer, its status
in bits [67:66].

Slot *4s + w* of the node store belongs to way *w* of set *s*.

Flop state
~~~~~~~~~~

Beside the macros, a slice keeps in flops:

- per region: policy written since reset, kind and offset (so that the tag
  read can start in parallel with the policy read);
- per set: pseudo-LRU replacement state (3 bits), updated on each probe that
  resumes at a way of the set and on each insert;
- per context: state, source of its next step, node slot, miss entry;
- the age matrix of the 24 contexts;
- the 16 miss entries;
- the 512-bit fill register;
- the statistics counters.

Probe path
~~~~~~~~~~

P1. The slice port is a two-entry buffer whose first entry is the port
register, so that ``probe_ready`` can be registered and the port still takes a
probe every cycle. The
probe's compare value, set index (from the region's offset and kind in flops)
and a free context are found in this cycle. The policy and tag macros are
addressed when their ports are free, a free context exists, and the range
compare result will have a place in P3.

P2. The policy row and the set's range keys and tag state arrive. Each of the
four ways is checked: valid, same region, lo <= value <= hi, level not
bypassed, not a chain node that is not a chain head (hash regions), and slot not
reserved by a live miss entry. The deepest matching way is selected, lowest way
on a tie. The result is registered into P3.

P3. A two-entry buffer of first steps. The context is marked busy. The first
step is one of: read the selected way's slot (a hit on a node); fetch the
region's root line with range [0, 2^32 - 1] (no covering node); answer with
status *error* (region without a policy). A first step enters S1 only when no
context is ready, and carries its context data with it, so the context register
file is first written by the first step's S3.

Step pipeline
~~~~~~~~~~~~~

The step pipeline never stalls. A step that cannot proceed leaves its context
waiting, and the context is picked again later.

Context states: free, busy (in P3 or in S1 to S3), ready, waiting for a miss
entry's line, waiting for a resource. The source of a ready context's next step
is one of: a node slot, the fill register, an error, a fetch to retry, an answer
to send.

S1, pick. In priority order: (revision B only) the fill pick described under
*Revision B*; the oldest ready context, chosen by the age matrix; the head of
P3. A context becomes the youngest when it becomes ready. In a cycle in which
S2 writes a slot of the node store, nothing but the revision B fill pick may be
picked, because the node store's port is taken. The pick addresses the context
register file with its index and the node store with its slot.

S2, compare. The context row and the node row arrive (from the node store, or
from the fill register). The key-compare unit compares the compare value with
the seven keys of the node and selects one of eight pointers, or finds an equal
entry key. In parallel, all eight pointers are compared with the line of every
matchable miss entry and with the line that S3 is allocating this cycle; the key
compare's one-hot result selects the child's match. The outcome is registered:

- done: the walk ends with found, absent, error or depth exceeded, and a
  response slot is free (S2 counts the slot that S3 takes in the same cycle);
- ready again: the child's line is in a kept entry, or was written by an entry
  that has completed; the next step reads that slot;
- wait for a miss: the child's line is being fetched by a matchable entry
  (merge), or a new entry is allocated for it;
- wait for a resource: no miss entry is free, counting the one that S3
  takes in the same cycle (the child's line and the
  context's next state are written to the row, and the fetch is retried with the
  range [value, value], except a root, which keeps [0, 2^32 - 1]), or no
  response slot is free (the result and status are written to the row).

The context's new state is set at the end of S2, so a context that is ready
again can be picked in the next cycle. Its row is written by S3 in that same
cycle, so S2 then takes the row from S3's write data instead of the register
file.

S3, writeback. The context row is written through the register file's second
port. A new miss entry is allocated, with its victim slot, and its read is
queued for the miss port; or the context joins an entry as a waiter; or the
response is written into the response queue. S3 reads the entry's state again,
so that a line that became available between S2 and S3 makes the walk ready at
once instead of leaving it waiting. The victim way of a new entry is chosen in
S2 and registered, so S3 knows from a register whether its allocation has a
slot, and only an allocation with a slot is forwarded into S2's match; a walk
therefore never merges into an entry without a slot. S2 does not match a kept entry that S3 reuses, or whose
slot S3 takes as its victim, in the same cycle, because the walk would then be
ready on a slot that the new entry is about to overwrite; S3's allocation
depends only on registers, so it is known early in the cycle.

A waiting context is woken when its entry completes (ready, source a slot, or
source error after an AXI error). Contexts waiting for a resource are
woken one at a time, in round-robin order, in cycles in which a miss entry is
free or kept or a response slot is free, and the next only after the last one
woken has been picked. Because the wake follows the resource's state and not
the event of its freeing, a context that S2 sends to wait in the cycle in which
the resource frees is still woken. Waking every waiter at once made most of
them wait again, and cost about nine times as many retry steps.

Miss queue
~~~~~~~~~~

Each of the 16 entries holds: state, line address, level, region, range of the
line for its tag, set and way of the reserved slot, a slot flag, an insert flag,
a matchable flag, an error flag, and its first waiter. Waiters after the first
hold the entry's index in their context flops.

========== ==================================================================
State      Meaning
========== ==================================================================
free       Unused
issue      Allocated; its read waits for the miss port
pending    The read is outstanding
filled     The line is in the fill register, waiting for the first
           waiter's step (exactly one cycle in revision B)
tag write  The line is in its slot (or was not cached); the tag write or
           invalidation waits for the tag port
kept       The line stays in its slot until the slot or entry is reused
========== ==================================================================

Allocation takes a free entry, else a kept entry (lowest index). The victim way
is chosen from the set in the allocating step's S2: a way whose slot is reserved by a live
entry, named by a ready context or by the P3 buffer, or selected by the probe
in P2, is never chosen; among the others the pseudo-LRU way is taken. P2's
reserved check also counts the entry that S3 allocates in the same cycle.
Excluding the whole set that P2 reads would be simpler, but eight walks of one
key back to back then issue several reads of one line instead of sharing one.
A kept entry whose slot is chosen as a victim becomes free. The entry gets a
slot (the slot flag) only when the child's level is to be inserted and a way can
be chosen. Only an entry with a slot is matchable, so a walk merges only into an
entry whose line will be readable from its slot. An entry without a slot serves
its first walk alone, from the fill register.

When the fill lands, the first waiter's step reads the fill register. If the
entry has a slot, that step writes the line into the slot in its S2 cycle (even
if a flush has cleared the insert flag), and the entry moves to the tag write
state. The tag port then reads the set and writes it back with the way's new
tag (insert flag set) or with the way invalid (insert flag clear or error), one
entry at a time, ahead of probes. The entry then becomes kept, or free if it was
flushed, failed, or has no slot. The other waiters become ready in the
first waiter's S3, and read the slot. A merging walk is a waiter of its entry
from the end of its S2. An error fill writes nothing and clears the entry's
matchable flag, and every waiter answers with status *error*. An entry without
a slot is freed when its first waiter reads the fill.

Fill register
~~~~~~~~~~~~~

The top registers ``fill_valid`` and ``fill_id`` beside the slice, and drives
``fill_data`` from its own register in the same cycle. The slice loads the
512-bit fill register at the end of that cycle.

Revision A: the entry's first waiter becomes ready with the fill register as its
source, and takes its turn by age. ``fill_ready`` is low from the cycle in which
``fill_valid`` is seen until the cycle in which the first waiter's step reads the
register, and the top launches a beat to a slice only while its ``fill_ready`` is
high.

Revision B: the register takes a fill in every cycle, as described under
*Revision B*.

Tag flush and tag clear
~~~~~~~~~~~~~~~~~~~~~~~

A flush holds ``probe_ready`` low, clears the matchable and insert flags of
every live entry, frees every kept entry, marks every context in use as one that
inserts nothing (a flop per context, cleared when the context is next
allocated), and writes all 64 sets of the tag state macros with zeros, one set
a cycle. The clear after a reset does the same. Status bit 0 reads 1 until the
last set is written. A read-modify-write uses the tag port in two consecutive
cycles with nothing between them. The sweep waits for a read-modify-write that
has done its read, and read-modify-writes that start after the flush began only
invalidate.

Top
---

``ixc_lane_if``
  Eight request and eight response registers at the west edge, with registered
  ready signals (two-entry skid buffers).

``ixc_req_xbar``
  Computes each probe's slice, runs one round-robin arbiter per slice over the
  eight lanes, and registers the granted probe toward each slice.

``ixc_rsp_xbar``
  One round-robin arbiter per lane over the eight slices' responses, and a
  register stage toward the lanes.

``ixc_axi_arb``
  Per AXI port, a round-robin arbiter over its four slices' miss ports and the
  AR register. ARID is {epoch, slice[1:0], entry[3:0]}, with the epoch fixed
  when the request enters the AR register. The AR register and the count of
  outstanding reads are cleared only when both resets are asserted. The count
  includes a request held in the AR register. A new request waits until the
  count of requests taken before the last core reset is zero, and no request is
  taken while the core domain is in reset. While that count is not zero, every
  R beat is dropped whatever its epoch bit, because the epoch bit alone repeats
  after two resets.

``ixc_axi_rd``
  Per AXI port, an R register slice with skid, the epoch and drain check, and a
  512-bit fill bus to its four slices, with ``fill_valid`` and ``fill_id``
  registered again beside each slice. During a core reset the R register keeps
  taking beats and drops every beat it holds, and the registers beside the
  slices are cleared, so no beat from before the reset reaches a slice after
  it.

``ixc_ahb_if``
  AHB-Lite slave on ``hclk``. Each transfer is passed to ``clk`` by a
  four-phase request and acknowledge handshake through two-flop synchronizers,
  with address, data and direction held stable while the request is high. The
  ``clk`` end of the handshake (request synchronizer, acknowledge, read data and
  an error flag) is reset only by a power-up reset, not by a core reset alone.
  It answers a request that arrives while the core domain is in reset, or whose
  access a core reset cuts, with the error flag, and the AHB side then gives an
  ERROR response.

``ixc_cfg``
  The register map, the policy staging register and broadcast, the flush, and
  reads of each slice's policy and counters.

Resets
------

Each domain has a reset synchronizer at the top (``ixc_reset_sync``). It is
built from two of the kit's flops with asynchronous clear and preset
(``DFFASRHQNx1``), so its output is asserted as soon as the pin falls, with or
without a running clock, and is released at the second rising edge of its
clock at which the pin is sampled high. The slices and the lane ports take the
core reset through retiming registers of the same kind (``ixc_reset_retime``),
which are asserted with the synchronized reset and released one edge after it.
All other flops use synchronous resets, because the kit's scan flops have no
reset pin. They are cleared at the first clock edge after their reset is
asserted. The registers that a core reset keeps on the AXI ports' AR paths
and on the AHB port's core side take the core reset through a two-flop
synchronizer (``u_core_reset_edge``), asserted and released two edges after
``core_rst_n``, because a fall close to an edge could reach some of them
before the edge and others after it. The R paths take ``core_rst_n`` itself,
so that they drain every beat as soon as the slices stop taking fills, and
every beat that they hold during a core reset is dropped.

======================== ============================ ======================================
Reset                    Source                       Resets
======================== ============================ ======================================
``core_rst_n``           ``u_core_reset`` (``clk``)   The top's other core-domain logic
``core_edge_rst_n``      ``u_core_reset_edge``        The AXI ports' AR paths and the
                         (``clk``)                    AHB port's core side
``ahb_rst_n``            ``u_ahb_reset`` (``hclk``)   The AHB port
``ahb_rst_core_n``       ``u_ahb_reset_core``         Only the power-up detection
                         (``clk``)
``power_rst_n``          A register of the OR of the  The AXI port state (AR register,
                         two above                    outstanding count, epoch, drain count)
``slice_rst_n[i]``       ``u_slice_reset_i``          Slice *i*
``lane_rst_n``           ``u_lane_reset``             The lane handshakes at the pins
``hresetn`` (pin)        Direct                       ``u_ahb_if.address_taken``
======================== ============================ ======================================

The AHB port takes a transfer whose address phase is sampled at the first or
second edge after ``hresetn`` rises, while ``ahb_rst_n`` is still asserted. Its
state machine skips its reset at an edge that samples an address phase, and at
the next edge while ``address_taken`` records that phase, so the data phase is
kept. ``address_taken`` is a register of the same kind as the synchronizers
(``ixc_clear_register``), cleared by the ``hresetn`` pin itself and held
released in test mode. It is cleared as soon as the pin falls, so the state
machine returns to idle at the first edge in reset from any start state. The
clear is released asynchronously to ``hclk``, so the edge nearest the release
may miss the cell's recovery or removal time. The master drives IDLE while
``hresetn`` is low and can leave IDLE only after an edge at which it has seen
the reset released, so the register's input equals its cleared value at that
edge, and either outcome leaves the register cleared.

``power_rst_n`` falls at the first edge after ``core_rst_n`` and
``ahb_rst_core_n`` are both asserted, which happens only at power-up, and is
released one edge after the first of them. It is an ordinary register, so the
two resets never meet at an asynchronous pin. The slices and ``lane_rst_n``
leave reset one cycle after ``core_rst_n``, in the cycle in which
``lane_req_ready`` first rises.

Because the synchronous registers behind the ports are cleared only at the
next clock edge, the handshakes at the pins are gated by the asynchronously
asserted resets. ``lane_req_ready`` and ``lane_rsp_valid`` are low while
``lane_rst_n`` is asserted, and ``axi0_arvalid`` and ``axi1_arvalid`` while
``core_rst_n`` and ``ahb_rst_core_n`` are both asserted. A core reset alone
does not gate the AR channel, so an AR that is being offered stays valid until
it is accepted.

In test mode (``test_mode`` = 1) every synchronizer and ``address_taken`` are
held released, so the retiming registers behind them are released too. None
of these registers is a scan flop, and none lies on a chain.

Scan and clock gating
---------------------

Full scan covers both domains. Clock gates are the kit's ICG cells behind
``ixc_icg``, with the test enable tied to ``scan_en``. The flops are swapped to
their scan twins on the floorplan and stitched by location after the first
global placement. The slice has 4 chains. The top has 8, and chain *i* runs as
follows:

#. from ``scan_in[i]`` into ``scan_in[0]`` of slice *i*, with no top flop
   between them, as the RTL connects it,
#. through the slice's 4 chains in series, as the RTL connects them,
#. from the slice's ``scan_out[3]`` through the top's own flops, in a tour
   from the slice's pin edge to a flop near the scan output,
#. to ``scan_out[i]``.

The stitch thus rewires only the top's scan outputs. The AHB domain's flops
form one run on the chain whose slice is nearest to them, entered from a held
acknowledge register and left from a held request register, so the chain
changes clock twice.

Where a chain passes from a flop of one clock to a flop of the other, the
stitch inserts a lockup latch (``DLLx1``), named ``scan_lockup_<chain>_<n>``
with *n* counted along the chain. The latch is clocked by the launching flop's
clock and is open while that clock is low, so the next flop takes the bit half
a shift period after it was launched, and the clock trees of the two domains
may differ by nearly that much in shift mode. A latch adds no stage to the
chain. In functional mode the paths from the latches are not timed, because
they carry scan data alone.

The stitch writes a record of each chain (``scan_chains.txt`` beside the
placed layout) that lists its members in order: the slice, the top's flops and
the lockup latches. The scan shift check counts a chain's stages from this
record, with every scan flop inside the slice, and compares them with the
delay at which the chain returns its pattern.

====== ========= ========== ============== =========
Chain  Slice     Top flops  Lockup latches Stages
====== ========= ========== ============== =========
0 to 4 4,688     879        0              5,567
5      4,688     964        2              5,652
6, 7   4,688     879        0              5,567
====== ========= ========== ============== =========

No chain ends on a synchronizer's first stage: the last flop of every chain is
a core flop chosen away from the synchronizers.

Revision B
----------

Revision B is an ECO of the slice's pick. It lets the first waiter of a fill
take S1 ahead of older ready contexts, in the cycle in which ``fill_valid``
reaches the slice, so the fill register never has to hold a line and
``fill_ready`` never falls after reset. Both revisions are built and handed
over. Revision A's RTL and scripts are frozen, and revision B's RTL is made by
applying the patch in ``eco/`` to a copy of them (``make revb-rtl`` writes it to
build/revb/, with file lists for the slice, the top and the testbench). The
ports, the macros and every other pipeline stage are the same in both
revisions.

Pick rule
~~~~~~~~~

In revision B, S1 takes the first of the following:

1. The fill pick: the first waiter of the entry named by ``fill_id``, when
   ``fill_valid`` is high and ``fill_err`` is low. The waiter reads no slot,
   so it is taken even in a cycle in which S2 writes a slot of the node
   store.
2. Nothing, in a cycle in which S2 writes a slot, because the node store's
   port is taken.
3. The oldest ready context, chosen by the age matrix.
4. The head of P3.

The first waiter was waiting for its line, not ready, so the fill pick leaves
the age order alone. A ready context that loses S1 to the fill pick keeps its
place and is picked in the next cycle that has no fill pick and no slot write.
A context taken by the fill pick leaves the waiting state at once, and enters
the age order as the youngest only if its step ends *ready again*.

In revision A a context woken by a fill was younger than every context already
ready, so a ready context's read of a slot always came before a later fill's
write into that slot. Revision B removes that order, and the slot is protected
by the victim rule of the miss queue instead: a way whose slot is named by a
ready context, by the P3 buffer or by a live entry is never chosen as a victim.
A slot that a ready context will read therefore receives no new line until
that context has been picked, however many fills pass it.

Registers
~~~~~~~~~

Revision B adds no flop. It removes six: the fill register's hold flag
(``u_fill.held``) and the registered first waiter of a landing
(``u_misses.landed_first``, five bits). The ECO closes each removed flop's
gap in its scan chain, and the chain records and the scan shift check count
the shorter chains.

Lookahead read of the fill port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top registers ``fill_valid``, ``fill_id`` and ``fill_err`` beside the slice
and drives ``fill_data`` from its own register in the same cycle (cycle *t*
below). The slice reads these ports before any register of its own. The
entry's first waiter is held in flops of the miss queue, so the pick needs no
memory read. The pick does not look at the entry's state, because its 16-to-1
multiplexer would delay P3 and the probe port, which wait for the pick. It
relies on the rule that every fill names a pending entry of the slice, which
the top keeps by dropping read data of an earlier epoch and which the miss
queue asserts in simulation.

======= ===================================================================
Cycle   What happens
======= ===================================================================
*t*     ``fill_valid`` is seen. The entry becomes *filled*. The fill pick
        addresses the context register file with the first waiter's index.
        At the end of the cycle the line is loaded into the fill register,
        with the entry's index, slot flag and slot.
*t* + 1 The waiter's S2 reads its row and the fill register. If the entry has
        a slot, the line is written into it through the node store's port.
        The entry moves to *tag write*, or is freed if it has no slot. A
        fill in this cycle is loaded only at its end, after the read.
*t* + 2 The other waiters are ready, with the slot as their source, and can
        be picked. Ordinary picks resume unless another slot is written.
======= ===================================================================

The fill register therefore takes a fill in every cycle. ``fill_ready`` is
driven from a register with a synchronous reset: it is low while ``rst_n`` is
sampled low, stays low in the first cycle after the last such edge, and is high
from the second cycle on. In revision B it is therefore also one of the outputs
driven from a register. Each slice is served by one AXI port (slices 0 to 3 by
``axi0``, 4 to 7 by ``axi1``), so two beats never reach one slice in the same
cycle. After a core reset the top drops every beat of a read issued before it, by
the epoch in ARID and the drain count of ``ixc_axi_arb`` (see the top's
units), which a core reset alone does not clear. Revision B depends on that
rule more than revision A does: a stale beat would take the fill pick for an
entry that is free, where revision A ignores it. The top is the same in both revisions. It
still launches a beat to a slice only while that slice's ``fill_ready`` is
high, which in revision B holds in every cycle after the reset, so its R path
never waits on a slice and its database needs no change. The waiter's row was written by its own S3
when it allocated the entry, a read's round trip before, so S3's bypass is
never needed for the fill pick.

One insert at a time
~~~~~~~~~~~~~~~~~~~~

A fill that is written into a slot leaves its entry in the *tag write* state,
where the tag write waits for the tag port. The port takes one entry at a time,
lowest index first, ahead of the probes' reads in P1, and uses two consecutive
cycles (read, then write). Several entries can wait at once, up to all 16, and
each keeps its way reserved while it waits. P2 therefore never selects the way
and no new miss takes it as a victim, which is the hold of probes to that set.
A walk whose child line is in a waiting entry is ready again on its slot,
because the slot already holds the line. Nothing waits in the fill register.
Because the tag port serves the tag writes first, a burst of inserting fills
to one slice delays its new probes by two cycles for each fill, while the
walks already in the slice go on.

Slot write and the node port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slot write takes the node store's port in the fill step's S2, ahead of
ordinary picks and first steps, which would read the node store in that cycle.
Only the next fill pick can share that cycle. A fill whose entry has no slot
writes nothing, and ordinary picks resume in *t* + 1.

Special cases
~~~~~~~~~~~~~

Fills in consecutive cycles at inserted levels
  With fills for entries A and B in cycles *t* and *t* + 1, both with slots,
  A's waiter is picked in *t* and B's in *t* + 1. A's slot is written in
  *t* + 1 and B's in *t* + 2, each line read from the fill register in the
  cycle after it landed. Ordinary picks are held in *t* to *t* + 2 and resume
  in *t* + 3. Both entries then wait in *tag write*, and the tag port writes
  their sets one after the other, lower entry first, two cycles each.

Fill for an entry with merged waiters
  The waiters that joined the entry by the end of cycle *t* (a walk that
  merges in S2 in cycle *t* still sees the entry pending) are woken by the
  first waiter's S2 in *t* + 1 and are ready from *t* + 2 on the slot. They
  enter the age order behind every context that was already ready. A walk
  whose S2 comes after *t* + 1 finds the entry in *tag write* or *kept* and is
  ready again on the slot. An entry without a slot has no merged waiters.

Error fill
  A fill with ``fill_err`` high is not picked. The entry fails at once (to
  *tag write*, which only invalidates its way, or to free if it has no slot),
  and every waiter, the first included, is woken in *t* + 1 with the error as
  its source. They are ready from *t* + 2 and answer with status *error*. The
  register is loaded but never read.

Flush during a fill
  A flush clears the insert and matchable flags of every live entry but keeps
  its slot. A fill pick in or after the flush's first cycle still reads the
  fill register, and the step still writes the line into the reserved slot.
  The tag write then invalidates the way, and the entry is freed instead of
  kept. The first waiter and the merged waiters finish their walks on that
  line, as every walk accepted before the flush may, and insert nothing more.

Core reset with reads outstanding
  While ``rst_n`` is asserted ``fill_ready`` is low and every entry is free.
  The top drops the data of reads issued before the reset and clears the
  ``fill_valid`` registers beside the slices, so no fill of an old read
  reaches a slice after the reset. This matters more in revision B, because
  the fill pick does not check the entry's state: a stale fill would start a
  step for whatever context the entry last named.

All contexts waiting
  The built slice has 24 contexts and 16 miss entries, so at most 16 reads are
  outstanding and the other contexts wait for an entry, which they get as the
  tag writes finish. When no context is ready, S1 takes fill picks and first
  steps from P3 only.
  Each fill starts its first waiter's step without passing through the age
  order, so a fill is never delayed by the state of other contexts. The step
  reads the register even if it then waits for a miss entry or a response
  slot.

Fill beat in the same cycle as a pick of an older context
  The fill pick wins. The older context stays ready with its age and is
  picked in *t* + 1 if the fill's entry has no slot, or in *t* + 2 if it has
  one, unless further fills come first. A fill takes as many S1 cycles as its
  first waiter's step takes in revision A (one, and one more for the slot
  write), only in the cycles right after it lands, so the ready contexts and
  the head of P3 wait that much longer.

Implementation
~~~~~~~~~~~~~~

============================ ==================================================
Module                       Change
============================ ==================================================
``ixc_step``                 S1 takes the fill pick first. The fill pick
                             drives the row read, the picked context, S2's fill
                             flag (``s2_fill``) and S2's slot-write flag
                             (``s2_write``), and counts as a step. The age
                             pick is not taken in that cycle.
``ixc_ctx_state``            No ready marking on a landing without error. The
                             fill pick makes its context busy and ends its
                             wait for a line, apart from the age pick, so that
                             ``fill_id`` does not reach the age matrix.
``ixc_miss_queue``           The first waiter of the entry named by
                             ``fill_id`` is an output of the cycle, no longer
                             registered.
``ixc_fill``                 The hold of the register is removed. The line is
                             loaded on every ``fill_valid``, and ``fill_ready``
                             comes from the ``free_next`` register.
``ixc_slice``                Connections
============================ ==================================================

The patch adds no flop. The architecture plan estimated two, but S2 already
holds a fill flag and a slot-write flag in revision A, and revision B only
changes what sets them. The patch removes six flops: ``held`` in the fill
register and the five bits of ``landed_first`` in the miss queue, which
registered the first waiter for a ready marking a cycle after the landing.
``free_next`` stays, with its input tied high after reset.

Two paths are new. ``fill_valid`` and ``fill_err`` gate every other pick, P3's
pop and through it the probe port's buffer. ``fill_id`` selects the first
waiter through a 16-to-1 multiplexer of five bits and reaches the context
register file's read address and the waiter's state flops. Synthesis of both
revisions at SS, with the same script and thread count (``make synth-slice``
and ``make revb-synth-slice``), gives:

==================================== ============== ==============
Figure                               Revision A     Revision B
==================================== ============== ==============
Cells, macros included               27,070         27,111
Registers                            4,726          4,720
Area, macros included                11,145.7 um2   11,140.6 um2
LVT, RVT, SLVT share                 10.4, 79.2,    8.4, 82.2,
                                     10.3%          9.3%
Worst slack, synthesis's own         -178.9 ps      -159.8 ps
Total negative slack                 -20,418 ps     -22,656 ps
Worst path from a fill port          -96.5 ps       -106.6 ps
==================================== ============== ==============

These are the synthesis tool's own estimates without wires. In both
revisions the worst path runs from ``cfg_valid`` into the probe port's
buffer, whose enable waits for P3's room after the pick. Revision A's worst
fill port path ends at the fill register's hold, and revision B's at the
probe port's buffer through P3's pop. The net change of 36 cells hides the
ECO's true size, because synthesis restructures the logic around the change.
With the touched modules kept as blocks, ``ixc_step`` grows by 97 cells and
``ixc_ctx_state``, ``ixc_miss_queue`` and ``ixc_fill`` lose 70 between them.
The ECO's own count of changed cells on the routed database is the figure to
hold against the limit of 300.

Verification
~~~~~~~~~~~~

You run every testbench run of revision A on the patched copy with
``+revision_b``: ``make revb-bench`` in the four-state simulator and
``make revb-verilate`` in Verilator. With ``+revision_b`` the AXI model fails a
run in which ``axi*_rready`` is low while a beat waits, outside a reset. The
kept port trace of the workload applies to revision A only. The step pipeline
model checks revision B's pick in five configurations (``make model``), with
fills in any cycle, back to back and beside older ready contexts, error fills,
a flush and a core reset, and found no error. The revision B runs must also
cover the cases below, at the ports.

.. list-table::
   :header-rows: 1
   :widths: 22 43 35

   * - Case
     - Stimulus
     - Outcome
   * - Fills in consecutive cycles at inserted levels
     - Withhold fills until one slice has 16 reads outstanding for lines of
       inserted levels in different sets, then return them back to back
       with the shortest latency.
     - ``rready`` never low. Every walk answers correctly, and probes after
       the burst hit the inserted lines.
   * - Merged waiters
     - Three or more lanes probe keys under one uncached node of an
       inserted level, one cycle apart.
     - One AXI read for the line. Every walk answers, with the same
       result for equal keys.
   * - Error fill with merged waiters
     - As above, with an error response for the shared line.
     - Every waiting walk answers *error*. A later probe reads the line
       again.
   * - Flush during fills
     - Start a flush while reads of inserted levels are outstanding and
       return them during the sweep. The memory model changes the nodes.
     - Walks accepted before the flush answer. Walks accepted after it see
       only the changed nodes.
   * - Core reset with reads outstanding
     - Assert ``rst_n`` alone with reads outstanding and return their data
       after the reset, while new misses reuse the same entries.
     - Old data is dropped, new walks answer correctly, and a probe in the
       first cycle after the reset is accepted.
   * - All contexts waiting
     - Send misses to distinct lines from all 24 contexts of one slice, so
       that 16 reads are outstanding and 8 contexts wait for an entry,
       withhold the fills, then return them in one burst.
     - Every walk answers, the waiting contexts get entries as the tag writes
       finish, and ``rready`` is never low.
   * - Fill beside older ready walks
     - Mix hits and misses in one slice so that fills land while other
       walks are ready.
     - Every walk answers correctly. The order of responses is free.
   * - Slot reuse behind a kept line
     - A walk becomes ready again on a kept line in the cycle in which a
       new miss takes that line's slot as its victim, and the new miss's
       fill returns with the shortest latency.
     - The walk answers from the line it asked for. The step pipeline
       model finds this case when S2 does not exclude such an entry
       (fault 9).

Floorplan
---------

Top
~~~

The top is an L-shaped block in a bounding box of about 450 x 700 um. The HBM
controller sits in the notch, which takes the northeast quarter. The slices
stand in two columns of slots, six slots in the west column and three in the
east column below the notch. Slots are counted from the south.

====== =========================== ==========================================
Slot   West column                 East column
====== =========================== ==========================================
6      ``u_slice_3``, MX           Notch
5      ``u_slice_2``, MX           Notch
4      Hub                         Notch, with the AXI 1 strip along its
                                   south edge
3      ``u_slice_4``, R0           ``u_slice_7``, R0
2      ``u_slice_1``, R0           ``u_slice_6``, R0
1      ``u_slice_0``, R0           ``u_slice_5``, R0
====== =========================== ==========================================

Slices 0 to 3 are served by AXI 0 and slices 4 to 7 by AXI 1. The hub holds all
of the top's own logic except AXI 1's AR and R registers. It lies at the inner
corner of the L and reaches down to the top edge of slot 3, so no channel
separates the two. Its west side is on the die's west edge, where the lane pins
are, and its east side is the notch's west edge, where AXI 0's pins are. AXI
1's pins are on the notch's south edge, and its AR and R registers fill a strip
about 36 um tall along that edge, above the east column. The AHB pins are on
the south edge, at the channel between the columns.

The slices above the hub are mirrored (MX), so every slice's pin edge faces
toward the hub or the AXI 1 strip. The channels between slices, and between the
columns, are at most 12 um wide. A channel holds the top's register stage in
front of its slice (the request crossbar's register and the second
``fill_valid`` and ``fill_id`` register) and the drops to the slice's pins.

The top routes signals on M2 to M7, and over a slice only on M7, which is
vertical, because the slice uses the layers up to M6. Every horizontal run of
the top must therefore lie in a channel, the strip or the hub. Buses run
vertically over the slice columns on M7 and drop into the channel at the pin
edge of their slice. Only two groups of buses run far horizontally, both
through the strip and the hub.

.. list-table::
   :header-rows: 1
   :widths: 70 15

   * - Horizontal run
     - Wires
   * - Probe, response, configuration, reset and scan ports of the east
       column's three slices, 206 each
     - 618
   * - Fill and miss ports of ``u_slice_4``, from the strip to slot 3
     - 551
   * - Total
     - 1,169

The 36 um strip holds 1,000 tracks on M2 (36 nm pitch), 750 on M4 (48 nm) and
562 on M6 (64 nm), about 2,300 in all, so these runs take about half of them.
The first global route of the top with the slice abstracts checks this by the
overflow that it reports in the strip and the channels.

Slice
~~~~~

The slice is a rectangle of about 210 x 95 um, placed in R0 or MX. All signal
pins are on its north edge, with ``clk`` at the middle of that edge, and each
group of pins stands above the logic that it serves. The macros follow the data
flow of the step pipeline, from west to east.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Area
     - Contents
   * - Node macros 0 (MY) and 1 (R0)
     - Header and keys, pin edges facing the key-compare unit between them
   * - Pick channel
     - The context register files, backed onto node macros 1 and 2 with their
       pins toward the channel, the ready flops, the age matrix and the slot
       select
   * - Node macros 2 (MY) and 3 (R0)
     - Pointers, pin edges facing the pointer select and the miss match
       between them
   * - Probe channel
     - The range compare, the miss queue and the response queue
   * - East edge
     - The range-key macro, the three tag-state macros and the policy macro,
       stacked from the south with their pins toward the probe channel
   * - North strip, above the node macros
     - The port registers and the fill register

Every macro has its signal pins on one edge, on M4, which is why the node
macros stand in mirrored pairs. The core's height is fixed by the node macros,
their halo and the north strip. The die is the outline that RTL freeze fixed
for 52% utilization, 237.6 x 99.36 um, with a core of 235.44 x 95.04 um
(22,376.2 um2). The synthesized slice fills it to 52.83% (4,016.6 um2 of
cells with scan flops, 94.9 um2 of taps and 7,709.7 um2 of macros), so the
52% target is missed by 0.83 points, and 186 um2 less cell area would meet
it. The pick channel is held below 60% local density, so that revision
B's cells fit beside it and the ECO moves no more than 300 cells.

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 45

   * - Clock
     - Period
     - Mode
     - Use
   * - ``clk``
     - 1.111 ns
     - ``func``
     - Lanes, both AXI ports and every slice
   * - ``hclk``
     - 4.0 ns
     - ``func``
     - AHB port, asynchronous to ``clk``
   * - ``clk`` and ``hclk``
     - 10.0 ns
     - ``shift``
     - Scan shift, both pins at 100 MHz

The slice's clock tree is built to a planned insertion delay of 240 ps at
SS, with the macro clock pins on the same tree as the registers. The
memories' clock pins are taken off the net while the tree is built, and each
then gets a clock buffer of its own, fed from the net above the nearest leaf
buffer that no clock gate lies behind, so that it arrives with the
registers. The figure is the routed tree's mean arrival (239.9 ps in run
``slice-signoff-2``) and is kept fixed in the project's clock check and the
top's tree, so that a rebuilt slice fits the same top. Skew may take 50 ps at
either level. The top's tree delivers ``clk`` to each
slice's ``clk`` pin earlier than to its own registers by that delay, so the
registers of both levels share one mean clock arrival. The project's own
script measures skew and insertion delay at each level and flat.

Top clock structure
~~~~~~~~~~~~~~~~~~~

The top's clock structure is placed by script from the floorplan. A trunk of
``BUFx16f`` buffers runs from a root buffer at the ``clk`` pin on the west
edge to a node in the middle of the hub, and from there to a node beside
each slice's clock pin: north to slices 2 and 3, south down the west column
to slices 4, 1 and 0, and east across the hub and the strip to slices 7, 6
and 5. Each node feeds the next one along its column. A slice's pin hangs on
its node through a ``BUFx8`` leaf buffer. The top's own registers fall into
clusters around seeds (beside each slice pin, the quarters of the hub, the
halves of the strip and the foot of the channel between the columns), and
every cluster has a tap buffer at its middle, with a tree of its own built
by the tree builder. The registers beside a slice hang on that slice's node,
so that the slice and its neighbours part only at the last node. The hub's
and the strip's clusters hang on a registers node in the hub behind one
shared delay chain. The clock gates of a cluster have a tap of their own, and
each gate drives its registers through one ``BUFx16f`` for every compact
group of up to 64, so that the gate is clocked one buffer ahead of them. The
trunk's nets are routed on M6 and M7 at double width and spacing.

The expected figures follow from the die at SS. The longest branch, from the
pin to slice 5, is about 730 um and has seven trunk stages and the leaf
buffer. A ``BUFx16f`` driving 150 um of double-width M7 (about 30 fF) takes
about 31 ps, and the wire with its vias about 15 ps more, so with the 5%
late derate the branch takes about 8 x 50 ps, or 400 ps, to slice 5's pin.
Every other slice pin is brought to that time by ``BUFx4`` delay buffers of
about 24 ps before its leaf. The registers must come one slice insertion
delay later, at about 400 + 240 = 640 ps. Each cluster reaches that time
through delay buffers before its tap, the hub's and strip's mostly in their
shared chain. Skew is set by three parts: the tree builder's bound within a
tap (20 ps), the step of a delay buffer, which leaves a cluster or a leaf
group up to 19 ps early or 5 ps late of its aim, and the difference between
the global routes, on which the tree is balanced, and the extracted wires.
The expected skew at SS is therefore about 40 ps over the top's registers,
under the 50 ps limit, and the slice pins lead by 240 to 255 ps, since the
lead is aimed 8 ps above the plan. Note that a delay buffer speeds up more
from SS to FF than a trunk stage with its wire, so clusters that are lined
up at SS part at FF. The shared chain keeps that part common to the hub's
and strip's clusters, where the port registers stand.

The first measured figures came from the project's clock check on the extracted
wires of run 13 in the run record "Top clock on the integrated design: hold,
shift crossings and skew". Sign-off and the clock check extract the wires
from the written DEF, and on those the east branch comes out 16 to 25 ps
slower than on the global routes that the tree is balanced on, while the
west stays within 5 ps. The tree stage therefore aims everything on the west
branch and in the hub 28 ps later. The widest spread is inside the hub's and
the strip's gate clusters, whose registers are lined up in whole delay
buffers.

Flat across the hierarchy, the clusters that a whole delay buffer leaves late
set the extremes: at FF the AHB cluster, behind eight delay buffers, and at
SS the strip gates' cluster, behind a slow first tree buffer. A trim stage on
the routed database gives those ten buffers the SLVT threshold, which shares
the cells' outline and pins, so that no cell or wire moves (run record "Top
clock trim: the flat skew within 75 ps"). SLVT speeds a buffer up about three
times as much at SS as at FF, so the AHB cluster's tree under its tap keeps
LVT: with it the cluster would become the top's earliest at SS by more than
the 50 ps skew allows. The measured column is the clock check on the trimmed
layout of that record (run ``trim_2``); before the trim it read 685.0 ps
mean, 49.8 ps skew and 244.3 to 257.6 ps of lead.

======================================= ============ ====================
Figure, at SS unless named              Expected     Measured
======================================= ============ ====================
Slice 5's pin                           400 ps       430.0 ps
Registers, mean insertion delay         640 ps       684.0 ps
Skew over the registers and slices      40 ps        44.2 ps
Slice pins ahead of the registers       240 to 255   243.2 to 256.5 ps
Flat skew over every register, SS / FF  at most 75   66.7 / 71.2 ps
======================================= ============ ====================


Port budgets count from the mean clock arrival at the registers. The top's
budgets are the specification's targets.

.. list-table::
   :header-rows: 1
   :widths: 25 25 30 20

   * - Ports
     - Input and output delay
     - Driver assumed
     - Load assumed
   * - ``lane_*``
     - 450 ps
     - ``BUFx4_ASAP7_75t_R``
     - 4 fF
   * - ``axi0_*`` and ``axi1_*``
     - 400 ps
     - ``BUFx4_ASAP7_75t_R``
     - 4 fF
   * - ``ahb_*``
     - 2.0 ns
     - ``BUFx4_ASAP7_75t_R``
     - 8 fF

Every net across a slice boundary runs from a register of one level to a
register of the other. The delay that one level assumes outside it is the part
that the other level may take. The slice's input or output delay on such a net
and the top's output or input delay on it must therefore add up to at least
one period less the setup uncertainty, 1,081 ps, so that the two parts fit one
cycle when the levels are timed flat. The slice's budgets stand in its
constraints and are handed over with its timing model.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Slice ports
     - Budget outside the slice
     - Reason
   * - Probe, fill and configuration inputs, ``rst_n``, ``scan_in``
     - 555 ps
     - Registered at both levels, so the cycle is split evenly
   * - Response, miss and configuration outputs, ``scan_out``
     - 555 ps
     - As above
   * - ``resp_ready``, ``miss_ready``, ``probe_ready``, ``fill_ready``
     - 780 ps
     - The top's arbiter or stall logic lies on the path outside

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Setup uncertainty
     - 30 ps
   * - Hold uncertainty
     - 8 ps
   * - Cell and net derate (OCV)
     - 5%, early and late
   * - Derate on macros with a typical view only
     - 10%
   * - Setup corner
     - SS, 0.63 V, 100 C
   * - Hold corners
     - SS, and FF at 0.77 V, 0 C

The AHB port crosses to ``clk`` by a four-phase request and acknowledge
handshake. Address, write data and direction are held stable while the request
is high, and read data while the acknowledge is high, so only the request and
the acknowledge pass through two-flop synchronizers. Every path between the
two domains is bounded to 1.111 ns, counted without clock latency, and has no
hold check. The two reset synchronizers take their pins as asynchronous inputs.

Power
-----

======= ========== ==========================================================
Level   Layers     Use
======= ========== ==========================================================
Slice   M1, M2     Cell rails
Slice   M5         Straps, with straps across each macro's M4 supply pins
Slice   M6         Straps, and the slice's supply pins
Top     M1, M2     Cell rails in the hub, the strip and the channels
Top     M5, M6     Straps every 10.8 um per rail where the top has cells
Top     M7         A VSS and VDD pair every 21.6 um and one on the middle
                   of each slice column, joined to the slices' M6 pins at
                   every crossing
Top     M8, M9     Mesh of 1.5 um straps every 5.0 um per rail, fed from the
                   bumps
======= ========== ==========================================================

The bumps stand at a 40 um pitch for each rail, 150 for VDD and 156 for VSS
over the L. VSS's bumps are offset from VDD's by 22.5 um in both directions,
half a bump pitch and half a mesh pitch, so that they land on VSS straps.
Each bump has a 12 um pad, which lands on the three M9 straps of its rail
below it. The sign-off is fed at every crossing of the rail's M8 and M9
straps under a pad, nine points a bump. The bump columns are placed from the
slices (see below), and the rows start 30 um above the core's south edge.

The static drop is at most 3% per rail, 18.9 mV at 0.63 V. Because the drops
of the two levels add, the slice is allowed 1% (6.3 mV) and the top 2%
(12.6 mV). The sign-off computes power and drop at the typical corner, where
the top's 2% is 14.0 mV of 0.7 V. Macro power is counted as follows.

====================== ====== =========== ===========
Macro                  Count  Each        Per slice
====================== ====== =========== ===========
``fakeram_256x128``    4      1.2 mW      4.8 mW
``fakeram7_64x256``    1      1.2 mW      1.2 mW
``fakeram7_64x28``     3      0.5 mW      1.5 mW
``fakeram_32x46``      1      0.5 mW      0.5 mW
``fakeregfile_32x46``  2      0.5 mW      1.0 mW
Total                  11                 9.0 mW
====================== ====== =========== ===========

The 88 macros of the top thus count 72 mW. The cells' power is taken from the
final netlist with its parasitics, on the activity of the sustained workload.

Grid sizing
~~~~~~~~~~~

The slice's sign-off gives 47.4 mW for one slice on the sustained workload
(run ``slice-signoff-2``), so each slice draws 67.7 mA per rail at 0.7 V.
Over its 237.6 x 99.36 um that is a density *j* of 2.87 uA/um2, and the
eight slices draw 542 mA per rail. The top's own cells drew about 14 mW in
the top's first sign-off run (``homam_ixc_signoff_1``, 393 mW in all), nearly
all of it in the hub and the strip, about 0.4 uA/um2.

The sign-off takes these resistances for the kit:

=========== ========================
Layer       Resistance
=========== ========================
M6          0.38 ohm/sq
M7, M8, M9  0.401 ohm/sq
V6, V7      8.2 ohm a cut
V8          6.3 ohm a cut
=========== ========================

*Mesh.* The top routes no signal above M7, so M8 and M9 are made as dense as
the rules allow. A strap may be at most 2.0 um wide, and long straps over
1 um wide must stand 1.0 um apart. Straps of 1.5 um with 1.0 um spacing give
a pitch of 5.0 um per rail, which divides the bump pitch, and cover 30% of
each layer for each rail. Each rail's mesh is therefore a sheet of about
0.401 / 0.30 = 1.34 ohm/sq (*R*) in each direction. A bump feeds a
40 x 40 um cell, 4.6 mA over a slice. For a sheet fed at points on a square
lattice, the drop from a contact of radius *r* to the edge of its cell is
about ``I R / 2π × (ln(b / r) - 1/2)``, where ``b = 40 / √π = 22.6 um``. With the
pad's nine points (*r* about 6 um) this is 0.8 mV. A 1.6 um strap every 40 um
per rail fed at one point (10 ohm/sq, *r* about 0.8 um), as in the first top
layouts, gives 21 mV by the same estimate.

*M7.* The strap is 0.544 um wide, the widest in M7's width table, so it has
0.74 ohm/um. It collects the current of a strip of its pitch *p* and is fed
by an M8 strap of its rail every 5.0 um, which gives a drop of
``j p × 0.74 × 5.0² / 8``, 0.14 mV at *p* = 21.6 um. The slice's M6 pins
(0.288 um, 1.32 ohm/um, one per rail every 2.7 um) bring the current sideways
to the straps, for ``j × 2.7 × 1.32 × p² / 8``, 0.6 mV at 21.6 um. The
pitch of the first top layouts, 21.6 um, therefore stays. Two needs add to
it:

- The drop analysis draws a slice's current from the middle of each of its
  M6 pins, not along them, so the whole 67.7 mA rises near one line, the
  slice's middle (x = 120.1 um in the west column, 368.5 um in the east). A
  VSS and VDD pair is therefore added on each column's line, each strap
  0.75 um from it, with a V6 array of 28 cuts (0.29 ohm) at each of the 35
  pins of each rail. The 0.96 um gap inside the pair keeps about 12 M7
  tracks free above the slice's ``clk`` pin, which is at the same x.
- M7 is the top's only signal layer over the slices. A pair and the spacing
  around its straps take about 23 M7 tracks, so the 12 pairs across a
  slice leave about 3,400 of its 3,712 tracks. The busiest line across a
  slice in run ``homam_ixc_route_2`` crossed 846 M7 wires. Every strap runs
  the whole height of the core, so a route over a slice never meets a strap
  where it enters a channel, where only M7 can turn it. With pairs every
  10.8 um over the slices, one pair fell on each edge of the channel between
  the columns, and the global routes beside slot 3 ran short of tracks.
  Pairs that stopped at the slices' edges met the hub's straps instead, and
  the global routes around slice 2 ran short.

*Bumps.* VDD's bump columns stand 11.25 um west of the west slices' middle
(x = 120.1 um) and VSS's 11.25 um east of it, so that each rail has a column
equally near that line. The east slices' middle (x = 368.5 um) is 248.4 um
further, so there VSS's column is 2.85 um east of it and VDD's 19.65 um
west.

*Hub and strip.* The top's own cells draw about a seventh of the slices'
density. An M6 strap (1.32 ohm/um) that collects a 10.8 um strip between M7
crossings 21.6 um apart drops ``0.4 uA/um2 × 10.8 × 1.32 × 21.6² / 8``,
0.33 mV, so the hub and the strip keep the 10.8 um M5 and M6 straps of the
first layouts. That is the average. At the hub's east edge, where the AXI 0
port's buffers are packed and the last M5 strap stands 8 um from the edge,
the drop came to 8.8 mV in run ``homam_ixc_pdn-1``, within the 14.0 mV.

Sizes and margins
-----------------

Macro area per slice, from the macros' LEF sizes:

====================== ====== ================ ==============
Macro                  Count  Size (um)        Area (um2)
====================== ====== ================ ==============
``fakeram_256x128``    4      16.72 x 84.0     5,618
``fakeram7_64x256``    1      33.25 x 46.8     1,556
``fakeram7_64x28``     3      14.63 x 6.0      263
``fakeram_32x46``      1      6.08 x 11.2      68
``fakeregfile_32x46``  2      6.08 x 16.8      204
Total                  11                      7,710
====================== ====== ================ ==============

The slice is planned at 22,000 cells with 32 contexts. At an average of about
0.12 um2 a cell, an estimate until synthesis gives the figure, the cells and
taps take about 2,700 um2. At 52% utilization (cells, taps and macros over the
core) the core is then (2,700 + 7,710) / 0.52, about 20,000 um2, laid out as
about 210 x 95 um. The node macros are 84 um tall, so they leave about 11 um
of the core's height above them for the north-edge registers.

The top's box follows from the slots, and is an estimate because it rests on
the slice's size. Two columns of 210 um and a 12 um channel give 432 um, about
450 um with the die edges. The west column holds five slices of 95 um, the hub
of 107 um (a slot and the channel below it) and four channels, 630 um in all.
The east column holds three slices, three channels and the 36 um strip, 357 um,
under a notch about 340 um tall. The plan keeps the box at about 700 um tall,
so about 70 um of the west column's height stays spare until the first top
floorplan uses it.

The first layouts replace these estimates (run records ``slice-contexts-24``
and ``homam_ixc_place_4``). With 32 contexts the slice synthesized to 27,569
cells, so it is built with 24, the count of the accepted range nearest the
plan: 25,294 cells and 3,823 um2 of cells and taps at the floorplan. At 51.96%
the core is 235.44 x 95.04 um, and the die 237.6 x 99.36 um. The top's die is
therefore about 500 x 700 um, with channels of 10.8 um.

A hit takes 10 cycles, port to port, without contention. The request is
accepted in cycle 0, and the table gives the register whose output is valid in
each cycle after it. The response is on ``lane_rsp_valid`` in cycle 10.

====== ==================================================================
Cycle  Register
====== ==================================================================
1      Lane request register
2      Request crossbar register
3      Slice port register, read by P1
4      Policy and tag macro outputs, read by P2
5      Range compare register, the P3 buffer
6      Node macro output, read by S2
7      Key compare register, read by S3
8      Slice response register, written by S3
9      Response crossbar register
10     Lane response register
====== ==================================================================

Each slice starts one walk step per cycle, so the eight slices give 8 steps
per cycle, and at 900 MHz 7,200 million steps per second. Random keys through
one register per lane reach only about 5 probes per cycle, so the sustained
workload is defined to reach the peak. After a warm-up that fills the cache
from DRAM, every lane is valid every cycle, lane *i*'s *n*-th probe goes to
slice (*i* + *n*) mod 8, and every probe hits a leaf. The steps are counted
from the slices' counters over the AHB port, over a window after the warm-up.

The pick loop must close in one cycle in each of its two halves. At SS with 5%
OCV the usable time is the period less the setup uncertainty, 1,111 - 30 =
1,081 ps, and it holds the derated clock-to-output, logic, wires and setup.
The figures below are the plan's estimates, chained from the SS library. The
node macro's 240 ps in them rests on its typical-only view (218 ps and the 10%
derate), so it is an estimate too.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Half of the loop (LVT)
     - Plan's estimate
     - Margin
   * - Compare, as first sketched: node macro, key compare, one-hot, pointer
       select, then the 16-entry match
     - 1,190 ps
     - 110 ps short
   * - Compare, with the eight pointers matched in parallel with the key
       compare
     - 940 ps
     - 140 ps
   * - Pick: age matrix, encode, slot select, wire to four node macros,
       setup
     - 830 ps
     - 250 ps

The first sketch of the compare half took about 1,510 ps in RVT and 1,020 in
SLVT. The loop is therefore built in LVT, with SLVT on its worst stages within
the 25% share of cells. The first placed slice reports both halves. If either
misses, useful skew on the macro clocks is the next remedy.

Verification
------------

The specification and a reference model of the walk come before the RTL. The
self-checking top-level testbench is written from the specification and the
interface page by an engineer other than the RTL's author. It drives the lanes,
models DRAM behind both AXI ports and drives the AHB port, and it checks every
response and every AXI read against the reference model. A run is chosen with
``+test=NAME``. The runs cover the sustained workload, hit latency, tree and
hash regions with their insert and bypass masks, merged misses from many lanes,
full contexts and a full miss queue, fill back-pressure, AXI error responses,
tag flushes and policy writes in traffic, and each domain's reset alone in
mid-traffic with an access in the first cycle after it. Each case of the design
review has its run. The flush run ends with walks that a flush finds in their
slice, which must insert nothing after it. The sets run ends with two inserts
into one set in the same cycle and one cycle apart, after which the set must
hold all three nodes. The placement run ends with walks that take a kept line
under another tag, whose node must then cover their own keys. Each of these
runs can also be made alone (``+test=flush_walks``, ``+test=set_inserts`` and
``+test=kept_line``). The sustained workload prints ``FIGURE msteps_per_s`` and
gives the activity for power, and the hit test prints
``FIGURE hit_latency_cycles``. After RTL freeze the sustained workload's port
trace is kept, and every later change of revision A must reproduce it cycle for
cycle.

The kept trace is ``tests/golden/workload_trace.txt``. It holds every output of
``homam_ixc`` and every input that the testbench drives, sampled at each rising
edge of ``clk`` after the core reset ends, and the AHB port at each rising edge
of ``hclk``. A line is written only for an edge at which some port changed.
``make check-golden-trace`` runs the workload (``+test=workload +seed=1``) with
``+trace_check`` and stops at the first edge and port that differ, and
``make golden-trace`` writes the trace again from the RTL. The trace applies to
revision A only, because revision B lets a walk woken by a fill take the next
pick, which moves the ports' timing. The testbench draws its stimulus from the
simulator's random numbers, so the trace belongs to the simulator that wrote
it, and a change of the testbench that draws them differently needs a new trace
from the frozen RTL.

Every run is also made in the four-state simulator (``make bench-four-state``),
beside the sign-off command's runs in Verilator. The two simulators draw
different random numbers from the same seed, so a run does not drive the same
stimulus in both. A check must therefore hold for every stimulus that its run
can draw. The full-contexts run, for example, withholds fills with no level
below the root inserted, because a walk that merges into another walk's miss
entry leaves an entry unused, and 24 contexts then need not fill all 16.

Two runs are not in the sign-off command's list, which holds twelve at most.
The power-up run is described below. The register-map run
(``+test=register_map``, ``make bench-register-map``) reads the control
register after reset, after a write of every bit except the flush bit, and just
after a flush is started. It compares every slice's counters at the addresses
of the register map with the testbench's counts. It then checks that writes to
the counters and to the control register leave the counters unchanged, that an
AHB reset alone keeps them and that a core reset alone clears them.

A run that fails on the current RTL stays in and is listed in
``signoff/pending`` under ``checks:`` and the make target's name, with the
failing case. Such a target then passes with the row, and fails once its runs
all pass, so that the row is removed.

The miss queue, the fill register and the slot protocol are model-checked in
Murphi before their RTL, in one model of the messages and one of the step
pipeline, cycle by cycle, at the smallest size at which requests collide. They
check ownership, data, order and deadlock. Each counterexample becomes a
testbench run.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Where
     - What runs
   * - CI (``bash .ci/run``)
     - The sign-off command's lock, design, bench, mutant and coverage
       checks at both levels. Every run in the four-state simulator, with
       the power-up and register-map runs. The flow through global placement of the slice,
       and an equivalence proof of its last netlist. The sign-off command's
       early checks on every level. The check of the placed design against
       the floorplan and scan targets.
   * - ``make bench-power-up-verilator``
     - The power-up runs in Verilator from random initial values, outside
       CI because the build takes several minutes
   * - ``make signoff``
     - Every level from a clean checkout to GDS, revision B included, the
       full sign-off at every level, and the project's own scripts. These are
       a scan shift simulation through every chain, a four-state simulation
       in which no control output is unknown after reset, flat timing across
       the hierarchy, clock skew and insertion delay, the SLVT share, and the
       count of cells that the ECO moves.
   * - ``make model``
     - The Murphi models, outside CI

Power-up
~~~~~~~~

The power-up run (``+test=power_up``) starts the design from an arbitrary
state with both reset pins falling before the first clock edge. With
``+reset=both`` both pins are released after six cycles of ``hclk``, the core
pin first. With ``+reset=core`` the core pin is held after the AHB reset has
ended, and an AHB read in the first cycle after the AHB reset must get an ERROR
response before the core pin is released 20 cycles of ``clk`` later. With
``+reset=ahb`` the AHB pin is held for another 30 cycles of ``hclk`` while the
lanes run. Requests wait on every lane through the reset.

The testbench checks the ports in the middle of every cycle, from the first
rising edge of each clock on, because every output comes from a register with
a synchronous reset. While a domain is in reset, that is until the second
rising edge of its clock at which its pin is sampled high, these must hold:

==================================== =====================
Port                                 Value
==================================== =====================
``lane_req_ready``                   0
``lane_rsp_valid``                   0
``axi0_arvalid``, ``axi1_arvalid``   0
``axi0_rready``, ``axi1_rready``     0 or 1, never unknown
``ahb_hreadyout``                    1
``ahb_hresp``                        0 (OKAY)
==================================== =====================

The AHB values must also hold after the AHB reset until the first transfer
starts. ``lane_req_ready`` must stay low in the cycle after the core reset
ends, and be high on every lane after the third rising edge at which ``rst_n``
is sampled high. Each waiting request must be taken at the next edge. No
response and no AR may appear before a probe has been taken. The run then reads
the identification register with its address phase sampled at the edge that
ends the AHB reset, writes a policy and checks 240 probes and the counters.

``make bench-power-up`` runs the three holds from random start states 1 to 3 in
the four-state simulator, which keeps the design in two states for this.
``make bench-power-up-verilator`` builds the testbench in Verilator with
random initial values (``--x-initial unique``) and runs the same nine with
``+verilator+rand+reset+2``, which also randomizes the testbench's own
uninitialized variables. The sign-off command builds its bench the same way,
so the run would start from a random state there too if it were listed with
``+verilator+rand+reset+2`` among its plusargs.

Verilator ends the top's resets early, so the Verilator runs fail while the
four-state runs pass. It evaluates the kit's model of ``DFFASRHQNx1`` with
blocking assignments at the clock edge, and every flop clocked at that edge
then reads the cell's new output. The synchronizer's second stage, the
retiming registers and the lanes' ready registers therefore all leave reset at
the first edge at which the pin is sampled high. This does not depend on the
phase of the cycle in which the pin rises. You must take the reset timing at
the ports from the four-state simulator.
