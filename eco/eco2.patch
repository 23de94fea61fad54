diff --git a/rtl/einbeck_lzp.sv b/rtl/einbeck_lzp.sv
index 442b55d..c0a9eca 100644
--- a/rtl/einbeck_lzp.sv
+++ b/rtl/einbeck_lzp.sv
@@ -40,11 +40,13 @@ module einbeck_lzp #(
 
   // register file and crossings
   logic        ctrl_enable;
+  logic        ctrl_far3_drop;
   logic        ctrl_written;
   logic        core_in_reset;
   logic        status_idle;
   logic [31:0] status_blocks;
   logic        core_enable;
+  logic        core_far3_drop;
 
   // input and greedy pass
   logic                   start_ok;
@@ -182,6 +184,7 @@ module einbeck_lzp #(
     .prdata       (prdata),
     .pslverr      (pslverr),
     .ctrl_enable  (ctrl_enable),
+    .ctrl_far3_drop(ctrl_far3_drop),
     .ctrl_written (ctrl_written),
     .core_in_reset(core_in_reset),
     .status_idle  (status_idle),
@@ -192,11 +195,13 @@ module einbeck_lzp #(
     .pclk         (pclk),
     .prst_n       (apb_rst_n),
     .ctrl_enable  (ctrl_enable),
+    .ctrl_far3_drop(ctrl_far3_drop),
     .ctrl_written (ctrl_written),
     .core_in_reset(core_in_reset),
     .clk          (clk),
     .rst_n        (core_rst_n),
