// ============================================================================
// tile_mac.sv : INT8 multiply-accumulate unit of the tile
// ============================================================================

module tile_mac #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  output logic [3:0]  mac_resv,
  output logic        mac_a_re,
  output logic [8:0]  mac_a_addr,
  output logic        mac_w_re,
  output logic [8:0]  mac_w_addr,
  input  logic [63:0] a_rdata,
  input  logic [63:0] w_rdata,
  output logic        mac_we,
  output logic [9:0]  mac_waddr,
  output logic [63:0] mac_wdata,

  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  // register fields use only some of the write bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] reg_rdata
);

  localparam int LANE_BITS = $clog2(LANES);

  localparam logic [11:0] ADDR_CYCLES = 12'h00C;
  localparam logic [11:0] ADDR_A      = 12'h400;
  localparam logic [11:0] ADDR_W      = 12'h404;
  localparam logic [11:0] ADDR_LEN    = 12'h408;
  localparam logic [11:0] ADDR_SHIFT  = 12'h40C;
  localparam logic [11:0] ADDR_OUT    = 12'h410;
  localparam logic [11:0] ADDR_CTRL   = 12'h414;
  localparam logic [11:0] ADDR_RES_LO = 12'h440;
  localparam logic [11:0] ADDR_RES_HI = 12'h444;

  typedef enum logic [2:0] {
    IDLE,
    LEAD,
    RUN,
    QUANT,
    WRITE
  } state_t;

  // ==========================================================================
  // Programmed registers
  // ==========================================================================

  logic [8:0] cfg_a;
  logic [8:0] cfg_w;
  logic [9:0] cfg_len;
  logic [4:0] cfg_shift;
  logic [9:0] cfg_out_addr;
  logic       cfg_out_enable;

  logic       write_access;
  logic       start;
  state_t     state;

  assign write_access = reg_valid & reg_write;
  assign start        = write_access & (reg_addr == ADDR_CTRL) & reg_wdata[0] & (state == IDLE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_a          <= '0;
      cfg_w          <= '0;
      cfg_len        <= '0;
      cfg_shift      <= '0;
      cfg_out_addr   <= '0;
      cfg_out_enable <= 1'b0;
    end else if (write_access) begin
      case (reg_addr)
        ADDR_A:     cfg_a <= reg_wdata[8:0];
        ADDR_W:     cfg_w <= reg_wdata[8:0];
        ADDR_LEN:   cfg_len <= reg_wdata[9:0];
        ADDR_SHIFT: cfg_shift <= reg_wdata[4:0];
        ADDR_OUT: begin
          cfg_out_addr   <= reg_wdata[9:0];
          cfg_out_enable <= reg_wdata[16];
        end
        default: ;
      endcase
    end
  end

  // ==========================================================================
  // Macro reservation
  // ==========================================================================

  // A range leaves its first macro when the word offset inside that macro
  // plus the length passes 256. Lengths above 256 always touch both.
  logic [10:0] a_range_end;
  logic [10:0] w_range_end;
  logic [3:0]  reserve;

  assign a_range_end = 11'(cfg_a[7:0]) + 11'(cfg_len);
  assign w_range_end = 11'(cfg_w[7:0]) + 11'(cfg_len);

  always_comb begin
    reserve    = '0;
    reserve[0] = ~cfg_a[8] | (a_range_end > 11'd256);
    reserve[1] = cfg_a[8] | (a_range_end > 11'd256);
    reserve[2] = ~cfg_w[8] | (w_range_end > 11'd256);
    reserve[3] = cfg_w[8] | (w_range_end > 11'd256);
    if (cfg_out_enable)
      reserve[cfg_out_addr[9:8]] = 1'b1;
  end

  // ==========================================================================
  // Burst control
  // ==========================================================================

  logic [9:0]  reads_left;
  logic [4:0]  burst_shift;
  logic [9:0]  burst_out_addr;
  logic        burst_out_enable;
  logic        issue;
  logic        read_q;
  logic        capture_q;
  logic        operand_q;
  logic        buffer_busy;
  logic        pending;
  logic        pipe_busy;
  logic [LANES-1:0] product_valid;
  logic [LANE_BITS-1:0] quant_lane;

  assign pending   = (reads_left != '0) | read_q | capture_q | operand_q;
  assign pipe_busy = pending | buffer_busy | (|product_valid);

  // The reservation is raised one cycle before RUN and the first read comes
  // one cycle after that, so a read-modify-write that started just before
  // the reservation has written back before the MAC touches its macro.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      mac_resv   <= '0;
      mac_we     <= 1'b0;
      quant_lane <= '0;
    end else begin
      mac_we <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state    <= LEAD;
            mac_resv <= reserve;
          end
        end
        LEAD: state <= RUN;
        RUN: begin
          quant_lane <= '0;
          if (!pipe_busy)
            state <= QUANT;
        end
        QUANT: begin
          quant_lane <= quant_lane + 1'b1;
          if (quant_lane == LANE_BITS'(LANES - 1)) begin
            if (burst_out_enable) begin
              state  <= WRITE;
              mac_we <= 1'b1;
            end else begin
              state    <= IDLE;
              mac_resv <= '0;
            end
          end
        end
        default: begin
          state    <= IDLE;
          mac_resv <= '0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      burst_shift      <= cfg_shift;
      burst_out_addr   <= cfg_out_addr;
      burst_out_enable <= cfg_out_enable;
    end
  end

  // ==========================================================================
  // Vector reads
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_left <= '0;
      read_q     <= 1'b0;
      capture_q  <= 1'b0;
      operand_q  <= 1'b0;
    end else begin
      if (start)
        reads_left <= cfg_len;
      else if (issue)
        reads_left <= reads_left - 1'b1;
      read_q    <= issue;
      capture_q <= read_q;
      operand_q <= capture_q;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      mac_a_addr <= cfg_a;
      mac_w_addr <= cfg_w;
    end else if (read_q) begin
      mac_a_addr <= mac_a_addr + 1'b1;
      mac_w_addr <= mac_w_addr + 1'b1;
    end
  end

  assign mac_a_re = read_q;
  assign mac_w_re = read_q;

  // ==========================================================================
  // OP stage: operand registers straight from the bank select
  // ==========================================================================

  logic [63:0] a_operand;
  logic [63:0] w_operand;

  always_ff @(posedge clk) begin
    if (capture_q) begin
      a_operand <= a_rdata;
      w_operand <= w_rdata;
    end
  end

  // ==========================================================================
  // Lane feed
  // ==========================================================================

  logic [LANES-1:0][7:0] lane_a;
  logic [LANES-1:0][7:0] lane_w;
  logic [LANES-1:0]      lane_valid;

  if (LANES == 8) begin : g_direct
    assign issue       = (state == RUN) & (reads_left != '0);
    assign lane_a      = a_operand;
    assign lane_w      = w_operand;
    assign lane_valid  = {LANES{operand_q}};
    assign buffer_busy = 1'b0;
  end else begin : g_buffered
    tile_mac_buffer #(
      .LANES (LANES)
    ) u_buffer (
      .clk          (clk),
      .rst_n        (rst_n),
      .run          (state == RUN),
      .more         (reads_left != '0),
      .pending      (pending),
      .issue        (issue),
      .vector_valid (operand_q),
      .a_vector     (a_operand),
      .w_vector     (w_operand),
      .lane_a       (lane_a),
      .lane_w       (lane_w),
      .lane_valid   (lane_valid),
      .busy         (buffer_busy)
    );
  end

  // ==========================================================================
  // MUL and ACC stages
  // ==========================================================================

  logic [LANES-1:0][15:0] product;
  logic [LANES-1:0][31:0] acc;
  logic                   acc_zero;

  assign acc_zero = ~rst_n | (start & reg_wdata[1]);

  always_ff @(posedge clk) begin
    if (!rst_n)
      product_valid <= '0;
    else
      product_valid <= lane_valid;
  end

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    always_ff @(posedge clk) begin
      if (lane_valid[j])
        product[j] <= 16'($signed(lane_a[j]) * $signed(lane_w[j]));
    end

    always_ff @(posedge clk) begin
      if (acc_zero)
        acc[j] <= '0;
      else if (product_valid[j])
        acc[j] <= acc[j] + {{16{product[j][15]}}, product[j]};
    end
  end

  // ==========================================================================
  // Burst cycle count
  // ==========================================================================

  logic        mul_fire;
  logic        count_started;
  logic [11:0] elapsed;
  logic [11:0] mac_cycles;

  assign mul_fire = lane_valid[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_started <= 1'b0;
      elapsed       <= '0;
      mac_cycles    <= '0;
    end else if (start) begin
      count_started <= 1'b0;
      elapsed       <= '0;
      mac_cycles    <= '0;
    end else if (mul_fire && !count_started) begin
      count_started <= 1'b1;
      elapsed       <= 12'd1;
      mac_cycles    <= 12'd1;
    end else if (count_started && state == RUN) begin
      elapsed <= elapsed + 1'b1;
      if (mul_fire)
        mac_cycles <= elapsed + 1'b1;
    end
  end

  // ==========================================================================
  // Requantize, one lane per cycle
  // ==========================================================================

  logic [LANES-1:0][7:0] result;
  logic signed [31:0]    quant_source;
  logic signed [31:0]    quant_shifted;
  logic [7:0]            quant_byte;

  assign quant_source  = acc[quant_lane];
  assign quant_shifted = quant_source >>> burst_shift;

  always_comb begin
    if (quant_shifted > 32'sd127)
      quant_byte = 8'h7F;
    else if (quant_shifted < -32'sd128)
      quant_byte = 8'h80;
    else
      quant_byte = quant_shifted[7:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      result <= '0;
    else if (state == QUANT)
      result[quant_lane] <= quant_byte;
  end

  assign mac_waddr = burst_out_addr;
  assign mac_wdata = 64'(result);

  // ==========================================================================
  // Register reads
  // ==========================================================================

  logic [31:0] read_value;
  logic [63:0] result_word;

  assign result_word = 64'(result);

  always_comb begin
    read_value = '0;
    case (reg_addr)
      ADDR_CYCLES: read_value = 32'(mac_cycles);
      ADDR_A:      read_value = 32'(cfg_a);
      ADDR_W:      read_value = 32'(cfg_w);
      ADDR_LEN:    read_value = 32'(cfg_len);
      ADDR_SHIFT:  read_value = 32'(cfg_shift);
      ADDR_OUT:    read_value = {15'd0, cfg_out_enable, 6'd0, cfg_out_addr};
      ADDR_CTRL:   read_value = {31'd0, state != IDLE};
      ADDR_RES_LO: read_value = result_word[31:0];
      ADDR_RES_HI: read_value = result_word[63:32];
      default: begin
        for (int j = 0; j < LANES; j++) begin
          if (reg_addr == 12'h420 + 12'(4 * j))
            read_value = acc[j];
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      reg_rdata <= '0;
    else if (reg_valid && !reg_write)
      reg_rdata <= read_value;
    else
      reg_rdata <= '0;
  end

endmodule
