// ============================================================================
// tile_model_pkg.sv : transaction-level reference model of the tile
// ============================================================================

package tile_model_pkg;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam int unsigned REG_CTRL       = 'h000;
  localparam int unsigned REG_STATUS     = 'h004;
  localparam int unsigned REG_OUT_EN     = 'h008;
  localparam int unsigned REG_MAC_CYCLES = 'h00C;
  localparam int unsigned REG_STREAM_MAP = 'h080;
  localparam int unsigned REG_ROUTE      = 'h100;
  localparam int unsigned REG_BUF_CFG    = 'h200;
  localparam int unsigned REG_BUF_COUNT  = 'h240;
  localparam int unsigned REG_BUF_PUSH   = 'h260;
  localparam int unsigned REG_BUF_POP    = 'h280;
  localparam int unsigned REG_BUF_RPTR   = 'h2A0;
  localparam int unsigned REG_BUF_WPTR   = 'h2C0;
  localparam int unsigned REG_SEND       = 'h300;
  localparam int unsigned REG_SEND_HDR   = 'h304;
  localparam int unsigned REG_MAC_A      = 'h400;
  localparam int unsigned REG_MAC_W      = 'h404;
  localparam int unsigned REG_MAC_LEN    = 'h408;
  localparam int unsigned REG_MAC_SHIFT  = 'h40C;
  localparam int unsigned REG_MAC_OUT    = 'h410;
  localparam int unsigned REG_MAC_CTRL   = 'h414;
  localparam int unsigned REG_MAC_ACC    = 'h420;
  localparam int unsigned REG_MAC_RES_LO = 'h440;
  localparam int unsigned REG_MAC_RES_HI = 'h444;
  localparam int unsigned REG_BAR        = 'h500;
  localparam int unsigned RING_IMEM      = 'h1000;
  localparam int unsigned RING_BANK_A    = 'h4000;
  localparam int unsigned RING_BANK_W    = 'h5000;

  localparam int unsigned CORE_BANK_BASE = 32'h1000_0000;
  localparam int unsigned CORE_REG_BASE  = 32'h2000_0000;

  // status bits
  localparam int ST_HALTED   = 0;
  localparam int ST_FAULT    = 1;
  localparam int ST_TURN     = 2;
  localparam int ST_DISABLED = 3;
  localparam int ST_NOROUTE  = 4;
  localparam int ST_NOMAP    = 5;

  // ring status codes
  localparam bit [1:0] RING_OK       = 2'd0;
  localparam bit [1:0] RING_IN_RESET = 2'd1;
  localparam bit [1:0] RING_UNMAPPED = 2'd2;

  // ring frame types
  localparam bit [1:0] FRAME_INVALID  = 2'b00;
  localparam bit [1:0] FRAME_RESPONSE = 2'b01;
  localparam bit [1:0] FRAME_WRITE    = 2'b10;
  localparam bit [1:0] FRAME_READ     = 2'b11;

  // router ports and mask bits
  localparam int IN_W = 0;
  localparam int IN_N = 1;
  localparam int IN_S = 2;
  localparam int IN_L = 3;

  localparam int OUT_E = 0;
  localparam int OUT_N = 1;
  localparam int OUT_S = 2;
  localparam int OUT_L = 3;
  localparam int OUT_V = 4;

  localparam int ENGINE_L = 0;
  localparam int ENGINE_V = 1;

  // ==========================================================================
  // Flits
  // ==========================================================================

  typedef logic [33:0] flit_t;

  function automatic flit_t head_flit(bit [26:0] header, bit [4:0] stream, bit tail = 1'b0);
    return {1'b1, tail, header, stream};
  endfunction

  function automatic flit_t data_flit(bit [31:0] data, bit tail = 1'b0);
    return {1'b0, tail, data};
  endfunction

  function automatic bit is_head(flit_t flit);
    return flit[33];
  endfunction

  function automatic bit is_tail(flit_t flit);
    return flit[32];
  endfunction

  // ==========================================================================
  // Ring frames
  // ==========================================================================

  // Byte i of a frame sits in bits [8i+7:8i].
  typedef bit [55:0] frame_t;

  function automatic frame_t frame_encode(bit [1:0] kind, bit [1:0] status, bit [3:0] hop,
                                          bit [15:0] addr, bit [31:0] data);
    return {data, addr[7:0], addr[15:8], kind, status, hop};
  endfunction

  function automatic bit [1:0] frame_kind(frame_t frame);
    return frame[7:6];
  endfunction

  function automatic bit [1:0] frame_status(frame_t frame);
    return frame[5:4];
  endfunction

  function automatic bit [3:0] frame_hop(frame_t frame);
    return frame[3:0];
  endfunction

  function automatic bit [15:0] frame_addr(frame_t frame);
    return {frame[15:8], frame[23:16]};
  endfunction

  function automatic bit [31:0] frame_data(frame_t frame);
    return frame[55:24];
  endfunction

  function automatic bit [7:0] frame_byte(frame_t frame, int index);
    return frame[8*index +: 8];
  endfunction

  // ==========================================================================
  // RV32E assembler
  // ==========================================================================

  localparam bit [6:0] OPC_LUI    = 7'b0110111;
  localparam bit [6:0] OPC_AUIPC  = 7'b0010111;
  localparam bit [6:0] OPC_JAL    = 7'b1101111;
  localparam bit [6:0] OPC_JALR   = 7'b1100111;
  localparam bit [6:0] OPC_BRANCH = 7'b1100011;
  localparam bit [6:0] OPC_LOAD   = 7'b0000011;
  localparam bit [6:0] OPC_STORE  = 7'b0100011;
  localparam bit [6:0] OPC_IMM    = 7'b0010011;
  localparam bit [6:0] OPC_OP     = 7'b0110011;
  localparam bit [6:0] OPC_FENCE  = 7'b0001111;
  localparam bit [6:0] OPC_SYSTEM = 7'b1110011;

  function automatic bit [31:0] rv_r(bit [6:0] funct7, int rs2, int rs1, bit [2:0] funct3, int rd, bit [6:0] opcode);
    return {funct7, 5'(rs2), 5'(rs1), funct3, 5'(rd), opcode};
  endfunction

  function automatic bit [31:0] rv_i(int imm, int rs1, bit [2:0] funct3, int rd, bit [6:0] opcode);
    bit [11:0] field = 12'(imm);
    return {field, 5'(rs1), funct3, 5'(rd), opcode};
  endfunction

  function automatic bit [31:0] rv_s(int imm, int rs2, int rs1, bit [2:0] funct3);
    bit [11:0] field = 12'(imm);
    return {field[11:5], 5'(rs2), 5'(rs1), funct3, field[4:0], OPC_STORE};
  endfunction

  function automatic bit [31:0] rv_b(int offset, int rs2, int rs1, bit [2:0] funct3);
    bit [12:0] field = 13'(offset);
    return {field[12], field[10:5], 5'(rs2), 5'(rs1), funct3, field[4:1], field[11], OPC_BRANCH};
  endfunction

  function automatic bit [31:0] rv_lui(int rd, bit [19:0] upper);
    return {upper, 5'(rd), OPC_LUI};
  endfunction

  function automatic bit [31:0] rv_auipc(int rd, bit [19:0] upper);
    return {upper, 5'(rd), OPC_AUIPC};
  endfunction

  function automatic bit [31:0] rv_jal(int rd, int offset);
    bit [20:0] field = 21'(offset);
    return {field[20], field[10:1], field[11], field[19:12], 5'(rd), OPC_JAL};
  endfunction

  function automatic bit [31:0] rv_jalr(int rd, int rs1, int imm);
    return rv_i(imm, rs1, 3'b000, rd, OPC_JALR);
  endfunction

  function automatic bit [31:0] rv_beq(int rs1, int rs2, int offset);  return rv_b(offset, rs2, rs1, 3'b000); endfunction
  function automatic bit [31:0] rv_bne(int rs1, int rs2, int offset);  return rv_b(offset, rs2, rs1, 3'b001); endfunction
  function automatic bit [31:0] rv_blt(int rs1, int rs2, int offset);  return rv_b(offset, rs2, rs1, 3'b100); endfunction
  function automatic bit [31:0] rv_bge(int rs1, int rs2, int offset);  return rv_b(offset, rs2, rs1, 3'b101); endfunction
  function automatic bit [31:0] rv_bltu(int rs1, int rs2, int offset); return rv_b(offset, rs2, rs1, 3'b110); endfunction
  function automatic bit [31:0] rv_bgeu(int rs1, int rs2, int offset); return rv_b(offset, rs2, rs1, 3'b111); endfunction

  function automatic bit [31:0] rv_lb(int rd, int rs1, int imm);  return rv_i(imm, rs1, 3'b000, rd, OPC_LOAD); endfunction
  function automatic bit [31:0] rv_lh(int rd, int rs1, int imm);  return rv_i(imm, rs1, 3'b001, rd, OPC_LOAD); endfunction
  function automatic bit [31:0] rv_lw(int rd, int rs1, int imm);  return rv_i(imm, rs1, 3'b010, rd, OPC_LOAD); endfunction
  function automatic bit [31:0] rv_lbu(int rd, int rs1, int imm); return rv_i(imm, rs1, 3'b100, rd, OPC_LOAD); endfunction
  function automatic bit [31:0] rv_lhu(int rd, int rs1, int imm); return rv_i(imm, rs1, 3'b101, rd, OPC_LOAD); endfunction

  function automatic bit [31:0] rv_sb(int rs2, int rs1, int imm); return rv_s(imm, rs2, rs1, 3'b000); endfunction
  function automatic bit [31:0] rv_sh(int rs2, int rs1, int imm); return rv_s(imm, rs2, rs1, 3'b001); endfunction
  function automatic bit [31:0] rv_sw(int rs2, int rs1, int imm); return rv_s(imm, rs2, rs1, 3'b010); endfunction

  function automatic bit [31:0] rv_addi(int rd, int rs1, int imm);  return rv_i(imm, rs1, 3'b000, rd, OPC_IMM); endfunction
  function automatic bit [31:0] rv_slti(int rd, int rs1, int imm);  return rv_i(imm, rs1, 3'b010, rd, OPC_IMM); endfunction
  function automatic bit [31:0] rv_sltiu(int rd, int rs1, int imm); return rv_i(imm, rs1, 3'b011, rd, OPC_IMM); endfunction
  function automatic bit [31:0] rv_xori(int rd, int rs1, int imm);  return rv_i(imm, rs1, 3'b100, rd, OPC_IMM); endfunction
  function automatic bit [31:0] rv_ori(int rd, int rs1, int imm);   return rv_i(imm, rs1, 3'b110, rd, OPC_IMM); endfunction
  function automatic bit [31:0] rv_andi(int rd, int rs1, int imm);  return rv_i(imm, rs1, 3'b111, rd, OPC_IMM); endfunction
  function automatic bit [31:0] rv_slli(int rd, int rs1, int shamt); return rv_r(7'b0000000, shamt, rs1, 3'b001, rd, OPC_IMM); endfunction
  function automatic bit [31:0] rv_srli(int rd, int rs1, int shamt); return rv_r(7'b0000000, shamt, rs1, 3'b101, rd, OPC_IMM); endfunction
  function automatic bit [31:0] rv_srai(int rd, int rs1, int shamt); return rv_r(7'b0100000, shamt, rs1, 3'b101, rd, OPC_IMM); endfunction

  function automatic bit [31:0] rv_add(int rd, int rs1, int rs2);  return rv_r(7'b0000000, rs2, rs1, 3'b000, rd, OPC_OP); endfunction
  function automatic bit [31:0] rv_sub(int rd, int rs1, int rs2);  return rv_r(7'b0100000, rs2, rs1, 3'b000, rd, OPC_OP); endfunction
  function automatic bit [31:0] rv_sll(int rd, int rs1, int rs2);  return rv_r(7'b0000000, rs2, rs1, 3'b001, rd, OPC_OP); endfunction
  function automatic bit [31:0] rv_slt(int rd, int rs1, int rs2);  return rv_r(7'b0000000, rs2, rs1, 3'b010, rd, OPC_OP); endfunction
  function automatic bit [31:0] rv_sltu(int rd, int rs1, int rs2); return rv_r(7'b0000000, rs2, rs1, 3'b011, rd, OPC_OP); endfunction
  function automatic bit [31:0] rv_xor(int rd, int rs1, int rs2);  return rv_r(7'b0000000, rs2, rs1, 3'b100, rd, OPC_OP); endfunction
  function automatic bit [31:0] rv_srl(int rd, int rs1, int rs2);  return rv_r(7'b0000000, rs2, rs1, 3'b101, rd, OPC_OP); endfunction
  function automatic bit [31:0] rv_sra(int rd, int rs1, int rs2);  return rv_r(7'b0100000, rs2, rs1, 3'b101, rd, OPC_OP); endfunction
  function automatic bit [31:0] rv_or(int rd, int rs1, int rs2);   return rv_r(7'b0000000, rs2, rs1, 3'b110, rd, OPC_OP); endfunction
  function automatic bit [31:0] rv_and(int rd, int rs1, int rs2);  return rv_r(7'b0000000, rs2, rs1, 3'b111, rd, OPC_OP); endfunction

  function automatic bit [31:0] rv_fence();  return 32'h0FF0_000F; endfunction
  function automatic bit [31:0] rv_ecall();  return 32'h0000_0073; endfunction
  function automatic bit [31:0] rv_ebreak(); return 32'h0010_0073; endfunction

  // Upper part for a lui/addi pair, rounded so that the sign-extended low part adds back.
  function automatic bit [19:0] rv_hi(bit [31:0] value);
    return 20'((value + 32'h800) >> 12);
  endfunction

  function automatic int rv_lo(bit [31:0] value);
    return int'($signed(value[11:0]));
  endfunction

  // ==========================================================================
  // MAC arithmetic
  // ==========================================================================

  function automatic bit [7:0] saturate_int8(int value);
    if (value > 127) return 8'h7F;
    if (value < -128) return 8'h80;
    return 8'(value);
  endfunction

  function automatic int mac_ideal_cycles(int length, int lanes);
    return (8 * length + lanes - 1) / lanes;
  endfunction

  // ==========================================================================
  // Queue object
  // ==========================================================================

  // Arrays of queues are held as objects, because Verilator loses the contents
  // of a queue selected with a variable index when it pops from it.
  class value_queue;

    bit [63:0] items [$];

    function void push(bit [63:0] value);
      items.push_back(value);
    endfunction

    function bit [63:0] pop();
      return items.pop_front();
    endfunction

    function bit [63:0] front();
      return items[0];
    endfunction

    function bit [63:0] get(int index);
      return items[index];
    endfunction

    function void set(int index, bit [63:0] value);
      items[index] = value;
    endfunction

    function int size();
      return items.size();
    endfunction

    function void clear();
      items.delete();
    endfunction

  endclass

  // ==========================================================================
  // Tile model
  // ==========================================================================

  class tile_model;

    int lanes = 8;

    // registers
    bit        ctrl_run;
    bit        halted;
    bit        fault;
    bit [5:2]  errors;
    bit [3:0]  out_en;
    bit [3:0]  stream_map [32];
    bit [3:0]  route      [32];
    bit [9:0]  buf_base   [8];
    bit [9:0]  buf_size   [8];
    int        buf_rptr   [8];
    int        buf_wptr   [8];
    int        buf_count  [8];
    bit [31:0] send_hdr;
    bit [8:0]  mac_a;
    bit [8:0]  mac_w;
    bit [9:0]  mac_len;
    bit [4:0]  mac_shift;
    bit [16:0] mac_out;
    bit [31:0] mac_acc    [8];
    bit [63:0] mac_res;
    int        mac_cycles;
    bit        mac_unknown;
    bit        bar_waiting;
    int        unknown_reads;

    // memories
    bit [63:0] bank  [1024];
    bit [7:0]  known [1024];
    bit [31:0] imem  [256];

    // words accepted by a receive engine and not yet written
    value_queue pending [8];

    // send engine
    bit        send_active;
    int        send_buffer;
    int        send_left;
    bit        send_low_next;
    flit_t     send_out [$];

    function new();
      for (int b = 0; b < 8; b++)
        pending[b] = new();
      for (int w = 0; w < 1024; w++) begin
        bank[w] = '0;
        known[w] = '0;
      end
      for (int k = 0; k < 256; k++)
        imem[k] = '0;
      unknown_reads = 0;
      clk_reset();
    endfunction

    // ------------------------------------------------------------------------
    // Reset of the clk domain
    // ------------------------------------------------------------------------

    // Words of every configured buffer are forgotten, because a worm cut by the
    // reset leaves an unknown number of them written.
    function void clk_reset();
      for (int b = 0; b < 8; b++) begin
        if (buf_size[b] != 0)
          for (int k = 0; k < buf_size[b]; k++)
            known[word_index(b, k)] = '0;
        pending[b].clear();
        buf_base[b] = '0;
        buf_size[b] = '0;
        buf_rptr[b] = 0;
        buf_wptr[b] = 0;
        buf_count[b] = 0;
      end
      if (mac_out[16])
        known[mac_out[9:0]] = '0;
      ctrl_run = 1'b0;
      halted = 1'b0;
      fault = 1'b0;
      errors = '0;
      out_en = '0;
      for (int s = 0; s < 32; s++) begin
        stream_map[s] = '0;
        route[s] = '0;
      end
      send_hdr = '0;
      mac_a = '0;
      mac_w = '0;
      mac_len = '0;
      mac_shift = '0;
      mac_out = '0;
      for (int i = 0; i < 8; i++)
        mac_acc[i] = '0;
      mac_res = '0;
      mac_cycles = 0;
      mac_unknown = 1'b0;
      bar_waiting = 1'b0;
      send_active = 1'b0;
      send_left = 0;
      send_out.delete();
    endfunction

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------

    function int word_index(int b, int offset);
      int base = buf_base[b];
      return (base & 'h200) | ((base[8:0] + offset) & 'h1FF);
    endfunction

    function void bank_write(int index, bit [63:0] value, bit [7:0] enables = 8'hFF);
      for (int i = 0; i < 8; i++)
        if (enables[i])
          bank[index][8*i +: 8] = value[8*i +: 8];
      known[index] = known[index] | enables;
    endfunction

    function bit word_known(int index);
      return known[index] == 8'hFF;
    endfunction

    // ------------------------------------------------------------------------
    // Router
    // ------------------------------------------------------------------------

    // Returns the outputs (E, N, S, L, V) of a head arriving on one input.
    function bit [4:0] route_head(int in_port, bit [4:0] stream);
      bit [3:0] entry = route[stream];
      bit [4:0] outputs = '0;
      if (in_port == IN_N || in_port == IN_S) begin
        if (entry[2:0] != 0)
          errors[ST_TURN] = 1'b1;
        if (entry[OUT_L]) begin
          if (out_en[OUT_L])
            outputs[OUT_V] = 1'b1;
          else
            errors[ST_DISABLED] = 1'b1;
        end
      end else begin
        for (int o = 0; o < 4; o++)
          if (entry[o]) begin
            if (out_en[o])
              outputs[o] = 1'b1;
            else
              errors[ST_DISABLED] = 1'b1;
          end
      end
      if (outputs == 0)
        errors[ST_NOROUTE] = 1'b1;
      return outputs;
    endfunction

    // ------------------------------------------------------------------------
    // Buffer manager
    // ------------------------------------------------------------------------

    // A whole worm delivered on L or V: head stream and its data flits.
    function void receive_worm(bit [4:0] stream, bit [31:0] payload [$]);
      int b;
      if (!stream_map[stream][3]) begin
        errors[ST_NOMAP] = 1'b1;
        return;
      end
      b = stream_map[stream][2:0];
      for (int i = 0; i < payload.size(); i += 2) begin
        bit [31:0] high = (i + 1 < payload.size()) ? payload[i+1] : 32'h0;
        pending[b].push({high, payload[i]});
      end
      settle(b);
    endfunction

    function void settle(int b);
      while (pending[b].size() > 0 && buf_count[b] < int'(buf_size[b])) begin
        bank_write(word_index(b, buf_wptr[b]), pending[b].pop());
        buf_wptr[b] = (buf_wptr[b] + 1) % buf_size[b];
        buf_count[b]++;
      end
      if (send_active && send_buffer == b)
        send_progress();
    endfunction

    function void settle_all();
      for (int b = 0; b < 8; b++)
        settle(b);
    endfunction

    function void send_start(bit [31:0] value);
      int words = value[17:8];
      send_buffer = value[7:5];
      send_left = 2 * words;
      send_low_next = 1'b1;
      send_active = 1'b1;
      send_out.push_back(head_flit(send_hdr[31:5], value[4:0], 1'b0));
      send_progress();
    endfunction

    // Emits data flits while the buffer holds words; the engine waits on an empty buffer.
    function void send_progress();
      int b = send_buffer;
      while (send_active && send_left > 0) begin
        bit [63:0] word;
        if (send_low_next) begin
          if (buf_count[b] == 0)
            return;
        end
        word = bank[word_index(b, buf_rptr[b])];
        if (!word_known(word_index(b, buf_rptr[b])))
          unknown_reads++;
        send_left--;
        if (send_low_next) begin
          send_out.push_back(data_flit(word[31:0], send_left == 0));
          send_low_next = 1'b0;
        end else begin
          send_out.push_back(data_flit(word[63:32], send_left == 0));
          send_low_next = 1'b1;
          buf_rptr[b] = (buf_rptr[b] + 1) % buf_size[b];
          buf_count[b]--;
          if (pending[b].size() > 0)
            settle(b);
        end
      end
      if (send_left == 0)
        send_active = 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // MAC
    // ------------------------------------------------------------------------

    function void mac_start(bit clear);
      int length = (mac_len == 0) ? 0 : int'(mac_len);
      if (clear)
        for (int i = 0; i < 8; i++)
          mac_acc[i] = '0;
      mac_unknown = 1'b0;
      for (int k = 0; k < length; k++) begin
        int a_index = (mac_a + k) & 'h1FF;
        int w_index = 'h200 | ((mac_w + k) & 'h1FF);
        bit [63:0] a_word = bank[a_index];
        bit [63:0] w_word = bank[w_index];
        if (!word_known(a_index) || !word_known(w_index))
          mac_unknown = 1'b1;
        for (int i = 0; i < 8; i++) begin
          int lane = (8 * k + i) % lanes;
          int product = int'($signed(a_word[8*i +: 8])) * int'($signed(w_word[8*i +: 8]));
          mac_acc[lane] = mac_acc[lane] + 32'(product);
        end
      end
      mac_res = '0;
      for (int i = 0; i < lanes; i++)
        mac_res[8*i +: 8] = saturate_int8(int'($signed(mac_acc[i]) >>> mac_shift));
      mac_cycles = mac_ideal_cycles(length, lanes);
      if (mac_out[16]) begin
        bank_write(mac_out[9:0], mac_res);
        if (mac_unknown)
          known[mac_out[9:0]] = '0;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Register writes (ring offsets; returns the ring status)
    // ------------------------------------------------------------------------

    function bit [1:0] reg_write(bit [15:0] addr, bit [31:0] value);
      int index;
      if (addr >= RING_BANK_A && addr < RING_BANK_W + 'h1000) begin
        int word = ((addr >= RING_BANK_W) ? 'h200 : 0) | ((addr & 'hFFF) >> 3);
        if (addr[1:0] != 0)
          return RING_UNMAPPED;
        if (addr[2])
          bank_write(word, {value, 32'h0}, 8'hF0);
        else
          bank_write(word, {32'h0, value}, 8'h0F);
        return RING_OK;
      end
      if (addr >= RING_IMEM && addr < RING_IMEM + 'h400) begin
        imem[(addr - RING_IMEM) >> 2] = value;
        return RING_OK;
      end
      if (addr >= 'h1000 || addr[1:0] != 0)
        return RING_UNMAPPED;
      if (addr >= REG_STREAM_MAP && addr < REG_STREAM_MAP + 'h80) begin
        stream_map[(addr - REG_STREAM_MAP) >> 2] = value[3:0];
        return RING_OK;
      end
      if (addr >= REG_ROUTE && addr < REG_ROUTE + 'h80) begin
        route[(addr - REG_ROUTE) >> 2] = value[3:0];
        return RING_OK;
      end
      if (addr >= REG_BUF_CFG && addr < REG_BUF_CFG + 'h20) begin
        index = (addr - REG_BUF_CFG) >> 2;
        buf_base[index] = value[9:0];
        buf_size[index] = value[25:16];
        buf_rptr[index] = 0;
        buf_wptr[index] = 0;
        buf_count[index] = 0;
        pending[index].clear();
        return RING_OK;
      end
      if (addr >= REG_BUF_COUNT && addr < REG_BUF_COUNT + 'h20)
        return RING_OK;
      if (addr >= REG_BUF_PUSH && addr < REG_BUF_PUSH + 'h20) begin
        index = (addr - REG_BUF_PUSH) >> 2;
        if (buf_size[index] == 0)
          return RING_OK;
        buf_wptr[index] = (buf_wptr[index] + int'(value)) % buf_size[index];
        buf_count[index] += int'(value);
        if (send_active && send_buffer == index)
          send_progress();
        return RING_OK;
      end
      if (addr >= REG_BUF_POP && addr < REG_BUF_POP + 'h20) begin
        index = (addr - REG_BUF_POP) >> 2;
        if (buf_size[index] == 0)
          return RING_OK;
        buf_rptr[index] = (buf_rptr[index] + int'(value)) % buf_size[index];
        buf_count[index] -= int'(value);
        settle(index);
        return RING_OK;
      end
      if (addr >= REG_BUF_RPTR && addr < REG_BUF_WPTR + 'h20)
        return RING_OK;
      if (addr >= REG_MAC_ACC && addr < REG_MAC_RES_HI + 4)
        return RING_OK;
      case (addr)
        REG_CTRL: begin
          ctrl_run = value[0];
          halted = 1'b0;
          fault = 1'b0;
        end
        REG_STATUS:     errors = errors & ~value[5:2];
        REG_OUT_EN:     out_en = value[3:0];
        REG_MAC_CYCLES: ;
        REG_SEND:       send_start(value);
        REG_SEND_HDR:   send_hdr = {value[31:5], 5'h0};
        REG_MAC_A:      mac_a = value[8:0];
        REG_MAC_W:      mac_w = value[8:0];
        REG_MAC_LEN:    mac_len = value[9:0];
        REG_MAC_SHIFT:  mac_shift = value[4:0];
        REG_MAC_OUT:    mac_out = {value[16], 6'h0, value[9:0]};
        REG_MAC_CTRL:   if (value[0]) mac_start(value[1]);
        REG_BAR:        if (value[0]) bar_waiting = 1'b1;
        default:        return RING_UNMAPPED;
      endcase
      return RING_OK;
    endfunction

    // ------------------------------------------------------------------------
    // Register reads (returns 0 when the value is not predictable)
    // ------------------------------------------------------------------------

    function bit reg_read(bit [15:0] addr, output bit [31:0] value, output bit [1:0] status);
      int index;
      value = '0;
      status = RING_OK;
      if (addr >= RING_BANK_A && addr < RING_BANK_W + 'h1000) begin
        int word = ((addr >= RING_BANK_W) ? 'h200 : 0) | ((addr & 'hFFF) >> 3);
        value = addr[2] ? bank[word][63:32] : bank[word][31:0];
        return addr[2] ? known[word][7:4] == 4'hF : known[word][3:0] == 4'hF;
      end
      if (addr >= RING_IMEM && addr < RING_IMEM + 'h400) begin
        value = imem[(addr - RING_IMEM) >> 2];
        return 1'b1;
      end
      if (addr >= 'h1000 || addr[1:0] != 0) begin
        status = RING_UNMAPPED;
        return 1'b1;
      end
      if (addr >= REG_STREAM_MAP && addr < REG_STREAM_MAP + 'h80) begin
        value = 32'(stream_map[(addr - REG_STREAM_MAP) >> 2]);
        return 1'b1;
      end
      if (addr >= REG_ROUTE && addr < REG_ROUTE + 'h80) begin
        value = 32'(route[(addr - REG_ROUTE) >> 2]);
        return 1'b1;
      end
      if (addr >= REG_BUF_CFG && addr < REG_BUF_CFG + 'h20) begin
        index = (addr - REG_BUF_CFG) >> 2;
        value = {6'h0, buf_size[index], 6'h0, buf_base[index]};
        return 1'b1;
      end
      if (addr >= REG_BUF_COUNT && addr < REG_BUF_COUNT + 'h20) begin
        value = 32'(buf_count[(addr - REG_BUF_COUNT) >> 2]);
        return 1'b1;
      end
      if (addr >= REG_BUF_PUSH && addr < REG_BUF_POP + 'h20)
        return 1'b0;
      if (addr >= REG_BUF_RPTR && addr < REG_BUF_RPTR + 'h20) begin
        value = 32'(buf_rptr[(addr - REG_BUF_RPTR) >> 2]);
        return 1'b1;
      end
      if (addr >= REG_BUF_WPTR && addr < REG_BUF_WPTR + 'h20) begin
        value = 32'(buf_wptr[(addr - REG_BUF_WPTR) >> 2]);
        return 1'b1;
      end
      if (addr >= REG_MAC_ACC && addr < REG_MAC_ACC + 'h20) begin
        index = (addr - REG_MAC_ACC) >> 2;
        value = (index < lanes) ? mac_acc[index] : 32'h0;
        return !mac_unknown;
      end
      case (addr)
        REG_CTRL:       value = 32'(ctrl_run);
        REG_STATUS:     value = {26'h0, errors, fault, halted};
        REG_OUT_EN:     value = 32'(out_en);
        REG_MAC_CYCLES: value = 32'(mac_cycles);
        REG_SEND:       value = 32'(send_active);
        REG_SEND_HDR:   value = send_hdr;
        REG_MAC_A:      value = 32'(mac_a);
        REG_MAC_W:      value = 32'(mac_w);
        REG_MAC_LEN:    value = 32'(mac_len);
        REG_MAC_SHIFT:  value = 32'(mac_shift);
        REG_MAC_OUT:    value = 32'(mac_out);
        REG_MAC_CTRL:   value = 32'h0;
        REG_MAC_RES_LO: begin
          value = mac_res[31:0];
          return !mac_unknown;
        end
        REG_MAC_RES_HI: begin
          value = mac_res[63:32];
          return !mac_unknown;
        end
        REG_BAR:        value = 32'(bar_waiting);
        default: begin
          status = RING_UNMAPPED;
          return 1'b1;
        end
      endcase
      return 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Core instruction-set model
    // ------------------------------------------------------------------------

    // Runs the program in imem from PC 0 until ecall/ebreak (returns 1), a fault
    // (returns 2) or the step limit (returns 0). Register reads return the model
    // value, and BAR reads 0, as if every barrier was released.
    function int core_run(int max_steps);
      bit [31:0] x [16];
      bit [31:0] pc = 0;
      for (int r = 0; r < 16; r++)
        x[r] = '0;
      for (int step = 0; step < max_steps; step++) begin
        bit [31:0] instr;
        bit [31:0] next_pc;
        bit [6:0]  opcode;
        bit [2:0]  funct3;
        int        rd;
        int        rs1;
        int        rs2;
        bit [31:0] imm_i;
        bit [31:0] imm_s;
        bit [31:0] imm_b;
        bit [31:0] imm_j;
        bit [31:0] a;
        bit [31:0] b;
        bit [31:0] result;
        bit        writes;
        bit        has_rd;
        bit        has_rs1;
        bit        has_rs2;
        if (pc > 'h3FC || pc[1:0] != 0)
          return core_stop(2);
        instr = imem[pc[9:2]];
        opcode = instr[6:0];
        funct3 = instr[14:12];
        rd = instr[11:7];
        rs1 = instr[19:15];
        rs2 = instr[24:20];
        imm_i = {{20{instr[31]}}, instr[31:20]};
        imm_s = {{20{instr[31]}}, instr[31:25], instr[11:7]};
        imm_b = {{19{instr[31]}}, instr[31], instr[7], instr[30:25], instr[11:8], 1'b0};
        imm_j = {{11{instr[31]}}, instr[31], instr[19:12], instr[20], instr[30:21], 1'b0};

        // RV32E register limit, only on the fields that a format has
        has_rd  = opcode inside {OPC_LUI, OPC_AUIPC, OPC_JAL, OPC_JALR, OPC_LOAD, OPC_IMM, OPC_OP};
        has_rs1 = opcode inside {OPC_JALR, OPC_BRANCH, OPC_LOAD, OPC_STORE, OPC_IMM, OPC_OP};
        has_rs2 = opcode inside {OPC_BRANCH, OPC_STORE, OPC_OP};
        if ((has_rd && rd > 15) || (has_rs1 && rs1 > 15) || (has_rs2 && rs2 > 15))
          return core_stop(2);
        a = x[rs1 & 15];
        b = x[rs2 & 15];
        next_pc = pc + 4;
        writes = 1'b0;
        result = '0;
        case (opcode)
          OPC_LUI: begin
            result = {instr[31:12], 12'h0};
            writes = 1'b1;
          end
          OPC_AUIPC: begin
            result = pc + {instr[31:12], 12'h0};
            writes = 1'b1;
          end
          OPC_JAL: begin
            result = pc + 4;
            writes = 1'b1;
            next_pc = pc + imm_j;
          end
          OPC_JALR: begin
            result = pc + 4;
            writes = 1'b1;
            next_pc = (a + imm_i) & ~32'h1;
          end
          OPC_BRANCH: begin
            bit taken;
            case (funct3)
              3'b000:  taken = (a == b);
              3'b001:  taken = (a != b);
              3'b100:  taken = ($signed(a) < $signed(b));
              3'b101:  taken = ($signed(a) >= $signed(b));
              3'b110:  taken = (a < b);
              3'b111:  taken = (a >= b);
              default: return core_stop(2);
            endcase
            if (taken)
              next_pc = pc + imm_b;
          end
          OPC_LOAD: begin
            if (!core_load(a + imm_i, funct3, result))
              return core_stop(2);
            writes = 1'b1;
          end
          OPC_STORE: begin
            if (!core_store(a + imm_s, funct3, b))
              return core_stop(2);
          end
          OPC_IMM, OPC_OP: begin
            bit [31:0] operand = (opcode == OPC_IMM) ? imm_i : b;
            bit        alt = instr[30] && (opcode == OPC_OP || funct3 == 3'b101);
            case (funct3)
              3'b000:  result = (alt && opcode == OPC_OP) ? a - operand : a + operand;
              3'b001:  result = a << operand[4:0];
              3'b010:  result = 32'($signed(a) < $signed(operand));
              3'b011:  result = 32'(a < operand);
              3'b100:  result = a ^ operand;
              3'b101:  result = alt ? 32'($signed(a) >>> operand[4:0]) : a >> operand[4:0];
              3'b110:  result = a | operand;
              default: result = a & operand;
            endcase
            writes = 1'b1;
          end
          OPC_FENCE: ;
          OPC_SYSTEM: begin
            if (instr == rv_ecall() || instr == rv_ebreak())
              return core_stop(1);
            return core_stop(2);
          end
          default: return core_stop(2);
        endcase
        if (writes && rd != 0)
          x[rd] = result;
        pc = next_pc;
      end
      return 0;
    endfunction

    function int core_stop(int reason);
      if (reason == 1)
        halted = 1'b1;
      else
        fault = 1'b1;
      return reason;
    endfunction

    function bit core_load(bit [31:0] addr, bit [2:0] funct3, output bit [31:0] value);
      int size = (funct3[1:0] == 2'b00) ? 1 : (funct3[1:0] == 2'b01) ? 2 : 4;
      value = '0;
      if (addr % size != 0)
        return 1'b0;
      if (addr >= CORE_BANK_BASE && addr < CORE_BANK_BASE + 'h2000) begin
        int        word = (addr - CORE_BANK_BASE) >> 3;
        bit [63:0] data = bank[word] >> (8 * addr[2:0]);
        if (((known[word] >> addr[2:0]) & 8'((1 << size) - 1)) != 8'((1 << size) - 1))
          unknown_reads++;
        case (funct3)
          3'b000:  value = {{24{data[7]}}, data[7:0]};
          3'b001:  value = {{16{data[15]}}, data[15:0]};
          3'b010:  value = data[31:0];
          3'b100:  value = {24'h0, data[7:0]};
          3'b101:  value = {16'h0, data[15:0]};
          default: return 1'b0;
        endcase
        return 1'b1;
      end
      if (addr >= CORE_REG_BASE && addr < CORE_REG_BASE + 'h1000 && funct3 == 3'b010) begin
        bit [1:0] status;
        void'(reg_read(16'(addr - CORE_REG_BASE), value, status));
        if (addr - CORE_REG_BASE == REG_BAR)
          value = '0;
        return status == RING_OK;
      end
      return 1'b0;
    endfunction

    function bit core_store(bit [31:0] addr, bit [2:0] funct3, bit [31:0] value);
      int size = (funct3 == 3'b000) ? 1 : (funct3 == 3'b001) ? 2 : 4;
      if (funct3 > 3'b010 || addr % size != 0)
        return 1'b0;
      if (addr >= CORE_BANK_BASE && addr < CORE_BANK_BASE + 'h2000) begin
        int        word = (addr - CORE_BANK_BASE) >> 3;
        bit [7:0]  enables = 8'((1 << size) - 1) << addr[2:0];
        bit [63:0] data = 64'(value) << (8 * addr[2:0]);
        bank_write(word, data, enables);
        return 1'b1;
      end
      if (addr >= CORE_REG_BASE && addr < CORE_REG_BASE + 'h1000 && funct3 == 3'b010) begin
        bit [15:0] offset = 16'(addr - CORE_REG_BASE);
        return reg_write(offset, value) == RING_OK;
      end
      return 1'b0;
    endfunction

  endclass

endpackage
