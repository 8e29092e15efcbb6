// ============================================================================
// tile_router_alloc.sv : atomic multicast switch allocator
// ============================================================================

module tile_router_alloc #(
  localparam int INPUTS  = 4,
  localparam int OUTPUTS = 5
) (
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic [INPUTS-1:0]                head_valid,
  input  logic [INPUTS-1:0]                head_is_head,
  input  logic [INPUTS-1:0]                head_is_tail,
  input  logic [INPUTS-1:0][OUTPUTS-1:0]   head_mask,
  input  logic [INPUTS-1:0]                next_valid,
  input  logic [INPUTS-1:0]                next_is_head,
  input  logic [INPUTS-1:0][OUTPUTS-1:0]   next_mask,
  input  logic [OUTPUTS-1:0]               credit_ready,

  output logic [INPUTS-1:0]                pop,
  output logic [OUTPUTS-1:0][INPUTS-1:0]   owner,
  output logic [OUTPUTS-1:0]               send
);

  // Inputs W, N, S, L and outputs E, N, S, L, V. Vertical inputs reach only V,
  // and V is reached only from them.
  localparam int IN_N  = 1;
  localparam int IN_S  = 2;
  localparam int OUT_V = 4;

  // ==========================================================================
  // Worm state
  // ==========================================================================

  logic [INPUTS-1:0]              active;
  logic [INPUTS-1:0][OUTPUTS-1:0] held;
  logic [INPUTS-1:0]              move;
  logic [INPUTS-1:0]              tail_leave;
  logic [INPUTS-1:0]              discard;

  // Every branch of a worm moves in the same cycle, so a flit waits until
  // each held output has a credit. A worm with no outputs drains freely.
  for (genvar i = 0; i < INPUTS; i++) begin : g_move
    for (genvar o = 0; o < OUTPUTS; o++) begin : g_held
      assign held[i][o] = owner[o][i];
    end

    assign move[i]       = active[i] & head_valid[i] & &(~held[i] | credit_ready);
    assign tail_leave[i] = move[i] & head_is_tail[i];
    assign discard[i]    = ~active[i] & head_valid[i] & ~head_is_head[i];
    assign pop[i]        = move[i] | discard[i];
  end

  for (genvar o = 0; o < OUTPUTS; o++) begin : g_send
    assign send[o] = |(owner[o] & move);
  end

  // ==========================================================================
  // Requests
  // ==========================================================================

  // An idle input requests for the head at its FIFO head. An active input
  // requests for the entry behind its tail in the cycle the tail leaves, and
  // the outputs released by that tail count as free, so consecutive worms
  // from one input leave no idle cycle on an output.
  logic [INPUTS-1:0]              request;
  logic [INPUTS-1:0][OUTPUTS-1:0] request_mask;

  for (genvar i = 0; i < INPUTS; i++) begin : g_request
    assign request[i]      = active[i] ? (tail_leave[i] & next_valid[i] & next_is_head[i])
                                       : (head_valid[i] & head_is_head[i]);
    assign request_mask[i] = active[i] ? next_mask[i] : head_mask[i];
  end

  // ==========================================================================
  // Output availability
  // ==========================================================================

  logic [OUTPUTS-1:0] busy;
  logic [OUTPUTS-1:0] released;
  logic [OUTPUTS-1:0] usable;

  // The credit term reads the registered flag of the current cycle. A head
  // granted on the credit that the previous tail takes simply waits in its
  // switch cycle, which gives the same output timing as a later grant.
  for (genvar o = 0; o < OUTPUTS; o++) begin : g_output
    assign busy[o]     = |owner[o];
    assign released[o] = |(owner[o] & tail_leave);
    assign usable[o]   = (~busy[o] | released[o]) & credit_ready[o];
  end

  // ==========================================================================
  // Rotating priority
  // ==========================================================================

  // One pointer ranks the inputs for every output. The pointer stays on a
  // waiting input until it is granted, and its request reserves its outputs
  // against every lower-ranked head, so no multicast head starves.
  logic [INPUTS-1:0]             pointer;
  logic [INPUTS-1:0][INPUTS-1:0] higher;

  for (genvar j = 0; j < INPUTS; j++) begin : g_rank_j
    for (genvar i = 0; i < INPUTS; i++) begin : g_rank_i
      logic [INPUTS-1:0] first;
      for (genvar p = 0; p < INPUTS; p++) begin : g_pointer
        assign first[p] = ((j - p + INPUTS) % INPUTS) < ((i - p + INPUTS) % INPUTS);
      end
      assign higher[j][i] = |(pointer & first);
    end
  end

  // ==========================================================================
  // Grant
  // ==========================================================================

  logic [INPUTS-1:0] ready;
  logic [INPUTS-1:0] blocked;
  logic [INPUTS-1:0] grant;

  for (genvar i = 0; i < INPUTS; i++) begin : g_grant
    logic [INPUTS-1:0] conflict;
    for (genvar j = 0; j < INPUTS; j++) begin : g_conflict
      assign conflict[j] = higher[j][i] & request[j] & |(request_mask[j] & request_mask[i]);
    end

    assign ready[i]   = &(~request_mask[i] | usable);
    assign blocked[i] = |conflict;
    assign grant[i]   = request[i] & ready[i] & ~blocked[i];
  end

  // ==========================================================================
  // State update
  // ==========================================================================

  logic advance;

  assign advance = |(pointer & (~request | grant));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= 4'b0001;
    end else if (advance) begin
      pointer <= {pointer[INPUTS-2:0], pointer[INPUTS-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= '0;
    end else begin
      active <= grant | (active & ~tail_leave);
    end
  end

  for (genvar o = 0; o < OUTPUTS; o++) begin : g_owner_o
    for (genvar i = 0; i < INPUTS; i++) begin : g_owner_i
      if ((i == IN_N || i == IN_S) == (o == OUT_V)) begin : g_link
        logic owned;

        always_ff @(posedge clk) begin
          if (!rst_n) begin
            owned <= 1'b0;
          end else if (grant[i]) begin
            owned <= request_mask[i][o];
          end else if (tail_leave[i]) begin
            owned <= 1'b0;
          end
        end

        assign owner[o][i] = owned;
      end else begin : g_no_link
        assign owner[o][i] = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The checks start after five reset cycles in a row. At power-up the cluster's reset leaf
  // shows the tile up to four cycles of arbitrary values before the real reset arrives, and a
  // one-cycle low among them left the checks armed on arbitrary state (cluster gate-level run
  // from seed 2, run 29).
  logic [2:0] reset_cycles = 3'd0;
  logic       checks_on    = 1'b0;
  always @(posedge clk) begin
    if (rst_n) reset_cycles <= 3'd0;
    else if (reset_cycles != 3'd7) reset_cycles <= reset_cycles + 3'd1;
    if (!rst_n && reset_cycles >= 3'd4) checks_on <= 1'b1;
  end

  for (genvar o = 0; o < OUTPUTS; o++) begin : g_check
    always @(posedge clk) begin
      if (rst_n && checks_on) begin
        assert ((owner[o] & (owner[o] - 1'b1)) == '0);
      end
    end
  end

endmodule
