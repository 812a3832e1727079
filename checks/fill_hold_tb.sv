`timescale 1ns/1ps
// ----------------------------------------------------------------------------
// fill_hold_tb.sv : fetches of a fill line held in the line buffer
// ----------------------------------------------------------------------------

module fill_hold_tb;
  import ifu_pkg::*;

  localparam int          WAYS          = 4;
  localparam int          SETS          = 64;
  localparam int          PAGES         = 16;
  localparam int          WARM_PAGES    = 4;
  localparam int          STREAM_SETS   = 32;
  localparam logic [35:0] PAGE_BASE     = 36'h0_5A1_3E40;
  localparam int          NEAREST       = -2;
  localparam int          FARTHEST      = 40;
  localparam int          MAX_CASES     = 400;
  localparam int          CASE_LIMIT    = 3000;
  localparam int          PREFILL_LIMIT = 20000;
  localparam int          FILL_LIMIT    = 2000;
  localparam int          PRINT_LIMIT   = 40;

  // outcome of a block in F1
  localparam int NONE  = 0;
  localparam int HIT   = 1;
  localparam int FAULT = 2;
  localparam int RETRY = 3;
  localparam int MISS  = 4;
  localparam int WRONG = 5;

  // how a case reaches the fill's set
  localparam int JUMP_BE          = 0;
  localparam int JUMP_BRANCH      = 1;
  localparam int SEQUENTIAL       = 2;
  localparam int REPLAY           = 3;
  localparam int HOLD             = 4;
  localparam int OTHER_PAGE       = 5;
  localparam int OTHER_SET        = 6;
  localparam int INVALIDATE_EARLY = 7;
  localparam int INVALIDATE_LATE  = 8;
  localparam int KINDS            = 9;

  // redirect of a cycle
  localparam int STAY   = 0;
  localparam int FLUSH  = 1;
  localparam int BRANCH = 2;

  function automatic string kind_name(input int kind);
    case (kind)
      JUMP_BE:          return "jump_be";
      JUMP_BRANCH:      return "jump_branch";
      SEQUENTIAL:       return "sequential";
      REPLAY:           return "itlb_replay";
      HOLD:             return "stall_hold";
      OTHER_PAGE:       return "other_page";
      OTHER_SET:        return "other_set";
      INVALIDATE_EARLY: return "invalidate_early";
      INVALIDATE_LATE:  return "invalidate_late";
      default:          return "prefill";
    endcase
  endfunction

  function automatic string outcome_name(input int outcome);
    case (outcome)
      HIT:     return "hit";
      FAULT:   return "event_fault";
      RETRY:   return "event_retry";
      MISS:    return "event_miss";
      WRONG:   return "hit with wrong bytes";
      default: return "nothing";
    endcase
  endfunction

  // ==========================================================================
  // Unit under test
  // ==========================================================================

  logic               clk = 1'b0;
  logic               core_reset = 1'b1;
  logic               flush = 1'b0;
  logic               invalidate = 1'b0;
  logic               stall = 1'b0;
  logic               br_redirect = 1'b0;
  logic               f0_valid = 1'b0;
  logic [VA_W-1:4]    f0_block = '0;
  logic               f1_valid = 1'b0;
  logic [VA_W-1:4]    f1_block = '0;
  logic               f1_restart = 1'b0;
  logic [3:0]         f1_offset = '0;
  logic [1:0]         fetch_mode = MODE_32;
  logic               itlb_hit = 1'b0;
  logic               itlb_fault = 1'b0;
  logic [PPN_W-1:0]   itlb_ppn = '0;
  logic               l2_fill_valid = 1'b0;
  logic [127:0]       l2_fill_data = '0;
  logic               f0_fill_way_valid;

  logic               l2_req_valid;
  logic [PA_W-1:6]    l2_req_addr;
  logic               r1_valid;
  logic [127:0]       r1_bytes;
  logic [VA_W-1:4]    r1_addr;
  logic               r1_restart;
  logic [3:0]         r1_offset;
  logic [1:0]         r1_mode;
  logic               r1_long_mode;
  logic               r1_fault;
  logic               event_retry;
  logic               event_miss;
  logic               event_fault;
  logic               fill_busy;
  logic               fill_done;
  logic [SETS-1:0]    fill_way_valid;
  logic               count_block;
  logic               count_miss;

  ifu_icache dut (
    .clk               (clk),
    .core_reset        (core_reset),
    .flush             (flush),
    .invalidate        (invalidate),
    .stall             (stall),
    .br_redirect       (br_redirect),
    .scan_en           (1'b0),
    .f0_valid          (f0_valid),
    .f0_addr           (f0_block[11:4]),
    .f0_fill_way_valid (f0_fill_way_valid),
    .f1_valid          (f1_valid),
    .f1_addr           (f1_block),
    .f1_restart        (f1_restart),
    .f1_offset         (f1_offset),
    .fetch_mode        (fetch_mode),
    .itlb_hit          (itlb_hit),
    .itlb_fault        (itlb_fault),
    .itlb_ppn          (itlb_ppn),
    .l2_req_valid      (l2_req_valid),
    .l2_req_addr       (l2_req_addr),
    .l2_fill_valid     (l2_fill_valid),
    .l2_fill_data      (l2_fill_data),
    .r1_valid          (r1_valid),
    .r1_bytes          (r1_bytes),
    .r1_addr           (r1_addr),
    .r1_restart        (r1_restart),
    .r1_offset         (r1_offset),
    .r1_mode           (r1_mode),
    .r1_long_mode      (r1_long_mode),
    .r1_fault          (r1_fault),
    .event_retry       (event_retry),
    .event_miss        (event_miss),
    .event_fault       (event_fault),
    .fill_busy         (fill_busy),
    .fill_done         (fill_done),
    .fill_way_valid    (fill_way_valid),
    .count_block       (count_block),
    .count_miss        (count_miss)
  );

  // fill way lookup of the F0 set, as the fetch select makes it
  assign f0_fill_way_valid = fill_way_valid[f0_block[11:6]];

  always #1 clk = ~clk;

  // macro ports
  logic [WAYS-1:0]             data_write;
  logic [WAYS-1:0][7:0]        data_row;
  logic [WAYS-1:0][127:0]      data_in;
  logic [WAYS-1:0]             tag_write;
  logic [WAYS-1:0][5:0]        tag_row;
  logic [WAYS-1:0][PPN_W-1:0]  tag_in;

  for (genvar way = 0; way < WAYS; way++) begin : watch
    assign data_write[way] = dut.way_macros[way].data_way.macro.we_in & dut.way_macros[way].data_way.macro.ce_in;
    assign data_row[way]   = dut.way_macros[way].data_way.macro.addr_in;
    assign data_in[way]    = dut.way_macros[way].data_way.macro.wd_in;
    assign tag_write[way]  = dut.way_macros[way].tag_way.macro.we_in & dut.way_macros[way].tag_way.macro.ce_in;
    assign tag_row[way]    = dut.way_macros[way].tag_way.macro.addr_in;
    assign tag_in[way]     = dut.way_macros[way].tag_way.macro.wd_in;
  end

  // ==========================================================================
  // Random source
  // ==========================================================================

  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int draw(input int range);
    return int'(next_random() % range);
  endfunction

  function automatic logic [127:0] random_beat();
    return {next_random(), next_random(), next_random(), next_random()};
  endfunction

  // ==========================================================================
  // Pages and lines
  // ==========================================================================

  logic [PPN_W-1:0] page_ppn [PAGES];

  function automatic int page_of(input logic [VA_W-1:4] block);
    logic [35:0] offset;
    offset = block[VA_W-1:12] - PAGE_BASE;
    return (offset < PAGES) ? int'(offset) : PAGES;
  endfunction

  function automatic int page_of_ppn(input logic [PPN_W-1:0] ppn);
    for (int page = 0; page < PAGES; page++) begin
      if (page_ppn[page] == ppn) return page;
    end
    return -1;
  endfunction

  function automatic logic [VA_W-1:4] block_of(input int page, input int set, input int beat);
    return {PAGE_BASE + 36'(page), 6'(set), 2'(beat)};
  endfunction

  // lines by set and way
  bit           line_valid [SETS*WAYS];
  bit           lag_valid  [SETS*WAYS];
  int           line_page  [SETS*WAYS];
  logic [127:0] line_data  [SETS*WAYS*4];

  function automatic int find_way(input int set, input int page);
    for (int way = 0; way < WAYS; way++) begin
      if (line_valid[set*WAYS+way] && line_page[set*WAYS+way] == page) return way;
    end
    return -1;
  endfunction

  function automatic int valid_lines();
    int count = 0;
    for (int index = 0; index < SETS*WAYS; index++) begin
      count += line_valid[index];
    end
    return count;
  endfunction

  // ==========================================================================
  // Failures and counts
  // ==========================================================================

  int    cycle = 0;
  int    failures = 0;
  string first_failure = "";
  string case_label = "prefill";

  function automatic void fail(input string message);
    failures++;
    if (failures == 1) first_failure = $sformatf("cycle %0d, %s: %s", cycle, case_label, message);
    if (failures <= PRINT_LIMIT) $display("fill_hold: cycle %0d, %s: %s", cycle, case_label, message);
  endfunction

  int count_cases;
  int count_fills;
  int count_hits;
  int count_buffer_hits;
  int count_buffer_hits_after_tag;
  int count_buffer_hits_watched;
  int count_macro_hits_after_fill;
  int count_fill_conflicts;
  int count_held_cycles;
  int count_gap [4];
  int count_probes [KINDS];
  int count_probe_failures [KINDS];
  int count_probes_after_tag;
  int count_probes_early;
  int count_probes_invalidated;

  // held probe with all four writes waiting, by kind and distance
  bit held_probe [KINDS][FARTHEST+1];

  // failing probes, listed at the end
  int probe_fail_kind     [MAX_CASES];
  int probe_fail_distance [MAX_CASES];
  int probe_fail_block    [MAX_CASES];
  int probe_fail_early    [MAX_CASES];
  int probe_fail_expect   [MAX_CASES];
  int probe_fail_actual   [MAX_CASES];
  int probe_fail_count;

  // ==========================================================================
  // Fetch driver state
  // ==========================================================================

  // F0 and F1 are loaded as the next-fetch unit loads them. A registered
  // outcome drops both, a miss stops fetch until the fill ends, and a stall
  // reads the F1 block again. A parking redirect leaves F0 idle.
  bit               fetch_q;
  bit               waiting_q;
  bit               stopped_q;
  bit               hold_q;
  bit               stall_q;
  logic [VA_W-1:4]  next_block_q;
  logic [VA_W-1:4]  replay_block_q;
  logic [VA_W-1:4]  outcome_block_q;

  // F1 registers, loaded at the edge
  bit               f1_valid_next;
  logic [VA_W-1:4]  f1_block_next;

  // what F0 saw of its set, carried into F1
  bit  f1_seen_valid [WAYS];
  int  f1_seen_page  [WAYS];

  // expected outcome of the previous F1 cycle
  int               expect_q = NONE;
  logic [127:0]     expect_bytes_q;
  logic [VA_W-1:4]  expect_block_q;
  bit               expect_request_q;
  logic [PA_W-1:6]  expect_request_addr_q;
  bit               flush_before_q;
  bit               stall_before_q;
  logic             r1_valid_before_q;
  logic [127:0]     r1_bytes_before_q;
  logic [WAYS-1:0]  written_before_q;

  // schedule of the coming cycle, set by the case
  int               plan_redirect;
  logic [VA_W-1:4]  plan_target;
  bit               plan_park;
  bit               plan_invalidate;
  bit               plan_itlb_miss;
  int               stall_from;
  int               stall_to;

  // ==========================================================================
  // L2 and fill state
  // ==========================================================================

  bit               fill_active;
  int               fill_set;
  int               fill_way;
  int               fill_page;
  int               fill_start;
  int               fill_beats_sent;
  int               fill_beats_in;
  int               fill_writes;
  int               fill_beat_cycle [4];
  logic [127:0]     fill_beat_data [4];
  bit               fill_stale;
  bit               fill_invalidated;
  bit               invalidate_q;

  // fill whose tag was written in the previous cycle
  bit               ended_q;
  int               ended_set;
  int               ended_page;
  bit               ended_invalidated;
  logic [127:0]     ended_data [4];

  // beat gaps asked for by the case, else drawn
  bit               gaps_given;
  bit               quiet_beats;
  int               given_gap [4];

  // ==========================================================================
  // Case state
  // ==========================================================================

  int               case_kind = KINDS;
  int               case_distance;
  int               case_block;
  int               case_early;
  int               case_set;
  int               case_page;
  int               case_start;
  bit               case_timed_out;

  int               probe_cycle;
  logic [VA_W-1:4]  probe_block;
  int               probe_expect;
  logic [127:0]     probe_bytes;
  bit               probe_taken;
  bit               probe_unwritten;
  bit               probe_after_tag;
  int               entry_cycle;
  int               entry_writes;

  bit               revisit_started;
  bit               revisit_done;
  int               revisit_hits;

  bit               plru_watch;
  int               plru_set;
  logic [2:0]       plru_value;
  int               plru_until;

  function automatic bit in_case_line(input logic [VA_W-1:4] block);
    return block[VA_W-1:12] == PAGE_BASE + 36'(case_page) && int'(block[11:6]) == case_set;
  endfunction

  // The fill's line answers from the cycle after its fourth beat until the
  // cycle after its tag write, unless an invalidate came after its request.
  function automatic bit held_line(input int set, input int page);
    if (fill_active && fill_beats_in == 4 && !fill_invalidated && set == fill_set && page == fill_page) return 1'b1;
    if (ended_q && !ended_invalidated && set == ended_set && page == ended_page) return 1'b1;
    return 1'b0;
  endfunction

  // ==========================================================================
  // Cycle
  // ==========================================================================

  logic [31:0]      noise;
  bit               kill;
  bit               act;
  bit               park_now;
  int               outcome;
  bit               from_buffer;
  int               set;
  int               page;
  int               way_now;
  int               way_seen;
  int               f0_set;
  bit               beat_now;
  bit               free;
  bit               unknown;
  bit               request_now;
  logic [PA_W-1:6]  request_addr_now;
  logic [127:0]     bytes_now;
  logic [VA_W-1:4]  target;
  bit               seen_valid [WAYS];
  int               seen_page  [WAYS];
  bit               tag_done;

  // ---------------------------------------------------------------- inputs
  task automatic drive_inputs();
    f1_valid = f1_valid_next;
    f1_block = f1_block_next;
    noise    = next_random();
    kill     = (event_retry === 1'b1) || (event_miss === 1'b1) || (event_fault === 1'b1);
    f0_valid = !kill && (hold_q ? f1_valid : fetch_q);
    f0_block = hold_q ? f1_block : next_block_q;

    flush       = (plan_redirect == FLUSH);
    br_redirect = (plan_redirect == BRANCH);
    invalidate  = flush && plan_invalidate;
    target      = plan_target;
    park_now    = plan_park;
    stall       = stall_q;

    // ITLB answer for the F1 block
    if (f1_valid) begin
      page = page_of(f1_block);
      if (plan_itlb_miss || page >= PAGES) begin
        itlb_hit   = 1'b0;
        itlb_fault = 1'b0;
        itlb_ppn   = noise[31:4];
      end else begin
        itlb_hit   = 1'b1;
        itlb_fault = 1'b0;
        itlb_ppn   = page_ppn[page];
      end
    end else begin
      itlb_hit   = noise[0];
      itlb_fault = noise[1];
      itlb_ppn   = noise[31:4];
    end
    f1_restart = noise[2];
    f1_offset  = noise[7:4];

    // fill beat
    beat_now = fill_active && fill_beats_sent < 4 && cycle == fill_beat_cycle[fill_beats_sent];
    l2_fill_valid = beat_now;
    l2_fill_data  = beat_now ? fill_beat_data[fill_beats_sent] : {4{noise}};
  endtask

  // ---------------------------------------------------------------- previous F1
  task automatic check_outcome();
    int actual;

    case (expect_q)
      NONE: begin
        if (event_retry !== 1'b0 || event_miss !== 1'b0 || event_fault !== 1'b0) begin
          fail("outcome registered for a block that did not act in F1");
        end
        if (flush_before_q) begin
          if (r1_valid !== 1'b0) fail("r1_valid after a flush");
        end else if (stall_before_q) begin
          if (r1_valid !== r1_valid_before_q) fail("r1_valid changed in a stall");
          if (r1_valid === 1'b1 && r1_bytes !== r1_bytes_before_q) fail("data: r1_bytes changed in a stall");
        end else if (r1_valid !== 1'b0) begin
          fail("r1_valid without a block that hit");
        end
      end
      HIT: begin
        if (event_retry === 1'b1) begin
          fail($sformatf("hit lost: block %h replayed as a fill conflict", expect_block_q));
        end else if (event_miss === 1'b1) begin
          fail($sformatf("hit lost: block %h taken as a miss", expect_block_q));
        end else if (event_fault !== 1'b0 || r1_valid !== 1'b1 || r1_fault !== 1'b0) begin
          fail($sformatf("hit lost: block %h did not hit", expect_block_q));
        end else if (r1_bytes !== expect_bytes_q) begin
          fail($sformatf("data: block %h returned %h, line holds %h", expect_block_q, r1_bytes, expect_bytes_q));
        end else if (r1_addr !== expect_block_q) begin
          fail($sformatf("r1_addr %h for block %h", r1_addr, expect_block_q));
        end
      end
      RETRY: begin
        if (event_retry !== 1'b1 || event_miss !== 1'b0 || event_fault !== 1'b0 || r1_valid !== 1'b0) begin
          fail($sformatf("block %h not replayed (r1_valid %b, event_miss %b)", expect_block_q, r1_valid, event_miss));
        end
      end
      MISS: begin
        if (event_miss !== 1'b1 || event_retry !== 1'b0 || event_fault !== 1'b0 || r1_valid !== 1'b0) begin
          fail($sformatf("block %h of an absent line not taken as a miss (r1_valid %b, event_retry %b)",
                         expect_block_q, r1_valid, event_retry));
        end
      end
      default: ;
    endcase

    if (l2_req_valid !== expect_request_q) begin
      fail($sformatf("l2_req_valid %b where %b was due", l2_req_valid, expect_request_q));
    end else if (expect_request_q && l2_req_addr !== expect_request_addr_q) begin
      fail($sformatf("l2_req_addr %h for line %h", l2_req_addr, expect_request_addr_q));
    end

    // probe of the case, taken in the previous cycle
    if (probe_taken && cycle == probe_cycle + 1) begin
      if (event_retry === 1'b1) actual = RETRY;
      else if (event_miss === 1'b1) actual = MISS;
      else if (event_fault === 1'b1) actual = FAULT;
      else if (r1_valid === 1'b1 && probe_expect == HIT && r1_bytes !== probe_bytes) actual = WRONG;
      else if (r1_valid === 1'b1) actual = HIT;
      else actual = NONE;
      count_probes[case_kind]++;
      if (actual != probe_expect && probe_fail_count < MAX_CASES) begin
        probe_fail_kind[probe_fail_count]     = case_kind;
        probe_fail_distance[probe_fail_count] = case_distance;
        probe_fail_block[probe_fail_count]    = case_block;
        probe_fail_early[probe_fail_count]    = case_early;
        probe_fail_expect[probe_fail_count]   = probe_expect;
        probe_fail_actual[probe_fail_count]   = actual;
        probe_fail_count++;
        count_probe_failures[case_kind]++;
      end
    end
  endtask

  // ---------------------------------------------------------------- request
  task automatic open_fill();
    int request_set;
    int request_page;
    int lowest_invalid;
    int gap;
    request_set  = int'(l2_req_addr[11:6]);
    request_page = page_of_ppn(l2_req_addr[PA_W-1:12]);
    if (fill_active) begin
      fail("line request while a fill is outstanding");
    end else if (request_page < 0) begin
      fail($sformatf("request for unknown page %h", l2_req_addr[PA_W-1:12]));
    end else begin
      fill_set  = request_set;
      fill_page = request_page;
      fill_way  = int'(dut.fill_way_q);

      lowest_invalid = -1;
      for (int way = WAYS - 1; way >= 0; way--) begin
        if (!line_valid[fill_set*WAYS+way]) lowest_invalid = way;
      end
      if (lowest_invalid >= 0 && lowest_invalid != fill_way) begin
        fail($sformatf("victim way %0d of set %0d, lowest invalid way is %0d", fill_way, fill_set, lowest_invalid));
      end
      if (find_way(fill_set, fill_page) >= 0) begin
        fail($sformatf("line %h requested while valid", l2_req_addr));
      end

      fill_active      = 1'b1;
      fill_start       = cycle;
      fill_beats_sent  = 0;
      fill_beats_in    = 0;
      fill_writes      = 0;
      fill_stale       = 1'b0;
      fill_invalidated = 1'b0;
      for (int beat = 0; beat < 4; beat++) begin
        gap = gaps_given ? given_gap[beat] : quiet_beats ? 0 : draw(4);
        fill_beat_cycle[beat] = ((beat == 0) ? cycle : fill_beat_cycle[beat-1]) + 1 + gap;
        fill_beat_data[beat]  = random_beat();
        if (gaps_given) count_gap[gap]++;
      end
      gaps_given = 1'b0;
    end
  endtask

  // ---------------------------------------------------------------- macro writes
  task automatic check_writes();
    f0_set   = int'(f0_block[11:6]);
    tag_done = 1'b0;

    // no write under a read of a valid line
    for (int way = 0; way < WAYS; way++) begin
      if ((data_write[way] === 1'b1 || tag_write[way] === 1'b1) && f0_valid && dut.valid_q[f0_set][way] === 1'b1) begin
        fail($sformatf("read lost: way %0d written while F0 reads set %0d, valid in that way", way, f0_set));
      end
    end

    // beats in order at their rows
    if (|data_write) begin
      if (!fill_active) begin
        fail("data: macro written with no fill outstanding");
      end else if (data_write !== WAYS'(1 << fill_way)) begin
        fail($sformatf("data: write enables %b for fill way %0d", data_write, fill_way));
      end else if (fill_writes >= fill_beats_in) begin
        fail($sformatf("data: beat %0d written before it arrived", fill_writes));
      end else if (data_row[fill_way] !== {6'(fill_set), 2'(fill_writes)}) begin
        fail($sformatf("data: beat %0d of set %0d written at row %h", fill_writes, fill_set, data_row[fill_way]));
      end else if (data_in[fill_way] !== fill_beat_data[fill_writes]) begin
        fail($sformatf("data: beat %0d of set %0d written with wrong data", fill_writes, fill_set));
      end else if (fill_writes == 3 && tag_write !== WAYS'(1 << fill_way)) begin
        fail($sformatf("data: tag write enables %b with the last beat of way %0d", tag_write, fill_way));
      end else if (fill_writes < 3 && tag_write !== '0) begin
        fail($sformatf("data: tag written with beat %0d", fill_writes));
      end else if (fill_writes == 3 && (tag_row[fill_way] !== 6'(fill_set) || tag_in[fill_way] !== page_ppn[fill_page])) begin
        fail($sformatf("data: tag of set %0d written as %h at row %0d", fill_set, tag_in[fill_way], tag_row[fill_way]));
      end else begin
        tag_done = (fill_writes == 3);
        fill_writes++;
      end
    end else if (|tag_write) begin
      fail("data: tag written without the last beat");
    end

    // The write decision reads the fill way's valid bits a cycle late, so the
    // model frees a cycle by the bits of the previous one.
    if (fill_active && fill_writes < fill_beats_in && data_write === '0) begin
      free = !f0_valid || !lag_valid[f0_set*WAYS+fill_way];
      if (free) begin
        fail($sformatf("liveness: beat %0d held in a free cycle (F0 %s set %0d)", fill_writes, f0_valid ? "on" : "idle", f0_set));
      end else begin
        count_held_cycles++;
      end
    end
    if (fill_active && cycle - fill_start > FILL_LIMIT) begin
      fail($sformatf("liveness: fill of set %0d not ended %0d cycles after its request", fill_set, FILL_LIMIT));
    end
  endtask

  // ---------------------------------------------------------------- replacement bits
  // A block from the line buffer must leave the tree bits of its set alone.
  // The watch ends a cycle after the first hit from a way of that set, whose
  // touch lands an edge later.
  task automatic check_replacement();
    if (plru_watch && cycle <= plru_until && dut.plru_q[plru_set] !== plru_value) begin
      fail($sformatf("replacement bits of set %0d changed from %b to %b with no hit from a way",
                     plru_set, plru_value, dut.plru_q[plru_set]));
      plru_watch = 1'b0;
    end
  endtask

  // ---------------------------------------------------------------- F1 block
  task automatic expect_outcome();
    act              = f1_valid && !kill && !stall && !flush && !br_redirect;
    outcome          = NONE;
    from_buffer      = 1'b0;
    request_now      = 1'b0;
    request_addr_now = '0;
    bytes_now        = '0;
    set              = int'(f1_block[11:6]);
    page             = page_of(f1_block);

    if (act && itlb_fault) begin
      outcome = FAULT;
    end else if (act && !itlb_hit) begin
      outcome = RETRY;
    end else if (act) begin
      way_now  = find_way(set, page);
      way_seen = -1;
      for (int way = 0; way < WAYS; way++) begin
        if (f1_seen_valid[way] && f1_seen_page[way] == page) way_seen = way;
      end

      // A line valid when F0 read it hits from its way. The fill's line hits
      // from the buffer once its beats are in. A line that became valid since
      // F0 read it is the fill conflict.
      if (way_seen >= 0 && way_now >= 0) begin
        outcome   = HIT;
        bytes_now = line_data[(set*WAYS+way_now)*4+int'(f1_block[5:4])];
      end else if (held_line(set, page)) begin
        outcome     = HIT;
        from_buffer = 1'b1;
        bytes_now   = fill_active ? fill_beat_data[f1_block[5:4]] : ended_data[f1_block[5:4]];
      end else if (way_now >= 0) begin
        outcome = RETRY;
        count_fill_conflicts++;
      end else begin
        unknown = 1'b0;
        for (int way = 0; way < WAYS; way++) begin
          if (line_valid[set*WAYS+way] && written_before_q[way]) unknown = 1'b1;
        end
        outcome = unknown ? RETRY : MISS;
        if (unknown) count_fill_conflicts++;
        if (outcome == MISS && fill_busy !== 1'b1) begin
          request_now      = 1'b1;
          request_addr_now = {page_ppn[page], 6'(set)};
        end
      end

      if (outcome == HIT) count_hits++;
      if (from_buffer) begin
        count_buffer_hits++;
        if (ended_q) count_buffer_hits_after_tag++;
        if (plru_watch && set == plru_set && cycle + 2 <= plru_until) count_buffer_hits_watched++;
      end
      if (outcome == HIT && !from_buffer && plru_watch && set == plru_set && cycle + 1 < plru_until) begin
        plru_until = cycle + 1;
      end
      if (outcome == HIT && !from_buffer && revisit_started && in_case_line(f1_block)) begin
        revisit_hits++;
        count_macro_hits_after_fill++;
      end
    end

    // probe of the case
    if (case_kind < KINDS && cycle == probe_cycle) begin
      if (!act || f1_block !== probe_block) begin
        fail($sformatf("case: block %h due in F1, found %h (valid %b, acting %b)", probe_block, f1_block, f1_valid, act));
      end else begin
        probe_taken  = 1'b1;
        probe_expect = outcome;
        probe_bytes  = bytes_now;
      end
    end
  endtask

  // ---------------------------------------------------------------- end of cycle
  task automatic end_cycle();
    // set seen by F0
    for (int way = 0; way < WAYS; way++) begin
      seen_valid[way] = line_valid[f0_set*WAYS+way];
      seen_page[way]  = line_page[f0_set*WAYS+way];
    end

    // valid bits of this cycle, which the write decision of the next one reads
    for (int index = 0; index < SETS*WAYS; index++) begin
      lag_valid[index] = line_valid[index];
    end

    // cache contents
    if (invalidate_q) begin
      for (int index = 0; index < SETS*WAYS; index++) begin
        line_valid[index] = 1'b0;
      end
    end else if (l2_req_valid === 1'b1 && fill_active && cycle == fill_start) begin
      line_valid[fill_set*WAYS+fill_way] = 1'b0;
    end else if (tag_done && !fill_stale) begin
      line_valid[fill_set*WAYS+fill_way] = 1'b1;
      line_page[fill_set*WAYS+fill_way]  = fill_page;
      for (int beat = 0; beat < 4; beat++) begin
        line_data[(fill_set*WAYS+fill_way)*4+beat] = fill_beat_data[beat];
      end
    end

    // invalidates
    if (invalidate_q && fill_active) fill_stale = 1'b1;
    if (flush && invalidate && fill_active) fill_invalidated = 1'b1;
    invalidate_q = flush && invalidate;

    // fill progress
    ended_q = 1'b0;
    if (tag_done) begin
      ended_q           = 1'b1;
      ended_set         = fill_set;
      ended_page        = fill_page;
      ended_invalidated = fill_invalidated;
      for (int beat = 0; beat < 4; beat++) begin
        ended_data[beat] = fill_beat_data[beat];
      end
      count_fills++;
      fill_active = 1'b0;
    end
    if (fill_active && beat_now) fill_beats_sent++;
    fill_beats_in = fill_beats_sent;

    // select, as the next-fetch unit loads it
    if (flush || br_redirect) begin
      fetch_q      = !park_now;
      waiting_q    = 1'b0;
      stopped_q    = 1'b0;
      next_block_q = target;
    end else if (event_retry === 1'b1) begin
      fetch_q      = 1'b1;
      next_block_q = outcome_block_q;
    end else if (event_miss === 1'b1) begin
      fetch_q        = 1'b0;
      waiting_q      = 1'b1;
      replay_block_q = outcome_block_q;
    end else if (event_fault === 1'b1) begin
      fetch_q   = 1'b0;
      stopped_q = 1'b1;
    end else if (waiting_q && (fill_done === 1'b1 || fill_busy !== 1'b1)) begin
      fetch_q      = 1'b1;
      waiting_q    = 1'b0;
      next_block_q = replay_block_q;
    end else if (!hold_q && fetch_q) begin
      next_block_q = next_block_q + 1'b1;
    end

    // stall of the next cycle, which holds a block that enters F1
    stall_q = (cycle + 1 >= stall_from) && (cycle + 1 <= stall_to);
    hold_q  = stall_q && f0_valid && !br_redirect && !flush;

    // checks due next cycle
    expect_q              = outcome;
    expect_bytes_q        = bytes_now;
    expect_block_q        = f1_block;
    expect_request_q      = request_now;
    expect_request_addr_q = request_addr_now;
    flush_before_q        = flush;
    stall_before_q        = stall;
    r1_valid_before_q     = r1_valid;
    r1_bytes_before_q     = r1_bytes;
    written_before_q      = data_write;

    // F1 follows F0
    outcome_block_q = f1_block;
    f1_valid_next   = f0_valid && !flush && !br_redirect;
    f1_block_next   = f0_block;
    for (int way = 0; way < WAYS; way++) begin
      f1_seen_valid[way] = seen_valid[way];
      f1_seen_page[way]  = seen_page[way];
    end
  endtask

  // ---------------------------------------------------------------- model against the valid bits
  task automatic check_valid_bits(input int from_set, input int to_set);
    for (int check_set = from_set; check_set <= to_set; check_set++) begin
      for (int way = 0; way < WAYS; way++) begin
        if (dut.valid_q[check_set][way] !== line_valid[check_set*WAYS+way]) begin
          fail($sformatf("data: valid bit of set %0d way %0d is %b, the model gives %b", check_set, way,
                         dut.valid_q[check_set][way], line_valid[check_set*WAYS+way]));
        end
      end
    end
  endtask

  // ---------------------------------------------------------------- one cycle
  task automatic step();
    @(posedge clk);
    #0.1;
    cycle++;
    check_outcome();
    if (l2_req_valid === 1'b1) open_fill();
    drive_inputs();
    #0.1;
    if (fill_busy !== fill_active) fail($sformatf("fill_busy is %b with a fill %s", fill_busy, fill_active ? "outstanding" : "ended"));
    if (case_kind < KINDS && cycle == entry_cycle) entry_writes = fill_writes;
    if (case_kind < KINDS && cycle == probe_cycle) begin
      probe_unwritten = fill_active && fill_set == case_set && fill_page == case_page;
      probe_after_tag = ended_q && ended_set == case_set && ended_page == case_page;
    end
    check_writes();
    check_replacement();
    expect_outcome();
    check_valid_bits(f0_set, f0_set);
    check_valid_bits(int'(f1_block[11:6]), int'(f1_block[11:6]));
    if (cycle % 256 == 0) check_valid_bits(0, SETS - 1);
    end_cycle();

    plan_redirect   = STAY;
    plan_target     = '0;
    plan_park       = 1'b0;
    plan_invalidate = 1'b0;
    plan_itlb_miss  = 1'b0;
  endtask

  function automatic bit fetch_idle();
    return !fetch_q && !waiting_q && !stopped_q && !f1_valid_next && expect_q == NONE;
  endfunction

  // ==========================================================================
  // Cases
  // ==========================================================================

  // ---------------------------------------------------------------- warm cache
  // Pages 0 to 3 are fetched in order, so that way w holds page w in every set
  // that no case has touched. Their beats come without gaps.
  task automatic prefill();
    int start;
    bit parked;
    case_kind  = KINDS;
    case_label = "prefill";
    start      = cycle;
    parked     = 1'b0;
    plan_redirect = FLUSH;
    plan_target   = block_of(0, 0, 0);
    while (!(parked && fetch_idle() && !fill_active) && cycle - start < PREFILL_LIMIT) begin
      if (!parked && f1_valid_next && f1_block_next == block_of(WARM_PAGES, 0, 0)) begin
        plan_redirect = BRANCH;
        plan_park     = 1'b1;
        parked        = 1'b1;
      end
      quiet_beats = 1'b1;
      step();
    end
    quiet_beats = 1'b0;
    if (valid_lines() != SETS*WAYS) begin
      fail($sformatf("cache holds %0d lines after the prefill", valid_lines()));
    end
    for (int check_set = 0; check_set < STREAM_SETS; check_set++) begin
      for (int way = 0; way < WAYS; way++) begin
        if (!line_valid[check_set*WAYS+way] || line_page[check_set*WAYS+way] != way) begin
          fail($sformatf("prefill left page %0d in way %0d of set %0d", line_page[check_set*WAYS+way], way, check_set));
        end
      end
    end
  endtask

  // ---------------------------------------------------------------- line made valid
  task automatic make_valid(input int page, input int line_set);
    int  start;
    bit  parked;
    start  = cycle;
    parked = 1'b0;
    plan_redirect = FLUSH;
    plan_target   = block_of(page, line_set, 0);
    while (!(parked && fetch_idle() && !fill_active && !ended_q) && cycle - start < CASE_LIMIT) begin
      if (!parked && f1_valid_next && f1_block_next == block_of(page, line_set, 0) + 4) begin
        plan_redirect = BRANCH;
        plan_park     = 1'b1;
        parked        = 1'b1;
      end
      step();
    end
    if (find_way(line_set, page) < 0) fail($sformatf("case: page %0d of set %0d not made valid", page, line_set));
  endtask

  // ---------------------------------------------------------------- one case
  // The case requests a cold line of a set above the stream sets, lets fetch
  // stream through the fill's way in the stream sets while the four beats
  // arrive, and then reaches the set N cycles after the last beat: the probe
  // block acts in F1 in cycle L+N, L being the cycle of the fourth beat.
  task automatic run_case(input int kind, input int distance, input int block, input int early);
    int               trigger_block;
    int               other_page;
    int               span_needed;
    int               approach_block;
    int               stall_length;
    int               request_cycle;
    int               last_beat;
    int               resume_cycle;
    int               jump_cycle;
    int               jump_redirect;
    logic [VA_W-1:4]  jump_target;
    int               invalidate_cycle;
    bit               invalidate_park;
    int               itlb_miss_cycle;
    int               stream_page;
    int               stream_set;
    int               stream_lines;
    int               written_early;
    int               attempts;
    int               pattern;
    bit               setup_ok;
    bit               case_over;
    bit               leaving;
    bit               fill_over;

    count_cases++;
    case_kind       = KINDS;
    case_distance   = distance;
    case_block      = block;
    case_early      = 0;
    case_label      = $sformatf("%s N=%0d block %0d", kind_name(kind), distance, block);
    probe_taken     = 1'b0;
    probe_cycle     = -1;
    entry_cycle     = -1;
    revisit_started = 1'b0;
    revisit_done    = 1'b0;
    revisit_hits    = 0;
    stall_from      = -1;
    stall_to        = -1;

    // the fill's set and a page absent from it
    setup_ok = 1'b0;
    for (attempts = 0; attempts < 200 && !setup_ok; attempts++) begin
      case_set  = STREAM_SETS + 1 + draw(SETS - STREAM_SETS - 2);
      case_page = WARM_PAGES + draw(PAGES - WARM_PAGES);
      setup_ok  = find_way(case_set, case_page) < 0;
    end
    if (!setup_ok) fail("case: no set with an absent cold page");

    // the line ahead of the fill's line, for a sequential entry
    if (kind == SEQUENTIAL) make_valid(case_page, case_set - 1);

    // beat gaps: none, all of 3, or drawn, as long as the schedule fits
    approach_block = draw(4);
    stall_length   = 1 + distance % 3;
    case (kind)
      SEQUENTIAL: span_needed = 7 - distance - approach_block;
      REPLAY:     span_needed = 6 - distance;
      HOLD:       span_needed = 3 - distance + stall_length;
      default:    span_needed = 3 - distance;
    endcase
    pattern = (distance + kind) % 3;
    for (attempts = 0; attempts < 100; attempts++) begin
      for (int beat = 0; beat < 4; beat++) begin
        given_gap[beat] = (pattern == 0 && attempts == 0) ? 0 : (pattern == 1 && attempts == 0) ? 3 : draw(4);
      end
      if (4 + given_gap[0] + given_gap[1] + given_gap[2] + given_gap[3] >= span_needed) break;
    end
    gaps_given = 1'b1;

    // request
    trigger_block = draw(4);
    plan_redirect = FLUSH;
    plan_target   = block_of(case_page, case_set, trigger_block);
    case_start    = cycle;
    while (!(fill_active && fill_start == cycle) && cycle - case_start < CASE_LIMIT) begin
      step();
    end
    if (!(fill_active && fill_set == case_set && fill_page == case_page)) begin
      fail($sformatf("case: no request for page %0d of set %0d", case_page, case_set));
      case_timed_out = 1'b1;
      return;
    end
    case_kind     = kind;
    request_cycle = cycle;
    last_beat     = fill_beat_cycle[3];
    probe_cycle   = last_beat + distance;
    entry_cycle   = probe_cycle - 1;
    probe_block   = block_of(case_page, case_set, block);

    plru_watch = 1'b1;
    plru_set   = case_set;
    plru_value = dut.plru_q[case_set];
    plru_until = cycle + CASE_LIMIT;

    // schedule
    resume_cycle     = request_cycle + 1;
    jump_redirect    = BRANCH;
    jump_cycle       = probe_cycle - 2;
    jump_target      = probe_block;
    invalidate_cycle = -1;
    invalidate_park  = 1'b0;
    itlb_miss_cycle  = -1;
    case (kind)
      JUMP_BE: begin
        jump_redirect = FLUSH;
      end
      JUMP_BRANCH: begin
        // Fetch idles after the miss until some beats are written, so that a
        // later write can meet the fetch of the line.
        written_early = early;
        while (written_early > 0 && fill_beat_cycle[written_early-1] + 1 > jump_cycle) written_early--;
        if (written_early > 0) resume_cycle = fill_beat_cycle[written_early-1] + 1;
        case_early = written_early;
      end
      SEQUENTIAL: begin
        probe_block = block_of(case_page, case_set, 0);
        jump_cycle  = probe_cycle - 2 - (4 - approach_block);
        jump_target = block_of(case_page, case_set - 1, approach_block);
      end
      REPLAY: begin
        jump_cycle      = probe_cycle - 5;
        itlb_miss_cycle = probe_cycle - 3;
      end
      HOLD: begin
        jump_cycle = probe_cycle - 2 - stall_length;
        stall_from = probe_cycle - stall_length;
        stall_to   = probe_cycle - 1;
      end
      OTHER_PAGE: begin
        if (distance % 2 == 1) begin
          other_page = -1;
          for (int way = 0; way < WAYS; way++) begin
            if (way != fill_way && line_valid[case_set*WAYS+way]) other_page = line_page[case_set*WAYS+way];
          end
        end else begin
          other_page = -1;
          for (int candidate = PAGES - 1; candidate >= 0; candidate--) begin
            if (candidate != case_page && find_way(case_set, candidate) < 0) other_page = candidate;
          end
        end
        if (other_page < 0) fail("case: no other page for the fill's set");
        probe_block = block_of(other_page, case_set, block);
        jump_target = probe_block;
      end
      OTHER_SET: begin
        probe_block = block_of(case_page, case_set + 1, block);
        jump_target = probe_block;
      end
      INVALIDATE_EARLY: begin
        resume_cycle     = -1;
        invalidate_cycle = request_cycle + 1 + draw(fill_beat_cycle[0] - request_cycle);
        invalidate_park  = 1'b1;
      end
      INVALIDATE_LATE: begin
        invalidate_cycle = jump_cycle;
        jump_cycle       = -1;
      end
      default: ;
    endcase
    if (kind == OTHER_PAGE || kind == OTHER_SET) case_label = $sformatf("%s N=%0d block %h", kind_name(kind), distance, probe_block);
    if (kind == JUMP_BRANCH) case_label = $sformatf("%s N=%0d block %0d early %0d", kind_name(kind), distance, block, case_early);
    if (kind == SEQUENTIAL) case_label = $sformatf("%s N=%0d from block %0d", kind_name(kind), distance, approach_block);

    if ((jump_cycle >= 0 && jump_cycle <= request_cycle) || (invalidate_cycle >= 0 && invalidate_cycle <= request_cycle)) begin
      fail($sformatf("case: redirect planned for cycle %0d, the request left in %0d",
                     (jump_cycle > invalidate_cycle) ? jump_cycle : invalidate_cycle, request_cycle));
    end

    // stream through the fill's way of the stream sets
    stream_set  = 0;
    stream_page = 0;
    if (resume_cycle >= 0) begin
      stream_lines = ((jump_cycle > invalidate_cycle ? jump_cycle : invalidate_cycle) - resume_cycle + 12) / 4;
      if (stream_lines >= STREAM_SETS) begin
        fail($sformatf("case: stream of %0d lines does not fit", stream_lines));
        stream_lines = STREAM_SETS - 1;
      end
      stream_set  = draw(STREAM_SETS - stream_lines);
      stream_page = line_page[stream_set*WAYS+fill_way];
      for (int line = 0; line < stream_lines; line++) begin
        if (!line_valid[(stream_set+line)*WAYS+fill_way] || line_page[(stream_set+line)*WAYS+fill_way] != stream_page) begin
          fail($sformatf("case: page %0d absent from way %0d of set %0d", stream_page, fill_way, stream_set + line));
        end
      end
    end

    // run
    case_over = 1'b0;
    while (!case_over && !case_timed_out) begin
      if (cycle + 1 == resume_cycle) begin
        plan_redirect = FLUSH;
        plan_target   = block_of(stream_page, stream_set, draw(4));
      end
      if (cycle + 1 == jump_cycle) begin
        plan_redirect = jump_redirect;
        plan_target   = jump_target;
      end
      if (cycle + 1 == invalidate_cycle) begin
        plan_redirect   = FLUSH;
        plan_invalidate = 1'b1;
        plan_target     = probe_block;
        plan_park       = invalidate_park;
      end
      if (cycle + 1 == itlb_miss_cycle) plan_itlb_miss = 1'b1;

      // After the probe, fetch stays on the fill's line, then reads it once
      // more from the macros after the fill has ended.
      if (cycle + 1 > probe_cycle) begin
        leaving   = f1_valid_next && !in_case_line(f1_block_next);
        fill_over = !fill_active && !ended_q;
        if (leaving) begin
          plan_redirect = BRANCH;
          if (revisit_started) begin
            plan_park    = 1'b1;
            revisit_done = 1'b1;
          end else if (fill_over) begin
            plan_target     = block_of(case_page, case_set, 0);
            revisit_started = 1'b1;
          end else begin
            plan_park = 1'b1;
          end
        end else if (!revisit_started && fill_over && fetch_idle()) begin
          plan_redirect   = BRANCH;
          plan_target     = block_of(case_page, case_set, 0);
          revisit_started = 1'b1;
        end
      end

      step();
      if (cycle == probe_cycle && probe_taken) begin
        if (probe_after_tag) count_probes_after_tag++;
        if (distance <= 0) count_probes_early++;
        if (kind == INVALIDATE_EARLY || kind == INVALIDATE_LATE) count_probes_invalidated++;
        if (distance >= 1 && probe_unwritten && entry_writes == 0) held_probe[kind][distance] = 1'b1;
      end
      case_over = revisit_done && fetch_idle() && !fill_active && !ended_q && cycle > probe_cycle + 1;
      if (cycle - case_start > CASE_LIMIT) begin
        fail("case: not finished in time");
        case_timed_out = 1'b1;
      end
    end

    if (!probe_taken) fail("case: probe not taken");
    if (revisit_hits < 4) fail($sformatf("case: %0d blocks of the filled line hit from the macros, 4 due", revisit_hits));
    plru_watch = 1'b0;
    case_kind  = KINDS;
    stall_from = -1;
    stall_to   = -1;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  int seed;

  function automatic int late_distance(input int index);
    case (index)
      0:       return 1;
      1:       return 2;
      2:       return 3;
      3:       return 4;
      4:       return 6;
      5:       return 10;
      6:       return 20;
      default: return 40;
    endcase
  endfunction

  task automatic report_counts();
    $display("fill_hold: seed %0d, %0d cycles, %0d cases", seed, cycle, count_cases);
    $display("  fills                          %8d", count_fills);
    $display("  hits checked                   %8d", count_hits);
    $display("  hits from the line buffer      %8d", count_buffer_hits);
    $display("    in the cycle after the tag   %8d", count_buffer_hits_after_tag);
    $display("    with the tree bits watched   %8d", count_buffer_hits_watched);
    $display("  hits of a filled line, macros  %8d", count_macro_hits_after_fill);
    $display("  fill conflicts replayed        %8d", count_fill_conflicts);
    $display("  cycles with a beat held        %8d", count_held_cycles);
    $display("  beat gaps of 0, 1, 2, 3        %8d %8d %8d %8d", count_gap[0], count_gap[1], count_gap[2], count_gap[3]);
    $display("  probes after the tag write     %8d", count_probes_after_tag);
    $display("  probes before the fourth beat  %8d", count_probes_early);
    $display("  probes after an invalidate     %8d", count_probes_invalidated);
    for (int kind = 0; kind < KINDS; kind++) begin
      $display("  probes %-17s       %8d, %0d failed", kind_name(kind), count_probes[kind], count_probe_failures[kind]);
    end
    for (int index = 0; index < probe_fail_count; index++) begin
      $display("fill_hold: probe %-16s N=%-3d block %0d early %0d: %s, %s due", kind_name(probe_fail_kind[index]),
               probe_fail_distance[index], probe_fail_block[index], probe_fail_early[index],
               outcome_name(probe_fail_actual[index]), outcome_name(probe_fail_expect[index]));
    end
  endtask

  // A run that saw too few of any class proves too little, so it fails.
  task automatic check_minimum(input string name, input int count, input int minimum);
    if (count < minimum) fail($sformatf("%s seen %0d times, at least %0d needed", name, count, minimum));
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h2545_F491 ^ seed;
    if (random_state == 0) random_state = 1;
    for (int page = 0; page < PAGES; page++) begin
      page_ppn[page] = {next_random(), 4'(page)};
    end
    stall_from = -1;
    stall_to   = -1;

    // reset
    repeat (4) @(posedge clk);
    #0.1;
    core_reset = 1'b0;
    prefill();

    // jumps and sequential entries at every distance
    for (int distance = NEAREST; distance <= FARTHEST && !case_timed_out; distance++) begin
      run_case(JUMP_BE, distance, 0, 0);
    end
    for (int distance = 1; distance <= FARTHEST && !case_timed_out; distance++) begin
      run_case(SEQUENTIAL, distance, 0, 0);
      run_case(JUMP_BRANCH, distance, (distance + 1) % 4, (distance / 4) % 4);
      run_case(REPLAY, distance, distance % 4, 0);
      run_case(HOLD, distance, (distance + 2) % 4, 0);
      run_case(OTHER_PAGE, distance, (distance + 3) % 4, 0);
      run_case(OTHER_SET, distance, distance % 4, 0);
    end

    // Every invalidate clears the cache. A late one needs the stream sets
    // warm again, an early one does not.
    for (int index = 0; index < 8 && !case_timed_out; index++) begin
      run_case(INVALIDATE_LATE, late_distance(index), index % 4, 0);
      if (index < 7) prefill();
    end
    for (int distance = 0; distance <= 3 && !case_timed_out; distance++) begin
      run_case(INVALIDATE_EARLY, distance, (distance + 1) % 4, 0);
    end

    report_counts();
    if (!case_timed_out) begin
      for (int distance = 1; distance <= FARTHEST; distance++) begin
        if (!held_probe[JUMP_BE][distance]) fail($sformatf("jump_be N=%0d: no probe with all four writes held", distance));
        if (!held_probe[SEQUENTIAL][distance]) fail($sformatf("sequential N=%0d: no probe with all four writes held", distance));
      end
      for (int gap = 0; gap < 4; gap++) begin
        check_minimum($sformatf("beat gap %0d", gap), count_gap[gap], 50);
      end
      check_minimum("hits from the line buffer", count_buffer_hits, 500);
      check_minimum("buffer hits in the cycle after the tag write", count_buffer_hits_after_tag, 50);
      check_minimum("buffer hits with the tree bits watched", count_buffer_hits_watched, 200);
      check_minimum("probes after the tag write", count_probes_after_tag, 5);
      check_minimum("probes before the fourth beat", count_probes_early, 3);
      check_minimum("probes after an invalidate", count_probes_invalidated, 12);
    end
    if (failures == 0) begin
      $display("FILL_HOLD PASS");
    end else begin
      $display("FILL_HOLD FAIL %0d failures, %0d probes, first at %s", failures, probe_fail_count, first_failure);
    end
    $finish;
  end

endmodule
