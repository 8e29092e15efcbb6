.. ============================================================================
.. 38-cluster-fix.rst : the last cluster misses, fixed by a scripted ECO stage
.. ============================================================================

=====================================================================
Run 38: hold, slew and flat setup of the cluster, fixed after routing
=====================================================================

1 Cause
=======

Run 36 left three classes open: hold at FF on four port paths into the tiles
of column 0 (-15.8 ps at ``scan_in[9]``), slew at SS and FF on one egress net
of 116 loads (332.4 ps at FF against 320 ps), and the flat timing of both
levels at SS (-31.9 ps on ``scan_in[35]``).

**Hold.** The flow read its constraints before its parasitics. The SDC picks
each port budget's reference register (the one nearest the mean clock
arrival, ``at_mean_arrival`` of the sign-off's SDC helpers) when it is read,
on the parasitics loaded by then, and with both corners loaded. Run 36's
routed top, read in one session of the fast corner with the SPEF ahead of
the SDC, gives sign-off's figures to the tenth of a picosecond; read the
flow's way, it gives others:

=====================  =============  ==========================  ==========
Endpoint               Flow's order   Fast corner, SPEF then SDC  Sign-off
=====================  =============  ==========================  ==========
``scan_in[9]``         +9.2 ps        -15.8 ps                    -15.8 ps
``scan_in[49]``        +11.3 ps       -13.7 ps                    -13.7 ps
``scan_in[0]``         -11.7 ps       -1.7 ps                     -1.7 ps
``scan_in[4]``         -10.2 ps       -0.3 ps                     -0.3 ps
=====================  =============  ==========================  ==========

The reference of ``ring_clk`` at FF was a register at 343.6 ps in the flow
and one at 318.5 ps in sign-off. This is also the "estimate error" that
stopped run 36's boundary padding (-47.1 ps estimated, +36.9 ps signed off):
every stage of the flow before this one picks its port references on the
estimate it has when the SDC is read.

**Slew.** Two egress nets of 116 loads each (``u_egress/net2281`` and
``u_egress/net2537``), each under a BUFx10 in SLVT, reached 332.4 and
329.3 ps at FF: loads spread over 20 um x 28 um at the east edge behind
one driver.

**Flat setup.** The scan inputs that run to the far tiles took 1.0 to
1.35 ps a micron at SS (``scan_in[35]``: 541.7 ps over 535 um; placement's
repair had strung them over the tiles, where no repeater can stand, with
150 um spans on one BUFx16f). In the flat view the port budget counts from
the mean clock arrival over every register, the tiles' included, about
100 ps later than the top's registers alone, so the path that sign-off's
hierarchical view passed at +73.2 ps missed by 31.9 ps flat.

2 Changes
=========

A scripted stage between the threshold swaps and the final stage
(``build/cluster/fix``, in ``flow/cluster.mk``), each session loading one
corner and reading the SPEF ahead of the SDC, as sign-off does:

* ``flow/scripts/cluster_fix_ports.tcl`` (slow corner): an input port whose
  only load, behind single-load buffers, is one tile pin, under 150 ps of
  setup and over 300 um away, loses its chain; a new one runs along the
  channel between the tile rows (y 115.8 um) and up the channel west of the
  tile, a BUFx12f every 75 um. Twelve ports: 115 buffers removed, 106
  repeaters added, the largest legalization move 6.3 um; setup on placement
  estimates rose by 75 to 150 ps. This step is now off
  (``CLUSTER_FIX_PORTS := 0``), for the reason given under trial 38c.
* ``flow/scripts/cluster_fix.tcl`` (fast corner): nets with a load over
  300 ps of slew are split by location (k-means) into groups of at most 40
  loads behind a BUFx6f each (two nets, six buffers); endpoints under 10 ps
  of hold whose path starts at a port, or which a clock of 5 ns or more
  captures, get BUFx2 delay buffers in front of the pin one at a time, with
  25 ps of margin at a tile's pin on such a clock.
