.. ============================================================================
.. 41-cluster-eco-revision.rst : ECO revision of the cluster on run 40's top
.. ============================================================================

=================================================
Run 41: the ECO revision of the cluster on run 40
=================================================

1 What was run
==============

The ECO script (``make eco-gds``, ``eco/eco.mk``) of commit ``9377028`` on
run 40's routed top, with the 2% goal counted on its 18,018 routed cells (at
most 360). Its router loop (``flow/scripts/route_attempts.tcl``) now ends in
rounds of the router's own check (run 40), so the pair that run 39's
sign-off named was not added to ``eco/cluster_eco_markers.txt``; the file
keeps run 37's pair. ``signoff run signoff/cluster_eco.toml --record`` judged
the result in full, and the project's scripts ran on it (``make eco-checks
eco-pin-paths``).

2 Edits and routing
===================

As in run 39, the 67 ``m_axis_*`` pins moved north by 38.736 um on M4, in
their order and at their pitch, to 154.896 .. 192.936 um of the east edge,
and no cell was added, resized or moved. The route::

    attempt  nets   markers  reopened result
    1        67     0        0        again
    2        67     0        0        taken
    pairs    2      0        -        taken
    check1   2      1        -        0 boxes; the route ends with 0 markers
    check2   -      0        -        clean

The first check found the one marker of run 39's sign-off that the ECO made
itself, at the same place (``m_axis_tdata[22]`` beside ``u_egress/net2552``
on M3 at 660.510, 130.775 um); the round routed that pair again and the
second check was clean. The pin check (``make eco-check-pins``) finds 69
nets routed by the ECO and no other net's wires changed.

3 Pin paths
===========

The pin paths at SS on sign-off's parasitics (``make eco-pin-paths``), in ps
of slack:

============================  ================  ================  ================  ================
Path, worst port              Base, 529/470 ps  Base, 647/588 ps  ECO, 529/470 ps   ECO, 647/588 ps
============================  ================  ================  ================  ================
``s_axis_tdata[5]`` input     195.6             77.6              196.6             78.6
``s_axis_tready`` output      403.5             285.5             402.4             284.4
``m_axis_tvalid`` output      439.6             321.6             425.5             307.5
``m_axis_tready`` input       245.6             127.6             223.4             105.4
============================  ================  ================  ================  ================

The base's column is run 40 on the parasitics of its own sign-off run. The
moved egress nets hold 2,885.9 um of wire (48.4 um the longest), against
362.7 um (9.3 um the longest) in the base.

4 Project scripts
=================

=================================  ==========================================================
Script                             Result on run 41
=================================  ==========================================================
Flat timing, functional, SS        setup -31.6 ps on ``scan_in[35]`` (the base's miss), hold +24.7 ps
Flat timing, functional, FF        setup +195.4 ps, hold +4.3 ps, pass
Flat timing, shift, SS             setup +1,137.9 ps, hold +24.7 ps, pass
Flat timing, shift, FF             setup +1,157.2 ps, hold +4.3 ps, pass
Flat skew, SS and FF               84.5 / 83.4 ps and 68.2 / 76.8 ps, pass
SLVT share, channels, pin check    pass (67 pins in the north third, on M4, in order and pitch)
Scan shift                         80 chains, 41,820 flops, pass
Reset check                        pass (the base's RTL; the ECO changes none)
=================================  ==========================================================

5 Sign-off
==========

``signoff run signoff/cluster_eco.toml --record`` (7 threads, 96 minutes)::

    PASS  frozen       6 of 6 items passed, 381 s
    PASS  slack        30 of 30 items passed, 490 s
    PASS  routing      5 of 5 items passed, 1241 s
    PASS  lvs          7 of 7 items passed, 1555 s
    PASS  drc          3 of 3 items passed, 5772 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS cluster_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Slack at the ECO budgets: setup +34.2 ps at SS, hold +10.8 ps at FF;
equivalence with run 40's netlist; frozen (netlist, logic, clock tree,
placement, outline and ports: 0 changes each); ``eco_cells`` 0 of 360; IR
drop 0.98% on VDD and 1.11% on VSS; the kit's deck on the same 322 windows
as the base's runs, clean. A first run, started before the tile's GDS had
been put back (run 40, section 6), was stopped unfinished and its
parasitics served the project's scripts above; the run above is the second,
on the same databases.

6 What failed or went unchecked
===============================

* Flat setup at SS misses by 31.6 ps on ``scan_in[35]`` in the functional
  mode, the base's miss (``cluster_eco_flat_timing`` in ``signoff/pending``).
* ``signoff run --release`` was not run.
