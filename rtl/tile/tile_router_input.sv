// ============================================================================
// tile_router_input.sv : router input FIFO with route lookup
// ============================================================================

module tile_router_input #(
  parameter  bit VERTICAL     = 1'b0,
  // A vertical input keeps only the local bit, which selects output V, so its
  // table view is {L, any of E/N/S} and its mask is one bit wide.
  localparam int LOOKUP_WIDTH = VERTICAL ? 2 : 4,
  localparam int MASK_WIDTH   = VERTICAL ? 1 : 4
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [33:0]                   in_flit,
  input  logic                          in_valid,
  output logic                          in_credit,

  input  logic [31:0][LOOKUP_WIDTH-1:0] route_table,
  input  logic [MASK_WIDTH-1:0]         enable,

  input  logic                          pop,
  output logic [33:0]                   head_flit,
  output logic                          head_valid,
  output logic [MASK_WIDTH-1:0]         head_mask,
  output logic                          next_valid,
  output logic                          next_is_head,
  output logic [MASK_WIDTH-1:0]         next_mask,

  output logic                          err_turn,
  output logic                          err_disabled,
  output logic                          err_noroute
);

  localparam int DEPTH = 6;
  localparam int WIDTH = 34 + MASK_WIDTH;

  // ==========================================================================
  // Route lookup
  // ==========================================================================

  logic [LOOKUP_WIDTH-1:0] table_entry;
  logic [MASK_WIDTH-1:0]   lookup_mask;
  logic                    turned;
  logic                    disabled;
  logic                    write_head;

  assign table_entry = route_table[in_flit[4:0]];

  if (VERTICAL) begin : g_vertical
    assign lookup_mask = table_entry[1] & enable;
    assign disabled    = table_entry[1] & ~enable[0];
    assign turned      = table_entry[0];
  end else begin : g_horizontal
    assign lookup_mask = table_entry & enable;
    assign disabled    = |(table_entry & ~enable);
    assign turned      = 1'b0;
  end

  assign write_head   = in_valid & in_flit[33];
  assign err_turn     = write_head & turned;
  assign err_disabled = write_head & disabled;
  assign err_noroute  = write_head & ~|lookup_mask;

  // ==========================================================================
  // Shifting FIFO
  // ==========================================================================

  // Entry 0 is always the oldest flit, so the crossbar and the allocator read
  // register outputs without a read multiplexer.
  logic [DEPTH-1:0]            filled;
  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [WIDTH-1:0]            write_data;

  assign write_data = {lookup_mask, in_flit};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
    end else if (in_valid && !pop) begin
      filled <= {filled[DEPTH-2:0], 1'b1};
    end else if (pop && !in_valid) begin
      filled <= {1'b0, filled[DEPTH-1:1]};
    end
  end

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic above;
    logic below;
    logic load;

    if (k == DEPTH - 1) begin : g_last
      assign above = 1'b0;
    end else begin : g_inner
      assign above = filled[k+1];
    end

    if (k == 0) begin : g_first
      assign below = 1'b1;
    end else begin : g_later
      assign below = filled[k-1];
    end

    // write slot is the last filled entry when popping, else the first free
    assign load = in_valid & (pop ? (filled[k] & ~above) : (~filled[k] & below));

    if (k == DEPTH - 1) begin : g_tail_slot
      logic [WIDTH-1:0] slot;

      always_ff @(posedge clk) begin
        if (load) begin
          slot <= write_data;
        end
      end

      assign entry[k] = slot;
    end else begin : g_shift_slot
      logic [WIDTH-1:0] slot;

      always_ff @(posedge clk) begin
        if (pop && above) begin
          slot <= entry[k+1];
        end else if (load) begin
          slot <= write_data;
        end
      end

      assign entry[k] = slot;
    end
  end

  // ==========================================================================
  // FIFO head and lookahead entry
  // ==========================================================================

  assign head_flit    = entry[0][33:0];
  assign head_valid   = filled[0];
  assign head_mask    = entry[0][WIDTH-1:34];
  assign next_valid   = filled[1];
  assign next_is_head = entry[1][33];
  assign next_mask    = entry[1][WIDTH-1:34];

  // ==========================================================================
  // Credit return
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_credit <= 1'b0;
    end else begin
      in_credit <= pop;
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

  always @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(in_valid && !pop && filled[DEPTH-1]));
      assert (!(pop && !filled[0]));
    end
  end

endmodule
