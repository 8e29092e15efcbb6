// ============================================================================
// cluster_ring_master.sv : host port and end node of the ring
// ============================================================================

module cluster_ring_master (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_port_rst_n,
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  ring_cmd_data,
  input  logic        ring_cmd_valid,
  output logic        ring_cmd_ready,
  output logic [7:0]  ring_rsp_data,
  output logic        ring_rsp_valid,

  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,

  output logic        acc_valid,
  output logic        acc_write,
  output logic [15:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic [31:0] acc_rdata,
  input  logic [1:0]  acc_status
);

  localparam logic [1:0] TYPE_RESPONSE   = 2'b01;
  localparam logic [1:0] STATUS_UNMAPPED = 2'd2;

  // ==========================================================================
  // Host commands
  // ==========================================================================

  logic       transfer;
  logic       frame_sent;
  logic       frame_answered;
  logic       outstanding;
  logic [2:0] command_position;

  assign transfer   = ring_cmd_valid & ring_cmd_ready;
  assign frame_sent = transfer & (command_position == 3'd6);

  // One transaction is outstanding, from the last command byte to the last
  // response byte.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      command_position <= 3'd0;
      outstanding      <= 1'b0;
      ring_out_valid   <= 1'b0;
    end else begin
      if (transfer) begin
        command_position <= (command_position == 3'd6) ? 3'd0 : command_position + 3'd1;
      end
      outstanding    <= frame_sent | (outstanding & ~frame_answered);
      ring_out_valid <= transfer;
    end
  end

  // Ready and the response valid also drop on ring_port_rst_n, which falls a
  // cycle after the pin, so the host sees no transfer while the reset is
  // still on its way to the master.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n || !ring_port_rst_n) begin
      ring_cmd_ready <= 1'b0;
    end else begin
      ring_cmd_ready <= ~(frame_sent | (outstanding & ~frame_answered));
    end
  end

  always_ff @(posedge ring_clk) begin
    if (transfer) begin
      ring_out_data <= ring_cmd_data;
    end
  end

  // ==========================================================================
  // Cluster register node (hop 8)
  // ==========================================================================

  logic [7:0] node_data;
  logic       node_valid;

  tile_ring_node u_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (node_data),
    .ring_out_valid (node_valid),
    .acc_valid      (acc_valid),
    .acc_write      (acc_write),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_done       (acc_done),
    .acc_rdata      (acc_rdata),
    .acc_status     (acc_status)
  );

  // ==========================================================================
  // Responses to the host
  // ==========================================================================

  logic [2:0] response_position;
  logic       refused;
  logic       refuse_now;

  // A request still addressed beyond the cluster registers comes back with
  // status 2 and zero data. Responses and invalid frames pass unchanged.
  assign refuse_now     = node_valid & (response_position == 3'd0) & node_data[7];
  assign frame_answered = node_valid & (response_position == 3'd6);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      response_position <= 3'd0;
      refused           <= 1'b0;
    end else begin
      if (node_valid) begin
        response_position <= (response_position == 3'd6) ? 3'd0 : response_position + 3'd1;
        if (response_position == 3'd0) begin
          refused <= node_data[7];
        end
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n || !ring_port_rst_n) begin
      ring_rsp_valid <= 1'b0;
    end else begin
      ring_rsp_valid <= node_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (node_valid) begin
      if (refuse_now) begin
        ring_rsp_data <= {TYPE_RESPONSE, STATUS_UNMAPPED, 4'd0};
      end else if (refused & (response_position >= 3'd3)) begin
        ring_rsp_data <= 8'd0;
      end else begin
        ring_rsp_data <= node_data;
      end
    end
  end

endmodule
