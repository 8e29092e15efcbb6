// ============================================================================
// cluster_egress.sv : row flit pairing into the stream master
// ============================================================================

module cluster_egress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,

  input  logic [33:0] row0_flit,
  input  logic        row0_valid,
  output logic        row0_credit,
  input  logic [33:0] row1_flit,
  input  logic        row1_valid,
  output logic        row1_credit,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  output logic        pair_error
);

  localparam int ROW_DEPTH  = 6;
  localparam int BEAT_DEPTH = 16;

  // ==========================================================================
  // Row FIFOs
  // ==========================================================================

  // Flits are written from the link pins in their arrival cycle. A register
  // in front would lengthen the credit loop beyond six entries.
  logic [ROW_DEPTH-1:0][33:0] row0_fifo;
  logic [ROW_DEPTH-1:0][33:0] row1_fifo;
  logic [2:0]                 row0_write_pointer;
  logic [2:0]                 row1_write_pointer;
  logic [2:0]                 row0_read_pointer;
  logic [2:0]                 row1_read_pointer;
  logic [2:0]                 row0_count;
  logic [2:0]                 row1_count;
  logic                       row0_write;
  logic                       row1_write;
  logic                       row0_pop;
  logic                       row1_pop;
  logic [33:0]                row0_head;
  logic [33:0]                row1_head;

  assign row0_write = rst_n & row0_valid;
  assign row1_write = rst_n & row1_valid;
  assign row0_head  = row0_fifo[row0_read_pointer];
  assign row1_head  = row1_fifo[row1_read_pointer];

  function automatic logic [2:0] row_next(input logic [2:0] pointer);
    return (pointer == 3'(ROW_DEPTH - 1)) ? 3'd0 : pointer + 3'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (row0_write) begin
      row0_fifo[row0_write_pointer] <= row0_flit;
    end
    if (row1_write) begin
      row1_fifo[row1_write_pointer] <= row1_flit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row0_write_pointer <= 3'd0;
      row1_write_pointer <= 3'd0;
      row0_read_pointer  <= 3'd0;
      row1_read_pointer  <= 3'd0;
      row0_count         <= 3'd0;
      row1_count         <= 3'd0;
      row0_credit        <= 1'b0;
      row1_credit        <= 1'b0;
    end else begin
      if (row0_write) begin
        row0_write_pointer <= row_next(row0_write_pointer);
      end
      if (row1_write) begin
        row1_write_pointer <= row_next(row1_write_pointer);
      end
      if (row0_pop) begin
        row0_read_pointer <= row_next(row0_read_pointer);
      end
      if (row1_pop) begin
        row1_read_pointer <= row_next(row1_read_pointer);
      end
      row0_count  <= row0_count + {2'd0, row0_write} - {2'd0, row0_pop};
      row1_count  <= row1_count + {2'd0, row1_write} - {2'd0, row1_pop};
      row0_credit <= row0_pop;
      row1_credit <= row1_pop;
    end
  end

  // ==========================================================================
  // Pairing and drain
  // ==========================================================================

  logic row0_present;
  logic row1_present;
  logic draining;
  logic row0_drain;
  logic row1_drain;
  logic heads_match;
  logic bodies_match;
  logic both;
  logic pair;
  logic mismatch;
  logic beat_space;

  assign row0_present = row0_count != 3'd0;
  assign row1_present = row1_count != 3'd0;
  assign draining     = row0_drain | row1_drain;
  assign both         = ~draining & row0_present & row1_present;

  assign heads_match  = row0_head[33] & row1_head[33] & (row0_head[4:0] == row1_head[4:0]);
  assign bodies_match = ~row0_head[33] & ~row1_head[33];
  assign pair         = both & (heads_match | bodies_match) & (row0_head[32] == row1_head[32]);
  assign mismatch     = both & ~pair;

  // A mismatch sends both rows into drain. Each row then discards flits up
  // to and including its next tail, and pairing resumes when both are done.
  assign row0_pop = (pair & beat_space) | (row0_drain & row0_present);
  assign row1_pop = (pair & beat_space) | (row1_drain & row1_present);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row0_drain <= 1'b0;
      row1_drain <= 1'b0;
      pair_error <= 1'b0;
    end else begin
      pair_error <= mismatch;
      if (mismatch) begin
        row0_drain <= 1'b1;
        row1_drain <= 1'b1;
      end else begin
        if (row0_drain & row0_present & row0_head[32]) begin
          row0_drain <= 1'b0;
        end
        if (row1_drain & row1_present & row1_head[32]) begin
          row1_drain <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Beat FIFO
  // ==========================================================================

  logic [BEAT_DEPTH-1:0][64:0] beats;
  logic [3:0]                  beat_write_pointer;
  logic [3:0]                  beat_read_pointer;
  logic [4:0]                  beat_count;
  logic                        beat_write;
  logic                        beat_pop;
  logic [64:0]                 beat_head;

  assign beat_space = beat_count != 5'(BEAT_DEPTH);
  assign beat_write = pair & beat_space;
  assign beat_head  = beats[beat_read_pointer];

  always_ff @(posedge clk) begin
    if (beat_write) begin
      beats[beat_write_pointer] <= {row0_head[32], row1_head[31:0], row0_head[31:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_write_pointer <= 4'd0;
      beat_read_pointer  <= 4'd0;
      beat_count         <= 5'd0;
    end else begin
      if (beat_write) begin
        beat_write_pointer <= beat_write_pointer + 4'd1;
      end
      if (beat_pop) begin
        beat_read_pointer <= beat_read_pointer + 4'd1;
      end
      beat_count <= beat_count + {4'd0, beat_write} - {4'd0, beat_pop};
    end
  end

  // ==========================================================================
  // Output registers at the pins
  // ==========================================================================

  // The skid register takes every beat leaving the FIFO and is read only
  // when the output was busy, so m_axis_tready reaches no more than the
  // output enable and the skid valid flag.
  logic [64:0] skid;
  logic        skid_valid;
  logic        output_free;
  logic        output_load;

  assign beat_pop    = (beat_count != 5'd0) & ~skid_valid;
  assign output_free = ~m_axis_tvalid | m_axis_tready;
  assign output_load = output_free & (skid_valid | beat_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (output_free) begin
      skid_valid <= 1'b0;
    end else if (beat_pop) begin
      skid_valid <= 1'b1;
    end
  end

  // Valid also drops on port_rst_n, which falls a cycle after the pin, so no
  // beat is shown while the reset is still on its way to the FIFOs.
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (output_free) begin
      m_axis_tvalid <= skid_valid | beat_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_pop) begin
      skid <= beat_head;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      {m_axis_tlast, m_axis_tdata} <= skid_valid ? skid : beat_head;
    end
  end

endmodule
