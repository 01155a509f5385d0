Run 022: the clock tree trimmed by size, whole sign-off from a clean clone
===========================================================================

Commit 73d220f in a clean clone with the lock beside it: ``make signoff SIGNOFF_ARGS=--record THREADS=8``. The
RTL, constraints, floorplan and placement flow are those of run 021. The change is a trim of the ``core_clk``
tree's buffers by size after the unit balance, at the tree and ECO stages, and an ECO stage that routes and
extracts the clock changes before it repairs the data paths.

Cause
-----

On the routed layout of run 021 (``make figures``; the registers' latest arrivals at SS on the extracted wires,
grouped by unit with a probe script that was not committed):

* the 438 units' mean arrivals spread from 317.0 to 338.8 ps, and the registers of one unit lie within 8.1 ps;
  if every unit mean sat on one value, the registers would be 10.9 ps apart;
* the balance's delay cells step by 3 to 12 ps above a first step of 17 ps (BUFx3 17.0, BUFx2 20.4, BUFx2 in LVT
  24.8, in RVT 32.3, HB2 44.0 ps ahead of a leaf at the ECO stage), so a unit up to about 8.5 ps early kept its gap,
  and the units later than the target (the 97% quantile, 330.0 ps at the ECO stage) could not be brought earlier;
* the latest units were clock gates with two or three buffer levels below them (entry 0's mask gate at 338.8 ps,
  match line 18 at 337.2 ps), the earliest also gated units (entry 40's mask gate at 317.0 ps).

Sizing one tree buffer in place on that layout moved its registers by finer steps both ways. For four leaf buffers
of 11 to 15 registers, against the BUFx12f in SLVT that the tree builder gives (ps, mean arrival at SS):

===================== =====================================
size                  change of the registers' mean arrival
===================== =====================================
BUFx6f, SLVT          -7.4 to -8.5 ps
BUFx8, SLVT           -4.7 to -5.9 ps
BUFx10, SLVT          -4.3 to -5.1 ps
BUFx16f, SLVT         +2.8 to +3.0 ps
BUFx24, SLVT          +7.8 to +8.2 ps
BUFx12f, LVT          +4.6 to +5.0 ps
BUFx12f, RVT          +12.8 to +14.0 ps
===================== =====================================

The smaller sizes are faster on these loads because the BUFx12f's larger input also loads its parent. A clock gate's
size moved its unit by 1.1 ps at most, and the gate in LVT or RVT by +3.6 to +4.3 and +9.8 to +11.8 ps (four
gates).

The trim
--------

A group is the registers on one net of the tree. The trim takes every tree buffer and every delay cell, from the root
down; buffers take the sizes BUFx6f to BUFx24 in SLVT and BUFx10, BUFx12f and BUFx16f in LVT and BUFx12f in RVT, and
delay cells the balance's ladder. First each takes the size that makes its latest group below earliest; the latest
group's mean arrival is then the target, the earliest that the tree reaches. Then, in two passes, each takes the size
that brings the mean arrival of its registers nearest the target without taking any group below it past the target.
Every size is measured in place, and none may raise the slew at the buffer's loads above 50 ps at SS or above their
present slew. The trim runs at SS in ``func`` in a layout session of its own, on a copy of the database with the
same wires: with the four modes at two corners loaded the timer took about 100 ms for each size, and 7 ms with the
port delays counted from the clock arrival, against under 1 ms without (a trim of 1,900 buffers tries some 57,000
sizes; it took 35 s at the tree stage and 38 s at the ECO stage of this run).

At the ECO stage the first trial (the trim, then the repairs, in one round) read +3.0 ps of hold at FF after its
repair and -1.8 ps in the project's own timing on the final layout, since hold was repaired on the wires of 1,148
buffers whose sizes and places had changed. The stage now routes and extracts the clock changes first and repairs
the data paths on those wires.

Trials
------

Each trial reran the tree stage to the end on the placement of run 021 and was judged with ``make figures``,
``make worst_paths`` and ``make hold_cells``:

=============================================== ============ ============= ==============
figure                                          run 021      trim, all     trim, SLVT
                                                             sizes         sizes only
=============================================== ============ ============= ==============
``core_clk`` skew at SS (limit 20 ps)           23.8 ps      14.9 ps       20.3 ps
latest arrival at SS (target 200 ps)            340.1 ps     312.1 ps      287.8 ps
worst setup at SS, own timing                   +51.3 ps     +38.2 ps      +18.5 ps
worst hold at FF, own timing                    +7.9 ps      +8.3 ps       +7.7 ps
placed cells                                    54,090       54,400        54,005
=============================================== ============ ============= ==============

The trial with SLVT sizes only (a buffer in LVT or RVT could take them too) reached 11 ps less latest arrival, but its
coarser steps left the skew over the limit and the tree stage's repair left less setup slack, so the trim keeps the
LVT and RVT sizes. The trials' trim sessions read the constraints with the port delays counted from the clock
arrival, which the committed trim session leaves out for speed; from the clean clone the same flow read 15.3 ps of
skew and 309.5 ps of latest arrival, with the same worst paths.

Verdict
-------

The run took about 101 min in all (the layout to GDS 18 min, the sign-off run about 75 min of it).

Verdict: ``SIGNOFF PASS wcb: 28 passed``; not applicable: frozen, antenna (the kit has no antenna rules), rebuilt,
levels, faults, and record, which wrote its 16 figures to ``runs/signoff.csv``. The lock was judged, 2 of 2. The
target itself ended with an error, since the own check of the latest clock arrival failed; the own skew check passed
for the first time.

::

    PASS  lock 2/2, placement 4/4, size 2/2, structure 7/7, design 14/14, grid 7/7, lvs 7/7, macros 7/7, equiv 6/6
    PASS  crossings 13/13, coverage 3/3, parasitics 3/3, bench 16/16, electrical 25/25, slack 96/96, corners 17/17
    PASS  routing 5/5, power 4/4, rtl 6/6, gatesim 24/24, drc 3/3, ir 2/2, mutants 2/2, exceptions 3/3, clocks 32/32
    PASS  constrained 33/33, sdc 39/39, goals 3/3
    SIGNOFF PASS wcb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst slack by mode and corner (ps, from the sign-off report), over register, port, latch and asynchronous checks:

======== ======== ======= ======== ======= ======== =======
mode     SS setup SS hold TT setup TT hold FF setup FF hold
======== ======== ======= ======== ======= ======== =======
func     +45.5    +26.5   +233.5   +12.9   +315.9   +8.7
bist     +45.5    +26.5   +233.5   +12.9   +315.9   +8.7
shift    +701.2   +26.5   +767.2   +12.9   +798.7   +8.7
capture  +701.2   +26.5   +801.1   +12.9   +854.5   +8.7
======== ======== ======= ======== ======= ======== =======

TNS is 0 in every mode and corner. Other figures: DRC 0 (drc 3 of 3, routing 5 of 5, lvs 7 of 7), IR drop 1.88% on VDD
and 1.82% on VSS against 2.4% at 74.12 mW (clock 6.08 mW), gate-level simulation 24 of 24, mutants 28 of 30 and 20 of
20 (the same two survivors), coverage 99.2% of lines and 93.9% of branches, 8,410.9 um2 of cells by sign-off's count,
414,706 um of signal wire. The ``core_clk`` port registers lie within 5.6 ps of the mean arrival at SS in ``func``
(8.0 ps in run 021), 13.7 ps at FF. Sign-off's own clock skew figure (``clock_skew_ns``) read 35.7 ps against 43.2 ps
in run 021, and its clock slew 24.2 ps at TT against the limit of 60 ps.

The project's own checks on this layout all passed but the latest clock arrival: the floorplan and scan check (12
items), the scan shift simulation of all 16 chains on the routed netlist, the four-state outputs on RTL and netlist,
BIST through the TAP on the routed netlist (003, 021, 401), SLVT share 6.8%, scan wire share 4.20%, the M7 band,
``core_clk`` skew 15.3 ps against 20 ps, ``tck`` within 10.6 ps of ``core_clk``, and the hand-off views (31 items).
The latest arrival, 309.5 ps against 200 ps, failed, as listed in ``signoff/pending``.

