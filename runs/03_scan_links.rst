Scan links through functional logic
===================================

The floorplan check traced the 16 stitched chains of the placed design and found 18 links in chains 0, 1,
5, 6 and 7 that ran through functional gates (the reset gate of a synchronizer's second flop, an MBIST
first-fail mux, a counter's adder). The shift simulation agreed: chains 0 and 1 corrupted the pattern and
chains 5, 6 and 7 stayed unknown to the end.

::

   FAIL scan chains: 18 links pass through logic, in chains 0, 1, 5, 6, 7

The stitching script joined the second flop of a grouped pair to its own D net instead of the previous
flop's output. With the link taken from the previous flop's QN, all 16 chains traced clean (858 to 859 flops,
0.12% apart) and shifted correctly in simulation.
