Release run rel2: timing models held to flat timing
===================================================

Release 1.0 handed over SS and FF timing models that read the core-clock ports 54 to 69 ps better in
setup at SS and 39 to 41 ps better in hold at FF than flat timing of the same layout. Release 1.0.1
corrects the models and leaves the layout as it is.

Cause
-----

The models were compared with flat timing in five steps, each adding one correction to the one
before, on the views of the release layout in the layout tool. Variants of ``flow/model.tcl`` and
``scripts/check_views.tcl`` that left out one correction at a time made the intermediate figures;
they were run once and are not kept. The figures are the model's slack minus the flat slack, in ps,
at the worst port of each interface.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Interface and check
     - A
     - B
     - C
     - D
     - E
     - F
   * - lookup, setup at SS
     - +54.1
     - -5.3
     - +3.0
     - +3.0
     - +0.1
     - +0.1
   * - fill, setup at SS
     - +63.9
     - +4.4
     - +12.7
     - -12.6
     - -12.6
     - -12.6
   * - invalidate, setup at SS
     - +55.8
     - -3.6
     - +4.6
     - -1.3
     - -1.3
     - -1.3
   * - delivery, setup at SS
     - +68.8
     - +11.4
     - +15.4
     - -17.9
     - -17.9
     - -17.9
   * - APB, setup at SS
     - +7.6
     - +2.8
     - +0.4
     - +0.4
     - -0.3
     - -0.3
   * - lookup, hold at FF
     - +41.4
     - -3.6
     - +4.4
     - +4.4
     - +3.2
     - +1.4
   * - fill, hold at FF
     - +38.8
     - -6.3
     - +1.7
     - +1.7
     - +0.6
     - +0.6
   * - invalidate, hold at FF
     - +38.8
     - -6.3
     - +1.7
     - +1.7
     - +0.6
     - +0.5
   * - delivery, hold at FF
     - +38.6
     - -6.5
     - +1.5
     - +1.5
     - +0.3
     - +0.2
   * - APB, hold at FF
     - +4.3
     - +1.7
     - +0.5
     - +0.5
     - +0.2
     - +0.1

A is release 1.0: the tool's model in a wrapper with ideal clocks and the budgets counted from the
ideal edge. B propagates the clocks to the model's pins and counts each budget from the pin's arrival
plus the model's insertion delay, as the top does. C replaces the tool's insertion delays with the
derated arrival at the register that the budgets count from. D scales the register-to-output arcs by
the block's derates. E derates the wrapper's own cells, the input drivers and the clock driver, as the
top derates its cells. F raises each input's hold checks by what a lumped pin capacitance adds to the
driver's delay.

How each difference splits:

* How the model states its insertion delay, and how the wrapper clocked it (A to B, 57 to 60 ps in setup and
  45 ps in hold at the core clock, 3 to 5 ps at APB).
  With ideal clocks the timer took the model's ``min_clock_tree_path`` (266.6 ps for ``clk`` at SS at
  a sharp edge) off every check at the model's pins, so each budget counted from a register that
  clocks 267 ps after the edge, while the checks and arcs themselves count from the pin. Flat timing
  counts the budgets from the reference register's derated arrival, 349.3 ps late and 300.2 ps early
  at SS, 211.7 and 183.2 ps at FF.
* The tool's insertion delays (B to C, 4 to 8 ps at the core clock). They are neither derated nor
  taken at the reference register: 266.6 and 324.5 ps at SS at a sharp edge, where that register's
  early and late arrivals from the pin are 271.2 and 315.7 ps, and 165.2 and 209.8 ps at FF against
  173.4 and 197.6 ps.
* The derate on the clock-to-output arcs (C to D). The tool writes these arcs plain, 5% short at SS:
  665.2 ps from the clock pin to ``dlv_uops[177]`` against 698.9 ps in flat timing. This is 33.3 ps at
  delivery, 25.3 ps at ``fill_ready`` and 5.9 ps at ``inv_ready``. Lookup's worst port is an input, so
  it does not move. The setup and hold checks at the inputs carried the derates already.
* The derates of the outside cells (D to E, up to 2.9 ps). Flat timing derates the driving cells of the
  input and clock ports as it does every cell.
* The lumped pin (E to F, 1.8 ps at lookup). An input's pin capacitance includes its port wire, and a
  driver is slower into that lumped load than into the wire, whose resistance hides part of it:
  the specified driver takes 9.6 ps into ``lkp_addr[0]``'s 13.9 fF and 7.8 ps over the port wire.
* What is left after F is what no model can carry. At the fill and delivery outputs flat timing
  credits the clock path that the launching register shares with the reference register (12.8 and
  18.1 ps at SS), and the wrapper only the 2.8 ps of its clock driver. The reference register lies
  within 0.7 ps of the mean clock arrival of the block's registers at both corners (SS late 349.3
  against 348.8 ps, early 300.2 against 300.9; FF early 183.2 against 183.4, late 211.7 against
  211.5), so its choice counts for less than a picosecond.

