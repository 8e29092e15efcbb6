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

The picture shows the routed tile of run 51 (145.16 x 104.16 um) without
fill, its cells coloured by unit: the instruction SRAM (IMEM) at the
south-west and the two SRAMs of bank A (A0, A1) and of bank W (W0, W1) in two
columns. Grey cells are the buffers that the flow added at the tile's top
level. The routed cluster of run 51 (664.64 x 232.32 um) holds the eight tiles,
drawn as outlines, in two rows of four, with the top's cells coloured by unit
and its clock tree in red.

<img src="doc/images/cluster/6_final.png" width="640" alt="Routed cluster">

## Targets and results

The table gives each target of the specification with the figure measured
and the run that made it. Runs are recorded in `runs/` (`runs/runs.csv` and
one record each), and `signoff run` figures in `runs/signoff.csv`. Every
figure comes from run 51, which built the tile, the base cluster and the ECO
revision from an empty build folder on a new machine, from commits
`05a797b` to `e7379e4`, and judged them there (`runs/51-reset-synchronizers.rst`).
The bench figures come from `signoff run --only bench`. Timing through the
SRAMs rests on their typical-only views and is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Tile latency, west in to east out | at most 5 cycles | 3 cycles | tile bench `latency` |
| MAC busy in a burst | 100% | 100% (4 lanes) | tile bench `mac`, `core_mac` |
| Ingress beats | 100% | 100% | cluster bench `workload` |
| Egress beats | 100% | 100% | cluster bench `workload` |
| Ports during reset | no transfer while the logic behind a port is in reset | the four handshake ports are 0 from edge 3 of their clock after the pin falls until the logic is released, first transfer at edge 6 after it rises, in every reset of every bench run (specification, section 2.5) | cluster bench `reset_clk`, `reset_ring` |
| Main clock, tile, SS with 5% OCV | 1,176 ps, slack >= 0 | +1.3 ps routed | run 51, tile sign-off |
| Hold at FF, tile, uncertainty 8 ps | slack >= 0 | +4.2 ps routed | run 51, tile sign-off |
| Tile cells | about 24,000 placed (plan) | 36,124 synthesized, 35,069 placed, 37,400 routed; the plan is corrected per unit in the specification, section 3.1 | run 51 |
| Tile outline | about 1.4:1, 54% | 145.16 x 104.16 um (1.39:1), 54.2% placed, 56.4% routed | run 51 |
| Tile DRC and LVS | clean | clean (LVS traces metal to the cell pins; the kit has no deck); routing check clean | run 51, tile sign-off |
| Tile clocks | port skew 58.8 ps, clock slew 60 ps at TT | port skew 29.2 ps at SS, clock slew 52.0 ps at TT | run 51, tile sign-off |
| Tile slew | 320 ps, the cells' Liberty limit | no pin over; worst 300.3 ps at FF | run 51, tile sign-off |
| Cluster top cells | about 12,000 (plan) | 9,892 synthesized, 18,025 routed (6,046 logic, 3,208 scan, 634 clock tree, 5,582 hold, 1,946 long-wire and slew repair, 290 port buffers, 319 tie cells; no dummy loads, no buffer without loads; `make cell-census`) | run 51 |
| Cluster DRC and LVS | clean | clean: the kit's deck on sign-off's 322 of 1,608 windows, sign-off's routing check, and LVS (metal traced to the cell pins, as the kit has no deck) | run 51, cluster sign-off |
| Channels between tiles | at most 12 um | 11.656 um between columns, 10.320 um between rows (`make check-channels`) | run 51 |
| SLVT share | at most 28% | 3.4% in the tile, 0.5% in the top, 3.3% flat (317,225 cells) | run 51 (`make check-vt-share`) |
| Scan chains | at most 600 flops | tile 9 x 524 and 1 x 124, all shifting on the routed netlist (`make scan-sim-tile`); cluster 80 chains, longest 565, all 41,820 flops shifting on the routed netlists (`make scan-sim-cluster`) | run 51 |
| Skew across the cluster | at most 100 ps | 84.6 ps on clk and 84.3 ps on ring_clk at SS, 67.1 and 83.3 ps at FF (flat, routed, `make check-cluster-skew`) | run 51 |
| Cluster clocks | clock slew 60 ps at TT, port skew 58.8 ps | clock slew 32.5 ps at TT; port skew on clk 46.2 ps at SS, 30.1 ps at TT, 23.1 ps at FF | run 51, cluster sign-off |
| Cluster slew | 320 ps, the cells' Liberty limit | no pin over at any corner; worst 290.2 ps at SS | run 51, cluster sign-off |
| Cluster I/O budgets | 529 ps in, 470 ps out, ring 5 ns | met, the scan ports' own 20% budgets too; worst pin paths at SS: ingress +114.5 ps, egress +417.7 ps, `m_axis_tready` +214.9 ps (`make eco-pin-paths`) | run 51 |
| Reset pins to the port registers | one clk period (the constraints' bound) | +364.3 ps at SS to `m_axis_tvalid`, the worst of 12 endpoints, through the synchronizers' clears (flat timing) | run 51 |
| Cluster timing, SS and FF | slack >= 0 | sign-off: setup +55.2 ps at SS, hold +12.1 ps at FF; flat, both modes: functional setup +4.4 ps at SS, hold +4.9 ps at FF (inside a tile); shift setup +1,160.6 ps, hold +4.9 ps | run 51 |
| IR drop, 3% per rail | tile 1.5%, cluster 1.5% | VDD: tile 0.36% + cluster 0.98% = 1.34%; VSS: tile 0.49% + cluster 1.11% = 1.60% | run 51, sign-off `ir` |
| Sign-off | SIGNOFF PASS at every level | tile: SIGNOFF PASS, 28 checks; cluster: SIGNOFF PASS, 29 checks; ECO revision: SIGNOFF PASS, 30 checks; `record` is not applicable in these runs, which wrote `runs/signoff.csv`; every project script passes | run 51 |

The ECO revision (section 8 of the specification) moves the 67 `m_axis_*`
pins to the north third of the east edge and raises the ingress and egress
budgets to 647 and 588 ps. Its figures against those of the base are given
below.

| Target | Base (run 51) | ECO revision (run 51) |
|---|---|---|
| `s_axis_*` input delay | 529 ps | 647 ps |
| `m_axis_*` output delay | 470 ps | 588 ps |
| `m_axis_*` pins | east edge, M4, 116.16 to 154.20 um (middle third) | east edge, M4, 154.90 to 192.94 um (north third), same order and pitch |
| Cells added or moved | | none added or moved, at most 360 (2% of the base top's 18,025 routed cells, rounded down); 149 hold buffers on the chains of 14 ingress pins one threshold step faster in place; 67 pins moved, 230 nets routed by the ECO |
| Egress wire | 360.3 um, 10.6 um the longest net | 2,876.1 um, 49.5 um the longest net |
| Pin paths at SS at the ECO budgets | ingress -3.5 ps, `m_axis_tready` +96.9 ps, egress +299.7 ps | ingress +76.2 ps, `m_axis_tready` +68.9 ps, egress +287.1 ps |
| Sign-off timing | setup +55.2 ps SS, hold +12.1 ps FF | setup +55.2 ps SS, hold +12.1 ps FF, at the ECO budgets |
| Sign-off | SIGNOFF PASS: 29 checks | SIGNOFF PASS: 30 checks (frozen with 0 changes to logic, clock tree, placement, outline and ports; equivalence with the base; goals with 0 of 360 cells; and the base's checks) |
| Project scripts | all pass: flat timing in both modes at SS and FF, reset paths, skew, channels, SLVT share, scan shift, reset | all pass at the ECO budgets: functional setup +4.4 ps SS, hold +4.9 ps FF; shift setup +1,160.6 ps, hold +4.9 ps; reset paths +364.3 ps; skew 84.6/84.3 ps SS, 67.1/83.3 ps FF; SLVT share, channels, scan shift, reset, and the pin check once its name comparison was mended (commit `43026d1`) |

## Status

Closed: the specification, interface, integration and review documents; the
full-size RTL of both levels; the Murphi models of the link and the router
pipeline (`make model`); both self-checking benches with all their figures at
their targets; coverage (98.8% of lines and 98.4% of branches at the tile,
99.0% and 98.6% at the cluster) and mutants (30 of 30 and 20 of 20 caught at
both levels), both in CI; the constraints of both levels in both modes; the
tile, the base cluster and the ECO revision as a script on its routed
database, each built from an empty build folder and signed off in run 51,
with every project script passing on both revisions (flat timing in both
modes at SS and FF with the reset pins' paths, flat skew, channels, SLVT
share, scan shift, reset, pin check); `signoff run --release` with SIGNOFF
PASS on all three configurations (tile, cluster, cluster_eco) on the
databases of run 51, which are release 1.0; the hand-off views of
every level and both revisions (`make views`, built on run 51, with the
stream ports' arcs within each revision's budgets).

Run 51 mends the reset pins' timing at the ports. Each pin now clears its
synchronizer at once (`rtl/cluster/reset_sync.sv`), and the synchronizer's
output also resets the registers behind `s_axis_tready`, `m_axis_tvalid`,
`ring_cmd_ready` and `ring_rsp_valid`, so those ports are 0 from the second
edge after the pin falls until the logic behind them has been released. The
cluster bench tests each reset alone, in mid-traffic and with an access in
the first cycle after a three-cycle pulse, and fails on the old RTL. On the
new base one ingress pin (`s_axis_tdata[15]`) sat ten hold buffers deep and
missed the ECO budget by 3.5 ps; the ECO edit now moves such chains to
faster thresholds in place (`eco/cluster_eco_edit.tcl`).

Open: no target of the specification. Run 51 was not one uninterrupted
`make signoff`: the make was restarted once after the tile's views, and once
the crossing entries of sign-off and the ECO edit had been mended, the
cluster's sign-off and the ECO revision were run again by their own make
targets (`runs/51-reset-synchronizers.rst`); every database was built in the same empty
folder from inputs whose content the current commit holds. Thin but passing:
the tile's setup at SS (+1.3 ps) and the flat setup at SS (+4.4 ps, inside
the tiles). The flat analysis reads the main clock's scan-input hold into the
tiles some 27 ps below the tiles' views (run 49); where the two part was not
traced. The tile's detailed route does not repeat from the same inputs.

The figures above come from commits `05a797b` to `e7379e4`: the tile and the
base cluster were built on the content of `05a797b` (RTL, constraints and
flow, unchanged since), the ECO revision on `e7379e4`; the sign-off
configurations, the flat-timing script and the ECO's cell goal are those of
the current commit.

How the cluster was closed this far: the tree stage adds no dummy loads,
feeds far clock buffers through repeaters and balances the roots to the
routed offset that run 29 measured; global routing buffers wires over 100 um
and repairs hold with 20 ps of margin; after routing, threshold swaps
(`flow/scripts/cluster_vt_balance.tcl`) balance both trees flat to within
85 ps, speed the slow drivers, repair setup and, at FF, speed the tree
branches above registers that miss hold, so that no wire is routed again
(run 36). A fix stage then splits the two egress nets of 116 loads by
location and pads the port paths and the ring resets that are short of hold,
each in a session of one corner with the parasitics read ahead of the
constraints, as sign-off reads them (`flow/scripts/cluster_fix.tcl`, run 38):
read the other way round, the constraints pick their port reference registers
on the wrong parasitics, and the flow's hold at `scan_in[9]` read +9.2 ps
where sign-off read -15.8 ps. The nets that it touches are routed among frozen
ones, and rounds of the router's own check then route again the nets beside
any corner-spacing marker, which the router cannot see against frozen wiring
(`flow/scripts/route_check.tcl`, run 40: 25 markers, then 2, then none). The
ECO revision (`eco/`, run 41) routes only the moved egress nets among frozen
ones, with the same rounds.

## RTL freeze

The RTL is frozen at commit `f6b7fb9`. After it, an RTL change needs a reason
from a report, a review or a failing test. Four changes followed. In the
first, the buffer manager's update-stage declarations moved ahead of their
first use, and its size select was rewritten, because Icarus refused to
compile the reset check's tile (`make check-reset-x`); the logic is
unchanged. A second change starts the
router's assertions only after a reset has been seen, because the cluster's
gate-level runs stopped on the one-hot check while the top's reset pipeline
had not yet reached the tiles (run 26). A third change arms those
assertions only after five reset cycles in a row, because one low cycle of
the tile's reset leaf at power-up armed them on arbitrary state (run 29). The
assertions' registers drive no logic and synthesis removes them. The fourth
change (commit `05a797b`) is the cluster's reset synchronizers and port
registers of run 51, because a ring request or a stream beat offered in the
first cycle after a three-cycle reset pulse was taken and then lost; it
changes the cluster top alone, and the layouts and sign-off runs above are
of it. The table
gives the outline that the layouts have, which the specification's limits hold
as a goal since the freeze.

| Level | Die | Area | Goal |
|---|---|---|---|
| Tile | 145.16 x 104.16 um | 15,119.9 um2 | at most 15,200 um2 |
| Cluster | 664.64 x 232.32 um | 154,409.2 um2 | at most 154,500 um2 |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of the tile (`rtl/tile`), the cluster top (`rtl/cluster`) and shared wrappers (`rtl/common`) |
| `model/` | Reference model (SystemVerilog packages) and Murphi models of the link and the router pipeline |
| `tb/` | Tile and cluster testbenches, and behavioural models of the two SRAM macros |
| `constraints/` | SDC by level and mode |
| `flow/` | Synthesis settings and the Tcl stages of the physical flow |
| `scripts/` | The project's own checks and helpers |
| `signoff/` | Sign-off configurations and the specification's limits |
| `doc/` | Specification, interface, integration notes for the chip, design review |
| `eco/` | The ECO revision: its script, constraints and checks |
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
| `make ci` | The test command, run by `.ci/run`: benches, coverage and mutants at both levels, the tile flow through placement with its checks, and the early sign-off of both levels, two parts at a time within 15 threads (12 min 29 s for `.ci/run` from a clean clone of commit `2a23ef7`, with an empty HOME, at nice 19 beside a tile route) |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make model` | The Murphi models (outside CI) |
| `make synth`, `make place` | Synthesis and placement of both levels |
| `make -j3 signoff` | Every level from a clean checkout to GDS, the ECO revision included, then the full sign-off of the tile, the cluster and the ECO revision, each writing its figures to `runs/signoff.csv`, and the project's own scripts on both revisions; with -j3 the tile is judged while the cluster is built, and both cluster revisions side by side |
| `make eco-gds`, `make eco-checks` | The ECO revision from the base's routed database (`build/eco`), and the project's scripts on it |
| `make views` | The hand-off views of every level and both revisions (below) |
| `make cell-census CENSUS_DB=...` | The top's cells by kind in a routed database |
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
