.. ============================================================================
.. 35-cluster-eco-revision.rst : ECO revision of the cluster on run 34's top
.. ============================================================================

=====================================================
Run 35: the ECO revision of the cluster on run 34
=====================================================

1 What was run
==============

The ECO revision is a script on the base's routed database. ``make eco-gds``
(``eco/eco.mk``, 4 threads) took run 34's ``build/cluster/6_final.odb``
through three steps, each with its own database under ``build/eco``:

* ``eco/cluster_eco_edit.tcl`` finds the ``m_axis_*`` ports, checks that they
  lie on one edge, one layer and one pitch, and moves the row north by whole
  tracks until its first pin lies on the line at two thirds of the die height
  (``1_pins.odb``). It then times the four stream pin paths at the ECO budgets
  on placement estimates, would give the pin's own buffer a stronger drive for
  any path under 25 ps of slack, and routes the moved nets globally
  (``2_edit.odb``).
* ``eco/cluster_eco_route.tcl`` routes the moved nets with every other net
  frozen, one session of ``flow/scripts/eco_route.tcl`` an attempt, and then
  routes the pairs listed in ``eco/cluster_eco_markers.txt`` once more
  (``3_route.odb``).
* ``flow/scripts/cluster_final.tcl``, unchanged, writes the final database,
  netlist, DEF and SPEF under the ECO's constraints, and the GDS is streamed
  as the base's is.

The ECO's constraints are the base's files read as they are, followed by
``eco/cluster_eco_ports.sdc``, which sets the new ``-max`` delays on the
ports that ``get_ports s_axis_*`` and ``get_ports m_axis_*`` find, by
direction. Nothing else in them differs from the base. The whole chain took
14 minutes with the scripts of commit ``0ab1ad1``. Sign-off
(``signoff run signoff/cluster_eco.toml -j 4``) and the project's scripts
(``make eco-checks``) followed.

2 Edits
=======

The egress row of 67 pins (``m_axis_tdata[0]`` to ``[63]``, ``m_axis_tvalid``,
``m_axis_tlast`` and ``m_axis_tready``) moved north by 38.736 um on M4, at its
pitch of 0.576 um and in its order, from 116.160 .. 154.200 um to
154.896 .. 192.936 um on the east edge of the 232.32 um die::

    eco: 16213 cells of the top, so at most 324 added or moved
    eco: 67 egress pins moved north by 38.736 um on M4, from 154.896 to 192.936 um

The placement estimates left every pin path well above the margin, so no cell
was added, resized or moved, and no buffer was needed for the 118 ps:

=============  =====================  ===============
Path           Worst port             Slack, ps
=============  =====================  ===============
ingress_in     ``s_axis_tdata[2]``    78.2
ingress_out    ``s_axis_tready``      232.1
egress_out     ``m_axis_tdata[31]``   291.9
egress_in      ``m_axis_tready``      138.3
=============  =====================  ===============

Each egress path is an output register, an inverter and a ``BUFx2`` beside the
east edge, and ``m_axis_tready`` enters through two hold buffers. Run 34 left
these paths 189.6 ps (ingress) and 458.0 ps (egress) of setup slack at SS on
sign-off's parasitics (section 4), more than the 118 ps that the ECO takes on
each side, so the buffering and moved cells that the specification allows for
were not needed on this base.

3 Routing trials
================

Every trial routed the 67 egress nets among 16,721 frozen nets, and was judged
by sign-off's routing check (``signoff run --only routing``, a folder of its
own), since the router does not see corner spacing against frozen shapes
(runs 31 and 32).

=====  ===========================================  =====================  ==================
Trial  Method                                       Router's markers       Routing check
=====  ===========================================  =====================  ==================
35a    every other net frozen, as run 33            16, 0; then 0          2 (Corner_Spacing, M3)
35b    35a, then the two marked pairs routed again  1, 0                   0
35c    35a's nets with a double-spacing rule        530 (stopped)          not run
=====  ===========================================  =====================  ==================

