module lzp_greedy
  import lzp_pkg::*;
#(
  parameter int NUM_CAND = 6,
  localparam int CAND_BITS = 8 + 24 * NUM_CAND
) (
  input  logic                        clk,
  input  logic                        rst_n,
  // assertion enable, high when left open
  input  logic                        checks_on = 1'b1,
  input  logic                        pos_valid,
  input  logic [10:0]                 pos_index,
  input  logic                        pos_end,
  input  logic                        pos_stream_last,
  input  logic [7:0]                  pos_literal,
  input  logic [NUM_CAND*24-1:0]      pos_cand,
  output logic                        cw_en,
  output logic [10:0]                 cw_addr,
  output logic [CAND_BITS-1:0]        cw_data,
  output logic                        cnt_valid,
  output logic                        cnt_dist,
  output logic [8:0]                  cnt_symbol,
  output logic                        block_done,
  output logic [11:0]                 block_len,
  output logic                        block_stream_last
);

  localparam int LEAVES = 8;

  logic [LEAVES-1:0][23:0] leaf;
  logic [3:0][23:0]        pair;
  logic [1:0][23:0]        quad;
  logic [23:0]             longest;

  logic                    sel_valid;
  logic [10:0]             sel_index;
  logic                    sel_end;
  logic                    sel_stream_last;
  logic [7:0]              sel_literal;
  logic [23:0]             sel_cand;

  logic [8:0]              cover_left;
  logic                    chosen;
  logic                    take_match;
  logic                    dist_pending;
  logic [4:0]              dist_symbol;
  logic                    done_stage;
  logic                    done_wait;

  // the longer of two candidates, the left one on equal length or when neither is valid
  function automatic logic [23:0] longer(input logic [23:0] left, input logic [23:0] right);
    logic [8:0] left_key;
    logic [8:0] right_key;
    left_key = left[23:15];
    right_key = right[23:15];
    if (right_key > left_key) begin
      return right;
    end
    return left;
  endfunction

  // bank write straight from the position registers
  assign cw_en = pos_valid;
  assign cw_addr = pos_index;
  assign cw_data = {pos_cand, pos_literal};

  // longest valid candidate, first on equal length
  for (genvar i = 0; i < LEAVES; i++) begin : g_leaf
    if (i < NUM_CAND) begin : g_used
      assign leaf[i] = pos_cand[24 * i +: 24];
    end else begin : g_empty
      assign leaf[i] = 24'd0;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_pair
    assign pair[i] = longer(leaf[2 * i], leaf[2 * i + 1]);
  end

  assign quad[0] = longer(pair[0], pair[1]);
  assign quad[1] = longer(pair[2], pair[3]);
  assign longest = longer(quad[0], quad[1]);

  // selection register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_valid <= 1'b0;
    end else begin
      sel_valid <= pos_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pos_valid) begin
      sel_index <= pos_index;
      sel_end <= pos_end;
      sel_stream_last <= pos_stream_last;
      sel_literal <= pos_literal;
      sel_cand <= longest;
    end
  end

  // greedy choice at positions no earlier match covers
  assign chosen = sel_valid & (cover_left == 9'd0);
  assign take_match = chosen & sel_cand[23];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cover_left <= 9'd0;
    end else if (sel_valid) begin
      if (sel_end) begin
        cover_left <= 9'd0;
      end else if (take_match) begin
        cover_left <= {1'b0, sel_cand[22:15]} + 9'd2;
      end else if (!chosen) begin
        cover_left <= cover_left - 9'd1;
      end
    end
  end

  // counts, a match's distance symbol in the cycle after its length symbol
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_valid <= 1'b0;
      dist_pending <= 1'b0;
    end else begin
      cnt_valid <= chosen | dist_pending;
      dist_pending <= take_match;
    end
  end

  always_ff @(posedge clk) begin
    if (dist_pending) begin
      cnt_dist <= 1'b1;
      cnt_symbol <= {4'd0, dist_symbol};
    end else if (take_match) begin
      cnt_dist <= 1'b0;
      cnt_symbol <= length_symbol(sel_cand[22:15]);
    end else begin
      cnt_dist <= 1'b0;
      cnt_symbol <= {1'b0, sel_literal};
    end
  end

  always_ff @(posedge clk) begin
    if (take_match) begin
      dist_symbol <= distance_symbol(sel_cand[14:0]);
    end
  end

  // block end, one cycle after the last possible count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_stage <= 1'b0;
      done_wait <= 1'b0;
      block_done <= 1'b0;
    end else begin
      done_stage <= sel_valid & sel_end;
      done_wait <= done_stage;
      block_done <= done_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (sel_valid && sel_end) begin
      block_len <= {1'b0, sel_index} + 12'd1;
      block_stream_last <= sel_stream_last;
    end
  end

  // a match always covers the position after it
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(dist_pending && chosen))
        else $error("greedy count collides with a distance count");
    end
  end

endmodule
