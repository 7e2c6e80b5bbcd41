Release 1.1: the models' reference register, setup at SS and the release run
=============================================================================

The layout of release 1.1 (run record 16) left two things open before its release run. The FF timing
model read input hold at the lookup, fill and invalidate interfaces 2.1 to 3.1 ps better than flat
timing, over the views check's bar of +2 ps, and setup at SS stood below release 1.0.1's figure. This
record gives the cause and fix of the first, the paths behind the second, and the release run.

Layouts
-------

``r12`` is ``make all THREADS=8`` of commit 02a58ed (the stitching correction of commit 153ce95 on the
layout of run record 16) into an empty build folder, 12 minutes from synthesis to the views. Its views
were made with the model correction below, which commit fa2e6d9 then committed unchanged, so it is the
layout of that commit. ``rec12`` is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a fresh
clone of commit 93b8307, which takes the threshold swaps back under 55 ps (below), into an empty build
folder.

Timing models
-------------

Each corner's model is written in a session of its own, with a copy of the functional constraints
that has no input drivers. The port budgets in that copy are referred to the register that the
sign-off helper finds nearest the mean clock arrival, and with one corner loaded it found another
register than the handed-over constraints, which are written with both corners loaded:

::

   handed over (both corners)   u_lookup.g_way[1].data0_word[58]$_DFF_P_/CLK
   SS session                   u_lookup.g_way[7].len_word[10]$_DFF_P_/CLK
   FF session                   u_queue.g_entry[2].entry_word[102]$_DFF_P_/CLK

``flow/views.tcl`` measured the insertion delays at the session's own register, so the model counted
the budgets from a register that flat timing does not use. At FF it was 1.7 ps later than the
handed-over one. The second part was the clock driver. The top drives the model's clock pin as a
lumped capacitance (9.25 ps for the specified ``BUFx4`` at FF), while in the layout the same driver
sees the port wire (6.41 ps), and the tool tabled the tree from an ideal ramp at the port, not from a
driver. On the worst lookup input the FF check then read:

.. list-table:: Hold at FF from ``lkp_addr[40]`` into ``u_request.request_addr[40]``, layout of commit 83a6cb4 (ps)
   :header-rows: 1

   * - Part
     - Model in the wrapper
     - Flat timing
   * - launch: clock driver and insertion to the budgets' register
     - 9.25 + 185.46
     - 190.45
   * - input driver and path to the register
     - 5.67, in the hold check
     - 4.67 + 55.06
   * - capture: clock driver, hold check and uncertainty
     - 10.59 + 152.23 + 8
     - 208.69 + 6.27 + 8
   * - slack
     - +29.56
     - +27.22

The fix (commit fa2e6d9): the corner's session reads the budgets' register from the handed-over
constraints, and times the specified clock driver over the layout's port wire at that register with
the derates. ``flow/model.tcl`` times the same driver into the lumped pin and looks the table up at
the resulting transition, and lowers the min insertion by the difference (max values are raised
where the difference has the other sign, which did not occur). The lowering was 2.93 and 3.58 ps for
``clk`` and 1.02 and 1.14 ps for ``pclk`` at FF (rise and fall), 3.53, 3.93, 1.90 and 1.83 ps at SS.
With both parts, every comparison reads the model at or slightly below flat timing. Each part alone
was not checked.

.. list-table:: Views check, model minus flat slack (ps), bar -25 to +2
   :header-rows: 1

   * - Comparison
     - Before, layout of 83a6cb4
     - After, same layout
     - After, ``r12``
   * - lookup hold FF
     - +2.4 (fail)
     - -2.2
     - -2.5
   * - fill hold FF
     - +3.1 (fail)
     - -1.5
     - -2.3
   * - invalidate hold FF
     - +2.1 (fail)
     - -2.5
     - -2.6
   * - delivery hold FF
     - -8.9
     - -7.1
     - -7.0
   * - APB hold FF
     - -0.2
     - -1.2
     - -1.2
   * - lookup setup SS
     - -11.6
     - -4.0
     - -2.7
   * - fill setup SS
     - -9.3
     - -1.7
     - -1.2
   * - invalidate setup SS
     - -8.8
     - -1.1
     - -0.9
   * - delivery setup SS
     - -8.8
     - -1.1
     - -0.9
   * - APB setup SS
     - -0.2
     - -0.2
     - -0.3

