Release 1.2: a fill drop and a command word across resets, and the ECO again
=============================================================================

Two faults of the design, in the base as well as in release 1.2, broke rules of the specification with
legal input. Both were mended in the ECO's RTL patch, with the base's RTL, testbench and model left as they
are, and the ECO was made again on a base rebuilt from a clean checkout. The ECO's scan chain figures of run
record 19 were also wrong, and are traced here on the layout that is handed over.

The faults
----------

A core reset cleared the scheduler's drop of the next fill. A refill decoded from older bytes, on offer when
the invalidate of its window was accepted, waited through the reset, was accepted at R+3 and written, and a
later lookup of the line hit the old micro-ops. The drop is now kept through a core reset while
``fill_valid`` stays high. The design review of the mend found that a fill on offer through the whole
power-up reset then left the flag unknown, so both resets together clear it as well, as they clear the way
mask.

The register file cleared the command code and the way disable word in its reset, at the ``pclk`` edge at
which it lowered the request. The core sees the request through its two-flop synchronizer and could still
take it after that edge, and then loaded a cleared mask or ran an MBIST start or snapshot as a flush. This
needs a slow core clock: at 901 ps the core takes a request within about 3 ns. The code and the word are now
kept through the register-file reset. The review then showed that at a ``clk`` slower than about 15 ns a
four-period ``presetn`` could end before the core had carried out the late command, so a read after the
reset saw the mask change, and at 50 ns the core could miss the request's low altogether and acknowledge the
next write for the abandoned one. ``presetn`` must therefore also last five ``clk`` cycles, which leaves
40 ns at the rated clocks.

The testbench patch adds the cases of both faults and of the review, written from the specification. On the
patch of commit 5289d88 they fail:

::

   BENCH FAIL lookup 2339 accepted at edge 9559 delivered wrong: hit 1/0 count 5/0 next_addr 0d448ff3cc9c/000000000000 ...
   BENCH FAIL register-file reset in pclk cycle 0 of a CMD write of 00000002, clk at 23.000 ns: 0 of 2 lines hit after it, not 2, ...

The first is the ``invalidate`` run with the core reset first sampled at the invalidate's acceptance edge,
the second both ``resets`` runs. Without the limit on failures, the old RTL failed 17 checks of the
register-file cases at 23 ns (pclk cycles 0 to 4) and one at 7 ns, and none at 901 ps.

The ECO again
-------------

The patch changes three registers that the base has, so the netlist change pairs them by name. Synthesis
names a register after its signal and its cell type, and the drop flop, which lost its synchronous reset,
changed type. It is now paired with the base's register of the same signal, so the base flop keeps its
place, clock leaf and chain link.

Synthesis of the whole patched copy moves by up to 4% with small RTL changes (48,587, 46,927 and 48,650
cells for the three patches below), so each trial gave the netlist change other cones.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Trial
     - Netlist change
     - Setup at SS after the repair (flow)
     - Hold at FF (flow)
   * - the two mends, the turn pointer moved at the tag read
     - 469 cells in, 50 flops
     - -67.2 ps, on the turn pointer
     - -7.3 ps
   * - the same, a second repair after the threshold swaps
     - 469 cells in
     - -35.8 ps, on the turn pointer
     - +6.3 ps
   * - the turn pointer moves at the write
     - 489 cells in, 51 flops
     - +6.5 ps
     - +10.5 ps
   * - both resets clear the drop (the layout handed over)
     - 479 cells in, 51 flops, 116 base gates swept
     - +10.2 ps
     - +11.2 ps

The turn pointer's update at the tag read hung on the fill's tag compare, the choice's own late path, and
seven levels of new logic behind it. The first repair stopped behind a base endpoint that it may not size,
which the threshold swaps then cleared, so the script now repairs the new cells a second time after the
swaps. That still left 36 ps, so the pointer now moves at the fill's write, from the registered replacement
way and one new flag flop. Fills are one at a time, so the move is not seen at the ports.

Results
-------

The layout that is handed over was built by ``make eco THREADS=8`` into a second ECO folder at commit
bdf7f1e, beside the first. Its DEF equals the one before byte for byte but for the fill drop flop's name
(commit bdf7f1e renames it at the end of the ECO script). In the flow it reads:

::

   eco func_ss: setup 10.2 hold 28.2
   eco func_ff: setup 191.4 hold 11.2
   eco shift_ss: setup 4886.2 hold 28.2

