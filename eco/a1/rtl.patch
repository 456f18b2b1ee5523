--- a/rtl/ire_bank_arbiter.sv
+++ b/rtl/ire_bank_arbiter.sv
@@ -2,6 +2,7 @@
 module ire_bank_arbiter (
   input  logic        slot_busy,
   output logic        fill_wait,
+  input  logic [2:0]  window_columns,     // registered column count of the window buffer
   input  logic        fill_valid,
   input  logic [1:0]  fill_bank,
   input  logic [7:0]  fill_address,
@@ -17,6 +18,7 @@
 
   logic [3:0] fill_banks;
   logic [3:0] fill_select;
+  logic       slot_wait;
 
   // The conflict and wait nets are kept by name for a metal-only change in A1.
   // They come from a module of their own, so that every grant term reads them
@@ -32,12 +34,23 @@
     .read_request  (read_request),
     .read_banks    (read_banks),
     .bank_conflict (bank_conflict),
-    .fill_wait     (fill_wait)
+    .fill_wait     (slot_wait)
   );
 
-  // In revision A0 the fill write wins every conflict and the window read waits.
+  // READ PRIORITY
+  // While the window buffer holds fewer than two columns, a window read wins
+  // its conflict and the fill write waits with its word. Otherwise the fill
+  // write wins, as in revision A0. The read grant sees only the conflicts
+  // that the fill write wins.
+  logic       read_first;
+  logic [3:0] write_first;
+
+  assign read_first  = (|bank_conflict) & (window_columns < 3'd2);
+  assign write_first = bank_conflict & {4{window_columns >= 3'd2}};
+  assign fill_wait   = slot_wait | read_first;
+
   assign fill_grant  = fill_valid & !fill_wait;
-  assign read_grant  = read_request & !(|bank_conflict);
+  assign read_grant  = read_request & !(|write_first);
   assign fill_select = fill_grant ? fill_banks : 4'b0000;
 
   for (genvar n = 0; n < 4; n++) begin : g_bank
--- a/rtl/ire_slice.sv
+++ b/rtl/ire_slice.sv
@@ -266,21 +266,23 @@
   logic [3:0]  bank_write;
   logic [31:0] bank_address;
   logic [63:0] bank_read_data [4];
+  (* keep *) logic [2:0] window_columns;
 
   ire_bank_arbiter u_arbiter (
-    .slot_busy     (slot_busy),
-    .fill_wait     (fill_wait),
-    .fill_valid    (fill_valid),
-    .fill_bank     (fill_bank),
-    .fill_address  (fill_address),
-    .fill_grant    (fill_grant),
-    .read_request  (read_request),
-    .read_banks    (read_banks),
-    .read_address  (read_address),
-    .read_grant    (read_grant),
-    .bank_enable   (bank_enable),
-    .bank_write    (bank_write),
-    .bank_address  (bank_address)
+    .slot_busy      (slot_busy),
+    .fill_wait      (fill_wait),
+    .window_columns (window_columns),
+    .fill_valid     (fill_valid),
+    .fill_bank      (fill_bank),
+    .fill_address   (fill_address),
+    .fill_grant     (fill_grant),
+    .read_request   (read_request),
+    .read_banks     (read_banks),
+    .read_address   (read_address),
+    .read_grant     (read_grant),
+    .bank_enable    (bank_enable),
+    .bank_write     (bank_write),
+    .bank_address   (bank_address)
   );
 
   ire_sram_256x64 u_bank0 (
@@ -335,7 +337,6 @@
   logic [1:0]  row_base;
   logic [1:0]  fetch_slot;
   logic        column_release;
-  (* keep *) logic [2:0] window_columns;
   logic        step_valid;
   logic [1:0]  step_base;
   logic [2:0]  step_channel;
--- a/rtl/ire_fill_control.sv
+++ b/rtl/ire_fill_control.sv
@@ -302,6 +302,15 @@
         else $error("ire_fill_control: fill word lost, write and skid registers both occupied");
   end
 
+  // A word held by slot_busy would keep its bank from a window read that
+  // the arbiter does not favour, and the slice could deadlock. A tile opens
+  // only after the previous one has drained, so no word is held then.
+  always_ff @(posedge clk) begin
+    if (reset_seen && reset_n)
+      assert (!(fill_valid && slot_busy))
+        else $error("ire_fill_control: fill word waiting while its tile slot is busy");
+  end
+
   // TILE COMPLETION
   // A tile is complete once TEND is taken and every word of it has been written.
   logic [2:0] words_pending;
--- a/rtl/ire_requant.sv
+++ b/rtl/ire_requant.sv
@@ -14,7 +14,10 @@
   input  logic [7:0]           clamp_hi,
   output logic                 out_valid,
   output logic [TAG_WIDTH-1:0] out_tag,
-  output logic [7:0]           out_value
+  output logic [7:0]           out_value,
+  output logic                 clamp_valid,   // stage 5, registered as out_value at the next edge
+  output logic [TAG_WIDTH-1:0] clamp_tag,
+  output logic                 saturating     // the stage 5 value lies outside clamp_lo to clamp_hi
 );
 
   // STAGE 1: BIAS
@@ -116,6 +119,10 @@
   assign below_low       = with_zero_point < 11'(lo);
   assign above_high      = with_zero_point > 11'(hi);
 
+  assign clamp_valid = s4_valid;
+  assign clamp_tag   = s4_tag;
+  assign saturating  = below_low | above_high;
+
   always_ff @(posedge clk) begin
     out_valid <= s4_valid;
     out_tag   <= s4_tag;
--- a/rtl/ire_output_requant.sv
+++ b/rtl/ire_output_requant.sv
@@ -31,7 +31,8 @@
   // results
   input  logic               res_credit,
   output logic               res_valid,
-  output logic [255:0]       res_data
+  output logic [255:0]       res_data,
+  output logic               saturated     // sticky, cleared at the block start
 );
 
   // The last token of a pixel reaches the dump six cycles after it is
@@ -214,23 +215,29 @@
   logic       rq_last;
   logic       rq_keep;
   logic [7:0] rq_value;
+  logic       clamp_valid;
+  logic [1:0] clamp_tag;                // {last, keep}
+  logic       saturating;
 
   ire_requant #(
     .TAG_WIDTH (2)
   ) u_requant (
-    .clk        (clk),
-    .in_valid   (d3_valid),
-    .in_tag     ({d3_last, d3_keep}),
-    .acc        (d3_acc),
-    .bias       (d3_bias),
-    .mult       (d3_mult),
-    .shift      (d3_shift),
-    .zero_point (zp_out),
-    .clamp_lo   (lo_p),
-    .clamp_hi   (hi_p),
-    .out_valid  (rq_valid),
-    .out_tag    ({rq_last, rq_keep}),
-    .out_value  (rq_value)
+    .clk         (clk),
+    .in_valid    (d3_valid),
+    .in_tag      ({d3_last, d3_keep}),
+    .acc         (d3_acc),
+    .bias        (d3_bias),
+    .mult        (d3_mult),
+    .shift       (d3_shift),
+    .zero_point  (zp_out),
+    .clamp_lo    (lo_p),
+    .clamp_hi    (hi_p),
+    .out_valid   (rq_valid),
+    .out_tag     ({rq_last, rq_keep}),
+    .out_value   (rq_value),
+    .clamp_valid (clamp_valid),
+    .clamp_tag   (clamp_tag),
+    .saturating  (saturating)
   );
 
   // RESULT ASSEMBLY
@@ -263,4 +270,20 @@
     end
   end
 
+  // SATURATION FLAG
+  // A clamped channel below Cout counts only while a drain is outstanding,
+  // as for res_valid. The block start wins over a set in the same cycle,
+  // because a value then in the requantizer belongs to no pixel of the new
+  // block.
+  logic saturation;
+
+  assign saturation = clamp_valid & clamp_tag[0] & saturating & (in_flight != 2'd0);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || block_start)
+      saturated <= 1'b0;
+    else if (saturation)
+      saturated <= 1'b1;
+  end
+
 endmodule
--- a/rtl/ire_project.sv
+++ b/rtl/ire_project.sv
@@ -34,14 +34,13 @@
   output logic [255:0] res_data,
   output logic         st_row_release,
   output logic         st_rs_credit,
-  output logic         st_spare
+  output logic         st_spare         // saturation flag, STATUS bit 4
 );
 
-  // SCAN AND SPARE
+  // SCAN
   // scan_en reaches only the clock gates, which must pass the clock while
   // the chains shift.
   assign scan_out = '0;
-  assign st_spare = 1'b0;
 
   // INPUT REGISTERS
   logic rst_n_q;
@@ -309,7 +308,8 @@
     .residual_release (residual_release),
     .res_credit       (res_credit_q),
     .res_valid        (res_valid),
-    .res_data         (res_data)
+    .res_data         (res_data),
+    .saturated        (st_spare)
   );
 
 endmodule
