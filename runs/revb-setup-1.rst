Revision B's slice: setup closed on the routed ECO database
============================================================

Revision B's slice missed setup at SS by 15.5 ps in ``signoff-make-4``
(47 endpoints, design review AF-9). This record gives the cause read from
the paths, the stage that mends it (commits ``ebf532e`` and ``2980cbf``),
and the sign-off runs of the result. Every run below was made on the
working build of commit ``2980cbf`` with the ``signoff/pending`` of this
record's commit; revision A's slice and top are the layouts of
``signoff-make-4``, unchanged.

What the paths showed
---------------------

The flow's timer on the ECO's routed database (``fix`` stage, SS,
extracted wires) gave two families of misses:

* From ``fill_valid`` through the hand-made blocking net (``eco_h_nblock``)
  into ``u_probe.port_data`` and the policy memory's enable (-29.1 ps). Two
  drivers of revision A on that chain were too weak for what the ECO hung on
  them: an ``OR4x1`` took 119 ps and an ``INVx1`` with a 183 ps output slew
  took 83 ps.
* From the context register files into the 24 contexts' ``slot_q[6]``
  (-16.4 ps). The last net (``net13212``, 11 loads) was routed again by the
  ECO and took a detour: 148 um of wire where revision A had 79 um, 65 ps of
  wire delay and a 197 ps slew at its loads.

The ECO's own repair had worked on global routes with revision A's cells
locked, so neither showed there.

The setup pass (``flow/ixc_slice/eco_setup.tcl``, called by ``eco_fix.tcl``)
--------------------------------------------------------------------------

On the extracted wires, in up to two rounds, below a margin of 10 ps:

* a driver on the worst path may take a stronger cell of its own function
  and threshold flavour if the wider outline fits into free sites on its
  right; it keeps its origin, so no other cell moves, and cells on the
  clock's paths are not taken;
* the register at a path's end may take its SLVT twin (same outline and
  pins);
* a wire of 25 ps or more on a path below 0 ps gets a buffer at the centre
  of its loads, placed with every other cell locked;
* the changed nets are routed again, and the threshold swap that followed
  already aims at 12 ps (was 3 ps).

A change stays only if the path's slack rises while the worst setup slack
does not fall and hold stays at or above 10 ps.

Figures of the ``fix`` stage (``build/ixc_slice_b/fix/fix.log``):

====================================================== ==================
Step                                                   Worst setup at SS
====================================================== ==================
Slow-pin repair and first detailed route (as before)   -39.2 ps
Round 1: 6 drivers sized in place, 12 end registers    -15.6 ps
to SLVT, one buffer (``wire_buffer19127`` on
``net13212``, 67.5 ps of wire), nets routed again
Round 2                                                nothing to change
Threshold swap, 39 cells                               +3.9 ps
====================================================== ==================

Hold stays at +22.3 ps in the flow, the router leaves no violation, SLVT
stays at 23.0% of cells, and no cell of revision A moves in the pass
(``cells_moved 0``).

The first build of the pass left every fill cell that a round took out
and put back without supply nets (the round that changes nothing skipped
``global_connect``); sign-off's grid check listed 100,774 pins in run
``ixc_slice_b_close1``, which was stopped there. Commit ``2980cbf`` mends
it; the timing views are the same byte for byte. Run ``ixc_slice_b_close2``
was stopped after its slack check, which passed every path but failed the
now-empty pending row of the slice's setup; the row was removed.

Sign-off runs
-------------

``signoff run signoff/ixc_slice_b.toml -j 4 --out build/signoff/ixc_slice_b_close3``
ends SIGNOFF FAIL on ``record`` alone: ``runs/signoff.csv`` still held the
old layout's setup slack (-15.475 ps against +7.495 ps measured). Every
other check passes (29): setup +7.5 ps at SS, hold +6.6 ps at FF (+22.3 ps
at SS), IR drop 0.54% (VDD) and 0.49% (VSS), port register skew 13.0 ps,
frozen 6 of 6 (cells moved 14, removed 261, added 702, resized 1,476; 275
moved or removed against the limit of 300), equivalence, LVS, DRC, gate
simulation, bench (7,200 million steps/s, hit latency 10 cycles), mutants
28 of 30 (control 19 of 20), coverage. The surviving mutants are those of
``runs/signoff-make-4.rst``.

``signoff run signoff/ixc_slice_b.toml -j 8 --record --out
build/signoff/ixc_slice_b_close4`` renews the slice's rows of
``runs/signoff.csv`` and ends **SIGNOFF PASS ixc_slice_b: 29 passed; not
applicable: antenna, rebuilt, levels, faults, record**.

``signoff run signoff/homam_ixc_b.toml --only levels -j 2 --out
build/signoff/try_levels_b2`` still fails: the top's configuration reads
the slice's run from ``build/signoff/ixc_slice_b``, which holds an older
run, not ``ixc_slice_b_close4``. A run into that folder (``make
signoff-slice-b``) and a full run of revision B's top were not made before
landing.

``signoff run signoff/homam_ixc_b.toml -j 8 --out build/signoff/homam_ixc_b_close1``
(started on the views of ``ebf532e``, which equal those of ``2980cbf``;
the GDS of the slice differs only in its time stamps) ends SIGNOFF FAIL:
OPEN on the two ``tool:`` rows (placement and frozen), and FAIL on slack,
levels and record. Slack failed only because two pending rows (the top's
setup into slice 4's ``fill_valid`` and the slice view's minimum period)
no longer had anything under them. Levels and record failed because no run
of revision B's slice had ended PASS on its GDS: without one the top's
power leaves out the slices' (14.441 mW against 395.59 mW recorded, which
is 14.441 plus eight times 47.645). Every other check passes (26),
mutants included. The rows were removed and
``signoff run signoff/homam_ixc_b.toml --only slack -j 2 --out
build/signoff/try_slack_b2`` passes 48 of 48 items: setup +2.5 ps at SS,
hold +5.9 ps at FF.

Flat timing of revision B (``make flat-timing`` with revision B's netlists
and the SPEF of runs ``ixc_slice_b_close2`` and ``homam_ixc_b_close1``,
``build/checks_b_close``): setup +4.4 ps at SS, hold +5.8 ps at FF, flat
clock skew 66.2 ps at SS and 70.9 ps at FF (limit 75 ps). The project row
for revision B's flat timing was removed from ``signoff/pending``.

Not run here: ``make signoff`` from a clean clone, the release runs
(``--release``), ``make handoff`` and its read-backs for these layouts,
and ``make checks-b`` as a whole (only its flat timing).
