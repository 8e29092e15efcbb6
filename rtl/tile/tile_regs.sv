// ============================================================================
// tile_regs.sv : tile register block and access sequencer
// ============================================================================

module tile_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        acc_valid,
  input  logic        acc_write,
  input  logic [15:0] acc_addr,
  input  logic [31:0] acc_wdata,
  output logic        acc_done,
  output logic [31:0] acc_rdata,
  output logic [1:0]  acc_status,

  input  logic        creg_valid,
  input  logic        creg_write,
  input  logic [11:0] creg_addr,
  input  logic [31:0] creg_wdata,
  output logic        creg_ready,
  output logic [31:0] creg_rdata,

  output logic        reg_valid,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] rt_reg_rdata,
  input  logic [31:0] bm_reg_rdata,
  input  logic [31:0] mac_reg_rdata,

  input  logic        rt_err_turn,
  input  logic        rt_err_disabled,
  input  logic        rt_err_noroute,
  input  logic        bm_err_nomap,

  output logic        run,
  input  logic        halted,
  input  logic        fault,

  input  logic [7:0]  imem_addr,
  input  logic        imem_ce,
  output logic [31:0] imem_rdata,
  output logic        imem_stall,

  output logic        ring_req,
  output logic        ring_we,
  output logic [9:0]  ring_addr,
  output logic [7:0]  ring_be,
  output logic [63:0] ring_wdata,
  input  logic        ring_done,
  input  logic [63:0] ring_rdata,

  output logic        bar_arrive,
  input  logic        bar_release
);

  localparam logic [1:0] STATUS_OK       = 2'd0;
  localparam logic [1:0] STATUS_UNMAPPED = 2'd2;

  localparam logic [11:0] OFFSET_CTRL   = 12'h000;
  localparam logic [11:0] OFFSET_STATUS = 12'h004;
  localparam logic [11:0] OFFSET_BAR    = 12'h500;

  // ==========================================================================
  // Address decode
  // ==========================================================================

  // Offsets listed in the register map, in 32-byte groups
  function automatic logic offset_mapped(input logic [11:0] offset);
    logic [2:0] word;
    logic       listed;
    word = offset[4:2];
    case (offset[11:5])
      7'h00:   listed = word < 3'd4;
      7'h04:   listed = 1'b1;
      7'h05:   listed = 1'b1;
      7'h06:   listed = 1'b1;
      7'h07:   listed = 1'b1;
      7'h08:   listed = 1'b1;
      7'h09:   listed = 1'b1;
      7'h0A:   listed = 1'b1;
      7'h0B:   listed = 1'b1;
      7'h10:   listed = 1'b1;
      7'h12:   listed = 1'b1;
      7'h13:   listed = 1'b1;
      7'h14:   listed = 1'b1;
      7'h15:   listed = 1'b1;
      7'h16:   listed = 1'b1;
      7'h18:   listed = word < 3'd2;
      7'h20:   listed = word < 3'd6;
      7'h21:   listed = 1'b1;
      7'h22:   listed = word < 3'd2;
      7'h28:   listed = word == 3'd0;
      default: listed = 1'b0;
    endcase
    return listed & (offset[1:0] == 2'b00);
  endfunction

  logic ring_register_hit;
  logic ring_imem_hit;
  logic ring_bank_hit;
  logic core_register_hit;

  assign ring_register_hit = (acc_addr[15:12] == 4'h0) & offset_mapped(acc_addr[11:0]);
  assign ring_imem_hit     = (acc_addr[15:10] == 6'b000100) & (acc_addr[1:0] == 2'b00);
  assign ring_bank_hit     = (acc_addr[15:13] == 3'b010) & (acc_addr[1:0] == 2'b00);
  assign core_register_hit = offset_mapped(creg_addr);

  // ==========================================================================
  // Access sequencer
  // ==========================================================================

  typedef enum logic [2:0] {
    SEQ_IDLE,
    SEQ_BUS,
    SEQ_BUS_DATA,
    SEQ_IMEM,
    SEQ_IMEM_DATA,
    SEQ_BANK
  } seq_state_t;

  seq_state_t  state;
  logic        ring_pending;
  logic        from_ring;
  logic        ring_start;
  logic        core_start;
  logic [31:0] own_rdata;
  logic [31:0] result;
  logic [1:0]  result_status;

  // The ring goes first. The core is not restarted in the cycle its ready
  // pulse is out, because its request is still held then.
  assign ring_start = (state == SEQ_IDLE) & (ring_pending | acc_valid);
  assign core_start = (state == SEQ_IDLE) & ~ring_pending & ~acc_valid & creg_valid & ~creg_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_pending <= 1'b0;
    end else begin
      ring_pending <= (ring_pending | acc_valid) & ~ring_start;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= SEQ_IDLE;
      from_ring  <= 1'b0;
      reg_valid  <= 1'b0;
      reg_write  <= 1'b0;
      ring_req   <= 1'b0;
      acc_done   <= 1'b0;
      creg_ready <= 1'b0;
    end else begin
      acc_done   <= 1'b0;
      creg_ready <= 1'b0;
      reg_valid  <= 1'b0;
      case (state)
        SEQ_IDLE: begin
          if (ring_start) begin
            from_ring <= 1'b1;
            if (ring_register_hit) begin
              reg_valid <= 1'b1;
              reg_write <= acc_write;
              state     <= SEQ_BUS;
            end else if (ring_imem_hit) begin
              state <= SEQ_IMEM;
            end else if (ring_bank_hit) begin
              ring_req <= 1'b1;
              state    <= SEQ_BANK;
            end else begin
              acc_done <= 1'b1;
            end
          end else if (core_start) begin
            from_ring <= 1'b0;
            if (core_register_hit) begin
              reg_valid <= 1'b1;
              reg_write <= creg_write;
              state     <= SEQ_BUS;
            end else begin
              creg_ready <= 1'b1;
            end
          end
        end
        SEQ_BUS: begin
          state <= SEQ_BUS_DATA;
        end
        SEQ_BUS_DATA: begin
          acc_done   <= from_ring;
          creg_ready <= ~from_ring;
          state      <= SEQ_IDLE;
        end
        SEQ_IMEM: begin
          state <= SEQ_IMEM_DATA;
        end
        SEQ_IMEM_DATA: begin
          acc_done <= 1'b1;
          state    <= SEQ_IDLE;
        end
        SEQ_BANK: begin
          if (ring_done) begin
            ring_req <= 1'b0;
            acc_done <= 1'b1;
            state    <= SEQ_IDLE;
          end
        end
        default: begin
          state <= SEQ_IDLE;
        end
      endcase
    end
  end

  // bus and bank request fields
  always_ff @(posedge clk) begin
    if (ring_start) begin
      reg_addr   <= acc_addr[11:0];
      reg_wdata  <= acc_wdata;
      ring_we    <= acc_write;
      ring_addr  <= {acc_addr[12], acc_addr[11:3]};
      ring_be    <= acc_addr[2] ? 8'hF0 : 8'h0F;
      ring_wdata <= {acc_wdata, acc_wdata};
    end else if (core_start) begin
      reg_addr  <= creg_addr;
      reg_wdata <= creg_wdata;
    end
  end

  // answer
  always_ff @(posedge clk) begin
    if (ring_start & ~ring_register_hit & ~ring_imem_hit & ~ring_bank_hit) begin
      result        <= 32'd0;
      result_status <= STATUS_UNMAPPED;
    end else if (core_start & ~core_register_hit) begin
      result        <= 32'd0;
      result_status <= STATUS_UNMAPPED;
    end else if (state == SEQ_BUS_DATA) begin
      result        <= own_rdata | rt_reg_rdata | bm_reg_rdata | mac_reg_rdata;
      result_status <= STATUS_OK;
    end else if (state == SEQ_IMEM_DATA) begin
      result        <= acc_write ? 32'd0 : imem_rdata;
      result_status <= STATUS_OK;
    end else if ((state == SEQ_BANK) & ring_done) begin
      if (acc_write) begin
        result <= 32'd0;
      end else if (acc_addr[2]) begin
        result <= ring_rdata[63:32];
      end else begin
        result <= ring_rdata[31:0];
      end
      result_status <= STATUS_OK;
    end
  end

  assign acc_rdata  = result;
  assign acc_status = result_status;
  assign creg_rdata = result;

  // ==========================================================================
  // Instruction SRAM
  // ==========================================================================

  // A ring access owns the macro for one cycle and the fetch of that cycle is
  // dropped, which the core sees as imem_stall.
  assign imem_stall = state == SEQ_IMEM;

  sram_256x32 u_imem (
    .clk   (clk),
    .ce    (imem_stall | imem_ce),
    .we    (imem_stall & acc_write),
    .addr  (imem_stall ? acc_addr[9:2] : imem_addr),
    .wdata (acc_wdata),
    .rdata (imem_rdata)
  );

  // ==========================================================================
  // CTRL, STATUS and BAR
  // ==========================================================================

  logic       own_write;
  logic       ctrl_run;
  logic [3:0] errors;
  logic [3:0] errors_clear;
  logic       bar_release_q;

  assign own_write    = reg_valid & reg_write;
  assign errors_clear = (own_write & (reg_addr == OFFSET_STATUS)) ? reg_wdata[5:2] : 4'd0;

  // Every CTRL write holds the core in reset for one cycle, which clears
  // halted and fault and restarts it at PC 0 when run is written with 1.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_run <= 1'b0;
      run      <= 1'b0;
    end else begin
      if (own_write & (reg_addr == OFFSET_CTRL)) begin
        ctrl_run <= reg_wdata[0];
        run      <= 1'b0;
      end else begin
        run <= ctrl_run;
      end
    end
  end

  // An error pulse in the cycle of a clearing write stays set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors <= 4'd0;
    end else begin
      errors <= (errors & ~errors_clear) | {bm_err_nomap, rt_err_noroute, rt_err_disabled, rt_err_turn};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bar_release_q <= 1'b0;
      bar_arrive    <= 1'b0;
    end else begin
      bar_release_q <= bar_release;
      if (own_write & (reg_addr == OFFSET_BAR) & reg_wdata[0]) begin
        bar_arrive <= 1'b1;
      end else if (bar_release_q) begin
        bar_arrive <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_rdata <= 32'd0;
    end else if (reg_valid) begin
      case (reg_addr)
        OFFSET_CTRL:   own_rdata <= {31'd0, ctrl_run};
        OFFSET_STATUS: own_rdata <= {26'd0, errors, fault, halted};
        OFFSET_BAR:    own_rdata <= {31'd0, bar_arrive};
        default:       own_rdata <= 32'd0;
      endcase
    end else begin
      own_rdata <= 32'd0;
    end
  end

endmodule
