module lzp_input
  import lzp_pkg::*;
#(
  parameter int NUM_CAND = 6
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        rst_n_clocked,
  input  logic                        cand_valid,
  input  logic [159:0]                cand_data,
  output logic                        cand_ready,
  input  logic                        start_ok,
  input  logic                        hist_ready,
  output logic                        block_begin,
  output logic [11:0]                 accepted,
  output logic                        in_pass,
  output logic                        stalled,
  output logic                        pos_valid,
  output logic [10:0]                 pos_index,
  output logic                        pos_end,
  output logic                        pos_stream_last,
  output logic [7:0]                  pos_literal,
  output logic [NUM_CAND*24-1:0]      pos_cand
);

  localparam int DATA_BITS = 8 + CAND_FIELD_BITS * NUM_CAND;
  localparam int STREAM_LAST_BIT = 152;
  localparam logic [11:0] SPACING_MET = 12'(BLOCK_SPACING - 1);
  localparam logic [10:0] LAST_INDEX = 11'(BLOCK_POSITIONS - 1);

  logic                 ready_q;
  logic                 accept;
  logic                 first_accept;
  logic [10:0]          index;
  logic                 ends_block;
  logic                 ready_next;
  logic [11:0]          since_begin;
  logic                 spacing_met;
  logic [5:0]           idle_count;
  logic [7:0]           room_next;

  logic                 word_valid;
  logic [DATA_BITS-1:0] word_data;
  logic [10:0]          word_index;
  logic                 word_end;
  logic                 word_stream_last;
  logic [7:0]           room_m3;
  logic                 room_short;
  logic [NUM_CAND*24-1:0] short_cand;

  // ready and accept at the pins; ready is gated by the synchronizer's clocked stage,
  // which equals rst_n in functional mode and keeps the reset pin off this output in scan mode
  assign cand_ready = ready_q & rst_n_clocked;
  assign accept = cand_valid & cand_ready;
  assign first_accept = accept & ~in_pass;
  assign index = in_pass ? accepted[10:0] : 11'd0;
  assign ends_block = cand_data[STREAM_LAST_BIT] | (in_pass & (accepted[10:0] == LAST_INDEX));
  assign spacing_met = since_begin == SPACING_MET;

  always_comb begin
    if (accept) begin
      ready_next = ~ends_block;
    end else if (in_pass) begin
      ready_next = 1'b1;
    end else begin
      ready_next = start_ok & hist_ready & spacing_met;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      in_pass <= 1'b0;
      block_begin <= 1'b0;
      accepted <= 12'd0;
    end else begin
      ready_q <= ready_next;
      block_begin <= first_accept;
      if (accept) begin
        in_pass <= ~ends_block;
      end
      if (first_accept) begin
        accepted <= 12'd1;
      end else if (accept) begin
        accepted <= accepted + 12'd1;
      end
    end
  end

  // pass spacing, counted from each block's first position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_begin <= SPACING_MET;
    end else if (first_accept) begin
      since_begin <= 12'd1;
    end else if (!spacing_met) begin
      since_begin <= since_begin + 12'd1;
    end
  end

  // input stall inside a pass
  always_ff @(posedge clk) begin
    if (!rst_n || !in_pass || accept) begin
      idle_count <= 6'd0;
    end else if (!idle_count[5]) begin
      idle_count <= idle_count + 6'd1;
    end
  end

  assign stalled = idle_count[5];

  // room to the block end as a length minus 3, 255 where no candidate can reach it
  always_comb begin
    if (index < 11'(BLOCK_POSITIONS - 258) || index > 11'(BLOCK_POSITIONS - 3)) begin
      room_next = 8'd255;
    end else begin
      room_next = 8'(11'(BLOCK_POSITIONS - 3) - index);
    end
  end

  // word register behind the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      word_data <= cand_data[DATA_BITS-1:0];
      word_index <= index;
      word_end <= ends_block;
      word_stream_last <= cand_data[STREAM_LAST_BIT];
      room_m3 <= room_next;
      room_short <= index > 11'(BLOCK_POSITIONS - 3);
    end
  end

  // shortening to the block end
  for (genvar i = 0; i < NUM_CAND; i++) begin : g_shorten
    logic        field_valid;
    logic [7:0]  field_len_m3;
    logic [14:0] field_dist_m1;
    logic        too_long;
    logic        drop;

    assign field_valid = word_data[8 + 24 * i + 23];
    assign field_len_m3 = word_data[8 + 24 * i + 15 +: 8];
    assign field_dist_m1 = word_data[8 + 24 * i +: 15];
    assign too_long = field_len_m3 > room_m3;

    // dropped when under 3 bytes remain
    assign drop = room_short;

    assign short_cand[24 * i + 23] = field_valid & ~drop;
    assign short_cand[24 * i + 15 +: 8] = too_long ? room_m3 : field_len_m3;
    assign short_cand[24 * i +: 15] = field_dist_m1;
  end

  // position register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pos_valid <= 1'b0;
    end else begin
      pos_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      pos_index <= word_index;
      pos_end <= word_end;
      pos_stream_last <= word_stream_last;
      pos_literal <= word_data[7:0];
      pos_cand <= short_cand;
    end
  end

endmodule
