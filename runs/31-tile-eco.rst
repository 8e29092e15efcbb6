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

=====================  ================================  ============================
Attempt (run 31a)      Nets routed                       Markers after each pass
=====================  ================================  ============================
1                      115 (37,435 frozen)               82, 12, 8, 2, 2, 2
2                      117 (2 frozen nets joined)        41, 1, 0
=====================  ================================  ============================

Both markers of attempt 1 were shorts on M2 between a new hold buffer's net
and a frozen net passing over it. The stage took 26 minutes in all at 8
threads, against passes of about 40 minutes each in run 30.

Sign-off of run 31a passed setup, hold and the port buffers, but its
``routing`` check found 15 corner-spacing markers on M2 and M3, each between a
net that the route touched and a frozen net beside it: the router does not
hold its new wires to that rule against a special net's shapes. A second
version (run 31b, ``FLOW_ECO_HALO = 0.2``) left the routed nets within 0.2 um
of the open nets' pins and, from the second attempt on, of their wires, routed
as they were (982 to 1,852 nets), so that the router would check them. It
routed clean in three attempts (370, 288, 289, 7, 1, 1, 0 markers; a
DRT-1231 on a scan-enable pin; 210, 200, 193, 10, 0) in 62 minutes at 7
threads, but the router reworked the nets it read back, and the routing check
found 74 corner-spacing markers (8 on M2, 63 on M3, 3 on M4), several between
two such nets. The flow keeps run 31a's way (``FLOW_ECO_HALO = -1``), and the
15 markers stand as an open item. The next step is to read the router's own
checker on the ECO's wires and bring both nets of each marker into a further
attempt; that was not run.

3 Result
========

=============================  ==================  ==================  ==================
Figure                         Run 13              Run 31a             Run 31a + reroute
=============================  ==================  ==================  ==================
Cells                          37,504              37,562              37,562
Cell area                      4,985.3 um2         4,989.5 um2         4,989.5 um2
Setup slack, SS (sign-off)     -4.4 ps             +5.7 ps             +5.2 ps (flow)
Hold slack, FF (sign-off)      +4.3 ps             +9.9 ps             +9.9 ps (flow)
Scan inputs without a buffer   3                   0                   0
Routing check markers          0                   15                  24
DRC (kit deck) violations      0                   3 (M2.S.6)          10 (M2.S.6, M3.S.6)
Sign-off verdict               OPEN                FAIL (routing, drc) not run in full
=============================  ==================  ==================  ==================

Run 31a's sign-off (``signoff run signoff/tile.toml --record``, whose figures
were not kept in ``runs/signoff.csv``, since the stage left the chain) passed
every other check, the gate-level runs (24 of 24) among them; the scan shift
simulation passed on all ten chains. The last column is a further attempt of
``flow/scripts/eco_route.tcl`` on run 31a's database, by hand at 6 threads,
that routed the 27 nets of the 15 markers once more with every other net
frozen: it ended clean in the router's eyes (150 markers after the first pass,
0 after the seventh), but ``signoff run --only routing,drc`` found 24 and 10
markers, now between those nets and other frozen neighbours. The flow's
figures of that column come from the final stage's own extraction.

4 Conclusion
============

Routing only the ECO's nets makes the stage end in minutes, but the router's
new wires are not held to the corner-spacing rule against frozen nets, so each
variant leaves a few real DRC violations. The stage therefore stays out of the
chain, and the tile of the chain is run 13's, with its two open items. What
was not tried: a freeze that keeps the frozen nets regular (fixed) to the
router, or special wires of another shape type; a checker run of the router on
the ECO's wires alone that brings both nets of each marker into the route until
none is left.
