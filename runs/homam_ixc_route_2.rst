Top, routed on the signed-off slice
===================================

The top of ``runs/homam_ixc_route_1.rst`` had been built on a copy of the
slice's views taken before the slice's last runs, whose timing views had been
written without wires. Its sign-off timing, which reads the slice's final
views, missed setup by 123 ps at clock-gate enables in the hub fed from the
east column's slices, where the flow's own timer read 50 ps to spare. The
views of the signed-off slice (run ``slice-signoff-2``) were taken and the top
was built again from its floorplan, with the flow of commit ``51cca23``::

   make slice-views-top
   make gds-top image-route-top

From the floorplan to the GDS took 10 minutes on 8 threads.

=================================  ==================  ==================
Figure                             homam_ixc_route_1c  homam_ixc_route_2
=================================  ==================  ==================
Slice views                        published 19:54     signed off
Slice pins ahead of the registers  229 to 245 ps       237 to 253 ps (tree)
Setup WNS after the tree           -124.3 ps           -228.3 ps
Setup WNS, routed (flow)           +51.6 ps            -51.3 ps
Setup TNS, routed (flow)           0                   -266.7 ps
Hold WNS, routed (flow)            +5.4 ps             +3.6 ps
Router violations                  0                   0
SLVT share                         11.4%               12.9%
Cells                              57,483              59,080
=================================  ==================  ==================

With the wires inside the slice counted, the slices' outputs reach the top
about 100 ps later than the earlier views said, and the flow's repair after
routing did not win it all back. The sign-off run of this layout is recorded
below.
