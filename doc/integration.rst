.. _doc-integration:

Integration
===========

``uopc`` is placed between the fetch and decode stages of one core, which reach it on the north
edge, and rename, which takes its deliveries on the south edge. Control, test access and the clocks
come in on the west edge. The block is handed over as GDS, an abstract LEF with its pin order,
Liberty timing models at the SS and FF corners, the routed netlist, SPEF at both corners and the
SDC of each mode (:ref:`integration-handoff`).

Clocks
------

``clk`` is the core clock at 901 ps, and ``pclk`` the 100 MHz APB clock. The two are asynchronous,
and the block assumes no phase or frequency relation between them. MBIST runs on ``clk`` at speed.
For scan shift, the tester drives both clock pins from one 100 MHz source, in phase. Inside the
block, ``clk`` enters at the height of the logic band and runs on a trunk along it, and ``pclk``
has a small tree of its own at the band's west end (:ref:`doc-floorplan`).

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the register file. Both are active low and
asynchronous at the pins, and either can be asserted alone. Each is synchronized inside the block on
assertion and on release, so its clock must run while it is low. ``rst_n`` must stay low for at
least 45 ``clk`` cycles and four ``pclk`` periods, and ``presetn`` for at least four ``pclk``
periods and five ``clk`` cycles. ``clk`` must also run while ``presetn`` is low, and to clear the
way mask at power-up both resets must be low together for more than four ``clk`` cycles, because the
mask is cleared only where ``clk`` samples both low. At the rated clocks these are 40 ns, 40 ns and
4 ns. The derivation and what each domain sees of the other's reset are given in :ref:`spec-resets`,
and the port behaviour in :ref:`interface-reset`.

After scan shift, both resets are applied together before functional use, because shifting leaves
every flop with test data, the way mask included. The arrays are not touched by shifting, but every line is invalid after the
core reset.

Obligations of the neighbours
-----------------------------

The cache is correct only when the stages around it keep these rules. The reasons are given in
:ref:`spec-ordering` and :ref:`spec-address-spaces`.

The decoders send fills that meet the payload rules of :ref:`interface-payloads`. A fill carries the
decode mode, with the code-segment tag, of the bytes it was decoded from. After the cycle in which
an invalidate is accepted, the decoders offer no fill decoded from bytes read before that
invalidate's write. The cache drops the one fill that may already be on offer in that cycle, also
across a reset while that fill stays on offer. A fill held on offer through a reset of both domains
is always dropped, since the cache cannot tell that reset from power-up. After the lookup that switches a thread to
another address space has been accepted, no fill decoded in the old space is offered.

The instruction cache sends one invalidate for every 32-byte window that it writes, and a write
across two windows needs two. Only lookups accepted after an invalidate's acceptance are sure to
miss the old lines. The front end must therefore not fetch code that has to see the write until the
invalidate has been accepted.

The front end gives every address space that is live at the same time its own code-segment tag in
``lkp_mode[11:5]``, and threads that share a space use its tag. A thread that switches address space
raises ``lkp_mode_change`` on its first lookup in the new space, with the new space's tag. The cache
then stalls every request port for the sweep. A change of the mapping of a live address space that
keeps its tag is followed by a flush, written once every fill decoded under the old mapping has been
accepted, and before the next lookup in that space.

Rename may hold ``dlv_ready`` low at any time. The hit latency bound holds only for hits during
whose flight it stays high.

Software
--------

The cache needs no set-up, because ``CTRL.enable`` is 1 after reset. A flush is a write of 0x1 to
``CMD``, and it completes once every line is invalid. A change of ``CTRL.enable`` applies to every
lookup accepted after a read of ``STATUS`` shows the new ``enable_seen``.

MBIST is run from software in these steps:

#. Write 0x2 to ``CMD``. The write completes once MBIST has started.
#. Write 0x4 to ``CMD`` and read ``MBIST_STATUS``, and repeat both until ``done`` is 1.
#. Read ``fail`` and the first failure from ``MBIST_STATUS``, the per-macro flags from
   ``MBIST_FAIL_LO`` and ``MBIST_FAIL_HI``, and the run's length from ``MBIST_CYCLES``.

The request ports are not ready while MBIST runs, and every line is invalid after it. The counters
are read the same way, a snapshot command followed by reads. The registers are listed in
:ref:`doc-registers`.

.. _integration-way-disable:

Taking a way out of service
---------------------------

From release 1.2, software can take a way out of service when MBIST finds one of its macros faulty,
and the cache goes on working with the other ways (:ref:`spec-way-disable`). Releases 1.1 and
earlier have no ``WAY_DISABLE`` register and answer an access to 0x00C with ``pslverr``, as they
answer every address outside the map.

