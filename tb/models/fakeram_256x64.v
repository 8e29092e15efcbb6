// ============================================================================
// fakeram_256x64.v : behavioural model of the 256x64 SRAM macro
// ============================================================================

module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [63:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [63:0] wd_in;
  input             clk;
  input             ce_in;

  reg [63:0] mem [0:255];

  integer i;

  // Read before write. An unknown control or address while enabled spoils the
  // whole array, so a bad access cannot pass unnoticed.
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (i = 0; i < 256; i = i + 1)
          mem[i] <= {64{1'bx}};
        rd_out <= {64{1'bx}};
      end else begin
        rd_out <= mem[addr_in];
        if (we_in)
          mem[addr_in] <= wd_in;
      end
    end else if (ce_in === 1'b0) begin
      rd_out <= {64{1'bx}};
    end else begin
      for (i = 0; i < 256; i = i + 1)
        mem[i] <= {64{1'bx}};
      rd_out <= {64{1'bx}};
    end
  end

endmodule
