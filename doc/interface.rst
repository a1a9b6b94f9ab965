Homam-IXC interface
===================

Homam-IXC caches the nodes of B+trees and chained hash tables for the query
engines of an analytics accelerator. An engine sends a probe with a key, a
region and a walk tag on one of eight request lanes. The cache resumes the walk
at the deepest cached node whose key range covers the key, fetches the rest of
the path from DRAM over two AXI4 read ports, and answers on the same lane with
the walk tag, a status, the level at which the walk resumed and a result.
Software configures the regions and reads statistics over an AHB-Lite port.

This page gives what is seen at the ports and in the registers, fully enough to
verify the design from. The internal pipelines are described in the
specification.

Clocks, resets and modes
------------------------

=========== ========================================================================
Name        Description
=========== ========================================================================
``clk``     Core clock, 900 MHz (1.111 ns). The lanes and both AXI ports are on it.
``hclk``    AHB clock, 250 MHz (4.0 ns), asynchronous to ``clk``.
``rst_n``   Core reset, active low, asynchronous at the pin, synchronized inside.
``hresetn`` AHB reset, active low, asynchronous at the pin, synchronized inside.
``func``    Functional mode: ``scan_en`` = 0, ``test_mode`` = 0.
``shift``   Scan shift: ``scan_en`` = 1, ``test_mode`` = 1, both clocks at 100 MHz.
=========== ========================================================================

Each clock must run while its reset is asserted, for at least 4 cycles of that
clock. At power-up both resets must be asserted together, and released in any
order. Asserting both resets together is a power-up reset, which is allowed only
while no AXI read is outstanding.

A reset takes effect as soon as its pin falls, also while its clock is
stopped. ``lane_req_ready`` and ``lane_rsp_valid`` fall together with
``rst_n``, without waiting for a clock edge. ``axi0_arvalid`` and
``axi1_arvalid`` are low whenever both reset pins are low, so they are low
from the moment power-up reset is asserted, before the clocks run.

A reset ends at the second rising edge of its clock at which its pin is sampled
high, because each reset passes a two-flop synchronizer. The AHB port serves a
transfer whose address phase is sampled at any rising edge of ``hclk`` after
``hresetn`` rises, so a master can start a transfer in the cycle in which it
releases the reset. The port takes such an address phase while its own reset
is still asserted, and relies on two rules of AHB to do so: the master drives
``ahb_htrans`` as IDLE while ``hresetn`` is low, and releases ``hresetn``
just after a rising edge of ``hclk``. From the first edge of ``hclk`` at which
``hresetn`` is low, ``ahb_hreadyout`` is high and ``ahb_hresp`` low until the
next transfer, whatever state the port powered up in.

The lanes raise ``lane_req_ready`` at the third rising edge of ``clk`` at which
``rst_n`` is sampled high, one edge after the core reset ends. The ready
register of each lane is cleared by the synchronized reset, so it adds a third
stage to the two of the synchronizer. A request that waits at the end of the
core reset is therefore accepted at the fourth rising edge at which ``rst_n``
is sampled high, and a testbench that checks the first accept must expect it
there.

Ports
-----

All ports except the AHB port are on ``clk``. Every input is registered at the
top, and every output comes from a register.

=================== ===== ===== ===============================================
Port                Dir   Width Description
=================== ===== ===== ===============================================
``lane_req_valid``  in    8     Request valid, one bit per lane
``lane_req_ready``  out   8     Request accepted when valid and ready are high
``lane_req_data``   in    384   Lane *i* uses bits [48 *i* + 47 : 48 *i*]
``lane_rsp_valid``  out   8     Response valid, one bit per lane
``lane_rsp_ready``  in    8     Response taken when valid and ready are high
``lane_rsp_data``   out   384   Lane *i* uses bits [48 *i* + 47 : 48 *i*]
``axi0_arvalid``    out   1     AXI port 0 read address channel (slices 0 to 3)
``axi0_arready``    in    1
``axi0_araddr``     out   32    Byte address of a 64-byte line, bits [5:0] zero
``axi0_arid``       out   7     {epoch, slice[1:0], entry[3:0]}
``axi0_rvalid``     in    1     AXI port 0 read data channel
``axi0_rready``     out   1
``axi0_rdata``      in    512   One 64-byte beat
``axi0_rid``        in    7
``axi0_rresp``      in    2
``axi0_rlast``      in    1
``axi1_*``          \-    \-    AXI port 1, as port 0, for slices 4 to 7
``ahb_hsel``        in    1     AHB-Lite slave, on ``hclk``
``ahb_haddr``       in    12
``ahb_htrans``      in    2
``ahb_hwrite``      in    1
``ahb_hsize``       in    3
``ahb_hwdata``      in    32
``ahb_hready``      in    1
``ahb_hreadyout``   out   1
``ahb_hresp``       out   1
``ahb_hrdata``      out   32
``scan_en``         in    1     Scan enable, also the test enable of every clock gate
``test_mode``       in    1     Test mode
``scan_in``         in    8     Scan chain inputs
``scan_out``        out   8     Scan chain outputs
=================== ===== ===== ===============================================