#. Write 0 to ``CTRL`` so that every lookup misses. MBIST leaves every line invalid, and until the
   faulty way is out of service, fills may write it again.
#. Run MBIST as above. Write 0x2 to ``CMD``, then write 0x4 to ``CMD`` and read ``MBIST_STATUS``
   until ``done`` is 1.
#. If ``MBIST_STATUS.fail`` is 1, read ``MBIST_FAIL_LO``, ``MBIST_FAIL_HI`` and
   ``MBIST_STATUS.first_fail_macro``, which the same snapshot holds. Macro m is numbered
   4 x way + kind, so it belongs to way m / 4, rounded down (:ref:`doc-mbist-map`).
#. Read ``WAY_DISABLE``, set the bit of each failing way, and write the value back, so that ways
   already out of service stay out.
#. Write 1 to ``CTRL``. The write to ``WAY_DISABLE`` flushed the cache, so lines that fills wrote
   into the faulty way meanwhile are gone.

The write completes once the core has loaded the way mask and flushed the cache. From then on no
lookup hits that way and no fill writes it. The write also refreshes the snapshot registers, so
counters are read after a snapshot command of their own. A write while ``STATUS.core_reset`` is 1 ends with ``pslverr`` and has no effect,
and is repeated once the core is out of reset.

MBIST tests all 48 macros whatever ``WAY_DISABLE`` holds, so it can be run again with the way out of
service before the way is put back by a write that clears its bit. A way put back in service starts
empty.

A reset of either domain alone keeps the way mask, which ``WAY_DISABLE`` reads back, so a faulty way
never returns to service behind software's back. A reset of both domains together, as at power-up,
clears it, and leaves ``CTRL.enable`` at 1, so the cache can hit a faulty way from the first fill
that writes it. After such a reset the system keeps the front end's lookups away from the cache, or
writes 0 to ``CTRL`` first, until this procedure has run.

Scan
----

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. The tester holds ``scan_en`` high to shift at
100 MHz. ``scan_en`` drives its own buffer tree inside the block and needs no fan-out outside. While
it is high, the clock gates pass the clock and every macro chip enable is off. The chain lengths and
the order of flops in each chain come from the stitched netlist of the hand-off. The chains are
described in :ref:`spec-scan`.

Power
-----

With no lookups, the clock gates of the way registers, the result queue, the line state, the
counters and the MBIST unit stop the tree below them, and the 60 macro clock gates stop every macro
clock pin, so an idle cache clocks only 183 core flops (157 before release 1.2), the gates and the
trunk of the tree that reaches them. A macro is clocked only at an edge at which it takes an access. The idle
standard-cell power target, at most 15% of the full-load value, rests on these gates, and the macros'
own clock power falls with them.


.. _integration-handoff:

Hand-off
--------

``make views`` writes the views of the final layout into ``views/`` in the build folder
(``build/uopc/views`` by default), and first builds the layout where it is out of date. The GDS comes from ``make finish``. The register map and MBIST are described in
:ref:`doc-registers`, and the floorplan in :ref:`doc-floorplan`.

.. list-table::
   :header-rows: 1
   :widths: 20 38 14 28

   * - File
     - Contents
     - Corner or mode
     - Made by
   * - ``final/uopc.gds``
     - Layout, merged with the kit's cell layouts. The SRAM macros are placed by name and their
       cells are empty, because the kit has abstracts of them only.
     - all
     - KLayout, from the final DEF
   * - ``views/uopc.v``
     - Routed netlist, flat, with the stitched scan chains and the tap, fill and decap cells, and
       without supply pins.
     - all
     - layout tool, from the final database
   * - ``views/uopc.lef``
     - Abstract of the block (``CLASS BLOCK``), its size the die of the final DEF. Signal pins are
       on M4 at the west edge and on M5 at the north and south edges, the supply pins on M9, and
       every layer from M1 to M9 is blocked over the whole outline.
     - all
     - layout tool, from the final database
   * - ``views/uopc.pins``
     - Pin order, one line for each signal pin with its edge, its position along the edge, name,
       layer, and the x and y of its centre in um. The north and south edges are listed from west
       to east, the west edge from south to north.
     - all
     - layout session of the abstract, from the same pin shapes
   * - ``views/uopc_ss.spef``, ``views/uopc_ff.spef``
     - Parasitics of every routed signal net, coupling capacitance included. ASAP7 has one set of
       extraction rules, so both files hold the same values to within rounding.
     - SS, FF
     - extracted in the session that writes the corner's model
   * - ``views/uopc_func.sdc``, ``views/uopc_mbist.sdc``, ``views/uopc_shift.sdc``
     - Constraints of each mode, written out flat.
     - ``func``, ``mbist``, ``shift``
     - layout tool, from ``constraints/`` with both corners loaded
   * - ``views/uopc_ss.lib``, ``views/uopc_ff.lib``
     - Timing model, one cell ``uopc`` in library ``uopc_ss`` or ``uopc_ff``, timed in functional
       mode on the extracted layout.
     - SS, 0.63 V, 100 C; FF, 0.77 V, 0 C
     - layout tool, one session for each corner, completed by ``flow/model.tcl`` (below)

