Release 1.1: the compact derivative
===================================

Release 1.1 is commit 208e3cb. One ``make compact-signoff SIGNOFF_ARGS=--record`` ran on a clean
clone of it with an empty ``build/``, at 8 threads. It built the compact derivative from the RTL to
GDS, ran the whole sign-off, and then the own checks::

    SIGNOFF PASS einbeck_lzp_compact: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

    clock check: insertion 248.3 to 315.9 ps, skew 67.7 ps
    clock check: clk, 9475 pins in the tree, worst slew 86.9 ps at u_cand.g_bank\[0\].g_macro\[0\].u_sram.u_macro/clk
    clock check: pclk, 110 pins in the tree, worst slew 23.4 ps at clkbuf_0_pclk/A
    clock check: slew limit 100 ps at every pin of both trees
    clock check: pass at the slow corner
    clock check: pass at the fast corner
    scan shift: PASS, 17 chains, 8711 flops, 1155 shifts
    reset x check: PASS
    layout check (floorplan): clean
    layout check (placed): clean

The clock check passed at both corners in both modes (four logs). Lock was not applicable, since a
clone has no locked limits beside it; in the working tree ``signoff lock`` compares three of three
items. Record was not applicable, since ``--record`` writes the figures to ``runs/signoff.csv``,
and the rows of this run are the ones committed. make ended with exit 0 (``/usr/bin/time -v``:
34:16 elapsed, 12,962,784 kB maximum resident).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.1
   * - Die area, core ratio
     - 80,300 um², 1.2375 to 1.2625
     - 62,084.9 um², 1.2501
   * - Block period (``bench_block_cycles``)
     - 2,300 cycles
     - 2,290
   * - Setup slack, slow corner, ``func`` and ``shift``
     - 0 or better
     - +134.6 ps, +187.5 ps
   * - Hold slack, fast corner
     - 0 or better
     - +4.1 ps
   * - Clock-pin slew, typical corner (``clocks``)
     - 60 ps
     - 27.0 ps
   * - Static drop, VDD and VSS (estimate)
     - 3%
     - 1.75%, 1.90%
   * - Power on the workload (estimate)
     -
     - 156.9 mW
   * - Router violations, DRC, LVS
     - none
     - 0, pass (129 of 644 windows), pass
   * - Line and branch coverage
     - 90%
     - 100%, 100%
   * - Mutants caught, all and control
     - 85%, 70%
     - 100%, 95% (control mutant 91 survives, as in the base)

The sign-off's DRC samples 129 of the die's 644 windows. ``signoff run
signoff/einbeck_lzp_compact.toml --only drc --seed 2`` on the same layout drew another sample and
passed as well (``drc 3 of 3 items passed``), so 258 draws of windows, some of which may repeat,
have been checked, and the rest of the die has not.

``make BUILD=build/einbeck_lzp_compact OUTLINE=compact final-eqcheck`` on that layout proved the
final netlist equal to the RTL (EQUIVALENT), which the sign-off's ``rtl`` check leaves to random
cycles for 16 registers. ``make handoff-compact`` wrote the derivative's views and its scratch top
routed seven nets into an MY and an R0 instance with 0 violations.

The layout is the one described in runs/compact_first.rst, and equals the working tree's build of
the same commit: the same setup, hold, cell count and clock figures.

Release 1.0 still builds as released
------------------------------------

The commits since release 1.0 change scripts that the base's layout reads (``flow/floorplan.tcl``,
``flow/macros.tcl``, ``flow/pins.tcl``, ``flow/power.tcl``, ``flow/cts.tcl``, ``flow/route.tcl``),
each with the compact outline's changes behind ``OUTLINE=compact``. ``make gds eco1 eco2`` on a
clean clone of 208e3cb (11 min 36 s at 8 threads) rebuilt the base, ECO 1 and ECO 2, and their
final databases were compared with those of the release 1.0 run of 23466e1:

.. list-table::
   :header-rows: 1

   * - Revision
     - Final DEF, SHA-256 of both
     - Final GDS, ``strmcmp``
   * - Base
     - 922c59e088678f308c3d50031560be3116be4bd103288f0c7d462d1756f2cbde
     - identical (exit 0)
   * - ECO 1
     - 935b14c94b0d0e58a25278463705bb7038cf21b51c86fb160455cd236370fb0b
     - identical (exit 0)
   * - ECO 2
     - 5ded9a876fff0b950777ece9cd5d4a4747f253982c9ae8e882cf89066dc2140a
     - identical (exit 0)

The DEF files are byte for byte the same. The GDS files differ in their bytes, in the time
stamps that each library and cell header carries: with those fields zeroed, a reading of the
records gave the same digest for each pair (a scratch script, not kept). KLayout's ``strmcmp``
found no difference in cells, shapes or instances, and exited 1 on a wrong pair (ECO 1's GDS
against ECO 2's), reporting the filler instances that differ. The same comparison at commit
290e39d gave the same result. ``make signoff`` was not run again.
