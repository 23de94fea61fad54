Specification
=============

Einbeck-LZP is the optimal parser of one compression engine. It takes a byte stream from the match
search engine as positions, each with its literal byte and candidate matches, and chooses
for every block of 2,048 positions the sequence of literals and matches with the lowest cost in
bits. It sends that sequence as tokens, followed by the block's final Huffman code lengths. The
costs come from a first, greedy parse of the same block. The design is one flat level,
``einbeck_lzp``, in ASAP7 with 20 SRAM macros, and runs at 800 MHz at the slow corner. The design
is built with ``NUM_CAND`` = 6 and scores all six candidates of the input word.

The ports, word formats at the ports, registers and ordering rules are given in the Interface
chapter, and the units and their protocols in the Microarchitecture chapter.

Function
--------

A block is a run of 1 to 2,048 positions. A block ends after 2,048 positions, or earlier at a
position whose stream-last bit is set. Position indices p run from 0 to n - 1 within a block of n
positions. Every block is parsed on its own. Candidate distances may point into earlier blocks,
which the parser never checks.

Candidate shortening
~~~~~~~~~~~~~~~~~~~~

Each candidate is shortened once, as its position is accepted, and both passes see the result. A
valid candidate of length L at index p with L > 2,048 - p gets length 2,048 - p. If that length is
below 3, the valid bit is cleared and the other fields are kept. With ECO 2 and the block's
FAR3_DROP set, a valid candidate whose length after shortening is 3 and whose distance is over
4,096 is then dropped as well.

Shortening uses the full block size, because the input stage does not know that a block will end
early. A candidate of a stream's last block may therefore still run past that block's last
position. The interface forbids such candidates. If one occurs, the greedy pass may choose and count
it, and the DP walk drops it, so the parse stays legal.

Greedy pass
~~~~~~~~~~~

The greedy pass visits the positions in order, starting at position 0. At a visited position it
takes the longest valid candidate, the lowest index among candidates of equal length. If no
candidate is valid it takes the literal. A match of length L makes the pass skip positions p + 1 to
p + L - 1, which are still written to the candidate bank but are not counted. The pass counts the
literal symbol (the byte) or the match's length symbol in the cycle of the chosen position, and a
match's distance symbol in the next cycle, which always belongs to a skipped position. The
end-of-block symbol 256 is not counted, because the histogram clear sets its counter to 1.

Cost tables
~~~~~~~~~~~

A cost build turns the greedy counts of a block into code lengths by the Huffman rule below, for
the literal/length and the distance alphabets separately. Every symbol with count 0 gets 15. The
cost tables hold these lengths, and the DP walk of the block uses them as follows.

=================================  =============================================================
Item                               Cost in bits
=================================  =============================================================
Literal of byte c                  length of symbol c
Match of length L, distance D      length of the length symbol of L, plus its extra bits, plus the
                                   length of the distance symbol of D, plus its extra bits
=================================  =============================================================

The symbols and extra bits are those of Deflate, as given by the functions ``length_symbol``,
``length_extra``, ``distance_symbol`` and ``distance_extra`` of ``lzp_pkg``.

DP walk
~~~~~~~

For a block of n positions, cost[n] is 0. For p from n - 1 down to 0, a candidate of position p is
eligible when it is valid and p + L <= n. The walk computes:

* the literal step, cost[p + 1] plus the cost of the literal at p,
* for each eligible candidate i, the match step m(i), cost[p + L(i)] plus the match cost,
* the best candidate, the eligible candidate with the least m(i), and on equal cost the lowest
  index i,
* cost[p], the lesser of the literal step and m(best). On equal cost the literal is taken.

If no candidate is eligible, the literal is taken. The choice of position p is the literal or the
best candidate. Costs are 16 bits wide. No block cost reaches 2^16, because the all-literal parse
costs at most 15 x 2,048 = 30,720 bits and a match step adds at most 48 bits to a cost of that
size, so no saturation is needed.

Traceback
~~~~~~~~~

The traceback visits the positions in order from position 0, using the choices of the DP walk. At
a visited position it sends a literal token or a match token, and a match of length L makes it skip
positions p + 1 to p + L - 1. After the last position it sends the end-of-block token, which
carries n and the stream-last flag. It counts the final symbols as the greedy pass does, the
literal or length symbol with the token and the distance symbol in the next cycle. The end-of-block
symbol again counts 1 through the histogram clear.

Huffman code lengths
~~~~~~~~~~~~~~~~~~~~

Cost builds and final builds use the same rule. The used symbols of an alphabet are those with a
count above 0.

1. Rank the used symbols by count in ascending order, and among equal counts by symbol number in
   ascending order. Rank 0 is the first.
2. Build the tree by the two-queue method. The leaves form the first queue in rank order. Internal
   nodes join the second queue in the order they are made. Each merge takes two items, one after
   the other, each time the lighter of the two queue fronts. When the fronts have equal weight, the
   leaf is taken. The new node's weight is the sum of its children.
3. Count the leaves at each depth d of the finished tree as c(d).
4. Give the longest codes to the lowest ranks. The first c(dmax) ranks get length dmax, the next
   c(dmax - 1) ranks get dmax - 1, and so on.

A tree with one used symbol gives that symbol length 1. Unused symbols get 15 in a cost build and
0 in a final build, so a final build for a block with no match gives every distance symbol length
0. No length exceeds 15. A block's literal/length counts add up to at most 2,049 and its distance
counts to at most 682, while a Huffman tree of depth 16 needs a total weight of at least the
Fibonacci number F(18) = 2,584. With the leaf-first rule of step 2, a 15-bit code needs counts
adding up to at least 2,206, more than a block's 2,049, so the deepest code is 14 bits and the
limit holds with margin. ``lzp_huff_depth`` asserts it (``lzp_huff_depth: code longer than 15
bits``).

Final code lengths
~~~~~~~~~~~~~~~~~~

A final build runs the rule on the traceback's counts of the block and sends 316 lengths, the
literal/length symbols 0 to 285 and then the distance symbols 0 to 29, in 20 beats. The beat
format is given in the Interface chapter.

