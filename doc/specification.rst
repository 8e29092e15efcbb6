.. ============================================================================
.. specification.rst : design specification of the tile cluster
.. ============================================================================

==============================
Diopside-TILE specification
==============================

1 Design
========

Diopside-TILE is one cluster of a neural inference chip. It contains eight
identical tiles in two rows of four and a cluster top, built in ASAP7 for a
main clock of 850 MHz. A tile holds an RV32E core, an INT8 multiply-accumulate
unit (MAC), a buffer manager, a multicast wormhole router and a node of the
register ring, with five SRAM macros. The top holds a 64-bit AXI4-Stream
ingress on the west edge, the matching egress on the east edge, the ring master,
the barrier unit and the reset logic. The tile is a hardened partition that is
placed eight times, and the cluster top is the second level.

Tensors flow from west to east. The ingress splits each 64-bit beat into two
flits, the low half for row 0 and the high half for row 1. The flits pass east
through the routers of their row, and the egress joins the flits that leave
column 3 of both rows into beats again. On the way, a routing table in each
router sends a stream to any set of its outputs, so that one packet can feed
the local buffers of several tiles and continue east at the same time.

The chip's compiler maps each network as a synchronous dataflow pipeline onto
the tiles. It builds the routing tables that form the multicast trees, the
stream-to-buffer maps, the circular buffers in the banks, the core programs
and the MAC bursts, and loads them through the register ring. The hardware
relies on the compiler rules listed in the Diopside-TILE interface, section 11.
Ports, flits, registers and ring frames are given in that document and are
not repeated here.

The names below are fixed, because the sign-off limits use them.

===================================  =============================================================
Item                                 Name
===================================  =============================================================
Levels                               ``tile``, ``cluster``, ``cluster_eco`` (ECO revision)
RTL top modules                      ``tile``, ``cluster``
Clocks                               ``clk`` (1.176 ns), ``ring_clk`` (10 ns)
Resets, active low                   ``rst_n`` (``clk``), ``ring_rst_n`` (``ring_clk``)
Modes                                ``func``, ``shift``
SRAM macros                          ``fakeram_256x64`` (4 per tile), ``fakeram7_256x32`` (1)
Bench figures                        ``tile_latency_cycles``, ``mac_busy_pct``,
                                     ``ingress_beats_pct``, ``egress_beats_pct``
===================================  =============================================================

The main figures of the cluster follow. The cell counts are given as planned
and as routed in the run named, and the other figures are those of the
specification and the plan. Section 9.2 lists the figures that the benches and
the flow measure.

===================================  ==================  =====================================
Figure                               Value               Basis
===================================  ==================  =====================================
Main clock                           850 MHz, 1,176 ps   specification
Cells, tile as placed                24,000              plan, 8 in the cluster
Cells, tile as routed                37,507              run 33 (section 3.1)
Cells, cluster top                   12,000              plan
Cells, cluster top as routed         16,213              run 34 (section 6.6)
Cells, cluster                       204,000             plan, 8 x 24,000 + 12,000
Cells, cluster as routed             316,269             8 x 37,507 + 16,213, runs 33 and 34
SRAM macros                          40                  5 per tile
MAC lanes per tile                   8 (4 to 8)          ``LANES``, set after trial synthesis
MAC rate per tile, 8 lanes           6.8 GMAC/s          8 per cycle at 850 MHz
Stream rate, each direction          54.4 Gb/s           one 64-bit beat per cycle
Tile latency, west in to east out    3 cycles            head flit, no contention, limit 5
===================================  ==================  =====================================

2 Clocking and reset
====================

2.1 Clocks and modes
--------------------

The cluster has two clock inputs, and neither is divided or generated inside
it. Each port is timed against the clock that it is listed with in the
Diopside-TILE interface, sections 2 and 10.1.

============  ========  =========  =========================================
Clock         ``func``  ``shift``  Use
============  ========  =========  =========================================
``clk``       1.176 ns  10 ns      links, units, ingress, egress, barrier
``ring_clk``  10 ns     10 ns      ring side of the ring nodes, ring master
============  ========  =========  =========================================

``ring_clk`` is asynchronous to ``clk``. In ``func`` the scan enable is held
at 0. In ``shift`` both clocks run at 10 ns and ``scan_en`` is a timed input,
so that the shift paths and the change between the modes are timed and get
hold repair (section 7).

2.2 Reset distribution
----------------------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain. Both are asynchronous at the cluster pins. In ``cluster_reset`` each
pin enters a reset synchronizer (``reset_sync``) of two flops, which the pin
clears asynchronously and whose output is released through both flops. The synchronizer
drives a root register, and the root drives one leaf register for each tile
and for each block of the top. The leaves sit at equal depth and are placed
beside their destinations. All tiles and the top leave reset in the same
cycle, and the tile reset ports are synchronous. The flops behind them use
synchronous resets. The clocks must run while a reset is asserted.

Reset timing is counted in rising edges of the pin's own clock after the pin
changes, edge 1 being the first. The table below gives the edge at which each
stage follows the pin.

=========================  ==============  ==============
Stage                      After the fall  After the rise
=========================  ==============  ==============
Synchronizer, first flop   with the pin    edge 1
Synchronizer, output       with the pin    edge 2
Root register              edge 1          edge 3
Leaf registers             edge 2          edge 4
=========================  ==============  ==============

The constraints bound the path from each reset pin to one ``clk`` period, so
in silicon a register can take the fall one edge later than the table gives.
After the rise, every stage is one edge later when the synchronizer samples
the rising pin late. The logic is therefore released four cycles after the pin
rises, give or take one cycle. A reset pulse must last at least three cycles
of its clock (Diopside-TILE interface, section 10.1). Because all link partners
in the cluster are reset through the same leaf depth, no flit is half sent
across a link at reset.

2.3 Reset of the clk domain alone
---------------------------------

In a tile, a ``rst_n`` reset returns the router, buffer manager, MAC, core and
tile registers to their reset values. The FIFOs empty, the link outputs drop
valid and credit, and the credit counters return to 6. The configuration held
in ``clk``-domain registers (``ROUTE``, ``OUT_EN``, ``STREAM_MAP``, buffers,
MAC settings) is lost and must be loaded again through the ring, and the core
stays stopped until ``CTRL.run`` is written. The SRAM contents are kept. The
ring side of the node keeps forwarding frames, and it answers with status 1
both the requests for its tile and an access that the reset caught.

