Crawfordite-WCB plan
====================

The write-combining block ``wcb`` gathers PCIe posted writes from the west edge into 64-byte lines and sends each line to
the mesh stop on the east edge, as an invalidating ownership request when the line is full and as a masked write when it
is not. Reads and snoops from the fabric are looked up against the pending lines and held until the lines that they hit
have left. The block is one flat level in ASAP7 at 900 MHz, about 50,000 placed cells plus nine ``fakeregfile_64x64``
macros. This note is the specification of the implementation. What is seen at the ports and registers is in the interface
specification, which this note does not repeat.

Design
------

============== ================================= ===========================================================================
unit           module                            contents
============== ================================= ===========================================================================
ingress        ``wcb_ingress``                   I0 to I2 registers, ``in_ready``, configuration decode and registers
address match  ``wcb_match``                     line address of every entry, write compare and lookup compare
entry state    ``wcb_entry``                     valid, stream, byte mask flops, full and flush flags, per-entry clock gate
ordering       ``wcb_order``                     line and stream links, tails, flush triggers and propagation, eligibility
line store     ``wcb_store``                     nine ``wcb_sram`` (``u_data0`` to ``u_data7``, ``u_mask``), BIST muxes
egress         ``wcb_egress``                    drain select, credit counters, D1 and D2, east output registers
lookup         ``wcb_lookup``                    L0 to L2, eight wait slots, response queue
test           ``wcb_tap``, ``wcb_bist``         IEEE 1149.1 TAP on ``tck``, March C- engine on ``core_clk``
wrappers       ``wcb_sram``, ``wcb_clock_gate``, the only modules that instantiate macros or library cells
               ``wcb_sync``, ``wcb_reset_sync``
============== ================================= ===========================================================================

``ENTRIES`` (48 to 64, 64 planned) is set once in ``wcb_pkg`` after the first synthesis, to bring the placed cell count
nearest 50,000. 52 was chosen from these runs of the same RTL and flow, counted after detailed placement without taps:

========= ================= ======================== ==============
ENTRIES   synthesized cells placed cells (no taps)   distance
========= ================= ======================== ==============
64        52,697            58,424                   +8,424
53        45,183            50,783                   +783
52        44,624            49,412                   -588
========= ================= ======================== ==============

Each entry costs about 700 placed cells, so the count moves in steps that 52 entries split best. Entry N is row N of every macro. Data macro k holds bytes 8k to 8k+7 of every entry, and its write mask is
the byte enable expanded eight times. The mask macro is written with the beat's enables over the whole row on allocation
and with ones through the write mask on a merge, so no read-modify-write is needed. The byte masks are also kept in flops
because full-line detection needs all 64 bits of an entry every cycle.

Pipeline
--------

Cycles below count from a last beat that is at the west ports, and accepted, in cycle 0.

===== ===== ======================================================================================================
stage cycle work
===== ===== ======================================================================================================
I0    1     ingress register, configuration decode
I1    2     compare the line with every entry that is its line's tail, merge or allocate the lowest free entry,
            decide the links, start the timer
I2    3     write the nine macros at row = entry, update the byte mask flops, set the full flag and its flush request
D0    4     select one eligible entry in round-robin order, take one credit of each channel, mark it issued
D1    5     row at the macros' read port, request fields from the entry flops
D2    6     read data and mask from the macros, loaded with the request fields into the east output registers
ports 7     request and data beats at the east ports, the entry is freed and its waiting lookups released
===== ===== ======================================================================================================

The interface specification allows cycle 8, so one register stage may be added anywhere on this path and no more. The
BIST muxes add none. The latency is checked by a bench assertion on every line that has its credits and no waiting
predecessor.

Lookups run in three stages. L0 is the input register. L1 compares the line with every tail and with the line of the write
in I1 in the same cycle. L2 resolves the tail (the write's entry when the I1 compare matched, otherwise the entry found in
L1), requests its flush, and then answers ``released`` or ``blocked`` through the response queue, or takes a wait slot that
sends ``hit`` and later ``released``.

Stalls
~~~~~~

