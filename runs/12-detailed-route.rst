12 Detailed route of run 09 and a failed ECO
============================================

Run 09's database was routed in detail on M2 to M6 at 8 threads, beside two other runs. The
routed database was then extracted and put through the ECO stage (``flow/scripts/eco.tcl``):
setup repair by sizing and threshold swaps, hold repair, and detailed routing of the touched
nets only.

Detailed route
--------------

The route took 90 minutes and ended clean. Each pass gave::

    iteration 0   12,475 markers   21 min
    iteration 1    1,782 markers   33 min
    iteration 2    1,240 markers   21 min
    iteration 3       28 markers   11 min
    iteration 4        0 markers    1 min

Timing on the extracted wires, with the slow and fast corners read from one SPEF, was better
than the global-route estimate:

===================  ===============  ===============
Figure               Run 09 (grt)     Routed
===================  ===============  ===============
Setup WNS (slow)     -80.0 ps         -48.6 ps
Setup TNS (slow)     -8,004.3 ps      -1,666.7 ps
Hold WNS (fast)      +10.0 ps         +4.4 ps
===================  ===============  ===============

ECO
---

The first try stopped in the setup repair, since rebuffering reads the global routes, which no
longer matched the detailed wires::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place3155/Y' ...

With rebuffering left out, sizing and pin swaps took the setup WNS from -48.6 to -8.3 ps (103
cells resized, 116 pin swaps) and broke hold at 117 endpoints, which 101 buffers repaired. The
96 nets whose pins had moved lost their wires, but the detailed route then reported 5,471 nets
with broken connectivity and crashed after 22 minutes::

    Error: checkConnectivity break, net n_in_flit[10]
    Segmentation fault

The ECO stage was taken out of the chain to the final database at both levels, and the tile's
final database was written from the clean route (setup -48.6 ps). The cause of the broken nets
was not found in this session.
