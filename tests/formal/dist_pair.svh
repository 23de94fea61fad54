  // registers of both copies, the used flags apart
  logic same_state;
  logic same_used;

  always_comb begin
    same_state = `DIST_ORIGINAL.used_count_q == `DIST_MUTANT.used_count_q
      && `DIST_ORIGINAL.ranking_q == `DIST_MUTANT.ranking_q
      && `DIST_ORIGINAL.broadcast_q == `DIST_MUTANT.broadcast_q
      && `DIST_ORIGINAL.emitting_q == `DIST_MUTANT.emitting_q
      && `DIST_ORIGINAL.emit_rank_q == `DIST_MUTANT.emit_rank_q
      && `DIST_ORIGINAL.key_q == `DIST_MUTANT.key_q
      && `DIST_ORIGINAL.key_symbol_q == `DIST_MUTANT.key_symbol_q
      && `DIST_ORIGINAL.key_used_q == `DIST_MUTANT.key_used_q
      && `DIST_ORIGINAL.compare_q == `DIST_MUTANT.compare_q
      && `DIST_ORIGINAL.scan_rank == `DIST_MUTANT.scan_rank;
    for (int symbol = 0; symbol < DIST_SYMBOLS; symbol++) begin
      same_state = same_state
        && `DIST_ORIGINAL.count_q[symbol] == `DIST_MUTANT.count_q[symbol]
        && `DIST_ORIGINAL.rank_q[symbol] == `DIST_MUTANT.rank_q[symbol];
    end
    same_used = `DIST_ORIGINAL.used_q == `DIST_MUTANT.used_q;
  end

  // both copies power up alike
  always_comb begin
    if (!started) begin
      assume (same_state && same_used);
    end
  end

  // outputs
  always_comb begin
    assert (`DIST_ORIGINAL.run_valid == `DIST_MUTANT.run_valid);
    assert (`DIST_ORIGINAL.run_left == `DIST_MUTANT.run_left);
    assert (`DIST_ORIGINAL.runs_done == `DIST_MUTANT.runs_done);
    assert (`DIST_ORIGINAL.used_total == `DIST_MUTANT.used_total);
    assert (`DIST_ORIGINAL.scan_rank == `DIST_MUTANT.scan_rank);
    if (ready) begin
      assert (`DIST_ORIGINAL.run_weight == `DIST_MUTANT.run_weight);
    end
  end

  // induction invariants: the flags may differ only in symbol 25 and only while not ready,
  // and a ranking runs only while ready. The bounded runs on other mutants leave them out,
  // so that a counterexample shows a difference at the outputs.
`ifndef OUTPUTS_ONLY
  always_comb begin
    assert (same_state);
    assert ({`DIST_ORIGINAL.used_q[29:26], `DIST_ORIGINAL.used_q[24:0]}
      == {`DIST_MUTANT.used_q[29:26], `DIST_MUTANT.used_q[24:0]});
    if (ready) begin
      assert (same_used);
    end
    if (`DIST_ORIGINAL.ranking_q) begin
      assert (ready);
    end
  end
`endif