In the cluster, the same reset also clears the ingress and egress FIFOs, the
barrier and the cluster registers (``BAR_MASK`` and the pair error). The first
beat that the ingress accepts afterwards starts a packet. The ring master and
the ring keep running, and a request for the cluster registers is answered
with status 1 while the reset lasts.

2.4 Reset of the ring_clk domain alone
--------------------------------------

In a tile, a ``ring_rst_n`` reset returns the ring side of the node to idle.
It forwards nothing and ignores ring input while the reset lasts, and a frame
in flight is lost. An access that the ``clk`` side has already taken is
completed and no response is sent. No ``clk``-domain register changes, so
traffic, the core and the MAC go on undisturbed.

In the cluster, the ring master drops ``ring_cmd_ready`` and forgets the
outstanding transaction, which the host must issue again after the reset. The
barrier mask lives in the ``clk`` domain and is not affected.

2.5 Ports during reset
----------------------

No port accepts a transfer while the logic behind it is in reset. The table
below gives how each group refuses, and when it first accepts again.

=========================  ========================  =========================================
Port group                 While in reset            First transfer accepted
=========================  ========================  =========================================
Link flit inputs           ignored, credit out 0     first cycle after ``rst_n`` is high
Link credit inputs         ignored, counters at 6    first cycle after ``rst_n`` is high
``bar_release``            ignored                   first cycle after ``rst_n`` is high
``s_axis_*``               ``s_axis_tready`` 0       when the registered ready rises
``m_axis_*``               ``m_axis_tvalid`` 0       first paired beat
Tile ring input            bytes ignored             first cycle after ``ring_rst_n`` is high
``ring_cmd_*``             ``ring_cmd_ready`` 0      when the registered ready rises
Ring request to a tile     answered with status 1    once the ring side sees ``rst_n`` high
=========================  ========================  =========================================

At the cluster, the output registers of ``s_axis_tready`` and
``m_axis_tvalid`` (``clk``) and of ``ring_cmd_ready`` and ``ring_rsp_valid``
(``ring_clk``) are reset by the synchronizer of their own pin as well as by
their leaf. With the edges counted as in section 2.2, these ports are cleared
at edge 1 after the fall, or at edge 2 at the latest. A transfer can therefore
still take place at edges 1 and 2, and none from edge 3 on. The ports then stay
0 while the pin is low and until the logic behind them has been released.
After the rise they can first become 1 after edge 5, or one edge later when the
synchronizer samples the rising pin late. At power-up, with the pin low and the
clock running, they are 0 from the second rising edge of their clock at the
latest.

Each reset is tested alone, in the middle of traffic, and with an access
offered in the first cycle after the reset ends (section 9).

2.6 Handshake of the ring node
------------------------------

A ring access crosses from ``ring_clk`` to ``clk`` with held data and a toggle
handshake. The rules that keep it correct across a reset of one side are the
following.

* The ``clk`` side's acknowledge register has no reset. While ``rst_n`` is
  low it follows the synchronized request, and a change seen during the reset
  sets the response status to 1.
* The ring side keeps a copy of ``rst_n`` synchronized to ``ring_clk``. A
  request frame that arrives while it shows the reset is answered at once with
  status 1, and no toggle is sent.
* During a ring reset the ring side starts nothing. The ``clk`` side, which
  sees the ring reset through a synchronizer, finishes an access that it
  has already taken and acknowledges any other toggle without performing it.
* After either reset, the ring side starts a new access only when the
  synchronized acknowledge equals its request.

An access is replayed when the two toggles differ after a reset although the
access was already done, and invented when they differ although nobody issued
one. Neither toggle register is cleared by the reset of its domain alone.
Only the ring side issues a toggle, and only while both domains run. In either
reset the acknowledge catches up with the request, with or without the access
as stated above, and a new access waits until the two are equal. A ``rst_n``
pulse of any length therefore neither replays nor invents an access, and a
ring reset never makes the ``clk`` side perform an access twice.

3 Tile
======

3.1 Units
---------

The tile contains the units below.

====================  ==================  ===========================================
Unit                  Module              Function
====================  ==================  ===========================================
Core                  ``tile_core``       RV32E pipeline, code in the 256x32 SRAM
MAC                   ``tile_mac``        ``LANES`` INT8 lanes, 32-bit accumulators
Buffer manager        ``tile_bufmgr``     eight circular buffers, flit packing
Router                ``tile_router``     multicast wormhole router, routing table
Ring node             ``tile_ring_node``  ring stage, crossing
Tile registers        ``tile_regs``       registers, access sequencer, 256x32 SRAM
Banks                 ``tile_bank``       four 256x64 macros, one arbiter each
====================  ==================  ===========================================

SRAMs are instantiated through the wrappers ``sram_256x64`` and
``sram_256x32``, and synchronizers through ``sync_2ff``, except the reset
synchronizers of the cluster, which are ``reset_sync``.

The plan sized the units at 21,500 cells in all, and about 24,000 with the
cells that repair adds (section 6.6). The design is much larger, with
``LANES`` at 4, the bottom of its range. The table gives the plan's estimate
beside the counts of run 13 (synthesized and placed) and run 33 (routed). A
placed or routed count holds every cell whose instance lies in the unit,
with the repair and hold buffers and the clock-gate clones that the flow put
there. Section 6.6 counts the cells of the whole tile by kind.

====================  ==============  ===========  =========  =========
Unit                  Plan            Synthesized  Placed     Routed
====================  ==============  ===========  =========  =========
Core                  6,000           5,783        5,321      5,338
MAC, 4 lanes          7,000           6,935        6,399      6,408
Buffer manager        2,200           11,679       11,507     11,540
Router                5,000           6,016        5,563      5,584
Ring node             1,300           778          727        775
Tile registers        in ring node    948          817        841
Banks                 not counted     3,992        3,972      3,982
Outside the units     2,500           11           740        3,039
Total                 24,000          36,142       35,046     37,507
====================  ==============  ===========  =========  =========

