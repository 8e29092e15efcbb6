.. ============================================================================
.. interface.rst : ports, registers and transfer rules of tile and cluster
.. ============================================================================

==================================
Diopside-TILE interface
==================================

1 Conventions
=============

Diopside-TILE is a cluster of eight inference tiles in two rows of four, with a
stream ingress on the west, a stream egress on the east, a register ring and a
barrier. This document gives what can be seen at the ports of the tile and of
the cluster and in their registers. Tile (r,c) sits in row r (0 north, 1 south)
and column c (0 west to 3 east), and its index is t = 4r + c.

Two clocks are used. ``clk`` runs at 850 MHz (1.176 ns) and ``ring_clk`` at
100 MHz (10 ns), and they are asynchronous to each other. All registers are
32 bits wide and little-endian, and all reset values are 0 unless a table says
otherwise. Bits outside the listed fields read as 0, and writes to them are
ignored.

2 Tile ports
============

The tile is a hardened partition that is placed eight times. Its resets are
synchronous because the cluster delivers them from registers. The tile ports
are listed below by edge.

.. list-table:: Tile ports
   :header-rows: 1
   :widths: 22 7 7 12 52

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Main clock
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - Synchronous reset of the ``clk`` domain, active low
   * - ``ring_rst_n``
     - in
     - 1
     - ``ring_clk``
     - Synchronous reset of the ``ring_clk`` domain, active low
   * - ``w_in_flit``
     - in
     - 34
     - ``clk``
     - West input flit
   * - ``w_in_valid``
     - in
     - 1
     - ``clk``
     - West input flit valid
   * - ``w_in_credit``
     - out
     - 1
     - ``clk``
     - One pulse for each freed west input FIFO entry
   * - ``e_out_flit``
     - out
     - 34
     - ``clk``
     - East output flit
   * - ``e_out_valid``
     - out
     - 1
     - ``clk``
     - East output flit valid
   * - ``e_out_credit``
     - in
     - 1
     - ``clk``
     - One pulse for each entry freed downstream
   * - ``n_in_*``, ``s_in_*``
     - 
     - 
     - ``clk``
     - North and south input links, as the west input
   * - ``n_out_*``, ``s_out_*``
     - 
     - 
     - ``clk``
     - North and south output links, as the east output
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - Ring byte from the previous node
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - Ring byte valid
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - Ring byte to the next node
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - Ring byte valid
   * - ``bar_arrive``
     - out
     - 1
     - ``clk``
     - The tile waits at the barrier (level)
   * - ``bar_release``
     - in
     - 1
     - ``clk``
     - Barrier release (one-cycle pulse)
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable
   * - ``scan_in``
     - in
     - 10
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 10
     -
     - Scan chain outputs

Every output of the tile is driven by a register at its edge.

3 Links
=======

3.1 Flits
---------

A flit is 34 bits wide. Its fields are given below.

.. list-table:: Flit fields
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Content
   * - 33
     - Head mark
   * - 32
     - Tail mark
   * - 31:0
     - Payload, or in a head flit the header (bits 4:0 stream number 0 to 31,
       bits 31:5 carried unchanged)

A packet is a head flit followed by body flits and a tail flit. A head flit
carries no payload. A single flit with both marks is a header-only packet.

3.2 Transfers and credits
-------------------------

Each link output has a credit counter that starts at 6, the depth of the
receiving FIFO. A flit is sent by asserting valid for one cycle, and only with
a credit. The receiver writes every valid flit into its FIFO and pulses its
credit output once for each entry that it frees. The credit pulse is
registered, so the loop from send to a usable credit is five cycles.

Every link partner is reset by the same ``rst_n``. While ``rst_n`` is low,
valid and credit outputs are 0, input flits are ignored and the counters return
to 6. A flit presented in the first cycle after ``rst_n`` is sampled high is
accepted.

4 Router
========

4.1 Outputs and the routing table
---------------------------------