Block pipeline
--------------

A block passes five stages. The candidate, choice, histogram and cost banks alternate by block
parity b, the block number modulo 2 counted from the core reset, so two blocks are in flight at
once.

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Reads
     - Writes
     - Duration
   * - Greedy pass
     - ``lzp_greedy``
     - input stream
     - candidate bank b, greedy histogram half b
     - n cycles at one position a cycle
   * - Cost build
     - ``lzp_huff``
     - greedy histogram half b
     - cost bank b
     - exactly ``COST_BUILD_CYCLES`` = 400 cycles
   * - DP walk
     - ``lzp_dp``
     - candidate bank b, cost bank b, windows
     - choice bank b, windows
     - n cycles plus the pipeline fill
   * - Traceback
     - ``lzp_trace``
     - choice bank b
     - tokens, final histogram half b
     - n + 7 cycles with ``tok_ready`` high, plus holds
   * - Final build
     - ``lzp_huff``
     - final histogram half b
     - code-length beats
     - exactly 460 cycles with ``clen_ready`` high

Waits
~~~~~

Each stage of block k starts only when everything it needs has been released.

=============  ========================================================================================
Stage          Starts when
=============  ========================================================================================
Greedy pass    DP walk k - 2 has issued its read of position 0 (candidate bank b), cost build k - 2 has
               copied greedy histogram half b, cost build k - 1 has finished its copy, the histograms
               have been cleared after the core reset, 2,290 cycles have passed since the first
               accepted position of block k - 1, and ENABLE of the core copy of CTRL is 1
Cost build     greedy pass k has ended, the builder is idle and DP walk k - 2 is done (cost bank b).
               It has priority over a waiting final build of block k - 2 or later, and a waiting
               final build of block k - 3 or earlier goes first
DP walk        cost build k is done, traceback k - 2 is done (choice bank b) and DP walk k - 1 is done
Traceback      DP walk k is done, traceback k - 1 is done and final build k - 2 has copied final
               histogram half b. While a final build copies the other half, the traceback keeps at
               most one count pending and stops at the next token that needs a count, but it passes
               the positions that an earlier match covers
Final build    traceback k is done, the builder is idle, no cost build of block k + 2 or earlier is
               waiting, and the admission rule holds
=============  ========================================================================================

The code-length beats of block k are held until the end-of-block token of block k has been
transferred at the token port. The scheduler counts end-of-block tokens at the port
(``eob_sent``) and allows beats (``beats_allowed``) only while fewer final builds have finished than
end-of-block tokens have left. Without this, a long ``tok_ready`` stall could let a block's code
lengths overtake its last tokens. Each wait adds 2 cycles from the event that releases it to the
start pulse (for example from ``greedy_done`` to ``cost_start``), and ``start_ok`` reaches
``cand_ready`` one cycle later.

Settings from CTRL are taken once per block, from the core copy of CTRL in the cycle in which the
block's first position is accepted. ENABLE only gates the start of a pass. A pass that is open when
ENABLE falls runs to its block's end, and blocks in flight complete.

The greedy pass of block k + 1 waits for the copy of cost build k, so the counting pass and a copy
never overlap on the greedy histogram. The cost bank b that cost build k writes was last read by DP
walk k - 2, which had issued its last read before greedy pass k started.

Pass spacing and the cost-build budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let S = 2,290 be the pass spacing, N = 2,048 the block size and C = ``COST_BUILD_CYCLES`` = 400.
The candidate banks are single-port, so the greedy pass of block k + 2 waits until the DP walk of
block k has read position 0. With full-rate input and full blocks, the first position of block
k + 2 can therefore be accepted no sooner than 2N + C + L cycles after that of block k, where L is
the sum of the latencies around the cost build and the walk.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Cycles
   * - last position of block k accepted (cycle 2,047)
     - ``pos_valid`` of that position
     - 2
   * - ``pos_valid`` of the last position
     - ``block_done`` (``greedy_done``)
     - 4
   * - ``greedy_done``
     - ``cost_start``
     - 2
   * - ``cost_start``
     - ``cost_done``
     - C = 400
   * - ``cost_done``
     - ``dp_start``
     - 2
   * - ``dp_start``
     - read of position n - 1
     - 1
   * - read of position n - 1
     - read of position 0
     - n - 1 = 2,047
   * - read of position 0 (``dp_pos0``)
     - ``start_ok``
     - 2
   * - ``start_ok``
     - ``cand_ready`` high, first position of block k + 2 accepted
     - 1

The earliest acceptance is then cycle 2,047 + 2 + 4 + 2 + 400 + 2 + 1 + 2,047 + 2 + 1 = 4,508,
which is 2N + C + L with L = 12. The spacing makes every stage repeat every S cycles, provided
that the bank is free in time, that is 2N + C + L <= 2S, or C + L <= 484. With C = 400 and L = 12
the margin is 72 cycles. In the testbench (bench run workload) the first position of block k + 2
is accepted 75 cycles after the read of position 0 of block k, at cycle 2S = 4,580, held by the
spacing and not by the bank. If passes were started as soon as their bank was free, they would
pair up, and blocks would complete alternately about 2,048 and 2,500 cycles apart. In steady
state ``cand_ready`` is low for S - N = 242 cycles between blocks.

Fixed-duration builds
~~~~~~~~~~~~~~~~~~~~~

A cost build takes exactly C = 400 cycles from ``cost_start`` to ``cost_done``, and a final build
exactly 460 cycles from ``final_start`` to ``final_done`` when ``clen_ready`` stays high and the
block's end-of-block token has left the port, whatever the counts. In steady state the final build
of block k follows the cost build of block k + 2, so block k completes at a fixed offset from the
first position of block k + 2, and a block completes every 2,290 cycles. With the input at full
rate, both outputs ready and ENABLE set, a cost build of block k + 3 or later can wait beside final
build k only when a short block has ended a stream early. Final build k then goes first, so block k
still completes within 7,497 cycles of its first position. With data-dependent build times, that
offset would vary from block to block, and two completions could fall more than 2,300 cycles apart
with the same average.

