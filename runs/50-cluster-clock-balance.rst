.. ============================================================================
.. 50-cluster-clock-balance.rst : the swap stage's clock balance run to its target, and sign-off
.. ============================================================================

==========================================================================
Run 50: the cluster's clock balance run to its target
==========================================================================

1 What was run
==============

* Run 50: ``make -o signoff-tile -k -j3 signoff`` on commit ``db0164b``, in
  the build folder of run 49 (section 3), 8 threads a stage, started 07:35
  after a first start at 07:16 was stopped in the fix stage (section 4).
  Every stage whose inputs' content was unchanged was kept from run 49: the
  tile (synthesis to GDS, views and sign-off, all of commit ``67a9e55``) and
  the cluster from synthesis to its detailed route. The stages from the
  threshold swaps on were run again, then the cluster's sign-off, the ECO
  revision, its sign-off and the project's scripts. ``-o signoff-tile`` kept
  run 49's tile sign-off (SIGNOFF PASS, 29 checks) in place of a second one
  on the same database.
* The swap stage's slow-corner step was started by hand at 07:05 on the
  content of commit ``79feb0f`` (``make build/cluster/6_vt_swaps_slow.txt``),
  and ``make`` then kept its result.
* Beside the cluster's sign-off, by hand on the same build folder:
  ``make -j2 CLUSTER_THREADS=4 check-flat-timing check-cluster-skew`` from
  08:06 (after sign-off had written its parasitics, which these scripts
  read), ``make -k -j2 THREADS=4 CLUSTER_THREADS=4 views`` from 08:42, and
  ``make cell-census`` at 09:24. ``make signoff`` runs the same scripts again
  after the ECO revision's sign-off (section 7).

This is not a run from an empty build folder: run 49 (commit ``67a9e55``,
``runs/49-clean-make-signoff.rst``) is, and run 50 continues its folder from
the first stage whose script changed.

2 The changes
=============

Clock balance (``flow/scripts/cluster_vt_balance.tcl``, commit ``79feb0f``).
Run 49's balance on clk stopped after its fixed 12 passes at 109.6 ps against
its 85 ps target, with no error; its late top leaves gave both of run 49's
clock misses (sign-off's port skew, 60.5 ps against 58.8 ps on
``u_ingress/fifo[436]``; flat skew 112.6 ps against 100 ps). The balance now

* repeats its passes until the window holds or a pass makes no swap (at most
  60);
* also brings the top registers on the paths of the stream ports and the scan
  outputs (found with ``get_fanout`` and ``get_fanin`` from those ports, 200
  registers at clk, as sign-off counts) to within 45 ps above their own mean
  arrival, since sign-off's clock check holds them to 58.8 ps (5% of the
  period) of that mean at every corner; the ring clock's port registers
  (23 found this way, where sign-off counts 29) are reported only, their
  allowance being 500 ps;
* fails the stage when either window is missed after its last pass.

Fix stage (``flow/scripts/cluster_fix.tcl``, commit ``db0164b``). A port path
of the main clock into a tile's pin is now padded to 40 ps of hold slack by
the tile's view at FF, where it was 10 ps (section 4).

3 Threshold swaps
=================

Slow corner, clk (``build/cluster/6_vt_balance_slow.rpt``): passes 1 to 12
as in run 49, then five more, and the window held at pass 17:

::

  clk       200 top registers on port paths among the sinks, window 45 ps
  clk       pass  1  sinks   610.6 ..   798.9 ps, skew  188.4 ps; port registers mean 734.2 ps, 38.4 below and 60.7 above
  clk       pass 12  sinks   610.7 ..   723.3 ps, skew  112.7 ps; port registers mean 656.2 ps, 33.7 below and 55.7 above
  clk       pass 16  sinks   610.7 ..   696.9 ps, skew   86.2 ps; port registers mean 639.0 ps, 20.9 below and 45.6 above
  clk       after balance: sinks   610.7 ..   693.9 ps, skew   83.3 ps (target 85); port registers mean 637.3 ps, 19.2 below and 42.1 above (window 45)
  ring_clk  after balance: sinks   538.1 ..   622.8 ps, skew   84.6 ps (target 85); port registers mean 602.0 ps, 49.2 below and 20.7 above (window 1000000000)

(The ring clock's line prints its unset window as 1000000000; the wording was
left, since changing the script would have run the step again.) The slow
step swapped 133 cells (61 clock swaps against run 49's 52, 99 data swaps,
some on the same cells); setup at SS in the flat view went from -29.3 ps to
+8.4 ps, as in run 49. At FF the balance held without a clk swap (79.2 ps;
port registers 32.4 ps below and 20.7 ps above their mean) and made one
ring_clk swap (86.8 to 84.6 ps); the hold step found 25 endpoints under 5 ps
inside the tiles and swapped nothing. The check at SS found no endpoint
needing a swap. Step times: slow 9.5 min, fast 6.5 min, check 5.5 min.

