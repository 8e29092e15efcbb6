// ============================================================================
// cluster_barrier.sv : barrier release over the eight tiles
// ============================================================================

module cluster_barrier (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] bar_arrive,
  input  logic [7:0] bar_mask,
  output logic [7:0] bar_arrived,
  output logic       bar_release
);

  logic armed;
  logic complete;
  logic clear;

  assign complete = (bar_mask != 8'd0) & ((bar_arrived & bar_mask) == bar_mask);
  assign clear    = (bar_arrived & bar_mask) == 8'd0;

  // arrivals registered at the input
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bar_arrived <= 8'd0;
    end else begin
      bar_arrived <= bar_arrive;
    end
  end

  // One release, then armed again once every member has left the barrier.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed       <= 1'b1;
      bar_release <= 1'b0;
    end else begin
      bar_release <= armed & complete;
      if (armed & complete) begin
        armed <= 1'b0;
      end else if (clear) begin
        armed <= 1'b1;
      end
    end
  end

endmodule
