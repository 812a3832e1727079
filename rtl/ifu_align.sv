// ----------------------------------------------------------------------------
// ifu_align.sv : two-instruction aligner and decode output register
// ----------------------------------------------------------------------------

module ifu_align
  import ifu_pkg::*;
(
  input  logic                               clk,
  input  logic                               core_reset,
  input  logic                               flush,
  input  logic                               scan_en,

  // window from the byte queue
  input  logic [2:0]                         win_bypass,
  input  logic [359:0]                       win_bytes,
  input  logic [2*BLK_W-1:0]                 win_addr,
  input  logic [2:0]                         win_restart,
  input  logic [3:0]                         win_offset,
  input  logic                               win_cut,
  input  logic [2:0]                         win_fault,
  input  logic [44:0]                        win_end_mark,
  input  logic [44:0]                        win_long_mark,
  input  logic [15:0]                        r3_keep,
  input  logic [3*REC_BIMODAL-1:0]           win_base,
  input  logic [45*PRED_W-1:0]               win_prediction,
  input  logic [44:0]                        win_cond_mark,
  output logic [2:0]                         pop_select,

  // decode, lane 0
  output logic                               dec_lane0_valid,
  output logic [119:0]                       dec_lane0_bytes,
  output logic [3:0]                         dec_lane0_length,
  output logic [VA_W-1:0]                    dec_lane0_pc,
  output logic [1:0]                         dec_lane0_fault,
  output logic [REC_W-1:0]                   dec_lane0_record,

  // decode, lane 1
  output logic                               dec_lane1_valid,
  output logic [119:0]                       dec_lane1_bytes,
  output logic [3:0]                         dec_lane1_length,
  output logic [VA_W-1:0]                    dec_lane1_pc,
  output logic [1:0]                         dec_lane1_fault,
  output logic [REC_W-1:0]                   dec_lane1_record,
  input  logic                               dec_ready,

  // statistics
  output logic [1:0]                         lanes_delivered
);

  // A1 state
  logic [3:0]  pointer;
  logic        stopped;
  logic [3:0]  head_count;

  // events in the window
  logic [15:0]      from_pointer;
  logic [44:0]      events;
  logic [6:0][44:0] any_level;
  logic [6:0][44:0] two_level;
  logic [44:0]      seen_one;
  logic [44:0]      seen_two;
  logic [29:0]      first_hot;
  logic [44:1]      second_hot;
  logic [4:0]       first_end;
  logic [5:0]       second_end;
  logic [4:0]       first_after;
  logic [29:0]      slot_seen;
  logic             slot_any;
  logic [1:0][3:0]  slot_end;
  logic [1:0][4:0]  slot_after;
  logic [5:0]       second_after;

  // lane attributes
  logic [3:0]             first_start;
  logic                   skip;
  logic                   restart_between;
  logic                   kill;
  logic [1:0]             fault_hit;
  logic [1:0]             long_hit;
  logic [1:0]             candidate;
  logic [1:0]             fresh_valid;
  logic [1:0][3:0]        length;
  logic [1:0][1:0]        fault_code;
  logic [1:0][VA_W-1:0]   pc;
  logic [269:0]           first_window;
  logic [395:0]           second_window;
  logic [1:0][134:0]      rotated;
  logic [1:0][119:0]      masked;

  // records
  logic [1:0][44:0]             end_hot;
  logic [1:0][2:0]              end_slot;
  logic [2:0][HIST_W-1:0]       slot_history;
  logic [HIST_W-1:0]            head_history;
  logic                         first_conditional;
  logic                         second_conditional;
  logic [1:0][HIST_W-1:0]       spec_history;
  logic [1:0][REC_BIMODAL-1:0]  base;
  logic [1:0][PRED_W-1:0]       prediction;
  logic [1:0][REC_W-1:0]        record;

  // A2 control
  logic        load;
  logic [1:0]  take;
  logic [3:0]  next_pointer;
  logic [3:0]  count_lane0_head;
  logic        first_next_entry;
  logic [3:0]  count_lane0;
  logic [3:0]  count_both;
  logic [3:0]  next_head_count;
  logic        stop_next;
  logic [1:0]  lane_enable;
  logic [1:0]  lane_clk;

  // Live marks. The window is zero in empty slots, and a faulting block
  // counts as one event at its byte 0.
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      from_pointer[i] = 4'(i) >= pointer;
    end
    events = win_end_mark;
    events[15:0] = events[15:0] & from_pointer;
    events[0] = events[0] | win_fault[0];
    events[16] = events[16] | win_fault[1];
    events[32] = events[32] | win_fault[2];
  end

  // running count of events, saturating at two
  assign any_level[0] = events;
  assign two_level[0] = '0;

  for (genvar k = 0; k < 6; k++) begin : prefix
    for (genvar p = 0; p < 45; p++) begin : position
      if (p >= (1 << k)) begin : combine
        assign any_level[k+1][p] = any_level[k][p] | any_level[k][p - (1 << k)];
        assign two_level[k+1][p] = two_level[k][p] | two_level[k][p - (1 << k)] | (any_level[k][p] & any_level[k][p - (1 << k)]);
      end else begin : pass
        assign any_level[k+1][p] = any_level[k][p];
        assign two_level[k+1][p] = two_level[k][p];
      end
    end
  end

  assign seen_one = any_level[6];
  assign seen_two = two_level[6];

  // First and second event. The first instruction starts in slot 0 and is
  // at most 15 bytes long, so it ends by byte 29 and the second by byte 44.
  always_comb begin
    first_hot[0] = events[0];
    for (int p = 1; p < 30; p++) begin
      first_hot[p] = events[p] & ~seen_one[p-1];
    end
    for (int p = 1; p < 45; p++) begin
      second_hot[p] = events[p] & seen_one[p-1] & ~seen_two[p-1];
    end
  end

  // The first end is also encoded slot by slot from a short running OR,
  // which keeps it ahead of the full count for the lane 1 shifter.
  always_comb begin
    for (int p = 0; p < 16; p++) begin
      slot_seen[p] = |(events[15:0] & ((16'd1 << p) - 16'd1));
    end
    for (int p = 16; p < 30; p++) begin
      slot_seen[p] = |(events[29:16] & ((14'd1 << (p - 16)) - 14'd1));
    end
    slot_end[0] = '0;
    slot_end[1] = '0;
    slot_after[0] = '0;
    slot_after[1] = '0;
    for (int p = 0; p < 16; p++) begin
      slot_end[0] = slot_end[0] | (4'(p) & {4{events[p] & ~slot_seen[p]}});
      slot_after[0] = slot_after[0] | (5'(p + 1) & {5{events[p] & ~slot_seen[p]}});
    end
    for (int p = 16; p < 30; p++) begin
      slot_end[1] = slot_end[1] | (4'(p - 16) & {4{events[p] & ~slot_seen[p]}});
      slot_after[1] = slot_after[1] | (5'(p - 15) & {5{events[p] & ~slot_seen[p]}});
    end
  end

  assign first_end = slot_any ? {1'b0, slot_end[0]} : {1'b1, slot_end[1]};
  assign first_after = slot_any ? slot_after[0] : 5'd16 + slot_after[1];
  assign slot_any = |events[15:0];

  always_comb begin
    second_end = '0;
    second_after = '0;
    for (int p = 1; p < 45; p++) begin
      second_end = second_end | (6'(p) & {6{second_hot[p]}});
      second_after = second_after | (6'(p + 1) & {6{second_hot[p]}});
    end
  end

  assign end_hot[0] = {15'd0, first_hot};
  assign end_hot[1] = {second_hot, 1'b0};

  // A restart block begins at its offset once the pointer has reached it.
  assign first_start = (win_restart[0] & (pointer == 4'd0)) ? win_offset : pointer;

  // A cut block in slot 0 with no live marks left is dropped without a lane.
  assign skip = win_cut & ~slot_any;

  // Lane 1 never crosses into a restart block, and never runs past the cut
  // of a block taken from R3 in this cycle.
  assign restart_between = (win_restart[1] & seen_one[15] & ~seen_two[15]) | (win_restart[2] & seen_one[31] & ~seen_two[31]);
  assign kill = |(second_hot & ~{win_bypass[2] ? r3_keep[12:0] : 13'h1fff,
                                 win_bypass[1] ? r3_keep : 16'hffff,
                                 win_bypass[0] ? r3_keep[15:1] : 15'h7fff});

  // lane attributes
  assign fault_hit[0] = (first_hot[0] & win_fault[0]) | (first_hot[16] & win_fault[1]);
  assign fault_hit[1] = (second_hot[16] & win_fault[1]) | (second_hot[32] & win_fault[2]);
  assign long_hit[0] = |(first_hot & win_long_mark[29:0]);
  assign long_hit[1] = |(second_hot & win_long_mark[44:1]);

  assign length[0] = fault_hit[0] ? 4'd0 : first_end[3:0] - first_start + 4'd1;
  assign length[1] = fault_hit[1] ? 4'd0 : second_end[3:0] - first_end[3:0];

  always_comb begin
    if (long_hit[0]) begin
      fault_code[0] = FAULT_LONG;
    end else if (fault_hit[0] & first_end[4]) begin
      fault_code[0] = FAULT_CROSS;
    end else if (fault_hit[0]) begin
      fault_code[0] = FAULT_ITLB;
    end else begin
      fault_code[0] = FAULT_NONE;
    end

    if (long_hit[1]) begin
      fault_code[1] = FAULT_LONG;
    end else if (fault_hit[1] & (first_end[3:0] != 4'hF)) begin
      fault_code[1] = FAULT_CROSS;
    end else if (fault_hit[1]) begin
      fault_code[1] = FAULT_ITLB;
    end else begin
      fault_code[1] = FAULT_NONE;
    end
  end

  assign pc[0] = {win_addr[0 +: BLK_W], first_start};
  assign pc[1] = {first_after[4] ? win_addr[BLK_W +: BLK_W] : win_addr[0 +: BLK_W], first_after[3:0]};

  // Bytes, each with a flag that is set up to the lane's end. Lane 0 stays
  // inside the first event and lane 1 inside the second.
  always_comb begin
    first_window[8:0] = {1'b1, win_bytes[7:0]};
    for (int q = 1; q < 30; q++) begin
      first_window[q*9 +: 8] = win_bytes[q*8 +: 8];
      first_window[q*9 + 8] = ~seen_one[q-1];
    end
    for (int q = 1; q < 45; q++) begin
      second_window[(q-1)*9 +: 8] = win_bytes[q*8 +: 8];
      second_window[(q-1)*9 + 8] = ~seen_two[q-1];
    end
  end

  ifu_rotate #(
    .WIDTH     (9),
    .IN_COUNT  (30),
    .OUT_COUNT (15),
    .AMOUNT_W  (4)
  ) u_rotate_first (
    .data   (first_window),
    .amount (first_start),
    .result (rotated[0])
  );

  ifu_rotate #(
    .WIDTH     (9),
    .IN_COUNT  (44),
    .OUT_COUNT (15),
    .AMOUNT_W  (5)
  ) u_rotate_second (
    .data   (second_window),
    .amount (first_end),
    .result (rotated[1])
  );

  for (genvar k = 0; k < 2; k++) begin : lane_bytes
    for (genvar i = 0; i < 15; i++) begin : byte_mask
      assign masked[k][i*8 +: 8] = rotated[k][i*9 +: 8] & {8{rotated[k][i*9 + 8] & ~fault_hit[k]}};
    end
  end

  // end slot straight from the running count at the slot boundaries
  assign end_slot[0] = {1'b0, ~seen_one[15], seen_one[15]};
  assign end_slot[1] = {~seen_two[31], seen_two[31] & ~seen_two[15], seen_two[15]};

  // History before each lane. Every JCC and LOOP branch ahead of a lane in
  // its block is predicted not taken, so the lane's history is the block's
  // shifted left by their count. The count for the head entry is kept in a
  // register, because a popcount below the pointer would sit in series with
  // the shift. Lane 1 adds lane 0 itself when both end in one entry, and a lane
  // that ends in a later entry counts from 0.
  for (genvar j = 0; j < 3; j++) begin : slot_record
    assign slot_history[j] = win_base[j*REC_BIMODAL + REC_SPEC_HIST +: HIST_W];
  end

  assign head_history = slot_history[0] << head_count;
  assign first_conditional = |(first_hot & win_cond_mark[29:0]);
  assign second_conditional = |(second_hot & win_cond_mark[44:1]);

  always_comb begin
    spec_history[0] = end_slot[0][0] ? head_history : slot_history[1];
    spec_history[1] = ({HIST_W{end_slot[1][0]}} & (first_conditional ? head_history << 1 : head_history))
                    | ({HIST_W{end_slot[1][1] & end_slot[0][1]}} & (first_conditional ? slot_history[1] << 1 : slot_history[1]))
                    | ({HIST_W{end_slot[1][1] & end_slot[0][0]}} & slot_history[1])
                    | ({HIST_W{end_slot[1][2]}} & slot_history[2]);
  end

  // Shared fields by the slot of the lane's end, prediction fields by its byte.
  for (genvar k = 0; k < 2; k++) begin : lane_record
    always_comb begin
      base[k] = '0;
      for (int j = 0; j < 3; j++) begin
        base[k] = base[k] | (win_base[j*REC_BIMODAL +: REC_BIMODAL] & {REC_BIMODAL{end_slot[k][j]}});
      end

      prediction[k] = '0;
      for (int p = 0; p < 45; p++) begin
        prediction[k] = prediction[k] | (win_prediction[p*PRED_W +: PRED_W] & {PRED_W{end_hot[k][p]}});
      end

      record[k] = {prediction[k], base[k]};
      record[k][REC_SPEC_HIST +: HIST_W] = spec_history[k];
    end
  end

  // lane valid, lane 1 only behind a lane 0 that does not stop the stream
  assign candidate[0] = seen_one[29] & ~stopped & ~skip;
  assign candidate[1] = candidate[0] & seen_two[44] & ~restart_between;
  assign fresh_valid[0] = candidate[0];
  assign fresh_valid[1] = candidate[1] & ~kill & ~fault_hit[0] & ~long_hit[0];

  // Advance. The pointer may move past a dropped lane 1. Past a cut it lands
  // in bytes that the queue has already cleared, and past a faulting or long
  // lane 0 nothing is delivered until the flush.
  assign load = ~dec_lane0_valid | dec_ready;
  assign take[0] = load & candidate[0];
  assign take[1] = load & candidate[1];

  always_comb begin
    if (skip) begin
      next_pointer = 4'd0;
    end else if (take[1]) begin
      next_pointer = second_after[3:0];
    end else if (take[0]) begin
      next_pointer = first_after[3:0];
    end else begin
      next_pointer = pointer;
    end
  end

  assign pop_select[2] = ~skip & take[1] & second_after[5];
  assign pop_select[1] = skip | (take[1] & second_after[4]) | (~take[1] & take[0] & first_after[4]);
  assign pop_select[0] = ~pop_select[2] & ~pop_select[1];
  // Count of the head entry for the next cycle, for each number of lanes
  // taken. A lane that ends in the next entry starts that entry's count, and
  // one that ends on the last byte of its entry moves the head on with a count
  // of 0. The cases follow the running event count, like the pointer.
  assign count_lane0_head = head_count + 4'(first_conditional);
  assign first_next_entry = first_conditional & ~seen_one[15];

  always_comb begin
    if (seen_one[14]) begin
      count_lane0 = count_lane0_head;
    end else if (~seen_one[15]) begin
      count_lane0 = 4'(first_conditional);
    end else begin
      count_lane0 = 4'd0;
    end

    if (seen_two[14]) begin
      count_both = count_lane0_head + 4'(second_conditional);
    end else if (seen_two[30] & ~seen_two[15]) begin
      count_both = 4'(first_next_entry) + 4'(second_conditional);
    end else if (~seen_two[31]) begin
      count_both = 4'(second_conditional);
    end else begin
      count_both = 4'd0;
    end

    if (skip) begin
      next_head_count = 4'd0;
    end else if (take[1]) begin
      next_head_count = count_both;
    end else if (take[0]) begin
      next_head_count = count_lane0;
    end else begin
      next_head_count = head_count;
    end
  end

  assign stop_next = stopped | (take[0] & (fault_hit[0] | long_hit[0])) | (fresh_valid[1] & load & (fault_hit[1] | long_hit[1]));

  always_ff @(posedge clk) begin
    if (core_reset | flush) begin
      pointer <= 4'd0;
      stopped <= 1'b0;
      head_count <= 4'd0;
      dec_lane0_valid <= 1'b0;
      dec_lane1_valid <= 1'b0;
    end else begin
      pointer <= next_pointer;
      stopped <= stop_next;
      head_count <= next_head_count;
      if (load) begin
        dec_lane0_valid <= fresh_valid[0];
        dec_lane1_valid <= fresh_valid[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      lanes_delivered <= 2'd0;
    end else begin
      lanes_delivered <= 2'(dec_lane0_valid & dec_ready) + 2'(dec_lane1_valid & dec_ready);
    end
  end

  // A2 data, loaded only for a lane that has an instruction
  assign lane_enable = candidate & {2{load}};

  for (genvar k = 0; k < 2; k++) begin : output_gate
    ifu_clkgate u_gate (
      .clk         (clk),
      .enable      (lane_enable[k]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[k])
    );
  end

  always_ff @(posedge lane_clk[0]) begin
    dec_lane0_bytes <= masked[0];
    dec_lane0_length <= length[0];
    dec_lane0_pc <= pc[0];
    dec_lane0_fault <= fault_code[0];
    dec_lane0_record <= record[0];
  end

  always_ff @(posedge lane_clk[1]) begin
    dec_lane1_bytes <= masked[1];
    dec_lane1_length <= length[1];
    dec_lane1_pc <= pc[1];
    dec_lane1_fault <= fault_code[1];
    dec_lane1_record <= record[1];
  end

endmodule
