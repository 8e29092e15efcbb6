.. ============================================================================
.. 33-tile-eco.rst : tile ECO by threshold swaps and scan-input buffers
.. ============================================================================

===================================================
Run 33: tile ECO by threshold swaps, in the chain
===================================================

1 What was run
==============

The ECO stage (``make build/tile/5_3_eco.odb``: ``flow/scripts/eco.tcl`` with
``flow/scripts/tile_eco.tcl``, 8 threads) on run 13's routed database, now with
``FLOW_ECO_SEQUENCE = vt_swap`` and ``FLOW_ECO_HOLD = 0``, then the final
stage, the three timing views (one corner a session), the GDS and the picture
(``make tile``), and ``signoff run signoff/tile.toml --record``.

Run 31 repaired setup by sizing and hold with 55 buffers, and its route of 115
nets among frozen ones left 15 corner-spacing markers. Here setup is repaired
by threshold swaps alone, which keep every cell's layout, and hold, which
passed at +4.3 ps at FF, is left as it is. The only new cells are the three
scan-input buffers, so six nets are routed.

2 Run 33a
=========

``repair_timing -sequence vt_swap`` swapped four cells (``u_bufmgr/_07252_``,
``_12365_``, ``count[33]`` and ``place4835``, three to SLVT from RVT and one
from LVT), and the flow's setup slack at SS went from -4.4 to +5.4 ps. The
route of the six scan nets ended clean in two attempts. Sign-off passed setup
(+5.4 ps at SS), hold (+4.3 ps at FF), the port buffers, DRC, LVS, the clocks
and the gate-level runs, but its routing check found two corner-spacing
markers (M2 at 3.181, 81.981 um and M3 at 70.623, 82.680 um), neither on a scan
net.

A DEF comparison with run 13 showed 17 nets with new wires: the six scan nets
and eleven nets of the four swapped cells, the clock leaf of ``count[33]``
among them. Each swap had marked its cell's nets for the incremental global
route, whose end took their wires; they were then neither open nor frozen, and
the router routed them among frozen nets, where it does not hold corner
spacing (run 31). Moving the swaps ahead of ``global_route
-start_incremental`` crashed OpenROAD (signal 11 in
``grt::GlobalRouter::addDirtyNet`` from ``dbInst::swapMaster``).

3 Run 33b
=========

The stage now holds the wires of nets beside the swapped cells aside over
``global_route -end_incremental`` and puts them back after it (14 wires), and
stops if any net that no edit touched has lost its wires. The route froze
37,498 nets and routed the six scan nets, clean in two attempts. A DEF
comparison with run 13 found only those six nets changed.

Sign-off of run 33b passed in full (SIGNOFF PASS, 28 checks): setup +5.4 ps
at SS, hold +4.3 ps at FF, the port buffers, routing (no marker), DRC, LVS,
the clocks and the gate-level runs (24 of 24).

4 Run 33c: stronger scan-input buffers
======================================

The BUFx2 that ``tile_eco.tcl`` put on ``scan_in[7]`` drove the 33 fF net to
its first flop with 94 ps of delay and 200 ps of slew, and in the flat timing
of the cluster (run 34, trial on run 33b's tile) the top's scan path from
``scan_in[37]`` into ``u_tile_0_3`` missed setup by 15.3 ps through it. The
stage now puts a BUFx6f there. Run 33c is run 33b with that buffer: the same
four swaps, six nets routed among 37,498 frozen ones, clean in two attempts.

=============================  ==================  ==================
Figure                         Run 13              Run 33c
=============================  ==================  ==================
Cells (routed)                 37,504              37,507
Cell area                      4,985.3 um2         4,985.7 um2
Setup slack, SS (sign-off)     -4.4 ps             +5.4 ps
Hold slack, FF (sign-off)      +4.3 ps             +4.3 ps
Scan inputs without a buffer   3                   0
Routing check markers          0                   0
Sign-off verdict               OPEN                PASS (28 checks)
=============================  ==================  ==================

``signoff run signoff/tile.toml --record`` on run 33c gave SIGNOFF PASS with
28 checks passed (frozen, antenna, rebuilt, levels, faults and record not
applicable), and its figures stand in ``runs/signoff.csv``. The tile of the
chain is run 33c from this run on: ``6_final.odb`` is made from
``5_3_eco.odb``.
