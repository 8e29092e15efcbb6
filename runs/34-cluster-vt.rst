.. ============================================================================
.. 34-cluster-vt.rst : clock balance, slew, setup and hold of the top by threshold swaps
.. ============================================================================

=====================================================================
Run 34: the routed top balanced and repaired by threshold swaps only
=====================================================================

1 What was run
==============

A new stage between the route and the final database of the cluster
(``make build/cluster/6_final.odb`` from run 29's ``6_route.odb``, against
the tile of run 33):

* ``flow/scripts/cluster_vt_extract.tcl`` writes the routed top's netlist and
  the flow's parasitics;
* ``flow/scripts/cluster_vt_balance.tcl`` reads both levels' netlists and
  parasitics into sta at one corner (``scripts/flat_load.tcl``, as the flat
  checks do) and chooses threshold swaps of top cells: at SS, the drivers of
  pins over 310 ps of slew, the clock trees' late branches until every sink
  lies within 85 ps of the earliest, and the cells on paths with less than
  40 ps of setup slack; then at FF, the clock balance once more and the tree
  cells above registers that miss hold by a 5 ps margin;
* ``flow/scripts/cluster_vt_apply.tcl`` makes the swaps in the routed
  database, refusing any that is not a flavour of the same cell.

A swap keeps the cell's layout, pins and wires, so nothing is routed again:
runs 31 and 32 showed that the router's new wires among frozen nets break
corner spacing. The final stage, the GDS and the picture follow unchanged.

2 Trials
========

The stage was reached in four trials, each read on its report, the flow's
final report and, for the last two, sign-off's slack, electrical and clock
checks (``signoff run --only``, a folder of its own):

* 34a (run 33a's tile; clock and setup steps at SS only): flat skew 84.5 and
  85.8 ps at SS, 76.2 and 100.2 ps at FF; flat setup -15.3 ps at SS on
  ``scan_in[37]`` into ``u_tile_0_3``, through the tile's new BUFx2 on
  ``scan_in[7]``, which led to the BUFx6f of run 33c.
* 34c (run 33c's tile; slew step added, clock balance at FF added): 74 swaps
  at SS and 7 more at FF; flat skew within 85 ps at both corners. Sign-off:
  clocks pass; setup -5.6 ps at SS on ``u_ingress/fifo[660]`` to
  ``scan_out[33]``, a path the flat timing passed (its port budget counts from
  the tile views' mean, not the flat one); hold -11.1 ps at FF on 28
  endpoints (``u_barrier/bar_arrived`` to ``u_regs/acc_rdata``); 38 pins over
  the slew limit at SS (from 45), the slew swaps gaining only about 10 ps on
  long wires.
* 34d: the setup step on paths under 40 ps of slack, reading up to 3,000
  endpoints, since the tiles' own paths under the margin come first (400 had
  left the scan output path of 34c out); 118 swaps at SS, flat setup +8.7 ps.
  A hold step at FF (tree cells above each register that missed hold made
  faster where the design's least hold slack rose and no sink came before the
  clock's earliest) was tried twice: with a path search for the least hold
  slack after each trial it had not ended its first pass after about four
  minutes and was stopped by hand; with the timer's own least slack (``worst_slack -min``)
  the sta session ended without a message during the first pass. The step was
  taken out and not debugged.
* 34 (the stage as committed, ``1d3b7f1``): the slow corner's 118 swaps and
  the clock balance at FF, 121 cells in all (62 slew, 26 clock and 65 setup
  swaps at SS, 7 clock swaps at FF, some on the same cells).

3 Result
========

``signoff run --only slack,electrical,clocks,levels`` (a folder of its own),
``make check-cluster-skew check-flat-timing check-vt-share scan-sim-cluster``
and ``signoff run signoff/cluster.toml --record`` on run 34.

=================================  ======================  ======================
Figure                             Run 29                  Run 34
=================================  ======================  ======================
Flat skew, clk, SS                 151.2 ps                84.5 ps
Flat skew, ring_clk, SS            168.0 ps                85.8 ps
Flat skew, clk, FF                 105.2 ps                76.2 ps
Flat skew, ring_clk, FF            135.5 ps                85.0 ps
Setup, SS (sign-off)               -39.1 ps, 2 endpoints   +38.2 ps
Hold, FF (sign-off)                -39.8 ps, 71            -11.1 ps, 28
Flat setup, SS                     -90.6 ps                +8.7 ps
Flat hold, FF                      -39.8 ps                -11.1 ps
Slew over 320 ps at SS             45 pins, worst 479 ps   38 pins, worst 469 ps
Clocks (sign-off)                  pass                    pass
SLVT share, top / flat             0.4% / 3.7%             1.0% / 3.7%
Cells of the top, routed           16,213                  16,213
DRC, LVS, routing check            clean                   clean
Sign-off verdict                   FAIL (23 pass)          OPEN (27 pass)
=================================  ======================  ======================

``signoff run signoff/cluster.toml --record`` on run 34 took 76 minutes at
8 threads (4,538 s in DRC) and gave SIGNOFF OPEN: 27 checks pass, the
gate-level runs (24 of 24) among them, and slack (hold at FF) and electrical
(slew) are open under their pending rows.

The skew closes at both corners, and setup with it, with no wire changed. The
hold misses that remain lie between early registers and late ones inside the
top on short paths (``u_barrier/bar_arrived`` to ``u_regs/acc_rdata``, 105 ps
apart in the flow's view at FF, which reads the tiles by their views): the
balance pulls in only sinks outside the 85 ps window of the flat analysis, and
``acc_rdata`` lies inside it. A working hold step (faster branches above the
capturing registers) or delay cells on the data side, with their routing, were
not run. The slew misses are long wires whose delay the driver hardly changes;
they need buffers and routing as well.
