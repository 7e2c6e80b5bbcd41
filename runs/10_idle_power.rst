Idle power: clock gates and threshold swaps
===========================================

The idle-power check (``make check-idle-power``) simulates the testbench's idle and workload runs on the
final netlist, dumps the activity of each window, and sets the idle window's standard-cell power against
the workload's, at SS (the limit of 15%) and at TT.

The first measurement, on the layout of 4f05ca6, read 26.7% at SS. Of the 7.46 mW spent idle, 2.64 mW
were the clock pins of 2,475 flops on the free clock, 1.59 mW the leaf buffers in front of them, 1.22 mW
the 60 macro clock pins, and 1.60 mW leakage. The valid and not-recently-used bits (1,548 flops) took
2.31 mW, the event counters and snapshot copies 0.77 mW and the MBIST unit 0.51 mW. The gated branches
(way registers, queue, fill buffer, request stage) already drew under 0.1 mW.

Commit cc25591 gives each set of the line state, each event counter, the snapshot registers and the MBIST
unit a clock gate, leaving 157 core flops on the free clock. Idle power fell to 3.50 mW, but full load
fell too, because the workload now clocks only the sets it touches, and the ratio read 15.3%. A third of
what was left was leakage, most of it in SLVT cells.

The ECO stage then moves slack-rich SLVT cells to RVT on the extracted wires (commit b2a030e). The
layout tool's own power recovery was tried first: it repaired on global-route estimates, found ends under
the margin, took its changes back and left 3,947 nets without detailed wires. A swap of threshold keeps
the cell's outline and pins, so the wires stay. Of 4,182 cells with more than 80 ps of slack, 4,082 kept
RVT; the rest lay on paths under the 20 ps margin or at pins over 288 ps of slew. A first version that
swapped on global-route estimates, before detailed routing, ended at -25.1 ps and 39 pins over the slew
limit once extracted, and was dropped.

.. list-table::
   :header-rows: 1

   * - Layout
     - Idle at SS (mW)
     - Full at SS (mW)
     - Ratio at SS
     - Ratio at TT
   * - 4f05ca6, before the gates
     - 7.46
     - 27.97
     - 26.7%
     - 23.1%
   * - 5b0b95b, gates
     - 3.50
     - 22.88
     - 15.3%
     - 11.2%
   * - ECO with threshold swaps (``uopc-eco`` build)
     - 3.20
     - 22.44
     - 14.3%
     - 11.1%

Every pin was annotated in each window. After the swaps, setup slack in the flow's report is +20.2 ps at
SS and hold +11.9 ps at FF, with the worst slew 288 ps against 320 ps. The margin to the limit is small:
the 60 macro clock pins, which stay clocked while the cache is idle, draw about a third of the idle power,
and gating them is the next step if the margin must grow.
