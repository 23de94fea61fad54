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

Six-candidate draw
------------------

The sign-off of the six-candidate base (``signoff_six.rst``) drew anew and left survivors 3, 16
and 29 of 30 and control survivor 91 of 20. The bench then gained stronger checks (commit
1682273), and ``signoff run --only design,bench,coverage,mutants`` caught 30 of 30, with one
proved equivalent, and 19 of 20 control mutants, with two proved equivalent.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Result
   * - 3, ``lzp_huff_leaves.sv`` line 224, the reset of a large slot's rank
     - Killed in directed: four back-to-back blocks with 21 large counts shift the rank of the
       20th from build to build, so the final code lengths differ in every one of them.
   * - 16, ``lzp_ctrl_cdc.sv`` line 34, the CTRL write flag stuck at 1
     - Killed in apb: eight writes of ENABLE on an idle core must each raise ``cand_ready`` within
       1 ``pclk`` plus 7 ``clk`` periods. The design took 15.1 to 15.9 ns over 40 seeds, and the
       mutant 5 to 55 ns. The check holds the crossing to the microarchitecture chapter's
       latency for an idle write, which is tighter than the interface's bound.
   * - 29, ``lzp_huff_merge.sv``, bit 0 of the fetch-valid OR stuck at 1
     - Killed in directed: chain and even trees leave a stale node word in the first fetch slot,
       and the mutant sends wrong code lengths for block 28.
   * - 91 (control), ``lzp_huff_dist.sv`` line 60, the word test of symbol 25's used flag
     - Equivalent in use, checked by a run and not proved: the flag differs only during a
       histogram copy, whose last word is symbol 25's own. A shadow of the mutated flag in a
       scratch copy of the RTL differed 9 to 64 cycles a run during copies and 0 times at 391 to
       6,139 reads across the twelve runs. The sign-off's proof did not finish in its time.
