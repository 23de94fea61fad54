`timescale 1ns / 1ps

module lzp_trace_tb;

  import lzp_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  string test_name;
  int    seed;
  bit    random_ready;
  bit    random_hold;

  always #0.625 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic        tr_start;
  logic        tr_parity;
  logic [11:0] tr_len;
  logic        tr_last;
  logic        tr_done;
  logic        chr_en;
  logic [10:0] chr_addr;
  logic [38:0] chr_data;
  logic        cnt_valid;
  logic        cnt_dist;
  logic [8:0]  cnt_symbol;
  logic        cnt_hold;
  logic        tok_valid;
  logic [31:0] tok_data;
  logic        tok_ready;
  logic        ch_en;
  logic        ch_bank;
  logic [10:0] ch_addr;
  logic [38:0] ch_data;
  logic        out_valid;
  logic [31:0] out_data;
  logic        out_ready;

  lzp_trace dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .tr_start  (tr_start),
    .tr_parity (tr_parity),
    .tr_len    (tr_len),
    .tr_last   (tr_last),
    .tr_done   (tr_done),
    .chr_en    (chr_en),
    .chr_addr  (chr_addr),
    .chr_data  (chr_data),
    .cnt_valid (cnt_valid),
    .cnt_dist  (cnt_dist),
    .cnt_symbol(cnt_symbol),
    .cnt_hold  (cnt_hold),
    .tok_valid (tok_valid),
    .tok_data  (tok_data),
    .tok_ready (tok_ready)
  );

  lzp_choice_store u_choice (
    .clk     (clk),
    .rst_n   (rst_n),
    .ch_en   (ch_en),
    .ch_bank (ch_bank),
    .ch_addr (ch_addr),
    .ch_data (ch_data),
    .chr_en  (chr_en),
    .chr_bank(tr_parity),
    .chr_addr(chr_addr),
    .chr_data(chr_data)
  );

  lzp_out_stage #(.WIDTH(32)) u_tok_out (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (tok_valid),
    .in_data  (tok_data),
    .in_ready (tok_ready),
    .out_valid(out_valid),
    .out_data (out_data),
    .out_ready(out_ready)
  );

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  task automatic fail(string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // reference parse of one block: tokens, counts in order, choice words
  logic [31:0] expect_tokens [$];
  logic [9:0]  expect_counts [$];
  logic [38:0] choices [2048];

  task automatic make_block(int length, bit last, int style);
    int position;
    int match_len;
    logic [7:0] literal;
    logic [14:0] dist_m1;
    expect_tokens.delete();
    expect_counts.delete();
    position = 0;
    while (position < length) begin
      literal = 8'($urandom);
      match_len = 0;
      if ((style != 3) && (length - position >= 3) && (($urandom % 100) < ((style == 1) ? 90 : 40))) begin
        if (style == 2 && (length - position <= 258)) begin
          match_len = length - position;
        end else if (($urandom % 4) == 0) begin
          match_len = random_range(3, (length - position < 258) ? length - position : 258);
        end else begin
          match_len = random_range(3, (length - position < 10) ? length - position : 10);
        end
      end
      if (match_len == 0) begin
        choices[position] = {8'd0, 1'b0, literal, 8'($urandom), 15'($urandom)};
        expect_tokens.push_back({24'd0, literal});
        expect_counts.push_back({1'b0, 1'b0, literal});
        position++;
      end else begin
        dist_m1 = 15'($urandom);
        choices[position] = {8'd0, 1'b1, literal, 8'(match_len - 3), dist_m1};
        expect_tokens.push_back({2'd1, 7'd0, 8'(match_len - 3), dist_m1});
        expect_counts.push_back({1'b0, length_symbol(8'(match_len - 3))});
        expect_counts.push_back({1'b1, 4'd0, distance_symbol(dist_m1)});
        // covered positions hold whatever the walk left there
        for (int index = 1; index < match_len; index++) begin
          choices[position + index] = {7'($urandom), 32'($urandom)};
        end
        position += match_len;
      end
    end
    expect_tokens.push_back({2'd2, last, 17'd0, 12'(length)});
  endtask

  task automatic write_block(bit bank, int length);
    for (int position = 0; position < length; position++) begin
      ch_en <= 1'b1;
      ch_bank <= bank;
      ch_addr <= 11'(position);
      ch_data <= choices[position];
      @(posedge clk);
    end
    ch_en <= 1'b0;
  endtask

  // token and count checks
  int token_index;
  int count_index;
  int token_total;
  int hold_left;
  int start_mark;
  int done_mark;

  always @(posedge clk) begin
    if (rst_n) begin
      if (out_valid && out_ready) begin
        if (token_index >= expect_tokens.size()) begin
          fail($sformatf("extra token %h", out_data));
        end else if (out_data !== expect_tokens[token_index]) begin
          fail($sformatf("token %0d is %h, expected %h", token_index, out_data, expect_tokens[token_index]));
        end
        token_index++;
      end
      if (tok_valid && tok_ready) begin
        token_total++;
      end
      if (cnt_valid && cnt_hold) begin
        fail("count issued during a hold");
      end
      if (cnt_valid) begin
        if (count_index >= expect_counts.size()) begin
          fail("extra count");
        end else if ({cnt_dist, cnt_symbol} !== expect_counts[count_index]) begin
          fail($sformatf("count %0d is %h, expected %h", count_index, {cnt_dist, cnt_symbol}, expect_counts[count_index]));
        end
        count_index++;
      end
      if (tr_start) begin
        start_mark <= cycle;
      end
      if (tr_done) begin
        done_mark <= cycle;
        if (token_total != expect_tokens.size()) fail($sformatf("done after %0d of %0d tokens", token_total, expect_tokens.size()));
        if (count_index != expect_counts.size()) fail($sformatf("done after %0d of %0d counts", count_index, expect_counts.size()));
      end
    end
  end

  // receiver ready and histogram holds
  always @(posedge clk) begin
    out_ready <= !random_ready || (($urandom % 4) != 0);
    if (!random_hold) begin
      cnt_hold <= 1'b0;
    end else if (hold_left > 0) begin
      hold_left <= hold_left - 1;
      cnt_hold <= 1'b1;
    end else if (($urandom % 500) == 0) begin
      hold_left <= random_range(1, 70);
      cnt_hold <= 1'b1;
    end else begin
      cnt_hold <= ($urandom % 16) == 0;
    end
  end

  task automatic run_block(int length, bit last, int style, bit bank, output int cycles);
    int start_cycle;
    make_block(length, last, style);
    write_block(bank, length);
    token_index = 0;
    count_index = 0;
    token_total = 0;
    tr_parity <= bank;
    tr_len <= 12'(length);
    tr_last <= last;
    tr_start <= 1'b1;
    @(posedge clk);
    start_cycle = cycle;
    tr_start <= 1'b0;
    tr_len <= 12'hx;
    tr_last <= 1'bx;
    while (!tr_done && (cycle - start_cycle < 100000)) begin
      @(posedge clk);
    end
    if (!tr_done) fail("no tr_done");
    @(posedge clk);
    cycles = done_mark - start_mark + 1;
    while (token_index < expect_tokens.size() && (cycle - start_cycle < 100000)) begin
      @(posedge clk);
    end
    if (token_index != expect_tokens.size()) fail($sformatf("%0d of %0d tokens left the output stage", token_index, expect_tokens.size()));
  endtask

  int lengths [$];
  int cycles;
  int blocks_run;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "rate";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    random_ready = 1'b0;
    random_hold = 1'b0;
    tr_start = 1'b0;
    tr_parity = 1'b0;
    ch_en = 1'b0;
    hold_left = 0;
    blocks_run = 0;

    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    case (test_name)
      // full rate: mixed, mostly matches, a match to the end, literals only
      "rate": begin
        for (int style = 0; style < 4; style++) begin
          run_block(BLOCK_POSITIONS, style == 2, style, 1'(style), cycles);
          $display("block of %0d positions, style %0d: %0d tokens in %0d cycles from tr_start to tr_done",
                   BLOCK_POSITIONS, style, expect_tokens.size(), cycles);
          if (cycles > BLOCK_POSITIONS + 8) fail("traceback below full rate");
          blocks_run++;
        end
        $display("FIGURE trace_cycles %0d", cycles);
      end
      // stalls on tokens and counts, lengths 1 to 2048
      "stalls": begin
        random_ready = 1'b1;
        random_hold = 1'b1;
        lengths = '{1, 2, 3, 4, 5, 258, 259, 2047, 2048};
        for (int index = 0; index < 12; index++) begin
          lengths.push_back(random_range(1, BLOCK_POSITIONS));
        end
        foreach (lengths[index]) begin
          run_block(lengths[index], 1'(index % 3 == 0), index % 4, 1'(index), cycles);
          blocks_run++;
        end
      end
      // reset in the middle of a traceback, then a clean block
      "reset": begin
        random_ready = 1'b1;
        random_hold = 1'b1;
        for (int index = 0; index < 4; index++) begin
          make_block(BLOCK_POSITIONS, 1'b0, 0);
          write_block(1'(index), BLOCK_POSITIONS);
          token_index = 0;
          count_index = 0;
          token_total = 0;
          tr_parity <= 1'(index);
          tr_len <= 12'(BLOCK_POSITIONS);
          tr_last <= 1'b0;
          tr_start <= 1'b1;
          @(posedge clk);
          tr_start <= 1'b0;
          repeat (random_range(1, 3000)) @(posedge clk);
          rst_n <= 1'b0;
          repeat (random_range(2, 5)) @(posedge clk);
          rst_n <= 1'b1;
          @(posedge clk);
          if (out_valid || tok_valid || cnt_valid || chr_en || tr_done) fail("outputs active after reset");
          run_block(random_range(1, BLOCK_POSITIONS), 1'b1, index % 4, 1'(index + 1), cycles);
          blocks_run++;
        end
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    if ((errors == 0) && (blocks_run > 0)) begin
      $display("%0d blocks traced", blocks_run);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
