.. _doc-integration:

Integration
===========

``uopc`` is placed between the fetch and decode stages of one core, which reach it on the north
edge, and rename, which takes its deliveries on the south edge. Control, test access and the clocks
come in on the west edge. The block is handed over as GDS, an abstract LEF with its pin order,
Liberty timing models at the SS and FF corners, the routed netlist, SPEF and the functional-mode SDC.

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
asynchronous at the pins, and either can be asserted alone. Each is synchronized inside the block
on assertion and on release, so its clock must run while it is low. Each must stay low for its
minimum length, 40 ns for both. The derivation and what each domain sees of the other's reset are
given in :ref:`spec-resets`, and the port behaviour in :ref:`interface-reset`.

After scan shift, both resets are applied before functional use, because shifting leaves every
flop with test data. The arrays are not touched by shifting, but every line is invalid after the
core reset.

Pins and port budgets
---------------------

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 60

   * - Interface
     - Edge
     - Pins
     - Delay outside the block, in and out
   * - lookup
     - north
     - 64
     - 360 ps
   * - fill
     - north
     - 602
     - 405 ps
   * - invalidate
     - north
     - 50
     - 360 ps
   * - delivery
     - south
     - 596
     - 450 ps
   * - APB
     - west
     - 85
     - 4 ns on ``pclk``
   * - scan
     - west
     - 33
     - 4 ns on the shift clock, in shift mode only
   * - clocks and resets
     - west
     - 4
     -

Each budget applies to every port of its interface in both directions, the ready or valid that
flows back included. It is counted from the mean clock arrival at the block's port registers. The
block's timing assumes each input is driven by a ``BUFx4_ASAP7_75t_L`` and each output loads 4 fF.
Delivery has the largest budget because rename sits farther away. Its outputs leave from the result
queue's flops.

Obligations of the neighbours
-----------------------------

The cache is correct only when the stages around it keep these rules. The reasons are given in
:ref:`spec-ordering` and :ref:`spec-address-spaces`.

The decoders send fills that meet the payload rules of :ref:`interface-payloads`. A fill carries the
decode mode, with the code-segment tag, of the bytes it was decoded from. After the cycle in which
an invalidate is accepted, the decoders offer no fill decoded from bytes read before that
invalidate's write. The cache drops the one fill that may already be on offer in that cycle. After
the lookup that switches a thread to another address space has been accepted, no fill decoded in the
old space is offered.

The instruction cache sends one invalidate for every 32-byte window that it writes, and a write
across two windows needs two. Only lookups accepted after an invalidate's acceptance are sure to
miss the old lines. The front end must therefore not fetch code that has to see the write until the
invalidate has been accepted.

The front end gives every address space that is live at the same time its own code-segment tag in
``lkp_mode[11:5]``. A thread that switches address space raises ``lkp_mode_change`` on its first
lookup in the new space, with the new space's tag. The cache then stalls every request port for
the sweep. A change of the mapping of a live address space that keeps its tag needs a flush before
the next lookup in that space.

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

Scan
----

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. The tester holds ``scan_en`` high to shift at
100 MHz. ``scan_en`` drives its own buffer tree inside the block and needs no fan-out outside. While
it is high, the clock gates pass the clock and every macro chip enable is off. The chain lengths and
the order of flops in each chain come from the stitched netlist of the hand-off. The chains are
described in :ref:`spec-scan`.

Power
-----

The supply pins are the M9 straps of the block's M8 and M9 mesh, which carries nothing else. Static
IR drop is held within 3% on each rail with the macros at their full-load estimates of
:ref:`doc-floorplan`. With no lookups, the clock gates of the way registers, the result queue, the line state, the
counters and the MBIST unit stop the tree below them, and 157 core flops and the 60 macro clock pins
stay clocked. The idle standard-cell power target, at most 15% of the full-load
value, rests on these gates.

Hand-off views
--------------

``make views`` writes the views of the final layout into ``views/`` in the build folder
(``build/uopc/views`` by default), and first builds the layout and its ECO where they are out of
date. The GDS comes from ``make finish``. The register map and MBIST are described in
:ref:`doc-registers`, and the floorplan in :ref:`doc-floorplan`.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - Contents
   * - ``final/uopc.gds``
     - Layout, merged with the kit's cell layouts. The SRAM macros are placed by name and their
       cells are empty, because the kit has abstracts of them only.
   * - ``views/uopc.v``
     - Routed netlist, flat, with the stitched scan chains and the tap, fill and decap cells, and
       without supply pins.
   * - ``views/uopc.lef``
     - Abstract of the block (``CLASS BLOCK``). Signal pins are on M4 at the west edge and on M5 at
       the north and south edges, ``VDD`` and ``VSS`` on the M9 straps, and every layer from M1 to
       M9 is blocked over the whole outline.
   * - ``views/uopc.pins``
     - Pin order, one line for each signal pin with its edge, its position along the edge, name,
       layer, and the x and y of its centre in um. The north and south edges are listed from west
       to east, the west edge from south to north.
   * - ``views/uopc_ss.lib``
     - Timing model at SS, 0.63 V and 100 C (library ``uopc_ss``).
   * - ``views/uopc_ff.lib``
     - Timing model at FF, 0.77 V and 0 C (library ``uopc_ff``).
   * - ``views/uopc.spef``
     - Parasitics of every routed signal net, coupling capacitance included. ASAP7 has one set of
       extraction rules, so the file serves both corners.
   * - ``views/uopc.sdc``
     - Constraints of the functional mode, written out flat.

Each timing model is one cell, ``uopc``, timed in functional mode on the extracted layout. It holds
the setup and hold checks of the inputs, the clock-to-output arcs, the pin capacitances and the
insertion delay of ``clk`` and ``pclk`` (``min_clock_tree_path`` and ``max_clock_tree_path``), which
the top's clock tree must allow for. The checks are taken at the pins, so the hold times of the
inputs contain that insertion delay. Each corner is written in a session of its own with only that
corner's Liberty loaded, because with both loaded the fast model's clock-to-output delays no longer
match the layout's. The models are written without input drivers, so that the top's own driver is
counted once. They keep the exceptions that start at an input (the resets and ``scan_in`` have no
hold check) but none that end at an output, so the bound on ``scan_out`` in functional mode must be
repeated in the top's constraints.

``uopc.sdc`` is written by the layout tool from the functional constraints of ``constraints/``
rather than copied, because those are Tcl that resolves objects and port budgets through the
sign-off helper. The written file names only ports, leaf pins and numbers, and any SDC reader takes
it. Times are in ps and capacitances in fF, the units of the kit's Liberty. Each port delay is
referred to the clock pin of the register nearest the mean clock arrival at both corners
(``-reference_pin``), which is how the port budgets are measured. The file keeps the input driver
and output load with which the block was closed, so that the block can be timed alone from
``uopc.v``, ``uopc.spef`` and the kit's Liberty at either corner. The reasons for its exceptions are
given in the commented sources.
