Interface
=========

``einbeck_lzp`` takes positions from the match search engine on a 160-bit valid/ready stream and
sends tokens on a 32-bit stream and code lengths on a 64-bit stream to the bit packer, all on the
core clock ``clk``. An APB4 slave on its own clock ``pclk`` holds the control and status registers.
The two clocks are asynchronous to each other. This chapter gives everything that can be observed
at the ports.

Ports
-----

Input budgets are the input delay outside the block, output budgets the output delay outside the
block, both counted from the mean clock arrival at the registers. Every input is registered
directly behind its pin, and every output comes straight from a flop, with these exceptions.

* ``tok_ready`` and ``clen_ready`` drive only the enables of their output flops.
* ``cand_valid`` and the stream-last bit ``cand_data[152]`` pass the acceptance logic into the flops
  of ``cand_ready``, the pass state and its counts, and ``cand_valid`` also into the enables of the
  word register behind the pins.
* On ECO 2, ``pwdata[1]`` loads CTRL bit 1 directly.
* ``cand_ready`` and ``pready`` are flops ANDed with their domain's synchronized reset.

.. list-table::
   :header-rows: 1

   * - Name
     - Width
     - Direction
     - Clock
     - Edge
     - Budget
   * - ``clk``
     - 1
     - in
     - core clock, 1.25 ns
     - southwest corner
     -
   * - ``cand_valid``
     - 1
     - in
     - ``clk``
     - north
     - 500 ps
   * - ``cand_data``
     - 160
     - in
     - ``clk``
     - north
     - 500 ps
   * - ``cand_ready``
     - 1
     - out
     - ``clk``
     - north
     - 560 ps
   * - ``tok_valid``
     - 1
     - out
     - ``clk``
     - south
     - 560 ps
   * - ``tok_data``
     - 32
     - out
     - ``clk``
     - south
     - 560 ps
   * - ``tok_ready``
     - 1
     - in
     - ``clk``
     - south
     - 500 ps
   * - ``clen_valid``
     - 1
     - out
     - ``clk``
     - south
     - 560 ps
   * - ``clen_data``
     - 64
     - out
     - ``clk``
     - south
     - 560 ps
   * - ``clen_ready``
     - 1
     - in
     - ``clk``
     - south
     - 500 ps
   * - ``rst_n``
     - 1
     - in
     - asynchronous, synchronized to ``clk``
     - west
     - 1.25 ns to the synchronizer
   * - ``pclk``
     - 1
     - in
     - APB clock, 10 ns
     - west
     -
   * - ``presetn``
     - 1
     - in
     - asynchronous, synchronized to ``pclk``
     - west
     - 1.25 ns to the synchronizer
   * - ``psel``, ``penable``, ``pwrite``
     - 1 each
     - in
     - ``pclk``
     - west
     - 5 ns
   * - ``paddr``
     - 12
     - in
     - ``pclk``
     - west
     - 5 ns
   * - ``pwdata``
     - 32
     - in
     - ``pclk``
     - west
     - 5 ns
   * - ``pstrb``
     - 4
     - in
     - ``pclk``
     - west
     - 5 ns
   * - ``pprot``
     - 3
     - in
     - ``pclk``
     - west
     - 5 ns, ignored
   * - ``pready``, ``pslverr``
     - 1 each
     - out
     - ``pclk``
     - west
     - 5 ns
   * - ``prdata``
     - 32
     - out
     - ``pclk``
     - west
     - 5 ns
   * - ``scan_en``
     - 1
     - in
     - ``clk`` and ``pclk`` in shift
     - west
     - 2.5 ns in shift, 0 in functional mode
   * - ``scan_mode``
     - 1
     - in
     - static
     - west
     - 1 in shift, 0 in functional mode
   * - ``scan_in``
     - 17
     - in
     - ``clk`` (bits 15 to 0), ``pclk`` (bit 16)
     - west
     - 2.5 ns in shift
   * - ``scan_out``
     - 17
     - out
     - ``clk`` (bits 15 to 0), ``pclk`` (bit 16)
     - west
     - 2.5 ns in shift

In scan shift both clocks run at 10 ns. Bits 15 to 0 of ``scan_in`` and ``scan_out`` are the 16
core chains and bit 16 is the APB chain. ``scan_mode`` also bypasses both reset synchronizers.

Streams
-------

A word is transferred at a rising edge of ``clk`` at which valid and ready are both high.
``cand_ready`` does not depend on ``cand_valid``, and the source may change ``cand_valid`` and
``cand_data`` in any cycle. ``tok_valid`` and ``clen_valid`` do not depend on their ready inputs.
Once one of them is high, it stays high and its data stay unchanged until the word is transferred,
unless a core reset intervenes.

Candidate word
~~~~~~~~~~~~~~

============  ===========================================================================
Bits          Field
============  ===========================================================================
7:0           literal byte of the position
31:8          candidate 0
55:32         candidate 1
79:56         candidate 2
103:80        candidate 3
127:104       candidate 4
151:128       candidate 5
152           stream last, set on the last position of the stream
159:153       reserved, ignored
============  ===========================================================================

