Macro clock gates: idle power with margin
=========================================

Release 1.0.1 met the idle limit with 0.8 points to spare, at 14.2% of full load at SS. Release 1.1 stops
the 60 macro clock pins while the cache is idle. The idle-power check (``make check-idle-power``) now
splits the standard-cell power of each window by part of the clock tree and leakage by threshold type,
gives the block's power with the macros as Liberty charges them, and counts the changes at every macro
clock pin in the idle window.

Before
------

The split of the release 1.0.1 layout (the final DEF of run ``rel2``, with the activity of its own
``make release``), in mW. The macro clock tree is every tree cell with only macro clock pins below it:
the 60 buffers in the pin channels and the branches that feed only them.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Part
     - Idle at SS
     - Full at SS
     - Idle at TT
     - Full at TT
   * - macro clock tree (113 cells)
     - 1.257
     - 1.257
     - 1.552
     - 1.552
   * - clk trunk (35 cells)
     - 0.575
     - 0.575
     - 0.724
     - 0.724
   * - free-clock flops and their leaves (205 cells)
     - 0.355
     - 0.374
     - 0.440
     - 0.462
   * - gated branches
     - 0.109
     - 14.397
     - 0.123
     - 18.150
   * - pclk tree and flops
     - 0.010
     - 0.010
     - 0.012
     - 0.012
   * - other logic
     - 0.000
     - 5.505
     - 0.000
     - 6.502
   * - leakage, LVT / RVT / SLVT
     - 0.167 / 0.106 / 0.687
     - 0.136 / 0.103 / 0.579
     - 0.016 / 0.008 / 0.112
     - 0.014 / 0.007 / 0.095
   * - standard cells
     - 3.266
     - 22.956
     - 2.987
     - 27.494
   * - block with macros
     - 188.6
     - 208.3
     - 188.3
     - 212.8

The macro clock pins changed 8,000 times each in the 4,000 idle cycles (480,000 in all). The macros'
own clock power, 179 mW of internal power at SS, is most of the block's idle power.

Plan and review
---------------

The specification's clocking section was written first: a gate for each of the 60 macro clock pins,
enabled by the macro's own enable at its pins one cycle ahead of its edge, with ``scan_en`` on the
test enable. A reading of the plan by someone who had no part in it, against the first layout, found
four faults (R16 to R19 in the design review). The one that mattered was R16: the placer had put each
gate beside its pin at the top of the pin channel, so the branches up the channels stayed above the
gates and kept toggling.

Attempts
--------

Each attempt is a layout of the gated RTL to the ECO stage, with the idle check's own runs. The
figures are standard-cell power in mW.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Layout
     - Idle at SS
     - Full at SS
     - Ratio at SS
     - Ratio at TT
     - Macro clock changes idle
   * - release 1.0.1 (``rel2``)
     - 3.266
     - 22.956
     - 14.2%
     - 10.9%
     - 480,000
   * - 1: gates placed by the placer, beside their pins
     - 2.624
     - 24.081
     - 10.9%
     - 7.4%
     - 0
   * - 1, again with another tree (gates moved into the band, then pulled back to the pins by later
       placement)
     - 2.296
     - 22.968
     - 10.0%
     - 6.3%
     - 0
   * - 2: gates held in the band where the pin channels open
     - 2.348
     - 23.035
     - 10.2%
     - 6.3%
     - 0
   * - 3: as 2, and SLVT cells short of the RVT slack moved to LVT
     - 2.044
     - 22.587
     - 9.0%
     - 6.2%
     - 0

Attempt 1 took the macro clock tree from 1.26 to 0.25 mW in the idle window, but the 30 buffers that
fed only macro gates stood above the gates, and the trunk grew from 35 to 64 cells (0.58 to 0.80 mW).
Its full load rose by 1.1 mW with a deeper tree. The same RTL with a different tree read 10.0%, so the
tree alone moves the ratio by about a point.

Attempt 2 moves each gate into the band where its macro's pin channel opens (beside the pins for a
tag or length macro), legalizes it and marks it firm, since the later placement steps pulled it back
towards its pin. The macro clock tree then draws 0.07 mW when idle, and the trunk 0.78 mW. SLVT
leakage became the largest idle part (0.77 mW), with 7,959 cells already moved to RVT.

