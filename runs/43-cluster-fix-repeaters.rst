.. ============================================================================
.. 43-cluster-fix-repeaters.rst : repeaters and tile-output buffers in the fix stage
.. ============================================================================

=========================================================================
Run 43: repeaters on long one-load nets and buffers at slow tile outputs
=========================================================================

1 Cause
=======

Run 40 passed the cluster's sign-off, but the project's flat timing at SS
missed setup by 31.6 ps on ``scan_in[35]``. Flat timing now also holds every
pin to its slew limit (``scripts/flat_timing.tcl`` counts pins over the
limit with ``sta::max_slew_violation_count`` and fails with ``FAIL slew``).
On run 40's sign-off parasitics it fails both ways:

* setup -31.6 ps at SS;
* 5 pins over 320 ps at SS: ``u_tile_0_3/hold6138/A`` 720.7 ps,
  ``wire8198/A`` 364.0 ps, ``u_ring_master/u_node/ring_out_data[7]/SI``
  348.6 ps, ``wire8207/A`` 337.6 ps and
  ``u_ring_master/u_node/position[0]/SI`` 332.3 ps.

Sign-off times the tiles through their timing views. A view gives the slew
at a tile's output pin well (272 ps against 294 ps flat) but not its growth
along the top's wire beyond it (274 ps against 364 ps flat). The tile's
``scan_out[9]`` is driven by ``scan_out_buffer_9``, a BUFx2, into about
33 fF. The worst pin sits behind ``net2731``, the last span of the
``scan_in[35]`` chain (245 um on M2 and M3), which reaches the tile pin with
702 ps of slew.

The same check on a constraint file with a slew limit of 20 ps
(``tests/cases/flat_timing_slew_limit.sdc``, the second part of
``make check-flat-timing-bad``) fails with ``FAIL slew`` on 901,098 pins: the
check fails on a bad input.

2 Change
========

``flow/scripts/cluster_fix.tcl`` (commit ``fae9c66``) adds two classes:

* a repeater (``FIX_REPEAT_CELL``, BUFx12f SLVT by default) on each net with
  one load whose slew at FF is over the limit less the margin, placed at
  equal fractions along the routed wire (read with ``dbWireDecoder``, the
  path found by shortest distance);
* a buffer beside each tile output pin whose slew in the tile's view at FF
  is over ``FIX_TILE_OUT_SLEW`` (85 ps).

3 Result (probe 43)
===================

The fix stage of ``fae9c66`` on run 40's inputs, in a scratch folder: run
40's edits (two egress splits, the same hold buffers), a repeater at 419.5,
119.6 um on ``net2731`` (693 ps at FF, 249.9 um routed, in two pieces), and
9 tile-output buffers (``scan_out[9]`` of all eight tiles, 93 to 116 ps in
the view at FF, and ``u_tile_0_1/scan_out[4]`` at 89 ps); 45 cells added and
77 nets routed. Route attempts: 1 marker after the first, none after the
second (taken); check rounds 25, then 2, then none.

=================================  ==========================  ==========================
Figure                             Run 40                      Probe 43
=================================  ==========================  ==========================
Top cells                          18,018                      18,028
Flow setup / hold, SS              +38.0 / +10.8 ps            +20.9 / +20.8 ps
Flow setup / hold, FF                                          +328.0 / +0.8 ps
Flat setup / hold, SS              -31.6 / +24.7 ps            +8.6 / +24.7 ps
Flat setup / hold, FF              +195.4 / +4.3 ps            +328.1 / +4.3 ps
Flat pins over slew, SS and FF     5 at SS                     0 and 0
=================================  ==========================  ==========================

The probe's flat figures use the flow's parasitics, not sign-off's; its
flat skew was not run and it was not signed off.

4 What failed or went unchecked
===============================

* Probe 43 is not signed off and its flat skew was not measured.
* Its flow hold at FF (+0.8 ps) is within a picosecond of the limit.