The router has the inputs W, N, S and L and the outputs E, N, S, L and V.
Output L delivers flits that arrived on W or L into the buffer manager, and
output V delivers flits that arrived on N or S. A head flit looks up its stream
in ``ROUTE`` in the cycle it arrives, and its worm keeps the resulting mask
until the tail has left. The mask bits are E (bit 0), N (bit 1), S (bit 2) and
L (bit 3). The following rules apply to the mask in this order.

1. A head that arrived on N or S keeps only bit L, which selects output V. Any
   of E, N or S dropped sets ``STATUS.turn_err``.
2. A bit for an output that ``OUT_EN`` disables is dropped and sets
   ``STATUS.disabled_err``. ``OUT_EN.L`` enables both L and V.
3. A head whose mask is then empty is discarded with its whole worm, up to and
   including its tail, and sets ``STATUS.noroute_err``. Credits are returned for
   the discarded flits.

4.2 Timing
----------

A head flit on ``w_in`` in cycle 0 appears on ``e_out`` in cycle 3 when the
router is empty. The head is granted only when every output of its mask is
free and has a credit, and each flit of a worm leaves on all its branches in
the same cycle. Back-to-back worms from one input leave no idle output cycle
when their outputs have credit.

4.3 Contention
--------------

The following outcomes are defined where requests meet in the router.

.. list-table:: Router contention
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two heads request a common output
     - One rotating priority over W, N, S and L decides for every output. The
       loser waits. Neither holds any output meanwhile. The priority's pointer
       moves on by one input in each cycle in which its input has no head
       requesting or is granted, so it stops at the first waiting input that it
       reaches.
   * - Two heads with disjoint masks
     - Both may be granted in the same cycle.
   * - A head that waits for a credit
     - The priority stays on its input until it is granted, and heads of lower
       rank are not granted any output of its mask meanwhile. No input is
       starved.
   * - A body or tail flit with no worm in progress
     - Discarded, with its credit returned. No error bit is set.
   * - A head that arrives on the pins in its predecessor tail's ST cycle
     - This happens only after a gap upstream. One idle output cycle follows,
       once.
   * - A ``ROUTE`` write while its stream is in flight
     - Heads that arrive after the write cycle use the new entry. A worm in
       flight keeps its mask. The compiler changes an entry only while its
       stream is idle.
   * - An ``OUT_EN`` write during traffic
     - As for ``ROUTE``: it applies to heads that arrive after the write.

5 Buffer manager
================

5.1 Circular buffers
--------------------

Eight circular buffers hold tensors in the banks. Each has a base word address
(bit 9 selects bank W, bits 8:0 the word), a size of 1 to 512 words, a read
pointer, a write pointer and a count. Writing ``BUF_CFG`` clears the pointers
and the count. The compiler keeps every buffer inside its bank (base plus size
at most 512).

5.2 Receiving
-------------

Two receive engines take flits from router outputs L and V, each through a
FIFO of six entries with its own packing register. A head flit selects a buffer
through ``STREAM_MAP``. A head whose entry is not valid is discarded with its
worm and sets ``STATUS.nomap_err``. Body and tail flits are packed in pairs,
the first into bits 31:0 and the second into bits 63:32 of a word. A tail that
leaves a word half full writes it with bits 63:32 at 0. Each word is written at
base plus write pointer, after which the write pointer advances modulo the size
and the count rises by one. While a buffer is full its engine stops, so its
FIFO fills and the router output backs up.

5.3 Sending
-----------

A write to ``SEND`` sends one packet from a buffer to the router's L input: a
head flit with the stream number and ``SEND_HDR[31:5]``, then two flits for
each word (bits 31:0 first), the last one marked as tail. Each word is read at
base plus read pointer, after which the read pointer advances and the count
falls by one. The engine waits while the count is 0. A write to ``SEND`` while
it is busy is ignored.

5.4 Producers and consumers
---------------------------

