Microarchitecture
=================

This chapter fixes the units of ``einbeck_lzp``, their ports and the protocols between them. Every
unit is one module in ``rtl/``. Widths use ``NUM_CAND`` (6 in the design as built) and the constants of
``lzp_pkg``. All core units run on ``clk`` and take the synchronized core reset ``rst_n``, which is
synchronous and active low. The APB units run on ``pclk`` with the synchronized APB reset. A pulse
is high for exactly one cycle.

Unit list
---------

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``einbeck_lzp``
     - top level, port registers, bank multiplexers, scan ports
   * - ``lzp_reset_sync``
     - two clocked stages for each reset, bypassed by ``scan_mode``
   * - ``lzp_sync2``
     - two-flop data synchronizer
   * - ``lzp_clock_gate``
     - integrated clock gate, ``scan_en`` as test enable
   * - ``lzp_sram_2048x39``, ``lzp_sram_256x64``, ``lzp_rf_128x64``
     - macro wrappers
   * - ``lzp_input``
     - candidate register behind the pins, block framing, shortening, pass spacing
   * - ``lzp_greedy``
     - greedy parse, candidate bank writes, greedy counts
   * - ``lzp_hist``
     - one histogram macro with its counting pipeline, copy-and-clear and reset clear
   * - ``lzp_huff``
     - Huffman builder with its two work memories
   * - ``lzp_huff_leaves``, ``lzp_huff_merge``, ``lzp_huff_depth``, ``lzp_huff_dist``
     - builder parts: leaf sources, two-queue merge, count by depth, distance ranking
   * - ``lzp_cost``
     - two cost-table banks in flops
   * - ``lzp_dp``
     - DP walk, one window copy per candidate (six), choice writes
   * - ``lzp_min_node``
     - one comparator node of the minimum or of the literal compare, with a tie-break input
   * - ``lzp_cand_store``
     - the candidate banks and their port multiplexers
   * - ``lzp_choice_store``
     - the choice banks and their port multiplexers
   * - ``lzp_trace``
     - traceback, tokens, final counts
   * - ``lzp_out_stage``
     - output register of a valid/ready stream behind its pins
   * - ``lzp_sched``
     - block scheduler: bank ownership, waits, admission rule, block count
   * - ``lzp_apb``
     - APB4 slave and register file
   * - ``lzp_ctrl_cdc``
     - CTRL from ``pclk`` to ``clk`` as one word, by a four-phase handshake
   * - ``lzp_status_cdc``
     - idle flag and block count from ``clk`` to ``pclk``, by a four-phase handshake

Word formats inside the block
-----------------------------

Candidate bank word (``CAND_BITS = 8 + 24 * NUM_CAND``, 152 bits, stored over
``CAND_MACROS = ceil(CAND_BITS / 39)`` macros, 4 a bank). Bits 7 to 0 hold the literal and bits
``8 + 24i + 23`` to ``8 + 24i`` candidate ``i`` as in the input word, after shortening. Bank word
bits above ``CAND_BITS`` are written as zero. Macro ``m`` of a bank stores bank word bits
``39m + 38`` to ``39m``.

Choice word (39 bits): bits 14 to 0 distance minus 1, 22 to 15 length minus 3, 30 to 23 literal,
31 match flag, 38 to 32 zero.

Histogram word (64 bits): lane ``j`` (0 to 4) in bits ``12j + 11`` to ``12j``, bits 63 to 60
zero. The address is ``{half, word}`` with a 6-bit word. Literal/length symbol ``s`` is lane
``s mod 5`` of word ``s / 5`` (words 0 to 57), distance symbol ``d`` lane ``d mod 5`` of word
``58 + d / 5`` (words 58 to 63). A cleared word is zero except word 51, lane 1 (symbol 256,
end of block), which is 1.

Cost-table group: the builder writes five 4-bit code lengths at a time, for the five symbols of
one histogram word, lane ``j`` in bits ``4j + 3`` to ``4j``. Lanes that map to no symbol are
ignored.

Symbol functions (``lzp_pkg``): ``length_symbol``, ``length_extra``, ``distance_symbol`` and
``distance_extra`` give the Deflate symbols and extra bits from length minus 3 and distance
minus 1.

Interfaces between units
------------------------

**Input to greedy pass.** ``lzp_input`` registers ``cand_data`` when ``cand_valid`` and
``cand_ready`` are high. ``cand_ready`` is a flop ANDed with ``rst_n``. Outside a pass, the flop
rises when ``start_ok`` (from the scheduler), ``hist_ready`` and the spacing of 2,290 cycles since
the previous block's first accepted position all hold. Inside a pass it stays high until the
position that ends the block is accepted (index 2047 or bit 152 set), and is low in the next
cycle. ``block_begin`` pulses when a block's first position is accepted. ``accepted`` counts the
positions accepted in the current pass, ``in_pass`` is high from the first position to the last,
and ``stalled`` is high once ``INPUT_STALL_CYCLES`` consecutive cycles inside a pass have passed
with no position accepted. Two cycles after acceptance it presents each position on ``pos_*`` with its
shortened candidates: a candidate at index ``p`` whose length exceeds ``2048 - p`` gets length
``2048 - p`` and is dropped (valid bit cleared, other fields kept) when that is under 3. ECO 2's
rule goes at this point.

