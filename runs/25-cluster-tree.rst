25 Cluster scan and trees on the new tile
=========================================

The new tile placement (run 07) changed its chain lengths to 524, so the cluster's scan was
stitched again from its placement of run 22, with the tile chains from run 07. The trees were
then built against views written from the tile's global-route database of run 09, one corner a
session, whose LEF equals the earlier abstract. The tile's final views came later, so the
balance of the top against the tiles rests on global-route figures.

Results
-------

Scan gave 80 chains, the longest of 565 flops, with 3,100 flops of the top's own. The tree step
moved 7 late ``clk`` registers and 14 ``ring_clk`` registers, and set 5 and 4 delay buffers at
the roots. The table gives the latencies at the slow corner after repair.

===========  ===================  ===================  ==========
Clock        Top registers        Tile registers       Spread
===========  ===================  ===================  ==========
clk          769.1 to 844.1 ps    709.7 to 919.5 ps    209.8 ps
ring_clk     575.1 to 658.1 ps    584.4 to 606.8 ps    83.0 ps
===========  ===================  ===================  ==========

The tile view gives its own ``clk`` insertion as 211 to 418 ps, so the tile alone spreads its
registers over 206 ps, and the cluster's skew limit of 100 ps cannot be met with this tile.
Repair inserted 1,513 hold buffers and left 15,250 cells, with setup +27.8 ps at SS and hold
+14.5 ps at FF in the ``func`` mode.
