Release run rel1
================

``make release THREADS=8`` ran once as a new user would: a fresh clone of commit ded1e26 beside the
other checkouts, ``build/`` a link to an empty folder. It synthesized, laid out and finished the block
to GDS and the hand-off views, ran the own checks, and ended with ``signoff run signoff/uopc.toml -j 8
--release`` (run ``rel1``). It ended:

::

   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS uopc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The whole command took 7,679 s (128 minutes) on 8 threads: synthesis to GDS and the views about 12
minutes, the own checks about 15, and the sign-off command 6,061 s (101 minutes), most of it in the
timing audits of the ports (``exceptions``, ``clocks``, ``constrained`` and ``sdc``, which ended
between 6,058 and 6,061 s).

The final DEF equals the one that ``make release`` built at commit 1e9529a, which the whole run
``full5`` judged and recorded, byte for byte; the GDS is the same apart from the dates in its
headers. The release bars compare the run's figures with ``runs/signoff.csv``, which holds
``full5``'s figures, and the record check passed.

Every figure of the run's report equals ``full5``'s but the RTL simulation time (3.5 s against
3.3 s), and the timing reports of the worst paths below are the same files.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rel1`` (ded1e26)
   * - die, aspect
     - 364.608 x 227.88 um, 1.600 (83,087 um2)
   * - setup slack, ``func`` SS / TT / FF
     - +36.1 / +163.9 / +218.6 ps
   * - setup slack, ``mbist`` SS
     - +33.4 ps
   * - hold slack, SS / TT / FF
     - +11.0 / +8.6 / +4.3 ps
   * - scan shift, setup SS / hold FF
     - +4.89 ns / +13.6 ps
   * - clock slew, skew, port skew
     - 32.5, 40.8, 17.5 ps
   * - static drop, worse rail
     - 2.49% (17.5 mV)
   * - power on the workload (estimate)
     - 311.8 mW, 282.5 mW of it in the macros
   * - cells
     - 47,623 logic cells synthesized, 67,734 placed
   * - router markers, judged DRC markers
     - 0, 0
   * - lines, branches, mutants killed
     - 99.1%, 97.9%, 93.3% (90% in control logic)
   * - MBIST cycles, idle core / behind a sweep
     - 1,295 / 1,347

After ``rel1``, ``signoff run signoff/uopc.toml -j 8 --record`` on the same build of commit ded1e26
(its own output folder) ended with SIGNOFF PASS, 28 passed, in 6,108 s, and wrote
``runs/signoff.csv`` equal to the committed file of ``full5``.

Own checks
----------

All ran in the same ``make release`` ahead of the sign-off command, and all passed:

* floorplan and scan targets: die 364.608 x 227.880 um (1.6000:1) against the frozen die, 62.01%
  utilization, 48 macros, pin sides, routing layers, 16 chains of 858 to 859 flops, no chain ending
  on a synchronizer's first stage (16 checks, 0 failed);
* scan shift through all 16 chains of the final netlist in simulation;
* routing gate: detailed route finished, 0 router markers, flow slacks at SS +21.3 ps setup and
  +18.1 ps hold, at FF +8.7 ps hold, no slew over 320 ps (worst 288 ps);
* four-state simulation: every control output known at 147 ``clk`` and 12 ``pclk`` edges after reset;
* SLVT share: 10.2% of 67,734 logic cells;
* idle power: 14.2% of full load at SS (3.265 of 22.956 mW), 10.9% at TT (2.987 of 27.494 mW);
* views check at SS and FF: 18 checks each, 0 failed;
* flat port timing at SS and FF, figures below;
* equivalence of the final netlist with the RTL: exit status 0, with ``scan_en`` held at 0 and
  ``scan_out`` left out.

Dry run before it
-----------------

The same command on a fresh clone of commit 9132d66 built the same DEF and passed every own check,
and was stopped by hand once the sign-off command had started. Its views check ran in OpenROAD,
although the layout tool serves for it; commit 99338bd moved the views check and the new flat port
timing into the layout tool and added both to CI, and commit ded1e26 gave the two scripts one file
of shared procedures. The floorplan and idle power checks stay in OpenROAD, where the layout tool
stopped on them (tool notes).

Where the delay goes on the worst paths
---------------------------------------

Read from the timing reports of ``rel1``, which equal ``full5``'s file for file.

* Setup, ``func``, SS, +36.1 ps: ``u_lookup.g_way[5].len_word[19]`` to
  ``u_queue.g_entry[2].entry_word[28]``. The launching register sits behind the length clock gate of
  way 5 and its clock arrives at 347 ps; the capturing register's, behind the queue entry's gate, at
  313 ps, so 35 ps of the period go to the two gated branches. Of the 805 ps from the launching clock
  pin to the D pin, 107 ps are clock-to-output and 40 ps an inverter, 384 ps the five full adders and
  the AO21 of the next-address sum, 94 ps the way select (AOI22, OA331, AND2), 100 ps its fanout
  buffers and the queue's input mux, and 80 ps two hold buffers ahead of the D pin, which a short path
  into the same register needs at FF.
* Setup, ``mbist``, SS, +33.4 ps: ``u_mbist.bist_addr[0]`` to the write data of the data 0 macro of
  way 8. The address bit selects the checkerboard data, which fans out to 34 loads in the MBIST
  muxes and then crosses the die to the macro: the last two buffers drive 52 and 51 fF and take 280
  ps with a slew of 284 ps at the pin. The macro's clock, on its own buffer after the register tree,
  arrives 55 ps before the sequencer's.
* Hold, ``func``, FF, +4.3 ps: ``fill_addr[8]`` to ``u_fill.buffer_addr[8]``. The budget allows 0 ps
  of minimum input delay from the reference register's clock (185 ps, early derate), and the fill
  buffer's clock arrives at 206 ps (late derate); the input buffer's 27 ps is the whole path.

Worst slacks at the ports by interface, from the release views (``make flat-ports`` and ``make
check-views``, in the layout tool):

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Interface
     - Setup at SS, model
     - Setup at SS, flat
     - Hold at FF, model
     - Hold at FF, flat
   * - lookup
     - +104.4
     - +50.3
     - +49.4
     - +8.0
   * - fill
     - +129.7
     - +65.8
     - +45.8
     - +7.0
   * - invalidate
     - +113.3
     - +57.5
     - +54.3
     - +15.5
   * - delivery
     - +94.4
     - +25.6
     - +63.1
     - +24.5
   * - APB
     - +4880.6
     - +4873.0
     - +29.7
     - +25.4

Slacks in ps. The dry run of commit 9132d66 (above) timed the views in OpenROAD: the models then read
+93.1 / +118.3 / +102.0 / +105.9 ps of setup at SS, and flat delivery setup read +56.5 ps, because
that timer does not derate the clock path of the reference register that the constraints count the
budgets from.

Pictures of the release layout
------------------------------

.. figure:: ../doc/uopc_routing.png
   :width: 480

   The routed layout, with signal wires shown and power and fill hidden (``make doc-pictures``).

.. figure:: ../doc/uopc_congestion.png
   :width: 480

   Global-route congestion of the final placement: OpenROAD's own global route of the final layout
   with the flow's layers and adjustments, drawn where a gcell uses 90% or more of its tracks. The
   crosses mark the gcells over capacity in the flow's global route: the mouth of the east inner
   channel of the upper north row and beside the west length macros.
