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

The picture is the routed top of revision A, made from the DEF of sign-off
run `homam_ixc_signoff_2`. The clock trim since then changed ten cells'
threshold and moved no cell or wire, so the picture is also that of run
`signoff-make-1`. `doc/images/ixc_slice_final.png` shows the routed slice of
runs `slice-signoff-3`, `slice-signoff-5` and `signoff-make-1` (identical
DEFs).

## Status

`make signoff` rebuilt both levels of both revisions from a clean checkout
and judged them in one command (run `signoff-make-1`, commit `f124d4b`,
2 h 14 min, exit status 0). Both slices are signed off: `signoff run` ends
SIGNOFF PASS on revision A's slice and on revision B's slice. Neither top is
signed off. Both end SIGNOFF OPEN, with every other check passing, because
the sign-off's placement check stops with a vector range error on the top's
L-shaped die, and on revision B's top the frozen check refuses a layout equal
to its start. Both are `tool:` rows in `signoff/pending`, with the project's
own checks standing in, and the same rows fail both tops' release runs,
where nothing may stay open. Every project check passes on both revisions,
the flat clock skew included since the top's clock trim
(`runs/homam_ixc_clock-3.rst`).

The figures below come from run `signoff-make-1` (commit `f124d4b`) unless
another run is named. CI (`bash .ci/run`) passed all 16 steps on commit
`c6f7b56` in a fresh clone with an empty HOME (`runs/ci-4.rst`), and again
on commit `f0b60e8` (13.5 minutes, 16 passed, 0 failed); the commits after
it change only documents.

## Release

Release 1.2 is commit `4f3b4ba`; the commits after it change only this
README. It hands over both revisions at both levels from the layouts of
`signoff-make-1`: the slices signed off, the tops at SIGNOFF OPEN on their
`tool:` rows. `make handoff` builds each level's GDS, LEF, Liberty at SS, TT
and FF, netlist, SPEF and SDC with a manifest naming the run that made them,
and `make handoff-readback` reads each level's views back into a timer of
their own (`runs/handoff-3.rst`, `doc/integration.rst`). The release runs
are in `runs/release-3.rst`. Release 1.2 differs from release 1.1 (commit
`9857474`) in the top's clock trim, which closes the flat clock skew, and in
the one-command `make signoff` run. Release 1.0 (commit `501367d`) handed
over revision A only.

## Targets and results

Timing is at SS, 0.63 V, 100 C for setup and at FF for hold, with 5% OCV, 30 ps
setup uncertainty and a 10% derate on the memories. The memories have
typical-only views, so every slack that touches a memory is an estimate. Each
figure names the run that made it; the sign-off runs are recorded in
`runs/signoff.csv` and described in `runs/`.

