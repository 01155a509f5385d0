Run 018: scan steps charged by where the clock paths part, whole sign-off from a clean clone
============================================================================================

Commit 1507fd3 in a clean clone with the lock beside it: ``make signoff SIGNOFF_ARGS=--record THREADS=8 JOBS=8``.
The RTL, constraints and netlist are those of runs 015 and 016. The only change is in the leaf order of the chains
after the tree (run 016): a step between two leaves is charged only where the clock paths of its registers part more
than three nets above the leaves, instead of at every change of leaf.

The run took about 90 min in all (the sign-off run about 65 min of it).

Verdict: ``SIGNOFF PASS wcb: 28 passed``; not applicable: frozen, antenna (the kit has no antenna rules), rebuilt,
levels, faults, and record, which wrote its 16 figures to ``runs/signoff.csv``. The lock was judged, 2 of 2. The
target itself ended with an error, since the two own clock checks failed, as in runs 015 and 016.

::

    PASS  lock 2/2, placement 4/4, design 14/14, size 2/2, structure 7/7, grid 7/7, lvs 7/7, macros 7/7
    PASS  equiv 6/6, parasitics 3/3, electrical 25/25, corners 17/17, slack 96/96, bench 16/16, crossings 13/13
    PASS  power 4/4, rtl 6/6, ir 2/2, routing 5/5, coverage 3/3, gatesim 24/24, drc 3/3, mutants 2/2
    PASS  exceptions 3/3, constrained 33/33, clocks 32/32, sdc 39/39, goals 3/3
    SIGNOFF PASS wcb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst slack by mode and corner (ps, from the sign-off report), over register, port, latch and asynchronous checks:

======== ======== ======= ======== ======= ======== =======
mode     SS setup SS hold TT setup TT hold FF setup FF hold
======== ======== ======= ======== ======= ======== =======
func     +52.9    +36.8   +219.0   +29.3   +304.4   +16.1
bist     +52.9    +36.8   +219.0   +29.3   +304.4   +16.1
shift    +675.0   +36.8   +764.9   +29.3   +799.9   +16.1
capture  +675.0   +36.8   +782.6   +29.3   +841.5   +16.1
======== ======== ======= ======== ======= ======== =======

TNS is 0 in every mode and corner. Other figures: DRC 0 (drc 3 of 3, routing 5 of 5, lvs 7 of 7), IR drop 1.88% on
VDD and 1.83% on VSS against 2.4% at 75.03 mW (clock 6.86 mW), gate-level simulation 24 of 24, mutants 28 of 30 and 20
of 20 (the same two survivors), coverage 99.2% of lines and 93.9% of branches, 8,518.4 um2 of cells by sign-off's
count, 415,730 um of signal wire. Sign-off read 42.4 ps of clock skew, and the ``core_clk`` port registers within
8.2 ps of the mean arrival at SS in ``func``.

The project's own checks on this layout all passed but the two clock targets: the floorplan and scan check (12 items),
the scan shift simulation of all 16 chains on the routed netlist, the four-state outputs on RTL and netlist, BIST
through the TAP on the routed netlist (003, 021, 401), SLVT share 7.7%, scan wire share 4.28%, the M7 band, ``tck``
within 24.4 ps of ``core_clk``, and the hand-off views (31 items). ``core_clk`` skew (33.7 ps against 20 ps) and latest
arrival (324.5 ps against 200 ps) failed, as listed in ``signoff/pending``.

The working build folder, which ran the stages from the tree on from run 016's placement, wrote the same final DEF as
this run (the same checksum), so the reports of ``make hold_cells``, ``make worst_paths`` and ``make crossing`` below
come from that copy.

Cause
-----

After run 016, 1,587 hold cells still served 1,119 scan endpoints. A probe on run 016's routed layout timed the
10,004 links from a flop's output to the next flop's scan input in the shift mode at FF, on the extracted parasitics
of the ECO stage, and sorted them by the number of clock nets above the leaves at which the launching and capturing
clock paths meet (0: one leaf; the larger of the two counts where they differ). The slack is read with the hold cells
on the link bypassed:

======= ====== ======================= ========= ================ ==========
levels  links  bypassed slack, median  minimum   links with cells hold cells
======= ====== ======================= ========= ================ ==========
0       7,891  +26.2 ps                +21.3 ps  0                0
1       176    +23.9                   +20.9     0                0
2       207    +19.7                   +12.4     8                8
3       131    +20.8                   +8.7      35               35
4       246    +21.2                   +4.5      86               87
5       637    +14.3                   -3.9      386              439
6       306    +10.9                   -1.5      240              296
8       223    +9.5                    -11.5     168              342
9       186    +6.6                    -7.8      178              331
======= ====== ======================= ========= ================ ==========

(One link at level 7 runs between the two clocks and is left out.) The leaves themselves are balanced: on one such
link the launching and capturing clock pins arrive within 3 ps of each other at FF, yet the hold check takes the
capturing clock 29 ps later, of which the common path's credit returns 14 ps. The rest comes from timing the two
paths below the point where they part early and late (the derate of each side, and slews). Run 016 charged every change of leaf alike, so a step between two leaves of
one parent cost as much as a step across the tree, and 1,599 links still parted four or more levels up.

