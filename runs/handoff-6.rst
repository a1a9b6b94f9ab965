Hand-off with sign-off's parasitics (design review AF-5)
========================================================

Both revisions were handed over again from the layouts of run
``signoff-make-2`` (commit ``6583ef1``), with the hand-off scripts of commit
``19b851d``, on 2026-12-23 in the working build::

   make handoff -j 6
   make handoff-readback -j 4

The layouts did not change; only the SPEF files and what the hand-off writes
from them (the SDCs and the top's timing models and abstract) were made again.
All four manifests were written and name ``signoff-make-2``, ``6583ef1a5c53``
for the layouts and ``19b851d49c17`` for the generated files. The hand-off
took about 30 s and the read-back about 6 minutes.

Cause
-----

Run ``handoff-5`` read the top's worst setup 15.4 ps over sign-off's and its
hold at SS 19.0 ps under, and traced it to the SPEF. Compared net by net with
sign-off's ``parasitics/SS.spef`` of the same layout, the hand-off's SPEF
had two differences:

* Every via extracted at 0 ohm. The technology LEF gives the cut layers no
  resistance, and the platform's ``set_layer_rc -via`` lines set only the
  placement estimate. Sign-off gives the cuts the platform's values
  (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8 and
  V9) before it extracts.
* It was written by the router's own extractor, not by OpenROAD's. On the same
  DEF and rules, the router's extractor gave the top 272.3 pF of total
  capacitance against 255.3 pF (6.7% more), 2.8 million coupling capacitors
  against 2.1 million, and the AHB cluster's leaf nets up to 48% more
  capacitance (``clknet_leaf_8_clk_tap_ahb_clk``: 2.23 against 1.51 fF).

With the via values alone, the router's extraction read the top at +22.1 ps
setup and +14.1 ps hold at SS, closer but still off. Extracted by OpenROAD,
the release that sign-off uses, with the via values, the top's SS SPEF equals
sign-off's byte for byte but for its ``*DATE`` line. The same holds for the
slice of each revision and for revision B's top, checked with ``cmp`` after
removing line 3 of each file.

Fix
---

``flow/common/spef.tcl`` now runs in OpenROAD (``flow/handoff.mk``) and gives
the cut layers the platform's via resistance first
(``flow/common/extraction.tcl``, shared with the clock check). The clock
check's own extraction takes the same values, which moved its figures by
about 1 ps (top insertion delay 682.9 ps, was 684.0; skew 44.3 ps, was 44.2;
slice unchanged at 240.2 ps and 41.3 ps); both checks still pass, and
``make test-checks`` still sees each refuse its bad input.

Read-back
---------

16 sessions in OpenSTA, each with only the hand-off folder and the kit's
views, all passed (34 of the top's 59,486 nets and 31 of the slice's without
parasitics, against 26 and 30 before: nets without wires, which OpenROAD's
SPEF leaves out). Worst slack over every endpoint against
``signoff-make-2``:

================================  ==============  ==============  ==============
Figure                            ``handoff-5``   ``handoff-6``   Sign-off
================================  ==============  ==============  ==============
Slice A, setup at SS (func)       +25.0 ps        +28.9 ps        +28.8 ps
Slice A, hold at SS (func)        n/a             +7.9 ps         +7.9 ps
Slice A, hold at FF (func)        +10.9 ps        +9.6 ps         (worst +7.9)
Slice B, setup at SS (func)       +6.9 ps         +7.7 ps         +7.7 ps
Slice B, hold at SS (func)        n/a             +8.7 ps         (worst +9.5)
Slice B, hold at FF (func)        +10.1 ps        +9.5 ps         +9.5 ps
Top A, setup at SS (func)         +30.4 ps        +15.0 ps        +15.0 ps
Top A, hold at FF (func)          +10.9 ps        +14.6 ps        +14.6 ps
Top A, hold at SS (func)          +6.8 ps         +25.8 ps        +25.8 ps
Top B, setup at SS (func)         n/a             +16.0 ps        +16.0 ps
Top B, hold at FF (func)          n/a             +14.6 ps        +14.6 ps
================================  ==============  ==============  ==============

The sign-off column is the worst figure of ``runs/signoff.csv``, over every
corner and mode. Slice B's hold reads +8.7 ps at SS in the read-back, where
the sign-off row gives +9.5 ps as the worst; this 0.8 ps is not explained
here. Every other figure agrees within 0.1 ps, with the same endpoints
(``u_slice_5/scan_in[0]`` for the top's setup, ``u_cfg.cfg_addr[4]`` for its
hold at SS).

Design review finding AF-5 is closed by this run. The router's timer still
reads the slice's output hold at FF a few picoseconds tighter than OpenSTA
(AF-2); the integration notes keep that.
