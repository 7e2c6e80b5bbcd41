.. _doc-design-review:

Design review
=============

The plan was worked through concrete cases, one step at a time, for area and pin counts against the
floorplan, timing budgets, clock and power plans and the design's own hazards. Each row gives a case
that failed on the plan, its severity, the fix that the specification now carries and the test or
run that covers it. Tests are named by their testbench run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A fill at 0x101A (set 0) holds instructions of 2, 3 and 7 bytes, so its last instruction
       ends at 0x1025 in the next window (set 1). A store to 0x1022 sends invalidate 0x1022, which
       searched set 1 only. The old line stayed valid and a lookup at 0x101A delivered the old
       immediate.
     - high
     - The tag word has a crossing bit, set at fill when the line runs past its window. An
       invalidate also clears lines of the previous window with the crossing bit set, in the
       previous set, with the tag one less across set 0.
     - ``+test=invalidate`` with this sequence and with the window at set 0, Murphi message model
       with a crossing line
   * - R2
     - A 3-byte instruction with two micro-ops followed by a 2-byte one. Lengths 3, 3, 2 gave a next
       address 8 bytes on instead of 5, and lengths 3, 0, 2 made the count call slot 1 empty.
     - high
     - A length sits only in the slot of its instruction's last micro-op. The count is one more than
       the index of the highest non-zero length, and the next address is the start plus the sum.
     - ``+test=random`` with multi-micro-op instructions in every slot position, checked by the
       reference model
   * - R3
     - Hits accepted at E0 to E2 while rename refuses the first until E7. The second hit is first on
       the port six cycles after its acceptance, although no design can present it earlier, and the
       latency figure failed.
     - high
     - The four-cycle bound is stated for every hit during whose flight ``dlv_ready`` stays high.
       The testbench measures every such hit in every run, and checks order and payload in stall
       runs.
     - ``FIGURE hit_latency_cycles`` from every run, ``+test=stalls`` with the queue partly full
       when ``dlv_ready`` returns
   * - R4
     - Eight data macros in four mirrored pairs take 322 um. Four tag macros, 28 um tall, cannot
       stack two high in a 46.8 um row and need two more pairs, 61 um. The row is at least 383 um
       against a 370 um core.
     - high
     - The rows hold only data macros. The tag and length macros stand in mirrored pairs in the
       middle of the logic band.
     - floorplan run and the CI floorplan check (macros inside the core, halos, orientation,
       utilization)
   * - R5
     - With rows ordered by way, each of 540 muxed bits needs six of its twelve inputs from across
       the band's middle, 3,240 nets, plus the 604-bit write broadcast. 3,844 nets met about 2,900
       horizontal tracks in the 80 um band.
     - high
     - Each row is ordered by field, data 0 in the west half and data 1 in the east half. Only way
       selects and control cross the middle, about 1,800 nets (61%).
     - global route of the trial layout, with its congestion and overflow in the run records
   * - R6
     - Macro clock pins sit at the top of the west face, 47 to 95 um from the band's tree. Joined
       after the tree, the wire alone gave 57 to 131 ps of slew against the 60 ps limit, and the
       late macro clock raised the hold need of 5,600 macro inputs to 84 to 118 ps at FF.
     - high
     - Every macro clock pin is a sink of the register tree from the start, through a clock buffer
       in its pin channel, balanced with the band's registers. Hold repair is budgeted.
     - clock tree run: on the routed layout every macro clock pin lies within 16.6 ps (SS) and
       14.5 ps (FF) of the mean register arrival, with a largest pin slew of 29.8 ps at SS; FF
       hold met in sign-off (+7.3 ps)
   * - R7
     - ``rst_n`` falls just after E5. ``lkp_ready``, a flop with synchronous reset, stays high until
       E6, and a lookup is accepted there into logic that the reset is already clearing.
       ``apb_pready`` behaved alike under ``presetn``.
     - high
     - Every ready output, ``dlv_valid`` and ``apb_pready`` is gated by the out-of-reset flop of the
       domain's reset synchronizer, which falls at the edge at which the reset takes the domain.
       The assertion is synchronized as R15 requires.
     - ``+test=resets`` with each reset asserted in every phase of a cycle while valid is held high,
       on RTL and netlists
   * - R8
     - An APB write of ``mbist_start`` raises the request, and ``rst_n`` is low from 0.5 to 15.5 ns.
       The core leaves reset, still sees the request and starts MBIST, while the register file saw
       the core in reset and ended the write with ``pslverr``. The stale acknowledge could complete
       the next command early.
     - high
     - The core takes a command only after it has seen the request low since its reset ended.
       ``rst_n`` is held low at least four ``pclk`` periods (45 ``clk`` cycles).
     - ``+test=resets`` with a core reset of minimum length started in each ``pclk`` cycle of a
       command handshake, checking ``pslverr`` and the effect
   * - R9
     - A fill in the old mode reads the tags of set 0 before the strobe. The sweep reads set 0 at
       E2, and the fill validates way w at E3. The sweep judged way w by the stale mode it read, so
       a mismatched line survived or not depending on the array's old contents.
     - medium
     - The sweep's first read waits for the write of any fill in progress, at most three cycles.
       The last clear comes at most 69 cycles after the strobe's acceptance.
     - ``+test=revalidation`` with the strobe accepted in each cycle of a fill in progress,
       ``FIGURE revalidation_cycles``, Murphi pipeline model
   * - R10
     - A strobe is accepted at E0 and an MBIST start arrives at E10. MBIST ranked above the sweep,
       ran about 1,400 cycles, and revalidation ended near E1,470 against its limit of 70.
     - medium
     - MBIST waits until the pipeline, any fill or invalidate and any sweep have finished.
     - ``+test=mbist`` with the start arriving during a sweep and during a fill, checking both cycle
       figures
   * - R11
     - The decoders offer a fill of window W decoded before a store to W. The instruction cache's
       invalidate of W ranks above the fill and is accepted first. The fill is then accepted and
       writes the old line back, and the next lookup hits old code.
     - high
     - A fill on offer in the cycle in which an invalidate is accepted is accepted but not written.
       The decoders offer no line decoded from older bytes after that cycle.
     - ``+test=invalidate`` with fill and invalidate offered together and a cycle apart, Murphi
       message model
   * - R12
     - Two threads run in different address spaces with equal mode bits. Thread 1 looks up a linear
       address at which thread 0's code is cached and hits it.
     - high
     - The code-segment tag in lookups and fills differs between live address spaces. An address
       space switch raises ``lkp_mode_change`` with the new tag, and a mapping change needs a
       flush.
     - ``+test=random`` with two threads in separate address spaces and switches between spaces
   * - R13
     - A fill is accepted just before the core takes a flush. The flush clears the valid bits, and
       the fill then writes its way and sets its valid bit, so the line survives the flush.
     - high
     - The flush holds the request ports not ready and waits for any fill in progress before it
       clears and acknowledges. The message model includes the flush.
     - ``+test=control`` with the flush taken in each cycle of a fill in progress, Murphi message
       model
   * - R14
     - ``func`` holds the MBIST select at 0 and ``mbist`` held it at 1 by case analysis, so the path
       from the select flop to 48 macros was timed in no mode. A macro could capture a half-switched
       address or enable at the first MBIST access or the first lookup after MBIST.
     - medium
     - Every macro enable is off for four cycles after each select change and before its fall. ``mbist`` has
       no case analysis on the select, which gets a four-cycle multicycle path with a testbench
       assertion.
     - sign-off timing in ``mbist`` mode, the assertion in every run, ``+test=mbist``
   * - R15
     - ``rst_n`` falls shortly before a ``clk`` edge. The asynchronously gated ``lkp_ready`` falls
       inside the setup window of the fetch stage's flops, which can take the lookup as accepted
       while the cache does not.
     - high
     - Each reset's assertion is synchronized as well as its release, and every ready and valid
       output is gated by a flop output.
     - ``+test=resets`` with each reset asserted in every phase of a cycle, sign-off timing of the
       ready and valid outputs as flop outputs

