Whole sign-off run on the final layout
======================================

``signoff run signoff/uopc.toml -j 8 --record`` (run ``full4``) judged the layout that ``make all`` builds
at commit e5a14b9: the frozen RTL, the new grid, and the ECO stage with its port buffers and threshold
swaps. The build was byte-for-byte equal, DEF and netlist, to the trial build of the same scripts in
another folder. The run took 103 minutes, most of them in the timing audits, beside the CI run of the same
commit, and its figures stand in ``runs/signoff.csv``.

::

   PASS  electrical   19 of 19 items passed
   PASS  slack 54/54, clocks 24/24, sdc 30/30, constrained 26/26, exceptions 3/3, corners 14/14
   PASS  bench 16/16, coverage 3/3, mutants 2/2, gatesim 24/24, rtl 7/7, equiv 6/6, goals 4/4
   PASS  crossings, structure, design, size, placement, grid, macros, power, ir, routing, drc, lvs
   SIGNOFF PASS uopc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``full3``
     - ``full4``
   * - setup slack, SS / TT / FF
     - +44.8 / +164.6 / +218.0 ps
     - +26.4 / +160.0 / +216.0 ps
   * - hold slack, SS / TT / FF
     - +31.5 / +24.2 / +13.7 ps
     - +31.2 / +23.4 / +13.7 ps
   * - static drop
     - 2.50% (17.5 mV)
     - 2.50% (17.5 mV)
   * - power on the workload (estimate)
     - 311.4 mW
     - 311.2 mW
   * - port buffers missing
     - 2
     - 0
   * - SLVT share (own check)
     - 13.5%
     - 7.8%
   * - idle power at SS (own check)
     - 15.3%
     - 14.3%

Setup slack at SS fell by 18 ps because the threshold swaps spend slack down to a 20 ps margin in the
flow's own timing, which read 6 ps less than sign-off. The own checks ran on the same layout and passed:
floorplan and scan targets, scan shift through all 16 chains, the routing gate, the four-state
simulation, the SLVT share, the idle-power ratio and the flow's equivalence proof.