The counts below are those of the synthesized netlist of run 13. The buffer
manager accounts for most of the difference, at 11,679 cells against 2,200.
The plan counted its pointer state only. The RTL keeps base, size, last word,
read and write positions and a count for each of the eight buffers in flops,
and gives each buffer its own update of the count and the positions for
configuration, push, pop and every bank access. The positions are selected
three ways, for the bank access, the update stage and the register read. The
manager's own module has 7,269 cells, 682 of them flops. Each of the two
receive engines has 1,812 cells, with a six-entry FIFO of 34-bit flits and a
64-bit packing register (321 flops). The receive engines keep load-enable
multiplexers instead of clock gates, because their gated enables missed setup
on the bank access loop (run 13). The send engine has 786 cells.

The banks were left out of the plan's count. Each macro's arbiter selects the
address and the 64-bit write data of four requesters (MAC, buffer manager,
core and ring) and merges bytes for the read-modify-write, so the unit is
mostly multiplexing, with 158 flops among its 3,992 cells. The router exceeds
its plan by about 1,000 cells, and its four input blocks, each with a
six-entry FIFO and a route lookup, take 3,692 of its 6,016. The ring node and
the tile registers have 1,726 cells together, against 1,300 planned for both.
The MAC meets its plan with four lanes where the plan assumed eight, and its
operand buffer for fewer lanes (section 3.4) takes 1,961 of its cells.

Placement removes the buffers that synthesis put in and repairs with buffers
of its own, so the placed units are smaller than their netlists. Outside the
units, the tile's top module has 11 cells, and the flow adds the port
buffers, the scan enable tree, some repair buffers and most of the clock tree
and hold buffers there.

3.2 Router pipeline
-------------------

The router has the inputs W, N, S and L and the outputs E, N, S, L and V. Each
input has a six-entry FIFO. The input FIFOs, the table, the allocator, the
credit counters and the crossbar form one router block in the east strip of
the tile. A head flit moves through the router as follows.

=========  =====  ====================================================================
Cycle      Stage  Work
=========  =====  ====================================================================
0          link   flit on the input pins, route looked up, written into the FIFO
1          SA     head at the FIFO head requests every output of its mask
2          ST     crossbar into the output register at the tile edge
3          link   flit on the output pins
=========  =====  ====================================================================

A head flit therefore takes 3 cycles from ``w_in`` to ``e_out`` in an empty
router. A body flit of a worm that already holds its outputs skips SA and
passes from the FIFO head to the output register in one cycle and takes 2.
The specification allows 5 cycles, and the remaining two are held in reserve
for the flit bus between the macros.

A head is granted only when all outputs of its mask are free and hold a
credit. Each output keeps a registered flag that says whether a credit will be
available in the next cycle. The AND over the mask then uses register outputs
only, and the grant settles in one cycle. Returned credits are registered at
the edge where they enter. One rotating priority over the four inputs serves
all outputs, and each flit of a multicast worm leaves on all its branches in
the same cycle. The entry behind a tail requests in the tail's ST cycle, and
outputs held by that worm count as free, so back-to-back worms leave no idle
output cycle.

The credit loop of a link is five cycles long.

=========  ===============================================================
Cycle      Event
=========  ===============================================================
0          sender grants the flit, spends the credit, loads its output register
1          flit on the link, written into the receiver's FIFO
2          flit leaves the receiver's FIFO, credit pulse registered
3          credit pulse on the link
4          sender's edge register takes the credit, flag updated
5          the same credit can be spent again
=========  ===============================================================

Five entries are the least that sustain one flit per cycle, and the sixth is
a spare. A register added on the loop must add an entry, and the egress row
FIFOs and the ingress credit counters use the same depth of six.

3.3 The V output
----------------

Output L delivers flits that arrived on W or L to the buffer manager, and
output V delivers flits that arrived on N or S. Flits from N or S go to the
local side only. A vertical hop then ends its branch, and the channel graph has
no cycle. If they shared output L, two multicast worms that cross between the
rows could each hold L in one row and wait for L in the other. Because a worm
moves in lockstep on all its branches, neither could release its L
(Diopside-TILE design review, section 2, case S1). V has a receive FIFO and
packing register of its own in the buffer manager, and a vertical arrival
does not wait for an output that a W or L worm holds.

3.4 MAC
-------

The MAC reads one 64-bit vector from bank A (activations) and one from bank W
(weights) in each cycle of a burst. It follows the two-bank operand scheme of
the KiloCore processors, in which two data memory banks supply the two source
operands of an instruction in one cycle (KiloCore: A 32 nm 1000-Processor
Array, slide "Processor Data Memory", and the paper "A 5.8 pJ/Op 115 Billion
Ops/sec, to 1.78 Trillion Ops/sec 32nm 1000-Processor Array", section
"KiloCore Architecture" and Fig. 2). Here the roles of the two banks are fixed,
so the compiler places activations and weights without read conflicts and
needs no dual write.

The burst pipeline has four stages.

=======  ================================================================
Stage    Work
=======  ================================================================
RD       address into the macros, SRAM access
OP       bank select (word address bit 8) into the operand register
MUL      signed 8x8 products into the product register
ACC      32-bit accumulate, wrapping
=======  ================================================================

The SRAM access of 218 ps and the bank select end in the OP register, and no
arithmetic follows the SRAM in the same cycle. With the 10% SRAM derate the
access is about 240 ps, which leaves about 900 ps of the 1,141 ps cycle for
the bank select and the wire to the operand registers beside the bank pins.
Both figures rest on the typical-only SRAM model and are estimates.

``LANES`` is planned at 8 and may be set from 4 to 8 once trial synthesis has
given the area. With eight lanes, lane i takes byte i of each vector pair.
With fewer lanes, an operand buffer of ``LANES`` + 7 bytes between OP and MUL
hands each lane one byte per cycle. A vector reaches the buffer three cycles
after the decision to read it. Reads are therefore issued from a copy of the
buffer level kept three cycles ahead, and the lanes do not stall during a
burst.

