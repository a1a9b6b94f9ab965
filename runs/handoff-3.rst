Hand-off of both revisions from run signoff-make-1, and its read-back
=====================================================================

In the build of run ``signoff-make-1`` (commit ``f124d4b``), after that run,
the checkout was moved to commit ``c0b75fd`` (the hand-off's run names; no
layout input changed) and ran::

   make handoff
   make -j 4 handoff-readback

Manifests
---------

``make handoff`` wrote all four manifests (16 lines each) and exited 0. Each
names the layout of sign-off run ``signoff-make-1``, commit
``f124d4b04618``: the slices SIGNOFF PASS, the tops SIGNOFF OPEN (their
``tool:`` rows). The top's DEF in both revisions' hand-off is
``cb347f760f00baf8...``, the trimmed layout. The files written by the
hand-off itself (SPEF per corner, SDC per mode, the top's abstract and
timing models) name the commit of their generators.

Read-back
---------

``make handoff-readback`` read each level's hand-off netlist, SPEF and SDC,
and for the top the slice's Liberty model from the same revision's hand-off,
into a timer session of their own, one mode and corner a session, with the
kit's cell and memory views and no other file of the project. Every session
annotated all but 26 (top) or 30 (slice) of its nets and ended with its
figures. The worst setup and hold slack of each session, over every endpoint
(ports included):

============================ =================================== ===================================
Session                      Revision A                          Revision B
============================ =================================== ===================================
Slice, func, SS              setup +3.7 ps (``cfg_rdata[16]``)   setup -2.1 ps (``miss_line[11]``)
Slice, func, FF              hold -3.1 ps (``resp_data[18]``)    hold -4.8 ps (``resp_data[18]``)
Slice, shift, FF             hold +10.9 ps                       hold +10.8 ps
Slice, func and shift, SS    hold +10.1 ps                       hold +12.2 ps
Top, func, SS                setup +11.7 ps, hold +51.4 ps       the same
Top, func and shift, FF      hold +16.6 ps                       the same
============================ =================================== ===================================

The top's read-back agrees with sign-off (setup +11.0 ps, hold +15.2 ps in
``signoff-make-1``) within 1.4 ps, unlike the first read-back
(``runs/handoff-1.rst``), where the top's read-back was 66 ps more optimistic
in setup than sign-off.

The slice's read-back misses at its output ports, where sign-off passes:
revision A's sign-off reads output hold +12.5 ps at FF on ``resp_data[26]``
and the read-back -5.1 ps on the same port. The read-back was repeated with
sign-off's own FF parasitics in place of the hand-off's SPEF and read -5.1 ps
again, so the SPEF is not the cause. The written SDC's output delays count
from a reference register's clock pin, and that pin arrives within 2 ps of
the mean clock arrival at both SS and FF in the read-back session, so the
pick of the pin is not the cause either. Sign-off's own session names another
register near the mean. The path report of the read-back shows where the
time goes: the launch register's clock arrives at 123.0 ps on the early
path, the reference register's at 148.3 ps on the late one, so the output
delay counts from a clock 25.3 ps later than the launch (3.4 ps of it given
back as common path pessimism), and the slack is -5.1 ps. Read with the
committed constraints and ideal clocks in the same session, the same port
reads +13.2 ps, close to sign-off's +12.5 ps. The likely cause, not
confirmed in sign-off's own session, is therefore that the hand-off SDC, timed
with propagated clocks, puts the reference register's late clock path (with
its 5% OCV) against the launch register's early one, where sign-off counts
the budget from a fixed mean arrival, as the specification's port budgets
do. Until that is settled, a user of the slice's hand-off SDC reads its
output budgets a few picoseconds tighter than sign-off does. The top does
not use the slice's SDC: it times the slice from its Liberty models, and the
flat timing check across both levels passes (``signoff-make-1``).

The read-back is seen to fail on bad inputs: on an empty hand-off folder
(``cannot read``), on a SPEF cut in the middle of a net (the timer's parse
error), and on a SPEF holding only its first 3,000 nets (``92.04% of the
nets have no parasitics, over 1%``).
