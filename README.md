# Homam-IXC

Homam-IXC is the index-walk cache of an analytics accelerator. It caches the
nodes of B+trees and chained hash tables for the query engines, which send
probes on eight request lanes. A crossbar top steers each probe to one of eight
range-tagged slices, which resumes the walk at the deepest cached node that
covers the key, fetches the rest of the path from DRAM over two AXI4 read
ports, and answers on the probe's lane. The design is implemented in ASAP7 at
900 MHz, with about 192,000 cells and 88 SRAM macros, and is handed over in two
revisions. Revision B is a functional ECO of revision A's slice that lets a
walk woken by a DRAM fill take the next pick.

Layout picture: `doc/images/homam_ixc.png` (to come from the first routed top).

## Targets and results

The timing targets apply at SS, 0.63 V, 100 C with 5% OCV, and hold also at FF.

| Target | Specification | Revision A | Revision B |
|---|---|---|---|
| Core clock | 900 MHz | not yet measured | not yet measured |
| AHB clock, asynchronous | 250 MHz | not yet measured | not yet measured |
| Scan shift | 100 MHz | not yet measured | not yet measured |
| Throughput, sustained workload | at least 7,200 million steps/s | not yet measured | not yet measured |
| Hit latency, port to port | at most 10 cycles | not yet measured | not yet measured |
| Static IR drop per rail | slice 1%, top 2% | not yet measured | not yet measured |
| SLVT share of cells | at most 25% | not yet measured | not yet measured |
| Cells, slice and top's own | planned at about 22,000 and 16,000 | not yet measured | not yet measured |
| Cells moved by the ECO | at most 300 | does not apply | not yet measured |
| Sign-off, slice and top | SIGNOFF PASS | not yet measured | not yet measured |

## What is closed and what is open

Nothing is signed off. The specification, the interface and the design review
are written in `doc/`. No level has yet been built to GDS, and no figure in the
table has been measured. Each target that a sign-off run misses will be listed
in `signoff/pending` with its figure until it is met.

## Tools

- `signoff`, installed on the machine, is the project's sign-off.
- The synthesis, place and route, simulation and equivalence tools, their
  versions and the step each one runs are listed in `tools/README.rst`.
- The ASAP7 kit in `$PDK_ROOT` and the flow's ASAP7 platform in `$FLOW_HOME`.
- OpenROAD and KLayout for the pictures and the GDS merge.
- Rumur (Debian package `rumur`) and a C compiler for the Murphi models.

## Building and testing

```
make            # build the design and its hand-off views under build/
make signoff    # rebuild every level from a clean checkout to GDS, ECO included, and sign off
make model      # run the Murphi models of the miss queue and the step pipeline
bash .ci/run    # the tests that CI runs
```

The documents are in `doc/`: the specification with its floorplan and clocking,
the interface, the integration notes and the design review.
