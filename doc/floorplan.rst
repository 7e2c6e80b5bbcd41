.. _doc-floorplan:

Floorplan
=========

The block is laid out along the path of a lookup. Requests enter on the north edge, all 48 macros
are read at once, the 12 ways meet in a logic band across the middle of the block, and results leave
on the south edge. The planned sizes and their derivation are given in :ref:`spec-die`. This note
describes the layout as built, and its figures stand only in the table below, each with its source.

.. list-table:: As built
   :header-rows: 1
   :widths: 22 56 22

   * - Item
     - Figure
     - Source
   * - die
     - 364.608 x 227.88 um (1.600:1)
     - settings, layout
   * - core
     - 360.288 x 223.56 um, 2.16 um inside the die, 62.0% utilization at floorplan
     - settings, floorplan check
   * - data macro rows
     - lower edges at y = 178.70, 131.71 and 2.16 um, pin channels 18.36 um wide
     - layout
   * - logic band
     - y = 48.96 to 131.71 um (82.75 um)
     - layout
   * - tag and length macros
     - x = 64.64 to 299.97 um, y = 76.42 to 104.42 um, tag pin channels 7.2 um wide
     - layout
   * - pins
     - north 716 on M5 over x = 0.8 to 363.7 um, south 596 on M5 over x = 56.7 to 301.5 um, west 122
       on M4 over y = 50.1 to 130.7 um
     - layout
   * - clock trees
     - 1,082 tree buffers, 60 macro clock buffers and 191 clock gates, 60 of them on the macro clock
       pins; macro clock pins within 18.4 ps of the mean register arrival at SS, largest macro clock
       slew 28.3 ps
     - flow report
   * - global route of the flow
     - 8 tracks over the adjusted capacity on 8 gcells
     - flow report
   * - static IR drop
     - 2.49% (17.5 mV) on the worse rail, against 3%
     - sign-off run ``rec14``

The layout is that of release 1.2 at commit 471b7f4, on which the whole sign-off run ``rec14``
recorded its figures. Its die and pins equal those of every earlier release.

Outline and macros
------------------

The die is fixed at RTL freeze (:ref:`spec-freeze`) and written as numbers in the flow's settings.
The macros take about half of the core, so the macro rows decide how its height is shared. The 24
data macros stand in three rows that fill the core's width: ways 0 to 3 along the north edge, ways 4
to 7 below them, and ways 8 to 11 along the south edge. In each row the data 0 macros of its four ways
stand in the west half and the data 1 macros in the east half, in mirrored pairs (MY west, R0 east)
whose pin faces open onto one 18.36 um pin channel. The 12 tag macros form one line of mirrored
pairs at the middle of the band, ways 0 to 5 west of the centre, and the 12 length macros stand in
three stacked pairs at each end of that line. All macro pins lie on one face on M4, so no macro is
rotated. :ref:`doc-mbist-map` lists each macro's instance and place.

Logic band and pins
-------------------

The band between the south row and the inner north row holds the way registers, each under its
field's macros, the way mux, the result queue and the control units, with the register file and the
``pclk`` side of the command crossing at its west end. Its horizontal tracks limit it: the fullest
gcells lie beside the tag and length macros and just under the inner north row. Lookup, fill and
invalidate pins spread over the north edge, delivery pins gather over the middle of the south edge,
and APB, scan, clock and reset pins sit on the west edge within the band's height. Inputs reach the
band through the pin channels and the gap at the centre of the north rows, and delivery crosses the
south row; the port budgets of :ref:`spec-budget` allow for both.

Grid and clock
--------------

Rails on M1 and M2 and vertical M5 straps over the band and the data macros tap the macros' M4
supply pins, with denser straps over the tag and length macros. An M8 and M9 mesh carries power only,
and its M9 straps are the supply pins. The static IR drop and the M5 tracks taken from the band
limit the grid; the drop is judged with the stated macro power (96 mW for the 48 macros, an
estimate), to which sign-off adds each macro's Liberty internal power. ``clk`` enters on the west
edge. One clock gate for each macro's way registers, one for each result-queue entry and one for
each macro clock pin stop an idle cache's clock. A macro clock gate stands in the band below its
macro's pin channel, beyond the sparse strip at the channel's mouth, or beside the pins of a tag or
length macro, and the branch below it runs up the channel to a buffer at the top, beside the pin. The tree is limited by the clock slew
limit and the macros' hold time.
Signals route on M2 to M7. The flow's global route leaves a few tracks over capacity, which detailed
routing clears; the routed and congestion pictures are in the release run record.

.. figure:: uopc_layout.png
   :width: 480

   The release layout without routing: the three data rows, the band with the tag and length line,
   and the pins on the north, south and west edges.