``make check-views`` on ``r12`` passed all 23 items at both corners, and the views gate passed with
the three FF rows taken off ``signoff/pending``. The gate now also fails on a listed comparison that
passes, and ``make check-views-faults`` shows it failing on such a row.

Setup at SS
-----------

The slack and electrical checks of the sign-off command on ``r12`` (``--only slack,electrical``) read
setup +26.6 ps at SS in func and mbist, +144.6 at TT and +205.1 at FF, hold +19.1 ps at FF, and shift
setup +4.892 ns. The worst paths at SS in func:

.. list-table:: Worst setup paths at SS, func, ``r12``, sign-off's slack check (ps)
   :header-rows: 1
   :widths: 50 12 38

   * - Path
     - Slack
     - Capture clock (early)
   * - ``fill_valid`` to the fill buffer's clock gate enable
     - +26.6
     - 146 ps, the gate near the root
   * - ``lkp_mode_change`` to the revalidation counter's clock gate enable
     - +29.8
     - 241 ps
   * - ``dlv_ready`` to ``u_queue.not_empty``
     - +30.3
     - 290 ps
   * - way 7 tag register to ``u_command.parity_errors_found[3]``
     - +32.9
     - 301 ps
   * - ``inv_valid`` to the invalidate counter's clock gate enable
     - +33.0
     - 241 ps

The budgets' register arrives at 357.6 ps (late) at SS, against 349.3 ps in release 1.0.1 (run record
15), which accounts for 8 ps. The rest is in the paths themselves. A rebuild of release 1.0.1's commit
5549926 at 4 threads (``make all``, 12 minutes; its layout is not the release layout itself, which was
built at 8) was timed flat beside ``r12``, each with its own functional constraints read in the session
at SS (the layout tool's timer, which reads a few ps away from the sign-off command's):

.. list-table:: Flat setup at SS, layout tool's timer (ps)
   :header-rows: 1

   * - Path
     - Release 1.0.1 rebuilt
     - ``r12``
   * - ``fill_valid`` to the fill buffer's gate enable
     - +75.0
     - +31.4
   * - ``lkp_mode_change`` to counter gate 4's enable
     - +87.0
     - +35.6
   * - ``inv_valid`` to counter gate 3's enable
     - +58.0
     - +34.1
   * - ``dlv_ready`` to ``u_queue.not_empty``
     - +152.2
     - +31.1
   * - ``dlv_ready`` to ``u_scheduler.lkp_offer``
     - +75.2
     - +35.0

From ``fill_valid`` to the gate enable, release 1.0.1 has ``BUFx6f_SL``, ``INVx8_SL``, ``INVx6_R`` and
``AND2x4_SL`` (106 ps), and ``r12`` has ``BUFx3_L``, ``BUFx3_L`` and ``AND3x4_L`` (160 ps). The
threshold swaps of the ECO stage had moved these paths' SLVT cells to LVT and RVT: release 1.1 added
the LVT swaps (attempt 3 of run record 16), taken back only where a path fell under 40 ps in the flow's
timing, and the RVT swaps were taken back under 20 ps. The flow's timing reads these input paths at
least 14 ps better than the sign-off command does, for a reason not found here. Two trials on ``r12``'s
routed database, each a new ECO stage at 6 threads followed by the slack check:

.. list-table:: Threshold swaps and setup at SS, trials on ``r12``
   :header-rows: 1

   * - Swaps taken back under (flow's timing)
     - Swaps kept (RVT, LVT)
     - Flow's worst setup at SS
     - Sign-off setup at SS
   * - RVT 20 ps, LVT 40 ps (``r12``)
     - 8,982 (4,212, 4,770)
     - +21.6
     - +26.6
   * - 40 ps, 40 ps
     - 8,711 (3,968, 4,743)
     - +40.1
     - +26.3
   * - 55 ps, 55 ps
     - 5,476 (3,050, 2,426)
     - +41.1
     - +43.3

With both at 40 ps the flow's worst path rose to +40.1 ps and sign-off did not move. At 55 ps every
swap on the input paths was taken back, and sign-off read +43.3 ps, above release 1.0.1's +36.1 ps,
with hold at FF unchanged. Commit 93b8307 sets both limits to 55 ps. Useful skew at the input registers
was also tried as a rule in the clock tree stage, but at that stage those paths read +47 to +105 ps on
placement estimates, so a rule that took paths under +45 ps picked none. The same rule in the ECO stage,
on the extracted wires with paths under +40 ps, also picked none, because the flow's timing read the
layout's worst path at +41.1 ps before the swaps. Both were dropped.

Record run and release
----------------------

A first attempt, ``make release`` with ``--record`` added (commit b80a9d8), built the layout and passed
the own checks in 30 minutes, and then the sign-off command stopped at once:

::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The release target takes ``--release`` alone again (commit 2e77d0c). The record run and the release
run must therefore follow one another, and each whole sign-off run now takes over two hours, most of
it in the timing audits of the ports.

``rec12`` (commit 93b8307, fresh clone, empty build folder, 8 threads) took 154 minutes: the layout and
the views 15, the own checks about 16, and the sign-off command 7,358 s, of which the timing audits of
the ports ended at 7,351 s. It ended:

::

   PASS  clocks       24 of 24 items passed, 7351 s
   PASS  exceptions   3 of 3 items passed, 7351 s
   PASS  sdc          30 of 30 items passed, 7354 s
   PASS  constrained  26 of 26 items passed, 7358 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS uopc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off and own checks, release 1.0.1 (``rel2``) against release 1.1 (``rec12``)
   :header-rows: 1

   * - Figure
     - ``rel2``
     - ``rec12``
   * - setup at SS, func and mbist (ps)
     - +36.1, +33.4
     - +43.3, +43.3
   * - setup at TT and FF, func (ps)
     - +163.9, +218.6
     - +150.6, +208.4
   * - hold at FF, SS and TT (ps)
     - +4.3, not read, not read
     - +19.1, +46.0, +30.0
   * - shift setup at SS, hold at FF
     - +4.890 ns, +13.6 ps
     - +4.892 ns, +19.1 ps
   * - clock slew, skew, port skew (ps)
     - 32.5, 40.8, 17.5
     - 33.9, 35.3, 21.1
   * - IR drop, worse rail
     - not read
     - 2.49% (17.5 mV)
   * - workload power, of it in the macros (mW)
     - 311.8, 282.5
     - 276.4, 246.6
   * - synthesized cells, placed cells, cell area (um2)
     - 47,856, not read, 10,102.9
     - 48,898, 70,866, 10,316.2
   * - idle against full standard-cell power, SS and TT (own check)
     - 14.2% (3.27 of 22.96 mW), 10.9%
     - 9.9% (2.31 of 23.38 mW), 6.1%
   * - block idle power with the macros, SS and TT (mW)
     - 188.6, 188.3
     - 8.5, 7.9
   * - macro clock pin changes in the idle window
     - 480,000
     - 0
   * - SLVT share of logic cells
     - not read
     - 8.7% of 70,866

During the run, from 16:52 to 17:03, a picture command given with ``make -B`` in the main checkout remade
the clone's build folder from synthesis to the final layout beside the sign-off command, which had
exported the layout to its own folder at 16:34. The remade ``final/uopc.def`` equals that export but
for its header lines, so the checks read the same layout throughout, and the own
checks had ended before. The drc check, which started at 16:37, ended at 17:05, after the GDS was
written again at 17:03; whether it read the first or the second file was not traced, and both come
from the same DEF.

``rel2``'s figures are from its record (run record 15) and from the before column of run record 16.
The idle window splits at SS into the clock trunk 0.82 mW, free-clock flops and leaves 0.31, gated
branches 0.10, the macro clock tree 0.03, and leakage of 0.23, 0.11 and 0.70 mW in LVT, RVT and SLVT
cells. Full-load standard-cell power is 23.38 mW, 1.8% above release 1.0.1's, and stays in
``signoff/pending``. The abstract LEF and the pin order are those of run record 16, byte-equal to
release 1.0.1's; the outline and pins did not change since.

The views check lines of ``rec12``:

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

A clean CI run of commit 93b8307 from a fresh clone, with an empty ``HOME`` and 4 threads, beside
``rec12``'s layout and own checks: 23 steps passed, 0 failed, 1,463 s. Another, of commit 859f50d
(which adds this record and ``rec12``'s figures) on a machine otherwise idle: 23 passed, 0 failed,
1,284 s. The pictures under ``doc/`` are
drawn again from ``rec12``'s layout.

Not made: ``make release`` of release 1.1 from a fresh clone of the commit that holds ``rec12``'s
``runs/signoff.csv``. It was made next and is recorded in run record 18.
