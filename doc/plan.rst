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
011   west     1,036          1,972           57.1%   6.4%
011   east     1,072          1,972           63.0%   14.1%
012   west     1,053          1,972           58.4%   6.2%
012   east     1,110          1,972           64.9%   15.6%
015   west     1,078          1,972           59.3%   7.0%
015   east     1,106          1,972           65.7%   16.7%
016   west     1,068          1,972           58.6%   6.6%
016   east     1,123          1,972           66.0%   17.0%
018   west     1,067          1,972           58.8%   6.4%
018   east     1,105          1,972           65.3%   16.9%
019   west     1,067          1,972           58.8%   6.4%
019   east     1,105          1,972           65.3%   16.9%
021   west     1,059          1,972           59.3%   7.5%
021   east     1,112          1,972           65.8%   16.6%
===== ======== ============== =============== ======= =======

The budget is not met. On the routed layout of run 011 (commit 90b4a9b), 1,036 nets cross the west column on M6 against
950, and they take 52.5% of its 1,972 free tracks against half. All M6 wire there fills 57.1% of the free track length,
and over single macros it reaches 85% (``u_mask``) and 81% (``u_data3``). The router still finished with no violation,
so the crossing fits, with less room to spare than planned. The east column's box includes its empty middle slot, where
cells stand and M1 to M4 are open to routing. Run 012 has the same M6 straps and reads up to 38 more crossing nets and
1.9 points more M6 use, so the figures move a little from build to build. The release layout of run 015, with the
test-control trees and the east straps, reads 1,078 nets and 54.7% of the free tracks over the west column, and
run 016 1,068 nets and 54.2%, runs 018 and 019 1,067 nets and 54.1%, run 021 1,059 nets and 53.7%, run 022
1,076 nets and 54.6%, run 023 1,056 nets and 53.5% (1,098 nets and 55.7% over the east column), and run 024
1,101 nets and 55.8% (1,111 nets and 56.3% over the east column). Release 1.8 reads 1,016 nets and 51.5%, and 1,105
nets and 56.0% over the east column (run 027), and release 1.9 1,025 nets and 52.0%, and 1,117 nets and 56.6% over the
east column (run 028). ``runs/crossing_m6.png`` shows the M6 wires over both columns in run 028.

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

The tree builder leaves the clock gates with one to three buffer levels below them, so that whole groups of registers
arrive apart while the registers of one leaf lie within a few ps. The flow balances clock units: the registers of one
leaf buffer, the clock pins of one macro, or the registers behind one gate. Each unit earlier than the 97% quantile of
the units' mean arrivals at SS gets one delay cell ahead of its leaf buffer or gate, the cell of a ladder of ten (17
to 145 ps in place) whose delay, measured in place, is nearest its gap. A gate that would hold back the registers of
its own leaf moves up onto the leaf's input. The tree stage balances on estimated wires in two passes, and the ECO
stage resizes the cells on the extracted wires. The ``tck`` tree gets buffers at its root in the ECO stage, judged on
the extracted wires, until its latest arrival is within 25 ps of ``core_clk``'s. Before the unit balance, on the
routed layout of run 011, the ``core_clk`` skew was 43.4 ps and its latest arrival 336.8 ps at SS, both over the
targets. The trunk from the clock pin to the region branches alone takes about 165 ps, and the gated branches spread
by up to 35 ps among themselves.

Three designs of the tree's top were then built on the placement of run 012 and routed (run 014 gives the table):
one root at the pin feeding an H of two arms and four branches; one root per column of regions, each feeding an arm
at mid-height and two branch buffers, with the trunk nets length-matched on M5 and M6 under a double-width,
double-spacing rule; and the second with larger leaves. Each had its gates at one depth, moved to the middle of
their registers, and a balance step on the extracted wires after routing. The best read 50.8 ps of skew and 384.2
ps of latest arrival routed, against 62.7 ps and 337.0 ps for the kept tree on the same placement, and cost 20 ps of
setup at SS. None reaches the targets, because of the cell delay per level in RVT at SS: a root or arm buffer with
its wire takes 40 to 46 ps, a gate 34 to 48 ps and a leaf 35 to 57 ps, and 11,000 clock pins need five to six cell
stages below the pin's 30 ps of wire, about 200 ps before any other wire. The smallest delay step, a BUFx4 of about
45 ps, balances leaves to about 22 ps either way. The kept tree stays, and both targets stay open after these three
attempts.

