.. _doc-spec:

Specification
=============

Sicklebill-OC (``uopc``) is the decoded micro-op cache of one core's front end. It holds
64 sets of 12 ways. A line carries up to six 64-bit micro-ops that the legacy decoders produced
from one 32-byte fetch window, together with a 128-bit immediate and displacement field, the
instruction lengths and the line's prefix state. The cache accepts one lookup per clock cycle and
delivers one line of up to six micro-ops per cycle on hits. It is one flat ASAP7 block clocked at
901 ps, with 48 SRAM macros, memory BIST and 16 scan chains. The block is its own top level, and
its top module is ``uopc``.

The ports and what is seen at them are given in :ref:`doc-interface`, and the register file in
:ref:`doc-registers`.

.. _spec-storage:

Storage
-------

Each way owns four macros, 48 in all. The valid bits and the not-recently-used (NRU) bits, one of
each per line, are kept in 768 + 768 flops.

.. list-table::
   :header-rows: 1
   :widths: 12 22 46 20

   * - Macro
     - Kit cell
     - Word
     - Ports
   * - data 0
     - ``fakeram7_64x256``
     - micro-op slots 0 to 3
     - single port
   * - data 1
     - ``fakeram7_64x256``
     - slots 4 and 5 in bits [127:0], immediate and displacement field in bits [255:128]
     - single port
   * - tag
     - ``fakeregfile_64x64``
     - tag word (below)
     - 1R1W, ``rclk`` and ``wclk`` both on ``clk``
   * - length
     - ``fakeram7_64x28``
     - six lengths in bits [23:0], prefix state in bits [27:24]
     - single port

A macro is numbered 4 x way + kind, with kind 0 for data 0, 1 for data 1, 2 for the tag and 3 for
the length macro. MBIST reports failures by this number.

The kit ships no usable simulation model for these macros (the model of ``fakeregfile_64x64`` has
the wrong ports), so the project keeps its own models with the kit's pin names. A single-port macro
writes or reads on a rising edge with its chip enable high and holds its read data otherwise. The
tag macro reads on ``rclk`` and writes on ``wclk``, and a read of a word written at the same edge
returns the old word. Macro contents are random at power-up and no reset reaches them.

.. _spec-line:

Line format
-----------

The linear address is 48 bits. The tag is ``addr[47:11]``, the set index ``addr[10:5]`` and the
start offset ``addr[4:0]``. A line is decoded from an entry point inside its window, so the start
offset is stored and compared, and a lookup at another offset of the same window misses.

