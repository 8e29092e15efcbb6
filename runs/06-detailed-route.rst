06 Detailed route
=================

The database of run 04 (no overflow, setup -111 ps at global route) was given to the detailed
router with four threads, on a machine that ran at a load of 18 to 24 on 15 cores.

Results so far
--------------

The first pass took 48 minutes and left 12,058 markers, most of them end-of-line keep-outs and
spacing on M2 and M3::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    EOL                  0      0    829      0    104      0     37      0      4      0      0
    Metal Spacing       20      0    293      0    530      0    139      0     49      0      6
    Short                0      1   1089     30    194      5     92     10     30      0      8
    eolKeepOut           0      0   4644      0    369      0    158      0     24      0      0
    Total wire length = 251935 um.
    Total number of vias = 408175.

The second pass reached 10% in 4 min 46 s. The route, fill, GDS, picture, views, the scan shift
simulation on the final netlist and the sign-off run are chained behind it and had not run when
this record was written.

Checks on the global-route database
-----------------------------------

The scan shift simulation passed on a netlist written from run 04, with its hold buffers::

    scan_shift_sim: 10 chains, 4805 flops in the report, 4805 scan flops in the netlist
    scan_shift_sim: compile 8.5 s, simulation 37.6 s
    scan_shift_sim: PASS

At the typical corner on global-route parasitics the worst clock-pin slew was 105.6 ps, and 34 of
4,818 register clock pins were over the 60 ps that sign-off allows. The tree needs smaller leaf
clusters or a clock slew limit before it is built again. The same session gave a minimum ``clk``
period of 948 ps at the typical corner.
