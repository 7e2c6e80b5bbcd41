.. _doc-releases:

Releases
========

``uopc`` is handed over in releases. Each release is one commit, built by ``make release`` from a
fresh clone and signed off by that run, which must end with SIGNOFF PASS under the release bars. A
release hands over the views listed in :ref:`integration-handoff`. The RTL was frozen at commit
cc25591 and changed for release 1.2, and the outline (a die of 364.608 x 227.88 um), the pin shapes and
the pin order have stayed those of release 1.0 in every release.

.. list-table::
   :header-rows: 1
   :widths: 10 16 30 44

   * - Release
     - Commit
     - Release run
     - Change
   * - 1.0
     - ded1e26
     - ``rel1``, SIGNOFF PASS, 128 minutes
     - first release
   * - 1.0.1
     - 5549926
     - ``rel2``, SIGNOFF PASS, 125 minutes
     - timing models held to flat timing, layout of release 1.0
   * - 1.1
     - cd7819c
     - ``rel11``, SIGNOFF PASS, 148 minutes
     - a clock gate on each macro clock pin
   * - 1.2
     - 471b7f4
     - not yet run (``rec14``, SIGNOFF PASS, 157 minutes of sign-off)
     - ``WAY_DISABLE`` register and three reset mends, laid out again

Release 1.1 is the latest release handed over. The run times are those of the whole ``make
release`` on 8 threads.

.. _releases-rebuild:

Rebuilding a release
--------------------

A release is rebuilt as its release run was made. The commit is cloned afresh, ``build/`` in the
clone is made a link to an empty folder, and ``make release THREADS=8`` is run in the clone. The
target empties the build folder, synthesizes and lays out the block to GDS and the hand-off views,
runs the own checks and ends with ``signoff run signoff/uopc.toml -j 8 --release``. The release bars
compare the run's figures with the commit's ``runs/signoff.csv``, and the record check fails where
one differs. That file must have been written by a whole sign-off run with ``--record`` on the same
layout (``make signoff THREADS=8 SIGNOFF_FLAGS=--record``). The sign-off command refuses to record
in a release run, so the record run is made first and committed, and the release run follows it.

Each release run built a final DEF byte-equal to the layout that the record run judged. The GDS of
``rel1`` differed from its record run's only in the dates of its headers. The release layouts were
built with 8 threads, and a rebuild is compared with them only at that thread count. Nothing else
may write to the clone's build folder while the run goes on. The run time depends on the machine,
and most of the sign-off command's time goes to the timing audits of the ports. ``rel1`` and ``rel2``
ran on machines of 15 cores. ``make signoff`` from a clean checkout of commit f65fe33 on another
machine took 271 minutes, 213 of them in the sign-off command, and gave SIGNOFF PASS with the figures
of release 1.0.1.

Release 1.0
-----------

Release 1.0 (commit ded1e26) is the block at full size from the frozen RTL. Its layout is the one
that the whole sign-off run ``full5`` judged and recorded at commit 1e9529a. Before the release,
commit 99338bd moved the views check into the layout tool, added a flat timing of the ports, and put
both into CI.

``make release THREADS=8`` of commit ded1e26 (run ``rel1``) took 7,679 s, 6,061 s of it in the sign-off
command, and ended with SIGNOFF PASS, 29 checks passed and frozen, antenna, rebuilt, levels and faults
not applicable. Every figure of its report equals ``full5``'s but the RTL simulation time (3.5 s
against 3.3 s). The build folder of ``rel1`` was on a machine that has since been replaced, so release
1.0's DEF was rebuilt for later comparisons by ``make finish THREADS=8`` from a fresh clone of
ded1e26 (sha256 46b78ea109da0996ade576eb39a3d2be28f1cc4b251866903634629009e78b06).