Macro clock gates
-----------------

The clock gates on the 60 macro clock pins of release 1.1 were reviewed the same way, by a reader
who had no part in them and got the requirements and the changed clocking section, with the RTL and
the first layout of the change to check it against. The cases worked through were a lookup in the
first cycle after idle time, a fill behind a revalidation sweep, an invalidate accepted as an MBIST
start arrives, a reset of either domain alone in mid-traffic and during MBIST, a mode change with a
lookup queued, and scan shift and capture. Each passed but for the rows below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R16
     - With the gates beside their pins, the idle window read 10.9% of full load at SS. The
       branches from the band up the pin channels stayed above the gates and kept toggling, 30
       buffers feeding nothing but macro gates, and the trunk grew from 35 to 64 cells.
     - medium
     - The placement script puts each gate in the band below its pin channel and holds it there,
       so the branch up the channel lies below the gate. The specification states the 10%
       aim beside the 15% target.
     - ``make check-idle-power`` with the split of the idle power, the floorplan check's macro clock
       gate rule, run record 16
   * - R17
     - The plan put the gates at the trunk's leaves with a branch below each, but the flow built
       each gate beside its pin with one buffer below it, so the text misled anyone budgeting the
       enable paths or the idle power.
     - low
     - As R16. The floorplan check traces every macro clock pin back to its gate and fails a gate
       outside the band.
     - floorplan check in CI, its fault case with a gate moved into a macro row
   * - R18
     - ``rst_n`` falls with a fill write due or a lookup accepted at the last ready edge. The access
       still clocks its macros at the third edge after ``rst_n`` falls, where the plan said that no
       macro is clocked during a reset.
     - low
     - The specification states that a macro can be clocked up to the third edge and that no gate
       opens from the fourth edge until the first access after the reset. The access is harmless,
       since the same reset clears every valid bit.
     - ``make check-reset-clocks``: the bench's reset run on the final netlist, 34 core resets,
       no macro clock edge from the fourth edge; its fault case with the gates held on
   * - R19
     - The integration notes, the floorplan note and the README still said that the macro clocks run
       while the cache is idle, with the old gate and buffer counts.
     - low
     - The three documents are written again from the release run.
     - the release run record

