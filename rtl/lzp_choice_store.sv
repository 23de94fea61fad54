module lzp_choice_store (
  input  logic        clk,
  input  logic        rst_n,
  // assertion enable, high when left open
  input  logic        checks_on = 1'b1,
  input  logic        ch_en,
  input  logic        ch_bank,
  input  logic [10:0] ch_addr,
  input  logic [38:0] ch_data,
  input  logic        chr_en,
  input  logic        chr_bank,
  input  logic [10:0] chr_addr,
  output logic [38:0] chr_data
);

  logic [1:0][38:0] bank_rdata;
  logic        read_issued;
  logic        read_bank;

  // one macro per parity
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic        bank_write;
    logic        bank_read;
    logic        bank_en;
    logic [10:0] bank_addr;

    assign bank_write = ch_en && (ch_bank == b[0]);
    assign bank_read = chr_en && (chr_bank == b[0]);
    assign bank_en = bank_write || bank_read;
    assign bank_addr = bank_write ? ch_addr : chr_addr;

    lzp_sram_2048x39 u_sram (
      .clk  (clk),
      .en   (bank_en),
      .we   (bank_write),
      .addr (bank_addr),
      .wdata(ch_data),
      .rdata(bank_rdata[b])
    );
  end

  // read data register near the traceback
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= chr_en;
    end
  end

  always_ff @(posedge clk) begin
    if (chr_en) begin
      read_bank <= chr_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issued) begin
      chr_data <= bank_rdata[read_bank];
    end
  end

  // the walk and the traceback never own the same bank
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(ch_en && chr_en && (ch_bank == chr_bank)))
        else $error("choice bank %0d written and read in one cycle", ch_bank);
    end
  end

endmodule
