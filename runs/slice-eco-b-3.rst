Slice revision B, a small ECO that routes clean
===============================================

``make eco-slice-b`` on revision A's final routed slice (the layout of runs
``slice-signoff-3`` and ``slice-signoff-4``), on commit ``6444bad`` and again,
with the same figures, after the net names were fixed (below). Revision A was
not rebuilt (``make -o build/ixc_slice/fix/ixc_slice.odb``). The cone search
took 4 minutes and the layout stage 13, at four threads.

Cause of the large patch
------------------------

In run ``slice-eco-b-2`` the cone search copied the synthesized revision B
logic of 907 endpoints. Most of them (the age matrix, the P3 row and port
registers, the alternate row of S2) change only because revision B's fill
pick blocks the ordinary picks. In the RTL that is one term:
``take_context``, ``take_first`` and ``pick_taken`` read ``s2_write or
fill_pick`` where revision A reads ``s2_write``. Revision A's netlist has no
single net for any of those three signals, because synthesis merged the slot
write's inverted output into the gates that follow, so the search found no
net of revision A that could carry the new function and copied every cone
behind it.

Fix
---

``scripts/eco_revb_hand.py`` makes two edits on revision A's netlist before
the cone search, and ``scripts/eco_cones.py --hand`` applies them before it
compares the endpoints:

- A new net carries ``not (s2_write or fill_pick)`` (three cells from the
  fill ports and the register). Each gate behind the register's output is
  classed by the endpoints that it reaches. The node memories' enable, write
  enable and address and the scan path keep the slot write, since revision B
  reads the register itself there. Of the 1,339 gates behind the register,
  1,269 reach only picks and read the new net in place (48 pins rewired), 10
  reach both kinds of endpoint and are copied for the pick side, and 60 keep
  the slot write.
- The readers of the five removed first-waiter registers
  (``u_misses.landed_first``) read the register's inverted output as 0, so
  the first waiter reads as context 31, which does not exist. Revision A's
  one-cycle-late fill wake then never fires, which is revision B's rule
  (eight pins tied).

The cone search then finds 123 endpoints that differ, gives four frozen nets
new drivers (``u_fill.free_next``, ``fill_ready``, the context row read
enable and the S2 valid), and copies the cones of the 118 endpoints left:

=================================  =========
Endpoints copied                   Count
=================================  =========
Context source fields              48
Context wait and busy flags        48
Context row read address           10
S2 context and source              8
S2 slot write, fill flag, alternate  3
Fill register's clock gate enable  1
=================================  =========

The source fields differ only where their clock gate is off (revision B
loads the error source in the branch that revision A gave the fill source),
and the wait and busy flags take the fill pick of the picked context.

.. code-block:: text

   eco_revb_hand: the slot write's cone has 1339 gates: 1269 reach only picks (48 pins rewired in place), 10 reach both and are copied, 60 keep the slot write; 0 pick endpoints rewired
   eco_cones: 123 of 10812 endpoints differ before new drivers
   eco_cones: 334 new logic cells, 60 cells of the layout rewired in place, 4 nets with new drivers, 118 endpoints rewired, 0 registers added and 6 removed

``make equiv-slice-b`` proves the routed netlist equal to the patched RTL:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free

The first sign-off run stopped in every netlist check, because the hand
edits named the blocking net and its cell alike (``eco_h_nblock``), which
sign-off's netlist reader refuses. New nets now take a ``_Y`` suffix, the
patch reader refuses such a clash, and ``make test-checks`` sees it refuse
one (``tests/cases/eco_clash.txt``).

Figures
-------

Cells are counted against revision A, fill cells apart, by the ECO stage
(``build/ixc_slice_b/eco/figures.txt``). Slack is the flow's own, on extracted
wires, in the functional mode.

