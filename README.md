# Homam-IXC

Homam-IXC is the index-walk cache of an analytics accelerator. It caches the
nodes of B+trees and chained hash tables for the query engines, which send
probes on eight request lanes. A crossbar top steers each probe to one of eight
range-tagged slices, which resumes the walk at the deepest cached node that
covers the key, fetches the rest of the path from DRAM over two AXI4 read
ports, and answers on the probe's lane. It is implemented in ASAP7 at 900 MHz,
with 88 SRAM macros, and is handed over in two revisions. Revision B is a
functional ECO of revision A's routed slice that lets a walk woken by a DRAM
fill take the next pick, so that the fill register never holds back a read
port.

<img src="doc/images/homam_ixc_final.png" alt="Routed top: eight slices around the hub, the HBM controller's notch in the northeast" width="300">

The picture is the routed top of revision A, made from the DEF of run
`signoff-make-3` (`make doc-images`); revision B's top is the same layout.
`doc/images/ixc_slice_final.png` shows the routed slice of runs
`slice-signoff-3`, `slice-signoff-5` and `signoff-make-1` to `signoff-make-3`
(identical DEFs).

## Status

Both slices are signed off: `signoff run` ends SIGNOFF PASS on revision A's
slice and on revision B's slice. Neither top is signed off. Both end SIGNOFF
OPEN, with every other check passing, because the sign-off's placement check
stops with a vector range error on the top's L-shaped die, and on revision
B's top the frozen check refuses a layout equal to its start. Both are
`tool:` rows in `signoff/pending`, with the project's own checks standing
in. They were tried again on 2026-12-23 with sign-off 1.6d (runs
`try_placement_5`, `try_placement_b5`, `try_placement_6` and
`try_placement_b6`, and in `signoff-make-2` and `signoff-make-3`) and
stopped the same way, and the same rows fail both tops' release runs, where
nothing may stay open. Every project check passes on both revisions, the
flat clock skew included.

Since release 1.4 the top's routing stage reads its constraints again on the
extracted wires, so that the port budgets count from the register that
sign-off takes (commit `9897fde`, `runs/homam_ixc_route-constraints-1.rst`,
design review AF-6). The stage read the top's worst setup at +45.4 ps where
sign-off read +15.0 ps; it now reads +18.7 ps and sign-off +19.4 ps on
revision A's top (+20.4 ps on revision B's, was +16.0), hold at FF +14.9 ps
(was +14.6), 343 fewer hold buffers. The hand-off's SPEF is now extracted as
sign-off extracts it, with the kit's via resistance, and equals sign-off's,
and its SDCs are written by the timer that sign-off uses (commits `19b851d`
and `3e22718`, `runs/handoff-6.rst` and `runs/handoff-7.rst`, design review
AF-5 and AF-7, closed).
`make signoff` rebuilt both levels of both revisions from a clean checkout of
`9897fde` and judged them in one command (run `signoff-make-3`, 2 h 35 min
beside other runs, exit status 0, `runs/signoff-make-3.rst`). The figures
below come from that run unless another run is named.

## Release

