diff --git a/rtl/cfg_regs.sv b/rtl/cfg_regs.sv
index 94dbaa9..6fee72b 100644
--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -38,7 +38,7 @@ module cfg_regs #(
   input  logic [15:0] rb_word,
   input  logic        snap_pending,
   input  logic        snap_ready,
-  input  logic [95:0] snap_word,
+  input  logic [111:0] snap_word,
   input  logic        bank,
   input  logic        out_en,
   input  logic [7:0]  commit_count,
@@ -64,6 +64,7 @@ module cfg_regs #(
   localparam logic [9:0] ADDR_SNAP_W_Q   = 10'h044;
   localparam logic [9:0] ADDR_SNAP_OUTS  = 10'h045;
   localparam logic [9:0] ADDR_SNAP_BLOCK = 10'h046;
+  localparam logic [9:0] ADDR_SNAP_SAT   = 10'h047;
 
   localparam int NUM_SHADOW = 13;
 
@@ -264,6 +265,7 @@ module cfg_regs #(
       ADDR_SNAP_W_Q:   read_value = snap_word[63:48];
       ADDR_SNAP_OUTS:  read_value = snap_word[79:64];
       ADDR_SNAP_BLOCK: read_value = snap_word[95:80];
+      ADDR_SNAP_SAT:   read_value = snap_word[111:96];
       default:         read_value = '0;
     endcase
 
