// ----------------------------------------------------------------------------
// ifu_byteq.sv : byte queue of marked blocks
// ----------------------------------------------------------------------------

module ifu_byteq
  import ifu_pkg::*;
#(
  parameter int QUEUE_DEPTH = 4
)
(
  input  logic                               clk,
  input  logic                               core_reset,
  input  logic                               flush,
  input  logic                               scan_en,

  // R3 block from F3
  input  logic                               r3_valid,
  input  logic [127:0]                       r3_bytes,
  input  logic [VA_W-1:4]                    r3_addr,
  input  logic                               r3_restart,
  input  logic [3:0]                         r3_offset,
  input  logic                               r3_fault,
  input  logic [15:0]                        r3_end_mark,
  input  logic [15:0]                        r3_long_mark,
  input  logic [15:0]                        r3_cond_at,

  // F4 decision
  input  logic                               br_taken,
  input  logic [3:0]                         br_taken_end,
  input  logic [BLOCK_REC_W-1:0]             br_rec,

  // back-pressure to F1 to F4
  output logic                               stall,
  output logic                               stall_next,

  // A1 window of 45 bytes in three slots
  input  logic [2:0]                         pop_select,
  output logic [2:0]                         win_bypass,
  output logic [359:0]                       win_bytes,
  output logic [2*BLK_W-1:0]                 win_addr,
  output logic [2:0]                         win_restart,
  output logic [3:0]                         win_offset,
  output logic                               win_cut,
  output logic [2:0]                         win_fault,
  output logic [44:0]                        win_end_mark,
  output logic [44:0]                        win_long_mark,
  output logic [15:0]                        r3_keep,

  // records of the window: shared fields by slot, prediction fields by byte,
  // and the ends of JCC and LOOP branches
  output logic [3*REC_BIMODAL-1:0]           win_base,
  output logic [45*PRED_W-1:0]               win_prediction,
  output logic [44:0]                        win_cond_mark
);

  localparam int COUNT_W = $clog2(QUEUE_DEPTH + 1);

  // queue state, and the entry in each window slot
  logic [QUEUE_DEPTH-1:0]          head;
  logic [3*QUEUE_DEPTH-1:0]        win_entry;
  logic [COUNT_W-1:0]              count;
  logic [2:0]                      count_is;
  logic                            fill;
  logic [QUEUE_DEPTH-1:0]          tail;
  logic [QUEUE_DEPTH-1:0]          write_enable;
  logic [COUNT_W:0]                count_pushed;

  // next state for each pop count
  logic [2:0][QUEUE_DEPTH-1:0]         head_after;
  logic [2:0][COUNT_W-1:0]             count_after;
  logic [2:0][3*QUEUE_DEPTH-1:0]       entry_after;
  logic [2:0][2:0]                     count_is_after;
  logic [QUEUE_DEPTH-1:0]              head_next;
  logic [COUNT_W-1:0]                  count_next;
  logic [3*QUEUE_DEPTH-1:0]            entry_next;
  logic [2:0]                          count_is_next;

  // entry storage
  logic [QUEUE_DEPTH-1:0]                  entry_clk;
  logic [QUEUE_DEPTH-1:0][127:0]           entry_bytes;
  logic [QUEUE_DEPTH-1:0][BLK_W-1:0]       entry_addr;
  logic [QUEUE_DEPTH-1:0]                  entry_restart;
  logic [QUEUE_DEPTH-1:0][3:0]             entry_offset;
  logic [QUEUE_DEPTH-1:0]                  entry_cut;
  logic [QUEUE_DEPTH-1:0]                  entry_fault;
  logic [QUEUE_DEPTH-1:0][15:0]            entry_end_mark;
  logic [QUEUE_DEPTH-1:0][15:0]            entry_long_mark;
  logic [QUEUE_DEPTH-1:0][15:0]            entry_cond_mark;
  logic [QUEUE_DEPTH-1:0][REC_BIMODAL-1:0] entry_base;
  logic [QUEUE_DEPTH-1:0][16*PRED_W-1:0]   entry_prediction;

  // the third window slot takes bytes 0 to 12 only
  logic [QUEUE_DEPTH-1:0][103:0]         third_bytes;
  logic [QUEUE_DEPTH-1:0][12:0]          third_end_mark;
  logic [QUEUE_DEPTH-1:0][12:0]          third_long_mark;
  logic [QUEUE_DEPTH-1:0][12:0]          third_cond_mark;
  logic [QUEUE_DEPTH-1:0][13*PRED_W-1:0] third_prediction;

  // marks up to the taken branch
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      r3_keep[i] = ~br_taken | (4'(i) <= br_taken_end);
    end
  end

  // push and tail
  assign fill = r3_valid & ~stall;

  always_comb begin
    tail = '0;
    for (int c = 0; c < QUEUE_DEPTH; c++) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        tail[i] = tail[i] | ((count == COUNT_W'(c)) & head[(i - c + QUEUE_DEPTH) % QUEUE_DEPTH]);
      end
    end
  end

  // Entry data is written on fill without flush, so the gate enable stays
  // early. A block written during a flush is never counted.
  assign write_enable = tail & {QUEUE_DEPTH{fill}};

  // entries
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : entry
    logic [127:0]           bytes;
    logic [BLK_W-1:0]       addr;
    logic                   restart;
    logic [3:0]             offset;
    logic                   cut;
    logic                   fault;
    logic [15:0]            end_mark;
    logic [15:0]            long_mark;
    logic [15:0]            cond_mark;
    logic [BLOCK_REC_W-1:0] record;

    ifu_clkgate u_gate (
      .clk         (clk),
      .enable      (write_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      bytes <= r3_bytes;
      addr <= r3_addr;
      restart <= r3_restart;
      offset <= r3_offset;
      cut <= br_taken;
      fault <= r3_fault;
      end_mark <= r3_end_mark & r3_keep;
      long_mark <= r3_long_mark;
      cond_mark <= r3_cond_at;
      record <= br_rec;
    end

    assign entry_bytes[i] = bytes;
    assign entry_addr[i] = addr;
    assign entry_restart[i] = restart;
    assign entry_offset[i] = offset;
    assign entry_cut[i] = cut;
    assign entry_fault[i] = fault;
    assign entry_end_mark[i] = end_mark;
    assign entry_long_mark[i] = long_mark;
    assign entry_cond_mark[i] = cond_mark;
    assign entry_base[i] = record[REC_BIMODAL-1:0];
    assign entry_prediction[i] = record[REC_BIMODAL +: 16*PRED_W];
    assign third_bytes[i] = bytes[103:0];
    assign third_end_mark[i] = end_mark[12:0];
    assign third_long_mark[i] = long_mark[12:0];
    assign third_cond_mark[i] = cond_mark[12:0];
    assign third_prediction[i] = record[REC_BIMODAL +: 13*PRED_W];
  end

  // Head, count and slot sources are formed for every pop count ahead of
  // the late pop count, which then only picks one of three.
  for (genvar n = 0; n < 3; n++) begin : pop
    assign count_after[n] = count + COUNT_W'(fill) - COUNT_W'(n);

    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : head_slot
      assign head_after[n][i] = head[(i - n + QUEUE_DEPTH) % QUEUE_DEPTH];
    end

    for (genvar j = 0; j < 3; j++) begin : slot
      for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : source
        assign entry_after[n][j*QUEUE_DEPTH + i] = head[(i - j - n + 2*QUEUE_DEPTH) % QUEUE_DEPTH] & (count_after[n] > COUNT_W'(j));
      end
      assign count_is_after[n][j] = count_after[n] == COUNT_W'(j);
    end
  end

  always_comb begin
    head_next = '0;
    count_next = '0;
    entry_next = '0;
    count_is_next = '0;
    for (int n = 0; n < 3; n++) begin
      head_next = head_next | (head_after[n] & {QUEUE_DEPTH{pop_select[n]}});
      count_next = count_next | (count_after[n] & {COUNT_W{pop_select[n]}});
      entry_next = entry_next | (entry_after[n] & {3*QUEUE_DEPTH{pop_select[n]}});
      count_is_next = count_is_next | (count_is_after[n] & {3{pop_select[n]}});
    end
  end

  assign count_pushed = (COUNT_W + 1)'(count) + (COUNT_W + 1)'(fill);
  assign stall_next = ~core_reset & ~flush & (count_pushed >= (COUNT_W + 1)'(QUEUE_DEPTH));

  // Slot sources are registered, so the window muxes start from flops.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      head <= QUEUE_DEPTH'(1);
      count <= '0;
      stall <= 1'b0;
      win_entry <= '0;
      count_is <= 3'b001;
    end else if (flush) begin
      count <= '0;
      stall <= 1'b0;
      win_entry <= '0;
      count_is <= 3'b001;
    end else begin
      head <= head_next;
      count <= count_next;
      stall <= count_pushed >= (COUNT_W + 1)'(QUEUE_DEPTH);
      win_entry <= entry_next;
      count_is <= count_is_next;
    end
  end

  // R3 takes the first free slot when F4 fires
  assign win_bypass = count_is & {3{fill}};

  // window slot contents
  always_comb begin
    win_bytes[0 +: 128] = r3_bytes & {128{win_bypass[0]}};
    win_bytes[128 +: 128] = r3_bytes & {128{win_bypass[1]}};
    win_bytes[256 +: 104] = r3_bytes[103:0] & {104{win_bypass[2]}};
    win_addr[0 +: BLK_W] = r3_addr & {BLK_W{win_bypass[0]}};
    win_addr[BLK_W +: BLK_W] = r3_addr & {BLK_W{win_bypass[1]}};
    win_offset = r3_offset & {4{win_bypass[0]}};
    win_cut = 1'b0;
    win_end_mark[0 +: 16] = r3_end_mark & {16{win_bypass[0]}};
    win_end_mark[16 +: 16] = r3_end_mark & {16{win_bypass[1]}};
    win_end_mark[32 +: 13] = r3_end_mark[12:0] & {13{win_bypass[2]}};
    win_long_mark[0 +: 16] = r3_long_mark & {16{win_bypass[0]}};
    win_long_mark[16 +: 16] = r3_long_mark & {16{win_bypass[1]}};
    win_long_mark[32 +: 13] = r3_long_mark[12:0] & {13{win_bypass[2]}};
    win_cond_mark[0 +: 16] = r3_cond_at & {16{win_bypass[0]}};
    win_cond_mark[16 +: 16] = r3_cond_at & {16{win_bypass[1]}};
    win_cond_mark[32 +: 13] = r3_cond_at[12:0] & {13{win_bypass[2]}};
    win_prediction[0 +: 16*PRED_W] = br_rec[REC_BIMODAL +: 16*PRED_W] & {16*PRED_W{win_bypass[0]}};
    win_prediction[16*PRED_W +: 16*PRED_W] = br_rec[REC_BIMODAL +: 16*PRED_W] & {16*PRED_W{win_bypass[1]}};
    win_prediction[32*PRED_W +: 13*PRED_W] = br_rec[REC_BIMODAL +: 13*PRED_W] & {13*PRED_W{win_bypass[2]}};
    for (int j = 0; j < 3; j++) begin
      win_restart[j] = r3_restart & win_bypass[j];
      win_fault[j] = r3_fault & win_bypass[j];
      win_base[j*REC_BIMODAL +: REC_BIMODAL] = br_rec[REC_BIMODAL-1:0] & {REC_BIMODAL{win_bypass[j]}};
    end

    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      win_bytes[0 +: 128] = win_bytes[0 +: 128] | (entry_bytes[i] & {128{win_entry[i]}});
      win_bytes[128 +: 128] = win_bytes[128 +: 128] | (entry_bytes[i] & {128{win_entry[QUEUE_DEPTH + i]}});
      win_bytes[256 +: 104] = win_bytes[256 +: 104] | (third_bytes[i] & {104{win_entry[2*QUEUE_DEPTH + i]}});
      win_addr[0 +: BLK_W] = win_addr[0 +: BLK_W] | (entry_addr[i] & {BLK_W{win_entry[i]}});
      win_addr[BLK_W +: BLK_W] = win_addr[BLK_W +: BLK_W] | (entry_addr[i] & {BLK_W{win_entry[QUEUE_DEPTH + i]}});
      win_offset = win_offset | (entry_offset[i] & {4{win_entry[i]}});
      win_cut = win_cut | (entry_cut[i] & win_entry[i]);
      win_end_mark[0 +: 16] = win_end_mark[0 +: 16] | (entry_end_mark[i] & {16{win_entry[i]}});
      win_end_mark[16 +: 16] = win_end_mark[16 +: 16] | (entry_end_mark[i] & {16{win_entry[QUEUE_DEPTH + i]}});
      win_end_mark[32 +: 13] = win_end_mark[32 +: 13] | (third_end_mark[i] & {13{win_entry[2*QUEUE_DEPTH + i]}});
      win_long_mark[0 +: 16] = win_long_mark[0 +: 16] | (entry_long_mark[i] & {16{win_entry[i]}});
      win_long_mark[16 +: 16] = win_long_mark[16 +: 16] | (entry_long_mark[i] & {16{win_entry[QUEUE_DEPTH + i]}});
      win_long_mark[32 +: 13] = win_long_mark[32 +: 13] | (third_long_mark[i] & {13{win_entry[2*QUEUE_DEPTH + i]}});
      win_cond_mark[0 +: 16] = win_cond_mark[0 +: 16] | (entry_cond_mark[i] & {16{win_entry[i]}});
      win_cond_mark[16 +: 16] = win_cond_mark[16 +: 16] | (entry_cond_mark[i] & {16{win_entry[QUEUE_DEPTH + i]}});
      win_cond_mark[32 +: 13] = win_cond_mark[32 +: 13] | (third_cond_mark[i] & {13{win_entry[2*QUEUE_DEPTH + i]}});
      win_prediction[0 +: 16*PRED_W] = win_prediction[0 +: 16*PRED_W]
                                     | (entry_prediction[i] & {16*PRED_W{win_entry[i]}});
      win_prediction[16*PRED_W +: 16*PRED_W] = win_prediction[16*PRED_W +: 16*PRED_W]
                                             | (entry_prediction[i] & {16*PRED_W{win_entry[QUEUE_DEPTH + i]}});
      win_prediction[32*PRED_W +: 13*PRED_W] = win_prediction[32*PRED_W +: 13*PRED_W]
                                             | (third_prediction[i] & {13*PRED_W{win_entry[2*QUEUE_DEPTH + i]}});
      for (int j = 0; j < 3; j++) begin
        win_restart[j] = win_restart[j] | (entry_restart[i] & win_entry[j*QUEUE_DEPTH + i]);
        win_fault[j] = win_fault[j] | (entry_fault[i] & win_entry[j*QUEUE_DEPTH + i]);
        win_base[j*REC_BIMODAL +: REC_BIMODAL] = win_base[j*REC_BIMODAL +: REC_BIMODAL]
                                               | (entry_base[i] & {REC_BIMODAL{win_entry[j*QUEUE_DEPTH + i]}});
      end
    end
  end

endmodule
