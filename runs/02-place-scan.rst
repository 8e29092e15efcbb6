02 Placement with scan and four MAC lanes
=========================================

This run placed the tile after the RTL went from eight MAC lanes to four. Synthesis gave 34,702
cells (7,301 um2 with the macros), only about 900 cells fewer than with eight lanes. The core is
now sized by the floorplan script from the scan netlist (7,716 um2 of instances at 54%, 1.4:1),
which gave a die of 144.16 x 104.16 um. Scan enable got its own tree (run 01).

Results
-------

The placement stage took 15 min 44 s with 8 threads, most of it in ``repair_timing``::

    final | 4 | 1499 | 215 | 3 | 362 | +0.7% | -12.418 | -548.7 | -19.7 | 2 | u_bufmgr/count\[59\]$_SDFFE_PP0P_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

===================  ===========  ================
Figure               Run 02       Earlier, no scan
===================  ===========  ================
Cells                33,789       34,582
Utilization          53.8 %       54.3 %
Setup WNS (slow)     -12.5 ps     -2.1 ps
Setup TNS (slow)     -23.7 ps     -5.0 ps
Hold WNS (fast)      -2.9 ps      not reported
===================  ===========  ================

Clocks are ideal here. The worst paths run from the register interface through the buffer
manager's position counters (``u_regs/reg_addr`` to ``u_bufmgr/count``), about 40 gates deep
before repair. The placement and floorplan checks passed, with ten chains, the longest 521 flops.

Constraint fix
--------------

``signoff run --early`` then failed one item::

    fail input_delay/shift: scan_en: [0, 0.3528] ns as written at SS (min at most 0, max at least 3)

Scan enable had been given a fixed budget of 353 ps, so that its paths into the ``ring_clk``
flops of chain 9 fitted the crossing bound of 1,176 ps in the shift mode too. It now takes 30% of
the period like the other inputs, and the crossing bound is one ``clk`` period in each mode.
Both changes leave the flow's own constraints (1,176 ps) as they were, so the placement was kept,
and the early run passed (sdc 21 of 21, constrained 19 of 19).
