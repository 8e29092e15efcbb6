// ============================================================================
// sync_2ff.sv : two-flop synchronizer for clock-domain crossings
// ============================================================================

module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // The stages carry no reset, so a reset of the receiving domain never
  // changes what the crossing reports.
  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  always_ff @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
