.. ============================================================================
.. 46-useful-skew.rst : clean rebuild on a new machine, and a later clock for early captures
.. ============================================================================

==========================================================================
Runs 46 to 48: clean rebuild, and a later clock leaf for early captures
==========================================================================

1 What was run
==============

The machine was new and its build folder empty.

* Run 46: ``make -k -j3 signoff`` on commit ``ef36a84`` (the sign-off
  targets of that commit keep each level's verdict, so that a failing tile no
  longer stops the cluster from being judged), 8 threads for the tile. It
  stopped in the tile's ECO stage (section 4), and was not taken further.
* Probe 46a: the same placement, with the tree stage's setup repair given a
  margin of 30 ps and the global-route stage's raised from 10 to 30 ps. Stopped
  after the tree (section 3).
* Probe 46b: the router's checker over the whole routed tile of run 46 on 4
  threads (section 5). Killed by the kernel for memory.
* Run 47: ``make -k -j3 signoff`` on commit ``73cf8c8`` (the later clock
  leaf of section 3 at a margin of 5 ps), from run 46's placement: synthesis,
  floorplan and placement have the same inputs in both commits, and were taken
  from run 46 as they were. The ECO stage's fix of commit ``c45b508`` was in
  place before that stage ran, and the make was restarted after the tile's
  detailed route on commit ``2176582`` (the top's stages on 8 threads).
* Run 48: the tile of run 47 with the margin of the later clock leaf at 25 ps
  (``FLOW_USEFUL_SKEW=25``, committed as ``50cbad4``), from the same
  placement. Its ECO stage stopped with one routing-check marker left after
  four check rounds (section 4); the route of the fourth round was then taken
  by hand as the stage's database and through final, GDS, views and the
  tile's sign-off (``make -o build/tile/5_3_eco.odb signoff-tile``).
* The cluster of run 47, on run 47's tile, was stopped in its detailed route
  at 23:37, since it could not end before the session's close and its tile
  fails.

Runs 47 and 48 ran side by side, with run 46's tile stages for part of the
time, so that their stage times are longer than run 44's.

2 The cause of the tile's setup miss
====================================

Runs 42 and 44 missed setup at SS by 8.9 and 10.2 ps on
``u_bufmgr/u_send/buffer[0]`` to ``u_bufmgr/count[59]``, a path already in
SLVT cells. The clock paths of run 46's tree (``report_checks -format
full_clock_expanded`` at SS on ``4_cts.odb``) give the cause: the launch
register hangs behind a clock gate (``u_bufmgr/u_send/_1295_``), a delay
buffer that the tree builder put ahead of it (``delaybuf_0_clk``, 38 ps) and
two buffer levels below the gate, and is clocked at 303 ps; the capture
register sits on a leaf of the free register tree and is clocked at 240 ps.
The path loses 63 ps to skew; with none it would have about 50 ps to spare.
Registers of the tile arrive between 235.5 and 301.6 ps at SS, and this path
runs from nearly the latest to nearly the earliest.

3 A later clock leaf for early captures
=======================================

Raising the repair margins does not mend it. Probe 46a, with a setup margin of
30 ps in the tree stage's repair, ended that stage at -26.9 ps, against
-14.2 ps with none (run 46): the repair spends its moves on the paths within
the margin.

