--- a/rtl/ifu.sv
+++ b/rtl/ifu.sv
@@ -232,6 +232,7 @@
   logic [15:0]         r2_agree;
   logic                r2_swept;
   logic                r2_itb_hit;
+  logic                r3_itb_usable;
   logic                ctrl_static_only;
 
   ifu_lendec u_lendec (
@@ -271,7 +272,8 @@
     .r3_taken_at      (r3_taken_at),
     .r3_static_at     (r3_static_at),
     .r3_tables_at     (r3_tables_at),
-    .r3_itb_at        (r3_itb_at)
+    .r3_itb_at        (r3_itb_at),
+    .r3_itb_usable    (r3_itb_usable)
   );
 
   // ---------------------------------------------------------------- predictors and F4
@@ -297,6 +299,7 @@
   logic [VA_W-1:0]   ras_push_addr;
   logic [3:0]        ras_ptr;
   logic [4:0]        ras_depth;
+  logic              ras_empty;
 
   ifu_bpred u_bpred (
     .clk                 (clk),
@@ -342,6 +345,7 @@
     .be_update_kind      (be_update_kind),
     .be_update_pc        (be_update_pc[24:4]),
     .be_update_target    (be_update_target),
+    .be_update_ras_depth (be_update_record[REC_RAS_DEPTH +: 5]),
     .sweep_busy          (sweep_busy),
     .sweep_row           (sweep_row),
     .r2_hit              (r2_itb_hit),
@@ -361,6 +365,7 @@
     .push_addr             (ras_push_addr),
     .ras_ptr               (ras_ptr),
     .ras_depth             (ras_depth),
+    .ras_empty             (ras_empty),
     .ras_target_q          (ras_target_q)
   );
 
@@ -389,6 +394,8 @@
     .history       (history),
     .ras_ptr       (ras_ptr),
     .ras_depth     (ras_depth),
+    .ras_empty     (ras_empty),
+    .r3_itb_usable (r3_itb_usable),
     .history_write (history_write),
     .history_next  (history_next),
     .ras_push      (ras_push),
--- a/rtl/ifu_bpred.sv
+++ b/rtl/ifu_bpred.sv
@@ -33,10 +33,8 @@
   input  logic [1:0]        be_update_source,
   input  logic              be_update_static,
 
-  // control register, force_bimodal is unused until the B0 chooser gate
-  /* verilator lint_off UNUSEDSIGNAL */
+  // control register
   input  logic              ctrl_force_bimodal,
-  /* verilator lint_on UNUSEDSIGNAL */
 
   // direction inputs of the block in R2, by the position of the last byte
   output logic [15:0]       r2_agree,
@@ -158,6 +156,7 @@
   logic        chooser_write;
   logic        gshare_low_write;
   logic        gshare_high_write;
+  logic        train_chooser;
 
   for (genvar k = 0; k < 32; k++) begin : column
     assign column_mask[2*k +: 2] = {2{sweep_busy | (update_pc[4:0] == k)}};
@@ -172,7 +171,9 @@
   assign chooser_value = sweep_busy ? COUNTER_WEAK : chooser_next;
 
   assign bimodal_write = sweep_busy | write_bimodal;
-  assign chooser_write = sweep_busy | write_chooser;
+  // no chooser training while force_bimodal is set
+  assign train_chooser = ~(~write_chooser | ctrl_force_bimodal);
+  assign chooser_write = sweep_busy | train_chooser;
   assign gshare_low_write = sweep_busy | (write_gshare & ~update_gshare_index[12]);
   assign gshare_high_write = sweep_busy | (write_gshare & update_gshare_index[12]);
 
@@ -244,6 +245,8 @@
   // them to force bimodal prediction.
   (* keep *) logic f1_chooser_high;
   (* keep *) logic f1_chooser_low;
+  logic            f1_select_high;
+  logic            f1_select_low;
 
   // A block read before the last sweep write may hold unwritten rows, so it
   // carries its own swept bit to F3.
