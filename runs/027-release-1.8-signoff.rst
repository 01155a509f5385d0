Run 027: release 1.8, whole sign-off from a clean clone
=======================================================

Commit 18bca59 in a clean clone with the lock beside it: ``make signoff SIGNOFF_ARGS=--record THREADS=8``. The RTL,
floorplan and flow are those of run 026 (run record 026), with one change at the ECO stage: once its clock changes
are routed, the tree is trimmed once more toward its latest group on the routed wires, and the resized cells are
routed again.

Cause and fix
-------------

Run 026 read 22.5 ps of ``core_clk`` skew against the plan's 20 ps. The ECO stage had trimmed the tree on estimated
wires for the nets its own changes touched, and had read every group between 234.1 and 244.3 ps; routed, one unit
came 10 ps late and one 12 ps early. The second trim reads the groups on the routed wires:

::

    clock trim eco_routed target: 1790 buffers, 0 sized for speed, then 978 sized for a target of 254.4 ps;
        1107 register groups from 244.1 to 254.6 ps; 828 buffers resized

Result
------

``SIGNOFF PASS wcb: 28 passed`` (frozen, antenna, rebuilt, levels, faults and record not applicable). The floorplan
check passed 12 items and the views check 31. Every own check passed but the plan's latest clock arrival:

::

    PASS core_clk_skew: 11057 sinks, insertion 260.1 ps, skew 17.0 ps, parasitics extracted from the routed wires,
         limit 20.0 ps
    FAIL core_clk_insertion: 11057 sinks, insertion 260.1 ps, skew 17.0 ps, parasitics extracted from the routed
         wires, limit 200.0 ps
    PASS m7_band: 619 of the 1853 M7 tracks over the outline (33.4%) at x 75.808 to 115.424 um, over macros: ,
         our M7 metal: 0 shapes
    PASS lef_m7_band: open in x: M7 75.808-115.424, 619 of the 1852 M7 tracks over the outline
    PASS scan_shift: wcb.v: every chain shifts

=============================================== ===================== ===================== =====================
figure                                          run 024 (release 1.7) run 026               run 027 (release 1.8)
=============================================== ===================== ===================== =====================
worst setup at SS, worst hold at FF (sign-off)  +54.1 ps, +8.4 ps     +45.9 ps, +9.1 ps     +43.5 ps, +9.1 ps
``core_clk`` skew, latest arrival at SS         11.8 ps, 241.2 ps     22.5 ps, 253.6 ps     17.0 ps, 260.1 ps
``tck`` against ``core_clk``                    16.8 ps apart         10.2 ps apart         3.7 ps apart
placed cells                                    52,910                55,065                55,064
hold cells named by the repairs                 716                   2,706                 2,705
power at SS on the workload run (total, clock)  72.48 mW, 4.45 mW     73.26 mW, 5.11 mW     73.22 mW, 5.07 mW
IR drop, VDD and VSS                            1.86%, 1.82%          1.87%, 1.82%          1.87%, 1.82%
cell area (sign-off)                            8,196.1 um2           8,365.8 um2           8,358.9 um2
SLVT share, scan wire share                     8.2%, 3.83%           8.4%, 3.82%           8.0%, 3.82%
M6 crossing, west and east column               1,101, 1,111 nets     not measured          1,016, 1,105 nets
worst setup, worst hold (``make worst_paths``)  +58.8 ps, +4.9 ps     not measured          +51.9 ps, +5.9 ps
=============================================== ===================== ===================== =====================

The second trim raised the latest arrival by 6.5 ps, since it brings every group up toward the latest one. Setup
at SS fell by 2.4 ps against run 026. The cell count and hold cells are run 026's, set at the tree stage (run record
026). ``make crossing``, ``make hold_cells`` and ``make worst_paths`` were run on this layout after the sign-off.
The check self-tests were not run on it. The trial database that first showed the second trim's effect was built
with 6 threads and gave the same ECO report as this run with 8.
