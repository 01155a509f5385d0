Run 010: first whole sign-off run
=================================

The frozen RTL (commit 946b929, with the guarded array reads) rebuilt in a clean clone by ``make signoff``
(synthesis, layout and own checks, 20 min 51 s at 8 threads), then ``signoff run signoff/wcb.toml -j 8`` on the result
(93 min 16 s). The own clock figures failed in that target and stopped it before the sign-off run, which was
then started by hand; the target now runs sign-off whatever the own checks give.

Verdict: ``SIGNOFF FAIL``, 26 checks passed, two failed.

::

    PASS  placement 4/4, size 2/2, structure 7/7, design 14/14, grid 7/7, lvs 7/7, crossings 11/11
    PASS  macros 7/7, equiv 6/6, coverage 3/3, bench 16/16, power 4/4, rtl 6/6, routing 5/5, ir 2/2
    PASS  drc 3/3, parasitics 3/3, electrical 25/25, corners 17/17, slack 96/96, mutants 2/2
    PASS  exceptions 3/3, constrained 33/33, clocks 32/32, sdc 39/39, goals 2/2
    FAIL  gatesim      0 of 24 items passed
            fail synth/test=workload: fails from seed1: BENCH FAIL, after: ERROR cycle 1: response
            fields changed to id 255 status 3 while rs_rsp_valid was low
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for wcb: run once with --record, and commit it
    N/A   lock, frozen, antenna (the kit has no antenna rules), rebuilt, levels, faults

Failing items by class:

* Function at gate level (gatesim): every run failed from one random start state (seed 1), on both netlists,
  at cycle 1, and passed from seeds 2 and 3 and from all ones. The bench compared its first field sample
  after the reset began with its own initial value. A bench defect, fixed in commit 4f8f445, after which
  gate-level simulation passed 24 of 24 (``signoff run --only gatesim``).
* Record: the project had no recorded figures yet. The next whole run records them.

Worst slack by mode and corner (ps, from sign-off's timing reports), over register, port, latch and asynchronous
checks. TNS is 0 everywhere.

======== ======== ======= ======== ======= ======== =======
mode     SS setup SS hold TT setup TT hold FF setup FF hold
======== ======== ======= ======== ======= ======== =======
func     +42.6    +38.8   +221.1   +21.7   +304.6   +14.4
bist     +42.6    +38.8   +221.1   +21.7   +304.6   +14.4
shift    +747.5   +38.8   +822.2   +21.7   +864.0   +14.4
capture  +747.5   +38.8   +822.2   +21.7   +864.0   +14.4
======== ======== ======= ======== ======= ======== =======

Other figures of the run: DRC 0 (of the deck's classes), antenna not checked (the kit has no rules), IR drop
2.26% on VDD and 2.35% on VSS against 2.4% at 74.9 mW (macros 58.9 mW, clock 6.7 mW), 57,886 placed cells,
utilization 59.2% of the core, 409,771 um of signal wire. Sign-off read the core_clk tree at 279 ps of mean
arrival at SS with 56.8 ps of skew, and the port registers within 25.7 ps.

The project's own checks on this layout: scan shift through all 16 chains (694 flops each) pass, four-state
control outputs after reset pass on the RTL and the routed netlist, SLVT 8.4%, scan wire 3.30%, M7 band
clean. The clock figures then read 225.3 ps of insertion and 45.8 ps of skew, because the script never handed
its extraction to the timer. With that fixed (commit 439629d) the same layout reads 332.8 ps of insertion,
60.8 ps of skew and tck 247.6 ps ahead of core_clk, in line with sign-off's arrivals.
