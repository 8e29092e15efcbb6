.. ============================================================================
.. 24-cluster-route.rst : routing and pre-route flat checks
.. ============================================================================

=========================================
Run 24: routing and flat checks before it
=========================================

1 What was run
==============

``make build/cluster/6_final.odb`` on the clock tree database of run 23, at 4
threads (``flow/scripts/cluster_route.tcl``: global route on M2 to M7, repair
on global routes, detailed route). The project's flat checks were run on the
clock tree stage's netlist with placement parasitics, and on the tile's
netlist and placement parasitics from its clock tree database, because
neither level was routed yet.

2 Routing
=========

Global routing ended without overflow (7.5% of the resources used, M7 0.3%).
Repair on global routes resized 7 cells and added 112 hold buffers. The first
pass of detailed routing took 49 minutes and left 6,468 markers::

  Viol/Layer    M2    M3    M4    M5    M6
  Short        448   165    69    37   415
  eolKeepOut  1098   192   157    54   255
  Recheck      990   685   222   152    94

The later passes were still running when this record was written, so the
DRC count, the final database, the GDS and the picture are not given here.

3 Flat checks before routing
============================

The figures below come from ``scripts/flat_timing.tcl`` and
``scripts/flat_skew.tcl`` in ``sta``, one session a corner.

=========  =========  =========  =========  =========  ===========  ===============
Corner     Setup WNS  Setup TNS  Hold WNS   Skew clk   Skew ring    Result
=========  =========  =========  =========  =========  ===========  ===============
SS         -28.7      -877.5     22.8       98.8       83.0         setup fails
FF         338.5      0          4.0        71.5       79.6         pass
=========  =========  =========  =========  =========  ===========  ===============

The setup misses lie inside the tiles (``u_bufmgr/u_receive_v/word_buffer[0]``
to ``u_bufmgr/count[59]``) and on ``u_reset/tile_rst_n[2]`` into a tile's
synchronizer. The skew at SS runs from ``u_regs/acc_status[1]`` (704.7 ps) to
``u_tile_0_0/u_regs/ring_wdata[30]`` (803.5 ps). 280 tile flops sit behind
clock gates whose enables the tied-off links hold low, and see no edge. The
scan shift simulation passed all 80 chains (41,540 flops).

4 Not checked
=============

Routed parasitics, the routed tile and the GDS merge.
