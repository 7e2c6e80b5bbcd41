.. _doc-registers:

Registers
=========

The register file is a 32-bit APB4 slave on ``pclk``. It holds the cache enable, passes the flush,
MBIST start, snapshot and way disable commands to the core through a four-phase handshake, reads back
the way mask that the core holds, and reads the MBIST
results and event counters from snapshot registers that the core fills on command. Addresses are
byte addresses on ``apb_paddr[11:0]``, and every register is one aligned word.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 9 17 15 9 50

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``CTRL``
     - read, write
     - 0x1
     - [0] ``enable``
   * - 0x004
     - ``CMD``
     - write, reads 0
     - none
     - [0] ``flush``, [1] ``mbist_start``, [2] ``snapshot``
   * - 0x008
     - ``STATUS``
     - read, live
     - none
     - [0] ``core_reset``, [1] ``enable_seen``
   * - 0x00C
     - ``WAY_DISABLE``
     - read, write
     - 0 at power-up
     - [11:0] ``way_out``, from release 1.2
   * - 0x010
     - ``MBIST_STATUS``
     - read, snapshot
     - 0
     - MBIST state and first failure (below)
   * - 0x014
     - ``MBIST_FAIL_LO``
     - read, snapshot
     - 0
     - [31:0] fail flags of macros 0 to 31
   * - 0x018
     - ``MBIST_FAIL_HI``
     - read, snapshot
     - 0
     - [15:0] fail flags of macros 32 to 47
   * - 0x01C
     - ``MBIST_CYCLES``
     - read, snapshot
     - 0
     - [31:0] ``clk`` cycles from the edge at which the core takes the start command to ``done``,
       the count so far while MBIST runs
   * - 0x020
     - ``LOOKUPS``
     - read, snapshot
     - 0
     - lookups accepted
   * - 0x024
     - ``HITS``
     - read, snapshot
     - 0
     - hits delivered
   * - 0x028
     - ``FILLS``
     - read, snapshot
     - 0
     - fills accepted, including fills that are not written
   * - 0x02C
     - ``INVALIDATES``
     - read, snapshot
     - 0
     - invalidates accepted
   * - 0x030
     - ``REVALIDATIONS``
     - read, snapshot
     - 0
     - sweeps started
   * - 0x034
     - ``PARITY_ERRORS``
     - read, snapshot
     - 0
     - ways found with bad parity by lookups, invalidates and sweeps

Bits not listed read as zero and are ignored on writes, except in ``CMD``, where every strobed bit
counts. The counters are 32 bits wide, wrap, and are cleared only by the core reset.

.. list-table:: Fields
   :header-rows: 1
   :widths: 22 12 66

   * - Field
     - Bits
     - Meaning
   * - ``CTRL.enable``
     - [0]
     - lookups may hit. At 0 every lookup misses (:ref:`spec-lookup`).
   * - ``STATUS.core_reset``
     - [0]
     - the core is in reset, synchronized into ``pclk``
   * - ``STATUS.enable_seen``
     - [1]
     - the enable as the ``clk`` domain holds it, synchronized back into ``pclk``, and 1 while the
       core is in reset
   * - ``WAY_DISABLE.way_out``
     - [11:0]
     - bit w at 1 takes way w out of service (:ref:`spec-way-disable`). Reads return the way mask
       that the core holds. A reset of either domain alone keeps it, and it is cleared only while
       both are in reset.
   * - ``MBIST_STATUS.busy``
     - [0]
     - MBIST has been started and is not done
   * - ``MBIST_STATUS.done``
     - [1]
     - the last run has finished. Cleared by the next start.
   * - ``MBIST_STATUS.fail``
     - [2]
     - some fail flag is set
   * - ``MBIST_STATUS.first_fail_macro``
     - [8:3]
     - number of the first failing macro, 4 x way + kind
   * - ``MBIST_STATUS.first_fail_address``
     - [14:9]
     - its word address
   * - ``MBIST_STATUS.first_fail_element``
     - [18:15]
     - its March element, 0 to 5
   * - ``MBIST_STATUS.first_fail_background``
     - [19]
     - its background, 0 solid and 1 checkerboard

The macro numbering, the March elements and the backgrounds are defined in :ref:`spec-mbist`.

Access
------

