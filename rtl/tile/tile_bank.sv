// ============================================================================
// tile_bank.sv : data banks A and W with per-macro arbiters
// ============================================================================

module tile_bank (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  mac_resv,
  input  logic        mac_a_re,
  input  logic [8:0]  mac_a_addr,
  input  logic        mac_w_re,
  input  logic [8:0]  mac_w_addr,
  output logic [63:0] a_rdata,
  output logic [63:0] w_rdata,
  input  logic        mac_we,
  input  logic [9:0]  mac_waddr,
  input  logic [63:0] mac_wdata,

  input  logic        bm_req,
  input  logic        bm_we,
  input  logic [9:0]  bm_addr,
  input  logic [63:0] bm_wdata,
  output logic        bm_gnt,
  output logic [63:0] bm_rdata,

  input  logic        ring_req,
  input  logic        ring_we,
  input  logic [9:0]  ring_addr,
  input  logic [7:0]  ring_be,
  input  logic [63:0] ring_wdata,
  output logic        ring_done,
  output logic [63:0] ring_rdata,

  input  logic        core_req,
  input  logic        core_we,
  input  logic [9:0]  core_addr,
  input  logic [7:0]  core_be,
  input  logic [63:0] core_wdata,
  output logic        core_done,
  output logic [63:0] core_rdata
);

  // Macro index {bank, word bit 8}: 0 A0, 1 A1, 2 W0, 3 W1
  localparam int MACROS = 4;
  localparam int PORTS  = 2;

  localparam logic [1:0] PHASE_IDLE = 2'd0;
  localparam logic [1:0] PHASE_DATA = 2'd1;
  localparam logic [1:0] PHASE_DONE = 2'd2;

  // ==========================================================================
  // Ring and core ports (index 0 ring, 1 core)
  // ==========================================================================

  logic [PORTS-1:0]       port_req;
  logic [PORTS-1:0]       port_we;
  logic [PORTS-1:0][9:0]  port_addr;
  logic [PORTS-1:0][7:0]  port_be;
  logic [PORTS-1:0][63:0] port_wdata;

  assign port_req   = {core_req, ring_req};
  assign port_we    = {core_we, ring_we};
  assign port_addr  = {core_addr, ring_addr};
  assign port_be    = {core_be, ring_be};
  assign port_wdata = {core_wdata, ring_wdata};

  logic [PORTS-1:0][1:0]  port_phase;
  logic [PORTS-1:0][1:0]  port_macro;
  logic [PORTS-1:0][7:0]  port_word;
  logic [PORTS-1:0]       port_write;
  logic [PORTS-1:0][63:0] port_data;

  logic [MACROS-1:0][63:0] macro_rdata;

  // ==========================================================================
  // Macro arbiters
  // ==========================================================================

  logic [MACROS-1:0]       held;
  logic [MACROS-1:0]       rmw_write;
  logic [MACROS-1:0][7:0]  rmw_addr;
  logic [MACROS-1:0][63:0] rmw_data;
  logic [MACROS-1:0]       mac_read_hit;
  logic [MACROS-1:0]       mac_write_hit;
  logic [MACROS-1:0]       mac_blocks;
  logic [MACROS-1:0]       bm_hit;
  logic [MACROS-1:0]       bm_grant;
  logic [MACROS-1:0][PORTS-1:0] port_hit;
  logic [MACROS-1:0][PORTS-1:0] port_grant;

  logic [MACROS-1:0]       macro_ce;
  logic [MACROS-1:0]       macro_we;
  logic [MACROS-1:0][7:0]  macro_addr;
  logic [MACROS-1:0][63:0] macro_wdata;

  always_comb begin
    mac_read_hit[0] = mac_a_re & ~mac_a_addr[8];
    mac_read_hit[1] = mac_a_re & mac_a_addr[8];
    mac_read_hit[2] = mac_w_re & ~mac_w_addr[8];
    mac_read_hit[3] = mac_w_re & mac_w_addr[8];
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_arbiter

    // Read-modify-write holding this macro
    logic [PORTS-1:0] rmw_owner;

    for (genvar p = 0; p < PORTS; p++) begin : g_owner
      assign rmw_owner[p] = (port_phase[p] != PHASE_IDLE) & port_write[p] & (port_macro[p] == 2'(m));
    end

    assign held[m]      = |rmw_owner;
    assign rmw_write[m] = (rmw_owner[0] & (port_phase[0] == PHASE_DONE)) | (rmw_owner[1] & (port_phase[1] == PHASE_DONE));
    assign rmw_addr[m]  = rmw_owner[0] ? port_word[0] : port_word[1];
    assign rmw_data[m]  = rmw_owner[0] ? port_data[0] : port_data[1];

    // Requests and grants by rank
    assign mac_write_hit[m] = mac_we & (mac_waddr[9:8] == 2'(m));
    assign mac_blocks[m]    = mac_resv[m] | mac_read_hit[m] | mac_write_hit[m];
    assign bm_hit[m]        = bm_req & (bm_addr[9:8] == 2'(m));
    assign bm_grant[m]      = bm_hit[m] & ~mac_blocks[m] & ~held[m];

    for (genvar p = 0; p < PORTS; p++) begin : g_port_hit
      assign port_hit[m][p] = port_req[p] & (port_phase[p] == PHASE_IDLE) & (port_addr[p][9:8] == 2'(m));
    end

    assign port_grant[m][0] = port_hit[m][0] & ~mac_blocks[m] & ~held[m] & ~bm_hit[m];
    assign port_grant[m][1] = port_hit[m][1] & ~mac_blocks[m] & ~held[m] & ~bm_hit[m] & ~port_hit[m][0];

    // Macro pins
    always_comb begin
      macro_ce[m]    = 1'b1;
      macro_we[m]    = 1'b0;
      macro_addr[m]  = bm_addr[7:0];
      macro_wdata[m] = bm_wdata;
      if (rmw_write[m]) begin
        macro_we[m]    = 1'b1;
        macro_addr[m]  = rmw_addr[m];
        macro_wdata[m] = rmw_data[m];
      end else if (mac_write_hit[m]) begin
        macro_we[m]    = 1'b1;
        macro_addr[m]  = mac_waddr[7:0];
        macro_wdata[m] = mac_wdata;
      end else if (mac_read_hit[m]) begin
        macro_addr[m]  = (m < 2) ? mac_a_addr[7:0] : mac_w_addr[7:0];
      end else if (bm_grant[m]) begin
        macro_we[m]    = bm_we;
      end else if (port_grant[m][0]) begin
        macro_addr[m]  = ring_addr[7:0];
      end else if (port_grant[m][1]) begin
        macro_addr[m]  = core_addr[7:0];
      end else begin
        macro_ce[m]    = 1'b0;
      end
    end

  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  sram_256x64 u_sram_a0 (
    .clk   (clk),
    .ce    (macro_ce[0]),
    .we    (macro_we[0]),
    .addr  (macro_addr[0]),
    .wdata (macro_wdata[0]),
    .rdata (macro_rdata[0])
  );

  sram_256x64 u_sram_a1 (
    .clk   (clk),
    .ce    (macro_ce[1]),
    .we    (macro_we[1]),
    .addr  (macro_addr[1]),
    .wdata (macro_wdata[1]),
    .rdata (macro_rdata[1])
  );

  sram_256x64 u_sram_w0 (
    .clk   (clk),
    .ce    (macro_ce[2]),
    .we    (macro_we[2]),
    .addr  (macro_addr[2]),
    .wdata (macro_wdata[2]),
    .rdata (macro_rdata[2])
  );

  sram_256x64 u_sram_w1 (
    .clk   (clk),
    .ce    (macro_ce[3]),
    .we    (macro_we[3]),
    .addr  (macro_addr[3]),
    .wdata (macro_wdata[3]),
    .rdata (macro_rdata[3])
  );

  // ==========================================================================
  // MAC and buffer manager read data
  // ==========================================================================

  logic       a_select;
  logic       w_select;
  logic [1:0] bm_select;

  always_ff @(posedge clk) begin
    if (mac_a_re)
      a_select <= mac_a_addr[8];
    if (mac_w_re)
      w_select <= mac_w_addr[8];
    if (bm_gnt)
      bm_select <= bm_addr[9:8];
  end

  assign a_rdata  = a_select ? macro_rdata[1] : macro_rdata[0];
  assign w_rdata  = w_select ? macro_rdata[3] : macro_rdata[2];
  assign bm_gnt   = |bm_grant;
  assign bm_rdata = macro_rdata[bm_select];

  // ==========================================================================
  // Ring and core sequencing
  // ==========================================================================

  // A write reads the word in its grant cycle, merges the enabled bytes in
  // PHASE_DATA and writes the word back in PHASE_DONE, holding the macro.
  // The word address is kept because a requester may move on once it sees
  // done, which is the write-back cycle.
  for (genvar p = 0; p < PORTS; p++) begin : g_port

    logic        granted;
    logic [63:0] read_word;
    logic [63:0] merged;

    assign granted   = port_grant[0][p] | port_grant[1][p] | port_grant[2][p] | port_grant[3][p];
    assign read_word = macro_rdata[port_macro[p]];

    for (genvar b = 0; b < 8; b++) begin : g_merge
      assign merged[8*b +: 8] = port_be[p][b] ? port_wdata[p][8*b +: 8] : read_word[8*b +: 8];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        port_phase[p] <= PHASE_IDLE;
      end else begin
        case (port_phase[p])
          PHASE_IDLE: if (granted) port_phase[p] <= PHASE_DATA;
          PHASE_DATA: port_phase[p] <= PHASE_DONE;
          default:    port_phase[p] <= PHASE_IDLE;
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (granted) begin
        port_macro[p] <= port_addr[p][9:8];
        port_word[p]  <= port_addr[p][7:0];
        port_write[p] <= port_we[p];
      end
      if (port_phase[p] == PHASE_DATA)
        port_data[p] <= port_write[p] ? merged : read_word;
    end

  end

  assign ring_done  = (port_phase[0] == PHASE_DONE);
  assign ring_rdata = port_data[0];
  assign core_done  = (port_phase[1] == PHASE_DONE);
  assign core_rdata = port_data[1];

endmodule
