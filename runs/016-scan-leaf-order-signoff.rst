Run 016: scan order by clock leaf, whole sign-off from a clean clone
====================================================================

Commit e67f23b in a clean clone with the lock beside it: ``make signoff SIGNOFF_ARGS=--record THREADS=8 JOBS=8``.
The RTL, constraints and netlist are those of run 015 (the synthesized netlist is identical). The only change is in
the flow: once the clock tree is built, each run of a chain between its lockup latches is put in order again by clock
leaf. The same commit built in the working build folder gave the same chain order and cell counts as this run, and the
reports of ``make hold_cells`` and ``make worst_paths`` below come from that copy.

A first attempt was cut off by a restart of the machine during the sign-off run; the run below started again from
an empty build folder in a fresh clone of the same commit, and took 115 min in all (the sign-off run about 80 min of
it).

Verdict: ``SIGNOFF PASS wcb: 28 passed``; not applicable: frozen, antenna (the kit has no antenna rules), rebuilt,
levels, faults, and record, which wrote its 16 figures to ``runs/signoff.csv``. The lock was judged, 2 of 2. The
target itself ended with an error, since the two own clock checks failed, as in run 015.

::

    PASS  lock 2/2, placement 4/4, size 2/2, design 14/14, structure 7/7, grid 7/7, equiv 6/6, lvs 7/7
    PASS  crossings 13/13, macros 7/7, rtl 6/6, routing 5/5, parasitics 3/3, electrical 25/25, slack 96/96, corners 17/17
    PASS  coverage 3/3, bench 16/16, power 4/4, gatesim 24/24, drc 3/3, ir 2/2, mutants 2/2
    PASS  exceptions 3/3, constrained 33/33, clocks 32/32, sdc 39/39, goals 3/3
    SIGNOFF PASS wcb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst slack by mode and corner (ps, from the sign-off report), over register, port, latch and asynchronous checks:

======== ======== ======= ======== ======= ======== =======
mode     SS setup SS hold TT setup TT hold FF setup FF hold
======== ======== ======= ======== ======= ======== =======
func     +46.3    +41.0   +217.3   +28.0   +304.2   +16.1
bist     +46.3    +41.0   +217.3   +28.0   +304.2   +16.1
shift    +699.8   +41.0   +761.5   +28.0   +797.5   +16.1
capture  +707.5   +41.0   +805.3   +28.0   +857.4   +16.1
======== ======== ======= ======== ======= ======== =======

TNS is 0 in every mode and corner. The worst shift path now runs from ``scan_en`` to the falling-edge ``tdo`` flop.
Other figures: DRC 0 (drc 3 of 3, routing 5 of 5, lvs 7 of 7), IR drop 1.88% on VDD and 1.83% on VSS against 2.4% at
75.04 mW (clock 6.86 mW), gate-level simulation 24 of 24, mutants 28 of 30 and 20 of 20 (the same two survivors),
coverage 99.2% of lines and 93.9% of branches, 8,558.5 um2 of cells by sign-off's count, 415,628 um of signal wire.
Sign-off read 42.4 ps of clock skew, and the port registers within 10.5 ps of the mean arrival at SS in ``func``.

The project's own checks on this layout all passed but the two clock targets: the floorplan and scan check (12 items),
the scan shift simulation of all 16 chains on the routed netlist, the four-state outputs on RTL and netlist, BIST
through the TAP on the routed netlist (003, 021, 401), SLVT share, scan wire share, the M7 band, ``tck`` within 25.9 ps
of ``core_clk``, and the hand-off views. ``core_clk`` skew (34.9 ps against 20 ps) and latest arrival (325.1 ps
against 200 ps) failed, as listed in ``signoff/pending``.

Cause
-----

Scan paths were the largest class of hold cells in run 015: 2,734 of 4,939 cells, on 2,155 scan inputs. The chains
were stitched by location after global placement, before any tree existed, so 4,736 of the 11,052 links between two
flops of a chain ran from one clock leaf to another. Such a path is one wire from QN to SI, and the skew between two
leaves (up to 35 ps) decides its hold slack. A probe on run 015's tree before timing repair, in the shift mode at FF,
read every link within one leaf at +18.8 ps or more (median +25.3 ps), and 772 of the links between leaves under the
10 ps margin of the hold repair.

Fix
---