**Greedy pass to candidate bank and greedy histogram.** ``lzp_greedy`` writes every position to
the candidate bank of the scheduler's greedy parity (``cw_en``, ``cw_addr``, ``cw_data``) and
issues at most one count a cycle (``cnt_valid``, ``cnt_dist``, ``cnt_symbol``). The bank write is in
the cycle of ``pos_valid``, the literal or length count 2 cycles later and a distance count 3
cycles later. After the last position it pulses ``block_done`` with ``block_len`` (1 to 2048) and
``block_stream_last``, 4 cycles after that position's ``pos_valid``, once its last write and its
last count have been issued.

**Histogram.** ``lzp_hist`` takes a count (``cnt_valid``, ``cnt_dist``, ``cnt_symbol``,
``cnt_half``) in any cycle in which ``cnt_hold`` is low. A count issued while ``cnt_hold`` is high
is an error, which an assertion checks. The counting pipeline reads the word, adds one to the lane
and writes it back, and forwards a pending write to a read of the same word. ``copy_start`` with
``copy_half`` requests a copy and clear of a half. The unit raises ``cnt_hold``, waits until its
counting pipeline is empty, then presents the 64 words of the half in order on ``copy_valid``,
``copy_word`` and ``copy_data``, one a cycle, writing the cleared word into each as it is read.
The first word comes 2 cycles after ``copy_start``, or up to 4 with a count in flight, and
``copy_done`` pulses with the last word, 65 to 67 cycles after ``copy_start``. ``cnt_hold`` falls in
the next cycle. After reset the
unit writes the cleared word into all 128 words and then raises ``clear_done``.

**Builder.** ``lzp_huff`` takes ``cost_start`` (greedy histogram half and cost bank
``build_parity``) or ``final_start`` (final histogram half ``build_parity``) while ``busy`` is low.
A cost build lasts exactly ``COST_BUILD_CYCLES`` (400) from ``cost_start`` to
``cost_done``, and a final build exactly ``FINAL_BUILD_CYCLES`` (460) from ``final_start`` to
``final_done`` when ``clen_ready`` and the top level's ``beats_allowed`` stay high, whatever the
counts. ``cost_copied`` and
``final_copied`` pulse when the copy of the histogram half is complete. The cost table is written
through ``cw_valid``, ``cw_bank``, ``cw_word`` and ``cw_lengths``. The 20 code-length beats go out
on ``clen_valid``, ``clen_data`` and ``clen_ready`` to the output stage. ``final_done`` pulses
when the last beat is accepted by the output stage.

**Cost tables.** ``lzp_cost`` holds ``lengths[bank][symbol]`` for 286 literal/length and 30
distance symbols. Reads are combinational: ``lit_len`` for ``rd_literal``, and for each candidate
``len_len`` (index ``length symbol - 257``) and ``dist_len``, all from bank ``rd_bank``. Each bank
is clocked through its own clock gate, enabled by a write to it.

**DP walk.** ``dp_start`` with ``dp_parity`` and ``dp_len`` starts a walk, which reads positions
``dp_len - 1`` down to 0 from the candidate bank (``cr_en``, ``cr_addr``; ``cr_data`` is valid two
cycles after ``cr_en``, registered by the store). The first read is issued in the cycle after
``dp_start``. ``dp_pos0`` pulses in the cycle that the read of position 0 is issued, and
``dp_done`` 9 cycles later, in the cycle after the choice of position 0 has been written, so a walk
takes ``dp_len`` + 9 cycles from ``dp_start`` to ``dp_done``. Choices go to
the choice bank of the walk's parity (``ch_en``, ``ch_addr``, ``ch_data``).

**Traceback.** ``tr_start`` with ``tr_parity``, ``tr_len`` and ``tr_last`` starts a traceback,
which reads choices 0 to ``tr_len - 1`` (``chr_en``, ``chr_addr``; ``chr_data`` two cycles later),
sends a token for each position that no earlier match covers, then the end-of-block token, and
counts the final symbols into the final histogram half ``tr_parity``, stopping while ``cnt_hold``
is high. ``tr_done`` pulses when the end-of-block token has been accepted by the output stage and
the last count issued, ``tr_len`` + 7 cycles after ``tr_start`` when neither ``tok_ready`` nor
``cnt_hold`` holds it.

**Output stages.** ``lzp_out_stage`` holds up to two words. Its outputs ``valid`` and ``data`` come
straight from flops, which are cleared by reset, and the downstream ``ready`` pin drives only the
enables of those flops. Upstream ``ready`` comes from a flop.

**Scheduler.** ``lzp_sched`` counts, for each stage, the blocks that have started and ended it
since reset, and keeps each parity's block length and last flag. It drives ``start_ok``,
``cost_start``, ``final_start``, ``dp_start`` and ``tr_start`` as the waits of the specification
state, gives each block the parity of its count, and counts completed blocks (``final_done``) for
BLOCKS. Each start pulse comes 2 cycles after the event that releases it (a count register and the
start register). It also counts end-of-block tokens transferred at the token port (``eob_sent``,
from the top level) and drives ``beats_allowed``, which the top level ANDs into the valid and ready
between the builder and the code-length output stage, so that a block's beats wait until its
end-of-block token has left the port. ``idle`` is high when no block is in any stage and no pass is
open.
