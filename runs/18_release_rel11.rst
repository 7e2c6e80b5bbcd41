Release run of release 1.1, and the budgets' register in the flow
=================================================================

This record holds the release run of release 1.1 (``rel11``), the cause of the flow's optimism at the
input ports that run record 17 left open, and the whole sign-off run ``rec13`` of the flow with that
cause removed.

Release run
-----------

``make release THREADS=8`` ran once as a new user would: a fresh clone of commit cd7819c, which holds
``rec12``'s ``runs/signoff.csv`` and changes nothing but documents since commit 93b8307, beside the other
checkouts, with ``build/`` a link to an empty folder. It synthesized and laid out the block to GDS and
the hand-off views in about 13 minutes, ran the own checks in about 15, and ended with ``signoff run
signoff/uopc.toml -j 8 --release`` (run ``rel11``), which took about 7,280 s. The whole command took
8,886 s (148 minutes) on 8 threads. A layout trial at 4 threads and the layout and own checks of
``rec13`` (below) ran beside it. It ended:

::

   PASS  exceptions   3 of 3 items passed, 7268 s
   PASS  clocks       24 of 24 items passed, 7268 s
   PASS  sdc          30 of 30 items passed, 7271 s
   PASS  constrained  26 of 26 items passed, 7276 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS uopc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The final DEF is byte-equal to ``rec12``'s (sha256 4a3acc5e...), and its figures equal those of
``runs/signoff.csv``, which the record check compared. The abstract LEF and the pin order file have the
sha256 sums that run record 16 gives for release 1.0.1's (67068ada... and ab374b86...), so the outline,
the pin shapes and the pin order of release 1.0.1 are kept.

.. list-table:: Release 1.0.1 (``rel2``) against release 1.1 (``rel11``)
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Release 1.1
   * - setup at SS, func and mbist (ps)
     - +36.1, +33.4
     - +43.3, +43.3
   * - setup at TT and FF, func (ps)
     - +163.9, +218.6
     - +150.6, +208.4
   * - hold at FF, SS and TT (ps)
     - +4.3, +11.0, +8.6
     - +19.1, +46.0, +30.0
   * - shift setup at SS, hold at FF
     - +4.89 ns, +13.6 ps
     - +4.89 ns, +19.1 ps
   * - port skew of ``clk`` at SS (ps, limit 45.05)
     - 17.5
     - 21.1
   * - static IR drop, VDD and VSS
     - 2.49%
     - 2.49% (17.5 mV), 2.44% (17.1 mV)
   * - workload power, of it in the macros (mW)
     - 311.8, 282.5
     - 276.4, 246.6
   * - synthesized cells
     - 47,856
     - 48,898
   * - idle against full standard-cell power at SS and TT (own check)
     - 14.2% (3.27 of 22.96 mW), 10.9%
     - 9.9% (2.31 of 23.38 mW), 6.1%
   * - block idle power with the macros, SS and TT (own check, mW)
     - 188.6, 188.3
     - 8.5, 7.9
   * - macro clock pin changes in the idle window
     - 480,000
     - 0
   * - SLVT share of logic cells
     - not read
     - 8.7% of 70,866

Coverage is 99.1% of lines and 97.9% of branches, 93.3% of mutants are caught (90% in control logic) with
the four survivors of run record 16, and the router, DRC and LVS checks show no fault. The own checks of
the same ``make release`` passed: floorplan and scan targets, scan shift through all 16 chains, routing
gate, four-state simulation, reset clocks, SLVT share, idle power with 0 macro clock pin changes, the
views check at both corners, the flat port timing and the flow's equivalence proof (EQUIVALENT). The
views check lines:

::

   PASS model against flat lookup ss setup: model +45.4, flat +48.1, model minus flat -2.7 ps (from -25 to +2)
   PASS model against flat fill ss setup: model +61.1, flat +62.1, model minus flat -1.0 ps (from -25 to +2)
   PASS model against flat invalidate ss setup: model +91.1, flat +91.8, model minus flat -0.7 ps (from -25 to +2)
   PASS model against flat delivery ss setup: model +45.4, flat +46.7, model minus flat -1.3 ps (from -25 to +2)
   PASS model against flat APB ss setup: model +5042.4, flat +5042.7, model minus flat -0.3 ps (from -25 to +2)
   PASS model against flat lookup ff hold: model +23.1, flat +25.5, model minus flat -2.4 ps (from -25 to +2)
   PASS model against flat fill ff hold: model +22.5, flat +24.8, model minus flat -2.3 ps (from -25 to +2)
   PASS model against flat invalidate ff hold: model +27.5, flat +30.1, model minus flat -2.6 ps (from -25 to +2)
   PASS model against flat delivery ff hold: model +33.0, flat +40.0, model minus flat -7.0 ps (from -25 to +2)
   PASS model against flat APB ff hold: model +28.2, flat +29.4, model minus flat -1.2 ps (from -25 to +2)

