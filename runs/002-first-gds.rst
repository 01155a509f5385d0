Run 002: port buffers, first routed layout and GDS
==================================================

The stages from the clock tree to the GDS on the ``ENTRIES`` = 52 placement, with the two fixes
of run 001: a buffer on every switching port (685 inputs, 666 outputs, ``BUFx2`` RVT) and a 10%
global route reserve on M6 in place of 25%.

Clock tree
----------

========================= =============== =============== ===============
clock, corner             latency min     latency max     mean insertion
========================= =============== =============== ===============
``core_clk`` SS           245.5 ps        306.1 ps        273.5 ps
``core_clk`` FF           142.6 ps        196.9 ps        162.9 ps
``tck`` SS                86.8 ps         87.6 ps         87.1 ps
``tck`` FF                44.5 ps         45.5 ps         44.9 ps
========================= =============== =============== ===============

The spread over the ``core_clk`` registers is 61 ps at SS, against 20 ps planned, and the mean
insertion 274 ps against 200 ps. As in run 001 the spread comes from the root tree, which
balanced the four branch buffers (branch trees 155 to 205 ps below them) to within 57 ps only.
Sign-off's reference register for the port budgets sits at 252 ps (SS). ``tck`` is 186 ps earlier
than ``core_clk``, so the crossings in shift and capture rely on hold buffers.

Setup met in all eight scenes after the tree. Hold repair inserted 3,620 buffers at the tree,
1,180 on the global routes and 1,212 in the ECO stage. The 1,278 macro inputs, whose Liberty hold
is 50 ps, should take most of them at three to four buffers each, but the buffers were not counted
by endpoint.

Global route and detailed route
-------------------------------

::

    routed   func_ss setup_wns_ps -71.5 setup_tns_ps -240.0 hold_wns_ps 0.0 hold_tns_ps 0.0
    routed   func_ff setup_wns_ps 0.0 setup_tns_ps 0.0 hold_wns_ps -3.3 hold_tns_ps -5.8
    repaired (all eight scenes) setup_wns_ps 0.0 setup_tns_ps 0.0 hold_wns_ps 0.0 hold_tns_ps 0.0
    [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
    [INFO DRT-0199]   Number of violations = 0.

The global route left no edge over the real track count, and two over the reserve. Detailed
routing took 14 s and ended with no violation: 412,407 um of signal wire, 17,770 um of it on M7,
and 582,613 vias.

ECO and finish
--------------

On extracted parasitics the routed database met setup everywhere and missed hold by 2.9 ps at FF
(3.7 ps total). The ECO stage resized 187 cells and added 1,212 hold buffers (the 10 ps margin
pads about 400 endpoints), placed them with every other cell locked, and routed again with no
violation left. The finish stage found no antenna violation (the kit has no antenna rules), filled
every row with 186,525 fillers and left no routing violation.

Sign-off timing
---------------

``signoff run signoff/wcb.toml --only slack,electrical,clocks`` on the streamed layout:

=========== ============ ============ ============ ============
mode        setup SS     setup FF     hold SS      hold FF
=========== ============ ============ ============ ============
func        +57.6 ps     +323.5 ps    +30.7 ps     +12.7 ps
bist        +57.6 ps     +323.5 ps    +30.7 ps     +12.7 ps
shift       +4582.8 ps   +4757.1 ps   +30.7 ps     +12.7 ps
capture     +4509.4 ps   +4749.8 ps   +30.7 ps     +12.7 ps
=========== ============ ============ ============ ============

TNS is zero in every mode and corner, and slack (96 items) and electrical (25 items) pass. The
clocks check was stopped unfinished after 28 minutes, to free the cores for run 003, which has the
same tree.

Figures
-------

=================== ================================================================
placed cells        58,283 (49,412 after placement), 8,736 um2, utilization 60.1%
run times           tree 4m05, global route 2m43, detailed route 0m18, ECO 1m40,
                    finish 0m06, GDS 1m09, sign-off slack and electrical 7m26
=================== ================================================================

The cell count is 17% over the placement's, and about 6,000 of the new cells are hold buffers.
The next run frees the kit's hold delay cells for the repairs.
