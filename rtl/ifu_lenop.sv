// ----------------------------------------------------------------------------
// ifu_lenop.sv : opcode length and branch class at one position
// ----------------------------------------------------------------------------

module ifu_lenop (
  // bytes from the opcode on, the last one only as a SIB base
  input  logic [42:0] window,
  input  logic        long_mode,

  output logic [3:0]  length16,
  output logic [3:0]  length32,
  output logic [2:0]  immediate_class,
  output logic [5:0]  branch_code
);

  // immediate classes
  localparam logic [2:0] IMM_NONE     = 3'd0;
  localparam logic [2:0] IMM_Z        = 3'd1;
  localparam logic [2:0] IMM_V        = 3'd2;
  localparam logic [2:0] IMM_MOFFS    = 3'd3;
  localparam logic [2:0] IMM_FAR      = 3'd4;
  localparam logic [2:0] IMM_RELATIVE = 3'd5;

  // branch codes: 01 tttn Jcc rel8, 10 tttn Jcc rel16/32, 1100 cc LOOP forms
  localparam logic [5:0] BRANCH_NONE      = 6'b00_0000;
  localparam logic [5:0] BRANCH_JMP_SHORT = 6'b11_0100;
  localparam logic [5:0] BRANCH_JMP_NEAR  = 6'b11_0101;
  localparam logic [5:0] BRANCH_CALL      = 6'b11_0110;
  localparam logic [5:0] BRANCH_RET       = 6'b11_0111;
  localparam logic [5:0] BRANCH_JMP_IND   = 6'b11_1000;
  localparam logic [5:0] BRANCH_CALL_IND  = 6'b11_1001;

  logic [7:0] byte_value [6];

  logic       one_modrm;
  logic [1:0] one_immediate;
  logic       one_imm_z;
  logic       one_imm_v;
  logic       one_moffs;
  logic       one_far;
  logic       one_relative;
  logic       one_group3;
  logic [3:1] two_modrm;
  logic [3:1] two_register_only;
  logic [3:1] two_imm8;
  logic [1:0] modrm16_length [1:4];
  logic [2:0] modrm32_length [1:4];

  for (genvar i = 0; i < 5; i++) begin : g_byte
    assign byte_value[i] = window[8*i +: 8];
  end

  assign byte_value[5] = {5'b00000, window[42:40]};

  // opcode byte
  ifu_lenone u_one (
    .value         (byte_value[0]),
    .long_mode     (long_mode),
    .one_modrm     (one_modrm),
    .one_immediate (one_immediate),
    .one_imm_z     (one_imm_z),
    .one_imm_v     (one_imm_v),
    .one_moffs     (one_moffs),
    .one_far       (one_far),
    .one_relative  (one_relative),
    .one_group3    (one_group3)
  );

  // 0F-map opcode after 0F, C5 and C4
  for (genvar i = 1; i <= 3; i++) begin : g_two
    ifu_lentwo u_two (
      .value             (byte_value[i]),
      .two_modrm         (two_modrm[i]),
      .two_register_only (two_register_only[i]),
      .two_imm8          (two_imm8[i])
    );
  end

  // ModRM after one to four opcode bytes
  for (genvar i = 1; i <= 4; i++) begin : g_modrm
    ifu_lenmodrm u_modrm (
      .mod_field      (byte_value[i][7:6]),
      .rm_field       (byte_value[i][2:0]),
      .sib_base       (byte_value[i+1][2:0]),
      .modrm16_length (modrm16_length[i]),
      .modrm32_length (modrm32_length[i])
    );
  end

  // map selection
  logic vex_allowed;
  logic vex3;
  logic vex2;
  logic escape;
  logic map38;
  logic map3a;

  assign vex_allowed = long_mode | (byte_value[1][7:6] == 2'b11);
  assign vex3        = (byte_value[0] == 8'hC4) & vex_allowed;
  assign vex2        = (byte_value[0] == 8'hC5) & vex_allowed;
  assign escape      = (byte_value[0] == 8'h0F);
  assign map38       = escape & (byte_value[1] == 8'h38);
  assign map3a       = escape & (byte_value[1] == 8'h3A);

  // length of each form, summed in parallel and then selected
  logic       group3_immediate;
  logic [4:0] vex_map;
  logic       one_imm8;
  logic [1:0] legacy_immediate;
  logic       vex2_modrm;
  logic       vex3_modrm;
  logic       vex3_imm8;
  logic [3:0] legacy16;
  logic [3:0] legacy32;
  logic [3:0] two16;
  logic [3:0] two32;
  logic [3:0] three16;
  logic [3:0] three32;
  logic [3:0] vex2_16;
  logic [3:0] vex2_32;
  logic [3:0] vex3_16;
  logic [3:0] vex3_32;

  assign vex_map          = byte_value[1][4:0];
  assign group3_immediate = (byte_value[1][5:3] == 3'd0);
  assign one_imm8         = one_group3 & ~byte_value[0][0] & group3_immediate;
  assign legacy_immediate = one_immediate | {1'b0, one_imm8};
  assign vex2_modrm       = two_modrm[2];
  assign vex3_modrm       = (vex_map != 5'd1) | two_modrm[3];
  assign vex3_imm8        = (vex_map == 5'd1) ? two_imm8[3] : (vex_map == 5'd3);

  function automatic logic [3:0] modrm_part16(input logic present, input logic register_only, input logic [1:0] modrm);
    if (!present)
      return 4'd0;
    else if (register_only)
      return 4'd1;
    else
      return {2'b00, modrm};
  endfunction

  function automatic logic [3:0] modrm_part32(input logic present, input logic register_only, input logic [2:0] modrm);
    if (!present)
      return 4'd0;
    else if (register_only)
      return 4'd1;
    else
      return {1'b0, modrm};
  endfunction

  assign legacy16 = 4'd1 + modrm_part16(one_modrm, 1'b0, modrm16_length[1]) + {2'b00, legacy_immediate};
  assign legacy32 = 4'd1 + modrm_part32(one_modrm, 1'b0, modrm32_length[1]) + {2'b00, legacy_immediate};
  assign two16    = 4'd2 + modrm_part16(two_modrm[1], two_register_only[1], modrm16_length[2]) + {3'b000, two_imm8[1]};
  assign two32    = 4'd2 + modrm_part32(two_modrm[1], two_register_only[1], modrm32_length[2]) + {3'b000, two_imm8[1]};
  assign three16  = 4'd3 + {2'b00, modrm16_length[3]} + {3'b000, byte_value[1][1]};
  assign three32  = 4'd3 + {1'b0, modrm32_length[3]} + {3'b000, byte_value[1][1]};
  assign vex2_16  = 4'd3 + modrm_part16(vex2_modrm, two_register_only[2], modrm16_length[3]) + {3'b000, two_imm8[2]};
  assign vex2_32  = 4'd3 + modrm_part32(vex2_modrm, two_register_only[2], modrm32_length[3]) + {3'b000, two_imm8[2]};
  assign vex3_16  = 4'd4 + modrm_part16(vex3_modrm, (vex_map == 5'd1) & two_register_only[3], modrm16_length[4]) + {3'b000, vex3_imm8};
  assign vex3_32  = 4'd4 + modrm_part32(vex3_modrm, (vex_map == 5'd1) & two_register_only[3], modrm32_length[4]) + {3'b000, vex3_imm8};

  // 0F 38 and 0F 3A differ in bit 1 of the second byte, which also gives the 3A immediate
  always_comb begin
    if (map38 | map3a) begin
      length16 = three16;
      length32 = three32;
    end else if (escape) begin
      length16 = two16;
      length32 = two32;
    end else if (vex2) begin
      length16 = vex2_16;
      length32 = vex2_32;
    end else if (vex3) begin
      length16 = vex3_16;
      length32 = vex3_32;
    end else begin
      length16 = legacy16;
      length32 = legacy32;
    end
  end

  // immediate sized by the prefixes
  logic legacy;
  logic vex_relative;

  assign legacy = ~(escape | vex2 | vex3);

  // VEX map 0F follows the 0F table, so rows 80 to 8F keep their z immediate
  // although no VEX form of them is defined.
  assign vex_relative = (vex2 & (byte_value[2][7:4] == 4'h8)) | (vex3 & (vex_map == 5'd1) & (byte_value[3][7:4] == 4'h8));

  always_comb begin
    immediate_class = IMM_NONE;
    if (legacy & (one_imm_z | (one_group3 & byte_value[0][0] & group3_immediate)))
      immediate_class = IMM_Z;
    if (legacy & one_imm_v)
      immediate_class = IMM_V;
    if (legacy & one_moffs)
      immediate_class = IMM_MOFFS;
    if (legacy & one_far)
      immediate_class = IMM_FAR;
    if ((legacy & one_relative) | (escape & (byte_value[1][7:4] == 4'h8)) | vex_relative)
      immediate_class = IMM_RELATIVE;
  end

  // branch class
  always_comb begin
    branch_code = BRANCH_NONE;
    if (escape) begin
      if (byte_value[1][7:4] == 4'h8)
        branch_code = {2'b10, byte_value[1][3:0]};
    end else if (!(vex2 | vex3)) begin
      case (byte_value[0])
        8'hE0, 8'hE1, 8'hE2, 8'hE3: branch_code = {4'b1100, byte_value[0][1:0]};
        8'hEB:                      branch_code = BRANCH_JMP_SHORT;
        8'hE9:                      branch_code = BRANCH_JMP_NEAR;
        8'hE8:                      branch_code = BRANCH_CALL;
        8'hC2, 8'hC3:               branch_code = BRANCH_RET;
        8'hFF: begin
          if (byte_value[1][5:3] == 3'd2)
            branch_code = BRANCH_CALL_IND;
          else if (byte_value[1][5:3] == 3'd4)
            branch_code = BRANCH_JMP_IND;
        end
        default: begin
          if (byte_value[0][7:4] == 4'h7)
            branch_code = {2'b01, byte_value[0][3:0]};
        end
      endcase
    end
  end

endmodule
