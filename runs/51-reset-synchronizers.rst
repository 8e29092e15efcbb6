.. ============================================================================
.. 51-reset-synchronizers.rst : reset ports mended, both levels laid out again
.. ============================================================================

==========================================================================
Run 51: reset synchronizers cleared by their pins, from an empty build
==========================================================================

1 What was run
==============

* Run 51: ``make -k -j3 signoff`` from an empty build folder on a new
  machine, started at 22:53 on commit ``05a797b`` (the mended RTL and
  constraints). At 00:13, when the tile's views were written and its
  sign-off and the cluster's floorplan had just begun, the make was stopped
  and started again on commit ``2a23ef7`` (the same RTL and constraints,
  the bench of section 3 and a Makefile that judges the two cluster
  revisions side by side and records each level's figures). The second make
  kept every file that the first had finished, since their inputs' content
  was unchanged, and did the rest: the tile's sign-off, the whole cluster and
  the cluster's sign-off. The tile and the cluster were not built in any
  earlier folder on this machine.
* The cluster's sign-off failed only on crossings (section 5), and the ECO
  revision's edit stopped on an ingress pin (section 6). After commits
  ``a7f95ee`` (crossing entries) and ``e7379e4`` (ECO
  edit), by hand on the same folder: ``make -o signoff-tile
  signoff-cluster`` from 02:04 and ``make -o signoff-tile signoff-eco`` from
  02:14, which rebuilt the ECO revision from its edit and judged it. No
  stage of the tile or of the base cluster was built again.
* The project's scripts, by hand beside the sign-offs: ``make -k -j2
  CLUSTER_THREADS=4 scan-sim-tile scan-sim-cluster cluster-checks`` from
  02:15 on the base, after the cluster's sign-off had written its
  parasitics, and ``make -k -j2 eco-checks`` after the ECO revision's
  sign-off (section 7). ``make views views-budgets`` from 02:42.

Every database was built in this folder, which was empty at the start, so
the open item of runs 50 and earlier (no run from an empty folder on the
current scripts) is closed and its row leaves ``signoff/pending``, which is
then empty and removed.

2 The change
============

Each reset pin passed a plain two-flop synchronizer, a root register and a
leaf register, so the assertion reached the ingress, the egress and the ring
master four to five cycles after the pin. The registers behind the four
handshake ports (``s_axis_tready``, ``m_axis_tvalid``, ``ring_cmd_ready``,
``ring_rsp_valid``) kept their pre-reset state meanwhile, and after a
three-cycle pulse those cycles lay after the pin had risen. A ring request
or a stream beat offered in the first cycle after such a pulse was taken and
then lost to the late reset, and a cut packet or response went on being
shown.

The fix (commit ``05a797b``):

* ``reset_sync``, two flops that the pin clears asynchronously and that
  release through both stages, replaces ``sync_2ff`` for both pins under the
  same instance names. Root, leaves and the release depth are unchanged.
* Its output also resets the four port registers, which are then cleared at
  the first clock edge after the fall (the second at the latest) and rise
  only after the leaves have released the logic behind them
  (Diopside-TILE specification, sections 2.2 and 2.5).
* The constraints' one-period bound on both pins stays. The timer leaves
  clear arcs out unless told, so the bound stopped at the clear pins; the
  project's flat timing now turns the arcs on and holds the path through the
  clear to the root and the port registers (commit ``374ba8a``).

3 Bench
=======

The cluster bench (commit ``2a23ef7``) holds the four ports to
specification section 2.5 on every reset, takes stream beats while
``rst_n`` is low (only beats at edges 1 and 2 after a fall count as lost),
and adds three cases with three-cycle pulses: an ingress beat and a ring
request offered in the first cycle after the pulse, and a ring response cut
by the pulse. On the RTL of ``7ab8ee7`` the runs ``reset_clk``,
``reset_ring`` and ``barrier`` fail (ports high at edge 3 after the fall,
head taken and command byte taken at edge 2 after the rise, no response, a
byte of the cut response after the rise, ``STATUS`` 0 in tiles 0 and 4); on
the mended RTL all twelve runs pass. Measured in both domains: ports cleared
at edge 1 after the fall, ready set at edge 5 after the rise, first transfer
at edge 6.

4 Tile
======

The tile's RTL, constraints and flow are those of run 49; it was built
again because the build folder was empty. Its detailed route took 37
minutes against 71 in run 49, on a new machine.

``signoff run signoff/tile.toml -j 8 --record``, 00:13 to 00:21::

  SIGNOFF PASS tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

(``record`` is not applicable when the run writes ``runs/signoff.csv``.)

============================  ==================  ==================
Figure                        Run 49              Run 51
============================  ==================  ==================
Setup, SS (func)              +4.6 ps             +1.3 ps
Hold, FF (func)               +1.4 ps             +4.2 ps
Port skew, clk at SS          28.6 ps             29.2 ps
Clock slew at TT              51.4 ps             52.0 ps
Worst slew                    299.2 ps at SS      300.3 ps at FF
IR drop, VDD / VSS            0.35% / 0.50%       0.36% / 0.49%
Cells (routed)                37,380              37,400
============================  ==================  ==================

5 Cluster
=========

The flow ran without a change of its own. Global routing ended without
overflow (7.8% of the resources used), detailed routing with no violation
after four passes, and the threshold swaps' balance held at 84.6 ps on clk
(port registers 42.0 ps above their mean) and 84.3 ps on ring_clk at SS::

  clk       after balance: sinks   636.2 ..   720.7 ps, skew   84.6 ps (target 85); port registers mean 670.0 ps, 24.8 below and 42.0 above (window 45)
  ring_clk  after balance: sinks   513.6 ..   597.9 ps, skew   84.3 ps (target 85); port registers mean 573.4 ps, 47.6 below and 21.1 above (window 1000000000)

The scan stage kept the reset synchronizers' flops out of the chains as
before (``scan_replace: synchronizer u_reset/u_sync_rst_n  2 flops``; 3,100
flops swapped, 12 synchronizer flops kept). The fix stage added 38 hold
buffers and 13 buffers beside tile outputs. The top has 18,025 routed cells
(``make cell-census``, 86 more than run 50).

First sign-off (01:23 to 01:58, from the make)::

  SIGNOFF FAIL cluster (not signed off): 28 passed; failed: crossings; not applicable: frozen, antenna, rebuilt, faults, record
  fail unlisted/func: 2 crossings with no [[crossing]] entry: ring_rst_n (asynchronous) to u_reset.u_sync_ring_rst_n.q (ring_clk), rst_n (asynchronous) to u_reset.u_sync_rst_n.q (clk)

With the pins now clearing both flops, the crossing search finds each pin at
the second flop as well. Both flops stand in the reset entries since commit
``a7f95ee``; ``--only crossings`` then passed 11 of 11, and the whole
sign-off was run again (02:04 to 02:43, 39 min)::

  SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=================================  ==========================  ==========================
Figure                             Run 50                      Run 51
=================================  ==========================  ==========================
Setup, SS (func)                   +54.6 ps                    +55.2 ps
Hold, FF (func)                    +6.3 ps                     +12.1 ps
Recovery, SS (reset pins)          (no clear pin)              +1,160.6 ps
Port skew, clk at SS / TT / FF     39.1 / 28.8 / 36.3 ps       46.2 / 30.1 / 23.1 ps
Clock slew at TT                   25.0 ps                     32.5 ps
IR drop, VDD / VSS                 0.98% / 1.11%               0.98% / 1.11%
DRC (322 windows), routing, LVS    clean                       clean
Cells, cell area                   17,939, 2,725.4 um2         18,025, 2,738.0 um2
Power, TT                          (not kept)                  288.8 mW
=================================  ==========================  ==========================

The flat timing of the project (section 7) times the reset pins through the
synchronizers' clears, which the constraints bound to one clk period and the
timer leaves out by default: 12 endpoints, the worst ``m_axis_tvalid`` at
+364.3 ps at SS.

6 ECO revision
==============

The first ECO edit (01:22, from the make) stopped on an ingress pin::

  0      ingress_in   s_axis_tdata[15]          -65.6
  resized hold7377 to BUFx3_ASAP7_75t_R for s_axis_tdata[15]
  ...
  6      ingress_in   s_axis_tdata[15]          -54.3
  Error: cluster_eco_edit.tcl, 194 eco: s_axis_tdata[15] misses the margin with the strongest buffer

On run 51's base that pin drives ten hold buffers in series before its input
register. Sign-off's parasitics give the path +114.5 ps at the base's 529 ps
budget, so -3.5 ps at the ECO's 647 ps, and the fast corner has about 100 ps
of hold on it, so the chain was padded more than its hold needed. A stronger
first buffer wins back little of a chain's delay. The edit now moves every
buffer of such a chain one threshold step faster in place (R to L, L to SL)
in each round, and checks that the fast corner's hold of every pin so
treated stays above 10 ps (commit ``e7379e4``). A swap keeps the cell's place
and pins, so the frozen table keeps logic, clock tree, placement, outline
and ports, and no longer the netlist.

Second edit (02:14): 14 rounds, 14 ingress pins, 149 buffers swapped, 0
cells added or moved (limit 360, 2% of 18,025), worst ingress estimate
+20.0 ps, worst hold at FF +43.1 ps (``s_axis_tdata[60]``); 230 nets routed,
then three rounds of the router's check (1 box, 0, clean).

``signoff run signoff/cluster_eco.toml -j 8 --record``, 02:27 to 03:08::

  SIGNOFF PASS cluster_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Frozen: 0 changes to logic, clock tree, placement, outline and ports (149
cells resized, 207 nets routed again); equivalence with the base: 157 of 157
outputs and 3,112 of 3,112 registers proved; goals: 0 of 360 cells. Setup
+55.2 ps at SS and hold +12.1 ps at FF at the ECO budgets; port skew on clk
46.1 ps at SS.

Pin paths at SS on sign-off's parasitics (``make eco-pin-paths``), in ps of
slack:

============================  ================  ================  ================  ================
Path, worst port              Base, 529/470 ps  Base, 647/588 ps  ECO, 529/470 ps   ECO, 647/588 ps
============================  ================  ================  ================  ================
Ingress input                 114.5 ([15])      -3.5 ([15])       194.2 ([44])      76.2 ([44])
``s_axis_tready`` output      403.3             285.3             402.3             284.3
Egress output                 417.7 (tvalid)    299.7 (tvalid)    405.1 (tvalid)    287.1 (tvalid)
``m_axis_tready`` input       214.9             96.9              186.9             68.9
============================  ================  ================  ================  ================

The moved egress nets hold 2,876.1 um of wire (49.5 um the longest), against
360.3 um (10.6 um the longest) in the base.

7 Project scripts
=================

Base (02:15 to 02:38, ``make -k -j2 CLUSTER_THREADS=4 scan-sim-tile
scan-sim-cluster cluster-checks``, rc 0) and ECO revision (from 03:09,
``make -k -j2 CLUSTER_THREADS=4 eco-checks``), on sign-off's parasitics of
each level:

=================================  ===============================  ===============================
Script                             Base (run 51)                    ECO revision (run 51)
=================================  ===============================  ===============================
Flat timing, functional, SS        setup +4.4, hold +23.4 ps        setup +4.4, hold +23.4 ps
Flat timing, functional, FF        setup +313.4, hold +4.9 ps       setup +275.8, hold +4.9 ps
Flat timing, shift, SS             setup +1,160.6, hold +23.4 ps    setup +1,160.6, hold +23.4 ps
Flat timing, shift, FF             setup +1,166.4, hold +4.9 ps     setup +1,166.4, hold +4.9 ps
Reset pins through the clears      +364.3 ps SS, +687.4 ps FF       +364.3 ps SS, +687.4 ps FF
Flat skew, clk / ring_clk, SS      84.6 / 84.3 ps                   84.6 / 84.3 ps
Flat skew, clk / ring_clk, FF      67.1 / 83.3 ps                   67.1 / 83.3 ps
Channels                           11.656 um (limit 12)             11.656 um
SLVT share                         top 0.5%, flat 3.3%, tile 3.4%   top 0.5%, flat 3.3%
Scan shift                         tile 10 chains, 4,840 flops;     80 chains, 41,820 flops
                                   cluster 80 chains, 41,820 flops
Reset check                        PASS (8 and 68 control outputs)  PASS
Pin check                          -                                PASS after commit ``43026d1``
=================================  ===============================  ===============================

The worst flat hold at FF is inside a tile (``u_tile_0_3/u_mac/reg_rdata[27]``
to ``u_tile_0_3/u_bufmgr/u_send/word[61]``), as in run 50. The flat setup at
SS, +4.4 ps, is the thinnest figure of the run; it passes.

The pin check first failed: ``FAIL other_wires 2 other nets with changed
wires {u_ingress/in_data\[1\]} {u_ingress/in_data\[37\]}``. Both nets had been
routed by the ECO's check rounds and stand in its list of routed nets, which
writes names without the database's escapes. The check now compares names
without them (commit ``43026d1``); run again by hand it passes (0 other nets,
250 routed by the ECO), and ``make eco-check-pins-bad`` still fails on its
bad copy.

The new reset section of the flat timing was seen to fail on two bad inputs
(``make check-flat-timing-bad``): a 100 ps bound on the reset pins (``FAIL
reset``, worst -711.7 ps) and ``rst_n`` cut by a false path (``FAIL reset
path to s_axis_tready, m_axis_tvalid not found``).

8 Stage times
=============

===========================================  ==========
Stage                                        Wall time
===========================================  ==========
Tile synthesis and floorplan                 1 min
Tile placement                               7 min
Tile clock tree                              15 min
Tile global route                            8 min
Tile detailed route                          37 min
Tile ECO stage                               11 min
Tile final, GDS and views                    2 min
Tile sign-off (-j 8)                         7.5 min
Cluster floorplan, placement, scan, tree     4 min
Cluster global and detailed route            46 min
Cluster threshold swaps                      9 min
Cluster fix stage                            6 min
Cluster final and GDS                        3 min
Cluster sign-off (-j 8), second run          39 min
ECO revision: edit, route, final, GDS        13 min
ECO revision sign-off (-j 8)                 41 min
===========================================  ==========

From the empty folder to the last sign-off took 4 h 15 min, of which some
50 minutes went to the two failures and their fixes; on this machine a
``make signoff`` without them, scripts included, would take about 4 hours.

9 Release runs
==============

``signoff run --release`` on each configuration, by hand on the databases
above (tile from 03:05 at -j 4; cluster and ECO revision from 03:13 at -j 4
each, with their own ``--out`` under ``build/release``)::

  SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults

Release 1.0 is stated on these databases.

10 What failed or went unchecked
================================

* The first cluster sign-off failed on crossings and the first ECO edit on
  ``s_axis_tdata[15]`` (sections 5 and 6); the ECO pin check failed on a
  name comparison (section 7). Each was mended and run again in the same
  folder; no stage of the tile or of the base cluster was built twice.
* The make was restarted once, after the tile's views (section 1).
* The gate-level runs of the new bench ran only inside sign-off
  (``gatesim`` passed at both cluster revisions); the bench was not run on
  gates by hand.
* The bench's port monitor holds the documented bound (edge 3 after the
  fall), one edge looser than the RTL, which clears the ports at edge 1; a
  change that cleared them at edge 2 would pass it.
* Comments of the tile's router checks still say that the reset leaf shows a
  tile up to four cycles of arbitrary values at power-up; the bound still
  holds (it is now two to three cycles), and the tile's RTL was left as it
  is, since a change would rebuild the tile.
* Thin figures that pass: the tile's setup at SS (+1.3 ps) and the flat
  setup at SS (+4.4 ps, inside the tiles).
* The ECO edit's placement estimate of the ingress paths is some 60 ps below
  sign-off's (``s_axis_tdata[15]``: -65.6 against -3.5 ps), so it swapped
  the chains of 14 pins where sign-off's figures name one.
