Release 1.0: sign-off of the base and both ECO revisions
========================================================

One ``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit 23466e1 with an empty
``build/``. It rebuilt the base from synthesis to GDS and signed it off with the own checks, then
built ECO 1 on the base's routed database and ECO 2 on ECO 1's, and signed off each with its own
checks. It gave SIGNOFF PASS at all three levels, and every own check passed. It took
4 h 28 min of wall time, and its largest process held 25.2 GB.

.. list-table::
   :header-rows: 1

   * - Revision
     - Verdict
     - Own checks
   * - Base
     - SIGNOFF PASS, 27 checks passed
     - clock, scan shift, four-state reset and layout checks pass
   * - ECO 1
     - SIGNOFF PASS, 28 checks passed
     - clock, scan shift and four-state reset checks pass
   * - ECO 2
     - SIGNOFF PASS, 28 checks passed
     - clock, scan shift and four-state reset checks pass

Not applicable in every revision: lock (a clone has no locked limits beside it), antenna (the kit
has no antenna rules), rebuilt, levels, faults and record (``--record`` writes the figures to
``runs/signoff.csv`` and compares nothing); for the base also frozen, since the base freezes
nothing. The verdict lines::

    SIGNOFF PASS einbeck_lzp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS einbeck_lzp_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS einbeck_lzp_eco2: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

and the own checks::

    base  clock check: insertion 283.5 to 343.1 ps, skew 59.6 ps; pass at the slow and the fast corner
    base  scan shift: PASS, 17 chains, 8711 flops, 1155 shifts
    base  reset x check: PASS
    base  layout check (floorplan): clean; layout check (placed): clean
    eco1  clock check: insertion 283.6 to 343.3 ps, skew 59.6 ps; pass at the slow and the fast corner
    eco1  scan shift: PASS, 17 chains, 8718 flops, 1169 shifts
    eco1  reset x check: PASS
    eco2  clock check: insertion 283.7 to 343.3 ps, skew 59.6 ps; pass at the slow and the fast corner
    eco2  scan shift: PASS, 17 chains, 8722 flops, 1169 shifts
    eco2  reset x check: PASS

The clock check measures insertion and skew at the slow corner only. At the fast corner it reads
the slews of the ``clk`` and ``pclk`` trees, which the base's SDC doesn't limit, so its pass there
means that both trees were traced and read (``doc/integration.rst``, Clocks).

make ended with exit 0 (``/usr/bin/time -v``: 4:27:38 elapsed, 26,382,548 kB maximum resident).

Every figure of the three reports equals that of the earlier run of 13e66d1 below, except the
simulator's run time, and ``runs/signoff.csv`` came out unchanged. Commit 23466e1 differs from
13e66d1 in run records, documents, the ECO figures of ``runs/signoff.csv``, the removed
``signoff/pending`` row, ``make final-eqcheck`` (``flow/flow.mk``) and the hand-off's abstract
and its checks (``handoff_lef.rst``). None of them is read by the layout of any revision.

Figures
-------

