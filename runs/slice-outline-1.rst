Slice floorplan from the frozen outline, against the 52% target
===============================================================

Run ``slice-outline-1`` is ``make final-slice`` on a copy of the working tree
after commit ``ad6e886``, with the slice floorplan taken from the outline and
the utilization target put back at 52%, on 2026-12-24 from 22:49 UTC, four
threads. It started from the working build's synthesis, which the change does
not touch.

The floorplan used to derive the core's width from the cell area at a
``target_utilization`` of 0.529, in two passes (233.28 um, then 235.44 um
once the taps were counted). That setting was a relaxed target: the
requirements give the slice 52%. The setup now holds ``target_utilization``
at 0.52 and the outline of RTL freeze, 237.6 x 99.36 um, and the floorplan
builds the core once at that outline's width. The log, as printed:

.. code-block:: text

   floorplan: core 235.440 x 95.040 um, utilization 52.83%, target 52%

Every result of the slice came out equal, byte for byte, to the working build
(the layout of release 1.7): the DEF and netlist of each stage, the Liberty
views at SS, TT and FF, the LEF, and the GDS (equal to the clean build of
release 1.7). The floorplan's database differs in its bytes only, since the
old flow built and removed a first set of taps; the ids and names of its
instances, nets, rows and pins are equal, and every database from the power
grid on is equal. Revision B's slice and both tops are built on those
databases and views, so no level's layout changed and the verdicts of
``signoff-make-5`` stand. Sign-off was not run again.

The project's checks now judge the 52% target and miss it:

.. code-block:: text

   OPEN utilization: 52.83% (11821.3 of 22376.2 um2), target 52% within 0.5, missed, listed in signoff/pending as ixc_slice_utilization
   OPEN utilization: 52.81% (11815.8 of 22376.2 um2), target 52% within 0.5, missed, listed in signoff/pending as ixc_slice_b_utilization
   OPEN utilization: 52.83% of the core 235.440 x 95.040 um, target 52.0% within 0.5, missed, listed in signoff/pending as ixc_slice_utilization

The first line is ``make check-utilization``, the second its run in ``make
checks-b`` on the kept floorplan with revision B's netlist, and the third
``make check-floorplan-slice``, the CI step. A miss passes only while
``signoff/pending`` lists it under its key with the measured figure. ``make
test-checks`` sees the utilization check fail on a row that gives another
figure and on a listed target that is met, and ``make test-check-slice`` sees
the floorplan check fail on a row that gives another figure.

==================================== ================= =================
Figure                               Before            After
==================================== ================= =================
Utilization target of the checks     52.9%             52%
Flow's ``target_utilization``        0.529             0.52
Core width                           from the area     from the outline
Slice core                           235.44 x 95.04    235.44 x 95.04
Utilization, revision A / B          52.83% / 52.81%   52.83% / 52.81%
Verdict of the utilization checks    PASS              OPEN, listed
==================================== ================= =================

The cells with scan flops take 4,016.6 um2, the taps 94.9 um2 and the
macros 7,709.7 um2 of the 22,376.2 um2 core. Meeting the band of 0.5 needs
74 um2 less cell area, and 52% needs 186 um2 less, 1.8% and 4.6% of the
cells. No layout with less cell area was tried.
