First whole sign-off run
========================

``signoff run signoff/uopc.toml`` (run ``full1``, 6 cores) judged the first routed layout, before the ECO
stage existed, in the modes ``func``, ``mbist`` and ``shift`` at SS, TT and FF. It was stopped after 116 minutes, with no verdict, while its timing audits
(``sdc``, ``constrained``, ``exceptions`` and ``clocks``) were still tracing paths between ``clk`` and
``pclk``. Gate-level simulation, the RTL comparison, the goals and the record were not reached.

::

   FAIL  structure    fail latch: 2 latches not listed: scan_lockup_0, scan_lockup_1
                      fail unread_input: inv_addr[0] ... inv_addr[4]
   FAIL  crossings    fail unlisted/func: 301 crossings with no [[crossing]] entry
   FAIL  electrical   fail slew/func/SS: 78 pins over; worst rebuffer1431/A 0.475 ns (at most 0.32)
   FAIL  ir           fail drop/VDD: 15.182 % (at most 3), 106 mV at g_way[3].u_tag.u_ram
                      fail drop/VSS: 16.72 % (at most 3), 117 mV at g_way[3].u_len.u_ram
   PASS  slack 54 of 54, corners, routing, drc, lvs, equiv, bench, coverage, mutants, power, grid,
         macros, placement, size, design, lock

The lockup latches and the unused byte offset of ``inv_addr`` are intended and now stand under
``[[allow]]`` with their reasons. The crossings are the two reset synchronizers, the four-phase command
handshake, the enable bit, the held command code and the snapshot words, now listed by scheme; a run of
``crossings`` and ``structure`` alone then passed (10 of 10 and 7 of 7). The slew misses were all on the
scan-enable tree and were fixed by the ECO stage (:doc:`07_eco_slew`).

The static drop is the grid's. Every tag and length macro in the band is at least 95 mV below the supply,
and standard cells near them lose up to 50 mV. The band's M5 straps are 0.12 um wide, the stacks from
M5 to the M8 mesh hold at most 2 x 2 cuts, and a tag macro, 8.36 um wide, is crossed by one or two of
those straps only. Wider straps over the band and the macros and fuller stacks to the mesh are the next
grid run. Power and drop rest on the stated macro power and are estimates.

Mutants passed their bars with five survivors (in the length wrapper's enable mux, the reset value of the
revalidation snapshot, the command state on an abandoned request, the MBIST write enable and the MBIST
checker state), which are being answered with better tests. DRC ran the kit's deck on 171 of 851 windows.

The run's files changed under it: the ECO stage rewrote the final layout while the deck checks were still
running, so the DRC verdict rests on a mix of the two layouts. The checks that the ECO touches were run
again on its layout (:doc:`07_eco_slew`).
