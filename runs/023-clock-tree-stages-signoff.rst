Run 023: the clock tree without single-load stages, whole sign-off from a clean clone
======================================================================================

Commit 4d33bc3 in a clean clone with the lock beside it: ``make signoff SIGNOFF_ARGS=--record THREADS=8``. The
RTL, constraints, floorplan and placement flow are those of run 022. The changes are in the ``core_clk`` tree: the
builder's buffers that drive a single buffer or gate are taken out, and the trim sizes the tree for speed before the
unit balance chooses its delay cells, sizes the clock gates too, chooses among more buffer sizes, and judges a size
by the groups below the cell's driver as well as its own.

Cause
-----

On run 022's layout the latest registers (``make figures``: 309.5 ps at SS) came in through twelve cell stages. The
clock path of one of them, from a probe script on the final database with the SS extraction of the hand-off views
(ps at each cell's output; fo is the cell's load count):

::

    clock_root                            BUFx12f SLVT   30.0  fo 1
    clkbuf_0_clock_root_out               BUFx12f SLVT   60.6  fo 4
    clkbuf_leaf_0_clock_root_out          BUFx6f  RVT    97.0  fo 1
    clock_branch_0                        BUFx10  SLVT  116.5  fo 1
    clkbuf_0_clock_branch_0_out           BUFx16f SLVT  138.9  fo 5
    clkbuf_2_4__f_clock_branch_0_out      BUFx6f  SLVT  170.2  fo 8
    clkbuf_leaf_26_clock_branch_0_out     BUFx10  SLVT  201.6  fo 5
    clock_balance_2110458                 BUFx3   SLVT  229.6  fo 1
    gen_entry[45]...u_allocate_gate.u_icg ICGx5p33DC    247.9  fo 1
    clkbuf_0__011726_                     BUFx16f SLVT  266.8  fo 1
    clkbuf_1_0__f__011726_                BUFx12f SLVT  290.4  fo 4
    clkbuf_leaf_3__011726_                BUFx12f SLVT  311.6  fo 6

Four of the twelve stages drive one load each. The tree builder runs once for each gate, each branch and the root,
and each run starts from a root buffer of its own, so a gate, a branch buffer or the root drives one buffer, which
drives the rest. On the tree-stage database of run 022, with estimated wires, every buffer sized for speed and the
delay cells taken out, the latest group of registers arrived at 287.7 ps; with the 306 buffers that drove one load
taken out as well, at 247.9 ps (median 213.3 ps, against 267.7 ps).

Changes
-------

* After the builder, every ``core_clk`` buffer whose input net has no other load and whose driver is a buffer or gate
  of the tree is taken out, and its loads move to its input net. Where it is a region branch buffer, the builder's
  buffer ahead of it goes instead. The tree stage of this run took out 267.
* The trim works in two phases: every buffer, gate and delay cell is first sized for speed, then the unit balance
  chooses its delay cells on those sizes, and then the trim sizes toward the latest group's mean arrival. The tree
  stage and the ECO stage each run both phases in a session of their own, with the balance between them.
* The trim may now size the clock gates (``ICGx2p67DC`` to ``ICGx8DC`` in SLVT, LVT and RVT) and chooses among 22
  buffer sizes (``BUFx4`` to ``BUFx24`` in SLVT, LVT and RVT) instead of 10. ``BUFx4``, ``BUFx8`` and ``BUFx12`` in
  RVT bring a leaf's registers in up to 16 ps later than the ``BUFx12f`` in RVT that was the slowest size before.
* A size is refused if it takes any group past the target below the cell that drives the cell being sized, not only
  below the cell itself: a new input load moves the cell's siblings too, which had left groups up to 6 ps past the
  target at the tree stage.

Trials
------

Trials A to D reran the tree stage to the end on the placement of run 022 and were judged with ``make figures`` on the
routed layout; the trim's figures are those of its ECO stage (target, and the spread of the group means after it):

=================================== ============= ============= ============= ============= =============
figure                              run 022       A             B             C (kept)      D
=================================== ============= ============= ============= ============= =============
``core_clk`` skew (limit 20 ps)     15.3 ps       26.1 ps       30.4 ps       13.2 ps       19.8 ps
latest arrival (target 200 ps)      309.5 ps      253.3 ps      251.2 ps      247.1 ps      246.1 ps
trim target at the ECO stage        302.5 ps      247.5 ps      245.8 ps      243.0 ps      239.6 ps
group means after the trim          296.8-305.6   228.8-251.9   224.8-250.7   234.7-243.1   226.2-239.8
worst setup at SS, ECO stage        +40.1 ps      +35.4 ps      +41.7 ps      +31.5 ps      +35.9 ps
worst hold at FF, ECO stage         +10.1 ps      +10.1 ps      +10.1 ps      +10.1 ps      +10.1 ps
SLVT share                          6.8%          7.7%          7.9%          4.7%          7.6%
=================================== ============= ============= ============= ============= =============

* A: the single-load stages taken out, the trim as in run 022. The latest arrival fell by 56 ps, but the skew rose
  to 26.1 ps. The earliest groups (229.4 to 240.4 ps against a target of 247.5 ps) hung below gates whose leaf
  buffers already had the slowest size that the trim offered (``BUFx12f`` in RVT), and with every buffer at its
  fastest the latest groups came through delay cells of about 24 ps that the balance had chosen on the builder's
  sizes, before the trim made the tree fast; the trim can slow a group but not bring it earlier.
* B: A, with the trim sizing for speed before the balance and 22 buffer sizes. The two earliest groups (225.4 and
  227.7 ps) were two allocation gates that drive their 20 registers directly: no buffer below them to size, and the
  balance's gate ladder steps from 45.5 to 67.7 ps.
* C: B, with the gates sized too and the siblings' groups counted. Kept.
* D: C, with the balance aiming each unit's latest group rather than its mean at the target. It gained 1 ps of
  latest arrival and lost 6.6 ps of skew; not kept.
* E: C, with leaves of up to 40 registers within 40 um for the builder (24 and 30 um in C), to save a level. It was
  judged at the tree stage and stopped there: with every buffer at its fastest the latest group arrived at 254.3 ps
  against 246.7 ps in C, and the tree stage's own clock report read 30.1 ps of skew against 13.2 ps (estimated
  wires, 11,023 registers); the larger leaves are slower, and the builder kept its depth.

Verdict
-------

The run took about 103 min in all: synthesis and the layout to GDS 22 min, the own checks and views 10 min, and
the sign-off run 70 min.

Verdict: ``SIGNOFF PASS wcb: 28 passed``; not applicable: frozen, antenna (the kit has no antenna rules), rebuilt,
levels, faults, and record, which wrote its 16 figures to ``runs/signoff.csv``. The lock was judged, 2 of 2. The
target itself ended with an error, since the own check of the latest clock arrival failed.

::

    PASS  lock 2/2, placement 4/4, size 2/2, design 14/14, structure 7/7, grid 7/7, macros 7/7, lvs 7/7, rtl 6/6
    PASS  equiv 6/6, crossings 13/13, parasitics 3/3, electrical 25/25, corners 17/17, slack 96/96, coverage 3/3
    PASS  bench 16/16, power 4/4, routing 5/5, ir 2/2, gatesim 24/24, drc 3/3, mutants 2/2, exceptions 3/3
    PASS  clocks 32/32, constrained 33/33, sdc 39/39, goals 3/3
    SIGNOFF PASS wcb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst slack by mode and corner (ps, from the sign-off report), over register, port, latch and asynchronous checks:

======== ======== ======= ======== ======= ======== =======
mode     SS setup SS hold TT setup TT hold FF setup FF hold
======== ======== ======= ======== ======= ======== =======
func     +41.5    +34.6   +231.5   +19.8   +316.6   +9.0
bist     +41.5    +34.6   +231.5   +19.8   +316.6   +9.0
shift    +624.8   +34.6   +694.7   +19.8   +726.8   +9.0
capture  +714.1   +34.6   +805.3   +19.8   +854.0   +9.0
======== ======== ======= ======== ======= ======== =======

TNS is 0 in every mode and corner. Other figures: DRC 0 (drc 3 of 3, routing 5 of 5, lvs 7 of 7), IR drop 1.86% on VDD
and 1.81% on VSS against 2.4% at 73.10 mW (clock 5.15 mW, against 6.08 mW in run 022), gate-level simulation 24 of 24,
mutants 28 of 30 and 20 of 20 (the same two survivors), coverage 99.2% of lines and 93.9% of branches, 8,303.1 um2 of
cells by sign-off's count (8,410.9 um2 in run 022), 412,272 um of signal wire. The ``core_clk`` port registers lie
within 5.9 ps of the mean arrival at SS in ``func`` (5.6 ps in run 022), 7.5 ps at FF. Sign-off's own clock skew
figure (``clock_skew_ns``) read 39.7 ps against 35.7 ps in run 022, and its clock slew 36.6 ps at TT against 24.2
ps in run 022 and the limit of 60 ps: the trim now takes small and RVT sizes that it refused before only above 50 ps
at SS.

The project's own checks on this layout all passed but the latest clock arrival: the floorplan and scan check (12
items), the scan shift simulation of all 16 chains on the routed netlist, the four-state outputs on RTL and netlist,
BIST through the TAP on the routed netlist (003, 021, 401), SLVT share 4.7%, scan wire share 4.26%, the M7 band,
``core_clk`` skew 13.2 ps against 20 ps, ``tck`` within 11.0 ps of ``core_clk``, and the hand-off views (31 items).
The latest arrival, 247.1 ps against 200 ps, failed, as listed in ``signoff/pending``.

Result
------

Run 022 against this run (``make figures``, ``make hold_cells``, ``make crossing``, ``make worst_paths``, sign-off):

============================================== ===================== =====================
figure                                         run 022               run 023
============================================== ===================== =====================
``core_clk`` skew at SS (limit 20 ps)          15.3 ps               13.2 ps
``core_clk`` latest arrival at SS              309.5 ps              247.1 ps
``core_clk`` arrivals' spread at FF            33.3 ps               28.4 ps
``tck`` against ``core_clk``                   10.6 ps apart         11.0 ps apart
``core_clk`` tree cells                        2,016                 1,789
  buffers, delay cells, gates                  1,471, 389, 156       1,204, 429, 156
tree cells in LVT, in RVT                      353, 277              530, 211
SLVT share of placed cells                     6.8%                  4.7%
placed cells                                   54,400                54,197
  synthesized                                  44,463                44,616
  hold cells named by the repairs              1,098                 1,118
  clock tree                                   1,872                 1,644
  setup repair                                 3,857                 3,677
  slew and fanout repair                       153                   177
  test control                                 475                   483
hold cells, all (cells, area)                  1,620, 125.9 um2      1,635, 126.6 um2
  macro inputs (endpoints, cells)              658, 564              627, 564
  scan paths                                   457, 471              454, 473
  port inputs (port buffers made delay cells)  654, 581 (522)        660, 593 (517)
  other functional paths and crossings         3, 4                  3, 5
scan wire share of routed signal wire          4.20%                 4.26% (limit 5%)
signal wire                                    414,706 um            412,272 um
M6 crossing, west and east column              1,076, 1,132 nets     1,056, 1,098 nets
worst setup at SS (``make worst_paths``)       +38.2 ps              +28.4 ps
worst hold at FF (``make worst_paths``)        +8.3 ps               +8.0 ps
worst setup at SS, worst hold at FF (sign-off) +45.5 ps, +8.7 ps     +41.5 ps, +9.0 ps
power at SS on the workload run (total, clock)  74.12 mW, 6.08 mW     73.10 mW, 5.15 mW
IR drop, VDD and VSS                           1.88%, 1.82%          1.86%, 1.81%
cell area (sign-off)                           8,410.9 um2           8,303.1 um2
DRC                                            0                     0
============================================== ===================== =====================

Worst paths
-----------

From ``make worst_paths`` (ps). Cells include clock-to-output; launch and capture are the clock latencies, and skew
is the capture's less the launch's after the derates and the common path.

::

    setup, func at SS
    startpoint                     endpoint                                 slack  cells  wires  launch capture skew
    u_egress.read_row[1]           u_order.propagate_start[49]              28.4   993.6  17.8   251.0  212.9   -33.2
    u_egress.read_row[4]           u_egress.data_credits[4]                 30.0   972.8  30.2   252.0  213.7   -15.4
    u_egress.read_row[4]           u_order.stream_wait[18]                  33.9   947.8  34.1   252.0  212.1   -35.0
    u_egress.read_row[4]           u_order.stream_wait[45]                  35.6   946.0  34.0   252.0  211.9   -35.2
    u_egress.read_row[1]           u_order.propagate_start[45]              35.7   985.4  17.6   251.0  212.1   -34.0

    hold at FF, every mode
    startpoint                          endpoint                              slack  cells  wires  launch capture skew
    u_match.gen_line[16].line_entry[29] u_match.gen_line[17].line_entry[31]   8.0    42.9   0.2    144.5  172.9   25.8
    u_ingress.store_data[411]           gen_entry[8].u_entry.mask_q[5]        8.3    42.5   0.8    140.1  174.7   24.8
    gen_entry[17].u_entry.mask_q[5]     gen_entry[42].u_entry.mask_q[14]      8.4    40.6   0.2    149.1  178.2   19.3
    u_ingress.store_data[413]           u_store.u_data6.u_macro               8.6    81.6   1.3    140.3  172.7   16.5
    u_ingress.store_data[490]           u_store.u_data7.u_macro               8.6    81.8   4.7    148.9  185.8   20.0

The setup paths are the drain's read row into the ordering tracker and the egress credits, as in runs 021 and 022,
with 28 to 36 ps of margin in the project's own timing: the read-row registers sit among the latest groups (251 to
252 ps) and their captures among the earliest (212 to 214 ps after the early derate). The worst setup fell by 9.8
ps from run 022. On the worst path the clock costs 10.6 ps less than in run 022 (skew -33.2 against -43.8 ps), but
its cells take 14.3 ps more (993.6 against 979.3 ps); the tree stage ended at +9.7 ps of setup at SS on estimated
wires, against +29.6 ps in run 022, and its repair sized these paths otherwise. That was not traced further. The
hold paths are two scan or data links
between neighbouring registers, two macro write-data inputs and an entry's mask, 1.4 to 2.0 ps under the repairs'
10 ps margin after the final routing, as before. Next to try: an earlier clock group for the read-row registers
where the trim chooses its target, and the tree's remaining depth (below).

What limits the latest arrival
------------------------------

With every buffer and gate at its fastest size, the latest group of this run's ECO stage arrives at 241.7 ps at
SS, and the trim cannot bring a group earlier than that. Its path (a probe script, the ECO stage's extraction): the
root at the pin (33 ps at its output), about 35 ps of trunk wire to the region branch buffer (98 to 108 ps at its
output), two buffer levels (123 to 143 ps), a delay cell of the balance, the match-line gate (191 to 203 ps), and
one or two buffer levels below the gate (242 to 244 ps). Six to seven cell stages of 20 to 40 ps each remain below
the pin's wire. Reaching 200 ps would take one stage fewer on the latest paths, larger leaves or a shallower top,
which the builder does not offer as it is driven here; trial D shows that aiming the balance at the units' latest
groups gains 1 ps.

Not checked
-----------

* The trim still balances at SS in ``func`` only. At FF the registers' arrivals spread over 28.4 ps (33.3 ps in
  run 022), from a probe script on the FF extraction of the hand-off views; hold repair covers it, and the spread
  at FF is not a target of the plan.
* The cause table's 287.7 and 247.9 ps and the trials' ECO-stage figures come from the flow's logs and probe
  scripts that were not committed; the trials ran from the same placement as run 022, with 8 threads (A to C) and
  4 threads (D, E).