Final-build admission
~~~~~~~~~~~~~~~~~~~~~

A block counts as in its greedy pass until its cost build starts, and a block three or more after
the final build's only until its last position is accepted, since its cost build then waits for the
final build. A cost build is waiting from the end of its greedy pass until it starts. A final build
that meets its other waits starts in a cycle in which one of the following holds.

* No greedy pass is open.
* The open pass has accepted fewer than 1,588 positions (2,048 minus the 460 cycles of a final
  build), so the final build ends before the pass does.
* The input has stalled, that is the open pass has accepted no position for
  ``INPUT_STALL_CYCLES`` = 32 consecutive cycles.

The stall rule keeps a block's code lengths from waiting as long as a stalled input does. A final
build admitted under it can delay the next cost build by up to 460 cycles, and the block period then
grows with the stall.

Timeline of one block
~~~~~~~~~~~~~~~~~~~~~

The table gives the steady state for a full block k with full-rate input and both outputs ready,
as recorded in bench run workload. Cycles count from the cycle in which block k's first position
is accepted.

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - First position accepted
     - 0
   * - Last position accepted
     - 2,047
   * - ``greedy_done``
     - 2,053
   * - Cost build starts, greedy histogram copied (``cost_copied``)
     - 2,055, 2,122
   * - Cost build ends
     - 2,455
   * - DP walk starts, reads position 2,047
     - 2,457, 2,458
   * - DP walk reads position 0
     - 4,505
   * - First position of block k + 2 accepted (4,508 at the earliest)
     - 4,580
   * - DP walk done
     - 4,514
   * - Traceback starts, first token transferred
     - 4,516, 4,522
   * - Traceback held while final build k - 1 copies the other final histogram half
     - 4,748 to 4,815
   * - End-of-block token transferred, ``tr_done`` (all-literal block)
     - 6,637, 6,638
   * - Cost build of block k + 2 ends
     - 7,035
   * - Final build starts
     - 7,037
   * - Last code-length beat transferred, block complete
     - 7,497

A traceback takes n + 7 cycles (2,055 for a full block) with ``tok_ready`` high, and here 2,122,
because the final build of block k - 1 holds it for 67 cycles. When traceback k ends, greedy pass
k + 2 has ended and cost build k + 2 has started, so final build k waits for the builder. It is
admitted when that cost build ends, because pass k + 3 has then accepted only about 166 positions.
The final build then copies final histogram half b while traceback k + 1 counts into the other
half, which holds traceback k + 1 for the copy. A block with matches where the copy holds its
traceback passes their covered positions during the hold, so its end-of-block token comes a few
cycles earlier than that of an all-literal block.

Receiver token bound
~~~~~~~~~~~~~~~~~~~~

The tokens of block k + 1 start before the code lengths of block k. The first token of block k + 1
is transferred S + 4,522 cycles after block k's first position is accepted, and the last
code-length beat of block k at 2S + 2,917 (from the timeline, with C cancelling out of the
difference). The tokens of block k + 1 therefore have a window of

    2S + 2,917 - (S + 4,522) + 1 = S - 1,604 = 686 cycles

up to and including that beat. With at most one token a cycle, less H = 67 cycles in which final
build k's copy holds traceback k + 1, at most 686 - 67 = 619 tokens of block k + 1 precede the last
code-length beat of block k. The bound is reached when block k + 1 is all literals, and bench run
workload measured 619 (figure ``tokens_ahead``). The derivation holds when blocks k and k + 1 both
have 2,048 positions. A shorter block k ends its traceback early, and traceback k + 1 then follows
at once while final build k keeps its place, so more tokens of block k + 1 can come ahead. The
Interface chapter states the bound as B = 900 for full blocks k and k + 1, which leaves 281 tokens
of margin for later changes to the latencies. A receiver may stop taking
tokens after B, and the design then only slows down, because no final build waits for the next
block's tokens. With a receiver that holds ``tok_ready`` low after each end-of-block token until
that block's code lengths arrive, the longest interval between completions is 2,512 cycles (bench
run hold, figure ``hold_block_cycles``).

Stalls
~~~~~~

An input stall delays the greedy pass and everything behind it. A stall of ``tok_ready`` slows the
traceback, and DP walk k + 2 then waits for the choice bank. Since a block's code-length beats wait
for its end-of-block token, a ``tok_ready`` stall at that token also holds the final build in its
beat burst, and the next cost build waits for the builder. A stall of ``clen_ready`` lengthens the
final build, and the next cost build then waits for the builder. In each case the block period grows
with the stall, and no data are lost. A source that raises ``cand_valid`` L cycles after
``cand_ready`` rises adds L cycles to the block period, since the pass spacing counts from the first
accepted position, so the limit of 2,300 holds for L up to 10.

Memories
--------

=====================  ============================  =========  ===================================
Memory                 Macro                         Count      Use
=====================  ============================  =========  ===================================
Candidate banks 0, 1   ``fakeram7_2048x39``          2 x 4      one word per position, by parity
Choice banks 0, 1      ``fakeram7_2048x39``          2 x 1      one choice per position, by parity
Windows                ``fakeregfile_128x64``        6          recent costs, one copy per candidate
Greedy histogram       ``fakeregfile_128x64``        1          greedy counts, two halves
Final histogram        ``fakeregfile_128x64``        1          traceback counts, two halves
Builder work memories  ``fakeram_256x64``            2          histogram copy and node queue
Cost banks 0, 1        flops                         2 x 1,264  code lengths for the DP walk
=====================  ============================  =========  ===================================

SRAM reads are synchronous. Data are valid in the cycle after the read is issued and hold until the
next read. A read of a word that is written in the same cycle returns an unknown value, and the
design never relies on one.

Candidate banks
~~~~~~~~~~~~~~~