Attempt 3 moves every SLVT cell that keeps more than 50 ps of slack, and less than the 80 ps of the RVT
swap, to LVT, which leaks about a sixth as much at SS, and takes it back where a path through it falls
under 40 ps in the flow's timing. 5,000 cells went to LVT beside 7,174 to RVT, and SLVT leakage in the
idle window fell to 0.40 mW. This is the release layout.

.. list-table:: Idle power by part at SS, before and after (mW)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Part
     - Release 1.0.1
     - Attempt 3, idle
     - Attempt 3, full
   * - macro clock tree (gates, buffers and branches to the pins)
     - 1.257
     - 0.075
     - 1.331
   * - clk trunk
     - 0.575
     - 0.775
     - 0.775
   * - free-clock flops and their leaves
     - 0.355
     - 0.326
     - 0.344
   * - gated branches
     - 0.109
     - 0.108
     - 14.514
   * - pclk tree and flops
     - 0.010
     - 0.009
     - 0.009
   * - other logic
     - 0.000
     - 0.000
     - 4.962
   * - leakage, LVT / RVT / SLVT
     - 0.167 / 0.106 / 0.687
     - 0.241 / 0.112 / 0.398
     - 0.194 / 0.108 / 0.334
   * - standard cells
     - 3.266
     - 2.044
     - 22.587
   * - block with macros, as Liberty charges them
     - 188.6
     - 8.2
     - 172.0

The parts add up to the standard-cell figure within 0.1%. At TT the block's idle power with the
macros fell from 188.3 to 7.9 mW, almost all of it the macros' clock power.

Pins
----

The attempts above let the pin placer place the pins, as every earlier release did, and on the gated
netlist it gave 1,413 of the 1,434 signal pins another place along their edges. A first ``--record``
run was stopped at its floorplan check when this was seen. The floorplan now creates every pin from
``flow/pins.txt``, which ``scripts/freeze_pins.tcl`` wrote from the final layout of release 1.0.1, so
the pins keep their shapes for any later netlist. The final layout's abstract LEF and pin order file
were compared with release 1.0.1's views (``rel2``): both are byte-equal (LEF sha256 67068ada...,
pin order ab374b86...), and so are the die and the floorplan's PINS section.

With the frozen pins the repaired global route overflowed by 7 tracks, two of them at the mouths of
the upper north row's channels at x = 120 and 244 um, where the gates stood in the sparse strip. The
gates were moved 16 um further into the band, beyond the strip, and the overflow fell to 6 tracks,
each one track on its own gcell edge, at those two mouths, beside the west length macros and in the
band. The four layouts of run record 12 reached 3 to 8 tracks and each routed with no marker, so the
routing and ECO gates now stand at 8 tracks. Detailed routing ended with 0 markers.

Release layout
--------------

The release layout is attempt 3 with the frozen pins and the gates beyond the mouths, built by ``make
signoff`` at commit 83a6cb4 (run ``full6``; the same layout as commit dcb43e8, which changed only checks and
documents). Its own checks, in mW:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Part
     - Idle at SS
     - Full at SS
     - Idle at TT
     - Full at TT
   * - macro clock tree
     - 0.029
     - 1.316
     - 0.030
     - 1.614
   * - clk trunk
     - 0.818
     - 0.818
     - 1.027
     - 1.027
   * - free-clock flops and their leaves
     - 0.308
     - 0.326
     - 0.384
     - 0.404
   * - gated branches
     - 0.104
     - 14.483
     - 0.117
     - 18.251
   * - pclk tree and flops
     - 0.010
     - 0.010
     - 0.012
     - 0.012
   * - other logic
     - 0.000
     - 5.583
     - 0.000
     - 6.802
   * - leakage, LVT / RVT / SLVT
     - 0.267 / 0.113 / 0.372
     - 0.211 / 0.109 / 0.322
     - 0.026 / 0.008 / 0.060
     - 0.021 / 0.008 / 0.053
   * - standard cells
     - 2.022
     - 23.197
     - 1.664
     - 28.175
   * - block with macros
     - 8.2
     - 172.6
     - 7.9
     - 177.6