From each revision's ``build/signoff/<name>/report.json`` of the run of 23466e1, equal to those of
the run of 13e66d1:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO 1
     - ECO 2
   * - setup, ``func``, SS
     - +170.7 ps
     - +170.6 ps
     - +163.6 ps
   * - hold, ``func``, FF
     - +11.4 ps
     - +9.8 ps
     - +9.8 ps
   * - setup, ``shift``, SS
     - +184.9 ps
     - +184.9 ps
     - +157.8 ps
   * - clock-pin slew, TT (limit 60 ps)
     - 25.3 ps
     - 26.5 ps
     - 29.6 ps
   * - static drop, VDD and VSS (limit 3%)
     - 2.22%, 2.17%
     - 2.22%, 2.17%
     - 2.22%, 2.17%
   * - power on ``test=workload,seed=1``, TT
     - 156.9 mW
     - 157.0 mW
     - 157.0 mW
   * - cells added, removed, moved
     -
     - 130, 7, 0
     - 63, 1, 0
   * - standard-cell area
     - 8,747.6 um2
     - 8,761.0 um2
     - 8,767.6 um2
   * - wire length
     - 468,500 um
     - 469,503 um
     - 471,960 um
   * - line and branch coverage
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - mutants, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 19 of 20
   * - block period (limit 2,300 cycles)
     - 2,290
     - 2,290
     - 2,290
   * - clock check: insertion (limit 350 ps), skew (limit 80 ps)
     - 283.5 to 343.1 ps, 59.6 ps
     - 283.6 to 343.3 ps, 59.6 ps
     - 283.7 to 343.3 ps, 59.6 ps
   * - scan shift
     - 17 chains, 8,711 flops
     - 17 chains, 8,718 flops
     - 17 chains, 8,722 flops

Worst paths, from the same reports::

    base  setup/func/SS   0.17070 ns, cand_valid to u_input.word_data[21]$_DFFE_PP_/D
    base  hold/func/FF    0.011352 ns
    eco1  setup/func/SS   0.17061 ns, cand_valid to u_input.word_data[21]$_DFFE_PP_/D
    eco1  hold/func/FF    0.009768 ns, u_dp.e2_len_at_least[0][3]$_DFF_P_/QN to u_dp.e2_len_m3[2][0]$_DFF_P_/SI
    eco2  setup/func/SS   0.16358 ns, cand_valid to u_input.far3_block/D
    eco2  hold/func/FF    0.009768 ns, u_dp.e2_len_at_least[0][3]$_DFF_P_/QN to u_dp.e2_len_m3[2][0]$_DFF_P_/SI
    eco2  setup/shift/SS  0.15779 ns, rst_n to u_dp.read_position[10]$_SDFFE_PP0P_/D

The worst hold path of both ECO revisions runs along the scan chain, from one of ECO 1's new flops
to the E2 length register that it follows. The ECO scripts' own figures (the flow's extraction)
were 130 and 63 cells added, +156.6 and +155.2 ps of setup and +8.8 and +8.9 ps of fast hold, the
same as in ``eco_six.rst``.

Notes that the sign-off printed
-------------------------------

* ``rtl``: "not a full proof: 16 of 28202 compare points rest on 20000 random cycles" (28,223 in
  ECO 1), all registers ``u_huff.u_merge.fetch_tag_q``. ``make final-eqcheck`` proves the base's
  routed netlist equal to the RTL in full, and ``make eco1-eqcheck`` and ``make eco2-eqcheck`` the
  ECO netlists (``tools/equivalence_runs.rst``).
* ``mutants``: control survivor 91 in the base's and ECO 2's draws, the word test of a used flag
  in ``lzp_huff_dist``; ECO 1's draw caught all 20. ``make mutant91-proof`` proves it equivalent in
  use from the first core reset on, with the gaps listed in ``mutants_first.rst``. Neither ECO
  patch touches ``lzp_huff_dist``, ``lzp_huff`` or ``lzp_hist``, whose inputs the proof leaves
  free, so it holds for ECO 2's draw too.
* ``drc``: the deck ran on 209 of the die's 1,044 windows.
* ``slack``, ``power``, ``ir``: paths through the memories, power and drop are estimates, since
  the memories have typical-only views and the specification's power.

Earlier run of 13e66d1
----------------------

The first ``make signoff SIGNOFF_ARGS=--record`` of the release ran on a clean clone of commit
13e66d1 with an empty ``build/``. Commit 13e66d1 has the sources, scripts and configuration of commit 89a49ea; later
commits change documents and run records only, and the two below. The run rebuilt the base from
synthesis to GDS and signed it off with the own checks, then built ECO 1 on the base's routed
database and ECO 2 on ECO 1's, and signed off each with its own checks. It took 4 h 32 min of
wall time, and its largest process held 25.7 GB.

