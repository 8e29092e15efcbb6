29 Cluster tree, route and sign-off on the tile of run 13
========================================================

The cluster was taken from its placed database (run 28) through scan, the tree, routing, fill
and GDS with the flow of commit ``affc7e0``, against the final views of run 13's tile, and then
put through ``signoff run signoff/cluster.toml --record`` and ``make cluster-checks``.

Tree
----

Run 28 left 63 register clock pins over 60 ps of slew at the typical corner on placement
parasitics. The tree builder had stood some leaf buffers 45 to 80 um from their registers, in
the channel beside them, and each trunk leaf drove the clock pins of two tiles 57 um up and
down the channel. Registers and clock gates more than 25 um from their leaf buffer now get a
BUFx8 beside them, fed from the leaf buffer's input net, and every tile clock pin gets a BUFx12
in the channel beside it. The tile's timing view gives its input pins no slew limit, so
``repair_design`` never saw ``u_tile_0_3/scan_en`` at 400 ps; a design-wide limit of 320 ps
now covers those pins in the scan, tree and route steps::

    cluster_cts: 219 clock pins far from their leaf buffer, behind 57 buffers of their own
    cluster_balance: clk       slow  top  681.9 ..  765.2 (mean  708.3)  tiles  691.4 ..  760.2 (mean  725.8)  skew   83.2 ps
    cluster_balance: ring_clk  slow  top  546.5 ..  663.6 (mean  588.8)  tiles  590.0 ..  616.3 (mean  603.0)  skew  117.2 ps

With placement parasitics no clock pin is over 60 ps at the typical corner. The near buffers,
however, put their registers 60 to 80 ps after the others, because the leaf buffer's input net
is itself driven from far away, and the gated ring master registers stay about 100 ps after
the ungated ones. That is the cause of the ``ring_clk`` estimate of 117.2 ps (90.5 ps in run
28).

Routing
-------

Global routing left no overflow (7.70% of the resources, M7 0.28%). The repair on global routes
buffered 62 nets for slew and found 275 hold endpoints, and the tile-boundary padding took the
160 scan endpoints from 11.1 to 40.1 ps of hold with 48 delay buffers. Detailed routing took
1 h 35 min at 10 threads and ended clean::

    iteration 0   5,250 markers
    iteration 1     617 markers
    iteration 2     422 markers
    iteration 3       7 markers
    iteration 4       0 markers

The final top has 16,213 cells (2,489.5 um2), without the tiles and fill. Its own report on
the flow's parasitics reads -35.1 ps of setup at SS and -39.8 ps of hold at FF in the
functional mode.

Results
-------

The table gives the sign-off and flat figures against run 26.

==============================  ======================  ======================================
Figure                          Run 26                  Run 29
==============================  ======================  ======================================
Sign-off verdict                FAIL, 22 checks pass    FAIL, 23 checks pass
Setup, func, SS (sign-off)      -59.3 ps, 8 endpoints   -39.1 ps, 2 of 6,996 (scan inputs)
Hold, func, FF (sign-off)       -37.2 ps, 275           -39.8 ps, 71 of 6,941
Shift setup on ``scan_en``      -2.91 ns                met
Slew over 320 ps at SS          107 pins, 486 ps        45 pins, 479 ps (repair buffers)
IR drop, VDD and VSS            2.48%, 10.4%            within 1.5% (``ir`` passes)
Flat setup and hold, SS         -129.8 ps, -4.3 ps      -90.6 ps, +2.4 ps
Flat setup and hold, FF         met, -44.6 ps           +221.6 ps, -39.8 ps
Flat skew, clk, SS and FF       255.9 ps, 153.4 ps      151.2 ps, 105.2 ps
Flat skew, ring_clk, SS and FF  139.6 ps, 137.5 ps      168.0 ps, 135.5 ps
SLVT share, flat                2.9%                    3.7%
Channels                        11.656 um               11.656 um
Reset X check                   pass                    pass (68 and 8 control outputs)
==============================  ======================  ======================================

