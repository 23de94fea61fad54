package lzp_tb_pkg;

  localparam int BLOCK_POSITIONS = 2048;
  localparam int CAND_SLOTS = 6;
  localparam int MAX_LENGTH = 258;
  localparam int MAX_DISTANCE = 32768;

  typedef logic [159:0] position_word_t;

  // block contents
  typedef enum int {
    KIND_MIXED,
    KIND_LITERAL,
    KIND_MATCH,
    KIND_NO_MATCH,
    KIND_LENGTH_MOD4,
    KIND_END_EXACT,
    KIND_TIES,
    KIND_DEEP_TREE,
    KIND_ONE_DISTANCE,
    KIND_OVERRUN,
    KIND_WIDE_COUNTS,
    KIND_LARGE_COUNTS,
    KIND_DIST_NEAR,
    KIND_DIST_FAR,
    KIND_ONE_HEAVY,
    KIND_EVEN_TREE,
    KIND_CHAIN_TREE
  } block_kind_t;

  // xorshift64* generators, so that a seed gives the same stimulus in every simulator
  longint unsigned rng_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic longint unsigned xorshift_step(input longint unsigned state);
    longint unsigned next;
    next = state ^ (state >> 12);
    next = next ^ (next << 25);
    next = next ^ (next >> 27);
    return next;
  endfunction

  function automatic int unsigned xorshift_output(input longint unsigned state);
    longint unsigned product;
    product = state * 64'h2545_f491_4f6c_dd1d;
    return product[63:32];
  endfunction

  function automatic longint unsigned seed_state(input int unsigned seed, input int unsigned stream);
    longint unsigned state;
    state = 64'h9e37_79b9_7f4a_7c15 ^ ({32'd0, seed} * 64'h0000_0001_0000_01b3) ^ ({32'd0, stream} << 40);
    if (state == 64'd0) begin
      state = 64'd1;
    end
    for (int step = 0; step < 8; step++) begin
      state = xorshift_step(state);
    end
    return state;
  endfunction

  function automatic void rng_seed(input int unsigned seed);
    rng_state = seed_state(seed, 0);
  endfunction

  function automatic int unsigned rand32();
    rng_state = xorshift_step(rng_state);
    return xorshift_output(rng_state);
  endfunction

  function automatic int rand_range(input int low, input int high);
    int unsigned span;
    span = int'(high - low + 1);
    return low + int'(rand32() % span);
  endfunction

  function automatic bit rand_percent(input int percent);
    return rand_range(0, 99) < percent;
  endfunction

  // candidate field: valid bit, length minus 3, distance minus 1
  function automatic logic [23:0] cand_field(input bit valid, input int length, input int distance);
    logic [7:0] length_m3;
    logic [14:0] distance_m1;
    length_m3 = 8'(length - 3);
    distance_m1 = 15'(distance - 1);
    return {valid, length_m3, distance_m1};
  endfunction

  function automatic position_word_t make_word(input logic [7:0] literal, input logic [23:0] fields[CAND_SLOTS], input bit last,
                                               input logic [6:0] reserved);
    position_word_t word;
    word = '0;
    word[7:0] = literal;
    for (int slot = 0; slot < CAND_SLOTS; slot++) begin
      word[8 + 24 * slot +: 24] = fields[slot];
    end
    word[152] = last;
    word[159:153] = reserved;
    return word;
  endfunction

  // distributions
  function automatic logic [7:0] text_literal();
    int pick;
    pick = rand_range(0, 99);
    if (pick < 55) begin
      pick = rand_range(0, 25);
      return 8'(97 + pick * rand_range(0, 25) / 25);
    end else if (pick < 70) begin
      return 8'd32;
    end else if (pick < 80) begin
      return 8'(48 + rand_range(0, 9));
    end
    return 8'(rand_range(0, 255));
  endfunction

  function automatic int random_length();
    int pick;
    pick = rand_range(0, 99);
    if (pick < 45) begin
      return rand_range(3, 10);
    end else if (pick < 75) begin
      return rand_range(11, 34);
    end else if (pick < 90) begin
      return rand_range(35, 130);
    end else if (pick < 97) begin
      return rand_range(131, 258);
    end
    return 258;
  endfunction

  // lengths of text-like data: mostly short, some long
  function automatic int short_length();
    int pick;
    pick = rand_range(0, 999);
    if (pick < 850) begin
      return rand_range(3, 6);
    end else if (pick < 997) begin
      return rand_range(7, 16);
    end
    return rand_range(17, 258);
  endfunction

  function automatic int random_distance();
    int pick;
    pick = rand_range(0, 99);
    if (pick < 25) begin
      return rand_range(1, 16);
    end else if (pick < 55) begin
      return rand_range(17, 1024);
    end else if (pick < 90) begin
      return rand_range(1025, MAX_DISTANCE);
    end
    case (rand_range(0, 7))
      0: return 1;
      1: return 2;
      2: return 4;
      3: return 5;
      4: return 4096;
      5: return 4097;
      6: return 24577;
      default: return MAX_DISTANCE;
    endcase
  endfunction

  // longest candidate that ends within the block: stream-final blocks must not run past their end
  function automatic int clamp_length(input int length, input int position, input int block_len, input bit stream_last);
    if (stream_last && length > block_len - position) begin
      return block_len - position;
    end
    return length;
  endfunction

  // arguments never draw random numbers, so that every simulator draws in the same order
  function automatic logic [23:0] random_field(input int position, input int block_len, input bit stream_last, input bit want_valid, input int length, input int distance);
    int clamped;
    clamped = clamp_length(length, position, block_len, stream_last);
    if (clamped < 3) begin
      return cand_field(1'b0, length, distance);
    end
    return cand_field(want_valid, clamped, distance);
  endfunction

  function automatic void shuffle_ints(inout int items[$]);
    int other;
    int held;
    for (int index = items.size() - 1; index > 0; index--) begin
      other = rand_range(0, index);
      held = items[index];
      items[index] = items[other];
      items[other] = held;
    end
  endfunction

  function automatic void shuffled_bytes(output int values[$]);
    values.delete();
    for (int value = 0; value < 256; value++) begin
      values.push_back(value);
    end
    shuffle_ints(values);
  endfunction

  // literals with the given counts, in random order and on random byte values; counts[i] goes to the i-th
  // byte value in ascending order
  function automatic void counted_literals(input int counts[$], output int literals[$]);
    int values[$];
    int chosen[$];
    shuffled_bytes(values);
    for (int index = 0; index < counts.size(); index++) begin
      chosen.push_back(values[index]);
    end
    chosen.sort();
    literals.delete();
    foreach (counts[index]) begin
      for (int copy = 0; copy < counts[index]; copy++) begin
        literals.push_back(chosen[index]);
      end
    end
    shuffle_ints(literals);
  endfunction

  // a random distance of one distance symbol
  function automatic int symbol_distance(input int code);
    int low;
    int high;
    low = distance_base(code);
    high = code == 29 ? MAX_DISTANCE : distance_base(code + 1) - 1;
    return rand_range(low, high);
  endfunction

  // one block of positions; only the last position of a stream-final block carries bit 152
  function automatic void generate_block(input block_kind_t kind, input int block_len, input bit stream_last, output position_word_t words[$]);
    logic [23:0] fields[CAND_SLOTS];
    logic [7:0] literal;
    int deep_symbols[$];
    int planned_literals[$];
    int valid_count;
    int code;
    int length;
    int distance;
    int base_length;
    int base_distance;
    bit valid;
    logic [6:0] reserved;

    words.delete();

    // literal counts for the deepest tree that 2,049 counts allow: with a leaf taken before an internal node of
    // equal weight, each new leaf must outweigh every leaf but the last, so depth 14 is the most a block reaches
    if (kind == KIND_DEEP_TREE) begin
      int deep_counts[13];
      int used;
      deep_counts = '{1, 1, 3, 4, 7, 11, 18, 29, 47, 76, 123, 199, 322};
      used = 0;
      for (int symbol = 0; symbol < 13; symbol++) begin
        for (int copy = 0; copy < deep_counts[symbol]; copy++) begin
          deep_symbols.push_back(65 + symbol);
        end
        used += deep_counts[symbol];
      end
      while (used < block_len) begin
        deep_symbols.push_back(122);
        used++;
      end
      for (int index = deep_symbols.size() - 1; index > 0; index--) begin
        int other;
        int held;
        other = rand_range(0, index);
        held = deep_symbols[index];
        deep_symbols[index] = deep_symbols[other];
        deep_symbols[other] = held;
      end
    end

    // 32 literals of 64 each, the most counts of 64 and more that a block can hold
    if (kind == KIND_WIDE_COUNTS) begin
      int values[$];
      int items[$];
      shuffled_bytes(values);
      for (int index = 0; index < BLOCK_POSITIONS; index++) begin
        items.push_back(values[index / 64]);
      end
      shuffle_ints(items);
      foreach (items[index]) begin
        planned_literals.push_back(items[index]);
      end
    end

    // 22 to 31 literals with counts from 64 up, and small counts for the rest of the block
    if (kind == KIND_LARGE_COUNTS) begin
      int values[$];
      int items[$];
      int large_symbols;
      int spare;
      int extra;
      shuffled_bytes(values);
      large_symbols = rand_range(22, 31);
      spare = BLOCK_POSITIONS - 64 * large_symbols;
      for (int symbol = 0; symbol < large_symbols; symbol++) begin
        extra = rand_range(0, 3) == 0 ? rand_range(0, spare / 2) : 0;
        spare -= extra;
        for (int copy = 0; copy < 64 + extra; copy++) begin
          items.push_back(values[symbol]);
        end
      end
      while (items.size() < BLOCK_POSITIONS) begin
        items.push_back(values[rand_range(large_symbols, 255)]);
      end
      shuffle_ints(items);
      foreach (items[index]) begin
        planned_literals.push_back(items[index]);
      end
    end

    // 21 literals with counts of 64 or more: twenty of 64, and 768 on the 20th byte value, so that the
    // code lengths move with the rank of every large count
    if (kind == KIND_ONE_HEAVY) begin
      int counts[$];
      for (int index = 0; index < 21; index++) begin
        counts.push_back(index == 19 ? 768 : 64);
      end
      counted_literals(counts, planned_literals);
    end

    // 30 literals of 68 and one of 8: a tree of even levels, whose node queue reaches a fifth word
    if (kind == KIND_EVEN_TREE) begin
      int counts[$];
      counts.push_back(8);
      for (int index = 0; index < 30; index++) begin
        counts.push_back(68);
      end
      counted_literals(counts, planned_literals);
    end

    // counts 1, 2, 3, 5, 8 and 13 (with the end-of-block count of 1) chain the first nodes, so that each is
    // merged as soon as it is made; 60 counts of 21 then hold the queue above 20 nodes while its head
    // passes nodes 20 to 24, and one literal takes the rest of the block
    if (kind == KIND_CHAIN_TREE) begin
      int counts[$];
      int used;
      counts = '{1, 2, 3, 5, 8, 13};
      for (int index = 0; index < 60; index++) begin
        counts.push_back(21);
      end
      used = counts.sum();
      counts.push_back(BLOCK_POSITIONS - used);
      counted_literals(counts, planned_literals);
    end

    base_length = rand_range(3, 6);
    base_distance = rand_range(1, 8);

    for (int position = 0; position < block_len; position++) begin
      for (int slot = 0; slot < CAND_SLOTS; slot++) begin
        length = rand_range(3, 258);
        distance = rand_range(1, MAX_DISTANCE);
        fields[slot] = cand_field(1'b0, length, distance);
      end
      literal = text_literal();

      case (kind)
        KIND_MIXED: begin
          valid_count = rand_percent(60) ? 0 : rand_range(1, CAND_SLOTS);
          for (int slot = 0; slot < valid_count; slot++) begin
            valid = rand_percent(85);
            length = short_length();
            distance = random_distance();
            fields[slot] = random_field(position, block_len, stream_last, valid, length, distance);
          end
        end

        KIND_LITERAL: begin
          if (rand_percent(12)) begin
            valid_count = rand_range(1, 2);
            for (int slot = 0; slot < valid_count; slot++) begin
              length = rand_range(3, 6);
              distance = random_distance();
              fields[CAND_SLOTS - 1 - slot] = random_field(position, block_len, stream_last, 1'b1, length, distance);
            end
          end
        end

        KIND_MATCH: begin
          valid_count = rand_percent(10) ? 1 : rand_range(3, CAND_SLOTS);
          for (int slot = 0; slot < CAND_SLOTS; slot++) begin
            if (slot < valid_count) begin
              length = rand_percent(50) ? random_length() : rand_range(8, 258);
              valid = rand_percent(95);
              distance = random_distance();
              fields[slot] = random_field(position, block_len, stream_last, valid, length, distance);
            end
          end
        end

        KIND_NO_MATCH: begin
          literal = 8'(rand_range(0, 255));
        end

        // lengths 3 to 10 at every position modulo 4, which splits the bypass from the window
        KIND_LENGTH_MOD4: begin
          if (rand_percent(50)) begin
            for (int slot = 0; slot < CAND_SLOTS; slot++) begin
              length = 3 + ((position / 4 + slot) % 8);
              valid = rand_percent(85);
              distance = rand_range(1, 40);
              fields[slot] = random_field(position, block_len, stream_last, valid, length, distance);
            end
          end else if (rand_percent(80)) begin
            length = 3 + (position + rand_range(0, 7)) % 8;
            distance = rand_range(1, 600);
            valid_count = rand_range(0, CAND_SLOTS - 1);
            fields[valid_count] = random_field(position, block_len, stream_last, 1'b1, length, distance);
          end
        end

        // candidates that end exactly at the block end, at every length from 3 to 258
        KIND_END_EXACT: begin
          length = block_len - position;
          if (length >= 3 && length <= MAX_LENGTH) begin
            fields[0] = cand_field(1'b1, length, rand_range(1, 4));
            base_length = rand_range(3, length);
            distance = rand_range(1, 300);
            fields[1] = random_field(position, block_len, stream_last, 1'b1, base_length, distance);
            if (!stream_last) begin
              base_length = rand_range(length, MAX_LENGTH);
              distance = rand_range(1, 64);
              fields[2] = cand_field(1'b1, base_length, distance);
            end
            if (rand_percent(50)) begin
              fields[3] = cand_field(1'b1, length, rand_range(5, 4096));
            end
          end else if (rand_percent(60)) begin
            valid_count = rand_range(1, 3);
            for (int slot = 0; slot < valid_count; slot++) begin
              length = random_length();
              distance = random_distance();
              fields[slot] = random_field(position, block_len, stream_last, 1'b1, length, distance);
            end
          end
        end

        // equal costs: candidates within one length and distance bucket, copies, and a small alphabet
        KIND_TIES: begin
          literal = 8'(97 + rand_range(0, 1));
          if (rand_percent(75)) begin
            for (int slot = 0; slot < CAND_SLOTS; slot++) begin
              case (rand_range(0, 4))
                0: begin
                  length = base_length;
                  distance = base_distance;
                end
                1: begin
                  length = base_length;
                  distance = rand_range(5, 6);
                end
                2: begin
                  length = rand_range(11, 12);
                  distance = rand_range(9, 12);
                end
                3: begin
                  length = base_length + 1;
                  distance = rand_range(1, 2);
                end
                default: begin
                  length = rand_range(3, 4);
                  distance = base_distance;
                end
              endcase
              if (slot > 0 && rand_percent(25)) begin
                fields[slot] = fields[slot - 1];
              end else begin
                valid = rand_percent(90);
                fields[slot] = random_field(position, block_len, stream_last, valid, length, distance);
              end
            end
          end
        end

        KIND_DEEP_TREE: begin
          literal = 8'(deep_symbols[position]);
        end

        KIND_WIDE_COUNTS, KIND_LARGE_COUNTS, KIND_ONE_HEAVY, KIND_EVEN_TREE, KIND_CHAIN_TREE: begin
          literal = 8'(planned_literals[position]);
        end

        // distance symbols 0 to 24 alone, or 25 to 29 alone
        KIND_DIST_NEAR, KIND_DIST_FAR: begin
          if (rand_percent(40)) begin
            code = kind == KIND_DIST_NEAR ? rand_range(0, 24) : rand_range(25, 29);
            distance = symbol_distance(code);
            length = rand_range(3, 20);
            fields[0] = random_field(position, block_len, stream_last, 1'b1, length, distance);
          end
        end

        // every match in one distance bucket (257 to 384, seven extra bits) or at distance 1
        KIND_ONE_DISTANCE: begin
          if (rand_percent(60)) begin
            valid_count = rand_range(1, CAND_SLOTS);
            for (int slot = 0; slot < valid_count; slot++) begin
              distance = stream_last ? 1 : rand_range(257, 384);
              length = rand_range(3, 80);
              fields[slot] = random_field(position, block_len, stream_last, 1'b1, length, distance);
            end
          end
        end

        // candidates that run past the last position, which the interface forbids
        KIND_OVERRUN: begin
          if (rand_percent(70)) begin
            valid_count = rand_range(1, CAND_SLOTS);
            for (int slot = 0; slot < valid_count; slot++) begin
              length = rand_percent(50) ? random_length() : block_len - position + rand_range(0, 20);
              if (length > MAX_LENGTH) begin
                length = MAX_LENGTH;
              end
              if (length < 3) begin
                length = 3;
              end
              distance = random_distance();
              fields[slot] = cand_field(1'b1, length, distance);
            end
          end
        end

        default: begin
        end
      endcase

      // reserved bits are ignored, so mixed blocks carry random ones
      reserved = kind == KIND_MIXED ? 7'(rand_range(0, 127)) : 7'd0;
      words.push_back(make_word(literal, fields, stream_last && position == block_len - 1, reserved));
    end
  endfunction

  // deflate symbols and extra bits, for the census of what a block exercises
  function automatic int length_base(input int index);
    int bases[29];
    bases = '{3, 4, 5, 6, 7, 8, 9, 10, 11, 13, 15, 17, 19, 23, 27, 31, 35, 43, 51, 59, 67, 83, 99, 115, 131, 163, 195, 227, 258};
    return bases[index];
  endfunction

  function automatic int distance_base(input int code);
    int bases[30];
    bases = '{1, 2, 3, 4, 5, 7, 9, 13, 17, 25, 33, 49, 65, 97, 129, 193, 257, 385, 513, 769, 1025, 1537, 2049, 3073, 4097,
              6145, 8193, 12289, 16385, 24577};
    return bases[code];
  endfunction

  function automatic int deflate_length_symbol(input int length);
    for (int index = 28; index > 0; index--) begin
      if (length >= length_base(index)) begin
        return 257 + index;
      end
    end
    return 257;
  endfunction

  function automatic int deflate_length_extra(input int length);
    int index;
    index = deflate_length_symbol(length) - 257;
    if (index < 8 || index == 28) begin
      return 0;
    end
    return (index - 4) / 4;
  endfunction

  function automatic int deflate_distance_symbol(input int distance);
    for (int code = 29; code > 0; code--) begin
      if (distance >= distance_base(code)) begin
        return code;
      end
    end
    return 0;
  endfunction

  function automatic int deflate_distance_extra(input int distance);
    int code;
    code = deflate_distance_symbol(distance);
    return code < 4 ? 0 : code / 2 - 1;
  endfunction

  // readable token for messages
  function automatic string token_text(input logic [31:0] token);
    case (token[31:30])
      2'd0: return $sformatf("literal %0d", token[7:0]);
      2'd1: return $sformatf("match length %0d distance %0d", int'(token[22:15]) + 3, int'(token[14:0]) + 1);
      2'd2: return $sformatf("end of block, last %0d, positions %0d", token[29], token[11:0]);
      default: return $sformatf("bad token %h", token);
    endcase
  endfunction

endpackage