Reads complete without wait states, and so do writes to ``CTRL``. A write to ``CMD`` completes when
the core has carried out the command, and a write to ``WAY_DISABLE`` when the core has loaded the
way mask and flushed the cache, both with wait states. ``CTRL`` takes bit 0 only when ``apb_pstrb[0]`` is 1. A write with
``apb_pstrb[0]`` at 0 changes nothing and is not an error. ``WAY_DISABLE`` takes bits [7:0] when
``apb_pstrb[0]`` is 1 and bits [11:8] when ``apb_pstrb[1]`` is 1. Its other bits keep the mask's
value, and the write runs the handshake whatever its strobes.

``apb_pslverr`` is set, with ``apb_prdata`` at 0, in the cases below. Every other access completes
without error.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Access
     - Result
   * - any address not in the map, including an unaligned one
     - error, no effect
   * - a write to a read-only register
     - error, no effect
   * - a write to ``CMD`` whose strobed bytes do not hold exactly one set bit, in bits [2:0]
     - error, no effect
   * - a write to ``CMD`` with ``apb_pstrb[0]`` at 0
     - error, no effect
   * - a write to ``CMD`` or ``WAY_DISABLE`` while ``STATUS.core_reset`` is 1
     - error, no effect
   * - a write to ``CMD`` during which the register file sees a core reset
     - error. The reset undoes the command's effect.
   * - a write to ``WAY_DISABLE`` during which the register file sees a core reset
     - error. The mask holds the old or the new value, which a read shows.

.. _registers-handshake:

Command handshake
-----------------

A valid write to ``CMD`` or ``WAY_DISABLE`` starts a four-phase handshake between the domains.

#. The register file raises the request, with the two-bit command code held stable beside it
   (0 flush, 1 MBIST start, 2 snapshot, 3 way disable). A ``WAY_DISABLE`` write holds its new
   value stable beside the code as the command's data.
#. The core sees the request through a two-flop synchronizer. It takes the request only if it has
   seen the request low since its own reset ended. It carries out the command and raises the
   acknowledge once the command is done.
#. The register file sees the acknowledge through a two-flop synchronizer and lowers the request.
#. The core lowers the acknowledge when it sees the request low, and the register file completes
   the write when it sees the acknowledge low.

A command is done at these points.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Command
     - Done when
   * - ``flush``
     - every valid bit is clear (:ref:`spec-flush`)
   * - ``mbist_start``
     - MBIST has started, or at once when it is already running, and the running MBIST goes on
       unchanged
   * - ``snapshot``
     - the snapshot registers hold the new copy
   * - way disable
     - the way mask holds the new value, the snapshot registers hold a new copy, and the flush that
       follows has cleared every valid bit (:ref:`spec-way-disable`)

A core reset ends the handshake from the core's side. The register file then completes a ``CMD``
write in progress with an error, and answers every ``CMD`` and ``WAY_DISABLE`` write with an error
until ``STATUS.core_reset`` is 0 again. After the core's reset, a request that was raised before it is not
taken until the register file has lowered it once.

A register file reset lowers the request and abandons the write. The core still carries out a
command it has already taken, but it does not acknowledge a command whose request fell before the
command was done. The next request is therefore taken as a new command. A running MBIST goes on,
and ``CTRL.enable`` returns to 1. The command code and the way disable word keep their values, so
a command that the core takes after the reset has lowered the request is carried out as it was
written. After a register file reset abandons a ``WAY_DISABLE`` write, the way mask holds its old
value, or the written one when the core had already taken the write. An abandoned ``CMD`` write is
carried out as written or not at all.

Snapshot
--------

The snapshot registers are flops in the ``clk`` domain. The snapshot command copies the counters and
the MBIST state into them at one ``clk`` edge, and they then hold still until the next snapshot. From
release 1.2 a ``WAY_DISABLE`` write takes a snapshot too. The
register file reads them across the domains without synchronizers. This is safe because APB
accesses do not overlap, and a ``CMD`` write of ``snapshot`` completes only after the copy is taken,
so no read happens while the copy changes. After a core reset they read 0 until the next snapshot.

``STATUS`` is live and needs no snapshot. Software that waits for MBIST therefore alternates a
``snapshot`` command with a read of ``MBIST_STATUS`` until ``done`` is 1.
