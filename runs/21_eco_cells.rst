Release 1.2: the ECO's added cells
==================================

The whole sign-off run ``eco3`` of the ECO's layout at commit bdf7f1e failed only the ECO's own target of
added cells, with 1,160 against at most 958, twice the 479 cells that the patch synthesizes to. This
record traces where the cells came from, and gives the layout of commit b9b8e7e, which adds 781.

Cause
-----

The ECO's log and the names of the added cells in the final DEF split the 1,160 as follows:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Added cells
     - Commit bdf7f1e
     - Limit 60 ps (handed over)
     - Limit 100 ps
   * - patched cells, 51 of them flops, and the renamed fill drop flop
     - 480
     - 480
     - 480
   * - clock leaf buffers of the new flops
     - 4
     - 4
     - 4
   * - buffers between a base net and its new loads
     - 272
     - 78
     - 148
   * - design repair (slew, load and fanout)
     - 185
     - 104
     - 100
   * - timing repair, setup and hold
     - 219
     - 115
     - 183
   * - total
     - 1,160
     - 781
     - 915

Two causes stood out. The script put a buffer ahead of the new loads of every base net that the netlist
change loaded, 272 nets, whatever their slack. On the extracted base wires, 194 of those nets had 60 ps or
more to spare at their driver. And 90 of the 185 design repair buffers sat on base nets that the change
had left as they were, 72 of them on nets into the macros. The repair reads
those nets from their global-route estimates, which put them over the slew limit, while their extracted
wires meet it (the base passed sign-off with them).

Fix
---

The ECO script now extracts the base's wires before the change and reads each net's slack at its driver.
A net with 60 ps or more is loaded directly. Nets whose pins did not change are held out of the design
repair. Hold repair may use the kit's delay cells, which gave the same hold with HB cells, most of them
HB1xp67, in place of BUFx2 and BUFx4 (114 cells before, 115 now, in less area). The overflow guard after the timing repair is
now the ECO's own, at 20 tracks. The first run with the change stopped at the old guard, with 9 tracks
against 8, on the same edges where commit bdf7f1e's 7 tracks had routed with no marker (beside the new
logic near x 138 um and on kept base wires near x 182 um). The same run with the new guard routed with no
marker and repeated the first run's figures up to the stop.

A new load on a base net with slack to spare still cost some nets more than expected. Measured on the
extracted wires of both layouts, the arrival at the base loads of directly loaded nets rose by up to
80 ps, most on nets driven by a register's QN (SDFHx1), whose weak output meets a long new branch.

The flow's worst path after the repair, and sign-off's at SS, runs from the line-state valid flops to the
fill's way choice. It had +57.2 ps on the base in the flow's timing and has +3.0 ps after the ECO. Two base
gates on it, both under the 60 ps limit, got their buffer, but the buffer stands beside the new loads,
26 and 36 um from the driver, so the base nets carry that wire:

::

   base:  8   15.3   89.5   51.3  714.7 ^ remap27847/Y (AO31x2_ASAP7_75t_SL)
          1    1.3   33.7   23.2  738.0 v remap29863/Y (NOR2x1_ASAP7_75t_SL)
   ECO:   9   23.7  134.1   68.9  735.5 ^ remap27847/Y (AO31x2_ASAP7_75t_SL)
          2    7.0   87.1   61.1  796.6 v remap29863/Y (NOR2x1_ASAP7_75t_SL)

This was found after the sign-off run. A trial then placed each buffer at its driver, in a copy of the
script that is not committed: right after ``insert_buffer``, the new buffer takes its driver's location,
and the legalization that follows moves it to the nearest free site. In the flow it read +12.8 ps at SS and +11.2 ps at FF, with 823 base cells
swapped to SLVT in place of 1,565, and routed with no marker (4 tracks of overflow after the repair). It
added 935 cells, 272 of them in the timing repair, 156 of those setup buffers on the new nets that now
run from the driver. It is neither signed off nor handed over.

A second trial raised the limit to 100 ps and fed the new flops' leaf buffers from a leaf that clocks
registers (the nearest leaf buffer can be one that drives only further leaf buffers, and the first new
leaf clocked its flops at 139 ps at FF, against 233 ps at a chain neighbour). It isolated 148 nets and
added 915 cells, and ended at +3.2 ps at SS, on the new replacement-way registers, with the same hold
(first route at FF: -40.2 ps, against -38.1 ps). No slack was gained for 134 more cells, so the limit
stayed at 60 ps and the leaf choice was taken back.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Flow figure (ECO stage)
     - Commit bdf7f1e
     - Limit 60 ps (handed over)
     - Limit 100 ps
   * - setup at SS, first route and after the repair
     - -308.2, +10.2 ps
     - -294.6, +3.0 ps
     - -291.6, +3.2 ps
   * - hold at FF, first route and after the repair
     - -35.9, +11.2 ps
     - -38.1, +11.2 ps
     - -40.2, +11.2 ps
   * - base cells swapped to SLVT
     - 1,632
     - 1,565
     - 1,626
   * - global route overflow after the change and after the repair
     - 33, 7
     - 27, 9
     - 32, 10
   * - area of cells and macros
     - 51,861 um2
     - 51,826 um2
     - 51,838 um2

