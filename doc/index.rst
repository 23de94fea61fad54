Einbeck-LZP
===========

Einbeck-LZP is the two-pass optimal Deflate parser of one compression engine, a flat ASAP7 block
with 20 SRAM macros at 800 MHz.

* `Specification <specification.rst>`_
* `Interface <interface.rst>`_
* `Microarchitecture <microarchitecture.rst>`_
* `Floorplan, clocking and power <floorplan.rst>`_
* `Integration <integration.rst>`_
* `Design review <design_review.rst>`_
* `Power by instance <instance_power.rst>`_
