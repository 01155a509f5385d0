Run 026: TAP update edge and M7 band by tracks, whole sign-off from a clean clone
=================================================================================

Commit 172cb11 in a clean clone with the lock beside it: ``make signoff SIGNOFF_ARGS=--record THREADS=8``. It is the
first layout after two faults that needed the layout changed, made together in one new layout run.

Cause and fix
-------------

The TAP loaded the BIST run bit, and the instruction, at the rising edge of ``tck`` that leaves Update-DR (Update-IR).
IEEE 1149.1 loads them on the falling edge in that state, and ``tck`` may be stopped low there. With ``tck`` held low
after Update-DR of BIST_START, no run started. Both registers now take the falling edge (commit debf985). The scan
stitch puts the five new falling-edge ``tck`` registers after the rising-edge ones on chain 11, with the ``tdo``
register last, so no chain passes from a falling-edge flop into a rising-edge one.

The M7 band was a third of the core width, 595 of the 1,853 M7 tracks over the block's outline (32.1%), while the
die sees the whole outline. The band is now sized in tracks of the outline: a third and one more, 619 tracks, from x
75.808 to 115.424 um (commit 172cb11). The east macro column keeps its place with 1.5 um of clearance to the band,
so the placement of the macros and the power grid are those of release 1.7.

Checks that failed before the changes:

::

    tap run on the committed TAP (bench):
      ERROR cycle 18325: in_ready never fell while tck was held low after the falling edge in Update-DR of
      BIST_START (edge 13325), which loads the run bit with 1
    floorplan check on a placement of the release flow:
      FAIL m7_band: 595 of the 1853 M7 tracks over the outline (32.1%) at x 77.336 to 115.424 um
    abstract check on this layout's abstract with the M7 obstruction put back at x 77.336 um:
      FAIL lef_m7_band: open in x: M7 77.336-115.424, 595 of the 1852 M7 tracks over the outline

The abstract check counts whole pitches across the open span and the outline (1,852), since the die's track grid
need not line up with the block's. The floorplan check counts the block's own tracks (1,853).

A trial of the new layout found a fault in the ECO stage's clock balance. Every clock unit already had a delay cell
from the tree stage, so no unit was left to measure the delay table on, and the balance fell back to a table of zeros.
It then took out every delay cell: setup at SS after the stage read -2.4 ps, with 35 clock slew misses. The table is
now measured on one unit whose cell is taken out and put back (commit 1af8507): +36.8 ps and no slew miss on the same
database.

Result
------

``SIGNOFF PASS wcb: 28 passed`` (frozen, antenna, rebuilt, levels, faults and record not applicable). The floorplan
check passed 12 items and the views check 31, with ``m7_band`` and ``lef_m7_band`` at 619 tracks. Two own checks
failed:

::

    FAIL chain 11: 134 of 262 bits wrong; 262 bits after 688 cycles (694 flops, 3 lockup latches, not inverting);
         delays that fit: 693
    FAIL core_clk_skew: 11057 sinks, insertion 253.6 ps, skew 22.5 ps, parasitics extracted from the routed wires,
         limit 20.0 ps

The shift check predicted one cycle fewer for each falling-edge flop at a chain's end. Only the first of a run of them
saves a cycle, since the ones after it shift on their own edge. With that corrected (commit dd61607) the check passes
on this netlist: chain 11 delivers 257 bits after 693 cycles, and the self-test still fails its broken chain 5.

The skew came from two units of the tree. A probe on the final database with the check's extraction put the registers
between 231.1 and 253.6 ps. Most lay between 236 and 250 ps, 40 registers behind one clock gate came in early and 17
behind another came in late:

::

    gen_entry[20]: clock_branch_0 87.4 ps later HB3xp67 SLVT delay cell, gate, leaf   253.6 ps
    gen_entry[42]: a level below, HB2xp67 SLVT delay cell, gate with 20 registers      231.1 ps

The ECO stage had judged both units on estimated wires for the nets that its clock changes touched, and had read all
groups between 234.1 and 244.3 ps. Their routes moved them 10 ps and more. The ECO stage now trims the tree once more
toward its latest group after those changes are routed, and routes the resized cells again (commit 18bca59). On the
trial database that read 17.0 ps of skew and a latest arrival of 260.1 ps. A balance of the delay cells in that
second pass was also tried. It chose cells past the latest group and raised it to 256.5 ps at the stage, so it was not
kept. Run 027 signs off the layout with the second pass.

The new layout pays for its tree
--------------------------------

The placed cells rose by 2,155 and the hold cells named by the repairs by 1,990, most of them on scan paths (1,798
cells against 253). The tree stage inserted 2,060 hold cells on its own estimates. Three builds of that stage, one of
release 1.7's commit and two with the changes, show where they come from:

=================================================== ============ ================ =================
tree stage figure                                   release 1.7  TAP change alone both changes
=================================================== ============ ================ =================
synthesized cells                                   44,780       44,596           44,596
tree buffers, register groups, units                1,153, 920,  1,215, 962, 390  1,348, 1,107, 446
                                                    380
latest group with every tree cell at its fastest    234.6 ps     257.5 ps         295.0 ps
trim target after the unit balance                  238.6 ps     267.5 ps         294.2 ps
hold cells inserted at the tree stage               533          1,350            2,096
=================================================== ============ ================ =================

The TAP change alters the synthesized netlist, and with it the placement and the trees that the builder draws. The
band change alone moves the tree stage further (third column against the second), by a path through the placement or
the tree builder that was not traced. In both, one slow group sets the trim's target, so every other unit takes a large delay cell at the tree stage, and the hold repair at FF that follows pads
many more links, most of them scan links. That the delay cells spread the arrivals at FF is the likely mechanism; it
was not traced. The ECO stage later reads a latest group of
257.1 ps at full speed on the routed wires, but the tree stage's hold cells stay. Neither cause was removed in this
work.

=============================================== ===================== =====================
figure                                          run 024               run 026
=============================================== ===================== =====================
worst setup at SS, worst hold at FF (sign-off)  +54.1 ps, +8.4 ps     +45.9 ps, +9.1 ps
``core_clk`` skew, latest arrival at SS         11.8 ps, 241.2 ps     22.5 ps, 253.6 ps
placed cells                                    52,910                55,065
  synthesized                                   44,494                43,985
  hold cells named by the repairs               716                   2,706
  clock tree                                    1,342                 1,644
  setup repair                                  3,227                 3,588
hold cells, all (make hold_cells)               1,247                 3,288
  scan paths                                    253                   1,798
power at SS on the workload run (total, clock)  72.48 mW, 4.45 mW     73.26 mW, 5.11 mW
IR drop, VDD and VSS                            1.86%, 1.82%          1.87%, 1.82%
cell area (sign-off)                            8,196.1 um2           8,365.8 um2
SLVT share, scan wire share                     8.2%, 3.83%           8.4%, 3.82%
M7 band                                         595 of 1,853 tracks   619 of 1,853 tracks
lockup latches                                  36                    34
=============================================== ===================== =====================

Not checked on this run: ``make crossing``, ``make worst_paths`` and the check self-tests.
