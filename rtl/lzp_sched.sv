module lzp_sched
  import lzp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  // assertion enable, high when left open
  input  logic        checks_on = 1'b1,
  input  logic        enable,
  input  logic        hist_ready,
  output logic        start_ok,
  output logic        greedy_parity,
  input  logic        block_begin,
  input  logic [11:0] accepted,
  input  logic        in_pass,
  input  logic        stalled,
  input  logic        greedy_done,
  input  logic [11:0] greedy_len,
  input  logic        greedy_last,
  output logic        cost_start,
  output logic        final_start,
  output logic        build_parity,
  input  logic        huff_busy,
  input  logic        cost_copied,
  input  logic        cost_done,
  input  logic        final_copied,
  input  logic        final_done,
  output logic        dp_start,
  output logic        dp_parity,
  output logic [11:0] dp_len,
  input  logic        dp_pos0,
  input  logic        dp_done,
  output logic        tr_start,
  output logic        tr_parity,
  output logic [11:0] tr_len,
  output logic        tr_last,
  input  logic        tr_done,
  input  logic        eob_sent,
  output logic        beats_allowed,
  output logic        idle,
  output logic [31:0] blocks
);

  // a final build is admitted while the open pass has at least this many positions to go
  localparam int FINAL_ADMIT_LIMIT = BLOCK_POSITIONS - FINAL_BUILD_CYCLES;

  // block numbers modulo 16: at most seven blocks lie between a pass start and the end
  // of their final build, so every difference below is exact
  logic [3:0]  count_begin;
  logic [3:0]  count_greedy;
  logic [3:0]  count_cost_start;
  logic [3:0]  count_cost_copy;
  logic [3:0]  count_cost_done;
  logic [3:0]  count_dp_start;
  logic [3:0]  count_dp_pos0;
  logic [3:0]  count_dp_done;
  logic [3:0]  count_tr_start;
  logic [3:0]  count_tr_done;
  logic [3:0]  count_final_start;
  logic [3:0]  count_final_copy;
  logic [3:0]  count_final_done;
  logic [3:0]  count_eob_sent;

  // the length of block k is needed from the end of its pass to the start of its traceback,
  // and pass k+2 can end before that when the final build of block k-2 is late, so the
  // table is indexed by block number modulo 4 rather than by parity
  logic [11:0] len_table [4];
  logic        last_table [4];

  logic [3:0]  pass_to_pos0;
  logic [3:0]  cost_to_dp;
  logic [3:0]  dp_to_trace;
  logic [3:0]  trace_to_copy;
  logic        builder_free;
  logic        cost_waiting;
  logic        cost_far;
  logic        final_ready;
  logic        pass_allows_final;
  logic        start_ready;
  logic        cost_go;
  logic        final_go;
  logic        dp_go;
  logic        tr_go;

  // block counts per stage event
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_begin <= 4'd0;
      count_greedy <= 4'd0;
      count_cost_copy <= 4'd0;
      count_cost_done <= 4'd0;
      count_dp_pos0 <= 4'd0;
      count_dp_done <= 4'd0;
      count_tr_done <= 4'd0;
      count_final_copy <= 4'd0;
      count_final_done <= 4'd0;
      count_eob_sent <= 4'd0;
    end else begin
      count_begin <= count_begin + {3'd0, block_begin};
      count_greedy <= count_greedy + {3'd0, greedy_done};
      count_cost_copy <= count_cost_copy + {3'd0, cost_copied};
      count_cost_done <= count_cost_done + {3'd0, cost_done};
      count_dp_pos0 <= count_dp_pos0 + {3'd0, dp_pos0};
      count_dp_done <= count_dp_done + {3'd0, dp_done};
      count_tr_done <= count_tr_done + {3'd0, tr_done};
      count_final_copy <= count_final_copy + {3'd0, final_copied};
      count_final_done <= count_final_done + {3'd0, final_done};
      count_eob_sent <= count_eob_sent + {3'd0, eob_sent};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_cost_start <= 4'd0;
      count_final_start <= 4'd0;
      count_dp_start <= 4'd0;
      count_tr_start <= 4'd0;
    end else begin
      count_cost_start <= count_cost_start + {3'd0, cost_go};
      count_final_start <= count_final_start + {3'd0, final_go};
      count_dp_start <= count_dp_start + {3'd0, dp_go};
      count_tr_start <= count_tr_start + {3'd0, tr_go};
    end
  end

  // block length and stream end, from the pass to the traceback
  always_ff @(posedge clk) begin
    if (greedy_done) begin
      len_table[count_greedy[1:0]] <= greedy_len;
      last_table[count_greedy[1:0]] <= greedy_last;
    end
  end

  // a block's code lengths wait until its end-of-block token has left the token port,
  // since a long tok_ready stall could otherwise let them overtake its last tokens
  assign beats_allowed = count_eob_sent != count_final_done;

  // a traceback waits for the copy of the final build two blocks back, so at most three
  // end-of-block tokens can be ahead of the final builds, and the modular counts never alias
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (4'(count_eob_sent - count_final_done) <= 4'd3)
        else $error("lzp_sched: end-of-block tokens more than three blocks ahead of the final builds");
    end
  end

  // waits between stages
  assign pass_to_pos0 = count_begin - count_dp_pos0;
  assign cost_to_dp = count_cost_start - count_dp_done;
  assign dp_to_trace = count_dp_start - count_tr_done;
  assign trace_to_copy = count_tr_start - count_final_copy;

  assign builder_free = !huff_busy && (count_cost_start == count_cost_done) && (count_final_start == count_final_done);
  assign cost_waiting = (count_greedy != count_cost_start);

  // The waiting cost build is that of block k + 2 in steady state, and it goes first so that
  // the next pass does not wait. One of block k + 3 or later follows a short block that ended
  // a stream, and is not needed before the final build of block k is done.
  assign cost_far = 4'(count_cost_start - count_final_start) >= 4'd3;

  // a block counts as in its pass until its cost build starts, unless it is three or more blocks
  // after the final build, whose cost build then waits for it
  always_comb begin
    if (in_pass) begin
      pass_allows_final = (accepted < 12'(FINAL_ADMIT_LIMIT)) || stalled;
    end else begin
      pass_allows_final = (count_begin == count_greedy) || (4'(count_greedy - count_final_start) >= 4'd3);
    end
  end

  // greedy pass k: walk k-2 has read position 0, cost build k-1 has copied its half
  assign start_ready = enable && hist_ready && !block_begin && (count_cost_copy == count_begin) && (pass_to_pos0 <= 4'd1);

  // final build k: traceback k done, builder free, admission by the open pass, and no cost build
  // waiting unless it is three or more blocks later
  assign final_ready = (count_tr_done != count_final_start) && builder_free && pass_allows_final;
  assign final_go = final_ready && (!cost_waiting || cost_far);

  // cost build k: pass k done, builder free, walk k-2 no longer reads cost bank b, and no final
  // build going first
  assign cost_go = cost_waiting && builder_free && (cost_to_dp <= 4'd1) && !(final_ready && cost_far);

  // walk k: cost build k done, walk k-1 done, traceback k-2 done
  assign dp_go = (count_cost_done != count_dp_start) && (count_dp_done == count_dp_start) && (dp_to_trace <= 4'd1);

  // traceback k: walk k done, traceback k-1 done, final half b copied by final build k-2
  assign tr_go = (count_dp_done != count_tr_start) && (count_tr_done == count_tr_start) && (trace_to_copy <= 4'd1);

  // start pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_ok <= 1'b0;
      cost_start <= 1'b0;
      final_start <= 1'b0;
      dp_start <= 1'b0;
      tr_start <= 1'b0;
    end else begin
      start_ok <= start_ready;
      cost_start <= cost_go;
      final_start <= final_go;
      dp_start <= dp_go;
      tr_start <= tr_go;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      build_parity <= 1'b0;
    end else if (cost_go || final_go) begin
      build_parity <= cost_go ? count_cost_start[0] : count_final_start[0];
    end
  end

  // parity of the block in each stage, or of the next one
  assign greedy_parity = count_greedy[0];
  assign dp_parity = count_dp_done[0];
  assign tr_parity = count_tr_done[0];
  assign dp_len = len_table[count_dp_done[1:0]];
  assign tr_len = len_table[count_tr_done[1:0]];
  assign tr_last = last_table[count_tr_done[1:0]];

  // completed blocks and idle flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocks <= 32'd0;
    end else if (final_done) begin
      blocks <= blocks + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= (count_begin == count_final_done) && !in_pass && !block_begin;
    end
  end

  // event order and bank ownership
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(block_begin && ((count_cost_copy != count_begin) || (pass_to_pos0 > 4'd1))))
        else $error("pass started before its banks were free");
      assert (!(greedy_done && (count_begin == count_greedy)))
        else $error("pass done without a pass");
      assert (!(cost_copied && (count_cost_start == count_cost_copy)))
        else $error("cost copy done without a cost build");
      assert (!(cost_done && (count_cost_start == count_cost_done)))
        else $error("cost build done without a cost build");
      assert (!(final_copied && (count_final_start == count_final_copy)))
        else $error("final copy done without a final build");
      assert (!(final_done && (count_final_start == count_final_done)))
        else $error("final build done without a final build");
      assert (!(dp_pos0 && ((count_dp_start == count_dp_done) || (count_dp_pos0 != count_dp_done))))
        else $error("walk read position 0 outside a walk");
      assert (!(dp_done && (count_dp_start == count_dp_done)))
        else $error("walk done without a walk");
      assert (!(tr_done && (count_tr_start == count_tr_done)))
        else $error("traceback done without a traceback");
      assert ((count_begin - count_final_done) <= 4'd7)
        else $error("more than seven blocks in flight");
      assert (!((cost_start || final_start) && huff_busy))
        else $error("builder started while busy");
      assert (!((count_begin != count_greedy) && (count_cost_start != count_cost_copy)))
        else $error("greedy histogram counted during a cost copy");
      assert (!((count_begin != count_greedy) && (count_dp_start != count_dp_done) && (count_dp_pos0 == count_dp_done) && (count_greedy[0] == count_dp_done[0])))
        else $error("candidate bank %0d owned by the pass and the walk", count_greedy[0]);
      assert (!((count_dp_start != count_dp_done) && (count_tr_start != count_tr_done) && (count_dp_done[0] == count_tr_done[0])))
        else $error("choice bank %0d owned by the walk and the traceback", count_dp_done[0]);
      assert (!((count_tr_start != count_tr_done) && (count_final_start != count_final_copy) && (count_final_copy[0] == count_tr_done[0])))
        else $error("final histogram half %0d counted during its copy", count_tr_done[0]);
      assert (!((count_cost_start != count_cost_done) && (count_dp_start != count_dp_done) && (count_cost_done[0] == count_dp_done[0])))
        else $error("cost bank %0d written during its walk", count_dp_done[0]);
    end
  end

endmodule