Candidate i occupies bits 8 + 24i + 23 to 8 + 24i, with these fields. With ``NUM_CAND`` below 6,
candidates ``NUM_CAND`` to 5 are ignored.

============  ===========================================================================
Field bits    Field
============  ===========================================================================
23            valid
22:15         length minus 3 (lengths 3 to 258)
14:0          distance minus 1 (distances 1 to 32,768)
============  ===========================================================================

A block ends after 2,048 positions, or earlier at a position with the stream-last bit set. The
next position starts a new block. A candidate that runs past the end of a 2,048-position block is
shortened, and the Specification chapter gives the rule.
In the last block of a stream no candidate may run past the last position. If one does, the
tokens still form a legal parse of the block, but the parse may not be the cheapest.

Token word
~~~~~~~~~~

==========  ===========================================================================
Bits        Field
==========  ===========================================================================
31:30       kind: 0 literal, 1 match, 2 end of block (3 is never sent)
29          end of block: set when the block was the stream's last
22:15       match: length minus 3
14:0        match: distance minus 1
11:0        end of block: number of positions of the block, 1 to 2,048
7:0         literal: the byte
==========  ===========================================================================

All bits that the kind does not use are zero. A block's tokens cover its positions in order
without gaps or overlap, and its end-of-block token follows them.

Code-length beat
~~~~~~~~~~~~~~~~

A block's 316 code lengths go out in 20 beats. Length index i runs over the literal/length symbols
0 to 285 (indices 0 to 285) and then the distance symbols 0 to 29 (indices 286 to 315). Beat j
carries index 16j + l in bits 4l + 3 to 4l, for l from 0 to 15. Beat 19 carries indices 304 to 315
in bits 47 to 0, and its bits 63 to 48 are zero. A length is 0 for an unused symbol and at most 15.

Choice word
~~~~~~~~~~~

The choice word is internal and appears at no port. It has 39 bits. Bits 14 to 0 hold the
distance minus 1, bits 22 to 15 the length minus 3, bits 30 to 23 the literal, bit 31 is set for a
match, and bits 38 to 32 are zero.

Ordering and throughput
-----------------------

* Blocks leave both output streams in the order in which their first positions were accepted. Each
  block sends exactly 20 code-length beats.
* Every token of a block, its end-of-block token included, is transferred before the block's first
  code-length beat is offered.
* The tokens of block k + 1 start before the code lengths of block k. With the input at full rate
  (``cand_valid`` high in every cycle), both output streams ready and blocks k and k + 1 of 2,048
  positions each, at most B = 900 tokens of block k + 1 are transferred up to and including the
  cycle of block k's last code-length beat. The receiver must take that many without waiting for
  the code lengths. The schedule gives at most 619, and B keeps a margin above that figure. After a
  shorter block k, more tokens of block k + 1 can come ahead. The receiver may stop taking tokens
  after B in every case, and the design then only slows down, because no final build waits for the
  next block's tokens.
* When ``clen_ready`` or the input stalls, tokens of later blocks can precede a block's code lengths
  by more than B, and the order between the two streams is then free apart from the rule above.
* The first position of a block is accepted at least 2,290 cycles after the first position of the
  previous block, unless a core reset lies between them. With the input at full rate, both outputs
  ready and ENABLE set, no block completes later than 7,497 cycles after its first position is
  accepted, and full blocks complete exactly 2,290 cycles apart, within the limit of 2,300. A block
  of fewer than 2,048 positions, and the block two before it, can complete earlier, so the interval
  after each is then longer. A block completes when its last code-length beat is transferred.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - read/write
     - 0x0000_0000
     - bit 0 ENABLE, bit 1 FAR3_DROP (ECO 2 only, reads 0 and ignores writes before it), bits 31 to
       2 read 0
   * - 0x004
     - STATUS
     - read
     - see below
     - bit 0 RESET (the core is in reset), bit 1 IDLE, bits 31 to 2 read 0
   * - 0x008
     - BLOCKS
     - read
     - 0
     - blocks completed since the core reset, modulo 2^32
   * - 0x00C
     - REVISION
     - read
     - constant
     - 0 in the base, 1 with ECO 1, 2 with ECO 2

Every access has one wait state. ``pready`` is low in the first cycle of the access phase and high
in the second, and a write takes effect at the edge that completes the access. ``prdata`` and
``pslverr`` are 0 whenever ``pready`` is low, except in the cycle that A1 of an APB reset starts
(Resets), when they can still hold the answer to an access that the reset cuts off. A write to CTRL
changes bits 7 to 0 only when ``pstrb[0]`` is set, and the other strobes have no effect. Writes to
STATUS, BLOCKS and REVISION change nothing and answer without PSLVERR. An access to any other
offset, misaligned ones included, reads 0, changes nothing and answers with PSLVERR. ``pprot`` is
ignored.

ENABLE lets new blocks start. A pass that is open when ENABLE falls runs to the end of its block,
and every block in flight completes. FAR3_DROP applies the far length-3 rule of ECO 2 to every block
that starts while it is set.

