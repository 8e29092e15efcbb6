.. ============================================================================
.. 37-cluster-eco-revision.rst : ECO revision of the cluster on run 36's top
.. ============================================================================

=====================================================
Run 37: the ECO revision of the cluster on run 36
=====================================================

1 What was run
==============

The ECO script of run 35 (``make eco-gds``, ``eco/eco.mk``) was run on run
36's routed top with the marker list emptied, as its record prescribes for a
new base, and with the 2% goal counted on run 36's 17,983 routed cells (at
most 359). ``signoff run signoff/cluster_eco.toml --only
routing,frozen,equiv,slack,electrical,clocks,levels,goals`` judged each
result; DRC, LVS, the gate-level runs and the other checks of a full run were
not run on this revision (run 35 ran them all on run 34's base).

2 Edits and routing
===================

The 67 ``m_axis_*`` pins moved north by 38.736 um on M4, in their order and
at their pitch, from 116.160 .. 154.200 um to 154.896 .. 192.936 um of the
east edge. No cell was added, resized or moved::

    eco: 17983 cells of the top, so at most 359 added or moved
    eco: 67 egress pins moved north by 38.736 um on M4, from 154.896 to 192.936 um

The pin paths on placement estimates at the ECO budgets:

=============  =====================  ===============
Path           Worst port             Slack, ps
=============  =====================  ===============
ingress_in     ``s_axis_tdata[5]``    56.8
ingress_out    ``s_axis_tready``      281.4
egress_out     ``m_axis_tdata[31]``   283.7
egress_in      ``m_axis_tready``      102.6
=============  =====================  ===============

The first route of the 67 nets among frozen ones ended without router
markers, but sign-off's routing check found one corner-spacing marker on M4
(``m_axis_tdata[32]`` and ``net573`` at 661.471, 135.588 um). The pair went
into ``eco/cluster_eco_markers.txt`` and was routed once more.

3 Result
========

The second route ended clean, and sign-off's routing check passed on it. The
partial sign-off gives::

    PASS  equiv        6 of 6 items passed, 79 s
    PASS  frozen       6 of 6 items passed, 190 s
    OPEN  electrical   7 of 13 items passed, 300 s
    OPEN  slack        28 of 30 items passed, 300 s
    PASS  clocks       16 of 16 items passed, 464 s
    PASS  routing      5 of 5 items passed, 683 s
    PASS  levels       1 of 1 items passed, 1 s
    figures: setup_slack_ns=0.035189 hold_slack_ns=-0.015797 eco_cells=0

The equivalence proves the ECO netlist equal to run 36's routed netlist, and
the frozen check finds netlist, logic, tree, placement, outline and ports
unchanged. Slack and electrical are open on the base's own misses (hold at
the scan inputs of column 0's tiles, slew on ``u_egress/net2281``), which
the ECO does not touch; its setup is +35.2 ps at SS (base +36.9 ps). The
goals check could not judge the bench and die-area goals, whose figures come
from checks that the partial run left out; ``eco_cells`` is 0 against 359.

The pin paths at SS on the sign-off parasitics (``make eco-pin-paths``):

============================  ================  ================  ================  ================
Path, worst port              Base, 529/470 ps  Base, 647/588 ps  ECO, 529/470 ps   ECO, 647/588 ps
============================  ================  ================  ================  ================
``s_axis_tdata[5]`` input     196.8             78.8              196.5             78.5
``s_axis_tready`` output      402.3             284.3             402.5             284.5
``m_axis_tvalid`` output      438.4             320.4             425.6             307.6
``m_axis_tready`` input       246.6             128.6             218.5             100.5
============================  ================  ================  ================  ================

The moved egress nets hold 2,884.0 um of wire (48.2 um the longest), against
362.7 um (9.3 um the longest) in the base.

4 What went unchecked
=====================

DRC, LVS, the gate-level runs, power, IR drop and the bench were not run on
this revision; run 35 ran the full sign-off of the same script on run 34's
base, where the only failures were the base's own misses and the missing
record row.

Of the project's scripts, ``make eco-check-skew eco-check-flat-timing
eco-check-pins eco-check-vt-share eco-scan-sim`` were run on this revision.
Skew passes (84.5 and 83.4 ps at SS, 76.8 ps on ``ring_clk`` at FF), the
SLVT share passes (0.5% of the top, 3.7% flat), all 80 chains shift, and the
pin check passes (67 pins in the north third, on M4, in the base's order and
pitch, no other pin changed). Flat timing in the functional mode gives the
base's figures, setup -31.9 ps at SS and hold -12.5 ps at FF, so it fails as
the base does. Its shift-mode half had not ended when the session's
figures were taken and is not reported. The channel and reset checks were
not run on this revision; the ECO changes neither the placement of the tiles
nor the RTL.
