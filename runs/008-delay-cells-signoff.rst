Run 008: delay cells kept out of slew repair
============================================

The flow of run 006 with the delay cells freed only for hold repair, the allowance for the unread
low address bits and the ``tdo`` scan-output crossing (``make synth gds``, 18 min 12 s at 4
threads), judged with ``--only logic,layout,decks,timing``. The run was stopped in its clock
audits once the layout groups had ended.

::

    PASS  placement, size, structure, grid, equiv, lvs, crossings (11 of 11), macros, rtl
    PASS  slack        96 of 96 items passed
    PASS  corners, routing, drc
    FAIL  electrical   21 of 25 items passed
            fail slew/func/SS: 12 pins over; worst rebuffer2329/A 0.333 ns (at most 0.32)
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 9.1938 % (at most 2.4), 57.9 mV at clkbuf_leaf_54_clock_branch_3_out

The forty-load delay cell is gone, and the structure and crossing items now pass. Twelve pins
remain 13 ps over the 0.32 ns slew limit behind repair buffers. The repairs judged them on their
own parasitics, which read the slew a little lower than sign-off's extraction, so the repairs now
keep a 10% margin on slew and load. The IR item is the grid of run 006, reworked in run 007.

The project's own checks on this routed layout (``make checks``):

=================================== ======================================= ========
check                               figure                                  result
=================================== ======================================= ========
scan shift, routed netlist          16 chains of 694 shift 256 bits each    pass
four-state outputs after reset      RTL and routed netlist, 69 samples      pass
SLVT share                          5.9% of 56,787 cells                    pass
utilization                         58.3%, outline as the floorplan         pass
scan wirelength                     3.31% of 405,993 um routed              pass
M7 band                             no shape of ours                        pass
``core_clk`` skew                   60.6 ps against 20 ps planned           fail
``core_clk`` insertion              216.9 ps against 200 ps planned         fail
``tck`` insertion against core      148.7 ps apart against 50 ps planned    fail
=================================== ======================================= ========