--- a/rtl/ire_ahb_regs.sv
+++ b/rtl/ire_ahb_regs.sv
@@ -24,10 +24,8 @@
   input  logic        done_toggle,       // clk domain
   input  logic        tile_toggle,       // clk domain
   input  logic        shape_error,       // clk domain
-  /* verilator lint_off UNUSEDSIGNAL */
   (* keep *)
-  input  logic        st_spare,          // saturation flag of revision A1
-  /* verilator lint_on UNUSEDSIGNAL */
+  input  logic        st_spare,          // clk domain, saturation flag of the project
   output logic [5:0]  cfg_cin,
   output logic [7:0]  cfg_ce,
   output logic [7:0]  cfg_width_tiles,
@@ -56,7 +54,7 @@
   localparam logic [3:0] REG_CLAMP_D    = 4'd11;
   localparam logic [3:0] REG_CLAMP_P    = 4'd12;
 
-  localparam logic [31:0] BLOCK_ID = 32'h4952_4530;
+  localparam logic [31:0] BLOCK_ID = 32'h4952_4531;    // "IRE" and revision "1"
 
   // CORE CROSSINGS
   // The core reset level passes a plain two-flop synchronizer, so its
@@ -84,6 +82,18 @@
     .sync_out ({shape_error_sync, tile_sync, done_sync, finish_sync, ack_sync})
   );
 
