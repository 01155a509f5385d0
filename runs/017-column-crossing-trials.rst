Run 017: trials against the M6 crossing over the macro columns
==============================================================

The plan budgets about 950 east-west wires over a macro column, on M6 alone, at most half of its free tracks. Run 015
read 1,078 nets over the west column (54.7% of the free M6 tracks) and 1,106 over the east column. These trials started
from run 015's netlist and databases (commit bac8880), with copies of the flow scripts, at 4 threads. Each was judged
at global route, from the route guides of ``8_route_global.odb``. None was routed, so none has a DRC or sign-off result.

Crossing nets by class
----------------------

The crossing nets of the routed run 015 layout (the same sets as ``make crossing``) were classed by the registers, ports
and macro pins in their fan-in and fan-out cones. A net takes the first class that fits. "Once" counts a chain of
buffers and inverters as one net.

============================================================== ====== ====== =========== ===========
class                                                          west   east   west, once  east, once
============================================================== ====== ====== =========== ===========
write data into the east column (I2 register, BIST mux)        97     307    87          235
write pipeline between the I0, I1 and I2 registers             201    196    181         178
read data of the west column to D2 and BIST                    205    169    205         169
read data of the east column to D2 and BIST                    0      177    0           177
drain select (eligible, issued, ``read_row``, credits)         140    59     120         49
write match results to the entries and the ordering tracker    126    53     100         49
byte masks and mask macro data                                 102    39     100         28
write request fields (valid, line, stream, row)                47     24     46          24
lookup (line, match results, tails, wait slots)                45     24     44          24
entry state and ordering tracker split over the column         51     1      50          1
write data into the west column                                20     18     16          15
macro rows and enables                                         21     17     15          14
scan-enable tree                                               16     12     1           1
clock tree                                                     3      6      1           1
scan chains                                                    3      3      3           3
BIST, TAP and status                                           1      1      1           1
total                                                          1,078  1,106  962         964
============================================================== ====== ====== =========== ===========

The causes that the layout could remove:

* The east column's pins face west into the blocked channel between the columns, and the placer put the BIST muxes of
  the east column's write data, their hold cells and about 320 ``store_data``, ``write_data`` and ``ingress_data``
  registers east of the east column. Such a path crosses the west column once and the east column twice
  (``store_data[506]`` at x 33.9 um, its mux at x 78.3 um, the ``u_data7`` pin at x 65.7 um).
* Buffer trees split one net into several crossings: 116 extra segments over the west column and 142 over the east.
* The ordering tracker is split across the columns: 303 of 312 ``u_order.stream_pred`` registers are east of them, the
  52 ``u_egress.drain_start`` registers and the entries west.
* Each data macro's 64 write-mask pins are driven by eight nets, one per byte, as the plan states. Repair buffers
  split the east column's 32 into 48.

Trials
------

The guides of the base database give 1,066 and 1,128 nets against 1,078 and 1,106 on the routed wires of the same
run, so only net counts compare between the two. Setup is the worst func slack at SS after the stage's repairs;
overflow counts global-route edges over the adjusted capacity.

==== ======================================================== ================ ====== ====== ========= ========
run  change                                                   stages rerun     west   east   setup     overflow
==== ======================================================== ================ ====== ====== ========= ========
base run 015's flow                                           global route     1,066  1,128  +19.7 ps  5
a1   cells moved to the side of their connections             global route     1,064  1,057  -2.9 ps   4
a2   the same, by chains of cells, with an 80 ps slack guard  global route     1,050  986    +27.7 ps  1
a4   a2, and registers moved after global placement           from placement   1,033  985    +5.0 ps   1
a6   a2, and the write path moved west after placement        from placement   1,019  697    +15.3 ps  7
a7   a6 and a4 together                                       from placement   996    671    +1.2 ps   20
==== ======================================================== ================ ====== ====== ========= ========

* a2 held or improved every mode, with FF hold unchanged at +11.4 ps and 327 more cells (227 of them hold cells, for
  the shorter write-path wires).
* a6 took the east column's write data from 305 crossing nets to 3, and the east column under the budget, but lost
  4.4 ps of setup and added 533 hold cells.
* a7 missed hold at FF by 1.9 ps.
* A fence region for the write path stopped detailed placement (DPL-0036), since it kept every other cell out of the
  west rows. A trial without register spreading gave run 015's placement again.

Result
------

Three different trials (cells moved at global route, registers moved at placement, the write path moved west) leave the
west column at 1,019 nets at best with timing met (996 with a hold miss) against the plan's 950. Its read data (205 nets), the write pipeline (about 200) and
the ordering tracker's links (about 360 with the match results and drain select) must cross it as the floorplan puts
the entry array west and the egress east. The row ``column_crossing`` stays in ``signoff/pending`` under the
three-attempt rule. No trial was taken into the flow: a2 helps the east column only and costs 327 cells, and a6
costs setup and hold cells and overflows more.

Not checked
-----------

* No trial was routed, and none has a DRC, extraction or sign-off result.
* No second placement seed was run, so the spread of these figures from seed to seed is not known.
* The ordering tracker's split was not attacked directly.
