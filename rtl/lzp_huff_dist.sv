module lzp_huff_dist
  import lzp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  // assertion enable, high when left open
  input  logic        checks_on = 1'b1,
  input  logic        clear,
  input  logic        load_valid,
  input  logic [2:0]  load_word,
  input  logic [59:0] load_counts,
  input  logic        runs_start,
  output logic        run_valid,
  output logic [11:0] run_weight,
  output logic [8:0]  run_left,
  input  logic [2:0]  run_take,
  output logic        runs_done,
  output logic [8:0]  used_total,
  input  logic        scan_valid,
  input  logic [2:0]  scan_word,
  output logic [24:0] scan_rank
);

  localparam int COUNT_BITS = 10;

  logic [COUNT_BITS-1:0] count_q [DIST_SYMBOLS];
  logic [4:0]            rank_q [DIST_SYMBOLS];
  logic [DIST_SYMBOLS-1:0] used_q;
  logic [4:0]            used_count_q;
  logic                  ranking_q;
  logic [4:0]            broadcast_q;
  logic                  emitting_q;
  logic [4:0]            emit_rank_q;

  // counts by symbol
  logic [2:0] word_used;

  always_comb begin
    word_used = 3'd0;
    for (int lane = 0; lane < 5; lane++) begin
      word_used = word_used + {2'd0, load_counts[12 * lane +: 12] != 12'd0};
    end
  end

  always_ff @(posedge clk) begin
    for (int symbol = 0; symbol < DIST_SYMBOLS; symbol++) begin
      if (load_valid && load_word == 3'(symbol / 5)) begin
        count_q[symbol] <= load_counts[12 * (symbol % 5) +: COUNT_BITS];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      used_q <= '0;
      used_count_q <= 5'd0;
    end else if (load_valid) begin
      for (int symbol = 0; symbol < DIST_SYMBOLS; symbol++) begin
        if (load_word == 3'(symbol / 5)) begin
          used_q[symbol] <= load_counts[12 * (symbol % 5) +: 12] != 12'd0;
        end
      end
      used_count_q <= used_count_q + 5'(word_used);
    end
  end

  // rank among the used symbols by count, then symbol, one symbol broadcast a cycle, registered
  // before the compares
  logic [COUNT_BITS-1:0] key_q;
  logic [4:0]            key_symbol_q;
  logic                  key_used_q;
  logic                  compare_q;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      ranking_q <= 1'b0;
      broadcast_q <= 5'd0;
    end else if (runs_start) begin
      ranking_q <= 1'b1;
      broadcast_q <= 5'd0;
    end else if (ranking_q) begin
      broadcast_q <= broadcast_q + 5'd1;
      if (broadcast_q == 5'(DIST_SYMBOLS - 1)) begin
        ranking_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      compare_q <= 1'b0;
    end else begin
      compare_q <= ranking_q;
    end
  end

  logic [COUNT_BITS-1:0] broadcast_count;
  logic                  broadcast_used;

  always_comb begin
    broadcast_count = '0;
    broadcast_used = 1'b0;
    for (int symbol = 0; symbol < DIST_SYMBOLS; symbol++) begin
      if (broadcast_q == 5'(symbol)) begin
        broadcast_count = count_q[symbol];
        broadcast_used = used_q[symbol];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ranking_q) begin
      key_q <= broadcast_count;
      key_symbol_q <= broadcast_q;
      key_used_q <= broadcast_used;
    end
  end

  always_ff @(posedge clk) begin
    for (int symbol = 0; symbol < DIST_SYMBOLS; symbol++) begin
      if (runs_start) begin
        rank_q[symbol] <= 5'd0;
      end else if (compare_q && key_used_q) begin
        if (key_q < count_q[symbol] || (key_q == count_q[symbol] && key_symbol_q < 5'(symbol))) begin
          rank_q[symbol] <= rank_q[symbol] + 5'd1;
        end
      end
    end
  end

  // leaves in rank order, one a cycle
  logic [COUNT_BITS-1:0] emit_weight;

  always_comb begin
    emit_weight = '0;
    for (int symbol = 0; symbol < DIST_SYMBOLS; symbol++) begin
      if (used_q[symbol] && rank_q[symbol] == emit_rank_q) begin
        emit_weight = emit_weight | count_q[symbol];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      emitting_q <= 1'b0;
      emit_rank_q <= 5'd0;
    end else if (runs_start) begin
      emitting_q <= used_count_q != 5'd0;
      emit_rank_q <= 5'd0;
    end else if (emitting_q && run_take != 3'd0) begin
      emit_rank_q <= emit_rank_q + 5'd1;
      if (emit_rank_q + 5'd1 == used_count_q) begin
        emitting_q <= 1'b0;
      end
    end
  end

  assign run_valid = emitting_q && !ranking_q && !compare_q;
  assign run_weight = {2'd0, emit_weight};
  assign run_left = 9'd1;
  assign runs_done = !emitting_q;
  assign used_total = {4'd0, used_count_q};

  // ranks of a scanned word
  always_ff @(posedge clk) begin
    if (scan_valid) begin
      for (int lane = 0; lane < 5; lane++) begin
        scan_rank[5 * lane +: 5] <= '0;
      end
      for (int symbol = 0; symbol < DIST_SYMBOLS; symbol++) begin
        if (scan_word == 3'(symbol / 5)) begin
          scan_rank[5 * (symbol % 5) +: 5] <= rank_q[symbol];
        end
      end
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n && checks_on && load_valid) begin
      for (int lane = 0; lane < 5; lane++) begin
        assert (load_counts[12 * lane + COUNT_BITS +: 12 - COUNT_BITS] == '0)
          else $error("lzp_huff_dist: distance count over %0d", (1 << COUNT_BITS) - 1);
      end
    end
  end

endmodule
