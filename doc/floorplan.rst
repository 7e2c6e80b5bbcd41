.. _doc-floorplan:

Floorplan
=========

The floorplan follows a lookup. Requests enter on the north edge, all 48 macros are read at once,
the 12 ways meet in a logic band across the middle of the block, and the result leaves on the
south edge. The figures below are the planned sizes.

Outline
-------

The core is a rectangle 1.6 times wider than tall at 62% starting utilization. The first estimate
put it near 370 x 232 um (:ref:`spec-die`). Fixed at RTL freeze (:ref:`spec-freeze`), it is
358.72 x 224.10 um inside a die of 363.04 x 228.42 um, at 62.1%.

Macros
------

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Group
     - Macros
     - Place
   * - north rows
     - data 0 and data 1 of ways 0 to 7, four ways to a row
     - two rows along the north edge
   * - south row
     - data 0 and data 1 of ways 8 to 11
     - one row along the south edge
   * - band
     - the 12 tag and 12 length macros
     - mirrored pairs at the middle of the band, beside the hit logic

Each row is ordered by field, not by way. The four data 0 macros of its ways stand in two pairs in
the west half and the four data 1 macros in two pairs in the east half. The rows hold no tag or
length macro, which keeps a row at 8 x 33.25 + 4 x 14 = 322 um inside the 358.7 um core with room
for halos.

Every macro pin is on the macro's west face on M4, and M1 to M4 are blocked over the macros, so the
macros are never rotated. They stand in mirrored pairs, the MY macro on the west and the R0 macro on
the east, facing a shared vertical pin channel about 14 um wide. Their signals leave the channel
vertically on M5 and M7, which give 36 tracks per um against 16 on M6, the only horizontal layer
over a macro.

Logic band
----------

A band about 80 um tall runs from west to east between the north rows and the south row, where all
12 ways meet. The three macro rows take 3 x 46.8 = 140 um of the height, which leaves about 12 um
for halos beside the band.

The way registers, way mux and result queue are bit-sliced in the band, each slice under its own
field. Micro-op slots 0 to 3 gather in the west half and the rest in the east half, and only the
way selects and control cross the middle. The busiest vertical line through the band is then
crossed by about 1,800 nets, against about 2,900 horizontal tracks (80 um of M4 at 48 nm and of M6
at 64 nm), 61%.

The L3 cycle stays within the band, and the long wires from the rows fall into the L2 cycle
(:ref:`spec-budget`). The register file, MBIST sequencer and reset logic sit at the band's west end
beside the APB and scan pins.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 15 60 25

   * - Edge
     - Interfaces
     - Pins
   * - north
     - lookup, fill, invalidate
     - 716
   * - south
     - delivery
     - 596
   * - west
     - APB, scan, clocks and resets
     - 122
   * - east
     - none
     - 0

Routing and power
-----------------

Signals route on M1 to M7. M8 and M9 carry power only.

The grid has rails on M1 and M2 and M5 straps of 0.12 um at a 5.4 um pitch for each net, which run
over the band and over the data macros and tap the macros' M4 supply pins. The tag and length macros
draw several milliamperes each through a small face, so each has straps of its own, 0.216 um wide at a
2.16 um pitch. The M8 mesh has straps of 1.6 um at a 5.4 um pitch and the M9 mesh at 10.8 um, and the
M9 straps are the block's supply pins. Every M5 strap is stacked to each M8 strap of its net that
crosses it. The stacks are at most two cuts wide, and those of the band straps one cut tall, to keep M6
and M7 tracks free. The M8 mesh is aligned to the tag macros, because the band straps stop where the
band macros' own straps begin, and an end under the edge of an M8 strap would get a partial stack that
breaks the M5 rules. ``flow/pdn.tcl`` stops if any such end lies within 0.05 um of an M8 strap.

The static IR drop limit is 3% on each rail. The macros carry no power model, and the grid is sized
for these full-load estimates. Sign-off adds each macro's Liberty internal power to them, which on the
workload more than doubles the macros' share, and the drop is judged with both.

.. list-table::
   :header-rows: 1
   :widths: 40 15 20 25

   * - Macro
     - Count
     - Each (mW)
     - Total (mW)
   * - ``fakeram7_64x256``
     - 24
     - 3.0
     - 72.0
   * - ``fakeregfile_64x64``
     - 12
     - 1.2
     - 14.4
   * - ``fakeram7_64x28``
     - 12
     - 0.8
     - 9.6
   * - all macros
     - 48
     -
     - 96.0

Clock
-----

``clk`` enters on the west edge at the band's height and runs on a trunk along the band. The 48
way-register clock gates stand near the trunk, and an idle cache stops the whole tree below them.
The five result-queue gates sit at the same depth, so both ends of the L3 path see the gates'
delay.

Every macro clock pin is a sink of the same tree as the band's registers from the start: 24 data,
12 ``rclk``, 12 ``wclk`` and 12 length pins, each reached through a clock buffer in its pin channel.
The pins sit at the top of the west face, up to 95 um from the band. An unbuffered wire there would
break the 60 ps clock slew limit and add skew against the macros' 50 ps hold. The ``pclk`` tree is
local to the band's west end.
