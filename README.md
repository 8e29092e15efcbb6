# Diopside-TILE

Diopside-TILE is a cluster of eight neural inference tiles and their shared
cluster logic, built in ASAP7 at 850 MHz. Each tile holds an RV32E core, an
INT8 multiply-accumulate unit, a buffer manager with eight circular buffers, a
multicast wormhole router and a node of the configuration ring, with five
SRAMs. The tiles sit in two rows of four, tensors stream in as 64-bit AXI4-Stream
beats on the west and leave on the east, and the cluster top holds the ingress,
the egress, the ring master and the barrier. The tile is a hardened partition,
and the cluster is the second level.

<img src="doc/images/tile/6_final.png" width="420" alt="Routed tile">

The picture shows the routed and filled tile (145.16 x 104.16 um) of run 13:
the instruction SRAM at the south-west, bank A and bank W in two columns, and
logic, mostly covered by fill, between them. The routed cluster of run 29
(664.64 x 232.32 um) holds the eight tiles in two rows of four, with the top's
logic in the channels and the west strip.

<img src="doc/images/cluster/6_final.png" width="640" alt="Routed cluster">

## Targets and results

The table gives each target of the specification with the figure measured so
far and the run that made it. Runs are recorded in `runs/` (`runs/runs.csv`
and one record each), and `signoff run` figures in `runs/signoff.csv`. The
tile's figures come from run 13, built by `make tile` from commit `6cbf50c`
(the RTL of commit `5731cf9`), and its sign-off figures from `signoff run` on
that layout. The cluster's figures come from run 29, built from the placed
database of run 28 by the flow of commit `affc7e0` against the final views of
run 13, with `signoff run --record` and `make cluster-checks` on it; the
figures of the gate-level runs come from `signoff run --only
lock,design,bench,gatesim` on commit `3506373`; the tile's sign-off was run
again on the RTL of commit `e9da849` with the same result. Runs 31 and 32,
the ECO stages on the routed databases of runs 13 and 29, stay out of the
chain to GDS (see Status); they were made by the ECO scripts of commit
`5663047`, and their figures are given in their own rows and records. The bench
figures come from `signoff run --only bench`. Timing through the SRAMs rests on their
typical-only views and is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Tile latency, west in to east out | at most 5 cycles | 3 cycles | tile bench `latency` |
| MAC busy in a burst | 100% | 100% (4 lanes) | tile bench `mac`, `core_mac` |
| Ingress beats | 100% | 100% | cluster bench `workload` |
| Egress beats | 100% | 100% | cluster bench `workload` |
| Main clock, tile, SS with 5% OCV | 1,176 ps, slack >= 0 | -4.4 ps routed, 1 of 10,160 endpoints; the tile ECO (out of the chain) reached +5.7 ps, but left 3 DRC violations | run 13, tile sign-off; run 31 |
| Hold at FF, uncertainty 8 ps | slack >= 0 | tile +4.3 ps routed | run 13, tile sign-off |
| Tile cells | about 24,000 placed | 36,142 synthesized, 35,046 placed, 37,504 routed | run 13 |
| Tile outline | about 1.4:1, 54% | 145.16 x 104.16 um (1.39:1), 54.2% placed, 56.5% routed | run 13 |
| Tile DRC and LVS | clean | clean (LVS traces metal to the cell pins; the kit has no deck) | run 13, tile sign-off |
| Tile IR drop | 1.5% | passes (`ir` check) | run 13, tile sign-off |
| Tile clocks | port skew 58.8 ps, clock slew 60 ps at TT | both pass; tile clk insertion 176.6 to 241.9 ps at SS in the slow view | run 13, tile sign-off |
| Cluster top cells | about 12,000 | 9,882 synthesized, 16,213 routed | run 29 |
| Cluster DRC and LVS | clean | clean | run 29, cluster sign-off |
| Channels between tiles | at most 12 um | 11.656 um between columns, 10.320 um between rows (`make check-channels`) | run 29 |
| SLVT share | at most 28% | 3.8% in the tile, 0.4% in the top, 3.7% flat (316,245 cells) | run 29 |
| Scan chains | at most 600 flops | tile 9 x 524 and 1 x 124, all shifting on the routed netlist (`make scan-sim-tile`); cluster 80 chains, longest 565, all 41,820 flops shifting on the routed netlists (`make scan-sim-cluster`) | runs 13, 29 |
| Skew across the cluster | at most 100 ps | 151.2 ps on clk, 168.0 ps on ring_clk at SS; 105.2 and 135.5 ps at FF (flat, routed); the cluster ECO (out of the chain) reached 97.2 and 98.4 ps at SS, 73.2 and 81.4 ps at FF, on the flow's extraction | run 29; run 32 |
| Cluster clocks | clock slew 60 ps at TT, port skew | pass | run 29, cluster sign-off |
| Cluster I/O budgets | 529 ps in, 470 ps out, ring 5 ns | stream and ring ports met; setup misses only on scan inputs into the tiles (-39.1 ps, 2 endpoints) | run 29, cluster sign-off |
| Cluster timing, SS and FF | slack >= 0 | sign-off: setup -39.1 ps at SS, hold -39.8 ps at FF (71 endpoints); flat: setup -90.6 ps at SS, hold -39.8 ps at FF | run 29 |
| Cluster IR drop | 1.5% | passes (`ir` check) | run 29, cluster sign-off |
| Sign-off | SIGNOFF PASS at every level | tile (run 13): SIGNOFF OPEN, 26 checks pass, slack and electrical pending; cluster (run 29): SIGNOFF FAIL, 23 checks pass, with IR drop and clock slew failing only because their pending rows had become obsolete (both pass on their own); slack, slew and the tile's level open; the gate-level runs pass on commit `3506373` | tile and cluster sign-off |

