Run 014: closure by class
=========================

Commit 97f5668 in a clean clone with the lock beside it: ``make signoff SIGNOFF_ARGS=--record THREADS=8 JOBS=8``. The
layout was built in 17 min, and the floorplan check (12 of 12), the own checks and the views (31 of 31) ran as in run
015, which built the same DEF and netlist. The sign-off run found one fault:

::

    FAIL  crossings    12 of 13 items passed
            fail unlisted/shift: 1 crossings with no [[crossing]] entry: u_tap.tdo (tck) to scan_out[11] (core_clk)

With ``scan_en`` free in shift, the path from the ``tdo`` flop to ``scan_out[11]`` shows in that mode too. Its entry
gained the shift mode (commit bac8880), and ``signoff run --only crossings`` on this layout then passed, 13 of 13. The
run was stopped after 22 groups had passed and crossings had failed, to leave the machine to run 015, which starts
from the fixed commit. This record gives the closure work by class; run 015 gives the release run's verdict.

Every figure below that names run 014 holds for run 015's layout too.

Test-control nets
-----------------

Cause. The wire estimate gives no wire to a net that case analysis holds in every mode, and ``scan_en`` and
``scan_mode`` are held in every mode. ``repair_design -case_ports`` at placement therefore sized the scan-enable tree on
pin loads alone: the scan-mux enable inverter drove 1,089 pins (5.4 ns of slew at SS once the case is lifted), and one
net of run 012 had nine loads more than 60 um apart on an INVx1. No later repair looked at these nets, so the pass of
run 011 rested on its placement, and run 012's failed on ten SE pins of ``u_egress.read_row`` at 0.59 ns.

Fix. ``flow/test_nets.tcl`` finds the nets from the two ports through every buffer and inverter by their Liberty
function, lifts the case analysis in one mode, and re-estimates the wires. After placement it removes the trees and
builds them again by location: leaves of at most 16 sinks within a 40 um half-perimeter on a BUFx4, fanout 8 above,
and a BUFx12f at the port. After the clock tree, global route and ECO it checks every net against 16 loads and 240 ps
at SS (three quarters of the 320 ps limit) and repairs what is over, and the stage stops if any net is still over.
The shift constraints no longer hold ``scan_en``, so its own paths through the tree are timed at 100 MHz with its 40%
port budget. ``make test_nets_self_test`` shows the check refusing forty SE pins hung on one BUFx2 (1,332.8 ps).

On the placement of run 012, built again with the stage (``scan_en`` tree, 12,349 sinks):

====================== ============================================ =====================================
stage                  run 012: largest fanout, worst slew          with the stage
====================== ============================================ =====================================
place_detail           1,089, 5,424 ps (case lifted)                rebuilt: 916 nets, fanout 16, 169.0 ps
cts                    1,089, 5,396 ps                              148.0 ps, no change
route_global           62, 506 ps                                   157.8 ps, no change
eco, extracted         62, 620.0 ps                                 153.1 ps, no change
sign-off electrical    FAIL, 10 pins over, worst 0.5918 ns          PASS 25 of 25, those pins 109 to 141 ps
====================== ============================================ =====================================

In run 014 the stage rebuilt the ``scan_en`` tree after placement from 687 nets (largest fanout 64, 185.7 ps) into
911 nets (fanout 16, 166.4 ps), and the later stages found it within its limits with no edit: 148.6 ps after the
tree, 168.6 ps after global route and 189.2 ps on the extracted wires after the ECO. The ``scan_mode`` tree has three
sinks. The stage adds 913 buffers, and sign-off's electrical check passed, 25 of 25.

IR drop margin
--------------

Cause. The M7 band lets no via from M8 reach the M6 straps under it, so the strip under the band was fed sideways
from the west alone, and the worst drop of both rails lay at its east end (14.0 mV on VDD at x 116 um in run 012).