A bank word has ``CAND_BITS`` = 8 + 24 x ``NUM_CAND`` bits (152 for six candidates) and is spread
over ceil(``CAND_BITS`` / 39) macros (4 for six candidates, 156 bits). Bits 7 to 0 hold the
literal, and bits 8 + 24i + 23 to 8 + 24i hold candidate i after shortening, as valid bit, length
minus 3 and distance minus 1, in the order of the input word. Bits 152 to 155, above
``CAND_BITS``, are written as zero. Macro m of a bank stores bits 39m + 38 to 39m. The address is
the position index. The greedy pass writes positions 0 upward, and the DP walk reads them from
n - 1 down to 0.

Choice banks
~~~~~~~~~~~~

A bank holds one choice word per position, in the format given in the Interface chapter. The
literal is stored for every position, so the traceback never reads the candidate bank.

Histograms
~~~~~~~~~~

Each histogram macro holds two halves of 64 words, one for each block parity, addressed as
{half, word}. A word holds five 12-bit counters, lane j in bits 12j + 11 to 12j, and bits 63 to 60
are zero. Literal/length symbol s is lane s mod 5 of word s / 5 (words 0 to 57), and distance
symbol d is lane d mod 5 of word 58 + d / 5 (words 58 to 63). A cleared word is zero except word
51, lane 1 (symbol 256), which holds 1. No counter exceeds 2,048.

Counting is a read-modify-write pipeline that takes at most one count a cycle. A count reads the
word, adds one to its lane and writes the word back. A write that is still pending is forwarded
to a later read of the same word, so that counts to one word in consecutive cycles are exact and the
macro's data are never used for a word written in the same cycle.

A build starts by copying its half. The histogram raises ``cnt_hold``, waits until its counting
pipeline is empty, then reads the 64 words of the half in order, one a cycle, and writes the cleared
word into each as it is read. The first word arrives 2 cycles after ``copy_start``, or up to 4 with
a count in flight, and ``copy_done`` follows ``copy_start`` by 65 to 67 cycles. ``cnt_hold`` falls
in the cycle after the last word. The macro has one
read port, so no count is accepted during a copy. After a core reset both histograms are cleared in
128 cycles, and ``cand_ready`` stays low until that is done.

Windows
~~~~~~~

Each window copy holds the costs of the last 512 positions of the walk, four to a word, with cost[q]
in lane q mod 4 (bits 16j + 15 to 16j for lane j) of word (q mod 512) / 4. A cost is written one
lane at a time through the write mask, to all copies at once, in the cycle after it is registered.
Copy i is read only for candidate i.

Builder work memories
~~~~~~~~~~~~~~~~~~~~~

Work memory 0 (``u_work0``) holds the copy of the histogram half in words 0 to 63, in the
histogram's word format, and the literal/length tree's table of internal children from word 128.
Work memory 1 (``u_work1``) holds the queue of internal nodes of the literal/length tree from word
0 and the distance tree's table of internal children from word 128. In a final build it also takes
the 20 packed code-length beats in words 0 to 19, once the queue is no longer read.

Cost banks
~~~~~~~~~~

Each cost bank holds 316 code lengths of 4 bits in flops, the literal/length symbols 0 to 285 and
the distance symbols 0 to 29. The builder writes five lengths a cycle, those of the five symbols of
one histogram word, and lanes that map to no symbol are ignored. The DP walk reads the literal's
length, and for each candidate the lengths of its length symbol (index symbol - 257) and distance
symbol, through combinational multiplexers. Each bank has its own clock gate, enabled by a write to
the bank.

Huffman builder
---------------

The builder serves the cost builds and the final builds, one at a time. A build runs the
following steps in order (``step_q`` in ``lzp_huff``).

.. list-table::
   :header-rows: 1

   * - Step
     - Work
   * - Copy
     - copy and clear the histogram half, five counters a cycle, into work memory 0. Form a table of
       how many symbols have each count from 1 to 63, and a sorted list of the symbols with larger
       counts (``lzp_huff_leaves``). The 30 distance counts are held and ranked in flops
       (``lzp_huff_dist``)
   * - Literal/length merge
     - merge leaves from the count table and the sorted list with internal nodes from the queue,
       two merges a cycle (``lzp_huff_merge``). Each new node records how many of its children are
       internal
   * - Overlap
     - merge the distance tree while the literal/length tree is counted by depth
   * - Distance depth
     - count the distance tree by depth (``lzp_huff_depth`` serves both trees)
   * - Scan
     - read the copy, rank five symbols a cycle, and write their lengths to the cost bank or pack
       them into beats
   * - Hold
     - wait for the build's fixed end
   * - Burst
     - final build only: send the 20 beats in the last 22 cycles of the build

Merging makes internal nodes in order of non-decreasing weight, and their depths are then
non-increasing in the order they are made, so the levels are contiguous runs of the queue read from
its end. The number of leaves at depth d is twice the internal nodes at depth d - 1 less those at
depth d. A symbol's rank is the number of used symbols with a smaller count plus the number with
the same count and a smaller symbol number.

A cost build pulses ``cost_done`` exactly C = 400 cycles after ``cost_start``. A final build hands
its last beat to the output stage exactly 460 cycles after ``final_start`` when ``clen_ready`` stays
high, and later by the cycles in which ``clen_ready`` is low or the block's end-of-block token is
still waiting at the port. The builder asserts that every step ends within its build's fixed
duration (messages ``lzp_huff: cost build over 400 cycles`` and ``lzp_huff: final build late for its
code-length stream``), and every bench run passes with these checks.

DP engine
---------