@@ -261,7 +264,11 @@
   assign f1_rows.bimodal = f1_half ? bimodal_data[63:32] : bimodal_data[31:0];
   assign f1_chooser_high = f1_half;
   assign f1_chooser_low = ~f1_half;
-  assign f1_rows.chooser = ({32{f1_chooser_high}} & chooser_data[63:32]) | ({32{f1_chooser_low}} & chooser_data[31:0]);
+
+  // force_bimodal closes both halves, so every chooser counter reads 0.
+  assign f1_select_high = ~(f1_chooser_low | ctrl_force_bimodal);
+  assign f1_select_low = ~(f1_chooser_high | ctrl_force_bimodal);
+  assign f1_rows.chooser = ({32{f1_select_high}} & chooser_data[63:32]) | ({32{f1_select_low}} & chooser_data[31:0]);
   assign f1_rows.gshare = f1_gshare_half ? f1_gshare_row[63:32] : f1_gshare_row[31:0];
 
   // ---------------------------------------------------------------- R1, R2, R3
--- a/rtl/ifu_branch.sv
+++ b/rtl/ifu_branch.sv
@@ -37,6 +37,8 @@
   input  logic [HIST_W-1:0]      history,
   input  logic [3:0]             ras_ptr,
   input  logic [4:0]             ras_depth,
+  input  logic                   ras_empty,
+  input  logic                   r3_itb_usable,
 
   // history and return stack
   output logic                   history_write,
@@ -91,10 +93,18 @@
   assign sel_target = ~is_ret;
   assign sel_ras = is_ret;
 
+  // A return at depth 0 whose block had a usable ITB hit takes the target
+  // register, which holds the buffer's target for every return.
+  logic use_buffer_n;
+  logic use_buffer;
+
+  assign use_buffer_n = ~(ras_empty & r3_itb_usable);
+  assign use_buffer = ~use_buffer_n;
+
   always_comb begin
     br_sel             = '0;
-    br_sel[SEL_TARGET] = sel_target;
-    br_sel[SEL_RAS]    = sel_ras;
+    br_sel[SEL_TARGET] = ~(sel_ras & use_buffer_n);
+    br_sel[SEL_RAS]    = ~(sel_target | use_buffer);
   end
 
   assign br_taken = r3_br_valid;
--- a/rtl/ifu_itb.sv
+++ b/rtl/ifu_itb.sv
@@ -18,6 +18,7 @@
   input  logic [2:0]      be_update_kind,
   input  logic [24:4]     be_update_pc,
   input  logic [VA_W-1:0] be_update_target,
+  input  logic [4:0]      be_update_ras_depth,
 
   // sweep after reset
   input  logic            sweep_busy,
@@ -55,6 +56,24 @@
 
   assign update_indirect = update_valid & ((update_kind == KIND_JMP_IND) | (update_kind == KIND_CALL_IND));
 
