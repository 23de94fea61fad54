module dist_mutant_miter
  import lzp_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        clear,
  input logic        load_valid,
  input logic [2:0]  load_word,
  input logic [59:0] load_counts,
  input logic        runs_start,
  input logic [2:0]  run_take,
  input logic        scan_valid,
  input logic [2:0]  scan_word
);

  logic        original_run_valid;
  logic [11:0] original_run_weight;
  logic [8:0]  original_run_left;
  logic        original_runs_done;
  logic [8:0]  original_used_total;
  logic [24:0] original_scan_rank;
  logic        mutant_run_valid;
  logic [11:0] mutant_run_weight;
  logic [8:0]  mutant_run_left;
  logic        mutant_runs_done;
  logic [8:0]  mutant_used_total;
  logic [24:0] mutant_scan_rank;

  lzp_huff_dist original (
    .clk        (clk),
    .rst_n      (rst_n),
    .checks_on  (1'b0),
    .clear      (clear),
    .load_valid (load_valid),
    .load_word  (load_word),
    .load_counts(load_counts),
    .runs_start (runs_start),
    .run_valid  (original_run_valid),
    .run_weight (original_run_weight),
    .run_left   (original_run_left),
    .run_take   (run_take),
    .runs_done  (original_runs_done),
    .used_total (original_used_total),
    .scan_valid (scan_valid),
    .scan_word  (scan_word),
    .scan_rank  (original_scan_rank)
  );

  lzp_huff_dist_mutant mutant (
    .clk        (clk),
    .rst_n      (rst_n),
    .checks_on  (1'b0),
    .clear      (clear),
    .load_valid (load_valid),
    .load_word  (load_word),
    .load_counts(load_counts),
    .runs_start (runs_start),
    .run_valid  (mutant_run_valid),
    .run_weight (mutant_run_weight),
    .run_left   (mutant_run_left),
    .run_take   (run_take),
    .runs_done  (mutant_runs_done),
    .used_total (mutant_used_total),
    .scan_valid (scan_valid),
    .scan_word  (scan_word),
    .scan_rank  (mutant_scan_rank)
  );

  logic ready;

  dist_copy_ready u_ready (
    .clk       (clk),
    .clear     (clear),
    .load_valid(load_valid),
    .load_word (load_word),
    .ready     (ready)
  );

  // what lzp_huff gives its u_dist, proved in huff_contract.sv
  always_comb begin
    if (rst_n && !clear) begin
      assume (!(runs_start && !ready));
      assume (!(load_valid && ready));
    end
  end

  // registers of both copies, the used flags apart
  logic same_state;
  logic same_used;

  always_comb begin
    same_state = original.used_count_q == mutant.used_count_q
      && original.ranking_q == mutant.ranking_q
      && original.broadcast_q == mutant.broadcast_q
      && original.emitting_q == mutant.emitting_q
      && original.emit_rank_q == mutant.emit_rank_q
      && original.key_q == mutant.key_q
      && original.key_symbol_q == mutant.key_symbol_q
      && original.key_used_q == mutant.key_used_q
      && original.compare_q == mutant.compare_q
      && original.scan_rank == mutant.scan_rank;
    for (int symbol = 0; symbol < DIST_SYMBOLS; symbol++) begin
      same_state = same_state
        && original.count_q[symbol] == mutant.count_q[symbol]
        && original.rank_q[symbol] == mutant.rank_q[symbol];
    end
    same_used = original.used_q == mutant.used_q;
  end

  // both copies power up alike
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (same_state && same_used);
    end
  end

  // outputs
  always_comb begin
    assert (original_run_valid == mutant_run_valid);
    assert (original_run_left == mutant_run_left);
    assert (original_runs_done == mutant_runs_done);
    assert (original_used_total == mutant_used_total);
    assert (original_scan_rank == mutant_scan_rank);
    if (ready) begin
      assert (original_run_weight == mutant_run_weight);
    end
  end

  // induction invariants: the flags may differ only in symbol 25 and only while not ready,
  // and a ranking runs only while ready. The bounded runs on other mutants leave them out,
  // so that a counterexample shows a difference at the outputs.
`ifndef OUTPUTS_ONLY
  always_comb begin
    assert (same_state);
    assert ({original.used_q[29:26], original.used_q[24:0]} == {mutant.used_q[29:26], mutant.used_q[24:0]});
    if (ready) begin
      assert (same_used);
    end
    if (original.ranking_q) begin
      assert (ready);
    end
  end
`endif

endmodule
