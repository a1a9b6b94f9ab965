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

The picture is the routed top of sign-off run `homam_ixc_signoff_2` (layout of
commit `d3277ab`); `doc/images/ixc_slice_final.png` shows the routed slice of
run `slice-signoff-3`.

## Release 1.0

Release 1.0 is commit `501367d`; the commits after it change only this README. It hands over revision A's slice, signed
off, and revision A's top, whose every check passes but the placement check
that stops on the L-shaped die and the project's flat clock skew. Revision B
ships as its RTL patch, its testbench and its ECO scripts; its routed slice
does not meet its targets and is not signed off, and its top was not built.
`make handoff` builds the hand-off views of each built level.

## Targets and results

Timing is at SS, 0.63 V, 100 C for setup and at FF for hold, with 5% OCV, 30 ps
setup uncertainty and a 10% derate on the memories. The memories have
typical-only views, so every slack that touches a memory is an estimate. Each
figure names the run that made it; the sign-off runs are recorded in
`runs/signoff.csv` and described in `runs/`.

| Target | Specification | Revision A, slice | Revision A, top | Revision B, slice | Revision B, top |
|---|---|---|---|---|---|
| Core clock 900 MHz, setup at SS | slack >= 0 | +28.8 ps (`slice-signoff-3`) | +11.8 ps (`homam_ixc_signoff_2`) | -226.1 ps, 783 endpoints (`slice-eco-b-2`) | not built |
| Hold at FF, both modes | slack >= 0 | +7.9 ps (`slice-signoff-3`) | +17.8 ps (`homam_ixc_signoff_2`) | +9.5 ps (`slice-eco-b-3`) | +17.8 ps (first run, SIGNOFF FAIL, see below) |
| AHB clock 250 MHz, asynchronous | met | no AHB port | timed in `homam_ixc_signoff_2`, crossings pass | no AHB port | not built |
| Scan shift 100 MHz | met, every chain shifts | 4 chains, 4,688 flops (`make scan-shift-slice`) | 8 chains, 44,620 flops, 2 lockup latches (`make scan-shift-top`) | 4 chains, 4,682 flops (`make scan-shift-slice-b`) | not built |
| Sustained throughput | at least 7,200 million steps/s | 7,200 (bench) | 7,200 (bench) | 7,200 (`revb-tb-runs`) | 7,200 (`revb-tb-runs`) |
| Hit latency, port to port | at most 10 cycles | 10 | 10 | 10 | 10 |
| Static IR drop per rail | 1% slice, 2% top | 0.54% (`slice-signoff-3`) | 1.51% (`homam_ixc_signoff_2`) | passes (`slice-eco-b-2`) | not built |
| SLVT share of cells | at most 25% | 11.5% | 13.7% | not measured | not built |
| Slice utilization at the floorplan | 52% | 51.97% | | same floorplan | |
| Clock skew over every clock pin (project) | 50 ps per level, 75 ps flat | 41.3 ps, insertion 240.2 ps | 49.8 ps; slice pins 244 to 258 ps ahead (plan 240 within 25); flat 75.8 ps at SS, 82.8 ps at FF (over) | not measured | not built |
| Die | slice 23,700 um2, top 343,000 um2 | 237.6 x 99.36 um (23,608 um2) | L-shape in 488.6 x 700.1 um (342,070 um2) | same | same |
| ECO size | at most 300 cells moved or removed | | | 217 moved or removed (`slice-eco-b-3`), 642 added, 3,031 resized | top layout unchanged |
| Equivalence with the RTL | proved | passes | passes | passes (`make equiv-slice-b`) | not built |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (`slice-signoff-4`) | SIGNOFF FAIL in `homam_ixc_signoff_2` on levels alone (the slice report was stale); levels passed again after `slice-signoff-4`; placement stays a `tool:` row (OPEN) | SIGNOFF PASS (`slice-eco-b-3`) | SIGNOFF FAIL (first run, see below) |

Revision A's slice figures come from `slice-signoff-3` (layout of commit
`e1d276d`), its top's from `homam_ixc_signoff_2` (layout of commit `d3277ab`,
on that slice). Revision B's slice figures come from `slice-eco-b-3` (recorded, commit `e236ea8` with its working tree, see the record), and the revision B bench figures from `make revb-tb-runs` on the patched RTL and testbench. The bench
figures come from sign-off's bench at each level.

