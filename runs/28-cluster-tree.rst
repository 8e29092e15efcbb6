28 Cluster tree on the tile of run 13
=====================================

The cluster was built from synthesis through the tree step (``make cluster-cts``, 8 threads to
placement and 4 after) with run 27's fixes, against the final views of run 13's tile. It was
not routed in this session.

The tile's own spread shows in its slow view, whose clock insertion runs from 176.6 to 241.9 ps
on ``clk`` (211 to 418 ps in run 26). The tree step's balance report reads, before and after its
delay buffers at the root::

    cluster_balance: clk       slow  top  591.3 ..  663.9 (mean  624.8)  tiles  669.4 ..  738.3 (mean  703.9)  skew  147.0 ps
    cluster_balance: clk       1 delay buffers added, 0 removed, gap 26.0 ps at the slow corner
    cluster_balance: ring_clk  3 delay buffers added, 0 removed, gap 0.8 ps at the slow corner
    cluster_balance: clk       slow  top  638.7 ..  713.8 (mean  669.9)  tiles  665.9 ..  734.9 (mean  700.4)  skew   96.2 ps
    cluster_balance: ring_clk  slow  top  543.7 ..  634.3 (mean  569.9)  tiles  557.1 ..  583.6 (mean  570.2)  skew   90.5 ps

The table gives the step's figures. Timing and arrivals use placement parasitics and the tile's
views.

=========================  ===============
Figure                     Run 28
=========================  ===============
Top cells after the tree   15,156
Setup WNS, func, SS        +80.5 ps
Hold WNS, func, FF         +14.8 ps
clk skew, SS and FF        96.2 ps, 63.6 ps
ring_clk skew, SS and FF   90.5 ps, 69.2 ps
=========================  ===============

The tile of run 13 is 1 um wider (145.16 um), and ``make check-channels`` on this placement
gives 11.656 um between columns and 10.320 um between rows, against 12 um.

The estimate meets the cluster's 100 ps with little margin. The balance stops within half a
delay buffer (one BUFx4 moved ``clk`` by 53 ps), so 26 ps of the ``clk`` gap is left, and
routing, extraction and flat timing have yet to confirm the figure.
