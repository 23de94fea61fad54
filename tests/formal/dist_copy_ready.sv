module dist_copy_ready (
  input  logic       clk,
  input  logic       clear,
  input  logic       load_valid,
  input  logic [2:0] load_word,
  output logic       ready
);

  // high from power-up and after a load of word 5, low after a clear or a load of another word
  logic ready_q = 1'b1;

  always_ff @(posedge clk) begin
    if (clear) begin
      ready_q <= 1'b0;
    end else if (load_valid) begin
      ready_q <= load_word == 3'd5;
    end
  end

  assign ready = ready_q;

endmodule
