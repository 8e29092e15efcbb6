// ============================================================================
// reset_sync.sv : reset synchronizer with asynchronous assertion
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic q
);

  // The pin clears both stages at once, so q falls with it. Only the
  // release is synchronized, through the same two stages as sync_2ff.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule
