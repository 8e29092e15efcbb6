// ============================================================================
// cluster_tb.sv : self-checking testbench of the cluster
// ============================================================================
`timescale 1ns/1ps

import cluster_model_pkg::*;

// ============================================================================
// Bench signals
// ============================================================================
interface cluster_tb_if;
  logic        clk        = 1'b0;
  logic        ring_clk   = 1'b0;
  logic        rst_n      = 1'b0;
  logic        ring_rst_n = 1'b0;
  longint      cycle      = 0;
  longint      ring_cycle = 0;

  logic [63:0] s_axis_tdata   = 64'h0;
  logic        s_axis_tvalid  = 1'b0;
  logic        s_axis_tlast   = 1'b0;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready  = 1'b1;
  logic [7:0]  ring_cmd_data  = 8'h0;
  logic        ring_cmd_valid = 1'b0;
  logic        ring_cmd_ready;
  logic [7:0]  ring_rsp_data;
  logic        ring_rsp_valid;
endinterface

// ============================================================================
// Test sequences
// ============================================================================
// The sequences live in a class so that every step is one subroutine: module tasks
// would be expanded at every call and blow up the compiled bench.
class cluster_bench;

  localparam int PACKET_BEATS    = 64;
  localparam int WORKLOAD_WINDOW = 3072;

  // Edges of a pin's own clock, counted from its change or from the start. A port can
  // still transfer at the entry edges after the pin falls, and it stays 0 up to the
  // release edge after the pin rises.
  localparam int RESET_ENTRY_EDGES   = 2;
  localparam int RESET_RELEASE_EDGES = 5;

  // handshake ports held by the resets
  localparam int INGRESS_READY  = 0;
  localparam int EGRESS_VALID   = 1;
  localparam int COMMAND_READY  = 2;
  localparam int RESPONSE_VALID = 3;

  virtual cluster_tb_if vif;
  cluster_model         model;
  int                   errors;
  string                test_name;

  // stream source
  beat_t       source_queue[$];
  bit          source_enable;
  int          ingress_count;
  longint      ingress_cycles[$];
  logic [63:0] pattern_state;

  // stream sink
  int     egress_count;
  longint egress_cycles[$];

  // idle cycles on both stream ports, in percent of cycles
  int          source_gap_percent;
  int          sink_stall_percent;
  logic [31:0] stall_state;

  // ring host
  logic [7:0] ring_tx_queue[$];
  int         ring_tx_count;
  longint     ring_tx_cycle;
  frame_t     ring_responses[$];
  bit         ring_outstanding;

  // set when the DUT stops answering, so the run ends early
  bit aborted;
  int watchdog_us;

  // reset measurements
  bit          release_armed;
  longint      first_ready_cycle;
  longint      first_accept_cycle;
  logic [1:0]  inflight_status;
  logic [31:0] inflight_data;
  bit          inflight_done;

  // port timing at the last change of each reset pin
  string       port_name[4];
  bit          port_high_at_fall[4];
  bit          port_flagged[4];
  int          port_clear_edge[4];
  int          port_set_edge[4];
  int          ring_rx_count;

  function new(virtual cluster_tb_if bench_if);
    vif                = bench_if;
    model              = new();
    errors             = 0;
    aborted            = 1'b0;
    watchdog_us        = 60;
    source_enable      = 1'b0;
    ingress_count      = 0;
    egress_count       = 0;
    pattern_state      = 64'h9E37_79B9_7F4A_7C15;
    ring_tx_count      = 0;
    ring_tx_cycle      = 0;
    ring_outstanding   = 1'b0;
    source_gap_percent = 0;
    sink_stall_percent = 0;
    stall_state        = 32'h1234_5678;
    release_armed      = 1'b0;
    first_ready_cycle  = -1;
    first_accept_cycle = -1;
    ring_rx_count      = 0;
    port_name          = '{"s_axis_tready", "m_axis_tvalid", "ring_cmd_ready", "ring_rsp_valid"};
    foreach (port_name[i]) begin
      port_high_at_fall[i] = 1'b0;
      port_flagged[i]      = 1'b0;
      port_clear_edge[i]   = -1;
      port_set_edge[i]     = -1;
    end
  endfunction

  // ==========================================================================
  // Checking
  // ==========================================================================
  function void fail(string message);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  function void note(string message);
    $display("NOTE  %0.3f ns: %s", $realtime, message);
  endfunction

  // ==========================================================================
  // Ports against the reset pins
  // ==========================================================================
  function string port_pin(int port);
    return port < COMMAND_READY ? "rst_n" : "ring_rst_n";
  endfunction

  function string port_clock(int port);
    return port < COMMAND_READY ? "clk" : "ring_clk";
  endfunction

  // One edge of the port's clock while its pin is low
  function void port_entry(int port, int edge_number, logic value);
    if (edge_number == 1) begin
      port_high_at_fall[port] = value;
      port_flagged[port]      = 1'b0;
      port_clear_edge[port]   = -1;
    end
    if (port_high_at_fall[port] && port_clear_edge[port] < 0 && !value)
      port_clear_edge[port] = edge_number - 1;
    if (edge_number > RESET_ENTRY_EDGES && value && !port_flagged[port]) begin
      fail($sformatf("%s high at %s edge %0d after %s fell", port_name[port], port_clock(port),
                     edge_number, port_pin(port)));
      port_flagged[port] = 1'b1;
    end
  endfunction

  // One edge of the port's clock while its pin is high
  function void port_release(int port, int edge_number, logic value);
    if (edge_number == 1) begin
      port_flagged[port]  = 1'b0;
      port_set_edge[port] = -1;
    end
    if (value && port_set_edge[port] < 0) port_set_edge[port] = edge_number - 1;
    if (edge_number <= RESET_RELEASE_EDGES && value && !port_flagged[port]) begin
      fail($sformatf("%s high at %s edge %0d after %s rose, before the logic behind it is released",
                     port_name[port], port_clock(port), edge_number, port_pin(port)));
      port_flagged[port] = 1'b1;
    end
  endfunction

  // The last pulse must have caught the port high, so that its entry was exercised.
  function void port_entry_check(int port);
    if (!port_high_at_fall[port]) begin
      fail($sformatf("%s was low when %s fell", port_name[port], port_pin(port)));
      return;
    end
    if (port_clear_edge[port] < 0)
      note($sformatf("%s not cleared while %s was low", port_name[port], port_pin(port)));
    else
      note($sformatf("%s cleared at %s edge %0d after %s fell", port_name[port], port_clock(port),
                     port_clear_edge[port], port_pin(port)));
  endfunction

  // A ready port with room behind it is set at the release edge, or one edge later when the
  // synchronizer samples the rising pin late.
  function void port_release_check(int port);
    if (port_set_edge[port] < 0)
      fail($sformatf("%s still low after %s rose", port_name[port], port_pin(port)));
    else if (port_set_edge[port] == 0)
      note($sformatf("%s already high when %s rose", port_name[port], port_pin(port)));
    else if (port_set_edge[port] > RESET_RELEASE_EDGES + 1)
      fail($sformatf("%s set late, at %s edge %0d after %s rose", port_name[port], port_clock(port),
                     port_set_edge[port], port_pin(port)));
    else
      note($sformatf("%s set at %s edge %0d after %s rose", port_name[port], port_clock(port),
                     port_set_edge[port], port_pin(port)));
  endfunction

  // ==========================================================================
  // Stream source and sink
  // ==========================================================================
  function logic [63:0] next_pattern();
    pattern_state = pattern_state ^ (pattern_state << 13);
    pattern_state = pattern_state ^ (pattern_state >> 7);
    pattern_state = pattern_state ^ (pattern_state << 17);
    return pattern_state;
  endfunction

  function bit idle_draw(int percent);
    stall_state = stall_state ^ (stall_state << 13);
    stall_state = stall_state ^ (stall_state >> 17);
    stall_state = stall_state ^ (stall_state << 5);
    return (stall_state % 100) < 32'(percent);
  endfunction

  // Header beat carries the stream in [4:0]; the other bits are random header bits.
  function void queue_packet(int stream, int length);
    for (int i = 0; i < length; i++) begin
      logic [63:0] data;
      data = next_pattern();
      if (i == 0) data[4:0] = 5'(stream);
      source_queue.push_back({i == length - 1, data});
    end
  endfunction

  // One accepted beat, called at the clock edge that transfers it
  function void ingress_taken(logic [63:0] data, logic last);
    ingress_count++;
    ingress_cycles.push_back(vif.cycle);
    model.ingress_beat(data, last);
    if (source_queue.size() > 0) void'(source_queue.pop_front());
  endfunction

  function void egress_taken(logic [63:0] data, logic last);
    beat_t expected;
    egress_count++;
    egress_cycles.push_back(vif.cycle);
    if (model.beats.size() == 0) begin
      fail($sformatf("egress beat %0d not expected: last %0b data %h", egress_count, last, data));
      return;
    end
    expected = model.beats.pop_front();
    if ({last, data} !== expected)
      fail($sformatf("egress beat %0d: last %0b data %h, expected last %0b data %h", egress_count,
                     last, data, expected[64], expected[63:0]));
  endfunction

  // Beats per cycle over a window from the first beat; idle cycles inside it are listed.
  function real beats_pct(string name, longint cycles[$], int window);
    int beats;
    int gaps;
    beats = 0;
    gaps  = 0;
    if (cycles.size() == 0) return 0.0;
    foreach (cycles[i]) begin
      if (cycles[i] >= cycles[0] + longint'(window)) break;
      beats++;
      if (i > 0 && cycles[i] != cycles[i - 1] + 1) begin
        if (gaps < 4) note($sformatf("%s idle for %0d cycles before beat %0d", name, cycles[i] - cycles[i - 1] - 1, i));
        gaps++;
      end
    end
    return 100.0 * beats / window;
  endfunction

  // ==========================================================================
  // Ring host
  // ==========================================================================
  // One request, one response; the response must answer the request.
  task ring_access(input logic [1:0] kind, input int hop, input logic [15:0] addr,
                   input logic [31:0] data, output logic [1:0] status, output logic [31:0] read_data);
    frame_t request;
    frame_t response;
    status    = 2'd3;
    read_data = 32'h0;
    if (aborted) return;
    request = ring_frame(kind, RING_OK, 4'(hop), addr, data);
    for (int i = 0; i < 7; i++) ring_tx_queue.push_back(frame_byte(request, i));
    for (int wait_count = 0; ring_responses.size() == 0; wait_count++) begin
      if (wait_count == 400) begin
        fail($sformatf("no ring response to request %h", request));
        aborted = 1'b1;
        return;
      end
      @(posedge vif.ring_clk);
    end
    response  = ring_responses.pop_front();
    status    = frame_status(response);
    read_data = frame_data(response);
    if (frame_kind(response) != FRAME_RESPONSE || frame_hop(response) != 4'h0 ||
        frame_addr(response) != addr)
      fail($sformatf("ring response %h does not answer request %h", response, request));
    if (kind == FRAME_WRITE && read_data != 32'h0)
      fail($sformatf("ring response %h carries data for a write", response));
  endtask

  task access_expect_status(logic [1:0] kind, int hop, logic [15:0] addr, logic [1:0] expected);
    logic [1:0]  status;
    logic [31:0] read_data;
    ring_access(kind, hop, addr, 32'h0, status, read_data);
    if (status != expected)
      fail($sformatf("hop %0d access %h: status %0d, expected %0d", hop, addr, status, expected));
  endtask

  task tile_write(int tile, logic [15:0] addr, logic [31:0] data);
    logic [1:0]  status;
    logic [31:0] read_data;
    ring_access(FRAME_WRITE, tile, addr, data, status, read_data);
    if (status != RING_OK)
      fail($sformatf("tile %0d write %h = %h: status %0d", tile, addr, data, status));
    model.tile_write(tile, addr, data);
  endtask

  task tile_read(int tile, logic [15:0] addr, output logic [31:0] data);
    logic [1:0] status;
    ring_access(FRAME_READ, tile, addr, 32'h0, status, data);
    if (status != RING_OK)
      fail($sformatf("tile %0d read %h: status %0d", tile, addr, status));
  endtask

  task tile_expect(int tile, logic [15:0] addr, logic [31:0] expected,
                   logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    tile_read(tile, addr, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("tile %0d register %h = %h, expected %h (mask %h)", tile, addr, data,
                     expected, mask));
  endtask

  // Compare a configuration register or a buffer count with the model
  task tile_expect_model(int tile, logic [15:0] addr);
    bit          known;
    logic [31:0] expected;
    expected = model.tile_read(tile, addr, known);
    if (!known) fail($sformatf("model does not track tile register %h", addr));
    tile_expect(tile, addr, expected);
  endtask

  task status_expect_model(int tile);
    tile_expect(tile, REG_STATUS, model.status_errors(tile), model.status_known_mask(tile));
  endtask

  task status_clear(int tile);
    tile_write(tile, REG_STATUS, 32'h3C);
  endtask

  task cluster_write(logic [15:0] addr, logic [31:0] data);
    logic [1:0]  status;
    logic [31:0] read_data;
    ring_access(FRAME_WRITE, CLUSTER_HOP, addr, data, status, read_data);
    if (status != RING_OK) fail($sformatf("cluster write %h: status %0d", addr, status));
    model.cluster_write(addr, data);
  endtask

  task cluster_read(logic [15:0] addr, output logic [31:0] data);
    logic [1:0] status;
    ring_access(FRAME_READ, CLUSTER_HOP, addr, 32'h0, status, data);
    if (status != RING_OK) fail($sformatf("cluster read %h: status %0d", addr, status));
  endtask

  task cluster_expect(logic [15:0] addr, logic [31:0] expected);
    logic [31:0] data;
    cluster_read(addr, data);
    if (data != expected) fail($sformatf("cluster register %h = %h, expected %h", addr, data, expected));
  endtask

  // 64-bit bank word through the ring window (word address, bit 9 = bank W)
  task bank_read(int tile, int address, output logic [63:0] word);
    logic [15:0] base;
    logic [31:0] low;
    logic [31:0] high;
    base = (address & 'h200) != 0 ? REG_BANK_W : REG_BANK_A;
    tile_read(tile, base + 16'(8 * (address & 'h1FF)), low);
    tile_read(tile, base + 16'(8 * (address & 'h1FF) + 4), high);
    word = {high, low};
  endtask

  // Exact word of a buffer with one producer
  task buffer_word_expect(int tile, int buffer, int engine, int k);
    logic [63:0] word;
    logic [63:0] expected;
    expected = model.words[tile][engine][buffer][k];
    bank_read(tile, model.buffer_word_address(tile, buffer, k), word);
    if (word != expected)
      fail($sformatf("tile %0d buffer %0d word %0d = %h, expected %h", tile, buffer, k, word, expected));
  endtask

  // Word of a buffer that two engines fill in a free order: it must be one of theirs.
  task shared_word_expect(int tile, int buffer, int offset);
    logic [63:0] word;
    bit          found;
    bank_read(tile, model.buffer_word_address(tile, buffer, offset), word);
    found = 1'b0;
    for (int e = 0; e < 2; e++)
      foreach (model.words[tile][e][buffer][k])
        if (model.words[tile][e][buffer][k] == word) found = 1'b1;
    if (!found)
      fail($sformatf("tile %0d buffer %0d offset %0d holds %h, which no engine wrote", tile,
                     buffer, offset, word));
  endtask

  // ==========================================================================
  // Common steps
  // ==========================================================================
  task wait_cycles(int count);
    repeat (count) @(posedge vif.clk);
  endtask

  task wait_ring_cycles(int count);
    repeat (count) @(posedge vif.ring_clk);
  endtask

  // Each test starts from power-up, so the pulse outlasts the four cycles that the assertion
  // takes to reach the logic (specification, section 2.2).
  task reset_both();
    vif.rst_n      = 1'b0;
    vif.ring_rst_n = 1'b0;
    wait_ring_cycles(6);
    #1.3;
    vif.rst_n      = 1'b1;
    vif.ring_rst_n = 1'b1;
    model.reset_clk_domain();
    for (int wait_count = 0; !vif.ring_cmd_ready || !vif.s_axis_tready; wait_count++) begin
      if (wait_count == 100) begin
        fail("ports not ready after reset");
        aborted = 1'b1;
        return;
      end
      @(posedge vif.ring_clk);
    end
  endtask

  task wait_source_empty();
    for (int wait_count = 0; source_queue.size() > 0 && !aborted; wait_count++) begin
      if (wait_count == 20000) begin
        fail($sformatf("ingress stopped with %0d beats left", source_queue.size()));
        aborted = 1'b1;
      end
      @(posedge vif.clk);
    end
  endtask

  // All queued beats accepted, every expected beat seen, then a quiet tail
  task wait_traffic_done();
    wait_source_empty();
    for (int wait_count = 0; model.beats.size() > 0 && !aborted; wait_count++) begin
      if (wait_count == 20000) begin
        fail($sformatf("egress stopped with %0d expected beats missing", model.beats.size()));
        aborted = 1'b1;
      end
      @(posedge vif.clk);
    end
    wait_cycles(100);
  endtask

  task configure_pass_through(int stream);
    for (int t = 0; t < TILES; t++) tile_write(t, REG_ROUTE + 16'(4 * stream), {28'h0, MASK_E});
  endtask

  task enable_east_everywhere();
    for (int t = 0; t < TILES; t++) tile_write(t, REG_OUT_EN, {28'h0, MASK_E});
  endtask

  task check_no_leftovers();
    if (model.off_cluster != 0) fail($sformatf("model: %0d flits left the cluster", model.off_cluster));
    if (model.stray_flits != 0) fail($sformatf("model: %0d flits outside a worm", model.stray_flits));
    if (model.beats.size() != 0) fail($sformatf("%0d expected egress beats never came", model.beats.size()));
  endtask

  // ==========================================================================
  // Sustained workload
  // ==========================================================================
  task test_workload();
    localparam int STREAM_MAIN = 3;
    localparam int STREAM_A    = 5;
    localparam int STREAM_W    = 6;
    localparam int MAC_LENGTH  = 64;
    localparam int MAC_SHIFT   = 10;
    logic [31:0] data;
    real         ingress_pct;
    real         egress_pct;

    reset_both();

    // Routing: every stream W->E everywhere; every tile also keeps its half of the operands.
    for (int t = 0; t < TILES; t++) begin
      tile_write(t, REG_OUT_EN, {28'h0, MASK_E | MASK_L});
      tile_write(t, reg_route(STREAM_MAIN), {28'h0, MASK_E});
      tile_write(t, reg_route(STREAM_A), {28'h0, MASK_E | MASK_L});
      tile_write(t, reg_route(STREAM_W), {28'h0, MASK_E | MASK_L});
      tile_write(t, reg_stream_map(STREAM_A), 32'h8);
      tile_write(t, reg_stream_map(STREAM_W), 32'h9);
      tile_write(t, reg_buf_cfg(0), buf_cfg_value(0, MAC_LENGTH));
      tile_write(t, reg_buf_cfg(1), buf_cfg_value(512, MAC_LENGTH));
      tile_write(t, REG_MAC_LEN, MAC_LENGTH);
      tile_write(t, REG_MAC_SHIFT, MAC_SHIFT + t % 3);
    end

    // Unmapped addresses in a tile, in the cluster registers and beyond the last node
    access_expect_status(FRAME_READ, 2, 16'h0010, RING_UNMAPPED);
    access_expect_status(FRAME_WRITE, CLUSTER_HOP, 16'h000C, RING_UNMAPPED);
    access_expect_status(FRAME_READ, CLUSTER_HOP + 1, CREG_BAR_MASK, RING_UNMAPPED);

    // Operands first, then the main stream, back to back
    queue_packet(STREAM_A, PACKET_BEATS);
    queue_packet(STREAM_A, PACKET_BEATS);
    queue_packet(STREAM_W, PACKET_BEATS);
    queue_packet(STREAM_W, PACKET_BEATS);
    for (int p = 0; p < 60; p++) queue_packet(STREAM_MAIN, PACKET_BEATS);
    source_enable = 1'b1;

    // MAC bursts in every tile while the stream runs
    for (int wait_count = 0; ingress_count < 4 * PACKET_BEATS && wait_count < 5000; wait_count++)
      @(posedge vif.clk);
    wait_cycles(100);
    tile_expect_model(0, reg_buf_count(0));
    tile_expect_model(7, reg_buf_count(1));
    for (int t = 0; t < TILES; t++) tile_write(t, REG_MAC_CTRL, 32'h3);

    for (int t = 0; t < TILES; t++) begin
      logic [31:0]  cycles;
      logic [31:0]  result_low;
      logic [31:0]  result_high;
      logic [255:0] acc;
      bit           matched;
      int           shift;
      shift = MAC_SHIFT + t % 3;
      tile_expect(t, REG_MAC_CTRL, 32'h0, 32'h1);
      tile_read(t, REG_MAC_CYCLES, cycles);
      tile_read(t, REG_MAC_RES_LO, result_low);
      tile_read(t, REG_MAC_RES_HI, result_high);
      matched = 1'b0;
      for (int lanes = 8; lanes >= 4 && !matched; lanes--) begin
        acc = mac_accumulate(model.words[t][ENGINE_L][0], model.words[t][ENGINE_L][1], MAC_LENGTH, lanes);
        if ({result_high, result_low} == mac_result(acc, shift, lanes) &&
            cycles == (8 * MAC_LENGTH + lanes - 1) / lanes)
          matched = 1'b1;
      end
      if (!matched) begin
        acc = mac_accumulate(model.words[t][ENGINE_L][0], model.words[t][ENGINE_L][1], MAC_LENGTH, 8);
        fail($sformatf("tile %0d MAC result %h after %0d cycles, expected %h after %0d for 8 lanes", t,
                       {result_high, result_low}, cycles, mac_result(acc, shift, 8), MAC_LENGTH));
      end
    end

    wait_traffic_done();
    for (int t = 0; t < TILES; t++) status_expect_model(t);

    // Throughput over the window from the first beat at each end
    ingress_pct = beats_pct("ingress", ingress_cycles, WORKLOAD_WINDOW);
    egress_pct  = beats_pct("egress", egress_cycles, WORKLOAD_WINDOW);
    $display("FIGURE ingress_beats_pct %0.2f", ingress_pct);
    $display("FIGURE egress_beats_pct %0.2f", egress_pct);
    if (ingress_pct < 100.0) fail($sformatf("ingress moved %0.2f%% of cycles", ingress_pct));
    if (egress_pct < 100.0)  fail($sformatf("egress moved %0.2f%% of cycles", egress_pct));
    if (egress_count != 64 * PACKET_BEATS) fail($sformatf("egress beats %0d", egress_count));
  endtask

  // ==========================================================================
  // Cross-row multicast trees at full rate
  // ==========================================================================
  task test_tree();
    localparam int STREAM_LOCAL  = 7;   // never reaches the egress
    localparam int STREAM_BOTH   = 9;   // reaches the egress and a row 1 buffer
    localparam int LOCAL_PACKETS = 15;
    localparam int BOTH_PACKETS  = 6;
    int  local_tiles[3] = '{2, 4, 5};
    real pct;

    reset_both();

    // Tree 1: row 0 to (0,2) L and through (0,1) S to (1,1) V, row 1 to (1,0) L.
    // Every buffer has one producer and no rule of the router is broken.
    tile_write(0, REG_OUT_EN, {28'h0, MASK_E});
    tile_write(1, REG_OUT_EN, {28'h0, MASK_E | MASK_S});
    tile_write(2, REG_OUT_EN, {28'h0, MASK_L});
    tile_write(4, REG_OUT_EN, {28'h0, MASK_L});
    tile_write(5, REG_OUT_EN, {28'h0, MASK_L});
    tile_write(0, reg_route(STREAM_LOCAL), {28'h0, MASK_E});
    tile_write(1, reg_route(STREAM_LOCAL), {28'h0, MASK_E | MASK_S});
    tile_write(2, reg_route(STREAM_LOCAL), {28'h0, MASK_L});
    tile_write(4, reg_route(STREAM_LOCAL), {28'h0, MASK_L});
    tile_write(5, reg_route(STREAM_LOCAL), {28'h0, MASK_L});
    foreach (local_tiles[i]) begin
      tile_write(local_tiles[i], reg_stream_map(STREAM_LOCAL), 32'h8);
      tile_write(local_tiles[i], reg_buf_cfg(0), buf_cfg_value(0, 512));
    end

    for (int p = 0; p < LOCAL_PACKETS; p++) queue_packet(STREAM_LOCAL, PACKET_BEATS);
    source_enable = 1'b1;
    wait_source_empty();
    wait_cycles(200);
    pct = beats_pct("ingress", ingress_cycles, LOCAL_PACKETS * PACKET_BEATS);
    note($sformatf("tree to three buffers: ingress %0.2f%% of cycles", pct));
    if (pct < 100.0) fail($sformatf("tree to three buffers: ingress %0.2f%%", pct));
    if (egress_count != 0) fail("tree to three buffers reached the egress");

    tile_expect_model(2, reg_buf_count(0));
    tile_expect_model(4, reg_buf_count(0));
    tile_expect_model(5, reg_buf_count(0));
    status_expect_model(1);
    status_expect_model(2);
    status_expect_model(4);
    status_expect_model(5);
    buffer_word_expect(2, 0, ENGINE_L, 0);
    buffer_word_expect(2, 0, ENGINE_L, LOCAL_PACKETS * 32 - 1);
    buffer_word_expect(4, 0, ENGINE_L, 17);
    buffer_word_expect(5, 0, ENGINE_V, 0);
    buffer_word_expect(5, 0, ENGINE_V, LOCAL_PACKETS * 32 - 1);

    // Tree 2: both halves to the egress, row 0 also to (1,1) V beside row 1 to (1,1) L.
    // Its table at (1,1) must hold E for row 1, so the north arrival drops E and sets
    // turn_err, and buffer 1 there has two producers in a free order.
    tile_write(2, REG_OUT_EN, {28'h0, MASK_E | MASK_L});
    tile_write(4, REG_OUT_EN, {28'h0, MASK_E | MASK_L});
    tile_write(3, REG_OUT_EN, {28'h0, MASK_E});
    tile_write(5, REG_OUT_EN, {28'h0, MASK_E | MASK_L});
    tile_write(6, REG_OUT_EN, {28'h0, MASK_E});
    tile_write(7, REG_OUT_EN, {28'h0, MASK_E});
    configure_pass_through(STREAM_BOTH);
    tile_write(1, reg_route(STREAM_BOTH), {28'h0, MASK_E | MASK_S});
    tile_write(5, reg_route(STREAM_BOTH), {28'h0, MASK_E | MASK_L});
    tile_write(5, reg_stream_map(STREAM_BOTH), 32'h9);
    tile_write(5, reg_buf_cfg(1), buf_cfg_value(512, 512));

    ingress_cycles.delete();
    egress_cycles.delete();
    for (int p = 0; p < BOTH_PACKETS; p++) queue_packet(STREAM_BOTH, PACKET_BEATS);
    wait_traffic_done();
    pct = beats_pct("ingress", ingress_cycles, BOTH_PACKETS * PACKET_BEATS);
    note($sformatf("tree to egress and buffer: ingress %0.2f%% of cycles", pct));
    if (pct < 100.0) fail($sformatf("tree to egress and buffer: ingress %0.2f%%", pct));
    pct = beats_pct("egress", egress_cycles, BOTH_PACKETS * PACKET_BEATS);
    note($sformatf("tree to egress and buffer: egress %0.2f%% of cycles", pct));
    if (pct < 100.0) fail($sformatf("tree to egress and buffer: egress %0.2f%%", pct));
    if (egress_count != BOTH_PACKETS * PACKET_BEATS) fail($sformatf("egress beats %0d", egress_count));

    tile_expect_model(5, reg_buf_count(1));
    status_expect_model(1);
    status_expect_model(5);
    shared_word_expect(5, 1, 1);
    shared_word_expect(5, 1, BOTH_PACKETS * 64 - 2);
    cluster_expect(CREG_STATUS, 32'h0);
  endtask

  // ==========================================================================
  // Rows that differ: pair error, drain and the next clean packet
  // ==========================================================================
  task test_pair_error();
    localparam int STREAM_ROW0  = 10;
    localparam int STREAM_ROW1  = 11;
    localparam int STREAM_CLEAN = 12;
    localparam int STREAM_LOAD  = 13;
    localparam int STREAM_SEND  = 14;
    localparam logic [31:0] HEADER_ROW0 = 32'h1234_5660;
    localparam logic [31:0] HEADER_ROW1 = 32'h0ABC_DE80;
    logic [31:0] data;
    logic [63:0] send_words[$];

    reset_both();
    source_gap_percent = 25;
    sink_stall_percent = 30;
    for (int t = 0; t < TILES; t++)
      tile_write(t, REG_OUT_EN, {28'h0, (t == 1 || t == 5) ? (MASK_E | MASK_L) : MASK_E});
    configure_pass_through(STREAM_CLEAN);

    // Each row drops the other row's stream at its first tile (empty route).
    for (int c = 0; c < COLUMNS; c++) begin
      tile_write(tile_index(0, c), reg_route(STREAM_ROW0), {28'h0, MASK_E});
      tile_write(tile_index(1, c), reg_route(STREAM_ROW1), {28'h0, MASK_E});
    end
    queue_packet(STREAM_ROW0, 16);
    queue_packet(STREAM_ROW1, 16);
    queue_packet(STREAM_CLEAN, 16);
    source_enable = 1'b1;
    wait_traffic_done();
    if (model.pair_errors != 1) fail($sformatf("model: %0d pair errors", model.pair_errors));
    if (egress_count != 16) fail($sformatf("dropped rows: %0d egress beats, expected 16", egress_count));
    cluster_expect(CREG_STATUS, 32'h1);
    cluster_write(CREG_BAR_MASK, 32'h1);
    cluster_expect(CREG_STATUS, 32'h1);
    cluster_write(CREG_STATUS, 32'h1);
    cluster_expect(CREG_STATUS, 32'h0);
    status_expect_model(0);
    status_expect_model(4);
    status_clear(0);
    status_clear(4);

    // Rows of different lengths from the send engines of (0,1) and (1,1)
    tile_write(0, reg_route(STREAM_LOAD), {28'h0, MASK_E});
    tile_write(4, reg_route(STREAM_LOAD), {28'h0, MASK_E});
    tile_write(1, reg_route(STREAM_LOAD), {28'h0, MASK_L});
    tile_write(5, reg_route(STREAM_LOAD), {28'h0, MASK_L});
    tile_write(1, reg_stream_map(STREAM_LOAD), 32'h8);
    tile_write(5, reg_stream_map(STREAM_LOAD), 32'h8);
    tile_write(1, reg_buf_cfg(0), buf_cfg_value(0, 64));
    tile_write(5, reg_buf_cfg(0), buf_cfg_value(0, 64));
    for (int c = 1; c < COLUMNS; c++) begin
      tile_write(tile_index(0, c), reg_route(STREAM_SEND), {28'h0, MASK_E});
      tile_write(tile_index(1, c), reg_route(STREAM_SEND), {28'h0, MASK_E});
    end
    tile_write(1, REG_SEND_HDR, HEADER_ROW0);
    tile_write(5, REG_SEND_HDR, HEADER_ROW1);

    queue_packet(STREAM_LOAD, PACKET_BEATS);
    wait_traffic_done();
    tile_expect_model(1, reg_buf_count(0));
    tile_expect_model(5, reg_buf_count(0));

    send_words.delete();
    for (int k = 0; k < 10; k++) send_words.push_back(model.words[1][ENGINE_L][0][k]);
    model.send_worm(1, STREAM_SEND, HEADER_ROW0, send_words);
    model.popped[1][0] += 10;
    tile_write(1, REG_SEND, send_value(10, 0, STREAM_SEND));

    send_words.delete();
    for (int k = 0; k < 12; k++) send_words.push_back(model.words[5][ENGINE_L][0][k]);
    model.send_worm(5, STREAM_SEND, HEADER_ROW1, send_words);
    model.popped[5][0] += 12;
    tile_write(5, REG_SEND, send_value(12, 0, STREAM_SEND));

    for (int poll = 0; poll < 10; poll++) begin
      tile_read(5, REG_SEND, data);
      if (!data[0]) break;
    end
    tile_expect(1, REG_SEND, 32'h0, 32'h1);
    tile_expect(5, REG_SEND, 32'h0, 32'h1);

    queue_packet(STREAM_CLEAN, 16);
    wait_traffic_done();
    if (model.pair_errors != 2) fail($sformatf("model: %0d pair errors", model.pair_errors));
    if (egress_count != 16 + 20 + 16)
      fail($sformatf("different lengths: %0d egress beats, expected %0d", egress_count, 16 + 20 + 16));
    cluster_expect(CREG_STATUS, 32'h1);
    tile_expect_model(1, reg_buf_count(0));
    tile_expect_model(5, reg_buf_count(0));
    tile_expect(1, reg_buf_rptr(0), 32'd10);
    tile_expect(5, reg_buf_rptr(0), 32'd12);
    for (int t = 0; t < TILES; t++) status_expect_model(t);
  endtask

  // ==========================================================================
  // rst_n alone in mid-packet with a ring access in flight
  // ==========================================================================
  task test_reset_clk();
    localparam int STREAM_MAIN = 3;
    localparam int LOST_STREAM = 9;
    int          target;
    int          accepted;
    longint      release_cycle;
    logic [1:0]  status;
    logic [31:0] data;

    reset_both();
    enable_east_everywhere();
    configure_pass_through(STREAM_MAIN);
    for (int p = 0; p < 4; p++) queue_packet(STREAM_MAIN, PACKET_BEATS);

    // The write to (1,3) leaves the master as the stream starts.
    target        = ring_tx_count + 7;
    inflight_done = 1'b0;
    fork
      begin
        ring_access(FRAME_WRITE, 7, reg_route(LOST_STREAM), {28'h0, MASK_E}, inflight_status,
                    inflight_data);
        inflight_done = 1'b1;
      end
    join_none
    source_enable = 1'b1;
    while (ring_tx_count < target) @(posedge vif.ring_clk);

    #1.7;
    vif.rst_n = 1'b0;
    accepted = ingress_count;
    note($sformatf("rst_n asserted after %0d beats, %0d into a packet; %0d egress beats seen",
                   accepted, accepted % PACKET_BEATS, egress_count));
    if (accepted % PACKET_BEATS == 0) fail("rst_n did not land in mid-packet");
    source_enable = 1'b0;
    source_queue.delete();

    // Ring access caught by the reset: status 1
    while (!inflight_done) @(posedge vif.ring_clk);
    if (inflight_status != RING_IN_RESET)
      fail($sformatf("ring write in flight at rst_n: status %0d, expected 1", inflight_status));

    // Access while the clk domain is held in reset
    ring_access(FRAME_WRITE, CLUSTER_HOP, CREG_BAR_MASK, 32'h33, status, data);
    if (status != RING_IN_RESET) fail($sformatf("cluster write in reset: status %0d", status));
    ring_access(FRAME_READ, 2, REG_OUT_EN, 32'h0, status, data);
    if (status != RING_IN_RESET) fail($sformatf("tile read in reset: status %0d", status));

    // First beat presented before the release and a ring read issued with it
    queue_packet(STREAM_MAIN, 8);
    source_enable = 1'b1;
    wait_cycles(3);
    release_armed = 1'b1;
    #0.4;
    vif.rst_n = 1'b1;
    model.reset_clk_domain();
    release_cycle = vif.cycle;
    inflight_done = 1'b0;
    fork
      begin
        tile_read(0, REG_STATUS, inflight_data);
        inflight_done = 1'b1;
      end
    join_none
    while (first_accept_cycle < 0) @(posedge vif.clk);
    release_armed = 1'b0;
    note($sformatf("s_axis_tready set at clk edge %0d after rst_n rose, first beat taken at edge %0d",
                   first_ready_cycle - release_cycle, first_accept_cycle - release_cycle + 1));
    if (first_accept_cycle != first_ready_cycle)
      fail("first beat after rst_n was not taken in the first ready cycle");

    // The first packet after the reset finds empty tables and is dropped as a whole worm.
    while (!inflight_done) @(posedge vif.clk);
    wait_source_empty();
    wait_cycles(50);
    status_expect_model(0);
    status_expect_model(4);
    if (!model.noroute_err[0] || !model.noroute_err[4]) fail("model: first packet not dropped");

    // Nothing replayed
    tile_expect(7, reg_route(LOST_STREAM), 32'h0);
    cluster_expect(CREG_BAR_MASK, 32'h0);

    // Clean traffic after reconfiguration
    enable_east_everywhere();
    configure_pass_through(STREAM_MAIN);
    for (int p = 0; p < 3; p++) queue_packet(STREAM_MAIN, PACKET_BEATS);
    accepted = egress_count;
    wait_traffic_done();
    if (egress_count - accepted != 3 * PACKET_BEATS)
      fail($sformatf("after rst_n: %0d egress beats, expected %0d", egress_count - accepted,
                     3 * PACKET_BEATS));
    cluster_expect(CREG_STATUS, 32'h0);

    reset_clk_short_pulse();
  endtask

  // A three-cycle rst_n pulse while stream 0 runs through with a stalling sink. The source,
  // reset by the same pin, offers a header-only beat as soon as it leaves reset. ROUTE is 0
  // after the reset, so tiles (0,0) and (1,0) must discard that head and flag noroute_err.
  task reset_clk_short_pulse();
    int     accepted;
    int     accept_edge;
    longint release_cycle;

    configure_pass_through(0);
    sink_stall_percent = 20;
    for (int p = 0; p < 8; p++) queue_packet(0, PACKET_BEATS);
    accepted = ingress_count;
    for (int wait_count = 0; ingress_count - accepted < 2 * PACKET_BEATS; wait_count++) begin
      if (wait_count == 2000) begin
        fail("stream 0 did not start before the short rst_n pulse");
        aborted = 1'b1;
        return;
      end
      @(posedge vif.clk);
    end

    // Both ports high when the pin falls
    for (int wait_count = 0; wait_count < 200; wait_count++) begin
      @(posedge vif.clk);
      #0.1;
      if (vif.s_axis_tready && vif.m_axis_tvalid) break;
    end
    #0.3;
    vif.rst_n = 1'b0;
    source_enable = 1'b0;
    source_queue.delete();
    wait_cycles(3);

    #0.4;
    queue_packet(0, 1);
    source_enable = 1'b1;
    vif.rst_n = 1'b1;
    model.reset_clk_domain();
    release_cycle      = vif.cycle;
    first_ready_cycle  = -1;
    first_accept_cycle = -1;
    release_armed      = 1'b1;
    for (int wait_count = 0; first_accept_cycle < 0; wait_count++) begin
      if (wait_count == 100) break;
      @(posedge vif.clk);
    end
    release_armed = 1'b0;
    port_entry_check(INGRESS_READY);
    port_entry_check(EGRESS_VALID);
    port_release_check(INGRESS_READY);

    accept_edge = int'(first_accept_cycle - release_cycle) + 1;
    if (first_accept_cycle < 0)
      fail("head offered after the short rst_n pulse was never taken");
    else if (accept_edge <= RESET_RELEASE_EDGES)
      fail($sformatf("head taken at clk edge %0d after rst_n rose, before the ingress left reset",
                     accept_edge));
    else
      note($sformatf("head taken at clk edge %0d after rst_n rose", accept_edge));

    // Dropped in the first column
    wait_cycles(50);
    if (!model.noroute_err[0] || !model.noroute_err[4]) fail("model: head after the short pulse not dropped");
    status_expect_model(0);
    status_expect_model(4);
    tile_expect(0, REG_STATUS, 32'h1 << STATUS_NOROUTE, 32'h1 << STATUS_NOROUTE);
    tile_expect(4, REG_STATUS, 32'h1 << STATUS_NOROUTE, 32'h1 << STATUS_NOROUTE);
  endtask

  // ==========================================================================
  // ring_rst_n alone with a frame in flight and traffic running
  // ==========================================================================
  // A write that a ring reset of some ring cycles catches a number of ring cycles after its
  // last byte. The clk side performs it or not, no response of it may appear, and the next
  // command waits at the port so that it goes in the first ready cycle.
  task ring_reset_in_flight(int tile, logic [15:0] addr, int delay, int length);
    frame_t      request;
    frame_t      response;
    int          target;
    longint      release_ring_cycle;
    logic [31:0] data;

    request = ring_frame(FRAME_WRITE, RING_OK, 4'(tile), addr, {28'h0, MASK_E | MASK_L});
    target  = ring_tx_count + 7;
    for (int i = 0; i < 7; i++) ring_tx_queue.push_back(frame_byte(request, i));
    while (ring_tx_count < target) @(posedge vif.ring_clk);
    wait_ring_cycles(delay);
    #2.1;
    vif.ring_rst_n = 1'b0;
    wait_ring_cycles(length);

    request = ring_frame(FRAME_READ, RING_OK, 4'(CLUSTER_HOP), CREG_BAR_MASK, 32'h0);
    for (int i = 0; i < 7; i++) ring_tx_queue.push_back(frame_byte(request, i));
    target = ring_tx_count + 1;
    #3.2;
    vif.ring_rst_n     = 1'b1;
    release_ring_cycle = vif.ring_cycle;
    if (ring_tx_count != target - 1) fail("ring command byte accepted during ring_rst_n");
    while (ring_tx_count < target) @(posedge vif.ring_clk);
    note($sformatf("first command byte taken at ring_clk edge %0d after ring_rst_n rose",
                   ring_tx_cycle - release_ring_cycle + 1));
    if (ring_responses.size() != 0) fail("response of the lost frame arrived");

    for (int wait_count = 0; ring_responses.size() == 0 && wait_count < 400; wait_count++)
      @(posedge vif.ring_clk);
    if (ring_responses.size() == 0) begin
      fail("no response after the ring reset");
      aborted = 1'b1;
      return;
    end
    response = ring_responses.pop_front();
    if (response != ring_expected_response(request, RING_OK, model.cluster_read(CREG_BAR_MASK)))
      fail($sformatf("BAR_MASK after ring reset: response %h", response));

    tile_read(tile, addr, data);
    if (data != 32'h0 && data != {28'h0, MASK_E | MASK_L})
      fail($sformatf("tile %0d register %h after a lost write = %h", tile, addr, data));
    if (data != 0) note($sformatf("write to tile %0d lost in the ring reset was performed", tile));
    else           note($sformatf("write to tile %0d lost in the ring reset was not performed", tile));
    wait_ring_cycles(40);
    if (ring_responses.size() != 0) fail("response without a request after the ring reset");
  endtask

  task test_reset_ring();
    localparam int STREAM_MAIN = 3;
    localparam int LOST_STREAM = 11;
    reset_both();
    source_gap_percent = 10;
    sink_stall_percent = 35;
    enable_east_everywhere();
    configure_pass_through(STREAM_MAIN);
    cluster_write(CREG_BAR_MASK, 32'hA5);

    for (int p = 0; p < 40; p++) queue_packet(STREAM_MAIN, PACKET_BEATS);
    source_enable = 1'b1;
    wait_cycles(200);

    // A write to (1,2) caught in the ring, then one to (1,0) caught in its handshake
    ring_reset_in_flight(6, reg_route(LOST_STREAM), 0, 8);
    ring_reset_in_flight(4, reg_route(LOST_STREAM), 9, 3);

    // clk domain untouched
    for (int t = 0; t < TILES; t++) tile_expect_model(t, reg_route(STREAM_MAIN));
    tile_expect_model(0, REG_OUT_EN);
    wait_traffic_done();
    if (egress_count != 40 * PACKET_BEATS) fail($sformatf("egress beats %0d", egress_count));
    cluster_expect(CREG_BAR_MASK, 32'hA5);
    cluster_expect(CREG_STATUS, 32'h0);
    for (int t = 0; t < TILES; t++) status_expect_model(t);

    // rst_n pulse inside a ring reset, one write to (1,1) after both resets. The request
    // toggle of its node returns to 0 only after rst_n has risen again, and the clk side
    // must follow it without performing the write a second time.
    reset_both();
    tile_write(5, reg_route(LOST_STREAM), {28'h0, MASK_E | MASK_L});
    @(posedge vif.ring_clk);
    #2.1;
    vif.ring_rst_n = 1'b0;
    wait_ring_cycles(6);
    #1.0;
    vif.rst_n = 1'b0;
    #8.2;
    vif.rst_n = 1'b1;
    model.reset_clk_domain();
    wait_ring_cycles(8);
    #1.1;
    vif.ring_rst_n = 1'b1;
    wait_ring_cycles(10);
    tile_expect(5, reg_route(LOST_STREAM), 32'h0);
    cluster_expect(CREG_BAR_MASK, 32'h0);

    tile_write(7, REG_OUT_EN, {28'h0, MASK_E | MASK_L});
    ring_reset_cut_response();
    ring_reset_idle_master();
  endtask

  // A three-cycle ring_rst_n pulse that falls after the second byte of a response. No byte
  // may follow once the pin has risen, and the next read must work.
  task ring_reset_cut_response();
    frame_t request;
    int     received;

    request  = ring_frame(FRAME_READ, RING_OK, 4'd7, REG_OUT_EN, 32'h0);
    received = ring_rx_count;
    for (int i = 0; i < 7; i++) ring_tx_queue.push_back(frame_byte(request, i));
    for (int wait_count = 0; ring_rx_count < received + 2; wait_count++) begin
      if (wait_count == 400) begin
        fail($sformatf("no ring response to request %h", request));
        aborted = 1'b1;
        return;
      end
      @(posedge vif.ring_clk);
    end

    #2.1;
    vif.ring_rst_n = 1'b0;
    wait_ring_cycles(3);
    #2.1;
    vif.ring_rst_n = 1'b1;
    received = ring_rx_count;
    wait_ring_cycles(40);
    port_entry_check(RESPONSE_VALID);
    port_release_check(COMMAND_READY);
    if (ring_rx_count != received)
      fail($sformatf("%0d bytes of the cut response after ring_rst_n rose", ring_rx_count - received));
    if (ring_responses.size() != 0) fail("cut response delivered as a frame");

    tile_expect(7, REG_OUT_EN, {28'h0, MASK_E | MASK_L});
  endtask

  // A three-cycle ring_rst_n pulse on an idle master. The host, reset by the same pin,
  // offers a read from its first cycle out of reset. The master must refuse the bytes until
  // it has been released, then take the whole frame and answer it once.
  task ring_reset_idle_master();
    frame_t request;
    frame_t response;
    int     target;
    int     accept_edge;
    int     received;
    longint release_ring_cycle;

    wait_ring_cycles(4);
    #2.1;
    vif.ring_rst_n = 1'b0;
    wait_ring_cycles(3);
    #2.1;
    request = ring_frame(FRAME_READ, RING_OK, 4'd7, REG_OUT_EN, 32'h0);
    target  = ring_tx_count + 1;
    for (int i = 0; i < 7; i++) ring_tx_queue.push_back(frame_byte(request, i));
    vif.ring_rst_n     = 1'b1;
    release_ring_cycle = vif.ring_cycle;
    for (int wait_count = 0; ring_tx_count < target; wait_count++) begin
      if (wait_count == 100) begin
        fail("ring_cmd_ready never rose after a short ring_rst_n pulse");
        aborted = 1'b1;
        return;
      end
      @(posedge vif.ring_clk);
    end
    port_entry_check(COMMAND_READY);
    port_release_check(COMMAND_READY);
    accept_edge = int'(ring_tx_cycle - release_ring_cycle) + 1;
    if (accept_edge <= RESET_RELEASE_EDGES)
      fail($sformatf("command byte taken at ring_clk edge %0d after ring_rst_n rose, before the master left reset",
                     accept_edge));
    else
      note($sformatf("first command byte taken at ring_clk edge %0d after ring_rst_n rose", accept_edge));

    for (int wait_count = 0; ring_responses.size() == 0; wait_count++) begin
      if (wait_count == 400) begin
        fail($sformatf("no ring response to request %h offered after a short ring_rst_n pulse", request));
        aborted = 1'b1;
        return;
      end
      @(posedge vif.ring_clk);
    end
    response = ring_responses.pop_front();
    if (response != ring_expected_response(request, RING_OK, {28'h0, MASK_E | MASK_L}))
      fail($sformatf("read after a short ring_rst_n pulse: response %h", response));

    // No stray bytes or frames
    received = ring_rx_count;
    wait_ring_cycles(40);
    if (ring_rx_count != received || ring_responses.size() != 0)
      fail($sformatf("%0d response bytes without a request after a short ring_rst_n pulse",
                     ring_rx_count - received));
  endtask

  // ==========================================================================
  // ring_rst_n alone while cores wait at the barrier
  // ==========================================================================
  // Arrival from the ring, checked against the barrier model
  task barrier_ring_arrive(int tile);
    logic [7:0] released;
    tile_write(tile, REG_BAR, 32'h1);
    released = model.barrier_arrive(tile);
    for (int t = 0; t < TILES; t++)
      if (released[t]) tile_expect(t, REG_BAR, 32'h0, 32'h1);
    cluster_expect(CREG_BAR_ARRIVED, model.cluster_read(CREG_BAR_ARRIVED));
  endtask

  task test_barrier();
    localparam logic [7:0] MASK = 8'h4A;     // tiles 1, 3, 6
    int          cores[2] = '{1, 6};
    logic [31:0] program_words[6];
    logic [31:0] data;

    reset_both();
    cluster_write(CREG_BAR_MASK, {24'h0, MASK});

    // Arrive, poll until released, stop
    program_words[0] = tile_model_pkg::rv_lui(1, 20'h20000);
    program_words[1] = tile_model_pkg::rv_addi(2, 0, 1);
    program_words[2] = tile_model_pkg::rv_sw(2, 1, 'h500);
    program_words[3] = tile_model_pkg::rv_lw(3, 1, 'h500);
    program_words[4] = tile_model_pkg::rv_bne(3, 0, -4);
    program_words[5] = tile_model_pkg::rv_ebreak();
    foreach (cores[i])
      foreach (program_words[k]) tile_write(cores[i], reg_imem(k), program_words[k]);
    foreach (cores[i]) begin
      tile_write(cores[i], REG_CTRL, 32'h1);
      void'(model.barrier_arrive(cores[i]));
    end

    for (int poll = 0; poll < 10; poll++) begin
      cluster_read(CREG_BAR_ARRIVED, data);
      if (data == model.cluster_read(CREG_BAR_ARRIVED)) break;
    end
    if (data != model.cluster_read(CREG_BAR_ARRIVED))
      fail($sformatf("BAR_ARRIVED %h, expected %h", data, model.cluster_read(CREG_BAR_ARRIVED)));
    tile_expect(1, REG_STATUS, 32'h0, 32'h3);
    tile_expect(1, REG_BAR, 32'h1, 32'h1);

    // Ring reset alone
    wait_ring_cycles(2);
    #2.6;
    vif.ring_rst_n = 1'b0;
    wait_ring_cycles(8);
    #1.1;
    vif.ring_rst_n = 1'b1;
    cluster_expect(CREG_BAR_MASK, model.cluster_read(CREG_BAR_MASK));
    cluster_expect(CREG_BAR_ARRIVED, model.cluster_read(CREG_BAR_ARRIVED));
    foreach (cores[i]) tile_expect(cores[i], REG_STATUS, 32'h0, 32'h3);

    // Last participant arrives from the ring, and the cores run to their ebreak.
    barrier_ring_arrive(3);
    foreach (cores[i]) begin
      for (int poll = 0; poll < 10; poll++) begin
        tile_read(cores[i], REG_STATUS, data);
        if (data[0]) break;
      end
      if (data[1:0] != 2'b01) fail($sformatf("tile %0d STATUS %h after release", cores[i], data));
    end
    cluster_expect(CREG_BAR_MASK, model.cluster_read(CREG_BAR_MASK));

    // Second round from the ring: the barrier has re-armed, and the release reaches every
    // tile, so tile 0 outside the mask leaves as well.
    barrier_ring_arrive(0);
    barrier_ring_arrive(1);
    barrier_ring_arrive(6);
    barrier_ring_arrive(3);
    tile_expect(0, REG_BAR, 32'h0, 32'h1);
  endtask

  // ==========================================================================
  // Crossing multicast worms between the rows
  // ==========================================================================
  task test_crossing();
    localparam int STREAM_CROSS = 15;
    localparam int STREAM_EVERY = 16;
    localparam int PACKETS      = 4;
    real pct;

    reset_both();
    tile_write(0, REG_OUT_EN, {28'h0, MASK_E});
    tile_write(4, REG_OUT_EN, {28'h0, MASK_E});
    tile_write(1, REG_OUT_EN, {28'h0, MASK_L | MASK_S});
    tile_write(5, REG_OUT_EN, {28'h0, MASK_L | MASK_N});
    tile_write(0, reg_route(STREAM_CROSS), {28'h0, MASK_E});
    tile_write(4, reg_route(STREAM_CROSS), {28'h0, MASK_E});
    tile_write(1, reg_route(STREAM_CROSS), {28'h0, MASK_L | MASK_S});
    tile_write(5, reg_route(STREAM_CROSS), {28'h0, MASK_L | MASK_N});
    tile_write(1, reg_stream_map(STREAM_CROSS), 32'h8);
    tile_write(5, reg_stream_map(STREAM_CROSS), 32'h8);
    tile_write(1, reg_buf_cfg(0), buf_cfg_value(0, 512));
    tile_write(5, reg_buf_cfg(0), buf_cfg_value(0, 512));

    for (int p = 0; p < PACKETS; p++) queue_packet(STREAM_CROSS, PACKET_BEATS);
    source_enable = 1'b1;
    for (int i = 0; i < 4000 && source_queue.size() > 0; i++) @(posedge vif.clk);
    if (source_queue.size() > 0) fail($sformatf("crossing worms stalled with %0d beats left", source_queue.size()));
    wait_cycles(200);
    pct = beats_pct("ingress", ingress_cycles, PACKETS * PACKET_BEATS);
    note($sformatf("crossing worms: ingress %0.2f%% of cycles", pct));

    tile_expect_model(1, reg_buf_count(0));
    tile_expect_model(5, reg_buf_count(0));
    status_expect_model(1);
    status_expect_model(5);
    if (!model.turn_err[1] || !model.turn_err[5]) fail("model: crossing worms set no turn error");
    shared_word_expect(1, 0, 0);
    shared_word_expect(1, 0, PACKETS * 64 - 1);
    shared_word_expect(5, 0, 5);
    shared_word_expect(5, 0, PACKETS * 64 - 3);
    if (egress_count != 0) fail("crossing worms reached the egress");

    // The same crossing at every column, with both rows also going on to the egress
    for (int t = 0; t < TILES; t++) begin
      logic [3:0] mask;
      mask = MASK_E | MASK_L | (tile_row(t) == 0 ? MASK_S : MASK_N);
      tile_write(t, REG_OUT_EN, {28'h0, mask});
      tile_write(t, reg_route(STREAM_EVERY), {28'h0, mask});
      tile_write(t, reg_stream_map(STREAM_EVERY), 32'h9);
      tile_write(t, reg_buf_cfg(1), buf_cfg_value(512, 512));
    end
    for (int p = 0; p < PACKETS; p++) queue_packet(STREAM_EVERY, PACKET_BEATS);
    wait_traffic_done();
    if (egress_count != PACKETS * PACKET_BEATS) fail($sformatf("egress beats %0d", egress_count));
    for (int t = 0; t < TILES; t++) begin
      tile_expect_model(t, reg_buf_count(1));
      status_expect_model(t);
    end
    shared_word_expect(0, 1, 3);
    shared_word_expect(7, 1, PACKETS * 64 - 1);
  endtask

  // ==========================================================================
  // Vertical hops through one tile each, with gaps, a full V buffer and a MAC
  // ==========================================================================
  task test_vertical();
    localparam int STREAM_DOWN = 2;    // (0,2) S to (1,2) V
    localparam int STREAM_UP   = 17;   // (1,2) N to (0,2) V, in a gapped worm
    localparam int STREAM_FILL = 18;   // (1,3) N to (0,3) V, into a small buffer
    localparam int STREAM_PAIR = 19;   // both rows into one bank W buffer of (0,3)
    localparam int FILL_SIZE   = 64;
    localparam int FILL_TILE   = 3;
    int  held_ingress;
    real pct;

    reset_both();
    source_gap_percent = 25;
    tile_write(0, REG_OUT_EN, {28'h0, MASK_E});
    tile_write(1, REG_OUT_EN, {28'h0, MASK_E});
    tile_write(2, REG_OUT_EN, {28'h0, MASK_E | MASK_S | MASK_L});
    tile_write(3, REG_OUT_EN, {28'h0, MASK_L});
    tile_write(4, REG_OUT_EN, {28'h0, MASK_E});
    tile_write(5, REG_OUT_EN, {28'h0, MASK_E});
    tile_write(6, REG_OUT_EN, {28'h0, MASK_E | MASK_N | MASK_L});
    tile_write(7, REG_OUT_EN, {28'h0, MASK_N});

    // Row 0 down through (0,2) into the V engine of (1,2), whose entry holds only L, so no
    // turn error. Row 1 is dropped at its first tile.
    tile_write(0, reg_route(STREAM_DOWN), {28'h0, MASK_E});
    tile_write(1, reg_route(STREAM_DOWN), {28'h0, MASK_E});
    tile_write(2, reg_route(STREAM_DOWN), {28'h0, MASK_S});
    tile_write(6, reg_route(STREAM_DOWN), {28'h0, MASK_L});
    tile_write(6, reg_stream_map(STREAM_DOWN), 32'h8);
    tile_write(6, reg_buf_cfg(0), buf_cfg_value(0, 256));

    // Row 1 up through (1,2) into the V engine of (0,2); row 0 is dropped.
    tile_write(4, reg_route(STREAM_UP), {28'h0, MASK_E});
    tile_write(5, reg_route(STREAM_UP), {28'h0, MASK_E});
    tile_write(6, reg_route(STREAM_UP), {28'h0, MASK_N});
    tile_write(2, reg_route(STREAM_UP), {28'h0, MASK_L});
    tile_write(2, reg_stream_map(STREAM_UP), 32'h9);
    tile_write(2, reg_buf_cfg(1), buf_cfg_value('h100, 256));

    for (int p = 0; p < 2; p++) queue_packet(STREAM_DOWN, PACKET_BEATS);
    for (int p = 0; p < 3; p++) queue_packet(STREAM_UP, PACKET_BEATS);
    source_enable = 1'b1;
    wait_traffic_done();
    status_expect_model(2);
    status_expect_model(6);
    tile_expect_model(6, reg_buf_count(0));
    tile_expect_model(2, reg_buf_count(1));
    buffer_word_expect(6, 0, ENGINE_V, 0);
    buffer_word_expect(6, 0, ENGINE_V, 63);
    buffer_word_expect(2, 1, ENGINE_V, 1);
    buffer_word_expect(2, 1, ENGINE_V, 40);
    buffer_word_expect(2, 1, ENGINE_V, 95);

    // A full V buffer in (0,3) stops its engine with a word waiting; after POP the words
    // that were held back come out in order.
    tile_write(4, reg_route(STREAM_FILL), {28'h0, MASK_E});
    tile_write(5, reg_route(STREAM_FILL), {28'h0, MASK_E});
    tile_write(6, reg_route(STREAM_FILL), {28'h0, MASK_E});
    tile_write(7, reg_route(STREAM_FILL), {28'h0, MASK_N});
    tile_write(FILL_TILE, reg_route(STREAM_FILL), {28'h0, MASK_L});
    tile_write(FILL_TILE, reg_stream_map(STREAM_FILL), 32'hA);
    tile_write(FILL_TILE, reg_buf_cfg(2), buf_cfg_value(0, FILL_SIZE));
    for (int p = 0; p < 3; p++) queue_packet(STREAM_FILL, PACKET_BEATS);
    wait_cycles(4 * 3 * PACKET_BEATS);
    held_ingress = ingress_count;
    wait_cycles(200);
    if (ingress_count != held_ingress) fail("mesh did not stall on a full V buffer");
    tile_expect(FILL_TILE, reg_buf_count(2), FILL_SIZE);
    tile_write(FILL_TILE, reg_buf_pop(2), FILL_SIZE);
    wait_traffic_done();
    tile_expect_model(FILL_TILE, reg_buf_count(2));
    buffer_word_expect(FILL_TILE, 2, ENGINE_V, FILL_SIZE);
    buffer_word_expect(FILL_TILE, 2, ENGINE_V, FILL_SIZE + 1);
    buffer_word_expect(FILL_TILE, 2, ENGINE_V, FILL_SIZE + 2);
    buffer_word_expect(FILL_TILE, 2, ENGINE_V, 3 * 32 - 1);

    // Both engines of (0,3) fill macro W0 at full rate while its MAC reads A0 and W1 only.
    // W0 is then neither reserved nor read, so the ingress must not slow down.
    for (int c = 0; c < COLUMNS - 1; c++) begin
      tile_write(tile_index(0, c), reg_route(STREAM_PAIR), {28'h0, MASK_E});
      tile_write(tile_index(1, c), reg_route(STREAM_PAIR), {28'h0, MASK_E});
    end
    tile_write(7, reg_route(STREAM_PAIR), {28'h0, MASK_N});
    tile_write(FILL_TILE, reg_route(STREAM_PAIR), {28'h0, MASK_L});
    tile_write(FILL_TILE, reg_stream_map(STREAM_PAIR), 32'hB);
    tile_write(FILL_TILE, reg_buf_cfg(3), buf_cfg_value(512, 256));
    tile_write(FILL_TILE, REG_MAC_A, 0);
    tile_write(FILL_TILE, REG_MAC_W, 256);
    tile_write(FILL_TILE, REG_MAC_LEN, 256);
    tile_write(FILL_TILE, REG_MAC_OUT, 32'h0);
    source_gap_percent = 0;
    ingress_cycles.delete();
    for (int p = 0; p < 4; p++) queue_packet(STREAM_PAIR, PACKET_BEATS);
    source_enable = 1'b0;
    tile_write(FILL_TILE, REG_MAC_CTRL, 32'h3);
    source_enable = 1'b1;
    wait_traffic_done();
    pct = beats_pct("ingress", ingress_cycles, 4 * PACKET_BEATS);
    note($sformatf("both engines into W0 beside a MAC burst on W1: ingress %0.2f%% of cycles", pct));
    if (pct < 100.0) fail($sformatf("both engines into W0 beside a MAC burst: ingress %0.2f%%", pct));
    mac_wait(FILL_TILE);
    tile_expect_model(FILL_TILE, reg_buf_count(3));
    shared_word_expect(FILL_TILE, 3, 0);
    shared_word_expect(FILL_TILE, 3, 255);
    for (int t = 0; t < TILES; t++) status_expect_model(t);
  endtask

  // ==========================================================================
  // Egress fed by two source pairs in different orders
  // ==========================================================================
  task test_egress_order();
    localparam int STREAM_MAIN = 3;
    localparam int STREAM_SEND = 8;
    localparam int SEND_WORDS  = 4;
    logic [63:0] unknown_words[$];
    logic [31:0] data;
    int          accepted;

    reset_both();
    sink_stall_percent = 20;
    enable_east_everywhere();
    configure_pass_through(STREAM_MAIN);
    for (int c = 2; c < COLUMNS; c++) begin
      tile_write(tile_index(0, c), reg_route(STREAM_SEND), {28'h0, MASK_E});
      tile_write(tile_index(1, c), reg_route(STREAM_SEND), {28'h0, MASK_E});
    end
    tile_write(2, reg_buf_cfg(0), buf_cfg_value(0, 16));
    tile_write(6, reg_buf_cfg(0), buf_cfg_value(0, 16));
    tile_write(2, reg_buf_push(0), SEND_WORDS);
    tile_write(6, reg_buf_push(0), SEND_WORDS);

    // The send pair's data is never paired, so its content does not matter.
    for (int k = 0; k < SEND_WORDS; k++) unknown_words.push_back(64'h0);

    // Row 0: send worm, then packet A. Row 1: packet A, then send worm.
    model.send_worm(2, STREAM_SEND, 32'h0, unknown_words);
    tile_write(2, REG_SEND, send_value(SEND_WORDS, 0, STREAM_SEND));
    tile_expect(2, REG_SEND, 32'h0, 32'h1);
    queue_packet(STREAM_MAIN, 16);
    source_enable = 1'b1;
    wait_source_empty();
    wait_cycles(300);
    model.send_worm(6, STREAM_SEND, 32'h0, unknown_words);
    tile_write(6, REG_SEND, send_value(SEND_WORDS, 0, STREAM_SEND));
    tile_expect(6, REG_SEND, 32'h0, 32'h1);
    wait_cycles(300);
    if (egress_count != 0) fail($sformatf("%0d beats left the egress from mismatched rows", egress_count));

    // Clean packet after both drains
    queue_packet(STREAM_MAIN, 16);
    wait_traffic_done();
    if (model.pair_errors != 2) fail($sformatf("model: %0d pair errors", model.pair_errors));
    if (egress_count != 16) fail($sformatf("egress beats %0d, expected 16", egress_count));
    cluster_expect(CREG_STATUS, 32'h1);
    cluster_write(CREG_STATUS, 32'h1);
    cluster_expect(CREG_STATUS, 32'h0);
    tile_expect(2, reg_buf_count(0), 32'h0);
    tile_expect(6, reg_buf_count(0), 32'h0);
  endtask

  // ==========================================================================
  // Full destination buffer stalls the mesh until POP
  // ==========================================================================
  task test_buffer_full();
    localparam int STREAM_FILL = 4;
    localparam int SIZE        = 64;
    localparam int PACKETS     = 4;
    int held_ingress;
    int held_egress;

    reset_both();
    for (int t = 0; t < TILES; t++)
      tile_write(t, REG_OUT_EN, {28'h0, (t == 2 || t == 6) ? (MASK_E | MASK_L) : MASK_E});
    configure_pass_through(STREAM_FILL);
    tile_write(2, reg_route(STREAM_FILL), {28'h0, MASK_E | MASK_L});
    tile_write(6, reg_route(STREAM_FILL), {28'h0, MASK_E | MASK_L});
    tile_write(2, reg_stream_map(STREAM_FILL), 32'hB);
    tile_write(6, reg_stream_map(STREAM_FILL), 32'hB);
    tile_write(2, reg_buf_cfg(3), buf_cfg_value(576, SIZE));
    tile_write(6, reg_buf_cfg(3), buf_cfg_value(576, SIZE));

    // Two packets fill both buffers; the third stalls.
    for (int p = 0; p < PACKETS; p++) queue_packet(STREAM_FILL, PACKET_BEATS);
    source_enable = 1'b1;
    wait_cycles(3 * PACKET_BEATS + 200);
    held_ingress = ingress_count;
    held_egress  = egress_count;
    wait_cycles(300);
    note($sformatf("stalled after %0d ingress and %0d egress beats", ingress_count, egress_count));
    if (ingress_count != held_ingress || egress_count != held_egress) fail("mesh did not stall on a full buffer");
    if (ingress_count >= 3 * PACKET_BEATS) fail("ingress took the third packet whole");
    tile_expect(2, reg_buf_count(3), SIZE);
    tile_expect(6, reg_buf_count(3), SIZE);

    // Consumer frees both buffers; the rest flows.
    tile_write(2, reg_buf_pop(3), SIZE);
    wait_cycles(100);
    if (ingress_count != held_ingress) fail("ingress moved with one row still stalled");
    tile_write(6, reg_buf_pop(3), SIZE);
    wait_traffic_done();
    if (egress_count != PACKETS * PACKET_BEATS) fail($sformatf("egress beats %0d", egress_count));
    tile_expect_model(2, reg_buf_count(3));
    tile_expect_model(6, reg_buf_count(3));
    buffer_word_expect(2, 3, ENGINE_L, SIZE);
    buffer_word_expect(2, 3, ENGINE_L, 2 * SIZE - 1);
    buffer_word_expect(6, 3, ENGINE_L, SIZE + 7);
    for (int t = 0; t < TILES; t++) status_expect_model(t);
  endtask

  // ==========================================================================
  // Cores: every RV32E instruction class, checked against an instruction-set model
  // ==========================================================================
  task core_program(output logic [31:0] words[$]);
    // x1 points at the core data region, bank W word 448
    words.push_back(tile_model_pkg::rv_lui(1, 20'h10002));
    words.push_back(tile_model_pkg::rv_addi(1, 1, -512));
    words.push_back(tile_model_pkg::rv_addi(2, 0, 'h5A5));
    words.push_back(tile_model_pkg::rv_lui(3, 20'h89ABC));
    words.push_back(tile_model_pkg::rv_addi(3, 3, 'h7EF));
    words.push_back(tile_model_pkg::rv_addi(4, 0, -3));

    // register operations
    words.push_back(tile_model_pkg::rv_add(5, 2, 3));
    words.push_back(tile_model_pkg::rv_sub(6, 2, 3));
    words.push_back(tile_model_pkg::rv_sll(7, 3, 4));
    words.push_back(tile_model_pkg::rv_slt(8, 4, 2));
    words.push_back(tile_model_pkg::rv_sltu(9, 4, 2));
    words.push_back(tile_model_pkg::rv_xor(10, 2, 3));
    words.push_back(tile_model_pkg::rv_srl(11, 3, 2));
    words.push_back(tile_model_pkg::rv_sra(12, 3, 2));
    words.push_back(tile_model_pkg::rv_or(13, 2, 4));
    words.push_back(tile_model_pkg::rv_and(14, 3, 4));
    for (int r = 5; r <= 14; r++) words.push_back(tile_model_pkg::rv_sw(r, 1, 4 * (r - 5)));

    // immediate operations
    words.push_back(tile_model_pkg::rv_slti(5, 4, -2));
    words.push_back(tile_model_pkg::rv_sltiu(6, 4, 5));
    words.push_back(tile_model_pkg::rv_xori(7, 3, -1));
    words.push_back(tile_model_pkg::rv_ori(8, 2, 'h100));
    words.push_back(tile_model_pkg::rv_andi(9, 3, 'h0F0));
    words.push_back(tile_model_pkg::rv_slli(10, 3, 7));
    words.push_back(tile_model_pkg::rv_srli(11, 3, 9));
    words.push_back(tile_model_pkg::rv_srai(12, 3, 9));
    words.push_back(tile_model_pkg::rv_auipc(13, 20'h00001));
    words.push_back(tile_model_pkg::rv_slt(14, 2, 4));
    for (int r = 5; r <= 14; r++) words.push_back(tile_model_pkg::rv_sw(r, 1, 40 + 4 * (r - 5)));

    // narrow stores into cleared words, then loads of every width
    words.push_back(tile_model_pkg::rv_sw(0, 1, 80));
    words.push_back(tile_model_pkg::rv_sw(0, 1, 84));
    words.push_back(tile_model_pkg::rv_sb(3, 1, 80));
    words.push_back(tile_model_pkg::rv_sb(4, 1, 83));
    words.push_back(tile_model_pkg::rv_sh(3, 1, 86));
    words.push_back(tile_model_pkg::rv_sh(4, 1, 84));
    words.push_back(tile_model_pkg::rv_lb(5, 1, 80));
    words.push_back(tile_model_pkg::rv_lbu(6, 1, 83));
    words.push_back(tile_model_pkg::rv_lh(7, 1, 86));
    words.push_back(tile_model_pkg::rv_lhu(8, 1, 84));
    words.push_back(tile_model_pkg::rv_lw(9, 1, 80));
    words.push_back(tile_model_pkg::rv_lb(10, 1, 83));
    for (int r = 5; r <= 10; r++) words.push_back(tile_model_pkg::rv_sw(r, 1, 88 + 4 * (r - 5)));

    // branches: taken ones skip an add, so x10 collects the not-taken ones
    words.push_back(tile_model_pkg::rv_addi(10, 0, 0));
    words.push_back(tile_model_pkg::rv_beq(2, 2, 8));
    words.push_back(tile_model_pkg::rv_addi(10, 10, 1));
    words.push_back(tile_model_pkg::rv_bne(2, 3, 8));
    words.push_back(tile_model_pkg::rv_addi(10, 10, 2));
    words.push_back(tile_model_pkg::rv_blt(4, 2, 8));
    words.push_back(tile_model_pkg::rv_addi(10, 10, 4));
    words.push_back(tile_model_pkg::rv_bge(2, 4, 8));
    words.push_back(tile_model_pkg::rv_addi(10, 10, 8));
    words.push_back(tile_model_pkg::rv_bltu(2, 4, 8));
    words.push_back(tile_model_pkg::rv_addi(10, 10, 16));
    words.push_back(tile_model_pkg::rv_bgeu(4, 2, 8));
    words.push_back(tile_model_pkg::rv_addi(10, 10, 32));
    words.push_back(tile_model_pkg::rv_beq(2, 3, 8));
    words.push_back(tile_model_pkg::rv_addi(10, 10, 64));
    words.push_back(tile_model_pkg::rv_bne(2, 2, 8));
    words.push_back(tile_model_pkg::rv_addi(10, 10, 128));
    words.push_back(tile_model_pkg::rv_blt(2, 4, 8));
    words.push_back(tile_model_pkg::rv_addi(10, 10, 256));
    words.push_back(tile_model_pkg::rv_bge(4, 2, 8));
    words.push_back(tile_model_pkg::rv_addi(10, 10, 512));
    words.push_back(tile_model_pkg::rv_bltu(4, 2, 8));
    words.push_back(tile_model_pkg::rv_addi(10, 10, 1024));
    words.push_back(tile_model_pkg::rv_bgeu(2, 4, 8));
    words.push_back(tile_model_pkg::rv_addi(10, 10, -2048));

    // jumps and links
    words.push_back(tile_model_pkg::rv_jal(11, 8));
    words.push_back(tile_model_pkg::rv_addi(10, 10, 3));
    words.push_back(tile_model_pkg::rv_auipc(12, 20'h0));
    words.push_back(tile_model_pkg::rv_jalr(13, 12, 12));
    words.push_back(tile_model_pkg::rv_addi(10, 10, 5));
    words.push_back(tile_model_pkg::rv_sw(10, 1, 112));
    words.push_back(tile_model_pkg::rv_sw(11, 1, 116));
    words.push_back(tile_model_pkg::rv_sw(13, 1, 120));

    // tile register through the core port
    words.push_back(tile_model_pkg::rv_lui(14, 20'h20000));
    words.push_back(tile_model_pkg::rv_sw(3, 14, 'h304));
    words.push_back(tile_model_pkg::rv_lw(15, 14, 'h304));
    words.push_back(tile_model_pkg::rv_andi(15, 15, -32));
    words.push_back(tile_model_pkg::rv_sw(15, 1, 124));

    // back-to-back dependencies and a load-use pair
    words.push_back(tile_model_pkg::rv_add(5, 2, 2));
    words.push_back(tile_model_pkg::rv_add(5, 5, 5));
    words.push_back(tile_model_pkg::rv_add(5, 5, 5));
    words.push_back(tile_model_pkg::rv_sw(5, 1, 128));
    words.push_back(tile_model_pkg::rv_lw(6, 1, 128));
    words.push_back(tile_model_pkg::rv_addi(6, 6, 1));
    words.push_back(tile_model_pkg::rv_sw(6, 1, 132));
    words.push_back(tile_model_pkg::rv_fence());
    words.push_back(tile_model_pkg::rv_ebreak());
  endtask

  // Shorter program for the other tiles: every operation once, folded into x5
  task core_short_program(output logic [31:0] words[$]);
    words.push_back(tile_model_pkg::rv_lui(1, 20'h10002));
    words.push_back(tile_model_pkg::rv_addi(1, 1, -512));
    words.push_back(tile_model_pkg::rv_lui(14, 20'h20000));
    words.push_back(tile_model_pkg::rv_addi(2, 0, 'h5A5));
    words.push_back(tile_model_pkg::rv_lui(3, 20'h89ABC));
    words.push_back(tile_model_pkg::rv_addi(3, 3, 'h7EF));
    words.push_back(tile_model_pkg::rv_addi(4, 0, -3));

    words.push_back(tile_model_pkg::rv_add(5, 2, 3));
    words.push_back(tile_model_pkg::rv_sub(5, 5, 4));
    words.push_back(tile_model_pkg::rv_sll(6, 5, 2));
    words.push_back(tile_model_pkg::rv_xor(5, 5, 6));
    words.push_back(tile_model_pkg::rv_srl(6, 5, 4));
    words.push_back(tile_model_pkg::rv_or(5, 5, 6));
    words.push_back(tile_model_pkg::rv_sra(6, 3, 2));
    words.push_back(tile_model_pkg::rv_and(6, 6, 5));
    words.push_back(tile_model_pkg::rv_slt(7, 4, 6));
    words.push_back(tile_model_pkg::rv_sltu(8, 4, 6));
    words.push_back(tile_model_pkg::rv_add(5, 5, 6));
    words.push_back(tile_model_pkg::rv_slli(6, 7, 9));
    words.push_back(tile_model_pkg::rv_srli(7, 5, 3));
    words.push_back(tile_model_pkg::rv_srai(8, 8, 1));
    words.push_back(tile_model_pkg::rv_xori(9, 5, -1));
    words.push_back(tile_model_pkg::rv_ori(10, 6, 'h0F0));
    words.push_back(tile_model_pkg::rv_andi(11, 7, 'h7F3));
    words.push_back(tile_model_pkg::rv_slti(12, 9, 7));
    words.push_back(tile_model_pkg::rv_sltiu(13, 9, -1));
    for (int r = 6; r <= 13; r++) words.push_back(tile_model_pkg::rv_add(5, 5, r));
    words.push_back(tile_model_pkg::rv_sw(5, 1, 0));

    // narrow stores into a full word, loads of it back
    words.push_back(tile_model_pkg::rv_sw(3, 1, 8));
    words.push_back(tile_model_pkg::rv_sb(4, 1, 9));
    words.push_back(tile_model_pkg::rv_sh(2, 1, 14));
    words.push_back(tile_model_pkg::rv_lb(6, 1, 9));
    words.push_back(tile_model_pkg::rv_lhu(7, 1, 14));
    words.push_back(tile_model_pkg::rv_lw(8, 1, 8));
    words.push_back(tile_model_pkg::rv_add(5, 6, 7));
    words.push_back(tile_model_pkg::rv_add(5, 5, 8));
    words.push_back(tile_model_pkg::rv_sw(5, 1, 4));

    // branches, taken and not, then jumps
    words.push_back(tile_model_pkg::rv_addi(10, 0, 0));
    words.push_back(tile_model_pkg::rv_blt(4, 2, 8));
    words.push_back(tile_model_pkg::rv_addi(10, 10, 1));
    words.push_back(tile_model_pkg::rv_bgeu(2, 4, 8));
    words.push_back(tile_model_pkg::rv_addi(10, 10, 2));
    words.push_back(tile_model_pkg::rv_beq(2, 3, 8));
    words.push_back(tile_model_pkg::rv_addi(10, 10, 4));
    words.push_back(tile_model_pkg::rv_bne(4, 4, 8));
    words.push_back(tile_model_pkg::rv_addi(10, 10, 8));
    words.push_back(tile_model_pkg::rv_bge(4, 2, 8));
    words.push_back(tile_model_pkg::rv_addi(10, 10, 16));
    words.push_back(tile_model_pkg::rv_bltu(4, 2, 8));
    words.push_back(tile_model_pkg::rv_addi(10, 10, 32));
    words.push_back(tile_model_pkg::rv_jal(11, 8));
    words.push_back(tile_model_pkg::rv_addi(10, 10, 64));
    words.push_back(tile_model_pkg::rv_auipc(12, 20'h0));
    words.push_back(tile_model_pkg::rv_jalr(13, 12, 12));
    words.push_back(tile_model_pkg::rv_addi(10, 10, 128));
    words.push_back(tile_model_pkg::rv_add(10, 10, 11));
    words.push_back(tile_model_pkg::rv_add(10, 10, 13));
    words.push_back(tile_model_pkg::rv_sw(10, 1, 16));

    // tile register through the core port
    words.push_back(tile_model_pkg::rv_sw(5, 14, 'h304));
    words.push_back(tile_model_pkg::rv_lw(15, 14, 'h304));
    words.push_back(tile_model_pkg::rv_sw(15, 1, 20));
    words.push_back(tile_model_pkg::rv_sw(10, 14, 'h408));
    words.push_back(tile_model_pkg::rv_lw(15, 14, 'h408));
    words.push_back(tile_model_pkg::rv_sw(15, 1, 24));
    words.push_back(tile_model_pkg::rv_ebreak());
  endtask

  // Bytes of the data region that the model's program wrote must match the tile's.
  task core_data_expect(int tile, rv32e_model iss, int data_words, output int compared);
    logic [63:0] word;
    int          index;
    compared = 0;
    for (int w = 0; w < data_words; w++) begin
      index = 512 + 448 + w;
      bank_read(tile, index, word);
      for (int b = 0; b < 8; b++) compared += int'(iss.known[index][b]);
      for (int b = 0; b < 8; b++)
        if (iss.known[index][b] && word[8*b +: 8] != iss.bank[index][8*b +: 8]) begin
          fail($sformatf("tile %0d core data word %0d = %h, expected %h (known bytes %b)", tile,
                         448 + w, word, iss.bank[index], iss.known[index]));
          break;
        end
    end
  endtask

  task test_core();
    localparam int CORE_TILE  = 2;
    localparam int FAULT_TILE = 5;
    rv32e_model  iss;
    rv32e_model  short_iss;
    logic [31:0] program_words[$];
    logic [31:0] short_words[$];
    logic [31:0] data;
    int          outcome;
    int          compared;

    core_program(program_words);
    iss = new();
    foreach (program_words[k]) iss.imem[k] = program_words[k];
    outcome = iss.run(1000);
    if (outcome != 1) fail($sformatf("instruction-set model ended with %0d", outcome));
    core_short_program(short_words);
    short_iss = new();
    foreach (short_words[k]) short_iss.imem[k] = short_words[k];
    outcome = short_iss.run(1000);
    if (outcome != 1) fail($sformatf("instruction-set model ended with %0d on the short program", outcome));

    // Long program in one tile, the short one in all others
    reset_both();
    for (int t = 0; t < TILES; t++) begin
      if (t == CORE_TILE) foreach (program_words[k]) tile_write(t, reg_imem(k), program_words[k]);
      else                foreach (short_words[k]) tile_write(t, reg_imem(k), short_words[k]);
    end
    for (int t = 0; t < TILES; t++) tile_write(t, REG_CTRL, 32'h1);
    for (int t = 0; t < TILES; t++) begin
      for (int poll = 0; poll < 10; poll++) begin
        tile_read(t, REG_STATUS, data);
        if (data[1:0] != 2'b00) break;
      end
      if (data[1:0] != 2'b01) fail($sformatf("tile %0d core STATUS %h, expected halted", t, data));
      if (t == CORE_TILE) core_data_expect(t, iss, 17, compared);
      else                core_data_expect(t, short_iss, 4, compared);
      if (t == CORE_TILE) note($sformatf("core wrote %0d data bytes as the model did", compared));
    end

    // Misaligned load, illegal word, then ecall after a restart
    tile_write(FAULT_TILE, reg_imem(0), tile_model_pkg::rv_lui(2, 20'h10001));
    tile_write(FAULT_TILE, reg_imem(1), tile_model_pkg::rv_lw(3, 2, 2));
    tile_write(FAULT_TILE, reg_imem(2), tile_model_pkg::rv_ebreak());
    tile_write(FAULT_TILE, REG_CTRL, 32'h1);
    tile_expect(FAULT_TILE, REG_STATUS, 32'h2, 32'h3);
    tile_write(FAULT_TILE, REG_CTRL, 32'h0);
    tile_expect(FAULT_TILE, REG_STATUS, 32'h0, 32'h3);
    tile_write(FAULT_TILE, reg_imem(0), 32'hFFFF_FFFF);
    tile_write(FAULT_TILE, REG_CTRL, 32'h1);
    tile_expect(FAULT_TILE, REG_STATUS, 32'h2, 32'h3);
    tile_write(FAULT_TILE, REG_CTRL, 32'h0);
    tile_write(FAULT_TILE, reg_imem(0), tile_model_pkg::rv_ecall());
    tile_write(FAULT_TILE, REG_CTRL, 32'h1);
    tile_expect(FAULT_TILE, REG_STATUS, 32'h1, 32'h3);
    tile_expect(FAULT_TILE, REG_CTRL, 32'h1);
    tile_expect(FAULT_TILE, reg_imem(1), tile_model_pkg::rv_lw(3, 2, 2));

    // Run cleared while a store of (1,0) waits for the burst that its program started over
    // every macro. The store completes once, and the restart performs only the new program.
    tile_write(4, REG_CTRL, 32'h0);
    tile_write(4, reg_imem(0), tile_model_pkg::rv_lui(1, 20'h10002));
    tile_write(4, reg_imem(1), tile_model_pkg::rv_addi(1, 1, -512));
    tile_write(4, reg_imem(2), tile_model_pkg::rv_addi(2, 0, 'h123));
    tile_write(4, reg_imem(3), tile_model_pkg::rv_lui(14, 20'h20000));
    tile_write(4, reg_imem(4), tile_model_pkg::rv_addi(5, 0, 3));
    tile_write(4, reg_imem(5), tile_model_pkg::rv_sw(5, 14, 'h414));
    for (int k = 6; k < 9; k++) tile_write(4, reg_imem(k), tile_model_pkg::rv_sw(2, 1, 40));
    tile_write(4, reg_imem(9), tile_model_pkg::rv_ebreak());
    tile_write(4, REG_MAC_A, 0);
    tile_write(4, REG_MAC_W, 0);
    tile_write(4, REG_MAC_LEN, 512);
    tile_write(4, REG_MAC_OUT, 32'h0);
    tile_write(4, REG_CTRL, 32'h1);
    tile_write(4, REG_CTRL, 32'h0);
    mac_wait(4);
    tile_expect(4, REG_BANK_W + 16'(8 * 453), 32'h123);
    tile_write(4, REG_BANK_W + 16'(8 * 453), 32'h5A5A_0001);
    tile_write(4, reg_imem(0), tile_model_pkg::rv_ebreak());
    tile_write(4, REG_CTRL, 32'h1);
    tile_expect(4, REG_STATUS, 32'h1, 32'h3);
    tile_expect(4, REG_BANK_W + 16'(8 * 453), 32'h5A5A_0001);

    // Unlisted tile register from the core
    tile_write(FAULT_TILE, REG_CTRL, 32'h0);
    tile_write(FAULT_TILE, reg_imem(0), tile_model_pkg::rv_lui(2, 20'h20000));
    tile_write(FAULT_TILE, reg_imem(1), tile_model_pkg::rv_lw(3, 2, 'h10));
    tile_write(FAULT_TILE, REG_CTRL, 32'h1);
    tile_expect(FAULT_TILE, REG_STATUS, 32'h2, 32'h3);
  endtask

  // ==========================================================================
  // Tile units reached from the ring: router errors, buffer pointers, MAC options
  // ==========================================================================
  task bank_write(int tile, int address, logic [63:0] word);
    logic [15:0] base;
    base = (address & 'h200) != 0 ? REG_BANK_W : REG_BANK_A;
    tile_write(tile, base + 16'(8 * (address & 'h1FF)), word[31:0]);
    tile_write(tile, base + 16'(8 * (address & 'h1FF) + 4), word[63:32]);
  endtask

  task mac_wait(int tile);
    logic [31:0] data;
    for (int poll = 0; poll < 20; poll++) begin
      tile_read(tile, REG_MAC_CTRL, data);
      if (!data[0]) return;
    end
    fail($sformatf("tile %0d MAC still busy", tile));
  endtask

  task test_units();
    localparam int STREAM_DISABLED = 20;
    localparam int STREAM_NOMAP    = 21;
    localparam int STREAM_LOAD     = 23;
    localparam int STREAM_SEND     = 24;
    localparam int STREAM_DOWN     = 25;
    localparam int STREAM_UP       = 26;
    localparam int MAC_TILE        = 1;
    localparam int LENGTH          = 3;
    logic [63:0]  a_words[$];
    logic [63:0]  w_words[$];
    logic [255:0] acc;
    logic [255:0] acc_twice;
    logic [31:0]  result_low;
    logic [31:0]  result_high;
    logic [31:0]  cycles;
    logic [31:0]  data;
    logic [63:0]  word;
    int           lanes;

    reset_both();

    // Router and receive errors at the first column: E disabled, then no stream map
    tile_write(0, reg_route(STREAM_DISABLED), {28'h0, MASK_E});
    tile_write(4, reg_route(STREAM_DISABLED), {28'h0, MASK_E});
    tile_write(0, reg_route(STREAM_NOMAP), {28'h0, MASK_L});
    tile_write(4, reg_route(STREAM_NOMAP), {28'h0, MASK_L});
    tile_write(0, REG_OUT_EN, {28'h0, MASK_L});
    tile_write(4, REG_OUT_EN, {28'h0, MASK_L});
    queue_packet(STREAM_DISABLED, 8);
    queue_packet(STREAM_NOMAP, 8);
    queue_packet(STREAM_NOMAP, 1);
    source_enable = 1'b1;
    wait_traffic_done();
    status_expect_model(0);
    status_expect_model(4);
    tile_write(0, REG_STATUS, 32'h8);
    status_expect_model(0);
    status_clear(0);
    tile_expect(0, REG_STATUS, 32'h0, 32'h3C);
    tile_expect_model(0, REG_OUT_EN);
    tile_expect_model(4, reg_route(STREAM_NOMAP));
    tile_expect_model(4, reg_stream_map(STREAM_NOMAP));

    // An invalid frame comes back unchanged, and BAR_ARRIVED ignores writes.
    begin
      frame_t request;
      frame_t response;
      request = ring_frame(FRAME_INVALID, 2'd3, 4'd2, 16'h0123, 32'hCAFE_F00D);
      for (int i = 0; i < 7; i++) ring_tx_queue.push_back(frame_byte(request, i));
      for (int wait_count = 0; ring_responses.size() == 0 && wait_count < 400; wait_count++)
        @(posedge vif.ring_clk);
      if (ring_responses.size() == 0) fail("invalid frame did not come back");
      else begin
        response = ring_responses.pop_front();
        if (response != request) fail($sformatf("invalid frame %h came back as %h", request, response));
      end
    end
    begin
      logic [1:0] status;
      ring_access(FRAME_WRITE, CLUSTER_HOP, CREG_BAR_ARRIVED, 32'hFF, status, data);
      cluster_expect(CREG_BAR_ARRIVED, 32'h0);
    end

    // Send engines of every column in pairs, from buffers loaded by one packet
    for (int t = 0; t < TILES; t++) begin
      tile_write(t, REG_OUT_EN, {28'h0, MASK_E | MASK_L});
      tile_write(t, reg_route(STREAM_LOAD), {28'h0, MASK_E | MASK_L});
      tile_write(t, reg_route(STREAM_SEND), {28'h0, MASK_E});
      tile_write(t, reg_stream_map(STREAM_LOAD), 32'hC);
      tile_write(t, reg_buf_cfg(4), buf_cfg_value(256, 64));
      tile_write(t, REG_SEND_HDR, 32'h1357_9BDF ^ (32'(t) << 27));
    end
    queue_packet(STREAM_LOAD, PACKET_BEATS);
    wait_traffic_done();
    for (int c = 0; c < COLUMNS; c++) begin
      for (int r = 0; r < ROWS; r++) begin
        logic [63:0] send_words[$];
        int          t;
        t = tile_index(r, c);
        send_words.delete();
        for (int k = 0; k < 3 + c; k++) send_words.push_back(model.words[t][ENGINE_L][4][k]);
        model.send_worm(t, STREAM_SEND, 32'h1357_9BDF ^ (32'(t) << 27), send_words);
        model.popped[t][4] += 3 + c;
        tile_write(t, REG_SEND, send_value(3 + c, 4, STREAM_SEND));
      end
      wait_traffic_done();
    end
    for (int t = 0; t < TILES; t++) tile_expect_model(t, reg_buf_count(4));
    tile_expect(7, REG_SEND_HDR, (32'h1357_9BDF ^ (32'd7 << 27)) & 32'hFFFF_FFE0);
    cluster_expect(CREG_STATUS, 32'h0);

    // Vertical arrivals whose entry holds only E: turn error, no route, worm dropped
    for (int t = 0; t < TILES; t++) begin
      tile_write(t, REG_OUT_EN, {28'h0, MASK_E | MASK_L | (tile_row(t) == 0 ? MASK_S : MASK_N)});
      tile_write(t, reg_route(STREAM_DOWN), {28'h0, MASK_E | (tile_row(t) == 0 ? MASK_S : 4'h0)});
      tile_write(t, reg_route(STREAM_UP), {28'h0, MASK_E | (tile_row(t) == 1 ? MASK_N : 4'h0)});
    end
    queue_packet(STREAM_DOWN, 16);
    wait_traffic_done();
    for (int t = 0; t < TILES; t++) status_expect_model(t);
    for (int t = 0; t < TILES; t++) status_clear(t);
    queue_packet(STREAM_UP, 16);
    wait_traffic_done();
    for (int t = 0; t < TILES; t++) status_expect_model(t);

    // Buffer pointers wrap at the size
    tile_write(MAC_TILE, reg_buf_cfg(2), buf_cfg_value('h100, 8));
    tile_expect_model(MAC_TILE, reg_buf_cfg(2));
    tile_write(MAC_TILE, reg_buf_push(2), 5);
    tile_write(MAC_TILE, reg_buf_pop(2), 2);
    tile_write(MAC_TILE, reg_buf_push(2), 4);
    tile_expect(MAC_TILE, reg_buf_count(2), 7);
    tile_expect(MAC_TILE, reg_buf_rptr(2), 2);
    tile_expect(MAC_TILE, REG_BUF_WPTR + 16'h8, 1);
    tile_write(MAC_TILE, reg_buf_cfg(2), buf_cfg_value('h100, 8));
    tile_expect(MAC_TILE, reg_buf_count(2), 0);

    // MAC burst over wrapping bank A addresses, result also written to bank W word 100
    for (int k = 0; k < LENGTH; k++) begin
      a_words.push_back(next_pattern());
      w_words.push_back(next_pattern());
      bank_write(MAC_TILE, (510 + k) % 512, a_words[k]);
      bank_write(MAC_TILE, 512 + 5 + k, w_words[k]);
    end
    tile_write(MAC_TILE, REG_MAC_A, 510);
    tile_write(MAC_TILE, REG_MAC_W, 5);
    tile_write(MAC_TILE, REG_MAC_LEN, LENGTH);
    tile_write(MAC_TILE, REG_MAC_SHIFT, 3);
    tile_write(MAC_TILE, REG_MAC_OUT, 32'h1_0000 | 32'(512 + 100));
    tile_write(MAC_TILE, REG_MAC_CTRL, 32'h3);
    tile_expect(MAC_TILE, REG_MAC_CTRL, 32'h0, 32'h1);
    tile_read(MAC_TILE, REG_MAC_CYCLES, cycles);
    tile_read(MAC_TILE, REG_MAC_RES_LO, result_low);
    tile_read(MAC_TILE, REG_MAC_RES_HI, result_high);

    lanes = 0;
    for (int l = 8; l >= 4 && lanes == 0; l--) begin
      acc = mac_accumulate(a_words, w_words, LENGTH, l);
      if ({result_high, result_low} == mac_result(acc, 3, l) && cycles == (8 * LENGTH + l - 1) / l) lanes = l;
    end
    if (lanes == 0) begin
      lanes = 8;
      acc   = mac_accumulate(a_words, w_words, LENGTH, lanes);
      fail($sformatf("MAC result %h with %0d cycles, expected %h with %0d cycles for 8 lanes",
                     {result_high, result_low}, cycles, mac_result(acc, 3, 8), LENGTH));
    end
    note($sformatf("MAC burst of %0d words took %0d cycles on %0d lanes", LENGTH, cycles, lanes));
    for (int i = 0; i < 8; i++)
      tile_expect(MAC_TILE, REG_MAC_ACC + 16'(4 * i), i < lanes ? acc[32*i +: 32] : 32'h0);
    bank_read(MAC_TILE, 512 + 100, word);
    if (word != mac_result(acc, 3, lanes)) fail($sformatf("MAC_OUT word %h, expected %h", word, mac_result(acc, 3, lanes)));

    // Second burst without clear adds to the accumulators and saturates at shift 0
    for (int i = 0; i < 8; i++) acc_twice[32*i +: 32] = 2 * acc[32*i +: 32];
    tile_write(MAC_TILE, REG_MAC_SHIFT, 0);
    tile_write(MAC_TILE, REG_MAC_OUT, 32'(100));
    tile_write(MAC_TILE, REG_MAC_CTRL, 32'h1);
    tile_expect(MAC_TILE, REG_MAC_RES_LO, mac_result(acc_twice, 0, lanes) & 64'hFFFF_FFFF);
    tile_expect(MAC_TILE, REG_MAC_RES_HI, mac_result(acc_twice, 0, lanes) >> 32);
    tile_expect(MAC_TILE, REG_MAC_ACC + 16'h4, acc_twice[63:32]);
    tile_expect(MAC_TILE, REG_MAC_OUT, 32'(100));
    tile_expect(MAC_TILE, REG_MAC_A, 510);

    // A start while busy is ignored. The second start below comes one ring access after the
    // first, inside the 512-cycle burst, and would double the accumulators if it restarted it.
    tile_write(MAC_TILE, REG_MAC_LEN, 512);
    tile_write(MAC_TILE, REG_MAC_CTRL, 32'h3);
    for (int poll = 0; poll < 10; poll++) begin
      tile_read(MAC_TILE, REG_MAC_CTRL, data);
      if (!data[0]) break;
    end
    tile_read(MAC_TILE, REG_MAC_ACC, result_low);
    tile_write(MAC_TILE, REG_MAC_CTRL, 32'h3);
    tile_write(MAC_TILE, REG_MAC_CTRL, 32'h1);
    for (int poll = 0; poll < 10; poll++) begin
      tile_read(MAC_TILE, REG_MAC_CTRL, data);
      if (!data[0]) break;
    end
    tile_expect(MAC_TILE, REG_MAC_ACC, result_low);
    tile_expect(MAC_TILE, REG_MAC_CYCLES, (8 * 512 + lanes - 1) / lanes);

    // Results next to the saturation bounds: bytes 4-7 are zero, so every lane count gives
    // the same accumulators for lanes 0-3.
    bank_write(MAC_TILE, 20, 64'h0000_0000_D57F_8281);
    bank_write(MAC_TILE, 512 + 30, 64'h0000_0000_0301_0101);
    tile_write(MAC_TILE, REG_MAC_A, 20);
    tile_write(MAC_TILE, REG_MAC_W, 30);
    tile_write(MAC_TILE, REG_MAC_LEN, 1);
    tile_write(MAC_TILE, REG_MAC_CTRL, 32'h3);
    tile_expect(MAC_TILE, REG_MAC_RES_LO, 32'h807F_8281);

    // Bank writes from the ring wait for the burst that reserves their macros. They come one
    // ring access apart after the start and change words that the burst reads later.
    for (int t = 0; t < TILES; t++) begin
      logic [31:0] first_acc;
      tile_write(t, REG_BANK_A + 16'(8 * 250), 32'h0000_0005);
      tile_write(t, REG_BANK_W + 16'(8 * 250), 32'h0000_0003);
      tile_write(t, REG_BANK_A + 16'(8 * 500), 32'h0000_0007);
      tile_write(t, REG_BANK_W + 16'(8 * 500), 32'h0000_0002);
      tile_write(t, REG_MAC_A, 0);
      tile_write(t, REG_MAC_W, 0);
      tile_write(t, REG_MAC_LEN, 501);
      tile_write(t, REG_MAC_CTRL, 32'h3);
      mac_wait(t);
      tile_read(t, REG_MAC_ACC, first_acc);
      tile_write(t, REG_MAC_CTRL, 32'h3);
      tile_write(t, REG_BANK_W + 16'(8 * 250), 32'h0000_0041);
      tile_write(t, REG_BANK_A + 16'(8 * 500), 32'h0000_0043);
      tile_write(t, REG_BANK_W + 16'(8 * 500), 32'h0000_0047);
      mac_wait(t);
      tile_expect(t, REG_MAC_ACC, first_acc);
      tile_expect(t, REG_BANK_W + 16'(8 * 250), 32'h0000_0041);
    end

    // A W range that wraps from W1 into W0 reserves W0 from the start, also with a result
    // word elsewhere. A write to W0 word 100 during the W1 part waits, so the burst still
    // reads the old word there.
    begin
      logic [31:0] first_acc;
      tile_write(3, REG_BANK_A + 16'(8 * 352), 32'h0000_0007);
      tile_write(3, REG_BANK_W + 16'(8 * 100), 32'h0000_0002);
      tile_write(3, REG_MAC_A, 0);
      tile_write(3, REG_MAC_W, 260);
      tile_write(3, REG_MAC_LEN, 400);
      tile_write(3, REG_MAC_OUT, 32'h1_0000 | 32'd450);
      tile_write(3, REG_MAC_CTRL, 32'h3);
      mac_wait(3);
      tile_read(3, REG_MAC_ACC, first_acc);
      tile_write(3, REG_MAC_CTRL, 32'h3);
      tile_write(3, REG_BANK_W + 16'(8 * 100), 32'h0000_0041);
      mac_wait(3);
      tile_expect(3, REG_MAC_ACC, first_acc);
      tile_expect(3, REG_BANK_W + 16'(8 * 100), 32'h0000_0041);
    end

    // Every buffer count of every tile
    for (int t = 0; t < TILES; t++)
      for (int b = 0; b < BUFFERS; b++) tile_expect_model(t, reg_buf_count(b));
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================
  task run();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    $display("NOTE  test %s", test_name);
    if (test_name == "workload")                watchdog_us = 150;
    if (test_name == "units")                   watchdog_us = 250;
    if (test_name == "core")                    watchdog_us = 300;

    case (test_name)
      "workload":     test_workload();
      "tree":         test_tree();
      "pair_error":   test_pair_error();
      "reset_clk":    test_reset_clk();
      "reset_ring":   test_reset_ring();
      "barrier":      test_barrier();
      "crossing":     test_crossing();
      "vertical":     test_vertical();
      "egress_order": test_egress_order();
      "buffer_full":  test_buffer_full();
      "core":         test_core();
      "units":        test_units();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    check_no_leftovers();
    $display("NOTE  %0d ingress beats, %0d egress beats, %0d clk cycles, %0d errors", ingress_count,
             egress_count, vif.cycle, errors);
  endtask

endclass

// ============================================================================
// Testbench top
// ============================================================================
module cluster_tb;

  localparam real RING_PERIOD_NS = 10.0;

  cluster_tb_if bus ();
  cluster_bench bench;
  real          period_ns;
  logic [79:0]  scan_out;

  cluster dut (
    .clk            (bus.clk),
    .ring_clk       (bus.ring_clk),
    .rst_n          (bus.rst_n),
    .ring_rst_n     (bus.ring_rst_n),
    .s_axis_tdata   (bus.s_axis_tdata),
    .s_axis_tvalid  (bus.s_axis_tvalid),
    .s_axis_tlast   (bus.s_axis_tlast),
    .s_axis_tready  (bus.s_axis_tready),
    .m_axis_tdata   (bus.m_axis_tdata),
    .m_axis_tvalid  (bus.m_axis_tvalid),
    .m_axis_tlast   (bus.m_axis_tlast),
    .m_axis_tready  (bus.m_axis_tready),
    .ring_cmd_data  (bus.ring_cmd_data),
    .ring_cmd_valid (bus.ring_cmd_valid),
    .ring_cmd_ready (bus.ring_cmd_ready),
    .ring_rsp_data  (bus.ring_rsp_data),
    .ring_rsp_valid (bus.ring_rsp_valid),
    .scan_en        (1'b0),
    .scan_in        (80'h0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // The half period comes from a plusarg, so the delay is not a constant.
  /* verilator lint_off ZERODLY */
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    forever #(period_ns / 2.0) bus.clk = ~bus.clk;
  end
  /* verilator lint_on ZERODLY */

  // The ring clock starts at an offset, as the two clocks are asynchronous.
  initial begin
    #3.3;
    forever #(RING_PERIOD_NS / 2.0) bus.ring_clk = ~bus.ring_clk;
  end

  always @(posedge bus.clk)      bus.cycle      <= bus.cycle + 1;
  always @(posedge bus.ring_clk) bus.ring_cycle <= bus.ring_cycle + 1;

  // ==========================================================================
  // Reset monitors
  // ==========================================================================
  // Edges of each clock since its reset pin last changed, or since the start
  int clk_reset_edges    = 0;
  int clk_release_edges  = 0;
  int ring_reset_edges   = 0;
  int ring_release_edges = 0;

  always @(posedge bus.clk) begin
    if (!bus.rst_n) begin
      bench.port_entry(cluster_bench::INGRESS_READY, clk_reset_edges + 1, bus.s_axis_tready);
      bench.port_entry(cluster_bench::EGRESS_VALID, clk_reset_edges + 1, bus.m_axis_tvalid);
      clk_reset_edges   <= clk_reset_edges + 1;
      clk_release_edges <= 0;
    end else begin
      bench.port_release(cluster_bench::INGRESS_READY, clk_release_edges + 1, bus.s_axis_tready);
      bench.port_release(cluster_bench::EGRESS_VALID, clk_release_edges + 1, bus.m_axis_tvalid);
      clk_release_edges <= clk_release_edges + 1;
      clk_reset_edges   <= 0;
    end

    if (bench.release_armed && bus.s_axis_tready && bench.first_ready_cycle < 0)
      bench.first_ready_cycle = bus.cycle;
    if (bench.release_armed && bus.s_axis_tready && bus.s_axis_tvalid && bench.first_accept_cycle < 0)
      bench.first_accept_cycle = bus.cycle;
  end

  always @(posedge bus.ring_clk) begin
    if (!bus.ring_rst_n) begin
      bench.port_entry(cluster_bench::COMMAND_READY, ring_reset_edges + 1, bus.ring_cmd_ready);
      bench.port_entry(cluster_bench::RESPONSE_VALID, ring_reset_edges + 1, bus.ring_rsp_valid);
      ring_reset_edges   <= ring_reset_edges + 1;
      ring_release_edges <= 0;
    end else begin
      bench.port_release(cluster_bench::COMMAND_READY, ring_release_edges + 1, bus.ring_cmd_ready);
      bench.port_release(cluster_bench::RESPONSE_VALID, ring_release_edges + 1, bus.ring_rsp_valid);
      ring_release_edges <= ring_release_edges + 1;
      ring_reset_edges   <= 0;
    end
  end

  // ==========================================================================
  // Stream source and sink
  // ==========================================================================
  logic        sink_held = 1'b0;
  logic [64:0] sink_held_beat;

  // A beat once offered stays offered until it is taken.
  always @(posedge bus.clk) begin
    logic held;
    held = bus.s_axis_tvalid && !bus.s_axis_tready;
    if (bus.s_axis_tvalid && bus.s_axis_tready) bench.ingress_taken(bus.s_axis_tdata, bus.s_axis_tlast);
    if (bench.source_enable && bench.source_queue.size() > 0 &&
        (held || !bench.idle_draw(bench.source_gap_percent))) begin
      bus.s_axis_tvalid <= 1'b1;
      bus.s_axis_tdata  <= bench.source_queue[0][63:0];
      bus.s_axis_tlast  <= bench.source_queue[0][64];
    end else begin
      bus.s_axis_tvalid <= 1'b0;
    end

    // The egress register shows its power-up or pre-reset state until the reset reaches it.
    // A beat taken at the entry edges after rst_n falls, or after the start, is lost to the
    // reset of the sink. Every other beat is judged.
    if (bus.m_axis_tvalid && bus.m_axis_tready &&
        (bus.rst_n || clk_reset_edges >= cluster_bench::RESET_ENTRY_EDGES))
      bench.egress_taken(bus.m_axis_tdata, bus.m_axis_tlast);

    // Outside a reset, a beat shown stays unchanged until it is taken.
    if (bus.rst_n && sink_held && !bus.m_axis_tvalid)
      bench.fail("m_axis_tvalid dropped without a handshake");
    if (bus.rst_n && sink_held && bus.m_axis_tvalid && {bus.m_axis_tlast, bus.m_axis_tdata} !== sink_held_beat)
      bench.fail("m_axis beat changed before its handshake");
    sink_held      <= bus.rst_n && bus.m_axis_tvalid && !bus.m_axis_tready;
    sink_held_beat <= {bus.m_axis_tlast, bus.m_axis_tdata};

    bus.m_axis_tready <= !bench.idle_draw(bench.sink_stall_percent);
  end

  // ==========================================================================
  // Ring host port
  // ==========================================================================
  logic [7:0] ring_rx_bytes[$];

  // The master may raise ready in the cycle of the last response byte.
  always @(posedge bus.ring_clk) begin
    if (!bus.ring_rst_n) begin
      ring_rx_bytes.delete();
      bench.ring_outstanding = 1'b0;
    end else if (bus.ring_rsp_valid) begin
      bench.ring_rx_count++;
      ring_rx_bytes.push_back(bus.ring_rsp_data);
      if (ring_rx_bytes.size() == 7) begin
        frame_t frame;
        for (int i = 0; i < 7; i++) frame[8*i +: 8] = ring_rx_bytes[i];
        bench.ring_responses.push_back(frame);
        ring_rx_bytes.delete();
        bench.ring_outstanding = 1'b0;
      end
    end

    if (bus.ring_cmd_valid && bus.ring_cmd_ready) begin
      if (bench.ring_outstanding) bench.fail("ring command byte accepted while a transaction is outstanding");
      if (bench.ring_tx_queue.size() > 0) void'(bench.ring_tx_queue.pop_front());
      bench.ring_tx_count++;
      bench.ring_tx_cycle = bus.ring_cycle;
      if (bench.ring_tx_count % 7 == 0) bench.ring_outstanding = 1'b1;
    end else if (bench.ring_outstanding && bus.ring_cmd_ready) begin
      bench.fail("ring_cmd_ready high while a transaction is outstanding");
    end

    if (bench.ring_tx_queue.size() > 0) begin
      bus.ring_cmd_valid <= 1'b1;
      bus.ring_cmd_data  <= bench.ring_tx_queue[0];
    end else begin
      bus.ring_cmd_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Run and watchdog
  // ==========================================================================
  initial begin
    bench = new(bus);
    bench.run();
    if (bench.errors == 0) $display("BENCH PASS");
    else                   $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #1us;
    while ($realtime < 1000.0 * bench.watchdog_us) #1us;
    bench.fail($sformatf("watchdog: test %s still running", bench.test_name));
    $display("BENCH FAIL");
    $finish;
  end

endmodule
