// ----------------------------------------------------------------------------
// ifu_pkg.sv : shared widths, codes and record layout
// ----------------------------------------------------------------------------

package ifu_pkg;

  // address widths
  localparam int VA_W   = 48;
  localparam int PA_W   = 40;
  localparam int PPN_W  = 28;
  localparam int BLK_W  = VA_W - 4;
  /* verilator lint_off UNUSEDPARAM */
  localparam int LINE_W = PA_W - 6;
  /* verilator lint_on UNUSEDPARAM */
  localparam int HIST_W = 13;

  // code size, sent with every back-end redirect
  localparam logic [1:0] MODE_16 = 2'd0;
  /* verilator lint_off UNUSEDPARAM */
  localparam logic [1:0] MODE_32 = 2'd1;
  /* verilator lint_on UNUSEDPARAM */
  localparam logic [1:0] MODE_64 = 2'd2;

  // branch kinds
  localparam logic [2:0] KIND_NONE     = 3'd0;
  localparam logic [2:0] KIND_JCC      = 3'd1;
  localparam logic [2:0] KIND_LOOP     = 3'd2;
  localparam logic [2:0] KIND_JMP      = 3'd3;
  localparam logic [2:0] KIND_CALL     = 3'd4;
  localparam logic [2:0] KIND_RET      = 3'd5;
  localparam logic [2:0] KIND_JMP_IND  = 3'd6;
  localparam logic [2:0] KIND_CALL_IND = 3'd7;

  // lane fault codes
  localparam logic [1:0] FAULT_NONE  = 2'd0;
  localparam logic [1:0] FAULT_ITLB  = 2'd1;
  localparam logic [1:0] FAULT_LONG  = 2'd2;
  localparam logic [1:0] FAULT_CROSS = 2'd3;

  // prediction source
  localparam logic [1:0] SRC_NONE    = 2'd0;
  localparam logic [1:0] SRC_STATIC  = 2'd1;
  localparam logic [1:0] SRC_BIMODAL = 2'd2;
  localparam logic [1:0] SRC_GSHARE  = 2'd3;

  // prediction record, travels with every instruction and returns on update
  localparam int REC_IDX_HIST  = 0;
  localparam int REC_SPEC_HIST = 13;
  localparam int REC_RAS_PTR   = 26;
  localparam int REC_RAS_DEPTH = 30;
  localparam int REC_BIMODAL   = 35;
  localparam int REC_GSHARE    = 37;
  localparam int REC_CHOOSER   = 39;
  localparam int REC_SOURCE    = 41;
  localparam int REC_STATIC    = 43;
  localparam int REC_TAKEN     = 44;
  localparam int REC_ITB_HIT   = 45;
  localparam int REC_W         = 46;

  // block record of a queue entry: the shared fields at their places in the
  // prediction record, then the prediction fields of every byte position
  localparam int PRED_W      = REC_W - REC_BIMODAL;
  localparam int BLOCK_REC_W = REC_BIMODAL + 16 * PRED_W;

  // next-fetch select, one-hot
  localparam int SEL_SEQ    = 0;
  localparam int SEL_TARGET = 1;
  localparam int SEL_RAS    = 2;
  localparam int SEL_BE     = 3;
  localparam int SEL_REPLAY = 4;
  localparam int SEL_HOLD   = 5;
  localparam int SEL_W      = 6;

  // weak counter written by the sweep after reset
  localparam logic [1:0] COUNTER_WEAK = 2'b10;

endpackage
