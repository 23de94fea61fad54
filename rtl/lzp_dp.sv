module lzp_dp
  import lzp_pkg::*;
#(
  parameter int NUM_CAND = 6,
  localparam int CAND_BITS = 8 + 24 * NUM_CAND
) (
  input  logic                   clk,
  input  logic                   rst_n,
  // assertion enable, high when left open
  input  logic                   checks_on = 1'b1,
  input  logic                   dp_start,
  input  logic                   dp_parity,
  input  logic [11:0]            dp_len,
  output logic                   dp_pos0,
  output logic                   dp_done,
  output logic                   cr_en,
  output logic [10:0]            cr_addr,
  input  logic [CAND_BITS-1:0]   cr_data,
  output logic                   cost_bank,
  output logic [7:0]             cost_literal,
  output logic [NUM_CAND*5-1:0]  cost_len_index,
  output logic [NUM_CAND*5-1:0]  cost_dist_symbol,
  input  logic [3:0]             lit_len,
  input  logic [NUM_CAND*4-1:0]  len_len,
  input  logic [NUM_CAND*4-1:0]  dist_len,
  output logic                   ch_en,
  output logic [10:0]            ch_addr,
  output logic [38:0]            ch_data
);

  // lengths 3 to 8 come from the last six registered costs, longer ones from the windows
  localparam int BYPASS_DEPTH = 6;
  localparam int SELECT_BITS = BYPASS_DEPTH + 4;
  localparam int NODES = NUM_CAND - 1;
  localparam int ITEMS = 2 * NUM_CAND - 2;

  // inputs of minimum node k: items are paired with their neighbour level by level, so every
  // node compares two adjacent index ranges and side a holds the lower one
  function automatic int node_input(input int node, input int side);
    int level_items [2 * NUM_CAND];
    int next_items [2 * NUM_CAND];
    int count;
    int next_count;
    int node_id;
    int result;
    for (int j = 0; j < NUM_CAND; j++) begin
      level_items[j] = j;
    end
    count = NUM_CAND;
    node_id = 0;
    result = 0;
    while (count > 1) begin
      next_count = 0;
      for (int j = 0; j + 1 < count; j += 2) begin
        if (node_id == node) begin
          result = (side == 0) ? level_items[j] : level_items[j + 1];
        end
        next_items[next_count] = NUM_CAND + node_id;
        node_id++;
        next_count++;
      end
      if (count % 2 == 1) begin
        next_items[next_count] = level_items[count - 1];
        next_count++;
      end
      for (int j = 0; j < next_count; j++) begin
        level_items[j] = next_items[j];
      end
      count = next_count;
    end
    return result;
  endfunction

  localparam int ROOT_A = node_input(NODES - 1, 0);
  localparam int ROOT_B = node_input(NODES - 1, 1);

  // index of the length symbol within the table
  function automatic logic [4:0] length_index(input logic [7:0] len_m3);
    return 5'(length_symbol(len_m3) - 9'(EOB_SYMBOL + 1));
  endfunction

  // walk control
  logic        read_active;
  logic [10:0] read_position;
  logic        walk_parity;
  logic [1:0]  read_pending;
  logic        d3_valid;
  logic        d4_valid;
  logic        e1_valid;
  logic        e2_valid;
  logic        e3_valid;
  logic [11:0] out_position;

  // d3
  logic [CAND_BITS-1:0] d3_data;
  logic [8:0]           d3_room;

  // d4
  logic [8:0]  d4_position;
  logic [7:0]  d4_literal;
  logic        d4_cand_valid [NUM_CAND];
  logic        d4_at_end [NUM_CAND];
  logic [7:0]  d4_len_m3 [NUM_CAND];
  logic [14:0] d4_dist_m1 [NUM_CAND];
  logic [4:0]  d4_len_index [NUM_CAND];
  logic [4:0]  d4_dist_symbol [NUM_CAND];
  logic [4:0]  d4_extra [NUM_CAND];

  // e1
  logic [7:0]             e1_literal;
  logic [3:0]             e1_lit_cost;
  logic                   e1_cand_valid [NUM_CAND];
  logic [SELECT_BITS-1:0] e1_select [NUM_CAND];
  logic [5:0]             e1_match_cost [NUM_CAND];
  logic [7:0]             e1_len_m3 [NUM_CAND];
  logic [14:0]            e1_dist_m1 [NUM_CAND];
  logic                   window_read [NUM_CAND];
  logic [6:0]             window_addr [NUM_CAND];
  logic [63:0]            window_rdata [NUM_CAND];

  // e2
  logic [7:0]  e2_literal;
  logic [3:0]  e2_lit_cost;
  logic        e2_cand_valid [NUM_CAND];
  logic [15:0] e2_cost [NUM_CAND];
  logic [7:0]  e2_len_m3 [NUM_CAND];
  logic [14:0] e2_dist_m1 [NUM_CAND];
  logic [15:0] item_cost [ITEMS];
  logic        item_valid [ITEMS];
  logic [7:0]  item_len_m3 [ITEMS];
  logic [14:0] item_dist_m1 [ITEMS];
  logic        root_take;

  // e3
  logic [7:0]  e3_literal;
  logic [3:0]  e3_lit_cost;
  logic [15:0] e3_a_cost;
  logic        e3_a_valid;
  logic [7:0]  e3_a_len_m3;
  logic [14:0] e3_a_dist_m1;
  logic [15:0] e3_b_cost;
  logic        e3_b_valid;
  logic [7:0]  e3_b_len_m3;
  logic [14:0] e3_b_dist_m1;
  logic        literal_beats_a;
  logic        literal_beats_b;
  logic [15:0] best_cost;
  logic [15:0] literal_total;
  logic        take_literal;
  logic [15:0] cost_next;

  // registered costs and choice
  logic [15:0] cost_history [BYPASS_DEPTH];
  logic [15:0] window_cost;
  logic        choice_match;
  logic [7:0]  choice_literal;
  logic [7:0]  choice_len_m3;
  logic [14:0] choice_dist_m1;
  logic [63:0] write_mask;

  // read issue, one position a cycle from the block end down to 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_position <= 11'd0;
    end else if (dp_start) begin
      read_active <= 1'b1;
      read_position <= 11'(dp_len - 12'd1);
    end else if (read_active) begin
      if (read_position == 11'd0) begin
        read_active <= 1'b0;
      end else begin
        read_position <= read_position - 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_parity <= 1'b0;
    end else if (dp_start) begin
      walk_parity <= dp_parity;
    end
  end

  assign cr_en = read_active;
  assign cr_addr = read_position;
  assign dp_pos0 = read_active && (read_position == 11'd0);
  assign cost_bank = walk_parity;

  // stage valid flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 2'b00;
      d3_valid <= 1'b0;
      d4_valid <= 1'b0;
      e1_valid <= 1'b0;
      e2_valid <= 1'b0;
      e3_valid <= 1'b0;
      ch_en <= 1'b0;
      dp_done <= 1'b0;
    end else begin
      read_pending <= {read_pending[0], read_active};
      d3_valid <= read_pending[1];
      d4_valid <= d3_valid;
      e1_valid <= d4_valid;
      e2_valid <= e1_valid;
      e3_valid <= e2_valid;
      ch_en <= e3_valid;
      dp_done <= ch_en && (out_position == 12'd0);
    end
  end

  // d3 register near the compare
  always_ff @(posedge clk) begin
    d3_data <= cr_data;
  end

  // positions left to the block end, counted at d3 and held below the longest match
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d3_room <= 9'd1;
    end else if (dp_start) begin
      d3_room <= 9'd1;
    end else if (d3_valid && (d3_room != 9'h1ff)) begin
      d3_room <= d3_room + 9'd1;
    end
  end

  // d3: block end check, symbols and extra bits
  for (genvar i = 0; i < NUM_CAND; i++) begin : g_d3
    logic [23:0] field;
    logic [8:0]  length;
    logic        past_end;
    logic        at_end;

    assign field = d3_data[8 + CAND_FIELD_BITS * i +: CAND_FIELD_BITS];
    assign length = {1'b0, field[22:15]} + 9'd3;
    assign past_end = length > d3_room;
    assign at_end = length == d3_room;

    always_ff @(posedge clk) begin
      d4_cand_valid[i] <= cand_valid_bit(field) && !past_end;
      d4_at_end[i] <= at_end;
      d4_len_m3[i] <= field[22:15];
      d4_dist_m1[i] <= field[14:0];
      d4_len_index[i] <= length_index(field[22:15]);
      d4_dist_symbol[i] <= distance_symbol(field[14:0]);
      d4_extra[i] <= {2'b00, length_extra(field[22:15])} + {1'b0, distance_extra(field[14:0])};
    end
  end

  always_ff @(posedge clk) begin
    d4_literal <= d3_data[7:0];
  end

  // window position of the d4 entry plus three
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d4_position <= 9'd0;
    end else if (dp_start) begin
      d4_position <= 9'(dp_len + 12'd2);
    end else if (d4_valid) begin
      d4_position <= d4_position - 9'd1;
    end
  end

  // d4: table lookups, match cost, window read
  assign cost_literal = d4_literal;

  for (genvar i = 0; i < NUM_CAND; i++) begin : g_d4
    logic                   long_match;
    logic [8:0]             window_position;
    logic [5:0]             match_cost;
    logic [SELECT_BITS-1:0] select;

    assign cost_len_index[5*i +: 5] = d4_len_index[i];
    assign cost_dist_symbol[5*i +: 5] = d4_dist_symbol[i];
    assign match_cost = {2'b00, len_len[4*i +: 4]} + {2'b00, dist_len[4*i +: 4]} + {1'b0, d4_extra[i]};

    assign long_match = d4_len_m3[i] >= 8'(BYPASS_DEPTH);
    assign window_position = d4_position + {1'b0, d4_len_m3[i]};
    assign window_addr[i] = window_position[8:2];
    assign window_read[i] = d4_valid && d4_cand_valid[i] && long_match;

    // one-hot source of cost[p+L]. At the block end a short match reads the zero that the
    // cost register holds for the empty e3 slot ahead of the walk, and a long one selects
    // nothing. An empty candidate never selects the window, whose output is unknown until
    // its first read.
    always_comb begin
      for (int k = 0; k < BYPASS_DEPTH; k++) begin
        select[k] = d4_len_m3[i] == 8'(k);
      end
      for (int j = 0; j < 4; j++) begin
        select[BYPASS_DEPTH + j] = d4_cand_valid[i] && !d4_at_end[i] && long_match
                                   && (window_position[1:0] == 2'(j));
      end
    end

    always_ff @(posedge clk) begin
      e1_cand_valid[i] <= d4_cand_valid[i];
      e1_select[i] <= select;
      e1_match_cost[i] <= match_cost;
      e1_len_m3[i] <= d4_len_m3[i];
      e1_dist_m1[i] <= d4_dist_m1[i];
    end
  end

  // cost windows, one copy per candidate
  for (genvar i = 0; i < NUM_CAND; i++) begin : g_window
    lzp_rf_128x64 u_window (
      .clk  (clk),
      .ren  (window_read[i]),
      .raddr(window_addr[i]),
      .rdata(window_rdata[i]),
      .wen  (ch_en),
      .waddr(out_position[8:2]),
      .wdata({4{window_cost}}),
      .wmask(write_mask)
    );

    // the window port reads a word being written as unknown
    always_ff @(posedge clk) begin
      if (rst_n && checks_on) begin
        assert (!(window_read[i] && ch_en && (window_addr[i] == out_position[8:2])))
          else $error("window %0d read of word %0d in its write cycle", i, window_addr[i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    e1_literal <= d4_literal;
    e1_lit_cost <= lit_len;
  end

  // e1: cost[p+L] plus the match cost
  for (genvar i = 0; i < NUM_CAND; i++) begin : g_e1
    logic [15:0] source;

    always_comb begin
      source = 16'd0;
      for (int k = 0; k < BYPASS_DEPTH; k++) begin
        source = source | ({16{e1_select[i][k]}} & cost_history[k]);
      end
      for (int j = 0; j < 4; j++) begin
        source = source | ({16{e1_select[i][BYPASS_DEPTH + j]}} & window_rdata[i][16*j +: 16]);
      end
    end

    always_ff @(posedge clk) begin
      e2_cand_valid[i] <= e1_cand_valid[i];
      e2_cost[i] <= source + {10'd0, e1_match_cost[i]};
      e2_len_m3[i] <= e1_len_m3[i];
      e2_dist_m1[i] <= e1_dist_m1[i];
    end
  end

  always_ff @(posedge clk) begin
    e2_literal <= e1_literal;
    e2_lit_cost <= e1_lit_cost;
  end

  // e2: minimum over the candidates up to the two inputs of the root node, lowest index on
  // equal cost
  for (genvar j = 0; j < NUM_CAND; j++) begin : g_leaf
    assign item_cost[j] = e2_cost[j];
    assign item_valid[j] = e2_cand_valid[j];
    assign item_len_m3[j] = e2_len_m3[j];
    assign item_dist_m1[j] = e2_dist_m1[j];
  end

  for (genvar k = 0; k < NODES - 1; k++) begin : g_min
    localparam int A = node_input(k, 0);
    localparam int B = node_input(k, 1);
    logic take_a;

    lzp_min_node u_min (
      .a_cost    (item_cost[A]),
      .a_valid   (item_valid[A]),
      .b_cost    (item_cost[B]),
      .b_valid   (item_valid[B]),
      .tie_take_a(1'b1),
      .take_a    (take_a)
    );

    assign item_cost[NUM_CAND + k] = take_a ? item_cost[A] : item_cost[B];
    assign item_valid[NUM_CAND + k] = item_valid[A] || item_valid[B];
    assign item_len_m3[NUM_CAND + k] = take_a ? item_len_m3[A] : item_len_m3[B];
    assign item_dist_m1[NUM_CAND + k] = take_a ? item_dist_m1[A] : item_dist_m1[B];
  end

  always_ff @(posedge clk) begin
    e3_literal <= e2_literal;
    e3_lit_cost <= e2_lit_cost;
    e3_a_cost <= item_cost[ROOT_A];
    e3_a_valid <= item_valid[ROOT_A];
    e3_a_len_m3 <= item_len_m3[ROOT_A];
    e3_a_dist_m1 <= item_dist_m1[ROOT_A];
    e3_b_cost <= item_cost[ROOT_B];
    e3_b_valid <= item_valid[ROOT_B];
    e3_b_len_m3 <= item_len_m3[ROOT_B];
    e3_b_dist_m1 <= item_dist_m1[ROOT_B];
  end

  // e3: the root node of the minimum, and the literal step against both of its inputs, which
  // keeps the root compare out of the one-cycle loop. The literal wins on equal cost. The cost
  // register reads zero at the first position of a walk, because it is cleared in every cycle
  // without a position in e3.
  lzp_min_node u_min_root (
    .a_cost    (e3_a_cost),
    .a_valid   (e3_a_valid),
    .b_cost    (e3_b_cost),
    .b_valid   (e3_b_valid),
    .tie_take_a(1'b1),
    .take_a    (root_take)
  );

  assign literal_total = cost_history[0] + {12'd0, e3_lit_cost};

  lzp_min_node u_literal_a (
    .a_cost    (literal_total),
    .a_valid   (1'b1),
    .b_cost    (e3_a_cost),
    .b_valid   (e3_a_valid),
    .tie_take_a(1'b1),
    .take_a    (literal_beats_a)
  );

  lzp_min_node u_literal_b (
    .a_cost    (literal_total),
    .a_valid   (1'b1),
    .b_cost    (e3_b_cost),
    .b_valid   (e3_b_valid),
    .tie_take_a(1'b1),
    .take_a    (literal_beats_b)
  );

  assign take_literal = literal_beats_a && literal_beats_b;
  assign best_cost = root_take ? e3_a_cost : e3_b_cost;
  assign cost_next = take_literal ? literal_total : best_cost;

  // cost[p] and the choice. The window write data come from a copy of the cost register, so
  // that their 24 macro pins a bit do not load the one-cycle loop.
  always_ff @(posedge clk) begin
    cost_history[0] <= e3_valid ? cost_next : 16'd0;
    window_cost <= cost_next;
    for (int k = 1; k < BYPASS_DEPTH; k++) begin
      cost_history[k] <= cost_history[k - 1];
    end
  end

  always_ff @(posedge clk) begin
    choice_match <= !take_literal;
    choice_literal <= e3_literal;
    choice_len_m3 <= root_take ? e3_a_len_m3 : e3_b_len_m3;
    choice_dist_m1 <= root_take ? e3_a_dist_m1 : e3_b_dist_m1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_position <= 12'd0;
    end else if (dp_start) begin
      out_position <= dp_len;
    end else if (e3_valid) begin
      out_position <= out_position - 12'd1;
    end
  end

  // a literal's choice carries no length or distance
  assign ch_addr = out_position[10:0];
  assign ch_data = {7'd0, choice_match, choice_literal, choice_match ? choice_len_m3 : 8'd0,
                    choice_match ? choice_dist_m1 : 15'd0};

  // window write of cost[p] in the cycle after it is registered, one lane of the word
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      write_mask[16*j +: 16] = {16{out_position[1:0] == 2'(j)}};
    end
  end

  // a walk starts only after the previous one is done
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(dp_start && (read_active || (read_pending != 2'b00) || d3_valid || d4_valid || e1_valid
                             || e2_valid || e3_valid || ch_en)))
        else $error("walk started while the previous walk is in flight");
      assert (!(dp_start && ((dp_len == 12'd0) || (dp_len > 12'(BLOCK_POSITIONS)))))
        else $error("walk length %0d out of range", dp_len);
    end
  end

endmodule
