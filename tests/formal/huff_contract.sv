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

endmodule
