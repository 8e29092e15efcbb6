// ============================================================================
// tile_mac_buffer.sv : operand byte buffer for fewer than eight lanes
// ============================================================================

module tile_mac_buffer #(
  parameter  int LANES = 4,
  localparam int DEPTH = LANES + 7
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  run,
  input  logic                  more,
  input  logic                  pending,
  output logic                  issue,

  input  logic                  vector_valid,
  input  logic [63:0]           a_vector,
  input  logic [63:0]           w_vector,

  output logic [LANES-1:0][7:0] lane_a,
  output logic [LANES-1:0][7:0] lane_w,
  output logic [LANES-1:0]      lane_valid,
  output logic                  busy
);

  localparam int         LEVEL_BITS = $clog2(DEPTH + 1);
  localparam logic [LEVEL_BITS-1:0] LANE_COUNT = LEVEL_BITS'(LANES);
  localparam logic [LEVEL_BITS-1:0] VECTOR     = LEVEL_BITS'(8);

  // ==========================================================================
  // Read issue
  // ==========================================================================

  // A vector reaches the buffer three cycles after its issue decision and the
  // pipeline never stalls, so a copy of the buffer level kept three cycles
  // ahead decides the issue. A read is issued only when the lanes would run
  // dry otherwise, which bounds the buffer at LANES + 7 bytes.
  logic [LEVEL_BITS-1:0] ahead_level;
  logic [LEVEL_BITS-1:0] ahead_take;
  logic [LEVEL_BITS-1:0] ahead_rest;

  always_comb begin
    if (ahead_level >= LANE_COUNT)
      ahead_take = LANE_COUNT;
    else if (!more)
      ahead_take = ahead_level;
    else
      ahead_take = '0;
  end

  assign ahead_rest = ahead_level - ahead_take;
  assign issue      = run & more & (ahead_rest < LANE_COUNT);

  always_ff @(posedge clk) begin
    if (!rst_n)
      ahead_level <= '0;
    else
      ahead_level <= ahead_rest + (issue ? VECTOR : '0);
  end

  // ==========================================================================
  // Byte buffer
  // ==========================================================================

  logic [LEVEL_BITS-1:0] level;
  logic [LEVEL_BITS-1:0] take;
  logic [LEVEL_BITS-1:0] rest;
  logic                  shift;
  logic [DEPTH-1:0][7:0] a_bytes;
  logic [DEPTH-1:0][7:0] w_bytes;

  always_comb begin
    shift = 1'b0;
    if (level >= LANE_COUNT) begin
      take  = LANE_COUNT;
      shift = 1'b1;
    end else if (!pending) begin
      take  = level;
    end else begin
      take  = '0;
    end
  end

  assign rest = level - take;

  always_ff @(posedge clk) begin
    if (!rst_n)
      level <= '0;
    else
      level <= rest + (vector_valid ? VECTOR : '0);
  end

  // Slot refill: remaining bytes move down, the new vector lands behind them
  for (genvar p = 0; p < DEPTH; p++) begin : g_slot
    always_ff @(posedge clk) begin
      if (LEVEL_BITS'(p) < rest) begin
        if (shift && p + LANES < DEPTH) begin
          a_bytes[p] <= a_bytes[(p + LANES) % DEPTH];
          w_bytes[p] <= w_bytes[(p + LANES) % DEPTH];
        end
      end else if (vector_valid) begin
        for (int i = 0; i < 8; i++) begin
          if (rest + LEVEL_BITS'(i) == LEVEL_BITS'(p)) begin
            a_bytes[p] <= a_vector[8*i +: 8];
            w_bytes[p] <= w_vector[8*i +: 8];
          end
        end
      end
    end
  end

  // ==========================================================================
  // Lane operands
  // ==========================================================================

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    assign lane_a[j]     = a_bytes[j];
    assign lane_w[j]     = w_bytes[j];
    assign lane_valid[j] = LEVEL_BITS'(j) < take;
  end

  assign busy = (level != '0);

endmodule
