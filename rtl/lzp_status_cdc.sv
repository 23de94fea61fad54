module lzp_status_cdc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        idle,
  input  logic [31:0] blocks,
  input  logic        pclk,
  input  logic        prst_n,
  output logic        core_in_reset,
  output logic        status_idle,
  output logic [31:0] status_blocks
);

  logic        request;
  logic        ack_seen;
  logic        held_idle;
  logic [31:0] held_blocks;

  logic        request_seen;
  logic        ack;
  logic        core_running;

  // core side, a new snapshot for every transfer
  lzp_sync2 u_ack_sync (
    .clk(clk),
    .d  (ack),
    .q  (ack_seen)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= !ack_seen;
    end
  end

  // The reset clears the request while the APB side can still be taking the held copy, so the
  // copy is loaded again only after the reset.
  always_ff @(posedge clk) begin
    if (rst_n && !request && !ack_seen) begin
      held_idle <= idle;
      held_blocks <= blocks;
    end
  end

  // APB side
  lzp_sync2 u_reset_sync (
    .clk(pclk),
    .d  (rst_n),
    .q  (core_running)
  );

  assign core_in_reset = ~core_running;

  lzp_sync2 u_request_sync (
    .clk(pclk),
    .d  (request),
    .q  (request_seen)
  );

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      ack <= 1'b0;
      status_idle <= 1'b1;
      status_blocks <= 32'd0;
    end else if (core_in_reset) begin
      ack <= 1'b0;
      status_idle <= 1'b1;
      status_blocks <= 32'd0;
    end else begin
      ack <= request_seen;
      if (request_seen && !ack) begin
        status_idle <= held_idle;
        status_blocks <= held_blocks;
      end
    end
  end

endmodule