+  // A return whose record depth is 0 writes the buffer too. The depth and
+  // the kind pins lie 90 um apart on the east edge, and the depth pins'
+  // inverters stand in spare groups up to 66 um from them, so the kind and
+  // each half of the depth are decoded by their own pins into a spare flop
+  // that holds the inverse, and the three are joined after the flops.
+  logic update_depth_low_n;
+  logic update_depth_high_n;
+  logic update_return_n;
+  logic update_write;
+
+  always_ff @(posedge clk) begin
+    update_depth_low_n <= ~(be_update_ras_depth[1:0] == 2'd0);
+    update_depth_high_n <= ~(be_update_ras_depth[4:2] == 3'd0);
+    update_return_n <= ~(be_update_valid & (be_update_kind == KIND_RET));
+  end
+
+  assign update_write = ~(update_depth_low_n | update_depth_high_n | update_return_n) | update_indirect;
+
   // ---------------------------------------------------------------- macro
 
   logic        write_enable;
@@ -63,7 +82,7 @@
   logic [63:0] read_data;
 
   // The sweep writes all-zero rows, so an unused target is never unknown.
-  assign write_enable = sweep_busy | update_indirect;
+  assign write_enable = sweep_busy | update_write;
   assign write_row = sweep_busy ? sweep_row : update_pc[9:4];
   assign write_data[VALID_BIT] = ~sweep_busy;
   assign write_data[VALID_BIT-1:TAG_LSB] = update_pc[24:10];
--- a/rtl/ifu_lendec.sv
+++ b/rtl/ifu_lendec.sv
@@ -47,7 +47,8 @@
   output logic [15:0]        r3_taken_at,
   output logic [15:0]        r3_static_at,
   output logic [15:0]        r3_tables_at,
-  output logic [15:0]        r3_itb_at
+  output logic [15:0]        r3_itb_at,
+  output logic               r3_itb_usable
 );
 
   // ==========================================================================
@@ -358,4 +359,15 @@
     end
   end
 
+  // The usable hit goes to R3 in a spare flop, which has no enable and only
+  // an inverted output. It therefore holds the inverse, and a mux keeps it
+  // through a stall.
+  logic r3_itb_usable_n;
+
+  always_ff @(posedge clk) begin
+    r3_itb_usable_n <= ~(stall ? r3_itb_usable : itb_usable);
+  end
+
+  assign r3_itb_usable = ~r3_itb_usable_n;
+
 endmodule
--- a/rtl/ifu_ras.sv
+++ b/rtl/ifu_ras.sv
@@ -23,14 +23,12 @@
   // state
   output logic [3:0]      ras_ptr,
   output logic [4:0]      ras_depth,
+  output logic            ras_empty,
   output logic [VA_W-1:0] ras_target_q
 );
 
   // ---------------------------------------------------------------- pointer and depth
 
-  // The empty decode stays a net, because the B0 change selects the buffer
-  // target with it.
-  (* keep *) logic ras_empty;
   logic            ras_full;
   logic [3:0]      ptr_up;
   logic [3:0]      ptr_down;
--- a/rtl/ifu_regs.sv
+++ b/rtl/ifu_regs.sv
@@ -53,7 +53,9 @@
   (* keep *) logic               ctrl_write;
   (* keep *) logic [31:0]        read_value;
   logic [31:0]                   core_rdata;
+  logic                          control_read;
   logic                          static_only;
+  logic                          force_bimodal_n;
   logic [COUNTERS-1:0][1:0]      increment;
   logic [COUNTERS-1:0][31:0]     counter;
 
@@ -122,7 +124,7 @@
   // always returns the value read in the cycle of the access.
   always_ff @(posedge clk) begin
     if (capture) begin
-      core_rdata <= read_value;
+      core_rdata <= {read_value[31:2], control_read, read_value[0]};
     end
   end
 
@@ -130,7 +132,7 @@
   always_comb begin
     case (reg_addr)
       ADDR_ID:              read_value = ID_VALUE;
-      ADDR_CTRL:            read_value = {30'd0, ctrl_force_bimodal, static_only};
+      ADDR_CTRL:            read_value = {31'd0, static_only};
       ADDR_STATUS:          read_value = {28'd0, replay_pending, fetch_stopped, fill_busy, sweep_done};
       ADDR_COUNTER + 4'd0:  read_value = counter[0];
       ADDR_COUNTER + 4'd1:  read_value = counter[1];
@@ -150,8 +152,17 @@
     end
   end
 
+  // force_bimodal is a spare flop with no reset and no enable, which holds
+  // the inverse of the bit, so its reset and load are built ahead of it.
+  always_ff @(posedge clk) begin
+    force_bimodal_n <= ~(~core_reset & (ctrl_write ? reg_wdata[1] : ~force_bimodal_n));
+  end
+
   assign ctrl_static_only   = static_only;
-  assign ctrl_force_bimodal = 1'b0;
+  assign ctrl_force_bimodal = ~force_bimodal_n;
+
+  // CTRL bit 1 reads back past the kept read value.
+  assign control_read = (ctrl_select & ctrl_force_bimodal) | read_value[1];
 
   // Events are registered before they are counted, because some arrive late
   // in the cycle from the F1 and redirect paths.