* The write path stalls only at I0. A beat leaves I0 only while an entry is sure to be free for it in I1 (two free, or one
  with I1 empty), so I1 and I2 never stall. ``in_ready`` is registered from the same test made one cycle ahead, with
  the write then in I1 counted as an allocation, so it is high only when the beat in I0 is sure to leave. A beat
  accepted while it is high therefore finds I0 empty, and no buffer is needed ahead of I0.
* A configuration packet waits in I0 until every entry is free and I1, I2 and D0 to D2 are empty.
* Nothing from D0 on can stall. D0 issues nothing when no entry is eligible or a credit is missing, so lines leave
  the east ports in D0 order.
* ``rs_req_ready`` is high only while the response queue has a place for every lookup in L0 to L2 and one more. Wait
  slots send their own responses and need no queue place.

Bypasses and hazards
~~~~~~~~~~~~~~~~~~~~

* Valid, line address, stream, tail, open, stream youngest, links and timer are written at the end of I1, so the write in
  the next cycle sees them without a forwarding compare. Only the macros and the byte mask flops are written in I2.
* A link is decided and written in the same cycle (I1 for writes, L2 for lookups). A link to a predecessor that has been
  issued, or is issued in that cycle, is recorded as satisfied. A lookup whose tail completes in its L1 or L2 cycle takes
  its slot as already released. No link can then outlive its entry when the entry is freed and reused.
* An entry is eligible once its flush is requested, its line predecessor and (strict streams) its stream predecessor have
  been issued at D0, and the write in I2 does not target it. Issue is enough because D0 order is port order. Completion
  still frees the entry and releases lookups.
* The write in I1 cannot target an eligible entry, because it merges only into an open entry and an open entry has no
  flush request. The I2 check therefore also keeps a macro row from being written and read at one edge, which the macro
  model answers with X.
* A lookup's flush request from L2 closes the entry for the write in I1 in the same cycle, since that lookup was ordered
  first.

Order point
~~~~~~~~~~~

A write is ordered when it enters I1 and a lookup when it enters L1. In the same cycle the write comes first. L1 sees every
write that entered I1 earlier, because their fields were written at the end of I1. L2 adds the write that was in I1 with
the lookup's L1, which is the only write that can change the tail after the compare. A write entering I1 after the lookup
finds the tail closed by the lookup's flush and allocates behind it. The outcomes at the ports are those of the interface
specification, section Order point between writes and lookups.

Ordering and flushes
--------------------

Each line has at most one tail. A write merges only into its line's tail, when that is open, of its stream and, for a
strict stream, also its stream's youngest entry. Otherwise it allocates, links to the old tail and, for a strict stream, to
its stream's youngest entry, and requests the flush of the old tail. A flush of a strict-stream entry is passed to its
stream predecessor, one link per cycle over the whole array, taken in round-robin order.

The timer counts from allocation and merges never restart it. A line written over and over would otherwise never flush,
and its first write would never become visible. Counted through the pipeline, a write accepted in cycle t to an idle block allocates at
the end of cycle t+2, is flushed at the end of t+2+timeout and is at the ports in t+6+timeout (t+7 with timeout 0, held
one cycle by the I2 check). The interface specification bounds this at t+timeout+10, which leaves room for a registered
timer compare.

Capacity flushes start when fewer than 8 entries are free and take one entry per cycle that has no pending stream
predecessor and no flush request, in round-robin order.

Configuration
-------------

A configuration packet is decoded in I0 from the line address all ones and at least one enabled byte. It requests the
flush of every entry, holds I0 and ``in_ready`` low, and takes effect at the end of the cycle in which every entry is
free and I1, I2 and D0 to D2 are empty. The fields, their byte positions and reset values are in the interface
specification, section Configuration. A packet already in I0 when BIST starts takes effect first, because the BIST
engine waits for I0 to be empty too.

Resets
------

=========== ============================================================================================================
reset alone effect
=========== ============================================================================================================
``rst_n``   asserts the core reset asynchronously and releases it at the second ``core_clk`` edge after ``rst_n`` rises
            (``wcb_reset_sync``). Entries, links, wait slots, the response queue, the credit counters, the configuration
            and the BIST engine are cleared. Writes not yet at the east ports are discarded, a running BIST is aborted
            and its status cleared. The fall of ``eg_active`` cancels every lookup that is not fully answered. The TAP,
            its instruction and its run bit are untouched.
