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
`signoff-make-4` (`make doc-images`), which equals that of `signoff-make-6`
byte for byte; revision B's top is the same layout.
`doc/images/ixc_slice_final.png` shows revision A's routed slice of the same
run, and `doc/images/ixc_slice_b_final.png` revision B's routed slice of
`signoff-make-5`, which equals that of `signoff-make-6`.

## Status

Release 1.8 signs off both slices. Revision A's slice and revision B's
slice end SIGNOFF PASS, and both tops end SIGNOFF OPEN on their `tool:`
rows of `signoff/pending` alone, with every other check passing (run
`signoff-make-6`, `runs/signoff-make-6.rst`, a clean checkout of commit
`26c0139`). The slice misses its 52% starting utilization, and the
project's checks list that miss (see below). Revision B's slice missed
setup at SS by 15.5 ps in release 1.6. A setup pass on its routed ECO database now closes it (commits
`ebf532e` and `2980cbf`, `runs/revb-setup-1.rst`). The pass sizes drivers
into free sites, gives end registers their SLVT twins and buffers one
detoured wire, and moves no cell of revision A. Revision B's top, whose
levels check reads that slice's run, is open on the placement and frozen
`tool:` rows only (`runs/revb-signoff-1.rst` on the working build, and
`signoff-make-5` and `signoff-make-6`).

Release 1.6 mended four defects found by simulating the top against the
interface and by reading the RTL: walks in a slice when a tag flush began
inserted nodes after it, two inserts into one set in close cycles could
evict the set's newest node while ways were empty, a walk that took a line
kept in the miss queue never wrote it under its own tag, and the core
reset, asserted at once, reached the next state of registers that a core
reset keeps (commits `39edfd8` and `f1e4c0b`, `runs/walk-mends-1.rst`). The
testbench's flush, sets and placement runs end with the defects' cases,
which fail on the RTL before the mends in both revisions and pass after
them. Release 1.7 adds a flush case whose flush begins among the leaf steps
of walks that shared one fill, and three more cases for mutants that had
survived (`runs/mutants-5.rst`), and release 1.8 a step that reaches each
kept miss entry through every pointer position (commit `c9b1105`).

Neither top is signed off. Sign-off's placement check stops with a vector
range error on the L-shaped die, and the frozen check of revision B's top
refuses a final layout equal to its start, which is what an ECO inside the
slice leaves at the top. Both were tried again on 2026-12-24 with the same
stops (runs `try_placement_9` and `try_frozen_b9`). The project's own checks
stand in (see "What is open").

The slice misses its 52% starting utilization. The die limit holds the
outline of RTL freeze, and the slice, grown by the walk and cache mends,
fills it to 52.83% (revision B 52.81%). The project's utilization checks
judge the 52% target and list the miss in `signoff/pending`. The floorplan
now takes its width from the outline, and every layout is unchanged by that
(`runs/slice-outline-1.rst`).

## Release

Release 1.8 is commit `26c0139`. Its layouts are those of release 1.7, byte
for byte, GDS included. It differs from release 1.7 (commit `ab1e333`) in
the testbench's placement run (commit `c9b1105`), the interface and
integration notes, the slice floorplan's script, which now takes the frozen
outline and gives the same layout, and the utilization checks, which judge
the 52% target again. The RTL is unchanged. A clean checkout rebuilt every
level, and the targets of `make signoff` judged it (`signoff-make-6`).
`make handoff` builds each level's GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF at each corner and SDC for each mode and corner, with a
manifest naming the run that made them, and `make handoff-readback` reads
each level's views back into OpenSTA. For release 1.8 all 16 read-backs of
both revisions pass and agree with sign-off's slacks (`runs/handoff-10.rst`,
`doc/integration.rst`). Both slices pass their release runs (`--release`,
runs `rel18_ixc_slice` and `rel18_ixc_slice_b`). The tops' release runs
cannot pass while their `tool:` rows are open and were not made. CI passed
16 of 16 steps on commit `26c0139` and again on `3fc8269` (`runs/ci-12.rst`). The commits after
`26c0139` change the run records, this README, the hand-off's run names and
manifest script, and the clock check's folder for its SPEF. No layout input
changes.
Release 1.7 is commit `ab1e333`, release 1.6 `acbde60`, release 1.5 `564fc11`, release 1.4
`f1be37c`, release 1.3 `b82132a`, release 1.2 `4f3b4ba`, release 1.1
`9857474`, and release 1.0 (commit `501367d`) handed over revision A only.

