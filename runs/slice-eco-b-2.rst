Slice revision B, the ECO proven equivalent (not signed off)
============================================================

``make eco-slice-b`` on the final routed database of revision A (run
``slice-signoff-3``), with the current revision B patch of ``eco/``. In this
patch the fill pick comes from the fill port alone (``fill_valid`` and not
``fill_err``), so the patch differs from the one of run ``slice-eco-b-1``.
Revision A was not rebuilt: its stages were held as they stood with ``make -o
build/ixc_slice/fix/ixc_slice.odb``. The layout run took four threads and
about 13 minutes, detailed routing included.

Cause of the failed equivalence
-------------------------------

The first runs compared the two netlists on random values of the registers,
ports and macro outputs. Many changes of revision B show only in states that
random values almost never reach, such as those of the age matrix (see
below). On the current netlists 444 endpoints differed on random patterns,
but the proof finds 907 that differ. A net of revision A that matched a value
of revision B on every pattern could still be wrong in a rare state, and the
equivalence check found one of those at the node macros' read enable.

Fix
---

``scripts/eco_cones.py`` no longer trusts the patterns. It uses them only to
propose candidates, and the equivalence checker decides:

- Every endpoint of revision A (register, clock gate and macro inputs, output
  ports) is proven equal to its endpoint in the synthesized revision B, as a
  function of the same registers, ports and macro outputs. Two small netlists
  hold the cones, one output for each pair. The endpoints that the checker
  refutes are driven from copies of revision B's logic.
- A net of revision A is read by the new logic only where the checker proves
  it equal to the net of revision B that it stands for. Of 11,846 nets offered
  by their values, 8,536 were proven and 3,310 refuted.
- A net of revision A takes a new driver only where the checker names it as
  the one point that mends every difference of a group of endpoints, with the
  net of revision B that it should carry. This gave five new drivers (the
  node macros' read enable, ``fill_ready``, ``u_fill.free_next``,
  ``u_cfg.events`` and ``u_step.s2_alternate``). Gating the suspects of wide
  register vectors by the fill pick was tried and not kept, as described
  below.
- A gate that the patch leaves without a reader is rewired in place where a
  new gate of the same master is needed in the cone of the same endpoint
  (699 gates). The others are removed.

.. code-block:: text

   eco_cones: 444 of 10812 endpoints differ on random patterns, 0 registers added, 6 removed
   eco_cones: endpoints: 9905 of 10812 proven equal
   eco_cones: 5 frozen nets take new drivers, 907 endpoints still differ
   eco_cones: reuse: 8536 of 11846 proven equal
   eco_cones: 3128 new logic cells, 699 cells of the layout rewired in place, 5 nets with new drivers, 907 endpoints rewired, 0 registers added and 6 removed

``make equiv-slice-b`` now passes on the routed netlist against the patched
RTL:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free

Registers
---------

The patched RTL removes six flops (``u_fill.held`` and
``u_misses.landed_first[4:0]``) and adds none. The specification expected two
new flops, but a flop that the RTL does not need would be logic added to reach
an estimate, so none was added. The sign-off configuration says so in its
frozen exceptions and in a goal of exactly six registers removed. The ECO
traced the chains again from the ports (``build/ixc_slice_b/eco/scan_chains.txt``):

=======  ==========  ==========
Chain    Revision A  Revision B
=======  ==========  ==========
0        1,172       1,172
1        1,172       1,171
2        1,172       1,167
3        1,172       1,172
=======  ==========  ==========

``make scan-shift-slice-b`` runs the slice's scan shift check on revision B's
netlist against that record, and passes:

.. code-block:: text

   PASS scan_shift: 4 chains shift 4682 scan flops through 0 lockup latches, each pattern back with its polarity

Figures
-------

Cells are counted against revision A, fill cells apart, by the ECO stage
(``build/ixc_slice_b/eco/figures.txt``). Slack is the flow's own, on extracted
wires, in the functional mode:

==============================  ============  ============
Figure                          Revision A    Revision B
==============================  ============  ============
Cells added                                   4,667
Cells removed                                 1,295
Cells moved                                   1
Cells resized                                 3,104
Nets rerouted                                 9,848
Setup, SS                       +3.6 ps       -242.8 ps
Setup, FF                       +77.9 ps      +48.7 ps
Hold, FF                        +1.3 ps       +8.1 ps
Hold, SS                        +8.3 ps       +7.2 ps
Pick loop, compare half         +56.7 ps      -242.8 ps
Pick loop, pick half            +71.8 ps      -19.9 ps
Router violations               0             30,399
SLVT share                                    22.1%
==============================  ============  ============

The worst path of revision B runs from node macro 2 through the copied
revision B logic of the pick into the age matrix:

