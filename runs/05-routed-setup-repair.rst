05 Setup repair on global-route parasitics
==========================================

A copy of the run 04 database was given ``repair_timing -setup`` on global-route parasitics
(moves: unbuffer, sizeup, swap, buffer, vt_swap) inside an incremental global route, while
detailed routing of the original went on beside it with four threads each.

Result
------

The repair reported only its starting point in 32 minutes::

       0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -110.979 | -12695.1 | -13787.3 | 233 | u_bufmgr/write_position\[17\]$_SDFFE_PN0P_/D

The machine then ran at a load of 24 on 15 cores, and the detailed route needed the time, so the
run was stopped. Whether the repair converges on this path was not learned.

Next
----

The worst paths start at ``u_regs/reg_addr`` and end in the buffer manager's position registers.
A repair on the routed database can gain some of the 111 ps, but the depth of that logic is set by
the RTL. The repair after the tree should be given a setup margin (about 80 ps, the loss measured
between the placement estimate and global route), so that it works once on the longer paths
rather than twice.