After the last accumulate, the result register is filled one lane per cycle
(saturated, shifted by ``MAC_SHIFT``) and, when enabled, written as one word.
``MAC_CYCLES`` counts the burst from the first products entering MUL to the
last, and ``mac_busy_pct`` is 100 times ceil(8 ``MAC_LEN`` / ``LANES``) over
``MAC_CYCLES``. A burst with ``MAC_LEN`` 0 reads nothing, counts 0 cycles and
still writes its result.

The local port delivers 32 bits per cycle while eight lanes consume 128. A
burst therefore runs on data already in the banks. The sustained MAC rate depends on the
data reuse that the compiler arranges, and ``mac_busy_pct`` is defined over a
burst.

3.5 Bank arbitration
--------------------

Each bank is 512 words in two macros. Each macro has an arbiter with the
ranks of the Diopside-TILE interface, section 6.2. The macros have no write
mask, and a write narrower than 64 bits is a read-modify-write of three cycles
(read, merge register, write) that holds its macro throughout. All ring and
core writes are done this way, even with all byte enables set. The buffer
manager and the MAC result write 64 bits at once.

A MAC burst reserves the macros that its ranges and its result word touch.
The reservation rises one cycle before the first read, so that a
read-modify-write already running writes back first, and a read-modify-write
starts only in a cycle in which no higher requester asks for its macro.

3.6 Buffer manager
------------------

The buffer manager keeps base, size, read and write pointers and a count for
eight circular buffers in the banks. It has two receive engines, one on router
output L and one on V, each with a six-entry FIFO and a packing register that
joins two flits into a 64-bit word. A receive engine whose buffer is full
stops popping its FIFO and holds at most one and a half words unwritten, so
its credits stop and the router output backs up. The send engine reads words
from a buffer and sends them as a packet to the router's L input, with one
idle cycle after the head while the first word is read. The buffer manager
makes at most one bank access per cycle, in round robin between the two
receive engines and the send engine. A write to ``BUF_CFG``, ``BUF_PUSH`` or
``BUF_POP`` is held in an update stage and changes the buffer in the next
cycle; an engine that would access that buffer in that cycle waits. The
register sequencer leaves two idle cycles after each access, so any later
register read returns the updated value. The stage was added after run 04,
whose worst setup path ran from the register bus address into the position
arithmetic.

3.7 Core
--------

The core is an in-order RV32E pipeline of five stages (fetch, decode, execute,
memory, write-back) with forwarding, without the M extension and without
CSRs. It fetches from the 256x32 instruction SRAM. A ring access to the
instruction memory takes the SRAM for one cycle and stalls the fetch. Loads and
stores to the banks go through the bank port of ``tile_bank`` and wait while
their macro is reserved or busy. Register accesses go through ``tile_regs``,
which serves the ring first when both ask in one cycle.

3.8 Ring node and clock-domain crossing
---------------------------------------

The ring node is one byte-wide register stage of the ring on ``ring_clk``. A
frame whose hop count reaches zero at the node is executed there, and the tile
needs no identity straps. The ring side holds the address, data and direction
of the access stable in registers, loaded one ``ring_clk`` cycle before it
toggles its request. The ``clk`` side sees the request through a two-flop
synchronizer, performs the access, holds the read data and status, and
toggles its acknowledge. The ring side sees the acknowledge through a two-flop
synchronizer and sends the response frame. The two reset states cross in the
same way. Only the toggles and the reset states are synchronized, and the held
data is sampled only after its toggle has passed the synchronizer. It is then
stable for at least two cycles of the receiving clock.

The data paths between the domains are bounded to one ``clk`` period with the
clock latencies ignored, and hold is not timed between the asynchronous
clocks. The bound keeps the skew between the held bits well under the two
synchronizer cycles. The synchronizer flops are plain flops outside the scan
chains (section 7).

4 Cluster top
=============

4.1 Units
---------

The cluster top contains the units below, planned at 12,000 cells together.

===========================  ==============================================================
Module                       Function
===========================  ==============================================================
``cluster_ingress``          input registers, 16-beat FIFO, split into two head or data flits
``cluster_egress``           two six-entry row FIFOs, pairing, 16-beat FIFO, output registers
``cluster_ring_master``      host byte port, one transaction outstanding
``cluster_barrier``          participation mask, arrivals of eight tiles, release pulse
``cluster_regs``             cluster registers on the ring, ``clk`` domain
``cluster_reset``            reset synchronizers and equal-depth distribution
===========================  ==============================================================

4.2 Ingress and egress
----------------------

The ingress registers ``s_axis_*`` at the pins, and a beat leaves its FIFO as
one flit for (0,0) and one for (1,0) only when both rows hold a credit. The
egress pairs the flits that leave (0,3) and (1,3) into beats, with the pairing
and drain rules of the Diopside-TILE interface, section 10.3, and drives
registered ``m_axis_*`` outputs. Both FIFOs hold 16 beats, which absorb the
stalls of the stream partners.

4.3 Throughput
--------------

A 64-bit beat is two 32-bit flit payloads, and a row link carries one flit per
cycle. One beat per cycle therefore fills both row links in all cycles, and
the stream rate of 54.4 Gb/s in each direction is the rate of the two rows
together. The rate holds only if no stage between the pins loses a cycle. The
credit loop of five cycles is covered by six entries at each receiver, the
entry behind a tail requests in the tail's ST cycle, and the egress forms one
pair per cycle. The cluster testbench measures ``ingress_beats_pct`` and
``egress_beats_pct`` over back-to-back packets, and both must be 100 while
``m_axis_tready`` stays high.

4.4 Ring master and barrier
---------------------------

The ring runs from the master through (0,0) to (0,3), then (1,0) to (1,3), and
back to the master, which keeps one transaction outstanding. The cluster
registers are reached with hop count 8 through the same handshake and status
rules as a tile's. ``BAR_MASK`` is a ``clk``-domain register, so a ring reset
alone leaves a barrier in progress intact. The barrier's release rule is given
in the Diopside-TILE interface, section 10.4.

5 Floorplan
===========

5.1 Tile outline
----------------

