// ============================================================================
// reset_xcheck_tile.sv : tile control outputs known after reset
// ============================================================================

`timescale 1ns / 1ps

module reset_xcheck_tile;

  localparam int RESET_RING_CYCLES = 8;
  localparam int CHECK_CYCLES      = 400;
  localparam int OUTPUTS           = 8;

  logic       clk        = 1'b0;
  logic       ring_clk   = 1'b0;
  logic       rst_n      = 1'b0;
  logic       ring_rst_n = 1'b0;

  // Data inputs stay unknown and every valid, credit and release input stays idle, so a
  // control output can only turn unknown through the tile's own state.
  logic [33:0] unknown_flit = 'x;
  logic [7:0]  unknown_byte = 'x;
  logic [9:0]  unknown_scan = 'x;

  wire  [33:0] e_out_flit;
  wire  [33:0] n_out_flit;
  wire  [33:0] s_out_flit;
  wire  [7:0]  ring_out_data;
  wire  [9:0]  scan_out;
  wire         w_in_credit;
  wire         n_in_credit;
  wire         s_in_credit;
  wire         e_out_valid;
  wire         n_out_valid;
  wire         s_out_valid;
  wire         ring_out_valid;
  wire         bar_arrive;

  tile dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .w_in_flit      (unknown_flit),
    .w_in_valid     (1'b0),
    .w_in_credit    (w_in_credit),
    .e_out_flit     (e_out_flit),
    .e_out_valid    (e_out_valid),
    .e_out_credit   (1'b0),
    .n_in_flit      (unknown_flit),
    .n_in_valid     (1'b0),
    .n_in_credit    (n_in_credit),
    .n_out_flit     (n_out_flit),
    .n_out_valid    (n_out_valid),
    .n_out_credit   (1'b0),
    .s_in_flit      (unknown_flit),
    .s_in_valid     (1'b0),
    .s_in_credit    (s_in_credit),
    .s_out_flit     (s_out_flit),
    .s_out_valid    (s_out_valid),
    .s_out_credit   (1'b0),
    .ring_in_data   (unknown_byte),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .bar_arrive     (bar_arrive),
    .bar_release    (1'b0),
    .scan_en        (1'b0),
    .scan_in        (unknown_scan),
    .scan_out       (scan_out)
  );

  always #0.588 clk = ~clk;
  always #5.0   ring_clk = ~ring_clk;

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  wire [OUTPUTS-1:0] control = {e_out_valid, n_out_valid, s_out_valid, w_in_credit,
                                n_in_credit, s_in_credit, bar_arrive, ring_out_valid};

  function automatic string control_name(input int index);
    case (index)
      7: return "e_out_valid";
      6: return "n_out_valid";
      5: return "s_out_valid";
      4: return "w_in_credit";
      3: return "n_in_credit";
      2: return "s_in_credit";
      1: return "bar_arrive";
      0: return "ring_out_valid";
      default: return "?";
    endcase
  endfunction

  `include "reset_xcheck_body.svh"

endmodule
