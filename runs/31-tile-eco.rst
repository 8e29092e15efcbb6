.. ============================================================================
.. 31-tile-eco.rst : routed-database ECO of the tile, with frozen nets
.. ============================================================================

=========================================
Run 31: tile ECO with the other nets frozen
=========================================

1 What was run
==============

The ECO stage (``flow/scripts/eco.tcl`` with ``flow/scripts/tile_eco.tcl``,
the environment of ``make build/tile/5_3_eco.odb``, 8 threads) on run 13's
routed database, followed by ``make`` of the final database, the GDS, the
three timing views (one corner a session), the picture and ``make
scan-sim-tile``, and by ``signoff run signoff/tile.toml --record``. The edits
are those of run 30; what changed is the route.

2 The route
===========

Run 30's reroute ran every pass of the router over the whole tile, because the
router reworks each net whose wires it reads, and it read 402 markers into run
13's clean route. The stage now routes only the nets that the edits touched.
For the route, every other routed net is frozen (``flow/scripts/route_frozen.tcl``):
its wire is detached and kept, the net becomes a special net whose segments,
patches and vias stand as special wires, its instance pins leave it, and its
guides are kept aside. After the route each net gets its pins, its own wire
and its guides back. Three faults were met on the way, and each is handled in
the scripts:

* With the frozen nets' guides left in place, the router rejected 1,001 of them
  (DRT-0218). The guides are now kept aside during the route, and put back with
  their flags.
* With its instance pins on a special net, the router crashed as it wrote the
  access points back (``dbITerm::setAccessPoint``); a one-net trial on the
  cluster reproduced it, and the same trial with the pins taken off the frozen
  nets ended cleanly. The pins now leave the frozen nets for the route.
* A second ``detailed_route`` in the session of the first rejected the guides
  of two nets that had joined the route (DRT-0218), while the same guides passed
  in a fresh session. Each attempt now runs in a session of its own
  (``flow/scripts/eco_route.tcl``).

An attempt stops after six passes. Where markers name a frozen net, that net
loses its wires, is routed again globally, and joins the next attempt.

The first route that ended clean (run 31a, every other net frozen) passed
setup, hold and the port buffers at sign-off, but its ``routing`` check found
15 corner-spacing markers on M2 and M3, each between a net of the ECO and a
frozen net beside it: the router does not hold its new wires to every rule
against a special net's shapes. The nets with a shape within 1 um of an open
net's guides or pins now stay as they are, routed, and the router checks and
may rework them with the rest (run 31b).

=====================  ================================  ============================
Attempt                Nets routed                       Markers after each pass
=====================  ================================  ============================
1                      115 (37,435 frozen)               82, 12, 8, 2, 2, 2
2                      117 (2 frozen nets joined)        41, 1, 0
=====================  ================================  ============================

Both markers of attempt 1 were shorts on M2 between a new hold buffer's net
and a frozen net passing over it. The stage took 26 minutes in all, against
passes of about 40 minutes each in run 30.

3 Result
========

=============================  ==================  ==================
Figure                         Run 13              Run 31
=============================  ==================  ==================
Cells                          37,504              37,562
Cell area                      4,985.3 um2         4,989.5 um2
Setup slack, SS (flow)         -4.4 ps             +5.7 ps
Hold slack, FF (flow)          +3.4 ps             +9.9 ps
Scan shift simulation          10 chains pass      10 chains pass
=============================  ==================  ==================

The flow's figures come from the final stage's own extraction
(``build/tile/6_final.rpt``). The views changed little: the clock tree path
of ``clk`` at SS is 176.6 to 242.2 ps (run 13: 176.6 to 241.9 ps).

4 Sign-off
==========

See section 5 of this record, written when the sign-off had run.
