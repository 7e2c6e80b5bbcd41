.. _doc-interface:

Interface
=========

The cache has four valid/ready interfaces on ``clk``: lookup requests, fills and invalidates from
the fetch and decode stages on the north edge, and micro-op delivery to rename on the south edge.
The register file is an APB4 slave on ``pclk``, which is asynchronous to ``clk``. Scan, clocks and
resets enter on the west edge.

Ports
-----

The module header lists the ports in the order of this table. Widths are in bits.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 10 54

   * - Name
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``clk``
     - 1
     - in
     -
     - core clock, 901 ps
   * - ``rst_n``
     - 1
     - in
     - none
     - core reset, active low
   * - ``pclk``
     - 1
     - in
     -
     - register file clock, 10 ns
   * - ``presetn``
     - 1
     - in
     - none
     - register file reset, active low
   * - ``lkp_valid``
     - 1
     - in
     - ``clk``
     - a lookup is offered
   * - ``lkp_ready``
     - 1
     - out
     - ``clk``
     - a lookup can be accepted
   * - ``lkp_addr``
     - 48
     - in
     - ``clk``
     - linear address of the entry point
   * - ``lkp_mode``
     - 12
     - in
     - ``clk``
     - current decode mode, laid out as the mode bits of :ref:`spec-line`
   * - ``lkp_mode_change``
     - 1
     - in
     - ``clk``
     - the mode or code-segment tag has changed, and a sweep starts
   * - ``lkp_thread``
     - 1
     - in
     - ``clk``
     - thread, returned in ``dlv_thread``
   * - ``fill_valid``
     - 1
     - in
     - ``clk``
     - a fill is offered
   * - ``fill_ready``
     - 1
     - out
     - ``clk``
     - a fill can be accepted
   * - ``fill_addr``
     - 48
     - in
     - ``clk``
     - linear address of the line's entry point
   * - ``fill_mode``
     - 12
     - in
     - ``clk``
     - decode mode of the bytes the line was decoded from
   * - ``fill_uops``
     - 384
     - in
     - ``clk``
     - micro-op slots, slot i in bits [64i+63:64i]
   * - ``fill_imm``
     - 128
     - in
     - ``clk``
     - immediate and displacement field
   * - ``fill_len``
     - 24
     - in
     - ``clk``
     - lengths, length i in bits [4i+3:4i]
   * - ``fill_prefix``
     - 4
     - in
     - ``clk``
     - prefix state of the line
   * - ``inv_valid``
     - 1
     - in
     - ``clk``
     - an invalidate is offered
   * - ``inv_ready``
     - 1
     - out
     - ``clk``
     - an invalidate can be accepted
   * - ``inv_addr``
     - 48
     - in
     - ``clk``
     - an address in the written 32-byte window, bits [4:0] ignored
   * - ``dlv_valid``
     - 1
     - out
     - ``clk``
     - a delivery is offered
   * - ``dlv_ready``
     - 1
     - in
     - ``clk``
     - rename can take a delivery
   * - ``dlv_uops``
     - 384
     - out
     - ``clk``
     - micro-op slots, laid out as ``fill_uops``
   * - ``dlv_imm``
     - 128
     - out
     - ``clk``
     - immediate and displacement field
   * - ``dlv_len``
     - 24
     - out
     - ``clk``
     - lengths, laid out as ``fill_len``
   * - ``dlv_prefix``
     - 4
     - out
     - ``clk``
     - prefix state
   * - ``dlv_next_addr``
     - 48
     - out
     - ``clk``
     - next fetch address
   * - ``dlv_hit``
     - 1
     - out
     - ``clk``
     - the lookup hit
   * - ``dlv_thread``
     - 1
     - out
     - ``clk``
     - the lookup's ``lkp_thread``
   * - ``dlv_count``
     - 3
     - out
     - ``clk``
     - number of micro-ops, 0 on a miss
   * - ``dlv_error``
     - 1
     - out
     - ``clk``
     - a way of the set failed parity on this lookup's read
   * - ``apb_psel``
     - 1
     - in
     - ``pclk``
     - APB select
   * - ``apb_penable``
     - 1
     - in
     - ``pclk``
     - APB enable
   * - ``apb_pwrite``
     - 1
     - in
     - ``pclk``
     - APB write
   * - ``apb_paddr``
     - 12
     - in
     - ``pclk``
     - byte address
   * - ``apb_pwdata``
     - 32
     - in
     - ``pclk``
     - write data
   * - ``apb_pstrb``
     - 4
     - in
     - ``pclk``
     - write strobes
   * - ``apb_prdata``
     - 32
     - out
     - ``pclk``
     - read data
   * - ``apb_pready``
     - 1
     - out
     - ``pclk``
     - the access completes
   * - ``apb_pslverr``
     - 1
     - out
     - ``pclk``
     - the access failed, valid with ``apb_pready``
   * - ``scan_en``
     - 1
     - in
     - shift
     - scan enable
   * - ``scan_in``
     - 16
     - in
     - shift
     - chain inputs
   * - ``scan_out``
     - 16
     - out
     - shift
     - chain outputs, tied low until the chains are stitched in layout

