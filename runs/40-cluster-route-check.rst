.. ============================================================================
.. 40-cluster-route-check.rst : corner spacing of the fix stage's route, cleared
.. ============================================================================

=================================================================
Run 40: the fix stage's route, checked and routed again in rounds
=================================================================

1 Cause
=======

Run 38 left the cluster's routing check with 25 corner-spacing markers on M2
and M3 and the kit's deck with 21 corner-to-corner spacing violations
(M2.S.6, M3.S.6) at the same places, in the egress at the east edge and the
ingress at the west edge. Every marker lay between a net that the fix stage
had routed and a frozen net beside it.

The fix stage routes its nets with every other net frozen: each frozen net's
wire stands as special wiring while the router runs (``route_frozen.tcl``).
Three probes on run 38's routed top (``build/cluster/fix/3_route.odb``) read
with the router's own checker (``drt::check_drc``) over the egress, 30 x 45 um
around the markers, showed what the router sees:

===========================================  ==========================================
The other nets as                            Corner-spacing markers in the box
===========================================  ==========================================
regular nets, as in the finished database    24: 22 of sign-off's 25 lie in this box,
                                             and two are run 36's own
special wiring, as the router sees them      16, each between a net routed by the
                                             stage and a frozen one
obstructions, one for each wire and via box  49, each between a net routed by the
                                             stage and obstructions
===========================================  ==========================================

A corner-spacing rule (LEF58_CORNERSPACING, 20 nm on M2 and M3) is judged
from a convex corner to the shapes beside it. The router ended each of run
38's routes with no marker of its own, so it does not hold its wires to this
rule against frozen special wiring in every case; which corners it leaves
out was not established, and the checker too saw only 16 of the 24 with the
frozen nets as special wiring. The pairs pass of run 38 (each routed net with its frozen neighbour, both routed
again from scratch) cleared 38c's 28 markers but made 25 new ones against
the pairs' own frozen neighbours, the same way.

2 Change
========

``flow/scripts/route_attempts.tcl`` (the router loop of the fix stage and of
the ECO revision) now ends in rounds of the router's own check:

* ``flow/scripts/route_check.tcl`` reads the routed database with every net
  regular again and runs the router's checker over boxes around the pins of
  every net routed so far, grown by 2 um and merged. It returns the markers
  that name two nets, one of them routed by the stage. Markers that name no
  routed net stood as they were in run 36 (that database gave three
  corner-spacing markers and 35 others in the same boxes, where sign-off's
  routing check and the kit's deck passed it); markers of one net are pin
  shapes of cells cut by a box.
* The nets that the markers name are routed once more with their own wires
  as the start and every other net frozen, so that the router now holds each
  pair from both sides. A clock net stays frozen, since its tree is
  balanced; a box over such a marker then stands as an obstruction for the
  net beside it during that route (``ECO_ROUTE_BLOCKAGES`` in
  ``eco_route.tcl``).
* The rounds end when the check finds no marker beside a routed net; after
  four rounds with markers the stage fails.

Probes that led to it (``build`` scratch folder, run 38's routed top, one
round each, 4 threads):

=====  ==============================================  ============================================
Probe  Method                                          Result
=====  ==============================================  ============================================
40a    ``detailed_route -single_step_dr`` and one      no net changed: the step rips up only nets
       step in the router's marker-only mode           at the router's own markers, and it had none
40b    one pass over the nets within 6 um of the       5,842 nets left to the router; its first
       markers, every other net frozen                 pass stood at 91 markers a fifth of the way
                                                       through; stopped
40c    the routed net of each marker again, with an    13 corner-spacing markers after the round,
       obstruction over each marker (no pairs)         and the router ended stuck at 3 of its own
                                                       against the obstructions
40d    both nets of each marker again, no              one new marker, between a clock net that the
       obstructions                                    round had rerouted and a frozen scan output
=====  ==============================================  ============================================

The stage takes 40d's method and keeps clock nets out of it, as 40c did.

3 Result
========

The fix stage of this commit on run 36's routed top: the edit and the
attempts' route are run 38's (the same edit, byte for byte; the attempts'
route kept under its key), then the 20 pairs, then the rounds::

    attempt  nets   markers  reopened result
    kept     58     -        -        the same edit's route
    pairs    40     0        -        taken
    check1   31     25       -        3 boxes; the route ends with 0 markers
    check2   4      2        -        0 boxes; the route ends with 0 markers
    check3   -      0        -        clean

The first check found the 25 markers of run 38's sign-off, at the same
places and between the same nets: the check fails on the route that
sign-off failed. Its first round routed 31 nets again (3 obstructions beside
clock nets) and left two new markers, which the second round cleared. A
check of the tile's ECO stage, which shares ``eco_route.tcl``, rebuilt the
tile's routed database and netlist byte for byte equal to run 33's.

4 Sign-off and project scripts
==============================

Sign-off (``signoff run signoff/cluster.toml --record``, 8 threads, 88
minutes; the second run, see section 6)::

    PASS  routing      5 of 5 items passed, 1078 s
    PASS  ir           2 of 2 items passed, 1403 s
    PASS  lvs          7 of 7 items passed, 1478 s
    PASS  drc          3 of 3 items passed, 5282 s
            note: the deck ran on 322 of the die's 1608 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The deck's windows are those of run 38's run (the same 322), which held
run 38's 21 violations. Slack: setup +38.0 ps at SS, hold +10.8 ps at FF;
IR drop 0.98% on VDD and 1.11% on VSS, with each tile's own run's power
(289.5 mW in all).

=================================  ========================  ========================
Figure                             Run 38                    Run 40
=================================  ========================  ========================
Setup, SS (sign-off)               +37.0 ps                  +38.0 ps
Hold, FF (sign-off)                +10.8 ps                  +10.8 ps
Routing check                      25 corner-spacing         clean
DRC (kit's deck, 322 windows)      21 (M2.S.6 5, M3.S.6 16)  clean
IR drop, VDD / VSS                 0.98% / 1.11%             0.98% / 1.11%
Top cells, routed                  18,018                    18,018
Flat setup, SS                     -31.6 ps                  -31.6 ps (``scan_in[35]``)
Flat hold, FF                      +4.3 ps                   +4.3 ps
Flat skew, clk / ring_clk, SS      84.5 / 83.4 ps            84.5 / 83.4 ps
Sign-off verdict                   FAIL (27 pass)            PASS (29 pass)
=================================  ========================  ========================

Project scripts on run 40 (``make cluster-checks``, on the parasitics of
sign-off's first run, from the same database):
flat timing at SS setup -31.6 ps on ``scan_in[35]`` (fail, as in run 38),
hold +24.7 ps; at FF setup +195.4 ps, hold +4.3 ps; flat skew 84.5 ps on
``clk`` and 83.4 ps on ``ring_clk`` at SS, 68.2 and 76.8 ps at FF; channels
11.656 um at most; SLVT share 0.5% in the top and 3.7% flat; the reset check
and the scan shift of 80 chains (41,820 flops) pass. The rounds routed nets
again without moving or adding a cell, so the top keeps run 38's 18,018
cells.

5 Flat setup on ``scan_in[35]``
===============================

The path's last span in the top (``net2731``, from ``wire2732`` in the
channel at x 335 um to ``u_tile_0_3/scan_in[5]`` at x 494.6 um) is routed
on M2 (148.6 um) and M3 (91.4 um), with 59.2 fF behind a BUFx16f, and takes
423.8 ps up to the tile's first buffer. Probe 40e routed that net again on
M4 to M7 alone (``FLOW_SIGNAL_LAYERS=M4-M7``, every other net frozen): the
global route gave it guides down the channel at x 335 to 339 um, where the
detailed router found no path (DRT-0255 in five boxes); a second net of the
chain (``net8418``) met the same in the channel between the tile rows. The
miss stays open in ``signoff/pending`` with this attempt added.

6 What failed or went unchecked
===============================

* Flat setup at SS misses by 31.6 ps on ``scan_in[35]`` (section 5).
* The routing check's boxes reach 2 um beyond the routed nets' pins; a
  marker farther out, on a long net's wire, would be found by sign-off only.
* The change to ``eco_route.tcl`` reran the tile's ECO stage, whose database
  and netlist came out byte for byte equal to run 33's, and then its GDS,
  whose header holds the time it was written. The first sign-off of run 40
  then failed its ``levels`` check (no tile run had judged that GDS) and
  counted no tile power; the GDS that run 33 judged was put back (same
  layout, older date) and the run repeated. A rebuilt GDS of an unchanged
  database still differs in its date, so any rebuild of the tile's GDS asks
  for a new tile sign-off.
* No ``make signoff`` from an empty build folder ran in this session.
