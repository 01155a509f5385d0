Run 020: hold repair, input delay cells and clock units, trials and a stopped release candidate
================================================================================================

Six trials started from the databases of run 019 (commit 2798c4d) in working copies of the flow, at 7 threads. A to C
reran the flow from the clock tree stage on run 019's placement; D to F reran it from detailed placement, since the
test-control trees are built there. Each was routed, went through the ECO and finish stages, and was judged with
``make figures`` and ``make hold_cells``. None went through sign-off. Run 020 itself was ``make signoff
SIGNOFF_ARGS=--record THREADS=8 JOBS=8`` in a clean clone of commit 0dcfa16 (trials A and C); it was stopped after 10
sign-off checks had passed (lock, placement, size, structure, design, grid, lvs, crossings, macros, rtl) to make
room for run 021, which adds trials D and F.

Causes
------

* Hold cells. In run 019 the tree stage inserted 1,274 hold buffers and the global-route stage 1,130, although the
  global routes read the worst hold slack at FF as +1.9 ps before that repair. The layout tool's hold repair pads
  ends that already meet the 10 ps margin unless told not to, the cause that run 019 removed at the ECO stage only.
* Port inputs, 1,598 hold cells in run 019, the largest class. An input's least delay is 0 ps from the registers'
  mean clock arrival, and the register that captures it sees the edge late by its skew and the 5% derates. On
  ``in_data[247]`` at FF the reference register's early arrival was 144.6 ps and the capturing register's late
  arrival 164.9 ps, so with the 8 ps uncertainty the path needed 29 ps of delay to meet hold and 39 ps to meet the
  repair margin. The port buffer, which the repair had made an HB2 delay cell, and the enable mux gave 34 ps, and
  the repair added an HB1 cell behind the mux.
* Clock skew. With the same flow, a change of placement moved the routed ``core_clk`` skew from 35.3 ps (A) to
  47.1 ps (D). Grouped by unit (the registers of one leaf buffer, or all those behind one clock gate), the routed
  arrivals of D lay within 2.1 ps inside a leaf and 9.6 ps inside a gate's unit, but the unit means spread from
  285.5 to 327.5 ps. The earliest units were gates with one buffer level below them (``gen_entry[18]`` allocate
  gate, 20 registers), the latest the match-line gates with three (``u_match.gen_line[16]``, 40 registers spread
  along the match array). The balance step of the flow delayed every ungated leaf by one BUFx4 and left the gates
  alone.

Changes tried
-------------

* A: hold repair at the tree and global-route stages repairs only the ends under the margin, as the ECO stage does.
* B, C: before hold repair at the tree stage, the port buffer of each input that misses the margin becomes an HB2,
  HB3 or HB4 delay cell. B chose the cell by light-load Liberty delays with a 60 ps setup reserve; an HB4 on
  ``in_be[46]`` took 121 ps at SS instead of the 73 ps of the table, and setup at the tree stage fell from +34.4 to
  +13.8 ps. C tries the cells from the largest needed down and lets the timer keep one only where the input's setup
  slack at SS stays at 100 ps or more.
* D: the leaves of the test-control trees take up to 32 scan-enable pins, the constraints' fanout limit, instead of
  16.
* E, F: a clock unit balance at the tree stage and again at the ECO stage on the extracted wires. Each unit earlier
  than the 97% quantile of the unit means gets one delay cell ahead of its leaf buffer or gate. E ordered its ladder
  by light-load delays and stepped along it while the error shrank, which left the unit means at 297.7 to 331.7 ps
  at the tree stage. In place the ladder's order was wrong (HB4xp67 RVT added 108 ps ahead of a leaf buffer against
  73 ps on a light load, and HB2xp67 RVT more than HB4xp67 SLVT), so the stepping stopped early. A variant that
  started from the cell nearest the light-load delay left most leaves of one branch 15 to 24 ps over the target at
  the tree stage; it was not routed. F measures each cell's delay in place, on one leaf and on one gate, takes the
  nearest, and runs two passes, since a delay cell unloads its leaf's parent net and speeds up the units balanced
  before it.

Results
-------

Setup and hold are the ECO stage's own figures after its repairs (func, SS setup and FF hold). Skew and latest arrival
are ``make figures`` on the extracted routed wires; hold cells are those named by the repairs.

===== =================================== ========== ======== ========= ========== ========= =========
trial change                              hold cells placed   skew ps   latest ps  setup ps  hold ps
===== =================================== ========== ======== ========= ========== ========= =========
019   base (8 threads)                    2,485      55,716   33.7      324.6      +44.1     +12.3
A     margin-only hold repair             1,368      54,596   35.3      326.0      +42.3     +10.0
B     A, input delay cells by table       912        54,116   33.8      324.4      +17.8     +10.2
C     A, input delay cells by the timer   944        54,179   36.3      327.7      +26.8     +10.1
D     A, test-control leaves of 32        1,528      54,319   47.1      331.4      +28.8     +10.1
E     C, D, unit balance by table         1,064      54,262   42.2      339.8      +50.8     +9.1
F     C, D, unit balance measured         1,079      54,090   23.8      340.1      +34.5     +9.2
===== =================================== ========== ======== ========= ========== ========= =========

* A: 1,135 hold buffers at the tree stage and 129 at global route, against 1,274 and 1,130; the ECO stage added 19 on
  the extracted wires. All hold cells (``make hold_cells``) 1,644 against 2,985.
* C: 514 port buffers replaced, 725 hold buffers at the tree stage. The setup figure is the path from ``rs_rsp_ready``
  to ``u_lookup.rs_req_ready``, whose capturing register is clocked 52 ps before the mean arrival. No replaced port
  buffer lies on it; run 019's ECO stage read +44.1 ps as its worst. Run 020 gave the same figures as trial C.
* D: the scan-enable tree fell from 911 to 481 nets (898 to 483 test-control buffers) with a worst slew of 155.7 ps
  at SS against the 240 ps target. The new placement changed the clock tree, and its skew rose.
* F: unit means at the tree stage from 267.5 to 328.0 ps before and from 308.9 to 331.2 ps after (5% to 95%: 311.9 to
  325.9 ps), 362 cells; at the ECO stage from 300.8 to 340.7 ps before and 319.8 to 340.7 ps after, 69 cells added
  and 330 resized. No gate had to move up onto its leaf's input. Hold at FF after the ECO repair read +9.2 ps, under
  the 10 ps margin, where 260 cells were added.

Trials A, C, D and F were kept and are the flow of run 021. On one placement the latest arrival rose by 8.7 ps with
the balance (D to F), since every early unit is brought up to the quantile. Neither clock target of the plan is met.

Not checked
-----------

* Only run 020's first 10 sign-off checks ran. The trials had no sign-off run.
* The trials ran at 7 threads and run 019 at 8. Trial C at 7 threads and run 020 at 8 gave the same figures.
