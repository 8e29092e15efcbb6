.. ============================================================================
.. 39-cluster-eco-revision.rst : ECO revision of the cluster on run 38's top
.. ============================================================================

=====================================================
Run 39: the ECO revision of the cluster on run 38
=====================================================

1 What was run
==============

The ECO script (``make eco-gds``, ``eco/eco.mk``) of commit ``01a7d85`` on
run 38's routed top, with the corner-spacing pair of run 37 kept in
``eco/cluster_eco_markers.txt`` and the 2% goal counted on run 38's 18,018
routed cells (at most 360). Its router loop is now
``flow/scripts/route_attempts.tcl``, the same code that the base's fix stage
uses. ``signoff run signoff/cluster_eco.toml --record`` judged the result in
full, and the project's scripts ran on it (``make eco-check-pins
eco-check-vt-share eco-check-channels eco-pin-paths eco-check-skew
eco-check-flat-timing eco-scan-sim``).

2 Edits and routing
===================

The 67 ``m_axis_*`` pins moved north by 38.736 um on M4, in their order and
at their pitch, from 116.160 .. 154.200 um to 154.896 .. 192.936 um of the
east edge. No cell was added, resized or moved::

    eco: 18018 cells of the top, so at most 360 added or moved
    eco: 67 egress pins moved north by 38.736 um on M4, from 154.896 to 192.936 um

The pin paths on placement estimates at the ECO budgets left every path over
the 25 ps margin (``s_axis_tdata[5]`` 56.8 ps the least), so no buffer was
resized. The 67 nets routed among frozen ones in two attempts without router
markers, and the pair of run 37 (``m_axis_tdata[32]`` and ``net573``) was
routed once more, clean in the router's check.

3 Pin paths
===========

The pin paths at SS on sign-off's parasitics (``make eco-pin-paths``):

============================  ================  ================  ================  ================
Path, worst port              Base, 529/470 ps  Base, 647/588 ps  ECO, 529/470 ps   ECO, 647/588 ps
============================  ================  ================  ================  ================
``s_axis_tdata[5]`` input     196.6             78.6              196.6             78.6
``s_axis_tready`` output      402.4             284.4             402.4             284.4
``m_axis_tvalid`` output      438.6             320.6             425.5             307.5
``m_axis_tready`` input       246.6             128.6             223.4             105.4
============================  ================  ================  ================  ================

The moved egress nets hold 2,885.9 um of wire (48.4 um the longest), against
362.7 um (9.3 um the longest) in the base.

4 Project scripts
=================

=================================  ==========================================================
Script                             Result on run 39
=================================  ==========================================================
Flat timing, functional, SS        setup -31.6 ps on ``scan_in[35]`` (the base's miss), hold +24.7 ps
Flat timing, functional, FF        setup +195.4 ps, hold +4.3 ps, pass
Flat timing, shift, SS             setup +1,137.9 ps, hold +24.7 ps, pass
Flat timing, shift, FF             setup +1,157.2 ps, hold +4.3 ps, pass
Flat skew, SS and FF               84.5 / 83.4 ps and 68.2 / 76.8 ps, pass
SLVT share, channels, pin check    pass (67 pins in the north third, on M4, in order and pitch)
Scan shift                         80 chains, 41,820 flops, pass
Reset check                        the base's (the ECO changes no RTL)
=================================  ==========================================================

5 Sign-off
==========

``signoff run signoff/cluster_eco.toml --record`` (7 threads, 93 minutes)::

    OPEN  routing      4 of 6 items passed, 1333 s
    FAIL  drc          3 of 5 items passed, 5462 s
            fail rule/M2.S.6: 5 of 'Min. corner-to-corner spacing between two M2 : 20nm'
            fail rule/M3.S.6: 17 of 'Min. corner-to-corner spacing between two M3 : 20nm'
    SIGNOFF FAIL cluster_eco (not signed off): 28 passed; failed: drc; open: routing

The DRC row of ``signoff/pending`` was written after the run had read the
list, so DRC counts as failed, not open. Routing is open: the base's 25 corner-spacing markers, which the ECO's route leaves
as they are, and one of its own on M3 (``m_axis_tdata[22]`` beside
``u_egress/net2552`` at 660.519, 130.776 um). That pair goes into
``eco/cluster_eco_markers.txt`` for the next route of the ECO; it was not
added here, so that the committed script rebuilds this run.

Slack at the ECO budgets: setup +34.2 ps at SS, hold +10.8 ps at FF in the
functional mode; equivalence with run 38's netlist, frozen (netlist, logic,
tree, placement, outline, ports), electrical, clocks, LVS, IR, the gate-level
runs, mutants and the goals (``eco_cells`` 0 of 360) pass. The kit's deck
finds the same 22 places: the base's 21 and the one beside
``m_axis_tdata[22]``.
