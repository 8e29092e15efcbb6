08 Clock trees on the new placement
===================================

The trees were built on run 07's placement with the settings of run 03. After the SRAM clocks
were hung on the register tree, each leaf net whose sinks spanned more than 40 um was split in
two with a BUFx4 at the centre of each half, because the west input FIFO's gated branches had
reached registers 120 um apart in run 04 and broken the 60 ps clock slew at the typical corner.

Results
-------

The split added 42 buffers. The table gives the stage's figures.

===================  ===============  ===============
Figure               After the tree   After repair
===================  ===============  ===============
Cells                35,243           37,152
Utilization          55.4 %           56.4 %
Setup WNS (slow)     -109.0 ps        -32.8 ps
Setup TNS (slow)     -16,099.3 ps     -429.4 ps
Hold WNS (fast)      -59.2 ps         +7.6 ps
Hold buffers                          1,862
===================  ===============  ===============

The stage took 33 min, most of it in the setup repair. Hold repair added 517 more buffers than
in run 03, and setup ended 5 ps worse.
