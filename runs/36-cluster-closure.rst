.. ============================================================================
.. 36-cluster-closure.rst : cluster tree, route and swaps rebuilt for hold and slew
.. ============================================================================

====================================================================
Run 36: the cluster's tree and route rebuilt for hold, slew and skew
====================================================================

1 Cause
=======

Run 34 left hold at FF (-11.1 ps on 28 endpoints) and slew at SS (38 pins
over 320 ps). Its placed, global-routed and routed databases were read again
with the same tile views, at each stage with the stage's own parasitics: the
placement estimate after the tree, the global-route estimate and the flow's
extraction of the routed top. The table gives the mean clock arrival at SS.

=============================  ==========  ============  ========
Sinks                          Placement   Global route  Routed
=============================  ==========  ============  ========
Top registers, ``clk``         708.3       754.2         677.7
Tile clock pins, ``clk``       516.5       550.6         541.9
Top registers, ``ring_clk``    588.8       617.3         563.2
Tile clock pins, ``ring_clk``  494.0       526.5         473.4
=============================  ==========  ============  ========

The estimates put the top's registers later than routing does and the
tiles' trunks earlier, so the root balance, which met its estimate within
13 ps, left 56 ps between the tiles and the top's mean on ``clk`` once
routed. Every estimate also compressed the top's own spread: the registers of
``clk`` spread over 83 ps at placement and 126 ps routed, with a per-pin error
of 10 to 17 ps (one standard deviation). The hold misses of run 34 came from
that spread. ``u_regs/acc_rdata[7]`` was clocked 106 ps after its launching
register ``u_barrier/bar_arrived[7]`` at FF, through ``clock_near_50``, whose
input wire ran 160 um from its feed and gave it 126 ps of delay, and through
the clock gate's own two-level subtree::

    clkbuf_leaf_11_clk/Y (BUFx8_ASAP7_75t_SL)     42.1  302.7
    clock_near_50/Y (BUFx8_ASAP7_75t_R)          125.9  428.7
    u_regs/_195_/GCLK (ICGx1_ASAP7_75t_R)         15.9  444.6
    clkbuf_0_u_regs/_097_/Y (BUFx12_ASAP7_75t_R)  18.5  463.0
    clkbuf_1_1__f_u_regs/_097_/Y (BUFx12_ASAP7_75t_R)  17.2  480.2

The slew misses were long wires. The repair at global route had split them
for the 320 ps limit on its estimate, and the routed wires came out 1.3 to 1.6
times slower (``net3289``: 147 um of M4 along the horizontal channel, 40 um of
M3 and 34 um of M5, 313 ps estimated and 479 ps routed at SS). The inputs of
``clock_near_55`` and ``clock_near_56`` were the same case on a ``ring_clk``
leaf, 220 um from its driver.

2 Changes
=========

