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
endmodule