The walk reads one position a cycle through the following pipeline. Cycle t is the cycle in which
the read of position p is issued (``cr_en``), one cycle after ``dp_start`` for the first position.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - t
     - D1
     - read of candidate bank b at position p issued
   * - t + 1
     - D2
     - macro read, data registered at the strip (``lzp_cand_store``)
   * - t + 2
     - 
     - data carried from the strip and registered near the compare (``d3_data``)
   * - t + 3
     - D3
     - drop candidates with p + L > n, flag candidates with p + L = n, form the length and distance
       symbols and extra bits
   * - t + 4
     - D4
     - cost-table lookups and the match cost of each candidate, window read issued for candidates
       of length 9 or more
   * - t + 5
     - E1
     - for each candidate, cost[p + L] from the bypass (lengths 3 to 8), from the window (lengths 9
       and more) or zero (flagged), plus the match cost
   * - t + 6
     - E2
     - first two levels of the minimum, in ``lzp_min_node`` instances with the lower indices on
       side a. The leaf nodes ``g_min[0].u_min``, ``g_min[1].u_min`` and ``g_min[2].u_min`` take
       candidates 0 and 1, 2 and 3, and 4 and 5. ``g_min[3].u_min`` takes the outputs of
       ``g_min[0]`` and ``g_min[1]``. Register the outputs of ``g_min[3]`` and ``g_min[2]``
       (``e3_a_*``, ``e3_b_*``)
   * - t + 7
     - E3
     - last node of the minimum (``u_min_root``), the best of candidates 0 to 3 on side a against
       the better of 4 and 5 on side b, and cost[p + 1] plus the literal's cost compared against
       both inputs of that node (``u_literal_a``, ``u_literal_b``). Register cost[p] and the
       choice
   * - t + 8
     -
     - choice written to choice bank b (``ch_en``), cost[p] written to every window
   * - t + 9
     -
     - ``dp_done`` after position 0

The literal is taken when it costs no more than either input of the root node, which is the same
as one compare against the better of the two, so E3 gives the result of the rule in the Function
section. E2 holds two levels of nodes in series, and the root node sits in E3 beside the literal
compares because E2 had only 61 ps of setup slack with all three levels of the tree in it. The
walk of an n-position block takes n + 8 cycles from the first read to ``dp_done``, and n + 9 from
``dp_start``.

Loops
~~~~~

cost[p] closes in one cycle through E3, because cost[p + 1] is E3's own register
(``cost_history[0]``). The literal add and its two compares run in parallel with the root node,
so the root compare is not in this loop. A three-byte match at p needs cost[p + 3], which E3
registered in the cycle before p reaches E1. The loop from a registered cost through the E1 add,
the E2 nodes and the E3 root node and multiplexer back to the register is therefore three cycles.

Bypass and window
~~~~~~~~~~~~~~~~~

The bypass holds the last six registered costs, cost[p + 3] to cost[p + 8] for the position p in
E1, and serves candidates of lengths 3 to 8. The window serves lengths of 9 and more. When p is in
D4 and issues a window read, the cost being written to the windows is cost[p + 4]. A length of 9
or more reads cost[p + L] with p + L at least five positions above the written one, so it always
lies in a different word. Lengths 5 to 7 could fall in the written word, which is why the bypass
serves lengths 3 to 8. An assertion in
``lzp_dp`` checks that no window read addresses the word written in the same cycle. A cost is
available in the window from the second cycle after it is registered, and cost[p + 9] was
registered six cycles before p reaches D4. The window depth of 512 exceeds the longest match of
258 plus the write distance, so no entry is overwritten before its last read.

Block end
~~~~~~~~~

cost[n] is zero and is never registered, so neither the bypass nor the window holds it. D3 flags a
candidate with p + L = n, and E1 takes zero for it on both paths. At the first position of a walk,
E3 takes zero for cost[p + 1]. All other costs that a walk reads were written by the same walk.

Clock-domain crossings
----------------------

``clk`` and ``pclk`` are asynchronous. Every signal that crosses passes a two-flop synchronizer
(``lzp_sync2``), which has no reset and so keeps sampling through either reset.

CTRL crossing
~~~~~~~~~~~~~

CTRL lives in the APB domain and crosses to the core as one word by a four-phase handshake in
``lzp_ctrl_cdc``. The APB side keeps a pending flag, set by every write to CTRL, by the end of a
core reset as seen through the synchronized STATUS reset bit, and by its own reset. When the flag is
set, its request is low and the synchronized acknowledge is low, the APB side loads a held copy of
CTRL, clears the flag and raises the request. The core side loads every bit of its copy of CTRL
from the held copy in one cycle when the synchronized request is high and its acknowledge is low,
and raises the acknowledge. The request falls when the APB side sees the acknowledge, and the
acknowledge falls when the core side sees the request low.

The held copy has no reset, so a round in flight at either reset still delivers a whole word.
Bits that crossed separately could resolve a cycle apart and give a block a combination that was
never written, which the single load prevents.

An APB reset clears the request and sets the flag, so the held copy is loaded again one ``pclk``
period after the request falls. The core side takes its last load at most three ``clk`` cycles
after that fall, when its synchronized request is still high, and the held copy's paths to the core
copy are timed to one ``clk`` period. At the stated clock ratio the reload therefore comes long
after the last load that can take the copy, and the core never samples it while it changes.

The write is registered in the cycle after the edge that completes the access, the request rises
at the next ``pclk`` edge, and the core loads its copy after two ``clk`` synchronizer stages and
one load cycle. With no round in flight, a write reaches the core copy within 1 ``pclk`` plus 4
``clk`` periods of the edge that completes it. A write during a round waits for the acknowledge to
return and fall, and the largest delay measured in the unit testbench of the register file and
crossing (``tests/unit/lzp_apb_tb.sv``) is 5 ``pclk`` plus 4 ``clk`` periods, 55 ns. The stated bound
is 7 ``pclk`` plus 5 ``clk`` periods (76.25 ns), which allows one more resolution cycle at each
synchronizer that the path crosses.

Status crossing
~~~~~~~~~~~~~~~

The idle flag and the block count cross from the core to the APB domain by a four-phase handshake in
``lzp_status_cdc``, with the roles reversed. The core side loads a held copy (no reset) of {idle,
count}, raises the request and repeats the round as soon as the previous one is complete. The APB
side loads STATUS.IDLE and BLOCKS from the held copy when it sees the request. A core reset clears
the request while the APB side may still be taking the held copy, so the core side loads the copy
only outside its reset. The copy then stays unchanged from the rise of the request until the APB
side has taken it or the core reset has ended, and its paths need no more than their timing to one
``clk`` period. A round takes at most 8 ``pclk`` plus 8 ``clk`` periods. A change in the core waits
at most one round for the next sample and half a round for its delivery, so the registers follow the
core within 16 ``pclk`` periods, read delay included. The core's synchronized reset crosses through
its own ``lzp_sync2`` to STATUS.RESET. While that bit is set, the read multiplexer returns 0 for
BLOCKS and IDLE from the same edge, so that a core in reset never looks idle and never shows the old
count, and the APB copies are cleared one edge later. After an APB reset alone, IDLE reads 1 and
BLOCKS 0 until the first round delivers the core's values.

