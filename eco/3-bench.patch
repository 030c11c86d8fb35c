diff --git a/tb/bad_bench.sh b/tb/bad_bench.sh
index d800547..8fd6c70 100755
--- a/tb/bad_bench.sh
+++ b/tb/bad_bench.sh
@@ -6,7 +6,7 @@ set -euo pipefail
 cd "$(dirname "$0")/.."
 
 if [ $# -ne 2 ]; then
-  echo "usage: tb/bad_bench.sh DEFECT OUT_DIR  (DEFECT: tx_scan_clock or fifo_ring_clear)" >&2
+  echo "usage: tb/bad_bench.sh DEFECT OUT_DIR  (DEFECT: tx_scan_clock, fifo_ring_clear, sat_every_output or sat_ring_clear)" >&2
   exit 2
 fi
 defect=$1
@@ -29,6 +29,27 @@ case $defect in
     run="+test=ring"
     expect='ring: corrupted answer to op [0-9]* (READ, word 04330000)'
     ;;
+  sat_every_output)
+    file=rtl/dc_loop.sv
+    edit="s/sat_count <= sat_count + 16'(limited);/sat_count <= sat_count + 16'd1;/"
+    run="+test=ring"
+    expect='ring: op [0-9]* SNAP_SAT after \([0-9]*\) outputs: expected [0-9]*, seen \1$'
+    ;;
+  sat_ring_clear)
+    # The snapshot takes the count less its value at the last ring reset, so
+    # a ring reset alone seems to clear it while SNAP_OUTS keeps running.
+    file=rtl/cfg_sync.sv
+    edit="s/snapshot_hold <= {sat_count,/snapshot_hold <= {sat_count - sat_base,/
+/^  logic \[111:0\] snapshot_hold;/a\\
+  logic [15:0] sat_base;\\
+\\
+  always_ff @(posedge clk_dec or negedge rst_dec_n) begin\\
+    if (!rst_dec_n) sat_base <= '0;\\
+    else if (!ring_clear_dec_n) sat_base <= sat_count;\\
+  end"
+    run="+test=ring"
+    expect='ring: op [0-9]* SNAP_SAT after [0-9]* outputs: expected [0-9]*, seen [0-9]*$'
+    ;;
   *)
     echo "bad_bench.sh: unknown defect $defect" >&2
     exit 2
diff --git a/tb/bench_pkg.sv b/tb/bench_pkg.sv
index 7a9ff51..9bfd6d3 100644
--- a/tb/bench_pkg.sv
+++ b/tb/bench_pkg.sv
@@ -8,13 +8,15 @@ package bench_pkg;
   // Case file limits
   // ------------------------------------------------------------------------
 
-  localparam int MAX_EDGES    = 32768;
-  localparam int MAX_EVENTS   = 256;
-  localparam int MAX_OPS      = 4096;
-  localparam int MAX_RESPONSE = 4096;
-  localparam int MAX_OUTPUTS  = 16384;
-  localparam int MAX_SNAP_DC  = 16384;
-  localparam int MAX_SNAP_W   = 256;
+  localparam int MAX_EDGES     = 32768;
+  localparam int MAX_RUN_EDGES = 262144;
+  localparam int MAX_EVENTS    = 256;
+  localparam int MAX_OPS       = 4096;
+  localparam int MAX_RESPONSE  = 4096;
+  localparam int MAX_OUTPUTS   = 16384;
+  localparam int MAX_RECORDS   = 131072;
+  localparam int MAX_SNAP_DC   = 16384;
+  localparam int MAX_SNAP_W    = 1024;
 
   // Every case file holds at least one word, so a first word still equal to
   // this after reading shows a missing or empty file.
@@ -69,7 +71,7 @@ package bench_pkg;
   // Strobe schedule
   // ------------------------------------------------------------------------
 
-  bit strobe_at [0:MAX_EDGES-1];
+  bit strobe_at [0:MAX_RUN_EDGES-1];
 
   // ------------------------------------------------------------------------
   // Error log
@@ -104,7 +106,7 @@ package bench_pkg;
       return;
     end
     for (longint edge_index = first; edge_index < first + length; edge_index++) begin
-      if (edge_index < longint'(MAX_EDGES)) strobe_at[int'(edge_index)] = 1'b1;
+      if (edge_index < longint'(MAX_RUN_EDGES)) strobe_at[int'(edge_index)] = 1'b1;
     end
   endfunction
 
@@ -114,8 +116,10 @@ package bench_pkg;
 
   function automatic string case_path(string file_name);
     string test_name;
