MBIST comparators after a trial global route
============================================

Placement met 901 ps at SS (WNS +10.9 ps in ``func`` and ``mbist``). A trial global route of that
placement, not kept in the flow, lost 33 ps on the MBIST compare paths.

::

   u_mbist.expected_even -> buffer tree (about 480 ps) -> XOR -> 256-bit OR (about 390 ps)
     -> u_mbist.mismatch[*]        slack -21.8 ps
   u_fill.fill_way[10], [11]       slack  -4.5 ps

Two flops held the expected pattern for all 48 comparators, so their fan-out of 7,248 inputs spread over
the whole core. Each comparator now has its own pair of pattern flops (96 flops in all), which keeps each
fan-out within one macro's field. In a run on a copy of the design with that change the compare paths left
the failing list. The parity-error counter, which added the L3 popcount into a 32-bit sum with 20.8 ps to
spare after placement, now registers the count first.

.. list-table::
   :header-rows: 1

   * - Path
     - Before
     - After
   * - MBIST compare
     - -21.8 ps (trial global route)
     - met (trial on a copy)
   * - parity-error count
     - +20.8 ps (placement)
     - one cycle of margin added
