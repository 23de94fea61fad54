module lzp_huff_depth (
  input  logic        clk,
  input  logic        rst_n,
  // assertion enable, high when left open
  input  logic        checks_on = 1'b1,
  input  logic        start,
  input  logic [8:0]  merges,
  input  logic [8:0]  leaves,
  output logic        child_re,
  output logic [6:0]  child_word,
  input  logic [35:0] child_rdata,
  output logic        bound_we,
  output logic [3:0]  bound_index,
  output logic [8:0]  bound_value,
  output logic        done
);

  // internal nodes are made in order of weight and never lie deeper than a node made after them,
  // so the nodes of depth d and more are the first F(d) made. F(d + 1) is the number of internal
  // nodes taken as children by the first F(d) merges, read from the child table, and F(0) is the
  // number of merges. Level d holds N(d) = F(d) - F(d + 1) internal nodes and 2 N(d - 1) - N(d) leaves.
  logic       reading_q;
  logic [8:0] level_start_q;
  logic [1:0] lane_q;
  logic [3:0] depth_q;
  logic [8:0] next_start;
  logic [8:0] level_nodes;

  logic       level_valid_q;
  logic [8:0] level_nodes_q;
  logic [3:0] level_depth_q;
  logic       level_last_q;
  logic [7:0] prior_nodes_q;
  logic [8:0] leaves_above_q;
  logic [8:0] leaves_q;

  always_comb begin
    next_start = child_rdata[8:0];
    for (int lane = 1; lane < 4; lane++) begin
      if (lane_q == 2'(lane)) begin
        next_start = child_rdata[9 * lane +: 9];
      end
    end
  end
  assign level_nodes = level_start_q - next_start;

  // read address straight from the read data, one level a cycle
  always_comb begin
    child_re = 1'b0;
    child_word = merges[8:2];
    if (start) begin
      child_re = 1'b1;
    end else if (reading_q && next_start != 9'd0) begin
      child_re = 1'b1;
      child_word = next_start[8:2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading_q <= 1'b0;
      level_valid_q <= 1'b0;
      level_last_q <= 1'b0;
    end else begin
      level_valid_q <= reading_q;
      level_last_q <= reading_q && next_start == 9'd0;
      if (start) begin
        reading_q <= 1'b1;
        level_start_q <= merges;
        lane_q <= merges[1:0];
        depth_q <= 4'd0;
      end else if (reading_q) begin
        level_start_q <= next_start;
        lane_q <= next_start[1:0];
        depth_q <= depth_q + 4'd1;
        if (next_start == 9'd0) begin
          reading_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      leaves_q <= leaves;
    end
    if (reading_q) begin
      level_nodes_q <= level_nodes;
      level_depth_q <= depth_q;
    end
  end

  // bound d: ranks below it get codes longer than d
  logic [8:0] level_leaves;
  logic [8:0] leaves_through;

  assign level_leaves = {prior_nodes_q, 1'b0} - level_nodes_q;
  assign leaves_through = leaves_above_q + level_leaves;

  always_ff @(posedge clk) begin
    if (start) begin
      prior_nodes_q <= 8'd0;
      leaves_above_q <= 9'd0;
    end else if (level_valid_q) begin
      prior_nodes_q <= level_nodes_q[7:0];
      if (level_depth_q != 4'd0) begin
        leaves_above_q <= leaves_through;
      end
    end
  end

  assign bound_we = level_valid_q && level_depth_q != 4'd0;
  assign bound_index = level_depth_q;
  assign bound_value = leaves_q - leaves_through;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= level_valid_q && level_last_q;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n && checks_on && level_valid_q) begin
      assert (level_depth_q <= 4'd14)
        else $error("lzp_huff_depth: code longer than 15 bits");
    end
    if (rst_n && checks_on && level_valid_q && level_last_q) begin
      assert (leaves_through + {level_nodes_q[7:0], 1'b0} == leaves_q || level_depth_q == 4'd0)
        else $error("lzp_huff_depth: leaf count mismatch");
    end
  end

endmodule
