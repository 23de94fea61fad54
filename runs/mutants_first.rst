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
     - Equivalent in use, proved from the first core reset on by ``make mutant91-proof``
       (below): the flag differs only during a histogram copy, whose last word is symbol 25's
       own. The proof leaves out the cycles before the first reset. A shadow of the mutated flag in a scratch copy
       of the RTL had differed 9 to 64 cycles a run during copies and 0 times at 391 to 6,139
       reads across the twelve runs. The sign-off's proof did not finish in its time.

Proof of control mutant 91
--------------------------

Control mutant 91 holds the word test of symbol 25's used flag (``lzp_huff_dist.sv`` line 60) at 1,
so every distance word of a histogram copy writes its lane 0 into ``used_q[25]``. A copy sends words
0 to 63 in order, so the distance words 58 to 63 come last, and word 63 (distance word 5) is symbol
25's own. The flag therefore ends the copy with its true value. The flag is read by the ranking,
which starts after the copy, and by the leaf weights that the merge engine takes while it merges the
distance tree.

The team's equivalence check was tried first (``tools/equivalence_runs.rst``). On the module
alone, with free inputs, it reported a difference at ``run_weight[1]`` and named ``used_q[25]``.
On the whole design with the mutated copy it ended without an answer after 1,180 s, having found
no relation between the registers. It takes no assumption on the inputs of a unit beyond
constants, so it cannot state the copy order on which the mutant depends. The proof below
therefore uses the open tools: Yosys with its SystemVerilog reader, SBY, Z3 and ABC's PDR.

The proof has two parts and a run that joins them, which share the monitor ``dist_copy_ready`` on
the inputs of ``u_dist``. Its output ``ready`` is high from power-up, goes low on ``clear`` and on a
load of words 0 to 4, and goes high on a load of word 5.

.. list-table::
   :header-rows: 1

   * - Task
     - Design
     - Claim
     - Engine
     - Result
   * - ``dist``
     - ``lzp_huff_dist`` and its mutated copy, shared inputs, equal power-up state, every input
       free under the rules of ``contract``
     - every output equal in every cycle, ``run_weight`` equal while ``ready``
     - k-induction, depth 2, Z3
     - PASS in 6 s
   * - ``contract``
     - ``lzp_huff`` with both ``lzp_hist`` wired as in ``einbeck_lzp``, every other input free,
       memory read data free, core reset in the first cycle
     - outside reset and ``clear``, ``runs_start`` only while ``ready`` and no load while
       ``ready``, and ``merge_dist`` only while ``ready``
     - k-induction, depth 2, Z3
     - PASS in 28 s
   * - ``contract_pdr``
     - as ``contract``
     - as ``contract``
     - PDR
     - PASS in 43 s
   * - ``joined``
     - as ``contract``, with a mutated copy of ``u_dist`` beside it on the same inputs
     - the claims of ``contract``, those of ``dist`` between ``u_dist`` and the copy, and an
       equal ``run_weight`` in every cycle that ``merge_dist`` is high
     - k-induction, depth 2, Z3
     - PASS in 26 s

``dist`` needs four invariants: the registers other than ``used_q`` are equal, the flags other
than symbol 25's are equal, all flags are equal while ``ready``, and a ranking runs only while
``ready``. ``contract`` needs the histograms' word order (each copy word is the one after the last,
and ``copy_done`` comes with word 63 alone) and the copy step's relation to it (the step ends on
word 63, and the copy word after it can only be word 0). Both sets are proved with the claims,
and ``joined`` takes both, with the checks of ``dist`` shared through
``tests/formal/dist_pair.svh``.

