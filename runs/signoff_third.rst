Third whole sign-off
====================

``make signoff SIGNOFF_ARGS=--record`` ran on the layout of the frozen RTL (commit e5c83f6 and the
flow changes up to commit 86157c5). Three changes followed the second run
(``signoff_second.rst``), each from one of its misses.

Shift-mode reset paths
----------------------

In scan mode the reset synchronizers pass the pins straight through, and ``cand_ready`` and
``pready`` were gated by that bypassed reset, so ``rst_n`` and ``presetn`` reached both outputs
through logic alone (``output_setup/shift/FF: -1.6508 ns``). Each synchronizer now also gives
its clocked second stage, which gates the ready output in every mode. In functional mode the
stage and the bypass are the same signal. The shift mode's worst output path is now a scan output
with 7.30 ns of slack.

Static IR drop
--------------

The drop analysis of the second run was repeated outside the sign-off command on the same layout
and power, with the same script that the command generates, to find the cause of the VSS
figure. Every VSS cell read at least 23 mV of drop, even beside a feed point. The currents showed
why: a feed point stands on an M9 strap, and the analysis joins each stretch of M9 between two M8
crossings only to the crossing above it. The VSS points lay 18.5 um below theirs and the VDD
points 6 um. The feed points now stand on crossings of their own net's M8 and M9 straps, M8 and
M9 have twice as many straps, and each memory has M5 straps every 1.08 um a net over its M4
supply stripes.

.. list-table::
   :header-rows: 1

   * - Layout and feed points
     - VDD drop
     - VSS drop
   * - second run's layout, points between crossings (second sign-off)
     - 4.57%
     - 10.23%
   * - second run's layout, points on crossings (analysis repeated)
     - 3.21%
     - 3.21%
   * - new grid, points on crossings (analysis repeated on a trial layout)
     - 2.07%
     - 2.35%
   * - new grid, this sign-off
     - 2.20%
     - 2.36%

The worst points are a clock buffer beside window 1 (VDD) and window 3 (VSS). The figures rest on
the specification's memory power, so they are estimates.

Clock tree
----------

The memories' clock pins hung on the nearest leaf after the tree was built. The greedy
histogram's pins lay 35 um from theirs, which put 162 ps of slew at the slow corner on that
leaf's registers (82 ps at the typical corner, against 60) and made the memory the latest sink at
351.6 ps. Each memory now has a buffer beside its clock pins, which the tree builder balances as
a sink of its region's tap, as the strips' buffers already were.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run
     - This run
   * - Insertion from ``clk``, slow corner (project's clock check)
     - 270.6 to 351.6 ps
     - 251.5 to 310.6 ps
   * - Skew
     - 81.0 ps
     - 59.1 ps
   * - Worst clock-pin slew, typical corner (sign-off ``clocks``)
     - 82.0 ps, 35 pins over 60
     - 24.6 ps
   * - Setup slack after the tree, flow's estimate
     - +48.3 ps
     - +194.8 ps

Result
------

The verdict was SIGNOFF PASS, with 28 checks passed and frozen, antenna, rebuilt, levels, faults
and record not applicable::

    slack setup/func/SS    0.18041 ns (at least 0)
    slack hold/func/FF     0.012352 ns (at least 0)
    clocks slew/func/TT    24.587 ps (at most 60), 0 of 8281 pins over
    ir drop/VDD            2.1956 % (at most 3), 15.4 mV at clock_memory_6_buffer
    ir drop/VSS            2.3573 % (at most 3), 16.5 mV at u_dp.g_window[3].u_window.u_macro
    power total            125.5 mW on the run test=workload,seed=1, mode func, corner TT
    goals die_area_um2     83359 (at most 83359)
    SIGNOFF PASS einbeck_lzp: 28 passed

The project's own checks that follow in ``make signoff`` did not all pass. The clock check passed
(251.5 to 310.6 ps, 59.1 ps of skew). The scan shift simulation stopped at elaboration, because
the fill cells of the final netlist had no model in LVT and SLVT; with the models added it passed
on all 17 chains (8,277 flops), and the four-state reset check of the final netlist passed. The
layout check failed: the cells in the box of the six-way minimum stood at 61.7% density after
placement (61.5% after global placement), over the limit of 60% that keeps room for the ECOs.
The padding of the minimum's cells was then changed, which changes the layout, so the whole
sign-off ran again (``signoff_fourth.rst``).
