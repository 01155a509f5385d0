Run 019: no hold padding beyond the margin at the ECO stage, whole sign-off from a clean clone
==============================================================================================

Commit 00994c3 in a clean clone with the lock beside it: ``make signoff SIGNOFF_ARGS=--record THREADS=8 JOBS=8``.
The RTL, constraints, netlist and every stage up to detailed routing are those of run 018. The only change is in the
ECO stage's hold repair, which now repairs only the ends under the 10 ps margin.

The run took about 90 min in all (the sign-off run about 64 min of it).

Verdict: ``SIGNOFF PASS wcb: 28 passed``; not applicable: frozen, antenna (the kit has no antenna rules), rebuilt,
levels, faults, and record, which wrote its 16 figures to ``runs/signoff.csv``. The lock was judged, 2 of 2. The
target itself ended with an error, since the two own clock checks failed, as in runs 015 to 018.

::

    PASS  lock 2/2, placement 4/4, design 14/14, size 2/2, structure 7/7, grid 7/7, crossings 13/13, lvs 7/7
    PASS  equiv 6/6, macros 7/7, rtl 6/6, parasitics 3/3, electrical 25/25, slack 96/96, corners 17/17
    PASS  power 4/4, bench 16/16, coverage 3/3, routing 5/5, gatesim 24/24, ir 2/2, drc 3/3, mutants 2/2
    PASS  exceptions 3/3, constrained 33/33, clocks 32/32, sdc 39/39, goals 3/3
    SIGNOFF PASS wcb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst slack by mode and corner (ps, from the sign-off report), over register, port, latch and asynchronous checks:

======== ======== ======= ======== ======= ======== =======
mode     SS setup SS hold TT setup TT hold FF setup FF hold
======== ======== ======= ======== ======= ======== =======
func     +52.9    +30.9   +220.3   +23.5   +306.8   +11.6
bist     +52.9    +30.9   +220.3   +23.5   +306.8   +11.6
shift    +675.0   +30.9   +782.6   +23.5   +816.5   +11.6
capture  +675.0   +30.9   +782.6   +23.5   +841.5   +11.6
======== ======== ======= ======== ======= ======== =======

TNS is 0 in every mode and corner. The worst hold path at FF is the scan link from ``gen_entry[44].u_entry.mask_q[41]``
to ``gen_entry[8].u_entry.mask_q[43]``. Other figures: DRC 0 (drc 3 of 3, routing 5 of 5, lvs 7 of 7), IR drop 1.88%
on VDD and 1.83% on VSS against 2.4% at 74.99 mW (clock 6.86 mW), gate-level simulation 24 of 24, mutants 28 of 30 and
20 of 20 (the same two survivors), coverage 99.2% of lines and 93.9% of branches, 8,482.1 um2 of cells by sign-off's
count, 415,262 um of signal wire. Sign-off read 42.4 ps of clock skew, and the ``core_clk`` port registers within
8.2 ps of the mean arrival at SS in ``func``.

The project's own checks on this layout all passed but the two clock targets: the floorplan and scan check (12 items),
the scan shift simulation of all 16 chains on the routed netlist, the four-state outputs on RTL and netlist, BIST
through the TAP on the routed netlist (003, 021, 401), SLVT share 7.8%, scan wire share 4.24%, the M7 band, ``tck``
within 24.3 ps of ``core_clk``, and the hand-off views (31 items). ``core_clk`` skew (33.7 ps against 20 ps) and latest
arrival (324.6 ps against 200 ps) failed, as listed in ``signoff/pending``.

The working build folder, which ran the ECO and finish stages again on run 018's routed database, wrote the same final
DEF as this run (the same checksum), so the reports of ``make hold_cells``, ``make worst_paths`` and ``make crossing``
below come from that copy.

Cause
-----

The ECO stage of run 018 added 629 cells, 623 of them hold cells, although its own timing on the extracted wires
read the worst hold slack at FF as +12.3 ps in every mode before the repair, above the 10 ps margin. The tool's hold
repair keeps slack in hand beyond the margin at ends that already meet it, unless told to repair only the ends under
the margin (``tools/README.rst`` names the option). A probe of run 016 had found the same: 419 scan links whose only
hold cells came from the ECO stage, whose slack before that stage read 10.8 ps or more (median 16.7 ps) in shift at
FF. The tree and global-route stages keep their padding, since their wires are estimates; at the ECO stage the wires
are those that sign-off extracts.

Fix
---

