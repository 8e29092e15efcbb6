.. ============================================================================
.. 21-cluster-scan-enable.rst : scan enable tree and scan output routes
.. ============================================================================

=============================================
Run 21: scan enable and scan outputs of the top
=============================================

1 What was run
==============

The placed cluster (``make cluster-place``) was taken through the scan stage
(``flow/scripts/cluster_scan.tcl``: scan replacement, stitching through the
tiles' chains, legalization, ``repair_design``) and the clock tree stage, at 4
threads. The tile's chain report came from a scan run on the placed tile,
since the tile's final report did not exist yet. Timing is at SS with 5%
derates, from placement parasitics.

2 Scan enable
=============

3,100 flops were swapped (``SDFHx1`` 3,078, ``SDFHx3`` 20, ``SDFHx2`` 2) and
the 12 synchronizer flops kept. With the scan enable left to ``repair_design``
its 3,156 loads became one chain of 18 buffers along the net's Steiner tree:

::

  scan_en (in)                          623.7
  load_slew2930/Y (BUFx16f_ASAP7_75t_R) 683.3
  ...                                   (16 more stages)
  u_egress/row0_fifo[51]$_DFF_P_/SE    2258.6   slack -1190.7 ps

The stage now builds the enable's tree itself: one buffer for each 8 um
square of loads (101 leaves) and one for each 60 um square of leaves (12),
and ``repair_design`` then buffers the few long nets above them. The enable
still crosses the die in about 800 ps at SS, which the functional period
cannot hold. Setup is therefore repaired with ``scan_en`` held at 0, as in the
functional mode, and hold with it free, so that shift paths get their hold
buffers. Shift timing at 10 ns is left to sign-off's ``shift`` mode.

3 Scan outputs
==============

Before stitching, each ``scan_out`` port was driven by a tile pin, and
placement had buffered that route across the die. After stitching the last
top flop drove the start of the old buffer string, so a chain ending in the
east strip ran west and back:

::

  u_egress/row0_fifo[191]$_DFF_P_/QN  1001.2
  wire2297 .. wire2294, place2260 .. place2258, output684
  scan_out[8] (out)                   1625.8   slack -133.2 ps

The stage removes those buffers (187), keeping the port buffer, before
``repair_design``. The scan ports' external delay was then set to 20% of the
period of their clock, because a chain that ends in the west strip reaches its
pin on the east edge.

4 Results
=========

The figures below are the clock tree stage's, in the functional view, at SS.

====================================  ==========  ==========  ======  ==========
Change                                Worst path  WNS ps      Cells   Hold bufs
====================================  ==========  ==========  ======  ==========
Enable by ``repair_design`` only      SE pins     -1,432.5    15,666  1,192
Own enable tree, setup in func view   scan_out    -133.2      15,383  3,836
Stale scan_out buffers removed        scan_out    -28.5       15,231  3,824
====================================  ==========  ==========  ======  ==========

The first row's setup figure is from repair with the enable free, whose
setup repair ran on the enable's paths and did not finish them.

5 Not checked
=============

The shift mode's own timing was not run in the flow, and the chains were
stitched against a stand-in chain report of the placed tile.