## Targets and results

Timing is at SS, 0.63 V, 100 C for setup and at FF for hold, with 5% OCV, 30 ps
setup uncertainty and a 10% derate on the memories. The memories have
typical-only views, so every slack that touches a memory is an estimate. Each
figure comes from run `signoff-make-6` (commit `26c0139`, `runs/signoff-make-6.rst`)
and its `make checks` and `make checks-b`, unless another run is named; the
sign-off runs are recorded in `runs/signoff.csv` and described in `runs/`.

| Target | Specification | Revision A, slice | Revision A, top | Revision B, slice | Revision B, top |
|---|---|---|---|---|---|
| Core clock 900 MHz, setup at SS | slack >= 0 | +34.1 ps | +2.7 ps | +7.5 ps | +2.5 ps |
| Hold at FF, both modes | slack >= 0 | +8.7 ps | +5.9 ps | +6.6 ps | +5.9 ps |
| AHB clock 250 MHz, asynchronous | met | no AHB port | timed, crossings pass | no AHB port | timed, crossings pass |
| Scan shift 100 MHz | met, every chain shifts | 4 chains, 4,726 flops | 8 chains, 44,926 flops, 2 lockup latches | 4 chains, 4,720 flops | 8 chains, 44,878 flops |
| Sustained throughput | at least 7,200 million steps/s | 7,200 | 7,200 | 7,200 | 7,200 |
| Contexts per slice | 24 to 48 accepted, 32 planned; miss-heavy throughput scales with the count | 24 | | 24 | |
| Hit latency, port to port | at most 10 cycles | 10 | 10 | 10 | 10 |
| Static IR drop per rail | 1% slice, 2% top | 0.54% | 1.19% | 0.54% | 1.20% |
| SLVT share of cells | at most 25% | 23.0% | 15.0% | 23.0% | 15.0% |
| Slice utilization at the floorplan | 52% within 0.5 | missed: 52.83% in the frozen outline (`slice-outline-1`), listed in `signoff/pending` | | missed: 52.81% on the kept floorplan, listed | |
| Clock skew over every clock pin (project) | 50 ps per level, 75 ps flat | 49.0 ps, insertion 239.4 ps (run alone, see `runs/signoff-make-6.rst`) | 42.5 ps; flat 66.1 ps at SS, 71.2 ps at FF, flat setup +9.0 ps, hold +5.8 ps | 49.1 ps, insertion 240.9 ps | 42.5 ps; flat 66.2 ps at SS, 70.9 ps at FF, flat setup +4.4 ps, hold +5.8 ps |
| Port register skew (sign-off) | 5% of the period | 13.9 ps | 23.3 ps | 13.0 ps | 23.3 ps |
| Die | slice 23,700 um2, top 343,000 um2 | 237.6 x 99.36 um (23,608 um2) | L-shape in 488.6 x 700.1 um (342,068 um2) | same | same |
| ECO size | at most 300 cells moved or removed | | | 275 moved or removed (14 and 261), 702 added, 1,476 resized | top layout unchanged |
| Equivalence with the RTL | proved | passes | passes | passes | passes |
| Mutants caught (all, control) | sign-off's bar: 26 of 30, 14 of 20 | 29, 20 | 29, 20 | 28, 20 | 29, 20 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF OPEN, placement `tool:` row | SIGNOFF PASS | SIGNOFF OPEN, placement and frozen `tool:` rows |
| Release run | SIGNOFF PASS under `--release` | SIGNOFF PASS (`rel18_ixc_slice`) | cannot pass while a `tool:` row is open; not made | SIGNOFF PASS (`rel18_ixc_slice_b`) | cannot pass while `tool:` rows are open; not made |

## What is open

