// simulation models of the kit's logic cells that the RTL instantiates
module INVx1_ASAP7_75t_R (
  output Y,
  input A
);

  assign Y = ~A;

endmodule

module AO22x1_ASAP7_75t_R (
  output Y,
  input A1,
  input A2,
  input B1,
  input B2
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule
