// ----------------------------------------------------------------------------
// ifu.sv : instruction fetch unit, top level
// ----------------------------------------------------------------------------

module ifu
  import ifu_pkg::*;
#(
  parameter int QUEUE_DEPTH = 4
) (
  // clocks, resets, scan
  input  logic                clk,
  input  logic                rst_n,
  input  logic                reg_clk,
  input  logic                reg_rst_n,
  input  logic                scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]          scan_out,

  // back-end redirect
  input  logic                be_redirect_valid,
  input  logic                be_redirect_invalidate,
  input  logic [VA_W-1:0]     be_redirect_target,
  input  logic [1:0]          be_redirect_mode,
  input  logic [HIST_W-1:0]   be_redirect_history,
  input  logic [3:0]          be_redirect_ras_ptr,
  input  logic [4:0]          be_redirect_ras_depth,

  // back-end predictor update
  input  logic                be_update_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [VA_W-1:0]     be_update_pc,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]          be_update_kind,
  input  logic                be_update_taken,
  input  logic [VA_W-1:0]     be_update_target,
  input  logic [REC_W-1:0]    be_update_record,

  // ITLB
  output logic                itlb_va_valid,
  output logic [VA_W-1:12]    itlb_va,
  input  logic                itlb_hit,
  input  logic                itlb_fault,
  input  logic [PPN_W-1:0]    itlb_ppn,

  // L2
  output logic                l2_req_valid,
  output logic [PA_W-1:6]     l2_req_addr,
  input  logic                l2_fill_valid,
  input  logic [127:0]        l2_fill_data,

  // decode, lane 0
  output logic                dec_lane0_valid,
  output logic [119:0]        dec_lane0_bytes,
  output logic [3:0]          dec_lane0_length,
  output logic [VA_W-1:0]     dec_lane0_pc,
  output logic [1:0]          dec_lane0_fault,
  output logic [REC_W-1:0]    dec_lane0_record,

  // decode, lane 1
  output logic                dec_lane1_valid,
  output logic [119:0]        dec_lane1_bytes,
  output logic [3:0]          dec_lane1_length,
  output logic [VA_W-1:0]     dec_lane1_pc,
  output logic [1:0]          dec_lane1_fault,
  output logic [REC_W-1:0]    dec_lane1_record,
  input  logic                dec_ready,

  // register port, on reg_clk
  input  logic                reg_req,
  input  logic                reg_write,
  input  logic [3:0]          reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic                reg_ack,
  output logic [31:0]         reg_rdata
);

  // ---------------------------------------------------------------- resets
  logic core_reset;
  logic reg_reset;

  ifu_rstsync u_core_rstsync (
    .clk   (clk),
    .rst_n (rst_n),
    .reset (core_reset)
  );

  ifu_rstsync u_reg_rstsync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .reset (reg_reset)
  );

  // ---------------------------------------------------------------- pipeline control
  logic flush;
  logic invalidate;
  logic stall;
  logic stall_next;
  logic br_redirect;

  assign flush = be_redirect_valid & ~core_reset;

  // cache invalidate, taken only with a redirect
  assign invalidate = flush & be_redirect_invalidate;

  // ---------------------------------------------------------------- F0
  logic                f0_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [VA_W-1:4]     f0_addr;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                f1_valid;
  logic [VA_W-1:4]     f1_addr;
  logic                f1_restart;
  logic [3:0]          f1_offset;
  logic [1:0]          fetch_mode;
  logic                fetch_stopped;
  logic                replay_pending;
  logic                event_retry;
  logic                event_miss;
  logic                event_fault;
  logic                fill_busy;
  logic                fill_done;
  logic [63:0]         fill_way_valid;
  logic                f0_fill_way_valid;
  logic                br_steer;
  logic [SEL_W-1:0]    br_sel;
  logic [VA_W-1:0]     br_target_q;
  logic [VA_W-1:0]     ras_target_q;

  ifu_nfa u_nfa (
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
    .f0_valid           (f0_valid),
    .f0_addr            (f0_addr),
    .f0_fill_way_valid  (f0_fill_way_valid),
    .itlb_va_valid      (itlb_va_valid),
    .itlb_va            (itlb_va),
    .f1_valid           (f1_valid),
    .f1_addr            (f1_addr),
    .f1_restart         (f1_restart),
    .f1_offset          (f1_offset),
    .fetch_mode         (fetch_mode),
    .fetch_stopped      (fetch_stopped),
    .replay_pending     (replay_pending)
  );

  // ---------------------------------------------------------------- F1
  logic                r1_valid;
  logic [127:0]        r1_bytes;
  logic [VA_W-1:4]     r1_addr;
  logic                r1_restart;
  logic [3:0]          r1_offset;
  logic [1:0]          r1_mode;
  logic                r1_long_mode;
  logic                r1_fault;
  logic                count_block;
  logic                count_miss;

  ifu_icache u_icache (
    .clk           (clk),
    .core_reset    (core_reset),
    .flush         (flush),
    .invalidate    (invalidate),
    .stall         (stall),
    .br_redirect   (br_redirect),
    .scan_en       (scan_en),
    .f0_valid      (f0_valid),
    .f0_addr       (f0_addr[11:4]),
    .f0_fill_way_valid (f0_fill_way_valid),
    .f1_valid      (f1_valid),
    .f1_addr       (f1_addr),
    .f1_restart    (f1_restart),
    .f1_offset     (f1_offset),
    .fetch_mode    (fetch_mode),
    .itlb_hit      (itlb_hit),
    .itlb_fault    (itlb_fault),
    .itlb_ppn      (itlb_ppn),
    .l2_req_valid  (l2_req_valid),
    .l2_req_addr   (l2_req_addr),
    .l2_fill_valid (l2_fill_valid),
    .l2_fill_data  (l2_fill_data),
    .r1_valid      (r1_valid),
    .r1_bytes      (r1_bytes),
    .r1_addr       (r1_addr),
    .r1_restart    (r1_restart),
    .r1_offset     (r1_offset),
    .r1_mode       (r1_mode),
    .r1_long_mode  (r1_long_mode),
    .r1_fault      (r1_fault),
    .event_retry   (event_retry),
    .event_miss    (event_miss),
    .event_fault   (event_fault),
    .fill_busy     (fill_busy),
    .fill_done     (fill_done),
    .fill_way_valid (fill_way_valid),
    .count_block   (count_block),
    .count_miss    (count_miss)
  );

  // ---------------------------------------------------------------- F2 and F3
  logic                r3_valid;
  logic [127:0]        r3_bytes;
  logic [VA_W-1:4]     r3_addr;
  logic [1:0]          r3_mode;
  logic                r3_restart;
  logic [3:0]          r3_offset;
  logic                r3_fault;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0]          r3_pend_start;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]         r3_end_mark;
  logic [15:0]         r3_long_mark;
  logic                r3_br_valid;
  logic [2:0]          r3_br_kind;
  logic [31:0]         r3_br_disp;
  logic [3:0]          r3_br_end;
  logic [15:0]         r3_br_at;
  logic [15:0]         r3_cond_at;
  logic [15:0]         r3_taken_at;
  logic [15:0]         r3_static_at;
  logic [15:0]         r3_tables_at;
  logic [15:0]         r3_itb_at;
  logic [15:0]         r2_agree;
  logic                r2_swept;
  logic                r2_itb_hit;
  logic                ctrl_static_only;

  ifu_lendec u_lendec (
    .clk              (clk),
    .core_reset       (core_reset),
    .flush            (flush),
    .stall            (stall),
    .br_redirect      (br_redirect),
    .r1_valid         (r1_valid),
    .r1_bytes         (r1_bytes),
    .r1_addr          (r1_addr),
    .r1_restart       (r1_restart),
    .r1_offset        (r1_offset),
    .r1_mode          (r1_mode),
    .r1_long_mode     (r1_long_mode),
    .r1_fault         (r1_fault),
    .r2_agree         (r2_agree),
    .r2_swept         (r2_swept),
    .r2_itb_hit       (r2_itb_hit),
    .ctrl_static_only (ctrl_static_only),
    .r3_valid         (r3_valid),
    .r3_bytes         (r3_bytes),
    .r3_addr          (r3_addr),
    .r3_mode          (r3_mode),
    .r3_restart       (r3_restart),
    .r3_offset        (r3_offset),
    .r3_fault         (r3_fault),
    .r3_pend_start    (r3_pend_start),
    .r3_end_mark      (r3_end_mark),
    .r3_long_mark     (r3_long_mark),
    .r3_br_valid      (r3_br_valid),
    .r3_br_kind       (r3_br_kind),
    .r3_br_disp       (r3_br_disp),
    .r3_br_end        (r3_br_end),
    .r3_br_at         (r3_br_at),
    .r3_cond_at       (r3_cond_at),
    .r3_taken_at      (r3_taken_at),
    .r3_static_at     (r3_static_at),
    .r3_tables_at     (r3_tables_at),
    .r3_itb_at        (r3_itb_at)
  );

  // ---------------------------------------------------------------- predictors and F4
  logic               sweep_done;
  logic               count_taken;
  logic                   br_taken;
  logic [3:0]             br_taken_end;
  logic [BLOCK_REC_W-1:0] br_rec;
  logic                   ctrl_force_bimodal;

  logic [HIST_W-1:0] history;
  logic              history_write;
  logic [HIST_W-1:0] history_next;
  logic [31:0]       r3_bimodal;
  logic [31:0]       r3_gshare;
  logic [31:0]       r3_chooser;
  logic [HIST_W-1:0] r3_idx_hist;
  logic              sweep_busy;
  logic [5:0]        sweep_row;
  logic [VA_W-1:0]   r3_itb_target;
  logic              ras_push;
  logic              ras_pop;
  logic [VA_W-1:0]   ras_push_addr;
  logic [3:0]        ras_ptr;
  logic [4:0]        ras_depth;

  ifu_bpred u_bpred (
    .clk                 (clk),
    .core_reset          (core_reset),
    .flush               (flush),
    .stall               (stall),
    .scan_en             (scan_en),
    .f0_valid            (f0_valid),
    .f0_addr             (f0_addr[12:4]),
    .be_redirect_history (be_redirect_history),
    .history_write       (history_write),
    .history_next        (history_next),
    .history             (history),
    .be_update_valid     (be_update_valid),
    .be_update_pc        (be_update_pc[12:0]),
    .be_update_kind      (be_update_kind),
    .be_update_taken     (be_update_taken),
    .be_update_idx_hist  (be_update_record[REC_IDX_HIST +: HIST_W]),
    .be_update_bimodal   (be_update_record[REC_BIMODAL +: 2]),
    .be_update_gshare    (be_update_record[REC_GSHARE +: 2]),
    .be_update_chooser   (be_update_record[REC_CHOOSER +: 2]),
    .be_update_source    (be_update_record[REC_SOURCE +: 2]),
    .be_update_static    (be_update_record[REC_STATIC]),
    .ctrl_force_bimodal  (ctrl_force_bimodal),
    .r2_agree            (r2_agree),
    .r2_swept            (r2_swept),
    .r3_bimodal          (r3_bimodal),
    .r3_gshare           (r3_gshare),
    .r3_chooser          (r3_chooser),
    .r3_idx_hist         (r3_idx_hist),
    .sweep_busy          (sweep_busy),
    .sweep_row           (sweep_row),
    .sweep_done          (sweep_done)
  );

  ifu_itb u_itb (
    .clk                 (clk),
    .stall               (stall),
    .scan_en             (scan_en),
    .f0_valid            (f0_valid),
    .f0_addr             (f0_addr[24:4]),
    .be_update_valid     (be_update_valid),
    .be_update_kind      (be_update_kind),
    .be_update_pc        (be_update_pc[24:4]),
    .be_update_target    (be_update_target),
    .sweep_busy          (sweep_busy),
    .sweep_row           (sweep_row),
    .r2_hit              (r2_itb_hit),
    .r3_target           (r3_itb_target)
  );

  ifu_ras u_ras (
    .clk                   (clk),
    .core_reset            (core_reset),
    .flush                 (flush),
    .stall                 (stall),
    .scan_en               (scan_en),
    .be_redirect_ras_ptr   (be_redirect_ras_ptr),
    .be_redirect_ras_depth (be_redirect_ras_depth),
    .push                  (ras_push),
    .pop                   (ras_pop),
    .push_addr             (ras_push_addr),
    .ras_ptr               (ras_ptr),
    .ras_depth             (ras_depth),
    .ras_target_q          (ras_target_q)
  );

  ifu_branch u_branch (
    .clk           (clk),
    .flush         (flush),
    .stall         (stall),
    .r3_valid      (r3_valid),
    .r3_addr       (r3_addr),
    .r3_mode       (r3_mode),
    .r3_br_valid   (r3_br_valid),
    .r3_br_kind    (r3_br_kind),
    .r3_br_disp    (r3_br_disp),
    .r3_br_end     (r3_br_end),
    .r3_br_at      (r3_br_at),
    .r3_cond_at    (r3_cond_at),
    .r3_taken_at   (r3_taken_at),
    .r3_static_at  (r3_static_at),
    .r3_tables_at  (r3_tables_at),
    .r3_itb_at     (r3_itb_at),
    .r3_bimodal    (r3_bimodal),
    .r3_gshare     (r3_gshare),
    .r3_chooser    (r3_chooser),
    .r3_idx_hist   (r3_idx_hist),
    .r3_itb_target (r3_itb_target),
    .history       (history),
    .ras_ptr       (ras_ptr),
    .ras_depth     (ras_depth),
    .history_write (history_write),
    .history_next  (history_next),
    .ras_push      (ras_push),
    .ras_pop       (ras_pop),
    .ras_push_addr (ras_push_addr),
    .br_redirect   (br_redirect),
    .br_steer      (br_steer),
    .br_sel        (br_sel),
    .br_target_q   (br_target_q),
    .br_taken      (br_taken),
    .br_taken_end  (br_taken_end),
    .br_rec        (br_rec),
    .count_taken   (count_taken)
  );

  // ---------------------------------------------------------------- byte queue, A1 and A2
  logic [1:0]                         lanes_delivered;
  logic [2:0]                         pop_select;
  logic [2:0]                         win_bypass;
  logic [2:0]                         win_restart;
  logic [2:0]                         win_fault;
  logic                               win_cut;
  logic [359:0]                       win_bytes;
  logic [2*BLK_W-1:0]                 win_addr;
  logic [3:0]                         win_offset;
  logic [44:0]                        win_end_mark;
  logic [44:0]                        win_long_mark;
  logic [15:0]                        r3_keep;
  logic [3*REC_BIMODAL-1:0]           win_base;
  logic [45*PRED_W-1:0]               win_prediction;
  logic [44:0]                        win_cond_mark;

  ifu_byteq #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_byteq (
    .clk            (clk),
    .core_reset     (core_reset),
    .flush          (flush),
    .scan_en        (scan_en),
    .r3_valid       (r3_valid),
    .r3_bytes       (r3_bytes),
    .r3_addr        (r3_addr),
    .r3_restart     (r3_restart),
    .r3_offset      (r3_offset),
    .r3_fault       (r3_fault),
    .r3_end_mark    (r3_end_mark),
    .r3_long_mark   (r3_long_mark),
    .r3_cond_at     (r3_cond_at),
    .br_taken       (br_taken),
    .br_taken_end   (br_taken_end),
    .br_rec         (br_rec),
    .stall          (stall),
    .stall_next     (stall_next),
    .pop_select     (pop_select),
    .win_bypass     (win_bypass),
    .win_bytes      (win_bytes),
    .win_addr       (win_addr),
    .win_restart    (win_restart),
    .win_offset     (win_offset),
    .win_cut        (win_cut),
    .win_fault      (win_fault),
    .win_end_mark   (win_end_mark),
    .win_long_mark  (win_long_mark),
    .r3_keep        (r3_keep),
    .win_base       (win_base),
    .win_prediction (win_prediction),
    .win_cond_mark  (win_cond_mark)
  );

  ifu_align u_align (
    .clk              (clk),
    .core_reset       (core_reset),
    .flush            (flush),
    .scan_en          (scan_en),
    .win_bypass       (win_bypass),
    .win_bytes        (win_bytes),
    .win_addr         (win_addr),
    .win_restart      (win_restart),
    .win_offset       (win_offset),
    .win_cut          (win_cut),
    .win_fault        (win_fault),
    .win_end_mark     (win_end_mark),
    .win_long_mark    (win_long_mark),
    .r3_keep          (r3_keep),
    .win_base         (win_base),
    .win_prediction   (win_prediction),
    .win_cond_mark    (win_cond_mark),
    .pop_select       (pop_select),
    .dec_lane0_valid  (dec_lane0_valid),
    .dec_lane0_bytes  (dec_lane0_bytes),
    .dec_lane0_length (dec_lane0_length),
    .dec_lane0_pc     (dec_lane0_pc),
    .dec_lane0_fault  (dec_lane0_fault),
    .dec_lane0_record (dec_lane0_record),
    .dec_lane1_valid  (dec_lane1_valid),
    .dec_lane1_bytes  (dec_lane1_bytes),
    .dec_lane1_length (dec_lane1_length),
    .dec_lane1_pc     (dec_lane1_pc),
    .dec_lane1_fault  (dec_lane1_fault),
    .dec_lane1_record (dec_lane1_record),
    .dec_ready        (dec_ready),
    .lanes_delivered  (lanes_delivered)
  );

  // ---------------------------------------------------------------- register port
  logic count_be;

  assign count_be = flush;

  ifu_regs u_regs (
    .reg_clk            (reg_clk),
    .reg_reset          (reg_reset),
    .clk                (clk),
    .core_reset         (core_reset),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .sweep_done         (sweep_done),
    .fill_busy          (fill_busy),
    .fetch_stopped      (fetch_stopped),
    .replay_pending     (replay_pending),
    .count_block        (count_block),
    .count_miss         (count_miss),
    .count_be           (count_be),
    .count_taken        (count_taken),
    .count_lanes        (lanes_delivered),
    .ctrl_static_only   (ctrl_static_only),
    .ctrl_force_bimodal (ctrl_force_bimodal)
  );

  // ---------------------------------------------------------------- scan
  // The chains are stitched after placement, which rewires these outputs.
  assign scan_out = '0;

endmodule
