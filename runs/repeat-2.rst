Rebuild of both revisions from an empty build folder
====================================================

On a new machine, with ``build`` linked to an empty folder, commit ``0862c1a``
was built again: ``make final-slice synth-top``, then ``make gds-top`` and
``make eco-slice-b`` side by side, then ``make top-b``. Both levels of both
revisions reached GDS in 27 minutes (19:23 to 19:50 UTC), four threads for
the slice and its ECO, four for the top's stages.

=====================================  ======================================
File                                   Against the signed-off layouts
=====================================  ======================================
Revision A slice, final DEF            identical (sha256 b3c694f07a7fc65a...)
Revision A top, final DEF              identical (sha256 7413aa2f6e17a124...)
Revision B slice, final DEF            2f9fb61e6dea6fdd...
Revision B top, final DEF              identical to revision A's top
=====================================  ======================================

Revision A's two DEFs carry the sums recorded for the layouts of
``slice-signoff-3`` and ``homam_ixc_signoff_2`` (``runs/repeat-1.rst``).
Revision B's slice DEF had no recorded sum to compare with; its sign-off run
on this build is ``slice-eco-b-4``.

Sign-off's placement check was tried again on both tops (``signoff run
signoff/homam_ixc.toml --only placement``, and ``--only placement,frozen``
on revision B's top). It stops as before, with
``vector::_M_range_check: __n (which is 2206) >= this->size() (which is
1827)``, and the frozen check on revision B's top still refuses a start equal
to the final layout. Both stay ``tool:`` rows.
