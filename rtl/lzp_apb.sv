module lzp_apb (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        rst_n_clocked,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  input  logic [2:0]  pprot,
  output logic        pready,
  output logic [31:0] prdata,
  output logic        pslverr,
  output logic        ctrl_enable,
  output logic        ctrl_written,
  input  logic        core_in_reset,
  input  logic        status_idle,
  input  logic [31:0] status_blocks
);

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_BLOCKS = 12'h008;
  localparam logic [11:0] ADDR_REVISION = 12'h00c;
  localparam logic [31:0] REVISION = 32'd0;

  logic        psel_q;
  logic        penable_q;
  logic        pwrite_q;
  logic [11:0] paddr_q;
  logic        wdata_enable_q;
  logic        strobe_q;
  logic        pready_q;
  logic        pready_last;

  logic        respond;
  logic        hit_ctrl;
  logic        hit_status;
  logic        hit_blocks;
  logic        hit_revision;
  logic        mapped;
  logic        ctrl_write;
  logic [31:0] read_value;

  // input registers
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      psel_q <= 1'b0;
      penable_q <= 1'b0;
    end else begin
      psel_q <= psel;
      penable_q <= penable;
    end
  end

  always_ff @(posedge pclk) begin
    pwrite_q <= pwrite;
    paddr_q <= paddr;
    wdata_enable_q <= pwdata[0];
    strobe_q <= pstrb[0];
  end

  // Answer one cycle after the registered setup phase. An access phase that is
  // still open with pready low on both sides of the registers began while the
  // port was in reset, so it is answered as well.
  assign respond = psel_q & (~penable_q | (~pready_last & ~pready_q));

  // address decode
  assign hit_ctrl = paddr_q == ADDR_CTRL;
  assign hit_status = paddr_q == ADDR_STATUS;
  assign hit_blocks = paddr_q == ADDR_BLOCKS;
  assign hit_revision = paddr_q == ADDR_REVISION;
  assign mapped = hit_ctrl | hit_status | hit_blocks | hit_revision;
  assign ctrl_write = respond & pwrite_q & hit_ctrl & strobe_q;

  always_comb begin
    read_value = 32'd0;
    if (hit_ctrl) begin
      read_value[0] = ctrl_enable;
    end
    if (hit_status) begin
      read_value[0] = core_in_reset;
      read_value[1] = status_idle && !core_in_reset;
    end
    if (hit_blocks && !core_in_reset) begin
      read_value = status_blocks;
    end
    if (hit_revision) begin
      read_value = REVISION;
    end
  end

  // response registers
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      pready_q <= 1'b0;
      pready_last <= 1'b0;
      pslverr <= 1'b0;
      prdata <= 32'd0;
    end else begin
      pready_q <= respond;
      pready_last <= pready_q;
      pslverr <= respond & ~mapped;
      prdata <= (respond & ~pwrite_q) ? read_value : 32'd0;
    end
  end

  // gated by the synchronizer's clocked stage, which equals rst_n in functional mode
  // and keeps the reset pin off this output in scan mode
  assign pready = pready_q & rst_n_clocked;

  // control register
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      ctrl_written <= 1'b0;
    end else begin
      ctrl_written <= ctrl_write;
      if (ctrl_write) begin
        ctrl_enable <= wdata_enable_q;
      end
    end
  end

endmodule
