`timescale 1ns / 1ps

module lzp_huff_tb;
  import lzp_pkg::*;

  parameter int RANDOM_SETS = 300;
  parameter int SEED = 1;

  localparam int SYMBOLS = LL_SYMBOLS + DIST_SYMBOLS;
  localparam int LL_LIMIT = 2049;
  localparam int DIST_LIMIT = 682;

  logic        clk;
  logic        rst_n;
  logic        cost_start;
  logic        final_start;
  logic        build_parity;
  logic        busy;
  logic        cost_copied;
  logic        cost_done;
  logic        final_copied;
  logic        final_done;
  logic        ghist_copy_start;
  logic        ghist_copy_half;
  logic        ghist_copy_valid;
  logic [5:0]  ghist_copy_word;
  logic [59:0] ghist_copy_data;
  logic        ghist_copy_done;
  logic        fhist_copy_start;
  logic        fhist_copy_half;
  logic        fhist_copy_valid;
  logic [5:0]  fhist_copy_word;
  logic [59:0] fhist_copy_data;
  logic        fhist_copy_done;
  logic        cw_valid;
  logic        cw_bank;
  logic [5:0]  cw_word;
  logic [19:0] cw_lengths;
  logic        clen_valid;
  logic [63:0] clen_data;
  logic        clen_ready;

  lzp_huff u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .cost_start      (cost_start),
    .final_start     (final_start),
    .build_parity    (build_parity),
    .busy            (busy),
    .cost_copied     (cost_copied),
    .cost_done       (cost_done),
    .final_copied    (final_copied),
    .final_done      (final_done),
    .ghist_copy_start(ghist_copy_start),
    .ghist_copy_half (ghist_copy_half),
    .ghist_copy_valid(ghist_copy_valid),
    .ghist_copy_word (ghist_copy_word),
    .ghist_copy_data (ghist_copy_data),
    .ghist_copy_done (ghist_copy_done),
    .fhist_copy_start(fhist_copy_start),
    .fhist_copy_half (fhist_copy_half),
    .fhist_copy_valid(fhist_copy_valid),
    .fhist_copy_word (fhist_copy_word),
    .fhist_copy_data (fhist_copy_data),
    .fhist_copy_done (fhist_copy_done),
    .cw_valid        (cw_valid),
    .cw_bank         (cw_bank),
    .cw_word         (cw_word),
    .cw_lengths      (cw_lengths),
    .clen_valid      (clen_valid),
    .clen_data       (clen_data),
    .clen_ready      (clen_ready)
  );

  initial begin
    clk = 1'b0;
    forever #0.625 clk = ~clk;
  end

  int cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // counts of the build under test, literal/length symbols then distance symbols
  int counts [SYMBOLS];
  int expected [SYMBOLS];
  int got [SYMBOLS];
  int errors;
  int builds;
  int cost_builds;
  int final_builds;
  int latest_hold;
  int latest_hold_final;
  int longest_code;
  int resets;
  int step_cycle [10];
  int report_hold = 1000;

  // reference: two queues, leaf first on equal weight, lengths assigned by rank
  function automatic void reference_tree(input int first, input int size, input bit final_build);
    int order [$];
    int weight [$];
    int internal_weight [$];
    int parent [$];
    int depth [$];
    int lengths_by_count [16];
    int used;
    int leaf_head;
    int inner_head;
    int max_length;
    int rank;
    for (int symbol = 0; symbol < size; symbol++) begin
      expected[first + symbol] = final_build ? 0 : 15;
    end
    for (int symbol = 0; symbol < size; symbol++) begin
      if (counts[first + symbol] > 0) begin
        int position;
        position = order.size();
        for (int index = 0; index < order.size(); index++) begin
          if (counts[first + order[index]] > counts[first + symbol]) begin
            position = index;
            break;
          end
        end
        order.insert(position, symbol);
      end
    end
    used = order.size();
    if (used == 0) begin
      return;
    end
    if (used == 1) begin
      expected[first + order[0]] = 1;
      return;
    end
    for (int index = 0; index < used; index++) begin
      weight.push_back(counts[first + order[index]]);
      parent.push_back(-1);
    end
    leaf_head = 0;
    inner_head = 0;
    for (int merge = 0; merge < used - 1; merge++) begin
      int picked [2];
      int sum;
      sum = 0;
      for (int pick = 0; pick < 2; pick++) begin
        if (leaf_head < used && (inner_head >= internal_weight.size() || weight[leaf_head] <= internal_weight[inner_head])) begin
          picked[pick] = leaf_head;
          sum += weight[leaf_head];
          leaf_head++;
        end else begin
          picked[pick] = used + inner_head;
          sum += internal_weight[inner_head];
          inner_head++;
        end
      end
      internal_weight.push_back(sum);
      parent.push_back(-1);
      parent[picked[0]] = used + merge;
      parent[picked[1]] = used + merge;
    end
    for (int node = 0; node < 2 * used - 1; node++) begin
      depth.push_back(0);
    end
    for (int node = 2 * used - 3; node >= 0; node--) begin
      depth[node] = depth[parent[node]] + 1;
    end
    for (int length = 0; length < 16; length++) begin
      lengths_by_count[length] = 0;
    end
    max_length = 0;
    for (int leaf = 0; leaf < used; leaf++) begin
      if (depth[leaf] > 15) begin
        $error("reference: code length %0d", depth[leaf]);
        errors++;
        return;
      end
      lengths_by_count[depth[leaf]]++;
      if (depth[leaf] > max_length) begin
        max_length = depth[leaf];
      end
    end
    if (max_length > longest_code) begin
      longest_code = max_length;
    end
    rank = 0;
    for (int length = max_length; length >= 1; length--) begin
      for (int count = 0; count < lengths_by_count[length]; count++) begin
        expected[first + order[rank]] = length;
        rank++;
      end
    end
  endfunction


  function automatic void reference_lengths(input bit final_build);
    reference_tree(0, LL_SYMBOLS, final_build);
    reference_tree(LL_SYMBOLS, DIST_SYMBOLS, final_build);
  endfunction

  // histogram copy port
  logic        hist_active;
  int          hist_wait;
  int          hist_word;
  logic        hist_final;

  function automatic logic [59:0] hist_word_data(input int word);
    logic [59:0] data;
    data = '0;
    for (int lane = 0; lane < 5; lane++) begin
      int symbol;
      if (word < HIST_DIST_WORD) begin
        symbol = 5 * word + lane;
        if (symbol < LL_SYMBOLS) begin
          data[12 * lane +: 12] = 12'(counts[symbol]);
        end
      end else begin
        symbol = 5 * (word - HIST_DIST_WORD) + lane;
        data[12 * lane +: 12] = 12'(counts[LL_SYMBOLS + symbol]);
      end
    end
    return data;
  endfunction

  always @(posedge clk) begin
    ghist_copy_valid <= 1'b0;
    ghist_copy_done <= 1'b0;
    fhist_copy_valid <= 1'b0;
    fhist_copy_done <= 1'b0;
    if (!rst_n) begin
      hist_active <= 1'b0;
    end else if (ghist_copy_start || fhist_copy_start) begin
      if (hist_active) begin
        $error("copy requested during a copy");
        errors++;
      end
      hist_active <= 1'b1;
      hist_wait <= $urandom_range(3, 1);
      hist_word <= 0;
      hist_final <= fhist_copy_start;
      if ((ghist_copy_start ? ghist_copy_half : fhist_copy_half) !== build_parity) begin
        $error("copy of the wrong half");
        errors++;
      end
    end else if (hist_active) begin
      if (hist_wait > 1) begin
        hist_wait <= hist_wait - 1;
      end else begin
        if (hist_final) begin
          fhist_copy_valid <= 1'b1;
          fhist_copy_word <= 6'(hist_word);
          fhist_copy_data <= hist_word_data(hist_word);
          fhist_copy_done <= hist_word == 63;
        end else begin
          ghist_copy_valid <= 1'b1;
          ghist_copy_word <= 6'(hist_word);
          ghist_copy_data <= hist_word_data(hist_word);
          ghist_copy_done <= hist_word == 63;
        end
        hist_word <= hist_word + 1;
        if (hist_word == 63) begin
          hist_active <= 1'b0;
        end
      end
    end
  end

  // cost table writes
  int cost_writes;

  always @(posedge clk) begin
    if (rst_n && cw_valid) begin
      cost_writes <= cost_writes + 1;
      if (cw_bank !== build_parity) begin
        $error("cost write to bank %0b", cw_bank);
        errors++;
      end
      for (int lane = 0; lane < 5; lane++) begin
        if (cw_word < HIST_DIST_WORD) begin
          if (5 * cw_word + lane < LL_SYMBOLS) begin
            got[5 * cw_word + lane] = int'(cw_lengths[4 * lane +: 4]);
          end
        end else begin
          got[LL_SYMBOLS + 5 * (cw_word - HIST_DIST_WORD) + lane] = int'(cw_lengths[4 * lane +: 4]);
        end
      end
    end
  end

  // code-length stream
  int beats;
  int stall_cycles;
  bit stall_enable;

  always @(posedge clk) begin
    if (rst_n && clen_valid && clen_ready) begin
      for (int lane = 0; lane < 16; lane++) begin
        int symbol;
        symbol = 16 * beats + lane;
        if (symbol < SYMBOLS) begin
          got[symbol] = int'(clen_data[4 * lane +: 4]);
        end else if (clen_data[4 * lane +: 4] != 4'd0) begin
          $error("nonzero fill in the last beat");
          errors++;
        end
      end
      beats <= beats + 1;
    end
    if (rst_n && clen_valid && !clen_ready) begin
      stall_cycles <= stall_cycles + 1;
    end
    clen_ready <= stall_enable ? ($urandom_range(3, 0) != 0) : 1'b1;
  end

  // one build with the current counts
  task automatic run_build(input bit final_build);
    int start_cycle;
    int hold_cycle;
    int length_sum;
    bit copied;
    for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
      got[symbol] = -1;
    end
    reference_lengths(final_build);
    cost_writes = 0;
    beats = 0;
    stall_cycles = 0;
    copied = 0;
    hold_cycle = 0;
    @(negedge clk);
    build_parity = 1'($urandom_range(1, 0));
    if (final_build) begin
      final_start = 1'b1;
    end else begin
      cost_start = 1'b1;
    end
    start_cycle = cycle;
    @(negedge clk);
    final_start = 1'b0;
    cost_start = 1'b0;
    for (int step = 0; step < 10; step++) begin
      step_cycle[step] = 0;
    end
    while (!(final_build ? final_done : cost_done)) begin
      if (final_build ? final_copied : cost_copied) begin
        copied = 1;
      end
      if (step_cycle[u_dut.step_q] == 0) begin
        step_cycle[u_dut.step_q] = cycle - start_cycle;
      end
      if (hold_cycle == 0 && u_dut.step_q == u_dut.STEP_HOLD) begin
        hold_cycle = cycle - start_cycle;
      end
      if (!busy) begin
        $error("busy low during a build");
        errors++;
      end
      if (cycle - start_cycle > 5000) begin
        $fatal(1, "FAIL: build did not finish");
      end
      @(negedge clk);
    end
    if (final_build) begin
      if (cycle - start_cycle != FINAL_BUILD_CYCLES + stall_cycles) begin
        $error("final build took %0d cycles with %0d stall cycles", cycle - start_cycle, stall_cycles);
        errors++;
      end
      if (beats != CLEN_BEATS) begin
        $error("%0d code-length beats", beats);
        errors++;
      end
      if (hold_cycle > latest_hold_final) begin
        latest_hold_final = hold_cycle;
      end
      final_builds++;
    end else begin
      if (cycle - start_cycle != u_dut.COST_BUILD_CYCLES) begin
        $error("cost build took %0d cycles", cycle - start_cycle);
        errors++;
      end
      if (cost_writes != HIST_WORDS) begin
        $error("%0d cost writes", cost_writes);
        errors++;
      end
      if (hold_cycle > latest_hold) begin
        latest_hold = hold_cycle;
      end
      if (hold_cycle >= report_hold) begin
        $display("slow build %0d: ll %0d used, dist %0d used, steps at %p", builds, u_dut.ll_used, u_dut.dist_used, step_cycle);
      end
      cost_builds++;
    end
    if (!copied) begin
      $error("no copied pulse");
      errors++;
    end
    for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
      if (got[symbol] != expected[symbol]) begin
        if (errors < 20) begin
          $error("build %0d (%s): symbol %0d count %0d length %0d, expected %0d", builds,
                 final_build ? "final" : "cost", symbol, counts[symbol], got[symbol], expected[symbol]);
        end
        errors++;
      end
    end
    builds++;
    @(negedge clk);
    if (busy) begin
      $error("busy high after the build");
      errors++;
    end
    repeat ($urandom_range(3, 0)) @(negedge clk);
  endtask

  // control outputs known whenever reset is released
  always @(posedge clk) begin
    if (rst_n && $isunknown({busy, cost_copied, cost_done, final_copied, final_done, ghist_copy_start, ghist_copy_half,
                             fhist_copy_start, fhist_copy_half, cw_valid, cw_bank, clen_valid})) begin
      $error("unknown control output");
      errors++;
    end
  end

  // a reset in the middle of a build, then a clean build
  task automatic reset_during_build(input bit final_build, input int delay);
    beats = 0;
    @(negedge clk);
    if (final_build) begin
      final_start = 1'b1;
    end else begin
      cost_start = 1'b1;
    end
    @(negedge clk);
    final_start = 1'b0;
    cost_start = 1'b0;
    repeat (delay) @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (busy || cw_valid || clen_valid) begin
      $error("build still running after reset");
      errors++;
    end
    resets++;
  endtask

  task automatic run_both();
    run_build(1'b0);
    run_build(1'b1);
  endtask

  // count sets
  task automatic clear_counts();
    for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
      counts[symbol] = 0;
    end
  endtask

  function automatic int total(input int first, input int size);
    int sum;
    sum = 0;
    for (int symbol = first; symbol < first + size; symbol++) begin
      sum += counts[symbol];
    end
    return sum;
  endfunction

  // random symbols drawn from a skewed distribution until the totals are reached
  task automatic random_counts(input int ll_total, input int dist_total, input int ll_spread, input int dist_spread);
    clear_counts();
    for (int index = 0; index < ll_total; index++) begin
      int symbol;
      symbol = $urandom_range(ll_spread - 1, 0);
      if ($urandom_range(1, 0) == 0) begin
        symbol = $urandom_range(symbol, 0);
      end
      counts[(symbol * 7 + 3) % LL_SYMBOLS]++;
    end
    for (int index = 0; index < dist_total; index++) begin
      int symbol;
      symbol = $urandom_range(dist_spread - 1, 0);
      if ($urandom_range(1, 0) == 0) begin
        symbol = $urandom_range(symbol, 0);
      end
      counts[LL_SYMBOLS + (symbol * 7 + 5) % DIST_SYMBOLS]++;
    end
  endtask

  // distinct small counts, one symbol each, and ones or twos on the other symbols up to the limits
  task automatic distinct_counts(input int first, input int size, input int limit, input int runs, input int filler);
    int symbol;
    symbol = $urandom_range(size - 1, 0);
    for (int value = 1; value <= runs && total(first, size) + value <= limit; value++) begin
      counts[first + symbol] = value;
      symbol = (symbol + 7) % size;
    end
    for (int index = 0; index < size && total(first, size) + filler <= limit; index++) begin
      if (counts[first + index] == 0) begin
        counts[first + index] = filler;
      end
    end
  endtask

  // the same count on many symbols
  task automatic equal_counts(input int first, input int size, input int limit, input int value);
    for (int index = 0; index < size && total(first, size) + value <= limit; index++) begin
      counts[first + (index * 5) % size] = value;
    end
  endtask

  // a chain that goes one level deeper with every leaf under the leaf-first rule
  task automatic chain_counts(input int first, input int size, input int limit, input int offset);
    int weights [$];
    int made;
    weights = '{1, 1, 1};
    made = 3;
    while (1) begin
      int next;
      next = made + 1;
      made = made + weights[weights.size() - 1];
      if (total(first, size) + next > limit || weights.size() >= size) begin
        break;
      end
      weights.push_back(next);
    end
    for (int index = 0; index < weights.size(); index++) begin
      if (total(first, size) + weights[index] <= limit) begin
        counts[first + (index * 13 + offset) % size] = weights[index];
      end
    end
  endtask

  // counts that make a Fibonacci chain, for the longest codes
  task automatic fibonacci_counts(input int first, input int size, input int leaves, input int offset);
    int previous;
    int current;
    previous = 0;
    current = 1;
    for (int index = 0; index < leaves; index++) begin
      int next;
      counts[first + (index * 11 + offset) % size] = index == 0 ? 1 : current;
      if (index > 0) begin
        next = previous + current;
        previous = current;
        current = next;
      end
    end
  endtask

  initial begin
    void'($urandom(SEED));
    rst_n = 1'b0;
    cost_start = 1'b0;
    final_start = 1'b0;
    build_parity = 1'b0;
    stall_enable = 1'b0;
    cycle = 0;
    errors = 0;
    builds = 0;
    cost_builds = 0;
    final_builds = 0;
    latest_hold = 0;
    latest_hold_final = 0;
    longest_code = 0;
    resets = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // no symbol, then the end-of-block symbol alone
    clear_counts();
    run_both();
    counts[EOB_SYMBOL] = 1;
    run_both();
    counts[LL_SYMBOLS + 4] = 3;
    run_both();

    // two symbols in each tree
    clear_counts();
    counts[0] = 5;
    counts[285] = 5;
    counts[LL_SYMBOLS] = 1;
    counts[LL_SYMBOLS + 29] = 600;
    run_both();

    // every symbol used, equal counts
    clear_counts();
    for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
      counts[symbol] = symbol < LL_SYMBOLS ? 7 : 22;
    end
    run_both();
    for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
      counts[symbol] = 1;
    end
    run_both();

    // longest codes in both trees
    clear_counts();
    fibonacci_counts(0, LL_SYMBOLS, 16, 0);
    fibonacci_counts(LL_SYMBOLS, DIST_SYMBOLS, 14, 0);
    $display("fibonacci totals %0d %0d", total(0, LL_SYMBOLS), total(LL_SYMBOLS, DIST_SYMBOLS));
    run_both();
    clear_counts();
    fibonacci_counts(0, LL_SYMBOLS, 16, 100);
    for (int symbol = 0; symbol < LL_SYMBOLS && total(0, LL_SYMBOLS) < LL_LIMIT; symbol++) begin
      if (counts[symbol] == 0) begin
        counts[symbol] = 1;
      end
    end
    run_both();

    // largest counts: 32 symbols of 64, and ten distance symbols of 68
    clear_counts();
    for (int index = 0; index < 32; index++) begin
      counts[index * 9] = 64;
    end
    counts[EOB_SYMBOL] = 1;
    for (int index = 0; index < 10; index++) begin
      counts[LL_SYMBOLS + index * 3] = 68;
    end
    counts[LL_SYMBOLS + 1] = 2;
    run_both();

    // every small count from 1 to 63 once, the rest ones
    clear_counts();
    for (int value = 1; value <= 63; value++) begin
      counts[(value * 13) % LL_SYMBOLS] = value;
    end
    for (int symbol = 0; symbol < LL_SYMBOLS && total(0, LL_SYMBOLS) < LL_LIMIT; symbol++) begin
      if (counts[symbol] == 0) begin
        counts[symbol] = 1;
      end
    end
    for (int value = 1; value <= 30; value++) begin
      counts[LL_SYMBOLS + value - 1] = value;
    end
    run_both();

    // most one-symbol runs with every symbol used: ones, then 2 to 58 once each
    clear_counts();
    for (int value = 2; value <= 58; value++) begin
      counts[(value * 37) % LL_SYMBOLS] = value;
    end
    for (int symbol = 0; symbol < LL_SYMBOLS; symbol++) begin
      if (counts[symbol] == 0) begin
        counts[symbol] = 1;
      end
    end
    for (int value = 1; value <= DIST_SYMBOLS; value++) begin
      counts[LL_SYMBOLS + (value * 7) % DIST_SYMBOLS] = value + 2;
    end
    $display("one-symbol runs totals %0d %0d", total(0, LL_SYMBOLS), total(LL_SYMBOLS, DIST_SYMBOLS));
    report_hold = 0;
    run_both();
    report_hold = 1000;

    // totals at the limits
    random_counts(LL_LIMIT, DIST_LIMIT, LL_SYMBOLS, DIST_SYMBOLS);
    run_both();
    random_counts(LL_LIMIT, DIST_LIMIT, 40, 8);
    run_both();

    // deepest codes under the leaf-first rule
    clear_counts();
    chain_counts(0, LL_SYMBOLS, LL_LIMIT, 0);
    chain_counts(LL_SYMBOLS, DIST_SYMBOLS, DIST_LIMIT, 0);
    $display("chain totals %0d %0d", total(0, LL_SYMBOLS), total(LL_SYMBOLS, DIST_SYMBOLS));
    run_both();

    report_hold = u_dut.COST_BUILD_CYCLES - 20;
    // resets in each part of a build
    for (int delay = 0; delay < 470; delay += 7) begin
      random_counts(LL_LIMIT, DIST_LIMIT, LL_SYMBOLS, DIST_SYMBOLS);
      reset_during_build(delay % 2 == 1, delay);
      run_build(delay % 2 == 0);
    end

    // random sets of several shapes
    for (int set = 0; set < RANDOM_SETS; set++) begin
      int ll_total;
      int dist_total;
      clear_counts();
      case (set % 6)
        0, 1: begin
          ll_total = $urandom_range(LL_LIMIT, 0);
          dist_total = $urandom_range(DIST_LIMIT, 0);
          if (set % 4 == 0) begin
            dist_total = 0;
          end
          random_counts(ll_total, dist_total, $urandom_range(LL_SYMBOLS, 1), $urandom_range(DIST_SYMBOLS, 1));
        end
        2: begin
          distinct_counts(0, LL_SYMBOLS, LL_LIMIT, $urandom_range(63, 20), $urandom_range(2, 1));
          distinct_counts(LL_SYMBOLS, DIST_SYMBOLS, DIST_LIMIT, $urandom_range(36, 5), $urandom_range(2, 1));
        end
        3: begin
          equal_counts(0, LL_SYMBOLS, LL_LIMIT, $urandom_range(8, 1));
          equal_counts(LL_SYMBOLS, DIST_SYMBOLS, DIST_LIMIT, $urandom_range(30, 1));
          if ($urandom_range(1, 0) == 0) begin
            int extra;
            int symbol;
            extra = $urandom_range(40, 0);
            symbol = $urandom_range(LL_SYMBOLS - 1, 0);
            if (total(0, LL_SYMBOLS) + extra <= LL_LIMIT) begin
              counts[symbol] += extra;
            end
          end
        end
        4: begin
          chain_counts(0, LL_SYMBOLS, $urandom_range(LL_LIMIT, 1000), $urandom_range(LL_SYMBOLS - 1, 0));
          chain_counts(LL_SYMBOLS, DIST_SYMBOLS, $urandom_range(DIST_LIMIT, 300), $urandom_range(DIST_SYMBOLS - 1, 0));
          distinct_counts(0, LL_SYMBOLS, LL_LIMIT, $urandom_range(40, 0), 1);
        end
        default: begin
          for (int index = 0; index < $urandom_range(32, 0); index++) begin
            counts[$urandom_range(LL_SYMBOLS - 1, 0)] = $urandom_range(200, 64);
          end
          while (total(0, LL_SYMBOLS) > LL_LIMIT) begin
            counts[$urandom_range(LL_SYMBOLS - 1, 0)] = 0;
          end
          distinct_counts(0, LL_SYMBOLS, LL_LIMIT, $urandom_range(30, 0), $urandom_range(3, 1));
          for (int index = 0; index < $urandom_range(10, 0); index++) begin
            counts[LL_SYMBOLS + $urandom_range(DIST_SYMBOLS - 1, 0)] = $urandom_range(68, 64);
          end
          while (total(LL_SYMBOLS, DIST_SYMBOLS) > DIST_LIMIT) begin
            counts[LL_SYMBOLS + $urandom_range(DIST_SYMBOLS - 1, 0)] = 0;
          end
          distinct_counts(LL_SYMBOLS, DIST_SYMBOLS, DIST_LIMIT, $urandom_range(20, 0), 1);
        end
      endcase
      if (total(0, LL_SYMBOLS) > LL_LIMIT || total(LL_SYMBOLS, DIST_SYMBOLS) > DIST_LIMIT) begin
        $fatal(1, "FAIL: count set %0d over the limits (%0d, %0d)", set, total(0, LL_SYMBOLS), total(LL_SYMBOLS, DIST_SYMBOLS));
      end
      stall_enable = set % 3 == 1;
      run_build(1'($urandom_range(1, 0)));
      stall_enable = 1'b0;
    end

    $display("longest code %0d bits", longest_code);
    $display("latest scan end: cost build cycle %0d of %0d, final build cycle %0d", latest_hold,
             u_dut.COST_BUILD_CYCLES, latest_hold_final);
    if (errors == 0) begin
      $display("PASS: %0d builds (%0d cost, %0d final), %0d resets during a build", builds, cost_builds, final_builds, resets);
    end else begin
      $fatal(1, "FAIL: %0d errors in %0d builds", errors, builds);
    end
    $finish;
  end

endmodule
