// ----------------------------------------------------------------------------
// ifu_lenone.sv : one-byte opcode map, ModRM and immediates
// ----------------------------------------------------------------------------

module ifu_lenone (
  input  logic [7:0] value,
  input  logic       long_mode,

  output logic       one_modrm,
  output logic [1:0] one_immediate,
  output logic       one_imm_z,
  output logic       one_imm_v,
  output logic       one_moffs,
  output logic       one_far,
  output logic       one_relative,
  output logic       one_group3
);

  always_comb begin
    one_modrm     = 1'b0;
    one_immediate = 2'd0;
    one_imm_z     = 1'b0;
    one_imm_v     = 1'b0;
    one_moffs     = 1'b0;
    one_far       = 1'b0;
    one_relative  = 1'b0;
    one_group3    = 1'b0;

    if (value[7:6] == 2'b00) begin
      // ALU rows 00 to 3F
      one_modrm     = (value[2] == 1'b0);
      one_immediate = {1'b0, value[2:0] == 3'b100};
      one_imm_z     = (value[2:0] == 3'b101);
    end

    case (value)
      8'h62:        one_modrm = ~long_mode;
      8'h63:        one_modrm = 1'b1;
      8'h68:        one_imm_z = 1'b1;
      8'h69:        begin one_modrm = 1'b1; one_imm_z = 1'b1; end
      8'h6A:        one_immediate = 2'd1;
      8'h6B:        begin one_modrm = 1'b1; one_immediate = 2'd1; end
      8'h80, 8'h83: begin one_modrm = 1'b1; one_immediate = 2'd1; end
      8'h81:        begin one_modrm = 1'b1; one_imm_z = 1'b1; end
      8'h82:        begin one_modrm = 1'b1; one_immediate = {1'b0, ~long_mode}; end
      8'h9A, 8'hEA: one_far = ~long_mode;
      8'hA8:        one_immediate = 2'd1;
      8'hA9:        one_imm_z = 1'b1;
      8'hC0, 8'hC1: begin one_modrm = 1'b1; one_immediate = 2'd1; end
      8'hC2, 8'hCA: one_immediate = 2'd2;
      8'hC4, 8'hC5: one_modrm = 1'b1;
      8'hC6:        begin one_modrm = 1'b1; one_immediate = 2'd1; end
      8'hC7:        begin one_modrm = 1'b1; one_imm_z = 1'b1; end
      8'hC8:        one_immediate = 2'd3;
      8'hCD:        one_immediate = 2'd1;
      8'hD4, 8'hD5: one_immediate = {1'b0, ~long_mode};
      8'hE8, 8'hE9: one_relative = 1'b1;
      8'hEB:        one_immediate = 2'd1;
      8'hF6, 8'hF7: begin one_modrm = 1'b1; one_group3 = 1'b1; end
      8'hFE, 8'hFF: one_modrm = 1'b1;
      default: begin
        if (value[7:4] == 4'h7)
          one_immediate = 2'd1;
        if (value[7:4] == 4'h8 && value[3:2] != 2'b00)
          one_modrm = 1'b1;
        if (value[7:2] == 6'b101000)
          one_moffs = 1'b1;
        if (value[7:3] == 5'b10110)
          one_immediate = 2'd1;
        if (value[7:3] == 5'b10111)
          one_imm_v = 1'b1;
        if (value[7:2] == 6'b110100 || value[7:3] == 5'b11011)
          one_modrm = 1'b1;
        if (value[7:3] == 5'b11100)
          one_immediate = 2'd1;
      end
    endcase
  end

endmodule
