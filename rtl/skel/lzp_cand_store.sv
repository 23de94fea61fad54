module lzp_cand_store
  import lzp_pkg::*;
#(
  parameter int NUM_CAND = 6,
  localparam int CAND_BITS = 8 + 24 * NUM_CAND
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   cw_en,
  input  logic                   cw_bank,
  input  logic [10:0]            cw_addr,
  input  logic [CAND_BITS-1:0]   cw_data,
  input  logic                   cr_en,
  input  logic                   cr_bank,
  input  logic [10:0]            cr_addr,
  output logic [CAND_BITS-1:0]   cr_data
);
endmodule
