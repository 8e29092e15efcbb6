// ============================================================================
// cluster_reset.sv : reset synchronizers and equal-depth distribution
// ============================================================================

module cluster_reset (
  input  logic       clk,
  input  logic       ring_clk,
  input  logic       rst_n,
  input  logic       ring_rst_n,

  output logic [7:0] tile_rst_n,
  output logic       port_rst_n,
  output logic       ingress_rst_n,
  output logic       egress_rst_n,
  output logic       top_rst_n,

  output logic [7:0] tile_ring_rst_n,
  output logic       ring_port_rst_n,
  output logic       master_ring_rst_n
);

  // Every leaf sits at the same depth, so all blocks leave reset in one
  // cycle. Each leaf is its own register so that it can be placed by its
  // destination, and the keep attribute stops synthesis from merging them.

  // The synchronizers clear with their pin, and their output also resets the
  // registers that drive the handshake ports. Those ports then fall one
  // cycle after the pin, well before the leaves reach the logic behind them,
  // and they rise only after the leaves have released that logic.

  // ==========================================================================
  // clk domain
  // ==========================================================================

  logic rst_n_sync;
  logic rst_n_root;

  reset_sync u_sync_rst_n (
    .clk   (clk),
    .rst_n (rst_n),
    .q     (rst_n_sync)
  );

  assign port_rst_n = rst_n_sync;

  logic [10:0] rst_n_leaf;

  always_ff @(posedge clk) begin
    rst_n_root <= rst_n_sync;
  end

  for (genvar leaf = 0; leaf < 11; leaf++) begin : g_rst_n_leaf
    (* keep *)
    always_ff @(posedge clk) begin
      rst_n_leaf[leaf] <= rst_n_root;
    end
  end

  assign tile_rst_n    = rst_n_leaf[7:0];
  assign ingress_rst_n = rst_n_leaf[8];
  assign egress_rst_n  = rst_n_leaf[9];
  assign top_rst_n     = rst_n_leaf[10];

  // ==========================================================================
  // ring_clk domain
  // ==========================================================================

  logic ring_rst_n_sync;
  logic ring_rst_n_root;

  reset_sync u_sync_ring_rst_n (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .q     (ring_rst_n_sync)
  );

  assign ring_port_rst_n = ring_rst_n_sync;

  logic [8:0] ring_rst_n_leaf;

  always_ff @(posedge ring_clk) begin
    ring_rst_n_root <= ring_rst_n_sync;
  end

  for (genvar leaf = 0; leaf < 9; leaf++) begin : g_ring_rst_n_leaf
    (* keep *)
    always_ff @(posedge ring_clk) begin
      ring_rst_n_leaf[leaf] <= ring_rst_n_root;
    end
  end

  assign tile_ring_rst_n   = ring_rst_n_leaf[7:0];
  assign master_ring_rst_n = ring_rst_n_leaf[8];

endmodule
