ECO of the scan-enable tree
===========================

All 78 pins over the slew limit in run ``full1`` were on the scan-enable tree: 56 scan-enable pins of flops
and clock gates and 22 inputs of repair buffers. The scan stage built the tree from BUFx4 cells, and the
placement stage's setup repair replaced it with chains of small repair buffers while scan_en was held at 0.
Every mode holds scan_en constant by case analysis, so no slew was ever computed on the tree and no repair
step looked at it. The worst driver was a single-strength inverter on a net of 125 um feeding a BUFx5 with
33 loads over another 123 um.

The ECO stage (``flow/eco.tcl``) reads the routed database, frees scan_en from its case analysis, runs
``repair_design`` with a slew margin of 20%, puts the case analysis back, legalizes only the new and
resized cells, reroutes the touched nets incrementally and fills the rows again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``full1``)
     - After (``eco1``)
   * - worst slew at SS
     - 0.475 ns, 78 pins over 0.32 ns
     - 0.270 ns, none over
   * - setup slack, SS
     - met
     - +46.0 ps
   * - hold slack, FF
     - met
     - +7.3 ps
   * - router markers
     - 0
     - 0

The ECO added 26 buffers, resized 89 cells and rerouted 138 nets, with 4 tracks of global-route overflow.
``eco1`` ran ``slack``, ``electrical`` and ``routing`` only; every item passed. The fix belongs upstream,
in placement and routing repair with scan_en free, which would rerun the whole flow.

``eco2`` then ran the layout, deck and drop checks on the ECO layout: structure, crossings, equivalence,
LVS, DRC (171 of 851 windows), placement, grid and macros passed, the workload's power read 312 mW with
the stated macro power (an estimate), and the static drop was unchanged (VDD 15.2%, VSS 16.7%).
