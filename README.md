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
`signoff-make-2` (`make doc-images`); revision B's top is the same layout.
`doc/images/ixc_slice_final.png` shows the routed slice of runs
`slice-signoff-3`, `slice-signoff-5`, `signoff-make-1` and `signoff-make-2`
(identical DEFs).

## Status

Both slices are signed off: `signoff run` ends SIGNOFF PASS on revision A's
slice and on revision B's slice. Neither top is signed off. Both end SIGNOFF
OPEN, with every other check passing, because the sign-off's placement check
stops with a vector range error on the top's L-shaped die, and on revision
B's top the frozen check refuses a layout equal to its start. Both are
`tool:` rows in `signoff/pending`, with the project's own checks standing
in. They were tried again on 2026-12-23 with sign-off 1.6d (runs
`try_placement_5` and `try_placement_b5`, and in `signoff-make-2`) and
stopped the same way, and the same rows fail both tops' release runs, where
nothing may stay open. Every project check passes on both revisions, the
flat clock skew included.

Since release 1.3 the top's routing stage takes out the hold padding that no
end needs and moves it off the worst setup paths (commit `6583ef1`,
`runs/homam_ixc_hold-trim-1.rst`, design review AF-4): 6,558 fewer hold
buffers, setup at SS +15.0 ps on revision A's top (was +11.0) and +16.0 ps
on revision B's (was +2.3), hold at FF +14.6 ps (was +15.2). `make signoff`
rebuilt both levels of both revisions from a clean checkout of that commit
and judged them in one command (run `signoff-make-2`, 2 h 9.5 min, exit
status 0, `runs/signoff-make-2.rst`). The figures below come from that run
unless another run is named.

## Release

Release 1.4 is commit `f1be37c`; the commits after it change only this
README and the CI record. CI (`bash .ci/run`) passed all 16 steps in a
fresh clone of `f1be37c` with an empty HOME (12 minutes, `runs/ci-6.rst`). It hands over both revisions at
both levels from the layouts of `signoff-make-2`: the slices signed off, the
tops at SIGNOFF OPEN on their `tool:` rows. `make handoff` builds each
level's GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at each corner and
SDC for each mode and corner, with a manifest naming the run that made them,
and `make handoff-readback` reads each level's views back into OpenSTA, the
timer that sign-off uses (`runs/handoff-5.rst`, `doc/integration.rst`). The
slices' read-backs agree with sign-off within 4 ps; the top's does not
(design review AF-5, below). The release runs are in `runs/release-5.rst`.
Release 1.4 differs from release 1.3 (commit `b82132a`) in the top's hold
trim, and so in the top's layout and hand-off. Release 1.2 is commit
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
| Core clock 900 MHz, setup at SS | slack >= 0 | +28.8 ps (`signoff-make-2`) | +15.0 ps (`signoff-make-2`) | +7.7 ps (`signoff-make-2`) | +16.0 ps (`signoff-make-2`) |
| Hold at FF, both modes | slack >= 0 | +7.9 ps (`signoff-make-2`) | +14.6 ps (`signoff-make-2`) | +9.5 ps (`signoff-make-2`) | +14.6 ps (`signoff-make-2`) |
| AHB clock 250 MHz, asynchronous | met | no AHB port | timed, crossings pass (`signoff-make-2`) | no AHB port | timed, crossings pass (`signoff-make-2`) |
| Scan shift 100 MHz | met, every chain shifts | 4 chains, 4,688 flops (`signoff-make-2`) | 8 chains, 44,620 flops, 2 lockup latches (`signoff-make-2`) | 4 chains, 4,682 flops (`signoff-make-2`) | 8 chains, 44,572 flops (`signoff-make-2`) |
| Sustained throughput | at least 7,200 million steps/s | 7,200 (`signoff-make-2`) | 7,200 (`signoff-make-2`) | 7,200 (`signoff-make-2`) | 7,200 (`signoff-make-2`) |
| Hit latency, port to port | at most 10 cycles | 10 (`signoff-make-2`) | 10 (`signoff-make-2`) | 10 (`signoff-make-2`) | 10 (`signoff-make-2`) |
| Static IR drop per rail | 1% slice, 2% top | 0.54% (`signoff-make-2`) | 1.35% (`signoff-make-2`) | 0.54% (`signoff-make-2`) | 1.37% (`signoff-make-2`) |
| SLVT share of cells | at most 25% | 11.5% (`signoff-make-2`) | 15.3% (`signoff-make-2`) | 18.8% (`signoff-make-2`) | 15.3% (`signoff-make-2`) |
| Slice utilization at the floorplan | 52% | 51.97% (`signoff-make-2`) | | 51.94% on the kept floorplan (`signoff-make-2`) | |
| Clock skew over every clock pin (project) | 50 ps per level, 75 ps flat | 41.3 ps, insertion 240.2 ps (`signoff-make-2`) | 44.3 ps; flat 66.7 ps at SS, 71.2 ps at FF (`signoff-make-2`) | 43.7 ps, insertion 242.7 ps (`signoff-make-2`) | 44.3 ps; flat 64.3 ps at SS, 70.4 ps at FF (`signoff-make-2`) |
| Port register skew (sign-off) | 5% of the period | 11.7 ps (`signoff-make-2`) | 20.1 ps (`signoff-make-2`) | 12.1 ps (`signoff-make-2`) | 20.1 ps (`signoff-make-2`) |
| Die | slice 23,700 um2, top 343,000 um2 | 237.6 x 99.36 um (23,608 um2) | L-shape in 488.6 x 700.1 um (342,070 um2) | same | same |
| ECO size | at most 300 cells moved or removed | | | 217 moved or removed, 642 added, 3,034 resized, 6,320 nets rerouted (`signoff-make-2`) | top layout unchanged (`signoff-make-2`) |
| Equivalence with the RTL | proved | passes (`signoff-make-2`) | passes (`signoff-make-2`) | passes (`signoff-make-2`) | passes (`signoff-make-2`) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (`signoff-make-2`) | SIGNOFF OPEN, placement `tool:` row (`signoff-make-2`) | SIGNOFF PASS (`signoff-make-2`) | SIGNOFF OPEN, placement and frozen `tool:` rows (`signoff-make-2`) |
| Release run | SIGNOFF PASS under `--release` | SIGNOFF PASS, 29 passed (`release5_ixc_slice`) | SIGNOFF FAIL on the placement `tool:` row alone, 29 passed (`release5_homam_ixc`) | SIGNOFF PASS, 30 passed (`release5_ixc_slice_b`) | SIGNOFF FAIL on the placement and frozen `tool:` rows alone, 29 passed (`release5_homam_ixc_b`) |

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
  `make estimate-compare-top` sets it beside sign-off: after the hold trim
  its worst slack is +17.8 ps against sign-off's +15.0 ps and 153 of
  sign-off's 200 worst endpoints are within 20 ps, but only 5 of the worst
  40; lane paths that keep shared port padding miss by 130 to 200 ps
  (`runs/homam_ixc_hold-trim-1.rst`, design review RV-9).