The flat setup misses are the scan inputs into the tiles' chains in the functional mode
(``scan_in[35]`` to ``u_tile_0_3``, captured by a tile register clocked 112 ps before the
top's mean). The flat hold misses at FF sit inside the top, on registers behind the near
buffers (``u_regs/acc_rdata``) and behind the ring master's clock gates
(``u_ring_master/ring_rsp_data``), which the routed clocks put 120 ps after their launch.

The flat skew is far above the tree step's estimate. On routed parasitics the top's
registers arrive earlier than estimated (mean 677.7 ps at SS against 708.3) and the tiles'
later (750.9 against 725.8), so the root delay buffers that balanced the estimate leave 73 ps
between the means. The top's own spread exceeds the limit on both clocks (``clk`` 639.5 to
765.1 ps, ``ring_clk`` 512.7 to 680.7 ps), so balancing the roots again on routed parasitics
cannot close the skew by itself. The late ends are the near buffers and the gated ring master
registers named above.

Gate-level simulation
---------------------

The router's assertions now wait for a reset, and the runs got further than in run 26. All 24
items still failed, in two ways. First, the bench's stream sink counted ``m_axis_tvalid`` at
its power-up value while ``rst_n`` was low, before the reset reached the egress register. The
sink now ignores the egress while ``rst_n`` is low, which the bench's reset monitor already
bounds to eight cycles. Second, the router's assertions were armed by a single low cycle of
the tile's reset leaf at power-up, four cycles before the real reset arrived (seed 2 on the
synthesized top, seed 3 on the final one, and seed 10 on RTL from a random state). They now
start after five reset cycles in a row, and they still drive nothing that synthesis keeps.

With both fixes, ``signoff run --only lock,design,bench,gatesim`` passes the bench on RTL and
all 72 gate-level runs from the three random states, on both netlists. The 24 runs from all
ones failed::

    ERROR 398.300 ns: ring response 000000080040ff does not answer request 00000001080080

A monitor on the ring ports showed the cause. The bench held both resets for four ring cycles
and 1.3 ns, while the assertion takes four cycles to reach the logic. The pin was therefore
released one edge before the ring master's registers were first reset, and at that edge the
host sampled ``ring_rsp_valid`` and ``ring_rsp_data`` (0xff) at their power-up values::

    MON 38.3 rst 0 rsp_v 1 rsp_d 60
    MON 48.3 rst 1 rsp_v 1 rsp_d ff
    MON 58.3 rst 1 rsp_v 0 rsp_d 00

With synchronous resets no logic can hide the power-up state before the reset arrives, so the
specification (section 2.2) now requires the first reset after power-up to last at least six
cycles, and each bench run, which starts from power-up, holds it for six ring cycles. All 24
items then pass (96 runs), and the pending row is removed.

Sign-off
--------

``signoff run --record`` gave SIGNOFF FAIL with 23 checks passing, DRC (80 min) and LVS among
them. Two checks failed only because their pending rows had become obsolete: the IR drop
(cluster:ir) and the clock slew (cluster:clocks:slew) now pass, and both rows are removed;
``signoff run --only ir,clocks,levels`` on the same layout then passed both. ``levels`` stays
open because the tile's own sign-off is OPEN. The gate-level runs of this sign-off used the
bench before the fixes above and failed. The slack and slew misses stand in ``signoff/pending`` with the figures above. ``make cluster-checks`` passed the
channel, SLVT share, reset X and scan shift checks (80 chains, 41,820 flops) and failed flat
timing and flat skew.

Not done
--------

The routed-database stage (balance against routed parasitics, hold and slew repair) was not
run, so the skew, hold and slew misses above are those of the tree step's balance and the
global-route repair. A trial of the tree step outside the chain moved the 12 clock gates that
stood far from their leaf buffer to that buffer's input net, instead of behind a near buffer,
and gave estimates of 79.0 ps on ``clk`` and 101.6 ps on ``ring_clk``; hanging the small gated
trees directly on their gates made both worse (111.4 and 111.1 ps), and sink clustering within
25 um still left 208 registers far from their leaf buffer (86.0 and 94.7 ps). None is in the
flow.