The AXI ports issue single-beat reads. ARLEN, ARSIZE and ARBURST are not ports
and are taken at AXI's defaults (one beat, full width, incrementing).

Request and response formats
----------------------------

=============== ======= =====================================================
Request field   Bits    Description
=============== ======= =====================================================
key             [31:0]  The key that is looked up
region          [36:32] Region, which selects the policy
walk tag        [47:37] Returned unchanged with the response
=============== ======= =====================================================

=============== ======= =====================================================
Response field  Bits    Description
=============== ======= =====================================================
result          [31:0]  The value found, or zero for any other status
resume level    [34:32] Level of the first node that the walk read
status          [36:35] 0 found, 1 absent, 2 error, 3 depth exceeded
walk tag        [47:37] The request's walk tag
=============== ======= =====================================================

A response with status *error* comes from an AXI error response on a line of
the walk, or from a probe to a region whose policy has not been written since
the last core reset. In that second case the resume level is 0.

Index structures in memory
--------------------------

A node is one 64-byte line, read as one 512-bit beat. Bit 0 of ``rdata`` is bit
0 of the byte at the line's address.

=========== ============================== ==========================================
Field       Bits                           Description
=========== ============================== ==========================================
kind        [0]                            0 tree node, 1 hash-chain node
leaf        [1]                            1 for a tree leaf; not read in a hash-chain
                                           node
level       [4:2]                          Not read by the cache
count       [7:5]                          Number of valid keys, 0 to 7
reserved    [31:8]                         Not read
key *i*     [32 *i* + 63 : 32 *i* + 32]    *i* = 0 to 6
pointer *j* [32 *j* + 287 : 32 *j* + 256]  *j* = 0 to 7
=========== ============================== ==========================================

A pointer is the byte address of a 64-byte aligned line; bits [5:0] are
ignored. The cache compares keys as unsigned 32-bit numbers.

Tree region
  An inner tree node (kind 0, leaf 0) holds ``count`` separators in ascending
  order. With *j* the number of separators that are less than or equal to the
  compare value, the walk continues at pointer *j*. A tree leaf (kind 0,
  leaf 1) holds ``count`` keys, and pointer *i* is the value of key *i*. The
  compare value of a tree region is the key.

Hash region
  The compare value is the bucket, ``{16'h0, key[31:16] ^ key[15:0]}``. Tree
  nodes (kind 0) form a directory over bucket numbers and are searched with
  the bucket as above. The directory leads to hash-chain nodes (kind 1). A
  chain node holds ``count`` entry keys, compared with the key itself, and
  pointer *i* is the value of entry *i*. Pointer 7 is the next node of the
  chain, and a pointer 7 whose 32 bits are all zero ends it. A tree leaf in a
  hash region is searched with the key, as in a tree region.

A walk counts levels from 0 at the root. The node at level 7 is read like any
other. If it neither ends the walk nor holds the key, the walk answers with
status *depth exceeded* instead of going on to level 8. The walk ends with *found* when a
leaf or chain node holds the key, and with *absent* when a leaf does not, or a
chain ends without it.

Range tags
----------

The cache keeps up to 256 nodes in each slice. A cached node has a tag with the
region, the level, the kind, a chain-head flag and a key range [lo, hi] of
compare values. The range is computed when the node is fetched, from the parent
node's separators. Where the parent gives no bound on one side (the node is the
parent's first or last child), the walk's own compare value is the bound on
that side. The root's range is [0, 2^32 - 1]. A chain node reached through a
chain's pointer 7 gets the range [bucket, bucket] and is not a chain head. A
node fetched again after the slice ran out of miss entries gets the range
[value, value], except a root, which keeps [0, 2^32 - 1]. Each range
therefore lies inside the node's true range.

A probe resumes at the deepest covering node: the valid tag of the probe's
region whose range holds the compare value, with the largest level, among the
ways of the probe's set that are not being replaced and whose level is not
bypassed. In a hash region, a chain node that is not a chain head is never a
resume point. With no covering node the walk starts at the region's root.

Steering and set index
----------------------

The request crossbar sends a probe to slice
``key[2:0] ^ key[10:8] ^ key[18:16] ^ key[26:24]``, for both kinds of region.

Within a slice, the set index is six bits of the compare value *v*, chosen by
the region's offset *o*, XOR ``{region[4:0], 1'b0}``. For *o* = 0 to 6 the
bits are *v*\ [31 - 4\ *o* : 26 - 4\ *o*]; for *o* = 7 they are *v*\ [5:0].