The worst paths at each interface after the correction, model against flat, with times from the
clock edge in ps (launch is the outside register's clock for inputs and the block's for outputs):

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Interface and check
     - Flat
     - Model in the wrapper
   * - lookup, setup at SS, ``lkp_valid`` to ``lkp_offer``
     - launch 349.3 (reference register, late) + 360 + driver 14.3 + data 361.4; capture 293.0
       (early) - 27 - setup 31.6; slack +50.3
     - launch 21.9 (pin, late) + 327.8 (insertion, late) + 360 + driver 17.4; capture 19.1 (pin,
       early) - 27 - setup check 115.6; slack +50.4
   * - fill, setup at SS, ``fill_ready``
     - arrival 716.3; capture 300.2 (reference, early) - 27 + 12.8 (shared path) - 405; slack +65.8
     - arrival 719.9; capture at the pin plus 282.2 (insertion, early) - 27 + 2.8 - 405; slack +53.2
   * - invalidate, setup at SS, ``inv_valid``
     - launch 349.3 + 360 + data to the counter's clock gate; slack +57.5
     - slack +59.5 at ``inv_valid``; the worst port is ``inv_ready`` at +56.2
   * - delivery, setup at SS, ``dlv_uops[177]``
     - arrival 716.8; capture 300.2 - 27 + 18.1 - 450; slack +25.6
     - arrival 720.4; capture at the pin plus 282.2 - 27 + 2.8 - 450; slack +7.7
   * - lookup, hold at FF, ``lkp_addr[0]``
     - launch 183.2 (reference, early) + driver 5.8 + data 41.7; capture 213.4 (late) + 8 + hold 1.3;
       slack +8.0
     - launch 9.4 (pin, early) + 177.0 (insertion, early) + driver 9.1; capture 10.7 (pin, late) + 8
       + hold check 167.3; slack +9.4
   * - fill, hold at FF, ``fill_imm[42]``
     - launch 183.2 + data; capture 207.7 + 8 + 1.6; slack +7.0
     - hold check 163.9; slack +7.6
   * - invalidate, hold at FF, ``inv_addr[39]``
     - capture 203.6 + 8 + 6.6; slack +15.5
     - hold check 155.0; slack +16.0
   * - delivery, hold at FF, ``dlv_ready``
     - capture 206.7 + 8 + 5.5; slack +24.5
     - hold check 147.0; slack +24.7

Fix
---

``flow/views.tcl`` measures in each corner's session what the model lacks, and ``flow/model.tcl``
writes it in: the output arcs scaled by each port's derated to plain arrival (0.95 and 1.05 on all
648 outputs), the insertion delays over the table of clock transitions, and the hold checks of 760
inputs raised by 0.07 to 8.60 ps at SS and 0 to 5.26 ps at FF. ``make check-views`` now times the
models as the top does and fails where one reads more than 2 ps better or 25 ps worse than flat
timing. ``make check-views-model-faults`` writes the slow model from the constraints without their
derates; the check then failed at all five interfaces, 33.8 to 54.9 ps optimistic.

Release run
-----------

``make release THREADS=8`` ran once as a new user would: a fresh clone of commit 5549926 beside the
other checkouts, ``build/`` a link to an empty folder. It synthesized, laid out and finished the block
to GDS and the hand-off views, ran the own checks, and ended with ``signoff run signoff/uopc.toml -j 8
--release`` (run ``rel2``). It ended:

::

   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS uopc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The whole command took 7,497 s (125 minutes) on 8 threads, with a clean CI run on 4 threads beside it
for its first 23 minutes: synthesis to GDS, the views and the own checks about 26 minutes, and the
sign-off command about 5,935 s (99 minutes), most of it in the timing audits of the ports
(``exceptions``, ``clocks``, ``constrained`` and ``sdc``, which ended between 5,933 and 5,935 s).

The final DEF equals release 1.0's byte for byte (sha256
46b78ea109da0996ade576eb39a3d2be28f1cc4b251866903634629009e78b06). Release 1.0's DEF was rebuilt for the
comparison by ``make finish THREADS=8`` from a fresh clone of its commit ded1e26, because the build
folder of ``rel1`` was on a machine that has since been replaced. The release bars compare the run's
figures with ``runs/signoff.csv``, unchanged since release 1.0, and the record check passed. Every
figure of the run's report equals ``rel1``'s in the record of release 1.0 but the RTL simulation time
(3.6 s against 3.5 s): setup slack in ``func`` at SS, TT and FF +36.1, +163.9 and +218.6 ps, in
``mbist`` at SS +33.4 ps, hold at SS, TT and FF +11.0, +8.6 and +4.3 ps, shift setup at SS +4.89 ns,
47,623 logic cells synthesized and 67,734 placed, 311.8 mW on the workload, 2.49% static drop, 0 router
and 0 judged DRC markers, and 99.1% of lines, 97.9% of branches and 93.3% of mutants (90.0% in control
logic).

