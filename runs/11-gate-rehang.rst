11 Clock gates moved up the tree
================================

The builder hangs each clock gate on a leaf of the main tree and builds the gate's own tree
below it, so gated registers came out 75 to 136 ps after free ones. This run built the trees
of run 07's placement with run 10's leaf moves but without level balancing, then measured each
gate's registers against the mean of the free registers at the slow corner and moved every gate
more than 20 ps late to the net of the main tree, within 60 um, whose arrival came nearest to the
gate's own less that lateness. It went through global route at 4 threads in a folder of its own,
and its script was not kept in the flow.

Results
-------

Thirteen gates of ``clk`` moved (free mean 300.3 ps) and one of ``ring_clk``. The table compares
the stage figures with runs 08 and 09.

=========================  ===============  ===============
Figure                     Runs 08 and 09   Run 11
=========================  ===============  ===============
Setup WNS after the tree   -32.8 ps         -1.8 ps
Hold buffers               1,862            1,566
Cells after global route   37,276           37,164
Setup WNS, global route    -80.0 ps         -84.0 ps
Tile clk insertion (view)  211 to 418 ps    176 to 344 ps
=========================  ===============  ===============

The insertion range comes from the slow view of each global-route database.

Diagnosis
---------

The gain after the tree did not survive global route. The worst paths are now the scan output
of chain 0, whose last register is clocked 41 ps after the mean, the register bus address into
the buffer manager's read data, and the bank access loop. The tile's own clock spread is still
168 ps, so the cluster's skew limit of 100 ps cannot be met with either tree. This run was not
routed, and run 09's database went on to detailed routing and sign-off.
