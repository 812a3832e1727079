// ----------------------------------------------------------------------------
// ifu_itb.sv : indirect target buffer, lookup and update
// ----------------------------------------------------------------------------

module ifu_itb
  import ifu_pkg::*;
(
  input  logic            clk,
  input  logic            stall,
  input  logic            scan_en,

  // F0 read
  input  logic            f0_valid,
  input  logic [24:4]     f0_addr,

  // update
  input  logic            be_update_valid,
  input  logic [2:0]      be_update_kind,
  input  logic [24:4]     be_update_pc,
  input  logic [VA_W-1:0] be_update_target,

  // sweep after reset
  input  logic            sweep_busy,
  input  logic [5:0]      sweep_row,

  // hit of the block in R2, its target in R3
  output logic            r2_hit,
  output logic [VA_W-1:0] r3_target
);

  localparam int TAG_LSB = 48;
  localparam int VALID_BIT = 63;

  typedef struct packed {
    logic            hit;
    logic [VA_W-1:0] target;
  } lookup_t;

  // ---------------------------------------------------------------- update

  logic              update_valid;
  logic [2:0]        update_kind;
  logic [24:4]       update_pc;
  logic [VA_W-1:0]   update_target;
  // The indirect write term stays a net, because the B0 return change adds
  // its own term to it from spare gates.
  (* keep *) logic   update_indirect;

  always_ff @(posedge clk) begin
    update_valid <= be_update_valid;
    update_kind <= be_update_kind;
    update_pc <= be_update_pc;
    update_target <= be_update_target;
  end

  assign update_indirect = update_valid & ((update_kind == KIND_JMP_IND) | (update_kind == KIND_CALL_IND));

  // ---------------------------------------------------------------- macro

  logic        write_enable;
  logic [5:0]  write_row;
  logic [63:0] write_data;
  logic [63:0] read_data;

  // The sweep writes all-zero rows, so an unused target is never unknown.
  assign write_enable = sweep_busy | update_indirect;
  assign write_row = sweep_busy ? sweep_row : update_pc[9:4];
  assign write_data[VALID_BIT] = ~sweep_busy;
  assign write_data[VALID_BIT-1:TAG_LSB] = update_pc[24:10];
  assign write_data[VA_W-1:0] = update_target & {VA_W{~sweep_busy}};

  ifu_rf_64x64 buffer (
    .clk          (clk),
    .test_enable  (scan_en),
    .read_enable  (f0_valid),
    .read_row     (f0_addr[9:4]),
    .read_data    (read_data),
    .write_enable (write_enable),
    .write_row    (write_row),
    .write_data   (write_data),
    .write_mask   ({64{1'b1}})
  );

  // ---------------------------------------------------------------- F1 tag compare

  // The tag is compared against the block's own fetch address in F1, so only
  // the hit bit travels on to F3 and the target to F4.
  logic [24:10] f1_tag;
  lookup_t      f1_lookup;

  always_ff @(posedge clk) begin
    f1_tag <= f0_addr[24:10];
  end

  assign f1_lookup.hit = read_data[VALID_BIT] & (read_data[VALID_BIT-1:TAG_LSB] == f1_tag);
  assign f1_lookup.target = read_data[VA_W-1:0];

  // ---------------------------------------------------------------- R1, R2, R3

  logic            stage_clk;
  lookup_t         r1_lookup;
  lookup_t         r2_lookup;
  logic [VA_W-1:0] r3_lookup_target;

  ifu_clkgate stage_gate (
    .clk         (clk),
    .enable      (~stall),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    r1_lookup <= f1_lookup;
    r2_lookup <= r1_lookup;
    r3_lookup_target <= r2_lookup.target;
  end

  assign r2_hit = r2_lookup.hit;
  assign r3_target = r3_lookup_target;

endmodule
