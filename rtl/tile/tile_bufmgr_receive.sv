// ============================================================================
// tile_bufmgr_receive.sv : receive FIFO and word packing of one port
// ============================================================================

module tile_bufmgr_receive (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [33:0]     in_flit,
  input  logic            in_valid,
  output logic            in_credit,

  input  logic [31:0][3:0] stream_map,

  output logic            word_valid,
  output logic [2:0]      word_buffer,
  output logic [63:0]     word_data,
  input  logic            word_taken,

  output logic            nomap
);

  localparam int DEPTH = 6;

  localparam logic [1:0] MODE_IDLE   = 2'd0;
  localparam logic [1:0] MODE_ACTIVE = 2'd1;
  localparam logic [1:0] MODE_DROP   = 2'd2;

  // ==========================================================================
  // Receive FIFO
  // ==========================================================================

  logic [DEPTH-1:0][33:0] entry;
  logic [2:0]             write_index;
  logic [2:0]             read_index;
  logic [2:0]             fill;
  logic                   pop;
  logic [33:0]            flit;

  always_ff @(posedge clk) begin
    if (in_valid)
      entry[write_index] <= in_flit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      fill        <= '0;
      in_credit   <= 1'b0;
    end else begin
      if (in_valid)
        write_index <= (write_index == 3'(DEPTH - 1)) ? '0 : write_index + 1'b1;
      if (pop)
        read_index <= (read_index == 3'(DEPTH - 1)) ? '0 : read_index + 1'b1;
      fill      <= fill + 3'(in_valid) - 3'(pop);
      in_credit <= pop;
    end
  end

  assign flit = entry[read_index];

  // ==========================================================================
  // Worm decode and packing
  // ==========================================================================

  logic        present;
  logic        is_head;
  logic        is_tail;
  logic [3:0]  map_entry;
  logic        completes;
  logic [1:0]  mode;
  logic [2:0]  buffer;
  logic        half;
  logic [31:0] low_half;

  assign present   = (fill != '0);
  assign is_head   = flit[33];
  assign is_tail   = flit[32];
  assign map_entry = stream_map[flit[4:0]];
  assign completes = half | is_tail;

  // A completed word waits in the word register, so a flit that completes a
  // word is popped only while that register is empty or being written to the
  // bank in this cycle. Waiting for it to empty first cost a cycle on every
  // worm with an odd number of data flits.
  always_comb begin
    pop = 1'b0;
    if (present) begin
      if (is_head || mode != MODE_ACTIVE)
        pop = 1'b1;
      else
        pop = ~completes | ~word_valid | word_taken;
    end
  end

  assign nomap = present & is_head & ~map_entry[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode       <= MODE_IDLE;
      half       <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      if (word_taken)
        word_valid <= 1'b0;
      if (pop) begin
        if (is_head) begin
          half <= 1'b0;
          if (is_tail)
            mode <= MODE_IDLE;
          else if (map_entry[3])
            mode <= MODE_ACTIVE;
          else
            mode <= MODE_DROP;
        end else if (mode == MODE_ACTIVE) begin
          half <= ~completes;
          if (completes)
            word_valid <= 1'b1;
          if (is_tail)
            mode <= MODE_IDLE;
        end else if (is_tail) begin
          mode <= MODE_IDLE;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop && is_head)
      buffer <= map_entry[2:0];
    if (pop && !is_head && mode == MODE_ACTIVE) begin
      if (!half)
        low_half <= flit[31:0];
      if (completes) begin
        word_buffer <= buffer;
        word_data   <= half ? {flit[31:0], low_half} : {32'd0, flit[31:0]};
      end
    end
  end

endmodule