Release 1.1 keeps full-load standard-cell power at SS 1.8% above release 1.0.1's (23.38 against
22.96 mW), the one target of the release that it misses. Release 1.0.1's figures are from run records 15
and 16.

Flow's timing at the input ports
--------------------------------

Run record 17 found that the flow's timing reads the input paths into the scheduler, the queue and the
counters' clock gates at least 14 ps better than the sign-off command, and the ECO therefore took the
threshold swaps back under 55 ps. The cause is the register that the port budgets count from. The
constraints refer every core-clock budget to the register nearest the mean clock arrival, and they pick
that register when they are read. The route and ECO stages read the constraints right after the
database, before any wire is extracted, so the pick was made on the tree without wires. The sign-off
command reads its parasitics first.

The figures below come from sessions on the routed database and the sign-off command's parasitics of
``rec12`` (the layout of release 1.1), run once for this diagnosis and not kept. A session set up as the
sign-off command sets up its own reproduced its setup report to 0.01 ps.

.. list-table:: Mean clock arrival and the budgets' register at SS, layout of release 1.1 (ps)
   :header-rows: 1

   * - Session
     - Mean arrival at the 13,734 registers
     - Register picked
     - Its arrival
   * - flow, constraints read before the extraction
     - 192.25
     - ``u_request.request_addr[10]``
     - 192.29 (321.24 on the extracted wires)
   * - flow, constraints read again after the extraction
     - 332.41
     - ``u_fill.buffer_imm[67]``
     - near the mean
   * - sign-off's slack check
     - 331.78
     - ``u_line_state.g_set[23].set_nru[0]``
     - 331.78

With its derates the flow's reference edge stood 13.87 ps ahead of sign-off's, and all 2,657 core-clock
port delays counted from it. The rest of the difference is in the parasitics, from -2.7 to +2.4 ps on
these paths. Uncertainty (27 ps), derates, CRPR (none at a port), input drivers, output loads and the
clock-gating checks were the same in both.

.. list-table:: Setup at SS in func, worst input paths, layout of release 1.1 (ps)
   :header-rows: 1

   * - Path
     - Flow, as the ECO ran
     - Session set up as sign-off's
     - Flow, constraints read again
   * - ``dlv_ready`` to ``u_scheduler.lkp_offer``
     - +58.2
     - +43.3
     - +46.7
   * - ``lkp_valid`` to counter gate 0's enable
     - +59.6
     - +47.1
     - +48.1
   * - ``dlv_ready`` to ``u_queue.not_empty``
     - +61.5
     - +47.3
     - +49.9
   * - ``fill_valid`` to the fill buffer's gate enable
     - +73.7
     - +56.1
     - +62.1

The gap fell from 12.5 to 17.6 ps to 0.9 to 6.0 ps. Moving the extraction ahead of the first reading
does not serve, because parasitics extracted before the scenes are defined did not reach them, so the
constraints are read again once the wires are extracted.

Fix and record run
------------------

Commit a978fa1 reads each mode's constraints again at the end of every detailed route, after the
extraction, so the route stage's reports and the ECO's threshold swaps count the budgets from a register
near the mean arrival on the extracted wires, as sign-off does. The ECO takes the swaps back under 45 ps
in place of 55 ps: the flow now reads the input paths up to 6 ps better than sign-off, so 45 ps keeps
release 1.0.1's +36.1 ps at SS with a few ps in hand. The routed database is the same as before
(``6_route.def`` byte-equal), because the repair in the tree and route stages runs before any detailed
route.