diff --git a/rtl/cfg_sync.sv b/rtl/cfg_sync.sv
index 98ef58d..17a6238 100644
--- a/rtl/cfg_sync.sv
+++ b/rtl/cfg_sync.sv
@@ -29,7 +29,7 @@ module cfg_sync (
   output logic [15:0] rb_word,
   output logic        snap_pending,
   output logic        snap_ready,
-  output logic [95:0] snap_word,
+  output logic [111:0] snap_word,
   output logic        ring_bank,
   output logic        ring_out_en,
   output logic [7:0]  ring_commit_count,
@@ -61,7 +61,8 @@ module cfg_sync (
   input  logic [11:0] w_new_i,
   input  logic [11:0] w_new_q,
   input  logic [15:0] w_block,
-  input  logic [15:0] out_count
+  input  logic [15:0] out_count,
+  input  logic [15:0] sat_count
 );
 
   logic        write_clear;
@@ -95,7 +96,7 @@ module cfg_sync (
   logic        snapshot_ack_ring;
   logic        snapshot_take;
   logic        snapshot_capture;
-  logic [95:0] snapshot_hold;
+  logic [111:0] snapshot_hold;
 
   logic [7:0]  commit_gray;
   logic [7:0]  ignored_gray;
@@ -357,7 +358,8 @@ module cfg_sync (
 
   always_ff @(posedge clk_dec) begin
     if (snapshot_take) begin
-      snapshot_hold <= {w_block,
+      snapshot_hold <= {sat_count,
+                        w_block,
                         out_count,
                         {{4{w_new_q[11]}}, w_new_q},
                         {{4{w_new_i[11]}}, w_new_i},
diff --git a/rtl/chfilt.sv b/rtl/chfilt.sv
index 0610b4b..a5ac322 100644
--- a/rtl/chfilt.sv
+++ b/rtl/chfilt.sv
@@ -32,6 +32,7 @@ module chfilt (
   output logic [15:0] fo_i,
   output logic [15:0] fo_q,
   output logic [3:0]  fo_dc_step,
+  output logic        fo_sat,
   output logic        fo_toggle
 );
 
@@ -661,6 +662,20 @@ module chfilt (
   assign shifted_i = sum_i >>> sum_tag.shift;
   assign shifted_q = sum_q >>> sum_tag.shift;
 
+  // The shifted sum fits in 16 bits when every sum bit from 15 + S up to the
+  // sign equals the sign. The limit is found on the sum itself, so the flag
+  // needs no second shifter.
+  function automatic logic limited(input logic signed [39:0] value, input logic [4:0] shift);
+    logic result;
+    result = 1'b0;
+    for (int position = 15; position < 39; position++) begin
+      if (position - 15 >= int'(shift) && value[position] != value[39]) begin
+        result = 1'b1;
+      end
+    end
+    return result;
+  endfunction
+
   function automatic logic [15:0] saturate16(input logic signed [39:0] value);
     if (value > 40'sd32767) begin
       return 16'h7fff;
@@ -687,6 +702,7 @@ module chfilt (
       fo_i       <= 16'h0000;
       fo_q       <= 16'h0000;
       fo_dc_step <= 4'd0;
+      fo_sat     <= 1'b0;
       fo_toggle  <= 1'b0;
     end else begin
       sum_valid <= &acc_done;
@@ -694,6 +710,7 @@ module chfilt (
         fo_i       <= saturate16(shifted_i);
         fo_q       <= saturate16(shifted_q);
         fo_dc_step <= sum_tag.dc_step;
+        fo_sat     <= limited(sum_i, sum_tag.shift) || limited(sum_q, sum_tag.shift);
         fo_toggle  <= ~fo_toggle;
       end
     end
diff --git a/rtl/ctrl.sv b/rtl/ctrl.sv
index 411da03..5ab1e39 100644
--- a/rtl/ctrl.sv
+++ b/rtl/ctrl.sv
@@ -49,7 +49,8 @@ module ctrl #(
   input  logic [11:0]  w_new_i,
   input  logic [11:0]  w_new_q,
   input  logic [15:0]  w_block,
-  input  logic [15:0]  out_count
+  input  logic [15:0]  out_count,
+  input  logic [15:0]  sat_count
 );
 
   logic        rst_ring_n;
@@ -87,7 +88,7 @@ module ctrl #(
   logic [15:0] rb_word;
   logic        snap_pending;
   logic        snap_ready;
-  logic [95:0] snap_word;
+  logic [111:0] snap_word;
   logic        ring_bank;
   logic        ring_out_en;
   logic [7:0]  ring_commit_count;
@@ -255,7 +256,8 @@ module ctrl #(
     .w_new_i            (w_new_i),
     .w_new_q            (w_new_q),
     .w_block            (w_block),
-    .out_count          (out_count)
+    .out_count          (out_count),
+    .sat_count          (sat_count)
   );
 
   // ------------------------------------------------------------------------
diff --git a/rtl/dc_loop.sv b/rtl/dc_loop.sv
index 3caf8e1..5793015 100644
--- a/rtl/dc_loop.sv
+++ b/rtl/dc_loop.sv
@@ -10,10 +10,12 @@ module dc_loop (
   input  logic signed [15:0] fo_i,
   input  logic signed [15:0] fo_q,
   input  logic        [3:0]  fo_dc_step,
+  input  logic               fo_sat,
   input  logic               fo_toggle,
   output logic signed [31:0] dc_e_i,
   output logic signed [31:0] dc_e_q,
   output logic        [15:0] out_count,
+  output logic        [15:0] sat_count,
   output logic signed [15:0] out_i,
   output logic signed [15:0] out_q,
   output logic               out_valid
@@ -24,6 +26,7 @@ module dc_loop (
   logic signed [15:0] sample_i;
   logic signed [15:0] sample_q;
   logic        [3:0]  sample_step;
+  logic               sample_sat;
   logic               new_sample;
   logic               clk_prepare;
 
@@ -33,6 +36,7 @@ module dc_loop (
   logic signed [31:0] prepared_target_q;
   logic        [3:0]  prepared_step;
   logic        [14:0] prepared_mask;
+  logic               prepared_sat;
   logic               prepared_valid;
   logic               clk_update;
 
@@ -42,6 +46,7 @@ module dc_loop (
   logic               fraction_zero_q;
   logic signed [17:0] corrected_i;
   logic signed [17:0] corrected_q;
+  logic               limited;
 
   function automatic logic signed [15:0] sat16(input logic signed [17:0] value);
     if (value > 18'sd32767) begin
@@ -65,12 +70,14 @@ module dc_loop (
       sample_i      <= '0;
       sample_q      <= '0;
       sample_step   <= '0;
+      sample_sat    <= 1'b0;
     end else begin
       toggle_sample <= fo_toggle;
       toggle_last   <= toggle_sample;
       sample_i      <= fo_i;
       sample_q      <= fo_q;
       sample_step   <= fo_dc_step;
+      sample_sat    <= fo_sat;
     end
   end
 
@@ -115,6 +122,7 @@ module dc_loop (
       prepared_target_q <= '0;
       prepared_step     <= '0;
       prepared_mask     <= '0;
+      prepared_sat      <= 1'b0;
     end else begin
       prepared_y_i      <= sample_i;
       prepared_y_q      <= sample_q;
@@ -122,6 +130,7 @@ module dc_loop (
       prepared_target_q <= $signed({sample_q, 16'd0}) >>> sample_step;
       prepared_step     <= sample_step;
       prepared_mask     <= 15'((16'd1 << sample_step) - 16'd1);
+      prepared_sat      <= sample_sat;
     end
   end
 
@@ -140,6 +149,12 @@ module dc_loop (
   assign corrected_i = 18'(prepared_y_i) + ~18'($signed(dc_e_i[31:16])) + 18'(!dc_e_i[15]);
   assign corrected_q = 18'(prepared_y_q) + ~18'($signed(dc_e_q[31:16])) + 18'(!dc_e_q[15]);
 
+  // An output counts once when the filter's limiter or this one acted on
+  // either rail.
+  assign limited = prepared_sat
+                || corrected_i > 18'sd32767 || corrected_i < -18'sd32768
+                || corrected_q > 18'sd32767 || corrected_q < -18'sd32768;
+
   clk_gate u_clk_gate_update (
     .clk     (clk),
     .en      (prepared_valid),
@@ -154,6 +169,7 @@ module dc_loop (
       dc_e_i    <= '0;
       dc_e_q    <= '0;
       out_count <= '0;
+      sat_count <= '0;
     end else begin
       if (prepared_step != 4'd0) begin
         dc_e_i <= dc_e_i + prepared_target_i + inverse_shifted_i + 32'(fraction_zero_i);
@@ -161,6 +177,7 @@ module dc_loop (
       end
 
       out_count <= out_count + 16'd1;
+      sat_count <= sat_count + 16'(limited);
     end
   end
 
diff --git a/rtl/ddc.sv b/rtl/ddc.sv
index 83fd778..caf4e8c 100644
--- a/rtl/ddc.sv
+++ b/rtl/ddc.sv
@@ -87,11 +87,13 @@ module ddc (
   logic [15:0]  fo_i;
   logic [15:0]  fo_q;
   logic [3:0]   fo_dc_step;
+  logic         fo_sat;
   logic         fo_toggle;
 
   logic [31:0]  dc_e_i;
   logic [31:0]  dc_e_q;
   logic [15:0]  out_count;
+  logic [15:0]  sat_count;
   logic [15:0]  out_i;
   logic [15:0]  out_q;
   logic         out_valid;
@@ -223,6 +225,7 @@ module ddc (
     .fo_i          (fo_i),
     .fo_q          (fo_q),
     .fo_dc_step    (fo_dc_step),
+    .fo_sat        (fo_sat),
     .fo_toggle     (fo_toggle)
   );
 
@@ -270,7 +273,8 @@ module ddc (
     .w_new_i           (w_new_i),
     .w_new_q           (w_new_q),
     .w_block           (w_block),
-    .out_count         (out_count)
+    .out_count         (out_count),
+    .sat_count         (sat_count)
   );
 
   // ------------------------------------------------------------------------
@@ -301,10 +305,12 @@ module ddc (
     .fo_i          (fo_i),
     .fo_q          (fo_q),
     .fo_dc_step    (fo_dc_step),
+    .fo_sat        (fo_sat),
     .fo_toggle     (fo_toggle),
     .dc_e_i        (dc_e_i),
     .dc_e_q        (dc_e_q),
     .out_count     (out_count),
+    .sat_count     (sat_count),
     .out_i         (out_i),
     .out_q         (out_q),
     .out_valid     (out_valid)
