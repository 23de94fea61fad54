Fourth whole sign-off
=====================

``make signoff-base SIGNOFF_ARGS=--record`` rebuilt the base from the frozen RTL to GDS and ran
the whole sign-off and the project's own checks. Two flow changes followed the third run
(``signoff_third.rst``).

The layout check found the six-way minimum's box at 61.7% density, over the 60% kept for the
ECOs. The literal nodes (``u_literal_a``, ``u_literal_b``) stand inside that box but were not
padded. They are padded now as well, by two thirds of each cell's width a side instead of a
third, and the box reads 56.8% after global placement and 57.7% after placement. That placement
moved the greedy histogram's clock buffer, which was on the aisle's tap because the memory's pins
reach into the aisle, to 238.6 ps, 70 ps before the aisle's registers (78.2 ps of skew). Each
memory's buffer now joins the tap of the region that the memory's body stands in.

Result
------

The verdict was SIGNOFF PASS, with 28 checks passed and frozen, antenna, rebuilt, levels, faults
and record not applicable, and every own check of ``make signoff`` passed::

    slack setup/func/SS      0.1329 ns (at least 0), tok_ready to u_tok_out.out_data[6]$_DFFE_PP_/D
    slack hold/func/FF       0.012916 ns (at least 0)
    slack setup/shift/SS     0.3077 ns (at least 0)
    clocks slew/func/TT      24.924 ps (at most 60), 0 of 8281 pins over
    ir drop/VDD              2.2004 % (at most 3), 15.4 mV at clock_memory_6_buffer
    ir drop/VSS              2.3567 % (at most 3), 16.5 mV at u_dp.g_window[3].u_window.u_macro
    routing rules            0 violations; 0 of 63650 signal nets open
    coverage                 100 % of 1558 lines, 100 % of 680 branches
    mutants                  26 of 30 caught, 20 of 20 control mutants
    power total              125.6 mW on the run test=workload,seed=1, mode func, corner TT
    goals                    bench_block_cycles 2290 (at most 2300); die_area_um2 83359 (at most 83359)
    SIGNOFF PASS einbeck_lzp: 28 passed

    clock check: insertion 260.1 to 314.2 ps, skew 54.2 ps
    scan shift: PASS, 17 chains, 8277 flops, 1104 shifts
    reset x check: PASS
    layout check (placed): clean

.. list-table::
   :header-rows: 1

   * - Figure
     - Third run
     - This run
   * - Setup slack, slow corner (sign-off)
     - +180.4 ps
     - +132.9 ps
   * - Hold slack, fast corner (sign-off)
     - +12.4 ps
     - +12.9 ps
   * - Minimum's box after placement (layout check)
     - 61.7%
     - 57.7%
   * - Clock insertion and skew (clock check)
     - 251.5 to 310.6 ps, 59.1 ps
     - 260.1 to 314.2 ps, 54.2 ps
   * - Static IR drop, VDD and VSS
     - 2.20%, 2.36%
     - 2.20%, 2.36%

The worst setup path now runs from the ``tok_ready`` port. The drop figures rest on the
specification's memory power and the memories' typical-only timing views, so both are estimates.
The kit's DRC deck ran on 172 of the die's 858 windows, as the sign-off command samples them.