``trst_n``  puts the TAP in Test-Logic-Reset with IDCODE selected, and clears the run bit and the TAP's status
            synchronizer. The core keeps running. A running BIST finishes and keeps its status, which the TAP shows
            again four ``tck`` periods after ``trst_n`` rises.
=========== ============================================================================================================

No port accepts a transfer while the logic behind it is in reset. ``in_ready`` and ``rs_req_ready`` are registers cleared
by the core reset. Credit pulses count only at edges at which ``eg_active`` is high. The TAP ignores ``tms`` and ``tdi``
while ``trst_n`` is low. After a reset ends the ready outputs and ``eg_active`` rise from registers a cycle or two after
the core reset is released, so the bench offers a beat, a lookup and a credit from the first cycle after ``rst_n`` rises
and checks that none is taken before its ready (or ``eg_active``) is high.

The east-port controls (``eg_active``, ``eg_req_valid``, ``eg_dat_valid``, ``rs_rsp_valid``) have no asynchronous clear.
A copy of ``rst_n`` through its own ``wcb_sync`` clears them synchronously, so they change only at an edge and a reset
leaves a transfer whole or absent. Their data fields have no reset and load only with a new transfer, so they hold their
values in the reset cycle. ``eg_req_valid`` and ``eg_dat_valid`` take the same input and the same clear.

Test
----

BIST
~~~~

``wcb_bist`` runs on ``core_clk``. It starts when the synchronized run bit goes from 0 to 1, having been seen at 0 since
the core reset. It then raises ``drain_request``, which stops the ingress and the lookup input and flushes every entry, and
waits for ``core_idle`` (I0 to I2 and D0 to D2 empty, every entry free). The March C- run takes 640 macro operations (64
rows times 10), under 1 us at 900 MHz. Reads are compared in the next cycle, and each mismatch sets the fail bit of its
macro. At the end the status is written in one cycle and ``drain_request`` falls. The status layout is in the interface
specification, section BIST status register.

TAP
~~~

The TAP has a 4-bit instruction register and the instructions of the interface specification, section Test access port.

============= ====== ======= ========================================== ===============================================
instruction   code   length  Capture-DR                                 Update-DR
============= ====== ======= ========================================== ===============================================
IDCODE        4'h1   32      ``32'h0C5E_A001``                          none
BIST_START    4'h4   1       the run bit                                run bit from the shifted bit
BIST_STATUS   4'h5   11      the filtered status (see Crossings)        none
BYPASS        4'hf   1       0                                          none
============= ====== ======= ========================================== ===============================================

The instruction and the run bit are loaded on the falling edge of ``tck`` in Update-IR and Update-DR, as IEEE 1149.1
requires. Every code not listed selects BYPASS. IDCODE holds version 0, part number ``16'hC5EA``, manufacturer field
zero and bit 0 set. Boundary scan belongs to the chip-level TAP.

``tdo`` is launched on the falling edge of ``tck`` and its output delay is 40% of the period from the rising edge, so it
has 2 ns at 50 MHz and 1 ns in shift and capture at 10 ns. The inputs have 60% of the period, 12 ns and 6 ns.

Scan
~~~~

* Full scan in 16 chains whose lengths differ by at most 10 flops, stitched in placement order after the first global
  placement. Scan flops replace flops after the floorplan.
* A lockup latch goes where a chain crosses between region branches of the clock tree and where it enters the ``tck``
  flops. The rising-edge ``tck`` flops sit at the end of one chain behind a lockup latch. The falling-edge ``tck`` flops
  (instruction, run bit and ``tdo``) follow them, with ``tdo`` last, so no chain passes from a falling-edge flop into a
  rising-edge one.
* No chain ends on a synchronizer's first stage. That stage can go metastable in functional use, and a chain's last flop
  drives a ``scan_out`` port.
