Crawfordite-WCB hand-off views
==============================

The write-combining block ``wcb`` goes to chip integration as a hard block of 118.584 by 164.160 um in ASAP7, with 1369
signal pins on its west, east and south edges and its supplies on the M9 straps under the bumps. ``make views`` writes
the views below from the final database of the layout into ``build/layout/views/`` and then checks them. The GDS comes
from the layout flow itself (``make gds``).

Views
-----

=============== ====================================================================================================
file            contents
=============== ====================================================================================================
``wcb.lef``     abstract: outline, signal and supply pins with their shapes, obstructions
``wcb_ss.lib``  timing model at SS (0.63 V, 100 C), functional mode
``wcb_ff.lib``  timing model at FF (0.77 V, 0 C), functional mode
``wcb_ss.spef`` parasitics of every signal net, extracted from the routed wires, as timed for ``wcb_ss.lib``
``wcb_ff.spef`` the same, as timed for ``wcb_ff.lib``
``wcb.v``       final netlist, written before the fill, so it holds no filler cells
``chains.txt``  the 16 scan chains, each from its ``scan_in`` to its ``scan_out``, lockup latches included
=============== ====================================================================================================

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
kept for the die's fabric spine, from x = 77.336 um to x = 115.424 um over the full height, a third of the core width. The
band holds no metal of the block. The layout itself carries an M7 obstruction over the band, which kept the block's router
out of it. The abstract script takes that obstruction off and puts obstructions on either side of the band instead,
because a copy of it in the abstract would close the band to the die's router too.

Timing models
-------------

Each corner is written in an OpenROAD session of its own. With both corners loaded in one session, the fast model would
take the slow corner's clock-to-output and hide hold misses at the die. A session reads the corner's cell libraries and
the macro's typical view, extracts the routed database with the platform's rules, writes the SPEF and reads it back. It
then reads the functional constraints, propagates the clocks and writes the model of the whole block as one cell.

The constraints are those of the ``func`` mode (``scan_en`` and ``scan_mode`` held at 0, port delays counted from the
mean clock arrival at the registers, 5% derates and 10% on the macros), less the ``set_driving_cell`` line. Some model
writers count a driving cell into every arc, and the die times its own drivers. ``make`` writes this copy into
``build/layout/views_sdc/`` by filtering the committed constraints. The ``bist`` mode has the same timing as ``func``.
The scan modes have no model.

====== ============= =============================================================== ====================
corner conditions    cell libraries                                                  extraction
====== ============= =============================================================== ====================
ss     0.63 V, 100 C RVT, LVT and SLVT at SS, ``fakeregfile_64x64`` typical          the kit's one rule set
ff     0.77 V, 0 C   RVT, LVT and SLVT at FF, ``fakeregfile_64x64`` typical          the kit's one rule set
====== ============= =============================================================== ====================

The kit has no separate minimum and maximum RC rules, so both SPEF files give every net the same total capacitance.

Each model holds these arcs, at both corners:

=================================================================== ==================================================
pins                                                                arcs
=================================================================== ==================================================
``core_clk``, ``tck``                                               early and late insertion delay, minimum period,
                                                                    minimum pulse width
664 outputs                                                         clock to output from the rising edge of core_clk
``tdo``, ``scan_out[11]``                                           clock to output from the falling edge of tck
673 ingress, credit and lookup inputs, 12 ``scan_in``               setup and hold against core_clk
``tms``, ``tdi``, ``trst_n``                                        setup and hold against tck
``rst_n``                                                           setup against core_clk (one period), no removal
``scan_en``, ``scan_mode``, ``in_addr[5:0]``, four ``scan_in``       none
=================================================================== ==================================================

Each clock-to-output arc comes twice, and the group marked with ``sdf_cond : "1'b1"`` holds the early values. A timer
that takes the larger delay for setup and the smaller for hold reads both.

The checks on twelve ``scan_in`` pins come from the scan flops at the head of their chains, whose checks the timer keeps
with the scan enable held low. They do not apply in functional use. The other four chains (``scan_in[10]``, ``[11]``,
``[12]`` and ``[14]``) start at a flop with a reset, behind a scan multiplexer that ``scan_en`` holds. The model leaves
out exceptions that name ``-to`` or ``-through``. In the functional constraints these are only the ``tck`` and
``core_clk`` crossings, which stay inside the block.

Checks
------

``make check_views`` reads every view in a fresh OpenROAD session and fails when any of these does not hold:

* The abstract reads as a block, and its signal pins equal the ports of ``wcb.v`` in name and direction.
* The abstract leaves M7 open in the band alone and closes M1 to M9 everywhere else.
* Both models read, their pins equal the ports of ``wcb.v`` in name and direction, and every output has a clock arc.
* Each SPEF reads against ``wcb.v`` and annotates every driver that has a load.
* The chain order names 16 chains between existing ports, through existing instances.

``make check_views_self_test`` takes ``tdo`` out of a copy of the abstract, and the check must then fail on the
abstract's pins alone.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Test-Logic-Reset selects IDCODE, and Capture-IR loads
``4'b0001``. Data shift in at ``tdi`` and out at ``tdo``, least significant bit first. Boundary scan belongs to the
chip-level TAP.

============= ========== ========== ===================================================================================
instruction   code       register   use
============= ========== ========== ===================================================================================
IDCODE        ``4'h1``   32 bits    reads ``32'h0C5E_A001``
BIST_START    ``4'h4``   1 bit      the run bit, loaded at Update-DR. A BIST run starts when it changes from 0 to 1
BIST_STATUS   ``4'h5``   11 bits    captures the BIST status register. Update-DR has no effect
BYPASS        ``4'hf``   1 bit      bypass. Every other code also selects BYPASS
============= ========== ========== ===================================================================================

The status register's bits and the BIST sequence are given in the interface specification, section Test access port.
