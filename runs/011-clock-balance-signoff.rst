Run 011: clock delay balance and tck matching, whole sign-off
=============================================================

Commit 90b4a9b in a clean clone: ``make gds layout_pictures`` (15 min 57 s at 8 threads), then
``make signoff SIGNOFF_ARGS=--record`` (own checks, hand-off views and the whole sign-off run, 92 min 18 s, of which the sign-off run took 84 min).

Verdict: ``SIGNOFF PASS wcb: 27 passed``; not applicable: lock (no lock folder beside the clone), frozen, antenna (the kit has no antenna rules), rebuilt, levels, faults, and record, which wrote its 16 figures to ``runs/signoff.csv``. The target itself ended with an error, since two own clock checks failed.

::

    PASS  placement 4/4, design 14/14, size 2/2, structure 7/7, grid 7/7, crossings 11/11, lvs 7/7
    PASS  macros 7/7, equiv 6/6, parasitics 3/3, electrical 25/25, slack 96/96, corners 17/17
    PASS  coverage 3/3, routing 5/5, bench 16/16, power 4/4, rtl 6/6, drc 3/3, gatesim 24/24, ir 2/2
    PASS  mutants 2/2, exceptions 3/3, clocks 32/32, constrained 33/33, sdc 39/39, goals 2/2
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wcb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Worst slack by mode and corner (ps, from sign-off's timing reports), over register, port, latch and asynchronous
checks:

======== ======== ======= ======== ======= ======== =======
mode     SS setup SS hold TT setup TT hold FF setup FF hold
======== ======== ======= ======== ======= ======== =======
func     +43.8    +35.3   +225.9   +25.5   +306.7   +14.8
bist     +43.8    +35.3   +225.9   +25.5   +306.7   +14.8
shift    +697.5   +35.3   +799.5   +25.5   +854.2   +14.8
capture  +697.5   +35.3   +799.5   +25.5   +854.2   +14.8
======== ======== ======= ======== ======= ======== =======

TNS is 0 in every mode and corner.

Other figures: DRC 0 and router violations 0, antenna not checked (no rules in the kit), IR drop
2.29% on VDD and 2.39% on VSS against 2.4% at 75.2 mW (macros 58.9 mW, clock 7.1 mW), 57,770 placed cells
(44,771 synthesized), 59.2% of the core, 403,689 um of signal wire. Coverage 99.2% of lines and 93.9% of branches,
mutants 28 of 30 and 20 of 20. Sign-off read the core_clk tree at 295.8 ps of mean arrival at SS with 49.9 ps of
skew, and the port registers within 41.0 ps. The hand-off views passed their check, 12 of 12 items.

The project's own checks on this layout (``make checks``, ``make check_floorplan``, ``make views``):

============================== =========================================== ======
check                          figure                                      result
============================== =========================================== ======
floorplan and scan             12 items: utilization 52.06%, outline 1.399 pass
scan shift, routed netlist     16 chains of 694 shift 256 bits each        pass
four-state outputs after reset RTL and routed netlist, 69 samples          pass
SLVT share                     6.8% of 57,770 cells, limit 28%             pass
scan wire share                3.33% of 403,689 um, limit 5%               pass
M7 band                        no shape of ours                            pass
``core_clk`` skew              43.4 ps, plan 20 ps                         fail
``core_clk`` latest arrival    336.8 ps, plan 200 ps                       fail
``tck`` against ``core_clk``   339.6 against 336.8 ps, plan within 50 ps   pass
hand-off views                 12 items, 1369 pins in LEF and both models  pass
============================== =========================================== ======

Clock skew
----------

The tree builder leaves registers behind clock gates about 30 ps later than the ungated ones. Four approaches were
tried on one placement (the previous layout's), judged first at the tree stage on estimated wires, where the skew
reads a little higher than routed:

========================================================== ================ ================ =====================
approach                                                   skew at the tree latest arrival   outcome
========================================================== ================ ================ =====================
planned tree, gated branches built first (runs 008, 010)   64.6 ps          322.5 ps         60.8 ps routed (010)
tree builder's skew bound of 15 ps on every build          59.8 ps          356.3 ps         no gain
tree builder's own tree repair with a 20 ps bound          81.3 ps before   and after        no cell changed
gates and macro buffers moved up the ungated tree          198.4 ps         464.1 ps         worse, dropped
a buffer ahead of each early ungated leaf                  38.8 ps          312.7 ps         41.7 ps routed, kept
========================================================== ================ ================ =====================

The kept approach delays the ungated leaves to the gated registers' mean. What remains is the spread among the gated
branches themselves (296 to 337 ps at the estimate) and the branch imbalance. The latest arrival is set by the
trunk, which takes about 165 ps from the clock pin to the four region branches at SS, and by five to six levels
below each branch. Both plan targets stay open. Setup closes all the same.

The tck tree got six buffers at its root in the ECO stage (a gap of 253.4 ps before, 6.0 ps ahead after, on the
extracted wires), so the ``tck`` target of the plan is met.