The change was first tried on ``rec12``'s routed database as an ECO stage alone at 4 threads, and then as
a whole layout at 8 threads from a fresh clone of the change. Both gave the same final DEF, on which the
sign-off command's slack and electrical checks (``--only slack,electrical``, 876 s) read setup +43.3 ps
at SS and hold +19.1 ps at FF. ``rec13`` is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a
fresh clone of commit a978fa1 into an empty build folder, and its final DEF is that DEF again. The ECO
tried 9,486 swaps and kept 8,095 (4,131 to RVT, 3,964 to LVT), against 5,476 (3,050, 2,426) in release
1.1.

``rec13`` took 8,607 s (143 minutes) on 8 threads: the layout and the views about 12 minutes, the own
checks about 17, and the sign-off command about 6,820 s, beside the end of ``rel11`` and a CI run. It
ended:

::

   PASS  clocks       24 of 24 items passed, 6812 s
   PASS  exceptions   3 of 3 items passed, 6812 s
   PASS  sdc          30 of 30 items passed, 6815 s
   PASS  constrained  26 of 26 items passed, 6820 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS uopc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Of the 23 figures in ``runs/signoff.csv`` only the workload power changed, from 276.431 to 276.218 mW.
Every slack, clock and IR drop figure of the report equals ``rel11``'s, on the same worst paths.

.. list-table:: Release 1.1 (``rel11``) against commit a978fa1 (``rec13``)
   :header-rows: 1

   * - Figure
     - ``rel11``
     - ``rec13``
   * - setup at SS, func and mbist; TT and FF, func (ps)
     - +43.3, +43.3; +150.6, +208.4
     - +43.3, +43.3; +150.6, +208.4
   * - hold at FF, SS and TT (ps)
     - +19.1, +46.0, +30.0
     - +19.1, +46.0, +30.0
   * - shift setup at SS, hold at FF
     - +4.89 ns, +19.1 ps
     - +4.89 ns, +19.1 ps
   * - workload power, of it in the macros (mW)
     - 276.4, 246.6
     - 276.2, 246.6
   * - static IR drop, worse rail
     - 2.49%
     - 2.49%
   * - flow's worst setup at SS, hold at FF (ECO report, ps)
     - +41.1, +18.3
     - +41.1, +19.9
   * - SLVT share of 70,866 logic cells (own check)
     - 8.7%
     - 5.0%
   * - full-load standard-cell power at SS (own check, mW)
     - 23.38
     - 22.87
   * - of it leakage in LVT, RVT and SLVT cells (mW)
     - 0.19, 0.11, 0.52
     - 0.21, 0.11, 0.32
   * - of it other logic, dynamic (mW)
     - 5.58
     - 5.24
   * - idle against full standard-cell power at SS and TT (own check)
     - 9.9% (2.31 mW), 6.1%
     - 8.8% (2.01 mW), 6.0%
   * - block idle power with the macros, SS and TT (own check, mW)
     - 8.49, 7.90
     - 8.20, 7.85
   * - macro clock pin changes in the idle window
     - 0
     - 0

Full-load standard-cell power at SS is now 22.87 mW, 0.4% under release 1.0.1's 22.96 mW, so the row
leaves ``signoff/pending``. The swaps that stay lower the SLVT leakage, and the logic's dynamic power
falls with them. The abstract LEF and the pin order file are byte-equal to release 1.1's. The views check
passed at both corners. Two interfaces read less setup at SS than in release 1.1, both still above the
block's worst path of +43.3 ps: invalidate (flat +48.9 against +91.8 ps), whose input paths now keep
swaps down to 45 ps, and delivery (flat +45.0 against +46.7 ps). At delivery the model reads 17.1 ps
under flat timing (-1.3 ps in release 1.1, -17.9 ps in release 1.0.1), within the bar of -25 ps. Why the
difference moved with the swaps was not traced.

Still open
----------

* The tree stage reads the constraints again before its placement estimate, and the route stage reads
  them before its global-route estimate, so both repairs count the port budgets from a register picked
  without wires. Sign-off reads the input paths at +43.3 ps or more anyway. Reading them again after
  each estimate would change the layout from the tree on, and was not tried.
* The release run of commit a978fa1, which holds ``rec13``'s ``runs/signoff.csv``, has not been made.
  Until it is, release 1.1 (commit cd7819c) is the layout handed over, with full-load power 1.8% above
  release 1.0.1's.

CI time
-------

A clean CI run of commit a978fa1 from a fresh clone, with an empty ``HOME`` and 4 threads, beside
``rec13``'s sign-off command: 23 steps passed, 0 failed, 1,350 s.