The whole sign-off run ``eco3`` (``signoff run signoff/uopc_eco.toml -j 10 --record``, with ``build`` and
``sources`` set to that folder) took 9,920 s and ended SIGNOFF FAIL with 29 checks passed. Only the goals check failed, on the ECO's own
target of added cells:

::

   PASS  clocks       24 of 24 items passed, 9644 s
   PASS  sdc          30 of 30 items passed, 9648 s
   PASS  constrained  26 of 26 items passed, 9655 s
   FAIL  goals        7 of 8 items passed, 0 s
           fail cells_added: 1160 (at most 958)
   PASS  faults       1 of 1 items passed, 246 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL uopc_eco (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, record

Setup +32.9 ps at SS in func and mbist (+43.3 in the base), +156.8 at TT and +210.9 at FF, on the new
replacement-way registers (``u_fill.buffer_mode[5]`` to ``u_fill.other_way[5]``). Hold +10.7 ps at FF
(+19.1), +27.9 at SS and +16.9 at TT, on a scan link from ``u_line_state.g_set[3].set_nru[1]``, which the
ECO swapped to SLVT. Shift setup +4.89 ns. Static IR drop 2.49% (17.5 mV) on VDD and 2.44% on VSS. Workload power 276.4 mW
(estimate), clock slew 33.9 ps, port skew 22.5 ps. Frozen figures: cells added 1,160, removed 117, resized
1,499, moved 0, nets rerouted 4,961.

The ECO added 1,160 cells against its own target of twice the 479 that the patch synthesizes to (958).
Beside the patched cells, 272 buffers isolate base nets from their new loads and repair added 292. The
target is listed in ``signoff/pending`` as missed. Cutting the isolation buffers where a base net has slack
to spare was not tried.


The own checks on the same layout, in the ECO's copy, all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Base (``rec13``)
     - ECO, commit bdf7f1e
   * - floorplan and scan chains traced in the layout
     - 16 chains of 858 to 859 flops
     - 16 chains of 858 to 879 flops, 13,785 in all, 2.45% apart
   * - scan shift of the final netlist
     - every chain
     - every chain
   * - four-state, without and with a fill on offer through both resets
     - pass (the second run added here also passes on the base)
     - pass, pass
   * - macro clock edges in a core reset, in the idle window
     - 0, 0
     - 0, 0
   * - SLVT share of logic cells
     - 5.0%
     - 7.3% of 71,909
   * - idle against full standard-cell power, SS and TT
     - 8.8% (2.01 of 22.87 mW), 6.0%
     - 9.9% (2.30 of 23.15 mW), 6.5%
   * - views check, delivery setup at SS, model minus flat
     - -17.1 ps
     - -14.3 ps, every item passed; LEF and pin order equal to the base's
   * - equivalence of the final netlist to the patched RTL (flow's proof)
     - EQUIVALENT
     - EQUIVALENT

The first ECO layout of the final patch kept the base's name for the fill drop flop, whose type suffix
tells of a synchronous reset that the patched flop no longer has. The flow's proof then ended INCONCLUSIVE
after 11 minutes, and again after 21 minutes with the two resets named in the job, with nearly every
output unrelated. With the flop renamed in a copy of the netlist the same job proved it EQUIVALENT, so
the ECO script now gives the flop the patched netlist's name. A whole sign-off run started on that first
layout was stopped once the rename was made. Its checks up to the mutants had passed.

CI from a fresh clone of commit 76e6d4a, with an empty HOME and 8 threads, beside the sign-off run's
timing audits: 28 passed, 0 failed, 2,171 s. The ECO's layout step took 546 s, with the second repair.

What was not run: ``make release`` for release 1.2, and ``make signoff`` in one piece. The base was
rebuilt by ``make all THREADS=8`` from a clean checkout in 16 minutes. Its abstract LEF and pin order
equal ``rec13``'s, and its DEF was not compared with ``rec13``'s, whose build is gone.

Scan chains
-----------

The floorplan check traces 13,785 scan flops on the ECO's layout, the base's 13,734 and the 51 new ones,
in 16 chains of 858 to 879 flops, the longest 2.45% over the shortest against the limit of 5%. The new flops
enter the chains next to the base flops whose clock leaves they share, so the chains near them grow (chain 6
by 21). The shift simulation of the final netlist passes every chain with those lengths. Run record 19's
figures for the two earlier ECO layouts could not hold with 50 new flops stitched and were not traces of
them, and its table now says so.
