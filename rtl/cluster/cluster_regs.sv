// ============================================================================
// cluster_regs.sv : cluster registers behind the ring master
// ============================================================================

module cluster_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        acc_valid,
  input  logic        acc_write,
  input  logic [15:0] acc_addr,
  // only the low eight bits of a write are stored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] acc_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        acc_done,
  output logic [31:0] acc_rdata,
  output logic [1:0]  acc_status,

  output logic [7:0]  bar_mask,
  input  logic [7:0]  bar_arrived,
  input  logic        pair_error
);

  localparam logic [1:0] STATUS_OK       = 2'd0;
  localparam logic [1:0] STATUS_UNMAPPED = 2'd2;

  localparam logic [15:0] OFFSET_BAR_MASK    = 16'h0000;
  localparam logic [15:0] OFFSET_STATUS      = 16'h0004;
  localparam logic [15:0] OFFSET_BAR_ARRIVED = 16'h0008;

  logic status_pair_error;
  logic write_mask;
  logic write_status;

  assign write_mask   = acc_valid & acc_write & (acc_addr == OFFSET_BAR_MASK);
  assign write_status = acc_valid & acc_write & (acc_addr == OFFSET_STATUS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bar_mask <= 8'd0;
    end else if (write_mask) begin
      bar_mask <= acc_wdata[7:0];
    end
  end

  // An error in the cycle of a clearing write stays set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_pair_error <= 1'b0;
    end else begin
      status_pair_error <= (status_pair_error & ~(write_status & acc_wdata[0])) | pair_error;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_done <= 1'b0;
    end else begin
      acc_done <= acc_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_valid) begin
      acc_status <= STATUS_OK;
      acc_rdata  <= 32'd0;
      case (acc_addr)
        OFFSET_BAR_MASK: begin
          if (!acc_write) begin
            acc_rdata <= {24'd0, bar_mask};
          end
        end
        OFFSET_STATUS: begin
          if (!acc_write) begin
            acc_rdata <= {31'd0, status_pair_error};
          end
        end
        OFFSET_BAR_ARRIVED: begin
          if (!acc_write) begin
            acc_rdata <= {24'd0, bar_arrived};
          end
        end
        default: begin
          acc_status <= STATUS_UNMAPPED;
        end
      endcase
    end
  end

endmodule
