Slice, a stronger clock feed for the far memories (trial, not taken in)
=======================================================================

The project's clock check failed on the signed-off slice (run
``slice-signoff-2``) with 54.4 ps of skew against its 50 ps, all of it at
node macro 0. The west node macros have only gated leaves around them, so
their clock buffers are fed from the net above an ungated leaf 60 and 94 um
away, and the long stub of that net made macro 0 arrive 41 ps after the mean.

Two changes to the memory clock step of ``flow/ixc_slice/cts.tcl`` were tried
in a scratch build, from the same placement, with ``make final-slice`` and
``make check-clock-slice``:

==========================================  ==========  ==========  ==========
Feed                                        Skew        Latest      SLVT
==========================================  ==========  ==========  ==========
Net above the nearest ungated leaf (as is)  54.4 ps     280.8 ps    23.0%
Net whose own driver is nearest             73.3 ps     303.0 ps    23.0%
BUFx12 beside the leaf, over 30 um away     41.3 ps     270.2 ps    11.5%
==========================================  ==========  ==========  ==========

The third passes the check (insertion 240.2 ps mean, 228.9 to 270.2 ps),
with setup +3.6 ps and hold +1.3 ps in the flow's own timing, no router
marker, and an equal abstract. It is not in the committed flow: taking it
changes the slice's timing views and GDS, and the top, whose clock tree and
routes were under way on the signed-off slice, would have to be built again
from its floorplan. It is the first change of the slice's next iteration,
and the sign-off of the slice would then be run again.
