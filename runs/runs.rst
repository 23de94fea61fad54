Runs
====

Timing is setup slack at the slow corner, with ideal clocks up to placement and the built tree
after it, with uncertainty and derates; hold is at the fast corner; routed figures are the flow's
own, after extraction. Area is the standard cells' (taps aside) beside the macros, 37,521 um2 for
the 20 macros of ``NUM_CAND`` = 6 and 30,186 um2 for the 16 of ``NUM_CAND`` = 4. The DRC column
counts the router's violations; the kit's deck runs in the sign-off.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - stand-in top with the 20 macros, 44,218 cells (``flow_checks_supply.rst``)
     - detailed placement
     - +146.8
     - 0
     - -8.9
     - 0.099
     - not routed
     - 7,291.6
   * - full RTL, 50,662 cells (``placement_first.rst``)
     - detailed placement
     - +85.3
     - 0
     - -8.6
     - 0.099
     - not routed
     - 7,742.6
   * - full RTL, 48,136 cells, logic kept in placement (``synthesis_first.rst``, ``equivalence_first.rst``, ``early_first.rst``)
     - detailed placement; flow checks, equivalence, early sign-off and layout check pass
     - +120.7
     - 0
     - -8.6
     - 0.099
     - not routed
     - 7,413.6
   * - full RTL, 50,351 cells, the continuous-integration targets in ``build/einbeck_lzp``
     - global placement; flow checks, equivalence and layout check pass
     - not reported
     - not reported
     - not reported
     - 0.099
     - not routed
     - 6,751.5 after synthesis
   * - ``NUM_CAND`` = 4, 46,740 cells, 16 macros (``placement_num_cand4.rst``)
     - detailed placement; flow checks, equivalence, early sign-off and layout check pass
     - +142.3
     - 0
     - -9.1
     - 0.099
     - not routed
     - 7,186.1
   * - trial of the ECO 1 patch, the DP unit alone (``eco1_trial.rst``)
     - synthesis; 87 cells added, 72 outside the node instances
     - +218.4 (estimate of synthesis)
     - 0
     - not run
     - not run
     - not routed
     - 491.3 (unit)
   * - ``NUM_CAND`` = 4, ``make cts`` on the first four-candidate placement (``cts_first.rst``)
     - clock tree; clock check passes on the estimate (53.6 ps skew, 340.5 ps insertion)
     - +54.6
     - 0
     - +5.7 fast
     - not routed
     - not routed
     - 7,582.0
   * - ``NUM_CAND`` = 4, ``make route`` on the same placement (``route_first.rst``)
     - detailed routing fails
     - +76.7 on global routes
     - 0
     - +11.0 fast, global routes
     - 0
     - 4,581
     - not reported
   * - floorplan with the router's fixes, LVT clock tree (``signoff_first.rst``)
     - GDS; whole sign-off, 20 checks pass, 9 fail; clock check misses insertion (365.4 ps)
     - +152.1
     - 0
     - +6.4 fast
     - 0
     - 0
     - 8,405.2
   * - SLVT trunk and tree, balanced branches, port buffers, slew repair (``signoff_first.rst``)
     - GDS; clock check passes (264.2 to 319.8 ps, 55.6 ps skew)
     - +149.4
     - 0
     - +16.5 fast
     - 0
     - 0
     - 8,377.7
   * - frozen RTL, bumps on strap crossings, denser top grid, memory clock buffers
       (``signoff_third.rst``)
     - GDS; whole sign-off PASS; layout check fails (minimum at 61.7%)
     - +168.1
     - 0
     - +15.2 fast
     - 0
     - 0
     - 8,260.3
   * - minimum's literal nodes padded, memory buffers on their body's tap (``signoff_fourth.rst``)
     - GDS; whole sign-off and own checks
     - +134.3
     - 0
     - +15.6 fast
     - 0
     - 0
     - 8,288.1
   * - ECO 1 on that database (``eco_first.rst``)
     - GDS; 55 cells added, 5 removed, none moved
     - +134.3
     - 0
     - +15.6 fast
     - 0
     - 0
     - not reported
   * - ECO 2 on ECO 1's database (``eco_first.rst``)
     - GDS; 51 cells added, 1 removed, none moved
     - +134.3
     - 0
     - +15.6 fast
     - 0
     - 0
     - not reported
   * - ``NUM_CAND`` = 6 on the four-candidate RTL freeze, core 349.002 x 279.180 um (``signoff_six.rst``)
     - GDS; partial sign-off of timing, clocks and IR passes (+146.4 ps, +11.6 ps hold, 2.14% drop)
     - +124.7
     - 0
     - +11.1 fast
     - 0
     - 0
     - 8,716.0
   * - ``NUM_CAND`` = 6 re-frozen, core 349.326 x 279.450 um (``signoff_six.rst``)
     - GDS; whole sign-off PASS, own checks pass
     - +156.6
     - 0
     - +10.0 fast
     - 0
     - 0
     - 8,747.6
   * - ECO 1 on the six-candidate base, compares in E2 (``eco_six.rst``)
     - GDS; 116 cells added, 7 removed, none moved; E2 short of its 120 ps
     - +27.2
     - 0
     - +10.2 fast
     - 0
     - 0
     - not reported
   * - ECO 1, compares registered from E1 (``eco_six.rst``)
     - GDS; 130 cells added, 7 removed, none moved
     - +156.6
     - 0
     - +8.8 fast
     - 0
     - 0
     - not reported
   * - ECO 2 on that database (``eco_six.rst``)
     - GDS; 63 cells added, 1 removed, none moved
     - +155.2
     - 0
     - +8.9 fast
     - 0
     - 0
     - not reported
   * - first release attempt: base from a clean checkout of 102c7a4, ECO 2 at 3754b7e (``release_1_0.rst``)
     - GDS; base SIGNOFF PASS; ECO 2 29 checks pass, ``record`` fails on stale rows
     - +170.7 base, +163.6 ECO 2
     - 0
     - +11.4, +9.8 fast
     - 0
     - 0
     - 8,747.6 base, 8,767.6 ECO 2
   * - release run of 13e66d1: ``make signoff --record`` on a clean checkout, all three revisions (``release_1_0.rst``)
     - GDS; base and ECO 2 SIGNOFF PASS; ECO 1 28 checks pass, ``record`` fails on a stale pending row
     - +170.7 base, +170.6 ECO 1, +163.6 ECO 2
     - 0
     - +11.4, +9.8, +9.8 fast
     - 0
     - 0
     - 8,747.6 base, 8,761.0 ECO 1, 8,767.6 ECO 2
   * - ECO 1 alone, ``make eco1-signoff --record`` at a7b2482 in that checkout (``release_1_0.rst``)
     - GDS; ECO 1 SIGNOFF PASS, 28 checks
     - +170.6
     - 0
     - +9.8 fast
     - 0
     - 0
     - 8,761.0
   * - release 1.0: ``make signoff --record`` on a clean checkout of 23466e1, all three revisions (``release_1_0.rst``)
     - GDS; base, ECO 1 and ECO 2 SIGNOFF PASS, own checks pass
     - +170.7 base, +170.6 ECO 1, +163.6 ECO 2
     - 0
     - +11.4, +9.8, +9.8 fast
     - 0
     - 0
     - 8,747.6 base, 8,761.0 ECO 1, 8,767.6 ECO 2
   * - compact derivative, first outline 80,243.9 um² at 6d3f193 (``compact_first.rst``)
     - GDS; SIGNOFF PASS, 28 checks
     - +185.8 sign-off, +170.6 flow
     - 0
     - +14.5 fast
     - 0
     - 0
     - 8,704.7
   * - compact trial, 66,521.1 um² (``compact_first.rst``)
     - detailed route
     - +140.7
     - 0
     - +17.9 fast
     - 0
     - 0
     - 8,693.3
   * - compact trial, 62,084.9 um², base grid (``compact_first.rst``)
     - detailed route
     - +107.9
     - 0
     - +20.8 fast
     - 0
     - 0
     - 8,754.1
   * - compact derivative, 62,084.9 um², stronger grid and gates moved, at 290e39d (``compact_first.rst``)
     - GDS; SIGNOFF FAIL, ``drc`` (M7 width)
     - +150.2 sign-off, +136.2 flow
     - 0
     - +12.4 fast
     - 0
     - 0
     - 8,755.9
   * - compact derivative, M7 straps 0.64 um, at 6ac2155 (``compact_first.rst``)
     - GDS; SIGNOFF FAIL, ``electrical`` (scan-enable slew)
     - +135.6 sign-off, +130.7 flow
     - 0
     - +10.7 fast
     - 0
     - 0
     - 8,752.0
   * - compact derivative, scan-enable tree repaired, at 208e3cb (``compact_first.rst``)
     - GDS; ``slack`` and ``electrical`` pass
     - +134.6 sign-off, +133.8 flow
     - 0
     - +4.1 fast
     - 0
     - 0
     - 8,752.3
   * - compact with spares, first plan, 79 islands, at fafd0c3 (``compact_spares_first.rst``)
     - GDS; SIGNOFF FAIL on ``record`` alone (no rows yet)
     - +150.2 sign-off, +137.8 flow
     - 0
     - +13.6 fast
     - 0
     - 0
     - 8,907.5
   * - compact ECO 1 on it, gates bound in the script's order (``compact_spares_first.rst``)
     - GDS, metal only
     - -178.8 flow
     - not read
     - +16.2 fast
     - 0
     - 0
     - as the start
   * - compact ECO 1 on it, gates in series bound first (``compact_spares_first.rst``)
     - GDS, metal only; ``frozen`` pass
     - +137.8 flow
     - 0
     - +16.3 fast
     - 0
     - 0
     - as the start
   * - compact with spares, 97 islands, trial at e0f5b28 (``compact_spares_first.rst``)
     - GDS; 11 router violations, then 0 with islands clear of pin edges
     - +168.4 flow
     - 0
     - +15.3 fast
     - 0
     - 0
     - 8,967.8 (flow)
   * - release 1.2: ``make compact-eco-signoff SIGNOFF_ARGS=--record`` on a clean checkout of deeb37a (``release_1_2.rst``)
     - GDS; spares, ECO 1 and ECO 2 SIGNOFF PASS, own checks pass
     - +179.2 sign-off at each level, +168.4 flow
     - 0
     - +14.0, +13.9, +13.9 fast, sign-off
     - 0
     - 0
     - 8,967.8, the same in both revisions
   * - base on the mended RTL, flow unchanged, at 092ebbb (``mend_ports.rst``)
     - GDS; clock check fails, insertion 354.1 ps
     - +127.3
     - 0
     - +11.8 fast
     - 0
     - 0
     - 8,736.7
   * - base, trunk repeater, SLVT memory buffers, no aisle tap buffer, at 4ce17e8 (``mend_ports.rst``)
     - GDS; clock check passes, 270.3 to 333.4 ps
     - +148.9
     - 0
     - +15.0 fast
     - 0
     - 0
     - 8,709.8
   * - ECO 1 and ECO 2 on that base (``mend_ports.rst``)
     - GDS; 130 and 63 cells added, none moved
     - +148.9, +148.9
     - 0
     - +12.8, +12.6 fast
     - 0
     - 0
     - not reported
   * - compact derivative on the mended RTL, at 4ce17e8 (``mend_ports.rst``)
     - GDS; clock check passes, 225.7 to 299.0 ps
     - +80.5
     - 0
     - +21.0 fast
     - 0
     - 0
     - 8,697.9
   * - compact with spares, and ECO 1 and ECO 2 bound to it, at 4ce17e8 (``mend_ports.rst``)
     - GDS, the revisions metal only
     - +132.5 at each level
     - 0
     - +19.2, +19.2, +10.1 fast
     - 0
     - 0
     - 8,952.6, the same in both revisions
   * - release 1.3: ``make compact-eco-signoff``, ``compact-signoff`` and ``signoff-base`` with ``--record`` on a clean checkout of 4ce17e8 (``release_1_3.rst``)
     - GDS; compact, spares, compact ECO 1, compact ECO 2 and base SIGNOFF PASS, own checks pass
     - +103.0 compact, +142.7 spares and both revisions, +164.7 base, sign-off
     - 0
     - +16.0, +18.0, +18.1, +9.5, +10.9 fast, sign-off
     - 0
     - 0
     - 8,697.9 compact, 8,952.6 spares, 8,709.8 base
   * - release 1.3: ``make eco1-signoff`` and ``eco2-signoff`` with ``--record`` in that checkout (``release_1_3.rst``)
     - GDS; ECO 1 and ECO 2 SIGNOFF PASS, own checks pass
     - +164.7 at both, sign-off
     - 0
     - +10.1, +11.0 fast, sign-off
     - 0
     - 0
     - 8,723.2 ECO 1, 8,729.8 ECO 2
