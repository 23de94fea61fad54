module lzp_input
  import lzp_pkg::*;
#(
  parameter int NUM_CAND = 6
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        cand_valid,
  input  logic [159:0]                cand_data,
  output logic                        cand_ready,
  input  logic                        start_ok,
  input  logic                        hist_ready,
  output logic                        block_begin,
  output logic [11:0]                 accepted,
  output logic                        in_pass,
  output logic                        stalled,
  output logic                        pos_valid,
  output logic [10:0]                 pos_index,
  output logic                        pos_end,
  output logic                        pos_stream_last,
  output logic [7:0]                  pos_literal,
  output logic [NUM_CAND*24-1:0]      pos_cand
);
endmodule
