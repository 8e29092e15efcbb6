// ============================================================================
// cluster_ingress.sv : stream slave that splits beats into row flits
// ============================================================================

module cluster_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  output logic [33:0] row0_flit,
  output logic        row0_valid,
  input  logic        row0_credit,
  output logic [33:0] row1_flit,
  output logic        row1_valid,
  input  logic        row1_credit
);

  localparam int DEPTH   = 16;
  localparam int CREDITS = 6;

  // ==========================================================================
  // Input registers at the pins
  // ==========================================================================

  logic [63:0] in_data;
  logic        in_last;
  logic        in_valid;

  always_ff @(posedge clk) begin
    in_data <= s_axis_tdata;
    in_last <= s_axis_tlast;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= s_axis_tvalid & s_axis_tready;
    end
  end

  // ==========================================================================
  // Beat FIFO
  // ==========================================================================

  logic [DEPTH-1:0][64:0] fifo;
  logic [3:0]             write_pointer;
  logic [3:0]             read_pointer;
  logic [4:0]             count;
  logic [4:0]             count_next;
  logic [4:0]             reserved_next;
  logic                   pop;
  logic [64:0]            head;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      fifo[write_pointer] <= {in_last, in_data};
    end
  end

  assign head          = fifo[read_pointer];
  assign count_next    = count + {4'd0, in_valid} - {4'd0, pop};
  assign reserved_next = count_next + {4'd0, s_axis_tready};

  // Ready assumes that a beat is taken whenever ready is high, so the
  // s_axis_tvalid pin reaches nothing but its input register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
      count         <= 5'd0;
    end else begin
      if (in_valid) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      count <= count_next;
    end
  end

  // Ready also drops on port_rst_n, which falls a cycle after the pin, so no
  // beat is taken while the reset is still on its way to the FIFO.
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= reserved_next < 5'(DEPTH);
    end
  end

  // ==========================================================================
  // Row credits
  // ==========================================================================

  logic       row0_credit_q;
  logic       row1_credit_q;
  logic [2:0] row0_credits;
  logic [2:0] row1_credits;
  logic       row0_ready;
  logic       row1_ready;

  // a returned credit is usable in the cycle after its edge register
  assign row0_ready = (row0_credits != 3'd0) | row0_credit_q;
  assign row1_ready = (row1_credits != 3'd0) | row1_credit_q;
  assign pop        = (count != 5'd0) & row0_ready & row1_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row0_credit_q <= 1'b0;
      row1_credit_q <= 1'b0;
      row0_credits  <= 3'(CREDITS);
      row1_credits  <= 3'(CREDITS);
    end else begin
      row0_credit_q <= row0_credit;
      row1_credit_q <= row1_credit;
      row0_credits  <= row0_credits + {2'd0, row0_credit_q} - {2'd0, pop};
      row1_credits  <= row1_credits + {2'd0, row1_credit_q} - {2'd0, pop};
    end
  end

  // ==========================================================================
  // Flit output registers
  // ==========================================================================

  logic first;

  // Both heads carry the stream number in bits 4:0, so the row 1 head keeps
  // header bits 63:37 and takes bits 4:0 from the low half.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first      <= 1'b1;
      row0_valid <= 1'b0;
      row1_valid <= 1'b0;
    end else begin
      row0_valid <= pop;
      row1_valid <= pop;
      if (pop) begin
        first <= head[64];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      row0_flit <= {first, head[64], head[31:0]};
      if (first) begin
        row1_flit <= {1'b1, head[64], head[63:37], head[4:0]};
      end else begin
        row1_flit <= {1'b0, head[64], head[63:32]};
      end
    end
  end

endmodule
