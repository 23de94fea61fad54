`timescale 1ns / 1ps
module lzp_dp_tb;
  import lzp_pkg::*;

  parameter int NUM_CAND = 6;
  parameter int RANDOM_BLOCKS = 60;
  localparam int CAND_BITS = 8 + 24 * NUM_CAND;

  // deflate length and distance code bases
  localparam int LENGTH_BASE [29] = '{3, 4, 5, 6, 7, 8, 9, 10, 11, 13, 15, 17, 19, 23, 27, 31, 35, 43, 51, 59,
                                      67, 83, 99, 115, 131, 163, 195, 227, 258};
  localparam int LENGTH_EXTRA [29] = '{0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 2, 2, 2, 2, 3, 3, 3, 3,
                                       4, 4, 4, 4, 5, 5, 5, 5, 0};
  localparam int DIST_BASE [30] = '{1, 2, 3, 4, 5, 7, 9, 13, 17, 25, 33, 49, 65, 97, 129, 193, 257, 385, 513, 769,
                                    1025, 1537, 2049, 3073, 4097, 6145, 8193, 12289, 16385, 24577};
  localparam int DIST_EXTRA [30] = '{0, 0, 0, 0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 6, 6, 7, 7, 8, 8,
                                     9, 9, 10, 10, 11, 11, 12, 12, 13, 13};

  // table and candidate kinds
  localparam int TABLE_RANDOM = 0;
  localparam int TABLE_FLAT = 1;
  localparam int TABLE_NARROW = 2;
  localparam int CAND_RANDOM = 0;
  localparam int CAND_SHORT = 1;
  localparam int CAND_END = 2;
  localparam int CAND_TIES = 3;
  localparam int CAND_OVERRUN = 4;

  logic                  clk;
  logic                  rst_n;
  logic                  scan_en;
  logic                  dp_start;
  logic                  dp_parity;
  logic [11:0]           dp_len;
  logic                  dp_pos0;
  logic                  dp_done;
  logic                  cr_en;
  logic [10:0]           cr_addr;
  logic [CAND_BITS-1:0]  cr_data;
  logic                  cost_bank;
  logic [7:0]            cost_literal;
  logic [NUM_CAND*5-1:0] cost_len_index;
  logic [NUM_CAND*5-1:0] cost_dist_symbol;
  logic [3:0]            lit_len;
  logic [NUM_CAND*4-1:0] len_len;
  logic [NUM_CAND*4-1:0] dist_len;
  logic                  ch_en;
  logic [10:0]           ch_addr;
  logic [38:0]           ch_data;
  logic                  cw_valid;
  logic                  cw_bank;
  logic [5:0]            cw_word;
  logic [19:0]           cw_lengths;

  lzp_dp #(.NUM_CAND(NUM_CAND)) u_dp (
    .clk             (clk),
    .rst_n           (rst_n),
    .dp_start        (dp_start),
    .dp_parity       (dp_parity),
    .dp_len          (dp_len),
    .dp_pos0         (dp_pos0),
    .dp_done         (dp_done),
    .cr_en           (cr_en),
    .cr_addr         (cr_addr),
    .cr_data         (cr_data),
    .cost_bank       (cost_bank),
    .cost_literal    (cost_literal),
    .cost_len_index  (cost_len_index),
    .cost_dist_symbol(cost_dist_symbol),
    .lit_len         (lit_len),
    .len_len         (len_len),
    .dist_len        (dist_len),
    .ch_en           (ch_en),
    .ch_addr         (ch_addr),
    .ch_data         (ch_data)
  );

  lzp_cost #(.NUM_CAND(NUM_CAND)) u_cost (
    .clk           (clk),
    .scan_en       (scan_en),
    .cw_valid      (cw_valid),
    .cw_bank       (cw_bank),
    .cw_word       (cw_word),
    .cw_lengths    (cw_lengths),
    .rd_bank       (cost_bank),
    .rd_literal    (cost_literal),
    .rd_len_index  (cost_len_index),
    .rd_dist_symbol(cost_dist_symbol),
    .lit_len       (lit_len),
    .len_len       (len_len),
    .dist_len      (dist_len)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  // candidate bank with two cycles of read latency
  logic [CAND_BITS-1:0] cand_bank [2][BLOCK_POSITIONS];
  logic [CAND_BITS-1:0] read_stage;
  logic                 read_stage_valid;
  logic                 bank_of_walk;

  always_ff @(posedge clk) begin
    read_stage_valid <= cr_en;
    if (cr_en) begin
      read_stage <= cand_bank[bank_of_walk][cr_addr];
    end
  end

  // data outside the valid cycle is unknown, so a wrong alignment shows
  always_ff @(posedge clk) begin
    if (read_stage_valid) begin
      cr_data <= read_stage;
    end else begin
      cr_data <= 'x;
    end
  end

  // code lengths as loaded, per bank
  int ll_lengths [2][LL_SYMBOLS];
  int dist_lengths [2][DIST_SYMBOLS];

  // expected choices of the walk in flight
  logic [38:0] expected [2][BLOCK_POSITIONS];
  int          walk_len;
  int          errors;
  int          checked_words;
  int          walks_done;

  // reference coverage
  int          candidate_ties;
  int          literal_ties;
  int          end_lengths [259];
  int          past_end_drops;
  int          short_phases [4][11];

  function automatic int length_code(input int length);
    int code;
    code = 0;
    for (int k = 0; k < 29; k++) begin
      if (LENGTH_BASE[k] <= length) begin
        code = k;
      end
    end
    return code;
  endfunction

  function automatic int dist_code(input int distance);
    int code;
    code = 0;
    for (int k = 0; k < 30; k++) begin
      if (DIST_BASE[k] <= distance) begin
        code = k;
      end
    end
    return code;
  endfunction

  // reference recurrence: lowest index on equal candidate cost, literal on equal step cost
  task automatic compute_expected(input int n, input int bank);
    int cost [BLOCK_POSITIONS + 1];
    logic [CAND_BITS-1:0] word;
    int literal;
    int literal_total;
    int best_cost;
    bit best_valid;
    int best_len_m3;
    int best_dist_m1;
    cost[n] = 0;
    for (int p = n - 1; p >= 0; p--) begin
      word = cand_bank[bank][p];
      literal = int'(word[7:0]);
      literal_total = (cost[p + 1] + ll_lengths[bank][literal]) % 65536;
      best_valid = 1'b0;
      best_cost = 0;
      best_len_m3 = 0;
      best_dist_m1 = 0;
      for (int i = 0; i < NUM_CAND; i++) begin
        logic [23:0] field;
        int length;
        int distance;
        int match_cost;
        int total;
        field = word[8 + 24 * i +: 24];
        length = int'(field[22:15]) + 3;
        distance = int'(field[14:0]) + 1;
        if (field[23] && (p + length > n)) begin
          past_end_drops++;
        end
        if (field[23] && (p + length <= n)) begin
          match_cost = ll_lengths[bank][257 + length_code(length)] + LENGTH_EXTRA[length_code(length)]
                     + dist_lengths[bank][dist_code(distance)] + DIST_EXTRA[dist_code(distance)];
          total = (match_cost + cost[p + length]) % 65536;
          if (p + length == n) begin
            end_lengths[length]++;
          end
          if (length <= 10) begin
            short_phases[p % 4][length]++;
          end
          if (best_valid && (total == best_cost) && ((length - 3 != best_len_m3) || (distance - 1 != best_dist_m1))) begin
            candidate_ties++;
          end
          if (!best_valid || (total < best_cost)) begin
            best_valid = 1'b1;
            best_cost = total;
            best_len_m3 = length - 3;
            best_dist_m1 = distance - 1;
          end
        end
      end
      if (best_valid && (best_cost == literal_total)) begin
        literal_ties++;
      end
      if (best_valid && (best_cost < literal_total)) begin
        cost[p] = best_cost;
        expected[bank][p] = {7'd0, 1'b1, 8'(literal), 8'(best_len_m3), 15'(best_dist_m1)};
      end else begin
        cost[p] = literal_total;
        expected[bank][p] = {7'd0, 1'b0, 8'(literal), 8'd0, 15'd0};
      end
    end
  endtask

  // code-length table kinds
  task automatic make_table(input int bank, input int kind);
    int flat_ll;
    int flat_dist;
    flat_ll = 1 + $urandom_range(0, 14);
    flat_dist = 1 + $urandom_range(0, 14);
    for (int s = 0; s < LL_SYMBOLS; s++) begin
      case (kind)
        TABLE_FLAT: ll_lengths[bank][s] = flat_ll;
        TABLE_NARROW: ll_lengths[bank][s] = $urandom_range(3, 4);
        default: ll_lengths[bank][s] = $urandom_range(0, 15);
      endcase
    end
    for (int d = 0; d < DIST_SYMBOLS; d++) begin
      case (kind)
        TABLE_FLAT: dist_lengths[bank][d] = flat_dist;
        TABLE_NARROW: dist_lengths[bank][d] = $urandom_range(3, 4);
        default: dist_lengths[bank][d] = $urandom_range(0, 15);
      endcase
    end
  endtask

  // builder-style table writes, five lengths a word with idle cycles between
  task automatic load_table(input int bank);
    for (int w = 0; w < HIST_WORDS; w++) begin
      logic [19:0] lanes;
      lanes = 20'($urandom);
      for (int j = 0; j < HIST_LANES; j++) begin
        int symbol;
        if (w < HIST_DIST_WORD) begin
          symbol = HIST_LANES * w + j;
          if (symbol < LL_SYMBOLS) begin
            lanes[4*j +: 4] = 4'(ll_lengths[bank][symbol]);
          end
        end else begin
          symbol = HIST_LANES * (w - HIST_DIST_WORD) + j;
          if (symbol < DIST_SYMBOLS) begin
            lanes[4*j +: 4] = 4'(dist_lengths[bank][symbol]);
          end
        end
      end
      repeat ($urandom_range(0, 2)) begin
        @(negedge clk);
      end
      cw_valid = 1'b1;
      cw_bank = 1'(bank);
      cw_word = 6'(w);
      cw_lengths = lanes;
      @(negedge clk);
      cw_valid = 1'b0;
      cw_bank = 1'($urandom);
      cw_word = 6'($urandom);
      cw_lengths = 20'($urandom);
    end
  endtask

  function automatic int random_length(input int kind);
    int pick;
    pick = $urandom_range(0, 9);
    if (kind == CAND_SHORT || pick < 4) begin
      return $urandom_range(3, 10);
    end else if (pick < 6) begin
      return $urandom_range(11, 40);
    end else if (pick < 8) begin
      return $urandom_range(3, 258);
    end
    return $urandom_range(200, 258);
  endfunction

  function automatic int random_distance();
    int bits;
    bits = $urandom_range(0, 15);
    return 1 + ($urandom % (1 << bits));
  endfunction

  // one block of candidates in a bank
  task automatic make_block(input int bank, input int n, input int kind, input int offset);
    for (int p = 0; p < n; p++) begin
      logic [CAND_BITS-1:0] word;
      word = '0;
      word[7:0] = 8'($urandom);
      for (int i = 0; i < NUM_CAND; i++) begin
        int valid;
        int length;
        int distance;
        valid = ($urandom_range(0, 9) < 7) ? 1 : 0;
        length = random_length(kind);
        distance = random_distance();
        case (kind)
          CAND_SHORT: begin
            length = 3 + ((p + i + offset) % 8);
            valid = ($urandom_range(0, 9) < 8) ? 1 : 0;
          end
          CAND_END: begin
            if ((i == (p + offset) % NUM_CAND) && (n - p >= 3) && (n - p <= 258)) begin
              length = n - p;
              valid = 1;
            end
          end
          CAND_TIES: begin
            length = (i < 2) ? 3 + $urandom_range(0, 1) : 3 + $urandom_range(0, 3);
            distance = 1 + $urandom_range(0, 3);
            valid = ($urandom_range(0, 9) < 8) ? 1 : 0;
          end
          default: begin
          end
        endcase

        // shortened to the block as the greedy pass does, except for overrun blocks
        if ((kind != CAND_OVERRUN) && (length > n - p)) begin
          length = n - p;
          if (length < 3) begin
            valid = 0;
            length = 3 + $urandom_range(0, 10);
          end
        end
        word[8 + 24 * i +: 24] = {1'(valid), 8'(length - 3), 15'(distance - 1)};
      end
      cand_bank[bank][p] = word;
    end
  endtask

  // walk monitor, on the signals as sampled at each clock edge
  int          read_count;
  int          choice_count;
  int          next_read;
  int          next_choice;
  int          walk_bank;
  int          start_cycle;
  int          first_read_cycle;
  int          pos0_cycle;
  int          done_cycle;
  int          cycle = 0;
  int          pos0_count;
  int          first_latency;
  int          last_latency;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      walk_len = 0;
    end else begin
      if (cr_en) begin
        if (read_count == 0) begin
          first_read_cycle = cycle;
        end
        if (int'(cr_addr) != next_read) begin
          $error("read of position %0d, expected %0d", cr_addr, next_read);
          errors++;
        end
        if (dp_pos0) begin
          pos0_cycle = cycle;
          pos0_count++;
        end
        read_count++;
        next_read--;
      end
      if (dp_pos0 !== (cr_en && (cr_addr == 11'd0))) begin
        $error("dp_pos0 %b with read enable %b of position %0d", dp_pos0, cr_en, cr_addr);
        errors++;
      end
      if (ch_en) begin
        if (int'(ch_addr) != next_choice) begin
          $error("choice for position %0d, expected %0d", ch_addr, next_choice);
          errors++;
        end else if (ch_data !== expected[walk_bank][ch_addr]) begin
          $error("position %0d of %0d: choice %h, expected %h", ch_addr, walk_len, ch_data,
                 expected[walk_bank][ch_addr]);
          errors++;
        end
        checked_words++;
        choice_count++;
        next_choice--;
      end
      if (dp_done) begin
        done_cycle = cycle;
        if (choice_count != walk_len || read_count != walk_len || pos0_count != 1) begin
          $error("walk of %0d done after %0d reads, %0d choices, %0d dp_pos0", walk_len, read_count,
                 choice_count, pos0_count);
          errors++;
        end
        first_latency = first_read_cycle - start_cycle;
        last_latency = done_cycle - pos0_cycle;
        if (first_latency != 1 || last_latency != 9) begin
          $error("walk latency changed: %0d and %0d cycles", first_latency, last_latency);
          errors++;
        end
        walks_done++;
      end
      if (dp_start) begin
        walk_len = int'(dp_len);
        walk_bank = int'(dp_parity);
        bank_of_walk = dp_parity;
        start_cycle = cycle;
        read_count = 0;
        choice_count = 0;
        pos0_count = 0;
        next_read = walk_len - 1;
        next_choice = walk_len - 1;
      end
    end
  end

  // stimulus changes at the falling edge
  task automatic run_walk(input int bank, input int n);
    compute_expected(n, bank);
    dp_start = 1'b1;
    dp_parity = 1'(bank);
    dp_len = 12'(n);
    @(negedge clk);
    dp_start = 1'b0;
    dp_parity = 1'($urandom);
    dp_len = 12'($urandom);
  endtask

  task automatic wait_walks(input int count);
    while (walks_done < count) begin
      @(negedge clk);
    end
  endtask

  // block list
  int block_len [$];
  int block_kind [$];
  int block_table [$];
  int block_gap [$];

  task automatic add_block(input int n, input int kind, input int table_kind, input int gap);
    block_len.push_back(n);
    block_kind.push_back(kind);
    block_table.push_back(table_kind);
    block_gap.push_back(gap);
  endtask

  task automatic prepare(input int bank, input int n, input int kind, input int table_kind, input int offset);
    make_table(bank, table_kind);
    make_block(bank, n, kind, offset);
    load_table(bank);
  endtask

  initial begin
    int n;
    int walks;
    errors = 0;
    checked_words = 0;
    candidate_ties = 0;
    literal_ties = 0;
    past_end_drops = 0;
    for (int length = 0; length <= 258; length++) begin
      end_lengths[length] = 0;
    end
    for (int phase = 0; phase < 4; phase++) begin
      for (int length = 0; length <= 10; length++) begin
        short_phases[phase][length] = 0;
      end
    end
    walks_done = 0;
    rst_n = 1'b0;
    scan_en = 1'b0;
    dp_start = 1'b0;
    dp_parity = 1'b0;
    dp_len = 12'd0;
    cw_valid = 1'b0;
    cw_bank = 1'b0;
    cw_word = 6'd0;
    cw_lengths = 20'd0;
    bank_of_walk = 1'b0;

    // directed blocks
    add_block(1, CAND_RANDOM, TABLE_RANDOM, 1);
    add_block(2, CAND_RANDOM, TABLE_RANDOM, 0);
    add_block(3, CAND_END, TABLE_RANDOM, 1);
    add_block(2048, CAND_RANDOM, TABLE_RANDOM, 0);
    add_block(2047, CAND_RANDOM, TABLE_RANDOM, 1);
    for (int offset = 0; offset < 8; offset++) begin
      add_block(200 + offset, CAND_SHORT, TABLE_RANDOM, offset % 3);
    end
    add_block(2048, CAND_SHORT, TABLE_NARROW, 0);
    add_block(2048, CAND_END, TABLE_RANDOM, 0);
    add_block(1000, CAND_END, TABLE_NARROW, 2);
    add_block(258, CAND_END, TABLE_RANDOM, 0);
    add_block(259, CAND_END, TABLE_FLAT, 1);
    add_block(2048, CAND_OVERRUN, TABLE_RANDOM, 0);
    add_block(300, CAND_OVERRUN, TABLE_RANDOM, 1);
    for (int k = 0; k < 6; k++) begin
      add_block($urandom_range(100, 2048), CAND_TIES, (k % 2 == 0) ? TABLE_FLAT : TABLE_NARROW, k % 2);
    end
    add_block(2048, CAND_RANDOM, TABLE_FLAT, 0);

    // random blocks, lengths biased to both ends
    for (int k = 0; k < RANDOM_BLOCKS; k++) begin
      case ($urandom_range(0, 3))
        0: n = $urandom_range(1, 16);
        1: n = $urandom_range(2030, 2048);
        default: n = $urandom_range(1, 2048);
      endcase
      add_block(n, $urandom_range(0, 4), $urandom_range(0, 2), $urandom_range(0, 3));
    end

    repeat (4) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
    @(negedge clk);

    // reset in mid-walk, then walks from the state it leaves
    prepare(0, 700, CAND_RANDOM, TABLE_RANDOM, 0);
    run_walk(0, 700);
    repeat (300) begin
      @(negedge clk);
    end
    rst_n = 1'b0;
    repeat (3) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
    @(negedge clk);

    // back-to-back walks with alternating banks, the next block prepared during each walk
    walks = 0;
    prepare(0, block_len[0], block_kind[0], block_table[0], 0);
    for (int index = 0; index < block_len.size(); index++) begin
      int bank;
      bank = index % 2;
      repeat (block_gap[index]) begin
        @(negedge clk);
      end
      run_walk(bank, block_len[index]);
      walks++;
      if (index + 1 < block_len.size()) begin
        prepare(1 - bank, block_len[index + 1], block_kind[index + 1], block_table[index + 1], index + 1);
      end
      wait_walks(walks);
      if (index == 0) begin
        $display("latency: dp_start to first cr_en %0d cycles, cr_en of position 0 to dp_done %0d cycles",
                 first_latency, last_latency);
      end
    end

    // a walk started in the cycle of the previous dp_done
    prepare(1, 600, CAND_RANDOM, TABLE_RANDOM, 3);
    run_walk(1, 600);
    walks++;
    prepare(0, 2048, CAND_SHORT, TABLE_RANDOM, 1);
    while (dp_done !== 1'b1) begin
      @(negedge clk);
    end
    run_walk(0, 2048);
    walks++;
    wait_walks(walks);

    repeat (20) begin
      @(negedge clk);
    end
    // every case the directed blocks aim at has been seen by the reference
    $display("coverage: %0d candidate ties, %0d literal ties, %0d candidates past the block end",
             candidate_ties, literal_ties, past_end_drops);
    if (candidate_ties == 0 || literal_ties == 0 || past_end_drops == 0) begin
      $error("tie or block-end case not covered");
      errors++;
    end
    for (int length = 3; length <= 258; length++) begin
      if (end_lengths[length] == 0) begin
        $error("no candidate of length %0d ends at the block end", length);
        errors++;
      end
    end
    for (int phase = 0; phase < 4; phase++) begin
      for (int length = 3; length <= 10; length++) begin
        if (short_phases[phase][length] == 0) begin
          $error("no candidate of length %0d at a position %0d modulo 4", length, phase);
          errors++;
        end
      end
    end

    if (errors == 0 && walks_done == walks && checked_words > 0) begin
      $display("PASS: %0d walks, %0d choice words checked, NUM_CAND %0d", walks_done, checked_words, NUM_CAND);
    end else begin
      $fatal(1, "FAIL: %0d errors in %0d of %0d walks, %0d choice words checked", errors, walks_done, walks,
             checked_words);
    end
    $finish;
  end

  initial begin
    #200ms;
    $fatal(1, "FAIL: timeout");
  end

endmodule