Trial 35a, the method of run 33, ended with no router marker in two
attempts (4 minutes 41 seconds). The routing check found two markers, both
beside the egress buffers, where a new M3 wire passed the corner of a frozen
one::

    Corner Spacing/M3: m_axis_tdata[37] and net5257 at 662.751 133.049 um
    Corner Spacing/M3: m_axis_tdata[41] and net545 at 662.679 135.299 um

``net5257`` is a scan hold buffer's net and ``net545`` the input of another
egress buffer. Trial 35b routed the two egress nets again and the two frozen
nets from scratch, everything else frozen, which ended with no marker in 2
minutes, and the routing check then passed (5 of 5 items). Trial 35c gave the
egress nets a non-default rule of twice the spacing, to keep their wires clear
of every frozen corner, but the router could not meet it at the buffers' pins
(530 markers after the first pass, whose 4 minutes compare with seconds for
35a) and was stopped in the second pass, 9 minutes in.

The flow keeps 35b: the route of 35a, then the pairs that the routing check
named, which ``eco/cluster_eco_markers.txt`` lists. The database that ``make``
built is the same as trial 35b's, wire for wire (``eco/check_eco_pins.tcl``
against it). The pairs belong to this base. On a new base database the file
must be emptied, and filled again from the routing check of the first route
if that finds markers.

4 Results
=========

Sign-off (``signoff run signoff/cluster_eco.toml -j 4``) read the ECO's own
database and GDS, with the base's routed netlist as the reference of the
equivalence check, scan included (``[[inserted]]`` at the synthesis stage).
Its checks came out as follows.

=============================  ==========================================================
Check                          Result on run 35
=============================  ==========================================================
equiv                          pass: 157 outputs (the 80 scan outputs among them), 3,112
                               registers and 1,080 macro inputs equal to run 34's netlist
frozen                         pass, 6 of 6 with no change: netlist, logic, clock tree,
                               placement, outline and ports; 69 nets rerouted
routing                        pass, 5 of 5, no marker
drc                            pass, no violation (322 of 1,608 windows; 293,942 markers
                               in the 18 rules that stock blocks break, 293,940 in run 34)
goals                          pass: ``eco_cells`` 0 (at most 324), die area, stream rates
lvs, grid, placement, macros   pass
gatesim, rtl, bench, mutants   pass (24 of 24 gate-level runs)
slack                          fail, 28 of 30: hold -11.1 ps at FF on 28 endpoints, func
                               and shift, as in run 34
electrical                     fail, 7 of 13: 38 pins over 320 ps at SS, worst 469 ps at
                               ``wire3289/A``, as in run 34
record                         error: ``runs/signoff.csv`` has no row for ``cluster_eco``
lock                           not applicable: no locked files beside this working tree
antenna, faults, rebuilt       not applicable: no antenna rules in the kit, none listed
verdict                        SIGNOFF FAIL, 27 checks pass, 168 minutes at 4 jobs
=============================  ==========================================================

The two failed timing checks hold exactly the base's misses, with the same endpoints and
pins. The ECO added none. The least setup slack at SS fell from +38.2 to
+34.5 ps, on the scan output path from ``u_ingress/fifo[73]`` to
``scan_out[37]`` (``scan_out[36]``: +43.7 to +38.5 ps). The ECO changed no
cell or wire of those paths, and the cause was not traced.

The table gives the worst stream pin paths at SS (sign-off's parasitics of
each database, ``make eco-pin-paths``), at both budgets.

=========================  ====================  ==========  ==========  ==========  ==========
Path                       Worst port            Run 34,     Run 34,     Run 35,     Run 35,
                                                 base, ps    ECO, ps     base, ps    ECO, ps
