// ============================================================================
// tile_core.sv : RV32E five-stage pipeline of the tile
// ============================================================================

module tile_core (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        run,
  output logic        halted,
  output logic        fault,

  output logic [7:0]  imem_addr,
  output logic        imem_ce,
  input  logic [31:0] imem_rdata,
  input  logic        imem_stall,

  output logic        core_req,
  output logic        core_we,
  output logic [9:0]  core_addr,
  output logic [7:0]  core_be,
  output logic [63:0] core_wdata,
  input  logic        core_done,
  input  logic [63:0] core_rdata,

  output logic        creg_valid,
  output logic        creg_write,
  output logic [11:0] creg_addr,
  output logic [31:0] creg_wdata,
  input  logic        creg_ready,
  input  logic [31:0] creg_rdata
);

  // ==========================================================================
  // Stage registers
  // ==========================================================================

  // fetch
  logic        active;
  logic [9:2]  fetch_pc;
  logic        fetch_bad;

  // decode
  logic        id_valid;
  logic        id_use_sram;
  logic        id_bad;
  logic [9:2]  id_pc;
  logic [31:0] id_hold;

  // execute
  logic        ex_valid;
  logic        ex_halt;
  logic        ex_fault;
  logic [3:0]  ex_rd;
  logic        ex_rd_we;
  logic [31:0] ex_rs1_value;
  logic [31:0] ex_rs2_value;
  logic        ex_fwd_a_mem;
  logic        ex_fwd_a_wb;
  logic        ex_fwd_b_mem;
  logic        ex_fwd_b_wb;
  logic [31:0] ex_imm;
  logic [10:2] ex_link;
  logic [9:2]  ex_target;
  logic        ex_target_bad;
  logic [3:0]  ex_alu_op;
  logic        ex_subtract;
  logic        ex_use_imm;
  logic [2:0]  ex_funct3;
  logic        ex_load;
  logic        ex_store;
  logic        ex_branch;
  logic        ex_jal;
  logic        ex_jalr;
  logic        ex_pass_imm;

  // memory
  logic        mem_valid;
  logic        mem_bank;
  logic        mem_creg;
  logic        mem_halt;
  logic        mem_fault;
  logic [3:0]  mem_rd;
  logic        mem_rd_we;
  logic        mem_load;
  logic        mem_write;
  logic [2:0]  mem_funct3;
  logic [31:0] mem_result;
  logic [7:0]  mem_be;
  logic [31:0] mem_wdata;

  // write-back
  logic        wb_we;
  logic [3:0]  wb_rd;
  logic [31:0] wb_value;

  // ==========================================================================
  // Pipeline control
  // ==========================================================================

  logic clear;
  logic stop;
  logic freeze;
  logic load_use;
  logic redirect;
  logic id_take;
  logic ex_taken;

  assign clear    = !rst_n || !run;
  assign stop     = mem_valid && (mem_halt || mem_fault);
  assign freeze   = (mem_bank && !core_done) || (mem_creg && !creg_ready);
  assign redirect = ex_valid && ex_taken && !freeze;
  assign id_take  = !freeze && !load_use && !redirect;

  always_ff @(posedge clk) begin
    if (clear) begin
      active <= 1'b0;
      halted <= 1'b0;
      fault  <= 1'b0;
    end else if (stop) begin
      active <= 1'b0;
      halted <= mem_halt;
      fault  <= mem_fault;
    end else if (!halted && !fault) begin
      active <= 1'b1;
    end
  end

  // ==========================================================================
  // Fetch
  // ==========================================================================

  logic       fetch_read;
  logic       fetch_out;
  logic [9:2] fetch_next;
  logic       fetch_carry;
  logic [9:2] redirect_pc;
  logic       redirect_bad;

  assign imem_ce     = active && !fetch_bad;
  assign imem_addr   = fetch_pc;

  // A fetch address beyond the SRAM still enters decode, as a fault marker
  assign fetch_read  = imem_ce && !imem_stall;
  assign fetch_out   = active && (fetch_bad || !imem_stall);

  assign {fetch_carry, fetch_next} = {1'b0, fetch_pc} + 9'd1;

  always_ff @(posedge clk) begin
    if (clear) begin
      fetch_pc  <= '0;
      fetch_bad <= 1'b0;
    end else if (redirect) begin
      fetch_pc  <= redirect_pc;
      fetch_bad <= redirect_bad;
    end else if (id_take && fetch_read) begin
      fetch_pc  <= fetch_next;
      fetch_bad <= fetch_carry;
    end
  end

  // ==========================================================================
  // Decode
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (clear || stop || redirect) begin
      id_valid    <= 1'b0;
      id_use_sram <= 1'b0;
    end else if (id_take) begin
      id_valid    <= fetch_out;
      id_use_sram <= fetch_read;
    end else begin
      id_use_sram <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (id_take) begin
      id_bad <= fetch_bad;
      id_pc  <= fetch_pc;
    end
  end

  // The SRAM output is valid only in the cycle after a read, so a stalled
  // instruction is kept in id_hold and taken from there.
  always_ff @(posedge clk) begin
    if (id_use_sram) begin
      id_hold <= imem_rdata;
    end
  end

  logic [31:0] id_instr;

  assign id_instr = id_use_sram ? imem_rdata : id_hold;

  // instruction fields
  logic        dec_legal;
  logic        dec_halt;
  logic [3:0]  dec_rs1;
  logic [3:0]  dec_rs2;
  logic [3:0]  dec_rd;
  logic        dec_uses_rs1;
  logic        dec_uses_rs2;
  logic        dec_writes_rd;
  logic [31:0] dec_imm;
  logic [31:0] dec_offset;
  logic [3:0]  dec_alu_op;
  logic        dec_subtract;
  logic        dec_use_imm;
  logic        dec_load;
  logic        dec_store;
  logic        dec_branch;
  logic        dec_jal;
  logic        dec_jalr;
  logic        dec_lui;
  logic        dec_auipc;

  tile_core_decode u_decode (
    .instr     (id_instr),
    .legal     (dec_legal),
    .halt      (dec_halt),
    .rs1       (dec_rs1),
    .rs2       (dec_rs2),
    .rd        (dec_rd),
    .uses_rs1  (dec_uses_rs1),
    .uses_rs2  (dec_uses_rs2),
    .writes_rd (dec_writes_rd),
    .imm       (dec_imm),
    .offset    (dec_offset),
    .alu_op    (dec_alu_op),
    .subtract  (dec_subtract),
    .use_imm   (dec_use_imm),
    .is_load   (dec_load),
    .is_store  (dec_store),
    .is_branch (dec_branch),
    .is_jal    (dec_jal),
    .is_jalr   (dec_jalr),
    .is_lui    (dec_lui),
    .is_auipc  (dec_auipc)
  );

  logic id_real;
  logic id_good;

  assign id_real = id_valid && !id_bad;
  assign id_good = !id_bad && dec_legal;

  // load-use interlock
  logic ex_writes_rs1;
  logic ex_writes_rs2;

  assign ex_writes_rs1 = dec_uses_rs1 && dec_rs1 == ex_rd;
  assign ex_writes_rs2 = dec_uses_rs2 && dec_rs2 == ex_rd;
  assign load_use      = id_real && ex_valid && ex_load && ex_rd_we && (ex_writes_rs1 || ex_writes_rs2);

  // register read with write-back bypass
  logic [31:0] rf_rs1_value;
  logic [31:0] rf_rs2_value;
  logic [31:0] id_rs1_value;
  logic [31:0] id_rs2_value;

  tile_core_regfile u_regfile (
    .clk          (clk),
    .read_addr_a  (dec_rs1),
    .read_data_a  (rf_rs1_value),
    .read_addr_b  (dec_rs2),
    .read_data_b  (rf_rs2_value),
    .write_enable (wb_we),
    .write_addr   (wb_rd),
    .write_data   (wb_value)
  );

  assign id_rs1_value = (wb_we && wb_rd == dec_rs1) ? wb_value : rf_rs1_value;
  assign id_rs2_value = (wb_we && wb_rd == dec_rs2) ? wb_value : rf_rs2_value;

  // branch and jump targets, link value
  logic [31:0] id_target;
  logic [10:2] id_link;
  logic [31:0] id_imm;

  assign id_target = {22'd0, id_pc, 2'b00} + dec_offset;
  assign id_link   = {1'b0, id_pc} + 9'd1;

  // AUIPC needs no adder because the low 12 bits of its immediate are zero
  // and the PC stays below 0x400.
  assign id_imm    = dec_auipc ? {dec_imm[31:12], 2'b00, id_pc, 2'b00} : dec_imm;

  // ==========================================================================
  // Decode to execute
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (clear || stop) begin
      ex_valid <= 1'b0;
    end else if (!freeze) begin
      ex_valid <= id_valid && !redirect && !load_use;
    end
  end

  // Forwarding selects are resolved here and registered: the producer now in
  // execute will be in memory, and the one in memory will be in write-back.
  always_ff @(posedge clk) begin
    if (!freeze) begin
      ex_halt       <= id_good && dec_halt;
      ex_fault      <= !id_good;
      ex_rd         <= dec_rd;
      ex_rd_we      <= id_good && dec_writes_rd && dec_rd != 4'd0;
      ex_rs1_value  <= id_rs1_value;
      ex_rs2_value  <= id_rs2_value;
      ex_fwd_a_mem  <= ex_valid && ex_rd_we && ex_rd == dec_rs1;
      ex_fwd_a_wb   <= mem_valid && mem_rd_we && mem_rd == dec_rs1;
      ex_fwd_b_mem  <= ex_valid && ex_rd_we && ex_rd == dec_rs2;
      ex_fwd_b_wb   <= mem_valid && mem_rd_we && mem_rd == dec_rs2;
      ex_imm        <= id_imm;
      ex_link       <= id_link;
      ex_target     <= id_target[9:2];
      ex_target_bad <= id_target[31:10] != 22'd0 || id_target[1:0] != 2'b00;
      ex_alu_op     <= dec_alu_op;
      ex_subtract   <= dec_subtract;
      ex_use_imm    <= dec_use_imm;
      ex_funct3     <= id_instr[14:12];
      ex_load       <= id_good && dec_load;
      ex_store      <= id_good && dec_store;
      ex_branch     <= id_good && dec_branch;
      ex_jal        <= id_good && dec_jal;
      ex_jalr       <= id_good && dec_jalr;
      ex_pass_imm   <= dec_lui || dec_auipc;
    end
  end

  // ==========================================================================
  // Execute
  // ==========================================================================

  logic [31:0] op_a;
  logic [31:0] op_b;
  logic [31:0] alu_b;

  assign op_a  = ex_fwd_a_mem ? mem_result : ex_fwd_a_wb ? wb_value : ex_rs1_value;
  assign op_b  = ex_fwd_b_mem ? mem_result : ex_fwd_b_wb ? wb_value : ex_rs2_value;
  assign alu_b = ex_use_imm ? ex_imm : op_b;

  // adder and compare
  logic [31:0] sum;
  logic        carry;
  logic        less_signed;
  logic        less_unsigned;
  logic        equal;

  assign {carry, sum}  = {1'b0, op_a} + {1'b0, alu_b ^ {32{ex_subtract}}} + {32'd0, ex_subtract};
  assign less_signed   = (op_a[31] ^ alu_b[31]) ? op_a[31] : sum[31];
  assign less_unsigned = !carry;
  assign equal         = op_a == op_b;

  // shifter, one right shifter with the operand reversed for left shifts
  logic        shift_left;
  logic [31:0] shift_in;
  logic [31:0] shift_out;
  logic [31:0] shifted;

  assign shift_left = ex_alu_op[2:0] == 3'b001;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      shift_in[i] = shift_left ? op_a[31-i] : op_a[i];
    end
  end

  assign shift_out  = 32'(signed'({ex_alu_op[3] && op_a[31], shift_in}) >>> alu_b[4:0]);

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      shifted[i] = shift_left ? shift_out[31-i] : shift_out[i];
    end
  end

  // result
  logic [31:0] alu_result;
  logic [31:0] ex_result;

  always_comb begin
    unique case (ex_alu_op[2:0])
      3'b000  : alu_result = sum;
      3'b001  : alu_result = shifted;
      3'b010  : alu_result = {31'd0, less_signed};
      3'b011  : alu_result = {31'd0, less_unsigned};
      3'b100  : alu_result = op_a ^ alu_b;
      3'b101  : alu_result = shifted;
      3'b110  : alu_result = op_a | alu_b;
      default : alu_result = op_a & alu_b;
    endcase
  end

  always_comb begin
    if (ex_pass_imm) begin
      ex_result = ex_imm;
    end else if (ex_jal || ex_jalr) begin
      ex_result = {21'd0, ex_link, 2'b00};
    end else begin
      ex_result = alu_result;
    end
  end

  // branch resolution
  logic condition;

  always_comb begin
    unique case (ex_funct3)
      3'b000  : condition = equal;
      3'b001  : condition = !equal;
      3'b100  : condition = less_signed;
      3'b101  : condition = !less_signed;
      3'b110  : condition = less_unsigned;
      3'b111  : condition = !less_unsigned;
      default : condition = 1'b0;
    endcase
  end

  assign ex_taken     = ex_jal || ex_jalr || (ex_branch && condition);
  assign redirect_pc  = ex_jalr ? sum[9:2] : ex_target;
  assign redirect_bad = ex_jalr ? (sum[31:10] != 22'd0 || sum[1]) : ex_target_bad;

  // ==========================================================================
  // Data address map
  // ==========================================================================

  // The register port returns no error, so unlisted offsets fault here
  function automatic logic register_mapped(input logic [11:0] offset);
    register_mapped = offset <  12'h010 ||
                      (offset >= 12'h080 && offset < 12'h180) ||
                      (offset >= 12'h200 && offset < 12'h220) ||
                      (offset >= 12'h240 && offset < 12'h2E0) ||
                      offset == 12'h300 ||
                      offset == 12'h304 ||
                      (offset >= 12'h400 && offset < 12'h418) ||
                      (offset >= 12'h420 && offset < 12'h448) ||
                      offset == 12'h500;
  endfunction

  logic        access;
  logic        in_bank;
  logic        in_registers;
  logic        misaligned;
  logic        access_bank;
  logic        access_registers;
  logic        access_fault;
  logic [7:0]  lane_mask;
  logic [7:0]  byte_enable;
  logic [31:0] store_data;

  assign access           = ex_load || ex_store;
  assign in_bank          = sum[31:13] == 19'h08000;
  assign in_registers     = sum[31:12] == 20'h20000 && register_mapped({sum[11:2], 2'b00});
  assign misaligned       = (ex_funct3[1:0] == 2'b01 && sum[0]) ||
                            (ex_funct3[1:0] == 2'b10 && sum[1:0] != 2'b00);
  assign access_bank      = access && in_bank && !misaligned;
  assign access_registers = access && in_registers && ex_funct3[1:0] == 2'b10 && !misaligned;
  assign access_fault     = access && !access_bank && !access_registers;

  // byte lanes, data replicated so no shifter is needed
  always_comb begin
    unique case (ex_funct3[1:0])
      2'b00   : lane_mask = 8'b0000_0001;
      2'b01   : lane_mask = 8'b0000_0011;
      default : lane_mask = 8'b0000_1111;
    endcase
  end

  assign byte_enable = lane_mask << sum[2:0];

  always_comb begin
    unique case (ex_funct3[1:0])
      2'b00   : store_data = {4{op_b[7:0]}};
      2'b01   : store_data = {2{op_b[15:0]}};
      default : store_data = op_b;
    endcase
  end

  // ==========================================================================
  // Execute to memory
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (clear || stop) begin
      mem_valid <= 1'b0;
    end else if (!freeze) begin
      mem_valid <= ex_valid;
    end
  end

  // A request already presented is held until it completes, even when run
  // falls, because the bank and register ports require it. One not yet
  // presented is withdrawn before it shows.
  logic mem_presented;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_presented <= 1'b0;
    end else begin
      mem_presented <= (core_req && !core_done) || (creg_valid && !creg_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_bank  <= 1'b0;
      mem_creg  <= 1'b0;
      mem_write <= 1'b0;
    end else if (!run) begin
      if (core_done || !mem_presented) begin
        mem_bank <= 1'b0;
      end
      if (creg_ready || !mem_presented) begin
        mem_creg <= 1'b0;
      end
    end else if (stop) begin
      mem_bank  <= 1'b0;
      mem_creg  <= 1'b0;
    end else if (!freeze) begin
      mem_bank  <= ex_valid && access_bank;
      mem_creg  <= ex_valid && access_registers;
      mem_write <= ex_store;
    end
  end

  always_ff @(posedge clk) begin
    if (!freeze) begin
      mem_halt   <= ex_halt;
      mem_fault  <= ex_fault || access_fault;
      mem_rd     <= ex_rd;
      mem_rd_we  <= ex_rd_we;
      mem_load   <= ex_load;
      mem_funct3 <= ex_funct3;
      mem_result <= ex_result;
      mem_be     <= byte_enable;
      mem_wdata  <= store_data;
    end
  end

  // ==========================================================================
  // Memory
  // ==========================================================================

  assign core_req   = mem_bank && (run || mem_presented);
  assign core_we    = mem_write;
  assign core_addr  = {mem_result[12], mem_result[11:3]};
  assign core_be    = mem_be;
  assign core_wdata = {mem_wdata, mem_wdata};

  assign creg_valid = mem_creg && (run || mem_presented);
  assign creg_write = mem_write;
  assign creg_addr  = mem_result[11:0];
  assign creg_wdata = mem_wdata;

  // load alignment and extension
  logic [31:0] load_word;
  logic [15:0] load_half;
  logic [7:0]  load_byte;
  logic        load_signed;
  logic [31:0] load_value;
  logic [31:0] mem_value;

  assign load_word   = mem_result[2] ? core_rdata[63:32] : core_rdata[31:0];
  assign load_half   = mem_result[1] ? load_word[31:16] : load_word[15:0];
  assign load_byte   = mem_result[0] ? load_half[15:8] : load_half[7:0];
  assign load_signed = !mem_funct3[2];

  always_comb begin
    unique case (mem_funct3[1:0])
      2'b00   : load_value = {{24{load_signed && load_byte[7]}}, load_byte};
      2'b01   : load_value = {{16{load_signed && load_half[15]}}, load_half};
      default : load_value = load_word;
    endcase
  end

  always_comb begin
    if (mem_load && mem_creg) begin
      mem_value = creg_rdata;
    end else if (mem_load) begin
      mem_value = load_value;
    end else begin
      mem_value = mem_result;
    end
  end

  // ==========================================================================
  // Write-back
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (clear || stop) begin
      wb_we <= 1'b0;
    end else if (!freeze) begin
      wb_we <= mem_valid && mem_rd_we;
    end
  end

  always_ff @(posedge clk) begin
    if (!freeze) begin
      wb_rd    <= mem_rd;
      wb_value <= mem_value;
    end
  end

endmodule