Each timing model holds the setup and hold checks of the inputs, the clock-to-output arcs, the pin
capacitances and the insertion delay of ``clk`` and ``pclk`` (``min_clock_tree_path`` and
``max_clock_tree_path``). Its arcs carry the block's own derates, 5% on cells and wires and 10% on the
macros, as flat timing of the layout counts them. The insertion delay is the clock's arrival at the
register that the handed-over constraints refer the port budgets to, with the early derate for the
min and the late derate for the max value. At a sharp clock edge it is 279 and 325 ps for ``clk`` at SS
and 177 and 206 ps at FF, and 42 and 52 ps for ``pclk`` at SS and 28 and 33 ps at FF (release 1.1). Each corner is written in a session of
its own with only that corner's Liberty loaded, because with both loaded the fast model's
clock-to-output delays no longer match the layout's. The models are written from a copy of the
functional constraints without their input drivers, so that the top's own driver is counted once,
and each is timed on the SPEF file of its corner.

The layout tool writes a model without the derates on its clock-to-output arcs, and with insertion
delays that are neither derated nor taken at the budgets' register, so ``flow/model.tcl`` completes
each model from what the corner's session measured on the layout. It scales each output's arcs by
the ratio of the port's derated to its plain arrival (0.95 and 1.05 on every output, because no
output path passes a macro), writes the insertion delays above over the table of clock transitions,
and raises each input's hold checks by what the pin, seen as a lumped capacitance, adds to the delay
of the specified driver against the block's port wire, whose resistance hides part of the load
(0.07 to 7.60 ps at SS, 0 to 5.14 ps at FF). Without the raise an outside driver would read slower
into the model than into the layout, and hold would read better than it is.

The same holds at the clock pins, where the tool also tables the tree from an ideal ramp at the port.
The min insertion delay is therefore lowered by what the layout's arrival at the budgets' register,
with the specified driver on the clock port, falls short of the driver into the lumped pin plus the
table. In release 1.1 this is 3.5 and 3.9 ps (rise and fall) for ``clk`` and 1.9 and 1.8 ps for
``pclk`` at SS, and 2.9, 3.6, 1.0 and 1.1 ps at FF. The max values are raised where the difference has
the other sign, which it had at neither corner. The register is the one that the handed-over
constraints name, chosen with both corners loaded. Each corner's own session, with one corner, chose
another register, which the models took before release 1.1: on the first layout of release 1.1 its
insertion read 1.7 ps late at FF, and with the driver difference the model read input hold at FF up
to 3.1 ps better than flat timing.

Timing the models at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top times a model with its clocks propagated to the block's ``clk`` and ``pclk`` pins. The
model's arcs count from those pins and hold the block's own tree. The top's registers that talk to the
block are balanced to the pin's arrival plus the model's insertion delay, which is the edge that the
budgets count from. The top sets its own derates on its own cells and wires, and not on the model's
instance (``set_timing_derate -early 1.0`` and ``-late 1.0`` on it), because the arcs already carry the
block's derates. Each model is timed in a session of its own, like its writing: with both loaded in
one session, the open timer took the fast model's insertion delay from the slow library, and delivery
hold at FF read -26.4 ps in place of +68.8 ps (layout of commit e5a14b9).

The constraints are written by the layout tool rather than copied, because the sources in
``constraints/`` are Tcl that resolves objects and port budgets through the sign-off helper. The
written files name only ports, leaf pins and numbers, and any SDC reader takes them. Times are in ps
and capacitances in fF, the units of the kit's Liberty. Each port delay is referred to the clock pin
of the register nearest the mean clock arrival at both corners (``-reference_pin``), which is how the
port budgets are measured. The files keep the input driver and output load with which the block was
closed, so that the block can be timed alone from ``uopc.v``, the SPEF of a corner and the kit's
Liberty. The reasons for their exceptions are given in the commented sources.

