module lzp_greedy
  import lzp_pkg::*;
#(
  parameter int NUM_CAND = 6,
  localparam int CAND_BITS = 8 + 24 * NUM_CAND
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        pos_valid,
  input  logic [10:0]                 pos_index,
  input  logic                        pos_end,
  input  logic                        pos_stream_last,
  input  logic [7:0]                  pos_literal,
  input  logic [NUM_CAND*24-1:0]      pos_cand,
  output logic                        cw_en,
  output logic [10:0]                 cw_addr,
  output logic [CAND_BITS-1:0]        cw_data,
  output logic                        cnt_valid,
  output logic                        cnt_dist,
  output logic [8:0]                  cnt_symbol,
  output logic                        block_done,
  output logic [11:0]                 block_len,
  output logic                        block_stream_last
);
endmodule
