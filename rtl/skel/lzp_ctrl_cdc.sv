module lzp_ctrl_cdc (
  input  logic pclk,
  input  logic prst_n,
  input  logic ctrl_enable,
  input  logic ctrl_written,
  input  logic core_in_reset,
  input  logic clk,
  input  logic rst_n,
  output logic core_enable
);
endmodule