Policy
------

Each of the 32 regions has a 46-bit policy, the same in every slice.

=========== ========= =========================================================
Field       Bits      Description
=========== ========= =========================================================
root        [25:0]    Line address of the root node (byte address [31:6])
kind        [26]      0 tree region, 1 hash region
offset      [29:27]   Set-index offset
insert      [37:30]   Bit *L*: nodes of level *L* are written into the cache
bypass      [45:38]   Bit *L*: nodes of level *L* neither resume a walk nor are
                      written into the cache
=========== ========= =========================================================

A node of level *L* is written into the cache when insert[*L*] is set and
bypass[*L*] is clear; bypass wins. With both bits clear, cached nodes of that
level can still resume walks, and no new ones are added. The masks of a walk
are those read when its probe entered the slice.

Register map
------------

Registers are 32 bits wide at word-aligned byte addresses of the AHB port. Every
access is taken as a 32-bit access to the word that holds the address.
Addresses not listed read as zero and ignore writes. Every access gets an OKAY
response, except an access that reaches the core domain while it is in reset,
or that a core reset cuts, which gets an ERROR response.

============== ======= ========================================================
Address        Access  Description
============== ======= ========================================================
0x000          R       Identification, 0x4958_4301
0x004          R/W     Control. Write bit 0 as 1 to flush every slice's tags.
                       Read: bit 0 is 1 while a flush or the tag clear after a
                       core reset is still running in any slice. The other
                       bits read 0 and ignore writes.
0x100 + 8 *r*  R/W     POLICY_LO of region *r*: policy bits [31:0]. A write is
                       held in a staging register and takes effect with the
                       next write of any POLICY_HI. It keeps its value after a
                       commit and through a core reset, and is undefined after
                       power-up. A read returns slice 0's policy bits [31:0].
0x104 + 8 *r*  R/W     POLICY_HI of region *r*: bits [13:0] are policy bits
                       [45:32]. A write commits the staged POLICY_LO and these
                       bits as region *r*'s policy in all eight slices. A read
                       returns slice 0's policy bits [45:32].
0x200 + 16 *s* R       Probes taken into slice *s*'s two-entry port, which is
                       ahead of its 24 walks
0x204 + 16 *s* R       Probes of slice *s* that found a covering node
0x208 + 16 *s* R       Miss entries allocated by slice *s* (AXI reads issued)
0x20C + 16 *s* R       Walk steps started by slice *s*: each node read, and
                       each step that reads no node (a root's fetch when no
                       node covers the key, an error answer, a retry after a
                       wait for a miss entry or a response slot)
============== ======= ========================================================

The counters are 32 bits wide, wrap around, ignore writes and are cleared only
by the core reset. An event is counted one cycle after it happens. The
counters have no enable and no clear, so to measure a rate you read a counter
at the start and at the end of a window and take the difference modulo 2^32.
A policy read before the region's first write returns an undefined value.

A policy write that changes a region's root or kind does not invalidate the
region's cached nodes. Software must flush the tags after such a write, and
after changing index nodes in memory. In a hash region the compare value is 16
bits wide, so the offset should be 4 to 7.

Ordering and outcomes
---------------------

Normal operation
  A lane accepts a request when ``lane_req_valid`` and ``lane_req_ready`` are
  high at a rising edge of ``clk``. Every accepted request gets exactly one
  response on the same lane. Responses on one lane may come in any order; the
  walk tag identifies them. Requests from different lanes to the same slice
  are served round-robin. A lane whose next request waits for a busy slice
  holds its later requests behind it.

Hit latency
  A probe that finds a covering leaf, with no other traffic, is answered
  ``lane_rsp_valid`` 10 cycles after the cycle in which the request was
  accepted on ``lane_req_valid``.

Same key or same node from several lanes
  Each probe is walked on its own. Walks that need the same line while it is
  being fetched share one AXI read when the line is to be written into the
  cache; otherwise each walk issues its own read, or may take the line with
  no AXI read if its slice still keeps it from an earlier read. A line that
  walks share is written into the cache once, under the tag of the walk whose
  miss issued the read. Every walk gets the same result, and the order of
  their responses is free.

