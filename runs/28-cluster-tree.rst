28 Cluster tree on the tile of run 13
=====================================

The cluster was built from synthesis through the tree step (``make cluster-cts``, 8 threads to
placement and 4 after) with run 27's fixes, against the final views of run 13's tile. It was
not routed in this session.

The tile's own spread shows in its slow view, whose clock insertion runs from 176.6 to 241.9 ps
on ``clk`` (211 to 418 ps in run 26). The tree step's own balance report reads::

    cluster_balance: clk       slow  top  591.3 ..  663.9 (mean  624.8)  tiles  669.4 ..  738.3 (mean  703.9)  skew  147.0 ps
    cluster_balance: clk       1 delay buffers added, 0 removed, gap 26.0 ps at the slow corner
    cluster_balance: ring_clk  slow  top  440.3 ..  530.2 (mean  463.7)  tiles  558.6 ..  585.5 (mean  572.1)  skew  145.2 ps

The table gives the step's figures. Timing uses placement parasitics and the tile's views.

=========================  ===============
Figure                     Run 28
=========================  ===============
Top cells after the tree   15,156
Setup WNS, func, SS        +80.5 ps
Hold WNS, func, FF         +14.8 ps
clk skew, SS and FF        147.0 ps, 92.5 ps
ring_clk skew, SS and FF   145.2 ps, 91.1 ps
=========================  ===============

The tile of run 13 is 1 um wider (145.16 um), and ``make check-channels`` on this placement
gives 11.656 um between columns and 10.320 um between rows, against 12 um.

The top's registers arrive about 79 ps before the tiles' on average, and the balance added a
single delay buffer, so the skew across the cluster cannot yet meet 100 ps at the slow corner.
The balance step is to delay the top's registers towards the tiles' mean.
