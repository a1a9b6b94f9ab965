Hand-off with one SDC per corner, read back in sign-off's timer
===============================================================

The read-back of run ``handoff-3`` missed at the slice's output ports where
sign-off passes (hold -3.1 ps at FF on ``resp_data[18]``, revision A). This
run found the two causes, changed the hand-off (commit ``4fcec12``), and
handed over both revisions again from the layouts of run ``signoff-make-1``
(commit ``f124d4b``, unchanged)::

   make handoff -j 4
   make handoff-readback

Causes
------

The hand-off SDC was written with SS and FF loaded in one session. The port
budgets' reference register is then the one nearest the mean clock arrival
at both corners together, where sign-off, one corner a session, takes the
register nearest the mean at that corner (``u_misses.g_entry[9]`` at SS,
``[14]`` at TT and ``[4]`` at FF in sign-off's effective SDC of the slice,
against ``[14]`` at every corner in the old hand-off SDC). Each mode now has
one SDC per corner, written in a session of that corner alone.

That alone did not close the gap: with the FF SDC, the router's timer still
read -3.4 ps on ``resp_data[18]``. The same netlist, SPEF and SDC read in
OpenSTA give +12.6 ps, and a session set up like sign-off's (its database,
its parasitics and the committed constraints at FF) gives +15.1 ps. The two
timers take the reference register's clock path from opposite sides under
OCV. OpenSTA times the hold check against the reference register's early
path, the router's timer against its late one::

   OpenSTA        ^ u_misses.g_entry[1].hi_q[26]$_DFF_P_/CLK   123.42
                    clock reconvergence pessimism                0.00
                    slack (MET)                                 12.62
   router's timer ^ u_misses.g_entry[1].hi_q[26]$_DFF_P_/CLK   142.83
                    clock reconvergence pessimism               -3.47
                    slack (VIOLATED)                            -3.36

Sign-off uses OpenSTA, so the read-back now does too (``READBACK_TIMER``,
default ``sta``). The late reading is the more pessimistic one, and the
integration notes give it to users whose timer works that way.

Read-back
---------

``make handoff-readback`` ran 16 sessions (both levels, both modes, SS and
FF, both revisions), each with only the hand-off folder and the kit's views.
Every session passed, with 26 (top) or 30 (slice) of its nets without
parasitics. Worst slack over every endpoint, ports included, against
sign-off run ``signoff-make-1``:

================================  ============  =====================  ===========
Figure                            ``handoff-3``  ``handoff-4``          Sign-off
================================  ============  =====================  ===========
Slice A, setup at SS (func)       +3.7 ps       +25.0 ps               +28.8 ps
Slice A, hold at FF (func)        -3.1 ps       +10.9 ps               +7.9 ps
Slice B, setup at SS (func)       -2.1 ps       +6.9 ps                +7.7 ps
Slice B, hold at FF (func)        -4.8 ps       +10.1 ps               +9.5 ps
Top A and B, setup at SS (func)   +11.7 ps      +10.7 ps               +11.0 ps
Top A and B, hold at FF (func)    +16.6 ps      +16.6 ps               +15.2 ps
================================  ============  =====================  ===========

Every read-back is within 4 ps of sign-off. The slice's worst setup at SS is
on a memory's address input, whose views are typical only, so its figure
depends on the derate that both timers apply.

In the router's timer, on the same files: slice output hold at FF -3.4 ps
(``resp_data[18]``, revision A) and -1.3 ps (revision B); every other
session passed with positive slack.

Bad inputs
----------

The read-back, run in OpenSTA on copies outside the repository, failed on
each bad input with exit status 1:

=============================================  ===========================================================
Input                                          Message
=============================================  ===========================================================
Empty hand-off folder                          ``FAIL readback: cannot read .../ixc_slice/ixc_slice.v``
SPEF cut in the middle                         ``FAIL readback: could not run: Error: 1670 ... syntax error``
SPEF with its first 3,000 nets only            ``FAIL readback: 92.04% of the nets have no parasitics, over 1%``
=============================================  ===========================================================

Manifests
---------

All four manifests were written and name the layouts of ``signoff-make-1``
(commit ``f124d4b04618``) and, for the files that the hand-off writes, the
generators' commit ``4fcec12e31a7``. The top's timing models were written
again from the top's FF, TT and SS SDC of their own corner. The top's timing
model has not been compared with flat timing.
