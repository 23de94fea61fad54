Mended ports and crossings, layouts of every level
==================================================

Three faults of the RTL broke rules of the Interface chapter at every level: BLOCKS read the old
count for one edge after STATUS.RESET rose, a core reset let the status crossing's held copy be
loaded again while the APB side could be taking it, and a short block that ended a stream let a
cost build displace the final build of the block three before it by 402 cycles (design review,
findings 67 to 69). Commit 092ebbb mends each at its cause, with a unit-bench test that failed
before the mend, and 27e111d closes a window of the third mend that a review of the change found.
Every level was then laid out again in the working tree and judged with the flow's own extraction
and the project's clock check. The figures here are the flow's; the sign-off runs are recorded
separately.

Mends and their tests
---------------------

``make unit`` now runs every unit bench and every test of the scheduler's bench, and CI runs it.

.. list-table::
   :header-rows: 1

   * - Fault
     - Test
     - Before the mend
     - After
   * - BLOCKS during a core reset
     - register-file bench, BLOCKS and STATUS read back to back through 100 core resets of
       8 ``pclk`` periods
     - 3 to 5 reads a seed returned the old count 4.1 to 4.2 ``pclk`` periods after the fall
       (seeds 1 to 5)
     - pass, seeds 1 to 5
   * - Held copy reloaded in a core reset
     - register-file bench, age of the held copy at every load of the APB copy, and 200 core
       resets at random phases of the status rounds
     - loads 0.03 to 9.9 ns after the copy changed (seeds 1 to 3)
     - pass, seeds 1 to 5
   * - Final build displaced by a far cost build
     - scheduler bench, test stream_end
     - blocks 3, 8 and 13 completed 7,897 cycles after their first positions, block 0 after 7,495
     - pass

The review of the change (finding 1 of its report) showed that a final build still waited a few
cycles when a pass three blocks after it had just taken its last position: with a stream end of
161 to 166 positions the whole design completed a full block 7,503 cycles after its first position
and two full blocks 2,296 cycles apart. Outside a pass the admission now also holds when the ended
pass is three or more blocks after the final build. A sweep of the scheduler bench over stream ends
of 1 to 2,047 positions after four full blocks failed at 161 to 165 before 27e111d and nowhere
after it. The scheduler bench had taken its planned block lengths in the reset cycles, which
shifted the plan of stream_end; the plan is now indexed by block, and stream_end includes a stream
end of 163 positions. The review's other findings were in the documents (admission while a far
pass ends, ENABLE as a condition of the 7,497-cycle bound, the wording of the status crossing),
which now state the rules as built.

The sign-off's bench, coverage and mutant checks passed on the mended RTL (``signoff run
signoff/einbeck_lzp.toml --only lock,design,bench,coverage,mutants``), with the same figures as
before: ``block_cycles`` 2,290, ``tokens_ahead`` 619, ``latency_block_cycles`` 2,294 and
``hold_block_cycles`` 2,512, and control mutant 91 the only survivor, as in every earlier run.

ECO or new run
--------------

The requirements fix the base netlist, macro placement, grid and clock tree once the netlist is
frozen, and allow each ECO up to 150 added and 600 moved cells. Laid out as an ECO on each handed
over level, the mends would keep those layouts: the base with the scheduler's start logic rebuilt
from its registers, since the synthesized netlist keeps only register names and synthesis merged
the starts into the block counters, and the spares stepping with every gate of it bound to spares.
The faults are in the base's own function, not in a change asked for as an ECO, so the RTL is
mended in place and the netlist is frozen again at the mended RTL, as it was for the six-candidate
change. Every level is built by its own make rules from that RTL: the base, ECO 1 and ECO 2 as
scripts on the new base database, the compact derivative, the spares level, and ECO 1 and ECO 2 as
metal-only changes of the new spares level. The scripts of the earlier ECOs and metal changes are
the ones that run now, so none is left out of the build. The figures below favour the new run at
the base, whose insertion margin grows from 6.9 to 16.6 ps.

Base clock tree
---------------

The first new run of the base with the flow unchanged met timing (+127.3 ps of setup, +11.8 ps of
hold at the fast corner, no overflow, no router violation) but missed the insertion limit:

::

    clock check: insertion 297.8 to 354.1 ps, skew 56.3 ps
    clock check: clk, 9384 pins in the tree, worst slew 183.8 ps at clock_trunk_aisle_buffer/A
    clock check FAULT: insertion 354.1 ps over 350.0 ps at u_choice.g_bank\[0\].u_sram.u_macro/clk

