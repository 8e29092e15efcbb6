.. ============================================================================
.. 44-clean-make-signoff.rst : make signoff from an empty build folder, second run
.. ============================================================================

==============================================================
Run 44: make signoff from an empty build folder, on fae9c66
==============================================================

1 What was run
==============

``make -k -j3 signoff`` on commit ``fae9c66`` on a new machine, with its
``build`` folder empty (8 threads for the tile's stages, 4 for the top's).
After the tile's sign-off failed, make started no cluster sign-off; the fix
stage of the top then stopped (section 4), and the rest was run by hand on
the same build: ``make -j2 cluster-gds eco-gds`` after the change of section
4, then ``signoff run signoff/cluster.toml -j 6`` and ``signoff run
signoff/cluster_eco.toml -j 6`` side by side. The project's own scripts
(flat timing, skew, channels, SLVT share, scan shift, reset) were not run on
this build.

2 Stage times
=============

==========================================  ==============
Stage                                       Wall time
==========================================  ==============
Tile synthesis and floorplan                1 min
Tile placement                              7 min
Tile clock tree                             10 min
Tile global route                           8 min
Tile detailed route                         33 min
Tile ECO stage                              4 min
Tile final, GDS, picture and views          2 min
Tile sign-off                               7 min
Cluster floorplan, placement, scan, tree    4 min
Cluster detailed route                      88 min
Cluster threshold swaps                     11 min
Cluster fix stage (edit and route)          1 min, then stopped (section 4)
Cluster final and GDS                       4 min
ECO revision: edit, route, final, GDS       9 min
Cluster and ECO sign-off, side by side      54 min each
==========================================  ==============

The tile took 63 minutes to its GDS, against 163 in run 42 on a machine that
was busier.

3 Tile
======

Sign-off: SIGNOFF FAIL (26 checks pass), on other figures than run 42's,
so the flow does not repeat from an empty folder:

* setup at SS -10.2 ps on 2 of 10,151 endpoints, again
  ``u_bufmgr/u_send/buffer[0]`` to ``u_bufmgr/count[59]``; the ECO stage's
  threshold swaps (35) left it, since the path was already SLVT;
* the routing check: one corner-spacing marker on M3 at 110.835, 15.600 um
  between ``scan_en_leaf_net_265`` and ``scan_in_buffered_1``, a scan-input
  net that the ECO stage had routed among frozen nets in two clean attempts;
* slew at SS: ``u_router/u_input_w/_1690_/ENA`` 323.3 ps and its clone's
  323.0 ps, against 320 ps.

Hold +2.4 ps at FF, the rest as in run 33.

4 Cluster fix stage
===================

The top's fix stage added 17 cells (8 buffers at the tiles' ``scan_out[9]``,
9 hold buffers; no net needed a repeater) and routed 31 nets, then stopped in
the route of the marker pairs: ``eco_route: no net
u_egress/fix_split_net_19895``. The pairs file named nets of run 38c's route,
which a rebuilt top need not have. The pairs were dropped from the fix stage
and from the ECO revision (whose file named ``net573`` of run 37's base);
the check rounds that follow the route find such markers on the route at
hand. The rerun kept the attempts' route and the first check was clean.

5 Cluster and ECO sign-off
==========================

=================================  ==========================  ==========================
Figure                             Cluster                     ECO revision
=================================  ==========================  ==========================
Top cells, routed (flow)           17,774                      17,774
Setup, SS (sign-off)               +48.1 ps                    +48.1 ps
Hold, FF (sign-off)                +5.0 ps                     +5.0 ps
Slew, electrical, clocks           pass                        pass
Routing check                      1 corner spacing, M3        the same marker
DRC (kit's deck, 322 windows)      1 M3.S.6 at 605.48, 22.08   the same
Levels                             fail: the tile's run fails  the same
Verdict                            FAIL (27 pass)              FAIL (28 pass)
=================================  ==========================  ==========================

The routing check's marker lies between ``net4065`` and
``scan_enable_leaf_28_net`` at 645.543, 171.780 um; neither net was routed by
the fix stage, and the top's detailed route ended with no marker of its own,
so the router's check rounds, which look only around the fix stage's nets,
did not see it. The DRC marker is at another place; its nets were not read.

6 Probe 45: the tile's ECO stage on run 44's routed tile
========================================================

In a scratch folder, on run 44's ``5_route.odb``, the ECO stage of this
commit: sizing after the swaps, slew repair to 3% below the limit, and the
route left to ``route_attempts.tcl`` with its check rounds.

* The first try stopped: ``u_bufmgr/_01393_``, a net that no edit touched,
  lost its wires at the end of the incremental global route. A sizing move
  that the repair tries and takes back marks its nets too. The stage now
  holds the wires of every net that no edit touched (37,301).
* Slew: two buffers on the enables' net (``wire5978``, ``wire5979``).
* Setup: one buffer resized (``u_bufmgr/rebuffer4865`` to BUFx6f); the miss
  stayed at -10.2 ps.
* Route: two attempts with no marker, then the first check found sign-off's
  marker (``scan_en_leaf_net_265`` and ``scan_in_buffered_1``, M3 at
  110.826, 15.598 um); its round routed the two nets again with no marker.
  The second check, which would confirm it, used 22 GB and was stopped so as
  not to starve the cluster's sign-off; an earlier try of the first check had
  been killed for memory beside the two sign-offs.

Probe 45 did not reach the final stage or sign-off.

7 What failed or went unchecked
===============================

* Tile: setup -10.2 ps at SS (open; sizing did not mend it), the routing
  marker and the slew (mended in probe 45, not signed off).
* Cluster and ECO revision: one routing-check marker and one DRC marker;
  levels fail on the tile.
* The project's scripts were not run on this build; no release.
* The flow gives other figures on each clean rebuild (runs 42 and 44);
  the source of the variation was not found.
