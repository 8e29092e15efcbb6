.. ============================================================================
.. design_review.rst : review findings against the plan and their cover
.. ============================================================================

=============================
Diopside-TILE design review
=============================

1 Findings
==========

Each finding of the plan's review below has a concrete failing case. The
table gives the case, its severity, the fix that the specification now carries
and the test or run that covers it. Bench runs are named by their plusargs
(``tile:test=turn`` is the run ``+test=r2`` of the tile testbench).

.. list-table:: Findings of the first review
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - The north half of a packet turns south at (0,0) toward the local output
       of (1,0), which the south half of the same packet already holds. The
       north half runs out of credits, the ingress stops both rows, and the
       cluster hangs.
     - Serious
     - Turn rule of R2, and the compiler rule that both halves of one packet
       never meet at one output (interface specification, section 11).
     - Murphi link model; ``cluster:test=tree`` (legal cross-row tree at full
       rate).
   * - R2
     - Two multicast worms hold E plus a vertical output in neighbouring
       routers and each waits for the E output that the other holds.
     - Serious
     - Flits from N or S go only to the local side. Other mask bits are dropped
       and set the sticky turn error.
     - Murphi link model; ``tile:test=turn``.
   * - R3
     - The egress pairs flits by position, so rows of different lengths, unequal
       stream numbers or a reset mid-packet mix packets without an error.
     - Serious
     - Stream number in both heads, pairing head with head of the same stream
       and tail with tail, sticky pair error and drain of both rows, first beat
       after reset is a head.
     - ``cluster:test=pair_error`` and ``cluster:test=reset_clk``.
   * - R4
     - The next head reaches the FIFO head only after the tail's ST cycle, so
       every 64-flit packet takes 65 cycles.
     - Serious
     - The entry behind a tail requests in the tail's ST cycle, and the worm's
       own outputs count as free.
     - Murphi pipeline model; ``tile:test=b2b``; cluster workload figures.
   * - R5
     - A 32-bit store to offset 4 of a bank word overwrites offset 0, because
       the macros have no write mask.
     - Serious
     - Every write narrower than 64 bits is a read-modify-write. The MAC
       reserves the macros of its burst, and the core's data lives in bank W
       words 448 to 511.
     - ``tile:test=core_mac``.
   * - R6
     - With six lanes taking byte i of each vector, bytes 6 and 7 need a second
       cycle in which four lanes idle.
     - Minor
     - An operand buffer hands each lane one byte per cycle from the vector
       stream.
     - ``tile:test=mac`` at the chosen ``LANES``.
   * - R7
     - The credit loop is five cycles, so six entries leave one spare, and any
       added register costs throughput.
     - Minor
     - The loop and FIFO depth are stated, and any register added on the loop
       adds an entry.
     - Murphi pipeline model; cluster workload figures.
   * - R8
     - A reset of one clock domain alone breaks the ring handshake, so an
       access is replayed after release or invented.
     - Serious
     - The reset side's handshake register follows its synchronized peer, an
       access caught by a ``clk`` reset is answered with status 1, and a frame
       for a tile in reset is answered at once with status 1.
     - ``tile:test=rst_clk``, ``tile:test=rst_ring``; ``cluster:test=reset_clk``, ``cluster:test=reset_ring``.
   * - R9
     - A ring reset alone clears the barrier's participation mask while tiles
       wait.
     - Serious
     - The mask is a ``clk``-domain register written through the handshake.
     - ``cluster:test=barrier``.
   * - R10
     - With ``scan_en`` held at 1 in shift, flops behind clock gates are not
       timed and shift hold is never repaired.
     - Serious
     - ``scan_en`` is a timed input in ``shift`` and is held at 0 only in
       ``func``.
     - Sign-off timing of ``shift`` at FF at both levels; scan shift
       simulation. Tile (run 33): ``shift`` passes setup (+6.38 ns) and hold
       (+15.6 ps at SS, +4.3 ps at FF) in sign-off, and all ten chains shift on
       the routed netlist. Cluster (run 34): ``shift`` passes setup at every
       corner and misses hold by 11.1 ps at FF on 28 endpoints (run 29: 39.8
       ps on 71), the same early-to-late top register pairs as in ``func``;
       all 80 chains shift on the routed netlists.
   * - R11
     - The route lookup does not fit a 60% input budget on the links.
     - Serious
     - Table, FIFOs, allocator and crossbar form one router block in the east
       strip, and the link ports are budgeted at 30% input and 80% output
       delay.
     - Placed tile timing at SS; tile sign-off timing. Run 13 at SS: link
       outputs +22.3 ps at worst (``n_out_flit``), link inputs +153.5 ps at
       worst (``w_in``), measured in OpenSTA on the routed tile and the flow's
       parasitics with the ``func`` constraints; the tile's worst path
       (-4.4 ps) was internal. Run 33 (threshold swaps on that path only):
       sign-off setup +5.4 ps at SS over every endpoint, links included.
   * - R12
     - Refill through the 32-bit local port cannot keep eight lanes busy.
     - Serious
     - ``mac_busy_pct`` is defined over a burst on data already in the banks,
       and the sustained rate depends on data reuse.
     - ``tile:test=mac``.
   * - R13
     - The unit estimates leave no room for hold, scan and repair buffers.
     - Minor
     - The 24,000 cells count as placed, about 2,500 of them repair cells.
     - Trial synthesis and placement cell counts in the run records. Run 13:
       36,142 synthesized, 35,046 placed and 37,504 routed (37,507 after the
       ECO of run 33), so the tile stays about 46% over the 24,000 cells.

2 Second review
===============

A second review of the plan and the requirements added four cases. The table
gives each case and its outcome in the design.

.. list-table:: Findings of the second review
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - Two multicast worms cross between the rows. Stream 1 holds L and S at
       (0,1) and waits for L at (1,1), which stream 2 holds together with N.
       Both worms move in lockstep, so neither can release its local output.
     - Serious
     - Flits that arrive from N or S leave on a local output of their own (V),
       with its own receive FIFO and packing register in the buffer manager,
       so they never wait for an output held by a W or L worm.
     - Murphi link model (the plan's variant deadlocks, the design does not);
       ``tile:test=crossing``; ``cluster:test=crossing``.
   * - S2
     - A full circular buffer blocks the west FIFO of its tile and with it the
       stream that is needed to empty the buffer.
     - Serious
     - Compiler rule: each destination buffer holds everything its producers
       can send before its consumption is certain to proceed, and barriers
       bound the amount where the data flow does not.
     - ``tile:test=buffer_full`` and ``cluster:test=buffer_full`` (stall and resume after
       the buffer is released).
   * - S3
     - Two egress streams leave column 3 of both rows in different orders, so
       the egress sees unequal heads and drains two valid packets.
     - Serious
     - Compiler rule: in one configuration all egress traffic comes from one
       source pair that sends its packets in the same order on both rows.
     - ``cluster:test=egress_order`` (pair error and drain as specified).
   * - S4
     - A short ``rst_n`` pulse clears the acknowledge toggle while the ring side
       still holds the request, so the last ring write is replayed into the
       reset tile.
     - Serious
     - The acknowledge register is never cleared by ``rst_n``. It follows the
       synchronized request while the ``clk`` domain is in reset, so a pulse of
       any length neither replays nor invents an access.
     - ``tile:test=short_pulse`` (pulses of 16 cycles and of 1 cycle).
