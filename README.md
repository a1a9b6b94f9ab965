# Homam-IXC

Homam-IXC is the index-walk cache of an analytics accelerator. It caches the
nodes of B+trees and chained hash tables for the query engines, which send
probes on eight request lanes. A crossbar top steers each probe to one of eight
range-tagged slices, which resumes the walk at the deepest cached node that
covers the key, fetches the rest of the path from DRAM over two AXI4 read
ports, and answers on the probe's lane. It is implemented in ASAP7 at 900 MHz,
with 88 SRAM macros, and is to be handed over in two revisions. Revision B is a
functional ECO of revision A's slice that lets a walk woken by a DRAM fill take
the next pick.

![Placed top: eight slices around the hub, the HBM controller's notch in the northeast](doc/images/homam_ixc_place.png)

The picture is the placed top of run `homam_ixc_place_4` (slice views of the
24-context slice). `doc/images/ixc_slice_place.png` shows the placed slice of
run `slice-contexts-24`.

## Targets and results

Revision A only; revision B has not been built. Timing is at SS, 0.63 V, 100 C
with 5% OCV and 30 ps setup uncertainty, with a 10% derate on the memories,
which have typical-only views, so every slack below is an estimate. No level
has been through a whole sign-off run. The layout figures come from the runs
named beside them (records in `runs/`), made on the RTL of commit `9fdef12`
(24 contexts); the later rewrite of the tag store's way merge was proved equal
to it. The bench figures come from `signoff run --only bench` on commit
`d55663e`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slice | 900 MHz | placed: setup WNS +29.0 ps; routed (SS only): +6.9 ps, hold -56.1 ps at SS, FF not run | `slice-contexts-24` |
| Core clock, top | 900 MHz | placed: setup WNS +181.5 ps; on global routes +5.4 ps; no clock tree yet | `homam_ixc_place_4` |
| AHB clock, asynchronous | 250 MHz | not measured (no routed top) | |
| Scan shift | 100 MHz | not measured; the slice's four chains shift in simulation | `make scan-shift-slice` |
| Throughput, sustained workload | at least 7,200 million steps/s | 7,200 (`FIGURE msteps_per_s`) | testbench `+test=workload` |
| Hit latency, port to port | at most 10 cycles | 10 (`FIGURE hit_latency_cycles`) | testbench `+test=workload` |
| Static IR drop per rail | 1% slice, 2% top | not measured | |
| SLVT share of cells | at most 25% | slice 20.2% placed, 27.7% routed (over); top 13.4% placed | `slice-contexts-24`, `homam_ixc_place_4` |
| Slice utilization at the floorplan | 52% | 51.96% (core 235.44 x 95.04 um) | `slice-contexts-24` |
| Cells, slice | planned 22,000 (24 to 48 contexts) | 25,294 at synthesis with 24 contexts (27,569 with 32) | `slice-contexts-24` |
| Cells, top's own logic | planned 16,000 | 22,778 at synthesis, slices excluded from the logic | `top-synthesis` in `runs/` |
| Top global-route overflow (DR-11) | none in strip and channels | strip and hub 0, channel between the columns 74 | `homam_ixc_place_4` |
| Cells moved by the ECO | at most 300 | not built | |
| Sign-off, slice and top | SIGNOFF PASS | not run whole; `lock`, `design`, `bench` and `coverage` and `mutants` pass at both levels | `signoff run --only` |

## What is closed and what is open

Nothing is signed off. Closed so far: the specification, the interface, two
design reviews with every fix taken into the specification, the Murphi models
of the miss protocol and the step pipeline, the RTL of both levels at full size
(the slice at 24 contexts, the count nearest the planned 22,000 cells), the
self-checking testbench with eleven runs that all pass with both figures met,
90% coverage (99.8% of lines and branches), and both levels placed at 900 MHz
within the placement goal.

Open, in the order in which they will be worked:

- Mutants pass at both levels, but with little margin at the slice: the top
  catches 29 of 30 drawn mutants (bar 26) and 17 of 20 in control logic (bar
  14), the slice 26 of 30 and 15 of 20 (bars 26 and 14). The slice's
  survivors (a miss entry's region, a hash probe's compare value, an error
  flag) still need tests that check them exactly.
- The slice's routed SLVT share (27.7%) is over 25%, and its hold is repaired
  at SS only.
- The top has no clock tree that meets the plan (the slices' pins must get
  `clk` early by the slice's insertion delay), no detailed route, and 74
  tracks of overflow in the channel between the columns.
- No GDS, DRC, LVS, IR drop, power, equivalence of a final netlist, gate-level
  simulation or flat timing has been run on a final layout, and revision B and
  its ECO have not been started.

## Tools

- `signoff`, installed on the machine, is the project's sign-off. Only its
  SIGNOFF PASS counts as signed off.
- The synthesis, place and route, simulation and equivalence tools, their
  versions and the step each one runs are listed in `tools/README.rst`.
- The ASAP7 kit in `$PDK_ROOT` and the flow's ASAP7 platform in `$FLOW_HOME`.
- OpenROAD for pictures and the project's own timing and floorplan checks,
  Verilator for the testbench, KLayout for the GDS merge.
- Rumur (Debian package `rumur`) and a C compiler for the Murphi models;
  `make model` installs it when it is missing.

## Building and testing

```
make              # synthesis to routing of the slice, its views, and the top's synthesis
make place-top    # the top through placement, on the slice's views
make model        # the Murphi models of the miss queue and the step pipeline
make checks       # the project's own checks (SLVT, utilization, clock, flat timing, scan, four-state)
bash .ci/run      # the tests that CI runs
```

The documents are in `doc/`: the specification with its floorplan and clocking,
the interface, the slice port budgets, the integration notes and the design
review.
