# Diopside-TILE

Diopside-TILE is a cluster of eight neural inference tiles and their shared
cluster logic, built in ASAP7 at 850 MHz. Each tile holds an RV32E core, an
INT8 multiply-accumulate unit, a buffer manager with eight circular buffers, a
multicast wormhole router and a node of the configuration ring, with five
SRAMs. The tiles sit in two rows of four, tensors stream in as 64-bit AXI4-Stream
beats on the west and leave on the east, and the cluster top holds the ingress,
the egress, the ring master and the barrier. The tile is a hardened partition,
and the cluster is the second level.

<img src="doc/images/tile/3_place.png" width="420" alt="Placed tile">

The picture shows the placed tile (144.16 x 104.16 um): the instruction SRAM at the
south-west, bank A and bank W in two columns, and logic between them.

## Targets and results

The table gives each target of the specification with the figure measured so
far and the run that made it. Runs are recorded in `runs/` (`runs/runs.csv`
and one record each). The bench figures come from `make ci` on commit
`6632eeb`, and the physical figures from the runs named, all on the RTL of
commit `4ebca4d`, which later commits leave unchanged. The physical figures
rest on the typical-only SRAM views, so they are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Tile latency, west in to east out | at most 5 cycles | 3 cycles | tile bench `latency` |
| MAC busy in a burst | 100% | 100% (4 lanes) | tile bench `mac`, `core_mac` |
| Ingress beats | 100% | 100% | cluster bench `workload` |
| Egress beats | 100% | 100% | cluster bench `workload` |
| Main clock, tile, SS with 5% OCV | 1,176 ps, slack >= 0 | -12.5 ps placed (ideal clocks), -27.4 ps after the trees, -111 ps after global route | runs 02, 03, 04 |
| Tile cells | about 24,000 placed | 33,789 placed, 36,531 after trees and hold repair | runs 02, 04 |
| Tile outline | about 1.4:1, 54% | 144.16 x 104.16 um (1.38:1), 53.8% placed, 56.0% after trees | runs 02, 03 |
| Cluster top cells | about 12,000 | 10,202 placed (before scan) | run 22 |
| Channels between tiles | at most 12 um | 11.792 um between columns, 11.320 um between rows | run 22 |
| SLVT share | at most 28% | 1.8% (tile, first trial) | run 00 |
| Scan chains | at most 600 flops | tile 9 x 521 and 1 x 124; cluster 80 chains, longest 566 | runs 01, 21 |
| Hold at FF, uncertainty 8 ps | slack >= 0 | tile +10.0 ps after global route | run 04 |
| Cluster I/O budgets | 529 ps in, 470 ps out, ring 5 ns | held by the SDC; timing not signed off | `make early` |
| Skew across the cluster | at most 100 ps | not measured yet | |
| Static IR drop | 1.5% per level | not measured yet | |
| Sign-off | SIGNOFF PASS at every level | not run yet in full | |

## Status

Closed: the specification, interface and review documents; the full-size RTL
of both levels; the Murphi models of the link and the router pipeline (`make
model`); both self-checking benches with all four figures at their targets;
`signoff run --only lock,design,bench,mutants` passing at both levels; the
constraints of both levels in both modes, passing `signoff run --early`; the
flow through placement at both levels with scan inserted and stitched, and the
project's placement, floorplan and scan checks, each seen to fail on a bad
input.

Open: the tile is 41% over the specification's 24,000 cells even with four MAC
lanes, mostly in the buffer manager (9,944 cells against 2,200 planned); the
placed tile misses the period by 12.5 ps and the globally routed tile by 111
ps, on the buffer manager's position counters; routing, GDS, views, the full
sign-off, skew, IR drop and the ECO revision are not done. Open items stand in
`signoff/pending`. The design is not signed off.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of the tile (`rtl/tile`), the cluster top (`rtl/cluster`) and shared wrappers (`rtl/common`) |
| `model/` | Reference model (SystemVerilog packages) and Murphi models of the link and the router pipeline |
| `tb/` | Tile and cluster testbenches, and behavioural models of the two SRAM macros |
| `constraints/` | SDC by level and mode |
| `flow/` | Synthesis settings and the Tcl stages of the physical flow |
| `scripts/` | The project's own checks and helpers |
| `signoff/` | Sign-off configurations, the specification's limits and the list of open items |
| `doc/` | Specification, interface, design review |
| `runs/` | Table of runs and a record of each run that decided something |
| `tests/cases/` | Bad inputs that the project's own checks must reject |

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with its
built-in `read_slang`, Verilator 5, Icarus Verilog, KLayout, and, for
`make model` only, Debian's `rumur`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: benches and mutants at both levels, the tile flow through placement with its checks, and the early sign-off of both levels |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make model` | The Murphi models (outside CI) |
| `make synth`, `make place` | Synthesis and placement of both levels |
| `make signoff` | Every level from a clean checkout to GDS, then the full sign-off and the project's own scripts |
