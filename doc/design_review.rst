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

3 Review of the ECO revision
============================

Section 8 of the specification was reviewed against the requirements alone,
with concrete cases worked on the routed base of run 34 (its netlist, DEF and
sign-off parasitics at SS and FF). The table gives each case that showed a
fault. The cases that showed none were the ``m_axis_tready`` path at 588 ps
(+164.6 ps at SS), the slew of the moved egress wires (under 200 ps at SS with
the pins at the top of the edge), the frozen tree's skew to the egress
registers (within 27 ps of the mean), hold at FF on every stream port (at
least +32.6 ps), the cells that the boundary change needs (none) and the shift
mode (at least 8,897 ps of setup, no pin clash with ``scan_out``).

.. list-table:: Findings of the ECO review
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - E1
     - The ECO freezes the tree and allows 2% of new cells, but the base it
       starts from misses hold at FF (-11.1 ps on 29 endpoints, run 34) and
       slew at SS (38 pins, worst 468.9 ps at ``wire3289/A``). Three of the
       slew misses lie on the ``ring_clk`` tree net that feeds
       ``clock_near_55`` and ``clock_near_56`` over about 220 um, which only a
       new clock buffer mends, so the revision cannot pass sign-off as
       specified.
     - Serious
     - The base closes its own misses before the ECO is made: the tree stage
       feeds far clock buffers through repeaters, long wires are buffered
       before routing, and the routed top's hold is repaired after its
       balance. The ECO is then run on that base, and whatever the base still
       misses stays listed for both revisions.
     - Cluster closure run 36; ECO runs 35 and 37 and their sign-off.
   * - E2
     - Section 8 placed the egress output registers between the middle and
       the north third of the east edge. They lie at y 122.6 to 142.3 um,
       inside the middle third (77.4 to 154.9 um), and the register-to-pin
       wire grows from 17 um to between 66 um (pins from 154.88 um) and
       105 um (pins at the top of the edge).
     - Minor
     - Section 8 gives the measured positions, and the moved pins start at
       the lower end of the north third.
     - Wire lengths of the moved egress nets in the ECO run records.
   * - E3
     - Section 8 called each pin path one register and a wire. The ingress
       inputs pass up to eight hold buffers (``s_axis_tdata[2]``, 326.5 ps at
       SS) that FF hold needs, and ``m_axis_tready`` ends at the enable of
       the egress output clock gate ``u_egress/_8318_``, clocked 111 ps before
       the mean arrival, which the port skew check does not see.
     - Minor
     - Section 8 describes the measured paths, and the 118 ps per side come
       out of measured slack (ingress 191.2 to 73.2 ps, ``m_axis_tready``
       282.6 to 164.6 ps). Section 6.3 budgets a port's clock gate by its own
       arrival.
     - Port paths at both budgets in the ECO run records; sign-off slack of
       ``cluster_eco``.
   * - E4
     - Section 6.3 said that the insertion delay at the port registers helps
       the input budgets. The budgets count from the mean arrival, so the
       insertion delay cancels, and read literally the sentence gave the
       ``m_axis_tready`` gate 553 + 556 ps where it has 553 - 111 ps.
     - Minor
     - Section 6.3 now counts only each element's offset from the mean.
     - Sign-off port budgets of both configurations.
   * - E5
     - The ECO's 2% was given as about 240 of 12,000 cells. The routed top of
       run 34 has 16,213 cells (324 allowed) and its synthesized netlist 9,882
       (198 allowed), so the figure matched neither reading.
     - Minor
     - The share is counted on the routed top that the ECO starts from, by
       the cell census, and bounded by a goal of ``cluster_eco``.
     - Goal on ``cells_added + cells_moved`` in the ECO sign-off.