4 Fix stage
===========

First start (07:28, commit ``79feb0f``): with the port paths into tiles at
the ring clock's 25 ps margin, the stage padded ``u_tile_0_0/scan_in[8]``
(24.6 ps in the tile's view at FF) and left ``u_tile_1_0/scan_in[8]``, whose
flat hold had been -0.9 ps in run 49, at 25 ps or more. Run 49's flat misses
(-2.6 and -0.9 ps on these two paths) therefore sit some 27 ps below the
tile's view, not the 4 to 6 ps that earlier runs gave for paths inside a
block. The run was stopped at 07:34, in the fix stage's route, and the margin
of a main-clock port path into a tile was set to 40 ps (commit ``db0164b``).
Where the two analyses part on these paths was not traced.

Second start (07:35): 38 cells added against run 49's 21: 8 buffers beside
the tiles' ``scan_out[9]`` pins, and 30 hold buffers, of which 17 on 12
main-clock scan inputs of ``u_tile_0_0`` and ``u_tile_1_0`` (24.6 to
39.9 ps before each buffer), 8 on the ring chains' ``scan_in[9]`` of those
two tiles and 5 on three ring resets, as in run 49. Route attempts: 63 nets,
2 markers, 2 nets reopened; then 65 nets, clean. Check rounds: 4 markers,
1, then none. Flow figures of the final stage, functional mode: setup
+40.1 ps at SS, hold +13.4 ps at SS and +6.3 ps at FF; 17,939 cells,
2,725.4 um2.

5 Cluster sign-off
==================

``signoff run signoff/cluster.toml -j 8`` from ``make signoff``, 08:01 to
09:16 (75 min, the kit's DRC deck over 322 windows 51 min of it, with the
flat scripts and the views running beside it):

::

  SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=================================  ==========================  ==========================
Figure                             Run 49                      Run 50
=================================  ==========================  ==========================
Port skew, clk at SS               60.5 ps, FAIL               39.1 ps (limit 58.8)
Port skew, clk at TT and FF        (not reached)               28.8 and 36.3 ps
Clock slew at TT                   (not reached)               25.0 ps (limit 60)
Setup, SS (func)                   +59.2 ps                    +54.6 ps
Hold, FF (func)                    +8.9 ps                     +6.3 ps
IR drop, VDD / VSS                 0.98% / 1.11%               0.98% / 1.11%
DRC (322 windows)                  not finished                clean (0)
Routing check, LVS                 pass                        pass
Levels, goals                      not judged                  pass
Cells, cell area                   17,922, 2,724.2 um2         17,939, 2,725.4 um2
Verdict                            none written                SIGNOFF PASS, 30 checks
=================================  ==========================  ==========================

The cluster's hold at FF went from +8.9 ps to +6.3 ps between the two runs;
which endpoint moved, and why, was not traced.

6 ECO revision
==============

The ECO script (``eco/``) on run 50's routed cluster, from ``make signoff``
(07:59 to 08:16, beside the cluster's sign-off): 67 ``m_axis_*`` pins moved
to the north third of the east edge, no cell added, resized or moved; route
attempts 67 nets, no marker, then taken; check rounds 2 markers (1 box), then
clean. The pin check (``make eco-check-pins``) finds 68 nets routed by the
ECO and no other net's wires or pins changed.

``signoff run signoff/cluster_eco.toml -j 8`` from ``make signoff``, 09:16
to 10:22 (65 min)::

  SIGNOFF PASS cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults

Frozen: 0 changes to the netlist, logic, clock tree, placement, outline and
ports; equivalence with the base: 157 of 157 outputs and 3,112 of 3,112
registers proved; goals: 0 of 360 cells (2% of the top's 17,939 routed
cells). Setup +54.0 ps at SS and hold +6.3 ps at FF at the ECO budgets; port
skew on clk at SS 39.1 ps; IR drop as the base's.

Pin paths at SS on sign-off's parasitics (``make eco-pin-paths``, run by hand
at 10:30), in ps of slack, for each database at each revision's budgets:

============================  ================  ================  ================  ================
Path, worst port              Base, 529/470 ps  Base, 647/588 ps  ECO, 529/470 ps   ECO, 647/588 ps
============================  ================  ================  ================  ================
``s_axis_tdata[38]`` input    220.0             102.0             220.0             102.0
``s_axis_tready`` output      400.6             282.6             400.6             282.6
``m_axis_tdata[57]`` output   473.2             355.2             445.8 ([52])      327.8 ([52])
``m_axis_tready`` input       278.0             160.0             256.9             138.9
============================  ================  ================  ================  ================

The moved egress nets hold 2,873.3 um of wire (47.5 um the longest), against
353.0 um (8.9 um the longest) in the base.

7 Project scripts
=================

``make signoff`` ran the project's scripts after the ECO revision's
sign-off, 10:22 to 11:08 (``make -k -j2 scan-sim-tile scan-sim-cluster
cluster-checks eco-checks``), on sign-off's parasitics of both levels; every
one passed:

=================================  ==========================  ==========================
Script                             Base (run 50)               ECO revision (run 50)
=================================  ==========================  ==========================
Flat timing, functional, SS        setup +8.4, hold +23.8 ps   setup +8.4, hold +23.8 ps
Flat timing, functional, FF        setup +315.2, hold +2.5 ps  setup +301.7, hold +2.5 ps
Flat timing, shift, SS             setup +1,137.2, hold +23.8 ps (by hand, below)   setup +1,137.2, hold +23.8 ps
Flat timing, shift, FF             setup +1,156.7, hold +2.5 ps (by hand, below)    setup +1,156.7, hold +2.5 ps
Flat skew, clk / ring_clk, SS      83.1 / 84.2 ps              83.1 / 84.2 ps
Flat skew, clk / ring_clk, FF      79.1 / 84.7 ps              79.1 / 84.7 ps
Channels                           11.656 um (limit 12)        11.656 um
SLVT share                         top 0.6%, flat 3.3%, tile 3.5%   the same
Scan shift                         tile 10 chains, 4,840 flops; cluster 80 chains, 41,820 flops   80 chains, 41,820 flops
Reset check                        PASS (8 and 68 control outputs over 400 cycles)   the base's (no RTL change)
Pin check                          -                           PASS (67 pins, 68 nets routed)
=================================  ==========================  ==========================

Run 49's flat hold misses at FF (-2.6 and -0.9 ps on ``scan_in[8]`` and
``scan_in[48]``) are gone: the worst flat hold at FF is now +2.5 ps on a path
inside the tiles (``u_mac/reg_rdata[27]`` to ``u_bufmgr/u_send/word[61]``),
and no scan input is among the five worst.

