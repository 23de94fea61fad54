Design review
=============

The architecture was reviewed before design work by engineers who had no part in it, working
concrete cases through it by hand and with small cycle models of the block schedule. Each finding
below is a fault shown by a failing case, with its resolution and the test, assertion or flow run
that covers it. Findings 13 and 14 came from a second reading after the first fixes. Bench runs are
named by their ``+test`` argument, and assertions by their message. Every bench run passes on the
RTL with ``NUM_CAND`` = 6. The sign-off checks named below ran in the whole sign-off of the base
(runs/signoff_six.rst), and the scan shift simulation in ``make signoff``.

Findings 32 to 44 come from two reviews of the compact derivative's floorplan, clock and power
plans, each by a reviewer who had only the requirements and the documents. The first reviewed the
first outline (80,244 um²) after its first route, the second the final outline (62,085 um²) after
its trial routes and before its sign-off. The runs that cover them are in runs/compact_first.rst
and in ``make compact-signoff``.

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
     - workload, with all-literal blocks, ``block_cycles`` 2,290. Assertions ``histogram count
       while held`` (``lzp_hist``) and ``greedy histogram counted during a cost copy``
       (``lzp_sched``).
   * - 2. A window read for a length of 6 to 8 can address the word written in the same cycle
       (p = 1,000, length 6, word 123), whose read is undefined.
     - critical
     - A bypass of the last six registered costs serves lengths 3 to 8, and the window serves 9 and
       more, which are always at least one word from the write.
     - directed, with lengths 3 to 10 at every position modulo 4. Assertion ``window %0d read of
       word %0d in its write cycle`` (``lzp_dp``).
   * - 3. With full-rate input, passes paired up and blocks completed alternately 2,048 and 2,494
       to 2,528 cycles apart, although the average met 2,300.
     - major
     - A pass starts no sooner than 2,290 cycles after the previous one. Cost build and latencies
       share a budget of 484 cycles.
     - workload, which checks that every steady-state interval between completions is exactly
       2,290 and reports ``block_cycles`` 2,290, held to 2,300 by the sign-off goal.
   * - 4. A final build admitted before the next pass started delayed its cost build by 456
       cycles (2,504 a block), the threshold of 440 positions was shorter than the final build,
       and a stalled input could hold a block's code lengths indefinitely.
     - major
     - A block counts as in its pass until its cost build starts. The threshold is 1,588
       positions, and a final build is also admitted after 32 cycles without input.
     - latency, seven full blocks whose source raises ``cand_valid`` 1, 20, 9, 2, 15, 8 and 12
       cycles after ``cand_ready`` rises, in which the longest interval between completions from the
       third block on is 2,294 cycles (``latency_block_cycles``).
       long_stall, with a 5,000-cycle input stall within 400 positions of a block end, which
       checks that every earlier block completes during the stall.
   * - 5. A candidate ending exactly at the block end took cost[n] from the window, which holds
       the previous block's cost or nothing after a reset.
     - major
     - D3 flags p + L = n and E1 takes zero for it on the bypass and window paths.
     - directed, with candidates ending at the block end at every length from 3 to 258, in full
       blocks and in a 1,500-position block, and with blocks of 1, 2 and 2,047 positions.
   * - 6. The code lengths of block k follow the first tokens of block k + 1 by 650 to 900 cycles,
       and a receiver that buffers one block stalled the period to 2,348 to 2,512 cycles.
     - major
     - The interface states a receiver token bound of B = 900, derived from the schedule in the
       specification.
     - workload and directed check B = 900 at every block (workload measures ``tokens_ahead``
       619). hold records ``hold_block_cycles`` 2,512 with a receiver that waits for the code
       lengths.
   * - 7. A ``clen_ready`` stall of about 1,800 cycles let traceback k + 2 count into the half that
       final build k had not finished reading, giving a used symbol length 0.
     - major
     - Builds copy their half first, and a traceback waits until its half has been copied.
     - long_stall, with ``clen_ready`` low for 3,000 cycles while the next block's tokens flow.
       stalls (seeds 2 and 11) and mixed, with random long stalls on the input and both outputs.
       Assertion ``final histogram half %0d counted during its copy`` (``lzp_sched``).
   * - 8. CTRL bits crossing through separate synchronizers could give a block FAR3_DROP at 0 with
       ENABLE at 1 after a write of 3, a value never written.
     - major
     - CTRL crosses as one word by a four-phase handshake that loads every bit in one core cycle,
       and it crosses again after a core reset.
     - min_reset, with each reset at its minimum length in each ``clk`` cycle of a CTRL transfer.
       core_reset, with a core reset while CTRL is set. The unit testbench of ``lzp_apb`` and
       ``lzp_ctrl_cdc``. The ECO 2 run with random write phases and the clock-domain crossing
       check have not been run yet.
   * - 9. A direct ECO 1 patch of the six-way minimum and E3 needs about 217 cells against the
       limit of 150.
     - major
     - The minimum is built of kept ``lzp_min_node`` instances with a tie-break input, so ECO 1
       only drives that input (about 110 cells). E2 and E3 keep 120 ps of setup slack.
     - The ECO 1 flow run and its ``cells_added`` goal, not run yet.
   * - 10. Synchronizer flops with an asynchronous clear cannot join a scan chain, yet every new
       ECO 2 flop must.
     - minor
     - Data synchronizers are ordinary scan flops. Only the reset synchronizers stay out of the
       chains, bypassed by ``scan_mode``.
     - The scan shift simulation through every chain of the ECO 2 netlist, not run yet.
   * - 11. The end-of-block count of an all-literal block needed a 2,049th update slot, in the
       cycle that counts the next block's position 0.
     - minor
     - The histogram clear sets the end-of-block counter to 1.
     - workload and directed, with all-literal blocks following other full blocks at full rate.
       Assertion ``greedy count collides with a distance count`` (``lzp_greedy``).
   * - 12. The kit's macro models OR written data into the stored word, and the register file's
       model has one port with other pin names.
     - minor
     - The project has its own model of each macro, with an unknown value for a read of the word
       written in the same cycle.
     - The macro model test (``make macro-models``), which writes, reads back and reads during a
       write, and fails on a model with the OR behaviour.
   * - 13. The core reset was asserted asynchronously into synchronously reset flops and into
       ``cand_ready``. ``cand_ready`` could fall at any point of a cycle, so the source and the
       block could disagree on whether a position was taken, and flops saw the reset change inside
       their setup window.
     - major
     - Both reset synchronizers are two plain clocked flops, so assertion is clocked as well as
       release.
     - core_reset and apb_reset, each reset alone in mid-traffic, at the minimum length and with
       an access or a position in the first cycle after it. min_reset, both resets together from a
       random start state and each reset in each cycle of a CTRL transfer. The clock-domain
       crossing and reset checks have not been run yet.
   * - 14. Build times that depended on the counts could place two block completions more than
       2,300 cycles apart.
     - major
     - Builds have a fixed duration, ``COST_BUILD_CYCLES`` and 460 cycles, whatever the counts.
     - workload, with literal, match, no-match and mixed blocks, and every interval at 2,290.
       Assertions ``lzp_huff: cost build over 400 cycles`` and ``lzp_huff: final build late for
       its code-length stream``.

