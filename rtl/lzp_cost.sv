module lzp_cost
  import lzp_pkg::*;
#(
  parameter int NUM_CAND = 6
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   cw_valid,
  input  logic                   cw_bank,
  input  logic [5:0]             cw_word,
  input  logic [19:0]            cw_lengths,
  input  logic                   rd_bank,
  input  logic [7:0]             rd_literal,
  input  logic [NUM_CAND*5-1:0]  rd_len_index,
  input  logic [NUM_CAND*5-1:0]  rd_dist_symbol,
  output logic [3:0]             lit_len,
  output logic [NUM_CAND*4-1:0]  len_len,
  output logic [NUM_CAND*4-1:0]  dist_len
);

  // literal/length symbols 0 to 255 and 257 to 285, the end-of-block length is never read
  localparam int LITERALS = 256;
  localparam int LENGTH_CODES = LL_SYMBOLS - EOB_SYMBOL - 1;

  logic [3:0] lit_read [LITERALS];
  logic [3:0] len_read [32];
  logic [3:0] dist_read [32];

  // table banks, each behind its own clock gate
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       bank_write;
    logic       bank_clk;
    logic [3:0] lit_table [LITERALS];
    logic [3:0] len_table [LENGTH_CODES];
    logic [3:0] dist_table [DIST_SYMBOLS];

    assign bank_write = cw_valid && (cw_bank == b[0]);

    lzp_clock_gate u_gate (
      .clk        (clk),
      .enable     (bank_write),
      .test_enable(scan_en),
      .gated_clk  (bank_clk)
    );

    // the gate opens only for a write to this bank, so the word alone selects the flops
    always_ff @(posedge bank_clk) begin
      for (int s = 0; s < LITERALS; s++) begin
        if (cw_word == 6'(s / HIST_LANES)) begin
          lit_table[s] <= cw_lengths[4 * (s % HIST_LANES) +: 4];
        end
      end
      for (int k = 0; k < LENGTH_CODES; k++) begin
        if (cw_word == 6'((EOB_SYMBOL + 1 + k) / HIST_LANES)) begin
          len_table[k] <= cw_lengths[4 * ((EOB_SYMBOL + 1 + k) % HIST_LANES) +: 4];
        end
      end
      for (int d = 0; d < DIST_SYMBOLS; d++) begin
        if (cw_word == 6'(HIST_DIST_WORD + d / HIST_LANES)) begin
          dist_table[d] <= cw_lengths[4 * (d % HIST_LANES) +: 4];
        end
      end
    end
  end

  // bank select ahead of the symbol select, tables padded to 32 entries
  always_comb begin
    for (int s = 0; s < LITERALS; s++) begin
      lit_read[s] = rd_bank ? g_bank[1].lit_table[s] : g_bank[0].lit_table[s];
    end
    for (int k = 0; k < 32; k++) begin
      len_read[k] = 4'd0;
      dist_read[k] = 4'd0;
    end
    for (int k = 0; k < LENGTH_CODES; k++) begin
      len_read[k] = rd_bank ? g_bank[1].len_table[k] : g_bank[0].len_table[k];
    end
    for (int d = 0; d < DIST_SYMBOLS; d++) begin
      dist_read[d] = rd_bank ? g_bank[1].dist_table[d] : g_bank[0].dist_table[d];
    end
  end

  // lookups
  assign lit_len = lit_read[rd_literal];

  for (genvar i = 0; i < NUM_CAND; i++) begin : g_cand
    assign len_len[4*i +: 4] = len_read[rd_len_index[5*i +: 5]];
    assign dist_len[4*i +: 4] = dist_read[rd_dist_symbol[5*i +: 5]];
  end

endmodule
