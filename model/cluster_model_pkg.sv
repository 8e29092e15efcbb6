// ============================================================================
// cluster_model_pkg.sv : transaction model of the cluster and its mesh
// ============================================================================
package cluster_model_pkg;

  // ==========================================================================
  // Sizes and encodings
  // ==========================================================================
  localparam int ROWS        = 2;
  localparam int COLUMNS     = 4;
  localparam int TILES       = 8;
  localparam int STREAMS     = 32;
  localparam int BUFFERS     = 8;
  localparam int CLUSTER_HOP = 8;

  // route mask bits
  localparam logic [3:0] MASK_E = 4'b0001;
  localparam logic [3:0] MASK_N = 4'b0010;
  localparam logic [3:0] MASK_S = 4'b0100;
  localparam logic [3:0] MASK_L = 4'b1000;

  // router inputs
  localparam int PORT_W = 0;
  localparam int PORT_N = 1;
  localparam int PORT_S = 2;
  localparam int PORT_L = 3;

  // router outputs as used by the model (bit 4 is the vertical local port V)
  localparam int OUT_E = 0;
  localparam int OUT_N = 1;
  localparam int OUT_S = 2;
  localparam int OUT_L = 3;
  localparam int OUT_V = 4;

  // local receive engines
  localparam int ENGINE_L = 0;
  localparam int ENGINE_V = 1;

  // ring frame types and status
  localparam logic [1:0] FRAME_INVALID  = 2'b00;
  localparam logic [1:0] FRAME_RESPONSE = 2'b01;
  localparam logic [1:0] FRAME_WRITE    = 2'b10;
  localparam logic [1:0] FRAME_READ     = 2'b11;

  localparam logic [1:0] RING_OK       = 2'd0;
  localparam logic [1:0] RING_IN_RESET = 2'd1;
  localparam logic [1:0] RING_UNMAPPED = 2'd2;

  // tile registers
  localparam logic [15:0] REG_CTRL        = 16'h0000;
  localparam logic [15:0] REG_STATUS      = 16'h0004;
  localparam logic [15:0] REG_OUT_EN      = 16'h0008;
  localparam logic [15:0] REG_MAC_CYCLES  = 16'h000C;
  localparam logic [15:0] REG_STREAM_MAP  = 16'h0080;
  localparam logic [15:0] REG_ROUTE       = 16'h0100;
  localparam logic [15:0] REG_BUF_CFG     = 16'h0200;
  localparam logic [15:0] REG_BUF_COUNT   = 16'h0240;
  localparam logic [15:0] REG_BUF_PUSH    = 16'h0260;
  localparam logic [15:0] REG_BUF_POP     = 16'h0280;
  localparam logic [15:0] REG_BUF_RPTR    = 16'h02A0;
  localparam logic [15:0] REG_BUF_WPTR    = 16'h02C0;
  localparam logic [15:0] REG_SEND        = 16'h0300;
  localparam logic [15:0] REG_SEND_HDR    = 16'h0304;
  localparam logic [15:0] REG_MAC_A       = 16'h0400;
  localparam logic [15:0] REG_MAC_W       = 16'h0404;
  localparam logic [15:0] REG_MAC_LEN     = 16'h0408;
  localparam logic [15:0] REG_MAC_SHIFT   = 16'h040C;
  localparam logic [15:0] REG_MAC_OUT     = 16'h0410;
  localparam logic [15:0] REG_MAC_CTRL    = 16'h0414;
  localparam logic [15:0] REG_MAC_ACC     = 16'h0420;
  localparam logic [15:0] REG_MAC_RES_LO  = 16'h0440;
  localparam logic [15:0] REG_MAC_RES_HI  = 16'h0444;
  localparam logic [15:0] REG_BAR         = 16'h0500;
  localparam logic [15:0] REG_IMEM        = 16'h1000;
  localparam logic [15:0] REG_BANK_A      = 16'h4000;
  localparam logic [15:0] REG_BANK_W      = 16'h5000;

  // indexed registers
  function automatic logic [15:0] reg_stream_map(int stream);
    return REG_STREAM_MAP + 16'(4 * stream);
  endfunction

  function automatic logic [15:0] reg_route(int stream);
    return REG_ROUTE + 16'(4 * stream);
  endfunction

  function automatic logic [15:0] reg_buf_cfg(int buffer);
    return REG_BUF_CFG + 16'(4 * buffer);
  endfunction

  function automatic logic [15:0] reg_buf_count(int buffer);
    return REG_BUF_COUNT + 16'(4 * buffer);
  endfunction

  function automatic logic [15:0] reg_buf_push(int buffer);
    return REG_BUF_PUSH + 16'(4 * buffer);
  endfunction

  function automatic logic [15:0] reg_buf_pop(int buffer);
    return REG_BUF_POP + 16'(4 * buffer);
  endfunction

  function automatic logic [15:0] reg_buf_rptr(int buffer);
    return REG_BUF_RPTR + 16'(4 * buffer);
  endfunction

  function automatic logic [15:0] reg_imem(int word);
    return REG_IMEM + 16'(4 * word);
  endfunction

  // register values
  function automatic logic [31:0] buf_cfg_value(int base, int size);
    return {6'h0, 10'(size), 6'h0, 10'(base)};
  endfunction

  function automatic logic [31:0] send_value(int words, int buffer, int stream);
    return {14'h0, 10'(words), 3'(buffer), 5'(stream)};
  endfunction

  // tile STATUS bits
  localparam int STATUS_HALTED   = 0;
  localparam int STATUS_FAULT    = 1;
  localparam int STATUS_TURN     = 2;
  localparam int STATUS_DISABLED = 3;
  localparam int STATUS_NOROUTE  = 4;
  localparam int STATUS_NOMAP    = 5;

  // cluster registers (hop 8)
  localparam logic [15:0] CREG_BAR_MASK    = 16'h0000;
  localparam logic [15:0] CREG_STATUS      = 16'h0004;
  localparam logic [15:0] CREG_BAR_ARRIVED = 16'h0008;

  typedef logic [33:0] flit_t;
  typedef logic [64:0] beat_t;   // {tlast, tdata}
  typedef logic [55:0] frame_t;  // byte i at [8i+7:8i]

  typedef struct packed {
    logic [3:0]  tile;
    logic [1:0]  port;
    logic [33:0] flit;
  } hop_t;

  // ==========================================================================
  // Tile coordinates
  // ==========================================================================
  function automatic int tile_index(int row, int column);
    return 4 * row + column;
  endfunction

  function automatic int tile_row(int tile);
    return tile / 4;
  endfunction

  function automatic int tile_column(int tile);
    return tile % 4;
  endfunction

  // ==========================================================================
  // Ring frames
  // ==========================================================================
  function automatic frame_t ring_frame(logic [1:0] kind, logic [1:0] status, logic [3:0] hop,
                                        logic [15:0] addr, logic [31:0] data);
    frame_t frame;
    frame[7:0]   = {kind, status, hop};
    frame[15:8]  = addr[15:8];
    frame[23:16] = addr[7:0];
    frame[55:24] = data;
    return frame;
  endfunction

  function automatic logic [7:0] frame_byte(frame_t frame, int index);
    return frame[8*index +: 8];
  endfunction

  function automatic logic [1:0] frame_kind(frame_t frame);
    return frame[7:6];
  endfunction

  function automatic logic [1:0] frame_status(frame_t frame);
    return frame[5:4];
  endfunction

  function automatic logic [3:0] frame_hop(frame_t frame);
    return frame[3:0];
  endfunction

  function automatic logic [15:0] frame_addr(frame_t frame);
    return {frame[15:8], frame[23:16]};
  endfunction

  function automatic logic [31:0] frame_data(frame_t frame);
    return frame[55:24];
  endfunction

  // Expected answer of the ring for one request, for a clk domain out of reset.
  // Reads of registers return data that only the caller knows, so data is left to it.
  function automatic frame_t ring_expected_response(frame_t request, logic [1:0] status,
                                                    logic [31:0] read_data);
    logic [31:0] data;
    data = (frame_kind(request) == FRAME_READ && status == RING_OK) ? read_data : 32'h0;
    return ring_frame(FRAME_RESPONSE, status, 4'h0, frame_addr(request), data);
  endfunction

  // ==========================================================================
  // Ingress split and head marking
  // ==========================================================================
  function automatic flit_t ingress_flit(int row, logic [63:0] data, bit last, bit head);
    if (head && row == 0) return {1'b1, last, data[31:0]};
    if (head)             return {1'b1, last, data[63:37], data[4:0]};
    if (row == 0)         return {1'b0, last, data[31:0]};
    return {1'b0, last, data[63:32]};
  endfunction

  // ==========================================================================
  // Router head rules
  // ==========================================================================
  // Returns the outputs taken ([0] E [1] N [2] S [3] L [4] V) and the error pulses
  // {turn, disabled, noroute}. For a vertical head the order of the turn rule and the
  // enable rule is free, so a disabled E/N/S bit of a vertical head is reported in
  // disabled_maybe and never checked.
  function automatic void route_head(int in_port, logic [3:0] entry, logic [3:0] out_en,
                                     output logic [4:0] outputs, output bit turn_err,
                                     output bit disabled_err, output bit disabled_maybe,
                                     output bit noroute_err);
    bit vertical;

    vertical       = (in_port == PORT_N || in_port == PORT_S);
    outputs        = 5'b0;
    turn_err       = 1'b0;
    disabled_err   = 1'b0;
    disabled_maybe = 1'b0;

    if (vertical) begin
      turn_err       = |entry[2:0];
      disabled_maybe = |(entry[2:0] & ~out_en[2:0]);
      if (entry[3] && !out_en[3]) disabled_err = 1'b1;
      if (entry[3] && out_en[3])  outputs[OUT_V] = 1'b1;
    end else begin
      disabled_err = |(entry & ~out_en);
      outputs[3:0] = entry & out_en;
    end

    noroute_err = (outputs == 5'b0);
  endfunction

  // ==========================================================================
  // MAC result
  // ==========================================================================
  function automatic logic signed [7:0] saturate_int8(logic signed [31:0] value);
    if (value > 127)  return 8'sd127;
    if (value < -128) return -8'sd128;
    return value[7:0];
  endfunction

  // Accumulators of one burst that starts from zero, packed 32 bits a lane
  function automatic logic [255:0] mac_accumulate(logic [63:0] a_words[$], logic [63:0] w_words[$],
                                                  int length, int lanes);
    logic signed [31:0] acc [8];
    logic [255:0]       packed_acc;
    int                 lane;

    foreach (acc[i]) acc[i] = 32'sd0;
    for (int k = 0; k < length; k++) begin
      for (int i = 0; i < 8; i++) begin
        logic signed [7:0]  a_byte;
        logic signed [7:0]  w_byte;
        logic signed [15:0] product;
        a_byte  = a_words[k][8*i +: 8];
        w_byte  = w_words[k][8*i +: 8];
        product = a_byte * w_byte;
        lane    = (8 * k + i) % lanes;
        acc[lane] = acc[lane] + 32'(product);
      end
    end

    foreach (acc[i]) packed_acc[32*i +: 32] = acc[i];
    return packed_acc;
  endfunction

  function automatic logic [63:0] mac_result(logic [255:0] packed_acc, int shift, int lanes);
    logic [63:0] result;
    result = 64'h0;
    for (int i = 0; i < lanes; i++) begin
      logic signed [31:0] value;
      value = packed_acc[32*i +: 32];
      result[8*i +: 8] = saturate_int8(value >>> shift);
    end
    return result;
  endfunction

  // ==========================================================================
  // RV32E instruction-set model for cluster tests
  // ==========================================================================
  // Runs from PC 0 over bank words and the tile registers that the cluster tests touch
  // (SEND_HDR, MAC_LEN). Returns 1 for ecall/ebreak, 2 for a fault, 0 at the step limit.
  class rv32e_model;
    logic [31:0] imem  [256];
    logic [63:0] bank  [1024];
    logic [7:0]  known [1024];
    logic [31:0] send_header;
    logic [31:0] mac_length;
    logic [31:0] x     [16];

    function new();
      foreach (imem[k]) imem[k] = 32'h0;
      foreach (bank[w]) begin
        bank[w]  = 64'h0;
        known[w] = 8'h0;
      end
      send_header = 32'h0;
      mac_length  = 32'h0;
    endfunction

    function bit load(logic [31:0] addr, logic [2:0] funct3, output logic [31:0] value);
      int          size;
      int          word;
      logic [63:0] data;
      size  = (funct3[1:0] == 2'b00) ? 1 : (funct3[1:0] == 2'b01) ? 2 : 4;
      value = 32'h0;
      if (funct3 == 3'b011 || funct3 > 3'b101) return 1'b0;
      if (addr % size != 0) return 1'b0;
      if (addr >= 32'h1000_0000 && addr < 32'h1000_2000) begin
        word = int'((addr - 32'h1000_0000) >> 3);
        data = bank[word] >> (8 * addr[2:0]);
        case (funct3)
          3'b000:  value = {{24{data[7]}}, data[7:0]};
          3'b001:  value = {{16{data[15]}}, data[15:0]};
          3'b010:  value = data[31:0];
          3'b100:  value = {24'h0, data[7:0]};
          default: value = {16'h0, data[15:0]};
        endcase
        return 1'b1;
      end
      if (addr == 32'h2000_0000 + REG_SEND_HDR && funct3 == 3'b010) begin
        value = send_header;
        return 1'b1;
      end
      if (addr == 32'h2000_0000 + REG_MAC_LEN && funct3 == 3'b010) begin
        value = mac_length;
        return 1'b1;
      end
      return 1'b0;
    endfunction

    function bit store(logic [31:0] addr, logic [2:0] funct3, logic [31:0] value);
      int          size;
      int          word;
      logic [7:0]  enables;
      logic [63:0] data;
      if (funct3 > 3'b010) return 1'b0;
      size = (funct3 == 3'b000) ? 1 : (funct3 == 3'b001) ? 2 : 4;
      if (addr % size != 0) return 1'b0;
      if (addr >= 32'h1000_0000 && addr < 32'h1000_2000) begin
        word    = int'((addr - 32'h1000_0000) >> 3);
        enables = 8'((1 << size) - 1) << addr[2:0];
        data    = 64'(value) << (8 * addr[2:0]);
        for (int b = 0; b < 8; b++)
          if (enables[b]) bank[word][8*b +: 8] = data[8*b +: 8];
        known[word] |= enables;
        return 1'b1;
      end
      if (addr == 32'h2000_0000 + REG_SEND_HDR && funct3 == 3'b010) begin
        send_header = {value[31:5], 5'h0};
        return 1'b1;
      end
      if (addr == 32'h2000_0000 + REG_MAC_LEN && funct3 == 3'b010) begin
        mac_length = {22'h0, value[9:0]};
        return 1'b1;
      end
      return 1'b0;
    endfunction

    function int run(int max_steps);
      logic [31:0] pc;
      pc = 32'h0;
      foreach (x[r]) x[r] = 32'h0;
      for (int step = 0; step < max_steps; step++) begin
        logic [31:0] instr;
        logic [31:0] next_pc;
        logic [31:0] imm_i;
        logic [31:0] imm_s;
        logic [31:0] imm_b;
        logic [31:0] imm_j;
        logic [31:0] a;
        logic [31:0] b;
        logic [31:0] operand;
        logic [31:0] result;
        logic [6:0]  opcode;
        logic [2:0]  funct3;
        bit          writes;
        bit          alternate;
        bit          taken;

        if (pc > 32'h3FC) return 2;
        instr  = imem[pc[9:2]];
        opcode = instr[6:0];
        funct3 = instr[14:12];
        imm_i  = {{20{instr[31]}}, instr[31:20]};
        imm_s  = {{20{instr[31]}}, instr[31:25], instr[11:7]};
        imm_b  = {{19{instr[31]}}, instr[31], instr[7], instr[30:25], instr[11:8], 1'b0};
        imm_j  = {{11{instr[31]}}, instr[31], instr[19:12], instr[20], instr[30:21], 1'b0};
        a      = x[instr[18:15]];
        b      = x[instr[23:20]];
        next_pc = pc + 4;
        writes  = 1'b0;
        result  = 32'h0;

        // register numbers above 15 exist only in the fields each format uses
        if (opcode inside {7'b0110011, 7'b0010011, 7'b0000011, 7'b1100111} && instr[19]) return 2;
        if (opcode inside {7'b0110011, 7'b0100011, 7'b1100011} && instr[24]) return 2;
        if (opcode inside {7'b0110111, 7'b0010111, 7'b1101111, 7'b1100111, 7'b0110011,
                           7'b0010011, 7'b0000011} && instr[11]) return 2;

        case (opcode)
          7'b0110111: begin
            result = {instr[31:12], 12'h0};
            writes = 1'b1;
          end
          7'b0010111: begin
            result = pc + {instr[31:12], 12'h0};
            writes = 1'b1;
          end
          7'b1101111: begin
            result  = pc + 4;
            writes  = 1'b1;
            next_pc = pc + imm_j;
          end
          7'b1100111: begin
            if (funct3 != 3'b000) return 2;
            result  = pc + 4;
            writes  = 1'b1;
            next_pc = (a + imm_i) & ~32'h1;
          end
          7'b1100011: begin
            case (funct3)
              3'b000:  taken = (a == b);
              3'b001:  taken = (a != b);
              3'b100:  taken = ($signed(a) < $signed(b));
              3'b101:  taken = ($signed(a) >= $signed(b));
              3'b110:  taken = (a < b);
              3'b111:  taken = (a >= b);
              default: return 2;
            endcase
            if (taken) next_pc = pc + imm_b;
          end
          7'b0000011: begin
            if (!load(a + imm_i, funct3, result)) return 2;
            writes = 1'b1;
          end
          7'b0100011: begin
            if (!store(a + imm_s, funct3, b)) return 2;
          end
          7'b0010011, 7'b0110011: begin
            operand   = (opcode == 7'b0010011) ? imm_i : b;
            alternate = instr[30] && (opcode == 7'b0110011 || funct3 == 3'b101);
            case (funct3)
              3'b000:  result = (alternate && opcode == 7'b0110011) ? a - operand : a + operand;
              3'b001:  result = a << operand[4:0];
              3'b010:  result = 32'($signed(a) < $signed(operand));
              3'b011:  result = 32'(a < operand);
              3'b100:  result = a ^ operand;
              3'b101:  result = alternate ? 32'($signed(a) >>> operand[4:0]) : a >> operand[4:0];
              3'b110:  result = a | operand;
              default: result = a & operand;
            endcase
            writes = 1'b1;
          end
          7'b0001111: ;
          7'b1110011: begin
            if (instr == 32'h0000_0073 || instr == 32'h0010_0073) return 1;
            return 2;
          end
          default: return 2;
        endcase

        if (writes && instr[11:7] != 5'd0) x[instr[10:7]] = result;
        pc = next_pc;
      end
      return 0;
    endfunction
  endclass

  // ==========================================================================
  // Cluster model
  // ==========================================================================
  class cluster_model;

    // tile configuration mirrors
    logic [3:0]  route      [TILES][STREAMS];
    logic [3:0]  out_en     [TILES];
    logic [3:0]  stream_map [TILES][STREAMS];
    logic [25:0] buf_cfg    [TILES][BUFFERS];

    // sticky tile errors
    bit turn_err     [TILES];
    bit disabled_err [TILES];
    bit disabled_any [TILES];
    bit noroute_err  [TILES];
    bit nomap_err    [TILES];

    // worm state of every router input
    bit         worm_open    [TILES][4];
    logic [4:0] worm_outputs [TILES][4];

    // receive engines of the buffer manager
    bit          engine_open   [TILES][2];
    bit          engine_drop   [TILES][2];
    int          engine_buffer [TILES][2];
    bit          engine_half   [TILES][2];
    logic [31:0] engine_low    [TILES][2];

    // words written, in order, per tile, engine and buffer
    logic [63:0] words [TILES][2][BUFFERS][$];
    int          popped [TILES][BUFFERS];
    int          pushed [TILES][BUFFERS];

    // ingress
    bit ingress_in_packet;

    // flits that reach column 3 east outputs, not yet paired
    flit_t egress_flits [ROWS][$];
    bit    draining     [ROWS];
    beat_t beats[$];
    bit    pair_error;
    int    pair_errors;

    // flits that left on a link off the cluster, and flits without a worm
    int off_cluster;
    int stray_flits;

    // cluster registers
    logic [7:0] bar_mask;
    logic [7:0] bar_arrived;

    function new();
      reset_clk_domain();
    endfunction

    // ------------------------------------------------------------------------
    // Reset of the clk domain
    // ------------------------------------------------------------------------
    function void reset_clk_domain();
      for (int t = 0; t < TILES; t++) begin
        out_en[t]       = 4'h0;
        turn_err[t]     = 1'b0;
        disabled_err[t] = 1'b0;
        disabled_any[t] = 1'b0;
        noroute_err[t]  = 1'b0;
        nomap_err[t]    = 1'b0;
        for (int s = 0; s < STREAMS; s++) begin
          route[t][s]      = 4'h0;
          stream_map[t][s] = 4'h0;
        end
        for (int p = 0; p < 4; p++) begin
          worm_open[t][p]    = 1'b0;
          worm_outputs[t][p] = 5'h0;
        end
        for (int e = 0; e < 2; e++) begin
          engine_open[t][e] = 1'b0;
          engine_drop[t][e] = 1'b0;
          engine_half[t][e] = 1'b0;
          for (int b = 0; b < BUFFERS; b++) words[t][e][b].delete();
        end
        for (int b = 0; b < BUFFERS; b++) begin
          buf_cfg[t][b] = 26'h0;
          popped[t][b]  = 0;
          pushed[t][b]  = 0;
        end
      end
      ingress_in_packet = 1'b0;
      for (int r = 0; r < ROWS; r++) begin
        egress_flits[r].delete();
        draining[r] = 1'b0;
      end
      beats.delete();
      pair_error    = 1'b0;
      off_cluster   = 0;
      stray_flits   = 0;
      bar_mask      = 8'h0;
      bar_arrived   = 8'h0;
    endfunction

    // ------------------------------------------------------------------------
    // Register writes that change routing or delivery
    // ------------------------------------------------------------------------
    function void tile_write(int tile, logic [15:0] addr, logic [31:0] data);
      if (addr == REG_OUT_EN) out_en[tile] = data[3:0];
      if (addr >= REG_ROUTE && addr < REG_ROUTE + 16'h80)
        route[tile][addr[6:2]] = data[3:0];
      if (addr >= REG_STREAM_MAP && addr < REG_STREAM_MAP + 16'h80)
        stream_map[tile][addr[6:2]] = data[3:0];
      if (addr >= REG_BUF_CFG && addr < REG_BUF_CFG + 16'h20) begin
        buf_cfg[tile][addr[4:2]] = {data[25:16], 6'h0, data[9:0]};
        for (int e = 0; e < 2; e++) words[tile][e][addr[4:2]].delete();
        popped[tile][addr[4:2]] = 0;
        pushed[tile][addr[4:2]] = 0;
      end
      if (addr >= REG_BUF_PUSH && addr < REG_BUF_PUSH + 16'h20) pushed[tile][addr[4:2]] += int'(data);
      if (addr >= REG_BUF_POP && addr < REG_BUF_POP + 16'h20)   popped[tile][addr[4:2]] += int'(data);
      if (addr == REG_STATUS) begin
        if (data[STATUS_TURN])     turn_err[tile]     = 1'b0;
        if (data[STATUS_DISABLED]) begin
          disabled_err[tile] = 1'b0;
          disabled_any[tile] = 1'b0;
        end
        if (data[STATUS_NOROUTE])  noroute_err[tile]  = 1'b0;
        if (data[STATUS_NOMAP])    nomap_err[tile]    = 1'b0;
      end
    endfunction

    // Expected value of a readable configuration register; known = 0 when the model
    // does not track it.
    function logic [31:0] tile_read(int tile, logic [15:0] addr, output bit known);
      known = 1'b1;
      if (addr == REG_OUT_EN) return {28'h0, out_en[tile]};
      if (addr >= REG_ROUTE && addr < REG_ROUTE + 16'h80)
        return {28'h0, route[tile][addr[6:2]]};
      if (addr >= REG_STREAM_MAP && addr < REG_STREAM_MAP + 16'h80)
        return {28'h0, stream_map[tile][addr[6:2]]};
      if (addr >= REG_BUF_CFG && addr < REG_BUF_CFG + 16'h20)
        return {6'h0, buf_cfg[tile][addr[4:2]][25:16], 6'h0, buf_cfg[tile][addr[4:2]][9:0]};
      if (addr >= REG_BUF_COUNT && addr < REG_BUF_COUNT + 16'h20)
        return 32'(buffer_count(tile, addr[4:2]));
      known = 1'b0;
      return 32'h0;
    endfunction

    // Error bits of STATUS that the model predicts, and the mask of the bits it knows
    function logic [31:0] status_errors(int tile);
      return {26'h0, nomap_err[tile], noroute_err[tile], disabled_err[tile], turn_err[tile], 2'b00};
    endfunction

    function logic [31:0] status_known_mask(int tile);
      logic [31:0] mask;
      mask = 32'h3C;
      if (disabled_any[tile] && !disabled_err[tile]) mask[STATUS_DISABLED] = 1'b0;
      return mask;
    endfunction

    // ------------------------------------------------------------------------
    // Buffers
    // ------------------------------------------------------------------------
    function int buffer_size(int tile, int buffer);
      return int'(buf_cfg[tile][buffer][25:16]);
    endfunction

    function int buffer_base(int tile, int buffer);
      return int'(buf_cfg[tile][buffer][9:0]);
    endfunction

    function int buffer_written(int tile, int buffer);
      return words[tile][ENGINE_L][buffer].size() + words[tile][ENGINE_V][buffer].size();
    endfunction

    function int buffer_count(int tile, int buffer);
      return buffer_written(tile, buffer) + pushed[tile][buffer] - popped[tile][buffer];
    endfunction

    // Word address (bank bit 9) at which the k-th word of one producer lands, when it is the
    // only producer of its buffer
    function int buffer_word_address(int tile, int buffer, int k);
      int base;
      base = buffer_base(tile, buffer);
      return (base & 'h200) | ((base & 'h1FF) + (k % buffer_size(tile, buffer)));
    endfunction

    // ------------------------------------------------------------------------
    // Ingress
    // ------------------------------------------------------------------------
    function void ingress_beat(logic [63:0] data, bit last);
      bit head;
      head = !ingress_in_packet;
      inject(tile_index(0, 0), PORT_W, ingress_flit(0, data, last, head));
      inject(tile_index(1, 0), PORT_W, ingress_flit(1, data, last, head));
      ingress_in_packet = !last;
      pair();
    endfunction

    // Worm from the send engine of a tile: head, then two flits a word
    function void send_worm(int tile, int stream, logic [31:0] header, logic [63:0] data[$]);
      int count;
      count = data.size();
      inject(tile, PORT_L, {1'b1, count == 0, header[31:5], 5'(stream)});
      for (int k = 0; k < count; k++) begin
        inject(tile, PORT_L, {1'b0, 1'b0, data[k][31:0]});
        inject(tile, PORT_L, {1'b0, k == count - 1, data[k][63:32]});
      end
      pair();
    endfunction

    // ------------------------------------------------------------------------
    // Mesh: one flit through every router it reaches
    // ------------------------------------------------------------------------
    function void inject(int tile, int port, flit_t flit);
      hop_t pending[$];
      pending.push_back('{tile: 4'(tile), port: 2'(port), flit: flit});

      while (pending.size() > 0) begin
        hop_t        item;
        int          t;
        int          p;
        int          row;
        int          column;
        logic [4:0]  outputs;

        item   = pending.pop_front();
        t      = int'(item.tile);
        p      = int'(item.port);
        row    = tile_row(t);
        column = tile_column(t);

        if (!worm_open[t][p]) begin
          bit turn;
          bit disabled;
          bit disabled_maybe;
          bit noroute;
          if (!item.flit[33]) begin
            stray_flits++;
            continue;
          end
          route_head(p, route[t][item.flit[4:0]], out_en[t], outputs, turn, disabled,
                     disabled_maybe, noroute);
          if (turn)                       turn_err[t]     = 1'b1;
          if (disabled)                   disabled_err[t] = 1'b1;
          if (disabled || disabled_maybe) disabled_any[t] = 1'b1;
          if (noroute)                    noroute_err[t]  = 1'b1;
          worm_outputs[t][p] = outputs;
        end
        worm_open[t][p] = !item.flit[32];
        outputs         = worm_outputs[t][p];

        if (outputs[OUT_E]) begin
          if (column == COLUMNS - 1) egress_flits[row].push_back(item.flit);
          else pending.push_back('{tile: 4'(t + 1), port: 2'(PORT_W), flit: item.flit});
        end
        if (outputs[OUT_S]) begin
          if (row == 0) pending.push_back('{tile: 4'(t + 4), port: 2'(PORT_N), flit: item.flit});
          else off_cluster++;
        end
        if (outputs[OUT_N]) begin
          if (row == 1) pending.push_back('{tile: 4'(t - 4), port: 2'(PORT_S), flit: item.flit});
          else off_cluster++;
        end
        if (outputs[OUT_L]) deliver(t, ENGINE_L, item.flit);
        if (outputs[OUT_V]) deliver(t, ENGINE_V, item.flit);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Buffer manager receive engine
    // ------------------------------------------------------------------------
    function void deliver(int tile, int engine, flit_t flit);
      if (!engine_open[tile][engine]) begin
        logic [3:0] entry;
        if (!flit[33]) begin
          stray_flits++;
          return;
        end
        entry = stream_map[tile][flit[4:0]];
        engine_drop[tile][engine]   = !entry[3];
        engine_buffer[tile][engine] = int'(entry[2:0]);
        engine_half[tile][engine]   = 1'b0;
        engine_open[tile][engine]   = !flit[32];
        if (!entry[3]) nomap_err[tile] = 1'b1;
        return;
      end

      engine_open[tile][engine] = !flit[32];
      if (engine_drop[tile][engine]) return;

      if (!engine_half[tile][engine]) begin
        engine_low[tile][engine]  = flit[31:0];
        engine_half[tile][engine] = 1'b1;
        if (flit[32]) begin
          words[tile][engine][engine_buffer[tile][engine]].push_back({32'h0, flit[31:0]});
          engine_half[tile][engine] = 1'b0;
        end
      end else begin
        words[tile][engine][engine_buffer[tile][engine]].push_back({flit[31:0], engine_low[tile][engine]});
        engine_half[tile][engine] = 1'b0;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Egress pairing, error and drain
    // ------------------------------------------------------------------------
    function void pair();
      bit progress;
      do begin
        progress = 1'b0;

        for (int r = 0; r < ROWS; r++) begin
          while (draining[r] && egress_flits[r].size() > 0) begin
            flit_t flit;
            flit = egress_flits[r].pop_front();
            if (flit[32]) draining[r] = 1'b0;
            progress = 1'b1;
          end
        end

        if (!draining[0] && !draining[1] && egress_flits[0].size() > 0 && egress_flits[1].size() > 0) begin
          flit_t row0;
          flit_t row1;
          bit    match;
          row0  = egress_flits[0][0];
          row1  = egress_flits[1][0];
          match = 1'b0;
          if (row0[33] && row1[33] && row0[4:0] == row1[4:0] && row0[32] == row1[32]) match = 1'b1;
          if (!row0[33] && !row1[33] && row0[32] == row1[32])                          match = 1'b1;
          if (match) begin
            void'(egress_flits[0].pop_front());
            void'(egress_flits[1].pop_front());
            beats.push_back({row0[32], row1[31:0], row0[31:0]});
          end else begin
            pair_error  = 1'b1;
            pair_errors++;
            draining[0] = 1'b1;
            draining[1] = 1'b1;
          end
          progress = 1'b1;
        end
      end while (progress);
    endfunction

    // ------------------------------------------------------------------------
    // Barrier
    // ------------------------------------------------------------------------
    // A tile arrives. When every tile of a non-empty mask waits, the release pulse goes to
    // all tiles and every waiting tile leaves. No arrival is left in the mask then, so at this
    // level the barrier is armed again at once. Returns the tiles released.
    function logic [7:0] barrier_arrive(int tile);
      logic [7:0] released;
      released          = 8'h0;
      bar_arrived[tile] = 1'b1;
      if (bar_mask != 8'h0 && (bar_arrived & bar_mask) == bar_mask) begin
        released    = bar_arrived;
        bar_arrived = 8'h0;
      end
      return released;
    endfunction

    // ------------------------------------------------------------------------
    // Cluster registers
    // ------------------------------------------------------------------------
    function void cluster_write(logic [15:0] addr, logic [31:0] data);
      if (addr == CREG_BAR_MASK) bar_mask = data[7:0];
      if (addr == CREG_STATUS && data[0]) pair_error = 1'b0;
    endfunction

    function logic [31:0] cluster_read(logic [15:0] addr);
      if (addr == CREG_BAR_MASK)    return {24'h0, bar_mask};
      if (addr == CREG_STATUS)      return {31'h0, pair_error};
      if (addr == CREG_BAR_ARRIVED) return {24'h0, bar_arrived};
      return 32'h0;
    endfunction

  endclass

endpackage
