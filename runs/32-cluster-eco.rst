32 Cluster ECO rounds on the routed top of run 29
=================================================

The routed top of run 29 was taken through two ECO rounds (``make build/cluster/6_eco.odb``,
7 threads), each of which routes only the nets that it touched, with the other nets frozen as
in run 31, and then through the final stage, the GDS, ``signoff run signoff/cluster.toml
--record`` and ``make cluster-checks``, against the tile views of run 31.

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

Written when the runs had ended.
