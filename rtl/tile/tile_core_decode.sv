// ============================================================================
// tile_core_decode.sv : RV32E instruction decoder of the core
// ============================================================================

module tile_core_decode (
  input  logic [31:0] instr,

  output logic        legal,
  output logic        halt,

  output logic [3:0]  rs1,
  output logic [3:0]  rs2,
  output logic [3:0]  rd,
  output logic        uses_rs1,
  output logic        uses_rs2,
  output logic        writes_rd,

  output logic [31:0] imm,
  output logic [31:0] offset,

  output logic [3:0]  alu_op,
  output logic        subtract,
  output logic        use_imm,
  output logic        is_load,
  output logic        is_store,
  output logic        is_branch,
  output logic        is_jal,
  output logic        is_jalr,
  output logic        is_lui,
  output logic        is_auipc
);

  // ==========================================================================
  // Opcodes
  // ==========================================================================

  localparam logic [6:0] OPC_LUI    = 7'b0110111;
  localparam logic [6:0] OPC_AUIPC  = 7'b0010111;
  localparam logic [6:0] OPC_JAL    = 7'b1101111;
  localparam logic [6:0] OPC_JALR   = 7'b1100111;
  localparam logic [6:0] OPC_BRANCH = 7'b1100011;
  localparam logic [6:0] OPC_LOAD   = 7'b0000011;
  localparam logic [6:0] OPC_STORE  = 7'b0100011;
  localparam logic [6:0] OPC_OP_IMM = 7'b0010011;
  localparam logic [6:0] OPC_OP     = 7'b0110011;
  localparam logic [6:0] OPC_FENCE  = 7'b0001111;
  localparam logic [6:0] OPC_SYSTEM = 7'b1110011;

  logic [6:0] opcode;
  logic [2:0] funct3;
  logic [6:0] funct7;

  assign opcode = instr[6:0];
  assign funct3 = instr[14:12];
  assign funct7 = instr[31:25];

  assign rs1    = instr[18:15];
  assign rs2    = instr[23:20];
  assign rd     = instr[10:7];

  // ==========================================================================
  // Instruction classes
  // ==========================================================================

  logic op_lui;
  logic op_auipc;
  logic op_jal;
  logic op_jalr;
  logic op_branch;
  logic op_load;
  logic op_store;
  logic op_imm;
  logic op_reg;
  logic op_fence;
  logic op_system;

  assign op_lui    = opcode == OPC_LUI;
  assign op_auipc  = opcode == OPC_AUIPC;
  assign op_jal    = opcode == OPC_JAL;
  assign op_jalr   = opcode == OPC_JALR;
  assign op_branch = opcode == OPC_BRANCH;
  assign op_load   = opcode == OPC_LOAD;
  assign op_store  = opcode == OPC_STORE;
  assign op_imm    = opcode == OPC_OP_IMM;
  assign op_reg    = opcode == OPC_OP;
  assign op_fence  = opcode == OPC_FENCE;
  assign op_system = opcode == OPC_SYSTEM;

  // ==========================================================================
  // Legality
  // ==========================================================================

  logic shift_funct3;
  logic shift_ok;
  logic reg_ok;
  logic format_ok;
  logic register_ok;

  assign shift_funct3 = funct3 == 3'b001 || funct3 == 3'b101;
  assign shift_ok     = funct7 == 7'b0000000 || (funct7 == 7'b0100000 && funct3 == 3'b101);
  assign reg_ok       = funct7 == 7'b0000000 ||
                        (funct7 == 7'b0100000 && (funct3 == 3'b000 || funct3 == 3'b101));

  // ECALL and EBREAK differ in bit 20 only; every other SYSTEM encoding is a CSR access
  assign halt = op_system && instr[31:21] == 11'b0 && instr[19:7] == 13'b0;

  always_comb begin
    unique case (1'b1)
      op_lui, op_auipc, op_jal : format_ok = 1'b1;
      op_jalr                  : format_ok = funct3 == 3'b000;
      op_branch                : format_ok = funct3 != 3'b010 && funct3 != 3'b011;
      op_load                  : format_ok = funct3 != 3'b011 && funct3[2:1] != 2'b11;
      op_store                 : format_ok = funct3[2] == 1'b0 && funct3[1:0] != 2'b11;
      op_imm                   : format_ok = !shift_funct3 || shift_ok;
      op_reg                   : format_ok = reg_ok;
      op_fence                 : format_ok = funct3 == 3'b000;
      op_system                : format_ok = halt;
      default                  : format_ok = 1'b0;
    endcase
  end

  // RV32E has 16 registers, so bit 4 of every register field in use must be 0
  assign uses_rs1    = op_jalr || op_branch || op_load || op_store || op_imm || op_reg;
  assign uses_rs2    = op_branch || op_store || op_reg;
  assign writes_rd   = op_lui || op_auipc || op_jal || op_jalr || op_load || op_imm || op_reg;

  assign register_ok = !(uses_rs1  && instr[19]) &&
                       !(uses_rs2  && instr[24]) &&
                       !(writes_rd && instr[11]);

  assign legal       = format_ok && register_ok;

  // ==========================================================================
  // Immediates
  // ==========================================================================

  logic [31:0] imm_i;
  logic [31:0] imm_s;
  logic [31:0] imm_b;
  logic [31:0] imm_u;
  logic [31:0] imm_j;

  assign imm_i  = {{21{instr[31]}}, instr[30:20]};
  assign imm_s  = {{21{instr[31]}}, instr[30:25], instr[11:7]};
  assign imm_b  = {{20{instr[31]}}, instr[7], instr[30:25], instr[11:8], 1'b0};
  assign imm_u  = {instr[31:12], 12'b0};
  assign imm_j  = {{12{instr[31]}}, instr[19:12], instr[20], instr[30:21], 1'b0};

  assign imm    = op_store ? imm_s : (op_lui || op_auipc) ? imm_u : imm_i;
  assign offset = op_jal ? imm_j : imm_b;

  // ==========================================================================
  // ALU control
  // ==========================================================================

  // alu_op is {alternate, funct3}: alternate selects SUB and SRA
  always_comb begin
    if (op_reg) begin
      alu_op = {instr[30], funct3};
    end else if (op_imm) begin
      alu_op = {instr[30] && funct3 == 3'b101, funct3};
    end else begin
      alu_op = 4'b0000;
    end
  end

  assign subtract  = op_branch ||
                     ((op_reg || op_imm) && (funct3 == 3'b010 || funct3 == 3'b011)) ||
                     (op_reg && funct3 == 3'b000 && instr[30]);
  assign use_imm   = op_imm || op_load || op_store || op_jalr;

  assign is_load   = op_load;
  assign is_store  = op_store;
  assign is_branch = op_branch;
  assign is_jal    = op_jal;
  assign is_jalr   = op_jalr;
  assign is_lui    = op_lui;
  assign is_auipc  = op_auipc;

endmodule