``flow/scan_leaf_order.tcl`` runs in the tree stage after the clock delay balance and before timing repair. It traces
each chain in the database from its scan input port, through buffers, inverter pairs, scan muxes and lockup latches,
and splits it at the lockup latches. Each run whose flops all take the rising edge of ``core_clk`` keeps its first and
last flop; the flops between are ordered again by nearest neighbour with a step to another leaf charged as 10 um of
wire, and then shortened by the 2-opt and Or-opt moves of the stitch. The scan inputs are connected again, buffers
left without a load are removed, and the chain order file is written anew from the database. Lockup latches, chain
lengths and chain ends stay as stitched, so the floorplan check and the scan shift simulation apply unchanged.

The charge was chosen from a probe on run 015's tree (links under the 10 ps margin, links between leaves, scan wire):

====== ================= ====================== ============
charge links under 10 ps  links between leaves   scan wire um
====== ================= ====================== ============
0      767               4,710                  12,183
5      345               2,359                  15,992
10     314               2,252                  16,888
30     326               2,228                  17,308
====== ================= ====================== ============

Result
------

Same netlist and placement, run 015 against this run (``make hold_cells``, ``make figures``, sign-off):

============================================== ===================== =====================
figure                                         run 015               run 016
============================================== ===================== =====================
links between leaves                           4,736                 2,252
hold cells, all (cells, area)                  4,939, 310.7 um2      3,987, 254.8 um2
  scan paths (endpoints, cells)                2,155, 2,734          1,119, 1,587
  port inputs                                  721, 1,556            772, 1,742
  macro inputs                                 816, 646              831, 646
  other functional paths                       6, 3                  31, 12
hold cells named by the repairs                4,441                 3,486
setup repair cells                             3,608                 3,668
placed cells                                   58,118                57,065
scan wire share of routed signal wire          3.27%                 4.15% (limit 5%)
``core_clk`` skew, latest arrival at SS        35.5 ps, 327.9 ps     34.9 ps, 325.1 ps
power at SS on the workload run (total, clock)  74.95 mW, 6.86 mW      75.04 mW, 6.86 mW
worst setup at SS, worst hold at FF (sign-off) +42.8 ps, +15.0 ps     +46.3 ps, +16.1 ps
IR drop, VDD and VSS                           1.88%, 1.83%          1.88%, 1.83%
DRC                                            0                     0
============================================== ===================== =====================

The scan class fell by 1,147 cells and the placed cells by 1,053, to 14.1% over the requirement's about 50,000. The
port-input class is now the largest. Its registers take data 0 ps after the mean clock arrival (the plan's minimum
input delay), so each one clocked later than the mean needs delay cells up to the 10 ps repair margin. Clocking the
leaves of the port-input registers earlier would remove most of them, but it widens the skew that the plan holds to
20 ps; it was not tried.

Worst paths
-----------

From ``make worst_paths`` (ps). Cells include clock-to-output; launch and capture are the clock latencies.

::

    setup, func at SS
    startpoint                          endpoint                                 slack  cells  wires  launch capture
    rs_rsp_ready                        u_lookup.rs_req_ready                    50.2   546.7  7.5    302.8  253.6
    u_egress.read_row[3]                u_order.capacity_start[43]               53.4   944.4  7.7    306.9  257.1
    u_egress.read_row[2]                u_order.capacity_start[29]               56.9   960.7  11.4   306.8  257.2
    gen_entry[30].u_entry.valid         u_order.propagate_start[50]              57.2   980.1  14.1   297.4  268.8
    u_egress.read_row[2]                u_order.capacity_start[45]               57.9   959.6  11.4   306.8  257.2

    hold at FF, every mode
    u_ingress.ingress_data[368]         u_ingress.store_be[60]                   15.1   34.1   0.0    145.6  169.4
    u_ingress.write_data[2]             u_ingress.write_data[1]                  15.5   33.8   0.0    146.4  169.2
    u_ingress.store_data[486]           u_ingress.write_data[463]                15.7   34.0   0.0    141.4  164.2
    u_ingress.ingress_data[345]         u_ingress.ingress_data[346]              15.7   34.4   0.0    144.5  168.0
    u_ingress.store_data[280]           u_ingress.store_data[286]                15.8   33.8   0.0    145.4  169.3

The setup paths are logic-bound and lose 38 to 49 ps to the later clock of the egress and lookup registers that
launch them. The hold paths are scan links in the ingress, whose capturing flop is clocked about 6 ps after the launching one once
the common clock path's derate is credited (the latencies above carry the 5% derate of each side). They meet the
repairs' margin and no more. Next to try: clock the egress registers of the drain select no later than the ordering tracker's,
and order the remaining steps between leaves from the later leaf to the earlier one.

Not checked
-----------

* The charge of 10 um was chosen on run 015's tree before repair, not from routed runs at each value.
* The ordering does not prefer a step from a later leaf to an earlier one.
* The BIST, scan shift and four-state simulations run without delays.
