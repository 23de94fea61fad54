module huff_contract
  import lzp_pkg::*;
(
  input logic       clk,
  input logic       rst_n,
  input logic       cost_start,
  input logic       final_start,
  input logic       build_parity,
  input logic       greedy_cnt_valid,
  input logic       greedy_cnt_dist,
  input logic [8:0] greedy_cnt_symbol,
  input logic       greedy_parity,
  input logic       trace_cnt_valid,
  input logic       trace_cnt_dist,
  input logic [8:0] trace_cnt_symbol,
  input logic       trace_parity,
  input logic       clen_ready
);

  // histograms and builder wired as in einbeck_lzp, the rest of the core left free
  logic        ghist_hold;
  logic        ghist_clear_done;
  logic        ghist_copy_start;
  logic        ghist_copy_half;
  logic        ghist_copy_valid;
  logic [5:0]  ghist_copy_word;
  logic [59:0] ghist_copy_data;
  logic        ghist_copy_done;
  logic        fhist_hold;
  logic        fhist_clear_done;
  logic        fhist_copy_start;
  logic        fhist_copy_half;
  logic        fhist_copy_valid;
  logic [5:0]  fhist_copy_word;
  logic [59:0] fhist_copy_data;
  logic        fhist_copy_done;
  logic        busy;
  logic        cost_copied;
  logic        cost_done;
  logic        final_copied;
  logic        final_done;
  logic        cw_valid;
  logic        cw_bank;
  logic [5:0]  cw_word;
  logic [19:0] cw_lengths;
  logic        clen_valid;
  logic [63:0] clen_data;

  lzp_hist u_ghist (
    .clk       (clk),
    .rst_n     (rst_n),
    .checks_on (1'b0),
    .cnt_valid (greedy_cnt_valid),
    .cnt_dist  (greedy_cnt_dist),
    .cnt_symbol(greedy_cnt_symbol),
    .cnt_half  (greedy_parity),
    .cnt_hold  (ghist_hold),
    .copy_start(ghist_copy_start),
    .copy_half (ghist_copy_half),
    .copy_valid(ghist_copy_valid),
    .copy_word (ghist_copy_word),
    .copy_data (ghist_copy_data),
    .copy_done (ghist_copy_done),
    .clear_done(ghist_clear_done)
  );

  lzp_hist u_fhist (
    .clk       (clk),
    .rst_n     (rst_n),
    .checks_on (1'b0),
    .cnt_valid (trace_cnt_valid),
    .cnt_dist  (trace_cnt_dist),
    .cnt_symbol(trace_cnt_symbol),
    .cnt_half  (trace_parity),
    .cnt_hold  (fhist_hold),
    .copy_start(fhist_copy_start),
    .copy_half (fhist_copy_half),
    .copy_valid(fhist_copy_valid),
    .copy_word (fhist_copy_word),
    .copy_data (fhist_copy_data),
    .copy_done (fhist_copy_done),
    .clear_done(fhist_clear_done)
  );

  // for the run that drops the histograms, the builder's copy inputs are left undriven,
  // which the script turns into free inputs
  logic        ghist_valid;
  logic [5:0]  ghist_word;
  logic [59:0] ghist_data;
  logic        ghist_done;
  logic        fhist_valid;
  logic [5:0]  fhist_word;
  logic [59:0] fhist_data;
  logic        fhist_done;

`ifndef FREE_COPY
  assign ghist_valid = ghist_copy_valid;
  assign ghist_word = ghist_copy_word;
  assign ghist_data = ghist_copy_data;
  assign ghist_done = ghist_copy_done;
  assign fhist_valid = fhist_copy_valid;
  assign fhist_word = fhist_copy_word;
  assign fhist_data = fhist_copy_data;
  assign fhist_done = fhist_copy_done;
`endif

  lzp_huff u_huff (
    .clk             (clk),
    .rst_n           (rst_n),
    .checks_on       (1'b0),
    .cost_start      (cost_start),
    .final_start     (final_start),
    .build_parity    (build_parity),
    .busy            (busy),
    .cost_copied     (cost_copied),
    .cost_done       (cost_done),
    .final_copied    (final_copied),
    .final_done      (final_done),
    .ghist_copy_start(ghist_copy_start),
    .ghist_copy_half (ghist_copy_half),
    .ghist_copy_valid(ghist_valid),
    .ghist_copy_word (ghist_word),
    .ghist_copy_data (ghist_data),
    .ghist_copy_done (ghist_done),
    .fhist_copy_start(fhist_copy_start),
    .fhist_copy_half (fhist_copy_half),
    .fhist_copy_valid(fhist_valid),
    .fhist_copy_word (fhist_word),
    .fhist_copy_data (fhist_data),
    .fhist_copy_done (fhist_done),
    .cw_valid        (cw_valid),
    .cw_bank         (cw_bank),
    .cw_word         (cw_word),
    .cw_lengths      (cw_lengths),
    .clen_valid      (clen_valid),
    .clen_data       (clen_data),
    .clen_ready      (clen_ready)
  );

  logic ready;

  dist_copy_ready u_ready (
    .clk       (clk),
    .clear     (u_huff.u_dist.clear),
    .load_valid(u_huff.u_dist.load_valid),
    .load_word (u_huff.u_dist.load_word),
    .ready     (ready)
  );

  // the core reset is asserted in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // the environment that dist_mutant_miter assumes. The builder reads dist_run_weight only
  // through the merge engine's input select, which takes it while the distance tree is merged.
  always_comb begin
    if (u_huff.u_dist.rst_n && !u_huff.u_dist.clear) begin
      assert (!(u_huff.u_dist.runs_start && !ready));
      assert (!(u_huff.u_dist.load_valid && ready));
    end
    assert (!(u_huff.merge_dist && !ready));
  end

  // induction invariants, from the first cycle after the reset: each histogram sends its
  // words in order without a gap and ends on word 63, and the builder leaves the copy on
  // that word, after which the next copy word can only be word 0. They do not hold for free
  // copy inputs, so the run without the histograms leaves them out.
`ifndef FREE_COPY
  localparam logic [3:0] STEP_IDLE = 4'd0;
  localparam logic [3:0] STEP_COPY = 4'd1;
  localparam logic [3:0] STEP_BURST = 4'd7;
  localparam logic [5:0] LAST_WORD = 6'd63;

  logic       selected_valid;
  logic [5:0] selected_word;

  assign selected_valid = u_huff.final_kind_q ? u_fhist.copy_valid : u_ghist.copy_valid;
  assign selected_word = u_huff.final_kind_q ? u_fhist.copy_word : u_ghist.copy_word;

  always_comb begin
    if (started) begin
      assert (u_ghist.copy_done == (u_ghist.copy_valid && u_ghist.copy_word == LAST_WORD));
      assert (u_fhist.copy_done == (u_fhist.copy_valid && u_fhist.copy_word == LAST_WORD));
      if (u_ghist.copy_valid) begin
        assert (u_ghist.copy_index == u_ghist.copy_word + 6'd1);
        assert (u_ghist.copy_reading == (u_ghist.copy_word != LAST_WORD));
      end
      if (u_fhist.copy_valid) begin
        assert (u_fhist.copy_index == u_fhist.copy_word + 6'd1);
        assert (u_fhist.copy_reading == (u_fhist.copy_word != LAST_WORD));
      end
      if (u_ghist.copy_reading) begin
        assert (u_ghist.copy_valid);
      end
      if (u_fhist.copy_reading) begin
        assert (u_fhist.copy_valid);
      end

      assert (u_huff.step_q <= STEP_BURST);
      if (u_huff.clear_q) begin
        assert (u_huff.step_q == STEP_COPY);
      end
      if (u_huff.step_q == STEP_COPY) begin
        assert (u_huff.busy);
        assert (!u_huff.scan_read_q && !u_huff.scan_data_valid_q);
        if (!u_huff.clear_q) begin
          assert (!ready);
        end
        if (u_huff.copy_last_q && selected_valid) begin
          assert (selected_word == 6'd0);
        end
      end
      if (u_huff.step_q != STEP_IDLE && u_huff.step_q != STEP_COPY) begin
        assert (ready);
      end
      assert (u_huff.copy_last_q == (u_huff.copy_valid_q && u_huff.word_index_q == LAST_WORD));
      if (u_huff.copy_valid_q) begin
        assert (u_huff.word_ll_q == (u_huff.word_index_q < 6'(HIST_DIST_WORD)));
        if (ready) begin
          assert (u_huff.word_index_q == 6'd0);
        end
      end
    end
  end

`endif

  // a mutated copy of u_dist on the same inputs, checked against it like the two copies of
  // dist_mutant_miter, and at every cycle that the merge engine takes its run weight
`ifdef SHADOW
  logic        shadow_run_valid;
  logic [11:0] shadow_run_weight;
  logic [8:0]  shadow_run_left;
  logic        shadow_runs_done;
  logic [8:0]  shadow_used_total;
  logic [24:0] shadow_scan_rank;

  lzp_huff_dist_mutant u_shadow (
    .clk        (clk),
    .rst_n      (u_huff.u_dist.rst_n),
    .checks_on  (1'b0),
    .clear      (u_huff.u_dist.clear),
    .load_valid (u_huff.u_dist.load_valid),
    .load_word  (u_huff.u_dist.load_word),
    .load_counts(u_huff.u_dist.load_counts),
    .runs_start (u_huff.u_dist.runs_start),
    .run_valid  (shadow_run_valid),
    .run_weight (shadow_run_weight),
    .run_left   (shadow_run_left),
    .run_take   (u_huff.u_dist.run_take),
    .runs_done  (shadow_runs_done),
    .used_total (shadow_used_total),
    .scan_valid (u_huff.u_dist.scan_valid),
    .scan_word  (u_huff.u_dist.scan_word),
    .scan_rank  (shadow_scan_rank)
  );

`define DIST_ORIGINAL u_huff.u_dist
`define DIST_MUTANT u_shadow
`include "dist_pair.svh"

  always_comb begin
    if (u_huff.merge_dist) begin
      assert (u_huff.dist_run_weight == shadow_run_weight);
    end
  end
`endif

endmodule