+  // The saturation flag has a synchronizer of its own, which the metal edit
+  // builds from the pair of spare flops at the read mux.
+  logic saturated_sync;
+
+  ire_sync2 #(
+    .WIDTH (1)
+  ) u_saturated_sync (
+    .clk      (hclk),
+    .async_in (st_spare),
+    .sync_out (saturated_sync)
+  );
+
   // SETTLING WINDOWS
   // The core clears its toggles only in reset, and those changes can come
   // out of the synchronizers after a reset ends. The core counts as in reset
@@ -252,6 +262,7 @@
   logic core_reset_next;
   logic pending_next;
   logic busy_next;
+  logic saturated_next;
   logic start_blocked_next;
 
   assign pending_raw_next   = start_toggle_next ^ ack_sync;
@@ -259,6 +270,7 @@
   assign core_reset_next    = core_settling;
   assign pending_next       = pending_raw_next & !core_reset_next;
   assign busy_next          = outstanding_next & !pending_raw_next & !core_reset_next;
+  assign saturated_next     = saturated_sync & !core_reset_next;
   assign start_blocked_next = pending_raw_next | outstanding_next | core_reset_next;
 
   // READ DATA
@@ -267,7 +279,7 @@
   always_comb begin
     case (index)
       REG_ID:         read_value = BLOCK_ID;
-      REG_STATUS:     read_value = {28'd0, shape_error_sync, core_reset_next, pending_next, busy_next};
+      REG_STATUS:     read_value = {27'd0, saturated_next, shape_error_sync, core_reset_next, pending_next, busy_next};
       REG_IRQ_STATUS: read_value = {30'd0, irq_status_next};
       REG_IRQ_ENABLE: read_value = {30'd0, irq_enable_next};
       REG_TILE_COUNT: read_value = {16'd0, tile_count_next};
