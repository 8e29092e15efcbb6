04 Global route
===============

The database of run 03 was routed globally on M2 to M6 (clocks on M4 to M6) with the platform's
layer adjustment of 0.25. The design and hold were repaired on the routed parasitics, and no setup
repair was run, since the one after the tree had taken 20 minutes.

Results
-------

Routing left no overflow, and M2 and M3 carry most of the wire::

    M2     302324   131057   43.35%   0 /  0 /  0
    M3     405922   168089   41.41%   0 /  0 /  0
    Total 1596461   427917   26.80%   0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 310390 um

===================  ===============  ===============
Figure               Run 03 (tree)    Run 04 (routed)
===================  ===============  ===============
Cells                36,388           36,531
Setup WNS (slow)     -27.4 ps         -111.0 ps
Setup TNS (slow)     -89.9 ps         -13,787.3 ps
Hold WNS (fast)      +8.3 ps          +10.0 ps
Overflow             not routed       0
===================  ===============  ===============

The stage took 9 min 28 s, 3 of them in pin access.

Diagnosis
---------

Setup read 84 ps worse on the routed wires than on the placement estimate. The worst path runs
from ``u_regs/reg_addr[3]`` through a 61-load buffer into the buffer manager's position
arithmetic (a chain of MAJ and XNOR gates) to ``u_bufmgr/write_position[17]``, about 25 gates
deep, and its capture flop is clocked 40 ps before its launch flop::

    538.8 v u_bufmgr/place4556/Y (BUFx16f_ASAP7_75t_SL)
    708.7 v u_bufmgr/_08619_/Y (OA211x2_ASAP7_75t_R)
    -111.0   slack (VIOLATED)

The path is set by the RTL, which feeds a decoded register address into the position update in
the same cycle. Detailed routing was started on this database anyway, to have a complete layout
for sign-off, and a setup repair on the routed parasitics was run beside it on a copy.