Way disable
-----------

The way-disable register of release 1.2 was reviewed twice in the same way, each time by a reader who had
no part in it and got the requirements and the changed specification, before and after its design changed.
The cases worked through were a fill to a way that leaves service, accepted or waiting, the mask load in the
cycle of a hit, a way put back with its old line, the NRU bits with every way in service marked, all 12
ways out, a stuck tag bit in a way out of service, each reset alone during the write's handshake, MBIST,
flush, sweeps and back-to-back writes. The fixes are in the specification. Sign-off allows 12 testbench
runs, which the older runs fill, so each run adds the way-disable cases of its kind after its own.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R20
     - Way 5 of a faulty macro out of service. ``presetn`` alone cleared the core's mask, and a fill to
       a set whose only invalid way was way 5 went there, after which a lookup hit it with wrong data and
       no error, while ``WAY_DISABLE`` read 0.
     - high
     - A reset of either domain alone keeps the mask, only both resets together clear it, and a read
       returns the mask.
     - ``+test=resets``: ``presetn`` alone at its minimum length with a way out of service, a fill in
       the first cycle after it
   * - R21
     - The mask's clear of the valid bits at D+1 needed the 64 set clock gates, which open only for a
       reset, flush, fill or L3 result in their set, so an idle cache kept the way's lines valid.
     - medium
     - The ``WAY_DISABLE`` write flushes the cache after loading the mask, and the flush opens every
       gate.
     - ``+test=stalls``, ``+test=invalidate`` and ``+test=revalidation``: no lookup accepted after
       the write completes hits the way
   * - R22
     - A fill of a resident line accepted at D-2 matched the line in the departing way and wrote it,
       and the line was lost.
     - medium
     - The flush after the load removes every line. Fills after it never choose a way out of service.
     - the same runs, with fills streaming across the write
   * - R23
     - The base testbench's control run treats 0x00C as unmapped and writes all ones there, which takes
       every way out of service in release 1.2.
     - medium
     - The testbench moves that case to another unmapped word.
     - ``+test=control``, which tests 0x00C as the register and 0x03C as unmapped
   * - R24
     - The crossings table said that the word is held stable during a core reset, although a write could
       land in the first 22 ns of one.
     - low
     - The mask no longer loads during a core reset. It loads only on the synchronized request.
     - sign-off's crossing check
   * - R25
     - The fourth way choice was said to follow only a change of ``WAY_DISABLE``.
     - low
     - The fill rules were written again: a second-rule way out of service is replaced by an invalid
       way in service or the turn pointer.
     - ``+test=control``: fills in turn with every way in service valid, past way 11
   * - R26
     - The count of flops that stay clocked (157) left out the new ones.
     - low
     - 183 from release 1.2, in the specification and the integration notes.
     - the idle-power check
   * - R27
     - With ``clk`` stopped, ``presetn`` cleared the register but not the mask.
     - low
     - Only both resets clear the mask, and ``clk`` must run while ``presetn`` is low.
     - ``+test=resets``: each reset alone and both together
   * - R28
     - With all 12 ways out, a fill never wrote, and a sweep waiting for its write had no start.
     - low
     - Such a fill takes both its slots and writes nothing, and waiters start as if it had written.
     - ``+test=control``: all 12 ways out, fills counted and not written. A sweep behind such a fill
       is not run.
   * - R29
     - Between the end of MBIST and the ``WAY_DISABLE`` write, fills could write the faulty way and
       lookups hit it.
     - low
     - The integration procedure disables the cache around MBIST and the write.
     - ``+test=fault``: a stuck bit in way 5's second data macro, MBIST, the procedure, then a
       workload with no wrong delivery. Without the write it fails (sign-off's fault check).
   * - R30
     - A reset of both domains clears the mask and leaves the cache enabled, so a faulty way can hit
       before software runs.
     - medium
     - Stated as an obligation of the system in the specification and the integration notes.
     - none: a system rule, not a block behaviour
   * - R31
     - The mask could hold test data after scan shift or a ``presetn`` released before ``clk`` ran.
     - medium
     - Both resets are applied together after scan, overlapping by at least 4 ns with ``clk`` running.
     - ``+test=resets``: both resets together. The 4 ns minimum overlap itself is not run.
   * - R32
     - The NRU row of the interface table sent a refill of a resident line to the turn pointer.
     - medium
     - The row and the fill rules state that a matching line keeps its way.
     - ``+test=random`` with random masks. A refill of a resident line is not a directed case.
   * - R33
     - A ``WAY_DISABLE`` write also takes a snapshot, which the documents did not say.
     - low
     - Stated in the register map, the specification and the integration notes.
     - ``+test=control``: the snapshot after a write
   * - R34
     - The turn pointer's move and its flops were not stated exactly.
     - low
     - It moves to the way above the one taken, from 11 to 0, and its 12 flops are clocked at every
       edge.
     - ``+test=control``: the turn past way 11
   * - R35
     - A read of ``WAY_DISABLE`` that overlaps a clear by both resets can see the mask change.
     - low
     - The specification allows either value for such a read.
     - none: the outcome is stated
   * - R36
     - The register map still said that the write completes when the mask is loaded and that the
       register file holds the way disable.
     - low
     - The register map says that the write completes after the flush and that the core holds the mask.
     - none: a text fix

Resets during fills and commands
--------------------------------

Two faults of release 1.2's design were found later with legal input, R37 and R38, in the base as well.
Their mends were reviewed once in the same way, by a reader who had no part in them and got the
requirements, the plan and the changed specification. The cases worked through were each reset alone
in every phase of a fill drop and of a command write, power-up with unknown state, back-to-back writes
after a register-file reset, a ``clk`` far slower than 901 ps, and the turn pointer across a core reset.
That reading found R39 to R42. R43, in the first fix of R39, was found later with legal input and was not
reviewed again.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R37
     - A refill of line X from older bytes is on offer when the invalidate of X's window is accepted
       at Ei, and ``rst_n`` is first sampled low at Ei. The core reset cleared the drop, the refill
       was accepted at R+3 and written, and a later lookup of X hit the old micro-ops.
     - high
     - A core reset keeps the drop while ``fill_valid`` stays high.
     - ``+test=invalidate``: the reset first sampled at Ei and at Ei+1, the refill held through it
   * - R38
     - ``clk`` at 23 ns. ``WAY_DISABLE`` holds 0x00F, and ``presetn`` falls 36 to 46 ns into the
       access phase of a write of 0x0F0. The register-file reset cleared the way disable word before
       the core, which sees the request through its synchronizer, loaded it, so ways 0 to 3 returned
       to service. An abandoned ``CMD`` write of MBIST start or snapshot ran as a flush.
     - high
     - The command code and the way disable word are kept through the register-file reset.
     - ``+test=resets``: ``presetn`` in each ``pclk`` cycle of ``CMD`` and ``WAY_DISABLE`` writes,
       at ``clk`` 0.901, 7 and 23 ns
   * - R39
     - A fill on offer through the whole power-up reset left the drop, now kept through a core reset,
       unknown, and ``lkp_ready`` was unknown at R+4 in the four-state check.
     - medium
     - Where both resets are asserted, a fill on offer sets the drop (R43), and in reset no fill on
       offer clears it.
     - ``make check-four-state``: a fill held on offer through both resets
   * - R40
     - ``clk`` at 20 ns and ``presetn`` low for 40 ns during a ``WAY_DISABLE`` write. The core took the
       abandoned request after the register file had left reset, and the first read after the reset
       returned the old mask while the core loaded the new one.
     - medium
     - ``presetn`` lasts at least five ``clk`` cycles as well as four ``pclk`` periods.
     - ``+test=resets``: ``presetn`` at its minimum length, then a read of ``WAY_DISABLE`` and a
       snapshot
   * - R41
     - ``clk`` at 50 ns. A flush waits behind a sweep, ``presetn`` is low for 40 ns, and a
       ``WAY_DISABLE`` write follows. The core never saw the request low, and the flush's
       acknowledge completed the new write without ``pslverr`` and with the mask unchanged.
     - medium
     - The same minimum length of ``presetn``.
     - ``+test=resets``: a register-file reset during a flush behind a sweep at ``clk`` 50 ns
   * - R42
     - The model cleared the drop at a core reset, so it expected the held refill of R37 to be written.
     - low
     - The model keeps the drop as the specification states.
     - ``+test=invalidate``
   * - R43
     - As R37, but ``rst_n`` and ``presetn`` fall together just after Ei and rise together 40.7 ns
       later. The first fix of R39 cleared the drop where both resets were asserted, so the refill held
       through the reset was accepted at R+3 and written, and a later lookup of X hit the old micro-ops.
     - high
     - A fill on offer where both resets are asserted is dropped, so a fill held through a reset of
       both domains, as at power-up, is accepted but not written.
     - ``+test=invalidate``: both resets first sampled at Ei and at Ei+1, ``presetn`` falling with
       ``rst_n`` and up to 2 ns later
