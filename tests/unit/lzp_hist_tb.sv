`timescale 1ns / 1ps

module lzp_hist_tb;
  import lzp_pkg::*;

  parameter int ROUNDS = 40;

  logic        clk;
  logic        rst_n;
  logic        cnt_valid;
  logic        cnt_dist;
  logic [8:0]  cnt_symbol;
  logic        cnt_half;
  logic        cnt_hold;
  logic        copy_start;
  logic        copy_half;
  logic        copy_valid;
  logic [5:0]  copy_word;
  logic [59:0] copy_data;
  logic        copy_done;
  logic        clear_done;

  // reference counts by half, literal/length symbols then distance symbols
  int model [2][LL_SYMBOLS + DIST_SYMBOLS];
  int errors;
  int counts_issued;
  int words_checked;
  int copies_done;
  int copy_request_cycle;
  int copy_first_cycle;
  int copy_latency_max;
  int copy_latency_min;
  int cycle;
  int expect_word;
  logic copy_half_sent;
  logic done_seen_last;
  logic bad_hold_count;

  lzp_hist u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .cnt_valid (cnt_valid),
    .cnt_dist  (cnt_dist),
    .cnt_symbol(cnt_symbol),
    .cnt_half  (cnt_half),
    .cnt_hold  (cnt_hold),
    .copy_start(copy_start),
    .copy_half (copy_half),
    .copy_valid(copy_valid),
    .copy_word (copy_word),
    .copy_data (copy_data),
    .copy_done (copy_done),
    .clear_done(clear_done)
  );

  initial begin
    clk = 1'b0;
    forever #0.625 clk = ~clk;
  end

  // cleared state: every counter zero except end of block
  task automatic clear_model(input int half);
    for (int symbol = 0; symbol < LL_SYMBOLS + DIST_SYMBOLS; symbol++) begin
      model[half][symbol] = 0;
    end
    model[half][EOB_SYMBOL] = 1;
  endtask

  // expected word from the reference
  function automatic logic [59:0] model_word(input int half, input int word);
    logic [59:0] value;
    value = '0;
    for (int lane = 0; lane < 5; lane++) begin
      int symbol;
      if (word < HIST_DIST_WORD) begin
        symbol = word * 5 + lane;
        if (symbol < LL_SYMBOLS) begin
          value[12 * lane +: 12] = 12'(model[half][symbol]);
        end
      end else begin
        symbol = (word - HIST_DIST_WORD) * 5 + lane;
        if (symbol < DIST_SYMBOLS) begin
          value[12 * lane +: 12] = 12'(model[half][LL_SYMBOLS + symbol]);
        end
      end
    end
    return value;
  endfunction

  // count and copy monitor
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (cnt_valid) begin
        if (cnt_dist) begin
          model[cnt_half][LL_SYMBOLS + int'(cnt_symbol)] += 1;
        end else begin
          model[cnt_half][int'(cnt_symbol)] += 1;
        end
        counts_issued++;
      end
      if (copy_valid) begin
        logic [59:0] expected;
        if (expect_word == 0) begin
          copy_first_cycle = cycle;
          if (cycle - copy_request_cycle > copy_latency_max) begin
            copy_latency_max = cycle - copy_request_cycle;
          end
          if (cycle - copy_request_cycle < copy_latency_min) begin
            copy_latency_min = cycle - copy_request_cycle;
          end
        end
        expected = model_word(int'(copy_half_sent), expect_word);
        if (int'(copy_word) != expect_word) begin
          $display("ERROR: copy word %0d, expected %0d", copy_word, expect_word);
          errors++;
        end
        if (copy_data !== expected) begin
          $display("ERROR: half %0d word %0d copy %h, expected %h", copy_half_sent, copy_word, copy_data, expected);
          errors++;
        end
        if (copy_done != (expect_word == 63)) begin
          $display("ERROR: copy_done %b at word %0d", copy_done, expect_word);
          errors++;
        end
        if (!cnt_hold) begin
          $display("ERROR: copy while counting is not held");
          errors++;
        end
        words_checked++;
        if (expect_word == 63) begin
          clear_model(int'(copy_half_sent));
          copies_done++;
          expect_word = 0;
        end else begin
          expect_word++;
        end
      end else if (copy_done) begin
        $display("ERROR: copy_done without copy_valid");
        errors++;
      end
      if (done_seen_last && cnt_hold) begin
        $display("ERROR: cnt_hold still high after copy_done");
        errors++;
      end
    end
    done_seen_last <= rst_n & copy_done;
  end

  // one cycle of stimulus, driven at the falling edge
  task automatic idle_cycle();
    @(negedge clk);
    cnt_valid = 1'b0;
    copy_start = 1'b0;
  endtask

  task automatic drive_count(input logic is_dist, input int symbol, input logic half);
    @(negedge clk);
    copy_start = 1'b0;
    if (cnt_hold && !bad_hold_count) begin
      cnt_valid = 1'b0;
    end else begin
      cnt_valid = 1'b1;
      cnt_dist = is_dist;
      cnt_symbol = 9'(symbol);
      cnt_half = half;
    end
  endtask

  task automatic random_count(input int percent, input int word_focus);
    logic is_dist;
    int symbol;
    if ($urandom_range(99) >= percent) begin
      idle_cycle();
      return;
    end
    if (word_focus >= 0) begin
      // one histogram word, back to back
      if (word_focus < HIST_DIST_WORD) begin
        is_dist = 1'b0;
        symbol = word_focus * 5 + $urandom_range(4);
        if (symbol >= LL_SYMBOLS) begin
          symbol = LL_SYMBOLS - 1;
        end
      end else begin
        is_dist = 1'b1;
        symbol = (word_focus - HIST_DIST_WORD) * 5 + $urandom_range(4);
      end
    end else begin
      is_dist = $urandom_range(3) == 0;
      symbol = is_dist ? $urandom_range(DIST_SYMBOLS - 1) : $urandom_range(LL_SYMBOLS - 1);
    end
    drive_count(is_dist, symbol, 1'($urandom_range(1)));
  endtask

  // copy request, counting continues up to and including this cycle
  task automatic request_copy(input logic half, input logic with_count);
    @(negedge clk);
    copy_start = 1'b1;
    copy_half = half;
    copy_half_sent = half;
    copy_request_cycle = cycle;
    cnt_valid = with_count & ~cnt_hold;
    cnt_dist = 1'b0;
    cnt_symbol = 9'($urandom_range(LL_SYMBOLS - 1));
    cnt_half = half;
    @(negedge clk);
    copy_start = 1'b0;
    cnt_valid = 1'b0;
    while (cnt_hold) begin
      if (bad_hold_count) begin
        cnt_valid = 1'b1;
      end
      @(negedge clk);
      cnt_valid = 1'b0;
    end
  endtask

  task automatic reset_dut(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    cnt_valid = 1'b0;
    copy_start = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    clear_model(0);
    clear_model(1);
    expect_word = 0;
  endtask

  task automatic wait_clear();
    int waited;
    waited = 0;
    while (!clear_done) begin
      if (!cnt_hold) begin
        $display("ERROR: cnt_hold low before clear_done");
        errors++;
      end
      @(negedge clk);
      waited++;
    end
    if (waited != 128) begin
      $display("ERROR: clear took %0d cycles after reset, expected 128", waited);
      errors++;
    end
    if (cnt_hold) begin
      $display("ERROR: cnt_hold high after clear_done");
      errors++;
    end
  endtask

  initial begin
    errors = 0;
    counts_issued = 0;
    words_checked = 0;
    copies_done = 0;
    copy_latency_max = 0;
    copy_latency_min = 1000;
    cycle = 0;
    expect_word = 0;
    done_seen_last = 1'b0;
    bad_hold_count = $test$plusargs("count_during_hold");
    rst_n = 1'b0;
    cnt_valid = 1'b0;
    cnt_dist = 1'b0;
    cnt_symbol = '0;
    cnt_half = 1'b0;
    copy_start = 1'b0;
    copy_half = 1'b0;
    copy_half_sent = 1'b0;
    clear_model(0);
    clear_model(1);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    wait_clear();

    // cleared halves, end of block preset
    request_copy(1'b0, 1'b0);
    request_copy(1'b1, 1'b0);

    // counts that end in the copy request cycle
    for (int round = 0; round < ROUNDS; round++) begin
      int length;
      int focus;
      length = $urandom_range(600, 20);
      focus = -1;
      if (round % 4 == 1) begin
        focus = $urandom_range(HIST_WORDS - 1);
      end
      for (int step = 0; step < length; step++) begin
        random_count(round % 3 == 0 ? 100 : 70, focus);
      end
      request_copy(1'($urandom_range(1)), round % 2 == 0);
    end

    // a word of every lane counted back to back, up to large counts
    for (int step = 0; step < 2000; step++) begin
      random_count(100, 0);
    end
    request_copy(1'b0, 1'b1);
    request_copy(1'b1, 1'b1);

    // reset in mid-traffic, then the reset clear again
    for (int step = 0; step < 50; step++) begin
      random_count(100, -1);
    end
    reset_dut(3);
    wait_clear();
    request_copy(1'b0, 1'b0);
    for (int step = 0; step < 300; step++) begin
      random_count(90, -1);
    end
    request_copy(1'b0, 1'b1);
    request_copy(1'b1, 1'b0);
    repeat (4) idle_cycle();

    if (errors == 0 && copies_done == ROUNDS + 7) begin
      $display("PASS: %0d counts, %0d copies, %0d words checked, copy_start to first copy_valid %0d to %0d cycles",
               counts_issued, copies_done, words_checked, copy_latency_min, copy_latency_max);
    end else begin
      $fatal(1, "FAIL: %0d errors, %0d copies of %0d", errors, copies_done, ROUNDS + 7);
    end
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "FAIL: timeout");
  end

endmodule
