01 Scan enable after stitching
==============================

The tile was placed with scan in the flow for the first time. Flops were swapped for their scan
twins at the floorplan (4,805 swapped, the 8 synchronizer flops kept), and the chains were
stitched after global placement: ten chains, nine of 520 or 521 flops on ``clk`` and chain 9 with
the 124 ``ring_clk`` flops. The stitched ``scan_en`` net then held about 4,900 loads, and a buffer
at its port was left to ``repair_design``.

Diagnosis
---------

``repair_design`` built the tree from slew and capacitance alone::

    [INFO RSZ-0038] Inserted 91 buffers in 1 nets.
    [INFO RSZ-0094] Found 3280 endpoints with setup violations.
       0* | ... | -722.998 | -91026.0 | -1232085.5 | 3280 | u_bufmgr/u_receive_v/entry\[62\]$_DFF_P_/SE

The enable arrived about 1.4 ns after its port, against 1,176 ps less the input budget, so
3,280 scan-enable pins failed setup, and ``repair_timing`` made no visible progress in eight
minutes. The run was stopped there.

Fix
---

Two trees were compared on a scratch copy of the stitched placement, both followed by
``repair_design``. A fanout limit of 24 let the resizer build the tree (slack 242 ps at the worst
enable pin), but it also added 1,426 buffers on 386 other nets. A tree of the flow's own
(``scan_enable_tree.tcl``: a BUFx4 for each 6 um bin of loads, a BUFx12 for each 36 um bin of
those, and one root) reached the worst enable pin with 306 ps of slack and touched no other net,
so it was kept.

========================  =================  =================
Figure                    repair_design      own enable tree
========================  =================  =================
Worst enable-pin slack    -723 ps            +306 ps
Buffers on ``scan_en``    91 (chain)         318 (three levels)
========================  =================  =================

Unchecked
---------

The comparison ran on a placement without timing-driven iterations. The enable's hold at the
fast corner is left to the repair after the clock tree.
