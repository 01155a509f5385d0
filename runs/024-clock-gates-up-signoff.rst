Run 024: clock gates one level up, macro clock buffers at the macros, whole sign-off from a clean clone
=======================================================================================================

Commit dd078c2 in a clean clone with the lock beside it: ``make signoff SIGNOFF_ARGS=--record THREADS=8``. The RTL,
constraints, floorplan and placement are those of run 023. The changes are in the ``core_clk`` tree: the clock gates
stand at the middle of their registers and hang one level higher, and each macro's clock buffer stands beside the
macro's clock pins, one level above the leaf buffer nearest to it. The run also carries the annotated simulations of
BIST and of the scan shift, which joined ``make checks`` after run 023.

Cause
-----

In run 023 every group of registers was balanced to the latest one, so the latest arrival (247.1 ps) was set by the
slowest group with its delay cells taken out. A probe script on run 023's final database, with the SS extraction of
the hand-off views, subtracted each register's balance delay cells from its arrival. Nine gates set the figure, with
456 registers between 242.6 and 243.9 ps. Every other group, the 147 other gates included, came in at 225.4 ps or
earlier. The path of one of the nine (ps at each pin, the cell's load count last):

::

    clock_root/Y                              BUFx16f SLVT   33.4  fo 4
    clock_branch_0/A                                         62.1  slew 96.5
    clock_branch_0/Y                          BUFx16f SLVT   95.7  fo 5
    clkbuf_2_3__f_clock_branch_0_out/Y        BUFx16f LVT   133.6  fo 6
    clkbuf_leaf_20_clock_branch_0_out/Y       BUFx8   LVT   169.4  fo 1
    gen_entry[10]...u_mask_gate.u_icg/GCLK    ICGx8DC SLVT  189.8  fo 6
    clkbuf_leaf_5__011795_/A                                211.4  slew 73.1
    clkbuf_leaf_5__011795_/Y                  BUFx10  SLVT  243.1  fo 11

The branch's tree builder takes a gate as one more register, so the gate hangs on a leaf buffer. Here that buffer
drives the gate and nothing else, a stage of 33 ps that only the gated registers pay. The rule that takes out
single-load stages looks at a buffer's input net, which here has six loads, so it kept this one. The gate then sits
where the placer left it beside its enable logic, and its output wire to its own leaf buffers took 21.6 ps, with 73
ps of slew at their inputs. Two of the 147 other gates were traced: each had the same leaf stage (16 and 17 ps),
with a delay cell of the balance behind it, and the leaf buffer drove two such delay cells. The probe listed 23 to
25 ps of delay cells in front of the first 20 of these gates. The macros' clock buffers stood beside the nearest
leaf buffer rather than beside the macro. In the traced case (``u_data3``) the wire from the buffer to the clock
pins took 20.7 ps, with 57.5 ps of slew at the pins.

Changes
-------

* Each clock gate moves to the middle of its registers before the trees are built, so its leaf buffers gather round
  it.
* After the builder, every gate that hangs on a leaf buffer moves to the net above that buffer. All 156 gates moved,
  and the 67 buffers that had driven gates alone were taken out.
* Each macro's clock buffer (``BUFx16f``, sized by the trim afterwards) stands just outside the pin channel, level
  with the macro's clock pins, or beside the macro's east edge where the other column fills that spot. It hangs on
  the net one level above the leaf buffer nearest to the macro.

Trials
------

All trials reran the tree stage on run 023's placement. The first three rows are the tree stage's own figures:
with every buffer and gate sized for speed, the latest group's mean arrival (the lowest latest arrival that the
trim can reach without delay cells); the trim's target at the end of the stage; and the stage's clock report on
estimated wires, without derate. C and D were routed and judged with the project's clock check.

=============================================== =========== =========== =========== =========== =========== ===========
figure                                          run 023     A           B           C (kept)    D           E
=============================================== =========== =========== =========== =========== =========== ===========
latest group, every cell at its fastest size    246.7 ps    263.6 ps    245.3 ps    234.6 ps    as C        234.6 ps
trim target at the tree stage                   243.3 ps    248.6 ps    244.4 ps    238.6 ps    as C        246.6 ps
registers' latency at the tree stage (max)      228.0 ps    232.7 ps    229.8 ps    223.1 ps    as C        230.8 ps
latest arrival, routed (target 200 ps)          247.1 ps    --          --          241.2 ps    242.3 ps    --
``core_clk`` skew, routed (limit 20 ps)         13.2 ps     --          --          11.8 ps     11.9 ps     --
worst setup at SS, ECO stage                    +31.5 ps    --          --          +37.4 ps    +40.8 ps    --
=============================================== =========== =========== =========== =========== =========== ===========

* A: gates at their registers, and only the leaf buffers that drove gates alone taken out. The latest group at
  speed rose to 263.6 ps, which was not traced. On the finished tree stage the latest registers without delay cells
  were those of three gates still on leaf buffers that also drove registers (up to 249.1 ps), and the macro
  ``u_data4`` (247.5 ps), whose buffer stood as before.
* B: every gate one level up, and the macros' buffers beside their clock pins. The latest groups at speed were now
  the macros (245.3 and 244.4 ps), whose buffers still hung beside a leaf buffer, and the east column's buffers stood
  west of the west column, since the channel between the columns is closed to cells.
* C: B, with the macros' buffers one level higher and the east column's beside the macro's east edge. Kept.
* D: C, with the wires from the root to the branch buffers routed at twice the width and spacing (a non-default
  rule given at global route). Routed, it read 242.3 ps against 241.2 ps. The latest branch input still saw 140 ps of
  slew, and whether the router kept the rule on every segment was not checked. Not kept.
* E: C, with the unit balance aiming at the latest unit rather than at the 97% quantile. The balance put more units
  past the latest one, and the tree stage read 230.8 ps against 223.1 ps. Stopped there, not kept.
* F (after this run's sign-off, tree stage only): C, with a repeater halfway along each trunk longer than 100 um (the
  two northern branches). The latest group at speed rose to 239.2 ps, the trim's target fell to 237.2 ps and the
  stage's clock report read 221.5 ps against 223.1 ps. Not routed, not kept.

Verdict
-------

The run took 49 min in all: synthesis and the layout to GDS 12 min, the pictures, own checks and views 6 min, and the
sign-off run 30 min.

Verdict: ``SIGNOFF PASS wcb: 28 passed``; not applicable: frozen, antenna (the kit has no antenna rules), rebuilt,
levels, faults, and record, which wrote its 16 figures to ``runs/signoff.csv``. The lock was judged, 2 of 2. The
target itself ended with an error, since two own checks failed (below).

::

    PASS  lock 2/2, placement 4/4, size 2/2, structure 7/7, grid 7/7, design 14/14, equiv 6/6, lvs 7/7, macros 7/7
    PASS  crossings 13/13, parasitics 3/3, electrical 25/25, corners 17/17, slack 96/96, rtl 6/6, coverage 3/3
    PASS  power 4/4, routing 5/5, bench 16/16, gatesim 24/24, drc 3/3, ir 2/2, mutants 2/2, exceptions 3/3
    PASS  clocks 32/32, constrained 33/33, sdc 39/39, goals 3/3
    SIGNOFF PASS wcb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst slack by mode and corner (ps, from the sign-off report), over register, port, latch and asynchronous checks:

======== ======== ======= ======== ======= ======== =======
mode     SS setup SS hold TT setup TT hold FF setup FF hold
======== ======== ======= ======== ======= ======== =======
func     +54.1    +29.9   +229.1   +19.1   +311.2   +8.4
bist     +54.1    +29.9   +229.1   +19.1   +311.2   +8.4
shift    +640.4   +29.9   +705.3   +19.1   +739.4   +8.4
capture  +711.4   +29.9   +806.2   +19.1   +857.2   +8.4
======== ======== ======= ======== ======= ======== =======

TNS is 0 in every mode and corner. Other figures: DRC 0 (drc 3 of 3, routing 5 of 5, lvs 7 of 7), IR drop 1.86% on VDD
and 1.82% on VSS against 2.4% at 72.48 mW (clock 4.45 mW, against 5.15 mW in run 023), gate-level simulation 24 of 24,
mutants 28 of 30 and 20 of 20 (the same two survivors), coverage 99.2% of lines and 93.9% of branches, 8,196.1 um2 of
cells by sign-off's count (8,303.1 um2 in run 023), 412,096 um of signal wire. The ``core_clk`` port registers lie
within 6.0 ps of the mean arrival at SS in ``func`` (5.9 ps in run 023) and within 12.7 ps at FF, and the ``tck`` port
registers within 27.0 ps at SS. Sign-off's own clock skew figure (``clock_skew_ns``) read 34.8 ps against 39.7 ps in run 023,
and its clock slew 31.0 ps at TT against 36.6 ps, with the limit at 60 ps.

The project's own checks on this layout all passed but two. The latest clock arrival, 241.2 ps against 200 ps,
failed, as listed in ``signoff/pending``. The floorplan and scan check failed ``scan_chains``: it traced chain 6 to
``u_ingress.write_stream[1]`` and stopped after 624 flops. The timing repair had put a ``CKINVDCx20`` clock inverter
on that chain's net behind an inverter that it shares with functional logic, and the check followed buffers and
inverters but not clock inverters. The scan shift simulation of the same netlist shifted every chain through all 694
flops. With clock inverters followed (commit daadb54) the check read 12 of 12 items on this run's database, chains
of 694 flops with a spread of 0 and 36 lockup latches. A rebuild of the layout at the later commits, which also
change one comment in the tree script, gave a final DEF and netlist identical byte for byte to this run's. The scan
wire figure, which had the same gap, read 3.83% before and after. Every other own check passed: the scan shift
simulation of all 16 chains on the routed netlist, the four-state outputs on RTL and netlist, BIST through the TAP
on the routed netlist (003, 021, 401), the annotated BIST and scan shift runs below, SLVT share 8.2%, scan wire
share 3.83%, the M7 band, ``core_clk`` skew 11.8 ps against 20 ps, ``tck`` within 16.8 ps of ``core_clk``, and the
hand-off views (31 items).

At the last commit of this record the layout was rebuilt in the build folder (the same DEF and netlist as this
run's) and ``make views``, ``make check_floorplan CHECK_STAGE=11_finish``, ``make checks`` and ``make
checks_self_test`` were run on it. The views read 31 of 31 items, the floorplan check 12 of 12, ``make checks``
failed only on the latest clock arrival, and every self-test failed as it must, the new hold self-test among them.

Annotated simulation
--------------------

The hand-off views now include SDF for each corner (``wcb_ss.sdf``, ``wcb_ff.sdf``), written by the functional
session of each corner from the parasitics that it extracted, with every cell arc given a value. ``make
bist_sim_sdf`` runs the three BIST cases on the routed netlist with the maximum values at SS and the minimum at FF,
and ``make scan_shift_sdf`` shifts every chain at 10 ns at both corners. The timing checks only report, so each
run's violations are judged afterwards: after the release of ``rst_n`` (BIST) or from the start (scan), any
violation fails the run, except on the first stage of a synchronizer. In this run all six BIST runs read the
expected status (``003``, ``021``, ``401``) with the ingress stopped for 647 cycles, and both scan runs shifted
every chain, with no violation counted. The self-tests (``make checks_self_test``, run on this layout after the
sign-off) fail as they must: at SS with ``core_clk`` at 600 ps the status stays ``000`` and 23,659 violations follow
the reset, at 800 ps the status is right but 149 violations, the first of them setup misses at the data macros, fail
the check, and a shift at 1 ns at SS leaves eight chains wrong with 4,645 violations. The annotated runs carry no
OCV derate, clock uncertainty or crosstalk, and the macro has only its typical view, so the at-speed margin is still
the ``bist`` mode's sign-off timing.

A hold self-test of the annotated scan shift was added after the sign-off and run on this layout (``make
scan_shift_sdf_hold_self_test``, in ``checks_self_test``). A script finds the ``core_clk`` leaf buffer with the most
chain entries from another leaf (``clkbuf_leaf_69_clock_branch_1_out``, 19 registers, 14 entries on chains 5 and 6),
writes copies of ``wcb_ff.sdf`` with that buffer late, and predicts from the SDF when each entry's scan bit arrives
against its own edge. With the leaf 36.2 ps late, a shift at FF with minimum delays reported 2,043 hold misses on 10
of the 13 entries predicted inside their hold window and none elsewhere, and the check failed. With it 500 ps late
no timing check fired, since the bit arrives long before the late edge, but chains 5 and 6 shifted 4 and 10 cycles
short, as predicted, and the chain comparison failed. The timing checks therefore catch a hold miss only within a
few picoseconds of the edge, and the chain comparison catches the larger ones. Three of the 13 predicted entries
showed no miss, which was not traced.

Result
------

Run 023 against this run (``make figures``, ``make hold_cells``, ``make crossing``, ``make worst_paths``, sign-off,
and probe scripts for the tree's cells and the FF spread):

============================================== ===================== =====================
figure                                         run 023               run 024
============================================== ===================== =====================
``core_clk`` skew at SS (limit 20 ps)          13.2 ps               11.8 ps
``core_clk`` latest arrival at SS              247.1 ps              241.2 ps
``core_clk`` arrivals' spread at FF            28.5 ps               24.3 ps
``tck`` against ``core_clk``                   11.0 ps apart         16.8 ps apart
``core_clk`` tree cells                        1,789                 1,487
  buffers, delay cells, gates                  1,204, 429, 156       997, 334, 156
tree cells in LVT, in RVT                      530, 211              407, 103
SLVT share of placed cells                     4.7%                  8.2%
placed cells                                   54,197                52,910
  synthesized                                  44,616                44,494
  hold cells named by the repairs              1,118                 716
  clock tree                                   1,644                 1,342
  setup repair                                 3,677                 3,227
  slew and fanout repair                       177                   171
  test control                                 483                   478
hold cells, all (cells, area)                  1,635, 126.6 um2      1,247, 99.1 um2
  macro inputs (endpoints, cells)              627, 564              379, 394
  scan paths                                   454, 473              250, 253
  port inputs (port buffers made delay cells)  660, 593 (517)        659, 581 (517)
  other functional paths and crossings         3, 5                  22, 19
scan wire share of routed signal wire          4.26%                 3.83% (limit 5%)
signal wire                                    412,272 um            412,096 um
M6 crossing, west and east column              1,056, 1,098 nets     1,101, 1,111 nets
worst setup at SS (``make worst_paths``)       +28.4 ps              +58.8 ps
worst hold at FF (``make worst_paths``)        +8.0 ps               +4.9 ps
worst setup at SS, worst hold at FF (sign-off) +41.5 ps, +9.0 ps     +54.1 ps, +8.4 ps
power at SS on the workload run (total, clock)  73.10 mW, 5.15 mW     72.48 mW, 4.45 mW
IR drop, VDD and VSS                           1.86%, 1.81%          1.86%, 1.82%
cell area (sign-off)                           8,303.1 um2           8,196.1 um2
DRC                                            0                     0
============================================== ===================== =====================

The FF spread of run 023 is 28.5 ps by the probe used here (28.4 ps in its record). The clock tree lost 302 cells
and the hold repair 402: with the gates and macros earlier, fewer registers wait on delay cells, and the earlier and
steadier clock at FF leaves less hold to pad. The SLVT share rose from 4.7% to 8.2%, against 28%. The rise is in the
synthesized cells that the repairs resized (1,250 SLVT cells to 2,668) and in their rebuffering cells (238 to 613),
not in the tree (1,048 SLVT tree cells to 977); why the repairs took more SLVT with more setup margin at the end was
not traced. The M6 crossing over the west and east columns rose by 45 and 13 nets. The crossing nets of both layouts
were classed by their driver, with run 023's layout rebuilt from its commit (the same 1,056 and 1,098 nets). The
rise is spread over the classes: over the west column 19 more nets driven by synthesized gates, 11 by entry
registers, 5 by the ordering tracker and 6 by the repair's resized cells, and 5 fewer test-control nets; over the
east column 41 more driven by synthesized gates and 31 fewer hold cells. No class of the clock change itself (gates,
tree buffers) crosses more, so the rise comes from the cells that the moved gates displaced and from the repairs
that followed. The routes are clean.

Worst paths
-----------

From ``make worst_paths`` (ps). Cells include clock-to-output; launch and capture are the clock latencies, and skew
is the capture's less the launch's after the derates and the common path.

::

    setup, func at SS
    startpoint                          endpoint                                 slack  cells  wires  launch capture skew
    gen_entry[16].u_entry.valid         u_order.propagate_start[49]              58.8   974.5  6.7    228.3  193.4   -29.9
    gen_entry[16].u_entry.valid         u_order.propagate_start[47]              66.9   966.2  6.0    228.3  193.2   -30.1
    u_egress.read_row[4]                gen_entry[36].u_entry.flush_request      68.5   938.8  16.4   226.8  197.0   -24.8
    u_egress.read_row[4]                gen_entry[32].u_entry.flush_request      68.6   937.8  14.0   226.8  192.9   -28.9
    gen_entry[16].u_entry.valid         u_order.propagate_start[39]              68.7   964.9  6.0    228.3  193.3   -30.0

    hold at FF, every mode
    startpoint                          endpoint                                 slack  cells  wires  launch capture skew
    u_ingress.store_data[59]            u_store.u_data0.u_macro                  4.9    72.1   0.7    119.5  142.0   9.8
    u_ingress.store_data[20]            u_store.u_data0.u_macro                  4.9    74.8   1.2    120.8  142.0   13.2
    gen_entry[45].u_entry.mask_q[47]    gen_entry[27].u_entry.mask_q[40]         5.3    35.9   0.0    117.9  146.7   18.1
    gen_entry[12].u_entry.mask_q[25]    u_ingress.write_be[47]                   5.7    35.5   0.0    119.1  146.9   19.1
    gen_entry[45].u_entry.mask_q[43]    gen_entry[27].u_entry.mask_q[42]         6.3    36.5   0.0    117.9  146.4   17.8

The setup paths now start at an entry's valid bit and at the drain's read row and end in the ordering tracker and an
entry's flush request, with 59 to 69 ps of margin in the project's own timing, 30 ps more than in run 023. The clock
takes 25 to 30 ps of each (launch late, capture early after the derates), as before. The hold paths are the ingress
store registers into data macro 0 and scan steps (``QN`` to ``SI`` of the next flop, with no cell between) from one
entry's mask registers to another's, which the ECO stage repaired to its 10 ps margin on its own extraction. The
project's timing, with its own extraction, reads 4.9 to 6.3 ps. Next for setup: the data path of the valid bit into
``propagate_start``. Next for hold: repair to the margin on the extraction of the views.

Limits
------

The latest arrival with every cell at its fastest size fell from 246.7 ps to 234.6 ps at the tree stage and from
241.7 ps to 231.0 ps at the ECO stage. The balance then brings the units to within 5 ps of that floor and the trim
to the latest group, which gives 241.2 ps once extracted and derated. At the tree stage the slowest groups at speed
were a leaf buffer behind a leaf buffer with two loads (235.1 ps) and the gates on the nets of the builder's second
level, whose input wire takes about 12 ps with 69 ps of slew. The trunk is the largest single part. In this run's
routed layout (SS extraction of the views) the root drives the four branch buffers directly, and its output reaches
them 28.3 to 43.9 ps later, with 95 to 133 ps of slew at their inputs, after which each branch buffer takes 31 to 34
ps. The latest branch (north-east, 163 um from the pin) sets the arrival for all, since the balance brings every
group to the latest. A wider trunk wire (trial D, routed) and a repeater on the two longest trunks (trial F, tree
stage) each moved the figure by less than 2 ps. Next would be a different top: region branches placed toward the
root, or a fifth branch, so that no branch sits 163 um from the pin. The plan's 200 ps stays open in
``signoff/pending``.

Not checked
-----------

* The routed trials were judged at one placement seed and one thread count (8).
* Trial D's routes were not read segment by segment to see where the router kept the wider rule.
* The rise of the M6 crossing was classed by driver but not traced net by net.
