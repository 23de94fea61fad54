Release 1.0: sign-off of the base and both ECO revisions
=======================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit 102c7a4 with an empty
``build/``. It rebuilt the base from synthesis to GDS, ran the whole sign-off and the own checks,
then built ECO 1 on the base's routed database and began its sign-off.

Base
----

The base gave SIGNOFF PASS with 27 checks passed (lock not applicable, since a clone has no locked
limits beside it; frozen, antenna, rebuilt, levels, faults and record not applicable), and every
own check passed. Its figures equal those of ``signoff_six.rst`` to the last digit::

    slack setup/func/SS    0.1707 ns (at least 0), cand_valid to u_input.word_data[21]$_DFFE_PP_/D
    slack hold/func/FF     0.011352 ns (at least 0)
    slack setup/shift/SS   0.18488 ns (at least 0)
    clocks slew/func/TT    25.307 ps (at most 60); 0 of 8715 pins over
    ir drop/VDD            2.2157 % (at most 3), drop/VSS 2.165 %
    power total            156.9 mW on the run test=workload,seed=1
    mutants                30 of 30 caught, control 19 of 20
    SIGNOFF PASS einbeck_lzp: 27 passed
    clock check: insertion 283.5 to 343.1 ps, skew 59.6 ps
    scan shift: PASS, 17 chains, 8711 flops, 1155 shifts
    reset x check: PASS

The base's sign-off took 86 minutes, 26 more than in ``signoff_six.rst``, because equivalence
runs of the ECO netlists and the hand-off views were built beside it.

ECO 1 in that run
-----------------

The ECO 1 script on the clone's base gave the same layout as in ``eco_six.rst`` (130 cells added,
7 removed, none moved, 0 router violations, +156.6 ps setup and +8.8 ps hold with the flow's
extraction). Its sign-off failed the ``rtl`` check on 30 registers, because the sign-off's RTL
reader names a two-dimensional unpacked array differently from synthesis (``eco_six.rst``,
Register names in the RTL reader). The run was stopped there, and commit 3754b7e declares the
compares as a packed row for each candidate. That commit changes only ``eco/eco1.patch``, so the
base's sources, scripts and configuration are those of commit 102c7a4.

ECO revisions at commit 3754b7e
-------------------------------

Time allowed no second clean checkout, so both ECO sign-offs ran in the working tree at commit
3754b7e with nothing uncommitted, on databases that make had built from the committed files and
that equal those of the clean checkout (130 and 63 cells, the same slack with the flow's
extraction). Neither run had ``--record``.

ECO 2 passed 29 checks and every own check, and failed ``record`` alone, whose rows in
``runs/signoff.csv`` were those of the four-candidate ECO 2::

    slack setup/func/SS    0.16358 ns (at least 0), cand_valid to u_input.far3_block/D
    slack hold/func/FF     0.009768 ns (at least 0), u_dp.e2_len_at_least[0][3]$_DFF_P_/QN to u_dp.e2_len_m3[2][0]$_DFF_P_/SI
    slack setup/shift/SS   0.15779 ns (at least 0)
    clocks slew/func/TT    29.568 ps (at most 60), u_input.far3_block/CLK; 0 of 8726 pins over
    ir drop/VDD, VSS       2.2173 %, 2.1661 % (at most 3)
    power total            157 mW on the run test=workload,seed=1
    goals cells_added      63 (at most 150), cells_moved 0 (at most 600)
    mutants                30 of 30 caught, control 19 of 20
    fail cell_area_um2: 8767.6, recorded as 8298 (within 166)   (and six more figures)
    SIGNOFF FAIL einbeck_lzp_eco2 (not signed off): 29 passed; failed: record
    clock check: insertion 283.7 to 343.3 ps, skew 59.6 ps
    scan shift: PASS, 17 chains, 8722 flops, 1169 shifts
    reset x check: PASS

The ECO 2 rows of ``runs/signoff.csv`` now hold the figures that this run printed. The worst hold
path runs along the scan chain from one of ECO 1's new flops to the E2 length register that it
follows.

ECO 1 ran its whole sign-off to the end once at 3754b7e. Each of its 25 checks whose lines were
read passed, among them ``rtl``, ``equiv``, ``frozen``, ``slack``, ``clocks``, ``power`` and
``lvs``. Its report and log were then overwritten by a second run of the same target, started by a
dry run of make (``make -n eco1-signoff``): the target's recipe line calls make, so make runs that
line even under ``-n``. A third run was stopped for memory while ECO 2's sign-off ran beside it,
and a fourth had not ended when this record was written. ECO 1's ``record`` rows are still those
of four candidates, so a run without ``--record`` fails that check (``signoff/pending``).

Equivalence of both ECO netlists to their patched RTL: ``make eco1-eqcheck`` and ``make
eco2-eqcheck`` at 3754b7e, both EQUIVALENT (``tools/equivalence_runs.rst``).

Hand-off views
--------------

``make handoff`` at commit 89a49ea built the views of all three revisions in 4 min 18 s at four
threads. Timing with the flow's extraction, from the hand-off reports (setup slow, hold fast)::

    base  func +156.6 / +7.7 ps   shift +170.6 / +7.7 ps
    eco1  func +156.6 / +7.9 ps   shift +170.6 / +7.9 ps
    eco2  func +155.2 / +8.4 ps   shift +146.9 / +8.4 ps
    congestion: 0 overflowing gcells in each

Not run: one ``make signoff`` that signs off all three revisions together.
