`timescale 1ns / 1ps
module lzp_cost_tb;
  import lzp_pkg::*;

  parameter int NUM_CAND = 6;

  logic                  clk;
  logic                  scan_en;
  logic                  cw_valid;
  logic                  cw_bank;
  logic [5:0]            cw_word;
  logic [19:0]           cw_lengths;
  logic                  rd_bank;
  logic [7:0]            rd_literal;
  logic [NUM_CAND*5-1:0] rd_len_index;
  logic [NUM_CAND*5-1:0] rd_dist_symbol;
  logic [3:0]            lit_len;
  logic [NUM_CAND*4-1:0] len_len;
  logic [NUM_CAND*4-1:0] dist_len;

  lzp_cost #(.NUM_CAND(NUM_CAND)) u_cost (
    .clk           (clk),
    .scan_en       (scan_en),
    .cw_valid      (cw_valid),
    .cw_bank       (cw_bank),
    .cw_word       (cw_word),
    .cw_lengths    (cw_lengths),
    .rd_bank       (rd_bank),
    .rd_literal    (rd_literal),
    .rd_len_index  (rd_len_index),
    .rd_dist_symbol(rd_dist_symbol),
    .lit_len       (lit_len),
    .len_len       (len_len),
    .dist_len      (dist_len)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  logic [3:0] ll_model [2][LL_SYMBOLS];
  logic [3:0] dist_model [2][DIST_SYMBOLS];
  int         errors;
  int         checks;

  // one group write, the model updated as the specification maps lanes to symbols
  task automatic write_word(input int bank, input int word, input logic [19:0] lengths);
    cw_valid = 1'b1;
    cw_bank = 1'(bank);
    cw_word = 6'(word);
    cw_lengths = lengths;
    @(negedge clk);
    cw_valid = 1'b0;
    cw_bank = 1'($urandom);
    cw_word = 6'($urandom);
    cw_lengths = 20'($urandom);
    for (int j = 0; j < HIST_LANES; j++) begin
      int symbol;
      if (word < HIST_DIST_WORD) begin
        symbol = HIST_LANES * word + j;
        if (symbol < LL_SYMBOLS) begin
          ll_model[bank][symbol] = lengths[4*j +: 4];
        end
      end else begin
        symbol = HIST_LANES * (word - HIST_DIST_WORD) + j;
        if (symbol < DIST_SYMBOLS) begin
          dist_model[bank][symbol] = lengths[4*j +: 4];
        end
      end
    end
  endtask

  task automatic load_bank(input int bank);
    for (int w = 0; w < HIST_WORDS; w++) begin
      write_word(bank, w, 20'($urandom));
      repeat ($urandom_range(0, 1)) begin
        @(negedge clk);
      end
    end
  endtask

  // every symbol of a bank through every read port
  task automatic check_bank(input int bank);
    rd_bank = 1'(bank);
    for (int s = 0; s < 256; s++) begin
      rd_literal = 8'(s);
      for (int i = 0; i < NUM_CAND; i++) begin
        rd_len_index[5*i +: 5] = 5'((s + 7 * i) % 29);
        rd_dist_symbol[5*i +: 5] = 5'((s + 11 * i) % 30);
      end
      #1;
      if (lit_len !== ll_model[bank][s]) begin
        $error("bank %0d literal %0d: length %0d, expected %0d", bank, s, lit_len, ll_model[bank][s]);
        errors++;
      end
      for (int i = 0; i < NUM_CAND; i++) begin
        int len_symbol;
        int dist_symbol;
        len_symbol = 257 + (s + 7 * i) % 29;
        dist_symbol = (s + 11 * i) % 30;
        if (len_len[4*i +: 4] !== ll_model[bank][len_symbol]) begin
          $error("bank %0d port %0d length symbol %0d: %0d, expected %0d", bank, i, len_symbol,
                 len_len[4*i +: 4], ll_model[bank][len_symbol]);
          errors++;
        end
        if (dist_len[4*i +: 4] !== dist_model[bank][dist_symbol]) begin
          $error("bank %0d port %0d distance symbol %0d: %0d, expected %0d", bank, i, dist_symbol,
                 dist_len[4*i +: 4], dist_model[bank][dist_symbol]);
          errors++;
        end
      end
      checks++;
    end
  endtask

  initial begin
    errors = 0;
    checks = 0;
    scan_en = 1'b0;
    cw_valid = 1'b0;
    cw_bank = 1'b0;
    cw_word = 6'd0;
    cw_lengths = 20'd0;
    rd_bank = 1'b0;
    rd_literal = 8'd0;
    rd_len_index = '0;
    rd_dist_symbol = '0;
    repeat (2) begin
      @(negedge clk);
    end

    // full loads of both banks
    load_bank(0);
    load_bank(1);
    check_bank(0);
    check_bank(1);

    // rewrites of one bank leave the other as it was
    for (int round = 0; round < 4; round++) begin
      int bank;
      bank = round % 2;
      for (int k = 0; k < 40; k++) begin
        write_word(bank, $urandom_range(0, HIST_WORDS - 1), 20'($urandom));
      end
      check_bank(0);
      check_bank(1);
    end

    if (errors == 0 && checks > 0) begin
      $display("PASS: %0d read checks, NUM_CAND %0d", checks, NUM_CAND);
    end else begin
      $fatal(1, "FAIL: %0d errors in %0d read checks", errors, checks);
    end
    $finish;
  end

endmodule
