Slice revision B, the first runs of the scripted ECO (not signed off)
====================================================================

``make eco-slice-b`` on the routed database of run ``slice-signoff-2``, with
the revision B patch of ``eco/`` applied to a copy of the RTL and synthesized
by the patch's own rules. Revision A was not rebuilt: its stages were held as
they stood (``make -o build/ixc_slice/fix/ixc_slice.odb``). Every layout run
took four threads and about four minutes, detailed routing included.

The patch
---------

The patched RTL drops the fill register's hold flag and the registered first
waiter (``u_fill.held`` and ``u_misses.landed_first[4:0]``) and adds no
register, where the specification expected two new flops. So no flop joined a
clock leaf or a scan chain, and the code that does so (``connect_clock_leaf``,
``join_scan_chain``) has not run. The six dropped flops left their chains,
which were traced again from the ports and counted:

=======  ==========  ==========
Chain    Revision A  Revision B
=======  ==========  ==========
0        1,172       1,172
1        1,172       1,171
2        1,172       1,167
3        1,172       1,172
=======  ==========  ==========

``scripts/eco_cones.py`` simulates revision A's routed netlist and the
synthesized revision B on the same random values of registers, ports and
macro outputs. 448 of 10,812 endpoints differ. It then gives a net of the
layout a new driver, a constant or one of revision B's values, where that makes
more endpoints exactly equal than it makes differ, and copies revision B's
gates only where no net of the layout carries the value. The search ran on
16,384 patterns in about 25 minutes. Its 99 new drivers were then settled on
65,536 patterns, and the 43 endpoints that still differed there were rewired
to copies of revision B's cones:

.. code-block:: text

   eco_cones: 448 of 10812 endpoints changed, 0 registers added, 6 removed
   eco_cones: 99 frozen nets take new drivers, 43 endpoints still differ
   eco_cones: 346 new logic cells, 99 nets with new drivers, 43 endpoints rewired, 0 registers added and 6 removed

Figures
-------

Cells are counted against revision A, fill cells apart, by the ECO stage
(``build/ixc_slice_b/eco/figures.txt``). Slack is the flow's own, on
extracted wires, in the functional mode:

==============================  ============  ============
Figure                          Revision A    Revision B
==============================  ============  ============
Cells added                                   554
Cells removed                                 235
Cells moved                                   1
Cells resized                                 2,420
Nets rerouted                                 1,184
Setup, SS                       +5.6 ps       -41.4 ps
Setup, FF                       +76.4 ps      +167.2 ps
Hold, FF                        +7.8 ps       +10.3 ps
Hold, SS                        +11.0 ps      +11.3 ps
Pick loop, compare half         +78.4 ps      +77.7 ps
Pick loop, pick half            +155.7 ps     +42.6 ps
Router violations               0             0
==============================  ============  ============

The resized cells are threshold swaps in place, and the SLVT share stays at
23.0%. Sign-off's frozen check and goals (``signoff run
signoff/ixc_slice_b.toml --only frozen,goals``) passed the last layout:
ports, clock tree, pins, pin order and outline are kept, the six dropped
flops aside, and 235 cells moved or removed against the goal's 300. It counted
5,314 nets rerouted, where the flow counts the 1,184 whose wires it removed.
The die area goal was not measured by that partial run. On the run before,
which had moved 505 cells, the same checks failed as they should: 434 moved
or removed, and three leaf buffers of the context clock gates shifted by up
to 0.16 um.

Sign-off's own slack of revision A (``signoff run signoff/ixc_slice.toml
--only slack``) was +27.8 ps setup and +8.9 ps hold in the functional mode,
and +5,269 ps setup and +8.9 ps hold in the scan shift mode. Revision B's was
not run by sign-off, and neither mode's shift timing was read by the flow.

Before repair the patch left setup at -749 ps. Repair of the new cells alone
brought it to -137 ps, on a path from ``fill_id[2]`` to a context register
file's read address, and threshold swaps along the paths to -41.4 ps. The
pick half of the pick loop lost 113 ps, because its address now also comes
from the fill port.

Equivalence
-----------

``make equiv-slice-b`` fails: the equivalence checker finds the ECO's netlist different from
the patched RTL at ``u_rows.g_bank[0].g_half[0].u_rows.u_macro.ren_in`` in
the second frame. The synthesized revision B passes the same job against the
same RTL, so the fault is in the patch. The search compares next-state
functions on random values only, and at 32,768 patterns it had still taken a
value for context 18's ``source_q[0]`` that was wrong on a wider set, so some
new driver is probably right on every pattern drawn and wrong on a rare
state. Compared with the synthesized revision B as the golden, the checker names
``eco_b_11`` and ``eco_b_13`` and the read and write enables of the context
register files as suspects.

Cause and fix, run by run
-------------------------

- The first search compared the two synthesized netlists and took new values
  that only came close. It left ``fill_id`` on the node address path, and
  setup fell to -660 ps. Only exact matches are taken now.
- The second search named nets of revision A's synthesized netlist, but repair
  had rebuilt inverter pairs there, so a net could carry the other polarity in
  the layout, and the checker refused the netlist. The search now reads the routed
  netlist itself.
- Two constant drivers fell on scan paths, which the functional endpoints do
  not see, and cut chains 0 and 1. Nets on scan paths are now left alone, and
  the scan outputs are not compared.
- Resizing revision A's cells under the kit's footprints changed their width
  and moved 1,448 cells. Repair of the paths now swaps threshold flavours
  only, and revision A's cells stay locked while the new cells and hold are
  repaired, whose own legalization had moved 436 to 505 of them. With every
  cell locked through all of repair, setup stayed at -148.3 ps.

Open
----

- Equivalence fails, as above.
- Setup misses by 41.4 ps at SS in the flow's timing; sign-off's slack was
  not run on revision B.
- Revision B's views and GDS are built (``make eco-slice-b``), but its
  sign-off waits for a netlist that passes equivalence.
- A fresh search on 65,536 patterns, the script's default, has not been run.
