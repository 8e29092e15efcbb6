.. ============================================================================
.. 22-cluster-channels.rst : channel widths of the tile array
.. ============================================================================

======================================
Run 22: channel widths of the tile array
======================================

1 What was run
==============

``scripts/check_channels.tcl`` (``make check-channels``) measured the gaps
between neighbouring tiles in the placed cluster database, with the tiles of
the placed-tile views (142 x 101 um).

2 Diagnosis
===========

The floorplan rounded each tile's origin on its own to the 0.432 um grid of
the M4 tracks. The tile width is not a multiple of that grid, so the column
pitch came out as 153.792 or 154.224 um, and the middle channel of each row
was wider than the specification's 12 um:

::

  u_tile_0_1  x 177.984 .. 319.984
  u_tile_0_2  x 332.208 .. 474.208     channel 12.224 um

3 Fix
=====

``cluster_floorplan.tcl`` now rounds the column and row pitches down to the
grid once and steps every tile by them, so that all channels of a kind are
equal and none exceeds the limit.

The widths before and after the fix are listed below.

=====================  ==========  ==========
Channel                Before um   After um
=====================  ==========  ==========
Columns 0 and 1        11.792      11.792
Columns 1 and 2        12.224      11.792
Columns 2 and 3        11.792      11.792
Rows 0 and 1           11.320      11.320
=====================  ==========  ==========

``make check-channels-bad`` moves ``u_tile_0_3`` east by 0.8 um in a copy of
the database, and the check then fails on that channel alone (12.592 um).

4 Not checked
=============

The widths will be measured again when the tile's final abstract sets its
outline.
