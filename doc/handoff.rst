Crawfordite-WCB hand-off views
==============================

The write-combining block ``wcb`` goes to chip integration as a hard block of 118.584 by 164.160 um in ASAP7, with 1369
signal pins on its west, east and south edges and its supplies on the M9 straps under the bumps. ``make views`` writes
the views below from the final database of the layout into ``build/layout/views/`` and then checks them. The GDS comes
from the layout flow itself (``make gds``).

Views
-----

======================= ============================================================================================
file                    contents
======================= ============================================================================================
``wcb.lef``             abstract: outline, signal and supply pins with their shapes, obstructions
``wcb_ss.lib``          timing model at SS (0.63 V, 100 C), functional mode
``wcb_ff.lib``          timing model at FF (0.77 V, 0 C), functional mode
``wcb_shift_ss.lib``    timing model at SS, scan shift mode
``wcb_shift_ff.lib``    timing model at FF, scan shift mode
``wcb_ss.spef``         parasitics of every signal net, extracted from the routed wires, as timed for ``wcb_ss.lib``
``wcb_ff.spef``         the same, as timed for ``wcb_ff.lib``
``wcb_ss.sdf``          cell and wire delays and timing checks at SS from ``wcb_ss.spef``, for simulation of ``wcb.v``
``wcb_ff.sdf``          the same at FF
``wcb_func.sdc``        constraints of the ``func`` mode, as the timer resolves them on the final layout
``wcb_bist.sdc``        the same for ``bist``
``wcb_shift.sdc``       the same for ``shift``
``wcb_capture.sdc``     the same for ``capture``
``wcb.v``               final netlist, written before the fill, so it holds no filler cells
``chains.txt``          the 16 scan chains, each from its ``scan_in`` to its ``scan_out``, lockup latches included
======================= ============================================================================================

The netlist and the chain order are copies of the files that the layout flow writes. Every view is made again when the
final database changes, or when the content of a script or constraint file that it reads changes.

Abstract
--------

The pins keep the layers and places of the floorplan:

======= ================================================ ======== ======
edge    ports                                            layers   pins
======= ================================================ ======== ======
west    ``in_``                                          M4, M6   628
east    ``eg_``, ``rs_``                                 M4, M6   700
south   TAP, ``scan_``, ``core_clk``, ``rst_n``          M5       41
======= ================================================ ======== ======

``VDD`` and ``VSS`` are pins on the M9 straps, 2 um wide and alternating, where the die's bumps land on a 50 um pitch.

M1 to M6, M8, M9 and the implant layers are obstructed over the whole block. M7 is obstructed everywhere except the band
kept for the die's fabric spine, from x = 75.808 um to x = 115.424 um over the full height. That is 619 of the 1,853 M7
tracks over the outline, a third of them and one more. The band holds no metal of the block. The layout itself carries an M7 obstruction over the band, which kept the block's router
out of it. The abstract script takes that obstruction off and puts obstructions on either side of the band instead,
because a copy of it in the abstract would close the band to the die's router too.

Timing models
-------------

Each model is written in an OpenROAD session of its own, with one corner loaded. With both corners loaded in one session,
the fast model would take the slow corner's clock-to-output and hide hold misses at the die. A functional session reads
the corner's cell libraries and the macro's typical view, extracts the routed database with the platform's rules, writes
the SPEF and reads it back. It then reads the functional constraints, propagates the clocks and writes the model of the
whole block as one cell. A shift session reads the SPEF of its corner and the shift constraints instead.

The constraints are those of the mode, less the ``set_driving_cell`` line. Some model writers count a driving cell into
every arc, and the die times its own drivers. ``make`` writes these copies into ``build/layout/views_sdc/`` by filtering
the committed constraints. Port delays count from the mean clock arrival at the registers, with 5% derates and 10% on
the macros.

====== ============= =============================================================== ====================
corner conditions    cell libraries                                                  extraction
====== ============= =============================================================== ====================
ss     0.63 V, 100 C RVT, LVT and SLVT at SS, ``fakeregfile_64x64`` typical          the kit's one rule set
ff     0.77 V, 0 C   RVT, LVT and SLVT at FF, ``fakeregfile_64x64`` typical          the kit's one rule set
====== ============= =============================================================== ====================

The kit has no separate minimum and maximum RC rules, so both SPEF files give every net the same total capacitance.

The functional session of each corner also writes the SDF of ``wcb.v`` from its parasitics, after the constraints are
read. Every cell arc is given a value, those that the timer leaves out included (the asynchronous set and reset arcs
and the arcs behind the held ``scan_en``), so that a simulation of any mode is annotated throughout. Each value is a
minimum and a maximum, without derate or uncertainty, and the macros carry their typical view's 218 ps from ``rclk``
to read data. The arcs that start at a cell output (196 in run 029), such as a full adder's from its carry to its sum
output, cannot be a specify path and are left out. The project's own simulations of BIST and of the scan shift read
these files.

In the functional models ``scan_en`` and ``scan_mode`` are held at 0. Each holds these arcs, at both corners:

=================================================================== ==================================================
pins                                                                arcs
=================================================================== ==================================================
``core_clk``, ``tck``                                               early and late insertion delay, minimum period,
                                                                    minimum pulse width
664 outputs                                                         clock to output from the rising edge of core_clk
``tdo``, ``scan_out[11]``                                           clock to output from the falling edge of tck
673 ingress, credit and lookup inputs, 13 ``scan_in``               setup and hold against core_clk
``tms``, ``tdi``, ``trst_n``                                        setup and hold against tck
``rst_n``                                                           setup against core_clk (one period), no removal
``scan_en``, ``scan_mode``, ``in_addr[5:0]``, three ``scan_in``     none
=================================================================== ==================================================

