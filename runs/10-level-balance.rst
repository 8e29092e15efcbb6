10 Level balancing of the tile's trees
======================================

Run 09's worst path had its launch flop behind a clock gate, clocked 102 ps after its capture
flop. This run built the trees of run 07's placement again with the builder's level balancing
(``-balance_levels``), far sinks moved to the nearest leaf of their branch, leaf buffers moved
to the centre of their sinks, and the 40 um split for what remained. It went through the tree
step and global route at 4 threads, in a folder of its own.

Results
-------

Level balancing made the gated branches later, not earlier. The table compares the globally
routed databases.

===================  ===============  ===============
Figure               Run 09           Run 10
===================  ===============  ===============
Cells                37,276           37,815
Setup WNS (slow)     -80.0 ps         -121.5 ps
Hold WNS (fast)      +10.0 ps         +10.0 ps
Setup skew (report)  218.3 ps         294.4 ps
Split buffers        42               22
===================  ===============  ===============

The worst path again starts in the send engine's gated registers::

    440.9 source latency u_bufmgr/u_send/buffer[1]$_DFF_P_/CLK ^
   -181.5 target latency u_bufmgr/u_receive_l/_1950_/CLK ^

Level balancing was dropped. The leaf moves were kept, since they cut the split buffers from 42
to 22, and the next tree (run 11) moves each late clock gate to an earlier net of the main tree.