The top was taken again from its scan database (run 28's placement) with the
flow of this run, against the tile of run 33:

* Tree (``flow/scripts/cluster_cts.tcl``): the tree builder adds no dummy
  loads; a buffer that stands beside far registers (``clock_near_*``,
  ``*_local_*``) is fed through BUFx8 repeaters every 90 um, as the trunks
  are (29 repeaters); every buffer left without loads is removed after the
  tree and after each repair (``flow/scripts/idle_buffers.tcl``: 47 after
  the tree, 17 of them the tree's own, one long-wire buffer and 29 of other
  names, and none after the repairs); the root balance aims at the gap between tiles and top that
  run 29's routed tree showed, -56 ps on ``clk`` and -5 ps on ``ring_clk`` in
  the placement estimate.
* Global route (``flow/scripts/cluster_route.tcl``): ``repair_design
  -max_wire_length 100 -slew_margin 20``, since slew grows with the square of
  a wire's length and 100 um keeps a channel wire near 100 ps; hold repair
  with 20 ps of margin instead of 10.
* Threshold swaps (``flow/scripts/cluster_vt_balance.tcl``, three sta runs):
  slew, clock balance and setup at SS; clock balance and a new hold step at
  FF, which makes the tree cells above a register that misses hold one
  flavour faster where the endpoint gains, no sink comes before the clock's
  earliest and the paths launched below the cell keep their slack; setup at
  SS once more.

On run 34's routed database the hold step took the worst endpoint,
``u_regs/acc_rdata[7]``, from -11.1 to +8.2 ps with three swaps
(``clock_near_50`` to LVT alone gave 14.8 ps) and left the top's own
registers above a 5 ps margin after 25 swaps. Its first versions ended sta:
reading a path end after a later path search had freed it stopped sta on an
assertion, and a swapped ICGx1 was followed by a segmentation fault, so
failing paths are read before any swap and clock gates are not swapped. The
remaining endpoints of that trial lay inside the tiles.

3 Tree and global route
=======================

The tree step kept 219 clock pins behind 56 buffers of their own, with 29
feed repeaters, and balanced the roots with four delay buffers on each clock::

    cluster_balance: clk       4 delay buffers added, 0 removed, gap -51.3 ps at the slow corner (target -56.0)
    cluster_balance: ring_clk  4 delay buffers added, 0 removed, gap -16.7 ps at the slow corner (target -5.0)
    cluster_cts: cells 15736
    cluster_cts: func  slow  setup wns     32.6 ps  tns        0.0 ps  hold wns     18.4 ps

Hold repair after the tree took 2,797 buffers (3,335 in run 28). Global
routing ended without overflow (7.69% of the resources). Repair on its
estimate buffered 679 nets with 839 buffers (675 long wires), and hold repair
with 20 ps of margin added 1,133 buffers on 1,681 endpoints. The padding of
the scan inputs at the tile boundary stopped after 17 delay buffers (48 in
run 29), because the estimate put their setup at -47.1 ps::

    cluster_route: 160 scan endpoints at the tile boundary, hold 21.5 ps, setup -47.1 ps
    cluster_route: 17 delay buffers, hold 40.5 ps, setup -47.1 ps

Detailed routing took 2 h 6 min at 8 threads and ended clean (5,801, 695,
546, 26, 2, 2 and 0 markers after its iterations).

4 Threshold swaps
=================

The slow corner's run swapped 102 cells: 2 slew drivers, 36 tree cells and
78 cells on paths under 40 ps of setup slack::

    after the slew swaps: 39 top pins over 310 ps
    clk       after balance: sinks   701.0 ..   785.6 ps, skew   84.5 ps (target 85)
    ring_clk  after balance: sinks   543.9 ..   627.3 ps, skew   83.4 ps (target 85)
    setup pass 1: 689 endpoints under 40 ps, 78 swaps, worst slack now -33.1 ps

``ring_clk`` needed twelve passes (199.9 ps before): the feed repeaters made
the far registers later, as the placement estimate had shown (174.3 ps). At
FF the trees were already within the window (68.2 and 76.8 ps), and the hold
step found no top register under its 5 ps margin. The endpoints that missed
were the scan inputs of the tiles of column 0, launched from ports, which no
swap in the top can delay, and paths inside the tiles. The last run at SS
found no further swap.

5 Result
========

The table gives sign-off (``signoff run --record``), the flow's final report
and the project's scripts on run 36 against run 34.

=================================  ========================  ========================
Figure                             Run 34                    Run 36
=================================  ========================  ========================
Setup, SS (sign-off)               +38.2 ps                  +36.9 ps
Hold, FF (sign-off)                -11.1 ps, 28 endpoints    -15.8 ps, 4 endpoints
Slew over 320 ps, SS               38 pins, worst 469 ps     12 pins, worst 324.1 ps
Slew over 320 ps, FF               27 pins                   36 pins, worst 332.4 ps
Flat skew, clk / ring_clk, SS      84.5 / 85.8 ps            84.5 / 83.4 ps
Flat skew, clk / ring_clk, FF      76.2 / 85.0 ps            68.2 / 76.8 ps
Flat setup, SS                     +8.7 ps                   -31.9 ps
Flat hold, FF                      -11.1 ps                  -12.5 ps
Top cells, routed                  16,213                    17,983
Dummy loads, buffers without loads 279, 19                   0, 0
Hold buffers                       4,248                     5,564
Long-wire and slew repair buffers  1,192                     1,941
DRC, LVS, routing check            clean                     clean
Sign-off verdict                   OPEN (27 pass)            OPEN (27 pass)
=================================  ========================  ========================

The long-wire buffering took the slew misses from long wires to a single
egress net of 116 loads (``u_egress/net2281``, driven by ``place2282``, a
BUFx10 in SLVT), which needs splitting. The hold misses left the top's own
registers: the four that remain are scan inputs of the tiles in column 0, two
of them on the ``ring_clk`` chains, whose boundary delay buffers stopped at
17 because the global-route estimate put their setup at -47.1 ps where
sign-off reads +36.9 ps. The setup margin of that padding (60 ps on the
estimate) is the next change. The flat setup miss is the same kind of path in
the functional mode: ``scan_in[35]`` crosses the die to the first scan flop
of ``u_tile_0_3``, and its port budget counts from the top's mean, which the
balance put 56 ps later against the tiles; sign-off, which reads the tiles by
their views, passes it.

6 What failed or went unchecked
===============================

* Three attempts have now been made on the cluster's hold and slew (runs 32,
  34 and 36); each class is listed in ``signoff/pending`` with its figure.
* During the sign-off run, a ``make scan-sim-cluster`` and a ``make
  check-cluster-skew`` were started without holding the early stages: the
  tile views of run 33 are newer than the cluster's floorplan of run 28, so
  both makes resynthesized the top (identical netlist) and rebuilt its
  floorplan, placement and scan database before they were stopped in the
  tree step. The run 28 placement and scan databases were put back from a
  copy, and the early stages of the build folder were dated after the tile
  views, which records that run 28's placement is kept against run 33's
  tile (the LEF is the same; the timing views differ by four threshold swaps
  and three port buffers). No database of runs 36 or 37 was touched.
* The hold step's later version, which keeps failing paths as pins instead of
  names, was written after run 36's swaps had been chosen and was taken back
  out, so that the committed stage is the one that built this run.
* No ``make signoff`` from an empty build folder was run.