A program that has written n words into a buffer's space announces them with
``BUF_PUSH`` (write pointer and count rise by n). A consumer that has finished
with n words releases them with ``BUF_POP``. A push beyond the size or a pop
below zero leaves the buffer undefined. When two engines write one buffer at
the same time their words interleave in a free order, so the compiler gives
each buffer one producer at a time.

6 Banks and the MAC
===================

6.1 Banks
---------

Bank A holds activations and bank W weights. Each bank is 512 words of 64 bits
in two macros, and word address bit 8 selects the macro (A0 words 0 to 255, A1
words 256 to 511, and W0 and W1 alike). Byte i of a word is bits 8i+7 to 8i.

6.2 Arbitration
---------------

Each macro has its own arbiter. The requesters are ranked as follows.

.. list-table:: Bank macro arbitration, highest first
   :header-rows: 1
   :widths: 10 30 60

   * - Rank
     - Requester
     - Rule
   * - 1
     - A read-modify-write in progress
     - Holds the macro for its three cycles (read, merge, write)
   * - 2
     - MAC burst
     - Reserves every macro that its A range, W range and result word touch,
       from start to the result write. Nobody else is granted a reserved
       macro. A burst starts only when no read-modify-write is in progress on
       its macros.
   * - 3
     - Buffer manager
     - One 64-bit access per cycle, round robin between its engines
   * - 4
     - Ring bank window
     - Read, or read-modify-write for a 32-bit write
   * - 5
     - Core
     - Read, or read-modify-write for a store of 8, 16 or 32 bits

A read-modify-write starts only in a cycle in which no higher requester asks
for its macro. Every write narrower than 64 bits is a read-modify-write.

6.3 MAC bursts
--------------

A burst reads ``MAC_LEN`` vector pairs, A at ``MAC_A`` + k and W at ``MAC_W`` +
k, with addresses wrapping inside their bank. The flattened byte n = 8k + i
goes to lane n mod ``LANES``, which adds the product of the two signed bytes to
its 32-bit accumulator (wrapping). With ``CLEAR`` the accumulators are cleared
at the start. At the end, result byte i is the accumulator of lane i shifted
right arithmetically by ``MAC_SHIFT`` and saturated to -128 to 127, and bytes
of lanes that do not exist are 0. With ``MAC_OUT.enable`` the result is written
as one word at ``MAC_OUT.addr``. ``MAC_CYCLES`` counts the cycles from the
first products to the last products of the latest burst, and a burst that is
never stalled gives ceil(8 ``MAC_LEN`` / ``LANES``). Registers are sampled at
the start, and a start while busy is ignored.

7 Core
======

The core runs RV32E (base integer instructions, registers x0 to x15) from the
instruction SRAM. It is held in reset while ``CTRL.run`` is 0 and starts at
address 0 when ``run`` is set. ``ecall`` and ``ebreak`` stop it and set
``STATUS.halted``. An illegal instruction, a misaligned access, a jump or taken
branch to an address that is not a multiple of 4, a fetch beyond 0x3FC or an
access outside the map stops it and sets ``STATUS.fault``. The core's address
map is given below.

.. list-table:: Core address map
   :header-rows: 1
   :widths: 35 65

   * - Address
     - Content
   * - 0x0000_0000 to 0x0000_03FF
     - Instruction SRAM, fetch only
   * - 0x1000_0000 to 0x1000_0FFF
     - Bank A, word w at byte 8w
   * - 0x1000_1000 to 0x1000_1FFF
     - Bank W
   * - 0x2000_0000 to 0x2000_0FFF
     - Tile registers, aligned 32-bit accesses only

The core's data (stack and variables) lives in bank W words 448 to 511
(0x1000_1E00 to 0x1000_1FFF). Buffers and MAC bursts do not use that region
while the core runs. A register access from the ring and one from the core in
the same cycle are served ring first.

8 Tile registers
================

