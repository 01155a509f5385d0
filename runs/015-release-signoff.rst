Run 015: release 1.0, whole sign-off from a clean clone
=======================================================

Commit bac8880 in a clean clone with the lock beside it: ``make signoff SIGNOFF_ARGS=--record THREADS=8 JOBS=8``,
which built the layout (17 min), ran the floorplan check, the own checks and ``make views``, and then the whole
sign-off run (about 100 min, 129 min in all). The flow, constraints and RTL are those of run 014 (commit 97f5668), and both runs wrote the
same DEF and netlist. The only change is the crossing entry for the ``tdo`` flop in the shift mode.

Verdict: ``SIGNOFF PASS wcb: 28 passed``; not applicable: frozen, antenna (the kit has no antenna rules), rebuilt,
levels, faults, and record, which wrote its 16 figures to ``runs/signoff.csv``. The lock was judged, 2 of 2. The
target itself ended with an error, since the two own clock checks failed.

::

    PASS  lock 2/2, placement 4/4, size 2/2, structure 7/7, design 14/14, grid 7/7, lvs 7/7, crossings 13/13
    PASS  macros 7/7, parasitics 3/3, equiv 6/6, electrical 25/25, corners 17/17, slack 96/96, rtl 6/6
    PASS  power 4/4, routing 5/5, bench 16/16, coverage 3/3, gatesim 24/24, ir 2/2, drc 3/3, mutants 2/2
    PASS  exceptions 3/3, constrained 33/33, clocks 32/32, sdc 39/39, goals 3/3
    SIGNOFF PASS wcb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst slack by mode and corner (ps, from sign-off's timing reports), over register, port, latch and asynchronous
checks:

======== ======== ======= ======== ======= ======== =======
mode     SS setup SS hold TT setup TT hold FF setup FF hold
======== ======== ======= ======== ======= ======== =======
func     +42.8    +38.5   +226.1   +26.6   +311.2   +15.0
bist     +42.8    +38.5   +226.1   +26.6   +311.2   +15.0
shift    +527.3   +38.5   +636.7   +26.6   +688.2   +15.0
capture  +695.4   +38.5   +796.7   +26.6   +851.3   +15.0
======== ======== ======= ======== ======= ======== =======

TNS is 0 in every mode and corner. Shift setup fell from +697.5 ps (run 011) to +527.3 ps, since ``scan_en`` is now
timed in that mode; its worst path is the half-cycle path into the falling-edge ``tdo`` flop.

Other figures: DRC 0 (drc 3 of 3, routing 5 of 5, lvs 7 of 7), electrical 25 of 25, IR drop 1.88% on VDD and 1.83%
on VSS against 2.4% at 75.0 mW, gate-level simulation 24 of 24, mutants 28 of 30 and 20 of 20 (the two survivors of
run 011), equivalence 6 of 6, crossings 13 of 13, coverage 99.2% of lines and 93.9% of branches. 58,118 placed cells,
8,630.2 um2 of cells by sign-off's count, 413,007 um of signal wire. Sign-off read 42.2 ps of clock skew and the port
registers within 33.9 ps of the mean arrival.

The project's own checks on this layout (``make check_floorplan``, ``make checks``, ``make views``):

============================== =========================================== ======
check                          figure                                      result
============================== =========================================== ======
floorplan and scan             12 items: utilization 52.06%, outline 1.399 pass
scan shift, routed netlist     16 chains of 694, 256 bits each, 36 latches pass
four-state outputs after reset RTL and routed netlist, 69 samples          pass
BIST through the TAP, routed   003 clean, 021 (u_data3), 401 (u_mask)      pass
SLVT share                     5.8% of 58,118 cells, limit 28%             pass
scan wire share                3.27% of 413,007 um, limit 5%               pass
M7 band                        no shape of ours                            pass
``core_clk`` skew              35.5 ps, plan 20 ps                         fail
``core_clk`` latest arrival    327.9 ps, plan 200 ps                       fail
``tck`` against ``core_clk``   298.0 against 327.9 ps, plan within 50 ps   pass
hand-off views                 31 items: LEF, four timing models, SPEF,    pass
                               the four modes' SDC read back with no gap
============================== =========================================== ======

The two clock checks fail as listed in signoff/pending; their three attempts are in the record of run 014. The
crossing over the macro columns, also pending, is measured by ``make crossing`` outside ``make checks``: 1,078 nets
over the west column, 54.7% of its free M6 tracks (run 014, the same layout).

Release bar
-----------

``signoff run signoff/wcb.toml --release`` was not run: its bar allows nothing open, and signoff/pending holds the two
clock targets and the column crossing.

Not checked
-----------

* The BIST, scan shift and four-state simulations run without delays. The at-speed claim of BIST rests on the
  ``bist`` mode's sign-off timing above.
* Antennas: the kit has no antenna rules.
* The timing models and the macro-bound paths rest on the macro's typical-only view with a 10% derate.
* The hand-off SDC files were read back by the project's own check, not by the sign-off run.