Transfers
---------

A transfer takes place at a rising edge of ``clk`` at which valid and ready are both high. The side
that offers holds valid high and the payload unchanged until the transfer, and raises valid without
waiting for ready. The cache's ready outputs and ``dlv_valid`` are flop outputs gated only by an
out-of-reset flop. Ready never depends on a valid in the same cycle, and it may rise and fall
without a transfer. Rename may drive ``dlv_ready`` as it likes.

At most one of ``lkp_ready``, ``fill_ready`` and ``inv_ready`` is high in a cycle. Fills and
invalidates rank above lookups, and an invalidate ranks above a fill. Once the cache has seen
``fill_valid`` or ``inv_valid`` high at an edge, it accepts no lookup at a later edge until that
request has been accepted. An invalidate offered while no fill or invalidate is in progress, and
while no sweep, flush, MBIST or reset holds the ports, is accepted at the first edge after the one
at which the cache first sees its valid high. A fill offered under the same conditions, with no
invalidate offered, is accepted alike. ``fill_ready`` and ``inv_ready`` stay low from the acceptance
of a fill or invalidate until its last array result, four cycles later.

``lkp_ready`` is also low whenever the result queue could not take another lookup (see
:ref:`spec-queue`), during a sweep, a flush, MBIST and reset, and whenever a lookup accepted at the
next edge would issue into an array slot that a fill or invalidate holds.

.. _interface-payloads:

Payloads
--------

A fill describes one line as :ref:`spec-line` defines it. The decoders send only fills that meet
these rules:

* Slots are filled from slot 0.
* Length i is the length of the instruction whose last micro-op is in slot i, and zero in every
  other slot. At least one length is non-zero.
* Every instruction of the line starts inside the 32-byte window of ``fill_addr``.
* ``fill_mode`` is the decode mode of the bytes the line was decoded from.

Unused slots, the immediate field and the prefix state are stored and delivered as given.

Every lookup that no core reset discards produces exactly one delivery, in the order in which the
lookups were accepted. A hit
has ``dlv_hit`` at 1 and returns the stored micro-ops, immediate field, lengths and prefix state.
Its ``dlv_count`` is one more than the index of the highest non-zero length, and its
``dlv_next_addr`` is ``lkp_addr`` plus the sum of the lengths, modulo 2^48. A miss has every field
at zero except ``dlv_thread`` and ``dlv_error``. ``dlv_error`` can be set on a hit or a miss. The
hit rule is given in :ref:`spec-lookup`.

.. _interface-latency:

Latency and throughput
----------------------

A hit is on the delivery port three cycles after its lookup is accepted. A lookup accepted at edge
E0 with no result ahead of it has ``dlv_valid`` high with its result after E3. The limit is
four cycles, and it holds for every hit during whose flight ``dlv_ready`` stays high. A hit queued
behind a delivery that rename refuses waits for it, and its order and payload are still checked
(:ref:`doc-design-review`, R3).

With ``dlv_ready`` high and no fill, invalidate, sweep, flush or MBIST, the cache accepts a lookup
at every edge and delivers a result at every edge, up to six micro-ops per cycle. Each fill and each
invalidate takes the place of two lookups.

.. _interface-meeting:

Where requests meet
-------------------