The tile outline is derived from the area of its cells and macros at 54%
utilization, counting cells and macros over the core area, with the long axis
east-west at about 1.4:1. The plan derived a starting point of 131 x 94 um from
24,000 cells at 0.14 um2 each. The floorplan step instead sizes the core from
the synthesized netlist after the scan flops are swapped in, with 1% added for
the taps, the scan enable tree and placement repair. The table gives both
derivations, the measured one from the floorplan of run 13.

=====================  ==============  ==================  ===========================================
Item                   Plan, um2       Run 13, um2         Basis of the measured figure
=====================  ==============  ==================  ===========================================
Standard cells         3,360           4,695.9             36,142 synthesized cells with scan flops
Four 256x64 macros     2,809           2,809.0             16.72 x 42.0 um each
One 256x32 macro       351             351.1               8.36 x 42.0 um
Total                  6,520           7,856.0
Core                   12,070          14,555.2            7,856.0 x 1.01 / 0.54 = 14,694, sides rounded
Die                    131 x 94 um     145.16 x 104.16 um  1.08 um margin, 1.39:1
=====================  ==============  ==================  ===========================================

The cells average 0.13 um2, a little under the plan's figure, so the outline
grew with the cell count, and the core is 21% larger than planned. Placement
in run 13 holds 35,046 cells of 4,649.4 um2, and the routed tile of run 33
holds 37,507 cells of 4,985.7 um2. Counting the tap cells, the utilization is
54.2% placed and 56.5% routed.

5.2 Tile regions
----------------

The units are placed in the order of the data flow, from west to east.

====================  =====================================================================
Region                Content
====================  =====================================================================
West strip            west credit register, ring node, core, 256x32 SRAM (south-west, MY)
Bank A column         A0 over A1, MY (pins east), gap between them for the flit bus
Centre                MAC lanes, operand registers beside the bank pins
Bank W column         W0 over W1, R0 (pins west), with the same gap
East strip            router block, buffer manager, east output registers
====================  =====================================================================

The column widths are set in proportion to the cell area of the units in
them. Each macro sits against the core's north or south edge, and the gap of
about 7.8 um between the two macros of a column gives about 160 M4 tracks for
the west-east flit bus and the ring. M5 and M6 also cross the macros, which
block M1 to M4 only.

The macros have their M4 pins on one vertical edge and are placed R0 or MY
only, which keeps the pins on a vertical edge facing the centre. Each macro has
a hard halo of 2.16 um. A lane of 4.32 um beside its pin edge is held at 50%
placement density for the hold buffers, about five for each macro input. That
count rests on the typical-only SRAM model and is an estimate.

5.3 Tile pins
-------------

Each link has an edge of its own. The west link and the ring input sit on the west
edge just above the middle, and the east link and the ring output face them on
the east edge at the same heights, so neighbouring tiles meet straight across
a vertical channel. The north and south links sit over the east strip at the
same x, beside the router block, and meet across the horizontal channel with
the tile placed R0 in both rows. ``clk`` is at the middle of the west edge,
with ``ring_clk``, the resets, the barrier and the scan inputs below it. The
scan outputs sit on the east edge below the middle. West and east pins are on
M4 and north and south pins on M5.

The table gives the signal pins on each edge of the 145.16 x 104.16 um outline,
as placed in the abstract of the tile of run 33. Spans run from the first pin
centre to the last.

=====  ====  =====  =========  ==================  ========
Edge   Pins  Layer  Pitch, um  Span, um            Edge, um
=====  ====  =====  =========  ==================  ========
West   62    M4     0.192      y 48.06 to 61.50    104.16
East   55    M4     0.192      y 49.21 to 61.50    104.16
North  72    M5     0.096      x 120.16 to 126.97  145.16
South  72    M5     0.096      x 120.16 to 126.97  145.16
=====  ====  =====  =========  ==================  ========

The west pins take 13.4 um of their edge, of which 2.1 um are the gaps on both
sides of ``clk``. The east pins take 12.3 um, with a gap of 2.1 um between the
scan outputs and the link. The north and south pins take 6.8 um each, well
inside the east strip, which runs from the halo of the bank W column at x 103.1
um to the core edge at 144.1 um. Signal routing in the tile uses M2 to M6.

5.4 Tile grid
-------------

The tile grid has M1 and M2 rails with M5 and M6 straps at a pitch of 5.4 um.
The macros' M4 supply bars are reached by separate M5 straps at 2.7 um.
The M6 straps are the tile's supply pins.

5.5 Cluster
-----------

The cluster places the tiles in two rows of four, R0 in both rows, with
channels of at most 12 um between them. Row 0 is the north row. A west strip
of about 24 um holds the ingress beside the ``s_axis_*`` pins at the middle of
the west edge, and the reset synchronizers. An east strip of about the same
width holds the egress. Its row FIFOs sit between the two rows' east links,
and its output registers lie at y 122.6 to 142.3 um, inside the middle third
of the east edge (section 8). The ring master's host port is placed beside its
pins on the west edge. The master's node for the cluster registers, the
cluster registers and the barrier are placed where the horizontal channel
crosses the middle vertical channel, and each tile's reset leaves beside its
west edge. These positions are those of the routed cluster of run 34.

The floorplan sizes the die from the tile outline with 24 um strips, 12 um
channels and 6 um margins at the south and north edges. It then steps the
tiles by pitches rounded down to the M4 track grid (0.432 um) in x and to
eight cell rows (2.16 um) in y, so that no channel is wider than 12 um. The
channels therefore come out narrower, the first column and row move onto the
grid, and the east strip and the north margin take up the remainder. The table
gives the plan's derivation beside the tile positions of run 29, which run 34
keeps, and ``make check-channels`` measured the same channels in run 29.

=====================  ==========  ===========  ===========================================
Item                   Plan, um    Run 29, um   Basis of the measured figure
=====================  ==========  ===========  ===========================================
West strip             24          24.192       24 um rounded to the M4 track grid
Tile columns           4 x 131     4 x 145.16   tile outline (section 5.1)
Vertical channels      3 x 12      3 x 11.656   pitch 156.816 um, 157.16 um rounded down
East strip             24          24.840       remainder of the die width
Die, east-west         608         664.64       2 x 24 + 4 x 145.16 + 3 x 12
South margin           6           6.480        6 um rounded to the row grid
Tile rows              2 x 94      2 x 104.16   tile outline (section 5.1)
Horizontal channel     12          10.320       pitch 114.48 um, 116.16 um rounded down
North margin           6           7.200        remainder of the die height
Die, north-south       212         232.32       2 x 6 + 2 x 104.16 + 12
=====================  ==========  ===========  ===========================================

