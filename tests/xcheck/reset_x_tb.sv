`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CLK_PERIOD_NS = 1.25;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real PCLK_OFFSET_NS = 0.3;
  localparam real RESET_NS = 40.0;
  localparam real RELEASE_OFFSET_NS = 0.4;
  localparam int RUN_CYCLES = 1500;
  localparam int BLOCK_POSITIONS = 16;
  localparam int BEATS = 20;
  localparam int SETTLE_EDGES = 3;
  localparam int APB_TIMEOUT = 8;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_BLOCKS = 12'h008;
  localparam logic [11:0] ADDR_REVISION = 12'h00c;
  localparam logic [11:0] ADDR_UNMAPPED = 12'h010;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         cand_valid = 1'b0;
  logic [159:0] cand_data = '0;
  logic         cand_ready;
  logic         tok_valid;
  logic [31:0]  tok_data;
  logic         clen_valid;
  logic [63:0]  clen_data;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [11:0]  paddr = '0;
  logic [31:0]  pwdata = '0;
  logic         pready;
  logic [31:0]  prdata;
  logic         pslverr;
  logic [16:0]  scan_out;

  always #(CLK_PERIOD_NS / 2) clk = ~clk;
  initial begin
    #(PCLK_OFFSET_NS);
    forever #(PCLK_PERIOD_NS / 2) pclk = ~pclk;
  end

  einbeck_lzp dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .cand_valid(cand_valid),
    .cand_data (cand_data),
    .cand_ready(cand_ready),
    .tok_valid (tok_valid),
    .tok_data  (tok_data),
    .tok_ready (1'b1),
    .clen_valid(clen_valid),
    .clen_data (clen_data),
    .clen_ready(1'b1),
    .pclk      (pclk),
    .presetn   (presetn),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .paddr     (paddr),
    .pwdata    (pwdata),
    .pstrb     (4'hf),
    .pprot     (3'b0),
    .pready    (pready),
    .prdata    (prdata),
    .pslverr   (pslverr),
    .scan_en   (1'b0),
    .scan_mode (1'b0),
    .scan_in   (17'b0),
    .scan_out  (scan_out)
  );

  // Both resets fall at time 0 from an unknown state. Each synchronizer passes the
  // reset on at the second rising edge of its clock and the flops clear at the third,
  // so each domain's outputs are checked from the middle of the cycle after that edge.
  int clk_edges = 0;
  int pclk_edges = 0;
  int cycles_after_release = 0;
  int faults = 0;
  int checked = 0;
  int accepted = 0;
  int ready_cycle = -1;
  int tokens = 0;
  int beats = 0;

  always @(posedge clk) clk_edges <= clk_edges + 1;
  always @(posedge pclk) pclk_edges <= pclk_edges + 1;

  task automatic fault(input string message);
    faults++;
    if (faults <= 20) $display("reset x check: fault at %0.3f ns: %s", $realtime, message);
  endtask

  // a run that starts known would check nothing
  initial begin
    @(negedge clk);
    if (!$isunknown({cand_ready, tok_valid, clen_valid, pready, pslverr})) begin
      fault("every control output is known before the resets act, so the run did not start unknown");
    end
  end

  always @(negedge clk) begin
    if (clk_edges >= SETTLE_EDGES) begin
      checked++;
      if ($isunknown(cand_ready)) fault($sformatf("cand_ready is %b", cand_ready));
      if ($isunknown(tok_valid)) fault($sformatf("tok_valid is %b", tok_valid));
      if ($isunknown(clen_valid)) fault($sformatf("clen_valid is %b", clen_valid));
      if (tok_valid === 1'b1 && $isunknown(tok_data)) fault($sformatf("tok_data is %h under tok_valid", tok_data));
      if (clen_valid === 1'b1 && $isunknown(clen_data)) fault($sformatf("clen_data is %h under clen_valid", clen_data));
    end
    if (pclk_edges >= SETTLE_EDGES) begin
      if ($isunknown(pready)) fault($sformatf("pready is %b", pready));
      if ($isunknown(pslverr)) fault($sformatf("pslverr is %b", pslverr));
      if (psel && penable && pready === 1'b1 && $isunknown(prdata)) fault($sformatf("prdata is %h under pready", prdata));
    end
  end

  // One short stream of BLOCK_POSITIONS known positions, the last one flagged as the
  // stream's end, so that tokens and code lengths come out within the run and their
  // data are checked under valid. The word set at a falling edge is taken at the next
  // rising edge when cand_ready is high.
  always @(negedge clk) begin
    if (rst_n) begin
      cycles_after_release++;
      if (ready_cycle < 0 && cand_ready === 1'b1) ready_cycle = cycles_after_release;
      if (tok_valid === 1'b1) tokens++;
      if (clen_valid === 1'b1) beats++;
      if (accepted < BLOCK_POSITIONS) begin
        cand_valid <= 1'b1;
        cand_data <= {$urandom, $urandom, $urandom, $urandom, $urandom} & {8'b0, {152{1'b1}}};
        cand_data[152] <= accepted == BLOCK_POSITIONS - 1;
        if (cand_ready === 1'b1) accepted++;
      end else begin
        cand_valid <= 1'b0;
      end
    end
  end

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data, input logic expect_error);
    int waits = 0;
    @(posedge pclk);
    #1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    forever begin
      @(posedge pclk);
      if (pready === 1'b1) break;
      waits++;
      if (waits > APB_TIMEOUT) begin
        fault($sformatf("access to %h got no pready", address));
        break;
      end
    end
    if (pready === 1'b1 && pslverr !== expect_error) fault($sformatf("access to %h answered pslverr %b", address, pslverr));
    #1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  initial begin
    #(RESET_NS + RELEASE_OFFSET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    $display("reset x check: resets released at %0.1f ns after %0d clk and %0d pclk edges", $realtime, clk_edges, pclk_edges);

    apb_access(1'b1, ADDR_CTRL, 32'h1, 1'b0);
    apb_access(1'b0, ADDR_CTRL, 32'h0, 1'b0);
    apb_access(1'b0, ADDR_STATUS, 32'h0, 1'b0);
    apb_access(1'b0, ADDR_BLOCKS, 32'h0, 1'b0);
    apb_access(1'b0, ADDR_REVISION, 32'h0, 1'b0);
    apb_access(1'b0, ADDR_UNMAPPED, 32'h0, 1'b1);

    wait (cycles_after_release >= RUN_CYCLES);
    $display("reset x check: %0d clk cycles checked, cand_ready first high %s, %0d positions accepted", checked,
             ready_cycle < 0 ? "never" : $sformatf("%0d cycles after the release", ready_cycle), accepted);
    $display("reset x check: %0d tokens and %0d code-length beats checked under valid", tokens, beats);
    if (tokens == 0 || beats < BEATS) fault("too few tokens or beats came out, so their data went unchecked");
    if (faults == 0) begin
      $display("reset x check: PASS");
    end else begin
      $error("reset x check: FAIL, %0d faults", faults);
    end
    $finish;
  end

  initial begin
    #(RESET_NS + 2.0 * RUN_CYCLES * CLK_PERIOD_NS + 200.0);
    $fatal(1, "reset x check: FAIL, the run did not complete");
  end

endmodule
