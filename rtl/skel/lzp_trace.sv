module lzp_trace
  import lzp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tr_start,
  input  logic        tr_parity,
  input  logic [11:0] tr_len,
  input  logic        tr_last,
  output logic        tr_done,
  output logic        chr_en,
  output logic [10:0] chr_addr,
  input  logic [38:0] chr_data,
  output logic        cnt_valid,
  output logic        cnt_dist,
  output logic [8:0]  cnt_symbol,
  input  logic        cnt_hold,
  output logic        tok_valid,
  output logic [31:0] tok_data,
  input  logic        tok_ready
);
endmodule