Result
------

Run 021 against this run (``make figures``, ``make hold_cells``, ``make crossing``, ``make worst_paths``, sign-off):

============================================== ===================== =====================
figure                                         run 021               run 022
============================================== ===================== =====================
``core_clk`` skew at SS (limit 20 ps)          23.8 ps               15.3 ps
``core_clk`` latest arrival at SS              340.1 ps              309.5 ps
``core_clk`` arrivals' spread at FF            28.4 ps               33.3 ps
``tck`` against ``core_clk``                   2.0 ps apart          10.6 ps apart
tree cells in LVT, in RVT                      25, 46                353, 277
placed cells                                   54,090                54,400
  hold cells named by the repairs              1,079                 1,098
  clock tree                                   1,915                 1,872
  setup repair                                 3,457                 3,857
hold cells, all (cells, area)                  1,612, 123.6 um2      1,620, 125.9 um2
  macro inputs (endpoints, cells)              614, 525              658, 564
  scan paths                                   445, 463              457, 471
  port inputs (port buffers made delay cells)  669, 614 (531)        654, 581 (522)
  other functional paths and crossings         48, 10                3, 4
scan wire share of routed signal wire          4.20%                 4.20% (limit 5%)
M6 crossing, west and east column              1,059, 1,112 nets     1,076, 1,132 nets
worst setup at SS (``make worst_paths``)       +51.3 ps              +38.2 ps
worst hold at FF (``make worst_paths``)        +7.9 ps               +8.3 ps
worst setup at SS, worst hold at FF (sign-off) +46.4 ps, +8.2 ps     +45.5 ps, +8.7 ps
power at SS on the workload run (total, clock)  74.50 mW, 6.44 mW      74.12 mW, 6.08 mW
IR drop, VDD and VSS                           1.88%, 1.83%          1.88%, 1.82%
DRC                                            0                     0
============================================== ===================== =====================