.. list-table:: Release 1.0, run ``rel1``
   :header-rows: 1

   * - Figure
     - Release 1.0
   * - setup at SS, func and mbist; TT and FF, func (ps)
     - +36.1, +33.4; +163.9, +218.6
   * - hold at SS, TT and FF (ps)
     - +11.0, +8.6, +4.3
   * - shift setup at SS, hold at FF
     - +4.89 ns, +13.6 ps
   * - clock slew, skew, port skew (ps)
     - 32.5, 40.8, 17.5
   * - static IR drop, worse rail
     - 2.49% (17.5 mV)
   * - workload power, of it in the macros (mW, estimate)
     - 311.8, 282.5
   * - logic cells synthesized, placed
     - 47,623, 67,734
   * - router markers, judged DRC markers
     - 0, 0
   * - lines, branches, mutants killed
     - 99.1%, 97.9%, 93.3% (90% in control logic)
   * - MBIST cycles from an idle core, behind a sweep
     - 1,295, 1,347
   * - idle against full standard-cell power, SS and TT (own check)
     - 14.2% (3.27 of 22.96 mW), 10.9%
   * - SLVT share of logic cells (own check)
     - 10.2% of 67,734

Release 1.0.1
-------------

Release 1.0.1 (commit 5549926) corrects the timing models and keeps the layout of release 1.0. The
models of release 1.0 read the core-clock ports 54 to 69 ps better in setup at SS and 39 to 41 ps
better in hold at FF than flat timing of the same layout.

* The SS and FF timing models carry the block's derates on their clock-to-output arcs, state their
  insertion delay as the derated arrival at the register that the port budgets count from, and
  raise each input's hold checks by what a lumped pin adds to an outside driver.
* ``make check-views`` fails where a model reads more than 2 ps better or 25 ps worse than flat
  timing, and ``make check-views-model-faults`` shows it failing on a model written without the
  derates.
* The integration notes say which timer gives each figure, and how the top clocks and derates the
  models. The margin that release 1.0 asked the top to keep is gone.
* CI runs its steps in two lanes, in 23 minutes where it took 31 to 33.

``make release THREADS=8`` of commit 5549926 (run ``rel2``) took 7,497 s, about 5,935 s of it in the
sign-off command, with a CI run beside it for its first 23 minutes. It ended with SIGNOFF PASS, 29
checks passed. The final DEF equals release 1.0's byte for byte, ``runs/signoff.csv`` was unchanged
since release 1.0, and every figure of the report equals ``rel1``'s but the RTL simulation time.

.. list-table:: Model minus flat slack at the worst port of each interface (ps)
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

The flat slacks are the same in both releases, since the layout is. How the difference splits into
its causes is given in the run record "Release run rel2: timing models held to flat timing".

Release 1.1
-----------

Release 1.1 (commit cd7819c) stops the clocks of the 48 macros while the cache is idle. Each of the
60 macro clock pins has a clock gate, enabled by the access that the macro takes at the next edge,
so no macro clock pin changes in the testbench's idle window, where each changed 8,000 times in
release 1.0.1. The outline, the pins and every target of the specification are kept.

* A clock gate on each macro clock pin, in the macro wrappers behind the MBIST muxes, with
  ``scan_en`` on the test enable (commit 19c3e9e). The specification's clocking section gives each
  macro's clock by access, and the design review adds R16 to R19 from a reading of the change.
* The gates stand in the band below their pin channels, held there from placement on, so the branch
  up each channel stops with its macro. The floorplan check traces every macro clock pin to its gate
  and holds the gate to the band.
* The ECO stage moves SLVT cells short of the RVT slack to LVT, and takes every swap back where a path
  through it falls under 55 ps in the flow's timing, which keeps setup at SS above release 1.0.1's.
* The pins are created from ``flow/pins.txt``, written from release 1.0.1's layout, and are no longer
  placed anew for each netlist.
* The timing models count the clock insertion to the register that the handed-over constraints
  refer the port budgets to, and lower it by what the specified clock driver gains on the layout's
  port wire. The views check passes at both corners with no listed item.
* The idle-power check splits idle and full power by part of the clock tree and by threshold type,
  gives the block's power with the macros, and fails on a change at any macro clock pin. ``make
  check-macro-gate-faults`` shows it failing on a netlist with the gate enables held on.