East-west links face each other across the vertical channels at the same
height, and north-south links across the horizontal channel at the same x.
The ring returns from (0,3) to (1,0) and from (1,3) to the master's node,
with repeaters in the strips and channels. In run 34 each bit of the first
return is routed at 856 to 860 um through eight or nine repeaters, and each
bit of the second at 421 to 449 um through three to six, because the node sits
at the middle of the cluster. Both are well within the 10 ns ring period, and
the worst ``ring_clk`` path of run 34 keeps 4.5 ns of setup slack at SS.

The clock enters at the middle of the west edge, runs east along the
horizontal channel and branches north and south up the vertical channels to
each tile's ``clk`` pin at the middle of its west edge. Column 0 is reached
from the west strip. The cluster tree balances the tile pins against the
insertion delay inside each tile, which keeps the skew between tiles within
the limit of section 6.5.

The cluster grid adds M7 straps over the tiles, joined to the tiles' M6
straps, and a mesh of M8 and M9, whose straps are the cluster's supply pins.
Signal routing in the cluster uses M2 to M7.

6 Budgets and margins
=====================

6.1 Timing basis
----------------

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV
(derates 1.05 late and 0.95 early) on cells and nets. The SRAMs have a typical
view only and carry 10% instead. Any figure that depends on SRAM timing is
an estimate. The uncertainty is 35 ps for setup and 8 ps for hold,
which leaves 1,141 ps of the 1,176 ps period to a path before its setup time.

6.2 Tile link budgets
---------------------

Link outputs leave a bare register at the edge, while link inputs need the
route lookup and the wire to the router block. The link ports are therefore
budgeted at 80% output delay and 30% input delay, against the partition's mean
clock arrival. The table gives what each side keeps.

=====================  ==============  ==========  =====================================
Side                   Delay outside   Kept, ps    Used for
=====================  ==============  ==========  =====================================
Output (flit, credit)  80%, 941 ps     200         clock-to-output and wire, about 150
Input (flit, credit)   30%, 353 ps     788         wire to the router block, lookup, FIFO
Channel                                153         1,141 - 200 - 788
=====================  ==============  ==========  =====================================

The route lookup takes about 530 ps at SS in RVT (Diopside-TILE design
review, section 1, case R11), which leaves about 250 ps of the input share for
the 120 um from the west pins to the router block and the FIFO write. The
east credit enters beside the credit counters in the east strip, and the west
input flit is the link path that crosses the tile. Skew between two
neighbouring tiles is taken from the channel's 153 ps. The barrier and reset
inputs of the tile use the same 30% and ``bar_arrive`` the same 80%. The ring
ports of the tile use 50% of the ring period.

6.3 Cluster I/O budgets
-----------------------

The specification gives the cluster port budgets at freeze. The ready signal
of each stream port is held to the share of its data. The table gives what the
cluster keeps inside, for the base and the ECO revision.

================  ===========  ================  ==========  =========
Group             Base         Kept inside, ps   ECO         Kept, ps
================  ===========  ================  ==========  =========
West ingress      529 (45%)    612               647 (55%)   494
East egress       470 (40%)    671               588 (50%)   553
Ring host ports   5 ns         4,965             5 ns        4,965
================  ===========  ================  ==========  =========

Ports are driven by ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF. The budgets
count from the mean clock arrival at the top's registers, so the insertion
delay itself cancels. Only the offset of each port register or clock gate from
that mean counts: a capturing element clocked before the mean loses the
difference from an input budget, and a launching element clocked after it
loses the difference from an output budget. The port skew limit does not
cover clock gates, so a gate on a port path (the egress output gate enabled by
``m_axis_tready``) is budgeted with its own arrival.

6.4 IR drop
-----------

The specification's static IR drop of 3% per rail is shared between the
levels, because the drops add. The tile grid is allowed 1.5% and the cluster
grid 1.5%. The macro power is counted at 4 mW for each 256x64 macro and 2 mW
for the 256x32 macro, which is 18 mW for a tile and 144 mW for the cluster.
The cell power comes from the activity of the sustained workload.

6.5 Vt mix and skew
-------------------

SLVT cells are limited to 28% of all cells. Synthesis maps to RVT and LVT only,
and SLVT cells enter through timing repair. Skew across the cluster is limited
to 100 ps. Both are measured by scripts of the project.

6.6 Cell budget
---------------

The specification gives about 24,000 cells for a tile and about 12,000 for the
cluster top, and the plan took both as its budgets before any synthesis. The
tile's 24,000 count as placed. The plan kept about 2,500 of them for repair,
namely about 1,700 hold buffers on the SRAM inputs (338 inputs at about five
each) and about 900 for scan hold repair, and gave the other 21,500 to the
units of section 3.1. That hold buffer count rested on the typical-only SRAM
model and was an estimate. The design does not meet the budget with ``LANES``
at 4. The tile is 46% over it as placed (run 13) and 56% over as routed (run
33), and the causes by unit are given in section 3.1.

The table counts the tile's cells by kind, synthesized and placed in run 13
and routed in run 33. A cell belongs to the netlist when its instance appears
in the synthesized netlist, and a cell that the flow added is known by the
name that the adding step gives it. Taps, fill and the five macros are left
out. The tables of this section and of section 3.1 are produced by
``scripts/cell_counts.tcl`` from the synthesized netlist and the placed and
routed databases.

=========================================  ======  ===========  =========  =========
Kind                                       Plan    Synthesized  Placed     Routed
=========================================  ======  ===========  =========  =========
Cells of the synthesized netlist           21,500  36,142       32,250     32,250
Repair buffers                                     0            2,135      2,210
Clock tree                                         0            0          1,342
Hold buffers                               2,500   0            0          1,041
Scan enable tree and scan port buffers             0            329        332
Port buffers                                       0            238        238
Tie cells                                          0            94         94
Total                                      24,000  36,142       35,046     37,507
=========================================  ======  ===========  =========  =========

