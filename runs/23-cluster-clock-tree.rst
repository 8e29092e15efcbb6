.. ============================================================================
.. 23-cluster-clock-tree.rst : clock trunks, top tree and balance
.. ============================================================================

=========================================
Run 23: clock trunks and the top's tree
=========================================

1 What was run
==============

``flow/scripts/cluster_cts.tcl`` (``make cluster-cts``) on the scanned
cluster, with the placed-tile Liberty views, at 4 threads. The tiles' clock
pins are taken off both clock nets, ``clock_tree_synthesis`` builds the tree
of the top's own registers, and a trunk of ``BUFx12`` buffers is then built
from a root buffer at the clock pin, east along the horizontal channel to the
middle of the tile columns, and as an H to leaves in the vertical channels,
each of which clocks the two tiles of its column. Delay buffers between the
root and the top's tree then match the top's mean register arrival to the
tiles' (pin arrival plus the insertion delay that the tile's Liberty view
gives in its clock tree path arcs). Figures are at SS from placement
parasitics, with the trunk's wires on M5.

2 Balance
=========

The first run sized the delay from the first buffer alone. That buffer also
took over the long net to the root of the top's tree, so it measured 91 ps,
three buffers were added, and 123 ps of the gap remained. Delay buffers are
now added one at a time until the next would overshoot.

==========  ==================  =============  =============  ==========
Clock       Gap before (ps)     Buffers        Gap after ps   Per buffer
==========  ==================  =============  =============  ==========
clk, run 1  277.5               3              123.1          91.2 (1st)
clk         276.9               7              -5.2           about 40
ring_clk    198.0               6              -4.7           about 33
==========  ==================  =============  =============  ==========

3 Arrivals after legal placement
================================

The arrivals at registers after the tree are listed below. The tiles' window
is the pin arrival plus the tile's minimum and maximum insertion delay.

==========  ======  ==================  ==================  ==========
Clock       Corner  Top (ps)            Tiles (ps)          Span (ps)
==========  ======  ==================  ==================  ==========
clk         SS      854 .. 986, 881     798 .. 944, 871     188
clk         FF      490 .. 586, 517     458 .. 520, 489     128
ring_clk    SS      639 .. 725, 660     642 .. 668, 655     85
ring_clk    FF      359 .. 437, 379     373 .. 388, 380     78
==========  ======  ==================  ==================  ==========

The tile window alone is 146 ps at SS, because the placed tile has no clock
tree yet (its view gives 326 to 468 ps of insertion). Of the top's own
registers, 3,100 lie between 855 and 935 ps, with one outlier: the first
stage of ``u_ring_master/u_node/u_sync_ring_reset`` at 985 ps, behind a
buffer that the tree's net repair added. Two ``u_reset/tile_rst_n`` flops in
the vertical channels come at 934 ps.

4 Hold
======

Hold was repaired with a 15 ps margin and the scan enable free. Before the
repair, 2,909 endpoints were within the margin: 2,200 scan inputs, 483 data
inputs and 226 scan enables. The scan inputs see the difference of two
branches of a tree about 880 ps deep with 5% derates on each, and 3,824
hold buffers were inserted.

5 Not checked
=============

The balance rests on the placed tile's view and must be run again on the
routed tile's. The skew across every flop is measured flat by
``make check-cluster-skew`` only once both levels are routed.
