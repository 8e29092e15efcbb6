// ============================================================================
// tile_bufmgr.sv : circular buffers between the router and the banks
// ============================================================================

module tile_bufmgr (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [33:0] rt_l_flit,
  input  logic        rt_l_valid,
  output logic        bm_l_credit,
  input  logic [33:0] rt_v_flit,
  input  logic        rt_v_valid,
  output logic        bm_v_credit,

  output logic [33:0] bm_flit,
  output logic        bm_valid,
  input  logic        rt_credit,

  output logic        bm_req,
  output logic        bm_we,
  output logic [9:0]  bm_addr,
  output logic [63:0] bm_wdata,
  input  logic        bm_gnt,
  input  logic [63:0] bm_rdata,

  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  // register fields use only some of the write bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] reg_rdata,

  output logic        bm_err_nomap
);

  localparam int BUFFERS = 8;

  // Register groups, reg_addr[11:5]
  localparam logic [6:0] GROUP_CFG   = 7'h10;
  localparam logic [6:0] GROUP_COUNT = 7'h12;
  localparam logic [6:0] GROUP_PUSH  = 7'h13;
  localparam logic [6:0] GROUP_POP   = 7'h14;
  localparam logic [6:0] GROUP_RPTR  = 7'h15;
  localparam logic [6:0] GROUP_WPTR  = 7'h16;

  localparam logic [11:0] ADDR_SEND     = 12'h300;
  localparam logic [11:0] ADDR_SEND_HDR = 12'h304;

  // ==========================================================================
  // Register write decode
  // ==========================================================================

  logic       write_access;
  logic [6:0] group;
  logic [2:0] reg_buffer;
  logic       word_aligned;
  logic       map_write;
  logic       cfg_write;
  logic       push_write;
  logic       pop_write;
  logic       send_write;

  // update stage, below
  logic       update_cfg;
  logic       update_push;
  logic       update_pop;
  logic [2:0] update_buffer;
  logic [9:0] update_low;
  logic [9:0] update_size;
  logic [8:0] update_last;

  assign write_access = reg_valid & reg_write;
  assign group        = reg_addr[11:5];
  assign reg_buffer   = reg_addr[4:2];
  assign word_aligned = (reg_addr[1:0] == 2'b00);
  assign map_write    = write_access & word_aligned & (reg_addr[11:7] == 5'h01);
  assign cfg_write    = write_access & word_aligned & (group == GROUP_CFG);
  assign push_write   = write_access & word_aligned & (group == GROUP_PUSH);
  assign pop_write    = write_access & word_aligned & (group == GROUP_POP);
  assign send_write   = write_access & (reg_addr == ADDR_SEND);

  // ==========================================================================
  // Stream map and send header
  // ==========================================================================

  logic [31:0][3:0] stream_map;
  logic [26:0]      send_header;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_map  <= '0;
      send_header <= '0;
    end else begin
      if (map_write)
        stream_map[reg_addr[6:2]] <= reg_wdata[3:0];
      if (write_access && reg_addr == ADDR_SEND_HDR)
        send_header <= reg_wdata[31:5];
    end
  end

  // ==========================================================================
  // Engines
  // ==========================================================================

  logic        l_word_valid;
  logic [2:0]  l_word_buffer;
  logic [63:0] l_word_data;
  logic        l_word_taken;
  logic        l_nomap;
  logic        v_word_valid;
  logic [2:0]  v_word_buffer;
  logic [63:0] v_word_data;
  logic        v_word_taken;
  logic        v_nomap;
  logic        send_busy;
  logic [2:0]  send_buffer;
  logic        send_request;
  logic        send_taken;

  tile_bufmgr_receive u_receive_l (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_flit     (rt_l_flit),
    .in_valid    (rt_l_valid),
    .in_credit   (bm_l_credit),
    .stream_map  (stream_map),
    .word_valid  (l_word_valid),
    .word_buffer (l_word_buffer),
    .word_data   (l_word_data),
    .word_taken  (l_word_taken),
    .nomap       (l_nomap)
  );

  tile_bufmgr_receive u_receive_v (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_flit     (rt_v_flit),
    .in_valid    (rt_v_valid),
    .in_credit   (bm_v_credit),
    .stream_map  (stream_map),
    .word_valid  (v_word_valid),
    .word_buffer (v_word_buffer),
    .word_data   (v_word_data),
    .word_taken  (v_word_taken),
    .nomap       (v_nomap)
  );

  tile_bufmgr_send u_send (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (send_write),
    .start_stream (reg_wdata[4:0]),
    .start_buffer (reg_wdata[7:5]),
    .start_words  (reg_wdata[17:8]),
    .start_header (send_header),
    .busy         (send_busy),
    .buffer       (send_buffer),
    .read_request (send_request),
    .read_taken   (send_taken),
    .read_data    (bm_rdata),
    .out_flit     (bm_flit),
    .out_valid    (bm_valid),
    .out_credit   (rt_credit)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      bm_err_nomap <= 1'b0;
    else
      bm_err_nomap <= l_nomap | v_nomap;
  end

  // ==========================================================================
  // Buffer state
  // ==========================================================================

  // Positions are kept as word addresses inside the bank (base plus pointer)
  // so that a bank access needs no adder. The pointer registers read back as
  // position minus base.
  logic [BUFFERS-1:0][9:0] base;
  logic [BUFFERS-1:0][9:0] size;
  logic [BUFFERS-1:0][8:0] last;
  logic [BUFFERS-1:0][8:0] write_position;
  logic [BUFFERS-1:0][8:0] read_position;
  logic [BUFFERS-1:0][9:0] count;
  logic [BUFFERS-1:0]      full;
  logic [BUFFERS-1:0]      empty;

  for (genvar b = 0; b < BUFFERS; b++) begin : g_flag
    assign full[b]  = (count[b] == size[b]);
    assign empty[b] = (count[b] == '0);
  end

  // ==========================================================================
  // Bank access, round robin over receive L, receive V and send
  // ==========================================================================

  // A requester whose buffer is being configured, pushed or popped in this
  // cycle (the update stage below) waits, so each buffer sees at most one
  // update per cycle.
  logic       reg_touch;
  logic [2:0] eligible;
  logic [1:0] last_served;
  logic [1:0] chosen;
  logic [2:0] access_buffer;
  logic [9:0] access_base;
  logic [8:0] access_position;
  logic [8:0] access_next;

  assign reg_touch = update_cfg | update_push | update_pop;

  assign eligible[0] = l_word_valid & ~full[l_word_buffer] & ~(reg_touch & update_buffer == l_word_buffer);
  assign eligible[1] = v_word_valid & ~full[v_word_buffer] & ~(reg_touch & update_buffer == v_word_buffer);
  assign eligible[2] = send_request & ~empty[send_buffer] & ~(reg_touch & update_buffer == send_buffer);

  always_comb begin
    chosen = 2'd0;
    case (last_served)
      2'd0: begin
        if (eligible[1])
          chosen = 2'd1;
        else if (eligible[2])
          chosen = 2'd2;
        else
          chosen = 2'd0;
      end
      2'd1: begin
        if (eligible[2])
          chosen = 2'd2;
        else if (eligible[0])
          chosen = 2'd0;
        else
          chosen = 2'd1;
      end
      default: begin
        if (eligible[0])
          chosen = 2'd0;
        else if (eligible[1])
          chosen = 2'd1;
        else
          chosen = 2'd2;
      end
    endcase
  end

  // The turn passes on every presented request, granted or not, so an engine
  // waiting on a reserved macro does not block the others.
  always_ff @(posedge clk) begin
    if (!rst_n)
      last_served <= 2'd2;
    else if (bm_req)
      last_served <= chosen;
  end

  always_comb begin
    case (chosen)
      2'd0:    access_buffer = l_word_buffer;
      2'd1:    access_buffer = v_word_buffer;
      default: access_buffer = send_buffer;
    endcase
  end

  assign bm_req          = |eligible;
  assign bm_we           = (chosen != 2'd2);
  assign bm_wdata        = (chosen == 2'd1) ? v_word_data : l_word_data;
  assign access_base     = base[access_buffer];
  assign access_position = bm_we ? write_position[access_buffer] : read_position[access_buffer];
  assign access_next     = (access_position == last[access_buffer]) ? access_base[8:0] : access_position + 1'b1;
  assign bm_addr         = {access_base[9], access_position};

  assign l_word_taken = bm_gnt & (chosen == 2'd0);
  assign v_word_taken = bm_gnt & (chosen == 2'd1);
  assign send_taken   = bm_gnt & (chosen == 2'd2);

  // ==========================================================================
  // Update stage
  // ==========================================================================

  // CFG, PUSH and POP writes are decoded and held for one cycle and applied in
  // the next, so that the register bus address does not reach the position
  // and count arithmetic in the same cycle (the run 04 setup path). The
  // register sequencer leaves two idle cycles after each access, so a read
  // that follows a write always sees the update.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_cfg  <= 1'b0;
      update_push <= 1'b0;
      update_pop  <= 1'b0;
    end else begin
      update_cfg  <= cfg_write;
      update_push <= push_write;
      update_pop  <= pop_write;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_write | push_write | pop_write) begin
      update_buffer <= reg_buffer;
      update_low    <= reg_wdata[9:0];
      update_size   <= reg_wdata[25:16];
      update_last   <= reg_wdata[8:0] + reg_wdata[24:16] - 1'b1;
    end
  end

  // ==========================================================================
  // Push and pop
  // ==========================================================================

  logic [9:0]  step;
  // the size's top bit is not needed to wrap a position
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0]  step_size;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:0]  step_position;
  logic [9:0]  step_sum;
  logic [8:0]  step_wrapped;
  logic [8:0]  step_result;

  assign step          = update_low;
  assign step_size     = size[update_buffer];
  assign step_position = update_push ? write_position[update_buffer] : read_position[update_buffer];
  assign step_sum      = {1'b0, step_position} + step;
  assign step_wrapped  = step_sum[8:0] - step_size[8:0];
  assign step_result   = (step_sum > {1'b0, last[update_buffer]}) ? step_wrapped : step_sum[8:0];

  // ==========================================================================
  // Per-buffer update
  // ==========================================================================

  logic [9:0] cfg_base;
  logic [9:0] cfg_size;
  logic [8:0] cfg_last;

  assign cfg_base = update_low;
  assign cfg_size = update_size;
  assign cfg_last = update_last;

  for (genvar b = 0; b < BUFFERS; b++) begin : g_buffer

    logic selected;
    logic touched;

    assign selected = bm_gnt & (access_buffer == 3'(b));
    assign touched  = update_buffer == 3'(b);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        base[b]           <= '0;
        size[b]           <= '0;
        last[b]           <= '0;
        write_position[b] <= '0;
        read_position[b]  <= '0;
        count[b]          <= '0;
      end else if (update_cfg && touched) begin
        base[b]           <= cfg_base;
        size[b]           <= cfg_size;
        last[b]           <= cfg_last;
        write_position[b] <= cfg_base[8:0];
        read_position[b]  <= cfg_base[8:0];
        count[b]          <= '0;
      end else if (update_push && touched) begin
        write_position[b] <= step_result;
        count[b]          <= count[b] + step;
      end else if (update_pop && touched) begin
        read_position[b]  <= step_result;
        count[b]          <= count[b] - step;
      end else if (selected && bm_we) begin
        write_position[b] <= access_next;
        count[b]          <= count[b] + 1'b1;
      end else if (selected) begin
        read_position[b]  <= access_next;
        count[b]          <= count[b] - 1'b1;
      end
    end

  end

  // ==========================================================================
  // Register reads
  // ==========================================================================

  logic [31:0] read_value;
  logic [9:0]  reg_base;
  logic [9:0]  reg_size;
  logic [8:0]  read_offset;
  logic [8:0]  write_offset;

  assign reg_base     = base[reg_buffer];
  assign reg_size     = size[reg_buffer];
  assign read_offset  = read_position[reg_buffer] - reg_base[8:0];
  assign write_offset = write_position[reg_buffer] - reg_base[8:0];

  always_comb begin
    read_value = '0;
    if (word_aligned) begin
      if (reg_addr[11:7] == 5'h01)
        read_value = 32'(stream_map[reg_addr[6:2]]);
      case (group)
        GROUP_CFG:   read_value = {6'd0, reg_size, 6'd0, reg_base};
        GROUP_COUNT: read_value = 32'(count[reg_buffer]);
        GROUP_RPTR:  read_value = 32'(read_offset);
        GROUP_WPTR:  read_value = 32'(write_offset);
        default: ;
      endcase
      if (reg_addr == ADDR_SEND)
        read_value = 32'(send_busy);
      if (reg_addr == ADDR_SEND_HDR)
        read_value = {send_header, 5'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      reg_rdata <= '0;
    else if (reg_valid && !reg_write)
      reg_rdata <= read_value;
    else
      reg_rdata <= '0;
  end

endmodule
