module einbeck_lzp #(
  parameter int NUM_CAND = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cand_valid,
  input  logic [159:0] cand_data,
  output logic         cand_ready,
  output logic         tok_valid,
  output logic [31:0]  tok_data,
  input  logic         tok_ready,
  output logic         clen_valid,
  output logic [63:0]  clen_data,
  input  logic         clen_ready,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  input  logic [3:0]   pstrb,
  input  logic [2:0]   pprot,
  output logic         pready,
  output logic [31:0]  prdata,
  output logic         pslverr,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  localparam int CAND_BITS = 8 + 24 * NUM_CAND;

  // resets
  logic core_rst_n;
  logic apb_rst_n;
  logic core_rst_n_clocked;
  logic apb_rst_n_clocked;
  logic core_checks_on;

  // register file and crossings
  logic        ctrl_enable;
  logic        ctrl_written;
  logic        core_in_reset;
  logic        status_idle;
  logic [31:0] status_blocks;
  logic        core_enable;

  // input and greedy pass
  logic                   start_ok;
  logic                   hist_ready;
  logic                   block_begin;
  logic [11:0]            accepted;
  logic                   in_pass;
  logic                   stalled;
  logic                   pos_valid;
  logic [10:0]            pos_index;
  logic                   pos_end;
  logic                   pos_stream_last;
  logic [7:0]             pos_literal;
  logic [NUM_CAND*24-1:0] pos_cand;
  logic                   cw_en;
  logic [10:0]            cw_addr;
  logic [CAND_BITS-1:0]   cw_data;
  logic                   greedy_cnt_valid;
  logic                   greedy_cnt_dist;
  logic [8:0]             greedy_cnt_symbol;
  logic                   greedy_done;
  logic [11:0]            greedy_len;
  logic                   greedy_last;
  logic                   greedy_parity;

  // histograms
  logic        ghist_hold;
  logic        ghist_copy_start;
  logic        ghist_copy_half;
  logic        ghist_copy_valid;
  logic [5:0]  ghist_copy_word;
  logic [59:0] ghist_copy_data;
  logic        ghist_copy_done;
  logic        ghist_clear_done;
  logic        fhist_hold;
  logic        fhist_copy_start;
  logic        fhist_copy_half;
  logic        fhist_copy_valid;
  logic [5:0]  fhist_copy_word;
  logic [59:0] fhist_copy_data;
  logic        fhist_copy_done;
  logic        fhist_clear_done;

  // builder and cost tables
  logic        cost_start;
  logic        final_start;
  logic        build_parity;
  logic        huff_busy;
  logic        cost_copied;
  logic        cost_done;
  logic        final_copied;
  logic        final_done;
  logic        table_valid;
  logic        table_bank;
  logic [5:0]  table_word;
  logic [19:0] table_lengths;
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_ready;
  logic        beat_stage_ready;
  logic        beats_allowed;
  logic        eob_sent;

  // walk
  logic                   dp_start;
  logic                   dp_parity;
  logic [11:0]            dp_len;
  logic                   dp_pos0;
  logic                   dp_done;
  logic                   cr_en;
  logic [10:0]            cr_addr;
  logic [CAND_BITS-1:0]   cr_data;
  logic                   cost_bank;
  logic [7:0]             cost_literal;
  logic [NUM_CAND*5-1:0]  cost_len_index;
  logic [NUM_CAND*5-1:0]  cost_dist_symbol;
  logic [3:0]             lit_len;
  logic [NUM_CAND*4-1:0]  len_len;
  logic [NUM_CAND*4-1:0]  dist_len;
  logic                   ch_en;
  logic [10:0]            ch_addr;
  logic [38:0]            ch_data;

  // traceback
  logic        tr_start;
  logic        tr_parity;
  logic [11:0] tr_len;
  logic        tr_last;
  logic        tr_done;
  logic        chr_en;
  logic [10:0] chr_addr;
  logic [38:0] chr_data;
  logic        trace_cnt_valid;
  logic        trace_cnt_dist;
  logic [8:0]  trace_cnt_symbol;
  logic        token_valid;
  logic [31:0] token_data;
  logic        token_ready;

  // scheduler status
  logic        idle;
  logic [31:0] blocks;

  // chains are stitched in the layout
  assign scan_out = '0;

  lzp_reset_sync u_core_rst (
    .clk      (clk),
    .rst_n_in (rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_rst_n),
    .rst_n_clocked(core_rst_n_clocked),
    .checks_on(core_checks_on)
  );

  lzp_reset_sync u_apb_rst (
    .clk      (pclk),
    .rst_n_in (presetn),
    .scan_mode(scan_mode),
    .rst_n_out(apb_rst_n),
    .rst_n_clocked(apb_rst_n_clocked),
    .checks_on()
  );

  lzp_apb u_apb (
    .pclk         (pclk),
    .rst_n        (apb_rst_n),
    .rst_n_clocked(apb_rst_n_clocked),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .paddr        (paddr),
    .pwdata       (pwdata),
    .pstrb        (pstrb),
    .pprot        (pprot),
    .pready       (pready),
    .prdata       (prdata),
    .pslverr      (pslverr),
    .ctrl_enable  (ctrl_enable),
    .ctrl_written (ctrl_written),
    .core_in_reset(core_in_reset),
    .status_idle  (status_idle),
    .status_blocks(status_blocks)
  );

  lzp_ctrl_cdc u_ctrl_cdc (
    .pclk         (pclk),
    .prst_n       (apb_rst_n),
    .ctrl_enable  (ctrl_enable),
    .ctrl_written (ctrl_written),
    .core_in_reset(core_in_reset),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .core_enable  (core_enable)
  );

  lzp_status_cdc u_status_cdc (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .idle         (idle),
    .blocks       (blocks),
    .pclk         (pclk),
    .prst_n       (apb_rst_n),
    .core_in_reset(core_in_reset),
    .status_idle  (status_idle),
    .status_blocks(status_blocks)
  );

  lzp_input #(.NUM_CAND(NUM_CAND)) u_input (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .rst_n_clocked  (core_rst_n_clocked),
    .cand_valid     (cand_valid),
    .cand_data      (cand_data),
    .cand_ready     (cand_ready),
    .start_ok       (start_ok),
    .hist_ready     (hist_ready),
    .block_begin    (block_begin),
    .accepted       (accepted),
    .in_pass        (in_pass),
    .stalled        (stalled),
    .pos_valid      (pos_valid),
    .pos_index      (pos_index),
    .pos_end        (pos_end),
    .pos_stream_last(pos_stream_last),
    .pos_literal    (pos_literal),
    .pos_cand       (pos_cand)
  );

  lzp_greedy #(.NUM_CAND(NUM_CAND)) u_greedy (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .checks_on        (core_checks_on),
    .pos_valid        (pos_valid),
    .pos_index        (pos_index),
    .pos_end          (pos_end),
    .pos_stream_last  (pos_stream_last),
    .pos_literal      (pos_literal),
    .pos_cand         (pos_cand),
    .cw_en            (cw_en),
    .cw_addr          (cw_addr),
    .cw_data          (cw_data),
    .cnt_valid        (greedy_cnt_valid),
    .cnt_dist         (greedy_cnt_dist),
    .cnt_symbol       (greedy_cnt_symbol),
    .block_done       (greedy_done),
    .block_len        (greedy_len),
    .block_stream_last(greedy_last)
  );

  // the greedy pass ignores the hold, since no copy of the greedy histogram overlaps a pass
  lzp_hist u_ghist (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .checks_on (core_checks_on),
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
    .rst_n     (core_rst_n),
    .checks_on (core_checks_on),
    .cnt_valid (trace_cnt_valid),
    .cnt_dist  (trace_cnt_dist),
    .cnt_symbol(trace_cnt_symbol),
    .cnt_half  (tr_parity),
    .cnt_hold  (fhist_hold),
    .copy_start(fhist_copy_start),
    .copy_half (fhist_copy_half),
    .copy_valid(fhist_copy_valid),
    .copy_word (fhist_copy_word),
    .copy_data (fhist_copy_data),
    .copy_done (fhist_copy_done),
    .clear_done(fhist_clear_done)
  );

  assign hist_ready = ghist_clear_done && fhist_clear_done;

  lzp_huff u_huff (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .checks_on       (core_checks_on),
    .cost_start      (cost_start),
    .final_start     (final_start),
    .build_parity    (build_parity),
    .busy            (huff_busy),
    .cost_copied     (cost_copied),
    .cost_done       (cost_done),
    .final_copied    (final_copied),
    .final_done      (final_done),
    .ghist_copy_start(ghist_copy_start),
    .ghist_copy_half (ghist_copy_half),
    .ghist_copy_valid(ghist_copy_valid),
    .ghist_copy_word (ghist_copy_word),
    .ghist_copy_data (ghist_copy_data),
    .ghist_copy_done (ghist_copy_done),
    .fhist_copy_start(fhist_copy_start),
    .fhist_copy_half (fhist_copy_half),
    .fhist_copy_valid(fhist_copy_valid),
    .fhist_copy_word (fhist_copy_word),
    .fhist_copy_data (fhist_copy_data),
    .fhist_copy_done (fhist_copy_done),
    .cw_valid        (table_valid),
    .cw_bank         (table_bank),
    .cw_word         (table_word),
    .cw_lengths      (table_lengths),
    .clen_valid      (beat_valid),
    .clen_data       (beat_data),
    .clen_ready      (beat_ready)
  );

  lzp_cost #(.NUM_CAND(NUM_CAND)) u_cost (
    .clk           (clk),
    .scan_en       (scan_en),
    .cw_valid      (table_valid),
    .cw_bank       (table_bank),
    .cw_word       (table_word),
    .cw_lengths    (table_lengths),
    .rd_bank       (cost_bank),
    .rd_literal    (cost_literal),
    .rd_len_index  (cost_len_index),
    .rd_dist_symbol(cost_dist_symbol),
    .lit_len       (lit_len),
    .len_len       (len_len),
    .dist_len      (dist_len)
  );

  lzp_dp #(.NUM_CAND(NUM_CAND)) u_dp (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .checks_on       (core_checks_on),
    .dp_start        (dp_start),
    .dp_parity       (dp_parity),
    .dp_len          (dp_len),
    .dp_pos0         (dp_pos0),
    .dp_done         (dp_done),
    .cr_en           (cr_en),
    .cr_addr         (cr_addr),
    .cr_data         (cr_data),
    .cost_bank       (cost_bank),
    .cost_literal    (cost_literal),
    .cost_len_index  (cost_len_index),
    .cost_dist_symbol(cost_dist_symbol),
    .lit_len         (lit_len),
    .len_len         (len_len),
    .dist_len        (dist_len),
    .ch_en           (ch_en),
    .ch_addr         (ch_addr),
    .ch_data         (ch_data)
  );

  lzp_cand_store #(.NUM_CAND(NUM_CAND)) u_cand (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .checks_on(core_checks_on),
    .cw_en  (cw_en),
    .cw_bank(greedy_parity),
    .cw_addr(cw_addr),
    .cw_data(cw_data),
    .cr_en  (cr_en),
    .cr_bank(dp_parity),
    .cr_addr(cr_addr),
    .cr_data(cr_data)
  );

  lzp_choice_store u_choice (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .checks_on(core_checks_on),
    .ch_en   (ch_en),
    .ch_bank (dp_parity),
    .ch_addr (ch_addr),
    .ch_data (ch_data),
    .chr_en  (chr_en),
    .chr_bank(tr_parity),
    .chr_addr(chr_addr),
    .chr_data(chr_data)
  );

  lzp_trace u_trace (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .checks_on (core_checks_on),
    .tr_start  (tr_start),
    .tr_parity (tr_parity),
    .tr_len    (tr_len),
    .tr_last   (tr_last),
    .tr_done   (tr_done),
    .chr_en    (chr_en),
    .chr_addr  (chr_addr),
    .chr_data  (chr_data),
    .cnt_valid (trace_cnt_valid),
    .cnt_dist  (trace_cnt_dist),
    .cnt_symbol(trace_cnt_symbol),
    .cnt_hold  (fhist_hold),
    .tok_valid (token_valid),
    .tok_data  (token_data),
    .tok_ready (token_ready)
  );

  lzp_out_stage #(.WIDTH(32)) u_tok_out (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .in_valid (token_valid),
    .in_data  (token_data),
    .in_ready (token_ready),
    .out_valid(tok_valid),
    .out_data (tok_data),
    .out_ready(tok_ready)
  );

  lzp_out_stage #(.WIDTH(64)) u_clen_out (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .in_valid (beat_valid && beats_allowed),
    .in_data  (beat_data),
    .in_ready (beat_stage_ready),
    .out_valid(clen_valid),
    .out_data (clen_data),
    .out_ready(clen_ready)
  );

  // end-of-block tokens leaving the port, registered beside the pin, release their block's code lengths
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      eob_sent <= 1'b0;
    end else begin
      eob_sent <= tok_valid && tok_ready && tok_data[31:30] == 2'b10;
    end
  end
  assign beat_ready = beat_stage_ready && beats_allowed;

  lzp_sched u_sched (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .checks_on    (core_checks_on),
    .enable       (core_enable),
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

endmodule
