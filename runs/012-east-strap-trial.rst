Run 012: an east VSS strap for the M7 band, taken out again
===========================================================

In run 011 the VSS drop was 2.39% against 2.4%. Its worst points lie in the north-east, under the band, whose M6
straps are fed only from the west. Commit 568fd84 added one VSS strap on M7 in the 1 um between the band and the core's
east edge, which joins the M8 straps to the band's M6 straps from the east. A VDD strap does not fit beside it.

A trial layout built with the strap from the run 011 floorplan gave, with ``signoff run --only ir,drc,grid,routing``:
VSS 1.83% and VDD 2.23% at 74.4 mW, grid 7 of 7, routing 5 of 5 and drc 3 of 3.

The whole run (``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 568fd84, 92 min) then gave
``SIGNOFF FAIL wcb (not signed off): 26 passed; failed: electrical``. Its recorded figures were not kept, since the
strap was taken out.

::

    PASS  placement, size, design, structure, grid, crossings, lvs, parasitics, slack 96/96, corners
    PASS  equiv, routing, macros, power, rtl, bench, coverage, ir, gatesim 24/24, drc, mutants
    PASS  exceptions 3/3, clocks 32/32, constrained 33/33, sdc 39/39, goals 2/2
    FAIL  electrical   17 of 25 items passed
            fail slew/func/SS: 10 pins over; worst u_egress.read_row[5]$_DFFE_PP_/SE 0.5918 ns (at most 0.32)
            (the same ten pins in every mode at SS and TT)

The changed placement left one scan-enable net with 44 loads (32 at most in run 011), and ten SE pins of
``u_egress.read_row`` reached 0.59 ns of slew at SS. The repairs after placement do not see the scan-enable nets, which
case analysis holds constant in every mode, so the miss showed only at sign-off. The strap was taken out again (commit
4fff8ed), and the flow at the head is that of run 011. Before the strap returns, the later repairs need to cover the
scan-enable nets.

Other figures of this layout: IR drop 2.22% on VDD and 1.83% on VSS at 74.3 mW, func setup +58.3 ps at SS
and hold +15.0 ps at FF, 58,320 placed cells. The own clock figures read 62.7 ps of skew and 337.0 ps of latest arrival,
with tck 3.4 ps apart.