- The top's placement stage reads its constraints twice, which cancels the
  slice pins' planned latency there (design review AF-3). A trial fix gave
  +43.0 ps of setup at sign-off, but the new clock tree needs a clock trim of
  its own (flat skew 81.6 ps at SS without one) and one net detoured past the
  slew limit, so it was not taken in (`runs/homam_ixc_place-once-1.rst`).
- The top's hand-off SPEF, from the flow's own extraction, reads the top's
  worst setup 15.4 ps more optimistic and its hold at SS 19.0 ps more
  pessimistic than sign-off (design review AF-5, `runs/handoff-5.rst`);
  the integration notes say to take sign-off's figures.
- In a timer that takes the reference register's late clock path for a hold
  check, as the router's own timer does, the slice's output hold at FF
  reads -3.4 ps (revision A) and -1.3 ps (revision B); OpenSTA and sign-off
  read them positive (`runs/handoff-4.rst`, integration notes).

The sign-off items that stay open stand in `signoff/pending` with their
reasons. The placement estimate and the findings AF-3 and AF-5 are not
sign-off items; the design review lists them.

Mutants: at revision A's slice the survivor is the fill register's load
enable, and at revision B's slice two more mutants of the fill register
survive. All three change only the register's contents in cycles in which
nothing reads it, argued in the design review's section "Mutants that no port
can see". At the top, `+test=full` checks the resource turn's order at the
AXI port, and with `+revision_b` the cycle at which a walk waiting for an
entry reads its line after a fill, so neither top has a survivor
(`runs/mutants-4.rst`; `release5_homam_ixc` and `release5_homam_ixc_b`
caught 30 of 30 each).

## Tools

- `signoff`, installed on the machine, is the project's sign-off. Only its
  SIGNOFF PASS counts as signed off.
- The synthesis, place and route, simulation and equivalence tools, their
  versions and the step each one runs are listed in `tools/README.rst`.
- The ASAP7 kit in `$PDK_ROOT` and the flow's ASAP7 platform in `$FLOW_HOME`.
- OpenROAD for pictures, the project's own timing, clock, tap and floorplan
  checks and the list of slow pins that the top's repair stage mends,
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
