Functional ECO of release 1.2: the way disable on the routed base
===================================================================

Release 1.2 adds the ``WAY_DISABLE`` register as a functional ECO on the routed database that make builds
from the frozen RTL (commit a978fa1's layout, signed off in ``rec13``). The layout carries no spare cells,
so this is a base-layer ECO: new gates and flops are placed in the free sites between the base's cells, no
base cell moves, and base cells change at most their threshold in place. The patches are in ``eco/``, the
script is ``flow/eco_function.tcl`` and the configuration ``signoff/uopc_eco.toml``.

How the ECO is made
-------------------

``make eco`` copies the project, applies ``eco/rtl.patch`` and ``eco/constraints.patch`` to the copy and
synthesizes it with the base's script. ``flow/eco_netlist.py`` then gives the patched netlist the base's
scan flops, chain links and lockup latch, and the base's own input cone of the fill's way choice, and the
layout tool's netlist change brings it into the base's routed database. The script stitches each new flop
into the chain ahead of a base flop of its clock on an ungated leaf (at most two new flops a leaf where
another is free), takes that flop's clock leaf and scan enable, puts a buffer ahead of the new loads of
every base net, legalizes the new cells with every base cell locked, repairs slew and load, routes the
changed nets, repairs timing on the extracted wires with the base cells held, swaps base cells on paths
still negative to SLVT in place, and routes again what changed.

Trials
------

Each trial below changed one cause, found in the paths, the congestion report or the netlist change's
report, and was judged at the first global route or the first detailed route.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Trial
     - Netlist change
     - Global route overflow
     - Setup at SS after the repair
   * - synthesized netlist as it is
     - 13,734 scan flops back to plain flops, 19,805 cells removed
     - not routed
     -
   * - base's scan structure given; mask clears the valid bits in every set
     - 2,706 gates in, 2,110 out
     - 367 tracks (repair added 8,566 cells)
     -
   * - ways out of service marked in the NRU bits at every result
     - 1,507 to 1,590 gates in, 1,336 of them in the NRU update of the 64 sets
     - 438 tracks
     -
   * - the write flushes the cache; snapshot enable changed
     - 627 gates in; 273 loads of the snapshot enable moved onto one new inverter
     - 2,080 tracks
     -
   * - snapshot enable kept; replacement inside the way choice
     - 744 gates in, a copy of the whole NRU read onto the set register's decode
     - 183 tracks (routed with no marker)
     - -642.8 ps at the first route
   * - base's way-choice cone kept; replacement muxed after the choice register
     - 224 gates in
     - 28 tracks
     - -309.8 ps (macro gate enables)
   * - replacement way registered beside the choice and merged at the write
     - 230 gates in, 50 registers
     - 55 tracks, 3 after repair
     - -94.0 ps, then +9.4 ps with 1,499 base cells swapped to SLVT

The netlist change pairs registers by name and proves nets of the two netlists equal. It could not prove
the resynthesized cone of the fill's way choice equal to the base's, although its RTL did not change, and
copied all of it, loading the L3 set register (fanout 2 to 6, 100 ps on the L3 paths). Keeping the base's
cone in the netlist given to the change removed that copy. The cycle before the choice register and the
cycle after it each have about 45 ps at SS in the base, so the replacement of a way out of service is chosen
beside the choice, registered, and merged with it by one gate at the write.

The first global route after the netlist change counts overflow on edges beside the kept wires. 183 tracks
there routed with no marker in the fifth trial, and the final ECO's 55 tracks with none either, so that route
has a gate of its own of 60 tracks. The route after the timing repair keeps the base's gate of 8.

Results
-------

The whole sign-off run ``eco1`` (``signoff run signoff/uopc_eco.toml -j 8``, 5,654 s) judged the layout of
commit 45ca8e6 from a clone of commit 8f02106, with the base's testbench, since the ECO's patches of it were
not written yet. It ended SIGNOFF FAIL with 22 checks passed:

::

   PASS  slack        51 of 51 items passed, 982 s
   PASS  equiv        6 of 6 items passed, 618 s
   PASS  crossings    13 of 13 items passed, 576 s
   FAIL  frozen       6 of 7 items passed, 265 s
           fail listed: 1 frozen.except names that match no change: eco*
   FAIL  electrical   18 of 19 items passed, 977 s
           fail port_buffers: 14 ports meet logic with no buffer or pad between: apb_paddr[3], ...
   FAIL  bench        15 of 16 items passed, 1132 s
           fail run/test=control: BENCH FAIL read of unmapped 00c: pslverr 0 data 00000000 ...
   FAIL  clocks       21 of 24 items passed, 5638 s
           fail slew/func/TT: 171.36 ps (at most 60), u_fill.turn[9]$_SDFFE_PP0P_/CLK; 30 of 13785 pins over
   PASS  goals        8 of 8 items passed, 0 s

Setup at SS read +17.6 ps in func and mbist (+43.3 in the base), on a fill's tag write data
(``u_fill.buffer_addr[24]`` to ``g_way[1].u_tag.u_ram/wdata_in[55]``), and hold +10.7 ps at FF (+19.1),
+22.0 at SS, on a scan link from ``u_line_state.g_set[3].set_nru[1]``, a flop that the ECO swapped to SLVT.
Workload power 276.5 mW, IR drop 2.49%, DRC, LVS and routing clean, and the final netlist proved equal to
the synthesized one register by register.

Three faults were the ECO's own and were mended:

* The new gates on APB inputs hung on the port nets ahead of the ports' buffers, which the netlist change
  had left there. New loads on an input port now move behind its buffer (15 loads).
* The new ``clk`` flops took their clocks from the leaves of their chain hosts, up to 230 um away, the
  only ungated leaves. Flops within 40 um of each other now share a leaf buffer of their own at their
  centre, fed from the parent of the nearest ungated leaf buffer (5 buffers). The worst clock pin slew at
  SS, over every pin of the tree (own script), is 61.7 ps at a macro gate, against 59.1 ps in the base.
* The frozen table named a pattern for added cells, which the check does not count; it went.

The layout with these changes (commit 126c6bd, 740 base cells swapped to SLVT, 29 and 4 tracks of global-route
overflow, no marker) reads in the flow:

::

   eco func_ss: setup 3.1 hold 29.1
   eco func_ff: setup 194.3 hold 11.3
   eco shift_ss: setup 4849.6 hold 29.1

and in the sign-off command's ``--only frozen,electrical,slack,goals`` run ``eco2`` (607 s):

::

   PASS  frozen       7 of 7 items passed, 144 s
   PASS  electrical   19 of 19 items passed, 603 s
   PASS  slack        51 of 51 items passed, 605 s

Setup +20.0 ps at SS in func and mbist, +156.7 at TT and +213.9 at FF; hold +10.9 ps at FF, +28.7 at SS
and +17.0 at TT; shift setup +4.86 ns. The worst setup path, 23.3 ps short of the base's, is again a fill's
tag write data (``u_fill.buffer_addr[24]`` to ``g_way[7].u_tag.u_ram/wdata_in[55]``), a path the ECO does not
change; why it lost was not traced. The worst hold at FF, 8.2 ps short of the base's, is a scan link from
``u_line_state.g_set[1].set_nru[0]``, a flop on a setup path that the ECO swapped to SLVT, which shortens its
clock-to-output. Frozen figures: cells added 802 (target at most 844), removed 97, resized 626, moved 0,
nets rerouted 2,640; 55 clock-tree changes (50 flops and 5 leaf buffers) and the 97 removed gates are
excepted. The goals item of the run errs only for the bench figures that ``--only`` leaves out.

The ECO's testbench and model patches pass every run on the patched RTL (``eco-bench``: design 14 of 14,
bench 16 of 16), and ``signoff run --only coverage,mutants -j 4`` (``eco-mut``) gave 99.2% of lines, 98.1%
of branches, 93.3% of mutants (28 of 30) and 90.0% in control logic (18 of 20). The four survivors lie in
base logic (a length macro's chip enable, one set's clock-gate enable and two in the MBIST sequencer).
Without its ``WAY_DISABLE`` write the end-to-end fault run fails:

