Hand-off abstract on the signal layers
======================================

The requirements keep signals on M1 to M7 and give M8 and M9 to power. The abstract that the
layout tool's writer gives (``write_abstract_lef -bloat_occupied_layers``) blocked the whole die
on every occupied layer, M1 to M9 and the six threshold-voltage implant layers, and gave VDD and
VSS their M9 straps alone, inside the M9 obstruction. ``flow/handoff_layout.tcl`` now rewrites
that file in the same session:

* the obstructions keep M1 to M7, over the whole die, and drop M8, M9 and the implant layers;
* the VDD and VSS pins take every strap that the database's special wires draw on M8 and M9,
  in place of the writer's M9 shapes;
* the session then checks that M1 to M7 are blocked and nothing else, that each signal pin lies
  on M1 to M7, and that each supply pin has exactly the grid's straps on M8 and M9.

``flow/handoff_lef_check.tcl`` then reads the file back in a session of its own, with the kit's
technology LEF alone, and compares the macro that the LEF reader built with the summary in
``logs/abstract.txt``: pin count, blocked layers, and the supply shapes by net and layer.

Runs
----

``make handoff`` in the working tree, on the layouts of all three revisions built from commit
d2b7ff8, rebuilt the abstracts, congestion reports and READMEs in 23 s (the base's abstract had
been rebuilt just before by ``make handoff-base``). Each revision printed::

    handoff abstract: obstructions on M1 M2 M3 M4 M5 M6 M7
    handoff abstract: 392 pins, by layer M5 262 M4 128 M8 2 M9 2
    handoff congestion: 0 overflowing gcells
    handoff lef read back: 392 pins, blocked on M1 M2 M3 M4 M5 M6 M7, 4 supply layers by net as drawn

with 22 VDD and 22 VSS straps on M8, and 27 VDD and 28 VSS straps on M9, in each revision's
``logs/abstract.txt``. The M9 shapes equal the writer's M9 shapes of the former abstract (compared
with ``diff`` on the sorted rectangles of ECO 1's former file).

Bad inputs
----------

Each check was run once on a wrong input, in a scratch folder:

.. list-table::
   :header-rows: 1

   * - Input
     - Check
     - Result
   * - the base abstract with an M8 obstruction added
     - ``handoff_lef_check.tcl``
     - fails: "reads back blocked on M8 M1 M2 M3 M4 M5 M6 M7, not M1 M2 M3 M4 M5 M6 M7"
   * - the base abstract with one VDD strap on M8 left out
     - ``handoff_lef_check.tcl``
     - fails: "reads back with 21 VDD shapes on M8, the grid has 22"
   * - the base abstract without pin ``tok_valid``
     - ``handoff_lef_check.tcl``
     - fails: "reads back with 391 pins, the block has 392"
   * - a copy of ``handoff_layout.tcl`` that gives the supply pins their M9 straps alone
     - the session's own check
     - fails: "gives VDD 27 shapes on M9, the grid has 49 on M8 M9"

Routing into the abstract
-------------------------

``flow/handoff_top_check.tcl`` builds a scratch top in the hand-off rule of each revision: two
instances of the abstract facing across a 20 um channel (MY on the left, R0 on the right), the
platform's tracks, and seven nets from top pins and between the instances into ``cand_data[0]``
(north, M5), ``tok_valid`` (south, M5), ``clk``, ``prdata[0]`` and ``paddr[0]`` (west, M4) of
both. Each origin is moved onto the pins' tracks first. In ``make handoff`` (38 s for all three
revisions) each revision printed::

    handoff top check: origin on the pin tracks, R0 x mod 0.048 = 0.0, y mod 0.048 = 0.0 um
    handoff top check: origin on the pin tracks, MY x mod 0.048 = 0.042, y mod 0.048 = 0.0 um
    handoff top check: origin on the pin tracks, MX x mod 0.048 = 0.0, y mod 0.048 = 0.03 um
    handoff top check: origin on the pin tracks, R180 x mod 0.048 = 0.042, y mod 0.048 = 0.03 um
    handoff top check: 7 nets into pins on the north, south and west edges of an MY and an R0 instance, routed with 0 violations

The router reaches the pins from outside the die although the M1 to M7 obstruction covers them.
Early trials in a scratch folder that set up the top's tracks with the technology LEF's defaults,
not the platform's, left every pin without an access point, for the former and the new abstract
alike; with the platform's tracks both routed clean. The same trials gave the writer's own
abstract with ``-edge_detail 1`` and ``-bloat_factor`` 0, 1 or 10 (real shapes near the edge):
its grown shapes merge neighbouring M5 pins 0.096 um apart into obstructions over the pins, so it
was not taken.

.. list-table::
   :header-rows: 1

   * - Input
     - Check
     - Result
   * - the base abstract with ``cand_data[0]`` moved 12 nm along the edge
     - ``handoff_top_check.tcl``
     - fails: "pin cand_data[100] is off the common track offset of its direction"
   * - the base abstract with ``cand_data[0]`` moved 10 um into the die
     - ``handoff_top_check.tcl``
     - fails in global routing (GRT-0116, congestion), since the pin lies inside the obstruction

Not done
--------

The scratch top routes seven nets, not a full top with 16 instances. The signal pins lie inside
the M1 to M7 obstruction rectangle, as the writer gives them, and the router reaches them from
outside the die only.