## Status

Closed: the specification, interface and review documents; the full-size RTL
of both levels, frozen; the Murphi models of the link and the router pipeline
(`make model`); both self-checking benches with all four figures at their
targets; coverage (98.8% of lines and 98.3% of branches at the tile, 99.0%
and 98.6% at the cluster) and mutants (30 of 30 and 20 of 20 caught at both
levels), both in CI; the constraints of both levels in both modes; both levels
through routing and GDS with DRC, LVS, IR drop, equivalence, placement,
routing, crossings, power and the clock checks passing; the tile's abstract
and its three timing views; the scan shift simulation, the reset X check and
the gate-level runs at both levels (the cluster's on commit `3506373`).

Open, each with its figure in `signoff/pending`. The tile misses the period
by 4.4 ps at one endpoint, and three of its scan inputs reach their first flop
without a buffer. The cluster misses hold by up to 39.8 ps at FF and setup by
39.1 ps on two scan inputs, 45 pins are over the slew limit on routed
parasitics, and flat skew is 151.2 ps on `clk` and 168.0 ps on `ring_clk`.

The ECO stages now route only the nets that their edits touched, with every
other net frozen (`flow/scripts/route_frozen.tcl`, `flow/scripts/eco_route.tcl`),
and the tile's ended in 26 minutes where run 30's reroute never ended. On the tile (run 31)
the ECO closed setup (+5.7 ps at SS) and hold (+9.9 ps at FF) and buffered
the three scan inputs, and every other sign-off check passed, but the router
does not hold its new wires to the corner-spacing rule against frozen nets:
the routing check found 15 markers and the kit's DRC deck 3 violations
(M2.S.6), and neither a halo of routed neighbours nor a second reroute of the
marked nets removed them. On the cluster (run 32) two ECO rounds, relays and
removal of 157 buffers without loads, then delay chains on routed parasitics,
brought flat skew within 100 ps at both corners (on the flow's extraction)
and hold at FF to -18.0 ps, but setup on the scan inputs into `u_tile_0_3`
fell to -234.9 ps and the routing check found 184 markers against frozen
nets. Both stages
stay out of the chain to GDS, so the figures above are those of runs 13 and
29. The ECO revision is not started. The design is not signed off.

## RTL freeze

The RTL is frozen at commit `f6b7fb9`. After it, an RTL change needs a reason
from a report, a review or a failing test. Three changes followed. In the
first, the buffer manager's update-stage declarations moved ahead of their
first use, and its size select was rewritten, because Icarus refused to
compile the reset check's tile (`make check-reset-x`); the logic is
unchanged, and the layouts and sign-off runs above are of the frozen RTL. A second change starts the
router's assertions only after a reset has been seen, because the cluster's
gate-level runs stopped on the one-hot check while the top's reset pipeline
had not yet reached the tiles (run 26). A third change arms those
assertions only after five reset cycles in a row, because one low cycle of
the tile's reset leaf at power-up armed them on arbitrary state (run 29). The
assertions' registers drive no logic and synthesis removes them. The table
gives the cell counts and die areas at the freeze.

| Level | Synthesized cells | Placed cells | Die |
|---|---|---|---|
| Tile | 34,920 (without macros) | 33,988 | 144.16 x 104.16 um (15,016 um2) |
| Cluster top | 9,890 (tiles as macros) | 10,391 | 660.64 x 232.32 um (153,480 um2) |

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
| `make cluster-checks` | The project's flat timing, flat skew, channel, SLVT share, reset and scan shift checks on the routed cluster |
| `make tile-eco`, `make cluster-eco` | The routed-database ECO stages, which route only their own nets; outside the chain to GDS, because their routes leave corner-spacing violations against frozen nets (run 31) and the cluster's rounds worsen setup on the scan inputs (run 32) |