The unit balance above is the fourth. On the trial layouts of run 020 the routed skew fell from 47.1 ps to 23.8 ps on
one placement, and the latest arrival rose from 331.4 to 340.1 ps, since every early unit is brought up to the late
ones. It leaves the unit means within about 20 ps, and the latest units, match-line gates with three levels below
them, set the top. Release 1.4 read 23.8 ps and 340.1 ps (run 021).

A trim of the tree's buffers by size follows the unit balance at the tree and ECO stages. The delay cells step by 3
to 12 ps above a first step of 17 ps, so a unit within about 8 ps of the target kept its gap, and a late unit could
not be brought earlier at all. A tree buffer's size moves its registers by finer steps both ways: at SS a leaf
buffer of twelve registers arrives 8 ps earlier as BUFx6f than as BUFx12f, whose larger input also loads its
parent, and 3 to 13 ps later as BUFx16f, BUFx24 or in LVT and RVT. A group is the registers on one net of the tree.
The trim first sizes every tree buffer and delay cell, from the root down, for the earliest arrival of its latest
group; the latest group's mean arrival is then the target, the earliest that the tree reaches. Each buffer then
takes, from the root down, the size that brings its registers' mean arrival nearest the target without taking any
group below it past the target, so that a branch is slowed only as far as its latest group allows. Sizes are
measured in place, at SS in ``func``, in a layout session of its own (the timer answers in under 1 ms there,
against about 100 ms with the four modes at two corners), and no size may raise a clock pin's slew above 50 ps at
SS or above its present slew. At the ECO stage the clock changes are routed and extracted before the data repairs,
since hold repaired on the old wires read -1.8 ps at FF once the resized buffers were routed again. Release 1.5
reads 15.3 ps of skew, under the 20 ps target, and a latest arrival of 309.5 ps (run 022). With every buffer at
its fastest size the latest group arrived at about 300 ps at SS, through twelve cell stages.

