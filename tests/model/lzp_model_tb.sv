module lzp_model_tb;
  import lzp_model_pkg::*;

  int checks;
  int failures;
  int literal_ties;
  int candidate_ties;
  string case_file;
  int line_number;

  // block under construction
  cand_word_t positions[$];
  int num_cand;
  bit longest_tie;
  bit far3_drop;

  // expected results of the next run
  bit tokens_given;
  logic [31:0] expect_tokens[$];
  int expect_token_line[$];
  int expect_cost_position[$];
  int expect_cost_value[$];
  int expect_cost_line[$];
  int expect_beat_index[$];
  logic [63:0] expect_beat_value[$];
  int expect_beat_line[$];
  string vector_name[$];
  int vector_symbol[$];
  int vector_value[$];
  int vector_line[$];

  // huffman-only cases
  int huffman_counts[$];
  int huffman_expect[$];

  function automatic void fail(input string message);
    failures++;
    $display("FAIL %s:%0d %s", case_file, line_number, message);
  endfunction

  function automatic void check_int(input string what, input int actual, input int expected);
    checks++;
    if (actual != expected) begin
      fail($sformatf("%s: model %0d, expected %0d", what, actual, expected));
    end
  endfunction

  // the same for a symbol of a vector, with the text formed only on a mismatch
  function automatic void check_symbol(input string what, input int symbol, input int actual, input int expected);
    checks++;
    if (actual != expected) begin
      fail($sformatf("%s %0d: model %0d, expected %0d", what, symbol, actual, expected));
    end
  endfunction

  function automatic void split_words(input string line, output string words[$]);
    string word;
    words = {};
    word = "";
    for (int index = 0; index < line.len(); index++) begin
      byte character;
      character = line.getc(index);
      if (character == "#") begin
        break;
      end
      if (character == 8'h20 || character == 8'h09 || character == 8'h0a || character == 8'h0d) begin
        if (word.len() > 0) begin
          words.push_back(word);
        end
        word = "";
      end else begin
        word = {word, string'(character)};
      end
    end
    if (word.len() > 0) begin
      words.push_back(word);
    end
  endfunction

  function automatic logic [63:0] parse_hex(input string text);
    logic [63:0] value;
    value = '0;
    for (int index = 0; index < text.len(); index++) begin
      byte character;
      character = text.getc(index);
      if (character == "_") begin
        continue;
      end
      value = value << 4;
      if (character >= "0" && character <= "9") begin
        value[3:0] = 4'(int'(character) - int'("0"));
      end else if (character >= "a" && character <= "f") begin
        value[3:0] = 4'(int'(character) - int'("a") + 10);
      end else if (character >= "A" && character <= "F") begin
        value[3:0] = 4'(int'(character) - int'("A") + 10);
      end else begin
        fail($sformatf("bad hex digit in %s", text));
      end
    end
    return value;
  endfunction

  function automatic int parse_int(input string text);
    for (int index = 0; index < text.len(); index++) begin
      byte character;
      character = text.getc(index);
      if (!(character >= "0" && character <= "9")) begin
        fail($sformatf("bad number %s", text));
        return 0;
      end
    end
    return text.atoi();
  endfunction

  function automatic void clear_expectations();
    tokens_given = 1'b0;
    expect_tokens = {};
    expect_token_line = {};
    expect_cost_position = {};
    expect_cost_value = {};
    expect_cost_line = {};
    expect_beat_index = {};
    expect_beat_value = {};
    expect_beat_line = {};
    vector_name = {};
    vector_symbol = {};
    vector_value = {};
    vector_line = {};
  endfunction

  // position from words: literal in hex, then pairs of length and distance (length 0 for none)
  function automatic cand_word_t make_position(input string words[$], input int first);
    cand_word_t word;
    int slot;
    word = '0;
    word[7:0] = parse_hex(words[first])[7:0];
    slot = 0;
    for (int index = first + 1; index + 1 < words.size(); index += 2) begin
      int length;
      int distance;
      length = parse_int(words[index]);
      distance = parse_int(words[index + 1]);
      if (slot >= 6) begin
        fail("more than six candidates");
        break;
      end
      if (length != 0) begin
        if (length < 3 || length > 258 || distance < 1 || distance > 32768) begin
          fail($sformatf("candidate %0d, %0d out of range", length, distance));
        end
        word[8 + 24 * slot + 23] = 1'b1;
        word[8 + 24 * slot + 15 +: 8] = 8'(length - 3);
        word[8 + 24 * slot +: 15] = 15'(distance - 1);
      end
      slot++;
    end
    if ((words.size() - first - 1) % 2 != 0) begin
      fail("odd number of candidate fields");
    end
    return word;
  endfunction

  function automatic logic [31:0] make_token(input string words[$]);
    logic [31:0] token;
    token = '0;
    if (words[2] == "L") begin
      token[7:0] = parse_hex(words[3])[7:0];
    end else if (words[2] == "M") begin
      token[31:30] = 2'd1;
      token[22:15] = 8'(parse_int(words[3]) - 3);
      token[14:0] = 15'(parse_int(words[4]) - 1);
    end else if (words[2] == "E") begin
      token[31:30] = 2'd2;
      token[29] = parse_int(words[3]) != 0;
      token[11:0] = 12'(parse_int(words[4]));
    end else begin
      fail($sformatf("unknown token kind %s", words[2]));
    end
    return token;
  endfunction

  // one of the model's symbol vectors, by its name in the case file
  function automatic void model_vector(input string name, output int values[$]);
    int ll_values[286];
    int dist_values[30];
    values = {};
    if (name == "gcnt_ll" || name == "gcnt_d") begin
      last_greedy_counts(ll_values, dist_values);
    end else if (name == "glen_ll" || name == "glen_d") begin
      last_cost_lengths(ll_values, dist_values);
    end else if (name == "fcnt_ll" || name == "fcnt_d") begin
      last_final_counts(ll_values, dist_values);
    end else begin
      last_final_lengths(ll_values, dist_values);
    end
    if (name.substr(name.len() - 2, name.len() - 1) == "ll") begin
      foreach (ll_values[symbol]) begin
        values.push_back(ll_values[symbol]);
      end
    end else begin
      foreach (dist_values[symbol]) begin
        values.push_back(dist_values[symbol]);
      end
    end
  endfunction

  // run the model on the block and compare every expectation given since the last run
  function automatic void run_block();
    logic [31:0] tokens[$];
    logic [63:0] beats[$];
    int costs[$];
    string names[$];
    int saved_line;

    model_block(positions, num_cand, longest_tie, far3_drop, tokens, beats);
    saved_line = line_number;

    if (tokens_given) begin
      check_int("token count", tokens.size(), expect_tokens.size());
      foreach (expect_tokens[index]) begin
        line_number = expect_token_line[index];
        checks++;
        if (index < tokens.size() && tokens[index] !== expect_tokens[index]) begin
          fail($sformatf("token %0d: model %h, expected %h", index, tokens[index], expect_tokens[index]));
        end
      end
    end

    last_costs(costs);
    foreach (expect_cost_position[index]) begin
      line_number = expect_cost_line[index];
      if (expect_cost_position[index] >= costs.size()) begin
        fail($sformatf("cost[%0d] beyond the block", expect_cost_position[index]));
        continue;
      end
      check_int($sformatf("cost[%0d]", expect_cost_position[index]), costs[expect_cost_position[index]],
                expect_cost_value[index]);
    end

    foreach (expect_beat_index[index]) begin
      line_number = expect_beat_line[index];
      checks++;
      if (beats.size() != 20) begin
        fail($sformatf("%0d beats", beats.size()));
      end else if (beats[expect_beat_index[index]] !== expect_beat_value[index]) begin
        fail($sformatf("beat %0d: model %h, expected %h", expect_beat_index[index],
                       beats[expect_beat_index[index]], expect_beat_value[index]));
      end
    end

    // vectors: listed symbols, and a value for the rest where the case gives one with *
    foreach (vector_name[index]) begin
      bit seen;
      seen = 1'b0;
      foreach (names[known]) begin
        if (names[known] == vector_name[index]) begin
          seen = 1'b1;
        end
      end
      if (!seen) begin
        names.push_back(vector_name[index]);
      end
    end
    foreach (names[known]) begin
      int values[$];
      bit listed[$];
      int rest;
      bit rest_given;
      model_vector(names[known], values);
      foreach (values[symbol]) begin
        listed.push_back(1'b0);
      end
      rest_given = 1'b0;
      rest = 0;
      foreach (vector_name[index]) begin
        if (vector_name[index] != names[known]) begin
          continue;
        end
        line_number = vector_line[index];
        if (vector_symbol[index] < 0) begin
          rest_given = 1'b1;
          rest = vector_value[index];
        end else if (vector_symbol[index] >= values.size()) begin
          fail($sformatf("%s symbol %0d out of range", names[known], vector_symbol[index]));
        end else begin
          listed[vector_symbol[index]] = 1'b1;
          check_symbol(names[known], vector_symbol[index], values[vector_symbol[index]], vector_value[index]);
        end
      end
      if (rest_given) begin
        foreach (values[symbol]) begin
          if (!listed[symbol]) begin
            check_symbol(names[known], symbol, values[symbol], rest);
          end
        end
      end
    end
    line_number = saved_line;
    clear_expectations();
  endfunction

  function automatic void run_huffman(input bit final_build);
    int lengths[$];
    huffman_lengths(huffman_counts, final_build, lengths);
    check_int("huffman length count", lengths.size(), huffman_expect.size());
    foreach (huffman_expect[symbol]) begin
      check_symbol("huffman length", symbol, lengths[symbol], huffman_expect[symbol]);
    end
    huffman_counts = {};
    huffman_expect = {};
  endfunction

  function automatic void reset_block();
    positions = {};
    num_cand = 6;
    longest_tie = 1'b0;
    far3_drop = 1'b0;
    clear_expectations();
  endfunction

  task automatic run_case(input string file_name);
    int file;
    string line;
    string words[$];
    int checks_before;
    case_file = file_name;
    line_number = 0;
    checks_before = checks;
    file = $fopen(file_name, "r");
    if (file == 0) begin
      fail("cannot open the case file");
      return;
    end
    reset_block();
    huffman_counts = {};
    huffman_expect = {};
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0) begin
        break;
      end
      line_number++;
      split_words(line, words);
      if (words.size() == 0) begin
        continue;
      end
      case (words[0])
        "block": reset_block();
        "cand": num_cand = parse_int(words[1]);
        "tie": longest_tie = parse_int(words[1]) != 0;
        "far3": far3_drop = parse_int(words[1]) != 0;
        "p": positions.push_back(make_position(words, 1));
        "r": begin
          cand_word_t word;
          word = make_position(words, 2);
          repeat (parse_int(words[1])) begin
            positions.push_back(word);
          end
        end
        "last": positions[positions.size() - 1][152] = 1'b1;
        "t": begin
          logic [31:0] token;
          token = make_token(words);
          tokens_given = 1'b1;
          repeat (parse_int(words[1])) begin
            expect_tokens.push_back(token);
            expect_token_line.push_back(line_number);
          end
        end
        "cost": begin
          expect_cost_position.push_back(parse_int(words[1]));
          expect_cost_value.push_back(parse_int(words[2]));
          expect_cost_line.push_back(line_number);
        end
        "beat": begin
          expect_beat_index.push_back(parse_int(words[1]));
          expect_beat_value.push_back(parse_hex(words[2]));
          expect_beat_line.push_back(line_number);
        end
        "gcnt", "glen", "fcnt", "flen": begin
          if (words[1] != "ll" && words[1] != "d") begin
            fail($sformatf("unknown table %s", words[1]));
          end
          vector_name.push_back({words[0], "_", words[1]});
          vector_symbol.push_back(words[2] == "*" ? -1 : parse_int(words[2]));
          vector_value.push_back(parse_int(words[3]));
          vector_line.push_back(line_number);
        end
        "run": run_block();
        "hsym": begin
          huffman_counts.push_back(parse_int(words[1]));
          huffman_expect.push_back(parse_int(words[2]));
        end
        "hrun": run_huffman(words[1] == "final");
        default: fail($sformatf("unknown directive %s", words[0]));
      endcase
    end
    $fclose(file);
    if (checks == checks_before) begin
      fail("no checks in the case");
    end
    $display("case %s: %0d checks", file_name, checks - checks_before);
  endtask


  // random blocks, checked for properties that every correct result has
  // style 0: wide alphabet and fields, 1: four literals, 2: two literals and few symbols, for ties
  function automatic cand_word_t random_position(input int p, input int n, input int style);
    cand_word_t word;
    word = '0;
    word[7:0] = 8'($urandom_range(style == 0 ? 40 : (style == 1 ? 3 : 1), 0) + 8'h61);
    for (int i = 0; i < 6; i++) begin
      int length;
      int distance;
      if ($urandom_range(9, 0) < (style == 2 ? 7 : 4)) begin
        continue;
      end
      if (style == 2) begin
        length = $urandom_range(6, 3);
        distance = $urandom_range(4, 1);
      end else begin
        case ($urandom_range(9, 0))
          0: length = $urandom_range(258, 3);
          1, 2: length = $urandom_range(40, 3);
          default: length = $urandom_range(10, 3);
        endcase
        case ($urandom_range(3, 0))
          0: distance = $urandom_range(32768, 1);
          1: distance = $urandom_range(8192, 3000);
          default: distance = $urandom_range(64, 1);
        endcase
      end

      // short blocks end the stream, where no candidate may run past the last position
      if (n < 2048 && p + length > n) begin
        length = n - p;
        if (length < 3) begin
          continue;
        end
      end
      word[8 + 24 * i + 23] = 1'b1;
      word[8 + 24 * i + 15 +: 8] = 8'(length - 3);
      word[8 + 24 * i +: 15] = 15'(distance - 1);
    end
    return word;
  endfunction

  function automatic int field_length(input cand_word_t word, input int i, input int p);
    int length;
    length = int'(word[8 + 24 * i + 15 +: 8]) + 3;
    return length < 2048 - p ? length : 2048 - p;
  endfunction

  function automatic int field_distance(input cand_word_t word, input int i);
    return int'(word[8 + 24 * i +: 15]) + 1;
  endfunction

  function automatic bit field_usable(input cand_word_t word, input int i, input int p, input int cand_count,
                                      input bit far3);
    int length;
    length = field_length(word, i, p);
    if (i >= cand_count || !word[8 + 24 * i + 23] || length < 3) begin
      return 1'b0;
    end
    return !(far3 && length == 3 && field_distance(word, i) > 4096);
  endfunction

  // deflate symbols from the code tables, written apart from the model's own
  function automatic int table_length_symbol(input int length);
    int base;
    if (length == 258) begin
      return 285;
    end
    base = 3;
    for (int code = 0; code < 28; code++) begin
      int extra;
      extra = code < 8 ? 0 : code / 4 - 1;
      if (length < base + (1 << extra)) begin
        return 257 + code;
      end
      base += 1 << extra;
    end
    return 284;
  endfunction

  function automatic int table_length_extra(input int length);
    int code;
    code = table_length_symbol(length) - 257;
    return (code < 8 || code == 28) ? 0 : code / 4 - 1;
  endfunction

  function automatic int table_distance_symbol(input int distance);
    int base;
    base = 1;
    for (int code = 0; code < 30; code++) begin
      int extra;
      extra = code < 2 ? 0 : code / 2 - 1;
      if (distance < base + (1 << extra)) begin
        return code;
      end
      base += 1 << extra;
    end
    return 29;
  endfunction

  function automatic int table_distance_extra(input int distance);
    int code;
    code = table_distance_symbol(distance);
    return code < 2 ? 0 : code / 2 - 1;
  endfunction

  // weighted length of an optimal code, by repeated selection of the two least weights
  function automatic longint optimal_weight(input int counts[$]);
    longint pool[$];
    longint total;
    foreach (counts[symbol]) begin
      if (counts[symbol] > 0) begin
        pool.push_back(longint'(counts[symbol]));
      end
    end
    if (pool.size() == 1) begin
      return pool[0];
    end
    total = 0;
    while (pool.size() > 1) begin
      longint sum;
      sum = 0;
      repeat (2) begin
        int least;
        least = 0;
        foreach (pool[index]) begin
          if (pool[index] < pool[least]) begin
            least = index;
          end
        end
        sum += pool[least];
        pool.delete(least);
      end
      total += sum;
      pool.push_back(sum);
    end
    return total;
  endfunction

  function automatic void check_code(input string what, input int counts[$], input int lengths[$],
                                     input bit final_build);
    longint kraft;
    longint weight;
    int used;
    used = 0;
    kraft = 0;
    weight = 0;
    foreach (counts[symbol]) begin
      if (counts[symbol] > 0) begin
        used++;
        checks++;
        if (lengths[symbol] < 1 || lengths[symbol] > 15) begin
          fail($sformatf("%s: used symbol %0d has length %0d", what, symbol, lengths[symbol]));
        end else begin
          kraft += longint'(1) << (15 - lengths[symbol]);
          weight += longint'(counts[symbol]) * lengths[symbol];
        end
      end else begin
        check_symbol({what, ": unused symbol"}, symbol, lengths[symbol], final_build ? 0 : 15);
      end
    end
    if (used >= 2) begin
      checks++;
      if (kraft != (longint'(1) << 15)) begin
        fail($sformatf("%s: kraft sum %0d of 32768", what, kraft));
      end
      checks++;
      if (weight != optimal_weight(counts)) begin
        fail($sformatf("%s: weighted length %0d, optimal %0d", what, weight, optimal_weight(counts)));
      end
    end else if (used == 1) begin
      foreach (counts[symbol]) begin
        if (counts[symbol] > 0) begin
          check_int($sformatf("%s: single symbol %0d", what, symbol), lengths[symbol], 1);
        end
      end
    end
  endfunction

  function automatic void vectors_to_queues(input int ll_values[286], input int dist_values[30], output int ll_queue[$],
                                            output int dist_queue[$]);
    ll_queue = {};
    dist_queue = {};
    foreach (ll_values[symbol]) begin
      ll_queue.push_back(ll_values[symbol]);
    end
    foreach (dist_values[symbol]) begin
      dist_queue.push_back(dist_values[symbol]);
    end
  endfunction

  // least cost over every parse, for small blocks
  function automatic int exhaustive_cost(input cand_word_t block[$], input int p, input int cand_count, input bit far3,
                                         input int ll_len[286], input int dist_len[30]);
    int best;
    if (p == block.size()) begin
      return 0;
    end
    best = ll_len[int'(block[p][7:0])] + exhaustive_cost(block, p + 1, cand_count, far3, ll_len, dist_len);
    for (int i = 0; i < cand_count; i++) begin
      int length;
      int distance;
      int cost;
      if (!field_usable(block[p], i, p, cand_count, far3)) begin
        continue;
      end
      length = field_length(block[p], i, p);
      distance = field_distance(block[p], i);
      if (p + length > block.size()) begin
        continue;
      end
      cost = ll_len[table_length_symbol(length)] + table_length_extra(length) +
             dist_len[table_distance_symbol(distance)] +
             table_distance_extra(distance) + exhaustive_cost(block, p + length, cand_count, far3, ll_len, dist_len);
      if (cost < best) begin
        best = cost;
      end
    end
    return best;
  endfunction

  function automatic void check_random_block(input cand_word_t block[$], input int cand_count, input bit tie,
                                             input bit far3);
    logic [31:0] tokens[$];
    logic [63:0] beats[$];
    int costs[$];
    int ll_values[286];
    int dist_values[30];
    int greedy_ll[286];
    int greedy_dist[30];
    int final_ll[286];
    int final_dist[30];
    int cost_ll[286];
    int cost_dist[30];
    int ll_queue[$];
    int dist_queue[$];
    int length_queue[$];
    int spare_queue[$];
    int n;
    int p;
    int greedy_cost;
    bit greedy_legal;

    n = block.size();
    model_block(block, cand_count, tie, far3, tokens, beats);
    last_costs(costs);
    last_cost_lengths(cost_ll, cost_dist);

    // greedy counts
    foreach (greedy_ll[symbol]) begin
      greedy_ll[symbol] = 0;
    end
    foreach (greedy_dist[symbol]) begin
      greedy_dist[symbol] = 0;
    end
    greedy_ll[256] = 1;
    p = 0;
    while (p < n) begin
      int longest;
      longest = -1;
      for (int i = 0; i < cand_count; i++) begin
        if (field_usable(block[p], i, p, cand_count, far3) &&
            (longest < 0 || field_length(block[p], i, p) > field_length(block[p], longest, p))) begin
          longest = i;
        end
      end
      if (longest < 0) begin
        greedy_ll[int'(block[p][7:0])]++;
        p++;
      end else begin
        greedy_ll[table_length_symbol(field_length(block[p], longest, p))]++;
        greedy_dist[table_distance_symbol(field_distance(block[p], longest))]++;
        p += field_length(block[p], longest, p);
      end
    end
    last_greedy_counts(ll_values, dist_values);
    foreach (greedy_ll[symbol]) begin
      check_symbol("greedy ll count", symbol, ll_values[symbol], greedy_ll[symbol]);
    end
    foreach (greedy_dist[symbol]) begin
      check_symbol("greedy dist count", symbol, dist_values[symbol], greedy_dist[symbol]);
    end

    // cost tables
    vectors_to_queues(greedy_ll, greedy_dist, ll_queue, dist_queue);
    vectors_to_queues(cost_ll, cost_dist, length_queue, spare_queue);
    check_code("cost ll", ll_queue, length_queue, 1'b0);
    vectors_to_queues(cost_ll, cost_dist, ll_queue, length_queue);
    check_code("cost dist", dist_queue, length_queue, 1'b0);
    last_costs(costs);

    // costs: the least of the literal and every candidate at each position
    check_int("cost count", costs.size(), n + 1);
    check_int("cost at the block end", costs[n], 0);
    for (int q = n - 1; q >= 0; q--) begin
      int least;
      least = cost_ll[int'(block[q][7:0])] + costs[q + 1];
      for (int i = 0; i < cand_count; i++) begin
        int length;
        int distance;
        int cost;
        if (!field_usable(block[q], i, q, cand_count, far3)) begin
          continue;
        end
        length = field_length(block[q], i, q);
        distance = field_distance(block[q], i);
        if (q + length > n) begin
          continue;
        end
        cost = cost_ll[table_length_symbol(length)] + table_length_extra(length) +
               cost_dist[table_distance_symbol(distance)] + table_distance_extra(distance) + costs[q + length];
        if (cost < least) begin
          least = cost;
        end
      end
      check_symbol("cost at", q, costs[q], least);
    end
    if (n <= 14) begin
      check_int("exhaustive least cost", costs[0], exhaustive_cost(block, 0, cand_count, far3, cost_ll, cost_dist));
    end

    // tokens follow the costs, with the tie rules
    foreach (final_ll[symbol]) begin
      final_ll[symbol] = 0;
    end
    foreach (final_dist[symbol]) begin
      final_dist[symbol] = 0;
    end
    final_ll[256] = 1;
    p = 0;
    foreach (tokens[index]) begin
      logic [31:0] token;
      int literal_total;
      int want_length;
      int want_distance;
      int want_cost;
      token = tokens[index];
      if (index == tokens.size() - 1) begin
        logic [31:0] end_token;
        end_token = '0;
        end_token[31:30] = 2'd2;
        end_token[29] = block[n - 1][152];
        end_token[11:0] = 12'(n);
        checks++;
        if (token !== end_token || p != n) begin
          fail($sformatf("end of block %h after %0d positions, expected %h after %0d", token, p, end_token, n));
        end
        break;
      end
      if (p >= n) begin
        fail("tokens past the block end");
        break;
      end

      // the choice that the rules give at p
      literal_total = cost_ll[int'(block[p][7:0])] + costs[p + 1];
      want_length = 0;
      want_distance = 0;
      want_cost = 0;
      for (int i = 0; i < cand_count; i++) begin
        int length;
        int distance;
        int cost;
        if (!field_usable(block[p], i, p, cand_count, far3)) begin
          continue;
        end
        length = field_length(block[p], i, p);
        distance = field_distance(block[p], i);
        if (p + length > n) begin
          continue;
        end
        cost = cost_ll[table_length_symbol(length)] + table_length_extra(length) +
               cost_dist[table_distance_symbol(distance)] + table_distance_extra(distance) + costs[p + length];
        if (want_length != 0 && cost == want_cost && length != want_length) begin
          candidate_ties++;
        end
        if (want_length == 0 || cost < want_cost || (tie && cost == want_cost && length > want_length)) begin
          want_length = length;
          want_distance = distance;
          want_cost = cost;
        end
      end
      if (want_length != 0 && want_cost == literal_total) begin
        literal_ties++;
      end
      if (want_length != 0 && (want_cost < literal_total || (tie && want_cost == literal_total))) begin
        logic [31:0] match_token;
        match_token = '0;
        match_token[31:30] = 2'd1;
        match_token[22:15] = 8'(want_length - 3);
        match_token[14:0] = 15'(want_distance - 1);
        checks++;
        if (token !== match_token) begin
          fail($sformatf("token at %0d: model %h, expected %h", p, token, match_token));
        end
        final_ll[table_length_symbol(want_length)]++;
        final_dist[table_distance_symbol(want_distance)]++;
        p += want_length;
      end else begin
        checks++;
        if (token !== {24'd0, block[p][7:0]}) begin
          fail($sformatf("token at %0d: model %h, expected literal %h", p, token, block[p][7:0]));
        end
        final_ll[int'(block[p][7:0])]++;
        p++;
      end
    end

    // final counts and lengths
    last_final_counts(ll_values, dist_values);
    foreach (final_ll[symbol]) begin
      check_symbol("final ll count", symbol, ll_values[symbol], final_ll[symbol]);
    end
    foreach (final_dist[symbol]) begin
      check_symbol("final dist count", symbol, dist_values[symbol], final_dist[symbol]);
    end
    last_final_lengths(ll_values, dist_values);
    vectors_to_queues(final_ll, final_dist, ll_queue, dist_queue);
    vectors_to_queues(ll_values, dist_values, length_queue, spare_queue);
    check_code("final ll", ll_queue, length_queue, 1'b1);
    vectors_to_queues(ll_values, dist_values, ll_queue, length_queue);
    check_code("final dist", dist_queue, length_queue, 1'b1);

    // beats
    check_int("beat count", beats.size(), 20);
    for (int symbol = 0; symbol < 320 && beats.size() == 20; symbol++) begin
      int expected;
      expected = symbol < 286 ? ll_values[symbol] : (symbol < 316 ? dist_values[symbol - 286] : 0);
      check_symbol("beat lane of symbol", symbol, int'(beats[symbol / 16][4 * (symbol % 16) +: 4]), expected);
    end

    // the greedy parse, where legal, costs no less
    greedy_cost = 0;
    greedy_legal = 1'b1;
    p = 0;
    while (p < n) begin
      int longest;
      longest = -1;
      for (int i = 0; i < cand_count; i++) begin
        if (field_usable(block[p], i, p, cand_count, far3) &&
            (longest < 0 || field_length(block[p], i, p) > field_length(block[p], longest, p))) begin
          longest = i;
        end
      end
      if (longest < 0) begin
        greedy_cost += cost_ll[int'(block[p][7:0])];
        p++;
      end else begin
        int length;
        int distance;
        length = field_length(block[p], longest, p);
        distance = field_distance(block[p], longest);
        greedy_legal &= p + length <= n;
        greedy_cost += cost_ll[table_length_symbol(length)] + table_length_extra(length) +
                       cost_dist[table_distance_symbol(distance)] + table_distance_extra(distance);
        p += length;
      end
    end
    if (greedy_legal) begin
      checks++;
      if (costs[0] > greedy_cost) begin
        fail($sformatf("dp cost %0d over the greedy cost %0d", costs[0], greedy_cost));
      end
    end
  endfunction

  function automatic void run_random_blocks(input int count);
    case_file = "random";
    for (int index = 0; index < count; index++) begin
      cand_word_t block[$];
      int n;
      int cand_count;
      bit tie;
      bit far3;
      int style;
      line_number = index;
      case (index % 4)
        0: n = 2048;
        1: n = $urandom_range(14, 1);
        2: n = $urandom_range(2047, 1);
        default: n = 2048;
      endcase
      cand_count = $urandom_range(6, 4);
      tie = 1'($urandom_range(1, 0));
      far3 = 1'($urandom_range(1, 0));
      style = $urandom_range(2, 0);
      block = {};
      for (int p = 0; p < n; p++) begin
        block.push_back(random_position(p, n, style));
      end
      if (n < 2048) begin
        block[n - 1][152] = 1'b1;
      end
      check_random_block(block, cand_count, tie, far3);
    end
    $display("random: %0d blocks, ties on the path: %0d literal against match, %0d between lengths", count,
             literal_ties, candidate_ties);
  endfunction

  // model time alone, full blocks with six candidates at every position
  function automatic void run_timing_blocks(input int count);
    logic [31:0] tokens[$];
    logic [63:0] beats[$];
    int token_total;
    token_total = 0;
    for (int index = 0; index < count; index++) begin
      cand_word_t block[$];
      block = {};
      for (int p = 0; p < 2048; p++) begin
        cand_word_t word;
        word = '0;
        word[7:0] = 8'($urandom);
        for (int i = 0; i < 6; i++) begin
          word[8 + 24 * i + 23] = 1'b1;
          word[8 + 24 * i + 15 +: 8] = 8'($urandom_range(index % 2 == 0 ? 7 : 255, 0));
          word[8 + 24 * i +: 15] = 15'($urandom);
        end
        block.push_back(word);
      end
      model_block(block, 6, 1'b0, 1'b0, tokens, beats);
      token_total += tokens.size();
    end
    $display("timing: %0d blocks, %0d tokens", count, token_total);
  endfunction

  initial begin
    string list_file;
    int list;
    string line;
    string words[$];
    int cases;
    int seed;
    int random_blocks;
    int timing_blocks;

    checks = 0;
    failures = 0;
    cases = 0;
    if (!$value$plusargs("cases=%s", list_file)) begin
      list_file = "tests/cases/model_cases.list";
    end
    list = $fopen(list_file, "r");
    if (list == 0) begin
      case_file = list_file;
      fail("cannot open the case list");
    end else begin
      while (!$feof(list)) begin
        line = "";
        if ($fgets(line, list) == 0) begin
          break;
        end
        split_words(line, words);
        if (words.size() > 0) begin
          run_case(words[0]);
          cases++;
        end
      end
      $fclose(list);
    end

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if (!$value$plusargs("random_blocks=%d", random_blocks)) begin
      random_blocks = 24;
    end
    run_random_blocks(random_blocks);
    if ($value$plusargs("timing_blocks=%d", timing_blocks)) begin
      run_timing_blocks(timing_blocks);
    end

    if (cases == 0 || failures > 0) begin
      $fatal(1, "lzp_model_tb: %0d failures in %0d checks of %0d cases", failures, checks, cases);
    end
    $display("lzp_model_tb: PASS, %0d checks in %0d cases", checks, cases);
    $finish;
  end

endmodule
