diff --git a/rtl/lzp_apb.sv b/rtl/lzp_apb.sv
index f6647bb..4208e13 100644
--- a/rtl/lzp_apb.sv
+++ b/rtl/lzp_apb.sv
@@ -23,7 +23,7 @@ module lzp_apb (
   localparam logic [11:0] ADDR_STATUS = 12'h004;
   localparam logic [11:0] ADDR_BLOCKS = 12'h008;
   localparam logic [11:0] ADDR_REVISION = 12'h00c;
-  localparam logic [31:0] REVISION = 32'd0;
+  localparam logic [31:0] REVISION = 32'd1;
 
   logic        psel_q;
   logic        penable_q;
diff --git a/rtl/lzp_dp.sv b/rtl/lzp_dp.sv
index 815088a..9a03369 100644
--- a/rtl/lzp_dp.sv
+++ b/rtl/lzp_dp.sv
@@ -129,6 +129,8 @@ module lzp_dp
   logic        item_valid [ITEMS];
   logic [7:0]  item_len_m3 [ITEMS];
   logic [14:0] item_dist_m1 [ITEMS];
+  logic [NUM_CAND-1:0] e2_len_at_least [NUM_CAND];
+  int          item_source [ITEMS];
   logic        root_take;
 
   // e3
@@ -360,26 +362,49 @@ module lzp_dp
     e2_lit_cost <= e1_lit_cost;
   end
 
-  // e2: minimum over the candidates up to the two inputs of the root node, lowest index on
-  // equal cost
+  // The length compares for the ties in e2 are registered from e1, because a compare in e2 sits in
+  // series before the node that it breaks the tie of. Only the pairs that can meet in a node are read.
+  always_ff @(posedge clk) begin
+    for (int a = 0; a < NUM_CAND; a++) begin
+      for (int b = 0; b < NUM_CAND; b++) begin
+        e2_len_at_least[a][b] <= e1_len_m3[a] >= e1_len_m3[b];
+      end
+    end
+  end
+
+  // e2: minimum over the candidates up to the two inputs of the root node, the longer match
+  // and then the lower index on equal cost
   for (genvar j = 0; j < NUM_CAND; j++) begin : g_leaf
     assign item_cost[j] = e2_cost[j];
     assign item_valid[j] = e2_cand_valid[j];
     assign item_len_m3[j] = e2_len_m3[j];
     assign item_dist_m1[j] = e2_dist_m1[j];
+    assign item_source[j] = j;
   end
 
   for (genvar k = 0; k < NODES - 1; k++) begin : g_min
     localparam int A = node_input(k, 0);
     localparam int B = node_input(k, 1);
+    logic tie_take_a;
     logic take_a;
 
+    always_comb begin
+      tie_take_a = 1'b0;
+      for (int a = 0; a < NUM_CAND; a++) begin
+        for (int b = 0; b < NUM_CAND; b++) begin
+          if (item_source[A] == a && item_source[B] == b) begin
+            tie_take_a = e2_len_at_least[a][b];
+          end
+        end
+      end
+    end
+
     lzp_min_node u_min (
       .a_cost    (item_cost[A]),
       .a_valid   (item_valid[A]),
       .b_cost    (item_cost[B]),
       .b_valid   (item_valid[B]),
-      .tie_take_a(1'b1),
+      .tie_take_a(tie_take_a),
       .take_a    (take_a)
     );
 
@@ -387,6 +412,7 @@ module lzp_dp
     assign item_valid[NUM_CAND + k] = item_valid[A] || item_valid[B];
     assign item_len_m3[NUM_CAND + k] = take_a ? item_len_m3[A] : item_len_m3[B];
     assign item_dist_m1[NUM_CAND + k] = take_a ? item_dist_m1[A] : item_dist_m1[B];
+    assign item_source[NUM_CAND + k] = take_a ? item_source[A] : item_source[B];
   end
 
   always_ff @(posedge clk) begin
@@ -403,15 +429,15 @@ module lzp_dp
   end
 
   // e3: the root node of the minimum, and the literal step against both of its inputs, which
-  // keeps the root compare out of the one-cycle loop. The literal wins on equal cost. The cost
-  // register reads zero at the first position of a walk, because it is cleared in every cycle
-  // without a position in e3.
+  // keeps the root compare out of the one-cycle loop. A match wins over the literal on equal
+  // cost. The cost register reads zero at the first position of a walk, because it is cleared
+  // in every cycle without a position in e3.
   lzp_min_node u_min_root (
     .a_cost    (e3_a_cost),
     .a_valid   (e3_a_valid),
     .b_cost    (e3_b_cost),
     .b_valid   (e3_b_valid),
-    .tie_take_a(1'b1),
+    .tie_take_a(e3_a_len_m3 >= e3_b_len_m3),
     .take_a    (root_take)
   );
 
@@ -422,7 +448,7 @@ module lzp_dp
     .a_valid   (1'b1),
     .b_cost    (e3_a_cost),
     .b_valid   (e3_a_valid),
-    .tie_take_a(1'b1),
+    .tie_take_a(1'b0),
     .take_a    (literal_beats_a)
   );
 
@@ -431,7 +457,7 @@ module lzp_dp
     .a_valid   (1'b1),
     .b_cost    (e3_b_cost),
     .b_valid   (e3_b_valid),
-    .tie_take_a(1'b1),
+    .tie_take_a(1'b0),
     .take_a    (literal_beats_b)
   );
 
diff --git a/tb/einbeck_lzp_tb.sv b/tb/einbeck_lzp_tb.sv
index 7a878c2..02bcc24 100644
--- a/tb/einbeck_lzp_tb.sv
+++ b/tb/einbeck_lzp_tb.sv
@@ -4,6 +4,8 @@ module einbeck_lzp_tb;
 
   import lzp_tb_pkg::*;
 
+  // 0 for the base, 1 with the longest-tie rule of ECO 1
+  localparam int REVISION = 1;
   localparam int NUM_CAND = 6;
   localparam int TOKEN_BOUND = 900;
   localparam int CLEN_BEATS = 20;
@@ -175,6 +177,16 @@ module einbeck_lzp_tb;
   int census_no_distance = 0;
   int census_one_distance = 0;
 
+  // ties met on the parse path, where the revisions differ or where only the index decides
+  int census_path_literal_ties[NUM_CAND];
+  int census_path_moves[NUM_CAND][NUM_CAND];
+  int census_path_index_ties = 0;
+  int census_path_end_literal_ties = 0;
+  int census_path_end_moves = 0;
+  int census_path_literal_multi = 0;
+  int census_split_blocks = 0;
+  int census_blocks = 0;
+
   // protocol history
   logic prev_tok_valid = 1'b0;
   logic prev_tok_ready = 1'b0;
@@ -227,6 +239,10 @@ module einbeck_lzp_tb;
   function automatic void census_clear();
     foreach (census_pair_ties[first, second]) begin
       census_pair_ties[first][second] = 0;
+      census_path_moves[first][second] = 0;
+    end
+    foreach (census_path_literal_ties[slot]) begin
+      census_path_literal_ties[slot] = 0;
     end
     foreach (census_short[length, phase]) begin
       census_short[length][phase] = 0;
@@ -254,9 +270,17 @@ module einbeck_lzp_tb;
     bit any;
     int used_distances;
     bit single_length;
+    int choice_lengths[$];
+    int choice_distances[$];
+    int next_visit;
+    int first_tied;
+    int longest_tied;
+    int index_tied;
     lzp_model_pkg::last_costs(costs);
     lzp_model_pkg::last_cost_lengths(ll_lengths, dist_lengths);
     lzp_model_pkg::last_final_lengths(final_ll, final_dist);
+    lzp_model_pkg::last_choices(choice_lengths, choice_distances);
+    next_visit = 0;
     if (costs.size() != n + 1) begin
       report_error($sformatf("model gave %0d costs for a block of %0d positions", costs.size(), n));
       return;
@@ -308,6 +332,43 @@ module einbeck_lzp_tb;
             end
           end
         end
+
+        // on the path: the base takes the literal, then the first tied candidate, ECO 1 the longest tied match
+        if (position == next_visit) begin
+          first_tied = -1;
+          longest_tied = -1;
+          for (int slot = 0; slot < NUM_CAND; slot++) begin
+            if (eligible[slot] && step[slot] == best_cost) begin
+              if (first_tied < 0) begin
+                first_tied = slot;
+              end
+              if (longest_tied < 0 || length[slot] > length[longest_tied]) begin
+                longest_tied = slot;
+              end
+            end
+          end
+          index_tied = 0;
+          for (int slot = longest_tied + 1; slot < NUM_CAND; slot++) begin
+            if (eligible[slot] && step[slot] == best_cost && length[slot] == length[longest_tied]
+                && distance[slot] != distance[longest_tied]) begin
+              index_tied = 1;
+            end
+          end
+          if (literal_step == best_cost) begin
+            census_path_literal_ties[longest_tied]++;
+            census_path_literal_multi += first_tied != longest_tied && length[first_tied] != length[longest_tied];
+            census_path_end_literal_ties += position + length[longest_tied] == n;
+          end else if (literal_step > best_cost) begin
+            if (first_tied != longest_tied) begin
+              census_path_moves[first_tied][longest_tied]++;
+              census_path_end_moves += position + length[longest_tied] == n;
+            end
+            census_path_index_ties += index_tied;
+          end
+        end
+      end
+      if (position == next_visit) begin
+        next_visit += choice_lengths[position] == 0 ? 1 : choice_lengths[position];
       end
     end
     foreach (final_ll[symbol]) begin
@@ -331,14 +392,51 @@ module einbeck_lzp_tb;
     end
   endfunction
 
+  function automatic void census_tie_report();
+    string literals;
+    string moves;
+    literals = "";
+    moves = "";
+    for (int slot = 0; slot < NUM_CAND; slot++) begin
+      literals = {literals, $sformatf(" %0d:%0d", slot, census_path_literal_ties[slot])};
+    end
+    for (int first = 0; first < NUM_CAND; first++) begin
+      for (int second = first + 1; second < NUM_CAND; second++) begin
+        moves = {moves, $sformatf(" %0d-%0d:%0d", first, second, census_path_moves[first][second])};
+      end
+    end
+    $display("census: on the path, literal ties by longest tied candidate%s, first to longest tied candidate%s, %0d ties decided by index",
+             literals, moves, census_path_index_ties);
+    $display("census: %0d literal ties and %0d moves to a longer match that ends the block", census_path_end_literal_ties,
+             census_path_end_moves);
+    $display("census: %0d literal ties with tied candidates of different lengths", census_path_literal_multi);
+    $display("census: %0d of %0d blocks parse differently under revision %0d", census_split_blocks, census_blocks, REVISION >= 1 ? 0 : 1);
+  endfunction
+
   // the directed run must have met every case it was written for
   function automatic void census_check();
     string pairs;
     int short_missing;
     int end_missing;
     int pair_missing;
+    int tie_missing;
     pairs = "";
     pair_missing = 0;
+    tie_missing = 0;
+    for (int first = 0; first < NUM_CAND; first++) begin
+      if (census_path_literal_ties[first] == 0) begin
+        tie_missing++;
+      end
+      for (int second = first + 1; second < NUM_CAND; second++) begin
+        if (census_path_moves[first][second] == 0) begin
+          tie_missing++;
+        end
+      end
+    end
+    if (census_path_index_ties == 0 || census_split_blocks == 0 || census_path_end_literal_ties == 0
+        || census_path_end_moves == 0 || census_path_literal_multi == 0) begin
+      tie_missing++;
+    end
     for (int first = 0; first < NUM_CAND; first++) begin
       for (int second = first + 1; second < NUM_CAND; second++) begin
         pairs = {pairs, $sformatf(" %0d-%0d:%0d", first, second, census_pair_ties[first][second])};
@@ -364,7 +462,7 @@ module einbeck_lzp_tb;
              census_deepest, census_dropped, short_missing, end_missing);
     $display("census: %0d blocks with no match, %0d with a single distance symbol", census_no_distance, census_one_distance);
     if (census_literal_ties == 0 || census_length_ties == 0 || pair_missing > 0 || short_missing > 0 || end_missing > 0
-        || census_deepest < 14 || census_dropped == 0 || census_no_distance == 0 || census_one_distance == 0) begin
+        || census_deepest < 14 || census_dropped == 0 || census_no_distance == 0 || census_one_distance == 0 || tie_missing > 0) begin
       report_error("the directed blocks missed a case they were written for");
     end
   endfunction
@@ -373,7 +471,16 @@ module einbeck_lzp_tb;
   function automatic void frame_block();
     logic [31:0] tokens[$];
     logic [63:0] beats[$];
-    lzp_model_pkg::model_block(block_words, NUM_CAND, 1'b0, 1'b0, tokens, beats);
+    logic [31:0] other_tokens[$];
+    logic [63:0] other_beats[$];
+
+    // the other tie rule first, so that the census reads the bench revision's walk
+    lzp_model_pkg::model_block(block_words, NUM_CAND, REVISION < 1, 1'b0, other_tokens, other_beats);
+    lzp_model_pkg::model_block(block_words, NUM_CAND, REVISION >= 1, 1'b0, tokens, beats);
+    if (tokens != other_tokens || beats != other_beats) begin
+      census_split_blocks++;
+    end
+    census_blocks++;
     census_block(block_words.size());
     if (beats.size() != CLEN_BEATS || tokens.size() == 0 || tokens[tokens.size() - 1][31:30] != 2'd2) begin
       report_error($sformatf("model gave %0d tokens and %0d beats for block %0d", tokens.size(), beats.size(), framed_blocks));
@@ -1111,6 +1218,11 @@ module einbeck_lzp_tb;
     add_block(KIND_EVEN_TREE, BLOCK_POSITIONS, 1'b0);
     add_block(KIND_EVEN_TREE, BLOCK_POSITIONS, 1'b0);
     add_block(KIND_CHAIN_TREE, BLOCK_POSITIONS, 1'b0);
+
+    // cost ties between the literal and matches of different lengths, two of them at the block end
+    add_block(KIND_LONGEST_TIE, BLOCK_POSITIONS, 1'b0);
+    add_block(KIND_LONGEST_TIE, 1012, 1'b1);
+    add_block(KIND_LONGEST_TIE, 124, 1'b1);
     wait_drained(100000, "directed");
     print_intervals();
     census_check();
@@ -1469,7 +1581,7 @@ module einbeck_lzp_tb;
 
     // register values after reset
     apb_expect(ADDR_CTRL, 32'hffff_ffff, 32'h0, 1'b0, "CTRL after reset");
-    apb_expect(ADDR_REVISION, 32'hffff_ffff, 32'h0, 1'b0, "REVISION");
+    apb_expect(ADDR_REVISION, 32'hffff_ffff, 32'(REVISION), 1'b0, "REVISION");
     apb_expect(ADDR_BLOCKS, 32'hffff_ffff, 32'h0, 1'b0, "BLOCKS after reset");
     clk_wait(HIST_CLEAR_CYCLES + 100);
     apb_expect(ADDR_STATUS, 32'hffff_ffff, 32'h2, 1'b0, "STATUS when idle");
@@ -1494,7 +1606,7 @@ module einbeck_lzp_tb;
     apb_write(ADDR_REVISION, 32'hffff_ffff, 4'hf, 1'b0);
     apb_expect(ADDR_STATUS, 32'hffff_ffff, 32'h2, 1'b0, "STATUS after a write");
     apb_expect(ADDR_BLOCKS, 32'hffff_ffff, 32'h0, 1'b0, "BLOCKS after a write");
-    apb_expect(ADDR_REVISION, 32'hffff_ffff, 32'h0, 1'b0, "REVISION after a write");
+    apb_expect(ADDR_REVISION, 32'hffff_ffff, 32'(REVISION), 1'b0, "REVISION after a write");
     apb_expect(ADDR_CTRL, 32'hffff_ffff, 32'h0, 1'b0, "CTRL after writes elsewhere");
 
     // other offsets read 0 and answer with an error
@@ -1610,6 +1722,7 @@ module einbeck_lzp_tb;
       end
     endcase
     $display("%0d blocks completed, %0d tokens, %0d cycles", done_blocks, tokens_total, cycle);
+    census_tie_report();
     finish_pass();
   end
 
diff --git a/tb/lzp_tb_pkg.sv b/tb/lzp_tb_pkg.sv
index 73a02a3..786043e 100644
--- a/tb/lzp_tb_pkg.sv
+++ b/tb/lzp_tb_pkg.sv
@@ -25,7 +25,8 @@ package lzp_tb_pkg;
     KIND_DIST_FAR,
     KIND_ONE_HEAVY,
     KIND_EVEN_TREE,
-    KIND_CHAIN_TREE
+    KIND_CHAIN_TREE,
+    KIND_LONGEST_TIE
   } block_kind_t;
 
   // xorshift64* generators, so that a seed gives the same stimulus in every simulator
@@ -241,9 +242,37 @@ package lzp_tb_pkg;
     int base_distance;
     bit valid;
     logic [6:0] reserved;
+    int tie_cases;
+    int tie_case;
+    int tie_short[39];
+    int tie_long[39];
+    int tie_twin[39];
+    bit tie_literal[39];
 
     words.delete();
 
+    // slots at the first position of each tie unit, -1 for none: shorter match, longer match, a second
+    // longer match at another distance, and the literal tie. The first 15 units move the choice from
+    // every slot to every higher one, the next 10 tie the literal, 8 have the longer match in the lower
+    // slot, and the last 6 leave the choice to the index.
+    tie_cases = 39;
+    tie_short = '{0, 0, 0, 0, 0, 1, 1, 1, 1, 2, 2, 2, 3, 3, 4,
+                  -1, -1, -1, -1, -1, -1, 0, 1, 4, 5,
+                  1, 3, 5, 2, 3, 4, 5, 4,
+                  0, 0, -1, 1, -1, 3};
+    tie_long = '{1, 2, 3, 4, 5, 2, 3, 4, 5, 3, 4, 5, 4, 5, 5,
+                 0, 1, 2, 3, 4, 5, 3, 5, 2, 0,
+                 0, 2, 4, 0, 1, 0, 3, 1,
+                 1, 2, 0, 3, 4, 1};
+    tie_twin = '{-1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1,
+                 -1, -1, -1, -1, -1, -1, -1, -1, -1, -1,
+                 -1, -1, -1, -1, -1, -1, -1, -1,
+                 2, 3, 1, 5, 5, 5};
+    tie_literal = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
+                    1, 1, 1, 1, 1, 1, 1, 1, 1, 1,
+                    0, 0, 0, 0, 0, 0, 0, 0,
+                    0, 0, 0, 0, 0, 0};
+
     // literal counts for the deepest tree that 2,049 counts allow: with a leaf taken before an internal node of
     // equal weight, each new leaf must outweigh every leaf but the last, so depth 14 is the most a block reaches
     if (kind == KIND_DEEP_TREE) begin
@@ -505,6 +534,51 @@ package lzp_tb_pkg;
           end
         end
 
+        // units of eight positions, all literals 0x61. The greedy pass takes the match of 4 at the first
+        // position, the match of 3 at the fifth and the literal at the last, so 0x61, 257 and 258 get 2-bit
+        // codes and distance symbols 0 and 6 1-bit codes. A literal then costs 2, a match of 3 at distance 1
+        // costs 3 and one of 4 at distance 9 or 10 costs 5, and both matches at the first position reach 10
+        // above the next unit. The literal step ties with them where a match of 3 at the second position
+        // brings it to 2 + 8. A block of whole units keeps these codes.
+        KIND_LONGEST_TIE: begin
+          literal = 8'h61;
+          tie_case = (position / 8) % tie_cases;
+
+          // A block of whole units and four positions ends on a tie of a match of 3 and one of 4 that
+          // reaches the last position. After an odd number of units a match of 3 at the next position
+          // ties the literal step with both.
+          if (block_len % 8 == 4 && position == block_len - 4) begin
+            fields[1] = cand_field(1'b1, 3, 1);
+            fields[4] = cand_field(1'b1, 4, 9);
+          end
+          if (block_len % 8 == 4 && (block_len / 8) % 2 == 1 && position == block_len - 3) begin
+            fields[0] = cand_field(1'b1, 3, 1);
+          end
+          if (position / 8 < block_len / 8) begin
+            case (position % 8)
+              0: begin
+                if (tie_short[tie_case] >= 0) begin
+                  fields[tie_short[tie_case]] = cand_field(1'b1, 3, 1);
+                end
+                fields[tie_long[tie_case]] = cand_field(1'b1, 4, 9);
+                if (tie_twin[tie_case] >= 0) begin
+                  fields[tie_twin[tie_case]] = cand_field(1'b1, 4, 10);
+                end
+              end
+              1: begin
+                if (tie_literal[tie_case]) begin
+                  fields[0] = cand_field(1'b1, 3, 1);
+                end
+              end
+              4: begin
+                fields[0] = cand_field(1'b1, 3, 1);
+              end
+              default: begin
+              end
+            endcase
+          end
+        end
+
         // candidates that run past the last position, which the interface forbids
         KIND_OVERRUN: begin
           if (rand_percent(70)) begin
diff --git a/tests/unit/lzp_apb_tb.sv b/tests/unit/lzp_apb_tb.sv
index 8be5bff..991421f 100644
--- a/tests/unit/lzp_apb_tb.sv
+++ b/tests/unit/lzp_apb_tb.sv
@@ -335,7 +335,7 @@ module lzp_apb_tb;
     check_read(ADDR_CTRL, 32'd0, 1'b0);
     check_read(ADDR_STATUS, 32'h2, 1'b0);
     check_read(ADDR_BLOCKS, 32'd0, 1'b0);
-    check_read(ADDR_REVISION, 32'd0, 1'b0);
+    check_read(ADDR_REVISION, 32'd1, 1'b0);
     apb_idle();
     if (core_enable !== 1'b0) begin
       $display("ERROR: core copy high after reset");
@@ -369,7 +369,7 @@ module lzp_apb_tb;
     check_write(ADDR_REVISION, 32'hffff_ffff, 4'hf, 1'b0);
     check_read(ADDR_STATUS, 32'h2, 1'b0);
     check_read(ADDR_BLOCKS, 32'd0, 1'b0);
-    check_read(ADDR_REVISION, 32'd0, 1'b0);
+    check_read(ADDR_REVISION, 32'd1, 1'b0);
     apb_idle();
     wait_core_enable(1'b1, CTRL_BOUND_NS, taken);
 