* ``scan_mode`` makes the reset synchronizer pass ``rst_n`` straight through and holds the BIST start low. ``scan_en`` is
  the test enable of every clock gate.
* Once the clock tree is built, each run of a chain between two lockup latches is put in order again, leaf buffer by
  leaf buffer, with its first and last flop kept. Chain neighbours on one leaf see almost no skew on their one-wire path.
  A step between leaves whose clock paths part more than three nets above them loses some 10 ps of hold slack at FF to
  the derate of the parts that the two paths do not share, and is charged as 10 um of extra wire in the ordering; steps
  between nearer leaves are free. This lengthens the scan wiring by about 45% and removes most hold cells from scan
  paths (runs 016 and 018).
* Scan-chain nets must stay under 5% of the routed signal wirelength.

Clocks and modes
----------------

=========== ============ ================= ========== ============ =================================================
mode        core_clk     tck               scan_en    scan_mode    tck to core_clk crossings
=========== ============ ================= ========== ============ =================================================
func        1111 ps      20 ns             0          0            ``set_max_delay -ignore_clock_latency`` 1111 ps,
                                                                   no hold check
bist        1111 ps      20 ns             0          0            as func
shift       10 ns        10 ns, in phase   free       1            timed as synchronous paths, setup and hold
capture     10 ns        10 ns, in phase   0          1            timed as synchronous paths, setup and hold
=========== ============ ================= ========== ============ =================================================

The crossing exception holds only in func and bist, where the clocks are asynchronous. In shift and capture the tester
pulses both clocks at one period and phase, so the crossing paths are real synchronous paths and their hold is checked
both ways. In shift, ``scan_en`` is not held: it is a port with its 40% budget, so that its own paths through its
buffer tree to every scan flop, scan mux and clock gate are timed at 100 MHz beside the chains, which see it as 1 in
practice. Static timing of bist is that of func. It is a mode of its own so that sign-off names the BIST run. All modes
use setup uncertainty 35 ps, hold 8 ps, 5% OCV on cells and nets, SS with maximum RC and FF with minimum RC. Figures that
rest on the typical-only macro view are estimates and carry a 10% cell derate. The block has no divided clock.

Crossings
~~~~~~~~~

=============== ================ ======= ============================================================================
signal          direction        width   synchronizer and reason it is safe
=============== ================ ======= ============================================================================
run bit         tck to core_clk  1       ``wcb_sync``. A level held for many core cycles, acted on at its rise.
BIST status     core_clk to tck  11      ``wcb_sync`` per bit, then a filter in ``wcb_tap`` that takes a value only
                                         when two successive samples agree. The status changes only at a run's start
                                         and end, which are more than three ``tck`` periods apart.
``rst_n``       port to core_clk 1       ``wcb_reset_sync`` (asynchronous assertion, release after two edges), and a
                                         second ``wcb_sync`` copy for the east-port controls.
``trst_n``      port to tck      1       none. ``tms`` is high when it rises, and Test-Logic-Reset holds for ``tms``
                                         high.
=============== ================ ======= ============================================================================

``rst_n`` and ``trst_n`` are asynchronous inputs. Each keeps a bound of one period of the clock that it enters
(``set_max_delay -ignore_clock_latency``) with its hold check removed, in every mode. In shift and capture ``rst_n``
reaches the flops' clears through the synchronizer's bypass, and the tester changes it only with the clocks stopped. A
capture within four ``tck`` periods of a core reset may still show the old status.

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle 1.4 times as tall as wide, at 52% utilization of cells (after scan replacement) and macros. The
first estimate is 9,800 um2, of which the nine macros take 2,107 um2 (8.36 x 28 um each). The core is therefore
9,800 / 0.52 = 18,850 um2, so 116 um wide and 163 um tall. It is recomputed from the first synthesis and fixed at RTL
freeze.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 9c6246b, which guards the last array reads that could index past the 52 entries. The
outline is fixed from there on, sized from that netlist at 52% utilization and 1.4:1 in whole sites and rows, and
written into the flow settings rather than recomputed:

========== ============ ============ ============
outline    width (um)   height (um)  area (um2)
========== ============ ============ ============
core       114.264      159.840      18,264.0
die        118.584      164.160      19,466.7
========== ============ ============ ============

The die adds a margin of eight rows (2.16 um) on each side of the core. A later RTL change needs a reason from a report,
a review finding or a failing test, stated in its commit, and must fit this outline.

======================== ======= =============================================================================
region (west to east)    x (um)  contents
======================== ======= =============================================================================
ingress                  0-12    I0 register, ``in_ready``, configuration
entry array              12-70   address match, entry state, ordering tracker, I1 and I2 registers
macro columns            70-93   pin channel and west column (mask, data 0 to 3), pin channel and east column
                                 (data 4 to 7)
east                     93-116  D2 and east output registers, credits, lookup, BIST engine
======================== ======= =============================================================================

The x ranges are a first estimate for the floorplan script, which finds the units by query. Data macros go in byte order
from south to north in each column, with their pin edges facing west toward the write data. A placement blockage keeps a
pin channel beside each pin edge free of cells. Each byte's eight write-mask pins are joined in the channel, so one net
per byte reaches a macro. The west column is 5 x 28 = 140 um tall and the east column 112 um, which leaves rows for cells
north of both.

Pins
~~~~

===== ======= ====== =====================================================================================
edge  layers  pins   order
===== ======= ====== =====================================================================================
west  M4, M6  628    ``in_`` by byte lane, each data macro's bytes at its height
east  M4, M6  700    ``eg_`` and ``rs_`` in the same byte order
south M5      41     TAP, scan, ``core_clk`` near the middle, ``rst_n``
===== ======= ====== =====================================================================================

M4 and M6 are horizontal, so they reach the long edges, and M5 is vertical for the south edge. The east edge offers 3,395
M4 and 2,546 M6 tracks for its 700 pins.

Crossing over the macros
~~~~~~~~~~~~~~~~~~~~~~~~

M1 to M4 are obstructed over a macro and M5 and M7 are vertical, so east-west wires over a column have only M6. The M6
pitch in the technology LEF is 0.064 um, so one macro height gives 28 / 0.064 = 437 tracks and the west column 2,187. The
wires that cross the west column, counted by group:

========================================================================== ========
group                                                                      wires
========================================================================== ========
read data of the column's own five macros, east to the D2 registers        320
write data of the east column                                              256
write masks of the east column, one per byte                               32
rows and enables of the east column                                        14
eligible vector to the drain select, issued entry back                     71
request fields to D2 (line address, stream)                                44
lookup line and valid west, found tail and hit east                        48
completion, credits, reset copy, BIST control                              about 20
========================================================================== ========

That is about 800 wires. The east column carries about 760, mostly the read data of both columns. The 950 of the first
drawing stays the budget, which leaves room for scan chains and split nets. A VDD and VSS pair of M6 straps (0.288 um
wide, 0.096 um apart) takes about 12 tracks. At the stock 5.4 um strap pitch that is 14% of the tracks, and 950 wires
would fill 51% of the rest. The power grid later widened the M6 straps to 0.416 um at the same 5.4 um pitch, and the
power grid script recomputes the share from the LEF: 950 wires would take 47% of the free M6 tracks over the core
height. The budget stays at 950 wires over a column, on at most half of its free M6 tracks.

``scripts/column_crossing.tcl`` measures the crossing on a routed layout. A column is the box of its macros. The script
counts the nets whose M6 wire spans the box from west to east, and divides the M6 and M5 wire inside the box by the free
track length there. Every net but the supplies is counted, clock nets included. The free tracks are the routing grid's
tracks in the box, less those that the supply straps take with the layer's spacing.

===== ======== ============== =============== ======= =======
run   column   nets crossing  free M6 tracks  M6 use  M5 use
===== ======== ============== =============== ======= =======
029   west     1,005          1,972           55.1%   5.5%
029   east     1,079          1,972           62.6%   10.4%
===== ======== ============== =============== ======= =======