Fix
---

``flow/scan_leaf_order.tcl`` traces each register's clock path from its leaf through buffers, inverters and clock gates
to the root, and charges a step 10 um of wire (``scan_leaf_penalty``, as before) only where the two paths part more
than three nets above the leaves (``scan_leaf_common_levels``). Steps between near leaves are free, so the order
can take them instead of far ones. Everything else is as in run 016.

Judged first on run 016's placement in the working build folder, running the stages from the tree on at 8 threads:
far steps 1,114 against 1,599, named hold cells 3,108 against 3,486, and the setup slack at SS after the ECO stage
+44.1 ps against +35.2 ps.

Result
------

Same netlist and placement, run 016 against this run (``make hold_cells``, ``make figures``, ``make crossing``,
sign-off):

============================================== ===================== =====================
figure                                         run 016               run 018
============================================== ===================== =====================
links whose clock paths part over three levels 1,599 (probe)         1,114
scan wire length, ordering estimate            16,888 um             17,620 um
hold cells, all (cells, area)                  3,987, 254.8 um2      3,610, 231.3 um2
  scan paths (endpoints, cells)                1,119, 1,587          830, 1,129
  port inputs                                  772, 1,742            772, 1,829
  macro inputs                                 831, 646              847, 644
  other functional paths                       31, 12                231, 8
hold cells named by the repairs                3,486                 3,108
setup repair cells                             3,668                 3,410
placed cells                                   57,065                56,339
synthesized cells left after repair            44,454                44,366
scan wire share of routed signal wire          4.15%                 4.28% (limit 5%)
``core_clk`` skew, latest arrival at SS        34.9 ps, 325.1 ps     33.7 ps, 324.5 ps
``tck`` against ``core_clk``                   299.2 ps, 25.9 apart  300.2 ps, 24.4 apart
M6 crossing, west and east column              1,068, 1,123 nets     1,067, 1,105 nets
power at SS on the workload run (total, clock)  75.04 mW, 6.86 mW      75.03 mW, 6.86 mW
worst setup at SS, worst hold at FF (sign-off) +46.3 ps, +16.1 ps     +52.9 ps, +16.1 ps
IR drop, VDD and VSS                           1.88%, 1.83%          1.88%, 1.83%
DRC                                            0                     0
============================================== ===================== =====================

The scan class fell by 458 cells, and setup repair needed 258 cells fewer, so the placed cells fell by 726, to 12.7%
over the requirement's about 50,000. The port-input class grew by 87 cells and is the largest by far; its cause is
unchanged (run 016).

Worst paths
-----------

From ``make worst_paths`` (ps). Cells include clock-to-output; launch and capture are the clock latencies.

::

    setup, func at SS
    startpoint                          endpoint                                     slack  cells  wires  launch capture
    rs_rsp_ready                        u_lookup.rs_req_ready                        55.3   544.0  5.0    302.3  252.7
    u_egress.read_row[0]                gen_entry[22].u_entry.flush_request          60.7   934.8  9.4    307.9  256.5
    u_egress.read_row[1]                gen_entry[19].u_entry.flush_request          61.0   931.6  12.6   307.8  256.9
    u_egress.read_row[0]                gen_entry[6].u_entry.flush_request           61.1   934.3  9.4    307.9  256.4
    u_egress.read_row[0]                gen_entry[38].u_entry.flush_request          61.4   935.4  9.1    307.9  257.2

    hold at FF, every mode
    u_ingress.write_data[355]           u_ingress.write_data[351]                    15.3   34.1   0.0    144.0  167.6
    gen_entry[30].u_entry.stream[3]     u_ingress.write_stream[2]                    15.4   40.3   0.0    134.5  167.4
    u_ingress.write_data[2]             u_ingress.write_data[1]                      15.5   33.8   0.0    146.8  169.6
    u_ingress.ingress_data[344]         u_ingress.ingress_data[343]                  15.5   34.0   0.0    144.1  167.3
    u_ingress.ingress_data[329]         u_ingress.ingress_data[326]                  15.6   34.1   0.0    145.2  168.5

The first setup path is the lookup's response handshake: an input port with 390 ps of outside delay through about
545 ps of cells to a register whose clock arrives about 50 ps before the reference of the port delays. The others run
from the drain select's ``read_row`` registers, clocked about 50 ps after the entries that capture them, through the
match and flush logic of the entries. The hold paths are scan links
inside the ingress, within one leaf or between near leaves, with no hold cell and no wire delay to speak of; they
meet the repairs' 10 ps margin and no more. Next to try: the port-input hold class, by an earlier clock for the port
registers within the skew that the plan allows, or by a minimum input delay agreed with the die.

Not checked
-----------

* The limit of three levels and the charge of 10 um come from the probe of run 016 above, not from routed runs at
  other values.
* The probe reads the shift mode at FF only; the other modes time the same links alike, and the sign-off run judges
  them all.
* Hold cells are added at the tree, global route and ECO stages, and none is taken out later. In run 016, 419 scan
  links had hold cells from the ECO stage alone although the timer read them at 10.8 ps or more in shift at FF before
  that stage, above the repairs' 10 ps margin; the cause inside the repair was not traced.
* The BIST, scan shift and four-state simulations run without delays.