* ``flow/scripts/route_attempts.tcl`` (the ECO revision's router loop, moved
  from ``eco/``): the touched nets are routed among frozen ones; nets named
  by the router's markers join the next attempt; the pairs that sign-off's
  routing check names (``flow/cluster_fix_markers.txt``) are routed once
  more, each fix net with its frozen neighbour. The attempts' route is kept
  with a key of the edit it routed, so that new pairs alone reroute only the
  pairs.

3 Trials
========

=====  =============================================  ====================================================
Trial  Edits                                          Result
=====  =============================================  ====================================================
38a    splits and port hold padding (21 cells)        route clean in 2 attempts (33 nets); sign-off slack
                                                      and electrical pass: setup +33.2 ps, hold +2.3 ps
38b    38a with the 12 port chains rebuilt            route clean in 2 attempts (155 nets, 4 frozen nets
                                                      reopened); electrical passes; hold -3.8 and -3.0 ps
                                                      at FF on the ring resets of ``u_tile_1_1`` and
                                                      ``u_tile_0_1`` (+9.2 ps before the route); flat
                                                      setup at SS +8.6 ps (pass); flat hold at FF
                                                      -12.9 ps on the same resets
38c    38b with padding on the 10 ns ring clock       35 cells beside the chains, route clean in 2
                                                      attempts (179 nets); full sign-off: every check
                                                      that ended passed (slack +39.2 ps setup, +11.2 ps
                                                      hold; electrical, clocks, LVS, IR, gate-level
                                                      runs) but routing: 28 corner-spacing markers on
                                                      M2, M3 and M4, each between a net of the fix and
                                                      a frozen net (DRC was stopped unfinished); flat
                                                      setup +8.6 ps at SS and hold +4.3 ps at FF
                                                      (pass); flat skew on ``clk`` at SS 106.0 ps
                                                      against 100 (fail; run 36: 84.5 ps)
38d    38c's 28 pairs routed again                    stopped: the chains were taken out (below)
38e    38c without the port chains, with 20 of        route clean in 2 attempts (57 nets, 1 frozen net
       38c's pairs routed again                       reopened), the 20 pairs clean in the router's
                                                      check; the result of this run (section 4)
38f    38e's edits routed with the nets within        stopped for time: 1,252 nets beside the 57 left
       0.2 um of the fix's nets left to the router    to the router; its first pass took 11 minutes and
                                                      ended with 255 markers, its second ran over 10
=====  =============================================  ====================================================

The chains of 38c ran along the channel between the tile rows, where the
trunk of the top's register tree runs from the west clock pin. Their coupling
raised the trunk's load and slew: ``wire3397`` drove 16.1 fF in 68.2 ps at SS
where run 36 read 13.0 fF in 37.2 ps, and the top's register tree
(``clkbuf_0_clk``) was clocked 39.7 ps later, while the tiles' trunks, which
leave the root by other buffers, kept their time. The top's registers then
lay 20 to 43 ps later against the tiles', and the flat skew on ``clk`` rose
from 84.5 to 106.0 ps (2,945 top flops 738.1 to 828.5 ps, 37,480 tile flops
722.5 to 808.9 ps). The same coupling took the 13 ps from the ring resets of
38b. The chains need a route of their own, in the strips north and south of
the tile rows, away from every trunk; until then the step is off, and the
flat setup miss on ``scan_in[35]`` stands.

4 Result
========

Run 38 is trial 38e: run 36's routed top, the fix stage of commit ``01a7d85``
with the port chains off, fill and GDS; ``signoff run --record`` and the
project's scripts on it. The fix added 35 cells and moved none (six split
buffers, 29 delay buffers) and routed 58 nets among frozen ones, then the 20
pairs::

    fix: split u_egress/net2537: 116 loads, worst slew 329.3 ps at the fast corner, into 3 groups
    fix: split u_egress/net2281: 116 loads, worst slew 332.4 ps at the fast corner, into 3 groups
    fix: hold round 1: u_tile_0_0/scan_in[9] -15.8 ps from scan_in[9]: fix_hold_15 added
    fix: hold round 1: u_tile_1_1/ring_rst_n 9.2 ps from u_reset/tile_ring_rst_n[5]$_DFF_P_/QN: fix_hold_25 added
    fix: cells added 35, nets to route 57

