26 Cluster route, final views and sign-off
==========================================

Run 25's database was routed on M2 to M7 at 4 threads (``flow/scripts/cluster_route.tcl``),
filled with every threshold flavour's filler, streamed with the routed tile's GDS, and put
through ``signoff run signoff/cluster.toml`` and the project's cluster checks, with the tile's
final views, netlist and sign-off parasitics of run 12.

Routing
-------

Global routing left no overflow (7.5% of the resources used, M7 0.25%). Detailed routing took
2 h 49 min and ended clean::

    iteration 0   5,103 markers
    iteration 1     633 markers
    iteration 2     469 markers
    iteration 3       3 markers
    iteration 6       0 markers

The final top has 15,501 cells (2,380.6 um2), without the tiles and fill.

Results
-------

The table gives the sign-off and flat figures.

==============================  ===================================================
Figure                          Result
==============================  ===================================================
Sign-off verdict                FAIL, 22 checks pass (DRC, LVS)
Setup, func, SS (sign-off)      -59.3 ps, only scan inputs into tiles (8 endpoints)
Hold, func, FF (sign-off)       -37.2 ps (275 endpoints, mostly scan inputs)
Setup, shift                    -2.91 ns on scan_en into the tiles (175 endpoints)
Flat setup, SS                  -129.8 ps, inside the tiles
Flat hold, SS and FF            -4.3 ps and -44.6 ps
Clock slew, TT                  476 ps at worst, 160 of 3,112 pins over 60 ps
Static IR drop                  2.48% on VDD, 10.4% on VSS
Flat skew, SS                   255.9 ps on clk, 139.6 ps on ring_clk
Flat skew, FF                   153.4 ps on clk, 137.5 ps on ring_clk
SLVT share, flat                2.9% of 313,709 cells
Widest channel                  11.792 um
Scan shift simulation           80 chains, 41,820 flops, pass
Reset four-state simulation     0 unknown control outputs at both levels
==============================  ===================================================

Diagnosis
---------

The worst clock slews sit on ``ring_clk`` leaves in the reset block, which the tree step's
move of late registers left driving long wires. The hold misses follow from the top being
balanced against global-route tile views. The gate-level runs on the synthesized top stop on
the tile router's one-hot assertion, because the top's four-stage reset pipeline reaches the
tiles a few cycles after a random power-up state starts them. The scan enable's shift paths
into the tiles were not examined in this session. Each miss stands in ``signoff/pending``.

The run also failed ``crossings``, whose entries were written from its draft and pass in a run
of that check alone, and ``levels``, because the buffer manager's declarations were moved after
the tile's sign-off run. DRC took 93 minutes of the 2 h 40 min run.