Changes during implementation
-----------------------------

The following changes to the architecture were made while the RTL was built. They were then
reviewed in the same way, from the requirements and the specification alone, and the findings of
that review follow below.

.. list-table::
   :header-rows: 1
   :widths: 34 34 32

   * - Case
     - Change
     - Covered by
   * - ``NUM_CAND`` = 6 gave 49,981 cells, 6.3% above the planned 47,000, because the builder and
       the cost tables do not scale with it.
     - ``NUM_CAND`` = 4 (47,522 cells), with 16 macros: three candidate strips a bank and four
       window copies.
     - runs/num_cand.rst. Every bench run at ``NUM_CAND`` = 4.
   * - With three levels of the minimum in E2, E2 had 61 ps of setup slack, below the 120 ps that
       ECO 1 needs.
     - The root node moves to E3 (``u_min_root``), and the literal is compared against both of
       its inputs (``u_literal_a``, ``u_literal_b``) in parallel, so the one-cycle loop does not
       grow.
     - directed (ties and lengths 3 to 10) and every other run against the model.
   * - An end-of-block token held at the port by ``tok_ready`` for longer than a final build lets
       the block's code lengths overtake its last tokens.
     - The scheduler counts end-of-block tokens at the port (``eob_sent``) and holds the block's
       beats until its token has left (``beats_allowed``).
     - long_stall, with ``tok_ready`` held low for 1,500 cycles at an end-of-block token.

