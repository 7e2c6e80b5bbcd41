Power grid for the band macros
==============================

Run ``full1`` found a static drop of 15.2% on VDD and 16.7% on VSS against the limit of 3%, at the tag
and length macros in the middle of the band. Standard cells near them lost up to 50 mV, while the data
rows stayed under 15 mV.

The current comes almost all from the macros. Sign-off's power on the workload was 312 mW, of which the
48 macros drew 282 mW: the stated full-load estimates (96 mW) plus the internal power that the kit's
Liberty gives each macro (186 mW). A tag macro then draws 7.3 mW (10.4 mA) and a length macro 3.9 mW
(5.6 mA), on faces of 8.36 x 28 um and 14.63 x 6 um. The grid fed them through the band's M5 straps
(0.12 um at 5.4 um), so a tag macro was crossed by one or two straps, each of which ran up to 10.8 um
to the nearest M8 strap of its net (21.6 um pitch) and climbed through a stack of 2 x 2 cuts. The M8
segment between M9 straps, also 21.6 um, added most of the rest.

::

   g_way[3].u_tag.u_ram   VDD   0.5937 V   (106 mV)
   g_way[3].u_len.u_ram   VSS   0.1170 V   (117 mV)

The fix gives the tag and length macros a grid of their own, with M5 straps of 0.216 um at 2.16 um
over each, and makes the M8 mesh 5.4 um and the M9 mesh 10.8 um. M8 and M9 carry no signals, so the
denser mesh costs only the M6 and M7 tracks under the extra stacks. The first layout with it, ``gridA``
(judged as run ``irA``, power and drop only), left 20 router markers on M5 at the lower edge of the tag
macros' grid, where the cut band straps ended 0.04 um inside an M8 strap and got a partial stack. The
mesh is now aligned so that every such end lies in a gap between M8 straps, and the power-grid script
stops if one does not. With the extra stacks, global routing overflowed by 18 tracks at the pin channel
mouths. The band straps' stacks are now one cut tall, which left 12 tracks (one or two on each of ten
gcell edges, each with free tracks) and routed without a marker.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``full1``, ``eco2``)
     - ``irA``
     - After (``full4``)
   * - drop, VDD
     - 15.2% (106 mV)
     - 2.5% (17.6 mV)
     - 2.50% (17.5 mV), the worse rail
   * - drop, VSS
     - 16.7% (117 mV)
     - 2.4% (17.1 mV)
     - passes
   * - worst macro
     - tag, then length
     - length 17.6 mV, tag 13.1 mV, data 4.9 mV
     -
   * - global-route overflow
     - 4 tracks
     - 7 tracks
     - 25 tracks (after the clock gates)
   * - router markers
     - 0
     - 20 (M5, grid)
     - 0
   * - setup slack, SS
     - +46.0 ps (flow)
     - +36.3 ps (flow)
     - +26.4 ps (sign-off)
   * - hold slack, FF
     - +7.3 ps (flow)
     - +13.9 ps (flow)
     - +13.7 ps (sign-off)

The power window is now the workload's 1,000 cycles of sustained hits (``from_ns`` and ``to_ns`` of
``[power]``), where it was the whole workload run, so the drop is judged at full load. Power and drop rest
on the macros' stated and Liberty power and are estimates.