Release 1.5 is commit `564fc11`; the commits after it change only this
README and the CI record. CI (`bash .ci/run`) passed all 16 steps in a
fresh clone of `564fc11` with an empty HOME (14 minutes, `runs/ci-7.rst`).
It hands over both
revisions at both levels from the layouts of `signoff-make-3`: the slices
signed off, the tops at SIGNOFF OPEN on their `tool:` rows. `make handoff`
builds each level's GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at each
corner and SDC for each mode and corner, with a manifest naming the run that
made them, and `make handoff-readback` reads each level's views back into
OpenSTA, the timer that sign-off uses (`runs/handoff-7.rst`,
`doc/integration.rst`). Every read-back agrees with sign-off within 0.1 ps
but revision B's slice in shift mode (2.3 ps). The SPEF and SDC are now
written by OpenROAD, whose extractor and timer sign-off uses: the earlier
hand-offs' SPEF read the top's setup 15.4 ps optimistic, and their SDCs left
the slices' output budgets in shift mode without a clock in OpenSTA (design
review AF-5 and AF-7, closed). The release runs are in `runs/release-6.rst`.
Release 1.5 differs from release 1.4 (commit `f1be37c`) in the top's layout
(the routing stage's constraints, AF-6), the hand-off's SPEF and SDC, and
the clock check's extraction. Release 1.3 is commit `b82132a`, release 1.2
`4f3b4ba`, release 1.1 `9857474`, and release 1.0 (commit `501367d`) handed
over revision A only.

## Targets and results

Timing is at SS, 0.63 V, 100 C for setup and at FF for hold, with 5% OCV, 30 ps
setup uncertainty and a 10% derate on the memories. The memories have
typical-only views, so every slack that touches a memory is an estimate. Each
figure names the run that made it; the sign-off runs are recorded in
`runs/signoff.csv` and described in `runs/`.

| Target | Specification | Revision A, slice | Revision A, top | Revision B, slice | Revision B, top |
|---|---|---|---|---|---|
| Core clock 900 MHz, setup at SS | slack >= 0 | +28.8 ps (`signoff-make-3`) | +19.4 ps (`signoff-make-3`) | +7.7 ps (`signoff-make-3`) | +20.4 ps (`signoff-make-3`) |
| Hold at FF, both modes | slack >= 0 | +7.9 ps (`signoff-make-3`) | +14.9 ps (`signoff-make-3`) | +9.5 ps (`signoff-make-3`) | +14.9 ps (`signoff-make-3`) |
| AHB clock 250 MHz, asynchronous | met | no AHB port | timed, crossings pass (`signoff-make-3`) | no AHB port | timed, crossings pass (`signoff-make-3`) |
| Scan shift 100 MHz | met, every chain shifts | 4 chains, 4,688 flops (`signoff-make-3`) | 8 chains, 44,620 flops, 2 lockup latches (`signoff-make-3`) | 4 chains, 4,682 flops (`signoff-make-3`) | 8 chains, 44,572 flops (`signoff-make-3`) |
| Sustained throughput | at least 7,200 million steps/s | 7,200 (`signoff-make-3`) | 7,200 (`signoff-make-3`) | 7,200 (`signoff-make-3`) | 7,200 (`signoff-make-3`) |
| Contexts per slice | 24 to 48 accepted, 32 planned; miss-heavy throughput scales with the count | 24 | | 24 | |
| Hit latency, port to port | at most 10 cycles | 10 (`signoff-make-3`) | 10 (`signoff-make-3`) | 10 (`signoff-make-3`) | 10 (`signoff-make-3`) |
| Static IR drop per rail | 1% slice, 2% top | 0.54% (`signoff-make-3`) | 1.38% (`signoff-make-3`) | 0.54% (`signoff-make-3`) | 1.40% (`signoff-make-3`) |
| SLVT share of cells | at most 25% | 11.5% (`signoff-make-3`) | 15.4% (`signoff-make-3`) | 18.8% (`signoff-make-3`) | 15.4% (`signoff-make-3`) |
| Slice utilization at the floorplan | 52% | 51.97% (`signoff-make-3`) | | 51.94% on the kept floorplan (`signoff-make-3`) | |
| Clock skew over every clock pin (project) | 50 ps per level, 75 ps flat | 41.3 ps, insertion 240.2 ps (`signoff-make-3`) | 42.0 ps; flat 64.6 ps at SS, 71.4 ps at FF (`signoff-make-3`) | 43.7 ps, insertion 242.7 ps (`signoff-make-3`) | 42.0 ps; flat 62.2 ps at SS, 70.6 ps at FF (`signoff-make-3`) |
| Port register skew (sign-off) | 5% of the period | 11.7 ps (`signoff-make-3`) | 20.0 ps (`signoff-make-3`) | 12.1 ps (`signoff-make-3`) | 20.0 ps (`signoff-make-3`) |
| Die | slice 23,700 um2, top 343,000 um2 | 237.6 x 99.36 um (23,608 um2) | L-shape in 488.6 x 700.1 um (342,070 um2) | same | same |
| ECO size | at most 300 cells moved or removed | | | 217 moved or removed, 642 added, 3,034 resized, 6,320 nets rerouted (`signoff-make-3`) | top layout unchanged (`signoff-make-3`) |
| Equivalence with the RTL | proved | passes (`signoff-make-3`) | passes (`signoff-make-3`) | passes (`signoff-make-3`) | passes (`signoff-make-3`) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (`signoff-make-3`) | SIGNOFF OPEN, placement `tool:` row (`signoff-make-3`) | SIGNOFF PASS (`signoff-make-3`) | SIGNOFF OPEN, placement and frozen `tool:` rows (`signoff-make-3`) |
| Release run | SIGNOFF PASS under `--release` | SIGNOFF PASS, 29 passed (`release6_ixc_slice`) | SIGNOFF FAIL on the placement `tool:` row alone, 29 passed (`release6_homam_ixc`) | SIGNOFF PASS, 30 passed (`release6_ixc_slice_b`) | SIGNOFF FAIL on the placement and frozen `tool:` rows alone, 29 passed (`release6_homam_ixc_b`) |

## What is open

- Sign-off of both tops. Sign-off's placement check stops with
  `vector::_M_range_check` on the L-shaped die, whose rows leave one band of
  385 row heights empty beside the notch (`__n (which is 2206) >=
  this->size() (which is 1827)`, again in `try_placement_4`). The flow's
  legality check and `make check-taps` stand in (`tool:` rows
  `homam_ixc:placement:legal` and `homam_ixc_b:placement:legal`).
- The frozen check of revision B's top refuses a final layout equal to its
  start, which is what an ECO inside the slice leaves at the top.
  `scripts/check_unchanged.sh` in `make checks-b` holds the two tops' DEF
  and netlist equal byte for byte and stands in (`tool:` row
  `homam_ixc_b:frozen:run`).
- Placement's slack estimate at the top. `make estimate-top` times the
  placed top with the planned clock and an estimate of hold padding, and
  `make estimate-compare-top` sets it beside sign-off: its worst slack is
  +17.8 ps against sign-off's +19.4 ps, sign-off's worst endpoint is
  estimated 3.1 ps high, and 163 of sign-off's 200 worst endpoints are within
  20 ps, but only 9 of the worst 40: response crossbar paths of two lanes are
  estimated 7 to 38 ps high, and one lane request path that keeps shared port
  padding 108 ps (`runs/homam_ixc_route-constraints-1.rst`, design review
  RV-9).
- The top's placement stage reads its constraints twice, which cancels the
  slice pins' planned latency there (design review AF-3). A trial fix gave
  +43.0 ps of setup at sign-off, but the new clock tree needs a clock trim of
  its own (flat skew 81.6 ps at SS without one) and one net detoured past the
  slew limit, so it was not taken in (`runs/homam_ixc_place-once-1.rst`).
- The flow's own extractor gives the top about 7% more capacitance than
  OpenROAD's, which sign-off and now the hand-off use; the layout stages keep
  it (design review AF-6). On the current layout the routing stage and
  sign-off agree within 1 ps at the worst setup endpoint.
- In a timer that takes the reference register's late clock path for a hold
  check, as the router's own timer does, the slice's output hold at FF
  reads -3.4 ps (revision A) and -1.3 ps (revision B); OpenSTA and sign-off
  read them positive (`runs/handoff-4.rst`, integration notes).

The sign-off items that stay open stand in `signoff/pending` with their
reasons. The placement estimate and the findings AF-3 and AF-6 are not
sign-off items; the design review lists them.

Mutants: at revision A's slice the survivor is the fill register's load
enable, and at revision B's slice two more mutants of the fill register
survive. All three change only the register's contents in cycles in which
nothing reads it, argued in the design review's section "Mutants that no port
can see". At the top, `+test=full` checks the resource turn's order at the
AXI port, and with `+revision_b` the cycle at which a walk waiting for an
entry reads its line after a fill, so neither top has a survivor
(`runs/mutants-4.rst`; `signoff-make-3` caught 30 of 30 at each top).

## Tools

- `signoff`, installed on the machine, is the project's sign-off. Only its
  SIGNOFF PASS counts as signed off.
- The synthesis, place and route, simulation and equivalence tools, their
  versions and the step each one runs are listed in `tools/README.rst`.
- The ASAP7 kit in `$PDK_ROOT` and the flow's ASAP7 platform in `$FLOW_HOME`.
- OpenROAD for pictures, the project's own timing, clock, tap and floorplan
  checks, the list of slow pins that the top's repair stage mends, and the
  hand-off's SPEF and SDC,
  OpenSTA (`sta`) for the hand-off read-back,
  Verilator for the testbench, KLayout's Python module for the GDS merge (the
  Makefile takes the interpreter from `PYTHON_EXE`).
- Rumur (Debian package `rumur`) and a C compiler for the Murphi models;
  `make model` installs it when it is missing.

## Building and testing

```
make              # the slice to GDS with its views, and the top's synthesis
make final-top gds-top    # the top to GDS, clock trim included, on the slice's views (make slice-views-top first)
make eco-slice-b  # revision B's slice, the ECO on revision A's routed slice
make top-b        # revision B's top: revision A's top around revision B's slice
make model        # the Murphi models of the miss queue and the step pipeline
make checks       # the project's own checks (SLVT, utilization, clock, taps, flat timing, scan, four-state)
make check-golden-trace   # the workload against the frozen RTL's port trace
make revb-tb-runs # every testbench run on revision B
make signoff      # every level to GDS, sign-off of each, and the project's checks
                  # (SIGNOFF_FLAGS=--record renews runs/signoff.csv)
make handoff      # both revisions' hand-off views with their manifests, from the built layouts
make handoff-readback     # each hand-off read back into OpenSTA
make estimate-top # the placed top's setup with the planned clock (a report only)
bash .ci/run      # the tests that CI runs
```

The documents are in `doc/`: the specification with its floorplan and clocking,
the interface, the slice port budgets, the integration notes and the design
review.
