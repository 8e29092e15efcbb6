.. ============================================================================
.. 27-cluster-top-fixes.rst : shift enable, scan boundary, clock leaves, grid
.. ============================================================================

=================================================
Run 27: the cluster top's own misses of run 26
=================================================

1 What was run
==============

The cluster was built again from synthesis through the clock tree stage
(``make cluster-cts`` at 4 threads), against tile views written from the
tile's clock tree database with placement parasitics, and its scan chain
report. Global routing and its repair were run from a copy of
``flow/scripts/cluster_route.tcl`` that stops before detailed routing. Every
figure below comes from OpenROAD sessions of our own on those databases, one
mode a session, with placement parasitics after the tree and global-route
parasitics after global routing, and clock wires on M5. The tile views and
the parasitics are estimates, so each figure is one too. No detailed route
and no ``signoff run`` were made.

2 Scan enable in the shift mode
===============================

All 175 shift misses started at ``scan_en`` and ended on ``ring_clk``
endpoints: 157 scan enables in the ring master, 10 in the reset block and
the eight tiles' ``scan_en`` pins, whose views carry a 325 ps setup arc to
``ring_clk`` at SS. The scan enable is timed on ``clk``, so these paths fall
under the crossing bound, which stayed at the functional 1176 ps in the shift
mode while the input delay there is 2 ns past the mean clock arrival::

  2000.0 2792.6 v input external delay
  897.9  297.9 3656.2 v u_tile_1_3/scan_en (tile)
  1176.0 1176.0   max_delay
                 -2779.8   slack (VIOLATED)

The bound now follows the clk period of the mode, as it does in the tile's
constraints, and is 10 ns in the shift mode. The functional mode is unchanged.

3 Scan paths at the tile boundary
=================================

Every cluster scan input runs straight from its port to a tile's scan input,
and many chains continue from a tile's scan output into top flops. These
holds are set by the tile's clock inside its view. The top was balanced and
repaired against global-route views in run 26 and signed off with the final
ones, which moved them by up to 47 ps. After the repair on global routes
(10 ps margin), the 160 such endpoints still held only 12.0 ps at FF.

The route stage now pads each of them to 40 ps of hold with ``BUFx2`` delay
buffers beside the endpoint, once the repair's own buffers have their global
routes, and stops where the same path would keep less than 60 ps of setup in
the functional period. The longest of these paths (``scan_in[31]`` across
the die into ``u_tile_0_3``) keeps 48.7 ps of setup at SS and is not padded.

4 Clock leaves of late registers
================================

The tree stage moved each register more than 30 ps after its clock's mean to
the nearest leaf near the mean. For the reset block's tile resets and the
egress counters that leaf was 120 to 180 um away::

  u_reset/tile_ring_rst_n[7]/CLK   clknet_3_5_1_ring_clk_regs   181.0 um   255.5 ps at TT
  u_egress/row0_read_pointer[0]/CLK clknet_4_13__leaf_clk_regs  119.4 um   242.5 ps at TT

A late register now joins a leaf only if its buffer is within 25 um. The
others get one ``BUFx8`` for each 30 um square, beside them, fed from the
chosen leaf buffer's input net (23 ``clk`` registers behind 6 buffers, 12
``ring_clk`` registers behind 4).

5 Power grid
============

The drop was measured by ``analyze_power_grid`` as sign-off measures it: the
M9 pins as sources, the sign-off's ASAP7 layer and via resistances, each
tile at its sign-off power of 34.45 mW and the top's cells at their own
power for an activity of 0.2. On the scanned database VDD dropped 2.48% at
``u_tile_0_2``, as in run 26, and VSS 5.53% at cells in the top row of the
horizontal channel (y 119.88 um). That row's VSS rail lies on the border of
the rows' 1.08 um halo around the tiles, and the grid's halo was the same,
so the channel's M5 straps stopped on the rail without a via. The row drew
its current along the rail from the vertical channels, up to 78 um away.

The grid's halo is now 0.81 um. With it VSS dropped 2.41%, like VDD, and the
rest is the path from the mesh to the tiles' M6 pins. M7 straps at 5.4 um
alone gave 1.68% and M8 and M9 at 10.8 um alone 1.75%, so both were taken.

6 Results
=========

The table gives the figures before and after each change. The drops before
were measured on the scanned database with the old grid, and after on the
global-route database.

================================  ====================  ====================  ==================
Figure                            Before                After                 Database
================================  ====================  ====================  ==================
Shift setup, SS                   -2779.8 ps (175)      +1141.8 ps            clock tree
``u_tile_1_3/scan_en``, shift     -2779.8 ps            +6044.2 ps            clock tree
Boundary scan hold, FF, worst     12.0 ps               39.9 ps               global route
Boundary scan setup, SS, worst    30.8 ps               30.8 ps               global route
Worst clock-pin slew, TT          255.5 ps              165.4 ps              clock tree
Clock pins over 60 ps, TT         159 clk, 62 ring      129 clk, 23 ring      clock tree
Static drop, VSS                  5.53%                 0.98%                 scan / global route
Static drop, VDD                  2.48%                 0.96%                 scan / global route
================================  ====================  ====================  ==================

After global routing and its repair the functional mode holds 5.2 ps of
setup at SS and 3.3 ps of hold at FF, and the shift mode 1142.4 ps of setup
(the ``ring_rst_n`` bound) and 3.3 ps of hold, with no overflow. The clock
pins at TT there reach 167.1 ps, and 141 ``clk`` and 33 ``ring_clk`` pins
stay over 60 ps. The padding took 65 buffers, and the worst boundary setup
belongs to a top flop after a tile's scan output (``u_ingress/fifo[74]``),
which was not padded.

7 Not checked
=============

Nothing past global routing was run, so routed parasitics, the final tile
views and the sign-off's own figures are not known. The 129 ``clk`` and 23
``ring_clk`` clock pins still over 60 ps at TT hang on leaves that the tree
builder itself spread up to 120 um from their buffers (the ingress input
registers at the west edge, the ring master's synchronizers). Giving every
register more than 25 um from its leaf buffer a buffer of its own took them
all under 26 ps, but left 38 ``clk`` registers up to 77 ps after the mean at
SS, among them the port register ``u_egress/m_axis_tvalid``, so it was not
kept. The drop figures rest on the tile's sign-off power and a uniform
activity for the top, not on the cluster's workload.
