Slice, first synthesis
======================

The slice was synthesized at full size (32 contexts) from the first complete
RTL, at SS with LVT, RVT and SLVT, registers kept under their names
(``make synth-slice``).

============================  ===========
Figure                        Value
============================  ===========
Cells, macros included        30,912
Registers                     5,100
Area, macros included         11,552.5 um2
Memory macros (11), Liberty   7,473.6 um2
Standard cells                4,078.9 um2
LVT, RVT, SLVT share          10.7%, 79.1%, 10.1%
Worst slack, synthesis's own  -278.7 ps
============================  ===========

The cell count is 40% over the planned 22,000 and within the ceiling of
44,000 that the specification sets.

The worst path is a feedthrough from ``fill_valid`` to ``fill_ready``, which
the fill register computes as ``~fill_valid & (~held | release_fill)``:

.. code-block:: text

   Endpoint fill_ready, slack -278.6544, from fill_valid
   555.0   555.0   input delay and latency
    18.2   579.7 v _34092_/A -> Y (NOR2x2_ASAP7_75t_SL) fill_ready

At that time the constraints split the period evenly between the slice and the
top (555 ps on each side of every data port) and gave the ready signals 780 ps
outside, so a port-to-port path had no time at all. The next paths ran from
``fill_id`` into the age matrix of the pick (-207 ps), so that port is not
registered at the slice's edge either.

Fix
---

The budgets were derived again from the top's structure. A data port is
registered at the top beside the slice, in the channel at its pin edge, so the
outside needs a register's clock-to-output and under 50 um of wire, about
100 ps at SS. The outside now takes 250 ps on every data port, and the ready
signals keep 780 ps until the top's RTL lists their logic. The feedthrough and
the unregistered ``fill_id`` remain questions for the slice's RTL; see the
placement records.