The views check of the same ``make release``, at SS and at FF, each line as it printed:

::

   PASS model against flat lookup ss setup: model +50.4, flat +50.3, model minus flat +0.1 ps (from -25 to +2)
   PASS model against flat fill ss setup: model +53.2, flat +65.8, model minus flat -12.6 ps (from -25 to +2)
   PASS model against flat invalidate ss setup: model +56.2, flat +57.5, model minus flat -1.3 ps (from -25 to +2)
   PASS model against flat delivery ss setup: model +7.7, flat +25.6, model minus flat -17.9 ps (from -25 to +2)
   PASS model against flat APB ss setup: model +4872.7, flat +4873.0, model minus flat -0.3 ps (from -25 to +2)
   PASS model against flat lookup ff hold: model +9.4, flat +8.0, model minus flat +1.4 ps (from -25 to +2)
   PASS model against flat fill ff hold: model +7.6, flat +7.0, model minus flat +0.6 ps (from -25 to +2)
   PASS model against flat invalidate ff hold: model +16.0, flat +15.5, model minus flat +0.5 ps (from -25 to +2)
   PASS model against flat delivery ff hold: model +24.7, flat +24.5, model minus flat +0.2 ps (from -25 to +2)
   PASS model against flat APB ff hold: model +25.5, flat +25.4, model minus flat +0.1 ps (from -25 to +2)

The model against flat timing, before (release 1.0, run ``rel1``'s views) and after (``rel2``), in ps:

.. list-table::
   :header-rows: 1

   * - Interface
     - Setup at SS, 1.0
     - Setup at SS, 1.0.1
     - Hold at FF, 1.0
     - Hold at FF, 1.0.1
   * - lookup
     - +54.1
     - +0.1
     - +41.4
     - +1.4
   * - fill
     - +63.9
     - -12.6
     - +38.8
     - +0.6
   * - invalidate
     - +55.8
     - -1.3
     - +38.8
     - +0.5
   * - delivery
     - +68.8
     - -17.9
     - +38.6
     - +0.2
   * - APB
     - +7.6
     - -0.3
     - +4.3
     - +0.1

The flat columns are the same in both releases, since the layout is. The other own checks passed as
in ``rel1``: floorplan and scan targets, scan shift through all 16 chains, routing gate, four-state
simulation, SLVT share, idle power (14.2% of full load at SS) and the flow's equivalence proof.

CI time
-------

Two clean CI runs from fresh clones beside each other, both with an empty ``HOME`` and 4 threads, on this
machine and partly at the same time. The steps' own times (``/usr/bin/time`` on each step at commit
f65fe33, ``build/ci/steps.txt`` at commit 8adeff8):

.. list-table::
   :header-rows: 1

   * - Step
     - f65fe33, one after another
     - 8adeff8, two lanes
   * - bench, coverage, mutants (``function``)
     - 315 s on 4 threads
     - 483 s on 2, beside the flow
   * - flow to GDS and views
     - 764 s on 4 threads
     - 139 s to placement and 929 s after it, on 2
   * - early sign-off run
     - 591 s on 4 threads, after the flow
     - 703 s on 2, beside the flow
   * - equivalence and its fault run
     - 84 s
     - 97 s, beside the checks of the views
   * - floorplan check and its fault run
     - 88 s
     - 95 s
   * - the other 12 steps
     - 22 s
     - 26 s
   * - fault run of the model comparison (new)
     -
     - 26 s
   * - whole run, apt included
     - 31 min 6 s, 19 steps
     - 23 min 8 s, 21 steps

The flow, the early run and the bench took nine tenths of the old run one after another. The early run
needs only the placement and the bench no layout, so they now run beside the flow, which places as a
step of its own first. The run is now bound by the bench and the early run (1,186 s) and then the
checks of the layout (about 200 s). No check was dropped or changed by the move.

A third clean CI run, from a fresh clone of the release commit 5549926 with an empty ``HOME`` and 4
threads, ran beside the release run ``rel2`` (8 threads) on this machine: 21 steps passed, none
failed, in 23 minutes 1 second, apt included. Its longest steps were the flow (858 s), the early
sign-off run (666 s) and the bench (497 s). A fourth, from a fresh clone of commit a877bf4, which adds
only this record and the notes to the release commit, ran alone on the machine in the same way: 21
steps passed, none failed, in 20 minutes 31 seconds (flow 797 s, early sign-off run 628 s, bench
427 s).