+    string folder = "tests/cases";
     if (!$value$plusargs("test=%s", test_name)) test_name = "none";
-    return {"tests/cases/", test_name, "/", file_name};
+    void'($value$plusargs("cases=%s", folder));
+    return {folder, "/", test_name, "/", file_name};
   endfunction
 
   function automatic string complex_text(logic [15:0] i_part, logic [15:0] q_part);
diff --git a/tb/ddc_tb.sv b/tb/ddc_tb.sv
index 55b0264..4af00de 100644
--- a/tb/ddc_tb.sv
+++ b/tb/ddc_tb.sv
@@ -17,6 +17,7 @@ module ddc_tb;
   localparam int EVENT_RING_PERIOD = 5;
   localparam int EVENT_TX_PERIOD   = 6;
   localparam int EVENT_END         = 7;
+  localparam int EVENT_REPEAT      = 8;
 
   localparam longint RING_FIRST_EDGE  = 20000;
   localparam longint RING_PERIOD      = 50000;
@@ -149,6 +150,9 @@ module ddc_tb;
   logic [31:0] event_words [0:4*MAX_EVENTS+3];
 
   int     event_count;
+  longint repeat_start  = -1;
+  longint repeat_period = 0;
+  longint adc_lines;
   int     event_kind  [MAX_EVENTS];
   longint event_edge  [MAX_EVENTS];
   longint event_a     [MAX_EVENTS];
@@ -196,20 +200,39 @@ module ddc_tb;
         run_edges = event_edge[record];
         found_end = 1'b1;
       end
+      if (event_kind[record] == EVENT_REPEAT) begin
+        repeat_start  = event_edge[record];
+        repeat_period = event_a[record];
+      end
     end
