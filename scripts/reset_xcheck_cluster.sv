// ============================================================================
// reset_xcheck_cluster.sv : cluster control outputs known after reset
// ============================================================================

`timescale 1ns / 1ps

module reset_xcheck_cluster;

  localparam int RESET_RING_CYCLES = 8;
  localparam int CHECK_CYCLES      = 400;
  localparam int TILE_OUTPUTS      = 8;
  localparam int OUTPUTS           = 4 + 8 * TILE_OUTPUTS;

  logic       clk        = 1'b0;
  logic       ring_clk   = 1'b0;
  logic       rst_n      = 1'b0;
  logic       ring_rst_n = 1'b0;

  // Data inputs stay unknown and every valid and ready input stays idle.
  logic [63:0] unknown_beat = 'x;
  logic [7:0]  unknown_byte = 'x;
  logic [79:0] unknown_scan = 'x;

  wire         s_axis_tready;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  wire         ring_cmd_ready;
  wire  [7:0]  ring_rsp_data;
  wire         ring_rsp_valid;
  wire  [79:0] scan_out;

  cluster dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .s_axis_tdata   (unknown_beat),
    .s_axis_tvalid  (1'b0),
    .s_axis_tlast   (1'bx),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (1'b0),
    .ring_cmd_data  (unknown_byte),
    .ring_cmd_valid (1'b0),
    .ring_cmd_ready (ring_cmd_ready),
    .ring_rsp_data  (ring_rsp_data),
    .ring_rsp_valid (ring_rsp_valid),
    .scan_en        (1'b0),
    .scan_in        (unknown_scan),
    .scan_out       (scan_out)
  );

  always #0.588 clk = ~clk;
  always #5.0   ring_clk = ~ring_clk;

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  // The cluster's own ports, then the control outputs of every tile inside it
  `define TILE_CONTROL(tile) {dut.tile.e_out_valid, dut.tile.n_out_valid, dut.tile.s_out_valid, \
                              dut.tile.w_in_credit, dut.tile.n_in_credit, dut.tile.s_in_credit, \
                              dut.tile.bar_arrive, dut.tile.ring_out_valid}

  wire [OUTPUTS-1:0] control = {`TILE_CONTROL(u_tile_1_3), `TILE_CONTROL(u_tile_1_2),
                                `TILE_CONTROL(u_tile_1_1), `TILE_CONTROL(u_tile_1_0),
                                `TILE_CONTROL(u_tile_0_3), `TILE_CONTROL(u_tile_0_2),
                                `TILE_CONTROL(u_tile_0_1), `TILE_CONTROL(u_tile_0_0),
                                s_axis_tready, m_axis_tvalid, ring_cmd_ready, ring_rsp_valid};

  function automatic string control_name(input int index);
    string tile_outputs [TILE_OUTPUTS] = '{"ring_out_valid", "bar_arrive", "s_in_credit", "n_in_credit",
                                           "w_in_credit", "s_out_valid", "n_out_valid", "e_out_valid"};
    string ports [4] = '{"ring_rsp_valid", "ring_cmd_ready", "m_axis_tvalid", "s_axis_tready"};
    int    tile;
    if (index < 4) return ports[index];
    tile = (index - 4) / TILE_OUTPUTS;
    return $sformatf("u_tile_%0d_%0d.%s", tile / 4, tile % 4, tile_outputs[(index - 4) % TILE_OUTPUTS]);
  endfunction

  `include "reset_xcheck_body.svh"

endmodule
