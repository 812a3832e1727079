// ----------------------------------------------------------------------------
// ifu_bpred.sv : bimodal, gshare and chooser tables with history
// ----------------------------------------------------------------------------

module ifu_bpred
  import ifu_pkg::*;
(
  input  logic              clk,
  input  logic              core_reset,
  input  logic              flush,
  input  logic              stall,
  input  logic              scan_en,

  // F0 read
  input  logic              f0_valid,
  input  logic [12:4]       f0_addr,

  // global history
  input  logic [HIST_W-1:0] be_redirect_history,
  input  logic              history_write,
  input  logic [HIST_W-1:0] history_next,
  output logic [HIST_W-1:0] history,

  // update
  input  logic              be_update_valid,
  input  logic [12:0]       be_update_pc,
  input  logic [2:0]        be_update_kind,
  input  logic              be_update_taken,
  input  logic [HIST_W-1:0] be_update_idx_hist,
  input  logic [1:0]        be_update_bimodal,
  input  logic [1:0]        be_update_gshare,
  input  logic [1:0]        be_update_chooser,
  input  logic [1:0]        be_update_source,
  input  logic              be_update_static,

  // control register, force_bimodal is unused until the B0 chooser gate
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic              ctrl_force_bimodal,
  /* verilator lint_on UNUSEDSIGNAL */

  // direction inputs of the block in R2, by the position of the last byte
  output logic [15:0]       r2_agree,
  output logic              r2_swept,

  // counter halves of the block in R3, by the position of the last byte
  output logic [31:0]       r3_bimodal,
  output logic [31:0]       r3_gshare,
  output logic [31:0]       r3_chooser,
  output logic [HIST_W-1:0] r3_idx_hist,

  // sweep after reset
  output logic              sweep_busy,
  output logic [5:0]        sweep_row,
  output logic              sweep_done
);

  typedef struct packed {
    logic [HIST_W-1:0] idx_hist;
    logic [31:0]       chooser;
    logic [31:0]       gshare;
    logic [31:0]       bimodal;
  } rows_t;

  // ---------------------------------------------------------------- sweep

  logic [6:0] sweep_count;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      sweep_busy <= 1'b1;
      sweep_count <= '0;
    end else if (sweep_busy) begin
      sweep_busy <= ~&sweep_count;
      sweep_count <= sweep_count + 7'd1;
    end
  end

  assign sweep_row = sweep_count[5:0];
  assign sweep_done = ~sweep_busy;

  // ---------------------------------------------------------------- history

  always_ff @(posedge clk) begin
    if (core_reset) begin
      history <= '0;
    end else if (flush) begin
      history <= be_redirect_history;
    end else if (history_write) begin
      history <= history_next;
    end
  end

  // ---------------------------------------------------------------- update

  logic                 update_conditional;
  logic                 update_agree;
  logic                 update_from_gshare;
  logic [1:0]           update_bimodal;
  logic [1:0]           update_gshare;
  logic [1:0]           update_chooser;
  logic [11:0]          update_pc;
  logic [HIST_W-1:0]    update_gshare_index;
  logic                 update_kind_conditional;

  assign update_kind_conditional = (be_update_kind == KIND_JCC) | (be_update_kind == KIND_LOOP);

  // Only branches that were predicted from the tables carry valid counters.
  always_ff @(posedge clk) begin
    update_conditional <= be_update_valid & update_kind_conditional & be_update_source[1];
    update_agree <= be_update_taken ~^ be_update_static;
    update_from_gshare <= be_update_source == SRC_GSHARE;
    update_bimodal <= be_update_bimodal;
    update_gshare <= be_update_gshare;
    update_chooser <= be_update_chooser;
    update_pc <= be_update_pc[11:0];
    update_gshare_index <= be_update_pc ^ be_update_idx_hist;
  end

  function automatic logic [1:0] step(input logic [1:0] counter, input logic up);
    if (up) begin
      return (counter == 2'b11) ? counter : counter + 2'd1;
    end
    return (counter == 2'b00) ? counter : counter - 2'd1;
  endfunction

  logic       bimodal_right;
  logic       gshare_right;
  logic       write_bimodal;
  logic       write_gshare;
  // The chooser write enable stays a net, because the B0 force_bimodal bit
  // gates it.
  (* keep *) logic write_chooser;
  logic [1:0] bimodal_next;
  logic [1:0] gshare_next;
  logic [1:0] chooser_next;

  assign bimodal_right = update_bimodal[1] ~^ update_agree;
  assign gshare_right = update_gshare[1] ~^ update_agree;

  assign write_bimodal = update_conditional & (bimodal_right | ~update_from_gshare);
  assign write_gshare = update_conditional & (gshare_right | update_from_gshare);
  assign write_chooser = update_conditional & (update_bimodal[1] ^ update_gshare[1]);

  assign bimodal_next = step(update_bimodal, update_agree);
  assign gshare_next = step(update_gshare, update_agree);
  assign chooser_next = step(update_chooser, gshare_right);

  // ---------------------------------------------------------------- write ports

  logic [63:0] column_mask;
  logic [63:0] gshare_column_mask;
  logic [6:0]  table_row;
  logic [6:0]  gshare_row;
  logic [1:0]  bimodal_value;
  logic [1:0]  gshare_value;
  logic [1:0]  chooser_value;
  logic        bimodal_write;
  logic        chooser_write;
  logic        gshare_low_write;
  logic        gshare_high_write;

  for (genvar k = 0; k < 32; k++) begin : column
    assign column_mask[2*k +: 2] = {2{sweep_busy | (update_pc[4:0] == k)}};
    assign gshare_column_mask[2*k +: 2] = {2{sweep_busy | (update_gshare_index[4:0] == k)}};
  end

  assign table_row = sweep_busy ? sweep_count : update_pc[11:5];
  assign gshare_row = sweep_busy ? sweep_count : update_gshare_index[11:5];

  assign bimodal_value = sweep_busy ? COUNTER_WEAK : bimodal_next;
  assign gshare_value = sweep_busy ? COUNTER_WEAK : gshare_next;
  assign chooser_value = sweep_busy ? COUNTER_WEAK : chooser_next;

  assign bimodal_write = sweep_busy | write_bimodal;
  assign chooser_write = sweep_busy | write_chooser;
  assign gshare_low_write = sweep_busy | (write_gshare & ~update_gshare_index[12]);
  assign gshare_high_write = sweep_busy | (write_gshare & update_gshare_index[12]);

  // ---------------------------------------------------------------- macros

  logic [6:0]  gshare_read_row;
  logic [63:0] bimodal_data;
  logic [63:0] chooser_data;
  logic [63:0] gshare_low_data;
  logic [63:0] gshare_high_data;

  assign gshare_read_row = f0_addr[11:5] ^ history[11:5];

  ifu_rf_128x64 bimodal_table (
    .clk          (clk),
    .test_enable  (scan_en),
    .read_enable  (f0_valid),
    .read_row     (f0_addr[11:5]),
    .read_data    (bimodal_data),
    .write_enable (bimodal_write),
    .write_row    (table_row),
    .write_data   ({32{bimodal_value}}),
    .write_mask   (column_mask)
  );

  ifu_rf_128x64 chooser_table (
    .clk          (clk),
    .test_enable  (scan_en),
    .read_enable  (f0_valid),
    .read_row     (f0_addr[11:5]),
    .read_data    (chooser_data),
    .write_enable (chooser_write),
    .write_row    (table_row),
    .write_data   ({32{chooser_value}}),
    .write_mask   (column_mask)
  );

  ifu_rf_128x64 gshare_low_table (
    .clk          (clk),
    .test_enable  (scan_en),
    .read_enable  (f0_valid),
    .read_row     (gshare_read_row),
    .read_data    (gshare_low_data),
    .write_enable (gshare_low_write),
    .write_row    (gshare_row),
    .write_data   ({32{gshare_value}}),
    .write_mask   (gshare_column_mask)
  );

  ifu_rf_128x64 gshare_high_table (
    .clk          (clk),
    .test_enable  (scan_en),
    .read_enable  (f0_valid),
    .read_row     (gshare_read_row),
    .read_data    (gshare_high_data),
    .write_enable (gshare_high_write),
    .write_row    (gshare_row),
    .write_data   ({32{gshare_value}}),
    .write_mask   (gshare_column_mask)
  );

  // ---------------------------------------------------------------- F1 half select

  logic [HIST_W-1:0] f1_history;
  logic              f1_half;
  logic              f1_gshare_half;
  logic              f1_gshare_high;
  logic              f1_swept;
  logic [63:0]       f1_gshare_row;
  rows_t             f1_rows;

  // The two chooser half selects stay as nets, because the B0 change gates
  // them to force bimodal prediction.
  (* keep *) logic f1_chooser_high;
  (* keep *) logic f1_chooser_low;

  // A block read before the last sweep write may hold unwritten rows, so it
  // carries its own swept bit to F3.
  always_ff @(posedge clk) begin
    f1_history <= history;
    f1_half <= f0_addr[4];
    f1_gshare_half <= f0_addr[4] ^ history[4];
    f1_gshare_high <= f0_addr[12] ^ history[12];
    f1_swept <= ~sweep_busy;
  end

  assign f1_gshare_row = f1_gshare_high ? gshare_high_data : gshare_low_data;

  assign f1_rows.idx_hist = f1_history;
  assign f1_rows.bimodal = f1_half ? bimodal_data[63:32] : bimodal_data[31:0];
  assign f1_chooser_high = f1_half;
  assign f1_chooser_low = ~f1_half;
  assign f1_rows.chooser = ({32{f1_chooser_high}} & chooser_data[63:32]) | ({32{f1_chooser_low}} & chooser_data[31:0]);
  assign f1_rows.gshare = f1_gshare_half ? f1_gshare_row[63:32] : f1_gshare_row[31:0];

  // ---------------------------------------------------------------- R1, R2, R3

  logic             stage_clk;
  logic             r1_swept;
  logic             r2_swept_q;
  rows_t            r1_rows;
  logic [4:0][31:0] gshare_order;
  rows_t            r2_rows;
  rows_t            r3_rows;

  // The gshare half row is read at byte position XOR idx_hist[3:0]. It is put
  // back in byte order on the way into R2, one history bit a stage, so every
  // table gives the counter of byte position i at column i.
  assign gshare_order[0] = r1_rows.gshare;

  for (genvar k = 0; k < 4; k++) begin : order
    for (genvar i = 0; i < 16; i++) begin : position
      assign gshare_order[k+1][2*i +: 2] = r1_rows.idx_hist[k] ? gshare_order[k][2*(i ^ (1 << k)) +: 2]
                                                               : gshare_order[k][2*i +: 2];
    end
  end

  ifu_clkgate stage_gate (
    .clk         (clk),
    .enable      (~stall),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    r1_swept <= f1_swept;
    r2_swept_q <= r1_swept;
    r1_rows <= f1_rows;
    r2_rows <= {r1_rows.idx_hist, r1_rows.chooser, gshare_order[4], r1_rows.bimodal};
    r3_rows <= r2_rows;
  end

  // agree bit of the table that the chooser picks, at every position
  for (genvar i = 0; i < 16; i++) begin : position
    assign r2_agree[i] = r2_rows.chooser[2*i+1] ? r2_rows.gshare[2*i+1] : r2_rows.bimodal[2*i+1];
  end

  assign r2_swept = r2_swept_q;

  assign r3_bimodal = r3_rows.bimodal;
  assign r3_gshare = r3_rows.gshare;
  assign r3_chooser = r3_rows.chooser;
  assign r3_idx_hist = r3_rows.idx_hist;

endmodule