Review of the changes
---------------------

.. list-table::
   :header-rows: 1
   :widths: 34 9 34 23

   * - Finding
     - Severity
     - Resolution
     - Covered by
   * - 15. With ``NUM_CAND`` = 4 the block has 16 macros, where the requirements describe 20, and
       two candidate fields of the input word go unused. The cell count hardly separates the
       settings.
     - major
     - Changed after the first freeze: ``NUM_CAND`` = 6, the full size counted in macros and in
       function (20 macros, every candidate scored). The planned cell count in the specification
       follows the measured 50,512.
     - runs/num_cand.rst; runs/signoff_six.rst
   * - 16. The sizing table gave 20 macros for ``NUM_CAND`` = 5, where the count is 19.
     - minor
     - Corrected.
     - runs/num_cand.rst
   * - 17. The reason given for moving the root to E3 cited three levels in E2, and no E2 or E3
       slack exists yet for the four-candidate netlist.
     - minor
     - E2 and E3 slack is measured on the placed four-candidate design, with the trial ECO 1
       patch counted.
     - runs/eco1_trial.rst; on the ECO 1 layout the length compares feed paths with 317 to 359 ps
       of setup slack (runs/eco_first.rst)
   * - 18. The walk length was given as n + 9 from the first read in one place and n + 8 in others.
     - minor
     - n + 8 from the first read, n + 9 from ``dp_start``, as the unit bench measures.
     - lzp_dp unit bench
   * - 19. Counting end-of-block tokens from the ``tok_ready`` pin puts a long path from the pin
       into the scheduler.
     - minor
     - The transfer is registered beside the pin (``eob_sent``) and counted a cycle later, which
       only delays the beats by a cycle.
     - long_stall, workload
   * - 20. Held as a comparison of totals, the beat rule would hang when a counter wraps.
     - minor
     - The counts are modulo 16 and compared for inequality. A traceback waits for the copy of the
       final build two blocks back, so at most three end-of-block tokens can be ahead, which an
       assertion checks.
     - assertion ``end-of-block tokens more than three blocks ahead of the final builds``
       (``lzp_sched``), in long_stall and stalls
   * - 21. With the beats held, a ``tok_ready`` stall also holds the builder during its burst, so
       the input stalls one block earlier than the stall description said.
     - minor
     - Performance only. The description is corrected below the waits table of the
       specification.
     - long_stall

Findings of the layout and the ECOs
-----------------------------------

The whole sign-offs and the project's own checks of the routed design found the following, and
the ECO revisions were read against the requirements and the specification in the same way as
the changes above.