* ``make check-reset-clocks`` repeats the testbench's reset run on the final netlist and fails on a
  macro clock edge from the fourth clock edge of a core reset.
* The global-route gate stands at 8 tracks.

The record run ``rec12`` (commit 93b8307) ended with SIGNOFF PASS, and commit cd7819c holds its
``runs/signoff.csv`` and changes nothing but documents since. ``make release THREADS=8`` of commit
cd7819c (run ``rel11``) took 8,886 s, about 7,280 s of it in the sign-off command, and ended with
SIGNOFF PASS, 29 checks passed. Its final DEF is byte-equal to ``rec12``'s, and its abstract LEF and
pin order file are byte-equal to release 1.0.1's (sha256 67068ada... and ab374b86...).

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
   * - clock slew, skew, port skew at SS (ps)
     - 32.5, 40.8, 17.5
     - 33.9, 35.3, 21.1
   * - static IR drop, worse rail
     - 2.49%
     - 2.49% (17.5 mV)
   * - workload power, of it in the macros (mW, estimate)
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
   * - SLVT share of logic cells (own check)
     - not read
     - 8.7% of 70,866

Release 1.1 misses one target of its own: full-load standard-cell power at SS is 23.38 mW, 1.8% above
release 1.0.1's 22.96 mW. The clock trunk reaches 60 more gates (0.82 against 0.58 mW), and the
threshold swaps were taken back on every path under 55 ps in the flow's timing, because that timing
read the input paths 14 ps better than sign-off. The figures of release 1.0.1 in this table come from
its release run and from the idle-power split of the run record "Macro clock gates: idle power with
margin".

.. _releases-1-2:

Release 1.2
-----------

Release 1.2 adds the ``WAY_DISABLE`` register at 0x00C, with which software takes a way out of
service after MBIST has found one of its macros faulty (:ref:`spec-way-disable`,
:ref:`integration-way-disable`), and mends three reset faults (:ref:`doc-design-review`, R37, R38 and
R43). In release 1.1 a core reset clears the drop of the fill that an invalidate has made stale, so that
fill, if it is still on offer after the reset, is written. A register-file reset clears the command code
while a core clocked slower than about 5 ns can still take the request, which then runs an MBIST start or
a snapshot as a flush. From release 1.2 a fill on offer where both resets are asserted is accepted but not
written, and ``presetn`` must also last five ``clk`` cycles, which changes nothing at the rated clocks.

Release 1.2 changes the frozen RTL and is laid out again by ``make all`` inside the outline, pins and pin
order of release 1.0. Its layout at commit 471b7f4 was judged by the whole sign-off run ``rec14``
(run record 22).

The first layout of release 1.2 was a functional ECO on the routed layout of commit a978fa1 (run records
19 to 21). Its whole sign-off run ``eco4`` ended with SIGNOFF PASS, but its RTL still wrote a stale fill
after a reset of both domains (R43), and it is not handed over. Its scripts and patches are kept outside
the build and run at commit 0b836e4.

Commit a978fa1
~~~~~~~~~~~~~~

Commit a978fa1 corrected the flow's timing at the input ports after release 1.1. The constraints had
counted the port budgets from a register picked before any wire was extracted, so the flow read those
paths about 14 ps better than sign-off. The route stage now reads each mode's constraints again after
the extraction at the end of every detailed route. The ECO stage takes the threshold swaps back under
45 ps in place of 55 ps, and keeps 8,095 swaps where release 1.1 kept 5,476. The routed database
before the ECO stage is byte-equal to release 1.1's.

The whole sign-off run ``rec13``, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a fresh clone
of commit a978fa1, took 8,607 s and ended with SIGNOFF PASS, 28 checks passed. Of the 23 figures in
``runs/signoff.csv`` only the workload power changed. Commit a978fa1 has no release run of its own.

