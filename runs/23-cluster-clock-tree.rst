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

The first run sized the delay from the first buffer alone. That buffer stood
at the clock pin and took over the long net to the root of the top's tree, so
it measured 91 ps, three buffers were added, and 123 ps of the gap remained.
Delay buffers are now placed beside the root of the early side and added one
at a time until the next would overshoot.

3 Late registers
================

With the tile views taken from the tile's clock tree database (outline
144.16 x 104.16 um, die 660.64 x 232.32 um), the top's own registers spread
over 129 ps at SS. The latest ones stood at the middle of the die, in the
horizontal channel, but the tree builder had hung them on a leaf at x = 79 um
and repaired the long net with buffers:

::

  u_ring_master/u_node/u_sync_ring_reset/stage1$_DFF_P_/CLK   788.6 ps
    net3251 <- wire3252 (BUFx12f) <- max_length3253 (BUFx16f)
            <- clkbuf_4_7__f_clk_regs at (78.6, 118.5)
  u_barrier/bar_arrived[4]$_SDFF_PN0_/CLK                     781.8 ps
  u_reset/tile_rst_n[1]$_DFF_P_/CLK                           736.1 ps

The stage now moves every top register that arrives more than 30 ps after
its clock's mean to the nearest leaf net behind the same clock gate whose
registers are near the mean, and removes the buffers left without loads (7
registers of ``clk`` and 14 of ``ring_clk``).

4 Results
=========

The runs are listed below at SS, from placement parasitics. Span is the
spread over the top's registers and the tiles' window (pin arrival plus the
tile's minimum and maximum insertion delay) together.

=====================================  =======  =========  ==============  ==============  ========
Run                                    Buffers  Gap (ps)   Top (ps)        Tiles (ps)      Span ps
=====================================  =======  =========  ==============  ==============  ========
Placed-tile views, first-buffer step   3        123.1      725 .. 823      798 .. 944      219
Placed-tile views, one at a time       7        -5.2       854 .. 986      798 .. 944      188
Tile CTS views, one at a time          1        41.2       660 .. 789      705 .. 769      129
Tile CTS views, late registers moved   3        14.1       705 .. 780      722 .. 787      82
=====================================  =======  =========  ==============  ==============  ========

In the last run ``ring_clk`` took four delay buffers and spans 83 ps, and at
FF the spans are 63 ps (``clk``) and 80 ps (``ring_clk``). The placed tile's
view gave 326 to 468 ps of insertion, a window of 142 ps on its own; the tile
view from its clock tree gives 227 to 287 ps.

5 Hold
======

Hold is repaired with a 15 ps margin and the scan enable free. In the placed
run, 2,909 endpoints were within the margin before repair: 2,200 scan inputs,
483 data inputs and 226 scan enables. The scan inputs see the difference of
two branches of a tree about 750 to 880 ps deep with 5% derates on each. The
database after the last run holds 3,606 hold buffers.

6 Not checked
=============

The tile views were written from the tile's clock tree database with
placement parasitics, in a scratch folder, because the routed tile's views
did not exist yet. The balance must be run again on them. The skew over
every flop is measured flat by ``make check-cluster-skew``.
