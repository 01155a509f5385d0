Run 029: clock gates as leaves, with copies per group of registers, release 2.0, whole sign-off
==============================================================================================

Commit d3d72c6 in a clean clone with the lock beside it: ``make signoff SIGNOFF_ARGS=--record THREADS=8``. The RTL,
floorplan, placement settings, grid, the TAP's falling-edge loads and the 619-track M7 band are those of release 1.9
(run 028), and the placement is byte for byte run 028's. One stage of the flow changed: at the tree stage each clock
gate drives its registers directly, with a copy of the gate for each group of its registers (commit 4ff27fa).

The cause
---------

Release 1.9's latest register groups sat behind the match-line and mask-register clock gates. The tree builder gave
each gate a tree of its own, one or two buffer levels deep, over registers that spread over about 110 um, so that the
registers came in 55 to 80 ps after the gate's clock pin (run record 028). The tree stage's trim takes the latest group
with every tree cell at its fastest as the target of the whole tree, and brings every other group to it with delay
cells, so those gated trees set the latest arrival of every register: 244.4 ps at the tree stage, 251.5 ps routed.

The change
----------

A clock gate now drives its registers directly, as a leaf buffer does. Before the trees are built, each gate's
registers are cut into groups of at most 24 (the builder's leaf size) whose half-perimeter is at most 90 um
(``clock_gate_span`` in the flow settings), by halving across the longer side. The gate serves the first group and a
copy of it serves each other group, each at the middle of its group's registers. A copy has the same master and the
same clock, enable and test-enable nets as its gate, and carries the gate's name with ``_leaf`` and a number; it is
counted as a clock tree cell. The builder then runs on the region branches and the root only, and treats each gate or
copy as one sink, as before. The unit balance, the trim, the gate lift and the ECO stage are unchanged. The rule
applies to every gate: 156 gates; each of the 52 match-line gates got one or two copies (68 in all) and each of the 52
mask-register gates two or three (107), 175 copies in all, and the 52 allocation gates none.

The span was chosen at the tree stage on run 028's placement, with every tree cell at its fastest size (the trim's
first pass), before any layout run:

================================================ ======== ============== =============== ==============
gates at the tree stage                          copies   register       latest group    latest
                                                          groups         for speed       register
================================================ ======== ============== =============== ==============
one gate, its own tree below (release 1.9)       0        1,107          244.4 ps        244.6 ps
groups within 30 um (the builder's leaf span)    678      1,103          227.2 ps        227.3 ps
groups within 45 um                              472      884            222.7 ps        224.8 ps
groups within 60 um                              321      725            222.4 ps        223.4 ps
groups within 90 um (kept)                       175      562            218.2 ps        219.9 ps
groups within 120 um or more (24 registers only) 156      568            225.1 ps        229.1 ps
================================================ ======== ============== =============== ==============

Each copy is one more sink of the branch trees, and with the leaf's 30 um the 834 gates and copies deepened those
trees by a level in the north-east region, so the narrow groups gained less. Without a span, groups of 24 registers
reached 38 um by 4 um and were later again. The 90 um span is the one kept. Gates and their registers at the tree
stage, on the sizes for speed (mean clock-pin arrival, and the mean and largest time from the clock pin to the
latest group of the gate or copy):

==================== ======================================== ========================================
gates                release 1.9                              run 029
==================== ======================================== ========================================
match line           52 gates: 159.3 ps, 60.9 ps (max 79.1)   120 gates and copies: 173.7 ps, 27.0 ps (max 32.1)
mask registers       52 gates: 172.2 ps, 54.0 ps (max 62.0)   159 gates and copies: 184.3 ps, 24.0 ps (max 30.8)
allocation           52 gates: 159.3 ps, 37.2 ps (max 45.6)   52 gates: 175.1 ps, 27.2 ps (max 31.1)
==================== ======================================== ========================================

The gates' clock pins now come in 12 to 16 ps later, since the gates hang on leaf buffers like the registers, but the
time below them fell by 10 to 34 ps. The tree stage then trims to 224.5 ps (245.1 before), and its hold repair
inserts 353 cells (532 before).

A trial built from run 028's placement with this change, routed through the ECO stage, read 226.5 ps of latest
arrival and 12.0 ps of skew (``make figures``). The ECO stage's trims read:

::

    clock trim eco speed: 1168 buffers, 921 sized for speed, then 0 sized for a target of 220.9 ps;
        562 register groups from 177.2 to 220.9 ps
    clock trim eco target: 1340 buffers, 0 sized for speed, then 687 sized for a target of 221.9 ps;
        562 register groups from 218.3 to 222.0 ps
    clock trim eco_routed target: 1340 buffers, 0 sized for speed, then 635 sized for a target of 221.9 ps;
        562 register groups from 218.2 to 223.1 ps

Run 029 rebuilt the same layout from a clean clone: its detailed placement, tree stage and detailed routes are byte for
byte those of the trial.

Result
------

``SIGNOFF PASS wcb: 28 passed`` (frozen, antenna, rebuilt, levels, faults and record not applicable), in 46 minutes
from the clean clone. The floorplan check passed 12 items and the views check 31. Every own check passed but the plan's
latest clock arrival, so ``make signoff`` ended with an error and the block is not signed off:

::

    PASS core_clk_skew: 11057 sinks, insertion 226.5 ps, skew 12.0 ps, parasitics extracted from the routed wires,
         limit 20.0 ps
    FAIL core_clk_insertion: 11057 sinks, insertion 226.5 ps, skew 12.0 ps, parasitics extracted from the routed
         wires, limit 200.0 ps
    PASS tck_insertion_match: tck 221.6 ps against core_clk 226.5 ps, difference 5.0 ps, limit 50 ps

Both expectations of this repair are met: the latest arrival reads 226.5 ps, under release 1.7's 241.2 ps, with the
skew at 12.0 ps; and ``make crossing`` reads 1,005 nets (51.0%) over the west column and 1,079 (54.7%) over the east
column, under release 1.7's 1,101 and 1,111. Sign-off's worst setup at SS is +36.1 ps and its worst hold at FF
+8.3 ps, over all four modes; the TAP's falling-edge loads and the 619-track M7 band are those of release 1.9 (the
floorplan check's ``m7_band`` item).

=============================================== ===================== ===================== =====================
figure                                          run 024 (release 1.7) run 028 (release 1.9) run 029 (release 2.0)
=============================================== ===================== ===================== =====================
worst setup at SS, worst hold at FF (sign-off)  +54.1 ps, +8.4 ps     +62.4 ps, +7.8 ps     +36.1 ps, +8.3 ps
``core_clk`` skew, latest arrival at SS         11.8 ps, 241.2 ps     19.6 ps, 251.5 ps     12.0 ps, 226.5 ps
``tck`` against ``core_clk``                    16.8 ps apart         11.4 ps apart         5.0 ps apart
tree stage: latest group for speed, trim target 234.6 ps, 238.6 ps    244.4 ps, 245.1 ps    218.2 ps, 224.5 ps
tree stage: hold cells inserted                 530                   532                   353
clock gates and copies                          156                   156                   331
placed cells                                    52,910                53,401                52,796
  hold cells named by the repairs               716                   792                   602
  clock tree                                    1,342                 1,658                 1,193
  test control                                  --                    489                   633
hold cells, all (``make hold_cells``)           1,247                 1,349                 1,144
  scan paths, port inputs, macro inputs, other  253, 581, 394, 19     343, 625, 377, 4      86, 650, 394, 14
power at SS on the workload run (total, clock)  72.48 mW, 4.45 mW     73.32 mW, 5.19 mW     73.61 mW, 5.77 mW
IR drop, VDD and VSS                            1.86%, 1.82%          1.87%, 1.82%          1.87%, 1.83%
cell area (sign-off)                            8,196.1 um2           8,283.6 um2           8,214.0 um2
SLVT share, scan wire share                     8.2%, 3.83%           8.8%, 3.77%           3.8%, 3.51%
M6 crossing, west and east column               1,101, 1,111 nets     1,025, 1,117 nets     1,005, 1,079 nets
worst setup, worst hold (``make worst_paths``)  +58.8 ps, +4.9 ps     +71.0 ps, +5.8 ps     +43.2 ps, +5.4 ps
=============================================== ===================== ===================== =====================

``make crossing``, ``make hold_cells`` and ``make worst_paths`` were run on the trial build whose final DEF is byte
for byte run 029's; ``make checks_self_test`` was run in run 029's own folder after the run. Every self-test failed
its broken input as it should, and the target ended with exit 0.

Worst paths
-----------

``make worst_paths`` on the trial build (the project's own timing on its own extraction; launch and capture are the
clock arrivals, skew their difference):

Worst setup paths, func at SS (ps)

============================================= ======================================= ==== ===== ===== ===== ====== ======= =====
startpoint                                    endpoint                                mode slack cells wires launch capture skew
============================================= ======================================= ==== ===== ===== ===== ====== ======= =====
rs_rsp_ready                                  u_lookup.rs_req_ready$_DFF_PN0_         func 43.2  577.8 8.0   214.0  184.3   -29.7
gen_entry[14].u_entry.flush_request$_DFF_PN0_ u_order.propagate_start[50]$_DFFE_PN1P_ func 47.9  990.3 5.8   213.8  180.7   -28.1
u_egress.read_row[3]$_DFFE_PP_                u_order.propagate_start[49]$_DFFE_PN1P_ func 52.8  985.6 7.9   210.7  183.8   -21.9
u_egress.read_row[3]$_DFFE_PP_                u_order.propagate_start[41]$_DFFE_PN1P_ func 53.3  985.1 7.9   210.7  183.7   -22.0
u_ingress.write_stream[1]$_DFFE_PP_           u_order.free_count[6]$_DFF_PN0_         func 53.6  969.1 9.5   213.6  183.5   -18.6
============================================= ======================================= ==== ===== ===== ===== ====== ======= =====

Worst hold paths at FF, all four modes (ps)

================================== ======================= ======================= ===== ===== ===== ====== ======= ====
startpoint                         endpoint                mode                    slack cells wires launch capture skew
================================== ======================= ======================= ===== ===== ===== ====== ======= ====
u_ingress.store_data[60]$_DFFE_PP_ u_store.u_data0.u_macro func,bist,shift,capture 5.4   73.6  0.7   112.0  133.6   10.9
u_ingress.store_data[10]$_DFFE_PP_ u_store.u_data0.u_macro func,bist,shift,capture 5.6   70.9  1.0   114.8  133.6   8.1
u_ingress.store_data[56]$_DFFE_PP_ u_store.u_data0.u_macro func,bist,shift,capture 5.8   73.8  0.7   112.0  133.6   10.9
u_ingress.store_data[15]$_DFFE_PP_ u_store.u_data0.u_macro func,bist,shift,capture 5.8   71.1  0.9   114.8  133.6   8.1
u_ingress.store_data[22]$_DFFE_PP_ u_store.u_data0.u_macro func,bist,shift,capture 5.8   71.3  0.7   114.8  133.6   8.1
================================== ======================= ======================= ===== ===== ===== ====== ======= ====

Cost and limits
---------------

* Clock power rose from 5.19 to 5.77 mW at SS on the workload run (4.45 mW in release 1.7), and the total from 73.32
  to 73.61 mW. The 175 copies are clock gates where release 1.9 had leaf buffers below one gate.
* The enable and test-enable nets of each gate now reach its copies too. The scan-enable tree, which drives the gates'
  test enables, has 175 more sinks and 172 more nets (659, of at most 32 loads and 145.9 ps of slew at the tree
  stage), and the test-control cells rose from 489 to 633.
* The project's own worst setup path at SS fell from +71.0 to +43.2 ps: an input, ``rs_rsp_ready`` to
  ``u_lookup.rs_req_ready``, whose capturing register now sees its clock 29.7 ps before the launching port's
  reference. Sign-off's worst setup, +36.1 ps (+62.4 ps in release 1.9), is on the same path.
* The latest arrival, 226.5 ps, meets the 241.2 ps listed for release 1.7 but not the plan's 200 ps. What limits it
  now: the trim brings every group to the latest group for speed, at 220.9 ps on the routed wires, which is a gate or
  copy hung on a leaf buffer with its registers 24 to 32 ps below its clock pin; the ungated groups get delay cells of
  up to 46 ps to meet it. The root reaches the region branch buffers 60 to 80 ps after the pin, and each path then
  takes two to three buffer levels and a leaf buffer or gate.
* A group's registers may spread over up to 90 um of half-perimeter; the arrivals inside one group spread by up to 6
  ps at the tree stage, within the skew that the trim leaves (12.0 ps routed).

Not done
--------

* The span was judged on run 028's placement alone; the placement was not rebuilt for the change, since the copies are
  made after it.
* The copies take the gate's master, and the trim then sizes them; no smaller gate was tried for the copies, and the
  clock power of the copies was not split from the rest of the clock power.
* The latest arrival of 226.5 ps still misses the plan's 200 ps; no change of the tree's top or trunk was tried in
  this run.
* The cause of the worst setup path's early capture clock (29.7 ps before the port's reference) was not traced.
