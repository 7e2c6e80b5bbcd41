Whole sign-off run on the frozen RTL
====================================

``signoff run signoff/uopc.toml -j 8 --record`` (run ``full3``) judged the layout of commit 5b0b95b, the
first one built from the frozen RTL (cc25591) and the new power grid, in the modes ``func``, ``mbist``
and ``shift`` at SS, TT and FF. It reached its verdict after 89 minutes, 72 of them in the timing audits
of the three modes, which trace every one of the 1,436 ports alone, before and after the exceptions. Its
figures stand in ``runs/signoff.csv`` as committed with this record.

::

   FAIL  electrical   18 of 19 items passed
         fail port_buffers: 2 ports meet logic with no buffer or pad between: dlv_uops[72], dlv_uops[91]
   PASS  slack 54/54, clocks 24/24, sdc 30/30, constrained 26/26, exceptions 3/3, corners, parasitics
   PASS  bench 16/16, coverage 3/3, mutants 2/2, gatesim 24/24, rtl 7/7, equiv 6/6, goals 4/4
   PASS  crossings, structure, design, size, placement, grid, macros, power, ir, routing, drc, lvs
   SIGNOFF FAIL uopc (not signed off): 27 passed; failed: electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - ``full3``
   * - setup slack, SS / TT / FF (func and mbist)
     - +44.8 / +164.6 / +218.0 ps
   * - hold slack, SS / TT / FF
     - +31.5 / +24.2 / +13.7 ps
   * - shift mode, setup at SS, hold at FF
     - +4.76 ns, +13.7 ps
   * - clock latency, skew, port skew, clock slew
     - 334 ps, 41.9 ps, 21.9 ps, 34.2 ps
   * - static drop
     - 2.50% (17.5 mV)
   * - power on the workload's sustained window (estimate)
     - 311.4 mW, 282.4 mW of it in the macros
   * - coverage, lines and branches
     - 99.1%, 97.9%
   * - mutants killed, all and control
     - 93.3%, 85.0%
   * - DRC markers judged, router markers
     - 0, 0
   * - cells: synthesized, logic, placed
     - 47,856, 47,623, 72,528

The two outputs were driven straight from an OR2 and an AO221: a rebuild of logic during timing repair
had taken in the buffer that placement put on each port. Every other port has a buffer or an inverter of
its own. The ECO stage now restores such buffers (:doc:`10_idle_power`), which put two buffers on this
layout.

The audits leave two notes that the project answers. The multicycle paths of the MBIST select
(``constraints/uopc_mbist.sdc``) are not proved by the command, and rest on the assertion in each macro
wrapper and the bench's MBIST run. The reset ports are timed by their delay limit alone, with no port
budget, which is the intended treatment of an asynchronous reset.

An earlier whole run, ``full2``, on the layout of 4f05ca6 was stopped after 8 minutes, because the RTL in
the working tree was edited while it ran and its coverage and RTL checks had read the edited files. It
decided nothing.
