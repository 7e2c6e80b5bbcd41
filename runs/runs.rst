Runs
====

One row for each run that decided something, newest last. Slacks are in ps at SS (hold at FF), from the
flow's own reports unless the row names a sign-off run. Overflow is in global-route tracks after repair.

.. list-table::
   :header-rows: 1
   :widths: 18 14 10 10 10 12 8 18

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area of cells and macros (um2)
   * - :doc:`01_place_band`, region over the band
     - placement
     - not kept
     -
     -
     - 30% of die congested (estimate)
     -
     -
   * - :doc:`01_place_band`, sparse channels
     - placement
     - +10.9
     - 0
     -
     -
     -
     - 50,875
   * - :doc:`02_mbist_compare`, trial global route
     - global route
     - -21.8
     - -100
     -
     - 1,949
     -
     -
   * - :doc:`03_scan_links`
     - placement
     - +31.8
     - 0
     -
     -
     -
     - 50,912
   * - :doc:`04_route_congestion`, first route after the tree
     - global route
     - -37.5
     -
     - -15.0
     - 1,603
     -
     -
   * - :doc:`05_first_route`
     - detailed route
     - +45.8
     - 0
     - +4.6
     - 9
     - 0
     - 52,180
   * - :doc:`06_signoff_full1`, whole sign-off
     - sign-off
     - met
     - 0
     - met
     -
     - 0
     - 52,180
   * - :doc:`07_eco_slew`, ECO and sign-off ``eco1``
     - ECO, sign-off slack, electrical, routing
     - +46.0
     - 0
     - +7.3
     - 4
     - 0
     - 52,180
   * - :doc:`07_eco_slew`, sign-off ``eco2``
     - sign-off layout, deck and drop checks
     -
     -
     -
     -
     - 0
     - 51,942 (sign-off: 10,733 of cells without fill and taps)
   * - :doc:`08_power_grid`, ``gridA`` judged as ``irA``
     - detailed route, sign-off power and drop
     - +36.3
     - 0
     - +13.9
     - 7
     - 20
     -
   * - :doc:`08_power_grid`, aligned mesh
     - detailed route
     - +58.1
     - 0
     - +8.3
     - 12
     - 0
     -
   * - :doc:`09_signoff_full3`, whole sign-off ``full3``
     - sign-off, FAIL on electrical
     - +44.8
     - 0
     - +13.7
     - 25
     - 0
     - 51,797 (sign-off: 10,588 of cells without fill and taps)
   * - :doc:`10_idle_power`, threshold swaps in the ECO stage
     - ECO
     - +20.2
     - 0
     - +11.9
     - 25
     - 0
     -
   * - :doc:`11_signoff_full4`, whole sign-off ``full4``
     - sign-off, PASS
     - +26.4
     - 0
     - +13.7
     - 25
     - 0
     - 51,797 (sign-off: 10,589 of cells without fill and taps)
   * - :doc:`12_outline_scan_overflow`, exp1 to exp4 at the fixed outline
     - ECO
     - +20.4 to +24.3
     - 0
     - +5.4 to +18.2
     - 8, 4, 3, 7
     - 0
     - 51,501 to 51,841
   * - :doc:`13_signoff_full5`, whole sign-off ``full5``
     - sign-off, PASS
     - +36.1
     - 0
     - +4.3
     - 3
     - 0
     - 51,542
   * - :doc:`14_release_rel1`, release run ``rel1`` of ``make release``
     - sign-off, PASS under the release bars
     - +36.1
     - 0
     - +4.3
     - 3
     - 0
     - 51,542
   * - :doc:`15_release_rel2`, release run ``rel2`` of ``make release``, models held to flat timing
     - sign-off, PASS under the release bars
     - +36.1
     - 0
     - +4.3
     - 3
     - 0
     - 51,542
   * - :doc:`16_macro_clock_gates`, attempt 1, gates beside their pins
     - ECO
     - +21.7
     - 0
     - +14.1
     - 3
     - 0
     - 51,901
   * - :doc:`16_macro_clock_gates`, attempt 2, gates held in the band
     - ECO
     - +24.6
     - 0
     - +13.8
     - 1
     - 0
     - 51,690
   * - :doc:`16_macro_clock_gates`, attempt 3, SLVT to LVT swaps
     - ECO
     - +23.7
     - 0
     - +13.8
     - 1
     - 0
     - 51,690
   * - :doc:`16_macro_clock_gates`, release layout with the frozen pins, whole sign-off ``full6``
     - sign-off, crossings failed, not ended when recorded
     - +28.5
     - 0
     - +19.2
     - 6
     - 0
     - 51,814
   * - :doc:`17_release_rel11`, ``r12``, release 1.1 layout with the stitching correction; sign-off's slack check
     - views, slack and electrical checks
     - +26.6
     - 0
     - +19.1
     - 3
     - 0
     - 51,755
   * - :doc:`17_release_rel11`, ``r12`` ECO again, swaps taken back under 40 ps
     - ECO, sign-off's slack check
     - +26.3
     - 0
     - +19.1
     - 3
     - 0
     - 51,755
   * - :doc:`17_release_rel11`, ``r12`` ECO again, swaps taken back under 55 ps
     - ECO, sign-off's slack check
     - +43.3
     - 0
     - +19.1
     - 3
     - 0
     - 51,755
   * - :doc:`17_release_rel11`, ``rec12``, whole sign-off with ``--record`` on commit 93b8307
     - sign-off, SIGNOFF PASS
     - +43.3
     - 0
     - +19.1
     - 3
     - 0
     - 51,755
   * - :doc:`18_release_rel11`, ``rel11``, ``make release`` of commit cd7819c (release 1.1)
     - sign-off, SIGNOFF PASS under the release bars
     - +43.3
     - 0
     - +19.1
     - 3
     - 0
     - 51,755
   * - :doc:`18_release_rel11`, constraints read again after extraction, swaps taken back under 45 ps
     - ECO, sign-off's slack check
     - +43.3
     - 0
     - +19.1
     - 3
     - 0
     - 51,755
   * - :doc:`18_release_rel11`, ``rec13``, whole sign-off with ``--record`` on commit a978fa1
     - sign-off, SIGNOFF PASS
     - +43.3
     - 0
     - +19.1
     - 3
     - 0
     - 51,755
   * - :doc:`19_eco_way_disable`, functional ECO of release 1.2, the fill's choice copied by the netlist change
     - ECO, first detailed route
     - -642.8
     -
     - +13.4
     - 183 (first route)
     - 0
     -
   * - :doc:`19_eco_way_disable`, ``eco1``, whole sign-off of the ECO's layout at commit 45ca8e6
     - sign-off, SIGNOFF FAIL (frozen, electrical, clocks, bench)
     - +17.6
     - 0
     - +10.7
     - 55 (first route), 3
     - 0
     - 51,828
   * - :doc:`19_eco_way_disable`, ``eco2``, ECO at commit 126c6bd, sign-off's frozen, electrical and slack
     - sign-off ``--only``, all three passed
     - +20.0
     - 0
     - +10.9
     - 29 (first route), 4
     - 0
     - 51,832
   * - :doc:`20_eco_reset_mends`, both mends, turn pointer moved at the tag read
     - ECO detailed route
     - -67.2
     - -503.8
     - -7.3
     - 32, 1
     - 0
     - 51,844
   * - :doc:`20_eco_reset_mends`, second repair after the threshold swaps
     - ECO detailed route
     - -35.8
     - not kept
     - +6.3
     - 32, 4
     - 0
     - not kept
   * - :doc:`20_eco_reset_mends`, turn pointer moved at the write
     - ECO detailed route
     - +6.5
     - 0
     - +10.5
     - 30, 5
     - 0
     - not kept
   * - :doc:`20_eco_reset_mends`, both resets clear the drop, commit 9269610
     - ECO detailed route
     - +10.2
     - 0
     - +11.2
     - 33, 7
     - 0
     - 51,861
   * - :doc:`20_eco_reset_mends`, ``eco3``, ECO at commit bdf7f1e, whole sign-off with ``--record``
     - sign-off, SIGNOFF FAIL (goals: 1,160 cells added, at most 958)
     - +32.9
     - 0
     - +10.7
     - 33, 7
     - 0
     - 51,861
   * - :doc:`21_eco_cells`, isolation under 60 ps, unchanged nets held
     - ECO global route, stopped at the overflow guard (9 tracks, at most 8)
     - not kept
     -
     -
     - 27, 9
     -
     - not kept
   * - :doc:`21_eco_cells`, the same with the ECO's own guard, commit b9b8e7e
     - ECO detailed route
     - +3.0
     - 0
     - +11.2
     - 27, 9
     - 0
     - 51,826
   * - :doc:`21_eco_cells`, isolation under 100 ps, leaves that clock registers
     - ECO detailed route
     - +3.2
     - 0
     - +11.2
     - 32, 10
     - 0
     - 51,838
   * - :doc:`21_eco_cells`, ``eco4``, ECO at commit b9b8e7e, whole sign-off with ``--record``
     - sign-off, SIGNOFF PASS, 30 checks passed (781 cells added, at most 958)
     - +13.6
     - 0
     - +10.7
     - 27, 9
     - 0
     - 51,826
   * - :doc:`21_eco_cells`, after ``eco4``: isolation buffers at their drivers (script not committed)
     - ECO detailed route
     - +12.8
     - 0
     - +11.2
     - 34, 4
     - 0
     - 51,841
   * - :doc:`22_release12_layout`, release 1.2's RTL, first layout
     - global route, stopped at the overflow guard of 8
     - +17.7
     - 0
     - +12.8
     - 9
     -
     -
   * - :doc:`22_release12_layout`, the same with the guard at 12
     - ECO stage; sign-off stopped after structure failed
     - +28.6
     - 0
     - +4.3
     - 9
     - 0
     - 51,732
   * - :doc:`22_release12_layout`, ``rec14``, inverter pairs on old scan links removed, commit 471b7f4
     - sign-off, SIGNOFF PASS, 29 checks passed
     - +30.6
     - 0
     - +5.9
     - 8
     - 0
     - 51,870
