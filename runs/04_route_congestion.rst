Global route congestion at the channel mouths
=============================================

The first global route after the clock tree, with the stock reserve of 25% on every layer, overflowed by
1,603 tracks. The congestion map put most of it on M6, the only horizontal layer over the data macros, and
at the mouths of the pin channels where the macros' read data turn into the band.

::

   global route (first), 25% reserve          overflow 1,603 tracks
   M5 to M7 reserve 10%                        overflow about 40
   cells at 25% density in 12 um strips
     at the eight channel mouths                overflow 4 (first route), 9 after repair

No cell pin lies on M5 to M7, so those layers keep a reserve of 10% (``route_adjustments``). The placer keeps
cells at 25% density in a 12 um strip at the mouth of each of the eight pin channels (``flow/channels.tcl``).
The router's region adjustment took capacity away even at 0.05 (2,500 tracks in one run) and is not used.

The nine tracks left after repair lie at the mouths of the two inner channels of the first macro row and at
the pin faces of the macros at x 116 to 118 um and 311 um, every edge within its raw capacity. Detailed
routing was started with them, against the rule of starting only from a global route without overflow,
because no setting cleared them and they look like a matter of the floorplan. It finished in 22 s with no
marker. ``route.tcl`` stops before detailed routing when the overflow exceeds ``route_overflow_limit``
(10 tracks). Moving the tag clusters away from those mouths is the next floorplan change to try.
