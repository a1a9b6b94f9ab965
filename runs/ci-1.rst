Continuous integration, first whole runs
========================================

``bash .ci/run`` was run twice in a fresh clone with an empty ``HOME`` and
``CI=true``, as CI runs it.

The first run failed two steps. The floorplan check stopped chain 1 of the
24-context slice after 1,067 flops, at ``u_fill.entry[2]``, because timing
repair had put a ``CKINVDCx20_ASAP7_75t_R`` on the scan net and the check
followed only ``BUF``, ``HB`` and ``INV`` cells. The chain was whole; the check
now follows clock inverters and buffers too. Both levels' mutant checks failed
before drawing a mutant: on the RTL as the mutant check reads it, the tag
store's variable part-select lost every insert into ways 1 to 3, which the
rewrite of that merge at constant offsets removed.

The second run, with those fixes and two new bench checks, passed every step
but the slice's function step, whose pending row for mutants no longer had a
failure under it. That step, run again on the commit without the row, passed.

=======================  =========  ============================================
Step                     Time       Result
=======================  =========  ============================================
install                  0 s        pass
slice function           254 s      pass (bench 14 of 14; mutants 26 of 30, control 15 of 20)
top function             584 s      pass (bench 15 of 15; mutants 29 of 30, control 17 of 20)
slice placement          46 s       pass
slice equivalence        26 s       pass
slice early sign-off     136 s      pass (SIGNOFF PARTIAL)
slice floorplan check    22 s       pass, and refuses its bad input
top early sign-off       108 s      pass (SIGNOFF PARTIAL)
=======================  =========  ============================================

The whole run takes about 20 minutes on this machine.
