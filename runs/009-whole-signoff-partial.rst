Run 009: whole sign-off run on the reworked grid, unfinished
============================================================

The layout rebuilt with the power grid of run 007 and the 10% repair margins (``make gds``, 18 min
at 8 threads), given to a whole ``signoff run signoff/wcb.toml -j 8`` in a clean clone of commit
51f8653. The run was still in its clock audits and IR analysis when the session ended, so it has
no verdict. Every check that had ended is below.

::

    PASS  placement 4/4, size 2/2, design 14/14, structure 7/7, grid 7/7, crossings 11/11, lvs 7/7
    PASS  macros 7/7, coverage 3/3, bench 16/16, equiv 6/6, rtl 6/6, power 4/4, routing 5/5
    PASS  gatesim      24 of 24 items passed
    PASS  parasitics 3/3, electrical 25/25, slack 96/96, corners 17/17
    FAIL  mutants      1 of 2 items passed
            fail all: 70 % (at least 85), 21 of 30 caught

Worst slack by kind, from the sign-off timing reports (ps):

======== ====== ====== ======= ======= ===========
mode     corner setup  hold    removal recovery
======== ====== ====== ======= ======= ===========
func     SS     +54.6  +33.1   +66.1   +363.7
func     FF     +316.3 +12.3   +27.6   +711.6
shift    SS     +4629  +33.1   +66.1   +929.7
shift    FF     +4772  +12.3   +27.6   +945.7
======== ====== ====== ======= ======= ===========

bist and capture read the same as func and shift. The slew misses of run 008 are gone with the
repair margin (electrical 25 of 25). Gate-level simulation passed every bench run on the
synthesized and the final netlist, from random starts and from all ones, which includes the BIST
runs through the TAP and the run with the injected macro fault.

The mutant item ran with the bench of commit 51f8653. The bench of commit bb29c1c catches 27 of 30
and 20 of 20 (``signoff run --only design,bench,mutants``, and the CI trial on commit 9d68d6d).
Not seen in this run: clocks, sdc, constrained, exceptions, ir, drc and goals.
