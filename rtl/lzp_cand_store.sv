module lzp_cand_store
  import lzp_pkg::*;
#(
  parameter int NUM_CAND = 6,
  localparam int CAND_BITS = 8 + 24 * NUM_CAND
) (
  input  logic                   clk,
  input  logic                   rst_n,
  // assertion enable, high when left open
  input  logic                   checks_on = 1'b1,
  input  logic                   cw_en,
  input  logic                   cw_bank,
  input  logic [10:0]            cw_addr,
  input  logic [CAND_BITS-1:0]   cw_data,
  input  logic                   cr_en,
  input  logic                   cr_bank,
  input  logic [10:0]            cr_addr,
  output logic [CAND_BITS-1:0]   cr_data
);

  localparam int CAND_MACROS = (CAND_BITS + 38) / 39;
  localparam int STORE_BITS = CAND_MACROS * 39;

  logic [STORE_BITS-1:0] write_word;
  logic [1:0][STORE_BITS-1:0] bank_rdata;
  logic                  read_issued;
  logic                  read_bank;

  assign write_word = {{(STORE_BITS - CAND_BITS){1'b0}}, cw_data};

  // one bank per parity, each as a row of macros
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       bank_write;
    logic       bank_read;
    logic       bank_en;
    logic [10:0] bank_addr;

    assign bank_write = cw_en && (cw_bank == b[0]);
    assign bank_read = cr_en && (cr_bank == b[0]);
    assign bank_en = bank_write || bank_read;
    assign bank_addr = bank_write ? cw_addr : cr_addr;

    for (genvar m = 0; m < CAND_MACROS; m++) begin : g_macro
      lzp_sram_2048x39 u_sram (
        .clk  (clk),
        .en   (bank_en),
        .we   (bank_write),
        .addr (bank_addr),
        .wdata(write_word[39*m +: 39]),
        .rdata(bank_rdata[b][39*m +: 39])
      );
    end
  end

  // read data register at the strip
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= cr_en;
    end
  end

  always_ff @(posedge clk) begin
    if (cr_en) begin
      read_bank <= cr_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issued) begin
      cr_data <= bank_rdata[read_bank][CAND_BITS-1:0];
    end
  end

  // the scheduler gives a bank to the greedy pass or to the walk, never to both
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(cw_en && cr_en && (cw_bank == cr_bank)))
        else $error("candidate bank %0d written and read in one cycle", cw_bank);
    end
  end

endmodule