- Sign-off of both tops. Sign-off's placement check stops with
  `vector::_M_range_check` on the L-shaped die, whose rows leave one band of
  385 row heights empty beside the notch (`__n (which is 2206) >=
  this->size() (which is 1827)` in `try_placement_4`, `__n 2203` in
  `try_placement_7`, `try_placement_8`, `signoff-make-5`, `try_placement_9`
  and `signoff-make-6` on 2026-12-24 and 25). The flow's
  legality check and `make check-taps` stand in (`tool:` rows
  `homam_ixc:placement:legal` and `homam_ixc_b:placement:legal`).
- The frozen check of revision B's top refuses a final layout equal to its
  start, which is what an ECO inside the slice leaves at the top (again in
  `try_frozen_b7`, `revb-signoff-1`, `signoff-make-5`, `try_frozen_b9` and
  `signoff-make-6` on 2026-12-24 and 25).
  `scripts/check_unchanged.sh` in `make checks-b` holds the two tops' DEF
  and netlist equal byte for byte and stands in (`tool:` row
  `homam_ixc_b:frozen:run`).
- Placement's slack estimate at the top, measured on the layout of release
  1.5 and not again since. `make estimate-top` times the
  placed top with the planned clock and an estimate of hold padding, and
  `make estimate-compare-top` sets it beside sign-off: its worst slack was
  +17.8 ps against sign-off's +19.4 ps, sign-off's worst endpoint is
  estimated 3.1 ps high, and 163 of sign-off's 200 worst endpoints are within
  20 ps, but only 9 of the worst 40: response crossbar paths of two lanes are
  estimated 7 to 38 ps high, and one lane request path that keeps shared port
  padding 108 ps (`runs/homam_ixc_route-constraints-1.rst`, design review
  RV-9).
- The top's placement stage reads its constraints twice, which cancels the
  slice pins' planned latency there (design review AF-3). A trial fix on the
  layout of release 1.4 gave +43.0 ps of setup at sign-off but needed a clock
  trim of its own, so it was not taken in (`runs/homam_ixc_place-once-1.rst`).
  The clock trim now measures the routed tree (AF-10), but the trial was not
  made again.
- The flow's own extractor gives the top about 7% more capacitance than
  OpenROAD's, which sign-off and now the hand-off use; the layout stages keep
  it (design review AF-6). On the layout of release 1.5 the routing stage
  and sign-off agreed within 1 ps at the worst setup endpoint.
- In a timer that takes the reference register's late clock path for a hold
  check, as the router's own timer does, the slice's output hold at FF
  read -3.4 ps (revision A) and -1.3 ps (revision B) on the layouts of
  `runs/handoff-4.rst`; OpenSTA and sign-off read them positive. Not measured
  on the new layouts.
- An incremental build keeps the top's copy of the slice's views, GDS
  included, until `make slice-views-top` takes them again, so a slice GDS
  written again after the top's copy leaves the top's GDS on the old one.
  A clean build is not affected; found while building release 1.7, not
  mended.
- The slice's starting utilization: 52.83% at the floorplan (revision B
  52.81%), against the 52% target within 0.5. Meeting the band needs 74 um2
  less cell area, and 52% needs 186 um2 less; no layout with less cell area
  was tried (rows `ixc_slice_utilization` and `ixc_slice_b_utilization`).

The sign-off items that stay open stand in `signoff/pending` with their
reasons. The placement estimate and the findings AF-3 and AF-6 are not
sign-off items; the design review lists them.

Mutants (`signoff-make-6`): 29 of 30 caught at revision A's slice and at
both tops, 28 at revision B's slice, and every control mutant at every
level, each over the sign-off's bar. The placement run's pointer step
(commit `c9b1105`, `runs/mutants-5.rst`) catches the ready-match survivor
of both tops in release 1.7. The fill-register survivors of the slices and
the AHB port's power-up clear of `cmd_valid`, the last survivor of both
tops, are argued in the design review's sections "Mutants that no port can
see" and "A mutant that the interface leaves open". They have no test.

Weaknesses of the testbench, found while writing those cases and not
mended: the regions run with `+trace_print` fails on the unchanged RTL
(it depends on the order of processes); the new flush case relies on a
measured 6 to 7 cycles from the AHB write to the flush's first cycle; and
the scoreboard's flush window lets walks in flight at a flush still insert,
so only the exact-resume checks catch that kind of fault; and the placement
run's pointer step names positions in its sorted list of kept leaves, not
leaf numbers, when it fails.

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
