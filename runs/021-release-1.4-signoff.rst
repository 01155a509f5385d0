Run 021: margin-only hold repair, input delay cells and clock unit balance, whole sign-off from a clean clone
=============================================================================================================

Commit ac54b69 in a clean clone with the lock beside it: ``make signoff SIGNOFF_ARGS=--record THREADS=8 JOBS=8``.
The RTL and constraints are those of run 019. The flow changes are the four kept from the trials of run 020: hold
repair at the tree and global-route stages keeps only the 10 ps margin, the port buffer of each input that misses
hold becomes a delay cell where the input has the setup slack, the clock tree is balanced by units of registers at
the tree and ECO stages, and the test-control leaves take up to 32 loads.

The run took about 110 min in all (the sign-off run about 76 min of it). The layout stages gave the same
figures as trial F of run 020.

Verdict: ``SIGNOFF PASS wcb: 28 passed``; not applicable: frozen, antenna (the kit has no antenna rules), rebuilt,
levels, faults, and record, which wrote its 16 figures to ``runs/signoff.csv``. The lock was judged, 2 of 2. The
target itself ended with an error, since the two own clock checks failed, as in runs 015 to 019.

::

    PASS  lock 2/2, placement 4/4, size 2/2, design 14/14, structure 7/7, lvs 7/7, grid 7/7, crossings 13/13
    PASS  rtl 6/6, macros 7/7, routing 5/5, coverage 3/3, bench 16/16, equiv 6/6, parasitics 3/3, electrical 25/25
    PASS  corners 17/17, slack 96/96, power 4/4, gatesim 24/24, drc 3/3, ir 2/2, mutants 2/2, exceptions 3/3
    PASS  constrained 33/33, clocks 32/32, sdc 39/39, goals 3/3
    SIGNOFF PASS wcb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst slack by mode and corner (ps, from the sign-off report), over register, port, latch and asynchronous checks:

======== ======== ======= ======== ======= ======== =======
mode     SS setup SS hold TT setup TT hold FF setup FF hold
======== ======== ======= ======== ======= ======== =======
func     +46.4    +33.4   +247.6   +19.3   +327.3   +8.2
bist     +46.4    +33.4   +247.6   +19.3   +327.3   +8.2
shift    +615.9   +33.4   +690.9   +19.3   +733.7   +8.2
capture  +705.1   +33.4   +804.5   +19.3   +857.5   +8.2
======== ======== ======= ======== ======= ======== =======

TNS is 0 in every mode and corner. Other figures: DRC 0 (drc 3 of 3, routing 5 of 5, lvs 7 of 7), IR drop 1.88% on VDD
and 1.83% on VSS against 2.4% at 74.50 mW (clock 6.44 mW), gate-level simulation 24 of 24, mutants 28 of 30 and 20 of
20 (the same two survivors), coverage 99.2% of lines and 93.9% of branches, 8,404.4 um2 of cells by sign-off's count,
413,086 um of signal wire. The ``core_clk`` port registers lie within 8.0 ps of the mean arrival at SS in ``func``.
Sign-off's own clock skew figure (``clock_skew_ns``) read 43.2 ps against 42.4 ps in run 019. It is measured
differently from the project's figure, which is the spread of the latest arrivals over all clock pins.

The project's own checks on this layout all passed but the two clock targets: the floorplan and scan check (12 items),
the scan shift simulation of all 16 chains on the routed netlist, the four-state outputs on RTL and netlist, BIST
through the TAP on the routed netlist (003, 021, 401), SLVT share 8.8%, scan wire share 4.20%, the M7 band, ``tck``
within 2.0 ps of ``core_clk``, and the hand-off views (31 items). ``core_clk`` skew (23.8 ps against 20 ps) and
latest arrival (340.1 ps against 200 ps) failed, as listed in ``signoff/pending``.

Result
------

Run 019 against this run (``make figures``, ``make hold_cells``, ``make crossing``, ``make worst_paths``, sign-off):

============================================== ===================== =====================
figure                                         run 019               run 021
============================================== ===================== =====================
placed cells                                   55,716                54,090
  hold cells named by the repairs              2,485                 1,079
  clock tree                                   1,911                 1,915
  test control                                 898                   478
  setup repair                                 3,410                 3,457
