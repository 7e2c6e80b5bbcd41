First routed layout
===================

The design of commit 7dd2085 (per-macro MBIST pattern flops) with the flop-to-flop scan stitching went from
synthesis to GDS in about 10 minutes on 8 threads. Figures are the flow's own, on extracted wires, in ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold SS
     - Hold FF
     - Other
   * - placement
     - +31.8
     -
     -
     - 50,912 um2 of cells (63%)
   * - clock tree
     - +13.4
     - +23.8
     - +15.0
     - 5,058 hold buffers, 51,500 um2
   * - global route, repaired
     - +17.3
     - +32.2
     - +14.1
     - overflow 9 tracks
   * - detailed route
     - +45.8
     - +17.0
     - +4.6
     - 0 router markers, 52,180 um2 (65%)

The tightest setup paths are the delivery outputs (``u_queue.read_slot[4]`` to ``dlv_uops[333]``, +45.8)
and the L3 cycle (way register to queue flop, +52.6). Macro inputs have +99 and the macro-to-way-register
cycle +473. The tightest hold is on lookup inputs into the request register at FF (``lkp_addr[13]``,
+4.6).

The clock tree reaches every macro clock pin within 16.6 ps (SS) and 14.5 ps (FF) of the mean register
arrival, with a largest pin slew of 29.8 ps at SS against the limit of 60 ps (design review R6,
``6_route_macro_clock.rpt``). The tree builder put a second buffer behind each macro's own pin-channel buffer,
which the plan did not draw.

Of 75,785 cells without taps and fill, 11,529 are hold buffers, 9,090 of them on scan-input paths, because
chains are stitched by location and not by clock-tree leaf. 18.6% of the cells are SLVT.