.. code-block:: text

   Startpoint: u_nodes.g_macro[2].u_node.u_macro
   Endpoint: u_pick.g_row[3].g_column[6].g_stored.bit_q$_SDFFE_PP0P_
    239.8  532.1 v u_nodes.g_macro[2].u_node.u_macro/rd_out[17] (fakeram_256x128)
     69.4  907.3 ^ eco_b_449/Y (AND5x2_ASAP7_75t_SL)
     69.3 1047.2 v eco_b_452/Y (OR4x2_ASAP7_75t_SL)
     33.0 1535.3 ^ eco_b_2585/Y (AO32x2_ASAP7_75t_SL)
          -242.8   slack (VIOLATED)

In revision A the same half of the loop ends at
``u_pick.g_row[1].g_column[13]`` with +56.7 ps, and the pick half runs from
``u_contexts.ready[8]`` to node macro 0 with +71.8 ps. In revision B the pick
half runs from ``u_contexts.ready[8]`` to node macro 1.

Repair of the new cells alone, with revision A's cells held, brought setup
from -1,508 ps to -322 ps on global routes, and threshold swaps along the paths
to -248 ps. Most of the resized cells are those swaps.

The detailed router, with every placed cell locked, did not close. It started
from 59,053 violations and stopped after 8 rounds with 30,399 (6,277 shorts),
and asked for more room around the new cells. The flow did not count them, so
the stage looked clean until sign-off's LVS found the shorts. The stage now
writes the count into its figures (``router_violations``). That change was
made after this run, which the committed script would rebuild.

Sign-off
--------

One whole run of ``make signoff-slice-b`` (``signoff run
signoff/ixc_slice_b.toml -j 4``, 47 minutes, not recorded) ended in SIGNOFF
FAIL:

.. code-block:: text

   SIGNOFF FAIL ixc_slice_b (not signed off): 22 passed; failed: mutants, routing, drc, lvs, parasitics, record; open: slack, goals

Equivalence with the patched RTL, the frozen items (ports, clock tree, pins,
pin order, outline, with the six registers excepted), the testbench, the
gate-level simulation, the electrical checks, IR drop and the register goal
(exactly six removed) passed. The failures follow from the unclosed routing
(343 shorts and 1 open in LVS, 2,967 DRC errors, one net without parasitics),
the setup miss, and the size goal (1,296 against 300). The mutant check could
not start, because the run ``test=core_reset,revision_b`` fails with no mutant
on in the RTL as that check reads it. The record check fails because no row of
revision B was ever recorded. Sign-off's slack:

=========  =========  ============  ============
Mode       Corner     Setup         Hold
=========  =========  ============  ============
func       SS         -226.1 ps     +7.8 ps
func       FF         +49.8 ps      +8.8 ps
shift      SS         +5,064 ps     +7.8 ps
shift      FF         +5,446 ps     +8.8 ps
=========  =========  ============  ============

At TT the functional mode misses by 36.1 ps on five endpoints
(``cfg_addr[6]`` to ``u_probe.port_data[51]``). The scan shift check
(``make scan-shift-slice-b``) is not part of the sign-off run and passed
separately, as above.

Why the patch is large
----------------------

For each row of the age matrix the checker names one net of revision A whose
change mends the row. These nets are the inverted outputs of the removed
first-waiter registers (``net1746`` is the inverse of
``u_misses.landed_first[1]``, ``net1748`` of ``landed_first[2]``). In revision
A the pick logic reads the registered first waiter, and in revision B it reads
the first waiter of the landing fill at once (``first[fill_id]``). The patch
removes those registers and copies the whole cones of their readers. Gating the
named nets by the fill pick was tried in a separate run and mended none of the
276 age matrix endpoints, since the nets need the new first waiter, not a gate.

Open
----

- Setup misses by 242.8 ps at SS. The copied logic is the synthesized revision
  B, whose own worst slack was -195.6 ps before layout, and it is placed
  beside a finished layout without a global placement or a full repair.
- 1,296 of revision A's cells are moved or removed, against the goal of 300.
  The age matrix (276 endpoints), P3's row and port registers (298) and the
  alternate row of S2 (92) change only through ``pick_taken`` and the pop of
  P3, but the checker found no single net of revision A to carry the new
  function, so their whole cones were copied.
- A smaller patch should drive the five ``landed_first`` output nets from
  revision B's first waiter of the landing fill, with the polarity that their
  readers expect, and prove the result as above. It was not built.
- The detailed router left 30,399 violations, and LVS, routing, DRC and
  parasitics fail on them.
- The mutant check of the revision B testbench run ``core_reset`` fails before
  any mutant is on. It was not looked into.
- Revision B is not signed off. The top has not been built with it.
