module lzp_out_stage #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic [WIDTH-1:0] skid_data;
  logic             skid_empty;
  logic             in_fire;
  logic             out_free;

  assign in_ready = skid_empty;
  assign in_fire = in_valid && skid_empty;

  // output register can take a word this cycle
  assign out_free = !out_valid || out_ready;

  // output register behind the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= !skid_empty || in_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free && !skid_empty) begin
      out_data <= skid_data;
    end else if (out_free && in_valid) begin
      out_data <= in_data;
    end
  end

  // second entry, filled when the output register is held
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_empty <= 1'b1;
    end else if (out_free) begin
      skid_empty <= 1'b1;
    end else if (in_fire) begin
      skid_empty <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (in_fire && !out_free) begin
      skid_data <= in_data;
    end
  end

endmodule