The tile registers are reached from the ring at the offsets below and from the
core at 0x2000_0000 plus the offset. From the ring, any other offset or a
misaligned address is answered with status 2. From the core, an unlisted
offset is a fault. A read of a write-only register returns 0, from the ring
with status 0 and from the core without a fault.

.. list-table:: Tile registers
   :header-rows: 1
   :widths: 14 16 14 56

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - [0] run. Every write stops the core for one cycle, so writing 1 restarts
       it at address 0. ``run`` keeps its value when the core stops.
   * - 0x004
     - ``STATUS``
     - R, W1C [5:2]
     - [0] halted, [1] fault, [2] turn_err, [3] disabled_err, [4] noroute_err,
       [5] nomap_err. Bits 1:0 clear when ``CTRL`` is written.
   * - 0x008
     - ``OUT_EN``
     - RW
     - [0] E, [1] N, [2] S, [3] L and V
   * - 0x00C
     - ``MAC_CYCLES``
     - R
     - Cycles of the latest MAC burst
   * - 0x080 + 4s
     - ``STREAM_MAP[s]``
     - RW
     - [3] valid, [2:0] buffer
   * - 0x100 + 4s
     - ``ROUTE[s]``
     - RW
     - [3:0] output mask
   * - 0x200 + 4b
     - ``BUF_CFG[b]``
     - RW
     - [9:0] base, [25:16] size
   * - 0x240 + 4b
     - ``BUF_COUNT[b]``
     - R
     - Words held
   * - 0x260 + 4b
     - ``BUF_PUSH[b]``
     - W
     - Words produced
   * - 0x280 + 4b
     - ``BUF_POP[b]``
     - W
     - Words consumed
   * - 0x2A0 + 4b
     - ``BUF_RPTR[b]``
     - R
     - Read pointer
   * - 0x2C0 + 4b
     - ``BUF_WPTR[b]``
     - R
     - Write pointer
   * - 0x300
     - ``SEND``
     - W start, R [0] busy
     - [4:0] stream, [7:5] buffer, [17:8] words (1 to 512)
   * - 0x304
     - ``SEND_HDR``
     - RW
     - [31:5] header bits of the next head flit
   * - 0x400
     - ``MAC_A``
     - RW
     - [8:0] bank A word
   * - 0x404
     - ``MAC_W``
     - RW
     - [8:0] bank W word
   * - 0x408
     - ``MAC_LEN``
     - RW
     - [9:0] vectors (1 to 512)
   * - 0x40C
     - ``MAC_SHIFT``
     - RW
     - [4:0] requantization shift
   * - 0x410
     - ``MAC_OUT``
     - RW
     - [9:0] result word (bit 9 bank), [16] enable
   * - 0x414
     - ``MAC_CTRL``
     - W, R [0] busy
     - [0] start, [1] clear accumulators. [1] clears the accumulators at the
       start of this burst, and has no effect without [0].
   * - 0x420 + 4i
     - ``MAC_ACC[i]``
     - R
     - Accumulator of lane i (0 for lanes that do not exist)
   * - 0x440
     - ``MAC_RES_LO``
     - R
     - Result bytes 3:0
   * - 0x444
     - ``MAC_RES_HI``
     - R
     - Result bytes 7:4
   * - 0x500
     - ``BAR``
     - W [0] arrive, R [0] waiting
     - Barrier arrival
   * - 0x1000 + 4k
     - ``IMEM[k]``
     - RW, ring only
     - Instruction word k (0 to 255). An access stalls the core's fetch for one
       cycle.
   * - 0x4000 to 0x4FFF
     - Bank A window
     - RW, ring only
     - 32-bit access at the core's byte offset
   * - 0x5000 to 0x5FFF
     - Bank W window
     - RW, ring only
     - 32-bit access at the core's byte offset

Writing ``BAR[0]`` with 1 asserts ``bar_arrive``. Writing 0 has no effect.
``bar_arrive`` is low from the second cycle after the cycle in which
``bar_release`` is high. A tile must not write ``BAR[0]`` with 1 while ``BAR``
reads 1.

