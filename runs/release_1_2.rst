Release 1.2
===========

Release 1.2 is commit deeb37a: the compact derivative with spare islands
(``einbeck_lzp_compact_spares``) and ECO 1 and ECO 2 made on it in metal and via layers only
(``einbeck_lzp_compact_eco1``, ``einbeck_lzp_compact_eco2``). One
``make compact-eco-signoff SIGNOFF_ARGS=--record`` ran on a clean clone of it with an empty
``build/``, at eight threads. It built the three levels to GDS, signed each off, ran the project's
own checks after each, and then proved the three final netlists against their RTL. make exited 0
after 1 h 58 min, and the largest process held 13.8 GB. The lock has no counterpart beside the
clone, so the sign-off reports it as not applicable, and with ``--record`` it reports
``record`` as not applicable and writes its figures to runs/signoff.csv.

::

  SIGNOFF PASS einbeck_lzp_compact_spares: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS einbeck_lzp_compact_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS einbeck_lzp_compact_eco2: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  compact-eco-signoff: spares 0, eco1 0, eco2 0, proofs 0 0 0 (0 passes)

Antennas are not judged, since the kit has no antenna rules. The DRC deck ran on a sample of the
die's windows, as the sign-off draws them.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Spares
     - ECO 1
     - ECO 2
   * - Setup slack, ``func``, slow corner
     - +179.2 ps
     - +179.2 ps
     - +179.2 ps
   * - Hold slack, fast corner (both modes)
     - +14.0 ps
     - +13.9 ps
     - +13.9 ps
   * - Setup slack, ``shift``, slow corner
     - +225.7 ps
     - +225.7 ps
     - +194.3 ps
   * - ``clk`` insertion and skew, slow corner (clock check)
     - 248.6 to 309.6 ps, 61.0 ps
     - 248.6 to 309.7 ps, 61.1 ps
     - 248.6 to 309.7 ps, 61.1 ps
   * - Worst clock-tree slew, ``clk`` and ``pclk``, slow corner (clock check)
     - 85.8 ps, 23.6 ps
     - 85.8 ps, 23.6 ps
     - 85.8 ps, 23.7 ps
   * - Drop, VDD and VSS (sign-off)
     - 1.92%, 1.91%
     - 1.94%, 1.91%
     - 1.94%, 1.91%
   * - Drop at activity 0.2, VDD and VSS (``make handoff``)
     - 2.46%, 2.65%
     - 2.48%, 2.65%
     - 2.48%, 2.65%
   * - Power on the workload
     - 156.8 mW
     - 156.9 mW
     - 156.9 mW
   * - Cells added, removed, resized, moved; nets routed again
     -
     - 0, 0, 0, 0; 264
     - 0, 0, 0, 0; 231
   * - Coverage, lines and branches; mutants, all and control
     - 100%, 100%; 100%, 95%
     - 100%, 100%; 100%, 100%
     - 100%, 100%; 100%, 95%
   * - Scan shift
     - 17 chains, 8,808 flops
     - 17 chains, 8,808 flops
     - 17 chains, 8,808 flops
   * - Proof of the final netlist (unused spares left out)
     - EQUIVALENT, 2,328 spares left out
     - EQUIVALENT, 2,191 left out, 7 flops named
     - EQUIVALENT, 2,080 left out, 11 flops named

The die is 278.046 x 223.290 um (62,084.9 um²) at 1.2501, the four-state reset check and the layout
check of the spares level passed, and the clock checks passed at both corners in both modes with
the 100 ps slew limit. The hold margin of about 14 ps meets the stepping's 6 ps, against +4.1 ps
in release 1.1. The hand-off figures come from ``make handoff-compact_spares``,
``handoff-compact_eco1`` and ``handoff-compact_eco2`` on the release layouts, in the same
clone; each scratch top routed into an MY and an R0 instance with 0 violations.

Bindings
--------

ECO 1 took 139 spares (132 parts of its gates and 7 flops, with its two constants on island ties)
at a mean of 17.4 um and at most 44.3 um from the places that their pins ask for; 28 parts in
series with the start's logic were bound first. ECO 2 took 112 (108 parts and 4 flops) at a mean of
10.2 um and at most 41.1 um, and returned ECO 1's OR gate on ``prdata[0]`` to its island. The
flops:

.. list-table::
   :header-rows: 1

   * - Register
     - Spare
     - Distance (um)
   * - ``u_dp.e2_len_at_least[0][1]``
     - ``spare_055_sdfhx1_0``
     - 1.51
   * - ``u_dp.e2_len_at_least[2][3]``
     - ``spare_060_sdfhx1_0``
     - 1.24
   * - ``u_dp.e2_len_at_least[4][5]``
     - ``spare_065_sdfhx1_0``
     - 7.51
   * - ``u_dp.e2_len_at_least[0][2]``
     - ``spare_059_sdfhx1_0``
     - 14.20
   * - ``u_dp.e2_len_at_least[0][3]``
     - ``spare_061_sdfhx1_0``
     - 12.69
   * - ``u_dp.e2_len_at_least[1][2]``
     - ``spare_062_sdfhx1_0``
     - 21.65
   * - ``u_dp.e2_len_at_least[1][3]``
     - ``spare_057_sdfhx1_0``
     - 24.35
   * - ``u_apb.ctrl_far3_drop``
     - ``spare_006_sdfhx1_0``
     - 3.02
   * - ``u_ctrl_cdc.transfer_far3_drop``
     - ``spare_075_sdfhx1_0``
     - 13.82
   * - ``u_ctrl_cdc.core_far3_drop``
     - ``spare_087_sdfhx1_0``
     - 1.51
   * - ``u_input.far3_block``
     - ``spare_015_sdfhx1_0``
     - 6.26

Both revisions change the masks V1 to V6 and M1 to M7 (``masks.txt``) and keep V7, M8, V8 and
M9. The flow read +168.4 ps of setup in both, as in the spares level, and +15.5 and +14.1 ps of hold.
The spares left in each unit after ECO 2 are tabled in doc/floorplan.rst (Spares left after ECO 2).

Not run or open
---------------

* No third change was bound as a trial. By unit, the DP engine keeps 8 of its 54 majority gates
  and the input stage 2 of its 18 NOR and AND gates after ECO 2.
* Two ``pclk`` spare flops are left.
* No GDS comparison of the layers inside the cells was run; ``frozen`` compares the cells and
  the fill by name, master and place.
* The layout check was run on the spares level only; the revisions place nothing.
