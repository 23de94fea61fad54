`timescale 1ns / 1ps

module scan_shift_tb;

  // lengths, inversions and clocks traced from the netlist
  `include "scan_chains.svh"

  localparam int CHAINS = 17;
  localparam int MARKER_BITS = 64;

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    end
    return longest;
  endfunction

  localparam int MAX_LENGTH = longest_chain();
  localparam int FILL_BITS = (MAX_LENGTH + 8) / 4 * 4;
  localparam int CYCLES = FILL_BITS + MARKER_BITS + MAX_LENGTH + 8;

  // 0011 fills every chain, so each flop takes and passes on both values and both
  // transitions; a marker word of its own per chain then pins down the length
  function automatic logic stream_bit(int chain, int shift);
    logic [63:0] marker;
    marker = 64'hB5E3_0F1D_92C4_6A87 ^ (64'(chain + 1) * 64'h9E37_79B9_7F4A_7C15);
    if (shift >= FILL_BITS && shift < FILL_BITS + MARKER_BITS) return marker[shift - FILL_BITS];
    return (shift % 4) >= 2;
  endfunction

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic [16:0] scan_in;
  wire  [16:0] scan_out;

  // shift mode: both clocks at 10 ns, pclk a quarter period behind
  always #5 clk = ~clk;
  initial begin
    #2.5;
    forever #5 pclk = ~pclk;
  end

  einbeck_lzp dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .cand_valid(1'b0),
    .cand_data (160'b0),
    .cand_ready(),
    .tok_valid (),
    .tok_data  (),
    .tok_ready (1'b1),
    .clen_valid(),
    .clen_data (),
    .clen_ready(1'b1),
    .pclk      (pclk),
    .presetn   (1'b1),
    .psel      (1'b0),
    .penable   (1'b0),
    .pwrite    (1'b0),
    .paddr     (12'b0),
    .pwdata    (32'b0),
    .pstrb     (4'b0),
    .pprot     (3'b0),
    .pready    (),
    .prdata    (),
    .pslverr   (),
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  logic observed [CHAINS][CYCLES];
  int   shifts [CHAINS];

  // each chain is driven and sampled at the falling edge of its own clock;
  // observed[c][e] is scan_out after rising edge e
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire chain_clk = CHAIN_ON_PCLK[chain] ? pclk : clk;

    initial begin
      shifts[chain] = 0;
      scan_in[chain] = stream_bit(chain, 0);
    end

    always @(negedge chain_clk) begin
      if (shifts[chain] < CYCLES) begin
        observed[chain][shifts[chain]] = scan_out[chain];
        shifts[chain] = shifts[chain] + 1;
        scan_in[chain] = stream_bit(chain, shifts[chain]);
      end
    end
  end

  // the bit after edge e of a chain of length d was applied before edge e - d + 1
  function automatic int mismatches(int chain, int length, logic inverts);
    int count = 0;
    for (int edge_index = length - 1; edge_index < CYCLES; edge_index++) begin
      if (observed[chain][edge_index] !== (stream_bit(chain, edge_index - length + 1) ^ inverts)) count++;
    end
    return count;
  endfunction

  function automatic string measured(int chain);
    for (int length = 1; length <= MAX_LENGTH + 8; length++) begin
      for (int inverts = 0; inverts < 2; inverts++) begin
        if (mismatches(chain, length, 1'(inverts)) == 0) begin
          return $sformatf("the output fits length %0d, %s", length, inverts ? "inverting" : "non-inverting");
        end
      end
    end
    return "no length and inversion fit the output";
  endfunction

  initial begin
    automatic int failed = 0;
    automatic int flops = 0;

    wait (shifts[0] == CYCLES);
    for (int chain = 0; chain < CHAINS; chain++) wait (shifts[chain] == CYCLES);

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int length = CHAIN_LENGTH[chain];
      automatic int errors = mismatches(chain, length, CHAIN_INVERTS[chain]);
      automatic int unknown = 0;
      automatic int first = -1;
      for (int edge_index = length - 1; edge_index < CYCLES; edge_index++) begin
        automatic logic expected = stream_bit(chain, edge_index - length + 1) ^ CHAIN_INVERTS[chain];
        if ($isunknown(observed[chain][edge_index])) unknown++;
        if (first < 0 && observed[chain][edge_index] !== expected) first = edge_index;
      end
      flops += length;
      if (errors == 0) begin
        $display("scan shift: chain %2d  length %4d  %s  %s  ok", chain, length,
                 CHAIN_INVERTS[chain] ? "inverting    " : "non-inverting", CHAIN_ON_PCLK[chain] ? "pclk" : "clk ");
      end else begin
        failed++;
        $display("scan shift: chain %2d  length %4d  %s  FAIL: %0d of %0d bits wrong (%0d unknown), first after edge %0d (expected %b, got %b); %s",
                 chain, length, CHAIN_INVERTS[chain] ? "inverting" : "non-inverting", errors, CYCLES - length + 1, unknown,
                 first, stream_bit(chain, first - length + 1) ^ CHAIN_INVERTS[chain], observed[chain][first], measured(chain));
      end
    end

    if (failed == 0) begin
      $display("scan shift: PASS, %0d chains, %0d flops, %0d shifts", CHAINS, flops, CYCLES);
    end else begin
      $error("scan shift: FAIL, %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

  initial begin
    #(20.0 * (CYCLES + 20));
    $fatal(1, "scan shift: FAIL, the shift did not complete");
  end

endmodule
