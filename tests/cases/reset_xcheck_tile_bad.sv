// ============================================================================
// reset_xcheck_tile_bad.sv : tile whose east valid register lacks a reset
// ============================================================================

module tile (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic [33:0] w_in_flit,
  input  logic        w_in_valid,
  output logic        w_in_credit,
  output logic [33:0] e_out_flit,
  output logic        e_out_valid,
  input  logic        e_out_credit,
  input  logic [33:0] n_in_flit,
  input  logic        n_in_valid,
  output logic        n_in_credit,
  output logic [33:0] n_out_flit,
  output logic        n_out_valid,
  input  logic        n_out_credit,
  input  logic [33:0] s_in_flit,
  input  logic        s_in_valid,
  output logic        s_in_credit,
  output logic [33:0] s_out_flit,
  output logic        s_out_valid,
  input  logic        s_out_credit,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  output logic        bar_arrive,
  input  logic        bar_release,
  input  logic        scan_en,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  // The valid follows the unknown flit's head mark and is never reset.
  always_ff @(posedge clk) begin
    e_out_valid <= w_in_flit[33];
  end

  assign e_out_flit     = w_in_flit;
  assign w_in_credit    = 1'b0;
  assign n_in_credit    = 1'b0;
  assign s_in_credit    = 1'b0;
  assign n_out_flit     = '0;
  assign n_out_valid    = 1'b0;
  assign s_out_flit     = '0;
  assign s_out_valid    = 1'b0;
  assign ring_out_data  = '0;
  assign ring_out_valid = 1'b0;
  assign bar_arrive     = 1'b0;
  assign scan_out       = '0;

endmodule
