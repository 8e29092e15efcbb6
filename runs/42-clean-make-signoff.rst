.. ============================================================================
.. 42-clean-make-signoff.rst : the first make signoff from an empty build folder
.. ============================================================================

=====================================================
Run 42: make signoff from an empty build folder
=====================================================

1 What was run
==============

``make -j3 signoff`` on commit ``6f2166f`` in a fresh clone, with its
``build`` folder empty, 8 threads for the tile's stages and 4 for the top's.
The clone had no copy of the specification's lock folder, so sign-off's
``lock`` check was not applicable there; every other check ran as in the
project.

2 Stage times
=============

==========================================  ===============
Stage                                       Wall time
==========================================  ===============
Tile synthesis                              1 min
Tile floorplan                              1 min
Tile placement                              14 min
Tile clock tree                             29 min
Tile global route                           21 min
Tile detailed route                         86 min
Tile ECO stage, final, GDS and views        11 min
Tile sign-off                               12 min
Cluster floorplan, placement, scan, tree    8 min
Cluster detailed route                      over 116 min (not finished)
==========================================  ===============

The tile's stages ran alongside the cluster's synthesis only; the times are
those of a machine running one such build.

3 Result
========

The build stopped once on the way: the tile's KLayout technology file was
written into a folder that did not yet exist. The rule now makes its folder
(commit ``6f2166f``), and the run went on from there.

Tile sign-off: SIGNOFF FAIL (26 checks pass):

* setup at SS -8.9 ps on 2 of 10,151 endpoints,
  ``u_bufmgr/u_send/buffer[0]`` to ``u_bufmgr/count[59]``;
* the routing check: one corner-spacing marker on M3 at 104.103, 69.631 um,
  between ``scan_in_buffered_5`` and ``u_bufmgr/u_receive_l/_0612_``.

The rebuilt tile's routed database differs from run 33's, which came from
run 13's routed tile taken through later commits' stages one by one; the
cause of the difference was not established in this run. Since the tile
failed, make started no further sign-off; the cluster's route went on and
the run ended with the session before it finished, so no cluster figure
came from it.

4 What failed or went unchecked
===============================

* The tile misses setup and the routing check (section 3).
* The cluster was not finished, and neither it nor the ECO revision was
  signed off in this run.