-    .core_enable  (core_enable)
+    .core_enable  (core_enable),
+    .core_far3_drop(core_far3_drop)
   );
 
   lzp_status_cdc u_status_cdc (
@@ -220,6 +225,7 @@ module einbeck_lzp #(
     .cand_ready     (cand_ready),
     .start_ok       (start_ok),
     .hist_ready     (hist_ready),
+    .far3_drop      (core_far3_drop),
     .block_begin    (block_begin),
     .accepted       (accepted),
     .in_pass        (in_pass),
diff --git a/rtl/lzp_apb.sv b/rtl/lzp_apb.sv
index e67516d..ec42531 100644
--- a/rtl/lzp_apb.sv
+++ b/rtl/lzp_apb.sv
@@ -13,6 +13,7 @@ module lzp_apb (
   output logic [31:0] prdata,
   output logic        pslverr,
   output logic        ctrl_enable,
+  output logic        ctrl_far3_drop,
   output logic        ctrl_written,
   input  logic        core_in_reset,
   input  logic        status_idle,
@@ -23,7 +24,7 @@ module lzp_apb (
   localparam logic [11:0] ADDR_STATUS = 12'h004;
   localparam logic [11:0] ADDR_BLOCKS = 12'h008;
   localparam logic [11:0] ADDR_REVISION = 12'h00c;
-  localparam logic [31:0] REVISION = 32'd1;
+  localparam logic [31:0] REVISION = 32'd2;
 
   logic        psel_q;
   logic        penable_q;
@@ -78,6 +79,7 @@ module lzp_apb (
     read_value = 32'd0;
     if (hit_ctrl) begin
       read_value[0] = ctrl_enable;
+      read_value[1] = ctrl_far3_drop;
     end
     if (hit_status) begin
       read_value[0] = core_in_reset;
@@ -111,14 +113,18 @@ module lzp_apb (
   assign pready = pready_q & rst_n_clocked;
 
   // control register
+  // Bit 1 is taken from the pin, which holds the write data through the access phase,
+  // so it needs no input register of its own.
   always_ff @(posedge pclk) begin
     if (!rst_n) begin
       ctrl_enable <= 1'b0;
+      ctrl_far3_drop <= 1'b0;
       ctrl_written <= 1'b0;
     end else begin
       ctrl_written <= ctrl_write;
       if (ctrl_write) begin
         ctrl_enable <= wdata_enable_q;
+        ctrl_far3_drop <= pwdata[1];
       end
     end
   end
diff --git a/rtl/lzp_ctrl_cdc.sv b/rtl/lzp_ctrl_cdc.sv
index b801d16..5142fd7 100644
--- a/rtl/lzp_ctrl_cdc.sv
+++ b/rtl/lzp_ctrl_cdc.sv
@@ -2,11 +2,13 @@ module lzp_ctrl_cdc (
   input  logic pclk,
   input  logic prst_n,
   input  logic ctrl_enable,
+  input  logic ctrl_far3_drop,
   input  logic ctrl_written,
   input  logic core_in_reset,
   input  logic clk,
   input  logic rst_n,
-  output logic core_enable
+  output logic core_enable,
+  output logic core_far3_drop
 );
 
   logic pending;
@@ -16,6 +18,7 @@ module lzp_ctrl_cdc (
   logic ack_seen;
   logic start;
   logic transfer_enable;
+  logic transfer_far3_drop;
 
   logic request_seen;
   logic ack;
@@ -48,6 +51,7 @@ module lzp_ctrl_cdc (
   always_ff @(posedge pclk) begin
     if (start) begin
       transfer_enable <= ctrl_enable;
+      transfer_far3_drop <= ctrl_far3_drop;
     end
   end
 
@@ -68,9 +72,11 @@ module lzp_ctrl_cdc (
     if (!rst_n) begin
       ack <= 1'b0;
       core_enable <= 1'b0;
+      core_far3_drop <= 1'b0;
     end else if (request_seen && !ack) begin
       ack <= 1'b1;
       core_enable <= transfer_enable;
+      core_far3_drop <= transfer_far3_drop;
     end else if (!request_seen && ack) begin
       ack <= 1'b0;
     end
diff --git a/rtl/lzp_input.sv b/rtl/lzp_input.sv
index ccbc174..aa288bc 100644
--- a/rtl/lzp_input.sv
+++ b/rtl/lzp_input.sv
@@ -11,6 +11,7 @@ module lzp_input
   output logic                        cand_ready,
   input  logic                        start_ok,
   input  logic                        hist_ready,
+  input  logic                        far3_drop,
   output logic                        block_begin,
   output logic [11:0]                 accepted,
   output logic                        in_pass,
@@ -38,6 +39,7 @@ module lzp_input
   logic                 spacing_met;
   logic [5:0]           idle_count;
   logic [7:0]           room_next;
+  logic                 far3_block;
 
   logic                 word_valid;
   logic [DATA_BITS-1:0] word_data;
@@ -73,6 +75,7 @@ module lzp_input
       in_pass <= 1'b0;
       block_begin <= 1'b0;
       accepted <= 12'd0;
+      far3_block <= 1'b0;
     end else begin
       ready_q <= ready_next;
       block_begin <= first_accept;
@@ -81,6 +84,7 @@ module lzp_input
       end
       if (first_accept) begin
         accepted <= 12'd1;
+        far3_block <= far3_drop;
       end else if (accept) begin
         accepted <= accepted + 12'd1;
       end
@@ -145,6 +149,10 @@ module lzp_input
     logic [14:0] field_dist_m1;
     logic        too_long;
     logic        drop;
+    logic [7:0]  short_len_m3;
+    logic        length_is_3;
+    logic        far;
+    logic        far3_hit;
 
     assign field_valid = word_data[8 + 24 * i + 23];
     assign field_len_m3 = word_data[8 + 24 * i + 15 +: 8];
@@ -154,8 +162,15 @@ module lzp_input
     // dropped when under 3 bytes remain
     assign drop = room_short;
 
-    assign short_cand[24 * i + 23] = field_valid & ~drop;
-    assign short_cand[24 * i + 15 +: 8] = too_long ? room_m3 : field_len_m3;
+    assign short_len_m3 = too_long ? room_m3 : field_len_m3;
+
+    // far length-3 rule, after shortening
+    assign length_is_3 = short_len_m3 == 8'd0;
+    assign far = field_dist_m1 >= 15'd4096;
+    assign far3_hit = far3_block & length_is_3 & far;
+
+    assign short_cand[24 * i + 23] = field_valid & ~drop & ~far3_hit;
+    assign short_cand[24 * i + 15 +: 8] = short_len_m3;
     assign short_cand[24 * i +: 15] = field_dist_m1;
   end
 
diff --git a/tb/einbeck_lzp_tb.sv b/tb/einbeck_lzp_tb.sv
index 8af1e08..18a469a 100644
--- a/tb/einbeck_lzp_tb.sv
+++ b/tb/einbeck_lzp_tb.sv
@@ -4,8 +4,8 @@ module einbeck_lzp_tb;
 
   import lzp_tb_pkg::*;
 
-  // 0 for the base, 1 with the longest-tie rule of ECO 1
-  localparam int REVISION = 1;
+  // 0 for the base, 1 with the longest-tie rule of ECO 1, 2 with the far length-3 rule of ECO 2 as well
+  localparam int REVISION = 2;
   localparam int NUM_CAND = 4;
   localparam int TOKEN_BOUND = 900;
   localparam int CLEN_BEATS = 20;
@@ -21,6 +21,8 @@ module einbeck_lzp_tb;
   localparam real MIN_RESET_NS = 40.0;
   localparam real EDGE_OFFSET_NS = 0.2;
   localparam real APB_DRIVE_NS = 1.0;
+  localparam int FAR3_DISTANCE = 4096;
+  localparam realtime NEVER_NS = 1.0e15;
 
   localparam logic [11:0] ADDR_CTRL = 12'h000;
   localparam logic [11:0] ADDR_STATUS = 12'h004;
@@ -163,6 +165,7 @@ module einbeck_lzp_tb;
   longint start_cycles[$];
   int max_ahead = 0;
   bit starts_allowed = 1'b1;
+  bit block_far3 = 1'b0;
   longint last_progress = 0;
   bit order_reported = 1'b0;
 
@@ -184,6 +187,19 @@ module einbeck_lzp_tb;
   int census_split_blocks = 0;
   int census_blocks = 0;
 
+  // far length-3 rule, by the block's FAR3_DROP: candidates that it meets (among them at distance 4,097 and cut to 3
+  // by shortening), length-3 candidates at 4,096 and far ones of length 4 or more, which it keeps, greedy choices and
+  // block outputs that it changes, and far length-3 matches sent
+  int census_far3_blocks[2] = '{0, 0};
+  int census_far3_met[2] = '{0, 0};
+  int census_far3_limit[2] = '{0, 0};
+  int census_far3_shortened[2] = '{0, 0};
+  int census_far3_near_kept[2] = '{0, 0};
+  int census_far3_long_kept[2] = '{0, 0};
+  int census_far3_greedy[2] = '{0, 0};
+  int census_far3_sent[2] = '{0, 0};
+  int census_far3_split[2] = '{0, 0};
+
   // protocol history
   logic prev_tok_valid = 1'b0;
   logic prev_tok_ready = 1'b0;
@@ -210,6 +226,17 @@ module einbeck_lzp_tb;
   bit poll_enable = 1'b0;
   bit poll_active = 1'b0;
 
+  // CTRL words as {FAR3_DROP, ENABLE}, each from the edge that completes its write, and the time by which the
+  // core's copy holds it unless a later word follows. An APB reset enters as a word of 0
+  typedef struct {
+    logic [1:0] word;
+    realtime written;
+    realtime reached;
+  } ctrl_word_t;
+
+  ctrl_word_t ctrl_words[$];
+  realtime core_reset_start = 0.0;
+
   // reporting
   function automatic void finish_fail();
     $display("BENCH FAIL: test %s, seed %0d, %0d errors", test_name, seed, errors);
@@ -251,7 +278,7 @@ module einbeck_lzp_tb;
 
   // ties between the literal step and the best candidate, observable ties between candidates, lengths 3 to 10
   // by position modulo 4, and candidates that end exactly at the block end, from the model's costs and tables
-  function automatic void census_block(input int n);
+  function automatic void census_block(input int n, input bit far3);
     int costs[$];
     int ll_lengths[286];
     int dist_lengths[30];
@@ -296,6 +323,9 @@ module einbeck_lzp_tb;
         if (field[23] && length[slot] >= 3 && !eligible[slot]) begin
           census_dropped++;
         end
+        if (far3 && length[slot] == 3 && distance[slot] > FAR3_DISTANCE) begin
+          eligible[slot] = 1'b0;
+        end
         step[slot] = 0;
         if (eligible[slot]) begin
           step[slot] = ll_lengths[deflate_length_symbol(length[slot])] + deflate_length_extra(length[slot])
@@ -404,6 +434,81 @@ module einbeck_lzp_tb;
     $display("census: %0d of %0d blocks parse differently under revision %0d", census_split_blocks, census_blocks, REVISION >= 1 ? 0 : 1);
   endfunction
 
+  // candidates that the far length-3 rule meets in the block in work, and the greedy choices that it changes on the
+  // block's own greedy path; returns the number of candidates that it meets
+  function automatic int census_far3_block(input bit far3);
+    logic [23:0] field;
+    int length;
+    int distance;
+    int meets;
+    int visit;
+    int best;
+    int best_length;
+    int kept;
+    int kept_length;
+    meets = 0;
+    visit = 0;
+    for (int position = 0; position < block_words.size(); position++) begin
+      best = -1;
+      best_length = 0;
+      kept = -1;
+      kept_length = 0;
+      for (int slot = 0; slot < NUM_CAND; slot++) begin
+        field = block_words[position][8 + 24 * slot +: 24];
+        length = int'(field[22:15]) + 3;
+        distance = int'(field[14:0]) + 1;
+        if (length > BLOCK_POSITIONS - position) begin
+          length = BLOCK_POSITIONS - position;
+        end
+        if (!field[23] || length < 3) begin
+          continue;
+        end
+        if (length > best_length) begin
+          best = slot;
+          best_length = length;
+        end
+        if (length == 3 && distance > FAR3_DISTANCE) begin
+          meets++;
+          census_far3_met[far3]++;
+          if (distance == FAR3_DISTANCE + 1) begin
+            census_far3_limit[far3]++;
+          end
+          if (field[22:15] != 8'd0) begin
+            census_far3_shortened[far3]++;
+          end
+          continue;
+        end
+        if (distance > FAR3_DISTANCE) begin
+          census_far3_long_kept[far3]++;
+        end
+        if (length == 3 && distance == FAR3_DISTANCE) begin
+          census_far3_near_kept[far3]++;
+        end
+        if (length > kept_length) begin
+          kept = slot;
+          kept_length = length;
+        end
+      end
+      if (position == visit) begin
+        if (best != kept) begin
+          census_far3_greedy[far3]++;
+        end
+        visit += far3 ? (kept < 0 ? 1 : kept_length) : (best < 0 ? 1 : best_length);
+      end
+    end
+    return meets;
+  endfunction
+
+  function automatic void census_far3_report();
+    $display("census: far rule, counts with FAR3_DROP off/on: %0d/%0d blocks, %0d/%0d candidates it meets, %0d/%0d of them at distance 4,097 and %0d/%0d cut to 3 by shortening",
+             census_far3_blocks[0], census_far3_blocks[1], census_far3_met[0], census_far3_met[1], census_far3_limit[0],
+             census_far3_limit[1], census_far3_shortened[0], census_far3_shortened[1]);
+    $display("census: far rule, off/on: %0d/%0d length-3 candidates at 4,096 and %0d/%0d far ones of length 4 or more, %0d/%0d greedy choices and %0d/%0d block outputs it changes, %0d/%0d far length-3 matches sent",
+             census_far3_near_kept[0], census_far3_near_kept[1], census_far3_long_kept[0], census_far3_long_kept[1],
+             census_far3_greedy[0], census_far3_greedy[1], census_far3_split[0], census_far3_split[1], census_far3_sent[0],
+             census_far3_sent[1]);
+  endfunction
+
   // the directed run must have met every case it was written for
   function automatic void census_check();
     string pairs;
@@ -455,6 +560,11 @@ module einbeck_lzp_tb;
         || census_deepest < 14 || census_dropped == 0 || census_no_distance == 0 || census_one_distance == 0 || tie_missing > 0) begin
       report_error("the directed blocks missed a case they were written for");
     end
+    if (REVISION >= 2 && (census_far3_limit[1] == 0 || census_far3_shortened[1] == 0 || census_far3_near_kept[1] == 0
+        || census_far3_long_kept[1] == 0 || census_far3_greedy[1] == 0 || census_far3_split[1] == 0 || census_far3_split[0] == 0
+        || census_far3_sent[0] == 0)) begin
+      report_error("the far length-3 blocks missed a case they were written for");
+    end
   endfunction
 
   // scoreboard: frame the accepted positions into blocks and let the model parse each
@@ -463,15 +573,38 @@ module einbeck_lzp_tb;
     logic [63:0] beats[$];
     logic [31:0] other_tokens[$];
     logic [63:0] other_beats[$];
-
-    // the other tie rule first, so that the census reads the bench revision's walk
-    lzp_model_pkg::model_block(block_words, NUM_CAND, REVISION < 1, 1'b0, other_tokens, other_beats);
-    lzp_model_pkg::model_block(block_words, NUM_CAND, REVISION >= 1, 1'b0, tokens, beats);
+    logic [31:0] far3_tokens[$];
+    logic [63:0] far3_beats[$];
+    bit far3;
+    int far3_meets;
+
+    // the other FAR3_DROP where the far rule meets a candidate, and the other tie rule, before the block's own parse,
+    // so that the census reads the bench revision's walk
+    far3 = REVISION >= 2 && block_far3;
+    far3_meets = census_far3_block(far3);
+    if (REVISION >= 2 && far3_meets > 0) begin
+      lzp_model_pkg::model_block(block_words, NUM_CAND, REVISION >= 1, !far3, far3_tokens, far3_beats);
+    end
+    lzp_model_pkg::model_block(block_words, NUM_CAND, REVISION < 1, far3, other_tokens, other_beats);
+    lzp_model_pkg::model_block(block_words, NUM_CAND, REVISION >= 1, far3, tokens, beats);
     if (tokens != other_tokens || beats != other_beats) begin
       census_split_blocks++;
     end
+    if (REVISION >= 2 && far3_meets > 0 && (tokens != far3_tokens || beats != far3_beats)) begin
+      census_far3_split[far3]++;
+    end
+    foreach (tokens[index]) begin
+      if (tokens[index][31:30] == 2'd1 && tokens[index][22:15] == 8'd0 && int'(tokens[index][14:0]) >= FAR3_DISTANCE) begin
+        census_far3_sent[far3]++;
+        if (far3) begin
+          report_error($sformatf("model sends a far match of length 3 (%s) in block %0d, which has FAR3_DROP set",
+                                 token_text(tokens[index]), framed_blocks));
+        end
+      end
+    end
+    census_far3_blocks[far3]++;
     census_blocks++;
-    census_block(block_words.size());
+    census_block(block_words.size(), far3);
     if (beats.size() != CLEN_BEATS || tokens.size() == 0 || tokens[tokens.size() - 1][31:30] != 2'd2) begin
       report_error($sformatf("model gave %0d tokens and %0d beats for block %0d", tokens.size(), beats.size(), framed_blocks));
     end
@@ -485,6 +618,44 @@ module einbeck_lzp_tb;
     block_words.delete();
   endfunction
 
+  // a CTRL write reaches the core's copy within 7 pclk and 5 clk periods of the edge that completes it
+  function automatic realtime ctrl_crossing_ns();
+    return 7.0 * PCLK_PERIOD_NS + 5.0 * period_ns;
+  endfunction
+
+  function automatic void ctrl_record(input logic [1:0] word, input realtime reached);
+    ctrl_word_t entry;
+    while (ctrl_words.size() > 1 && ctrl_words[1].reached <= $realtime) begin
+      void'(ctrl_words.pop_front());
+    end
+    entry.word = word;
+    entry.written = $realtime;
+    entry.reached = reached;
+    ctrl_words.push_back(entry);
+  endfunction
+
+  // a block takes the word that the core's copy holds at its first position: the last word that has surely
+  // reached it, or any later one written by then. Only words with ENABLE set can start a block, and all of these
+  // must agree on FAR3_DROP
+  function automatic bit far3_at_start(output bit far3);
+    int oldest;
+    bit seen[2];
+    oldest = 0;
+    foreach (ctrl_words[index]) begin
+      if (ctrl_words[index].reached <= $realtime) begin
+        oldest = index;
+      end
+    end
+    seen = '{1'b0, 1'b0};
+    for (int index = oldest; index < ctrl_words.size() && ctrl_words[index].written <= $realtime; index++) begin
+      if (ctrl_words[index].word[0]) begin
+        seen[ctrl_words[index].word[1]] = 1'b1;
+      end
+    end
+    far3 = seen[1];
+    return !(seen[0] && seen[1]);
+  endfunction
+
   function automatic void take_position(input lzp_model_pkg::cand_word_t word);
     if (block_words.size() == 0) begin
       if (!starts_allowed) begin
@@ -495,6 +666,9 @@ module einbeck_lzp_tb;
                                cycle - start_cycles[start_cycles.size() - 1]));
       end
       start_cycles.push_back(cycle);
+      if (!far3_at_start(block_far3)) begin
+        report_error($sformatf("block %0d started while a change of FAR3_DROP was crossing, so its setting is open", framed_blocks));
+      end
     end
     block_words.push_back(word);
     if (block_words.size() == BLOCK_POSITIONS || word[152]) begin
@@ -665,6 +839,7 @@ module einbeck_lzp_tb;
   always @(posedge clk) begin
     bit quiet;
     int eob_before;
+    realtime resent;
     cycle++;
 
     if (rst_n === 1'b0) begin
@@ -771,6 +946,18 @@ module einbeck_lzp_tb;
     // the pin reset has reached the ports: the stream in flight is dropped
     if (rst_low_edges == 1) begin
       flush_core();
+      core_reset_start = $realtime;
+    end
+
+    // the core's copy is cleared and CTRL sent again once STATUS.RESET reads 0, 4 pclk periods after the reset,
+    // while a word still crossing at the reset may arrive late
+    if (rst_high_edges == 1) begin
+      resent = $realtime + 4.0 * PCLK_PERIOD_NS + ctrl_crossing_ns();
+      foreach (ctrl_words[index]) begin
+        if (ctrl_words[index].reached > core_reset_start && ctrl_words[index].reached < resent) begin
+          ctrl_words[index].reached = resent;
+        end
+      end
     end
 
     // next inputs; the random source sometimes withdraws a position it offered, which the interface allows
@@ -809,6 +996,18 @@ module einbeck_lzp_tb;
     if (preset_low_edges >= RESET_GRACE) begin
       apb_judged = 1'b1;
     end
+
+    // an APB reset clears CTRL, and the core's copy takes it from R1 on
+    if (preset_low_edges == 1) begin
+      ctrl_record(2'b00, NEVER_NS);
+    end
+    if (preset_high_edges == 2) begin
+      foreach (ctrl_words[index]) begin
+        if (ctrl_words[index].reached == NEVER_NS) begin
+          ctrl_words[index].reached = $realtime + ctrl_crossing_ns();
+        end
+      end
+    end
     if (apb_judged) begin
       if ($isunknown(pready)) begin
         report_error("unknown pready");
@@ -862,6 +1061,9 @@ module einbeck_lzp_tb;
       apb_response_error = pslverr;
       @(posedge pclk);
       apb_completions++;
+      if (apb_request_write && apb_request_addr == ADDR_CTRL && apb_request_strb[0]) begin
+        ctrl_record({REVISION >= 2 && apb_request_data[1], apb_request_data[0]}, $realtime + ctrl_crossing_ns());
+      end
       #(APB_DRIVE_NS);
       psel = 1'b0;
       penable = 1'b0;
@@ -1152,6 +1354,7 @@ module einbeck_lzp_tb;
   endtask
 
   task automatic test_directed();
+    int far3_first;
     watchdog_cycles = 90000;
     strict_bound = 1'b1;
     start_up(MIN_RESET_NS, MIN_RESET_NS);
@@ -1176,6 +1379,21 @@ module einbeck_lzp_tb;
     add_block(KIND_OVERRUN, 700, 1'b1);
     add_block(KIND_LONGEST_TIE, BLOCK_POSITIONS, 1'b0);
     add_block(KIND_LONGEST_TIE, 120, 1'b1);
+
+    // far length-3 blocks. FAR3_DROP is set in the pass of the first, cleared in the pass of the third and set in
+    // that of the fourth, so the second, third and fifth take it, and a block that followed the register instead
+    // of its own copy would differ in its tail
+    far3_first = block_plan.size();
+    repeat (4) begin
+      add_block(KIND_FAR3, BLOCK_POSITIONS, 1'b0);
+    end
+    add_block(KIND_FAR3, control_range(300, 1500), 1'b1);
+    wait_in_pass(far3_first, 300, 1500, 80000);
+    apb_write(ADDR_CTRL, 32'h3, 4'h1, 1'b0);
+    wait_in_pass(far3_first + 2, 300, 1500, 20000);
+    apb_write(ADDR_CTRL, 32'h1, 4'h1, 1'b0);
+    wait_in_pass(far3_first + 3, 300, 1500, 20000);
+    apb_write(ADDR_CTRL, 32'h3, 4'h1, 1'b0);
     wait_drained(85000, "directed");
     print_intervals();
     census_check();
@@ -1427,7 +1645,9 @@ module einbeck_lzp_tb;
         starts_allowed = 1'b0;
         clk_wait(control_range(500, 4000));
         starts_allowed = 1'b1;
-        apb_write(ADDR_CTRL, 32'h1, 4'hf, 1'b0);
+
+        // the blocks after the pause take FAR3_DROP, which is set while none can start
+        apb_write(ADDR_CTRL, 32'h3, 4'hf, 1'b0);
       end
       while (block_plan.size() > 0 || source_queue.size() > 0) begin
         @(posedge clk);
@@ -1525,6 +1745,8 @@ module einbeck_lzp_tb;
   task automatic test_apb();
     logic [31:0] data;
     logic [11:0] other_addresses[$];
+    logic [31:0] ctrl_bits;
+    ctrl_bits = REVISION >= 2 ? 32'h3 : 32'h1;
     watchdog_cycles = 60000;
     rst_n = 1'b0;
     presetn = 1'b0;
@@ -1549,9 +1771,15 @@ module einbeck_lzp_tb;
     apb_write(ADDR_CTRL, 32'h0, 4'he, 1'b0);
     apb_expect(ADDR_CTRL, 32'hffff_ffff, 32'h1, 1'b0, "CTRL after clearing bytes 1 to 3");
     apb_write(ADDR_CTRL, 32'hffff_ffff, 4'hf, 1'b0);
-    apb_expect(ADDR_CTRL, 32'hffff_ffff, 32'h1, 1'b0, "CTRL after writing all ones");
+    apb_expect(ADDR_CTRL, 32'hffff_ffff, ctrl_bits, 1'b0, "CTRL after writing all ones");
+    apb_write(ADDR_CTRL, 32'h0, 4'he, 1'b0);
+    apb_expect(ADDR_CTRL, 32'hffff_ffff, ctrl_bits, 1'b0, "CTRL after clearing bytes 1 to 3 of all ones");
     apb_write(ADDR_CTRL, 32'h0, 4'hf, 1'b0);
     apb_expect(ADDR_CTRL, 32'hffff_ffff, 32'h0, 1'b0, "CTRL after writing zero");
+    apb_write(ADDR_CTRL, 32'hffff_fffe, 4'h1, 1'b0);
+    apb_expect(ADDR_CTRL, 32'hffff_ffff, 32'hffff_fffe & ctrl_bits, 1'b0, "CTRL after writing all ones but ENABLE");
+    apb_write(ADDR_CTRL, 32'h0, 4'h1, 1'b0);
+    apb_expect(ADDR_CTRL, 32'hffff_ffff, 32'h0, 1'b0, "CTRL after writing zero to byte 0");
 
     // read-only registers ignore writes without an error
     apb_write(ADDR_STATUS, 32'hffff_ffff, 4'hf, 1'b0);
@@ -1666,6 +1894,7 @@ module einbeck_lzp_tb;
     endcase
     $display("%0d blocks completed, %0d tokens, %0d cycles", done_blocks, tokens_total, cycle);
     census_tie_report();
+    census_far3_report();
     finish_pass();
   end
 
diff --git a/tb/lzp_tb_pkg.sv b/tb/lzp_tb_pkg.sv
index 8e0b216..0a88ed9 100644
--- a/tb/lzp_tb_pkg.sv
+++ b/tb/lzp_tb_pkg.sv
@@ -23,7 +23,8 @@ package lzp_tb_pkg;
     KIND_LARGE_COUNTS,
     KIND_DIST_NEAR,
     KIND_DIST_FAR,
-    KIND_LONGEST_TIE
+    KIND_LONGEST_TIE,
+    KIND_FAR3
   } block_kind_t;
 
   // xorshift64* generators, so that a seed gives the same stimulus in every simulator
@@ -226,6 +227,8 @@ package lzp_tb_pkg;
     int tie_long[15];
     int tie_twin[15];
     bit tie_literal[15];
+    int far_case;
+    int far_slot;
 
     words.delete();
 
@@ -497,6 +500,50 @@ package lzp_tb_pkg;
           end
         end
 
+        // lone length-3 candidates on both sides of distance 4,096, and far ones of length 4, among literals 32 to
+        // 255. The last 16 positions of a full block hold literals 0 to 31, each so rare that the walk takes a far
+        // match of 3 before three of them. A match of 3 six positions before the end brings the greedy pass to the
+        // position three before the end, where shortening cuts a far candidate to length 3
+        KIND_FAR3: begin
+          far_slot = rand_range(0, 3);
+          if (!stream_last && position >= block_len - 16) begin
+            literal = 8'(rand_range(0, 31));
+            if (position == block_len - 6) begin
+              distance = rand_range(1, 64);
+              fields[far_slot] = cand_field(1'b1, 3, distance);
+            end else if (position == block_len - 3 || position == block_len - 2) begin
+              length = rand_range(block_len - position + 1, MAX_LENGTH);
+              distance = rand_range(4097, MAX_DISTANCE);
+              fields[far_slot] = cand_field(1'b1, length, distance);
+            end
+          end else begin
+            literal = 8'(rand_range(32, 255));
+            far_case = rand_range(0, 99);
+            length = far_case >= 42 && far_case < 58 ? 4 : 3;
+            if (far_case < 12 || (far_case >= 58 && far_case < 64)) begin
+              distance = 4096;
+            end else if (far_case < 24) begin
+              distance = 4097;
+            end else if (far_case < 34) begin
+              distance = rand_range(4098, MAX_DISTANCE);
+            end else if (far_case < 42) begin
+              distance = rand_range(1, 4095);
+            end else begin
+              distance = rand_range(4097, MAX_DISTANCE);
+            end
+            if (far_case < 64) begin
+              fields[far_slot] = random_field(position, block_len, stream_last, 1'b1, length, distance);
+            end
+
+            // a second candidate: far of length 3 beside a far one of 4, or at 4,097 beside 4,096
+            if (far_case >= 50 && far_case < 64) begin
+              far_slot = (far_slot + rand_range(1, 3)) % 4;
+              distance = far_case < 58 ? rand_range(4097, MAX_DISTANCE) : 4097;
+              fields[far_slot] = random_field(position, block_len, stream_last, 1'b1, 3, distance);
+            end
+          end
+        end
+
         // candidates that run past the last position, which the interface forbids
         KIND_OVERRUN: begin
           if (rand_percent(70)) begin
diff --git a/tests/unit/lzp_apb_tb.sv b/tests/unit/lzp_apb_tb.sv
index 3ba4875..737ff3f 100644
--- a/tests/unit/lzp_apb_tb.sv
+++ b/tests/unit/lzp_apb_tb.sv
@@ -6,6 +6,7 @@ module lzp_apb_tb;
   localparam logic [11:0] ADDR_STATUS = 12'h004;
   localparam logic [11:0] ADDR_BLOCKS = 12'h008;
   localparam logic [11:0] ADDR_REVISION = 12'h00c;
+  localparam logic [31:0] REVISION = 32'd2;
 
   // minimum reset lengths at the pins, in cycles of each clock
   localparam int CORE_RESET_CYCLES = 24;
@@ -35,11 +36,13 @@ module lzp_apb_tb;
   logic        pslverr;
 
   logic        ctrl_enable;
+  logic        ctrl_far3_drop;
   logic        ctrl_written;
   logic        core_in_reset;
   logic        status_idle;
   logic [31:0] status_blocks;
   logic        core_enable;
+  logic        core_far3_drop;
 
   // core side model
   logic        core_idle;
@@ -77,6 +80,7 @@ module lzp_apb_tb;
     .prdata       (prdata),
     .pslverr      (pslverr),
     .ctrl_enable  (ctrl_enable),
+    .ctrl_far3_drop(ctrl_far3_drop),
     .ctrl_written (ctrl_written),
     .core_in_reset(core_in_reset),
     .status_idle  (status_idle),
@@ -87,11 +91,13 @@ module lzp_apb_tb;
     .pclk         (pclk),
     .prst_n       (prst_n),
     .ctrl_enable  (ctrl_enable),
+    .ctrl_far3_drop(ctrl_far3_drop),
     .ctrl_written (ctrl_written),
     .core_in_reset(core_in_reset),
     .clk          (clk),
     .rst_n        (rst_n),
-    .core_enable  (core_enable)
+    .core_enable  (core_enable),
+    .core_far3_drop(core_far3_drop)
   );
 
   lzp_status_cdc u_status_cdc (
@@ -156,8 +162,23 @@ module lzp_apb_tb;
 
   always @(posedge clk) begin
     rst_n_last <= rst_n;
-    if (!rst_n && !rst_n_last && core_enable) begin
-      $display("ERROR: %0t core copy of ENABLE high in core reset", $time);
+    if (!rst_n && !rst_n_last && (core_enable || core_far3_drop)) begin
+      $display("ERROR: %0t core copy of CTRL not 0 in core reset", $time);
+      errors++;
+    end
+  end
+
+  // words that CTRL held since the mark: the core copy must hold one of them, never a mix of two
+  logic [3:0] ctrl_held;
+  bit         held_check;
+
+  always @(negedge pclk) begin
+    ctrl_held[{ctrl_far3_drop, ctrl_enable}] = 1'b1;
+  end
+
+  always @(negedge clk) begin
+    if (held_check && rst_n && !ctrl_held[{core_far3_drop, core_enable}]) begin
+      $display("ERROR: %0t core copy %b%b is no word that CTRL held (%b)", $time, core_far3_drop, core_enable, ctrl_held);
       errors++;
     end
   end
@@ -218,11 +239,11 @@ module lzp_apb_tb;
     end
   endtask
 
-  // core copy must reach the value within the bound
-  task automatic wait_core_enable(input logic expected, input real bound_ns, output real taken_ns);
+  // core copy of ENABLE and FAR3_DROP must reach the value within the bound
+  task automatic wait_core_copy(input logic [1:0] expected, input real bound_ns, output real taken_ns);
     realtime start;
     start = $realtime;
-    while (core_enable !== expected || !rst_n) begin
+    while ({core_far3_drop, core_enable} !== expected || !rst_n) begin
       @(posedge clk);
       if ($realtime - start > bound_ns) begin
         $display("ERROR: %0t core copy not %b after %0.1f ns", $time, expected, bound_ns);
@@ -234,12 +255,12 @@ module lzp_apb_tb;
     taken_ns = $realtime - start;
   endtask
 
-  task automatic write_ctrl(input logic value);
+  task automatic write_ctrl(input logic [1:0] value);
     real taken;
-    check_write(ADDR_CTRL, {31'($urandom), value}, 4'b0001, 1'b0);
+    check_write(ADDR_CTRL, {30'($urandom), value}, 4'b0001, 1'b0);
     fork
       apb_idle();
-      wait_core_enable(value, CTRL_BOUND_NS, taken);
+      wait_core_copy(value, CTRL_BOUND_NS, taken);
     join
     if (taken > ctrl_worst_ns) begin
       ctrl_worst_ns = taken;
@@ -264,14 +285,14 @@ module lzp_apb_tb;
   endtask
 
   // after any reset, the core copy must settle to CTRL as read back
-  task automatic check_settled(input logic expected_ctrl);
+  task automatic check_settled(input logic [1:0] expected_ctrl);
     real taken;
     wait (prst_n && rst_n);
-    wait_core_enable(expected_ctrl, RESET_BOUND_NS, taken);
+    wait_core_copy(expected_ctrl, RESET_BOUND_NS, taken);
     if (taken > reset_worst_ns) begin
       reset_worst_ns = taken;
     end
-    check_read(ADDR_CTRL, {31'd0, expected_ctrl}, 1'b0);
+    check_read(ADDR_CTRL, {30'd0, expected_ctrl}, 1'b0);
     apb_idle();
   endtask
 
@@ -293,6 +314,7 @@ module lzp_apb_tb;
     real taken;
 
     errors = 0;
+    held_check = 1'b0;
     accesses = 0;
     ctrl_checks = 0;
     ctrl_worst_ns = 0.0;
@@ -316,10 +338,10 @@ module lzp_apb_tb;
     check_read(ADDR_CTRL, 32'd0, 1'b0);
     check_read(ADDR_STATUS, 32'h2, 1'b0);
     check_read(ADDR_BLOCKS, 32'd0, 1'b0);
-    check_read(ADDR_REVISION, 32'd1, 1'b0);
+    check_read(ADDR_REVISION, REVISION, 1'b0);
     apb_idle();
-    if (core_enable !== 1'b0) begin
-      $display("ERROR: core copy high after reset");
+    if (core_enable !== 1'b0 || core_far3_drop !== 1'b0) begin
+      $display("ERROR: core copy not 0 after reset");
       errors++;
     end
 
@@ -335,24 +357,28 @@ module lzp_apb_tb;
     apb_idle();
 
     // CTRL write, strobes, and read-only registers
-    write_ctrl(1'b1);
+    write_ctrl(2'b01);
     check_read(ADDR_CTRL, 32'd1, 1'b0);
     check_write(ADDR_CTRL, 32'd0, 4'b1110, 1'b0);
     check_read(ADDR_CTRL, 32'd1, 1'b0);
     check_write(ADDR_CTRL, 32'hffff_fffe, 4'b0000, 1'b0);
     check_read(ADDR_CTRL, 32'd1, 1'b0);
     check_write(ADDR_CTRL, 32'hffff_fffe, 4'b0001, 1'b0);
-    check_read(ADDR_CTRL, 32'd0, 1'b0);
+    check_read(ADDR_CTRL, 32'd2, 1'b0);
     check_write(ADDR_CTRL, 32'h0000_0003, 4'b0001, 1'b0);
+    check_read(ADDR_CTRL, 32'd3, 1'b0);
+    check_write(ADDR_CTRL, 32'hffff_fffc, 4'b1110, 1'b0);
+    check_read(ADDR_CTRL, 32'd3, 1'b0);
+    check_write(ADDR_CTRL, 32'hffff_fffd, 4'b0001, 1'b0);
     check_read(ADDR_CTRL, 32'd1, 1'b0);
     check_write(ADDR_STATUS, 32'hffff_ffff, 4'hf, 1'b0);
     check_write(ADDR_BLOCKS, 32'hffff_ffff, 4'hf, 1'b0);
     check_write(ADDR_REVISION, 32'hffff_ffff, 4'hf, 1'b0);
     check_read(ADDR_STATUS, 32'h2, 1'b0);
     check_read(ADDR_BLOCKS, 32'd0, 1'b0);
-    check_read(ADDR_REVISION, 32'd1, 1'b0);
+    check_read(ADDR_REVISION, REVISION, 1'b0);
     apb_idle();
-    wait_core_enable(1'b1, CTRL_BOUND_NS, taken);
+    wait_core_copy(2'b01, CTRL_BOUND_NS, taken);
 
     // status while the core counts
     core_counting = 1'b1;
@@ -372,15 +398,19 @@ module lzp_apb_tb;
     check_status_frozen();
 
     // random CTRL writes at random phases, some back to back
+    held_check = 1'b1;
     for (int i = 0; i < 100; i++) begin
+      ctrl_held = 4'd0;
+      ctrl_held[{ctrl_far3_drop, ctrl_enable}] = 1'b1;
       repeat ($urandom_range(5)) @(negedge clk);
       if ($urandom_range(3) == 0) begin
         check_write(ADDR_CTRL, 32'($urandom), 4'b0001, 1'b0);
       end
-      write_ctrl(1'($urandom));
+      write_ctrl(2'($urandom));
       apb_idle();
     end
-    write_ctrl(1'b1);
+    held_check = 1'b0;
+    write_ctrl(2'b11);
     apb_idle();
 
     // core reset alone, long: STATUS and BLOCKS show it, CTRL comes back
@@ -390,20 +420,20 @@ module lzp_apb_tb;
         repeat (10) @(negedge pclk);
         check_read(ADDR_STATUS, 32'h1, 1'b0);
         check_read(ADDR_BLOCKS, 32'd0, 1'b0);
-        check_read(ADDR_CTRL, 32'd1, 1'b0);
+        check_read(ADDR_CTRL, 32'd3, 1'b0);
         apb_idle();
       end
     join
-    check_settled(1'b1);
+    check_settled(2'b11);
     check_status_frozen();
 
     // core reset alone at its minimum length, in each phase of a CTRL transfer
     for (int i = 0; i < 60; i++) begin
-      logic target;
-      target = 1'($urandom);
+      logic [1:0] target;
+      target = 2'($urandom);
       fork
         begin
-          check_write(ADDR_CTRL, {31'd0, target}, 4'b0001, 1'b0);
+          check_write(ADDR_CTRL, {30'd0, target}, 4'b0001, 1'b0);
           apb_idle();
         end
         begin
@@ -417,23 +447,23 @@ module lzp_apb_tb;
     // an access in the first cycle after a core reset ends
     core_reset(CORE_RESET_CYCLES);
     @(posedge rst_n);
-    check_read(ADDR_CTRL, {31'd0, ctrl_enable}, 1'b0);
+    check_read(ADDR_CTRL, {30'd0, ctrl_far3_drop, ctrl_enable}, 1'b0);
     apb_idle();
-    check_settled(ctrl_enable);
+    check_settled({ctrl_far3_drop, ctrl_enable});
 
     // APB reset alone clears CTRL and with it the core copy
-    write_ctrl(1'b1);
+    write_ctrl(2'b11);
     apb_idle();
     core_counting = 1'b1;
     apb_reset(APB_RESET_CYCLES);
-    check_settled(1'b0);
+    check_settled(2'b00);
     check_status_frozen();
 
     // APB reset in each phase of a CTRL transfer
     for (int i = 0; i < 60; i++) begin
       fork
         begin
-          check_write(ADDR_CTRL, 32'd1, 4'b0001, 1'b0);
+          check_write(ADDR_CTRL, 32'd3, 4'b0001, 1'b0);
           apb_idle();
         end
         begin
@@ -441,7 +471,7 @@ module lzp_apb_tb;
           apb_reset(APB_RESET_CYCLES + $urandom_range(2));
         end
       join
-      check_settled(1'b0);
+      check_settled(2'b00);
     end
 
     // an access in the first cycle after the APB reset pin rises, answered once the port leaves reset
@@ -453,7 +483,7 @@ module lzp_apb_tb;
     penable = 1'b0;
     pwrite = 1'b1;
     paddr = ADDR_CTRL;
-    pwdata = 32'd1;
+    pwdata = 32'd3;
     pstrb = 4'b0001;
     @(negedge pclk);
     penable = 1'b1;
@@ -468,20 +498,20 @@ module lzp_apb_tb;
       $display("ERROR: access at the reset release: err %b waits %0d", error, waits);
       errors++;
     end
-    check_read(ADDR_CTRL, 32'd1, 1'b0);
+    check_read(ADDR_CTRL, 32'd3, 1'b0);
     apb_idle();
-    wait_core_enable(1'b1, CTRL_BOUND_NS, taken);
+    wait_core_copy(2'b11, CTRL_BOUND_NS, taken);
 
     // and in the first cycle after the synchronized APB reset ends
     apb_reset(APB_RESET_CYCLES);
     @(posedge prst_n);
     check_read(ADDR_CTRL, 32'd0, 1'b0);
     apb_idle();
-    check_settled(1'b0);
+    check_settled(2'b00);
 
     // both resets together, at random offsets from each other and from a CTRL write
     for (int i = 0; i < 30; i++) begin
-      write_ctrl(1'b1);
+      write_ctrl(2'b11);
       apb_idle();
       fork
         apb_reset(APB_RESET_CYCLES + $urandom_range(3));
@@ -490,7 +520,7 @@ module lzp_apb_tb;
           core_reset(CORE_RESET_CYCLES + $urandom_range(40));
         end
       join
-      check_settled(1'b0);
+      check_settled(2'b00);
     end
     check_status_frozen();
 
diff --git a/tests/unit/lzp_greedy_tb.sv b/tests/unit/lzp_greedy_tb.sv
index d901123..fc628b9 100644
--- a/tests/unit/lzp_greedy_tb.sv
+++ b/tests/unit/lzp_greedy_tb.sv
@@ -59,6 +59,7 @@ module lzp_greedy_tb;
     .cand_ready     (cand_ready),
     .start_ok       (start_ok),
     .hist_ready     (hist_ready),
+    .far3_drop      (1'b0),
     .block_begin    (block_begin),
     .accepted       (accepted),
     .in_pass        (in_pass),
diff --git a/tests/unit/lzp_input_far3_tb.f b/tests/unit/lzp_input_far3_tb.f
new file mode 100644
index 0000000..cc75f78
--- /dev/null
+++ b/tests/unit/lzp_input_far3_tb.f
@@ -0,0 +1,3 @@
+rtl/lzp_pkg.sv
+rtl/lzp_input.sv
+tests/unit/lzp_input_far3_tb.sv
diff --git a/tests/unit/lzp_input_far3_tb.sv b/tests/unit/lzp_input_far3_tb.sv
new file mode 100644
index 0000000..ce0966f
--- /dev/null
+++ b/tests/unit/lzp_input_far3_tb.sv
@@ -0,0 +1,317 @@
+`timescale 1ns / 1ps
+
+module lzp_input_far3_tb;
+  import lzp_pkg::*;
+
+  parameter int NUM_CAND = 4;
+  localparam int BLOCKS = 6;
+
+  logic                   clk;
+  logic                   rst_n;
+  logic                   cand_valid;
+  logic [159:0]           cand_data;
+  logic                   cand_ready;
+  logic                   far3_drop;
+  logic                   block_begin;
+  logic [11:0]            accepted;
+  logic                   in_pass;
+  logic                   stalled;
+  logic                   pos_valid;
+  logic [10:0]            pos_index;
+  logic                   pos_end;
+  logic                   pos_stream_last;
+  logic [7:0]             pos_literal;
+  logic [NUM_CAND*24-1:0] pos_cand;
+
+  lzp_input #(
+    .NUM_CAND(NUM_CAND)
+  ) u_input (
+    .clk            (clk),
+    .rst_n          (rst_n),
+    .rst_n_clocked  (rst_n),
+    .cand_valid     (cand_valid),
+    .cand_data      (cand_data),
+    .cand_ready     (cand_ready),
+    .start_ok       (1'b1),
+    .hist_ready     (1'b1),
+    .far3_drop      (far3_drop),
+    .block_begin    (block_begin),
+    .accepted       (accepted),
+    .in_pass        (in_pass),
+    .stalled        (stalled),
+    .pos_valid      (pos_valid),
+    .pos_index      (pos_index),
+    .pos_end        (pos_end),
+    .pos_stream_last(pos_stream_last),
+    .pos_literal    (pos_literal),
+    .pos_cand       (pos_cand)
+  );
+
+  initial begin
+    clk = 1'b0;
+    forever #0.625 clk = ~clk;
+  end
+
+  // far3 setting that each block must take at its first position
+  localparam logic BLOCK_FAR3 [BLOCKS] = '{1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1};
+
+  logic [159:0] words [BLOCK_POSITIONS];
+
+  // positions in flight: the word, its index and the setting of its block
+  logic [159:0] flight_word [64];
+  int           flight_index [64];
+  logic         flight_far3 [64];
+  int           flight_head;
+  int           flight_tail;
+
+  int errors;
+  int positions_checked;
+  logic block_far3;
+  int block_index;
+
+  // cases seen, by block setting: length 3 at 4,096, length 3 at 4,097,
+  // length 4 at a far distance, and shortened to 3 at a far distance
+  int seen_near_limit [2];
+  int seen_over_limit [2];
+  int seen_far_length4 [2];
+  int seen_far_shortened [2];
+
+  // candidate after shortening and the far length-3 rule, from the specification
+  function automatic logic [23:0] expected_field(input logic [23:0] field, input int index, input logic far3);
+    int room;
+    int length;
+    logic [23:0] result;
+    room = BLOCK_POSITIONS - index;
+    length = int'(field[22:15]) + 3;
+    result = field;
+    if (length > room) begin
+      if (room < 3) begin
+        result[23] = 1'b0;
+      end else begin
+        result[22:15] = 8'(room - 3);
+      end
+    end
+    if (far3 && result[22:15] == 8'd0 && int'(field[14:0]) + 1 > 4096) begin
+      result[23] = 1'b0;
+    end
+    return result;
+  endfunction
+
+  function automatic logic [23:0] make_field(input int length, input int distance);
+    return {1'b1, 8'(length - 3), 15'(distance - 1)};
+  endfunction
+
+  // one full block: directed fields cycled over the candidates, random ones between,
+  // and directed shortening cases at the block end
+  task automatic make_block(input int number);
+    for (int p = 0; p < BLOCK_POSITIONS; p++) begin
+      logic [159:0] word;
+      word = {$urandom, $urandom, $urandom, $urandom, $urandom};
+      word[152] = 1'b0;
+      for (int i = 0; i < 6; i++) begin
+        logic [23:0] field;
+        case ((p + i + number) % 8)
+          0: field = make_field(3, 4096);
+          1: field = make_field(3, 4097);
+          2: field = make_field(4, $urandom_range(32768, 4097));
+          3: field = make_field(3, $urandom_range(32768, 4097));
+          4: field = make_field(3, $urandom_range(4096, 1));
+          5: field = make_field(4, $urandom_range(4096, 1));
+          default: field = make_field($urandom_range(258, 3), $urandom_range(32768, 1));
+        endcase
+        if (p > 2030) begin
+          field[22:15] = 8'($urandom_range(12, 0));
+        end
+        if ($urandom_range(9) == 0) begin
+          field[23] = 1'b0;
+        end
+        word[8 + 24 * i +: 24] = field;
+      end
+      words[p] = word;
+    end
+
+    // at 2,044 a length of 10 becomes 4, at 2,045 it becomes 3
+    words[2044][8 +: 24] = make_field(10, 5000);
+    words[2044][32 +: 24] = make_field(258, 4097);
+    words[2045][8 +: 24] = make_field(10, 5000);
+    words[2045][32 +: 24] = make_field(10, 4096);
+    words[2045][56 +: 24] = make_field(258, 4097);
+    words[2045][80 +: 24] = make_field(3, 32768);
+  endtask
+
+  // source: FAR3_DROP is the inverse of the block's setting until the first position,
+  // set in its cycle, and random afterwards
+  task automatic send_block(input logic far3);
+    int p;
+    @(negedge clk);
+    cand_valid = 1'b0;
+    far3_drop = ~far3;
+    #0.1;
+    while (!cand_ready) begin
+      @(negedge clk);
+      far3_drop = ~far3;
+      #0.1;
+    end
+    @(negedge clk);
+    cand_valid = 1'b1;
+    cand_data = words[0];
+    far3_drop = far3;
+    p = 0;
+    while (p < BLOCK_POSITIONS) begin
+      #0.1;
+      if (cand_valid && cand_ready) begin
+        if (!in_pass) begin
+          block_far3 = far3_drop;
+          block_index = 0;
+        end
+        flight_word[flight_tail % 64] = cand_data;
+        flight_index[flight_tail % 64] = block_index;
+        flight_far3[flight_tail % 64] = block_far3;
+        flight_tail++;
+        block_index++;
+        p++;
+      end
+      @(negedge clk);
+      far3_drop = 1'($urandom);
+      if (p < BLOCK_POSITIONS && $urandom_range(9) != 0) begin
+        cand_valid = 1'b1;
+        cand_data = words[p];
+      end else begin
+        cand_valid = 1'b0;
+        cand_data = {$urandom, $urandom, $urandom, $urandom, $urandom};
+      end
+    end
+    cand_valid = 1'b0;
+  endtask
+
+  // output check
+  always @(negedge clk) begin
+    if (rst_n && pos_valid) begin
+      logic [159:0] word;
+      int index;
+      logic far3;
+      if (flight_head == flight_tail) begin
+        $display("ERROR: %0t position %0d with none in flight", $time, pos_index);
+        errors++;
+      end else begin
+        word = flight_word[flight_head % 64];
+        index = flight_index[flight_head % 64];
+        far3 = flight_far3[flight_head % 64];
+        flight_head++;
+        if (int'(pos_index) != index || pos_literal !== word[7:0]) begin
+          $display("ERROR: %0t position %0d literal %h, expected position %0d literal %h", $time, pos_index,
+                   pos_literal, index, word[7:0]);
+          errors++;
+        end
+        for (int i = 0; i < NUM_CAND; i++) begin
+          logic [23:0] field;
+          logic [23:0] result;
+          logic [23:0] expected;
+          int length;
+          int short_length;
+          int distance;
+          field = word[8 + 24 * i +: 24];
+          result = pos_cand[24 * i +: 24];
+          expected = expected_field(field, index, far3);
+          if (result !== expected) begin
+            $display("ERROR: %0t position %0d candidate %0d far3 %b: got %h, expected %h (input %h)", $time, index, i,
+                     far3, result, expected, field);
+            errors++;
+          end
+
+          // the four cases, checked on their own
+          length = int'(field[22:15]) + 3;
+          short_length = length < BLOCK_POSITIONS - index ? length : BLOCK_POSITIONS - index;
+          distance = int'(field[14:0]) + 1;
+          if (field[23] && short_length >= 3) begin
+            if (short_length == 3 && distance == 4096) begin
+              seen_near_limit[far3]++;
+              if (result[23] !== 1'b1) begin
+                $display("ERROR: %0t position %0d candidate %0d: length 3 at 4,096 dropped", $time, index, i);
+                errors++;
+              end
+            end
+            if (short_length == 3 && distance == 4097 && length == 3) begin
+              seen_over_limit[far3]++;
+              if (result[23] !== ~far3) begin
+                $display("ERROR: %0t position %0d candidate %0d far3 %b: length 3 at 4,097 valid %b", $time, index, i,
+                         far3, result[23]);
+                errors++;
+              end
+            end
+            if (short_length == 4 && distance > 4096) begin
+              seen_far_length4[far3]++;
+              if (result[23] !== 1'b1) begin
+                $display("ERROR: %0t position %0d candidate %0d: length 4 at %0d dropped", $time, index, i, distance);
+                errors++;
+              end
+            end
+            if (short_length == 3 && length > 3 && distance > 4096) begin
+              seen_far_shortened[far3]++;
+              if (result[23] !== ~far3 || result[22:15] !== 8'd0) begin
+                $display("ERROR: %0t position %0d candidate %0d far3 %b: shortened to 3 at %0d, got %h", $time, index,
+                         i, far3, distance, result);
+                errors++;
+              end
+            end
+          end
+        end
+        positions_checked++;
+      end
+    end
+  end
+
+  initial begin
+    errors = 0;
+    positions_checked = 0;
+    flight_head = 0;
+    flight_tail = 0;
+    block_far3 = 1'b0;
+    block_index = 0;
+    seen_near_limit = '{0, 0};
+    seen_over_limit = '{0, 0};
+    seen_far_length4 = '{0, 0};
+    seen_far_shortened = '{0, 0};
+    rst_n = 1'b0;
+    cand_valid = 1'b0;
+    cand_data = '0;
+    far3_drop = 1'b0;
+    repeat (8) @(negedge clk);
+    rst_n = 1'b1;
+
+    for (int b = 0; b < BLOCKS; b++) begin
+      make_block(b);
+      send_block(BLOCK_FAR3[b]);
+    end
+    repeat (8) @(negedge clk);
+
+    if (flight_head != flight_tail) begin
+      $display("ERROR: %0d positions never left the input stage", flight_tail - flight_head);
+      errors++;
+    end
+    for (int far3 = 0; far3 < 2; far3++) begin
+      if (seen_near_limit[far3] == 0 || seen_over_limit[far3] == 0 || seen_far_length4[far3] == 0 ||
+          seen_far_shortened[far3] == 0) begin
+        $display("ERROR: far3 %0d: a case was not reached (%0d %0d %0d %0d)", far3, seen_near_limit[far3],
+                 seen_over_limit[far3], seen_far_length4[far3], seen_far_shortened[far3]);
+        errors++;
+      end
+    end
+    $display("far3 0: %0d at 4,096, %0d at 4,097, %0d far length 4, %0d far shortened to 3", seen_near_limit[0],
+             seen_over_limit[0], seen_far_length4[0], seen_far_shortened[0]);
+    $display("far3 1: %0d at 4,096, %0d at 4,097, %0d far length 4, %0d far shortened to 3", seen_near_limit[1],
+             seen_over_limit[1], seen_far_length4[1], seen_far_shortened[1]);
+    if (errors == 0) begin
+      $display("PASS: NUM_CAND %0d, %0d blocks, %0d positions", NUM_CAND, BLOCKS, positions_checked);
+    end else begin
+      $fatal(1, "FAIL: %0d errors", errors);
+    end
+    $finish;
+  end
+
+  initial begin
+    #200000;
+    $fatal(1, "FAIL: timeout");
+  end
+
+endmodule
