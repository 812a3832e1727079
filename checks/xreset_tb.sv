`timescale 1ns/1ps
// ----------------------------------------------------------------------------
// xreset_tb.sv : four-state reset bench, no unknown control outputs
// ----------------------------------------------------------------------------

module xreset_tb;
  import ifu_pkg::*;

  localparam real         CLK_HALF_NS     = 0.5555;
  localparam real         REG_CLK_HALF_NS = 5.0;
  localparam int          CORE_RESET_CYCLES = 8;
  localparam int          REG_RESET_CYCLES  = 8;
  localparam int          ENTRY_EDGES       = 3;
  localparam int          EXIT_EDGES        = 4;
  localparam int          RUN_CYCLES        = 600;
  localparam int          FILL_DELAY        = 3;
  localparam logic [27:0] PAGE              = 28'h00A_5C31;
  localparam int          REPORT_LIMIT      = 10;

  // ==========================================================================
  // Unit under test
  // ==========================================================================

  logic               clk = 1'b0;
  logic               reg_clk = 1'b0;
  logic               rst_n;
  logic               reg_rst_n;

  logic               itlb_va_valid;
  logic [VA_W-1:12]   itlb_va;
  logic               itlb_hit = 1'b0;
  logic [PPN_W-1:0]   itlb_ppn = PAGE;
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
  logic               reg_ack;
  logic [31:0]        reg_rdata;
  logic [7:0]         scan_out;

  ifu dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .reg_clk               (reg_clk),
    .reg_rst_n             (reg_rst_n),
    .scan_en               (1'b0),
    .scan_in               (8'h00),
    .scan_out              (scan_out),
    .be_redirect_valid     (1'b0),
    .be_redirect_target    ('0),
    .be_redirect_mode      (MODE_16),
    .be_redirect_history   ('0),
    .be_redirect_ras_ptr   ('0),
    .be_redirect_ras_depth ('0),
    .be_update_valid       (1'b0),
    .be_update_pc          ('0),
    .be_update_kind        (KIND_NONE),
    .be_update_taken       (1'b0),
    .be_update_target      ('0),
    .be_update_record      ('0),
    .itlb_va_valid         (itlb_va_valid),
    .itlb_va               (itlb_va),
    .itlb_hit              (itlb_hit),
    .itlb_fault            (1'b0),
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
    .dec_ready             (1'b1),
    .reg_req               (1'b0),
    .reg_write             (1'b0),
    .reg_addr              (4'h0),
    .reg_wdata             (32'h0),
    .reg_ack               (reg_ack),
    .reg_rdata             (reg_rdata)
  );

  always #(CLK_HALF_NS) clk = ~clk;
  always #(REG_CLK_HALF_NS) reg_clk = ~reg_clk;

  // ==========================================================================
  // ITLB and L2
  // ==========================================================================

  // Every translation hits on one page, answered in the next cycle.
  always @(posedge clk) begin
    itlb_hit <= (itlb_va_valid === 1'b1);
  end

  // With +fills the L2 returns each requested line as four beats of NOP
  // bytes, FILL_DELAY cycles after the request. Without it no beat comes.
  bit fills;
  int fill_wait = -1;
  int fill_beat = 0;
  int requests = 0;

  always @(posedge clk) begin
    l2_fill_valid <= 1'b0;
    if (l2_req_valid === 1'b1 && rst_n === 1'b1) begin
      requests <= requests + 1;
      if (fills) begin
        fill_wait <= FILL_DELAY;
        fill_beat <= 0;
      end
    end else if (fill_wait > 0) begin
      fill_wait <= fill_wait - 1;
    end else if (fill_wait == 0) begin
      l2_fill_valid <= 1'b1;
      l2_fill_data <= {16{8'h90}};
      fill_beat <= fill_beat + 1;
      if (fill_beat == 3) begin
        fill_wait <= -1;
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int errors = 0;
  int lanes = 0;
  int core_edges = 0;
  int reg_edges = 0;
  bit core_released = 1'b0;

  function automatic void report(input string name, input int cycle);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("xreset: cycle %0d: %s unknown", cycle, name);
    end
  endfunction

  function automatic void must_be_low(input string name, input logic value, input int cycle);
    if (value !== 1'b0) begin
      errors++;
      if (errors <= REPORT_LIMIT) begin
        $display("xreset: cycle %0d: %s is %b in reset", cycle, name, value);
      end
    end
  endfunction

  // The logic enters reset at the third edge of its clock after the pin
  // falls, so control outputs are checked from the falling edge after that.
  always @(negedge clk) begin
    if (core_edges >= ENTRY_EDGES) begin
      if ($isunknown(dec_lane0_valid)) report("dec_lane0_valid", core_edges);
      if ($isunknown(dec_lane1_valid)) report("dec_lane1_valid", core_edges);
      if ($isunknown(l2_req_valid)) report("l2_req_valid", core_edges);
      if ($isunknown(itlb_va_valid)) report("itlb_va_valid", core_edges);
      if (itlb_va_valid === 1'b1 && $isunknown(itlb_va)) report("itlb_va", core_edges);
      if (l2_req_valid === 1'b1 && $isunknown(l2_req_addr)) report("l2_req_addr", core_edges);
      if (dec_lane0_valid === 1'b1) begin
        lanes++;
        if ($isunknown(dec_lane0_length)) report("dec_lane0_length", core_edges);
        if ($isunknown(dec_lane0_pc)) report("dec_lane0_pc", core_edges);
        if ($isunknown(dec_lane0_fault)) report("dec_lane0_fault", core_edges);
      end
      if (dec_lane1_valid === 1'b1) begin
        lanes++;
        if ($isunknown(dec_lane1_length)) report("dec_lane1_length", core_edges);
        if ($isunknown(dec_lane1_pc)) report("dec_lane1_pc", core_edges);
        if ($isunknown(dec_lane1_fault)) report("dec_lane1_fault", core_edges);
      end
      if (!core_released) begin
        must_be_low("dec_lane0_valid", dec_lane0_valid, core_edges);
        must_be_low("dec_lane1_valid", dec_lane1_valid, core_edges);
        must_be_low("l2_req_valid", l2_req_valid, core_edges);
        must_be_low("itlb_va_valid", itlb_va_valid, core_edges);
      end
    end
  end

  always @(negedge reg_clk) begin
    if (reg_edges >= ENTRY_EDGES) begin
      if ($isunknown(reg_ack)) report("reg_ack", reg_edges);
      if (reg_rst_n !== 1'b1) must_be_low("reg_ack", reg_ack, reg_edges);
    end
  end

  always @(posedge clk) core_edges++;
  always @(posedge reg_clk) reg_edges++;

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    fills = $test$plusargs("fills");

    // The pins fall shortly after time zero, so that the asynchronous
    // reset sees an edge. Both are released on falling clock edges.
    #0.1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    fork
      begin
        repeat (EXIT_EDGES) @(posedge clk);
        core_released = 1'b1;
      end
      begin
        repeat (REG_RESET_CYCLES) @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
      repeat (RUN_CYCLES) @(negedge clk);
    join

    if (fills && lanes == 0) begin
      $display("xreset: no lane reached decode, so lane fields went unchecked");
      errors++;
    end
    $display("xreset %s: %s %0d errors in %0d cycles after reset, %0d line requests, %0d lanes",
             fills ? "fills" : "quiet", errors == 0 ? "PASS" : "FAIL", errors, RUN_CYCLES, requests, lanes);
    $finish;
  end

endmodule
