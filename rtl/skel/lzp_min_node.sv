module lzp_min_node (
  input  logic [15:0] a_cost,
  input  logic        a_valid,
  input  logic [15:0] b_cost,
  input  logic        b_valid,
  input  logic        tie_take_a,
  output logic        take_a
);
endmodule