==============================  ============  ============  ============
Figure                          Revision A    Run -2        This run
==============================  ============  ============  ============
Cells added                                   4,667         642
Cells removed                                 1,295         216
Cells moved                                   1             3
Cells resized                                 3,104         3,031
Nets rerouted                                 9,848         1,431
Router violations               0             30,399        0
Setup, SS                       +3.6 ps       -242.8 ps     +0.2 ps
Setup, FF                       +77.9 ps      +48.7 ps      +166.7 ps
Hold, FF                        +1.3 ps       +8.1 ps       +0.1 ps
Hold, SS                        +8.3 ps       +7.2 ps       +8.6 ps
Pick loop, compare half         +56.7 ps      -242.8 ps     +50.7 ps
Pick loop, pick half            +71.8 ps      -19.9 ps      +87.2 ps
SLVT share                      11.5%         22.1%         18.8%
==============================  ============  ============  ============

Of the 642 cells added, 347 are the patch itself and 295
came from repair. Repair of the new cells alone took setup from -1,027 ps
to -98.1 ps on global routes, and threshold swaps along the paths through
them (the resized cells, which keep their width and place) closed the rest.
Moved and removed together are 219, against the goal of 300. The scan
chains lose the six removed flops (1,172, 1,171, 1,167 and 1,172 stages).

Repair of the last slew miss
----------------------------

The first whole sign-off run on this layout (``signoff run
signoff/ixc_slice_b.toml -j 4 --record``, 47 minutes) passed every check but
one:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail slew/func/SS: 1 pins over; worst eco_b_330/B3 0.2557 ns (at most 0.25)
   SIGNOFF FAIL ixc_slice_b (not signed off): 28 passed; failed: electrical

The net is an old net of revision A, driven by an INVx1 (``remap10066``) that
the cone search reads from a new gate about 40 um away. Repair held revision A's
cells, and the ECO stage timed slews with both corners loaded, which reads
them low. The new repair stage (``flow/ixc_slice/eco_fix.tcl``, ``make``
target ``build/ixc_slice_b/fix/ixc_slice.odb``) lists the pins over 225 ps
with the open timer (``scripts/slow_pins.tcl``), which now extracts the DEF
itself with the kit's via resistances and reads back the result. Its list
matches sign-off's figure at that pin:

.. code-block:: text

   eco_b_330/B3 255.67 remap10066
   hold21092/A 239.98 u_misses.g_entry[4].lo_q[7]$_DFF_P_
   hold21071/A 226.16 rebuffer7163

Before the via resistances, and before the extracted wires were read back,
the same script listed no pin at all. The stage sized up the three drivers
(two INVx1 to INVx3 and one SDFHx1 to SDFHx3) with every other cell locked,
rerouted their 9 nets with no router violation, and the equivalence check
passed again. The open timer, on the same extraction as sign-off's, reads
setup at SS of +7.8 ps before and +7.7 ps after this stage (at
``u_contexts.wait_line[13]``).

The compare half of the pick loop, from a node memory to the age matrix,
ends at ``u_pick.g_row[11].g_column[21]`` with +50.7 ps; the pick half runs
from ``u_contexts.ready[8]`` to node memory 0's address with +87.2 ps, the
same path as in revision A.

Sign-off
--------

``signoff run signoff/ixc_slice_b.toml -j 4 --record`` on the repaired layout
(the working tree of commit ``e236ea8``, whose slice flow and RTL are those of
the commit; the run record is this file) passed every check:

.. code-block:: text

   SIGNOFF PASS ixc_slice_b: 29 passed

The figures that it wrote into ``runs/signoff.csv`` (rows ``ixc_slice_b``):

==============================  ============
Figure                          Value
==============================  ============
Setup slack, SS                 +7.7 ps
Hold slack                      +9.5 ps
Cells moved or removed          217 (goal at most 300)
Registers removed               6
Timed endpoints                 21,246
Cell area                       4,824.8 um2
Power                           47.46 mW
==============================  ============

Sign-off counts 217 cells of revision A moved or removed, where the ECO
stage's own count gives 219 (216 removed and 3 moved); the cause of the
difference of two was not traced. Sign-off's figure is the one that the goal
judges.

What this run does not cover: the project's own scripts on revision B
(``make checks-b``: flat timing, clock check, scan shift, four-state
reset, SLVT, utilization) were not run on this layout in this session, and
the top's revision B run is recorded apart.
