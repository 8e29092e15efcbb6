07 Buffer manager update stage
==============================

Run 04's worst path ran from the register bus address into the buffer manager's position
arithmetic in one cycle. The RTL now holds each CFG, PUSH and POP write in an update stage and
applies it in the next cycle, and the tile was synthesized and placed again from commit
``f6b7fb9`` with the same floorplan and settings as run 02.

Results
-------

The table compares the placed databases.

===================  ===============  ===============
Figure               Run 02           Run 07
===================  ===============  ===============
Synthesized cells    34,702           34,925
Placed cells         33,789           33,988
Utilization          53.8 %           53.9 %
Setup WNS (slow)     -12.5 ps         -2.8 ps
Setup TNS (slow)     -23.7 ps         -13.8 ps
Hold WNS (fast)      -2.9 ps          -7.7 ps
===================  ===============  ===============

Synthesis took 2 min 10 s and placement 16 min.

Diagnosis
---------

The register bus path is gone from the report. The worst path is now the bank access loop, from
a buffer's count through its full flag, the round robin, the bank's grant and back into the
count, 35 gates deep::

    u_bufmgr/count[69]$_SDFFE_PP0P_/QN      70.0
    u_bank/_7083_/Y (OR4x2)                683.3
    u_bufmgr/count[63]$_SDFFE_PP0P_/D     1102.1
    -2.8   slack (VIOLATED)

The scan chains changed length with the new placement (nine of 524 flops and one of 124).
