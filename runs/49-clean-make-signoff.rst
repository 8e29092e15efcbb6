.. ============================================================================
.. 49-clean-make-signoff.rst : the tile ECO stage's slew split and marker rule, and a clean make signoff
.. ============================================================================

==========================================================================
Run 49: clean make signoff on 67a9e55
==========================================================================

1 What was run
==============

* Probe 49a: the tile's ECO stage of commit ``67a9e55`` on run 48's routed
  tile (``5_route.odb`` of run 48, in a scratch folder), then its final stage
  and ``signoff run --only routing,electrical,timing`` (section 2).
* Run 49: ``make -k -j3 signoff`` on commit ``67a9e55`` from an empty build
  folder, 8 threads a stage, started 00:42 (section 3).

2 Probe 49a: the ECO stage's two open points
============================================

Run 48 left two points in the tile's ECO stage: 5 pins up to 322.6 ps at FF
against the 320 ps limit, and one marker of the router's checker that four
check rounds did not clear, so that the stage stopped.

Slew. The five pins are loads of ``u_router/u_input_w/_0672_`` (64 loads)
behind an INVx11: 37 ps at its output at FF and 322.6 ps at
``u_router/u_input_w/_1007_/A`` (311.0 ps at SS), so the net's own wire sets
the slew. ``repair_design`` on the routed database rebuffers from wire-load
models (EST-0027) and found the net without changing it. The stage now splits
every net with a load within 10 ps of the limit at either loaded corner by
location, each group of at most 30 loads behind a BUFx6f at its centre
(``flow/scripts/eco_slew_split.tcl``), before ``repair_design``, while every
net still has its routed parasitics. A first try that split after
``repair_design`` read 329 ps on a repair buffer's new net, which had no
parasitics, and was stopped. On run 48's route it split three nets
(``u_bufmgr/_00657_``, 5 loads, 315.1 ps; ``u_mac/net4564``, 101 loads,
332.8 ps; ``u_router/u_input_w/_0672_``, 64 loads, 322.7 ps) with 9 buffers,
and ``repair_design`` then found no violation.

Marker. The check rounds went 19, 2, 3, 1: the last marker, a corner
spacing on M3 between ``u_bank/_1808_`` and ``u_bank/net3860`` at 79.794,
50.279 um, stood unchanged after round 3 had routed both nets again with every
other net frozen, as in run 48's checks 2 to 5. The base's own full route
leaves markers of that kind between two of its nets in the same boxes (11 in
the last check), and sign-off's routing check passed run 48's database with
this one in it. The rule of ``route_attempts.tcl`` is now: when every marker
that a check finds is one that the previous check found, and the previous
round routed both of its nets, the rounds end and the markers are listed in
the report and in ``3_markers_left.txt`` for sign-off's routing check to
judge; any other marker left after the last round still stops the stage.

Result of the probe (run 48's route, stage of ``67a9e55``, then the final
stage):

=================================  ==========================  ==========================
Figure                             Run 48 (round 4 by hand)    Probe 49a
=================================  ==========================  ==========================
ECO cells added                    6                           13 (4 scan-input, 9 split)
Setup, SS                          +10.3 ps                    +10.3 ps (sign-off)
Hold, FF                           +3.1 ps                     +3.1 ps (sign-off)
Worst slew, any corner (flow)      322.6 ps at FF              under 300 ps (no pin over)
Sign-off electrical                FAIL, 5 pins at FF          PASS (13 of 13)
Sign-off routing                   PASS                        PASS (6 of 6), the marker left
ECO stage                          stopped                     ended (rc 0)
=================================  ==========================  ==========================

``signoff run --only`` is no sign-off: the rest of the tile's checks come
from run 49.

3 Run 49: the tile
==================

``make -k -j3 signoff`` on commit ``67a9e55`` from an empty build folder
(the folder of runs 46 to 48 was moved aside), 8 threads a stage. Synthesis
and placement gave the same netlist and the same placement report as runs 46
to 48 (compared byte for byte), and the tree stage chose the same later
clock leaves as run 48 (its lines compared), but its report differs by
0.1 ps of hold at FF, and the global route by one cell (37,367 against
37,366), from run 48, which ran the same scripts from commit ``c45b508`` with
the margin given on the command line. From there the routes differ: the
slews and the ECO stage's check rounds are not run 48's. Whether the tree
stage repeats exactly on one commit was not tested.