``flow/eco.tcl`` asks a hook procedure for the options of its hold repair. ``flow/settings.tcl`` gives hooks without
options, and the tools' make include names ``tools/pnr_hooks.tcl``, which gives the layout tool's option to repair only
the ends under the margin at the ECO stage. Nothing else changes.

Judged first on run 018's routed database in the working build folder (the ECO and finish stages again, 8 threads):
the ECO stage added 6 cells against 629, and its hold slack at FF after repair read +12.3 ps against +16.3 ps.

Result
------

Same netlist, placement, tree and routes up to the ECO stage, run 018 against this run (``make hold_cells``,
``make figures``, ``make crossing``, sign-off):

============================================== ===================== =====================
figure                                         run 018               run 019
============================================== ===================== =====================
cells added by the ECO stage                   629                   6
hold cells, all (cells, area)                  3,610, 231.3 um2      2,985, 194.8 um2
  scan paths (endpoints, cells)                830, 1,129            524, 737
  port inputs                                  772, 1,829            763, 1,598
  macro inputs                                 847, 644              847, 643
  other functional paths                       231, 8                227, 7
hold cells named by the repairs                3,108                 2,485
placed cells                                   56,339                55,716
scan wire share of routed signal wire          4.28%                 4.24% (limit 5%)
``core_clk`` skew, latest arrival at SS        33.7 ps, 324.5 ps     33.7 ps, 324.6 ps
``tck`` against ``core_clk``                   24.4 ps apart         24.3 ps apart
M6 crossing, west and east column              1,067, 1,105 nets     1,067, 1,105 nets
worst hold at FF (``make worst_paths``)        +15.3 ps              +9.8 ps
power at SS on the workload run (total, clock)  75.03 mW, 6.86 mW      74.99 mW, 6.86 mW
worst setup at SS, worst hold at FF (sign-off) +52.9 ps, +16.1 ps     +52.9 ps, +11.6 ps
IR drop, VDD and VSS                           1.88%, 1.83%          1.88%, 1.83%
DRC                                            0                     0
============================================== ===================== =====================

The hold cells fell by 625 and the placed cells by 623, to 11.4% over the requirement's about 50,000. The hold margin
that the layout keeps at FF fell from about 15 ps to about 10 ps.

Worst paths
-----------

From ``make worst_paths`` (ps). Cells include clock-to-output; launch and capture are the clock latencies.

::

    setup, func at SS
    startpoint                          endpoint                                     slack  cells  wires  launch capture
    rs_rsp_ready                        u_lookup.rs_req_ready                        55.3   544.0  5.0    302.3  252.7
    u_egress.read_row[0]                gen_entry[22].u_entry.flush_request          60.7   934.8  9.4    307.9  256.5
    u_egress.read_row[1]                gen_entry[19].u_entry.flush_request          61.1   931.6  12.6   307.8  256.9
    u_egress.read_row[0]                gen_entry[6].u_entry.flush_request           61.1   934.3  9.4    307.9  256.5
    u_egress.read_row[0]                gen_entry[38].u_entry.flush_request          61.4   935.4  9.1    307.9  257.2

    hold at FF, every mode
    gen_entry[8].u_entry.deadline_q[10]  u_ingress.store_data[44]                    9.8    35.6   0.0    138.4  169.5
    gen_entry[29].u_entry.stream[2]      gen_entry[18].u_entry.stream[2]             11.3   38.1   0.0    136.5  162.3
    gen_entry[26].u_entry.mask_q[29]     gen_entry[49].u_entry.mask_q[29]            11.8   35.9   0.0    146.1  172.1
    gen_entry[2].u_entry.deadline_q[15]  u_ingress.write_data[87]                    12.0   38.5   0.2    135.1  168.4
    gen_entry[44].u_entry.mask_q[41]     gen_entry[8].u_entry.mask_q[43]             12.2   36.0   0.1    145.4  175.5

The setup paths are those of run 018. The hold paths are now scan links between leaves whose clock paths part far up,
each a single wire from one flop to the next flop's scan input, with 12 to 16 ps of skew after the common path's
credit. The first reads 9.8 ps in the project's own timing, under the repairs' 10 ps margin, where the ECO stage's
timing read it over the margin. Next to try: charge far steps in the leaf order more, which costs scan wire (4.24%
against 5%), or repair hold at the ECO stage with a margin that covers the difference between the two timings.

Not checked
-----------

* The tree and global-route stages still pad beyond the margin; how many of their cells the final wires need was not
  measured.
* Hold at FF keeps about 2 ps over the repairs' 10 ps margin instead of about 6 ps. The margin itself was not
  changed.
* The BIST, scan shift and four-state simulations run without delays.
