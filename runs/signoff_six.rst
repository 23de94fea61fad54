Six candidates: layout and whole sign-off
=========================================

``NUM_CAND`` went from 4 to 6 after the first freeze, so that the block has its full size of 20
macros and scores every candidate. The RTL was then frozen again with two more changes
(assertion enable and the reference without x, commit 8ce33a9) and the outline derived from that
netlist (commit e271bf2). This record covers the floorplan at six candidates, the route and the
whole sign-off of ``make signoff-base SIGNOFF_ARGS=--record`` on the working tree of commit
e271bf2, whose later changes touched only documents.

Floorplan
---------

The strip script placed five strips a group from ``NUM_CAND`` without change: candidate macros 0
and 1 and macros 2 and 3 face each other across 14.2 um channels, and the choice strip faces the
84.6 um aisle. Six windows stand in two columns of three about the centre line.

The final histogram first stood beside the greedy histogram at the aisle's south end. The
layout check failed it::

    FAULT choice strip u_choice.g_bank\[0\].u_sram.u_macro does not face the aisle
    FAULT macro u_fhist.u_macro_wrap.u_macro faces less than 14.0 um of room

Side by side, the two histograms left each choice strip 27.9 um of aisle, and the histograms'
pins faced each other 12 um apart. The final histogram now stands above the greedy histogram on
the centre line, pins east towards the traceback, and the check is clean.

The south band east of the windows stays nearly empty (``doc/images/units.png``).
``doc/floorplan.rst`` (South band) gives the reasons: the band is sized by the strips, the
builder and traceback are tied to memories west of and at the aisle's foot, and the clock trunk
from the southwest corner is near its insertion limit.

Route
-----

The route was clean at the first attempt, so there was no class of violation to burn down: no
overflow after global routing and after repair, 0 violations after the first detailed-route
call, and setup and hold met at both corners. Worst register-to-register paths of the DP
minimum and the builder, and the worst port paths, at the slow corner with the flow's
extraction of the final layout::

    DP minimum (E2 to E3)    +175.5 ps  u_dp.e2_cost[1][2] -> u_dp.e3_a_dist_m1[6]
    builder                  +163.8 ps  u_huff.scan_rank_dist_q -> u_huff.lengths_q[14]
    whole design             +156.6 ps  u_input.pos_cand[66] -> u_greedy.sel_cand[8]
    input port               +166.9 ps  cand_valid -> u_input.word_data[108]
    output port              +268.7 ps  u_tok_out.out_data[7] -> tok_data[7]

E2 keeps more than the 120 ps that ECO 1 needs. Placement with ideal clocks gave +203.2 ps in the
DP engine and +190.1 ps in the builder (``make place``, units.txt).

Result
------

The verdict was SIGNOFF PASS, with 28 checks passed and frozen, antenna, rebuilt, levels, faults
and record not applicable, and every own check of ``make signoff`` passed::

    slack setup/func/SS      0.1707 ns (at least 0), cand_valid to u_input.word_data[21]$_DFFE_PP_/D
    slack hold/func/FF       0.011352 ns (at least 0)
    slack setup/shift/SS     0.18488 ns (at least 0)
    clocks slew/func/TT      25.307 ps (at most 60), 0 of 8715 pins over
    ir drop/VDD              2.2157 % (at most 3), 15.5 mV at clock_memory_7_buffer
    ir drop/VSS              2.165 % (at most 3), 15.2 mV at u_dp.g_window[2].u_window.u_macro
    routing rules            0 violations; 0 of 67390 signal nets open
    size cells               50415 cells, buffers and ties aside
    coverage                 100 % of 1571 lines, 100 % of 681 branches
    mutants                  27 of 30 caught, 19 of 20 control mutants
    power total              156.9 mW on the run test=workload,seed=1, mode func, corner TT
    goals                    bench_block_cycles 2290 (at most 2300); die_area_um2 100354 (at most 100355)
    SIGNOFF PASS einbeck_lzp: 28 passed

    clock check: insertion 283.5 to 343.1 ps, skew 59.6 ps
    scan shift: PASS, 17 chains, 8711 flops, 1155 shifts
    reset x check: PASS
    layout check (placed): clean

.. list-table::
   :header-rows: 1

   * - Figure
     - Four candidates (``signoff_fourth.rst``)
     - Six candidates
   * - Cells after synthesis
     - 47,998
     - 50,512
   * - Macros
     - 16
     - 20
   * - Die
     - 322.272 x 258.660 um
     - 353.646 x 283.770 um
   * - Setup slack, slow corner (sign-off)
     - +132.9 ps
     - +170.7 ps
   * - Hold slack, fast corner (sign-off)
     - +12.9 ps
     - +11.4 ps
   * - Clock insertion and skew (clock check)
     - 260.1 to 314.2 ps, 54.2 ps
     - 283.5 to 343.1 ps, 59.6 ps
   * - Static IR drop, VDD and VSS
     - 2.20%, 2.36%
     - 2.22%, 2.17%
   * - Power on the workload
     - 125.6 mW
     - 156.9 mW

Clean checkout
--------------

``make signoff-base`` on a fresh clone of commit 3a6165e, with an empty ``build/``, rebuilt the
base to GDS and gave the same result in 87 minutes: SIGNOFF PASS with 28 checks (the lock check
not applicable in a clone without the locked limits beside it), clock check 283.5 to 343.1 ps with
59.6 ps of skew, scan shift through 17 chains and 8,711 flops, the reset x check and the layout
check all passing. The layout came out the same as in the working tree.

What is left
------------

The clock's insertion delay is 6.9 ps under its limit of 350 ps, at the final histogram's write
clock. The trunk takes about 150 ps from the pin to the taps, of which about 85 ps is the wire
from the root buffer to the band's centre and the aisle; a repeater halfway along each branch was
not tried. The mutant draws left three survivors and one control survivor (3, 16, 29 and 91). The
bench then killed the first three (commit 1682273, ``mutants_first.rst``), and survivor 91 is
equivalent in use by a run, not by a proof. DRC ran on 209 of the die's 1,044 windows, as the sign-off samples them.
The IR and power figures rest on the specification's memory power and are estimates.

The unit bench of the scheduler (``tests/unit/lzp_sched_tb.sv``, run by hand with the simulator)
passes its own checks but ends with exit 1 on 59,897 firings of the assertion "end-of-block
tokens more than three blocks ahead of the final builds". It fails the same way on the RTL before
this freeze. The unit benches are not part of CI or the sign-off. The cause was found later in
the bench: it left the scheduler's ``eob_sent`` input open and ended final builds while
``beats_allowed`` was low, both older than the ports and the assertion. In four-state simulation
the open input made the count of sent end-of-block tokens unknown from cycle 5 on, which fired the
assertion in every cycle. The bench now models the token port and the beat hold, checks
``beats_allowed`` against the counts in every cycle, and exits 1 on an error. It passes 15 runs in
the four-state simulator (five tests, seeds 1 to 3) and 40 in Verilator (seeds 1 to 8), and still
fails on scratch copies of the RTL with ``beats_allowed`` tied high or the assertion's bound at 2.
A copy in which a traceback starts without taking the final build's copy was caught only in two of
15 runs, so that fault stays weakly covered by this bench.
