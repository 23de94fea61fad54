module lzp_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // both edges of the reset are taken through two clocked stages, so assertion
  // as well as release reaches the domain's flops and ready outputs aligned to the clock
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // scan controls the reset from the pin
  assign rst_n_out = scan_mode ? rst_n_in : stage2;

endmodule
