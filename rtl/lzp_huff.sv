module lzp_huff
  import lzp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  // assertion enable, high when left open
  input  logic        checks_on = 1'b1,
  input  logic        cost_start,
  input  logic        final_start,
  input  logic        build_parity,
  output logic        busy,
  output logic        cost_copied,
  output logic        cost_done,
  output logic        final_copied,
  output logic        final_done,
  output logic        ghist_copy_start,
  output logic        ghist_copy_half,
  input  logic        ghist_copy_valid,
  input  logic [5:0]  ghist_copy_word,
  input  logic [59:0] ghist_copy_data,
  input  logic        ghist_copy_done,
  output logic        fhist_copy_start,
  output logic        fhist_copy_half,
  input  logic        fhist_copy_valid,
  input  logic [5:0]  fhist_copy_word,
  input  logic [59:0] fhist_copy_data,
  input  logic        fhist_copy_done,
  output logic        cw_valid,
  output logic        cw_bank,
  output logic [5:0]  cw_word,
  output logic [19:0] cw_lengths,
  output logic        clen_valid,
  output logic [63:0] clen_data,
  input  logic        clen_ready
);

  localparam int COST_BUILD_CYCLES = 400;
  localparam int BURST_START = FINAL_BUILD_CYCLES - 22;
  localparam int LL_WORDS = HIST_DIST_WORD;
  localparam logic [7:0] CHILD_BASE = 8'd128;

  typedef enum logic [3:0] {
    STEP_IDLE,
    STEP_COPY,
    STEP_MERGE_LL,
    STEP_OVERLAP,
    STEP_DEPTH_DIST,
    STEP_SCAN,
    STEP_HOLD,
    STEP_BURST
  } step_t;

  step_t      step_q;
  logic       step_begin_q;
  logic       final_kind_q;
  logic       parity_q;
  logic [8:0] cycle_q;
  logic       step_next;

  // copy input stage
  logic        copy_valid_q;
  logic        scan_read_q;
  logic [5:0]  scan_read_word_q;
  logic        copy_last_q;

  // work memories
  logic        work0_en;
  logic        work0_we;
  logic [7:0]  work0_addr;
  logic [63:0] work0_wdata;
  logic [63:0] work0_rdata;
  logic        work1_en;
  logic        work1_we;
  logic [7:0]  work1_addr;
  logic [63:0] work1_wdata;
  logic [63:0] work1_rdata;

  lzp_sram_256x64 u_work0 (
    .clk  (clk),
    .en   (work0_en),
    .we   (work0_we),
    .addr (work0_addr),
    .wdata(work0_wdata),
    .rdata(work0_rdata)
  );

  lzp_sram_256x64 u_work1 (
    .clk  (clk),
    .en   (work1_en),
    .we   (work1_we),
    .addr (work1_addr),
    .wdata(work1_wdata),
    .rdata(work1_rdata)
  );

  // build control
  logic start;

  assign start = (cost_start || final_start) && !busy;

  // the wide tables are cleared a cycle after the start to keep the start inputs off their
  // fan-out. The first histogram word arrives two cycles later at the earliest.
  logic clear_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_q <= 1'b0;
    end else begin
      clear_q <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      final_kind_q <= 1'b0;
      cycle_q <= 9'd0;
    end else begin
      if (busy) begin
        cycle_q <= cycle_q + 9'd1;
        if (cost_done || final_done) begin
          busy <= 1'b0;
        end
      end else if (cost_start || final_start) begin
        busy <= 1'b1;
        final_kind_q <= !cost_start;
        cycle_q <= 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_q <= 1'b0;
    end else if (start) begin
      parity_q <= build_parity;
    end
  end

  assign cw_bank = parity_q;
  assign ghist_copy_half = parity_q;
  assign fhist_copy_half = parity_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ghist_copy_start <= 1'b0;
      fhist_copy_start <= 1'b0;
    end else begin
      ghist_copy_start <= start && cost_start;
      fhist_copy_start <= start && !cost_start;
    end
  end

  // histogram copy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_valid_q <= 1'b0;
      copy_last_q <= 1'b0;
      cost_copied <= 1'b0;
      final_copied <= 1'b0;
    end else begin
      copy_valid_q <= step_q == STEP_COPY && (final_kind_q ? fhist_copy_valid : ghist_copy_valid);
      copy_last_q <= step_q == STEP_COPY && (final_kind_q ? fhist_copy_done : ghist_copy_done);
      cost_copied <= step_q == STEP_COPY && !final_kind_q && ghist_copy_done;
      final_copied <= step_q == STEP_COPY && final_kind_q && fhist_copy_done;
    end
  end


  // symbol lanes of a histogram word
  function automatic logic [4:0] word_mask(input logic [5:0] word);
    if (word == 6'(LL_WORDS - 1)) begin
      return 5'b00001;
    end
    return 5'b11111;
  endfunction

  // scan pipeline signals used by the leaf sources
  logic        scan_data_valid_q;

  // one register takes the histogram words during the copy and the copied words during the scan
  logic [5:0]  word_index_q;
  logic [59:0] word_data_q;
  logic        update_valid;
  logic        update_scan;
  logic [59:0] update_counts;
  logic [5:0]  update_word;
  logic [5:0]  word_next;

  // the word's tree and symbol lanes are decoded before the register
  logic        word_ll_q;
  logic [4:0]  word_mask_q;

  assign word_next = step_q == STEP_COPY ? (final_kind_q ? fhist_copy_word : ghist_copy_word) : scan_read_word_q;

  always_ff @(posedge clk) begin
    if (step_q == STEP_COPY || scan_read_q) begin
      word_index_q <= word_next;
      word_ll_q <= word_next < 6'(LL_WORDS);
      word_mask_q <= word_mask(word_next);
    end
    if (step_q == STEP_COPY) begin
      word_data_q <= final_kind_q ? fhist_copy_data : ghist_copy_data;
    end else if (scan_read_q) begin
      word_data_q <= work0_rdata[59:0];
    end
  end

  assign update_valid = copy_valid_q || scan_data_valid_q;
  assign update_scan = scan_data_valid_q;
  assign update_counts = word_data_q;
  assign update_word = word_index_q;

  // leaf sources
  logic        runs_start;
  logic        ll_run_valid;
  logic [11:0] ll_run_weight;
  logic [8:0]  ll_run_left;
  logic [2:0]  ll_run_take;
  logic        ll_runs_done;
  logic [8:0]  ll_used;
  logic [44:0] ll_rank;
  logic        dist_run_valid;
  logic [11:0] dist_run_weight;
  logic [8:0]  dist_run_left;
  logic [2:0]  dist_run_take;
  logic        dist_runs_done;
  logic [8:0]  dist_used;
  logic [24:0] dist_rank;

  assign runs_start = step_begin_q && step_q == STEP_MERGE_LL;

  lzp_huff_leaves #(
    .ENTRY_BITS (9),
    .LARGE_SLOTS(32),
    .SLOT_BITS  (5)
  ) u_leaves_ll (
    .clk          (clk),
    .rst_n        (rst_n),
    .checks_on    (checks_on),
    .clear        (clear_q),
    .update_valid (update_valid && word_ll_q),
    .update_scan  (update_scan),
    .update_counts(update_counts),
    .update_mask  (word_mask_q),
    .runs_start   (runs_start),
    .run_valid    (ll_run_valid),
    .run_weight   (ll_run_weight),
    .run_left     (ll_run_left),
    .run_take     (ll_run_take),
    .runs_done    (ll_runs_done),
    .used_total   (ll_used),
    .scan_rank    (ll_rank)
  );

  lzp_huff_dist u_dist (
    .clk        (clk),
    .rst_n      (rst_n),
    .checks_on  (checks_on),
    .clear      (clear_q),
    .load_valid (update_valid && !update_scan && !word_ll_q),
    .load_word  (3'(update_word - 6'(LL_WORDS))),
    .load_counts(update_counts),
    .runs_start (runs_start),
    .run_valid  (dist_run_valid),
    .run_weight (dist_run_weight),
    .run_left   (dist_run_left),
    .run_take   (dist_run_take),
    .runs_done  (dist_runs_done),
    .used_total (dist_used),
    .scan_valid (update_valid && update_scan && !word_ll_q),
    .scan_word  (3'(update_word - 6'(LL_WORDS))),
    .scan_rank  (dist_rank)
  );

  // merge engine, distance tree after the literal/length tree, while the literal/length
  // bounds are read out; the distance queue never outgrows the recent nodes, so its queue
  // memory is left alone and its child table goes to the second work memory
  logic        merge_dist;
  logic [8:0]  merge_used;
  logic        merge_start;
  logic        merge_done;
  logic [2:0]  merge_take;
  logic        queue_en;
  logic        queue_we;
  logic [5:0]  queue_word;
  logic [59:0] queue_wdata;
  logic        child_we;
  logic [6:0]  child_word;
  logic [35:0] child_wdata;

  assign merge_dist = step_q == STEP_OVERLAP;
  assign merge_used = merge_dist ? dist_used : ll_used;
  assign merge_start = step_begin_q && (step_q == STEP_MERGE_LL || step_q == STEP_OVERLAP) && merge_used >= 9'd2;
  assign ll_run_take = merge_dist ? 3'd0 : merge_take;
  assign dist_run_take = merge_dist ? merge_take : 3'd0;

  lzp_huff_merge u_merge (
    .clk        (clk),
    .rst_n      (rst_n),
    .checks_on  (checks_on),
    .start      (merge_start),
    .merges     (merge_used - 9'd1),
    .run_valid  (merge_dist ? dist_run_valid : ll_run_valid),
    .run_weight (merge_dist ? dist_run_weight : ll_run_weight),
    .run_left   (merge_dist ? dist_run_left : ll_run_left),
    .run_take   (merge_take),
    .runs_done  (merge_dist ? dist_runs_done : ll_runs_done),
    .queue_en   (queue_en),
    .queue_we   (queue_we),
    .queue_word (queue_word),
    .queue_wdata(queue_wdata),
    .queue_rdata(work1_rdata[59:0]),
    .child_we   (child_we),
    .child_word (child_word),
    .child_wdata(child_wdata),
    .done       (merge_done)
  );

  // code-length bounds per tree
  logic        depth_dist;
  logic [8:0]  depth_used;
  logic        depth_start;
  logic        depth_done;
  logic        depth_re;
  logic [6:0]  depth_word;
  logic        bound_we;
  logic [3:0]  bound_index;
  logic [8:0]  bound_value;
  logic [8:0]  bound_ll_q [15];
  logic [4:0]  bound_dist_q [15];

  assign depth_dist = step_q == STEP_DEPTH_DIST;
  assign depth_used = depth_dist ? dist_used : ll_used;
  assign depth_start = step_begin_q && (step_q == STEP_OVERLAP || step_q == STEP_DEPTH_DIST) && depth_used >= 9'd2;

  lzp_huff_depth u_depth (
    .clk        (clk),
    .rst_n      (rst_n),
    .checks_on  (checks_on),
    .start      (depth_start),
    .merges     (depth_used - 9'd1),
    .leaves     (depth_used),
    .child_re   (depth_re),
    .child_word (depth_word),
    .child_rdata(depth_dist ? work1_rdata[35:0] : work0_rdata[35:0]),
    .bound_we   (bound_we),
    .bound_index(bound_index),
    .bound_value(bound_value),
    .done       (depth_done)
  );

  always_ff @(posedge clk) begin
    if (step_begin_q && step_q == STEP_OVERLAP) begin
      for (int index = 0; index < 15; index++) begin
        bound_ll_q[index] <= index == 0 ? ll_used : 9'd0;
      end
    end else if (bound_we && !depth_dist) begin
      for (int index = 0; index < 15; index++) begin
        if (bound_index == 4'(index)) begin
          bound_ll_q[index] <= bound_value;
        end
      end
    end
    if (step_begin_q && step_q == STEP_DEPTH_DIST) begin
      for (int index = 0; index < 15; index++) begin
        bound_dist_q[index] <= index == 0 ? dist_used[4:0] : 5'd0;
      end
    end else if (bound_we && depth_dist) begin
      for (int index = 0; index < 15; index++) begin
        if (bound_index == 4'(index)) begin
          bound_dist_q[index] <= bound_value[4:0];
        end
      end
    end
  end

  // step sequence
  logic [6:0] scan_index_q;
  logic       merge_finished_q;
  logic       depth_finished_q;
  logic       merge_finished;
  logic       depth_finished;

  assign merge_finished = merge_finished_q || merge_done || (step_begin_q && merge_used < 9'd2);
  assign depth_finished = depth_finished_q || depth_done || (step_begin_q && depth_used < 9'd2);

  always_ff @(posedge clk) begin
    if (!rst_n || step_next) begin
      merge_finished_q <= 1'b0;
      depth_finished_q <= 1'b0;
    end else begin
      merge_finished_q <= merge_finished;
      depth_finished_q <= depth_finished;
    end
  end

  always_comb begin
    step_next = 1'b0;
    case (step_q)
      STEP_COPY: step_next = copy_last_q;
      STEP_MERGE_LL: step_next = merge_finished;
      STEP_OVERLAP: step_next = merge_finished && depth_finished;
      STEP_DEPTH_DIST: step_next = depth_finished;
      STEP_SCAN: step_next = scan_index_q == 7'd69;
      default: step_next = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_q <= STEP_IDLE;
      step_begin_q <= 1'b0;
    end else begin
      step_begin_q <= 1'b0;
      if (start) begin
        step_q <= STEP_COPY;
        step_begin_q <= 1'b1;
      end else if (step_next) begin
        step_q <= step_t'(step_q + 4'd1);
        step_begin_q <= 1'b1;
      end else if (step_q == STEP_HOLD && final_kind_q && cycle_q == 9'(BURST_START - 1)) begin
        step_q <= STEP_BURST;
      end else if (cost_done || final_done) begin
        step_q <= STEP_IDLE;
      end
    end
  end

  // scan: read the copy, rank five symbols a cycle, look up their lengths
  logic        scan_issue;
  logic        scan_rank_valid_q;
  logic [5:0]  scan_rank_word_q;
  logic [4:0]  scan_rank_used_q;
  logic        scan_rank_dist_q;

  assign scan_issue = step_q == STEP_SCAN && scan_index_q < 7'd64;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      scan_index_q <= 7'd0;
      scan_read_q <= 1'b0;
      scan_data_valid_q <= 1'b0;
      scan_rank_valid_q <= 1'b0;
    end else begin
      if (step_q == STEP_SCAN) begin
        scan_index_q <= scan_index_q + 7'd1;
      end
      scan_read_q <= scan_issue;
      scan_data_valid_q <= scan_read_q;
      scan_rank_valid_q <= scan_data_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_issue) begin
      scan_read_word_q <= scan_index_q[5:0];
    end
    if (scan_data_valid_q) begin
      scan_rank_word_q <= word_index_q;
      scan_rank_dist_q <= !word_ll_q;
      for (int lane = 0; lane < 5; lane++) begin
        scan_rank_used_q[lane] <= word_mask_q[lane] && word_data_q[12 * lane +: 12] != 12'd0;
      end
    end
  end

  // a symbol of rank r gets the number of bounds above r as its length
  logic        rank_dist;
  logic [3:0]  lane_length [5];

  assign rank_dist = scan_rank_dist_q;

  always_comb begin
    for (int lane = 0; lane < 5; lane++) begin
      logic [8:0] rank;
      logic [3:0] length;
      rank = rank_dist ? {4'd0, dist_rank[5 * lane +: 5]} : ll_rank[9 * lane +: 9];
      length = 4'd0;
      for (int index = 0; index < 15; index++) begin
        if (rank < (rank_dist ? {4'd0, bound_dist_q[index]} : bound_ll_q[index])) begin
          length = length + 4'd1;
        end
      end
      if (!scan_rank_used_q[lane]) begin
        length = final_kind_q ? 4'd0 : 4'd15;
      end
      lane_length[lane] = length;
    end
  end

  logic       lengths_valid_q;
  logic [5:0] lengths_word_q;
  logic [19:0] lengths_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lengths_valid_q <= 1'b0;
    end else begin
      lengths_valid_q <= scan_rank_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_rank_valid_q) begin
      lengths_word_q <= scan_rank_word_q;
      for (int lane = 0; lane < 5; lane++) begin
        lengths_q[4 * lane +: 4] <= lane_length[lane];
      end
    end
  end

  // cost table writes
  assign cw_valid = lengths_valid_q && !final_kind_q;
  assign cw_word = lengths_word_q;
  assign cw_lengths = lengths_q;

  // code-length beats, packed into the second work memory
  logic [79:0] pack_q;
  logic [4:0]  pack_fill_q;
  logic [4:0]  beat_index_q;
  logic [79:0] pack_merged;
  logic [4:0]  pack_total;
  logic        beat_full;
  logic        beat_we_q;
  logic [4:0]  beat_addr_q;
  logic [63:0] beat_data_q;

  always_comb begin
    logic [2:0] lanes;
    lanes = lengths_word_q == 6'(LL_WORDS - 1) ? 3'd1 : 3'd5;
    pack_merged = pack_q;
    for (int lane = 0; lane < 5; lane++) begin
      for (int nibble = lane; nibble < 20; nibble++) begin
        if (3'(lane) < lanes && {1'b0, pack_fill_q} == 6'(nibble - lane)) begin
          pack_merged[4 * nibble +: 4] = lengths_q[4 * lane +: 4];
        end
      end
    end
    pack_total = pack_fill_q + 5'(lanes);
    beat_full = pack_total >= 5'd16 || lengths_word_q == 6'd63;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear_q) begin
      pack_q <= 80'd0;
      pack_fill_q <= 5'd0;
      beat_index_q <= 5'd0;
      beat_we_q <= 1'b0;
    end else begin
      beat_we_q <= lengths_valid_q && final_kind_q && beat_full;
      if (lengths_valid_q && final_kind_q) begin
        if (beat_full) begin
          pack_q <= {64'd0, pack_merged[79:64]};
          pack_fill_q <= pack_total - 5'd16;
          beat_index_q <= beat_index_q + 5'd1;
        end else begin
          pack_q <= pack_merged;
          pack_fill_q <= pack_total;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lengths_valid_q && beat_full) begin
      beat_addr_q <= beat_index_q;
      beat_data_q <= pack_merged[63:0];
    end
  end

  // code-length stream from the second work memory
  logic [4:0]  burst_index_q;
  logic        burst_read_q;
  logic [63:0] burst_buffer_q [2];
  logic [1:0]  burst_count_q;
  logic        burst_issue;
  logic        burst_pop;
  logic [4:0]  burst_popped_q;

  assign burst_pop = clen_valid && clen_ready;
  assign burst_issue = step_q == STEP_BURST && burst_index_q != 5'd20
    && 2'(burst_count_q + {1'b0, burst_read_q} - {1'b0, burst_pop}) < 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n || clear_q) begin
      burst_index_q <= 5'd0;
      burst_read_q <= 1'b0;
      burst_count_q <= 2'd0;
      burst_popped_q <= 5'd0;
    end else begin
      burst_read_q <= burst_issue;
      if (burst_issue) begin
        burst_index_q <= burst_index_q + 5'd1;
      end
      burst_count_q <= burst_count_q + {1'b0, burst_read_q} - {1'b0, burst_pop};
      if (burst_pop) begin
        burst_popped_q <= burst_popped_q + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (burst_pop) begin
      burst_buffer_q[0] <= burst_buffer_q[1];
    end
    if (burst_read_q) begin
      if (burst_count_q == 2'd0 || (burst_count_q == 2'd1 && burst_pop)) begin
        burst_buffer_q[0] <= work1_rdata;
      end else begin
        burst_buffer_q[1] <= work1_rdata;
      end
    end
  end

  assign clen_valid = burst_count_q != 2'd0;
  assign clen_data = burst_buffer_q[0];

  // done pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cost_done <= 1'b0;
      final_done <= 1'b0;
    end else begin
      cost_done <= busy && !final_kind_q && !cost_done && cycle_q == 9'(COST_BUILD_CYCLES - 1);
      final_done <= burst_pop && burst_popped_q == 5'(CLEN_BEATS - 1);
    end
  end

  // memory ports
  always_comb begin
    work0_en = 1'b0;
    work0_we = 1'b0;
    work0_addr = {2'b00, scan_index_q[5:0]};
    work0_wdata = {4'd0, word_data_q};
    case (step_q)
      STEP_COPY: begin
        work0_en = copy_valid_q;
        work0_we = 1'b1;
        work0_addr = {2'b00, word_index_q};
      end
      STEP_MERGE_LL: begin
        work0_en = child_we;
        work0_we = 1'b1;
        work0_addr = CHILD_BASE + {1'b0, child_word};
        work0_wdata = {28'd0, child_wdata};
      end
      STEP_OVERLAP: begin
        work0_en = depth_re;
        work0_addr = CHILD_BASE + {1'b0, depth_word};
      end
      default: begin
        work0_en = scan_issue;
      end
    endcase
  end

  always_comb begin
    work1_en = 1'b0;
    work1_we = 1'b0;
    work1_addr = {3'd0, burst_index_q};
    work1_wdata = {4'd0, queue_wdata};
    case (step_q)
      STEP_MERGE_LL: begin
        work1_en = queue_en;
        work1_we = queue_we;
        work1_addr = {2'b00, queue_word};
      end
      STEP_OVERLAP: begin
        work1_en = child_we;
        work1_we = 1'b1;
        work1_addr = CHILD_BASE + {1'b0, child_word};
        work1_wdata = {28'd0, child_wdata};
      end
      STEP_DEPTH_DIST: begin
        work1_en = depth_re;
        work1_addr = CHILD_BASE + {1'b0, depth_word};
      end
      default: begin
        if (beat_we_q) begin
          work1_en = 1'b1;
          work1_we = 1'b1;
          work1_addr = {3'd0, beat_addr_q};
          work1_wdata = beat_data_q;
        end else begin
          work1_en = burst_issue;
        end
      end
    endcase
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(cost_start && final_start))
        else $error("lzp_huff: cost and final build requested together");
      assert (!((cost_start || final_start) && busy))
        else $error("lzp_huff: build requested while busy");
      if (busy && !final_kind_q && cycle_q == 9'(COST_BUILD_CYCLES - 1)) begin
        assert (step_q == STEP_HOLD && !lengths_valid_q)
          else $error("lzp_huff: cost build over %0d cycles", COST_BUILD_CYCLES);
      end
      // the cycle count wraps while a stalled beat stream holds the build, so check only before the stream
      if (busy && final_kind_q && step_q != STEP_BURST && cycle_q == 9'(BURST_START - 1)) begin
        assert (step_q == STEP_HOLD && !beat_we_q)
          else $error("lzp_huff: final build late for its code-length stream");
      end
      if (copy_valid_q) begin
        assert (step_q == STEP_COPY)
          else $error("lzp_huff: copy word outside a copy");
      end
    end
  end

endmodule
