Run 005: scan chain order
=========================

The own layout figures read the scan-chain nets at 5.54% of the signal wirelength on the placed
design (19,280 of 347,825 um of half-perimeter), over the 5% limit. The chains were cut as
vertical strips 3 um wide and walked in a fixed direction, so each chain zigzagged across the
whole core height many times.

The stitch now gives each chain one strip of equal flop count, from the west, runs it north through
one half of the strip and back south through the other, so that both ends sit near its south-edge
ports, and shortens it with 2-opt and Or-opt moves over the eight nearest neighbours. A step
between clock branches is charged 20 um in the search, so a chain crosses branches only where its
strip forces it. The ``tck`` flops end chain 10 behind a lockup latch, with the falling-edge
``tdo`` flop last.

=================================== ================== ==================
figure                              before             after
=================================== ================== ==================
scan wirelength, placed estimate    5.54%              3.49%
chain lengths                       16 x 694           16 x 694
lockup latches                      4                  34
func worst slack, SS, placed        +58.2 ps           +59.4 ps
=================================== ================== ==================

The share on the routed layout is still to be read from the routed DEF; the half-perimeter
estimate leaves out detours.

The same change gave lockup and scan mux outputs net names apart from their instances, since
Verilator refuses an instance and a net of one name, which the gate-level simulation needs.