.. list-table:: Tag word
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [36:0]
     - tag, ``addr[47:11]``
   * - [48:37]
     - mode, the 12 decode-mode attribute bits
   * - [53:49]
     - start offset, ``addr[4:0]``
   * - [54]
     - crossing bit
   * - [55]
     - parity, the XOR of bits [54:0] (even parity over the word's lower 56 bits)
   * - [63:56]
     - spare, written as zero and tested by MBIST only

.. list-table:: Mode bits
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Attribute
   * - [0]
     - long mode
   * - [1]
     - default operand size
   * - [2]
     - default address size
   * - [4:3]
     - privilege class
   * - [11:5]
     - code-segment tag

Slot i of the 384-bit micro-op field is bits [64i+63:64i], and length i is bits [4i+3:4i] of the
24-bit length field. Slots fill from slot 0.

.. _spec-lengths:

Lengths, count and next address
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An instruction can decode into more than one micro-op, so a length per slot would count some
instructions twice. Length i is therefore the length in bytes of the instruction whose last
micro-op sits in slot i. It is zero in that instruction's other slots and in empty slots. The
micro-op count of a line is one more than the index of the highest non-zero length, and the next
fetch address is the start address plus the sum of the six lengths.

.. list-table:: A 3-byte instruction with two micro-ops, then a 2-byte instruction with one
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Slot
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - Micro-op
     - A.0
     - A.1
     - B.0
     - empty
     - empty
     - empty
   * - Length
     - 0
     - 3
     - 2
     - 0
     - 0
     - 0

The count is 3 and the next address is the start address plus 5.

A line holds only instructions that start inside its window. Since an instruction is at most 15
bytes long, a line ends at most 15 bytes into the following window and never reaches a third one.
The crossing bit is set at fill when the start offset plus the sum of the lengths exceeds 32, which
means that the line's last instruction runs into the next window.

.. _spec-lookup:

Lookup and hit rule
-------------------

A lookup reads all 48 macros at its set index. Way w hits when all of the following hold:

* Its valid bit was set at both valid samples (see :ref:`spec-pipeline`).
* Its tag word has good parity.
* Its tag equals ``lkp_addr[47:11]``, its start offset equals ``lkp_addr[4:0]`` and its mode
  equals ``lkp_mode``.
* ``CTRL.enable``, as seen in the ``clk`` domain, is 1.

The fill rule below keeps at most one way of a set matching any address and mode, which makes
the hit one-hot. The thread bit takes no part in the hit and is returned with the delivery.

A hit delivers the way's micro-ops, immediate field, lengths and prefix state, the count and the
next address ``lkp_addr`` plus the sum of the lengths (modulo 2^48). A miss delivers zero in every
field except the thread and the error bit. The error bit is set when a way of the set whose valid
bit was set at both samples fails parity. Such a way never hits, and its valid bit is cleared with
the lookup's result.

On a hit the way's NRU bit is set. Setting a bit that would leave all 12 bits of a set at one
clears the other 11 instead. When a hit and a fill write set bits in the same set at the same edge,
both bits are set, and if all 12 would then be at one, only the bits set at that edge remain.
A way cleared by an invalidate, a sweep or a parity check keeps its NRU bit.

.. _spec-fill:

Fill and way choice
-------------------

A fill carries one line with the address and mode it was decoded at. It reads the tags of its set
and then writes the four macros of one way and sets that way's valid and NRU bits. The way is
chosen in this order:

#. A valid way with good parity whose tag, start offset and mode equal the fill's.
#. Else the lowest-numbered invalid way.
#. Else the lowest-numbered way whose NRU bit is clear.

When a way is out of service (:ref:`spec-way-disable`) and the second rule gives it, the fill takes
the lowest-numbered invalid way in service instead, and with none, the ways in service in turn. The
turn goes to the first way in service at or above the turn pointer, else to the lowest-numbered way
in service. The pointer then moves to the way numbered one above the way taken, from way 11 to way 0,
at the fill's write. There is one pointer for the cache, 12 flops clocked at every edge, and the core
reset sets it to way 0. A fill whose first or third rule gives a way out of service writes nothing. That can happen
only before the flush of the ``WAY_DISABLE`` write that took the way out, and the flush would remove
the line in any case.

Rewriting a matching line in place keeps every way match one-hot. Because the NRU rule never leaves
all 12 bits at one, the third choice always exists. A way out of service holds no valid line after
the flush of its ``WAY_DISABLE`` write, so it is never the matching way then, and the third choice
is not reached while it is out, since a way that is always invalid leaves the second rule a way. A
set whose ways in service are all valid is therefore filled in turn. With all
12 ways out of service no way is chosen. The fill is then accepted and counted, takes both of its
slots and writes nothing, and whatever waits for it starts as if it had written. The written tag word holds the fill's tag, mode and start offset, the crossing bit from
the lengths, the parity bit and zero spare bits. A way with bad parity is never the matching way,
and the fill's tag read neither clears nor counts it.

.. _spec-invalidate:

Invalidate and the crossing rule
--------------------------------

The instruction cache sends one invalidate for every 32-byte window it writes. An invalidate names
the window, and ``inv_addr[4:0]`` is ignored. It clears two groups of lines:

* In set ``inv_addr[10:5]``, every valid way whose tag equals ``inv_addr[47:11]``, at any start
  offset and mode.
* In the previous window's set, every valid way that belongs to the previous window and has its
  crossing bit set. With p = ``inv_addr[47:5]`` minus 1, that is set ``p[5:0]`` and tag
  ``p[42:6]``. The tag is one less when the written window lies in set 0.

Ways with bad parity in either set are cleared as well. The second group removes a line whose last
instruction runs into the written window.

.. list-table:: Example of the crossing rule
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Result
   * - fill at 0x101A (set 0, tag 0x2) with lengths 2, 3 and 7
     - the line ends at 0x1025 in window 0x1020, and its crossing bit is set (26 + 12 > 32)
   * - invalidate 0x1022
     - set 1 is searched for tag 0x2 at any offset, and set 0 for tag 0x2 with the crossing bit
       set, which removes the line
   * - invalidate of a window in set 0
     - the previous window is in set 63, and its tag is one less

.. _spec-revalidation:

Revalidation
------------

A lookup with ``lkp_mode_change`` set starts a revalidation sweep, and its ``lkp_mode`` is the new
mode. That lookup is served normally with its own mode. The sweep reads the tags of sets 0 to 63
through the tag read port, one set per cycle, and clears every valid way whose mode differs from
the new mode or whose parity is bad. The lines of both threads are judged against the new mode.
All three request ports are not ready from the cycle after the strobe's acceptance until the sweep
ends. Fills, invalidates, flush and MBIST wait for the sweep. The cycle count is derived in
:ref:`spec-revalidation-count`.

.. _spec-flush:

Flush
-----

The flush command of the register file removes every line. The core holds the request ports not
ready and waits until every issued lookup has its result, any fill or invalidate in progress has
finished and any sweep has ended. It then clears all 768 valid bits and all 768 NRU bits and
acknowledges the command. Because the flush waits for a fill in progress, the line that fill writes
is removed too.

Enable
------

``CTRL.enable`` at 0 forces every lookup to miss. Fills are still written, and invalidates,
sweeps, flush and MBIST work as usual. Parity checks and the error bit are not affected. The enable
crosses into ``clk`` through a two-flop synchronizer, and each lookup applies the value that the
synchronizer holds during its L3 cycle.

.. _spec-way-disable:

Way disable
-----------

From release 1.2 the register ``WAY_DISABLE`` takes ways out of service, so that the cache can go
on working around a macro that MBIST has found faulty (:ref:`integration-way-disable`). A set bit w
takes way w out of service. The way then never hits, because it holds no valid line, and no fill
chooses it. Fills use the ways in service under the rules above. Invalidates, sweeps, flush, parity
checks and MBIST work as before, and MBIST tests all 48 macros whatever the register holds. The
lookup path gains no logic, since the disable acts only through the valid bits and the fill's way
choice.

The register is held in the core as the way mask, 12 ``clk`` flops, and a read returns the mask. A
write of ``WAY_DISABLE`` reaches the core through the command handshake of the register file
(:ref:`registers-handshake`), with the 12-bit value held stable beside the request. The core loads
the mask and then flushes the cache exactly as the flush command does (:ref:`spec-flush`). Let D be
the ``clk`` edge at which the mask loads.

.. list-table:: Effect of a way disable write
   :header-rows: 1
   :widths: 30 70

   * - Edge
     - Effect
   * - D
     - the mask holds the new value, and every ready output is low from this edge until the flush
       ends. A request can still be accepted at D.
   * - D+1 and later
     - every fill's way choice uses the new mask
   * - F, once every issued lookup has its result and any fill, invalidate or sweep in progress has
       finished
     - all 768 valid bits and all 768 NRU bits are cleared
   * - F+1
     - the acknowledge rises, and the ports reopen as after a flush

A lookup accepted at D or earlier may still hit a way that leaves service, and is delivered as a
hit with the line that the way held. A sweep in progress at D ends as usual, within its 70 cycles, and the
ports then stay not ready until the flush has ended. A fill accepted at D or earlier whose choice was registered
before D+1 may write a way that leaves service, and the flush then removes its line. After F no way
out of service holds a valid line, and because every later fill avoids it, none is set while it is
out. The write completes at least four ``pclk`` periods after the acknowledge rises, so the bound
from the write's completion is zero ``clk`` cycles: no lookup accepted after the completion hits a
way that the write took out of service, and no fill accepted then is written to it.

A way put back in service starts empty, like every other way after the flush, and a stale line in
its macros never hits again. A write of the value that the register already holds flushes the cache
and leaves the mask as it was. Every ``WAY_DISABLE`` write also takes a snapshot at the edge at
which the core takes the command, as the snapshot command does, because the two commands share the
snapshot enable. While a way is out of service, a fill that matches no valid line and finds no
invalid way in service takes the ways in service in turn, and the NRU bits are kept but not used
(:ref:`spec-fill`).

A reset of either domain alone keeps the mask, so that it never returns a faulty way to service
behind software's back. The mask is cleared only while both domains are in reset at once, as at
power-up. A third two-flop reset synchronizer samples ``presetn`` on ``clk`` for this, and the mask
is cleared at every ``clk`` edge at which both synchronized resets are asserted, which takes the two
resets low together for more than four ``clk`` cycles (4 ns at the rated clock). ``clk`` must run
meanwhile (:ref:`spec-resets`). A shorter overlap may leave the mask cleared or as it was, and a
read of ``WAY_DISABLE`` that overlaps such a clear may return either value.

A reset of both domains therefore returns every way to service with the cache enabled, and lookups
can hit a faulty way from the first line that a fill writes into it. Until software has written
``WAY_DISABLE`` again, the cache gives no protection, which the integration notes state as an
obligation of the system (:ref:`integration-way-disable`).

Parity
------

Parity protects the tag word's bits [54:0]. The data and length macros carry no parity. Lookups,
invalidates and the sweep check every tag word they read. A valid way with bad parity never hits and
is cleared, and every such finding is counted in ``PARITY_ERRORS``. Only a lookup reports it at the
delivery port.

.. _spec-address-spaces:

Address spaces
--------------

The cache compares linear addresses and the mode but not the thread. The code-segment tag
(``mode[11:5]``) is what keeps address spaces apart. The front end and decoders keep these rules:

* Address spaces that are live at the same time carry different code-segment tags in lookups and
  fills, and threads that share a space use its tag.
* A thread's switch to another address space is signalled by ``lkp_mode_change`` on its first
  lookup in the new space, with the new space's tag, which differs from the tag it replaces.
* A fill carries the mode of the bytes it was decoded from. No fill decoded in an address space is
  offered after the lookup that switches its thread away from that space has been accepted.
* A change of the mapping of a live address space that keeps its tag is followed by a flush,
  written once every fill decoded under the old mapping has been accepted, and before any lookup in
  that space.

The sweep that a switch starts removes every line whose mode differs from the new one, including
the other thread's lines. Lines of two live spaces cannot match each other's lookups because
their tags differ. Without the third rule, a late fill of a space that has been left could survive
until its tag is given to a new space.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Unit
     - Module
     - Work
   * - request stage
     - ``uopc_request``
     - lookup request register and its pipeline copies
   * - scheduler
     - ``uopc_scheduler``
     - array slot grant, macro address, data and enables, every ready output
   * - lookup
     - ``uopc_lookup``
     - way registers, hit logic, way mux, next address, count
   * - result queue
     - ``uopc_queue``
     - five entries, credits, delivery port
   * - fill
     - ``uopc_fill``
     - fill buffer, tag read, way choice, write of the four macros
   * - invalidate
     - ``uopc_invalidate``
     - tag reads of two sets, clear of matching ways
   * - revalidation
     - ``uopc_revalidate``
     - sweep of 64 sets, clear of mismatched ways
   * - line state
     - ``uopc_line_state``
     - 768 valid and 768 NRU flops
   * - MBIST
     - ``uopc_mbist``
     - March sequencer, 48 comparators, fail flags, first-fail capture, cycle count
   * - command
     - ``uopc_command``
     - ``clk`` side of the command handshake, enable synchronizer, counters, snapshot registers
   * - register file
     - ``uopc_regfile``
     - APB slave on ``pclk``, ``CTRL``, ``pclk`` side of the handshake
   * - macro wrappers
     - ``uopc_ram_data``, ``uopc_ram_tag``, ``uopc_ram_len``
     - one macro each, with its MBIST input muxes
   * - clock and reset
     - ``uopc_reset_sync``, ``uopc_sync``, ``uopc_clock_gate``
     - reset synchronizers, two-flop synchronizers, clock gates

.. _spec-pipeline:

Pipeline
--------

All array work goes through one array slot per cycle. Edges are counted from the acceptance edge E0
of a request. An operation issued at edge Ei has its address and enables captured by the macros at
Ei. The way registers capture the read data at Ei+1, with no logic between a macro's read data and
its way register. The L3 logic works on the way registers, and its results (queue write, valid
clear, NRU update, fill way choice) are registered at Ei+2.

.. list-table:: Lookup stages
   :header-rows: 1
   :widths: 10 10 80

   * - Stage
     - Ends at
     - Work
   * - L0
     - E0
     - the request register captures the accepted lookup
   * - L1
     - E1
     - the scheduler and MBIST muxes drive all 48 macros, which capture the set index, and the
       increment of ``addr[47:7]`` is formed
   * - L2
     - E2
     - the way registers capture all 7,248 read bits (12 ways x 604), and the first valid sample
       is registered
   * - L3
     - E3
     - tag, offset, mode and parity checks, the second valid sample, the one-hot way select and the
       12:1 mux of 594 bits into the result queue

.. list-table:: Array operations
   :header-rows: 1
   :widths: 13 10 20 19 19 19

   * - Operation
     - Slots
     - E1
     - E2
     - E3
     - E4
   * - lookup
     - E1
     - all 48 macros read the set
     - way registers loaded, first valid sample registered
     - result in the queue, NRU set on a hit, bad-parity ways cleared
     -
   * - fill
     - E1, E4
     - the tag macros read the fill's set
     - tags in the way registers
     - way choice registered
     - the chosen way's four macros written, valid and NRU bits set
   * - invalidate
     - E1, E2
     - the tag macros read set s
     - the tag macros read set p
     - matching ways of set s cleared
     - matching ways of set p cleared

A sweep that reads set k at edge S + k clears that set's mismatched ways at S + k + 2.

The first valid sample is the valid flops' value after E1, and the second is their value after E2.
A way hits only if both are set. The first keeps a way that a fill validates during the lookup
from matching the stale tag that was read. The second lets an invalidate accepted before the lookup
win.

Only a 7-bit add and a carry select per way stand beside the compare in L3. The sum of six lengths
is at most 90, so ``addr[6:0]`` plus the sum carries at most once into ``addr[47:7]``, whose
increment is ready from L1.

.. _spec-ordering:

Ordering rules
--------------

The scheduler grants the array slot under these rules.

* MBIST and the sweep own the slot while they run, and neither starts until the pipeline and any
  other array operation have finished.
* Fills and invalidates rank above lookups, and an invalidate ranks above a fill.
* One fill or invalidate is in progress at a time, from its acceptance until its last array result
  at E4. ``fill_ready`` and ``inv_ready`` are low meanwhile. An invalidate therefore cannot miss a
  line that a fill in flight is about to write.
* Every ready output is a flop output, gated only by the domain's out-of-reset flop. The scheduler
  decides each ready one cycle ahead, and an accepted lookup always issues at the next edge.
  ``lkp_ready`` is low in the cycle before edge En whenever a fill or invalidate holds the slot at
  En+1.
* At most one of ``lkp_ready``, ``fill_ready`` and ``inv_ready`` is high in a cycle. No two
  requests are accepted at one edge.
* If ``fill_valid`` is high in the cycle in which an invalidate is accepted, the next fill accepted
  is accepted but not written, because it may hold bytes older than the write that caused the
  invalidate. Such a fill reads and writes nothing. The decoders offer no line decoded from older
  bytes after that cycle. A reset keeps the drop while ``fill_valid`` stays high, so the fill still
  on offer after the reset is accepted but not written. In reset, the drop is cleared at an edge at
  which ``fill_valid`` is low, and set at an edge at which both resets are asserted and
  ``fill_valid`` is high. A fill held on offer through a reset of both domains, as at power-up, is
  therefore accepted but not written.
* The sweep's first read waits for the write of any fill in progress.
* Results are delivered in the order in which the lookups were accepted, one for each lookup.

The outcomes of these rules at the ports are listed in :ref:`interface-meeting`.

Model checking
~~~~~~~~~~~~~~

Two Murphi models (``make model``) check these rules. The message model takes the requests at the
ports and their effect on one set of two ways, with two windows that can be adjacent (so a crossing
line exists) and two modes. It checks that no lookup accepted after an invalidate hits a line that
the invalidate removes, that a fill on offer when an invalidate is accepted is never written, that
no line of the old mode hits after a sweep, that a flush ends only when no fill can still validate a
line, that every lookup gets one delivery in order, and that the cache can always drain. The
pipeline model follows the slot schedule cycle by cycle, with both valid samples, the registered
readies, the fill-drop rule and the waits of the sweep, flush and MBIST, and checks data, order,
slot conflicts and the 69-cycle sweep bound. Neither found a fault in the rules above, and each of
19 seeded faults was reported.

To finish within five minutes the models leave out start offsets, threads, parity, the enable,
resets, the APB crossing and the set before set 0, which the testbench covers. The message model
has a queue of two entries and chooses the replaced way freely. The pipeline model allows at most
two fills, one invalidate, one mode change, one flush and one MBIST start in a run, has no
replacement (so no NRU bits), and replaces the liveness proof, which did not finish, by a check
that the cache reaches idle from any cycle once the requesters stop.

Writing the models settled three points that the rules above depend on. The credit for
``lkp_ready`` counts a delivery at the same edge, since otherwise five entries cannot sustain one
lookup per cycle. A dropped fill is never in progress, since a sweep waiting for its write would
never start. The sweep's first read also waits for the slot of the lookup that carries the strobe,
and with a fill accepted one cycle before that lookup the last clear comes exactly 69 cycles after
the strobe's acceptance.

.. _spec-queue:

Result queue
------------

The result queue has five entries. Each entry is written straight from the way mux through its own
clock gate, with no mux ahead of its flops. ``lkp_ready`` is high for the edge after En only if the
lookups accepted up to and including En and not delivered by En number four or fewer.

A lookup holds a place from its acceptance at E0 until its result leaves the queue, at E4 at the
earliest, which is four cycles. The ready flop for edge En+1 is set at En, before it is known
whether a result leaves at En+1, and must count one place more. At one lookup per cycle with
``dlv_ready`` high, four places are in use at every edge and the fifth covers the registered ready.
Five entries therefore sustain one lookup per cycle.

The same depth keeps the hit latency within its bound. A lookup is accepted with at most four
results ahead of it. With ``dlv_ready`` high from its acceptance on, those results have left by E4,
and its own result, written at E3, is on the port after E4 at the latest. The latency rule is
stated in :ref:`interface-latency`.

.. _spec-revalidation-count:

Revalidation cycle count
~~~~~~~~~~~~~~~~~~~~~~~~

Let E0 be the strobe's acceptance. The strobe lookup takes the slot at E1. The sweep reads set 0 at
E2, or at the edge after the write of a fill in progress, whichever is later. A fill accepted before
the strobe writes at most three cycles after it (a fill accepted at E-1 writes at E3), and the
sweep's first read then waits until E4. With one set per cycle, set 63 is read at E67 at the latest
and its clear is registered at E69. The last clear therefore comes at most 69 cycles after the
strobe's acceptance, against the limit of 70. The request ports are ready again from the cycle
after the edge of the last clear, so a request is first accepted at E68, at E69 behind a fill
accepted at E-2 and at E70 behind one accepted at E-1.

.. _spec-mbist:

MBIST
-----

MBIST is started by the ``mbist_start`` command and read back through the register file. It runs
March C- at the core clock on all 48 macros in lockstep, with the same address and operation in
every macro, and compares every read in the macro's own way registers.

When the core takes the command, the request ports go not ready. Results already in the queue are
still delivered. The sequencer waits until no lookup is in flight, no fill, invalidate or flush is
in progress and any sweep has ended, and then runs these steps:

#. The MBIST select rises.
#. Four cycles with every macro enable off.
#. March C- with the solid background, then again with the checkerboard background.
#. Four cycles with every macro enable off, in which the last compares finish.
#. The select falls, and all 768 valid and 768 NRU bits are cleared.
#. Four cycles with every macro enable off, after which ``done`` is set and the request ports
   return.

.. list-table:: March C- elements
   :header-rows: 1
   :widths: 15 20 65

   * - Element
     - Address order
     - Operations on each word
   * - 0
     - up
     - w0
   * - 1
     - up
     - r0, w1
   * - 2
     - up
     - r1, w0
   * - 3
     - down
     - r0, w1
   * - 4
     - down
     - r1, w0
   * - 5
     - up
     - r0

Bit i of the word at address a is written or expected as d XOR (c AND (i[0] XOR a[0])). Here d is
the operation's data value (0 for w0 and r0, 1 for w1 and r1) and c is 0 for the solid background
and 1 for the checkerboard. Every bit of every word is tested, the spare tag bits included. The tag
macro writes through its write port and reads through its read port.

A read issued at Ei reaches the macro's way register at Ei+1, and the macro's fail flag is
registered at Ei+2. The first failure records the macro number, the address, the element and the
background. When several macros fail at the same edge, the lowest number is recorded. A new start
clears the previous results.

The MBIST muxes sit on the macro inputs only, inside each macro's wrapper, and the comparators read
the way registers. No test logic sits between a macro's read data and its first flop, and the
functional paths into the macros are timed through the muxes.

Every macro enable is off for the four cycles that follow each change of the select, and for the
four cycles before it falls. The select then reaches every macro input under a four-cycle
multicycle path (see :ref:`spec-clocking`). An assertion in each macro wrapper checks that no
enable is active within four cycles after a select change.

.. _spec-mbist-count:

Cycle count
~~~~~~~~~~~

Each background takes 10 operations on each of 64 words. Counted from the edge at which the core
takes the start command to ``done``, the run takes

   N = 1 + 2 + W + 4 + 2 x 10 x 64 + 4 + 4 = W + 1,295

cycles. The first cycle takes the command to the MBIST start pulse, and two more hold the ports
before the core is judged idle. W is the further wait until the core is idle, zero from an idle core
and up to about 70 while a sweep runs. The three groups of four are the idle cycles after the select
rises, before it falls and after it falls, and the line clear comes with ``done``. The count is read
in ``MBIST_CYCLES`` and printed by the testbench as ``FIGURE mbist_cycles``.

.. _spec-clocking:

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 12 12 16 60

   * - Clock
     - Port
     - Period
     - Use
   * - ``clk``
     - ``clk``
     - 0.901 ns
     - everything but the register file, MBIST at speed
   * - ``pclk``
     - ``pclk``
     - 10 ns
     - APB register file, asynchronous to ``clk``

.. list-table:: Modes
   :header-rows: 1
   :widths: 10 24 28 38

   * - Mode
     - Clocks
     - Case analysis
     - Timed
   * - ``func``
     - ``clk`` 0.901 ns, ``pclk`` 10 ns
     - ``scan_en`` 0, MBIST select 0
     - functional paths, through the MBIST muxes
   * - ``mbist``
     - ``clk`` 0.901 ns, ``pclk`` 10 ns
     - ``scan_en`` 0
     - functional paths, sequencer to macros, way registers to comparators
   * - ``shift``
     - ``clk`` and ``pclk`` both 10 ns, in phase
     - ``scan_en`` 1
     - scan paths

In shift mode the tester drives both clock pins from one 100 MHz source, and the two clocks are
timed together. In the other modes, ``clk`` and ``pclk`` meet only at two-flop synchronizers and
at the four-phase handshake of commands and snapshots.

.. list-table:: Crossings
   :header-rows: 1
   :widths: 34 12 12 42

   * - Signal
     - From
     - To
     - Kind
   * - ``CTRL.enable``
     - ``pclk``
     - ``clk``
     - two-flop synchronizer
   * - command request, with its code held stable
     - ``pclk``
     - ``clk``
     - two-flop synchronizer on the request
   * - command acknowledge
     - ``clk``
     - ``pclk``
     - two-flop synchronizer
   * - core out of reset (``STATUS.core_reset``)
     - ``clk``
     - ``pclk``
     - two-flop synchronizer
   * - enable as seen in ``clk`` (``STATUS.enable_seen``)
     - ``clk``
     - ``pclk``
     - two-flop synchronizer
   * - snapshot registers
     - ``clk``
     - ``pclk``
     - held stable while read, qualified by the handshake
   * - ``WAY_DISABLE`` into the way mask
     - ``pclk``
     - ``clk``
     - held stable while the request is high, loaded after the synchronized request
   * - way mask, read as ``WAY_DISABLE``
     - ``clk``
     - ``pclk``
     - changes only while a ``WAY_DISABLE`` write holds the bus or both domains are in reset
   * - ``presetn`` into the way mask's reset
     - ``pclk``
     - ``clk``
     - two-flop reset synchronizer

Every ready output and ``dlv_valid`` leaves from flops on ``clk``, and ``apb_pready`` from flops on
``pclk``.

.. list-table:: Clock gates
   :header-rows: 1
   :widths: 30 10 60

   * - Registers
     - Gates
     - Enable
   * - way registers
     - 48
     - one per macro, the macro's read issued at the previous edge (registered)
   * - result queue
     - 5
     - one per entry, the entry's write
   * - fill buffer, request stage
     - by load enable
     - the register's load
   * - valid and not-recently-used bits
     - 64
     - one per set, a reset, flush, fill or L3 result in that set
   * - event counters
     - 6
     - one per counter, its event
   * - snapshot registers
     - 1
     - a snapshot command
   * - MBIST sequencer, pipeline and flags
     - 1
     - a start or a run in progress
   * - macro clock pins
     - 60
     - one per pin, the macro's own enable at its pins (see below)

The gates use the kit's integrated clock gate behind a wrapper, with ``scan_en`` on the test
enable. The way-register, queue and macro gates stand at the same depth of the tree, on the leaves
of the trunk. Both ends of the L2 path (macro read launch, way register) and of the L3 path (way
register, queue entry) then see the same gate delay, and an idle cache stops the clock to every way
register and every macro. Outside these gates 183 core flops stay clocked (pipeline control, the
first valid sample, the reset and command synchronizers, the scheduler, the sweep counter and, from
release 1.2, the way mask).

Macro clock gates
~~~~~~~~~~~~~~~~~

A macro clock pin toggles only at an edge at which its macro takes an access. Each of the 60 pins
has a gate of its own, which sits in the macro's wrapper behind the MBIST muxes and takes the
enable that the macro sees at its pins: ``ce_in`` for the data and length macros, ``ren_in`` for a
tag macro's ``rclk`` and ``wen_in`` for its ``wclk``. Pins are not grouped because no two pins of a
way stand together and share an enable. The data 0, data 1 and length macros of a way share one
enable but stand in the west half, the east half and the middle of the band, so a shared gate
would need a branch across the whole core below it. The two tag ports have different enables.

.. list-table:: Macro clocks by access
   :header-rows: 1
   :widths: 22 26 26 26

   * - Access
     - Data 0, data 1, length
     - Tag ``rclk``
     - Tag ``wclk``
   * - lookup
     - every way, one edge (L1)
     - every way, one edge (L1)
     - none
   * - fill
     - the chosen way, one edge (write)
     - every way, one edge (tag read)
     - the chosen way, one edge (write)
   * - invalidate
     - none
     - every way, two edges
     - none
   * - revalidation sweep
     - none
     - every way, 64 edges
     - none
   * - MBIST
     - every macro, at each read or write of the march
     - every macro, at each read
     - every macro, at each write
   * - idle, flush, reset (from the fourth edge)
     - none
     - none
     - none

Every enable is formed one cycle ahead of the macro's edge, from flops launched at the previous
edge (the lookup issue flop, the fill and invalidate stage flops, the sweep read, and the MBIST
sequencer's read and write), through the MBIST mux and the force-off by ``scan_en``. The gate's
latch holds it through the high phase, so a lookup accepted at E0 clocks the macros at E1 as before,
including the first lookup after any idle time, and hit latency does not change. The enable is
checked at the gate's clock pin, which the clock reaches earlier than the leaves by the insertion
delay below the gate (about 60 to 100 ps at SS), so its path has that much less time than the macro
input that it matches.

In MBIST the gates follow the sequencer's read and write enables, and the macros are clocked at
every operation of the march, so the MBIST cycle count does not change. The MBIST select flop
reaches the gate enables through the same muxes as the macro inputs, with every enable off for
four cycles on either side of a select change, so its multicycle path covers the gates as well.

In shift mode ``scan_en`` on the test enable opens every macro gate, while the chip enables are
forced off, so the macros see the tester's clock and do nothing. In capture cycles (``scan_en``
low) the gates follow the functional enables.

A core reset is synchronized in its assertion too, so an access accepted or a fill write due before
the synchronized reset is sampled still clocks its macros, at the latest at the third edge after
``rst_n`` falls. That edge drives the scheduler, the fill and invalidate stages and the MBIST
sequencer to idle, and from the fourth edge no macro gate opens until the first access after the
reset ends. The access is harmless, because the same reset clears every valid bit. The reset clock
check (``make check-reset-clocks``) repeats the testbench's reset run on the final netlist and fails on
a macro clock edge from the fourth edge of a core reset. The macros hold no state that needs a clock. A reset of ``pclk`` alone does not reach the macro gates, since an MBIST
start must cross into ``clk`` through the command handshake.

The gates aim at an idle standard-cell power of at most 10% of full load at SS, with margin under
the 15% of the targets. Each gate stands in the band below its macro's pin channel, just beyond the
sparse strip at the channel's mouth (beside the pins for a tag or length macro), at the trunk's
leaves, so an idle cache also stops the branch that runs up the channel to the pin. The placement script puts them there, and the floorplan
check holds every macro gate to the band.

.. list-table:: Timing exceptions
   :header-rows: 1
   :widths: 40 16 44

   * - Exception
     - Modes
     - Reason
   * - case analysis ``scan_en`` 0
     - ``func``, ``mbist``
     - scan is off in operation
   * - case analysis ``scan_en`` 1
     - ``shift``
     - only shift paths are timed at 100 MHz
   * - case analysis MBIST select 0
     - ``func``
     - the select is low in operation, and the muxes stay in the timed path
   * - multicycle from the MBIST select flop to the macro inputs and the macro clock gates' enables,
       setup 4 and hold 3
     - ``mbist``
     - every macro enable is off for four cycles on both sides of a select change, checked by a
       testbench assertion
   * - ``set_max_delay -ignore_clock_latency`` of 901 ps with ``set_false_path -hold`` on every
       crossing path
     - ``func``, ``mbist``
     - two-flop synchronizers and the handshake, whose data is held stable
   * - the same on ``rst_n`` and ``presetn`` into their synchronizers
     - ``func``, ``mbist``
     - asynchronous inputs

No clock groups and no full false paths are used.

.. _spec-resets:

Resets
------

Each domain has one active-low reset input, ``rst_n`` for ``clk`` and ``presetn`` for ``pclk``.
The raw reset passes through a two-flop synchronizer that synchronizes its assertion as well as
its release. The synchronizer's output resets every flop of the domain synchronously, because no
ASAP7 scan flop has an asynchronous reset. Its second flop, the out-of-reset flop, gates every
ready output, ``dlv_valid`` and ``apb_pready``. These outputs are the AND of two flop outputs and
change only after a clock edge. A reset therefore never moves them inside a neighbour's setup
window, as an asynchronous assertion would (:ref:`doc-design-review`, R15). A request accepted up to
the edge at which the synchronized reset asserts is discarded by it. Both clocks must run while
their reset is low, and ``clk`` also while ``presetn`` is low, since the way mask is cleared only
where ``clk`` samples both resets low (:ref:`spec-way-disable`).

.. list-table::
   :header-rows: 1
   :widths: 10 18 36 36

   * - Reset
     - Minimum low time
     - Clears
     - The other domain sees
   * - ``rst_n``
     - 45 ``clk`` cycles and four ``pclk`` periods (40 ns at the rated clocks)
     - valid and NRU bits, pipeline, result queue, fill and invalidate state, sweep, flush, MBIST
       state, counters and snapshot registers. The arrays keep their content, but every line is
       invalid. The way mask keeps its value, and the drop of the next fill survives while
       ``fill_valid`` stays high (:ref:`spec-ordering`).
     - ``STATUS.core_reset`` at 1. A ``CMD`` or ``WAY_DISABLE`` write ends with ``pslverr`` and
       has no effect, and one in progress when the reset is seen ends with ``pslverr``.
   * - ``presetn``
     - four ``pclk`` periods and five ``clk`` cycles (40 ns at the rated clocks)
     - ``CTRL`` to its reset value, the pending command handshake. The command code and the way
       disable word keep their values.
     - the enable returns to 1. The way mask keeps its value. A command the core has taken runs
       to its end without an acknowledge, and a running MBIST goes on.

The register file learns of a core reset through its two-flop synchronizer on ``pclk``. Low for four
``pclk`` periods, ``rst_n`` keeps the core's out-of-reset flop low across at least three ``pclk``
edges, and the register file always sees the reset. After its reset the core takes a command only
once it has seen the request low, and a request raised before the reset is never taken late
(:ref:`doc-design-review`, R8). The 45 cycles also cover the four idle cycles that must follow a
fall of the MBIST select. For ``presetn``, four cycles allow two edges for the synchronizer, one for
the synchronous reset and one for an assertion that falls inside a setup window. The core can still
take a request whose rise its synchronizer caught just before the register file lowered it, and then
loads the way mask and takes the snapshot three ``clk`` edges later. Five ``clk`` cycles of
``presetn`` let that happen before the register file leaves reset, so no access after the reset sees
the mask or the snapshot change, and the core sees the request low, so it never acknowledges an
abandoned command as the next one.

What the ports do during and after each reset is stated in :ref:`interface-reset`.

.. _spec-scan:

Scan
----

Every flop is replaced by a scan flop, and the chains are stitched in layout. ``scan_out`` is
therefore tied low in the RTL. The chains are stitched once the clock tree is built, leaf by leaf, so
that neighbours in a chain share a clock leaf and a link needs no hold buffer for the skew between
leaves. There are 16 chains, chain i running from ``scan_in[i]`` to
``scan_out[i]``, and the longest chain is at most 5% longer than the shortest. A chain that holds
flops of both domains passes from one to the other once, through a lockup latch. No chain ends on
the first flop of a synchronizer.

``scan_en`` reaches every scan flop, the test enable of every clock gate and the macro enables
through a buffer tree of its own, timed in shift mode. While ``scan_en`` is high every macro chip
enable is forced off, and shifting neither reads nor writes the arrays.

.. _spec-budget:

Timing budget
-------------

The setup budget of a ``clk`` cycle is 901 ps less 27 ps of uncertainty, 874 ps. The figures below
are estimates at SS, 0.63 V and 100 C with 5% OCV and 10% on the macros, whose timing view is
typical only.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Cycle
     - Path
     - Estimate
   * - L3
     - way register, compare and parity, one-hot select fanned out to 594 bits, 12:1 mux, queue flop
     - about 530 of 874 ps
   * - L1
     - request register, scheduler mux, MBIST mux, fan-out to 48 macros, macro setup
     - about 350 ps
   * - L2
     - macro access (218 ps typical, derated), wire to the band, way register
     - about 390 ps

L3 is the critical path. It cannot be pipelined further, because the front end's redirect loop
fixes the hit latency. The floorplan keeps it short and puts the long wires from the macro rows
into L2, which has about 660 ps left after the macro's access time. The port budgets apply in both
directions of each interface. Inputs cross the north macro rows with at least 469 ps left after the
fill's 405 ps, and the delivery crosses the south row with about 424 ps left after its 450 ps.

.. _spec-size:

Size
----

The planned size is about 86,000 cells. The first estimate, unit by unit, is lower.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Unit
     - Cells, first estimate
   * - way registers and lookup logic
     - 16,000
   * - MBIST comparators and sequencer
     - 15,000
   * - result queue
     - 5,500
   * - line state, fill, invalidate, revalidation, scheduler
     - 8,000
   * - register file, crossings, request stage
     - 2,500
   * - repair, hold and tree buffers
     - 12,000
   * - total
     - about 59,000

The trial synthesis at 12 ways gave 46,802 cells, 13,636 of them registers, and placement with scan,
taps and repair buffers brought the block to 63,328 cells. The ways parameter stays at 12, the largest
accepted value, and nothing is added to reach a size, so the planned size is corrected from 86,000 to
about 48,000 synthesized cells. The frozen RTL synthesizes to 47,904 cells, 13,734 of them registers.
The sign-off size setting of 94,000 cells is a ceiling, twice the corrected planned size, because synthesis
settings alone move the count by half. It is not a target.

Release 1.2 adds the way disable and two reset mends to the RTL, which is laid out again inside the
frozen outline, pins and pin order. The added logic is 51 registers (the way mask and its reset
synchronizer, the way disable word, the replacement way, the turn pointer and the flag that moves it)
and their cones.

.. _spec-die:

Die size
~~~~~~~~

The outline is the die, a rectangle 1.6 times wider than tall, and the core lies 2.16 um inside it.
The core is sized for 62% utilization counting the macros and the standard cells (scan flops, clock
gates and taps included, before placement buffering). The macro areas come from the kit's LEF sizes.
The die area must stay within 83,100 um2 and its aspect between 1.595 and 1.605.

.. list-table::
   :header-rows: 1
   :widths: 30 20 14 14 22

   * - Macro
     - Size (um)
     - Area (um2)
     - Count
     - Total (um2)
   * - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 1,556
     - 24
     - 37,344
   * - ``fakeregfile_64x64``
     - 8.36 x 28
     - 234
     - 12
     - 2,808
   * - ``fakeram7_64x28``
     - 14.63 x 6
     - 88
     - 12
     - 1,056
   * - macros
     -
     -
     - 48
     - about 41,200

With A the cell area, the core area is (41,200 + A) / 0.62, its width the square root of 1.6 times
that area and its height the width over 1.6. The first estimate of about 12,000 um2 of standard
cells gives about 85,800 um2, near 370 x 232 um. The floorplan is described in :ref:`doc-floorplan`.

.. _spec-freeze:

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit cc25591, after the clock gates that the idle power target called for.
A later RTL change needs a reason from a report, a review or a failing test, named in its commit.
The outline below is fixed with it. Release 1.2 changes the RTL for the way disable and for the reset
faults R37, R38 and R43 (:ref:`doc-design-review`), and keeps the outline, the pins and the pin order.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - At freeze
   * - synthesized cells, registers
     - 47,904, 13,734
   * - standard-cell area, scan flops and taps counted, before placement buffering
     - 8,441 um2
   * - macro area
     - 41,209 um2
   * - die, the block's outline
     - 364.608 x 227.88 um (83,087 um2, 1.600:1)
   * - core, 2.16 um inside the die
     - 360.288 x 223.56 um (80,546 um2)
   * - utilization of the core
     - 62.0%

The cell and macro figures come from the synthesis and floorplan steps of ``make all`` at commit 5b0b95b.
The outline was first sized from that netlist (core 358.72 x 224.10 um, die 1.589:1) and is now written
as numbers in the flow's floorplan settings, with the die at 1.6:1, since commit e76c7a4. The floorplan
check measures 62.01% on the frozen netlist at that outline.