Same set
  Inserts into one set are done one after the other. A probe to the set sees
  a node once its tag is written, and never a way that is being replaced. An
  insert takes the set's pseudo-LRU way among the ways that no live miss
  entry, waiting walk or probe holds, so it can replace a valid node while
  another way is empty.

Full contexts and full miss queue
  A slice holds 24 walks. When all are in use, its lanes' requests wait; none
  is dropped. When all 16 miss entries are in use, walks that miss wait for an
  entry and then fetch their line again.

Fill back-pressure
  Revision A: a slice holds one fill until the first walk waiting for it has
  read it, so ``axi*_rready`` can fall while a slice's fill register is full.
  Revision B: a slice takes a fill in every cycle, so ``axi*_rready`` stays
  high in every cycle after the power-up reset, and a port can return a beat
  in every cycle, back to back to one slice included.

Order after a fill (revision B)
  The walk whose read returns takes the slice's next step, ahead of walks that
  were ready before it, and the walks that shared the read become ready one
  cycle later, behind those. For the same stimulus, the cycles and order of
  responses and of later AXI reads can therefore differ from revision A. Both
  revisions keep every rule on this page. The kept port trace of the sustained
  workload holds for revision A only.

AXI error
  A beat with ``rresp`` of SLVERR or DECERR, or with ``rlast`` low, is an
  error. Every walk waiting for that line answers with status *error*. A walk
  that joins the read before its beat reaches the slice answers error too. In
  revision A the beat can wait in the top while the slice holds an earlier
  fill. The line is not cached.

Read data of another epoch
  Read data of a read issued before the last core reset is accepted and
  dropped (see *Core reset*). Every other beat must answer an outstanding
  read, as AXI requires.

Tag flush against walks
  A flush, started by writing 1 to bit 0 of the control register, makes every
  slice stop accepting probes, clear all tags, forget the lines kept in its miss
  queue, and mark lines still being fetched as not to be cached. Walks that
  their slice had taken in before the flush began finish, possibly on nodes
  read before it, and insert nothing into the cache from then on. A probe that
  is still in the request crossbar or in its slice's port when the flush
  begins is walked after the flush, like a later probe. Every probe accepted
  after the control register reads 0 sees only nodes fetched after the flush
  began.

Policy write against traffic
  A policy write completes on the AHB port after every slice has applied it.
  A probe accepted on a lane after the write completes uses the new policy.
  Walks already in a slice keep the masks they read. A probe accepted during
  the write may use either policy. A probe uses the policy that its slice
  holds when the probe enters the slice, so a probe accepted before the write
  can use the new one. A walk inserts under the offset in force when it
  inserts.

Core reset (``rst_n`` alone)
  All walks in progress are lost: no response is sent for them. The lanes
  stop accepting requests (``lane_req_ready`` low) and ``lane_rsp_valid`` is
  low from the moment ``rst_n`` falls until the reset ends. A response that is
  being offered when ``rst_n`` falls is withdrawn and is never sent. An AR that is being offered when the reset
  arrives stays valid until the AXI port accepts it, and a miss raised before
  the reset can still be issued as an AR, with the old epoch bit, at the first
  two rising edges of ``clk`` after ``rst_n`` falls. Read data for reads issued
  before the reset (including these and one then held in the AR register) is
  accepted and dropped, and no other AR is issued until all of it has returned. The epoch bit of ARID toggles once at each core reset. A pin that falls again before ``lane_req_ready`` has risen continues the reset that has just ended, and the epoch does not toggle again. After
  the reset, every slice clears its tags (64 cycles). ``lane_req_ready`` rises
  one edge after the reset ends, and accepted requests wait in the crossbar
  until the clear is done. Policies must be written again: a probe to a region whose policy has
  not been written since the reset answers with status *error*. The statistics
  counters restart at zero. An AHB transfer that reaches the core domain while
  it is in reset, or that is cut by the reset, gets an ERROR response and has
  no effect, or only part of its effect on a write that the reset cut.

AHB reset (``hresetn`` alone)
  The AHB port returns to idle. A transfer that is in progress may or may not
  take effect, and the core domain completes whatever it had started. Lane and
  AXI traffic continues undisturbed. A transfer in the first cycle after the
  reset ends is served normally.

Power-up
  Both resets asserted together also clear the count of outstanding reads and
  the AR holding register. A core reset alone keeps them. From the moment both
  pins are low, no request is accepted on a lane and nothing is offered on a
  lane or an AR channel: ``lane_req_ready``, ``lane_rsp_valid``,
  ``axi0_arvalid`` and ``axi1_arvalid`` are low, whatever state the registers
  powered up in.