.. list-table::
   :header-rows: 1
   :widths: 34 9 34 23

   * - Finding
     - Severity
     - Resolution
     - Covered by
   * - 22. In scan mode the reset synchronizers pass the pins through, and the ready outputs were
       gated by that bypassed reset, so ``rst_n`` reached ``cand_ready`` through logic alone and
       missed the shift mode's output budget by 1.65 ns.
     - major
     - The ready outputs are gated by each synchronizer's clocked second stage, which equals the
       bypassed reset in functional mode.
     - sign-off ``slack`` in shift mode
   * - 23. A feed point between two M8 crossings reaches the grid, in the drop analysis, only
       through the M9 strap up to the crossing above it, which added 23 mV to every VSS cell.
     - major
     - Feed points stand on crossings of their own net's straps, M8 and M9 are twice as dense,
       and each memory has its own M5 straps.
     - sign-off ``ir``; runs/signoff_third.rst
   * - 24. Memory clock pins hung on the nearest register leaf after the tree was built put 162 ps
       of slew on that leaf and made the greedy histogram the latest clock sink.
     - major
     - Each memory's clock pins have their own buffer, a sink of the tap of the region that the
       memory stands in.
     - sign-off ``clocks``; the project's clock check
   * - 25. The literal nodes stand in the box of the six-way minimum but were not padded, so the box
       reached 61.5% density, over the 60% kept for the ECOs.
     - minor
     - The literal nodes are padded too, by two thirds of each cell's width a side.
     - the layout check in CI and in ``make signoff``
   * - 26. ECO 2 loads CTRL bit 1 from ``pwdata[1]`` itself, while bit 0 passes an input register,
       so the two bits are loaded from different cycles of the same access.
     - minor
     - Kept. APB holds ``pwdata`` through the access phase, so both cycles carry the same data,
       and the rule of one flop for each CTRL word holds.
     - ECO 2 bench run apb; ECO 2 unit bench of the APB registers
   * - 27. The RTL assertions are enabled by the synchronized reset, which is itself random before
       the reset pin is sampled, so from a random start state an assertion can fire in the first
       cycles (min_reset at seed 45 with the simulator's seeds 2 and 3).
     - minor
     - Each reset synchronizer raises a simulation-only flag once a low level from the pin has
       passed both stages, and the units' assertions wait for it. Synthesis keeps none of it.
     - min_reset with a random start at simulator seeds 1 to 32 and bench seeds 45 and 9: 15 of 32
       failed before, 32 of 32 pass after

Review of the six-candidate change
----------------------------------

The change from four to six candidates was reviewed from the requirements and the documents alone.
The review confirmed these points by hand. The three-cycle loop and the one-cycle E3 loop do not
depend on the candidate count. A window copy is never read and written in the same word, since the
two positions are at least 5 apart, and a column of three windows (106.8 um with gaps and halos)
fits the south band. The 152-bit candidate word fits four 39-bit macros a bank. The 162 north pins
span 77.3 um of the 84.6 um aisle.

.. list-table::
   :header-rows: 1
   :widths: 34 9 34 23

   * - Finding
     - Severity
     - Resolution
     - Covered by
   * - 28. At six candidates E2 holds two levels of nodes. ECO 1 builds each tie compare from the
       QN outputs of length registers, but the second-level node ``g_min[3]`` reads two leaf nodes'
       outputs. A compare in series after a leaf node (about 410 ps) on the four-candidate tie path
       (851 ps) would arrive after the clock edge.
     - major
     - The base stays as it is. ECO 1 forms ``g_min[3]``'s compare for each of the four pairs that
       can meet there (0-2, 0-3, 1-2, 1-3) and selects it by the leaf nodes' selects. The leaf
       compares in E2 left 27.2 ps of setup slack, so all seven compares are formed in E1 and
       registered: 130 cells, seven of them flops (specification, ECO 1).
     - runs/eco_six.rst: 156.6 ps of setup slack at the slow corner after the ECO, as on the
       base
   * - 29. The die of the six-candidate outline (100,354 um²) is over the configuration's
       die-area goal of the four-candidate freeze (83,359 um²).
     - major
     - The specification's limit is now 100,800 um², derived at six candidates, and the
       configurations' goal follows the frozen outline, 100,355 um².
     - sign-off ``goals`` (``die_area_um2``), runs/signoff_six.rst
   * - 30. The documents still described four candidates: 16 macros, three candidate macros a
       bank, four windows, a 104-bit word, 0.5 um gaps, 64 mW of macro power.
     - minor
     - Corrected in the specification, interface, microarchitecture and floorplan chapters.
     - the layout check in CI (strip, window and macro counts, gaps, channels)
   * - 31. Three estimates lay near their limits: the clock's insertion delay (about 345 ps
       against 350), the drop at the windows (24.8 mV against 21 if it scaled with the window
       cluster's power), and the greedy selection's setup slack (+89 ps after placement).
     - minor
     - Measured on the six-candidate layout: insertion 283.5 to 343.1 ps, drop 2.14% (15.0 mV),
       greedy selection +194.0 ps after placement.
     - the project's clock check; sign-off ``ir``; ``make place`` (units.txt)
   * - 32. On the first compact outline the base's 224 mA flows through 80% of the base's core
       and 30 VDD feed points instead of 42. Scaling the base's drops by current per feed point
       gives 19.5 to 21.7 mV on VDD (2.78% to 3.10%), and the plan gave no figure.
     - major
     - Measured: the first outline's sign-off read 2.68%. The final outline is denser still, and
       with the base's grid the flow's analysis read 5.27% on VSS. Its grid is stronger: M7 straps
       of 0.64 um and M8 and M9 straps of 2.0 um every 6.25 um, the widest that the kit allows.
     - sign-off ``ir`` in ``make compact-signoff``; the grid table in runs/compact_first.rst
   * - 33. The first outline's die (316.170 x 253.800 um) is 0.042 and 0.024 um over multiples of
       0.048 um, not 0.030 and 0.042 as the base's, so the base's origin table would put a
       mirrored instance's pins 0.012 to 0.030 um off the tracks.
     - major
     - The final die (278.046 x 223.290 um) is 0.030 and 0.042 um over, as the base's, so the
       base's table holds. The integration notes give it for the derivative.
     - the scratch top of ``make handoff-compact`` (``flow/handoff_top_check.tcl``), which routes
       into an MY and an R0 instance of the derivative's abstract
   * - 34. The plan kept the base's north pin spacing of 0.48 um, so the 162 candidate pins need
       77.28 um against 43.43 um of aisle.
     - minor
     - The pin placer packs them at two M5 tracks (0.096 um) at least, over the aisle. The
       specification counts the pin row (15.5 um) in the aisle's width, and the integration notes
       give the derivative's spans.
     - the layout check (``392 ports by edge``: candidate pins between the choice strips)
   * - 35. The die ceiling forces the utilization far over the requirements' 46% (57.7% for the
       first outline), while the specification said every limit of the base was kept.
     - minor
     - The specification names the die area and the starting utilization as the derivative's
       exceptions. The floorplan check holds the final outline to 74.9% within 2 points.
     - the layout check of the floorplan in CI (``make test``)
   * - 36. The worst clock slew of the first outline, 97.0 ps at the clock pin of candidate strip
       0.0, is 3 ps under the 100 ps limit and rests on the memories' typical-only pin load.
     - minor
     - The final outline's narrower groups bring the outer strips' pins closer to their buffers:
       86.9 ps at the slow corner. The figure is marked as an estimate in the integration notes.
     - the clock check of ``make compact-signoff``
   * - 37. The final outline's aisle is 37.71 um. The base's north pin spacing of 0.48 um fits
       71 of the 162 candidate pins.
     - major
     - As finding 34: the pins stand at 0.096 um spacing at least, within the aisle.
     - the layout check (ports by edge)
   * - 38. The token pins' span runs to 50 um east of the east window, 1.44 um past the die's east
       edge.
     - minor
     - The span is clamped at the core's east edge (``flow/pins.tcl``). The base's span ends far
       inside the core, so its pins are unchanged.
     - the layout check (ports by edge); the base's final DEF checksum (runs/release_1_1.rst)
   * - 39. Work memory 1 stood 13.1 um from the west edge, so the rows west of it were too short
       to keep, and the APB registers, planned beside their pins, had no rows there.
     - minor
     - The window row stands 42.5 um east of the centre line, so work memory 1 stands at 15.5 um
       and 14.4 um of rows are kept. The APB registers are placed at the west edge.
     - the layout check (APB box at 46.7% density); ``doc/images/compact_units.png``
   * - 40. The 16.2 um gaps between paired windows keep no rows once the halos and the snap to the
       tracks are taken, so E1 to E3 have no room between the windows.
     - minor
     - The pair gap is 16.4 um, which keeps rows of 14.2 um.
     - ``doc/images/compact_units.png`` (the DP engine's registers between the windows)
   * - 41. The base's density limit of 60% around the minimum and the APB registers would crowd
       the other cells to 88% of the rows that remain.
     - minor
     - No fix. The limit is a padding of those cells, not a blockage over a region, so it takes
       only the room of the padded cells, and the placed design meets timing with it.
     - the layout check (minimum's box 9.9%, APB 46.7%); setup +136.2 ps (runs/compact_first.rst)
   * - 42. Utilization is not named as an exception of the derivative.
     - minor
     - As finding 35.
     - the layout check of the floorplan
   * - 43. The 100 ps clock-slew limit was read at the slow corner only, in the functional mode,
       and no ``pclk`` figure was given.
     - minor
     - The clock check reads every pin of both trees at both corners in both modes, and the
       integration notes give the ``pclk`` figures.
     - the clock check of ``make compact-signoff`` (four logs)
   * - 44. The die is 62,084.9 um², not 62,085.9 um² as first written.
     - minor
     - Corrected in the specification.
     - sign-off ``goals`` (``die_area_um2``)

Review of the spare plan and the metal-only changes
---------------------------------------------------

Findings 45 to 55 come from a review of the spare plan (specification, Spare cells; floorplan,
Spare islands) and findings 56 to 66 from a review of the metal-only changes and their binding
reports, each by a reviewer who had only the requirements, the documents and, for the second, the
reports of the trial bindings. The first review came after the first trial route of the spares
level, not before it, and the second before the revisions' sign-off. The runs are in
runs/compact_spares_first.rst and runs/release_1_2.rst.

.. list-table::
   :header-rows: 1
   :widths: 34 9 34 23

   * - Finding
     - Severity
     - Resolution
     - Covered by
   * - 45. The count holds over the whole block but not by unit. ECO 1 takes every majority gate
       near the minimum, so a third change of that kind there would find none within about 50 um.
     - major
     - The fine grid covers the DP engine's stages E1 to E3 as well as the minimum: 24 islands
       there instead of 5. The spares left in each unit after ECO 2 are tabled in the floorplan
       notes. No third change was bound as a trial.
     - islands.tsv of ``make compact-eco2``; floorplan, Spare islands
   * - 46. The number of ``pclk`` spare flops follows from a placement rule and leaves 2 after
       ECO 2, too few for a change with more APB registers than ECO 2 has.
     - major
     - An island takes ``pclk`` if any of its eight nearest flops is on ``pclk``: 4 flops, 2 left
       after ECO 2, which is ECO 2's own need. A change with more than 2 new APB registers would
       not fit; this stays open.
     - islands.tsv (clock column)
   * - 47. Timing through far spares is unchecked, and binding is by distance, not delay.
     - major
     - Measured: the first binding lost 178.8 ps on the root compare, and gates in series with
       the start's logic are now bound first. Both revisions meet setup with the start's worst
       path unchanged, which keeps E2 and E3 over 120 ps.
     - sign-off ``slack`` of both revisions; runs/compact_spares_first.rst
   * - 48. The documents give no results for the three levels and no sign-off configurations.
     - major
     - ``signoff/einbeck_lzp_compact_spares.toml``, ``..._compact_eco1.toml`` and
       ``..._compact_eco2.toml``, signed off in ``make compact-eco-signoff``.
     - runs/release_1_2.rst
   * - 49. The spares level's netlist, chains and clock tree are not the compact derivative's,
       and the documents did not say how equivalence treats the spare flops.
     - minor
     - Reworded. The proofs of the project leave the unused spares out of their copy of the
       netlist, and the sign-off compares with ``scan_en`` at 0.
     - the clock check of the level; ``make final-eqcheck`` with ``SPARES=1``
   * - 50. The selection's box does not lie where the text placed the minimum.
     - minor
     - The text gives the box from the placement and no longer names its place.
     - ``spares:`` lines of the global placement log
   * - 51. Spare flops are on ungated leaves and the mix has no clock gate. The Late changes text
       still says that new flops follow their neighbours' leaves.
     - minor
     - A register with an enable holds through an AND-OR gate (ECO 2). The specification says
       which rule applies to the compact stepping.
     - ``make compact-eco2-eqcheck``
   * - 52. One low tie drives 51 pins in each island.
     - minor
     - No change. Neither Liberty nor the SDC limits fanout, and the sign-off's slew and
       capacitance checks pass on the tie nets.
     - sign-off ``electrical`` of the three levels
   * - 53. The fine grid covers the sites of the two known changes, so binding them does not test
       a change elsewhere, such as in the builder.
     - minor
     - No change. The units with the fine grid are those where late changes are likeliest. A
       trial change in the builder was not run, and stays open.
     - none
   * - 54. Antennas, the meaning of an added-cell limit, and the layers inside the cells are not
       addressed for a metal-only change.
     - minor
     - The sign-off's antenna check has nothing to judge, since the kit has no antenna rules, so
       antennas stay unchecked. The goals are 0 cells added, removed and moved, and
       ``base_layers`` compares every cell and the fill. No GDS comparison of the layers inside the
       cells was run.
     - sign-off ``frozen`` and ``goals``
   * - 55. Spare gates can't be tested and a spare flop captures a constant. The placement hold
       figure says little about hold after the tree.
     - note
     - No change. Hold after the tree is given from the sign-off.
     - sign-off ``slack``
   * - 56. After ECO 2 the selection has no majority gate left and the input stage no NOR gate.
     - major
     - As finding 45 for the DP engine. A wide AND or OR gate takes the nearer of two groups of
       spares, so ECO 2's four-input ORs use OR gates as well as NOR gates.
     - islands.tsv of ``make compact-eco2``
   * - 57. Only the frozen check had run, on ECO 1.
     - major
     - Each level is signed off in ``make compact-eco-signoff``.
     - runs/release_1_2.rst
   * - 58. A spare that ECO 2 released and reused appears twice in the binding report.
     - minor
     - A gate that a revision takes out is left out of its binding report. The proof of ECO 2's
       netlist against its RTL covers ``prdata[0]``.
     - ``make compact-eco2-eqcheck``
   * - 59. Only design-wide slack is given, so the 120 ps rule for E2 and E3 and the hold path
       of ECO 2 are not named.
     - minor
     - The design-wide setup slack of each revision is over 120 ps, so every E2 and E3 path is.
       Hold is given from the sign-off at the fast corner.
     - sign-off ``slack``
   * - 60. The majority gates of the four compares for ``g_min[3]`` are bound 40 to 78 um away,
       with unbuffered drivers on long nets.
     - minor
     - These are registered paths of a whole cycle. Slew and capacitance are judged by the
       sign-off; antennas are not, since the kit has no antenna rules. Binding a ripple chain as
       one unit was not tried.
     - sign-off ``electrical``
   * - 61. Registered parts are bound last, but ECO 2's rule lies behind the 500 ps input delay,
       and FAR3_DROP crosses about 180 um unbuffered.
     - minor
     - Judged by the sign-off's slack and electrical checks. No buffer was added to that net.
     - sign-off ``slack`` and ``electrical``
   * - 62. The reports give no clock of an island or a bound flop.
     - minor
     - islands.tsv gives each island's clock. The crossing of ECO 2's CTRL bit is listed by the
       bound flop's output net, ``u_ctrl_cdc.transfer_far3_drop_n``.
     - sign-off ``crossings`` and ``clocks``
   * - 63. Nothing shows that the bound flops are in scan chains.
     - minor
     - They keep the chains of the spares level, and the scan shift check runs through every
       chain of each revision.
     - ``make compact-eco1-checks``, ``compact-eco2-checks``
   * - 64. The mask report can't show that the supply grid below M8 is untouched.
     - minor
     - The sign-off's grid and drop checks run on each revision. The report does not separate the
       supply nets; that stays open.
     - sign-off ``grid`` and ``ir``
   * - 65. ECO 2 changes the same 13 masks as ECO 1 for few shapes above M4.
     - note
     - No change. A route capped at M5 was not tried.
     - masks.txt
   * - 66. The Late changes text, the count of constants and the report of unused start cells do
       not match the compact revisions.
     - note
     - Reworded, and the report names the figure ``start_cells_left_unused``.
     - eco.txt

Findings 67 to 69 are faults of the RTL that a reading of the Interface chapter against the design
at its ports found after release 1.2. Each is mended at its cause in the RTL and has a unit-bench
test that failed before the mend (``make unit``). Findings 70 to 73 come from a review of the mends
by a reviewer who had the requirements, the documents and the change, with the unit benches and
copies of them for trials. Every level was laid out again on the mended RTL
(runs/mend_ports.rst).

.. list-table::
   :header-rows: 1
   :widths: 34 9 34 23

   * - Finding
     - Severity
     - Resolution
     - Covered by
   * - 67. With BLOCKS at N > 0 and ``rst_n`` held low for 8 ``pclk`` periods, a BLOCKS read that
       completed 4.0 to 4.2 ``pclk`` periods after the fall returned N, while STATUS read RESET set.
       The read multiplexer masked IDLE with the synchronized core reset but not BLOCKS, whose APB
       copy is cleared one edge later.
     - major
     - BLOCKS is masked with the synchronized core reset in the read multiplexer, as IDLE is.
     - register-file unit bench, back-to-back BLOCKS and STATUS reads through 100 core resets
       (3 to 5 old counts a seed before the mend)
   * - 68. A core reset cleared the status request, and the held copy was loaded again in the next
       ``clk`` cycle while the APB side could still take it, 0.9 ns later in one case, against the
       1,250 ps max_delay of those paths. A torn count could stay readable for two ``pclk``
       periods.
     - major
     - The core side loads the held copy only outside its reset. The CTRL crossing's reload after
       an APB reset comes one ``pclk`` period after its request falls, long after the core's last
       load, and is left as it is (specification, CTRL crossing).
     - register-file unit bench, a monitor of the held copy's age at every load of the APB copy and
       200 core resets at random phases of the status rounds
   * - 69. Four full blocks, then a stream end of 16 positions and a new stream: cost build 4 took
       the builder before final build 1, whose block completed 7,899 cycles after its first
       position instead of 7,497, and two full blocks completed 2,692 cycles apart.
     - major
     - A waiting final build goes ahead of a waiting cost build of a block three or more later.
       In steady state the competing cost build is that of block k + 2 and keeps its priority.
     - scheduler unit bench, test stream_end (stream ends of 16, 8, 1, 150 and 600 positions);
       every top-level bench run at unchanged figures (``block_cycles`` 2,290, ``tokens_ahead`` 619)
   * - 70. A stream end of 161 to 166 positions after full blocks: the final build of the block
       three before waited for the end of that pass to be counted, and a full block completed
       7,503 cycles after its first position, two full blocks 2,296 cycles apart.
     - minor
     - Outside a pass the admission also holds when the ended pass is three or more blocks after
       the final build.
     - scheduler unit bench, test stream_end with a stream end of 163 positions, and a sweep of
       stream ends of 1 to 2,047 positions (failures at 161 to 165 before, none after)
   * - 71. The specification said that a block counts as in its pass until its cost build starts,
       but a block three or more after the final build no longer held it once its pass had ended.
     - minor
     - Final-build admission states the rule as built.
     - scheduler unit bench, admission check of every final build start
   * - 72. With ENABLE held low for 176 cycles at full input rate, blocks completed 7,599 cycles
       after their first positions, beyond the stated 7,497.
     - minor
     - The bound is stated with ENABLE set.
     - the reviewer's trial of the scheduler bench; the bench has no such test
   * - 73. The status crossing's text said the held copy stays until the APB side takes it, but a
       core reset can end the round before the APB side sees the request.
     - note
     - Reworded: until the APB side has taken it or the core reset has ended.
     - register-file unit bench, held-copy monitor