hold cells, all (cells, area)                  2,985, 194.8 um2      1,612, 123.6 um2
  macro inputs (endpoints, cells)              847, 643              614, 525
  scan paths                                   524, 737              445, 463
  port inputs (531 of them port buffers)       763, 1,598            669, 614
  other functional paths and crossings         227, 7                48, 10
input port buffers made delay cells            0                     531
``core_clk`` skew, latest arrival at SS        33.7 ps, 324.6 ps     23.8 ps, 340.1 ps
``tck`` against ``core_clk``                   24.3 ps apart         2.0 ps apart
scan wire share of routed signal wire          4.24%                 4.20% (limit 5%)
M6 crossing, west and east column              1,067, 1,105 nets     1,059, 1,112 nets
worst setup at SS (``make worst_paths``)       +55.3 ps              +51.3 ps
worst hold at FF (``make worst_paths``)        +9.8 ps               +7.9 ps
worst setup at SS, worst hold at FF (sign-off) +52.9 ps, +11.6 ps     +46.4 ps, +8.2 ps
power at SS on the workload run (total, clock)  74.99 mW, 6.86 mW      74.50 mW, 6.44 mW
IR drop, VDD and VSS                           1.88%, 1.83%          1.88%, 1.83%
DRC                                            0                     0
============================================== ===================== =====================

The placed cells fell by 1,626, to 8.2% over the requirement's about 50,000. The skew fell by 9.9 ps and the latest
arrival rose by 15.5 ps.

Worst paths
-----------

From ``make worst_paths`` (ps). Cells include clock-to-output; launch and capture are the clock latencies.

::

    setup, func at SS
    startpoint                          endpoint                                     slack  cells  wires  launch capture
    u_egress.read_row[4]                u_order.propagate_start[47]                  51.3   966.7  8.1    320.1  266.5
    u_egress.read_row[4]                u_order.propagate_start[39]                  53.5   964.8  8.1    320.1  266.6
    u_egress.read_row[4]                u_order.propagate_start[41]                  62.9   954.4  8.8    320.1  266.2
    u_egress.read_row[4]                u_order.propagate_start[35]                  63.8   964.2  8.1    320.1  276.4
    u_egress.read_row[2]                u_order.propagate_start[45]                  68.4   939.4  10.4   315.4  276.0

    hold at FF, every mode
    u_match.gen_line[29].line_entry[1]   u_match.gen_line[28].line_entry[1]           7.9    42.0   0.0    152.9  182.7
    gen_entry[15].u_entry.mask_q[17]     gen_entry[20].u_entry.mask_q[26]             8.3    35.7   0.0    157.9  178.9
    gen_entry[30].u_entry.deadline_q[13] gen_entry[20].u_entry.deadline_q[13]         8.3    36.8   0.0    148.6  176.9
    gen_entry[15].u_entry.mask_q[38]     gen_entry[28].u_entry.mask_q[47]             8.7    38.0   0.1    155.5  179.4
    gen_entry[6].u_entry.deadline_q[0]   gen_entry[11].u_entry.stream[3]              8.7    36.5   0.0    149.1  177.0

The setup paths run from the drain's read row through the ordering tracker's propagation logic, 42 ps of clock in
their favour lost to a capturing register clocked early. The hold paths are scan links, each a single wire from one
flop to the next flop's scan input, between units that the balance left 15 to 24 ps apart. All five read under the
repairs' 10 ps margin in the project's own timing, where the ECO stage's timing left +9.2 ps, and sign-off read +8.2 ps
at FF against +11.6 ps in run 019. Next to try: charge
the scan order's steps by the units' balanced arrivals rather than by where the clock paths part, and bring the
latest units, the match-line gates with three buffer levels below them, down by building their subtrees two levels
deep.

Not checked
-----------

* The tree and global-route stages now repair hold only under the margin on estimated wires; how much of the ECO
  stage's 260 added cells the estimates could have placed earlier was not measured.
* The BIST, scan shift and four-state simulations run without delays.
