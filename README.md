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

The picture is the routed top of revision A. Its DEF is that of sign-off runs
`homam_ixc_signoff_2` and `homam_ixc_signoff_4` (identical, see
`runs/repeat-2.rst`); `doc/images/ixc_slice_final.png` shows the routed slice
of runs `slice-signoff-3` and `slice-signoff-5`.

## Status

Both slices are signed off: `signoff run` ends SIGNOFF PASS on revision A's
slice (`slice-signoff-5`) and on revision B's slice (`slice-eco-b-4`), and
both pass their release runs (`runs/release-2.rst`). Neither top is signed
off. Both end SIGNOFF OPEN, with every other check passing, because the
sign-off's placement check stops with a vector range error on the top's
L-shaped die, and on revision B's top the frozen check refuses a layout equal
to its start. Both are `tool:` rows in `signoff/pending`, with the project's
own checks standing in, and the same rows fail both tops' release runs,
where nothing may stay open. The project's flat clock skew (75 ps) is missed at
the top, by 0.8 ps at SS and 7.8 ps at FF on revision A and by 7.1 ps at FF
on revision B.

The figures below come from the runs of commits `0862c1a` to `ff5f177`, all
made on layouts rebuilt from an empty build folder, whose revision A DEFs
equal those of the earlier signed-off layouts byte for byte
(`runs/repeat-2.rst`). CI (`bash .ci/run`) passed every step on commit
`0a895fc` in a fresh clone (`runs/ci-3.rst`).

## Release

Release 1.1 is commit `9857474`; the commits after it change only this
README. It hands over both revisions at both
levels: the slices signed off, the tops at SIGNOFF OPEN on their `tool:` rows,
and `make handoff` builds each level's GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF and SDC with a manifest naming the run that made them
(`runs/handoff-2.rst`, `doc/integration.rst`). Release 1.0 (commit
`501367d`) handed over revision A only, with revision B as its RTL patch and
ECO scripts.

## Targets and results

Timing is at SS, 0.63 V, 100 C for setup and at FF for hold, with 5% OCV, 30 ps
setup uncertainty and a 10% derate on the memories. The memories have
typical-only views, so every slack that touches a memory is an estimate. Each
figure names the run that made it; the sign-off runs are recorded in
`runs/signoff.csv` and described in `runs/`.

| Target | Specification | Revision A, slice | Revision A, top | Revision B, slice | Revision B, top |
|---|---|---|---|---|---|
| Core clock 900 MHz, setup at SS | slack >= 0 | +28.8 ps (`slice-signoff-5`) | +11.8 ps (`homam_ixc_signoff_4`) | +7.7 ps (`slice-eco-b-4`) | +2.3 ps (`homam_ixc_b-3`) |
| Hold at FF, both modes | slack >= 0 | +7.9 ps (`slice-signoff-5`) | +17.8 ps (`homam_ixc_signoff_4`) | +9.5 ps (`slice-eco-b-4`) | +17.8 ps (`homam_ixc_b-3`) |
| AHB clock 250 MHz, asynchronous | met | no AHB port | timed, crossings pass (`homam_ixc_signoff_4`) | no AHB port | timed, crossings pass (`homam_ixc_b-3`) |
| Scan shift 100 MHz | met, every chain shifts | 4 chains, 4,688 flops (`checks-1`) | 8 chains, 44,620 flops, 2 lockup latches (`checks-1`) | 4 chains, 4,682 flops (`checks-b-1`) | 8 chains, 44,572 flops (`checks-b-1`) |
| Sustained throughput | at least 7,200 million steps/s | 7,200 (`slice-signoff-5`) | 7,200 (`homam_ixc_signoff_4`) | 7,200 (`slice-eco-b-4`) | 7,200 (`homam_ixc_b-3`) |
| Hit latency, port to port | at most 10 cycles | 10 (`slice-signoff-5`) | 10 (`homam_ixc_signoff_4`) | 10 (`slice-eco-b-4`) | 10 (`homam_ixc_b-3`) |
| Static IR drop per rail | 1% slice, 2% top | 0.54% (`slice-signoff-5`) | 1.51% (`homam_ixc_signoff_4`) | 0.54% (`slice-eco-b-4`) | 1.53% (`homam_ixc_b-3`) |
| SLVT share of cells | at most 25% | 11.5% (`checks-1`) | 13.7% (`checks-1`) | 18.8% (`checks-b-1`) | 13.7% (`checks-b-1`) |
| Slice utilization at the floorplan | 52% | 51.97% (`checks-1`) | | 51.94% on the kept floorplan (`checks-b-1`) | |
| Clock skew over every clock pin (project) | 50 ps per level, 75 ps flat | 41.3 ps, insertion 240.2 ps (`checks-1`) | 49.8 ps; flat 75.8 ps at SS, 82.8 ps at FF, over (`checks-1`) | 43.7 ps, insertion 242.7 ps (`checks-b-1`) | 49.8 ps; flat 73.4 ps at SS, 82.1 ps at FF, over at FF (`checks-b-1`) |
| Port register skew (sign-off) | 5% of the period | 11.7 ps (`slice-signoff-5`) | 19.3 ps (`homam_ixc_signoff_4`) | 12.1 ps (`slice-eco-b-4`) | 19.3 ps (`homam_ixc_b-3`) |
| Die | slice 23,700 um2, top 343,000 um2 | 237.6 x 99.36 um (23,608 um2) | L-shape in 488.6 x 700.1 um (342,070 um2) | same | same |
| ECO size | at most 300 cells moved or removed | | | 217 moved or removed, 642 added, 3,034 resized, 6,320 nets rerouted (`slice-eco-b-4`) | top layout unchanged (`checks-b-1`) |
| Equivalence with the RTL | proved | passes (`slice-signoff-5`) | passes (`homam_ixc_signoff_4`) | passes (`slice-eco-b-4`) | passes (`homam_ixc_b-3`) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (`slice-signoff-5`, again on the current testbench in `slice-signoff-6`) | SIGNOFF OPEN, placement `tool:` row (`homam_ixc_signoff_4`; function and levels again in `tops-function-1`) | SIGNOFF PASS (`slice-eco-b-4`, again in `slice-eco-b-5`) | SIGNOFF OPEN, placement and frozen `tool:` rows (`homam_ixc_b-3`; function and levels again in `tops-function-1`) |
| Release run | SIGNOFF PASS under `--release` | SIGNOFF PASS (`release-2`) | SIGNOFF FAIL on the placement `tool:` row alone, 29 passed (`release-2`) | SIGNOFF PASS (`release-2`) | SIGNOFF FAIL on the placement and frozen `tool:` rows alone, 29 passed (`release-2`) |