Edges are counted from the acceptance edge Ef of a fill or Ei of an invalidate, or from the
acceptance E0 of the lookup that starts a sweep.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Requests
     - Outcome
   * - lookup and lookup
     - Results are delivered in acceptance order. The NRU bits follow the hits in that order.
   * - lookup and fill
     - Never accepted at one edge. A lookup accepted at Ef+1 or Ef+2 sees the arrays as before the
       fill. No lookup is accepted at Ef+3. A lookup accepted at Ef+4 or later sees the fill's line,
       unless a later operation removed it. The fill's way choice sees the NRU and valid bits left
       by every lookup accepted before it and by none accepted after it. A fill that is accepted
       but not written holds no slot and no ready low after its acceptance edge.
   * - lookup and invalidate
     - Never accepted at one edge, and no lookup is accepted at Ei+1. A lookup accepted before Ei
       may still hit a line that the invalidate removes. Every lookup accepted after Ei misses every
       such line.
   * - lookup and sweep
     - The strobe lookup is served with its own mode. No request is accepted after E0 until the
       sweep ends (:ref:`spec-revalidation-count`). Lookups accepted after it see only lines
       whose mode equals the new mode, and lines filled after the sweep.
   * - lookup and flush
     - Lookups accepted before the flush's command write begins see the lines as they were. Lookups
       accepted after the write completes miss every line filled by a fill accepted before the
       write began. For lookups accepted during the write, either outcome is allowed.
   * - lookup and MBIST
     - No request is accepted while MBIST runs. Each lookup is served either before MBIST, with the
       lines as they were, or after it, when every line is invalid. Results already in the queue are
       delivered during MBIST.
   * - lookup and enable change
     - Lookups accepted after an APB read of ``STATUS`` that shows the new ``enable_seen`` use the
       new enable. For earlier lookups the order is free.
   * - lookup and register file reset
     - Lookups are not affected, except that the enable returns to 1 like any enable change, and a
       command that the core took before the reset lowered its request runs to its end.
   * - fill and fill
     - Written in acceptance order. A fill whose address and mode equal those of a valid line with
       good parity rewrites that line's way.
   * - fill and invalidate
     - One is in progress at a time, and the invalidate is accepted first when both are offered. If
       ``fill_valid`` is high in the cycle in which an invalidate is accepted, the next fill
       accepted is accepted but not written, also when a reset comes between while that fill stays
       on offer. A fill on offer through a reset of both domains is accepted but not written. An invalidate accepted after a fill removes that fill's line if it matches.
   * - fill or invalidate and sweep
     - A fill or invalidate accepted before E0 takes effect before the sweep judges the arrays.
       Later ones wait until the sweep ends, and a fill is then written with its own mode.
   * - fill or invalidate and flush
     - Those accepted before the flush's command write begins take effect before the flush clears
       the lines. Those accepted after the write completes take effect after it. For those
       accepted during the write, either order is allowed.
   * - fill or invalidate and MBIST
     - Ones accepted before MBIST starts take effect before it, and every line is invalid after it.
   * - flush and MBIST
     - A flush waits for a sweep, and MBIST waits for a flush. A flush issued while MBIST runs may
       complete before or after MBIST ends. Both leave every line invalid.
   * - sweep and MBIST
     - MBIST waits until the sweep has ended (:ref:`doc-design-review`, R10).
   * - any request and core reset
     - Requests accepted up to the edge at which the synchronized reset asserts are discarded, and
       lookups not yet delivered get no delivery. A fill may still write its macros, but its line
       is invalid after the reset.
   * - commands and resets
     - See :ref:`registers-handshake`.
   * - lookup and way disable
     - A ``WAY_DISABLE`` write loads the way mask at edge D and then flushes the cache
       (:ref:`spec-way-disable`). A lookup accepted at D or earlier may still hit a way that leaves
       service, and delivers the line that the way held, also when it is delivered after the write
       completes. No lookup is accepted after D until the flush ends, and every later lookup misses
       until a fill writes its line again.
   * - fill and way disable
     - A fill accepted at D or earlier takes effect before the flush, which removes its line. Every
       fill accepted after the flush avoids the ways out of service. With all 12 ways out of
       service a fill is accepted and counted in ``FILLS``, takes both its slots and writes
       nothing.
   * - invalidate or sweep and way disable
     - One accepted at D or earlier, or a sweep in progress, ends before the flush clears the lines.
   * - NRU bits and way disable
     - While a way is out of service, a fill that matches no valid line and finds no invalid way
       in service takes the ways in service in turn from the cache's turn pointer, and the NRU bits
       are not used (:ref:`spec-fill`).
   * - MBIST and way disable
     - The flush of a ``WAY_DISABLE`` write meets MBIST as a flush does. MBIST still tests all 48
       macros and clears every valid bit at its end.
   * - way disable and the same value
     - A write of the value already held flushes the cache and takes a snapshot, and the mask stays
       as it was.
   * - way disable and resets
     - A reset of either domain alone keeps the mask. Only both resets together clear it
       (:ref:`interface-reset`).

.. _interface-reset:

Reset at the ports
------------------

No port accepts or offers a transfer while the logic behind it is in reset. Let A be the first
``clk`` edge at which the reset synchronizer samples ``rst_n`` low. Every ready output and
``dlv_valid`` is low from edge A+1 on. Transfers can still complete at A and A+1. Requests accepted
there, and every request in flight, are discarded, while a delivery taken at A or A+1 is complete.

Let R be the first edge at which the synchronizer samples ``rst_n`` high. The domain leaves reset
after R+1, and from R+2 on the ready outputs follow the rules above. A request offered alone from
the first cycle after ``rst_n`` rises is therefore accepted at R+3, the fourth ``clk`` edge after
the rise, or the fifth when the rise falls inside the setup window of an edge. After a core reset
every line is invalid and the result queue is empty.

``apb_pready`` follows the same rule on ``pclk`` edges under ``presetn``. An access in its access
phase while the register file is in reset waits, and an access still held there after the release
is completed as a new access.

The way mask keeps its value through a reset of either domain alone. After a core reset, a fill
accepted at R+3 avoids every way out of service, and a lookup then misses because every line is
invalid. A register-file reset alone does not reach the core's ports, and an access in the first
``clk`` cycle after ``presetn`` rises sees the same ways in service as before it, or those of a
``WAY_DISABLE`` write that the reset abandoned after the core had taken it. The mask is cleared only
at ``clk`` edges at which both synchronized resets are asserted, as at power-up, and the ways then
return empty, because the valid bits of a way out of service are clear.

The minimum reset lengths and what each domain sees of the other's reset are given in
:ref:`spec-resets`.
