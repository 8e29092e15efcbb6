// ============================================================================
// tile_tb.sv : self-checking testbench of the tile
// ============================================================================

`timescale 1ns/1ps

module tile_tb;

  import tile_model_pkg::*;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  real   period_ns = 1.176;
  string test_name = "workload";
  int    seed      = 1;

  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'b0;
  logic ring_rst_n = 1'b0;

  logic [33:0] in_flit  [3];
  logic [2:0]  in_valid;
  logic [2:0]  out_credit;
  logic [7:0]  ring_in_data;
  logic        ring_in_valid;
  logic        bar_release;

  wire  [33:0] e_out_flit;
  wire  [33:0] n_out_flit;
  wire  [33:0] s_out_flit;
  wire         e_out_valid;
  wire         n_out_valid;
  wire         s_out_valid;
  wire         w_in_credit;
  wire         n_in_credit;
  wire         s_in_credit;
  wire  [7:0]  ring_out_data;
  wire         ring_out_valid;
  wire         bar_arrive;
  wire  [9:0]  scan_out;

  // Test sequences set these; the tile sees them from the next falling edge,
  // because a class method's write to a port does not wake the tile's
  // combinational logic in Verilator.
  logic       rst_n_next         = 1'b0;
  logic       ring_rst_n_next    = 1'b0;
  logic [7:0] ring_in_data_next  = 8'h00;
  logic       ring_in_valid_next = 1'b0;

  always @(negedge clk)
    rst_n = rst_n_next;

  always @(negedge ring_clk) begin
    ring_rst_n = ring_rst_n_next;
    ring_in_data = ring_in_data_next;
    ring_in_valid = ring_in_valid_next;
  end

  tile dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .w_in_flit      (in_flit[0]),
    .w_in_valid     (in_valid[0]),
    .w_in_credit    (w_in_credit),
    .e_out_flit     (e_out_flit),
    .e_out_valid    (e_out_valid),
    .e_out_credit   (out_credit[0]),
    .n_in_flit      (in_flit[1]),
    .n_in_valid     (in_valid[1]),
    .n_in_credit    (n_in_credit),
    .n_out_flit     (n_out_flit),
    .n_out_valid    (n_out_valid),
    .n_out_credit   (out_credit[1]),
    .s_in_flit      (in_flit[2]),
    .s_in_valid     (in_valid[2]),
    .s_in_credit    (s_in_credit),
    .s_out_flit     (s_out_flit),
    .s_out_valid    (s_out_valid),
    .s_out_credit   (out_credit[2]),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .bar_arrive     (bar_arrive),
    .bar_release    (bar_release),
    .scan_en        (1'b0),
    .scan_in        (10'h000),
    .scan_out       (scan_out)
  );

  tile_model model = new();

  // ==========================================================================
  // Error accounting
  // ==========================================================================

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("[%0t] ERROR %s", $time, message);
  endfunction

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ==========================================================================
  // Cycle counter and reset tracking
  // ==========================================================================

  int unsigned cycle = 0;
  int          rst_low_edges = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    rst_low_edges <= rst_n ? 0 : rst_low_edges + 1;
  end

  // ==========================================================================
  // Link partners: west, north and south senders
  // ==========================================================================

  value_queue  tx_flit   [3];
  value_queue  tx_gap    [3];
  int          tx_credit [3];
  bit          tx_hold   [3];
  bit          tx_during_reset = 1'b0;
  int          tx_stall_pct [3];
  int unsigned tx_last_credit [3];
  int unsigned tx_sent   [3];

  // west flit stamps for the latency figure
  bit          stamp_west = 1'b0;
  int unsigned west_stamp [$];
  bit          west_spaced [$];
  int unsigned west_last_sent = 0;

  initial begin
    for (int p = 0; p < 3; p++) begin
      tx_flit[p] = new();
      tx_gap[p] = new();
      in_flit[p] = '0;
      tx_credit[p] = 6;
      tx_hold[p] = 1'b0;
      tx_stall_pct[p] = 0;
      tx_last_credit[p] = 0;
      tx_sent[p] = 0;
    end
    in_valid = '0;
  end

  always @(posedge clk) begin
    logic [2:0] credit_in;
    credit_in = {s_in_credit, n_in_credit, w_in_credit};
    for (int p = 0; p < 3; p++) begin
      if (!rst_n) begin
        tx_credit[p] = 6;
        in_valid[p] <= tx_during_reset;
        if (tx_during_reset)
          in_flit[p] <= head_flit(27'h5A5A5A, 5'd1, 1'b1);
      end else begin
        if (credit_in[p]) begin
          tx_credit[p]++;
          tx_last_credit[p] = cycle;
          if (tx_credit[p] > 6)
            fail($sformatf("input %0d returned a credit beyond its 6 FIFO entries", p));
        end
        in_valid[p] <= 1'b0;
        if (tx_flit[p].size() > 0 && tx_credit[p] > 0 && !tx_hold[p]) begin
          if (tx_gap[p].front() > 0) begin
            tx_gap[p].set(0, tx_gap[p].front() - 1);
          end else if (tx_stall_pct[p] == 0 || $urandom_range(99) >= tx_stall_pct[p]) begin
            flit_t next;
            next = tx_flit[p].pop();
            in_flit[p] <= next;
            void'(tx_gap[p].pop());
            in_valid[p] <= 1'b1;
            tx_credit[p]--;
            tx_sent[p]++;
            if (p == IN_W && stamp_west) begin
              west_stamp.push_back(cycle + 1);
              west_spaced.push_back(cycle - west_last_sent >= 4);
            end
            if (p == IN_W)
              west_last_sent = cycle;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Link partners: east, north and south receivers
  // ==========================================================================

  // expected flits per router input and output (E, N, S)
  value_queue  exp_q [4][3];
  int          lock_source [3];
  value_queue  sink_q [3];
  bit          sink_hold [3];
  int          sink_stall_pct [3];
  int unsigned out_count [3];
  int unsigned out_last_cycle [3];
  int unsigned first_seen [bit [33:0]];

  // span of send flits on E
  int unsigned send_first_cycle = 0;
  int unsigned send_last_cycle  = 0;

  // idle check for back-to-back worms
  bit          idle_watch [3];
  int unsigned idle_target [3];
  int unsigned idle_seen [3];

  // flits on each link not yet paid back by a credit, and the cycles of the
  // first credit after a mark and of the latest head
  int          outstanding [3];
  int unsigned credit_mark [3];
  int unsigned head_cycle [3];

  // latency figure
  int          latency_max = 0;
  int          latency_head_max = 0;
  int          latency_body_max = 0;
  int          latency_spaced_min = 99;
  int          latency_spaced_max = 0;

  initial begin
    out_credit = '0;
    for (int o = 0; o < 3; o++) begin
      sink_q[o] = new();
      for (int source = 0; source < 4; source++)
        exp_q[source][o] = new();
      lock_source[o] = -1;
      sink_hold[o] = 1'b0;
      sink_stall_pct[o] = 0;
      out_count[o] = 0;
      out_last_cycle[o] = 0;
      idle_watch[o] = 1'b0;
      idle_target[o] = 0;
      idle_seen[o] = 0;
      outstanding[o] = 0;
      credit_mark[o] = 0;
      head_cycle[o] = 0;
    end
  end

  function automatic string port_name(int o);
    case (o)
      0:       return "E";
      1:       return "N";
      2:       return "S";
      default: return "L";
    endcase
  endfunction

  function automatic void check_output(int o, flit_t flit);
    flit_t expected;
    if (lock_source[o] < 0) begin
      if (!is_head(flit)) begin
        fail($sformatf("%s out: body flit %h outside a worm", port_name(o), flit));
        return;
      end
      foreach (exp_q[source]) begin
        if (exp_q[source][o].size() > 0 && exp_q[source][o].front() == flit)
          lock_source[o] = source;
      end
      if (lock_source[o] < 0) begin
        fail($sformatf("%s out: unexpected head %h (next from W %h, from L %h)", port_name(o), flit,
                       exp_q[IN_W][o].size() > 0 ? exp_q[IN_W][o].front() : 34'h0,
                       exp_q[IN_L][o].size() > 0 ? exp_q[IN_L][o].front() : 34'h0));
        return;
      end
    end
    if (exp_q[lock_source[o]][o].size() == 0) begin
      fail($sformatf("%s out: flit %h beyond the expected worm", port_name(o), flit));
      lock_source[o] = -1;
      return;
    end
    expected = exp_q[lock_source[o]][o].pop();
    if (flit !== expected)
      fail($sformatf("%s out: flit %h, expected %h", port_name(o), flit, expected));

    // every branch of a west worm leaves in the same cycle
    if (lock_source[o] == IN_W) begin
      if (first_seen.exists(flit)) begin
        if (first_seen[flit] != cycle)
          fail($sformatf("%s out: flit %h left %0d cycles apart from its other branch", port_name(o), flit,
                         int'(cycle) - int'(first_seen[flit])));
      end else begin
        first_seen[flit] = cycle;
      end
    end
    if (lock_source[o] == IN_L && o == OUT_E) begin
      if (send_first_cycle == 0)
        send_first_cycle = cycle;
      send_last_cycle = cycle;
    end
    if (is_tail(flit))
      lock_source[o] = -1;
  endfunction

  always @(posedge clk) begin
    logic [2:0]  valid_out;
    flit_t       flit_out [3];
    valid_out = {s_out_valid, n_out_valid, e_out_valid};
    flit_out[0] = e_out_flit;
    flit_out[1] = n_out_flit;
    flit_out[2] = s_out_flit;
    for (int o = 0; o < 3; o++) begin
      if (!rst_n) begin
        sink_q[o].clear();
        lock_source[o] = -1;
        out_credit[o] <= 1'b0;
        outstanding[o] = 0;
      end else begin
        // A flit is counted at the edge after it is sent and a credit at the
        // edge where the tile samples it, so one flit sent without a credit
        // already shows.
        if (valid_out[o]) begin
          outstanding[o]++;
          if (outstanding[o] > 6)
            fail($sformatf("%s out: %0d flits outstanding, beyond the 6 credits", port_name(o), outstanding[o]));
          if (is_head(flit_out[o]))
            head_cycle[o] = cycle;
        end
        if (out_credit[o]) begin
          outstanding[o]--;
          if (credit_mark[o] == 0)
            credit_mark[o] = cycle;
        end

        out_credit[o] <= 1'b0;
        if (valid_out[o]) begin
          if (sink_q[o].size() >= 6)
            fail($sformatf("%s out: flit sent without a credit", port_name(o)));
          sink_q[o].push(cycle);
          out_count[o]++;
          out_last_cycle[o] = cycle;
          check_output(o, flit_out[o]);
          if (o == OUT_E && stamp_west) begin
            if (west_stamp.size() == 0) begin
              fail("E out: flit without a west stamp");
            end else begin
              int latency;
              bit spaced;
              latency = int'(cycle) - int'(west_stamp.pop_front());
              spaced = west_spaced.pop_front();
              if (spaced && !is_head(flit_out[o])) begin
                if (latency < latency_spaced_min)
                  latency_spaced_min = latency;
                if (latency > latency_spaced_max)
                  latency_spaced_max = latency;
              end
              if (latency > latency_max)
                latency_max = latency;
              if (is_head(flit_out[o]) && latency > latency_head_max)
                latency_head_max = latency;
              if (!is_head(flit_out[o]) && latency > latency_body_max)
                latency_body_max = latency;
            end
          end
          if (idle_watch[o])
            idle_seen[o]++;
        end else if (idle_watch[o] && idle_seen[o] > 0 && idle_seen[o] < idle_target[o]) begin
          fail($sformatf("%s out: idle cycle after %0d of %0d back-to-back flits", port_name(o),
                         idle_seen[o], idle_target[o]));
          idle_watch[o] = 1'b0;
        end

        // a receiver pops no earlier than the cycle after the write and registers its credit
        if (sink_q[o].size() > 0 && sink_q[o].front() < cycle && !sink_hold[o] &&
            (sink_stall_pct[o] == 0 || $urandom_range(99) >= sink_stall_pct[o])) begin
          void'(sink_q[o].pop());
          out_credit[o] <= 1'b1;
        end
      end
    end

    // quiet ports while rst_n holds the tile
    if (rst_low_edges >= 1 && !rst_n) begin
      if (valid_out != 0)
        fail("link output valid while rst_n is low");
      if ({s_in_credit, n_in_credit, w_in_credit} != 0)
        fail("link credit pulse while rst_n is low");
    end
  end

  // ==========================================================================
  // Barrier partner
  // ==========================================================================

  bit          bar_auto     = 1'b1;
  int          bar_delay    = 8;
  int          bar_count    = 0;
  bit          bar_pending  = 1'b0;
  bit          bar_previous = 1'b0;
  int unsigned bar_edge     = 0;
  int          bar_releases = 0;

  initial bar_release = 1'b0;

  always @(posedge clk) begin
    bar_release <= 1'b0;
    if (!rst_n) begin
      bar_count = 0;
      bar_pending = 1'b0;
      bar_previous = 1'b0;
    end else begin
      if (bar_previous && !bar_arrive && !bar_pending)
        fail("bar_arrive fell without a release");
      // release driven after edge k is registered at k+1 and clears bar_arrive at k+2
      if (bar_pending && bar_arrive && cycle - bar_edge >= 3)
        fail($sformatf("bar_arrive still high %0d cycles after bar_release", cycle - bar_edge));
      if (bar_pending && !bar_arrive && cycle - bar_edge < 3)
        fail($sformatf("bar_arrive fell %0d cycles after bar_release", cycle - bar_edge));
      if (!bar_arrive)
        bar_pending = 1'b0;
      if (bar_arrive && !bar_pending && bar_auto) begin
        bar_count++;
        if (bar_count >= bar_delay) begin
          bar_release <= 1'b1;
          bar_pending = 1'b1;
          bar_edge = cycle;
          bar_count = 0;
          bar_releases++;
          model.bar_waiting = 1'b0;
        end
      end
      bar_previous = bar_arrive;
    end
  end

  // ==========================================================================
  // Ring partner
  // ==========================================================================

  frame_t      ring_rx_q [$];
  frame_t      ring_rx_frame;
  int          ring_rx_bytes = 0;
  int          ring_expect = 0;
  int          ring_low_edges = 0;
  int          handshakes = 0;
  int          ring_accesses = 0;
  int          ring_last_bytes = 0;
  int unsigned ring_cycle = 0;
  bit          ring_gap_seen = 1'b0;

  initial begin
    ring_in_data = '0;
    ring_in_valid = 1'b0;
    ring_rx_frame = '0;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (!ring_rst_n) begin
      ring_low_edges++;
      if (ring_low_edges >= 2 && ring_out_valid)
        fail("ring_out_valid while ring_rst_n is low");
      ring_rx_bytes = 0;
      ring_expect = 0;
    end else begin
      ring_low_edges = 0;
      if (ring_rx_bytes > 0 && !ring_out_valid)
        ring_gap_seen = 1'b1;
      if (ring_out_valid) begin
        ring_rx_frame[8*ring_rx_bytes +: 8] = ring_out_data;
        ring_rx_bytes++;
        if (ring_rx_bytes == 7) begin
          ring_rx_bytes = 0;
          if (ring_gap_seen)
            fail($sformatf("ring frame %h left with gaps", ring_rx_frame));
          ring_gap_seen = 1'b0;
          if (ring_expect == 0)
            fail($sformatf("unexpected ring frame %h", ring_rx_frame));
          else
            ring_expect--;
          ring_rx_q.push_back(ring_rx_frame);
        end
      end
    end
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================

  // send engine worm in progress
  bit [4:0]  send_mask;
  bit [4:0]  send_stream;
  bit [31:0] send_payload [$];

  int unsigned serial = 0;
  int          lanes  = 8;
  bit [31:0]   access_rdata;
  bit [1:0]    access_status;

  localparam bit [3:0]    TO_E         = 4'b0001;
  localparam bit [3:0]    TO_N         = 4'b0010;
  localparam bit [3:0]    TO_S         = 4'b0100;
  localparam bit [3:0]    TO_L         = 4'b1000;
  localparam bit [31:0]   CORE_DATA    = 32'h1000_1E00;
  localparam int          COUNTER_WORD = 'h200 | 500;
  localparam int          HELD_WORD    = 470;
  localparam int unsigned MAC_REGS [5] = '{REG_MAC_A, REG_MAC_W, REG_MAC_LEN, REG_MAC_SHIFT, REG_MAC_OUT};
  localparam int unsigned RESET_CHECKED [16] = '{REG_CTRL, REG_STATUS, REG_OUT_EN, REG_MAC_CYCLES, REG_SEND,
                                                 REG_SEND_HDR, REG_MAC_A, REG_MAC_W, REG_MAC_LEN, REG_MAC_SHIFT,
                                                 REG_MAC_OUT, REG_MAC_CTRL, REG_MAC_RES_LO, REG_MAC_RES_HI,
                                                 REG_BAR, REG_MAC_ACC};

  function automatic bit traffic_pending();
    for (int p = 0; p < 3; p++)
      if (tx_flit[p].size() > 0 || tx_credit[p] != 6)
        return 1'b1;
    for (int o = 0; o < 3; o++) begin
      if (sink_q[o].size() > 0 || lock_source[o] >= 0)
        return 1'b1;
      foreach (exp_q[source])
        if (exp_q[source][o].size() > 0)
          return 1'b1;
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Test sequences
  // ==========================================================================

  class tile_bench;

    // Drives one frame; a positive cut stops after that many bytes.
    task automatic ring_send(frame_t frame, int cut = 0);
      ring_expect++;
      for (int i = 0; i < 7; i++) begin
        @(posedge ring_clk);
        ring_in_data_next = frame_byte(frame, i);
        ring_in_valid_next = 1'b1;
        if (cut > 0 && i == cut) begin
          ring_in_valid_next = 1'b0;
          return;
        end
        if (i == 6)
          ring_last_bytes++;
      end
      @(posedge ring_clk);
      ring_in_valid_next = 1'b0;
    endtask

    // Returns in the ring cycle in which the last byte of the next frame is set up.
    task automatic wait_last_byte(int seen);
      while (ring_last_bytes == seen)
        @(posedge ring_clk);
    endtask

    task automatic ring_wait_frame(output frame_t frame, output bit ok, input int timeout = 600);
      ok = 1'b0;
      frame = '0;
      for (int t = 0; t < timeout; t++) begin
        if (ring_rx_q.size() > 0) begin
          frame = ring_rx_q.pop_front();
          ok = 1'b1;
          return;
        end
        @(posedge ring_clk);
      end
    endtask

    task automatic ring_access(bit write, bit [15:0] addr, bit [31:0] wdata,
                               output bit [31:0] rdata, output bit [1:0] status);
      frame_t response;
      bit     ok;
      ring_accesses++;
      ring_send(frame_encode(write ? FRAME_WRITE : FRAME_READ, 2'b00, 4'h0, addr, wdata));
      ring_wait_frame(response, ok);
      rdata = '0;
      status = 2'd3;
      if (!ok) begin
        fail($sformatf("ring %s of 0x%04h: no response", write ? "write" : "read", addr));
        return;
      end
      if (frame_kind(response) != FRAME_RESPONSE || frame_hop(response) != 0 || frame_addr(response) != addr)
        fail($sformatf("ring %s of 0x%04h: response frame %h", write ? "write" : "read", addr, response));
      if (write && frame_data(response) != 0)
        fail($sformatf("ring write of 0x%04h: response data %h", addr, frame_data(response)));
      rdata = frame_data(response);
      status = frame_status(response);
      if (status != RING_IN_RESET)
        handshakes++;
    endtask

    // ==========================================================================
    // Register access through the model
    // ==========================================================================

    function automatic void drain_send();
      while (model.send_out.size() > 0) begin
        flit_t flit = model.send_out.pop_front();
        if (is_head(flit)) begin
          send_mask = model.route_head(IN_L, flit[4:0]);
          send_stream = flit[4:0];
          send_payload.delete();
        end else begin
          send_payload.push_back(flit[31:0]);
        end
        for (int o = 0; o < 3; o++)
          if (send_mask[o])
            exp_q[IN_L][o].push(flit);
        if (is_tail(flit) && send_mask[OUT_L])
          model.receive_worm(send_stream, send_payload);
      end
    endfunction

    // The model goes first, because the flits that a write releases can leave
    // the tile before its response frame returns.
    task automatic reg_wr(bit [15:0] addr, bit [31:0] value);
      bit [31:0] rdata;
      bit [1:0]  status;
      bit [1:0]  expected;
      expected = model.reg_write(addr, value);
      drain_send();
      ring_access(1'b1, addr, value, rdata, status);
      if (status != expected)
        fail($sformatf("write 0x%04h = %h: status %0d, expected %0d", addr, value, status, expected));
    endtask

    task automatic reg_rd(bit [15:0] addr, output bit [31:0] value);
      bit [1:0] status;
      ring_access(1'b0, addr, 32'h0, value, status);
      if (status != RING_OK)
        fail($sformatf("read 0x%04h: status %0d", addr, status));
    endtask

    task automatic reg_check(bit [15:0] addr, string what = "");
      bit [31:0] value;
      bit [31:0] expected;
      bit [1:0]  status;
      bit [1:0]  expected_status;
      bit        known;
      ring_access(1'b0, addr, 32'h0, value, status);
      known = model.reg_read(addr, expected, expected_status);
      if (status != expected_status)
        fail($sformatf("read 0x%04h %s: status %0d, expected %0d", addr, what, status, expected_status));
      else if (known && status == RING_OK && value !== expected)
        fail($sformatf("read 0x%04h %s: %h, expected %h", addr, what, value, expected));
    endtask

    task automatic bank_word_write(int index, bit [63:0] value);
      bit [15:0] addr = ((index & 'h200) != 0 ? RING_BANK_W : RING_BANK_A) + 16'((index & 'h1FF) * 8);
      reg_wr(addr, value[31:0]);
      reg_wr(addr + 4, value[63:32]);
    endtask

    task automatic bank_word_check(int index);
      bit [15:0] addr = ((index & 'h200) != 0 ? RING_BANK_W : RING_BANK_A) + 16'((index & 'h1FF) * 8);
      reg_check(addr, $sformatf("bank word %0d low", index));
      reg_check(addr + 4, $sformatf("bank word %0d high", index));
    endtask

    task automatic buffer_check(int b, bit words = 1'b0);
      model.settle_all();
      reg_check(16'(REG_BUF_COUNT + 4 * b), $sformatf("BUF_COUNT[%0d]", b));
      reg_check(16'(REG_BUF_RPTR + 4 * b), $sformatf("BUF_RPTR[%0d]", b));
      reg_check(16'(REG_BUF_WPTR + 4 * b), $sformatf("BUF_WPTR[%0d]", b));
      if (words)
        for (int k = 0; k < model.buf_count[b]; k++)
          bank_word_check(model.word_index(b, (model.buf_rptr[b] + k) % model.buf_size[b]));
    endtask

    task automatic status_check(bit [5:0] expected_errors);
      if (model.errors != expected_errors[5:2])
        fail($sformatf("bench: model error bits %b, the test expects %b", model.errors, expected_errors[5:2]));
      reg_check(16'(REG_STATUS), "STATUS");
    endtask

    task automatic status_clear();
      reg_wr(16'(REG_STATUS), 32'h3C);
      reg_check(16'(REG_STATUS), "STATUS after clear");
    endtask

    // ==========================================================================
    // Worm generation
    // ==========================================================================

    // Data of worms that reach E, N or S carry the worm serial and flit index,
    // so every flit of a run is unique and the branch check can key on it.
    function automatic void queue_worm(int in_port, bit [4:0] stream, int length, int gap = 0,
                                       bit random_data = 1'b0);
      flit_t     flits [$];
      bit [31:0] payload [$];
      bit [4:0]  outputs;
      serial++;
      flits.push_back(head_flit({2'(in_port), 25'(serial)}, stream, length == 0));
      for (int i = 0; i < length; i++) begin
        bit [31:0] data = random_data ? $urandom() : {12'(serial), 9'(i), 11'($urandom_range(2047))};
        payload.push_back(data);
        flits.push_back(data_flit(data, i == length - 1));
      end
      outputs = model.route_head(in_port, stream);
      if (in_port == IN_W)
        for (int o = 0; o < 3; o++)
          if (outputs[o])
            foreach (flits[i])
              exp_q[IN_W][o].push(flits[i]);
      if (outputs[OUT_L] || outputs[OUT_V])
        model.receive_worm(stream, payload);
      foreach (flits[i]) begin
        tx_flit[in_port].push(flits[i]);
        tx_gap[in_port].push(i == 0 ? gap : 0);
      end
    endfunction

    task automatic wait_idle(int timeout = 40000, bit send_done = 1'b1);
      int calm = 0;
      int waited = 0;
      while (calm < 48) begin
        @(posedge clk);
        waited++;
        calm = traffic_pending() ? 0 : calm + 1;
        if (waited > timeout) begin
          fail($sformatf("traffic still pending after %0d cycles", timeout));
          for (int p = 0; p < 3; p++)
            $display("  input %0d: %0d flits queued, %0d credits", p, tx_flit[p].size(), tx_credit[p]);
          for (int o = 0; o < 3; o++)
            $display("  output %s: %0d from W and %0d from L outstanding, %0d in sink", port_name(o),
                     exp_q[IN_W][o].size(), exp_q[IN_L][o].size(), sink_q[o].size());
          return;
        end
      end
      if (send_done)
        send_wait_idle();
    endtask

    task automatic send_wait_idle();
      bit [31:0] value;
      for (int t = 0; t < 50; t++) begin
        reg_rd(16'(REG_SEND), value);
        if (!value[0])
          return;
      end
      fail("SEND still busy");
    endtask

    task automatic clocks(int count);
      repeat (count) @(posedge clk);
    endtask

    // ==========================================================================
    // Configuration
    // ==========================================================================

    task automatic set_buffer(int b, int base, int size);
      reg_wr(16'(REG_BUF_CFG + 4 * b), {6'h0, 10'(size), 6'h0, 10'(base)});
    endtask

    task automatic set_stream(int stream, bit [3:0] outputs, int b = -1);
      reg_wr(16'(REG_ROUTE + 4 * stream), 32'(outputs));
      if (b >= 0)
        reg_wr(16'(REG_STREAM_MAP + 4 * stream), 32'(4'h8 | 4'(b)));
    endtask

    // Buffers: 0 and 1 hold MAC operands, 2 to 7 take deliveries and feed sends.
    task automatic configure_standard(int operand_words = 128);
      reg_wr(16'(REG_OUT_EN), 32'hF);
      set_buffer(0, 'h000, operand_words);
      set_buffer(1, 'h200, operand_words);
      set_buffer(2, 'h100, 64);
      set_buffer(3, 'h140, 64);
      set_buffer(4, 'h300, 64);
      set_buffer(5, 'h340, 64);
      set_buffer(6, 'h180, 32);
      set_buffer(7, 'h380, 32);
      set_stream(1,  TO_E);
      set_stream(2,  TO_L, 0);
      set_stream(3,  TO_L, 1);
      set_stream(4,  TO_E | TO_L, 2);
      set_stream(5,  TO_L, 3);
      set_stream(6,  TO_E | TO_S);
      set_stream(7,  TO_E);
      set_stream(8,  TO_L, 5);
      set_stream(9,  TO_N);
      set_stream(13, TO_L, 4);
      reg_wr(16'(REG_SEND_HDR), 32'hC0DE_0000);
    endtask

    task automatic load_program(bit [31:0] code [$]);
      foreach (code[k])
        reg_wr(16'(RING_IMEM + 4 * k), code[k]);
    endtask

    // Loads with lui/addi, as an assembler's li would.
    function automatic void emit_li(ref bit [31:0] code [$], input int rd, input bit [31:0] value);
      code.push_back(rv_lui(rd, rv_hi(value)));
      code.push_back(rv_addi(rd, rd, rv_lo(value)));
    endfunction

    task automatic core_start();
      bit [31:0] rdata;
      bit [1:0]  status;
      void'(model.reg_write(16'(REG_CTRL), 32'h1));
      if (model.core_run(20000) == 0)
        fail("model: core program did not finish");
      drain_send();
      ring_access(1'b1, 16'(REG_CTRL), 32'h1, rdata, status);
      if (status != RING_OK)
        fail($sformatf("CTRL write: status %0d", status));
    endtask

    task automatic core_wait_stop(int timeout = 40000);
      bit [31:0] value;
      int        waited = 0;
      do begin
        clocks(200);
        waited += 200;
        reg_rd(16'(REG_STATUS), value);
      end while (value[1:0] == 0 && waited < timeout);
      if (value[1:0] == 0)
        fail("core did not stop");
      reg_check(16'(REG_STATUS), "STATUS after the core stopped");
    endtask

    // ==========================================================================
    // MAC
    // ==========================================================================

    task automatic mac_wait_idle();
      bit [31:0] value;
      for (int t = 0; t < 100; t++) begin
        reg_rd(16'(REG_MAC_CTRL), value);
        if (!value[0])
          return;
      end
      fail("MAC still busy");
    endtask

    task automatic mac_check_results(int out_word = -1);
      for (int i = 0; i < 8; i++)
        reg_check(16'(REG_MAC_ACC + 4 * i), $sformatf("MAC_ACC[%0d]", i));
      reg_check(16'(REG_MAC_RES_LO), "MAC_RES_LO");
      reg_check(16'(REG_MAC_RES_HI), "MAC_RES_HI");
      reg_check(16'(REG_MAC_CYCLES), "MAC_CYCLES");
      if (out_word >= 0)
        bank_word_check(out_word);
    endtask

    task automatic mac_figure();
      bit [31:0] cycles;
      int        ideal = mac_ideal_cycles(model.mac_len, lanes);
      reg_rd(16'(REG_MAC_CYCLES), cycles);
      if (cycles == 0) begin
        fail("MAC_CYCLES reads 0");
        return;
      end
      $display("FIGURE mac_busy_pct %0d", (100 * ideal) / int'(cycles));
      if (int'(cycles) != ideal)
        fail($sformatf("MAC_CYCLES %0d for an ideal of %0d", cycles, ideal));
    endtask

    task automatic mac_burst(int a, int w, int length, int shift, int out_word, bit clear);
      reg_wr(16'(REG_MAC_A), 32'(a));
      reg_wr(16'(REG_MAC_W), 32'(w));
      reg_wr(16'(REG_MAC_LEN), 32'(length));
      reg_wr(16'(REG_MAC_SHIFT), 32'(shift));
      reg_wr(16'(REG_MAC_OUT), out_word >= 0 ? (32'h1_0000 | 32'(out_word)) : 32'h0);
      reg_wr(16'(REG_MAC_CTRL), {30'h0, clear, 1'b1});
      mac_wait_idle();
    endtask

    // One vector pair of ones gives lane i a count of the bytes it takes.
    task automatic detect_lanes();
      bit [31:0] value;
      int        found = 0;
      bank_word_write('h1FF, 64'h0101_0101_0101_0101);
      bank_word_write('h3BF, 64'h0101_0101_0101_0101);
      mac_burst('h1FF, 'h1BF, 1, 0, -1, 1'b1);
      for (int i = 0; i < 8; i++) begin
        reg_rd(16'(REG_MAC_ACC + 4 * i), value);
        if (value != 0)
          found++;
      end
      if (found < 4 || found > 8) begin
        fail($sformatf("lane probe found %0d lanes", found));
        found = 8;
      end
      lanes = found;
      model.lanes = found;
      model.mac_start(1'b1);
      $display("MAC lanes: %0d", lanes);
      mac_check_results();
    endtask

    function automatic bit [63:0] random_word();
      return {$urandom(), $urandom()};
    endfunction

    // ==========================================================================
    // Resets
    // ==========================================================================

    // The scoreboards are cleared once the tile sees rst_n low, so flits that
    // leave in the cycle before still meet their expectations.
    task automatic clk_reset_begin();
      @(posedge clk);
      rst_n_next = 1'b0;
      @(negedge clk);
      model.clk_reset();
      for (int p = 0; p < 3; p++) begin
        tx_flit[p].clear();
        tx_gap[p].clear();
      end
      foreach (exp_q[source])
        for (int o = 0; o < 3; o++)
          exp_q[source][o].clear();
      first_seen.delete();
      send_payload.delete();
      send_mask = '0;
    endtask

    task automatic clk_reset_end();
      rst_n_next = 1'b1;
    endtask

    task automatic ring_reset(int ring_cycles);
      @(posedge ring_clk);
      ring_rst_n_next = 1'b0;
      repeat (ring_cycles) @(posedge ring_clk);
      ring_rst_n_next = 1'b1;
      @(negedge ring_clk);
      ring_rx_q.delete();
    endtask

    task automatic power_on_reset();
      rst_n_next = 1'b0;
      ring_rst_n_next = 1'b0;
      repeat (6) @(posedge ring_clk);
      @(posedge clk);
      rst_n_next = 1'b1;
      @(posedge ring_clk);
      ring_rst_n_next = 1'b1;
      clocks(20);
    endtask

    // ==========================================================================
    // Core programs
    // ==========================================================================

    // ALU work, stores of every width and loads back, then a barrier and ebreak.
    function automatic void program_workload(ref bit [31:0] code [$], input int iterations, input bit barrier);
      int loop_pc;
      int poll_pc;
      emit_li(code, 1, CORE_DATA);
      emit_li(code, 2, CORE_REG_BASE);
      code.push_back(rv_addi(3, 0, iterations));
      emit_li(code, 4, 32'h1234_5679);
      loop_pc = code.size() * 4;
      code.push_back(rv_slli(5, 4, 13));
      code.push_back(rv_xor(4, 4, 5));
      code.push_back(rv_srli(5, 4, 17));
      code.push_back(rv_xor(4, 4, 5));
      code.push_back(rv_slli(5, 4, 5));
      code.push_back(rv_xor(4, 4, 5));
      code.push_back(rv_sw(4, 1, 0));
      code.push_back(rv_sb(4, 1, 4));
      code.push_back(rv_srai(6, 4, 8));
      code.push_back(rv_sb(6, 1, 5));
      code.push_back(rv_sh(4, 1, 6));
      code.push_back(rv_lw(6, 1, 0));
      code.push_back(rv_lbu(7, 1, 4));
      code.push_back(rv_lb(8, 1, 5));
      code.push_back(rv_add(9, 6, 7));
      code.push_back(rv_sub(9, 9, 8));
      code.push_back(rv_lh(10, 1, 6));
      code.push_back(rv_lhu(11, 1, 6));
      code.push_back(rv_slt(12, 10, 11));
      code.push_back(rv_sltu(13, 10, 11));
      code.push_back(rv_and(14, 9, 10));
      code.push_back(rv_or(15, 14, 12));
      code.push_back(rv_sll(14, 15, 13));
      code.push_back(rv_sra(15, 9, 3));
      code.push_back(rv_srl(14, 14, 3));
      code.push_back(rv_sw(9, 1, 8));
      code.push_back(rv_sh(14, 1, 12));
      code.push_back(rv_sh(15, 1, 14));
      code.push_back(rv_xori(14, 11, -1));
      code.push_back(rv_andi(15, 14, 'h3F0));
      code.push_back(rv_ori(15, 15, 5));
      code.push_back(rv_sltiu(14, 15, 'h100));
      code.push_back(rv_slti(13, 10, 0));
      code.push_back(rv_add(15, 15, 14));
      code.push_back(rv_add(15, 15, 13));
      code.push_back(rv_sw(15, 1, 16));
      code.push_back(rv_jal(5, 8));
      code.push_back(rv_ebreak());
      code.push_back(rv_addi(1, 1, 24));
      code.push_back(rv_addi(3, 3, -1));
      code.push_back(rv_bne(3, 0, loop_pc - code.size() * 4));
      if (barrier) begin
        code.push_back(rv_addi(5, 0, 1));
        code.push_back(rv_sw(5, 2, REG_BAR));
        poll_pc = code.size() * 4;
        code.push_back(rv_lw(6, 2, REG_BAR));
        code.push_back(rv_bne(6, 0, poll_pc - code.size() * 4));
      end
      code.push_back(rv_fence());
      code.push_back(rv_ebreak());
    endfunction

    // ==========================================================================
    // Test: workload
    // ==========================================================================

    // Sends every word that a buffer holds east, where each flit is checked.
    task automatic drain_east(int b);
      model.settle_all();
      if (model.buf_count[b] > 0)
        reg_wr(16'(REG_SEND), {14'h0, 10'(model.buf_count[b]), 3'(b), 5'd7});
    endtask

    // Deliveries are held to what their buffer can take, as the compiler does.
    function automatic bit fits(int b, int flits);
      return model.buf_count[b] + model.pending[b].size() + (flits + 1) / 2 <= int'(model.buf_size[b]);
    endfunction

    task automatic workload_traffic(int worms);
      int pick;
      int length;
      for (int k = 0; k < worms; k++) begin
        pick = $urandom_range(9);
        length = $urandom_range(1, 10);
        case (pick)
          0, 1, 2: queue_worm(IN_W, 1, $urandom_range(0, 16), $urandom_range(2));
          3, 4:    queue_worm(IN_W, 6, $urandom_range(1, 12), $urandom_range(2));
          5:       queue_worm(IN_W, 9, $urandom_range(1, 8));
          6:       if (fits(2, length)) queue_worm(IN_W, 4, length);
          7:       if (fits(3, length)) queue_worm(IN_N, 5, length, $urandom_range(4));
          default: if (fits(4, length)) queue_worm(IN_S, 13, length, $urandom_range(4));
        endcase
      end
    endtask

    task automatic test_workload();
      bit [31:0] code [$];
      int        rounds = 6;
      int        length;
      int        words;

      configure_standard(128);
      detect_lanes();
      program_workload(code, 10, 1'b1);
      load_program(code);
      bar_delay = 30;

      for (int round = 0; round < rounds; round++) begin
        for (int o = 0; o < 3; o++)
          sink_stall_pct[o] = (round % 3) * 12;
        for (int p = 0; p < 3; p++)
          tx_stall_pct[p] = (round % 2) * 15;

        // operands, deliveries, pass-through and the core together
        set_buffer(0, 'h000, 128);
        set_buffer(1, 'h200, 128);
        words = $urandom_range(48, 128);
        queue_worm(IN_W, 2, words, 0, 1'b1);
        queue_worm(IN_W, 3, words, 0, 1'b1);
        queue_worm(IN_W, 2, words, 0, 1'b1);
        queue_worm(IN_W, 3, words, 0, 1'b1);
        workload_traffic(40);
        if (round > 0)
          reg_wr(16'(REG_CTRL), 32'h0);
        core_start();
        for (int k = 0; k < 4; k++)
          reg_check(16'(RING_IMEM + 4 * (k * 7 + round)), "IMEM while the core fetches");
        wait_idle();
        core_wait_stop();
        for (int b = 0; b < 8; b++)
          buffer_check(b);
        status_check(6'b000000);

        // MAC burst on the operands beside a send, a loop copy and traffic
        length = $urandom_range(words / 2, words);
        drain_east(2);
        workload_traffic(60);
        mac_burst(0, 0, length, $urandom_range(6, 14), 'h1C0 + round, round % 2 == 0);
        mac_check_results('h1C0 + round);
        reg_wr(16'(REG_SEND), {14'h0, 10'(length / 2), 3'd0, 5'd8});
        wait_idle();
        drain_east(5);
        mac_burst($urandom_range(0, words - 16), $urandom_range(0, words - 16), 16, 4, -1, 1'b1);
        mac_check_results();
        wait_idle();

        // every remaining delivered word leaves east
        drain_east(0);
        wait_idle();
        drain_east(3);
        wait_idle();
        drain_east(4);
        wait_idle();
        drain_east(1);
        wait_idle();
        for (int b = 0; b < 8; b++)
          buffer_check(b);
      end
      for (int w = 448; w < 448 + 10 * 3; w += 4)
        bank_word_check('h200 | w);
      status_check(6'b000001);
    endtask

    // ==========================================================================
    // Test: latency without contention
    // ==========================================================================

    task automatic test_latency();
      reg_wr(16'(REG_OUT_EN), 32'hF);
      set_buffer(2, 'h100, 64);
      set_stream(1, TO_E);
      set_stream(4, TO_E | TO_S | TO_L, 2);
      set_stream(6, TO_E | TO_N);
      stamp_west = 1'b1;

      // single flits, short worms, spaced flits and multicast worms
      for (int k = 0; k < 8; k++)
        queue_worm(IN_W, 1, 0, 20);
      for (int k = 0; k < 8; k++)
        queue_worm(IN_W, 1, 4, 20);
      for (int k = 0; k < 4; k++) begin
        queue_worm(IN_W, 1, 5, 20);
        for (int i = tx_gap[IN_W].size() - 5; i < tx_gap[IN_W].size(); i++)
          tx_gap[IN_W].set(i, 6);
      end
      for (int k = 0; k < 4; k++) begin
        queue_worm(IN_W, 4, 6, 20);
        queue_worm(IN_W, 6, 3, 20);
      end
      wait_idle();
      stamp_west = 1'b0;
      buffer_check(2, 1'b1);
      status_check(6'b000000);

      $display("latency: head %0d, body %0d, spaced body %0d to %0d cycles", latency_head_max, latency_body_max,
               latency_spaced_min, latency_spaced_max);
      if (latency_spaced_min != 2 || latency_spaced_max != 2)
        fail($sformatf("body flit behind an open worm took %0d to %0d cycles, expected 2", latency_spaced_min, latency_spaced_max));
      $display("FIGURE tile_latency_cycles %0d", latency_max);
      if (latency_head_max != 3)
        fail($sformatf("head latency %0d cycles into an empty router, expected 3", latency_head_max));
      if (latency_max > 5)
        fail($sformatf("west-in to east-out latency %0d cycles, above the 5 allowed", latency_max));
    endtask

    // ==========================================================================
    // Test: MAC bursts
    // ==========================================================================

    task automatic test_mac();
      bit [31:0] value;
      bit [31:0] code [$];
      int        poll_pc;
      detect_lanes();

      // operands through the bank window
      for (int k = 0; k < 64; k++) begin
        bank_word_write(k, random_word());
        bank_word_write('h200 | k, random_word());
      end
      mac_burst(0, 0, 64, 6, 100, 1'b1);
      mac_check_results(100);
      mac_figure();

      // accumulate onto the previous burst, result into bank W
      mac_burst(32, 16, 32, 0, 'h200 | 300, 1'b0);
      mac_check_results('h200 | 300);

      // addresses wrap inside their banks
      for (int k = 506; k < 512; k++)
        bank_word_write(k, random_word());
      bank_word_write('h200 | 510, random_word());
      bank_word_write('h200 | 511, random_word());
      mac_burst(506, 510, 12, 3, 101, 1'b1);
      mac_check_results(101);

      // positive and negative saturation
      for (int k = 64; k < 72; k++) begin
        bank_word_write(k, 64'h7F7F_7F7F_8080_8080);
        bank_word_write('h200 | k, 64'h7F7F_7F7F_7F7F_7F7F);
      end
      mac_burst(64, 64, 8, 0, 102, 1'b1);
      mac_check_results(102);
      mac_burst(64, 64, 8, 31, 103, 1'b1);
      mac_check_results(103);

      // busy over a long burst, which reads unwritten words
      reg_wr(16'(REG_MAC_A), 32'h0);
      reg_wr(16'(REG_MAC_W), 32'h0);
      reg_wr(16'(REG_MAC_LEN), 32'd512);
      reg_wr(16'(REG_MAC_OUT), 32'h0);
      reg_wr(16'(REG_MAC_CTRL), 32'h3);
      reg_rd(16'(REG_MAC_CTRL), value);
      if (!value[0])
        fail("MAC_CTRL busy reads 0 during a 512-word burst");
      mac_wait_idle();
      reg_check(16'(REG_MAC_CYCLES), "MAC_CYCLES of a 512-word burst");

      // the core starts a burst and starts again at once, which is ignored
      reg_wr(16'(REG_MAC_A), 32'd8);
      reg_wr(16'(REG_MAC_W), 32'd3);
      reg_wr(16'(REG_MAC_LEN), 32'd40);
      reg_wr(16'(REG_MAC_SHIFT), 32'd5);
      reg_wr(16'(REG_MAC_OUT), 32'h1_0000 | 32'd105);
      emit_li(code, 2, CORE_REG_BASE);
      code.push_back(rv_addi(1, 0, 3));
      code.push_back(rv_sw(1, 2, REG_MAC_CTRL));
      code.push_back(rv_addi(3, 0, 5));
      code.push_back(rv_sw(3, 2, REG_MAC_LEN));
      code.push_back(rv_addi(1, 0, 1));
      code.push_back(rv_sw(1, 2, REG_MAC_CTRL));
      poll_pc = code.size() * 4;
      code.push_back(rv_lw(4, 2, REG_MAC_CTRL));
      code.push_back(rv_bne(4, 0, poll_pc - code.size() * 4));
      code.push_back(rv_ebreak());
      load_program(code);
      void'(model.reg_write(16'(REG_MAC_CTRL), 32'h3));
      model.mac_len = 10'd5;
      model.halted = 1'b1;
      begin
        bit [31:0] rdata;
        bit [1:0]  status;
        ring_access(1'b1, 16'(REG_CTRL), 32'h1, rdata, status);
      end
      model.ctrl_run = 1'b1;
      core_wait_stop();
      mac_check_results(105);
      reg_check(16'(REG_MAC_LEN), "MAC_LEN written while busy");
      reg_wr(16'(REG_CTRL), 32'h0);

      // register read-back
      reg_wr(16'(REG_MAC_A), 32'hFFFF_FFFF);
      reg_wr(16'(REG_MAC_W), 32'hFFFF_FE5A);
      reg_wr(16'(REG_MAC_SHIFT), 32'hFFFF_FFF3);
      reg_wr(16'(REG_MAC_OUT), 32'hFFFF_FFFF);
      foreach (MAC_REGS[i])
        reg_check(16'(MAC_REGS[i]));
      mac_burst(1, 2, 17, 4, 104, 1'b1);
      mac_check_results(104);
      mac_figure();
    endtask

    // ==========================================================================
    // Test: turn rule (N and S arrivals)
    // ==========================================================================

    task automatic test_turn();
      configure_standard(128);
      set_stream(10, TO_E | TO_L, 3);
      set_stream(11, TO_E | TO_N | TO_S | TO_L, 4);
      set_stream(12, TO_E | TO_N);
      set_stream(14, TO_L, 3);

      // E bits of vertical arrivals are dropped, the worms go to V
      queue_worm(IN_N, 10, 16);
      for (int k = 0; k < 6; k++)
        queue_worm(IN_W, 1, 6);
      wait_idle();
      buffer_check(3, 1'b1);
      status_check(6'b000100);
      status_clear();

      queue_worm(IN_S, 11, 15);
      for (int k = 0; k < 6; k++)
        queue_worm(IN_W, 1, 6);
      wait_idle();
      buffer_check(4, 1'b1);
      status_check(6'b000100);
      status_clear();

      // no L bit: the worm is dropped whole, the next one arrives
      queue_worm(IN_N, 12, 10);
      queue_worm(IN_N, 14, 4);
      wait_idle();
      queue_worm(IN_S, 12, 0);
      queue_worm(IN_S, 14, 3);
      wait_idle();
      buffer_check(3, 1'b1);
      status_check(6'b010100);
      status_clear();

      // L disabled also disables V
      reg_wr(16'(REG_OUT_EN), 32'h7);
      queue_worm(IN_S, 14, 5);
      queue_worm(IN_W, 1, 3);
      wait_idle();
      status_check(6'b011000);
      status_clear();
      reg_wr(16'(REG_OUT_EN), 32'hF);
      queue_worm(IN_N, 14, 5);
      wait_idle();
      queue_worm(IN_S, 10, 5);
      wait_idle();
      buffer_check(3, 1'b1);
      status_check(6'b000100);
    endtask

    // ==========================================================================
    // Test: back-to-back worms leave no idle output cycle
    // ==========================================================================

    task automatic watch_idle(int o, int flits);
      idle_watch[o] = 1'b1;
      idle_target[o] = flits;
      idle_seen[o] = 0;
    endtask

    // The core sends one word at a time from buffer 0 east, while west worms
    // or header-only vertical worms arrive.
    task automatic send_loop(int sends, int west_worms, bit vertical);
      bit [31:0] code [$];
      int        poll_pc;
      int        loop_pc;
      emit_li(code, 2, CORE_REG_BASE);
      emit_li(code, 1, {14'h0, 10'd1, 3'd0, 5'd7});
      code.push_back(rv_addi(3, 0, sends));
      loop_pc = code.size() * 4;
      code.push_back(rv_sw(1, 2, REG_SEND));
      poll_pc = code.size() * 4;
      code.push_back(rv_lw(4, 2, REG_SEND));
      code.push_back(rv_bne(4, 0, poll_pc - code.size() * 4));
      code.push_back(rv_addi(3, 3, -1));
      code.push_back(rv_bne(3, 0, loop_pc - code.size() * 4));
      code.push_back(rv_ebreak());
      load_program(code);
      for (int k = 0; k < west_worms; k++)
        queue_worm(IN_W, 1, $urandom_range(0, 6));
      if (vertical)
        for (int k = 0; k < 1500; k++) begin
          queue_worm(IN_N, 5, 0);
          queue_worm(IN_S, 5, 0);
        end
      send_first_cycle = 0;
      core_start();
      core_wait_stop();
      for (int p = IN_N; p <= IN_S; p++) begin
        tx_flit[p].clear();
        tx_gap[p].clear();
      end
      wait_idle(20000);
      reg_wr(16'(REG_CTRL), 32'h0);
    endtask

    // E is held back so that worm A's tail takes its last credit with worm B
    // queued behind it on W. B's head is granted in the tail's switch cycle,
    // and it must stay there until a credit returns, then leave at once.
    task automatic last_credit(bit [4:0] stream, bit multicast);
      int          length = 12;
      int unsigned east_before = out_count[OUT_E];
      int unsigned south_before = out_count[OUT_S];
      int          waited = 0;

      if (outstanding[OUT_E] != 0)
        fail($sformatf("E out: %0d flits outstanding before the last-credit case", outstanding[OUT_E]));
      sink_hold[OUT_E] = 1'b1;
      tx_hold[IN_W] = 1'b1;
      queue_worm(IN_W, stream, 5);
      queue_worm(IN_W, stream, length);
      tx_hold[IN_W] = 1'b0;

      // worm A takes all six credits, B waits
      while (out_count[OUT_E] < east_before + 6 && waited < 200) begin
        clocks(1);
        waited++;
      end
      clocks(40);
      if (out_count[OUT_E] != east_before + 6)
        fail($sformatf("E out: %0d flits left with the receiver held, expected 6", out_count[OUT_E] - east_before));
      if (multicast && out_count[OUT_S] != south_before + 6)
        fail($sformatf("S out: %0d flits left beside the held E branch, expected 6", out_count[OUT_S] - south_before));

      // credits resume, one per cycle
      watch_idle(OUT_E, length + 1);
      if (multicast)
        watch_idle(OUT_S, length + 1);
      credit_mark[OUT_E] = 0;
      sink_hold[OUT_E] = 1'b0;
      wait_idle(4000, 1'b0);

      if (head_cycle[OUT_E] < credit_mark[OUT_E])
        fail("E out: head left before any credit returned");
      else if (head_cycle[OUT_E] - credit_mark[OUT_E] != 3)
        fail($sformatf("E out: head left %0d cycles after the first returned credit, expected 3",
                       head_cycle[OUT_E] - credit_mark[OUT_E]));
      if (idle_seen[OUT_E] != length + 1)
        fail($sformatf("E out: %0d of %0d flits of the waiting worm seen", idle_seen[OUT_E], length + 1));
      if (multicast && idle_seen[OUT_S] != length + 1)
        fail($sformatf("S out: %0d of %0d flits of the waiting worm seen", idle_seen[OUT_S], length + 1));
      idle_watch[OUT_E] = 1'b0;
      idle_watch[OUT_S] = 1'b0;
    endtask

    task automatic test_b2b();
      int lengths [12] = '{4, 0, 0, 1, 7, 2, 0, 15, 3, 1, 0, 9};
      int total;
      reg_wr(16'(REG_OUT_EN), 32'hF);
      set_stream(1, TO_E);
      set_stream(6, TO_E | TO_S);
      set_stream(9, TO_S);

      // unicast east
      tx_hold[IN_W] = 1'b1;
      total = 0;
      foreach (lengths[k]) begin
        queue_worm(IN_W, 1, lengths[k]);
        total += lengths[k] + 1;
      end
      watch_idle(OUT_E, total);
      tx_hold[IN_W] = 1'b0;
      wait_idle(4000, 1'b0);
      if (idle_seen[OUT_E] != total)
        fail($sformatf("E out: %0d of %0d back-to-back flits seen", idle_seen[OUT_E], total));
      idle_watch[OUT_E] = 1'b0;

      // multicast east and south
      tx_hold[IN_W] = 1'b1;
      total = 0;
      foreach (lengths[k]) begin
        queue_worm(IN_W, 6, lengths[k]);
        total += lengths[k] + 1;
      end
      watch_idle(OUT_E, total);
      watch_idle(OUT_S, total);
      tx_hold[IN_W] = 1'b0;
      wait_idle(4000, 1'b0);
      if (idle_seen[OUT_E] != total || idle_seen[OUT_S] != total)
        fail($sformatf("E/S out: %0d/%0d of %0d back-to-back flits seen", idle_seen[OUT_E], idle_seen[OUT_S], total));
      idle_watch[OUT_E] = 1'b0;
      idle_watch[OUT_S] = 1'b0;

      // alternating unicast and multicast keeps E busy
      tx_hold[IN_W] = 1'b1;
      total = 0;
      foreach (lengths[k]) begin
        queue_worm(IN_W, 5'(k % 2 ? 6 : 1), lengths[k]);
        total += lengths[k] + 1;
      end
      watch_idle(OUT_E, total);
      tx_hold[IN_W] = 1'b0;
      wait_idle(4000, 1'b0);
      idle_watch[OUT_E] = 1'b0;

      // lookahead on the last credit, unicast and then multicast with only
      // the E branch short
      last_credit(1, 1'b0);
      last_credit(6, 1'b1);

      // sends and west worms meet at E in the same allocation cycles
      set_stream(2, TO_L, 0);
      set_stream(7, TO_E);
      reg_wr(16'(REG_SEND_HDR), 32'hA5A5_0000);
      set_buffer(0, 'h000, 160);
      queue_worm(IN_W, 2, 300, 0, 1'b1);
      wait_idle(4000, 1'b0);
      send_loop(150, 700, 1'b0);

      // vertical heads take V in the same cycles as send heads take E, so a
      // send loop keeps its pace beside them
      set_stream(5, TO_L, 3);
      queue_worm(IN_W, 2, 160, 0, 1'b1);
      wait_idle(4000, 1'b0);
      send_loop(40, 0, 1'b0);
      begin
        int unsigned alone = send_last_cycle - send_first_cycle;
        send_loop(40, 0, 1'b1);
        if (send_last_cycle - send_first_cycle != alone)
          fail($sformatf("40 sends took %0d cycles beside vertical heads, %0d alone",
                         send_last_cycle - send_first_cycle, alone));
      end

      // long stream with the receivers stalling at random, for credit flow
      sink_stall_pct[OUT_E] = 30;
      sink_stall_pct[OUT_S] = 20;
      for (int k = 0; k < 30; k++)
        queue_worm(IN_W, 5'(k % 3 == 0 ? 6 : k % 3 == 1 ? 1 : 9), $urandom_range(0, 12));
      wait_idle(8000, 1'b0);
      status_check(6'b000000);
    endtask

    // ==========================================================================
    // Test: core stores of every width beside a MAC burst
    // ==========================================================================

    task automatic test_core_mac();
      bit [31:0] code [$];
      int        poll_pc;

      configure_standard(256);
      for (int k = 0; k < 2; k++) begin
        queue_worm(IN_W, 2, 256, 0, 1'b1);
        queue_worm(IN_W, 3, 256, 0, 1'b1);
      end
      wait_idle(8000);
      buffer_check(0);
      buffer_check(1);
      detect_lanes();

      // the core starts the burst, then works on its own data
      reg_wr(16'(REG_MAC_A), 32'h0);
      reg_wr(16'(REG_MAC_W), 32'h0);
      reg_wr(16'(REG_MAC_LEN), 32'd256);
      reg_wr(16'(REG_MAC_SHIFT), 32'd12);
      reg_wr(16'(REG_MAC_OUT), 32'h1_0000 | 32'h130);
      emit_li(code, 2, CORE_REG_BASE);
      code.push_back(rv_addi(1, 0, 3));
      code.push_back(rv_sw(1, 2, REG_MAC_CTRL));
      program_workload(code, 16, 1'b0);
      void'(code.pop_back());
      poll_pc = code.size() * 4;
      code.push_back(rv_lw(6, 2, REG_MAC_CTRL));
      code.push_back(rv_andi(6, 6, 1));
      code.push_back(rv_bne(6, 0, poll_pc - code.size() * 4));
      emit_li(code, 3, CORE_BANK_BASE + 8 * 'h130);
      code.push_back(rv_lw(6, 3, 0));
      code.push_back(rv_lw(7, 3, 4));
      emit_li(code, 1, CORE_DATA + 8 * 60);
      code.push_back(rv_sw(6, 1, 0));
      code.push_back(rv_sw(7, 1, 4));
      code.push_back(rv_lw(6, 2, REG_MAC_RES_LO));
      code.push_back(rv_lw(7, 2, REG_MAC_RES_HI));
      code.push_back(rv_sw(6, 1, 8));
      code.push_back(rv_sw(7, 1, 12));

      // immediate bits in the register fields of U, J, S and B formats
      code.push_back(rv_lui(5, 20'hFFFFF));
      code.push_back(rv_auipc(6, 20'hFFFF8));
      code.push_back(rv_sw(5, 1, 16));
      code.push_back(rv_sw(6, 1, 20));
      code.push_back(rv_beq(0, 0, 16));
      code.push_back(rv_ebreak());
      code.push_back(rv_sw(7, 1, 24));
      code.push_back(rv_ebreak());
      code.push_back(rv_jal(7, -8));
      load_program(code);
      core_start();
      core_wait_stop();
      mac_wait_idle();
      mac_check_results('h130);
      mac_figure();
      for (int w = 448; w < 448 + 16 * 3 + 1; w++)
        bank_word_check('h200 | w);
      for (int w = 508; w < 512; w++)
        bank_word_check('h200 | w);
    endtask

    // ==========================================================================
    // Test: rst_n alone in mid-traffic
    // ==========================================================================

    // A positive delay asserts rst_n that many ring cycles after the last
    // byte; otherwise rst_n falls while the last byte is still on its way.
    task automatic access_cut_by_clk_reset(bit write, bit [15:0] addr, bit [31:0] value, int delay, int hold);
      fork
        ring_access(write, addr, value, access_rdata, access_status);
        begin
          wait_last_byte(ring_last_bytes);
          repeat (delay) @(posedge ring_clk);
          clk_reset_begin();
          clocks(hold);
          for (int k = 0; k < 2; k++)
            queue_worm(IN_W, 1, 2);
          clk_reset_end();
        end
      join
      if (access_status != RING_IN_RESET)
        fail($sformatf("ring access of 0x%04h cut by rst_n: status %0d, expected 1", addr, access_status));
    endtask

    task automatic traffic_for_reset();
      for (int k = 0; k < 6; k++) begin
        queue_worm(IN_W, 5'(k % 2 ? 4 : 6), 20);
        queue_worm(IN_N, 5, 12);
        queue_worm(IN_S, 13, 12);
      end
    endtask

    // A burst over all of bank A holds a window access in the clk domain.
    task automatic start_long_burst();
      reg_wr(16'(REG_MAC_A), 32'h0);
      reg_wr(16'(REG_MAC_W), 32'h0);
      reg_wr(16'(REG_MAC_LEN), 32'd512);
      reg_wr(16'(REG_MAC_OUT), 32'h0);
      reg_wr(16'(REG_MAC_CTRL), 32'h3);
    endtask

    task automatic test_rst_clk();
      bit [31:0] value;
      configure_standard(128);
      bank_word_write(HELD_WORD, 64'h0BAD_CAFE_1234_5678);
      for (int o = 0; o < 3; o++)
        sink_stall_pct[o] = 40;

      // a register write whose frame ends while rst_n is low, a worm right after
      traffic_for_reset();
      clocks(60);
      access_cut_by_clk_reset(1'b1, 16'(REG_OUT_EN), 32'h5, 0, 48);
      wait_idle(2000, 1'b0);
      if (tx_sent[IN_W] == 0)
        fail("no west flit sent after rst_n");
      reg_check(16'(REG_OUT_EN), "OUT_EN after a write cut by rst_n");
      status_check(6'b010000);

      // window write and read held by a MAC burst, cut by a short pulse
      configure_standard(128);
      traffic_for_reset();
      start_long_burst();
      access_cut_by_clk_reset(1'b1, 16'(RING_BANK_A + 8 * HELD_WORD), 32'hFFFF_FFFF, 6, 16);
      wait_idle(2000, 1'b0);
      bank_word_check(HELD_WORD);
      reg_check(16'(REG_MAC_CTRL), "MAC_CTRL after the burst was cut");
      configure_standard(128);
      traffic_for_reset();
      start_long_burst();
      access_cut_by_clk_reset(1'b0, 16'(RING_BANK_A + 8 * HELD_WORD + 4), 32'h0, 6, 16);
      wait_idle(2000, 1'b0);
      bank_word_check(HELD_WORD);
      reg_check(16'(REG_ROUTE + 4), "ROUTE[1] after reset");

      // frames that arrive while the clk domain is held in reset, and flits
      // driven into every link input, which must not be taken
      clk_reset_begin();
      tx_during_reset = 1'b1;
      clocks(60);
      ring_access(1'b1, 16'(REG_OUT_EN), 32'hF, value, access_status);
      if (access_status != RING_IN_RESET)
        fail($sformatf("write during rst_n: status %0d, expected 1", access_status));
      ring_access(1'b0, 16'(REG_CTRL), 32'h0, value, access_status);
      if (access_status != RING_IN_RESET)
        fail($sformatf("read during rst_n: status %0d, expected 1", access_status));
      tx_during_reset = 1'b0;
      clocks(2);
      clk_reset_end();
      clocks(30);
      reg_check(16'(REG_OUT_EN), "OUT_EN after a write during reset");

      // normal service afterwards
      configure_standard(128);
      for (int o = 0; o < 3; o++)
        sink_stall_pct[o] = 10;
      for (int k = 0; k < 6; k++) begin
        queue_worm(IN_W, 5'(k % 2 ? 4 : 1), 12);
        queue_worm(IN_N, 5, 8);
      end
      wait_idle();
      buffer_check(2, 1'b1);
      buffer_check(3, 1'b1);
      bank_word_check(HELD_WORD);
      status_check(6'b000000);
    endtask

    // ==========================================================================
    // Test: ring_rst_n alone with accesses in flight
    // ==========================================================================

    task automatic test_rst_ring();
      bit [31:0] value;
      int        pushes = 0;
      configure_standard(128);
      set_buffer(7, 'h380, 32);
      for (int o = 0; o < 3; o++)
        sink_stall_pct[o] = 20;
      for (int k = 0; k < 40; k++)
        queue_worm(IN_W, 5'(k % 2 ? 6 : 1), $urandom_range(4, 16), $urandom_range(10));

      // reset in the middle of a request frame: the access is lost
      fork
        ring_send(frame_encode(FRAME_WRITE, 2'b00, 4'h0, 16'(REG_BUF_PUSH + 4 * 7), 32'h1), 3);
      join
      ring_reset(4);
      ring_access(1'b0, 16'(REG_BUF_COUNT + 4 * 7), 32'h0, value, access_status);
      if (access_status != RING_OK || value != 0)
        fail($sformatf("BUF_COUNT[7] after a cut frame: %0d status %0d, expected 0 status 0", value, access_status));

      // reset one to four ring cycles after the last byte: the access is done
      // once or not at all, and no response follows
      for (int delay = 1; delay <= 4; delay++) begin
        fork
          ring_send(frame_encode(FRAME_WRITE, 2'b00, 4'h0, 16'(REG_BUF_PUSH + 4 * 7), 32'h1));
          begin
            wait_last_byte(ring_last_bytes);
            repeat (delay) @(posedge ring_clk);
            ring_rst_n_next = 1'b0;
          end
        join
        repeat (8) @(posedge ring_clk);
        ring_rst_n_next = 1'b1;
        @(negedge ring_clk);
        ring_rx_q.delete();
        ring_access(1'b0, 16'(REG_BUF_COUNT + 4 * 7), 32'h0, value, access_status);
        if (access_status != RING_OK || value < pushes || value > pushes + 1)
          fail($sformatf("BUF_COUNT[7] after a reset %0d cycles behind the frame: %0d status %0d, expected %0d or %0d",
                         delay, value, access_status, pushes, pushes + 1));
        $display("access %0d ring cycles ahead of the ring reset: %0s", delay, value > pushes ? "done" : "dropped");
        if (value > pushes)
          handshakes++;
        pushes = value;
      end
      model.buf_count[7] = pushes;
      model.buf_wptr[7] = pushes;

      // reset while the response is on the ring
      fork
        ring_send(frame_encode(FRAME_READ, 2'b00, 4'h0, 16'(REG_OUT_EN), 32'h0));
        begin
          while (!ring_out_valid)
            @(posedge ring_clk);
          @(posedge ring_clk);
          @(posedge ring_clk);
          ring_rst_n_next = 1'b0;
        end
      join
      repeat (5) @(posedge ring_clk);
      ring_rst_n_next = 1'b1;
      @(negedge ring_clk);
      ring_rx_q.delete();
      handshakes++;

      // a whole frame sent while the ring is in reset is ignored
      fork
        ring_reset(12);
        begin
          repeat (2) @(posedge ring_clk);
          ring_send(frame_encode(FRAME_WRITE, 2'b00, 4'h0, 16'(REG_BUF_PUSH + 4 * 7), 32'h1));
        end
      join
      reg_check(16'(REG_BUF_COUNT + 4 * 7), "BUF_COUNT[7] after a frame sent during ring reset");

      // a short rst_n pulse inside a ring reset after an odd number of
      // handshakes must not replay the last access
      reg_wr(16'(REG_OUT_EN), 32'hF);
      if (handshakes % 2 == 0)
        reg_check(16'(REG_OUT_EN));
      wait_idle(8000, 1'b0);
      fork
        ring_reset(12);
        begin
          repeat (2) @(posedge ring_clk);
          clk_reset_begin();
          clocks(12);
          clk_reset_end();
        end
      join
      handshakes = 0;
      clocks(100);
      reg_check(16'(REG_OUT_EN), "OUT_EN after rst_n inside a ring reset");
      reg_check(16'(REG_STATUS), "STATUS after rst_n inside a ring reset");
      configure_standard(128);
      set_buffer(7, 'h380, 32);
      model.buf_count[7] = 0;
      model.buf_wptr[7] = 0;

      // ring silent afterwards, and the next access is served once
      repeat (60) @(posedge ring_clk);
      reg_wr(16'(REG_BUF_PUSH + 4 * 7), 32'h1);
      buffer_check(7);
      wait_idle();
      status_check(6'b000000);
    endtask

    // ==========================================================================
    // Test: short rst_n pulses after an odd number of handshakes
    // ==========================================================================

    task automatic pulse_after_run(int pulse);
      bit [31:0] rdata;
      bit [1:0]  status;
      reg_wr(16'(REG_OUT_EN), 32'h5);
      if (handshakes % 2 == 1)
        reg_check(16'(REG_OUT_EN));
      reg_wr(16'(REG_CTRL), 32'h1);
      if (handshakes % 2 != 1)
        fail("bench: handshake count is not odd");
      void'(model.core_run(100));

      // no ring access from here until the checks
      clocks(1500);
      clk_reset_begin();
      clocks(pulse);
      clk_reset_end();
      clocks(1500);
      if (ring_rx_q.size() != 0)
        fail("response frame after the rst_n pulse");
      reg_check(16'(REG_CTRL), "CTRL after the pulse");
      reg_check(16'(REG_STATUS), "STATUS after the pulse");
      reg_check(16'(REG_OUT_EN), "OUT_EN after the pulse");
      bank_word_check(COUNTER_WORD);
    endtask

    task automatic test_short_pulse();
      bit [31:0] code [$];
      emit_li(code, 1, CORE_BANK_BASE + 8 * COUNTER_WORD);
      code.push_back(rv_lw(2, 1, 0));
      code.push_back(rv_addi(2, 2, 1));
      code.push_back(rv_sw(2, 1, 0));
      code.push_back(rv_ebreak());
      load_program(code);
      bank_word_write(COUNTER_WORD, 64'h0);
      pulse_after_run(16);
      pulse_after_run(1);
    endtask

    // ==========================================================================
    // Test: crossing worms at one tile
    // ==========================================================================

    task automatic test_crossing();
      bit [31:0] value;
      configure_standard(128);
      set_stream(20, TO_L | TO_S, 2);
      set_stream(21, TO_L, 3);
      set_stream(22, TO_L, 4);

      // W holds L and S while S is stalled, the vertical worms still finish
      sink_hold[OUT_S] = 1'b1;
      tx_hold[IN_W] = 1'b1;
      tx_hold[IN_S] = 1'b1;
      tx_hold[IN_N] = 1'b1;
      queue_worm(IN_W, 20, 40);
      queue_worm(IN_S, 21, 40);
      queue_worm(IN_N, 22, 30);
      @(negedge clk);
      tx_hold[IN_W] = 1'b0;
      tx_hold[IN_S] = 1'b0;
      tx_hold[IN_N] = 1'b0;
      clocks(300);
      reg_check(16'(REG_BUF_COUNT + 4 * 3), "BUF_COUNT[3] with the W worm stalled");
      reg_check(16'(REG_BUF_COUNT + 4 * 4), "BUF_COUNT[4] with the W worm stalled");
      reg_rd(16'(REG_BUF_COUNT + 4 * 2), value);
      if (value >= 20)
        fail("W worm completed although its S branch had no credit");
      if (tx_flit[IN_S].size() != 0 || tx_flit[IN_N].size() != 0)
        fail("vertical worms waited for the W worm");
      sink_hold[OUT_S] = 1'b0;
      wait_idle();
      buffer_check(2, 1'b1);
      buffer_check(3, 1'b1);
      buffer_check(4);

      // both again with random stalls everywhere
      for (int o = 0; o < 3; o++)
        sink_stall_pct[o] = 30;
      for (int p = 0; p < 3; p++)
        tx_stall_pct[p] = 20;
      for (int k = 0; k < 4; k++) begin
        queue_worm(IN_W, 20, 9);
        queue_worm(IN_S, 21, 7);
        queue_worm(IN_N, 22, 8);
      end
      wait_idle();
      for (int b = 2; b < 5; b++)
        buffer_check(b);
      status_check(6'b000000);
    endtask

    // ==========================================================================
    // Test: full buffer stalls L, POP resumes
    // ==========================================================================

    task automatic test_buffer_full();
      int unsigned quiet_from;
      int          round = 0;
      configure_standard(128);
      set_buffer(6, 'h1C0, 4);
      set_stream(23, TO_L, 6);

      queue_worm(IN_W, 23, 64, 0, 1'b1);
      queue_worm(IN_W, 1, 6);
      clocks(250);
      queue_worm(IN_N, 5, 20);
      clocks(150);

      // four words a round; the first rounds must find the west link stopped
      while (model.pending[6].size() > 0 || model.buf_count[6] > 0) begin
        quiet_from = cycle;
        clocks(100);
        if (round < 4) begin
          if (tx_flit[IN_W].size() == 0)
            fail($sformatf("west worm finished with its buffer full (round %0d)", round));
          if (tx_last_credit[IN_W] > quiet_from)
            fail($sformatf("west credit returned %0d cycles into a full-buffer stall", tx_last_credit[IN_W] - quiet_from));
        end
        buffer_check(6, 1'b1);
        if (round == 0)
          buffer_check(3, 1'b1);
        reg_wr(16'(REG_BUF_POP + 4 * 6), 32'(model.buf_count[6]));
        clocks(150);
        round++;
      end
      wait_idle();
      buffer_check(6, 1'b1);

      // a send from an empty buffer waits for PUSH, and a second SEND meanwhile is ignored
      reg_wr(16'(REG_SEND), {14'h0, 10'd4, 3'd7, 5'd7});
      clocks(200);
      reg_check(16'(REG_SEND), "SEND busy while its buffer is empty");
      begin
        bit [31:0] rdata;
        bit [1:0]  status;
        ring_access(1'b1, 16'(REG_SEND), {14'h0, 10'd2, 3'd3, 5'd1}, rdata, status);
      end
      for (int k = 0; k < 4; k++)
        bank_word_write(model.word_index(7, k), random_word());
      reg_wr(16'(REG_BUF_PUSH + 4 * 7), 32'd2);
      clocks(100);
      reg_wr(16'(REG_BUF_PUSH + 4 * 7), 32'd2);
      wait_idle();
      buffer_check(7);
      status_check(6'b000000);
    endtask

    // ==========================================================================
    // Test: register map, ring forwarding, drops, barrier and core faults
    // ==========================================================================

    task automatic forward_check(frame_t frame, frame_t expected);
      frame_t seen;
      bit     ok;
      ring_send(frame);
      ring_wait_frame(seen, ok, 100);
      if (!ok)
        fail($sformatf("frame %h not forwarded", frame));
      else if (seen != expected)
        fail($sformatf("frame %h forwarded as %h, expected %h", frame, seen, expected));
    endtask

    task automatic check_reset_values();
      foreach (RESET_CHECKED[i])
        reg_check(16'(RESET_CHECKED[i]), "reset value");
      for (int s = 0; s < 32; s++) begin
        reg_check(16'(REG_STREAM_MAP + 4 * s), "reset value");
        reg_check(16'(REG_ROUTE + 4 * s), "reset value");
      end
      for (int b = 0; b < 8; b++) begin
        reg_check(16'(REG_BUF_CFG + 4 * b), "reset value");
        buffer_check(b);
        reg_check(16'(REG_MAC_ACC + 4 * b), "reset value");
      end
    endtask

    // Every register group from the core, then each unlisted offset faults.
    task automatic core_register_map();
      bit [31:0] code [$];
      int unsigned readable [27] = '{'h000, 'h004, 'h008, 'h00C, 'h080, 'h0FC, 'h100, 'h17C, 'h200, 'h21C,
                                     'h240, 'h25C, 'h2A0, 'h2DC, 'h300, 'h304, 'h400, 'h404, 'h408, 'h40C,
                                     'h410, 'h414, 'h420, 'h43C, 'h440, 'h444, 'h500};
      int unsigned unlisted [11] = '{'h010, 'h07C, 'h180, 'h220, 'h2E0, 'h308, 'h418, 'h448, 'h504, 'h600, 'hFFC};
      emit_li(code, 1, CORE_DATA);
      emit_li(code, 2, CORE_REG_BASE);
      foreach (readable[i]) begin
        code.push_back(rv_lw(3, 2, readable[i]));
        code.push_back(rv_sw(3, 1, 4 * i));
      end
      emit_li(code, 3, 32'h0000_000D);
      code.push_back(rv_sw(3, 2, 'h0FC));
      code.push_back(rv_sw(3, 2, 'h17C));
      code.push_back(rv_sw(3, 2, 'h400));
      emit_li(code, 3, 32'h0040_0123);
      code.push_back(rv_sw(3, 2, 'h21C));
      code.push_back(rv_ebreak());
      load_program(code);
      core_start();
      core_wait_stop();
      for (int w = 448; w < 448 + 14; w++)
        bank_word_check('h200 | w);
      foreach (RESET_CHECKED[i])
        reg_check(16'(RESET_CHECKED[i]), "after core accesses");
      reg_check(16'(REG_STREAM_MAP + 4 * 31), "STREAM_MAP[31] written by the core");
      reg_check(16'(REG_ROUTE + 4 * 31), "ROUTE[31] written by the core");
      reg_check(16'(REG_BUF_CFG + 4 * 7), "BUF_CFG[7] written by the core");
      foreach (unlisted[i]) begin
        code.delete();
        emit_li(code, 2, CORE_REG_BASE + unlisted[i]);
        code.push_back(rv_lw(3, 2, 0));
        code.push_back(rv_ebreak());
        reg_wr(16'(REG_CTRL), 32'h0);
        load_program(code);
        core_start();
        core_wait_stop();
      end
      reg_wr(16'(REG_CTRL), 32'h0);
    endtask

    task automatic test_regs_drops();
      bit [31:0] code [$];
      bit [31:0] value;

      int unsigned unmapped [14] = '{'h010, 'h07C, 'h180, 'h220, 'h2E0, 'h308, 'h418, 'h41C,
                                     'h448, 'h504, 'h800, 'h1400, 'h3FFC, 'h6000};

      check_reset_values();

      // register read-back with every bit written
      reg_wr(16'(REG_OUT_EN), 32'hFFFF_FFF0);
      reg_check(16'(REG_OUT_EN));
      for (int s = 0; s < 32; s++) begin
        reg_wr(16'(REG_STREAM_MAP + 4 * s), $urandom());
        reg_wr(16'(REG_ROUTE + 4 * s), $urandom());
      end
      for (int s = 0; s < 32; s++) begin
        reg_check(16'(REG_STREAM_MAP + 4 * s));
        reg_check(16'(REG_ROUTE + 4 * s));
      end
      for (int b = 0; b < 8; b++)
        reg_wr(16'(REG_BUF_CFG + 4 * b), $urandom() & 32'h01FF_03FF | 32'h0001_0000);
      for (int b = 0; b < 8; b++) begin
        reg_check(16'(REG_BUF_CFG + 4 * b));
        buffer_check(b);
      end
      reg_wr(16'(REG_SEND_HDR), 32'hFFFF_FFFF);
      reg_check(16'(REG_SEND_HDR));
      reg_check(16'(REG_MAC_CYCLES));
      reg_check(16'(REG_SEND));
      reg_check(16'(REG_BAR));
      foreach (unmapped[i]) begin
        reg_wr(16'(unmapped[i]), 32'hFFFF_FFFF);
        reg_check(16'(unmapped[i]));
      end
      reg_wr(16'(RING_IMEM), 32'hDEAD_BEEF);
      reg_wr(16'(RING_IMEM + 4 * 255), 32'h1234_5678);
      reg_check(16'(RING_IMEM));
      reg_check(16'(RING_IMEM + 4 * 255));
      bank_word_write(0, 64'h0123_4567_89AB_CDEF);
      bank_word_write('h3FF, 64'hFEDC_BA98_7654_3210);
      bank_word_check(0);
      bank_word_check('h3FF);

      // window halves written high first, then one half alone
      reg_wr(16'(RING_BANK_A + 8 * 2 + 4), 32'h1111_2222);
      reg_wr(16'(RING_BANK_A + 8 * 2), 32'h3333_4444);
      bank_word_check(2);
      reg_wr(16'(RING_BANK_A + 8 * 2), 32'h5555_6666);
      bank_word_check(2);
      reg_wr(16'(RING_BANK_W + 8 * 3 + 4), 32'h7777_8888);
      reg_wr(16'(RING_BANK_W + 8 * 3), 32'h9999_AAAA);
      reg_wr(16'(RING_BANK_W + 8 * 3 + 4), 32'hBBBB_CCCC);
      bank_word_check('h200 | 3);
      core_register_map();

      // forwarding: requests lose a hop, others pass unchanged
      forward_check(frame_encode(FRAME_WRITE, 2'b00, 4'h3, 16'(REG_BUF_PUSH), 32'h1),
                    frame_encode(FRAME_WRITE, 2'b00, 4'h2, 16'(REG_BUF_PUSH), 32'h1));
      forward_check(frame_encode(FRAME_READ, 2'b00, 4'h1, 16'(REG_OUT_EN), 32'h0),
                    frame_encode(FRAME_READ, 2'b00, 4'h0, 16'(REG_OUT_EN), 32'h0));
      forward_check(frame_encode(FRAME_RESPONSE, 2'b10, 4'h0, 16'h5A5A, 32'hCAFE_F00D),
                    frame_encode(FRAME_RESPONSE, 2'b10, 4'h0, 16'h5A5A, 32'hCAFE_F00D));
      forward_check(frame_encode(FRAME_INVALID, 2'b01, 4'h7, 16'h0000, 32'h0000_0001),
                    frame_encode(FRAME_INVALID, 2'b01, 4'h7, 16'h0000, 32'h0000_0001));
      buffer_check(0);

      // drops: unmapped stream, empty route, disabled output
      configure_standard(128);
      set_stream(25, TO_L);
      reg_wr(16'(REG_STREAM_MAP + 4 * 25), 32'h7);
      set_stream(26, 4'b0000);
      set_stream(27, TO_E | TO_L, 2);
      queue_worm(IN_W, 25, 10);
      queue_worm(IN_W, 2, 6);
      wait_idle();
      buffer_check(0, 1'b1);
      status_check(6'b100000);
      status_clear();
      queue_worm(IN_W, 26, 8);
      queue_worm(IN_W, 26, 0);
      queue_worm(IN_W, 1, 5);
      wait_idle();
      status_check(6'b010000);
      status_clear();
      reg_wr(16'(REG_OUT_EN), 32'hE);
      queue_worm(IN_W, 27, 7);
      queue_worm(IN_W, 1, 3);
      wait_idle();
      buffer_check(2, 1'b1);
      status_check(6'b011000);
      reg_wr(16'(REG_STATUS), 32'h08);
      status_check(6'b010000);
      status_clear();
      reg_wr(16'(REG_OUT_EN), 32'hF);

      // barrier through the ring
      bar_auto = 1'b0;
      reg_wr(16'(REG_BAR), 32'h1);
      clocks(4);
      if (!bar_arrive)
        fail("bar_arrive low after a BAR write");
      reg_check(16'(REG_BAR), "BAR while waiting");
      bar_auto = 1'b1;
      bar_delay = 3;
      clocks(20);
      if (bar_arrive)
        fail("bar_arrive high after bar_release");
      reg_check(16'(REG_BAR), "BAR after release");

      // core: register write then ecall, then a misaligned load
      emit_li(code, 2, CORE_REG_BASE);
      emit_li(code, 3, 32'hABCD_E000);
      code.push_back(rv_sw(3, 2, REG_SEND_HDR));
      code.push_back(rv_lw(4, 2, REG_OUT_EN));
      code.push_back(rv_sw(4, 2, REG_MAC_SHIFT));
      code.push_back(rv_ecall());
      code.push_back(rv_lw(4, 2, 2));
      code.push_back(rv_ebreak());
      load_program(code);
      core_start();
      core_wait_stop();
      reg_check(16'(REG_SEND_HDR), "SEND_HDR written by the core");
      reg_check(16'(REG_MAC_SHIFT), "MAC_SHIFT written by the core");
      reg_wr(16'(REG_CTRL), 32'h0);
      reg_check(16'(REG_STATUS), "STATUS after run is cleared");
      reg_wr(16'(RING_IMEM + 4 * 7), rv_addi(0, 0, 0));
      core_start();
      core_wait_stop();
      reg_wr(16'(REG_CTRL), 32'h0);
      reg_wr(16'(RING_IMEM + 4 * 7), rv_sw(4, 2, 'h7F0));
      core_start();
      core_wait_stop();
      reg_wr(16'(REG_CTRL), 32'h0);
      reg_check(16'(REG_STATUS), "STATUS after run is cleared");

      // auipc and jalr, then a jump past the instruction memory faults
      code.delete();
      code.push_back(rv_auipc(5, 0));
      code.push_back(rv_addi(5, 5, 16));
      code.push_back(rv_jalr(1, 5, 0));
      code.push_back(rv_ebreak());
      emit_li(code, 2, CORE_DATA + 8 * 40);
      code.push_back(rv_sw(1, 2, 0));
      code.push_back(rv_auipc(3, 1));
      code.push_back(rv_sw(3, 2, 4));
      code.push_back(rv_addi(6, 0, 'h400));
      code.push_back(rv_jalr(0, 6, 0));
      code.push_back(rv_ebreak());
      load_program(code);
      core_start();
      core_wait_stop();
      bank_word_check('h200 | (448 + 40));
      reg_wr(16'(REG_CTRL), 32'h0);

      // clearing run stops a program that never ends
      code.delete();
      emit_li(code, 1, CORE_DATA + 8 * 41);
      code.push_back(rv_lw(2, 1, 0));
      code.push_back(rv_addi(2, 2, 1));
      code.push_back(rv_sw(2, 1, 0));
      code.push_back(rv_jal(0, -12));
      load_program(code);
      bank_word_write('h200 | (448 + 41), 64'h0);
      begin
        bit [31:0] rdata;
        bit [31:0] first;
        bit [31:0] second;
        bit [1:0]  status;
        ring_access(1'b1, 16'(REG_CTRL), 32'h1, rdata, status);
        clocks(500);
        reg_wr(16'(REG_CTRL), 32'h0);
        reg_check(16'(REG_STATUS), "STATUS after run is cleared on a running core");
        reg_rd(16'(RING_BANK_W + 8 * (448 + 41)), first);
        clocks(500);
        reg_rd(16'(RING_BANK_W + 8 * (448 + 41)), second);
        if (first == 0 || first != second)
          fail($sformatf("loop counter %0d then %0d after run was cleared", first, second));
      end
    endtask

  endclass

  tile_bench run = new();

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    int watchdog_us = 3000;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #3.3;
        forever #5.0 ring_clk = ~ring_clk;
      end
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: %0d us of simulated time", watchdog_us));
        finish_bench();
      end
    join_none

    run.power_on_reset();
    case (test_name)
      "workload":    run.test_workload();
      "latency":     run.test_latency();
      "mac":         run.test_mac();
      "turn":        run.test_turn();
      "b2b":         run.test_b2b();
      "core_mac":    run.test_core_mac();
      "rst_clk":     run.test_rst_clk();
      "rst_ring":    run.test_rst_ring();
      "short_pulse": run.test_short_pulse();
      "crossing":    run.test_crossing();
      "buffer_full": run.test_buffer_full();
      "regs_drops":  run.test_regs_drops();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    run.clocks(50);
    if (traffic_pending())
      fail("traffic left at the end of the test");
    if (model.unknown_reads != 0)
      fail($sformatf("bench: the model read %0d unwritten words", model.unknown_reads));
    $display("activity: %0d cycles, flits in W %0d N %0d S %0d, out E %0d N %0d S %0d, %0d ring accesses, %0d barrier releases",
             cycle, tx_sent[0], tx_sent[1], tx_sent[2], out_count[0], out_count[1], out_count[2], ring_accesses, bar_releases);
    finish_bench();
  end

endmodule
