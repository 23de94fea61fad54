module lzp_choice_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ch_en,
  input  logic        ch_bank,
  input  logic [10:0] ch_addr,
  input  logic [38:0] ch_data,
  input  logic        chr_en,
  input  logic        chr_bank,
  input  logic [10:0] chr_addr,
  output logic [38:0] chr_data
);
endmodule
