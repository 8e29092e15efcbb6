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

The picture shows the routed and filled tile (145.16 x 104.16 um) of run 33:
the instruction SRAM at the south-west, bank A and bank W in two columns, and
logic, mostly covered by fill, between them. The routed cluster of run 34
(664.64 x 232.32 um) holds the eight tiles in two rows of four, with the top's
logic in the channels and the west strip.

<img src="doc/images/cluster/6_final.png" width="640" alt="Routed cluster">

## Targets and results

The table gives each target of the specification with the figure measured so
far and the run that made it. Runs are recorded in `runs/` (`runs/runs.csv`
and one record each), and `signoff run` figures in `runs/signoff.csv`. The
tile's figures come from run 33: the routed tile of run 13 (built by `make
tile` from commit `6cbf50c`, the RTL of commit `5731cf9`) taken through the
ECO stage of commit `6d3cb28` (`make tile`), with `signoff run --record` on
it. The cluster's figures come from run 34: the routed top of run 29 (from the
placed database of run 28, by the flow of commit `affc7e0`) taken through the
threshold-swap stage of commit `1d3b7f1` against run 33's tile views, with
`signoff run --record`, `make check-cluster-skew check-flat-timing
check-vt-share scan-sim-cluster` and `signoff run --only
slack,electrical,clocks,levels` on it. Placement figures of the cluster
(channels) are run 29's, which the swaps do not change. The figures of the
gate-level runs come from the sign-off runs named. The bench figures come from
`signoff run --only bench`. Timing through the SRAMs rests on their
typical-only views and is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Tile latency, west in to east out | at most 5 cycles | 3 cycles | tile bench `latency` |
| MAC busy in a burst | 100% | 100% (4 lanes) | tile bench `mac`, `core_mac` |
| Ingress beats | 100% | 100% | cluster bench `workload` |
| Egress beats | 100% | 100% | cluster bench `workload` |
| Main clock, tile, SS with 5% OCV | 1,176 ps, slack >= 0 | +5.4 ps routed, after the ECO's four threshold swaps (run 13 had -4.4 ps) | run 33, tile sign-off |
| Hold at FF, uncertainty 8 ps | slack >= 0 | tile +4.3 ps routed | run 33, tile sign-off |
| Tile cells | about 24,000 placed | 36,142 synthesized, 35,046 placed, 37,507 routed (open: 46% over) | runs 13, 33 |
| Tile outline | about 1.4:1, 54% | 145.16 x 104.16 um (1.39:1), 54.2% placed, 56.5% routed | run 13 |
| Tile DRC and LVS | clean | clean (LVS traces metal to the cell pins; the kit has no deck); routing check clean | run 33, tile sign-off |
| Tile IR drop | 1.5% | passes (`ir` check) | run 33, tile sign-off |
| Tile clocks | port skew 58.8 ps, clock slew 60 ps at TT | both pass; tile clk insertion 176.6 to 241.9 ps at SS in the slow view | run 33, tile sign-off |
| Cluster top cells | about 12,000 | 9,882 synthesized, 16,213 routed | runs 29, 34 |
| Cluster DRC and LVS | clean | clean; routing check clean | run 34, cluster sign-off |
| Channels between tiles | at most 12 um | 11.656 um between columns, 10.320 um between rows (`make check-channels`) | run 29 |
| SLVT share | at most 28% | 3.8% in the tile, 1.0% in the top, 3.7% flat (316,269 cells) | runs 33, 34 (`make check-vt-share`) |
| Scan chains | at most 600 flops | tile 9 x 524 and 1 x 124, all shifting on the routed netlist (`make scan-sim-tile`); cluster 80 chains, longest 565, all 41,820 flops shifting on the routed netlists (`make scan-sim-cluster`) | runs 33, 34 |
| Skew across the cluster | at most 100 ps | 84.5 ps on clk, 85.8 ps on ring_clk at SS; 76.2 and 85.0 ps at FF (flat, routed, `make check-cluster-skew`; run 29 had 151.2 and 168.0 ps at SS) | run 34 |
| Cluster clocks | clock slew 60 ps at TT, port skew | pass | run 34, cluster sign-off |
| Cluster slew | 320 ps, the cells' Liberty limit | 38 pins over at SS, worst 469 ps at a long-wire buffer (open; run 29 had 45 and 479 ps) | run 34, cluster sign-off |
| Cluster I/O budgets | 529 ps in, 470 ps out, ring 5 ns | met, the scan ports' own 20% budgets too | run 34, cluster sign-off |
| Cluster timing, SS and FF | slack >= 0 | sign-off: setup +38.2 ps at SS, hold -11.1 ps at FF (28 endpoints, open); flat: setup +8.7 ps at SS, hold -11.1 ps at FF (open) | run 34 |
| Cluster IR drop | 1.5% | passes (`ir` check) | run 34, cluster sign-off |
| Sign-off | SIGNOFF PASS at every level | tile (run 33): SIGNOFF PASS, 28 checks; cluster (run 34): SIGNOFF OPEN, 27 checks pass, slack (hold at FF) and electrical (slew) open, each with its pending row | tile and cluster sign-off |

## Status

Closed: the specification, interface and review documents; the full-size RTL
of both levels, frozen; the Murphi models of the link and the router pipeline
(`make model`); both self-checking benches with all four figures at their
targets; coverage (98.8% of lines and 98.3% of branches at the tile, 99.0%
and 98.6% at the cluster) and mutants (30 of 30 and 20 of 20 caught at both
levels), both in CI; the constraints of both levels in both modes; the tile,
signed off (SIGNOFF PASS, run 33), with its abstract and its three timing
views; the cluster through routing and GDS with DRC, LVS, IR drop, routing,
equivalence, power, the clocks, the gate-level runs (24 of 24) and the
levels check passing (SIGNOFF OPEN, run 34); flat skew
within 100 ps at both corners, and flat and sign-off setup; the scan shift
simulation, the reset X check and the SLVT share at both levels.

Open, each with its figure in `signoff/pending`. The cluster misses hold at
FF by 11.1 ps on 28 endpoints, between early and late registers of the top on
short paths, in sign-off and in flat timing; 38 pins of the top are over the
320 ps slew limit on long wires. The tile has 37,507 cells against about
24,000. The design is not signed off at the cluster level.

How the last misses were closed: the tile's ECO stage (`make tile-eco`, in the
chain) repairs setup by threshold swaps alone, which keep every cell's layout,
buffers the three unbuffered scan inputs, and routes only those six nets with
every other net frozen, holding the wires of nets beside the swapped cells over
the incremental global route (run 33). The cluster's new stage
(`flow/scripts/cluster_vt_balance.tcl`, in the chain) reads both levels flat
and balances the clock trees, speeds the slow drivers and repairs setup by
threshold swaps only, so that no wire is routed again (run 34). The
cluster's ECO rounds that insert cells (`make cluster-eco`, run 32) stay out of
the chain: their routes among frozen nets break corner spacing. Neither the
delay cells that the hold misses need nor the buffers for the slew misses were
put in. The ECO revision (top-level I/O) is not started.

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
| `make tile-eco` | The tile's routed-database ECO stage (threshold swaps and scan-input buffers, routing only the new nets), part of the chain to GDS (run 33) |
| `make cluster-eco` | The cluster's ECO rounds that insert cells and route only their own nets; outside the chain, because their routes leave corner-spacing violations against frozen nets and worsen setup on the scan inputs (run 32) |

## Hand-off views

`make views` writes the views of the tile to `build/views/tile`, of the base
cluster to `build/views/cluster` and of the ECO revision, from its database in
`build/eco` and its constraints in `eco/`, to `build/views/cluster_eco`. It
then reads each cluster revision's slow model and checks that the stream ports'
setup and clock-to-output arcs, referred to the top's clock insertion given in
the same model, fit in the 1,176 ps period less that revision's ingress and
egress budgets (`make views-budgets`). Each folder holds the files below, named
after the design (`tile` or `cluster`).

| View | Files | Written by |
|---|---|---|
| Layout | `.gds` | the level's GDS, with the tiles merged into the cluster's |
| Abstract | `.lef` | `write_abstract_lef` on the routed cluster, and the tile flow's own `tile.lef` |
| Timing models | `_SS.lib`, `_TT.lib`, `_FF.lib` | `write_timing_model` on the routed cluster, one corner a session, from its constraints without driving cells and with the tiles' models as macros, and the tile flow's own three views |
| Netlist | `.v` | the routed netlist without fill and tap cells |
| Parasitics | `_SS.spef`, `_TT.spef`, `_FF.spef` | one OpenRCX extraction of the routed database with the kit's rules, written for each corner |
| Constraints | `_func.sdc`, `_shift.sdc` | each mode's constraints, read with the routed parasitics and written out flat by `write_sdc` |

The kit has one set of extraction rules, so the three SPEF files of a level
hold the same extraction, which is also the one that sign-off reads at every
corner. The corners differ in their cell libraries only. The models' arcs carry
no OCV derate, which the chip's own timing applies to them.