Each block takes the value of CTRL that the core's copy holds in the cycle in which its first
position is accepted. A write to CTRL reaches the core's copy at most 7 ``pclk`` plus 5 ``clk``
periods (76.25 ns) after the edge that completes it, provided no later write follows. The core's copy always holds a value
that CTRL held, never a mix of two values.

STATUS.RESET reads 1 in every read that completes at least 4 ``pclk`` periods after ``rst_n``
falls while it stays low, and reads 0 in every read that completes at least 4 ``pclk`` periods
after ``rst_n`` rises. IDLE and BLOCKS read 0 while RESET reads 1. Otherwise they follow the core
within 16 ``pclk`` periods. IDLE reads 1 when no block is in flight. A block is in flight from the
acceptance of its first position until its final build hands its last beat to the output stage. A
read of BLOCKS returns at least the
number of blocks whose last code-length beat was transferred 16 ``pclk`` periods before the read
completes, and at most one more than the number transferred by then. After an APB reset alone, IDLE
reads 1 and BLOCKS reads 0 until the first status round, at most 16 ``pclk`` periods after the
reset ends.

Resets
------

``rst_n`` and ``presetn`` are active low. Each must be held low for at least 4 ``pclk`` periods
(40 ns, 32 ``clk`` cycles) with both clocks running, and each can be asserted alone or with the
other, at any time. In the table, A0 is the first rising edge of the domain's clock at which the
reset pin is sampled low, and A1 and A2 are the next two. R0 is the first edge at which the pin is
sampled high again, and R1 the next. A signal that is low from an edge is low in the cycle that the
edge starts, so no transfer happens at the following edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Core reset (``rst_n``)
     - APB reset (``presetn``)
   * - ``cand_ready``
     - low from A1 until at least 128 ``clk`` cycles after R1, while the histograms are cleared,
       then high when a block may start (ENABLE set in the core's copy)
     - unaffected
   * - ``tok_valid``, ``clen_valid``
     - low from A2 until output of a new block
     - unaffected
   * - ``pready``
     - unaffected
     - low from A1 until R1, then as for any access, and see below for an access in flight
   * - STATUS, BLOCKS
     - as above
     - as above
   * - Blocks in flight
     - dropped
     - continue
   * - CTRL
     - kept, and sent to the core's copy again after the reset, within 7 ``pclk`` plus 5 ``clk``
       periods after STATUS.RESET returns to 0
     - cleared, and sent to the core's copy within 7 ``pclk`` plus 5 ``clk`` periods after R1, so no
       block starts
       after that until ENABLE is written again

A position accepted at A1, and a token or beat transferred at A2, belong to dropped blocks. The
receiver must discard a block whose end-of-block token or twentieth beat has not arrived when it
sees the core reset, and the next token after the reset starts a new block. An access that is in its
access phase when the APB reset ends has ``pready`` low in the cycles that R1 and R1 + 1 start, and
high in the cycle that R1 + 2 starts.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - APB access during a core reset
     - Completes with one wait state. STATUS reads RESET set, BLOCKS reads 0, and a CTRL write is
       kept and reaches the core's copy as given under Resets.
   * - APB access during an APB reset
     - ``pready`` stays low until the reset ends, then the access completes normally.
   * - CTRL write against a block start
     - A block whose first position is accepted before the write completes takes the old value.
       One accepted at least 7 ``pclk`` plus 5 ``clk`` periods after it takes the new value. Between the two the
       order is free, and the block takes either value whole.
   * - Two CTRL writes close together
     - The core's copy ends equal to the last value written. An intermediate value can be skipped.
   * - Read of STATUS or BLOCKS against a block completion
     - The order is free within the 16 ``pclk`` periods given above. BLOCKS never reads a value
       that mixes two counts.
   * - Core reset against a crossing round in flight
     - The round completes with a whole word, and the handshake runs again after the reset.
   * - Two counts on one histogram word in consecutive cycles
     - The pending write is forwarded to the second read, and both counts are kept exactly.
   * - A build's copy against a counting pass
     - The counting pass is held for the copy, and no count is lost. The greedy pass never meets a
       copy, because it starts only after the previous cost build's copy.
   * - Cost build and final build requested in the same cycle
     - The cost build starts first, unless its block is three or more after the final build's, in
       which case the final build starts first.
   * - Read of a window word in the cycle it is written
     - Never happens by construction, and an assertion checks it.
   * - DP walk's read of position 0 against a new greedy pass on that bank
     - The pass waits until the read of position 0 has been issued, so its first write comes in a
       later cycle.
   * - Cost build writing a cost bank against a DP walk reading it
     - Never happens, because DP walk k - 2 issues its last read before greedy pass k, and so cost
       build k, starts.
   * - DP walk writing a choice bank against a traceback reading it
     - Never happens, because DP walk k waits until traceback k - 2 is done.
   * - Receiver holding ``tok_ready`` low until a block's code lengths arrive
     - Allowed after B tokens of the next block. The block period grows, and no data are lost.