The skew fell by 8.5 ps, under the plan's 20 ps, and the latest arrival by 30.6 ps. The placed cells rose by 310,
mostly setup repair at the tree stage, and clock power fell by 0.36 mW.

Worst paths
-----------

From ``make worst_paths`` (ps). Cells include clock-to-output; launch and capture are the clock latencies.

::

    setup, func at SS
    startpoint                          endpoint                                     slack  cells  wires  launch capture
    rs_rsp_ready                        u_lookup.rs_req_ready                        38.2   565.7  9.4    309.9  264.6
    u_egress.read_row[0]                u_order.propagate_start[47]                  38.3   979.3  17.3   307.7  263.9
    u_egress.read_row[0]                u_order.propagate_start[39]                  42.0   976.7  17.3   307.7  264.4
    u_egress.read_row[2]                u_egress.data_credits[4]                     42.6   944.3  35.6   307.5  262.0
    u_egress.read_row[0]                u_order.propagate_start[35]                  42.6   976.3  17.3   307.7  264.8

    hold at FF, every mode
    u_ingress.store_data[413]           gen_entry[5].u_entry.mask_q[7]               8.3    40.5   0.5    163.6  197.7
    in_be[61]                           u_ingress.ingress_be[61]                     8.3    39.9   0.8    166.6  188.8
    u_ingress.store_data[84]            u_store.u_data1.u_macro                      8.3    77.5   7.0    165.6  203.2
    u_match.gen_line[17].line_entry[0]  u_match.gen_line[16].line_entry[0]           8.4    44.5   0.2    170.0  203.1
    u_match.gen_line[25].line_entry[37] u_match.gen_line[23].line_entry[32]          8.6    46.7   0.4    168.1  202.8

The setup paths are the drain's read row into the ordering tracker's propagation logic and one egress credit, as in
run 021, and one port input, ``rs_rsp_ready``, whose launch counts from the registers' mean clock arrival. On the
read-row paths the capturing register's clock at SS arrives 35 ps before the launching one's, after the derates and
the common path; with the latest arrival 30 ps lower, the two clock paths below their common point are shorter, yet
the read-row registers now sit among the latest groups. The hold paths are a data path into an entry's mask, a port
input, a macro write-data input and two scan links, each 1.4 to 1.7 ps under the repairs' 10 ps margin after the final
routing. Next to try: give the read-row registers an earlier clock group (the trim could take a per-group target where
a group's registers launch the worst setup paths), and balance the tree at FF too, since it now spreads 33.3 ps there
against 28.4 ps in run 021.

Not checked
-----------

* The trim balances at SS in ``func`` only. At FF the registers' arrivals spread over 33.3 ps (28.4 ps in run 021),
  since LVT and RVT sizes scale otherwise between the corners than SLVT; hold repair covers it, and the spread at FF
  is not a target of the plan.
* The per-size table above was measured on four leaf buffers and four gates of run 021's layout; the trim measures
  every size in place and does not rely on it.
* The BIST, scan shift and four-state simulations run without delays.
