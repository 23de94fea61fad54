`timescale 1ns / 1ps

module lzp_sched_tb;

  import lzp_pkg::*;

  localparam int SPACING = BLOCK_SPACING;
  localparam int GREEDY_LATENCY = 4;
  localparam int COPY_CYCLES = 66;
  localparam int FINAL_CYCLES = FINAL_BUILD_CYCLES;
  localparam int DP_LATENCY = 4;
  localparam int DP_TAIL = 9;
  localparam int TRACE_LATENCY = 6;

  // stream ends after full blocks in test stream_end
  localparam int STREAM_ENDS [6] = '{16, 8, 1, 150, 163, 600};

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  string test_name;
  int    seed;
  int    target_blocks;

  // test options
  bit    random_latency;
  bit    input_stalls;
  bit    output_stalls;
  bit    short_blocks;
  bit    toggle_enable;
  bit    mid_resets;
  bit    long_stalls;
  int    cost_cycles;
  int    plan [$];
  int    plan_index;
  int    stream_end;

  always #0.625 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // scheduler ports
  logic        enable;
  logic        hist_ready;
  logic        start_ok;
  logic        greedy_parity;
  logic        block_begin;
  logic [11:0] accepted;
  logic        in_pass;
  logic        stalled;
  logic        greedy_done;
  logic [11:0] greedy_len;
  logic        greedy_last;
  logic        cost_start;
  logic        final_start;
  logic        build_parity;
  logic        huff_busy;
  logic        cost_copied;
  logic        cost_done;
  logic        final_copied;
  logic        final_done;
  logic        dp_start;
  logic        dp_parity;
  logic [11:0] dp_len;
  logic        dp_pos0;
  logic        dp_done;
  logic        tr_start;
  logic        tr_parity;
  logic [11:0] tr_len;
  logic        tr_last;
  logic        tr_done;
  logic        eob_sent;
  logic        beats_allowed;
  logic        idle;
  logic [31:0] blocks;

  lzp_sched dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .enable       (enable),
    .hist_ready   (hist_ready),
    .start_ok     (start_ok),
    .greedy_parity(greedy_parity),
    .block_begin  (block_begin),
    .accepted     (accepted),
    .in_pass      (in_pass),
    .stalled      (stalled),
    .greedy_done  (greedy_done),
    .greedy_len   (greedy_len),
    .greedy_last  (greedy_last),
    .cost_start   (cost_start),
    .final_start  (final_start),
    .build_parity (build_parity),
    .huff_busy    (huff_busy),
    .cost_copied  (cost_copied),
    .cost_done    (cost_done),
    .final_copied (final_copied),
    .final_done   (final_done),
    .dp_start     (dp_start),
    .dp_parity    (dp_parity),
    .dp_len       (dp_len),
    .dp_pos0      (dp_pos0),
    .dp_done      (dp_done),
    .tr_start     (tr_start),
    .tr_parity    (tr_parity),
    .tr_len       (tr_len),
    .tr_last      (tr_last),
    .tr_done      (tr_done),
    .eob_sent     (eob_sent),
    .beats_allowed(beats_allowed),
    .idle         (idle),
    .blocks       (blocks)
  );

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // histogram clear after reset
  int clear_count;

  always @(posedge clk) begin
    if (!rst_n) begin
      clear_count <= 0;
      hist_ready <= 1'b0;
    end else if (clear_count < 128) begin
      clear_count <= clear_count + 1;
    end else begin
      hist_ready <= 1'b1;
    end
  end

  // candidate source and input unit
  logic cand_ready;
  logic cand_valid;
  logic fire;
  int   since_begin;
  int   position;
  int   current_len;
  int   source_wait;
  int   stall_at;
  int   stall_left;
  int   idle_cycles;
  int   ready_low;
  int   ready_low_last;
  bit   pass_active;
  int   blocks_planned;

  assign fire = cand_valid && cand_ready;

  logic last_fire;

  assign last_fire = fire && (position == current_len - 1);

  // a planned length is taken when its block starts, and the reset cycles only look at it
  function automatic int plan_length();
    if (plan_index < plan.size()) begin
      return plan[plan_index];
    end
    if (short_blocks && (($urandom % 4) == 0)) begin
      return random_range(1, BLOCK_POSITIONS);
    end
    return BLOCK_POSITIONS;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      cand_ready <= 1'b0;
      cand_valid <= 1'b0;
      since_begin <= SPACING;
      position <= 0;
      source_wait <= -1;
      stall_left <= 0;
      stall_at <= -1;
      pass_active <= 1'b0;
      block_begin <= 1'b0;
      in_pass <= 1'b0;
      accepted <= 12'd0;
      idle_cycles <= 0;
      stalled <= 1'b0;
      blocks_planned <= 0;
      current_len <= plan_length();
    end else begin
      block_begin <= 1'b0;

      // spacing counted from the first accepted position
      if (fire && (position == 0)) begin
        since_begin <= 1;
      end else if (since_begin < SPACING) begin
        since_begin <= since_begin + 1;
      end

      // ready
      if (!pass_active && !(fire && position == 0)) begin
        cand_ready <= start_ok && hist_ready && (since_begin >= SPACING - 1) && (blocks_planned < target_blocks);
      end
      if (last_fire) begin
        cand_ready <= 1'b0;
      end

      // source with a latency after ready and optional long stalls
      if (!pass_active && !cand_valid) begin
        if (cand_ready && source_wait < 0) begin
          if (random_latency) begin
            source_wait <= random_range(0, 19);
          end else begin
            cand_valid <= 1'b1;
          end
        end else if (source_wait == 0) begin
          cand_valid <= 1'b1;
          source_wait <= -1;
        end else if (source_wait > 0) begin
          source_wait <= source_wait - 1;
        end
      end
      if (pass_active && (stall_left > 0)) begin
        stall_left <= stall_left - 1;
        if (stall_left == 1) begin
          cand_valid <= 1'b1;
        end
      end

      // acceptance
      if (fire) begin
        if (position == 0) begin
          blocks_planned <= blocks_planned + 1;
          block_begin <= 1'b1;
          pass_active <= 1'b1;
          in_pass <= 1'b1;
          stall_at <= input_stalls && (($urandom % 3) == 0) ? random_range(BLOCK_POSITIONS - 400, BLOCK_POSITIONS - 2) : -1;
        end
        accepted <= 12'(position + 1);
        if (last_fire) begin
          plan_index = plan_index + 1;
          current_len <= plan_length();
          position <= 0;
          pass_active <= 1'b0;
          in_pass <= 1'b0;
          cand_valid <= !random_latency;
        end else begin
          position <= position + 1;
          if ((position + 1 == stall_at) && (position + 1 < current_len)) begin
            cand_valid <= 1'b0;
            stall_left <= 5000;
          end
        end
      end

      // stall flag
      if (!pass_active || fire) begin
        idle_cycles <= 0;
        stalled <= 1'b0;
      end else begin
        idle_cycles <= idle_cycles + 1;
        if (idle_cycles + 1 >= INPUT_STALL_CYCLES) begin
          stalled <= 1'b1;
        end
      end
    end
  end

  // greedy pass: done a few cycles after its last position
  logic [GREEDY_LATENCY-1:0] last_pipe;
  int   len_pipe [GREEDY_LATENCY];
  bit   stream_pipe [GREEDY_LATENCY];

  always @(posedge clk) begin
    if (!rst_n) begin
      last_pipe <= '0;
      greedy_done <= 1'b0;
    end else begin
      last_pipe <= {last_pipe[GREEDY_LATENCY-2:0], last_fire};
      len_pipe[0] <= position + 1;
      stream_pipe[0] <= (current_len < BLOCK_POSITIONS);
      for (int stage = 1; stage < GREEDY_LATENCY; stage++) begin
        len_pipe[stage] <= len_pipe[stage - 1];
        stream_pipe[stage] <= stream_pipe[stage - 1];
      end
      greedy_done <= last_pipe[GREEDY_LATENCY-1];
      greedy_len <= 12'(len_pipe[GREEDY_LATENCY-1]);
      greedy_last <= stream_pipe[GREEDY_LATENCY-1];
    end
  end

  // builder: fixed copy time, cost build 400 to 440, final build 460 plus code-length stalls
  int build_timer;
  int build_length;
  bit build_final;
  bit beat_phase;
  bit beat_held;

  // the last CLEN_BEATS cycles of a final build each transfer a beat, and the top level
  // blocks that transfer while beats_allowed is low
  assign beat_phase = huff_busy && build_final && (build_timer >= build_length - CLEN_BEATS) && (build_timer <= build_length - 1);
  assign beat_held = beat_phase && !beats_allowed;

  always @(posedge clk) begin
    cost_copied <= 1'b0;
    cost_done <= 1'b0;
    final_copied <= 1'b0;
    final_done <= 1'b0;
    if (!rst_n) begin
      huff_busy <= 1'b0;
      build_timer <= 0;
    end else if (cost_start || final_start) begin
      huff_busy <= 1'b1;
      build_timer <= 1;
      build_final <= final_start;
      if (final_start) begin
        build_length <= FINAL_CYCLES + (output_stalls && (($urandom % 3) == 0) ? random_range(1, long_stalls ? 9000 : 3000) : 0);
      end else begin
        build_length <= (cost_cycles > 0) ? cost_cycles : random_range(400, 440);
      end
    end else if (huff_busy && !beat_held) begin
      build_timer <= build_timer + 1;
      if (build_timer == COPY_CYCLES) begin
        cost_copied <= !build_final;
        final_copied <= build_final;
      end
      if (build_timer == build_length - 1) begin
        cost_done <= !build_final;
        final_done <= build_final;
      end
      if (build_timer == build_length) begin
        huff_busy <= 1'b0;
      end
    end
  end

  // walk: reads n-1 down to 0, then finishes its pipeline
  int  dp_timer;
  int  dp_n;
  bit  dp_busy;

  always @(posedge clk) begin
    dp_pos0 <= 1'b0;
    dp_done <= 1'b0;
    if (!rst_n) begin
      dp_busy <= 1'b0;
    end else if (dp_start) begin
      dp_busy <= 1'b1;
      dp_timer <= 1;
      dp_n <= dp_len;
    end else if (dp_busy) begin
      dp_timer <= dp_timer + 1;
      if (dp_timer == DP_LATENCY + dp_n - 2) begin
        dp_pos0 <= 1'b1;
      end
      if (dp_timer == DP_LATENCY + dp_n - 2 + DP_TAIL) begin
        dp_done <= 1'b1;
        dp_busy <= 1'b0;
      end
    end
  end

  // traceback: n + 1 tokens, latency, and holds of up to 64 cycles
  int  tr_timer;
  int  tr_length;
  int  tr_hold;
  bit  tr_busy;

  // token port: eob_sent comes with tr_done when tok_ready is high. A count hold at the end of
  // the traceback lets it come a few cycles before tr_done, and a tok_ready stall keeps the
  // token in the output stage long after it.
  int  eob_offset;
  int  eob_wait;
  bit  eob_early;

  always @(posedge clk) begin
    tr_done <= 1'b0;
    eob_sent <= 1'b0;
    if (!rst_n) begin
      tr_busy <= 1'b0;
      eob_wait <= -1;
    end else begin
      if (tr_start) begin
        tr_hold = output_stalls ? random_range(0, 64) : 0;
        tr_busy <= 1'b1;
        tr_timer <= 1;
        eob_early <= 1'b0;
        tr_length <= tr_len + 1 + TRACE_LATENCY + tr_hold + ((long_stalls && (($urandom % 3) == 0)) ? random_range(1, 9000) : 0);
        if (!output_stalls) begin
          eob_offset <= 0;
        end else if (($urandom % 4) == 0) begin
          eob_offset <= -random_range(0, (tr_hold < 8) ? tr_hold : 8);
        end else begin
          eob_offset <= random_range(0, 64) + ((long_stalls && (($urandom % 3) == 0)) ? random_range(1, 9000) : 0);
        end
      end else if (tr_busy) begin
        tr_timer <= tr_timer + 1;
        if ((eob_offset < 0) && (tr_timer == tr_length - 1 + eob_offset) && (eob_wait < 0)) begin
          eob_sent <= 1'b1;
          eob_early <= 1'b1;
        end

        // the output stage holds two words, so this end-of-block token waits for the previous one
        if ((tr_timer >= tr_length - 1) && (eob_wait < 0)) begin
          tr_done <= 1'b1;
          tr_busy <= 1'b0;
          if ((eob_offset <= 0) && !eob_early) begin
            eob_sent <= 1'b1;
          end else if (eob_offset > 0) begin
            eob_wait <= eob_offset - 1;
          end
        end
      end

      if (eob_wait == 0) begin
        eob_sent <= 1'b1;
        eob_wait <= -1;
      end else if (eob_wait > 0) begin
        eob_wait <= eob_wait - 1;
      end
    end
  end

  // scoreboard: block numbers at every stage event
  int n_begin;
  int n_greedy;
  int n_cost_start;
  int n_cost_copy;
  int n_cost_done;
  int n_final_start;
  int n_final_copy;
  int n_final_done;
  int n_dp_start;
  int n_dp_pos0;
  int n_dp_done;
  int n_tr_start;
  int n_tr_done;
  int n_eob_sent;
  int greedy_len_seen [int];
  bit greedy_last_seen [int];
  int greedy_done_cycle;
  int cost_wait;
  int cost_wait_max;
  int completions [$];
  int low_times [$];
  int ready_fall_cycle;
  bit ready_was;
  int total_done;
  bit admit_before;
  bit admit_now;
  int ready_rise_cycle;
  bit builder_idle;
  int cost_ready_cycles;
  int final_ready_cycles;
  int dp_ready_cycles;
  int tr_ready_cycles;
  int latency_max;
  int begin_cycles [$];
  int latencies [$];

  task automatic fail(string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    errors++;
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      n_begin = 0;
      n_greedy = 0;
      n_cost_start = 0;
      n_cost_copy = 0;
      n_cost_done = 0;
      n_final_start = 0;
      n_final_copy = 0;
      n_final_done = 0;
      n_dp_start = 0;
      n_dp_pos0 = 0;
      n_dp_done = 0;
      n_tr_start = 0;
      n_tr_done = 0;
      n_eob_sent = 0;
      greedy_len_seen.delete();
      greedy_last_seen.delete();
      completions.delete();
      begin_cycles.delete();
      latencies.delete();
      ready_was = 1'b0;
      admit_before = 1'b0;
      cost_ready_cycles = 0;
      final_ready_cycles = 0;
      dp_ready_cycles = 0;
      tr_ready_cycles = 0;
    end else begin
      // block count
      if (blocks != 32'(n_final_done)) fail($sformatf("blocks %0d, expected %0d", blocks, n_final_done));

      // idle only when every block has completed
      if (idle && (n_begin != n_final_done)) fail("idle with blocks in flight");

      // beats only while fewer final builds have finished than end-of-block tokens have left
      if (beats_allowed !== (n_eob_sent > n_final_done)) fail($sformatf("beats_allowed %b with %0d end-of-block tokens sent and %0d final builds done", beats_allowed, n_eob_sent, n_final_done));

      // admission as the scheduler sees this cycle, checked against the next cycle's start
      admit_now = ((n_greedy == n_cost_start) || (n_cost_start - n_final_start >= 3)) && (in_pass ? ((accepted < 12'(BLOCK_POSITIONS - FINAL_CYCLES)) || stalled) : ((n_begin == n_greedy) || (n_greedy - n_final_start >= 3)));

      // pass of block k
      if (block_begin) begin
        if (n_dp_pos0 < n_begin - 1) fail($sformatf("pass %0d began before walk %0d read position 0", n_begin, n_begin - 2));
        if (n_cost_copy < n_begin) fail($sformatf("pass %0d began before cost build %0d copied", n_begin, n_begin - 1));
        begin_cycles.push_back(cycle);
        n_begin++;
      end
      if (fire && (greedy_parity != 1'(n_greedy % 2))) fail($sformatf("greedy parity %0d in pass %0d", greedy_parity, n_greedy));
      if (greedy_done) begin
        greedy_len_seen[n_greedy] = greedy_len;
        greedy_last_seen[n_greedy] = greedy_last;
        if (greedy_parity != 1'(n_greedy % 2)) fail("greedy parity at the end of a pass");
        n_greedy++;
        greedy_done_cycle = cycle;
      end

      // builder
      if (cost_start) begin
        if (n_greedy <= n_cost_start) fail($sformatf("cost build %0d before its pass", n_cost_start));
        if (build_parity != 1'(n_cost_start % 2)) fail("cost build parity");
        if (n_dp_done < n_cost_start - 1) fail($sformatf("cost build %0d while walk %0d reads its bank", n_cost_start, n_cost_start - 2));
        cost_wait = cycle - greedy_done_cycle;
        if (cost_wait > cost_wait_max) cost_wait_max = cost_wait;
        n_cost_start++;
      end
      if (final_start) begin
        if (n_tr_done <= n_final_start) fail($sformatf("final build %0d before its traceback", n_final_start));
        if (build_parity != 1'(n_final_start % 2)) fail("final build parity");
        if (!admit_before) fail($sformatf("final build %0d admitted against the rule", n_final_start));
        n_final_start++;
      end
      if ((cost_start || final_start) && huff_busy) fail("builder started while busy");
      if (cost_copied) n_cost_copy++;
      if (cost_done) n_cost_done++;
      if (final_copied) n_final_copy++;
      if (final_done) begin
        if (n_eob_sent <= n_final_done) fail($sformatf("block %0d complete before its end-of-block token left", n_final_done));
        n_final_done++;
        total_done++;
        completions.push_back(cycle);
        latencies.push_back(cycle - begin_cycles[n_final_done - 1]);
      end

      // walk
      if (dp_start) begin
        if (n_cost_done <= n_dp_start) fail($sformatf("walk %0d before its cost build", n_dp_start));
        if (n_dp_done != n_dp_start) fail($sformatf("walk %0d before walk %0d ended", n_dp_start, n_dp_start - 1));
        if (n_tr_done < n_dp_start - 1) fail($sformatf("walk %0d before traceback %0d freed its choice bank", n_dp_start, n_dp_start - 2));
        if (dp_parity != 1'(n_dp_start % 2)) fail("walk parity");
        if (dp_len != 12'(greedy_len_seen[n_dp_start])) fail($sformatf("walk %0d length %0d, expected %0d", n_dp_start, dp_len, greedy_len_seen[n_dp_start]));
        n_dp_start++;
      end
      if (dp_busy && (dp_parity != 1'((n_dp_start - 1) % 2))) fail("walk parity changed during the walk");
      if (dp_pos0) n_dp_pos0++;
      if (dp_done) n_dp_done++;

      // traceback
      if (tr_start) begin
        if (n_dp_done <= n_tr_start) fail($sformatf("traceback %0d before its walk", n_tr_start));
        if (n_tr_done != n_tr_start) fail("traceback before the previous one ended");
        if (n_final_copy < n_tr_start - 1) fail($sformatf("traceback %0d before final build %0d copied", n_tr_start, n_tr_start - 2));
        if (tr_parity != 1'(n_tr_start % 2)) fail("traceback parity");
        if (tr_len != 12'(greedy_len_seen[n_tr_start])) fail($sformatf("traceback %0d length %0d, expected %0d", n_tr_start, tr_len, greedy_len_seen[n_tr_start]));
        if (tr_last != greedy_last_seen[n_tr_start]) fail($sformatf("traceback %0d last flag", n_tr_start));
        n_tr_start++;
      end
      if (tr_busy && (tr_parity != 1'((n_tr_start - 1) % 2))) fail("traceback parity changed during the traceback");
      if (tr_done) n_tr_done++;
      if (eob_sent) begin
        if (n_eob_sent >= n_tr_start) fail($sformatf("end-of-block token %0d without a traceback", n_eob_sent));
        n_eob_sent++;
      end

      // low time of the input ready between blocks
      if (ready_was && !cand_ready && !pass_active) begin
        ready_fall_cycle = cycle;
      end
      if (!ready_was && cand_ready && (ready_fall_cycle > 0)) begin
        low_times.push_back(cycle - ready_fall_cycle);
      end
      if (!ready_was && cand_ready) begin
        ready_rise_cycle = cycle;
      end
      if (fire && (position == 0) && (cycle - ready_rise_cycle > latency_max)) begin
        latency_max = cycle - ready_rise_cycle;
      end
      ready_was = cand_ready;

      admit_before = admit_now;

      // every start comes within a few cycles of its conditions
      builder_idle = !huff_busy && !cost_start && !final_start && (n_cost_start == n_cost_done) && (n_final_start == n_final_done);
      cost_ready_cycles = (builder_idle && (n_greedy > n_cost_start) && (n_dp_done >= n_cost_start - 1)) ? cost_ready_cycles + 1 : 0;
      final_ready_cycles = (builder_idle && admit_now && (n_tr_done > n_final_start)) ? final_ready_cycles + 1 : 0;
      dp_ready_cycles = (!dp_start && (n_cost_done > n_dp_start) && (n_dp_done == n_dp_start) && (n_tr_done >= n_dp_start - 1)) ? dp_ready_cycles + 1 : 0;
      tr_ready_cycles = (!tr_start && (n_dp_done > n_tr_start) && (n_tr_done == n_tr_start) && (n_final_copy >= n_tr_start - 1)) ? tr_ready_cycles + 1 : 0;
      if (cost_ready_cycles > 3) fail("cost build held without a reason");
      if (final_ready_cycles > 3) fail("final build held without a reason");
      if (dp_ready_cycles > 3) fail("walk held without a reason");
      if (tr_ready_cycles > 3) fail("traceback held without a reason");
    end
  end

  // enable toggling
  always @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b1;
    end else if (toggle_enable && (($urandom % 4000) == 0)) begin
      enable <= !enable;
    end else if (!toggle_enable) begin
      enable <= 1'b1;
    end
  end

  // watchdog and stimulus
  int  limit;
  int  interval;
  int  interval_min;
  int  interval_max;
  int  low_sum;
  int  low_count;
  int  resets_left;
  bit  reset_now;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "steady";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cost=%d", cost_cycles)) cost_cycles = 0;
    void'($urandom(seed));
    target_blocks = 24;
    random_latency = 1'b0;
    input_stalls = 1'b0;
    output_stalls = 1'b0;
    short_blocks = 1'b0;
    toggle_enable = 1'b0;
    mid_resets = 1'b0;
    long_stalls = 1'b0;
    cost_wait_max = 0;
    latency_max = 0;
    total_done = 0;
    case (test_name)
      "steady": begin
        if (cost_cycles == 0) cost_cycles = 440;
      end
      "latency": begin
        random_latency = 1'b1;
        if (cost_cycles == 0) cost_cycles = 440;
      end
      "stalls": begin
        input_stalls = 1'b1;
        output_stalls = 1'b1;
        short_blocks = 1'b1;
        toggle_enable = 1'b1;
        target_blocks = 20;
      end
      "backpressure": begin
        output_stalls = 1'b1;
        long_stalls = 1'b1;
        target_blocks = 20;
      end
      "stream_end": begin
        // full blocks, then a stream end of a few positions and a new stream
        if (cost_cycles == 0) cost_cycles = 400;
        if ($value$plusargs("end=%d", stream_end)) begin
          repeat (4) plan.push_back(BLOCK_POSITIONS);
          plan.push_back(stream_end);
        end else begin
          foreach (STREAM_ENDS[index]) begin
            repeat (4) plan.push_back(BLOCK_POSITIONS);
            plan.push_back(STREAM_ENDS[index]);
          end
        end
        repeat (4) plan.push_back(BLOCK_POSITIONS);
        target_blocks = plan.size();
      end
      "reset": begin
        short_blocks = 1'b1;
        output_stalls = 1'b1;
        mid_resets = 1'b1;
        target_blocks = 10;
      end
      default: begin
        $fatal(1, "BENCH FAIL unknown test %s", test_name);
      end
    endcase

    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;

    // resets at random points in mid-traffic
    if (mid_resets) begin
      for (int index = 0; index < 3; index++) begin
        repeat (random_range(500, 9000)) @(posedge clk);
        $display("reset at cycle %0d with %0d blocks done", cycle, n_final_done);
        rst_n <= 1'b0;
        repeat (random_range(2, 6)) @(posedge clk);
        rst_n <= 1'b1;
        @(posedge clk);
        @(posedge clk);
        if (blocks != 32'd0) fail("blocks not cleared by reset");
        if (!idle) fail("idle low after reset");
        if (start_ok || cost_start || final_start || dp_start || tr_start) fail("start output high after reset");
      end
    end

    limit = 3000000;
    while ((n_final_done < target_blocks) && (cycle < limit)) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    if (n_final_done < target_blocks) fail($sformatf("only %0d of %0d blocks completed", n_final_done, target_blocks));
    if (!idle) fail("not idle after the last block");

    // steady-state figures from the second half of the run, before the input ends
    interval_min = 1 << 30;
    interval_max = 0;
    for (int index = completions.size() / 2; index < completions.size() - 3; index++) begin
      interval = completions[index] - completions[index - 1];
      if (interval < interval_min) interval_min = interval;
      if (interval > interval_max) interval_max = interval;
    end
    low_sum = 0;
    low_count = 0;
    for (int index = low_times.size() / 2; index < low_times.size(); index++) begin
      low_sum += low_times[index];
      low_count++;
    end
    $display("test %s: %0d blocks, completion interval %0d to %0d cycles, cand_ready low %0d cycles between blocks, source latency %0d cycles at most, cost build wait %0d cycles at most",
             test_name, n_final_done, interval_min, interval_max, (low_count > 0) ? low_sum / low_count : 0, latency_max, cost_wait_max);
    if (test_name == "steady") begin
      if ((interval_min != SPACING) || (interval_max != SPACING)) fail("steady-state interval is not the block spacing");
      if (cost_wait_max > 2) fail("cost build waited");
      $display("FIGURE block_cycles %0d", interval_max);
    end
    // no block completes later after its first position than block 0, whose final build
    // follows the cost build of block 2 as in steady state
    if (test_name == "stream_end") begin
      foreach (latencies[index]) begin
        if (latencies[index] > latencies[0]) fail($sformatf("block %0d of %0d positions completed %0d cycles after its first position, block 0 after %0d",
                                                            index, greedy_len_seen[index], latencies[index], latencies[0]));
      end
    end
    if (test_name == "latency") begin
      if (cost_wait_max > 2) fail("cost build waited for a final build");
      if (interval_max > SPACING + latency_max) fail("interval beyond spacing and source latency");
    end
    if (errors != 0) begin
      $fatal(1, "BENCH FAIL %0d errors", errors);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