Fix. One VDD and one VSS strap on M7 in the 1 um between the band and the core's east edge, at x 115.648 and 116.128
um, feed the strip from the east. Run 012 had the VSS strap alone, 108 nm further west, where a VDD strap would have
touched the band.

================================== =========== =========== ========== ==========================================
layout                             VDD         VSS         power      note
================================== =========== =========== ========== ==========================================
run 011, no east strap             2.29%       2.39%       75.2 mW    signed off
run 012, VSS strap                 2.22%       1.83%       74.3 mW    electrical failed
trial, both straps                 1.87%       1.82%       74.4 mW    ``--only ir,grid,electrical``, all passed
run 014 and 015, both straps          1.88%       1.83%       75.0 mW    sign-off, ir 2 of 2
================================== =========== =========== ========== ==========================================

Sign-off counts each macro at about 6.5 mW (4.84 mW of clock-pin energy in the macro's Liberty plus the
specification's 1.5 mW), so the figures are conservative against the specification's macro power.

Clock tree top
--------------

Cause, from run 011: one root buffer near the south pin drove four region branch buffers at their sinks' centroids
over long unbuffered wires, about 165 ps at SS, and five to six levels followed below each branch. Earlier approaches
had worked on the leaves.

Three designs of the top were built on the placement of run 012 and routed, each with the clock gates moved to the
middle of their registers at one depth, leaves sized for an 80 ps slew, an RVT tree, and a balance step on the
extracted wires after routing (SS, ps; routed figures from the clock figures script):

======================================================== =================== ================ ===================
design                                                   tree stage: skew,   routed: skew,    func setup after
                                                         latest arrival      latest arrival   ECO
======================================================== =================== ================ ===================
kept tree (star top, builder's Vt), run 012 placement    43.2, 300.2         62.7, 337.0      +53.1
A: one root at the pin feeding an H, two arms, four      44.5, 322.9         66.5, 405.2;     +28.6
branches                                                                     52.3 balanced
B: a root per column of regions, an arm at mid-height,   39.1, 329.4         54.0, 384.2;     +35.5
two branches each, trunk on M5 and M6 at double width    50.8 balanced
and spacing, length-matched
C: B with leaves of 32 registers and gate leaves of at   45.3, 353.3         not routed       +12.8 at the tree
most 30 um
======================================================== =================== ================ ===================

None reaches 20 ps and 200 ps. Routed at SS in RVT, a root or arm buffer with its wire takes 40 to 46 ps, a gate 34
to 48 ps and a leaf 35 to 57 ps, and the pin's wire alone 30 ps. With 11,059 clock pins in leaves of 48, a gated
register is five to six cell stages from the pin, about 200 ps before any other wire. The smallest delay step, a
BUFx4 of about 45 ps, balances leaves to about 22 ps either way, and the routed spread inside the wide leaves and
the match-line gates' leaves adds 15 to 20 ps. The all-RVT tree also cost setup: the old tree's builder took 1,435
SLVT buffers, and the new ones added about 45 ps of insertion and its OCV. The kept tree stays in the flow, and both
targets stay in signoff/pending after these three attempts. Cloning the 65 gates whose registers span regions was
not tried: each copy must map to one RTL gate in the equivalence check, which was not shown in the time.

On the layout of run 014, with the kept tree, the clock figures script reads 35.5 ps of skew and a latest arrival of
327.9 ps at SS over 11,059 clock pins, against 43.4 and 336.8 ps in run 011. The ``tck`` tree took five buffers at
its root in the ECO stage (a gap of 242.3 ps before, 24.6 ps after) and reads 298.0 ps, 29.9 ps from ``core_clk``.

Hold cells
----------

``make hold_cells`` traces each hold cell (named by hold repair, or an HB delay cell) forward to the endpoints it
serves. On run 011 (4,974 cells, 500 of them port buffers that hold repair resized to HB cells):

======================= =========== ======= ========== ==================== ======================================
class                   endpoints   cells   area um2   worst FF hold, ps    binding mode
======================= =========== ======= ========== ==================== ======================================
scan paths (Q to SI)    2,349       2,998   176.7      +16.7                shift
port inputs             744         1,365   93.5       +12.9                all (``trst_n`` removal)
macro inputs            746         601     44.3       +19.2                all
other functional        14          10      0.6        +25.1                shift
crossings, outputs      0           0       0          --                   --
======================= =========== ======= ========== ==================== ======================================

The largest class is the scan paths, not the macro inputs. 2,199 of their 2,345 SI endpoints would meet hold without
their cells, with 0 to 20 ps: most of these cells only reach the repairs' 10 ps margin. The fix at that cause is to
order chain neighbours under one clock leaf, or from the later-clocked flop to the earlier one where a step changes
leaf, which needs a leaf estimate before the tree or a re-stitch after it. It was not built in this run.

For the macro inputs, a later macro clock makes hold harder, since the data must arrive after the capture edge: a
trial with the macro clocks 70 ps later at SS inserted 2,686 cells at the tree stage against 2,014. The other
direction, the macro clocks 44 to 81 ps earlier, was built and routed on the run 012 placement:

================================================= ===================== ===========================
figure                                            run 012 placement     macro clocks earlier
================================================= ===================== ===========================
hold cells, all / macro class                     4,764 / 582           4,716 / 34
setup into the macro inputs, func SS              +187.7 ps             +139.7 ps
func setup SS / hold FF after ECO                 +53.1 / +15.9 ps      +24.7 / +15.3 ps
placed cells, cell area                           58,320, 8,644.5 um2   57,990, 8,607.1 um2
clock and total power, func SS, default activity  6.03 and 80.19 mW     6.06 and 79.66 mW
================================================= ===================== ===========================

It removed the macro chains but saved only 48 cells in all, cost 28 ps of setup, and would put the macros about 70 ps
ahead of the registers that the skew figure counts, so it was not taken into the flow.

On the layout of run 014 (``make hold_cells``):

======================= =========== ======= ========== ==================== ======================================
class                   endpoints   cells   area um2   worst FF hold, ps    binding mode
======================= =========== ======= ========== ==================== ======================================
scan paths (Q to SI)    2,155       2,734   161.1      +17.0                all
port inputs             721         1,556   102.5      +19.1                all
macro inputs            816         646     47.0       +22.8                all
other functional        6           3       0.2        +29.9                shift
crossings, outputs      0           0       0          --                   --
total                   3,698       4,939   310.7
======================= =========== ======= ========== ==================== ======================================

The hold repairs inserted 69 and 1,891 cells at the tree stage and 1,108 in the ECO, and port buffers that hold repair
resized to HB cells make up most of the rest. The 4,441 cells named by hold repair are 7.6% of the 58,118 placed
cells, which are 16.2% over the requirement's 50,000: 44,590 synthesized, 4,441 hold, 3,608 setup repair, 1,911
clock tree, 1,357 port buffers, 1,125 scan, 913 test control and 173 slew and fanout repair (``make figures``).

Crossing over the macro columns
-------------------------------

``make crossing`` measures the M6 and M5 use over each macro column on the routed layout (the plan gives the method).
The plan's figure of 47% had been computed from the 950 planned wires, never measured:

===== ======== ============== =============== ======= =======
run   column   nets crossing  free M6 tracks  M6 use  M5 use
===== ======== ============== =============== ======= =======
011   west     1,036          1,972           57.1%   6.4%
011   east     1,072          1,972           63.0%   14.1%
014   west     1,078          1,972           59.3%   7.0%
014   east     1,106          1,972           65.7%   16.7%
===== ======== ============== =============== ======= =======

The crossing misses the plan's budget of 950 wires on half the free M6 tracks: in run 014 the crossing nets take
54.7% of the west column's free tracks. Over single macros the M6 use reaches 85% (``u_mask``, run 011). The router
finishes with no violation, so the routing fits, with less room to spare than planned. The miss stands in
signoff/pending. ``runs/crossing_m6.png`` shows the M6 wires over both columns in run 011. Nothing was done yet to
reduce the crossing; joining each byte's write-mask pins in the pin channel, as the plan asks, and the 297 buffers
and 74 hold cells found on crossing nets over the west column are where to look.

The flow's own stops
--------------------

The global placement stage reads every mode's constraints through ``flow/check_constraints.tcl`` and stops on a read
warning (a name that matches nothing), a port without a delay that no ``set_max_delay`` bounds, an output with an
unconstrained path, an unclocked register or a loop. The scan inputs are stitched in the next stage, so SI pins without
a driver are let through and counted. ``make constraints_self_test`` runs it on two files of tests/cases, and CI runs
the self-test:

::

    FAIL sdc_read/func: wcb_func_unknown_port.sdc, 2 warnings: [WARNING STA-0366] port 'eg_req_parity' not found.
    FAIL sdc_gaps/func: output_delay 1 (eg_active); without a port delay but bounded: rst_n; ...

Worst paths
-----------

From ``make worst_paths`` on the layout of run 014, with the script's own extraction (ps). Cells include
clock-to-output; launch and capture are the clock latencies at the path's ends.

::

    setup, func at SS
    startpoint                          endpoint                                        slack  cells  wires  launch capture
    u_lookup.slot_valid[0]              u_lookup.rs_rsp_id[7]                           45.5   990.4  1.8    296.6  253.9
    u_egress.read_row[0]                gen_entry[20].u_entry.flush_request             50.7   939.3  15.1   308.6  257.4
    u_egress.read_row[0]                gen_entry[36].u_entry.flush_request             51.4   939.0  15.1   308.6  257.4
    u_egress.read_enable                gen_entry[50].u_entry.flush_request             53.4   945.1  7.4    308.1  257.2
    u_egress.read_enable                gen_entry[11].u_entry.flush_request             53.7   939.0  13.9   308.1  257.2

    hold at FF, every mode
    gen_entry[19].u_entry.mask_q[22]    u_order.line_pred[213]                          14.2   37.8   0.1    140.5  166.5
    gen_entry[50].u_entry.mask_q[18]    gen_entry[29].u_entry.mask_q[20]                14.2   35.8   0.0    147.6  172.4
    gen_entry[28].u_entry.mask_q[36]    gen_entry[2].u_entry.mask_q[30]                 14.3   37.9   0.1    147.7  174.8
    gen_entry[15].u_entry.mask_q[34]    u_ingress.ingress_data[256]                     14.4   36.5   0.1    146.3  170.0
    gen_entry[30].u_entry.stream[3]     u_ingress.write_stream[2]                       14.4   39.6   0.0    134.6  167.6

The setup paths are logic-bound (about 940 to 990 ps of cells, almost no wire), and each loses 40 to 50 ps to clock
skew: the egress and lookup registers that launch them are clocked 40 to 55 ps after the entry registers that capture
them. The hold paths are scan steps between neighbouring flops (Q to SI) whose capture is clocked 24 to 33 ps late.
Next to try: useful skew on the entry flush registers or the egress read registers (a leaf delay in the ECO's balance
step), and chain order under one clock leaf, which would also remove most of the scan-path hold cells.

Not checked
-----------

* The scan-path fix for hold (chain order under one clock leaf) is proposed, not built.
* Gate cloning for the clock gates whose registers span regions was not tried.
* The crossing over the macro columns was measured, not reduced.
* The hold-cell classes and the worst paths come from the project's own extraction of the final DEF, which read 1 to
  3 ps from sign-off's on run 011. The "bypassed" slacks are estimates that ignore load changes.
* The macro-clock trial and the clock-top designs were built on the placement of run 012, with the single east
  strap, and were not signed off.