The released base had met it by 6.9 ps with the same tree. Three causes were read from the clock
paths, and each change below was judged on the routed layout.

* The pin's buffer drove both trunk branches over about 280 um of wire. The compact derivative's
  repeater halfway to the band centre now serves the base too: the aisle buffer's slew fell under
  90 ps, but the insertion only to 350.8 ps.
* The memory buffers, whose inputs the tree builder balances with the registers, were LVT and
  added 33 ps behind the latest register. In SLVT the memories no longer came last, and the
  latest pin was a builder register at the aisle's foot at 349.3 ps.
* That register's clock ran from the aisle buffer at the foot up to a tap buffer halfway up the
  aisle, whose output drove the tree builder's own root buffer 30 um further, and back down: the
  aisle's 1,541 registers all came at 342 to 349 ps, the band's at 326 to 339. Moving the lower
  half of the aisle to the band's tap put the strips' memory buffers on the band's tree too (a
  memory belongs to the region that its body stands in), and the band's tree reached 500 ps; that
  trial was dropped. Taking the tap buffer out, so that the aisle buffer drives the aisle's tree,
  brought the aisle to 318 to 325 ps and the latest pin to a cost-table register at 333.4 ps.

.. list-table::
   :header-rows: 1

   * - Base run
     - Setup, slow (ps)
     - Hold, fast (ps)
     - Insertion (ps)
     - Skew (ps)
   * - flow unchanged
     - +127.3
     - +11.8
     - 297.8 to 354.1
     - 56.3
   * - trunk repeater
     - +145.7
     - +14.7
     - 294.3 to 350.8
     - 56.6
   * - and SLVT memory buffers
     - +145.0
     - +10.7
     - 292.5 to 349.3
     - 56.7
   * - and the lower aisle on the band's tap (dropped)
     - +89.1
     - +16.5
     - 264.9 to 511.7
     - 246.9
   * - repeater, SLVT memory buffers, no aisle tap buffer
     - +148.9
     - +15.0
     - 270.3 to 333.4
     - 63.2

The same tree serves the compact outlines, whose trunk already had the repeater.

Every level
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, slow (ps)
     - Hold, fast (ps)
     - Insertion (ps)
     - Skew (ps)
     - Change
   * - base
     - +148.9
     - +15.0
     - 270.3 to 333.4
     - 63.2
     -
   * - ECO 1
     - +148.9
     - +12.8
     -
     -
     - 130 cells added, 7 removed, 0 moved
   * - ECO 2
     - +148.9
     - +12.6
     -
     -
     - 63 added, 1 removed, 0 moved
   * - compact derivative
     - +80.5
     - +21.0
     - 225.7 to 299.0
     - 73.3
     -
   * - compact with spares
     - +132.5
     - +19.2
     - 230.0 to 280.1
     - 50.1
     -
   * - compact ECO 1
     - +132.5
     - +19.2
     -
     -
     - metal only, 139 bindings, V1 to V6 and M1 to M7 changed
   * - compact ECO 2
     - +132.5
     - +10.1
     -
     -
     - metal only, 112 bindings, V1 to V6 and M1 to M7 changed

Every layout routed with no overflow and no router violation. The compact derivative's worst path
runs inside the builder (``u_huff.scan_rank_dist_q`` to ``u_huff.lengths_q[18]``), whose capture
clock comes 38 ps before its launch clock; the release 1.1 layout had +133.8 ps. The spares
level's first run with the earlier tree read +149.1 ps, +14.7 ps and 250.3 to 302.1 ps.

Checks on these layouts
-----------------------

In the working tree, on the layouts above:

* ``make final-eqcheck`` (base and spares level), ``make eco1-eqcheck``, ``make eco2-eqcheck`` and
  ``make compact-eco1-eqcheck`` gave EQUIVALENT.
* ``make signoff-checks`` on the base, ``make eco1-checks`` and ``make eco2-checks`` passed: the
  clock check at both corners and modes, scan shift through all 17 chains (8,710 flops on the
  base) and the four-state reset of the final netlist, and the base's layout check.
* ``make clock-check`` passed on the compact derivative and the spares level with the 100 ps slew
  limit.
* ``signoff run signoff/einbeck_lzp.toml --only slack,electrical,clocks,crossings`` passed on the
  base in 22 minutes, with +164.7 ps of setup and +10.9 ps of hold at the fast corner.
* With the flow's extraction at the slow corner, the base's worst input path, into the candidate
  word register, has +181.1 ps, and its worst output path (``tok_data[3]``) +284.5 ps.

No whole sign-off ran on these layouts in the working tree. Antennas are unjudged, since the kit
has no rules.
