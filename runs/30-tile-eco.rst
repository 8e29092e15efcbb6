.. ============================================================================
.. 30-tile-eco.rst : routed-database ECO of the tile of run 13
.. ============================================================================

==============================================
Run 30: ECO on the routed tile of run 13
==============================================

1 What was run
==============

The ECO stage (``make build/tile/5_3_eco.odb`` at 4 threads, every earlier stage
held with ``-o``) was run on run 13's routed database, beside the cluster's
10-thread route. It was to close the two open items of run 13's sign-off: setup
of -4.4 ps at SS into ``u_bufmgr/reg_rdata[8]``, and ``scan_in[1]``,
``scan_in[6]`` and ``scan_in[7]``, which reach their first scan flop with no
buffer. The stage did not finish, so the final database, the views and the
sign-off still come from run 13.

2 Why run 12's reroute broke
============================

The stage extracted the routed database in the session that later routed it.
An OpenROAD session on run 13's database showed that ``extract_parasitics``
rewrites the wire of every net it extracts (37,501 of 37,501), and drops entries
on the way::

  scan_en_leaf_net_80   420 wire entries before extraction, 193 after
  a_rdata[0]             45 wire entries before extraction,  23 after

The router then read these wires back, which is the likely cause of the 5,471
open nets of run 12. No reroute ended in this run, so the cure is not yet
shown. The final stage already writes its database ahead of extraction for the
same reason. The ECO now extracts its input in a separate OpenROAD session and
reads the SPEF, and it extracts its own result only after the database has been
written.

3 Edits
=======

The stage now locks every cell that is neither new nor resized around
``detailed_placement``, sets them back to ``PLACED`` after it, and stops if any
other cell has moved. A swap between threshold flavours keeps the wires,
because the three flavours of a cell share one layout in the kit's LEF. The
tile's hook (``flow/scripts/tile_eco.tcl``) gives each scan input that drives
anything but a single buffer its own ``BUFx2_ASAP7_75t_R`` at the core edge
beside its pin. The edits before the reroute are listed in the following table.

=================================  ======================================
Edit                               Run 30
=================================  ======================================
Scan-input buffers                 3 (``scan_in[1]``, ``[6]``, ``[7]``)
Hold buffers                       55
Cells resized                      1 (``u_bufmgr/_12365_``, AO21x1 to x2)
Threshold swaps                    3 (to SLVT)
Other cells moved                  0
Nets whose wires were destroyed    57 (and 58 new nets)
Largest legalization move          10.2 um
=================================  ======================================

Setup was repaired at a 10 ps margin by sizing and threshold swaps only. The
resized cell lies on the worst path, and two other endpoints of the buffer
manager (``count[49]`` and ``count[68]``, already SLVT flops) stayed under the
margin::

  [INFO RSZ-0051] Resized 4 instances: 1 up, 0 up match, 0 down, 3 VT
  [WARNING RSZ-0062] Unable to repair all setup violations.
  [INFO RSZ-0046] Found 52 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 55 hold buffers.

The table compares the stage's own timing before and after the repair. The
figures after it use run 13's extracted wires, and the new nets have none, so
they are estimates.

=========================  ===============  ==================
Figure                     Run 13 routed    After the repair
=========================  ===============  ==================
Setup WNS, SS              -4.4 ps          +5.4 ps
Hold WNS, SS and FF        +3.4 ps          +10.1 ps
=========================  ===============  ==================

4 Reroute
=========

The detailed route took 7.5 minutes for pin access and then ran every pass over
the whole tile::

  iteration 0   852 markers   43 min
  iteration 1   733 markers   38 min
  iteration 2   stopped at half its area, 8 min in
  [ERROR DRT-1231] Pin u_mac/w_operand\[49\]$_DFF_P_/SE does not have access point

The pin belongs to ``scan_en_leaf_net_219``, which no edit touched. The stage
destroyed that net's wires and started the route over, as it is written to do,
and the run was stopped in the second pin access, because two more hours of
routing did not fit the session. A copy of the stage with
``-droute_end_iter 1``, meant to give a routed but unclean database for timing,
made the same edits and again ended the first pass with 852 markers after
48 minutes. It then went on into a second pass and was stopped there.

DRT's own checker (``drt::check_drc``) on run 13's routed database, unchanged,
reports 402 markers, although that route ended with none. Most lie on the
borders of the router's 27.93 um workers (x = 27.918 and 55.848 um, for
example), so every reroute of this database starts with them.

=========================  =======
Rule (DRT)                 Markers
=========================  =======
Lef58EolKeepOut            274
Metal Spacing              59
Corner Spacing             31
Lef58SpacingEndOfLine      26
Min Width                  12
=========================  =======

5 What failed or went unchecked
===============================

No ECO database was written, so the stage stays out of the chain to the final
database, and run 13's two sign-off misses stand. The reroute's DRC, its
connectivity, the timing on extracted ECO wires, the LEF, the scan shift
simulation and the sign-off were not reached. The stage's 10 ps setup margin
was not met on two endpoints, whose slack of +5.4 ps rests on run 13's wires.
