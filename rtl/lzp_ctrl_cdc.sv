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

  logic pending;
  logic core_in_reset_last;
  logic core_reset_ended;
  logic request;
  logic ack_seen;
  logic start;
  logic transfer_enable;

  logic request_seen;
  logic ack;

  // pending transfer after a write, an APB reset or the end of a core reset
  assign core_reset_ended = core_in_reset_last & ~core_in_reset;
  assign start = pending & ~request & ~ack_seen;

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      pending <= 1'b1;
      core_in_reset_last <= 1'b0;
      request <= 1'b0;
    end else begin
      core_in_reset_last <= core_in_reset;
      if (ctrl_written || core_reset_ended) begin
        pending <= 1'b1;
      end else if (start) begin
        pending <= 1'b0;
      end
      if (ack_seen) begin
        request <= 1'b0;
      end else if (pending) begin
        request <= 1'b1;
      end
    end
  end

  // transfer word, held while the request is high
  always_ff @(posedge pclk) begin
    if (start) begin
      transfer_enable <= ctrl_enable;
    end
  end

  lzp_sync2 u_ack_sync (
    .clk(pclk),
    .d  (ack),
    .q  (ack_seen)
  );

  // core side
  lzp_sync2 u_request_sync (
    .clk(clk),
    .d  (request),
    .q  (request_seen)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
      core_enable <= 1'b0;
    end else begin
      ack <= request_seen;
      if (request_seen && !ack) begin
        core_enable <= transfer_enable;
      end
    end
  end

endmodule