Four of those twelve stages drove one load each. The builder runs once for each gate, each branch and the root, and
each run starts from a root buffer of its own, so a gate, a branch buffer or the root drove one buffer, which drove
the rest. After the builder, a ``core_clk`` buffer whose input net has no other load and whose driver is a buffer or
gate of the tree is taken out and its loads move to its input net (267 buffers in run 023; where the buffer is a
region branch buffer, the builder's buffer ahead of it goes instead). The trim now works in two phases around the
unit balance: every buffer, gate and delay cell is sized for speed, the balance chooses its delay cells on those
sizes, and the trim then sizes toward the latest group's mean arrival. It sizes the clock gates as well
(``ICGx2p67DC`` to ``ICGx8DC`` in SLVT, LVT and RVT), chooses among 22 buffer sizes from ``BUFx4`` to ``BUFx24`` in
the three thresholds, and refuses a size that takes a group past the target below the driving cell, whose other
loads a new input load moves too. Release 1.6 reads 13.2 ps of skew and a latest arrival of 247.1 ps at SS, from
309.5 ps (run 023; run record 023 gives four trials).

In release 1.6 the latest groups with their delay cells taken out were those of nine clock gates. The builder of a
branch's tree takes a gate as one more register, so every gate hung on a leaf buffer, often one that drove one or two
gates and nothing else, and a gate placed beside its enable logic reached its own leaves over up to 22 ps of wire.
Each gate now moves to the middle of its registers before the trees are built. After the builder the gates of each
leaf buffer move together to the net above it where the latest register group below that net then comes in no later,
by the timer at SS on estimated wires, since their clock pins load that net and every group below it; a buffer left
without loads is taken out (run record 028). Each macro's clock buffer stands beside the macro's clock pins, just
outside the pin channel, or beside the macro's east edge where the other column fills that spot, and hangs one level
above the leaf buffer nearest to the macro. Release 1.7 read 11.8 ps of skew and a latest arrival of 241.2 ps at SS
(run 024; run record 024 gives five trials). With every cell at its fastest size its latest group arrived at 231.0 ps
at the ECO stage. Once the ECO stage's clock changes are routed, it trims the tree once more on the routed wires,
toward the target of its first trim, since the first pass judges the nets that it changes on their earlier routes.
Release 1.9 reads 19.6 ps of skew and a latest arrival of 251.5 ps (run 028). Its latest groups are those of the
match-line and mask-register gates, whose registers lie 55 to 80 ps behind the gate's clock pin at the tree stage, and
each routing of the ECO stage's clock changes moves the latest group later by 4 to 8 ps (run record 028). The latest
arrival stays open. The trunk from the root at the pin to the four region branch buffers takes 28 to 44 ps of it, with
95 to 133 ps of slew at the branch inputs, and the latest branch, 163 um from the pin, sets the arrival of every
group. A trunk given a rule of twice the width and spacing read 242.3 ps, but its routes carried the tree builder's
rule of the default width with double spacing instead (run record 025), so no wider trunk was drawn.

Another design was built and signed off after release 1.7 (run 025) and not kept. The flow built the tree below the
branch buffers itself: every clock gate copied so that each copy drove the registers of one leaf (156 gates and 493
copies), the other registers under leaf buffers of at most 18, and two levels of mid buffers of at most 8 loads, so
that every register was five cell stages from the pin; a branch buffer whose sinks lay in the M7 band stood west of
it, since a vertical trunk over the band runs on M5; and the unit balance took the longest delay cell within the gap
plus 3 ps rather than the nearest. It read a latest arrival of 231.1 ps and a skew of 16.7 ps, but the clock power
rose from 4.45 to 7.31 mW, setup at SS fell from +54.1 to +43.8 ps and the placed cells rose by 420, while the target
stayed missed. The balance's new choice alone, on this tree, read 233.1 ps routed and cost 18 ps of setup at the ECO
stage on an input path, and was not kept either (run record 025). The root and trunk take about 70 ps to the branch
inputs in every design tried, and a trunk of lower resistance has never been drawn: the routes of the wide-wire
trials carried the default width on every segment (run record 025).

Vt
~~

Flops and port buffers are RVT. Synthesis maps to RVT and LVT, and repair after placement may use SLVT on
critical paths. SLVT is held to 28% of placed cells or less, checked after each repair. The clock tree was planned in
RVT, but the tree builder takes SLVT buffers and gates where they are faster (about 1,400 of its 1,700 cells in run
012). An all-RVT tree added about 45 ps of insertion and cost about 20 ps of setup at SS in run 014's trials, so the
builder keeps its choice, inside the SLVT share. The trim then gives the tree buffers that it slows LVT or RVT sizes
where those are nearest the target: in run 024, 407 of the tree's 1,487 buffers, delay cells and gates are LVT and
103 RVT (530 and 211 of 1,789 in run 023). A trial with SLVT sizes alone left the skew at 20.3 ps (run record 022).
Since LVT and RVT scale otherwise than SLVT between the corners, the registers' arrivals spread over 24.3 ps at FF
in run 024 (28.4 ps in run 023, 33.3 ps in run 022); hold repair at FF covers it.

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
placed cells                      about 50,000                  53,401 after routing (run 028)
  synthesized                                                   44,167
  hold                                                          792
  setup repair                                                  3,600
  clock tree                                                    1,658
  port buffers (555 delay cells)                                1,358
  scan muxes and lockup latches                                 1,123
  test-control trees                                            489
  slew and fanout repair                                        214
flops and chain length            16 chains within 10 flops     16 x 694 (run 028)
core outline                      116 x 163 um                  114.264 x 159.840 um, fixed at RTL freeze
utilization at the floorplan      52%                           52.06% (run 028)
drain latency, port to port       cycle 7 (limit 8)             cycle 7 (bench, every run)
``core_clk`` skew                 20 ps                         19.6 ps (run 028)
``core_clk`` insertion            200 ps                        251.5 ps (run 028)
setup WNS after placement         +35 ps                        +58.2 ps (run 004)
M6 use over the west column       950 wires, 50% of free tracks 1,025 nets, 52.0% (run 028)
SLVT share                        28% or less                   8.8% (run 028)
scan wirelength share             under 5%                      3.77% (run 028)
static IR drop per rail           2.4% at workload power        VDD 1.87%, VSS 1.82% (run 028)
writes and lines per cycle        1.0 each                      1.0000 each (bench)
================================= ============================= ===========================

