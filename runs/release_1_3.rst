Release 1.3 sign-off
====================

Release 1.3 carries the mended RTL of commits 092ebbb and 27e111d at every level, laid out again
by the levels' own make rules with the clock trunk of 4ce17e8 (runs/mend_ports.rst). The sign-off
ran on a clean clone of 4ce17e8 with an empty ``build/``, one make target after the other, each
with ``SIGNOFF_ARGS=--record``. The later commits add documents and records only.

Compact stepping with spares
----------------------------

``make compact-eco-signoff SIGNOFF_ARGS=--record`` built the spares level and both metal-only
revisions to GDS, signed off each with its own checks, and proved the three final netlists. It
exited 0 after 80 minutes::

    SIGNOFF PASS einbeck_lzp_compact_spares: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS einbeck_lzp_compact_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS einbeck_lzp_compact_eco2: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    compact-eco-signoff: spares 0, eco1 0, eco2 0, proofs 0 0 0 (0 passes)

The final DEF files equal those of the working-tree builds of runs/mend_ports.rst byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Spares
     - ECO 1
     - ECO 2
     - Release 1.2 (spares, ECO 1, ECO 2)
   * - Setup slack, ``func``, slow corner
     - 0
     - +142.7 ps
     - +142.7 ps
     - +142.7 ps
     - +179.2 ps at each
   * - Hold slack, ``func``, fast corner
     - +6 ps
     - +18.0 ps
     - +18.1 ps
     - +9.5 ps
     - +14.0, +13.9, +13.9 ps
   * - Setup slack, ``shift``, slow corner
     - 0
     - +259.8 ps
     - +261.3 ps
     - +201.1 ps
     - +225.7, +225.7, +194.3 ps
   * - ``clk`` insertion and skew, slow corner (clock check)
     - 350 ps, 80 ps
     - 230.0 to 280.1 ps, 50.1 ps
     - the same
     - the same
     - 248.6 to 309.7 ps, 61.1 ps
   * - Worst clock-tree slew, ``clk`` and ``pclk``, slow corner (clock check)
     - 100 ps
     - 82.4 ps, 21.6 ps
     - the same
     - the same
     - 85.8 ps, 23.6 to 23.7 ps
   * - Static drop, VDD and VSS (estimate)
     - 3%
     - 1.85%, 1.92%
     - 1.86%, 1.92%
     - 1.86%, 1.92%
     - 1.92 to 1.94%, 1.91%
   * - Power on the workload (estimate)
     -
     - 156.7 mW
     - 156.8 mW
     - 156.8 mW
     - 156.8 to 156.9 mW
   * - Cells added, removed, moved
     - 0
     -
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - Coverage; mutants, all and control
     - 90%; 85%, 70%
     - 100%; 100%, 95%
     - 100%; 100%, 100%
     - 100%; 100%, 100%
     - 100%; 100%, and control 95%, 100%, 95%

Every own check passed at each level: the clock check at both corners and in both modes with the
100 ps slew limit, scan shift through all 17 chains (8,801 flops), the four-state reset of the
final netlist, and the spares level's layout check at the floorplan and after placement. The three
proofs gave EQUIVALENT. ECO 1 binds 139 gates and flops to spares and ECO 2 112, and both change
V1 to V6 and M1 to M7 and keep V7, M8, V8 and M9.

Compact derivative
------------------

``make compact-signoff SIGNOFF_ARGS=--record`` exited 0 after 22 minutes::

    SIGNOFF PASS einbeck_lzp_compact: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.3
     - Release 1.1
   * - Setup slack, ``func``, slow corner
     - 0
     - +103.0 ps
     - +134.6 ps
   * - Hold slack, ``func``, fast corner
     - 0
     - +16.0 ps
     - +4.1 ps
   * - Setup slack, ``shift``, slow corner
     - 0
     - +195.0 ps
     - +187.5 ps
   * - ``clk`` insertion and skew, slow corner (clock check)
     - 350 ps, 80 ps
     - 225.7 to 299.0 ps, 73.3 ps
     - 248.3 to 315.9 ps, 67.7 ps
   * - Worst clock-tree slew, ``clk`` and ``pclk``, slow corner (clock check)
     - 100 ps
     - 82.4 ps, 21.1 ps
     - 86.9 ps, 23.4 ps
   * - Clock-pin slew, typical corner (sign-off ``clocks``)
     - 60 ps
     - 24.6 ps
     - 27.0 ps
   * - Static drop, VDD and VSS (estimate)
     - 3%
     - 1.79%, 1.91%
     - 1.75%, 1.90%
   * - Power on the workload (estimate)
     -
     - 156.7 mW
     - 156.9 mW
   * - Coverage; mutants, all and control
     - 90%; 85%, 70%
     - 100%; 100%, 95%
     - 100%; 100%, 95%