The budget is not met. On the layout of release 2.0 (run 029), 1,005 nets cross the west column on M6 against 950, and
they take 51.0% of its 1,972 free tracks against half; 1,079 nets, 54.7%, cross the east column. The router still
finishes with no violation, so the crossing fits, with less room to spare than planned. The east column's box
includes its empty middle slot, where cells stand and M1 to M4 are open to routing. The figures move by a few tens of
nets from one layout to the next with the routes: the layouts of runs 011 to 029 read 1,005 to 1,101 nets over the
west column and 1,072 to 1,132 over the east column (the run records give each). ``runs/crossing_m6.png`` shows the
M6 wires over both columns in run 029.

Three trials against the crossing were judged at global route on run 015's netlist (run 017): cells moved to the side
of the columns where their connections are, registers moved after global placement, and the east column's write path
moved west of the columns. The last took the east column to 697 nets, but none brought the west column under 1,019.
Its read data (205 nets), the write pipeline (about 200) and the ordering tracker's links with the match results and
drain select (about 360) cross it because the entry array lies west of the columns and the egress east. The budget
stays open. The global route of the placed layout of run 011, which draws the congestion map
(``runs/congestion_m6.png``), had read a mean M6 usage of 58% on the gcells over the west column's macros.

Routing layers and the M7 band
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Signals use M1 to M7. A north-south band is kept for the die's fabric spine and holds no metal of ours, power vias
included. The die sees the block as its outline, whose 118.584 um width holds 1,853 M7 tracks at the 0.064 um pitch. A
third of them is 618 tracks, and the band takes one more, 619 tracks or 39.616 um, so that it holds a third on any
alignment of the die's track grid. The band is never over the macros, whose supplies come
straight down. It lies east of the macro columns, over the egress and lookup logic, whose wires run mostly east-west to
the east pins, so the north-south demand there is lowest. The abstract obstructs M7 everywhere except the band. M8 and M9
carry power only.

Power and IR drop
~~~~~~~~~~~~~~~~~

The grid has M1 and M2 rails, M5 straps of 0.216 um at 2.16 um, M6 straps of 0.416 um at 5.4 um, M7 straps of 0.544 um at
5.4 um outside the band, and an M8 and M9 mesh of 2.0 um straps at 6.0 um under bumps on a 50 um pitch, VDD and VSS
alternating in a checkerboard. Centred on the core that is 3 columns by 4 rows, 12 bumps and 6 per rail. Each 16 um pad
joins every M9 strap of its net under it, so the IR sources given to sign-off tile those overlaps (98 points per rail,
written by the power grid stage). The macros' M4 supply stripes are strapped on M5. The macros draw most of the current,
which is why M5 and M7 run densely over them.

The limit is 3% per rail at 1.25 times the streaming power. Static drop scales with current, so at the workload's own
power the limit is 3 / 1.25 = 2.4%, or 15.1 mV at 0.63 V. The band lets no via from M8 reach M6, so the strip under it
is fed sideways on M6 from its west side only. The first estimate of that was 0.3% (1.9 mV). Measured, it is about 0.9%
(5 to 6 mV), the macros account for about 2%, and the whole grid reads 2.30% on VDD and 2.20% on VSS at 74.0 mW, very
close to the limit. One VDD and one VSS strap on M7 in the 1 um between the band and the core's east edge (x 115.648 and
116.128 um) now feed the strip from the east as well. A trial layout with them read VDD 1.87% and VSS 1.82% at 74.4 mW.
Sign-off keeps 0.2 points of margin, 2.2% or less on each rail, since an ECO or a new tree can add drop. The block
is one level and takes the whole limit.

Power comes from the workload run's activity at SS. Sign-off counts each macro at about 6.5 mW: the macro's Liberty
gives each clock pin 1.345 pJ per edge, 4.84 mW for the two pins at 900 MHz, a placeholder to which sign-off adds the
specification's 1.5 mW. The nine macros so draw about 59 mW of the 75 mW, against 13.5 mW at the specification's
figure, and the drop figures are conservative against the specification's macro power. They are kept so.

Clock tree
~~~~~~~~~~

The ``core_clk`` tree is built by the project's script. The root buffer sits near the south clock pin and drives four
region branches (ingress, entry array, macro columns, east). The macros' ``wclk`` and ``rclk`` pins are sinks of the
register tree, balanced with the flops. The ``tck`` tree is a short trunk from its south pin.