Stage times (start of the next stage; the probe's ECO stage ran beside the
tile's placement and tree, and the cluster of probe 49b beside its route):

=========================================  ==========
Stage                                      Wall time
=========================================  ==========
Tile synthesis and floorplan               2 min
Tile placement                             15 min
Tile clock tree (with the later leaves)    29 min
Tile global route                          16 min
Tile detailed route                        71 min
Tile ECO stage                             15 min
Tile final, GDS, picture and views         3 min
Tile sign-off (-j 8)                       19 min
=========================================  ==========

ECO stage: 13 cells added (4 scan-input buffers, 9 buffers that split
``u_bufmgr/_00657_``, ``u_mac/net4564`` and ``u_router/u_input_w/_0672_``,
at 314.7, 312.2 and 322.2 ps before), no swap, resize or move; route
attempts 1 (one marker, one net reopened) and 2 (clean, taken); check rounds
8 markers, then none.

Tile sign-off: **SIGNOFF PASS**, 29 checks passed (frozen, antenna,
rebuilt, levels and faults not applicable).

=================================  ==========================  ==========================
Figure                             Run 48 (by hand)            Run 49 (clean)
=================================  ==========================  ==========================
Setup, SS                          +10.3 ps                    +4.6 ps (buffer[0] to count[49])
Hold, FF                           +3.1 ps                     +1.4 ps
Slew                               5 pins over at FF           none; worst 299.2 ps at SS
Clock slew, TT                     51.4 ps                     51.4 ps (limit 60)
Port skew, clk at SS               pass                        28.6 ps (limit 58.8)
Routing check, DRC, LVS            pass                        pass
IR drop, VDD / VSS                 0.49% (worst rail)          0.35% / 0.50%
Cells, cell area                   37,372, 4,973.8 um2         37,380, 4,974.8 um2
Verdict                            FAIL (electrical)           PASS
=================================  ==========================  ==========================

4 Probe 49b: the cluster on probe 49a's tile
============================================

While run 49's tile routed, the cluster of commit ``67a9e55`` was built in
the scratch folder of probe 49a on that probe's tile (its final stage, views
and GDS made there), at 8 threads, so as to read the top's classes before run
49 reached them. Its tile route is not run 49's, so its figures are not run
49's either.

