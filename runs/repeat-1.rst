Rebuild from a clean clone
==========================

A fresh clone of commit ``dbb1bff``, with an empty build folder, ran
``make final-slice``, ``make slice-views-top`` and ``make final-top gds-top``
on four threads in 17 minutes 53 seconds, beside the top's sign-off run. Its
results were compared with the build of the main checkout, from which the
sign-off runs ``slice-signoff-3`` and ``homam_ixc_signoff_2`` were made.

=====================================  ==========================================
File                                   Clean clone against the main build
=====================================  ==========================================
Slice final DEF                        identical (sha256 b3c694f07a7fc65a...)
Slice SS Liberty view                  identical
Top synthesized netlist                identical
Top routed DEF                         identical
Top final DEF                          identical (sha256 7413aa2f6e17a124...)
Slice GDS, top GDS                     identical apart from the creation and
                                       modification dates of the library and
                                       its cells (record types BGNLIB and
                                       BGNSTR), compared record by record
=====================================  ==========================================

The sign-off runs and the project's checks were not repeated on the clean
clone, and ``make signoff`` as a whole (both levels, both revisions and the
checks in one command) was not run from a clean checkout in this session: it
takes about four hours here.
