Crawfordite-WCB integration notes
=================================

``wcb`` is the write-combining block of one root-port group on the coherent port of the I/O die, and the die carries
eight of them. PCIe posted writes enter on the west edge from the controller, full and partial 64-byte lines leave on
the east edge toward the mesh stop, and reads and snoops from the fabric are looked up on the east edge against the
pending lines. The block is one flat hard macro in ASAP7 at 900 MHz with nine ``fakeregfile_64x64`` macros inside. Its
views are listed in doc/handoff.rst, and what is seen at its ports is specified in doc/interface.rst.

Figures come from run 029 (commit d3d72c6), the layout of release 2.0, unless another run is named. The outline,
pins, macro places and grid have not changed since run 011, where the pin positions were read; each release's clock
tree, and with it the clock latencies below, is its own (``runs/README.rst`` lists the releases).

Outline and pins
----------------

The outline was fixed at RTL freeze, at 52% utilization and 1.4:1 in whole sites and rows. The die edge lies eight rows
(2.16 um) outside the core on every side. Coordinates below are in um from the lower-left corner of the die. The macros
stand in two columns in the middle (x 53.136 to 61.496 um and 65.664 to 74.024 um) with their pin edges facing west.

========== ============ ============ ============
outline    width (um)   height (um)  area (um2)
========== ============ ============ ============
core       114.264      159.840      18,264.0
die        118.584      164.160      19,466.7
========== ============ ============ ============

The pins were counted by edge and layer in the routed DEF of run 011 (``build/layout/wcb.def``). The counts agree with
the floorplan script, which alternates the pins of each long edge between M4 and M6 and puts the south pins on M5.

===== ============================================= ===== ===== ===== =====
edge  ports                                         M4    M5    M6    total
===== ============================================= ===== ===== ===== =====
west  ``in_``                                       314   0     314   628
east  ``eg_``, ``rs_``                              350   0     350   700
south TAP, ``scan_``, ``core_clk``, ``rst_n``       0     41    0     41
===== ============================================= ===== ===== ===== =====

Each pin is one rectangle at the die edge, 0.084 x 0.024 um on M4, 0.070 x 0.032 um on M6 and 0.024 x 0.084 um on M5.
The 512-bit buses and their enables or masks are placed in byte lanes at the height of the data macros. Lane k holds
data bits 64k to 64k+63 and enable or mask bits 8k to 8k+7, at these heights on both long edges (run 011):

====== ==================== ====== ====================
lane   y (um)               lane   y (um)
====== ==================== ====== ====================
0      2.316 to 18.064      4      98.172 to 113.936
1      18.300 to 34.064     5      114.156 to 129.872
2      34.284 to 50.064     6      130.140 to 145.872
3      50.268 to 66.000     7      146.124 to 161.872
====== ==================== ====== ====================

The other ``in_`` pins on the west and the other ``eg_`` and ``rs_`` pins on the east lie between lanes 3 and 4, from
y 66.204 to 97.936 um, level with the mask macro.

On the south edge the pins of chains 0 to 7 (``scan_in[c]`` beside ``scan_out[c]``) lie from x 5.676 to 51.756 um and
those of chains 8 to 15 from x 66.828 to 112.908 um. Between them, from x 54.828 to 63.756 um, stand ``scan_mode``,
``tdi``, ``tms``, ``tck``, ``trst_n``, ``core_clk``, ``rst_n``, ``tdo`` and ``scan_en`` in that order from the west.

Layers and the M7 band
----------------------

