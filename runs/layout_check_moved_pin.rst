Layout check on a floorplan with a moved pin
============================================

``scripts/check_layout.tcl`` was run on the floorplan of the full RTL, and then on a copy of
that floorplan written as DEF with ``cand_data[5]`` moved from the north edge over the aisle to
the west edge (x 0, y 100 um). The clean floorplan passed::

    layout check (floorplan): aspect 1.250; utilization 46.0%; 10 strips, 6 windows, 20 macros;
    4 back-to-back gaps, 4 channels; 392 ports by edge
    layout check (floorplan): clean

The copy with the moved pin failed, with exit code 1::

    FAULT port cand_data[5] is not on the north edge over the aisle
    Error: check_layout.tcl, 298 layout check (floorplan): 1 faults

The run also showed that a DEF carries the blockages that the check reads (the back-to-back
gaps and channels were found in it). The routing layers are held in the database only, so the
placed stage is checked from the .odb.

Two faults of the check itself were found on the clean layout first and fixed: the choice
strips were said not to face the aisle, because the window columns reach 1.3 um into the
strips' height (the clearance is now taken over the middle 80% of a macro's height), and scan
chains were reported broken where timing-driven placement had put inverter pairs and clock
inverters (``CKINVDCx16``) into them, and where a chain flop also drives an output port.