Resets
------

Each reset pin enters a synchronizer of two plain clocked flops (``lzp_reset_sync``), so that
assertion and release both reach the domain aligned to its clock. Every other flop of the domain
resets synchronously from the synchronizer output, except wide data registers that are always
written before they are used, the held copies of the crossings and the data synchronizers.
``cand_ready`` and ``pready`` are flops ANDed with their domain's synchronized reset, so no port
accepts a transfer while the logic behind it is in reset. ``scan_mode`` bypasses both
synchronizers.

Effects of each reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================  ===================================================  ==========================================
Item                 Core reset (``rst_n``)                               APB reset (``presetn``)
===================  ===================================================  ==========================================
Blocks in flight     dropped, with their tokens and code lengths          continue
Schedule, counters   cleared, block parity restarts at 0                  unaffected
Histograms           cleared in 128 cycles after the reset ends           unaffected
Core copy of CTRL    0 until the handshake runs after the reset           kept until the cleared CTRL arrives
CTRL                 kept                                                 cleared, then sent to the core
STATUS, BLOCKS       RESET reads 1, IDLE and BLOCKS read 0                IDLE reads 1 and BLOCKS 0 until the first
                                                                          status round after the reset
APB port             works normally                                       ``pready`` low during the reset
===================  ===================================================  ==========================================

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

``rst_n`` and ``presetn`` are each held low for at least 4 ``pclk`` periods (40 ns, 32 ``clk``
cycles), with both clocks running. The pin must be sampled low, the synchronizer output must stay
low long enough for every flop of the domain to see it, and whatever the reset must clear in the
other domain must see it too.

.. list-table::
   :header-rows: 1

   * - Requirement
     - Low time at the pin
   * - ``rst_n`` sampled cleanly by the core synchronizer, whose output then stays low for at least
       one ``clk`` cycle, in which every core flop is cleared
     - 2 ``clk``, 2.5 ns
   * - The synchronized core reset sampled cleanly by the ``pclk`` synchronizer of STATUS.RESET,
       which also restarts the CTRL handshake and clears IDLE and BLOCKS
     - 2 ``pclk`` + 1 ``clk``, 21.25 ns
   * - ``presetn`` sampled cleanly by the APB synchronizer, whose output then stays low for at least
       one ``pclk`` cycle, in which every APB flop is cleared
     - 2 ``pclk``, 20 ns

A clean sample needs the signal to stay low for more than one period of the sampling clock, and
each row counts two periods for margin. The largest need is 21.25 ns, and 40 ns nearly doubles it.
Neither reset needs the other domain's handshake to finish, because a round in flight completes
with a whole word after either reset, and the APB side starts a new round only when it sees the
acknowledge low. The synchronizer stages and the clear set when the effects appear at the ports,
as the Interface chapter gives, but not how long the pin must stay low. The histogram clear of 128
``clk`` cycles runs after the core reset ends, with ``cand_ready`` low, and needs no longer reset.

Late changes
------------

Both changes are made after RTL freeze, each as a patch to the sources (``eco/eco1.patch``,
``eco/eco2.patch``) and as a script that changes the routed database of the revision before it
(``eco/eco1.tcl`` on the base, ``eco/eco2.tcl`` on ECO 1). Neither script moves a cell of its
start. Each new cell stands at the centre of the pins it reaches and takes the nearest free site.
On the compact stepping the same scripts bind their gates and flops to spare cells instead
(Spare cells), so the placement rules of this section apply to the base's revisions only.

ECO 1, longest tie
~~~~~~~~~~~~~~~~~~

The base takes the literal on an exact tie between the literal step and the best candidate, and
the lowest-index candidate on a tie between candidates. ECO 1 takes the longest tied match instead.
Over E2 and E3 the best candidate is the eligible candidate with the least m(i), then the greatest
length, then the lowest index. In E3 the literal is taken only when its step costs strictly less
than the best candidate's.

