module lzp_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out,
  output logic rst_n_clocked,
  output logic checks_on
);

  logic stage1;
  logic stage2;
  logic functional;

  // both edges of the reset are taken through two clocked stages, so assertion
  // as well as release reaches the domain's flops and ready outputs aligned to the clock
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // the clocked stage alone gates the domain's ready outputs, in every mode, so that
  // no path runs from the reset pin to an output port when scan takes the bypass
  assign rst_n_clocked = stage2;

  // scan controls the reset from the pin. The selector is a kit cell so that synthesis
  // cannot fold a consensus term of the raw pin into the functional path.
  INVx1_ASAP7_75t_R u_mode_inv (
    .A(scan_mode),
    .Y(functional)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1(scan_mode),
    .A2(rst_n_in),
    .B1(functional),
    .B2(stage2),
    .Y (rst_n_out)
  );

  // The stages start at random, so the output may read high before the pin has ever been
  // sampled, with the domain's flops still at their start values. The domain's assertions
  // therefore wait until a low level from the pin has passed both stages. Only assertions
  // read this, so synthesis keeps none of it.
  logic [1:0] pin_sampled = 2'b00;
  logic       pin_reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    pin_sampled <= {pin_sampled[0], 1'b1};
    if (pin_sampled[1] && !stage2) begin
      pin_reset_seen <= 1'b1;
    end
  end

  assign checks_on = pin_reset_seen;

endmodule
