Whole sign-off run on the fixed outline
=======================================

``make release`` built the layout from a fresh clone of commit 1e9529a into an empty build folder and
ran the own checks, which all passed. Its last step stopped with SIGNOFF ERROR, because the sign-off
command refuses ``--record`` together with ``--release``: a release compares its figures with the
committed record. ``signoff run signoff/uopc.toml -j 12 --record`` (run ``full5``) then judged that
build. It took 85 minutes and wrote ``runs/signoff.csv``. The layout equals trial layout exp3 byte for
byte (DEF after the ECO stage).

::

   SIGNOFF PASS uopc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``full4`` (e5a14b9)
     - ``full5`` (1e9529a)
   * - die, aspect
     - 363.04 x 228.42 um, 1.589
     - 364.608 x 227.88 um, 1.600 (83,087 um2)
   * - setup slack, SS / TT / FF
     - +26.4 / +160.0 / +216.0 ps
     - +36.1 / +163.9 / +218.6 ps
   * - hold slack, SS / FF
     - +31.2 / +13.7 ps
     - +11.0 / +4.3 ps
   * - clock slew, skew, port skew
     - 34.2, 41.9, 21.9 ps
     - 32.5, 40.8, 17.5 ps
   * - static drop
     - 2.50%
     - 2.49% (17.5 mV)
   * - power on the workload (estimate)
     - 311.2 mW
     - 311.8 mW
   * - placed logic cells
     - 72,530
     - 67,734
   * - mutants killed
     - 93.3%
     - 93.3%, 90% in control logic

Worst paths of ``full5``, from its timing reports (start, end, slack). Where the delay goes is read
path by path in :doc:`14_release_rel1`, whose reports are the same files.

.. list-table::
   :header-rows: 1

   * - Check
     - Start
     - End
     - Slack
   * - setup, ``func``, SS
     - ``u_lookup.g_way[5].len_word[19]``
     - ``u_queue.g_entry[2].entry_word[28]``, ``[52]``, ``[48]``
     - +36.1, +37.1, +37.7 ps
   * - setup, ``mbist``, SS
     - ``u_mbist.bist_addr[0]``
     - macros of ways 8 and 9, data 0
     - +33.4, +35.6, +35.8 ps
   * - hold, ``func``, FF
     - ``fill_addr[8]``, ``fill_imm[42]``, ``fill_uops[328]``
     - the fill buffer registers
     - +4.3, +6.8, +8.8 ps
   * - setup, ``shift``, SS
     - ``u_regfile.apb_prdata[27]`` (``pclk``)
     - ``scan_lockup_0``
     - +4.89 ns

The ``func`` paths are the L3 cycle, from a way's length register through the next-address sum and
the way mux into the result queue. The ``mbist`` paths are the sequencer's address through the
MBIST muxes to the data macros. The hold paths are fill inputs straight into the fill buffer, whose
port budget allows 0 ps of minimum input delay. The release run with ``--release`` was made later as
``rel1`` (:doc:`14_release_rel1`).
