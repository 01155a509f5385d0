Run 007: power grid and bump feed
=================================

Run 006 read a static drop of 9.20% on VDD and 8.29% on VSS against the 2.4% limit. The voltage map
(``ir/VDD.voltage.csv`` of the sign-off run) put the west third at about 4% and the M7 band at the
east edge at 8 to 9%. The workload power is about 60 to 74 mW on an 18,250 um2 core.

Causes, from the figures:

* Each bump fed its M9 straps at a single strap-wide square, so cells next to a bump already
  dropped 20 to 30 mV.
* M8 and M9 have the sheet resistance of M7 in the kit, so 1.6 um straps every 10 um spread the
  current poorly.
* The macros draw most of the current (about 6.5 mW each on the workload), and each was reached
  by only one or two thin M5 straps and an M7 strap every 10.8 um.
* The band, fed sideways on M6 from its west side only, adds about 5 to 6 mV, not the 1.9 mV
  first estimated.

Each step was judged by sign-off's own IR analysis on the routed layout with the supply wires
replaced by the new grid (about 2 minutes a step), then confirmed by a full rebuild and
``signoff run --only power,ir``.

===== ================================================================== ======= =======
step  change                                                             VDD %   VSS %
===== ================================================================== ======= =======
r0    run 006 grid                                                       9.20    8.29
e1    each pad joins every strap of its net over the whole overlap       5.79    6.01
e2    e1 with M8 and M9 at 2.0 um wide, 1.0 um apart, 6.0 um pitch       4.18    4.30
e3a   e2 with M7 at 5.4 um pitch                                         3.59    3.48
e3b   e2 with M5 at 2.7 um pitch                                         3.98    3.96
e3c   e2 with M7 at 5.4 um and M5 at 2.7 um                              2.79    2.82
f1    e3c with M6 0.416 um wide (crossing 47% of the free M6 tracks)     2.41    2.48
f2    e3c with M6 0.544 um wide (crossing 50%, the R8 bound, not taken)  2.38    2.31
g1    f1 with M5 at 2.16 um pitch                                        2.42    2.45
g2    f1 with M5 0.216 um wide at 2.16 um pitch                          2.30    2.28
full  g2 rebuilt from the floorplan, sign-off power and ir, 74.0 mW      2.30    2.20
===== ================================================================== ======= =======

The worst points stay at the band's east edge (VDD at x 116.2, y 17.0 um). The margin is 0.1% on
VDD. The next step would be a band fed from both sides, which needs the macro columns moved east;
it was not tried. The rebuilt layout routed with no DRC violation, and its repaired slack was
+54.3 ps setup at SS and +15.5 ps hold at FF (``eco.rpt``).
