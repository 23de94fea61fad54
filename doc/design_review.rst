Design review
=============

The architecture was reviewed before design work by engineers who had no part in it, working
concrete cases through it by hand and with small cycle models of the block schedule. Each finding
below is a fault shown by a failing case, with its resolution and the test, assertion or flow run
that covers it. Findings 13 and 14 came from a second reading after the first fixes. Bench runs are
named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 34 9 34 23

   * - Finding
     - Severity
     - Resolution
     - Covered by
   * - 1. The greedy histogram's single read port is shared by a cost build and the next counting
       pass. With one literal count a cycle, holding the pass gave 2,320 to 2,352 cycles a block,
       and holding the builder about 3,200.
     - critical
     - Each build first copies and clears its half into a work memory in 64 cycles and works from
       the copy. The counting pass is held during the copy, and a greedy pass starts only after the
       previous cost build's copy.
     - ``+test=workload`` on incompressible blocks, ``block_cycles`` within 2,300. Assertion in
       ``lzp_hist`` that no count arrives while ``cnt_hold`` is high.
   * - 2. A window read for a length of 6 to 8 can address the word written in the same cycle
       (p = 1,000, length 6, word 123), whose read is undefined.
     - critical
     - A bypass of the last six registered costs serves lengths 3 to 8, and the window serves 9 and
       more, which are always at least one word from the write.
     - ``+test=dp_directed`` with lengths 3 to 10 at every position modulo 4. Assertion in
       ``lzp_dp`` that no window read addresses the word being written.
   * - 3. With full-rate input, passes paired up and blocks completed alternately 2,048 and 2,494
       to 2,528 cycles apart, although the average met 2,300.
     - major
     - A pass starts no sooner than 2,290 cycles after the previous one. Cost build and latencies
       share a budget of 484 cycles.
     - ``+test=workload``, figure ``block_cycles`` as the longest interval between consecutive
       completions, held to 2,300 by the sign-off goal.
   * - 4. A final build admitted before the next pass started delayed its cost build by 456
       cycles (2,504 a block), the threshold of 440 positions was shorter than the final build,
       and a stalled input could hold a block's code lengths indefinitely.
     - major
     - A block counts as in its pass until its cost build starts. The threshold is 1,588
       positions, and a final build is also admitted after 32 cycles without input.
     - ``+test=latency`` with source latencies of 1 to 20 cycles. ``+test=input_stall`` with a
       5,000-cycle stall within 400 positions of a block end.
   * - 5. A candidate ending exactly at the block end took cost[n] from the window, which holds
       the previous block's cost or nothing after a reset.
     - major
     - D3 flags p + L = n and E1 takes zero for it on the bypass and window paths.
     - ``+test=dp_directed`` with candidates ending at the block end at every length from 3 to 258.
       ``+test=short_blocks``.
   * - 6. The code lengths of block k follow the first tokens of block k + 1 by 650 to 900 cycles,
       and a receiver that buffers one block stalled the period to 2,348 to 2,512 cycles.
     - major
     - The interface states a receiver token bound of B = 900, derived from the schedule in the
       specification.
     - The bench receiver checks the bound in every run. ``+test=hold_receiver`` records the period
       with a receiver that waits for the code lengths.
   * - 7. A ``clen_ready`` stall of about 1,800 cycles let traceback k + 2 count into the half that
       final build k had not finished reading, giving a used symbol length 0.
     - major
     - Builds copy their half first, and a traceback waits until its half has been copied.
     - ``+test=clen_stall`` with ``clen_ready`` low for 3,000 cycles. ``+test=stalls`` with random
       long stalls on both outputs.
   * - 8. CTRL bits crossing through separate synchronizers could give a block FAR3_DROP at 0 with
       ENABLE at 1 after a write of 3, a value never written.
     - major
     - CTRL crosses as one word by a four-phase handshake that loads every bit in one core cycle,
       and it crosses again after a core reset.
     - ``+test=apb`` with CTRL writes at random phases against block starts in the ECO 2
       revision. ``+test=resets`` with a core reset while CTRL is set. The clock-domain crossing
       check.
   * - 9. A direct ECO 1 patch of the six-way minimum and E3 needs about 217 cells against the
       limit of 150.
     - major
     - The minimum is built of kept ``lzp_min_node`` instances with a tie-break input, so ECO 1
       only drives that input (about 110 cells). E2 and E3 keep 120 ps of setup slack.
     - The ECO 1 flow run and its ``cells_added`` goal.
   * - 10. Synchronizer flops with an asynchronous clear cannot join a scan chain, yet every new
       ECO 2 flop must.
     - minor
     - Data synchronizers are ordinary scan flops. Only the reset synchronizers stay out of the
       chains, bypassed by ``scan_mode``.
     - The scan shift simulation through every chain of the ECO 2 netlist.
   * - 11. The end-of-block count of an all-literal block needed a 2,049th update slot, in the
       cycle that counts the next block's position 0.
     - minor
     - The histogram clear sets the end-of-block counter to 1.
     - ``+test=workload`` with back-to-back all-literal blocks.
   * - 12. The kit's macro models OR written data into the stored word, and the register file's
       model has one port with other pin names.
     - minor
     - The project has its own model of each macro, with an unknown value for a read of the word
       written in the same cycle.
     - The macro model test, which writes, reads back and reads during a write, and fails on a
       model with the OR behaviour.
   * - 13. The core reset was asserted asynchronously into synchronously reset flops and into
       ``cand_ready``. ``cand_ready`` could fall at any point of a cycle, so the source and the
       block could disagree on whether a position was taken, and flops saw the reset change inside
       their setup window.
     - major
     - Both reset synchronizers are two plain clocked flops, so assertion is clocked as well as
       release.
     - ``+test=resets`` with resets in mid-traffic, at the minimum length and in each cycle of a
       crossing. The clock-domain crossing and reset checks.
   * - 14. Build times that depended on the counts could place two block completions more than
       2,300 cycles apart.
     - major
     - Builds have a fixed duration, ``COST_BUILD_CYCLES`` and 460 cycles, whatever the counts.
     - ``+test=workload`` with mixed blocks of 20 and 286 used symbols.