## What is signed off and what is open

Signed off: revision A's slice, SIGNOFF PASS in run `slice-signoff-4` on
commit `1e54d23` (its layout is that of run `slice-signoff-3`, commit
`e1d276d`), recorded in `runs/signoff.csv`. Its release run, on an earlier
commit, failed the mutant check on the kit's model of the top's reset flop,
which the testbench no longer uses (`runs/release-1.rst`).

Not signed off:

- Revision A's top: every check of its layout passed in the whole run
  `homam_ixc_signoff_2` (setup +11.8 ps at SS, hold +17.8 ps at FF, IR drop
  1.51%, DRC, LVS, equivalence, gate-level simulation, clocks, electrical).
  That run failed on the levels check alone, because the slice's sign-off
  report predated the top RTL that the slice's testbench compiles; the
  slice was signed off again (`slice-signoff-4`) and the levels check
  passed on its own run after it. The function checks (bench, coverage,
  gate-level simulation, mutants) were run again on the release commit's
  testbench and pass. The placement check of sign-off stops on the L-shaped
  die (a `tool:` row), so the verdict cannot be SIGNOFF PASS; every other
  check passes. A new mutant survivor (the AHB command flag's power-up
  reset, `ixc_ahb_if.sv` line 155) has no test yet.
- The project's flat clock skew: 75.8 ps at SS and 82.8 ps at FF against
  75 ps (`make flat-timing`), although the top's own skew (49.8 ps) and the
  slices' lead (244 to 258 ps against 240 within 25) each pass. Flat setup
  (+30.1 ps) and hold (+9.2 ps) pass. Three clock structures were tried
  (`runs/homam_ixc_clock-1.rst`, `runs/homam_ixc_clock-2.rst`); the figure
  stays listed with its cause, the east branch's delay on the DEF's
  extraction against the routing stage's.
- Revision B's slice is signed off (SIGNOFF PASS, 29 checks, run
  `slice-eco-b-3`): a hand-guided patch of 347 cells on revision A's routed
  slice, 217 cells moved or removed against 300, equivalence proved. The
  project's own scripts on revision B (`make checks-b`) were not run on that
  layout.
- Revision B's top: one whole run of `signoff/homam_ixc_b.toml` ended
  SIGNOFF FAIL (23 passed). The bench, coverage, mutant and gate-level
  checks stop in `+test=core_reset` with `+revision_b`: the revision B
  testbench's rule that RREADY stays high once risen is not armed again
  after the power-up reset that this run adds, which clears the R register
  slice. The testbench now arms the rule again once RREADY has fallen and
  risen after a power-up reset; `core_reset`, `revb_misses` and `revb_pick`
  pass with `+revision_b` (`make revb-tb-runs`), and sign-off's function
  checks on revision B's top then passed in a partial run (`--only
  function`), and levels passed (`runs/homam_ixc_b-2.rst`); the whole run
  was not made again. The frozen check refuses a start equal to the
  final layout, since the top's DEF is revision A's unchanged (a `tool:`
  row; `scripts/check_unchanged.sh` in `make checks-b`, which compares the
  two tops' DEF and netlist byte for byte, stands in). The levels
  check found no run of its own for revision B's slice GDS; the slice's
  [[macro]] entry now names that run's report, not yet run again.
- `make signoff` from a clean checkout, all levels and both revisions in one
  command, was not run in this session (about four hours here). A clean
  clone rebuilt both levels of revision A with identical DEF, views and
  netlists (`runs/repeat-1.rst`).
- Release runs (`signoff run --release`) were run on revision A's slice
  only (`runs/release-1.rst`).

Everything open stands in `signoff/pending` with its figure. The placement
check of sign-off stops with a vector range error on the top's L-shaped die,
whose rows leave one band of 385 row heights empty; that row starts with
`tool:`, and the flow's legality check with `make check-taps` stand in.

Mutants: at the slice the survivor is the fill register's load enable, argued
unobservable in the design review's section "Mutants that no port can see".
Revision A's top has no survivor. Revision B's top keeps one, a miss entry
that stays filled for a second cycle, which only a checker bound into the miss
queue sees. Sign-off's bench may not reach inside the design, so the
checkers bound into the slice run in the project's own simulator runs
(`make bench-four-state`, `make revb-tb-runs`) and not in sign-off.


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