::

   BENCH FAIL lookup 454 accepted at edge 7139 delivered wrong: imm differs (seen/expected) (test fault, edge 7142, time 6434942)

The own checks, run in the ECO's copy on each layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Base (``rec13``)
     - ECO, commit 45ca8e6
     - ECO, commit 126c6bd
   * - scan shift
     - 16 chains
     - 16 chains; lengths not traced on this layout
     - 16 chains, every pattern through; lengths not traced on this layout (run record 20)
   * - four-state, macro clock edges in a core reset
     - pass, 0
     - pass, 0
     - pass, 0
   * - SLVT share of logic cells
     - 5.0%
     - 7.1% of 71,533
     - 6.0% of 71,571
   * - idle against full standard-cell power, SS
     - 8.8% (2.01 of 22.87 mW)
     - 10.2% (2.38 of 23.26 mW)
     - 9.5% (2.20 of 23.02 mW)
   * - idle against full standard-cell power, TT
     - 6.0%
     - 6.9%
     - 6.5%
   * - macro clock pin changes, idle window
     - 0
     - 0
     - 0
   * - views check, delivery setup at SS, model minus flat
     - -17.1 ps
     - -14.0 ps (every item passed)
     - not run
   * - equivalence of the final netlist to the patched RTL (flow's proof)
     - EQUIVALENT
     - EQUIVALENT
     - EQUIVALENT

Idle power at SS rose by 0.37 mW on the first layout: 0.20 mW in the clock pins and wires of the 38 new
``clk`` flops, which run free on leaves up to 230 um away, and 0.17 mW of SLVT leakage from 1,499 threshold
swaps. With leaf buffers of their own beside the new flops and 740 swaps, the rise is 0.19 mW (0.09 and 0.08
mW), and the idle ratio is 9.5%, within release 1.2's aim of 10%.

CI
--

A clean run of commit 126c6bd from a fresh clone, with an empty home folder and 8 threads (two lanes of
4), beside nothing else: 28 steps passed, 0 failed, 1,687 s. The new steps took eco-sources 0 s,
eco-synth 49 s, eco-function (lock, design, bench, coverage and mutants of ``uopc_eco``) 341 s,
eco-layout 458 s and eco-route 1 s. After the change to one search procedure (commit a924d4d), the ECO
stage rebuilt a DEF byte-equal to commit 126c6bd's.

What was not run
----------------

The whole sign-off run ``eco1`` ran the base's testbench, since the ECO's patches of it came later, so
its bench, coverage, mutants and gate-level items failed on the control run only; the patched testbench
then passed as ``eco-bench`` and ``eco-mut``, but not inside a whole run. The layout of commit 126c6bd has
had sign-off's frozen, electrical and slack checks (``eco2``) and the own checks, but no whole run: its
clock check, the one ``eco1`` failed, has not run again, and the views check has not run on it. No run
with ``--record`` and no release run of release 1.2 were made, and the base was not signed off again beside
it.
