`timescale 1ns / 1ps

module einbeck_lzp_smoke_tb;

  import lzp_model_pkg::*;

  localparam int NUM_CAND = 6;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         cand_valid = 1'b0;
  logic [159:0] cand_data = '0;
  logic         cand_ready;
  logic         tok_valid;
  logic [31:0]  tok_data;
  logic         tok_ready = 1'b1;
  logic         clen_valid;
  logic [63:0]  clen_data;
  logic         clen_ready = 1'b1;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [11:0]  paddr = '0;
  logic [31:0]  pwdata = '0;
  logic [3:0]   pstrb = '0;
  logic [2:0]   pprot = '0;
  logic         pready;
  logic [31:0]  prdata;
  logic         pslverr;
  logic [16:0]  scan_out;

  int cycle = 0;
  int errors = 0;
  int seed;
  bit random_ready;

  always #0.625 clk = ~clk;
  always #5 pclk = ~pclk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  einbeck_lzp #(.NUM_CAND(NUM_CAND)) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .cand_valid(cand_valid),
    .cand_data (cand_data),
    .cand_ready(cand_ready),
    .tok_valid (tok_valid),
    .tok_data  (tok_data),
    .tok_ready (tok_ready),
    .clen_valid(clen_valid),
    .clen_data (clen_data),
    .clen_ready(clen_ready),
    .pclk      (pclk),
    .presetn   (presetn),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .paddr     (paddr),
    .pwdata    (pwdata),
    .pstrb     (pstrb),
    .pprot     (pprot),
    .pready    (pready),
    .prdata    (prdata),
    .pslverr   (pslverr),
    .scan_en   (1'b0),
    .scan_mode (1'b0),
    .scan_in   (17'd0),
    .scan_out  (scan_out)
  );

  task automatic fail(string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // APB4 transfers
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data);
    @(posedge pclk);
    psel <= 1'b1;
    pwrite <= write;
    paddr <= address;
    pwdata <= data;
    pstrb <= write ? 4'hf : 4'h0;
    @(posedge pclk);
    penable <= 1'b1;
    @(posedge pclk);
    while (!pready) begin
      @(posedge pclk);
    end
    read_data = prdata;
    if (pslverr) fail($sformatf("slave error at %h", address));
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  // random candidates that stay inside a stream's last block
  typedef logic [159:0] word_queue_t [$];

  function automatic word_queue_t make_block(int length, bit last, int percent);
    word_queue_t words;
    logic [159:0] word;
    int limit;
    int cand_len;
    for (int position = 0; position < length; position++) begin
      word = '0;
      word[7:0] = 8'($urandom_range(0, 15));
      for (int slot = 0; slot < NUM_CAND; slot++) begin
        limit = last ? (length - position) : 258;
        if (limit > 258) limit = 258;
        if ((limit >= 3) && ($urandom_range(0, 99) < percent)) begin
          cand_len = ($urandom_range(0, 9) == 0) ? $urandom_range(3, limit) : $urandom_range(3, (limit < 12) ? limit : 12);
          word[8 + 24 * slot + 23] = 1'b1;
          word[8 + 24 * slot + 15 +: 8] = 8'(cand_len - 3);
          word[8 + 24 * slot +: 15] = 15'($urandom_range(0, (slot < 3) ? 63 : 32767));
        end
      end
      word[152] = last && (position == length - 1);
      words.push_back(word);
    end
    return words;
  endfunction

  // stimulus and expected results per block
  localparam int BLOCKS = 3;

  word_queue_t  block_words [BLOCKS];
  logic [31:0]  expect_tokens [$];
  logic [63:0]  expect_beats [$];
  int           token_count;
  int           beat_count;

  // input stream
  initial begin
    int lengths [BLOCKS];
    bit lasts [BLOCKS];
    int percents [BLOCKS];
    logic [31:0] tokens [$];
    logic [63:0] beats [$];
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    random_ready = $test$plusargs("random_ready");
    mid_reset = $test$plusargs("mid_reset");
    lengths = '{2048, 2048, 700};
    lasts = '{1'b0, 1'b0, 1'b1};
    percents = '{45, 2, 10};
    for (int index = 0; index < BLOCKS; index++) begin
      block_words[index] = make_block(lengths[index], lasts[index], percents[index]);
      model_block(block_words[index], NUM_CAND, 1'b0, 1'b0, tokens, beats);
      foreach (tokens[position]) expect_tokens.push_back(tokens[position]);
      foreach (beats[position]) expect_beats.push_back(beats[position]);
    end
    $display("expecting %0d tokens and %0d beats", expect_tokens.size(), expect_beats.size());
  end

  always @(posedge clk) begin
    if (random_ready) begin
      tok_ready <= $urandom_range(0, 3) != 0;
      clen_ready <= $urandom_range(0, 3) != 0;
    end
  end

  // output checks against the model
  always @(posedge clk) begin
    if (rst_n && checking) begin
      if (tok_valid && tok_ready) begin
        if (token_count >= expect_tokens.size()) begin
          fail($sformatf("extra token %h", tok_data));
        end else if (tok_data !== expect_tokens[token_count]) begin
          fail($sformatf("token %0d is %h, expected %h", token_count, tok_data, expect_tokens[token_count]));
        end
        token_count <= token_count + 1;
      end
      if (clen_valid && clen_ready) begin
        if (beat_count >= expect_beats.size()) begin
          fail($sformatf("extra beat %h", clen_data));
        end else if (clen_data !== expect_beats[beat_count]) begin
          fail($sformatf("beat %0d is %h, expected %h", beat_count, clen_data, expect_beats[beat_count]));
        end
        beat_count <= beat_count + 1;
      end
      if ($isunknown({cand_ready, tok_valid, clen_valid})) begin
        fail("unknown control output");
      end
    end
  end

  // watchdog
  initial begin
    repeat (200000) @(posedge clk);
    $display("BENCH FAIL watchdog at cycle %0d", cycle);
    $finish;
  end

  logic [31:0] read_data;
  int          start_cycle;
  bit          mid_reset;
  bit          abort = 1'b0;
  bit          checking = 1'b1;

  // driven at the falling edge, taken at the next rising edge once ready is high
  task automatic send_blocks();
    for (int index = 0; index < BLOCKS; index++) begin
      for (int position = 0; position < block_words[index].size(); position++) begin
        @(negedge clk);
        cand_valid = 1'b1;
        cand_data = block_words[index][position];
        while (!cand_ready && !abort) begin
          @(negedge clk);
        end
        if (abort) begin
          return;
        end
      end
      @(negedge clk);
      cand_valid = 1'b0;
    end
    while (!abort && mid_reset && !checking) begin
      @(negedge clk);
    end
  endtask

  initial begin
    token_count = 0;
    beat_count = 0;
    repeat (4) @(posedge pclk);
    rst_n <= 1'b1;
    presetn <= 1'b1;
    repeat (4) @(posedge pclk);

    // enable
    apb_access(1'b1, 12'h000, 32'd1, read_data);
    apb_access(1'b0, 12'h000, 32'd0, read_data);
    if (read_data != 32'd1) fail($sformatf("CTRL reads %h", read_data));

    // a core reset in mid-traffic drops every block in flight
    if (mid_reset) begin
      checking = 1'b0;
      fork
        send_blocks();
        begin
          repeat ($urandom_range(2000, 9000)) @(posedge clk);
          abort = 1'b1;
        end
      join
      $display("core reset at cycle %0d", cycle);
      @(negedge clk);
      rst_n = 1'b0;
      cand_valid = 1'b0;
      // long enough for the APB side to see the reset and send CTRL again
      repeat (64) @(negedge clk);
      rst_n = 1'b1;
      abort = 1'b0;
      repeat (60) @(posedge pclk);
      apb_access(1'b0, 12'h008, 32'd0, read_data);
      if (read_data != 32'd0) fail($sformatf("BLOCKS reads %0d after a core reset", read_data));
      token_count = 0;
      beat_count = 0;
      checking = 1'b1;
    end

    // blocks back to back
    start_cycle = cycle;
    send_blocks();

    // wait for every token and beat
    while (((token_count < expect_tokens.size()) || (beat_count < expect_beats.size())) && (cycle - start_cycle < 100000)) begin
      @(posedge clk);
    end
    $display("%0d tokens and %0d beats in %0d cycles", token_count, beat_count, cycle - start_cycle);
    if (token_count != expect_tokens.size()) fail("tokens missing");
    if (beat_count != expect_beats.size()) fail("beats missing");

    // register view after the last block
    repeat (50) @(posedge pclk);
    apb_access(1'b0, 12'h008, 32'd0, read_data);
    if (read_data != 32'(BLOCKS)) fail($sformatf("BLOCKS reads %0d", read_data));
    apb_access(1'b0, 12'h004, 32'd0, read_data);
    if (read_data[1:0] != 2'b10) fail($sformatf("STATUS reads %h", read_data));

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
