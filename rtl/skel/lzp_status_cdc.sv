module lzp_status_cdc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        idle,
  input  logic [31:0] blocks,
  input  logic        pclk,
  input  logic        prst_n,
  output logic        core_in_reset,
  output logic        status_idle,
  output logic [31:0] status_blocks
);
endmodule
