Run 006: first sign-off of the routed layout, logic, layout, decks and timing groups
====================================================================================

The layout of run 004's flow with the stitching of run 005 (``make synth gds``, 12 min 51 s at 8
threads) was given to the sign-off command with ``--only logic,layout,decks,timing``. The run was
stopped after 24 minutes, once the clock audits were the only checks left, to free the cores.

::

    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    FAIL  structure    6 of 7 items passed
            fail unread_input: 6 unread inputs not listed under [[allow]] what = "unread_input": in_addr[0], ...
    PASS  grid, lvs, equiv, macros, rtl, routing, power, parasitics, corners, drc
    FAIL  crossings    7 of 10 items passed
            fail unlisted/func: 1 crossings with no [[crossing]] entry: u_tap.tdo (tck) to scan_out[11] (core_clk)
    FAIL  electrical   21 of 25 items passed
            fail slew/func/SS: 11 pins over; worst load_slew6564/A 0.4692 ns (at most 0.32)
    PASS  slack        96 of 96 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 9.1959 % (at most 2.4), 57.9 mV at clkbuf_leaf_54_clock_branch_3_out (114.264, 21.87)
            fail drop/VSS: 8.2914 % (at most 2.4), 52.2 mV at clkbuf_leaf_71_clock_branch_2_out (115.128, 149.58)

Diagnosis and fixes
-------------------

* The unread inputs are ``in_addr[5:0]``, which the interface ignores because beats are
  line-aligned. They are listed under ``[[allow]]`` with that reason.
* The ``tdo`` flop ends the chain that enters the ``tck`` flops, so its scan output is timed on
  ``core_clk`` while the flop runs on ``tck``. The scan output is read only while shifting, when
  both clocks are pulsed in phase, so the path is listed as a crossing of scheme ``other`` in
  the modes other than shift.
* The slew misses sit behind ``load_slew6557``, an ``HB1xp67`` delay cell that slew repair had
  taken as a buffer for about forty loads, because the delay cells were freed for the whole
  repair step. They are now freed only for hold repair.
* The drop is about 4% in the west third already and 8 to 9% in the M7 band at the east edge,
  whose cells get current only sideways over M6 from the band's west side. The workload power is
  about 60 mW on an 18,250 um2 core, about 3.3 W/mm2. The grid and the bump feed are under
  rework; the item stays open.

Not run here: the function group (bench, gate simulation, coverage, mutants), the clock audits
(clocks, sdc, constrained, exceptions) and the goals.
