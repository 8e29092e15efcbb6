// ============================================================================
// tile_router_output.sv : router output register and credit counter
// ============================================================================

module tile_router_output (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        send,
  input  logic [33:0] send_flit,
  output logic        credit_ready,

  output logic [33:0] out_flit,
  output logic        out_valid,
  input  logic        out_credit
);

  localparam int CREDITS = 6;

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      out_flit <= send_flit;
    end
  end

  // ==========================================================================
  // Credit counter
  // ==========================================================================

  // The count is kept as a thermometer code (bit k set while more than k
  // credits remain), so bit 0 is the registered credit flag and an update is
  // a one-place shift with no carry chain.
  logic               credit_return;
  logic [CREDITS-1:0] credits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= out_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= '1;
    end else if (credit_return && !send) begin
      credits <= {credits[CREDITS-2:0], 1'b1};
    end else if (send && !credit_return) begin
      credits <= {1'b0, credits[CREDITS-1:1]};
    end
  end

  assign credit_ready = credits[0];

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
      assert (!(send && !credits[0]));
      assert (!(credit_return && !send && credits[CREDITS-1]));
    end
  end

endmodule