Each clock-to-output arc comes twice, and the group marked with ``sdf_cond : "1'b1"`` holds the early values. A timer
that takes the larger delay for setup and the smaller for hold reads both.

In the models of run 029 the checks on thirteen ``scan_in`` pins come from the scan flops at the head of their chains,
whose checks the timer keeps with the scan enable held low. They do not apply in functional use. The other three chains
(``scan_in[10]`` to ``scan_in[12]``) start at a flop with a reset, behind a scan multiplexer that ``scan_en`` holds.
The model leaves out exceptions that name ``-to`` or ``-through``. In the functional constraints these are only the
``tck`` and ``core_clk`` crossings, which stay inside the block.

The shift models let the die time its scan and TAP routing through the block. In ``shift`` both clocks run at 10 ns in
phase, ``scan_mode`` is held at 1 and ``scan_en`` is left free, so its own paths are timed. Beside the functional arcs
at the shift period, they hold:

=================================================================== ==================================================
pins                                                                arcs
=================================================================== ==================================================
16 ``scan_in``                                                      setup and hold against core_clk
``scan_en``                                                         setup and hold against core_clk, and against both
                                                                    edges of tck
15 ``scan_out``                                                     clock to output from the rising edge of core_clk
``scan_out[11]``, ``tdo``                                           clock to output from the falling edge of tck
``scan_mode``                                                       none, as it is held
=================================================================== ==================================================

The ``bist`` constraints hold the same commands as the ``func`` constraints, so the functional models serve ``bist``. The
``capture`` mode has no model either, because its port paths are the functional ones and a model's checks and delays
count from the clock edges, not from the period. A capture model written at SS on the layout of run 011 for comparison
had the arcs of the functional model, all within 0.2 ps but for one table entry of ``eg_dat_data[202]`` and
``eg_dat_data[236]`` (15 ps) and for ``rst_n``. In capture ``scan_mode`` takes ``rst_n`` past the reset synchronizer to
every core register, and the tester releases it with the clocks stopped, so that arc is not used.

Constraints
-----------

Each mode's constraints are read from the committed files in an OpenROAD session of their own, on the final database
with the tree built and with the SPEF of both corners, each corner in a scene of its own. The timer then writes them
back. Every port delay names the register clock pin that it counts from (``-reference_pin``), the one nearest the mean
clock arrival at both corners, and the files source nothing. They hold the clocks, case analysis, exceptions, derates,
loads and the driving cell of their mode. Times are in ps and loads in fF, the units of the kit's libraries, and the
files set no units.

Checks
------

``make check_views`` reads every view in a fresh OpenROAD session and fails when any of these does not hold:

* The abstract reads as a block, and its signal pins equal the ports of ``wcb.v`` in name and direction.
* The abstract leaves M7 open in the band alone and closes M1 to M9 everywhere else.
* All four models read, their pins equal the ports of ``wcb.v`` in name and direction, and every output has a clock arc.
* Each shift model has setup and hold arcs against core_clk on every ``scan_in`` and on each scan control that the
  shift constraints leave free, a clock-to-output arc on every ``scan_out``, and one from tck on ``tdo``.
* Each SPEF reads against ``wcb.v`` and annotates every driver that has a load.
* Each mode's constraints source nothing and give every port delay a reference pin.
* Read on ``wcb.v`` with all four modes, the constraints give no warning (a name that matches nothing is one), and
  leave no port without a delay unless a ``set_max_delay`` bounds all its paths (``rst_n``), no register clock pin
  without a clock, no loop and no generated clock cut from its master. No endpoint may be unconstrained in every mode.
* The chain order names 16 chains between existing ports, through existing instances.

The constraint checks are those of ``flow/check_constraints.tcl``, which the layout flow also runs on every mode after
global placement. There the chains are not stitched yet, so scan input pins and scan outputs without a driver are
counted and let through.

``make check_views_self_test`` takes ``tdo`` out of a copy of the abstract, and the check must then fail on the
abstract's pins alone. ``make check_views_sdc_self_test`` puts ``tests/cases/wcb_func_free_output.sdc``, which drops the
output delay of ``eg_active``, in place of ``wcb_func.sdc``, and the check must then fail on that file's own check and on
the missing delay alone. ``make constraints_self_test`` runs the flow's check on the globally placed database with the
committed constraints, which must pass, and with ``tests/cases/wcb_func_unknown_port.sdc`` and the same dropped delay,
which must fail on the unknown port and on ``eg_active``.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Test-Logic-Reset selects IDCODE, and Capture-IR loads
``4'b0001``. The instruction and the run bit are loaded on the falling edge of ``tck`` in Update-IR and Update-DR. Data
shift in at ``tdi`` and out at ``tdo``, least significant bit first. Boundary scan belongs to the chip-level TAP.

============= ========== ========== ===================================================================================
instruction   code       register   use
============= ========== ========== ===================================================================================
IDCODE        ``4'h1``   32 bits    reads ``32'h0C5E_A001``
BIST_START    ``4'h4``   1 bit      the run bit. A BIST run starts when it changes from 0 to 1
BIST_STATUS   ``4'h5``   11 bits    captures the BIST status register. Update-DR has no effect
BYPASS        ``4'hf``   1 bit      bypass. Every other code also selects BYPASS
============= ========== ========== ===================================================================================

The status register's bits and the BIST sequence are given in the interface specification, section Test access port.