Placement in run 13 replaces the 3,870 buffers of synthesis with 2,135 of its
own, and repair after the tree and the global route brings them to 2,210 in
the routed tile of run 33. There, the clock tree has 849 buffers, 424 dummy
loads that the tree builder adds for balance, 16 delay buffers and the 53
clones of clock gates that run 13 introduced. The scan cells are the scan
enable tree of 319 buffers and 13 buffers at the scan ports. The hold buffers
went elsewhere than planned. Of the 1,041, 678 lie on scan shift paths only,
against about 900 planned, where a flop drives the next flop's scan input
directly and the clock skew between the two must be covered by delay. Only 20
sit on SRAM inputs, against about 1,700 planned, and 343 lie on functional
paths.

The cluster top was planned at about 12,000 cells. The table counts its own
cells by kind, without the tiles, taps and fill, in the synthesized netlist of
run 28, which runs 29 and 34 carry, and in the routed database of run 34. Run
34 changed cell types only, so the routed top of run 29 has the same count.

=========================================  ======  ===========  =========
Kind                                       Plan    Synthesized  Routed
=========================================  ======  ===========  =========
Cells of the synthesized netlist           12,000  9,882        9,164
Hold buffers                                       0            4,248
Repair buffers                                     0            1,198
Clock tree                                         0            903
Tie cells                                          0            313
Port buffers                                       0            278
Scan enable tree                                   0            109
Total                                      12,000  9,882        16,213
=========================================  ======  ===========  =========

The top's logic came in under the plan, and the cells that the flow added put
it 35% over. Of the 4,248 hold buffers of run 34, 3,110 lie on scan shift
paths only, 21 end at tile inputs and 1,117 lie on functional paths, and 48 of
them pad the tiles' scan inputs to 40 ps of hold (run 29). Among the repair
buffers, 811 break long wires and 364 come from placement. The clock tree has
the tree builder's 505 buffers and 279 dummy loads, 48 trunk and tile-pin
buffers of the project's own tree, 57 buffers beside registers far from their
leaf buffer (run 29) and 14 delay buffers. Of the tie cells, 288 hold the open
north links of row 0 and south links of row 1 inactive. The ECO's budget of
cells is counted on the routed count (section 8).

7 Scan and clock gating
=======================

Full scan is used throughout. ASAP7 scan flops have no asynchronous reset,
so the design resets synchronously. The only exception is the two flops of
each reset synchronizer, which their pin clears. Synthesis maps the flops to
plain flops that have an ``SDFH*`` scan twin, and scan insertion swaps the
twins in. ``DFFHQx4`` has no scan twin and is not used. The synchronizer
flops, the reset synchronizers among them, are not scanned. Chains are split by clock domain, are stitched after placement, and
hold at most 600 flops each.

=========  ======  ============  ================================================
Level      Chains  Domain        Content
=========  ======  ============  ================================================
Tile       9       ``clk``       the tile's ``clk`` flops
Tile       1       ``ring_clk``  the ring side of the ring node
Cluster    80      both          one tile chain each, with the top's flops added
=========  ======  ============  ================================================

Each cluster chain is one tile chain, and the flops of the top are appended
to chains of the same clock domain, spread evenly. A tile chain must leave room
for its share, which is set from the top's flop count after synthesis.

Clock gates are ``ICGx*`` cells inferred in synthesis from register enables
of at least four flops, and the RTL instantiates none. Their test enable pin is
tied to ``scan_en``, which lets the gated flops shift in the ``shift`` mode.

8 ECO revision
==============

After netlist freeze the ECO revision changes the cluster's boundary in three
ways.

=================================  ========================  ==========================
Item                               Base                      ECO
=================================  ========================  ==========================
West ingress input delay           529 ps (45%)              647 ps (55%)
East egress output delay           470 ps (40%)              588 ps (50%)
``m_axis_*`` pins                  middle of the east edge   north third of the east edge
=================================  ========================  ==========================

The ECO is a script on the routed cluster database. The tiles and the clock
tree stay frozen, and at most 2% of the top's own cells may be added or moved.
The plan counted that share on its 12,000 cells as about 240. Counted on the
16,213 cells of the routed top of run 34 (section 6.6), it is 324 cells.
Closing the base's hold and slew misses needs new cells in the top, so the
share is counted again on the database that the ECO starts from. The ECO
changes no function and needs no RTL patch. Its result is proved equivalent to
the base netlist and signed off under the configuration ``cluster_eco``, with
the same limits, a frozen table and the ECO port budgets.

The pin paths of the routed base (run 34, sign-off parasitics at SS) are not a
register and a wire alone. Each ``s_axis_*`` input passes its port buffer and
up to eight hold buffers before the ingress register, and those buffers hold
FF hold at about 33 ps, so none of them can be taken out. ``m_axis_tready``
passes two hold buffers, its port buffer and one gate to the enable of the
clock gate that clocks the 65 egress output registers, whose clock arrives
about 111 ps before the mean arrival. The 118 ps that the ECO takes from each
side come out of measured slack. Ingress inputs fall from 191 to 73 ps,
``m_axis_tready`` from 283 to 165 ps and the egress outputs from 456 to
338 ps, so no cell on these paths needs to change for the budgets alone.

The egress output registers lie at y 122.6 to 142.3 um, inside the middle
third of the east edge (77.4 to 154.9 um). The ``m_axis_*`` pins therefore
start at the lower end of the north third (154.88 um) and keep their order,
layer and pitch, which makes the longest register-to-pin wire about 66 um
(17 um in the base). The move adds no register stage. Placement estimates put
the slew of the longest moved wire below 200 ps at SS, under the 320 ps limit.

9 Verification
==============

9.1 Reference model and testbenches
-----------------------------------

This specification, the interface document and a transaction-level reference
model in SystemVerilog (``model/``) come before the RTL. The tile testbench
and the cluster testbench are self-checking, are written from the documents
rather than from the RTL, and check against the model. The cluster testbench
runs the
sustained workload, which measures the stream rates over at least 2,000
cycles of back-to-back 64-beat packets and gives the activity for power.