Results
-------

The layout that is handed over was built by the ECO stage at commit b9b8e7e into
``build/uopc_eco_s12`` (the code of ``flow/eco_function.tcl`` there equals the commit's, and only its
comments differ), then finished and its views written by the ECO's own make targets.

The whole sign-off run ``eco4`` (``signoff run signoff/uopc_eco.toml -j 7 --record``, with ``build`` and
``sources`` set to that folder) took about 9,200 s and ended with SIGNOFF PASS, 30 checks passed:

::

   PASS  frozen       7 of 7 items passed, 370 s
   PASS  slack        51 of 51 items passed, 1064 s
   PASS  clocks       24 of 24 items passed, 8929 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       1 of 1 items passed, 233 s
   SIGNOFF PASS uopc_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off figure
     - ``eco3``, commit bdf7f1e
     - ``eco4``, commit b9b8e7e
   * - cells added, removed, resized, moved; nets rerouted
     - 1,160, 117, 1,499, 0; 4,961
     - 781, 117, 1,441, 0; 4,130
   * - setup at SS in func and mbist, TT, FF
     - +32.9, +32.9, +156.8, +210.9 ps
     - +13.6, +13.6, +155.7, +210.8 ps
   * - hold at FF, SS, TT
     - +10.7, +27.9, +16.9 ps
     - +10.7, +27.8, +16.9 ps
   * - shift setup at SS
     - +4.89 ns
     - +4.89 ns
   * - clock slew, port skew
     - 33.9, 22.5 ps
     - 33.9, 22.7 ps
   * - static IR drop, worse rail; workload power (estimates)
     - 2.49%; 276.4 mW
     - 2.49% (17.5 mV); 276.4 mW
   * - coverage of lines and branches, mutants (all, control)
     - 99.59%, 98.59%; 93.3%, 90.0%
     - 99.59%, 98.59%; 93.3%, 90.0%

Setup at SS is 19.3 ps under ``eco3``'s and 29.7 ps under the base's, on the path above. The design
description that sign-off reads for the ECO names its RTL, testbench and model under ``build/uopc_eco/src``,
so ``eco4`` read them from there. Those files, with the constraints and tests, were compared with the
layout's own copy by ``diff -r`` and are equal. ``signoff/pending`` is empty.

The own checks on the same layout, in the ECO's copy:

.. list-table::
   :header-rows: 1

   * - Check
     - ECO, commit bdf7f1e
     - ECO, commit b9b8e7e
   * - floorplan and scan chains traced in the layout
     - 16 chains of 858 to 879 flops, 13,785 in all, 2.45% apart
     - the same
   * - scan shift of the final netlist
     - every chain
     - every chain
   * - four-state, without and with a fill on offer through both resets
     - pass, pass
     - pass, pass
   * - macro clock edges in a core reset, in the idle window
     - 0, 0
     - 0, 0
   * - SLVT share of logic cells
     - 7.3% of 71,909
     - 7.2% of 71,530
   * - idle against full standard-cell power, SS and TT
     - 9.9% (2.30 of 23.15 mW), 6.5%
     - 9.9% (2.28 of 23.11 mW), 6.5%
   * - views check, delivery setup at SS, model minus flat
     - -14.3 ps; LEF and pin order equal to the base's
     - -14.3 ps, every item passed; LEF and pin order equal to the base's
   * - equivalence of the final netlist to the patched RTL (flow's proof)
     - EQUIVALENT
     - EQUIVALENT
   * - route check of the ECO (markers, negative slack)
     - 0, none
     - 0, none

The ECO stage was run again from the committed script (``make eco-layout`` into a third folder, 8
threads): its DEF is byte-equal to the layout's.

CI from a fresh clone of commit b9b8e7e, with an empty HOME and 8 threads, beside the sign-off run: 28
passed, 0 failed, 2,052 s.

What was not run: ``make release`` for release 1.2, and ``make signoff`` in one piece. ``make eco`` was
not run again from a clean build folder after commit b9b8e7e.