| Target | Specification | Revision A, slice | Revision A, top | Revision B, slice | Revision B, top |
|---|---|---|---|---|---|
| Core clock 900 MHz, setup at SS | slack >= 0 | +28.8 ps (`signoff-make-1`) | +11.0 ps (`signoff-make-1`) | +7.7 ps (`signoff-make-1`) | +2.3 ps (`signoff-make-1`) |
| Hold at FF, both modes | slack >= 0 | +7.9 ps (`signoff-make-1`) | +15.2 ps (`signoff-make-1`) | +9.5 ps (`signoff-make-1`) | +15.2 ps (`signoff-make-1`) |
| AHB clock 250 MHz, asynchronous | met | no AHB port | timed, crossings pass (`signoff-make-1`) | no AHB port | timed, crossings pass (`signoff-make-1`) |
| Scan shift 100 MHz | met, every chain shifts | 4 chains, 4,688 flops (`signoff-make-1`) | 8 chains, 44,620 flops, 2 lockup latches (`signoff-make-1`) | 4 chains, 4,682 flops (`signoff-make-1`) | 8 chains, 44,572 flops (`signoff-make-1`) |
| Sustained throughput | at least 7,200 million steps/s | 7,200 (`signoff-make-1`) | 7,200 (`signoff-make-1`) | 7,200 (`signoff-make-1`) | 7,200 (`signoff-make-1`) |
| Hit latency, port to port | at most 10 cycles | 10 (`signoff-make-1`) | 10 (`signoff-make-1`) | 10 (`signoff-make-1`) | 10 (`signoff-make-1`) |
| Static IR drop per rail | 1% slice, 2% top | 0.54% (`signoff-make-1`) | 1.51% (`signoff-make-1`) | 0.54% (`signoff-make-1`) | 1.53% (`signoff-make-1`) |
| SLVT share of cells | at most 25% | 11.5% (`signoff-make-1`) | 13.7% (`signoff-make-1`) | 18.8% (`signoff-make-1`) | 13.7% (`signoff-make-1`) |
| Slice utilization at the floorplan | 52% | 51.97% (`signoff-make-1`) | | 51.94% on the kept floorplan (`signoff-make-1`) | |
| Clock skew over every clock pin (project) | 50 ps per level, 75 ps flat | 41.3 ps, insertion 240.2 ps (`signoff-make-1`) | 44.2 ps; flat 66.7 ps at SS, 71.2 ps at FF (`signoff-make-1`) | 43.7 ps, insertion 242.7 ps (`signoff-make-1`) | 44.2 ps; flat 64.3 ps at SS, 70.5 ps at FF (`signoff-make-1`) |
| Port register skew (sign-off) | 5% of the period | 11.7 ps (`signoff-make-1`) | 20.5 ps (`signoff-make-1`) | 12.1 ps (`signoff-make-1`) | 20.5 ps (`signoff-make-1`) |
| Die | slice 23,700 um2, top 343,000 um2 | 237.6 x 99.36 um (23,608 um2) | L-shape in 488.6 x 700.1 um (342,070 um2) | same | same |
| ECO size | at most 300 cells moved or removed | | | 217 moved or removed, 642 added, 3,034 resized, 6,320 nets rerouted (`signoff-make-1`) | top layout unchanged (`signoff-make-1`) |
| Equivalence with the RTL | proved | passes (`signoff-make-1`) | passes (`signoff-make-1`) | passes (`signoff-make-1`) | passes (`signoff-make-1`) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (`signoff-make-1`) | SIGNOFF OPEN, placement `tool:` row (`signoff-make-1`) | SIGNOFF PASS (`signoff-make-1`) | SIGNOFF OPEN, placement and frozen `tool:` rows (`signoff-make-1`) |
| Release run | SIGNOFF PASS under `--release` | SIGNOFF PASS, 29 passed (`release-3`) | SIGNOFF FAIL on the placement `tool:` row alone, 29 passed (`release-3`) | SIGNOFF PASS, 30 passed (`release-3`) | SIGNOFF FAIL on the placement and frozen `tool:` rows alone, 29 passed (`release-3`) |

## What is open

- Sign-off of both tops. Sign-off's placement check stops with
  `vector::_M_range_check` on the L-shaped die, whose rows leave one band of
  385 row heights empty beside the notch. It stopped the same way in
  `signoff-make-1` (`__n (which is 2206) >= this->size() (which is 1827)`).
  The flow's legality check and `make check-taps` stand in (`tool:` rows
  `homam_ixc:placement:legal` and `homam_ixc_b:placement:legal`).
- The frozen check of revision B's top refuses a final layout equal to its
  start, which is what an ECO inside the slice leaves at the top.
  `scripts/check_unchanged.sh` in `make checks-b` holds the two tops' DEF
  and netlist equal byte for byte and stands in (`tool:` row
  `homam_ixc_b:frozen:run`).
- Placement's slack estimate at the top reads about 110 ps above sign-off on
  the same endpoints (design review, RV-9); placement within 20 ps was not
  reached.
- Revision B's top keeps one control mutant without a sign-off test (92,
  see the mutant paragraph below).
- Read back into a timer of its own, the slice's hand-off SDC reads its
  output ports a few picoseconds tighter than sign-off (hold -3.1 ps at FF
  on revision A, -4.8 ps on revision B; setup -2.1 ps at SS on revision B),
  also with sign-off's own parasitics. The likely cause, not confirmed, is
  the written SDC's reference register, whose late clock arrival the
  output delays count from under OCV; the top's
  read-back agrees with sign-off within 1.4 ps (`runs/handoff-3.rst`, design
  review AF-2).

The sign-off items that stay open stand in `signoff/pending` with their
reasons. The placement estimate, mutant 92 and the read-back gap are not
sign-off items; the design review lists them.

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
make handoff-readback     # each hand-off read back into a timer of its own
bash .ci/run      # the tests that CI runs
```

The documents are in `doc/`: the specification with its floorplan and clocking,
the interface, the slice port budgets, the integration notes and the design
review.
