// ============================================================================
// tile_router.sv : multicast wormhole router of the tile
// ============================================================================

module tile_router (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [33:0] w_in_flit,
  input  logic        w_in_valid,
  output logic        w_in_credit,
  input  logic [33:0] n_in_flit,
  input  logic        n_in_valid,
  output logic        n_in_credit,
  input  logic [33:0] s_in_flit,
  input  logic        s_in_valid,
  output logic        s_in_credit,

  output logic [33:0] e_out_flit,
  output logic        e_out_valid,
  input  logic        e_out_credit,
  output logic [33:0] n_out_flit,
  output logic        n_out_valid,
  input  logic        n_out_credit,
  output logic [33:0] s_out_flit,
  output logic        s_out_valid,
  input  logic        s_out_credit,

  output logic [33:0] rt_l_flit,
  output logic        rt_l_valid,
  input  logic        bm_l_credit,
  output logic [33:0] rt_v_flit,
  output logic        rt_v_valid,
  input  logic        bm_v_credit,
  input  logic [33:0] bm_flit,
  input  logic        bm_valid,
  output logic        rt_credit,

  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  // only the low four bits of a register write are stored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] reg_rdata,

  output logic        rt_err_turn,
  output logic        rt_err_disabled,
  output logic        rt_err_noroute
);

  localparam int INPUTS  = 4;
  localparam int OUTPUTS = 5;

  // input index
  localparam int IN_W = 0;
  localparam int IN_N = 1;
  localparam int IN_S = 2;
  localparam int IN_L = 3;

  // output index, equal to the mask bit for E, N, S and L
  localparam int OUT_E = 0;
  localparam int OUT_N = 1;
  localparam int OUT_S = 2;
  localparam int OUT_L = 3;
  localparam int OUT_V = 4;

  // ==========================================================================
  // Register bus
  // ==========================================================================

  logic [3:0]       out_enable;
  logic [31:0][3:0] route;
  logic             enable_hit;
  logic             route_hit;
  logic [4:0]       route_index;

  assign enable_hit  = reg_addr == 12'h008;
  assign route_hit   = (reg_addr[11:7] == 5'b00010) & (reg_addr[1:0] == 2'b00);
  assign route_index = reg_addr[6:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_enable <= '0;
    end else if (reg_valid && reg_write && enable_hit) begin
      out_enable <= reg_wdata[3:0];
    end
  end

  for (genvar s = 0; s < 32; s++) begin : g_route
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        route[s] <= '0;
      end else if (reg_valid && reg_write && route_hit && route_index == s) begin
        route[s] <= reg_wdata[3:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (reg_valid && !reg_write && enable_hit) begin
      reg_rdata <= {28'd0, out_enable};
    end else if (reg_valid && !reg_write && route_hit) begin
      reg_rdata <= {28'd0, route[route_index]};
    end else begin
      reg_rdata <= '0;
    end
  end

  // ==========================================================================
  // Inputs
  // ==========================================================================

  // Vertical arrivals look up only {L, any of E/N/S}, so the OR is taken once
  // per entry here rather than after each lookup.
  logic [31:0][1:0] route_vertical;

  for (genvar s = 0; s < 32; s++) begin : g_vertical_view
    assign route_vertical[s] = {route[s][3], |route[s][2:0]};
  end

  logic [INPUTS-1:0][33:0]        head_flit;
  logic [INPUTS-1:0]              head_valid;
  logic [INPUTS-1:0][OUTPUTS-1:0] head_mask;
  logic [INPUTS-1:0]              next_valid;
  logic [INPUTS-1:0]              next_is_head;
  logic [INPUTS-1:0][OUTPUTS-1:0] next_mask;
  logic [INPUTS-1:0]              pop;
  logic [INPUTS-1:0]              err_turn;
  logic [INPUTS-1:0]              err_disabled;
  logic [INPUTS-1:0]              err_noroute;
  logic [3:0]                     w_head_mask;
  logic [3:0]                     w_next_mask;
  logic [3:0]                     l_head_mask;
  logic [3:0]                     l_next_mask;
  logic                           n_head_mask;
  logic                           n_next_mask;
  logic                           s_head_mask;
  logic                           s_next_mask;

  tile_router_input #(
    .VERTICAL     (1'b0)
  ) u_input_w (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_flit      (w_in_flit),
    .in_valid     (w_in_valid),
    .in_credit    (w_in_credit),
    .route_table  (route),
    .enable       (out_enable),
    .pop          (pop[IN_W]),
    .head_flit    (head_flit[IN_W]),
    .head_valid   (head_valid[IN_W]),
    .head_mask    (w_head_mask),
    .next_valid   (next_valid[IN_W]),
    .next_is_head (next_is_head[IN_W]),
    .next_mask    (w_next_mask),
    .err_turn     (err_turn[IN_W]),
    .err_disabled (err_disabled[IN_W]),
    .err_noroute  (err_noroute[IN_W])
  );

  tile_router_input #(
    .VERTICAL     (1'b1)
  ) u_input_n (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_flit      (n_in_flit),
    .in_valid     (n_in_valid),
    .in_credit    (n_in_credit),
    .route_table  (route_vertical),
    .enable       (out_enable[OUT_L]),
    .pop          (pop[IN_N]),
    .head_flit    (head_flit[IN_N]),
    .head_valid   (head_valid[IN_N]),
    .head_mask    (n_head_mask),
    .next_valid   (next_valid[IN_N]),
    .next_is_head (next_is_head[IN_N]),
    .next_mask    (n_next_mask),
    .err_turn     (err_turn[IN_N]),
    .err_disabled (err_disabled[IN_N]),
    .err_noroute  (err_noroute[IN_N])
  );

  tile_router_input #(
    .VERTICAL     (1'b1)
  ) u_input_s (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_flit      (s_in_flit),
    .in_valid     (s_in_valid),
    .in_credit    (s_in_credit),
    .route_table  (route_vertical),
    .enable       (out_enable[OUT_L]),
    .pop          (pop[IN_S]),
    .head_flit    (head_flit[IN_S]),
    .head_valid   (head_valid[IN_S]),
    .head_mask    (s_head_mask),
    .next_valid   (next_valid[IN_S]),
    .next_is_head (next_is_head[IN_S]),
    .next_mask    (s_next_mask),
    .err_turn     (err_turn[IN_S]),
    .err_disabled (err_disabled[IN_S]),
    .err_noroute  (err_noroute[IN_S])
  );

  tile_router_input #(
    .VERTICAL     (1'b0)
  ) u_input_l (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_flit      (bm_flit),
    .in_valid     (bm_valid),
    .in_credit    (rt_credit),
    .route_table  (route),
    .enable       (out_enable),
    .pop          (pop[IN_L]),
    .head_flit    (head_flit[IN_L]),
    .head_valid   (head_valid[IN_L]),
    .head_mask    (l_head_mask),
    .next_valid   (next_valid[IN_L]),
    .next_is_head (next_is_head[IN_L]),
    .next_mask    (l_next_mask),
    .err_turn     (err_turn[IN_L]),
    .err_disabled (err_disabled[IN_L]),
    .err_noroute  (err_noroute[IN_L])
  );

  // output masks: bit L of a vertical input means V
  assign head_mask[IN_W] = {1'b0, w_head_mask};
  assign head_mask[IN_N] = {n_head_mask, 4'b0000};
  assign head_mask[IN_S] = {s_head_mask, 4'b0000};
  assign head_mask[IN_L] = {1'b0, l_head_mask};
  assign next_mask[IN_W] = {1'b0, w_next_mask};
  assign next_mask[IN_N] = {n_next_mask, 4'b0000};
  assign next_mask[IN_S] = {s_next_mask, 4'b0000};
  assign next_mask[IN_L] = {1'b0, l_next_mask};

  // ==========================================================================
  // Error pulses
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rt_err_turn     <= 1'b0;
      rt_err_disabled <= 1'b0;
      rt_err_noroute  <= 1'b0;
    end else begin
      rt_err_turn     <= |err_turn;
      rt_err_disabled <= |err_disabled;
      rt_err_noroute  <= |err_noroute;
    end
  end

  // ==========================================================================
  // Allocation
  // ==========================================================================

  logic [INPUTS-1:0]              head_is_head;
  logic [INPUTS-1:0]              head_is_tail;
  logic [OUTPUTS-1:0][INPUTS-1:0] owner;
  logic [OUTPUTS-1:0]             send;
  logic [OUTPUTS-1:0]             credit_ready;

  for (genvar i = 0; i < INPUTS; i++) begin : g_marks
    assign head_is_head[i] = head_flit[i][33];
    assign head_is_tail[i] = head_flit[i][32];
  end

  tile_router_alloc u_alloc (
    .clk          (clk),
    .rst_n        (rst_n),
    .head_valid   (head_valid),
    .head_is_head (head_is_head),
    .head_is_tail (head_is_tail),
    .head_mask    (head_mask),
    .next_valid   (next_valid),
    .next_is_head (next_is_head),
    .next_mask    (next_mask),
    .credit_ready (credit_ready),
    .pop          (pop),
    .owner        (owner),
    .send         (send)
  );

  // ==========================================================================
  // Crossbar
  // ==========================================================================

  // owner is a registered one-hot select, so each output is a plain AND-OR
  logic [OUTPUTS-1:0][33:0] send_flit;

  for (genvar o = 0; o < OUTPUTS; o++) begin : g_crossbar
    assign send_flit[o] = ({34{owner[o][IN_W]}} & head_flit[IN_W])
                        | ({34{owner[o][IN_N]}} & head_flit[IN_N])
                        | ({34{owner[o][IN_S]}} & head_flit[IN_S])
                        | ({34{owner[o][IN_L]}} & head_flit[IN_L]);
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  tile_router_output u_output_e (
    .clk          (clk),
    .rst_n        (rst_n),
    .send         (send[OUT_E]),
    .send_flit    (send_flit[OUT_E]),
    .credit_ready (credit_ready[OUT_E]),
    .out_flit     (e_out_flit),
    .out_valid    (e_out_valid),
    .out_credit   (e_out_credit)
  );

  tile_router_output u_output_n (
    .clk          (clk),
    .rst_n        (rst_n),
    .send         (send[OUT_N]),
    .send_flit    (send_flit[OUT_N]),
    .credit_ready (credit_ready[OUT_N]),
    .out_flit     (n_out_flit),
    .out_valid    (n_out_valid),
    .out_credit   (n_out_credit)
  );

  tile_router_output u_output_s (
    .clk          (clk),
    .rst_n        (rst_n),
    .send         (send[OUT_S]),
    .send_flit    (send_flit[OUT_S]),
    .credit_ready (credit_ready[OUT_S]),
    .out_flit     (s_out_flit),
    .out_valid    (s_out_valid),
    .out_credit   (s_out_credit)
  );

  tile_router_output u_output_l (
    .clk          (clk),
    .rst_n        (rst_n),
    .send         (send[OUT_L]),
    .send_flit    (send_flit[OUT_L]),
    .credit_ready (credit_ready[OUT_L]),
    .out_flit     (rt_l_flit),
    .out_valid    (rt_l_valid),
    .out_credit   (bm_l_credit)
  );

  tile_router_output u_output_v (
    .clk          (clk),
    .rst_n        (rst_n),
    .send         (send[OUT_V]),
    .send_flit    (send_flit[OUT_V]),
    .credit_ready (credit_ready[OUT_V]),
    .out_flit     (rt_v_flit),
    .out_valid    (rt_v_valid),
    .out_credit   (bm_v_credit)
  );

endmodule
