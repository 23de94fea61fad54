`timescale 1ns / 1ps

module lzp_greedy_tb;
  import lzp_pkg::*;

  parameter int NUM_CAND = 6;
  localparam int CAND_BITS = 8 + 24 * NUM_CAND;
  localparam int MAX_COUNTS = 1 << 16;

  // deflate length and distance code bases
  localparam int LENGTH_BASE [29] = '{3, 4, 5, 6, 7, 8, 9, 10, 11, 13, 15, 17, 19, 23, 27, 31, 35, 43, 51, 59,
                                      67, 83, 99, 115, 131, 163, 195, 227, 258};
  localparam int DIST_BASE [30] = '{1, 2, 3, 4, 5, 7, 9, 13, 17, 25, 33, 49, 65, 97, 129, 193, 257, 385, 513, 769,
                                    1025, 1537, 2049, 3073, 4097, 6145, 8193, 12289, 16385, 24577};

  // block kinds
  localparam int KIND_MIXED = 0;
  localparam int KIND_LITERAL = 1;
  localparam int KIND_LONG = 2;
  localparam int KIND_TIES = 3;
  localparam int KIND_OVERRUN = 4;
  localparam int KIND_SPARSE = 5;

  logic                     clk;
  logic                     rst_n;
  logic                     cand_valid;
  logic [159:0]             cand_data;
  logic                     cand_ready;
  logic                     start_ok;
  logic                     hist_ready;
  logic                     block_begin;
  logic [11:0]              accepted;
  logic                     in_pass;
  logic                     stalled;
  logic                     pos_valid;
  logic [10:0]              pos_index;
  logic                     pos_end;
  logic                     pos_stream_last;
  logic [7:0]               pos_literal;
  logic [NUM_CAND*24-1:0]   pos_cand;
  logic                     cw_en;
  logic [10:0]              cw_addr;
  logic [CAND_BITS-1:0]     cw_data;
  logic                     cnt_valid;
  logic                     cnt_dist;
  logic [8:0]               cnt_symbol;
  logic                     block_done;
  logic [11:0]              block_len;
  logic                     block_stream_last;

  lzp_input #(
    .NUM_CAND(NUM_CAND)
  ) u_input (
    .clk            (clk),
    .rst_n          (rst_n),
    .rst_n_clocked  (rst_n),
    .cand_valid     (cand_valid),
    .cand_data      (cand_data),
    .cand_ready     (cand_ready),
    .start_ok       (start_ok),
    .hist_ready     (hist_ready),
    .block_begin    (block_begin),
    .accepted       (accepted),
    .in_pass        (in_pass),
    .stalled        (stalled),
    .pos_valid      (pos_valid),
    .pos_index      (pos_index),
    .pos_end        (pos_end),
    .pos_stream_last(pos_stream_last),
    .pos_literal    (pos_literal),
    .pos_cand       (pos_cand)
  );

  lzp_greedy #(
    .NUM_CAND(NUM_CAND)
  ) u_greedy (
    .clk              (clk),
    .rst_n            (rst_n),
    .pos_valid        (pos_valid),
    .pos_index        (pos_index),
    .pos_end          (pos_end),
    .pos_stream_last  (pos_stream_last),
    .pos_literal      (pos_literal),
    .pos_cand         (pos_cand),
    .cw_en            (cw_en),
    .cw_addr          (cw_addr),
    .cw_data          (cw_data),
    .cnt_valid        (cnt_valid),
    .cnt_dist         (cnt_dist),
    .cnt_symbol       (cnt_symbol),
    .block_done       (block_done),
    .block_len        (block_len),
    .block_stream_last(block_stream_last)
  );

  initial begin
    clk = 1'b0;
    forever #0.625 clk = ~clk;
  end

  // current block, as sent and as the greedy pass must see it
  logic [159:0]         words [BLOCK_POSITIONS];
  logic [CAND_BITS-1:0] expect_word [BLOCK_POSITIONS];
  int                   block_length;
  int                   block_number;

  // expected counts: symbol, distance flag, block number
  int                   expect_symbol [MAX_COUNTS];
  logic                 expect_dist [MAX_COUNTS];
  int                   expect_block [MAX_COUNTS];
  int                   count_head;
  int                   count_tail;

  // expected block ends
  int                   done_len [64];
  logic                 done_last [64];
  int                   done_block [64];
  int                   done_head;
  int                   done_tail;

  // accepted positions in flight: cycle, word index
  int                   flight_cycle [64];
  int                   flight_index [64];
  int                   flight_head;
  int                   flight_tail;

  int errors;
  int cycle;
  int positions_checked;
  int counts_checked;
  int blocks_done;
  int last_begin_cycle;
  int begin_gap_min;
  int begins_seen;
  int stall_seen;
  int count_latency;
  int done_latency;
  int last_pos_cycle;
  int last_count_cycle;

  // reference state of the input stage
  logic model_ready;
  logic model_in_pass;
  int   model_accepted;
  int   model_idle;
  int   model_since_begin;
  logic model_first;
  logic last_cnt_length;
  int   bench_index;

  // deflate symbols from the code tables
  function automatic int length_code(input int length);
    int code;
    code = 0;
    for (int k = 0; k < 29; k++) begin
      if (LENGTH_BASE[k] <= length) begin
        code = k;
      end
    end
    return 257 + code;
  endfunction

  function automatic int distance_code(input int distance);
    int code;
    code = 0;
    for (int k = 0; k < 30; k++) begin
      if (DIST_BASE[k] <= distance) begin
        code = k;
      end
    end
    return code;
  endfunction

  // candidate after shortening to the block end
  function automatic logic [23:0] shorten(input logic [23:0] field, input int index);
    int room;
    int length;
    room = BLOCK_POSITIONS - index;
    length = int'(field[22:15]) + 3;
    if (length <= room) begin
      return field;
    end
    if (room < 3) begin
      return {1'b0, field[22:0]};
    end
    return {field[23], 8'(room - 3), field[14:0]};
  endfunction

  function automatic logic [23:0] random_field(input int kind, input int index, input int tie_length);
    logic [23:0] field;
    int length;
    int distance;
    int pick;
    pick = $urandom_range(99);
    if (kind == KIND_LITERAL) begin
      length = $urandom_range(258, 3);
      field = {1'b0, 8'(length - 3), 15'($urandom)};
      return field;
    end
    if (kind == KIND_TIES) begin
      length = tie_length;
    end else if (kind == KIND_LONG || (index > 1780 && pick < 50)) begin
      length = $urandom_range(258, 3);
    end else if (pick < 60) begin
      length = $urandom_range(10, 3);
    end else if (pick < 90) begin
      length = $urandom_range(40, 3);
    end else begin
      length = $urandom_range(258, 3);
    end
    if ($urandom_range(3) == 0) begin
      distance = $urandom_range(32768, 1);
    end else begin
      distance = $urandom_range(200, 1);
    end
    field = {1'($urandom_range(99) < (kind == KIND_SPARSE ? 6 : 60)), 8'(length - 3), 15'(distance - 1)};
    return field;
  endfunction

  // one block: words, shortened candidates and the reference greedy counts
  task automatic make_block(input int length, input logic stream_last, input int kind);
    int position;
    block_length = length;
    block_number++;
    for (int p = 0; p < length; p++) begin
      logic [159:0] word;
      int limit;
      int tie_length;
      word = {$urandom, $urandom, $urandom, $urandom, $urandom};
      tie_length = $urandom_range(12, 3);
      for (int i = 0; i < 6; i++) begin
        logic [23:0] field;
        field = random_field(kind, p, tie_length);
        // a short stream end keeps candidates within the stream unless the kind breaks that rule
        limit = length - p;
        if (stream_last && kind != KIND_OVERRUN && int'(field[22:15]) + 3 > limit) begin
          if (limit >= 3) begin
            field[22:15] = 8'(limit - 3);
          end else begin
            field[23] = 1'b0;
          end
        end
        word[8 + 24 * i +: 24] = field;
      end
      word[152] = stream_last && p == length - 1;
      words[p] = word;
      expect_word[p][7:0] = word[7:0];
      for (int i = 0; i < NUM_CAND; i++) begin
        expect_word[p][8 + 24 * i +: 24] = shorten(word[8 + 24 * i +: 24], p);
      end
    end

    // reference greedy parse
    position = 0;
    while (position < length) begin
      int best_length;
      int best_distance;
      best_length = 0;
      best_distance = 0;
      for (int i = 0; i < NUM_CAND; i++) begin
        logic [23:0] field;
        field = expect_word[position][8 + 24 * i +: 24];
        if (field[23] && int'(field[22:15]) + 3 > best_length) begin
          best_length = int'(field[22:15]) + 3;
          best_distance = int'(field[14:0]) + 1;
        end
      end
      if (best_length > 0) begin
        push_count(length_code(best_length), 1'b0);
        push_count(distance_code(best_distance), 1'b1);
        position += best_length;
      end else begin
        push_count(int'(expect_word[position][7:0]), 1'b0);
        position++;
      end
    end
    done_len[done_tail % 64] = length;
    done_last[done_tail % 64] = stream_last;
    done_block[done_tail % 64] = block_number;
    done_tail++;
  endtask

  task automatic push_count(input int symbol, input logic is_distance);
    expect_symbol[count_tail % MAX_COUNTS] = symbol;
    expect_dist[count_tail % MAX_COUNTS] = is_distance;
    expect_block[count_tail % MAX_COUNTS] = block_number;
    count_tail++;
  endtask

  // source: holds each word until accepted, optional bubbles and one long stall
  logic accepted_flag;

  task automatic send_block(input int bubble_percent, input int stall_at, input int stall_cycles);
    int p;
    p = 0;
    @(negedge clk);
    cand_valid = 1'b1;
    cand_data = words[0];
    while (p < block_length) begin
      @(negedge clk);
      if (!rst_n) begin
        cand_valid = 1'b0;
        return;
      end
      if (cand_valid && accepted_flag) begin
        p++;
        if (p == block_length) begin
          cand_valid = 1'b0;
        end else if (p == stall_at) begin
          cand_valid = 1'b0;
          repeat (stall_cycles) @(negedge clk);
          cand_valid = 1'b1;
          cand_data = words[p];
        end else if ($urandom_range(99) < bubble_percent) begin
          cand_valid = 1'b0;
        end else begin
          cand_data = words[p];
        end
      end else if (!cand_valid) begin
        cand_valid = 1'b1;
        cand_data = words[p];
      end
    end
    repeat (8) @(negedge clk);
  endtask

  task automatic flush_expectations();
    count_head = count_tail;
    done_head = done_tail;
    flight_head = flight_tail;
  endtask

  // checker, samples the values of the cycle that ends at this edge
  always @(posedge clk) begin
    logic accept;
    logic ends;
    logic first;
    accept = cand_valid & cand_ready;
    accepted_flag <= accept;
    cycle <= cycle + 1;

    if (!rst_n) begin
      if (cand_ready) begin
        $display("ERROR: cand_ready high in reset");
        errors++;
      end
      model_ready = 1'b0;
      model_in_pass = 1'b0;
      model_accepted = 0;
      model_idle = 0;
      model_since_begin = BLOCK_SPACING;
      model_first = 1'b0;
      last_cnt_length = 1'b0;
      bench_index = 0;
      last_begin_cycle = -BLOCK_SPACING;
      flush_expectations();
    end else begin
      // ready, begin, accepted, in_pass, stalled against the reference
      if (cand_ready !== model_ready) begin
        $display("ERROR: cycle %0d cand_ready %b, expected %b", cycle, cand_ready, model_ready);
        errors++;
      end
      if (block_begin !== model_first || in_pass !== model_in_pass || int'(accepted) != model_accepted) begin
        $display("ERROR: cycle %0d begin %b in_pass %b accepted %0d, expected %b %b %0d", cycle, block_begin, in_pass,
                 accepted, model_first, model_in_pass, model_accepted);
        errors++;
      end
      if (stalled !== (model_idle >= INPUT_STALL_CYCLES)) begin
        $display("ERROR: cycle %0d stalled %b after %0d idle cycles", cycle, stalled, model_idle);
        errors++;
      end
      if (stalled && !model_in_pass) begin
        $display("ERROR: stalled outside a pass");
        errors++;
      end
      if (stalled) begin
        stall_seen++;
      end

      first = accept & ~model_in_pass;
      ends = accept & (cand_data[152] | (bench_index == BLOCK_POSITIONS - 1));
      if (first) begin
        if (cycle - last_begin_cycle < begin_gap_min) begin
          begin_gap_min = cycle - last_begin_cycle;
        end
        if (cycle - last_begin_cycle < BLOCK_SPACING) begin
          $display("ERROR: block started %0d cycles after the previous one", cycle - last_begin_cycle);
          errors++;
        end
        last_begin_cycle = cycle;
        begins_seen++;
      end
      if (accept) begin
        flight_cycle[flight_tail % 64] = cycle;
        flight_index[flight_tail % 64] = bench_index;
        flight_tail++;
      end

      // next state of the reference
      model_idle = (!model_in_pass || accept) ? 0 : (model_idle < 32 ? model_idle + 1 : 32);
      if (accept) begin
        model_ready = !ends;
      end else if (model_in_pass) begin
        model_ready = 1'b1;
      end else begin
        model_ready = start_ok & hist_ready & (model_since_begin >= BLOCK_SPACING - 1);
      end
      model_since_begin = first ? 1 : model_since_begin + 1;
      model_first = first;
      if (first) begin
        model_accepted = 1;
      end else if (accept) begin
        model_accepted++;
      end
      if (accept) begin
        model_in_pass = !ends;
        bench_index = ends ? 0 : bench_index + 1;
      end

      // positions and bank writes, two cycles after acceptance
      if (cw_en !== pos_valid || (pos_valid && (cw_addr !== pos_index || cw_data !== {pos_cand, pos_literal}))) begin
        $display("ERROR: bank write differs from the position");
        errors++;
      end
      if (pos_valid) begin
        int index;
        if (flight_head == flight_tail) begin
          $display("ERROR: position without an accepted word");
          errors++;
        end else begin
          index = flight_index[flight_head % 64];
          if (cycle - flight_cycle[flight_head % 64] != 2) begin
            $display("ERROR: position %0d after %0d cycles", index, cycle - flight_cycle[flight_head % 64]);
            errors++;
          end
          flight_head++;
          if (int'(pos_index) != index || {pos_cand, pos_literal} !== expect_word[index] ||
              pos_end !== (index == block_length - 1) || pos_stream_last !== words[index][152]) begin
            $display("ERROR: position %0d: index %0d end %b last %b data %h, expected %h", index, pos_index, pos_end,
                     pos_stream_last, {pos_cand, pos_literal}, expect_word[index]);
            errors++;
          end
          positions_checked++;
          last_pos_cycle = cycle;
        end
      end

      // counts in parse order, a distance right after its length
      if (cnt_valid) begin
        if (count_head == count_tail) begin
          $display("ERROR: unexpected count %0d", cnt_symbol);
          errors++;
        end else begin
          if (int'(cnt_symbol) != expect_symbol[count_head % MAX_COUNTS] ||
              cnt_dist !== expect_dist[count_head % MAX_COUNTS]) begin
            $display("ERROR: count %0d dist %b, expected %0d dist %b", cnt_symbol, cnt_dist,
                     expect_symbol[count_head % MAX_COUNTS], expect_dist[count_head % MAX_COUNTS]);
            errors++;
          end
          if (cnt_dist && !last_cnt_length) begin
            $display("ERROR: distance count not in the cycle after its length count");
            errors++;
          end
          count_head++;
          counts_checked++;
          last_count_cycle = cycle;
        end
      end
      last_cnt_length = cnt_valid & ~cnt_dist & (cnt_symbol > 9'd256);

      // block end after the last count
      if (block_done) begin
        if (done_head == done_tail) begin
          $display("ERROR: unexpected block_done");
          errors++;
        end else begin
          if (int'(block_len) != done_len[done_head % 64] || block_stream_last !== done_last[done_head % 64]) begin
            $display("ERROR: block_done len %0d last %b, expected %0d %b", block_len, block_stream_last,
                     done_len[done_head % 64], done_last[done_head % 64]);
            errors++;
          end
          if (count_head != count_tail && expect_block[count_head % MAX_COUNTS] <= done_block[done_head % 64]) begin
            $display("ERROR: block_done before the block's last count");
            errors++;
          end
          if (last_count_cycle >= cycle) begin
            $display("ERROR: block_done in the cycle of a count");
            errors++;
          end
          done_latency = cycle - last_pos_cycle;
          done_head++;
          blocks_done++;
        end
      end
    end
  end

  task automatic run_block(input int length, input logic stream_last, input int kind, input int bubble_percent,
                           input int stall_at, input int stall_cycles);
    make_block(length, stream_last, kind);
    send_block(bubble_percent, stall_at, stall_cycles);
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    positions_checked = 0;
    counts_checked = 0;
    blocks_done = 0;
    begins_seen = 0;
    begin_gap_min = 1 << 30;
    stall_seen = 0;
    block_number = 0;
    count_head = 0;
    count_tail = 0;
    done_head = 0;
    done_tail = 0;
    flight_head = 0;
    flight_tail = 0;
    last_count_cycle = 0;
    last_pos_cycle = 0;
    accepted_flag = 1'b0;
    rst_n = 1'b0;
    cand_valid = 1'b0;
    cand_data = '0;
    start_ok = 1'b1;
    hist_ready = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // no acceptance before the histograms are ready
    repeat (130) @(negedge clk);
    hist_ready = 1'b1;

    run_block(BLOCK_POSITIONS, 1'b0, KIND_MIXED, 0, -1, 0);
    run_block(BLOCK_POSITIONS, 1'b0, KIND_LONG, 20, -1, 0);
    run_block(BLOCK_POSITIONS, 1'b0, KIND_TIES, 0, 1000, 40);
    run_block(BLOCK_POSITIONS, 1'b0, KIND_LITERAL, 5, 2047, 31);

    // scheduler holds the next pass
    fork
      run_block(BLOCK_POSITIONS, 1'b0, KIND_MIXED, 10, 1600, 300);
      begin
        @(negedge clk);
        start_ok = 1'b0;
        repeat (3000) @(negedge clk);
        start_ok = 1'b1;
      end
    join

    // short stream ends, within and past the rule on candidates
    run_block(700, 1'b1, KIND_MIXED, 0, -1, 0);
    run_block(1, 1'b1, KIND_MIXED, 0, -1, 0);
    run_block(BLOCK_POSITIONS, 1'b1, KIND_LONG, 0, -1, 0);
    run_block(300, 1'b1, KIND_OVERRUN, 0, -1, 0);
    run_block(BLOCK_POSITIONS, 1'b0, KIND_MIXED, 50, -1, 0);
    run_block(BLOCK_POSITIONS, 1'b0, KIND_SPARSE, 0, -1, 0);
    run_block(BLOCK_POSITIONS, 1'b1, KIND_SPARSE, 30, -1, 0);

    // reset in mid-pass, then a block at once
    make_block(BLOCK_POSITIONS, 1'b0, KIND_MIXED);
    fork
      send_block(0, -1, 0);
      begin
        repeat (900) @(negedge clk);
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    run_block(BLOCK_POSITIONS, 1'b0, KIND_MIXED, 0, -1, 0);
    run_block(BLOCK_POSITIONS, 1'b0, KIND_LONG, 0, -1, 0);
    repeat (20) @(negedge clk);

    if (blocks_done != 14) begin
      $display("ERROR: %0d blocks done, expected 14", blocks_done);
      errors++;
    end
    if (count_head != count_tail || done_head != done_tail || flight_head != flight_tail) begin
      $display("ERROR: expectations left over");
      errors++;
    end
    if (stall_seen == 0) begin
      $display("ERROR: stall never flagged");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS: NUM_CAND %0d, %0d blocks, %0d positions, %0d counts, least block spacing %0d, last position to block_done %0d",
               NUM_CAND, blocks_done, positions_checked, counts_checked, begin_gap_min, done_latency);
    end else begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1000000;
    $fatal(1, "FAIL: timeout");
  end

endmodule
