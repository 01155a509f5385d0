Run 025: the core_clk tree below the branches built by the flow, whole sign-off from a clean clone, not kept
============================================================================================================

Commit fedaf42 in a clean clone with the lock beside it: ``make signoff SIGNOFF_ARGS=--record THREADS=8``. The RTL,
constraints, floorplan and placement are those of run 024. The change is the ``core_clk`` tree below the four region
branch buffers, which the flow now builds itself, every clock gate copied so that it drives the registers of one
leaf, and the unit balance's choice of delay cells. The run signed off, but the tree cost clock power, setup margin
and cells for a latest arrival that still misses the plan's 200 ps, so it was not kept: the flow went back to
release 1.7's tree (commit f250078).

Cause
-----

Run 024 left the latest ``core_clk`` arrival at 241.2 ps at SS against the plan's 200 ps. A probe script on run
024's final database, with the SS extraction of the hand-off views, took each register's balance delay cells out of
its arrival and classed the registers by the cell stages on their clock path:

=============================================== ========== ===========================
class (stages from the pin, delay cells apart)  registers  latest natural arrival
=============================================== ========== ===========================
gated, six stages                               3,485      238.7 ps
ungated, six stages                             1,971      238.0 ps
gated, five stages                              2,937      210.9 ps
ungated, five stages                            2,617      207.5 ps
=============================================== ========== ===========================

Every sixth stage cost about 30 ps. The latest gated path (ps at each pin):

::

    clock_root/Y                              BUFx16f SLVT   33.2  fo 4
    clock_branch_1/A                                         68.5  slew 111.8
    clock_branch_1/Y                          BUFx16f SLVT  100.3  fo 2
    clkbuf_1_1_0_clock_branch_1_out/Y         BUFx16f SLVT  126.0  fo 4
    clkbuf_3_5__f_clock_branch_1_out/Y        BUFx24  SLVT  160.2  fo 8
    gen_entry[42]...u_mask_gate.u_icg/GCLK    ICGx5p33DC LVT 202.3 fo 4
    clkbuf_leaf_1__011794_/Y                  BUFx16f LVT   236.1  fo 15

All the north-west branch's gated registers had six stages, since its tree builder made two levels above the gates,
and each gate then drove four to five leaf buffers. A tree with five stages everywhere, and the gates themselves as
leaves, would start from about 208 ps.

Changes (commits 7b43f21 and fedaf42, reverted after this run)
--------------------------------------------------------------

* Below each branch buffer the flow cut the registers into leaves of at most 18 within a half-perimeter of 30 um,
  under a leaf buffer at their middle, and grouped the leaves under mid buffers of at most 8 loads, level above
  level, until the branch drove at most 8 (263 leaf buffers and 131 mid buffers, two mid levels).
* Each clock gate drove its registers directly: its registers were cut the same way, and a copy of the gate with the
  same clock, enable and test enable served each group after the first (156 gates, 493 copies), each at the middle
  of its registers. The equivalence, structure and RTL checks of sign-off passed with the copies.
* A branch buffer whose sinks' middle lay in the M7 band stood just west of it.
* Each macro's clock buffer hung on the output of the nearest buffer that its branch drove.
* The unit balance took the longest delay cell within the unit's gap plus 3 ps, where it had taken the nearest.
* The tree builder served ``tck`` alone.

Trials
------

The trials ran on run 024's placement. The tree-stage figure is the latest group's mean arrival with every cell at
its fastest size, on estimated wires (a probe copy of the tree stage, or the stage itself); the routed figures come
from the flow's ECO report and the project's clock check.

=========================================================== ============ ============ ========= ========== ==========
trial                                                       tree stage   ECO stage    routed    routed     setup SS
                                                            at speed     at speed     latest    skew       ECO stage
=========================================================== ============ ============ ========= ========== ==========
run 024 (the tree builder below the branches)               234.6        231.0        241.2     11.8       +37.4
G: leaves in 16 um, mids of 12, synthesized gate sizes      281.8        --           --        --         --
H: leaves in 30 um, gates as ICGx5p33DC, one mid level      228.4        --           --        --         --
I: two mid levels of 8, macros on the branch net            218.4        234.6        238.3     19.5       +10.7
J: I, branches off the M7 band, macros one level up         226.6        224.8        236.2     12.3       +39.7
K: J, a rule of four times the width on the trunk           as J         221.8        233.9     13.4       +27.8
L: K, delay cells that stop short of the gap                as J         215.1        226.7     14.3       +52.6
run 025 (L without the wide rule, clean clone)              226.6        218.2        231.1     16.7       +33.6
=========================================================== ============ ============ ========= ========== ==========

All figures in ps at SS. In H the trim's speed phase left the synthesized ``ICGx1`` gates as they were, since its
sizes hold only the ``ICGx*DC`` cells, and they drove 17 registers in about 100 ps (G); from H on every gate starts
as ``ICGx5p33DC``. Mid sizes of 6, 10 and 20 and leaves of 14 read 228.2, 223.8, 228.4 and 222.2 ps at the tree
stage against 218.4 ps for 8 and 18. A root buffer per branch under the pin read 216.4 ps: the trunks lost 15 ps and
the port's ``BUFx4`` driving cell, with four root inputs on it, took 15 ps more. In I the routed trunk into the
north-east region ran 61 um up M5 over the M7 band and took 51 ps with 153 ps of slew at the branch input; in J the
branch stood west of the band. In I a macro buffer on the branch net took an 80 ps delay cell and came in 12 ps
after the registers, which set both the latest arrival and the skew.

In K the trunk net carried a rule of four times the layer width, with twice the spacing, on M4 to M7. The router drew
every segment of it at the default width (``TAPER`` on all of them in the DEF), so the trial measured only a changed
route. Trial D of run 024, recorded as a trunk at twice the width and spacing, was read again in its DEF: its trunk
carried the tree builder's rule ``CTS_NDR_2``, of the default width with double spacing, and its extracted trunk
resistance was 4,555 Ohm against 4,572 Ohm in run 024. No wider trunk has been drawn in any run. Run 025 leaves the
rule out.

Verdict
-------

The run took about 47 min: synthesis and the layout to GDS 12 min, pictures, own checks and views 6 min, and the
sign-off run 30 min. ``SIGNOFF PASS wcb: 28 passed``; not applicable: frozen, antenna (the kit has no antenna rules),
rebuilt, levels, faults, and record. The lock was judged, 2 of 2. The target ended with an error, since the own
check of the latest clock arrival failed (231.1 ps against 200 ps); every other own check passed, the floorplan check
12 of 12 and the hand-off views 31 of 31 among them.

::

    PASS  lock 2/2, placement 4/4, size 2/2, structure 7/7, grid 7/7, design 14/14, lvs 7/7, macros 7/7
    PASS  crossings 13/13, coverage 3/3, rtl 6/6, parasitics 3/3, electrical 25/25, slack 96/96, corners 17/17
    PASS  equiv 6/6, power 4/4, routing 5/5, bench 16/16, drc 3/3, gatesim 24/24, ir 2/2, mutants 2/2
    PASS  exceptions 3/3, clocks 32/32, constrained 33/33, sdc 39/39, goals 3/3
    SIGNOFF PASS wcb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Result
------

Run 024 against this run (sign-off, ``make figures``, ``make hold_cells``, ``make crossing``, ``make worst_paths``,
the hand-off models' insertion tables, and probe scripts for the tree's cells and the FF spread):

============================================== ===================== =====================
figure                                         run 024               run 025
============================================== ===================== =====================
``core_clk`` latest arrival at SS (plan 200)   241.2 ps              231.1 ps
``core_clk`` skew at SS (plan 20 ps)           11.8 ps               16.7 ps
``core_clk`` arrivals' spread at FF            24.3 ps               34.3 ps
``tck`` against ``core_clk``                   16.8 ps apart         12.2 ps apart
worst setup at SS, worst hold at FF (sign-off) +54.1 ps, +8.4 ps     +43.8 ps, +8.2 ps
worst setup at SS (``make worst_paths``)       +58.8 ps              +52.3 ps
power at SS on the workload run (total, clock) 72.48 mW, 4.45 mW     75.20 mW, 7.31 mW
IR drop, VDD and VSS                           1.86%, 1.82%          1.89%, 1.84%
``core_clk`` tree cells                        1,487                 1,582
  buffers, delay cells, gates                  997, 334, 156         408, 525, 649
tree cells in LVT, in RVT                      407, 103              446, 338
placed cells                                   52,910                53,330
  clock tree (gate copies included)            1,342                 1,436
  hold cells named by the repairs              716                   588
  setup repair                                 3,227                 3,573
  test control                                 478                   582
hold cells, all                                1,247                 1,178
SLVT share of placed cells                     8.2%                  3.9%
cell area (sign-off)                           8,196.1 um2           8,476.1 um2
M6 crossing, west and east column              1,101, 1,111 nets     1,083, 1,112 nets
sign-off clock skew figure                     34.8 ps               40.3 ps
============================================== ===================== =====================

The latest arrival fell by 10.1 ps. The cost: clock power rose by 2.86 mW (64%), setup at SS fell by 10.3 ps, the
cell area rose by 280 um2 and the placed cells by 420, and the skew and the FF spread widened. Each of the 649 gates
now takes the clock on its own pin in every cycle, where 156 did, and the ungated mid levels and their longer nets
toggle in every cycle; the clock power was not split further by cell. The plan sets the 200 ps target to bound the
OCV that setup pays below the common clock path, and here setup lost margin while the insertion fell, since the
shallower tree parts nearer the root. The tree was therefore not kept, and the flow returned to release 1.7's tree
(commit f250078, whose flow files are those of release 1.7).

The balance's new choice of delay cells was also tried alone on release 1.7's tree, after this run (trial M, run
024's placement, routed, same thread count). The tree stage's latest group after the balance fell from 236.1 to
232.6 ps with 251 delay cells added against 328, and the routed latest arrival from 241.2 to 233.1 ps, with 13.6 ps
of skew and 52,984 placed cells. Setup at SS after the ECO stage fell from +37.4 to +19.3 ps, on the input
``rs_rsp_ready`` into ``u_lookup.rs_req_ready``, whose register came in 33 ps before the mean arrival that the input
delay counts from, after the derates. It was not taken to sign-off and not kept.

Worst paths
-----------

From ``make worst_paths`` on this run's layout (ps):

::

    setup, func at SS
    startpoint                          endpoint                                 slack  cells  wires  launch capture skew
    u_egress.read_row[2]                gen_entry[12].u_entry.flush_request      52.3   951.3  15.4   211.3  179.1   -27.3
    u_egress.read_row[2]                gen_entry[31].u_entry.flush_request      56.3   950.2  15.3   211.3  181.6   -24.8
    u_egress.read_row[2]                gen_entry[44].u_entry.flush_request      57.2   949.6  15.2   211.3  181.4   -25.0
    u_lookup.resolve_row_q[2]           u_order.free_count[6]                    59.1   954.8  5.8    211.7  180.4   -26.4
    u_egress.read_row[2]                gen_entry[50].u_entry.flush_request      64.3   945.9  11.8   211.3  181.4   -25.0

    hold at FF, every mode
    startpoint                          endpoint                                 slack  cells  wires  launch capture skew
    u_ingress.store_data[20]            u_store.u_data0.u_macro                  5.7    75.8   1.2    109.8  130.5   13.4
    u_ingress.store_be[41]              u_store.u_data5.u_macro                  6.7    82.3   5.4    120.3  145.9   23.1
    u_ingress.store_data[341]           u_store.u_data5.u_macro                  7.1    75.1   2.0    120.5  145.9   12.0
    u_ingress.store_data[374]           u_store.u_data5.u_macro                  7.3    75.0   2.1    120.7  145.9   11.8
    u_ingress.store_data[53]            u_store.u_data0.u_macro                  7.8    79.4   2.2    107.3  130.5   15.9

The clock again takes 25 to 27 ps of each setup path. Sign-off's worst setup (+43.8 ps) is on a port path, which
``make worst_paths`` leaves out. The hold paths are the ingress store registers into data macros 0 and 5, repaired
to the 10 ps margin on the ECO stage's extraction. Next for setup: the drain's read row into the entries' flush
requests. Next for hold: repair to the margin on the extraction of the views.

Limits
------

With every cell at its fastest size the latest group arrived at 218.2 ps at the ECO stage (231.0 ps in run 024). The
root reaches the branch buffers about 70 ps after the pin, the branch buffer takes about 35 ps, and each mid buffer
and leaf 25 to 40 ps with its wire. One heavy mid level in place of two (trial H) was 10 ps slower at the tree stage,
since each stage grew slower as its loads spread, and a third, lighter level (mids of 6) was slower again. A trunk of lower resistance would need a wider wire that the router draws, or a
pre-routed trunk; neither was tried.

Not checked
-----------

* The routed trials were judged at one placement and one thread count (8).
* The clock power was not split by cell class, so the share of the gate copies, the mid buffers and the delay cells
  is estimated, not measured.
* The hand-off views of this run were checked by ``make views`` inside ``make signoff`` only; ``make
  checks_self_test`` was not run on this layout.
