// ----------------------------------------------------------------------------
// ifu_nfa.sv : next-fetch select and F0 address
// ----------------------------------------------------------------------------

module ifu_nfa
  import ifu_pkg::*;
(
  input  logic              clk,
  input  logic              core_reset,
  input  logic              flush,
  input  logic              stall_next,

  // back-end redirect
  input  logic [VA_W-1:0]   be_redirect_target,
  input  logic [1:0]        be_redirect_mode,

  // F4 redirect
  input  logic              br_steer,
  input  logic [SEL_W-1:0]  br_sel,
  input  logic [VA_W-1:0]   br_target_q,
  input  logic [VA_W-1:0]   ras_target_q,

  // F1 outcomes and fill state
  input  logic              event_retry,
  input  logic              event_miss,
  input  logic              event_fault,
  input  logic              fill_busy,
  input  logic              fill_done,
  input  logic [63:0]       fill_way_valid,

  // F0
  output logic              f0_valid,
  output logic [VA_W-1:4]   f0_addr,
  output logic              f0_fill_way_valid,
  output logic              itlb_va_valid,
  output logic [VA_W-1:12]  itlb_va,

  // F1 block
  output logic              f1_valid,
  output logic [VA_W-1:4]   f1_addr,
  output logic              f1_restart,
  output logic [3:0]        f1_offset,
  output logic [1:0]        fetch_mode,

  // status
  output logic              fetch_stopped,
  output logic              replay_pending
);

  localparam logic [VA_W-1:0]  RESET_VECTOR  = 48'h0000_FFFF_FFF0;
  localparam logic [SEL_W-1:0] ONEHOT_SEQ    = SEL_W'(1) << SEL_SEQ;
  localparam logic [SEL_W-1:0] ONEHOT_BE     = SEL_W'(1) << SEL_BE;
  localparam logic [SEL_W-1:0] ONEHOT_REPLAY = SEL_W'(1) << SEL_REPLAY;
  localparam logic [SEL_W-1:0] ONEHOT_HOLD   = SEL_W'(1) << SEL_HOLD;

  logic [SEL_W-1:0] select_q;
  logic [SEL_W-1:0] select_f0_q;
  logic [SEL_W-1:0] select_next;
  logic [SEL_W-1:0] select;
  logic             fetch_q;
  logic             fetch_next;
  logic             waiting_q;
  logic             waiting_next;
  logic             stopped_q;
  logic             stopped_next;
  logic             kill;
  logic             replay_ready;
  logic             replay_hold;
  logic             f1_loading;
  (* keep *) logic  hold;

  logic [VA_W-1:4]  sequential_q;
  logic [VA_W-1:4]  sequential_next;
  logic [VA_W-5:0]  all_ones [7];
  logic [VA_W-1:0]  be_target_q;
  logic [1:0]       mode_q;
  logic [VA_W-1:4]  replay_addr_q;
  logic             replay_restart_q;
  logic [3:0]       replay_offset_q;
  logic             f0_restart;
  logic [3:0]       f0_offset;
  logic             f1_valid_q;
  logic [VA_W-1:4]  f1_addr_q;
  logic             f1_restart_q;
  logic [3:0]       f1_offset_q;

  // ==========================================================================
  // F0 address
  // ==========================================================================

  // A stall re-reads the F1 block in the stall cycle itself and keeps the
  // registered choice for the next cycle, so a stall costs no extra bubble.
  // The F0 mux reads a copy of the select register with the hold already
  // applied, so its selects come straight from flops.
  assign select = select_f0_q;

  always_comb begin
    f0_addr = ({(VA_W-4){select[SEL_SEQ]}}    & sequential_q)
            | ({(VA_W-4){select[SEL_TARGET]}} & br_target_q[VA_W-1:4])
            | ({(VA_W-4){select[SEL_RAS]}}    & ras_target_q[VA_W-1:4])
            | ({(VA_W-4){select[SEL_BE]}}     & be_target_q[VA_W-1:4])
            | ({(VA_W-4){select[SEL_REPLAY]}} & replay_addr_q)
            | ({(VA_W-4){select[SEL_HOLD]}}   & f1_addr_q);
  end

  // The fill way's valid bit of the F0 set is looked up for each source and
  // then selected, since the write enables of the cache macros hang on it and
  // the lookup after the F0 mux left them too little time.
  always_comb begin
    f0_fill_way_valid = (select[SEL_SEQ]    & fill_way_valid[sequential_q[11:6]])
                      | (select[SEL_TARGET] & fill_way_valid[br_target_q[11:6]])
                      | (select[SEL_RAS]    & fill_way_valid[ras_target_q[11:6]])
                      | (select[SEL_BE]     & fill_way_valid[be_target_q[11:6]])
                      | (select[SEL_REPLAY] & fill_way_valid[replay_addr_q[11:6]])
                      | (select[SEL_HOLD]   & fill_way_valid[f1_addr_q[11:6]]);
  end

  always_comb begin
    f0_restart = select[SEL_TARGET]
               | select[SEL_RAS]
               | select[SEL_BE]
               | (select[SEL_REPLAY] & replay_restart_q)
               | (select[SEL_HOLD] & f1_restart_q);
    f0_offset  = ({4{select[SEL_TARGET]}} & br_target_q[3:0])
               | ({4{select[SEL_RAS]}}    & ras_target_q[3:0])
               | ({4{select[SEL_BE]}}     & be_target_q[3:0])
               | ({4{select[SEL_REPLAY]}} & replay_offset_q)
               | ({4{select[SEL_HOLD]}}   & f1_offset_q);
  end

  // A registered F1 outcome drops the block in F0, and the cache drops the
  // one in F1.
  assign kill     = event_retry | event_miss | event_fault;
  assign f0_valid = ~core_reset & ~kill & (hold ? f1_valid_q : fetch_q);

  assign itlb_va_valid = f0_valid;
  assign itlb_va       = f0_addr[VA_W-1:12];

  // ==========================================================================
  // Select register
  // ==========================================================================

  assign replay_ready = waiting_q & (fill_done | ~fill_busy);

  // The back-end redirect arrives late and acts like the reset, so it only
  // enters at the register. The F4 decision is taken before the flush mask.
  always_comb begin
    select_next  = select_q;
    fetch_next   = fetch_q;
    waiting_next = waiting_q;
    stopped_next = stopped_q;
    if (br_steer) begin
      select_next  = br_sel;
      fetch_next   = 1'b1;
      waiting_next = 1'b0;
      stopped_next = 1'b0;
    end else if (event_retry) begin
      select_next  = ONEHOT_REPLAY;
      fetch_next   = 1'b1;
    end else if (event_miss) begin
      select_next  = ONEHOT_REPLAY;
      fetch_next   = 1'b0;
      waiting_next = 1'b1;
    end else if (event_fault) begin
      fetch_next   = 1'b0;
      stopped_next = 1'b1;
    end else if (replay_ready) begin
      select_next  = ONEHOT_REPLAY;
      fetch_next   = 1'b1;
      waiting_next = 1'b0;
    end else if (~hold & fetch_q) begin
      select_next  = ONEHOT_SEQ;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset | flush) begin
      select_q  <= ONEHOT_BE;
      fetch_q   <= 1'b1;
      waiting_q <= 1'b0;
      stopped_q <= 1'b0;
    end else begin
      select_q  <= select_next;
      fetch_q   <= fetch_next;
      waiting_q <= waiting_next;
      stopped_q <= stopped_next;
    end
  end

  // Only a block that will be in F1 is held. When a taken branch or a
  // replay leaves F1 empty, its target is fetched during the stall and then
  // held in F1 until the stall ends.
  assign f1_loading = f0_valid & ~br_steer;

  always_ff @(posedge clk) begin
    if (core_reset | flush) begin
      select_f0_q <= ONEHOT_BE;
    end else if (stall_next & f1_loading) begin
      select_f0_q <= ONEHOT_HOLD;
    end else begin
      select_f0_q <= select_next;
    end
  end

  // Own copy of the hold bit for the enables and the fetch valid. The mux
  // select must keep its fanout small, so synthesis must keep the two apart.
  always_ff @(posedge clk) begin
    hold <= ~core_reset & ~flush & stall_next & f1_loading;
  end

  // ==========================================================================
  // Address sources
  // ==========================================================================

  // back-end target and code size
  always_ff @(posedge clk) begin
    if (core_reset) begin
      be_target_q <= RESET_VECTOR;
    end else if (flush) begin
      be_target_q <= be_redirect_target;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      mode_q <= MODE_16;
    end else if (flush) begin
      mode_q <= be_redirect_mode;
    end
  end

  // Next sequential block. The carries come from a prefix tree of AND
  // gates to keep the increment short behind the select.
  always_comb begin
    all_ones[0] = f0_addr;
    for (int level = 0; level < 6; level++) begin
      all_ones[level+1] = all_ones[level];
      for (int bit_index = 0; bit_index < VA_W - 4; bit_index++) begin
        if (bit_index >= (1 << level)) begin
          all_ones[level+1][bit_index] = all_ones[level][bit_index] & all_ones[level][bit_index-(1<<level)];
        end
      end
    end
    sequential_next = f0_addr ^ {all_ones[6][VA_W-6:0], 1'b1};
  end

  always_ff @(posedge clk) begin
    if (~hold) begin
      sequential_q <= sequential_next;
    end
  end

  // The replay copy trails F1 by one cycle and freezes while a replay is
  // owed, so the late outcome never has to enable it.
  assign replay_hold = kill | waiting_q | select_q[SEL_REPLAY];

  always_ff @(posedge clk) begin
    if (~replay_hold) begin
      replay_addr_q    <= f1_addr_q;
      replay_restart_q <= f1_restart_q;
      replay_offset_q  <= f1_offset_q;
    end
  end

  // ==========================================================================
  // F1 block
  // ==========================================================================

  always_ff @(posedge clk) begin
    f1_valid_q   <= f0_valid & ~flush & ~br_steer;
    f1_addr_q    <= f0_addr;
    f1_restart_q <= f0_restart;
    f1_offset_q  <= f0_offset;
  end

  assign f1_valid   = f1_valid_q;
  assign f1_addr    = f1_addr_q;
  assign f1_restart = f1_restart_q;
  assign f1_offset  = f1_offset_q;
  assign fetch_mode = mode_q;

  // status
  assign fetch_stopped  = stopped_q;
  assign replay_pending = waiting_q | select_q[SEL_REPLAY];

endmodule