The base minimum is a tree of ``lzp_min_node`` instances (``g_min[0].u_min`` to
``g_min[3].u_min`` and ``u_min_root`` in ``u_dp``), each with a tie-break input ``tie_take_a`` that
its a-side (lower indices) wins on equal cost. The base ties it to 1. ECO 1 drives it from a
comparison of the two lengths (a wins when its length is at least b's), and ties ``tie_take_a`` of
``u_literal_a`` and ``u_literal_b`` to 0, so that the literal wins only when it is strictly cheaper
than both inputs of the root. The instances are kept through synthesis, so the script finds the one
pin inside each node that reads ``tie_take_a``.

Each comparison of two 8-bit lengths a and b takes the QN outputs of length registers, which hold
the complements, and forms ~b + a + 1 in a ripple of carries: an inverter on each bit of a, an OR
gate for bit 0 and a majority gate for each further bit. The ties of the four nodes in E2 are
compared one stage ahead, from the lengths that D4 loads into E1 (``e1_len_m3``), and registered
in ``e2_len_at_least``. A compare in E2 itself sits in series before the node whose tie it breaks.
Built that way, the first ECO 1 run had its worst path from ``e2_len_m3[0]`` through the compare of
``g_min[0]`` and two further nodes into ``e3_a_dist_m1``, with 27.2 ps of setup slack at the slow
corner. The leaf nodes ``g_min[0]`` to ``g_min[2]`` read the registered compare of their two
candidates. The inputs of ``g_min[3]`` are the outputs of two leaf nodes, so a registered compare
is kept for each of the four pairs of candidates that can meet there (0 against 2, 0 against 3, 1
against 2 and 1 against 3), and the selects of ``g_min[0]`` and ``g_min[1]`` choose one of the four.
That select arrives before the node's own cost compare ends. The root's compare reads the
registers that E2 loads (``e3_a_len_m3``, ``e3_b_len_m3``) in E3. REVISION reads 1, which a gate on
the D input of ``prdata[0]`` adds for a read of address 0x00c. E2 and E3 must keep at least 120 ps
of setup slack at the slow corner.

ECO 1 adds 130 cells, within the limit of 150, and removes the seven tie cells that held the
nodes' tie-break inputs. The seven compares from E1 take 16 cells each where they need inverters of
their own and 8 where they share the inverted lengths of candidate 0 or 1. Seven flops follow the
E2 length registers beside them in their clock leaves and scan chains, each with an inverter to its
node, the 4:1 select takes 5 cells, the root's compare 16, and the tie cells of the literal compares
and the REVISION gates 7.

ECO 2, far length-3 rule
~~~~~~~~~~~~~~~~~~~~~~~~

ECO 2 adds CTRL bit 1, FAR3_DROP. A block whose copy of FAR3_DROP is 1 drops every candidate whose
length after shortening is 3 and whose distance is over 4,096 (distance minus 1 of 4,096 or more).
The rule sits in ``lzp_input`` after shortening, so one copy serves both passes. ECO 2 adds one
flop to each word that carries CTRL: the register bit (``u_apb.ctrl_far3_drop``), the held copy of
the crossing (``u_ctrl_cdc.transfer_far3_drop``), the core copy (``u_ctrl_cdc.core_far3_drop``)
and the block's copy taken with its first position (``u_input.far3_block``). Each has the reset
and load of the bit beside it, joins that bit's clock leaf and follows it in its scan chain. The
register bit is loaded from ``pwdata[1]`` itself, which APB holds through the access phase, so it
needs no input register. In the netlist the rule clears the D input of a candidate's valid bit in
the position register when that register loads, the block's copy is set, the D inputs of the
candidate's shortened length minus 3 are all 0, and a bit of its distance minus 1 from bit 12 up
is set. REVISION reads 2 and CTRL bit 1 reads back, both on ``prdata[1]``, and ECO 2 includes
ECO 1.

Outline
-------

The core is sized for a utilization of 46%, counted over standard cells and macros, at a width to
height ratio of 1.25:1.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Size (um)
     - Area (um²)
   * - ``fakeram7_2048x39``
     - 10
     - 20.33 x 166.6
     - 33,869.8
   * - ``fakeregfile_128x64``
     - 8
     - 8.36 x 33.6
     - 2,247.2
   * - ``fakeram_256x64``
     - 2
     - 16.72 x 42.0
     - 1,404.5
   * - Macros
     - 20
     -
     - 37,521.4
   * - Standard cells
     -
     -
     - 7,377.0, each flop counted with its scan twin
   * - Total
     -
     -
     - 44,898.4

The outline was fixed at RTL freeze from the synthesis of that RTL (50,512 cells, 6,741.7 um² as
synthesized, 7,377.0 um² once each flop is counted with the area of its scan twin). The core area
is 44,898.4 / 0.46 = 97,605 um², and the height is the square root of that area divided by 1.25,
279.44 um. Rounded to the row grid of 0.270 um this gives 1,035 rows, 279.450 um, and 1.25 times
that height rounded to the site grid of 0.054 um gives 349.326 um.

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um²)
   * - Core
     - 349.326
     - 279.450
     - 97,619.2
   * - Die, with 2.16 um of pin margin on every side
     - 353.646
     - 283.770
     - 100,354.1

The layout keeps this outline for every later netlist and reports the utilization that the
netlist gives (45.99% at the freeze).

Compact outline
---------------

``einbeck_lzp_compact`` is the base in a smaller outline. It carries the base's function and the
frozen netlist of the base (``NUM_CAND`` = 6, 20 macros), with the same constraints, pins, edges
and layers, and it is held to every limit of the base except the die area and the starting
utilization, which follow from this derivation. ECO 1 and ECO 2 are not
applied to it. Its die must be at most 80,300 um², a fifth under the base's, with the core at
1.25:1 within 1%. Below that ceiling the outline is made as small as the macros allow.

The strips set the north part and the widths. Each strip is 20.33 x 166.6 um. The base's channels
of 14.2 um hold no cells, since their rows are shorter than 14 um once cut to the macro halos,
and the router used at most 46 of a channel's 295 M5 tracks (16%) over any stretch of the strips'
height (runs/compact_first.rst). The derivative's channels are 7.1 um, where the same wiring
takes at most a third of the M5 tracks. A group of five strips is then 5 x 20.33 um of memory,
two channels and two back-to-back gaps of 1.08 um, 118.01 um in all, and the two groups take
236.02 um. The aisle between them must hold the histogram stack (8.36 um) with a channel in front
of each choice strip, 22.56 um at least, and the 162 candidate pins on the north edge over it,
which take 15.5 um at the closest pin spacing of two M5 tracks (0.096 um).

The south band sets the height. It must hold the two work memories (16.72 x 42 um) side by side at
its foot, with 8.1 um of margin below them for the output stages and the row halo of 2.16 um
below the strips, 52.26 um at least. The cost windows stand in one row of facing pairs, which
needs 43.86 um, so the work memories bind. The core height is therefore at least 166.6 um of
strips, one M4 track and 52.26 um of band, 218.91 um, which is 811 rows of 0.270 um, 218.970 um.
The width is 1.25 times that, 273.713 um, rounded to 5,069 sites of 0.054 um, 273.726 um. The
aisle is then 37.71 um and the band 52.32 um.

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um²)
   * - Core
     - 273.726
     - 218.970
     - 59,937.8
   * - Die, with 2.16 um of pin margin on every side
     - 278.046
     - 223.290
     - 62,084.9

The die is 22.7% under the ceiling and 38.1% under the base's. The utilization is
44,898.4 / 59,937.8 = 74.9% over cells and macros at the floorplan, against 46% in the base. This
outline is the limit of the arrangement: a lower band can't hold the work memories, and at
1.25:1 the width follows the height, so narrower channels would only widen the aisle. The larger
outlines that were laid out on the way are in runs/compact_first.rst.