.. list-table::
   :header-rows: 1

   * - Revision
     - Verdict
     - Own checks
   * - Base
     - SIGNOFF PASS, 27 checks passed
     - clock, scan shift, four-state reset and layout checks pass
   * - ECO 1
     - SIGNOFF FAIL, 28 checks passed, ``record`` failed
     - clock, scan shift and four-state reset checks pass
   * - ECO 2
     - SIGNOFF PASS, 28 checks passed
     - clock, scan shift and four-state reset checks pass

Not applicable in every revision: lock (a clone has no locked limits beside it), antenna (the kit
has no antenna rules), rebuilt, levels and faults; for the base also frozen, since the base
freezes nothing. ``record`` is not applicable in the base and ECO 2, because ``--record`` writes
the figures to ``runs/signoff.csv`` and compares nothing.

ECO 1 failed ``record`` alone, on the project's own list of open items::

    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row einbeck_lzp_eco1:record: remove the row
            note: 17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL einbeck_lzp_eco1 (not signed off): 28 passed; failed: record

The row in ``signoff/pending`` held ECO 1's stale four-candidate figures open, and the sign-off
fails a pending row that nothing fails under. Every check on ECO 1's layout passed. Commit a7b2482
removes the row and takes the figures that this run wrote for both ECO revisions into
``runs/signoff.csv``.

ECO 1 after the pending row was removed
---------------------------------------

``make eco1-signoff SIGNOFF_ARGS=--record`` then ran in the same checkout, moved to commit
a7b2482 (``git pull``, nothing uncommitted), on the layouts that the run above had built; make
rebuilt nothing, since no input of ECO 1's layout changed. It took 1 h 32 min::

    PASS  routing      6 of 6 items passed, 5335 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS einbeck_lzp_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    clock check: insertion 283.6 to 343.3 ps, skew 59.6 ps
    scan shift: PASS, 17 chains, 8718 flops, 1169 shifts
    reset x check: PASS

Its figures equal those of the table above (setup +170.6 ps, hold +9.8 ps, shift +184.9 ps, clock
slew 26.5 ps, drop 2.22% and 2.17%, 157.0 mW, 130 cells added and none moved, control mutants 20
of 20), and ``runs/signoff.csv`` came out unchanged.

The run of 23466e1 at the top of this record then gave PASS at all three levels in one
``make signoff``.

Equivalence and hand-off
------------------------

Equivalence of both ECO netlists to their patched RTL: ``make eco1-eqcheck`` and ``make
eco2-eqcheck`` at 3754b7e, both EQUIVALENT; of the base's routed netlist: ``make final-eqcheck``,
EQUIVALENT (``tools/equivalence_runs.rst``).

``make handoff`` at commit 89a49ea built the views of all three revisions in 4 min 18 s at four
threads. Timing with the flow's extraction, from the hand-off reports (setup slow, hold fast)::

    base  func +156.6 / +7.7 ps   shift +170.6 / +7.7 ps
    eco1  func +156.6 / +7.9 ps   shift +170.6 / +7.9 ps
    eco2  func +155.2 / +8.4 ps   shift +146.9 / +8.4 ps
    congestion: 0 overflowing gcells in each

Earlier attempts
----------------

A clean clone of commit 102c7a4 gave the base SIGNOFF PASS with the same figures, and ECO 1 failed
``rtl`` on 30 registers there, because the sign-off's RTL reader names a two-dimensional unpacked
array differently from synthesis (``eco_six.rst``); commit 3754b7e declares the compares as a
packed row for each candidate without changing the layout. At that commit ECO 2 passed 29 checks
in the working tree and failed ``record`` on its four-candidate rows (a run without
``--record``), and one whole run of ECO 1 was overwritten before its report was read: a dry run of
make (``make -n eco1-signoff``) executes the recipe line that calls make.