Idle standard-cell power is 8.7% of full load at SS and 5.9% at TT, and no macro clock pin changes in
the idle window. Full load at SS is 23.20 mW, 0.24 mW (1.0%) above release 1.0.1's 22.96 mW: the trunk,
which now reaches 60 more gates, draws 0.82 mW against 0.58 mW in both windows, and the lower leakage
makes up only part of it. That figure stands in ``signoff/pending``. The block's idle power with the
macros fell from 188.6 to 8.2 mW at SS, because the macros' clock pins no longer toggle.

The reset clock check found no macro clock edge from the fourth clock edge of 34 core resets of the
testbench's reset run (576 rising edges at the first three edges, all from accesses taken before the
reset was sampled), and 123,000 on the netlist with the gate enables held on. The idle toggle count read
480,000 changes on that netlist, as on release 1.0.1's.

Timing
------

.. list-table:: Sign-off timing, release 1.0.1 (``rel2``) against the release layout (``full6``)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.0.1
     - Release 1.1
     - Change
   * - setup at SS, func
     - +36.1 ps
     - +28.5 ps
     - -7.6 ps
   * - setup at SS, mbist
     - +33.4 ps
     - +28.5 ps
     - -4.9 ps
   * - hold at FF
     - +4.3 ps
     - +19.2 ps
     - +14.9 ps
   * - shift setup at SS, shift hold at FF
     - +4.890 ns, +13.6 ps
     - +4.892 ns, +19.2 ps
     - +1.6 ps, +5.6 ps

Setup at SS lost margin on one kind of path: inputs into the scheduler's free-clock flops. The worst
runs from ``dlv_ready`` into ``u_scheduler.lkp_offer``, followed by ``fill_valid`` into
``fill_offer``. The budgets of the inputs count from the mean clock arrival at the port registers,
which are mostly gated registers (the fill buffer, the request stage, the line state), while the
scheduler's flops sit on the free clock. On this layout ``lkp_offer`` is clocked 72 ps before the
reference register at SS (285.6 against 357.8 ps), where release 1.0.1 clocked it within about 20 ps
of it. The gates hang 60 more sinks on the trunk, the mean register arrival is 7.7 ps later (332.5
against 324.8 ps), and the tree builder balances the gated branches against the free ones only
coarsely. The L3 path (way length register to
queue entry) keeps +35 to +36 ps. A trial on attempt 3's layout that delayed the five queue-entry gates
by one buffer lifted the L3 path by 1.2 ps but moved the mean later and took the input paths down by
2.5 ps, so it was dropped. A delay at the scheduler's own leaf, which moves no mean, was not tried in this
release, so the loss is not shown to be unavoidable and stands in ``signoff/pending``.

Hold at FF and the shift figures kept or gained margin.

Views
-----

The abstract LEF and pin order file are byte-equal to release 1.0.1's. The views check passed at every
interface but three: the FF model reads input hold 2.4 ps (lookup), 3.1 ps (fill) and 2.1 ps
(invalidate) better than flat timing, over the +2 ps bar. On the worst fill input the model takes the
reference register's early arrival as 185.5 ps after the clock pin, where flat timing reaches it 177.1 ps
after the pin (190.4 ps with the clock port's own 13.3 ps), so the model launches the input later than
flat timing does. Why the model's insertion table reads higher than the flat arrival on this tree was not
found; the three comparisons stand in ``signoff/pending``, and the views check passes them only as
listed. The SS setup comparisons read 8.8 to 11.6 ps pessimistic, within the bar.

Not run
-------

``make release`` of release 1.1 from a fresh clone. The sign-off crossings check failed on this layout
(``reset/presetn``): the chains, stitched again along the clock leaves, passed from the presetn
synchronizer's first stage into the lockup latch. The stitching was corrected after ``full6`` (an
earlier scan link no longer counts as a load when a synchronizer's stages are kept together), and a
build of that correction at 6 threads passed the crossings check; its layout has not had a whole
sign-off run.
