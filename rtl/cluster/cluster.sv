// ============================================================================
// cluster.sv : cluster top with eight tiles and shared logic
// ============================================================================

module cluster (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  input  logic [7:0]  ring_cmd_data,
  input  logic        ring_cmd_valid,
  output logic        ring_cmd_ready,
  output logic [7:0]  ring_rsp_data,
  output logic        ring_rsp_valid,

  input  logic        scan_en,
  input  logic [79:0] scan_in,
  output logic [79:0] scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic [7:0] tile_rst_n;
  logic [7:0] tile_ring_rst_n;
  logic       port_rst_n;
  logic       ring_port_rst_n;
  logic       ingress_rst_n;
  logic       egress_rst_n;
  logic       top_rst_n;
  logic       master_ring_rst_n;

  cluster_reset u_reset (
    .clk               (clk),
    .ring_clk          (ring_clk),
    .rst_n             (rst_n),
    .ring_rst_n        (ring_rst_n),
    .tile_rst_n        (tile_rst_n),
    .port_rst_n        (port_rst_n),
    .ingress_rst_n     (ingress_rst_n),
    .egress_rst_n      (egress_rst_n),
    .top_rst_n         (top_rst_n),
    .tile_ring_rst_n   (tile_ring_rst_n),
    .ring_port_rst_n   (ring_port_rst_n),
    .master_ring_rst_n (master_ring_rst_n)
  );

  // ==========================================================================
  // Mesh links, indexed [row][column]
  // ==========================================================================

  logic [1:0][3:0][33:0] w_in_flit;
  logic [1:0][3:0]       w_in_valid;
  logic [1:0][3:0]       w_in_credit;
  logic [1:0][3:0][33:0] e_out_flit;
  logic [1:0][3:0]       e_out_valid;
  logic [1:0][3:0]       e_out_credit;
  logic [1:0][3:0][33:0] n_in_flit;
  logic [1:0][3:0]       n_in_valid;
  logic [1:0][3:0]       n_out_credit;
  logic [1:0][3:0][33:0] s_in_flit;
  logic [1:0][3:0]       s_in_valid;
  logic [1:0][3:0]       s_out_credit;

  // The row 0 north and row 1 south sides lead off the cluster, so these
  // outputs are left unread.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][3:0]       n_in_credit;
  logic [1:0][3:0][33:0] n_out_flit;
  logic [1:0][3:0]       n_out_valid;
  logic [1:0][3:0]       s_in_credit;
  logic [1:0][3:0][33:0] s_out_flit;
  logic [1:0][3:0]       s_out_valid;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [1:0][33:0] ingress_flit;
  logic [1:0]       ingress_valid;
  logic [1:0]       egress_credit;

  for (genvar row = 0; row < 2; row++) begin : g_row
    // west to east
    assign w_in_flit[row][0]    = ingress_flit[row];
    assign w_in_valid[row][0]   = ingress_valid[row];
    for (genvar column = 1; column < 4; column++) begin : g_column
      assign w_in_flit[row][column]      = e_out_flit[row][column-1];
      assign w_in_valid[row][column]     = e_out_valid[row][column-1];
      assign e_out_credit[row][column-1] = w_in_credit[row][column];
    end
    assign e_out_credit[row][3] = egress_credit[row];
  end

  for (genvar column = 0; column < 4; column++) begin : g_vertical
    // row 0 south output into row 1 north input
    assign n_in_flit[1][column]    = s_out_flit[0][column];
    assign n_in_valid[1][column]   = s_out_valid[0][column];
    assign s_out_credit[0][column] = n_in_credit[1][column];

    // row 1 north output into row 0 south input
    assign s_in_flit[0][column]    = n_out_flit[1][column];
    assign s_in_valid[0][column]   = n_out_valid[1][column];
    assign n_out_credit[1][column] = s_in_credit[0][column];

    // outer edges tied inactive
    assign n_in_flit[0][column]    = 34'd0;
    assign n_in_valid[0][column]   = 1'b0;
    assign n_out_credit[0][column] = 1'b0;
    assign s_in_flit[1][column]    = 34'd0;
    assign s_in_valid[1][column]   = 1'b0;
    assign s_out_credit[1][column] = 1'b0;
  end

  // ==========================================================================
  // Ring, barrier and scan nets, indexed by tile t = 4 * row + column
  // ==========================================================================

  // ring_data[t] enters tile t, ring_data[8] returns to the master
  logic [8:0][7:0] ring_data;
  logic [8:0]      ring_valid;
  logic [7:0]      bar_arrive;
  logic            bar_release;

  // ==========================================================================
  // Tiles
  // ==========================================================================

  tile u_tile_0_0 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (tile_rst_n[0]),
    .ring_rst_n     (tile_ring_rst_n[0]),
    .w_in_flit      (w_in_flit[0][0]),
    .w_in_valid     (w_in_valid[0][0]),
    .w_in_credit    (w_in_credit[0][0]),
    .e_out_flit     (e_out_flit[0][0]),
    .e_out_valid    (e_out_valid[0][0]),
    .e_out_credit   (e_out_credit[0][0]),
    .n_in_flit      (n_in_flit[0][0]),
    .n_in_valid     (n_in_valid[0][0]),
    .n_in_credit    (n_in_credit[0][0]),
    .n_out_flit     (n_out_flit[0][0]),
    .n_out_valid    (n_out_valid[0][0]),
    .n_out_credit   (n_out_credit[0][0]),
    .s_in_flit      (s_in_flit[0][0]),
    .s_in_valid     (s_in_valid[0][0]),
    .s_in_credit    (s_in_credit[0][0]),
    .s_out_flit     (s_out_flit[0][0]),
    .s_out_valid    (s_out_valid[0][0]),
    .s_out_credit   (s_out_credit[0][0]),
    .ring_in_data   (ring_data[0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_out_data  (ring_data[1]),
    .ring_out_valid (ring_valid[1]),
    .bar_arrive     (bar_arrive[0]),
    .bar_release    (bar_release),
    .scan_en        (scan_en),
    .scan_in        (scan_in[9:0]),
    .scan_out       (scan_out[9:0])
  );

  tile u_tile_0_1 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (tile_rst_n[1]),
    .ring_rst_n     (tile_ring_rst_n[1]),
    .w_in_flit      (w_in_flit[0][1]),
    .w_in_valid     (w_in_valid[0][1]),
    .w_in_credit    (w_in_credit[0][1]),
    .e_out_flit     (e_out_flit[0][1]),
    .e_out_valid    (e_out_valid[0][1]),
    .e_out_credit   (e_out_credit[0][1]),
    .n_in_flit      (n_in_flit[0][1]),
    .n_in_valid     (n_in_valid[0][1]),
    .n_in_credit    (n_in_credit[0][1]),
    .n_out_flit     (n_out_flit[0][1]),
    .n_out_valid    (n_out_valid[0][1]),
    .n_out_credit   (n_out_credit[0][1]),
    .s_in_flit      (s_in_flit[0][1]),
    .s_in_valid     (s_in_valid[0][1]),
    .s_in_credit    (s_in_credit[0][1]),
    .s_out_flit     (s_out_flit[0][1]),
    .s_out_valid    (s_out_valid[0][1]),
    .s_out_credit   (s_out_credit[0][1]),
    .ring_in_data   (ring_data[1]),
    .ring_in_valid  (ring_valid[1]),
    .ring_out_data  (ring_data[2]),
    .ring_out_valid (ring_valid[2]),
    .bar_arrive     (bar_arrive[1]),
    .bar_release    (bar_release),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:10]),
    .scan_out       (scan_out[19:10])
  );

  tile u_tile_0_2 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (tile_rst_n[2]),
    .ring_rst_n     (tile_ring_rst_n[2]),
    .w_in_flit      (w_in_flit[0][2]),
    .w_in_valid     (w_in_valid[0][2]),
    .w_in_credit    (w_in_credit[0][2]),
    .e_out_flit     (e_out_flit[0][2]),
    .e_out_valid    (e_out_valid[0][2]),
    .e_out_credit   (e_out_credit[0][2]),
    .n_in_flit      (n_in_flit[0][2]),
    .n_in_valid     (n_in_valid[0][2]),
    .n_in_credit    (n_in_credit[0][2]),
    .n_out_flit     (n_out_flit[0][2]),
    .n_out_valid    (n_out_valid[0][2]),
    .n_out_credit   (n_out_credit[0][2]),
    .s_in_flit      (s_in_flit[0][2]),
    .s_in_valid     (s_in_valid[0][2]),
    .s_in_credit    (s_in_credit[0][2]),
    .s_out_flit     (s_out_flit[0][2]),
    .s_out_valid    (s_out_valid[0][2]),
    .s_out_credit   (s_out_credit[0][2]),
    .ring_in_data   (ring_data[2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_out_data  (ring_data[3]),
    .ring_out_valid (ring_valid[3]),
    .bar_arrive     (bar_arrive[2]),
    .bar_release    (bar_release),
    .scan_en        (scan_en),
    .scan_in        (scan_in[29:20]),
    .scan_out       (scan_out[29:20])
  );

  tile u_tile_0_3 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (tile_rst_n[3]),
    .ring_rst_n     (tile_ring_rst_n[3]),
    .w_in_flit      (w_in_flit[0][3]),
    .w_in_valid     (w_in_valid[0][3]),
    .w_in_credit    (w_in_credit[0][3]),
    .e_out_flit     (e_out_flit[0][3]),
    .e_out_valid    (e_out_valid[0][3]),
    .e_out_credit   (e_out_credit[0][3]),
    .n_in_flit      (n_in_flit[0][3]),
    .n_in_valid     (n_in_valid[0][3]),
    .n_in_credit    (n_in_credit[0][3]),
    .n_out_flit     (n_out_flit[0][3]),
    .n_out_valid    (n_out_valid[0][3]),
    .n_out_credit   (n_out_credit[0][3]),
    .s_in_flit      (s_in_flit[0][3]),
    .s_in_valid     (s_in_valid[0][3]),
    .s_in_credit    (s_in_credit[0][3]),
    .s_out_flit     (s_out_flit[0][3]),
    .s_out_valid    (s_out_valid[0][3]),
    .s_out_credit   (s_out_credit[0][3]),
    .ring_in_data   (ring_data[3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_out_data  (ring_data[4]),
    .ring_out_valid (ring_valid[4]),
    .bar_arrive     (bar_arrive[3]),
    .bar_release    (bar_release),
    .scan_en        (scan_en),
    .scan_in        (scan_in[39:30]),
    .scan_out       (scan_out[39:30])
  );

  tile u_tile_1_0 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (tile_rst_n[4]),
    .ring_rst_n     (tile_ring_rst_n[4]),
    .w_in_flit      (w_in_flit[1][0]),
    .w_in_valid     (w_in_valid[1][0]),
    .w_in_credit    (w_in_credit[1][0]),
    .e_out_flit     (e_out_flit[1][0]),
    .e_out_valid    (e_out_valid[1][0]),
    .e_out_credit   (e_out_credit[1][0]),
    .n_in_flit      (n_in_flit[1][0]),
    .n_in_valid     (n_in_valid[1][0]),
    .n_in_credit    (n_in_credit[1][0]),
    .n_out_flit     (n_out_flit[1][0]),
    .n_out_valid    (n_out_valid[1][0]),
    .n_out_credit   (n_out_credit[1][0]),
    .s_in_flit      (s_in_flit[1][0]),
    .s_in_valid     (s_in_valid[1][0]),
    .s_in_credit    (s_in_credit[1][0]),
    .s_out_flit     (s_out_flit[1][0]),
    .s_out_valid    (s_out_valid[1][0]),
    .s_out_credit   (s_out_credit[1][0]),
    .ring_in_data   (ring_data[4]),
    .ring_in_valid  (ring_valid[4]),
    .ring_out_data  (ring_data[5]),
    .ring_out_valid (ring_valid[5]),
    .bar_arrive     (bar_arrive[4]),
    .bar_release    (bar_release),
    .scan_en        (scan_en),
    .scan_in        (scan_in[49:40]),
    .scan_out       (scan_out[49:40])
  );

  tile u_tile_1_1 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (tile_rst_n[5]),
    .ring_rst_n     (tile_ring_rst_n[5]),
    .w_in_flit      (w_in_flit[1][1]),
    .w_in_valid     (w_in_valid[1][1]),
    .w_in_credit    (w_in_credit[1][1]),
    .e_out_flit     (e_out_flit[1][1]),
    .e_out_valid    (e_out_valid[1][1]),
    .e_out_credit   (e_out_credit[1][1]),
    .n_in_flit      (n_in_flit[1][1]),
    .n_in_valid     (n_in_valid[1][1]),
    .n_in_credit    (n_in_credit[1][1]),
    .n_out_flit     (n_out_flit[1][1]),
    .n_out_valid    (n_out_valid[1][1]),
    .n_out_credit   (n_out_credit[1][1]),
    .s_in_flit      (s_in_flit[1][1]),
    .s_in_valid     (s_in_valid[1][1]),
    .s_in_credit    (s_in_credit[1][1]),
    .s_out_flit     (s_out_flit[1][1]),
    .s_out_valid    (s_out_valid[1][1]),
    .s_out_credit   (s_out_credit[1][1]),
    .ring_in_data   (ring_data[5]),
    .ring_in_valid  (ring_valid[5]),
    .ring_out_data  (ring_data[6]),
    .ring_out_valid (ring_valid[6]),
    .bar_arrive     (bar_arrive[5]),
    .bar_release    (bar_release),
    .scan_en        (scan_en),
    .scan_in        (scan_in[59:50]),
    .scan_out       (scan_out[59:50])
  );

  tile u_tile_1_2 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (tile_rst_n[6]),
    .ring_rst_n     (tile_ring_rst_n[6]),
    .w_in_flit      (w_in_flit[1][2]),
    .w_in_valid     (w_in_valid[1][2]),
    .w_in_credit    (w_in_credit[1][2]),
    .e_out_flit     (e_out_flit[1][2]),
    .e_out_valid    (e_out_valid[1][2]),
    .e_out_credit   (e_out_credit[1][2]),
    .n_in_flit      (n_in_flit[1][2]),
    .n_in_valid     (n_in_valid[1][2]),
    .n_in_credit    (n_in_credit[1][2]),
    .n_out_flit     (n_out_flit[1][2]),
    .n_out_valid    (n_out_valid[1][2]),
    .n_out_credit   (n_out_credit[1][2]),
    .s_in_flit      (s_in_flit[1][2]),
    .s_in_valid     (s_in_valid[1][2]),
    .s_in_credit    (s_in_credit[1][2]),
    .s_out_flit     (s_out_flit[1][2]),
    .s_out_valid    (s_out_valid[1][2]),
    .s_out_credit   (s_out_credit[1][2]),
    .ring_in_data   (ring_data[6]),
    .ring_in_valid  (ring_valid[6]),
    .ring_out_data  (ring_data[7]),
    .ring_out_valid (ring_valid[7]),
    .bar_arrive     (bar_arrive[6]),
    .bar_release    (bar_release),
    .scan_en        (scan_en),
    .scan_in        (scan_in[69:60]),
    .scan_out       (scan_out[69:60])
  );

  tile u_tile_1_3 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (tile_rst_n[7]),
    .ring_rst_n     (tile_ring_rst_n[7]),
    .w_in_flit      (w_in_flit[1][3]),
    .w_in_valid     (w_in_valid[1][3]),
    .w_in_credit    (w_in_credit[1][3]),
    .e_out_flit     (e_out_flit[1][3]),
    .e_out_valid    (e_out_valid[1][3]),
    .e_out_credit   (e_out_credit[1][3]),
    .n_in_flit      (n_in_flit[1][3]),
    .n_in_valid     (n_in_valid[1][3]),
    .n_in_credit    (n_in_credit[1][3]),
    .n_out_flit     (n_out_flit[1][3]),
    .n_out_valid    (n_out_valid[1][3]),
    .n_out_credit   (n_out_credit[1][3]),
    .s_in_flit      (s_in_flit[1][3]),
    .s_in_valid     (s_in_valid[1][3]),
    .s_in_credit    (s_in_credit[1][3]),
    .s_out_flit     (s_out_flit[1][3]),
    .s_out_valid    (s_out_valid[1][3]),
    .s_out_credit   (s_out_credit[1][3]),
    .ring_in_data   (ring_data[7]),
    .ring_in_valid  (ring_valid[7]),
    .ring_out_data  (ring_data[8]),
    .ring_out_valid (ring_valid[8]),
    .bar_arrive     (bar_arrive[7]),
    .bar_release    (bar_release),
    .scan_en        (scan_en),
    .scan_in        (scan_in[79:70]),
    .scan_out       (scan_out[79:70])
  );

  // ==========================================================================
  // Ingress and egress
  // ==========================================================================

  logic pair_error;

  cluster_ingress u_ingress (
    .clk           (clk),
    .rst_n         (ingress_rst_n),
    .port_rst_n    (port_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .row0_flit     (ingress_flit[0]),
    .row0_valid    (ingress_valid[0]),
    .row0_credit   (w_in_credit[0][0]),
    .row1_flit     (ingress_flit[1]),
    .row1_valid    (ingress_valid[1]),
    .row1_credit   (w_in_credit[1][0])
  );

  cluster_egress u_egress (
    .clk           (clk),
    .rst_n         (egress_rst_n),
    .port_rst_n    (port_rst_n),
    .row0_flit     (e_out_flit[0][3]),
    .row0_valid    (e_out_valid[0][3]),
    .row0_credit   (egress_credit[0]),
    .row1_flit     (e_out_flit[1][3]),
    .row1_valid    (e_out_valid[1][3]),
    .row1_credit   (egress_credit[1]),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .pair_error    (pair_error)
  );

  // ==========================================================================
  // Ring master, cluster registers and barrier
  // ==========================================================================

  logic        acc_valid;
  logic        acc_write;
  logic [15:0] acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_done;
  logic [31:0] acc_rdata;
  logic [1:0]  acc_status;
  logic [7:0]  bar_mask;
  logic [7:0]  bar_arrived;

  cluster_ring_master u_ring_master (
    .ring_clk        (ring_clk),
    .ring_rst_n      (master_ring_rst_n),
    .ring_port_rst_n (ring_port_rst_n),
    .clk             (clk),
    .rst_n           (top_rst_n),
    .ring_cmd_data   (ring_cmd_data),
    .ring_cmd_valid  (ring_cmd_valid),
    .ring_cmd_ready  (ring_cmd_ready),
    .ring_rsp_data   (ring_rsp_data),
    .ring_rsp_valid  (ring_rsp_valid),
    .ring_out_data   (ring_data[0]),
    .ring_out_valid  (ring_valid[0]),
    .ring_in_data    (ring_data[8]),
    .ring_in_valid   (ring_valid[8]),
    .acc_valid       (acc_valid),
    .acc_write       (acc_write),
    .acc_addr        (acc_addr),
    .acc_wdata       (acc_wdata),
    .acc_done        (acc_done),
    .acc_rdata       (acc_rdata),
    .acc_status      (acc_status)
  );

  cluster_regs u_regs (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .acc_valid   (acc_valid),
    .acc_write   (acc_write),
    .acc_addr    (acc_addr),
    .acc_wdata   (acc_wdata),
    .acc_done    (acc_done),
    .acc_rdata   (acc_rdata),
    .acc_status  (acc_status),
    .bar_mask    (bar_mask),
    .bar_arrived (bar_arrived),
    .pair_error  (pair_error)
  );

  cluster_barrier u_barrier (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .bar_arrive  (bar_arrive),
    .bar_mask    (bar_mask),
    .bar_arrived (bar_arrived),
    .bar_release (bar_release)
  );

endmodule