The base's ``check-flat-timing`` ran the functional mode only, where the
ECO's ran both modes. It now runs both (commit d60770d), and was run
again by hand on run 50's build at 11:34 (rc 0): functional as above;
shift setup +1,137.2 ps at SS and +1,156.7 ps at FF, hold +23.8 ps at SS and
+2.5 ps at FF, no pin over its slew limit.

Cell census (``make cell-census`` on ``build/cluster/6_final.odb``) first
failed on the 8 ``fix_tile_out`` buffers of the fix stage (added in run 42),
which it knew under no kind; they now count as slew repair (commit
``72c0608``), and ``make cell-census-bad`` still fails on a cell of no known
kind as it should. The census on run 50's top:

===================================  ======
Kind                                 Cells
===================================  ======
Logic (synthesized)                  6,040
Scan flops and scan buffers          3,205
Clock tree buffers                   620
Hold buffers                         5,535
Wire and slew repair buffers         1,936
Port buffers                         290
Tie cells                            313
Clock tree dummy loads               0
Buffers without loads                0
Total                                17,939
===================================  ======

8 Stage times
=============

===========================================  ==========
Stage                                        Wall time
===========================================  ==========
Swaps, slow corner (by hand)                 9.5 min
Swaps, fast corner, check and apply          13 min
Fix stage, first start (stopped)             6 min
Fix stage (edit 1 min, route 15 min)         17 min
Cluster final and GDS                        8 min
ECO revision: edit, route, final, GDS        17 min (beside the sign-off)
Cluster sign-off (-j 8)                      75 min
ECO revision sign-off (-j 8)                 65 min
Project scripts (-j2)                        46 min
===========================================  ==========

9 Release runs
==============

``signoff run --release`` on each configuration, by hand beside the scripts
(tile from 09:35 at -j 4, cluster and ECO revision from 10:28 at -j 4 each,
with their own ``--out`` under ``build/release``):

::

  SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults

Release 1.0 is not stated on them: the release waits for a ``make signoff``
from an empty build folder on the current commit.

10 What failed or went unchecked
===============================

* Run 50 continues run 49's build folder from the swap stage; it is not a
  run from an empty build folder. Stages up to the cluster's detailed route,
  and the whole tile, are run 49's (commit ``67a9e55``), whose inputs'
  content is unchanged in ``db0164b``. The tile's sign-off is run 49's, kept
  with ``-o signoff-tile``.
* The base's flat timing in the shift mode ran by hand after ``make
  signoff``, with the rule of the later commit (section 7).
* Flat hold at FF has +2.5 ps inside the tiles, and the cluster's sign-off
  hold +6.3 ps; both thin, both pass.
* Where the tile's view and the flat analysis part by some 27 ps on the
  scan inputs' hold was not traced; the fix stage's 40 ps margin covers it.
* The balance report prints the ring clock's unset port window as
  1000000000.
* The tile's detailed route does not repeat from the same inputs (run 49).