Signals are routed on M2 to M7. The supplies use M1 and M2 rails, straps on M5, M6 and M7, and a mesh on M8 and M9. A
north-south band of M7 from x 75.808 to 115.424 um over the full height (39.616 um, 619 of the 1,853 M7 tracks over the
outline, a third and one more) is kept for the die's fabric spine. It lies east of the macro columns and holds no metal
of the block, power vias included (the project's floorplan check, run 029).

The abstract (``wcb.lef``, written by ``flow/views.tcl``) obstructs the layers as follows:

================= ====================================================================================
layer             obstruction in the abstract
================= ====================================================================================
M1 to M6          the whole block (the signal pins on M4, M5 and M6 sit at the edges)
M7                west of x 75.808 um and east of x 115.424 um, so the band is open to the die's router
M8, M9, implants  the whole block (the supply pins are on the M9 straps)
================= ====================================================================================

A VDD and a VSS strap lie on M7 between the band and the core's east edge (centred at x 115.648 and 116.128 um),
inside the eastern obstruction, so the band and the abstract keep their shape.

Supply
------

``VDD`` and ``VSS`` are pins on 19 M9 straps per net, 2 um wide, from y 2.151 to 162.009 um. VDD straps are centred
at x = 4.16 + 6k um and VSS straps at x = 7.16 + 6k um (k = 0 to 18). The grid is built for bumps on a 50 um pitch
centred on the die, VDD and VSS alternating in a checkerboard of 3 columns by 4 rows, 6 bumps per rail:

=========== ============ ============ ============
bump y (um) x 9.292      x 59.292     x 109.292
=========== ============ ============ ============
157.080     VSS          VDD          VSS
107.080     VDD          VSS          VDD
57.080      VSS          VDD          VSS
7.080       VDD          VSS          VDD
=========== ============ ============ ============

Each bump's 16 um pad is taken to join every M9 strap of its net under it. The power grid stage tiles those overlaps
with squares of the strap width (``build/layout/bumps.tsv``), and these 98 points per rail are the IR sources in
``signoff/wcb.toml``. The die must land its bumps at these positions, or the drop must be measured again.

Static drop
~~~~~~~~~~~

The limit is 3% per rail at 1.25 times the power of sustained full-line streaming. Static drop scales with current, so
at the workload's own power the limit is 2.4% (15.1 mV at 0.63 V), at SS. The block takes the whole limit. The drop was
computed with ideal supplies at the feed points, so the drop of the die's bumps, package and grid adds to it.

============================================ ========== ========== ========== ==============================
layout                                       VDD        VSS        power      source
============================================ ========== ========== ========== ==============================
without east straps, signed off              2.29%      2.39%      75.2 mW    run 011
with the east VSS strap, not signed off      2.22%      1.83%      74.3 mW    run 012
with the east VDD and VSS straps             1.88%      1.83%      75.0 mW    run 014
the same, release 1.3                        1.88%      1.83%      75.0 mW    run 019
the same, release 1.4                        1.88%      1.83%      74.5 mW    run 021
the same, release 1.5                        1.88%      1.82%      74.1 mW    run 022
the same, release 1.6                        1.86%      1.81%      73.1 mW    run 023
the same, release 1.7                        1.86%      1.82%      72.5 mW    run 024
the same, release 1.8                        1.87%      1.82%      73.2 mW    run 027
the same, release 1.9                        1.87%      1.82%      73.3 mW    run 028
the same, release 2.0                        1.87%      1.83%      73.6 mW    run 029
============================================ ========== ========== ========== ==============================

In run 011 the worst points lay under the band in the north-east (VDD 14.4 mV at 113.94, 141.21 um, VSS 15.1 mV at
113.62, 145.26 um), whose M6 straps were then fed from the west only. The east straps now feed them from both sides.

Sign-off counts each macro at about 6.5 mW, far above the specification's 1.5 mW, so the drop figure is conservative
against the specification's macro power. The macro's Liberty gives each clock pin a placeholder energy of 1.345 pJ per
edge, both ``wclk`` and ``rclk`` toggle every cycle, and sign-off adds the specification's 1.5 mW to each instance. The
sum agrees with sign-off's power per instance in run 011, at the workload's period of 1.112 ns:

* clock pins: 2 pins x 2 edges x 1.345 pJ / 1.112 ns = 4.84 mW,
* leakage 0.13 mW and the switching of the read data up to 0.10 mW, so 4.97 to 5.06 mW without the addition,
* plus 1.5 mW, so 6.47 to 6.56 mW per macro and 58.9 mW for the nine, against 13.5 mW at 1.5 mW each. The drop at
  the specification's macro power has not been computed.

Clocks
------

``core_clk`` runs at 900 MHz (1111 ps) in functional use and BIST. ``tck`` runs at 50 MHz, asynchronous to it. In
scan the tester pulses both in phase at 100 MHz. The ``core_clk`` root buffer is placed just inside the south edge under its
pin (x 60.396 um), stands at x 47.8 um in the routed layout of run 029 (the stage that moves it was not traced), and
drives one branch per quadrant of the core, and the macros' clock pins are sinks of that tree.
The ``tck`` tree is a short trunk from its pin (x 58.188 um) whose insertion is matched to that of ``core_clk``.

The timing models of run 029 give this insertion delay for the rising edge at 20 ps of input transition, to the
registers on the rising edge (their tables run from 0 to about 319 ps):

========== ======== ================= =================
clock      corner   shortest (ps)     longest (ps)
========== ======== ================= =================
core_clk   SS       181.7             208.3
core_clk   FF       122.0             145.3
tck        SS       181.7             192.0
tck        FF       98.0              104.1
========== ======== ================= =================

The project's own clock check of run 029 reads 12.0 ps of ``core_clk`` skew at SS, within the plan's 20 ps, and a
latest arrival of 226.5 ps, over the plan's 200 ps, which stays open. Timing closes with +36.1 ps of setup at SS and
+8.3 ps of hold at FF over all four modes. The tree is balanced at SS, and at FF its registers' arrivals spread over
17.3 ps. The die should time the block with the models.

Port budgets
------------

The block is signed off against these delays outside it at SS, counted from the mean clock arrival at its registers (the
port registers of ``core_clk`` lie within 6.3 ps of that mean at SS, those of ``tck`` within 17.1 ps, by sign-off's
clock check in run 029). Minimum delays
are 0 ps. In sign-off the inputs are driven by ``BUFx4_ASAP7_75t_R`` and the outputs load 10 fF, and the models leave
the driving cell out. The TAP and scan figures are 40% of their clock's period, with shift and capture in parentheses.

========= ============================================ =========================== ============= =============
group     inputs                                       outputs                     input delay   output delay
========= ============================================ =========================== ============= =============
ingress   every ``in_`` input                          ``in_ready``                500 ps        500 ps
egress    ``eg_req_credit``, ``eg_dat_credit``         every ``eg_`` output        390 ps        450 ps
lookup    every ``rs_`` input                          every ``rs_`` output        390 ps        450 ps
TAP       ``tms``, ``tdi``, ``trst_n``                 ``tdo``                     8 ns (4 ns)   8 ns (4 ns)
scan      ``scan_en``, ``scan_mode``, ``scan_in``      ``scan_out``                444 ps (4 ns) 444 ps (4 ns)
========= ============================================ =========================== ============= =============

``tdo`` is launched on the falling edge of ``tck``, so the die has 2 ns after it (1 ns in scan). ``rst_n`` is
asynchronous and is bounded by one ``core_clk`` period from the pin, without clock latency and without a removal check.

Mesh stop
---------

The block has no completion input, so the mesh stop must:

* make the writes of each stream visible in the order in which they leave the east ports,
* keep a read that the block has released behind every earlier write to its line,
* pair request and data beats by their order at the ports, one to one, and never by tag (an entry number that repeats),
* keep at most 63 credits of each channel out at the block, one credit for each cycle with its credit input high.

The credit counters reset to zero. ``eg_active`` is low during the core reset and rises a cycle or two after its
release, once the counters can count. The mesh stop returns its free buffer slots as credit pulses only after it sees
``eg_active`` rise. Each time ``eg_active`` falls, it takes every slot as free again and repeats the exchange at the
next rise. A pulse while ``eg_active`` is low is ignored, and one in the first cycle with ``eg_active`` high counts. No
pulse is lost to the reset synchronizer, and a core reset of one block cannot strand credits.

A fall of ``eg_active`` also cancels every lookup that was accepted and not fully answered. The fabric must free those
ids and send the lookups again after ``eg_active`` rises. A lookup answered ``hit`` gets a second response,
``released``, and its id stays in use until then.

Resets
------

=========== ==========================================================================================================
reset alone effect
=========== ==========================================================================================================
``rst_n``   asserted asynchronously, released at the second ``core_clk`` edge after the pin rises. Clears the entries,
            wait slots, credit counters, configuration and BIST engine, so writes not yet at the east ports are lost,
            lookups are cancelled and a running BIST is aborted with its status cleared. The ready outputs,
            ``eg_active`` and every valid output are low from the first edge after the fall until at least the
            second edge after the rise. The TAP is untouched. ``rst_n`` must be held low for at least one
            ``core_clk`` period, because it clears two separate synchronizers (the core reset and the copy for
            the east-port controls), and a shorter pulse can clear one and not the other.
``trst_n``  puts the TAP in Test-Logic-Reset with IDCODE selected and clears the run bit. The core keeps running, and a
            running BIST finishes and keeps its status, which the TAP shows again four ``tck`` periods after
            ``trst_n`` rises.
=========== ==========================================================================================================

The east-port valid outputs and ``eg_active`` are cleared at a ``core_clk`` edge, so a reset leaves a transfer whole or
absent. ``trst_n`` enters the TAP without a synchronizer, so ``tms`` must be high when it rises.

Scan
----

=============== ============= =========== ====================================================
phase           ``scan_mode`` ``scan_en`` clocks
=============== ============= =========== ====================================================
shift           1             1           ``core_clk`` and ``tck`` pulsed in phase, 10 ns
capture         1             0           ``core_clk`` and ``tck`` pulsed in phase, 10 ns
=============== ============= =========== ====================================================

``scan_en`` is the test enable of every clock gate. ``scan_mode`` makes the reset synchronizer pass ``rst_n`` straight
from the pin to the core registers' clears, and holds the BIST start low. The tester changes ``rst_n`` only with both
clocks stopped and holds it high through shift. ``trst_n`` has no bypass and clears the TAP registers at the tail of
chain 11, so it must stay high through shift and capture.

The 16 chains are stitched in placement order, chain c over the c-th vertical strip of the core from the west, and
once the clock tree is built the flops between two lockup latches are put in order again by clock leaf, so only the
written chain order describes the layout. In the
chain order of run 029 (``chains.txt``) every chain has 694 scan elements, lockup latches not counted. A lockup latch
(``DLLx1_ASAP7_75t_R``, on the launching register's clock) holds the data over that clock's high phase, so the capturing
side may be up to half a period late. One goes where a chain passes between quadrant branches of the ``core_clk`` tree
and where chain 11 enters the ``tck`` registers. The crossings below were read from the places of the registers on
either side of each latch:

============== ========== ========== ===================================================================
chains         elements   latches    crossings served
============== ========== ========== ===================================================================
0 to 8         694 each   2 each     south-west to north-west branch and back
9              694        3          south-west to north-west, to north-east, then to south-east
10, 12 to 15   694 each   2 each     south-east to north-east branch and back
11             694        3          south-east to north-east and back, then ``core_clk`` into ``tck``
============== ========== ========== ===================================================================

That is 34 latches, 33 between branches and one into the ``tck`` registers. Chain 11 ends with 84 rising-edge ``tck``
registers and then six falling-edge ones: the four instruction bits, the run bit and the ``tdo`` register, which comes
last and drives both ``tdo`` and ``scan_out[11]``. Its bit appears after the falling edge, half a cycle ahead of the
other chains, so ``scan_out[11]`` must be strobed after the falling edge. The shift simulation of the routed netlist,
which strobes 1 ns before the rising edge, shifted at least 256 bits through every chain and saw chain 11 deliver after
693 rising edges instead of 694. Each ``scan_out`` is driven by its chain's last register and toggles in functional
use.

BIST through the TAP
--------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR loads ``4'b0001``, Test-Logic-Reset selects
IDCODE, and data shift least significant bit first. The instruction and the run bit are loaded on the falling edge of
``tck`` in Update-IR and Update-DR, and hold while ``tck`` is stopped low. ``tdo`` has no three-state output and is
driven low outside Shift-IR and Shift-DR. Boundary scan belongs to the die's own TAP.

============= ========== ========== ====================================================
instruction   code       register   use
============= ========== ========== ====================================================
IDCODE        ``4'h1``   32 bits    reads ``32'h0C5E_A001``
BIST_START    ``4'h4``   1 bit      the run bit
BIST_STATUS   ``4'h5``   11 bits    captures the status below, Update-DR has no effect
BYPASS        ``4'hf``   1 bit      bypass, also selected by every code not listed
============= ========== ========== ====================================================

====== ========= =========================================================================
bit    name      meaning
====== ========= =========================================================================
0      done      the last run has finished
1      pass      the last run found no fault (valid when done is set)
10:2   fail      bit 2+k set: macro k failed (0 to 7 data, 8 byte mask)
====== ========= =========================================================================

A run goes as follows:

#. Keep ``core_clk`` at 900 MHz, ``scan_en`` and ``scan_mode`` low and ``rst_n`` high, and keep the mesh stop
   returning credits, because the block drains every pending line before it tests.
#. Select BIST_START, then shift and update a 0 and then a 1. A run starts when the core sees the run bit rise, and
   after a core reset it must first see the bit at 0.
#. The block drops ``in_ready`` and ``rs_req_ready``, flushes and drains every entry, and runs March C- on all nine
   macros at once (640 operations per macro, under 1 us at 900 MHz). Every entry is free afterwards, and the ingress
   and lookups resume.
#. Select BIST_STATUS and read it until done is set. It reads zero while a run is in progress. In the bench a pass
   reads ``11'h003``, and a fault in data macro 3 reads ``11'h021``.

A start during a run is ignored. The specification bounds neither the drain nor the run. The bench allows 32 cycles
from Update-DR to the stop of the ingress and 6,000 to the end of the run. On the routed netlist of run 029 (``make
bist_sim``, run record 013 gives the sequence), the ingress stopped for 647 core cycles, a clean run read ``003``, and
faults planted in ``u_data3`` and ``u_mask`` read ``021`` and ``401``. The same three runs with the delays of the
views' SDF, maximum at SS and minimum at FF (``make bist_sim_sdf``), read the same, with no timing check violated
after the reset but on a synchronizer's first stage. They carry no derate or uncertainty, so the margin at speed is
the ``bist`` mode's sign-off timing.

Estimates and unchecked items
-----------------------------

* Timing through the macros rests on their typical-only view, which serves both corners with a 10% cell derate in
  place of 5%. Every timing figure above and both timing models are estimates to that extent. The kit has one
  extraction rule set, so the SS and FF parasitics give each net the same capacitance.
* The macro power is the Liberty's placeholder clock energy plus the specification's 1.5 mW, so the power and the drop
  are estimates. The activity comes from a simulation without cell delays, which leaves glitch power out.
* Antennas were not checked. The kit has no antenna rules and no diode cell, and sign-off marked the check not
  applicable.
* The timing models cover the functional mode and scan shift. Capture and BIST have no model of their own
  (doc/handoff.rst says why), and their timing at the boundary rests on the block's own sign-off of those modes.
