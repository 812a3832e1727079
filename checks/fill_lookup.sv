// ----------------------------------------------------------------------------
// fill_lookup.sv : fill way lookup of the fetch select, formal
// ----------------------------------------------------------------------------

module fill_lookup
  import ifu_pkg::*;
(
  input  logic              clk,
  input  logic              core_reset,
  input  logic              flush,
  input  logic              stall_next,
  input  logic [VA_W-1:0]   be_redirect_target,
  input  logic [1:0]        be_redirect_mode,
  input  logic              br_steer,
  input  logic [SEL_W-1:0]  br_sel,
  input  logic [VA_W-1:0]   br_target_q,
  input  logic [VA_W-1:0]   ras_target_q,
  input  logic              event_retry,
  input  logic              event_miss,
  input  logic              event_fault,
  input  logic              fill_busy,
  input  logic              fill_done,
  input  logic [63:0]       fill_way_valid
);

  logic [VA_W-1:4]  f0_addr;
  logic             f0_fill_way_valid;

  ifu_nfa dut (
    .clk                (clk),
    .core_reset         (core_reset),
    .flush              (flush),
    .stall_next         (stall_next),
    .be_redirect_target (be_redirect_target),
    .be_redirect_mode   (be_redirect_mode),
    .br_steer           (br_steer),
    .br_sel             (br_sel),
    .br_target_q        (br_target_q),
    .ras_target_q       (ras_target_q),
    .event_retry        (event_retry),
    .event_miss         (event_miss),
    .event_fault        (event_fault),
    .fill_busy          (fill_busy),
    .fill_done          (fill_done),
    .fill_way_valid     (fill_way_valid),
    .f0_valid           (),
    .f0_addr            (f0_addr),
    .f0_fill_way_valid  (f0_fill_way_valid),
    .itlb_va_valid      (),
    .itlb_va            (),
    .f1_valid           (),
    .f1_addr            (),
    .f1_restart         (),
    .f1_offset          (),
    .fetch_mode         (),
    .fetch_stopped      (),
    .replay_pending     ()
  );

  function automatic logic one_hot(input logic [SEL_W-1:0] select);
    return (select != '0) && ((select & (select - 1'b1)) == '0);
  endfunction

  // ==========================================================================
  // Assumptions
  // ==========================================================================

  // The registers power up unknown, so the first cycle is held in reset and
  // the properties apply from the edge that ends it.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      started <= 1'b1;
    end
  end

  always_comb begin
    if (!started) begin
      assume (core_reset);
    end
  end

  // ifu_branch sets only the TARGET and RAS bits, as ~is_ret and is_ret in
  // A0. B0 sets RAS to sel_ras & use_buffer_n and TARGET to its inverse, so
  // one bit is set in both revisions.
  always_comb begin
    if (br_steer) begin
      assume (one_hot(br_sel));
    end
  end

  // ==========================================================================
  // Properties
  // ==========================================================================

  // The lookup follows the F0 mux only while the select is one-hot, and
  // induction needs both select registers held to it.
  always_comb begin
    if (started) begin
      assert (one_hot(dut.select_q));
      assert (one_hot(dut.select_f0_q));
    end
  end

  // lookup ahead of the F0 mux
  always_comb begin
    if (started) begin
      assert (f0_fill_way_valid == fill_way_valid[f0_addr[11:6]]);
    end
  end

endmodule