## What is open

- Sign-off of both tops. Sign-off's placement check stops with
  `vector::_M_range_check` on the L-shaped die, whose rows leave one band of
  385 row heights empty beside the notch. Tried again with sign-off 1.6d on
  this session's layouts, it stops the same way. The flow's legality check
  and `make check-taps` stand in (`tool:` rows `homam_ixc:placement:legal`
  and `homam_ixc_b:placement:legal`).
- The frozen check of revision B's top refuses a final layout equal to its
  start, which is what an ECO inside the slice leaves at the top.
  `scripts/check_unchanged.sh` in `make checks-b` holds the two tops' DEF
  and netlist equal byte for byte and stands in (`tool:` row
  `homam_ixc_b:frozen:run`).
- The project's flat clock skew, over 75 ps at FF on both revisions and at
  SS on revision A. Flat setup and hold slack pass. Three clock structures
  were tried (`runs/homam_ixc_clock-1.rst`, `runs/homam_ixc_clock-2.rst`),
  and the row `checks:flat_timing` gives the cause.
- Placement's slack estimate at the top reads about 110 ps above sign-off on
  the same endpoints (design review, RV-9).
- `make signoff` as one command from a clean checkout was not run. Its parts
  were run one by one from an empty build folder in this session (the
  rebuild, `signoff-slice`, `signoff-slice-b`, the two tops' whole runs,
  `checks` and `checks-b`), which is what the target runs.
- Revision B's top keeps one control mutant without a sign-off test (92,
  see the mutant paragraph below).

Everything open stands in `signoff/pending` with its figure.

Mutants: at revision A's slice the survivor is the fill register's load
enable, and at revision B's slice two more mutants of the fill register
survive. All three change only the register's contents in cycles in which
nothing reads it, argued in the design review's section "Mutants that no port
can see". At the top, `+test=full` now checks the resource turn's order at
the AXI port, and revision A's top has no survivor (`tops-function-1`).
Revision B's top keeps control survivor 92 (a miss entry that stays filled
for a second cycle). Only a checker bound into the miss queue sees it, and
sign-off's bench may not reach inside the design, so the bound checkers run
in the project's own simulator runs (`make bench-four-state`, `make
revb-tb-runs`) and not in sign-off (`runs/mutants-3.rst`, design review
section "Mutants that only a bound checker sees").

## Tools

- `signoff`, installed on the machine, is the project's sign-off. Only its
  SIGNOFF PASS counts as signed off.
- The synthesis, place and route, simulation and equivalence tools, their
  versions and the step each one runs are listed in `tools/README.rst`.
- The ASAP7 kit in `$PDK_ROOT` and the flow's ASAP7 platform in `$FLOW_HOME`.
- OpenROAD for pictures, the project's own timing, clock, tap and floorplan
  checks and the list of slow pins that the top's repair stage mends,
  Verilator for the testbench, KLayout's Python module for the GDS merge (the
  Makefile takes the interpreter from `PYTHON_EXE`).
- Rumur (Debian package `rumur`) and a C compiler for the Murphi models;
  `make model` installs it when it is missing.

## Building and testing

```
make              # the slice to GDS with its views, and the top's synthesis
make final-top gds-top    # the top to GDS, on the slice's views (make slice-views-top first)
make eco-slice-b  # revision B's slice, the ECO on revision A's routed slice
make top-b        # revision B's top: revision A's top around revision B's slice
make model        # the Murphi models of the miss queue and the step pipeline
make checks       # the project's own checks (SLVT, utilization, clock, taps, flat timing, scan, four-state)
make check-golden-trace   # the workload against the frozen RTL's port trace
make revb-tb-runs # every testbench run on revision B
make signoff      # every level to GDS, sign-off of each, and the project's checks
make handoff      # both revisions' hand-off views with their manifests, from the built layouts
bash .ci/run      # the tests that CI runs
```

The documents are in `doc/`: the specification with its floorplan and clocking,
the interface, the slice port budgets, the integration notes and the design
review.