The clock check at both corners and modes with the 100 ps slew limit, scan shift through all 17
chains (8,710 flops), the four-state reset and the layout check passed. The worst setup path runs
inside the builder, from ``u_huff.scan_rank_dist_q`` to ``u_huff.lengths_q[18]``, whose capture
clock comes 38 ps before its launch clock in the flow's timing; its skew of 73.3 ps is the
closest figure to a limit.

Base
----

``make signoff-base SIGNOFF_ARGS=--record`` built the base to GDS, signed it off and ran the own
checks, and exited 0 after 45 minutes::

    SIGNOFF PASS einbeck_lzp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.3
     - Release 1.0
   * - Setup slack, ``func``, slow corner
     - 0
     - +164.7 ps
     - +170.7 ps
   * - Hold slack, ``func``, fast corner
     - 0
     - +10.9 ps
     - +11.4 ps
   * - Setup slack, ``shift``, slow corner
     - 0
     - +227.4 ps
     - +184.9 ps
   * - ``clk`` insertion and skew, slow corner (clock check)
     - 350 ps, 80 ps
     - 270.3 to 333.4 ps, 63.2 ps
     - 283.5 to 343.1 ps, 59.6 ps
   * - Clock-pin slew, typical corner (sign-off ``clocks``)
     - 60 ps
     - 24.8 ps
     - 25.3 ps
   * - Static drop, VDD and VSS (estimate)
     - 3%
     - 2.10%, 2.14%
     - 2.22%, 2.17%
   * - Power on the workload (estimate)
     -
     - 156.7 mW
     - 156.9 mW
   * - Coverage; mutants, all and control
     - 90%; 85%, 70%
     - 100%; 100%, 95%
     - 100%; 100%, 95%

The worst setup path runs inside the builder, from ``u_huff.u_leaves_ll.run_count_q[2]`` to
``u_huff.u_leaves_ll.table_q[18][2]``, and the worst hold path from ``scan_in[15]`` into the
builder. The clock check at both corners and modes, scan shift through all 17 chains (8,710
flops), the four-state reset and the layout check at the floorplan and after placement passed. The
final DEF equals that of the working-tree build, on which ``make final-eqcheck`` gave EQUIVALENT.
The DRC ran on 209 of the die's 1,044 windows.

ECO 1
-----

``make eco1-signoff SIGNOFF_ARGS=--record`` built ECO 1 on the base's database, signed it off with
its frozen table, ran the own checks, and exited 0 after 47 minutes::

    SIGNOFF PASS einbeck_lzp_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Setup +164.7 ps, hold +10.1 ps at the fast corner, shift setup +227.5 ps, clock-pin slew 24.8 ps,
drop 2.10% and 2.14%, power 156.8 mW, coverage 100% and 100%, mutants 100% and control 100%.
The frozen check found 130 cells added, 7 removed and 0 moved. The clock check read 270.3 to
333.4 ps and 63.2 ps, as on the base, and scan shift (8,717 flops) and the four-state reset
passed. The final DEF equals that of the working-tree build, on which ``make eco1-eqcheck`` gave
EQUIVALENT (release 1.0: setup +170.6 ps, hold +9.8 ps).

ECO 2
-----

``make eco2-signoff SIGNOFF_ARGS=--record`` built ECO 2 on ECO 1's database, signed it off with
its frozen table, ran the own checks, and exited 0 after 49 minutes::

    SIGNOFF PASS einbeck_lzp_eco2: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Setup +164.7 ps, hold +11.0 ps at the fast corner, shift setup +227.7 ps, clock-pin slew 29.5 ps,
drop 2.10% and 2.14%, power 156.8 mW, coverage 100% and 100%, mutants 100% and control 100%.
The frozen check found 63 cells added, 1 removed and 0 moved. The clock check read 270.3 to
333.4 ps and 63.2 ps, and scan shift (8,721 flops) and the four-state reset passed. The final DEF
equals that of the working-tree build, on which ``make eco2-eqcheck`` gave EQUIVALENT (release
1.0: setup +163.6 ps, hold +9.8 ps).

Not run
-------

The hand-off views were written by ``make handoff`` in the working tree on the same layouts, not
in the release checkout. Antennas are unjudged, since the kit has no rules, and the DRC is sampled
as the sign-off draws its windows.
