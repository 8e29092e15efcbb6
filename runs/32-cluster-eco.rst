32 Cluster ECO rounds on the routed top of run 29
=================================================

The routed top of run 29 was taken through two ECO rounds (``make build/cluster/6_eco.odb``),
each of which routes only the nets that it touched, with every other net frozen as in run 31a,
then through the final stage (``make build/cluster/6_final.odb`` on the ECO's database), the
flat skew check (``scripts/flat_skew.tcl`` on both final netlists and the flow's own
extraction of each level) and ``signoff run signoff/cluster.toml --only
routing,slack,electrical,clocks,parasitics,corners``. The tile was that of run 31; its timing
views differ from run 13's by under 0.4 ps in insertion delay. Round 1 was routed by the
stage's first version, whose attempts ran in the stage's own session (one clean attempt, at 6
threads); round 2 by the current one at 7 threads. The GDS, DRC, LVS, the gate-level runs and
the flat timing of the ECO's database were not run.

Why the rounds
--------------

A walk of run 29's clock trees on sign-off's parasitics at SS (``clk`` and ``ring_clk`` from
their ports through buffers and clock gates) showed three causes of the flat skew of 151.2 and
168.0 ps:

* 157 buffers drove nothing: the tree builder's dummy loads (``clkload*``), leaf buffers whose
  registers the tree steps had moved to buffers of their own, and repair buffers left without
  loads. Each lengthened its net; ``u_ring_master/wire3414`` hung 75 um off the net of two
  clock gates.
* Clock pins at the end of long nets: ``clock_near_55`` and ``clock_near_56``, which clock the
  ring master's gates ``_164_`` and ``_165_``, saw 430 and 438 ps of slew and their registers
  came 130 ps after their neighbours; ``clock_near_50`` (261 ps) and ``ring_clk_local_5``
  (268 ps) likewise.
* The trunk's columns reached their tile pins up to 60 ps apart on ``ring_clk`` (443 to
  503 ps at the pins) and 27 ps on ``clk``, and groups of top registers spread over 125 ps.

Round 1 (``flow/scripts/cluster_clock_repair.tcl``)
---------------------------------------------------

Removes every buffer without a load (again until none is left) and gives each clock pin with
more than 200 ps of slew a BUFx12 relay halfway from its driver, shared by the slow pins of that
net within 40 um of each other. No timing repair.

Round 2 (``flow/scripts/cluster_eco_balance.tcl``)
--------------------------------------------------

Every register and tile is a sink of its clock's tree, with its arrival at SS as the flat check
takes it (the mean of early and late); a tile spans its pin's arrival plus the least and the
most insertion delay of its view. Delay can only be added, so every sink is brought to within
85 ps of the latest: walking down from the clock port, a chain of BUFx2 delay stages goes in
front of the highest tree pin under which every sink is early by at least one stage and none
would pass the latest sink. Then ``repair_design`` (slew limit 320 ps, 10 ps margin), setup
repair by sizing and threshold swaps with ``scan_en`` held low, and hold repair at a 15 ps
margin, all on round 1's routed parasitics.

Results
-------

Round 1 removed 157 buffers without loads and put in 3 relays (``clock_near_55`` and
``clock_near_56`` share one). Its route took 155 nets with 16,633 frozen; the markers after
each pass were 1,387, 723, 65 and 0. After it, on the flow's extraction, the skew estimate of
``cluster_balance.tcl`` fell from 156.0 to 139.6 ps on ``clk`` and from 168.0 to 135.6 ps on
``ring_clk`` at SS, and the flow's hold at FF from -39.8 to -16.7 ps.

Round 2 put in 13 delay stages in 10 chains (4 on ``clk``, among them one in front of the top's
whole side, and 6 on ``ring_clk``), 34 slew buffers, 767 hold buffers and 13 resized or swapped
cells. Its route took 1,498 nets with every other net frozen and ended clean in two attempts
(1,016, 202, 140, 44, 40, 40 markers; 33 frozen nets joined; 298, 34 ... 0).

=================================  ======================  ======================
Figure                             Run 29                  Run 32
=================================  ======================  ======================
Flat skew, clk, SS                 151.2 ps                97.2 ps
Flat skew, ring_clk, SS            168.0 ps                98.4 ps
Flat skew, clk, FF                 105.2 ps                73.2 ps
Flat skew, ring_clk, FF            135.5 ps                81.4 ps
Setup, func, SS (sign-off)         -39.1 ps, 2 endpoints   -234.9 ps, 6 endpoints
Hold, func, FF (sign-off)          -39.8 ps, 71            -18.0 ps, 11
Slew over 320 ps at SS             45 pins, worst 479 ps   23 pins, worst 540 ps
Clocks (sign-off)                  pass                    pass
Routing check markers              0                       184
=================================  ======================  ======================

Run 29's skew figures used sign-off's extraction, run 32's the flow's. The skew closes, and hold
nearly does, but setup on the scan inputs into ``u_tile_0_3`` became much worse for two
reasons read on the worst path (``scan_in[37]`` to ``u_tile_0_3/scan_in[7]``): the delay in
front of the top's whole side moved the top's mean arrival, the reference of the port budgets,
about 70 ps later while the tile column 3 pins kept their arrival; and ``repair_design``, with
no parasitics on the new nets, put weak BUFx2 buffers on that long path (``wire7876`` drives
45.7 fF with 305 ps of slew). The slew repair left the worst pins over the limit for the same
reason.

The routing check found 184 markers, each between a net of the rounds and a frozen net beside
it: 163 of corner spacing (52 on M2, 106 on M3, 5 on M4), 18 of end-of-line keep-out and 3 of
end-of-line spacing. The route on frozen nets misses these rules at the top as it did in the
tile (run 31), at a larger scale, since the rounds rerouted 1,653 nets, most of them long
clock and scan nets in the crowded channels.

What would be next: balance the tile pins against the top's mean as well as the window, keep
the port budgets' reference in view, and give the slew repair routed estimates or larger
buffers. The rounds stay out of the chain, and the cluster of the chain is run 29's.
