module lzp_huff_leaves #(
  parameter int ENTRY_BITS = 9,
  parameter int LARGE_SLOTS = 32,
  parameter int SLOT_BITS = 5
) (
  input  logic                    clk,
  input  logic                    rst_n,
  // assertion enable, high when left open
  input  logic                    checks_on = 1'b1,
  input  logic                    clear,
  input  logic                    update_valid,
  input  logic                    update_scan,
  input  logic [59:0]             update_counts,
  input  logic [4:0]              update_mask,
  input  logic                    runs_start,
  output logic                    run_valid,
  output logic [11:0]             run_weight,
  output logic [8:0]              run_left,
  input  logic [2:0]              run_take,
  output logic                    runs_done,
  output logic [8:0]              used_total,
  output logic [5*ENTRY_BITS-1:0] scan_rank
);

  localparam int SMALL_MAX = 63;

  typedef enum logic [1:0] {
    RUNS_IDLE,
    RUNS_SMALL,
    RUNS_LARGE,
    RUNS_DONE
  } runs_state_t;

  // count table, later the base rank of each small count
  logic [ENTRY_BITS-1:0] table_q [1:SMALL_MAX];
  logic [ENTRY_BITS-1:0] small_total_q;

  // symbols with counts of 64 and more, in symbol order
  logic [11:0]          large_count_q [LARGE_SLOTS];
  logic [SLOT_BITS-1:0] large_rank_q [LARGE_SLOTS];
  logic [SLOT_BITS:0]   large_total_q;
  logic [SLOT_BITS:0]   large_scan_q;
  logic [SLOT_BITS:0]   rank_index_q;
  logic                 ranking_q;

  runs_state_t          runs_state_q;
  logic [5:0]           run_count_q;
  logic [ENTRY_BITS-1:0] run_left_q;
  logic [ENTRY_BITS-1:0] emitted_q;
  logic [SLOT_BITS:0]   large_next_q;

  // lane decode
  logic [11:0]          lane_count [5];
  logic [4:0]           lane_small;
  logic [4:0]           lane_large;
  logic [2:0]           same_before [5];
  logic [2:0]           large_before [5];
  logic [2:0]           small_lanes;
  logic [2:0]           large_lanes;

  always_comb begin
    for (int lane = 0; lane < 5; lane++) begin
      lane_count[lane] = update_counts[12 * lane +: 12];
      lane_small[lane] = update_mask[lane] & (lane_count[lane] != 12'd0) & (lane_count[lane][11:6] == 6'd0);
      lane_large[lane] = update_mask[lane] & (lane_count[lane][11:6] != 6'd0);
    end
    small_lanes = 3'd0;
    large_lanes = 3'd0;
    for (int lane = 0; lane < 5; lane++) begin
      same_before[lane] = 3'd0;
      large_before[lane] = large_lanes;
      for (int other = 0; other < lane; other++) begin
        if (lane_small[other] && lane_count[other][5:0] == lane_count[lane][5:0]) begin
          same_before[lane] = same_before[lane] + 3'd1;
        end
      end
      small_lanes = small_lanes + {2'd0, lane_small[lane]};
      large_lanes = large_lanes + {2'd0, lane_large[lane]};
    end
  end

  // lanes that add to each count
  logic [2:0] table_hits [1:SMALL_MAX];

  always_comb begin
    for (int value = 1; value <= SMALL_MAX; value++) begin
      table_hits[value] = 3'd0;
      for (int lane = 0; lane < 5; lane++) begin
        table_hits[value] = table_hits[value] + {2'd0, lane_small[lane] && lane_count[lane][5:0] == value[5:0]};
      end
    end
  end

  // next small run above the current one
  logic                  next_found;
  logic [5:0]            next_count;

  always_comb begin
    next_found = 1'b0;
    next_count = 6'd0;
    for (int value = SMALL_MAX; value >= 1; value--) begin
      if (value > run_count_q && table_q[value] != '0) begin
        next_found = 1'b1;
        next_count = value[5:0];
      end
    end
  end

  logic [ENTRY_BITS-1:0] next_left;

  always_comb begin
    next_left = '0;
    for (int value = 1; value <= SMALL_MAX; value++) begin
      if (next_count == value[5:0]) begin
        next_left = table_q[value];
      end
    end
  end

  // count table entry of each lane
  logic [ENTRY_BITS-1:0] lane_base [5];

  always_comb begin
    for (int lane = 0; lane < 5; lane++) begin
      lane_base[lane] = '0;
      for (int value = 1; value <= SMALL_MAX; value++) begin
        if (lane_count[lane][5:0] == value[5:0]) begin
          lane_base[lane] = table_q[value];
        end
      end
    end
  end

  logic [ENTRY_BITS-1:0] left_after;
  logic [ENTRY_BITS-1:0] emitted_after;
  logic                  run_end;

  assign left_after = run_left_q - ENTRY_BITS'(run_take);
  assign emitted_after = emitted_q + ENTRY_BITS'(run_take);
  assign run_end = runs_state_q == RUNS_SMALL && left_after == '0;

  // count table
  always_ff @(posedge clk) begin
    if (clear) begin
      for (int value = 1; value <= SMALL_MAX; value++) begin
        table_q[value] <= '0;
      end
    end else if (update_valid) begin
      for (int value = 1; value <= SMALL_MAX; value++) begin
        table_q[value] <= table_q[value] + ENTRY_BITS'(table_hits[value]);
      end
    end else if (run_end && next_found) begin
      for (int value = 1; value <= SMALL_MAX; value++) begin
        if (next_count == value[5:0]) begin
          table_q[value] <= emitted_after;
        end
      end
    end
  end

  // totals and large list
  always_ff @(posedge clk) begin
    if (clear) begin
      small_total_q <= '0;
      large_total_q <= '0;
      large_scan_q <= '0;
    end else if (update_valid && !update_scan) begin
      small_total_q <= small_total_q + ENTRY_BITS'(small_lanes);
      large_total_q <= large_total_q + (SLOT_BITS + 1)'(large_lanes);
    end else if (update_valid && update_scan) begin
      large_scan_q <= large_scan_q + (SLOT_BITS + 1)'(large_lanes);
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid && !update_scan) begin
      for (int lane = 0; lane < 5; lane++) begin
        if (lane_large[lane]) begin
          large_count_q[SLOT_BITS'(large_total_q + (SLOT_BITS + 1)'(large_before[lane]))] <= lane_count[lane];
        end
      end
    end
  end

  // rank of each large count among the large ones, one broadcast a cycle, registered before
  // the compares
  logic [11:0]        rank_key_q;
  logic [SLOT_BITS:0] rank_key_index_q;
  logic               rank_compare_q;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      ranking_q <= 1'b0;
      rank_index_q <= '0;
    end else if (runs_start) begin
      ranking_q <= large_total_q != '0;
      rank_index_q <= '0;
    end else if (ranking_q) begin
      rank_index_q <= rank_index_q + 1'b1;
      if (rank_index_q + 1'b1 == large_total_q) begin
        ranking_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      rank_compare_q <= 1'b0;
    end else begin
      rank_compare_q <= ranking_q;
    end
  end

  always_ff @(posedge clk) begin
    if (ranking_q) begin
      rank_key_q <= large_count_q[SLOT_BITS'(rank_index_q)];
      rank_key_index_q <= rank_index_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < LARGE_SLOTS; slot++) begin
      if (runs_start) begin
        large_rank_q[slot] <= '0;
      end else if (rank_compare_q) begin
        if (rank_key_q < large_count_q[slot] || (rank_key_q == large_count_q[slot] && rank_key_index_q < (SLOT_BITS + 1)'(slot))) begin
          large_rank_q[slot] <= large_rank_q[slot] + 1'b1;
        end
      end
    end
  end

  // leaf runs: small counts in order, then large counts by rank
  logic [11:0] large_weight;

  always_comb begin
    large_weight = 12'd0;
    for (int slot = 0; slot < LARGE_SLOTS; slot++) begin
      if (slot < large_total_q && large_rank_q[slot] == SLOT_BITS'(large_next_q)) begin
        large_weight = large_weight | large_count_q[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      runs_state_q <= RUNS_IDLE;
      run_count_q <= 6'd0;
      run_left_q <= '0;
      emitted_q <= '0;
      large_next_q <= '0;
    end else begin
      case (runs_state_q)
        RUNS_IDLE: begin
          if (runs_start) begin
            runs_state_q <= RUNS_SMALL;
          end
        end
        RUNS_SMALL: begin
          emitted_q <= emitted_after;
          run_left_q <= left_after;
          if (left_after == '0) begin
            if (next_found) begin
              run_count_q <= next_count;
              run_left_q <= next_left;
            end else if (large_total_q != '0) begin
              runs_state_q <= RUNS_LARGE;
            end else begin
              runs_state_q <= RUNS_DONE;
            end
          end
        end
        RUNS_LARGE: begin
          if (run_take != 3'd0) begin
            large_next_q <= large_next_q + 1'b1;
            if (large_next_q + 1'b1 == large_total_q) begin
              runs_state_q <= RUNS_DONE;
            end
          end
        end
        // held until the next clear
        RUNS_DONE: begin
          runs_state_q <= RUNS_DONE;
        end
      endcase
    end
  end

  always_comb begin
    run_valid = 1'b0;
    run_weight = 12'd0;
    run_left = 9'd0;
    if (runs_state_q == RUNS_SMALL && run_left_q != '0) begin
      run_valid = 1'b1;
      run_weight = {6'd0, run_count_q};
      run_left = 9'(run_left_q);
    end else if (runs_state_q == RUNS_LARGE && !ranking_q && !rank_compare_q) begin
      run_valid = 1'b1;
      run_weight = large_weight;
      run_left = 9'd1;
    end
  end

  assign runs_done = runs_state_q == RUNS_DONE;
  assign used_total = 9'(small_total_q) + 9'(large_total_q);

  // ranks of a scanned word
  always_ff @(posedge clk) begin
    if (update_valid && update_scan) begin
      for (int lane = 0; lane < 5; lane++) begin
        if (lane_large[lane]) begin
          scan_rank[ENTRY_BITS * lane +: ENTRY_BITS] <= small_total_q
            + ENTRY_BITS'(large_rank_q[SLOT_BITS'(large_scan_q + (SLOT_BITS + 1)'(large_before[lane]))]);
        end else if (lane_small[lane]) begin
          scan_rank[ENTRY_BITS * lane +: ENTRY_BITS] <= lane_base[lane] + ENTRY_BITS'(same_before[lane]);
        end else begin
          scan_rank[ENTRY_BITS * lane +: ENTRY_BITS] <= '0;
        end
      end
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n && checks_on && update_valid && !update_scan) begin
      assert (int'(large_total_q) + int'(large_lanes) <= LARGE_SLOTS)
        else $error("lzp_huff_leaves: more than %0d large counts", LARGE_SLOTS);
    end
    if (rst_n && checks_on && runs_state_q == RUNS_SMALL) begin
      assert (9'(run_take) <= run_left)
        else $error("lzp_huff_leaves: take beyond the run");
    end
  end

endmodule
