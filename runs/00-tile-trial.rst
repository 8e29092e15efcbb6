.. ============================================================================
.. 00-tile-trial.rst : first full-size synthesis and placement of the tile
.. ============================================================================

=====================================
Run 00: first trial of the tile
=====================================

1 What was run
==============

The full RTL of the tile with eight MAC lanes was synthesized at the slow
corner (hierarchical, clock gates inferred, ``DFFHQx4`` barred, adders mapped
by ABC) and placed with the project's floorplan, grid and placement stages
(``make tile-place``), at 8 threads. Timing is at SS with 5% derates and 35 ps
setup uncertainty, with ideal clocks and no scan.

2 Cells by unit
===============

Synthesis gave 35,567 cells, 4,853 flip-flops and 82 clock gates. The counts
by unit, from the synthesis statistics, are given below against the plan.

=================  ======  ========  =======
Unit               Cells   um2       Plan
=================  ======  ========  =======
``tile_core``      5,643   690       6,000
``tile_mac``       8,181   989       7,000
``tile_bank``      4,025   384       (in MAC and buffer manager)
``tile_bufmgr``    9,944   1,237     2,200
``tile_router``    6,037   806       5,000
``tile_regs``      948     110       (in ring node)
``tile_ring_node`` 778     111       1,300
=================  ======  ========  =======

The buffer manager is 4.5 times its estimate. Each of its eight buffers keeps
base, size, last word, two positions and a count with their own adders and
comparators, and its two receive FIFOs and the send engine come on top. The
bank arbiters and their read-modify-write path were not in the plan's table.

3 Placement
===========

From synthesis to placement the cell count fell by 3% (34,582 placed), since
the synthesis buffers that repair removed outweigh the cells it added. With
standard cells, taps and macros at 7,502 um2, 54% utilization at 1.4:1 needs
141.6 x 101.8 um. The outline was set to 142 x 101 um (1.406:1), against the
plan's 131 x 94 um.

=====================  ========  ============  ========  ========
Placement run          Cells     Utilization   WNS ps    TNS ps
=====================  ========  ============  ========  ========
Outline 143 x 102      34,436    53.4%         -5.5      -46.3
Outline 142 x 101      34,427    54.2%         -3.9      -33.6
142 x 101, final       34,582    54.3%         -2.1      -5.0
=====================  ========  ============  ========  ========

The worst paths of the final placement run from the register bus address to
the buffer counts of the buffer manager.

::

  u_regs/reg_addr[10] -> u_bufmgr/count[69]   -2.1 ps
  u_regs/reg_addr[10] -> u_bufmgr/count[29]   -1.7 ps
  u_regs/reg_addr[10] -> u_bufmgr/count[68]   -0.8 ps

The placed tile is 2.1 ps short of the period, within the trial's target of
59 ps (5%). SLVT cells are 1.8% of the placed cells.

4 Decision
==========

The placed tile is 44% over the specification's 24,000 cells. ``LANES`` was
set to 4, the value within 4 to 8 that brings the tile nearest 24,000 cells
(runs 01 and 02). The MAC keeps 100% busy in a burst through its operand buffer, at
half the MAC rate of eight lanes. The buffer manager's size is listed as an
open point.

5 Not checked
=============

Hold, clock trees, scan, routing and IR drop were not part of this run. The
placer put the MAC lanes east of bank W rather than between the banks, and an
exclusive fence for them failed detailed placement (DPL-0036).