=========================  ====================  ==========  ==========  ==========  ==========
Ingress input              ``s_axis_tdata[2]``   189.6       71.6        189.7       71.7
Ingress ready output       ``s_axis_tready``     367.0       249.0       366.9       248.9
Egress output              ``m_axis_tvalid``     458.0       340.0       441.5       323.5
Egress ready input         ``m_axis_tready``     281.0       163.0       254.4       136.4
=========================  ====================  ==========  ==========  ==========  ==========

The budget moves every path by exactly its 118 ps, and the pin move costs the
egress output 16.5 ps and the ready input 26.6 ps more, for the wire to the new
pin. The 67 egress nets now hold 2,879.8 um of wire (48.0 um the longest),
against 360.6 um (8.6 um) in run 34.

The project's scripts (``make eco-checks``) gave the figures below. The flat
checks read sign-off's parasitics of both levels, and the flat timing of the
ECO revision runs both modes at the ECO budgets.

==============================  =================================================  ======
Script                          Figure on run 35                                   Result
==============================  =================================================  ======
Flat timing, func, SS           setup +8.7 ps, hold +24.7 ps                       pass
Flat timing, func, FF           setup +225.6 ps, hold -11.1 ps (tns -261.0 ps)     fail
Flat timing, shift, SS          setup +1,137.9 ps, hold +24.7 ps                   pass
Flat timing, shift, FF          setup +1,157.7 ps, hold -11.1 ps (tns -261.0 ps)   fail
Flat skew, SS                   clk 84.5 ps, ring_clk 85.8 ps                      pass
Flat skew, FF                   clk 76.2 ps, ring_clk 85.0 ps                      pass
Channels                        widest 11.656 um of 12 um                          pass
SLVT share                      top 1.0%, flat 3.7%, tile 3.8%                     pass
Scan shift                      80 chains, 41,820 flops, no failure                pass
Four-state reset                8 and 68 control outputs, none unknown             pass
Egress pins                     north third, order, layer, pitch, other wires      pass
==============================  =================================================  ======

The flat hold at FF is run 34's, on the same register pairs. The four-state
check runs on the RTL, which the ECO leaves as it is. The egress pin check
(``eco/check_eco_pins.tcl``) also compares every wire of the ECO's database
with the base's: only the 69 nets that the route took differ. Its damaged case
(``make eco-check-pins-bad``) fails on the pin moved back, the order and the
removed wire, as it must.


5 Open items
============

The ECO revision carries the base's two open items unchanged: hold at FF
(-11.1 ps on 28 endpoints inside the top, ``u_barrier/bar_arrived`` to
``u_regs/acc_rdata``) and slew (38 pins over 320 ps at SS), in sign-off's slack
and electrical checks and in the flat timing at FF in both modes. Both are
the subject of the cluster's closure rerun, and the ECO is to be run again on
its database.

Under its own name the configuration ``cluster_eco`` matches none of the
base's pending rows, which are keyed to ``cluster``, so these misses make its
verdict FAIL where the base's is OPEN. The record check failed because
``runs/signoff.csv`` holds no figures of ``cluster_eco`` yet. A full run with
``--record`` takes about three hours at 4 jobs (DRC alone 10,031 s) and was
not run, so its figures stand only in this run's ``report.json``
(setup +34.5 ps, hold -11.1 ps, wire length 211,780 um, ``eco_cells`` 0).

The lock check was not applicable in this run, since the working tree it ran
in has no locked files beside it. The ``eco_cells`` goal reads the top's
16,213 routed cells of run 34. A base with another count needs its bound
changed, as the edit step prints it.

The pin-path repair (a stronger buffer at the pin) was not needed here. A
trial with a margin of 100 ps took the first hold buffer of
``s_axis_tdata[2]`` from ``BUFx2`` to ``BUFx12f`` in six steps and moved the
path by -8.7 to +4.5 ps, since that path is a chain of nine buffers, eight
of them for hold, and the step then stopped as it must. A base whose ingress paths miss the ECO
budget will need the hold chain itself reworked, which the script does not do.

