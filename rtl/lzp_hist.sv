module lzp_hist
  import lzp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  // assertion enable, high when left open
  input  logic        checks_on = 1'b1,
  input  logic        cnt_valid,
  input  logic        cnt_dist,
  input  logic [8:0]  cnt_symbol,
  input  logic        cnt_half,
  output logic        cnt_hold,
  input  logic        copy_start,
  input  logic        copy_half,
  output logic        copy_valid,
  output logic [5:0]  copy_word,
  output logic [59:0] copy_data,
  output logic        copy_done,
  output logic        clear_done
);

  localparam logic [5:0] EOB_WORD = 6'(EOB_SYMBOL / HIST_LANES);
  localparam int EOB_LANE = EOB_SYMBOL % HIST_LANES;
  localparam logic [5:0] DIST_BASE = 6'(HIST_DIST_WORD);

  logic [4:0]  symbol_high;
  logic [5:0]  fold;
  logic [3:0]  fold_quotient;
  logic [2:0]  fold_remainder;
  logic [5:0]  word_base;
  logic [5:0]  word;

  logic        issue_valid;
  logic [6:0]  issue_addr;
  logic [4:0]  issue_lane;
  logic        issue_forward;

  logic        update_valid;
  logic [6:0]  update_addr;
  logic [4:0]  update_lane;
  logic        update_forward;
  logic [59:0] update_old;
  logic [59:0] update_new;
  logic [59:0] last_written;

  logic        clearing;
  logic [6:0]  clear_index;
  logic        copy_wait;
  logic        copy_reading;
  logic        copy_read;
  logic        copy_half_q;
  logic [5:0]  copy_index;
  logic        drained;

  logic        ren;
  logic [6:0]  raddr;
  logic [63:0] rdata;
  logic        wen;
  logic [6:0]  waddr;
  logic [63:0] wdata;
  logic [5:0]  cleared_word;

  // word and lane: s = 16h + l = 15h + (h + l), so s / 5 = 3h + (h + l) / 5
  assign symbol_high = cnt_symbol[8:4];
  assign fold = {1'b0, symbol_high} + {2'b00, cnt_symbol[3:0]};
  assign fold_quotient = 4'(fold / 6'd5);
  assign fold_remainder = 3'(fold % 6'd5);

  // distance words follow the literal/length words
  always_comb begin
    if (cnt_dist) begin
      word_base = cnt_symbol[4] ? DIST_BASE + 6'd3 : DIST_BASE;
    end else begin
      word_base = 6'({symbol_high, 1'b0} + {1'b0, symbol_high});
    end
  end

  assign word = word_base + {2'b00, fold_quotient};

  // issue stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= cnt_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cnt_valid) begin
      issue_addr <= {cnt_half, word};
      for (int lane = 0; lane < HIST_LANES; lane++) begin
        issue_lane[lane] <= fold_remainder == 3'(lane);
      end
    end
  end

  // the word written in this cycle is forwarded instead of read
  assign issue_forward = update_valid & (update_addr == issue_addr);

  // update stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      update_addr <= issue_addr;
      update_lane <= issue_lane;
      update_forward <= issue_forward;
    end
  end

  assign update_old = update_forward ? last_written : rdata[59:0];

  for (genvar lane = 0; lane < HIST_LANES; lane++) begin : g_lane
    logic [11:0] count;
    assign count = update_old[12 * lane +: 12];
    assign update_new[12 * lane +: 12] = update_lane[lane] ? count + 12'd1 : count;
  end

  always_ff @(posedge clk) begin
    if (update_valid) begin
      last_written <= update_new;
    end
  end

  // reset clear of both halves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_index <= 7'd0;
      clear_done <= 1'b0;
    end else if (clearing) begin
      clear_index <= clear_index + 7'd1;
      if (clear_index == 7'd127) begin
        clearing <= 1'b0;
        clear_done <= 1'b1;
      end
    end
  end

  // copy and clear of one half, after the counting pipeline has drained
  assign drained = ~issue_valid & ~update_valid;

  assign copy_read = copy_reading | (copy_wait & drained);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_wait <= 1'b0;
      copy_reading <= 1'b0;
      copy_index <= 6'd0;
      copy_valid <= 1'b0;
      copy_done <= 1'b0;
    end else begin
      if (copy_start) begin
        copy_wait <= 1'b1;
      end else if (copy_read) begin
        copy_wait <= 1'b0;
      end
      if (copy_read) begin
        copy_reading <= copy_index != 6'd63;
        copy_index <= copy_index + 6'd1;
      end
      copy_valid <= copy_read;
      copy_done <= copy_read & (copy_index == 6'd63);
    end
  end

  always_ff @(posedge clk) begin
    if (copy_start) begin
      copy_half_q <= copy_half;
    end
    if (copy_read) begin
      copy_word <= copy_index;
    end
  end

  assign copy_data = rdata[59:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_hold <= 1'b1;
    end else if (copy_start) begin
      cnt_hold <= 1'b1;
    end else if (copy_done || (clearing && clear_index == 7'd127)) begin
      cnt_hold <= 1'b0;
    end
  end

  // macro ports
  assign ren = copy_read | (issue_valid & ~issue_forward);
  assign raddr = copy_read ? {copy_half_q, copy_index} : issue_addr;

  assign cleared_word = clearing ? clear_index[5:0] : copy_word;
  assign wen = clearing | copy_valid | update_valid;

  always_comb begin
    if (clearing || copy_valid) begin
      waddr = clearing ? clear_index : {copy_half_q, copy_word};
      wdata = 64'd0;
      wdata[12 * EOB_LANE] = cleared_word == EOB_WORD;
    end else begin
      waddr = update_addr;
      wdata = {4'd0, update_new};
    end
  end

  lzp_rf_128x64 u_macro_wrap (
    .clk  (clk),
    .ren  (ren),
    .raddr(raddr),
    .rdata(rdata),
    .wen  (wen),
    .waddr(waddr),
    .wdata(wdata),
    .wmask({64{1'b1}})
  );

  // protocol checks
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(cnt_valid && cnt_hold))
        else $error("histogram count while held");
      assert (!(ren && wen && raddr == waddr))
        else $error("histogram read of the word written in the same cycle");
      assert (!(copy_start && (clearing || copy_wait || copy_reading || copy_valid)))
        else $error("histogram copy requested while busy");
      assert (!(cnt_valid && !cnt_dist && cnt_symbol >= 9'(LL_SYMBOLS)))
        else $error("histogram literal/length symbol out of range");
      assert (!(cnt_valid && cnt_dist && cnt_symbol >= 9'(DIST_SYMBOLS)))
        else $error("histogram distance symbol out of range");
    end
  end

endmodule