Timing before the tree uses ideal clocks with the 35 ps uncertainty. The tree then costs a setup path its skew plus 5% OCV on
the launch and capture branches below their common point. With insertion at most 200 ps and the root and region trunk
(about 60 ps) shared, that OCV is 0.05 x 2 x 140 = 14 ps. Holding skew to 20 ps keeps the tree's whole cost near 34 ps,
so the stages before the tree aim at +35 ps of setup slack. Port budgets count from the mean arrival, so the port
registers are held within 10 ps of it, inside the 30 ps that sign-off allows on ASAP7. Clock-pin slew stays at or under
60 ps at the typical corner. The ``tck`` tree's insertion is matched to ``core_clk``'s within 50 ps, so the
crossing and lockup paths in shift and capture need little hold repair.

Hold is repaired with delay cells at the tree, global-route and ECO stages, to a margin of 10 ps at FF. Each stage
repairs only the ends under the margin. The first two time estimated wires, and the ECO stage, on the extracted wires,
repairs what they missed. Padding beyond the margin had cost about 600 cells at the ECO stage and 1,130 at global
route (runs 018 and 019).

Inputs have a least delay of 0 ps from the registers' mean clock arrival, and the register that captures an input sees
that edge late by its own skew and the 5% derates, so an input path without hold cells misses hold at FF by up to 13
ps. At the tree stage, before hold repair, the port buffer of each such input becomes the HB delay cell that covers
the miss, tried from the largest needed down while the input keeps 100 ps of setup slack at SS. One cell then serves
as port buffer and hold delay (531 inputs in run 021).

The flow builds the top of the ``core_clk`` tree: a root buffer just inside the south edge under the pin, and one
branch buffer for each of the four regions at the middle of its sinks. Every clock gate drives its registers
directly, as a leaf buffer does: its registers are cut into groups of at most 24 whose half-perimeter is at most 90 um
(``clock_gate_span``), and a copy of the gate, with the same clock, enable and test enable, serves each group after
the first, each at the middle of its group (156 gates and 175 copies in run 029). The tree builder then builds each
branch's tree down to leaf buffers of at most 24 registers within 30 um, and takes each gate or copy as one sink.
After the builder, a buffer whose input net has no other load and whose driver is a buffer or gate of the tree is
taken out, and the gates of each leaf buffer move together to the net above it where the latest register group
below that net then comes in no later, by the timer at SS on estimated wires. Each macro's clock buffer stands beside
the macro's clock pins, just outside the pin channel, or beside the macro's east edge where the other column fills
that spot, and hangs one level above the leaf buffer nearest to the macro.

The flow balances clock units: the registers of one leaf buffer, the clock pins of one macro, or the registers of
one gate or copy. At the tree stage every buffer, gate and delay cell is first sized for speed; each unit earlier
than the 97% quantile of the units' mean arrivals at SS then gets one delay cell ahead of its leaf buffer or gate,
the cell of a ladder of ten (17 to 145 ps in place) whose delay, measured in place, is nearest its gap; and the trim
then sizes the tree, from the root down, toward the mean arrival of the latest group, giving each cell the size that
brings its registers nearest that target without taking any group below it past the target. The trim sizes the
clock gates (``ICGx2p67DC`` to ``ICGx8DC``) and 22 buffer sizes from ``BUFx4`` to ``BUFx24``, in SLVT, LVT and RVT,
measured in place at SS in ``func`` in a layout session of its own, and no size may raise a clock pin's slew above
50 ps at SS or above its present slew. The ECO stage balances and trims again on the extracted wires, routes the
clock changes before the data repairs, and trims once more on the routed clock changes toward its first target. The
``tck`` tree gets buffers at its root in the ECO stage, judged on the extracted wires, until its latest arrival is
within 25 ps of ``core_clk``'s.