``dist`` and ``contract`` join by induction over cycles, and ``joined`` checks that join in one
run. The builder reads ``dist_run_weight`` only through the merge engine's input select
(``lzp_huff.sv`` line 305), which takes it while ``merge_dist`` is high. In every run of the
builder with both histograms, the mutated copy beside ``u_dist`` therefore gives every value
that the builder reads. A builder with the mutated ``u_dist`` then runs cycle by cycle like the
original, since its ``u_dist`` sees the same inputs as the copy. The free inputs of the builder
and the histograms and the free memory data cover every behaviour of the rest of the core, so
the mutant is equivalent in use from the first cycle of a core reset.

Summary lines of the four proofs::

    [dist] summary: engine_0 (smtbmc z3) returned pass for induction
    [dist] summary: successful proof by k-induction.
    [contract] summary: engine_0 (smtbmc z3) returned pass for induction
    [contract] summary: successful proof by k-induction.
    [contract_pdr] engine_0: Property proved.  Time =     0.80 sec
    [contract_pdr] summary: engine_0 (abc pdr) returned PASS
    [joined] summary: successful proof by k-induction.

.. list-table::
   :header-rows: 1

   * - Survivor 91
     - Before
     - After
   * - Evidence
     - a shadow register in the twelve bench runs, 0 differences at reads
     - the proofs, from the first core reset on
   * - Status
     - equivalent in use, not proved
     - proved equivalent in use, with the gaps listed below

The sign-off still counts mutant 91 as a survivor, because its own proof works on the whole
design and gives up after about a minute. The bar of 14 of 20 control mutants is met without it.

The same proofs fail on wrong inputs, each with a counterexample:

.. list-table::
   :header-rows: 1

   * - Task
     - Input
     - Result
   * - ``symbol20``
     - symbol 20's word test stuck at 1, proof as ``dist``
     - FAIL at step 1, flags other than symbol 25's differ
   * - ``symbol0``
     - symbol 0's word test stuck at 1, proof as ``dist``
     - FAIL at step 1, as ``symbol20``
   * - ``stuck0``
     - symbol 25's word test stuck at 0, proof as ``dist``
     - FAIL at step 1, flags differ while ``ready``
   * - ``symbol20_outputs``, ``stuck0_outputs``
     - as ``symbol20`` and ``stuck0``, outputs alone, bounded to 12 cycles
     - FAIL at step 1, ``run_weight`` differs while ``ready``
   * - ``huff_alone``
     - ``contract`` with the builder's copy inputs free instead of the histograms
     - FAIL at step 4, ``runs_start`` after a copy that ended on word 2
   * - ``joined_symbol20``
     - ``joined`` with symbol 20's copy beside ``u_dist``, PDR
     - FAIL at step 1, flags other than symbol 25's differ

``make mutant91-proof`` writes the mutated copies with ``tests/formal/make_mutant.sh`` under
``build/einbeck_lzp/formal/mutant91/``, runs the eleven tasks of ``tests/formal/mutant91.sby`` one
after another, and fails unless the four proofs pass and the seven other tasks fail. On a clean
checkout with the formal files of commit e01db2b it passed in 3 min 52 s, with at most two solver
processes at a time. With the copy of symbol 20 given to ``dist`` in place of mutant 91's, it
stopped with an error. A bounded run of ``joined`` over 120 cycles with symbol 20's copy and the
outputs alone, meant to show a difference at the builder's reads, had not ended when its 10 minutes
ran out, and is not part of the target.

Tools: Yosys 0.69+post with ``read_slang``, SBY v0.68, Z3 4.13.3 and the ABC in that Yosys. Yices
2.7.0 was tried first on ``dist`` and had not finished step 0 of the base case or of the
induction after 5 minutes (15 before the memories were mapped to flip-flops), while Z3 took 6 s,
so every SMT task runs on Z3.

The following stay outside the proof:

- the cycles before the first core reset, whose start state the chip does not fix
- the statement that line 305 is the only reader of ``dist_run_weight``, which rests on the text
  of ``lzp_huff.sv``
- the last step above, from the copy beside ``u_dist`` to a builder that holds the mutant, which
  is argued and not checked by a tool
- scan mode, since the RTL holds no scan logic
