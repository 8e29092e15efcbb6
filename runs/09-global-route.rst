09 Global route of run 08
=========================

Run 08's database was routed globally with the settings of run 04.

Results
-------

Routing left no overflow (25.9% of the resources used). The table compares the two runs.

===================  ===============  ===============
Figure               Run 04           Run 09
===================  ===============  ===============
Cells                36,531           37,276
Setup WNS (slow)     -111.0 ps        -80.0 ps
Setup TNS (slow)     -13,787.3 ps     -8,004.3 ps
Hold WNS (fast)      +10.0 ps         +10.0 ps
Overflow             0                0
===================  ===============  ===============

Diagnosis
---------

The worst path is the bank access loop of run 07, but its launch flop in the send engine is
clocked 102 ps after the capture flop::

    389.2   clock network delay (propagated)    u_bufmgr/u_send/buffer[1]
    287.0   clock network delay (propagated)    u_bufmgr/count[29]
    -80.0   slack (VIOLATED)

The tree report gives 482 ps at a split west input FIFO leaf against 288 ps at a free one.
Gated branches come out about 100 ps late, and the split adds a level below them. At the
typical corner 18 clock pins still exceed 60 ps, all in the west input FIFO, where a leaf
buffer left at a branch point of the H lies 30 to 38 um from all of its sinks. Both causes go
into the next tree (run 10): level balancing, far sinks moved to the nearest leaf of their
branch, and leaf buffers moved to the centre of their sinks, with a split only for what remains.
Detailed routing of this database was started as well, to have a complete layout.
