// ============================================================================
// tile.sv : inference tile top
// ============================================================================

module tile (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,

  input  logic [33:0] w_in_flit,
  input  logic        w_in_valid,
  output logic        w_in_credit,
  output logic [33:0] e_out_flit,
  output logic        e_out_valid,
  input  logic        e_out_credit,

  input  logic [33:0] n_in_flit,
  input  logic        n_in_valid,
  output logic        n_in_credit,
  output logic [33:0] n_out_flit,
  output logic        n_out_valid,
  input  logic        n_out_credit,

  input  logic [33:0] s_in_flit,
  input  logic        s_in_valid,
  output logic        s_in_credit,
  output logic [33:0] s_out_flit,
  output logic        s_out_valid,
  input  logic        s_out_credit,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  output logic        bar_arrive,
  input  logic        bar_release,

  // Scan ports are wired up when the chains are inserted after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [9:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]  scan_out
);

  assign scan_out = 10'd0;

  // ==========================================================================
  // Internal nets
  // ==========================================================================

  // router and buffer manager
  logic [33:0] rt_l_flit;
  logic        rt_l_valid;
  logic        bm_l_credit;
  logic [33:0] rt_v_flit;
  logic        rt_v_valid;
  logic        bm_v_credit;
  logic [33:0] bm_flit;
  logic        bm_valid;
  logic        rt_credit;

  // register bus
  logic        reg_valid;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] rt_reg_rdata;
  logic [31:0] bm_reg_rdata;
  logic [31:0] mac_reg_rdata;

  // error pulses
  logic        rt_err_turn;
  logic        rt_err_disabled;
  logic        rt_err_noroute;
  logic        bm_err_nomap;

  // bank ports
  logic [3:0]  mac_resv;
  logic        mac_a_re;
  logic [8:0]  mac_a_addr;
  logic        mac_w_re;
  logic [8:0]  mac_w_addr;
  logic [63:0] a_rdata;
  logic [63:0] w_rdata;
  logic        mac_we;
  logic [9:0]  mac_waddr;
  logic [63:0] mac_wdata;
  logic        bm_req;
  logic        bm_we;
  logic [9:0]  bm_addr;
  logic [63:0] bm_wdata;
  logic        bm_gnt;
  logic [63:0] bm_rdata;
  logic        ring_req;
  logic        ring_we;
  logic [9:0]  ring_addr;
  logic [7:0]  ring_be;
  logic [63:0] ring_wdata;
  logic        ring_done;
  logic [63:0] ring_rdata;
  logic        core_req;
  logic        core_we;
  logic [9:0]  core_addr;
  logic [7:0]  core_be;
  logic [63:0] core_wdata;
  logic        core_done;
  logic [63:0] core_rdata;

  // core control, fetch and register port
  logic        run;
  logic        halted;
  logic        fault;
  logic [7:0]  imem_addr;
  logic        imem_ce;
  logic [31:0] imem_rdata;
  logic        imem_stall;
  logic        creg_valid;
  logic        creg_write;
  logic [11:0] creg_addr;
  logic [31:0] creg_wdata;
  logic        creg_ready;
  logic [31:0] creg_rdata;

  // ring access
  logic        acc_valid;
  logic        acc_write;
  logic [15:0] acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_done;
  logic [31:0] acc_rdata;
  logic [1:0]  acc_status;

  // ==========================================================================
  // Router
  // ==========================================================================

  tile_router u_router (
    .clk             (clk),
    .rst_n           (rst_n),
    .w_in_flit       (w_in_flit),
    .w_in_valid      (w_in_valid),
    .w_in_credit     (w_in_credit),
    .n_in_flit       (n_in_flit),
    .n_in_valid      (n_in_valid),
    .n_in_credit     (n_in_credit),
    .s_in_flit       (s_in_flit),
    .s_in_valid      (s_in_valid),
    .s_in_credit     (s_in_credit),
    .e_out_flit      (e_out_flit),
    .e_out_valid     (e_out_valid),
    .e_out_credit    (e_out_credit),
    .n_out_flit      (n_out_flit),
    .n_out_valid     (n_out_valid),
    .n_out_credit    (n_out_credit),
    .s_out_flit      (s_out_flit),
    .s_out_valid     (s_out_valid),
    .s_out_credit    (s_out_credit),
    .rt_l_flit       (rt_l_flit),
    .rt_l_valid      (rt_l_valid),
    .bm_l_credit     (bm_l_credit),
    .rt_v_flit       (rt_v_flit),
    .rt_v_valid      (rt_v_valid),
    .bm_v_credit     (bm_v_credit),
    .bm_flit         (bm_flit),
    .bm_valid        (bm_valid),
    .rt_credit       (rt_credit),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (rt_reg_rdata),
    .rt_err_turn     (rt_err_turn),
    .rt_err_disabled (rt_err_disabled),
    .rt_err_noroute  (rt_err_noroute)
  );

  // ==========================================================================
  // Buffer manager
  // ==========================================================================

  tile_bufmgr u_bufmgr (
    .clk          (clk),
    .rst_n        (rst_n),
    .rt_l_flit    (rt_l_flit),
    .rt_l_valid   (rt_l_valid),
    .bm_l_credit  (bm_l_credit),
    .rt_v_flit    (rt_v_flit),
    .rt_v_valid   (rt_v_valid),
    .bm_v_credit  (bm_v_credit),
    .bm_flit      (bm_flit),
    .bm_valid     (bm_valid),
    .rt_credit    (rt_credit),
    .bm_req       (bm_req),
    .bm_we        (bm_we),
    .bm_addr      (bm_addr),
    .bm_wdata     (bm_wdata),
    .bm_gnt       (bm_gnt),
    .bm_rdata     (bm_rdata),
    .reg_valid    (reg_valid),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (bm_reg_rdata),
    .bm_err_nomap (bm_err_nomap)
  );

  // ==========================================================================
  // MAC
  // ==========================================================================

  tile_mac u_mac (
    .clk        (clk),
    .rst_n      (rst_n),
    .mac_resv   (mac_resv),
    .mac_a_re   (mac_a_re),
    .mac_a_addr (mac_a_addr),
    .mac_w_re   (mac_w_re),
    .mac_w_addr (mac_w_addr),
    .a_rdata    (a_rdata),
    .w_rdata    (w_rdata),
    .mac_we     (mac_we),
    .mac_waddr  (mac_waddr),
    .mac_wdata  (mac_wdata),
    .reg_valid  (reg_valid),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (mac_reg_rdata)
  );

  // ==========================================================================
  // Banks
  // ==========================================================================

  tile_bank u_bank (
    .clk        (clk),
    .rst_n      (rst_n),
    .mac_resv   (mac_resv),
    .mac_a_re   (mac_a_re),
    .mac_a_addr (mac_a_addr),
    .mac_w_re   (mac_w_re),
    .mac_w_addr (mac_w_addr),
    .a_rdata    (a_rdata),
    .w_rdata    (w_rdata),
    .mac_we     (mac_we),
    .mac_waddr  (mac_waddr),
    .mac_wdata  (mac_wdata),
    .bm_req     (bm_req),
    .bm_we      (bm_we),
    .bm_addr    (bm_addr),
    .bm_wdata   (bm_wdata),
    .bm_gnt     (bm_gnt),
    .bm_rdata   (bm_rdata),
    .ring_req   (ring_req),
    .ring_we    (ring_we),
    .ring_addr  (ring_addr),
    .ring_be    (ring_be),
    .ring_wdata (ring_wdata),
    .ring_done  (ring_done),
    .ring_rdata (ring_rdata),
    .core_req   (core_req),
    .core_we    (core_we),
    .core_addr  (core_addr),
    .core_be    (core_be),
    .core_wdata (core_wdata),
    .core_done  (core_done),
    .core_rdata (core_rdata)
  );

  // ==========================================================================
  // Core
  // ==========================================================================

  tile_core u_core (
    .clk        (clk),
    .rst_n      (rst_n),
    .run        (run),
    .halted     (halted),
    .fault      (fault),
    .imem_addr  (imem_addr),
    .imem_ce    (imem_ce),
    .imem_rdata (imem_rdata),
    .imem_stall (imem_stall),
    .core_req   (core_req),
    .core_we    (core_we),
    .core_addr  (core_addr),
    .core_be    (core_be),
    .core_wdata (core_wdata),
    .core_done  (core_done),
    .core_rdata (core_rdata),
    .creg_valid (creg_valid),
    .creg_write (creg_write),
    .creg_addr  (creg_addr),
    .creg_wdata (creg_wdata),
    .creg_ready (creg_ready),
    .creg_rdata (creg_rdata)
  );

  // ==========================================================================
  // Ring node and registers
  // ==========================================================================

  tile_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .acc_valid      (acc_valid),
    .acc_write      (acc_write),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_done       (acc_done),
    .acc_rdata      (acc_rdata),
    .acc_status     (acc_status)
  );

  tile_regs u_regs (
    .clk             (clk),
    .rst_n           (rst_n),
    .acc_valid       (acc_valid),
    .acc_write       (acc_write),
    .acc_addr        (acc_addr),
    .acc_wdata       (acc_wdata),
    .acc_done        (acc_done),
    .acc_rdata       (acc_rdata),
    .acc_status      (acc_status),
    .creg_valid      (creg_valid),
    .creg_write      (creg_write),
    .creg_addr       (creg_addr),
    .creg_wdata      (creg_wdata),
    .creg_ready      (creg_ready),
    .creg_rdata      (creg_rdata),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .rt_reg_rdata    (rt_reg_rdata),
    .bm_reg_rdata    (bm_reg_rdata),
    .mac_reg_rdata   (mac_reg_rdata),
    .rt_err_turn     (rt_err_turn),
    .rt_err_disabled (rt_err_disabled),
    .rt_err_noroute  (rt_err_noroute),
    .bm_err_nomap    (bm_err_nomap),
    .run             (run),
    .halted          (halted),
    .fault           (fault),
    .imem_addr       (imem_addr),
    .imem_ce         (imem_ce),
    .imem_rdata      (imem_rdata),
    .imem_stall      (imem_stall),
    .ring_req        (ring_req),
    .ring_we         (ring_we),
    .ring_addr       (ring_addr),
    .ring_be         (ring_be),
    .ring_wdata      (ring_wdata),
    .ring_done       (ring_done),
    .ring_rdata      (ring_rdata),
    .bar_arrive      (bar_arrive),
    .bar_release     (bar_release)
  );

endmodule
