03 Clock trees and repair at both corners
=========================================

The trees were built from the placement of run 02 with clock wires estimated on M5 and LVT
buffers (BUFx4 to BUFx12, a BUFx12 root). The five SRAM clock pins were taken off the net while
the trees were built and then joined to the flop leaf whose buffer lay nearest each macro's pin
(6.6 to 19 um away). Constraints were read again with ``clock_tree_built`` set, so that port
budgets count from the registers' mean arrival, and setup and hold were repaired with the slow
and fast corners loaded (hold margin 10 ps).

Diagnosis
---------

A first try stopped on a dummy load of the tree, a buffer that drives no net. A second hung one
SRAM on a net high in the tree, because any load other than a buffer counted as a register there::

    -128.4 target latency u_bank/u_sram_a1/u_macro/clk ^
       0* | ... | -127.368 | -18425.9 | -9731.7 | 243 | u_bank/u_sram_a1/u_macro/addr_in[1]

That run was stopped, and only nets that clock flops now count as leaves. The third run is the
one kept. Clock gates sit high in the tree (158 ps against 324 ps at the flops), so their enable
paths lose that much and were the worst paths before repair.

Results
-------

The stage took 25 min 46 s, of which about 20 in the setup repair::

    final | 8 | 356 | 37 | 1 | 172 | +0.1% | -30.703 | -1534.1 | -140.5 | 12 | u_bufmgr/count\[59\]$_SDFFE_PP0P_/D
    [INFO RSZ-0032] Inserted 1345 hold buffers.

===================  ===============  ===============
Figure               After the tree   After repair
===================  ===============  ===============
Cells                35,013           36,388
Utilization          55.2 %           56.0 %
Setup WNS (slow)     -94.4 ps         -27.4 ps
Setup TNS (slow)     -3,708.8 ps      -89.9 ps
Hold WNS (fast)      -43.4 ps         +8.3 ps
Hold WNS (slow)      -47.6 ps         +22.3 ps
===================  ===============  ===============

Unchecked
---------

Clock-pin slew at the typical corner (60 ps for sign-off) was not measured in the flow. The
remaining setup misses are in the buffer manager's position counters.