-    if (!found_end || run_edges < 1 || run_edges > longint'(MAX_EDGES)) begin
+    if (!found_end || run_edges < 1 || run_edges > longint'(MAX_RUN_EDGES)) begin
       fail("bench", $sformatf("ev.hex gives no usable END event (N = %0d)", run_edges));
       return 1'b0;
     end
 
+    // With a REPEAT event adc.hex ends one period after the repeat starts
+    adc_lines = run_edges;
+    if (repeat_start >= 0) begin
+      if (repeat_period < 1 || repeat_start + repeat_period > run_edges) begin
+        fail("bench", $sformatf("ev.hex repeats from edge %0d with period %0d in a run of %0d edges",
+                                repeat_start, repeat_period, run_edges));
+        return 1'b0;
+      end
+      adc_lines = repeat_start + repeat_period;
+    end
+    if (adc_lines > longint'(MAX_EDGES)) begin
+      fail("bench", $sformatf("the run needs %0d adc.hex words, the bench holds %0d", adc_lines, MAX_EDGES));
+      return 1'b0;
+    end
+
     // Two fills with different patterns show where adc.hex really ends.
     foreach (adc_words[index]) adc_words[index] = 64'h5a5a_5a5a_5a5a_5a5a;
     foreach (adc_check[index]) adc_check[index] = 64'ha5a5_a5a5_a5a5_a5a5;
     $readmemh(case_path("adc.hex"), adc_words);
     $readmemh(case_path("adc.hex"), adc_check);
-    for (longint index = 0; index < run_edges; index++) begin
+    for (longint index = 0; index < adc_lines; index++) begin
       if (adc_words[int'(index)] != adc_check[int'(index)]) begin
-        fail("bench", $sformatf("adc.hex holds %0d words, the run needs %0d", index, run_edges));
+        fail("bench", $sformatf("adc.hex holds %0d words, the run needs %0d", index, adc_lines));
         return 1'b0;
       end
     end
@@ -227,7 +250,7 @@ module ddc_tb;
     for (int record = 0; record < event_count; record++) begin
       if (event_kind[record] == EVENT_STROBE) begin
         for (longint offset = 0; offset < event_b[record]; offset++) begin
-          if (event_edge[record] + offset < longint'(MAX_EDGES)) strobe_at[int'(event_edge[record] + offset)] = 1'b1;
+          if (event_edge[record] + offset < longint'(MAX_RUN_EDGES)) strobe_at[int'(event_edge[record] + offset)] = 1'b1;
         end
       end
     end
@@ -309,10 +332,15 @@ module ddc_tb;
   // Stimulus on clk_adc
   // ------------------------------------------------------------------------
 
+  function automatic longint adc_line(longint index);
+    if (index < adc_lines) return index;
+    return repeat_start + (index - repeat_start) % repeat_period;
+  endfunction
+
   task automatic play_adc();
     for (longint index = 0; index < run_edges; index++) begin
       if (index > 0) #(adc_edge_time(index - 1) + INPUT_DELAY - $time);
-      adc_data   = adc_words[int'(index)];
+      adc_data   = adc_words[int'(adc_line(index))];
       hop_strobe = strobe_at[int'(index)];
     end
   endtask
diff --git a/tb/output_scoreboard.sv b/tb/output_scoreboard.sv
index 32af353..d2c45ce 100644
--- a/tb/output_scoreboard.sv
+++ b/tb/output_scoreboard.sv
@@ -18,6 +18,7 @@ module output_scoreboard (
   localparam int     FLAG_REQUIRED    = 1;
   localparam int     FLAG_OPTIONAL    = 2;
   localparam int     FLAG_ALTERNATIVE = 3;
+  localparam int     FLAG_REPEAT      = 4;
   localparam int     LOOKAHEAD        = 64;
   localparam longint SETTLE_EDGES     = 64;
   localparam int     RATE_MINIMUM     = 500;
@@ -30,18 +31,24 @@ module output_scoreboard (
   logic [31:0] out_words [0:3*MAX_OUTPUTS+2];
 
   int          record_count;
-  int          record_flag  [MAX_OUTPUTS+1];
-  logic [15:0] record_i     [MAX_OUTPUTS+1];
-  logic [15:0] record_q     [MAX_OUTPUTS+1];
-  int          record_next  [MAX_OUTPUTS+1];
-  int          branch_a     [MAX_OUTPUTS+1];
-  int          branch_b     [MAX_OUTPUTS+1];
+  int          record_flag  [MAX_RECORDS+1];
+  logic [15:0] record_i     [MAX_RECORDS+1];
+  logic [15:0] record_q     [MAX_RECORDS+1];
+  int          record_next  [MAX_RECORDS+1];
+  int          branch_a     [MAX_RECORDS+1];
+  int          branch_b     [MAX_RECORDS+1];
   bit          loaded;
 
   // An alternative record {3, na, nb} is followed by na records of one outcome
   // and nb of the other. The last record of the first outcome jumps past both.
+  // A repeat record {4, n, times} stands for the n records before it, times
+  // more times, and is expanded here; it never falls inside an alternative.
   function automatic bit load_expected();
     int after;
+    int flag;
+    int length;
+    int times;
+    int open_until = 0;
 
     foreach (out_words[index]) out_words[index] = '0;
     out_words[0] = UNREAD;
@@ -51,28 +58,55 @@ module output_scoreboard (
       return 1'b0;
     end
 
-    record_count = MAX_OUTPUTS;
-    for (int record = 0; record < MAX_OUTPUTS; record++) begin
-      record_flag[record] = int'(out_words[3*record]);
-      record_i[record]    = out_words[3*record+1][15:0];
-      record_q[record]    = out_words[3*record+2][15:0];
-      record_next[record] = record + 1;
-      if (record_flag[record] == FLAG_END) begin
-        record_count = record;
-        break;
+    record_count = 0;
+    for (int line = 0; line < MAX_OUTPUTS; line++) begin
+      flag = int'(out_words[3*line]);
+      if (flag == FLAG_END) break;
+      if (flag > FLAG_REPEAT) begin
+        fail("scoreboard", $sformatf("out.hex record %0d has flag %0d", line, flag));
+        return 1'b0;
       end
-      if (record_flag[record] > FLAG_ALTERNATIVE) begin
-        fail("scoreboard", $sformatf("out.hex record %0d has flag %0d", record, record_flag[record]));
+      if (flag == FLAG_REPEAT) begin
+        length = int'(out_words[3*line+1]);
+        times  = int'(out_words[3*line+2]);
+        if (length < 1 || length > record_count || record_count < open_until
+            || longint'(record_count) + longint'(length) * times > longint'(MAX_RECORDS)) begin
+          fail("scoreboard", $sformatf("out.hex repeat record %0d {%0d, %0d} after %0d records cannot be expanded",
+                                       line, length, times, record_count));
+          return 1'b0;
+        end
+        for (int copy = 0; copy < length * times; copy++) begin
+          record_flag[record_count] = record_flag[record_count - length];
+          record_i[record_count]    = record_i[record_count - length];
+          record_q[record_count]    = record_q[record_count - length];
+          if (record_flag[record_count] == FLAG_ALTERNATIVE) begin
+            fail("scoreboard", $sformatf("out.hex repeat record %0d copies an alternative", line));
+            return 1'b0;
+          end
+          record_count++;
+        end
+        continue;
+      end
+      if (record_count >= MAX_RECORDS) begin
+        fail("scoreboard", $sformatf("out.hex expands beyond %0d records", MAX_RECORDS));
         return 1'b0;
       end
+      if (flag == FLAG_ALTERNATIVE) begin
+        open_until = record_count + 1 + int'(out_words[3*line+1]) + int'(out_words[3*line+2]);
+      end
+      record_flag[record_count] = flag;
+      record_i[record_count]    = out_words[3*line+1][15:0];
+      record_q[record_count]    = out_words[3*line+2][15:0];
+      record_count++;
     end
+    for (int record = 0; record <= record_count; record++) record_next[record] = record + 1;
     record_flag[record_count] = FLAG_END;
 
     for (int record = 0; record < record_count; record++) begin
       if (record_flag[record] == FLAG_ALTERNATIVE) begin
         branch_a[record] = record + 1;
-        branch_b[record] = record + 1 + int'(out_words[3*record+1]);
-        after            = branch_b[record] + int'(out_words[3*record+2]);
+        branch_b[record] = record + 1 + int'(record_i[record]);
+        after            = branch_b[record] + int'(record_q[record]);
         if (after > record_count) begin
           fail("scoreboard", $sformatf("out.hex alternative at record %0d runs past the list", record));
           return 1'b0;
diff --git a/tb/ring_host.sv b/tb/ring_host.sv
index bf592c4..62d612f 100644
--- a/tb/ring_host.sv
+++ b/tb/ring_host.sv
@@ -40,6 +40,7 @@ module ring_host (
   localparam logic [9:0] ADDRESS_SNAP_W_Q   = 10'h044;
   localparam logic [9:0] ADDRESS_SNAP_OUTS  = 10'h045;
   localparam logic [9:0] ADDRESS_SNAP_BLOCK = 10'h046;
+  localparam logic [9:0] ADDRESS_SNAP_SAT   = 10'h047;
 
   function automatic logic [31:0] request(logic [1:0] kind, logic [9:0] address, logic [15:0] data);
     return {4'd0, kind, address, data};
@@ -68,6 +69,7 @@ module ring_host (
   logic [31:0] op_words      [0:4*MAX_OPS+3];
   logic [31:0] response_words[0:MAX_RESPONSE-1];
   logic [31:0] snap_dc_words [0:MAX_SNAP_DC-1];
+  logic [31:0] snap_sat_words[0:MAX_SNAP_DC-1];
   logic [31:0] snap_w_words  [0:MAX_SNAP_W-1];
   int          op_count;
 
@@ -76,14 +78,17 @@ module ring_host (
     op_words[0]       = UNREAD;
     response_words[0] = UNREAD;
     snap_dc_words[0]  = UNREAD;
+    snap_sat_words[0] = UNREAD;
     snap_w_words[0]   = UNREAD;
     $readmemh(case_path("ops.hex"), op_words);
     $readmemh(case_path("resp.hex"), response_words);
     $readmemh(case_path("snapdc.hex"), snap_dc_words);
+    $readmemh(case_path("snapsat.hex"), snap_sat_words);
     $readmemh(case_path("snapw.hex"), snap_w_words);
     if (op_words[0] == UNREAD)       fail("ring", {case_path("ops.hex"), " missing or empty"});
     if (response_words[0] == UNREAD) fail("ring", {case_path("resp.hex"), " missing or empty"});
     if (snap_dc_words[0] == UNREAD)  fail("ring", {case_path("snapdc.hex"), " missing or empty"});
+    if (snap_sat_words[0] == UNREAD) fail("ring", {case_path("snapsat.hex"), " missing or empty"});
     if (snap_w_words[0] == UNREAD)   fail("ring", {case_path("snapw.hex"), " missing or empty"});
     if (op_words[0] == UNREAD) op_words[0] = OP_END;
     op_count = MAX_OPS;
@@ -268,15 +273,20 @@ module ring_host (
   // Operations
   // ------------------------------------------------------------------------
 
-  task automatic snap_check(int index, logic [31:0] outs_range, logic [31:0] block_range);
-    logic [9:0]  addresses [6] = '{ADDRESS_SNAP_OUTS, ADDRESS_SNAP_BLOCK, ADDRESS_SNAP_DC_I,
-                                   ADDRESS_SNAP_DC_Q, ADDRESS_SNAP_W_I, ADDRESS_SNAP_W_Q};
-    logic [15:0] values [6];
+  // The operation's address word holds the snapdc.hex and snapsat.hex line of
+  // the lowest SNAP_OUTS allowed in bits 19:0, the snapw.hex line of block 0
+  // in bits 30:20, and in bit 31 a one when the count has passed 2^16.
+  task automatic snap_check(int index, logic [31:0] lines, logic [31:0] outs_range, logic [31:0] block_range);
+    logic [9:0]  addresses [7] = '{ADDRESS_SNAP_OUTS, ADDRESS_SNAP_BLOCK, ADDRESS_SNAP_DC_I, ADDRESS_SNAP_DC_Q,
+                                   ADDRESS_SNAP_W_I, ADDRESS_SNAP_W_Q, ADDRESS_SNAP_SAT};
+    logic [15:0] values [7];
     logic        answer_valid;
     logic [31:0] answer;
     bit          usable = 1'b1;
+    int          line;
+    int          block_line;
 
-    for (int read = 0; read < 6; read++) begin
+    for (int read = 0; read < 7; read++) begin
       exchange(request(RING_READ, addresses[read], 16'h0), answer_valid, answer);
       usable       &= check_read_answer(index, OP_SNAP_CHECK, addresses[read], answer_valid, answer);
       values[read]  = answer[15:0];
@@ -284,23 +294,36 @@ module ring_host (
     answers_scored++;
     if (!usable) return;
 
+    line = int'(lines[19:0]) + int'(values[0]) - int'(outs_range[15:0]);
     if (values[0] < outs_range[15:0] || values[0] > outs_range[31:16]) begin
       fail("ring", $sformatf("op %0d SNAP_OUTS %0d outside %0d to %0d", index, values[0], outs_range[15:0], outs_range[31:16]));
-    end else if (int'(values[0]) >= MAX_SNAP_DC) begin
+    end else if (line >= MAX_SNAP_DC) begin
       fail("ring", $sformatf("op %0d SNAP_OUTS %0d beyond snapdc.hex", index, values[0]));
-    end else if ({values[2], values[3]} != snap_dc_words[int'(values[0])]) begin
-      fail("ring", $sformatf("op %0d DC snapshot after %0d outputs: expected %s, seen %s", index, values[0],
-                             complex_text(snap_dc_words[int'(values[0])][31:16], snap_dc_words[int'(values[0])][15:0]),
-                             complex_text(values[2], values[3])));
+    end else begin
+      if ({values[2], values[3]} != snap_dc_words[line]) begin
+        fail("ring", $sformatf("op %0d DC snapshot after %0d outputs: expected %s, seen %s", index, values[0],
+                               complex_text(snap_dc_words[line][31:16], snap_dc_words[line][15:0]),
+                               complex_text(values[2], values[3])));
+      end
+      if (values[6] != snap_sat_words[line][15:0]) begin
+        fail("ring", $sformatf("op %0d SNAP_SAT after %0d outputs: expected %0d, seen %0d", index, values[0],
+                               snap_sat_words[line][15:0], values[6]));
+      end
+    end
+
+    // Both counts wrap at 2^16, so the bound holds until SNAP_OUTS first wraps
+    if (!lines[31] && values[6] > values[0]) begin
+      fail("ring", $sformatf("op %0d SNAP_SAT %0d exceeds SNAP_OUTS %0d", index, values[6], values[0]));
     end
 
+    block_line = int'(lines[30:20]) + int'(values[1]);
     if (values[1] < block_range[15:0] || values[1] > block_range[31:16]) begin
       fail("ring", $sformatf("op %0d SNAP_BLOCK %0d outside %0d to %0d", index, values[1], block_range[15:0], block_range[31:16]));
-    end else if (int'(values[1]) >= MAX_SNAP_W) begin
+    end else if (block_line >= MAX_SNAP_W) begin
       fail("ring", $sformatf("op %0d SNAP_BLOCK %0d beyond snapw.hex", index, values[1]));
-    end else if ({values[4], values[5]} != snap_w_words[int'(values[1])]) begin
+    end else if ({values[4], values[5]} != snap_w_words[block_line]) begin
       fail("ring", $sformatf("op %0d weight snapshot W(%0d): expected %s, seen %s", index, values[1],
-                             complex_text(snap_w_words[int'(values[1])][31:16], snap_w_words[int'(values[1])][15:0]),
+                             complex_text(snap_w_words[block_line][31:16], snap_w_words[block_line][15:0]),
                              complex_text(values[4], values[5])));
     end
   endtask
@@ -382,7 +405,7 @@ module ring_host (
         end
       end
 
-      OP_SNAP_CHECK: snap_check(index, data, mask);
+      OP_SNAP_CHECK: snap_check(index, address, data, mask);
 
       default: fail("ring", $sformatf("op %0d has unknown kind %0d", index, kind));
     endcase