.. list-table:: Release 1.1 (``rel11``) against commit a978fa1 (``rec13``)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Commit a978fa1
   * - setup at SS, func and mbist; TT and FF, func (ps)
     - +43.3, +43.3; +150.6, +208.4
     - +43.3, +43.3; +150.6, +208.4
   * - hold at FF, SS and TT (ps)
     - +19.1, +46.0, +30.0
     - +19.1, +46.0, +30.0
   * - shift setup at SS, hold at FF
     - +4.89 ns, +19.1 ps
     - +4.89 ns, +19.1 ps
   * - workload power, of it in the macros (mW, estimate)
     - 276.4, 246.6
     - 276.2, 246.6
   * - static IR drop, worse rail
     - 2.49%
     - 2.49%
   * - SLVT share of 70,866 logic cells (own check)
     - 8.7%
     - 5.0%
   * - full-load standard-cell power at SS (own check, mW)
     - 23.38
     - 22.87
   * - idle against full standard-cell power at SS and TT (own check)
     - 9.9% (2.31 mW), 6.1%
     - 8.8% (2.01 mW), 6.0%
   * - block idle power with the macros, SS and TT (own check, mW)
     - 8.49, 7.90
     - 8.20, 7.85
   * - macro clock pin changes in the idle window
     - 0
     - 0

Full-load standard-cell power at SS is 0.4% under release 1.0.1's, so ``signoff/pending`` is empty
from commit a978fa1 on. The abstract LEF and the pin order file are byte-equal to release 1.1's.

Figures of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 has no release run yet. Its column gives the figures of its layout at commit 471b7f4 from
the whole sign-off run ``rec14`` with ``--record`` and the own checks on the same layout (run record 22).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Target of release 1.2
     - Commit a978fa1 (``rec13``)
     - Release 1.2 (``rec14``)
   * - way disable and the reset cases, every case of the interface table, against the model
     - all pass, and each reset case fails without its mend. The end-to-end MBIST case passes, and
       fails without the disable.
     - the reset cases fail (R37, R38, R43)
     - every run passes (16 of 16 items); the fault run without its write fails
   * - micro-ops per 100 cycles, hit latency, revalidation and MBIST cycles, with ``WAY_DISABLE`` at 0
     - the same as the base
     - 600, 3 (4 behind queued results), 69, 1,295
     - 600, 3 (4), 69, 1,295
   * - setup at SS in func and mbist, hold at FF and SS, shift setup and hold
     - none negative
     - +43.3, +43.3, +19.1, +46.0 ps, +4.89 ns, +19.1 ps
     - +30.6, +30.6, +5.9, +16.3 ps, +4.76 ns, +11.6 ps
   * - clock slew, skew and port skew
     - within the limits
     -
     - 31.3, 31.9, 14.9 ps
   * - idle against full standard-cell power at SS and TT, macro clock pin changes in the idle window
     - at most 15%, 0
     - 8.8%, 6.0%, 0
     - 10.6% (2.61 of 24.51 mW), 6.7%, 0
   * - workload power, static IR drop on the worse rail
     - reported, at most 3%
     - 276.2 mW, 2.49%
     - 277.2 mW, 2.49% (17.5 mV)
   * - SLVT share of logic cells
     - at most 28%
     - 5.0% of 70,866
     - 10.4% of 70,206
   * - scan chains traced in the layout and shifted through in simulation
     - 16, within 5%
     - 858 to 859 flops
     - 861 to 862 flops, 13,785 in all, 0.12% apart
   * - abstract LEF and pin order file
     - equal to the base
     - sha256 67068ada..., ab374b86...
     - equal
   * - bench, coverage, mutants (all, control)
     - pass, 90%, 85%, 85% and 70%
     - pass, 99.1%, 97.9%, 93.3%
     - pass, 99.59%, 98.59%, 93.3% and 90.0%
   * - sign-off in func, shift and mbist
     - SIGNOFF PASS under the release bars
     - SIGNOFF PASS
     - not yet under the release bars; ``rec14`` SIGNOFF PASS, 29 checks passed