The derivative draws the base's power from 61% of the base's core. With the base's grid the drop
analysis of the flow read 5.3% at the windows, so the derivative's grid is stronger (Floorplan,
clocking and power, Compact derivative).

Spare cells
-----------

``einbeck_lzp_compact_spares`` is the compact derivative with spare cells. It is the base layers
of the stepping that carries the compact block: its synthesized netlist, function, constraints,
pins, edges, layers, clock pin and outline (278.046 x 223.290 um) are ``einbeck_lzp_compact``'s.
Its layout differs by the 2,522 spare cells, the rows beside the histograms, the chains that
take the spare flops and the clock tree that reaches them, and it is laid out and signed off on
its own. Its cells and fill stay where they are through every later change of the stepping. ECO 1 and ECO 2 are then
made on it in metal and via layers only (``einbeck_lzp_compact_eco1`` and
``einbeck_lzp_compact_eco2``): a change binds its gates to spares, adds, removes, moves and
resizes no cell, fill included, and leaves M8 and M9 as they are. ``einbeck_lzp_compact`` stays as
released and carries no spares. The plan below is generic: it places no spare at a known gate of
ECO 1 or ECO 2, and the changes take what the islands offer.

Mix
~~~

Spares stand in islands of one fixed mix of 26 cells, the kinds of gate that late changes in this
block use: the length and cost compares of the DP engine, the selects of its minimum, register
enables and holds, the decodes of the APB registers and the qualifiers of the input stage.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - In each island
   * - inverter
     - ``INVx2``
     - 4
   * - buffer
     - ``BUFx2``, ``BUFx4``
     - 1 each
   * - two-input gates
     - ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``
     - 2 each
   * - AOI and OAI
     - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - 1 each
   * - 2:1 mux (the kit has no mux cell: an AND-OR with an inverter on the select)
     - ``AO22x1``
     - 1
   * - XOR and XNOR
     - ``XOR2x1``, ``XNOR2x1``
     - 1 each
   * - majority, the carry of a compare or an adder
     - ``MAJx2``
     - 2
   * - scan flop
     - ``SDFHx1``
     - 1
   * - tie cells
     - ``TIELOx1``, ``TIEHIx1``
     - 1 each

All cells are of the low threshold voltage, as the logic. An island is 2.83 um² of cells on two
neighbouring rows, 5.3 um long. A gate of a change whose kind the islands lack is made of spares
(``eco/eco_spares.tcl``): a three-input AND or OR of two two-input gates, a four-input AND of two
NAND and a NOR, a four-input OR of two NOR and a NAND, a five-input AND of a four-input AND and an
AND. A constant of a change joins the nearest island's tie.

Count
~~~~~

The two known changes take 130 and 63 cells in the base, 11 of them flops, two of which are on
``pclk``. Split into the islands' kinds they take about 250 spares; as bound in release 1.2 they
take 248: 59 inverters, 56 majority gates, 34 OR, 31 AND, 29 NOR and 20 NAND gates, 7 AND-OR
gates, a buffer and 11 flops, with two constants from the islands' ties. ECO 1's seven length
compares are its bulk. The plan leaves room for a third change of the same
size in any unit, so each kind holds at least twice what both changes take of it over the whole
block, the ``pclk`` flops included. 97 islands hold 2,522 cells: 388 inverters, 194 of each
two-input gate and of the majority gate, 97 of each other gate and 97 flops, 4 of them on
``pclk``. Their 274.4 um² are 0.46% of the core: the utilization over cells and macros at
placement goes from 75.5% to 75.8%. The grid below sets the count; the outline is unchanged, since
the islands fit it. The spares that each island and unit has left after ECO 2 are in
doc/floorplan.rst (Spare islands).

Where
~~~~~

Islands stand on a regular grid over the rows: 20 um apart in both directions over the whole core,
and 10 um apart over the units where late changes are likeliest, the DP engine's selection (the
minimum tree, the literal nodes and the stages E1 to E3 that feed them), the APB and control
registers (with both clock-domain crossings) and the input stage. Each unit's box is the one that holds the middle 90% of its
cells after the first global placement, grown by 10 um on every side. An island takes the nearest
two rows with room for it within half its grid's pitch of the point, and a point with no room there
(under a macro, in a channel, at a macro's halo or within 4 um of a memory's pin edge, whose
wiring needs the room) has no island. Channels and the space under the strips hold no rows, so
they hold no spares. 58 islands are on the coarse grid, 24 in the selection's box, 4 in the
control box and 11 in the input stage's. The aisle beside the two
histograms holds rows for this level (Floorplan, clocking and power, Spare islands).

Connections
~~~~~~~~~~~

The islands are laid after the first global placement and are fixed, so that placement and repair
work around them. Every input of a spare gate and the D input of the spare flop are tied to the
island's low tie, its outputs drive nothing, and its gates, ties and tie nets are dont_touch. The
high tie serves a change that needs a constant one. The spare flop is not dont_touch, since a
dont_touch flop stops the tree builder: its clock pin is on the clock port's net before the tree is
built, so it is a sink of the ``clk`` or ``pclk`` tree from the start, its scan enable is
``scan_en``, and the chains are stitched after the islands are laid, so every spare flop is in a
scan chain. An island takes ``pclk`` if any of the eight flops nearest to it is on ``pclk``
(4 islands, 3 of them in the control box), and ``clk`` otherwise: an APB register can only take a spare of its
own clock, and those registers are few and gathered at the west edge. A flop that a change puts to
use keeps its chain, its clock and its place, so the scan shift check counts it. Unlike the base's
revisions, whose new flops follow a neighbouring register in its clock leaf and chain, a
revision of this stepping takes the island's leaf and chain position. Spare flops are on ungated
leaves, and the mix holds no clock gate, so a register with an enable holds its value through an
AND-OR gate (ECO 2's ``load_or_hold``).

The sign-off's equivalence checks compare the final netlists in the functional mode, where an
unused spare flop loads its tie and drives only the next flop's scan input. Its power-up value
is set by no reset.
