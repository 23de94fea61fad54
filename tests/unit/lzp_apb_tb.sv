`timescale 1ns / 1ps

module lzp_apb_tb;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_BLOCKS = 12'h008;
  localparam logic [11:0] ADDR_REVISION = 12'h00c;

  // minimum reset lengths at the pins, in cycles of each clock
  localparam int CORE_RESET_CYCLES = 24;
  localparam int APB_RESET_CYCLES = 2;

  // CTRL write to core copy, counted from the APB completion edge, and after both resets have ended
  localparam int CTRL_BOUND_NS = 77;
  localparam int RESET_BOUND_NS = 105;
  localparam real PCLK_NS = 10.0014;

  logic        pclk;
  logic        clk;
  logic        presetn;
  logic        core_rst_pin;
  logic        prst_n;
  logic        prst_n_clocked;
  logic        rst_n;

  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [3:0]  pstrb;
  logic [2:0]  pprot;
  logic        pready;
  logic [31:0] prdata;
  logic        pslverr;

  logic        ctrl_enable;
  logic        ctrl_written;
  logic        core_in_reset;
  logic        status_idle;
  logic [31:0] status_blocks;
  logic        core_enable;

  // core side model
  logic        core_idle;
  logic [31:0] core_blocks;
  logic        core_counting;

  lzp_reset_sync u_apb_reset (
    .clk      (pclk),
    .rst_n_in (presetn),
    .scan_mode(1'b0),
    .rst_n_out(prst_n),
    .rst_n_clocked(prst_n_clocked)
  );

  lzp_reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_in (core_rst_pin),
    .scan_mode(1'b0),
    .rst_n_out(rst_n),
    .rst_n_clocked()
  );

  lzp_apb u_apb (
    .pclk         (pclk),
    .rst_n        (prst_n),
    .rst_n_clocked(prst_n_clocked),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .paddr        (paddr),
    .pwdata       (pwdata),
    .pstrb        (pstrb),
    .pprot        (pprot),
    .pready       (pready),
    .prdata       (prdata),
    .pslverr      (pslverr),
    .ctrl_enable  (ctrl_enable),
    .ctrl_written (ctrl_written),
    .core_in_reset(core_in_reset),
    .status_idle  (status_idle),
    .status_blocks(status_blocks)
  );

  lzp_ctrl_cdc u_ctrl_cdc (
    .pclk         (pclk),
    .prst_n       (prst_n),
    .ctrl_enable  (ctrl_enable),
    .ctrl_written (ctrl_written),
    .core_in_reset(core_in_reset),
    .clk          (clk),
    .rst_n        (rst_n),
    .core_enable  (core_enable)
  );

  lzp_status_cdc u_status_cdc (
    .clk          (clk),
    .rst_n        (rst_n),
    .idle         (core_idle),
    .blocks       (core_blocks),
    .pclk         (pclk),
    .prst_n       (prst_n),
    .core_in_reset(core_in_reset),
    .status_idle  (status_idle),
    .status_blocks(status_blocks)
  );

  // asynchronous clocks, the APB period slightly off 10 ns so that the phases sweep
  initial begin
    pclk = 1'b0;
    forever #5.0007 pclk = ~pclk;
  end

  initial begin
    clk = 1'b0;
    #0.3;
    forever #0.625 clk = ~clk;
  end

  int errors;
  int accesses;
  int ctrl_checks;
  real ctrl_worst_ns;
  real reset_worst_ns;

  // core model: completed blocks and idle flag
  always @(posedge clk) begin
    if (!rst_n) begin
      core_blocks <= 32'd0;
      core_idle <= 1'b1;
    end else if (core_counting) begin
      if ($urandom_range(99) < 3) begin
        core_blocks <= core_blocks + 32'd1;
      end
      if ($urandom_range(99) < 2) begin
        core_idle <= ~core_idle;
      end
    end
  end

  // protocol monitor
  always @(posedge pclk) begin
    if (pready && !(psel && penable)) begin
      $display("ERROR: %0t pready outside an access phase", $time);
      errors++;
    end
    if (pready && !prst_n) begin
      $display("ERROR: %0t pready in reset", $time);
      errors++;
    end
  end

  // The APB side of the status crossing takes the held copy only after it has stood still for
  // a pclk period. Its paths are timed to one clk period without hold, so a later change could
  // be taken half old and half new.
  realtime held_changed;

  initial held_changed = 0.0;

  always @(u_status_cdc.held_blocks or u_status_cdc.held_idle) begin
    held_changed = $realtime;
  end

  always @(posedge pclk) begin
    if (prst_n && !core_in_reset && u_status_cdc.request_seen && !u_status_cdc.ack && ($realtime - held_changed < PCLK_NS)) begin
      $display("ERROR: %0t status held copy taken %0.3f ns after it changed", $time, $realtime - held_changed);
      errors++;
    end
  end

  // synchronous reset: the copy is cleared from the second cycle of the core reset
  logic rst_n_last;

  always @(posedge clk) begin
    rst_n_last <= rst_n;
    if (!rst_n && !rst_n_last && core_enable) begin
      $display("ERROR: %0t core copy of ENABLE high in core reset", $time);
      errors++;
    end
  end

  // one APB access; the master leaves psel high for a following access
  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [31:0] read_data, output logic error,
                            output int waits);
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = write ? data : 32'($urandom);
    pstrb = write ? strobe : 4'd0;
    pprot = 3'($urandom);
    @(negedge pclk);
    penable = 1'b1;
    waits = 0;
    @(posedge pclk);
    while (!pready) begin
      waits++;
      @(posedge pclk);
    end
    read_data = prdata;
    error = pslverr;
    accesses++;
  endtask

  task automatic apb_idle();
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic check_read(input logic [11:0] addr, input logic [31:0] expected, input logic expect_error);
    logic [31:0] value;
    logic error;
    int waits;
    apb_access(1'b0, addr, 32'd0, 4'd0, value, error, waits);
    if (value !== expected || error !== expect_error || waits != 1) begin
      $display("ERROR: %0t read %h: %h err %b waits %0d, expected %h err %b waits 1", $time, addr, value, error,
               waits, expected, expect_error);
      errors++;
    end
  endtask

  task automatic check_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                             input logic expect_error);
    logic [31:0] value;
    logic error;
    int waits;
    apb_access(1'b1, addr, data, strobe, value, error, waits);
    if (error !== expect_error || waits != 1 || value !== 32'd0) begin
      $display("ERROR: %0t write %h: err %b waits %0d data %h, expected err %b waits 1", $time, addr, error, waits,
               value, expect_error);
      errors++;
    end
  endtask

  // core copy must reach the value within the bound
  task automatic wait_core_enable(input logic expected, input real bound_ns, output real taken_ns);
    realtime start;
    start = $realtime;
    while (core_enable !== expected || !rst_n) begin
      @(posedge clk);
      if ($realtime - start > bound_ns) begin
        $display("ERROR: %0t core copy not %b after %0.1f ns", $time, expected, bound_ns);
        errors++;
        taken_ns = $realtime - start;
        return;
      end
    end
    taken_ns = $realtime - start;
  endtask

  task automatic write_ctrl(input logic value);
    real taken;
    check_write(ADDR_CTRL, {31'($urandom), value}, 4'b0001, 1'b0);
    fork
      apb_idle();
      wait_core_enable(value, CTRL_BOUND_NS, taken);
    join
    if (taken > ctrl_worst_ns) begin
      ctrl_worst_ns = taken;
    end
    ctrl_checks++;
  endtask

  task automatic core_reset(input int cycles);
    @(negedge clk);
    core_rst_pin = 1'b0;
    repeat (cycles) @(negedge clk);
    core_rst_pin = 1'b1;
  endtask

  task automatic apb_reset(input int cycles);
    @(negedge pclk);
    presetn = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    repeat (cycles) @(negedge pclk);
    presetn = 1'b1;
  endtask

  // after any reset, the core copy must settle to CTRL as read back
  task automatic check_settled(input logic expected_ctrl);
    real taken;
    wait (prst_n && rst_n);
    wait_core_enable(expected_ctrl, RESET_BOUND_NS, taken);
    if (taken > reset_worst_ns) begin
      reset_worst_ns = taken;
    end
    check_read(ADDR_CTRL, {31'd0, expected_ctrl}, 1'b0);
    apb_idle();
  endtask

  // blocks read back once the core count is frozen
  task automatic check_status_frozen();
    core_counting = 1'b0;
    repeat (40) @(negedge pclk);
    check_read(ADDR_BLOCKS, core_blocks, 1'b0);
    check_read(ADDR_STATUS, {30'd0, core_idle, 1'b0}, 1'b0);
    apb_idle();
    core_counting = 1'b1;
  endtask

  initial begin
    logic [31:0] value;
    logic [31:0] previous;
    logic error;
    int waits;
    real taken;

    errors = 0;
    accesses = 0;
    ctrl_checks = 0;
    ctrl_worst_ns = 0.0;
    reset_worst_ns = 0.0;
    presetn = 1'b0;
    core_rst_pin = 1'b0;
    core_counting = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    pstrb = '0;
    pprot = '0;
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    core_rst_pin = 1'b1;
    repeat (8) @(negedge pclk);

    // register map after both resets
    check_read(ADDR_CTRL, 32'd0, 1'b0);
    check_read(ADDR_STATUS, 32'h2, 1'b0);
    check_read(ADDR_BLOCKS, 32'd0, 1'b0);
    check_read(ADDR_REVISION, 32'd0, 1'b0);
    apb_idle();
    if (core_enable !== 1'b0) begin
      $display("ERROR: core copy high after reset");
      errors++;
    end

    // unmapped offsets answer with an error and read 0
    check_read(12'h010, 32'd0, 1'b1);
    check_read(12'h001, 32'd0, 1'b1);
    check_read(12'h002, 32'd0, 1'b1);
    check_read(12'h800, 32'd0, 1'b1);
    check_read(12'hffc, 32'd0, 1'b1);
    check_write(12'h014, 32'hffff_ffff, 4'hf, 1'b1);
    check_write(12'h003, 32'hffff_ffff, 4'hf, 1'b1);
    check_read(ADDR_CTRL, 32'd0, 1'b0);
    apb_idle();

    // CTRL write, strobes, and read-only registers
    write_ctrl(1'b1);
    check_read(ADDR_CTRL, 32'd1, 1'b0);
    check_write(ADDR_CTRL, 32'd0, 4'b1110, 1'b0);
    check_read(ADDR_CTRL, 32'd1, 1'b0);
    check_write(ADDR_CTRL, 32'hffff_fffe, 4'b0000, 1'b0);
    check_read(ADDR_CTRL, 32'd1, 1'b0);
    check_write(ADDR_CTRL, 32'hffff_fffe, 4'b0001, 1'b0);
    check_read(ADDR_CTRL, 32'd0, 1'b0);
    check_write(ADDR_CTRL, 32'h0000_0003, 4'b0001, 1'b0);
    check_read(ADDR_CTRL, 32'd1, 1'b0);
    check_write(ADDR_STATUS, 32'hffff_ffff, 4'hf, 1'b0);
    check_write(ADDR_BLOCKS, 32'hffff_ffff, 4'hf, 1'b0);
    check_write(ADDR_REVISION, 32'hffff_ffff, 4'hf, 1'b0);
    check_read(ADDR_STATUS, 32'h2, 1'b0);
    check_read(ADDR_BLOCKS, 32'd0, 1'b0);
    check_read(ADDR_REVISION, 32'd0, 1'b0);
    apb_idle();
    wait_core_enable(1'b1, CTRL_BOUND_NS, taken);

    // status while the core counts
    core_counting = 1'b1;
    previous = 32'd0;
    for (int i = 0; i < 200; i++) begin
      apb_access(1'b0, ADDR_BLOCKS, 32'd0, 4'd0, value, error, waits);
      if (value < previous || value > core_blocks || error || waits != 1) begin
        $display("ERROR: %0t BLOCKS %0d after %0d, core %0d", $time, value, previous, core_blocks);
        errors++;
      end
      previous = value;
      if ($urandom_range(3) == 0) begin
        apb_idle();
      end
    end
    apb_idle();
    check_status_frozen();

    // random CTRL writes at random phases, some back to back
    for (int i = 0; i < 100; i++) begin
      repeat ($urandom_range(5)) @(negedge clk);
      if ($urandom_range(3) == 0) begin
        check_write(ADDR_CTRL, 32'($urandom), 4'b0001, 1'b0);
      end
      write_ctrl(1'($urandom));
      apb_idle();
    end
    write_ctrl(1'b1);
    apb_idle();

    // core reset alone, long: STATUS and BLOCKS show it, CTRL comes back
    fork
      core_reset(400);
      begin
        repeat (10) @(negedge pclk);
        check_read(ADDR_STATUS, 32'h1, 1'b0);
        check_read(ADDR_BLOCKS, 32'd0, 1'b0);
        check_read(ADDR_CTRL, 32'd1, 1'b0);
        apb_idle();
      end
    join
    check_settled(1'b1);
    check_status_frozen();

    // core reset alone at its minimum length, in each phase of a CTRL transfer
    for (int i = 0; i < 60; i++) begin
      logic target;
      target = 1'($urandom);
      fork
        begin
          check_write(ADDR_CTRL, {31'd0, target}, 4'b0001, 1'b0);
          apb_idle();
        end
        begin
          repeat ($urandom_range(120)) @(negedge clk);
          core_reset(CORE_RESET_CYCLES);
        end
      join
      check_settled(target);
    end

    // core resets at their minimum length at random phases of the status rounds, while the core
    // counts, so that the held copy changes when it is loaded again after the reset
    for (int i = 0; i < 200; i++) begin
      core_counting = 1'b1;
      repeat ($urandom_range(150, 40)) @(negedge clk);
      core_reset(CORE_RESET_CYCLES + $urandom_range(8));
      repeat ($urandom_range(6, 1)) @(negedge pclk);
    end
    check_settled(ctrl_enable);
    check_status_frozen();

    // BLOCKS read back to back through a core reset of 8 pclk periods: every read that completes at
    // least 4 pclk periods after the pin falls, with the pin still low, reads 0, as RESET reads 1
    for (int i = 0; i < 100; i++) begin
      realtime fall;
      int late_reads;
      core_counting = 1'b1;
      repeat ($urandom_range(300, 100)) @(negedge clk);
      core_counting = 1'b0;
      repeat (30) @(negedge pclk);
      repeat ($urandom_range(7)) @(negedge clk);
      late_reads = 0;
      fork
        begin
          @(negedge clk);
          core_rst_pin = 1'b0;
          fall = $realtime;
          repeat (64) @(negedge clk);
          core_rst_pin = 1'b1;
        end
        begin
          wait (!core_rst_pin);
          repeat ($urandom_range(2)) @(negedge pclk);
          while (!core_rst_pin) begin
            apb_access(1'b0, ($urandom_range(1) == 0) ? ADDR_BLOCKS : ADDR_STATUS, 32'd0, 4'd0, value, error, waits);
            if (!core_rst_pin && ($realtime - fall >= 4.0 * PCLK_NS)) begin
              late_reads++;
              if ((paddr == ADDR_BLOCKS && value !== 32'd0) || (paddr == ADDR_STATUS && value !== 32'h1)) begin
                $display("ERROR: %0t read %h gave %h %0.2f ns after the core reset fell", $time, paddr, value, $realtime - fall);
                errors++;
              end
            end
          end
          apb_idle();
        end
      join
      if (late_reads == 0) begin
        $display("ERROR: %0t no read completed late in the core reset", $time);
        errors++;
      end
      check_settled(ctrl_enable);
    end
    core_counting = 1'b1;

    // an access in the first cycle after a core reset ends
    core_reset(CORE_RESET_CYCLES);
    @(posedge rst_n);
    check_read(ADDR_CTRL, {31'd0, ctrl_enable}, 1'b0);
    apb_idle();
    check_settled(ctrl_enable);

    // APB reset alone clears CTRL and with it the core copy
    write_ctrl(1'b1);
    apb_idle();
    core_counting = 1'b1;
    apb_reset(APB_RESET_CYCLES);
    check_settled(1'b0);
    check_status_frozen();

    // APB reset in each phase of a CTRL transfer
    for (int i = 0; i < 60; i++) begin
      fork
        begin
          check_write(ADDR_CTRL, 32'd1, 4'b0001, 1'b0);
          apb_idle();
        end
        begin
          repeat ($urandom_range(130, 40)) @(negedge clk);
          apb_reset(APB_RESET_CYCLES + $urandom_range(2));
        end
      join
      check_settled(1'b0);
    end

    // an access in the first cycle after the APB reset pin rises, answered once the port leaves reset
    @(negedge pclk);
    presetn = 1'b0;
    repeat (APB_RESET_CYCLES) @(negedge pclk);
    presetn = 1'b1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b1;
    paddr = ADDR_CTRL;
    pwdata = 32'd1;
    pstrb = 4'b0001;
    @(negedge pclk);
    penable = 1'b1;
    waits = 0;
    @(posedge pclk);
    while (!pready) begin
      waits++;
      @(posedge pclk);
    end
    error = pslverr;
    if (error || waits > 4) begin
      $display("ERROR: access at the reset release: err %b waits %0d", error, waits);
      errors++;
    end
    check_read(ADDR_CTRL, 32'd1, 1'b0);
    apb_idle();
    wait_core_enable(1'b1, CTRL_BOUND_NS, taken);

    // and in the first cycle after the synchronized APB reset ends
    apb_reset(APB_RESET_CYCLES);
    @(posedge prst_n);
    check_read(ADDR_CTRL, 32'd0, 1'b0);
    apb_idle();
    check_settled(1'b0);

    // both resets together, at random offsets from each other and from a CTRL write
    for (int i = 0; i < 30; i++) begin
      write_ctrl(1'b1);
      apb_idle();
      fork
        apb_reset(APB_RESET_CYCLES + $urandom_range(3));
        begin
          repeat ($urandom_range(40)) @(negedge clk);
          core_reset(CORE_RESET_CYCLES + $urandom_range(40));
        end
      join
      check_settled(1'b0);
    end
    check_status_frozen();

    if (errors == 0) begin
      $display("PASS: %0d accesses, %0d CTRL transfers, CTRL write to core copy at most %0.2f ns, after a reset %0.2f ns",
               accesses, ctrl_checks, ctrl_worst_ns, reset_worst_ns);
    end else begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #3000000;
    $fatal(1, "FAIL: timeout");
  end

endmodule
