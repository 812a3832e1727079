`timescale 1ns/1ps
// ----------------------------------------------------------------------------
// ifu_tb.sv : self-checking top-level testbench of the fetch unit
// ----------------------------------------------------------------------------

module ifu_tb;
  import ifu_pkg::*;

  // ==========================================================================
  // Case files
  // ==========================================================================

  localparam int TRACE_MAX = 16384;
  localparam int INFO_MAX  = 16384;
  localparam int PAGE_MAX  = 64;
  localparam int BLOCK_MAX = PAGE_MAX * 256;
  localparam int RING      = 4096;

  localparam logic [47:0] RESET_PC = 48'h0000_FFFF_FFF0;
  localparam logic [31:0] ID_VALUE = 32'h1F0A_0A00;

  // Both reset edges pass two synchronizer stages and two pipeline flops,
  // so the logic enters reset by the third edge after rst_n falls and
  // leaves it by the fifth after rst_n rises.
  localparam int RESET_ENTRY_EDGES_MAX = 3;
  localparam int RESET_EXIT_EDGES_MIN  = 2;
  localparam int RESET_EXIT_EDGES_MAX  = 5;
  localparam int RESET_CYCLES          = 8;

  // scenario marks of the review case
  localparam int MARK_RESET_MISS      = 1;
  localparam int MARK_COLLIDE_BEGIN   = 2;
  localparam int MARK_COLLIDE_END     = 3;
  localparam int MARK_WITHDRAW        = 4;
  localparam int MARK_PATCH           = 5;
  localparam int MARK_FILL_INVALIDATE = 6;
  localparam int MARK_FIVE_REDIRECT   = 7;
  localparam int MARK_FIVE_TAKEN      = 8;
  localparam int MARK_QUEUE_HOLD      = 9;
  localparam int MARK_QUEUE_TAKEN     = 10;
  localparam int MARK_REFETCH         = 11;

  // trace flags
  localparam int FLAG_FORCE          = 0;
  localparam int FLAG_PROBE          = 1;
  localparam int FLAG_EXACT          = 2;
  localparam int FLAG_RAS_HIT        = 3;
  localparam int FLAG_ITB_HIT        = 4;
  localparam int FLAG_UPDATE_SAME    = 5;
  localparam int FLAG_UPDATE_EARLY   = 6;
  localparam int FLAG_WINDOW_START   = 7;
  localparam int FLAG_WINDOW_END     = 8;
  localparam int FLAG_END            = 9;
  localparam int FLAG_STOP           = 11;
  localparam int FLAG_MISS_PHASE     = 12;
  localparam int FLAG_GSHARE_UNKNOWN = 13;

  // register map
  localparam logic [3:0] REG_ID        = 4'd0;
  localparam logic [3:0] REG_CTRL      = 4'd1;
  localparam logic [3:0] REG_STATUS    = 4'd2;
  localparam logic [3:0] REG_BLOCKS    = 4'd3;
  localparam logic [3:0] REG_MISSES    = 4'd4;
  localparam logic [3:0] REG_REDIRECTS = 4'd5;
  localparam logic [3:0] REG_TAKEN     = 4'd6;
  localparam logic [3:0] REG_LANES     = 4'd7;

  typedef struct packed {
    logic [16:0] unused;
    logic [3:0]  mark;
    logic        must_hit;
    logic        static_taken;
    logic        predicted;
    logic [1:0]  source;
    logic [1:0]  chooser;
    logic [1:0]  gshare;
    logic [1:0]  bimodal;
    logic [13:0] flags;
    logic [1:0]  next_mode;
    logic [47:0] next_pc;
    logic [1:0]  mode;
    logic        taken;
    logic [3:0]  cond;
    logic [2:0]  kind;
    logic [1:0]  fault;
    logic [3:0]  length;
    logic [47:0] pc;
  } trace_t;

  typedef struct packed {
    logic        valid;
    logic [1:0]  mode;
    logic        static_taken;
    logic [3:0]  cond;
    logic [2:0]  kind;
    logic        long_form;
    logic [3:0]  length;
    logic [47:0] target;
    logic [47:0] pc;
  } info_t;

  typedef struct packed {
    logic [13:0] unused;
    logic        valid;
    logic [7:0]  miss;
    logic        fault;
    logic [7:0]  slot;
    logic [27:0] ppn;
    logic [35:0] vpn;
  } page_t;

  typedef struct packed {
    logic [47:0]      pc;
    logic [2:0]       kind;
    logic             taken;
    logic [47:0]      target;
    logic [REC_W-1:0] record;
  } update_t;

  trace_t      trace_memory [TRACE_MAX];
  info_t       info_memory  [INFO_MAX];
  page_t       page_memory  [PAGE_MAX];
  logic [127:0] image       [BLOCK_MAX];
  logic [127:0] patch_image [BLOCK_MAX];

  info_t       info_by_pc  [logic [47:0]];
  int          page_by_vpn [logic [35:0]];
  int          page_by_ppn [logic [27:0]];
  int          itlb_misses_left [PAGE_MAX];

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               reg_clk = 1'b0;
  logic               reg_rst_n = 1'b0;
  logic               scan_en = 1'b0;
  logic [7:0]         scan_in = '0;
  logic [7:0]         scan_out;

  logic               be_redirect_valid = 1'b0;
  logic [VA_W-1:0]    be_redirect_target = '0;
  logic [1:0]         be_redirect_mode = '0;
  logic [HIST_W-1:0]  be_redirect_history = '0;
  logic [3:0]         be_redirect_ras_ptr = '0;
  logic [4:0]         be_redirect_ras_depth = '0;
  logic               be_redirect_invalidate = 1'b0;

  logic               be_update_valid = 1'b0;
  logic [VA_W-1:0]    be_update_pc = '0;
  logic [2:0]         be_update_kind = '0;
  logic               be_update_taken = 1'b0;
  logic [VA_W-1:0]    be_update_target = '0;
  logic [REC_W-1:0]   be_update_record = '0;

  logic               itlb_va_valid;
  logic [VA_W-1:12]   itlb_va;
  logic               itlb_hit = 1'b0;
  logic               itlb_fault = 1'b0;
  logic [PPN_W-1:0]   itlb_ppn = '0;

  logic               l2_req_valid;
  logic [PA_W-1:6]    l2_req_addr;
  logic               l2_fill_valid = 1'b0;
  logic [127:0]       l2_fill_data = '0;

  logic               dec_lane0_valid;
  logic [119:0]       dec_lane0_bytes;
  logic [3:0]         dec_lane0_length;
  logic [VA_W-1:0]    dec_lane0_pc;
  logic [1:0]         dec_lane0_fault;
  logic [REC_W-1:0]   dec_lane0_record;
  logic               dec_lane1_valid;
  logic [119:0]       dec_lane1_bytes;
  logic [3:0]         dec_lane1_length;
  logic [VA_W-1:0]    dec_lane1_pc;
  logic [1:0]         dec_lane1_fault;
  logic [REC_W-1:0]   dec_lane1_record;
  logic               dec_ready = 1'b0;

  logic               reg_req = 1'b0;
  logic               reg_write = 1'b0;
  logic [3:0]         reg_addr = '0;
  logic [31:0]        reg_wdata = '0;
  logic               reg_ack;
  logic [31:0]        reg_rdata;

  ifu dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .reg_clk               (reg_clk),
    .reg_rst_n             (reg_rst_n),
    .scan_en               (scan_en),
    .scan_in               (scan_in),
    .scan_out              (scan_out),
    .be_redirect_valid     (be_redirect_valid),
    .be_redirect_target    (be_redirect_target),
    .be_redirect_mode      (be_redirect_mode),
    .be_redirect_history   (be_redirect_history),
    .be_redirect_ras_ptr   (be_redirect_ras_ptr),
    .be_redirect_ras_depth (be_redirect_ras_depth),
    .be_redirect_invalidate(be_redirect_invalidate),
    .be_update_valid       (be_update_valid),
    .be_update_pc          (be_update_pc),
    .be_update_kind        (be_update_kind),
    .be_update_taken       (be_update_taken),
    .be_update_target      (be_update_target),
    .be_update_record      (be_update_record),
    .itlb_va_valid         (itlb_va_valid),
    .itlb_va               (itlb_va),
    .itlb_hit              (itlb_hit),
    .itlb_fault            (itlb_fault),
    .itlb_ppn              (itlb_ppn),
    .l2_req_valid          (l2_req_valid),
    .l2_req_addr           (l2_req_addr),
    .l2_fill_valid         (l2_fill_valid),
    .l2_fill_data          (l2_fill_data),
    .dec_lane0_valid       (dec_lane0_valid),
    .dec_lane0_bytes       (dec_lane0_bytes),
    .dec_lane0_length      (dec_lane0_length),
    .dec_lane0_pc          (dec_lane0_pc),
    .dec_lane0_fault       (dec_lane0_fault),
    .dec_lane0_record      (dec_lane0_record),
    .dec_lane1_valid       (dec_lane1_valid),
    .dec_lane1_bytes       (dec_lane1_bytes),
    .dec_lane1_length      (dec_lane1_length),
    .dec_lane1_pc          (dec_lane1_pc),
    .dec_lane1_fault       (dec_lane1_fault),
    .dec_lane1_record      (dec_lane1_record),
    .dec_ready             (dec_ready),
    .reg_req               (reg_req),
    .reg_write             (reg_write),
    .reg_addr              (reg_addr),
    .reg_wdata             (reg_wdata),
    .reg_ack               (reg_ack),
    .reg_rdata             (reg_rdata)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string   test = "workload";
  real     period_ns = 1.111;
  int      seed = 1;
  longint  cycle_limit = 200000;
  bit      verbose = 1'b0;
  bit      ready_bursts = 1'b0;
  int      redirect_delay_max = 0;
  bit      update_gaps = 1'b0;
  bit      decoy_redirects = 1'b0;
  bit      reset_noise = 1'b0;
  int      l2_latency_min = 0;
  int      l2_latency_max = 0;
  int      l2_gap_max = 0;

  longint  cycle = 0;
  real     reg_shift_ns = 0.0;

  // ==========================================================================
  // Failure and random draws
  // ==========================================================================

  bit failed = 1'b0;

  // the first failure ends the run, and nothing is reported after it
  task automatic fail(input string message);
    if (failed)
      return;
    failed = 1'b1;
    $display("[%0t] cycle %0d: %s", $time, cycle, message);
    if (test == "review" && !review_printed)
      review_lines();
    $display("BENCH FAIL: %s (test %s)", message, test);
    $finish;
  endtask

  function automatic int pick(input int low, input int high);
    if (high <= low)
      return low;
    return low + int'($urandom_range(high - low));
  endfunction

  // ==========================================================================
  // Memory image and page table
  // ==========================================================================

  function automatic bit translate(input logic [47:0] address, output int page);
    if (!page_by_vpn.exists(address[47:12]))
      return 1'b0;
    page = page_by_vpn[address[47:12]];
    return 1'b1;
  endfunction

  function automatic bit page_faults(input logic [47:0] address);
    int page;
    if (!translate(address, page))
      return 1'b1;
    return page_memory[page].fault;
  endfunction

  function automatic bit read_byte(input logic [47:0] address, output logic [7:0] value);
    int page;
    logic [127:0] block;
    if (!translate(address, page) || page_memory[page].fault)
      return 1'b0;
    block = image[int'(page_memory[page].slot) * 256 + int'(address[11:4])];
    value = block[8 * address[3:0] +: 8];
    return 1'b1;
  endfunction

  task automatic load_case();
    string base;
    string directory;
    if (!$value$plusargs("cases=%s", directory))
      directory = "tests/cases";
    base = {directory, "/", test};
    for (int i = 0; i < TRACE_MAX; i++)
      trace_memory[i] = '0;
    for (int i = 0; i < INFO_MAX; i++)
      info_memory[i] = '0;
    for (int i = 0; i < PAGE_MAX; i++)
      page_memory[i] = '0;
    for (int i = 0; i < BLOCK_MAX; i++)
      image[i] = '0;
    $readmemh({base, ".trace.hex"}, trace_memory);
    $readmemh({base, ".info.hex"}, info_memory);
    $readmemh({base, ".pages.hex"}, page_memory);
    $readmemh({base, ".image.hex"}, image);
    if (trace_memory[0].pc != RESET_PC)
      fail({"cannot read the case files of ", base});
    if (test == "review") begin
      for (int i = 0; i < BLOCK_MAX; i++)
        patch_image[i] = image[i];
      $readmemh({base, ".patch.hex"}, patch_image);
    end
    for (int i = 0; i < INFO_MAX; i++)
      if (info_memory[i].valid)
        info_by_pc[info_memory[i].pc] = info_memory[i];
    for (int i = 0; i < PAGE_MAX; i++)
      if (page_memory[i].valid) begin
        page_by_vpn[page_memory[i].vpn] = i;
        page_by_ppn[page_memory[i].ppn] = i;
        itlb_misses_left[i] = int'(page_memory[i].miss);
      end
  endtask

  // ==========================================================================
  // Predictor state arithmetic
  // ==========================================================================

  function automatic bit conditional(input logic [2:0] kind);
    return kind == KIND_JCC || kind == KIND_LOOP;
  endfunction

  function automatic bit direct(input logic [2:0] kind);
    return kind == KIND_JCC || kind == KIND_LOOP || kind == KIND_JMP || kind == KIND_CALL;
  endfunction

  function automatic bit static_only_condition(input logic [2:0] kind, input logic [3:0] cond);
    if (kind == KIND_JCC)
      return cond == 4'h0 || cond == 4'h1 || cond == 4'hA || cond == 4'hB;
    if (kind == KIND_LOOP)
      return cond[1:0] == 2'd3;
    return 1'b1;
  endfunction

  // state after an instruction, from the state before it and the outcome
  task automatic state_after(input logic [2:0] kind, input bit taken,
                             inout logic [12:0] history, inout logic [3:0] pointer,
                             inout logic [4:0] depth);
    if (conditional(kind))
      history = {history[11:0], taken};
    if (kind == KIND_CALL || kind == KIND_CALL_IND) begin
      pointer = pointer + 4'd1;
      if (depth < 5'd16)
        depth = depth + 5'd1;
    end else if (kind == KIND_RET && depth != 5'd0) begin
      pointer = pointer - 4'd1;
      depth = depth - 5'd1;
    end
  endtask

  // ==========================================================================
  // Back-end state
  // ==========================================================================

  int          entry_index = 0;
  bit          trace_done = 1'b0;
  longint      last_progress = 0;

  logic [12:0] arch_history = '0;
  logic [3:0]  arch_pointer = '0;
  logic [4:0]  arch_depth = '0;
  bit          pointer_known = 1'b0;

  bit          awaiting_next = 1'b0;
  trace_t      last_entry = '0;
  logic [REC_W-1:0] last_record = '0;

  bit          redirect_pending = 1'b0;
  longint      redirect_at = 0;
  int          pending_mark = 0;
  int          presented_mark = 0;
  logic [47:0] pending_target = '0;
  logic [1:0]  pending_mode = '0;
  logic [12:0] pending_history = '0;
  logic [3:0]  pending_pointer = '0;
  logic [4:0]  pending_depth = '0;
  bit          pending_phase = 1'b0;
  longint      phase_deadline = 0;
  int          phase_count = 0;
  bit          presented_now = 1'b0;
  bit          stop_active = 1'b0;
  bit          stop_release = 1'b0;

  bit          check_index_next = 1'b0;
  logic [12:0] expected_index_history = '0;

  update_t     update_queue [$];
  update_t     held_update = '0;
  bit          held_valid = 1'b0;
  bit          held_same = 1'b0;

  logic [47:0] fe_expect = '0;
  bit          fe_expect_known = 1'b0;
  bit          fe_stopped = 1'b0;
  logic [1:0]  fe_mode = '0;
  int          static_only_state = 0;

  logic         held_lane_valid [2] = '{default: '0};
  logic [239:0] held_lane_value [2] = '{default: '0};
  bit          first_redirect_armed = 1'b0;
  bit          first_fetch_pending = 1'b0;
  bit          dec_hold = 1'b0;
  bit          next_ready = 1'b0;
  bit          ready_burst_random = 1'b0;

  // statistics since the last core reset, mirrored by the counters
  longint      count_requests = 0;
  longint      count_redirects = 0;
  longint      count_lanes = 0;
  longint      count_taken_lanes = 0;
  longint      count_fetch_cycles = 0;
  longint      count_mispredicts = 0;
  longint      count_correct = 0;
  longint      decode_bubbles = 0;
  int          checked_exact = 0;
  int          checked_return = 0;
  int          checked_indirect = 0;
  int          checked_faults = 0;
  int          checked_index = 0;
  int          checked_resident = 0;
  int          phase_redirects = 0;
  longint      last_redirect_cycle = 0;

  // latency figures
  int          redirect_worst = -1;
  int          taken_worst = -1;
  int          redirect_samples = 0;
  int          taken_samples = 0;
  bit          measuring = 1'b0;
  longint      measure_start = 0;
  logic [47:0] measure_target = '0;
  bit          measure_spoiled = 1'b0;

  // workload window
  longint      window_start_cycle = 0;
  longint      window_end_cycle = 0;
  longint      window_instructions = 0;
  longint      window_bytes = 0;
  bit          window_open = 1'b0;
  bit          window_closed = 1'b0;

  // per-cycle events for the taken-branch windows
  bit          ring_bubble   [RING] = '{default: '0};
  bit          ring_request  [RING] = '{default: '0};
  bit          ring_tlb_miss [RING] = '{default: '0};
  bit          ring_redirect [RING] = '{default: '0};
  bit          ring_not_ready[RING] = '{default: '0};
  bit          ring_beat     [RING] = '{default: '0};
  int          measure_phase = 0;
  int          current_phase = -1;
  bit          phase_seen [5] = '{default: '0};
  bit          phase_fast [5] = '{default: '0};
  logic [35:0] entry_page  [256] = '{default: '0};
  longint      entry_cycle [256] = '{default: '0};
  int          entry_count = 0;
  bit          last_page_valid = 1'b0;
  logic [35:0] last_page = '0;

  // ITLB answer for the next cycle
  bit          next_hit = 1'b0;
  bit          next_fault = 1'b0;
  logic [27:0] next_ppn = '0;

  // L2
  bit          l2_busy = 1'b0;
  logic [33:0] l2_line = '0;
  int          l2_beat = 0;
  longint      l2_schedule [4] = '{default: '0};
  bit          l2_hold = 1'b0;
  bit          l2_stray_beats = 1'b0;
  longint      l2_last_beat = -1;
  longint      requested_at [logic [33:0]];
  longint      consumed_at  [logic [33:0]];

  // core reset bookkeeping
  int          reset_low_cycles = 0;
  longint      release_cycle = 0;
  longint      reset_fall_cycle = 0;
  bit          fetch_start_pending = 1'b0;

  // redirect withdrawal, checked in every run
  bit          withdraw_active = 1'b0;
  logic [47:0] withdraw_target = '0;

  // review case state
  int          redirect_mark_next = 0;
  bit          marks_armed = 1'b0;
  bit          mark_done [16] = '{default: '0};
  int          redirect_category_next = 0;
  int          redirect_category = 0;
  int          redirect_delay_next = -1;

  bit          reset_miss_slow = 1'b0;
  bit          reset_miss_trigger = 1'b0;
  logic [33:0] reset_miss_line = '0;
  longint      reset_miss_release = -1;
  int          reset_miss_requests = 0;
  longint      reset_miss_progress = 0;
  bit          reset_miss_held = 1'b0;
  bit          reset_miss_watch = 1'b0;
  int          reset_miss_lanes = 0;
  bit          reset_miss_stale = 1'b0;
  logic [47:0] reset_miss_stale_pc = '0;

  bit          collide_active = 1'b0;
  logic [33:0] collide_line = '0;
  logic [33:0] collide_loop_line = '0;
  logic [35:0] collide_page = '0;
  longint      collide_beat_at = -10;
  int          collide_count = 0;
  int          collide_refetches = 0;

  int          withdraw_held = -1;
  longint      withdraw_release_at = -1;
  longint      withdraw_presented_at = 0;
  int          withdraw_latency = -1;
  bit          withdraw_watch = 1'b0;

  logic [33:0] patch_line = '0;
  longint      patch_presented_at = -1;
  int          patch_requests = 0;
  int          patch_lanes = 0;
  logic [33:0] refill_line = '0;
  longint      refill_presented_at = -1;
  bit          refill_in_flight = 1'b0;
  int          refill_requests = 0;

  int          five_taken_worst = -1;
  int          five_taken_samples = 0;
  int          five_redirect_worst = -1;
  int          five_redirect_samples = 0;
  int          queue_taken_worst = -1;
  int          queue_taken_samples = 0;
  int          queue_round = 0;
  longint      queue_release_at = -1;

  int          register_reads = 0;
  int          register_early = 0;
  int          register_late = 0;
  bit          register_torn = 1'b0;
  logic [31:0] register_torn_value = '0;
  int          review_misses = 0;
  bit          review_printed = 1'b0;

  task automatic reset_back_end();
    entry_index = 0;
    trace_done = 1'b0;
    arch_history = '0;
    arch_pointer = '0;
    arch_depth = '0;
    pointer_known = 1'b0;
    awaiting_next = 1'b0;
    redirect_pending = 1'b0;
    pending_mark = 0;
    redirect_mark_next = 0;
    collide_active = 1'b0;
    pending_phase = 1'b0;
    presented_now = 1'b0;
    stop_active = 1'b0;
    stop_release = 1'b0;
    check_index_next = 1'b0;
    update_queue.delete();
    held_valid = 1'b0;
    fe_expect = RESET_PC;
    fe_expect_known = 1'b1;
    fe_stopped = 1'b0;
    fe_mode = MODE_16;
    if (static_only_state == 1)
      static_only_state = 0;
    first_fetch_pending = 1'b1;
    count_requests = 0;
    count_redirects = 0;
    count_lanes = 0;
    count_taken_lanes = 0;
    count_fetch_cycles = 0;
    measuring = 1'b0;
    last_page_valid = 1'b0;
    last_progress = cycle;
    requested_at.delete();
    consumed_at.delete();
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // the halves are rounded to the picosecond so that the period stays exact
  initial begin
    real high_ns;
    high_ns = real'(int'(period_ns * 500.0 - 0.5)) / 1000.0;
    forever begin
      #(period_ns - high_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // a phase shift stretches one low phase, so the clocks move against each other
  initial begin
    forever begin
      #(5.0 + reg_shift_ns);
      reg_shift_ns = 0.0;
      reg_clk = 1'b1;
      #5.0;
      reg_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Redirects and updates
  // ==========================================================================

  task automatic schedule_redirect(input trace_t entry, input logic [REC_W-1:0] record, input int delay_asked);
    int delay;
    logic [12:0] history;
    logic [3:0]  pointer;
    logic [4:0]  depth;
    delay = delay_asked;
    if (redirect_pending)
      return;
    if (redirect_delay_next >= 0) begin
      delay = redirect_delay_next;
      redirect_delay_next = -1;
    end
    history = record[REC_SPEC_HIST +: HIST_W];
    pointer = record[REC_RAS_PTR +: 4];
    depth = record[REC_RAS_DEPTH +: 5];
    state_after(entry.kind, entry.taken, history, pointer, depth);
    redirect_pending = 1'b1;
    redirect_at = cycle + 1 + delay;
    pending_mark = redirect_mark_next;
    redirect_mark_next = 0;
    pending_target = entry.next_pc;
    pending_mode = entry.next_mode;
    pending_history = history;
    pending_pointer = pointer;
    pending_depth = depth;
    pending_phase = entry.flags[FLAG_MISS_PHASE];
    phase_deadline = cycle + 30;
    if (entry.flags[FLAG_STOP])
      stop_active = 1'b1;
    if (held_valid && !held_same)
      redirect_at = redirect_at + 3;
  endtask

  task automatic queue_update(input trace_t entry, input logic [REC_W-1:0] record, input info_t info);
    update_t update;
    update.pc = entry.pc + 48'(entry.length) - 48'd1;
    update.kind = entry.kind;
    update.taken = entry.taken;
    update.target = entry.taken ? entry.next_pc : info.target;
    update.record = record;
    if (entry.flags[FLAG_UPDATE_SAME] || entry.flags[FLAG_UPDATE_EARLY]) begin
      held_update = update;
      held_valid = 1'b1;
      held_same = entry.flags[FLAG_UPDATE_SAME];
    end else begin
      update_queue.push_back(update);
    end
  endtask

  task automatic drive_update(input update_t update);
    be_update_valid = 1'b1;
    be_update_pc = update.pc;
    be_update_kind = update.kind;
    be_update_taken = update.taken;
    be_update_target = update.target;
    be_update_record = update.record;
  endtask

  // ==========================================================================
  // Cycle process: inputs driven at 30% of the period, outputs read at 60%
  // ==========================================================================

  always @(posedge clk) begin
    cycle = cycle + 1;
    #(period_ns * 0.3);
    drive_inputs();
    #(period_ns * 0.3);
    sample_outputs();
  end

  task automatic drive_inputs();
    bit sent_update;
    presented_now = 1'b0;
    be_redirect_valid = 1'b0;
    be_redirect_invalidate = 1'b0;
    be_update_valid = 1'b0;
    be_update_record = {REC_W{1'b1}};
    l2_fill_valid = 1'b0;
    l2_fill_data = {4{$urandom()}};
    sent_update = 1'b0;

    // transfers offered while the core is in reset must be ignored
    if (reset_noise && (!rst_n || (fetch_start_pending && itlb_va_valid !== 1'b1))) begin
      be_redirect_valid = 1'b1;
      be_redirect_target = {$urandom(), $urandom()};
      be_redirect_mode = 2'($urandom_range(2));
      drive_update('{pc: {$urandom(), $urandom()}, kind: KIND_JMP_IND, taken: 1'b1,
                     target: {$urandom(), $urandom()}, record: '0});
      sent_update = 1'b1;
    end

    // back-end redirect, or the one armed for the first cycle after reset
    if (first_redirect_armed && rst_n && itlb_va_valid) begin
      first_redirect_armed = 1'b0;
      be_redirect_valid = 1'b1;
      be_redirect_target = trace_memory[0].next_pc;
      be_redirect_mode = trace_memory[0].next_mode;
      be_redirect_history = '0;
      be_redirect_ras_ptr = '0;
      be_redirect_ras_depth = '0;
      drive_update('{pc: trace_memory[0].next_pc, kind: KIND_JCC, taken: 1'b1,
                     target: trace_memory[0].next_pc, record: '0});
      sent_update = 1'b1;
      entry_index = 1;
      arch_pointer = '0;
      pointer_known = 1'b1;
      presented_now = 1'b1;
      presented_mark = 0;
      pending_target = trace_memory[0].next_pc;
      pending_mode = trace_memory[0].next_mode;
      pending_history = '0;
      fe_stopped = 1'b0;
    end else if (redirect_pending && rst_n && !stop_active && decoy_redirects && cycle + 1 == redirect_at &&
                 $urandom_range(3) == 0) begin
      // a redirect in the cycle before the real one, which must lose
      be_redirect_valid = 1'b1;
      be_redirect_target = trace_memory[1].pc + 48'($urandom_range(64));
      be_redirect_mode = 2'($urandom_range(2));
      be_redirect_history = 13'($urandom());
      be_redirect_ras_ptr = 4'($urandom());
      be_redirect_ras_depth = 5'($urandom_range(16));
    end else if (redirect_pending && rst_n && !stop_active && cycle >= redirect_at) begin
      redirect_pending = 1'b0;
      be_redirect_valid = 1'b1;
      be_redirect_target = pending_target;
      be_redirect_mode = pending_mode;
      be_redirect_history = pending_history;
      be_redirect_ras_ptr = pending_pointer;
      be_redirect_ras_depth = pending_depth;
      be_redirect_invalidate = pending_mark == MARK_PATCH || pending_mark == MARK_FILL_INVALIDATE;
      presented_mark = pending_mark;
      pending_mark = 0;
      presented_now = 1'b1;
      if (held_valid && held_same) begin
        drive_update(held_update);
        held_valid = 1'b0;
        sent_update = 1'b1;
      end
    end

    // a held update goes three cycles ahead of its redirect
    if (!sent_update && held_valid && !held_same && redirect_pending && cycle + 3 == redirect_at) begin
      drive_update(held_update);
      held_valid = 1'b0;
      sent_update = 1'b1;
    end
    if (!sent_update && update_queue.size() != 0 && rst_n && (!update_gaps || $urandom_range(3) != 0)) begin
      drive_update(update_queue.pop_front());
      sent_update = 1'b1;
    end
    if (!sent_update) begin
      be_update_pc = {$urandom(), $urandom()};
      be_update_kind = 3'($urandom());
      be_update_taken = 1'($urandom());
    end

    // ITLB answer to the previous cycle
    itlb_hit = next_hit;
    itlb_fault = next_fault;
    itlb_ppn = next_ppn;

    // the L2 drops a pending request once rst_n is asserted
    if (!rst_n)
      l2_busy = 1'b0;

    // L2 fill beats
    if (!l2_busy && l2_stray_beats && l2_req_valid !== 1'b1 && $urandom_range(15) == 0)
      l2_fill_valid = 1'b1;
    if (l2_busy && !l2_hold && cycle >= l2_schedule[l2_beat]) begin
      int page;
      page = page_by_ppn[l2_line[33:6]];
      l2_fill_valid = 1'b1;
      ring_beat[int'(cycle % RING)] = 1'b1;
      l2_fill_data = image[int'(page_memory[page].slot) * 256 + int'({l2_line[5:0], 2'(l2_beat)})];
      if (collide_active && l2_line == collide_line)
        collide_beat_at = cycle;
      l2_beat = l2_beat + 1;
      if (l2_beat == 4) begin
        l2_busy = 1'b0;
        l2_last_beat = cycle;
      end
    end

    dec_ready = next_ready && !dec_hold;
  endtask

  // ==========================================================================
  // Output sampling
  // ==========================================================================

  task automatic sample_outputs();
    int slot;
    slot = int'(cycle % RING);
    ring_bubble[slot] = rst_n && !itlb_va_valid;
    ring_request[slot] = 1'b0;
    ring_tlb_miss[slot] = 1'b0;
    ring_redirect[slot] = be_redirect_valid;
    ring_not_ready[slot] = !dec_ready;
    ring_beat[int'((cycle + 1) % RING)] = 1'b0;
    if (be_redirect_valid && rst_n && !(fetch_start_pending && itlb_va_valid !== 1'b1))
      count_redirects++;

    // valids fall by the edge at which the logic enters reset
    if (!rst_n) begin
      reset_low_cycles++;
      if (cycle - reset_fall_cycle >= RESET_ENTRY_EDGES_MAX &&
          (dec_lane0_valid === 1'b1 || dec_lane1_valid === 1'b1 || l2_req_valid === 1'b1 ||
           itlb_va_valid === 1'b1))
        fail($sformatf("a valid output %0d edges after rst_n fell", cycle - reset_fall_cycle));
      held_lane_valid[0] = 1'b0;
      held_lane_valid[1] = 1'b0;
      withdraw_active = 1'b0;
      next_hit = 1'b0;
      next_fault = 1'b0;
      next_ppn = 28'($urandom());
      compute_ready();
      return;
    end
    reset_low_cycles = 0;

    // fetch starts in the first cycle after the reset ends inside the block
    if (fetch_start_pending) begin
      if (itlb_va_valid === 1'b1) begin
        fetch_start_pending = 1'b0;
        if (cycle < release_cycle + RESET_EXIT_EDGES_MIN)
          fail($sformatf("fetch started %0d cycles after rst_n rose, before the reset can end",
                         cycle - release_cycle));
      end else if (cycle > release_cycle + RESET_EXIT_EDGES_MAX) begin
        fail($sformatf("fetch did not start within %0d cycles after rst_n rose", RESET_EXIT_EDGES_MAX));
      end
    end

    if (verbose)
      show_cycle();
    sample_itlb(slot);
    sample_l2(slot);
    sample_lanes();
    if (be_redirect_valid && !fetch_start_pending) begin
      withdraw_active = 1'b1;
      withdraw_target = be_redirect_target;
    end
    if (presented_now)
      redirect_presented();
    if (test == "review")
      review_cycle();
    if (pending_phase)
      place_phase_redirect();
    if (stop_release) begin
      stop_release = 1'b0;
      stop_active = 1'b0;
      redirect_at = cycle + 1;
    end
    compute_ready();

    if (cycle > cycle_limit)
      fail($sformatf("watchdog: %0d cycles", cycle));
    if (!stop_active && !dec_hold && cycle - last_progress > 6000)
      fail($sformatf("no progress for 6000 cycles at trace entry %0d, pc %h", entry_index,
                     trace_memory[entry_index].pc));
  endtask

  // one line of port activity for each cycle, with +verbose
  task automatic show_cycle();
    string line;
    line = $sformatf("%0d:", cycle);
    if (itlb_va_valid === 1'b1)
      line = {line, $sformatf(" va %h", itlb_va)};
    if (itlb_hit || itlb_fault)
      line = {line, $sformatf(" tlb %0d%0d", itlb_hit, itlb_fault)};
    if (l2_req_valid === 1'b1)
      line = {line, $sformatf(" req %h", l2_req_addr)};
    if (l2_fill_valid)
      line = {line, " beat"};
    if (be_redirect_valid)
      line = {line, $sformatf(" redirect %h h%h p%0d d%0d", be_redirect_target, be_redirect_history,
                              be_redirect_ras_ptr, be_redirect_ras_depth)};
    if (be_update_valid)
      line = {line, $sformatf(" update %h k%0d t%0d", be_update_pc, be_update_kind, be_update_taken)};
    if (dec_lane0_valid === 1'b1)
      line = {line, $sformatf(" L0 %h/%0d f%0d r%h", dec_lane0_pc, dec_lane0_length, dec_lane0_fault,
                              dec_lane0_record)};
    if (dec_lane1_valid === 1'b1)
      line = {line, $sformatf(" L1 %h/%0d f%0d r%h", dec_lane1_pc, dec_lane1_length, dec_lane1_fault,
                              dec_lane1_record)};
    if (dec_ready !== 1'b1)
      line = {line, " busy"};
    $display("%s", line);
  endtask

  task automatic compute_ready();
    if (!ready_bursts) begin
      next_ready = 1'b1;
      return;
    end
    if (cycle % 96 == 0)
      ready_burst_random = !ready_burst_random;
    next_ready = ready_burst_random && entry_index >= 40 ? ($urandom_range(9) < 6) : 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // ITLB: a table with miss and fault pages, answered a cycle later
  // --------------------------------------------------------------------------
  task automatic sample_itlb(input int slot);
    int page;
    next_hit = 1'($urandom());
    next_fault = 1'($urandom());
    next_ppn = 28'($urandom());
    if (itlb_va_valid !== 1'b1)
      return;
    next_hit = 1'b0;
    next_fault = 1'b0;
    if (fe_stopped && !presented_now)
      fail($sformatf("fetch continues at page %h after a faulting lane", itlb_va));
    count_fetch_cycles++;

    if (first_fetch_pending) begin
      first_fetch_pending = 1'b0;
      if (itlb_va != RESET_PC[47:12] && !presented_now)
        fail($sformatf("first fetch after reset at page %h, expected %h", itlb_va, RESET_PC[47:12]));
    end

    if (!page_by_vpn.exists(itlb_va)) begin
      next_fault = 1'b1;
    end else begin
      page = page_by_vpn[itlb_va];
      if (page_memory[page].fault) begin
        next_fault = 1'b1;
        next_hit = 1'($urandom());
      end else if (itlb_misses_left[page] > 0) begin
        itlb_misses_left[page]--;
        ring_tlb_miss[slot] = 1'b1;
      end else begin
        next_hit = 1'b1;
        next_ppn = page_memory[page].ppn;
      end
    end

    if (!last_page_valid || itlb_va != last_page) begin
      entry_page[entry_count % 256] = itlb_va;
      entry_cycle[entry_count % 256] = cycle;
      entry_count++;
      last_page = itlb_va;
      last_page_valid = 1'b1;
    end
  endtask

  // --------------------------------------------------------------------------
  // L2: one line at a time, four beats with gaps
  // --------------------------------------------------------------------------
  task automatic sample_l2(input int slot);
    longint at;
    if (l2_req_valid !== 1'b1)
      return;
    ring_request[slot] = 1'b1;
    count_requests++;
    requested_at[l2_req_addr] = cycle;
    if (l2_busy || l2_last_beat == cycle)
      fail($sformatf("line request %h while the fill of %h is outstanding", l2_req_addr, l2_line));
    if (!page_by_ppn.exists(l2_req_addr[39:12]))
      fail($sformatf("line request %h outside every page the ITLB returned", l2_req_addr));
    if (page_memory[page_by_ppn[l2_req_addr[39:12]]].fault)
      fail($sformatf("line request %h to a faulting page", l2_req_addr));
    l2_busy = 1'b1;
    l2_line = l2_req_addr;
    l2_beat = 0;
    at = cycle + pick(l2_latency_min, l2_latency_max);
    if (test == "review")
      review_request(at);
    for (int beat = 0; beat < 4; beat++) begin
      l2_schedule[beat] = at;
      at = at + 1 + pick(0, l2_gap_max);
    end
  endtask

  // a redirect flagged for the miss tests is placed one cycle before the first
  // beat, or in the cycle of one of the beats, of the fill now outstanding
  task automatic place_phase_redirect();
    int phase;
    bit collide;
    bit refill;
    if (!redirect_pending) begin
      pending_phase = 1'b0;
      return;
    end
    collide = pending_mark == MARK_COLLIDE_BEGIN;
    refill = pending_mark == MARK_FILL_INVALIDATE;
    if (!l2_busy || (collide && (l2_line != collide_line || l2_beat != 0)) ||
        (refill && (l2_line != refill_line || l2_beat > 1))) begin
      if (cycle >= phase_deadline)
        pending_phase = 1'b0;
      else
        redirect_at = cycle + 2;
      return;
    end
    // the review fills take fixed places: the collision loop starts before
    // the first beat, and the invalidate meets the second beat
    phase = collide ? 0 : refill ? 2 : phase_count % 5;
    if (!collide && !refill)
      phase_count++;
    pending_phase = 1'b0;
    current_phase = phase;
    phase_redirects++;
    if (l2_beat == 0 && l2_schedule[0] <= cycle + 1) begin
      for (int beat = 0; beat < 4; beat++)
        l2_schedule[beat] = l2_schedule[beat] + 3;
    end
    if (phase == 0 && l2_beat == 0)
      redirect_at = l2_schedule[0] - 1;
    else if (phase >= 1 && phase - 1 >= l2_beat)
      redirect_at = l2_schedule[phase - 1];
    else
      redirect_at = l2_schedule[l2_beat];
    if (redirect_at <= cycle)
      redirect_at = cycle + 1;
  endtask

  // --------------------------------------------------------------------------
  // Decode lanes
  // --------------------------------------------------------------------------
  function automatic logic [239:0] lane_value(input int lane);
    if (lane == 0)
      return {dec_lane0_bytes, dec_lane0_length, dec_lane0_pc, dec_lane0_fault, dec_lane0_record, 24'h0};
    return {dec_lane1_bytes, dec_lane1_length, dec_lane1_pc, dec_lane1_fault, dec_lane1_record, 24'h0};
  endfunction

  task automatic sample_lanes();
    if (dec_lane1_valid === 1'b1 && dec_lane0_valid !== 1'b1)
      fail("lane 1 valid without lane 0");

    // from the edge after a redirect, the first valid lane is the new path's
    if (withdraw_active && dec_lane0_valid === 1'b1) begin
      if (dec_lane0_pc !== withdraw_target)
        fail($sformatf("old-path lane at %h valid after a redirect to %h", dec_lane0_pc, withdraw_target));
      withdraw_active = 1'b0;
    end
    if (dec_lane0_valid === 1'b1 && dec_lane0_fault != FAULT_NONE && dec_lane1_valid === 1'b1)
      fail("lane 1 valid beside a faulting lane 0");

    // a lane that was not taken stays as it was
    for (int lane = 0; lane < 2; lane++) begin
      if (held_lane_valid[lane] && (lane == 0 ? dec_lane0_valid : dec_lane1_valid) !== 1'b1)
        fail($sformatf("lane %0d dropped before decode took it", lane));
      if (held_lane_valid[lane] && lane_value(lane) !== held_lane_value[lane])
        fail($sformatf("lane %0d changed before decode took it", lane));
      held_lane_valid[lane] = dec_ready !== 1'b1 && !be_redirect_valid &&
                              (lane == 0 ? dec_lane0_valid : dec_lane1_valid) === 1'b1;
      held_lane_value[lane] = lane_value(lane);
    end

    // first instruction after a back-end redirect
    if (measuring && dec_lane0_valid === 1'b1 && !presented_now)
      finish_redirect_measure();
    if (measuring) begin
      if (!dec_ready || ring_request[cycle % RING] || ring_tlb_miss[cycle % RING])
        measure_spoiled = 1'b1;
    end

    // empty cycles at decode in steady fetch, outside redirects and fills
    if (dec_ready === 1'b1 && dec_lane0_valid !== 1'b1 && !redirect_pending && !l2_busy && !fe_stopped &&
        cycle - last_redirect_cycle > 8 && !trace_done && entry_index > 0)
      decode_bubbles++;

    if (dec_ready !== 1'b1)
      return;
    if (dec_lane0_valid === 1'b1)
      take_lane(dec_lane0_pc, dec_lane0_length, dec_lane0_bytes, dec_lane0_fault, dec_lane0_record);
    if (dec_lane1_valid === 1'b1)
      take_lane(dec_lane1_pc, dec_lane1_length, dec_lane1_bytes, dec_lane1_fault, dec_lane1_record);
  endtask

  task automatic take_lane(input logic [47:0] pc, input logic [3:0] length, input logic [119:0] bytes,
                           input logic [1:0] fault, input logic [REC_W-1:0] record);
    info_t  info;
    bit     known;
    trace_t entry;
    count_lanes++;
    known = info_by_pc.exists(pc);
    if (known) begin
      info = info_by_pc[pc];
      known = info.mode == fe_mode;
    end
    if (!known)
      info = '0;
    if (known && info.kind != KIND_NONE && record[REC_TAKEN])
      count_taken_lanes++;

    if (reset_miss_watch && fault != FAULT_ITLB && fault != FAULT_CROSS)
      check_after_reset(pc, length, bytes);
    check_lane(pc, length, bytes, fault, record, info, known);
    if (reset_miss_watch && fault == FAULT_NONE && requested_at.exists(line_of(pc)))
      reset_miss_lanes++;
    follow_fetch_path(pc, length, fault, record, info, known);

    // lanes before a redirect takes effect are off the architectural path
    if (redirect_pending || presented_now || trace_done)
      return;

    entry = trace_memory[entry_index];
    if (awaiting_next) begin
      awaiting_next = 1'b0;
      if (pc == entry.pc && last_entry.flags[FLAG_RAS_HIT])
        checked_return++;
      if (pc == entry.pc && last_entry.flags[FLAG_ITB_HIT])
        checked_indirect++;
      if (pc != entry.pc) begin
        if (last_entry.flags[FLAG_RAS_HIT])
          fail($sformatf("return at %h predicted to %h, expected %h from the return stack",
                         last_entry.pc, pc, entry.pc));
        if (last_entry.flags[FLAG_ITB_HIT])
          fail($sformatf("indirect branch at %h predicted to %h, expected %h from the target buffer",
                         last_entry.pc, pc, entry.pc));
        count_mispredicts++;
        schedule_redirect(last_entry, last_record, pick(0, redirect_delay_max));
        return;
      end
    end
    if (pc != entry.pc)
      fail($sformatf("lane pc %h, expected %h (trace entry %0d, after %h)", pc, entry.pc,
                     entry_index, last_entry.pc));
    consume(entry, length, fault, record, info);
  endtask

  // Beats of the request dropped by the core reset, written under the tag of
  // a line requested after it, show as bytes that differ from memory.
  task automatic check_after_reset(input logic [47:0] pc, input logic [3:0] length, input logic [119:0] bytes);
    logic [7:0] value;
    for (int i = 0; i < int'(length); i++)
      if (read_byte(pc + 48'(i), value) && bytes[8 * i +: 8] !== value) begin
        reset_miss_stale = 1'b1;
        reset_miss_stale_pc = pc;
        fail($sformatf("lane at %h after the core reset holds bytes %h, %s", pc, bytes,
                       bytes_of_line(reset_miss_line, pc, length, bytes) ?
                       $sformatf("those of the dropped line %h", reset_miss_line) : "not those of memory"));
      end
  endtask

  function automatic bit bytes_of_line(input logic [33:0] line, input logic [47:0] pc, input logic [3:0] length,
                                       input logic [119:0] bytes);
    int page;
    int at;
    logic [127:0] block;
    if (!page_by_ppn.exists(line[33:6]))
      return 1'b0;
    page = page_by_ppn[line[33:6]];
    for (int i = 0; i < int'(length) && int'(pc[5:0]) + i < 64; i++) begin
      at = int'(pc[5:0]) + i;
      block = image[int'(page_memory[page].slot) * 256 + int'({line[5:0], 2'(at / 16)})];
      if (bytes[8 * i +: 8] !== block[8 * (at % 16) +: 8])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Checks that hold for every lane, on any path
  // --------------------------------------------------------------------------
  task automatic check_lane(input logic [47:0] pc, input logic [3:0] length, input logic [119:0] bytes,
                            input logic [1:0] fault, input logic [REC_W-1:0] record,
                            input info_t info, input bit known);
    logic [7:0] value;
    int count;
    logic [47:0] last;
    logic [1:0] source;
    logic [1:0] bimodal;
    logic [1:0] gshare;
    logic [1:0] chooser;
    bit static_taken;
    bit taken;

    if (fault == FAULT_ITLB || fault == FAULT_CROSS) begin
      if (length != 4'd0 || bytes != '0)
        fail($sformatf("fault lane at %h with length %0d and bytes %h, expected zeros", pc, length, bytes));
    end else begin
      for (int i = int'(length); i < 15; i++)
        if (bytes[8 * i +: 8] !== 8'h00)
          fail($sformatf("lane at %h has byte %0d past its length %0d not zero (bytes %h)", pc, i,
                         length, bytes));
    end
    if (fault == FAULT_ITLB) begin
      if (!page_faults(pc))
        fail($sformatf("ITLB fault lane at %h in a page that hits", pc));
      return;
    end
    if (fault == FAULT_CROSS) begin
      if (page_faults(pc))
        fail($sformatf("straddle fault lane at %h starts in a faulting page", pc));
      if (known) begin
        last = pc + 48'(info.long_form ? 15 : int'(info.length)) - 48'd1;
        if (!page_faults(last))
          fail($sformatf("straddle fault lane at %h ends at %h in a page that hits", pc, last));
      end
      return;
    end

    // length and bytes
    if (fault == FAULT_LONG) begin
      if (known && !info.long_form)
        fail($sformatf("long-instruction fault lane at %h for a %0d-byte instruction", pc, info.length));
      if (length != 4'd15)
        fail($sformatf("long-instruction fault lane at %h with length %0d, expected 15", pc, length));
    end else if (known) begin
      if (info.long_form)
        fail($sformatf("lane at %h has length %0d, expected a long-instruction fault", pc, length));
      if (length != info.length)
        fail($sformatf("lane at %h has length %0d, expected %0d", pc, length, info.length));
    end
    if (length == 4'd0)
      fail($sformatf("lane at %h has length 0", pc));
    count = int'(length);
    for (int i = 0; i < count; i++) begin
      if (!read_byte(pc + 48'(i), value))
        fail($sformatf("lane at %h holds byte %0d from a page that faults or is unmapped", pc, i));
      if (bytes[8 * i +: 8] !== value)
        fail($sformatf("lane at %h byte %0d is %h, expected %h (bytes %h)", pc, i,
                       bytes[8 * i +: 8], value, bytes));
    end

    // prediction fields of a branch
    if (!known || info.kind == KIND_NONE || fault != FAULT_NONE)
      return;
    source = record[REC_SOURCE +: 2];
    bimodal = record[REC_BIMODAL +: 2];
    gshare = record[REC_GSHARE +: 2];
    chooser = record[REC_CHOOSER +: 2];
    static_taken = record[REC_STATIC];
    taken = record[REC_TAKEN];
    if (source == SRC_STATIC && (bimodal != 2'd0 || gshare != 2'd0 || chooser != 2'd0))
      fail($sformatf("branch at %h predicted statically carries counters (record %h)", pc, record));
    case (info.kind)
      KIND_JMP, KIND_CALL, KIND_RET: begin
        if (!taken || !static_taken)
          fail($sformatf("branch at %h of kind %0d not predicted taken (record %h)", pc, info.kind, record));
      end
      KIND_JCC, KIND_LOOP: begin
        if (static_taken != info.static_taken)
          fail($sformatf("branch at %h static prediction %0d, expected %0d", pc, static_taken,
                         info.static_taken));
        if (static_only_condition(info.kind, info.cond) || static_only_state == 1) begin
          if (taken != static_taken || source != SRC_STATIC)
            fail($sformatf("branch at %h must be predicted by the static rule (record %h)", pc, record));
        end else if (source == SRC_BIMODAL) begin
          if (chooser >= 2'd2 || taken != (static_taken ^ (bimodal < 2'd2)))
            fail($sformatf("bimodal prediction at %h inconsistent (record %h)", pc, record));
        end else if (source == SRC_GSHARE) begin
          if (chooser < 2'd2 || taken != (static_taken ^ (gshare < 2'd2)))
            fail($sformatf("gshare prediction at %h inconsistent (record %h)", pc, record));
        end else if (source == SRC_STATIC) begin
          if (taken != static_taken)
            fail($sformatf("static prediction at %h inconsistent (record %h)", pc, record));
        end else begin
          fail($sformatf("branch at %h has no prediction source (record %h)", pc, record));
        end
      end
      KIND_JMP_IND, KIND_CALL_IND: begin
        if (taken != record[REC_ITB_HIT])
          fail($sformatf("indirect branch at %h taken %0d with target buffer hit %0d", pc, taken,
                         record[REC_ITB_HIT]));
        if (static_only_state == 1 && taken)
          fail($sformatf("indirect branch at %h predicted from the target buffer in static mode", pc));
      end
      default: ;
    endcase
  endtask

  // the fetch path itself: each lane follows the prediction of the one before
  task automatic follow_fetch_path(input logic [47:0] pc, input logic [3:0] length, input logic [1:0] fault,
                                   input logic [REC_W-1:0] record, input info_t info, input bit known);
    if (fe_stopped)
      fail($sformatf("lane at %h after a faulting lane", pc));
    if (fe_expect_known && pc != fe_expect)
      fail($sformatf("lane at %h breaks the fetch path, expected %h", pc, fe_expect));
    fe_expect_known = 1'b1;
    fe_expect = pc + 48'(length);
    if (fault != FAULT_NONE) begin
      fe_stopped = 1'b1;
      fe_expect_known = 1'b0;
    end else if (known && info.kind != KIND_NONE && record[REC_TAKEN]) begin
      if (direct(info.kind))
        fe_expect = info.target;
      else
        fe_expect_known = 1'b0;
    end else if (!known) begin
      fe_expect_known = 1'b0;
    end
  endtask

  // --------------------------------------------------------------------------
  // An instruction of the architectural path
  // --------------------------------------------------------------------------
  task automatic consume(input trace_t entry, input logic [3:0] length, input logic [1:0] fault,
                         input logic [REC_W-1:0] record, input info_t info);
    logic [12:0] spec_history;
    logic [3:0]  pointer;
    logic [4:0]  depth;
    bit mispredicted;
    int page_index;

    if (fault != entry.fault)
      fail($sformatf("lane at %h fault code %0d, expected %0d", entry.pc, fault, entry.fault));
    if ((entry.fault == FAULT_NONE || entry.fault == FAULT_LONG) && length != entry.length)
      fail($sformatf("lane at %h length %0d, expected %0d", entry.pc, length, entry.length));

    // predictor state carried by the record
    spec_history = record[REC_SPEC_HIST +: HIST_W];
    pointer = record[REC_RAS_PTR +: 4];
    depth = record[REC_RAS_DEPTH +: 5];
    if (!pointer_known) begin
      arch_pointer = pointer;
      pointer_known = 1'b1;
    end
    if (spec_history != arch_history || depth != arch_depth || pointer != arch_pointer)
      fail($sformatf("record at %h holds history %h, stack %0d/%0d; expected %h, %0d/%0d",
                     entry.pc, spec_history, pointer, depth, arch_history, arch_pointer, arch_depth));
    if (check_index_next) begin
      check_index_next = 1'b0;
      checked_index++;
      if (record[REC_IDX_HIST +: HIST_W] != expected_index_history)
        fail($sformatf("first block after a redirect indexed with history %h, expected %h",
                       record[REC_IDX_HIST +: HIST_W], expected_index_history));
    end
    if (entry.flags[FLAG_EXACT]) begin
      check_exact(entry, record);
      checked_exact++;
    end
    check_resident(entry.pc, entry.must_hit);
    if (fault != FAULT_NONE)
      checked_faults++;

    if (entry.mark != 4'd0 && marks_armed && !mark_done[entry.mark])
      review_mark(entry);
    if (test == "review" && patch_presented_at >= 0 && translate(entry.pc, page_index) &&
        {page_memory[page_index].ppn, entry.pc[11:6]} == patch_line)
      patch_lanes++;

    count_correct++;
    last_progress = cycle;
    last_entry = entry;
    last_record = record;
    state_after(entry.kind, entry.taken, arch_history, arch_pointer, arch_depth);
    entry_index++;
    measure_workload(entry);
    if ((entry.flags[FLAG_PROBE] || entry.mark == MARK_QUEUE_TAKEN) && record[REC_TAKEN] && entry.taken)
      measure_taken(entry);

    // resolution
    mispredicted = 1'b0;
    if (fault == FAULT_NONE && entry.kind != KIND_NONE) begin
      queue_update(entry, record, info);
      if (direct(entry.kind))
        mispredicted = record[REC_TAKEN] != entry.taken;
      else if (entry.kind == KIND_RET)
        awaiting_next = 1'b1;
      else if (!record[REC_TAKEN]) begin
        if (entry.flags[FLAG_ITB_HIT])
          fail($sformatf("indirect branch at %h missed the target buffer", entry.pc));
        mispredicted = 1'b1;
      end else
        awaiting_next = 1'b1;
    end
    if (mispredicted)
      count_mispredicts++;
    if (mispredicted || entry.flags[FLAG_FORCE]) begin
      awaiting_next = 1'b0;
      schedule_redirect(entry, record, entry.flags[FLAG_FORCE] ? 0 : pick(0, redirect_delay_max));
    end
    redirect_mark_next = 0;
    if (entry.flags[FLAG_END])
      trace_done = 1'b1;
  endtask

  // A line flagged to stay must not have been requested again since the
  // last instruction taken from it, one of the two most recently used lines
  // of its set, which a tree PLRU never picks as the victim.
  task automatic check_resident(input logic [47:0] pc, input bit must_hit);
    int page;
    logic [33:0] line;
    if (!translate(pc, page) || page_memory[page].fault)
      return;
    line = {page_memory[page].ppn, pc[11:6]};
    if (must_hit) begin
      checked_resident++;
      if (requested_at.exists(line) && consumed_at.exists(line) && requested_at[line] > consumed_at[line])
        fail($sformatf("line of %h was replaced although it was among the two most recently used in its set", pc));
    end
    consumed_at[line] = cycle;
  endtask

  task automatic check_exact(input trace_t entry, input logic [REC_W-1:0] record);
    bit gshare_known;
    gshare_known = !entry.flags[FLAG_GSHARE_UNKNOWN];
    if (record[REC_STATIC] != entry.static_taken || record[REC_SOURCE +: 2] != entry.source)
      fail($sformatf("branch at %h: static %0d source %0d, expected %0d and %0d (record %h)", entry.pc,
                     record[REC_STATIC], record[REC_SOURCE +: 2], entry.static_taken, entry.source, record));
    if (record[REC_IDX_HIST +: HIST_W] != arch_history)
      fail($sformatf("branch at %h: index history %h, expected %h", entry.pc,
                     record[REC_IDX_HIST +: HIST_W], arch_history));
    if (entry.source != SRC_STATIC) begin
      if (record[REC_BIMODAL +: 2] != entry.bimodal || record[REC_CHOOSER +: 2] != entry.chooser ||
          (gshare_known && record[REC_GSHARE +: 2] != entry.gshare))
        fail($sformatf("branch at %h: counters bimodal %0d gshare %0d chooser %0d, expected %0d %0d %0d",
                       entry.pc, record[REC_BIMODAL +: 2], record[REC_GSHARE +: 2], record[REC_CHOOSER +: 2],
                       entry.bimodal, entry.gshare, entry.chooser));
    end
    if ((gshare_known || entry.source != SRC_GSHARE) && record[REC_TAKEN] != entry.predicted)
      fail($sformatf("branch at %h predicted %0d, expected %0d", entry.pc, record[REC_TAKEN], entry.predicted));
  endtask

  // --------------------------------------------------------------------------
  // Redirect bookkeeping
  // --------------------------------------------------------------------------
  task automatic redirect_presented();
    last_redirect_cycle = cycle;
    fe_expect = pending_target;
    fe_expect_known = 1'b1;
    fe_stopped = 1'b0;
    fe_mode = pending_mode;
    awaiting_next = 1'b0;
    check_index_next = 1'b1;
    expected_index_history = pending_history;
    arch_history = pending_history;
    measuring = 1'b1;
    measure_start = cycle;
    measure_phase = current_phase;
    current_phase = -1;
    measure_target = pending_target;
    measure_spoiled = !dec_ready || target_line_filling(pending_target) || be_redirect_invalidate;
    redirect_category = redirect_category_next;
    redirect_category_next = 0;
    if (test == "review")
      review_presented();
  endtask

  // the target block, or the next one that a crossing first instruction
  // needs, in the line being filled, whose last beat may come in this cycle
  function automatic bit target_line_filling(input logic [47:0] target);
    int page;
    logic [47:0] next_block;
    if (!l2_busy && l2_last_beat != cycle)
      return 1'b0;
    next_block = target + 48'd16;
    if (translate(target, page) && l2_line == {page_memory[page].ppn, target[11:6]})
      return 1'b1;
    if (translate(next_block, page) && l2_line == {page_memory[page].ppn, next_block[11:6]})
      return 1'b1;
    return 1'b0;
  endfunction

  task automatic finish_redirect_measure();
    int latency;
    measuring = 1'b0;
    latency = int'(cycle - measure_start);
    if (measure_spoiled || dec_lane0_fault !== FAULT_NONE || dec_lane0_pc !== measure_target)
      return;
    if (ring_request[cycle % RING] || ring_tlb_miss[cycle % RING])
      return;

    // A redirect placed against the beats of a fill is measured like any
    // other, and each placement must also have been seen.
    for (longint c = measure_start - 1; c <= measure_start + 2; c++)
      if (ring_beat[int'(c % RING)]) begin
        if (measure_phase >= 0 && latency <= 7)
          phase_fast[measure_phase] = 1'b1;
        if (measure_phase >= 0)
          phase_seen[measure_phase] = 1'b1;
      end
    redirect_samples++;
    if (latency > redirect_worst)
      redirect_worst = latency;
    if (redirect_category == MARK_FIVE_REDIRECT) begin
      five_redirect_samples++;
      if (latency > five_redirect_worst)
        five_redirect_worst = latency;
    end
    if (test == "review")
      return;
    if (latency > 7 && !failed) begin
      failed = 1'b1;
      $display("BENCH FAIL: redirect latency %0d above 7 (target %h, test %s)", latency, measure_target, test);
      $error("back-end redirect to %h took %0d cycles, limit 7", measure_target, latency);
      $finish;
    end
    if (latency > 6 && 5'(dec_lane0_pc[3:0]) + 5'(dec_lane0_length) <= 5'd16)
      fail($sformatf("redirect latency %0d above 6 for a first instruction inside its block (target %h)",
                     latency, measure_target));
  endtask

  // taken-branch latency: from the cycle the branch's block page is presented
  // on itlb_va to the cycle the target page is, both being first entries
  task automatic measure_taken(input trace_t entry);
    logic [35:0] branch_page;
    logic [35:0] target_page;
    int target_at;
    int branch_at;
    longint from;
    longint to;
    int latency;
    branch_page = entry.pc[47:12];
    target_page = entry.next_pc[47:12];
    if (branch_page == target_page)
      return;
    target_at = -1;
    for (int i = entry_count - 1; i >= 0 && i >= entry_count - 255; i--)
      if (entry_page[i % 256] == target_page) begin
        target_at = i;
        break;
      end
    if (target_at < 1)
      return;
    branch_at = -1;
    for (int i = target_at - 1; i >= 0 && i >= entry_count - 255; i--)
      if (entry_page[i % 256] == branch_page) begin
        branch_at = i;
        break;
      end
    if (branch_at < 0)
      return;
    from = entry_cycle[branch_at % 256];
    to = entry_cycle[target_at % 256];
    if (to - from > 64 || cycle - from > RING / 2)
      return;
    // A review branch counts the unit's own idle cycles, and the queue case
    // allows the decode hold that filled its queue before the block's read.
    for (longint c = from - 16; c <= to; c++) begin
      int slot;
      slot = int'(c % RING);
      if (c >= from && (ring_request[slot] || ring_tlb_miss[slot]))
        return;
      if (c >= from && ring_bubble[slot] && entry.mark == 4'd0)
        return;
      if (ring_redirect[slot])
        return;
      if (ring_not_ready[slot] && (c >= from || entry.mark != MARK_QUEUE_TAKEN))
        return;
    end
    latency = int'(to - from);
    taken_samples++;
    if (latency > taken_worst)
      taken_worst = latency;
    if (entry.mark == MARK_FIVE_TAKEN) begin
      five_taken_samples++;
      if (latency > five_taken_worst)
        five_taken_worst = latency;
    end
    if (entry.mark == MARK_QUEUE_TAKEN) begin
      queue_taken_samples++;
      if (latency > queue_taken_worst)
        queue_taken_worst = latency;
    end
    if (test == "review")
      return;
    if (latency > 6 && !failed) begin
      failed = 1'b1;
      $display("BENCH FAIL: taken-branch latency %0d above 6 (branch %h, test %s)", latency, entry.pc, test);
      $error("taken branch at %h redirected fetch after %0d cycles, limit 6", entry.pc, latency);
      $finish;
    end
  endtask

  // --------------------------------------------------------------------------
  // Workload window: delivered bytes and instructions per cycle
  // --------------------------------------------------------------------------
  task automatic measure_workload(input trace_t entry);
    if (entry.flags[FLAG_WINDOW_START]) begin
      window_open = 1'b1;
      window_start_cycle = cycle;
      window_instructions = 0;
      window_bytes = 0;
    end
    if (entry.flags[FLAG_WINDOW_END] && window_open) begin
      window_open = 1'b0;
      window_closed = 1'b1;
      window_end_cycle = cycle;
    end
    if (window_open) begin
      window_instructions++;
      window_bytes += longint'(entry.length);
    end
  endtask

  // ==========================================================================
  // Register port, 4-phase handshake on reg_clk
  // ==========================================================================

  bit check_reg_timing = 1'b0;
  logic [31:0] count_base = '0;

  task automatic reg_access(input bit write, input logic [3:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit completed, input bit now = 1'b0);
    int waited;
    completed = 1'b0;
    read_data = '0;
    if (!now) begin
      @(posedge reg_clk);
      #1.0;
    end
    while (reg_ack === 1'b1 || !reg_rst_n) begin
      @(posedge reg_clk);
      #1.0;
    end
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(posedge reg_clk);
      #1.0;
      waited++;
      if (!reg_rst_n) begin
        reg_req = 1'b0;
        return;
      end
      if (waited > 400)
        fail($sformatf("no acknowledge for register %0d", address));
    end
    if (check_reg_timing && waited != 4)
      fail($sformatf("reg_ack rose %0d edges after reg_req was first sampled, expected 3", waited - 1));
    read_data = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(posedge reg_clk);
      #1.0;
      waited++;
      if (!reg_rst_n)
        break;
      if (waited > 400)
        fail($sformatf("acknowledge of register %0d never falls", address));
    end
    if (check_reg_timing && waited != 4)
      fail($sformatf("reg_ack fell %0d edges after reg_req was first sampled low, expected 3", waited - 1));
    completed = 1'b1;
  endtask

  task automatic reg_read(input logic [3:0] address, output logic [31:0] value);
    bit completed;
    reg_access(1'b0, address, '0, value, completed);
    if (!completed)
      fail($sformatf("read of register %0d abandoned", address));
  endtask

  task automatic reg_write_word(input logic [3:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    bit completed;
    reg_access(1'b1, address, value, ignored, completed);
    if (!completed)
      fail($sformatf("write of register %0d abandoned", address));
  endtask

  // a write returns the value before it
  task automatic reg_write_expect(input logic [3:0] address, input logic [31:0] value,
                                  input logic [31:0] previous, input string what);
    logic [31:0] old;
    bit completed;
    reg_access(1'b1, address, value, old, completed);
    if (!completed)
      fail($sformatf("write of register %0d abandoned", address));
    if (old !== previous)
      fail($sformatf("%s: write of register %0d returned %h, expected the old value %h", what, address,
                     old, previous));
  endtask

  task automatic reg_expect(input logic [3:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %0d reads %h, expected %h", what, address, value, expected));
  endtask

  // handshake rules seen at the port
  logic reg_req_seen = '0;
  logic reg_ack_seen = '0;
  logic [31:0] reg_rdata_seen = '0;
  bit rdata_settled = 1'b0;
  int reg_reset_edges = 0;
  always @(posedge reg_clk) begin
    #0.5;
    if (reg_rst_n)
      reg_reset_edges = 0;
    else if (reg_reset_edges < RESET_ENTRY_EDGES_MAX)
      reg_reset_edges++;
    if (reg_rst_n) begin
      if (reg_ack === 1'b1 && reg_ack_seen !== 1'b1 && reg_req_seen !== 1'b1)
        fail("reg_ack rises without a request");
      if (reg_ack === 1'b0 && reg_ack_seen === 1'b1 && reg_req_seen === 1'b1 && reg_req === 1'b1)
        fail("reg_ack falls while the request is held");
      if (rdata_settled && !(reg_ack === 1'b1 && reg_ack_seen !== 1'b1) && reg_rdata !== reg_rdata_seen)
        fail($sformatf("reg_rdata changes from %h to %h between accesses", reg_rdata_seen, reg_rdata));
      if (reg_ack === 1'b1)
        rdata_settled = 1'b1;
    end else begin
      rdata_settled = 1'b0;
      // The port's logic is in reset only from the third reg_clk edge after
      // the pin falls, and at power-up the flops hold any value until then.
      if (reg_reset_edges >= RESET_ENTRY_EDGES_MAX && reg_ack_seen === 1'b0 && reg_ack === 1'b1)
        fail("reg_ack rises while reg_rst_n is asserted");
    end
    reg_req_seen = reg_req;
    reg_ack_seen = reg_ack;
    reg_rdata_seen = reg_rdata;
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // rst_n is asserted between edges and released between edges
  task automatic core_reset(input int cycles, input real fall_ns = -1.0);
    if (fall_ns < 0.0)
      #(period_ns * (0.1 + 0.8 * real'($urandom_range(100)) / 100.0));
    else
      #(fall_ns);
    rst_n = 1'b0;
    reset_fall_cycle = cycle;
    l2_busy = 1'b0;
    reset_back_end();
    repeat (cycles) @(posedge clk);
    #(period_ns * 0.45);
    rst_n = 1'b1;
    release_cycle = cycle;
    fetch_start_pending = 1'b1;
    l2_busy = 1'b0;
  endtask

  task automatic wait_correct(input longint count);
    longint target;
    target = count_correct + count;
    while (count_correct < target)
      @(posedge clk);
  endtask

  // ==========================================================================
  // Run sequences
  // ==========================================================================

  task automatic wait_sweep();
    logic [31:0] status;
    dec_hold = 1'b1;
    for (int i = 0; i < 40; i++) begin
      reg_read(REG_STATUS, status);
      if (status[0])
        break;
    end
    if (!status[0])
      fail("STATUS.sweep_done never sets");
    dec_hold = 1'b0;
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] written;
    check_reg_timing = 1'b1;
    reg_expect(REG_ID, ID_VALUE, "identification");
    reg_write_word(REG_ID, 32'h0000_0000);
    reg_expect(REG_ID, ID_VALUE, "identification after a write");
    for (int address = 8; address < 16; address++) begin
      reg_write_word(4'(address), 32'hFFFF_FFFF);
      reg_expect(4'(address), 32'h0, "unused address");
    end
    reg_expect(REG_CTRL, 32'h0, "control after reset");

    // first stop: fetch halted by an ITLB fault, every counter still
    wait (stop_active);
    repeat (60) @(posedge clk);
    check_counters("first stop");
    reg_read(REG_STATUS, value);
    if (value[3:0] !== 4'b0101)
      fail($sformatf("STATUS at a fault stop reads %h, expected sweep done and fetch stopped", value));
    for (int address = REG_BLOCKS; address <= REG_LANES; address++) begin
      written = 32'h0010_0000 * address + 32'h0000_0300;
      reg_write_word(4'(address), written);
      reg_expect(4'(address), written, "counter written");
    end
    count_base = 32'h0000_0300;
    count_requests = longint'(32'h0040_0300);
    count_redirects = longint'(32'h0050_0300);
    count_lanes = longint'(32'h0070_0300);
    count_taken_lanes = 0;
    count_fetch_cycles = 0;
    reg_write_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "control");
    reg_expect(REG_CTRL, 32'h0000_0001, "control with every bit written");
    static_only_state = 1;

    // hold the next fill to see the fill and replay status
    l2_hold = 1'b1;
    stop_release = 1'b1;
    wait (!stop_active);
    wait (l2_busy);
    repeat (10) @(posedge clk);
    reg_read(REG_STATUS, value);
    if (value[3:0] !== 4'b1011)
      fail($sformatf("STATUS with a fill held reads %h, expected sweep done, fill busy, replay pending", value));
    l2_hold = 1'b0;

    // second stop: counters continue from the written values
    wait (stop_active);
    repeat (60) @(posedge clk);
    check_counters("second stop");
    reg_write_expect(REG_CTRL, 32'h0, 32'h1, "control");
    static_only_state = 0;
    reg_expect(REG_CTRL, 32'h0, "control cleared");
    stop_release = 1'b1;
  endtask

  task automatic check_counters(input string when);
    logic [31:0] value;
    reg_expect(REG_MISSES, 32'(count_requests), {when, ": line requests"});
    reg_expect(REG_REDIRECTS, 32'(count_redirects), {when, ": back-end redirects"});
    reg_expect(REG_LANES, 32'(count_lanes), {when, ": lanes delivered"});
    reg_read(REG_TAKEN, value);
    value = value - (count_base == 0 ? 32'h0 : 32'h0060_0000 + count_base);
    if (longint'(value) < count_taken_lanes || longint'(value) > count_fetch_cycles)
      fail($sformatf("%s: TAKEN counted %0d, expected %0d to %0d", when, value, count_taken_lanes,
                     count_fetch_cycles));
    reg_read(REG_BLOCKS, value);
    value = value - (count_base == 0 ? 32'h0 : 32'h0030_0000 + count_base);
    if (longint'(value) == 0 || longint'(value) > count_fetch_cycles)
      fail($sformatf("%s: BLOCKS counted %0d, expected 1 to %0d", when, value, count_fetch_cycles));
  endtask

  task automatic run_resets();
    logic [31:0] value;
    bit completed;
    int attempts;

    // a core reset in mid-traffic, then one during a fill
    wait_correct(150);
    core_reset(RESET_CYCLES);
    wait_correct(120);
    wait (l2_busy && l2_beat >= 1);
    core_reset(RESET_CYCLES);

    // a redirect and an update in the first cycle after a core reset
    wait_correct(80);
    first_redirect_armed = 1'b1;
    core_reset(RESET_CYCLES + 1);
    wait (!first_redirect_armed);
    wait_correct(100);

    // register reset alone in mid-traffic with a handshake in flight
    reg_write_word(REG_CTRL, 32'h1);
    static_only_state = 2;
    fork
      begin
        logic [31:0] ignored;
        reg_access(1'b0, REG_ID, '0, ignored, completed);
      end
      begin
        repeat (2) @(posedge reg_clk);
        #3.0;
        reg_rst_n = 1'b0;
        attempts = int'(count_correct);
        repeat (10) @(posedge reg_clk);
        #1.0;
        if (count_correct - longint'(attempts) < 5)
          fail("the core stalled while the register port was in reset");

        // the first access starts in the cycle the reset ends
        reg_rst_n = 1'b1;
        reg_access(1'b0, REG_CTRL, '0, value, completed, 1'b1);
        if (!completed || value !== 32'h1)
          fail($sformatf("first access after a register-port reset read %h, expected 1", value));
      end
    join
    reg_expect(REG_ID, ID_VALUE, "identification after a register-port reset");
    reg_write_word(REG_CTRL, 32'h0);

    // core reset 0 to 9 cycles after the request is registered, at four phases
    for (int phase = 0; phase < 4; phase++) begin
      for (int delay = 0; delay < 10; delay++) begin
        wait_correct(30);
        reg_shift_ns = 0.29 * real'(phase) + 0.05;
        fork
          begin
            reg_access(1'b0, REG_ID, '0, value, completed);
          end
          begin
            @(posedge reg_clk);
            while (reg_req !== 1'b1)
              @(posedge reg_clk);
            repeat (delay) @(posedge clk);
            core_reset(RESET_CYCLES);
          end
        join
        if (!completed || value !== ID_VALUE)
          fail($sformatf("register read across a core reset (phase %0d, delay %0d) returned %h",
                         phase, delay, value));
      end
    end

    // a request made during a core reset completes after it
    wait_correct(40);
    fork
      core_reset(40);
      begin
        repeat (3) @(posedge clk);
        reg_access(1'b0, REG_ID, '0, value, completed);
        if (!completed || value !== ID_VALUE)
          fail($sformatf("register read during a core reset returned %h", value));
      end
    join
    static_only_state = 0;
  endtask


  // ==========================================================================
  // Review case: directed scenarios on one trace
  // ==========================================================================

  function automatic logic [33:0] line_of(input logic [47:0] address);
    int page;
    if (!translate(address, page))
      return '1;
    return {page_memory[page].ppn, address[11:6]};
  endfunction

  task automatic review_mark(input trace_t entry);
    logic [47:0] following;
    mark_done[entry.mark] = 1'b1;
    following = entry.pc + 48'(entry.length);
    case (int'(entry.mark))
      MARK_RESET_MISS:
        reset_miss_slow = 1'b1;
      MARK_COLLIDE_BEGIN: begin
        redirect_mark_next = MARK_COLLIDE_BEGIN;
        collide_line = line_of({following[47:6] + 42'd1, 6'd0});
        if (following[5:0] == 6'd0)
          collide_line = line_of(following);
        collide_loop_line = line_of(entry.next_pc);
        collide_page = entry.next_pc[47:12];
      end
      MARK_COLLIDE_END:
        collide_active = 1'b0;
      MARK_WITHDRAW: begin
        dec_hold = 1'b1;
        redirect_mark_next = MARK_WITHDRAW;
        redirect_delay_next = 4;
      end
      MARK_PATCH: begin
        for (int i = 0; i < BLOCK_MAX; i++)
          image[i] = patch_image[i];
        redirect_mark_next = MARK_PATCH;
        patch_line = line_of(entry.next_pc);
      end
      MARK_FILL_INVALIDATE: begin
        redirect_mark_next = MARK_FILL_INVALIDATE;
        refill_line = line_of(following);
      end
      MARK_FIVE_REDIRECT: begin
        mark_done[entry.mark] = 1'b0;
        if (entry.taken)
          redirect_category_next = MARK_FIVE_REDIRECT;
      end
      MARK_QUEUE_HOLD: begin
        mark_done[entry.mark] = 1'b0;
        dec_hold = 1'b1;
        queue_release_at = cycle + 1 + queue_round % 3;
        queue_round++;
      end
      default: ;
    endcase
  endtask

  // An invalidating redirect ends the collision window, because the refetch
  // of the loop line that it causes is required and is not a fill conflict.
  task automatic review_presented();
    if (be_redirect_invalidate)
      collide_active = 1'b0;
    case (presented_mark)
      MARK_COLLIDE_BEGIN:
        collide_active = 1'b1;
      MARK_WITHDRAW: begin
        withdraw_held = (dec_lane0_valid === 1'b1 && dec_ready !== 1'b1) ? 1 + int'(dec_lane1_valid === 1'b1) : 0;
        withdraw_release_at = cycle + 2;
        withdraw_presented_at = cycle;
        withdraw_watch = 1'b1;
      end
      MARK_PATCH:
        patch_presented_at = cycle;
      MARK_FILL_INVALIDATE: begin
        refill_presented_at = cycle;
        refill_in_flight = l2_busy && l2_line == refill_line;
      end
      default: ;
    endcase
    presented_mark = 0;
  endtask

  // the line after the branch marked for the invalidate during a fill
  function automatic logic [33:0] refill_site_line();
    for (int i = 0; i < TRACE_MAX; i++)
      if (int'(trace_memory[i].mark) == MARK_FILL_INVALIDATE)
        return line_of(trace_memory[i].pc + 48'(trace_memory[i].length));
    return '1;
  endfunction

  task automatic review_request(inout longint at);
    // Fetch can request the line after the marked branch before decode takes
    // the branch, so its first beat is held back until the invalidating
    // redirect can be placed against it.
    if (marks_armed && !mark_done[MARK_FILL_INVALIDATE] && l2_req_addr == refill_site_line())
      at = cycle + 60;
    if (reset_miss_slow) begin
      reset_miss_slow = 1'b0;
      reset_miss_line = l2_req_addr;
      reset_miss_trigger = 1'b1;
      at = cycle + 60;
    end
    if (reset_miss_watch)
      reset_miss_requests++;
    if (collide_active && l2_req_addr == collide_loop_line)
      collide_refetches++;
    if (patch_presented_at >= 0 && l2_req_addr == patch_line)
      patch_requests++;
    if (refill_presented_at >= 0 && l2_req_addr == refill_line)
      refill_requests++;
  endtask

  // a beat is written in the cycle after it arrives, while the loop line is read
  task automatic review_cycle();
    if (collide_active && collide_beat_at == cycle - 1 && itlb_va_valid === 1'b1 && itlb_va == collide_page)
      collide_count++;
    if (withdraw_watch && dec_lane0_valid === 1'b1 && cycle > withdraw_presented_at) begin
      withdraw_watch = 1'b0;
      withdraw_latency = int'(cycle - withdraw_presented_at);
    end
    if (cycle == withdraw_release_at)
      dec_hold = 1'b0;
    if (cycle == queue_release_at)
      dec_hold = 1'b0;
  endtask

  // A read waits for acceptance while rst_n falls 20 ps before one of the
  // clk edges around it. It returns the whole word read before the reset or,
  // once the reset ends, the counter restarted from zero.
  task automatic review_register_reads();
    localparam logic [31:0] PATTERN = 32'h5AC3_96F0;
    logic [31:0] value;
    bit completed;
    for (int step = 0; step < 8; step++) begin
      reg_write_word(REG_MISSES, PATTERN);
      fork
        reg_access(1'b0, REG_MISSES, '0, value, completed);
        begin
          @(posedge reg_clk);
          while (reg_req !== 1'b1)
            @(posedge reg_clk);
          repeat (step) @(posedge clk);
          @(posedge clk);
          core_reset(RESET_CYCLES, period_ns - 0.02);
        end
      join
      register_reads++;
      if (!completed) begin
        register_torn = 1'b1;
        register_torn_value = 'x;
      end else if (value - PATTERN < 32'd256) begin
        register_early++;
      end else if (value < 32'd256) begin
        register_late++;
      end else begin
        register_torn = 1'b1;
        register_torn_value = value;
      end
      wait_correct(20);
    end
  endtask

  // The scenarios run on the first pass through the trace after a reset of
  // their own. The reset in the slow request's fourth cycle must find the
  // request outstanding, or the case has nothing to drop.
  task automatic run_review();
    review_register_reads();
    marks_armed = 1'b1;
    core_reset(RESET_CYCLES);
    wait (reset_miss_trigger);
    repeat (3) @(posedge clk);
    reset_miss_held = l2_busy && l2_line == reset_miss_line && l2_beat == 0;
    core_reset(10);
    reset_miss_release = cycle;
    reset_miss_watch = 1'b1;
    wait_correct(40);
    reset_miss_watch = 1'b0;
    reset_miss_progress = count_correct;
  endtask

  task automatic review_line(input string name, input bit pass, input string figure);
    $display("REVIEW %-22s %s  %s", name, pass ? "PASS" : "FAIL", figure);
    if (!pass)
      review_misses++;
  endtask

  task automatic review_report();
    review_lines();
    if (review_misses != 0)
      fail($sformatf("%0d review cases failed", review_misses));
  endtask

  task automatic review_lines();
    real cycles;
    real ipc;
    review_printed = 1'b1;
    review_misses = 0;
    review_line("register_read_reset", register_reads == 8 && !register_torn,
                $sformatf("%0d reads, %0d before and %0d after the reset%s", register_reads, register_early,
                          register_late, register_torn ? $sformatf(", torn word %h", register_torn_value) : ""));
    review_line("reset_outstanding_miss", reset_miss_held && reset_miss_requests > 0 && reset_miss_lanes > 0 &&
                !reset_miss_stale && reset_miss_progress > 0,
                $sformatf("line %h %s at the reset, %0d requests and %0d lanes of new lines checked after it%s",
                          reset_miss_line, reset_miss_held ? "outstanding" : "not outstanding", reset_miss_requests,
                          reset_miss_lanes, reset_miss_stale ? $sformatf(", stale bytes at %h", reset_miss_stale_pc) :
                          reset_miss_progress > 0 ? "" : ", no progress"));
    review_line("fill_fetch_collision", collide_count >= 2 && collide_refetches == 0,
                $sformatf("%0d beats written while the way's other line was read, %0d requests for it",
                          collide_count, collide_refetches));
    review_line("redirect_withdraw", withdraw_held > 0 && withdraw_latency > 0,
                $sformatf("%0d lanes held at the redirect, new path on dec_ after %0d cycles", withdraw_held,
                          withdraw_latency));
    review_line("invalidate_cached", patch_presented_at >= 0 && patch_requests > 0 && patch_lanes > 0,
                $sformatf("%0d requests for the rewritten line, %0d lanes of new bytes", patch_requests, patch_lanes));
    review_line("invalidate_fill", refill_in_flight && refill_requests > 0,
                $sformatf("fill %s in flight, %0d requests for its line after the invalidate",
                          refill_in_flight ? "was" : "was not", refill_requests));
    review_line("five_branch_taken", five_taken_samples > 0 && five_taken_worst <= 6,
                $sformatf("%0d cycles worst over %0d, limit 6", five_taken_worst, five_taken_samples));
    review_line("five_branch_redirect", five_redirect_samples > 0 && five_redirect_worst <= 7,
                $sformatf("%0d cycles worst over %0d, limit 7", five_redirect_worst, five_redirect_samples));
    cycles = real'(window_end_cycle - window_start_cycle);
    ipc = window_closed && cycles > 0.0 ? real'(window_instructions) / cycles : 0.0;
    review_line("branch_stream_rate", window_closed && ipc >= 2.0,
                $sformatf("%.3f instructions a cycle over %0d cycles, limit 2.0", ipc, window_end_cycle - window_start_cycle));
    review_line("queued_taken_branch", queue_taken_samples > 0 && queue_taken_worst <= 6,
                $sformatf("%0d cycles worst over %0d, limit 6", queue_taken_worst, queue_taken_samples));
  endtask

  // ==========================================================================
  // Reset and clock-edge rules, checked in every run
  // ==========================================================================

  realtime clk_rise_at = -1.0;
  realtime reg_clk_rise_at = -1.0;
  bit      reg_port_watch = 1'b0;

  always @(posedge clk)
    clk_rise_at = $realtime;
  always @(posedge reg_clk)
    reg_clk_rise_at = $realtime;

  // Outputs move only at their clock's rising edge, so no reset reaches them
  // between edges. The check waits 1 ps for the edge's own time to be taken.
  always @(itlb_va_valid or l2_req_valid or dec_lane0_valid or dec_lane1_valid) begin
    realtime at;
    at = $realtime;
    #0.001;
    if (clk_rise_at >= 0.0 && at != clk_rise_at)
      fail($sformatf("a clk-domain valid changed at %.3f ns, off the clk edge at %.3f ns", at, clk_rise_at));
  end

  always @(reg_ack) begin
    realtime at;
    at = $realtime;
    #0.001;
    if (reg_port_watch && $isunknown(reg_ack))
      fail("reg_ack is unknown");
    if (reg_clk_rise_at >= 0.0 && at != reg_clk_rise_at)
      fail($sformatf("reg_ack changed at %.3f ns, off the reg_clk edge at %.3f ns", at, reg_clk_rise_at));
  end

  always @(negedge rst_n)
    reset_fall_cycle = cycle;

  // ==========================================================================
  // Start, run and report
  // ==========================================================================

  task automatic configure();
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    ready_bursts = 1'b0;
    redirect_delay_max = 0;
    update_gaps = 1'b0;
    l2_latency_min = 4;
    l2_latency_max = 8;
    l2_gap_max = 1;
    case (test)
      "workload": begin
        l2_latency_max = 6;
        l2_gap_max = 0;
      end
      "branches": begin
        decoy_redirects = 1'b1;
        l2_stray_beats = 1'b1;
        l2_latency_min = 1;
        ready_bursts = 1'b1;
        redirect_delay_max = 3;
        update_gaps = 1'b1;
        l2_latency_max = 12;
        l2_gap_max = 2;
      end
      "misses": begin
        l2_latency_min = 6;
        l2_latency_max = 12;
        l2_gap_max = 3;
      end
      "faults", "lengths": begin
        ready_bursts = test == "faults";
        l2_stray_beats = 1'b1;
        l2_latency_min = 1;
        redirect_delay_max = 2;
        l2_gap_max = 2;
      end
      "resets", "registers": begin
        reset_noise = test == "resets";
        ready_bursts = 1'b1;
        redirect_delay_max = 2;
        update_gaps = 1'b1;
        l2_gap_max = 2;
      end
      "predictor", "offsets": ;
      "review": begin
        l2_latency_min = 4;
        l2_latency_max = 8;
        l2_gap_max = 1;
      end
      default: fail({"unknown test ", test});
    endcase

    // overrides for reproducing a failure
    void'($value$plusargs("l2_latency_min=%d", l2_latency_min));
    void'($value$plusargs("l2_latency_max=%d", l2_latency_max));
    void'($value$plusargs("l2_gap_max=%d", l2_gap_max));
    if ($test$plusargs("no_stray_beats"))
      l2_stray_beats = 1'b0;
  endtask

  task automatic report();
    real cycles;
    $display("summary: %0d cycles, %0d instructions, %0d mispredicts, %0d redirect and %0d taken-branch samples",
             cycle, count_correct, count_mispredicts, redirect_samples, taken_samples);
    $display("checked: %0d exact predictions, %0d returns, %0d indirect hits, %0d faults, %0d first blocks, %0d %s, %0d resident lines",
             checked_exact, checked_return, checked_indirect, checked_faults, checked_index, phase_redirects,
             "fill placements", checked_resident);
    if (test == "workload") begin
      if (!window_closed)
        fail("the workload window never closed");
      cycles = real'(window_end_cycle - window_start_cycle);
      $display("FIGURE fetch_gbps %.3f", real'(window_bytes) / cycles * 0.9);
      $display("FIGURE decode_ipc %.3f", real'(window_instructions) / cycles);
    end
    if (redirect_samples == 0)
      fail("no back-end redirect was measured");
    if (test == "misses")
      for (int phase = 0; phase < 5; phase++)
        if (!phase_seen[phase] || !phase_fast[phase])
          fail($sformatf("no redirect placed %s reached decode within 7 cycles",
                         phase == 0 ? "a cycle before the first beat" :
                         $sformatf("at beat %0d", phase - 1)));
    if (taken_samples == 0)
      fail("no taken branch was measured");
    if (test == "branches")
      $display("FIGURE decode_bubbles %0d", decode_bubbles);
    if (test == "review")
      review_report();
    $display("FIGURE redirect_cycles %0d", redirect_worst);
    $display("FIGURE taken_branch_cycles %0d", taken_worst);
  endtask

  initial begin
    configure();
    load_case();
    static_only_state = 0;
    reset_back_end();
    reset_low_cycles = 0;
    next_ready = 1'b1;

    // both resets, released at different times
    repeat (10) @(posedge clk);
    #(period_ns * 0.45);
    rst_n = 1'b1;
    release_cycle = cycle;
    fetch_start_pending = 1'b1;
    @(posedge reg_clk);
    #2.0;
    reg_rst_n = 1'b1;
    @(posedge reg_clk);
    #1.0;
    reg_port_watch = 1'b1;

    wait_sweep();
    case (test)
      "registers": run_registers();
      "resets": run_resets();
      "review": run_review();
      default: ;
    endcase
    wait (trace_done);
    repeat (30) @(posedge clk);
    if (redirect_pending || measuring)
      repeat (30) @(posedge clk);
    report();
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
