module lzp_huff
  import lzp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cost_start,
  input  logic        final_start,
  input  logic        build_parity,
  output logic        busy,
  output logic        cost_copied,
  output logic        cost_done,
  output logic        final_copied,
  output logic        final_done,
  output logic        ghist_copy_start,
  output logic        ghist_copy_half,
  input  logic        ghist_copy_valid,
  input  logic [5:0]  ghist_copy_word,
  input  logic [59:0] ghist_copy_data,
  input  logic        ghist_copy_done,
  output logic        fhist_copy_start,
  output logic        fhist_copy_half,
  input  logic        fhist_copy_valid,
  input  logic [5:0]  fhist_copy_word,
  input  logic [59:0] fhist_copy_data,
  input  logic        fhist_copy_done,
  output logic        cw_valid,
  output logic        cw_bank,
  output logic [5:0]  cw_word,
  output logic [19:0] cw_lengths,
  output logic        clen_valid,
  output logic [63:0] clen_data,
  input  logic        clen_ready
);
endmodule
