// ----------------------------------------------------------------------------
// ifu_icache.sv : instruction cache tags, data select and fills
// ----------------------------------------------------------------------------

module ifu_icache
  import ifu_pkg::*;
(
  input  logic              clk,
  input  logic              core_reset,
  input  logic              flush,
  input  logic              invalidate,
  input  logic              stall,
  input  logic              br_redirect,
  input  logic              scan_en,

  // F0 and F1 blocks
  input  logic              f0_valid,
  input  logic [11:4]       f0_addr,
  input  logic              f0_fill_way_valid,
  input  logic              f1_valid,
  input  logic [VA_W-1:4]   f1_addr,
  input  logic              f1_restart,
  input  logic [3:0]        f1_offset,
  input  logic [1:0]        fetch_mode,

  // ITLB
  input  logic              itlb_hit,
  input  logic              itlb_fault,
  input  logic [PPN_W-1:0]  itlb_ppn,

  // L2
  output logic              l2_req_valid,
  output logic [PA_W-1:6]   l2_req_addr,
  input  logic              l2_fill_valid,
  input  logic [127:0]      l2_fill_data,

  // R1
  output logic              r1_valid,
  output logic [127:0]      r1_bytes,
  output logic [VA_W-1:4]   r1_addr,
  output logic              r1_restart,
  output logic [3:0]        r1_offset,
  output logic [1:0]        r1_mode,
  output logic              r1_long_mode,
  output logic              r1_fault,

  // F1 outcomes and fill state
  output logic              event_retry,
  output logic              event_miss,
  output logic              event_fault,
  output logic              fill_busy,
  output logic              fill_done,
  output logic [63:0]       fill_way_valid,

  // statistics
  output logic              count_block,
  output logic              count_miss
);

  localparam int WAYS = 4;
  localparam int SETS = 64;

  logic [WAYS-1:0]  valid_q [SETS];
  logic [2:0]       plru_q [SETS];

  logic [WAYS-1:0]  data_write;
  logic [WAYS-1:0]  tag_write;
  logic [WAYS-1:0]  busy_q;
  logic [127:0]     data_out [WAYS];
  logic [PPN_W-1:0] tag_out [WAYS];

  logic [5:0]       f1_set;
  logic [WAYS-1:0]  f1_ways_valid;
  logic [2:0]       f1_plru;
  logic [WAYS-1:0]  way_ready;
  logic             way_unknown;
  logic [WAYS-1:0]  hit_way;
  logic             any_hit;
  logic             held_hit;
  logic             block_hit;
  logic [127:0]     f1_bytes;
  logic [1:0]       victim;

  logic             kill;
  logic             act;
  logic             translated;
  logic             take_hit;
  logic             take_fault;
  logic             retry;
  logic             miss;
  logic             request;

  logic             event_retry_q;
  logic             event_miss_q;
  logic             event_fault_q;
  logic             request_q;
  logic             count_block_q;
  logic             touch_q;
  logic [5:0]       touch_set_q;
  logic [1:0]       touch_way_q;

  logic             invalidate_q;
  logic             fill_busy_q;
  logic             fill_stale_q;
  logic             capture;
  logic [PPN_W-1:0] fill_ppn_q;
  logic [5:0]       fill_set_q;
  logic [1:0]       fill_way_q;
  logic [WAYS-1:0]  fill_way_onehot;
  logic             beat;
  logic             beats_done_q;
  logic [1:0]       beat_count_q;
  logic [127:0]     line_buffer_q [4];
  logic [2:0]       beats_held_q;
  logic [2:0]       beats_written_q;
  logic             write_free;
  logic             write_beat;
  logic             held_ready;

  logic             r1_clk;
  logic             r1_valid_q;
  logic [127:0]     r1_bytes_q;
  logic [VA_W-1:4]  r1_addr_q;
  logic             r1_restart_q;
  logic [3:0]       r1_offset_q;
  logic [1:0]       r1_mode_q;
  logic             r1_long_mode_q;
  logic             r1_fault_q;

  // ==========================================================================
  // Macros
  // ==========================================================================

  // A fill beat takes its way's data macro, and the last beat its tag macro,
  // for one cycle. The other ways keep reading the F0 row.
  for (genvar way = 0; way < WAYS; way++) begin : way_macros
    logic [7:0] data_row;
    logic [5:0] tag_row;

    assign data_row = data_write[way] ? {fill_set_q, beats_written_q[1:0]} : f0_addr;
    assign tag_row  = tag_write[way] ? fill_set_q : f0_addr[11:6];

    ifu_sram_data data_way (
      .clk        (clk),
      .enable     (f0_valid | data_write[way]),
      .write      (data_write[way]),
      .addr       (data_row),
      .write_data (line_buffer_q[beats_written_q[1:0]]),
      .read_data  (data_out[way])
    );

    ifu_sram_tag tag_way (
      .clk        (clk),
      .enable     (f0_valid | tag_write[way]),
      .write      (tag_write[way]),
      .addr       (tag_row),
      .write_data (fill_ppn_q),
      .read_data  (tag_out[way])
    );
  end

  // ==========================================================================
  // F1 tag compare and way select
  // ==========================================================================

  assign f1_set        = f1_addr[11:6];
  assign f1_ways_valid = valid_q[f1_set];
  assign f1_plru       = plru_q[f1_set];

  // A way whose macros were written in the F0 cycle returned no data, so it
  // is masked and can only force a replay.
  assign way_ready   = {WAYS{f1_valid}} & f1_ways_valid & ~busy_q;
  assign way_unknown = |({WAYS{f1_valid}} & f1_ways_valid & busy_q);

  // The page number arrives late, so the hit leaves out the ITLB hit, which
  // every outcome below qualifies again.
  for (genvar way = 0; way < WAYS; way++) begin : way_compare
    assign hit_way[way] = way_ready[way] & (tag_out[way] == itlb_ppn);
  end

  assign any_hit = |hit_way;

  // Once its four beats are held, the fill's line is read from the line
  // buffer like a fifth way, so a fetch of it never waits for the held
  // writes. The fill's line is in no way of the set until its tag write, and
  // in the cycle after that write its way is masked, so at most one source
  // hits.
  assign held_hit  = f1_valid & held_ready & (f1_set == fill_set_q) & (fill_ppn_q == itlb_ppn);
  assign block_hit = any_hit | held_hit;

  always_comb begin
    f1_bytes = {128{held_hit}} & line_buffer_q[f1_addr[5:4]];
    for (int way = 0; way < WAYS; way++) begin
      f1_bytes = f1_bytes | ({128{hit_way[way]}} & data_out[way]);
    end
  end

  // ==========================================================================
  // F1 outcome
  // ==========================================================================

  assign kill       = event_retry_q | event_miss_q | event_fault_q;
  assign act        = f1_valid & ~kill & ~stall & ~flush & ~br_redirect;
  assign translated = itlb_hit & ~itlb_fault;
  assign take_hit   = act & translated & block_hit;
  assign take_fault = act & itlb_fault;
  assign retry      = act & ~itlb_fault & (~itlb_hit | (~block_hit & way_unknown));
  assign miss       = act & translated & ~block_hit & ~way_unknown;
  assign request    = miss & ~fill_busy_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      event_retry_q <= 1'b0;
      event_miss_q  <= 1'b0;
      event_fault_q <= 1'b0;
      request_q     <= 1'b0;
      count_block_q <= 1'b0;
      touch_q       <= 1'b0;
    end else begin
      event_retry_q <= retry;
      event_miss_q  <= miss;
      event_fault_q <= take_fault;
      request_q     <= request;
      count_block_q <= take_hit | take_fault;
      touch_q       <= take_hit & any_hit;
    end
  end

  assign event_retry = event_retry_q;
  assign event_miss  = event_miss_q;
  assign event_fault = event_fault_q;
  assign count_block = count_block_q;
  assign count_miss  = request_q;

  // ==========================================================================
  // R1
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (core_reset | flush) begin
      r1_valid_q <= 1'b0;
    end else if (~stall) begin
      r1_valid_q <= take_hit | take_fault;
    end
  end

  // The block is held by a clock gate, which keeps a hold mux out of the
  // late path from the tag compare.
  ifu_clkgate r1_gate (
    .clk         (clk),
    .enable      (~stall),
    .test_enable (scan_en),
    .gated_clk   (r1_clk)
  );

  always_ff @(posedge r1_clk) begin
    r1_bytes_q   <= f1_bytes;
    r1_addr_q    <= f1_addr;
    r1_restart_q <= f1_restart;
    r1_offset_q  <= f1_offset;
    r1_mode_q    <= fetch_mode;
    r1_fault_q   <= take_fault;
  end

  // The 64-bit flag is decoded a stage early and kept apart from the mode
  // bits, because it drives the prefix and opcode decode of every F2 position.
  always_ff @(posedge r1_clk) begin
    r1_long_mode_q <= (fetch_mode == MODE_64);
  end

  assign r1_valid     = r1_valid_q;
  assign r1_bytes     = r1_bytes_q;
  assign r1_addr      = r1_addr_q;
  assign r1_restart   = r1_restart_q;
  assign r1_offset    = r1_offset_q;
  assign r1_mode      = r1_mode_q;
  assign r1_long_mode = r1_long_mode_q;
  assign r1_fault     = r1_fault_q;

  // ==========================================================================
  // Replacement
  // ==========================================================================

  // first invalid way, else the tree choice
  always_comb begin
    victim = {f1_plru[0], f1_plru[0] ? f1_plru[2] : f1_plru[1]};
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (~f1_ways_valid[way]) begin
        victim = 2'(way);
      end
    end
  end

  // The hit way is touched a cycle late, which keeps the late hit off the
  // 192 tree bits. A block from the line buffer touches no way.
  always_ff @(posedge clk) begin
    touch_set_q <= f1_set;
    touch_way_q <= {hit_way[3] | hit_way[2], hit_way[3] | hit_way[1]};
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      for (int set = 0; set < SETS; set++) begin
        plru_q[set] <= '0;
      end
    end else if (touch_q) begin
      plru_q[touch_set_q][0] <= ~touch_way_q[1];
      if (touch_way_q[1]) begin
        plru_q[touch_set_q][2] <= ~touch_way_q[0];
      end else begin
        plru_q[touch_set_q][1] <= ~touch_way_q[0];
      end
    end
  end

  // ==========================================================================
  // Fill
  // ==========================================================================

  // Set, way and page are taken from every translated F1 block until a
  // request leaves, then held for the whole fill.
  assign capture = ~fill_busy_q & f1_valid & itlb_hit;

  always_ff @(posedge clk) begin
    if (capture) begin
      fill_ppn_q <= itlb_ppn;
      fill_set_q <= f1_set;
      fill_way_q <= victim;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fill_busy_q <= 1'b0;
    end else if (request) begin
      fill_busy_q <= 1'b1;
    end else if (fill_done) begin
      fill_busy_q <= 1'b0;
    end
  end

  assign l2_req_valid = request_q;
  assign l2_req_addr  = {fill_ppn_q, fill_set_q};
  assign fill_busy    = fill_busy_q;
  assign fill_done    = |tag_write;

  // beats
  // The fill stays busy until its tag is written, so a beat that follows the
  // fourth is ignored rather than written over beat 0.
  assign beat = l2_fill_valid & fill_busy_q & ~beats_done_q;

  always_comb begin
    fill_way_onehot             = '0;
    fill_way_onehot[fill_way_q] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (~fill_busy_q) begin
      beat_count_q <= '0;
    end else if (beat) begin
      beat_count_q <= beat_count_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (~fill_busy_q) begin
      beats_done_q <= 1'b0;
    end else if (beat & (beat_count_q == 2'd3)) begin
      beats_done_q <= 1'b1;
    end
  end

  // line buffer
  always_ff @(posedge clk) begin
    if (beat) begin
      line_buffer_q[beat_count_q] <= l2_fill_data;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset | ~fill_busy_q) begin
      beats_held_q    <= '0;
      beats_written_q <= '0;
    end else begin
      beats_held_q    <= beats_held_q + 3'(beat);
      beats_written_q <= beats_written_q + 3'(write_beat);
    end
  end

  // The fill way's valid bits are registered, since the way decode and the
  // 256 valid bits left the write enables too little time. They lag by a
  // cycle, which is safe: during a fill a bit rises only with the tag write
  // that ends it, and the victim's own bit is cleared a cycle before its
  // first beat can arrive.
  always_ff @(posedge clk) begin
    for (int set = 0; set < SETS; set++) begin
      fill_way_valid[set] <= valid_q[set][fill_way_q];
    end
  end

  // A held beat is written only in a cycle in which F0 reads no valid line of
  // the fill's way, so a fill never costs a hit its read. A fetch that waits
  // for the fill leaves F0 idle or on the fill's own set, so the fill ends.
  // The F0 set's bit is looked up in the fetch select, ahead of the F0 mux.
  assign write_free = ~f0_valid | ~f0_fill_way_valid;
  assign write_beat = (beats_held_q != beats_written_q) & write_free;
  assign data_write = {WAYS{write_beat}} & fill_way_onehot;
  assign tag_write  = {WAYS{write_beat & (beats_written_q == 3'd3)}} & fill_way_onehot;

  // held line
  // The four beats are held from the cycle after the fourth until the cycle
  // after the tag write, in which set and page still name the fill. A fill
  // that has met an invalidate is never read.
  assign held_ready = beats_done_q & ~fill_stale_q & ~invalidate_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      busy_q <= '0;
    end else begin
      busy_q <= data_write;
    end
  end

  // ==========================================================================
  // Valid bits
  // ==========================================================================

  // The invalidate arrives with the late redirect, so it is registered before
  // it reaches the 256 valid bits. The clear still comes before the first
  // lookup of the new path, because F1 is empty in the cycle after a flush.
  always_ff @(posedge clk) begin
    invalidate_q <= invalidate;
  end

  // A fill that is in flight at an invalidate still takes its beats, but its
  // line is never marked valid.
  always_ff @(posedge clk) begin
    fill_stale_q <= fill_busy_q & (fill_stale_q | invalidate_q);
  end

  // The victim is cleared before its first beat can be written, so the old
  // line never hits on new data, and set again once its tag is in.
  always_ff @(posedge clk) begin
    if (core_reset | invalidate_q) begin
      for (int set = 0; set < SETS; set++) begin
        valid_q[set] <= '0;
      end
    end else if (request_q) begin
      valid_q[fill_set_q][fill_way_q] <= 1'b0;
    end else if (fill_done & ~fill_stale_q) begin
      valid_q[fill_set_q][fill_way_q] <= 1'b1;
    end
  end

endmodule
