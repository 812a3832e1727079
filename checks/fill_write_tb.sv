`timescale 1ns/1ps
// ----------------------------------------------------------------------------
// fill_write_tb.sv : cache fill writes against fetch reads
// ----------------------------------------------------------------------------

module fill_write_tb;
  import ifu_pkg::*;

  localparam int          WAYS          = 4;
  localparam int          SETS          = 64;
  localparam int          PAGES         = 8;
  localparam logic [35:0] PAGE_BASE     = 36'h0_7F3_12C0;
  localparam int          MAIN_CYCLES   = 100000;
  localparam int          PREFILL_LIMIT = 20000;
  localparam int          DRAIN_LIMIT   = 2000;
  localparam int          FILL_LIMIT    = 2000;
  localparam int          IDLE_LIMIT    = 4;
  localparam int          MAX_BURST     = 40;
  localparam int          MAX_RESUMES   = 3;

  // outcome of a block in F1
  localparam int NONE  = 0;
  localparam int HIT   = 1;
  localparam int FAULT = 2;
  localparam int RETRY = 3;
  localparam int MISS  = 4;

  // run phases
  localparam int PREFILL = 0;
  localparam int MAIN    = 1;
  localparam int DRAIN   = 2;

  // ==========================================================================
  // Unit under test
  // ==========================================================================

  logic               clk = 1'b0;
  logic               core_reset = 1'b1;
  logic               flush = 1'b0;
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
    .invalidate        (1'b0),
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

  function automatic void fail(input string message);
    failures++;
    if (failures == 1) begin
      first_failure = $sformatf("cycle %0d: %s", cycle, message);
      $display("fill_write: %s", first_failure);
    end
  endfunction

  int count_fills;
  int count_fills_held;
  int count_idle_releases;
  int count_writes_idle;
  int count_writes_beside_read;
  int count_held_cycles;
  int count_buffer_full;
  int count_hits;
  int count_hits_in_fill;
  int count_hits_over_held_beat;
  int count_fill_conflicts;
  int count_filling_line_fetches;
  int count_filling_line_waits;
  int count_held_line_hits;
  int count_held_line_hits_after_tag;
  int count_held_line_hits_unwritten;
  int count_plru_victims;
  int count_misses_in_fill;
  int count_itlb_retries;
  int count_faults;
  int count_hold_cycles;
  int count_redirects;

  // ==========================================================================
  // Fetch driver state
  // ==========================================================================

  // F0 and F1 are loaded as the next-fetch unit loads them. A registered
  // outcome drops both, a miss stops fetch until the fill ends and a fault
  // until a redirect, and a stall reads the F1 block again.
  int               phase = PREFILL;
  bit               fetch_q;
  bit               waiting_q;
  bit               stopped_q;
  bit               hold_q;
  bit               stall_q;
  int               stall_left;
  int               stop_wait;
  logic [VA_W-1:4]  next_block_q;
  logic [VA_W-1:4]  replay_block_q;
  logic [VA_W-1:4]  outcome_block_q;

  // F1 registers, loaded at the edge
  bit               f1_valid_next;
  logic [VA_W-1:4]  f1_block_next;

  // what F0 saw of its set, carried into F1
  bit  f1_seen_valid [WAYS];
  int  f1_seen_page  [WAYS];
  bit  f1_seen_held;
  bit  f1_seen_fill;

  // expected outcome of the previous F1 cycle
  int               expect_q = NONE;
  logic [127:0]     expect_bytes_q;
  logic [VA_W-1:4]  expect_block_q;
  bit               expect_request_q;
  logic [PA_W-1:6]  expect_request_addr_q;
  int               expect_victim_q;
  bit               flush_before_q;
  bit               stall_before_q;
  logic             r1_valid_before_q;
  logic [127:0]     r1_bytes_before_q;
  logic [WAYS-1:0]  written_before_q;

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
  int               fill_next_beat;
  bit               fill_held;
  int               idle_run;
  int               resumes_left;
  int               burst_left;
  logic [127:0]     fill_beat_data [4];

  // The line buffer still answers in the cycle after the tag write, and the
  // fill's set, page and beats are kept until a new request opens a fill.
  bit               held_after_tag;

  // ==========================================================================
  // Replacement
  // ==========================================================================

  // Tree PLRU, each bit pointing at the half to replace: bit 0 picks ways 0
  // and 1 or ways 2 and 3, bit 1 the way of the low pair, bit 2 of the high.
  logic [2:0]       plru [SETS];
  bit               touch_q;
  int               touch_set_q;
  int               touch_way_q;

  function automatic int plru_victim(input int set);
    return plru[set][0] ? 2 + int'(plru[set][2]) : int'(plru[set][1]);
  endfunction

  function automatic void plru_touch(input int set, input int way);
    plru[set][0] = (way < 2);
    if (way < 2) plru[set][1] = (way == 0);
    else plru[set][2] = (way == 2);
  endfunction

  // ==========================================================================
  // Address choice
  // ==========================================================================

  function automatic logic [VA_W-1:4] absent_block();
    int set;
    int page;
    for (int attempt = 0; attempt < 64; attempt++) begin
      set  = draw(SETS);
      page = draw(PAGES);
      if (find_way(set, page) < 0) return block_of(page, set, draw(4));
    end
    return block_of(page, set, draw(4));
  endfunction

  // Jumps favour the fill's own set, the only set in which a beat can be
  // written beside a read, and its neighbours, where a wrong index in the
  // write decision would show.
  function automatic logic [VA_W-1:4] jump_block();
    int set;
    int page;
    int choice;
    int way;
    choice = draw(100);
    if (!fill_active || choice >= 75) begin
      set = draw(SETS);
    end else if (choice < 30) begin
      set = fill_set;
    end else if (choice < 55) begin
      set = fill_set ^ 1;
    end else if (choice < 65) begin
      set = (fill_set + 1) % SETS;
    end else begin
      set = (fill_set + SETS - 1) % SETS;
    end

    choice = draw(100);
    if (fill_active && set == fill_set && choice < 8) begin
      page = fill_page;
    end else if (choice < 85) begin
      way  = draw(WAYS);
      page = line_valid[set*WAYS+way] ? line_page[set*WAYS+way] : draw(PAGES);
    end else if (choice < 99) begin
      page = draw(PAGES);
    end else begin
      page = PAGES;
    end
    return block_of(page, set, draw(4));
  endfunction

  function automatic logic [VA_W-1:4] following_block(input logic [VA_W-1:4] block);
    if (phase == PREFILL) return block + 1'b1;
    if (fill_active && burst_left == 0) return absent_block();
    if (draw(100) < 45) return block + 1'b1;
    return jump_block();
  endfunction

  // ==========================================================================
  // Cycle
  // ==========================================================================

  logic [31:0]      noise;
  bit               kill;
  bit               act;
  int               outcome;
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
  int               victim_now;
  bit               touch_now;
  bit               held_line;
  logic [127:0]     bytes_now;
  logic [VA_W-1:4]  target;
  bit               seen_valid [WAYS];
  int               seen_page  [WAYS];
  bit               held_now;
  bit               tag_done;

  // ---------------------------------------------------------------- inputs
  task automatic drive_inputs();
    f1_valid = f1_valid_next;
    f1_block = f1_block_next;
    noise    = next_random();
    kill     = (event_retry === 1'b1) || (event_miss === 1'b1) || (event_fault === 1'b1);
    f0_valid = !kill && (hold_q ? f1_valid : fetch_q);
    f0_block = hold_q ? f1_block : next_block_q;

    // redirects
    flush       = 1'b0;
    br_redirect = 1'b0;
    target      = '0;
    if (phase != PREFILL) begin
      if (stopped_q && stop_wait > 0) begin
        stop_wait--;
      end else if (stopped_q && (!fill_active || (resumes_left > 0 && phase == MAIN))) begin
        flush  = 1'b1;
        target = jump_block();
        if (fill_active) begin
          resumes_left--;
          burst_left = 1 + draw(MAX_BURST);
        end
      end else if (waiting_q && fill_active && resumes_left > 0 && phase == MAIN && draw(3) == 0) begin
        flush  = 1'b1;
        target = jump_block();
        resumes_left--;
        burst_left = 1 + draw(MAX_BURST);
      end else if (fetch_q && !waiting_q && !stopped_q && phase == MAIN && draw(100) < 3) begin
        if (draw(3) == 0) begin
          flush = 1'b1;
        end else begin
          br_redirect = 1'b1;
        end
        target = jump_block();
      end
    end
    stall = stall_q;

    // ITLB answer for the F1 block
    if (f1_valid) begin
      page = page_of(f1_block);
      if (page >= PAGES) begin
        itlb_hit   = noise[0];
        itlb_fault = 1'b1;
        itlb_ppn   = noise[31:4];
      end else if (phase == MAIN && draw(100) < 3) begin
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
    beat_now = fill_active && fill_beats_sent < 4 && cycle == fill_next_beat;
    l2_fill_valid = beat_now;
    l2_fill_data  = beat_now ? fill_beat_data[fill_beats_sent] : {4{noise}};
  endtask

  // ---------------------------------------------------------------- previous F1
  task automatic check_outcome();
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
          fail($sformatf("hit lost: block %h of a valid line was replayed", expect_block_q));
        end else if (event_miss !== 1'b0 || event_fault !== 1'b0 || r1_valid !== 1'b1 || r1_fault !== 1'b0) begin
          fail($sformatf("hit lost: block %h of a valid line did not hit", expect_block_q));
        end else if (r1_bytes !== expect_bytes_q) begin
          fail($sformatf("data: block %h returned %h, line holds %h", expect_block_q, r1_bytes, expect_bytes_q));
        end else if (r1_addr !== expect_block_q) begin
          fail($sformatf("r1_addr %h for block %h", r1_addr, expect_block_q));
        end
      end
      FAULT: begin
        if (event_fault !== 1'b1 || event_retry !== 1'b0 || event_miss !== 1'b0 || r1_valid !== 1'b1 || r1_fault !== 1'b1) begin
          fail($sformatf("block %h with an ITLB fault not taken as a fault", expect_block_q));
        end
      end
      RETRY: begin
        if (event_retry !== 1'b1 || event_miss !== 1'b0 || event_fault !== 1'b0 || r1_valid !== 1'b0) begin
          fail($sformatf("block %h not replayed", expect_block_q));
        end
      end
      MISS: begin
        if (event_miss !== 1'b1 || event_retry !== 1'b0 || event_fault !== 1'b0 || r1_valid !== 1'b0) begin
          fail($sformatf("block %h of an absent line not taken as a miss", expect_block_q));
        end
      end
      default: ;
    endcase

    if (l2_req_valid !== expect_request_q) begin
      fail($sformatf("l2_req_valid %b where %b was due", l2_req_valid, expect_request_q));
    end else if (expect_request_q && l2_req_addr !== expect_request_addr_q) begin
      fail($sformatf("l2_req_addr %h for line %h", l2_req_addr, expect_request_addr_q));
    end
  endtask

  // ---------------------------------------------------------------- request
  task automatic open_fill();
    int request_set;
    int request_page;
    int lowest_invalid;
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
      if (lowest_invalid < 0 && fill_way != expect_victim_q) begin
        fail($sformatf("victim way %0d of set %0d, PLRU points to way %0d", fill_way, fill_set, expect_victim_q));
      end else if (lowest_invalid < 0) begin
        count_plru_victims++;
      end
      way_now = find_way(fill_set, fill_page);
      if (way_now >= 0 && way_now != fill_way) begin
        fail($sformatf("line %h requested while valid in way %0d", l2_req_addr, way_now));
      end

      fill_active     = 1'b1;
      fill_start      = cycle;
      fill_beats_sent = 0;
      fill_beats_in   = 0;
      fill_writes     = 0;
      fill_next_beat  = cycle + 1 + draw(4);
      fill_held       = 1'b0;
      idle_run        = 0;
      resumes_left    = draw(MAX_RESUMES + 1);
      burst_left      = 1 + draw(MAX_BURST);
      for (int beat = 0; beat < 4; beat++) begin
        fill_beat_data[beat] = random_beat();
      end
    end
  endtask

  // ---------------------------------------------------------------- macro writes
  task automatic check_writes();
    f0_set   = int'(f0_block[11:6]);
    held_now = 1'b0;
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
        if (f0_valid) count_writes_beside_read++;
        else count_writes_idle++;
        tag_done = (fill_writes == 3);
        fill_writes++;
      end
    end else if (|tag_write) begin
      fail("data: tag written without the last beat");
    end

    // held beat in the first free cycle
    if (fill_active && fill_writes < fill_beats_in && data_write === '0) begin
      free = !f0_valid || !line_valid[f0_set*WAYS+fill_way];
      if (free) begin
        fail($sformatf("liveness: beat %0d held in a free cycle (F0 %s set %0d)", fill_writes, f0_valid ? "on" : "idle", f0_set));
      end else begin
        held_now  = 1'b1;
        fill_held = 1'b1;
        count_held_cycles++;
        if (fill_beats_in - fill_writes == 4) count_buffer_full++;
      end
    end

    // idle F0 ends the fill
    if (fill_active && !tag_done && fill_beats_in == 4 && idle_run >= IDLE_LIMIT) begin
      fail($sformatf("liveness: fill of set %0d still busy after %0d idle cycles", fill_set, idle_run));
    end
    if (fill_active && cycle - fill_start > FILL_LIMIT) begin
      fail($sformatf("liveness: fill of set %0d not ended %0d cycles after its request", fill_set, FILL_LIMIT));
    end
  endtask

  // ---------------------------------------------------------------- F1 block
  task automatic expect_outcome();
    act              = f1_valid && !kill && !stall && !flush && !br_redirect;
    outcome          = NONE;
    request_now      = 1'b0;
    request_addr_now = '0;
    victim_now       = -1;
    touch_now        = 1'b0;
    bytes_now        = '0;
    set              = int'(f1_block[11:6]);
    page             = page_of(f1_block);
    held_line        = (fill_active && fill_beats_in == 4) || held_after_tag;

    if (act && itlb_fault) begin
      outcome = FAULT;
      count_faults++;
    end else if (act && !itlb_hit) begin
      outcome = RETRY;
      count_itlb_retries++;
    end else if (act) begin
      way_now  = find_way(set, page);
      way_seen = -1;
      for (int way = 0; way < WAYS; way++) begin
        if (f1_seen_valid[way] && f1_seen_page[way] == page) way_seen = way;
      end

      // The fill's line hits in the line buffer from the cycle after its
      // fourth beat through the cycle after its tag write, and touches no PLRU
      // bits. A line that was valid when F0 read it must hit with its filled
      // bytes. One that became valid since then is the fill conflict and is
      // replayed.
      if (held_line && set == fill_set && page == fill_page) begin
        outcome   = HIT;
        bytes_now = fill_beat_data[int'(f1_block[5:4])];
        count_filling_line_fetches++;
        count_held_line_hits++;
        if (held_after_tag) count_held_line_hits_after_tag++;
        if (fill_active && fill_writes <= int'(f1_block[5:4])) count_held_line_hits_unwritten++;
      end else if (way_seen >= 0 && way_now >= 0) begin
        outcome     = HIT;
        bytes_now   = line_data[(set*WAYS+way_now)*4+int'(f1_block[5:4])];
        touch_now   = 1'b1;
        count_hits++;
        if (f1_seen_fill) count_hits_in_fill++;
        if (f1_seen_held) count_hits_over_held_beat++;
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
        if (outcome == MISS && fill_active) count_misses_in_fill++;
        if (fill_active && fill_set == set && fill_page == page) begin
          count_filling_line_fetches++;
          count_filling_line_waits++;
        end
        if (outcome == MISS && fill_busy !== 1'b1) begin
          request_now      = 1'b1;
          request_addr_now = {page_ppn[page], 6'(set)};
          victim_now       = plru_victim(set);
        end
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

    // cache contents
    if (l2_req_valid === 1'b1 && fill_active && cycle == fill_start) begin
      line_valid[fill_set*WAYS+fill_way] = 1'b0;
    end
    held_after_tag = tag_done;
    if (tag_done) begin
      line_valid[fill_set*WAYS+fill_way] = 1'b1;
      line_page[fill_set*WAYS+fill_way]  = fill_page;
      for (int beat = 0; beat < 4; beat++) begin
        line_data[(fill_set*WAYS+fill_way)*4+beat] = fill_beat_data[beat];
      end
      count_fills++;
      if (fill_held) count_fills_held++;
      if (fill_held && !f0_valid) count_idle_releases++;
      fill_active = 1'b0;
    end
    if (fill_active) begin
      if (beat_now) begin
        fill_beats_sent++;
        fill_next_beat = cycle + 1 + draw(4);
      end
      fill_beats_in = fill_beats_sent;
      idle_run = (fill_beats_in == 4 && !f0_valid && !beat_now) ? idle_run + 1 : 0;
      if (fetch_q && !waiting_q && burst_left > 0) burst_left--;
    end

    // PLRU, touched a cycle after the hit
    if (touch_q) plru_touch(touch_set_q, touch_way_q);
    touch_q     = touch_now;
    touch_set_q = set;
    touch_way_q = way_now;

    // select, as the next-fetch unit loads it
    if (flush || br_redirect) begin
      fetch_q      = 1'b1;
      waiting_q    = 1'b0;
      stopped_q    = 1'b0;
      next_block_q = target;
      count_redirects++;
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
      stop_wait = draw(4);
    end else if (waiting_q && (fill_done === 1'b1 || fill_busy !== 1'b1)) begin
      fetch_q      = 1'b1;
      waiting_q    = 1'b0;
      next_block_q = replay_block_q;
    end else if (!hold_q && fetch_q) begin
      next_block_q = following_block(next_block_q);
    end

    // stall of the next cycle, which holds a block that enters F1
    if (stall_q) stall_left--;
    if (stall_left == 0 && phase == MAIN && draw(100) < 3) stall_left = 1 + draw(5);
    if (flush) stall_left = 0;
    if (hold_q) count_hold_cycles++;
    stall_q = stall_left > 0;
    hold_q  = stall_q && f0_valid && !br_redirect && !flush;

    // checks due next cycle
    expect_q              = outcome;
    expect_bytes_q        = bytes_now;
    expect_block_q        = f1_block;
    expect_request_q      = request_now;
    expect_request_addr_q = request_addr_now;
    expect_victim_q       = victim_now;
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
    f1_seen_held = held_now;
    f1_seen_fill = fill_active;
  endtask

  // ---------------------------------------------------------------- model against the valid bits
  task automatic check_valid_bits(input int from_set, input int to_set);
    for (int check_set = from_set; check_set <= to_set; check_set++) begin
      for (int way = 0; way < WAYS; way++) begin
        if (dut.valid_q[check_set][way] !== line_valid[check_set*WAYS+way]) begin
          fail($sformatf("data: valid bit of set %0d way %0d is %b, %0d fills give %b", check_set, way,
                         dut.valid_q[check_set][way], count_fills, line_valid[check_set*WAYS+way]));
        end
      end
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  int seed;
  int phase_start;
  bit finished;

  task automatic report_counts();
    $display("fill_write: seed %0d, %0d cycles", seed, cycle);
    $display("  fills                          %8d", count_fills);
    $display("  fills with a held beat         %8d", count_fills_held);
    $display("  held fills ended by idle F0    %8d", count_idle_releases);
    $display("  beats written, F0 idle         %8d", count_writes_idle);
    $display("  beats written beside a read    %8d", count_writes_beside_read);
    $display("  cycles with a beat held        %8d", count_held_cycles);
    $display("  cycles with four beats held    %8d", count_buffer_full);
    $display("  hits checked                   %8d", count_hits);
    $display("  hits during a fill             %8d", count_hits_in_fill);
    $display("  hits over a held beat          %8d", count_hits_over_held_beat);
    $display("  fill conflicts replayed        %8d", count_fill_conflicts);
    $display("  fetches of the filling line    %8d", count_filling_line_fetches);
    $display("  fetches waiting for beat 4     %8d", count_filling_line_waits);
    $display("  held line hits                 %8d", count_held_line_hits);
    $display("  held line hits after the tag   %8d", count_held_line_hits_after_tag);
    $display("  held line hits, beat unwritten %8d", count_held_line_hits_unwritten);
    $display("  victims chosen by PLRU         %8d", count_plru_victims);
    $display("  misses during a fill           %8d", count_misses_in_fill);
    $display("  ITLB misses replayed           %8d", count_itlb_retries);
    $display("  ITLB faults                    %8d", count_faults);
    $display("  hold cycles                    %8d", count_hold_cycles);
    $display("  redirects                      %8d", count_redirects);
  endtask

  // A run that saw too few of any class proves too little, so it fails.
  task automatic check_minimum(input string name, input int count, input int minimum);
    if (count < minimum) fail($sformatf("%s seen %0d times, at least %0d needed", name, count, minimum));
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h9E37_79B9 ^ seed;
    if (random_state == 0) random_state = 1;
    for (int page = 0; page < PAGES; page++) begin
      page_ppn[page] = {next_random(), 4'(page)};
    end
    for (int set = 0; set < SETS; set++) begin
      plru[set] = '0;
    end

    // reset
    fetch_q      = 1'b1;
    next_block_q = block_of(0, 0, 0);
    repeat (4) @(posedge clk);
    #0.1;
    core_reset = 1'b0;

    phase_start = 0;
    while (failures == 0 && !finished) begin
      @(posedge clk);
      #0.1;
      cycle++;
      check_outcome();
      if (l2_req_valid === 1'b1) open_fill();
      drive_inputs();
      #0.1;
      if (fill_busy !== fill_active) fail($sformatf("fill_busy is %b with a fill %s", fill_busy, fill_active ? "outstanding" : "ended"));
      check_writes();
      expect_outcome();
      check_valid_bits(f0_set, f0_set);
      check_valid_bits(int'(f1_block[11:6]), int'(f1_block[11:6]));
      if (cycle % 256 == 0) check_valid_bits(0, SETS - 1);
      end_cycle();

      // phases
      if (phase == PREFILL && valid_lines() == SETS*WAYS && !fill_active) begin
        $display("fill_write: cache filled after %0d cycles", cycle);
        phase = MAIN;
        phase_start = cycle;
      end else if (phase == PREFILL && cycle > PREFILL_LIMIT) begin
        fail($sformatf("cache holds %0d lines after %0d cycles", valid_lines(), cycle));
      end else if (phase == MAIN && cycle - phase_start >= MAIN_CYCLES) begin
        phase = DRAIN;
        phase_start = cycle;
      end else if (phase == DRAIN && !fill_active) begin
        finished = 1'b1;
      end else if (phase == DRAIN && cycle - phase_start > DRAIN_LIMIT) begin
        fail("liveness: fill not ended after fetch stopped resuming");
      end
    end

    report_counts();
    if (failures == 0) begin
      check_minimum("fills", count_fills, 2000);
      check_minimum("fills with a held beat", count_fills_held, 500);
      check_minimum("held fills ended by idle F0", count_idle_releases, 200);
      check_minimum("beats written, F0 idle", count_writes_idle, 2000);
      check_minimum("beats written beside a read", count_writes_beside_read, 500);
      check_minimum("cycles with a beat held", count_held_cycles, 2000);
      check_minimum("cycles with four beats held", count_buffer_full, 200);
      check_minimum("hits checked", count_hits, 20000);
      check_minimum("hits during a fill", count_hits_in_fill, 5000);
      check_minimum("hits over a held beat", count_hits_over_held_beat, 2000);
      check_minimum("fill conflicts replayed", count_fill_conflicts, 5);
      check_minimum("fetches of the filling line", count_filling_line_fetches, 50);
      check_minimum("fetches waiting for beat 4", count_filling_line_waits, 50);
      check_minimum("held line hits", count_held_line_hits, 50);
      check_minimum("held line hits after the tag", count_held_line_hits_after_tag, 20);
      check_minimum("held line hits, beat unwritten", count_held_line_hits_unwritten, 10);
      check_minimum("victims chosen by PLRU", count_plru_victims, 1000);
      check_minimum("misses during a fill", count_misses_in_fill, 500);
      check_minimum("ITLB misses replayed", count_itlb_retries, 200);
      check_minimum("ITLB faults", count_faults, 50);
      check_minimum("hold cycles", count_hold_cycles, 1000);
    end
    if (failures == 0) begin
      $display("FILL_WRITE PASS");
    end else begin
      $display("FILL_WRITE FAIL %s", first_failure);
    end
    $finish;
  end

endmodule