9 Register ring
===============

9.1 Frames
----------

Bytes move one per ``ring_clk`` cycle while valid is asserted, and gaps are
allowed. Each tile node is one register stage. A frame has seven bytes, as
given below.

.. list-table:: Ring frame
   :header-rows: 1
   :widths: 12 88

   * - Byte
     - Content
   * - 0
     - [7:6] type (2 write request, 3 read request, 1 response, 0 invalid),
       [5:4] status, [3:0] hop count
   * - 1
     - Address bits 15:8
   * - 2
     - Address bits 7:0
   * - 3 to 6
     - Data bits 7:0, 15:8, 23:16 and 31:24

The ring runs from the master through tiles 0 to 7 and back to the master. A
node that receives a request with hop count 0 executes it and forwards
nothing of it. Otherwise it forwards the request with the hop count lowered by
one. Responses and invalid frames are forwarded unchanged. A request issued
with hop count 8 reaches the master with hop count 0 and addresses the cluster
registers. A request that reaches the master with any other count is answered
with status 2.

9.2 Execution and status
------------------------

The executing node passes the access to its ``clk`` domain and, when it is
done, sends a response frame with hop count 0, the request's address, and the
read data (0 for a write). The status values are given below.

.. list-table:: Response status
   :header-rows: 1
   :widths: 12 88

   * - Status
     - Meaning
   * - 0
     - Done
   * - 1
     - The ``clk`` domain of the node was in reset when the request arrived, or
       a ``clk`` reset aborted the access
   * - 2
     - No register at that address, or the hop count was too large
   * - 3
     - Not used

9.3 Resets
----------

A reset of one clock domain alone neither replays nor invents a ring access.

* While ``rst_n`` is low, a node answers every request at once with status 1.
  An access that the ``clk`` domain had not finished when ``rst_n`` fell is
  answered with status 1. The access is not performed after the reset ends,
  whatever the length of the reset pulse.
* While ``ring_rst_n`` is low, the ring carries nothing and, from the third
  edge of ``ring_clk`` after the fall, the master accepts no command
  (Diopside-TILE specification, section 2.5). Frames in flight are lost. An
  access that the ``clk`` domain had already taken is completed there, and no
  response is sent for it. No ``clk``-domain register changes because of a
  ring reset.

9.4 Master
----------

The host sends request frames on ``ring_cmd_*`` and receives response frames
on ``ring_rsp_*``. One transaction is outstanding at a time: ``ring_cmd_ready``
falls after the seventh byte of a request and rises again after the seventh
byte of its response has been sent. ``ring_rsp_valid`` has no backpressure.

10 Cluster
==========

10.1 Ports
----------

The cluster ports are listed below. Both resets are asynchronous at the
cluster and must be held low for at least three cycles of their own clock.

.. list-table:: Cluster ports
   :header-rows: 1
   :widths: 24 7 7 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``, ``ring_clk``
     - in
     - 1
     -
     - Clocks
   * - ``rst_n``
     - in
     - 1
     -
     - Reset of the ``clk`` domain, asynchronous, active low
   * - ``ring_rst_n``
     - in
     - 1
     -
     - Reset of the ``ring_clk`` domain, asynchronous, active low
   * - ``s_axis_tdata``
     - in
     - 64
     - ``clk``
     - Ingress data
   * - ``s_axis_tvalid``, ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - Ingress valid and last beat
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - Ingress ready, registered
   * - ``m_axis_tdata``
     - out
     - 64
     - ``clk``
     - Egress data, registered
   * - ``m_axis_tvalid``, ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - Egress valid and last beat, registered
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - Egress ready
   * - ``ring_cmd_data``
     - in
     - 8
     - ``ring_clk``
     - Request byte
   * - ``ring_cmd_valid``
     - in
     - 1
     - ``ring_clk``
     - Request byte valid
   * - ``ring_cmd_ready``
     - out
     - 1
     - ``ring_clk``
     - Request byte accepted
   * - ``ring_rsp_data``
     - out
     - 8
     - ``ring_clk``
     - Response byte
   * - ``ring_rsp_valid``
     - out
     - 1
     - ``ring_clk``
     - Response byte valid
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 80
     -
     - Scan chains