Release 2.0 reads 12.0 ps of skew and a latest arrival of 226.5 ps at SS (run 029). The trim's target is the latest
group with every tree cell at its fastest size, 218.2 ps at the tree stage and 220.9 ps at the ECO stage: a gate or
copy on a leaf buffer, with its registers 24 to 32 ps below its clock pin. The ungated groups take delay cells of up
to 46 ps to meet it. The latest arrival stays open against the plan's 200 ps. The root reaches the region branch
buffers 60 to 80 ps after the pin, with 88 to 137 ps of slew at their inputs, and every register is then two to three
buffer levels and a leaf buffer or gate further on. At SS a buffer with its wire takes 20 to 35 ps and a gate 20 to
30 ps, and 11,000 clock pins need five to six cell stages below the pin. No trunk wider than the default has been
drawn: the routes of the wide-wire trials carried the default width on every segment (run record 025). The designs
tried against this target, with their figures, are in run records 014 (three tops of the tree), 020 to 025 (the
unit balance, the trim, the tree without single-load stages, the gates one level up, a tree built by the flow), 028
(six designs of the gates' lift) and 029 (the gates' groups by span).

Vt
~~

Flops and port buffers are RVT. Synthesis maps to RVT and LVT, and repair after placement may use SLVT on
critical paths. SLVT is held to 28% of placed cells or less, checked after each repair. The clock tree was planned in
RVT, but the tree builder takes SLVT buffers and gates where they are faster (about 1,400 of its 1,700 cells in run
012). An all-RVT tree added about 45 ps of insertion and cost about 20 ps of setup at SS in run 014's trials, so the
builder keeps its choice, inside the SLVT share. The trim then gives the tree buffers that it slows LVT or RVT sizes
where those are nearest the target: in run 029, 326 of the tree's 1,349 buffers, delay cells, gates and gate copies
are LVT and 137 RVT. A trial with SLVT sizes alone left the skew at 20.3 ps (run record 022). Since LVT and RVT scale
otherwise than SLVT between the corners, the registers' arrivals spread over 17.3 ps at FF in run 029, against
11.4 ps at SS, with the views' parasitics; hold repair at FF covers it.

Integration notes
-----------------

* The block is one level, so timing across a hierarchy is already flat in sign-off and no IR limit is shared out.
* The mesh stop makes the writes of each stream visible in the order they leave the east ports, and keeps a read that the
  block has released behind every earlier write to its line. The block has no completion input.
* Request and data beats pair by arrival order, one to one. The tag is the entry number and repeats while earlier beats
  with it are still buffered.
* The mesh stop returns credits only after ``eg_active`` rises and restarts the exchange each time it falls. A fall of
  ``eg_active`` cancels every lookup not fully answered, and the fabric frees those ids and sends them again.

Sizes and margins
-----------------

================================= ============================= ===========================
figure                            planned or limit              measured
================================= ============================= ===========================
``ENTRIES``                       48 to 64 (64 planned)         52
placed cells                      about 50,000                  52,796 after routing (run 029)
  synthesized                                                   44,071
  hold                                                          602
  setup repair                                                  3,613
  clock tree (175 gate copies)                                  1,193
  port buffers (538 delay cells)                                1,358
  scan muxes and lockup latches                                 1,123
  test-control trees                                            633
  slew and fanout repair                                        203
flops and chain length            16 chains within 10 flops     16 x 694 (run 029)
core outline                      116 x 163 um                  114.264 x 159.840 um, fixed at RTL freeze
utilization at the floorplan      52%                           52.06% (run 029)
drain latency, port to port       cycle 7 (limit 8)             cycle 7 (bench, every run)
``core_clk`` skew                 20 ps                         12.0 ps (run 029)
``core_clk`` insertion            200 ps                        226.5 ps (run 029)
setup WNS after placement         +35 ps                        +58.2 ps (run 004)
M6 use over the west column       950 wires, 50% of free tracks 1,005 nets, 51.0% (run 029)
SLVT share                        28% or less                   3.8% (run 029)
scan wirelength share             under 5%                      3.51% (run 029)
static IR drop per rail           2.4% at workload power        VDD 1.87%, VSS 1.83% (run 029)
writes and lines per cycle        1.0 each                      1.0000 each (bench)
================================= ============================= ===========================

