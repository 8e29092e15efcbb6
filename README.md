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
logic, mostly covered by fill, between them.

## Targets and results

The table gives each target of the specification with the figure measured so
far and the run that made it. Runs are recorded in `runs/` (`runs/runs.csv`
and one record each), and `signoff run` figures in `runs/signoff.csv`. The
tile's figures come from run 13, built by `make tile` from commit `6cbf50c`
(the RTL of commit `5731cf9`), and its sign-off figures from `signoff run` on
that layout. The bench figures come from `signoff run --only bench` on commit
`5731cf9`. The cluster figures come from run 26 (flow of commit `6a9e246`,
trees balanced against tile views from the global-route database of run 09),
and the flat figures from `make cluster-checks` on it. Run 27 fixed the
cluster's own misses on early tile views, up to global route, and is not yet
signed off. Timing through the SRAMs rests on their typical-only views and is
an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Tile latency, west in to east out | at most 5 cycles | 3 cycles | tile bench `latency` |
| MAC busy in a burst | 100% | 100% (4 lanes) | tile bench `mac`, `core_mac` |
| Ingress beats | 100% | 100% | cluster bench `workload` |
| Egress beats | 100% | 100% | cluster bench `workload` |
| Main clock, tile, SS with 5% OCV | 1,176 ps, slack >= 0 | -4.4 ps routed, 1 of 10,160 endpoints | run 13, tile sign-off |
| Hold at FF, uncertainty 8 ps | slack >= 0 | tile +4.3 ps routed | run 13, tile sign-off |
| Tile cells | about 24,000 placed | 36,142 synthesized, 35,046 placed, 37,504 routed | run 13 |
| Tile outline | about 1.4:1, 54% | 145.16 x 104.16 um (1.39:1), 54.2% placed, 56.5% routed | run 13 |
| Tile DRC and LVS | clean | clean (LVS traces metal to the cell pins; the kit has no deck) | run 13, tile sign-off |
| Tile IR drop | 1.5% | passes (`ir` check) | run 13, tile sign-off |
| Tile clocks | port skew 58.8 ps, clock slew 60 ps at TT | both pass; tile clk insertion 176.6 to 241.9 ps at SS in the slow view | run 13, tile sign-off |
| Cluster top cells | about 12,000 | 9,890 synthesized, 10,391 placed before scan, 15,501 routed | runs 22, 26 |
| Channels between tiles | at most 12 um | 11.656 um between columns, 10.320 um between rows, with the 145.16 um tile (`make check-channels`) | run 28 |
| SLVT share | at most 28% | 3.1% in the tile, 0.7% in the top, 2.9% flat (313,709 cells) | run 26 |
| Scan chains | at most 600 flops | tile 9 x 524 and 1 x 124, all shifting on the routed netlist (`make scan-sim-tile`); cluster 80 chains, longest 565, shift simulation passes (41,820 flops) | runs 13, 25, 26 |
| Skew across the cluster | at most 100 ps | 255.9 ps on clk, 139.6 ps on ring_clk at SS (flat, routed) | run 26 |
| Cluster I/O budgets | 529 ps in, 470 ps out, ring 5 ns | stream and ring ports met at SS; setup misses only on scan inputs into the tiles (-59.3 ps, 8 endpoints) | cluster sign-off |
| Cluster timing, SS and FF | slack >= 0 | flat: setup -129.8 ps at SS (inside the tiles), hold -44.6 ps at FF; cluster sign-off hold -37.2 ps at FF | run 26 |
| Cluster IR drop | 1.5% | 2.48% on VDD, 10.4% on VSS (run 26); 0.96% and 0.98% estimated at global route after the grid fix (run 27) | cluster sign-off, run 27 |
| Sign-off | SIGNOFF PASS at every level | tile (run 13): SIGNOFF OPEN, 26 checks pass; slack (-4.4 ps) and electrical (three unbuffered scan inputs) pending; cluster (run 26): SIGNOFF FAIL, 22 checks pass, DRC and LVS among them | tile and cluster sign-off |

## Status

Closed: the specification, interface and review documents; the full-size RTL
of both levels, frozen; the Murphi models of the link and the router pipeline
(`make model`); both self-checking benches with all four figures at their
targets; coverage (98.8% of lines and 98.3% of branches at the tile, 99.0%
and 98.6% at the cluster) and mutants (30 of 30 and 20 of 20 caught at both
levels), both in CI; the constraints of both levels in both modes; the tile
through routing, GDS, its abstract and its three timing views, with DRC, LVS,
IR drop, equivalence, gate-level simulation, mutants, port skew and clock slew
passing. The tile's clock gates are cloned by location, so its registers
spread over 56.3 ps after the tree instead of 192.9 ps (run 13).

Open, each with its figure in `signoff/pending`: the tile misses the period
by 4.4 ps at one endpoint, and three of its scan inputs reach their first flop
without a buffer, because the chains are stitched after the ports are
buffered; the ECO stage on the routed database stays out of the chain since
its reroute crashed (run 12). The cluster has not been built again on the
tile of run 13. Its last sign-off (run 26) stands with its misses: flat skew
255.9 ps on `clk` against 100 ps, scan inputs missing setup and hold into the
tiles, `ring_clk` leaf slew of 476 ps, IR drop of 10.4% on VSS, flat timing,
and the gate-level runs stopping on the router's assertion. Run 27 fixed the
causes of the shift setup, boundary hold, leaf slew and VSS drop on early
tile views, and the router's assertions now wait for a reset; none of these is
signed off. Against the final tile views of run 13, the cluster's tree step
estimates 96.2 ps of skew on `clk` and 90.5 ps on `ring_clk` at SS (run 28,
placement parasitics), which routing and flat timing have yet to confirm. The
ECO revision is not started. The design
is not signed off.

## RTL freeze

The RTL is frozen at commit `f6b7fb9`. After it, an RTL change needs a reason
from a report, a review or a failing test. One change followed: the buffer
manager's update-stage declarations moved ahead of their first use, and its
size select was rewritten, because Icarus refused to compile the reset
check's tile (`make check-reset-x`); the logic is unchanged, and the layouts
and sign-off runs above are of the frozen RTL. A second change starts the
router's assertions only after a reset has been seen, because the cluster's
gate-level runs stopped on the one-hot check while the top's reset pipeline
had not yet reached the tiles (run 26). The check's register drives no logic
and synthesis removes it. The table gives the cell counts and die areas at the
freeze.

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
| `make tile-eco`, `make cluster-eco` | The routed-database ECO stages, outside the chain to GDS until their reroute keeps connectivity (run 12) |
