module lzp_hist
  import lzp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cnt_valid,
  input  logic        cnt_dist,
  input  logic [8:0]  cnt_symbol,
  input  logic        cnt_half,
  output logic        cnt_hold,
  input  logic        copy_start,
  input  logic        copy_half,
  output logic        copy_valid,
  output logic [5:0]  copy_word,
  output logic [59:0] copy_data,
  output logic        copy_done,
  output logic        clear_done
);
endmodule
