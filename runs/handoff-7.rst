Hand-off of release 1.5 and its read-back
=========================================

Both revisions were handed over from the layouts of run ``signoff-make-3``
(commit ``9897fde``), with the hand-off's run and commit names changed in
``flow/handoff.mk``, on 2026-12-23 in the working build, whose DEFs equal
the clean checkout's byte for byte::

   make handoff -j 6
   make handoff-readback -j 4

All four manifests were written and name ``signoff-make-3`` and
``9897fde31c7a`` for the layouts. The slices' layouts are those of
``signoff-make-1`` and ``signoff-make-2``; the top's layout is new with
``9897fde``. Each level's SPEF equals the SPEF of the clean checkout's
sign-off of the same configuration, byte for byte but for its date line
(checked with ``cmp`` on all four).

Read-back
---------

16 sessions in OpenSTA, each with only the hand-off folder and the kit's
views, all passed (34 of the top's 59,143 nets and 31 of the slice's without
parasitics). Worst slack over every endpoint against ``signoff-make-3``:

================================  ==============  ==============
Figure                            ``handoff-7``   Sign-off
================================  ==============  ==============
Slice A, setup at SS (func)       +28.9 ps        +28.8 ps
Slice A, hold at SS / FF (func)   +7.9 / +9.6 ps  +7.9 ps
Slice B, setup at SS (func)       +7.7 ps         +7.7 ps
Slice B, hold at SS / FF (func)   +8.7 / +9.5 ps  +9.5 ps
Top A, setup at SS (func)         +14.7 ps        +19.4 ps
Top A, hold at SS / FF (func)     +26.0 / +14.9   +26.0 / +14.9
Top B, setup at SS (func)         +15.7 ps        +20.4 ps
Top B, hold at FF (func)          +14.9 ps        +14.9 ps
================================  ==============  ==============

The slices and the top's hold agree with sign-off. The top's setup reads
4.7 ps under sign-off on both revisions, on the same endpoint
(``u_slice_5/scan_in[0]``). The SPEF is the same, so the difference is the
SDC: the budget of ``scan_in[5]`` counts from the register nearest the mean
clock arrival, and the hand-off's SDC, written in the router's timer, names
``u_axi_rd_0.fill_data[300]``, where sign-off's own constraints name
``u_axi_rd_0.fill_valid[3]`` (its ``timing/func/SS/effective.sdc``). Many
registers lie within a picosecond of the mean, and the two timers' arrivals
differ by about that much. On the layout of ``handoff-6`` they happened to
name registers that agree within 0.1 ps. The hand-off's budget is the
tighter one, so a chip timer that reads it sees less slack than sign-off,
not more.

An attempt to write the SDC in OpenROAD as well, as the SPEF is, wrote a
file without any port budget (14 lines) and was not pursued in this session.
This is design review finding AF-7, open; the integration notes give the
figures.
