module einbeck_lzp_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import lzp_tb_pkg::*;

  localparam int NUM_CAND = 6;
  localparam int TOKEN_BOUND = 900;
  localparam int CLEN_BEATS = 20;
  localparam int FILL_COMPLETIONS = 2;
  localparam int RESET_GRACE = 4;
  localparam int HIST_CLEAR_CYCLES = 128;
  localparam int CTRL_SETTLE_CYCLES = 14 * 8 + 8;
  localparam int BLOCKS_LAG_CYCLES = 16 * 8 + 8;
  localparam int PROGRESS_LIMIT = 20000;
  localparam int BLOCK_SPACING = 2290;
  localparam int SWEEP_CYCLES = 96;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real MIN_RESET_NS = 40.0;
  localparam real EDGE_OFFSET_NS = 0.2;
  localparam real APB_DRIVE_NS = 1.0;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_BLOCKS = 12'h008;
  localparam logic [11:0] ADDR_REVISION = 12'h00c;

  typedef enum int {
    SOURCE_FULL,
    SOURCE_RANDOM,
    SOURCE_LATENCY
  } source_mode_t;

  typedef enum int {
    RESET_CORE,
    RESET_APB,
    RESET_BOTH
  } reset_kind_t;

  // ports
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [3:0] pstrb = '0;
  logic [2:0] pprot = '0;
  logic pready;
  logic [31:0] prdata;
  logic pslverr;
  logic cand_valid = 1'b0;
  logic [159:0] cand_data = '0;
  logic cand_ready;
  logic tok_valid;
  logic [31:0] tok_data;
  logic tok_ready = 1'b0;
  logic clen_valid;
  logic [63:0] clen_data;
  logic clen_ready = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  einbeck_lzp dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .pstrb(pstrb),
    .pprot(pprot),
    .pready(pready),
    .prdata(prdata),
    .pslverr(pslverr),
    .cand_valid(cand_valid),
    .cand_data(cand_data),
    .cand_ready(cand_ready),
    .tok_valid(tok_valid),
    .tok_data(tok_data),
    .tok_ready(tok_ready),
    .clen_valid(clen_valid),
    .clen_data(clen_data),
    .clen_ready(clen_ready),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "";
  int unsigned seed = 1;
  real period_ns = 1.25;
  real pclk_phase_ns = 0.0;
  longint watchdog_cycles = 400000;
  int errors = 0;

  // clk cycle count and reset pin history, as the synchronizers see them
  longint cycle = 0;
  int rst_low_edges = 0;
  int rst_high_edges = 0;
  bit judged = 1'b0;
  int preset_low_edges = 0;
  int preset_high_edges = 0;
  bit apb_judged = 1'b0;

  // source: blocks are planned by the test and generated just before the source needs them
  typedef struct {
    block_kind_t kind;
    int length;
    bit stream_last;
  } block_plan_t;

  block_plan_t block_plan[$];
  lzp_model_pkg::cand_word_t source_queue[$];
  bit source_presenting = 1'b0;
  source_mode_t source_mode = SOURCE_FULL;
  int source_percent = 100;
  int source_burst_percent = 0;
  bit source_pause = 1'b0;
  int latency_plan[$];
  int source_latency = 1;
  int ready_high_edges = 0;

  // receivers
  int tok_percent = 100;
  int tok_burst_percent = 0;
  bit tok_hold_eob = 1'b0;
  int clen_percent = 100;
  int clen_burst_percent = 0;
  bit clen_force_low = 1'b0;
  int long_burst_percent = 0;
  int burst_left[3] = '{0, 0, 0};
  bit strict_bound = 1'b0;
  bit eob_stall_armed = 1'b0;
  int eob_stall_length = 0;
  int eob_stall_left = 0;

  // scoreboard
  lzp_model_pkg::cand_word_t block_words[$];
  logic [31:0] expected_tokens[$];
  logic [63:0] expected_beats[$];
  int framed_blocks = 0;
  int token_blocks = 0;
  int done_blocks = 0;
  int token_index = 0;
  int beat_index = 0;
  int tokens_total = 0;
  int tokens_of_block[int];
  int tokens_at_eob[int];
  longint completion_cycles[$];
  longint start_cycles[$];
  int max_ahead = 0;
  bit starts_allowed = 1'b1;
  longint last_progress = 0;
  bit order_reported = 1'b0;

  // what the blocks exercised, from the model's view of each
  int census_literal_ties = 0;
  int census_pair_ties[NUM_CAND][NUM_CAND];
  int census_length_ties = 0;
  int census_short[8][4];
  bit census_end_length[MAX_LENGTH + 1];
  int census_deepest = 0;
  int census_dropped = 0;
  int census_no_distance = 0;
  int census_one_distance = 0;

  // protocol history
  logic prev_tok_valid = 1'b0;
  logic prev_tok_ready = 1'b0;
  logic [31:0] prev_tok_data = '0;
  logic prev_clen_valid = 1'b0;
  logic prev_clen_ready = 1'b0;
  logic [63:0] prev_clen_data = '0;

  // stall patterns and idle data draw from their own generator, so that block contents depend on the seed alone
  longint unsigned stall_rng = 64'h1;
  longint unsigned control_rng = 64'h1;

  // apb
  bit apb_busy = 1'b0;
  bit apb_request = 1'b0;
  bit apb_request_write = 1'b0;
  logic [11:0] apb_request_addr = '0;
  logic [31:0] apb_request_data = '0;
  logic [3:0] apb_request_strb = '0;
  bit apb_done = 1'b0;
  int apb_completions = 0;
  logic [31:0] apb_response_data = '0;
  logic apb_response_error = 1'b0;
  bit poll_enable = 1'b0;
  bit poll_active = 1'b0;

  // reporting
  function automatic void finish_fail();
    $display("BENCH FAIL: test %s, seed %0d, %0d errors", test_name, seed, errors);
    $error("testbench failed");
    $finish;
  endfunction

  function automatic void report_error(input string message);
    errors++;
    $display("ERROR at cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
    if (errors >= 8) begin
      finish_fail();
    end
  endfunction

  function automatic void finish_pass();
    if (errors > 0) begin
      finish_fail();
    end
    $display("BENCH PASS");
    $finish;
  endfunction

  function automatic void census_clear();
    foreach (census_pair_ties[first, second]) begin
      census_pair_ties[first][second] = 0;
    end
    foreach (census_short[length, phase]) begin
      census_short[length][phase] = 0;
    end
    foreach (census_end_length[length]) begin
      census_end_length[length] = 1'b0;
    end
  endfunction

  // ties between the literal step and the best candidate, observable ties between candidates, lengths 3 to 10
  // by position modulo 4, and candidates that end exactly at the block end, from the model's costs and tables
  function automatic void census_block(input int n);
    int costs[$];
    int ll_lengths[286];
    int dist_lengths[30];
    int final_ll[286];
    int final_dist[30];
    int step[NUM_CAND];
    int length[NUM_CAND];
    int distance[NUM_CAND];
    bit eligible[NUM_CAND];
    logic [23:0] field;
    int best_cost;
    int literal_step;
    bit any;
    int used_distances;
    bit single_length;
    lzp_model_pkg::last_costs(costs);
    lzp_model_pkg::last_cost_lengths(ll_lengths, dist_lengths);
    lzp_model_pkg::last_final_lengths(final_ll, final_dist);
    if (costs.size() != n + 1) begin
      report_error($sformatf("model gave %0d costs for a block of %0d positions", costs.size(), n));
      return;
    end
    for (int position = 0; position < n; position++) begin
      any = 1'b0;
      best_cost = 0;
      for (int slot = 0; slot < NUM_CAND; slot++) begin
        field = block_words[position][8 + 24 * slot +: 24];
        length[slot] = int'(field[22:15]) + 3;
        distance[slot] = int'(field[14:0]) + 1;
        if (length[slot] > BLOCK_POSITIONS - position) begin
          length[slot] = BLOCK_POSITIONS - position;
        end
        eligible[slot] = field[23] && length[slot] >= 3 && position + length[slot] <= n;
        if (field[23] && length[slot] >= 3 && !eligible[slot]) begin
          census_dropped++;
        end
        step[slot] = 0;
        if (eligible[slot]) begin
          step[slot] = ll_lengths[deflate_length_symbol(length[slot])] + deflate_length_extra(length[slot])
                       + dist_lengths[deflate_distance_symbol(distance[slot])] + deflate_distance_extra(distance[slot])
                       + costs[position + length[slot]];
          if (!any || step[slot] < best_cost) begin
            best_cost = step[slot];
          end
          any = 1'b1;
          if (length[slot] <= 10) begin
            census_short[length[slot] - 3][position % 4]++;
          end
          if (position + length[slot] == n) begin
            census_end_length[length[slot]] = 1'b1;
          end
        end
      end
      if (any) begin
        literal_step = costs[position + 1] + ll_lengths[int'(block_words[position][7:0])];
        if (literal_step == best_cost) begin
          census_literal_ties++;
        end
        for (int first = 0; first < NUM_CAND; first++) begin
          for (int second = first + 1; second < NUM_CAND; second++) begin
            if (eligible[first] && eligible[second] && step[first] == best_cost && step[second] == best_cost
                && (length[first] != length[second] || distance[first] != distance[second])) begin
              census_pair_ties[first][second]++;
              if (length[first] != length[second]) begin
                census_length_ties++;
              end
            end
          end
        end
      end
    end
    foreach (final_ll[symbol]) begin
      if (final_ll[symbol] > census_deepest) begin
        census_deepest = final_ll[symbol];
      end
    end
    used_distances = 0;
    single_length = 1'b0;
    foreach (final_dist[symbol]) begin
      if (final_dist[symbol] != 0) begin
        used_distances++;
        single_length = final_dist[symbol] == 1;
      end
    end
    if (used_distances == 0) begin
      census_no_distance++;
    end
    if (used_distances == 1 && single_length) begin
      census_one_distance++;
    end
  endfunction

  // the directed run must have met every case it was written for
  function automatic void census_check();
    string pairs;
    int short_missing;
    int end_missing;
    int pair_missing;
    pairs = "";
    pair_missing = 0;
    for (int first = 0; first < NUM_CAND; first++) begin
      for (int second = first + 1; second < NUM_CAND; second++) begin
        pairs = {pairs, $sformatf(" %0d-%0d:%0d", first, second, census_pair_ties[first][second])};
        if (census_pair_ties[first][second] == 0) begin
          pair_missing++;
        end
      end
    end
    short_missing = 0;
    foreach (census_short[length, phase]) begin
      if (census_short[length][phase] == 0) begin
        short_missing++;
      end
    end
    end_missing = 0;
    for (int length = 3; length <= MAX_LENGTH; length++) begin
      if (!census_end_length[length]) begin
        end_missing++;
      end
    end
    $display("census: %0d literal-candidate ties, %0d ties of unequal lengths, candidate pairs%s", census_literal_ties, census_length_ties, pairs);
    $display("census: deepest final code %0d, %0d candidates past a stream end, %0d of 32 length and phase cases missing, %0d of 256 block-end lengths missing",
             census_deepest, census_dropped, short_missing, end_missing);
    $display("census: %0d blocks with no match, %0d with a single distance symbol", census_no_distance, census_one_distance);
    if (census_literal_ties == 0 || census_length_ties == 0 || pair_missing > 0 || short_missing > 0 || end_missing > 0
        || census_deepest < 14 || census_dropped == 0 || census_no_distance == 0 || census_one_distance == 0) begin
      report_error("the directed blocks missed a case they were written for");
    end
  endfunction

  // scoreboard: frame the accepted positions into blocks and let the model parse each
  function automatic void frame_block();
    logic [31:0] tokens[$];
    logic [63:0] beats[$];
    lzp_model_pkg::model_block(block_words, NUM_CAND, 1'b0, 1'b0, tokens, beats);
    census_block(block_words.size());
    if (beats.size() != CLEN_BEATS || tokens.size() == 0 || tokens[tokens.size() - 1][31:30] != 2'd2) begin
      report_error($sformatf("model gave %0d tokens and %0d beats for block %0d", tokens.size(), beats.size(), framed_blocks));
    end
    foreach (tokens[index]) begin
      expected_tokens.push_back(tokens[index]);
    end
    foreach (beats[index]) begin
      expected_beats.push_back(beats[index]);
    end
    framed_blocks++;
    block_words.delete();
  endfunction

  function automatic void take_position(input lzp_model_pkg::cand_word_t word);
    if (block_words.size() == 0) begin
      if (!starts_allowed) begin
        report_error("a block started while ENABLE was low");
      end
      if (start_cycles.size() > 0 && cycle - start_cycles[start_cycles.size() - 1] < BLOCK_SPACING) begin
        report_error($sformatf("block %0d started %0d cycles after the previous one", framed_blocks,
                               cycle - start_cycles[start_cycles.size() - 1]));
      end
      start_cycles.push_back(cycle);
    end
    block_words.push_back(word);
    if (block_words.size() == BLOCK_POSITIONS || word[152]) begin
      frame_block();
    end
  endfunction

  function automatic void take_token(input logic [31:0] token);
    logic [31:0] expected;
    expected = token;
    if (expected_tokens.size() == 0) begin
      report_error($sformatf("token %h (%s) with none expected", token, token_text(token)));
    end else begin
      expected = expected_tokens.pop_front();
      if (token !== expected) begin
        report_error($sformatf("block %0d token %0d: got %h (%s), expected %h (%s)", token_blocks, token_index,
                               token, token_text(token), expected, token_text(expected)));
      end
    end
    tokens_total++;
    token_index++;
    if (!tokens_of_block.exists(token_blocks)) begin
      tokens_of_block[token_blocks] = 0;
    end
    tokens_of_block[token_blocks]++;
    if (expected[31:30] == 2'd2) begin
      tokens_at_eob[token_blocks] = tokens_total;
      token_blocks++;
      token_index = 0;
    end
  endfunction

  function automatic void take_beat(input logic [63:0] beat);
    logic [63:0] expected;
    int ahead;
    if (expected_beats.size() == 0) begin
      report_error($sformatf("code-length beat %h with none expected", beat));
    end else begin
      expected = expected_beats.pop_front();
      if (beat !== expected) begin
        report_error($sformatf("block %0d code-length beat %0d: got %h, expected %h", done_blocks, beat_index, beat, expected));
      end
    end
    beat_index++;
    if (beat_index == CLEN_BEATS) begin
      ahead = tokens_of_block.exists(done_blocks + 1) ? tokens_of_block[done_blocks + 1] : 0;
      if (ahead > max_ahead) begin
        max_ahead = ahead;
      end
      if (strict_bound && ahead > TOKEN_BOUND) begin
        report_error($sformatf("%0d tokens of block %0d came before the last code-length beat of block %0d", ahead, done_blocks + 1, done_blocks));
      end
      completion_cycles.push_back(cycle);
      done_blocks++;
      beat_index = 0;
    end
  endfunction

  function automatic void generate_planned();
    block_plan_t entry;
    lzp_model_pkg::cand_word_t words[$];
    entry = block_plan.pop_front();
    generate_block(entry.kind, entry.length, entry.stream_last, words);
    foreach (words[index]) begin
      source_queue.push_back(words[index]);
    end
  endfunction

  // a core reset drops every block in flight, so the bench starts a new stream
  function automatic void flush_core();
    block_plan.delete();
    source_queue.delete();
    source_presenting = 1'b0;
    block_words.delete();
    expected_tokens.delete();
    expected_beats.delete();
    framed_blocks = 0;
    token_blocks = 0;
    done_blocks = 0;
    token_index = 0;
    beat_index = 0;
    tokens_total = 0;
    tokens_of_block.delete();
    tokens_at_eob.delete();
    completion_cycles.delete();
    start_cycles.delete();
  endfunction

  // test sequences draw from their own generator too, so that block contents never depend on the order of processes
  function automatic int control_range(input int low, input int high);
    control_rng = xorshift_step(control_rng);
    return low + int'(xorshift_output(control_rng) % (high - low + 1));
  endfunction

  function automatic bit control_percent(input int percent);
    return control_range(0, 99) < percent;
  endfunction

  function automatic int unsigned side32();
    stall_rng = xorshift_step(stall_rng);
    return xorshift_output(stall_rng);
  endfunction

  function automatic int side_range(input int low, input int high);
    return low + int'(side32() % (high - low + 1));
  endfunction

  // stall pattern of one stream: short random gaps and occasional bursts
  function automatic bit stream_go(input int stream, input int percent, input int burst_percent);
    if (burst_left[stream] > 0) begin
      burst_left[stream]--;
      return 1'b0;
    end
    if (burst_percent > 0 && side32() % 1000 < burst_percent) begin
      burst_left[stream] = side_range(10, 299);
      if (long_burst_percent > 0 && side32() % 100 < long_burst_percent) begin
        burst_left[stream] = side_range(1000, 1999);
      end
      return 1'b0;
    end
    return side32() % 100 < percent;
  endfunction

  function automatic bit source_may_offer();
    if (source_pause) begin
      return 1'b0;
    end
    case (source_mode)
      SOURCE_RANDOM: return stream_go(0, source_percent, source_burst_percent);
      SOURCE_LATENCY: return ready_high_edges >= source_latency;
      default: return 1'b1;
    endcase
  endfunction

  // the receiver takes a block's tokens and at most TOKEN_BOUND tokens beyond it before the block's code lengths
  function automatic bit token_ready_next();
    // hold an end-of-block token in the design's output stage
    if (eob_stall_left > 0) begin
      eob_stall_left--;
      return 1'b0;
    end
    if (eob_stall_armed && expected_tokens.size() > 0 && expected_tokens[0][31:30] == 2'd2) begin
      eob_stall_armed = 1'b0;
      eob_stall_left = eob_stall_length - 1;
      $display("tok_ready held for %0d cycles at the end-of-block token of block %0d, cycle %0d", eob_stall_length, token_blocks, cycle);
      return 1'b0;
    end
    if (token_blocks > done_blocks) begin
      if (tok_hold_eob) begin
        return 1'b0;
      end
      if (!strict_bound && tokens_total - tokens_at_eob[done_blocks] >= TOKEN_BOUND) begin
        return 1'b0;
      end
    end
    return stream_go(1, tok_percent, tok_burst_percent);
  endfunction

  function automatic bit clen_ready_next();
    if (clen_force_low) begin
      return 1'b0;
    end
    return stream_go(2, clen_percent, clen_burst_percent);
  endfunction

  // core clock domain: handshakes, scoreboard, protocol checks, and the bench's next inputs. Edges count from
  // the first one that samples the reset pin low (A0 is 1) or high (R0 is 1)
  always @(posedge clk) begin
    bit quiet;
    int eob_before;
    cycle++;

    if (rst_n === 1'b0) begin
      rst_low_edges++;
      rst_high_edges = 0;
    end else begin
      rst_high_edges++;
      rst_low_edges = 0;
    end
    if (rst_low_edges >= RESET_GRACE) begin
      judged = 1'b1;
    end

    // a position at A1 and a token or beat at A2 still belong to the dropped blocks
    quiet = !judged || (rst_low_edges > 0 && rst_low_edges < RESET_GRACE);

    // input
    if (cand_ready === 1'b1) begin
      ready_high_edges++;
    end else begin
      ready_high_edges = 0;
    end
    if (cand_valid === 1'b1 && cand_ready === 1'b1) begin
      last_progress = cycle;
      if (!quiet) begin
        if (rst_low_edges >= RESET_GRACE) begin
          report_error("a position was accepted during the core reset");
        end
        take_position(cand_data);
      end
      if (source_queue.size() > 0) begin
        void'(source_queue.pop_front());
      end
      source_presenting = 1'b0;
    end

    // tokens, then code lengths: the bound counts tokens up to and including the cycle of the last beat,
    // while a block's first beat may only be offered once its end-of-block token has gone
    eob_before = token_blocks;
    if (tok_valid === 1'b1 && tok_ready === 1'b1 && !quiet) begin
      last_progress = cycle;
      if (rst_low_edges >= RESET_GRACE) begin
        report_error("a token was sent during the core reset");
      end
      take_token(tok_data);
    end
    if (clen_valid === 1'b1 && !quiet && rst_low_edges == 0 && beat_index == 0 && eob_before <= done_blocks && !order_reported) begin
      report_error($sformatf("code lengths of block %0d offered before its end-of-block token was transferred", done_blocks));
      order_reported = 1'b1;
    end
    if (clen_valid === 1'b1 && clen_ready === 1'b1 && !quiet) begin
      last_progress = cycle;
      if (rst_low_edges >= RESET_GRACE) begin
        report_error("a code-length beat was sent during the core reset");
      end
      take_beat(clen_data);
    end

    // protocol
    if (judged) begin
      if ($isunknown(tok_valid) || $isunknown(clen_valid) || $isunknown(cand_ready)) begin
        report_error($sformatf("unknown handshake output: tok_valid %b clen_valid %b cand_ready %b", tok_valid, clen_valid, cand_ready));
      end
      if (tok_valid === 1'b1 && $isunknown(tok_data)) begin
        report_error($sformatf("unknown tok_data %h", tok_data));
      end
      if (clen_valid === 1'b1 && $isunknown(clen_data)) begin
        report_error($sformatf("unknown clen_data %h", clen_data));
      end
      if (rst_low_edges >= 3 && cand_ready !== 1'b0) begin
        report_error("cand_ready high from A1 of a core reset");
      end
      if (rst_low_edges >= 4 && (tok_valid !== 1'b0 || clen_valid !== 1'b0)) begin
        report_error("tok_valid or clen_valid high from A2 of a core reset");
      end
      if (rst_high_edges > 0 && rst_high_edges <= HIST_CLEAR_CYCLES + 2 && cand_ready !== 1'b0) begin
        report_error($sformatf("cand_ready rose %0d cycles after the core reset, within the histogram clear", rst_high_edges));
      end
      if (rst_low_edges == 0 && rst_high_edges > 1) begin
        if (prev_tok_valid === 1'b1 && prev_tok_ready !== 1'b1 && (tok_valid !== 1'b1 || tok_data !== prev_tok_data)) begin
          report_error("tok_valid or tok_data changed while the token waited");
        end
        if (prev_clen_valid === 1'b1 && prev_clen_ready !== 1'b1 && (clen_valid !== 1'b1 || clen_data !== prev_clen_data)) begin
          report_error("clen_valid or clen_data changed while the beat waited");
        end
      end
      if ((expected_tokens.size() > 0 || expected_beats.size() > 0) && cycle - last_progress > PROGRESS_LIMIT) begin
        report_error($sformatf("no transfer for %0d cycles with %0d tokens and %0d beats outstanding", PROGRESS_LIMIT,
                               expected_tokens.size(), expected_beats.size()));
        finish_fail();
      end
    end
    if (cycle >= watchdog_cycles) begin
      report_error($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      finish_fail();
    end
    prev_tok_valid = tok_valid;
    prev_tok_ready = tok_ready;
    prev_tok_data = tok_data;
    prev_clen_valid = clen_valid;
    prev_clen_ready = clen_ready;
    prev_clen_data = clen_data;

    // the pin reset has reached the ports: the stream in flight is dropped
    if (rst_low_edges == 1) begin
      flush_core();
    end

    // next inputs; the random source sometimes withdraws a position it offered, which the interface allows
    if (source_mode == SOURCE_LATENCY && ready_high_edges == 1) begin
      source_latency = latency_plan.size() > 0 ? latency_plan.pop_front() : side_range(1, 20);
    end
    if (source_queue.size() < 2 && block_plan.size() > 0) begin
      generate_planned();
    end
    if (source_presenting && source_mode == SOURCE_RANDOM && side32() % 100 < 5) begin
      source_presenting = 1'b0;
    end
    if (!source_presenting) begin
      if (source_queue.size() > 0 && source_may_offer()) begin
        cand_valid <= 1'b1;
        cand_data <= source_queue[0];
        source_presenting = 1'b1;
      end else begin
        cand_valid <= 1'b0;
        cand_data <= {side32(), side32(), side32(), side32(), side32()};
      end
    end
    tok_ready <= token_ready_next();
    clen_ready <= clen_ready_next();
  end

  // apb clock domain checks
  always @(posedge pclk) begin
    if (presetn === 1'b0) begin
      preset_low_edges++;
      preset_high_edges = 0;
    end else begin
      preset_high_edges++;
      preset_low_edges = 0;
    end
    if (preset_low_edges >= RESET_GRACE) begin
      apb_judged = 1'b1;
    end
    if (apb_judged) begin
      if ($isunknown(pready)) begin
        report_error("unknown pready");
      end
      if (pready === 1'b0 && (prdata !== '0 || pslverr !== 1'b0)) begin
        report_error($sformatf("prdata %h or pslverr %b not 0 while pready is low", prdata, pslverr));
      end
      if (psel && penable && pready === 1'b1) begin
        if ($isunknown(pslverr) || (!pwrite && $isunknown(prdata))) begin
          report_error($sformatf("unknown APB response: pslverr %b prdata %h", pslverr, prdata));
        end
        if (preset_low_edges >= 3) begin
          report_error("an APB transfer completed from A1 of the APB reset");
        end
      end
    end
  end

  // apb master: one process drives the bus for every caller. Inputs change and outputs are looked at
  // 1 ns after a pclk edge, clear of the edge itself
  task automatic apb_server();
    int waits;
    bit check_wait;
    forever begin
      wait (apb_request && !apb_done);
      @(posedge pclk);
      #(APB_DRIVE_NS);
      check_wait = presetn === 1'b1 && preset_high_edges > RESET_GRACE;
      psel = 1'b1;
      penable = 1'b0;
      pwrite = apb_request_write;
      paddr = apb_request_addr;
      pwdata = apb_request_write ? apb_request_data : side32();
      pstrb = apb_request_write ? apb_request_strb : 4'h0;
      pprot = 3'(side_range(0, 7));
      @(posedge pclk);
      #(APB_DRIVE_NS);
      penable = 1'b1;
      #(APB_DRIVE_NS);
      waits = 0;
      while (pready !== 1'b1) begin
        @(posedge pclk);
        #(2.0 * APB_DRIVE_NS);
        waits++;
        if (waits > 200) begin
          report_error($sformatf("APB access to %h got no pready", apb_request_addr));
          finish_fail();
        end
      end
      apb_response_data = prdata;
      apb_response_error = pslverr;
      @(posedge pclk);
      apb_completions++;
      #(APB_DRIVE_NS);
      psel = 1'b0;
      penable = 1'b0;
      pwrite = 1'b0;
      pwdata = '0;
      pstrb = '0;
      if (check_wait && waits != 1) begin
        report_error($sformatf("APB access to %h answered after %0d wait states, not 1", apb_request_addr, waits));
      end
      apb_done = 1'b1;
      wait (!apb_request);
      apb_done = 1'b0;
    end
  endtask

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input logic [3:0] strb,
                            output logic [31:0] rdata, output logic error_flag);
    while (apb_busy) begin
      @(posedge pclk);
    end
    apb_busy = 1'b1;
    apb_request_write = write;
    apb_request_addr = addr;
    apb_request_data = wdata;
    apb_request_strb = strb;
    apb_request = 1'b1;
    wait (apb_done);
    rdata = apb_response_data;
    error_flag = apb_response_error;
    apb_request = 1'b0;
    wait (!apb_done);
    apb_busy = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb, input logic expected_error);
    logic [31:0] rdata;
    logic error_flag;
    apb_access(1'b1, addr, data, strb, rdata, error_flag);
    if (error_flag !== expected_error) begin
      report_error($sformatf("APB write of %h to %h: pslverr %b, expected %b", data, addr, error_flag, expected_error));
    end
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data, input logic expected_error);
    logic error_flag;
    apb_access(1'b0, addr, '0, 4'h0, data, error_flag);
    if (error_flag !== expected_error) begin
      report_error($sformatf("APB read of %h: pslverr %b, expected %b", addr, error_flag, expected_error));
    end
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] expected, input logic expected_error, input string what);
    logic [31:0] data;
    apb_read(addr, data, expected_error);
    if ((data & mask) !== (expected & mask)) begin
      report_error($sformatf("%s: read %h from %h, expected %h under mask %h", what, data, addr, expected, mask));
    end
  endtask

  // completed blocks counted in the apb domain lag the core by the crossing
  function automatic int completions_before(input longint limit);
    int count;
    count = 0;
    foreach (completion_cycles[index]) begin
      if (completion_cycles[index] <= limit) begin
        count++;
      end
    end
    return count;
  endfunction

  // at least the blocks completed 16 pclk periods before the read, at most one more than those completed by then
  task automatic check_blocks_register(input string what);
    logic [31:0] data;
    int low;
    apb_read(ADDR_BLOCKS, data, 1'b0);
    low = completions_before(cycle - BLOCKS_LAG_CYCLES);
    if (int'(data) < low || int'(data) > done_blocks + 1) begin
      report_error($sformatf("%s: BLOCKS read %0d, expected %0d to %0d", what, data, low, done_blocks + 1));
    end
  endtask

  task automatic poll_registers();
    logic [31:0] data;
    forever begin
      repeat (side_range(20, 120)) begin
        @(posedge pclk);
      end
      if (poll_enable && rst_n === 1'b1 && presetn === 1'b1 && rst_high_edges > 400) begin
        poll_active = 1'b1;
        check_blocks_register("polled");
        apb_read(ADDR_STATUS, data, 1'b0);
        if (data[31:2] !== '0 || data[0] !== 1'b0) begin
          report_error($sformatf("STATUS %h shows a core reset outside one", data));
        end
        poll_active = 1'b0;
      end
    end
  endtask

  task automatic poll_stop();
    poll_enable = 1'b0;
    wait (!poll_active);
  endtask

  // stimulus helpers
  task automatic clk_wait(input int count);
    repeat (count) begin
      @(posedge clk);
    end
  endtask

  task automatic clk_align();
    @(posedge clk);
    #(EDGE_OFFSET_NS);
  endtask

  function automatic void add_block(input block_kind_t kind, input int length, input bit stream_last);
    block_plan_t entry;
    entry.kind = kind;
    entry.length = length;
    entry.stream_last = stream_last;
    block_plan.push_back(entry);
  endfunction

  function automatic bit drained();
    return block_plan.size() == 0 && source_queue.size() == 0 && !source_presenting && block_words.size() == 0 && expected_tokens.size() == 0
           && expected_beats.size() == 0 && beat_index == 0;
  endfunction

  task automatic wait_drained(input int limit, input string what);
    int waited;
    waited = 0;
    while (!drained()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        report_error($sformatf("%s: not drained after %0d cycles (%0d positions queued, %0d framed, %0d done, %0d tokens and %0d beats outstanding)",
                               what, limit, source_queue.size(), framed_blocks, done_blocks, expected_tokens.size(), expected_beats.size()));
        finish_fail();
      end
    end
  endtask

  task automatic wait_outputs_drained(input int limit, input string what);
    int waited;
    waited = 0;
    while (block_words.size() != 0 || expected_tokens.size() != 0 || expected_beats.size() != 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        report_error($sformatf("%s: blocks in flight did not complete in %0d cycles", what, limit));
        finish_fail();
      end
    end
  endtask

  // wait until a block (any block for -1) is in its greedy pass between two position counts
  task automatic wait_in_pass(input int block, input int low, input int high, input int limit);
    int waited;
    waited = 0;
    while (!((block < 0 || framed_blocks == block) && block_words.size() >= low && block_words.size() <= high)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        report_error($sformatf("block %0d never reached positions %0d to %0d", block, low, high));
        finish_fail();
      end
    end
  endtask

  task automatic wait_cand_ready(input int limit, input string what);
    int waited;
    waited = 0;
    while (cand_ready !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        report_error($sformatf("%s: cand_ready did not rise within %0d cycles", what, limit));
        return;
      end
    end
  endtask

  function automatic int longest_interval(input int skip);
    int longest;
    longest = 0;
    for (int index = skip; index + 1 < completion_cycles.size(); index++) begin
      if (int'(completion_cycles[index + 1] - completion_cycles[index]) > longest) begin
        longest = int'(completion_cycles[index + 1] - completion_cycles[index]);
      end
    end
    return longest;
  endfunction

  function automatic void print_intervals();
    string line;
    line = "";
    for (int index = 0; index + 1 < completion_cycles.size(); index++) begin
      line = {line, $sformatf(" %0d", completion_cycles[index + 1] - completion_cycles[index])};
    end
    $display("completions at cycle %0d, then intervals:%s", completion_cycles.size() > 0 ? completion_cycles[0] : 0, line);
  endfunction

  task automatic set_receivers_random();
    tok_percent = control_range(60, 100);
    tok_burst_percent = control_range(0, 3);
    clen_percent = control_range(40, 100);
    clen_burst_percent = control_range(0, 3);
  endtask

  // both resets from the start of the run, then ENABLE
  task automatic start_up(input real core_ns, input real apb_ns);
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      begin
        #(core_ns);
        rst_n = 1'b1;
      end
      begin
        #(apb_ns);
        presetn = 1'b1;
      end
    join
    apb_expect(ADDR_CTRL, 32'hffff_ffff, 32'h0, 1'b0, "CTRL after reset");
    apb_write(ADDR_CTRL, 32'h1, 4'hf, 1'b0);
  endtask

  // ENABLE written with no CTRL transfer in flight reaches the core's copy within 1 pclk plus 4 clk periods
  // of the edge that completes the write, and cand_ready rises at most 3 clk cycles later when nothing else
  // holds a start
  task automatic timed_enable(input string what);
    int completions;
    realtime written;
    realtime waited;
    completions = apb_completions;
    fork
      apb_write(ADDR_CTRL, 32'h1, 4'hf, 1'b0);
    join_none
    wait (apb_completions != completions);
    written = $realtime;
    wait (cand_ready === 1'b1);
    waited = $realtime - written;
    $display("%s: cand_ready %0.3f ns after the write of ENABLE", what, waited);
    if (waited > PCLK_PERIOD_NS + 7.0 * period_ns) begin
      report_error($sformatf("%s: cand_ready rose %0.3f ns after the write of ENABLE, more than 1 pclk plus 7 clk periods", what, waited));
    end
    wait (apb_busy == 1'b0);
  endtask

  task automatic core_reset_pulse(input real length_ns);
    clk_align();
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  // tests
  task automatic test_workload();
    block_kind_t kinds[14] = '{KIND_MIXED, KIND_LITERAL, KIND_MATCH, KIND_NO_MATCH, KIND_MIXED, KIND_MATCH, KIND_LITERAL,
                               KIND_MIXED, KIND_MATCH, KIND_NO_MATCH, KIND_MIXED, KIND_LITERAL, KIND_MATCH, KIND_MIXED};
    watchdog_cycles = 60000;
    strict_bound = 1'b1;
    start_up(MIN_RESET_NS, MIN_RESET_NS);
    foreach (kinds[index]) begin
      add_block(kinds[index], BLOCK_POSITIONS, index == 13);
    end
    wait_drained(50000, "workload");
    print_intervals();

    // in steady state blocks complete exactly one spacing apart; the last two follow the end of the input
    for (int index = FILL_COMPLETIONS; index + 3 < completion_cycles.size(); index++) begin
      if (completion_cycles[index + 1] - completion_cycles[index] != BLOCK_SPACING) begin
        report_error($sformatf("blocks %0d and %0d completed %0d cycles apart at full rate", index, index + 1,
                               completion_cycles[index + 1] - completion_cycles[index]));
      end
    end
    $display("FIGURE tokens_ahead %0d", max_ahead);
    $display("FIGURE block_cycles %0d", longest_interval(FILL_COMPLETIONS));
  endtask

  task automatic test_stalls();
    real core_length;
    real apb_length;
    watchdog_cycles = 80000;
    source_mode = SOURCE_RANDOM;
    source_percent = control_range(60, 95);
    source_burst_percent = control_range(1, 3);
    tok_percent = control_range(50, 95);
    tok_burst_percent = control_range(1, 3);
    clen_percent = control_range(30, 95);
    clen_burst_percent = control_range(1, 3);
    long_burst_percent = 3;
    $display("stall pattern: input %0d%%, tokens %0d%%, code lengths %0d%%", source_percent, tok_percent, clen_percent);
    core_length = MIN_RESET_NS + control_range(0, 40);
    apb_length = MIN_RESET_NS + control_range(0, 40);
    start_up(core_length, apb_length);
    add_block(KIND_MIXED, BLOCK_POSITIONS, 1'b0);
    add_block(KIND_NO_MATCH, BLOCK_POSITIONS, 1'b0);
    add_block(KIND_MATCH, BLOCK_POSITIONS, 1'b0);
    add_block(KIND_MIXED, control_range(1, BLOCK_POSITIONS - 1), 1'b1);
    add_block(KIND_LITERAL, BLOCK_POSITIONS, 1'b0);
    add_block(KIND_TIES, control_range(3, 1500), 1'b1);
    poll_enable = 1'b1;
    wait_drained(70000, "stalls");
    poll_stop();
    clk_wait(BLOCKS_LAG_CYCLES);
    apb_expect(ADDR_BLOCKS, 32'hffff_ffff, done_blocks, 1'b0, "BLOCKS after the stream");
  endtask

  task automatic test_directed();
    watchdog_cycles = 110000;
    strict_bound = 1'b1;
    start_up(MIN_RESET_NS, MIN_RESET_NS);
    add_block(KIND_LENGTH_MOD4, BLOCK_POSITIONS, 1'b0);
    add_block(KIND_END_EXACT, BLOCK_POSITIONS, 1'b0);
    add_block(KIND_TIES, BLOCK_POSITIONS, 1'b0);
    add_block(KIND_NO_MATCH, BLOCK_POSITIONS, 1'b0);
    add_block(KIND_DEEP_TREE, BLOCK_POSITIONS, 1'b0);
    add_block(KIND_ONE_DISTANCE, BLOCK_POSITIONS, 1'b0);
    add_block(KIND_WIDE_COUNTS, BLOCK_POSITIONS, 1'b0);
    repeat (8) begin
      add_block(KIND_LARGE_COUNTS, BLOCK_POSITIONS, 1'b0);
    end
    add_block(KIND_DIST_NEAR, BLOCK_POSITIONS, 1'b0);
    add_block(KIND_DIST_FAR, BLOCK_POSITIONS, 1'b0);
    add_block(KIND_END_EXACT, 1500, 1'b1);
    add_block(KIND_MIXED, 1, 1'b1);
    add_block(KIND_MIXED, 2, 1'b1);
    add_block(KIND_TIES, BLOCK_POSITIONS, 1'b0);
    add_block(KIND_LENGTH_MOD4, BLOCK_POSITIONS - 1, 1'b1);
    add_block(KIND_ONE_DISTANCE, 900, 1'b1);
    add_block(KIND_OVERRUN, 700, 1'b1);

    // builds back to back on blocks with 21 counts of 64 or more. Then blocks whose node queue is read
    // from the builder's work memory at its fifth word, placed so that three of their final builds come
    // right after a build that leaves a different fifth word there
    repeat (4) begin
      add_block(KIND_ONE_HEAVY, BLOCK_POSITIONS, 1'b0);
    end
    add_block(KIND_CHAIN_TREE, BLOCK_POSITIONS, 1'b0);
    add_block(KIND_CHAIN_TREE, BLOCK_POSITIONS, 1'b0);
    add_block(KIND_EVEN_TREE, BLOCK_POSITIONS, 1'b0);
    add_block(KIND_EVEN_TREE, BLOCK_POSITIONS, 1'b0);
    add_block(KIND_CHAIN_TREE, BLOCK_POSITIONS, 1'b0);
    wait_drained(100000, "directed");
    print_intervals();
    census_check();
  endtask

  task automatic test_long_stall();
    int remaining;
    int stalled_block;
    watchdog_cycles = 70000;
    start_up(MIN_RESET_NS, MIN_RESET_NS);
    add_block(KIND_MIXED, BLOCK_POSITIONS, 1'b0);
    add_block(KIND_MATCH, BLOCK_POSITIONS, 1'b0);
    add_block(KIND_LITERAL, BLOCK_POSITIONS, 1'b0);
    add_block(KIND_MIXED, BLOCK_POSITIONS, 1'b0);
    add_block(KIND_NO_MATCH, BLOCK_POSITIONS, 1'b0);
    add_block(KIND_MATCH, BLOCK_POSITIONS, 1'b0);
    add_block(KIND_MIXED, BLOCK_POSITIONS, 1'b1);

    // code lengths held back while the next block's tokens flow
    while (!(token_blocks >= 1 && done_blocks == 0)) begin
      @(posedge clk);
    end
    clk_wait(control_range(0, 100));
    $display("code lengths held for 3000 cycles from cycle %0d", cycle);
    clen_force_low = 1'b1;
    clk_wait(3000);
    clen_force_low = 1'b0;

    // input stalled near the end of the next block: earlier blocks must still complete
    remaining = control_range(1, 400);
    stalled_block = framed_blocks + 1;
    wait_in_pass(stalled_block, BLOCK_POSITIONS - remaining, BLOCK_POSITIONS, 30000);
    source_pause = 1'b1;
    $display("input stalled for 5000 cycles from cycle %0d, %0d positions before the end of block %0d", cycle,
             BLOCK_POSITIONS - block_words.size(), stalled_block);
    clk_wait(5000);
    if (done_blocks != framed_blocks) begin
      report_error($sformatf("only %0d of %0d earlier blocks completed during the input stall", done_blocks, framed_blocks));
    end
    source_pause = 1'b0;

    // an end-of-block token left waiting at the port for longer than a final build
    while (token_blocks < stalled_block) begin
      @(posedge clk);
    end
    eob_stall_length = 1500;
    eob_stall_armed = 1'b1;
    wait_drained(30000, "long stalls");
    print_intervals();
  endtask

  task automatic test_latency();
    watchdog_cycles = 60000;
    source_mode = SOURCE_LATENCY;
    latency_plan = '{1, 20, 9, 2, 15, 8, 12};
    start_up(MIN_RESET_NS, MIN_RESET_NS);
    add_block(KIND_MIXED, BLOCK_POSITIONS, 1'b0);
    add_block(KIND_MATCH, BLOCK_POSITIONS, 1'b0);
    add_block(KIND_LITERAL, BLOCK_POSITIONS, 1'b0);
    add_block(KIND_NO_MATCH, BLOCK_POSITIONS, 1'b0);
    add_block(KIND_MIXED, BLOCK_POSITIONS, 1'b0);
    add_block(KIND_MATCH, BLOCK_POSITIONS, 1'b0);
    add_block(KIND_MIXED, BLOCK_POSITIONS, 1'b1);
    wait_drained(40000, "latency");
    print_intervals();
    $display("FIGURE latency_block_cycles %0d", longest_interval(FILL_COMPLETIONS));
  endtask

  task automatic test_hold();
    watchdog_cycles = 60000;
    tok_hold_eob = 1'b1;
    start_up(MIN_RESET_NS, MIN_RESET_NS);
    add_block(KIND_MIXED, BLOCK_POSITIONS, 1'b0);
    add_block(KIND_LITERAL, BLOCK_POSITIONS, 1'b0);
    add_block(KIND_MATCH, BLOCK_POSITIONS, 1'b0);
    add_block(KIND_MIXED, BLOCK_POSITIONS, 1'b0);
    add_block(KIND_NO_MATCH, BLOCK_POSITIONS, 1'b0);
    add_block(KIND_MATCH, BLOCK_POSITIONS, 1'b0);
    add_block(KIND_MIXED, BLOCK_POSITIONS, 1'b1);
    wait_drained(45000, "hold");
    print_intervals();
    $display("FIGURE hold_block_cycles %0d", longest_interval(FILL_COMPLETIONS));
  endtask

  task automatic test_core_reset();
    watchdog_cycles = 70000;
    set_receivers_random();
    start_up(MIN_RESET_NS, MIN_RESET_NS);
    add_block(KIND_MIXED, BLOCK_POSITIONS, 1'b0);
    add_block(KIND_MATCH, BLOCK_POSITIONS, 1'b0);
    add_block(KIND_LITERAL, BLOCK_POSITIONS, 1'b0);
    add_block(KIND_MIXED, BLOCK_POSITIONS, 1'b0);
    add_block(KIND_NO_MATCH, BLOCK_POSITIONS, 1'b0);
    poll_enable = 1'b1;

    // long reset with a pass open and tokens flowing; the registers show it, and the new stream waits at the port
    while (done_blocks < 1) begin
      @(posedge clk);
    end
    wait_in_pass(-1, 200, 1800, 20000);
    poll_stop();
    $display("core reset at cycle %0d, %0d blocks done, %0d tokens out", cycle, done_blocks, tokens_total);
    clk_align();
    rst_n = 1'b0;
    repeat (20) begin
      @(posedge pclk);
    end
    apb_expect(ADDR_STATUS, 32'hffff_ffff, 32'h1, 1'b0, "STATUS during the core reset");
    apb_expect(ADDR_BLOCKS, 32'hffff_ffff, 32'h0, 1'b0, "BLOCKS during the core reset");
    apb_expect(ADDR_CTRL, 32'hffff_ffff, 32'h1, 1'b0, "CTRL during the core reset");
    add_block(KIND_MATCH, BLOCK_POSITIONS, 1'b0);
    add_block(KIND_NO_MATCH, BLOCK_POSITIONS, 1'b0);
    add_block(KIND_MIXED, control_range(100, BLOCK_POSITIONS - 1), 1'b1);
    clk_wait(control_range(100, 300));
    #(EDGE_OFFSET_NS);
    rst_n = 1'b1;
    poll_enable = 1'b1;

    // reset at its minimum length in a pass, and a new stream offered from the first cycle after it
    wait_in_pass(1, 300, 1700, 20000);
    poll_stop();
    $display("minimum core reset in a pass at cycle %0d", cycle);
    core_reset_pulse(MIN_RESET_NS);
    add_block(KIND_LITERAL, BLOCK_POSITIONS, 1'b0);
    add_block(KIND_TIES, BLOCK_POSITIONS, 1'b0);
    add_block(KIND_MATCH, control_range(100, 1000), 1'b1);
    poll_enable = 1'b1;

    // reset at its minimum length while code lengths go out
    while (!(done_blocks == 0 && beat_index > 0)) begin
      @(posedge clk);
    end
    clk_wait(control_range(0, 10));
    poll_stop();
    $display("minimum core reset in the code lengths at cycle %0d", cycle);
    core_reset_pulse(MIN_RESET_NS);
    add_block(KIND_MIXED, BLOCK_POSITIONS, 1'b0);
    add_block(KIND_ONE_DISTANCE, control_range(100, 1000), 1'b1);
    poll_enable = 1'b1;
    wait_drained(30000, "after the core resets");
    poll_stop();
    clk_wait(BLOCKS_LAG_CYCLES);
    apb_expect(ADDR_BLOCKS, 32'hffff_ffff, done_blocks, 1'b0, "BLOCKS after the core resets");
    apb_expect(ADDR_STATUS, 32'hffff_ffff, 32'h2, 1'b0, "STATUS when idle");
  endtask

  task automatic test_apb_reset();
    logic [31:0] data;
    longint reset_cycle;
    watchdog_cycles = 60000;
    set_receivers_random();
    start_up(MIN_RESET_NS, MIN_RESET_NS);
    add_block(KIND_MIXED, BLOCK_POSITIONS, 1'b0);
    add_block(KIND_MATCH, BLOCK_POSITIONS, 1'b0);
    add_block(KIND_LITERAL, BLOCK_POSITIONS, 1'b0);
    add_block(KIND_NO_MATCH, BLOCK_POSITIONS, 1'b0);
    add_block(KIND_MIXED, BLOCK_POSITIONS, 1'b1);

    // apb reset alone in mid-traffic: CTRL clears, the open pass and the blocks in flight complete
    wait_in_pass(1, 600, 1400, 20000);
    clk_align();
    presetn = 1'b0;
    reset_cycle = cycle;
    $display("APB reset at cycle %0d", cycle);
    #(MIN_RESET_NS + 10.0 * control_range(0, 4));
    presetn = 1'b1;
    reset_cycle = cycle;
    apb_expect(ADDR_CTRL, 32'hffff_ffff, 32'h0, 1'b0, "CTRL read in the first cycle after the APB reset");
    while (cycle < reset_cycle + CTRL_SETTLE_CYCLES) begin
      @(posedge clk);
    end
    starts_allowed = 1'b0;
    wait_outputs_drained(20000, "after the APB reset");
    clk_wait(3000);
    check_blocks_register("after the APB reset");
    apb_expect(ADDR_BLOCKS, 32'hffff_ffff, done_blocks, 1'b0, "BLOCKS after the APB reset");
    apb_expect(ADDR_STATUS, 32'h3, 32'h2, 1'b0, "STATUS with ENABLE low");
    starts_allowed = 1'b1;
    apb_write(ADDR_CTRL, 32'h1, 4'hf, 1'b0);

    // minimum apb reset, with a write in the first cycle after it
    wait_in_pass(3, 100, 1900, 20000);
    clk_align();
    presetn = 1'b0;
    #(MIN_RESET_NS);
    presetn = 1'b1;
    apb_write(ADDR_CTRL, 32'h1, 4'hf, 1'b0);
    apb_expect(ADDR_CTRL, 32'hffff_ffff, 32'h1, 1'b0, "CTRL written in the first cycle after the APB reset");

    // an access started during an APB reset waits for its end, then completes
    wait_in_pass(4, 100, 1900, 20000);
    clk_align();
    presetn = 1'b0;
    #(0.5 * MIN_RESET_NS);
    fork
      apb_expect(ADDR_CTRL, 32'hffff_ffff, 32'h0, 1'b0, "CTRL read across the end of an APB reset");
    join_none
    #(0.5 * MIN_RESET_NS);
    presetn = 1'b1;
    wait (apb_busy == 1'b0);
    apb_write(ADDR_CTRL, 32'h1, 4'hf, 1'b0);
    wait_drained(30000, "after the APB resets");
    clk_wait(BLOCKS_LAG_CYCLES);
    apb_expect(ADDR_BLOCKS, 32'hffff_ffff, done_blocks, 1'b0, "BLOCKS after the APB resets");
  endtask

  // stall patterns, receivers and block contents change from phase to phase, with ENABLE dropped once
  task automatic test_mixed();
    block_kind_t kinds[7];
    block_kind_t kind;
    bit stream_last;
    int count;
    int length;
    watchdog_cycles = 100000;
    kinds = '{KIND_MIXED, KIND_LITERAL, KIND_MATCH, KIND_NO_MATCH, KIND_TIES, KIND_LENGTH_MOD4, KIND_ONE_DISTANCE};
    start_up(MIN_RESET_NS, MIN_RESET_NS);
    poll_enable = 1'b1;
    for (int phase = 0; phase < 5; phase++) begin
      case (control_range(0, 2))
        0: source_mode = SOURCE_FULL;
        1: source_mode = SOURCE_RANDOM;
        default: source_mode = SOURCE_LATENCY;
      endcase
      source_percent = control_range(50, 100);
      source_burst_percent = control_range(0, 3);
      tok_percent = control_range(50, 100);
      tok_burst_percent = control_range(0, 3);
      tok_hold_eob = control_percent(25);
      clen_percent = control_range(30, 100);
      clen_burst_percent = control_range(0, 3);
      count = control_range(1, 3);
      $display("phase %0d at cycle %0d: source mode %0d at %0d%%, tokens %0d%% hold %0d, code lengths %0d%%, %0d blocks", phase, cycle,
               source_mode, source_percent, tok_percent, tok_hold_eob, clen_percent, count);
      for (int block = 0; block < count; block++) begin
        length = BLOCK_POSITIONS;
        if (block == count - 1 && phase != 2 && control_percent(50)) begin
          length = control_range(1, BLOCK_POSITIONS);
        end
        kind = kinds[control_range(0, 6)];
        stream_last = length < BLOCK_POSITIONS || control_percent(30);
        add_block(kind, length, stream_last);
      end

      // ENABLE low for a while in the middle of the run
      if (phase == 2) begin
        wait_in_pass(-1, 100, 1500, 30000);
        apb_write(ADDR_CTRL, 32'h0, 4'hf, 1'b0);
        clk_wait(CTRL_SETTLE_CYCLES);
        starts_allowed = 1'b0;
        clk_wait(control_range(500, 4000));
        starts_allowed = 1'b1;
        apb_write(ADDR_CTRL, 32'h1, 4'hf, 1'b0);
      end
      while (block_plan.size() > 0 || source_queue.size() > 0) begin
        @(posedge clk);
      end
    end
    wait_drained(40000, "mixed");
    poll_stop();
    clk_wait(BLOCKS_LAG_CYCLES);
    apb_expect(ADDR_BLOCKS, 32'hffff_ffff, done_blocks, 1'b0, "BLOCKS after the mixed run");
    apb_expect(ADDR_STATUS, 32'h3, 32'h2, 1'b0, "STATUS after the mixed run");
  endtask

  // one reset at a given clk cycle of a CTRL transfer from 0 to 1
  // offsets count clk edges from the pclk edge that completes the write of CTRL
  task automatic transfer_reset(input reset_kind_t kind, input int offset, input bit send_block);
    int completions;
    completions = apb_completions;
    fork
      apb_write(ADDR_CTRL, 32'h1, 4'hf, 1'b0);
      begin
        wait (apb_completions != completions);
        clk_wait(offset);
        #(EDGE_OFFSET_NS);
        if (kind != RESET_APB) begin
          rst_n = 1'b0;
        end
        if (kind != RESET_CORE) begin
          presetn = 1'b0;
        end
        #(MIN_RESET_NS);
        rst_n = 1'b1;
        presetn = 1'b1;
      end
    join
    if (kind == RESET_CORE) begin
      // CTRL was kept, and the crossing runs again after the core reset
      if (send_block) begin
        add_block(KIND_MIXED, 1, 1'b1);
      end
      wait_cand_ready(HIST_CLEAR_CYCLES + CTRL_SETTLE_CYCLES, $sformatf("core reset %0d cycles into a CTRL transfer", offset));
      if (send_block) begin
        wait_drained(5000, "one position after a core reset");
      end
    end else begin
      apb_expect(ADDR_CTRL, 32'hffff_ffff, 32'h0, 1'b0, $sformatf("CTRL after a reset %0d cycles into a transfer", offset));
      clk_wait(CTRL_SETTLE_CYCLES);
      starts_allowed = 1'b0;
      if (send_block) begin
        add_block(KIND_MIXED, 1, 1'b1);
        clk_wait(200);
      end
    end

    // clean core with CTRL at 0 for the next case
    apb_write(ADDR_CTRL, 32'h0, 4'hf, 1'b0);
    core_reset_pulse(MIN_RESET_NS);
    starts_allowed = 1'b1;
    clk_wait(HIST_CLEAR_CYCLES + 8);
  endtask

  task automatic test_min_reset();
    watchdog_cycles = 400000;

    // both resets together at their minimum length, from whatever state the run started in
    start_up(MIN_RESET_NS, MIN_RESET_NS);
    add_block(KIND_MIXED, control_range(200, 600), 1'b1);
    wait_drained(8000, "after the first reset");

    // both together in mid-traffic
    add_block(KIND_MATCH, BLOCK_POSITIONS, 1'b0);
    add_block(KIND_MIXED, BLOCK_POSITIONS, 1'b0);
    wait_in_pass(1, 100, 1000, 20000);
    clk_align();
    rst_n = 1'b0;
    presetn = 1'b0;
    #(MIN_RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    apb_expect(ADDR_CTRL, 32'hffff_ffff, 32'h0, 1'b0, "CTRL after both resets");
    apb_write(ADDR_CTRL, 32'h1, 4'hf, 1'b0);
    add_block(KIND_LITERAL, control_range(200, 600), 1'b1);
    wait_drained(8000, "after both resets");

    // each reset kind in each clk cycle of a CTRL transfer
    apb_write(ADDR_CTRL, 32'h0, 4'hf, 1'b0);
    core_reset_pulse(MIN_RESET_NS);
    clk_wait(HIST_CLEAR_CYCLES + 8);
    for (int offset = 0; offset < SWEEP_CYCLES; offset++) begin
      transfer_reset(RESET_CORE, offset, offset % 8 == 0);
      transfer_reset(RESET_APB, offset, offset % 8 == 4);
      transfer_reset(RESET_BOTH, offset, offset % 8 == 2);
    end
  endtask

  task automatic test_apb();
    logic [31:0] data;
    logic [11:0] other_addresses[$];
    watchdog_cycles = 60000;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(MIN_RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;

    // register values after reset
    apb_expect(ADDR_CTRL, 32'hffff_ffff, 32'h0, 1'b0, "CTRL after reset");
    apb_expect(ADDR_REVISION, 32'hffff_ffff, 32'h0, 1'b0, "REVISION");
    apb_expect(ADDR_BLOCKS, 32'hffff_ffff, 32'h0, 1'b0, "BLOCKS after reset");
    clk_wait(HIST_CLEAR_CYCLES + 100);
    apb_expect(ADDR_STATUS, 32'hffff_ffff, 32'h2, 1'b0, "STATUS when idle");

    // byte strobes on CTRL
    apb_write(ADDR_CTRL, 32'h1, 4'h0, 1'b0);
    apb_expect(ADDR_CTRL, 32'hffff_ffff, 32'h0, 1'b0, "CTRL after a write with no strobe");
    apb_write(ADDR_CTRL, 32'hffff_ffff, 4'he, 1'b0);
    apb_expect(ADDR_CTRL, 32'hffff_ffff, 32'h0, 1'b0, "CTRL after a write without byte 0");
    apb_write(ADDR_CTRL, 32'hffff_ff01, 4'h1, 1'b0);
    apb_expect(ADDR_CTRL, 32'hffff_ffff, 32'h1, 1'b0, "CTRL after a write of byte 0");
    apb_write(ADDR_CTRL, 32'h0, 4'he, 1'b0);
    apb_expect(ADDR_CTRL, 32'hffff_ffff, 32'h1, 1'b0, "CTRL after clearing bytes 1 to 3");
    apb_write(ADDR_CTRL, 32'hffff_ffff, 4'hf, 1'b0);
    apb_expect(ADDR_CTRL, 32'hffff_ffff, 32'h1, 1'b0, "CTRL after writing all ones");
    apb_write(ADDR_CTRL, 32'h0, 4'hf, 1'b0);
    apb_expect(ADDR_CTRL, 32'hffff_ffff, 32'h0, 1'b0, "CTRL after writing zero");

    // read-only registers ignore writes without an error
    apb_write(ADDR_STATUS, 32'hffff_ffff, 4'hf, 1'b0);
    apb_write(ADDR_BLOCKS, 32'hffff_ffff, 4'hf, 1'b0);
    apb_write(ADDR_REVISION, 32'hffff_ffff, 4'hf, 1'b0);
    apb_expect(ADDR_STATUS, 32'hffff_ffff, 32'h2, 1'b0, "STATUS after a write");
    apb_expect(ADDR_BLOCKS, 32'hffff_ffff, 32'h0, 1'b0, "BLOCKS after a write");
    apb_expect(ADDR_REVISION, 32'hffff_ffff, 32'h0, 1'b0, "REVISION after a write");
    apb_expect(ADDR_CTRL, 32'hffff_ffff, 32'h0, 1'b0, "CTRL after writes elsewhere");

    // other offsets read 0 and answer with an error
    other_addresses = '{12'h010, 12'h014, 12'h01c, 12'h040, 12'h100, 12'h400, 12'h800, 12'hffc, 12'h001, 12'h006, 12'h00b};
    repeat (4) begin
      other_addresses.push_back(12'(control_range(4, 1023) * 4));
    end
    foreach (other_addresses[index]) begin
      apb_write(other_addresses[index], 32'hffff_ffff, 4'hf, 1'b1);
      apb_expect(other_addresses[index], 32'hffff_ffff, 32'h0, 1'b1, "unmapped offset");
    end
    apb_expect(ADDR_CTRL, 32'hffff_ffff, 32'h0, 1'b0, "CTRL after writes to unmapped offsets");
    clk_wait(CTRL_SETTLE_CYCLES);

    // with ENABLE low no block starts
    starts_allowed = 1'b0;
    add_block(KIND_MIXED, BLOCK_POSITIONS, 1'b0);
    add_block(KIND_MATCH, BLOCK_POSITIONS, 1'b0);
    add_block(KIND_LITERAL, 600, 1'b1);
    clk_wait(1000);
    starts_allowed = 1'b1;
    apb_write(ADDR_CTRL, 32'h1, 4'h1, 1'b0);

    // ENABLE cleared in the second block's pass: it completes, the third waits
    wait_in_pass(1, 500, 1200, 20000);
    clk_wait(BLOCKS_LAG_CYCLES);
    apb_expect(ADDR_STATUS, 32'h3, 32'h0, 1'b0, "STATUS while blocks are in flight");
    apb_write(ADDR_CTRL, 32'h0, 4'hf, 1'b0);
    clk_wait(CTRL_SETTLE_CYCLES);
    starts_allowed = 1'b0;
    wait_outputs_drained(20000, "with ENABLE low");
    clk_wait(3000);
    if (framed_blocks != 2) begin
      report_error($sformatf("%0d blocks framed with ENABLE low, expected 2", framed_blocks));
    end
    apb_expect(ADDR_BLOCKS, 32'hffff_ffff, 32'd2, 1'b0, "BLOCKS after two blocks");
    apb_expect(ADDR_STATUS, 32'h3, 32'h2, 1'b0, "STATUS idle with ENABLE low");
    starts_allowed = 1'b1;
    apb_write(ADDR_CTRL, 32'h1, 4'hf, 1'b0);
    wait_drained(10000, "after ENABLE");
    clk_wait(BLOCKS_LAG_CYCLES);
    apb_expect(ADDR_BLOCKS, 32'hffff_ffff, 32'd3, 1'b0, "BLOCKS after three blocks");

    // ENABLE set on an idle core, each time long after the last CTRL transfer and at another phase
    for (int round = 0; round < 8; round++) begin
      apb_write(ADDR_CTRL, 32'h0, 4'hf, 1'b0);
      clk_wait(CTRL_SETTLE_CYCLES + control_range(0, 80));
      if (cand_ready !== 1'b0) begin
        report_error("cand_ready high on an idle core with ENABLE low");
      end
      timed_enable($sformatf("idle core, write %0d", round));
    end
  endtask

  // clocks: pclk keeps a phase to clk that is never an edge of clk, and moves with the seed
  task automatic run_clk();
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  endtask

  task automatic run_pclk();
    #(pclk_phase_ns);
    forever begin
      pclk = ~pclk;
      #(PCLK_PERIOD_NS / 2.0);
    end
  endtask

  initial begin
    real fractions[5];
    int whole;
    fractions = '{0.24, 0.336, 0.4, 0.8, 0.88};
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.25;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    census_clear();
    rng_seed(seed);
    stall_rng = seed_state(seed, 1);
    control_rng = seed_state(seed, 2);
    whole = control_range(0, 7);
    pclk_phase_ns = period_ns * (whole + fractions[control_range(0, 4)]);
    $display("test %s, seed %0d, clk %0.3f ns, pclk phase %0.3f ns, token bound %0d", test_name, seed, period_ns, pclk_phase_ns, TOKEN_BOUND);
    fork
      run_clk();
      run_pclk();
      apb_server();
      poll_registers();
    join_none

    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "directed": test_directed();
      "long_stall": test_long_stall();
      "latency": test_latency();
      "hold": test_hold();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "min_reset": test_min_reset();
      "apb": test_apb();
      "mixed": test_mixed();
      default: begin
        report_error($sformatf("unknown test %s", test_name));
        finish_fail();
      end
    endcase
    $display("%0d blocks completed, %0d tokens, %0d cycles", done_blocks, tokens_total, cycle);
    finish_pass();
  end

endmodule