Each reset is tested alone at both levels, in the middle of traffic, and with
an access offered in the first cycle after the reset ends. A ``rst_n`` pulse
of one cycle at the tile is among them. At the cluster, the pulses after which
an ingress beat and a ring request are offered, and the one that cuts a ring
response, last three cycles, the shortest that the interface allows, and the
testbench holds the four handshake ports to section 2.5 on every reset. Each
counterexample of the models becomes a bench case.

Mutants that survive the benches get a better test. The cluster testbench's
``vertical`` run sends streams up and down the columns into the V receive
engines of tiles 2, 3 and 6, fills a V buffer until the mesh stalls and then
drains it, and holds ingress at 100% while a MAC burst reads bank W. Three of
its checks depend on timing rather than data alone: the ring latency lets the
stream overlap the burst, a ring write lands inside a burst's W1 part, and a
``rst_n`` pulse falls at a set place against the ``ring_clk`` edge.

9.2 Figures
-----------

The figures below are measured by the benches and the flow against the targets
given. The target for the tile's cells is the plan's figure, and section 3.1
sets the measured counts beside it. The measured figures, with the run that
made each, are listed in the Diopside-TILE README, section Targets and
results.

===========================  =============  ==================================================
Figure                       Target         Measured by
===========================  =============  ==================================================
``tile_latency_cycles``      <= 5           tile testbench, head flit, no contention
``mac_busy_pct``             100            tile testbench, burst on data in the banks
``ingress_beats_pct``        100            cluster testbench, sustained workload
``egress_beats_pct``         100            cluster testbench, sustained workload
Tile cells as placed         24,000 (plan)  placement of the tile (section 3.1)
Tile utilization             54%            project script on the placed tile
SLVT share                   <= 28%         project script, both levels
Skew across the cluster, ps  <= 100         project script on the routed cluster
Static IR drop, each level   <= 1.5%        sign-off at each level
===========================  =============  ==================================================

9.3 Model checking
------------------

The link protocol and the router pipeline are checked in Murphi (rumur) before
the router RTL, and ``make model`` runs both models outside CI. The link model
(``link.m``) has two rows of two routers with flits and credits as messages,
and a message that a state does not expect is an error. The pipeline model
(``router_pipeline.m``) follows one router cycle by cycle with its FIFOs,
lookup, switch allocation, registered credit flags, counters and lookahead.
Both check ownership of outputs, delivery of every flit in order, and deadlock.
Each run and its result, from ``make model`` on the first trial, is given below.

.. list-table:: Model checking runs
   :header-rows: 1
   :widths: 24 44 16 16

   * - Run
     - Configuration
     - Result
     - States
   * - ``link_crossing``
     - Crossing multicast trees, FIFO 2, worms of 4 flits
     - Pass
     - 69,696
   * - ``link_turn_coupled``
     - Cross-row tree of R1, both rows fed by one ingress, worms of 5 flits
     - Pass
     - 650
   * - ``link_every_tree``
     - All 225 pairs of trees, FIFO 1, worms of 2 flits
     - Pass
     - 603,729
   * - ``link_shared_crossing``
     - The plan's shared local output, crossing trees
     - Deadlock, as expected
     - 5,666
   * - ``link_shared_turn_coupled``
     - The plan's shared local output, tree of R1
     - Deadlock, as expected
     - 49
   * - ``pipeline``
     - Free senders and drains, FIFO 4, two inputs and two outputs
     - Pass
     - 1,431,588
   * - ``pipeline_stream``
     - Continuous stream of back-to-back worms, FIFO 6
     - Pass, no idle cycle
     - 13
   * - ``pipeline_stream_five``
     - As above with FIFO 5
     - Idle cycle, as expected
     - 10
   * - ``pipeline_one_credit``
     - Lookahead that checks one credit only
     - Overflow, as expected
     - 138,302

The models settle three points of this specification. A vertical arrival must
have a local output of its own (V), because with a shared local output the two
crossing trees of the second review deadlock. A head granted behind a tail on
the tail's own outputs may leave only when the credit flags show a credit for
it after the tail has taken its own, so the router holds such a head in its ST
cycle until the flag is set. Six FIFO entries are needed for back-to-back worms
at full rate, because five leave one idle cycle at each worm boundary.

The models are cut down to finish within five minutes each. The link model
runs every pair of trees only at FIFO depth 1 with worms of two flits, and
leaves out the local input L, the east outputs of column 1, table writes and
dropped worms. Its credits return in the step that frees the entry, which can
only hide a delay and never a hang. The pipeline model has two inputs and two
outputs, because every input and output has the same FIFO, request and counter
logic, and runs its open configuration at FIFO depth 4. Its liveness check is
off because it did not finish, so that run relies on deadlock detection and
the credit invariants. Fairness between an input that keeps an output across
back-to-back worms and a multicast head that waits for it is not checked.

Each counterexample is replayed by a testbench run: the crossing trees
(``cluster:test=crossing``), the cross-row tree of R1 (``cluster:test=tree``),
the lookahead on the last credit (``tile:test=b2b``) and the idle cycle
at a worm boundary (``tile:test=b2b``).

9.4 Sign-off
------------

Sign-off is the installed ``signoff`` command, configured in ``signoff/`` for
``tile``, ``cluster`` and ``cluster_eco``. It checks the testbenches on RTL and
netlists, coverage and mutants, equivalence, clock-domain crossings, timing
in both modes at both corners, port budgets, electrical rules, the layout, the
power grid, IR drop, DRC and LVS. CI runs ``signoff run --only
lock,design,bench,coverage,mutants`` and ``signoff run --early`` on each level, and the flow
through global placement. ``make signoff`` rebuilds all levels to GDS and
runs everything, outside CI.

Scripts of the project cover what the command does not measure.

================================  ===============================================================
Script                            Check
================================  ===============================================================
Scan shift simulation             a pattern shifted through each chain of both levels
Four-state reset simulation       no control output unknown after reset (Icarus)
Flat timing                       the whole cluster with the tiles' netlists and parasitics
Floorplan and scan targets        utilization, keep-outs, pin sides, macro orientation, chains,
                                  routing layers, channel widths
Vt share and skew                 SLVT share, skew across the cluster
================================  ===============================================================
