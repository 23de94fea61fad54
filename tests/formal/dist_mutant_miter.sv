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

  // first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

`define DIST_ORIGINAL original
`define DIST_MUTANT mutant
`include "dist_pair.svh"

endmodule