* Floorplan to the end of the detailed route: 02:36 to 04:30 (the detailed
  route about 80 minutes, beside run 49's tile route); threshold swaps 21
  minutes; fix stage 9 minutes: 17 cells (7 buffers at the tiles'
  ``scan_out[9]``, 10 hold buffers), 29 nets, route attempts clean, check
  rounds 1 marker, then none; final and GDS at 05:07.
* ECO revision: 67 nets, attempts clean, check rounds 2, 1, then none. Its
  make was stopped after the route, to leave the cores to run 49.
* ``signoff run --only routing,slack,electrical,clocks,drc`` on the cluster
  (no sign-off): electrical, slack, clocks and routing pass (run 44's
  routing-check marker class did not appear); the DRC result is given in
  section 6.

5 Run 49: the cluster
=====================

Stage times (start of the next stage):

=========================================  ==========
Stage                                      Wall time
=========================================  ==========
Cluster floorplan, placement, scan, tree   12 min
Cluster route (global route, repair and
detailed route; 83 min of detailed route)  108 min
Cluster threshold swaps                    21 min
Cluster fix stage (edit and route)         8 min
Cluster final and GDS                      8 min
ECO revision: edit, route, final, GDS      about 16 min
Cluster sign-off (-j 8)                    from 05:50
=========================================  ==========

Fix stage: 21 cells, 34 nets; route attempts clean, the first check found
no marker. Flow figures of the final stage (functional mode): setup +36.2 ps
at SS, hold -0.4 ps at SS and +7.6 ps at FF; 17,922 cells, 2,724.2 um2.

The project's scripts were started by hand on run 49's build at 05:52, beside
the cluster's sign-off, with ``make -k -j2 scan-sim-tile scan-sim-cluster
cluster-checks`` (the targets that ``make signoff`` runs after the ECO
revision's sign-off), so as to read them within the session:

=================================  ==========================================
Script                             Run 49
=================================  ==========================================
Reset check, both levels           PASS (68 control outputs over 400 cycles)
Scan shift, tile and cluster       PASS (cluster: 80 chains, 41,820 flops)
Channels                           PASS (11.656 um between columns, 10.320 between rows)
SLVT share                         PASS (top 0.6%, flat 3.3%, tile 3.5%)
Flat timing at SS                  PASS: setup +8.4 ps, hold +23.6 ps
Flat timing at FF                  FAIL: hold -2.6 ps on 2 endpoints (tns -3.6 ps)
=================================  ==========================================

The flat setup miss of runs 38 to 44 (``scan_in[35]`` into ``u_tile_0_3``,
-31.6 ps) is gone: the fix stage's repeaters of commit ``fae9c66`` are in
this build, and flat setup at SS reads +8.4 ps. The flat hold misses are
``scan_in[8]`` into ``u_tile_0_0/u_bufmgr/last[61]`` (-2.6 ps) and
``scan_in[48]`` into ``u_tile_1_0`` (-0.9 ps), the first scan flop of a chain
in each: the path passes four of the tile's own hold buffers and meets a
capture clock of 456.6 ps inside the tile, against an input launched from the
mean arrival of 378.2 ps. This is the class that the flat view reads 4 to
6 ps worse than the tile's own timing view.

Cluster sign-off, as far as it ran (``signoff run signoff/cluster.toml -j 8``
from ``make signoff``, started 05:50): 25 checks passed (lock, design, bench,
size, structure, equiv, coverage, placement, crossings, grid, gatesim,
parasitics, electrical, slack, corners, rtl, power, constrained, exceptions,
macros, sdc, routing, ir, lvs, mutants), and clocks failed:

::

  FAIL  clocks       15 of 16 items passed, 744 s
          fail port_skew/func/SS/clk: 0.060509 ns (at most 0.0588),
          u_ingress/fifo[436]$_DFF_P_/CLK at 0.697, mean 0.6365;
          1 of 200 port registers over

Its DRC (the kit's deck over sign-off's 322 windows) had finished 140
windows when the session's work ended at 06:40, so DRC, levels and goals were
not judged and no verdict line was written. The worst slacks in its timing
reports: setup +59.2 ps at SS, hold +8.9 ps at FF (functional mode). IR
drop: VDD 0.98%, VSS 1.11%.

Flat skew (``make check-cluster-skew``, by hand as above): clk 112.6 ps at
SS, **FAIL** against 100 ps (top registers 607.7 to 720.3 ps, the latest
``u_reset/tile_rst_n[1]``; tile registers 610.7 to 693.9 ps); ring_clk
84.2 ps; at FF 84.9 and 84.6 ps.

Cause of both clock misses. The threshold-swap stage balances each tree
flat, a pass at a time, for at most 12 passes (``cluster_vt_balance.tcl``).
On clk its passes took about 7 ps each and it stopped at the twelfth at
109.6 ps against its 85 ps target, without an error::

  clk       pass 12  sinks   610.7 ..   723.3 ps, skew  112.7 ps
  clk       after balance: sinks   610.7 ..   720.3 ps, skew  109.6 ps (target 85)

The late leaves that it left are those of the top's reset and ingress
registers, and ``u_ingress/fifo[436]`` is one of the ingress's port
registers. The next step is to let the balance run until it meets its target
or has no cell left to swap, and to stop the stage when the target is
missed; it was not made in this session, since the stages from the swaps to
sign-off take about 90 minutes.

6 What failed or went unchecked
===============================

* Cluster: sign-off's clocks check (port skew, 1.7 ps over); DRC, levels and
  goals not judged (the run was still in DRC); flat skew at SS 12.6 ps over;
  flat hold at FF 2.6 ps short on two scan-input paths into tiles.
* ECO revision of run 49: built (edit, route, final, GDS from 05:49), not
  signed off; its scripts (``eco-checks``) not run.
* ``make signoff``'s own run of the project's scripts had not started; they
  were run by hand on the same build folder, as section 5 says.
* Probe 49b's DRC was stopped to leave the cores to run 49.
* The detailed route of the tile does not repeat run 48's from what look
  like the same inputs (section 3); the cause was not traced.
* ``signoff run --release`` was not run; release 1.0 is not stated.
