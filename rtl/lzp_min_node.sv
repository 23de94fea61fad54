module lzp_min_node (
  input  logic [15:0] a_cost,
  input  logic        a_valid,
  input  logic [15:0] b_cost,
  input  logic        b_valid,
  input  logic        tie_take_a,
  output logic        take_a
);

  logic a_less;
  logic a_equal;

  assign a_less = a_cost < b_cost;
  assign a_equal = a_cost == b_cost;

  // an invalid side always loses, and b is taken when both are invalid
  assign take_a = a_valid && (!b_valid || a_less || (a_equal && tie_take_a));

endmodule
