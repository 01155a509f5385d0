Run 028: clock gates lifted only where the net above can carry them, release 1.9, whole sign-off
================================================================================================

Commit 902be71 in a clean clone with the lock beside it: ``make signoff SIGNOFF_ARGS=--record THREADS=8``. The RTL,
floorplan, placement settings and grid are those of release 1.8 (run 027). Two stages of the flow changed: the tree
stage lifts a leaf buffer's clock gates to the net above only where the timer finds that no later (commit d487eaf),
and the ECO stage's second clock trim sizes toward its first pass's target (commit 902be71).

The slow group of release 1.8
-----------------------------

Release 1.8's tree stage brought one register group in at 295.0 ps with every tree cell at its fastest size, against
234.6 ps on release 1.7's commit, and the trim took that group as the target of the whole tree (run record 026). A
probe read the tree stage's database at that point (the tree built, sized for speed, before the unit balance), on
three placements: release 1.7's commit, the TAP change alone, and release 1.8. It listed every register group with
the clock path above it, and the loads of each region branch buffer.

The latest groups of release 1.8 were all behind the match-line clock gates ``u_match.gen_line[*].u_gate``. 31 of
those gates hung on the net of ``clock_branch_3``, the SE region's branch buffer, which then drove 35 loads at the
north edge of its region, 30 um from it:

::

    clock_branch_3 BUFx24_ASAP7_75t_SL at (95.5,51.0) loads 35
       clkbuf_leaf_0_clock_branch_3_out    BUFx12f_ASAP7_75t_SL  (89.5,79.9)  arr 209.8 slew 285.9
       u_match.gen_line\[25\].u_gate.u_icg ICGx8DC_ASAP7_75t_SL  (106.2,79.1) arr 220.1 slew 309.9
       ... 29 more match-line gates between 268.2 and 310.6 ps of slew
    GROUP 295.0 ps  net clknet_leaf_5__011735_  8 registers
      clkbuf_leaf_5__011735_              BUFx12f_ASAP7_75t_SL  in 277.5 out 294.5
      clkbuf_2_2__f__011735_              BUFx12f_ASAP7_75t_SL  in 253.6 out 276.5
      u_match.gen_line\[2\].u_gate.u_icg  ICGx8DC_ASAP7_75t_SL  in 210.3 out 243.9  slew_in 286.9
      clock_branch_3                      BUFx24_ASAP7_75t_SL   in 74.7  out 121.9  fanout 35
      clock_root                          BUFx16f_ASAP7_75t_SL  in 12.0  out 36.3

The other branch buffers drove 2 to 10 loads. The builder had hung those gates, which stand at the middle of their
registers near the core's mid-height, on leaf buffers that hung directly on the branch buffer's net. The tree stage
then moved every gate on a leaf buffer to the net above it, so the whole cluster landed on the branch net, and no step
before the trim splits that net. On release 1.7's placement the same step put no cluster on a branch net (branch
buffers of 2 to 7 loads). The TAP change alters the synthesized netlist, and with it the placement; the match-line
registers behind one gate spread over a half-perimeter of 102.1 um on average on release 1.7's placement and 110.5 um
on release 1.8's.

The fix
-------

The gates of a leaf buffer now move to the net above it together, and only where the latest register group below
that net is then no later, by the timer at SS on estimated wires; otherwise they stay on their leaf buffer. Six
designs of this step were built on the three placements and judged at the tree stage, the latest group with every
tree cell at its fastest size:

======================================================================= =========== ========== ===========
gate step at the tree stage                                             release 1.7 TAP change release 1.8
======================================================================= =========== ========== ===========
every gate on a leaf buffer moves to the net above (release 1.8's flow) 234.6 ps    257.5 ps   295.0 ps
each gate moves while no load of the net above exceeds 50 ps of slew    245.0 ps    248.5 ps   254.7 ps
each gate moves where the latest group below the net is no later        236.5 ps    236.0 ps   244.4 ps
the latest gate moves up, level by level, while it gains and none loses 236.5 ps    236.0 ps   243.5 ps
the third design, then the fourth's step on the sizes for speed         233.6 ps    236.0 ps   243.5 ps
every gate up, back on its leaf where its slew for speed exceeds 50 ps  248.0 ps    254.2 ps   257.4 ps
a leaf buffer's gates move together where the latest group is no later  236.5 ps    236.0 ps   244.4 ps
======================================================================= =========== ========== ===========

The last design is the one kept. Only six of the 156 gates move up on release 1.8's placement; a gate's clock pin
loads the net above, and on the builder's sizes that delays the other groups below it more than the gate gains. The
fifth design, which lifts again on the sizes for speed, gains 0.9 ps on release 1.8's placement (2.9 ps on release
1.7's) and needs one more trim session and a second sizing for speed; it was not kept. The slew limit of 50 ps judges
the gates too strictly: a gate with 60 to 70 ps of slew on the net above still comes in earlier than behind its leaf
buffer.

With the fix the latest groups at the tree stage are the match-line and mask-register gates of the north regions,
whose registers lie 55 to 80 ps behind the gate's clock pin:

=============================== ============================== ==============================
gates (52 of each)              release 1.7: clock pin, below  release 1.8: clock pin, below
=============================== ============================== ==============================
match line                      158.2 ps, 56.4 ps (max 75.3)   159.3 ps, 60.9 ps (max 79.1)
mask registers                  176.0 ps, 48.6 ps (max 57.4)   172.2 ps, 54.0 ps (max 61.9)
allocation                      162.4 ps, 34.3 ps (max 44.2)   159.3 ps, 37.2 ps (max 45.6)
=============================== ============================== ==============================

(mean clock-pin arrival, and mean and largest time from the clock pin to the gate's latest group, at the tree stage
with the kept design, on the sizes for speed). The registers behind each gate spread further on release 1.8's
placement, which leaves its gated groups about 5 ps later than release 1.7's. The latest free group, a macro clock
buffer's, reads 232.3 ps.

The ECO stage
-------------

A trial layout from run 027's placement with the tree-stage fix alone read 262.6 ps of latest arrival and 20.9 ps of
skew routed (``make figures``). The ECO stage's first trim had balanced the groups between 239.7 and 247.1 ps on the
routed wires. Once its resized cells were routed again, its latest group read 254.2 ps, and the second trim, which
took the latest group as its target, slowed the other groups up to it (1,027 cells sized); routed again, the latest
came in at 262.6 ps. The second trim now sizes toward the first pass's target, so that the groups that the new
routes made late are brought back where a faster size allows:

::

    clock trim eco target: 1804 buffers, 0 sized for speed, then 1511 sized for a target of 247.0 ps;
        1107 register groups from 239.7 to 247.1 ps
    clock trim eco_routed target: 1804 buffers, 0 sized for speed, then 1123 sized for a target of 247.0 ps;
        1107 register groups from 234.0 to 247.2 ps

On the trial layout that read 251.5 ps and 19.6 ps routed. Run 028 rebuilt the same layout from a clean clone.

Result
------

``SIGNOFF PASS wcb: 28 passed`` (frozen, antenna, rebuilt, levels, faults and record not applicable). The floorplan
check passed 12 items and the views check 31. Every own check passed but the plan's latest clock arrival, so ``make
signoff`` ended with an error and the block is not signed off:

::

    PASS core_clk_skew: 11057 sinks, insertion 251.5 ps, skew 19.6 ps, parasitics extracted from the routed wires,
         limit 20.0 ps
    FAIL core_clk_insertion: 11057 sinks, insertion 251.5 ps, skew 19.6 ps, parasitics extracted from the routed
         wires, limit 200.0 ps
    PASS tck_insertion_match: tck 262.8 ps against core_clk 251.5 ps, difference 11.4 ps, limit 50 ps

The DEF and synthesized netlist up to detailed placement are byte for byte those of run 027, and the final DEF is
byte for byte that of the trial layout above, on which ``make crossing``, ``make hold_cells``, ``make worst_paths``
and ``make checks_self_test`` were run after the trial (the self-tests all failed their broken inputs as they
should, exit 0).

=============================================== ===================== ===================== =====================
figure                                          run 024 (release 1.7) run 027 (release 1.8) run 028 (release 1.9)
=============================================== ===================== ===================== =====================
worst setup at SS, worst hold at FF (sign-off)  +54.1 ps, +8.4 ps     +43.5 ps, +9.1 ps     +62.4 ps, +7.8 ps
``core_clk`` skew, latest arrival at SS         11.8 ps, 241.2 ps     17.0 ps, 260.1 ps     19.6 ps, 251.5 ps
``tck`` against ``core_clk``                    16.8 ps apart         3.7 ps apart          11.4 ps apart
tree stage: latest group for speed, trim target 234.6 ps, 238.6 ps    295.0 ps, 294.2 ps    244.4 ps, 245.1 ps
tree stage: hold cells inserted                 530                   2,060                 532
placed cells                                    52,910                55,064                53,401
  hold cells named by the repairs               716                   2,705                 792
  clock tree                                    1,342                 1,644                 1,658
hold cells, all (``make hold_cells``)           1,247                 3,287                 1,349
  scan paths, port inputs, macro inputs, other  253, 581, 394, 19     1,797, 860, 563, 67   343, 625, 377, 4
power at SS on the workload run (total, clock)  72.48 mW, 4.45 mW     73.22 mW, 5.07 mW     73.32 mW, 5.19 mW
IR drop, VDD and VSS                            1.86%, 1.82%          1.87%, 1.82%          1.87%, 1.82%
cell area (sign-off)                            8,196.1 um2           8,358.9 um2           8,283.6 um2
SLVT share, scan wire share                     8.2%, 3.83%           8.0%, 3.82%           8.8%, 3.77%
M6 crossing, west and east column               1,101, 1,111 nets     1,016, 1,105 nets     1,025, 1,117 nets
worst setup, worst hold (``make worst_paths``)  +58.8 ps, +4.9 ps     +51.9 ps, +5.9 ps     +71.0 ps, +5.8 ps
=============================================== ===================== ===================== =====================

The tree-stage figures of release 1.7 come from the rebuild of its commit in run record 026, and the hold cells
inserted at the tree stage are those that its hold repair reports in each stage log. The tree stage no longer pads the
scan links: the hold cells on scan paths fell from 1,797 to 343 and the placed cells by 1,663. The latest arrival fell
from 260.1 to 251.5 ps but stays above release 1.7's 241.2 ps and the plan's 200 ps. What limits it: the gated groups
above, whose registers spread further on this placement than on release 1.7's, and the ECO stage, where each routing
of its clock changes moved the latest group later (247.0 ps at the first trim, 254.2 ps after its changes were routed,
251.5 ps after the second trim's). The skew, 19.6 ps, is within the plan's 20 ps by 0.4 ps. The ``tck`` delay cells
are chosen before the second trim, which brought ``core_clk`` 11.4 ps earlier than ``tck``, within the plan's 50 ps.
