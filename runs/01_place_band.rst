Placement with a region for the way registers
=============================================

The first placement put the 7,248 way registers in a placement region over the logic band. The layout tool
closes a region that holds cells to every other cell, so the rest of the logic was pushed into the pin
channels between the data macros. One inner channel received 4,516 cells, the wire length reached 3.5 m and
30% of the die was over its routing capacity in the estimate.

The region was removed. Instead the data pin channels are held to 25% density during global placement, with
routability-driven placement, and the tap cells under those blockages are taken out before legalization. The
next run kept the band's logic in the band.

.. list-table::
   :header-rows: 1

   * - Run
     - Wire length
     - Congested die area
   * - region over the band
     - 3.5 m
     - 30%
   * - sparse channels, no region
     - 1.91 m (after trial global route)
     - 0.8% above 100%

The same runs found that timing repair looked at the ``func`` mode only, which left the MBIST write data to
the macros 441 ps short in ``mbist`` mode. Placement now repairs both modes together.
