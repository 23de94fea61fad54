package lzp_model_pkg;

  typedef logic [159:0] cand_word_t;

  localparam int MODEL_BLOCK_POSITIONS = 2048;
  localparam int MODEL_LL_SYMBOLS = 286;
  localparam int MODEL_DIST_SYMBOLS = 30;
  localparam int MODEL_EOB_SYMBOL = 256;
  localparam int MODEL_MAX_CODE_LENGTH = 15;
  localparam int MODEL_UNUSED_COST = 15;
  localparam int MODEL_MAX_CAND = 6;
  localparam int MODEL_BEATS = 20;
  localparam int MODEL_FAR3_DISTANCE = 4096;

  // results of the last model_block call
  int model_greedy_ll_counts[MODEL_LL_SYMBOLS];
  int model_greedy_dist_counts[MODEL_DIST_SYMBOLS];
  int model_cost_ll_lengths[MODEL_LL_SYMBOLS];
  int model_cost_dist_lengths[MODEL_DIST_SYMBOLS];
  int model_final_ll_counts[MODEL_LL_SYMBOLS];
  int model_final_dist_counts[MODEL_DIST_SYMBOLS];
  int model_final_ll_lengths[MODEL_LL_SYMBOLS];
  int model_final_dist_lengths[MODEL_DIST_SYMBOLS];
  int model_block_costs[$];

  // shortened candidates and choices of the block in work
  int model_cand_length[MODEL_BLOCK_POSITIONS][MODEL_MAX_CAND];
  int model_cand_distance[MODEL_BLOCK_POSITIONS][MODEL_MAX_CAND];
  bit model_cand_ok[MODEL_BLOCK_POSITIONS][MODEL_MAX_CAND];
  int model_choice_length[MODEL_BLOCK_POSITIONS];
  int model_choice_distance[MODEL_BLOCK_POSITIONS];

  // deflate length codes 257 to 285 by index 0 to 28
  function automatic int model_length_code_base(input int index);
    case (index)
      0: return 3;
      1: return 4;
      2: return 5;
      3: return 6;
      4: return 7;
      5: return 8;
      6: return 9;
      7: return 10;
      8: return 11;
      9: return 13;
      10: return 15;
      11: return 17;
      12: return 19;
      13: return 23;
      14: return 27;
      15: return 31;
      16: return 35;
      17: return 43;
      18: return 51;
      19: return 59;
      20: return 67;
      21: return 83;
      22: return 99;
      23: return 115;
      24: return 131;
      25: return 163;
      26: return 195;
      27: return 227;
      default: return 258;
    endcase
  endfunction

  function automatic int model_length_code_extra(input int index);
    if (index < 8 || index == 28) begin
      return 0;
    end
    return (index - 4) / 4;
  endfunction

  // deflate distance codes 0 to 29
  function automatic int model_distance_code_base(input int code);
    case (code)
      0: return 1;
      1: return 2;
      2: return 3;
      3: return 4;
      4: return 5;
      5: return 7;
      6: return 9;
      7: return 13;
      8: return 17;
      9: return 25;
      10: return 33;
      11: return 49;
      12: return 65;
      13: return 97;
      14: return 129;
      15: return 193;
      16: return 257;
      17: return 385;
      18: return 513;
      19: return 769;
      20: return 1025;
      21: return 1537;
      22: return 2049;
      23: return 3073;
      24: return 4097;
      25: return 6145;
      26: return 8193;
      27: return 12289;
      28: return 16385;
      default: return 24577;
    endcase
  endfunction

  function automatic int model_distance_code_extra(input int code);
    if (code < 4) begin
      return 0;
    end
    return code / 2 - 1;
  endfunction

  // symbol lookup tables, filled on first use
  bit model_tables_ready;
  int model_length_symbol_table[259];
  int model_distance_symbol_table[32769];

  function automatic void model_fill_tables();
    int index;
    index = 0;
    for (int length = 3; length <= 258; length++) begin
      while (index < 28 && length >= model_length_code_base(index + 1)) begin
        index++;
      end
      model_length_symbol_table[length] = 257 + index;
    end
    for (int code = 0; code < MODEL_DIST_SYMBOLS; code++) begin
      int first;
      int span;
      first = model_distance_code_base(code);
      span = 1 << model_distance_code_extra(code);
      for (int distance = first; distance < first + span; distance++) begin
        model_distance_symbol_table[distance] = code;
      end
    end
    model_tables_ready = 1'b1;
  endfunction

  // symbol and extra bits of a match length (3 to 258)
  function automatic int model_length_symbol(input int length);
    if (!model_tables_ready) begin
      model_fill_tables();
    end
    return model_length_symbol_table[length];
  endfunction

  function automatic int model_length_extra(input int length);
    return model_length_code_extra(model_length_symbol(length) - 257);
  endfunction

  // symbol and extra bits of a match distance (1 to 32768)
  function automatic int model_distance_symbol(input int distance);
    if (!model_tables_ready) begin
      model_fill_tables();
    end
    return model_distance_symbol_table[distance];
  endfunction

  function automatic int model_distance_extra(input int distance);
    return model_distance_code_extra(model_distance_symbol(distance));
  endfunction

  // huffman builder
  function automatic void huffman_lengths(input int counts[$], input bit final_build, output int lengths[$]);
    int order[$];
    int leaf_weight[$];
    int node_weight[$];
    int node_child[$];
    int node_depth[$];
    int leaf_depth[$];
    int depth_count[$];
    int leaf_head;
    int node_head;
    int used;
    int rank;
    int max_depth;

    lengths = {};
    for (int symbol = 0; symbol < counts.size(); symbol++) begin
      lengths.push_back(final_build ? 0 : MODEL_UNUSED_COST);
    end

    // leaves ascending by count, then by symbol
    for (int symbol = 0; symbol < counts.size(); symbol++) begin
      int slot;
      if (counts[symbol] <= 0) begin
        continue;
      end
      slot = order.size();
      while (slot > 0 && counts[order[slot - 1]] > counts[symbol]) begin
        slot--;
      end
      order.insert(slot, symbol);
    end
    used = order.size();
    if (used == 0) begin
      return;
    end
    if (used == 1) begin
      lengths[order[0]] = 1;
      return;
    end
    foreach (order[index]) begin
      leaf_weight.push_back(counts[order[index]]);
      leaf_depth.push_back(0);
    end

    // two-queue merge, a leaf before an internal node of equal weight
    // node_child holds two entries per internal node: a leaf rank r as r, an internal node k as -(k + 1)
    leaf_head = 0;
    node_head = 0;
    while ((used - leaf_head) + (node_weight.size() - node_head) > 1) begin
      int weight;
      weight = 0;
      for (int pick = 0; pick < 2; pick++) begin
        bit take_leaf;
        take_leaf = (leaf_head < used) &&
                    (node_head >= node_weight.size() || leaf_weight[leaf_head] <= node_weight[node_head]);
        if (take_leaf) begin
          weight += leaf_weight[leaf_head];
          node_child.push_back(leaf_head);
          leaf_head++;
        end else begin
          weight += node_weight[node_head];
          node_child.push_back(-(node_head + 1));
          node_head++;
        end
      end
      node_weight.push_back(weight);
      node_depth.push_back(0);
    end

    // depths from the root, which is the last node made
    for (int node = node_weight.size() - 1; node >= 0; node--) begin
      for (int side = 0; side < 2; side++) begin
        int child;
        child = node_child[2 * node + side];
        if (child < 0) begin
          node_depth[-child - 1] = node_depth[node] + 1;
        end else begin
          leaf_depth[child] = node_depth[node] + 1;
        end
      end
    end
    max_depth = 0;
    foreach (leaf_depth[index]) begin
      if (leaf_depth[index] > max_depth) begin
        max_depth = leaf_depth[index];
      end
    end
    for (int depth = 0; depth <= max_depth; depth++) begin
      depth_count.push_back(0);
    end
    foreach (leaf_depth[index]) begin
      depth_count[leaf_depth[index]]++;
    end
    if (max_depth > MODEL_MAX_CODE_LENGTH) begin
      $error("lzp_model: code length %0d over %0d", max_depth, MODEL_MAX_CODE_LENGTH);
    end

    // lengths by rank, longest codes to the lowest ranks
    rank = 0;
    for (int depth = max_depth; depth >= 1; depth--) begin
      for (int index = 0; index < depth_count[depth]; index++) begin
        lengths[order[rank]] = depth;
        rank++;
      end
    end
  endfunction

  function automatic void model_build_both(input int ll_counts[MODEL_LL_SYMBOLS],
                                           input int dist_counts[MODEL_DIST_SYMBOLS],
                                           input bit final_build,
                                           output int ll_lengths[MODEL_LL_SYMBOLS],
                                           output int dist_lengths[MODEL_DIST_SYMBOLS]);
    int counts[$];
    int lengths[$];
    counts = {};
    foreach (ll_counts[symbol]) begin
      counts.push_back(ll_counts[symbol]);
    end
    huffman_lengths(counts, final_build, lengths);
    foreach (ll_lengths[symbol]) begin
      ll_lengths[symbol] = lengths[symbol];
    end
    counts = {};
    foreach (dist_counts[symbol]) begin
      counts.push_back(dist_counts[symbol]);
    end
    huffman_lengths(counts, final_build, lengths);
    foreach (dist_lengths[symbol]) begin
      dist_lengths[symbol] = lengths[symbol];
    end
  endfunction

  // cost of a match from the cost tables, without the cost at its end
  function automatic int model_match_cost(input int length, input int distance);
    return model_cost_ll_lengths[model_length_symbol(length)] + model_length_extra(length) +
           model_cost_dist_lengths[model_distance_symbol(distance)] + model_distance_extra(distance);
  endfunction

  // one block
  function automatic void model_block(
    input  cand_word_t   positions[$],
    input  int           num_cand,
    input  bit           longest_tie,
    input  bit           far3_drop,
    output logic [31:0]  tokens[$],
    output logic [63:0]  beats[$]);
    int n;
    bit stream_last;
    int position;
    logic [63:0] beat;

    tokens = {};
    beats = {};
    n = positions.size();
    if (n < 1 || n > MODEL_BLOCK_POSITIONS) begin
      $error("lzp_model: block of %0d positions", n);
      return;
    end
    if (num_cand < 4 || num_cand > MODEL_MAX_CAND) begin
      $error("lzp_model: num_cand %0d outside 4 to 6", num_cand);
      return;
    end
    for (int p = 0; p < n - 1; p++) begin
      if (positions[p][152]) begin
        $error("lzp_model: position %0d of %0d marks the stream end", p, n);
      end
    end
    stream_last = positions[n - 1][152];
    if (n < MODEL_BLOCK_POSITIONS && !stream_last) begin
      $warning("lzp_model: block of %0d positions without the stream end mark", n);
    end

    // shortening, and the far length-3 rule
    for (int p = 0; p < n; p++) begin
      for (int i = 0; i < MODEL_MAX_CAND; i++) begin
        logic [23:0] field;
        field = positions[p][8 + 24 * i +: 24];
        model_cand_length[p][i] = int'(field[22:15]) + 3;
        model_cand_distance[p][i] = int'(field[14:0]) + 1;
        model_cand_ok[p][i] = (i < num_cand) && field[23];
        if (model_cand_length[p][i] > MODEL_BLOCK_POSITIONS - p) begin
          model_cand_length[p][i] = MODEL_BLOCK_POSITIONS - p;
        end
        if (model_cand_length[p][i] < 3) begin
          model_cand_ok[p][i] = 1'b0;
        end
        if (far3_drop && model_cand_length[p][i] == 3 && model_cand_distance[p][i] > MODEL_FAR3_DISTANCE) begin
          model_cand_ok[p][i] = 1'b0;
        end
      end
    end

    // greedy parse
    foreach (model_greedy_ll_counts[symbol]) begin
      model_greedy_ll_counts[symbol] = 0;
    end
    foreach (model_greedy_dist_counts[symbol]) begin
      model_greedy_dist_counts[symbol] = 0;
    end
    model_greedy_ll_counts[MODEL_EOB_SYMBOL] = 1;
    position = 0;
    while (position < n) begin
      int best;
      best = -1;
      for (int i = 0; i < num_cand; i++) begin
        if (model_cand_ok[position][i] &&
            (best < 0 || model_cand_length[position][i] > model_cand_length[position][best])) begin
          best = i;
        end
      end
      if (best < 0) begin
        model_greedy_ll_counts[int'(positions[position][7:0])]++;
        position++;
      end else begin
        model_greedy_ll_counts[model_length_symbol(model_cand_length[position][best])]++;
        model_greedy_dist_counts[model_distance_symbol(model_cand_distance[position][best])]++;
        position += model_cand_length[position][best];
      end
    end

    // cost tables
    model_build_both(model_greedy_ll_counts, model_greedy_dist_counts, 1'b0,
                     model_cost_ll_lengths, model_cost_dist_lengths);

    // dp walk, block end to position 0
    model_block_costs = {};
    for (int p = 0; p <= n; p++) begin
      model_block_costs.push_back(0);
    end
    for (int p = n - 1; p >= 0; p--) begin
      int literal_cost;
      int best;
      int best_cost;
      literal_cost = model_block_costs[p + 1] + model_cost_ll_lengths[int'(positions[p][7:0])];
      best = -1;
      best_cost = 0;
      for (int i = 0; i < num_cand; i++) begin
        int cost;
        if (!model_cand_ok[p][i] || p + model_cand_length[p][i] > n) begin
          continue;
        end
        cost = model_match_cost(model_cand_length[p][i], model_cand_distance[p][i]) +
               model_block_costs[p + model_cand_length[p][i]];
        if (best < 0 || cost < best_cost ||
            (longest_tie && cost == best_cost && model_cand_length[p][i] > model_cand_length[p][best])) begin
          best = i;
          best_cost = cost;
        end
      end
      if (best < 0 || literal_cost < best_cost || (!longest_tie && literal_cost == best_cost)) begin
        model_block_costs[p] = literal_cost;
        model_choice_length[p] = 0;
        model_choice_distance[p] = 0;
      end else begin
        model_block_costs[p] = best_cost;
        model_choice_length[p] = model_cand_length[p][best];
        model_choice_distance[p] = model_cand_distance[p][best];
      end
      if (model_block_costs[p] >= 65536) begin
        $error("lzp_model: cost %0d at position %0d over 16 bits", model_block_costs[p], p);
      end
    end

    // traceback and final counts
    foreach (model_final_ll_counts[symbol]) begin
      model_final_ll_counts[symbol] = 0;
    end
    foreach (model_final_dist_counts[symbol]) begin
      model_final_dist_counts[symbol] = 0;
    end
    model_final_ll_counts[MODEL_EOB_SYMBOL] = 1;
    position = 0;
    while (position < n) begin
      logic [31:0] token;
      token = '0;
      if (model_choice_length[position] == 0) begin
        token[7:0] = positions[position][7:0];
        model_final_ll_counts[int'(positions[position][7:0])]++;
        position++;
      end else begin
        token[31:30] = 2'd1;
        token[22:15] = 8'(model_choice_length[position] - 3);
        token[14:0] = 15'(model_choice_distance[position] - 1);
        model_final_ll_counts[model_length_symbol(model_choice_length[position])]++;
        model_final_dist_counts[model_distance_symbol(model_choice_distance[position])]++;
        position += model_choice_length[position];
      end
      tokens.push_back(token);
    end
    begin
      logic [31:0] token;
      token = '0;
      token[31:30] = 2'd2;
      token[29] = stream_last;
      token[11:0] = 12'(n);
      tokens.push_back(token);
    end

    // final build and code-length beats
    model_build_both(model_final_ll_counts, model_final_dist_counts, 1'b1,
                     model_final_ll_lengths, model_final_dist_lengths);
    beat = '0;
    for (int symbol = 0; symbol < MODEL_BEATS * 16; symbol++) begin
      int length;
      if (symbol < MODEL_LL_SYMBOLS) begin
        length = model_final_ll_lengths[symbol];
      end else if (symbol < MODEL_LL_SYMBOLS + MODEL_DIST_SYMBOLS) begin
        length = model_final_dist_lengths[symbol - MODEL_LL_SYMBOLS];
      end else begin
        length = 0;
      end
      beat[4 * (symbol % 16) +: 4] = 4'(length);
      if (symbol % 16 == 15) begin
        beats.push_back(beat);
        beat = '0;
      end
    end
  endfunction

  // intermediate results of the last block
  function automatic void last_greedy_counts(output int ll_counts[MODEL_LL_SYMBOLS],
                                             output int dist_counts[MODEL_DIST_SYMBOLS]);
    ll_counts = model_greedy_ll_counts;
    dist_counts = model_greedy_dist_counts;
  endfunction

  function automatic void last_cost_lengths(output int ll_len[MODEL_LL_SYMBOLS],
                                            output int dist_len[MODEL_DIST_SYMBOLS]);
    ll_len = model_cost_ll_lengths;
    dist_len = model_cost_dist_lengths;
  endfunction

  function automatic void last_costs(output int costs[$]);
    costs = model_block_costs;
  endfunction

  function automatic void last_final_counts(output int ll_counts[MODEL_LL_SYMBOLS],
                                            output int dist_counts[MODEL_DIST_SYMBOLS]);
    ll_counts = model_final_ll_counts;
    dist_counts = model_final_dist_counts;
  endfunction

  function automatic void last_final_lengths(output int ll_len[MODEL_LL_SYMBOLS],
                                             output int dist_len[MODEL_DIST_SYMBOLS]);
    ll_len = model_final_ll_lengths;
    dist_len = model_final_dist_lengths;
  endfunction

  // dp choice at each position of the last block: length 0 for a literal
  function automatic void last_choices(output int lengths[$], output int distances[$]);
    lengths = {};
    distances = {};
    for (int p = 0; p < model_block_costs.size() - 1; p++) begin
      lengths.push_back(model_choice_length[p]);
      distances.push_back(model_choice_distance[p]);
    end
  endfunction

endpackage
