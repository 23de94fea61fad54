module lzp_huff_merge (
  input  logic        clk,
  input  logic        rst_n,
  // assertion enable, high when left open
  input  logic        checks_on = 1'b1,
  input  logic        start,
  input  logic [8:0]  merges,
  input  logic        run_valid,
  input  logic [11:0] run_weight,
  input  logic [8:0]  run_left,
  output logic [2:0]  run_take,
  input  logic        runs_done,
  output logic        queue_en,
  output logic        queue_we,
  output logic [5:0]  queue_word,
  output logic [59:0] queue_wdata,
  input  logic [59:0] queue_rdata,
  output logic        child_we,
  output logic [6:0]  child_word,
  output logic [35:0] child_wdata,
  output logic        done
);

  localparam int LEAF_SLOTS = 8;
  localparam int RECENT = 16;

  logic        active_q;
  logic        finish_q;
  logic [8:0]  merges_q;
  logic [8:0]  merged_q;

  // leaf window, head in slot 0
  logic [11:0] leaf_q [LEAF_SLOTS];
  logic [3:0]  leaf_fill_q;

  // internal node queue: every node is written to the queue memory five to a word, and the
  // last RECENT nodes are also kept in flops for nodes that are taken soon after they are made
  logic [8:0]  head_q;
  logic [5:0]  head_word_q;
  logic [2:0]  head_lane_q;
  logic [8:0]  tail_q;
  logic [5:0]  tail_word_q;
  logic [2:0]  tail_lane_q;
  logic [11:0] recent_q [RECENT];
  logic [11:0] tail_buffer_q [5];
  logic        write_pending_q;
  logic [5:0]  write_word_q;
  logic [59:0] write_data_q;
  logic [6:0]  words_written_q;

  // prefetched words of the queue head
  logic [59:0] fetch_data_q [4];
  logic [3:0]  fetch_valid_q;
  logic [5:0]  fetch_tag_q [4];
  logic        read_pending_q;
  logic [5:0]  read_tag_q;

  // internal nodes taken as children after each merge
  logic [8:0]  child_total_q;
  logic [8:0]  child_index_q;
  logic [35:0] child_buffer_q;

  // queue head nodes
  logic [8:0]  queue_length_q;
  logic [11:0] inner [4];
  logic [3:0]  inner_valid;
  logic [3:0]  inner_ready;

  // the head position is also kept one-hot, so that the node multiplexers at the start of the
  // merge loop need no address arithmetic
  logic [RECENT-1:0] head_recent_q [4];
  logic [4:0]        head_lane_onehot_q;
  logic [3:0]        head_slot_onehot_q;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [RECENT-1:0] recent_select;
      logic [4:0]        lane_select;
      logic              next_word;
      logic [3:0]        slot_select;
      logic [5:0]        word;
      logic              in_recent;
      logic              fetched;
      logic [11:0]       recent_value;
      logic [11:0]       fetch_value;
      recent_select = head_recent_q[k];
      lane_select = 5'({head_lane_onehot_q, head_lane_onehot_q} >> (5 - k));
      next_word = 1'b0;
      for (int lane = 5 - k; lane < 5; lane++) begin
        next_word = next_word | head_lane_onehot_q[lane];
      end
      slot_select = next_word ? {head_slot_onehot_q[2:0], head_slot_onehot_q[3]} : head_slot_onehot_q;
      word = head_word_q + {5'd0, next_word};
      in_recent = queue_length_q <= 9'(RECENT + k);
      recent_value = 12'd0;
      for (int entry = 0; entry < RECENT; entry++) begin
        recent_value = recent_value | ({12{recent_select[entry]}} & recent_q[entry]);
      end
      fetch_value = 12'd0;
      fetched = 1'b0;
      for (int slot = 0; slot < 4; slot++) begin
        for (int lane = 0; lane < 5; lane++) begin
          fetch_value = fetch_value | ({12{slot_select[slot] & lane_select[lane]}} & fetch_data_q[slot][12 * lane +: 12]);
        end
        fetched = fetched | (slot_select[slot] & fetch_valid_q[slot] & (fetch_tag_q[slot] == word));
      end
      inner_valid[k] = queue_length_q > 9'(k);
      inner[k] = in_recent ? recent_value : fetch_value;
      inner_ready[k] = !inner_valid[k] || in_recent || fetched;
    end
  end

  logic [11:0] leaf [4];
  logic [3:0]  leaf_valid;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      leaf[k] = leaf_q[k];
      leaf_valid[k] = leaf_fill_q > 4'(k);
    end
  end

  logic go;
  logic do_a;
  logic do_b;

  assign go = active_q && merged_q != merges_q && (leaf_fill_q >= 4'd4 || runs_done) && (&inner_ready);
  assign do_a = go;
  assign do_b = go && merged_q + 9'd1 != merges_q;

  // first merge: leaf taken before an internal node of equal weight
  logic        a_first_leaf;
  logic        a_second_leaf;
  logic [1:0]  a_leaves;
  logic [1:0]  a_inner;
  logic [12:0] a_sum_ll;
  logic [12:0] a_sum_mixed;
  logic [12:0] a_sum_ii;
  logic [12:0] a_sum;

  assign a_sum_ll = {1'b0, leaf[0]} + {1'b0, leaf[1]};
  assign a_sum_mixed = {1'b0, leaf[0]} + {1'b0, inner[0]};
  assign a_sum_ii = {1'b0, inner[0]} + {1'b0, inner[1]};

  always_comb begin
    a_first_leaf = leaf_valid[0] && (!inner_valid[0] || leaf[0] <= inner[0]);
    if (a_first_leaf) begin
      a_second_leaf = leaf_valid[1] && (!inner_valid[0] || leaf[1] <= inner[0]);
    end else begin
      a_second_leaf = leaf_valid[0] && (!inner_valid[1] || leaf[0] <= inner[1]);
    end
    a_leaves = 2'(a_first_leaf) + 2'(a_second_leaf);
    a_inner = 2'd2 - a_leaves;
    case (a_leaves)
      2'd2: a_sum = a_sum_ll;
      2'd1: a_sum = a_sum_mixed;
      default: a_sum = a_sum_ii;
    endcase
  end

  // second merge, worked out for each outcome of the first so that only selection follows it;
  // once the existing internal nodes run out, the first merge's node is next in the queue
  logic [1:0]  b_leaves_case [3];
  logic [12:0] b_sum_case [3];

  always_comb begin
    for (int outcome = 0; outcome < 3; outcome++) begin
      int          leaf_offset;
      int          inner_offset;
      logic [12:0] made;
      logic        leaf0_valid;
      logic        leaf1_valid;
      logic [11:0] leaf0;
      logic [11:0] leaf1;
      logic        inner0_real;
      logic        inner1_real;
      logic [11:0] inner0;
      logic [11:0] inner1;
      logic        leaf0_le_inner0;
      logic        leaf1_le_inner0;
      logic        leaf0_le_inner1;
      logic        first_leaf;
      logic        second_leaf;
      logic [12:0] sum_ll;
      logic [12:0] sum_mixed;
      logic [12:0] sum_ii;
      // outcome 0: first merge took two leaves, 1: one of each, 2: two internal nodes
      leaf_offset = 2 - outcome;
      inner_offset = outcome;
      made = outcome == 0 ? a_sum_ll : (outcome == 1 ? a_sum_mixed : a_sum_ii);
      leaf0_valid = leaf_valid[leaf_offset];
      leaf1_valid = leaf_valid[leaf_offset + 1];
      leaf0 = leaf[leaf_offset];
      leaf1 = leaf[leaf_offset + 1];
      inner0_real = inner_valid[inner_offset];
      inner1_real = inner_valid[inner_offset + 1];
      inner0 = inner[inner_offset];
      inner1 = inner[inner_offset + 1];
      leaf0_le_inner0 = inner0_real ? leaf0 <= inner0 : {1'b0, leaf0} <= made;
      leaf1_le_inner0 = inner0_real ? leaf1 <= inner0 : {1'b0, leaf1} <= made;
      leaf0_le_inner1 = inner1_real ? leaf0 <= inner1 : {1'b0, leaf0} <= made;
      first_leaf = leaf0_valid && leaf0_le_inner0;
      if (first_leaf) begin
        second_leaf = leaf1_valid && leaf1_le_inner0;
      end else begin
        second_leaf = leaf0_valid && (!inner0_real || leaf0_le_inner1);
      end
      sum_ll = {1'b0, leaf0} + {1'b0, leaf1};
      sum_mixed = inner0_real ? {1'b0, leaf0} + {1'b0, inner0} : {1'b0, leaf0} + made;
      sum_ii = inner1_real ? {1'b0, inner0} + {1'b0, inner1} : {1'b0, inner0} + made;
      b_leaves_case[outcome] = 2'(first_leaf) + 2'(second_leaf);
      case (b_leaves_case[outcome])
        2'd2: b_sum_case[outcome] = sum_ll;
        2'd1: b_sum_case[outcome] = sum_mixed;
        default: b_sum_case[outcome] = sum_ii;
      endcase
    end
  end

  logic [1:0]  b_leaves;
  logic [1:0]  b_inner;
  logic [12:0] b_sum;

  always_comb begin
    case (a_leaves)
      2'd2: begin
        b_leaves = b_leaves_case[0];
        b_sum = b_sum_case[0];
      end
      2'd1: begin
        b_leaves = b_leaves_case[1];
        b_sum = b_sum_case[1];
      end
      default: begin
        b_leaves = b_leaves_case[2];
        b_sum = b_sum_case[2];
      end
    endcase
    b_inner = 2'd2 - b_leaves;
  end

  // consumption of this cycle
  logic [2:0] leaves_taken;
  logic [2:0] inner_taken;
  logic [1:0] nodes_made;

  always_comb begin
    leaves_taken = 3'd0;
    inner_taken = 3'd0;
    nodes_made = 2'd0;
    if (do_a) begin
      leaves_taken = 3'(a_leaves);
      inner_taken = 3'(a_inner);
      nodes_made = 2'd1;
    end
    if (do_b) begin
      leaves_taken = leaves_taken + 3'(b_leaves);
      inner_taken = inner_taken + 3'(b_inner);
      nodes_made = 2'd2;
    end
  end

  // leaf window refill, one run a cycle
  logic [3:0] leaf_space;
  logic [2:0] refill;

  always_comb begin
    leaf_space = 4'(LEAF_SLOTS) - leaf_fill_q;
    refill = 3'd0;
    if (active_q && run_valid) begin
      refill = 3'd4;
      if (run_left < 9'd4) begin
        refill = run_left[2:0];
      end
      if ({1'b0, refill} > leaf_space) begin
        refill = leaf_space[2:0];
      end
    end
  end

  assign run_take = refill;

  logic [3:0] fill_next [5];
  logic [3:0] fill_next_taken;

  always_comb begin
    for (int taken = 0; taken < 5; taken++) begin
      fill_next[taken] = leaf_fill_q + 4'(refill) - 4'(taken);
    end
    fill_next_taken = fill_next[0];
    for (int taken = 1; taken < 5; taken++) begin
      if (leaves_taken == 3'(taken)) begin
        fill_next_taken = fill_next[taken];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      leaf_fill_q <= 4'd0;
    end else begin
      leaf_fill_q <= fill_next_taken;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < LEAF_SLOTS; slot++) begin
      leaf_q[slot] <= run_weight;
      for (int taken = 0; slot + taken < LEAF_SLOTS; taken++) begin
        if (leaves_taken == 3'(taken) && 4'(slot + taken) < leaf_fill_q) begin
          leaf_q[slot] <= leaf_q[slot + taken];
        end
      end
    end
  end

  // head and tail pointers, worked out for every number of nodes taken before the count is known
  logic [8:0] head_next [5];
  logic [8:0] length_next [5];
  logic [5:0] head_word_next [5];
  logic [2:0] head_lane_next [5];
  logic [4:0] head_wrap;
  logic [3:0] tail_lane_sum;
  logic [8:0] head_next_taken;
  logic [8:0] length_next_taken;
  logic [5:0] head_word_next_taken;
  logic [2:0] head_lane_next_taken;
  logic       head_wrap_taken;

  always_comb begin
    for (int taken = 0; taken < 5; taken++) begin
      logic [3:0] lane_sum;
      lane_sum = {1'b0, head_lane_q} + 4'(taken);
      head_wrap[taken] = lane_sum >= 4'd5;
      head_next[taken] = head_q + 9'(taken);
      length_next[taken] = queue_length_q + 9'(nodes_made) - 9'(taken);
      head_word_next[taken] = head_word_q + {5'd0, head_wrap[taken]};
      head_lane_next[taken] = head_wrap[taken] ? 3'(lane_sum - 4'd5) : lane_sum[2:0];
    end
    head_next_taken = head_next[0];
    length_next_taken = length_next[0];
    head_word_next_taken = head_word_next[0];
    head_lane_next_taken = head_lane_next[0];
    head_wrap_taken = head_wrap[0];
    for (int taken = 1; taken < 5; taken++) begin
      if (inner_taken == 3'(taken)) begin
        head_next_taken = head_next[taken];
        length_next_taken = length_next[taken];
        head_word_next_taken = head_word_next[taken];
        head_lane_next_taken = head_lane_next[taken];
        head_wrap_taken = head_wrap[taken];
      end
    end
  end

  assign tail_lane_sum = {1'b0, tail_lane_q} + {2'b0, nodes_made};

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      head_q <= 9'd0;
      head_word_q <= 6'd0;
      head_lane_q <= 3'd0;
      for (int k = 0; k < 4; k++) begin
        head_recent_q[k] <= RECENT'(1) << k;
      end
      head_lane_onehot_q <= 5'd1;
      head_slot_onehot_q <= 4'd1;
      tail_q <= 9'd0;
      tail_word_q <= 6'd0;
      tail_lane_q <= 3'd0;
      queue_length_q <= 9'd0;
    end else begin
      queue_length_q <= length_next_taken;
      head_q <= head_next_taken;
      head_word_q <= head_word_next_taken;
      head_lane_q <= head_lane_next_taken;
      for (int k = 0; k < 4; k++) begin
        head_recent_q[k] <= RECENT'({head_recent_q[k], head_recent_q[k]} >> (RECENT - int'(inner_taken)));
      end
      head_lane_onehot_q <= 5'({head_lane_onehot_q, head_lane_onehot_q} >> (5 - int'(inner_taken)));
      if (head_wrap_taken) begin
        head_slot_onehot_q <= {head_slot_onehot_q[2:0], head_slot_onehot_q[3]};
      end
      tail_q <= tail_q + 9'(nodes_made);
      if (tail_lane_sum >= 4'd5) begin
        tail_word_q <= tail_word_q + 6'd1;
        tail_lane_q <= 3'(tail_lane_sum - 4'd5);
      end else begin
        tail_lane_q <= tail_lane_sum[2:0];
      end
    end
  end

  // new nodes into the recent buffer and the tail word
  logic [3:0]  tail_next;
  logic [2:0]  b_lane;
  logic [59:0] completed_word;
  logic        word_complete;

  assign tail_next = tail_q[3:0] + 4'd1;
  assign b_lane = tail_lane_q == 3'd4 ? 3'd0 : tail_lane_q + 3'd1;

  always_comb begin
    for (int lane = 0; lane < 5; lane++) begin
      completed_word[12 * lane +: 12] = tail_buffer_q[lane];
      if (do_a && tail_lane_q == 3'(lane)) begin
        completed_word[12 * lane +: 12] = a_sum[11:0];
      end
      if (do_b && tail_lane_q != 3'd4 && b_lane == 3'(lane)) begin
        completed_word[12 * lane +: 12] = b_sum[11:0];
      end
    end
    word_complete = (do_a && tail_lane_q == 3'd4) || (do_b && tail_lane_q == 3'd3);
  end

  always_ff @(posedge clk) begin
    if (do_a) begin
      recent_q[tail_q[3:0]] <= a_sum[11:0];
    end
    if (do_b) begin
      recent_q[tail_next] <= b_sum[11:0];
    end
    for (int lane = 0; lane < 5; lane++) begin
      if (do_a && tail_lane_q == 3'(lane)) begin
        tail_buffer_q[lane] <= a_sum[11:0];
      end
      if (do_b && b_lane == 3'(lane)) begin
        tail_buffer_q[lane] <= b_sum[11:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      write_pending_q <= 1'b0;
      words_written_q <= 7'd0;
    end else begin
      write_pending_q <= word_complete;
      if (write_pending_q) begin
        words_written_q <= words_written_q + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_complete) begin
      write_word_q <= tail_word_q;
      write_data_q <= completed_word;
    end
  end

  // head prefetch, when the port is not writing
  logic       read_issue;
  logic [5:0] read_word;

  always_comb begin
    read_issue = 1'b0;
    read_word = head_word_q;
    for (int ahead = 3; ahead >= 0; ahead--) begin
      logic [5:0] word;
      logic       wanted;
      word = head_word_q + 6'(ahead);
      wanted = {1'b0, word} < words_written_q
        && !(fetch_valid_q[word[1:0]] && fetch_tag_q[word[1:0]] == word)
        && !(read_pending_q && read_tag_q == word);
      if (wanted) begin
        read_issue = active_q && !write_pending_q;
        read_word = word;
      end
    end
  end

  assign queue_en = write_pending_q || read_issue;
  assign queue_we = write_pending_q;
  assign queue_word = write_pending_q ? write_word_q : read_word;
  assign queue_wdata = write_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      read_pending_q <= 1'b0;
      fetch_valid_q <= 4'd0;
    end else begin
      read_pending_q <= read_issue;
      if (read_pending_q) begin
        fetch_valid_q[read_tag_q[1:0]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_tag_q <= read_word;
    end
    if (read_pending_q) begin
      fetch_data_q[read_tag_q[1:0]] <= queue_rdata;
      fetch_tag_q[read_tag_q[1:0]] <= read_tag_q;
    end
  end

  // child totals, four 9-bit entries a word; entry j is the count after j merges
  logic [8:0]  child_a;
  logic [8:0]  child_b;
  logic [35:0] child_word_data;
  logic        child_complete;
  logic [1:0]  child_index_b;

  // sums for every number of internal children, selected once the merges are known
  logic [8:0]  child_next [5];
  logic [2:0]  children_taken;

  always_comb begin
    for (int taken = 0; taken < 5; taken++) begin
      child_next[taken] = child_total_q + 9'(taken);
    end
  end

  assign children_taken = 3'(a_inner) + 3'(b_inner);

  always_comb begin
    child_a = child_next[0];
    child_b = child_next[0];
    for (int taken = 1; taken < 5; taken++) begin
      if (3'(a_inner) == 3'(taken)) begin
        child_a = child_next[taken];
      end
      if (children_taken == 3'(taken)) begin
        child_b = child_next[taken];
      end
    end
  end
  assign child_index_b = child_index_q[1:0] + 2'd1;

  always_comb begin
    child_word_data = child_buffer_q;
    for (int entry = 0; entry < 4; entry++) begin
      if (do_a && child_index_q[1:0] == 2'(entry)) begin
        child_word_data[9 * entry +: 9] = child_a;
      end
      if (do_b && child_index_q[1:0] != 2'd3 && child_index_b == 2'(entry)) begin
        child_word_data[9 * entry +: 9] = child_b;
      end
    end
    child_complete = (do_a && child_index_q[1:0] == 2'd3) || (do_b && child_index_q[1:0] == 2'd2);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      child_total_q <= 9'd0;
      child_index_q <= 9'd1;
      child_buffer_q <= 36'd0;
      child_we <= 1'b0;
    end else begin
      child_we <= child_complete || (finish_q && child_index_q[1:0] != 2'd0);
      if (do_b) begin
        child_total_q <= child_b;
        child_index_q <= child_index_q + 9'd2;
      end else if (do_a) begin
        child_total_q <= child_a;
        child_index_q <= child_index_q + 9'd1;
      end
      if (child_complete) begin
        child_buffer_q <= 36'd0;
        if (do_b && child_index_q[1:0] == 2'd3) begin
          child_buffer_q[8:0] <= child_b;
        end
      end else begin
        child_buffer_q <= child_word_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (child_complete || finish_q) begin
      child_word <= child_index_q[8:2];
      child_wdata <= child_word_data;
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      finish_q <= 1'b0;
      done <= 1'b0;
      merged_q <= 9'd0;
      merges_q <= 9'd0;
    end else begin
      done <= finish_q;
      finish_q <= 1'b0;
      if (start) begin
        active_q <= 1'b1;
        merged_q <= 9'd0;
        merges_q <= merges;
      end else if (active_q) begin
        merged_q <= merged_q + 9'(do_a) + 9'(do_b);
        if (merged_q == merges_q) begin
          active_q <= 1'b0;
          finish_q <= 1'b1;
        end
      end
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n && checks_on && done) begin
      assert (leaf_fill_q == 4'd0 && runs_done && tail_q == head_q + 9'd1)
        else $error("lzp_huff_merge: leaves or nodes left at the end");
    end
    if (rst_n && checks_on && do_a) begin
      assert (a_sum[12] == 1'b0 && (!do_b || b_sum[12] == 1'b0))
        else $error("lzp_huff_merge: node weight overflow");
    end
  end

endmodule