10.2 Ingress
------------

A beat transfers when ``s_axis_tvalid`` and ``s_axis_tready`` are both high.
The low half of a beat goes to row 0 and the high half to row 1. The first beat
after a reset and the beat after each beat with ``s_axis_tlast`` start a
packet, and both of their flits carry a head mark. Bits 36:32 of such a beat
are replaced by bits 4:0, so both heads carry the stream number. The beat with
``s_axis_tlast`` gives both flits a tail mark. A beat leaves the 16-beat FIFO
only when both rows have a credit. ``s_axis_tready`` is low while the ``clk``
domain is in reset. The ingress sustains one beat per cycle.

10.3 Egress
-----------

The egress takes the east links of tiles (0,3) and (1,3), each through a FIFO
of six entries. When both rows have a flit, it forms a beat from row 0 (bits
31:0) and row 1 (bits 63:32) if both are heads of the same stream with equal
tail marks, or both are not heads and have equal tail marks. The tail mark
gives ``m_axis_tlast``. Any other pair sets the sticky pair error
(``STATUS[0]`` of the cluster registers), and each row then discards flits up
to and including its next tail before pairing resumes. The mismatched flits are
the first that each row discards, so a row whose mismatched flit is a tail
discards nothing more. ``m_axis_tvalid`` is low while the ``clk`` domain is in
reset. The egress sustains one beat per cycle while ``m_axis_tready`` is high.

10.4 Barrier
------------

The barrier releases all tiles with a one-cycle pulse on ``bar_release`` when
``BAR_MASK`` is not 0 and every tile in the mask asserts ``bar_arrive``. After a
release it waits until no tile in the mask asserts ``bar_arrive`` before it can
release again. A tile outside the mask takes no part in the decision, but
the release pulse reaches every tile, so a tile outside the mask that waits at
the barrier is released with the others.

10.5 Cluster registers
----------------------

The cluster registers are reached with hop count 8 and live in the ``clk``
domain. They are listed below.

.. list-table:: Cluster registers
   :header-rows: 1
   :widths: 14 16 14 56

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ``BAR_MASK``
     - RW
     - [7:0] participating tiles
   * - 0x004
     - ``STATUS``
     - R, W1C
     - [0] egress pair error
   * - 0x008
     - ``BAR_ARRIVED``
     - R
     - [7:0] ``bar_arrive`` of each tile

10.6 Mesh
---------

Tile (r,c) drives the west input of (r,c+1). Tile (0,c) drives the north input
of (1,c) from its south output, and (1,c) drives the south input of (0,c) from
its north output. The north inputs of row 0 and the south inputs of row 1 are
tied inactive, and the outputs there lead nowhere, so the configuration must
disable them in ``OUT_EN``.

11 Compiler rules
=================

The two rows are joined at both ends of the cluster, and several resources are
shared. The hardware relies on the compiler for the following rules.

1. The two halves of one packet never meet at one output.
2. The streams that leave column 3 on the two rows are paired, with the same
   stream number and length. In one configuration all egress traffic comes from
   one source pair that sends its packets in the same order on both rows.
3. A ``ROUTE`` or ``STREAM_MAP`` entry is changed only while its stream is idle.
4. Every destination buffer holds everything that its producers can send before
   its consumption is certain to proceed. Where the data flow does not bound
   that amount, barriers do.
5. Each buffer has one producer at a time and stays inside its bank.
6. The core's data lives in bank W words 448 to 511.
7. The outputs that lead off the cluster are disabled.
