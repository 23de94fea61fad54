module lzp_trace
  import lzp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  // assertion enable, high when left open
  input  logic        checks_on = 1'b1,
  input  logic        tr_start,
  input  logic        tr_parity,
  input  logic [11:0] tr_len,
  input  logic        tr_last,
  output logic        tr_done,
  output logic        chr_en,
  output logic [10:0] chr_addr,
  input  logic [38:0] chr_data,
  output logic        cnt_valid,
  output logic        cnt_dist,
  output logic [8:0]  cnt_symbol,
  input  logic        cnt_hold,
  output logic        tok_valid,
  output logic [31:0] tok_data,
  input  logic        tok_ready
);

  localparam int BUFFER_WORDS = 4;

  typedef enum logic [1:0] {
    TRACE_IDLE,
    TRACE_RUN,
    TRACE_EOB,
    TRACE_DRAIN
  } trace_state_t;

  trace_state_t state;
  logic [11:0]  block_len;
  logic         block_last;

  logic [11:0]  reads_left;
  logic [10:0]  read_addr;
  logic         issue;
  logic [2:0]   reserved;

  logic         arrive1;
  logic         arrive2;

  logic [31:0]  buffer [BUFFER_WORDS];
  logic [1:0]   write_ptr;
  logic [1:0]   read_ptr;
  logic [2:0]   buffered;

  logic [31:0]  head;
  logic         head_valid;
  logic         head_match;
  logic [7:0]   head_literal;
  logic [7:0]   head_len_m3;
  logic [14:0]  head_dist_m1;

  logic [11:0]  positions_left;
  logic [8:0]   skip;
  logic         covered;
  logic         count_room;
  logic         pos_token;
  logic         pop;
  logic         eob_token;

  logic         count_pending;
  logic         count_dist;
  logic [8:0]   count_symbol;
  logic         dist_pending;
  logic [4:0]   dist_symbol;

  // block parameters
  always_ff @(posedge clk) begin
    if (tr_start) begin
      block_len <= tr_len;
      block_last <= tr_last;
    end
  end

  // choice reads, position 0 upwards, while the buffer has room
  assign issue = (state == TRACE_RUN) && (reads_left != 12'd0) && ((reserved < 3'(BUFFER_WORDS)) || pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_left <= 12'd0;
      read_addr <= 11'd0;
    end else if (tr_start) begin
      reads_left <= tr_len;
      read_addr <= 11'd0;
    end else if (issue) begin
      reads_left <= reads_left - 12'd1;
      read_addr <= read_addr + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chr_en <= 1'b0;
    end else begin
      chr_en <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      chr_addr <= read_addr;
    end
  end

  // words read and not yet taken, in flight or buffered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= 3'd0;
    end else begin
      reserved <= reserved + {2'd0, issue} - {2'd0, pop};
    end
  end

  // data arrives two cycles after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive1 <= 1'b0;
      arrive2 <= 1'b0;
    end else begin
      arrive1 <= chr_en;
      arrive2 <= arrive1;
    end
  end

  // buffer behind the read pipeline
  always_ff @(posedge clk) begin
    if (arrive2) begin
      buffer[write_ptr] <= chr_data[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 2'd0;
      read_ptr <= 2'd0;
      buffered <= 3'd0;
    end else begin
      if (arrive2) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
      buffered <= buffered + {2'd0, arrive2} - {2'd0, pop};
    end
  end

  assign head = buffer[read_ptr];
  assign head_valid = (buffered != 3'd0);
  assign head_match = head[31];
  assign head_literal = head[30:23];
  assign head_len_m3 = head[22:15];
  assign head_dist_m1 = head[14:0];

  // position step
  assign covered = (skip != 9'd0);
  assign count_room = !count_pending || !cnt_hold;
  assign pos_token = (state == TRACE_RUN) && head_valid && !covered && count_room && !dist_pending;
  assign pop = (state == TRACE_RUN) && head_valid && (covered || (pos_token && tok_ready));
  assign eob_token = (state == TRACE_EOB);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip <= 9'd0;
    end else if (tr_start) begin
      skip <= 9'd0;
    end else if (pop && covered) begin
      skip <= skip - 9'd1;
    end else if (pop && head_match) begin
      skip <= {1'b0, head_len_m3} + 9'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      positions_left <= 12'd0;
    end else if (tr_start) begin
      positions_left <= tr_len;
    end else if (pop) begin
      positions_left <= positions_left - 12'd1;
    end
  end

  // tokens
  assign tok_valid = pos_token || eob_token;

  always_comb begin
    tok_data = 32'd0;
    if (eob_token) begin
      tok_data[31:30] = 2'd2;
      tok_data[29] = block_last;
      tok_data[11:0] = block_len;
    end else if (head_match) begin
      tok_data[31:30] = 2'd1;
      tok_data[22:15] = head_len_m3;
      tok_data[14:0] = head_dist_m1;
    end else begin
      tok_data[7:0] = head_literal;
    end
  end

  // final counts, the distance symbol one cycle after the length symbol
  assign cnt_valid = count_pending && !cnt_hold;
  assign cnt_dist = count_dist;
  assign cnt_symbol = count_symbol;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_pending <= 1'b0;
    end else if (count_room) begin
      count_pending <= dist_pending || (pop && !covered);
    end
  end

  always_ff @(posedge clk) begin
    if (count_room && dist_pending) begin
      count_dist <= 1'b1;
      count_symbol <= {4'd0, dist_symbol};
    end else if (pop && !covered && head_match) begin
      count_dist <= 1'b0;
      count_symbol <= length_symbol(head_len_m3);
    end else if (pop && !covered) begin
      count_dist <= 1'b0;
      count_symbol <= {1'b0, head_literal};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dist_pending <= 1'b0;
    end else if (dist_pending) begin
      dist_pending <= !count_room;
    end else begin
      dist_pending <= pop && !covered && head_match;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && !covered) begin
      dist_symbol <= distance_symbol(head_dist_m1);
    end
  end

  // block sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= TRACE_IDLE;
      tr_done <= 1'b0;
    end else begin
      tr_done <= 1'b0;
      case (state)
        TRACE_IDLE: begin
          if (tr_start) begin
            state <= TRACE_RUN;
          end
        end
        TRACE_RUN: begin
          if (pop && (positions_left == 12'd1)) begin
            state <= TRACE_EOB;
          end
        end
        TRACE_EOB: begin
          if (tok_ready) begin
            state <= TRACE_DRAIN;
          end
        end
        default: begin
          if (!count_pending) begin
            state <= TRACE_IDLE;
            tr_done <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(tr_start && (state != TRACE_IDLE)))
        else $error("traceback started while busy");
      assert (!(arrive2 && (buffered == 3'(BUFFER_WORDS))))
        else $error("choice buffer overflow");
    end
  end

endmodule