=================================  ========================  ========================
Figure                             Run 36                    Run 38
=================================  ========================  ========================
Setup, SS (sign-off)               +36.9 ps                  +37.0 ps
Hold, FF (sign-off)                -15.8 ps, 4 endpoints     +10.8 ps
Slew over 320 ps                   12 pins SS, 36 pins FF    none
Flat setup, SS                     -31.9 ps                  -31.6 ps (``scan_in[35]``)
Flat hold, FF                      -12.5 ps                  +4.3 ps
Flat skew, clk / ring_clk, SS      84.5 / 83.4 ps            84.5 / 83.4 ps
Flat skew, clk / ring_clk, FF      68.2 / 76.8 ps            68.2 / 76.8 ps
Top cells, routed                  17,983                    18,018 (5,593 hold, 1,947 repair)
Routing check                      clean                     25 corner-spacing markers
DRC (kit's deck)                   clean                     21 (M2.S.6 5, M3.S.6 16)
Sign-off verdict                   OPEN (27 pass)            FAIL (27 pass)
=================================  ========================  ========================

Sign-off (``signoff run --record``, 94 minutes at 7 threads)::

    FAIL  routing      4 of 6 items passed, 1181 s
            fail rules/Corner_Spacing/M2: 9 in .../routing/violations.txt
            fail rules/Corner_Spacing/M3: 16 in .../routing/violations.txt
    FAIL  drc          3 of 5 items passed, 5617 s
            fail rule/M2.S.6: 5 of 'Min. corner-to-corner spacing between two M2 : 20nm'
            fail rule/M3.S.6: 16 of 'Min. corner-to-corner spacing between two M3 : 20nm'
    SIGNOFF FAIL cluster (not signed off): 27 passed; failed: routing, drc

The pending rows for both were written while the run was going, after it had
judged those checks, so the verdict is FAIL rather than OPEN. Every other
check passed: slack (setup +37.0 ps at SS, hold +10.8 ps at FF), electrical,
clocks, LVS, IR drop (VDD 0.98%, VSS 1.11%), equivalence, the gate-level
runs (24 of 24), mutants, bench and goals.

Sign-off's routing check found 25 corner-spacing markers on M2 and M3, in the
egress at the east edge and in the ingress at the west edge: between a net of
the fix and a frozen net, or between a net that one of the 20 pairs brought
back into the route and a frozen net beside it. The router checks corner
spacing only against the nets that it routes, so every frozen neighbour of a
rerouted net can carry one. The next step is to route the pairs' second pass
with their neighbours left to the router, which is slow at the top (trial
38f), or to give the new cells room so that their nets leave the crowded
egress rows.

5 What failed or went unchecked
===============================

* The routing check fails on 25 corner-spacing markers and the kit's DRC
  deck on 21 corner-to-corner spacings at the same places (listed in
  ``signoff/pending``); run 36 was clean in both.
* Flat setup at SS misses by 31.6 ps on ``scan_in[35]``; the chains' rebuild
  that fixed it (38c) broke the flat skew and is off.
* The fix stage pads no register path of the 850 MHz clock: such a path
  under its 10 ps margin is listed in its report and left as it is (none in
  38e; sign-off's worst hold there is +10.8 ps).
* Every stage ahead of this one reads the SDC before its parasitics, so its
  port references are picked on whatever was loaded (section 1); the stages
  were not changed, since their results feed this one.
* The clean ``make signoff`` from an empty build folder was started in a
  separate clone (commit ``a5fbad0``, whose tile inputs equal this commit's)
  at 17:31; the tile's synthesis, floorplan, placement, scan, tree and global
  route finished by 18:35, and its detailed route was killed by the kernel's
  out-of-memory killer while it was paused to give the sign-off runs the
  machine, then restarted and stopped again for memory. No level of it
  finished.
