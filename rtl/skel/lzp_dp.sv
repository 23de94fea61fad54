module lzp_dp
  import lzp_pkg::*;
#(
  parameter int NUM_CAND = 6,
  localparam int CAND_BITS = 8 + 24 * NUM_CAND
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   dp_start,
  input  logic                   dp_parity,
  input  logic [11:0]            dp_len,
  output logic                   dp_pos0,
  output logic                   dp_done,
  output logic                   cr_en,
  output logic [10:0]            cr_addr,
  input  logic [CAND_BITS-1:0]   cr_data,
  output logic                   cost_bank,
  output logic [7:0]             cost_literal,
  output logic [NUM_CAND*5-1:0]  cost_len_index,
  output logic [NUM_CAND*5-1:0]  cost_dist_symbol,
  input  logic [3:0]             lit_len,
  input  logic [NUM_CAND*4-1:0]  len_len,
  input  logic [NUM_CAND*4-1:0]  dist_len,
  output logic                   ch_en,
  output logic [10:0]            ch_addr,
  output logic [38:0]            ch_data
);
endmodule