``flow/scripts/useful_skew.tcl`` (commit ``73cf8c8``), called in the tree
stage after its setup repair: every register whose worst arriving path has
less than the margin of setup slack at SS, and whose own launched paths keep
35 ps (the buffer's 25 ps and 10 ps to spare), is moved with the others of
its clock leaf that qualify onto a new leaf net behind one BUFx4 (the tree's
own buffer), placed at their centre and marked as a clock net; at most 12
leaf nets, in rounds on the new timing. Setup is then repaired once more,
ahead of hold. On run 46's tree the buffer delays ``count[59]``'s clock by
24.5 ps.

=========================================  ========  ========  ========
Tile, SS setup (ps)                        Run 46    Run 47    Run 48
=========================================  ========  ========  ========
Margin of the later clock leaf             none      5 ps      25 ps
Leaf buffers                               0         9         12
After the tree's repair                    -14.2     met       met
At global route (estimate)                 -45.9     -33.6     -20.7
Routed, before the ECO stage               -15.6     -13.2     +10.3
Worst endpoint, routed                     count[59] count[47] met
Sign-off                                   not run   -13.3     +10.3
=========================================  ========  ========  ========

At a margin of 5 ps the stage gave the three worst registers
(``count[59]``, ``count[49]``, ``count[48]``) and six others a later leaf,
and the tree stage ended with setup met; after routing the worst endpoint was
another counter bit, ``count[47]``, which had 5 to 8 ps at the tree and no
later leaf. At 25 ps, ``count[47]`` is among the 12 leaves (68 leaf nets
qualified).

Hold at FF after the tree was +8.0 ps in runs 47 and 48 (run 46: +8.1 ps); the
hold repair that follows sees the later leaves.

4 The tile's ECO stage
======================

Run 46's ECO stage made 56 threshold swaps, one resize and six buffers, routed
14 nets in two clean attempts, and its check rounds found 10 markers, then 1,
then none; its route was written. The stage then stopped with ``invoked
"return" outside of a proc``: the stage is a script, and commit ``c45b508``
ends it with ``exit``. Run 44's probe 45 had been stopped before that line.
Setup was -15.6 ps before the stage; its sizing and swaps did not mend the
counter paths (the same as in probe 45).

Run 47's stage routed 12 nets in two clean attempts, and its check rounds
found 9 markers, then 4, then none. Run 48's found 14, 2, 3, 1 and 1: the
last marker, on M3 at 79.794, 50.279 um between ``u_bank/_1808_`` and
``u_bank/net3860``, stood through rounds 3 and 4, in which both nets were
routed again, and the stage stopped as it should. Its cause is not found.

Run 47's first sign-off failed ``drc`` and ``lvs`` with 877,060 shapes
missing from the GDS: the layer file that names the LEFs relative to the
DEF's folder had been copied from a build folder one level less deep, so the
stream-out found no LEF and warned only. The file was written again and the
GDS rebuilt; run 47's tile was not judged again.

5 A check of the whole die
==========================

The top's remaining routing-check marker of run 44 lay between two nets that
no stage after the main route touched, so that the fix stage's check, which
covers boxes around the nets that it routes, cannot see it. A whole-die check
was tried on the tile first (probe 46b, ``drt::check_drc`` over the die, on 4
threads): the session grew to 25.3 GB in the router's set-up, before any
check, and the kernel killed it while two tile routes ran beside it. The
option was taken out again; the top's main route stays without such a check.

5a Run 48's sign-off
====================

``signoff run signoff/tile.toml -j 8`` on run 48's tile (the route of the
ECO stage's fourth check round): SIGNOFF FAIL, 28 checks pass, one fails.

==========================  ==========================================
Check                       Run 48
==========================  ==========================================
slack                       pass: setup +10.3 ps at SS (``count[49]``),
                            hold +3.1 ps at FF
electrical                  fail: 5 pins over the 320 ps slew limit at
                            FF only, worst ``u_router/u_input_w/_1007_/A``
                            322.6 ps (311.0 ps at SS); the ECO stage
                            repairs slew at SS only
routing                     pass (the router's checker's last marker of
                            section 4 is not among sign-off's)
drc, lvs, ir, clocks        pass (IR drop 0.49%, clock slew 51.4 ps)
gatesim, equiv, mutants     pass
cells, cell area            37,372, 4,973.8 um2
==========================  ==========================================

6 Open
======

* Run 48's tile: the ECO stage stops on a check-round marker that sign-off's
  routing check does not report, and 5 pins are 2.6 ps over the slew limit at
  FF, where the stage's slew repair reads SS only.
* No ``make signoff`` on ``50cbad4`` has been run, and no cluster has been
  built on a tile with the later clock leaves.
* The flow's figures still differ between clean rebuilds (runs 42 and 44);
  runs 46 to 48 share one placement, so they do not tell whether synthesis or
  placement repeat.
