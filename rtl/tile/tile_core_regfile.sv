// ============================================================================
// tile_core_regfile.sv : RV32E register file, two reads and one write
// ============================================================================

module tile_core_regfile (
  input  logic        clk,

  input  logic [3:0]  read_addr_a,
  output logic [31:0] read_data_a,
  input  logic [3:0]  read_addr_b,
  output logic [31:0] read_data_b,

  input  logic        write_enable,
  input  logic [3:0]  write_addr,
  input  logic [31:0] write_data
);

  // x0 has no storage and reads as zero
  logic [15:1][31:0] registers;

  always_ff @(posedge clk) begin
    for (int i = 1; i < 16; i++) begin
      if (write_enable && write_addr == 4'(i)) begin
        registers[i] <= write_data;
      end
    end
  end

  assign read_data_a = read_addr_a == 4'd0 ? 32'd0 : registers[read_addr_a];
  assign read_data_b = read_addr_b == 4'd0 ? 32'd0 : registers[read_addr_b];

endmodule
