First ECO runs
==============

``make eco1 eco2`` applied ``eco/eco1.patch`` and then ``eco/eco2.patch`` to copies of the
sources, resynthesized each copy for the sign-off's equivalence check, and ran ``eco/eco1.tcl`` on
the base's routed database and ``eco/eco2.tcl`` on ECO 1's. The base database is the one of
``signoff_fourth.rst``. Both scripts take their nets from the start by name, place each new cell at
the centre of the pins it reaches, and legalise the new cells alone while every cell of the start
is locked. The router then reroutes the nets whose pins changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 1
     - ECO 2
   * - Cells added
     - 55
     - 51, 4 of them flops
   * - Cells removed
     - 5 tie cells
     - 1 (ECO 1's gate on ``prdata[0]``)
   * - Cells of the start moved
     - 0
     - 0
   * - Router violations
     - 0
     - 0
   * - Setup slack, slow corner, flow's extraction
     - +134.3 ps
     - +134.3 ps
   * - Hold slack, fast corner, flow's extraction
     - +15.6 ps
     - +15.6 ps
   * - Worst path through the new logic, slow corner
     - +359.2 ps (length compare of the first leaf node into E3)
     - +172.6 ps (into ``far3_block``)
   * - Clock check
     - 260.1 to 314.3 ps, 54.2 ps of skew
     - 260.1 to 316.3 ps, 56.3 ps of skew
   * - Scan shift and four-state reset check of the final netlist
     - pass, 8,277 flops in 17 chains
     - pass, 8,281 flops in 17 chains

E2 and E3 keep their margin for ECO 1: the three length compares feed paths with 359.2, 383.1 and
365.3 ps of setup slack, and the worst E3 path (into ``cost_history``) has 260.6 ps.

Trials
------

The first trial of ECO 1 read the synthesized netlist with a pattern whose quantifiers Tcl made
greedy, so it took the a-side valid input of each node for the tie-break input. The script checks
that the module reads the port at exactly one pin, but the greedy pattern spanned the whole module
and still found one. The parser now splits the module into its instances first. The second trial
named a net and a cell alike (``eco1_leaf0_carry1``), which the sign-off's netlist reader refused.
Nets now end in ``_net``. In the first trial of ECO 2 the flop beside ``ctrl_enable`` led its
chain through a hold buffer, so the script follows the chain through buffers and inverters to the
next scan input. Without a buffer on ``pwdata[1]``, which the base does not read, the new CTRL
flop had 1.5 ps of hold at the fast corner; with one, as every other input has, the revision keeps
the base's hold slack.

On the base layout before the last padding change, the sign-off's equiv check passed on both
revisions against the resynthesized patched RTL, and frozen passed on ECO 2. The equivalence tool
of the flow, run on ECO 1's final netlist against the patched RTL, ended undecided when its budget
of 1,500 s ran out, so the revisions rest on the sign-off's equiv and rtl checks.

ECO 1 sign-off
--------------

``make eco1-signoff SIGNOFF_ARGS=--record`` ran the whole sign-off of
``signoff/einbeck_lzp_eco1.toml`` on the layout above, then the project's own checks. The verdict
was SIGNOFF PASS with 29 checks passed (antenna, rebuilt, levels, faults and record not
applicable). The rtl check proved the final netlist equal to the patched RTL, and the bench ran
every run at REVISION 1. The clock, scan shift and four-state reset checks passed::

    frozen placement       0 changes (the removed tie cells are listed as exceptions)
    goals cells_added      55 (at most 150)
    goals cells_moved      0 (at most 600)
    slack setup/func/SS    0.13278 ns (at least 0)
    slack hold/func/FF     0.012916 ns (at least 0)
    ir drop/VSS            2.3571 % (at most 3)
    mutants control        95 % (at least 70), 19 of 20 caught
    SIGNOFF PASS einbeck_lzp_eco1: 29 passed

The mutants check drew a different sample on the patched sources. Besides the four survivors of
the base's draw (``mutants_first.rst``), one control mutant survived: the condition
``load_word == 3'(symbol / 5)`` held true when ``lzp_huff_dist`` writes a used flag. The
histogram's distance counts arrive in six words in order, and the used flags of the symbols in
the last word are written last in any case, so if the mutation falls on those symbols the flags
end with their right values. That reading of the code was not checked by a run, and no bench was
changed for it, so it stays a listed survivor.

ECO 2 sign-off
--------------

``make eco2-signoff SIGNOFF_ARGS=--record`` ran the whole sign-off of
``signoff/einbeck_lzp_eco2.toml`` on ECO 2's layout, then the project's own checks. The verdict
was SIGNOFF PASS with 29 checks passed. The crossings check found the new held copy of FAR3_DROP
qualified like ENABLE's, the rtl check proved the final netlist equal to the patched RTL, and the
bench ran every run at REVISION 2. The clock check read 260.1 to 316.3 ps and 56.3 ps of skew, and
the scan shift passed through all 17 chains with the four new flops (8,281 flops)::

    frozen clock_tree      0 changes (the four new flops are listed as exceptions)
    goals cells_added      51 (at most 150)
    goals cells_moved      0 (at most 600)
    slack setup/func/SS    0.13384 ns (at least 0)
    slack hold/func/FF     0.013019 ns (at least 0)
    mutants control        100 %, 20 of 20 caught
    SIGNOFF PASS einbeck_lzp_eco2: 29 passed
