Hand-off of revision A on the current build
===========================================

``make handoff-rev_a`` and ``make handoff-rev_b`` were run on the build that
holds revision A's final slice (run ``slice-signoff-3``) and the routed top of
run ``homam_ixc_route_2``. Both levels of revision A took about a minute on
four threads.

The slice's folder holds its 12 files, and its manifest was written:

.. code-block:: text

   # layout: sign-off run slice-signoff-3 (SIGNOFF PASS), commit e1d276d5c0e1
   2191b5ece59cf60710a404c4002da1632b1dc32f8ab54ea7154dbf25b4f77ce5  55993582  ixc_slice.gds  slice-signoff-3  e1d276d5c0e1
   6b19e8f4a03d02e3a2a37664321e48d814fc53124f8a32030b8623120e44a77d  123408  ixc_slice.lef  slice-signoff-3  e1d276d5c0e1
   9c822a5e6c3c218bf20185ec3354f7ca36a37fcb4d6d5efa48938ef772514907  2049443  ixc_slice_SS.lib  slice-signoff-3  e1d276d5c0e1

The top's SPEF and SDC were written, but its manifest was refused. The top
was routed on the copy of the slice's views taken from run
``slice-signoff-2``, so its GDS holds that slice's layout and its timing rests
on that slice's models, while the slice handed over is the one of
``slice-signoff-3``:

.. code-block:: text

   manifest: layout of sign-off run homam_ixc_signoff_1, SIGNOFF FAIL
   FAIL manifest: the top was built on slice views (build/homam_ixc/slice/READY) that differ from the
   slice handed over (build/ixc_slice/final/READY) in ixc_slice_SS.lib, ixc_slice_TT.lib,
   ixc_slice_FF.lib, ixc_slice.gds, ixc_slice.def

The top must be routed again on the views of ``slice-signoff-3``
(``make slice-views-top``, then the top's stages), and signed off, before its
manifest can be written. Revision B stopped on its first level, because the
ECO has not been run:

.. code-block:: text

   FAIL handoff: missing build/ixc_slice_b/final/ixc_slice.gds build/ixc_slice_b/final/ixc_slice.lef
   build/ixc_slice_b/final/ixc_slice_SS.lib ... build/ixc_slice_b/final/READY

With ``HANDOFF_SLICE_rev_b`` pointed at revision A's slice and no run named,
the views were written and the manifest stopped on ``no sign-off run is named
for rev_b ixc_slice``, so revision B's rules work once its views exist. That
trial folder was deleted.

The first SDC named the slow library in every ``set_driving_cell``, and a
timer loaded at FF stopped on it (library not found). The name is now
dropped. A copied LEF that was changed by hand was refused against the
slice's published sums.

Once the top's abstract and timing model were added, the three corners took
about 12 s each. The abstract was read back in the open flow's database: 2,040
pins and 40 blockages, two on each of 20 layers, none over the notch. At the
smallest load the model gives ``lane_rsp_valid[0]`` 795.6 ps after ``clk`` at SS
and 460.6 ps at FF, so each corner carries its own clock-to-output.

Read-back
---------

Each level's hand-off netlist, SPEF and SDC were read into a separate timer,
one corner a session, with no other file of the project. For the slice the
committed constraints were also read with the same parasitics, and gave
24.3 ps of setup and 10.4 ps of hold at SS, so the written SDC holds the same
constraints and the gap to the sign-off comes from the parasitics.

=========================  =========  ==========  ==========  ============
Slack                      Mode       Read-back   Flow        Sign-off
=========================  =========  ==========  ==========  ============
Slice setup, SS            func       +24.1 ps    \-          +28.8 ps
Slice hold, SS             func       +10.1 ps    \-          \-
Slice hold, FF             func       +10.9 ps    \-          +7.9 ps
Slice hold, SS             shift      +32.6 ps    \-          \-
Slice hold, FF             shift      +12.5 ps    \-          \-
Top setup, SS              func       -37.9 ps    -51.3 ps    -104.2 ps
Top hold, FF               func       +7.1 ps     \-          \-
Top hold, FF               shift      -45.6 ps    \-          -92.1 ps
=========================  =========  ==========  ==========  ============

The sign-off's figures are the worst over every mode and corner, and come
from runs ``slice-signoff-3`` and ``homam_ixc_signoff_1``. At the top the
read-back is far more optimistic than the sign-off, as the flow's own timer
was in run ``homam_ixc_route_2``, so the top's SPEF must not be taken as
sign-off parasitics until that gap is explained. The top's read-back used the
slice views that the top was built on. Flat timing with the slices' SPEF,
and any check of the GDS, LEF or Liberty beyond their sums, were not run.