Clocks, resets and port budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``clk`` has a period of 901 ps and ``pclk`` of 10 ns, each with 27 ps of setup and 8 ps of hold
uncertainty. In shift mode both clock pins take the tester's 10 ns clock in phase. The resets are
asynchronous at the pins and must follow :ref:`spec-resets`. Inside the block each reaches its
synchronizer within 901 ps and has no hold check.

.. list-table::
   :header-rows: 1
   :widths: 18 10 8 12 52

   * - Interface
     - Edge
     - Pins
     - Clock
     - Delay outside the block, in and out
   * - lookup
     - north
     - 64
     - ``clk``
     - 360 ps
   * - fill
     - north
     - 602
     - ``clk``
     - 405 ps
   * - invalidate
     - north
     - 50
     - ``clk``
     - 360 ps
   * - delivery
     - south
     - 596
     - ``clk``
     - 450 ps
   * - APB
     - west
     - 85
     - ``pclk``
     - 4 ns
   * - scan
     - west
     - 33
     - shift clock
     - 4 ns in shift mode. In the other modes ``scan_en`` is held low and ``scan_in`` and
       ``scan_out`` are bounded as asynchronous ports (below).
   * - clocks and resets
     - west
     - 4
     -
     - none

Each budget applies to every port of its interface in both directions, the ready or valid that
flows back included. It is counted from the mean clock arrival at the block's port registers. An
input may arrive at its pin at most its budget after that edge and not before it, and an output
leaves the block early enough for a path of its budget outside. The block's timing assumes each
input is driven by a ``BUFx4_ASAP7_75t_L`` and each output loads 4 fF. Delivery has the largest
budget because rename sits farther away. Its outputs leave from the result queue's flops.

The figures below are those of release 1.1, the release handed over, from the views check of its
release run (run record 18). The table gives the worst slack at the ports of each interface in two
ways, on the views that ``make views`` writes from the release layout, both in the layout tool. The
model columns time the models in a wrapper as the top does (above), with the budgets, drivers and loads
of ``uopc_func.sdc`` (``make check-views``). The flat columns time the routed netlist ``uopc.v`` with
the corner's SPEF and ``uopc_func.sdc`` as written, with propagated clocks and the block's derates, one
corner a session (``make flat-ports``).

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Interface
     - Setup at SS, model
     - Setup at SS, flat
     - Difference
     - Hold at FF, model
     - Hold at FF, flat
     - Difference
   * - lookup
     - +45.4
     - +48.1
     - -2.7
     - +23.1
     - +25.5
     - -2.4
   * - fill
     - +61.1
     - +62.1
     - -1.0
     - +22.5
     - +24.8
     - -2.3
   * - invalidate
     - +91.1
     - +91.8
     - -0.7
     - +27.5
     - +30.1
     - -2.6
   * - delivery
     - +45.4
     - +46.7
     - -1.3
     - +33.0
     - +40.0
     - -7.0
   * - APB
     - +5042.4
     - +5042.7
     - -0.3
     - +28.2
     - +29.4
     - -1.2

Slacks in ps. A model never reads better than flat timing here, and at most 7.0 ps worse (delivery
hold at FF). The views check fails where a model reads more than 2 ps better or 25 ps worse than flat
timing at any of these interfaces, so the top neither passes a path that fails in the layout nor
repairs one that passes. How the models' earlier figures split into their causes is given in the run
records of releases 1.0.1 and 1.1.

The two timers on the machine read the same flat files differently at outputs. For an output's setup
check, OpenROAD's timer takes the late clock arrival at the budgets' register as the capture edge where
the early one bounds it, and credits no shared clock path. On release 1.0.1's layout (349.3 against
300.2 ps at SS) it read delivery setup at +56.5 ps, 30.9 ps better than the layout tool's +25.6 ps, and
fill setup at +74.5 against +65.8 ps, while inputs and hold agreed within 0.3 ps at the core clock. At
APB, whose worst hold is at an output, it read hold 5.4 ps better at FF (+30.8 against +25.4 ps). The
figures in this section are the layout tool's. The sign-off command times the ports with OpenROAD, so
its figures at the outputs carry the same optimism. It also picks the budgets' register in its own
session on its own parasitics: on release 1.1's layout ``u_line_state.g_set[23].set_nru[0]`` at SS,
where ``uopc_func.sdc`` names ``u_fill.buffer_imm[67]``.

Exceptions to repeat at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The layout tool warns in both corner logs (``8_views_ss.log``, ``8_views_ff.log``) that a model
leaves out the path exceptions that have ``-through`` or ``-to``. The exceptions of the written
constraints that touch a port are these:

.. list-table::
   :header-rows: 1
   :widths: 34 12 24 30

   * - Exception
     - Modes
     - In the models
     - At the top
   * - ``set_max_delay -ignore_clock_latency 901`` and ``set_false_path -hold`` to ``scan_out[15:0]``
     - ``func``, ``mbist``
     - left out. ``scan_out`` has ordinary clock-to-output arcs on ``clk``.
     - Repeat both on the paths from ``scan_out``.
   * - ``set_max_delay -ignore_clock_latency 901`` and ``set_false_path -hold`` from ``rst_n``,
       ``presetn`` and ``scan_in[15:0]``
     - ``func``, ``mbist``
     - kept, as a setup check without a hold check
     - Time the resets as asynchronous. No hold applies at these pins.
   * - ``set_max_delay -ignore_clock_latency 901`` and ``set_false_path -hold`` from every functional
       input and to every functional output
     - ``shift``
     - no model of shift mode
     - Repeat both, or time shift mode flat with ``uopc_shift.sdc``.
   * - case analysis of ``scan_en``, 0 in ``func`` and ``mbist``, 1 in ``shift``
     - all
     - ``func`` only, ``scan_en`` has no arc
     - Hold ``scan_en`` at the same level in each mode.

The other nine exceptions of the functional constraints lie inside the block: the bounds of the
crossings into the two-flop synchronizers, of the command code, of the snapshot words and of the
scan lockup latches. Mode ``mbist`` adds the multicycle path from the MBIST select to the macro
inputs. They are covered by the block's own sign-off and need nothing at the top.

Supply pins and static drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The supply pins are ``VDD`` and ``VSS``, each 33 straps on M9, 1.6 um wide at a pitch of 10.8 um,
running north to south over the core, with the two nets 5.4 um apart. They are the top layer of the
block's M8 and M9 mesh, which carries nothing else, and the top joins them there.

The limit of 3% static IR drop on each rail is shared between the block and the top, since their drops
add. The release run ``rel11`` of release 1.1 gives the block 2.49% (17.5 mV of 0.70 V) on the worse
rail, as the release runs of releases 1.0 and 1.0.1 did, with ideal supplies on the M9 pins of each
net and the macros' power counted as :ref:`doc-floorplan` describes. The block therefore takes 2.5% of
the chip's budget on the worse rail, and the top's grid may drop at most 0.50% (3.5 mV) up to the
block's pins.

Checking the views
~~~~~~~~~~~~~~~~~~

``make check-views`` reads the views back as the top would, once for each corner in a session of
its own. It compares the size of the abstract with the die of the final DEF and its signal pins
with the pin order (names, edges, order, layers and positions), lists the supply pins, compares the
ports of the netlist and of each SPEF file with the abstract, and runs every command of the three
SDC files. It then links a wrapper netlist that instantiates ``uopc`` against the abstract and the
corner's model beside the kit's cells, and times it as the top does: clocks propagated to the
block's pins, each budget of ``uopc_func.sdc`` counted from the pin's arrival plus the model's
insertion delay, the drivers, loads and port exceptions of that file, and its derates on the
wrapper's cells but not on the model. It prints the budget and worst slack of each interface and
sets them beside the flat port timing of the same corner. It fails on a size or pin that differs, a
command it cannot read, a port without a budget, a negative slack, or a model slack that reads more
than 2 ps better or 25 ps worse than flat timing (setup at SS, hold at FF, at lookup, fill,
invalidate, delivery and APB). It does not read the GDS, the body of the netlist or the nets of the
SPEF files, and it does not time the modes ``mbist`` and ``shift``. ``make check-views-faults``
runs it on an abstract wider than the die, a pin order with two pins swapped and a fill budget of
600 ps, and passes only when all three fail. ``make check-views-model-faults`` writes the slow model
again through the flow's own scripts from the constraints without their derates, and passes only
when the check then fails at lookup and delivery. It failed at all five interfaces, with the model
33.8 to 54.9 ps better than flat timing.

``make flat-ports`` times the netlist, the SPEF of each corner and ``uopc_func.sdc`` flat, once for
each corner in a session of its own, and prints the worst setup and hold slack at the ports of each
interface. Its bar is in the views check: alone it fails only when a file is missing or unreadable
or an interface has no timed path, and ``make flat-ports-faults`` shows that it fails on constraints
whose fill inputs have no input delay. All these targets run in CI, and the views check and flat port
timing also before the sign-off command in ``make signoff``, all in the layout tool.
