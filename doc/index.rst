Sicklebill-OC
=============

Sicklebill-OC (``uopc``) is the decoded micro-op cache of one core's front end, 64 sets of 12 ways
in 48 SRAM macros, built as one flat ASAP7 block at 901 ps with memory BIST and 16 scan chains.

.. toctree::
   :maxdepth: 2

   spec
   interface
   registers
   mbist_map
   integration
   floorplan
   releases
   design_review
