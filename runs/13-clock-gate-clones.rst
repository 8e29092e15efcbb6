13 Clock gates cloned by location
=================================

Most of the tile's registers (3,351 of 4,720 on ``clk``) sit behind one of 97 clock gates, and
some gates reach registers across the whole tile (the west input FIFO). The builder hangs each
gate on the main tree and builds a deep branch below it, so gated registers came out late, and
the split leaves of run 08 added a buffer level to some of them. In this run each gate whose
registers spread over more than a set distance was cloned before the tree was built, one clone
for each group of registers, placed at the group's centre (``clone_clock_gates`` in
``flow/scripts/clock_gates.tcl``). The split leaves were taken out.

Trees
-----

Run 13's placement (33,891 cells) was put through the tree step with the repair left out, at 3
threads in folders of their own. The table gives the clock arrival at the registers at the slow
corner, with placement parasitics.

=========================  ==============  ===============  ===============
Figure                     Split leaves    Clones at 40 um  Clones at 25 um
=========================  ==============  ===============  ===============
Gates cloned (clones)      none            12 (19)          37 (54)
clk, all registers         287.7-480.5 ps  274.3-334.9 ps   263.4-313.0 ps
clk spread                 192.9 ps        60.6 ps          49.6 ps
clk, gated registers       287.7-480.5 ps  274.3-331.4 ps   263.4-308.0 ps
ring_clk spread            12.8 ps         11.4 ps          11.4 ps
=========================  ==============  ===============  ===============

The flow takes the 25 um clones.

Clock-gate enables
------------------

With the gated branches balanced, each gate is clocked about 80 to 94 ps ahead of its registers,
and the gate's setup at the slow corner is 68.5 ps. The worst setup path after the tree was the
bank access loop into a receive engine's gate (``u_bufmgr/u_receive_l/_1950__clone1/ENA``), at
-146.1 ps, and six of the seven failing gates belong to the two receive engines. The setup repair
that followed ran for 45 minutes without finishing a pass and was stopped.

Swapping every gate for a faster cell, in a timing session on the same tree, gave these worst
enable slacks.

=========================  ===============  ==================  ===================
Gate cell                  Receive engine   Core (``_5709_``)   Gate to registers
=========================  ===============  ==================  ===================
ICGx1_ASAP7_75t_R          -146.1 ps        -47.3 ps            80 to 94 ps
ICGx4_ASAP7_75t_L          -129.1 ps        -21.2 ps            76 to 84 ps
ICGx2_ASAP7_75t_SL         -119.1 ps        -6.9 ps             68 to 76 ps
=========================  ===============  ==================  ===================

Synthesis now leaves the two receive engines without clock gates, so their registers keep load
enable multiplexers and the loop ends at a register's D pin, and the remaining gates are
ICGx2_ASAP7_75t_SL.

Route
-----

The tile was then built by ``make tile`` from synthesis, with 6 threads to the tree and 10
after it (commit 6cbf50c). The setup repair after the tree took 657 moves and left -1.0 ps.
Global routing left no overflow, and its new sizing repair took the slow corner from -48.2 to
-8.0 ps. Detailed routing took 69 minutes and ended clean::

    iteration 0   12,706 markers
    iteration 1    1,788 markers
    iteration 2    1,261 markers
    iteration 3       58 markers
    iteration 5        0 markers

The table compares the stage figures with runs 07 to 12. Timing is the flow's own, at the slow
corner for setup and the fast corner for hold.

=========================  ===============  ===============
Figure                     Runs 07 to 12    Run 13
=========================  ===============  ===============
Synthesized cells          34,920           36,142
Placed cells               33,988           35,046
Routed cells               37,276           37,504
Utilization, routed        56.5%            56.5%
Setup WNS, tree            -32.8 ps         -1.2 ps
Setup WNS, global route    -80.0 ps         -8.0 ps
Setup WNS, routed          -48.6 ps         -4.4 ps (1 endpoint)
Hold WNS, routed (fast)    +4.4 ps          +3.4 ps
=========================  ===============  ===============

The last setup miss is the register read of the buffer manager (``u_bufmgr/reg_rdata[8]``), a
comparator chain into a register clocked 217 ps after the edge, against about 280 ps for the
registers that launch it.
