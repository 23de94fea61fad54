module lzp_apb (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  input  logic [2:0]  pprot,
  output logic        pready,
  output logic [31:0] prdata,
  output logic        pslverr,
  output logic        ctrl_enable,
  output logic        ctrl_written,
  input  logic        core_in_reset,
  input  logic        status_idle,
  input  logic [31:0] status_blocks
);
endmodule
