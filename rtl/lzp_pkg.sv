package lzp_pkg;

  // block and stream sizes
  localparam int BLOCK_POSITIONS = 2048;
  localparam int BLOCK_SPACING = 2290;
  localparam int LL_SYMBOLS = 286;
  localparam int DIST_SYMBOLS = 30;
  localparam int EOB_SYMBOL = 256;
  localparam int HIST_LANES = 5;
  localparam int HIST_COUNT_BITS = 12;
  localparam int HIST_DIST_WORD = 58;
  localparam int HIST_WORDS = 64;
  localparam int COST_BITS = 16;
  localparam int CAND_FIELD_BITS = 24;
  localparam int CLEN_BEATS = 20;

  // final-build admission: positions that a final build needs, and input idle cycles that count as a stall
  localparam int FINAL_BUILD_CYCLES = 460;
  localparam int INPUT_STALL_CYCLES = 32;

  // candidate word fields
  function automatic logic cand_valid_bit(input logic [23:0] field);
    return field[23];
  endfunction

  // deflate length symbol (257 to 285) from length minus 3
  function automatic logic [8:0] length_symbol(input logic [7:0] len_m3);
    logic [8:0] symbol;
    if (len_m3 < 8'd8) begin
      symbol = 9'd257 + {1'b0, len_m3};
    end else if (len_m3 == 8'd255) begin
      symbol = 9'd285;
    end else if (len_m3 < 8'd16) begin
      symbol = 9'd265 + {7'd0, len_m3[2:1]};
    end else if (len_m3 < 8'd32) begin
      symbol = 9'd269 + {7'd0, len_m3[3:2]};
    end else if (len_m3 < 8'd64) begin
      symbol = 9'd273 + {7'd0, len_m3[4:3]};
    end else if (len_m3 < 8'd128) begin
      symbol = 9'd277 + {7'd0, len_m3[5:4]};
    end else begin
      symbol = 9'd281 + {7'd0, len_m3[6:5]};
    end
    return symbol;
  endfunction

  // extra bits of a length
  function automatic logic [2:0] length_extra(input logic [7:0] len_m3);
    logic [2:0] extra;
    if (len_m3 < 8'd8 || len_m3 == 8'd255) begin
      extra = 3'd0;
    end else if (len_m3 < 8'd16) begin
      extra = 3'd1;
    end else if (len_m3 < 8'd32) begin
      extra = 3'd2;
    end else if (len_m3 < 8'd64) begin
      extra = 3'd3;
    end else if (len_m3 < 8'd128) begin
      extra = 3'd4;
    end else begin
      extra = 3'd5;
    end
    return extra;
  endfunction

  // position of the highest set bit of a 15-bit value (0 for 0 and 1)
  function automatic logic [3:0] msb_index(input logic [14:0] value);
    logic [3:0] index;
    index = 4'd0;
    for (int bit_index = 1; bit_index < 15; bit_index++) begin
      if (value[bit_index]) begin
        index = bit_index[3:0];
      end
    end
    return index;
  endfunction

  // deflate distance symbol (0 to 29) from distance minus 1
  function automatic logic [4:0] distance_symbol(input logic [14:0] dist_m1);
    logic [3:0] top;
    logic [4:0] symbol;
    logic [15:0] widened;
    top = msb_index(dist_m1);
    // one spare bit keeps the select in range for the small distances, which take the other branch
    widened = {1'b0, dist_m1};
    if (dist_m1 < 15'd4) begin
      symbol = dist_m1[4:0];
    end else begin
      symbol = {top, 1'b0} + {4'd0, widened[top - 4'd1]};
    end
    return symbol;
  endfunction

  // extra bits of a distance
  function automatic logic [3:0] distance_extra(input logic [14:0] dist_m1);
    logic [3:0] top;
    top = msb_index(dist_m1);
    if (dist_m1 < 15'd4) begin
      return 4'd0;
    end
    return top - 4'd1;
  endfunction

endpackage
