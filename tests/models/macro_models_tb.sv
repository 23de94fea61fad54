module macro_models_tb;

  logic clk = 1'b0;
  int errors = 0;

  always #1 clk = ~clk;

  // 2048x39 single-port SRAM
  logic        big_ce;
  logic        big_we;
  logic [10:0] big_addr;
  logic [38:0] big_wd;
  logic [38:0] big_rd;

  fakeram7_2048x39 u_big (
    .rd_out (big_rd),
    .addr_in(big_addr),
    .we_in  (big_we),
    .wd_in  (big_wd),
    .clk    (clk),
    .ce_in  (big_ce)
  );

  // 256x64 single-port SRAM
  logic        work_ce;
  logic        work_we;
  logic [7:0]  work_addr;
  logic [63:0] work_wd;
  logic [63:0] work_rd;

  fakeram_256x64 u_work (
    .rd_out (work_rd),
    .addr_in(work_addr),
    .we_in  (work_we),
    .wd_in  (work_wd),
    .clk    (clk),
    .ce_in  (work_ce)
  );

  // 128x64 register file
  logic        rf_ren;
  logic [6:0]  rf_raddr;
  logic [63:0] rf_rdata;
  logic        rf_wen;
  logic [6:0]  rf_waddr;
  logic [63:0] rf_wdata;
  logic [63:0] rf_wmask;

  fakeregfile_128x64 u_rf (
    .rclk     (clk),
    .ren_in   (rf_ren),
    .raddr_in (rf_raddr),
    .rdata_out(rf_rdata),
    .wclk     (clk),
    .wen_in   (rf_wen),
    .waddr_in (rf_waddr),
    .wdata_in (rf_wdata),
    .wmask_in (rf_wmask)
  );

  task automatic expect_value(input string what, input logic [63:0] seen, input logic [63:0] wanted);
    if (seen !== wanted) begin
      $display("MISMATCH %s: read %h, expected %h", what, seen, wanted);
      errors++;
    end
  endtask

  task automatic expect_unknown(input string what, input logic [63:0] seen);
    if (!$isunknown(seen)) begin
      $display("MISMATCH %s: read %h, expected an unknown value", what, seen);
      errors++;
    end
  endtask

  task automatic step();
    @(posedge clk);
    #0.5;
  endtask

  initial begin
    big_ce = 0;
    big_we = 0;
    big_addr = '0;
    big_wd = '0;
    work_ce = 0;
    work_we = 0;
    work_addr = '0;
    work_wd = '0;
    rf_ren = 0;
    rf_raddr = '0;
    rf_wen = 0;
    rf_waddr = '0;
    rf_wdata = '0;
    rf_wmask = '0;
    step();

    // write two patterns to one word, the second replacing the first
    big_ce = 1;
    big_we = 1;
    big_addr = 11'd1234;
    big_wd = 39'h55_5555_5555;
    work_ce = 1;
    work_we = 1;
    work_addr = 8'd200;
    work_wd = 64'h5555_5555_5555_5555;
    step();
    expect_unknown("2048x39 read during write", {25'd0, big_rd});
    expect_unknown("256x64 read during write", work_rd);
    big_wd = 39'h2a_aaaa_aaaa;
    work_wd = 64'haaaa_aaaa_aaaa_aaaa;
    step();
    big_we = 0;
    work_we = 0;
    step();
    expect_value("2048x39 read back", {25'd0, big_rd}, {25'd0, 39'h2a_aaaa_aaaa});
    expect_value("256x64 read back", work_rd, 64'haaaa_aaaa_aaaa_aaaa);

    // output holds while not read
    big_ce = 0;
    work_ce = 0;
    step();
    expect_value("2048x39 hold", {25'd0, big_rd}, {25'd0, 39'h2a_aaaa_aaaa});
    expect_value("256x64 hold", work_rd, 64'haaaa_aaaa_aaaa_aaaa);

    // register file: full write, masked replace, read of another word during a write
    rf_wen = 1;
    rf_waddr = 7'd9;
    rf_wdata = 64'h5555_5555_5555_5555;
    rf_wmask = '1;
    step();
    rf_wdata = 64'haaaa_aaaa_aaaa_aaaa;
    rf_wmask = 64'h0000_0000_ffff_0000;
    rf_ren = 1;
    rf_raddr = 7'd10;
    step();
    rf_wen = 0;
    rf_raddr = 7'd9;
    step();
    expect_value("128x64 masked write", rf_rdata, 64'h5555_5555_aaaa_5555);

    // register file: read of the word written in the same cycle
    rf_wen = 1;
    rf_waddr = 7'd9;
    rf_wmask = '1;
    step();
    expect_unknown("128x64 read during write of the same word", rf_rdata);
    rf_wen = 0;
    rf_ren = 0;
    step();

    if (errors == 0) begin
      $display("macro models: 0 mismatches");
      $display("1 passed, 0 failed");
    end else begin
      $display("macro models: %0d mismatches", errors);
      $display("0 passed, 1 failed");
      $fatal(1, "macro model test failed");
    end
    $finish;
  end

endmodule
