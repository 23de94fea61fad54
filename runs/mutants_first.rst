Mutants
=======

``signoff run signoff/einbeck_lzp.toml --only mutants`` draws 30 mutants over all modules and 20 more
in control logic, and runs the twelve bench runs on each. The first run, on the bench as first
written, passed both bars with five survivors. The directed run then gained blocks with the
largest possible number of counts of 64 or more and blocks that use only the near or only the far
distance symbols. The second run, with those, gave 46 caught, 4 proved equivalent and 4 surviving,
and passes both bars. CI runs this check on every landing.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Survivor
     - Analysis
   * - 3, ``lzp_huff_leaves.sv`` line 222, bit 0 of the constant that clears ``large_rank_q``
     - At the start of a build, slot 19's rank is loaded with its old value plus 1 instead of 0.
       The tool's own mutated build fails the directed run from a zero start state (three
       code-length beat errors), and passes from the random start state that the check uses,
       which leaves the slot's old value unknown. Open: a block pair that uses slot 19 twice in a
       row from a known state.
   * - 15, ``lzp_ctrl_cdc.sv`` line 34, the CTRL write flag stuck at 1
     - CTRL is sent again continuously, and every transfer carries the current value. The core
       copy still equals CTRL within the bound of 7 ``pclk`` plus 5 ``clk`` periods, so nothing
       changes at the ports.
   * - 19, ``lzp_status_cdc.sv`` line 74, the request test of the acknowledge inverted
     - The acknowledge becomes a one-period pulse and status transfers come about 1.7 times as
       often. In silicon the held word could change while the APB side samples it. A zero-delay
       simulation updates the word whole, so no port check sees it. This is a weakness of
       simulation against a crossing fault, and the crossings check of the sign-off judges the
       structure instead.
   * - 29, ``lzp_huff_merge.sv``, bit 0 of the fetch-valid OR stuck at 1
     - A stale queue word can be marked valid in fetch slot 0. It needs a distance tree that leaves
       word 4 in slot 0, then a literal/length merge whose first fetch goes elsewhere and whose
       queue is longer than 16 when it reaches word 4. A block kind aimed at this marked the slot
       three times without a wrong length. Open.
   * - 91, ``lzp_huff_dist.sv`` line 58, the word test of the used-symbol flags stuck at 1
     - Proved equivalent in the second run: the drawn copy touches symbols 25 to 29, whose own
       count word is the last one loaded. The directed run now fails on the copies for symbols 0
       to 24.
